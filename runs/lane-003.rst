Lane run 003: narrower lane outline
===================================

The top's lane row did not fit its outline once the datapath had shrunk (top run 001). We changed
only the lane's die from 19.44 x 38.88 um to 17.28 x 43.74 um, with the same area and the pins
still on the north edge, and ran the lane flow and its whole sign-off again::

    make lane-views
    signoff run signoff/trc_mac_lane.toml -j 3 --record --out build/signoff/lane-record2

The verdict::

    SIGNOFF PASS trc_mac_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==============================  ================  ================
figure                          19.44 x 38.88     17.28 x 43.74
==============================  ================  ================
setup slack, SS (ps)            +90.1             +92.5
hold slack, FF (ps)             +12.7             +14.9
cell area (um2)                 409.6             411.2
core area (um2)                 694.0             691.1
wire length (um)                9,036             8,734
power, workload (mW)            1.77              1.81
==============================  ================  ================

``runs/signoff.csv`` holds the new figures. The notes of lane run 002 on ``ir``, ``drc``, ``lvs`` and
the scan chain still apply.
