Floorplan check on a broken database and on changing netlists
=============================================================

``scripts/check_floorplan.py`` was run on a copy of the placed database in which
bank 0 had been turned to R90 and ``llr_valid`` moved to the east edge. It
exited with 1::

    FAIL macro sched/path\[0\].unit/bank/macro: fakeregfile_64x64 R90 PLACED at (38.700, 2.160)
    FAIL banks south: 4 banks, R90|MY, R0|MY
    FAIL keep-outs: 99 cells within 2.16 um of a macro, first PHY_EDGE_ROW_1_2_Left_694 at sched/path\[0\].unit/bank/macro
    FAIL rows: 39 rows inside a keep-out
    FAIL pin sides: 1 ports off their side or layer, first llr_valid east M4
    FAILED: 5 failed

Every other check passed on that copy, and all of them pass on the database it
came from.

The first full ``make ci-flow`` (17 minutes on 8 cores) then failed on the
utilization check, because the RTL had grown between the synthesis that sized
the outline and the one that CI ran::

    FAIL utilization: 49.6% (10395 um2 cells, 3709.6 um2 macros, target 48.0%)

The outline was derived again from that netlist, and again when the RTL later
shrank. Until the RTL is frozen, each change of more than about 2% in cell area
needs the same step.

.. list-table::
   :header-rows: 1

   * - Netlist (cells)
     - Cells with scan (um2)
     - Core (um)
     - Utilization
     - Outline after
   * - 102,711
     - 11,512
     - 218.70 x 145.80
     - 47.7%
     - kept
   * - 83,054
     - 9,904
     - 218.70 x 145.80
     - 42.7%
     - 206.55 x 137.70
   * - 86,729
     - 10,395
     - 206.55 x 137.70
     - 49.6%
     - 209.79 x 139.86
   * - 85,388
     - 10,178
     - 209.79 x 139.86
     - 47.3%
     - kept
   * - 83,308
     - 10,025
     - 209.79 x 139.86
     - 46.8%
     - 207.36 x 138.24

A check added later, that no chain ends on a synchronizer's first stage, failed
on the placed database of the 85,388-cell netlist::

    FAIL chain 8: 594 flops on ['hclk'], ends at scan_out[8], last flop is a synchronizer's first stage

The last flop was a mask bit, loaded straight from ``hwdata[20]``. Both the
stitching script and the check had taken every flop fed from a port as a first
stage, so the stitcher found none in chain 8 that could end it and left a mask
bit there. A synchronous port does not make a synchronizer, so both now count
only ``core_rst_n``, the one asynchronous input, and flops of the other clock.
