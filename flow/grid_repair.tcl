# Supply wire repair on a finished grid, before fill and streaming.
#
# Two faults of the grid that flow/pdn.tcl builds, seen by sign-off's DRC on run 13. Each Metal5 strap lies on a
# followpin of its own rail, so where a TopMetal1 strap crosses it the followpin's stack and the strap each get a
# TopVia1 array, and their cuts overlap (TV1.a). The feeder fingers under the supply pins are cut at half-way points
# that fall off the 5 nm drawing grid, and so do the TopVia1 arrays centred in them. Here the stack's array goes
# where the strap's covers it, and each finger and its arrays move onto the grid. Only TopMetal1 and TopVia1 change,
# which no signal uses.

proc grid_snap_up {value} {
  expr {int(ceil($value / 5.0)) * 5}
}
proc grid_snap_down {value} {
  expr {int(floor($value / 5.0)) * 5}
}

# TopVia1 array for a finger crossing, with the kit's cut, space and enclosures (0.42 um in TopMetal1 across the
# finger, 0.1 um in Metal5 across the strap), every edge on the grid when the array is placed on the grid
proc grid_feeder_via {width height} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set name grid_feeder_via_${width}_${height}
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
  set x_enclosure [grid_snap_down [expr {($width - $array_width) / 2}]]
  set y_enclosure [grid_snap_down [expr {($height - $array_height) / 2}]]
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer Metal5]
  $params setCutLayer [$tech findLayer TopVia1]
  $params setTopLayer [$tech findLayer TopMetal1]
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

proc grid_via_master {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

proc repair_grid {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_metal [$tech findLayer TopMetal1]
  set removed 0
  set moved_fingers 0
  set moved_vias 0
  foreach name $nets {
    set net [$block findNet $name]

    # Every box of the net, wire by wire
    set wires {}
    set fingers {}
    set arrays [dict create]
    foreach wire [$net getSWires] {
      set boxes {}
      foreach box [$wire getWires] {
        set shape [$box getWireShapeType]
        if {[$box isVia]} {
          set via [grid_via_master $box]
          lassign [$box getViaXY] x y
          lappend boxes [list via $via $x $y $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$via getTopLayer] eq $top_metal} {
            dict lappend arrays [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] [$via getName]]
          }
        } else {
          set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$box getTechLayer] eq $top_metal && ([$box xMin] % 5 || [$box xMax] % 5)} {
            set left [grid_snap_up [$box xMin]]
            set right [grid_snap_down [$box xMax]]
            if {($right - $left) % 10} {
              incr right -5
            }
            lappend fingers [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $left $right]
            lset edges 0 $left
            lset edges 2 $right
            incr moved_fingers
          }
          lappend boxes [list wire [$box getTechLayer] {*}$edges $shape]
        }
      }
      lappend wires [list [$wire getWireType] $boxes]
    }

    # TopVia1 arrays inside a larger one of the same columns
    set covered [dict create]
    dict for {columns spans} $arrays {
      set spans [lsort -integer -index 0 $spans]
      foreach span $spans {
        lassign $span bottom top master
        foreach other $spans {
          lassign $other other_bottom other_top
          if {$other ne $span && $other_bottom <= $bottom && $top <= $other_top
              && ($other_top - $other_bottom > $top - $bottom || [string compare $other $span] < 0)} {
            dict set covered [list {*}$columns $bottom $top] 1
            break
          }
        }
      }
    }

    # The net anew, without the covered arrays, with each finger and its arrays on the grid
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach entry $wires {
      lassign $entry type boxes
      set wire [odb::dbSWire_create $net $type]
      foreach box $boxes {
        if {[lindex $box 0] eq "wire"} {
          odb::dbSBox_create $wire {*}[lrange $box 1 end]
          continue
        }
        lassign $box kind via x y shape x0 y0 x1 y1
        if {[dict exists $covered [list $x0 $x1 $y0 $y1]]} {
          incr removed
          continue
        }
        if {[$via getTopLayer] eq $top_metal} {
          foreach finger $fingers {
            lassign $finger old_left old_right bottom top left right
            if {$x < $old_left || $x > $old_right || $y < $bottom || $y > $top} continue
            set via [grid_feeder_via [expr {$right - $left}] [expr {$y1 - $y0}]]
            set x [expr {($left + $right) / 2}]
            incr moved_vias
            break
          }
          if {$via eq "NULL"} continue
        }
        odb::dbSBox_create $wire $via $x $y $shape
      }
    }
  }
  puts "grid repair: $removed covered TopVia1 arrays removed, $moved_fingers TopMetal1 fingers and $moved_vias arrays moved onto the grid"
  return [list $removed $moved_fingers $moved_vias]
}
