# Global route: diodes at the SRAM pins, layer adjustments, routing, antenna repair and the congestion figures
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_round.tcl
source $::env(FLOW_DIR)/eco_setup.tcl

read_corner_views $repair_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_mode_sdc func
set_layers
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAM's abstract has no antenna values, so a net across its edge can break the rule in the GDS while
# check_antennas passes. We put a diode beside each SRAM input and beside each gate that an SRAM drives.
set diode_master [[ord::get_db] findMaster $diode_cell]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set diodes 0
proc add_diode {net x y} {
  global block diode_master diode_pin diodes
  incr diodes
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  [$diode findITerm $diode_pin] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
set clearance [expr {round(($sram_halo + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $clearance : [$box yMin] - $clearance}]
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antenna: $diodes diodes at the SRAM pins"
global_connect
detailed_placement

# Routing with IHP's layer adjustments
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc route_globally {} {
  global build said overflow overflow_horizontal overflow_vertical wire_length
  tee -variable said [list global_route -congestion_report_file $build/route_congestion.rpt -allow_congestion -verbose]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $said]
  if {![llength $totals]} {
    error "global_route printed no congestion total"
  }
  lassign [lrange $totals end-3 end] line overflow_horizontal overflow_vertical overflow
  set wire_length [lindex [regexp -all -inline {Total wirelength: ([\d.]+) um} $said] end]
}
route_globally

# Timing repair on global-route parasitics
estimate_parasitics -global_routing
set before [slack_figures $repair_corners]
repair_setup_and_hold route

# Single-size gates on long nets, which repair_timing leaves since rebuffering is not among its moves (run 31: an
# a221oi_1 into 43 fF, 0.78 ns, on rotator a's worst path). The ECO's own sizing and buffering (flow/eco_setup.tcl)
# runs here on the global routes, to the same margin.
lassign [eco_setup $build/route_setup.txt $setup_margin(route) $eco_setup_rounds] upsized buffered
# The repaired cells are legalized and the whole design routed again, so that the congestion figures are the final
# route's
detailed_placement
route_globally

# Antenna repair on the global routes
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
set report $build/route_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set figures "overflow $overflow\nmax_overflow_horizontal $overflow_horizontal\nmax_overflow_vertical $overflow_vertical\n"
append figures "wire_length_um $wire_length\nsram_diodes $diodes\n"
append figures "cells [llength [$block getInsts]]\nsetup_upsized $upsized\nsetup_buffers $buffered\n"
foreach line $before {
  append figures "unrepaired_$line\n"
}
foreach line [slack_figures $repair_corners] {
  append figures "$line\n"
}
puts -nonewline $figures
set out [open $build/route_figures.txt w]
puts -nonewline $out $figures
close $out

# An overflowing route is kept for a look, under another name
if {$overflow > 0} {
  write_db $build/route_overflow.odb
  error "global route overflows in $overflow gcell edges, see $build/route_congestion.rpt"
}
save route
