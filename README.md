# schorl-TRC

schorl-TRC is the cluster-to-track residual compressor of one TPC sector. For every cluster it
reads the tagged track's helix state and covariance from a field of 14 SRAMs, propagates them to
the cluster's pad row, quantizes the y and z residuals to symbols that four interleaved rANS coders
pack into 256-bit frames, and writes the Kalman-updated track back within 39 cycles. A 288-bit
stream of the neighbouring slice crosses the block in exactly two cycles. The block is built in
ASAP7 for 900 MHz at SS, with 19 SRAMs and a hardened 20x20 multiply lane placed eight times.

![floorplan of the routed top, run top-026, drawn by flow/scripts/floorplan_png.py from its final database: SRAMs, lanes, pass-through corridor and station fences, slice register channels](runs/top-026-floorplan.png)

## Targets and results

Layout figures are from top run 026 (`runs/top-026.rst`), the layout of the current RTL: `make -k
signoff` from a fresh clone and an empty build folder at 59d0f77, resumed in the same folder and
ended at cfc8544 with `ECO_ROUNDS=first`, since the routed ECO's second round stopped on a global
route that missed a pin (the flow's inputs differ between those commits only where the record
says). `runs/runs.rst` lists every run, and `runs/signoff.csv` holds the figures that run 026
recorded.

| target | specification | measured in run 026 |
|---|---|---|
| core clock, setup at SS | 900 MHz | lane +92.5 ps, signed off; top +7.0 ps in func, +270.2 ps in shift |
| hold at FF | met | lane +14.9 ps; top +5.0 ps in func and in shift |
| throughput | at least 112 M clusters/s with two or more records a frame, about 95 with one (specification, Frames) | 112.4 (bench `workload`, in sign-off on the RTL and the final netlist) |
| track-update loop | at most 40 cycles | 39 (schedule proof, and seen at the port by the bench) |
| pass-through | exactly 2 cycles, bit-exact | 2, in RTL and in the final netlist |
| SLVT share | at most 32% of cells | 0.09% of 99,746 cells over both final netlists (93 SLVT cells, all in the top) |
| starting utilization | 52% | 52.08% on run 026's synthesis (51.99% at RTL freeze, which fixed the outline) |
| static IR drop | 3% per rail, 0.5% lane and 2.5% top | lane 0.315% (VSS), 0.185% (VDD); top 1.501% (VSS) and 1.454% (VDD) |
| cell count | about 50,000 in the statement of work, corrected to 80,452 at LANES = 8 (specification, Floorplan) | 80,452 synthesized (top 55,812 and 8 lanes of 3,080); 73,282 placed in the top |
| layout | clean | routing 4 markers (2 M4 shorts to supply via pads, 2 M2 spacings at an SRAM edge); DRC 4 markers on the shorts; LVS the 2 shorts |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (26 checks); top SIGNOFF FAIL with 24 checks passed, electrical failed on slew, routing, drc and lvs open on the markers above, and clocks failed only on a pending row with nothing left under it |

## Release 1.0

Release 1.0 has not been made. No run has yet taken the top from an empty build folder to SIGNOFF
PASS at one commit. Run 026 meets timing in both modes at every corner, port skew and clock slew,
and fails on 50 slew pins at SS (3 at TT and FF), two shorts and two spacing markers. It was resumed
twice and moved across commits, so it is not a release candidate in any case.

## RTL freeze

RTL freeze was declared on the RTL of commit e6a9699. Three changes have been made since, each with
a report or a failing bench run as its reason:

- Commit 85c05f1 adds a third stage to `trc_reset_sync`, after run 011's crossings report showed
  that both reset synchronizers' first stages also drove the ready flops. The ready flops take the
  second stage and the logic the third, and the ready outputs still fall one edge before the reset
  reaches the logic.
- Commit 4cb2db3: an APB table write or TS_CMD write of 2 that a core reset met could reach its
  SRAM and still end with `pslverr`. Such a write is now marked when its SRAM takes it, and the
  access ends without an error (`test=reset_core` steps a minimum core reset through every `clk`
  cycle of these writes).
- Commit fb904e6: a FILTER write that reached the core while clusters were in the loop could mix the
  old and the new setting inside one cluster's update. Each cluster now carries one copy of ry, rz
  and qshift through its pass (`test=filter_change`).

The outline that the 52% starting utilization gives is fixed in `flow/floorplan_top.py` (commit
126af3e):

| item | area (um2) |
|---|---|
| synthesized cells of the top | 7,298.0 |
| synthesized cells of 8 lanes | 3,039.2 |
| 19 SRAMs | 12,792.0 |
| total | 23,129.2 |
| core at 52%, 1.6:1, rounded to rows and sites: 266.598 x 166.860 um | 44,484.5 (51.99%) |

The die is 268.758 x 169.020 um with a 1.08 um margin, and both levels are built on it: the lane
keeps its own 17.28 x 43.74 um outline, which the top's area already counts. A later RTL change
needs a reason from a report, a review or a failing test.

## What is closed and what is open

The design is **not signed off**. Figures in this section are from top run 026 (`runs/top-026.rst`)
unless a line names another run. Closed:

- The lane `trc_mac_lane` gives SIGNOFF PASS on 26 checks, rebuilt from an empty build folder in
  every run since 020, with its figures in `runs/signoff.csv`.
- `make -k signoff` runs from an empty build folder to both GDS files, both sign-offs, the own
  checks and the top's hand-off views.
- Timing of the top at sign-off, in func and shift at SS, TT and FF: setup +7.0 ps (shift +270.2 ps)
  at SS, hold +5.0 ps at FF in both modes. Shift mode holds `scan_en` at the scan flops' and lanes'
  enables, so the registers behind clock gates are timed in shift too.
- Clocks: every port register of `clk` within 37.4 ps of the mean at SS (limit 55.5 ps), clock slew
  52.4 ps at TT (limit 60 ps), no capacitance over its limit. The port-gate balance of trial top-026b
  (`runs/top-026b.patch`, applies at 302e645) was not needed for this and is not in the flow.
- The top's function checks pass: design, all bench runs against the reference model, coverage and
  mutants, in CI (`signoff run --only lock,design,bench,mutants,coverage`), and gatesim, equiv and
  rtl on the final netlist at sign-off.
- Sign-off of the top passes 24 checks, among them structure, crossings, power, gatesim, equiv, rtl,
  bench, macros, grid, ir, slack, corners, constrained, exceptions, sdc and goals.
- IR drop of the top: 1.501% on VSS and 1.454% on VDD against 2.5%, with the M7 pairs every 25.2 um
  beside the corridor, 0.416 um M6 straps and M8 every 25.2 um asked of the chip (integration notes).
- Own checks that pass on run 026: flat timing across both levels (setup +7.03 ps at SS, hold
  +3.72 ps at FF, in func and shift), scan shift through all 17 chains of the top (11,580 flops) and
  the lane's chain, four-state reset (gate netlist and RTL), SLVT share 0.09%, starting utilization
  52.08%, the IR split (sum 1.82% on VSS and 1.64% on VDD against 3%), and the read-back of the
  hand-off views of both levels (`make check-views`). The rebuilt shift SDC view
  (`schorl_trc_shift.sdc`) holds `scan_en` at 1 on 10,460 enable pins of scan flops and lanes. The
  floorplan and scan rules pass in `make test`. Each own check was seen to fail on a bad input (see
  below).
- The bench runs each reset at exactly its minimum (`rst_n` 60 ns, `presetn` 70 ns) alone and
  together, with an access in the first cycle after each, and has a run for every row of the
  interface document's table of meeting requests. Over a FILTER read, a CTRL write, a TS_WDATA_LO
  write and a table write the reset falls in three of the nine `clk` cycles of each `pclk` cycle,
  a different three for each of the first three kinds. `test=reset_core` also steps a core reset at
  its minimum through every `clk` cycle of TABLE_Y, TABLE_Z and TS_CMD writes and reads each word back.
- The x1 update's term `si01 * ry_hat` reaches a port only in the store case (`test=apb_store`). In
  every other case the model gives si01 = 0 at every coded cluster, since a track starts with no
  y-z covariance and the y and z blocks do not mix. The store case writes four tracks over APB and
  reads every used track back at its end; the fourth has y-z cross terms (si01 = -987), and its next
  cluster has residuals of opposite sign (ry_hat 160, rz_hat -112), so its written-back x1 is 16
  (4 u) from what `si01 * rz_hat` would give. The bench run of a copy of the RTL without the z
  symbol's select in the reciprocal unit (`first_z`) fails there on track 136, column 0.

Open (slew, routing, DRC, LVS and the bus plan are rows in `signoff/pending`):

- Slew: 50 pins over 320 ps at SS and 3 at TT and FF, in both modes. 47 of them are the whole of a
  constant net in the second scale unit (`u_prop/u_recip/u_scale_second/_0061_`, up to 342.5 ps),
  which one INVx2 drives from a tie cell and which the routed ECO's repair did not change. The other
  3 are the inputs of the hang buffers of three SRAMs on `clknet_3_3_0_clk_regs`, which carries 14
  BUFx24 loads (up to 357.0 ps at SS and 367.5 ps at FF).
- Routing, DRC and LVS: two M4 shorts between signal wires and supply via pads of the strap pair at
  x 104 um, south of the track-store field, and two M2 spacing markers between a VIA23 and the pin
  edge of the column 3, bank 1 SRAM. DRC finds the shorted wires' bends (rule M4.AUX.3) and LVS the
  shorts. Trial top-026c (`runs/top-026c.rst`) traced both kinds: 87% of the supply grid's M4 via
  pads stand off the M4 tracks and cost two tracks each, and the first M3 track outside an SRAM edge
  takes a wire but not a VIA23. Its grid change puts every pad on a track and is in
  `runs/top-026c.patch` (applies at 5ff4556), not yet routed.
- The routed ECO's second round stops on this run's first-round database (RSZ-0074, a global route
  that misses one of a net's pins), so run 026 used one round (`ECO_ROUNDS=first`). Not a pending
  row: the flow's default is still two rounds, and the next run shows whether that holds.
- The bus plan, revised after run 020 and reviewed with worked cases, fails 7 rules (`doc/bus_plan.rst`,
  generated from run 026). Five are on layers: the crossing has 46.8% of its wire outside macro
  bodies and stops on M7 against 90% planned, with 2,016.0 um of M5 and 119.3 um of M6 there, and the
  state read and write buses have 1,335.4 um and 2,810.9 um on M7. The review found these to be
  layout faults: global routing has no layer range for one net, and the flow does not yet steer
  these buses. The other two are 23 of 448 write register flops outside their column's channel and
  1.1 um of the crossing's pin-side wire outside its area.
- Mutants: 28 of 30 and 19 of 20 caught on the RTL of 4a8a8fc, where the same three mutants survive
  as in every draw since top run 001 (numbered 7, 17 and 97 now). They stay survivors in `signoff`,
  whose own proof of each runs out of time. We found no input under which any of them reaches a
  port, and `scripts/prove_mutants.py` checks them as far as follows (the mutants check passes):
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
- In the Liberty views, hold at the outputs reads optimistic by the spread between the earliest and
  latest clock-to-output path, because the model keeps one arrival per edge. `make check-views`
  allows for that spread.
- APB, `pclk`, `presetn` and scan pins sit on the south edge on M5. In a north-south stack of
  abutted slices only the southernmost slice's pins can be reached (integration notes, found from
  the pin map, not tried at chip level).

Next: a full run from a fresh clone at one commit with the supply pads on the M4 tracks
(`runs/top-026c.patch`), the constant net in the second scale unit driven by tie cells near its
loads, the SRAM hang buffers spread over more than one tree net, and the second ECO round's repair
fed with complete global routes.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It regenerates the schedule package and the test cases and compares them with the committed
files, runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, builds the lane
to its views and the top through placement repair, runs `signoff run --early` on both placed
databases, holds the placed top to the floorplan and scan rules (`scripts/check_floorplan.py`), and
compares the generated IR sources with `signoff/schorl_trc.power.toml`. `.ci/run` calls it as
`make -j3 --output-sync=target test`, so the function checks run beside the lane's flow. From an
empty build folder it took 25.3 minutes through `.ci/run` with an empty HOME on a fresh clone at
commit 79c51e5, with nothing else running.

`make -k signoff` from an empty build folder (run 026, 10 threads a stage) took 116 minutes to
global routing, 86 of them in the global-route stage and 65 in its repair, and 110 minutes of
detailed routing. The routed ECO took 2 minutes of extraction and about 100 minutes for its first
round once it routed through (each stop on a pin without access point cost about 20 more), then
about 10 minutes for the check of the routed areas, 5 for the threshold swaps and 8 for the GDS and
final report. Sign-off of the top took 32 minutes, and the own checks and views about 31.
Detailed routing and the routed ECO need about 30 GB at that thread count, so nothing else of that
size can run beside them.

| target | what it builds or runs |
|---|---|
| `make lane-views` | the lane from RTL to GDS, its LEF and a Liberty view for each corner, in `build/lane/` |
| `make top-place` | the top through synthesis, the generated floorplan and placement repair, in `build/top/` |
| `make top-eco` | the ECOs on the routed top: extraction, then the routed ECO in two rounds (`ECO_ROUNDS=first` for one), the second on the first round's extracted wires (setup, hold, slew and far clock sinks, with no new cell near the last route's markers; its router takes every net from the routed wires and starts a round again on a pin without access point, into `5_4_eco_route_first.odb` and `5_4_eco_route.odb`), a check of the routed areas, then threshold-flavour swaps on its extracted wires, which change no metal (`5_5_eco.odb`) |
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
