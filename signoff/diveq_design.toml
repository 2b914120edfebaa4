# Sign-off configuration of diveq shared by signoff/diveq.toml and signoff/diveq_extra_drc.toml; the specification's
# limits come from the locked file
include = "signoff/diveq.limits.toml"
design = "design.json"

# A flat block of about 130,000 cells: every tool gets four times the usual time
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# the kit's behaviour, with a stuck-at cell that the memory BIST run asks for
model = ["tb/sram_macro_model.sv"]

# In scan shift every port keeps the functional budget of its edge, so the shift mode is no easier than func
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "sym_*"
modes = ["shift"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 15

# scan ports, half of their chain's clock period each way
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 15

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL declares the ports only"

# The outline goal (die 3156.00 x 1436.40 um) is held by the locked limits file

# No register has a field above bit 23, so the top byte of every write is ignored
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the interface ignores bits 31:24 of reg_wdata: no register has a field above bit 23"

# Crossings between the three asynchronous clocks
[[crossing]]
scheme = "synchroniser"
from = ["bist_done", "bist_start", "bist_done_low", "u_register_bridge.dsp_ack", "u_register_bridge.request"]
reason = "the register port and the BIST start and done are four-phase handshakes, and the TAP returns done seen low to the controller; each flag passes through sync_2ff reset by the destination domain"

[[crossing]]
scheme = "reset"
from = ["rst_tap_n"]
to = ["u_reset_tap.stage"]
reason = "asserted asynchronously, released through reset_sync on tck"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_reg.stage"]
reason = "asserted asynchronously, released through reset_sync on clk_reg"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_reset_dsp.stage"]
reason = "asserted asynchronously, released through reset_sync on clk_dsp"

[[crossing]]
scheme = "reset"
from = ["u_register_bridge.dsp_ready"]
reason = "the DSP reset state, a flop that rises after rst_dsp_n is released and reaches clk_reg through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["acc_we", "acc_addr", "acc_wdata"]
reason = "held in clk_reg registers from before the request rises until the acknowledge is seen; the DSP side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_rdata"]
to = ["reg_rdata"]
reason = "loaded before the acknowledge rises and held while it is high; reg_rdata loads only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["bist_config"]
reason = "the BIST settings are held in tck registers while start is high; the controller loads them only after the synchronized start"

[[crossing]]
scheme = "qualified"
from = ["u_*.bist_fail", "u_*.fail_bits", "u_*.first_addr"]
to = ["u_jtag_tap.dr_shift"]
reason = "the BIST results do not change while done is high; the TAP captures them only after the synchronized done"
