# Scan ports, south edge, each chain against its own clock at half its period
set chain_clock {clk_dsp clk_dsp clk_dsp clk_dsp clk_dsp clk_dsp clk_reg tck}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [lindex $chain_clock $chain]
  set outside [at_mean_arrival $clock]
  set budget [expr {$period($clock) / 2}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
