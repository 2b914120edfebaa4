# Symbols, valid and lock, east edge
set dsp_outside [at_mean_arrival clk_dsp]
set_output_delay {*}$dsp_outside -max 3.3 [get_ports {sym_i* sym_q* sym_valid sym_lock}]
set_output_delay {*}$dsp_outside -min 0.0 [get_ports {sym_i* sym_q* sym_valid sym_lock}]
