set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK clk
set period [dict get {func 1111 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN MODE
# The flow reads this file without SIGNOFF_MODE and leaves scan_en free, so that repair sees the shift paths too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is high only while shifting, so each sign-off mode holds it at its own value
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# OUTSIDE DRIVERS AND LOADS
# Views for the top are written without drivers and loads, because write_timing_model would count the
# driver into every arc, and the top adds its own wire and pin load to the output arcs (with the 4 fF
# inside them, runs top-020 and top-021 read every output arc 11.8 ps late at SS).
set inputs [get_ports {op_a[*] op_b[*] scan_en scan_in}]
set outputs [get_ports {product[*] scan_out}]
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
  set_load 4 $outputs
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operands from the crossbar's flops in the top
set_input_delay {*}$outside -max 600 [get_ports {op_a[*] op_b[*]}]
set_input_delay {*}$outside -min 0 [get_ports {op_a[*] op_b[*]}]

# Product into the return-path adder of the top
set_output_delay {*}$outside -max 750 [get_ports {product[*]}]
set_output_delay {*}$outside -min 0 [get_ports {product[*]}]

# Scan ports at 40% of the period
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
