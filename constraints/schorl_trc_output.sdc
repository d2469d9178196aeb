# COMPRESSED OUTPUT, EAST
set output_budget [dict get {func 550 shift 4000} $mode]
set output_ports [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_edge -max $output_budget $output_ports
set_output_delay {*}$core_edge -min 0 $output_ports
set_input_delay {*}$core_edge -max $output_budget [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]
