# Longest series chain of buffers and inverters behind each driver of a placed database
set database [expr {[info exists ::env(CHAIN_DB)] ? $::env(CHAIN_DB) : "build/flow/place.odb"}]
set limit [expr {[info exists ::env(CHAIN_LIMIT)] ? $::env(CHAIN_LIMIT) : ""}]
set watched [expr {[info exists ::env(CHAIN_NETS)] ? $::env(CHAIN_NETS) : ""}]
set skipped [expr {[info exists ::env(CHAIN_SKIP)] ? $::env(CHAIN_SKIP) : ""}]
set listed [expr {[info exists ::env(CHAIN_TOP)] ? $::env(CHAIN_TOP) : 20}]
set out [expr {[info exists ::env(CHAIN_OUT)] ? $::env(CHAIN_OUT) : ""}]
set bad_case [expr {[info exists ::env(CHAIN_BAD)] ? $::env(CHAIN_BAD) : 0}]
if {$limit ne "" && ![string is integer -strict $limit]} {
  error "CHAIN_LIMIT must be a whole number of repeaters, not '$limit'"
}
source flow/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib(slow)
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Repeaters are the kit's buffers and inverters, as their Liberty functions say
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set repeater([get_name $cell]) 1
  }
}
if {![array exists repeater]} {
  error "no buffer or inverter in $cell_lib(slow)"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net is watched when its name or its driver's instance name matches a pattern of CHAIN_NETS and none of
# CHAIN_SKIP. Every pattern of CHAIN_NETS must match a net, so that a renamed register cannot leave the limit with
# nothing to judge.
proc matches {net patterns} {
  set driver [driver_of $net]
  set names [list [$net getName]]
  if {$driver ne "NULL"} {
    lappend names [[$driver getInst] getName]
  }
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

proc is_watched {net} {
  global watched skipped
  return [expr {[matches $net $watched] && ![matches $net $skipped]}]
}

set unmatched {}
foreach pattern $watched {
  set found 0
  foreach net [$block getNets] {
    if {[matches $net [list $pattern]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend unmatched $pattern
  }
}

# The bad case: limit + 1 buf_1 in series between the first watched net that a cell drives and one of its loads, added
# in memory only
if {$bad_case} {
  if {$limit eq "" || ![llength $watched]} {
    error "the bad case needs CHAIN_LIMIT and CHAIN_NETS"
  }
  set candidates {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![info exists repeater([[[$driver getInst] getMaster] getName])] && [is_watched $net]} {
      lappend candidates [list [$net getName] $net]
    }
  }
  if {![llength $candidates]} {
    error "$database: no watched net for the bad case"
  }
  set target [lindex [lsort -index 0 $candidates] 0 1]
  set sink [lindex [lmap iterm [$target getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  if {$sink eq ""} {
    error "$database: [$target getName] has no cell load for the bad case"
  }
  set location [[$sink getInst] getLocation]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set net $target
  for {set stage 0} {$stage <= $limit} {incr stage} {
    set buffer [odb::dbInst_create $block $master chain_bad_$stage]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block chain_bad_net_$stage]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    set net $next
  }
  $sink disconnect
  $sink connect $net
  puts "bad case: $stage buf_1 in series on [$target getName] before [[$sink getInst] getName]"
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Repeaters by the net at their input; every instance must be placed
set unplaced 0
set repeaters 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![info exists repeater([[$inst getMaster] getName])]} continue
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL"} continue
  lappend loads([$input getName]) $inst
  set drives($inst) $output
  set place($inst) [center [$inst getBBox]]
  incr repeaters
}
if {$unplaced} {
  error "$database: $unplaced instances are not placed"
}

# Longest chain below a net: repeaters in series, wire from repeater to repeater, and the instances
proc chain_below {name} {
  global loads drives place below
  if {[info exists below($name)]} {
    if {$below($name) eq "open"} {
      error "loop of repeaters through net $name"
    }
    return $below($name)
  }
  set below($name) open
  set best {0 0 {}}
  if {[info exists loads($name)]} {
    foreach inst $loads($name) {
      lassign [chain_below [$drives($inst) getName]] depth length insts
      if {[llength $insts]} {
        set length [expr {$length + [distance $place($inst) $place([lindex $insts 0])]}]
      }
      incr depth
      if {$depth > [lindex $best 0] || ($depth == [lindex $best 0] && $length > [lindex $best 1])} {
        set best [list $depth $length [linsert $insts 0 $inst]]
      }
    }
  }
  set below($name) $best
  return $best
}

# Repeaters in the tree below a net, and the other cells that it reaches
proc tree_size {name} {
  global loads drives block
  set count 0
  set sinks 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {[info exists loads($name)]} {
    foreach inst $loads($name) {
      lassign [tree_size [$drives($inst) getName]] below_count below_sinks
      incr count [expr {1 + $below_count}]
      incr sinks [expr {$below_sinks - 1}]
    }
  }
  return [list $count $sinks]
}

# Every net with a repeater load and a driver that is no repeater: a cell output or an input port
set chains {}
foreach name [array names loads] {
  set net [$block findNet $name]
  set source [driver_of $net]
  if {$source ne "NULL"} {
    set driver [$source getInst]
    if {[info exists drives($driver)]} continue
    set origin [center [$driver getBBox]]
    set driver_name "[$driver getName]/[[$source getMTerm] getName]"
  } else {
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || [$port getIoType] ne "INPUT"} {
      error "net $name has repeaters but no driver"
    }
    set origin [center [$port getBBox]]
    set driver_name [$port getName]
  }
  lassign [chain_below $name] depth length insts
  set length [expr {($length + [distance $origin $place([lindex $insts 0])]) / double($dbu)}]
  set span [expr {[distance $origin $place([lindex $insts end])] / double($dbu)}]
  lassign [tree_size $name] tree sinks
  lappend chains [list $depth $length $span $tree $sinks $name $driver_name $insts [is_watched $net]]
}
if {![llength $chains]} {
  error "$database: no net drives a repeater"
}
set chains [lsort -decreasing -real -index 1 $chains]
set chains [lsort -decreasing -integer -index 0 $chains]

# Report: the drivers with the longest chains, the longest chain stage by stage, and the watched nets
proc row {chain} {
  lassign $chain depth length span tree sinks name driver
  return [format "%6d %10.1f %8.1f %6d %6d  %s (%s)" $depth $length $span $tree $sinks $name $driver]
}

set lines {}
lappend lines "repeater_chains: $database, $repeaters repeaters behind [llength $chains] drivers"
lappend lines [format "%-5s %6s %10s %8s %6s %6s  %s" rank series length_um span_um tree loads "net (driver)"]
set rank 0
foreach chain [lrange $chains 0 [expr {$listed - 1}]] {
  lappend lines [format "%-5d %s" [incr rank] [row $chain]]
}

proc stages {chain} {
  global place dbu
  lassign $chain depth length span tree sinks name driver insts
  set lines [list [format "%d repeaters on %s from %s, %.1f um" $depth $name $driver $length]]
  set previous {}
  foreach inst $insts {
    lassign $place($inst) x y
    set step ""
    if {$previous ne ""} {
      set step [format ", %.1f um on" [expr {[distance $previous $place($inst)] / double($dbu)}]]
    }
    lappend lines [format "  %s %s at (%.1f %.1f)%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $step]
    set previous $place($inst)
  }
  return $lines
}

lappend lines "longest chain: [join [stages [lindex $chains 0]] \n]"

set judged $chains
if {[llength $watched]} {
  set judged [lmap chain $chains {expr {[lindex $chain 8] ? $chain : [continue]}}]
  set without [expr {[llength $skipped] ? " without $skipped" : ""}]
  lappend lines "watched nets ($watched$without), [llength $judged] with repeaters:"
  foreach chain $judged {
    lappend lines "  [row $chain]"
  }
  if {[llength $judged]} {
    lappend lines "longest watched chain: [join [stages [lindex $judged 0]] \n]"
  }
  if {[llength $skipped]} {
    lappend lines "left out of the limit ($skipped):"
    foreach chain $chains {
      set net [$block findNet [lindex $chain 5]]
      if {[matches $net $watched] && [matches $net $skipped]} {
        lappend lines "  [row $chain]"
      }
    }
  }
}

set failed 0
if {[llength $unmatched]} {
  lappend lines "FAIL repeater_chains/nets: no net or driver matches $unmatched"
  set failed 1
}
if {$limit ne ""} {
  set over [lmap chain $judged {expr {[lindex $chain 0] > $limit ? $chain : [continue]}}]
  set scope [expr {[llength $watched] ? "watched drivers" : "drivers"}]
  if {[llength $over]} {
    set named [lmap chain [lrange $over 0 7] {format "%s (%d)" [lindex $chain 5] [lindex $chain 0]}]
    lappend lines [format "FAIL repeater_chains/limit: %d %s have more than %d repeaters in series: %s" \
      [llength $over] $scope $limit [join $named ", "]]
    set failed 1
  } else {
    set most [expr {[llength $judged] ? [lindex $judged 0 0] : 0}]
    lappend lines "PASS repeater_chains/limit: at most $most repeaters in series behind the $scope, limit $limit"
  }
}

puts [join $lines \n]
if {$out ne ""} {
  set file [open $out w]
  puts $file [join $lines \n]
  close $file
}
exit $failed
