# SCAN CHAIN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so most
# neighbours in a chain sat on different leaves, and hold repair padded those
# shift paths with 7,536 buffers in run route-4. Each chain now visits its
# leaves in turn and runs through the flops of one leaf before the next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

# CHAIN MEMBERSHIP
# A flop keeps the clock that stitching gave it. Core flops may change chain.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk rxa_clk rxb_clk hclk}
set core_chains 8
set clock_of [dict create]
set old_chains [dict create]
set listing [open $chain_file r]
while { [gets $listing line] >= 0 } {
  if { [string trim $line] eq "" } {
    continue
  }
  if { ![regexp {^\s*([0-9]+)\s+([0-9]+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position name clock] } {
    error "$chain_file: cannot read '$line'"
  }
  if { [lindex $chain_clocks $chain] ne $clock } {
    error "$chain_file: chain $chain is not on $clock"
  }
  dict set clock_of $name $clock
  dict lappend old_chains $chain [list $position $name]
}
close $listing

proc clock_leaf { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    error "[$inst getName] has no clock driver"
  }
  return [[[$net getFirstOutput] getInst] getName]
}

proc tree_parent { leaf } {
  set inst [[ord::get_db_block] findInst $leaf]
  set clock_input [$inst findITerm CLK]
  if { $clock_input eq "NULL" } {
    set clock_input [$inst findITerm A]
  }
  set net [$clock_input getNet]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    return ""
  }
  return [[[$net getFirstOutput] getInst] getName]
}

set domains [dict create core_clk {} rxa_clk {} rxb_clk {} hclk {}]
set leaf_of [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $clock_of $name] } {
    error "scan flop $name is in no chain of $chain_file"
  }
  set box [$inst getBBox]
  set leaf [clock_leaf $inst]
  dict set leaf_of $name $leaf
  dict lappend domains [dict get $clock_of $name] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst $leaf]
  incr flop_count
}
if { $flop_count != [dict size $clock_of] } {
  error "$chain_file lists [dict size $clock_of] flops, the design holds $flop_count"
}

# Steps to another leaf, and of those the steps to another tree buffer
proc leaf_changes { names leaf_of } {
  set changes 0
  set cousins 0
  for { set index 1 } { $index < [llength $names] } { incr index } {
    set from [dict get $leaf_of [lindex $names $index-1]]
    set to [dict get $leaf_of [lindex $names $index]]
    if { $from ne $to } {
      incr changes
      if { [tree_parent $from] ne [tree_parent $to] } {
        incr cousins
      }
    }
  }
  return [list $changes $cousins]
}

set changes_before {0 0}
dict for {chain entries} $old_chains {
  set names [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
  set changes_before [lmap total $changes_before count [leaf_changes $names $leaf_of] { expr {$total + $count} }]
}

# SCAN PORTS
proc port_location { block name dbu } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    error "port $name is missing or not placed"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# LEAF GROUPS
# Returns one entry per leaf, {x y flops}, at the centre of its flops.
proc leaf_groups { flops } {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [lindex $flop 3] $flop
  }
  set groups {}
  dict for {leaf group} $members {
    set x 0.0
    set y 0.0
    foreach flop $group {
      set x [expr {$x + [lindex $flop 0]}]
      set y [expr {$y + [lindex $flop 1]}]
    }
    lappend groups [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] $group]
  }
  return $groups
}

# The leaves of a chain are visited in columns, as scan_stitch.tcl visits
# flops, with an even count of columns to come back to the south edge.
proc serpentine { items start_x } {
  set xs [lsort -real [lmap item $items { lindex $item 0 }]]
  set ys [lsort -real [lmap item $items { lindex $item 1 }]]
  set x0 [lindex $xs 0]
  set width [expr {max([lindex $xs end] - $x0, 1.0)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $items])}]
  set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
  set east_first [expr {abs($start_x - [lindex $xs end]) < abs($start_x - $x0)}]
  set buckets [lrepeat $columns {}]
  foreach item $items {
    set column [expr {min($columns - 1, int(([lindex $item 0] - $x0) / $width * $columns))}]
    if { $east_first } {
      set column [expr {$columns - 1 - $column}]
    }
    lset buckets $column [linsert [lindex $buckets $column] end $item]
  }
  set order {}
  for { set column 0 } { $column < $columns } { incr column } {
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -real $direction -index 1 [lindex $buckets $column]] {
      lappend order $item
    }
  }
  return $order
}

# Index of the item, {x y ...}, nearest the point
proc nearest { items point } {
  set nearest 0
  set best 0
  for { set index 0 } { $index < [llength $items] } { incr index } {
    set item [lindex $items $index]
    set distance [expr {abs([lindex $item 0] - [lindex $point 0]) + abs([lindex $item 1] - [lindex $point 1])}]
    if { $index == 0 || $distance < $best } {
      set nearest $index
      set best $distance
    }
  }
  return $nearest
}

# Leaves of one tree buffer are visited one after another. Between leaves of
# different tree buffers the clock paths split earlier, and the 5% derates
# act on a longer unshared part of them. Ordered by leaf alone, 462 of 563 such steps took hold
# buffers, against 156 of 304 steps between siblings. The families follow
# the serpentine, and the leaves of a family follow the nearest one left.
proc family_order { groups start } {
  set families [dict create]
  foreach group $groups {
    dict lappend families [tree_parent [lindex $group 2 0 3]] $group
  }
  set items {}
  dict for {parent members} $families {
    set x 0.0
    set y 0.0
    foreach group $members {
      set x [expr {$x + [lindex $group 0]}]
      set y [expr {$y + [lindex $group 1]}]
    }
    lappend items [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members]
  }
  set order {}
  set point $start
  foreach family [serpentine $items [lindex $start 0]] {
    set left [lindex $family 2]
    while { [llength $left] > 0 } {
      set index [nearest $left $point]
      set group [lindex $left $index]
      lappend order $group
      set point [lrange $group 0 1]
      set left [lreplace $left $index $index]
    }
  }
  return $order
}

# Shortens a path of flops between two fixed points by reversing stretches
# of it while that gains (2-opt). An empty finish leaves the end open.
proc untangle { path start finish } {
  set points [linsert $path 0 $start]
  if { $finish ne "" } {
    lappend points $finish
  }
  set last [expr {[llength $points] - ($finish eq "" ? 1 : 2)}]
  set improved 1
  for { set pass 0 } { $improved && $pass < 20 } { incr pass } {
    set improved 0
    for { set first 0 } { $first < $last - 1 } { incr first } {
      lassign [lindex $points $first] ax ay
      lassign [lindex $points $first+1] bx by
      for { set second [expr {$first + 2}] } { $second <= $last } { incr second } {
        lassign [lindex $points $second] cx cy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) - abs($ax - $cx) - abs($ay - $cy)}]
        if { $second + 1 < [llength $points] } {
          lassign [lindex $points $second+1] dx dy
          set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
        }
        if { $gain > 1e-6 } {
          set points [concat [lrange $points 0 $first] [lreverse [lrange $points $first+1 $second]] \
            [lrange $points $second+1 end]]
          lassign [lindex $points $first+1] bx by
          set improved 1
        }
      }
    }
  }
  return [lrange $points 1 $last]
}

# Orders a chain's flops leaf by leaf. Inside a leaf the path starts from the
# nearest flop left each time and is then shortened, from the previous flop
# to the centre of the next leaf.
proc leaf_path { flops start } {
  set groups [family_order [leaf_groups $flops] $start]
  set order {}
  set point $start
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    set left [lindex $groups $index 2]
    set path {}
    set walk $point
    while { [llength $left] > 0 } {
      set next [nearest $left $walk]
      set flop [lindex $left $next]
      lappend path $flop
      set walk [lrange $flop 0 1]
      set left [lreplace $left $next $next]
    }
    set finish [expr {$index + 1 < [llength $groups] ? [lrange [lindex $groups $index+1] 0 1] : ""}]
    set path [untangle $path $point $finish]
    lappend order {*}$path
    set point [lrange [lindex $path end] 0 1]
  }
  return $order
}

# ORDER
# Core flops are sorted by the x of their leaf and cut into eight strips of
# equal count, so that only a strip's edge splits a leaf. Chain 0 takes the
# eastmost strip, as at stitching.
set centre_x [dict create]
foreach group [leaf_groups [dict get $domains core_clk]] {
  dict set centre_x [lindex $group 2 0 3] [lindex $group 0]
}
set core_flops [lmap flop [dict get $domains core_clk] { linsert $flop end [dict get $centre_x [lindex $flop 3]] }]
set core_flops [lsort -real -index 0 $core_flops]
set core_flops [lsort -ascii -index 3 $core_flops]
set core_flops [lsort -real -index 4 $core_flops]
set core_total [llength $core_flops]
set chains [dict create]
for { set strip 0 } { $strip < $core_chains } { incr strip } {
  set first [expr {$strip * $core_total / $core_chains}]
  set last [expr {($strip + 1) * $core_total / $core_chains - 1}]
  set chain [expr {$core_chains - 1 - $strip}]
  dict set chains $chain [leaf_path [lrange $core_flops $first $last] [port_location $block "scan_in\[$chain\]" $dbu]]
}
foreach chain {8 9 10} {
  set flops [dict get $domains [lindex $chain_clocks $chain]]
  if { [llength $flops] == 0 } {
    error "chain $chain has no flops"
  }
  dict set chains $chain [leaf_path $flops [port_location $block "scan_in\[$chain\]" $dbu]]
}

# SYNCHRONIZER ENDS
# A first stage (meta in rcs_sync2, stage[0] in rcs_reset_sync) must not drive
# a scan output, which the crossing check would take as a second fanout. The
# nearest flop before it takes its place at the end.
proc first_stage { inst } {
  set name [string map {\\ {}} [$inst getName]]
  return [regexp {(^|[./])u_[A-Za-z0-9_]*sync[./](meta([^A-Za-z0-9_]|$)|stage\[0\])} $name]
}

dict for {chain order} $chains {
  if { ![first_stage [lindex $order end 2]] } {
    continue
  }
  set index [expr {[llength $order] - 2}]
  while { $index >= 0 && [first_stage [lindex $order $index 2]] } {
    incr index -1
  }
  if { $index < 0 } {
    error "chain $chain holds only synchronizer first stages"
  }
  set last [lindex $order end]
  lset order end [lindex $order $index]
  lset order $index $last
  dict set chains $chain $order
}

# STITCH
# An output flop drives its chain through its egress side buffer, which holds
# every load but the port path.
proc scan_output { inst } {
  set net [[$inst findITerm QN] getNet]
  if { $net eq "NULL" } {
    error "[$inst getName] has no QN net"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match egress_side* [[$iterm getInst] getName]] } {
      return [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  return $net
}

set old_nets {}
set listing [open $chain_file w]
set stitched 0
set changes_after {0 0}
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set clock [lindex $chain_clocks $chain]
  set input_buffer [$block findInst scan_in_buffer_$chain]
  set output_buffer [$block findInst scan_out_buffer_$chain]
  if { $input_buffer eq "NULL" || $output_buffer eq "NULL" } {
    error "chain $chain has no scan port buffers"
  }
  set previous [[$input_buffer getFirstOutput] getNet]
  set position 0
  set wire 0.0
  set point [port_location $block "scan_in\[$chain\]" $dbu]
  foreach flop $order {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_output $inst]
    set wire [expr {$wire + abs([lindex $flop 0] - [lindex $point 0]) + abs([lindex $flop 1] - [lindex $point 1])}]
    set point [lrange $flop 0 1]
    puts $listing "$chain $position [$inst getName] $clock"
    incr position
  }
  set output_input [$output_buffer findITerm A]
  lappend old_nets [$output_input getNet]
  $output_input disconnect
  $output_input connect $previous
  set end [port_location $block "scan_out\[$chain\]" $dbu]
  set wire [expr {$wire + abs([lindex $end 0] - [lindex $point 0]) + abs([lindex $end 1] - [lindex $point 1])}]

  set names [lmap flop $order { [lindex $flop 2] getName }]
  lassign [leaf_changes $names $leaf_of] changes cousins
  set changes_after [list [expr {[lindex $changes_after 0] + $changes}] [expr {[lindex $changes_after 1] + $cousins}]]
  puts [format "Scan chain %2d  %-8s %5d flops  %6.0f um  %4d leaf changes, %4d to another tree buffer  last %s" \
    $chain $clock [llength $order] $wire $changes $cousins [lindex $names end]]
  incr stitched [llength $order]
}
close $listing

# CHECK
if { $stitched != $flop_count } {
  error "$stitched of $flop_count scan flops are in a chain"
}
set lengths {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend lengths [llength [dict get $chains $chain]]
}
if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 } {
  error "core chains are not balanced: $lengths"
}

# BUFFERS LEFT WITHOUT LOADS
# Placement repair buffered some shift nets, and those buffers now drive
# nothing. Each goes, and so does any buffer before it that is left idle.
set removed 0
set old_nets [lsort -unique [lmap net $old_nets { $net getName }]]
while { [llength $old_nets] > 0 } {
  set next {}
  foreach name $old_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch] } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if { $loads > 0 || $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] ||
         [regexp {^(scan_in_buffer|scan_out_buffer|egress_side)} [$inst getName]] } {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    if { $input_net ne "NULL" } {
      lappend next [$input_net getName]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set old_nets [lsort -unique $next]
}
puts "Scan reorder: $stitched flops in [dict size $chains] chains, [lindex $changes_before 0] leaf changes\
  ([lindex $changes_before 1] to another tree buffer) before, [lindex $changes_after 0] ([lindex $changes_after 1])\
  after, $removed idle buffers removed"
