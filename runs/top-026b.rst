Trial top-026b: port gates balanced to the register mean, at the tree stage
============================================================================

What ran
--------

Run 026's ``3_place.odb`` was copied to a scratch folder and its tree stage run again at 3 threads
with a changed ``flow/scripts/clock_balance_top.tcl`` (``runs/top-026b.patch``, made with ``git
format-patch`` on the trial's branch, and applied with ``git apply``). The unchanged script
reproduced run 026's tree stage exactly (setup -8.33 ps, hold +3.10 ps, 8,216 hold buffers).
Global and detailed routing, extraction and sign-off were not run on the changed tree.

Cause
-----

Sign-off holds every register on a port path within 55.5 ps of the mean clock arrival of all clk
registers at each corner, and its port registers include those behind the scan flop's inverter at
QN (``out_data``, ``pt_out``). The clock balance found port registers through buffers only, so it
never saw the packer's output gate (``u_rans/u_packer/u_out_gate``, 256 ``out_data`` registers) as
a port gate, and it moves only gates that come more than 30 ps late, while that gate was early. In
run 025 the register tree came out about 50 ps late, and ``out_data`` was left up to 59.0 ps ahead
of the mean at SS.

Change
------

After the lanes and SRAMs are hung, each gate with port registers, found through buffers or
inverters, moves to the tree net that brings its port registers' mean nearest the register mean,
in either direction, when they stand more than 15 ps from it (log lines FLW-0975 and FLW-0976).

Result
------

Clock arrivals midway between early and late, placement parasitics, over the 960 registers on port
paths of clk, against the mean of all 10,366 clk registers:

==========================================  ==================  ==================
item                                        run 026 tree        trial top-026b
==========================================  ==================  ==================
port registers at SS                        -45.6 to +54.1 ps   -24.8 to +52.7 ps
``out_data`` at SS                          -29.0 to -4.3 ps    -13.2 to +11.6 ps
port registers at FF                        -30.8 to +40.3 ps   -19.0 to +39.4 ps
gates moved                                 14                  18
setup, hold at the end of the stage         -8.33, +3.10 ps     -8.33, +3.10 ps
hold endpoints before repair                2,491               2,572
hold buffers added in the stage             8,216               7,880
==========================================  ==================  ==================

The gates moved are ``u_out_gate`` (-20.5 to -3.2 ps in the balance's own measure), the packer's
write gate (-33.1 to -4.0), the ``g_half[1]`` fields gate (-69.9 to -47.1, still the earliest, since
no net in reach brings it further) and ``u_prop`` ``g_gain[2]`` row 2 (-37.7 to +17.8, past the
15 ps aim). The late end, ``pt_out[281]`` on a split leaf, is unchanged. Run 026's own global-route
database puts its port registers at -36.8 to +36.2 ps at SS, so run 026 itself is not expected to
miss the way run 025 did. Not taken into run 026, which had passed its tree stage; it needs a run
through routing and sign-off before it goes on main.
