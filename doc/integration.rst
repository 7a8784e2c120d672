Itchen-PDEC integration notes
=============================

Itchen-PDEC is delivered as a hard macro with its GDS, LEF, Liberty, netlist,
SPEF and SDC. The SoC carries two instances. This note lists what the SoC must
provide around each instance and how the neighbours must behave.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 800 MHz
     - decoder clock, shared with the demapper and the sink
   * - ``hclk``
     - 400 MHz
     - fabric clock, asynchronous to ``core_clk``

The demapper and the east sink must run on ``core_clk`` of the same tree,
because the west and east ports are timed against it without a crossing. The
block's input budget is 0.5 ns and its output budget 0.56 ns, both counted
from the mean clock arrival at the block's port registers, so the SoC's
clock tree must bring ``core_clk`` to the block balanced with the neighbours'
registers.

Both clocks must run while their reset is asserted. ``core_clk`` needs at
least four cycles with ``core_rst_n`` low, because the core reset is
synchronized on both edges and every core flop has a synchronous reset.

Resets
------

``core_rst_n`` may be asserted asynchronously. The block synchronizes both of
its edges, so the core enters reset two ``core_clk`` edges after the pin falls
and leaves it two edges after the pin rises. The block shows the reset as the
core sees it on ``core_rst_sync_n``.

``hresetn`` must be asserted and released on an ``hclk`` edge, as AHB
requires. The slave takes an address phase in the first cycle after release.

Either reset may be used alone while the other domain runs.

Demapper (west)
~~~~~~~~~~~~~~~

When ``core_rst_sync_n`` falls, the demapper must drop the frame that it is
sending and every descriptor that it has sent but whose frame it has not
finished, and then wait for ``core_rst_sync_n`` to rise. It restarts both
streams at a frame boundary: each descriptor is followed (in its own stream)
by a frame of N/16 beats, the last with ``llr_last``. The block does not
discard beats after a reset, so a demapper that resumes in mid-frame
misaligns every later frame until a reported frame brings it back to a
frame boundary.

Sink (east)
~~~~~~~~~~~

Every frame starts with a beat that has ``out_first`` = 1 and ends with one
that has ``out_last`` = 1. A core reset can cut a frame. The sink must drop
a frame that was still open (no ``out_last`` yet) when a beat with
``out_first`` arrives or when ``core_rst_sync_n`` falls. A reported frame is
a single beat with ``out_first`` and ``out_last`` set and ``out_metric`` =
0xFFFF.

``out_ready`` may toggle in any cycle. The block does not repeat or lose a
beat. Once ``out_valid`` is high, it and the beat hold until ``out_ready``
takes the beat, except in a core reset.

Software
--------

The driver loads masks with decoding disabled:

1. Write CTRL.ENABLE = 0.
2. Poll STATUS until IDLE = 1.
3. Write the mask words of both profiles.
4. Write CTRL.ENABLE = 1. An ERROR response means that a profile has more
   than U_max unfrozen positions (UMAX register), and decoding stays
   disabled.

After a fabric reset the mask loaded flags are clear, and the masks must be
loaded again before frames are decoded. Frames sent with an unloaded profile
are reported.

Scan
----

The block has ten scan chains, eight clocked by ``core_clk`` and two by
``hclk``, on ``scan_in[9:0]`` and ``scan_out[9:0]``. The scan flops are ASAP7
SDFH cells, whose output inverts, so a chain inverts every bit an odd number
of times depending on its length; the chain lengths and inversions are
delivered with the netlist. In shift mode the tester holds ``test_mode`` = 1
and ``scan_en`` = 1 and runs both clocks at 100 MHz. ``test_mode`` bypasses
the core reset synchronizer and opens every clock gate. In functional mode
both must be tied to 0.

Because ``test_mode`` opens the clock gates of the mask words too, they take
whatever the bus drives while it is high. After test mode the SoC must assert
``hresetn`` and load both profiles again, or PROFILE_COUNT and MASK_LOADED no
longer describe the mask bits.

The chains as stitched in the final layout are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0
     - ``core_clk``
     - 675
   * - 1 to 7
     - ``core_clk``
     - 676
   * - 8
     - ``hclk``
     - 595
   * - 9
     - ``hclk``
     - 596

A chain of n flops inverts when n is odd.

Power
-----

The block has one supply, VDD and VSS, with pins on M9. The SoC's grid must
connect to them above the block. Signals are routed on M1 to M7, so the SoC
may route over the block on M8 and M9 only where its own grid leaves room.

Views
-----

``make handoff`` writes the views of the frozen block to build/handoff/frozen
and those of the kit-update ECO to build/handoff/eco.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``itchen_pdec.gds``
     - layout with the standard cells merged; the SRAM macros have no layout
       in their views and stand as empty cells
   * - ``itchen_pdec.lef``
     - abstract with the pins and the occupied layers M1 to M7, supply pins
       on M9
   * - ``itchen_pdec.v``
     - final netlist without fill, tap and decap cells
   * - ``itchen_pdec_func.sdc``, ``itchen_pdec_shift.sdc``
     - the block's constraints of each mode
   * - ``itchen_pdec_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models in the functional mode, one corner each
   * - ``itchen_pdec_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics (the ECO's with the updated kit's rules)
   * - ``signoff.txt``
     - the sign-off verdict and its main figures

Each timing model is written in a session with only its own corner loaded,
since a model written with several corners takes the slow corner's delays.
The models are written from the functional SDC without its input driving
cell, so that the clock ports' arcs do not count a driver that the SoC
replaces with its own tree.

Pins and layers
~~~~~~~~~~~~~~~

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. The block routes its signals on M1 to M7; M8 and M9 carry its
power mesh, and VDD and VSS have 30 pin shapes each on M9.

Clock insertion and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean clock arrival at the registers, from the clock port, in the frozen
block's sign-off (run 60 in the run table):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 322.6 ps
     - 237.1 ps
     - 189.3 ps
   * - ``hclk``
     - 230.9 ps
     - 172.5 ps
     - 141.0 ps

The input budget of 0.5 ns and the output budget of 0.56 ns count from that
mean arrival. The registers on port paths lie within 22.5 ps of it (the
sign-off's port skew). The SoC balances its tree to the block's insertion
delay at its own corner.

Estimates
~~~~~~~~~

Two kinds of figure below rest on the SRAM macros' views rather than on
characterised data, and sign-off marks both as estimates. The macros have a
typical timing view only, used at every corner under a 10% derate, so the
slack of every path into or out of an SRAM, the macros' input hold among
them, is an estimate; the worst setup and hold paths quoted here do not
touch an SRAM. The macros' power is what their Liberty states, so the power
figure, 86% of which is the SRAMs' (66.8 of 77.7 mW in run 60), and the IR drop that follows from
it are estimates as well.

Supplies and IR drop
~~~~~~~~~~~~~~~~~~~~

One supply, VDD and VSS. The frozen block's static drop with ideal supplies
at its M9 pins is 2.42% on VDD (17.0 mV) and 1.36% on VSS (9.6 mV), both at
their worst at path 0's LLR bank (sched/path[0].unit/bank/macro), for 77.7 mW
of power in the bench's workload (66.8 mW of it in the SRAMs), both
estimates. The SoC's
grid adds its own drop above the pins.

Frozen and ECO views
~~~~~~~~~~~~~~~~~~~~

The two sets of views share the ports, pins, pin order, outline, supply pins
and clock tree (sign-off's frozen check on the ECO database passes), so one
floorplan serves both. They differ in:

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen (run 60)
     - Kit-update ECO (run 62)
   * - Kit
     - the installed ASAP7 kit
     - the updated kit: 151 banned cells, M1 to M4 capacitance 10% higher
       in the SPEF
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Netlist
     - 86,084 placed cells
     - 87,689 placed cells; 1,780 banned instances replaced, 99.69% of the
       frozen cells at their frozen place
   * - Setup, func, SS
     - +11.5 ps
     - +13.5 ps
   * - Hold, func and shift, FF
     - +8.4 ps
     - +9.8 ps
   * - Output setup at SS, shift mode
     - +1,514 ps
     - +1,506 ps
   * - Port skew at SS
     - 22.5 ps
     - 22.9 ps
   * - Power, IR drop on VDD
     - 77.7 mW, 2.42% (estimates)
     - 77.9 mW, 2.42% (estimates)

The ECO keeps the tree's cells, so the insertion delays above hold for both
within 4.7 ps (the kit ECO's core_clk mean is 327.3 ps at SS, 240.3 ps at TT
and 191.7 ps at FF, with the updated rules).
