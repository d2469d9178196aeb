Top run 012: restitch fixes, checked at global route
=====================================================

What ran
--------

``make top-final`` at b16769b, from the clock tree, with the scan restitch fixed for run 011's fault
(a port buffer that also drove logic was moved onto a new chain end). Detailed routing was stopped
once, 57 minutes in, when an ECO trial on run 011's database ran beside it and the machine ran out
of memory (the kernel stopped this run's router, about 27 GB). It was started again from global
routing and was still running at the end of the session, at one violation after 39 iterations.

On the global-routed database we ran ``signoff run --only equiv,structure,crossings`` from a scratch
copy of the configuration that names ``5_1_grt.odb`` as the final database.

Results
-------

::

    [INFO FLW-0983] scan_restitch_top: 10399 flops reordered by clock leaf, 5 first stages before their second, 9 port buffers added, ...
    [INFO RSZ-0032] Inserted 7734 hold buffers.
    [INFO GRT-0018] Total wirelength: 940564 um

Sign-off on the global-routed netlist::

    FAIL  structure    6 of 7 items passed
            fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[13], scan_out[3]
    OPEN  equiv        4 of 6 items passed
            fail outputs: 1 of 580 outputs differ from the synthesised netlist: pt_out[119]

The restitch had left the name ``scan_out[N]`` on the net that the port moved away from. A port and
its net share a name in the written netlist, so that net rejoined the port there with a second
driver. With the two nets renamed by script on this database (``scan_out_logic_N``, as the fixed
restitch of 483e23d does)::

    PASS  structure    7 of 7 items passed
    FAIL  equiv        6 of 7 items passed
            fail pending/*: nothing fails under the pending row schorl_trc:equiv: remove the row
    OPEN  rtl          4 of 6 items passed
            fail registers: 313 of 10890 registers' next states differ from the RTL

equiv then passes every item, the lane inputs among them. The crossings result is unchanged: both
reset synchronizers' first stages feed the ready flops by design.

Not checked
-----------

No routed top, GDS or full sign-off exists for this run. The rename was applied by script to a
copy of the database, and the flow's own rename has not yet run in a build.
