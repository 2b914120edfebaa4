# Finish: fill, supplies, the final database, DEF, netlists and SDC, and the GDS by KLayout
source $::env(FLOW_DIR)/common.tcl

read_views
read_db $build/eco2.odb
set ::clock_tree_built 1
read_mode_sdc func

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
check_macros
foreach kind {power ground} {
  check_power_grid -net $supply($kind)
}

# Views, each written aside and renamed, so that a failed stage leaves none half written
save final
foreach {command file} [list \
  [list write_def] final.def \
  [list write_verilog -remove_cells $fill_cells] final.v \
  [list write_verilog -include_pwr_gnd -remove_cells $fill_cells] final_supplies.v \
  [list write_sdc -no_timestamp] final.sdc] {
  {*}$command $build/$file.partial
  file rename -force $build/$file.partial $build/$file
}

# GDS from the DEF, with the cells' and the SRAM's layouts from the kit
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_master.gds]
exec klayout -zz -rd design_def=$build/final.def -rd out_gds=$build/final.gds.partial -rd top=$design_top \
  -rd tech=$platform_dir/sg13g2.lyt -rd layer_map=$platform_dir/sg13g2.map -rd lefs=[join [list $tech_lef $cell_lef $sram_lef] ,] \
  -rd cells=[join $cell_gds ,] -rd empty=$gds_empty_cells -r scripts/stream_gds.py >@ stdout 2>@ stderr
file rename -force $build/final.gds.partial $build/final.gds
