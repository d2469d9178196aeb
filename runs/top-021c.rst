Trial top-021c: padding at the south mouth of channel 2, through global routing
==============================================================================

What ran
--------

Three trials from run 021's global placement (``3_3_place_gp.odb``) through global routing, at 4
threads, on main at f0f345c, whose front inputs equal run 021's (the routed ECO, the scan restitch and
comments differ): B0 without padding, P1 with one site of padding on either side of every movable
standard cell in x 104 to 116 um, y 52 to 66 um, and P2 with two sites. Global placement was left
alone, because a density cap there had moved the ``u_prop`` chain logic and cost setup
(``runs/top-019h.rst``). Padding lives only in the session, and the repairs add cells without it, so
``flow/scripts/spot_padding_top.tcl`` pads the window again before each legalization: at detailed
placement, in the placement repair, after the tree's repair and in the global route's repair.
Nothing was routed in detail.

Result
------

The spot (x 107 to 111.5 um, y 58 to 62 um) fills at the tree and in the global-route repair, with
clock, hold and repair buffers, which is where the padding acts. Its cells average about 10 sites, so
with one site a side a packed row still holds 83% cell area, and P1 ended at 80%. Two sites hold it to
69% at 17.5 signal pins per um2, below the east mirror's 19.3, whose markers cleared in run 019.

=================================================  ==============  ==============  ==============  ==============
at global routing                                  run 021         B0              P1              P2
=================================================  ==============  ==============  ==============  ==============
spot cell area, signal pins per um2                93.9%, 26.8     93.2%, 26.9     80.0%, 21.1     68.9%, 17.5
south mouth (x 104 to 116, y 55 to 71) cell area   84.2%           84.0%           81.0%           77.6%
spot gcells at capacity, M3 / M4 / M6              23 / 25 / 20    22 / 23 / 27    12 / 28 / 32    9 / 19 / 40
setup at the end of the repair (SS)                -17.5 ps        -4.2 ps         +3.5 ps         -15.2 ps
hold at the end of the repair (FF)                 +5.0 ps         +5.0 ps         +5.0 ps         +5.0 ps
hold buffers in the database                       9,217           10,445          10,309          9,027
port registers over 55.5 ps, SS / TT / FF          not measured    0 / 0 / 0       not measured    0 / 0 / 0
overflow; wire of the first global route           0; 982,424 um   0; 981,382 um   0; 992,281 um   0; 990,458 um
=================================================  ==============  ==============  ==============  ==============

B0 and run 021 share their placement and nearly their tree, and their setup at global routing still
differs by 13 ps, so P2's -15.2 ps lies within that scatter. The worst paths to the 281 worst setup
endpoints of every trial have no cell in the spot. M3 and M4 clear in the spot, M6 fills (40 gcells at
capacity against 27), and M2 and M7 stay where the supply and the M7 adjustment hold them. The cells
present since placement moved 1.8 um on average (11 um at most) in P2, and 85 of 643 left the window
for the sparse rows south of it. Port registers were measured with placement parasitics.

Taken into the flow with two sites (``SPOT_PAD_WINDOW`` and ``SPOT_PAD_SITES`` in
``flow/top/config.mk``). Not known: whether the markers clear in detailed routing, which needs a full
run. Each trial ran once, and the north mouth was not looked at.

The flow first took the padding from the placement stage's own legalization on. A rehearsal of CI
(``make test``) at d7eb0cd, whose lane views differ, stopped there: the placement improver that
follows the legalization ignores instance padding and left 3 padding violations, which fail the
stage's check (DPL-0033). The padding now starts at the legalization after the placement repair.
The trials padded at placement too, where the window was only half full and the padding changed
little (58% cell area in the spot at placement in P2, 59.6% in B0).
