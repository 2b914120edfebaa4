# Spare cells for metal-only ECOs, sourced by place.tcl between stitching and repair

# Logic band between the SRAM rows, clear of their halos
set core [$block getCoreArea]
set halo [expr {round($sram_halo * $dbu)}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
  }
  if {[$box yMax] == [$core yMax]} {
    set band_top [expr {min($band_top, [$box yMin] - $halo)}]
  }
}
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set cluster_width [expr {round($spare_cluster_width * $dbu)}]

set db [ord::get_db]
set clock_net [[$block findBTerm $spare_clock] getNet]
lassign $tie_low low_master low_pin
lassign $tie_high high_master high_pin
lassign $spare_grid columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double($band_top - $band_bottom) / $rows}]
set spares {}
set tie_count 0

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set cluster [format "%sc%02d_r%02d" $spare_prefix $column $row]
    set members {}
    set tied(low) {}
    set tied(high) {}

    # Cells of the cluster. The flop's clock pin goes on the clock port's net, where the tree builder takes it as a
    # sink.
    set index 0
    foreach master_name $spare_cluster {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${cluster}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getName] in $spare_high_pins} {
          lappend tied(high) $iterm
        } else {
          lappend tied(low) $iterm
        }
      }
      lappend members $inst
      incr index
    }

    # Inputs tied, at most $spare_tie_fanout a tie cell
    set tie 0
    foreach level {low high} {
      set master [$db findMaster [set ${level}_master]]
      set pin [set ${level}_pin]
      for {set first 0} {$first < [llength $tied($level)]} {incr first $spare_tie_fanout} {
        set inst [odb::dbInst_create $block $master ${cluster}_tie$tie]
        set net [odb::dbNet_create $block ${cluster}_tie${tie}_net]
        [$inst findITerm $pin] connect $net
        foreach iterm [lrange $tied($level) $first [expr {$first + $spare_tie_fanout - 1}]] {
          $iterm connect $net
        }
        lappend members $inst
        incr tie
      }
    }

    # Rows of at most $spare_cluster_width um around the grid point, made legal after repair
    set lines [list {}]
    set width 0
    foreach inst $members {
      set cell_width [[$inst getMaster] getWidth]
      if {$width > 0 && $width + $cell_width > $cluster_width} {
        lappend lines {}
        set width 0
      }
      lset lines end [concat [lindex $lines end] $inst]
      incr width $cell_width
    }
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set centre_y [expr {$band_bottom + ($row + 0.5) * $pitch_y}]
    set y [expr {[$core yMin] + round(($centre_y - [$core yMin]) / $row_height - [llength $lines] / 2.0) * $row_height}]
    foreach line $lines {
      set width 0
      foreach inst $line {
        incr width [[$inst getMaster] getWidth]
      }
      set x [expr {[$core xMin] + round(($centre_x - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
      foreach inst $line {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
      }
      incr y $row_height
    }

    lappend spares {*}$members
    incr tie_count $tie
  }
}

# dont_touch on the gates and ties only, because a dont_touch flop stops the tree builder (ODB-0370). The supplies are
# joined first, since global_connect skips dont_touch cells (ODB-0383).
global_connect
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d clusters, %d spare cells and %d tie cells, %.0f um2" \
  [expr {$columns * $rows}] [expr {[llength $spares] - $tie_count}] $tie_count $spare_area]
