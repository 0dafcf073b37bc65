set role $::env(READBACK_ROLE)
set figures [open $::env(READBACK_FIGURES) w]

# LIBRARIES
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
# A model is read for late arrivals and its early model for early ones.
if { [info exists ::env(READBACK_MIN_LIBS)] } {
  foreach lib $::env(READBACK_LIBS) {
    read_liberty -max $lib
  }
  foreach lib $::env(READBACK_MIN_LIBS) {
    read_liberty -min $lib
  }
} else {
  foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
  }
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
set block [ord::get_db_block]

# A driver without loads has no wire, so the SPEF cannot annotate it. Those
# are counted apart from drivers that lack parasitics on a real net.
proc annotation {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $report -> missing]
       || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
    error "no parasitic annotation report"
  }
  set section ""
  set listed 0
  set loadless 0
  set loaded {}
  foreach line [split $report "\n"] {
    if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section] } {
      continue
    }
    set name [string trim $line]
    if { $section ne "unannotated" || $name eq "" } {
      continue
    }
    incr listed
    if { [get_ports -quiet $name] ne "" } {
      set net [get_nets -quiet $name]
    } elseif { [get_pins -quiet $name] ne "" } {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      lappend loaded $name
      continue
    }
    if { $net in {"" NULL}
         || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1 } {
      incr loadless
    } else {
      lappend loaded $name
    }
  }
  if { $listed != $missing } {
    error "the annotation report lists $listed of $missing unannotated drivers"
  }
  puts $::figures "annotation [llength $loaded] $loadless $partial [lrange $loaded 0 2]"
}

# Arrivals count from the launching edge at time 0, so a clock-to-output
# figure is the port's latest arrival, and an "earliest" figure its earliest
# arrival, which a top's hold check reads. A setup figure is the clock period
# less the worst setup slack from the port with a zero input delay, which is
# the model's setup value (data delay less clock latency plus the flop's own
# setup) for the same capture clock. A hold figure is the worst hold slack
# from the port at zero input delay with its sign turned, which is the
# model's hold value (clock latency plus the flop's own hold less the
# shortest data delay).
proc measure {port clock kind} {
  if { $kind in {egress_setup egress_hold} } {
    return [egress $kind]
  }
  set object [get_ports $port]
  if { $kind in {setup hold} } {
    set_input_delay 0 -clock [get_clocks $clock] $object
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -from $object -to [get_clocks $clock] -path_delay $delay]
    if { [llength $ends] == 0 } {
      return none
    }
    set slack [get_property [lindex $ends 0] slack]
    if { $kind eq "hold" } {
      return [expr {-$slack}]
    }
    return [expr {[get_property [get_clocks $clock] period] - $slack}]
  }
  set pin [sta::get_port_pin $object]
  set edges [expr {$kind eq "rise" ? {rise} : {rise fall}}]
  set early [expr {$kind eq "earliest"}]
  set found ""
  foreach edge $edges {
    set arrival [get_property $pin arrival_[expr {$early ? "min" : "max"}]_$edge]
    if { $arrival ne "" && abs($arrival) < 1e20
         && ($found eq "" || ($early ? $arrival < $found : $arrival > $found)) } {
      set found $arrival
    }
  }
  return [expr {$found eq "" ? "none" : $found}]
}

# EGRESS AT THE TOP
# The egress constraints of the flow's SDC, on forwarded tx_clk: each output
# within 40 ps of the tx_clk edge that the same core_clk edge forwards. The
# clock is generated at the block's tx_clk pin, on u_rcs in the model
# session, so that its latency comes through the model's arc. Setup reads
# the model's late arrivals, and hold the early model's. The worst slack
# over tx_data, tx_valid and tx_tag is the figure. A model cannot carry the
# clock reconvergence pessimism removal (CRPR) of the clock path that
# tx_clk and the egress flops share inside the block, so the database's
# figure is taken without CRPR, as a timer sees the models; its figure with
# CRPR is written beside it.
proc egress {kind} {
  set ports [get_ports {tx_data[*] tx_valid tx_tag[*]}]
  if { ![info exists ::egress_clock] } {
    if { $::env(READBACK_ROLE) eq "model" } {
      set pin [get_pins u_rcs/tx_clk]
    } else {
      set pin [get_ports tx_clk]
    }
    set ::egress_clock [create_generated_clock -name egress_tx_clk -source [get_ports core_clk] \
                          -divide_by 1 $pin]
    set_propagated_clock [get_clocks egress_tx_clk]
    set_output_delay -clock [get_clocks egress_tx_clk] -max -40 $ports
    set_output_delay -clock [get_clocks egress_tx_clk] -min 40 $ports
    set_multicycle_path -setup 0 -to $ports
    set_multicycle_path -hold -1 -to $ports
  }
  set delay [expr {$kind eq "egress_setup" ? "max" : "min"}]
  if { $::env(READBACK_ROLE) eq "database" } {
    set ends [find_timing_paths -to $ports -path_delay $delay]
    puts $::figures "crpr $kind [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]"
    sta::set_crpr_enabled 0
  }
  # A path end is read before the setting changes again, since a change
  # of the setting frees the path ends found under it.
  set ends [find_timing_paths -to $ports -path_delay $delay]
  set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  sta::set_crpr_enabled 1
  return $slack
}

# The outputs are measured first, before any input has a delay that could
# reach them, and the egress at the top last. A search is forced before the first arrival is read, since
# reading one from an unbuilt timing graph crashes openroad.
proc arcs {} {
  set_input_transition $::env(READBACK_SLEW) [all_inputs]
  set_load $::env(READBACK_LOAD) [all_outputs]
  sta::worst_slack_cmd max
  foreach pass {0 1 2} {
    foreach {port clock kind} $::env(READBACK_ARCS) {
      set wanted [expr {$kind in {egress_setup egress_hold} ? 2 : ($kind in {setup hold} ? 1 : 0)}]
      if { $wanted == $pass } {
        puts $::figures "arc $port $clock $kind [measure $port $clock $kind]"
      }
    }
  }
}

# LIBRARY COVERAGE
# OpenROAD links a cell without a Liberty view quietly, and the cell then
# has no arcs.
set unbound {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if { [get_lib_cells -quiet */[$master getName]] eq "" } {
    lappend unbound [$master getName]
  }
}
puts $figures "unbound [llength $unbound] [lrange [lsort $unbound] 0 2]"

if { $role eq "model" } {

  # WRAPPER PINS
  # A pin that the abstract lacks is dropped at link without a message, so
  # every port of the wrapper is looked up on the instance in both views.
  set inst [$block findInst u_rcs]
  set master [$inst getMaster]
  puts $figures "master [$master getName] [get_full_name [get_lib_cells -of_objects [get_cells u_rcs]]]"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [get_pins -quiet u_rcs/$name]
    if { [$inst findITerm $name] eq "NULL" } {
      puts $figures "missing abstract $name"
    } elseif { $pin eq "" || [sta::Pin_liberty_port $pin] eq "NULL" } {
      puts $figures "missing model $name"
    }
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [[$inst getITerm $mterm] getNet] eq "NULL" } {
      puts $figures "missing netlist [$mterm getName]"
    }
  }

  # CLOCKS
  # Only the clocks of rcs_model.sdc, from which the model was written.
  set sdc [open $::env(READBACK_SDC)]
  foreach line [split [read $sdc] "\n"] {
    if { [string match "create_clock *" $line] } {
      eval $line
    }
  }
  close $sdc
  set_propagated_clock [all_clocks]
  arcs

} elseif { $role eq "database" } {

  # CONSTRAINTS AS THE MODELS WERE WRITTEN
  # The model sessions delete the forwarded clock, and write_timing_model
  # sets the derates and input delays aside, so the same is done here. The
  # input delays are left out of the copy of rcs_model.sdc that is read,
  # because removing one with a reference pin crashes openroad. The
  # uncertainty is no part of a model arc.
  read_sdc $::env(READBACK_SDC)
  read_spef $::env(READBACK_SPEF)
  annotation
  foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    if { [get_property $clock is_generated] && [get_ports -quiet $source] ne "" } {
      delete_generated_clock $clock
    }
  }
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  arcs

} else {

  # CONSTRAINTS
  read_sdc $::env(READBACK_SDC)
  read_spef $::env(READBACK_SPEF)
  annotation
  puts $figures "clocks [llength [all_clocks]]"
}

puts $figures "end"
close $figures
