# Register port, north edge
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max 10.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# TAP, north edge; tap_tdo leaves on the rising edge of tck
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 25.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max 25.0 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {tap_tdo tap_tdo_en}]
