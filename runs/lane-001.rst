Lane run 001: first layout of trc_mac_lane
==========================================

What ran
--------

We took ``trc_mac_lane`` from RTL to GDS with ORFS at 900 MHz, SS for setup and FF for hold, with
scan inserted by our own odb scripts, and wrote its views for the top. The commands, from the
project's root::

    make -f flow/lane.mk lane-views
    signoff run signoff/trc_mac_lane.toml --only timing,layout --out build/signoff-lane-tl3
    signoff run signoff/trc_mac_lane.toml --early build/lane/results/asap7/trc_mac_lane/base/3_place.odb --out build/signoff-lane-early3
    signoff run signoff/trc_mac_lane.toml --only logic,decks --out build/signoff-lane-ld
    $PYTHON_EXE flow/scripts/layout_png.py build/lane/views/trc_mac_lane.gds runs/lane-001.png

``lane-views`` runs synthesis, placement, the tree, routing and the final report, then writes the
Liberty view of each corner in a session of its own, the abstract LEF and the GDS into
``build/lane/views/``. After a comment change in the SDC we ran it all again, with the same
figures to the last digit.

Synthesis
---------

The stock adder map (FAx1 and HAxp5) left the partial-product stage 231 ps short at SS before
placement. With ``ADDER_MAP_FILE`` empty and ``SYNTH_ARGS = -noabc``, Yosys's own adders met it
with 251 ps to spare, for 47% more area. Only LVT cells are used, so the SLVT share is 0%.

============================  ============  ============
figure                        stock map     chosen
============================  ============  ============
cells                         2,471         3,080
area (um2)                    259.0         379.9
reg-to-reg slack at SS (ps)   -231.5        +251.4
============================  ============  ============

Scan swapped 141 flops for SDFHx1 and stitched them into one chain from ``scan_in`` on the west
edge to ``scan_out`` on the east edge. A trace of the routed netlist reached ``scan_out`` after all
141 flops.

Power grid
----------

The first layout had M5 straps at a 5.4 um pitch, and the flow's own drop analysis read::

    Percentage drop  : 0.73 %     (VDD, slow corner, 5.22 mW at the flow's default activity)

That is over the 0.5% that the architecture, section Power, gives the lane. Most of the way from a
cell to a strap runs along the M1 and M2 rails, so we halved the strap pitch to 2.7 um. The second layout read
0.45% on VDD and 0.40% on VSS, and routing stayed clean.

Results
-------

Figures from signoff's timing and layout groups, with extracted parasitics and 5% derates.

==============================  ==========  ==========
figure                          pitch 5.4   pitch 2.7
==============================  ==========  ==========
setup slack, func, SS (ps)      95.4        90.1
hold slack, func, FF (ps)       13.5        12.7
TNS (ps)                        0           0
placed cells (no taps)          3,320       3,319
cell area (um2)                 409.7       409.6
utilisation                     60.2%       60.2%
router violations               0           0
flow IR drop, VDD               0.73%       0.45%
==============================  ==========  ==========

The worst setup path is the partial product ``b_q[3]`` to ``part_low_q[28]`` at SS. The tree's mean
latency is 97 ps at SS and 60 ps at FF, with 18 ps of skew. After the tree, repair added 197 hold
buffers, 40 of them on the operand inputs and 114 on the scan links.

Verdicts::

    SIGNOFF FAIL trc_mac_lane (not signed off): 11 passed; failed: power, ir
    SIGNOFF PARTIAL trc_mac_lane (not signed off): 5 passed            (early, placed database)
    SIGNOFF PARTIAL trc_mac_lane (not signed off): 7 passed            (logic and decks)

What failed or was not checked
------------------------------

- ``power`` and ``ir`` could not run, since ``tb/trc_mac_lane_tb.sv`` does not exist yet. The drop
  above is the flow's estimate, not signoff's figure at its corner and workload.
- ``bench``, ``gatesim``, ``coverage`` and ``mutants`` were not run for the same reason.
- The Liberty views were not compared with the layout at the top. They keep the 5% derates of the
  SDC, so clock-to-output arcs are derated again by the top's own derate.

.. image:: lane-001.png
