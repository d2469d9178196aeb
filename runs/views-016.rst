Views 016: hand-off views of schorl_trc from run top-016
=========================================================

The top is handed off as a hard block in the same way as the lane, as layout, abstract, timing
models, netlists, parasitics and constraints. ``make views`` writes them from the final database into
``build/views/top``. None of them are committed.

What ran
--------

The views were built from a copy of run top-016's final results (``6_final.odb``, ``.gds``, ``.v``,
``.spef``) and its lane views, in a scratch tree that links this checkout's Makefile, flow and
constraints. We ran ``make -o top-final views`` there, so that make took the copied results as final
and rebuilt no flow stage. Each OpenROAD session ran at 2 threads, one after another.

- The first pass took 413 s. Its output arcs read late, which is traced below to the SDC's port
  loads.
- After the fix, the second pass took 444 s (7.4 minutes). Each of the five sessions reads the
  148 MB database and the 144 MB SPEF and takes about a minute. The figures below are from this pass.

Views
-----

=============  ==========================================  ======================================
view           top (``build/views/top``)                   lane (``build/lane/views``)
=============  ==========================================  ======================================
layout         ``schorl_trc.gds``, the flow's 6_final.gds  ``trc_mac_lane.gds``
               with the lanes merged
abstract       ``schorl_trc.lef``, pins on M4, M5 and M7,  ``trc_mac_lane.lef``, pins and supply
               supply straps on M7, obstructions M1 to M7  straps on M5, obstructions M1 to M5
timing         ``schorl_trc_slow.lib``, ``_typical.lib``,  ``trc_mac_lane_slow.lib``,
               ``_fast.lib``, function mode                ``_typical.lib``, ``_fast.lib``
netlist        ``schorl_trc.v`` (the flow's 6_final.v),    none (the lane's own 6_final.v)
               ``schorl_trc_pg.v`` with supply pins
parasitics     ``schorl_trc.spef``                         none
constraints    ``schorl_trc_func.sdc``,                    none (``constraints/trc_mac_lane.sdc``)
               ``schorl_trc_shift.sdc``
=============  ==========================================  ======================================

The kit's extraction rules hold one process corner, so the one SPEF serves the slow, typical and
fast timing corners. Each Liberty view is written in a session that loads its own corner only,
because with both corners loaded the fast view would take the slow delays. The SDC of each mode is
read as sign-off reads it (``SIGNOFF_MODE`` set, tree built, slow and fast corners) and written back
flat by ``write_sdc``. The port budgets then name the register that ``at_mean_arrival`` picked:

=====  ========================================================  ===================================================
mode   clk                                                       pclk
=====  ========================================================  ===================================================
func   ``u_track_store/g_column[0].column_write_q[58]$_DFF_P_``  ``u_regfile/u_apb_if/request_data[22]$_DFFE_PP_``
shift  ``u_ingest/offer_q[16]$_DFF_P_``                           ``u_regfile/u_apb_if/request_data[22]$_DFFE_PP_``
=====  ========================================================  ===================================================

The sessions printed these worst slacks (ps)::

    7_views_slow      setup   5.51   hold  16.96
    7_views_typical   setup 181.69   hold  10.14
    7_views_fast      setup 247.86   hold  -0.56
    7_views_func      setup   5.21   hold  -0.51    (slow and fast)
    7_views_shift     setup 587.99   hold   1.20    (slow and fast)

The func session gives sign-off's figures of run top-016 (+5.2 ps setup at SS, -0.5 ps hold at FF).
The corner sessions read the SDC without its outside drivers and loads, so the slow one reads 5.51
ps. The fast view's session still shows the hold miss of -0.56 ps at FF.

Abstract against the database
-----------------------------

The LEF was read into OpenROAD beside ``6_final.odb``, and every block pin was compared with the
abstract's pin of the same name by signal type, layer and rectangles.

================================  ==========================  ==========================
item                              6_final.odb                 schorl_trc.lef
================================  ==========================  ==========================
outline (um)                      268.758 x 169.02 at (0, 0)  268.758 x 169.02
pins                              1,086                       1,086
missing, extra or different       0                           0
west, M4 (cluster, clk, rst_n)    132                         132
east, M4 (compressed output)      258                         258
south, M5 (APB, scan, pclk, ...)  118                         118
north, M7 (pass-through in)       288                         288
south, M7 (pass-through out)      288                         288
VDD, VSS on M7                    10 straps each              10 straps each, USE POWER
                                                              and GROUND
================================  ==========================  ==========================

The supply straps are 0.544 um wide and run from y 1.071 to 167.949 um. With
``-bloat_occupied_layers`` the obstructions cover the whole outline on M1 to M7, so M8 and above are
free for the chip. They also cover the six threshold implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and
SLVTP), which the writer counts as occupied. The lane's abstract has its two implant layers as well.
The comparison was run once on a copy of the LEF with one pin moved to M6 and the height changed.
It reported ``differs: pt_in[5]`` and the wrong outline.

Timing models against the routed block
--------------------------------------

For SS and FF, two OpenSTA sessions read the same port constraints. The clocks were placed on the clk
(1111 ps) and pclk (10000 ps) ports and propagated, with scan_en held at 0. Every data port had zero
input or output delay against its own clock, and no derates, uncertainty, drivers or loads were
set. One session was the routed block (``6_final.odb`` and its SPEF, in OpenROAD). The other was the
Liberty view as the one instance of a wrapper netlist, in ``sta``. We compared the worst setup and
hold slack at each of the 1,080 data ports. The clocks and both resets were left out.

The slacks count from the clock port's edge, not from the mean clock arrival of the sign-off budgets.
Hold at an input therefore reads about one insertion delay negative.

Worst slack of each interface, routed / view, in ps:

=========================  =====  ================  ================  ================  ================
interface                  ports  setup SS          hold SS           setup FF          hold FF
=========================  =====  ================  ================  ================  ================
cluster input              129    1265.9 / 1265.9   -280.8 / -280.8   1258.1 / 1258.1   -215.4 / -215.4
cl_ready                   1      362.7 / 362.7     713.7 / 741.9     633.0 / 633.0     457.9 / 475.9
compressed output          257    455.3 / 455.3     487.9 / 512.5     700.5 / 700.5     323.8 / 337.5
out_ready                  1      1132.4 / 1132.4   -294.8 / -294.8   1163.3 / 1163.3   -224.1 / -224.1
pass-through in            288    1159.7 / 1159.7   -280.1 / -280.1   1220.6 / 1220.6   -226.6 / -226.6
pass-through out           288    523.0 / 523.0     500.4 / 521.1     733.4 / 733.4     324.9 / 337.7
APB inputs                 47     9676.9 / 9676.8   -23.0 / -23.0     9832.9 / 9832.9   -24.0 / -24.0
APB outputs                34     9752.1 / 9752.1   179.2 / 188.9     9858.8 / 9858.8   109.2 / 115.0
scan_in[15:0]              16     1227.2 / 1227.2   -309.3 / -309.3   1232.6 / 1232.6   -236.4 / -236.4
scan_out[15:0]             16     225.6 / 225.6     587.0 / 603.9     468.9 / 468.9     365.3 / 375.3
scan_in[16] (pclk)         1      9839.4 / 9839.4   112.5 / 112.5     9936.5 / 9936.5   37.6 / 37.6
scan_out[16] (pclk)        1      9733.3 / 9733.3   252.2 / 261.2     9843.2 / 9843.2   148.6 / 154.6
=========================  =====  ================  ================  ================  ================

Port by port, setup agrees within 0.1 ps everywhere, and so does hold at every input. The
reserved bits cl_data[127:58] and the unread paddr[1:0] and penable have no arc in the views and no
path in the routed block, as sign-off's unread-input list gives. scan_en is constant in function
mode and has no arc in either.

Hold at the outputs differs by up to 28.2 ps at SS (out_valid) and 18.1 ps at FF (scan_out[5]). The
view always gives the later arrival. ``write_timing_model`` keeps one clock-to-output arc for each
output edge, built from the latest arrival, and the same arc serves min analysis. At SS,
scan_out[5]'s earliest path arrives 846.5 ps after the clock edge and its latest 885.4 ps. So a hold
check that the chip makes at a block output from these views is optimistic by that spread. The
block's own sign-off holds those paths to the output budgets' -min 0.

The first pass read output setup 12 to 22 ps late at SS (scan_out[5] 21.6 ps, out_data[114] 12.9 ps)
and output hold later still. The views session had kept the SDC's 4 fF on every output, and the arcs
counted it on top of the load that the table is looked up at. With 4 fF on the routed outputs,
output setup of the first-pass views matched to 0.0 ps. ``flow/scripts/views_top.tcl`` now drops
``set_load`` along with ``set_driving_cell`` while it reads the SDC.

The views hold no on-chip variation, because ``write_timing_model`` sets the derates aside while it
measures. With sign-off's 5% derates on the routed side only, routed setup at SS was 12 to 49 ps below
the view's (pt_in[264] 48.7 ps, scan_out[5] 44.3 ps). A derate that the chip sets applies to the
views' clock-to-output arcs, but not to their setup and hold checks.

Other views read back
---------------------

- GDS: byte-identical to 6_final.gds. KLayout reads one top cell ``schorl_trc`` of 268.758 x 169.02
  um and 208 cells, including 8 placements of ``trc_mac_lane`` with layout. The three fakeram cells
  are empty, as in the flow's GDS.
- Netlists: ``schorl_trc_pg.v`` has the same 73,929 instances of the same masters as
  ``schorl_trc.v``, VDD and VSS as inout ports, and both supplies on every instance.
- SPEF and SDC: OpenSTA read ``schorl_trc.v``, the SPEF at slow and fast, and each SDC view, without
  ``SIGNOFF_MODE`` or the sign-off command's Tcl procedures. It reads func at +5.21 ps setup and -0.51 ps hold, and shift
  at +587.99 and +1.20 ps, as the sessions above did. The 703 drivers left unannotated are the 73
  unread inputs and 630 clock-tree outputs with no net (clkload cells and leaf buffers).

Not checked
-----------

- The typical view was written but not compared with routed timing at TT.
- The abstract was not used to place or route a parent, and the GDS was not run through DRC or LVS
  again. It is the flow's file, unchanged.
- The lane's views were listed but not rebuilt or compared here. Its SDC sets its 4 fF loads outside
  the ``::lane_views`` switch, so its output arcs probably carry the same offset. That was not measured.
- VDD and VSS appear in every Liberty view, the lane's included, as input pins without arcs.
- The SDC views keep the committed SDC's drivers and loads, and there is no Liberty view of shift mode.
- ``make views`` ran only with ``-o top-final`` on the copy, not through the flow stages of a new
  build. ``make clean`` does not remove ``build/views``.
