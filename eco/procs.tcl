# PROCEDURES SHARED BY THE ECO SCRIPTS
# Every object is found by its RTL register name or by its connection to
# such a register.

# QUERIES
proc rtl_name { path } {
  return [string map {[ \\[ ] \\]} $path]
}

# The register keeps its RTL path; synthesis appends the kind of flop.
proc register { path } {
  set matches {}
  set prefix "[rtl_name $path]\$_"
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    error "register $path matches [llength $matches] instances"
  }
  return [lindex $matches 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The net of a cell's single output, or "" for a cell with none or several
proc output_net { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return [expr {[llength $nets] == 1 ? [lindex $nets 0] : ""}]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB[0-9])[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [regexp {^INV[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]
}

# Registers, clock gates and macros end a cone.
proc is_boundary { inst } {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC|TIE)} [$master getName]]}]
}

# EDITS
proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    error "net $name exists already"
  }
  lappend ::changed_nets $net
  return $net
}

# A new cell starts on top of the cell it serves, and legalization moves it
# into the nearest free sites.
proc new_cell { master name near } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if { $inst eq "NULL" } {
    error "cell $name of $master cannot be created"
  }
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    lappend ::changed_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets $net
}

# A cell of the change with its inputs and a new output net.
proc gate { master name near inputs } {
  set inst [new_cell $master $name $near]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  # Verilog readers reject a net named like an instance.
  set output [new_net "${name}_y"]
  connect $inst Y $output
  return $output
}

proc polarity_nets { net } {
  set found [dict create $net 0]
  set queue [list $net 0]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net inversions]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || !([is_buffer $inst] || [is_inverter $inst]) } {
        continue
      }
      set output [pin_net $inst Y]
      if { [dict exists $found $output] } {
        continue
      }
      set parity [expr {($inversions + [is_inverter $inst]) % 2}]
      dict set found $output $parity
      lappend queue $output $parity
    }
  }
  return $found
}

proc fanin_cells { nets } {
  set seen [dict create]
  set queue $nets
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    set source [driver $net]
    if { $source eq "" } {
      continue
    }
    set inst [$source getInst]
    if { [is_boundary $inst] || [dict exists $seen $inst] } {
      continue
    }
    dict set seen $inst 1
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend queue [$input getNet]
      }
    }
  }
  return $seen
}

proc reroute { nets } {
  set done [dict create]
  foreach net $nets {
    if { [dict exists $done $net] } {
      continue
    }
    dict set done $net 1
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $done]
}
# The router computes access points only for the pins of nets that it must
# route. When it rips up an untouched net beside the changed ones, it stops
# with DRT-1231 at a pin of that net. That net then loses its wires as well
# and the route runs again; if the same pin stops it again, so do the nets of
# its cell, and then those of every cell within 2 um and 5 um of it.
proc route_changed { route_args } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tries [dict create]
  for { set round 0 } { $round < 8 } { incr round } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return $round
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if { ![string match *DRT-1231* $message] || [llength $pins] == 0 } {
      error "detailed route failed: $message"
    }
    set nets {}
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if { $inst eq "NULL" } {
        error "DRT-1231 names $pin, which the database lacks"
      }
      set try [expr {[dict exists $tries $pin] ? [dict get $tries $pin] + 1 : 0}]
      dict set tries $pin $try
      if { $try == 0 } {
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if { $net ne "NULL" } {
          lappend nets $net
        }
        puts "ECO: no access point at $pin, route round $round, its net routed again"
        continue
      }
      set reach [expr {[lindex {0 0 2 5} [expr {min($try, 3)}]] * $dbu}]
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if { [$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
             || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach } {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && ![$net isSpecial] } {
            lappend nets $net
          }
        }
      }
      puts "ECO: no access point at $pin, route round $round, nets of cells within [expr {$reach / $dbu}] um routed again"
    }
    incr ::rerouted [reroute $nets]
  }
  error "detailed route still stops at pins without access points after $round rounds"
}


# Existing cells are locked, so legalization moves only the new ones into
# free sites near the cells that they serve.
proc place_new_cells { cells } {
  set block [ord::get_db_block]
  set is_new [dict create]
  foreach inst $cells {
    dict set is_new $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc centroid { insts } {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# The base's router settings, the base's antenna repair, then fill. Returns
# the number of extra route rounds.
proc route_and_fill { } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1]
  set rounds [route_changed $route_args]
  for { set round 0 } { $round < 5 && [check_antennas] } { incr round } {
    repair_antennas
    route_changed $route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if { ![design_is_routed] } {
    error "the ECO leaves unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return $rounds
}
