Top run 008: the channels get their rows back
=============================================

What ran
--------

``make top-cts`` at 036bec7, from synthesis, then scratch global routes of ``4_cts.odb`` and the
stock global-route stage at the platform's layer adjustment (036bec7) and at 0.15 (1bb36f4).

Cause
-----

Run 007's overflow band was not a capacity problem of channel 3. The floorplan made every channel
and the west column exactly 14.04 um of rows, the shortest row that the plan allows, and the row
cutter drops a row of that width (``cut_rows`` kept none of them below a limit of 13.95 um). The
field therefore had no row at all between y = 74 and 160 um. Every slice and write register, the
bank-select multiplexers and the scheduler were legalized south or east of the field, and the
SRAMs' data ran over the SRAMs to reach them::

    run 007  [INFO ODB-0303] The initial 618 rows (3051066 sites) were cut with 27 shapes for a total of 836 rows (1104776 sites).
    run 008  [INFO ODB-0303] The initial 618 rows (3051066 sites) were cut with 27 shapes for a total of 2472 rows (1530136 sites).

Fix
---

``flow/floorplan_top.py`` now makes each channel and the west column four sites wider than the
shortest row (14.256 um of rows), and column 0's registers are moved into the west column like the
others. The outline, the lanes and the IR sources are unchanged. The floorplan check fails a channel
whose rows cover less than 90% of a bank's height, and it fails all eight banks on run 007's database.

Results
-------

==================================================  ============  ============
figure                                              run 007       run 008
==================================================  ============  ============
row sites                                           1,104,776     1,530,136
cell area in the four channels (um2)                0             1,414
setup after the tree, flow view (ps)                -33.4         +0.26
hold after the tree, flow view (ps)                 -3.2          +2.86
hold buffers after the tree                         8,854         9,452
scratch global route, 3 iterations, overflow        29,823        1,672
==================================================  ============  ============

The clock tree stage::

    [INFO FLW-0968] clock_balance_top: ungated mean 466.5 ps, gated means 353.5 to 504.2, lane flops 416.2 to 548.8
    [INFO RSZ-0032] Inserted 9452 hold buffers.
    worst slack max 0.26
    worst slack min 2.86

What is left after three iterations sits at the corridor's edges (x = 100 to 160 um, beside the
stations and at the lanes' north edge) and at the mouth of channel 2. More iterations at the
platform's layer adjustment of 0.25 brought it down slowly, and the detours cost setup:

=================================  ==========  ==========  ============
scratch global route               iterations  overflow    setup (ps)
=================================  ==========  ==========  ============
adjustment 0.25                    3           1,672       -88
adjustment 0.25                    12          624         -345
adjustment 0.15                    6           159         -121
=================================  ==========  ==========  ============

The stock stage at 0.25 was stopped after 30 iterations, when it began its iterations again with
a clock net's non-default rule taken off (GRT-0273). At 0.15 it reached no overflow after 30
iterations::

    Total          5186194       1573141           30.33%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1047762 um
    [INFO GRT-0303] Global routing runtime = 00:15:37

The repair that follows left setup at -85.6 ps on 18 endpoints and fixed hold to +5.0 ps with 279
buffers (1,449 endpoints had failed at up to -95.7 ps). The incremental route after it then went
round the same loop of dropping one clock net's rule and starting again, on one thread, and was
stopped after 22 minutes. Run 009 takes the rule off all 216 clock nets before global routing
and routes at 0.10.

The worst path at global route, before repair, is launched by a gated cluster-store register on
a late clock (519 ps) and captured by a residual register on an early one (428 ps).

Not checked
-----------

No database of this run was routed in detail. Detailed routing and sign-off are in run 009.

.. image:: top-008.png
