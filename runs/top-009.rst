Top run 009: global routing without overflow
============================================

What ran
--------

``make top-final`` at d96af17, from the clock tree of run 008 (the same placement and tree): global routing with the clock nets'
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

Detailed routing stopped in its first iteration, after 8 minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net u_track_store/g_column\[0\].bank_read_data\[49\] in worker of routeBox ( 15960 87780 ) ( 19950 91770 ).
    Failed to find a path between pin u_track_store/g_column\[0\].g_bank\[1\].u_sram/u_macro/rd_out[21] and source aps:

The 37 errors all lie at SRAM pin edges (columns 0, 3 and 4, the workers of the first batch), on
read and write data nets and on the clock leaves that reach the SRAMs' clock pins.

Cause
-----

The SRAMs' M4 pins are 24 nm squares whose centres lie on M4 tracks only when the macro's y is a
multiple of 48 nm. The banks stood at y = 73.98 and 118.26 um and the tables at 81.54 and 125.82 um,
all a quarter track off, so no M4 track runs through a pin's centre (``rd_out[21]`` of column 0,
bank 1 spans y = 80.076 to 80.100 um, against tracks at 80.076 and 80.124 um). Pin access still
found access points, and run 009 had reached no detailed routing before. The staging SRAM (y = 17.28
um) and the lanes were on the grid.

Fix
---

``flow/floorplan_top.py`` puts every SRAM's y on a 2.16 um grid, which is a multiple of both the
row height and the M4 pitch, as the lanes already were. The floorplan check now fails a macro pin on
M4 whose centre is off the M4 tracks. On run 009's database it reports 2,246 of 2,791 such pins.
