Top run 003: the first clock tree, stopped by detailed placement
================================================================

What ran
--------

The placement of top run 002 went on to the clock tree with ``make top-cts``, at b4010fd with the
flow's settings split into placement and back-end files. The tree step copies the repaired
placement (``3_6_place_repair_timing.odb``) to ``3_place.odb`` first, because the flow's tree step
reads that name. The SRAMs' clock pins were taken off the tree before it was built and hung on a
leaf afterwards, and setup and hold were repaired in ``POST_CTS_TCL``.

Results
-------

Setup repair after the tree reached the margin, and hold repair did not::

    final |       5 |     411 |       84 |     38 |    30 |    +0.1% |  -20.009 |   -70289.8 |      -98.2 |     45 | u_prop/g_chain\[2\].g_row\[3\].g_stored.g_gate.u_gate/u_cell/SE
    [INFO RSZ-0046] Found 7272 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2364 hold buffers.
        final |       0 |    2364 |            0 |    +4.6% | -240.793 | -14929.390 | u_prop/g_field[7].field_q[6]$_SDFF_PP0_/SI
    [ERROR DPL-0036] Detailed placement failed.

The hold buffers could not be legalized next to the SRAMs' pin edges and the port buffers, and the
run stopped without a database. We rebuilt the tree in a scratch session from the same placement
and read the clock arrivals (SS, placement parasitics):

- The tree builder put the 98 clock gates and the 8 lanes on a tree of their own and the 4,959
  ungated flops on another. The ungated flops were clocked at 414 to 470 ps (mean 436.5). The flops
  behind the gates came 20 to 200 ps later (means of 418 to 636 ps a gate), because the gates' own
  branches were not counted when the two trees were balanced.
- The post-tree hook looked for leaves named ``clknet_leaf_*_clk``. With two trees that is the
  gates' tree, so the SRAMs were hung on it and one was clocked at 488 ps through a 250 ps wire.
  The write data into it then missed hold by 227 ps, at every one of its 64 data pins.

Fix
---

``flow/scripts/clock_balance_top.tcl`` now runs after the tree, before the repair:

- The lanes' clock pins are taken off the tree together with the SRAMs'.
- A gate whose flops come more than 30 ps after the ungated flops' mean is moved to an earlier
  leaf within 40 um, a lane is hung on a leaf that clocks its flops at the mean, with its slow
  insertion delay of 79.7 ps from its Liberty view, and an SRAM on a leaf of the ungated flops'
  tree within 80 um. Each is measured again with fresh parasitics and moved again, in up to three
  passes.
- Only leaves take new pins. A first version also used trunk nets, and the lanes' long wires
  slowed every flop below them by up to 85 ps.

In the scratch session the script gave:

==============================  ==================  ==================
arrival at SS (ps)              stock tree          after the script
==============================  ==================  ==================
ungated flops, mean             436.5               436.9
gated flops, means by gate      418 to 636          388 to 506
lane flops                      not balanced        402 to 489
SRAM clock pins                 up to 488 (wrong)   +16 to +59 from the mean
==============================  ==================  ==================

Two more changes went into the next run. The slice registers now sit in their channels (regions
from the floorplan generator), which the bus plan asks for and this placement had not done. The
flow gives ``scan_en`` a multicycle of nine core periods, because its worst setup endpoints were
clock gates' ``SE`` pins timed at 900 MHz, a path that no mode has.

Not checked
-----------

- No database was written, so routing, hold at FF and sign-off were not reached.
- The scratch figures use placement parasitics at SS only.
