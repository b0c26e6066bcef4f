#!/usr/bin/env python3
import argparse
import collections
import contextlib
import csv
import io
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from unit_usage import UNITS  # noqa: E402

DEVICE = "--85k --package CABGA381"
SLICE_PARTS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
RESOURCES = [
    ("slices", "SLICE"),
    ("LUT4 and carry halves", "TRELLIS_COMB"),
    ("flip-flops", "TRELLIS_FF"),
    ("LUT RAM write ports", "TRELLIS_RAMW"),
    ("EBR (DP16KD)", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
]
BEGIN_MARK = ".. region usage begin"
END_MARK = ".. region usage end"

# Run inside nextpnr. A slice holds bels z = 8 s .. 8 s + 7, so z >> 3 names it.
BEL_DUMP = """
import csv
import os
kinds = {kinds!r}
with open(os.environ["REGION_BELS"], "w", newline="") as handle:
    writer = csv.writer(handle)
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in kinds:
            location = ctx.getBelLocation(bel)
            writer.writerow([kind, location.x, location.y, location.z])
"""


class UsageError(Exception):
    pass


# INPUTS
def read_cells(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise UsageError(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["cell", "type", "x", "y", "z"]:
        raise UsageError(f"{path}: header must be cell,type,x,y,z")
    cells = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 5:
            raise UsageError(f"{path}:{number}: expected 5 fields, found {len(row)}")
        try:
            cells.append((row[0], row[1], int(row[2]), int(row[3]), int(row[4])))
        except ValueError:
            raise UsageError(f"{path}:{number}: location is not a number: {','.join(row[2:])}")
    if not cells:
        raise UsageError(f"{path} holds no placed cell")
    return cells


class FloorplanContext:
    # Stands in for nextpnr's ctx while flow/floorplan.py runs, and records
    # the regions and constraints that the script makes.
    def __init__(self, names):
        self.cells = [(name, None) for name in names]
        self.regions = {}
        self.constraints = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        if region not in self.regions:
            raise UsageError(f"floorplan constrains {cell} to {region} before creating it")
        self.constraints[cell] = region


def read_floorplan(path, names, require_region=True):
    try:
        with open(path) as handle:
            source = handle.read()
    except OSError as error:
        raise UsageError(f"cannot read {path}: {error}")
    context = FloorplanContext(names)
    try:
        with contextlib.redirect_stdout(io.StringIO()):
            exec(compile(source, path, "exec"), {"ctx": context, "__name__": "floorplan"})
    except UsageError:
        raise
    except Exception as error:
        raise UsageError(f"{path} failed outside nextpnr: {type(error).__name__}: {error}")
    if require_region and not context.regions:
        raise UsageError(f"{path} creates no region")
    return context.regions, context.constraints


def read_bels(nextpnr, device):
    kinds = list(SLICE_PARTS) + [kind for _, kind in RESOURCES if kind not in SLICE_PARTS and kind != "SLICE"]
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "bels.py")
        table = os.path.join(folder, "bels.csv")
        with open(script, "w") as handle:
            handle.write(BEL_DUMP.format(kinds=kinds))
        command = [nextpnr] + device.split() + ["--run", script]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300,
                                    env={**os.environ, "REGION_BELS": table})
        except (OSError, subprocess.TimeoutExpired) as error:
            raise UsageError(f"cannot run {' '.join(command)}: {error}")
        if result.returncode != 0 or not os.path.exists(table):
            raise UsageError(f"{' '.join(command)} failed: {result.stderr.strip()[-400:]}")
        with open(table, newline="") as handle:
            bels = [(row[0], int(row[1]), int(row[2]), int(row[3])) for row in csv.reader(handle)]
    if not bels:
        raise UsageError("nextpnr listed no bel")

    # every slice must show two LUT halves and two flip-flops, or z >> 3 is not the slice
    parts = collections.Counter((kind, x, y, z >> 3) for kind, x, y, z in bels if kind in ("TRELLIS_COMB", "TRELLIS_FF"))
    slices = {(x, y, s) for _, x, y, s in parts}
    if any(parts[(kind, *site)] != 2 for site in slices for kind in ("TRELLIS_COMB", "TRELLIS_FF")):
        raise UsageError("nextpnr's slice numbering is not z >> 3, slice counts would be wrong")
    return bels


# COUNTS
def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def unit_of(cell):
    return next((name for name, prefix in UNITS if cell.startswith(prefix)), "other")


def count(cells, bels, regions, constraints):
    sites = {(kind, x, y, z) for kind, x, y, z in bels}
    kinds = {kind for _, kind in RESOURCES}
    errors = []

    for name, kind, x, y, z in cells:
        if kind in kinds and (kind, x, y, z) not in sites:
            errors.append(f"{name} ({kind}) at ({x},{y},{z}) is not a bel of the device")
        region = constraints.get(name)
        if region is not None and not inside(regions[region], x, y):
            errors.append(f"{name} is constrained to {region} but placed at ({x},{y})")
    missing = set(constraints) - {name for name, *_ in cells}
    if missing:
        errors.append(f"{len(missing)} constrained cells are not in cells.csv, e.g. {sorted(missing)[0]}")
    if errors:
        raise UsageError("; ".join(errors[:5]) + (f" and {len(errors) - 5} more" if len(errors) > 5 else ""))

    table = {}
    for region, box in regions.items():
        available = collections.Counter()
        slices = set()
        for kind, x, y, z in bels:
            if inside(box, x, y):
                available[kind] += 1
                if kind in SLICE_PARTS:
                    slices.add((x, y, z >> 3))
        available["SLICE"] = len(slices)

        placed = collections.Counter()
        own = collections.Counter()
        used_slices, own_slices = set(), set()
        for name, kind, x, y, z in cells:
            if not inside(box, x, y):
                continue
            placed[kind] += 1
            mine = constraints.get(name) == region
            own[kind] += mine
            if kind in SLICE_PARTS:
                used_slices.add((x, y, z >> 3))
                if mine:
                    own_slices.add((x, y, z >> 3))
        placed["SLICE"], own["SLICE"] = len(used_slices), len(own_slices)

        for label, kind in RESOURCES:
            if placed[kind] > available[kind]:
                raise UsageError(f"{region}: {placed[kind]} {label} placed on {available[kind]} sites")
        table[region] = (available, placed, own)
    return table


def unit_rows(cells, regions):
    rows = collections.defaultdict(collections.Counter)
    for name, kind, x, y, _ in cells:
        where = [region for region, box in regions.items() if inside(box, x, y)] or ["outside"]
        for region in where:
            rows[(unit_of(name), region)][kind] += 1
    return rows


# OUTPUT
def simple_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    numeric = [all(not isinstance(row[i], str) or row[i].endswith("%") or row[i] == "-" for row in rows)
               for i in range(len(header))]

    def line(row):
        cells = [str(cell).rjust(widths[i]) if numeric[i] else str(cell).ljust(widths[i]) for i, cell in enumerate(row)]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def report(args, regions, constraints, table, units):
    lines = [f"Generated by ``flow/region_usage.py`` from the ``cells.csv`` of {args.run}.", ""]
    for region, (x0, y0, x1, y1) in regions.items():
        available, placed, own = table[region]
        held = sum(1 for owner in constraints.values() if owner == region)
        lines.append(f"{region} (x {x0} to {x1}, y {y0} to {y1}, {held} cells constrained to it):")
        lines.append("")
        rows = []
        for label, kind in RESOURCES:
            percent = f"{100.0 * placed[kind] / available[kind]:.1f} %" if available[kind] else "-"
            rows.append([label, own[kind], placed[kind], available[kind], percent])
        lines += simple_table(["Resource", "Own cells", "All cells", "Available", "Used"], rows)
        lines.append("")

    lines.append("Cells of each unit by region:")
    lines.append("")
    order = list(dict.fromkeys(name for name, _ in UNITS)) + ["other"]
    places = list(regions) + ["outside"]
    rows = []
    for unit in order:
        for region in places:
            counts = units.get((unit, region))
            if counts:
                rows.append([unit, region, counts["TRELLIS_COMB"], counts["TRELLIS_FF"],
                             counts["DP16KD"], counts["MULT18X18D"]])
    lines += simple_table(["Unit", "Region", "LUT4", "FF", "EBR", "MULT18"], rows)
    return lines


def update(path, lines):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise UsageError(f"cannot read {path}: {error}")
    pattern = re.compile(re.escape(BEGIN_MARK) + r"\n.*?\n" + re.escape(END_MARK), re.S)
    if len(pattern.findall(text)) != 1:
        raise UsageError(f"{path} must hold exactly one block from '{BEGIN_MARK}' to '{END_MARK}'")
    block = "\n".join([BEGIN_MARK, ""] + lines + ["", END_MARK])
    with open(path, "w") as handle:
        handle.write(pattern.sub(lambda _: block, text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cells.csv of a routed run (flow/placement_dump.py)")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "flow/floorplan.py"))
    parser.add_argument("--run", help="name of the run for the report, e.g. 'speed8-seed2 of commit abc1234'")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--device", default=DEVICE)
    parser.add_argument("--update", metavar="RST", help="replace the region usage block of this document")
    args = parser.parse_args()
    args.run = args.run or args.cells

    try:
        cells = read_cells(args.cells)
        regions, constraints = read_floorplan(args.floorplan, [cell[0] for cell in cells])
        bels = read_bels(args.nextpnr, args.device)
        table = count(cells, bels, regions, constraints)
        lines = report(args, regions, constraints, table, unit_rows(cells, regions))
        if args.update:
            update(args.update, lines)
    except UsageError as error:
        print(f"region_usage: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
