Top run 007: write word under its channels, overflow halved
============================================================

What ran
--------

``make top-cts`` at 6332283, placed again from global placement with each column's 64 bits of the
write transport register moved into the compute band under that column's channel, then a scratch
global route of ``4_cts.odb`` with three overflow iterations, as in runs 005 and 006.

Results
-------

The clock tree stage::

    [INFO FLW-0936] slice_registers_top: 448 transport register flops moved under their channels
    [INFO FLW-0968] clock_balance_top: ungated mean 465.6 ps, gated means 382.4 to 495.2, lane flops 405.5 to 471.5
    [INFO RSZ-0032] Inserted 8854 hold buffers.
    worst slack max -33.40
    worst slack min -3.20

Global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              719754        294413           40.90%             9 /  1 / 3835
    M3              919628        471075           51.22%             1 /  4 / 338
    M4              711380        301150           42.33%            10 /  1 / 11959
    M5              810402        328101           40.49%             2 / 11 / 737
    M6              684530        284208           41.52%            11 /  2 / 12215
    M7              812287        156829           19.31%             1 /  8 / 739
    Total          4657981       1835776           39.41%            34 / 27 / 29823

==============================  ============  ============
figure                          run 006       run 007
==============================  ============  ============
overflow, all layers            54,502        29,823
overflow, x 60-100, y 120-160   39,712        4,405
overflow, x 160-200, all y      8,440         18,275
setup, flow view (ps)           +4.6          -33.4
hold, flow view (ps)            -2.5          -3.2
hold buffers after the tree     5,943         8,854
==============================  ============  ============

The write word no longer crosses the north bank. What remains is a band down the whole height at
x = 160 to 200 um, over channel 3 and column 6 and along the field's east edge, mostly on the
horizontal layers M4 and M6. The worst setup path moved to the return-path adder
(``u_prop/pair_sum_q``), 30 ps short after repair.

Next
----

- The east band is almost all horizontal (18,020 of 18,275). Its nets are the track store's bank
  read data and bank-select logic, the slice registers of columns 5 and 6, and the operands of the
  eastern lanes (``lane_a``, ``lane_b``). Channel 3 takes both columns' 256 slice and write
  registers and their hold buffers, with 128 transport flops just south of it, and column 6's read registers were
  legalized out of it (x up to 191 um, y down to 66 um), so its bits run east-west over the SRAMs.
  Channel capacity against these registers and their hold buffers is the first thing to check.
- Find why the return-path adder lost 38 ps against run 006; the lanes' clocks came out earlier
  (405 to 472 ps against a mean of 466 ps).

Not checked
-----------

The stock global route with 30 iterations, detailed routing, GDS and sign-off were not run.

.. image:: top-007.png
