# Clock trees: split clock gates, the trees of clk_dsp, clk_reg and tck, the clk_dsp trunk, then timing repair
source $::env(FLOW_DIR)/common.tcl

read_corner_views $repair_corners
read_db $build/place.odb
read_mode_sdc func
set_layers
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Splits a clock gate's registers into groups of at most $gate_group by halving along the longer side, and gives
# every group after the first a copy of the gate in the middle of the group. A gated net then spans a cluster of
# registers and no longer half the die, so the gate becomes the last stage of the tree.
proc split_gate {gate} {
  global block gate_group
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  if {[llength $sinks] <= $gate_group} {
    return 0
  }
  set groups [halve $sinks]
  set copies 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    if {$copies == 0} {
      $gate setLocation $x $y
      incr copies
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$copies"]
    foreach iterm [$gate getITerms] {
      if {$iterm ne $output && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set gated [odb::dbNet_create $block "[$net getName]_split$copies"]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $gated
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  return [expr {$copies - 1}]
}

proc halve {sinks} {
  global gate_group
  set count [llength $sinks]
  set groups [expr {($count + $gate_group - 1) / $gate_group}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [halve [lrange $sorted 0 $cut-1]] [halve [lrange $sorted $cut end]]]
}

# Clock gates split
set gates 0
set copies 0
set split {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    incr gates
    set added [split_gate $inst]
    if {$added} {
      lappend split $inst $added
    }
    incr copies $added
  }
}
puts "clock gates: $gates, $copies copies added"

# A gate's copies share its enable. On run 11 one nand3_1 drove the GATE pins of seven copies across their cluster
# (235 fF, 3.16 ns of slew), and those pins had the least setup slack of the design. A buffer in the middle of the
# copies now drives their GATE pins, and the enable's own gate drives only that buffer.
set enable_buffers 0
foreach {gate added} $split {
  set name [$gate getName]
  set gate_pins {}
  set x 0.0
  set y 0.0
  set members [list $gate]
  for {set k 1} {$k <= $added} {incr k} {
    lappend members [$block findInst "${name}_split$k"]
  }
  foreach member $members {
    set iterm [$member findITerm GATE]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / $dbu}]
    set y [expr {$y + double($pin_y) / $dbu}]
    lappend gate_pins [get_pins [$member getName]/GATE]
  }
  set x [expr {$x / [llength $gate_pins]}]
  set y [expr {$y / [llength $gate_pins]}]
  insert_buffer -buffer_cell $enable_buffer -load_pins $gate_pins -location [list $x $y] \
    -buffer_name ${name}_enable -net_name ${name}_enable
  incr enable_buffers
}
puts "clock gates: $enable_buffers enable buffers"
global_connect

# The modes hold scan_en and test_mode by case analysis, so repair_design leaves their nets alone, though scan_en
# reaches every gate copy. The case analysis is lifted for this repair and comes back with the SDC after the tree.
foreach port [get_ports *] {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
repair_design {*}$design_margins
detailed_placement

# Trees
lassign $leaf_cluster leaf_size leaf_diameter
lassign $gate_cluster gate_size gate_diameter
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter \
  -macro_clustering_size $gate_size -macro_clustering_max_diameter $gate_diameter \
  -distance_between_buffers $tree_buffer_distance -root_buf $clock_root_buffer -buf_list $clock_buffers -repair_clock_nets

# The tree builder leaves the port to drive, through the driving cell of the SDC, the root of the tree in the middle
# of the band and the chain of delay buffers near the pin that balances the register tree against the gates. We put a
# large buffer at the pin and one every $trunk_spacing um towards the middle of those loads, up the channel first. The
# trunk carries every load, so the balance holds.
set term [$block findBTerm $trunk_clock]
set pin_box [[lindex [$term getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
if {[$pin_box yMin] <= [[$block getDieArea] yMin]} {
  set y [expr {[$core yMin] / double($dbu) + $trunk_inset}]
} else {
  set y [expr {[$core yMax] / double($dbu) - $trunk_inset}]
}
set loads {}
set target_x 0.0
set target_y 0.0
foreach iterm [[$term getNet] getITerms] {
  lassign [$iterm getAvgXY] found load_x load_y
  set target_x [expr {$target_x + double($load_x) / $dbu}]
  set target_y [expr {$target_y + double($load_y) / $dbu}]
  lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set target_x [expr {$target_x / [llength $loads]}]
set target_y [expr {$target_y / [llength $loads]}]
set probe [lindex $loads 0]
set trunk 0
while 1 {
  insert_buffer -buffer_cell $trunk_buffer -net [get_nets -of_objects $probe] -location [list $x $y] \
    -buffer_name ${trunk_clock}_trunk -net_name ${trunk_clock}_trunk
  incr trunk
  set left [expr {abs($target_x - $x) + abs($target_y - $y)}]
  if {$left <= $trunk_spacing} break
  set rise [expr {min($trunk_spacing, abs($target_y - $y))}]
  set run [expr {min($trunk_spacing - $rise, abs($target_x - $x))}]
  set y [expr {$y + ($target_y > $y ? $rise : -$rise)}]
  set x [expr {$x + ($target_x > $x ? $run : -$run)}]
}
puts [format "trunk: %d buffers, %.0f um short of the middle of %d loads at (%.0f, %.0f)" $trunk $left [llength $loads] $target_x $target_y]
detailed_placement

# Port budgets follow the tree, so the SDC is read again
set ::clock_tree_built 1
read_mode_sdc func
check_constrained func
estimate_parasitics -placement
set before [slack_figures $repair_corners]

# Repair at both corners
repair_setup_and_hold cts
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
set report $build/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set figures "clock_gates $gates\ngate_copies $copies\nenable_buffers $enable_buffers\ntrunk_buffers $trunk\ncells [llength [$block getInsts]]\n"
append figures [format "design_area_um2 %.0f\n" [expr {[rsz::design_area] * 1e12}]]
foreach line $before {
  append figures "tree_$line\n"
}
foreach line [slack_figures $repair_corners] {
  append figures "$line\n"
}
puts -nonewline $figures
set out [open $build/cts_figures.txt w]
puts -nonewline $out $figures
close $out

save cts
