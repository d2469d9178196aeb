# LIBRARIES AT SS
set platform /opt/orfs/flow/platforms/asap7
foreach library [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] \
                        [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*]] {
  read_liberty $library
}
read_liberty $::env(LANE_VIEWS)/trc_mac_lane_slow.lib
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(PLACED_ODB)

set ::env(TOP_CONSTRAINTS) constraints
read_sdc constraints/schorl_trc.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
