Release 1.1 (runs 58 to 65)
===========================

This record covers the release run of release 1.1, a single ``make signoff``
from an empty build folder in a fresh clone. It was started at 16:48:52 UTC
on commit 2e7669d, which holds the RTL mends R20 to R22 of the design review,
and it ended at 19:57:56 UTC with exit status 0 after 3 hours and 9 minutes.
At 17:30, during detailed routing, the clone was fast-forwarded to e3fbe38.
That commit adds the bench's tests of those faults, their cases and the
documents. No file that a stage key or the kit ECO's keys read differs
between the two commits (``make keys`` printed the same keys at both). Every
stage therefore ran once, in order, from the one command, and the sign-off
runs read the bench of e3fbe38.

Because the clone lay outside the workspace, the command had no lock to
compare there, and its lock check reads not applicable in runs 60 and 62.
The ``--release`` runs 63 to 65 were made from the workspace on the same
build folder, and they compare the lock.

The flow (runs 58 and 59)
-------------------------

Synthesis gives 83,253 cells (83,967 before the mends). The clock balancing
and the route stage read::

    Clock balance pass 3: 638 leaf nets, means 363.3 to 404.5 ps, top 383.2 ps, target 363.2 ps
    Clock balance: 606 delay buffers in all
    route stage: worst slack max 28.24, worst slack min 10.22 (ps, global-route estimate)

Detailed routing went through 29,300, 7,513, 6,758, 274, 30, 8 and 0
violations, ending with 651,363 um of wire and 1,066,257 vias (run 58).

The timing ECO (run 59) started at -43.30 ps of setup at SS and +5.80 ps of
hold at FF. There were 46 slew misses at SS and 76 at FF, all on the routed
wires. Its two setup rounds read -7.44 ps and then +10.91 ps, with the
extracted wires read again and the changed nets estimated. It added 115
cells, resized 405 and moved 36. Its route took the 426 changed nets and the
11,725 nets that touch a pin's M2 shape, and it routed them at the first
attempt, in 26 minutes on 14 threads::

    ECO route: attempt 1, 11725 more nets
    ECO route: routed at attempt 1
    ECO routed, slow: setup WNS 4.21 ps, TNS 0.00 ps; hold WNS 21.38 ps, TNS 0.00 ps
    ECO routed, fast: setup WNS 184.04 ps, TNS 0.00 ps; hold WNS 8.40 ps, TNS 0.00 ps
    ECO closing: pass 1, 1 cells swapped, setup 11.55 ps (TNS 0.0 ps) at SS, hold 8.40 ps

The routed result read 6.7 ps below the last re-read (+4.21 against
+10.91 ps). The closing round's one Vt swap then took it to +11.55 ps, and
sign-off's figure equals that. Our clock check on the ECO's database::

    PASS core_clk register skew: 47.3 ps (min 300.1, max 347.4, mean 322.6 ps over 5408 flops), target at most 60 ps
    PASS core_clk macro offset: 29.7 ps from the register mean at traceback/commit_memory/macro/wclk, target within 50 ps
    PASS hclk register skew: 17.0 ps (min 222.3, max 239.3, mean 230.9 ps over 1191 flops), target at most 60 ps

The kit-update ECO (run 61)
---------------------------

On the updated extraction rules the frozen database read -10.30 ps at SS,
so the kit update cost 21.9 ps of setup. There were 5 slew misses at SS and
8 at FF. The ECO replaced 1,780 banned cells: 482 swapped to another Vt, and
1,298 rebuilt with an inverter, 1,159 of them in place. Its rounds read
-10.49 ps and then +15.89 ps with the wires read again, and +10.68 ps just
before routing. It routed the 7,413 changed nets and 10,833 nets on M2 pin
shapes at the first attempt, in 39 minutes on 8 threads::

    ECO route: routed at attempt 1
    kit ECO routed, slow: setup WNS 13.53 ps, TNS 0.00 ps; hold WNS 31.77 ps, TNS 0.00 ps
    kit ECO routed, fast: setup WNS 186.57 ps, TNS 0.00 ps; hold WNS 9.78 ps, TNS 0.00 ps
    kit ECO closing: 0 cells swapped to a faster flavour, 0 refused; SLVT 1680 of 87689 cells (1.92%)

Its routed result was 2.9 ps above the last estimate. The closing round had
nothing to do, no slew miss remained, and the second round did not run. The
ECO's own checks::

    PASS banned: 0 of 87689 standard cells in build/kit/kit_eco.odb use one of the 151 banned cells
    PASS kept: 99.69% (85819 of 86084 standard cells of build/kit/frozen.odb keep name, place and orientation; 265 moved, 0 turned, 0 removed), target at least 95%
    PASS core_clk register skew: 49.3 ps (min 304.3, max 353.6, mean 327.3 ps over 5408 flops), target at most 60 ps

Sign-off (runs 60 and 62 to 65)
-------------------------------

Inside ``make signoff``, the frozen block (run 60, 6 jobs, beside the kit
ECO) and the kit ECO (run 62, 8 jobs, beside its views) read::

    SIGNOFF PASS itchen_pdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS itchen_pdec_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Both wrote their figures to the clone's runs/signoff.csv, which is the file
committed here. Our own checks then passed: floorplan 38, layout 6, clocks
7, kit clocks 7, the scan flush (6,599 flops in ten chains of 9_eco.v) and
the four-state reset run.

Run 63 was ``signoff run --release`` on the frozen block, made from the
workspace while its runs/signoff.csv still held the development build's
figures. It failed on that record alone (``fail wire_length_um: 6.5219e+05,
recorded as 6.6753e+05``), with the lock and the other 28 checks passing.
With the release run's runs/signoff.csv in place, the ``--release`` runs
read:

::

    SIGNOFF PASS itchen_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS itchen_pdec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Those are runs 64 and 65, made side by side with 7 jobs each. Each took
19 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Development build (runs 51 to 55)
     - Release run (runs 59 to 62)
   * - Synthesized cells
     - 83,967
     - 83,253
   * - Timing ECO: start, last re-read, routed, closed (SS setup)
     - -89.91, +24.28, +22.20, +22.20 ps
     - -43.30, +10.91, +4.21, +11.55 ps
   * - Frozen sign-off setup SS / TT / FF (registers)
     - +22.2 / +283.5 / +407.4 ps
     - +11.5 / +282.8 / +406.3 ps
   * - Frozen sign-off hold SS / TT / FF
     - +21.6 / +16.8 / +10.2 ps
     - +21.4 / +20.4 / +8.4 ps
   * - Kit update's cost (setup at SS on the new rules)
     - 23.7 ps
     - 21.9 ps
   * - Kit ECO setup SS / TT / FF (registers)
     - +19.3 / +261.7 / +380.4 ps
     - +13.5 / +287.6 / +411.0 ps
   * - Kit ECO hold SS / TT / FF
     - +22.1 / +20.2 / +10.0 ps
     - +31.7 / +21.3 / +9.8 ps
   * - Route attempts, timing ECO and kit ECO
     - 2; 3 in round 1 and 1 in round 2
     - 1; 1 (no second round)
   * - core_clk register spread, frozen and kit ECO
     - 53.1 and 54.3 ps
     - 47.3 and 49.3 ps
   * - Placed cells, frozen and kit ECO
     - 86,593 and 88,133
     - 86,084 and 87,689
   * - Banned cells replaced; cells kept
     - 2,011; 99.72%
     - 1,780; 99.69%
   * - Power (estimate), IR VDD
     - 77.8 / 78.0 mW, 2.43%
     - 77.7 / 77.9 mW, 2.42%

The output budgets bind at TT and FF: desc_ready reads +136.5 and +183.6 ps
on the frozen block and +137.3 and +186.3 ps on the kit ECO, below the
register paths in the table. At SS the same port reads +45.8 and +45.0 ps.
The worst slew is 317.6 ps at FF on the frozen block, against the 320 ps
limit (sched/partial_sums/_21770_/A).

Stage times
-----------

From the logs' times (scripts/stage_times.py on the release build folder):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis to detailed routing (14 threads)
     - 60.4
   * - Timing ECO: repair 15.7, route 26.5, finish and closing round 3.2,
       clock check 0.9
     - 46.3
   * - GDS, views (three corners) and pictures
     - 3.7
   * - Frozen block's sign-off (6 jobs, beside the kit ECO)
     - 20.8
   * - Kit ECO: update and repair 14, route 39, finish and closing round
       3.1, clock check 1
     - 57.0
   * - Kit ECO's GDS, views (6 threads) and sign-off (8 jobs)
     - 16.8
   * - Hand-off and own checks
     - 4.9
   * - Whole ``make signoff``
     - 189

What was not done
-----------------

- The scan flush ran on the frozen block's netlist (9_eco.v). The kit ECO
  keeps every register's master, and its netlist passed sign-off's gate-level
  simulation, but its chains were not flushed separately.
- The bench runs at PES_PER_PATH = 4 only. A scratch copy of the RTL at 2
  passed the new runs and differed in the others only by the model's P = 2
  decode times, since the cases hold P = 4 cycle counts.
- The crossing latencies and the start from idle that the specification now
  gives are derived from the RTL. No test measures them.
