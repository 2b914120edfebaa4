# Floorplan: outline, rows, tracks, SRAMs and pins
source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $build/synth.v
link_design $design_top
read_mode_sdc func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

# SRAMs by query
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# Outline fixed at RTL freeze: the core that holds the placed cells and SRAMs at the target utilization and aspect
# ratio, with the ring margins around it in whole sites and rows
set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set mx [expr {ceil($core_margin / $site_width) * $site_width}]
set my [expr {ceil($core_margin / $row_height) * $row_height}]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $mx}]
set die_height [expr {$core_height + 2 * $my}]
puts [format "outline: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, synthesized utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100 * ($sram_area + $logic_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]] -site $site

# Tracks on the cells' grid
lassign $track_pitch x_pitch y_pitch
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
set_layers

# SRAM rows, flush with the core edge, channels between them
set core [$block getCoreArea]
lassign [lmap edge {xMin yMin xMax yMax} {um [$core $edge]}] core_left core_bottom core_right core_top
set count [llength $sram_row(north)]
set row_width [expr {$count * $sram_width + ($count - 1) * $channel_width}]
set west_end [snap [expr {($core_width - $row_width) / 2}] $site_width]
foreach side {north south} {
  set y [expr {$side eq "north" ? $core_top - $sram_height : $core_bottom}]
  set x [expr {$core_left + $west_end}]
  foreach name $sram_row($side) {
    set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] "$name.*"]
    if {[llength $found] != 1} {
      error "SRAM $name: [llength $found] macros match"
    }
    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $sram_orientation($side) -exact
    [$block findInst [lindex $found 0]] setPlacementStatus FIRM
    set x [expr {$x + $sram_width + $channel_width}]
  }
}
check_macros
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Ties, one per load
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Channels between the SRAMs of a row, west to east
proc channels {side} {
  global block sram_row srams
  set spans {}
  set previous {}
  foreach name $sram_row($side) {
    set box [[$block findInst [lsearch -inline -glob [lmap inst $srams {$inst getName}] "$name.*"]] getBBox]
    if {[llength $previous]} {
      lappend spans [list [um [lindex $previous 1]] [um [$box xMin]] [lindex $previous 0] $name]
    }
    set previous [list $name [$box xMax]]
  }
  return $spans
}

# Ports matching the patterns, in the order given
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Each edge's ports spread over its channels in order, a few tracks clear of the SRAMs
set pin_inset 6.0
foreach {side edge} {north top south bottom} {
  set names [ports $pins($side)]
  set spans [channels $side]
  set share [expr {int(ceil(double([llength $names]) / [llength $spans]))}]
  foreach span $spans {
    lassign $span x0 x1
    set chunk [lrange $names 0 [expr {$share - 1}]]
    set names [lrange $names $share end]
    if {[llength $chunk]} {
      set_io_pin_constraint -pin_names $chunk -region [format %s:%.2f-%.2f $edge [expr {$x0 + $pin_inset}] [expr {$x1 - $pin_inset}]]
    }
  }
}

# clk_dsp in the middle of its own south channel
foreach clock [array names clock_pin] {
  lassign $clock_pin($clock) side west east
  foreach span [channels $side] {
    lassign $span x0 x1 left right
    if {$left eq $west && $right eq $east} {
      set middle [expr {($x0 + $x1) / 2}]
      set_io_pin_constraint -pin_names $clock -region [format %s:%.2f-%.2f [expr {$side eq "north" ? "top" : "bottom"}] [expr {$middle - 2}] [expr {$middle + 2}]]
    }
  }
}

# Samples in on the west and symbols out on the east, both over the middle band
set band_bottom [expr {$core_bottom + $sram_height + $sram_halo}]
set band_top [expr {$core_top - $sram_height - $sram_halo}]
set_io_pin_constraint -pin_names [ports $pins(west)] -region [format left:%.2f-%.2f $band_bottom $band_top]
set_io_pin_constraint -pin_names [ports $pins(east)] -region [format right:%.2f-%.2f $band_bottom $band_top]

place_pins -hor_layers $pin_layer(horizontal) -ver_layers $pin_layer(vertical)

save floorplan
