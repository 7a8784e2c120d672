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

The picture shows the block signed off in release 1.0 (run 43): the ten
macros in grey, the standard cells coloured by unit (input stage orange, PE
arrays 0 to 3 blue and 4 to 7 cyan, partial sums magenta, sequencer and
crossbar grey, metrics and sort green, traceback yellow, registers violet)
and the signal pins in red. The routed layout of the latest build's timing
ECO database (run 51) is in runs/routed_layout.png.

**Both databases are signed off by the command in the latest build, and
every own check passes; that build is a development build, not yet the
release run of release 1.1.** The build (runs 50 to 54 in
runs/12_closing_rounds.rst) began from an empty build folder on commit
d0965b4: `make repair` and `make droute`, then `make signoff`. The kit ECO's
route read flow/eco_route.py as changed after `make signoff` had started (a
check that takes out, before the first attempt, the routed nets that the
router cannot keep; commits 08a9ec3 and after), and the kit ECO's views and
sign-off were run by hand after the stopped `make signoff` had begun to
build the kit ECO again for those changed scripts. The frozen block's
sign-off (run 52) said SIGNOFF PASS; the kit-update ECO's sign-off (run 54)
said SIGNOFF PASS after its pending list was emptied (run 55; run 54 failed only on the stale pending row of release 1.0). `signoff run --release` passes on both: the frozen block (run 56, 29 checks passed) and the kit ECO (run 57, 30 checks passed).

| Target | Specification | Frozen block (runs 51, 52) | Kit-update ECO (runs 53, 54) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (run 52) | SIGNOFF PASS, 29 checks passed (run 55) |
| Core clock | 800 MHz at SS, 5% OCV | func setup SS +22.2 ps, TT +283.5 ps, FF +407.4 ps | func setup SS +19.3 ps, TT +261.7 ps, FF +380.4 ps |
| Hold | met at FF and SS | func and shift SS +21.6 ps, TT +16.8 ps, FF +10.2 ps | func and shift SS +22.1 ps, TT +20.2 ps, FF +10.0 ps |
| Shift mode | 100 MHz | setup +1,509 ps at SS (outputs), +4,990 ps (registers) | setup +1,483 ps at SS (outputs), +4,977 ps (registers) |
| Slew and capacitance | Liberty limits (320 ps, 23.04 fF) | none over; worst 295.7 ps (SS), 19.5 fF (FF) | none over; worst 305.1 ps (SS), 20.5 fF (FF) |
| Decode time, N = 512 | at most 2,400 cycles | 2,400 on the worst mask at U_max | as frozen (RTL unchanged) |
| Testbench | self-checking, bit-exact with the model | 15 of 15 bench items; gatesim passes on both netlists from every start | bench as frozen; gatesim passes on the ECO netlist |
| Coverage | 90% of lines and branches | 100% of lines and branches, one exclusion with its reason | as frozen |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (90%), 16 of 20 (80%) | as frozen |
| Equivalence | final netlist against synthesis and RTL | equiv and rtl pass | equiv and rtl pass |
| Routing | M1 to M7, supplies on M8 and M9 | 0 router violations, 667,533 um of wire | 0 router violations, 671,224 um of wire |
| DRC, LVS | clean | 0 markers outside the stock rules (66 of 330 windows), LVS passes | 0 markers outside the stock rules (66 of 330 windows), LVS passes |
| Power (estimate) | from the bench's workload | 77.8 mW at TT, 66.8 mW of it the SRAMs' stated power | 78.0 mW at TT, 66.8 mW of it the SRAMs' stated power |
| Static IR drop (estimate) | at most 3% per rail | VDD 2.43%, VSS 1.36% | VDD 2.43%, VSS 1.37% |
| Outline | 1.5:1, die at most 30,500 um2 | die 213.84 x 142.56 um (30,485 um2), core 207.36 x 138.24 um | same outline |
| Starting utilization | 48% | 48.4% with ABC's buffers counted, 46.1% for the placed cells alone (CI at 088aea9) | - |
| SLVT share | at most 32% of cells | 2.8% (2,453 of 86,593), own check | 2.4% (2,155 of 88,133), from the closing round's count |
| Placed cells | plan 90,000 (first estimate 50,000) | 86,593 (0.96 of the plan; own check, 81,000 to 99,000) | 88,133 |
| Clock skew | registers within 60 ps, SRAM pins within 50 ps of their mean | 53.1 ps and 29.3 ps, own check on the ECO database (52.9 ps routed, before the ECO); sign-off's skew figure 53.1 ps, port skew 26.0 ps | 54.3 ps and 29.5 ps, own check on the kit ECO database; sign-off's skew figure 54.3 ps, port skew 26.7 ps |
| Scan | ten chains, eight on core_clk and two on hclk | 6,598 flops in ten chains, each flushed on the ECO netlist | flops and chains unchanged (registers keep their masters) |
| Reset | no control output unknown after reset | met in a four-state Icarus run | as frozen |
| Kit ECO: banned cells left | none | - | 0 of 88,133 standard cells (2,011 replaced), eco/check_eco.py |
| Kit ECO: cells kept in place | at least 95% | - | 99.72% (86,350 of 86,593; 243 moved, 0 removed), eco/check_eco.py; sign-off's goal on its own counts: 0.28% moved or removed (at most 5%) |

Figures of the frozen column are sign-off's (run 52, runs/signoff.csv) unless
an own check is named. The kit-update column is the ECO's sign-off with the
updated extraction rules (run 54, signoff/itchen_pdec_eco.toml) and our own
ECO checks (eco/check_eco.py, scripts/check_clocks.tcl). Power and IR drop
are estimates, as sign-off notes: the SRAMs' power is only what their
Liberty states. The slack of a path into or out of an SRAM is an estimate
too, since their timing views are typical only (derated by 10% at every
corner); the worst setup and hold paths in the table touch no SRAM.

`PES_PER_PATH` is 4 because it is the only value that meets the 2,400-cycle
bound. At 2 the tree alone costs 2,368 cycles, while the PEs are only about an
eighth of the cells. The requirements' first estimate was 50,000 placed
cells. Synthesis gives 83,977 cells, and the specification's Size section
derives the plan of 90,000 from it unit by unit. Our own cell-count check
holds the placed count to that plan within 10%, either way.

### What changed since release 1.0

- The leaf balancing's window is 20 ps (30 before): the routed tree reads
  52.9 ps, and both ECOs end within 60 ps (53.1 and 54.3 ps). The ECOs keep
  every register's master.
- The setup rounds estimate every changed net when they read the extracted
  wires again, and a round that ends worse than the best is taken back. The
  state that went to routing read +23.73 ps in the timing ECO and the routed
  result +22.20 ps; in the kit ECO's first round one rerouted net (70 loads,
  7.4 kohm to its farthest load against 4.0 kohm before) took the routed
  result to -29.97 ps while the re-read said +21.04 ps.
- Each ECO ends with a closing round of Vt swaps on its own extraction, which
  moves no wire: it took the kit ECO's first round from -29.97 to +11.86 ps
  with five swaps.
- DRT-1231: the failing pins all have an M2 shape (the scan flops' D, SI and
  SE), joined by a kept wire away from their access points. The ECO now
  routes every net that touches such a shape afresh; the kit ECO's second
  round routed so at its first attempt.
- The kit update bans A2O1A1I and O2A1O1I as well (151 cells); the kit ECO's
  sign-off has a goal on the cells that its [frozen] comparison counts as
  moved or removed; the kit ECO's views run beside its sign-off.

### Open items

- Release 1.1 needs its release run: one uninterrupted `make signoff` from
  an empty build folder on the final commit. The build above was started in
  three commands and its kit ECO ran scripts that changed while it ran.
- flow/reroute_nets.py (the nets that touch a pin's M2 shape are routed
  afresh) has run in the kit ECO's second round only; in the timing ECO it
  has run as a trial route alone (first attempt, 5.2 ps less setup than the
  route that kept those wires).
- signoff/pending is empty: nothing that the command or our own checks
  measure is open on this build.
- The surviving mutants and the reasons no test at the ports reaches them are
  in runs/08_mutant_survivors.rst.

## Release 1.0

This note marks release 1.0; the release run was started from an empty build
folder in one session on commit 7138d03 (synthesis to detailed routing) and
went on with the ECO scripts of commit 4a2ed34 and the kit-ECO round of
commit 8930d08 (runs 41 to 49 in runs/11_release.rst). Its frozen block said
SIGNOFF PASS (run 45) and its kit-update ECO SIGNOFF OPEN, setup at SS short
by 3.4 ps (run 49); our own clock check read the core_clk spread at 60.1 ps
against 60 ps. Both items are closed in the development build above; release
1.1 waits for one uninterrupted `make signoff` on its commit.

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
