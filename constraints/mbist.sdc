# Memory BIST mode, functional clocks with the SRAMs on their BIST ports
set mode mbist
set period(clk_dsp) 7.2727
set period(clk_reg) 20.0
set period(tck) 50.0
set setup_uncertainty(clk_dsp) 0.2182
set setup_uncertainty(clk_reg) 0.6
set setup_uncertainty(tck) 1.5

source constraints/clocks.tcl

# BIST runs with the scan controls inactive, as in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Every SRAM is held on its BIST port, so BIST timing is judged without the functional port competing
set_case_analysis 1 [get_pins *u_macro/A_BIST_EN]

source constraints/boundary.tcl
source constraints/west.tcl
source constraints/east.tcl
source constraints/north.tcl
source constraints/south.tcl
source constraints/crossings.tcl
