Itchen-PDEC specification
=========================

Itchen-PDEC is a list successive-cancellation (SCL) polar decoder for codewords
of 128, 256 and 512 bits. A codeword is cut into 64-bit sub-codes, and each
sub-code closes with a 6-bit CRC that prunes the list. The decoder keeps eight
paths (L = 8) with ``PES_PER_PATH`` min-sum processing elements each. Channel
LLRs are 6 bits and internal LLRs 8 bits. The block is hardened flat in ASAP7
at 800 MHz with ten SRAM macros, and its planned size is about 90,000 placed
standard cells (see Size). The first stage follows "Design of Low Area List Successive
Cancellation Decoder for Polar Codes" (Piao and Chung, ISOCC 2015), Section II:
the channel-level f is computed once for all paths, and both g cases are
precomputed so that each path only selects.

This document is the plan that the RTL, the reference model, the testbench and
the flow are built from. Ports and registers are specified in the interface
description, and what the SoC must provide in the integration notes.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Input stage
     - ``pdec_input``
     - descriptor queue, input skid buffer, channel buffer (64x256, two frame
       slots), first-stage f for all paths, both g cases (g0 = b + a,
       g1 = b - a)
   * - PE array
     - ``pdec_path`` (8), ``pdec_pe`` (``PES_PER_PATH`` per path),
       ``pdec_llr_xbar``, ``pdec_sched``
     - one LLR bank (64x64) per path, the lazy-copy pointer table and read
       crossbar, the register-held LLRs of levels 2 and 1, the decode sequencer
   * - Partial sums
     - ``pdec_psum``
     - 127 bits per path (64 decisions and 63 partial sums of the active
       sub-code), the 8x8 copy crossbar, g-select bits, upper-level sum
       pointers
   * - Metrics
     - ``pdec_metric``
     - path metrics, 16-to-8 survivor selection in two cycles, CRC-6 per
       sub-code, pruning
   * - Traceback
     - ``pdec_traceback``
     - commit memory (128x64), parent pointers, east output stream
   * - Registers
     - ``pdec_regs``
     - AHB-Lite slave on ``hclk``, two frozen-bit mask profiles, control,
       status, interrupt, clock-domain crossings

Every macro and special cell sits behind a wrapper: ``pdec_ram_1r1w_64x64``
(``fakeregfile_64x64``), ``pdec_ram_1r1w_128x64`` (``fakeregfile_128x64``),
``pdec_ram_1p_64x256`` (``fakeram7_64x256``), ``pdec_clock_gate`` (ASAP7 ICG
with test enable), ``pdec_sync`` (two-flop synchronizer) and
``pdec_reset_sync``.

Decoding
--------

Code structure
~~~~~~~~~~~~~~

A codeword of N = 2^n bits (n = 7, 8 or 9) is decoded as a binary tree. A node
at level k holds 2^k LLRs. The root is at level n and holds the channel LLRs,
and the leaves are at level 0. Leaf i (0 to N-1) decides bit u_i. Leaves are
decided in index order, which is the usual successive-cancellation order: at
each node the left child (f) is decoded fully before the right child (g).

The level-6 nodes are the sub-codes. Sub-code s covers leaves 64s to 64s+63,
so a frame has S = N/64 sub-codes (2, 4 or 8).

A frame's frozen-bit mask is the first N bits of its profile. Mask bit i = 1
means that u_i is frozen (always 0). The unfrozen positions of a sub-code are
counted as U_s, and the frame's total as U.

LLR arithmetic
~~~~~~~~~~~~~~

Channel LLRs are 6-bit two's complement (-32 to 31). Internal LLRs are 8-bit
two's complement held in the range -127 to 127, so that the magnitude always
fits in 7 bits. A positive LLR favours bit 0.

.. list-table::
   :header-rows: 1

   * - Operation
     - Result
   * - f(a, b)
     - magnitude min(|a|, |b|), negative when exactly one of a and b is
       negative (a zero magnitude gives 0)
   * - g(a, b, u)
     - b + a when u = 0, b - a when u = 1, saturated to -127..127
   * - hard decision HD(L)
     - 1 when L < 0, else 0

For a node with LLRs L[0..2^k-1], the left child gets f(L[i], L[i+2^(k-1)]) and
the right child g(L[i], L[i+2^(k-1)], x[i]), where x is the partial sum (the
polar encoding) of the left child's decided bits. At the channel level the
input stage computes g0 = b + a and g1 = b - a from 6-bit operands, which never
saturate, and each path takes g0 or g1 by its own x[i].

Path metrics and the list
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight slots holds a path with a 16-bit unsigned metric and an
active flag. A frame starts with slot 0 active at metric 0 and the other
slots inactive. The metric is the min-sum penalty: deciding u against the hard
decision of the leaf LLR L adds |L|. Lower is better. The largest possible
metric is 512 x 127 = 65,024, so the metric never overflows. A tighter bound
is derived below.

At a frozen leaf every active path decides 0 and adds |L| when L < 0. The
slots do not move.

At an unfrozen leaf every active slot k gives two candidates, c = 2k + u for
u = 0 and 1, with metric M_k + (u != HD(L_k) ? |L_k| : 0). The candidates are
ranked by metric, and equal metrics by the lower candidate index c. Inactive
slots give no candidates. The candidate of rank r (0 is best) becomes the new
slot r, for r below 8 and below the number of candidates. The new slot takes
its parent's whole state (LLRs, partial sums, decisions, pointers, CRC
register, metric) through the copy crossbar, adds its decision and takes the
candidate metric. Slots beyond the number of candidates become inactive.

Metric bound
~~~~~~~~~~~~

Metrics are never normalised, so their size is bounded only by the channel.
Take one pair of a node, with LLRs a and b, and let the left and right child
decide the partial-sum bits v and w at that pair, so that the node's own bits
there are v ^ w and w. Without saturation the penalties that the pair hands
to its children equal those of deciding the node's own bits on a and b::

    |f(a, b)| [v != HD(f)] + |g(a, b, v)| [w != HD(g)]
        = |a| [v ^ w != HD(a)] + |b| [w != HD(b)]

as the four sign cases of a and b show. Saturation only lowers |g| and keeps
its sign. Applied from the leaves up to the root, the final metric of a path
is at most its channel discrepancy, the sum of |y_j| over the channel LLRs
y_j whose hard decision differs from bit x_j of the path's codeword, and is
equal to it when no g saturates. A metric only grows along its path, so no
metric of a frame exceeds 32 N: 4,096 at N = 128, 8,192 at N = 256 and
16,384 at N = 512. At N = 256 the bound is met only by the all-zero path on
a channel of -32 everywhere, where the g results saturate, so metric bit 13
(8,192) can be set only at N = 512.

At N = 512 the bound leaves bit 13 open. A path's metric equals that of the
all-zero path on the channel with the signs of y_j flipped where x_j = 1, so
searching the all-zero path over channels of -32 to 32 covers every path.
Such searches found metrics of at most 7,963. If an all-zero path on a real
channel reached 8,192, a mask with a single unfrozen position at one of its
negative leaves would keep it in slot 1. No test reaches bit 13, and none is
known to exist.

CRC per sub-code
~~~~~~~~~~~~~~~~

A sub-code with U_s >= 7 carries a CRC-6 with generator x^6 + x^5 + 1. Its last
six unfrozen positions hold the CRC of its other U_s - 6 unfrozen bits, taken
in decoding order, starting from zero, most significant CRC bit first. Each
slot keeps a 6-bit register that is cleared at the start of every sub-code and
shifts in every unfrozen decision of the sub-code::

    feedback = crc[5] ^ u
    crc      = {crc[4:0], 1'b0} ^ (feedback ? 6'b100001 : 6'b000000)

The encoder uses the same register over the message bits and then appends
crc[5] down to crc[0]. A path passes when its register is zero after the
sub-code's last leaf.

After the last leaf of a sub-code with a CRC, every active path that fails is
made inactive (pruned). If no active path passes, only the active path with
the lowest metric (ties to the lower slot) stays active, and the frame is
marked as failed. A sub-code with U_s < 7 carries no CRC, and no path is
pruned at its end.

Commit and output
~~~~~~~~~~~~~~~~~

At the end of each sub-code the 64 decisions of each active slot are written
to the commit memory, together with the slot's parent: the slot that its path
occupied at the end of the previous sub-code. Every parent of sub-code 0 is
slot 0, where the frame starts. After the last sub-code the
output path is the active slot with the lowest metric (ties to the lower slot).
Traceback follows the parent pointers back from it and sends one 64-bit beat
per sub-code, sub-code 0 first. Bit j of beat s is u_(64s+j), so frozen
positions read 0. ``out_crc_ok`` is 1 when no sub-code of the frame had all
its paths fail, and ``out_metric`` is the output path's metric. Both are given
on the last beat and are 0 on the others.

Frame descriptor and LLR stream
-------------------------------

.. list-table::
   :header-rows: 1

   * - ``desc_data`` bits
     - Field
     - Values
   * - 7:0
     - TAG
     - returned on ``out_tag``
   * - 9:8
     - SIZE
     - 0: N = 128, 1: N = 256, 2: N = 512, 3: unsupported
   * - 10
     - PROFILE
     - mask profile 0 or 1
   * - 31:11
     - reserved
     - must be 0

A frame is N/16 LLR beats. Beat b carries channel LLRs 16b to 16b+15, LLR i of
the beat in ``llr_data[6i+5:6i]``, and the last beat of a frame has
``llr_last`` = 1. Descriptors and frames pair in order of arrival.

A frame is reported and not decoded when its descriptor has SIZE = 3 or a
nonzero reserved bit, when its profile is not fully loaded for its size (mask
words 0 to N/32-1), or when ``llr_last`` does not arrive exactly on beat N/16.
Its beats are consumed up to and including the next ``llr_last`` (for SIZE = 3
that is the frame's own end). A reported frame gives one east beat with
``out_first`` = ``out_last`` = 1, ``out_data`` = 0, ``out_crc_ok`` = 0 and
``out_metric`` = 0xFFFF, in its place in the output order, and raises the
descriptor-error event.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Instances
     - Use
   * - ``pdec_ram_1r1w_64x64``
     - ``fakeregfile_64x64``
     - 8
     - LLR bank of path k: levels 8 to 3, eight LLRs a word in pair layout
   * - ``pdec_ram_1r1w_128x64``
     - ``fakeregfile_128x64``
     - 1
     - commit memory: decisions at 8s + k, upper-level partial sums at 64 and
       above
   * - ``pdec_ram_1p_64x256``
     - ``fakeram7_64x256``
     - 1
     - channel buffer: two frame slots of 32 words, one input beat in bits
       95:0 of a word

LLR banks
~~~~~~~~~

Level k (3 to 8) of a path occupies words 2^(k-3) - 1 to 2^(k-2) - 2 of its
bank, so level 3 is word 0 and level 8 is words 31 to 62. Word 63 is unused.
The layout pairs the two operands of each f or g: with H = 2^(k-1), word w of
level k holds LLRs 4w+j in bits 8j+7:8j and LLRs H+4w+j in bits 32+8j+7:32+8j,
for j = 0 to 3. One word read therefore feeds four PEs.

Each path writes only its own bank. A pointer per path and level names the
bank that holds that level for the path. When a path writes a level, the
pointer names its own bank. A new slot copies its parent's pointers, so a
clone reads its parent's bank until it writes the level itself. All paths walk
the tree in lockstep, so all banks are read at the same address in a cycle.
A bank's read clock is never gated while a frame is being decoded, because a
live clone may read the bank of a pruned parent.

Commit memory
~~~~~~~~~~~~~

Word 8s + k holds the decisions of slot k in sub-code s (bit j = u_(64s+j)).
Word 64 + 8k + s holds the partial sum x_s of slot k's sub-code s, that is the
polar encoding of its 64 decisions. A slot writes only its own words. A
pointer per slot and sub-code names the slot whose x word belongs to the path,
and a new slot copies its parent's pointers.

The upper-level g steps need x words of earlier sub-codes. The sub-code just
finished is still in the partial-sum registers. At the commit of every even
sub-code, each slot's x_s is also copied into a buffer of one word per slot,
indexed by the writing slot and reached through the slot's pointer. The buffer
serves the level-8 g of N = 512 (x_4m of the left level-7 node) and the root
g of N = 256 (x_0) and N = 512 (x_2). For the root g of N = 512 the commit
after sub-code 2 also reads x_0 and x_1 of every path from the commit memory,
and the root g reads x_1 again while its words arrive, so the 256-bit sum is
built from three stored words a slot and the registers without a wait. The
parent pointers are registers in the traceback unit.

Channel buffer
~~~~~~~~~~~~~~

Frame slot f (0 or 1) uses words 32f to 32f+31, beat b at word 32f+b. The
buffer is single-port. A decoder read always has priority, and an input write
waits in the skid buffer, whose space drives ``llr_ready``. The decoder reads
the buffer only during the two root steps of a frame.

Schedule and cycle budget
-------------------------

Steps
~~~~~

The sequencer walks the tree and issues one step at a time. A step computes
all f or all g results of one node.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Where
   * - root f or g (level n to n-1)
     - N/16
     - input stage, eight results a cycle into the banks
   * - level k to k-1, 3 <= k <= n-1
     - max(1, 2^(k-1) / P)
     - bank read, crossbar, PE, bank write (or the level-2 registers)
   * - level 2 to 1, level 1 to 0
     - 1
     - per-path registers; the level-0 result is the leaf LLR
   * - unfrozen leaf
     - 2 more
     - survivor selection
   * - bank-level g directly after an unfrozen leaf
     - 1 more
     - crossbar cycle for the new pointers
   * - end of a sub-code
     - 1
     - CRC check, pruning and the start of commit

With P = ``PES_PER_PATH`` = 4, levels 8 to 3 cost 128 cycles each at N = 512,
the root level 64 and levels 2 and 1 together 768, so the tree costs 1,600
cycles.

The bank pipeline has four stages (bank read, crossbar select, PE, bank
write). A step whose operands are still in flight takes them from the PE output
registers, which hold the last two results, so consecutive steps follow each
other without bubbles.

Cycle formula
~~~~~~~~~~~~~

A frame's decode time runs from the sequencer's first channel-buffer read to
the cycle after its last sub-code end, when the next frame may start::

    C(N, mask) = T(N) + 2 U + X + S + F(N)

    T(N) = N/8 + sum over k = 3..n-1 of 2^(n-k+1) max(1, 2^(k-1)/P) + 3N/2

X counts the bank-level g steps (source level 3 to n-1) whose preceding leaf is
unfrozen. Such a g follows leaf i exactly when i + 1 is a multiple of 4 and
the next step is not the root g, so X is at most N/4 - 2 (126 at N = 512).
The g after the last leaf of a sub-code counts too, although the sub-code end
cycle comes between the two.
F(N) covers the pipeline fill and drain at the frame's start and end. The
RTL's schedule gives F(N) = 10 cycles at every size. The reference model counts cycles step by step with
the RTL's schedule and checks its count against this formula for every case.

U_max
~~~~~

The worst mask of U unfrozen positions includes every position i with i + 1 a
multiple of 4 (maximizing X) and spreads the rest so that every sub-code
carries a CRC. U_max is the largest U for which the worst mask at N = 512 still
takes at most 2,400 cycles.

C depends on the mask only through U and X, and X can never exceed
min(U, 126), so the worst mask reaches that bound for every U. At N = 512 and
P = 4, T = 1,600 and S = 8, so for U of 128 or more::

    C = 1,734 + 2 U + F(512) = 1,744 + 2 U
    U_max = floor((666 - F(512)) / 2) = 328

The worst mask at U_max holds all 128 positions with i + 1 a multiple of 4
and spreads the others evenly over the sub-codes, most reliable first. The register file refuses, with an AHB error, to
enable decoding while either profile has more than U_max unfrozen positions,
so every decoded 512-bit frame meets the bound.

U_max is 328 at every supported ``PES_PER_PATH``. At P = 2 the tree alone
costs 2,368 cycles, and the worst mask at U_max takes 3,168 cycles at
N = 512.

Measuring the decode time
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer starts the next frame's first channel-buffer read in the cycle
after the last sub-code end whenever that frame is ready. A frame that
becomes ready while the block is idle starts its first channel-buffer read at
most five cycles after the later of its descriptor's and its last beat's
acceptance. Traceback latency is the same for every frame of one size, so
while neither the demapper nor the sink makes the decoder wait, the interval
between the first output beats of two consecutive frames of one size equals
the later frame's C. The testbench measures it
there and prints the largest value for N = 512 as ``FIGURE cycles_n512 C``.

Reported frames in the output order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reported frame is not decoded, but it passes the sequencer and the
traceback in its place. The sequencer takes it while idle, once the traceback
is free, which is in the cycle after the sink accepts the last beat of the
frame before. The traceback offers the reported beat three cycles after the
take. The sequencer never takes a frame in the cycle right after it took a
reported one, so a frame that is ready behind it starts its first
channel-buffer read two cycles after the take.

A decoded frame's first beat is offered S + 20 cycles after its decode ends.
The commit of its last sub-code takes 18 cycles, the traceback walks the
parent pointers back in S - 1 cycles and needs three more for the commit
read and the output register.

Take a reported frame between two decoded frames, with the sink taking every
beat and both later frames ready before the first beat of the earlier one.
If the earlier frame's last beat is accepted in cycle c, then:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - reported frame taken
     - c + 1
   * - next frame's first channel-buffer read
     - c + 3
   * - reported beat
     - c + 4
   * - next frame's first beat
     - c + 4 + C + S + 19

Cycle c ends with the rising edge at which the beat is accepted, and cycle
c + k ends with the k-th edge after it.

C and S are those of the next frame. For example, an N = 128 frame of
C = 542 behind a reported frame gives its first beat 563 cycles after the
reported beat. A second reported frame that is ready follows the first one's
beat by four cycles, as the first follows the decoded frame. The reference
model orders these events step by step, and the testbench checks both
intervals at every reported frame of this kind.

Clocks, resets and test
-----------------------

``core_clk`` (800 MHz) drives everything but the register file. ``hclk``
(400 MHz, asynchronous to ``core_clk``) drives the AHB slave, the mask and
control registers and the interrupt.

Core reset
~~~~~~~~~~

``core_rst_n`` may be asserted asynchronously. Both of its edges pass through
``pdec_reset_sync``, a two-flop synchronizer without an asynchronous reset, so
every core flop sees the reset on the same edge. The synchronizer's output
drives the synchronous reset of every core flop and the ``core_rst_sync_n``
output. ``llr_ready``, ``desc_ready`` and ``out_valid`` are each the AND of
their register and the registered reset state, so they are low in every cycle
in which the core is in reset. Every core clock gate is held open while the
reset is asserted, so every flop gets edges during reset; the SoC must keep
``core_clk`` running for at least four cycles of reset. In ``test_mode`` the
synchronizer is bypassed and ``core_rst_n`` drives the core reset directly.

The commit memory's write and read enables are also ANDed with the registered
reset state. At power-up its address and enable flops hold random values until
the first edge with the reset applied, and without the gate the memory can be
written and read at one address in that edge. The read data is unused then, but
the wrapper treats the collision as an error. The first two edges after
power-up remain exposed, since the synchronizer itself starts at random.

A core reset abandons the descriptors, frames and output beats in flight. No
LLR beats are discarded afterwards. The demapper sees the reset on
``core_rst_sync_n`` and must then drop the frame that it was sending and every
descriptor that it had sent, and restart both streams at a frame boundary. The
east sink sees ``out_first`` on the first beat of the next frame and drops any
frame that was cut.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is released on an ``hclk`` edge by the fabric and serves directly
as the synchronous reset of the ``hclk`` flops, so the slave takes an address
phase in the first cycle after release. The mask bits themselves are not
reset. A loaded flag per mask word is, and a profile counts as loaded for a
size only when all its words for that size are loaded. A fabric reset clears
ENABLE, so the core accepts no new descriptor until software enables it again.
A frame that is decoding completes normally, because its mask does not change.
A frame that is queued but not started is reported (profile not loaded) if the
flags were cleared before it starts; the order of the two is free.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ENABLE
     - hclk to core
     - two-flop synchronizer
   * - profile-loaded flags (two profiles, three sizes)
     - hclk to core
     - two-flop synchronizer each
   * - mask bits
     - hclk to core
     - static: written only while decoding is disabled and the core is idle
   * - idle request and acknowledge (with the idle bit)
     - both
     - four-phase handshake, two-flop synchronizers, the idle bit held while
       the acknowledge is high
   * - event request and acknowledge (with three event bits)
     - both
     - four-phase handshake, the event bits held while the request is high

A mask write is accepted only while ENABLE is 0 and an idle round trip, started
after the last CTRL write, has shown the core idle with ENABLE seen as 0. While
ENABLE is 0 and idle is not confirmed, the slave starts round trips on its
own, each in a cycle after the one before has completed. A round trip in flight when CTRL is written is discarded. After a fabric
reset idle is unconfirmed, so a new round trip must complete before any mask
write.

Events from the core are sticky pending bits in the core. FRAME_DONE is
raised when the last beat of any frame is accepted, CRC_FAIL when that frame
was decoded with ``out_crc_ok`` = 0, and DESC_ERROR when it was a reported
frame. When any bit is pending and the handshake is at rest, the core moves
the pending bits into the request register and raises the request. The
``hclk`` side ORs them into IRQ_PENDING and acknowledges. An event that
arrives during a handshake waits for the next one. A burst merges into one
event. A reset of either side can lose an event in flight but never creates
one.

The core answers an idle request as idle only when no descriptor is queued,
no frame holds a channel slot, the sequencer and the traceback are idle, and
ENABLE has been seen as 0 for two cycles (``desc_ready`` is registered).
LLR beats that wait for their descriptor do not make the core busy. Round
trips run only while ENABLE is 0, and a core reset does not change
STATUS.IDLE.

An event is in IRQ_PENDING at most 16 hclk cycles plus 16 core_clk cycles
after the last beat is accepted. STATUS.IDLE reads 1 at most 40 hclk cycles
plus 40 core_clk cycles after the core becomes idle with ENABLE 0.

Test
~~~~

Full scan uses ASAP7 scan flops (SDFH, whose output inverts the chain). There
are ten chains, eight on ``core_clk`` and two on ``hclk``. ``test_mode``
bypasses the core reset synchronizer and forces every clock gate open through
its test enable. In ``shift`` both clocks run at 100 MHz with ``scan_en`` = 1
and ``test_mode`` = 1. In ``func`` both are 0. The scan ports stand in the RTL,
with ``scan_out`` tied low until the chains are stitched.

Clock gates sit on each path's PE pipeline and bank write (off for inactive
paths and idle cycles), on the partial-sum registers, on the input stage and
on the traceback.

Timing budgets
--------------

Every port budget counts from the mean clock arrival at the block's
registers. The setup uncertainty and 5% OCV derates apply on top.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block
     - Left inside
   * - West inputs (``llr_*``, ``desc_*``)
     - core_clk, 1,250 ps
     - 500 ps input delay
     - 712 ps to the first register after 38 ps uncertainty
   * - East outputs (``out_*``)
     - core_clk
     - 560 ps output delay
     - 652 ps from the clock to the port
   * - AHB inputs
     - hclk, 2,500 ps
     - 1,375 ps input delay
     - 1,050 ps after 75 ps uncertainty
   * - AHB outputs and ``irq``
     - hclk
     - 1,250 ps output delay
     - 1,175 ps from the clock to the port
   * - West outputs (``llr_ready``, ``desc_ready``, ``core_rst_sync_n``)
     - core_clk
     - 750 ps output delay
     - 462 ps from the clock to the port
   * - ``out_ready``
     - core_clk
     - 500 ps input delay
     - 712 ps to the output register's load enable
   * - Scan ports, shift mode
     - both, 10,000 ps
     - 4,000 ps input and output delay
     - 5,962 ps or more

The ready outputs and the synchronized reset feed handshake and reset logic in
the neighbours, so they get more of the cycle outside the block, while inside
they leave a register through one AND gate. ``out_ready`` drives the load
enable of the output register, so it keeps the west inputs' budget. Every
input is driven by a BUFx4_ASAP7_75t_R and every output sees 4 fF.
``core_rst_n`` is an asynchronous input and is bounded by one core period to
the first synchronizer stage, without a hold check.

Every input goes to a register through at most the decode of its own field,
and every output leaves a register, so these budgets hold with margin. The
clock's insertion delay moves the mean arrival and not the budget.

Floorplan
---------

The die is a rectangle 1.5 times as wide as high, sized for a starting
utilization of 48%: standard cells after scan replacement plus the ten macros,
over the core area. The macros take 3,709.6 um2 by their LEF outlines (eight
64x64 banks at 8.36 by 28.0 um, the 128x64 commit memory at 8.36 by 33.6 um
and the 64x256 channel buffer at 33.25 by 46.8 um).

Synthesis gives 10,025 um2 of standard cells once the flops have scan, so 48%
needs 28,614 um2 of core. On the row and site grid the core is 207.36 by
138.24 um (47.9%). The core keeps 3.24 um to the die edge at the east and west
and 2.16 um at the north and south, so that the die is 1.5:1 as well, at 213.84
by 142.56 um (30,485 um2). The outline is fixed at RTL freeze.

The starting utilization counts the synthesized netlist with its buffers. The
floorplan stage then removes ABC's buffers (see Size), keeps their area on the
block, and our floorplan check counts it back, printing the utilization of
the placed cells alone beside it.

::

     north:  AHB pins (west half)             LLR banks 4-7 (two back-to-back pairs)
            +-----------------------------------------------------------------+
            | register file     |  PE arrays 4-7                              |
     west:  |-------------------|                                             | east:
     LLR,   | input stage       |  crossbars, partial sums, metrics, sort     | out_*
     desc   |                   |                                             | traceback
            | channel buffer    |  PE arrays 0-3                | commit mem  |
            +-----------------------------------------------------------------+
     south:  scan, test, clocks and resets    LLR banks 0-3 (two back-to-back pairs)

The channel buffer sits in the south-west corner, flush with both core edges
and mirrored so that its pins face east towards the input stage. The eight
banks sit in pairs back to back, four on the north core edge and four on the
south, so that each pair has pins facing the logic at both sides and a bank
sits next to its own path's PE array. The commit memory sits in the south-east
corner with its pins facing west. Every macro keeps the R0, MY, MX or R180
orientation, because its pins are on M4 along one edge. The crossbars and the
survivor logic share the centre band, which is where congestion is expected.

Clock trees
-----------

Each clock has its own tree of LVT buffers (BUFx4, BUFx8 and BUFx12, with a
BUFx12 at the root), built by OpenROAD after placement and repair. The trees
are routed on M4 to M7 and are estimated with the wire model below while they
are built. Every clock gate is a sink of the upper tree and drives a tree of
its own. The builder balances the gated branches against the free ones only
coarsely. With the correlated wire model, the mean arrivals of the 632 leaf
nets of core_clk spread from 315 to 398 ps after the tree, while each leaf
net is within a few ps, so the leaf nets are lined up after the tree. The
98th percentile of the leaf means is taken as the top, and every leaf net
whose mean lies more than 20 ps below it gets a BUFx4 between its driver and
its sinks, until none does. The specification's spread of 60 ps then holds
the window of 20 ps, the few leaf nets above the top, the spread inside a
leaf net and what routing and the ECOs add.

The window leaves room for the ECOs. With a window of 30 ps the routed tree
read a register spread of 59.4 ps on its extracted wires (run 41); the
timing ECO took it to 60.1 ps (run 43), and the kit-update ECO moved
sign-off's skew figure by another 0.5 ps (60.06 to 60.6 ps, run 49), so the
ECOs moved the spread by up to 1.2 ps, through resized cells and rerouted
nets beside the leaf nets. The routed tree is therefore held to 55 ps,
which leaves four times that movement below the 60 ps target, and the
window was narrowed to 20 ps to reach it. The ECOs keep every register's
master, so no leaf net's clock pin load changes, and the spread is checked
at the end of each ECO.

In the first full pass the partial-sum branch ended one level deeper, and once
routed its registers were clocked about 70 ps after the register mean, which
cost both the worst setup paths (they launch from the partial sums) and the
hold misses on the scan links into them. Trunk nets (every clock net that
drives buffers or clock gates rather than registers or SRAM pins) therefore
get a non-default rule of double spacing on M4 to M7, which keeps their
coupling low. The tree stage gives the rule double width as well, and global
routing reserves that room, but M4 to M7 allow only the widths of their width
tables (0.024 or 0.12 um on M4 and M5, 0.032 or 0.16 um on M6 and M7), so
detailed routing takes each layer's own width. Leaf nets keep the default
rule for pin access.

The SRAM clock pins are taken off their nets before the tree is built and are
hung on the register tree afterwards. Each pin gets a buffer of its own beside
it, fed from the input of the nearest buffer that drives registers on the same
clock net, so the SRAM is clocked together with the registers around it. Left
on the net, the macros would join the tree builder's macro tree, which holds
the clock gates and is balanced against the registers only as a whole.

.. list-table::
   :header-rows: 1

   * - Figure, at SS with propagated clocks
     - Target
   * - Spread of register clock arrivals, per clock (each arrival taken midway
       between its early and late values)
     - at most 60 ps
   * - SRAM clock pin against the clock's mean register arrival
     - within 50 ps
   * - Insertion delay (mean register arrival)
     - reported only, since port budgets count from it

Hold is repaired after the tree with a margin of 15 ps at SS and FF together,
and again after global routing with 10 ps, using the HB delay cells. The SRAM
inputs need 50 ps of hold by their Liberty views, which is most of the repair.
The scan enable is left free in the flow so that the scan links get their hold
repair, and the sign-off modes hold it again.

Power grid
----------

Rails on M1 and M2 follow the rows and rise through M5 (5.4 um pitch), M6
(5.4 um) and M7 (10.8 um) straps into an M8 and M9 mesh at 21.6 um, whose M9
straps are the block's supply pins. The static drop is held to 3% per rail
(21 mV) with the specification's macro power on top of the workload's.

The SRAMs set the grid. Each bank draws 3 mW by the specification's IR rule,
about 6.5 mW with its Liberty power in the sign-off analysis (9.3 mA at
0.7 V), and the current leaves the macro through nineteen M4 stripes per rail,
0.096 um wide (5.1 ohm/um). In the first full pass only the core grid's M5
straps reached those stripes. A 8.36 um wide bank met one or two of them, so
a whole bank's current ran through 19 to 38 V4 cuts (11.8 ohm each) and up a
0.12 um M5 strap (3.9 ohm/um), and bank 0 read 22.3 mV (3.18%) at its pins
against an average drop of 1.7 mV over the block. Almost all of the drop is
local to the macro.

Each macro therefore has its own grid. M5 straps at 1.08 um put seven straps
and 133 V4 connections per rail on a bank, so each strap carries a seventh of
the current and the V4 cuts about a sixth of what they carried. M6 straps at
2.16 um (13 per bank) collect the M5 straps every 2.16 um, and M7 straps at
2.7 um (three per rail over a bank) take the current up to the core mesh's
M8, since a bank that no core M7 strap crosses would otherwise stay
unconnected. The straps cover only the macros, where no standard cell needs
M5 to M7 tracks, and the same grid serves the commit memory and the channel
buffer.

Wire model
----------

Every stage from placement on estimates wire delay from per-layer resistance
and capacitance, and repairs timing, slew and capacitance on that estimate.
We take these values from the extraction that sign-off uses (OpenRCX with the
kit's rules) on our own routed block, not from the platform's defaults, which
were correlated on other designs.

We fit them on the routed database of the first full pass and its
extraction. For every signal net we measure the routed centreline length on
each layer and the extracted total capacitance and resistance. Sign-off reads
the SPEF as written, with each coupling capacitance grounded at full value on
both nets, so the total capacitance of a net is its ground capacitance plus
all of its coupling (59% of the total on signal nets). A least-squares fit of
the form C = sum over layers of c_layer x length_layer then gives the
capacitance per micron, and the same fit of the summed resistance, with a term
per via cut, gives the resistance per micron.

The resistance comes out equal to the extraction rules' values within 0.2%
on every layer, which shows that the extraction uses them unchanged. The
capacitance is 5% (M2) to 30% (M7) above the platform's values, while the
platform's resistance is 55% too high on M2 and 16% on M3. From its routed
lengths, a single net's capacitance is predicted within 9.9% (median) and
27% (90th percentile).

The estimate is drawn on global routes, not on detailed wires, so we scale the
fitted values by the ratio of detailed to global wire on the same nets. The
global length counts the stub that the estimate draws from every pin to the
centre of its GCell on M2. Over all signal nets the detailed wire is 0.926 of
the global wire with these stubs, and we scale capacitance by that, because
every net's load counts. On nets of 20 um and more the ratio is 0.989, and we
scale resistance by that, because wire resistance only shows in the delay of
long nets. M1 carries no routed wire and takes the M2 values. M8 and M9 carry
only the supply grid and take the rules' resistance and a capacitance from the
rules' tables at one free track to each side.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - M1, M2
     - 29.42
     - 0.1786
   * - M3
     - 30.95
     - 0.1602
   * - M4
     - 17.82
     - 0.2037
   * - M5
     - 18.77
     - 0.1708
   * - M6
     - 11.74
     - 0.2036
   * - M7
     - 12.37
     - 0.1776
   * - M8
     - 8.45
     - 0.1538
   * - M9
     - 8.89
     - 0.1430

Vias keep the per-cut resistance that the extraction uses (17.2 ohm for V1 to
V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and V7, 6.3 ohm for V8). Before
global routing the estimate has no layers, so the placement values are the
fitted per-layer values averaged by each layer's share of routed wire:
22.8 ohm/um and 0.196 fF/um for signal nets, and 24.9 ohm/um and 0.192 fF/um
for clock nets, which run more on M2 and M3 at their leaves. The clock nets'
own fit is 10% lower on M5 (0.165 against 0.184 fF/um) and uncertain on M6
and M7, where few clock nets run. The per-layer values are shared by signal
and clock nets, so the signal fit is used.

With these values a global-route estimate of the routed block reads setup
WNS within 8 ps of the extraction at SS, where the platform's values read
17 ps short. Some effects stay out of reach of any per-layer value. Short nets
read about a third high, because of the pin stubs, while nets above 20 fF
read 12% low. Most extracted slew violations (403 pins at SS) sit on nets of
about 100 um in the partial-sum and result buses, which carry 16% more
capacitance than estimated, and the estimate shows only 79 to 90 of them.
The clock arrival spread (104 ps extracted, about 60 ps estimated) comes
from single clock nets that the detailed router lengthens, such as the root
net of the partial-sum clock gate, which grew by 40%. Repair on the
global-route estimate therefore cannot close slew and clock skew alone.

Timing ECO
----------

Because repair on the global-route estimate cannot close slew and the last
setup paths alone, the routed block gets one repair round on its extracted
parasitics before GDS. The block is extracted in a session of its own, since
extraction in the routing session rewrites every wire and the router then
reads untouched nets as shorts. The parasitics are read before the SDC,
because the port delays refer to a register that the SDC chooses by its
clock arrival. The starting figures then equal sign-off's.

The resizer judges the nets that it changes by their placement estimate, at
1.3 times the signal wire RC, and every other net by its extracted wires.
Setup, slew and capacitance are repaired without the delay cells, which are
allowed for hold only: repair otherwise takes HB1xp67 as a slew buffer.

A resized cell's nets lose their routed wires in that estimate, and a
resize that shortens a detoured net's estimate looks like a gain that the
routed wire does not give. Setup is therefore repaired in up to five
rounds: after each round the extracted wires are read again over every net
that kept its name, so that resized cells are judged on their routed wires.
Buffer removal, pin swaps and gate cloning are left out, since each would
put an extracted wire on the wrong pins. The first round repairs to a 20 ps
margin; where the re-read wires show less than 10 ps, the next round's
margin grows by the difference, up to 40 ps. The rounds end at 10 ps on the
re-read wires, or when a round at 40 ps gains less than 1 ps.

Slew misses on the extracted wires sit on nets of many loads behind a strong
buffer, where the wire's resistance sets the far loads' slew; their pin
capacitance is about 20% higher at FF than at SS, so they miss at FF alone.
repair_design, which rebuilds such a net from the placement estimate, left
new trees that missed again once routed. Instead, the loads of each net
over 288 ps (the 320 ps limit with 10% margin) get a buffer of their own at
their centre, which takes their pin capacitance off the long wire: once
before the setup rounds and twice after them. Hold is repaired on the functional
constraints at FF with a 10 ps margin. Shift-mode hold is found in one
session per corner with the shift constraints, with the ICG's when condition
removed from a run-time copy of the sequential libraries, as in sign-off, and
each endpoint within 10 ps gets a delay cell unless its functional setup
slack is below 100 ps.

Unchanged cells stay locked while the changed ones are legalized, and the
wires of every net whose pins changed or moved are taken out before an
incremental global route. Detailed routing then runs in a session of its own.
If it stops on a pin without an access point (DRT-1231), which happens on
nets that the ECO left routed, the wires of that pin's net are taken out too
and the route starts again. After six such attempts every signal wire is
taken out and the block is routed again on its guides, which moves no cell.
Fill, supply connection and a last extraction follow. If that extraction
still shows a setup, hold, slew or capacitance miss at either corner, a
second round runs the same scripts on the first round's result.

Size
----

The requirements estimated about 50,000 placed cells. At ``PES_PER_PATH`` = 4,
the only value that meets the 2,400-cycle bound, synthesis gives 83,263 cells,
and we plan the block at 90,000 placed cells: the synthesized netlist plus
what placement, repair and the clock trees add (port buffers, hold buffers
on the SRAM inputs and scan links, and the trees, about 7%). The units
contribute as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized cells
   * - PE array (eight ``pdec_path`` with 32 ``pdec_pe``, ``pdec_llr_xbar``,
       ``pdec_sched``)
     - 42,216
   * - Partial sums (``pdec_psum``)
     - 16,095
   * - Metrics, sort and CRC (``pdec_metric``)
     - 14,981
   * - Registers (``pdec_regs``)
     - 4,313
   * - Input stage (``pdec_input``)
     - 3,795
   * - Traceback (``pdec_traceback``)
     - 1,627
   * - Synchronizers, clock gates, wrappers and top
     - 236
   * - Total
     - 83,263

Synthesis keeps every RTL register as one flop under its RTL name, so that
sign-off can pair them: the sequencer's two state registers are not recoded,
and registers equal to others (the register file's write index, the partial
sums' load phase and the sign bits of the input stage's g results) are kept.
That costs 183 cells against a synthesis that merges them.

The PE array is half the block because its eight paths each hold their
register-held LLR levels, their forwarding registers and four PEs, and the
copy crossbar moves a path's whole state in one cycle. About one cell in ten
of the synthesized netlist is a buffer from ABC, sized for ABC's own load
model. The floorplan removes them (8,417 cells) and leaves buffering to repair
after placement. At a trial on the frozen outline this left 81,800 cells after
repair against 86,400, in the same cell area (14,418 against 14,356 um2), with
17% less wire at global route (820,094 against 984,621 um) and a setup slack
after repair at global route of +19.8 ps against -2.5 ps. The starting
utilization that sized the outline is that of the synthesized netlist, its
buffers included (see Floorplan); without them the placed cells fill 46.1% of
the core. With the present flow the block had 86,189 cells after global routing,
within 5% of the plan. Our own check holds the placed count to the plan within 10%.

Kit update
----------

A late kit release bans some cells and makes the lower metals slower. The
frozen block is carried through it by an ECO on its signed-off database, not by
a new implementation, so that its RTL, scripts and database stay as they are.

The release bans every four-input AOI and OAI gate (AOI22, AOI211, AOI31,
OAI22, OAI211 and OAI31, in every Vt and drive) and, for each logic function,
the SLVT cell of the lowest drive. The compound gates A2O1A1I and O2A1O1I are
four-input inverting gates too, so the ban is read to take them in as well,
in every Vt and drive; the platform already bars their drives (xp33 and xp5),
so this costs the block nothing. The resulting list of 151 cells is the
generated table of Kit update cells. The release also raises the unit
capacitance of M1 to M4 by 10%, in both the router's layer RC and the
extraction rules, and leaves M5 and above as they are.

The ECO replaces every banned instance, where it can by a swap to an allowed
cell of the same function and footprint, and otherwise by an allowed cell of
the same inputs with an inverter beside it. It then repairs setup, hold, slew
and capacitance on the new extraction, as the timing ECO does (setup rounds
on the re-read wires, load splits for slew; repair_design only if the block
reads a capacitance miss), routes the nets it changed and the routed nets
that touch a pin's M2 shape (which the router cannot keep; see the run
record Closing rounds, the leaf window and the ECO route, section DRT-1231 on
pins with an M2 shape),
and ends with a closing round of Vt swaps on the extraction of the routed
result. Registers
keep their masters, so that no leaf net of the clock tree changes its load.

An instance of the frozen database stays when the ECO database holds an
instance of the same name at the same location and orientation; its master
may differ (a swap). A removed instance does not stay. Fill, tap cells and the
ECO's new cells are not counted. At least 95% of the frozen database's
standard-cell instances must stay.

Unit interfaces
---------------

The ``idle`` outputs of the input stage, the sequencer and the traceback are
ANDed at the top into ``core_idle``. The top ``itchen_pdec`` instantiates ``pdec_reset_sync``, ``pdec_regs``,
``pdec_input``, ``pdec_sched``, ``pdec_metric`` and ``pdec_traceback``.
``pdec_sched`` holds the PE array: the eight ``pdec_path`` instances with their
banks and ``pdec_pe`` instances, ``pdec_llr_xbar`` and ``pdec_psum``. Every
core unit takes ``clk`` (``core_clk``) and ``rst_n``, the registered output of
``pdec_reset_sync``, used as a synchronous reset. Vectors indexed by slot are
packed with slot k in the k-th field (for example ``leaf_llr[8k+7:8k]``). A
pulse is high for one cycle.

Input stage to sequencer
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``frame_valid``
     - input
     - the oldest frame is ready: descriptor and every beat are in, or it is
       a reported frame whose beats are consumed
   * - ``frame_tag[7:0]``, ``frame_size[1:0]``, ``frame_profile``,
       ``frame_error``
     - input
     - the oldest frame's descriptor fields; ``frame_error`` marks a reported
       frame (every check of the descriptor section, profile loading included)
   * - ``frame_take``
     - sequencer
     - pulse: the sequencer takes the oldest frame. A reported frame is freed
       at once; a good frame keeps its channel slot until its root g step has
       read the buffer
   * - ``root_start``, ``root_op``
     - sequencer
     - pulse: run the root f (``root_op`` = 0) or root g (1) step of the taken
       frame
   * - ``root_valid``, ``root_word[4:0]``
     - input
     - one word of level n-1 a cycle, words 0 to N/16-1 in order on N/16
       consecutive cycles, starting exactly ``ROOT_LATENCY`` cycles after
       ``root_start``
   * - ``root_f[63:0]``, ``root_g0[63:0]``, ``root_g1[63:0]``
     - input
     - the word in pair layout: f results for ``root_op`` = 0, both g cases
       for 1. Each path takes g1 for LLR i where its partial sum x[i] is 1
   * - ``idle``
     - input
     - no descriptor queued and no frame held

``ROOT_LATENCY`` is a localparam of ``pdec_input`` that the sequencer repeats.
The input stage reads beats b, b+N/32, b+N/64 and b+N/64+N/32 for b = 0 to
N/64-1, and a root step reads the buffer on N/16 consecutive cycles starting
with ``root_start``.

Sequencer to metric unit
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``frame_start``
     - sequencer
     - pulse: slot 0 active at metric 0, other slots inactive, CRC registers
       and the frame-failed flag cleared
   * - ``leaf_valid``, ``leaf_frozen``, ``leaf_llr[63:0]``
     - sequencer
     - registered leaf LLRs of all slots, in the cycle after the leaf cycle
   * - ``sel_valid``, ``sel_parent[23:0]``, ``sel_bit[7:0]``,
       ``sel_active[7:0]``
     - metric
     - registered survivor selection, high two cycles after ``leaf_valid`` of
       an unfrozen leaf: new slot k takes parent ``sel_parent[3k+2:3k]`` and
       decides ``sel_bit[k]``
   * - ``subcode_end``, ``subcode_crc``
     - sequencer
     - pulse in the sub-code end cycle; ``subcode_crc`` when U_s >= 7.
       It may coincide with ``sel_valid`` or with a frozen ``leaf_valid``,
       and pruning then applies to the state after that update
   * - ``active[7:0]``, ``metric[127:0]``
     - metric
     - registered state
   * - ``best_slot[2:0]``, ``best_metric[15:0]``, ``frame_failed``
     - metric
     - registered; the output path and the failed flag, valid from the cycle
       after the last sub-code end

Timing of one leaf: the sequencer computes the leaf LLRs in cycle t and
registers them. In t+1 it raises ``leaf_valid``. A frozen leaf updates the
metrics at the end of t+1, and the sequencer's next step may run in t+1. An
unfrozen leaf is ranked in t+1 and selected in t+2, ``sel_valid`` is high in
t+3, and the sequencer's next step runs in t+3 and applies the copy crossbar
to its own state. The metric unit applies the selection to its metrics, CRC
registers and active flags at the end of t+3.

Sequencer to traceback
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``cm_we``, ``cm_waddr[6:0]``, ``cm_wdata[63:0]``
     - sequencer
     - commit memory write port
   * - ``cm_re``, ``cm_raddr[6:0]``, ``cm_rdata[63:0]``
     - both
     - commit memory read for upper-level sums; data in the next cycle. The
       sequencer has priority and traceback reads only when ``cm_re`` is low
   * - ``par_we``, ``par_sub[2:0]``, ``par_data[23:0]``
     - sequencer
     - parent of each slot at the end of sub-code ``par_sub`` (slot k's field
       is the slot its path held at the end of the previous sub-code)
   * - ``tb_start``, ``tb_error``, ``tb_subcodes[3:0]``, ``tb_best[2:0]``,
       ``tb_tag[7:0]``, ``tb_crc_ok``, ``tb_metric[15:0]``
     - sequencer
     - pulse: a frame is decoded (or reported, with ``tb_error``)
   * - ``tb_ready``
     - traceback
     - a ``tb_start`` can be taken in this cycle
   * - ``tb_busy``
     - traceback
     - the last frame's parent pointers or commit words are still to be read.
       At the first sub-code end of a frame the sequencer holds its whole
       pipeline while ``tb_busy`` is high or its own ``tb_start`` is still
       waiting for ``tb_ready``, and that stall counts as contention.
       ``tb_start`` follows the last commit write of the frame. It does not
       wait for the held first commit of the next frame
   * - ``idle``
     - traceback
     - nothing to send

Register file to core
~~~~~~~~~~~~~~~~~~~~~

``pdec_regs`` holds both halves of every crossing, so it takes ``core_clk`` and
the core ``rst_n`` beside ``hclk`` and ``hresetn``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``core_enable``
     - to core
     - ENABLE, synchronized
   * - ``core_profile_ok[5:0]``
     - to core
     - bit 3p + z: profile p is loaded for size code z, synchronized
   * - ``core_mask0[511:0]``, ``core_mask1[511:0]``
     - to core
     - the mask profiles, static while the core uses them
   * - ``core_idle``
     - from core
     - the input stage, sequencer and traceback are all idle
   * - ``ev_frame_done``, ``ev_crc_fail``, ``ev_desc_error``
     - from core
     - event pulses from the traceback, given when a frame's last beat is
       accepted

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Behaviour
   * - ``pdec_ram_1r1w_64x64``
     - ``wclk``, ``we``, ``waddr[5:0]``, ``wdata[63:0]``, ``rclk``, ``re``,
       ``raddr[5:0]``, ``rdata[63:0]``
     - read data follows the ``rclk`` edge at which ``re`` was high and holds
       until the next read; a read and a write of one address in the same
       cycle is an error and reads X
   * - ``pdec_ram_1r1w_128x64``
     - as above with 7-bit addresses
     - as above
   * - ``pdec_ram_1p_64x256``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``,
       ``rdata[255:0]``
     - a read (``ce`` and not ``we``) gives data after the edge; data holds
       until the next read
   * - ``pdec_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ASAP7 ICG, enable latched while ``clk`` is low
   * - ``pdec_sync``
     - parameters ``WIDTH``, ``RESET_VALUE``; ``clk``, ``rst_n``,
       ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two flops a bit, synchronous reset
   * - ``pdec_reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_n``
     - two flops without reset; ``test_mode`` selects ``rst_in_n`` directly

RTL freeze
----------

The RTL is frozen. The first full pass through clock trees, routing and the
complete sign-off run asked for no RTL change: the coverage runs reached every
line and branch but one unreachable default arm, and each surviving mutant
is explained in the run record of the first full pass. From here on an RTL change needs a reason
from a report, a review or a failing test, and that reason is recorded in the
design review. The outline (die 213.84 by 142.56 um) is fixed with the RTL.
