# LIBRARIES AND DATABASE
# One corner per session, so generated clocks take their latency from this corner only.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)

set out [open $::env(FIGURES_FILE) w]
puts $out "corner $::env(CORNER_NAME)"

# CLOCK TREE
# A clock has a tree when its port drives buffers and inverters only, and no
# net below it carries more than 128 register or macro clock pins.
proc is_repeater {pin} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

set block [ord::get_db_block]
set built 1
foreach clock {core_clk rxa_clk rxb_clk} {
  set other_loads 0
  set net [get_nets [[[$block findBTerm $clock] getNet] getName]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if { ![is_repeater $pin] } {
      incr other_loads
    }
  }
  set leaf_load [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict incr leaf_load [get_full_name [get_nets -of_objects $pin]]
  }
  set largest 0
  dict for {net count} $leaf_load {
    set largest [expr {max($largest, $count)}]
  }
  set state [expr {$other_loads == 0 && $largest <= 128 ? "built" : "none"}]
  puts $out "tree $clock $state $other_loads $largest"
  if { $state ne "built" } {
    set built 0
  }
}

if { $built } {
  set_propagated_clock [all_clocks]
} elseif { !$::env(IDEAL_CLOCKS_OK) } {
  puts $out "refused"
  close $out
  exit 1
}

# PARASITICS
# Clocks are propagated first, because nets of an ideal clock get no estimate.
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
  read_spef $::env(SPEF_FILE)
  puts $out "parasitics spef $::env(SPEF_FILE)"
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  puts $out "parasitics placement $::env(CLOCK_WIRE_LAYER)"
}

# ARRIVALS
# Arrivals are late, with the derates of the SDC, and in ps.
proc late_arrival {pin transition} {
  if { [catch {set value [get_property $pin arrival_max_$transition]}] || ![string is double -strict $value]
       || abs($value) > 1e6 } {
    error "no $transition arrival at [get_full_name $pin]"
  }
  return $value
}

# An ideal clock reaches every register at its source time, but the pin's
# arrival property still carries the delay of the unbuffered net.
proc clock_arrival {pin} {
  if { !$::built } {
    return 0.0
  }
  return [late_arrival $pin rise]
}

# INGRESS LANES
# A data delay runs from the input pin to the capture flop's D pin and
# includes the SDC's driving cell, as the clock insertion does.
foreach {lane unit} {rxa u_ingress_a rxb u_ingress_b} {
  set clock_pin [sta::find_pin ${lane}_clk]
  set clock_start [late_arrival $clock_pin rise]
  foreach cell [get_cells -quiet "$unit.capture_*"] {
    set name [get_full_name $cell]
    if { ![regexp {capture_(data|valid|tag)(?:\\?\[([0-9]+)\\?\])?} $name -> field bit] } {
      puts $out "unparsed $name"
      continue
    }
    set port ${lane}_$field
    if { $bit ne "" } {
      append port "\[$bit\]"
    }
    set clock_arrival [clock_arrival [sta::find_pin $name/CLK]]
    set data_pin [sta::find_pin $name/D]
    set data_arrival [expr {max([late_arrival $data_pin rise], [late_arrival $data_pin fall])}]
    set port_pin [sta::find_pin $port]
    set port_arrival [expr {max([late_arrival $port_pin rise], [late_arrival $port_pin fall])}]
    puts $out [format "capture %s %s %s %.2f %.2f" $lane $port $name \
      [expr {$clock_arrival - $clock_start}] [expr {$data_arrival - $port_arrival}]]
  }
}

# EGRESS
set forwarded [late_arrival [sta::find_pin tx_clk] rise]
foreach port [get_ports {tx_data[*] tx_valid tx_tag[*]}] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  puts $out [format "egress %s %.2f %.2f %.2f" $name [late_arrival $pin rise] [late_arrival $pin fall] $forwarded]
}

# CORE CLOCK
set core_start [late_arrival [sta::find_pin core_clk] rise]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
}

foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  if { [get_full_name [get_cells -of_objects $pin]] in $macros } {
    continue
  }
  puts $out [format "flop %s %.2f" [get_full_name $pin] [expr {[clock_arrival $pin] - $core_start}]]
}

foreach macro $macros {
  foreach pin [get_pins -quiet "$macro/*"] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if { "core_clk" in $clocks } {
      puts $out [format "macro %s %.2f" [get_full_name $pin] [expr {[clock_arrival $pin] - $core_start}]]
    }
  }
}

# LATENCY BUDGET
# The clock path of the earliest, median and latest flop and of the latest
# macro pin, cell by cell from the port.
proc clock_input { inst } {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if { [regexp {/(A|CLK)$} [get_full_name $pin]] } {
      return $pin
    }
  }
  return ""
}

set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  if { [get_full_name [get_cells -of_objects $pin]] ni $macros } {
    lappend sinks [list $pin [clock_arrival $pin]]
  }
}
set sinks [lsort -real -index 1 $sinks]
set macro_pins {}
foreach macro $macros {
  foreach pin [get_pins -quiet "$macro/*"] {
    if { "core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }] } {
      lappend macro_pins [list $pin [clock_arrival $pin]]
    }
  }
}
set macro_pins [lsort -real -index 1 $macro_pins]
if { [llength $sinks] > 0 && [llength $macro_pins] > 0 } {
  set picks [list earliest [lindex $sinks 0] median [lindex $sinks [expr {[llength $sinks] / 2}]] \
    latest [lindex $sinks end] macro [lindex $macro_pins end]]
  foreach {label sink} $picks {
    lassign $sink pin arrival
    puts $out [format "budget %s %s %.2f" $label [get_full_name $pin] [expr {$arrival - $core_start}]]
    set path {}
    while { 1 } {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if { $driver eq "" } {
        break
      }
      set inst [get_cells -of_objects $driver]
      set input [clock_input $inst]
      if { $input eq "" } {
        break
      }
      lappend path [format "level %s %s %s %.2f %.2f" $label [get_full_name $inst] [get_property $inst ref_name] \
        [expr {[late_arrival $input rise] - $core_start}] [expr {[late_arrival $driver rise] - $core_start}]]
      set pin $input
    }
    foreach line [lreverse $path] {
      puts $out $line
    }
  }
}

# CELLS AND AREA
# Taps, fillers and decaps carry no function and are left out of both figures.
set dbu [$block getDbUnitsPerMicron]
set counts [dict create SL 0 L 0 R 0 other 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]] } {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] } {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set core [$block getCoreArea]
puts $out [format "cells %d %d %d %d" [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts other]]
puts $out [format "area %.2f %.2f %.2f" $cell_area $macro_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]

puts $out "end"
close $out
