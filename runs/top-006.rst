Top run 006: pass-through in its fences, state-bus write word still crossing the field
=====================================================================================

What ran
--------

``make top-grt`` at 1e206cb, placed again from the floorplan with the 576 pass-through inverters
held in their stations' fences. As in run 005 we stopped the stock global route during its
overflow iterations and read the congestion from a scratch route of ``4_cts.odb`` with three
iterations.

Results
-------

The clock tree stage::

    [INFO FLW-0935] macros_top: 576 pass-through inverters held with their stations
    [INFO RSZ-0032] Inserted 5943 hold buffers.
    worst slack max 4.56
    worst slack min -2.49

Half as many hold buffers as in run 005 were needed. Global routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              719720        316241           43.94%            34 /  1 / 10927
    M3              919628        455473           49.53%             2 / 19 / 7026
    M4              711380        305833           42.99%            27 /  1 / 12846
    M5              810402        321787           39.71%             2 / 11 / 5456
    M6              684530        286253           41.82%            22 /  1 / 12863
    M7              812287        143386           17.65%             2 / 10 / 5384
    Total          4657947       1828973           39.27%            89 / 43 / 54502

========  =====  =====  =====  =====  =====  =====  =====
y (um)    60     80     100    120    140    160    180
========  =====  =====  =====  =====  =====  =====  =====
160       1022   540    583    2      74     381    290
140       8886   12962  741    1      66     917    501
120       7192   10672  827    0      6      727    443
========  =====  =====  =====  =====  =====  =====  =====

The pass-through's own nets left the hot tiles, but the tiles over columns 2 and 3 of the north
bank kept 39,712 of the overflow. They hold no cells: the tiles lie over the SRAM bodies, where
M2 to M4 are blocked, and the nets crossing them are the state bus's write path
(``back_word_q``, ``write_word``, ``column_write_q``, about 26,000 of the net entries). The
448 flops of the write transport register ``back_word_q`` were spread over x = 10 to 224 um and
y = 32 to 168 um, so bits of one column's write word crossed other columns to reach their write
registers in the channel.

Fix
---

``flow/scripts/slice_registers_top.tcl`` now also moves each column's 64 transport-register bits
into the compute band just south of that column's channel, which is where the bus plan puts the
transport register.

Not checked
-----------

Detailed routing and sign-off were not reached. The band at x 160 to 200 um (8,440 in all)
remains untraced.

.. image:: top-006.png
