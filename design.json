{
 "top": "diveq",
 "files": [
  "rtl/acquisition.sv",
  "rtl/clock_gate.sv",
  "rtl/combiner.sv",
  "rtl/delay_line.sv",
  "rtl/fir_lane.sv",
  "rtl/histogram.sv",
  "rtl/jtag_tap.sv",
  "rtl/mbist_collar.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/phase_tracker.sv",
  "rtl/prefix_adder.sv",
  "rtl/radius_error.sv",
  "rtl/register_bank.sv",
  "rtl/register_bridge.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_monitor.sv",
  "rtl/ring_table.sv",
  "rtl/rotator.sv",
  "rtl/sample_input.sv",
  "rtl/sine_table.sv",
  "rtl/slicer.sv",
  "rtl/sram_256x32.sv",
  "rtl/sync_2ff.sv",
  "rtl/tap_bank_ctrl.sv",
  "rtl/tap_registers.sv",
  "rtl/update_lane.sv",
  "rtl/diveq.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_dsp",
   "period_ns": 7.2727,
   "target_ns": 7.2727
  },
  {
   "port": "clk_reg",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "tck",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_dsp_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_tap_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "diveq_tb",
  "files": [
   "tb/diveq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=virus",
   "+test=weak",
   "+test=phase_step",
   "+test=fade",
   "+test=complement,cadence",
   "+test=rail",
   "+test=registers",
   "+test=pause",
   "+test=bist +stuck_cell=u_hist_b1:6b:31:0",
   "+test=resets",
   "+test=port_reset,bist_reset,snap_bist"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/diveq_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_symbol",
  "claimed": 12
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A thesis on SRAM built-in self-test over JTAG (memory BIST reference)"
  ]
 }
}