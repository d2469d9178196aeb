Top run 013: full rebuild, reset synchronizer, ECO stage
=======================================================

What ran
--------

The build folder started empty on a new machine. At 85c05f1 (RTL and flow) we ran ``make
lane-views`` and ``make top-route``, and the ECO and GDS stages with ``make top-final`` at 3e1c2cf,
whose changes after 85c05f1 touch only the ECO script. Sign-off and the own checks then ran on the
GDS and final netlists (commands below). The lane's own sign-off ran on the same lane build.

Changes and their causes
------------------------

- RTL (85c05f1): each reset synchronizer has a third stage, and the ready flops take the second,
  because run 011's crossings check found the first stages driving ``cl_ready`` and ``pready``.
- Scan restitch (b16769b, 483e23d, first built here): shared port buffers stay, each chain end's
  port gets its own buffer, and the net that a moved port leaves is renamed.
- ECO stage (``flow/scripts/eco_top.tcl``, now in make between detailed routing and the GDS): it
  extracts the routed database with the final report's rules, moves late port registers to the net
  ahead of their leaf buffer, gives far flops with more than 50 ps of clock slew at SS a clock
  buffer of their own, repairs slew, setup and hold, legalizes, and reroutes only the changed nets.
- Sign-off configuration: the unpacked register arrays that Yosys renames, and the merged SRAM
  write-enable registers, are listed under ``[[retimed]]``, so the rtl check pairs them.

A clocks check of the routed database before the ECO (``--only clocks``) failed port skew, with 123
port registers more than 55.5 ps from the mean at SS (66 at the first pass-through station and 55
output registers, whose leaves the clock balance had moved up the tree, 56 to 67 ps early, and a
chain end on a gated rANS branch 90 ps early), and clock slew at TT (14 flops 50 to 80 um from
their leaf buffer, worst 79.5 ps against 60). The ECO's first version with clock steps also put a
buffer in front of each early port-register leaf. Its incremental global routing was still in maze
routing after 35 minutes, and after 20 minutes once only the changed clock nets were rerouted,
so the early leaves were left as they are.

The last ECO version (3e1c2cf) moved 3 late port registers, split 11 slow clock nets, and added 168
buffers and 447 hold buffers; its resizer then read +5.9 ps setup and +3.0 ps hold. Its detailed
routing, however, started from 2.7 million violations after iteration 0, reported 460 nets whose
connections broke (``checkConnectivity break``, ``pin not visited``), and crashed. The GDS is
therefore made from the routed database without the ECO (55572c3), and ``top-eco`` is a target of
its own until its reroute works.

Results
-------

::

    [INFO RSZ-0032] Inserted 7871 hold buffers.                 (clock tree)
    [INFO GRT-0018] Total wirelength: 955634 um
    [INFO RSZ-0032] Inserted 2229 hold buffers.                 (global route)
    [INFO DRT-0199]   Number of violations = 30722.
    [INFO DRT-0199]   Number of violations = 0.                 (16 iterations, 82 minutes)

======================================  ============  ============
figure                                  run 011       run 013
======================================  ============  ============
hold buffers after the tree             7,737         7,871
setup at global route, flow view (ps)   +3.0          +4.5
detailed routing                        0 after 30    0 after 16
                                        iterations,   iterations,
                                        84 minutes    82 minutes
setup at SS, sign-off (ps)              -34.2         -45.6
hold at FF, sign-off (ps)               -12.8         -18.6
======================================  ============  ============

Sign-off (``signoff run signoff/schorl_trc.toml -j 8 --record``, 25 minutes)::

    SIGNOFF FAIL schorl_trc (not signed off): 20 passed; failed: gatesim, equiv, rtl, crossings,
    power; open: ir, slack, clocks, electrical

The five failed checks fail only because their pending rows had nothing left to cover, so the rows
were removed.

======================  =========================================================================
check                   result
======================  =========================================================================
gatesim, equiv, rtl     pass: the restitch faults of run 011 are gone, and the rtl check pairs
                        every register (12 of 35,039 points rest on random cycles)
crossings, structure    pass
power, bench, goals     pass: 71.2 mW with the workload's activity, 112.4 M clusters/s, loop 39
drc, lvs, routing       pass
ir                      3.85% on VSS and 3.74% on VDD against 2.5%
slack                   setup -45.6 ps at SS (3 endpoints), hold -18.6 ps at FF (286), -3.6 ps
                        at TT (8)
electrical              272 pins over 320 ps of slew at SS (worst 403 ps)
clocks                  port skew: 123 port registers over 55.5 ps at SS (worst 90 ps); clock
                        slew at TT 79.5 ps against 60 on 14 flops
======================  =========================================================================

Own checks on the final netlists: SLVT share 0.00% of 95,490 cells (pass); scan shift of the lane
(pass) and of the top (fail: the two reset synchronizers' first stages are on no chain, because
the restitch took the new second stage, named ``reset_next_n``, for a first stage; fixed at
a416abe, not rebuilt); flat timing fail with the sign-off's figures (setup -45.64 ps, hold
-18.61 ps in both modes); the IR split fails since the top's own drop is over; the bus plan fails
7 of 44 rules (``doc/bus_plan.rst``, generated from this run). The lane's sign-off on the same lane
build gave SIGNOFF PASS on 27 checks.

Not checked
-----------

No ECO reached the GDS, so the slack, slew and clock misses stand as routed. The IR drop was not
traced against the grid. The top's scan chains were not simulated, since the trace failed first.

.. image:: top-013.png
