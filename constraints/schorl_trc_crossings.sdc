# ASYNCHRONOUS RESETS
# rst_n and presetn are asynchronous and each enters only through its own synchronizer, so the wire to
# the first stage is bounded to one core period in place of a budget, and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk AND pclk
# The clocks are asynchronous. Every path between them ends on a synchronizer's first stage or on a register
# that a synchronized request or acknowledge enables while the data are held, so the wire is bounded to one
# core period and hold is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The same bound and reason in the other direction
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
