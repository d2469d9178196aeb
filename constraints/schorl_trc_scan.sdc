# SCAN ON clk
# Chains 0 to 15 shift on clk and chain 16 on pclk. Each port gets 40% of its clock's period.
set core_scan_budget [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# SCAN ON pclk
# scan_en also enables the pclk chain, so it carries a second delay on pclk.
set apb_scan_budget [expr {0.4 * $apb_period}]
set_input_delay {*}$apb_edge -max $apb_scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$apb_edge -min 0 [get_ports scan_en] -add_delay
set_input_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[16]}]

# FLOW ONLY
# Without SIGNOFF_MODE the flow leaves scan_en free with one delay on each clock. Its pclk delay would
# then be timed into clk flops and its clk delay into pclk flops, at the 1.1 ns spacing of the two
# clocks' edges. No mode has that path: sign-off holds scan_en constant in function, and in shift both
# clocks run at 100 MHz with scan_en settled for the whole shift.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]

  # The flow times clk at 900 MHz only. scan_en changes only while clk runs at the 10 ns shift period,
  # so its setup is checked nine core periods on, and its hold at the usual edge. Sign-off times it at
  # 10 ns in shift mode and holds it at 0 in function mode.
  set_multicycle_path -setup 9 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 8 -from [get_ports scan_en] -to [get_clocks clk]
}
