# Placement: global placement, port buffers, electrical repair, legal placement and the first timing
source $::env(FLOW_DIR)/common.tcl

read_views
read_db $build/pdn.odb
read_mode_sdc func
set_layers
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Soft blockages over the gaps between SRAMs and their mouths, so that the placer keeps the north and south port
# wiring free and only repair buffers go there
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set mouth [expr {round($channel_mouth * $dbu)}]
foreach left $srams {
  foreach right $srams {
    if {[$left yMin] != [$right yMin] || [$right xMin] <= [$left xMax]} continue
    if {[$right xMin] - [$left xMax] > 2 * $channel_width * $dbu} continue
    set y0 [expr {max([$left yMin] - $mouth, [[$block getCoreArea] yMin])}]
    set y1 [expr {min([$left yMax] + $mouth, [[$block getCoreArea] yMax])}]
    set blockage [odb::dbBlockage_create $block [$left xMax] $y0 [$right xMin] $y1]
    $blockage setSoft
  }
}

buffer_ports
global_placement -density $place_density -timing_driven

# Scan chains by the global placement (flow/stitch.tcl)
source $::env(FLOW_DIR)/stitch.tcl
set chain_lengths [stitch_chains $build/scan_chains.txt]
puts "scan chains (index length): $chain_lengths"
source $::env(FLOW_DIR)/spares.tcl

# Long nets get repeaters here, because repair_timing runs without rebuffering and a small gate on a long net between
# the FIR lanes and the rotator cost over a nanosecond (runs/r03). The modes hold scan_en and test_mode by case
# analysis, which hides their nets from repair, though scan_en reaches every scan flop and clock gate: the case
# analysis is lifted for this repair only.
set held {}
foreach port [get_ports *] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "X"} {
    lappend held $value $port
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length {*}$design_margins
foreach {value port} $held {
  set_case_analysis $value $port
}
detailed_placement

# Setup repair on the legal placement, then legal again. Rebuffering is left out, because here it strings dozens of
# buffers along side paths that then become critical.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(place) -repair_tns 100 -sequence $repair_moves -max_utilization [expr {100 * $utilization_ceiling}]
detailed_placement
check_placement -verbose

# Placed design holds its macros, supplies and constraints
check_macros
global_connect
check_supplies
foreach kind {power ground} {
  check_power_grid -net $supply($kind)
}
check_constrained func

# Slow-corner timing with scan flops, clock gates, derates and uncertainty in
estimate_parasitics -placement
set report $build/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set area [expr {[rsz::design_area] * 1e12}]
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set figures [format "scan_chains %s\nwns_ns %.3f (target %.2f, %s)\ntns_ns %.3f\ncells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\ncore_area_um2 %.0f\nutilization_pct %.1f\n" \
  [join $chain_lengths ,] $wns $wns_target [expr {$wns >= $wns_target ? "met" : "missed"}] $tns [llength [$block getInsts]] [expr {$area - $macro_area}] \
  $macro_area $core_area [expr {100 * $area / $core_area}]]
puts -nonewline $figures
set out [open $build/place_figures.txt w]
puts -nonewline $out $figures
close $out

save place
