# CLUSTER INPUT, WEST
set cluster_budget [dict get {func 400 shift 4000} $mode]
set cluster_inputs [get_ports {cl_valid cl_data[*]}]
set_input_delay {*}$core_edge -max $cluster_budget $cluster_inputs
set_input_delay {*}$core_edge -min 0 $cluster_inputs
set_output_delay {*}$core_edge -max $cluster_budget [get_ports cl_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cl_ready]
