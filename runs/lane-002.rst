Lane run 002: first full sign-off of trc_mac_lane
=================================================

What ran
--------

The layout of lane run 001 was kept. Its lane bench now exists (``tb/trc_mac_lane_tb.sv``), and
the lane flow also writes a typical Liberty view, which the top's typical corner needs. We ran
the whole sign-off on the routed lane and recorded its figures::

    make lane-views
    signoff run signoff/trc_mac_lane.toml -j 4 --out build/signoff/lane-full
    signoff run signoff/trc_mac_lane.toml -j 4 --record --out build/signoff/lane-record

The first run failed only on ``record``, because ``runs/signoff.csv`` had no row yet. The second
wrote the rows and gave::

    SIGNOFF PASS trc_mac_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures
-------

============================  ==========
figure                        value
============================  ==========
synthesized cells             3,080
cell area (um2)               409.6
core area (um2)               694.0
setup slack, SS (ps)          +90.1
hold slack, FF (ps)           +12.7
clock skew (ps)               18.4
power, workload (mW)          1.77
static IR drop                0.127% (limit 0.5%)
bench runs                    3 of 3
mutants                       pass (26 of 30 bar)
============================  ==========

Notes from the tool
-------------------

- ``ir`` took the lane's own M5 pins as ideal supplies. The drop from the top's grid down to those
  pins is the top's share.
- ``drc``: 3,370 markers lie in 9 rules that stock ASAP7 blocks break too, and are not judged.
- ``lvs``: ASAP7 has no LVS deck here. The GDS's metal and vias were traced to the cells' pins and
  no device was extracted.
- ``mutants``: control logic was not judged, since the lane has none beyond the first draw.
- ``equiv`` and ``rtl`` compared with ``scan_en`` at 0, and not ``scan_out``. The scan chain itself
  is not yet covered by our own shift simulation.
