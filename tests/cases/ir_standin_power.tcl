# Stand-in per-instance power for exercising the IR scripts before the virus run exists: OpenSTA's default
# activity on a placed or routed database, typical corner, in the column layout of the sign-off power table
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "build/flow/place.odb"}]
set output [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "build/ir/standin_instances.tsv"}]
source flow/setup.tcl
set_thread_count 2

read_liberty $cell_lib(typical)
read_liberty $sram_lib(typical)
read_db $database
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir [file dirname $output]
set table [open $output.partial w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $power 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
file rename -force $output.partial $output
puts [format "stand-in power: %.2f mW over %d instances in %s" [expr {$total * 1e3}] [llength [sta::network_leaf_instances]] $output]
