# CLOCK WIRES
# Clock nets route on M5 and above, whose resistance is well below the
# platform's estimate for a mix of all layers.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_nets {}

proc centre_of { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc sta_pins { iterms } {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

proc is_flop { inst } {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Inserts a clock buffer under a fixed name, its output net named after it.
# The tree builder takes buffers of timing origin for an existing tree and
# skips their nets, so these are marked as netlist cells.
proc clock_buffer { name cell location args } {
  set block [ord::get_db_block]
  set net_name [regsub {^clkbuf} $name clknet]
  set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $net_name {*}$args]]]
  $inst rename $name
  $inst setSourceType NETLIST
  set net [[$inst getFirstOutput] getNet]
  $net rename $net_name
  $net setSigType CLOCK
  return $inst
}

# Halves a list of clock pins along the longer side of their box until each
# group is small and compact.
proc split_group { iterms size span } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm $iterms {
    lappend points [concat $iterm [[$iterm getInst] getLocation]]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set width [expr {double([lindex $xs end] - [lindex $xs 0]) / $dbu}]
  set height [expr {double([lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if { [llength $iterms] <= $size && $width + $height <= $span } {
    return [list $iterms]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 0 }]
  set second [lmap point [lrange $points $half end] { lindex $point 0 }]
  return [concat [split_group $first $size $span] [split_group $second $size $span]]
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops that talk to them. Their clock pins are taken off here
# and hung on the register tree after it is built, with their clock names
# kept for that step.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set clocks [get_property [sta_pins [list $iterm]] clocks]
    if { [llength $clocks] == 0 } {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [get_name [lindex $clocks 0]]]
    $iterm disconnect
  }
}
puts "Disconnected [llength $::macro_clock_pins] macro clock pins"

# CLOCK GATES
# Every core_clk and hclk gate is split so that each copy sits at the centre
# of a compact group of flops and drives them from its own output, and the
# tree ends at the gates. A gate that drove a unit's registers across the die
# needed a tree of its own below it, and the latency balancer then padded
# every other branch to match. The hclk gates of the AHB data registers,
# left whole in run route-3, clocked 19 flops at up to 70 ps of slew at TT.
# Every gate takes the strongest cell, which drives a group in about 35 ps
# at SS where ICGx1 needs 90.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
# Groups of 32 flops over up to 80 um left 25 leaf nets over the 60 ps clock
# slew limit at TT in run route-2 (up to 101 ps), all of them either full or
# spread wider than 55 um.
set group_size 20                 ;# flops
set group_span 45.0               ;# um, width plus height
set core_clock_net [[$block findBTerm core_clk] getNet]
set host_clock_net [[$block findBTerm hclk] getNet]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  if { [[$gate findITerm CLK] getNet] ni [list $core_clock_net $host_clock_net] } {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach group [split_group $sinks $group_size $group_span] {
    if { $index == 0 } {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set centre [centre_of $group]
    $copy setLocation [expr {round([lindex $centre 0] * $dbu)}] [expr {round([lindex $centre 1] * $dbu)}]
    $copy setPlacementStatus PLACED
    lappend leaf_nets $net
    incr index
  }
}
puts "Split [llength $gates] clock gates, adding $copies copies"

# EGRESS COLUMN
# Each output flop, its inverter and its port buffer are moved into the row
# beside their pin, since a flop left 10 um off its pin reached it 20 ps
# late. Every port has a flop and an inverter of its own from the floorplan
# stage (flow/scan_swap.tcl). The flops take the
# strongest scan flop, whose clock-to-output moves a third as much with its
# load as that of SDFHx1. The column is placed FIRM in each row's
# orientation, against the row's endcap, because detailed placement had moved
# four inverters 6 um off their rows in run route-2, and those outputs then
# reached their pins 5 to 8 ps late.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set egress_flop [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
set egress_port_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set column_end [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {LOCKED FIRM} && [[$inst getMaster] getType] ne "BLOCK" } {
    set box [$inst getBBox]
    if { [$box xMax] == [$core xMax] } {
      dict set column_end [$box yMin] [$box xMin]
    }
  }
}
proc column_place { inst x y } {
  $inst setPlacementStatus PLACED
  foreach row [[ord::get_db_block] getRows] {
    if { [[$row getBBox] yMin] == $y } {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set egress_clock_pins {}
set egress_outputs {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^tx_(data|valid|tag)} [$bterm getName]] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set rows [expr {round(double(([$pin_box yMin] + [$pin_box yMax]) / 2 - [$core yMin]) / $row_height - 0.5)}]
  set y [expr {[$core yMin] + $rows * $row_height}]
  if { ![dict exists $column_end $y] } {
    error "no endcap found at the east end of the row at [expr {double($y) / $dbu}] um"
  }
  set x [dict get $column_end $y]
  set driver [[$bterm getNet] getFirstOutput]
  [$driver getInst] swapMaster $egress_port_buffer
  while { [is_repeater [$driver getInst]] } {
    set x [expr {$x - [[[$driver getInst] getMaster] getWidth]}]
    column_place [$driver getInst] $x $y
    set path_input [[$driver getInst] findITerm A]
    set driver [[$path_input getNet] getFirstOutput]
    if { [is_repeater [$driver getInst]] && [llength [[$driver getNet] getITerms]] > 2 } {
      error "[$bterm getName] shares the repeater [[$driver getInst] getName] with another load"
    }
  }
  if { ![is_flop [$driver getInst]] } {
    error "[$bterm getName] is not driven by a flop"
  }
  [$driver getInst] swapMaster $egress_flop
  column_place [$driver getInst] [expr {$x - [$egress_flop getWidth]}] $y
  lappend egress_clock_pins [[$driver getInst] findITerm CLK]
  lappend egress_outputs [list $driver $path_input]
}
# Lists of odb objects are ordered by name, never by the handles' text, which
# holds memory addresses: sorted by handle, the side buffers below took
# their names in a different order in each run, and runs route-6, route-7 and
# route-8 built three different trees from one placed database.
proc by_inst_name { iterms } {
  set named [dict create]
  foreach iterm $iterms {
    dict set named "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
  }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}
set egress_clock_pins [by_inst_name $egress_clock_pins]
puts "Egress column: [llength $egress_outputs] ports from [llength $egress_clock_pins] flops"

# Whatever else an output flop drives, its scan chain above all, hangs
# behind a small buffer at the flop, so that every flop sees the same load
# whatever the chain order.
set path_inputs [lmap output $egress_outputs { lindex $output 1 }]
foreach driver [by_inst_name [lmap output $egress_outputs { lindex $output 0 }]] {
  set side_loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $path_inputs $iterm] < 0 } {
      lappend side_loads $iterm
    }
  }
  if { [llength $side_loads] > 0 } {
    set location [[$driver getInst] getLocation]
    set side_x [expr {double([lindex $location 0]) / $dbu - 0.5}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta_pins $side_loads] \
      -location [list $side_x [expr {double([lindex $location 1]) / $dbu}]] \
      -buffer_name egress_side -net_name egress_side_net
  }
}

# EGRESS LEAF
# The output flops share one leaf buffer at the middle of the column, which
# the forwarded clock joins after the tree is built.
set egress_leaf [clock_buffer clkbuf_egress BUFx24_ASAP7_75t_L [centre_of $egress_clock_pins] \
  -load_pins [sta_pins $egress_clock_pins]]
lappend leaf_nets [[$egress_leaf getFirstOutput] getNet]

# RX CAPTURE BRANCHES
# Each lane's 35 capture flops stand in a column at its pins and hang on one
# leaf buffer of their own at the column, which joins the pin's net after the
# tree is built. Seen by the tree builder, the branch would be padded to the
# latency of the rest of the lane's domain, which is left to the tree builder.
foreach lane {a b} {
  set capture_clock_pins {}
  foreach bterm [$block getBTerms] {
    if { ![regexp "^rx${lane}_(data|valid|tag)" [$bterm getName]] } {
      continue
    }
    set nets [list [$bterm getNet]]
    while { [llength $nets] > 0 } {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [is_flop $inst] && [[$iterm getMTerm] getName] eq "D" } {
            lappend capture_clock_pins [$inst findITerm CLK]
          } elseif { [is_repeater $inst] } {
            lappend next [[$inst getFirstOutput] getNet]
          }
        }
      }
      set nets $next
    }
  }
  if { [llength $capture_clock_pins] != 35 } {
    error "found [llength $capture_clock_pins] capture flops on lane $lane, expected 35"
  }
  set capture_leaf [clock_buffer clkbuf_rx${lane}_capture BUFx16f_ASAP7_75t_L \
    [centre_of $capture_clock_pins] -load_pins [sta_pins $capture_clock_pins]]
  [$capture_leaf findITerm A] disconnect
}

# FREE-RUNNING LEAVES
# The flops on the free-running clock are grouped as the gated ones are, each
# group under a leaf buffer of its own. The tree builder then sees only gates
# and leaf buffers, all at the same depth. Left to it, the free-running flops
# got a register tree of their own whose branch buffers crowded into the
# channel at the centre, with last nets up to 150 um long.
set free_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
  if { [$iterm isInputSignal] && [is_flop [$iterm getInst]] } {
    lappend free_clock_pins $iterm
  }
}
set index 0
foreach group [split_group $free_clock_pins $group_size $group_span] {
  set leaf [clock_buffer clkbuf_core_leaf_$index BUFx6f_ASAP7_75t_L [centre_of $group] \
    -load_pins [sta_pins $group]]
  lappend leaf_nets [[$leaf getFirstOutput] getNet]
  incr index
}
puts "Grouped [llength $free_clock_pins] free-running flops under $index leaf buffers"

# CORE_CLK TRUNK
# The tree builder's own root buffer drives the trunk from the south pin. A
# buffer of the project's at the centre, ahead of it, added 34 ps at SS to
# every sink in run route-4 and drove nothing but that root.

# FORWARDED CLOCK
# The tx_clk port buffer is taken off the clock until the tree is built. Left
# on, it makes the tree builder skip the whole core_clk net.
set tx_port_buffer [[[[$block findBTerm tx_clk] getNet] getFirstOutput] getInst]
set ::tx_clk_input [$tx_port_buffer findITerm A]
$::tx_clk_input disconnect

# LEAF NETS
# The tree builder must not split the hand-built leaves. set_cts_config
# -skip_nets looks nets up by name and misses every name with an index in
# brackets, most of the gated leaves, so the nets are handed over directly.
foreach net $leaf_nets {
  cts::set_skip_clock_nets $net
}

# SUPPLIES
# The cells added here join VDD and VSS now, ahead of any do-not-touch mark.
global_connect
