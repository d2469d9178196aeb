Top run 002: placement repair and the scan enable's budget in the flow
======================================================================

What ran
--------

After top run 001 we added ORFS's setup repair step after placement (``place_repair_timing``),
since a trial ``repair_timing`` on the placed database had taken the worst slack from -84.2 ps to
-2.4 ps with 5 buffers and 18 resized cells. The first flow run with that step showed::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -3567.192 |   -43870.5 | -36101596.0 |  10422 | u_track_store/back_word_q\[249\

In the flow's view ``scan_en`` is free, with a budget on ``clk`` for chains 0 to 15 and one on
``pclk`` for chain 16. The ``pclk`` budget of 4 ns was timed into 10,422 ``clk`` scan enables at the
1.1 ns spacing of the two clocks' edges, a path that no mode has: sign-off holds ``scan_en``
constant in function, and shift runs both clocks at 100 MHz. We stopped that run. Two false paths,
read by the flow only, now cut ``scan_en`` between the clocks. Sign-off never sees them, because
it sets ``SIGNOFF_MODE`` and holds ``scan_en`` by case analysis. The whole top was then rebuilt::

    make top-place
    PLACED_ODB=build/top/results/asap7/schorl_trc/base/3_6_place_repair_timing.odb LANE_VIEWS=build/lane/views \
        openroad -exit scripts/report_placed_timing.tcl

Results
-------

The repair step resized 18 cells and removed 2 buffers for setup, and added 226 hold buffers on the
staging SRAM's write data::

    final |       2 |      18 |        0 |      0 |     0 |    +0.0% |    0.202 |   -40000.0 |        0.0 |      0 |
    final |       0 |     226 |            0 |    +0.1% |   0.009 |   0.000 | u_rans/u_packer/u_staging/u_macro/wd_in[52]

SS, placement parasitics, ideal clocks, 5% derate and 35 ps uncertainty:

==============================  ===================  ======================
figure                          after placement      after placement repair
==============================  ===================  ======================
WNS, function mode (ps)         -84.2                +14.6
WNS, flow's view (ps)           -84.2                +0.3
TNS (ps)                        -84                  0
hold, ideal clocks (ps)         +5.8                 +15.3
==============================  ===================  ======================

The worst function-mode endpoints are now the packer's frame counter and a slice register of
track-store column 2. The outline is that of top run 001. Global placement's last routing estimate
in this run was::

    [INFO GPL-0041] Total routing overflow: 700.9544
    [INFO GPL-0042] Number of overflowed tiles: 8412 (6.03%)

That is higher than the estimate quoted for top run 001 and has not been checked by global
routing. The compute band beside the western lanes is the first place to look.

Not checked
-----------

- Clock tree, routing and sign-off of the top are still to come. The clock tree will start from
  ``3_place.odb`` unless the flow is changed to take the repaired database.
- Setup margin at placement is thin (+14.6 ps) and will be spent by the tree's skew.

.. image:: top-002.png
