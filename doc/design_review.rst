Itchen-PDEC design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. The review worked concrete
cases through the plan and reported the faults that it could show. A second
review of the plan and the requirements found five more cases (R14 to R18).
Every row below was fixed in the specification before the RTL was written.
The last column names the testbench run (``+test=NAME``), the RTL assertion
or the model check that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A clone reads its pruned parent's LLR bank. With the bank's clock gated
       for the pruned path, the level-7 g of the next sub-code reads a stale
       word.
     - Only the PE pipeline and the bank write of an inactive path are gated.
       A bank's read clock runs while a frame decodes.
     - ``review`` (frames where a clone reads a pruned parent's bank), RTL
       assertion on the read clock enable, bit-exact compare
   * - R2
     - serious
     - A clone keeps its own register-held LLRs of levels 2 and 1, so the
       leaves after the first unfrozen leaf decode a mix of two paths.
     - The copy crossbar carries the whole path state, register-held LLRs
       included.
     - ``review`` (first unfrozen leaf at 0, 1 and 2 mod 4)
   * - R3
     - serious
     - Child steps wait for the bank round trip, 256 cycles a codeword.
     - Forwarding from the last two PE results.
     - model cycle count, ``workload`` (cycles_n512)
   * - R4
     - serious
     - Serial commits and the crossbar cycle after a sort take the worst
       mask to 2,414 cycles.
     - Commit overlaps the next sub-code. The crossbar cycle is counted in
       the cycle formula.
     - ``workload`` (every interval equals the model's count), model check
       of formula against the stepwise count
   * - R5
     - serious
     - The register file accepted any mask, and 401 unfrozen positions
       break 2,400 cycles.
     - U_max is derived, and ENABLE is refused while a profile exceeds it.
     - ``umax`` (accepted at U_max, refused at U_max + 1), ``ahb``
   * - R6
     - serious
     - With ``hresetn`` through a synchronizer, a write in the first cycle
       after release completes with OKAY and is lost.
     - ``hresetn`` is the synchronous reset of the ``hclk`` flops.
     - ``fabric_reset`` (write and read-back in the first cycle)
   * - R7
     - serious
     - Enable, disable and a mask write back to back are accepted on a stale
       idle acknowledge while a frame starts.
     - A mask write needs a round trip started after the last CTRL write.
     - ``ahb`` (that sequence, ERROR and the mask unchanged)
   * - R8
     - serious
     - Toggle events create an interrupt after a core reset and cancel in
       pairs.
     - Sticky pending bits with a four-phase handshake.
     - ``core_reset`` (no interrupt), ``ahb`` (two errors, one event)
   * - R9
     - serious
     - A core reset in mid-frame shifts every later frame.
     - ``llr_last`` marks frame ends. The discard rule of the first fix is
       replaced by R15.
     - ``core_reset``
   * - R10
     - minor
     - A registered ``out_ready`` repeats a beat.
     - ``out_ready`` loads the output register directly.
     - ``backpressure`` (``out_ready`` toggling every cycle)
   * - R11
     - minor
     - A beat is accepted at the edge at which the reset is asserted.
     - The ready and valid outputs are ANDed with the registered reset.
     - ``core_reset`` (``core_rst_n`` asserted with ``llr_valid`` high)
   * - R12
     - minor
     - Storing the 256-bit root sum saturates the commit read port.
     - The sum is built from three stored words a slot and the registers.
     - model cycle count, ``workload``
   * - R13
     - minor
     - Reading beats b and b+16 fills only half words of level 8.
     - The input stage reads b, b+16, b+8 and b+24 in turn.
     - RTL assertion of one bank write a cycle, bit-exact compare
   * - R14
     - serious
     - ``hresetn`` alone clears the mask registers on an ``hclk`` edge while
       the core reads them, so the sequencer and the metric unit can see a
       leaf differently.
     - Mask bits are not reset. A loaded flag per word is, and a frame whose
       profile is not loaded is reported. A new idle round trip is needed
       after ``hresetn``.
     - ``fabric_reset``
   * - R15
     - serious
     - Discarding beats up to the next ``llr_last`` after a core reset drops
       a good frame and pairs every later descriptor with the wrong frame.
     - No discard. ``core_rst_sync_n`` shows the reset, and the demapper
       restarts both streams at a frame boundary.
     - ``core_reset``
   * - R16
     - serious
     - An asynchronously asserted reset gates the ready outputs inside the
       neighbours' setup window and reaches distant flops an edge later.
     - Both edges of ``core_rst_n`` are synchronized, the ports are gated by
       the registered reset, and clock gates are open during reset.
     - ``core_reset``
   * - R17
     - serious
     - A mixed profile during reconfiguration is refused word by word,
       although both the old and the new profile are legal.
     - Mask words are accepted while disabled and idle. The U_max check is
       made when ENABLE is set.
     - ``ahb``, ``umax``
   * - R18
     - serious
     - A frame cut by a core reset and resent with the same tag looks like
       one longer good frame to the sink.
     - ``out_first`` marks the first beat of every frame.
     - ``core_reset``

Findings after RTL freeze
-------------------------

Four faults were found after the RTL freeze. R19 was found by gate-level
simulation in the sign-off run before the first ECO (run 33 in
runs/runs.csv). R20 to R22 were found by tests at the block's ports, written
from the specification, the interface and the integration notes, on the
release 1.0 RTL. The RTL was changed for each, because each breaks a rule
that the documents give (the rule is named in the row), and the block was
laid out again from the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R19
     - minor
     - From a random power-up state, the synthesized netlist wrote and read
       commit memory word 0 at the third ``core_clk`` edge, the first with
       the synchronized reset low. The enable and address flops had loaded
       random values on the two edges before it, and the wrapper stops the
       simulation on such a collision.
     - The commit memory's write and read enables are ANDed with the
       synchronized reset.
     - sign-off gate-level simulation of the synthesized netlist from random
       start 2
   * - R20
     - serious
     - A sub-code with all 64 positions unfrozen ended without its CRC check,
       because the sequencer counted its unfrozen leaves in six bits and the
       64th wrapped the count to 0. A path that failed its CRC survived and
       could be delivered with ``out_crc_ok`` = 1 (specification, CRC per
       sub-code).
     - The count has seven bits.
     - ``unfrozen`` (fully unfrozen sub-codes at N = 128,
       256 and 512 whose best path fails its CRC)
   * - R21
     - serious
     - With a decoded frame waiting for the traceback, which still sent the
       frame before it to a stalled sink, the next frame reached its first
       sub-code end and held its first commit. The waiting frame's hand-over
       required that no commit be pending, so each waited for the other and
       the block stopped for good once the sink resumed (integration notes,
       Sink).
     - While the pipeline is held, the hand-over ignores the held commit,
       which belongs to the next frame. It still waits for a commit in
       progress.
     - ``stall`` (four N = 128 frames queued behind a sink
       that pauses 1,500 cycles after the first beat, eight behind one that
       takes a beat every 400 cycles)
   * - R22
     - minor
     - The register file started a new idle round trip in the cycle in which
       one completed and set STATUS.IDLE. A core reset during that extra trip
       cleared its answer, and IDLE fell when the trip completed
       (specification, Crossings).
     - A round trip starts only when none is open.
     - ``core_reset`` (core reset swept from 0 to 30 ns
       after the read that confirms IDLE, STATUS read throughout)
