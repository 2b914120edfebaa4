# Scan shift mode, every clock at 25 MHz
set mode shift
set period(clk_dsp) 40.0
set period(clk_reg) 40.0
set period(tck) 40.0
set setup_uncertainty(clk_dsp) 1.2
set setup_uncertainty(clk_reg) 1.2
set setup_uncertainty(tck) 1.2

source constraints/clocks.tcl

# Shift holds test mode and the scan enable high, so the chains and the open clock gates are timed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.tcl
source constraints/west.tcl
source constraints/east.tcl
source constraints/north.tcl
source constraints/south.tcl
source constraints/crossings.tcl
