# Sign-off configuration of diveq; the specification's limits come from the locked file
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

# Outline fixed at RTL freeze: die 3156.00 x 1436.40 um, 52% utilization of run 09's placed cells and SRAMs at 2.2:1
[[goal]]
figure = "die_area_um2"
max = 4533279
