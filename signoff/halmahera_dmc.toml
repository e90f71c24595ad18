include = "signoff/halmahera_dmc.limits.toml"
design = "design.json"

[files]
synth = "build/halmahera_dmc/synth/synth.v"
odb = "build/halmahera_dmc/final/final.odb"
gds = "build/halmahera_dmc/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL ties scan_out low"

[[coverage.exclude]]
module = "dmc_regfile"
text = ["default:"]
reason = "the transfer state register holds only the nine encoded states and changes only through state_next, so no input reaches the default arm"

# The scan pins are idle in operation; in func they keep the scan budget of
# the test modes, measured against the core clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
