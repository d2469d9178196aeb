include = "signoff/trc_mac_lane.limits.toml"
design = "designs/trc_mac_lane.json"

[files]
synth = "build/lane/results/asap7/trc_mac_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/trc_mac_lane/base/6_final.odb"
gds = "build/lane/results/asap7/trc_mac_lane/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trc_mac_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trc_mac_lane.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["op_a", "op_b"]        # from the crossbar's flops in the top
modes = ["func", "shift"]
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["product"]             # into the return-path adder of the top
modes = ["func", "shift"]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flops are swapped for scan flops after floorplan and stitched into one chain after global placement"
