# Functional mode
set mode func
set period(clk_dsp) 7.2727
set period(clk_reg) 20.0
set period(tck) 50.0
set setup_uncertainty(clk_dsp) 0.2182
set setup_uncertainty(clk_reg) 0.6
set setup_uncertainty(tck) 1.5

source constraints/clocks.tcl

# Functional mode holds the scan controls inactive, so shift paths are not timed here
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.tcl
source constraints/west.tcl
source constraints/east.tcl
source constraints/north.tcl
source constraints/south.tcl
source constraints/crossings.tcl
