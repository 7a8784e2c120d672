Itchen-PDEC interface
=====================

Itchen-PDEC has four groups of ports, one on each side of the block. The
decoder's streams are on ``core_clk`` and the register file is on ``hclk``.
Every output is driven from a register. ``llr_ready``, ``desc_ready`` and
``out_valid`` are the AND of their register and the registered core reset
state, so they are low in every cycle in which the core is in reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``llr_valid``
     - in
     - 1
     - core_clk
     - an LLR beat is offered
   * - ``llr_ready``
     - out
     - 1
     - core_clk
     - the beat is taken when both are high at a rising edge. It does not
       depend on ENABLE, so beats are taken while decoding is disabled until
       both channel-buffer slots and the skid buffer are full
   * - ``llr_data``
     - in
     - 96
     - core_clk
     - 16 LLRs, LLR i in bits 6i+5:6i, 6-bit two's complement
   * - ``llr_last``
     - in
     - 1
     - core_clk
     - last beat of a frame
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - core_clk
     - descriptor handshake; ``desc_ready`` is low while decoding is disabled
   * - ``desc_data``
     - in
     - 32
     - core_clk
     - frame descriptor
   * - ``core_rst_sync_n``
     - out
     - 1
     - core_clk
     - the core reset as the core sees it (low while in reset)
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - core_clk
     - output handshake; ``out_ready`` loads the output register directly.
       Once ``out_valid`` is high, it and the beat hold until ``out_ready``
       takes the beat, except in a core reset
   * - ``out_data``
     - out
     - 64
     - core_clk
     - decided bits of one sub-code
   * - ``out_first``, ``out_last``
     - out
     - 1, 1
     - core_clk
     - first and last beat of a frame
   * - ``out_tag``
     - out
     - 8
     - core_clk
     - the frame's tag, on every beat
   * - ``out_crc_ok``, ``out_metric``
     - out
     - 1, 16
     - core_clk
     - frame status, on the last beat (0 on the others)
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - high while any enabled event is pending
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, released on an hclk edge
   * - ``core_clk``, ``core_rst_n``, ``hclk``
     - in
     - 1
     - 
     - clocks and the core reset (active low, asynchronous assertion)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - 
     - test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - 
     - scan chains 0 to 7 on core_clk, 8 and 9 on hclk

Registers
---------

Every register is 32 bits wide and takes only word accesses (``hsize`` = 2,
``haddr[1:0]`` = 0). Every write has one wait state, and reads have none.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - bit 0 ENABLE (reset 0)
   * - 0x004
     - STATUS
     - RO
     - bit 0 CORE_READY (core out of reset), bit 1 IDLE (idle confirmed by a
       round trip since the last CTRL write). CORE_READY follows the core
       reset state through a two-flop synchronizer on hclk, so it reads 0 in
       a transfer whose address phase is in the first two cycles after
       ``hresetn`` is released
   * - 0x008
     - IRQ_PENDING
     - RW1C
     - bit 0 FRAME_DONE, bit 1 CRC_FAIL, bit 2 DESC_ERROR (reset 0)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - the same bits (reset 0)
   * - 0x010
     - UMAX
     - RO
     - bits 9:0 U_max
   * - 0x014
     - PROFILE_COUNT
     - RO
     - bits 9:0 unfrozen count of profile 0, bits 25:16 of profile 1, over
       its loaded words
   * - 0x018
     - MASK_LOADED
     - RO
     - bits 15:0 loaded flags of profile 0's words, bits 31:16 of profile 1's
   * - 0x100 + 4w
     - MASK0[w], w = 0 to 15
     - RW
     - bit j = 1: position 32w + j of profile 0 is frozen. Not reset
   * - 0x180 + 4w
     - MASK1[w], w = 0 to 15
     - RW
     - profile 1, as MASK0

An unloaded mask word reads 0. Bits that the table does not list read 0,
and writes to them are ignored.

IRQ_PENDING.FRAME_DONE is set when the last beat of any frame is accepted,
reported frames included. CRC_FAIL is set with it for a decoded frame with
``out_crc_ok`` = 0, and DESC_ERROR for a reported frame.

Error responses
~~~~~~~~~~~~~~~

The slave gives the two-cycle ERROR response, and changes nothing, for the
cases below. A refused write gets its wait state first, so its data phase
takes three cycles, and a refused read takes two.

- an address that is not listed, or a misaligned address;
- ``hsize`` other than 2;
- a write to STATUS, UMAX, PROFILE_COUNT or MASK_LOADED;
- a mask write while ENABLE is 1 or IDLE is 0;
- a CTRL write that sets ENABLE while either profile counts more than U_max
  unfrozen positions.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - channel-buffer write from the skid buffer and a decoder read in one
       cycle
     - the read goes first; the write waits, and ``llr_ready`` falls when the
       skid buffer is full
   * - LLR beats and descriptors
     - independent streams, paired in order of arrival; either may lead. A
       frame is decoded once both its descriptor and its last beat are in,
       and the channel buffer holds two frames
   * - mask write while ENABLE is 1 or IDLE is 0
     - ERROR, mask unchanged, so a mask never changes under a frame
   * - CTRL write while an idle round trip is in flight
     - that round trip's answer is discarded and a new one starts; IDLE reads
       0 until it completes
   * - commit-memory read by the sequencer (upper-level sums) and by the
       traceback
     - the sequencer goes first; the traceback waits. The sequencer holds the
       first commit of a frame until the traceback has read the last frame's
       words, and that stall counts as contention
   * - a reported frame waiting behind a frame whose beats are being sent
     - the reported beat is offered four cycles after the sink accepts that
       frame's last beat, and a decoded frame that is ready behind it gives
       its first beat C + S + 19 cycles after the reported beat (C and S of
       the decoded frame, with a sink that takes every beat). The cycles are
       derived in the specification, section Reported frames in the output
       order
   * - an event and a write of 1 to the same IRQ_PENDING bit in one cycle
     - the event wins and the bit stays set
   * - ``core_rst_n`` alone
     - descriptors, frames and output beats in flight are lost; registers
       keep their values; ``llr_ready``, ``desc_ready`` and ``out_valid`` are
       low while ``core_rst_sync_n`` is low; an event in flight may be lost,
       none is created. In the first cycle after ``core_rst_sync_n`` rises the
       ready outputs may already be high and a beat or descriptor is taken
   * - ``hresetn`` alone
     - registers return to their reset values except the mask bits, whose
       loaded flags clear; ENABLE is 0, so no new descriptor is taken; a frame
       that is decoding completes normally; a queued frame is decoded or
       reported, the order is free; an AHB transfer in the first cycle after
       release is served. STATUS.IDLE is 0 until a new round trip completes
