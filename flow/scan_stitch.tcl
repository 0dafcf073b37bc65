# SCAN CHAIN STITCHING
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { ![info exists ::env(RESULTS_DIR)] } {
  error "RESULTS_DIR is not set, so the chain list has nowhere to go"
}

# ROUGH PLACEMENT
# ORFS skips this stage's placement when every pin is already placed, so the
# cells are placed here only to order the chains. They are returned unplaced
# afterwards, and global placement starts from the centre as it would have.
set unplaced {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    lappend unplaced [$inst getName]
  }
}
if { [llength $unplaced] > 0 } {
  global_placement -density [place_density_with_lb_addon]
}

# CLOCK DOMAINS
# A flop's clock is traced back through ICGs (CLK to GCLK), buffers and
# inverters to an input port.
proc clock_source { net } {
  set inversions 0
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICGx[0-9A-Zp]+_ASAP7_75t_[A-Z]+$} $master] && [[$driver getMTerm] getName] eq "GCLK" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB[0-9])[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^(INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} $master] } {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return {}
    }
  }
  return {}
}

set domains [dict create core_clk {} rxa_clk {} rxb_clk {} hclk {}]
set flop_count 0
set untraced {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDFHx[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]] } {
    continue
  }
  incr flop_count
  set source [clock_source [[$inst findITerm CLK] getNet]]
  lassign $source clock inversions
  if { $source eq {} || $inversions % 2 != 0 || ![dict exists $domains $clock] } {
    lappend untraced "[$inst getName] ($source)"
    continue
  }
  set location [$inst getLocation]
  dict lappend domains $clock [list [expr {double([lindex $location 0]) / $dbu}] \
    [expr {double([lindex $location 1]) / $dbu}] $inst]
}
if { [llength $untraced] > 0 } {
  error "[llength $untraced] scan flops without a traceable clock, first [lrange $untraced 0 4]"
}
if { $flop_count == 0 } {
  error "no SDFH flops in the design"
}

# SCAN PORTS
proc port_location { block name dbu } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0 } {
    error "port $name is not placed"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Columns of about sqrt(3 A / n) balance the run up and down each column
# against the zigzag inside it. The scan ports stand on the south edge, and an
# even count of columns brings the chain back to the south side.
proc serpentine { flops start_x } {
  set xs [lsort -real [lmap flop $flops { lindex $flop 0 }]]
  set ys [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  set x0 [lindex $xs 0]
  set width [expr {max([lindex $xs end] - $x0, 1.0)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
  set east_first [expr {abs($start_x - [lindex $xs end]) < abs($start_x - $x0)}]
  set buckets [lrepeat $columns {}]
  foreach flop $flops {
    set column [expr {min($columns - 1, int(([lindex $flop 0] - $x0) / $width * $columns))}]
    if { $east_first } {
      set column [expr {$columns - 1 - $column}]
    }
    lset buckets $column [linsert [lindex $buckets $column] end $flop]
  }
  set order {}
  for { set column 0 } { $column < $columns } { incr column } {
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -real $direction -index 1 [lindex $buckets $column]] {
      lappend order [lindex $flop 2]
    }
  }
  return $order
}

# ORDER
# Chains never mix clocks. Core flops are cut into eight strips of equal
# count, west to east, and chain 0 takes the eastmost strip because scan_in[0]
# is the eastmost scan input.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk rxa_clk rxb_clk hclk}
set core_chains 8
set core_flops [lsort -real -index 0 [dict get $domains core_clk]]
set core_total [llength $core_flops]
if { $core_total < $core_chains } {
  error "only $core_total flops on core_clk for $core_chains chains"
}
set chains [dict create]
for { set strip 0 } { $strip < $core_chains } { incr strip } {
  set first [expr {$strip * $core_total / $core_chains}]
  set last [expr {($strip + 1) * $core_total / $core_chains - 1}]
  set chain [expr {$core_chains - 1 - $strip}]
  set start [port_location $block "scan_in\[$chain\]" $dbu]
  dict set chains $chain [serpentine [lrange $core_flops $first $last] [lindex $start 0]]
}
foreach chain {8 9 10} {
  set clock [lindex $chain_clocks $chain]
  if { [llength [dict get $domains $clock]] == 0 } {
    error "chain $chain has no flops on $clock"
  }
  set start [port_location $block "scan_in\[$chain\]" $dbu]
  dict set chains $chain [serpentine [dict get $domains $clock] [lindex $start 0]]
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
  if { ![first_stage [lindex $order end]] } {
    continue
  }
  set index [expr {[llength $order] - 2}]
  while { $index >= 0 && [first_stage [lindex $order $index]] } {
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
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set stitched 0
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set clock [lindex $chain_clocks $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    error "chain $chain has no scan_in or scan_out port"
  }

  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  set wire 0.0
  set point [port_location $block "scan_in\[$chain\]" $dbu]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      error "[$inst getName] has no QN net"
    }
    set location [$inst getLocation]
    set here [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
    set point $here
    puts $listing "$chain $position [$inst getName] $clock"
    incr position
  }

  # The output was tied low, through buffers in some netlists. The tie and
  # its buffers go once they drive nothing else.
  set net [$scan_out getNet]
  set driven {}
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set master [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]
    lappend driven $net $driver
    if { [string match TIELO* $master] } {
      break
    } elseif { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_out\[$chain\] is driven by $master, not a tie cell"
    }
  }
  if { $net eq "NULL" } {
    error "scan_out\[$chain\] has no tie cell"
  }
  $scan_out disconnect
  foreach {net driver} $driven {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  $scan_out connect $previous
  set end [port_location $block "scan_out\[$chain\]" $dbu]
  set wire [expr {$wire + abs([lindex $end 0] - [lindex $point 0]) + abs([lindex $end 1] - [lindex $point 1])}]

  puts [format "Scan chain %2d  %-8s %5d flops  %6.0f um  last %s" $chain $clock [llength $order] $wire \
    [[lindex $order end] getName]]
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
# Timing-driven placement buffers some flop outputs whose only other load was
# the flop's own SI, and stitching takes that SI away. Run route-3 kept three
# such buffers that drove nothing.
set removed 0
set previous -1
while { $removed != $previous } {
  set previous $removed
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "Scan stitch: $removed buffers without loads removed"

# PORT BUFFERS
# The flow buffers its ports before this hook runs, so the scan ports get
# their buffers here: each scan input drives its chain's first flop through
# one, and each scan output is driven through one from its last flop, whose
# functional loads stay on the flop. A buffer starts beside its pin, inside
# the core, and legalization moves it onto a row.
set core [$block getCoreArea]
proc place_beside_port { inst block name core } {
  set dbu [$block getDbUnitsPerMicron]
  lassign [port_location $block $name $dbu] x y
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set input_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set output_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if { $input_buffer eq "NULL" || $output_buffer eq "NULL" } {
  error "the scan port buffer cells are not in the libraries"
}
set port_buffers 0
foreach chain [lsort -integer [dict keys $chains]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  set buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  place_beside_port $buffer $block "scan_in\[$chain\]" $core

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set flop_net [$scan_out getNet]
  set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $scan_out disconnect
  $scan_out connect $port_net
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_net
  place_beside_port $buffer $block "scan_out\[$chain\]" $core
  incr port_buffers 2
}
set scan_en [$block findBTerm scan_en]
if { $scan_en eq "NULL" || [$scan_en getNet] eq "NULL" } {
  error "scan_en has no net"
}
global_connect
puts "Scan stitch: $port_buffers scan port buffers"

# RETURN THE CELLS UNPLACED
foreach name $unplaced {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setLocation 0 0
    $inst setPlacementStatus NONE
  }
}
puts "Scan stitch: $stitched flops in [dict size $chains] chains"
