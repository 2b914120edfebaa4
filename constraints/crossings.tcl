# Clock-domain crossings and asynchronous resets
set crossing_bound 7.2727

# The register request, write data and address reach clk_dsp through sync_2ff or as held data, so the clk_reg to clk_dsp paths are bounded to one clk_dsp period instead of timed
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dsp]

# The acknowledge, the read data and the DSP reset state go back to clk_reg through sync_2ff or as held data, bounded alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_reg]

# The BIST start and its captured settings cross from tck to clk_dsp through sync_2ff or as held data, bounded alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_dsp]

# The BIST done and its results go back to tck through sync_2ff or as held data, bounded alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks tck]

# Each reset is asserted asynchronously and released through its reset_sync (bypassed in test mode), so its port is bounded like a crossing rather than given an input delay
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_dsp_n rst_reg_n rst_tap_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_reg_n rst_tap_n}]
