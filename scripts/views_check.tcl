# The abstract and one corner's timing model read back as a chip reads them, with a small top around diveq
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUT)
set figures_file $::env(VIEWS_FIGURES)
set faults 0

proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::faults
}

# views present
set required [list diveq.gds diveq.lef diveq.v diveq_supplies.v lib/diveq_$corner.lib spef/diveq_$corner.spef]
foreach mode {func shift mbist} {
  lappend required sdc/diveq_$mode.sdc
}
foreach file $required {
  if {![file exists $views/$file] || [file size $views/$file] == 0} {
    fail files "$views/$file is missing or empty"
  }
}
if {$faults} {
  error "views_check: $faults views missing"
}

# Parasitics: each corner's SPEF must carry that corner's capacitance scale in its unit, as sign-off times it
source scripts/corner_spef.tcl
set spef $views/spef/diveq_$corner.spef
set in [open $spef]
set unit ""
for {set count 0} {$count < 50 && [gets $in line] >= 0} {incr count} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value scale_unit]} {
    set unit "$value $scale_unit"
    break
  }
}
close $in
if {$unit eq ""} {
  fail spef/$corner/unit "no *C_UNIT in the head of $spef"
} elseif {![string is double -strict $value] || $scale_unit ne "PF"} {
  fail spef/$corner/unit "unparsed *C_UNIT $unit in $spef"
} else {
  puts "spef: $corner *C_UNIT $unit, corner scale $capacitance_scale($corner)"
  if {abs($value - $capacitance_scale($corner)) > 1e-6} {
    fail spef/$corner/unit "capacitance unit $unit, the $corner corner needs $capacitance_scale($corner) PF"
  }
}

# abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/diveq.lef
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster diveq]
if {$master eq "NULL"} {
  error "views_check: $views/diveq.lef holds no macro diveq"
}
if {[$master getType] ne "BLOCK"} {
  fail lef/class "diveq is [$master getType], not BLOCK"
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "lef: diveq %.2f x %.2f um, %d pins" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength [$master getMTerms]]]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Side of a box on the outline, or none
proc side_of {box} {
  global width height
  if {[$box yMax] == $height} { return north }
  if {[$box yMin] == 0} { return south }
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $width} { return east }
  return none
}

proc expected_side {name} {
  global pins clock_pin
  if {[info exists clock_pin($name)]} {
    return [lindex $clock_pin($name) 0]
  }
  foreach side {west east north south} {
    foreach pattern $pins($side) {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return unknown
}

# signal pins on their edges
set signal_pins {}
set taps {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fail lef/pins "$name has no shape"
    continue
  }
  if {$type in {POWER GROUND}} {
    foreach box $boxes {
      lappend taps [list $name $type $box]
    }
    continue
  }
  lappend signal_pins $name
  set wanted [expected_side $name]
  foreach box $boxes {
    set side [side_of $box]
    if {$side ne $wanted} {
      fail lef/pins/$name "on the $side edge, expected $wanted"
    }
    if {[[$box getTechLayer] getName] ni {Metal2 Metal3}} {
      fail lef/pins/$name "on [[$box getTechLayer] getName]"
    }
  }
}
puts "lef: [llength $signal_pins] signal pins on their edges checked"

# Supply taps: five a rail on TopMetal1, three on the north edge and two on the south, each centre within 1% of the
# width of its place, with VDD to the west of VSS
foreach kind {power ground} type {POWER GROUND} {
  set net $supply($kind)
  set found {}
  foreach tap $taps {
    lassign $tap name tap_type box
    if {$tap_type ne $type} continue
    if {$name ne $net} {
      fail lef/taps/$name "supply pin of unexpected name"
    }
    if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
      fail lef/taps/$net "tap on [[$box getTechLayer] getName], not $supply_pin_layer"
    }
    lappend found $box
  }
  foreach side {north south} {
    set boxes [lmap box $found {expr {[side_of $box] eq $side ? $box : [continue]}}]
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    if {[llength $boxes] != [llength $supply_pins($side)]} {
      fail lef/taps/$net/$side "[llength $boxes] taps on the $side edge, expected [llength $supply_pins($side)]"
      continue
    }
    foreach box $boxes fraction $supply_pins($side) {
      set place [expr {$width * [expr "1.0 * $fraction"]}]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set offset [expr {$centre - $place}]
      puts [format "tap: %s %s %s at %.2f to %.2f um, %.2f um wide, centre %+.2f um from its place" $net $side \
        $fraction [um [$box xMin]] [um [$box xMax]] [um [$box getDX]] [um $offset]]
      if {abs($offset) > 0.01 * $width} {
        fail lef/taps/$net/$side/$fraction "centre [format %.2f [um $offset]] um from its place"
      }
      if {($kind eq "power") != ($offset < 0)} {
        fail lef/taps/$net/$side/$fraction "on the wrong side of its place"
      }
      if {abs([um [$box getDX]] - $supply_pin_width) > 0.005} {
        puts [format "note: %s tap %.2f um wide, the flow's settings give %.2f um" $net [um [$box getDX]] $supply_pin_width]
      }
    }
  }
  set stray [lmap box $found {expr {[side_of $box] in {north south} ? [continue] : $box}}]
  if {[llength $stray]} {
    fail lef/taps/$net "[llength $stray] taps off the north and south edges"
  }
}

# Obstructions: every layer from Metal1 to TopMetal1 blocked over the whole outline, TopMetal2 free
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend blocked [$layer getName] $box
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set covered 0
  if {[dict exists $blocked $layer]} {
    foreach box [dict get $blocked $layer] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    fail lef/obstruction/$layer "not blocked over the whole outline"
  }
}
if {[dict exists $blocked TopMetal2]} {
  fail lef/obstruction/TopMetal2 "blocked, but TopMetal2 belongs to the chip"
}
foreach tap $taps {
  if {[[[lindex $tap 2] getTechLayer] getName] eq "TopMetal2"} {
    fail lef/obstruction/TopMetal2 "a supply pin on TopMetal2"
  }
}

# model: the corner in its header must be the cells' own
proc header_value {file key} {
  set in [open $file]
  set text [read $in 20000]
  close $in
  if {![regexp -line "^\\s*$key\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $text -> value]} {
    error "views_check: no $key in the head of $file"
  }
  return $value
}
set model_lib $views/lib/diveq_$corner.lib
foreach key {nom_voltage nom_temperature} {
  set model_value [header_value $model_lib $key]
  set cell_value [header_value $cell_lib($corner) $key]
  puts "model: $key $model_value, cells $cell_value"
  if {abs($model_value - $cell_value) > 1e-6} {
    fail lib/$corner/$key "$model_value in the model, $cell_value in the $corner cells"
  }
}
read_liberty $cell_lib($corner)
read_liberty $model_lib
set model_cell [get_lib_cells -quiet diveq_$corner/diveq]
if {$model_cell eq ""} {
  error "views_check: $model_lib holds no cell diveq in library diveq_$corner"
}

# The model's pins must be the abstract's
# get_lib_pins lists each bus beside its bits
set names [lmap port [get_lib_pins diveq_$corner/diveq/*] {get_name $port}]
set lib_pins {}
foreach name $names {
  if {$name in {VDD VSS} || [lsearch -glob $names "$name\\\[*"] >= 0} continue
  lappend lib_pins $name
}
foreach name $signal_pins {
  if {$name ni $lib_pins} {
    fail lib/$corner/pins "$name is in the abstract, not in the model"
  }
}
foreach name $lib_pins {
  if {$name ni $signal_pins} {
    fail lib/$corner/pins "$name is in the model, not in the abstract"
  }
}

# one input and one output of the model, timed from the top
read_verilog tests/cases/views_top.v
link_design views_top
read_sdc tests/cases/views_top.sdc
# A later search frees the paths of the one before, so each figure is taken at once.
set period [get_property [get_clocks clk_dsp] period]
proc path_figure {method args} {
  set path_end [find_timing_paths {*}$args]
  if {$path_end eq ""} {
    error "views_check: the model has no arc for $args"
  }
  return [sta::time_sta_ui [$path_end $method]]
}
set setup [expr {$period - [path_figure slack -from [get_ports {smp_a_i[0]}] -path_delay max]}]
set hold [expr {-[path_figure slack -from [get_ports {smp_a_i[0]}] -path_delay min]}]
set output [path_figure data_arrival_time -to [get_ports {sym_i[0]}] -path_delay max]
set figures [format "model %s setup_ns %.4f hold_ns %.4f clock_to_output_ns %.4f" $corner $setup $hold $output]
puts $figures
set out [open $figures_file w]
puts $out $figures
close $out

if {$faults} {
  error "views_check: $faults faults in the abstract or the $corner model"
}
puts "views_check: abstract and $corner model read back"
