# Synthesis: flat, mapped at the slow corner
yosys -import
source $::env(FLOW_DIR)/setup.tcl
foreach extra [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : {}}] {
  source $extra
}
set out $::env(BUILD_DIR)

# cells and SRAM as black boxes
read_liberty -lib $cell_lib(slow)
read_liberty -lib $sram_lib(slow)

set parameters [concat {*}[lmap parameter $design_parameters {list -G $parameter}]]
read_slang --top $design_top {*}$parameters --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Generic synthesis, fast adders and Booth multipliers: the steps of Yosys's synth script, with two changes so that
# every register of the RTL keeps its own flop and name. FSM extraction is left out, since it recoded counters, and
# every opt runs with -keepdc, so that opt_merge does not merge flops that share their inputs (the BIST collars'
# pipelines, the lanes' valids, sign-extended accumulator bits): the layout then keeps a flop where the RTL has one.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
opt -purge -keepdc

# flops keep their register names
splitnets
yosys rename -wire t:*DFF*

# flops, then logic for delay
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt -keepdc
setundef -zero
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib(slow) {*}$dont_use_args -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# cell counts
tee -q -o $out/synth_stat.txt stat -liberty $cell_lib(slow) -liberty $sram_lib(slow)
proc count {pattern} {
  return [lindex [tee -q -s result.string select -count $pattern] 0]
}
set all [count t:*]
set buffers [count t:sg13g2_buf_*]
set ties [expr {[count t:sg13g2_tiehi] + [count t:sg13g2_tielo]}]
set report [open $out/synth_cells.txt w]
puts $report "all_cells $all"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "logic_cells [expr {$all - $buffers - $ties}]"
puts $report "flops [count t:sg13g2_df*]"
puts $report "clock_gates [count t:sg13g2_slgcp_1]"
puts $report "srams [count t:$sram_master]"
close $report
