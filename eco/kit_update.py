#!/usr/bin/env python3
"""Kit update: banned cells, and M1 to M4 wire capacitance raised by 10%."""

import argparse
import gzip
import os
import re
import sys
import tempfile
from pathlib import Path

SCALE = 1.10
SCALED_LAYERS = ("M1", "M2", "M3", "M4")
# The release bans four-input AOI and OAI gates. The compound gates A2O1A1I
# and O2A1O1I are four-input inverting AND-OR and OR-AND gates too, so the
# ban takes them in as well (the conservative reading).
FOUR_INPUT_FAMILIES = ("AOI22", "AOI211", "AOI31", "OAI22", "OAI211", "OAI31", "A2O1A1I", "O2A1O1I")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Routed wire per layer on run 16 (um), from eco/kit_cost.tcl
SIGNAL_LENGTHS = "M2=129834,M3=220488,M4=210856,M5=101859,M6=90678,M7=38751"
CLOCK_LENGTHS = "M2=4647,M3=5304,M4=3765,M5=2853,M6=807,M7=227"


class KitError(Exception):
    pass


# Liberty

HEADER = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
SIMPLE_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
KEPT_ATTRIBUTES = {
    "direction", "function", "clocked_on", "next_state",
    "clear", "preset", "enable", "data_in", "clear_preset_var1",
    "clear_preset_var2", "clock_gating_integrated_cell", "state_function",
    "three_state", "internal_node", "table",
}


def read_liberty(path):
    """Cells of one Liberty file: pins with direction and function, and the
    attributes of any ff, latch or statetable group."""
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    stack = []
    cell = None
    in_comment = False
    try:
        with opener(path, "rt", errors="strict") as handle:
            pending = ""
            for number, line in enumerate(handle, 1):
                if line.rstrip().endswith("\\"):
                    pending += line.rstrip()[:-1]
                    continue
                if pending:
                    line = pending + line
                    pending = ""
                if in_comment or "/*" in line:
                    line, in_comment = strip_comments(line, in_comment)
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                text = re.sub(r'"[^"]*"', '""', line)
                header = HEADER.match(line)
                if header:
                    kind, name = header.group(1), header.group(2).strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "groups": []}
                        cells[name] = cell
                    elif cell is not None and kind in ("pin", "bus", "bundle") and len(stack) == 3:
                        cell["pins"][name] = {}
                    elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                        cell["groups"].append([kind, name, {}])

                        # A statetable may hold its table on the header's own line.
                        for key, value in re.findall(r'(\w+)\s*:\s*"([^"]*)"', line[header.end():]):
                            cell["groups"][-1][2][key] = value
                    opened = text.count("{") - 1
                    if opened:
                        raise KitError(f"{path}:{number}: more than one group opens on this line")
                elif text.count("{"):
                    raise KitError(f"{path}:{number}: group header not understood: {line.strip()}")
                elif cell is not None and len(stack) in (2, 3) and ":" in text:
                    attribute = SIMPLE_ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) in KEPT_ATTRIBUTES:
                        key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                        if len(stack) == 2:
                            cell.setdefault("attributes", {})[key] = value
                        elif stack[-1][0] in ("pin", "bus", "bundle"):
                            cell["pins"][stack[-1][1]][key] = value
                        elif stack[-1][0] in ("ff", "latch", "statetable"):
                            cell["groups"][-1][2][key] = value
                for _ in range(text.count("}")):
                    if not stack:
                        raise KitError(f"{path}:{number}: closing brace without an open group")
                    kind, _name = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
            if pending:
                raise KitError(f"{path}: file ends in a continued line")
    except (OSError, EOFError, UnicodeDecodeError, gzip.BadGzipFile) as error:
        raise KitError(f"{path}: cannot be read ({error})")
    if stack:
        raise KitError(f"{path}: file ends inside group {stack[-1][0]} ({stack[-1][1]})")
    if not cells:
        raise KitError(f"{path}: no cell groups found")
    return cells


def strip_comments(line, in_comment):
    out = []
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find("*/", position)
            if end < 0:
                return "".join(out), True
            position = end + 2
            in_comment = False
        else:
            start = line.find("/*", position)
            if start < 0:
                out.append(line[position:])
                break
            out.append(line[position:start])
            position = start + 2
            in_comment = True
    return "".join(out), in_comment


def function_key(name, cell):
    """Output functions, sequential groups and pin set: cells with an equal key
    are one logic function, whatever their drive or Vt."""
    pins = cell["pins"]
    outputs = []
    for pin, attributes in sorted(pins.items()):
        direction = attributes.get("direction")
        if direction is None:
            raise KitError(f"{name}: pin {pin} has no direction")
        if direction in ("output", "inout"):
            outputs.append((pin, normalise(attributes.get("function", ""))))
    if not outputs:
        raise KitError(f"{name}: no output pin")
    groups = tuple(sorted(
        (kind, variables, tuple(sorted((k, normalise(v)) for k, v in attributes.items())))
        for kind, variables, attributes in cell["groups"]
    ))
    gating = cell.get("attributes", {}).get("clock_gating_integrated_cell", "")
    return (tuple(sorted(pins)), tuple(outputs), groups, gating)


def normalise(expression):
    return re.sub(r"\s+", "", expression)


def split_name(name):
    """Base name, drive and Vt: INVxp33_ASAP7_75t_SL gives INVxp33, 0.33, SL."""
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)", name)
    if not match:
        raise KitError(f"{name}: cell name does not end in _ASAP7_75t_<Vt>")
    base, vt = match.groups()
    drive = re.search(r"x(p?\d+(?:p\d+)?)[A-Za-z]*$", base)
    if not drive:
        raise KitError(f"{name}: no drive suffix")
    text = drive.group(1)
    value = float("0" + text.replace("p", ".")) if text.startswith("p") else float(text.replace("p", "."))
    return base, value, vt


def four_input_family(base):
    match = re.match(r"((?:AOI|OAI)\d+|A2O1A1I|O2A1O1I)x", base)
    if match and match.group(1) in FOUR_INPUT_FAMILIES:
        return match.group(1)
    return None


def read_kit_cells(lib_dir):
    paths = sorted(p for p in lib_dir.glob("asap7sc7p5t_*.lib*") if p.name.endswith((".lib", ".lib.gz")))
    if not paths:
        raise KitError(f"{lib_dir}: no standard-cell Liberty files")
    cells = {}
    origin = {}
    for path in paths:
        for name, cell in read_liberty(path).items():
            key = function_key(name, cell)
            if name in cells and cells[name][0] != key:
                raise KitError(f"{name}: function or pins differ between {origin[name]} and {path.name}")
            if name not in cells:
                cells[name] = (key, cell)
                origin[name] = path.name
    return cells, len(paths)


def platform_dont_use(config):
    """Patterns of DONT_USE_CELLS in the platform's config.mk."""
    patterns = []
    try:
        text = config.read_text()
    except OSError as error:
        raise KitError(f"{config}: cannot be read ({error})")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?DONT_USE_CELLS\s*(\+?=|:=)\s*(.*)", line)
        if match:
            if match.group(1) != "+=":
                patterns = []
            patterns += match.group(2).split()
    if not patterns:
        raise KitError(f"{config}: no DONT_USE_CELLS")
    return patterns


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


def stem(base):
    return re.sub(r"x(p?\d+(?:p\d+)?)[A-Za-z]*$", "", base)


def banned_cells(cells):
    """Rows (rule, function, pins, cells of the function, Vt, banned cells)."""
    rows = []

    # Lowest drive of every SLVT function
    functions = {}
    for name, (key, _cell) in cells.items():
        base, drive, vt = split_name(name)
        if vt == "SL":
            functions.setdefault(key, []).append((drive, base, name))
    for key, members in functions.items():
        members.sort()
        lowest = members[0][0]
        stems = sorted({stem(base) for _drive, base, _name in members})
        outputs = [pin for pin, _function in key[1]]
        inputs = [pin for pin in key[0] if pin not in outputs]
        pins = " ".join(inputs) + " to " + " ".join(outputs)
        banned = [name for drive, _base, name in members if drive == lowest]
        rows.append(("lowest", ", ".join(stems), pins, [base for _d, base, _n in members], "SLVT", banned))

    # Four-input AOI and OAI
    families = {}
    for name in cells:
        base, drive, vt = split_name(name)
        family = four_input_family(base)
        if family:
            families.setdefault((family, VT_NAMES[vt]), []).append((drive, name))
    for (family, vt), members in families.items():
        rows.append(("four", family, "", [], vt, [name for _drive, name in sorted(members)]))
    return rows


# Extraction rules

def scale_rules(path):
    """Copy of the OpenRCX rules with the capacitance of M1..M4 wires scaled.

    A pattern block starts with "Metal N <family> ...", where N is the layer of the
    signal wire and the rest names its neighbours (OVER k, UNDER k, OVER k UNDER j,
    DIAGUNDER k). Its DIST rows are: spacing to the same-layer neighbour, coupling
    to that neighbour, fringe (the wire's capacitance to the layers named in the
    pattern and to ground), resistance. We scale columns 2 and 3 of every OVER,
    UNDER, OVERUNDER and DIAGUNDER row whose N is 1 to 4, including the terms to
    neighbours on M5 and above, because the whole unit capacitance of an M1..M4
    wire rises. Patterns of M5 and above keep their terms to M1..M4 neighbours,
    because their own wire is not in the update. RESOVER rows hold resistance
    against width and spacing only and are copied unchanged."""
    try:
        lines = path.read_text().splitlines(keepends=True)
    except OSError as error:
        raise KitError(f"{path}: cannot be read ({error})")
    if not lines or not lines[0].startswith("Extraction Rules"):
        raise KitError(f"{path}:1: not an OpenRCX rules file")
    out = []
    layer = None
    family = None
    rows_left = 0
    table_open = False
    scaled_rows = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if table_open and not rows_left:
            if fields != ["END", "DIST"]:
                raise KitError(f"{path}:{number}: expected END DIST after the table's rows")
            table_open = False
        elif rows_left:
            if len(fields) != 4:
                raise KitError(f"{path}:{number}: expected four columns in a DIST row")
            try:
                values = [float(f) for f in fields]
            except ValueError:
                raise KitError(f"{path}:{number}: DIST row is not numeric")
            rows_left -= 1
            if family != "RESOVER" and f"M{layer}" in SCALED_LAYERS:
                fields[1] = format_number(values[1] * SCALE)
                fields[2] = format_number(values[2] * SCALE)
                line = " ".join(fields) + "\n"
                scaled_rows += 1
            out.append(line)
            continue
        if fields[:1] == ["Metal"]:
            if len(fields) < 3 or not fields[1].isdigit():
                raise KitError(f"{path}:{number}: pattern header not understood")
            layer = int(fields[1])
            family = "OVERUNDER" if "OVER" in fields and "UNDER" in fields else fields[2]
            if family not in ("RESOVER", "OVER", "UNDER", "OVERUNDER", "DIAGUNDER"):
                raise KitError(f"{path}:{number}: unknown pattern family {family}")
        elif fields[:2] == ["DIST", "count"]:
            if layer is None:
                raise KitError(f"{path}:{number}: DIST table outside a pattern")
            try:
                rows_left = int(fields[2])
            except (IndexError, ValueError):
                raise KitError(f"{path}:{number}: DIST count not understood")
            table_open = True
        out.append(line)
    if table_open:
        raise KitError(f"{path}: file ends inside a DIST table")
    ending = [line for line in lines if line.strip()][-1].split()
    if ending[:2] != ["END", "DensityModel"]:
        raise KitError(f"{path}: file does not end with END DensityModel, so it may be cut short")
    if not scaled_rows:
        raise KitError(f"{path}: no M1..M4 capacitance rows found")
    return "".join(out), scaled_rows


def format_number(value):
    return "0" if value == 0 else f"{value:.9g}"


# RC settings

def read_lengths(text, option):
    lengths = {}
    for item in text.split(","):
        match = re.fullmatch(r"\s*(M\d+)=([0-9.]+)\s*", item)
        if not match:
            raise KitError(f"{option}: expected LAYER=UM pairs, got '{item}'")
        lengths[match.group(1)] = float(match.group(2))
    return lengths


def scale_rc(path, signal_lengths, clock_lengths):
    """Copy of an RC Tcl file with -capacitance of M1..M4 raised by 10%, and the
    layer-blind set_wire_rc capacitance raised by 10% of the share of M1..M4."""
    try:
        lines = path.read_text().splitlines(keepends=True)
    except OSError as error:
        raise KitError(f"{path}: cannot be read ({error})")
    layer_cap = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"]:
            options = parse_options(words[1:], path, number)
            if "-capacitance" in options:
                layer_cap[options["-layer"]] = float(options["-capacitance"])

    # Share of M1..M4: routed length times layer capacitance on M1..M4, over the
    # same sum on every layer. set_wire_rc then rises by 10% of that share.
    shares = {}
    for kind, lengths in (("-signal", signal_lengths), ("-clock", clock_lengths)):
        missing = [layer for layer in lengths if layer not in layer_cap]
        if missing:
            raise KitError(f"{path}: no -capacitance for {', '.join(missing)}")
        total = sum(length * layer_cap[layer] for layer, length in lengths.items())
        if total <= 0:
            raise KitError(f"{kind} lengths give no wire capacitance")
        low = sum(length * layer_cap[layer] for layer, length in lengths.items() if layer in SCALED_LAYERS)
        shares[kind] = low / total

    out = []
    changes = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            out.append(line)
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise KitError(f"{path}:{number}: unexpected command {words[0]}")
        options = parse_options(words[1:], path, number)

        # set_wire_rc -layer copies that layer's values when it runs, so it follows
        # the scaled set_layer_rc without a change here.
        if "-capacitance" not in options:
            out.append(line)
            continue
        old = float(options["-capacitance"])
        if words[0] == "set_layer_rc":
            if "-layer" not in options:
                raise KitError(f"{path}:{number}: -capacitance without -layer")
            factor = SCALE if options["-layer"] in SCALED_LAYERS else 1.0
            what = options["-layer"]
        else:
            kind = "-clock" if "-clock" in options else "-signal"
            factor = 1 + (SCALE - 1) * shares[kind]
            what = f"wire {kind[1:]}"
        if factor != 1.0:
            new = f"{old * factor:.6E}"
            line = re.sub(r"(-capacitance\s+)\S+", lambda m: m.group(1) + new, line, count=1)
            changes.append((what, old, old * factor, factor))
        out.append(line)
    if not any(what in SCALED_LAYERS for what, *_ in changes):
        raise KitError(f"{path}: no M1..M4 set_layer_rc -capacitance found")
    return "".join(out), changes, shares


def parse_options(words, path, number):
    options = {}
    index = 0
    while index < len(words):
        word = words[index]
        if not word.startswith("-"):
            raise KitError(f"{path}:{number}: unexpected word '{word}'")
        if word in ("-signal", "-clock"):
            options[word] = True
            index += 1
            continue
        if index + 1 >= len(words):
            raise KitError(f"{path}:{number}: {word} has no value")
        value = words[index + 1]
        if word in ("-resistance", "-capacitance"):
            try:
                float(value)
            except ValueError:
                raise KitError(f"{path}:{number}: {word} value '{value}' is not a number")
        options[word] = value
        index += 2
    return options


# Outputs

def banned_text(rows):
    names = sorted({name for row in rows for name in row[5]})
    listing = "".join(name + "\n" for name in names)
    tcl = "# Banned by the kit update, from eco/kit_update.py\nset kit_banned_cells {\n"
    tcl += "".join(f"  {name}\n" for name in names) + "}\n"
    return listing, tcl, names


def table_text(rows, barred, kit, library_count):
    lines = [
        ".. Generated by eco/kit_update.py from the installed kit. Do not edit, run the script again.",
        "",
        "Kit update cells",
        "================",
        "",
        f"These are the cells that the kit update bans, taken from the {library_count} standard-cell",
        f"Liberty files of the {kit.name} platform (lib/NLDM). The macros' Liberty files are",
        "not read.",
        "",
        "A logic function is the set of cells with the same pins and the same Liberty",
        "function on every output, and for sequential cells the same ff, latch or",
        "statetable group. BUFx2 to BUFx24 and the HB delay cells are therefore one",
        "function (Y = A), and INVxp33 to INVx13 and the CKINVDC inverters are another.",
        "Drive strength is read from the drive suffix of the name (xp2 < xp25 < xp33 <",
        "xp5 < xp67 < xp75 < x1 < x1p5 < x2 and so on). The output's max_capacitance",
        "is not used, because many drives share a value (23.04 fF from xp33 to xp67).",
        "",
        "Two rules apply:",
        "",
        "- For every logic function, the SLVT cells of the lowest drive are banned. When",
        "  several cells share that drive, all of them are. Sequential cells, clock",
        "  gates and tie cells are functions like any other, so a function with a",
        "  single SLVT cell loses its SLVT flavour. Its RVT and LVT cells stay unless",
        "  the second rule bans them.",
        "- Every four-input AOI and OAI gate (AOI22, AOI211, AOI31, OAI22, OAI211,",
        "  OAI31) is banned in every Vt and drive. The compound gates A2O1A1I and",
        "  O2A1O1I are four-input inverting AND-OR and OR-AND gates as well, so the",
        "  ban takes them in too, in every Vt and drive (the conservative reading of",
        "  the release).",
        "",
        "Fill, tap and decap cells have no Liberty view and are not banned. Every Vt",
        "needs fill of its own flavour to close its implant rows, so the SLVT fill",
        "must stay usable.",
        "",
        "A cell is banned whether or not the platform's don't-use list",
        f"({', '.join('``' + p + '``' for p in barred)}) already bars it. The last column",
        "names the banned cells that the list bars already.",
        "",
    ]

    def barred_by_platform(names):
        hits = [name for name in names if any(glob_match(p, name) for p in barred)]
        if len(hits) == len(names):
            return "all"
        return ", ".join(hits) if hits else "none"

    lowest = sorted((r for r in rows if r[0] == "lowest"), key=lambda r: (r[1], r[2]))
    lines += [
        "Lowest-drive SLVT cells",
        "-----------------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Function",
        "     - Pins",
        "     - SLVT cells, by drive",
        "     - Vt",
        "     - Banned",
        "     - Barred by the platform",
    ]
    for _rule, function, pins, members, vt, names in lowest:
        lines += [
            f"   * - {function}",
            f"     - {pins}",
            f"     - {', '.join(members)}",
            f"     - {vt}",
            f"     - {', '.join(names)}",
            f"     - {barred_by_platform(names)}",
        ]
    four = sorted((r for r in rows if r[0] == "four"), key=lambda r: (r[1], r[4]))
    lines += [
        "",
        "Four-input AOI and OAI gates",
        "----------------------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Function",
        "     - Vt",
        "     - Banned",
        "     - Barred by the platform",
    ]
    for _rule, family, _pins, _members, vt, names in four:
        lines += [
            f"   * - {family}",
            f"     - {vt}",
            f"     - {', '.join(names)}",
            f"     - {barred_by_platform(names)}",
        ]
    by_lowest = {name for r in lowest for name in r[5]}
    by_four = {name for r in four for name in r[5]}
    lines += [
        "",
        f"In all {len(by_lowest | by_four)} cells are banned, {len(by_lowest)} of them as the lowest SLVT drive",
        f"and {len(by_four)} as four-input AOI and OAI gates ({len(by_lowest & by_four)} under both rules).",
        "",
    ]
    return "\n".join(lines)


def write_all(outputs):
    """Write every file to a temporary name first, then move them all in place.
    Every input has been read and checked by now, so a bad input leaves the old
    outputs as they were."""
    staged = []
    try:
        for path, text in outputs:
            path.parent.mkdir(parents=True, exist_ok=True)
            handle, temporary = tempfile.mkstemp(dir=path.parent, prefix="." + path.name)
            with os.fdopen(handle, "w") as stream:
                stream.write(text)
            staged.append((temporary, path))
    except OSError as error:
        for temporary, _path in staged:
            os.unlink(temporary)
        raise KitError(f"cannot write outputs ({error})")
    for temporary, path in staged:
        os.chmod(temporary, 0o644)
        os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=Path, help="output folder, outside the kit")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--rules", type=Path, help="OpenRCX rules (default: the kit's rcx_patterns.rules)")
    parser.add_argument("--rc", type=Path, help="RC Tcl file (default: the kit's setRC.tcl)")
    parser.add_argument("--signal-lengths", default=SIGNAL_LENGTHS,
                        help="signal wire per layer (um) that weighs set_wire_rc -signal")
    parser.add_argument("--clock-lengths", default=CLOCK_LENGTHS,
                        help="clock wire per layer (um) that weighs set_wire_rc -clock")
    parser.add_argument("--table", type=Path, help="write the table of banned cells (rst) here")
    args = parser.parse_args()

    try:
        kit = args.kit.resolve()
        output = args.output.resolve()
        for target in [output] + ([args.table.resolve()] if args.table else []):
            if target == kit or kit in target.parents:
                raise KitError(f"{target}: output inside the kit")
        rules = args.rules or kit / "rcx_patterns.rules"
        rc = args.rc or kit / "setRC.tcl"
        for path in (kit / "lib/NLDM", rules, rc, kit / "config.mk"):
            if not path.exists():
                raise KitError(f"{path}: missing")

        cells, library_count = read_kit_cells(kit / "lib/NLDM")
        rows = banned_cells(cells)
        listing, tcl, names = banned_text(rows)
        rules_text, scaled_rows = scale_rules(rules)
        signal_lengths = read_lengths(args.signal_lengths, "--signal-lengths")
        clock_lengths = read_lengths(args.clock_lengths, "--clock-lengths")
        rc_text, changes, shares = scale_rc(rc, signal_lengths, clock_lengths)
        rc_header = (f"# Kit update: {rc.name} with M1 to M4 capacitance x{SCALE:.2f}, from eco/kit_update.py\n"
                     f"# set_wire_rc capacitance x(1 + 0.10 x share of M1..M4 wire capacitance):"
                     f" signal {shares['-signal']:.3f}, clock {shares['-clock']:.3f}\n")
        outputs = [
            (output / "banned_cells.txt", listing),
            (output / "banned_cells.tcl", tcl),
            (output / "rcx_patterns.rules", rules_text),
            (output / "rc.tcl", rc_header + rc_text),
        ]
        if args.table:
            outputs.append((args.table, table_text(rows, platform_dont_use(kit / "config.mk"), kit, library_count)))
        write_all(outputs)
    except KitError as error:
        print(f"kit_update: error: {error}", file=sys.stderr)
        return 1

    print(f"kit_update: {len(cells)} cells in {library_count} Liberty files, {len(names)} banned")
    print(f"kit_update: {scaled_rows} DIST rows of M1..M4 scaled by {SCALE:.2f} in {rules.name}")
    for what, old, new, factor in changes:
        print(f"kit_update: {what:12s} capacitance {old:.6E} -> {new:.6E} (x{factor:.4f})")
    for path, _text in outputs:
        print(f"kit_update: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
