# One input and one output of diveq timed from the top's own pins, with no drivers, loads or margins of the top
create_clock -name clk_dsp -period 7.2727 [get_ports clk_dsp]
set_propagated_clock [get_clocks clk_dsp]
set_input_delay 0.0 -clock clk_dsp [get_ports {smp_a_i[0]}]
set_output_delay 0.0 -clock clk_dsp [get_ports {sym_i[0]}]
