schorl-TRC integration notes
============================

The chip carries 18 instances of ``schorl_trc``, one per sector, stacked so that the pass-through of
one slice feeds the next. These notes give what chip integration needs beyond the port list in the
interface document. Each figure names the run that gave it. Most come from top run 016 (commit
9ab3663, ``make -k signoff`` from an empty build folder, the lane rebuilt in the same run). The top
is not signed off, so they can still move.

Outline and pins
----------------

The block is a rectangle of 268.758 x 169.020 um with its long side east-west, and its core is
266.598 x 166.860 um inside a 1.08 um margin (top run 016). The outline was fixed at RTL freeze
from a starting utilization of 52%, with the areas of top run 001 and lane run 003. Run 016
synthesizes the RTL of commit 85c05f1, and ``scripts/start_utilization.py`` on its synthesis
reports gives the second column:

.. list-table::
   :header-rows: 1

   * - Item
     - RTL freeze, top run 001, lane run 003 (um2)
     - Top run 016 (um2)
   * - synthesized standard cells of the top
     - 7,298.0
     - 7,298.7 (55,547 cells)
   * - synthesized standard cells of 8 lanes
     - 3,039.2 (379.9 each)
     - 3,038.8 (379.85 each)
   * - 14 ``fakeram_256x64``, 4 ``fakeram7_256x32``, 1 ``fakeram7_64x256``
     - 12,792.0
     - 12,792.0
   * - total
     - 23,129.2
     - 23,129.5
   * - core at 52%, aspect 1.6, rounded up to rows and sites
     - 44,484.5 (51.99%)
     - 44,484.5 (51.99%)

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
   * - ``clk``, ``rst_n``, ``cl_valid``, ``cl_ready``, ``cl_data``
     - west, centred on the edge
     - M4
   * - ``out_valid``, ``out_ready``, ``out_data``
     - east, low on the edge beside the staging memory
     - M4
   * - ``pt_in``
     - north, in the corridor at the die's centre
     - M7
   * - ``pt_out``
     - south, at the x of the matching ``pt_in`` bit
     - M7
   * - APB, ``pclk``, ``presetn``, scan
     - south, near the west corner
     - M5

Stacked slices connect ``pt_out[i]`` of one block to ``pt_in[i]`` of the next by abutment. Both
pins of bit i stand at x = 115.984 + 0.128 i um, in a corridor from x 114.318 to 154.386 um (top
run 016's floorplan). The corridor is a window in the block's M7 straps, so the chip's grid must
not add M7 there.

Power
-----

The block routes on M1 to M7 and leaves M8 and M9 to the chip (top run 016 has no wire on M8 or M9).
Its supply pins are pairs of M7 straps (VDD and VSS, 0.544 um wide, 1.0 um apart) at a pitch of 25.2
um. The corridor takes the place of one pair, so the gap there spans two pitches. The chip's M8
straps must drop onto them. In top run 016 the first VSS strap is at x 7.288 um, and the window runs
from x 110.176 to 158.488 um. The block's share of the 3% static drop is 2.5% at the top level and
0.5% inside a lane. The chip's M8 straps must run east-west at most 25.2 um apart, the first 12.6 um
above the block's south edge, and each must drop onto every M7 strap of its own supply that it
crosses. The sign-off IR run takes those crossings as its sources. ``flow/floorplan_top.py`` writes
them with the floorplan into ``signoff/schorl_trc.power.toml``, and CI compares that file with the
one generated from the present straps. Within each pair VSS lies west of VDD.

With M8 straps 50.4 um apart, M7 pairs 50.4 um apart and the platform's 0.288 um M6 straps, the
top's drop was 3.85% in top run 013, largest in the corridor between the four track-store SRAMs
that stand in it. Their current leaves through M6 to the M7 straps on either side. The denser M7
pairs, the 0.416 um M6 straps and the denser M8 straps together gave 1.97% (VSS) and 1.45% (VDD)
on the same placement in the grid study of top trials 015, from OpenROAD's analyze_power_grid on a
copy of that database with the grid rebuilt, at the layer resistances and instance powers of run
013's sign-off. Top run 016 is the first routed run on this grid. Its sign-off reads 1.51% on VSS
and 1.46% on VDD against 2.5%, and with the lane's 0.315% and 0.185% from the same run the sums are
1.82% and 1.65% against 3%.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Both resets are asserted asynchronously and synchronized
inside the block, with the minimum lengths given in the specification. Port budgets count from the
mean clock arrival at the port registers, so the chip's clock tree should present ``clk`` to the
block with a latency close to its neighbours'. In the sign-off of top run 016 that mean lies 445.4
ps after the ``clk`` pin at SS, 350.7 ps at TT and 296.9 ps at FF (89.2, 70.0 and 59.3 ps for
``pclk``). The lane's Liberty views of run 016 give its own insertion delay for a rising clock as
62.5 to 79.7 ps at SS and 39.2 to 54.6 ps at FF.

The top's tree is built by the flow's tree builder and then adjusted by
``flow/scripts/clock_balance_top.tcl``. The builder puts the clock gates (98 in top run 016) on a
tree of their own and does not count their branches when it balances that tree against the ungated
flops, so the script moves late gates to earlier leaves and hangs the lanes (ahead by their
insertion delay) and the SRAMs on leaves of the ungated flops' tree.

The registers that sample input ports directly (the first pass-through station and the cluster offer
register) stand at the die's edges, where the tree's last nets are long and the leaves come late.
With their ports' minimum input delay of zero from the mean, they took 2,600 hold buffers in top run
010, which crowded the station's fence until detailed routing could not clear it. The script moves
those leaves up the tree, aiming ahead of the mean at the slow corner, and first moves the other
flops on them to neighbouring leaves. In top run 016 it moved 16 of the leaves of the 325
port-sampling flops, which then came -45.8 to +33.6 ps from the ungated mean at the slow corner in
the flow's view, two of them still after it. At the fast corner, where wire delay weighs more, they
come later, so some hold buffers remain. The hold repair after the tree added 8,844 buffers over the
whole block in that run. The sign-off of run 016 still finds 76 of 956 port registers more than 55.5
ps from the mean at SS, TT and FF, the worst (on the first pass-through station) 111.5 ps after it
at SS and 98.1 ps at FF, so port skew is open.

Scan
----

Sixteen chains run on ``clk`` and one on ``pclk``, with 11,529 flops in all in top run 016. Chains 0
to 7 each begin with one lane's own chain of 141 flops. ASAP7's scan flop has only an inverted
output, so a chain inverts data at every stage. ``scan_en`` is low in function. The chains are first
stitched by location after global placement and then reordered by clock leaf once the tree is built.
In top run 016 a ``clk`` chain then visits 61 to 120 of the top's clock leaves and the ``pclk``
chain 8. The order of flops in a chain is therefore set by the layout and is read from the final
netlist (``scripts/scan_shift.py`` traces it).
