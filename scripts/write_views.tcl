# Hand-off views of the final database at one corner: SPEF and timing model, and at typical the abstract and netlists
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUT)
source scripts/corner_spef.tcl

proc publish {file} {
  file rename -force $file.partial $file
}

# Only this corner's Liberty is loaded, because with several corners in one session the model of one corner takes
# clock-to-output delays of another.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_liberty -corner $corner $sram_lib($corner)
read_db $::env(VIEWS_DB)

# Parasitics with this corner's capacitance scale, written as the corner's SPEF and read back for the model
extract_corner_spef $views/spef/diveq.spef $corner

# Timing model from the functional constraints without the port drivers: write_timing_model counts an input's
# driving cell into every arc of that input, the clock inputs' too, and the chip brings its own drivers.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_mode_sdc func
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
write_timing_model -library_name diveq_$corner -cell_name diveq $views/lib/diveq_$corner.lib.partial
publish $views/lib/diveq_$corner.lib

# abstract: pins as placed, every routing layer that the block uses blocked whole, TopMetal2 left free
if {$corner eq "typical"} {
  set block [ord::get_db_block]
  foreach clock {clk_dsp clk_reg tck} {
    [$block findBTerm $clock] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $views/diveq.lef.partial

  # write_abstract_lef gives the pins no antenna areas, so a chip's antenna check would see no gate behind an input.
  # Each pin gets the gate area of the cell inputs on its net and the diffusion area of its driver, from the cell LEF.
  set in [open $cell_lef]
  set master ""
  set pin ""
  foreach line [split [read $in] \n] {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind value] && ![info exists antenna($kind,$master,$pin)]} {
      set antenna($kind,$master,$pin) $value
    }
  }
  close $in
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set total(GATE) 0.0
    set total(DIFF) 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[$iterm getInst] getMaster]
      set key "[$key getName],[[$iterm getMTerm] getName]"
      foreach kind {GATE DIFF} {
        if {[info exists antenna($kind,$key)]} {
          set total($kind) [expr {$total($kind) + $antenna($kind,$key)}]
        }
      }
    }
    set lines {}
    if {$total(GATE) > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $total(GATE)]
    }
    if {$total(DIFF) > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f ;" $total(DIFF)]
    }
    set pin_antenna([$bterm getName]) $lines
  }
  set in [open $views/diveq.lef.partial]
  set text [split [read $in] \n]
  close $in
  set out [open $views/diveq.lef.partial w]
  set pin ""
  foreach line $text {
    regexp {^  PIN (\S+)} $line -> pin
    puts $out $line
    if {[regexp {^    USE } $line] && [info exists pin_antenna($pin)]} {
      foreach extra $pin_antenna($pin) {
        puts $out $extra
      }
    }
  }
  close $out
  publish $views/diveq.lef
}

# netlists without fill
if {$corner eq "typical"} {
  write_verilog -remove_cells $fill_cells $views/diveq.v.partial
  publish $views/diveq.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/diveq_supplies.v.partial
  publish $views/diveq_supplies.v
}
