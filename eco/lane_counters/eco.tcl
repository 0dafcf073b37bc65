# LANE COUNTERS, FUNCTIONAL ECO ON THE SELL-ONLY DATABASE
# Run by scripts/eco_run.py through the flow's `run` target, so that the
# platform and flow variables are those of the base.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname $::env(RUN_SCRIPT)] .. procs.tcl]
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set added {}
set changed_nets {}

remove_fillers
global_route -start_incremental

foreach lane {a b} {
  set prefix u_ingress_$lane
  set tag eco_lane_counters_$lane

  # RX SIDE
  # The Gray counts clear only once reset_settle[3] is set. Synthesis merged
  # the clear into the last gates ahead of each count register, where it is
  # an input from the reset synchronizer's tree of buffers and inverters.
  # Such inputs, on cells that serve only the counts, take the reset gated by
  # reset_settle[3] instead, in the same polarity; a buffer of the tree whose
  # loads are all such cells takes it at its own input. The counts' enables
  # keep the ungated reset, so a count holds in the first clocks of the reset.
  set reset_nets [polarity_nets [pin_net [register $prefix.u_rx_rst_sync.stage\[1\]] QN]]
  # The new gates stand amid the counts, about 40 um from reset_settle[3],
  # so a buffer beside that register drives its output to them.
  set settle [register $prefix.reset_settle\[3\]]
  set settle_n [gate BUFx4f_ASAP7_75t_R ${tag}_settle $settle [list A [pin_net $settle QN]]]
  set counts {}
  set count_d [dict create]
  foreach name {framing_gray dropped_gray} {
    for { set bit 0 } { $bit < 16 } { incr bit } {
      set inst [register $prefix.$name\[$bit\]]
      lappend counts $inst
      dict set count_d [$inst findITerm D] 1
    }
  }
  set cone [fanin_cells [lmap inst $counts {pin_net $inst D}]]
  set own [dict create]
  dict for {inst _} $cone {
    if { ![dict exists $reset_nets [output_net $inst]] } {
      dict set own $inst 1
    }
  }
  while { 1 } {
    set kept [dict create]
    dict for {inst _} $own {
      set serves_counts 1
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if { [$load isInputSignal] && ![dict exists $count_d $load] && ![dict exists $own [$load getInst]] } {
            set serves_counts 0
          }
        }
      }
      if { $serves_counts } {
        dict set kept $inst 1
      }
    }
    if { [dict size $kept] == [dict size $own] } {
      break
    }
    set own $kept
  }

  # A net of the reset tree serves only the counts when each of its loads is
  # a cell that serves only the counts or a tree cell whose net does.
  set tree_nets [lsort -command {apply {{a b} {expr {[$a getId] - [$b getId]}}}} [dict keys $reset_nets]]
  set count_only [dict create]
  for { set pass 0 } { $pass < [llength $tree_nets] } { incr pass } {
    foreach net $tree_nets {
      set only 1
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set inst [$load getInst]
        if { [dict exists $own $inst] } {
          continue
        }
        set output [output_net $inst]
        if { [dict exists $reset_nets $output] && [dict exists $count_only $output] } {
          continue
        }
        set only 0
      }
      if { $only } {
        dict set count_only $net 1
      }
    }
  }
  set clear_pins {}
  set reset_n ""
  foreach net $tree_nets {
    if { [dict exists $count_only $net] } {
      continue
    }
    if { $reset_n eq "" && [dict get $reset_nets $net] == 1 } {
      set reset_n $net
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { ![$load isInputSignal] } {
        continue
      }
      set output [output_net $inst]
      if { [dict exists $own $inst] || ([dict exists $reset_nets $output] && [dict exists $count_only $output]) } {
        lappend clear_pins $load [dict get $reset_nets $net]
      }
    }
  }
  if { [llength $clear_pins] == 0 } {
    error "$prefix: no reset input on the cells that serve only the counts"
  }
  if { $reset_n eq "" } {
    error "$prefix: no inverted copy of the lane's reset outside the counts"
  }
  set near [lindex $counts 0]
  set clear [gate NOR2x2_ASAP7_75t_R ${tag}_clear $near [list A $reset_n B $settle_n]]
  set clear_n [gate OR2x4_ASAP7_75t_R ${tag}_clear_n $near [list A $reset_n B $settle_n]]
  lassign [centroid $counts] x y
  foreach name {clear clear_n} {
    [$block findInst ${tag}_$name] setLocation $x $y
  }
  foreach {iterm parity} $clear_pins {
    set inst [$iterm getInst]
    puts "ECO: $prefix clear at [$inst getName] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName], polarity $parity"
    connect $inst [[$iterm getMTerm] getName] [expr {$parity == 0 ? $clear : $clear_n}]
  }
  puts "ECO: $prefix [dict size $own] cells serve only the counts, [expr {[llength $clear_pins] / 2}] clear inputs"

  # CORE SIDE
  # The core's copies of the counts load 0 while the lane is seen in reset.
  set seen_n [pin_net [register $prefix.u_rx_run_sync.q] QN]
  foreach name {framing dropped} {
    set registers {}
    for { set bit 0 } { $bit < 16 } { incr bit } {
      lappend registers [register $prefix.$name\[$bit\]]
    }
    set seen [gate INVx3_ASAP7_75t_R ${tag}_${name}_seen [lindex $registers 0] [list A $seen_n]]
    lassign [centroid $registers] x y
    [$block findInst ${tag}_${name}_seen] setLocation $x $y
    for { set bit 0 } { $bit < 16 } { incr bit } {
      set inst [lindex $registers $bit]
      set d [gate AND2x2_ASAP7_75t_R ${tag}_${name}_$bit $inst [list A [pin_net $inst D] B $seen]]
      connect $inst D $d
    }
  }
}
puts "ECO: [llength $added] cells added"

# PLACEMENT
global_connect
place_new_cells $added
check_placement -verbose

# ROUTES OF THE CHANGED NETS
set rerouted [reroute $changed_nets]
global_route -end_incremental
puts "ECO: $rerouted nets routed again"

# DETAILED ROUTE, ANTENNAS AND FILL
# The same router settings as the base's route stage.
set route_rounds [route_and_fill]

# NAME OF THE tx_valid REGISTER
# Synthesis shares one register for tx_valid and tx_tag[0], whose next states
# are equal, under tx_tag[0]'s name, and the scan stage gave tx_tag[0] a copy
# of its own. On the lane-counter RTL, sign-off's RTL comparison found no
# partner for the RTL's tx_valid (run lc-1), so the register that drives the
# tx_valid port takes that name. Its cell, place and wires stay as they are.
set old_name {u_egress.tx_tag\[0\]$_SDFF_PN0_}
set new_name {u_egress.tx_valid$_SDFF_PN0_}
set flop [$block findInst $old_name]
if { $flop eq "NULL" } {
  error "no register $old_name"
}
set stage [driver [[$block findBTerm tx_valid] getNet]]
while { $stage ne "" && ([is_buffer [$stage getInst]] || [is_inverter [$stage getInst]]) } {
  set stage [driver [[[$stage getInst] findITerm A] getNet]]
}
if { $stage eq "" || [$stage getInst] ne $flop } {
  error "tx_valid is not driven by $old_name through repeaters"
}
$flop rename $new_name
puts "ECO: [$flop getName] drives tx_valid"

# RESULTS
# No register is added, so the scan chains stay as they are, with the
# renamed register under its new name.
set listing [open $::env(ECO_START_CHAINS)]
set chains [open $::env(RESULTS_DIR)/scan_chains.txt w]
set renamed 0
while { [gets $listing line] >= 0 } {
  set fields [split $line " "]
  if { [lindex $fields 2] eq $old_name } {
    set fields [lreplace $fields 2 2 $new_name]
    incr renamed
  }
  puts $chains [join $fields " "]
}
close $listing
close $chains
if { $renamed != 1 } {
  error "$old_name is $renamed times in the scan chains"
}
puts "ECO: [llength $added] cells added, $rerouted nets routed again, [expr {$route_rounds + 1}] route rounds"

# The flow's finish stage takes 5_route.odb from here. It is written last, so
# that it exists only after a whole run.
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_route.odb
