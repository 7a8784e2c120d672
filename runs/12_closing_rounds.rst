Closing rounds, the leaf window and the ECO route (runs 50 to 57)
==================================================================

This record covers one development build of the whole block on commit d0965b4 and the
working tree after it (the pin-bridge check of flow/pin_bridges.py entered
before the kit-update ECO's route; see below), from a build folder that began
empty: ``make repair`` then ``make droute`` (run 50), then ``make signoff``
(runs 51 to 54). It is a development build, not the release run of one
uninterrupted ``make signoff``: the flow was started in two commands, and the
kit ECO's route read a script that changed after ``make signoff`` had
started.

Leaf window of 20 ps (run 50)
-----------------------------

flow/clock_balance.tcl now lines the core_clk leaf nets up to 20 ps below the
98th percentile of their means, where it was 30 ps::

    Clock balance pass 1: 637 leaf nets, means 315.0 to 406.0 ps, top 383.9 ps, target 363.9 ps
    Clock balance pass 1: 512 delay buffers
    Clock balance pass 2: 637 leaf nets, means 344.4 to 407.6 ps, top 383.9 ps, target 363.9 ps
    Clock balance pass 2: 147 delay buffers
    Clock balance pass 3: 637 leaf nets, means 364.0 to 407.6 ps, top 383.9 ps, target 363.9 ps
    Clock balance: 659 delay buffers in all

Our clock check (scripts/check_clocks.tcl, each register's arrival taken
midway between its early and late values, at SS):

.. list-table::
   :header-rows: 1

   * - Database
     - Window 30 ps (runs 41, 43)
     - Window 20 ps (runs 50, 51)
   * - After the tree, placement estimate (6_cts.odb)
     -
     - 38.3 ps (339.9 to 378.3 ps)
   * - Routed, extracted (8_final.odb with the ECO's start SPEF)
     - 59.4 ps
     - 52.9 ps (293.8 to 346.7 ps, mean 319.9 ps)
   * - After the timing ECO (9_eco.odb, 9_eco.spef)
     - 60.1 ps
     - 53.1 ps (293.8 to 346.9 ps)

The SRAM offset is 29.3 ps (path 5's bank, wclk) and hclk spreads 26.2 ps.
The timing ECO kept every register's master and moved the spread by 0.2 ps.
Synthesis to detailed routing took 60 minutes on 14 threads (03:13 to 04:13
UTC). The route stage ended at +29.46 ps setup and +9.57 ps hold on its
global-route estimate, and detailed routing went through 37,797, 7,979,
7,457, 256, 7, 1, 1 and 0 violations to 666,029 um of wire and 1,086,000
vias.

Re-read wires (runs 51 and 53)
------------------------------

The setup rounds read the start's extracted wires again after each round.
read_spef puts a changed net's routed wire on the pins it still holds: the
loads that a new buffer took over are dropped, each with an STA-1651 warning,
and the wire to them stays on the driver's side; a new net gets no wire at
all. Each re-read now also estimates every new or changed net
(``read_wires`` in flow/eco_common.tcl). The warnings still print, since the
SPEF still names those pins; each net they name is then estimated.

A round that reads worse than the best one before it is taken back (its
resizes undone, its buffers removed); neither run here needed that.

eco/compare_paths.tcl times chosen paths in three states: ``routed`` (the
routed result on its extraction, what sign-off reads), ``reread`` (the
pre-route database with the start's extraction read over the placement
estimate, as the rounds judged it before this change) and ``fixed`` (the
same with every changed net estimated). eco/compare_paths.py lines the
reports up stage by stage.

Timing ECO, run 51 (8_final.odb to 9_eco.odb):

.. list-table::
   :header-rows: 1

   * - Path (worst four at SS after routing)
     - reread
     - fixed
     - routed
   * - Whole block (WNS)
     - -39.75 ps
     - +23.73 ps
     - +22.20 ps
   * - leaf_llr[7] (path 5) to metrics/best_metric[0]
     - +25.05 ps
     - +25.05 ps
     - +22.20 ps
   * - metrics/sel_parent[15] to path 5's level1[0][3]
     - +38.40 ps
     - +33.49 ps
     - +25.96 ps
   * - leaf_llr[7] to metrics/best_slot[1]
     - +31.08 ps
     - +31.08 ps
     - +26.27 ps
   * - leaf_llr[7] to metrics/best_metric[5]
     - +30.44 ps
     - +30.44 ps
     - +26.62 ps

Without the estimate of changed nets, the block read 39.8 ps pessimistic
where a split net kept its whole routed wire on the driver's side, while
single paths read up to 12.4 ps optimistic. With it, the state that went to
routing read +23.73 ps and the routed result +22.20 ps. On the worst path the
2.85 ps left lie on nets whose names and pins did not change but whose wires
the ECO's route moved: metrics/_16925_/A takes 39.74 ps of net delay routed
against 38.34 ps before, metrics/wire3890/A 14.80 against 12.75 ps (from
``python3 eco/compare_paths.py DIR 0``).

The timing ECO (run 51)
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Start, extracted
     - setup -89.91 ps at SS (TNS -3,236.5 ps), hold +21.09 ps at SS and
       +3.49 ps at FF; 66 and 136 slew violators at SS and FF
   * - Load splits
     - 16 nets split, 1 pin left over 288 ps
   * - Setup round 1 (margin 20 ps)
     - +20.10 ps on the estimate, -26.64 ps re-read (100 changed nets
       estimated)
   * - Setup round 2 (margin 40 ps)
     - +40.23 ps on the estimate, +24.28 ps re-read (245 changed nets);
       the rounds end at 10 ps
   * - Hold
     - 19 delay cells for shift-mode hold, none left for the functional mode
   * - Changes
     - 167 cells added, 0 removed, 407 resized, 56 moved; 611 nets to route
   * - State before routing, re-read
     - setup +23.73 ps, hold +21.18 ps at SS and +10.11 ps at FF
   * - Detailed routing
     - the first attempt stopped in its first iteration with DRT-1231 at
       ``sched/path[4].unit/level2[1][5]$_DFF_P_/SE`` (sched/net6114, left
       routed by the ECO), after 5.6 minutes; the second, with that net taken
       out, routed to 0 violations in 12.5 minutes
   * - Its extraction
     - setup +22.20 ps, hold +21.60 ps at SS and +10.16 ps at FF, no slew or
       capacitance miss
   * - Closing round
     - no swap (the block reads above its 10 ps margin)

The ECO took 37 minutes (04:30 to 05:07 UTC), the failed attempt included.

The kit-update ECO, first round (run 53)
----------------------------------------

The kit ECO started from a copy of run 51's 9_eco.odb, on 8 threads beside
run 52. The kit's run-time files now ban 151 cells (A2O1A1I and O2A1O1I are
taken in as four-input inverting gates; none is placed).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Start, updated extraction
     - setup -1.53 ps at SS (+22.20 ps with the frozen rules: the update
       costs 23.7 ps), hold +22.02 ps at SS and +10.06 ps at FF, no slew or
       capacitance miss
   * - Banned instances
     - 2,011: 738 swapped to another Vt, 1,273 rebuilt as an AO or OA gate
       with an inverter (1,155 of them in place); 2,546 changed nets
       estimated
   * - repair_design
     - not run: no capacitance miss
   * - Load splits
     - 10 nets split, 16 pins left over 288 ps on the estimate
   * - Setup rounds (margin 20, then 35.8 ps)
     - +16.87 ps on the estimate and -5.78 ps re-read (2,865 changed nets
       estimated), then +35.79 and +21.04 ps (2,978 nets)
   * - Changes
     - 1,537 cells added, 0 removed, 2,685 resized, 243 moved; 7,303 nets to
       route; 13.8 minutes
   * - State before routing, re-read
     - setup +21.04 ps, hold +22.02 ps at SS and +10.06 ps at FF
   * - Detailed routing
     - three attempts (below): 26, 30 and 36 minutes, 92 in all
   * - Its extraction
     - setup -29.97 ps at SS (TNS -67.4 ps), hold +22.94 and +10.09 ps; 52
       and 51 pins over the slew limit at SS and FF
   * - Closing round
     - 5 cells to LVT on the paths through sched/path[6].unit/_1152_ (its
       figure: setup +11.86 ps at SS, hold +22.94 and +10.09 ps); the slew
       misses stay, so the second round ran

The re-read of the state before routing said +21.04 ps and the routed result
-29.97 ps. eco/compare_paths.tcl on the three worst paths after the closing
round (all from metrics/sel_parent[19] into sched/path[6].unit/level1[1]):
+173.6, +185.8 and +167.9 ps before routing in the ``fixed`` state (the
``reread`` state reads them the same), +11.9, +13.0 and +15.5 ps routed. The
routed paths pass sched/path[6].unit/_1152_, which an INVx8 drives to 70
loads over 193 um of wire, and the AND3x1 after it takes 162.7 ps with its
input slew at 650 ps. All 52 slew misses at SS are that net's loads, up to
686.5 ps. The ECO had changed the net's pins (a load split took four of its
loads), so the router laid it out afresh: 193.4 um against 193.5 um before,
but from the SPEF's resistors the path from the driver to the median load
has 3.1 kohm and to the farthest 7.4 kohm, against 2.3 and 4.0 kohm in the
frozen block's wire. The placement estimate that judges a changed net cannot
see the topology that the router then gives it; the closing round and the
second round's load split answer it on the extracted wires.

The kit-update ECO, second round (run 53)
-----------------------------------------

flow/eco_misses.py read the slew misses in the first round's extraction and
``make kit-round2`` ran the same scripts on its result. Its route already
took out the 11,705 routed nets that touch a pin's M2 shape
(flow/reroute_nets.py, see below).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Start, its own extraction
     - setup +11.86 ps at SS, hold +22.94 and +10.09 ps; 52 and 51 slew
       misses
   * - Load splits
     - sched/path[6].unit/_1152_ (55 loads behind a buffer at their
       centre), sched/held_all[88] and [173]; 1 pin left over 288 ps
   * - Setup round 1
     - +20.09 ps on the estimate, +18.80 ps re-read (6 changed nets)
   * - Changes
     - 3 cells added, 2 resized, 0 moved; 6 changed nets and 11,705 nets
       touching M2 pin shapes to route; 7.7 minutes
   * - Detailed routing
     - first attempt, through 17,094, 1,167, 541, 17, 1, 1 and 0
       violations in 23 minutes (2 h 52 min of CPU on 8 threads)
   * - Its extraction
     - setup +19.32 ps at SS, hold +22.06 ps at SS and +10.01 ps at FF, no
       slew or capacitance miss
   * - Closing round
     - no swap (above its 10 ps margin)
   * - Clock check (build/kit/logs/kit_eco_clocks.log)
     - core_clk spread 54.3 ps (297.4 to 351.7 ps), SRAM offset 29.5 ps,
       hclk 26.7 ps

The round's re-read said +18.80 ps and its routed result +19.32 ps, with
11,705 nets rerouted.

DRT-1231 on pins with an M2 shape
---------------------------------

Every route failure so far stopped on a pin that has an M2 shape besides its
M1 shapes, on a net that the ECO had left routed:

.. list-table::
   :header-rows: 1

   * - Run and attempt
     - Pin (net)
     - Stopped
   * - 46, kit ECO, attempt 1
     - sched/partial_sums/even_word[3][59]/SE (net6176)
     - in iteration 2
   * - 51, timing ECO, attempt 1
     - sched/path[4].unit/level2[1][5]/SE (sched/net6114)
     - in iteration 0, after 5.6 minutes
   * - 53, kit ECO, attempt 1 (41 bridging nets taken out first)
     - sched/path[4].unit/word[56]/SE (sched/net6082)
     - in iteration 2, after 26 minutes
   * - 53, kit ECO, attempt 2
     - input_stage/root_g1[46]/D (input_stage/g1_word[46])
     - in iteration 2, after 30 minutes
   * - trial route of run 51's ECO, all scan-enable nets taken out first
     - regs/profile[0].word[1].stored[17]/D
     - in iteration 2

SDFHx1's D, SI and SE pins each have an M2 shape (SE's is a bar across the
cell, x 0.211 to 1.229 um), as do the X(N)OR2x1 inputs and the clock gates'
CLK. The full route joins nets to those shapes with M2 wires and VIA23s,
mostly away from the pin's preferred access point: on the kit ECO's
pre-route database of run 53, 10,656 routed nets touch such a shape, and for
8,827 of them no joint there is at the preferred point. At the pins that failed:

- sched/net6114 (run 51) has a VIA23 at (82.845, 82.665) um on the SE bar
  and an M2 wire that leaves the bar at (83.781, 82.665) um, where the
  preferred access point lies; no wire of the net joins the two, so the bar
  carries the net between two of its branches, and one joint lies 0.94 um
  from that point.
- sched/net6082 (run 53) runs along the SE bar on M2 from (53.001, 70.155)
  um and leaves it eastwards; the preferred access point is on M1 at
  (53.001, 70.119) um.
- input_stage/g1_word[46] (run 53) is an M2 wire that ends on the D pin's M2
  shape at (64.989, 35.217) um, 0.11 um from the preferred access point
  (65.097, 35.217 um, on M1).

A detailed-route worker finds the pins of a routed net through the wires
inside its window and takes only the access points inside its route box
(initNet_term_helper in the router's source): in a window that holds such a
joint but none of the pin's access points the pin has none, and the router
stops with DRT-1231. Pin access itself is stable: run again on the ECO's
database it gave 232 of 318,452 pins another preferred access point (cells
that the ECO resized or added), and the failing pins the same one as before.
A pin with M1 shapes alone is joined by a V1 via at an access point, which
lies in every window that holds the via.

Which windows hold such a joint cannot be read from the database: the
per-pin access-point lists (dbMPin getPinAccess, dbITerm getAccessPoints)
come back as unreadable pointers in both OpenROAD's Tcl and its Python here,
and only the preferred point can be read. Two narrower checks were tried and
missed: nets that join one pin at two points more than 0.2 um apart (46 nets
in run 51, all on SE pins, sched/net6114 among them, but not sched/net6082),
and every net of the scan-enable tree (119 nets; the trial then stopped on a
D pin). flow/reroute_nets.py therefore lists every routed net whose M2 wire
or via touches an instance pin's M2 shape (11,644 nets on run 51's
pre-route database: 6,295 first on an SI pin, 5,003 on D, 119 on SE), and
flow/eco_route.py takes their wires out before its first attempt and keeps
the fallback.

The trial route of run 51's ECO with those nets taken out (6 threads, niced,
beside the kit ECO) routed at its first attempt, through 24,658, 1,807, 942,
32, 2, 2 and 0 violations in 42 minutes (3 h 29 min of CPU). Filled and
extracted it read setup +16.99 ps at SS, hold +17.22 ps at SS and +9.60 ps
at FF, no slew or capacitance miss, against +22.20, +21.60 and +10.16 ps
for the routed result of run 51 whose wires were kept. The kit ECO's second
round (run 54) is the first to route this way in the flow.

The frozen block's sign-off (run 52)
------------------------------------

``signoff run signoff/itchen_pdec.toml`` on 9_eco.odb, beside the kit ECO,
with the pending list empty, said SIGNOFF PASS, 28 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure (run 52)
     - SS
     - TT
     - FF
   * - Setup, func (registers)
     - +22.2 ps
     - +283.5 ps
     - +407.4 ps
   * - Setup, func, outputs
     - +41.5 ps
     - +126.0 ps
     - +172.7 ps
   * - Hold, func and shift
     - +21.6 ps
     - +16.8 ps
     - +10.2 ps
   * - Setup, shift (registers, outputs)
     - +4,990 ps, +1,509 ps
     - +5,281 ps, +1,601 ps
     - +5,446 ps, +1,651 ps
   * - Worst slew, capacitance
     - 295.7 ps, 18.8 fF
     - 274.5 ps, 19.1 fF
     - 285.2 ps, 19.5 fF
   * - Mean core_clk and hclk arrival
     - 319.9 and 230.8 ps
     - 235.4 and 171.2 ps
     - 187.7 and 139.4 ps
   * - core_clk and hclk port skew
     - 26.0 and 18.6 ps
     - 18.3 and 14.1 ps
     - 14.4 and 11.4 ps

IR drop VDD 2.43% (17.0 mV) and VSS 1.36%, at path 0's LLR bank; 77.8 mW at
TT on the bench's workload, 66.8 mW of it the SRAMs' stated power; 86,593
placed cells; sign-off's skew figure 53.1 ps; clock slew 51.6 ps at TT.

The kit-update ECO's sign-off (runs 54 and 55)
----------------------------------------------

The make signoff of this build had been stopped by then: its sub-makes for
the kit ECO's views and sign-off, started after flow/eco_route.py had been
put back to the content that the kit ECO had been keyed with at its start
(commit d0965b4's, against the pin-bridge version that the kit ECO's first
round ran), began the kit ECO again, and were stopped in its repair. The
second round's result was checked to be the one in build/kit (the same
bytes as build/kit/round2/kit_eco.odb), and the kit ECO's views (6 threads,
3.5 minutes) and ``signoff run signoff/itchen_pdec_eco.toml -j 8 --record``
were run by hand on it.

Run 54 said SIGNOFF FAIL on one item alone: the pending row of release 1.0
(setup at SS), under which nothing failed any more. Every other check
passed. With signoff/pending empty and the goal on cells moved or removed
written as a share of the frozen block (below), run 55 said SIGNOFF PASS, 29 checks passed (the goal read 0.28%).

.. list-table::
   :header-rows: 1

   * - Figure (runs 54, 55)
     - SS
     - TT
     - FF
   * - Setup, func (registers)
     - +19.3 ps
     - +261.7 ps
     - +380.4 ps
   * - Setup, func, outputs
     - +80.7 ps
     - +175.1 ps
     - +222.3 ps
   * - Hold, func and shift
     - +22.1 ps
     - +20.2 ps
     - +10.0 ps
   * - Setup, shift (registers, outputs)
     - +4,977 ps, +1,483 ps
     - +5,273 ps, +1,617 ps
     - +5,439 ps, +1,692 ps
   * - Mean core_clk and hclk arrival
     - 324.4 and 232.8 ps
     - 238.5 and 172.6 ps
     - 190.0 and 140.5 ps

Worst slew 305.1 ps at SS, capacitance 20.5 fF at FF, none over. IR drop
VDD 2.43% (17.0 mV), VSS 1.37%; 78.0 mW at TT, 66.8 mW of it the SRAMs' stated
power; 88,133 placed cells; 671,224 um of wire, 0 router violations;
sign-off's skew figure 54.3 ps, port skew 26.7 ps, clock slew 52.3 ps at TT.
The [frozen] comparison: ports, pins, pin order, outline and clock tree
unchanged; 1,540 cells added, 0 removed, 2,691 resized, 243 moved, 17,484
nets rerouted.

The closing rounds beside sign-off
----------------------------------

.. list-table::
   :header-rows: 1

   * - Database
     - Closing round's own figure (its extraction)
     - Sign-off
   * - Frozen block (run 51, no swap)
     - setup +22.20 ps at SS; hold +21.60 ps at SS, +10.16 ps at FF
     - setup +22.2 ps; hold +21.6 ps at SS, +10.2 ps at FF (run 52)
   * - Kit ECO, first round (run 53, 5 swaps)
     - setup -29.97 to +11.86 ps at SS; hold +22.94 ps, +10.09 ps
     - not signed off (its slew misses sent it to the second round)
   * - Kit ECO, second round (run 53, no swap)
     - setup +19.32 ps at SS; hold +22.06 ps at SS, +10.01 ps at FF
     - setup +19.3 ps; hold +22.1 ps at SS, +10.0 ps at FF (runs 54, 55)

The ECO configuration's goal
----------------------------

signoff/itchen_pdec_eco.toml now holds the specification's 95% as a goal on
the command's own figures:
``(cells_moved + cells_removed) * 100 / (placed_cells - cells_added +
cells_removed)`` at most 5. On this kit ECO the command counts 243 moved and
0 removed, and eco/check_eco.py 243 moved, 0 turned and 0 removed of the
same 86,593 frozen cells; placed_cells - cells_added (88,133 - 1,540) gives
those 86,593. The goal read 0.28%. It was seen to fail on the tree stage's
database judged against the repair stage's (``--only placement,frozen,goals``
on a scratch configuration): 6.72%, where eco/check_eco.py reads 93.28% kept
(5,503 moved) on the same pair. A first form, a bound of 4,050 cells, was
replaced by this one before run 55.

Release bars
------------

``signoff run signoff/itchen_pdec.toml --release`` on the frozen block (run
56, 6 jobs, its own --out) said SIGNOFF PASS, 29 checks passed, no item open. The same on the kit ECO (run 57, 8
jobs) said SIGNOFF PASS, 30 checks passed, no item open.

The hand-off (build/handoff/frozen and build/handoff/eco) was gathered by
hand with the commands of the handoff target, since make would have started
the ECOs again for their changed scripts.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 41 to 49)
     - This build (runs 50 to 57)
   * - core_clk spread, routed / after the timing ECO / after the kit ECO
     - 59.4 / 60.1 (miss) / not checked (sign-off's figure 60.6) ps
     - 52.9 / 53.1 / 54.3 ps
   * - Frozen block, setup and hold at SS, hold at FF
     - +29.6, +15.2, +10.0 ps
     - +22.2, +21.6, +10.2 ps
   * - Kit update's cost at SS (frozen database, updated rules)
     - 16.4 ps
     - 23.7 ps
   * - Kit ECO, setup and hold at SS, hold at FF
     - -3.4 (miss), +14.4, +10.1 ps
     - +19.3, +22.1, +10.0 ps
   * - Kit ECO's re-read before routing against its routed result
     - +32.8 against -3.4 ps (round 2)
     - +21.04 against -29.97 ps (round 1, one rerouted net); +18.80
       against +19.32 ps (round 2)
   * - Kit ECO's route attempts
     - 2 in round 1, 1 in round 2
     - 3 in round 1 (56 minutes lost), 1 in round 2 (M2-pin nets rerouted)
   * - Banned cells left, cells kept
     - 0; 99.69%
     - 0; 99.72%
   * - Placed cells, frozen and kit ECO
     - 86,625 and 88,539
     - 86,593 and 88,133
   * - Power (estimate), IR VDD
     - 77.7 / 78.0 mW, 2.43%
     - 77.8 / 78.0 mW, 2.43%

Stage times
-----------

From the logs' times (scripts/stage_times.py), 14 threads for the flow and 8
for the kit ECO:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis to detailed routing (make repair, make droute)
     - 60
   * - Timing ECO: repair 13.7, route 20.5 (5.6 of it the stopped attempt),
       finish and closing round 2.5, clock check 0.9
     - 37.6
   * - GDS, views (three corners) and pictures
     - 3.3
   * - Frozen block's sign-off (6 jobs, beside the kit ECO)
     - 20
   * - Kit ECO round 1: repair 13.8, route 91.5 (two stopped attempts of 26
       and 30), finish and closing round 3
     - 108.8
   * - Kit ECO round 2: repair 7.7, route 28, finish 2.5; clock check 1
     - 39.2
   * - Kit ECO's views (6 threads) and sign-off (8 jobs), side by side
     - 19

Run in one make signoff, this build would have taken about 4.6 hours from an
empty folder (the frozen block's sign-off runs beside the kit ECO, and the
hand-off and own checks take about 5 minutes); without the three stopped
route attempts (62 minutes), about 3.6. The
release run with flow/reroute_nets.py in both ECOs has not been made: the
trial route of the timing ECO that way routed at its first attempt and read
5.2 ps less setup (above), and its time on 14 threads is not yet measured.

Open
----

- The release run of release 1.1, one uninterrupted ``make signoff`` on the
  final commit from an empty build folder, has not been made.
- The timing ECO has not yet run with flow/reroute_nets.py in the flow; the
  trial route above is its only measure.
- The kit ECO's first round lost 51 ps between its re-read and its routed
  result on one rerouted net; the closing round and the second round closed
  it, at the cost of the second round's 39 minutes.
