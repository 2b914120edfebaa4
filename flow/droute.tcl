# Detailed route: routing, antenna repair, and the router's markers, opens and antennas counted
source $::env(FLOW_DIR)/common.tcl

read_corner_views $repair_corners
read_db $build/route.odb
set ::clock_tree_built 1
read_mode_sdc func
set_layers
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "$build/route.odb holds no global routes"
}

set route_args [list -output_drc $build/droute_drc.rpt -output_maze $build/droute_maze.log \
  -droute_end_iter $droute_iterations -verbose 1]
detailed_route {*}$route_args

# Antennas that the router leaves, with diodes and another route
set rounds 0
while {[check_antennas] && $rounds < $droute_antenna_rounds} {
  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_args
  incr rounds
}
set antennas [check_antennas -report_file $build/droute_antennas.txt]

# Router markers and signal nets without wires
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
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

# Timing on extracted wires, after the save, because extraction drops the router's patches. With two corners
# loaded, extract_parasitics annotates them wrongly (setup 2.8 ns better than sign-off on run 06), so the wires go
# through a SPEF read once for each corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/droute.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build/droute.spef
}
set figures "router_markers $markers\nunrouted_nets $open\nantenna_nets $antennas\nantenna_rounds $rounds\n"
foreach line [slack_figures $repair_corners] {
  append figures "$line\n"
}
puts -nonewline $figures
set out [open $build/droute_figures.txt w]
puts -nonewline $out $figures
close $out
if {$faults} {
  puts "WARNING: detailed route leaves $markers markers, $open unrouted nets and $antennas antenna nets"
}
