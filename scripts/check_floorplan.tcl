# Holds the placed design and the flow's settings to the floorplan and scan targets of the specification
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
source flow/setup.tcl
source flow/settings.tcl
foreach extra [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : {}}] {
  source $extra
}

# targets
set target(utilization) 0.52
set target(aspect) 2.2
set target(channel) 60.0
set target(row,north) {u_tapbank_a0 u_tapbank_a1 u_hist_a0 u_hist_a1 u_hist_s0}
set target(row,south) {u_tapbank_b0 u_tapbank_b1 u_hist_b0 u_hist_b1 u_hist_s1}
set target(orientation,north) R0
set target(orientation,south) MX
set target(sides) {
  smp_* west
  sym_* east
  reg_* north clk_reg north rst_reg_n north tap_* north tck north rst_tap_n north
  clk_dsp south rst_dsp_n south test_mode south scan_en south scan_in* south scan_out* south
}
set target(clock,clk_dsp) {u_tapbank_b1 u_hist_b0}
set target(chains) 8
set target(top_layer) TopMetal1
set target(supply_pins) {north {1/6 1/2 5/6} south {1/3 2/3}}

set failures 0
proc verdict {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}
proc close_to {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Settings against the targets
verdict settings/utilization [close_to $target_utilization $target(utilization) 1e-6] "target $target_utilization"
verdict settings/aspect [close_to $aspect_ratio $target(aspect) 1e-6] "aspect ratio $aspect_ratio"
verdict settings/channel [close_to $channel_width $target(channel) 5.0] "channels of $channel_width um"
foreach side {north south} {
  verdict settings/row/$side [expr {$sram_row($side) eq $target(row,$side)}] "$sram_row($side)"
  verdict settings/orientation/$side [expr {$sram_orientation($side) eq $target(orientation,$side)}] \
    "$side row in $sram_orientation($side), the specification has $target(orientation,$side)"
}
verdict settings/chains [expr {$scan_chains == $target(chains)}] "$scan_chains chains"
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_index [lsearch $layer_order $target(top_layer)]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  set index [lsearch $layer_order [lindex $layers end]]
  verdict settings/layers/$kind [expr {$index >= 0 && $index <= $top_index}] "$kind routing on [join $layers -]"
}
verdict settings/supply_layer [expr {$supply_pin_layer eq $target(top_layer)}] "supply pins on $supply_pin_layer"
set wanted_pins [list [lsort [dict get $target(supply_pins) north]] [lsort [dict get $target(supply_pins) south]]]
verdict settings/supply_pins [expr {[list [lsort $supply_pins(north)] [lsort $supply_pins(south)]] eq $wanted_pins}] \
  "north $supply_pins(north), south $supply_pins(south)"
verdict settings/utilization_ceiling [expr {$utilization_ceiling <= 0.65}] "ceiling $utilization_ceiling"

# Placed design
if {![file exists $database]} {
  error "$database does not exist"
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline/aspect [close_to $aspect $target(aspect) 0.02] [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

# Utilization: standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $utilization_ceiling}] [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f%% at RTL freeze, ceiling %.0f%%)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target(utilization)}] [expr {100 * $utilization_ceiling}]]

# SRAM rows: orientation, flush with the core edge, order west to east, channels between them
proc macro_named {name} {
  foreach inst $::macros {
    if {[string match "$name.*" [$inst getName]] || [$inst getName] eq $name} {
      return $inst
    }
  }
  return ""
}
verdict macros/count [expr {[llength $macros] == 10}] "[llength $macros] SRAMs"
foreach side {north south} {
  set previous ""
  foreach name $target(row,$side) {
    set inst [macro_named $name]
    if {$inst eq ""} {
      verdict macros/$name 0 "no SRAM instance"
      continue
    }
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    verdict macros/$name/orientation [expr {$orientation eq $target(orientation,$side)}] "$orientation on the $side row"
    set flush [expr {$side eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    verdict macros/$name/flush $flush [format "%s edge at y = %.2f um, core edge at %.2f um" $side \
      [um [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]] [um [expr {$side eq "north" ? [$core yMax] : [$core yMin]}]]]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      verdict macros/$name/channel [expr {$gap > 0 && [close_to $gap $target(channel) 5.0]}] [format "%.2f um west of it" $gap]
    }
    set previous $inst
  }
}

# Keep-outs: no cell within the halo of an SRAM, and a soft blockage in each channel
set halo [expr {round($sram_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set fence [$macro getBBox]
    if {[$box xMin] < [$fence xMax] + $halo && [$box xMax] > [$fence xMin] - $halo && \
        [$box yMin] < [$fence yMax] + $halo && [$box yMax] > [$fence yMin] - $halo} {
      incr intruders
    }
  }
}
verdict keepout/halo [expr {$intruders == 0 && $sram_halo > 0}] "$intruders cells within $sram_halo um of an SRAM"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict keepout/channels [expr {$soft >= 8}] "$soft soft blockages over the 8 channels"

# Pins: sides, middle band, channels
set band_bottom [[[macro_named [lindex $target(row,south) 0]] getBBox] yMax]
set band_top [[[macro_named [lindex $target(row,north) 0]] getBBox] yMin]
proc channel_of {side x} {
  set spans {}
  set previous ""
  foreach name $::target(row,$side) {
    set box [[macro_named $name] getBBox]
    if {$previous ne "" && $x > [lindex $previous 1] && $x < [$box xMin]} {
      return [list [lindex $previous 0] $name]
    }
    set previous [list $name [$box xMax]]
  }
  return ""
}
set misplaced {}
set ports 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set want ""
  foreach {pattern side} $target(sides) {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  incr ports
  set term_pins [$term getBPins]
  if {$want eq "" || [llength $term_pins] != 1} {
    lappend misplaced "$name (no side or [llength $term_pins] pins)"
    continue
  }
  set box [lindex [[lindex $term_pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $want {
    west {set ok [expr {[$box xMin] == [$die xMin] && $y > $band_bottom && $y < $band_top}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && $y > $band_bottom && $y < $band_top}]}
    north {set ok [expr {[$box yMax] == [$die yMax] && [llength [channel_of north $x]]}]}
    south {set ok [expr {[$box yMin] == [$die yMin] && [llength [channel_of south $x]]}]}
  }
  if {[info exists target(clock,$name)]} {
    set ok [expr {$ok && [channel_of $want $x] eq $target(clock,$name)}]
  }
  if {!$ok} {
    lappend misplaced [format "%s at (%.2f, %.2f)" $name [um $x] [um $y]]
  }
}
verdict pins/sides [expr {$ports > 0 && [llength $misplaced] == 0}] \
  "[expr {$ports - [llength $misplaced]}] of $ports signal pins where the specification puts them[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 5]" : ""}]"

# Scan: chain ports and scan flops only
set chain_ports 0
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  foreach port {scan_in scan_out} {
    if {[$block findBTerm "$port\[$chain\]"] ne "NULL"} {
      incr chain_ports
    }
  }
}
verdict scan/ports [expr {$chain_ports == 2 * $target(chains)}] "$chain_ports of [expr {2 * $target(chains)}] chain ports"
proc is_spare {inst} {
  return [string match "$::spare_prefix*" [$inst getName]]
}
set plain 0
set scan 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master] || [string match {sg13g2_dl[hl]*} $master]} {
    incr plain
  }
}
verdict scan/flops [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain flops or latches without scan (spares left out)"

# Scan chains: traced from each scan_in through buffers and SCD pins to its scan_out, one clock a chain
source flow/stitch.tcl
set target(chain_clocks) {clk_dsp clk_dsp clk_dsp clk_dsp clk_dsp clk_dsp clk_reg tck}
proc buffered_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found $term
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[[$iterm getMTerm] getName] in {SCD SCE}} {
        lappend found $iterm
      }
    }
  }
  return $found
}
set on_chain 0
set lengths {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set clocks {}
  set fault ""
  set last ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "breaks after $length flops"
      break
    }
    set next [lmap item [buffered_loads $net] {expr {[string match *dbITerm* $item] && [[$item getMTerm] getName] eq "SCD" || [string match *dbBTerm* $item] ? $item : [continue]}}]
    if {[llength $next] != 1} {
      set fault "forks or ends after $length flops ([llength $next] scan loads)"
      break
    }
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        set fault "ends on [$next getName]"
      }
      break
    }
    set inst [$next getInst]
    incr length
    if {$length > $scan} {
      set fault "loops"
      break
    }
    lappend clocks [lindex [clock_root [$inst findITerm CLK]] 0]
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  set ok [expr {$fault eq "" && $clocks eq [list [lindex $target(chain_clocks) $chain]] && ![first_stage $last]}]
  verdict scan/chain$chain $ok "$length flops on [join $clocks ,][expr {$fault eq "" ? "" : ", $fault"}][expr {[first_stage $last] ? ", ends on the synchronizer stage $last" : ""}]"
  incr on_chain $length
  if {[lindex $target(chain_clocks) $chain] eq "clk_dsp"} {
    lappend lengths $length
  }
}
verdict scan/coverage [expr {$on_chain == $scan}] "$on_chain of $scan scan flops on a chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict scan/balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "clk_dsp chains of $shortest to $longest flops"
set enable [$block findBTerm scan_en]
set enabled [llength [buffered_loads [$enable getNet]]]
set wanted 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(sdf|slgcp)} [[$inst getMaster] getName]] && ![is_spare $inst]} {
    incr wanted
  }
}
verdict scan/enable [expr {$enabled == $wanted}] "scan_en reaches $enabled of $wanted SCE pins"

# Spares: every cell of the settings' grid and cluster near its grid point, inputs tied within the cluster, outputs
# open, dont_touch on all but the flops, and each flop clocked from its clock port
lassign $spare_grid columns rows
lassign $tie_low low_master low_pin
lassign $tie_high high_master high_pin
set spare_top [expr {$band_top - $halo}]
set spare_bottom [expr {$band_bottom + $halo}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double($spare_top - $spare_bottom) / $rows}]
set reach [expr {min($pitch_x, $pitch_y) / 4}]
set low_inputs 0
set high_inputs 0
foreach master_name $spare_cluster {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    verdict spares/settings 0 "$master_name is no cell of the kit"
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} continue
    if {[$mterm getName] in $spare_high_pins} {
      incr high_inputs
    } else {
      incr low_inputs
    }
  }
}
set tie_masters {}
for {set count 0} {$count < ($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr count} {
  lappend tie_masters $low_master
}
for {set count 0} {$count < ($high_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr count} {
  lappend tie_masters $high_master
}
array set expected {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set cluster [format "%sc%02d_r%02d" $spare_prefix $column $row]
    set point [list [expr {[$core xMin] + ($column + 0.5) * $pitch_x}] [expr {$spare_bottom + ($row + 0.5) * $pitch_y}]]
    set index 0
    foreach master_name $spare_cluster {
      set expected(${cluster}_$index) [list $master_name $cluster $point]
      incr index
    }
    set index 0
    foreach master_name $tie_masters {
      set expected(${cluster}_tie$index) [list $master_name $cluster $point]
      incr index
    }
  }
}

set found 0
set unexpected {}
set wrong_master {}
set far {}
set farthest 0.0
set untied {}
set open_fault {}
set touch_fault {}
set clock_fault {}
set tie_fault {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  set name [$inst getName]
  set master [$inst getMaster]
  if {![info exists expected($name)]} {
    lappend unexpected $name
    continue
  }
  lassign $expected($name) master_name cluster point
  unset expected($name)
  incr found
  if {[$master getName] ne $master_name} {
    lappend wrong_master "$name is [$master getName], not $master_name"
  }
  set box [$inst getBBox]
  set distance [expr {max(abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $point 0]), abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $point 1]))}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $reach} {
    lappend far $name
  }
  set is_tie [expr {[$master getName] in [list $low_master $high_master]}]
  set has_clock [expr {[$inst findITerm CLK] ne "NULL"}]
  if {[$inst isDoNotTouch] == $has_clock} {
    lappend touch_fault "$name [expr {$has_clock ? "has" : "lacks"}] dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT" && !$is_tie} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend open_fault "$name/$pin"
      }
      continue
    }
    if {$is_tie} {
      set loads [expr {$net eq "NULL" ? {} : [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]}]
      set outside [lmap load $loads {expr {[string match "${cluster}_*" [[$load getInst] getName]] ? [continue] : $load}}]
      if {[llength $loads] == 0 || [llength $loads] > $spare_tie_fanout || [llength $outside] || [llength [$net getBTerms]]} {
        lappend tie_fault "$name drives [llength $loads] pins, [llength $outside] outside its cluster"
      }
      continue
    }
    if {$pin eq "CLK"} {
      if {[catch {clock_root $iterm} root] || $root ne [list $spare_clock 0]} {
        lappend clock_fault "$name/CLK ($root)"
      }
      continue
    }
    set wanted [expr {$pin in $spare_high_pins ? $high_master : $low_master}]
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $wanted || ![string match "${cluster}_tie*" [$driver getName]]} {
      lappend untied "$name/$pin"
    }
  }
}
set missing [lsort [array names expected]]
set wanted_count [expr {$found + [llength $missing]}]
verdict spares/cells [expr {$found > 0 && [llength $missing] == 0 && [llength $unexpected] == 0 && [llength $wrong_master] == 0}] \
  "$found of $wanted_count cells of $columns by $rows clusters of [llength $spare_cluster] spares and [llength $tie_masters] ties, [llength $missing] missing[expr {[llength $missing] ? " ([join [lrange $missing 0 3] ", "])" : ""}], [llength $unexpected] not in the settings[expr {[llength $unexpected] ? " ([join [lrange $unexpected 0 3] ", "])" : ""}], [llength $wrong_master] of another cell[expr {[llength $wrong_master] ? " ([lindex $wrong_master 0])" : ""}]"
verdict spares/place [expr {$found > 0 && [llength $far] == 0}] [format "farthest %.1f um from its grid point, %d beyond %.1f um%s" [um $farthest] [llength $far] [um $reach] [expr {[llength $far] ? " ([join [lrange $far 0 3] ", "])" : ""}]]
verdict spares/inputs [expr {$found > 0 && [llength $untied] == 0 && [llength $clock_fault] == 0}] \
  "[llength $untied] inputs not on a tie of their cluster[expr {[llength $untied] ? " ([join [lrange $untied 0 3] ", "])" : ""}], [llength $clock_fault] flops not clocked from $spare_clock[expr {[llength $clock_fault] ? " ([join [lrange $clock_fault 0 1] ", "])" : ""}]"
verdict spares/ties [expr {$found > 0 && [llength $tie_fault] == 0}] "[llength $tie_fault] tie cells with other than 1 to $spare_tie_fanout pins of their cluster[expr {[llength $tie_fault] ? " ([join [lrange $tie_fault 0 1] ", "])" : ""}]"
verdict spares/outputs [expr {$found > 0 && [llength $open_fault] == 0}] "[llength $open_fault] outputs with a load[expr {[llength $open_fault] ? " ([join [lrange $open_fault 0 3] ", "])" : ""}]"
verdict spares/dont_touch [expr {$found > 0 && [llength $touch_fault] == 0}] "[llength $touch_fault] cells with dont_touch other than on the gates and ties alone[expr {[llength $touch_fault] ? " ([join [lrange $touch_fault 0 3] ", "])" : ""}]"

# Layers: nothing above the top layer, supply pins on it at their places
set above {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
        lappend above [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[lsearch $layer_order [[odb::dbWirePathShape_layer_get $shape] getName]] > $top_index} {
          lappend above [$net getName]
        }
      }
    }
  }
}
set max_level [[[ord::get_db_tech] findLayer $target(top_layer)] getRoutingLevel]
verdict layers/routing [expr {[$block getMaxRoutingLayer] <= $max_level}] "routing up to level [$block getMaxRoutingLayer], $target(top_layer) is level $max_level"
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
        lappend above [$term getName]
      }
    }
  }
}
verdict layers/top [expr {[llength $above] == 0}] "[llength [lsort -unique $above]] nets or pins above $target(top_layer)"
foreach rail [list $supply(power) $supply(ground)] {
  set term [$block findBTerm $rail]
  set found {north {} south {}}
  set wrong 0
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target(top_layer)} {
          incr wrong
        }
        set fraction [expr {double(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / [$die dx]}]
        if {[$box yMax] == [$die yMax]} {
          dict lappend found north $fraction
        } elseif {[$box yMin] == [$die yMin]} {
          dict lappend found south $fraction
        } else {
          incr wrong
        }
      }
    }
  }
  set ok [expr {$term ne "NULL" && $wrong == 0}]
  foreach side {north south} {
    set places [lsort -real [dict get $found $side]]
    set wanted [lsort -real [lmap fraction [dict get $target(supply_pins) $side] {expr "1.0 * $fraction"}]]
    if {[llength $places] != [llength $wanted]} {
      set ok 0
      continue
    }
    foreach place $places fraction $wanted {
      set ok [expr {$ok && [close_to $place $fraction 0.01]}]
    }
  }
  verdict supply/$rail $ok "north at [lmap f [dict get $found north] {format %.3f $f}], south at [lmap f [dict get $found south] {format %.3f $f}] of the width, $wrong pins off $target(top_layer) or off the edge"
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
