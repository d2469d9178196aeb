Top run 009: global routing without overflow
============================================

What ran
--------

``make top-final`` at d96af17, from the clock tree of run 008: global routing with the clock nets'
non-default rule taken off and a layer adjustment of 0.10, the repair after it, detailed routing and
the GDS.

Results
-------

Global routing and its repair::

    [INFO FLW-0990] pre_grt_top: non-default rule taken off 216 clock nets
    Total          5531986       1477128           26.70%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:03:20
        final |       1 |      35 |      113 |      0 |    71 |    +0.0% |  -31.119 |   -72334.2 |     -116.5 |     13 | u_prop/residual_y1_q\[20\]$_DFF_P_/D
    [INFO RSZ-0046] Found 1329 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 187 hold buffers.

==========================================  ===============  ===============
figure, global-route stage                  run 008 (0.15)   run 009 (0.10)
==========================================  ===============  ===============
overflow after the first route              0 (30 iter.)     0
global routing runtime                      15:37            3:20
setup after repair, flow view (ps)          -85.6 (18)       -31.1 (13)
hold after repair, flow view (ps)           +5.0             +5.0
hold buffers added                          279              187
stage                                       stopped          23 minutes
==========================================  ===============  ===============

Detailed routing had not finished when this record was first written.
