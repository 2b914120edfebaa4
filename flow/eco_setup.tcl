# Setup repair of the ECO stage, judged on the extracted wires of the detailed route.
#
# repair_timing cannot serve here: a net that it changes loses its extracted parasitics and is then timed as a wire
# of no length, so in run 14 it reported +0.002 ns while the same database read -0.350 ns once extracted again. Two
# edits keep the extraction meaningful:
#   1. Upsizing: replace_cell keeps each net's extracted parasitics, so every swap is timed on the real wires and
#      kept only when the slow corner's total slack below the margin improves and its worst slack does not get worse.
#   2. Buffering: most of the kit's complex gates come in one size only, and on a long net such a gate costs 0.6 to
#      0.9 ns (run 14: nand3b_1 on 68 fF, 0.94 ns). Where upsizing cannot help, a buffer goes at the driver. The
#      timer cannot judge that edit (the extracted wire stays with the driver's side), so buffers come last, by rule,
#      and the stage's extraction after routing judges them.
# Every edit is written to eco_setup.txt.
#
# The slack is judged against the ECO's setup margin (flow/settings.tcl), not against zero: while the repair runs,
# each clock's setup uncertainty is raised by the margin, so that the timer's total negative slack is the sum of
# every endpoint's slack below the margin. Judged against zero, that total is 0 once every endpoint is positive,
# and no swap could lift an endpoint from 0 towards the margin.

# The paths repaired are those within the margin at the slow corner. Up to three rounds of upsizing; then a buffer
# after each logic gate on a path still short of the margin whose stage takes 0.5 ns or more into 30 fF or more
# (run 14: single-size gates at 0.65 to 0.94 ns on 44 to 68 fF). Buffers, inverters, multiplexers and flops get
# none, since a buffer after them gains less than its own delay.
set eco_setup_rounds 3
set eco_buffer_cap 0.03
set eco_buffer_delay 0.5

# Masters that the repair may use: each function's sizes, smallest first
proc eco_sizes {} {
  global dont_use
  set sizes [dict create]
  foreach lib_cell [get_lib_cells */sg13g2_*] {
    set name [get_name $lib_cell]
    if {$name in $dont_use || ![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $name -> base size]} continue
    dict lappend sizes $base $size
  }
  dict for {base list} $sizes {
    dict set sizes $base [lsort -integer -unique $list]
  }
  return $sizes
}

# The stages of the worst setup paths at the slow corner, from report_checks: endpoint slack, then for each cell
# output the instance, master, capacitance (pF) and delay (ns)
proc eco_critical_stages {margin count} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -slack_max $margin \
    -format full -fields {cap} -digits 4
  set text [sta::redirect_string_end]
  set paths {}
  set stages {}
  set in_data 0
  foreach line [split $text \n] {
    if {[regexp {^Startpoint:} $line]} {
      set stages {}
      set in_data 1
    } elseif {[regexp {data arrival time} $line]} {
      set in_data 0
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      lappend paths [list $slack $stages]
    } elseif {$in_data && [regexp {^\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line \
                             -> cap delay time inst pin master]} {
      lappend stages [list $inst $master $cap $delay]
    }
  }
  if {[llength $paths] == 0 && [regexp {VIOLATED} $text]} {
    error "eco_setup: the path report could not be parsed"
  }
  return $paths
}

# Each clock's setup uncertainty from the mode's SDC, raised by extra ns
proc eco_shift_uncertainty {mode extra} {
  set in [open constraints/$mode.sdc]
  set text [read $in]
  close $in
  set clocks [regexp -all -inline -line {^set setup_uncertainty\((\S+)\) ([\d.]+)\s*$} $text]
  if {![llength $clocks]} {
    error "eco_setup: constraints/$mode.sdc sets no setup uncertainty"
  }
  foreach {line clock value} $clocks {
    set_clock_uncertainty -setup [expr {$value + $extra}] [get_clocks $clock]
  }
}

proc eco_slow_figures {} {
  return [list [sta::time_sta_ui [sta::worst_slack_scene slow max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]]
}

proc eco_setup {log_file margin rounds} {
  global eco_buffer_cap eco_buffer_delay
  set sizes [eco_sizes]
  set log [open $log_file w]
  set upsized 0
  set buffered 0
  eco_shift_uncertainty func $margin
  lassign [eco_slow_figures] wns tns
  puts $log [format "start, below the margin of %.3f ns: slow setup WNS %.3f ns, TNS %.3f ns" $margin $wns $tns]

  # 1. Upsizing, judged on the extracted wires
  for {set round 1} {$round <= $rounds} {incr round} {
    set tried [dict create]
    set kept 0
    foreach path [eco_critical_stages 0 1000] {
      foreach stage [lsort -real -decreasing -index 3 [lindex $path 1]] {
        lassign $stage inst master cap delay
        if {$delay < 0.15 || [dict exists $tried $inst] || ![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> base size]} continue
        dict set tried $inst 1
        if {![dict exists $sizes $base] || [regexp {slgcp|lgcp|dlygate|tie|fill|antenna} $base]} continue
        set cell [find_cell $inst]
        foreach bigger [dict get $sizes $base] {
          if {$bigger <= $size} continue
          replace_cell $cell ${base}_$bigger
          lassign [eco_slow_figures] new_wns new_tns
          if {$new_tns > $tns + 1e-4 && $new_wns >= $wns - 1e-4} {
            puts $log [format "round %d: %s %s -> %s_%d, WNS %.3f TNS %.3f" $round $inst $master $base $bigger \
                         $new_wns $new_tns]
            set wns $new_wns
            set tns $new_tns
            flush $log
            incr kept
            break
          }
          replace_cell $cell $master
        }
      }
    }
    incr upsized $kept
    puts $log "round $round: $kept cells upsized"
    if {$kept == 0} break
  }

  # 2. Buffers at weak drivers of long nets on the paths still short of the margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done [dict create]
  foreach path [eco_critical_stages 0 1000] {
    foreach stage [lindex $path 1] {
      lassign $stage inst master cap delay
      if {[dict exists $done $inst] || $cap < $eco_buffer_cap || $delay < $eco_buffer_delay} continue
      if {![regexp {^sg13g2_} $master] || [regexp {^sg13g2_(buf|inv|mux|sdf|df|dl|slgcp|lgcp|tie)} $master]} continue
      dict set done $inst 1
      set cell [find_cell $inst]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] != 1} continue
      set net [get_nets -quiet -of_objects $outputs]
      if {[llength $net] != 1} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] ne "SIGNAL" || [regexp -nocase {clk|clock} [get_full_name $net]]} continue
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set buffer [expr {$cap > 0.08 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      insert_buffer -buffer_cell $buffer -net $net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_setup_buf -net_name eco_setup_net
      puts $log [format "buffer: %s after %s (%s, %.4f pF, %.3f ns on net %s)" $buffer $inst $master $cap $delay \
                   [get_full_name $net]]
      incr buffered
    }
  }
  lassign [eco_slow_figures] wns tns
  eco_shift_uncertainty func 0
  puts $log "upsized $upsized, buffers $buffered"
  puts $log [format "end, below the margin (buffered paths timed with the wire on the driver's side): WNS %.3f ns, TNS %.3f ns" $wns $tns]
  lassign [eco_slow_figures] wns tns
  puts $log [format "end, against zero: WNS %.3f ns, TNS %.3f ns" $wns $tns]
  close $log
  return [list $upsized $buffered]
}
