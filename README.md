# schorl-TRC

schorl-TRC is the cluster-to-track residual compressor of one TPC sector. For every cluster it
reads the tagged track's helix state and covariance from a field of 14 SRAMs, propagates them to
the cluster's pad row, quantizes the y and z residuals to symbols that four interleaved rANS coders
pack into 256-bit frames, and writes the Kalman-updated track back within 39 cycles. A 288-bit
stream of the neighbouring slice crosses the block in exactly two cycles. The block is built in
ASAP7 for 900 MHz at SS, with 19 SRAMs and a hardened 20x20 multiply lane placed eight times.

![floorplan of the routed top, run top-022, drawn by flow/scripts/floorplan_png.py: SRAMs, lanes, pass-through corridor and station fences, slice register channels](runs/top-022-floorplan.png)

## Targets and results

Figures are from top run 022 (`runs/top-022.rst`): `make -k signoff` from a fresh clone and an empty
build folder at commit 9e2c474, with the ECO stages built again at 0cc09cc, whose inputs up to them
have the same content. A row that names another run comes from that run. `runs/runs.rst` lists every
run, and `runs/signoff.csv` holds the figures that run 022 recorded. Run 022 is the first whose top
layout is clean at sign-off (routing, DRC and LVS), but its timing is worse than run 020's, so both
are given. Run 024 (04cd591), the next full run, stopped in the routed ECO and has no sign-off of
the top (see Release 1.0).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 900 MHz | lane +92.5 ps, signed off; top -148.2 ps on 13 endpoints at sign-off (run 020: -6.7 ps on 3, run 016: +5.2 ps) | lane sign-off, top-022 |
| hold at FF | met | lane +14.9 ps; top -69.7 ps on 17 of 22,683 endpoints at sign-off (run 021: -5.1 ps on 1) | lane sign-off, top-022 |
| throughput | at least 112 M clusters/s | 112.4 (bench `workload`; the final netlist passes every bench run) | top-022 sign-off |
| track-update loop | at most 40 cycles | 39 (schedule proof, and seen at the port by the bench) | top-022 sign-off |
| pass-through | exactly 2 cycles, bit-exact | 2, in RTL and in the final netlist | top-022 sign-off |
| SLVT share | at most 32% of cells | 0.26% of 95,564 cells over both final netlists (249 SLVT cells, all in the top) | `scripts/vt_share.py`, top-022 |
| starting utilization | 52% | 51.99%, which fixed the outline at RTL freeze | `scripts/start_utilization.py`, top-022 |
| static IR drop | 3% per rail, 0.5% lane and 2.5% top | lane 0.315% (VSS), 0.185% (VDD); top 1.504% (VSS) and 1.458% (VDD), signed off | lane sign-off, top-022 |
| cell count | about 50,000 in the statement of work, corrected to 80,187 at LANES = 8 (specification, Floorplan) | 80,187 synthesized (top 55,547 and 8 lanes of 3,080); 69,100 placed in the top after the tree, repair and ECO | top-022 |
| layout | clean | routing 0 violations, 0 shorts, 0 opens; DRC 0 markers; LVS clean | top-022 sign-off |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (26 checks); top SIGNOFF FAIL with 23 checks passed, routing, drc and lvs failed only on run 021's pending rows (since removed), and slack, clocks and electrical open | lane sign-off, top-022 |

## Release 1.0

Release 1.0 has not been made. Runs 020, 021 and 022 take the top from RTL to sign-off, and the lane
signs off, but the top does not. None of them was a clean release run: each make was restarted at
later commits while the routed ECO was rewritten (see their records).

| sign-off item | run 020 | run 021 | run 022 |
|---|---|---|---|
| setup at SS | -6.7 ps on 3 endpoints | -85.3 ps on 3 | -148.2 ps on 13 |
| hold at FF | -24.7 ps on 8 endpoints | -5.1 ps on 1 | -69.7 ps on 17 |
| slew over 320 ps, SS / TT / FF | 8 / 5 / 21 pins | 78 / 48 / 44 pins | 50 / 25 / 23 pins |
| capacitance | 1 pin over | none | none |
| clock slew at TT | 118.9 ps on 6 pins | passes | 156 ps on 2 pins |
| port registers over 55.5 ps, SS / TT / FF | 3 / 1 / 0 of 959 | 2 / 1 / 1 | 1 / 1 / 1 (scan chain 8's tail) |
| port buffers | pass | `scan_in[11]` unbuffered | pass |
| routing markers, sign-off shorts | 7, 4 | 216, 70 | 0, 0 |
| DRC, LVS | 4 markers, 3 shorts | 42 markers, 30 shorts | clean, clean |
| IR drop VSS / VDD | 1.508% / 1.460% | 1.504% / 1.458% | 1.504% / 1.458% |

In run 022 the routed ECO's router was given every net, starting from the routed wires, and it
cleared the first route's 78 markers at the south mouth of channel 2 and its own in 8 iterations (18
minutes). The timing misses all come from the ECO's new nets: its incremental global route led the
repair's buffers and far-sink clock buffers round the full band south of the track-store field, at
four to six times their span (a 40.4 um net routed 206.5 um), and the same happened with held wires,
so the holding was not the cause. With the ECO's global route given the whole capacity (6a4cd67,
trial top-022b on run 022's routed database) setup is met at sign-off (+6.6 ps), hold misses by
13.7 ps on 6 endpoints at FF, 4 pins exceed the slew limit (worst 398.5 ps), one M2 spacing marker
remains at an SRAM pin, and DRC and LVS stay clean.

Run 024 (`runs/top-024.rst`) was the release candidate: `make -k signoff` from a fresh clone and an
empty build folder at one commit, 04cd591, with every change listed below. The lane signed off
again (26 checks). The top's detailed routing took 132 minutes and left 224 markers, 217 of them at
the south mouth of channel 2 (run 022: 82 in 65 minutes), its first route read setup -185.4 ps and
hold -28.6 ps, and the routed ECO's first round had to start again twice on pins without access
points. That round cleared every marker, the mouth's included, but its extraction read setup
-306.6 ps, hold -96.7 ps and 173 slew pins: as in run 022, its new nets were routed much longer than
their global routes. The second round left 1 marker, setup -230.5 ps, hold -1.0 ps and 135 slew
pins. The run was stopped there at the session's end, so it has no sign-off of the top. The cause at the
mouth was read from runs 022 and 024 (trial top-024b, `runs/top-024b.rst`): the flow's M5 and M7
bands take the vertical layers away exactly where the band between the lanes and the field already
runs M2, M4 and M6 at about 90%. Main now keeps M5 and M7 there (6e21ed2), which at global routing
cut the gcells with four or more full layers at the mouth by about 39%.
The hand-off views are built by `make signoff` and read back in `runs/views-020.rst`.

## RTL freeze

RTL freeze was declared on the RTL of commit e6a9699. Until top run 011 every failure was in the
flow (clock tree, placement regions, pin access, legalization). One change has been made since,
with run 011's crossings report as its reason: both reset synchronizers' first stages also drove
the ready flops. Commit 85c05f1 adds a third stage to `trc_reset_sync`, so the ready flops take the
second stage and the logic the third, and the first stage feeds only the second. The ready outputs
still fall one edge before the reset reaches the logic. The outline that the 52% starting
utilization gives is fixed in `flow/floorplan_top.py` (commit 126af3e):

| item | area (um2) |
|---|---|
| synthesized cells of the top | 7,298.0 |
| synthesized cells of 8 lanes | 3,039.2 |
| 19 SRAMs | 12,792.0 |
| total | 23,129.2 |
| core at 52%, 1.6:1, rounded to rows and sites: 266.598 x 166.860 um | 44,484.5 (51.99%) |

On the RTL of 85c05f1, `scripts/start_utilization.py` gives 7,298.7 um2 for the top's cells
(55,547 cells) and 3,038.8 um2 for the lanes, 23,129.5 um2 in all and again 51.99% of the core.

The die is 268.758 x 169.020 um with a 1.08 um margin, and both levels are built on it: the lane
keeps its own 17.28 x 43.74 um outline, which the top's area already counts. A later RTL change
needs a reason from a report, a review or a failing test.

## What is closed and what is open

The design is **not signed off**. Figures in this section are from top run 022 (`runs/top-022.rst`),
unless a line names another run. Closed:

- The lane `trc_mac_lane` gives SIGNOFF PASS on 26 checks, rebuilt from an empty build folder in
  runs 020 to 022, with its figures in `runs/signoff.csv`.
- `make -k signoff` runs from an empty build folder to both GDS files, both sign-offs, the own
  checks and the top's hand-off views. Detailed routing stops after 15 iterations and the routed ECO
  after 12, so that a run ends within a working day (run 022: about 3 hours of work, restarts aside).
- The top's layout is clean at sign-off: 0 routing violations, shorts and opens over 70,566 signal
  nets, 0 DRC markers on the deck's 258 rules, and LVS clean (run 022, first since the top was
  routed). The routed ECO's router now takes every net from the routed wires, which cleared the
  south mouth of channel 2, where runs 016 to 021 all stalled.
- The top's function checks pass: design, all bench runs against the reference model, coverage and
  mutants, in CI (`signoff run --only lock,design,bench,mutants,coverage`).
- Sign-off of the top passes 23 checks, among them structure, crossings, power, gatesim, equiv,
  rtl, bench, macros, grid, ir, corners and goals. Port buffers pass again: the scan restitch buffers
  a chain head that hangs on its `scan_in` port (8 in run 022).
- IR drop of the top: 1.504% on VSS and 1.458% on VDD against 2.5%, with the M7 pairs every 25.2 um
  beside the corridor, 0.416 um M6 straps and M8 every 25.2 um asked of the chip (integration notes).
- Own checks that pass on run 022: SLVT share 0.26%, scan shift through all 17 chains of the top
  (11,529 flops) and the lane's chain, four-state reset (gate netlist and RTL), starting utilization
  51.99%, and the IR split (sum 1.82% on VSS and 1.64% on VDD against 3%). The floorplan and scan
  rules pass in `make test`. Each own check was seen to fail on a bad input (see below).
- The bench runs each reset at exactly its minimum (`rst_n` 60 ns, `presetn` 70 ns) alone and
  together, swept through every `clk` cycle of a `pclk` cycle, with an access in the first cycle
  after each, and has a run for every row of the interface document's table of meeting requests.
- Every register and pin-side cell of the bus plan stands in its planned area (runs 020 to 022),
  where run 016 had 26 read slice, 3 write and 61 output registers outside.

Open (each a row in `signoff/pending`):

- Setup: -148.2 ps at SS on 13 endpoints, hold: -69.7 ps at FF on 17 (func and shift), slew: 50, 25
  and 23 pins over 320 ps at SS, TT and FF (worst 588.7 ps), and clock slew at TT: 156 ps on 2 pins.
  All come from the routed ECO's new nets, whose incremental global route led them round the full
  band south of the track-store field at four to six times their span (`u_prop/net20722`: pins
  40.4 um apart, 206.5 um of wire). The first route read setup -60.6 ps and hold -11.6 ps, and the
  repair estimated -19.0 and +3.0 ps on straight wires. Holding the untouched wires gave the same
  timing, so it is the global route of the new nets that must change.
- Clocks: port skew, where `u_prop/g_field[3].take_q`, the tail of scan chain 8, stands 71.0 ps after
  the mean at SS (65.1 to 67.0 ps at TT and FF, one of 959 port registers). Main now ends each chain
  on its leaf nearest the mean (924be54), which put every tail within 7.5 ps of it at the tree on run
  021's placement. No routed run has had it yet.
- Flat timing fails on the same misses as the sign-off.
- The bus plan, revised after run 020 and reviewed with worked cases, fails 5 rules on run 022, all
  on layers. The crossing has 47.1% of its wire outside macro bodies and stops on M7 against 90%
  planned, with 1,498.9 um of M5 and 250.4 um of M6 there, and the state read and write buses have
  1,606.1 um and 4,487.0 um on M7 (`doc/bus_plan.rst`). The review found these to be layout faults.
  Global routing has no layer range for one net, and the flow does not yet steer these buses.
- Mutants: 28 of 30 and 19 of 20 caught, in top run 001 and again in the draw on the RTL of
  85c05f1. The three survivors of that draw stay survivors in `signoff`, whose own proof of each
  runs out of time. We found no input under which any of them reaches a port, and `scripts/prove_mutants.py` checks them as far as follows:
  - 17 (bit 4 of the third shift distance in the second scale unit) is proved equivalent: the
    unit's result equals the design's for any inputs from the third cycle on.
  - 6 (inverted clock at one header-state capture gate) is proved, with `scan_en` low and the ICG
    cell taken as a latch and an AND, to hold the design's value in every cycle in which the packer
    loads a header of that half. The register feeds only the output register, and its enable and
    data come from registers only, both checked on the netlist.
  - 97 (shift enable of gain store k20 stuck at 1) is proved to give row 3 the design's value in
    every cycle in which row 3 holds a valid cluster. That the values of an empty slot never reach a
    port is our reading of the schedule (products stay in their slot's chains, every write field is
    reloaded each grid period, and the write needs the valid bit), not a proof.
- Hold buffers: 7,942 after the tree and 8,950 after global routing in run 022 (run 021: 7,944 and
  9,217), counted by `flow/scripts/hold_buffers_top.tcl`. The repair's own RSZ-0032 lines
  undercount, because the count restarts whenever the repair backs a buffer out.
- In the Liberty views, hold at the outputs reads optimistic by the spread between the earliest and
  latest clock-to-output path (up to 30.9 ps at SS), because the model keeps one arrival per edge.
  The top's views otherwise match its routed block (`runs/views-020.rst`).
- The lane's views give every output arc 11.8 ps late at SS and 5.6 ps at FF in runs 020 to 022,
  because the lane's SDC set its 4 fF output loads outside its views switch, so `make check-views`
  fails on the lane. The top was signed off with these views. The SDC is fixed on main (d70b8a9).
  Run 024 built the lane with the fix and signed it off, but stopped before `make check-views`.
- APB, `pclk`, `presetn` and scan pins sit on the south edge on M5. In a north-south stack of
  abutted slices only the southernmost slice's pins can be reached (integration notes, found from
  the pin map, not tried at chip level).

Changes on main since run 022. Run 024 ran all but the last one through detailed routing, and did
not reach the end of the routed ECO:

- The scan restitch ends each chain on its leaf nearest the clock's mean arrival (924be54).
- The legalizers pad the cells at the south mouth of channel 2 by two sites a side from the
  placement repair to the global-route repair (trial top-021c, `runs/top-021c.rst`): the spot ends
  global routing at 69% cell area against 94%, with setup within the scatter of single runs. The
  placement stage's own legalization is left out, because the placement improver that follows it
  broke the padding on a CI rehearsal (99fdacb). Run 024 had it. It is taken out again after that run
  (trial top-024c, `runs/top-024c.rst`): from run 024's placement, without it and with the change
  below, global routing left 62 crowded gcells at the mouth against 161, with 3.7% less wire.
- The lane's views are written without its 4 fF output loads (d70b8a9).
- The routed ECO's incremental global route gets the whole capacity (layer adjustment 0) and may
  leave overflow to the ECO's router (6a4cd67). On a copy of run 022's build (trial top-022b,
  `runs/top-022b.rst`) the ECO's extraction read setup -91.7 ps, hold -27.5 ps and 9 slew pins
  against -373.7 ps, -83.4 ps and 69, with 1 marker, and the threshold swaps then gave setup
  +5.8 ps and hold -13.7 ps in their own view. Sign-off of the trial met setup (+6.6 ps), passed
  clock slew, and left hold -13.7 ps on 6 endpoints, 4 slew pins and one routing marker.
- The routed ECO runs in two rounds, and the second repairs again on the first round's extracted
  wires (04cd591). On a copy of trial top-022b's routed ECO the second round took the extraction to
  setup -16.6 ps, hold -4.6 ps and 1 slew pin, and the threshold swaps then to +5.3 and +5.0 ps in
  their own view (trial top-022c, `runs/top-022c.rst`; not signed off).
- Global routing keeps M5 and M7 over the south mouth of channel 2 (6e21ed2, trial top-024b, global
  route only), and the spot padding is out (trial top-024c). No run has routed either in detail.

Next: a full run from a fresh clone as the release candidate, with the mouth's layers kept and no
padding. Run 024's tree came out about 50 ps later than run 022's, with hold -16.3 ps at the end of
the tree stage and 11,780 hold buffers after global routing against 8,950. Trial top-024c had the
same tree, so the padding did not cause it, and it was not traced further. The routed ECO's new nets also
still come out far longer than their global routes where the band south of the field is crowded
(run 024's first round: estimate -150.0 ps, extraction -306.6 ps), so a clear mouth is expected to
help the ECO as well; the release run will show whether it is enough.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It regenerates the schedule package and the test cases and compares them with the committed
files, runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, builds the lane
to its views and the top through placement repair, runs `signoff run --early` on both placed
databases, holds the placed top to the floorplan and scan rules (`scripts/check_floorplan.py`), and
compares the generated IR sources with `signoff/schorl_trc.power.toml`. `.ci/run` calls it as
`make -j3 --output-sync=target test`, so the function checks run beside the lane's flow. From an
empty build folder it took 14.3 minutes through `.ci/run` with an empty HOME on a fresh clone at
commit 60b9adf (15 cores, shared with a 10-thread routed ECO), and 16.8 minutes at 99fdacb, and 12.4 minutes at 72293ec beside one
sign-off run. A rehearsal at d7eb0cd failed in the top's placement on the padding of the south mouth,
which 99fdacb mended.

`make -k signoff` from an empty build folder (run 022, 10 threads a stage) took 31 minutes to global
routing and 65 minutes of detailed routing. The routed ECO took 3 minutes of extraction, about 12
minutes of repair and 18 of routing, then 5 minutes for its check of the routed areas, and the
threshold swaps, GDS and final report about 10; sign-off of the top took 16 minutes, then the own
checks and views. In run 024 detailed routing took 132 minutes, and the routed ECO now has a second
round (39 minutes at 5 threads in trial top-022c). Detailed routing and the routed ECO need about 29
GB at that thread count, so nothing else of that size can run beside them.

| target | what it builds or runs |
|---|---|
| `make lane-views` | the lane from RTL to GDS, its LEF and a Liberty view for each corner, in `build/lane/` |
| `make top-place` | the top through synthesis, the generated floorplan and placement repair, in `build/top/` |
| `make top-eco` | the ECOs on the routed top: extraction, then the routed ECO in two rounds, the second on the first round's extracted wires (setup, hold, slew and far clock sinks, with no new cell near the last route's markers; its router takes every net from the routed wires and starts a round again on a pin without access point, into `5_4_eco_route_first.odb` and `5_4_eco_route.odb`), a check of the routed areas, then threshold-flavour swaps on its extracted wires, which change no metal (`5_5_eco.odb`) |
| `make top-final` | the top through clock tree, routing, the ECO and GDS |
| `make -k signoff` | every level to GDS, `signoff` on each, the project's own checks and the top's hand-off views; add `SIGNOFF_RECORD=--record TOP_RUN=top-NNN` to write the figures to `runs/signoff.csv` and name the run in `doc/bus_plan.rst`, and `TOP_CORES=N` to set the top's threads a stage (8 unless set) |
| `make views` | the top's hand-off views in `build/views/top/`: GDS, LEF abstract, Liberty per corner, netlists, SPEF, SDC per mode (read back in `runs/views-020.rst`) |

Stages are kept while the content of their inputs is unchanged. The top's placement stages hang on
the RTL, constraints, floorplan and placement scripts and the lane's views; the clock tree on
`flow/top/backend.mk` and its hooks as well; global routing on its own hook as well; and detailed
routing and the GDS on `flow/top/finish.mk` and the lane's GDS as well, and the ECO on its scripts
and `flow/top.mk` as well. The flow merges a GDS again
on every call, with a new timestamp in its header, so a kept final stage is not called again.

### Own checks

`signoff` is the project's sign-off. These scripts cover what it does not measure, and each fails on
a missing file, a crash, a time-out or an unparsed line.

| check | target | seen failing on |
|---|---|---|
| scan shift through every chain, traced in the final netlist and simulated in Icarus | `make scan-shift` | two SI pins swapped, a lane's scan_out cut, an inverter on SE |
| four-state reset: no control output unknown after each reset, gate netlist and RTL | `make reset-x` | a reset synchronizer's input cut, an output's reset removed |
| flat timing of both levels, lane netlists and SPEF linked in, func and shift at SS and FF | `make flat-timing` | a cut period, a truncated SPEF, a missing input delay |
| SLVT share at most 32% of cells | `make vt-share` | cells renamed to SLVT |
| starting utilization within a point of 52% | `make start-utilization` | a core 20 um wider |
| IR split: lane 0.5%, top 2.5%, sum 3% on each rail | `make ir-split` | a report whose IR check did not run, a top drop of 2.6% |
| bus plan against the routed layout, writes `doc/bus_plan.rst` | `make bus-plan TOP_RUN=top-NNN` | a pass-through station flop moved out of its fence; drawn layouts with pass-through wire in the compute band, unrouted crossing nets, an output flop outside its rows, crossing M6 off the macros |
| hand-off views read back: abstract pin by pin, slow and fast Liberty against routed timing at every port, both levels | `make check-views` | a pin moved to M6, one setup arc raised by 10 ps, a missing file, a deleted port, a truncated database, a time-out |
| formal checks of the surviving mutants 6, 17 and 97, in `build/mutant_proofs/` (about 75 s) | `python3 scripts/prove_mutants.py` | bit 4 of the second distance copy (a control in the script), the comparisons of 6 and 97 without their cycle conditions |

In shift mode OpenSTA switches off a clock gate's CLK to GCLK arc when its SE pin is held at 1, so
the flat timing script holds `scan_en` at the scan flops' SE pins instead of at the port.

Tools that the project needs and does not install: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys at
`/opt/orfs/flow`, the ASAP7 platform that it carries, Verilator, Icarus Verilog, KLayout,
Python 3, and for the mutant proofs Yosys with `read_slang`, SymbiYosys and Yices.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `trc_schedule_pkg.sv` is generated by `scripts/trc_schedule.py`; `rtl/sim/` holds SRAM simulation models |
| `tb/` | the top-level testbench, the lane's bench and the four-state reset bench |
| `model/` | the bit-exact reference model: filter, rANS encoder and decoder |
| `scripts/` | schedule and test-case generators, floorplan check and the own checks above; `scripts/formal/` holds the properties and cell models of the mutant proofs |
| `tests/cases/` | test inputs generated by `scripts/make_cases.py` |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | ORFS configurations, Tcl hooks and the floorplan generator |
| `signoff/` | sign-off configurations, the locked limits, the generated IR sources and the pending list |
| `doc/` | specification, interface, integration notes, design review findings |
| `runs/` | run table and run records |
