# Physical flow settings for diveq, by stage

# floorplan: core fixed at RTL freeze, 52% of the placed cells and SRAMs at 2.2:1 (run 09)
set core_size {3115.68 1391.04}
set target_utilization 0.52
set aspect_ratio 2.2
set site CoreSite
set channel_width 60

# floorplan: room for the ring between core and die
set core_margin 20.16

# floorplan: SRAM rows, west to east
set sram_row(north) {u_tapbank_a0 u_tapbank_a1 u_hist_a0 u_hist_a1 u_hist_s0}
set sram_row(south) {u_tapbank_b0 u_tapbank_b1 u_hist_b0 u_hist_b1 u_hist_s1}
set sram_orientation(north) R0
set sram_orientation(south) MX
set sram_halo 4.8

# floorplan: pins
set pin_layer(vertical) Metal2
set pin_layer(horizontal) Metal3
set pins(west) {smp_*}
set pins(east) {sym_*}
set pins(north) {tck rst_tap_n tap_* clk_reg rst_reg_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata*}
set pins(south) {rst_dsp_n test_mode scan_en scan_in* scan_out*}
set clock_pin(clk_dsp) {south u_tapbank_b1 u_hist_b0}

# floorplan: routing
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set track_pitch {0.48 0.42}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# scan
set scan_chains 8

# power grid: widths, pitches and spacings in um
set supply(power) VDD
set supply(ground) VSS
set ring_width {4.0 4.0}
set ring_spacing 2.0
set ring_offset 1.0
set followpin_width 0.44
set top_strap {6.0 18.0 48.0}
set stack_columns 6
set metal5_strap {2.0 37.8}
set row_strap {2.8 7.56}
set supply_pins(north) {1/6 1/2 5/6}
set supply_pins(south) {1/3 2/3}
set supply_pin_layer TopMetal1
set supply_pin_width 56.0
set supply_pin_gap 4.0
set unslotted_width 30.0

# placement
set place_density 0.60
set repair_moves unbuffer,sizeup,swap,clone,split
set max_wire_length 300
set channel_mouth 20
set utilization_ceiling 0.65
set wns_target -0.36

# spares: a 16 by 6 grid over the logic band, 195 by 191 um a cluster. Ten spares a cluster make 960, 1.0% of the
# 96,158 logic cells of synthesis. The flop is sdfrbp_1 for its Q_N, which saves a fix an inverter.
set spare_prefix spare_
set spare_grid {16 6}
set spare_cluster {sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2
  sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_sdfrbp_1}
set spare_clock clk_dsp
set spare_high_pins {RESET_B}
set spare_tie_fanout 8
set spare_cluster_width 24

# Repair margins. Run 11 lost up to 0.29 ns of setup on datapath registers from the repaired placement (+0.004 ns)
# and tree (-0.025 ns) to sign-off's extracted timing (-0.287 ns), so placement and the tree repair setup to 0.3 ns
# beyond the clock. Global route reads 0.25 to 0.43 ns worse than extraction (runs 11, 14 and 17), and repairs to the
# block's setup target of +0.1 ns, as the ECO rounds do on the extracted wires. Slew and capacitance are repaired 20
# and 25% inside the kit's limits, since run 11's extracted nets broke them where placement estimates did not
# (3.16 ns on clock-gate enables, 77 fF on SRAM outputs).
set setup_margin(place) 0.3
set setup_margin(cts) 0.3
set setup_margin(route) 0.1
set design_margins {-slew_margin 20 -cap_margin 25}

# clock tree: each clock gate copied once for every group of eight registers, so that the gates sit at the leaves
set clock_gate_cell sg13g2_slgcp_1
set gate_group 8
# clock tree: a gate's copies share its enable, and one buffer in the middle of the copies drives their GATE pins
set enable_buffer sg13g2_buf_8

# clock tree: leaves of eight (the fanout limit), large buffers on the upper levels
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set leaf_cluster {8 60}
set gate_cluster {8 100}
set tree_buffer_distance 350

# clock tree: clk_dsp trunk from its pin, a large buffer every 350 um
set trunk_clock clk_dsp
set trunk_buffer sg13g2_buf_16
set trunk_spacing 350
set trunk_inset 4.0

# clock tree: timing repair at both corners
set repair_corners {slow fast}
set setup_repair_tns 100
set hold_margin 0.05

# global route: IHP's adjustments, lighter above Metal3; diodes at the SRAM pins and on long nets
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_iterations 3
set antenna_ratio_margin 30

# detailed route: one more round of diodes and routing for antennas that the router leaves
set droute_iterations 64
set droute_antenna_rounds 1

# ECO on the routed database: sign-off's extraction, setup to the block's target of +0.1 ns, hold to 0.03 ns
set setup_margin(eco) 0.1
set eco_hold_margin 0.03

# finish: plain fill cells, since IHP's decap cells break M1.b
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set gds_empty_cells {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
