# Useful skew and the last slew and capacitance misses on the routed database. A register that still misses setup
# after the ECO rounds gets its clock pin behind a few buffers, where the paths that it launches can give up that
# time. Run 17's ECO rounds left only the
# squared radius (24 registers behind two 12-bit squares and their sum, 22 gates deep) short, by up to 0.29 ns, while
# the ring lookup after it had 0.45 ns or more from each failing bit. Hold from these registers, which the delay
# makes worse, is repaired after, and the changed nets are routed again as in the ECO stage.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_setup.tcl

read_corner_views $repair_corners
read_db $build/eco2.odb
set ::clock_tree_built 1
read_mode_sdc func
set_layers
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off's corner scaling of the nominal extraction, as in the ECO stage
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
proc read_scaled_spef {spef} {
  global repair_corners capacitance_scale
  foreach corner $repair_corners {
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
read_scaled_spef $build/eco2.spef
set before [slack_figures $repair_corners]

# Each cell's master and place, and each signal net's pins with their cells' places, before the edits
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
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
set cells_before [cell_states]
set pins_before [net_pins $cells_before]
global_route -start_incremental

# Slack of each endpoint in a report_checks -format end listing
proc end_slacks {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format end -digits 4
  set text [sta::redirect_string_end]
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)/(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line \
           -> inst pin master required actual slack]} {
      lappend slacks [list $inst $pin $master $slack]
    }
  }
  if {![llength $slacks] && [regexp {VIOLATED|MET} $text]} {
    error "skew: the endpoint report could not be parsed"
  }
  return $slacks
}

proc worst_launch_slack {cell} {
  set slacks [end_slacks -from $cell -path_delay max -scenes slow -group_path_count 1]
  return [expr {[llength $slacks] ? [lindex $slacks 0 3] : 1e9}]
}

# Clock delay per register: buffers in front of its clock pin, one at a time, while its own setup is short of the
# margin and the paths that it launches keep the margin
set margin $setup_margin(eco)
set skew_buffer sg13g2_buf_2
set skew_buffers_max 4
set log [open $build/skew.txt w]
puts $log "start: [join $before {, }]"
set delayed 0
set inserted 0
foreach end [end_slacks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  lassign $end inst pin master slack
  if {$pin ne "D" || ![regexp {^sg13g2_(sdf|df)} $master]} {
    puts $log "$inst/$pin ($master) at $slack ns: not a register's data pin, left"
    continue
  }
  set cell [eco_find_cell $inst]
  set clk_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set launch [worst_launch_slack $cell]
  set count 0
  while {$slack < $margin && $count < $skew_buffers_max} {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell $skew_buffer -load_pins $clk_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name skew_buf -net_name skew_net
    incr count
    set new_slack [lindex [end_slacks -to [get_pins -of_objects $cell -filter "name == D"] -path_delay max -scenes slow] 0 3]
    set new_launch [worst_launch_slack $cell]
    puts $log [format "%s: buffer %d, setup %.3f -> %.3f ns, launched paths %.3f -> %.3f ns" $inst $count $slack \
                 $new_slack $launch $new_launch]
    set slack $new_slack
    set launch $new_launch
    if {$launch < $margin} break
  }
  if {$count} {
    incr delayed
    incr inserted $count
  }
}
puts $log "$delayed registers delayed, $inserted buffers"

# Slew and capacitance misses on the extracted wires, which repair_design misses here since it times a net without
# its parasitics (run 17: three SRAM A_DOUT nets at up to 71 fF and one A_MEN net at 0.618 ns, all from the first
# ECO round on), and SRAM outputs within 10% of their 64 fF. A buffer goes beside the driver and takes the net, so
# that only the buffer's input is on the driving pin: a buf_4 where the driver is near or over its capacitance limit,
# a buf_8 where a load is over its slew limit.
proc electrical_misses {} {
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
      error "skew: the slew and capacitance report could not be parsed: '$line'"
    }
  }
  # SRAM outputs within 10% of their limit too, since the new wires beside a net can raise its capacitance (run 17:
  # A_DOUT[2] of u_tapbank_a1 went from under its 64 fF to 64.55 fF when its neighbours were buffered)
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction != input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} continue
      sta::redirect_string_begin
      report_net -digits 5 [get_full_name $net]
      set said [sta::redirect_string_end]
      if {![regexp {Total capacitance: *[\d.]+-([\d.]+)} $said -> total]} {
        error "skew: no capacitance for net [get_full_name $net]"
      }
      if {$total > 0.9 * 0.064} {
        lappend misses [list capacitance [get_full_name $pin]]
      }
    }
  }
  return [lsort -unique $misses]
}
proc pin_location {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set electrical 0
foreach miss [electrical_misses] {
  lassign $miss kind name
  set pin ""
  foreach candidate [get_pins -of_objects [eco_find_cell [file dirname $name]]] {
    if {[get_property $candidate name] eq [file tail $name]} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    error "skew: pin $name not found"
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
  incr electrical
}
puts $log "$electrical slew and capacitance misses repaired"

# Hold, which the delayed registers' launched paths lose, with scan_en free as in the ECO stage
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization [expr {100 * $utilization_ceiling}]
set_case_analysis 0 [get_ports scan_en]
close $log

# New cells legal with every other cell held, and the nets whose pins changed routed again
set held {}
foreach inst [$block getInsts] {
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

set cells_after [cell_states]
set pins_after [net_pins $cells_after]
set rerouted 0
dict for {name list} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "skew: $added cells added, $rerouted nets to route"
global_route -end_incremental

set route_args [list -output_drc $build/skew_drc.rpt -droute_end_iter $droute_iterations -verbose 1]
if {$rerouted} {
  detailed_route {*}$route_args
}
set rounds 0
while {[check_antennas] && $rounds < $droute_antenna_rounds} {
  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_args
  incr rounds
}
set antennas [check_antennas -report_file $build/skew_antennas.txt]
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
save skew

# Timing on the new extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/skew.spef
read_scaled_spef $build/skew.spef
set report $build/skew_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
set figures "registers_delayed $delayed\nclock_buffers $inserted\nelectrical_repairs $electrical\ncells_added $added\nnets_rerouted $rerouted\n"
append figures "router_markers $markers\nunrouted_nets $open\nantenna_nets $antennas\nantenna_rounds $rounds\n"
foreach line $before {
  append figures "before_$line\n"
}
foreach line [slack_figures $repair_corners] {
  append figures "$line\n"
}
puts -nonewline $figures
set out [open $build/skew_figures.txt w]
puts -nonewline $out $figures
close $out
if {$markers || $open || $antennas} {
  puts "WARNING: the skew stage's route leaves $markers markers, $open unrouted nets and $antennas antenna nets"
}
