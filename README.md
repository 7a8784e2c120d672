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

The picture shows the release 1.1 block (run 59): the ten macros in grey,
the standard cells coloured by unit (input stage orange, PE arrays 0 to 3
blue and 4 to 7 cyan, partial sums magenta, sequencer and crossbar grey,
metrics and sort green, traceback yellow, registers violet) and the signal
pins in red. Its routed layout is in runs/routed_layout.png.

**Release 1.1: both databases say SIGNOFF PASS, and every own check
passes.** The release run (runs 58 to 65 in runs/13_release_1_1.rst) was a
single `make signoff` from an empty build folder. It started on commit
2e7669d and ran for 3 hours 9 minutes. Its clone was fast-forwarded to
e3fbe38 during detailed routing, a commit that adds tests and documents and
leaves every stage key as it was. The frozen block's sign-off (run 60) and
the kit-update ECO's (run 62) said SIGNOFF PASS, with the lock not
applicable in that clone. `signoff run --release`
says SIGNOFF PASS on both, with the lock compared: the frozen block in run 64
(29 checks passed) and the kit ECO in run 65 (30 checks passed).

| Target | Specification | Frozen block (runs 59, 60) | Kit-update ECO (runs 61, 62) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (run 60) | SIGNOFF PASS, 28 checks passed (run 62) |
| Core clock | 800 MHz at SS, 5% OCV | func setup SS +11.5 ps; registers TT +282.8 ps, FF +406.3 ps; desc_ready TT +136.5 ps, FF +183.6 ps | func setup SS +13.5 ps; registers TT +287.6 ps, FF +411.0 ps; desc_ready TT +137.3 ps, FF +186.3 ps |
| Hold | met at FF and SS | func and shift SS +21.4 ps, TT +20.4 ps, FF +8.4 ps | func and shift SS +31.7 ps, TT +21.3 ps, FF +9.8 ps |
| Shift mode | 100 MHz | setup +1,514 ps at SS (outputs), +4,955 ps (registers) | setup +1,506 ps at SS (outputs), +4,938 ps (registers) |
| Slew and capacitance | Liberty limits (320 ps, 23.04 fF) | none over; worst 317.6 ps (FF), 18.2 fF (FF) | none over; worst 301.1 ps (SS), 18.4 fF (FF) |
| Decode time, N = 512 | at most 2,400 cycles | 2,400 on the worst mask at U_max | 2,400 |
| Testbench | self-checking, bit-exact with the model | 16 of 16 bench items (twelve runs); gatesim passes from every start | the same on the ECO netlist |
| Coverage | 90% of lines and branches | 100% of lines and branches, one exclusion with its reason | the same |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (90%), 16 of 20 (80%) | the same |
| Equivalence | final netlist against synthesis and RTL | equiv and rtl pass | equiv and rtl pass |
| Routing | M1 to M7, supplies on M8 and M9 | 0 router violations, 652,188 um of wire | 0 router violations, 655,827 um of wire |
| DRC, LVS | clean | 0 markers outside the stock rules (66 of 330 windows), LVS passes | the same |
| Power (estimate) | from the bench's workload | 77.7 mW at TT, 66.8 mW of it the SRAMs' stated power | 77.9 mW at TT, 66.8 mW of it the SRAMs' stated power |
| Static IR drop (estimate) | at most 3% per rail | VDD 2.42%, VSS 1.36% | VDD 2.42%, VSS 1.36% |
| Outline | 1.5:1, die at most 30,500 um2 | die 213.84 x 142.56 um (30,485 um2), core 207.36 x 138.24 um | same outline |
| Starting utilization | 48% | 48.2% with synthesis's buffers counted, 45.9% for the placed cells and macros alone | - |
| SLVT share | at most 32% of cells | 2.1% (1,826 of 86,084), own check | 1.9% (1,680 of 87,689), own check |
| Placed cells | plan 90,000 (first estimate 50,000) | 86,084 (0.96 of the plan; own check, 81,000 to 99,000) | 87,689 (0.97 of the plan) |
| Clock skew | registers within 60 ps, SRAM pins within 50 ps of their mean | 47.3 ps and 29.7 ps, own check; sign-off's skew figure 47.3 ps, port skew 22.5 ps | 49.3 ps and 29.9 ps, own check; sign-off's skew figure 49.3 ps, port skew 22.9 ps |
| Scan | ten chains, eight on core_clk and two on hclk | 6,599 flops in ten chains, each flushed on the ECO netlist | registers keep their masters; chains not flushed separately |
| Reset | no control output unknown after reset | met in a four-state Icarus run | RTL as frozen |
| Kit ECO: banned cells left | none | - | 0 of 87,689 standard cells (1,780 replaced), eco/check_eco.py |
| Kit ECO: cells kept in place | at least 95% | - | 99.69% (85,819 of 86,084; 265 moved, 0 removed), eco/check_eco.py; sign-off's goal on its own counts: 0.31% moved or removed (at most 5%) |

Figures are sign-off's (runs 60 and 62, runs/signoff.csv) unless an own check
is named. The kit-update column is the ECO's sign-off with the updated
extraction rules (signoff/itchen_pdec_eco.toml) and our own ECO checks
(eco/check_eco.py, scripts/check_clocks.tcl). At TT and FF the output budget
of desc_ready binds before any register path. Power and IR drop are
estimates, as sign-off notes: the SRAMs' power is only what their Liberty
states. The slack of a path into or out of an SRAM is an estimate too, since
their timing views are typical only (derated by 10% at every corner). The
worst hold path at FF ends at the commit memory's ren_in pin on both
databases (+8.4 and +9.8 ps), and the worst setup paths at SS touch no SRAM.

`PES_PER_PATH` is 4 because it is the only value that meets the 2,400-cycle
bound. At 2 the tree alone costs 2,368 cycles, while the PEs are only about an
eighth of the cells. The requirements' first estimate was 50,000 placed
cells. Synthesis gives 83,253 cells by sign-off's count, and the specification's Size section
derives the plan of 90,000 from it unit by unit. Our own cell-count check
holds the placed count to that plan within 10%, either way.

### Open items

- signoff/pending is empty: nothing that the command or our own checks
  measure is open on release 1.1.
- The bench is at sign-off's limit of twelve runs, so a new test must extend
  an existing run.
- The surviving mutants and the reasons no test at the ports reaches them are
  in runs/08_mutant_survivors.rst.

## Release 1.1

This note marks release 1.1. Its layout is the release run on 2e7669d and
e3fbe38 above. It changes three things in the RTL of release 1.0,
each a fault at the ports (R20 to R22 in the design review):

- a fully unfrozen sub-code (U_s = 64) now gets its CRC check;
- a decoded frame waiting for the traceback is handed over while the next
  frame's first commit is held, so a slow sink no longer stops the block;
- the register file starts an idle round trip only when none is open, so a
  core reset no longer clears STATUS.IDLE.

The block was laid out again from that RTL by the flow, and the kit-update
ECO was run on the result. No functional ECO or metal-change patch was
needed. Since release 1.0, the clock tree's leaf window is 20 ps, each
ECO ends with a closing round of Vt swaps on its own extraction, the ECOs
route the nets that touch a pin's M2 shape afresh, and A2O1A1I and O2A1O1I
are banned as well. Both ECOs routed at their first attempt in this run.

## Release 1.0

Release 1.0 was started from an empty build folder on commit 7138d03
(synthesis to detailed routing) and went on with the ECO scripts of commit
4a2ed34 and the kit-ECO round of commit 8930d08 (runs 41 to 49 in
runs/11_release.rst). Its frozen block said SIGNOFF PASS (run 45) and its
kit-update ECO SIGNOFF OPEN, setup at SS short by 3.4 ps (run 49).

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
beside the release build on 14 threads (7138d03), and 9 minutes alone with
an empty HOME (413fdbb).

The whole block is built and judged by:

    make signoff

It runs every flow stage that is not up to date (synthesis, floorplan, power
grid, placement with scan, repair, clock trees, global and detailed routing,
the timing ECO on the extracted parasitics, GDS) on 14 threads, writes the
hand-off views (SPEF and a timing model at SS, TT and FF, abstract LEF,
netlist and SDC, in build/flow/views), then runs the whole `signoff run` of
the frozen block (6 jobs, with `--record`, which writes runs/signoff.csv)
beside the kit-update ECO (8 threads), then the ECO's own sign-off (8 jobs)
beside its views (6 threads), the hand-off and our own checks
(scripts/own_checks.py). Thread counts are pinned in the Makefile, since the
router repeats a result exactly only at a fixed count. Each ECO ends with a
closing round of Vt swaps on the extraction of its routed result, and is
followed by our clock check on that database (build/flow/logs/9_eco_clocks.log
and build/kit/logs/kit_eco_clocks.log). Our own checks cover what the command
does not measure: the floorplan and outline, the Vt mix, the cell count (within
10% of the plan either way), clock skew and insertion on both databases, a
scan flush through every chain of the final netlist and the four-state reset
run. Their misses stand in signoff/pending as `own_` rows.
`python3 scripts/stage_times.py` lists the stage times of a build from its
logs.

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
kept in place, and the clock check on the ECO database).

Each stage is keyed on the content of its scripts and inputs, so editing a
script reruns that stage and the ones after it. `make synth`, `floorplan`,
`pdn`, `place`, `repair`, `cts`, `route`, `droute`, `eco`, `gds`, `views` and
`pictures` run the flow up to that point. `make cases` rewrites tests/cases/.
