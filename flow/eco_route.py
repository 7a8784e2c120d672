#!/usr/bin/env python3
"""Detailed routing of an ECO's changed nets, in sessions of its own."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ACCESS = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")

SESSION = """\
read_db {in_odb}
set block [ord::get_db_block]

# Nets taken out on top of the ECO's own
set file [open {names}]
set names [split [string trim [read $file]] \\n]
close $file
set taken 0
foreach name $names {{
  if {{$name eq ""}} continue
  set net [$block findNet $name]
  if {{$net ne "NULL" && [$net getWire] ne "NULL"}} {{
    odb::dbWire_destroy [$net getWire]
    incr taken
  }}
}}
if {{{reroute_all}}} {{
  foreach net [$block getNets] {{
    if {{![$net isSpecial] && [$net getWire] ne "NULL"}} {{
      odb::dbWire_destroy [$net getWire]
      incr taken
    }}
  }}
}}
puts "ECO route: wires of $taken more nets taken out"

if {{[catch {{detailed_route -output_drc {drc} -droute_end_iter 64 -verbose 1}} message]}} {{
  puts "ECO route: stopped ($message)"
  exit 3
}}
write_db {out_odb}
"""

# Nets of the pins that the router found no access to
NETS_OF_PINS = """\
read_db {in_odb}
set block [ord::get_db_block]
set file [open {pins}]
foreach pin [split [string trim [read $file]] \\n] {{
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {{$slash - 1}}]]]
  if {{$inst eq "NULL"}} {{
    set term [$block findBTerm $pin]
    set net [expr {{$term eq "NULL" ? "NULL" : [$term getNet]}}]
  }} else {{
    set iterm [$inst findITerm [string range $pin [expr {{$slash + 1}}] end]]
    set net [expr {{$iterm eq "NULL" ? "NULL" : [$iterm getNet]}}]
  }}
  if {{$net eq "NULL"}} {{
    puts "ECO route: no net on $pin"
    exit 4
  }}
  puts "ECO route net: [$net getName] wire [expr {{[$net getWire] ne "NULL"}}]"
}}
"""


def openroad(script: Path, threads: int, log: Path) -> tuple[int, str]:
    command = ["openroad", "-no_init", "-exit", "-threads", str(threads), str(script)]
    lines = []
    with open(log, "w") as out, subprocess.Popen(
        command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True
    ) as process:
        for line in process.stdout:
            sys.stdout.write(line)
            out.write(line)
            lines.append(line)
    return process.returncode, "".join(lines)


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("in_odb", type=Path)
    parser.add_argument("out_odb", type=Path)
    parser.add_argument("--drc", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--attempts", type=int, default=6)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.out_odb.unlink(missing_ok=True)
    names_file = args.work / "extra_nets.txt"
    names: list[str] = []

    # Nets that the ECO left routed but that touch a pin's M2 shape can stop
    # the router with DRT-1231 (flow/reroute_nets.py): their wires are taken
    # out before the first attempt.
    listed = args.work / "reroute_nets.txt"
    listed.unlink(missing_ok=True)
    with open(args.work / "reroute_nets.log", "w") as log:
        run = subprocess.run(["openroad", "-python", "-exit", "flow/reroute_nets.py",
                              str(args.in_odb.resolve()), str(listed.resolve())],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    print("".join(line + "\n" for line in run.stdout.splitlines() if line.startswith("reroute nets")), end="", flush=True)
    if run.returncode != 0 or not listed.exists():
        print(f"ECO route: the reroute-net check failed with status {run.returncode}", flush=True)
        return 1
    names += listed.read_text().split()

    # The router can still stop with DRT-1231 on a pin of a net that the ECO
    # left routed. Each such net is taken out too and the route starts again;
    # after the last attempt every signal wire goes and the block is routed on
    # its guides, which moves no cell.
    reroute_all = False
    for attempt in range(1, args.attempts + 2):
        reroute_all = reroute_all or attempt > args.attempts
        names_file.write_text("".join(name + "\n" for name in names))
        script = args.work / f"route_{attempt}.tcl"
        script.write_text(SESSION.format(
            in_odb=args.in_odb.resolve(), out_odb=args.out_odb.resolve(), names=names_file.resolve(),
            drc=args.drc.resolve(), reroute_all=int(reroute_all)))
        print(f"ECO route: attempt {attempt}, {len(names)} more nets"
              f"{', every signal net' if reroute_all else ''}", flush=True)
        status, output = openroad(script, args.threads, args.work / f"route_{attempt}.log")
        if status == 0 and args.out_odb.exists():
            print(f"ECO route: routed at attempt {attempt}", flush=True)
            return 0
        pins = ACCESS.findall(output)
        if reroute_all or not pins:
            print(f"ECO route: attempt {attempt} failed with status {status}", flush=True)
            return 1

        pins_file = args.work / f"pins_{attempt}.txt"
        pins_file.write_text("".join(pin + "\n" for pin in pins))
        lookup = args.work / f"pins_{attempt}.tcl"
        lookup.write_text(NETS_OF_PINS.format(in_odb=args.in_odb.resolve(), pins=pins_file.resolve()))
        status, output = openroad(lookup, 1, args.work / f"pins_{attempt}.log")
        found = re.findall(r"^ECO route net: (\S+) wire (\d)$", output, re.M)
        if status != 0 or len(found) != len(pins):
            print(f"ECO route: nets of {pins} not found", flush=True)
            return 1
        added = [name for name, _ in found if name not in names]
        if not added:
            print(f"ECO route: {pins} stopped the router again with their nets taken out", flush=True)
            reroute_all = True
        names += added
    return 1


if __name__ == "__main__":
    sys.exit(main())
