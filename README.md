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

The picture shows the signed-off block (run 43): the ten macros in grey, the
standard cells coloured by unit (input stage orange, PE arrays 0 to 3 blue
and 4 to 7 cyan, partial sums magenta, sequencer and crossbar grey, metrics
and sort green, traceback yellow, registers violet) and the signal pins in
red. Its routed layout is in runs/routed_layout.png.

**The frozen block is signed off by the command; one own check and the
kit-update ECO are open.** `make signoff` from an empty build folder (the
release run: commit 7138d03 for synthesis to detailed routing, commit
4a2ed34 for the ECO on; runs 41 to 49 in runs/11_release.rst) built the
block to GDS, and `signoff run signoff/itchen_pdec.toml` on its ECO database
said SIGNOFF PASS (run 45, with the pending list of commit 1cf9e20; the
first sign-off in that run, run 44, failed only on five stale pending rows),
and `signoff run --release` on it passes too. Our own clock check reads the
core_clk register spread at 60.1 ps against 60 ps, which stays open. The
kit-update ECO holds every target but setup at SS, which it misses by
3.4 ps (run 49, SIGNOFF OPEN).

| Target | Specification | Frozen block (runs 43 to 45) | Kit-update ECO |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (run 45) | SIGNOFF OPEN, 28 checks passed, setup at SS open (run 49) |
| Core clock | 800 MHz at SS, 5% OCV | func setup SS +29.6 ps, TT +293.2 ps, FF +421.0 ps | func setup SS -3.4 ps (2 of 14,068 endpoints, open), TT +280.2 ps, FF +397.9 ps |
| Hold | met at FF and SS | func and shift SS +15.2 ps, TT +15.8 ps, FF +10.0 ps | func and shift SS +14.4 ps, TT +15.9 ps, FF +10.1 ps |
| Shift mode | 100 MHz | setup +1,516 ps at SS (outputs), +4,993 ps (registers) | setup +1,494 ps at SS (outputs) |
| Slew and capacitance | Liberty limits (320 ps, 23.04 fF) | none over; worst 287.5 ps (SS), 18.5 fF (FF) | none over; worst 285.8 ps (FF), 17.0 fF (FF) |
| Decode time, N = 512 | at most 2,400 cycles | 2,400 on the worst mask at U_max | as frozen (RTL unchanged) |
| Testbench | self-checking, bit-exact with the model | 15 of 15 bench items; gatesim passes on both netlists from every start | bench as frozen; gatesim passes on the ECO netlist |
| Coverage | 90% of lines and branches | 100% of lines and branches, one exclusion with its reason | as frozen |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (90%), 16 of 20 (80%) | as frozen |
| Equivalence | final netlist against synthesis and RTL | equiv and rtl pass | equiv and rtl pass |
| Routing | M1 to M7, supplies on M8 and M9 | 0 router violations, 667,935 um of wire | 0 router violations, 672,176 um of wire |
| DRC, LVS | clean | 0 markers outside the stock rules (66 of 330 windows), LVS passes | 0 markers outside the stock rules, LVS passes |
| Power | from the bench's workload | 77.7 mW | 78.0 mW |
| Static IR drop | at most 3% per rail | VDD 2.43%, VSS 1.36% | VDD 2.43%, VSS 1.37% |
| Outline | 1.5:1, die at most 30,500 um2 | die 213.84 x 142.56 um (30,485 um2), core 207.36 x 138.24 um | same outline |
| Starting utilization | 48% | 48.4% with ABC's buffers counted, 46.1% for the placed cells alone (CI at 088aea9) | - |
| SLVT share | at most 32% of cells | 2.8% (2,436 of 86,625) | 2.5% (2,255 of 88,539) |
| Placed cells | plan 90,000 (first estimate 50,000) | 86,625 (0.96 of the plan) | 88,539 |
| Clock skew | registers within 60 ps, SRAM pins within 50 ps of their mean | 60.1 ps (open) and 32.9 ps, own check on the ECO database (59.4 ps before the ECO, run 41); sign-off's skew figure 60.1 ps, port skew 23.8 ps | tree unchanged (sign-off's frozen check); sign-off's skew figure 60.6 ps, port skew 23.9 ps |
| Scan | ten chains, eight on core_clk and two on hclk | 6,598 flops in ten chains, each flushed on the ECO netlist | flops and chains unchanged (no flop added or removed) |
| Reset | no control output unknown after reset | met in a four-state Icarus run | as frozen |
| Kit ECO: banned cells left | none | - | 0 of 88,539 standard cells (2,016 replaced) |
| Kit ECO: cells kept in place | at least 95% | - | 99.69% (86,356 of 86,625; 269 moved, 0 removed) |

Figures of the frozen column are sign-off's (run 45, runs/signoff.csv) unless
an own check is named. The kit-update column is the ECO's sign-off with the
updated extraction rules (signoff/itchen_pdec_eco.toml) and our own ECO
checks (eco/check_eco.py).

`PES_PER_PATH` is 4 because it is the only value that meets the 2,400-cycle
bound. At 2 the tree alone costs 2,368 cycles, while the PEs are only about an
eighth of the cells. The requirements' first estimate was 50,000 placed
cells. Synthesis gives 83,977 cells, and the specification's Size section
derives the plan of 90,000 from it unit by unit. Our own cell-count check
holds the placed count to that plan within 10%.

### Open items

- The kit-update ECO misses setup at SS by 3.4 ps on two endpoints
  (run 49); hold, slew, capacitance, IR, DRC, LVS and the frozen edge pass,
  no banned cell is left and 99.69% of the frozen cells stay in place. The
  kit update costs 16.4 ps of the frozen block's +29.6 ps, the rebuilt gates
  the rest, and the ECO's setup rounds read the last path met on the re-read
  wires while the routed result misses again.
- core_clk register spread: 60.1 ps against 60 ps on the frozen ECO database
  (our own check; 59.4 ps before the ECO). Sign-off's clock checks pass.
- The surviving mutants and the reasons no test at the ports reaches them are
  in runs/08_mutant_survivors.rst.

## Release 1.0

This note marks release 1.0; the release run was started from an empty build
folder in one session on commit 7138d03 (synthesis to detailed routing) and
went on with the ECO scripts of commit 4a2ed34 and the kit-ECO round of
commit 8930d08 (runs 41 to 49 in runs/11_release.rst).

- **Holds:** the RTL and model, the testbench and cases, constraints for
  the func and shift modes, the flow from synthesis through the timing ECO to
  GDS, the kit update and its ECO, the sign-off configurations of both
  databases, and `make handoff`, which builds for each database the GDS,
  netlist, SDC of each mode, abstract LEF, Liberty models and SPEF at SS, TT
  and FF, and a summary of its verdict (build/handoff/frozen and
  build/handoff/eco; see doc/integration.rst).
- **Frozen block:** SIGNOFF PASS (run 45), and `signoff run --release`
  passes on it. Our own checks: OWN OPEN, the core_clk register spread at
  60.1 ps against 60 ps.
- **Kit-update ECO:** SIGNOFF OPEN (run 49), setup at SS short by 3.4 ps on
  two endpoints; its own checks: no banned cell left and 99.69% of the cells
  in place pass, and "every target holds" fails on that setup item. Since an
  item is open, `signoff run --release` was not run on this configuration.
- **Open:** the two items above, listed in signoff/pending with their
  figures.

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
the outline's goal needs the layout. CI took 20 minutes on 6 threads and 22
on 4, 34 minutes niced beside routing runs (38ed3c5), and 9 minutes niced
beside the release build on 14 threads (7138d03).

The whole block is built and judged by:

    make signoff

It runs every flow stage that is not up to date (synthesis, floorplan, power
grid, placement with scan, repair, clock trees, global and detailed routing,
the timing ECO on the extracted parasitics, GDS) on 14 threads, writes the
hand-off views (SPEF and a timing model at SS, TT and FF, abstract LEF,
netlist and SDC, in build/flow/views), then runs the whole `signoff run` of
the frozen block (6 jobs, with `--record`, which writes runs/signoff.csv)
beside the kit-update ECO (8 threads), the ECO's own sign-off, the hand-off
and our own checks (scripts/own_checks.py). Thread counts are pinned in the
Makefile, since the router repeats a result exactly only at a fixed count. Our own checks cover what the command does not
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
copies build/flow/9_eco.odb and runs eco/kit_eco.tcl on it, with a second
round (`make kit-round2`) when the first one's extraction still misses, and `make
kit-signoff` runs `signoff run signoff/itchen_pdec_eco.toml` and the ECO's own
checks (no banned instance left, every target held, at least 95% of the cells
kept in place).

Each stage is keyed on the content of its scripts and inputs, so editing a
script reruns that stage and the ones after it. `make synth`, `floorplan`,
`pdn`, `place`, `repair`, `cts`, `route`, `droute`, `eco`, `gds`, `views` and
`pictures` run the flow up to that point. `make cases` rewrites tests/cases/.
