# Useful skew and the last slew and capacitance misses on the routed database. A register that still misses setup
# after the ECO rounds gets its clock pin behind a few buffers, where the paths that it launches can give up that
# time. Run 17's ECO rounds left only the squared radius (24 registers behind two 12-bit squares and their sum, 22
# gates deep) short, by up to 0.29 ns, while the ring lookup after it had 0.45 ns or more from each failing bit. Hold
# from these registers, which the delay makes worse, is repaired after, and the changed nets are routed again as in
# the ECO stage.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_setup.tcl
source $::env(FLOW_DIR)/eco_round.tcl

read_corner_views $repair_corners
read_db $build/eco2.odb
set ::clock_tree_built 1
read_mode_sdc func
set_layers
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted wires of the second ECO round
read_scaled_spef $build/eco2.spef $repair_corners
set before [slack_figures $repair_corners]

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
# ECO round on), and SRAM outputs within 10% of their slow-corner limit. A buffer goes beside the driver and takes
# the net, so that only the buffer's input is on the driving pin: a buf_4 where the driver is near or over its
# capacitance limit, a buf_8 where a load is over its slew limit.
set sram_output_limit [liberty_max_capacitance $sram_lib(slow) A_DOUT]
proc electrical_misses {} {
  global sram_output_limit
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
      if {$total > 0.9 * $sram_output_limit} {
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
legalize_changed $cells_before

set cells_after [cell_states]
set pins_after [net_pins $cells_after]
set rerouted [unroute_changed $pins_before $pins_after]
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "skew: $added cells added, $rerouted nets to route"
global_route -end_incremental

lassign [route_changed skew $rerouted] antennas markers open rounds
save skew

# Timing on the new extraction
set figures "registers_delayed $delayed\nclock_buffers $inserted\nelectrical_repairs $electrical\ncells_added $added\nnets_rerouted $rerouted\n"
append figures "router_markers $markers\nunrouted_nets $open\nantenna_nets $antennas\nantenna_rounds $rounds\n"
extract_and_report skew $figures $before
if {$markers || $open || $antennas} {
  puts "WARNING: the skew stage's route leaves $markers markers, $open unrouted nets and $antennas antenna nets"
}
