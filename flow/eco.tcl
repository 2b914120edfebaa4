# ECO on the routed database: slew, capacitance, setup and hold repaired on the extracted wires of the detailed
# route (setup by flow/eco_setup.tcl), new and changed cells legalized with every other cell held, only the nets
# whose pins changed routed again, then antennas. The timing figures before and after are on extracted wires.
source $::env(FLOW_DIR)/common.tcl

# The first round starts from the detailed route, the second from the first round's extracted result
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

# The kit's extraction rules are nominal. Sign-off times the slow corner with 12% more capacitance and the fast corner
# with 12% less, so each corner reads a copy of the SPEF whose capacitance unit is scaled so.
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
proc read_corner_spef {spef} {
  global repair_corners capacitance_scale
  foreach corner $repair_corners {
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy.partial w]
    set header 1
    while {[gets $in line] >= 0} {
      if {$header && [string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "$spef: unexpected capacitance unit '$line'"
        }
        puts $out "*C_UNIT $capacitance_scale($corner) PF"
        set header 0
        fcopy $in $out
        break
      }
      puts $out $line
    }
    close $in
    close $out
    if {$header} {
      error "$spef has no capacitance unit"
    }
    file rename -force $copy.partial $copy
    read_spef -corner $corner $copy
  }
}

# Extracted wires of the detailed route
read_corner_spef $build/$eco_from.spef
set before [slack_figures $repair_corners]
set report $build/${eco_to}_timing_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

# Each cell's master and place, and each signal net's pins with their cells' places, before the repair
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins {states} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getName]
      lappend list [list $cell [[$iterm getMTerm] getName] [dict get $states $cell]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set cells_before [cell_states]
set pins_before [net_pins $cells_before]

global_route -start_incremental
# The wires are sign-off's extraction, so slew and capacitance are repaired to the kit's limits themselves
repair_design
# Setup by upsizing on the extracted wires, then buffers at weak drivers of long nets (flow/eco_setup.tcl)
source $::env(FLOW_DIR)/eco_setup.tcl
lassign [eco_setup $build/${eco_to}_setup.txt $setup_margin(eco) $eco_setup_rounds] upsized buffered
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization [expr {100 * $utilization_ceiling}]
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move: every other cell is held while the placement is made legal
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Nets whose pins changed lose their wires and are routed again
set cells_after [cell_states]
set pins_after [net_pins $cells_after]
set rerouted 0
dict for {name list} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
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

set route_args [list -output_drc $build/${eco_to}_drc.rpt -droute_end_iter $droute_iterations -verbose 1]
if {$rerouted} {
  detailed_route {*}$route_args
}
set rounds 0
while {[check_antennas] && $rounds < $droute_antenna_rounds} {
  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_args
  incr rounds
}
set antennas [check_antennas -report_file $build/${eco_to}_antennas.txt]

set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
save $eco_to

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$eco_to.spef
read_corner_spef $build/$eco_to.spef
set report $build/${eco_to}_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
set figures "setup_upsized $upsized\nsetup_buffers $buffered\n"
append figures "cells_added $added\ncells_removed $removed\ncells_resized $resized\ncells_moved $moved\nnets_rerouted $rerouted\n"
append figures "router_markers $markers\nunrouted_nets $open\nantenna_nets $antennas\nantenna_rounds $rounds\n"
foreach line $before {
  append figures "before_$line\n"
}
foreach line [slack_figures $repair_corners] {
  append figures "$line\n"
}
puts -nonewline $figures
set out [open $build/${eco_to}_figures.txt w]
puts -nonewline $out $figures
close $out
if {$markers || $open || $antennas} {
  puts "WARNING: the ECO route leaves $markers markers, $open unrouted nets and $antennas antenna nets"
}
