Top run 010: SRAMs on the track grid, detailed routing under way
================================================================

What ran
--------

``make top-final`` at b7f9d4e, from synthesis, with every SRAM's y on the 2.16 um grid (run 009's
fix). Detailed routing had not finished when this record was written; its last figures below are
from the routing log at that time.

Results
-------

The floorplan check passes on the placed database, with the new pin rule::

    ok   4 channels have rows 14.0 um wide beside both banks
    ok   2791 macro pins on M4 are centred on M4 tracks

The clock tree and global routing::

    [INFO FLW-0968] clock_balance_top: ungated mean 448.2 ps, gated means 372.7 to 477.1, lane flops 443.3 to 509.4
    [INFO RSZ-0032] Inserted 8623 hold buffers.
    Total          5536074       1431869           25.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 950740 um
        final |       0 |      31 |       73 |      0 |    78 |    +0.0% |   -4.626 |   -71956.7 |       -4.6 |     10 | u_prop/pair_sum_q\[1\]\[32\]$_DFF_P_/D
        final |       0 |     426 |            0 |    +0.2% |   5.001 |   0.000 | u_prop/g_chain[12].g_row[2].g_stored.value_q[4]$_SDFF_PN1_/D

======================================  ============  ============
figure                                  run 009       run 010
======================================  ============  ============
setup after the tree, flow view (ps)    +0.26         +7.58
hold after the tree, flow view (ps)     +2.86         +3.73
hold buffers after the tree             9,452         8,623
global routing wirelength (um)          not kept      950,740
setup after global-route repair (ps)    -31.1 (13)    -4.6 (10)
hold after global-route repair (ps)     +5.0          +5.0
detailed routing                        stopped at    past its first
                                        iteration 0   13 iterations
======================================  ============  ============

Detailed routing passed its first iteration, which had stopped run 009, and its violations fell
from 33,927 to 1,045 over twelve iterations, at about seven minutes an iteration at that point::

    [INFO DRT-0199]   Number of violations = 33927.
    [INFO DRT-0199]   Number of violations = 10118.
    [INFO DRT-0199]   Number of violations = 1047.
    [INFO DRT-0199]   Number of violations = 1045.

By 12:39 it had reached 715 violations after iteration 16, and iteration 17 rose to 4,039 as the
router widened its search, at eight to ten minutes an iteration. It could not finish, stream the GDS
and be signed off within this session, so it was left running unrecorded beyond this point.

Not checked
-----------

Detailed routing was still running at this commit. The GDS, the full sign-off, flat timing, scan
shift on the top, SLVT share on the final netlists, the IR split and the bus plan have not run on
this run. The setup figures are the flow's, at global-route parasitics.

.. image:: top-010.png
