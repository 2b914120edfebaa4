# Gate-level netlist of a flow database, for the scan shift simulation
source flow/setup.tcl
read_liberty $cell_lib(slow)
read_liberty $sram_lib(slow)
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
