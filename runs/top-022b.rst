Trial top-022b: the routed ECO's global route with the whole capacity, on run 022's database
==========================================================================================

What ran
--------

The routed ECO of run 022 (0cc09cc) on a copy of run 022's build (clone ``/work/t23``), from its first
detailed route and its extraction, with two changes to the ECO's incremental global route: a layer
adjustment of 0 in place of the flow's 0.10, and ``-allow_congestion``. The code is that of 6a4cd67,
which differs only in comments. The list of the one pin without access point was written into the
build folder beforehand, as ``flow/top.mk`` writes it after the stop. The stage ran with 10 threads,
beside a CI rehearsal, and then the threshold swaps, the GDS and sign-off of the top with run 022's
pending rows (``signoff run`` with its own output folder; the trial was not recorded). A first start of
the GDS step rebuilt synthesis, because the clone's files were newer than the copied build, and was
stopped after a minute. Every file of the build was then given one timestamp, as ``flow/top.mk``
does, and the GDS step ran from the swapped database.

Result
------

=====================================  ======================  ======================
routed ECO                             run 022 (0cc09cc)       this trial
=====================================  ======================  ======================
cells changed; nets touched            840; 1,672              840; 1,672
estimate after repair, setup / hold    -19.0 / +3.0 ps         -19.0 / +3.0 ps
markers at iteration 0                 7,880                   7,674
markers at the end                     0 after 8 iterations    1 after 12
extracted setup / hold                 -373.7 / -83.4 ps       -91.7 / -27.5 ps
slew pins over the limit (extracted)   69                      9
=====================================  ======================  ======================

The nets that run 022 had routed far round its full band now stay nearer their span:

=====================  ============  ===============  ================
net                    pin span      run 022 wire     this trial wire
=====================  ============  ===============  ================
u_prop/_02555_         27.8 um       164.5 um         58.2 um
u_prop/net20722        40.4 um       206.5 um         89.5 um
u_prop/net20525        75.7 um       191.0 um         132.9 um
u_prop/_10401_         37.0 um       143.3 um         87.7 um
=====================  ============  ===============  ================

In run 022 the guides of ``u_prop/net20722``, whose pins lie at y 62.3 to 62.5 um, reached down to
y 2.3 um, the die's south edge. With the whole capacity the global route needs no such detour, and
the ECO's router, which takes every net, clears the overflow that remains.

Sign-off of the trial
---------------------

The threshold swaps left setup at +5.8 ps and hold at -13.7 ps in their own view (659 cells swapped).

Verdict::

    SIGNOFF FAIL schorl_trc (not signed off): 25 passed; failed: routing, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

==========================================  =============================  =============================
item                                        run 022                        this trial
==========================================  =============================  =============================
setup at SS, func                           -148.2 ps on 13 endpoints      +6.6 ps, met
hold at FF, func and shift                  -69.7 ps on 17                 -13.7 ps on 6 (24.9 ps in all)
hold at SS and TT                           -28.6 and -57.1 ps             +10.2 and +1.4 ps
slew over 320 ps, SS / TT / FF              50 / 25 / 23 pins              4 / 4 / 4 pins (worst 398.5 ps)
clock slew at TT                            156 ps on 2 pins               55.8 ps, passes
port registers over 55.5 ps, SS / TT / FF   1 / 1 / 1 (take_q, 71.0 ps)    1 / 1 / 1 (take_q, 70.6 ps)
routing                                     clean                          1 M2 spacing marker
DRC, LVS                                    clean, clean                   clean, clean
IR drop, VSS / VDD                          1.504% / 1.458%                1.503% / 1.458%
wire                                        873,391 um, 832,309 vias       862,569 um, 829,698 vias
==========================================  =============================  =============================

Record failed because the trial's setup and hold differ from what run 022 recorded, as expected of a
trial. The one routing marker is the one that the ECO's router left, an M2 spacing between
``u_track_store/net7522`` and the pin of ``u_track_store/g_column[5].g_bank[1].u_sram`` at (156.2,
74.6) um. The worst hold path is run 022's, into the SI pin of
``u_prop/g_chain[17].g_row[3].g_stored.value_q[2]``, whose capture clock comes through a far-sink
clock buffer. The port skew miss is the scan chain tail that main has since moved (924be54).

Taken into the flow (6a4cd67). What remains for the release: hold at FF on 6 endpoints, 4 slew pins,
the marker at the SRAM pin, and the chain tail, in a full run with every change on main since run
022.
