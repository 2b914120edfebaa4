# Steps shared by the detailed route and ECO stages on the routed database

# The kit's extraction rules are nominal. Sign-off times the slow corner with 12% more capacitance and the fast corner
# with 12% less, so each corner reads a copy of the SPEF whose capacitance unit is scaled so.
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
proc read_scaled_spef {spef corners} {
  global capacitance_scale
  foreach corner $corners {
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy.partial w]
    set header 1
    while {[gets $in line] >= 0} {
      if {$header && [string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "$spef: unexpected capacitance unit '$line'"
        }
        puts $out "*C_UNIT $capacitance_scale($corner) PF"
        set header 0
        fcopy $in $out
        break
      }
      puts $out $line
    }
    close $in
    close $out
    if {$header} {
      error "$spef has no capacitance unit"
    }
    file rename -force $copy.partial $copy
    read_spef -corner $corner $copy
  }
}

# The one instance of a name from a timing report
proc find_cell {name} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cell] != 1} {
    error "instance '$name' of a timing report not found"
  }
  return $cell
}

# Each cell's master and place
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Each signal net's pins with their cells' places
proc net_pins {states} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      lappend list [list $cell [[$iterm getMTerm] getName] [dict get $states $cell]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Only new and resized cells move: every other cell is held while the placement is made legal
proc legalize_changed {cells_before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supplies
}

# Nets whose pins changed lose their wires, and their count is returned
proc unroute_changed {pins_before pins_after} {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name list} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  return $rerouted
}

# Detailed route of the unrouted nets and antenna rounds; returns the antenna nets, router markers, open nets and
# antenna rounds
proc route_changed {stage rerouted} {
  global build droute_iterations droute_antenna_rounds diode_cell antenna_ratio_margin
  set block [ord::get_db_block]
  set route_args [list -output_drc $build/${stage}_drc.rpt -droute_end_iter $droute_iterations -verbose 1]
  if {$rerouted} {
    detailed_route {*}$route_args
  }
  set rounds 0
  while {[check_antennas] && $rounds < $droute_antenna_rounds} {
    repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_args
    incr rounds
  }
  set antennas [check_antennas -report_file $build/${stage}_antennas.txt]
  set category [$block findMarkerCategory DRC]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  return [list $antennas $markers $open $rounds]
}

# Slew, capacitance, fanout and the worst paths into a report
proc report_timing_to {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
}

# Extraction of the saved stage, read back with the corner scaling, its timing report and figures file
proc extract_and_report {stage figures before} {
  global build platform_dir repair_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_scaled_spef $build/$stage.spef $repair_corners
  report_timing_to $build/${stage}_timing.txt
  foreach line $before {
    append figures "before_$line\n"
  }
  foreach line [slack_figures $repair_corners] {
    append figures "$line\n"
  }
  puts -nonewline $figures
  set out [open $build/${stage}_figures.txt w]
  puts -nonewline $out $figures
  close $out
}

# A pin's max_capacitance in a Liberty file, from the bus or pin group that names it
proc liberty_max_capacitance {file name} {
  set in [open $file]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(bus|pin)\s*\(\s*([^)\s]+)\s*\)} $line -> kind group]} {
      set found [expr {$group eq $name}]
    } elseif {$found && [regexp {^\s*max_capacitance\s*:\s*([\d.eE+-]+)\s*;} $line -> limit]} {
      close $in
      return $limit
    }
  }
  close $in
  error "$file: no max_capacitance for $name"
}

# Slew and capacitance misses on the extracted wires, and SRAM outputs within 10% of their slow-corner limit.
# repair_design cannot serve on the routed database, since it times a net that it has not estimated as a wire of no
# length (run 17: three SRAM A_DOUT nets at up to 71 fF and one A_MEN net at 0.618 ns, from the first ECO round on).
# A buffer goes beside the driver and takes the net, so that only the buffer's input is on the driving pin: a buf_4
# where the driver is near or over its capacitance limit, a buf_8 where a load is over its slew limit. SRAM outputs
# get the margin because new wires beside a net can raise its capacitance (run 17: A_DOUT[2] of u_tapbank_a1 went
# from under its 64 fF to 64.55 fF when its neighbours were buffered).
proc electrical_misses {} {
  global sram_lib
  set sram_output_limit [liberty_max_capacitance $sram_lib(slow) A_DOUT]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set misses {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
    if {$kind ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
      lappend misses [list $kind $pin]
    } elseif {$kind ne "" && [regexp {VIOLATED} $line]} {
      error "electrical: the slew and capacitance report could not be parsed: '$line'"
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction != input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} continue
      sta::redirect_string_begin
      report_net -digits 5 [get_full_name $net]
      set said [sta::redirect_string_end]
      if {![regexp {Total capacitance: *[\d.]+-([\d.]+)} $said -> total]} {
        error "electrical: no capacitance for net [get_full_name $net]"
      }
      if {$total > 0.9 * $sram_output_limit} {
        lappend misses [list capacitance [get_full_name $pin]]
      }
    }
  }
  return [lsort -unique $misses]
}

proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Buffers for the misses, each written to the log; returns their count
proc repair_electrical {log_file} {
  set log [open $log_file w]
  set repaired 0
  foreach miss [electrical_misses] {
    lassign $miss kind name
    set cell [find_cell [file dirname $name]]
    set pin ""
    foreach candidate [get_pins -of_objects $cell] {
      if {[get_property $candidate name] eq [file tail $name]} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      error "electrical: pin $name not found"
    }
    set net [get_nets -of_objects $pin]
    if {$kind eq "capacitance"} {
      set driver $pin
    } else {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction != input"] 0]
    }
    if {$driver eq ""} {
      puts $log "$kind at $name: no driving pin, left"
      continue
    }
    set buffer [expr {$kind eq "slew" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    insert_buffer -buffer_cell $buffer -net $net -location [pin_location $driver] \
      -buffer_name electrical_buf -net_name electrical_net
    puts $log "$kind at $name: $buffer beside [get_full_name $driver] on [get_full_name $net]"
    incr repaired
  }
  puts $log "$repaired slew and capacitance misses repaired"
  close $log
  return $repaired
}
