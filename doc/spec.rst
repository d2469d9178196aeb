schorl-TRC specification
========================

schorl-TRC refits one TPC track for every incoming cluster and compresses the cluster to two
residual symbols. A cluster arrives on the west edge already tagged with its track number. We read
that track's helix state and covariance from the track store, propagate them to the cluster's pad
row, form the y and z residuals, scale each residual by a power-of-two step that follows its
predicted error, and quantize it to a symbol. Four interleaved rANS coders pack the symbols into
frames of 256-bit words that leave on the east edge. The same pass computes the Kalman gain and
writes the updated track back, using the reconstructed residual so that a decoder that sees only
the stream keeps exactly the same track states. A 288-bit stream from the neighbouring slice
crosses the block from north to south through two register stations.

The block is built in ASAP7. The core clock ``clk`` runs at 900 MHz (1.111 ns) and the APB clock
``pclk`` at 100 MHz, asynchronous to it. Sign-off is at SS, 0.63 V, 100 C, with hold also at FF.
Ports and registers are specified in the interface document. The Python reference model in
``model/`` is the bit-exact definition of every number below, and the testbench checks the RTL
against it.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level or unit
     - Module
     - Job
   * - top
     - ``schorl_trc``
     - everything below, the macros and the pass-through
   * - hardened partition
     - ``trc_mac_lane``
     - one 20x20 signed multiply: operand register and two stages, placed ``LANES`` times
   * - cluster ingest
     - ``trc_ingest``
     - port and peek registers, ``cl_ready``, input register
   * - track scheduler
     - ``trc_sched``
     - issue grid, same-track hazard, record credits, hold, 512-bit track-valid register
   * - track store
     - ``trc_track_store``
     - 14 SRAMs, slice, transport and write registers, APB access
   * - propagation and residuals
     - ``trc_prop``
     - working set, coefficients, operand crossbar, return-path adder, quantizer, write-back
   * - multiplier array
     - ``trc_mac_array``
     - the ``LANES`` lane instances
   * - reciprocal unit
     - ``trc_recip``
     - 1/det(S), the inverse of S and the narrow update of the y and z block
   * - rANS encoder and packer
     - ``trc_rans``, ``trc_packer``
     - record FIFO, tables, four coders, frames, staging memory and output register
   * - register file
     - ``trc_regfile``, ``trc_apb_if``
     - APB slave, clock-domain handshake, control and status registers
   * - pass-through
     - ``trc_passthru``
     - two register stations, no reset and no logic

SRAMs, clock gates and synchronizers sit behind the wrappers ``trc_sram_*``, ``trc_clock_gate``,
``trc_sync`` and ``trc_reset_sync``.

Track state and fixed-point formats
-----------------------------------

Cluster coordinates are 20-bit two's complement numbers in coordinate units (u). The track state
holds five parameters and the 15 distinct terms of their symmetric covariance, 20 bits each.
A stored integer ``v`` means ``v * 2**e`` in units of u and pad rows, with the exponents below.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Meaning
     - State exponent
     - Covariance exponent per index
   * - x0
     - y at the last pad row
     - -2
     - -1
   * - x1
     - z at the last pad row
     - -2
     - -1
   * - x2
     - dy per row
     - -8
     - -5
   * - x3
     - dz per row
     - -8
     - -5
   * - x4
     - d2y per row squared
     - -14
     - -9

The covariance term ``pij`` has exponent ``c_i + c_j``. The gains of rows 2, 3 and 4 have exponents
-16, -16 and -19, and the inverse of S has exponent -18. Each derivative order steps the state
exponent by 6 and the covariance exponent by 4, so both products of every two-product term land
on one scale and need one shift.

The 448-bit track-store word holds x0 to x4 and then p00, p01, p02, p03, p04, p11, p12, p13, p14,
p22, p23, p24, p33, p34, p44, 20 bits each from bit 0, followed by the last pad row in bits
407:400 and a saturating hit count in bits 415:408. Bits 447:416 are written as zero.

Rounding is round half up by an arithmetic shift (``shift_round``), and every stored value
saturates to 20 bits. Each term other than det is saturated to 23 bits and added exactly, and a
value is saturated to 20 bits when it is read, so the order in which terms land does not change the
result.

Filter arithmetic
-----------------

**Propagation.** With the row step ``a = row - last_row`` (at most 15 rows either way), the
transition is ``x0 += a x2``, ``x1 += a x3``, ``x2 += a x4``, a constant-curvature model in row
steps. The covariance becomes ``P' = F P F'`` with ``F = I + a N``, where N shifts each parameter
onto its derivative. Each term of ``P'`` is ``P`` plus a linear term (one or two products with the
coefficient ``a``, or one with ``2a`` on the diagonal) and at most one product with ``a**2``.
The coefficients ``a``, ``2a`` and ``a**2`` are formed once per cluster by narrow logic.

**Innovation.** H selects y and z. ``S = H P' H' + R`` with ``R = diag(2**ry, 2**rz)`` u squared,
where ``ry`` and ``rz`` are set by register. Powers of two turn every product with R into a shift.
The accumulators of ``s00`` and ``s11`` are preset with ``p00 + Ry`` and ``p11 + Rz``.

**Residuals and symbols.** The residual ``r = 4 m - x'`` is in the state's units. Its step exponent
is ``k = clamp(floor((msb(s) + 2) / 2) + qshift, 0, 12)``, where ``msb(s)`` is the position of the
leading one of the predicted variance, so the step is the predicted sigma rounded to a power of
two and scaled by ``2**qshift``. The symbol value is ``q = shift_round(r, k)`` and the
reconstructed residual is ``q << k``. A symbol is sent as ``q + 128``.

**Inverse.** ``det = s00 s11 - s01**2`` is kept exact (41 bits). Its leading one at bit ``e`` and
the next eight bits index a 256-entry table ``round(2**18 / (256 + i))``, and
``si = saturate(shift_round(adj(S) * table, e - 10))``.

**Gain and update.** Because H selects y and z, gain rows 0 and 1 equal ``I - R S^-1``, the y and
z block of the new covariance is ``R - R S^-1 R``, and the cross terms are ``K R``. These become
shifts of ``si`` and ``K`` by the powers of two in R, and the update of x0 and x1 needs four narrow
products of ``si`` with the symbol values, all on the reciprocal unit. The array computes gain
rows 2 to 4 (``K = P' H' S^-1``), the state update of x2 to x4 with the reconstructed residuals,
and the covariance block of parameters 2 to 4.

**Array products.** One cluster costs 56 array products in 37 terms:

.. list-table::
   :header-rows: 1

   * - Round
     - Terms
     - Products
   * - prediction of x0, x1, x2
     - 3
     - 3
   * - prediction of the covariance
     - 18
     - 21
   * - det(S)
     - 1
     - 2
   * - gain rows 2 to 4
     - 6
     - 12
   * - state and covariance update
     - 9
     - 18
   * - total
     - 37
     - 56

**Re-initialization.** A cluster is sent raw and initializes its track with ``x = (4y, 4z, 0, 0, 0)``,
``p00 = Ry``, ``p11 = Rz``, ``p22``, ``p33``, ``p44`` from the INIT registers and the other terms zero,
when any of these holds: the first-cluster flag in ``cl_data`` is set, the track's valid bit is
clear, the row step exceeds 15, ``s00`` or ``s11`` is not positive, a symbol value exceeds 127 in
magnitude, or det is not positive. The flag lets the cluster finder reuse a track number without
a reset, and the residual test sends a cluster that would clamp as raw coordinates, so every
cluster is rebuilt within one step of its true position. A re-initialized track has hit count 1.

Static schedule
---------------

The filter runs a static modulo schedule. A cluster is accepted only at a grid edge, one in every
II cycles, and once accepted it never stalls, so the loop from accept to write-back has one fixed
length. The return path sums the two products of a term from any two lanes issued in the same
cycle, so slots are interchangeable and the lanes can serve one cluster every
``ceil(56 / LANES)`` cycles. II is the smallest divisor of 40 at or above that figure, because the
cluster finder keeps two clusters of one track 40 cycles apart: with a grid that divides 40, the
next cluster of a track lands on a grid edge and is accepted without waiting.
``scripts/trc_schedule.py`` places every term, proves lane use, operand readiness and the loop,
writes the schedule package ``rtl/trc_schedule_pkg.sv``, and fails when the loop exceeds 40 cycles
or is a multiple of II (a write-back would then meet a read).

.. list-table:: Schedule by lane count (from ``scripts/trc_schedule.py --table``)
   :header-rows: 1

   * - Lanes
     - II
     - M clusters/s at 900 MHz
     - Loop cycles
   * - 6
     - 10
     - 90.0
     - 40
   * - 7
     - 8
     - 112.5
     - 42, fails
   * - 8
     - 8
     - 112.5
     - 39
   * - 9
     - 8
     - 112.5
     - 38
   * - 10
     - 8
     - 112.5
     - 34

Eight lanes is the smallest count that meets both the 112 M clusters/s goal and the 40-cycle loop.
Cycle 0 is the accept edge. The table below is for 8 lanes.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - accept into the input register, track number from the peek register on the SRAM address pins
   * - 1
     - SRAM read data into the slice register in the channel
   * - 2
     - transport register at the compute band, state in the working set
   * - 3
     - row step coefficients and accumulator presets, prediction issue starts
   * - 9
     - S complete, residuals start
   * - 12
     - symbol values and reconstructed residuals
   * - 14
     - det(S) complete
   * - 15
     - record to the encoder
   * - 18
     - inverse of S
   * - 36
     - all updated values complete, write-back word to the track store
   * - 37, 38
     - transport register back, write register in the channel
   * - 39
     - SRAM write

An array term issued in cycle t is registered by the lane at edge t+1, multiplied in two stages,
summed with its partner product at edge t+4, and shifted, rounded and added into its accumulator at
edge t+5. The next cluster of the same track reads the store at its accept edge, so it is accepted
no earlier than 40 cycles after the previous one, which is the next grid edge.

Stream format
-------------

The encoder turns each cluster into one record. Records are packed in arrival order into frames.

.. list-table:: Record kinds
   :header-rows: 1

   * - Kind
     - Meaning
     - Payload before the header, in stream order
   * - 0
     - coded
     - the renormalization bytes of the y symbol, then of the z symbol
   * - 1
     - raw, track re-initialized
     - y and z, 20 bits each, 5 bytes little-endian
   * - 2
     - bypass
     - the two symbols as bytes, used when either has zero frequency in the frame's tables

Each record ends with a 3-byte header holding the track number in bits 8:0, the pad row in bits
16:9 and the kind in bits 18:17. Byte ``i`` of a word is bits ``8i+7:8i``.

**Coders.** The n-th coded record of a frame codes y on coder ``2n mod 4`` and z on coder
``2n+1 mod 4``. Each coder keeps a 24-bit state, starts a frame at ``2**16``, and for a symbol with
frequency f and cumulative frequency c (scale 4096) emits the state's low byte while the state is
at least ``f << 12``, then sets ``state = ((state / f) << 12) + state mod f + c``. Tables are 256
entries of 32 bits with the frequency in bits 12:0 and the cumulative frequency in bits 27:16. An
entry keeps all 32 bits as written, and the coders use only the two fields. A valid table has
frequencies summing to 4096 over symbols 1 to 255.

**Frames.** A frame is a header word followed by ``ceil(bytes / 32)`` data words, the last padded
with zero bytes.

.. list-table:: Frame header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - sync, 0x5A7C
   * - 16
     - restart, set in the first frame after a core reset
   * - 17
     - table set used by this frame
   * - 31:24
     - records in the frame
   * - 39:32
     - coded records in the frame
   * - 50:40
     - data bytes
   * - 79:64
     - frame sequence number, zero after a core reset
   * - 103:80, 127:104, 151:128, 175:152
     - final states of coders 0 to 3

A frame closes after the record that brings it to the FRAME clusters setting or beyond 1012 bytes,
on a flush request, or when it has been open without a new record for the idle limit. A cluster
accepted exactly the idle limit after the previous one still joins the frame. An empty frame is
never sent.

The input runs at 112.5 M clusters/s only when frames hold two or more records. A frame keeps its
staging half for about 19 cycles, until its coders have delivered their final states and its words
have left, and there are two halves, so at most one frame closes every 9.5 cycles. With one record
a frame (FRAME 0 or 1, or an idle limit of 1 to 7 cycles while a cluster comes at every grid edge)
the input is held off and runs at about 95 M clusters/s. No record is lost.

A decoder reads a frame from its end: the coder states from the header, then each record's header,
payload and symbols backwards, and it replays the filter from the decoded records.
``model/trc_stream.py`` holds the encoder and the decoder.

**Tables.** Each context (y and z) has two table copies. The coders read the active set and APB
writes the shadow set. A swap request is pending until no frame is open, and then takes effect at
once. The table set is latched when a frame opens, so one frame never mixes two sets. The coders
take their table words when a record is issued, so records still waiting in the FIFO at a swap are
coded with the new set, as the frame header says. The 24-bit coder state relies on
``cum + freq <= 4096`` for every entry.

Back-pressure
-------------

Every accepted cluster reserves one entry of the 8-entry record FIFO in front of the coders, so a
cluster that can no longer stall always finds room for its record. ``cl_ready`` is held low while
no credit is free, while the same track is in flight, while hold is set, and during reset.
``out_ready`` held low therefore stops the input once both staging halves hold a closed frame and
the record FIFO is full, after at most two frames of records and eight more clusters, and loses
nothing.

Floorplan
---------

The floorplan follows the data flow and is generated by ``flow/floorplan_top.py`` from the
synthesized areas and the macro list. The outline is sized for a starting utilization of 52%,
counted as the synthesized standard-cell area of both levels plus the SRAM area over the core
area, at an aspect of about 1.6:1 with the long side east-west. At RTL freeze that gave a core of
266.598 x 166.860 um and a die of 268.758 x 169.020 um, which the generator now keeps (the
computation is in the integration notes).

- The track-store field of 7 columns by 2 banks sits in the middle, bank 0 in the north row.
  Column 0 faces west into the west column's rows, and columns 1 to 6 are mirrored in pairs so that
  each pair's pins face one shared channel of 14.256 um of rows plus halos. The row cutter drops
  a row of exactly 14.04 um, so the channels and the west column are four sites wider than the
  shortest row. The slice and write registers of every column are moved into their channel after
  global placement, column 0's into the west column's rows.
- The compute band lies directly south of the field, so the 448-bit state bus runs straight down
  the channels. The eight lanes stand in one row on the south edge, four each side of the
  pass-through corridor.
- The corridor, about 40 um wide, is centred on the die. ``pt_in[i]`` and ``pt_out[i]`` share one x on
  M7 in a window that the M7 supply straps leave free, and the two stations are fenced rows just
  inside the north and south edges.
- From station 1 to station 2 the pass-through runs down the corridor. It may use any layer over
  macro bodies and in its stops, which are the two station fences and the rows between the field's
  two banks from column 4's west edge to the corridor's east edge. The repeaters of this wire belong
  in those rows. Everywhere else at least 90% of the wire is on M7 and the rest on M1 to M4,
  because the state buses take M5 in the channels and M6 to the lanes. The state buses stay below
  M7. A branch of these nets that only feeds scan inputs, directly, through buffers or at a
  ``scan_out`` pin, is the scan chain's wire and is not counted.
- Between its pins and its stations the pass-through keeps to two areas, given in the table below.
  Its cells stand inside them. Its wire stays within two rows (0.54 um) of the north area and of
  the sides of station 2's fence, and not above that fence, so none of it lies in the field, the
  channels or the compute band. In the north, the input and hold buffers between the ``pt_in`` pins
  and station 1 stand in the rows over station 1, from the first full row above the field's halo to
  the core's top. In the south, the inverters and output buffers of station 2 stand in its fence.
  This wire may use any layer, but inside the corridor the nets that reach no ``pt_in`` or
  ``pt_out`` pin take at most 405 um of M7 on both sides together. Hold repair adds the north
  buffers after the fences are made, so the flow must move them into their area after every repair
  that adds them and legalize them there in a region that keeps other cells out. Station 2's output
  buffers must join its fence as its inverters do.
- The west column holds ingest and the scheduler beside the cluster pins, and the register file
  beside the APB pins near the south-west corner. The east column holds the four table SRAMs as a
  mirrored pair in the north and the staging SRAM below them, with the output register in the
  rows south of the staging SRAM and between it and the tables. These rows are kept 1.35 um inside
  the SRAM's west edge and the core's east edge and two rows inside every edge that meets a halo,
  as the slice registers are. The rows between the two table SRAMs reach into the tables' halo and
  are not part of the register's rows.
- Every macro stands at a y that is a multiple of 2.16 um, so that its 24 nm M4 pins are centred on
  M4 tracks, and the lanes also at an x that is a multiple of 0.432 um, for their M5 pins.
- Every macro keeps a halo of 1.08 um, and no row shorter than 14 um is left beside a macro. The
  script checks the width of the field row and of the lane row against the outline before it
  places anything, and stops when either does not fit.

.. list-table:: Areas that the bus plan holds the layout to (um)
   :header-rows: 1

   * - Area
     - x
     - y
   * - pass-through, north pin side
     - 99.360 to 169.344
     - 159.840 to 167.940
   * - pass-through, south pin side (station 2's fence)
     - 114.318 to 154.386
     - 1.080 to 7.560
   * - output register, south of the staging SRAM
     - 235.764 to 266.328
     - 1.080 to 13.500
   * - output register, between the staging SRAM and the tables
     - 235.764 to 266.328
     - 63.720 to 78.300

The stop between the field's banks is an exemption, not an area that the layout is held to. The
crossing's wire in it is left out of the crossing's layer rules. The stop spans x 120.528 to
154.386 and y 113.280 to 116.640, so channel 2's part of the corridor (x 114.318 to 120.528) stays
outside it.

The north pin-side area is sized from the chain cells alone, because station 1's fence is a
region of its own and other cells are kept out of it. After global routing in top run 019 (commit ddcba1f), 2,604
input and hold buffers (9.0 per bit, 189.8 um2) stood on the ``pt_in`` side, against 1,671 hold
buffers in top run 016. At the flow's placement density of 0.62 they need 306.2 um2 of free rows.
The six rows between the first full row above the field (y 159.84) and the fence give
40.068 x 1.62 = 64.9 um2. The rest is split between the two sides of the fence, which are 8.1 um
high. With the 23 tap cells in the area (0.7 um2) taken off, each side needs 277 sites
(14.958 um), and the chains then fill 61.9% of the 306.6 um2 that is free outside the fence.

The 116.7 um2 left over is the margin for hold buffers added after global routing, by the repair
that follows it and by the routed ECO. Up to 80% fill it takes about 540 more BUFx2 buffers with
the routed ECO's free site on each side, or 1.9 per bit. Between the clock tree and global routing
the chains of run 019 grew by 56 cells.

The south pin-side cells of run 019 (33.7 um2) and station 2's flops fill 53% of its fence. The wire
of both sides may also run to the die edge, where the pins are.

Top run 025 (commit 799895f) gathers the chain cells into these areas in the flow. Its chains held
1,671 cells (121.8 um2) on the ``pt_in`` side after the tree and 1,671 (121.8 um2, 5.8 per bit)
after global routing, which fill 39.7% of the 306.6 um2. The final database holds 1,671 cells (121.8
um2, 39.7%), 1,671 of them inside the area. On the south side the pin-side cells (33.7 um2 in the
final database) and station 2's flops fill 53% of the fence.

Top run 020 was the first routed run held to the crossing and pin-side rules. Its final database
showed that five layer rules counted wire that they do not protect, or asked for more than a route
can give, and they were revised as below. The figures after the change are those of the revised
check on the same database.

- The crossing's M7 share was taken over all of its 47,751 um (scan branches left out). Of that,
  20,878 um lay over the SRAM bodies in the corridor, where the SRAMs block M1 to M4 and the router
  takes M5 first, and 3,290 um lay in the stops, where every bit drops from M7 to a cell pin. The
  share is now taken on the rest, 23,583 um, which is the run between the stops. No cell of the
  crossing stands there once its repeaters keep to their stop, so this wire needs nothing off M7
  but horizontal jogs, and the 10% is left for them (2.6% in run 020). Run 020 reaches 48.5%, and
  90% would need 21,225 um on M7 where it has 11,447 um, a shortfall of 9,778 um. Its wire off M7
  in the counted run is mostly M3 (10,180 um) and M5 (1,354 um), nearly all of it in the corridor
  south of the field, in channel 2's part of the corridor and in the gap between columns 4 and 5.
  This is the wire that the rule keeps out of the compute logic and the channels, and it is left to
  the flow.
- Placement repair splits each bit's 154 um of wire with a buffer near its middle. Inside the field
  the corridor has rows only between the banks and in channel 2's part of it. Of run 020's 288
  buffers, 248 stand in the rows between the banks east of channel 2, 3 in channel 2's part of
  those rows and 37 elsewhere in channel 2. The rows east of the channel are a stop, and a buffer in
  the channel is off the plan. The channel's part of the rows is not a stop, because the crossing's
  M5 and M6 there would take the channel's layers (33.7 um and 12.0 um in run 020).
- The crossing's M5 and M6 are held to zero outside macro bodies and the stops, where they were
  held to zero outside macro bodies alone. Run 020 has 1,353.6 um and 188.0 um there. The pin-side
  wire may now use M5, because its areas hold no channel and no lane bus (run 020 has 1,090.2 um).
- The north side's wire area is its cell area grown by two rows (0.54 um) on the three sides away
  from the die edge. Run 020 has 210.8 um of pin-side wire outside the cell area, all of it below
  the north area's bottom edge. The deepest point is 0.423 um below the edge, on an M2 detour of
  ``net17434`` between two hold buffers, and one row would leave 11.6 um on 7 nets outside. Two rows
  is therefore the least whole number of rows that holds run 020's wire, and the grown area still
  ends 0.66 um above the field. The south side's wire area is station 2's fence grown by two rows
  at its sides only. The fence's top edge is kept, because other cells stand in the two rows above it
  (28 in run 020) and run 020 has no pin-side wire there.
- Horizontal hops of up to 15.7 um between chain cells take M6 where M2 and M4 carry the cells'
  pins, and M5 and M6 in the pin-side areas compete with no bus, so every pin-side net may use them.
  M7 in the corridor has 627 tracks on the routing grid (x 114.320 to 154.384). One is needed for
  each of the 288 ``pt_in`` pins and one for each of the 288 crossing bits, which leaves 51 tracks,
  or 413 um over the north area's 8.1 um. The budget for the chains' own nets is rounded down to
  405 um and covers both sides, because the check counts their M7 at any height within the
  corridor's width. Run 020 has 505.5 um of M6 and 104.6 um of M7 on those nets, 8.9 um of the M7
  in the corridor.
- Scan hold buffers and the buffers of a long scan link put 520 um of scan wire into the crossing's
  measure, among them station 1's link to ``scan_out[3]``. Such a branch is now left out as a
  direct one is.

The state buses stay off M7 as before. Run 020 has 1,339.5 um of the read bus and 2,207.2 um of the
write bus on M7, of which 1,057 um and 1,999 um lie over the field inside the ``pt_in`` span, where
the flow leaves M7 open for the crossing.

The flow leaves M7 open over one more place, the south mouth of channel 2 (x 105.2 to 115.8 um,
from the lowest transport register's row up to the field), and M5 over the channel's part of the
corridor from the lane tops to the field. Every routed run since top run 016 left its last markers
at that mouth, where the band between the lanes and the field runs M2, M4 and M6 at about 90% and
the two bands had taken M5 and M7 as well. On copies of the global routes of runs 022 and 024 this
cut the gcells with four or more full layers at the mouth by about 39% (trial top-024b). State-bus
wire that takes the opened M7 counts against the rule above, by at most about 190 um.

.. list-table:: Layer rules before and after top run 020, with run 020's figures
   :header-rows: 1

   * - Rule
     - Before
     - After
     - Run 020, before
     - Run 020, after
   * - crossing on M7
     - at least 90% of the wire from station 1 to station 2
     - at least 90% outside macro bodies and stops
     - 43.8% of 48,272 um
     - 48.5% of 23,583 um
   * - crossing on M5
     - only over macro bodies
     - none outside macro bodies and stops
     - 2,967.7 um
     - 1,353.6 um
   * - crossing on M6
     - only over macro bodies
     - none outside macro bodies and stops
     - 465.8 um
     - 188.0 um
   * - pin-side wire outside its area
     - none, except to the die edge at the pins
     - none beyond two rows of the north area and of the sides of station 2's fence
     - 210.8 um
     - 0.0 um
   * - pin-side layers
     - M1 to M4, and M6 and M7 only on the nets of the pins
     - any layer, at most 405 um of M7 in the corridor on the nets without a pin
     - 610.1 um
     - 8.9 um
   * - state buses on M7
     - none
     - none
     - 1,339.5 and 2,207.2 um
     - 1,339.5 and 2,207.2 um

The figures before the change are those of the old check. It counted the M5 of the whole
pass-through, pin sides included, and it took M1 to M5 as the pin-side layers, so its pin-side
figure is the wire on M6 and M7 away from the pins' nets.

Two points of the revised plan are not checked. No rule tests that the crossing's repeaters stand
in a stop. In run 020, 37 of the 288 placement-repair buffers and six long-wire buffers stand in
channel 2 inside the field, and their drops count only as M1 to M4 within the 10%. The crossing's
wire over macro bodies outside the corridor is neither counted nor reported, so crossing M5 over
another SRAM column passes the check.

The statement of work estimated the block at about 50,000 cells over both levels. Synthesis at
``LANES`` = 8 gives 80,452 standard cells, the top's own 55,812 and 8 lanes of 3,080 (top run 026,
commit 59d0f77), and this count replaces that estimate. The 19 SRAMs and the lane instances are
not counted as cells of the top.

.. list-table:: Synthesized cells by unit at ``LANES`` = 8 (top run 026)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``trc_prop`` without ``trc_recip``
     - 17,751
     - 3,628
   * - ``trc_recip``
     - 11,751
     - 728
   * - ``trc_rans`` (record FIFO, table access, frame control)
     - 5,866
     - 1,283
   * - ``trc_packer``
     - 3,734
     - 846
   * - four ``trc_rans_coder``
     - 3,572
     - 384
   * - ``trc_track_store``
     - 6,265
     - 1,908
   * - ``trc_sched``
     - 3,040
     - 598
   * - ``trc_regfile`` with ``trc_apb_if``
     - 2,323
     - 409
   * - ``trc_passthru``
     - 1,152
     - 576
   * - ``trc_ingest``
     - 328
     - 119
   * - reset synchronizers and the top module's own cells
     - 30
     - 6
   * - top
     - 55,812
     - 10,485
   * - ``trc_mac_lane``, 8 x 3,080
     - 24,640
     - 1,128
   * - both levels
     - 80,452
     - 11,613

The count is about 60% over the first estimate because of what the schedule and the kit ask of the
units:

- The 39-cycle loop at II 8 keeps five clusters in flight, and none of them stalls. The
  propagation unit therefore holds a working set for each cluster in row stores that move one row
  per grid edge, and its operand crossbar selects both operands of every lane in every phase of
  the grid.
- The reciprocal unit holds the 256-entry table in logic, multiplies ``adj(S)`` by the table entry
  and makes the four narrow products of the x0 and x1 update, with two scale units of its own.
- The rANS encoder has four coders, each with its own sequential divider, beside the record FIFO,
  the frame control and the byte packer that builds the 256-bit words.
- ASAP7's scan flop has only an inverted output, so many flops carry an inverter. Every
  pass-through bit is one flop and one inverter at each station (1,152 cells), and the top's netlist
  contains 8,999 inverters in all.

Eight lanes are the fewest that meet both the throughput and the loop (section Static schedule),
so fewer lanes cannot reduce the count.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. In scan shift both run at 100 MHz with ``scan_en`` high.
Every register uses a synchronous reset behind a three-flop synchronizer in its own domain, because
no ASAP7 scan flop has an asynchronous reset. The ready outputs take the second stage of their
synchronizer, so ``cl_ready`` and ``pready`` fall one edge before the reset reaches the logic behind
them and no transfer completes into logic that is being reset. The first stage feeds only the
second, so the first two stages form a plain two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it clears
     - What it keeps
   * - ``rst_n``
     - clusters in flight, the track-valid bits, the record FIFO, coders, packer and staging halves,
       the core registers (hold is set), the frame sequence number; the next frame has the restart bit
     - track store and table SRAMs, the APB side, the pass-through
   * - ``presetn``
     - the APB slave and its side of the handshake
     - everything in the core, including configuration

After a core reset every track's next cluster is sent raw and re-initializes the track, so a
decoder that starts at the restart frame rebuilds every track. An APB write reaches a table or
track-store SRAM no later than the ``clk`` edge at which the synchronized core reset falls, and
such a write is kept. Its acknowledge rises by that edge and reaches ``pclk`` at most one edge
after the copy of the core reset, so the access ends without an error. Any other APB access that
meets a core reset ends with ``pslverr`` one ``pclk`` edge after the APB side first sees the copy,
or at once if an acknowledge is already seen, and has no effect after the reset. The core side
does not start a request that it saw before or during its reset. An access in
progress when ``presetn`` falls is abandoned and may or may not have taken effect in the core. The
first access after either reset is served normally.

Minimum lengths, which hold in function and in scan shift:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - 60 ns (6 ``pclk`` periods)
     - its own synchronizer, the copy that reaches ``pclk`` (so the APB side sees every core reset),
       and the withdrawal of an aborted request seen back in ``clk``: 2 ``pclk`` + 4 ``clk`` periods,
       which is 60 ns in shift
   * - ``presetn``
     - 70 ns (7 ``pclk`` periods)
     - a late acknowledge of a request cut short by the reset rises and falls while the APB side is
       still in reset: 3 ``pclk`` + 4 ``clk`` periods, which is 70 ns in shift
