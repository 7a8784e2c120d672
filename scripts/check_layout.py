"""Outline, Vt mix and cell count targets: openroad -python -exit scripts/check_layout.py DB"""

import os
import re
import sys

import odb

TARGET_ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SLVT_LIMIT = 32.0
PLANNED_CELLS = 90000
CELL_TOLERANCE = 0.10
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_NAMES = r"^(TAPCELL|FILLER|DECAP)"
VT_SUFFIX = {"R": "rvt", "L": "lvt", "SL": "slvt"}

failures = []


def result(name, passed, value, target):
    status = "note" if passed is None else "PASS" if passed else "FAIL"
    print(f"{status} {name}: {value}" + (f", target {target}" if target else ""))
    if passed is False:
        failures.append(name)


def give_up(reason):
    print(f"FAIL read: {reason}")
    print("FAILED: database not checked")
    sys.exit(1)


# Database
if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    give_up(f"no database at {' '.join(sys.argv[1:]) or 'the command line'}")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    give_up(f"{sys.argv[1]} holds no block")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
if core.dx() <= 0 or core.dy() <= 0:
    give_up("the block has no core area")

# Outline
core_width = core.dx() / dbu
core_height = core.dy() / dbu
aspect = core_width / core_height
result("core aspect", abs(aspect / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE,
       f"{aspect:.4f}:1 ({core_width:.2f} x {core_height:.2f} um)",
       f"{TARGET_ASPECT}:1 within {100 * ASPECT_TOLERANCE:.0f}%")

die = block.getDieArea()
die_aspect = die.dx() / die.dy()
result("die aspect", abs(die_aspect / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE,
       f"{die_aspect:.4f}:1 ({die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um)",
       f"{TARGET_ASPECT}:1 within {100 * ASPECT_TOLERANCE:.0f}%")

# Standard cells
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType().startswith(PHYSICAL_TYPES) or re.match(PHYSICAL_NAMES, master.getName()):
        continue
    cells.append(inst)
if not cells:
    give_up("no standard cells besides taps, fillers and decaps")

# Vt mix
counts = {vt: 0 for vt in VT_SUFFIX.values()}
unknown = []
for inst in cells:
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", inst.getMaster().getName())
    if match:
        counts[VT_SUFFIX[match.group(1)]] += 1
    else:
        unknown.append(inst.getMaster().getName())
result("vt unknown", not unknown, f"{len(unknown)} cells without an ASAP7 Vt suffix"
       + (f", first {unknown[0]}" if unknown else ""), "none")
for vt in ("rvt", "lvt"):
    result(f"{vt} share", None, f"{100.0 * counts[vt] / len(cells):.1f}% ({counts[vt]} of {len(cells)} cells)", None)
slvt_share = 100.0 * counts["slvt"] / len(cells)
result("slvt share", slvt_share <= SLVT_LIMIT, f"{slvt_share:.1f}% ({counts['slvt']} of {len(cells)} cells)",
       f"at most {SLVT_LIMIT:.0f}%")

# Cell count
placed = [inst for inst in cells if inst.isPlaced()]
# Within 10% of the plan either way, so that a block shrunk by a setting
# fails as well as one that grew.
floor = PLANNED_CELLS * (1 - CELL_TOLERANCE)
ceiling = PLANNED_CELLS * (1 + CELL_TOLERANCE)
result("unplaced cells", len(placed) == len(cells), f"{len(cells) - len(placed)} of {len(cells)}", "none")
result("placed cells", floor <= len(placed) <= ceiling,
       f"{len(placed)}, {len(placed) / PLANNED_CELLS:.2f} of the planned {PLANNED_CELLS}",
       f"{floor:.0f} to {ceiling:.0f} ({PLANNED_CELLS} within {100 * CELL_TOLERANCE:.0f}%)")

print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failed")
sys.exit(1 if failures else 0)
