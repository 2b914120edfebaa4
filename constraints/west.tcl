# Samples, west edge
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max 2.9 [get_ports {smp_a_i* smp_a_q* smp_b_i* smp_b_q* smp_valid}]
set_input_delay {*}$dsp_outside -min 0.0 [get_ports {smp_a_i* smp_a_q* smp_b_i* smp_b_q* smp_valid}]
