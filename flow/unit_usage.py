#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import sys
from collections import Counter, defaultdict

# Row and instance path. The first matching path wins, so a core channel's
# control row holds what its four units leave. The camera input cells and the
# disp_pclk output sit at the top level, because their I/O cells cannot be
# placed in an out-of-context unit, but their fabric logic serves the unit of
# their row.
UNITS = [
    ("camera channel (front), with the point FIFO", "u_front_channel"),
    ("camera channel (front), with the point FIFO", "u_front_input"),
    ("camera channel (rear), with the point FIFO", "u_rear_channel"),
    ("camera channel (rear), with the point FIFO", "u_rear_input"),
    ("projection (front)", "u_front_core.projection"),
    ("projection (rear)", "u_rear_core.projection"),
    ("vote engine (front)", "u_front_core.vote_engine"),
    ("vote engine (rear)", "u_rear_core.vote_engine"),
    ("peak suppression (front)", "u_front_core.peak_engine"),
    ("peak suppression (rear)", "u_rear_core.peak_engine"),
    ("fitter (front)", "u_front_core.fitter"),
    ("fitter (rear)", "u_rear_core.fitter"),
    ("core channel control (front)", "u_front_core"),
    ("core channel control (rear)", "u_rear_core"),
    ("host unit", "u_host"),
    ("display overlay", "u_display"),
    ("display overlay", "u_display_clock"),
]
OTHER = "other (top level, clocks, resets)"
ROWS = list(dict.fromkeys(name for name, _ in UNITS)) + [OTHER]

FIGURES = ["lut4", "flip_flops", "ebr", "multipliers"]
HEADINGS = {"lut4": "LUT4", "flip_flops": "FF", "ebr": "EBR", "multipliers": "MULT"}
DETAILS = ["logic_lut4", "carry_halves", "ram_lut4"]

# Cells that take no LUT, flip-flop, EBR or multiplier, listed by name
LISTED_TYPES = {"EHXPLLL", "IDDRX1F", "ODDRX1F"}

# nextpnr splits a carry chain longer than (width - 4) * 4 - 2 cells of the
# LFE5U-85 (126 columns). The split is not modelled.
CARRY_CHAIN_LIMIT = 486


class UsageError(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path, top):
        try:
            with open(path, "rb") as handle:
                text = handle.read()
            design = json.loads(text)
            module = design["modules"][top]
            self.cells = module["cells"]
            netnames = module["netnames"]
            ports = module["ports"]
        except (OSError, ValueError, KeyError) as error:
            raise UsageError(f"cannot read netlist {path}: {type(error).__name__}: {error}")
        if not self.cells:
            raise UsageError(f"netlist {path} holds no cells")
        self.digest = hashlib.sha256(text).hexdigest()

        self.driver = {}
        self.users = defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))
        for name, port in ports.items():
            for bit in port["bits"]:
                if not isinstance(bit, str) and port["direction"] != "input":
                    self.users[bit].append(("", name))

        # Units named by the hierarchical names of each net
        self.net_units = defaultdict(set)
        for name, net in netnames.items():
            unit = unit_of_path(name)
            if unit is None:
                continue
            for bit in net["bits"]:
                if not isinstance(bit, str):
                    self.net_units[bit].add(unit)

    def bits(self, name):
        for port, bits in self.cells[name]["connections"].items():
            for bit in bits:
                if not isinstance(bit, str):
                    yield bit

    def single_bit(self, name, port):
        bits = self.cells[name]["connections"].get(port) or []
        return bits[0] if bits else None


def unit_of_path(path):
    for name, instance in UNITS:
        if path.startswith(instance + "."):
            return name
    return OTHER if "." in path else None


def rtl_files(cell):
    # The first entries of src are RTL, the rest Yosys's own mapping files
    source = cell["attributes"].get("src", "")
    return {entry.split(":")[0] for entry in source.split("|") if entry and not entry.startswith("/")}


# ATTRIBUTION
# Yosys names a mapped cell after a net it touches. A name with an instance
# path places the cell. A name taken from a top-level net places nothing, so
# such a cell takes the units that its src file and every one of its nets
# have in common, a net counting the units of its hierarchical names or else
# those of the placed cells on it. Every net of a cell inside a unit has a
# name in that unit, so a cell whose nets share no unit is top-level logic.
def attribute(netlist):
    where = {}
    for name, cell in netlist.cells.items():
        hdlname = cell["attributes"].get("hdlname")
        unit = unit_of_path(hdlname.replace(" ", ".")) if hdlname else None
        if unit is None:
            unit = unit_of_path(name)
        if unit is not None:
            where[name] = unit

    file_units = defaultdict(set)
    for name, unit in where.items():
        for path in rtl_files(netlist.cells[name]):
            file_units[path].add(unit)

    pending = [name for name in netlist.cells if name not in where]
    net_cells = defaultdict(set)
    for name in pending:
        for bit in netlist.bits(name):
            net_cells[bit].add(name)
    for name in where:
        for bit in netlist.bits(name):
            if bit in net_cells:
                net_cells[bit].add(name)

    def candidates(name):
        common = None
        for path in rtl_files(netlist.cells[name]):
            if path in file_units:
                common = set(file_units[path]) if common is None else common & file_units[path]
        for bit in netlist.bits(name):
            units = netlist.net_units.get(bit) or {where[other] for other in net_cells[bit] if other in where}
            if units:
                common = set(units) if common is None else common & units
        return common

    while pending:
        found = {}
        for name in pending:
            common = candidates(name)
            if common is not None and len(common) == 1:
                found[name] = common.pop()
        if not found:
            found = {name: OTHER for name in pending if candidates(name) == set()}
        if not found:
            break
        where.update(found)
        pending = [name for name in pending if name not in found]
    return where, sorted(pending)


# CARRY FEEDS
# nextpnr starts every carry chain with a CCU2C of its own that brings in the
# carry, also a constant one, and adds one after the last cell and after any
# cell whose carry out also drives logic. Each such cell is counted in the
# unit of the chain cell that it serves.
def carry_feeds(netlist):
    def is_carry(name):
        return name in netlist.cells and netlist.cells[name]["type"] == "CCU2C"

    def previous(name):
        bit = netlist.single_bit(name, "CIN")
        source = netlist.driver.get(bit) if not isinstance(bit, str) else None
        return source[0] if source and source[1] == "COUT" and is_carry(source[0]) else None

    def following(name):
        bit = netlist.single_bit(name, "COUT")
        if bit is None:
            return []
        return [user for user, port in netlist.users.get(bit, []) if port == "CIN" and is_carry(user)]

    feeds = Counter()
    chained = 0
    for name, cell in netlist.cells.items():
        if cell["type"] != "CCU2C" or previous(name) is not None:
            continue
        chain = [name]
        while True:
            nexts = following(chain[-1])
            if len(nexts) > 1:
                raise UsageError(f"carry out of {chain[-1]} feeds {len(nexts)} chains, which is not modelled")
            if not nexts:
                break
            chain.append(nexts[0])
        carry_in = netlist.single_bit(name, "CIN")
        if carry_in is not None and carry_in not in ("x", "z"):
            feeds[name] += 1
        if len(chain) + 1 > CARRY_CHAIN_LIMIT:
            raise UsageError(f"carry chain from {name} has {len(chain)} cells, more than nextpnr places unsplit")
        for position, link in enumerate(chain):
            carry_out = netlist.single_bit(link, "COUT")
            if carry_out is None:
                continue
            if position == len(chain) - 1 or len(netlist.users.get(carry_out, [])) > 1:
                feeds[link] += 1
        chained += len(chain)
    carries = sum(1 for cell in netlist.cells.values() if cell["type"] == "CCU2C")
    if chained != carries:
        raise UsageError(f"{carries - chained} CCU2C cells are in no carry chain that starts from a carry in")
    return feeds


# COUNTS
def io_register(cell):
    return cell["type"] == "TRELLIS_FF" and "syn_useioff" in cell["attributes"]


def count(netlist, where, feeds):
    counts = {row: Counter() for row in ROWS}
    listed = defaultdict(list)
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        unit = where[name]
        figures = counts[unit]
        label = kind
        if kind == "LUT4":
            figures["logic_lut4"] += 1
        elif kind == "CCU2C":
            figures["carry_halves"] += 2 + 2 * feeds[name]
        elif kind == "TRELLIS_DPR16X4":
            # Four RAM LUTs and the two LUTs of the write port slice
            figures["ram_lut4"] += 6
        elif io_register(cell):
            label = "TRELLIS_FF in IOLOGIC"
        elif kind == "TRELLIS_FF":
            figures["flip_flops"] += 1
        elif kind == "DP16KD":
            figures["ebr"] += 1
        elif kind == "MULT18X18D":
            figures["multipliers"] += 1
        elif kind not in LISTED_TYPES:
            raise UsageError(f"cell {name} is a {kind}, a type that is not counted")
        if unit == OTHER or label != kind or kind in LISTED_TYPES:
            listed[unit].append((label, name))
    for figures in counts.values():
        figures["lut4"] = sum(figures[detail] for detail in DETAILS)
    return counts, listed


def totals(counts):
    result = Counter()
    for figures in counts.values():
        result.update(figures)
    return result


# CHECK AGAINST NEXTPNR
# The routed cells of the same netlist, by type, must equal the counts. Apart
# from the carry feeds, nextpnr adds the drivers of constant nets.
def check_cells(path, counts, feeds):
    placed = Counter()
    added_carry = 0
    constants = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                placed[row["type"]] += 1
                if row["cell"].startswith("$nextpnr_CCU2C_"):
                    added_carry += 1
                elif row["cell"] in ("$PACKER_GND", "$PACKER_VCC"):
                    constants.append(row["cell"])
    except (OSError, KeyError, csv.Error) as error:
        raise UsageError(f"cannot read placed cells {path}: {type(error).__name__}: {error}")
    if not placed:
        raise UsageError(f"no cells in {path}")

    total = totals(counts)
    comparison = [
        ("TRELLIS_COMB", total["lut4"] + len(constants), placed["TRELLIS_COMB"]),
        ("TRELLIS_FF", total["flip_flops"], placed["TRELLIS_FF"]),
        ("DP16KD", total["ebr"], placed["DP16KD"]),
        ("MULT18X18D", total["multipliers"], placed["MULT18X18D"]),
        ("carry feed halves", 2 * sum(feeds.values()), added_carry),
    ]
    lines = [f"cells of {path}", f"  {'type':<22}{'netlist':>9}{'nextpnr':>9}"]
    errors = []
    for label, expected, found in comparison:
        lines.append(f"  {label:<22}{expected:>9}{found:>9}")
        if expected != found:
            errors.append(f"{label}: {expected} from the netlist, {found} placed by nextpnr")
    return lines, constants, errors


# GROWTH CHECK
# A figure may reach 1.1 times its baseline and no more.
def read_baseline(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
        baseline = {row["unit"]: {figure: int(row[figure]) for figure in FIGURES} for row in rows}
    except (OSError, KeyError, ValueError, TypeError, csv.Error) as error:
        raise UsageError(f"cannot read baseline {path}: {type(error).__name__}: {error}")
    if not baseline:
        raise UsageError(f"baseline {path} holds no unit")
    return baseline


def growth(baseline, counts):
    lines = [f"{'unit':<46}{'type':<6}{'baseline':>9}{'limit':>8}{'current':>9}{'growth':>9}  result"]
    misses = []
    errors = []
    for unit, reference in baseline.items():
        if unit not in counts or not any(counts[unit][figure] for figure in FIGURES):
            errors.append(f"{unit}: unit of the baseline not in this netlist")
            continue
        for figure in FIGURES:
            before, after = reference[figure], counts[unit][figure]
            limit = 11 * before // 10
            change = f"{100.0 * (after - before) / before:+.1f}%" if before else "-"
            result = "FAIL" if after > limit else "ok"
            lines.append(f"{unit:<46}{HEADINGS[figure]:<6}{before:>9}{limit:>8}{after:>9}{change:>9}  {result}")
            if after > limit:
                misses.append(f"{unit}: {HEADINGS[figure]} grows from {before} to {after}, more than a tenth")
    for unit in ROWS:
        if unit not in baseline and any(counts[unit][figure] for figure in FIGURES):
            errors.append(f"{unit}: not in the baseline")
    return lines, misses, errors


# OUTPUT
def usage_table(counts, constants):
    rows = [(unit, counts[unit]) for unit in ROWS]
    if constants:
        rows.append(("constant drivers added by nextpnr", Counter(lut4=len(constants))))
    total = Counter()
    for _, figures in rows:
        total.update(figures)
    lines = [f"{'unit':<46}{'LUT4':>8}{'carry':>8}{'FF':>8}{'EBR':>6}{'MULT':>6}"]
    for unit, figures in rows + [("total", total)]:
        lines.append(f"{unit:<46}{figures['lut4']:>8}{figures['carry_halves']:>8}{figures['flip_flops']:>8}"
                     f"{figures['ebr']:>6}{figures['multipliers']:>6}")
    return lines


def write_csv(path, netlist_path, digest, counts):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by python3 flow/unit_usage.py {netlist_path} --csv {path}, netlist sha256 {digest}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["unit"] + FIGURES + DETAILS)
        for unit in ROWS:
            writer.writerow([unit] + [counts[unit][figure] for figure in FIGURES + DETAILS])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ldw_top")
    checks = parser.add_mutually_exclusive_group()
    checks.add_argument("--cells", help="cells.csv of a routed run of the same netlist")
    checks.add_argument("--baseline", help="per-unit CSV that no unit may outgrow by more than a tenth")
    parser.add_argument("--csv", help="write the per-unit counts here")
    arguments = parser.parse_args()

    misses = []
    errors = []
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        where, unplaced = attribute(netlist)
        errors = [f"{name} ({netlist.cells[name]['type']}) cannot be attributed to a unit" for name in unplaced]
        if errors:
            raise UsageError("nothing is counted while a cell has no unit")
        feeds = carry_feeds(netlist)
        counts, listed = count(netlist, where, feeds)

        if arguments.baseline:
            lines, misses, errors = growth(read_baseline(arguments.baseline), counts)
            print("\n".join(lines))
        else:
            constants = []
            check_lines = []
            if arguments.cells:
                check_lines, constants, errors = check_cells(arguments.cells, counts, feeds)
                listed[OTHER] += [("TRELLIS_COMB", name) for name in constants]
            print("\n".join(usage_table(counts, constants)))
            print(f"LUT4 counts logic LUTs, two per CCU2C with the {sum(feeds.values())} that nextpnr adds as carry "
                  "feeds,\nand six per TRELLIS_DPR16X4. FF counts fabric flip-flops, not those that nextpnr moves "
                  "into IOLOGIC.")
            if check_lines:
                print()
                print("\n".join(check_lines))
            for unit in ROWS:
                if listed[unit]:
                    print()
                    print(f"{unit}: {len(listed[unit])} cells" + (" not counted above" if unit != OTHER else ""))
                    for kind, name in sorted(listed[unit]):
                        print(f"  {kind:<22}{name}")

        if arguments.csv:
            write_csv(arguments.csv, arguments.netlist, netlist.digest, counts)
    except UsageError as error:
        errors.append(str(error))

    # Growth over a tenth is a miss, and every other fault a failure of the check
    for miss in misses:
        print(f"MISS: unit usage: {miss}")
    for error in errors:
        print(f"FAIL: unit usage: {error}")
    return 1 if misses or errors else 0


if __name__ == "__main__":
    sys.exit(main())
