# Placed design against another mode's constraints: names, coverage and slack at the slow corner
source $::env(FLOW_DIR)/common.tcl
set mode $::env(MODE)

read_views
read_db $build/place.odb
read_mode_sdc $mode
source $platform_dir/setRC.tcl
estimate_parasitics -placement
check_constrained $mode

report_checks -path_delay max -group_path_count 3 -digits 3 > $build/place_timing_$mode.txt
set figures [format "%s_wns_ns %.3f\n%s_tns_ns %.3f\n" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  $mode [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts -nonewline $figures
set out [open $build/place_figures_$mode.txt w]
puts -nonewline $out $figures
close $out
