Top run 016: make signoff from an empty build folder, with the metal-free ECO
==============================================================================

What ran
--------

A new worktree with an empty build folder ran ``make -k signoff TOP_RUN=top-016`` at a016f2d from
10:52. It built the lane to its views and its sign-off, and the top from synthesis through detailed
routing. Its ECO stage then stopped on a bad command (``sta::db_to_sta_pin``, which this OpenROAD
does not have). The worktree moved to cb6b2a9 and ``make -k signoff`` ran again. Every stage whose
input content was unchanged was kept, and the ECO ran from its extraction onwards. That ECO also
routed again the four nets that the detailed route had left with markers. After two iterations it
still read 67 to 111 violations, at 8 minutes an iteration, so it was stopped. The last pass ran at
9ab3663, where the ECO leaves those markers. This pass ran the ECO, the GDS, both sign-offs (with
``--record``) and the project's own checks. The content of every stage input up to and including
detailed routing is the same at a016f2d and 9ab3663 (``flow/top/finish.mk`` was put back to its
a016f2d text for that reason). So the result is what ``make signoff`` at 9ab3663 builds from an
empty folder. Threads: 8 for every OpenROAD stage.

Changes and their causes
------------------------

- Detailed routing stops after 30 iterations (``DETAILED_ROUTE_END_ITERATION``). Runs 012 and
  014 kept two markers from about the 22nd iteration on, and were stopped by hand after 186 minutes.
- The ECO in the GDS path is now metal-free (``flow/scripts/eco_vt_top.tcl``). The kit's LVT,
  SLVT and RVT cells share outline, pins and metal, and differ only in their threshold layers. So
  on the extracted routed database the ECO moves every cell on a setup path under +5 ps to SLVT,
  unless its hold slack is under 10 ps. Cells on a hold path under +5 ps, apart from the capturing
  register, go to RVT, unless their setup slack is under 20 ps or their output edge is over 224
  ps. Drivers of pins over the 320 ps slew limit go to SLVT. Clock-tree cells and clock gates are
  left alone. The routing ECO of runs/eco-013.rst did not complete on run 013's database and has
  been removed. SLVT is now read by the flow, and DONT_USE_CELLS keeps it out of synthesis and of
  every repair before the ECO.
- The grid is the one of trial 015: M7 pairs every 25.2 um beside the corridor, 0.416 um M6 straps,
  and macro grids one row inside the row halo. This is its first routed and signed-off run.

On a copy of run 013's routed database (with the SLVT library added by hand), the ECO's first
version read -4,618 ps of setup after its first round. Every path group met in ``report_checks``:
``sta::worst_slack_cmd`` read a slack that no path had. The ECO now takes its figures from the worst
path. Its final ``report_worst_slack`` and ``report_tns`` still print that stale figure
(-4,495.50 ps and -152,421 ps in this run). Sign-off, which loads the database fresh, reads +5.2 ps.

Results
-------

::

    [INFO RSZ-0032] Inserted 8844 hold buffers.                 (clock tree, 3 min)
    [INFO RSZ-0032] Inserted 91 hold buffers.                   (global route, 50 min)
    [INFO GRT-0018] Total wirelength: 989503 um
    [INFO DRT-0199]   Number of violations = 40088.             (iteration 0)
    [INFO DRT-0199]   Number of violations = 4.                 (iteration 30, 134 min)
    [INFO FLW-0980] eco_vt: before: worst setup -101.98 ps, worst hold -11.75 ps
    [INFO FLW-0982] eco_vt: round 1: 299 cells to SLVT for setup, 2057 to RVT for hold, 117 to SLVT for slew
    [INFO FLW-0980] eco_vt: round 1: worst setup 5.21 ps, worst hold -0.51 ps
    [INFO FLW-0983] eco_vt: 2485 cells swapped, 416 now SLVT, 2069 now RVT
    [INFO FLW-0984] eco_vt: 4 markers of the detailed route left as they are

The router's four markers are all on M3, against supply shapes. Three of them are at x 109.43 to
109.53 um (y 61.6, 62.9 and 162.0). That is the west edge of the VDD strap of the M7 pair at x 108.1
to 110.2 um, the last pair west of the corridor, where the stack of vias from that strap comes down.
The fourth is at (104.22, 67.23). Runs 012 and 014 stalled at the same pair (x 114.4 was run 014's
first station edge beside it). We read these positions only, not the via stack's shapes.

Sign-off (``signoff run signoff/schorl_trc.toml -j 8 --record``, 20 minutes)::

    SIGNOFF FAIL schorl_trc (not signed off): 23 passed; failed: routing, ir, lvs; open: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

======================  =========================================================================
check                   result
======================  =========================================================================
ir                      pass at the limits: 1.51% on VSS and 1.46% on VDD against 2.5% (3.85% and
                        3.74% in run 013); fails only because its pending row has nothing left to
                        cover, so that row is removed
slack                   setup +5.2 ps at SS, met in both modes at every corner (-45.6 in run 013);
                        hold -0.5 ps at FF on 1 of 22,683 endpoints, in func and shift (-18.6 ps
                        on 286 in run 013)
electrical              96 pins over the 320 ps slew limit at SS (worst 425 ps, ``place7705/A``), 19
                        at TT, 16 at FF; one pin over its capacitance limit (24.3 fF against 23.04,
                        ``u_prop/_20298_/Y``) at every corner
clocks                  port skew: 76 of 956 port registers over 55.5 ps, worst 111.5 ps after the
                        mean at SS (``u_passthru/station1_q[215]``); clock slew at TT 131.5 ps against
                        60 on 44 of 10,401 pins (79.5 ps on 14 in run 013)
routing, lvs            the router's four markers: three M3 spacing faults and one M3 short of VDD
                        to ``u_track_store/_0775_`` at (109.53, 62.91), which lvs reports as a short
drc                     pass (the deck ran on 92 of the die's 459 windows)
power, goals, bench     pass: 71.5 mW, 112.4 M clusters/s, loop 39 cycles, pass-through 2 cycles
gatesim, equiv, rtl     pass
crossings, structure,   pass
mutants, macros
======================  =========================================================================

With the pending rows of 93c3bf3 (ir, ir_split and scan_shift removed, routing and lvs added),
``signoff run signoff/schorl_trc.toml -j 6 --only ir,lvs,routing,slack,electrical,clocks --out
...`` on the same build gave ir PASS and the other five OPEN, so every failure of this run now
stands in a pending row.

The lane's sign-off in the same run gave SIGNOFF PASS on 26 checks. The record check did not
apply there, since ``--record`` writes the figures.

Own checks
----------

 All of them ran through ``make -k signoff`` on the final netlists and sign-off reports of this run.

=====================  ==========================================================================
check                  result
=====================  ==========================================================================
scan shift             pass: 17 chains of the top (11,529 flops, 187 s of simulation) and the
                       lane's chain of 141
reset-x                pass on the gate netlist and the RTL (2,388 samples each)
flat timing            fail: hold -0.51 ps at FF on 1 endpoint in func and shift; setup +3.87 ps at
                       SS in func
SLVT share             pass: 0.42% of 100,366 cells (418 SLVT, 2,605 RVT with the clock gates)
start utilization      pass: 51.99%
IR split               pass: VSS 0.315% + 1.508% = 1.82%, VDD 0.185% + 1.462% = 1.65%
bus plan               fail, 7 of 44 rules: the pass-through has 23.3% of its wire on M7 (90%
                       planned), the state buses run partly on M7, and 26 read slice, 3 write and
                       61 output registers stand outside their planned areas; ``doc/bus_plan.rst``
                       was generated from this run
=====================  ==========================================================================

Of run 013's open items, this run closes IR drop, setup, the scan shift of the top and the IR
split. Hold drops from -18.6 to -0.5 ps, and the slew misses at SS from 272 to 96 pins. Clock slew
at TT is worse (131.5 ps on 44 pins, against 79.5 ps on 14), and port skew is better (76 registers
over, against 123).

Not checked
-----------

The via stacks at the markers were not drawn or measured. The ECO loads the slow and fast corners
only; the typical corner was read at sign-off, where it met. The slew misses were not traced to
their nets' lengths. Leakage after the swaps was not compared with run 013's, beyond the power
check's total.

.. image:: top-016.png
