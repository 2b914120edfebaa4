# Scan flops in place of plain flops; the chains are stitched later
source $::env(FLOW_DIR)/common.tcl

read_views
read_db $build/floorplan.odb
read_mode_sdc func

# IHP's scan_replace crashes once the power grid exists, so it runs here
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "scan: $scan scan flops, $plain plain flops"
if {$plain} {
  error "$plain flops have no scan twin"
}

save scan
