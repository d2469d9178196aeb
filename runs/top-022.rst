Top run 022: the routed ECO with every net free leaves the layout clean
=======================================================================

What ran
--------

A fresh clone of main at 9e2c474, with an empty build folder, ran ``make -k signoff TOP_RUN=top-022
SIGNOFF_RECORD=--record TOP_CORES=10`` from 18:39, with 10 threads for each OpenROAD stage. It is the
first run with a buffer on every scan chain head that hung on its ``scan_in`` port. While detailed
routing ran, the routed ECO was changed twice, and the make was stopped and started again in the same
clone, each time at a commit whose only changes against 9e2c474 are the ECO's script and comments in
``flow/top.mk``. Every stage up to detailed routing was kept, because the content of its inputs is
the same at every commit of this run, and the ECO stages were built again each time:

- 20:19, at 16b083c: the ECO that holds every untouched wire and leaves the zone around the first
  route's markers alone. Its first pass ended at 169 markers, and its extraction read setup
  -382.4 ps and hold -83.8 ps. Its second pass was stopped at 20:52.
- 20:52, at b36b392: every net left to the router. Its router stopped at once on a pin without an
  access point (DRT-1231, ``u_prop/g_pair[4].select_q[3]``'s D pin).
- 21:08, at 0cc09cc: the same, with a restart on such a stop. The list of that one pin was written
  into the build folder by a script, as ``flow/top.mk`` writes it after the stop, so that the
  known stop did not cost a second repair.

==================================  ==========  ====================================================
stage                               ended       result
==================================  ==========  ====================================================
lane, RTL to GDS and its views      by 18:44    SIGNOFF PASS, 26 checks (and at each restart)
clock tree                          18:55       setup +12.5 ps, hold +3.9 ps (flow view)
global routing                      19:10       overflow 0, 985,697 um; setup -29.5 ps, hold +5.0 ps
detailed routing                    20:16       78 markers after 15 iterations, in 65 minutes
routed ECO, held wires (16b083c)    20:47       169 markers; setup -382.4 ps, hold -83.8 ps
routed ECO, every net free          21:36       0 markers after 8 iterations, in 18 minutes
threshold swaps                     21:45       setup -148.2 ps, hold -69.7 ps
top sign-off                        22:04       SIGNOFF FAIL, 23 passed
==================================  ==========  ====================================================

Setup and hold are worst slack in ps, in the flow's view up to global routing and as extracted
after that.

Verdicts::

    SIGNOFF PASS trc_mac_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL schorl_trc (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing, drc and lvs failed only on the pending rows of run 021, each with "nothing fails under the
pending row: remove the row". Sign-off's routing check reads 0 violations, 0 shorts and 0 opens over
70,566 signal nets, the DRC deck 0 markers on its 258 rules, and lvs 0 shorts and 0 opens. The rows
are gone, and the rows of slack, clocks and electrical carry this run's figures. With the new rows,
``signoff run --only routing,lvs,drc,slack,clocks,electrical`` on this run's build gave routing, lvs
and drc PASS and slack, clocks and electrical OPEN (22:20 to 22:36).

Clock tree and global routing
-----------------------------

The scan restitch after the tree put a BUFx2 at 8 ``scan_in`` ports whose chain head hung on the
port, and the ECO's own check found no input port without a buffer (``FLW-0948``: 0). Port buffers
pass at sign-off, where run 021 had ``scan_in[11]`` unbuffered.

========================  =========  =========
hold buffers              run 021    run 022
========================  =========  =========
after the tree            7,944      7,942
after global routing      9,217      8,950
========================  =========  =========

Detailed routing
----------------

The first route went from 25,347 markers at iteration 0 to 78 after 15 iterations in 65 minutes (run
021: 33,888 and 68 in 79 minutes). All 82 entries of its report lie in x 100 to 120 um, y 50 to 70 um,
the south mouth of channel 2, again.

The routed ECO
--------------

The extraction of the first route read setup -60.6 ps, hold -11.6 ps and 24 slew pins. The repair
added 5 clock buffers at far sinks and changed 840 cells in all, and estimated -19.0 ps and +3.0 ps.

With every untouched wire held (16b083c) the router ended at 169 markers, and the check of the routed
areas added 273 that it had missed, between new and held wires. With every net left to the router
(0cc09cc) it started from 7,880 markers and ended at 0 after 8 iterations in 18 minutes, and the 82
markers of the first route at the south mouth were cleared too. Its check of the routed areas found
47 single-net end-of-line and spacing markers that the router had not reported, and sign-off found
none of them.

Both kinds of route gave the same timing: setup -382.4 and -373.7 ps, hold -83.8 and -83.4 ps, and 74
and 69 slew pins. The new nets of the repair are routed far longer than their pins lie apart:

=====================  ===========================  ============  =============
net                    role                         pin span      routed wire
=====================  ===========================  ============  =============
u_prop/_02555_         flop QN to a repair buffer   27.8 um       164.5 um
u_prop/net20722        repair buffer to OA222       40.4 um       206.5 um
u_prop/net20525        repair buffer to OAI22       75.7 um       191.0 um
u_prop/_10401_         OA21 to a repair buffer      37.0 um       143.3 um
=====================  ===========================  ============  =============

These nets have 45 to 81 global-route guide boxes each, so the detour comes from the ECO's
incremental global route, which finds the band south of the track-store field full, and not from the
held wires. The worst setup path at sign-off crosses two of them, each output driving about 30 fF
(``u_prop/g_chain[7].g_row[0].g_stored.value_q[6]`` to ``.g_row[1]...value_q[21]``). The worst hold
path ends on a flop whose clock now comes through the far-sink buffer ``clkbuf_slew20534``, 90 ps later
than before. The threshold swaps took setup to -148.2 ps and hold to -69.7 ps (853 cells).

Sign-off of the top
-------------------

==========================================  =============================  =============================
item                                        run 021                        run 022
==========================================  =============================  =============================
setup at SS, func                           -85.3 ps on 3 endpoints        -148.2 ps on 13 (646.7 ps in all)
hold at FF, func and shift                  -5.1 ps on 1                   -69.7 ps on 17
slew over 320 ps, SS / TT / FF              78 / 48 / 44 pins              50 / 25 / 23 pins (worst 588.7 ps)
port buffers                                scan_in[11] unbuffered         pass
port registers over 55.5 ps, SS / TT / FF   2 / 1 / 1 (worst 69.2 ps)      1 / 1 / 1 (take_q, 71.0 ps)
clock slew at TT                            passes                         156 ps on 2 pins
routing faults, shorts, opens               446, 70                        0, 0, 0
lvs                                         30 shorts                      clean
drc markers                                 42 (6 rules)                   0
IR drop, VSS / VDD                          1.504% / 1.458%                1.504% / 1.458%
utilization; placed cells                   64.6%; 69,200                  64.6%; 69,100
wire                                        874,555 um, 838,394 vias       873,391 um, 832,309 vias
power at TT                                 71.3 mW                        71.3 mW
==========================================  =============================  =============================

The port register over the limit is ``u_prop/g_field[3].take_q``, the tail of scan chain 8, which
drives ``scan_out[8]``. The restitch picks chain tails without regard to clock arrival. Main now
ends each chain on its leaf nearest the mean (924be54), which this run did not have.

Own checks
----------

=====================  ======  ==========================================================================
check                  result  figure
=====================  ======  ==========================================================================
scan shift             pass    17 chains and 11,529 flops of the top, the lane's chain
four-state reset       pass    gate netlist and RTL
flat timing            fail    setup -148.15 ps at SS (func), hold -69.68 ps at FF and -28.65 ps at SS (func and shift)
SLVT share             pass    0.26% of 95,564 cells
start utilization      pass    51.99%
IR split               pass    1.82% on VSS and 1.64% on VDD against 3%
bus plan               fail    5 rules: crossing 47.1% outside macro bodies, 1,498.9 um of M5 and 250.4 um of M6 there; state read and write buses 1,606.1 um and 4,487.0 um on M7
views read back        fail    the top's views pass (1,080 ports); the lane's fail as in run 021 (the 4 fF loads)
=====================  ======  ==========================================================================

The pin-side rule of the bus plan that failed in run 021 by 0.3 um passes. ``doc/bus_plan.rst`` is
generated from this run at 0cc09cc.

The picture ``runs/top-022-floorplan.png`` (``flow/scripts/floorplan_png.py``) is drawn from the
final database.

Next
----

The layout is clean once the ECO's router may move every wire. What remained came from the repair's
new nets, which the ECO's incremental global route led round the full band. Trial top-022b
(``runs/top-022b.rst``) gave that global route the whole capacity on this run's routed database and
met setup at sign-off. The next full run carries that change, the chain tails, the padding of the
south mouth (trial top-021c) and the lane's views without their loads.

Not checked
-----------

- The ECO stages ran at three commits, started by hand, and the access list of one pin was written
  by a script; a make from an empty folder at 0cc09cc would run the restart itself. This was not run.
- Why the incremental global route leads the new nets so far round was not traced further. A short
  experiment that destroyed four such nets' wires on the final database routed nothing, because the
  global router takes up only nets that a repair has changed.
- The 47 markers of the ECO's own area check were not looked at one by one.
