# Rules of the grid's TopMetal1 and TopVia1 that pdngen and the feeders would otherwise break

# Drawing grid of the kit, in database units
set grid_step 5

proc via_master {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

# Each Metal5 strap lies on a followpin of its own rail, so where a TopMetal1 strap crosses it pdngen gives the
# followpin's stack and the strap a TopVia1 array each, and their cuts overlap (TV1.a, sign-off's DRC on run 13).
# Returns the arrays that lie inside a larger one of the same columns, keyed by their edges.
proc covered_top_vias {net} {
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  set arrays [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [[via_master $box] getTopLayer] ne $top_metal} continue
      dict lappend arrays [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
  }
  set covered [dict create]
  dict for {columns spans} $arrays {
    foreach span $spans {
      lassign $span bottom top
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
  return $covered
}

# TopMetal1 boxes and TopVia1 arrays with an edge off the drawing grid, and arrays inside another, for each net
proc grid_faults {nets} {
  global grid_step
  set block [ord::get_db_block]
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  set faults {}
  foreach name $nets {
    set net [$block findNet $name]
    set off_grid 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          if {[[via_master $box] getTopLayer] ne $top_metal} continue
        } elseif {[$box getTechLayer] ne $top_metal} {
          continue
        }
        foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          if {$edge % $grid_step} {
            incr off_grid
            break
          }
        }
      }
    }
    lappend faults $name $off_grid [dict size [covered_top_vias $net]]
  }
  return $faults
}
