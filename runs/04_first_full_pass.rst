First full pass to GDS and the whole sign-off run
================================================

This pass took the trial netlist through clock trees, routing, fill and GDS,
and ran every sign-off check in both modes. Runs 11 to 19 in runs.csv are its
flow runs.

Two drivers on every scan output
--------------------------------

A crossings and structure run on the placed database of run 10 failed on
``drivers``::

    fail drivers: 10 nets with drivers that can fight not listed under
    [[allow]] what = "drivers": scan_out[0], scan_out[1], ...

The RTL ties ``scan_out`` low, and synthesis puts a buffer behind the tie. The
stitch script moved each port onto its chain's last QN and removed tie cells
on the old net, but the buffer drove that net, so the tie and the buffer
stayed and the hierarchical netlist kept both drivers on the port. The script
now walks back from the old net and removes the buffer and the tie behind it.
The same run also flagged ``htrans[0]`` as unread. The slave treats SEQ and
NONSEQ alike, so it is listed under ``[[allow]]`` with that reason.

Die outline
-----------

The core was 1.5:1 but the die, with 2.16 um all round, was 1.485:1. The east
and west margins are now 3.24 um, so the die is 213.84 by 142.56 um
(30,485 um2), exactly 1.5:1, around the same 207.36 by 138.24 um core. The
placement was run again from the floorplan. Utilization at the start of
placement is 48.2% by scripts/check_floorplan.py.

Clock trees
-----------

The ten SRAMs have 19 clock pins. They are taken off their nets before the
tree is built and hung on the register tree afterwards, each through a buffer
of its own. The tree builder puts every sink that is not a register on a
separate macro tree: in the first tree run (run 11) that tree held the 31
clock gates alone::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 31 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1366 sinks.

and was balanced against the registers with 15 delay buffers. A tree with the
SRAM pins left on was not built here. With them hung on the register tree,
the fast-corner hold check on the channel buffer's write data compares a
launch at 185 ps against a capture at 212 ps, and the 50 ps hold time of the
fakeram view is met with one HB4 delay cell.

After the tree of the final placement (run 14), scripts/check_clocks.tcl gave, at SS
with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Register arrival (ps)
     - Register spread (ps)
     - SRAM pins (ps)
     - Worst SRAM pin against the register mean (ps)
   * - core_clk
     - 294.8 to 341.4, mean 316.4
     - 46.6
     - 313.6 to 359.4
     - 42.9
   * - hclk
     - 236.6 to 254.3, mean 249.6
     - 17.7
     - none
     - none

Repair after the tree took core_clk from -63.7 ps to +8.4 ps of setup slack
and hold from -40.6 ps to +14.8 ps, with 123 hold buffers for 1,508 hold
endpoints, most of them SRAM inputs and scan links.

Global routing
--------------

A trial on the first tree's database stopped at filler placement::

    [ERROR DPL-0050] No fillers found for LVTN.

Each Vt has its own implant layer, so each needs fill of its own flavour. The
same trial showed slew misses of up to 94 ps on traceback nets after setup
repair, which had removed buffers there. The route stage now fills with all
three flavours and repairs design rules once more after setup repair.

Global routing found no overflow. Setup read much worse on global-route
parasitics than on placement estimates, and repair recovered it:

.. list-table::
   :header-rows: 1

   * - Step (runs 14 and 15)
     - core_clk WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - After the tree, placement parasitics
     - +8.4
     - 0
     - +14.8
   * - Global route, before repair
     - -116.2
     - -14,262
     - -19.8
   * - Global route, after repair
     - -0.9
     - -0.9
     - +10.2

The routing layers used 52% of M2, 44% of M3 and 45% of M4 after the
adjustments of 0.4, 0.3 and 0.2.

Detailed routing
----------------

Detailed routing (run 16) took 74 minutes on 8 threads and converged in eight
iterations, from 39,476 violations after the first to none::

    [INFO DRT-0199]   Number of violations = 39476.
    [INFO DRT-0199]   Number of violations = 10487.
    [INFO DRT-0199]   Number of violations = 9912.
    ...
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The signal wires total 810,151 um with 1,186,094 vias, and check_antennas
found nothing (the kit has no antenna rules). KLayout streamed the GDS with
the three fakeram views left empty.

Sign-off
--------

The first sign-off run on the routed database said SIGNOFF FAIL, because the
slack, electrical and IR misses were not listed yet. They are now in
signoff/pending, and the second run on the same database says SIGNOFF OPEN.
Both read the same figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench (11 runs), coverage, mutants, gatesim
     - pass; coverage 100% of lines and branches with one exclusion;
       mutants 27 of 30 and 15 of 20 in control logic
   * - equiv, structure, crossings, size
     - pass
   * - rtl
     - open, the same on the synthesised netlist alone
   * - placement, macros, grid, routing, drc, lvs
     - pass; no router violation, no DRC marker outside the 17 rules that
       stock blocks break (50,858 markers there, not judged)
   * - corners, parasitics, sdc, constrained, exceptions, clocks
     - pass; port skew 30.6 ps, clock slew 32.0 ps at TT
   * - slack
     - open, setup -78.8 ps at SS in func, hold -8.8 ps at FF in both modes
   * - electrical
     - open, 403 slew misses at SS, one capacitance miss at FF
   * - power
     - pass, 77.3 mW with the bench's workload (66.8 mW of it in the
       SRAMs)
   * - ir
     - open, 3.18% (22.3 mV) against 3%

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - -78.8 (297 endpoints, TNS -6,558)
     - +7.2
   * - func
     - TT
     - +166.3
     - +7.7
   * - func
     - FF
     - +239.1
     - -8.8 (34 endpoints, TNS -83)
   * - shift
     - SS
     - +1,470.1
     - +5.9
   * - shift
     - TT
     - +1,590.1
     - +5.6
   * - shift
     - FF
     - +1,663.1
     - -8.8 (34 endpoints)

Global routing had estimated -0.9 ps. The extracted wires are slower, and
scripts/check_clocks.tcl on the extracted SS parasitics shows why the worst
paths start where they do: core_clk registers now spread over 103.5 ps
(46.6 ps after the tree), because the 512 partial-sum registers behind
``sums_clk`` are clocked up to 70 ps after the register mean. Their launches
lose that time on the way into the paths' leaf LLRs, and their scan links
gain it as hold misses.

The ECO attempt
---------------

An ECO stage (flow/eco.tcl, run 17) extracts the routed wires with the kit's
rules, as sign-off does, and repairs on them. Its starting figures equalled
sign-off's exactly (-78.85 ps, -8.78 ps, TNS -6,557.69 ps). Repair inserted
169 buffers for 143 slew and 7 capacitance misses, resized 494 cells for
setup (to +20 ps against a 20 ps margin) and added 64 hold buffers (to
+10 ps), moving or changing 931 cells on 2,257 nets. Their wires were taken
out and global routing was run incrementally, but detailed routing then
routed every net again over the existing wires::

    Completing 90% with 3781336 violations.

The run was stopped there. A second run (run 19) cleared the guides of every
untouched net after the incremental global route, so that only the 2,257
changed nets had guides. The router's data then held guides for those nets
alone (10,668 M1 guide shapes against 270,329), but its first iteration still
reached 1,714,879 violations by 30% and was stopped too. The ECO needs either
every signal wire taken out, keeping the guides, at the cost of a full
detailed route (74 minutes), or a detailed route that keeps the wires of
untouched nets as they are. Until then make signoff stops at the routed
database, and the ECO stage stays outside it.

Coverage and mutants
--------------------

Two runs were added to the bench. ``stall`` runs the mixed cases into a sink
that takes beats only in 64 of every 1,024 cycles, so the traceback is still
reading one frame when the next one ends its first sub-code and the
sequencer and the paths hold. ``corners`` decodes five noisy frames at
N = 512 in which the output path sat in slot 7 after sub-code 2. The
``core_reset`` run now also checks that ``core_rst_sync_n`` follows
``core_rst_n`` at once in test mode. Coverage went from 99.8% of lines and
97.9% of branches to 100% of both, with the walker's unreachable default arm
excluded. Mutants went from 26 of 30 and 14 of 20 to 27 of 30 and 15 of 20.

The eight survivors, and why no test at the ports reaches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - 19, 105
     - the pointers loaded at frame start reach only parent row 0, which is
       never stored, and a buffer pointer that no step reads; every slot
       copies its parent's pointers before it becomes active
   * - 20
     - a parent write held for the whole commit rewrites the same row with
       the same data
   * - 94
     - every register behind the path's clock gate has a load condition of
       its own that implies the gate's enable
   * - 96
     - parent row 2 is always written at sub-code 2 before any traceback
       reads it
   * - 102
     - the forced word write at the end of a hold lands in the half that the
       next PE cycle rewrites before the word is stored or read
   * - 95
     - visible only as a decoded frame right after a reported frame one
       cycle earlier, where the specification gives no timing to test
   * - 25
     - needs slot 1's metric to reach 8,192; searches at N = 512 found at
       most 7,409, which is evidence, not a proof

Our own checks
--------------

scripts/own_checks.py on the routed database says OWN OPEN: the floorplan
(38 items), the outline and Vt mix, the scan flush and the reset check pass,
and the cell count and the two clock figures are the open rows in
signoff/pending. Each check was first run on a broken input and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - What it printed
   * - scripts/check_layout.py
     - every second RVT or LVT cell swapped to SLVT
     - ``FAIL slvt share: 49.9% (43141 of 86408 cells), target at most 32%``
   * - scripts/check_layout.py
     - core made 10% taller
     - ``FAIL core aspect: 1.3636:1 (207.36 x 152.06 um)``
   * - scripts/check_clocks.tcl
     - four buffers ahead of the commit memory's rclk
     - ``FAIL core_clk macro offset: 230.3 ps from the register mean``
   * - scripts/check_clocks.tcl
     - one register delayed the same way
     - ``FAIL core_clk register skew: 135.2 ps``
   * - scripts/check_clocks.tcl
     - the placed database, with no tree
     - ``FAIL core_clk tree: 5431 of 5431 registers reached through no
       buffer or inverter``
   * - scripts/scan_flush.py
     - SI of the 340th flop of chain 3 tied low
     - ``FAIL trace chain 3: after 339 flops, ... reaches no SI pin or port``
   * - scripts/scan_flush.py
     - SE of the same flop tied low
     - chain 3 with 1,837 mismatches, the other nine clean
   * - scripts/x_reset.py
     - one reset assignment of ``out_last`` removed
     - 448 failures
   * - scripts/own_checks.py
     - a check name that does not exist
     - ``OWN FAIL: no check named bogus``

The scan flush on the final netlist shifted every chain at once: chains 0 to
7 on core_clk (678 or 679 flops), 8 and 9 on hclk (594 and 595), 2,973 to
3,398 bits compared in each, no mismatch. A missing reset on a register whose
X clears itself (``idle_request``) is not seen by the four-state run, because
Verilog takes an X condition as false.
