# The block's own timing of the ports that views_check.tcl times on the model: the hand-off netlist with its SPEF in
# the same top, against the model's figures
source $::env(FLOW_DIR)/setup.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUT)

set in [open $::env(VIEWS_FIGURES)]
set line [string trim [read $in]]
close $in
if {![regexp "^model $corner setup_ns (\\S+) hold_ns (\\S+) clock_to_output_ns (\\S+)$" $line -> model(setup) model(hold) model(output)]} {
  error "views_block: unparsed model figures '$line'"
}

read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
read_verilog $views/diveq.v
read_verilog tests/cases/views_top.v
link_design views_top
read_spef -path u_diveq $views/spef/diveq_$corner.spef
read_sdc tests/cases/views_top.sdc
set_case_analysis 0 [get_ports {test_mode scan_en}]
set period [get_property [get_clocks clk_dsp] period]

# Each figure with its clock and data delays; a later search frees the paths of the one before.
proc figures {} {
  global period
  set path_end [find_timing_paths -from [get_ports {smp_a_i[0]}] -path_delay max]
  set data [sta::time_sta_ui [$path_end data_arrival_time]]
  set clock [sta::time_sta_ui [$path_end target_clk_delay]]
  set found(setup) [list [expr {$period - [sta::time_sta_ui [$path_end slack]]}] [expr {$clock + $data}]]
  set path_end [find_timing_paths -from [get_ports {smp_a_i[0]}] -path_delay min]
  set data [sta::time_sta_ui [$path_end data_arrival_time]]
  set clock [sta::time_sta_ui [$path_end target_clk_delay]]
  set found(hold) [list [expr {-[sta::time_sta_ui [$path_end slack]]}] [expr {$clock + $data}]]
  set path_end [find_timing_paths -to [get_ports {sym_i[0]}] -path_delay max]
  set found(output) [list [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end data_arrival_time]]]
  set path_end [find_timing_paths -to [get_ports {sym_i[0]}] -path_delay min]
  set found(output_min) [list [sta::time_sta_ui [$path_end data_arrival_time]] 0.0]
  return [array get found]
}
array set plain [figures]

# the block's own derates, as in its constraints
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
array set derated [figures]

# write_timing_model leaves the derates out of the check arcs, so the model may part from the block's own timing by
# the derates' share of the clock and data delays; 20 ps more covers the model's table lookups at the top's pins.
set faults 0
puts [format "%-8s %-18s %10s %10s %12s %10s %8s" corner arc model block block_no_ocv bound verdict]
foreach arc {setup hold output} name {smp_a_i[0]_setup smp_a_i[0]_hold sym_i[0]_clock_to_output} {
  lassign $derated($arc) block delays
  set bound [expr {0.05 * [lindex $plain($arc) 1] + 0.020}]
  set difference [expr {$model($arc) - $block}]
  set verdict [expr {abs($difference) <= $bound ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr faults
  }
  puts [format "%-8s %-18s %10.4f %10.4f %12.4f %10.4f %8s" $corner $name $model($arc) $block [lindex $plain($arc) 0] $bound $verdict]
  puts [format "figure %s %s model_ns %.4f block_ns %.4f difference_ns %+.4f bound_ns %.4f" $corner $arc $model($arc) $block $difference $bound]
}

# The model has one clock-to-output for both checks, so a chip's hold check at sym_i sees the late figure.
puts [format "note: %s sym_i\[0\] earliest clock-to-output %.4f ns in the block, %.4f ns in the model" $corner \
  [lindex $derated(output_min) 0] $model(output)]

if {$faults} {
  error "views_block: $faults of 3 arcs of the $corner model beyond their bound"
}
