schorl-TRC interface
====================

This document gives what is seen at the ports and registers of ``schorl_trc``. The numbers and
formats of the filter and the stream are in the specification, and the reference model in
``model/`` is their exact definition.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 900 MHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``cl_valid``
     - in
     - 1
     - clk
     - west
     - cluster offered
   * - ``cl_ready``
     - out
     - 1
     - clk
     - west
     - cluster accepted at this edge if ``cl_valid`` is high
   * - ``cl_data``
     - in
     - 128
     - clk
     - west
     - cluster, fields below
   * - ``out_valid``
     - out
     - 1
     - clk
     - east
     - output word offered
   * - ``out_ready``
     - in
     - 1
     - clk
     - east
     - output word taken at this edge if ``out_valid`` is high
   * - ``out_data``
     - out
     - 256
     - clk
     - east
     - frame header or data word
   * - ``pt_in``
     - in
     - 288
     - clk
     - north
     - neighbouring slice's stream
   * - ``pt_out``
     - out
     - 288
     - clk
     - south
     - ``pt_in`` delayed by exactly two clock cycles
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - south
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - south
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - south
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - south
     - read data, zero on an error
   * - ``pready``
     - out
     - 1
     - pclk
     - south
     - transfer ends
   * - ``pslverr``
     - out
     - 1
     - pclk
     - south
     - transfer ends with an error, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, low in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     - clk, pclk
     - south
     - chains 0 to 15 on ``clk``, chain 16 on ``pclk``

Every input is registered at the edge and every output comes from a flop.

Cluster input
-------------

.. list-table:: ``cl_data`` fields
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - track number, 0 to 511
   * - 16:9
     - pad row
   * - 17
     - first cluster of a track: initialize the track whatever its valid bit says
   * - 37:18
     - y, two's complement, coordinate units
   * - 57:38
     - z, two's complement, coordinate units
   * - 127:58
     - reserved, ignored

A transfer takes place at a rising edge of ``clk`` at which ``cl_valid`` and ``cl_ready`` are both
high. The source must raise ``cl_valid`` without waiting for ``cl_ready``, and must hold
``cl_valid`` and ``cl_data`` unchanged until the transfer. The block registers the offered
cluster, checks its track, and raises ``cl_ready`` for exactly one cycle, in the cycle before a
grid edge, when all of these hold:

- the offered cluster has been seen for at least one cycle;
- no earlier cluster of the same track is in flight, that is, its accept edge was at least 40
  cycles (the loop plus one) before this edge;
- a record credit is free;
- the hold bit is clear and neither reset is active in the core.

A cluster offered at edge t (``cl_valid`` first seen high there) is accepted at the first grid
edge at or after t+2 at which the conditions above hold. Grid edges come every 8 cycles, and the
first is the tenth rising edge of ``clk`` after the first one at which ``rst_n`` is high. Two
clusters of one track are accepted at least 40 cycles apart, and that spacing, seen at the port,
bounds the loop from accept to write-back (39 cycles).

Compressed output
-----------------

A word moves at a rising edge at which ``out_valid`` and ``out_ready`` are both high. The stream is
a sequence of frames, each a header word and its data words (see the specification). The block
keeps ``out_valid`` high and ``out_data`` stable until the word moves or a core reset clears it.
``out_ready`` may be held low for any time.

Pass-through
------------

``pt_out`` equals ``pt_in`` delayed by exactly two rising edges of ``clk``, bit for bit, whatever
the state of the resets and the hold bit. ``pt_out[i]`` leaves the south edge at the x position at
which ``pt_in[i]`` enters the north edge, on the same layer.

APB registers
-------------

Addresses are byte offsets. Every register is 32 bits. Undefined bits read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7C350001
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - [0] hold, [1] swap (write 1 to request, reads the pending flag), [2] flush (write 1, reads 0)
   * - 0x008
     - STATUS
     - RO
     - 0x31
     - [0] drained, [1] swap pending, [2] active table set, [3] frame open, [4] encoder idle, [5] hold
   * - 0x00C
     - FRAME
     - RW
     - 0x20
     - [7:0] clusters per frame (0 acts as 1), [23:8] idle limit in cycles (0 is off)
   * - 0x010
     - FILTER
     - RW
     - 0x44
     - [3:0] ry and [7:4] rz, unsigned, [11:8] qshift, two's complement
   * - 0x014
     - INIT_P22
     - RW
     - 0x1000
     - [19:0] initial p22, two's complement as in the track word
   * - 0x018
     - INIT_P33
     - RW
     - 0x1000
     - [19:0] initial p33, two's complement as in the track word
   * - 0x01C
     - INIT_P44
     - RW
     - 0x1000
     - [19:0] initial p44, two's complement as in the track word
   * - 0x020
     - TS_ADDR
     - RW
     - 0
     - [8:0] track, [18:16] column 0 to 6
   * - 0x024
     - TS_WDATA_LO
     - RW
     - 0
     - bits 31:0 of the column word to write
   * - 0x028
     - TS_WDATA_HI
     - RW
     - 0
     - bits 63:32 of the column word to write
   * - 0x02C
     - TS_CMD
     - WO
     -
     - write 1 to read the addressed column into TS_RDATA, 2 to write TS_WDATA into it, reads as zero
   * - 0x030
     - TS_RDATA_LO
     - RO
     - 0
     - bits 31:0 of the column word read
   * - 0x034
     - TS_RDATA_HI
     - RO
     - 0
     - bits 63:32 of the column word read
   * - 0x038
     - CLUSTERS
     - RO
     - 0
     - clusters accepted since the core reset
   * - 0x03C
     - FRAMES
     - RO
     - 0
     - frames sent since the core reset
   * - 0x800 to 0xBFC
     - TABLE_Y
     - RW
     -
     - shadow table entry (offset - 0x800) / 4 of context y
   * - 0xC00 to 0xFFC
     - TABLE_Z
     - RW
     -
     - shadow table entry (offset - 0xC00) / 4 of context z

Writes to read-only registers are ignored without an error. An access to a core register takes
five ``pclk`` cycles including the setup phase, and a TS_CMD write five or six, depending on the
phase between the clocks. A write that the core refuses takes five. ID, an undefined address and an
access that starts while a core reset is seen in ``pclk`` take two. These counts hold with ``clk``
at 900 MHz.

STATUS.drained is set when no cluster is in the filter loop, no write-back is pending in the track
store and ``cl_ready`` is low. STATUS.encoder_idle is set when the record FIFO is empty and the
coders and the packer have nothing to do. A frame may still be open while the encoder is idle.

Column c of the track store holds bits ``64c+63:64c`` of the track word. The reset values of the
core registers are restored by ``rst_n``, and ID is constant. Tables and the track store are
SRAMs and keep their contents through both resets.

An access ends with ``pslverr`` high, ``prdata`` zero and no effect in these cases:

- the address is not in the table above;
- TS_CMD is written while hold is clear or the filter is not drained, with a value other than
  1 or 2, or with column 7 in TS_ADDR;
- a table entry is written while a swap is pending;
- the access goes to any register but ID, and a core reset is active at any point of the access,
  as seen in ``pclk``. A table entry write or a TS_CMD write of 2 that has already reached its SRAM
  is the exception: the SRAM keeps it through the reset, and the access ends without an error.

ID is answered in the ``pclk`` domain and reads normally during a core reset.

The APB side sees a core reset from the second ``pclk`` edge after the third ``clk`` edge at which
``rst_n`` is low, until the second ``pclk`` edge after the third ``clk`` edge at which it is high.
With ``clk`` at 100 MHz that is about 50 ns, so a short access can end without an error although
``rst_n`` fell during it.

Where requests meet
-------------------

The table gives every place where two requests can meet on one register, memory or port, with
its outcome and the bench run that shows it (by its ``+test`` setting). Where the order is free,
the bench checks only what holds either way.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Bench run
   * - a cluster of a track and the write-back of the previous cluster of that track
     - the later cluster is not accepted until the write-back has been done
     - ``test=grid``, and the spacing is checked at the port in every run
   * - a cluster with the first flag on a track in flight
     - the same-track rule applies first, then the cluster re-initializes the track
     - ``test=apb_store``
   * - hold set while a cluster is being granted
     - a cluster whose ``cl_ready`` is already high is accepted and completes
     - ``test=grid``
   * - APB track-store access and a filter read or write of the same SRAM
     - cannot meet: TS_CMD is refused unless hold keeps ``cl_ready`` low and the filter is drained
     - ``test=apb_store``
   * - an APB read of CLUSTERS or FRAMES while the core counts
     - the read returns the count at one ``clk`` edge within the access
     - ``test=roundtrip``
   * - FILTER or an INIT register written while clusters are in the loop
     - the order is free. A cluster in flight uses the old or the new value throughout its pass.
       No cluster is lost or reordered. The stream carries no configuration. To change FILTER or
       INIT, software holds and drains the block, flushes, writes them and clears hold, and the
       decoder applies them from the next frame's sequence number.
     - ``test=idle``, ``test=filter_change``
   * - FRAME written while a frame is open
     - the order is free for the open frame, and the frames after it follow the new setting. No
       record is lost.
     - ``test=idle``
   * - a flush request while records arrive
     - the open frame closes after a whole record, and no record is lost
     - ``test=idle``
   * - a flush request and an empty frame
     - nothing is sent
     - ``test=idle``
   * - a table write and a pending swap
     - the write is refused with ``pslverr`` until the swap has taken effect
     - ``test=tables``
   * - a swap request and an open frame
     - the swap waits until the frame closes, then takes effect
     - ``test=tables``
   * - a second swap request while one is pending
     - it joins the pending request, and the table set changes once
     - ``test=tables``
   * - a swap request while held and drained with no open frame
     - the swap has taken effect when the next access reads STATUS
     - ``test=tables``, and the configuration step of every run
   * - an APB access and a core reset
     - the access ends with ``pslverr``, and an aborted write has no effect after the reset. A table
       or track-store write that has already reached its SRAM is kept and ends without an error.
     - ``test=reset_core``, ``test=reset_both``
   * - an APB access that starts in the first ``pclk`` cycle after a core reset ends
     - it ends with ``pslverr`` while the APB side still sees the reset, and is otherwise served
       normally (CTRL reads hold set)
     - ``test=reset_core``, ``test=reset_both``
   * - an APB access and an APB reset
     - the access is abandoned and may or may not take effect in the core. The next access is
       served normally, also when it starts in the first ``pclk`` cycle after the reset.
       It can take up to three ``pclk`` cycles longer while the reset synchronizer releases.
     - ``test=reset_apb``, ``test=reset_both``
   * - a cluster or an output word and a core reset
     - no transfer completes while the logic behind the port is in reset, and the words sent
       before the reset are a prefix of the stream
     - ``test=reset_core``, ``test=reset_both``
