# Shared steps of the OpenROAD stages
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings.tcl
foreach extra [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : {}}] {
  source $extra
}
set build $::env(BUILD_DIR)
set_thread_count $thread_count

proc read_views {} {
  global tech_lef cell_lef sram_lef cell_lib sram_lib
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_liberty $cell_lib(slow)
  read_liberty $sram_lib(slow)
}

# The stages after the tree time the slow and fast corners together
proc read_corner_views {corners} {
  global tech_lef cell_lef sram_lef cell_lib sram_lib
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $sram_lib($corner)
  }
}

# Reads one mode's SDC and stops on any warning, so that a name matching nothing fails the stage.
proc read_mode_sdc {mode} {
  sta::redirect_string_begin
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  set said [sta::redirect_string_end]
  puts -nonewline $said
  if {$failed} {
    error "constraints/$mode.sdc: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $said]
  if {$warnings} {
    error "constraints/$mode.sdc: $warnings warnings while reading it"
  }
}

# Stops on unconstrained endpoints, unclocked registers, loops and ports without a delay. A port held by case
# analysis or bounded by set_max_delay from the port needs no delay, and scan pins that the chains don't reach yet
# are no endpoints.
proc check_constrained {mode} {
  set held {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      lappend held $name
    }
  }
  set bounded [lmap port [get_ports {rst_dsp_n rst_reg_n rst_tap_n}] {get_full_name $port}]
  set faults 0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    if {[string match "*missing set_input_delay*" [lindex $error 0]]} {
      set objects [lmap name $objects {expr {$name in [concat $held $bounded] ? [continue] : $name}}]
    }
    if {[string match "*unconstrained endpoint*" [lindex $error 0]]} {
      set objects [lmap name $objects {expr {[get_nets -quiet -of_objects [get_pins $name]] in {{} NULL} ? [continue] : $name}}]
    }
    if {[llength $objects]} {
      puts "$mode: [lindex $error 0] [lrange $objects 0 9]"
      incr faults
    }
  }
  if {$faults} {
    error "$mode: the constraints leave $faults kinds of timing unchecked"
  }
}

# Stops on a macro outside the core, off the manufacturing grid, overlapping another or not fixed.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other fence} $boxes {
      lassign $fence x0 y0 x1 y1
      if {[lindex $edges 0] < $x1 && $x0 < [lindex $edges 2] && [lindex $edges 1] < $y1 && $y0 < [lindex $edges 3]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $edges
  }
  if {![llength $boxes]} {
    lappend faults "the design has no macros"
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro faults"
  }
}

# Stops on any supply pin of an instance that is on no net, or on a net of the wrong kind.
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins are unconnected"
  }
}

# Worst and total negative slack of setup and hold at each corner, one figure a line
proc slack_figures {corners} {
  set lines {}
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      lappend lines [format "%s_%s_wns_ns %.3f" $check $corner [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]]
      lappend lines [format "%s_%s_tns_ns %.3f" $check $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
    }
  }
  return $lines
}

# Repair at both corners, setup before hold, setup to the stage's margin. Hold is repaired with scan_en free, so that
# the shift paths from each Q to the next flop's SCD are repaired too.
proc repair_setup_and_hold {stage} {
  global setup_repair_tns repair_moves utilization_ceiling hold_margin setup_margin design_margins
  repair_design {*}$design_margins
  repair_timing -setup -setup_margin $setup_margin($stage) -repair_tns $setup_repair_tns -sequence $repair_moves \
    -max_utilization [expr {100 * $utilization_ceiling}]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $utilization_ceiling}]
  set_case_analysis 0 [get_ports scan_en]
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc save {stage} {
  global build
  write_db $build/$stage.odb.partial
  file rename -force $build/$stage.odb.partial $build/$stage.odb
}
