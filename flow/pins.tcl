# PIN PLACEMENT
# Pins stand on every tenth track (0.48 um). West and east pins are on M4,
# north and south pins on M5. Each forwarded or received clock sits in the
# middle of its interface so that its tree and its data see the same spread.
# ORFS sources this hook inside a procedure, so the shared values are declared
# global.
global die_x0 die_y0 die_x1 die_y1 track_pitch track_offset pin_pitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set die_height [expr {$die_y1 - $die_y0}]

set track_pitch 0.048
set track_offset 0.012
set pin_pitch 0.48

proc bus { name high low } {
  set bits {}
  for { set bit $high } { $bit >= $low } { incr bit -1 } {
    lappend bits "${name}\[$bit\]"
  }
  return $bits
}

proc with_clock { pins clock } {
  return [linsert $pins [expr {[llength $pins] / 2}] $clock]
}

# Places pins in list order, west to east on the north and south edges and
# north to south on the west and east edges, centred on one coordinate.
proc place_group { pins edge centre } {
  global die_x0 die_y0 die_x1 die_y1 track_pitch track_offset pin_pitch
  set count [llength $pins]
  set first [expr {$centre - ($count - 1) * $pin_pitch / 2.0}]
  set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
  set step $pin_pitch
  if { $edge eq "west" || $edge eq "east" } {
    set first [expr {$first + ($count - 1) * $pin_pitch}]
    set step [expr {-$pin_pitch}]
  }
  set position $first
  foreach pin $pins {
    if { [get_ports -quiet $pin] eq "" } {
      error "no port $pin"
    }
    # place_pin centres the shape on the location, so it stands half a pin
    # length inside the edge.
    switch $edge {
      west { place_pin -pin_name $pin -layer M4 -location [list [expr {$die_x0 + 0.12}] $position] -pin_size {0.24 0.024} }
      east { place_pin -pin_name $pin -layer M4 -location [list [expr {$die_x1 - 0.12}] $position] -pin_size {0.24 0.024} }
      south { place_pin -pin_name $pin -layer M5 -location [list $position [expr {$die_y0 + 0.12}]] -pin_size {0.024 0.24} }
      north { place_pin -pin_name $pin -layer M5 -location [list $position [expr {$die_y1 - 0.12}]] -pin_size {0.024 0.24} }
    }
    set position [expr {$position + $step}]
  }
}

# INGRESS, WEST EDGE
# Lane A in the north half and lane B in the south half, each centred on its
# capture column with its reset at the far end.
foreach lane {a b} centre [list [expr {$die_y0 + 0.75 * $die_height}] [expr {$die_y0 + 0.25 * $die_height}]] {
  set beat [concat [bus rx${lane}_tag 1 0] rx${lane}_valid [bus rx${lane}_data 31 0]]
  set pins [with_clock $beat rx${lane}_clk]
  if { $lane eq "a" } {
    set pins [linsert $pins 0 rx${lane}_rst_n]
  } else {
    lappend pins rx${lane}_rst_n
  }
  place_group $pins west $centre
}

# EGRESS, EAST EDGE
set pins [with_clock [concat [bus tx_tag 1 0] tx_valid [bus tx_data 63 0]] tx_clk]
place_group $pins east [expr {$die_y0 + $die_height / 2.0}]

# CORE, REJECT REPORT AND TEST, SOUTH EDGE
# core_clk and core_rst_n at the centre, the reject report to the east towards
# the drain, and the scan ports to the west.
set centre [expr {($die_x0 + $die_x1) / 2.0}]
place_group {core_rst_n core_clk} south $centre
set pins [concat rej_ready rej_valid [bus rej_data 63 0]]
place_group $pins south [expr {$centre + 4.0 + [llength $pins] * $pin_pitch / 2.0}]
set pins [concat [bus scan_in 10 0] scan_en [bus scan_out 10 0]]
place_group $pins south [expr {$centre - 4.0 - [llength $pins] * $pin_pitch / 2.0}]

# AHB-LITE, NORTH EDGE
# East of the bank row, which covers the north edge further west.
set bank_row_east $die_x0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    set bank_row_east [expr {max($bank_row_east, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set inputs [concat hresetn hsel [bus htrans 1 0] hwrite [bus hsize 2 0] hready [bus haddr 11 0] [bus hwdata 31 0]]
set outputs [concat [bus hrdata 31 0] hreadyout hresp]
place_group [concat $inputs hclk $outputs] north [expr {($bank_row_east + $die_x1) / 2.0}]

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if { [$pin getPlacementStatus] ne "NONE" } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "ports without a place: $unplaced"
}
