# SDF of one corner and the gate-level netlist of a routed database, in the mbist mode
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(SDF_THREADS)
set corner $::env(SDF_CORNER)
set out $::env(SDF_OUT)

source scripts/corner_spef.tcl

# One corner a session, because in-session extraction annotates a second corner wrongly
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_liberty -corner $corner $sram_lib($corner)
read_db $::env(SDF_DB)
set ::clock_tree_built 1
read_mode_sdc mbist

# Wires through this corner's scaled SPEF, so that the annotation report below counts what the timing graph really
# uses
file delete [extract_corner_spef [file rootname $out].spef $corner]

# A driver without parasitics is accepted only when its net reaches no pin: the tree's dummy loads and unused ports
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts -nonewline $report
set loaded {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set own 1
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set own 0
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $own} {
    lappend loaded $name
  }
}
if {![regexp {Found 0 partially unannotated drivers} $report]} {
  error "partially unannotated drivers"
}
if {[llength $loaded]} {
  error "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
}

# Written aside and renamed, so that a failed session leaves no half-written file
write_sdf -no_timestamp -include_typ -digits 4 $out.partial
file rename -force $out.partial $out
if {[info exists ::env(SDF_NETLIST)]} {
  write_verilog -remove_cells $fill_cells $::env(SDF_NETLIST).partial
  file rename -force $::env(SDF_NETLIST).partial $::env(SDF_NETLIST)
}
