"""Runs the checks of our own and holds their misses to the own_ rows of signoff/pending."""

import os
import re
import subprocess
import sys

BUILD = os.environ.get("BUILD", "build/flow")
PENDING = "signoff/pending"
SPEF = f"{BUILD}/views/itchen_pdec_SS.spef"

CHECKS = {
    "floorplan": ["openroad", "-python", "-exit", "scripts/check_floorplan.py", f"{BUILD}/4_place.odb"],
    "layout": ["openroad", "-python", "-exit", "scripts/check_layout.py", f"{BUILD}/9_eco.odb"],
    "clocks": ["openroad", "-no_init", "-exit", "-threads", "4", "scripts/check_clocks.tcl"],
    "kit_clocks": ["openroad", "-no_init", "-exit", "-threads", "4", "scripts/check_clocks.tcl"],
    "scan_flush": ["python3", "scripts/scan_flush.py", f"{BUILD}/9_eco.v"],
    "x_reset": ["python3", "scripts/x_reset.py"],
}
# The kit-update ECO's database is held to the same clock targets, with its
# own extraction with the updated rules, made at the end of that ECO.
KIT = os.environ.get("KIT", "build/kit")
ENVIRONMENT = {
    "clocks": {"DB": f"{BUILD}/9_eco.odb", "SPEF": SPEF},
    "kit_clocks": {"DB": f"{KIT}/kit_eco.odb", "SPEF": f"{KIT}/kit_eco.spef"},
}


def item_name(text):
    name = text.split(":", 1)[0].strip()
    return re.sub(r"\s+", "_", name)


# Open items
pending = {}
if os.path.isfile(PENDING):
    for line in open(PENDING):
        fields = line.split(None, 1)
        if fields and fields[0].startswith("own_"):
            pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""

selected = sys.argv[1:] or list(CHECKS)
unknown = [name for name in selected if name not in CHECKS]
if unknown:
    print(f"OWN FAIL: no check named {', '.join(unknown)}")
    sys.exit(1)

failed = []
listed = []
seen = set()
for name in selected:
    environment = dict(os.environ, **ENVIRONMENT.get(name, {}))
    run = subprocess.run(CHECKS[name], env=environment, capture_output=True, text=True)
    os.makedirs(f"{BUILD}/own", exist_ok=True)
    with open(f"{BUILD}/own/{name}.log", "w") as log:
        log.write(run.stdout + run.stderr)
    results = [line for line in run.stdout.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    misses = [line for line in results if line.startswith("FAIL ")]
    passes = len(results) - len(misses)
    if not results:
        failed.append(f"{name}: no result lines, exit {run.returncode} (see {BUILD}/own/{name}.log)")
    elif run.returncode != 0 and not misses:
        failed.append(f"{name}: exit {run.returncode} with no failing item")
    elif run.returncode == 0 and misses:
        failed.append(f"{name}: exit 0 with {len(misses)} failing items")
    for line in misses:
        key = f"own_{name}_{item_name(line[5:])}"
        seen.add(key)
        if key in pending:
            listed.append(f"{line}  [pending: {pending[key]}]")
        else:
            failed.append(line)
    print(f"{'PASS' if not misses and results else 'FAIL'} {name}: {passes} passed, {len(misses)} failed")

stale = [key for key in pending if key not in seen and any(key.startswith(f"own_{name}_") for name in selected)]
for key in stale:
    failed.append(f"{key}: listed in {PENDING}, but nothing fails under it")

for line in listed:
    print(f"open  {line}")
for line in failed:
    print(f"fail  {line}")
print("OWN FAIL" if failed else "OWN OPEN" if listed else "OWN PASS")
sys.exit(1 if failed else 0)
