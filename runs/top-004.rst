Top run 004: clock tree closed, global routing stopped at the lanes' scan enable
===============================================================================

What ran
--------

``make top-final`` from b64e015 with the clock-tree changes of top run 003, after three attempts
that stopped earlier and decided the placement:

- Slice registers held by placement regions: detailed placement found no site for a slice register
  of column 0 (``DPL-0017``), then, with the region edges off the site grid, for one of column 1.
  With the edges snapped to the grid, global placement diverged (``GPL-0307``). The registers of
  columns 1 to 6 are now moved into their channels after global placement
  (``flow/scripts/slice_registers_top.tcl``), and column 0's keep their places.
- A first tree with chains in location order: 7,874 hold endpoints, and repair was stopped at
  9,720 buffers with -144 ps left. The chains are now reordered by clock leaf after the tree
  (``flow/scripts/scan_restitch_top.tcl``): 17 chains, 45 to 130 leaves each.
- Hold repair at a 15 ps margin ran into its buffer limit (``RSZ-0060``) after 12,141 buffers. The
  stages after placement now keep 5 ps over the 8 ps uncertainty and may add buffers up to 40% of
  the cells.

Results
-------

The tree and its repair took 3.5 minutes::

    [INFO FLW-0968] clock_balance_top: ungated mean 437.6 ps, gated means 346.6 to 522.5, lane flops 420.3 to 478.2
    [INFO FLW-0983] scan_restitch_top: 10399 flops reordered by clock leaf, 18 buffers removed, ...
    final |       0 |      34 |       21 |      0 |    11 |    +0.0% |   12.417 |   -70617.1 |        0.0 |      2 | u_rans/u_packer/frame_count\[31\]$_SDFFE_PN0P_/D
    [INFO RSZ-0046] Found 2798 endpoints with hold violations.
    final |       0 |    9557 |            0 |    +2.5% |   5.000 |   0.000 | u_track_store/g_column[3].g_bank[1].u_sram/u_macro/wd_in[12]
    worst slack max 12.71
    worst slack min -3.01

One gate (``u_prop/g_field[9]``) stays 85 ps late, because no leaf early enough lies within reach.
Most hold buffers sit at the SRAMs' data pins, which need 50 ps of hold.

Global routing then stopped in pin access::

    [ERROR DRT-0073] No access point for u_array/g_lane\[0\].u_lane/scan_en (trc_mac_lane).

The lanes stood at y = 1.08 um, which puts their M4 pins half a track off the top's M4 tracks.
``scan_en`` has the smallest pin (0.084 x 0.024 um), and five of the eight lanes' had no access.

Fix
---

The floorplan generator now puts each lane's origin on a grid of 0.432 um in x (sites and M5 tracks)
and 2.16 um in y (rows and M4 tracks). The lanes move up to y = 2.16 um and the compute band loses
one halo's height (25.92 um, above the 14.04 um minimum). The top is placed again.

Not checked
-----------

No routing, so no hold at FF with extracted parasitics and no sign-off.
