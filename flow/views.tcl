set role $::env(VIEWS_ROLE)
set out $::env(VIEWS_OUT)
set figures [open $::env(VIEWS_FIGURES) w]

# LIBRARIES AND DATABASE
# A timing model is written in a session with its own corner alone, because
# with several corners loaded the fast view gets the slow clock-to-output. The
# shared views and the shift constraints load SS and FF, the corners of
# sign-off, so that the port budgets take a reference register that sits near
# the mean arrival at both.
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# LIBRARY COVERAGE
# OpenROAD links a cell that has no Liberty view without a message, and the
# cell then has no arcs, so a short library list would give a model with arcs
# missing.
set physical {}
set unbound {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical [$master getName]
  } elseif { [get_lib_cells -quiet */[$master getName]] eq "" } {
    lappend unbound [$master getName]
  }
}
if { [llength $unbound] } {
  error "[llength $unbound] cells have no Liberty view in this session: [lrange [lsort $unbound] 0 2]"
}

proc annotation {label} {
  with_output_to_variable report { report_parasitic_annotation }
  if { ![regexp {Found (\d+) unannotated drivers} $report -> missing]
       || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
    error "no parasitic annotation report for $label"
  }
  puts $::figures "annotation $label $missing $partial"
}

if { $role eq "shared" } {

  # PARASITICS
  # The kit's extraction rules hold one corner, so one SPEF serves SS and FF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $out/rcs.spef
  foreach corner $corners {
    read_spef -corner $corner $out/rcs.spef
  }
  annotation shared

  # CONSTRAINTS
  # The port budgets follow the built tree, as in sign-off, so the SDC is read
  # after the parasitics and written out with its reference pins resolved.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  write_sdc -no_timestamp $out/rcs.sdc

  # MODEL CONSTRAINTS
  # write_timing_model counts each input's driving cell into every arc, the
  # clock ports' included, so the models are written from a copy without it.
  set full [open $out/rcs.sdc]
  set stripped [open $out/rcs_model.sdc w]
  puts $stripped "# Written by flow/views.tcl from rcs.sdc without set_driving_cell, for write_timing_model"
  set skipping 0
  while { [gets $full line] >= 0 } {
    if { $skipping || [string match "set_driving_cell *" $line] } {
      set skipping [string match {*\\} $line]
      continue
    }
    puts $stripped $line
  }
  close $full
  close $stripped

  # NETLIST
  # Taps, fillers and decaps have no signal pins and stay out of the netlist.
  write_verilog -remove_cells $physical $out/rcs.v

  # A net named like an instance makes the netlist illegal Verilog.
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set clashes {}
  foreach net [$block getNets] {
    if { [dict exists $instances [$net getName]] } {
      lappend clashes [$net getName]
    }
  }
  puts $figures "clashes [llength $clashes] [lrange $clashes 0 2]"

  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $out/rcs.lef

  set terminals [dict create SIGNAL 0 POWER 0 GROUND 0]
  foreach bterm [$block getBTerms] {
    dict incr terminals [$bterm getSigType]
  }
  puts $figures "terminals [dict get $terminals SIGNAL] [dict get $terminals POWER] [dict get $terminals GROUND]"

} elseif { $role eq "shift" } {

  # PARASITICS
  foreach corner $corners {
    read_spef -corner $corner $out/rcs.spef
  }
  annotation shift

  # CONSTRAINTS
  # Written like rcs.sdc, after the parasitics and with the reference pins of
  # the SS and FF session resolved.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SHIFT_SDC)
  write_sdc -no_timestamp $out/rcs_shift.sdc

  # UNCLOCKED REGISTERS
  # With scan_en at 1 every clock gate's test enable is held, and OpenSTA then
  # passes no rising edge through the gate.
  set registers 0
  set unclocked 0
  foreach pin [sta::all_registers -clock_pins] {
    incr registers
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || abs($arrival) > 1e20 } {
      incr unclocked
    }
  }
  puts $figures "unclocked $unclocked $registers"

} else {

  # CONSTRAINTS
  # The copy that is read has no input delays, because every input is
  # launched from a virtual clock below, and removing an input delay that
  # has a reference pin crashes openroad. write_timing_model sets input
  # delays, loads and derates aside in any case.
  set logs [file dirname $::env(VIEWS_FIGURES)]
  set full [open $out/rcs_model.sdc]
  set copy [open $logs/$role.sdc w]
  set skipping 0
  while { [gets $full line] >= 0 } {
    if { $skipping || [string match "set_input_delay *" $line] } {
      set skipping [string match {*\\} $line]
      continue
    }
    puts $copy $line
  }
  close $full
  close $copy
  read_sdc $logs/$role.sdc
  read_spef $out/rcs.spef
  annotation $role
  unset_timing_derate

  # FORWARDED CLOCK
  # A generated clock on an output port gets an arc from that port to itself
  # in the model. Without it, tx_clk gets its arcs from core_clk, and the chip
  # creates the generated clock on the block's pin.
  set forwarded {}
  foreach clock [all_clocks] {
    set source [get_full_name [get_property $clock sources]]
    if { [get_property $clock is_generated] && [get_ports -quiet $source] ne "" } {
      delete_generated_clock $clock
      lappend forwarded $source
    }
  }

  # PORTS
  set clock_of [dict create]
  set edge_time [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set clock_of [get_full_name [get_property $clock sources]] $name
    set waveform [sta::Clock_waveform $clock]
    dict set edge_time "$name ^" [expr {[lindex $waveform 0] * 1e12}]
    dict set edge_time "$name v" [expr {[lindex $waveform 1] * 1e12}]
  }
  set clock_ports [get_ports [dict keys $clock_of]]
  set data_ports {}
  foreach port [all_inputs] {
    if { ![dict exists $clock_of [get_full_name $port]] } {
      lappend data_ports $port
    }
  }

  # Slew steps of the kit's own tables, and loads around the 10 fF of the
  # port budgets.
  set slews {5 10 20 40 80 160}
  set loads {1 2.5 5 10 20 40}

  proc stock_model {path} {
    set tables [dict create]
    set pin ""
    set related ""
    set type ""
    set table ""
    set file [open $path]
    while { [gets $file line] >= 0 } {
      if { [regexp {^\s*pin\("([^"]*)"\)} $line -> pin] } {
      } elseif { [regexp {^\s*timing\(\)} $line] } {
        set related ""
        set type ""
      } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related] } {
      } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
      } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} \
                    $line -> table] } {
      } elseif { $table ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> values] } {
        dict set tables [list $pin $related $type $table] [split [string map {" " ""} $values] ,]
        set table ""
      }
    }
    close $file
    return $tables
  }

  # STOCK MODEL
  # write_timing_model gives the pins, their arcs and the clock tree paths,
  # but it times every input at one slew, gives each check as a single value
  # and indexes each output by its driver's own load axis without the wire.
  # Its tables are replaced below, and it is written again at every clock
  # slew for the clock tree paths and to cross-check the check arcs.
  set_input_transition [lindex $slews 0] [all_inputs]
  set stock $logs/${role}_stock_[lindex $slews 0].lib
  write_timing_model -library_name rcs_$role -cell_name rcs $stock
  set file [open $stock]
  set text [read $file]
  close $file
  if { ![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text] } {
    error "$stock is not in ps and fF"
  }
  set stock_tables [dict create [lindex $slews 0] [stock_model $stock]]

  set checked [dict create]
  set clocked [dict create]
  dict for {key values} [dict get $stock_tables [lindex $slews 0]] {
    lassign $key pin related type table
    if { [regexp {^(setup|hold)_} $type] } {
      dict set checked $pin $related
    } elseif { $type in {rising_edge falling_edge} } {
      dict lappend clocked $pin [list $related $type $table]
    }
  }

  # LAUNCH CLOCKS
  # Each input is launched at time 0 from a virtual copy of the clock that
  # it has check arcs to. The exceptions between the real clocks leave it
  # alone, as they leave the unclocked launch of write_timing_model alone.
  # A path group for each input and edge lets one search find the worst
  # paths of every input. A query per input took about 80 s at each point.
  foreach clock [lsort -unique [dict values $checked]] {
    set name [dict get $clock_of $clock]
    create_clock -name model_$name -period [get_property [get_clocks $name] period] \
      -waveform [lmap time [sta::Clock_waveform [get_clocks $name]] {expr {$time * 1e12}}]
  }
  dict for {pin clock} $checked {
    set_input_delay 0 -clock [get_clocks model_[dict get $clock_of $clock]] [get_ports $pin]
    foreach rf {rise fall} {
      group_path -name "$pin $rf" -${rf}_from [get_ports $pin]
    }
  }

  # PORT ARCS
  # Every combination of clock slew and data slew is timed, each data slew
  # with one load, since no arc depends on both. The SPEF is read again
  # before each point, because after a change of load or slew OpenSTA kept
  # old figures: an output ignored its new load, and tx_clk kept its arrival
  # after a new clock slew.
  set measured [dict create]
  set early [dict create]
  foreach clock_slew $slews {
    set column [lsearch $slews $clock_slew]
    foreach data_slew $slews load $loads {
      set row [lsearch $slews $data_slew]
      set_input_transition $clock_slew $clock_ports
      set_input_transition $data_slew $data_ports
      set_load $load [all_outputs]
      set begun [clock milliseconds]
      read_spef $out/rcs.spef
      sta::worst_slack_cmd max
      set timed [clock milliseconds]

      # Setup and hold as write_timing_model takes them, the largest margin
      # of data arrival against clock latency over all captures. The worst
      # path of each input's group is the one with that margin.
      foreach end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set start [[$end path] start_path]
        set pin [get_full_name [$start pin]]
        set launch [get_property $end startpoint_clock]
        set capture [$end target_clk]
        if { ![dict exists $checked $pin] || $launch in {"" NULL} || $capture in {"" NULL} } {
          continue
        }
        set related [dict get $checked $pin]
        set clock [dict get $clock_of $related]
        if { [get_name $launch] ne "model_$clock" || [get_name $capture] ne $clock } {
          continue
        }
        set rf [expr {[string index [lindex [$start tag] 2] 0] eq "^" ? "rise" : "fall"}]
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if { [$end min_max] eq "max" } {
          set type setup
          set margin [expr {($data - $latency + [$end margin]) * 1e12}]
        } else {
          set type hold
          set margin [expr {($latency - $data + [$end margin]) * 1e12}]
        }
        set type ${type}_[expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key [list $pin $related $type ${rf}_constraint]
        if { ![dict exists $measured $key "$row $column"] || $margin > [dict get $measured $key "$row $column"] } {
          dict set measured $key "$row $column" $margin
        }
      }
      set checks_done [clock milliseconds]

      # Clock to output, the latest arrival after the launching edge at the
      # block's pin and the slew at the pin, for the model; and the earliest
      # arrival with its slew, for the early model that a top's hold check
      # reads.
      dict for {pin arcs} $clocked {
        set port_pin [sta::get_port_pin [get_ports $pin]]
        foreach rf {rise fall} {
          foreach delay_kind {max min} {
            set ends [find_timing_paths -${rf}_to [get_ports $pin] -path_delay $delay_kind -unconstrained \
                        -group_path_count 8 -endpoint_path_count 8]
            foreach arc $arcs {
              lassign $arc related type table
              if { $table ne "cell_$rf" } {
                continue
              }
              set launch "[dict get $clock_of $related] [expr {$type eq "rising_edge" ? "^" : "v"}]"
              set found ""
              foreach end $ends {
                if { ![regexp {^\S+ \S+ \S+ (\S+ [\^v])} [[$end path] tag] -> tag_launch] || $tag_launch ne $launch } {
                  continue
                }
                set delay [expr {[$end data_arrival_time] * 1e12 - [dict get $edge_time $launch]}]
                if { $found eq "" || ($delay_kind eq "max" ? $delay > $found : $delay < $found) } {
                  set found $delay
                }
              }
              if { $found eq "" } {
                continue
              }
              set tables [expr {$delay_kind eq "max" ? "measured" : "early"}]
              dict set $tables [list $pin $related $type cell_$rf] "$column $row" $found
              dict set $tables [list $pin $related $type ${rf}_transition] "$column $row" \
                [get_property $port_pin slew_${delay_kind}_$rf]
            }
          }
        }
      }

      puts "port arcs at $clock_slew ps on the clocks, $data_slew ps on the inputs and $load fF:\
        [expr {($timed - $begun) / 1000}] s timing, [expr {($checks_done - $timed) / 1000}] s checks,\
        [expr {([clock milliseconds] - $checks_done) / 1000}] s outputs"
      if { $row == 0 && $column > 0 } {
        set stock $logs/${role}_stock_$clock_slew.lib
        write_timing_model -library_name rcs_$role -cell_name rcs $stock
        dict set stock_tables $clock_slew [stock_model $stock]
      }
    }
  }

  # CROSS-CHECK
  # At the first data slew the check arcs must be exactly those of
  # write_timing_model.
  set compared 0
  set worst_difference 0.0
  set worst_arc none
  foreach clock_slew $slews {
    set column [lsearch $slews $clock_slew]
    dict for {key values} [dict get $stock_tables $clock_slew] {
      if { ![regexp {_constraint$} [lindex $key 3]] } {
        continue
      }
      if { [dict exists $measured $key "0 $column"] } {
        set difference [expr {abs([dict get $measured $key "0 $column"] - [lindex $values 0])}]
      } else {
        set difference inf
      }
      incr compared
      if { $difference > $worst_difference } {
        set worst_difference $difference
        set worst_arc [join [lrange $key 0 2] ":"]
      }
    }
  }
  puts $figures "crosscheck $compared $worst_difference $worst_arc"

  # TIMING MODEL
  # The stock model's tables give way to tables over both axes, and its
  # load templates are dropped. Output pins carry no capacitance, because
  # the tables hold the block's own wire and count only the load outside.
  # The model gives the forwarded clock's rising_edge arc a fall and its
  # falling_edge arc a rise (about -530 ps at SS), which no path in the block
  # makes, and chip timing then takes the rise of tx_clk from the fall of
  # core_clk. Those tables are dropped, so that each edge keeps its own.
  set slew_index [join $slews ", "]
  set load_index [join $loads ", "]
  set templates [list \
    "  lu_table_template(rcs_delay) {" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"$slew_index\");" \
    "    index_2(\"$load_index\");" \
    "  }" \
    "  lu_table_template(rcs_constraint) {" \
    "    variable_1 : constrained_pin_transition;" \
    "    variable_2 : related_pin_transition;" \
    "    index_1(\"$slew_index\");" \
    "    index_2(\"$slew_index\");" \
    "  }" \
    "  lu_table_template(rcs_clock_tree) {" \
    "    variable_1 : input_net_transition;" \
    "    index_1(\"$slew_index\");" \
    "  }"]
  # The early model has the model's pins, arcs and checks, with the
  # earliest clock-to-output arrivals and their slews in place of the latest.
  set early_tables $measured
  dict for {key grid} $early {
    dict set early_tables $key $grid
  }
  set all_templates $templates
  foreach {library tables} [list rcs_$role $measured rcs_${role}_early $early_tables] {
    set measured $tables
    set templates $all_templates
    set file [open [file join $logs ${role}_stock_[lindex $slews 0].lib]]
    set lines [split [read $file] "\n"]
    close $file
    set kept {}
    set pin ""
    set direction ""
    set related ""
    set type ""
    set skipping 0
    set dropped 0
    set written 0
    set left 0
    foreach line $lines {
      set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if { $skipping > 0 } {
        incr skipping $depth
        continue
      }
      if { [regexp {^\s*lu_table_template\(} $line] } {
        if { $templates ne "" } {
          lappend kept {*}$templates
          set templates ""
        }
        set skipping $depth
        continue
      }
      if { [regexp {^\s*pin\("([^"]*)"\)} $line -> pin] } {
        set direction ""
      } elseif { [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] } {
      } elseif { $direction eq "output" && [regexp {^(\s*)capacitance\s*:} $line -> indent] } {
        set line "${indent}capacitance : 0.0000;"
      } elseif { [regexp {^\s*timing\(\)} $line] } {
        set related ""
        set type ""
      } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related] } {
      } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
      } elseif { [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} \
                    $line -> indent table] } {
        set key [list $pin $related $type $table]
        if { $pin in $forwarded
             && (($type eq "rising_edge" && $table in {cell_fall fall_transition})
                 || ($type eq "falling_edge" && $table in {cell_rise rise_transition})) } {
          set skipping $depth
          incr dropped
          continue
        }
        if { [regexp {_clock_tree_path$} $type] } {
          set values [lmap clock_slew $slews {format %.3f [lindex [dict get $stock_tables $clock_slew $key] 0]}]
          lappend kept "$indent$table\(rcs_clock_tree) \{" \
            "$indent  index_1(\"$slew_index\");" \
            "$indent  values(\"[join $values ", "]\");" \
            "$indent\}"
        } elseif { [dict exists $measured $key] && [dict size [dict get $measured $key]] == [llength $slews] ** 2 } {
          set grid [dict get $measured $key]
          set rows {}
          for {set first 0} {$first < [llength $slews]} {incr first} {
            set row {}
            for {set second 0} {$second < [llength $slews]} {incr second} {
              lappend row [format %.3f [dict get $grid "$first $second"]]
            }
            lappend rows "\"[join $row ", "]\""
          }
          if { [regexp {_constraint$} $table] } {
            lappend kept "$indent$table\(rcs_constraint) \{" \
              "$indent  index_1(\"$slew_index\");" \
              "$indent  index_2(\"$slew_index\");"
          } else {
            lappend kept "$indent$table\(rcs_delay) \{" \
              "$indent  index_1(\"$slew_index\");" \
              "$indent  index_2(\"$load_index\");"
          }
          lappend kept "$indent  values([join $rows ", "]);" "$indent\}"
        } else {
          lappend kept $line
          incr left
          continue
        }
        incr written
        set skipping $depth
        continue
      }
      lappend kept $line
    }
    set kept [lmap line $kept {regsub "^library \\(rcs_$role\\)" $line "library ($library)"}]
    set file [open $out/$library.lib w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    puts $figures "tables $library $written $left"
  }
  puts $figures "forwarded $forwarded $dropped"
}

puts $figures "end"
close $figures
