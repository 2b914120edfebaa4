# Power grid: Metal1 followpins, Metal5 and TopMetal1 straps, ring, SRAM grids and the block's supply pins
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/grid_rules.tcl

read_views
read_db [expr {[info exists ::env(PDN_INPUT)] ? $::env(PDN_INPUT) : "$build/scan.odb"}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# A placed database can be given a new grid: its old supply wires and pins go first
foreach kind {power ground} {
  set net [$block findNet $supply($kind)]
  if {$net eq "NULL"} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  set term [$block findBTerm $supply($kind)]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Supply nets, SRAM pins included
add_global_connection -net $supply(power) -pin_pattern {^VDD$} -power
add_global_connection -net $supply(power) -pin_pattern {^VDD!$} -power
add_global_connection -net $supply(power) -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $supply(ground) -pin_pattern {^VSS$} -ground
add_global_connection -net $supply(ground) -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power $supply(power) -ground $supply(ground)

# Core grid. The ring's Metal5 sides run along the north and south edges under the supply pins, its TopMetal1 sides
# along the west and east edges. The followpins reach TopMetal1 through a stack at every crossing, kept narrow to
# leave most vertical Metal2 to Metal4 tracks under the straps free.
lassign $ring_width ring_metal5 ring_top
lassign $top_strap top_width top_gap top_pitch
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths [list $ring_metal5 $ring_top] -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_gap -pitch $top_pitch \
  -offset [expr {$top_pitch / 2}] -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $stack_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM rows from the placed macros: the south row's top and the north row's bottom bound the logic band
set core [$block getCoreArea]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}

# VDD followpins lie at power_row + 2 * row_height * k from the core's bottom edge
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set lowest {}
foreach row [$block getRows] {
  if {$lowest eq {} || [lindex [$row getOrigin] 1] < [lindex [$lowest getOrigin] 1]} {
    set lowest $row
  }
}
set power_row [um [expr {[lindex [$lowest getOrigin] 1] - [$core yMin]}]]
if {[$lowest getOrient] eq "R0"} {
  set power_row [expr {$power_row + $row_height}]
}
proc power_followpin_above {y} {
  global power_row row_height
  return [expr {$power_row + 2 * $row_height * ceil(($y - $power_row) / (2 * $row_height))}]
}

# Metal5 straps in a grid of their own, because in the core grid pdngen looks for a way down from Metal5 to the
# parallel followpins in every gap between SRAMs and fails. They are sparse over the logic band, whose horizontal
# tracks the datapath needs, and dense along the SRAM rows, where no signal crosses and they carry each supply pin's
# current along its edge. Each lies on a followpin of its own rail, so that it never blocks the other rail's stacks
# to TopMetal1.
define_pdn_grid -name straps -voltage_domains CORE
foreach {name strap} [list metal5_strap $metal5_strap row_strap $row_strap] {
  set rows [expr {[lindex $strap 1] / 2 / $row_height}]
  if {abs($rows - round($rows)) > 1e-6 || round($rows) % 2 == 0} {
    error "$name: half the pitch must be an odd number of rows, so that VSS lies on VSS followpins"
  }
}
lassign $metal5_strap width pitch
set band_bottom [um [expr {$south_top - [$core yMin]}]]
set band_top [um [expr {$north_bottom - [$core yMin]}]]
set first [power_followpin_above [expr {$band_bottom + $row_height}]]
add_pdn_stripe -grid straps -layer Metal5 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
  -offset $first -number_of_straps [expr {int(($band_top - $first - $row_height) / $pitch) + 1}] -starts_with POWER
lassign $row_strap width pitch
foreach bottom [list 0.0 $band_top] top [list $band_bottom [um [$core dy]]] {
  set first [power_followpin_above $bottom]
  add_pdn_stripe -grid straps -layer Metal5 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
    -offset $first -number_of_straps [expr {int(($top - $first - $pitch / 2 - $width / 2) / $pitch) + 1}] \
    -starts_with POWER -extend_to_core_ring
}
add_pdn_stripe -grid straps -layer TopMetal1 -width $top_width -spacing $top_gap -pitch $top_pitch \
  -offset [expr {$top_pitch / 2}] -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAMs: their Metal4 supply stripes join the Metal5 straps above them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -dont_add_pins

# Supply pins on the die edge, each rail's beside the other's at each place, and a feeder under each pin: the pin's
# rail fills the pin's width with TopMetal1 fingers down across the SRAM row, so that the pin's current reaches every
# Metal5 strap of the row without crowding into the two or three straps under it. The fingers stay narrower than the
# kit's limit for unslotted metal. The other rail's straps there end short of the feeder, and the rail's own vias give
# way to a TopVia1 array at each crossing of a finger.
set top_layer [$tech findLayer $supply_pin_layer]
set top_space [$top_layer getSpacing]
set metal5 [$tech findLayer Metal5]
set top_via [$tech findLayer TopVia1]
set die [$block getDieArea]
set pin_width [expr {round($supply_pin_width * $dbu)}]
set pin_gap [expr {round($supply_pin_gap * $dbu)}]
set reach(south) [$core yMin]
set reach(north) [$core yMax]
foreach kind {power ground} {
  foreach wire [[$block findNet $supply($kind)] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
      set reach(south) [expr {min($reach(south), [$box yMin] - $top_space)}]
      set reach(north) [expr {max($reach(north), [$box yMax] + $top_space)}]
    }
  }
}

# TopVia1 array filling a crossing, with the kit's cut, space and enclosures (0.42 um in TopMetal1 across the finger,
# 0.1 um in Metal5 across the strap), or NULL where no cut fits. The enclosures are rounded down to the drawing grid,
# so that an array centred on the grid in a finger of even width has every edge on it.
proc top_via_array {width height} {
  global block metal5 top_via top_layer
  set name feeder_via_${width}_${height}
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set cut 420
  set space 420
  set cols [expr {($width - 2 * 420 + $space) / ($cut + $space)}]
  set rows [expr {($height - 2 * 100 + $space) / ($cut + $space)}]
  if {$cols < 1 || $rows < 1} {
    return NULL
  }
  set array_width [expr {$cols * ($cut + $space) - $space}]
  set array_height [expr {$rows * ($cut + $space) - $space}]
  set x_enclosure [expr {($width - $array_width) / 2 / $::grid_step * $::grid_step}]
  set y_enclosure [expr {($height - $array_height) / 2 / $::grid_step * $::grid_step}]
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $metal5
  $params setCutLayer $top_via
  $params setTopLayer $top_layer
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setNumCutCols $cols
  $params setNumCutRows $rows
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $via setViaParams $params
  return $via
}

proc overlaps {box region} {
  lassign $region x0 y0 x1 y1
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# Pin and feeder of each rail at each place
set feeders {}
foreach side {north south} {
  foreach fraction $supply_pins($side) {
    set middle [expr {[$die xMin] + round([$die dx] * [expr "1.0 * $fraction"])}]
    foreach kind {power ground} {
      set x0 [expr {$kind eq "power" ? $middle - $pin_gap / 2 - $pin_width : $middle + $pin_gap / 2}]
      set x1 [expr {$x0 + $pin_width}]
      if {$side eq "north"} {
        lappend feeders [list $kind $side $x0 $north_bottom $x1 $reach(north) [$die yMax]]
      } else {
        lappend feeders [list $kind $side $x0 $reach(south) $x1 $south_top [$die yMin]]
      }
    }
  }
}

# TopMetal1 that is not wholly inside a feeder of its own rail ends a space short of it, and TopVia1 inside a feeder
# goes, as does a TopVia1 array inside a larger one (flow/grid_rules.tcl). Each wire that changes is written anew,
# because destroying single boxes in pdngen's wires loses vias elsewhere in them (psm then finds stacks cut off from
# TopMetal1).
set covered_arrays 0
foreach kind {power ground} {
  set net [$block findNet $supply($kind)]
  set covered [covered_top_vias $net]
  foreach wire [$net getSWires] {
    set boxes {}
    set changed 0
    foreach box [$wire getWires] {
      set keep 1
      set top_metal [expr {![$box isVia] && [$box getTechLayer] eq $top_layer}]
      set top_cut 0
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set top_cut [expr {[$via getTopLayer] eq $top_layer}]
        if {$top_cut && [dict exists $covered [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]]} {
          set keep 0
          incr covered_arrays
        }
      }
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach feeder $feeders {
        lassign $feeder owner side x0 y0 x1 y1
        set inside [expr {$owner eq $kind && [$box xMin] >= $x0 && [$box xMax] <= $x1}]
        set margin [expr {$inside ? 0 : $top_space}]
        set region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        if {!($top_metal || $top_cut) || ![overlaps $box $region]} continue
        if {$top_cut} {
          set keep 0
        } elseif {!$inside && $side eq "north"} {
          lset edges 3 [expr {min([lindex $edges 3], $y0 - $top_space)}]
        } elseif {!$inside} {
          lset edges 1 [expr {max([lindex $edges 1], $y1 + $top_space)}]
        }
      }
      if {$top_metal && [lindex $edges 3] <= [lindex $edges 1]} {
        set keep 0
      }
      if {!$keep} {
        set changed 1
        continue
      }
      if {$edges ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set changed 1
      }
      if {[$box isVia]} {
        lappend boxes [list via $via {*}[$box getViaXY] [$box getWireShapeType]]
      } else {
        lappend boxes [list wire [$box getTechLayer] {*}$edges [$box getWireShapeType]]
      }
    }
    if {!$changed} continue
    set type [$wire getWireType]
    odb::dbSWire_destroy $wire
    set wire [odb::dbSWire_create $net $type]
    foreach box $boxes {
      odb::dbSBox_create $wire {*}[lrange $box 1 end]
    }
  }
}
puts "grid: $covered_arrays TopVia1 arrays inside larger ones removed"

# Feeders and pins, with a via array at each crossing of a finger and one of the rail's Metal5 straps
foreach feeder $feeders {
  lassign $feeder kind side x0 y0 x1 y1 edge
  set net [$block findNet $supply($kind)]
  set crossings {}
  set centres {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box xMin] >= $x0 && [$box xMax] <= $x1
          && [overlaps $box [list $x0 $y0 $x1 $y1]]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getDX] <= [$box getDY]} continue
      if {[$box getWireShapeType] eq "RING"} continue
      if {[overlaps $box [list $x0 $y0 $x1 $y1]]} {
        lappend crossings [list [expr {max($y0, [$box yMin])}] [expr {min($y1, [$box yMax])}]]
      }
    }
  }
  set crossings [lsort -unique $crossings]
  lassign [expr {$side eq "north" ? [list $y1 $edge] : [list $edge $y0]}] pin_bottom pin_top
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $top_layer $x0 $pin_bottom $x1 $pin_top STRIPE

  # One finger round each of the rail's straps under the pin, split half way to the next
  set edges [list $x0]
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    lappend edges [expr {($left + $right - $top_space) / 2}] [expr {($left + $right + $top_space) / 2}]
  }
  lappend edges $x1

  # A finger too wide for unslotted metal is cut into even pieces, each cut moved off the strap inside it. A moved cut
  # widens its piece by up to half a strap, so the pieces are counted against the limit less that.
  set half [expr {round($top_width * $dbu / 2) + $top_space / 2}]
  set limit [expr {round($unslotted_width * $dbu)}]
  set fingers {}
  foreach {left right} $edges centre $centres {
    set pieces [expr {int(ceil(double($right - $left + $top_space) / ($limit - $half + $top_space)))}]
    set start $left
    for {set i 1} {$i < $pieces} {incr i} {
      set cut [expr {$left + ($right - $left) * $i / $pieces}]
      if {abs($cut - $centre) < $half} {
        set cut [expr {$cut < $centre ? $centre - $half : $centre + $half}]
      }
      lappend fingers $start [expr {$cut - $top_space / 2}]
      set start [expr {$cut + $top_space / 2}]
    }
    lappend fingers $start $right
  }
  # Every finger edge on the drawing grid, and each width an even number of grid steps, so that the arrays centred
  # in the fingers are on the grid too
  set snapped {}
  foreach {left right} $fingers {
    set left [expr {($left + $grid_step - 1) / $grid_step * $grid_step}]
    set right [expr {$right / $grid_step * $grid_step}]
    if {($right - $left) % (2 * $grid_step)} {
      incr right -$grid_step
    }
    lappend snapped $left $right
  }
  set fingers $snapped
  foreach {left right} $fingers {
    if {$right - $left > $unslotted_width * $dbu} {
      error "a feeder finger of $supply($kind) at [um $left] um is [um [expr {$right - $left}]] um wide"
    }
    odb::dbSBox_create $wire $top_layer $left [expr {min($y0, $pin_bottom)}] $right [expr {max($y1, $pin_top)}] STRIPE
    foreach crossing $crossings {
      lassign $crossing bottom top
      set via [top_via_array [expr {$right - $left}] [expr {$top - $bottom}]]
      if {$via ne "NULL"} {
        odb::dbSBox_create $wire $via [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] STRIPE
      }
    }
  }
  set term [$block findBTerm $supply($kind)]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $supply($kind)]
  }
  $term setSigType [expr {$kind eq "power" ? "POWER" : "GROUND"}]
  $term setIoType INOUT
  $term setSpecial
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $top_layer $x0 $pin_bottom $x1 $pin_top
  $pin setPlacementStatus FIRM
  puts [format "supply pin: %s %s edge %.2f to %.2f um, feeder %.2f to %.2f um, %d fingers, %d crossings" \
    $supply($kind) $side [um $x0] [um $x1] [um $y0] [um $y1] [expr {[llength $fingers] / 2}] [llength $crossings]]
}

# No TopMetal1 or TopVia1 edge off the drawing grid, and no TopVia1 array inside another
foreach {name off_grid covered} [grid_faults [list $supply(power) $supply(ground)]] {
  if {$off_grid || $covered} {
    error "grid: $name has $off_grid TopMetal1 or TopVia1 shapes off the drawing grid and $covered TopVia1 arrays inside others"
  }
}

# Every supply pin on its net, and each net's grid whole. In the flow the cells are not placed yet, so only the grid
# is checked here and the cells after placement.
check_supplies
foreach kind {power ground} {
  if {[info exists ::env(PDN_INPUT)]} {
    check_power_grid -net $supply($kind)
  } else {
    check_power_grid -net $supply($kind) -floorplanning
  }
}
if {[info exists ::env(PDN_INPUT)]} {
  check_placement -verbose
}

save pdn
