# PASS-THROUGH, NORTH TO SOUTH
# The stream has exactly two stations, so the input budget covers the wire into station 1 and the output
# budget the wire out of station 2.
set passthru_budget [dict get {func 600 shift 4000} $mode]
set_input_delay {*}$core_edge -max $passthru_budget [get_ports {pt_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$core_edge -max $passthru_budget [get_ports {pt_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {pt_out[*]}]
