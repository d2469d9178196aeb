Trial top-024b: M5 and M7 kept over the south mouth of channel 2, at global routing
=================================================================================

What ran
--------

Run 024's first detailed route converged slowly at the south mouth of channel 2 (runs/top-024.rst):
2,182 markers after iteration 5, 1,964 of them in x 100 to 120, y 40 to 80 um, and 224 after 15
iterations, 217 there (run 022: 82, all there). The cause was read from both runs' routed and
global-routed databases and their marker reports. Nothing was routed in detail for this trial.

- The band of rows between the lane tops (y 48.06 um) and the track-store field (y 71.28 um) carries
  its east-west wiring on M2, M4 and M6 at about 90% of capacity along its whole length. A cut at x
  110 um reads M2 526 of 570, M4 435 of 463 and M6 324 of 348 in run 024.
- At the mouth the ``u_prop`` selection nets (20 to 40 pins each over about 14 x 10 um) and
  channel 2 add vertical wiring, and the flow's own bands take the vertical layers away just there:
  M7 above y 59.4 um west of the crossing's pin span (state buses off M7) and under the supply pair
  at x 107.8 to 109.9 um, and M5 east of x 114.318 um (corridor), which ends the channel's M5 at the
  field edge.
- A gcell outside macros is called crowded when four or more of M2 to M7 are at 95% of capacity or
  more. In x 96 to 126, y 44 to 74 um run 022's global route has 56 and run 024's 161, and 66 to 81%
  of the markers after iteration 5 lie in or beside one. The east mirror of the mouth has the same
  band, cells and M7 pair, but its M3 and M5 run 15 to 20 points lower, and its markers cleared by
  iteration 10 in both runs.
- Within the crowded gcells the markers gather on the M5 supply pairs, whose via stacks take M3 and
  M4 tracks every 0.27 um. The stacks are the same all over the die.
- Cell density is not the cause. The padding lowered the window's cell area (64% against 67%) but
  spread the selection gates, and ``u_prop`` guides cross x 110 um in the band 616 times against 567.
  Hold and clock buffers in the window are the same (109 hold buffers against 110), and pin access
  warned about no pin. Both runs' global placements also differ (the lane's timing views changed), so
  the padding's share was not separated from placement scatter.

The change keeps M5 over channel 2's part of the corridor from the lane tops to the field, and
starts the M7 band at the field over the channel's mouth. ``global_route`` alone was run again on
copies of both runs' ``5_1_grt.odb``, with 2 threads and without timing, once with the flow's regions
and once with the change. The flow's script with the change, sourced on the copy, gave the same
guides.

Result
------

=======================================  ==================  ==================  ==================  ==================
global route again                       run 024, flow       run 024, change     run 022, flow       run 022, change
=======================================  ==================  ==================  ==================  ==================
crowded gcells, mouth area / die         162 / 283           99 / 278            109 / 272           67 / 226
M3 / M5 / M7 full gcells at the mouth    95 / 85 / 224       70 / 22 / 46        36 / 58 / 264       27 / 6 / 48
overflow; wire                           0; 1,035,005 um     0; 1,021,520 um     0; 989,064 um       0; 972,565 um
extra iterations to clear overflow       21                  14                  14                  10
=======================================  ==================  ==================  ==================  ==================

``runs/top-024b-layers.png`` maps each layer's use over x 96 to 126, y 44 to 74 um on run 024's
placement with the flow's regions (top row) and with the change (bottom row). ``runs/top-024-mouth.png``
draws run 024's cells, channel 2, the corridor, the bands, the M7 pair, the padded window and the
markers after iteration 5.

The change removes about 39% of the crowded gcells at the mouth on both placements. On run 024's
placement part of the traffic moves east, to the corridor and the east mirror (x 140 to 180, y 60 to
80 um: 52 to 82 crowded gcells), and the die total hardly changes. No pass-through net takes the
freed M5. Track-store nets take up to about 190 um of M7 over the mouth, which adds to the bus plan's
state-bus M7 figures if they belong to those buses.

Taken into the flow. Not known: whether the markers clear in detailed routing, and what the opened
M7 does to the state-bus rule, both of which need a full run. A reroute of run 022's stored route
with the flow's own regions read 109 crowded gcells against the stored 56, so the reruns are
compared only with each other. Reserving part of M2 and M4 in the band was tried too and is not
usable: a fractional region adjustment replaced the layers' derating over the whole die (79
overflow).
