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
reason = "outside resets, each through its own synchronizer, whose first two stages are a plain two-flop synchronizer"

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
from = ["u_regfile/response_data_q*", "u_regfile/response_error_q*", "u_regfile/write_kept_q*"]
reason = "held by the core while the acknowledge is high, taken in pclk once the synchronized acknowledge is seen"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
  "cl_data[58]", "cl_data[59]", "cl_data[60]", "cl_data[61]", "cl_data[62]", "cl_data[63]",
  "cl_data[64]", "cl_data[65]", "cl_data[66]", "cl_data[67]", "cl_data[68]", "cl_data[69]",
  "cl_data[70]", "cl_data[71]", "cl_data[72]", "cl_data[73]", "cl_data[74]", "cl_data[75]",
  "cl_data[76]", "cl_data[77]", "cl_data[78]", "cl_data[79]", "cl_data[80]", "cl_data[81]",
  "cl_data[82]", "cl_data[83]", "cl_data[84]", "cl_data[85]", "cl_data[86]", "cl_data[87]",
  "cl_data[88]", "cl_data[89]", "cl_data[90]", "cl_data[91]", "cl_data[92]", "cl_data[93]",
  "cl_data[94]", "cl_data[95]", "cl_data[96]", "cl_data[97]", "cl_data[98]", "cl_data[99]",
  "cl_data[100]", "cl_data[101]", "cl_data[102]", "cl_data[103]", "cl_data[104]", "cl_data[105]",
  "cl_data[106]", "cl_data[107]", "cl_data[108]", "cl_data[109]", "cl_data[110]", "cl_data[111]",
  "cl_data[112]", "cl_data[113]", "cl_data[114]", "cl_data[115]", "cl_data[116]", "cl_data[117]",
  "cl_data[118]", "cl_data[119]", "cl_data[120]", "cl_data[121]", "cl_data[122]", "cl_data[123]",
  "cl_data[124]", "cl_data[125]", "cl_data[126]", "cl_data[127]"
]
reason = "bits 127:58 of the cluster word are reserved and ignored (interface, cluster input)"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the slave starts a transfer on psel in the setup phase and ends it with pready; APB puts the access phase exactly one pclk later, so penable carries nothing new"

# SYNTHESIS
[[retimed]]
registers = [
  "u_prop.pair_sum_q*",
  "u_prop.u_recip.u_scale_first.distance_q*",
  "u_prop.u_recip.u_scale_second.distance_q*"
]
reason = "Yosys names the bits of these unpacked register arrays by one running index (distance_q[0][6] is distance_q[1][0]), so they have no partner by name"

[[retimed]]
registers = ["u_rans.table_writing*"]
reason = "table_writing[0][1] and table_writing[1][1] always load the same value, so Yosys keeps one flip-flop for both, and pairing by name leaves the merged copy without a partner; these four are paired by behaviour"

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
