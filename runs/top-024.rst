Top run 024: first full run with two ECO rounds, stopped in the routed ECO at the session's end
============================================================================================

What ran
--------

A fresh clone of main at 04cd591, with an empty build folder, ran ``make -k signoff TOP_RUN=top-024
SIGNOFF_RECORD=--record TOP_CORES=10`` from 00:28 UTC, with 10 threads for each OpenROAD stage, at
one commit and without a restart. It is the first full run with the lane's views written without
its 4 fF output loads (d70b8a9), the scan chains ending on the leaf nearest the clock's mean
(924be54), the spot padding at the south mouth of channel 2 (99fdacb), the routed ECO's global route
at full capacity (6a4cd67) and the routed ECO in two rounds (04cd591).

Run 023, the same command at 7699cd0 in its own clone, was started at 23:36 and stopped at 00:21 in
global routing, once trial top-022c had shown the second ECO round. It was held for 21 minutes
before that, so that the trial's routed ECO had the memory.

==================================  ==========  ====================================================
stage                               ended       result
==================================  ==========  ====================================================
lane, RTL to GDS and its views      00:33       SIGNOFF PASS, 26 checks
placement and its repair            00:42
clock tree                          00:48       setup +1.5 ps, hold -16.3 ps (flow view)
global routing                      01:25       overflow 0, 1,018,573 um (first route)
detailed routing                    03:37       224 markers after 15 iterations, in 132 minutes
extraction of the first route       03:38       setup -185.4 ps, hold -28.6 ps, 94 slew pins
routed ECO, first round             04:39       0 markers after 9 iterations in 25 minutes; setup -306.6 ps, hold -96.7 ps, 173 slew pins (extracted)
routed ECO, second round            05:12       1 marker after 12 iterations; setup -230.5 ps, hold -1.0 ps, 135 slew pins (extracted)
==================================  ==========  ====================================================

Lane
----

    SIGNOFF PASS trc_mac_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The lane's views no longer carry the 4 fF output loads. Their read-back (``make check-views``) runs
after the top's sign-off and was not reached.

Clock tree and global routing
-----------------------------

Every scan chain's tail now stands within -2.1 to +5.4 ps of its clock's mean arrival
(``FLW-0988``), where run 022 had chain 8's tail 71.0 ps late at sign-off. The tree itself came out
later and with a wider spread than in run 022, and hold at the end of the tree stage was -16.3 ps
(run 022: +3.9 ps). The padding did not cause this: trial top-024c ran the tree from this run's
placement without padding and gave the same figures.

=====================================  ======================  ======================
clock tree                             run 022                 run 024
=====================================  ======================  ======================
gates moved by the clock balance       14                      51
ungated mean arrival                   436.3 ps                488.9 ps
gated means                            361.9 to 462.1 ps       398.2 to 512.2 ps
lane flops                             412.8 to 443.3 ps       462.0 to 496.9 ps
hold buffers after the tree            7,942                   8,735
hold buffers after global routing      8,950                   11,780
=====================================  ======================  ======================

Hold buffers are counted in the databases by ``flow/scripts/hold_buffers_top.tcl``. The 2,830 more
after global routing start mostly at register outputs (5,580 to 7,340 buffers) and lie mostly in
the band south of the track-store field (y 51 to 68 um), 181 of them on output ports, a class that
run 022 did not have. Why the tree came out this way was not traced. The two runs' global
placements already differ, because the lane's timing views, an input of the timing-driven placement,
changed.

Detailed routing
----------------

=========  ========  ========  ========  ========  ========  ========  ========  ========
iteration  0         1         3         5         10        12        14        15
=========  ========  ========  ========  ========  ========  ========  ========  ========
run 022    33,157    8,290     1,513     579       323       135       107       82
run 024    37,725    10,728    3,737     2,182     1,072     703       327       224
=========  ========  ========  ========  ========  ========  ========  ========  ========

After iteration 5, 1,964 of the 2,182 markers lay in x 100 to 120, y 40 to 80 um, the south mouth
of channel 2, and 217 of the last 224 (``runs/top-024-mouth.png``). Later iterations took 5 to 10
minutes each, mostly on the mouth. The cause, read in trial top-024b, is the flow's own M5 and M7
bands, which leave the mouth without vertical room over a band whose M2, M4 and M6 already run at
about 90%. A change that keeps both layers there is on main (6e21ed2) and has not run in detail.

The routed ECO
--------------

The extraction of the first route read setup -185.4 ps, hold -28.6 ps and 94 slew pins (run 022:
-60.6 ps, -11.6 ps, 24). The worst setup path runs from ``u_prop/g_chain[7].g_row[0].g_stored.value_q[5]``
to ``u_prop/g_chain[7].g_row[1].g_stored.value_q[23]``, the same chain as run 022's, with the launch
clock 125.0 ps later than the capture clock (513.7 against 388.7 ps at SS) and an x1 flop output
driving 24.1 fF at 311.7 ps of slew.

The first round added 5 clock buffers at far sinks and 648 hold buffers and changed 1,009 cells (1,956
nets), and estimated setup -150.0 ps, hold +3.0 ps and 27 slew pins on the global routes of its new
nets. Its router stopped twice on an untouched flop's SE pin without an
access point (DRT-1231, ``u_prop/g_chain[13].g_row[1].g_stored.value_q[14]`` and
``u_prop/g_chain[12].g_row[3].g_stored.value_q[19]``), and ``flow/top.mk`` started the round again
each time with those pins' nets routed as well, which cost about 20 minutes. The third start went
from 13,292 markers at iteration 0 to 0 after 9 iterations in 25 minutes, and the first route's 224
markers at the mouth were cleared too, as run 022's 82 had been.

The extraction after the round read setup -306.6 ps, hold -96.7 ps and 173 slew pins (run 022's
single round: -373.7 ps, -83.4 ps and 69). The round's own estimate had been -150.0 ps and +3.0 ps,
so the gap between the new nets' global routes and their routed wires is as large as in run 022,
although the ECO's global route now has the whole capacity (6a4cd67, which on run 022's database had
cut that gap to -91.7 ps). Here the mouth and the band south of the field were crowded from the
start. On the worst setup path, the same as the first route's, the round put a slew buffer
(``u_prop/load_slew24012``, BUFx3) on the launch flop's output, and the x1 flop's net grew from 24.1
to 32.4 fF (419.3 ps of slew), so the path got 121 ps worse. The clock skew against it, 122 ps, is
unchanged.

The second round repaired on these extracted wires from 04:39. It added one more far-sink clock
buffer and changed 184 cells (328 nets), with an estimate of setup -288.9 ps, hold +3.0 ps and 142 slew pins,
because sizing and buffering could not undo the long wires. Its router went from 2,882 markers to 1
after 12 iterations, and its extraction read setup -230.5 ps, hold -1.0 ps and 135 slew pins. So the
second round nearly closed hold, as in trial top-022c, but setup and slew need the first round's new
nets routed near their global routes in the first place.

Not reached
-----------

The run was stopped at 05:13, after the second round and before the check of the routed areas, at
the session's end. The threshold swaps, the top's GDS and sign-off, the own checks and the views did
not run for this build. The pending rows keep run 022's figures. The lane's sign-off above is this
run's.
