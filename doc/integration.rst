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

The pin map below is drawn from the final database of top run 016 by ``flow/scripts/pin_map_png.py``,
which also prints the bus table that follows. Every signal pin is a rectangle that reaches 0.5 um
into the outline from its edge. The M4 and M5 pins are 0.024 um wide and the M7 pins 0.032 um. Bit 0
of every bus lies at the low end of its edge (south on the west and east edges, west on the north and
south edges).

.. figure:: ../runs/top-016-pins.png

   Pin map of ``schorl_trc`` from the final database of top run 016, with the south-west corner
   drawn 20 times larger

.. list-table:: Signal pins in top run 016 (um from the die's south-west corner)
   :header-rows: 1

   * - Side
     - Pins
     - Layer
     - Pitch
     - Position along the edge
   * - west
     - ``clk``, ``rst_n``, ``cl_valid``, ``cl_ready``
     - M4
     - 0.192
     - y 71.676, 71.868, 72.060, 72.252
   * - west
     - ``cl_data[127:0]``
     - M4
     - 0.192
     - y 72.444 (bit 0) to 96.828
   * - east
     - ``out_valid``, ``out_ready``
     - M4
     - 0.144
     - y 19.980, 20.124
   * - east
     - ``out_data[255:0]``
     - M4
     - 0.144
     - y 20.268 (bit 0) to 56.988
   * - north
     - ``pt_in[287:0]``
     - M7
     - 0.128
     - x 115.984 (bit 0) to 152.720
   * - south
     - ``pt_out[287:0]``
     - M7
     - 0.128
     - x 115.984 (bit 0) to 152.720
   * - south
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``pready``, ``pslverr``
     - M5
     - 0.096
     - x 2.172 to 2.748, in that order
   * - south
     - ``paddr[11:0]``
     - M5
     - 0.096
     - x 2.844 (bit 0) to 3.900
   * - south
     - ``pwdata[31:0]``
     - M5
     - 0.096
     - x 3.996 (bit 0) to 6.972
   * - south
     - ``prdata[31:0]``
     - M5
     - 0.096
     - x 7.068 (bit 0) to 10.044
   * - south
     - ``scan_en``
     - M5
     - 0.096
     - x 10.140
   * - south
     - ``scan_in[16:0]``
     - M5
     - 0.096
     - x 10.236 (bit 0) to 11.772
   * - south
     - ``scan_out[16:0]``
     - M5
     - 0.096
     - x 11.868 (bit 0) to 13.404

The pitches are whole multiples of the routing tracks: four M4 tracks (0.048 um) on the west edge,
three on the east edge, two M5 tracks on the south edge and two M7 tracks (0.064 um) for the
pass-through. The abstract of views run 016 has the same 1,086 pins as the database, the 1,084
signal pins and the two supplies.

Stacked slices connect ``pt_out[i]`` of one block to ``pt_in[i]`` of the next by abutment. Both
pins of bit i stand at x = 115.984 + 0.128 i um, in a corridor from x 114.318 to 154.386 um (top
run 016's floorplan). The corridor is a window in the block's M7 straps, so the chip's grid must
not add M7 there.

Pass-through between stacked slices
-----------------------------------

``pt_out`` is ``pt_in`` delayed by exactly two rising edges of ``clk``, with no reset and no logic,
so the 18 slices form one pipeline of two stages per slice. Slice k+1 stands directly south of slice
k, and ``pt_out[i]`` of slice k touches ``pt_in[i]`` of slice k+1 on M7 at the same x. No chip wire
is needed between them. At the ends of the stack the chip drives ``pt_in`` of the first slice and
takes ``pt_out`` of the last, whose budgets are the pass-through rows of the port timing below.

The sign-off budgets are 600 ps on each side from the mean clock arrival, with a minimum of zero.
Read from the Liberty views of views run 016, with both slices' ``clk`` pins switching at the same
time and the neighbour's ``pt_in`` pin (1.9 to 12.9 fF) as the only load, the worst bit leaves this
margin:

.. list-table:: Margin across the abutment, from the Liberty views of views run 016 (ps)
   :header-rows: 1

   * - Corner
     - Setup margin, worst bit
     - Hold margin, worst bit
   * - SS
     - 599.4 (bit 264)
     - 267.7 (bit 145)
   * - TT
     - 776.4 (bit 264)
     - 179.6 (bit 145)
   * - FF
     - 871.9 (bit 26)
     - 125.3 (bit 2)

The margins are taken before the sign-off uncertainty (35 ps setup, 8 ps hold) and before on-chip
variation, which the views do not hold. The hold margin also carries the views' output-hold error of
up to 18.1 ps at FF (see Port timing). With those taken off, the ``clk`` edge of slice k+1 may come
at most about 99 ps after that of slice k at FF. It may come far earlier, because setup keeps over
500 ps at SS. The chip's tree should therefore feed the slices from the south end of the stack or
balance them closely, and it must keep the skew between neighbours within that figure. This was
computed from the views only. No timing run of two abutted slices has been made.

Power
-----

The block routes on M1 to M7 and leaves M8 and M9 to the chip (top run 016 has no wire on M8 or M9).
Its supply pins are pairs of M7 straps (VDD and VSS, 0.544 um wide, 1.0 um apart) at a pitch of 25.2
um. The corridor takes the place of one pair, so the gap there spans two pitches. The chip's M8
straps must drop onto them. In top run 016 the first VSS strap is at x 7.288 um, and the window runs
from x 109.904 to 158.216 um between the straps' edges in the final database. The block's share of
the 3% static drop is 2.5% at the top level and 0.5% inside a lane. The chip's M8 straps must run
east-west at most 25.2 um apart, the first 12.6 um above the block's south edge, and each must drop
onto every M7 strap of its own supply that it crosses. The sign-off IR run takes those crossings as
its sources. ``flow/floorplan_top.py`` writes them with the floorplan into
``signoff/schorl_trc.power.toml``, and CI compares that file with the one generated from the present
straps. Within each pair VSS lies west of VDD.

With M8 straps 50.4 um apart, M7 pairs 50.4 um apart and the platform's 0.288 um M6 straps, the
top's drop was 3.85% in top run 013, largest in the corridor between the four track-store SRAMs
that stand in it. Their current leaves through M6 to the M7 straps on either side. The denser M7
pairs, the 0.416 um M6 straps and the denser M8 straps together gave 1.97% (VSS) and 1.45% (VDD)
on the same placement in the grid study of top trials 015, from OpenROAD's analyze_power_grid on a
copy of that database with the grid rebuilt, at the layer resistances and instance powers of run
013's sign-off. Top run 016 is the first routed run on this grid. Its sign-off reads 1.51% on VSS
and 1.46% on VDD against 2.5%, and with the lane's 0.315% and 0.185% from the same run the sums are
1.82% and 1.65% against 3%.

.. list-table:: Supply pins in the final database of top run 016 (um)
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centres (x)
     - Extent (y)
   * - VSS
     - 10 on M7
     - 0.544
     - 7.288, 32.488, 57.688, 82.888, 108.088, 158.488, 183.688, 208.888, 234.088, 259.288
     - 1.071 to 167.949
   * - VDD
     - 10 on M7
     - 0.544
     - 8.832, 34.032, 59.232, 84.432, 109.632, 160.032, 185.232, 210.432, 235.632, 260.832
     - 1.071 to 167.949

The chip must provide M8 straps at y = 12.6 + 25.2 n um for n = 0 to 6 (12.6, 37.8, 63.0, 88.2,
113.4, 138.6 and 163.8 um), and a via stack from each onto every M7 strap of its own net that it
crosses. That makes 70 crossings on each net. ``signoff/schorl_trc.power.toml`` lists them, and the
sign-off IR run of top run 016 read them as ideal sources, each a square of 0.544 um on M7 at the
strap's centre. It places the VSS and VDD sources of one row at the same y, so it assumes a VSS and a
VDD strap at each of those heights, and does not model the spacing within the chip's M8 pair.

.. list-table:: Static IR drop of top run 016 with those sources
   :header-rows: 1

   * - Net
     - Worst drop
     - Where
     - Largest current in one grid resistor
   * - VSS
     - 10.6 mV, 1.51% of 0.7 V
     - ``u_track_store/g_column[4].g_bank[0]`` SRAM, (128.888, 137.424) um
     - 1.98 mA
   * - VDD
     - 10.2 mV, 1.46% of 0.7 V
     - the same SRAM, (128.888, 137.808) um
     - 1.64 mA

The run used the workload power of 71.5 mW at TT and 0.7 V. That is about 102 mA per net, or 1.46 mA
per crossing on average. The average is derived here. The run does not report the current of each
source, so the chip's via stacks have no per-crossing figure from it. The worst point lies in the
corridor, where the current of the track-store SRAMs leaves through M6 to the straps on either
side, so the crossings of the pairs at x 108.088 and 158.488 um probably carry more than the average.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Both resets are asserted asynchronously and synchronized
inside the block, with the minimum lengths given in the specification. Port budgets count from the
mean clock arrival at the port registers, so the chip's clock tree should present ``clk`` to the
block with a latency close to its neighbours'. In the sign-off of top run 016 that mean lies 445.4
ps after the ``clk`` pin at SS, 350.7 ps at TT and 296.9 ps at FF (89.2, 70.0 and 59.3 ps for
``pclk``). The lane's Liberty views of run 016 give its own insertion delay for a rising clock as
62.5 to 79.7 ps at SS and 39.2 to 54.6 ps at FF.

The top's Liberty views of views run 016 give the latency from the clock pin to the register clock
pins as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. For ``pclk`` at SS and TT the
sign-off mean lies just above the views' range for a rising edge, probably because sign-off drives
the clock pins through the SDC's ``BUFx4_ASAP7_75t_L`` and the views were written without it.

.. list-table:: Clock latency inside the block (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Pin capacitance (fF)
     - Rising edge, min to max
     - Falling edge, min to max
     - Sign-off mean at the port registers
   * - ``clk``
     - SS
     - 17.27
     - 337.3 to 505.8
     - 361.4 to 545.5
     - 445.4
   * - ``clk``
     - TT
     - 17.45
     - 267.8 to 423.0
     - 284.6 to 457.8
     - 350.7
   * - ``clk``
     - FF
     - 17.73
     - 227.4 to 374.4
     - 240.7 to 406.2
     - 296.9
   * - ``pclk``
     - SS
     - 6.48
     - 67.3 to 83.7
     - 75.1 to 91.4
     - 89.2
   * - ``pclk``
     - TT
     - 6.67
     - 54.6 to 69.4
     - 58.2 to 73.4
     - 70.0
   * - ``pclk``
     - FF
     - 6.94
     - 47.6 to 61.7
     - 49.7 to 64.4
     - 59.3

The spread of 168 ps on ``clk`` at SS spans every leaf, the SRAMs and lanes included. Only the port
registers matter for the chip, and their skew from the mean is the open port-skew item below.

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

Reset sequence
~~~~~~~~~~~~~~

Every register has a synchronous reset. ``rst_n`` and ``presetn`` each enter a three-flop
synchronizer in their own domain, so the resets may be asserted and released at any time relative
to the clocks, and either may be applied alone. Both clocks must run while either reset is low,
because each reset's minimum length covers a hand-over between the two domains (section Clocks and
resets of the specification). The lengths hold in function and in scan shift.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 60 ns
   * - ``presetn``
     - 70 ns

At power-up we assert both resets, run both clocks for at least 70 ns and release them. The core
then comes up with CTRL.hold set, so ``cl_ready`` stays low until software clears it. The SRAMs keep
their contents through both resets, so nothing clears them after power-up. Every track is
re-initialized by its next cluster after a core reset, but the rANS tables must be written over APB
before the first cluster is let in. The usual order is:

#. write FRAME, FILTER and the INIT registers;
#. write both contexts of the shadow tables (TABLE_Y and TABLE_Z);
#. request a swap through CTRL.swap and read STATUS until the swap has taken effect;
#. clear CTRL.hold.

``cl_ready`` and ``pready`` fall one edge before the reset reaches the logic behind them, so no
transfer completes into logic that is being reset. The pass-through has no reset, and ``pt_out``
carries whatever ``pt_in`` held two edges before, also during reset.

Port timing
-----------

The top's Liberty views of views run 016 (``schorl_trc_slow.lib`` and ``schorl_trc_fast.lib``,
function mode) give the figures below. Every figure counts from the rising edge at the block's clock
pin, so the internal insertion delay above is already inside them. A negative setup means that data
may arrive after that edge. The port shown is the one with the largest setup requirement at SS (for
inputs) or the latest arrival at SS (for outputs). The last column gives the worst of the whole
interface where another port is worse. Outputs are read as OpenSTA reads the views, with 4 fF on the
port and the pin capacitance that the view states added to it.

.. list-table:: Inputs (ps)
   :header-rows: 1

   * - Interface
     - Port
     - Clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Largest hold of the interface, SS / FF
   * - ``cl_valid``, ``cl_data[57:0]``
     - ``cl_data[36]``
     - ``clk``
     - -154.9
     - 201.4
     - -147.1
     - 177.6
     - 280.8 / 215.4
   * - ``out_ready``
     - ``out_ready``
     - ``clk``
     - -21.4
     - 294.8
     - -52.3
     - 224.1
     -
   * - ``pt_in``
     - ``pt_in[264]``
     - ``clk``
     - -48.7
     - 99.2
     - -131.9
     - 162.9
     - 280.1 / 226.6
   * - ``psel``, ``pwrite``, ``paddr[11:2]``, ``pwdata``
     - ``paddr[7]``
     - ``pclk``
     - 323.2
     - 9.5
     - 167.1
     - 16.6
     - 23.0 / 24.0
   * - ``scan_in[15:0]``
     - ``scan_in[7]``
     - ``clk``
     - -116.2
     - 178.3
     - -171.5
     - 209.1
     - 309.3 / 236.4
   * - ``scan_in[16]``
     - ``scan_in[16]``
     - ``pclk``
     - 160.6
     - -112.5
     - 63.5
     - -37.6
     -
   * - ``rst_n``
     - ``rst_n``
     - ``clk``
     - -361.3
     - none
     - -253.1
     - none
     -
   * - ``presetn``
     - ``presetn``
     - ``pclk``
     - -41.4
     - none
     - -38.5
     - none
     -

.. list-table:: Outputs, clock to output (ps)
   :header-rows: 1

   * - Interface
     - Port
     - Clock
     - Latest SS
     - Earliest SS
     - Latest FF
     - Earliest FF
     - Earliest of the interface, SS / FF
   * - ``cl_ready``
     - ``cl_ready``
     - ``clk``
     - 759.8
     - 752.0
     - 483.4
     - 481.3
     -
   * - ``out_valid``, ``out_data``
     - ``out_valid``
     - ``clk``
     - 665.7
     - 665.3
     - 415.5
     - 414.5
     - 521.4 / 342.3
   * - ``pt_out``
     - ``pt_out[98]``
     - ``clk``
     - 599.0
     - 591.5
     - 378.9
     - 377.9
     - 530.6 / 342.9
   * - ``pready``, ``pslverr``, ``prdata``
     - ``pslverr``
     - ``pclk``
     - 258.1
     - 255.9
     - 145.4
     - 143.2
     - 196.9 / 119.3
   * - ``scan_out[15:0]``
     - ``scan_out[5]``
     - ``clk``
     - 886.5
     - 874.7
     - 642.7
     - 638.8
     - 608.6 / 381.0
   * - ``scan_out[16]``
     - ``scan_out[16]``
     - ``pclk``
     - 279.4
     - 272.5
     - 162.6
     - 160.4
     -

Hold at the outputs reads up to 28 ps optimistic in these views. ``write_timing_model`` keeps one
clock-to-output arc for each output edge, built from the latest arrival, and min analysis uses the
same arc. Against the routed block the views read output hold up to 28.2 ps late at SS
(``out_valid``) and 18.1 ps at FF (``scan_out[5]``), as the record of views run 016 found (section
Timing models against the routed block). A hold check that the chip makes at a block output must
therefore keep that much margin. Setup agrees with the routed block within 0.1 ps at every port, and
so does hold at every input.

Other limits of the views:

- They hold no on-chip variation. A derate that the chip sets applies to the clock-to-output arcs,
  but not to the setup and hold checks.
- ``cl_data[127:58]``, ``paddr[1:0]`` and ``penable`` have no arc, because nothing reads them.
  ``scan_en`` has no arc in function mode, and there is no Liberty view of shift mode, so scan timing
  at chip level must use the netlist, the SPEF and ``schorl_trc_shift.sdc``.
- ``rst_n`` and ``presetn`` have a setup arc only. They are asynchronous, and sign-off bounds only
  the wire to the first synchronizer stage (at most 1 ns), so the figure is no requirement on the
  chip.
- The typical view was written but not compared with the routed block at TT.

Scan
----

Sixteen chains run on ``clk`` and one on ``pclk``, with 11,529 flops in all in top run 016. Chains 0
to 7 each begin with one lane's own chain of 141 flops. ASAP7's scan flop has only an inverted
output, so a chain inverts data at every stage. ``scan_en`` is low in function. The chains are first
stitched by location after global placement and then reordered by clock leaf once the tree is built.
In top run 016 a ``clk`` chain then visits 61 to 120 of the top's clock leaves and the ``pclk``
chain 8. The order of flops in a chain is therefore set by the layout and is read from the final
netlist (``scripts/scan_shift.py`` traces it).

.. list-table:: Scan chains of top run 016, traced in the final netlist by ``scripts/scan_shift.py``
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (inverting stages)
     - Of which one lane's chain
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 785
     - 141
     - inverted
   * - 1 to 6
     - ``clk``
     - 786 each
     - 141
     - true
   * - 7
     - ``clk``
     - 782
     - 141
     - true
   * - 8 to 12, 14, 15
     - ``clk``
     - 645 each
     - none
     - inverted
   * - 13
     - ``clk``
     - 646
     - none
     - true
   * - 16
     - ``pclk``
     - 85
     - none
     - inverted

Every flop inverts, so a chain of odd length delivers the inverse of what was shifted in. The longest
chain needs 786 shift cycles. Shift runs with ``scan_en`` high and both clocks at 100 MHz, and the
scan ports have 40% of the shift period (4 ns) as their budget on each side. The reset pins must be
held high during shift. The last scan-shift check (``make scan-shift`` on run 016) shifted 850
cycles through all 17 chains in a zero-delay Icarus simulation of the final netlist and passed,
with the lengths and polarities above. It checks the connection and the polarity of each chain, not
its timing. Shift timing is checked by sign-off in shift mode, whose setup was +468.7 ps at SS and
hold -0.5 ps at FF in top run 016 (the same endpoint as in function mode).

Keep-outs
---------

The abstract of views run 016 obstructs the whole outline on M1 to M7 and on the six threshold
implant layers. The chip therefore routes over the block on M8 and M9 only, and places nothing
inside the outline. The 1.08 um margin between the die and the core holds no rows or cells, so two
abutted slices keep 2.16 um between their rows.

- M7 inside the corridor window belongs to the pass-through, and M7 elsewhere to the block's own
  straps. The chip adds no M7 over the block.
- M8 over the block carries the chip's supply straps at the heights given under Power. Signal routes
  of the chip on M8 must keep clear of those heights, and may use M9 freely.
- Signal pins are reached from outside the outline on their own layer: M4 on the west and east
  edges, M5 at the south-west corner and M7 for the pass-through.

The stacking leaves one access problem open. Slice k+1 abuts the south edge of slice k along its
whole width, and its abstract obstructs M1 to M7 up to that edge. The APB, ``pclk``, ``presetn`` and
scan pins of slice k (x 2.172 to 13.404 um on M5, south edge) then face an obstructed outline, so no
chip route can reach them on any slice but the southernmost. Either the stack keeps a routing channel
between slices at the west end (the pass-through pins would then be joined by straight M7 wires
across it, which changes the margins given above), or the APB and scan pins move to the west edge.
This follows from the pin map and the abstract. It has not been tried in a chip-level placement.

SRAM timing and power rest on typical models
--------------------------------------------

The kit's fakeram Liberty files (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_64x256``) hold
one corner only, typical at 0.7 V and 25 C. Their arcs are fixed numbers, for example 218 ps from
clock to read data and 50 ps of setup in ``fakeram_256x64`` at any slew and load. Sign-off loads the
same files at SS and FF, so every path that starts or ends at an SRAM pin is an estimate at those
corners. The constraints give the SRAMs a derate of 10% (twice the 5% of the cells) to cover part of
that. The following rest on these models:

.. list-table:: SRAM paths in the sign-off of top run 016, function mode
   :header-rows: 1

   * - Path
     - Worst slack
     - Where
   * - setup into an SRAM pin, SS
     - +120.5 ps
     - ``u_ingest/offer_q[0]`` to the address of column 0, bank 0
   * - setup from an SRAM output, SS
     - +353.3 ps
     - column 4, bank 0, read data to its slice register
   * - hold into an SRAM pin, FF
     - +5.2 ps
     - write register of column 0 to ``wd_in[56]`` of bank 0
   * - hold from an SRAM output, FF
     - +149.3 ps
     - column 2, bank 1, read data to its slice register

The hold into the SRAMs at FF is the one that can fail on real memories, because its margin is
smaller than any plausible difference between a typical and a fast hold figure. No port of the block
is driven by an SRAM directly, since every output comes from a flop, so the Liberty views of the top
carry no SRAM arc. They do carry the SRAMs' clock pins in the clock tree's spread.

Power and IR drop rest on the same models. The sign-off power check counts each SRAM with the
figure in the sign-off configuration (2.0 mW for ``fakeram_256x64``, 1.0 mW for ``fakeram7_256x32``
and 4.0 mW for ``fakeram7_64x256``) and whatever its Liberty file states. The macros (SRAMs and
lanes together) make up 65.0 of the 71.5 mW, and the worst IR drop lies at a track-store SRAM, so
both the drop and the per-crossing currents above are estimates until the memories have real views.

Open items
----------

The top is not signed off. Each item below is a row of the pending list of the sign-off
configuration or an open point of the project's README, with figures from top run 016.

.. list-table::
   :header-rows: 1

   * - Item
     - State in top run 016
     - Effect on the chip
   * - hold
     - -0.5 ps at FF on 1 of 22,683 endpoints (``u_track_store/read_word[16]`` to
       ``u_prop/g_chain[0].g_row[0].g_stored.value_q[16]``), in function and shift. The metal-free
       ECO found no other cell to swap on that path.
     - inside the block
   * - electrical
     - 96 pins over the 320 ps slew limit at SS (worst 425 ps), 19 at TT, 16 at FF, and one pin over
       its capacitance limit (24.3 fF against 23.04) at every corner
     - inside the block
   * - clocks
     - port skew: 76 of 956 port registers more than 55.5 ps from the mean, worst 111.5 ps after it at
       SS (``u_passthru/station1_q[215]``). Clock slew at TT is 131.5 ps against 60 on 44 of 10,401
       pins.
     - the port timing above already contains the skew, and the margin across the abutment depends on it
   * - routing and LVS
     - four markers of the detailed route on M3 against supply shapes, three beside the via stack of the
       last M7 pair west of the corridor. One is a short of VDD to ``u_track_store/_0775_`` at
       (109.53, 62.91) um, which lvs reports.
     - the GDS is not clean, and the block cannot be taped out as it stands
   * - flat timing
     - hold -0.51 ps at FF on one endpoint in function and shift, setup +3.87 ps at SS, with both
       levels linked flat
     - inside the block
   * - bus plan
     - 7 of 44 rules fail. The pass-through has 23.3% of its wire on M7 against 90% planned.
     - none at the boundary, since the pins are where the table above gives them
   * - mutants
     - three survivors of the mutant draw (6, 17 and 97). 17 is proved equivalent, 6 and 97 are proved
       only under the conditions stated in the README.
     - none
   * - hold buffers
     - 8,844 added after the tree and 91 after global routing
     - none, beyond area and leakage
   * - APB and scan pin access under abutment
     - see Keep-outs. This is not a sign-off row.
     - the chip cannot reach the APB and scan pins of a slice that has another slice to its south
   * - SRAM models
     - typical only. See the section above. This is not a sign-off row.
     - SRAM timing at SS and FF, power and IR drop are estimates

What these notes rest on
------------------------

We read the final database, the sign-off report and the IR logs of top run 016, the Liberty views,
abstract and run record of views run 016, the run record of top run 016, the scan-shift output of
run 016, the constraints, the specification and the interface document. The pin map and the pin
table come from ``flow/scripts/pin_map_png.py`` on ``6_final.odb`` of top run 016. The port and clock
figures were read from the Liberty files of views run 016 with a short parser, at 4 fF on the
outputs. The abutment margins were computed from the same files. No timing, IR or routing run was
made for these notes.

Not checked:

- two abutted slices in one timing or routing run, and access to the APB and scan pins from the chip;
- the per-crossing supply current, which no run reports;
- the SRAM paths with any SS or FF memory model, since none exists in the kit;
- the typical Liberty view against the routed block;
- the lane's own views, which were neither rebuilt nor compared here.
