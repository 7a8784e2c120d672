The ECO round and the second synthesis
======================================

The ECO stage of runs 34 and 35 could not route its changes, and the sign-off
run before it (run 33) failed on gate-level simulation, the rtl check and
shift-mode hold, none of which an ECO can repair. This record covers the ECO
round on the routed block of run 32 (runs 36 and 37) and a new run of the
whole flow with a changed synthesis and one RTL change (runs 38 onward).

Routing the ECO's nets (run 36)
-------------------------------

Runs 34 and 35 routed the changed nets in the session that had repaired
them. Both stopped on the same pin, which the ECO had not touched::

   [ERROR DRT-1231] Pin sched/partial_sums/sums\[3\]\[30\]$_DFF_P_/SE does not have access point

The pin is on ``net6187``, a branch of the scan enable with 62 pins that was
still routed. Taking out the wires of every net on a cell within 1 um of a
changed cell (run 35, 7,435 more nets) did not reach it and made the first
iteration much longer. Detailed routing of the ECO now runs in sessions of
its own (flow/eco_route.py). When a session stops with DRT-1231, the net of
the named pin loses its wires too and the route starts again. After six
attempts the whole block would be routed again on its guides.

Run 36 took the 381 nets of the ECO's repair on run 32. The first attempt
stopped on the same pin after 5 minutes. The second, with ``net6187`` taken
out, routed to 0 violations in four iterations (7,191, 4,115 at 60% of the
second, 13 and 0) in 34 minutes on 12 threads. The wire grew from 665,654 to
666,778 um.

Timing after the ECO (runs 36 and 37)
-------------------------------------

The ECO's own extraction read the routed result of run 36 well below the
repair's estimate.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 32 (before)
     - Tree back to LVT
     - Run 36, estimate after repair
     - Run 36, extracted
   * - Setup WNS
     - -99.04 ps
     - -76.23 ps
     - +20.1 ps
     - -53.06 ps
   * - Setup TNS
     - -10,149 ps
     - -4,038 ps
     - 0
     - -577 ps
   * - Slew violators
     - 66
     - 66
     - 0
     - 104

The worst path after the ECO runs through two HB1xp67 cells named
``load_slew9379`` and ``load_slew9378``. repair_design had taken the delay
cells, which the stage allows for hold repair, as slew buffers, and they
drove 10.8 fF at 252 ps of slew. It had also judged the new nets by wire
load, since the resizer had no estimate of the block (EST-0027), so it saw
19 slew violations where the extraction has 66 pins. Run 37 repairs slew and
setup without the delay cells, estimates the block from placement before
reading the extracted wires over that estimate, and uses a 20% slew margin.
Its repair_design found 90 violations and buffered 77 nets (126 buffers),
and setup repair reached +20.1 ps.

The estimate behind the ECO's repair
------------------------------------

The ECO's extraction of run 37 read -59.91 ps and 82 slew violators after
the repair had estimated +20.1 ps. Its log shows why: eight resizes and one
pin swap took the estimated WNS from -76.2 to -21.0 ps in ten iterations.
Every net that the resizer touches is estimated again from placement, and on
the routed block of run 32 that estimate reads the 616 worst endpoints far
too well.

.. list-table::
   :header-rows: 1

   * - Signal wire RC
     - WNS at SS
     - Median endpoint error
     - 10th and 90th percentile
   * - extracted
     - -99.0 ps
     - 0
     -
   * - placement estimate x 1.0
     - +10.5 ps
     - +35.7 ps
     - -7.2 and +126.8 ps
   * - x 1.25
     - -73.9 ps
     - -12.7 ps
     - -29.4 and +53.0 ps
   * - x 1.35
     - -109.4 ps
     - -21.4 ps
     - -59.3 and +22.6 ps
   * - x 1.6
     - -220.3 ps
     - -49.7 ps
     - -139.0 and -13.2 ps

The ECOs now judge changed nets with the signal wire RC scaled by 1.3,
where the estimate reads WNS about as extraction does.

Second synthesis (runs 38 to 40)
--------------------------------

Synthesis now keeps every RTL register (no FSM recoding of the sequencer's
states, and registers equal to others kept), which gives 83,977 cells and
6,598 flops, and the commit memory's enables are gated by the synchronized
reset (R19 in the design review). Route-stage repair no longer touches the
tree's buffers. Setup repair at global route reached its +30 ps target for
the first time (+25.1 ps after the last design repair, against +1.2 ps in
run 30). Detailed routing took 2 h 25 min on 8 threads to 0 violations.

The sign-off run on that block before the ECO (run 39, ``signoff run -D
final=8_final``) said SIGNOFF FAIL, but rtl, gatesim, shift-mode hold and
the SS slew rows now fail only because their pending rows are stale.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 33 (before)
     - Run 39
   * - rtl registers and macro inputs
     - 1,299 and 8 differ
     - all proved
   * - gatesim, synthesized netlist
     - stops from start 2
     - passes from every start
   * - Setup, func SS
     - -99.0 ps, 442 endpoints
     - -76.0 ps, 144 endpoints
   * - Hold, shift SS, TT and FF
     - -2.9, -0.2, -1.0 ps
     - +19.2, +13.8, +6.5 ps
   * - Slew over 320 ps, SS, TT, FF
     - 66, 54, 76 pins
     - 0, 21, 50 pins
   * - Power, IR drop
     - 77.4 mW, 2.43%
     - 77.6 mW, 2.43%

The ECO on run 38 (run 40) added 244 cells, resized 167 and moved 28, with
20 delay cells for shift-mode hold. Its 596 nets routed to 0 violations at
the first attempt. Its own extraction reads setup -26.25 ps at SS (TNS
-561 ps), hold +18.1 ps at SS and +9.96 ps at FF, no slew violator at SS and
28 at FF. No sign-off run has judged that database, and its GDS, views and
own checks were not built in this session.

The kit-update ECO on run 37's database replaced 1,896 banned instances
(665 by a Vt swap, 1,231 rebuilt with an inverter, 1,099 of them in place)
and left 7,552 nets to route. Its first try was lost when its script was
edited while it ran; the second had not finished routing when the session
ended, so no kit ECO database has been judged.
