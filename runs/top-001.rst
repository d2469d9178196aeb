Top run 001: trial synthesis, lane count and first placement of schorl_trc
===========================================================================

What ran
--------

The whole RTL was synthesized with the lane as a black box, the floorplan was generated from the
synthesized areas, and the top was placed globally and legalized at 900 MHz::

    make top-place
    PLACED_ODB=build/top/results/asap7/schorl_trc/base/3_place.odb LANE_VIEWS=build/lane/views \
        openroad -exit scripts/report_placed_timing.tcl
    python3 scripts/check_floorplan.py --odb build/top/results/asap7/schorl_trc/base/3_place.odb \
        --floorplan build/top/floorplan --out build/check-floorplan
    signoff run signoff/schorl_trc.toml --early build/top/results/asap7/schorl_trc/base/3_place.odb

Cell counts and the lane count
------------------------------

The first synthesis (commit 43f25df) counted far more cells than the plan. Most were in the
propagation unit and the reciprocal unit, whose working set was held by muxes and which had nine
shift units and four side multipliers. Those were cut before this placement.

========================  ==============================  ===========================
unit                      first synthesis (43f25df)       this run (534aeaa)
========================  ==============================  ===========================
trc_prop with trc_recip   45,997                          about 25,000
top's own cells           72,201                          55,570
lanes                     8 x 3,080                       8 x 3,080
both levels               96,841                          80,210
========================  ==============================  ===========================

The lane count follows from the schedule table in the specification, section Static schedule.
Six lanes give II 10 and 90 M clusters/s, below the 112 goal. Seven lanes give II 8 but a loop of
42 cycles, over the 40-cycle limit. Eight lanes meet both with a 39-cycle loop, and nine or ten add
cells for no throughput, because II stays at 8 (the grid divides the 40-cycle track spacing).
``LANES`` is therefore 8, and the cell total stays about 60% over the plan's estimate of 50,000.
That is listed as a miss in ``signoff/pending``.

Outline and floorplan
---------------------

``floorplan_top.py`` printed::

    floorplan_top: 8 lanes, cells 7298 + 8 x 380 um2, SRAMs 12792 um2, core 44485 um2 at 52.0%
    floorplan_top: die 268.76 x 169.02 um, field row 222.78 and lane row 237.49 of 266.60 um, compute band 27.00 um high

The first attempt at this area failed in the script's own check::

    floorplan_top: lane row needs 254.77 um with the corridor at the centre, the outline gives 266.60

The smaller datapath shrank the outline, and the four eastern lanes reached 4 um into the east
column. We narrowed the lane to 17.28 x 43.74 um (lane run 003 signed it off again) instead of moving
the corridor off the die's centre, which the pass-through pins of stacked slices need.

``check_floorplan`` passed every rule: aspect 1.59, utilization 61.0% after placement (cells and
macros over the core), 27 macros in their planned sites and orientations, no cell within a halo
of a macro, no row under 14 um, pin sides of all 23 ports, ``pt_in`` and ``pt_out`` at matching x
on M7 in a 36.77 um window that no M7 strap crosses, and 17 chains holding all 10,399 scan flops
(chains 0 to 7 each end in their lane).

Timing at placement
-------------------

SS, function mode, ideal clocks, placement parasitics, 5% derate and 35 ps uncertainty::

    worst slack max -84.18
    tns max -84.18
    worst slack min 5.80

One endpoint fails: ``u_prop/pair_sum_q[1][31]``, the return-path sum of lane 4's product. The
lane's product leaves at 160 ps, the 41-bit add takes about 700 ps, and the last 180 ps drive a
21 fF net to a flop placed away from the lanes. The next worst endpoint has +10.5 ps. That is
7.6% of the period, against the aim of about 5% at placement. The tree and the repair after it
have not run yet.

Global placement ended with a routing overflow estimate of 303 over 3.35% of the tiles, mostly in
the compute band beside the western lanes.

Early sign-off passed all five checks (lock, placement taps, exceptions, constrained, sdc)::

    SIGNOFF PARTIAL schorl_trc (not signed off): 5 passed

Before and after
----------------

==============================  ======================  =======================
figure                          first place (43f25df)   this run (534aeaa)
==============================  ======================  =======================
WNS, SS, func (ps)              -464.6                  -84.2
TNS, SS, func (ns)              -16.16                  -0.084
failing endpoints               134                     1
die (um)                        278.6 x 175.0           268.8 x 169.0
==============================  ======================  =======================

The first placement's worst paths were the reciprocal unit's 20x12 products in one cycle and the
return-path adder behind a phase counter with 1,500 loads. The products now use carry-save partial
products with the final add in its own stage, and the selects are one-hot copies.

Not checked
-----------

- No clock tree, routing, parasitic extraction or full sign-off of the top yet.
- Mutants: the first run left five survivors. The store case now writes two tracks over APB,
  one whose predicted y variance is below 16 (the quantizer step mutant in ``trc_prop``) and one
  with y-z cross terms so that the gain k21 is non-zero (the reciprocal table mutant). The run
  then caught 28 of 30 and 19 of 20 in control. Three survive, and our reading of the RTL is that
  none can reach a port. The gain store's row-3 shift enable stuck at 1 reloads row 3 from row 2,
  which changes only at edge 23, so row 3 holds the same value. Bit 4 of a shift distance in the
  second scale unit only moves the top twelve result bits between sign copies. The inverted
  clock of one header-state capture gate stores the same value half a cycle early, and the packer
  never loads that header on a capture edge. These are arguments, not proofs.

.. image:: top-001.png

Blue: SRAMs. Orange: lanes. Green: standard cells. Grey hatched: M7 supply pins. Red: signal pins.
