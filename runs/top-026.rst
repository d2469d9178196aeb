Top run 026: the repaired RTL through detailed routing, into the routed ECO
===========================================================================

What ran
--------

A fresh clone of main at 59d0f77, with an empty build folder, ran ``make -k signoff TOP_RUN=top-026
SIGNOFF_RECORD=--record TOP_CORES=10`` from 23:08 UTC, with 10 threads for each OpenROAD stage. It is
the first run on the RTL with the two repairs after freeze (commits 4cb2db3 and fb904e6: APB
writes that reach an SRAM before a core reset are kept and end without an error, and each cluster
carries one copy of ry, rz and qshift through its pass), and the first with the routed ECO's second
round going on to 20 iterations (f300015).

At 23:50 the clone was moved to 302e645, after the tree stage had read its inputs. Between the two
commits the flow's inputs differ only in the shift-mode branch of ``constraints/schorl_trc.sdc``,
which the flow never reads (it runs without ``SIGNOFF_MODE``), and in documents and the bench, so
every stage of this run is the same as at 59d0f77, while sign-off would read the later constraints
and bench. The changed files were dated back to before the build's stamp, so that the flow's own
make kept its results. Two read-only timing sessions ran on the tree and global-route
databases and left ``x_sta_cts.log`` and ``x_sta_grt.log`` in the run's log folder.

The run was still in the routed ECO's first round when this record was written, so it has no
sign-off. Its build folder keeps every finished stage, and the same make command in the same clone
goes on from the first unfinished one.

=====================================  ==========  ===================================================
stage                                  ended       result
=====================================  ==========  ===================================================
lane, RTL to GDS and its views         23:15       SIGNOFF PASS, 26 checks, figures as in run 025
synthesis                              23:20       55,812 cells in the top (run 025: 55,547), 10,485 flops, 103 clock gates
placement                              23:31
clock tree                             23:37       14 gates moved, 27 lanes and SRAMs hung; setup -8.3 ps, hold +3.1 ps (flow view); 8,216 hold buffers
global routing                         01:04       overflow 0, 998,546 um; setup -19.7 ps at SS, hold +2.8 ps (flow view); its repair took 65 minutes and 1,528 hold buffers
detailed routing                       02:54       37,645 to 5 markers after 15 iterations, in 110 minutes
extraction of the first route          02:56       setup -60.8 ps, hold -10.5 ps, 210 slew pins, 0 capacitance pins
routed ECO, first round                running     estimate setup -17.1 ps, hold +3.0 ps, 50 slew pins; two restarts on pins without access point
=====================================  ==========  ===================================================

Routing
-------

Detailed routing ended at 5 markers, against run 025's 77 and run 022's 82, but took 110 minutes
against 80. Three are M2 shorts between ``u_prop`` nets at the south mouth of channel 2 (x 102.7 to
103.9 um, y 57.7 to 59.0 um), one is M4 spacing between a ``u_prop`` net and a VDD strap at (104.1,
65.6) um, and one is M2 spacing between a ``u_prop/u_quant_store`` net and the SRAM of column 5,
bank 1, at (156.1, 71.7) um. The last two are of the kinds that stayed through every ECO round of run
025 (a signal wire against a strap and against an SRAM's shapes).

==========  ========  ========  ========  ========  ========  ========  ========  ========
iteration   0         1         3         5         10        12        14        15
==========  ========  ========  ========  ========  ========  ========  ========  ========
run 025     35,064    10,260    2,527     1,159     285       207       111       77
run 026     37,645    10,688    2,034     491       182       105       13        5
==========  ========  ========  ========  ========  ========  ========  ========  ========

Global routing took 86 minutes against run 025's 25. Nearly all of it (3,888 s) went into the
flow's setup and hold repair on global-route parasitics, which found 2,344 hold endpoints and put in
1,528 buffers at a slow rate. The hold repair's worst endpoint for most of that time was the chip
enable of the SRAM of column 3, bank 1 (hold -110 ps before repair). Why it was so slow was not
traced.

Timing
------

``runs/top-026-floorplan.png`` is drawn from the first route's database. The first route's extraction
read setup -60.8 ps, hold -10.5 ps and 210 slew pins, against run 025's
-101.8 ps, -18.9 ps and 123. The ECO's clock step put in 8 clock buffers for sinks over 55 ps.
The first round's repair changed 727 cells and touched 1,337 nets, and its estimate on global-route
parasitics read setup -17.1 ps, hold +3.0 ps and 50 slew pins (run 025: -43.3 ps, +3.0 ps, 18). Its
router stopped twice on a pin without an access point (DRT-1231), first on
``u_prop/pair_sum_q[1][25]`` (SE) and then on ``u_prop/g_chain[12].g_row[0].g_stored.value_q[1]``
(SI), both untouched flops, and the round started again each time with those nets routed again, as
the flow provides. Each restart costs about 20 minutes.

What was not run
----------------

The end of the routed ECO's first round, its second round, the threshold swaps, the GDS, sign-off of
the top in both modes, the own checks and the hand-off views were not reached. In particular the shift mode with ``scan_en``
held at the scan flops' enables has been checked only by the early sign-off on this run's placement
(constrained, exceptions and sdc pass), not on a routed layout. The bench runs of the two repairs
pass on the RTL (``signoff run --only lock,design,bench,mutants,coverage`` on 4a8a8fc), but no netlist
of this run has been simulated.
