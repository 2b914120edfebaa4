# Power of every instance under each run's activity, typical corner, on the final database and its parasitics
set database $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set output $::env(POWER_OUT)
set runs $::env(POWER_RUNS)
source flow/setup.tcl
set_thread_count 2

foreach input [list $database $spef $cell_lib(typical) $sram_lib(typical)] {
  if {![file exists $input]} {
    error "$input does not exist"
  }
}
foreach run $runs {
  if {![file exists $output/$run.flat.saif]} {
    error "$output/$run.flat.saif does not exist"
  }
}

read_liberty $cell_lib(typical)
read_liberty $sram_lib(typical)
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Every driver with a load must have its parasitics (the tree's dummy loads and unused inputs drive nothing)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count"
}
set loaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[string first / $name] >= 0} {
    set object [get_pins -quiet $name]
    set net [expr {$object eq "" ? "" : [get_nets -quiet -of_objects $object]}]
  } else {
    set object [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  if {$object eq ""} {
    error "unparsed line of report_parasitic_annotation: $line"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "no parasitics: $name"
    incr loaded
  }
}
puts "parasitics: $unannotated drivers unannotated, $loaded of them with a load"
if {$loaded > 0} {
  error "$loaded drivers with a load have no parasitics in $spef"
}

# Flops of the netlist, whose Q pins must take the simulation's activity
set flop_pins [get_pins -hierarchical */Q]
puts "flops [llength $flop_pins]"
if {[llength $flop_pins] == 0} {
  error "no flop with a Q pin in $database"
}

foreach run $runs {
  puts "run $run"
  read_saif -scope diveq $output/$run.flat.saif

  set taken 0
  foreach pin $flop_pins {
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr taken
    }
  }
  puts "annotated $run: $taken of [llength $flop_pins] flop outputs"
  if {$taken == 0} {
    error "$output/$run.flat.saif annotated no flop"
  }
  report_power

  set table [open $output/$run.instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  }
  close $table
}
puts "power_units finished"
