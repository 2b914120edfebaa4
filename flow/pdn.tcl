# Power grid: Metal1 followpins, Metal5 and TopMetal1 straps, ring, SRAM grids and the block's supply pins
source $::env(FLOW_DIR)/common.tcl

read_views
read_db $build/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets, SRAM pins included
add_global_connection -net $supply(power) -pin_pattern {^VDD$} -power
add_global_connection -net $supply(power) -pin_pattern {^VDD!$} -power
add_global_connection -net $supply(power) -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $supply(ground) -pin_pattern {^VSS$} -ground
add_global_connection -net $supply(ground) -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power $supply(power) -ground $supply(ground)

# TopMetal1 straps every 1/24 of the die width, so that the supply pins at sixths and thirds sit on straps. They
# run to the die edge, where the pins are cut.
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
lassign $top_strap top_width top_gap
set top_pitch [expr {$die_width / $top_straps_per_width}]
set top_offset [expr {$top_pitch - $core_left - ($top_width + $top_gap) / 2}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_spacing
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_gap -pitch $top_pitch -offset $top_offset \
  -starts_with POWER -extend_to_boundary

# One more TopMetal1 pair down the middle of each gap between SRAMs and at each row end, because the followpins
# there reach no regular strap
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set edges [lsort -unique -index 0 -integer $edges]
set gaps [list [list [[$block getCoreArea] xMin] [lindex $edges 0 0]]]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  lappend gaps [list [lindex $left 1] [lindex $right 0]]
}
lappend gaps [list [lindex $edges end 1] [[$block getCoreArea] xMax]]
foreach gap $gaps {
  set middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0 / $dbu}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_gap -number_of_straps 1 -pitch $top_pitch \
    -offset [expr {$middle - $core_left - ($top_width + $top_gap) / 2}] -starts_with POWER -extend_to_core_ring
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps in a grid of their own, because in the core grid pdngen looks for a way down from Metal5 to the
# parallel followpins in every gap between SRAMs and fails
define_pdn_grid -name straps -voltage_domains CORE
lassign $metal5_strap width pitch
add_pdn_stripe -grid straps -layer Metal5 -width $width -pitch $pitch -offset [expr {$pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid straps -layer TopMetal1 -width $top_width -spacing $top_gap -pitch $top_pitch -offset $top_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the macros' Metal4 supply stripes
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
lassign $sram_strap width pitch
add_pdn_stripe -grid sram -layer Metal5 -width $width -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Supply pins: the TopMetal1 strap of each rail nearest each feed point, cut at the die edge
set pin_depth 10.0
set top_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
set die [$block getDieArea]
foreach kind {power ground} {
  set net [$block findNet $supply($kind)]
  set term [$block findBTerm $supply($kind)]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $supply($kind)]
  }
  $term setSigType [expr {$kind eq "power" ? "POWER" : "GROUND"}]
  $term setIoType INOUT
  $term setSpecial
  foreach side {north south} {
    foreach fraction $supply_pins($side) {
      set x [expr {[$die xMin] + [$die dx] * [expr "1.0 * $fraction"]}]
      set edge [expr {$side eq "north" ? [$die yMax] : [$die yMin]}]
      set best {}
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
          if {[$box yMin] > $edge || [$box yMax] < $edge} continue
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance [$box xMin] [$box xMax]]
          }
        }
      }
      if {![llength $best]} {
        error "no $supply_pin_layer strap of $supply($kind) reaches the $side edge near $fraction of the width"
      }
      lassign $best distance x0 x1
      set depth [expr {round($pin_depth * $dbu)}]
      set y0 [expr {$side eq "north" ? $edge - $depth : $edge}]
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $top_layer $x0 $y0 $x1 [expr {$y0 + $depth}]
      $pin setPlacementStatus FIRM
      puts [format "supply pin: %s %s edge at x = %.2f um" $supply($kind) $side [expr {($x0 + $x1) / 2.0 / $dbu}]]
    }
  }
}

# Every supply pin on its net, and each net's grid whole. The cells are not placed yet, so only the grid is checked
# here and the cells after placement.
check_supplies
foreach kind {power ground} {
  check_power_grid -net $supply($kind) -floorplanning
}

save pdn
