"""Lines up the reports of eco/compare_paths.tcl for one path, stage by stage.

python3 eco/compare_paths.py DIR INDEX [STATE ...] [--min-ps X]

Reads DIR/STATE_INDEX.rpt for each state (default: reread fixed routed) and
prints, for every pin of the path where the states' delay or load differ by
more than --min-ps (default 0.5) ps or 0.5 fF, the load (Cap, fF), the slew
and the delay increment (ps) in each state, then the arrival, required time
and slack of each. Exits 1 if a report is missing, holds no path, or the
states' paths do not pass the same pins.
"""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))")


def read(path):
    if not path.exists():
        raise SystemExit(f"compare_paths: no report {path}")
    rows = []
    totals = {}
    launch = True
    for line in path.read_text().splitlines():
        if "data arrival time" in line and not totals.get("arrival"):
            launch = False
        match = TOTAL.match(line)
        if match:
            key = match.group(2).split()[1] if match.group(2).startswith("data") else "slack"
            totals.setdefault(key, float(match.group(1)))
            continue
        match = ROW.match(line)
        if match and launch:
            fanout, cap, slew, delay, _time, pin, cell = match.groups()
            rows.append((pin, cell, float(cap) if cap else None, float(slew), float(delay)))
    if not rows or set(totals) != {"arrival", "required", "slack"}:
        raise SystemExit(f"compare_paths: no complete path in {path}")
    return rows, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dir", type=Path)
    parser.add_argument("index", type=int)
    parser.add_argument("states", nargs="*", default=["reread", "fixed", "routed"])
    parser.add_argument("--min-ps", type=float, default=0.5)
    args = parser.parse_args()

    reports = {state: read(args.dir / f"{state}_{args.index}.rpt") for state in args.states}
    pins = {state: [row[0] for row in rows] for state, (rows, _) in reports.items()}
    first = args.states[0]
    for state in args.states[1:]:
        if pins[state] != pins[first]:
            print(f"compare_paths: the {state} path passes other pins than the {first} path")
            return 1

    header = "pin (cell)".ljust(58) + "".join(f"{s:>24s}" for s in args.states)
    print(header)
    print(" " * 58 + "".join(f"{'cap  slew  delay':>24s}" for _ in args.states))
    for index, pin in enumerate(pins[first]):
        values = [reports[state][0][index] for state in args.states]
        delays = [v[4] for v in values]
        caps = [v[2] for v in values if v[2] is not None]
        if max(delays) - min(delays) <= args.min_ps and (not caps or max(caps) - min(caps) <= 0.5):
            continue
        cells = "/".join(sorted({v[1] for v in values}))
        cells_text = f"{pin} ({cells})"
        print(cells_text[:57].ljust(58) + "".join(
            f"{(f'{v[2]:.2f}' if v[2] is not None else '-'):>8s}{v[3]:7.2f}{v[4]:8.2f} " for v in values))
    for key in ("arrival", "required", "slack"):
        print(f"{key:58s}" + "".join(f"{reports[state][1][key]:24.2f}" for state in args.states))
    return 0


if __name__ == "__main__":
    sys.exit(main())
