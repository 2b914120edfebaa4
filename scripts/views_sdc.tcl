# Each mode's hand-off SDC read on the hand-off netlist: every name must be found
source $::env(FLOW_DIR)/setup.tcl
set views $::env(VIEWS_OUT)

read_liberty $cell_lib(slow)
read_liberty $sram_lib(slow)
read_verilog $views/diveq.v
link_design diveq

# The modes go into one session to save reading the netlist three times. Only the names are judged here, which the
# modes read before them cannot change.
set faults 0
foreach mode {func shift mbist} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $views/sdc/diveq_$mode.sdc} message]
  set said [sta::redirect_string_end]
  set warnings [regexp -all -line {^\[?(WARNING|Warning|ERROR|Error)} $said]
  if {$failed || $warnings} {
    puts -nonewline $said
    puts "FAIL sdc/$mode: $warnings warnings[expr {$failed ? ", $message" : ""}]"
    incr faults
  } else {
    puts "sdc/$mode: read without a warning"
  }
}
if {$faults} {
  error "views_sdc: $faults modes' SDC not read cleanly"
}
