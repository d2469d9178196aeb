schorl-TRC integration notes
============================

The chip carries 18 instances of ``schorl_trc``, one per sector, stacked so that the pass-through of
one slice feeds the next. These notes give what chip integration needs beyond the port list in the
interface document. Figures come from top run 001 and lane run 003 and will move until the top is
signed off.

Outline and pins
----------------

The block is a rectangle of 268.8 x 169.0 um with its long side east-west. The outline follows from
a starting utilization of 52% and is fixed at RTL freeze, which has not been declared yet.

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

Stacked slices connect ``pt_out[i]`` of one block to ``pt_in[i]`` of the next by abutment. The
corridor is a window in the block's M7 straps, so the chip's grid must not add M7 there.

Power
-----

The block routes on M1 to M7 and leaves M8 and M9 to the chip. Its supply pins are pairs of M7
straps (VDD and VSS, 0.544 um wide, 1.0 um apart) at a pitch of 50.4 um, with the gap between two
pairs centred on the corridor. The chip's M8 straps are expected to drop onto them. The block's
share of the 3% static drop is 2.5%, of which the lane takes 0.5%. The sign-off IR run takes its
sources where M8 straps 50.4 um apart would cross our M7 straps; those points were set for an
earlier outline and must be moved to the present straps before the top's full sign-off.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Both resets are asserted asynchronously and synchronized
inside the block, with the minimum lengths given in the specification. Port budgets count from the
mean clock arrival at the port registers, so the chip's clock tree should present ``clk`` to the
block with a latency close to its neighbours'. The lane adds 97 ps of its own clock latency at SS
and 60 ps at FF.

Scan
----

Sixteen chains run on ``clk`` and one on ``pclk``. Chains 0 to 7 each end in one lane. ASAP7's scan
flop has only an inverted output, so a chain inverts data at every stage. ``scan_en`` is low in
function.
