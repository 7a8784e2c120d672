Placement without timing-driven mode, and the scan enable tree
==============================================================

Timing-driven placement
-----------------------

The first placement of the real netlist (102,711 cells) used
``global_placement -timing_driven -routability_driven``. In its first
timing-driven iteration the placer kept the resizer's changes and rebuffered
every net::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
       Iter   |    Area   | Removed | Inserted |   Pins
        81900 |     +0.9% |    6343 |     7753 |      9737

The place stage took 35 minutes, which does not fit the CI budget, and the
second netlist spent the same 25 minutes in that loop. A second timing-driven run
was lost to a script edited while it ran, so the two modes were not compared on
one netlist. Routability-driven placement alone, followed by ``repair_design``
and ``repair_timing``, reached -9.7 ps on the second netlist (83,054 cells)::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -680.102
        final |      60 |    3649 |      122 |      1 |    85 |    +0.1% |   -9.739

so the timing-driven mode was dropped.

.. list-table::
   :header-rows: 1

   * - Placement
     - Netlist
     - Place stage
     - Repair stage
     - core_clk WNS after repair
   * - timing-driven
     - first
     - 35 min
     - not run
     - not measured
   * - routability only
     - second
     - 3.6 min
     - 9.1 min
     - -9.7 ps

Scan enable
-----------

The first repair left the scan enable net unbuffered, with all 6,400 SE pins on
one BUFx4::

    sched/partial_sums/sums[0][146]$_DFFE_PP_/SE  320.00 56423.21 -56103.21 (VIOLATED)

Case analysis holds ``scan_en`` (and ``test_mode``) at 0, and ``repair_design``
skips a constant net. The repair stage now removes the case analysis on both
ports before repair, as the sign-off modes put it back. The net then got a
buffer tree, and the worst slew left was 2.8 ps over the 320 ps limit on a
crossbar net. Setup timing did not move (-9.8 ps, TNS -17.5 ps, hold +28.2 ps
with ideal clocks), and global routing found no overflow (M2 42%, M3 39%).

Repair settings
---------------

Freeing ``test_mode`` for the whole repair stage had a side effect on the next
netlist (86,521 cells): ``core_rst_n`` then reaches the ready outputs through
the reset bypass, under its 1.25 ns bound, and that path failed although no
mode has it::

    core_rst_n -> llr_ready -8.458678
    core_rst_n -> desc_ready -7.859491

Nine inputs were also left up to 11.7 ps past the slew limit, because detailed
placement moved their drivers after the last ``repair_design``. The repair stage
now frees both test controls only for buffering, holds ``test_mode`` at 0 again
before ``repair_timing``, and runs ``repair_design`` before and after timing
repair with 10% slew and capacitance margins.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Repair
     - core_clk WNS
     - Worst other path
     - Slew misses
   * - 86,521 cells
     - test controls free throughout, no margin
     - -1.0 ps
     - -8.5 ps (core_rst_n)
     - 9, up to 11.7 ps
   * - 85,388 cells
     - test_mode held for timing repair, 10% margins
     - -0.6 ps
     - none failing
     - 0

The worst paths at placement all start at the survivor selection or the
sequencer (``metrics/sel_valid``, ``metrics/sel_parent``, ``sched/root_arrival``,
``sched/hold``) and end in a path's bank word or level registers after 21 to
31 cells, through the copy crossbar. They are the recurrence that the
architecture keeps in one cycle, and they close at placement with no margin.
Hold is +28 ps at SS with ideal clocks; the shift mode's chain links, which
have no logic, are left to hold repair after the clock tree.
