set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop { inst } {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

# BANK CROSSINGS
# Clock nets route on M5 to M7, and over a macro M6 is the only horizontal
# layer, cut by the macro straps' via stacks. A tree net whose driver and load
# sit on either side of a bank therefore detours below it. In run route-4 one
# such net, from a buffer pushed off bank 3 to its east edge, clocked 73 flops
# in the channel west of the bank 50 ps late, and in route-5 a leaf of the
# rxb_clk tree that reached flops on both sides of a register file broke the
# clock slew limit. Each load of a tree that its driver reaches only across a
# macro moves to the nearest driver of the same depth on its own side.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::macro_boxes [$inst getBBox]
  }
}

proc crosses_macro { y x1 x2 } {
  foreach box $::macro_boxes {
    if { $y > [$box yMin] && $y < [$box yMax] && min($x1, $x2) < [$box xMin] && max($x1, $x2) > [$box xMax] } {
      return 1
    }
  }
  return 0
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc across { first second } {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {[crosses_macro $y1 $x1 $x2] && [crosses_macro $y2 $x1 $x2]}]
}

set moved 0
set copied 0
set left 0
foreach clock_port {core_clk rxa_clk rxb_clk hclk} {
  set depth_of [dict create]
  set drivers_at [dict create]
  set nets [list [[$block findBTerm $clock_port] getNet]]
  set depth 0
  while { [llength $nets] > 0 } {
    incr depth
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        dict set depth_of [$inst getName] $depth
        if { [string match clkbuf_* [$inst getName]] && [$inst getSourceType] eq "TIMING" } {
          dict lappend drivers_at $depth $inst
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }

  # A load moves at most 25 um, and no driver takes more loads than the most
  # that the tree builder gave any driver of its depth. Loads with no such
  # driver on their side get a copy of their driver, at their centre, driven
  # from the nearest driver on their side one level up within 60 um, or else
  # two levels up within 100 um through a second copy halfway along the wire,
  # so that every sink keeps its depth.
  set reach [expr {25 * $dbu}]
  for { set depth 2 } { [dict exists $drivers_at $depth] } { incr depth } {
    set drivers [dict get $drivers_at $depth]
    set fanout [dict create]
    set fanout_limit 0
    foreach driver [concat [dict get $drivers_at [expr {$depth - 1}]] $drivers] {
      set count [llength [[[$driver getFirstOutput] getNet] getITerms]]
      dict set fanout $driver $count
      set fanout_limit [expr {max($fanout_limit, $count)}]
    }
    set orphans {}
    foreach driver $drivers {
      foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
        if { ![$iterm isInputSignal] || ![across $driver [$iterm getInst]] } {
          continue
        }
        set load [$iterm getInst]
        lassign [centre $load] load_x load_y
        set best ""
        set best_distance 0
        foreach other $drivers {
          if { $other eq $driver || [across $other $load] || [dict get $fanout $other] >= $fanout_limit } {
            continue
          }
          lassign [centre $other] x y
          set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
          if { $best eq "" || $distance < $best_distance } {
            set best $other
            set best_distance $distance
          }
        }
        if { $best eq "" || $best_distance > $reach } {
          lappend orphans [list $iterm $driver]
          continue
        }
        $iterm disconnect
        $iterm connect [[$best getFirstOutput] getNet]
        dict incr fanout $best
        dict incr fanout $driver -1
        puts [format "Bank crossing: %s from %s to %s, %.1f um away" [$load getName] [$driver getName] \
          [$best getName] [expr {double($best_distance) / $dbu}]]
        incr moved
      }
    }

    while { [llength $orphans] > 0 } {
      lassign [lindex $orphans 0] first driver
      set group {}
      set rest {}
      foreach orphan $orphans {
        lassign $orphan iterm other
        if { $other eq $driver && ![across [$first getInst] [$iterm getInst]] } {
          lappend group $iterm
        } else {
          lappend rest $orphan
        }
      }
      set orphans $rest
      lassign [centre_of $group] group_x group_y
      set group_x [expr {round($group_x * $dbu)}]
      set group_y [expr {round($group_y * $dbu)}]
      set parent ""
      foreach {up limit} [list 1 [expr {60 * $dbu}] 2 [expr {100 * $dbu}]] {
        if { $depth - $up < 1 } {
          break
        }
        set best_distance 0
        foreach other [dict get $drivers_at [expr {$depth - $up}]] {
          lassign [centre $other] x y
          if { [crosses_macro $y $x $group_x] && [crosses_macro $group_y $x $group_x] } {
            continue
          }
          if { [dict exists $fanout $other] && [dict get $fanout $other] >= $fanout_limit } {
            continue
          }
          set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
          if { $distance <= $limit && ($parent eq "" || $distance < $best_distance) } {
            set parent $other
            set best_distance $distance
          }
        }
        if { $parent ne "" } {
          break
        }
      }
      if { $parent eq "" } {
        incr left [llength $group]
        continue
      }
      set source [[$parent getFirstOutput] getNet]
      if { $up == 2 } {
        lassign [centre $parent] x y
        set half [expr {(abs($x - $group_x) + abs($y - $group_y)) / 2}]
        if { ![crosses_macro $y $x $group_x] } {
          if { $half > abs($x - $group_x) } {
            set middle [list $group_x [expr {$y + ($group_y > $y ? 1 : -1) * ($half - abs($x - $group_x))}]]
          } else {
            set middle [list [expr {$x + ($group_x > $x ? $half : -$half)}] $y]
          }
        } elseif { $half > abs($y - $group_y) } {
          set middle [list [expr {$x + ($group_x > $x ? 1 : -1) * ($half - abs($y - $group_y))}] $group_y]
        } else {
          set middle [list $x [expr {$y + ($group_y > $y ? $half : -$half)}]]
        }
        set name "clkbuf_bank_${copied}_feed"
        set feed [odb::dbInst_create $block [$driver getMaster] $name]
        $feed setSourceType TIMING
        $feed setLocation {*}$middle
        $feed setPlacementStatus PLACED
        [$feed findITerm A] connect $source
        set source [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
        $source setSigType CLOCK
        [$feed getFirstOutput] connect $source
      }
      set name "clkbuf_bank_$copied"
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      $copy setSourceType TIMING
      $copy setLocation $group_x $group_y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $source
      set net [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
      $net setSigType CLOCK
      [$copy getFirstOutput] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      dict incr fanout $parent
      dict lappend drivers_at $depth $copy
      puts [format "Bank crossing: %d loads of %s on %s, driven from %s %.1f um away" [llength $group] \
        [$driver getName] $name [$parent getName] [expr {double($best_distance) / $dbu}]]
      incr copied
    }
  }
}
puts "Bank crossings: $moved loads moved, $copied driver copies, $left loads left across"

# REGISTER LEAVES
# A leaf is a buffer that drives flops. Leaves behind a clock gate are left
# out, since a macro must see the free-running clock, and so are the capture
# and egress leaves.
set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] || [regexp {capture|egress} [$inst getName]] } {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  if { $output eq "NULL" || [$output getSigType] ne "CLOCK" } {
    continue
  }
  set clock ""
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] && [is_flop [$iterm getInst]] } {
      set clocks [get_property [get_pins [[$iterm getInst] getName]/CLK] clocks]
      set clock [get_name [lindex $clocks 0]]
      break
    }
  }
  if { $clock eq "" } {
    continue
  }
  set gated 0
  set net [[$inst findITerm A] getNet]
  while { [$net getFirstOutput] ne "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set gated 1
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if { !$gated } {
    dict lappend leaves $clock $inst
  }
}

# MACRO CLOCK PINS
# Each macro gets a buffer of its own beside its clock pins, a sibling of the
# nearest free-running leaf, so that it is clocked at the depth of the flops
# around it. A macro clock pin loads 25 fF, as much as 50 flops.
set macro_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set buffers [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry iterm clock
  set macro [$iterm getInst]
  set key "[$macro getName] $clock"
  if { ![dict exists $buffers $key] } {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best_distance 0
    foreach leaf [dict get $leaves $clock] {
      set location [$leaf getLocation]
      set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
      if { $nearest eq "" || $distance < $best_distance } {
        set nearest $leaf
        set best_distance $distance
      }
    }
    set name "clkbuf_macro_[dict size $buffers]"
    set buffer [odb::dbInst_create $block $macro_cell $name]
    $buffer setSourceType TIMING
    set macro_box [$macro getBBox]
    if { $pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
      set x [expr {[$macro_box xMin] - 2 * $dbu - [$macro_cell getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer getFirstOutput] connect $net
    dict set buffers $key $net
    puts [format "Macro %s %s on %s, beside leaf %s at %.1f um" [$macro getName] $clock $name \
      [$nearest getName] [expr {double($best_distance) / $dbu}]]
  }
  $iterm connect [dict get $buffers $key]
}

# RX CAPTURE BRANCHES
foreach lane {a b} {
  [[$block findInst clkbuf_rx${lane}_capture] findITerm A] connect [[$block findBTerm rx${lane}_clk] getNet]
}

# FORWARDED CLOCK
# tx_clk leaves the egress leaf net through a chain that matches the flops'
# clock-to-output and the inverter behind them. The 68 port buffers are one
# strong size, so that the 10 fF pin load adds little unshared delay. Repair
# must leave the inverters and port buffers alone, since it times the
# forwarded clock with both corners mixed.
set port_buffer BUFx6f_ASAP7_75t_L
set tx_delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set port [$::tx_clk_input getInst]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_box [[lindex [[$block findBTerm tx_clk] getBPins] 0] getBBox]
set rows [expr {round(double(([$pin_box yMin] + [$pin_box yMax]) / 2 - [$core yMin]) / $row_height - 0.5)}]
set y [expr {[$core yMin] + $rows * $row_height}]
set x ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] in {LOCKED FIRM} && [$box yMin] == $y && [$box xMax] == [$core xMax] } {
    set x [$box xMin]
  }
}
if { $x eq "" } {
  error "no endcap found at the east end of the tx_clk row"
}
$port swapMaster [[ord::get_db] findMaster $port_buffer]
set x [expr {$x - [[$port getMaster] getWidth]}]
column_place $port $x $y
set buffers {}
foreach cell $tx_delay_cells {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_tx_delay_[llength $buffers]]
  $buffer setSourceType TIMING
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
}
foreach buffer [lreverse $buffers] {
  set x [expr {$x - [[$buffer getMaster] getWidth]}]
  column_place $buffer $x $y
}
set net [[[$block findInst clkbuf_egress] getFirstOutput] getNet]
foreach buffer $buffers {
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block [regsub {^clkbuf} [$buffer getName] clknet]]
  $net setSigType CLOCK
  [$buffer getFirstOutput] connect $net
}
$::tx_clk_input connect $net

# EGRESS LEAF WIRE
# The leaf runs the length of the column from its buffer at the middle, and
# its resistance clocked the flops at the ends 7 ps after the middle ones in
# run route-3, most of the spread that the egress window allows. The net is
# routed at twice the width, and twice the spacing, of the clock layers.
create_ndr -name egress_leaf \
  -width {M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M5 0.048 M6 0.064 M7 0.064}
assign_ndr -ndr egress_leaf -net [[[[$block findInst clkbuf_egress] getFirstOutput] getNet] getName]

set port_master [[ord::get_db] findMaster $port_buffer]
# The port buffers and inverters are marked do-not-touch below, and a later
# global_connect passes them by: in run route-1 the 136 supply pins left on no
# net were all on those cells. They join their supplies first.
global_connect
set egress_port_buffers {}
foreach bterm [$block getBTerms] {
  if { ![string match tx_* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set driver [[$net getFirstOutput] getInst]
  $driver swapMaster $port_master
  if { [$bterm getName] eq "tx_clk" } {
    continue
  }
  lappend egress_port_buffers [$driver getName]
  while { ![regexp {^(SDFH|DFFH)} [[$driver getMaster] getName]] } {
    $driver setDoNotTouch 1
    $net setDoNotTouch 1
    set net [[$driver findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# SCAN CHAIN ORDER
source $::env(RCS_FLOW_DIR)/scan_reorder.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which only
# exists now. The flow's SDC_FILE is gone by this stage.
set ::clock_tree_built 1
source $::env(RCS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Splitting the clock gates lengthened their enable nets, which only the
# design repair buffers. The egress paths are taken out of timing meanwhile,
# because with both corners loaded the forwarded clock's latency mixes them
# and shows the outputs 190 ps late.
set_disable_timing [get_cells $egress_port_buffers]
repair_design_helper
repair_timing_helper
unset_disable_timing [get_cells $egress_port_buffers]
detailed_placement

# CLOCK GATE STACKS
# ICGx8DC carries its own V1 cuts, and where a gate was stacked between two
# others, with no free M3 track above its clock pin, the router twice reached
# that pin on M1 beside the cell's cut and broke the deck's V1 corner spacing
# (V1.S.2, run route-4), which the router does not check. A gate that has
# gates above and below it moves along its row until one side is clear, and
# every gate is then fixed in place for the later stages. The legalizer may
# push a moved gate back between two others, so this repeats, and a gate
# that moved before goes the other way, one gate width further every second
# time.
proc sandwiched_gates { gates row_height } {
  set rows [dict create]
  foreach gate $gates {
    dict lappend rows [[$gate getBBox] yMin] $gate
  }
  set sandwiched {}
  foreach gate $gates {
    set box [$gate getBBox]
    set sides {}
    foreach offset [list $row_height -$row_height] {
      set row [expr {[$box yMin] + $offset}]
      set side {}
      if { [dict exists $rows $row] } {
        foreach other [dict get $rows $row] {
          set other_box [$other getBBox]
          if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] } {
            lappend side [list [$other_box xMin] [$other_box xMax]]
          }
        }
      }
      lappend sides $side
    }
    if { [llength [lindex $sides 0]] > 0 && [llength [lindex $sides 1]] > 0 } {
      lappend sandwiched [list $gate [concat {*}$sides]]
    }
  }
  return $sandwiched
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ICGx8DC_ASAP7_75t_R" } {
    lappend gates $inst
  }
}
set moves [dict create]
for { set round 0 } { $round < 12 } { incr round } {
  set sandwiched [sandwiched_gates $gates $row_height]
  puts "Clock gate stacks: [llength $sandwiched] gates between two others in round $round"
  if { [llength $sandwiched] == 0 } {
    break
  }
  foreach entry $sandwiched {
    lassign $entry gate spans
    set box [$gate getBBox]
    set width [$box getDX]
    set lowest [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]]
    set highest [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 1 }]]
    set count [expr {[dict exists $moves $gate] ? [dict get $moves $gate] : 0}]
    dict incr moves $gate
    set steps [expr {1 + $count / 2}]
    set right [expr {$highest - [$box xMin] + ($steps - 1) * $width}]
    set left [expr {[$box xMax] - $lowest + ($steps - 1) * $width}]
    set toward_right [expr {($right <= $left) != ($count % 2 == 1)}]
    if { ($toward_right || [$box xMin] - $left < [$core xMin]) && [$box xMin] + $right + $width <= [$core xMax] } {
      set x [expr {[$box xMin] + $right}]
    } else {
      set x [expr {[$box xMin] - $left}]
    }
    set x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $site_width)) * $site_width}]
    $gate setLocation $x [$box yMin]
  }
  detailed_placement
}
if { [llength $sandwiched] > 0 } {
  error "[llength $sandwiched] clock gates are still stacked between two others"
}
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
check_placement -verbose
estimate_parasitics -placement
global_connect
