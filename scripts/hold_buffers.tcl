# HOLD BUFFERS
# Hold repair names its buffers hold<N>. Setup repair names its own
# rebuffer<N> and its gate copies clone<N>, design repair wire<N> and
# load_slew<N>, and placement place<N>, so the prefix tells them apart. The
# repair's own count (RSZ-0032) restarts from zero whenever it backs a buffer
# out, so it can be lower than the count here.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hold_buffers { block } {
  set buffers {}
  foreach inst [$block getInsts] {
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        error "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
      }
      lappend buffers $inst
    }
  }
  return $buffers
}

set buffers [hold_buffers $block]
if { [llength $buffers] == 0 } {
  error "no hold buffers (hold<N>) in $::env(ODB_FILE)"
}

# TREE STAGE REFERENCE
# Global route repairs hold again under the same prefix. Given the tree
# stage's database, a buffer found in both is the tree repair's own.
set tree_names {}
if { [info exists ::env(TREE_ODB_FILE)] && $::env(TREE_ODB_FILE) ne "" } {
  set tree_db [odb::dbDatabase_create]
  if { [odb::read_db $tree_db $::env(TREE_ODB_FILE)] eq "NULL" } {
    error "cannot read $::env(TREE_ODB_FILE)"
  }
  foreach inst [hold_buffers [[$tree_db getChip] getBlock]] {
    dict set tree_names [$inst getName] 1
  }
  if { [dict size $tree_names] == 0 } {
    error "no hold buffers (hold<N>) in $::env(TREE_ODB_FILE)"
  }
}

# ENDPOINTS
# Hold repair buffers a driver anywhere along the failing path, so a chain of
# buffers often ends on logic. The search goes on through the logic to the
# register and macro pins, and notes that it did.
proc pin_class { iterm } {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] } {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return "other: macro clock pin"
    }
    return SRAM
  }
  if { [regexp {^SDF} $cell] } {
    switch -- $pin {
      SI { return scan }
      D { return functional }
      SE { return "other: scan enable pin" }
    }
  } elseif { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $cell] } {
    if { $pin eq "D" } {
      return functional
    }
  } elseif { [regexp {^ICG} $cell] } {
    switch -- $pin {
      ENA { return functional }
      SE { return "other: clock-gate test enable" }
    }
  }
  error "pin $pin of [[$iterm getInst] getName] ($cell) has no class"
}

# Returns the classes a net reaches and whether it reaches any through logic.
set reach [dict create]
proc net_reach { net } {
  if { $net eq "NULL" } {
    return {{} 0}
  }
  set name [$net getName]
  if { [dict exists $::reach $name] } {
    set result [dict get $::reach $name]
    if { $result eq "open" } {
      error "combinational loop through net $name"
    }
    return $result
  }
  dict set ::reach $name open

  set classes [dict create]
  set through_logic 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      dict set classes "other: output port" 1
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} $cell] } {
      dict set classes [pin_class $iterm] 1
      continue
    }
    if { [regexp {^(TIE|TAP|FILL|DECAP)} $cell] } {
      error "net $name reaches $cell ([$inst getName])"
    }
    set repeater [regexp {^(BUF|INV|HB)} $cell]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        lassign [net_reach [$output getNet]] below below_logic
        foreach class $below {
          dict set classes $class 1
        }
        set through_logic [expr {$through_logic || $below_logic || !$repeater}]
      }
    }
  }

  set result [list [lsort [dict keys $classes]] $through_logic]
  dict set ::reach $name $result
  return $result
}

# COUNT AND AREA
set total_area 0.0
set by_master [dict create]
set by_class [dict create]
set details [dict create]
set stage_counts [dict create]
foreach buffer $buffers {
  set master [$buffer getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  if { ![dict exists $by_master [$master getName]] } {
    dict set by_master [$master getName] {0 0.0}
  }
  lassign [dict get $by_master [$master getName]] count sum
  dict set by_master [$master getName] [list [incr count] [expr {$sum + $area}]]

  lassign [net_reach [[$buffer getFirstOutput] getNet]] classes through_logic
  if { [llength $classes] == 0 } {
    error "[$buffer getName] reaches no endpoint"
  } elseif { [llength $classes] > 1 } {
    set class mixed
    dict incr details "mixed: [join $classes { + }]"
  } elseif { [string match other:* [lindex $classes 0]] } {
    set class other
    dict incr details [lindex $classes 0]
  } else {
    set class [lindex $classes 0]
  }

  if { [dict size $tree_names] == 0 } {
    set stage found
  } elseif { [dict exists $tree_names [$buffer getName]] } {
    set stage tree
  } else {
    set stage later
  }
  dict incr stage_counts $stage
  if { ![dict exists $by_class $class] } {
    dict set by_class $class {0 0.0 0 0 0}
  }
  lassign [dict get $by_class $class] count sum logic tree later
  incr count
  set sum [expr {$sum + $area}]
  incr logic $through_logic
  if { $stage eq "tree" } {
    incr tree
  } elseif { $stage eq "later" } {
    incr later
  }
  dict set by_class $class [list $count $sum $logic $tree $later]
}

# TABLES
puts [format "Hold buffers in %s: %d cells, %.2f um2" $::env(ODB_FILE) [llength $buffers] $total_area]
if { [dict size $tree_names] > 0 } {
  set stage_counts [dict merge {tree 0 later 0} $stage_counts]
  puts [format "Of the %d in %s, %d remain, and %d came later" [dict size $tree_names] \
    $::env(TREE_ODB_FILE) [dict get $stage_counts tree] [dict get $stage_counts later]]
}
puts ""
puts [format "%-24s %8s %12s" master buffers "area (um2)"]
foreach master [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master] count sum
  puts [format "%-24s %8d %12.2f" $master $count $sum]
}

# Through logic counts the buffers whose chain meets a logic gate on the way
# to some of its endpoints.
puts ""
set header [format "%-12s %8s %12s %14s" class buffers "area (um2)" "through logic"]
if { [dict size $tree_names] > 0 } {
  append header [format " %8s %8s" tree later]
}
puts $header
set counted 0
set counted_area 0.0
set labels {scan "scan only" functional functional SRAM SRAM mixed mixed other other}
dict for {class label} $labels {
  lassign {0 0.0 0 0 0} count sum logic tree later
  if { [dict exists $by_class $class] } {
    lassign [dict get $by_class $class] count sum logic tree later
  }
  set line [format "%-12s %8d %12.2f %14d" $label $count $sum $logic]
  if { [dict size $tree_names] > 0 } {
    append line [format " %8d %8d" $tree $later]
  }
  puts $line
  incr counted $count
  set counted_area [expr {$counted_area + $sum}]
}
set line [format "%-12s %8d %12.2f" total $counted $counted_area]
if { [dict size $tree_names] > 0 } {
  append line [format " %14s %8d %8d" "" [dict get $stage_counts tree] [dict get $stage_counts later]]
}
puts $line

if { [dict size $details] > 0 } {
  puts ""
  foreach detail [lsort [dict keys $details]] {
    puts [format "  %-46s %8d" $detail [dict get $details $detail]]
  }
}

foreach class [dict keys $by_class] {
  if { ![dict exists $labels $class] } {
    error "class $class is not in the table"
  }
}
if { $counted != [llength $buffers] || abs($counted_area - $total_area) > 0.005 } {
  error "classes add up to $counted buffers and [format %.2f $counted_area] um2,\
    not [llength $buffers] and [format %.2f $total_area]"
}
