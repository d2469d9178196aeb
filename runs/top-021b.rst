Trial top-021b: the routed ECO with a zone around the first route's markers, on run 021's database
==================================================================================================

What ran
--------

The routed ECO of 43ed509 on a copy of run 021's build (clone ``/work/t22``), from its first detailed
route (``5_3_fillcell.odb``) on, with 10 threads. Every stage before the ECO was kept. Their input
content equals run 021's except ``flow/top/finish.mk``, whose comment changed at 734095a, so the
finish stage's input hash was written by hand to keep the routed database. The make was stopped by a
script when the second pass started, because the full run top-022 needed the memory for its own
detailed routing. No sign-off ran on this trial.

The change against run 021's ECO (a3097b6):

- Hard placement blockages within 2 um of each of the first route's 68 markers while the repaired
  cells are legalized, so that no new, resized or moved cell lands there.
- Every net with a shape within 3 um of a marker is left to the router (1 um before).
- Input ports that meet logic with no buffer get one (``scan_in[11]``).

Result
------

Lines from the stage's log::

    [INFO FLW-0948] eco_route: 1 input ports buffered: {scan_in[11]}
    [INFO FLW-0949] eco_route: 68 placement blockages within 2.0 um of the first route's 68 markers, over 596 locked cells; 15 new or changed cells there before legalization
    [INFO FLW-0944] eco_route: 68011 nets held with 1404868 shapes, 1071 nets within 3.0 um of the 68 markers of the first route left to the router
    [INFO FLW-0968] eco_route: 339 markers after detailed routing
    [INFO FLW-0971] eco_route: after routing, extracted: worst setup -258.67 ps, worst hold -27.91 ps, 60 slew, 0 capacitance pins over their limits
    [INFO FLW-0956] eco_check: 36 areas checked, 297 markers added, 636 markers in all

=======================================  =======================  =======================
first pass of the routed ECO             run 021 (47d4282)        this trial (43ed509)
=======================================  =======================  =======================
cells new, resized or moved              748                      749
nets left to the router near markers     429 (1 um)               1,071 (3 um)
markers at iteration 0                   4,885                    4,426
markers after 10 iterations              292                      339
router time                              34 min                   35 min
extracted setup / hold                   not read                 -258.7 / -27.9 ps
slew pins over the limit (extracted)     not read                 60
=======================================  =======================  =======================

The blockages did what they were meant to, but only 15 of the 749 changed cells had been put in the
zone by the repair. Releasing more nets gave the router more to route in the same full spot, and
303 of the 636 markers after the check still lie in x 100 to 120 um, y 45 to 72 um. The setup and
slew misses are those of run 021, on new wires that detour around the spot.

The check of the routed areas
-----------------------------

This was the first run of ``flow/scripts/eco_check_top.tcl`` on the top, as a stage of its own after
the routed ECO. It took under 5 minutes at 10 threads for 36 areas. It added 297 markers that the
router had not reported, between new wires and held ones: 670 of the 1,281 markers it found in those
areas are end-of-line keep-out faults, 223 shorts, 128 metal spacing and 109 corner spacing. This is
the cause of the 208 sign-off routing faults of run 021 that lay outside the spot.

Conclusion
----------

Releasing nets in the spot does not help. The ECO now leaves the zone around the first route's
markers exactly as the first route left it and routes again, in its second pass, only the nets of
markers outside it (16b083c). The spot itself has to be relieved before detailed routing.
