Top run 005: global routing congested by the pass-through inverters
====================================================================

What ran
--------

``make top-final`` at 569ff8d: lanes on the top's tracks with rows under them, clock tree with
gates, lanes and SRAMs balanced and chains reordered by leaf, hold repair at 5 ps with up to 40%
new buffers and a wider legalizer reach.

Results
-------

The tree stage closed in 7 minutes::

    [INFO FLW-0968] clock_balance_top: ungated mean 463.0 ps, gated means 368.5 to 472.2, lane flops 424.8 to 452.8
    [INFO RSZ-0032] Inserted 11089 hold buffers.
    worst slack max 11.39
    worst slack min -3.35

Global routing found access to every pin this time, but ran its 30 overflow iterations at two to
three minutes each. We stopped it after 23 and read the congestion from a scratch global route of
the same database with three iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              719765        318954           44.31%            29 /  1 / 11674
    M3              919628        439126           47.75%             1 / 18 / 5593
    M4              711380        318547           44.78%            26 /  1 / 16425
    M5              810402        308110           38.02%             2 / 15 / 4013
    M6              684530        285773           41.75%            27 /  0 / 16281
    M7              812287        153660           18.92%             1 / 11 / 6082
    Total          4657992       1824170           39.16%            86 / 46 / 60068

Overflow by 20 um tile (x to the right, y upwards, in um), summed over layers:

====  =====  =====  =====  =====  =====  =====  =====  =====
y     60     80     100    120    140    160    180    200
====  =====  =====  =====  =====  =====  =====  =====  =====
160   884    736    317    10     43     581    270    0
140   4774   15225  1187   17     78     1213   731    0
120   6080   13109  1851   0      10     1169   589    0
100   0      0      3      28     46     948    677    0
====  =====  =====  =====  =====  =====  =====  =====  =====

Three quarters of the overflow lies over track-store columns 1 to 3 in the north bank
(x 60 to 100 um, y 120 to 160 um). The nets there include 288 pass-through nets. Each station's
flop has only QN, so synthesis put an inverter behind it, and those inverters were not in the
station fences::

    u_passthru/station1_q\[108\]$_DFF_P_  QN  (129.2, 165.6)
    u_passthru/_1044_                     A   (67.3, 167.8)

The placer set the 288 inverters of station 1 about 50 um west of the corridor, so every bit
crossed the field twice. The transport and write registers of the state bus (``back_word_q``,
``column_write_q``) add to the same tiles. A second band of about 1,000 a tile runs down the whole
height at x 160 to 200 um, around channel 3 and the field's east edge. We have not yet traced it.

Fix
---

``flow/scripts/macros_top.tcl`` now puts each pass-through inverter in the fence of the station
whose flop drives it (station 1 where a port drives it). The top is placed again from the
floorplan.

Not checked
-----------

Detailed routing and sign-off were not reached.

.. image:: top-005.png
