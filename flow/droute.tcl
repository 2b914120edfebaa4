# Detailed route: routing, antenna repair, and the router's markers, opens and antennas counted
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_round.tcl

read_corner_views $repair_corners
read_db $build/route.odb
set ::clock_tree_built 1
read_mode_sdc func
set_layers
source $platform_dir/setRC.tcl

if {![grt::have_routes]} {
  error "$build/route.odb holds no global routes"
}

# Every net, then antenna rounds with diodes
lassign [route_changed droute 1] antennas markers open rounds
set faults [expr {$markers || $open || $antennas}]

# The database is saved with whatever faults it has, so that the finish stage and sign-off judge it; the faults are
# counted in the figures, and droute_clean.txt names a clean route only
save droute
file delete -force $build/droute_clean.txt
if {!$faults} {
  set out [open $build/droute_clean.txt w]
  puts $out "no router markers, unrouted nets or antenna nets"
  close $out
}
if {$faults} {
  puts "WARNING: detailed route leaves $markers markers, $open unrouted nets and $antennas antenna nets"
}

# Timing on extracted wires, after the save, because extraction drops the router's patches. Each corner reads the
# extraction with its own capacitance scale, as the ECO stages do.
extract_and_report droute "router_markers $markers\nunrouted_nets $open\nantenna_nets $antennas\nantenna_rounds $rounds\n" {}
