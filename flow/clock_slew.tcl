# Clock slew at the typical corner, where sign-off judges clock pins, on the extracted wires of the ECO round.
# The tree builder sizes each leaf on estimated wires, and run 36 ended with two tck pins at 152.79 ps against 150 ps
# once routed. A clock net whose sinks exceed the target gets the next size of its driving buffer, or a copy of a
# driver that is already the largest, and only the nets that changed are routed again.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_round.tcl

set slew_from eco2
set slew_to slew
set clock_slew_target 0.130

read_corner_views typical
read_db $build/$slew_from.odb
set ::clock_tree_built 1
read_mode_sdc func
set_layers
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Sign-off times the typical corner at the extraction's nominal capacitance
set capacitance_scale(typical) 1.0
read_scaled_spef $build/$slew_from.spef typical

# The worst slew over each clock net's sinks, with the net's driving instance
proc clock_slews {} {
  set slews {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        error "clock_slew: pin $name not found"
      }
      foreach property {slew_max_rise slew_max_fall} {
        set worst [expr {max($worst, [get_property $pin $property])}]
      }
    }
    lappend slews [list [$net getName] $worst $driver]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

# A driver of the largest size gets a copy beside the half of its sinks that lies farther from it, on a net of its
# own, so that each wire is about half as long
proc split_leaf {net driver} {
  set block [ord::get_db_block]
  lassign [$driver getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
  set cut [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
  set far {}
  set far_distance -1
  foreach half $halves {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 0}]] / [llength $half]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 1}]] / [llength $half]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $half
      set far_distance $distance
      set far_x $x
      set far_y $y
    }
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_slew"]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set split [odb::dbNet_create $block "[$net getName]_slew"]
  $split setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $split
    }
  }
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $split
  }
  $copy setLocation [expr {int($far_x)}] [expr {int($far_y)}]
  $copy setPlacementStatus PLACED
  return [llength $far]
}

set log [open $build/${slew_to}_clock.txt w]
set slews [clock_slews]
set worst_before [lindex $slews 0 1]
puts $log [format "before: worst clock slew %.1f ps on %s, target %.1f ps" [expr {$worst_before * 1000}] \
             [lindex $slews 0 0] [expr {$clock_slew_target * 1000}]]

set cells_before [cell_states]
set pins_before [net_pins $cells_before]
global_route -start_incremental
set resized 0
set left 0
foreach entry $slews {
  lassign $entry net_name slew driver
  if {$slew <= $clock_slew_target} break
  if {$driver eq ""} {
    puts $log [format "%s: %.1f ps, driven by a port, left" $net_name [expr {$slew * 1000}]]
    incr left
    continue
  }
  set master [[$driver getMaster] getName]
  set bigger ""
  if {[regexp {^sg13g2_buf_(\d+)$} $master -> size]} {
    foreach candidate {2 4 8 16} {
      if {$candidate > $size} {
        set bigger sg13g2_buf_$candidate
        break
      }
    }
  }
  if {$bigger eq ""} {
    set moved [split_leaf [[ord::get_db_block] findNet $net_name] $driver]
    if {$moved} {
      puts $log [format "%s: %.1f ps, driver %s (%s) copied for %d of its sinks" $net_name [expr {$slew * 1000}] \
                   [$driver getName] $master $moved]
      incr resized
    } else {
      puts $log [format "%s: %.1f ps, driver %s (%s) has no larger size and one sink, left" $net_name \
                   [expr {$slew * 1000}] [$driver getName] $master]
      incr left
    }
    continue
  }
  replace_cell [get_cells [$driver getName]] $bigger
  puts $log [format "%s: %.1f ps, driver %s %s -> %s" $net_name [expr {$slew * 1000}] [$driver getName] $master $bigger]
  incr resized
}

if {$resized} {
  legalize_changed $cells_before
  set rerouted [unroute_changed $pins_before [net_pins [cell_states]]]
  global_route -end_incremental
  lassign [route_changed $slew_to $rerouted] antennas markers open rounds
  save $slew_to
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$slew_to.spef
  read_scaled_spef $build/$slew_to.spef typical
  set slews [clock_slews]
} else {
  global_route -end_incremental
  set rerouted 0
  set antennas 0
  set markers 0
  set open 0
  save $slew_to
  file copy -force $build/$slew_from.spef $build/$slew_to.spef
}

set worst_after [lindex $slews 0 1]
puts $log [format "after: worst clock slew %.1f ps on %s" [expr {$worst_after * 1000}] [lindex $slews 0 0]]
close $log

set figures [format "clock_slew_before_ps %.1f\nclock_slew_ps %.1f\n" [expr {$worst_before * 1000}] [expr {$worst_after * 1000}]]
append figures "buffers_resized $resized\nnets_left $left\nnets_rerouted $rerouted\n"
append figures "router_markers $markers\nunrouted_nets $open\nantenna_nets $antennas\n"
puts -nonewline $figures
set out [open $build/${slew_to}_figures.txt w]
puts -nonewline $out $figures
close $out
if {$markers || $open || $antennas} {
  puts "WARNING: the clock slew route leaves $markers markers, $open unrouted nets and $antennas antenna nets"
}
