include = ["signoff/schorl_trc.limits.toml", "signoff/schorl_trc.power.toml"]
design = "designs/schorl_trc.json"
patience = 4

[files]
synth = "build/top/results/asap7/schorl_trc/base/1_2_yosys.v"
odb = "build/top/results/asap7/schorl_trc/base/6_final.odb"
gds = "build/top/results/asap7/schorl_trc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/schorl_trc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/schorl_trc.sdc"]

# MACROS
[[macro]]
name = "trc_mac_lane"
lef = "build/lane/views/trc_mac_lane.lef"
gds = "build/lane/views/trc_mac_lane.gds"
lib = { slow = "build/lane/views/trc_mac_lane_slow.lib", typical = "build/lane/views/trc_mac_lane_typical.lib", fast = "build/lane/views/trc_mac_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "while shifting, the synchronizers' scan muxes pass chain data as well as the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile/u_apb_if/request$*"]
reason = "APB request level into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile/acknowledge_q*"]
reason = "core acknowledge level back into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset/reset_out_n*"]
reason = "copy of the core reset into pclk, which ends an access that meets a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_regfile/u_apb_if/request_write*", "u_regfile/u_apb_if/request_address*", "u_regfile/u_apb_if/request_data*"]
reason = "held by APB while the request is high, captured in clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile/response_data_q*", "u_regfile/response_error_q*"]
reason = "held by the core while the acknowledge is high, taken in pclk once the synchronized acknowledge is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement; the RTL ties scan_out low"

# POWER
# The sources are generated with the floorplan into signoff/schorl_trc.power.toml.
[power]
mode = "func"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram7_64x256 = 4.0
