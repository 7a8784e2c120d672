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

![Placed layout](runs/placed_layout.png)

The block is not signed off. The trial netlist is placed and meets its
placed timing. Clock trees, routing and the full sign-off run are still to
come. The figures below name the run or check that measured them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 800 MHz at SS, 5% OCV | core_clk WNS -2.7 ps, TNS -9.0 ps after placement and repair (ideal clocks) | flow run 10 in runs/runs.csv |
| Fabric clock | 400 MHz | hclk met, no failing endpoint | flow run 10 |
| Decode time, N = 512 | at most 2,400 cycles | 2,400 on the worst mask at U_max (bench_cycles_n512) | `signoff run --only lock,design,bench,goals`: PASS |
| U_max | at least 256 | 328 | `python3 model/pdec_model.py --umax` |
| Testbench | self-checking, bit-exact with the model | 9 runs, 13 of 13 bench items pass | same signoff run |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | `signoff run --only mutants`: PASS |
| Placed cells | about 50,000 | 89,829 with taps, ties and buffers, at `PES_PER_PATH` = 4 (open) | flow run 10 |
| Utilization at placement | 48% | 48.2% | scripts/check_floorplan.py in CI |
| Outline | 1.5:1 | core 207.36 x 138.24 um | flow/floorplan.tcl |
| SLVT share | at most 32% of cells | 0.7% | flow run 10 |
| Scan | ten chains, eight on core_clk and two on hclk | ten chains stitched by location, 6,620 flops | scripts/check_floorplan.py |
| Routing, IR drop, DRC, LVS, power, coverage | as specified | not run yet | |

`PES_PER_PATH` is 4 because it is the only value that meets the 2,400-cycle
bound. At 2 the tree alone costs 2,368 cycles, while the PEs are only about an
eighth of the cells. The placed count is therefore well above the planned
50,000 and stays open against the plan. It is below the 100,000 cells that
the limits allow for synthesis.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macros/ holds the behavioural models of the three SRAM macros, which are simulation-only |
| model/ | the bit-exact reference model, its self-checks and the case generator |
| tests/cases/ | test cases written by model/make_cases.py |
| tb/ | the self-checking top-level testbench |
| constraints/ | one SDC per mode (func, shift) |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | checks of our own for what the sign-off command does not measure |
| signoff/ | the sign-off configuration, the locked limits and the list of open items |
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
lock,design,bench`, takes the flow through global placement, runs `signoff run
--early` on the placed database and holds it to the floorplan targets with
scripts/check_floorplan.py.

Other targets: `make cases` rewrites tests/cases/, `make synth`, `make
floorplan`, `make pdn` and `make place` run the flow stage by stage into
build/.
