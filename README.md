# schorl-TRC

schorl-TRC is the cluster-to-track residual compressor of one TPC sector. For every cluster it
reads the tagged track's helix state and covariance from a field of 14 SRAMs, propagates them to
the cluster's pad row, quantizes the y and z residuals to symbols that four interleaved rANS coders
pack into 256-bit frames, and writes the Kalman-updated track back within 39 cycles. A 288-bit
stream of the neighbouring slice crosses the block in exactly two cycles. The block is built in
ASAP7 for 900 MHz at SS, with 19 SRAMs and a hardened 20x20 multiply lane placed eight times.

![floorplan of the routed top, run top-025, drawn by flow/scripts/floorplan_png.py: SRAMs, lanes, pass-through corridor and station fences, slice register channels](runs/top-025-floorplan.png)

## Targets and results

Layout figures are from top run 025 (`runs/top-025.rst`): `make -k signoff` from a fresh clone and
an empty build folder at commit 799895f, stopped at the start of the routed ECO and started again in
the same folder at 4d5f283, whose inputs up to the first route's fill have the same content. That
layout is of the RTL before the two repairs of commits 4cb2db3 and fb904e6 (section RTL freeze).
Run 026 (`runs/top-026.rst`), the first on the repaired RTL, reached the routed ECO's first round
and has no sign-off yet. A row that names another run comes from that run. `runs/runs.rst` lists
every run, and `runs/signoff.csv` holds the figures that run 025 recorded.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 900 MHz | lane +92.5 ps, signed off; top +6.4 ps at sign-off, func and shift (run 022: -148.2 ps on 13 endpoints) | lane sign-off, top-025 |
| hold at FF | met | lane +14.9 ps; top +0.2 ps at sign-off (run 022: -69.7 ps on 17); flat timing across both levels -1.0 ps on 2 endpoints | lane sign-off, top-025 |
| throughput | at least 112 M clusters/s with two or more records a frame, about 95 with one (specification, Frames) | 112.4 (bench `workload`, on the RTL of 4a8a8fc and in run 025; run 025's final netlist passes every bench run) | `signoff run --only bench`, top-025 sign-off |
| track-update loop | at most 40 cycles | 39 (schedule proof, and seen at the port by the bench) | top-025 sign-off |
| pass-through | exactly 2 cycles, bit-exact | 2, in RTL and in the final netlist | top-025 sign-off |
| SLVT share | at most 32% of cells | 0.18% of 97,302 cells over both final netlists (172 SLVT cells, all in the top) | `scripts/vt_share.py`, top-025 |
| starting utilization | 52% | 51.99%, which fixed the outline at RTL freeze | `scripts/start_utilization.py`, top-025 |
| static IR drop | 3% per rail, 0.5% lane and 2.5% top | lane 0.315% (VSS), 0.185% (VDD); top 1.503% (VSS) and 1.457% (VDD) | lane sign-off, top-025 |
| cell count | about 50,000 in the statement of work, corrected to 80,452 at LANES = 8 (specification, Floorplan) | 80,452 synthesized (top 55,812 and 8 lanes of 3,080) in run 026; run 025 placed 70,838 in the top after the tree, repair and ECO | top-026, top-025 |
| layout | clean | routing 6 markers, 3 of them shorts; DRC 2 markers; LVS 3 shorts, all where the routed ECO's router ended (run 022: clean) | top-025 sign-off |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (26 checks); top SIGNOFF FAIL with 23 checks passed, routing, drc and lvs failed on the six markers, clocks open on port skew at SS, and slack and electrical failed only on run 022's pending rows (since removed) | lane sign-off, top-025 |

## Release 1.0

Release 1.0 has not been made. No run has yet taken the top from an empty build folder to SIGNOFF
PASS at one commit. Run 025 comes closest: timing, slew, capacitance and clock slew pass at sign-off
in both modes at every corner, and what fails is six routing markers at the end of the routed ECO
and the port skew of the packer's output registers at SS. Its layout is of the RTL before the two
repairs after freeze, and of the shift constraints before `scan_en` moved to the scan flops'
enables, so a release needs a new run in any case. Run 026, the first on the repaired RTL, ended its
detailed routing at 5 markers and its first route's extraction at setup -60.8 ps (run 025: 77
markers, -101.8 ps), and has not reached sign-off.

| sign-off item | run 022 | run 025 |
|---|---|---|
| setup at SS | -148.2 ps on 13 endpoints | +6.4 ps |
| hold at FF | -69.7 ps on 17 endpoints | +0.2 ps |
| slew over 320 ps, SS / TT / FF | 50 / 25 / 23 pins | 0 / 0 / 0 (worst 293.9 ps) |
| capacitance | passes | passes |
| clock slew at TT | 156 ps on 2 pins | passes (50.8 ps) |
| port registers over 55.5 ps, SS / TT / FF | 1 / 1 / 1 of 959 | 53 / 0 / 0 |
| routing markers, sign-off shorts | 0, 0 | 6, 3 |
| DRC, LVS | clean, clean | 2 markers, 3 shorts |
| IR drop VSS / VDD | 1.504% / 1.458% | 1.503% / 1.457% |

The change that made the difference is in the routed ECO (trial top-024d, `runs/top-024d.rst`). Its
global route used to end after the touched nets' old wires had been destroyed, and the global router
kept those wires in its grid as blockages, so it led the ECO's new nets round the band south of the
track-store field at up to 16 times their span, and the detailed router followed. The ECO also
repaired without parasitics on its new nets. Now the route ends first, and repair times every new
net on its own global route. In run 025 the first round's extraction read setup -54.3 ps, hold
-0.9 ps and 22 slew pins, close to its estimate, where run 024's first round read -306.6 ps,
-96.7 ps and 173. The threshold swaps then met timing.

Runs 020 to 022 and 024 are in `runs/`. The hand-off views are built by `make signoff`, and
`make check-views` passes on both levels in run 025.

## RTL freeze

RTL freeze was declared on the RTL of commit e6a9699. Until top run 011 every failure was in the
flow (clock tree, placement regions, pin access, legalization). One change has been made since,
with run 011's crossings report as its reason: both reset synchronizers' first stages also drove
the ready flops. Commit 85c05f1 adds a third stage to `trc_reset_sync`, so the ready flops take the
second stage and the logic the third, and the first stage feeds only the second. The ready outputs
still fall one edge before the reset reaches the logic.

Two repairs followed, each with a bench run that fails before it and passes after it:

- Commit 4cb2db3: an APB table write or TS_CMD write of 2 that a core reset met could reach its
  SRAM and still end with `pslverr`. Such a write is now marked when its SRAM takes it, and the
  access ends without an error (`test=reset_core` steps a minimum core reset through every `clk`
  cycle of these writes).
- Commit fb904e6: a FILTER write that reached the core while clusters were in the loop could mix the
  old and the new setting inside one cluster's update. Each cluster now carries one copy of ry, rz
  and qshift through its pass (`test=filter_change`).

The outline that the 52% starting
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

The design is **not signed off**. Figures in this section are from top run 025 (`runs/top-025.rst`),
unless a line names another run. Closed:

- The lane `trc_mac_lane` gives SIGNOFF PASS on 26 checks, rebuilt from an empty build folder in
  every run since 020, with its figures in `runs/signoff.csv`.
- `make -k signoff` runs from an empty build folder to both GDS files, both sign-offs, the own
  checks and the top's hand-off views. Detailed routing stops after 15 iterations and each round of
  the routed ECO after 12, so that a run ends within a working day (run 025: about 4.5 hours).
- Timing of the top at sign-off: setup +6.4 ps at SS and hold +0.2 ps at FF in func and shift at
  every corner, no pin over the slew or capacitance limits, clock slew 50.8 ps at TT against 60 ps.
  The routed ECO's estimate now agrees with its extraction within about 11 ps (trial top-024d).
- The top's function checks pass: design, all bench runs against the reference model, coverage and
  mutants, in CI (`signoff run --only lock,design,bench,mutants,coverage`).
- Sign-off of the top passes 23 checks, among them structure, crossings, power, gatesim, equiv,
  rtl, bench, macros, grid, ir, corners and goals. Slack and electrical pass on every item, and
  failed only because run 022's pending rows had nothing left to cover; those rows are gone.
- IR drop of the top: 1.503% on VSS and 1.457% on VDD against 2.5%, with the M7 pairs every 25.2 um
  beside the corridor, 0.416 um M6 straps and M8 every 25.2 um asked of the chip (integration notes).
- Own checks that pass on run 025: SLVT share 0.18%, scan shift through all 17 chains of the top
  (11,529 flops) and the lane's chain, four-state reset (gate netlist and RTL), starting utilization
  51.99%, the IR split (sum 1.82% on VSS and 1.64% on VDD against 3%), and the read-back of the
  hand-off views on both levels (`make check-views`), where the lane's output arcs now agree with its
  routed block. The floorplan and scan rules pass in `make test`. Each own check was seen to fail on a
  bad input (see below).
- The bench runs each reset at exactly its minimum (`rst_n` 60 ns, `presetn` 70 ns) alone and
  together, with an access in the first cycle after each, and has a run for every row of the
  interface document's table of meeting requests. Over a FILTER read, a CTRL write, a TS_WDATA_LO
  write and a table write the reset falls in three of the nine `clk` cycles of each `pclk` cycle,
  a different three for each of the first three kinds. `test=reset_core` also steps a core reset at
  its minimum through every `clk` cycle of TABLE_Y, TABLE_Z and TS_CMD writes and reads each word back.
- Run 022 showed the top's layout clean at sign-off (0 routing violations, 0 DRC markers on the
  deck's 258 rules, LVS clean), at the timing given in its record.

Open (each a row in `signoff/pending`, except the first):

- The repaired RTL (commits 4cb2db3 and fb904e6) and the shift constraints that hold `scan_en` at
  the scan flops' and lanes' enables (commit 302e645) have no signed-off layout. Run 026 took them
  through detailed routing (5 markers) and into the routed ECO's first round, and it has no
  sign-off. On the RTL, the bench runs `reset_core` and `filter_change` fail before the repairs and
  pass after them, and the mutants check keeps its figures (below). The shift constraints pass the
  early sign-off checks (constrained, exceptions, sdc) on run 026's placement. The items below are
  run 025's, on the earlier RTL.
- Routing, DRC and LVS: 6 routing markers after the routed ECO's second round, 3 of them shorts (M2,
  M3 and M4 to VSS), 2 at the south mouth of channel 2, 3 just east and north of it and one at lane
  4's edge, and 2 DRC markers on the M4 short. The round's router stopped at its 12th iteration with the count still falling (84,
  84, 15, 15, 6, 6). The first route also ends at the mouth (75 of 77 markers), although keeping M5
  and M7 there took detailed routing from 132 to 80 minutes.
- Clocks: port skew of `clk` at SS, where 53 of 959 port registers, all of them the packer's output
  registers, stand up to 59.0 ps ahead of the mean against 55.5 ps (within the limit at TT and FF).
  The clock balance keeps their gates off its moves, and the tree's mean has been about 50 ps later
  since run 024, because the tree builder sized the register root's delay chain against its own
  latency figure, which the finished tree misses by 59 ps (trial top-025b, `runs/top-025b.rst`).
- Flat timing: hold -1.0 ps at FF in func on 2 endpoints, from `scan_in[1]` and `scan_in[0]` into
  the first scan flop of lanes 1 and 0; sign-off with the lane's views reads +0.2 ps there.
- The bus plan, revised after run 020 and reviewed with worked cases, fails 6 rules on run 025. Five
  are on layers: the crossing has 48.2% of its wire outside macro bodies and stops on M7 against 90%
  planned, with 1,528.8 um of M5 and 70.0 um of M6 there, and the state read and write buses have
  1,176.3 um and 3,011.5 um on M7 (`doc/bus_plan.rst`). The review found these to be layout faults.
  Global routing has no layer range for one net, and the flow does not yet steer these buses. The
  sixth is one write register flop of 448 outside its column's channel. The specification puts the
  state-bus wire that the opened M7 at the mouth can add at about 190 um; run 025's write bus has
  3,011.5 um on M7 (run 022: 4,487.0 um, run 020: 2,207.2 um), and how much of it lies over the mouth was not
  measured.
- Mutants: 28 of 30 and 19 of 20 caught, in top run 001, in the draw on the RTL of 85c05f1 and
  again on the RTL of 4a8a8fc, where the same three mutants survive and the header-state gate's is
  numbered 7 (6 before). They stay survivors in `signoff`, whose own proof of each runs out of
  time. We found no input under which any of them reaches a port, and `scripts/prove_mutants.py` checks them as far as follows:
  - 17 (bit 4 of the third shift distance in the second scale unit) is proved equivalent: the
    unit's result equals the design's for any inputs from the third cycle on.
  - 7 (inverted clock at one header-state capture gate) is proved, with `scan_en` low and the ICG
    cell taken as a latch and an AND, to hold the design's value in every cycle in which the packer
    loads a header of that half. The register feeds only the output register, and its enable and
    data come from registers only, both checked on the netlist.
  - 97 (shift enable of gain store k20 stuck at 1) is proved to give row 3 the design's value in
    every cycle in which row 3 holds a valid cluster. That the values of an empty slot never reach a
    port is our reading of the schedule (products stay in their slot's chains, every write field is
    reloaded each grid period, and the write needs the valid bit), not a proof.
- Hold buffers: 10,388 after global routing in run 025 (run 024: 11,780, run 022: 8,950), counted in the
  databases by `flow/scripts/hold_buffers_top.tcl`. The repair's own RSZ-0032 lines undercount,
  because they give only the repair's last pass.
- In the Liberty views, hold at the outputs reads optimistic by the spread between the earliest and
  latest clock-to-output path (up to 34.7 ps at SS on `scan_out`), because the model keeps one
  arrival per edge. `make check-views` allows for that spread and passes.
- APB, `pclk`, `presetn` and scan pins sit on the south edge on M5. In a north-south stack of
  abutted slices only the southernmost slice's pins can be reached (integration notes, found from
  the pin map, not tried at chip level).

Next: a full run on the repaired RTL, from a fresh clone at one commit, signed off in both modes.
Run 026's build folder keeps every stage up to its first route, so it can be finished where it
stopped. The spacing markers between signal wires and fixed shapes (an SRAM's shapes, a VDD strap)
came back in run 026's first route, so their cause must be traced. The balance of port gates in
trial top-026b (`runs/top-026b.rst`) addresses the port skew of run 025 and needs a run through
routing before it goes on main.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It regenerates the schedule package and the test cases and compares them with the committed
files, runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, builds the lane
to its views and the top through placement repair, runs `signoff run --early` on both placed
databases, holds the placed top to the floorplan and scan rules (`scripts/check_floorplan.py`), and
compares the generated IR sources with `signoff/schorl_trc.power.toml`. `.ci/run` calls it as
`make -j3 --output-sync=target test`, so the function checks run beside the lane's flow. From an
empty build folder it took 23.0 minutes through `.ci/run` with an empty HOME on a fresh clone at
commit 302e645, at the lowest priority beside a 10-thread detailed route, 15.6 minutes at bf26d92
(15 cores, shared with an 8-thread routed ECO), 14.3 minutes at 60b9adf, and 16.8 minutes at 99fdacb, and 12.4 minutes at 72293ec beside one
sign-off run. A rehearsal at d7eb0cd failed in the top's placement on the padding of the south mouth,
which 99fdacb mended.

`make -k signoff` from an empty build folder (run 025, 10 threads a stage) took 46 minutes to global
routing and 80 minutes of detailed routing; run 026 took 116 minutes to global routing, 86 of them
in the global-route stage and 65 in its repair, and 110 minutes of detailed routing. The routed ECO took 1 minute of extraction, then about
56 minutes for its first round (one restart on a pin without access point included) and 50 for its
second, 4 minutes for its check of the routed areas, and the threshold swaps, GDS and final report
about 5; sign-off of the top took 23 minutes, then the own checks and views about 15. Detailed
routing and the routed ECO need about 30 GB at that thread count, so nothing else of that size can
run beside them.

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
| flat timing of both levels, lane netlists and SPEF linked in, func and shift at SS and FF | `make flat-timing` | a cut period, a truncated SPEF, a missing input delay, `scan_en` held at the port in shift (a clock gate's SE pin at 1) |
| SLVT share at most 32% of cells | `make vt-share` | cells renamed to SLVT |
| starting utilization within a point of 52% | `make start-utilization` | a core 20 um wider |
| IR split: lane 0.5%, top 2.5%, sum 3% on each rail | `make ir-split` | a report whose IR check did not run, a top drop of 2.6% |
| bus plan against the routed layout, writes `doc/bus_plan.rst` | `make bus-plan TOP_RUN=top-NNN` | a pass-through station flop moved out of its fence; drawn layouts with pass-through wire in the compute band, unrouted crossing nets, an output flop outside its rows, crossing M6 off the macros |
| hand-off views read back: abstract pin by pin, slow and fast Liberty against routed timing at every port, both levels | `make check-views` | a pin moved to M6, one setup arc raised by 10 ps, a missing file, a deleted port, a truncated database, a time-out |
| formal checks of the surviving mutants 7, 17 and 97, in `build/mutant_proofs/` (about 75 s) | `python3 scripts/prove_mutants.py` | bit 4 of the second distance copy (a control in the script), the comparisons of 7 and 97 without their cycle conditions |

In shift mode OpenSTA switches off a clock gate's CLK to GCLK arc when its SE pin is held at 1, so
the SDC holds `scan_en` at the scan flops' SE pins and the lanes' `scan_en` pins instead of at the
port, and the flat timing script fails if shift holds no scan flop's SE pin or any gate's SE pin.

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
