# One mode's constraints written out for the chip, with the port budgets resolved on the final layout
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(VIEWS_THREADS)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_OUT)

# The reference register of each port budget is chosen at the slow corner, where setup is signed off.
read_views
read_db $::env(VIEWS_DB)
read_spef $views/spef/diveq_slow.spef

set ::clock_tree_built 1
read_mode_sdc $mode
write_sdc -no_timestamp -digits 4 $views/sdc/diveq_$mode.sdc.partial
file rename -force $views/sdc/diveq_$mode.sdc.partial $views/sdc/diveq_$mode.sdc
