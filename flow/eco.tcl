# ECO on the routed database: slew, capacitance, setup and hold repaired on the extracted wires of the detailed
# route (setup by flow/eco_setup.tcl), new and changed cells legalized with every other cell held, only the nets
# whose pins changed routed again, then antennas. The timing figures before and after are on extracted wires.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_round.tcl

# The chain's round starts from the detailed route; ECO_FROM and ECO_TO let a further round by hand start from an
# earlier round's extracted result
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "droute"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]

read_corner_views $repair_corners
read_db $build/$eco_from.odb
set ::clock_tree_built 1
read_mode_sdc func
set_layers
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]

# Extracted wires of the detailed route
read_scaled_spef $build/$eco_from.spef $repair_corners
set before [slack_figures $repair_corners]
report_timing_to $build/${eco_to}_timing_before.txt

set cells_before [cell_states]
set pins_before [net_pins $cells_before]

global_route -start_incremental
# Slew and capacitance on the extracted wires (flow/eco_round.tcl)
set electrical [repair_electrical $build/${eco_to}_electrical.txt]
# Setup by upsizing on the extracted wires, then buffers at weak drivers of long nets (flow/eco_setup.tcl)
source $::env(FLOW_DIR)/eco_setup.tcl
# On the routed wires a buffer goes after a single-size gate of 0.5 ns or more from 20 fF up, where the global-route
# stage's bound is 30 fF: run 39's one setup miss after its ECO round (-0.048 ns, g_lane_b[0].u_fir.re_part[2] ->
# product_re[26]) runs through a nand4_1 of 0.671 ns into 30 fF (22 fF of it wire) with a slew of 0.597 ns, which the
# bound of 30 fF left unbuffered, and a second round's upsizing gained nothing on that path. The bound is set here,
# not in flow/eco_setup.tcl, so that the global route stage and the detailed route after it are not redone.
set eco_buffer_cap 0.02
lassign [eco_setup $build/${eco_to}_setup.txt $setup_margin(eco) $eco_setup_rounds] upsized buffered
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization [expr {100 * $utilization_ceiling}]
set_case_analysis 0 [get_ports scan_en]

legalize_changed $cells_before

# Nets whose pins changed lose their wires and are routed again
set cells_after [cell_states]
set pins_after [net_pins $cells_after]
set rerouted [unroute_changed $pins_before $pins_after]
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $state} {
    incr moved
  }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, $rerouted nets to route"
global_route -end_incremental

lassign [route_changed $eco_to $rerouted] antennas markers open rounds
save $eco_to

set figures "electrical_repairs $electrical\nsetup_upsized $upsized\nsetup_buffers $buffered\n"
append figures "cells_added $added\ncells_removed $removed\ncells_resized $resized\ncells_moved $moved\nnets_rerouted $rerouted\n"
append figures "router_markers $markers\nunrouted_nets $open\nantenna_nets $antennas\nantenna_rounds $rounds\n"
extract_and_report $eco_to $figures $before
if {$markers || $open || $antennas} {
  puts "WARNING: the ECO route leaves $markers markers, $open unrouted nets and $antennas antenna nets"
}
