#!/usr/bin/env python3
"""Four-state reset check of the itchen_pdec RTL in Icarus Verilog.

tb/x_reset_tb.sv starts every flop at X, resets both domains with both clocks
running and checks the control outputs and reset values after release. With
--break, one reset assignment is removed from a copy of an RTL file first, and
the check must then fail.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "x_reset_tb.sv"
ICG_MODEL = ROOT / "tb" / "asap7_icg.sv"
MACRO_MODELS = sorted((ROOT / "rtl" / "macros").glob("*.sv"))

# The removed reset: out_last then stays X until the first output beat
BROKEN_FILE = "rtl/pdec_traceback.sv"
BROKEN_LINE = "out_last <= 1'b0;"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan_x" / "x_reset")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help=f"remove '{BROKEN_LINE}' from a copy of {BROKEN_FILE}")
    args = parser.parse_args()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    name = "broken" if args.broken else "rtl"

    if args.broken:
        original = ROOT / BROKEN_FILE
        lines = original.read_text().splitlines(keepends=True)
        matches = [index for index, line in enumerate(lines) if line.strip() == BROKEN_LINE]
        if not matches:
            raise SystemExit(f"FAIL no line '{BROKEN_LINE}' in {BROKEN_FILE}")
        del lines[matches[0]]
        copy = build / original.name
        copy.write_text("".join(lines))
        sources = [copy if source == original else source for source in sources]
        print(f"Testing a copy of {BROKEN_FILE} without line {matches[0] + 1}: {BROKEN_LINE}")

    # Icarus takes the time unit from the first file that sets one
    timescale = build / "timescale.sv"
    timescale.write_text("`timescale 1ns/1ps\n")

    program = build / f"x_reset_{name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "x_reset_tb", str(timescale),
               *map(str, sources), *map(str, MACRO_MODELS), str(ICG_MODEL), str(BENCH)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (build / f"iverilog_{name}.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print("\n".join(line for line in compiled.stderr.splitlines() if "sorry: constant selects" not in line))
        print(f"FAIL x_reset: iverilog exited with {compiled.returncode}")
        return 1
    notes = len(re.findall(r"sorry: constant selects", compiled.stderr))
    built = time.monotonic()

    result = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, cwd=build)
    output = result.stdout + result.stderr
    (build / f"x_reset_{name}.log").write_text(output)
    finished = time.monotonic()
    for line in output.splitlines():
        if line.startswith(("ERROR", "NOTE", "PASS", "FAIL", "FATAL")):
            print(line)

    passed = result.returncode == 0 and "PASS x_reset" in output and "ERROR" not in output
    print(f"{'PASS' if passed else 'FAIL'} x_reset of the {name} RTL: compile {built - started:.0f} s "
          f"({notes} Icarus sensitivity notes), run {finished - built:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
