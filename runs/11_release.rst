The release run
===============

This record covers the run of ``make signoff`` on a build folder that began
empty (runs 41 onward): the flow from synthesis to detailed routing, the
timing ECO in its new form, the sign-off of the frozen block, the kit-update
ECO and the hand-off views.

The flow to detailed routing (run 41)
-------------------------------------

The scripts of synthesis to detailed routing were those of run 38, now on 14
threads. Every figure that both runs print came out the same: 83,977
synthesized cells, +25.10 ps of setup and +10.01 ps of hold at the end of
the route stage, and detailed routing through 37,374, 8,036, 6,914, 250, 21,
2 and 0 violations to 665,884 um of wire and 1,087,269 vias. Synthesis to
detailed routing took 59 minutes, 28 of them in detailed routing.

Our clock check (scripts/check_clocks.tcl) on that routed block with its
extracted wires (the ECO's own extraction):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 32
     - Run 41
     - Target
   * - core_clk register spread
     - 62.5 ps
     - 59.4 ps (291.1 to 350.5 ps over 5,407 flops)
     - at most 60 ps
   * - Worst SRAM clock pin from the register mean
     - 51.9 ps
     - 32.9 ps (path 3's bank, rclk)
     - within 50 ps
   * - hclk register spread
     -
     - 26.3 ps over 1,191 flops
     - at most 60 ps

The ECO keeps every clock tree cell out of its repairs, so these figures
hold for the ECO database as long as its clock nets are not rerouted.

Setup rounds on re-read wires (run 42)
--------------------------------------

The ECO of run 40 repaired to +20 ps on its estimate and its extraction then
read -26.25 ps. The resizer estimates from placement every net that it
changes, so a resized cell on a detoured net loses its routed wire in the
estimate. The ECO now repairs setup in rounds: after each round, the
extracted wires are read again over every net that kept its name, so that
resized cells are judged on their routed wires; buffer removal, pin swaps and
gate cloning are not used, since each would put an extracted wire on the
wrong pins. Slew misses on the extracted wires are mended by a buffer at the
centre of the far loads (see below).

The ECO's log of run 42 (first round at a 20 ps margin):

.. list-table::
   :header-rows: 1

   * - Round
     - Estimate after repair
     - Extracted wires read again
   * - 1
     - +20.20 ps
     - -21.13 ps (TNS -618.4 ps)
   * - 2
     - +15.43 ps
     - -9.90 ps (TNS -44.2 ps)
   * - 3
     - +20.48 ps
     - -6.04 ps (TNS -18.6 ps)
   * - 4
     - +20.53 ps
     - -5.80 ps (TNS -17.6 ps)

The ECO added 283 cells, resized 426 and moved 48, and its 692 nets routed
to 0 violations at the first attempt in 15 minutes on 14 threads. Its
extraction of the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 41)
     - Run 40 (old ECO)
     - Run 42
   * - Setup, SS
     - -75.99 ps, TNS -3,387.5 ps
     - -26.25 ps, TNS -561 ps
     - -8.32 ps, TNS -52.7 ps
   * - Hold, SS and FF
     - +19.19 and +6.55 ps
     - +18.13 and +9.96 ps
     - -9.44 and -8.46 ps
   * - Slew violators, SS and FF
     - 0 and 50
     - 0 and 28
     - 0 and 28

Setup came within 8.3 ps, but two new misses showed. The worst pins over the
slew limit at FF (sched/_6630_/A1 at 344 ps before the ECO) sit on nets of 82
to 86 loads behind a BUFx24: the driver's own slew is 11 ps, and the wire's
resistance (a 1.6 kohm pi model) gives the far loads their slew. Their pin
capacitance is about 20% higher at FF than at SS (45.5 to 59.5 fF against
37.0 to 49.8 fF on that net), so these pins miss at FF alone. The ECO's first
repair_design rebuilt 78 nets with 154 buffers from the placement estimate,
and after routing its new trees missed at FF again (sched/_5468_/A1 at 337 ps
on net9463, 82 loads behind a new BUFx24). It also split the net of the
input buffer of hwdata[16], whose wire had made the input paths to the
profile registers slow enough for hold: 28.6 fF and a 144 ps slew before,
7.2 fF and 39 ps after, and the hold slack into
regs/profile[0].word[9].stored[16] fell from +37.5 to -9.4 ps at SS.

A load split on the extracted wires of run 41 (a session of its own, not a
flow stage) took the FF slew misses from 50 pins to 2 at the estimate, with
17 buffers. The ECO therefore no longer runs repair_design: the block has no
capacitance miss, and slew misses are mended by load splits before and after
the setup rounds. Where the re-read wires show less than 10 ps, the next
round's margin grows by the difference, up to 40 ps. When the first round's
extraction still misses, a second round runs on its result.

Load splits and a growing margin (run 43)
-----------------------------------------

Run 43 is the ECO stage of ``make signoff`` on run 41's routed block, with
the load splits in place of repair_design and the growing margin. Its log:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Load splits on the extracted wires
     - 17 nets split; 12 pins over 288 ps at the estimate after the split
   * - Setup round 1, margin 20 ps
     - +20.33 ps on the estimate, -21.13 ps (TNS -618.4 ps) re-read
   * - Round 2, margin 40 ps
     - +36.78 ps, -9.20 ps (TNS -89.0 ps) re-read
   * - Round 3, margin 40 ps
     - +38.69 ps, +5.27 ps re-read
   * - Round 4, margin 40 ps
     - +40.24 ps, +6.80 ps re-read
   * - Round 5, margin 40 ps
     - +40.47 ps, +6.39 ps re-read
   * - Load splits after the rounds
     - 3 nets, then 1 net; 2 pins over 288 ps at the estimate
   * - Hold repair (10 ps margin) and shift-mode hold
     - 24 endpoints, 22 delay cells; 20 delay cells for shift mode

It added 246 cells, resized 693 and moved 78. Its 806 nets routed to 0
violations at the first attempt (13,856, 1,069, 537, 52 and 0) in 12
minutes on 14 threads; the stage took 35 minutes. Its own extraction of the
result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 41)
     - Run 42
     - Run 43
   * - Setup, SS
     - -75.99 ps, TNS -3,387.5 ps
     - -8.32 ps, TNS -52.7 ps
     - +29.56 ps
   * - Setup, FF
     - +185.56 ps
     - +185.45 ps
     - +185.60 ps
   * - Hold, SS and FF
     - +19.19 and +6.55 ps
     - -9.44 and -8.46 ps
     - +15.16 and +9.95 ps
   * - Slew violators, SS and FF
     - 0 and 50
     - 0 and 28
     - 0 and 0
   * - Capacitance violators
     - 0
     - 0
     - 0

The extraction after routing read 23 ps better than the last re-read, as the
re-read gives a split net's driver side the whole of its old wire. No second
round was needed.

Sign-off of the frozen block (runs 44 and 45)
---------------------------------------------

``make signoff`` then ran the whole ``signoff run`` on the ECO database
(run 44). Every check passed; the verdict was SIGNOFF FAIL only because five
rows of signoff/pending (setup at SS, slew at TT and FF in both modes) no
longer had anything failing under them::

   FAIL  slack        36 of 37 items passed, 495 s
           fail pending/setup/func/SS: nothing fails under the pending row itchen_pdec:slack:setup/func/SS: remove the row

With those rows removed, the same run on the same database (run 45, with
``--record``) said::

   SIGNOFF PASS itchen_pdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (run 45)
     - SS
     - TT
     - FF
   * - Setup, func
     - +29.6 ps
     - +293.2 ps
     - +421.0 ps
   * - Hold, func and shift
     - +15.2 ps
     - +15.8 ps
     - +10.0 ps
   * - Setup, shift (registers; outputs)
     - +4,993; +1,516 ps
     - +5,284; +1,610 ps
     - +5,448; +1,661 ps
   * - Worst slew, func (limit 320 ps)
     - 287.5 ps
     - 274.0 ps
     - 286.8 ps
   * - Worst capacitance, func (limit 23.04 fF)
     - 16.6 fF
     - 17.3 fF
     - 18.5 fF
   * - Mean core_clk arrival at the registers
     - 315.0 ps
     - 231.9 ps
     - 185.2 ps

``signoff run signoff/itchen_pdec.toml --release`` on the same build (its own
output folder, beside the kit ECO) ended::

   SIGNOFF PASS itchen_pdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

IR drop 2.43% on VDD (17.0 mV) and 1.36% on VSS, both at path 0's LLR bank;
77.7 mW; 86,625 placed cells; 667,935 um of wire; sign-off's clock skew
60.1 ps and port skew 23.8 ps; DRC 0 markers outside the rules that stock
blocks break; LVS, rtl, equiv and gatesim pass. Our own layout check reads
2.8% SLVT cells (2,436 of 86,625) and 0.96 of the planned 90,000 cells, and
the scan flush passes through all ten chains of the ECO netlist (675 and 676
flops on core_clk, 595 and 596 on hclk).

Our own checks on the frozen block (run 45's build)
---------------------------------------------------

scripts/own_checks.py at the end of ``make signoff`` passed floorplan,
layout, scan flush and four-state reset, and failed one clock item::

   FAIL core_clk register skew: 60.1 ps (min 291.2, max 351.2, mean 315.0 ps over 5407 flops), target at most 60 ps

On run 41's routed block the same check read 59.4 ps (291.1 to 350.5 ps).
The ECO keeps every tree cell as it was, but its resizes and reroutes beside
the leaves moved the latest register by 0.7 ps. The SRAM offset is 32.9 ps
and hclk spreads 26.2 ps. Sign-off's own clock checks pass (its skew figure
is 60.06 ps, which it does not bound). The item stands open in
signoff/pending.

The kit-update ECO (runs 46 to 48)
----------------------------------

``make kit`` wrote the updated kit's run-time files: 141 banned cells and the
extraction rules and layer RC with M1 to M4 capacitance raised by 10%. The
kit ECO then started from a copy of the ECO database of run 43.

Run 46, the first round (eco/kit_eco.tcl on 8 threads, beside run 44):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Start, updated extraction
     - setup +13.14 ps at SS (+29.56 ps with the frozen rules: the kit
       update costs 16.4 ps), hold +15.46 ps at SS and +10.27 ps at FF, no
       slew or capacitance miss
   * - Banned instances
     - 2,016: 743 swapped to another Vt, 1,273 rebuilt as an AO or OA gate
       with an inverter (1,153 of them in place)
   * - Setup rounds (re-read)
     - -27.42, -2.88, +0.08 and -12.65 ps; the rounds ended at the fourth,
       which gained nothing at 40 ps
   * - Changes
     - 1,872 cells added, 2,885 resized, 269 moved; 7,956 nets to route
   * - Detailed routing
     - the first attempt stopped after two iterations (34,922 and 3,896
       violations) on DRT-1231 at
       ``sched/partial_sums/even_word[3][59]$_DFF_P_/SE`` (net6176, which
       the ECO had left routed); the second, with that net taken out, routed
       to 0 violations in 29 minutes
   * - Its own extraction
     - setup -3.44 ps at SS (one endpoint), hold -7.48 ps at SS and -7.70 ps
       at FF, no slew or capacitance miss

The ECO's sign-off (run 47, ``signoff run signoff/itchen_pdec_eco.toml``)
said SIGNOFF FAIL on slack alone, 28 checks passing:

.. list-table::
   :header-rows: 1

   * - Figure (run 47)
     - SS
     - TT
     - FF
   * - Setup, func
     - -3.4 ps (1 of 14,068 endpoints)
     - +129.4 ps
     - +176.9 ps
   * - Hold, func and shift
     - -7.5 ps (3 endpoints)
     - -6.5 ps (3)
     - -7.6 ps (7)

The hold misses are the input paths from ``hwdata[16]`` into the profile
registers, as in run 42: the kit ECO's repair_design, kept for the rebuilt
gates' inverters, split the input buffer's net. The ECO's own checks: 0 of
88,497 standard cells use a banned cell; 99.69% of the frozen database's
86,625 standard cells keep name, place and orientation (269 moved, 0
removed); IR 2.43%, DRC, LVS, routing layers, port budgets, the frozen
ports, pins, outline and clock tree pass.

Since that round's extraction still missed, the kit ECO now runs a second
round on its result, as the timing ECO does (run 48).

Run 48, the second round (``make kit-round2``, the same scripts on the first
round's result; nothing was left to replace): setup round 1 read +25.54 ps on
the estimate and +32.80 ps on the re-read wires, which ended the rounds; the
load splits found nothing; hold repair added 42 cells and resized 4; 65 nets
routed to 0 violations. Its own extraction: setup -3.41 ps at SS (TNS
-4.04 ps), hold +14.44 ps at SS and +10.14 ps at FF, no slew or capacitance
miss.

The ECO's sign-off on that result (run 49) said::

   SIGNOFF OPEN itchen_pdec_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (run 49)
     - SS
     - TT
     - FF
   * - Setup, func (registers)
     - -3.4 ps (2 of 14,068 endpoints, -4.0 ps in all)
     - +280.2 ps
     - +397.9 ps
   * - Hold, func and shift
     - +14.4 ps
     - +15.9 ps
     - +10.1 ps
   * - Setup, shift (outputs)
     - +1,494 ps
     - +1,594 ps
     - +1,649 ps
   * - Worst slew and capacitance, func
     - 274.4 ps, 16.3 fF
     - 274.3 ps, 16.6 fF
     - 285.8 ps, 17.0 fF

The worst path runs from metrics/sel_parent[12] to
sched/path[4].unit/word[39]. IR drop 2.43% on VDD and 1.37% on VSS; 78.0 mW;
88,539 placed cells, 2.5% of them SLVT; 672,176 um of wire; DRC, LVS,
routing layers, port budgets and the frozen ports, pins, outline and clock
tree pass. The ECO's own checks (eco/check_eco.py): 0 of 88,539 cells banned,
99.69% kept in place, and the target check fails on the setup item alone.
The kit update costs 16.4 ps, and the rebuilt gates (1,273 AO or OA gates
with an inverter in the place of a single gate) took the rest of the
frozen block's 29.6 ps margin; the second round's setup repair read the
block met on its re-read wires, so a further round of the same kind would
not see the path.

Each of the ECO's own checks was seen to fail on a bad input, in this
session:

- ``banned`` on the frozen database: ``FAIL banned: 2016 of 86625 standard
  cells in build/kit/frozen.odb use one of the 141 banned cells``
- ``kept`` with the frozen database against the global placement of the
  same build (build/flow/4_1_global.odb): ``FAIL kept: 0.00% (1 of 86625
  standard cells ... 76238 moved, 1 turned, 10385 removed)``
- ``signoff`` on run 47's report against the second round's database: it
  fails the report's inputs (not run on the present kit_eco.odb) and the
  setup and hold targets.
