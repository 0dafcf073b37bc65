# SELL-ONLY ACCOUNTS, FUNCTIONAL ECO ON THE ROUTED BASE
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
set db [ord::get_db]
set added {}
set changed_nets {}

# A new register beside an existing one of the same clock and gate, inserted
# ahead of it in its scan chain.
proc new_register { name sibling d } {
  set inst [new_cell [[$sibling getMaster] getName] $name $sibling]
  connect $inst CLK [pin_net $sibling CLK]
  connect $inst SE [pin_net $sibling SE]
  connect $inst SI [pin_net $sibling SI]
  if { $d ne "NULL" } {
    connect $inst D $d
  }
  set q [new_net "${name}_qn"]
  connect $inst QN $q
  connect $sibling SI $q
  lappend ::scan_inserts [list [$inst getName] [$sibling getName]]
  return $inst
}
set scan_inserts {}

# Fill comes back after the new cells are placed. The global routes of the
# base stay, and only nets whose pins change are routed again.
remove_fillers
global_route -start_incremental

# LANES
# Reason 5 is the last check before credit. The lane's reason bits 1:0 keep
# their logic, bit 0 is also set for reason 5, and bit 2 is new:
#   reason 5 = no earlier failure, a buy (side 0) and flags bit 1 set
# An inverter beside the reorder buffer's side bit drives a buffer amid the
# lanes' operand registers, and the buffer drives the four side registers, so
# that no cell drives a wire across the whole block.
set rob_side [register u_dispatch.rob_wr_order\[82\]]
set side_bit [gate INVx3_ASAP7_75t_R eco_sell_only_side $rob_side [list A [pin_net $rob_side QN]]]
set operands {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  lappend operands [register g_lane\[$lane\].u_lane.qty\[0\]]
}
set side_lanes [gate BUFx4f_ASAP7_75t_R eco_sell_only_side_lanes [lindex $operands 0] [list A $side_bit]]
set sum_x 0
set sum_y 0
foreach operand $operands {
  lassign [$operand getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
[$block findInst eco_sell_only_side_lanes] setLocation [expr {$sum_x / 4}] [expr {$sum_y / 4}]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set prefix "g_lane\[$lane\].u_lane"
  set reason_0 [register $prefix.res_reason\[0\]]
  set reason_1 [register $prefix.res_reason\[1\]]
  set sell_only_flag [register $prefix.res_record\[121\]]
  set operand [register $prefix.qty\[0\]]
  set tag "eco_sell_only_lane$lane"

  set side [new_register [rtl_name "$prefix.side\$_DFF_P_"] $operand $side_lanes]

  set d0 [pin_net $reason_0 D]
  set d1 [pin_net $reason_1 D]
  set sell [gate INVx1_ASAP7_75t_R ${tag}_sell $reason_0 [list A [pin_net $side QN]]]
  set buy_blocked [gate NOR3x1_ASAP7_75t_R ${tag}_buy_blocked $reason_0 \
    [list A $d1 B [pin_net $sell_only_flag QN] C $sell]]
  set d0_new [gate OR2x2_ASAP7_75t_R ${tag}_reason_0 $reason_0 [list A $d0 B $buy_blocked]]
  set buy_allowed [gate INVx1_ASAP7_75t_R ${tag}_buy_allowed $reason_0 [list A $buy_blocked]]
  set d2 [gate NOR2x1_ASAP7_75t_R ${tag}_reason_2 $reason_0 [list A $d0 B $buy_allowed]]
  connect $reason_0 D $d0_new
  new_register [rtl_name "$prefix.res_reason\[2\]\$_SDFF_PP0_"] $reason_0 $d2
}

# WINDOW
# Bit 2 of the reason goes through the window exactly as bit 0 does: lane
# results into the entries, the entries and lane results into the commit
# stage. Bit 0's logic from the lanes' bit-0 registers to the entries' and the
# commit stage's bit-0 registers is copied, with every bit-0 register replaced
# by its bit-2 register.
set sources [dict create]
set targets {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  set prefix "g_lane\[$lane\].u_lane"
  dict set sources [pin_net [register $prefix.res_reason\[0\]] QN] \
    [pin_net [register $prefix.res_reason\[2\]] QN]
}
for { set entry 0 } { $entry < 16 } { incr entry } {
  set prefix "u_window.g_entry\[$entry\]"
  set bit_0 [register $prefix.reason_q\[0\]]
  set bit_2 [new_register [rtl_name "$prefix.reason_q\[2\]\$_DFF_P_"] $bit_0 NULL]
  dict set sources [pin_net $bit_0 QN] [pin_net $bit_2 QN]
  lappend targets $bit_0 $bit_2
}
set current_0 [register u_window.cur_reason_q\[0\]]
set current_1 [register u_window.cur_reason_q\[1\]]
set current_2 [new_register [rtl_name "u_window.cur_reason_q\[2\]\$_DFFE_PP_"] $current_0 NULL]
dict set sources [pin_net $current_0 QN] [pin_net $current_2 QN]
lappend targets $current_0 $current_2

proc fanout_cells { nets } {
  set seen [dict create]
  set queue $nets
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [is_boundary $inst] || [dict exists $seen $inst] } {
        continue
      }
      dict set seen $inst 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $seen
}

set forward [fanout_cells [dict keys $sources]]
set target_nets {}
foreach {old new} $targets {
  lappend target_nets [pin_net $old D]
}
set backward [fanin_cells $target_nets]
set cone {}
dict for {inst _} $forward {
  if { [dict exists $backward $inst] } {
    lappend cone $inst
  }
}
if { [llength $cone] == 0 } {
  error "no logic found between the bit-0 reason registers"
}

# Copies first, each output on a new net, then their inputs.
set copy_net $sources
foreach inst $cone {
  set copy [new_cell [[$inst getMaster] getName] "eco_sell_only_bit2_cell[$inst getId]" $inst]
  dict set copy_of $inst $copy
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [new_net "eco_sell_only_bit2_net[[$iterm getNet] getId]"]
      connect $copy [[$iterm getMTerm] getName] $net
      dict set copy_net [$iterm getNet] $net
    }
  }
}
foreach inst $cone {
  set copy [dict get $copy_of $inst]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [dict exists $copy_net $net] } {
      set net [dict get $copy_net $net]
    }
    connect $copy [[$iterm getMTerm] getName] $net
  }
}
foreach {old new} $targets {
  set net [pin_net $old D]
  if { ![dict exists $copy_net $net] } {
    error "[$old getName]/D is not reached from the bit-0 registers"
  }
  connect $new D [dict get $copy_net $net]
}
puts "ECO: [llength $cone] cells of the bit-0 reason logic copied for bit 2"

# COMMIT
# The commit compare's zero test of the reason takes bit 2 as well. Every cell
# that reads both cur_reason_q[0] and cur_reason_q[1] (through buffers and
# inverters) belongs to that test: there its input from bit 1 is replaced by
# bit 1 or bit 2, in the same polarity. Reason bit 2 of the commit is set for
# a stored reason of 5 too.
set bit_0_nets [polarity_nets [pin_net $current_0 QN]]
set bit_1_nets [polarity_nets [pin_net $current_1 QN]]
set zero_tests {}
foreach net [dict keys $bit_1_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [is_buffer $inst] || [is_inverter $inst] || [is_boundary $inst]
         || [lsearch -exact $added $inst] >= 0 } {
      continue
    }
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] && [$other getNet] ne "NULL" && [dict exists $bit_0_nets [$other getNet]] } {
        lappend zero_tests $iterm [dict get $bit_1_nets $net]
        break
      }
    }
  }
}
if { [llength $zero_tests] == 0 } {
  error "no cell reads both bits of the commit stage's reason"
}

set reason_none [gate AND2x2_ASAP7_75t_R eco_sell_only_reason_none $current_1 \
  [list A [pin_net $current_1 QN] B [pin_net $current_2 QN]]]
set reason_some ""
foreach {iterm parity} $zero_tests {
  set inst [$iterm getInst]
  if { $parity == 0 } {
    set net $reason_none
  } else {
    if { $reason_some eq "" } {
      set reason_some [gate INVx1_ASAP7_75t_R eco_sell_only_reason_some $current_1 [list A $reason_none]]
    }
    set net $reason_some
  }
  puts "ECO: zero test [$inst getName] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName] takes bits 1 or 2"
  connect $inst [[$iterm getMTerm] getName] $net
}

set commit_2 [register u_window.cm_reason\[2\]]
set stored_2 [gate INVx1_ASAP7_75t_R eco_sell_only_stored_2 $commit_2 [list A [pin_net $current_2 QN]]]
set commit_2_d [gate OR2x2_ASAP7_75t_R eco_sell_only_commit_2 $commit_2 [list A [pin_net $commit_2 D] B $stored_2]]
connect $commit_2 D $commit_2_d

puts "ECO: [llength $added] cells added, [llength $scan_inserts] registers"

# PLACEMENT
# Base cells are locked, so legalization moves only the new cells into free
# sites near the cells that they serve.
global_connect
place_new_cells $added
check_placement -verbose

# ROUTES OF THE CHANGED NETS
set rerouted [reroute $changed_nets]
global_route -end_incremental
puts "ECO: $rerouted nets routed again"

# HOLD ON THE NEW REGISTERS
# The new registers take data from registers of their own clock tree with
# little logic between, so each D pin short of the flow's hold margin at
# either corner gets buffers ahead of it. Setup is left to the flavor repair
# of the final report.
estimate_parasitics -global_routing
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) / 1000.0}]
set changed_nets {}
global_route -start_incremental
set hold_buffers 0
foreach {name sibling} [join $scan_inserts] {
  set inst [$block findInst $name]
  for { set count 0 } { $count < 4 } { incr count } {
    set slack [get_property [get_pins $name/D] slack_min]
    if { $slack >= $hold_margin } {
      break
    }
    set d [pin_net $inst D]
    set delayed [gate BUFx2_ASAP7_75t_R "eco_sell_only_hold_[$inst getId]_$count" $inst [list A $d]]
    connect $inst D $delayed
    incr hold_buffers
    puts [format "ECO: hold %.1f ps at %s/D, buffer %d" [expr {$slack * 1000}] $name $count]
  }
}
if { $hold_buffers > 0 } {
  set locked {}
  foreach inst [$block getInsts] {
    if { ![string match eco_sell_only_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
incr rerouted [reroute $changed_nets]
global_route -end_incremental

# DETAILED ROUTE, ANTENNAS AND FILL
# The same router settings as the base's route stage.
set_propagated_clock [all_clocks]
set route_rounds [route_and_fill]

# RESULTS
# Each new register stands in its scan chain just ahead of its sibling.
set ahead [dict create]
foreach {name sibling} [join $scan_inserts] {
  dict lappend ahead $sibling $name
}
set listing [open $::env(ECO_START_CHAINS)]
set rows {}
while { [gets $listing line] >= 0 } {
  lassign [split $line " "] chain position name clock
  if { [dict exists $ahead $name] } {
    foreach new [dict get $ahead $name] {
      lappend rows [list $chain $new $clock]
    }
    dict unset ahead $name
  }
  lappend rows [list $chain $name $clock]
}
close $listing
if { [dict size $ahead] > 0 } {
  error "siblings missing from the chain list: [dict keys $ahead]"
}
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set position 0
set previous ""
foreach row $rows {
  lassign $row chain name clock
  if { $chain ne $previous } {
    set position 0
    set previous $chain
  }
  puts $listing "$chain $position $name $clock"
  incr position
}
close $listing

puts "ECO: [llength $added] cells added, [llength $scan_inserts] registers, $hold_buffers hold buffers, $rerouted nets routed again, [expr {$route_rounds + 1}] route rounds"

# The flow's finish stage takes 5_route.odb from here, as it takes the base's.
# It is written last, so that it exists only after a whole run.
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_route.odb
