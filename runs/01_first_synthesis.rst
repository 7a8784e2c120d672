First synthesis and the outline
===============================

The first synthesis of the complete RTL stopped in the slang front end::

    rtl/pdec_psum.sv:65:7: error: unroll limit of 4000 exhausted [--unroll-limit=]
    ERROR: Design elaboration failed; see full log for details

The partial-sum update in ``pdec_psum`` unrolls two nested bit loops for every
level and slot, which passes slang's default of 4,000. We raised the limit to
65,536 in ``flow/config.mk`` (``SYNTH_SLANG_ARGS``). Verilator and Icarus read
the file as it is.

With that, ORFS synthesis (hierarchical, RVT and LVT, no adder map, ``-noabc``)
took 7.5 minutes on 8 cores. Two netlists were counted, because the RTL was
still changing between them. Counts include submodules and the buffers and
inverters that ABC leaves.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells, first netlist
     - Cells, second netlist
   * - ``pdec_psum``
     - 35,077
     - 19,116
   * - ``pdec_metric``
     - 16,310
     - 14,689
   * - ``pdec_path`` (8, with their PEs)
     - 17,660
     - 15,614
   * - ``pdec_pe`` (32, inside the paths)
     - 10,336
     - not counted
   * - ``pdec_llr_xbar``
     - 9,443
     - 9,261
   * - ``pdec_regs``
     - 5,129
     - 5,129
   * - ``pdec_input``
     - 3,630
     - 3,759
   * - ``pdec_sched`` (own logic)
     - 3,284
     - 3,354
   * - ``pdec_traceback``
     - 1,655
     - 1,609
   * - ``itchen_pdec``
     - 102,711
     - 83,054

In the second netlist 32,196 cells are buffers and inverters, 6,335 are flops
and 53 are clock gates. The PE array is about an eighth of the cells, so
``PES_PER_PATH`` = 2 would save about 5,000 cells; the partial sums, the metric
unit and the LLR crossbar dominate.

Outline
-------

The outline is sized from the standard-cell area after scan replacement and tie
splitting (what the placer starts from) plus the macros, at 48%. Both sides
must sit on the placement grid, so the width steps by 0.81 um and the height by
0.54 um, which keeps 1.5:1 exact.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells (um2)
     - Macros (um2)
     - Core needed (um2)
     - Core (um)
     - Utilization
   * - first
     - 11,512
     - 3,709.6
     - 31,710
     - 218.70 x 145.80
     - 47.7%
   * - second
     - 9,904
     - 3,709.6
     - 28,361
     - 206.55 x 137.70
     - 47.9%

The outline must be derived again whenever the cell area moves by more than
about 2%, which ``scripts/check_floorplan.py`` reports as a utilization outside
47 to 49%. The floorplan check record lists the later netlists.
