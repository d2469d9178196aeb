Top run 011: first routed top, GDS and full sign-off
====================================================

What ran
--------

``make top-final`` at d2e425a, from the clock tree, in a kept build folder whose placement came
from run 010 (same front inputs). Then, on the GDS and final netlist::

    signoff run signoff/schorl_trc.toml -j 8 --record
    python3 scripts/vt_share.py
    python3 scripts/scan_shift.py $R/6_final.v $L/6_final.v --out build/scan-shift/top
    python3 scripts/flat_timing.py --out build/flat-timing/top --threads 2
    python3 scripts/bus_plan.py --odb build/top-011/6_final.odb --spef build/top-011/6_final.spef --run top-011

``build/top-011`` is a copy of this run's final database and SPEF, kept aside before run 012
rebuilt ``build/top``; ``doc/bus_plan.rst`` names it.

Cause and fix
-------------

Run 010's detailed routing spent iterations 3 to 17 on one spot of about 10 x 15 um at the west end
of the first pass-through station, at eight to fifteen minutes an iteration with one thread busy.
All 743 violations of iteration 15 lay at x 108 to 117 um, y 71 to 165 um, most of them at y 150
to 165. The rows there were 98% full, with 1,221 BUFx2 cells in a 15 x 20 um box. Tracing each hold
buffer to its endpoint showed 2,167 of the tree stage's hold buffers on the D pins of
``u_passthru/station1_q`` and 451 on ``u_ingest/offer_q``.

Both registers sample input ports, whose minimum delay is zero from the ungated mean clock
arrival. Their leaves are the tree's last, at the north and west edges, and at the fast corner the
station's leaves came 73 ps after the reference register (33 ps at the slow corner, since the long
trunk wires weigh more at the fast corner). The clock balance script now moves the leaves on which
port-sampling registers make a third of the sinks or more onto an earlier tree net, aiming 30 ps
ahead of the mean at the slow corner. It first moves the other flops on those leaves to
neighbouring leaves. A first try that moved whole leaves put a reciprocal path 22 ps into setup.

Results
-------

::

    [INFO FLW-0972] clock_balance_top: 343 flops sample input ports, 19 of their leaves move
    [INFO FLW-0974] clock_balance_top: 64 other flops moved off the port register leaves
    [INFO FLW-0973] clock_balance_top: port register leaves -62.4 to -20.5 ps from the ungated mean
    [INFO RSZ-0032] Inserted 7737 hold buffers.
    [INFO DRT-0199]   Number of violations = 30211.
    [INFO DRT-0199]   Number of violations = 840.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 0.

======================================  ============  ============
figure                                  run 010       run 011
======================================  ============  ============
hold buffers after the tree             8,623         7,737
  of them on station 1 D pins           2,167         1,051
setup after the tree, flow view (ps)    +7.58         +11.88
global routing wirelength (um)          950,740       937,803
setup at global route, flow view (ps)   -4.6          +3.0
hold at global route, flow view (ps)    +5.0          +4.7
detailed routing                        715 after 16  0 after 30
                                        iterations,   iterations,
                                        unfinished    84 minutes
======================================  ============  ============

Sign-off (``signoff run``, all checks, patience 4, 25 minutes)::

    SIGNOFF FAIL schorl_trc (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, slack, clocks, electrical, goals

======================  =========================================================================
check                   result
======================  =========================================================================
drc, lvs, routing       pass: 0 router violations, 0 DRC violations (92 of 459 windows drawn)
equiv, rtl              fail: ``pt_out[119]`` and 36 registers' next states differ from the
                        synthesized netlist, and two lane inputs (``op_a[12]`` of lanes 2 and 6)
gatesim, power, ir      fail or error: every final-netlist bench run stops at cycle 5 on
                        ``pt_out[119]``, so no workload activity exists for power and IR drop
slack                   setup -34.2 ps at SS (7 endpoints), hold -12.8 ps at FF (108 endpoints)
electrical              231 pins over the 320 ps slew limit at SS (worst 429 ps in the
                        reciprocal's second scaler), four scan_out ports without a buffer
clocks                  clock slew 160.7 ps at TT against 60 (91 pins)
crossings               both reset synchronizers' first stages feed ready logic and a chain's SI
structure               73 unread inputs not listed: ``cl_data[127:58]``, ``paddr[1:0]``,
                        ``penable``
goals                   ``bench_max_loop_cycles`` 215 against 40, from the grid run's hold phase
======================  =========================================================================

``pt_out[119]`` fails because of the scan restitch after the tree. Where the port's buffer also
drove logic, the script moved that shared buffer onto the new chain end, so ``pt_out[119]``'s output
logic was fed from ``pt_out[107]``. The other differing registers and lane inputs were not traced,
and the same fault at other chain ends is the likely cause. Our own scan shift passed all 17 chains (11,527 flops) on this
netlist, since it only shifts the chains.

Own checks on the final netlists: SLVT share 0.00% of 94,258 cells (pass), scan shift pass, flat
timing fail (setup -34.24 ps at SS over 7 endpoints, hold -12.78 ps at FF over 109 endpoints, in
both modes).

Not checked
-----------

No ECO was run, so the slack, slew and clock slew misses stand as routed. Power and IR drop did
not run, since their workload simulation fails. The DRC deck ran on 92 windows of 459, as the
command draws them.

.. image:: top-011.png
