Trial top-022c: a second round of the routed ECO, on trial top-022b's database
===========================================================================

What ran
--------

After trial top-022b, the threshold swaps had to take the routed ECO from setup -91.7 ps and hold
-27.5 ps, and hold stayed at -13.7 ps. The ECO's repair had read setup -19.0 ps and hold +3.0 ps on
the global routes of its changed nets. Those routes were the only estimates left in its timing, so
the gap between the two lies in them.

The trial gave the ECO a second round, which repairs again on the first round's extracted wires. It
ran the second round of 04cd591's ``flow/scripts/eco_route_top.tcl`` (``ECO_ROUND=second``) on copies
of trial top-022b's routed ECO, its SPEF, its marker report and its list of routed nets, in a build
folder of its own, with 5 threads, and then the threshold swaps with 8 threads. The GDS and sign-off
were not run for it.

Result
------

=====================================  =======================  =======================
                                       first round (top-022b)   second round
=====================================  =======================  =======================
cells changed; nets touched            840; 1,672               74; 143
clock buffers for far sinks            5                        1
hold buffers inserted                  550                      52
estimate after repair, setup / hold    -19.0 / +3.0 ps          -27.4 / +3.1 ps
markers at the end                     1 after 12 iterations    1 after 12 iterations
session time                           not timed                39 min, 5 threads
extracted setup / hold                 -91.7 / -27.5 ps         -16.6 / -4.6 ps
slew pins over the limit (extracted)   9                        1
after the threshold swaps              +5.8 / -13.7 ps          +5.3 / +5.0 ps
cells swapped                          659                      525
=====================================  =======================  =======================

The round's repair left setup at -27.4 ps on its own estimate (``RSZ-0062``, many ``RSZ-0075`` on
u_prop drivers), and the swaps met it. The gap between estimate and extraction fell from 72.7 to 10.7
ps for setup and from 30.5 to 7.7 ps for hold, because only the round's own 143 nets were estimated.
The one marker is top-022b's, the M2 spacing at the pin of
``u_track_store/g_column[5].g_bank[1].u_sram`` at (156.2, 74.6) um. The router kept it through both
rounds.

Taken into the flow (04cd591). The next full run, top-024, is the first with both rounds.
