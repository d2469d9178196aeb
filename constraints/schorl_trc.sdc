set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# The flow reads a copy of this file from its results folder, so it names the folder of the parts.
set constraints constraints
if {[info exists ::env(TOP_CONSTRAINTS)]} {
  set constraints $::env(TOP_CONSTRAINTS)
}

source $constraints/schorl_trc_clocks.sdc

# SCAN MODE
# Sign-off holds scan_en in each mode. The flow reads this file without SIGNOFF_MODE and leaves scan_en
# free, so that repair sees the shift paths as well as the functional ones.
if {[info exists ::env(SIGNOFF_MODE)] && $mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# OpenSTA turns off the CLK to GCLK arc of the ICG cell while its SE pin is held at 1, which would leave every
# register behind a clock gate without a clock in shift. The shift value is therefore held at the enables of
# the scan flops and the lanes, and scan_en stays timed into the gates' SE pins.
if {[info exists ::env(SIGNOFF_MODE)] && $mode eq "shift"} {
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
    -filter "lib_pin_name == SE"]
  lappend scan_enables {*}[get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == trc_mac_lane"] \
    -filter "lib_pin_name == scan_en"]
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] == 0 || [llength $gate_enables] == 0} {
    error "shift mode: no scan flop, lane or clock gate enable found"
  }
  # shift value on the enables
  set_case_analysis 1 $scan_enables

  # scan_en's pclk delay also reaches the gates, which are all on clk. In shift both clocks run at the
  # 10 ns shift period and the clk delay already times the gates, so the pclk view is bounded to one
  # shift period in place of the 1 ns bound between the clocks. Hold keeps the false path between them.
  set_max_delay -ignore_clock_latency $apb_period -from [get_clocks pclk] -through [get_ports scan_en] -to $gate_enables
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they carry twice the derate of the cells.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# OUTSIDE DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk rst_n presetn}]
set data_inputs [get_ports {cl_valid cl_data[*] out_ready pt_in[*] psel penable pwrite paddr[*] pwdata[*] scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

source $constraints/schorl_trc_cluster.sdc
source $constraints/schorl_trc_output.sdc
source $constraints/schorl_trc_passthru.sdc
source $constraints/schorl_trc_apb.sdc
source $constraints/schorl_trc_scan.sdc
source $constraints/schorl_trc_crossings.sdc
