# Itchen-PDEC

Itchen-PDEC is a list successive-cancellation polar decoder for codewords of
128, 256 and 512 bits, hardened flat in ASAP7 at 800 MHz. It keeps eight paths
with four min-sum processing elements each, prunes the list with a 6-bit CRC
at the end of every 64-bit sub-code, and is configured over AHB-Lite. The
design has six units around ten SRAM macros: eight LLR banks, a commit memory
and a channel buffer.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
design review in [doc/design_review.rst](doc/design_review.rst).

## Status

![Units and macros](runs/units.png)

The picture shows the block after global routing (run 30): the ten macros in
grey, the standard cells coloured by unit (input stage orange, PE arrays 0 to
3 blue and 4 to 7 cyan, partial sums magenta, sequencer and crossbar grey,
metrics and sort green, traceback yellow, registers violet) and the signal
pins in red. The routed layout of the first full pass is in
runs/routed_layout.png.

The block is not signed off. The RTL is frozen (see the specification's RTL
freeze section), apart from one change after a gate-level finding (R19 in the
design review). The flow was run again from synthesis (run 38), with RTL
registers kept one to one and the commit memory idle in reset. The sign-off
run on that routed block before the ECO (run 39, on the scripts of commit
5feb664) said SIGNOFF FAIL: setup at SS (-76.0 ps) and slew at TT and FF
fail, while rtl, gatesim, shift-mode hold and SS slew now pass and failed
only on their stale pending rows, which are removed. The ECO stage on that
block (run 40) routed clean, and its own extraction reads -26.3 ps of setup
at SS, but no sign-off run has judged the ECO database. signoff/pending lists
every open item, and runs/10_eco_round.rst records runs 36 to 40.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL before the ECO: 25 checks pass; slack and electrical fail (gatesim and rtl fail only on stale pending rows) | `signoff run -D final=8_final`, run 39 |
| Core clock | 800 MHz at SS, 5% OCV | func setup SS -76.0 ps (144 endpoints, TNS -3.39 ns), TT +139.6 ps, FF +185.0 ps (open); after the ECO -26.3 ps at SS by the flow's own extraction, not judged by sign-off | sign-off slack, run 39; ECO stage, run 40 |
| Hold | met at FF and SS | func and shift SS +19.2 ps, TT +13.8 ps, FF +6.5 ps | sign-off slack, run 39 |
| Shift mode | 100 MHz | setup +1,516 ps at SS | sign-off slack, run 39 |
| Slew and capacitance | Liberty limits | none over at SS; 21 pins over 320 ps at TT and 50 at FF (worst 344 ps) (open); no capacitance miss | sign-off electrical, run 39 |
| Decode time, N = 512 | at most 2,400 cycles | 2,400 on the worst mask at U_max | sign-off bench and goals, run 39 |
| Testbench | self-checking, bit-exact with the model | 15 of 15 bench items pass on the RTL; gate level: every run passes on both netlists from every start | sign-off bench and gatesim, run 39 |
| Coverage | 90% of lines and branches | 100% of lines and branches, one exclusion with its reason | sign-off coverage, run 39 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (90%), 16 of 20 (80%) | sign-off mutants, run 39 |
| Equivalence | final netlist against synthesis and RTL | equiv passes; rtl proves every register and macro input | sign-off equiv and rtl, run 39 |
| Routing | M1 to M7, supplies on M8 and M9 | 0 overflow, 0 router violations after seven iterations, 665,884 um of wire | runs 38 and 39 |
| DRC, LVS | clean | 0 markers outside the stock rules, LVS passes | sign-off drc and lvs, run 39 |
| Power | from the bench's workload | 77.6 mW | sign-off power, run 39 |
| Static IR drop | at most 3% per rail | VDD 2.43% | sign-off ir, run 39 |
| Outline | 1.5:1, die at most 30,500 um2 | die 213.84 x 142.56 um (30,485 um2), core 207.36 x 138.24 um | sign-off goals, run 39 |
| Starting utilization | 48% | 48.4% with ABC's buffers counted, 46.1% for the placed cells alone | scripts/check_floorplan.py, CI at 088aea9 |
| SLVT share | at most 32% of cells | 1.3% on run 16; not yet measured on the present flow | scripts/check_layout.py |
| Placed cells | plan 90,000 (first estimate 50,000) | 86,379 | sign-off, run 39 |
| Clock skew | registers within 60 ps, SRAM pins within 50 ps of their mean | 62.5 and 51.9 ps with extracted wires before the ECO, which puts four tree buffers back to LVT (open); 103.5 and 62.3 ps in run 16 | scripts/check_clocks.tcl, run 32 |
| Scan | ten chains, eight on core_clk and two on hclk | 6,598 of 6,598 scan flops on a chain, each chain flushed on the placed netlist | scripts/scan_flush.py in CI at 38ed3c5 |
| Reset | no control output unknown after reset | met in a four-state Icarus run | scripts/x_reset.py, CI at 088aea9 |

`PES_PER_PATH` is 4 because it is the only value that meets the 2,400-cycle
bound. At 2 the tree alone costs 2,368 cycles, while the PEs are only about an
eighth of the cells. The requirements' first estimate was 50,000 placed
cells. Synthesis gives 83,977 cells, and the specification's Size section
derives the plan of 90,000 from it unit by unit. Our own cell-count check
holds the placed count to that plan within 10%.

### Open items

- Setup at SS: -76.0 ps before the ECO (run 39). The ECO's repair judges the
  nets it touches by a placement estimate that reads these paths about 36 ps
  optimistic, now scaled by 1.3; its result (run 40) reads -26.3 ps on its
  own extraction and waits for a sign-off run.
- Slew at TT and FF: 21 and 50 pins over 320 ps in run 39; the ECO's
  extraction reads 28 at FF after run 40.
- The clock spread and SRAM offsets (62.5 and 51.9 ps on run 32) have not
  been measured on runs 38 to 40.
- The setup margin for the kit update (22.3 ps at SS on run 16) is not there.
- The kit-update ECO has not finished on a routed database: on run 37's
  block it replaced 1,896 banned instances, but its routing of 7,552 nets had
  not ended when the session stopped. Its sign-off configuration and the
  hand-off views of both databases (make handoff) have not been built.
- The surviving mutants and the reasons no test at the ports reaches them are
  in runs/08_mutant_survivors.rst.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds the behavioural models of the three SRAM macros, which are simulation-only |
| model/ | the bit-exact reference model, its self-checks and the case generator |
| tests/cases/ | test cases written by model/make_cases.py |
| tb/ | the self-checking top-level testbench |
| constraints/ | one SDC per mode (func, shift) |
| flow/ | synthesis settings and the OpenROAD stages |
| eco/ | the kit update, its ECO on the frozen database, the ECO's own checks and its make targets |
| scripts/ | checks of our own for what the sign-off command does not measure |
| signoff/ | the sign-off configurations of the frozen block and of the kit-update ECO, the locked limits and the list of open items |
| runs/ | the run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (in
`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and
Python 3.11 with pytest.

## Running

The test command, which CI runs, is:

    make ci

It runs the model's self-checks, checks that the committed cases are what the
model writes, runs `signoff run signoff/itchen_pdec.toml --only
lock,design,bench,coverage,mutants`, runs the four-state reset check in
Icarus, takes the flow through global placement, runs `signoff run --early`
on the placed database and holds it to the floorplan targets with
scripts/check_floorplan.py. The goals are judged only by the whole run, since
the outline's goal needs the layout. CI took 20 minutes on 6 threads and 22 on 4, and 34 minutes niced beside the routing runs (38ed3c5).

The whole block is built and judged by:

    make signoff

It runs every flow stage that is not up to date (synthesis, floorplan, power
grid, placement with scan, repair, clock trees, global and detailed routing,
the timing ECO on the extracted parasitics, GDS), writes the hand-off views
(SPEF and a timing model at SS, TT and FF, abstract LEF, netlist and SDC, in
build/flow/views), then runs the whole `signoff run` and our own checks
(scripts/own_checks.py). Our own checks cover what the command does not
measure: the floorplan and outline, the Vt mix, the cell count, clock skew
and insertion, a scan flush through every chain of the final netlist and the
four-state reset run. Their misses stand in signoff/pending as `own_` rows.

`make handoff` gathers the GDS, netlist, SDC of each mode, abstract LEF,
timing models and SPEF at SS, TT and FF, and a summary of the sign-off
verdict, for the frozen block in build/handoff/frozen and for the kit-update
ECO in build/handoff/eco. `make signoff` also runs the kit ECO, its sign-off
and the hand-off, and fails at the end if any step failed.

The kit update is carried through by an ECO on the frozen database. `make kit`
writes the updated kit's run-time files under build/kit (the banned cells and
the extraction rules with M1 to M4 capacitance raised by 10%), `make kit-eco`
copies build/flow/9_eco.odb and runs eco/kit_eco.tcl on it, and `make
kit-signoff` runs `signoff run signoff/itchen_pdec_eco.toml` and the ECO's own
checks (no banned instance left, every target held, at least 95% of the cells
kept in place).

Each stage is keyed on the content of its scripts and inputs, so editing a
script reruns that stage and the ones after it. `make synth`, `floorplan`,
`pdn`, `place`, `repair`, `cts`, `route`, `droute`, `eco`, `gds`, `views` and
`pictures` run the flow up to that point. `make cases` rewrites tests/cases/.
