# Static IR drop of VDD and VSS at 1.25 times the power-virus power, typical corner, fed at the block's supply pins
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "build/flow/final.odb"}]
set power_table [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "build/signoff/full/power/instances.tsv"}]
set output [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/ir"}]
source flow/setup.tcl
source flow/settings.tcl
set_thread_count 2

# IR_SCALE may raise the power, never lower it
set scale 1.25
set limit_mv 22.0
if {[info exists ::env(IR_SCALE)]} {
  if {![string is double -strict $::env(IR_SCALE)] || $::env(IR_SCALE) < $scale} {
    error "IR_SCALE '$::env(IR_SCALE)' is below $scale"
  }
  set scale $::env(IR_SCALE)
}

file mkdir $output
foreach old [glob -nocomplain -directory $output *.voltage.csv *.em.csv *.errors.txt grid.txt ir_virus.txt density.txt] {
  file delete $old
}
foreach input [list $database $power_table $tech_lef $cell_lib(typical)] {
  if {![file exists $input]} {
    error "$input does not exist"
  }
}

set failures 0
proc verdict {item ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# Supply voltage of the typical corner
set liberty [open $cell_lib(typical)]
set text [read $liberty]
close $liberty
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> supply_volts]} {
  error "$cell_lib(typical) states no nom_voltage"
}
unset text

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Layer resistances from the kit's LEF, because psm takes them from the database and the flow's set_layer_rc has
# overwritten them there with its own figures
set lef [open $tech_lef]
set layer {}
set kit_ohms [dict create]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer {}
  } elseif {$layer ne {} && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> - ohms]} {
    dict set kit_ohms $layer $ohms
  }
}
close $lef
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  if {![dict exists $kit_ohms $name]} {
    error "$tech_lef gives no resistance for $name"
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "$database has no layer $name"
  }
  if {abs([$layer getResistance] - [dict get $kit_ohms $name]) > 1e-9} {
    puts "resistance: $name [dict get $kit_ohms $name] ohm from the kit, [$layer getResistance] in the database"
  }
  $layer setResistance [dict get $kit_ohms $name]
}

# Supply pins: the plan's count on each edge, each within one pin width of its place
set die [$block getDieArea]
set reach [expr {$supply_pin_width * $dbu}]
foreach kind {power ground} {
  set name $supply($kind)
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    verdict $name/pins 0 "the block has no $name pin"
    continue
  }
  set places {north {} south {} elsewhere {}}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        dict lappend places elsewhere [[$box getTechLayer] getName]
      } elseif {[$box yMax] == [$die yMax]} {
        dict lappend places north $x
      } elseif {[$box yMin] == [$die yMin]} {
        dict lappend places south $x
      } else {
        dict lappend places elsewhere "inside at x = [expr {$x / $dbu}]"
      }
    }
  }
  set missing {}
  foreach side {north south} {
    foreach fraction $supply_pins($side) {
      set x [expr {[$die xMin] + [$die dx] * [expr "1.0 * $fraction"]}]
      set found 0
      foreach pin [dict get $places $side] {
        if {abs($pin - $x) <= $reach} {
          set found 1
        }
      }
      if {!$found} {
        lappend missing "$side $fraction"
      }
    }
  }
  set counts "[llength [dict get $places north]] north, [llength [dict get $places south]] south"
  set expected "[llength $supply_pins(north)] north, [llength $supply_pins(south)] south"
  set ok [expr {$counts eq $expected && ![llength $missing] && ![llength [dict get $places elsewhere]]}]
  set detail "$counts on $supply_pin_layer, plan $expected"
  if {[llength $missing]} {
    append detail ", none at [join $missing {, }]"
  }
  if {[llength [dict get $places elsewhere]]} {
    append detail ", others: [join [dict get $places elsewhere] {, }]"
  }
  verdict $name/pins $ok $detail
}

# Instance power from the table, every instance of the layout exactly once
set instances [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[dict exists $instances $plain]} {
    error "two instances read as $plain"
  }
  dict set instances $plain $inst
}
set table [open $power_table]
set header [gets $table]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$power_table: header '$header' is not the power table's"
}
set number 1
set total 0.0
set macro_total 0.0
set given [dict create]
set negative 0
while {[gets $table line] >= 0} {
  incr number
  set fields [split $line \t]
  lassign $fields name cell internal switching leakage watts
  if {[llength $fields] != 6 || ![regexp {^(-?[0-9.]+([eE][+-]?[0-9]+)?\t){3}-?[0-9.]+([eE][+-]?[0-9]+)?$} [join [lrange $fields 2 5] \t]]} {
    error "$power_table line $number: '$line' is no instance row"
  }
  if {abs($internal + $switching + $leakage - $watts) > 1e-6 * abs($watts) + 1e-15} {
    error "$power_table line $number: the parts do not add up to $watts W"
  }

  # Liberty gives the antenna diodes a negative internal power of a few pW. Such an instance draws nothing here.
  if {$watts < 0} {
    if {$watts < -1e-9} {
      error "$power_table line $number: $name gives back [expr {-$watts}] W"
    }
    incr negative
    set watts 0.0
  }
  if {![dict exists $instances $name]} {
    error "$power_table line $number: $name is no instance of $database"
  }
  if {[dict exists $given $name]} {
    error "$power_table line $number: $name appears twice"
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] getName] ne $cell} {
    error "$power_table line $number: $name is a [[$inst getMaster] getName] in $database, not a $cell"
  }
  dict set given $name 1
  set scaled [expr {$watts * $scale}]
  set_pdnsim_inst_power -inst [$inst getName] -power $scaled
  set total [expr {$total + $scaled}]
  if {[[$inst getMaster] isBlock]} {
    set macro_total [expr {$macro_total + $scaled}]
  }
}
close $table
set unpowered {}
dict for {name inst} $instances {
  if {![dict exists $given $name]} {
    lappend unpowered $name
  }
}
if {[llength $unpowered]} {
  error "$power_table has no row for [llength $unpowered] instances of $database, [lrange $unpowered 0 4] among them"
}
if {$total <= 0} {
  error "$power_table gives no power"
}
puts [format "power: %.2f mW at %.2f times the table, SRAMs %.2f mW, %d instances, %d with a negative total taken as 0" \
  [expr {$total * 1e3}] $scale [expr {$macro_total * 1e3}] [dict size $given] $negative]

# Grid shapes of both nets for the current-density check, with each via's cut count
set grid [open $output/grid.txt w]
puts $grid "lef $tech_lef"
puts $grid "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $grid "macro [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
set supply_layers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {!([[$iterm getMTerm] getSigType] in {POWER GROUND}) || [$iterm getNet] eq "NULL"} {
      continue
    }
    set key "[$master getName] [[$iterm getMTerm] getName]"
    if {![dict exists $supply_layers $key]} {
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      dict set supply_layers $key [lsort -unique $layers]
    }
    set box [$iterm getBBox]
    puts $grid "pin [[$iterm getNet] getName] [join [dict get $supply_layers $key] ,] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
foreach kind {power ground} {
  set net [$block findNet $supply($kind)]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set corners "[expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
      if {![$box isVia]} {
        puts $grid "wire $supply($kind) [[$box getTechLayer] getName] $corners"
        continue
      }
      set via [$box getBlockVia]
      set block_via [expr {$via ne "NULL"}]
      if {!$block_via} {
        set via [$box getTechVia]
      }
      set cuts 0
      set layers {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          lappend layers [$layer getName]
        }
      }
      if {$block_via && [$via hasParams]} {
        set params [$via getViaParams]
        set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        set cut_layer [[$params getCutLayer] getName]
        set layers [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName]]
      }
      if {!$cuts} {
        error "via [$via getName] of $supply($kind) has no cut"
      }
      puts $grid "via $supply($kind) $cut_layer [join [lsort -unique $layers] ,] $cuts $corners"
    }
  }
}
close $grid

# psm on each net. A net without placed pins would be fed from an assumed bump array (PSM-0073), so any message
# from psm but its connectivity note fails the check.
foreach kind {power ground} {
  set_pdnsim_net_voltage -net $supply($kind) -voltage [expr {$kind eq "power" ? $supply_volts : 0.0}]
}
set summary [open $output/ir_virus.txt w]
puts $summary [format "database %s\npower %s\nscale %.3f\npower_mw %.3f\nsupply_v %.3f\nlimit_mv %.2f" \
  $database $power_table $scale [expr {$total * 1e3}] $supply_volts $limit_mv]
foreach kind {power ground} {
  set name $supply($kind)
  set report {}
  set failed [catch {
    tee -variable report [list analyze_power_grid -net $name -source_type FULL -voltage_file $output/$name.voltage.csv \
      -enable_em -em_outfile $output/$name.em.csv -error_file $output/$name.errors.txt]
  } message]
  if {$failed} {
    error "psm on $name: $message"
  }
  foreach line [split $report \n] {
    if {[regexp {\[(WARNING|ERROR|CRITICAL) PSM-\d+\]} $line] || [regexp {PSM-0073} $line]} {
      error "psm on $name: $line"
    }
  }
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $report -> reported]
      || ![regexp -line {^Total power\s*:\s*(\S+) W} $report -> psm_watts]} {
    error "psm on $name printed no IR report"
  }
  if {abs($psm_watts - $total) > 0.01 * $total} {
    error "psm on $name took $psm_watts W, the table $total W"
  }

  # Worst instance terminal from the voltage file, which has more digits than the report
  set file [open $output/$name.voltage.csv]
  set header [gets $file]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "$output/$name.voltage.csv: header '$header' is not psm's"
  }
  set worst -1.0
  set rows 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$output/$name.voltage.csv: '$line' is no terminal row"
    }
    incr rows
    set drop [expr {$kind eq "power" ? $supply_volts - [lindex $fields 5] : [lindex $fields 5]}]
    if {$drop > $worst} {
      set worst $drop
      set place "[lindex $fields 0] at [lindex $fields 3], [lindex $fields 4]"
    }
  }
  close $file
  if {$rows < [dict size $given]} {
    error "$output/$name.voltage.csv has $rows terminals for [dict size $given] instances"
  }
  # psm's report has three digits and may find a grid node worse than any terminal, so the larger counts
  set drop_mv [expr {1e3 * max($worst, $reported)}]
  puts $summary [format "%s_drop_mv %.3f\n%s_worst %s" $name $drop_mv $name $place]
  verdict $name/drop [expr {$drop_mv <= $limit_mv}] [format "%.2f mV worst at %.2f times the virus power, limit %.1f mV, %s" \
    $drop_mv $scale $limit_mv $place]
}
close $summary

if {$failures} {
  puts "ir_virus: $failures failed"
  exit 1
}
puts "ir_virus: every item passed"
