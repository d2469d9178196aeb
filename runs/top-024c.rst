Trial top-024c: no spot padding, with M5 and M7 kept over the mouth, through global routing
==========================================================================================

What ran
--------

Run 024's placement up to detailed placement (``3_5_place_dp.odb``, which the padding has not yet
touched) was taken through the placement repair, the clock tree and global routing again, at 4
threads in a build folder of its own, with two changes against run 024: the spot padding taken out
of every stage, and global routing keeping M5 and M7 over the south mouth of channel 2 (the change of
trial top-024b, 6e21ed2). Every stage file up to ``3_5`` was copied from run 024. A first start
rebuilt synthesis, because the clone's files were newer than the copied ones, and was stopped within
a minute; the clone's files were then dated back and the copies given one timestamp. Nothing was
routed in detail.

Result
------

The clock tree came out as in run 024 (ungated mean 488.7 against 488.9 ps, 51 gates moved, hold
-16.3 ps at the end of the tree stage), so run 024's later tree and its hold are not the padding's.

==========================================  ==================  ==================  ==================
at global routing, stored results           run 022             run 024             this trial
==========================================  ==================  ==================  ==================
spot padding; M5 and M7 over the mouth      no; no              yes; no             no; yes
first global route wire                     not read            1,018,573 um        981,118 um
setup / hold at the end of the repair       -29.5 / +5.0 ps     -24.5 / +5.0 ps     -18.9 / +5.0 ps
hold buffers in the database                8,950               11,780              10,388
crowded gcells, x 96 to 126, y 44 to 74 um  56                  161                 62
overflow                                    0                   0                   0
==========================================  ==================  ==================  ==================

A gcell is crowded when four or more of M2 to M7 are at 95% of capacity or more (trial top-024b).
On run 024's own global route, keeping M5 and M7 alone took the count from 162 to 99 in a reroute
(trial top-024b). From the same placement the trial, without padding as well, ends at 62, close to
run 022's 56, with 3.7% less wire, 1,392 fewer hold buffers and 5.6 ps more setup than run 024.
Padding thinned the cells at the mouth but spread the selection gates whose nets cross it.

Taken into the flow: the padding is out and the mouth keeps M5 and M7. Not known: the markers,
which need detailed routing, and what the flow does on a new global placement. The hold buffers are
still 1,438 more than run 022's, and the later tree of run 024 was not traced.
