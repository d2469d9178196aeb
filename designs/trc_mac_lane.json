{
  "top": "trc_mac_lane",
  "files": ["rtl/trc_mac_lane.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": null,
  "bench": {"top": "trc_mac_lane_tb", "files": ["tb/trc_mac_lane_tb.sv"], "inc": [], "data": [], "plusargs": []},
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/trc_mac_lane.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
