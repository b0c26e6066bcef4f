#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))
from check_lpf import (BANK_PLAN_HEADER, CLOCK_PLAN_HEADER, DEFAULT_IODB, IO_VOLTAGE, PACKAGE,  # noqa: E402
                       PIN_PLAN_HEADER, InputError, parameter_value, parse_lpf, read_csv, read_netlist)

PORT_HEADER = ["Port", "Pin", "Bank", "I/O standard", "Direction"]
BANK_HEADER = ["Bank", "Edge", "VCCIO", "Pins used", "Use"]
CLOCK_HEADER = ["Clock", "Source", "Frequency", "Dividers (CLKI, CLKFB, CLKOP, CPHASE)", "VCO",
                "Constraint", "Global buffer"]
RESET_HEADER = ["Reset", "Clock", "Asserted by"]
DIVIDERS = ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", "CLKOP_CPHASE")
PLL_NAMES = {"core": "clk_core", "pixel": "clk_pix"}
CLOCK_PORTS = {"TRELLIS_FF": ["CLK"], "DP16KD": ["CLKA", "CLKB"], "IDDRX1F": ["SCLK"], "ODDRX1F": ["SCLK"],
               "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"], "TRELLIS_DPR16X4": ["WCK"]}


# DOCUMENT
def read_tables(path):
    # list-tables of an RST file, each as its header row and body rows
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    tables = []
    number = 0
    while number < len(lines):
        if lines[number].startswith(".. list-table::"):
            rows = []
            number += 1
            while number < len(lines) and (not lines[number].strip() or lines[number].startswith(" ")):
                text = lines[number]
                if match := re.match(r"\s+\* - ?(.*)", text):
                    rows.append([match[1].strip()])
                elif match := re.match(r"\s+- ?(.*)", text):
                    if not rows:
                        raise InputError(f"{path}:{number + 1}: table cell before the first row")
                    rows[-1].append(match[1].strip())
                elif text.strip() and not text.strip().startswith(":") and rows:
                    rows[-1][-1] = (rows[-1][-1] + " " + text.strip()).strip()
                number += 1
            if not rows:
                raise InputError(f"{path}:{number}: empty list-table")
            tables.append({"header": rows[0], "rows": rows[1:]})
            continue
        number += 1
    return tables


def find_table(tables, header, path):
    found = [table for table in tables if table["header"] == header]
    if len(found) != 1:
        raise InputError(f"{path} has {len(found)} tables with the header {' | '.join(header)}, expected one")
    for row in found[0]["rows"]:
        if len(row) != len(header):
            raise InputError(f"{path}: row '{row[0]}' of the {header[0]} table has {len(row)} cells, "
                             f"expected {len(header)}")
    return found[0]["rows"]


def expand_port(name, pins):
    pins = [pin for pin in re.split(r"[,\s]+", re.sub(r"\(bit 0 first\)", "", pins)) if pin]
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match is None:
        return {name: pins[0] if len(pins) == 1 else pins}
    high, low = int(match[2]), int(match[3])
    if len(pins) != high - low + 1:
        return {name: pins}
    return {f"{match[1]}[{low + index}]": pin for index, pin in enumerate(pins)}


def megahertz(text):
    match = re.fullmatch(r"([\d.]+) MHz", text)
    return float(match[1]) if match else None


# DEVICE AND NETLISTS
def read_package(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
        sites = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        last_row = max(m["row"] for m in database["pio_metadata"])
        last_column = max(m["col"] for m in database["pio_metadata"])
        pins = {}
        for pin, location in database["packages"][PACKAGE].items():
            info = sites[(location["row"], location["col"], location["pio"])]
            edge = ("left" if location["col"] == 0 else "right" if location["col"] == last_column
                    else "top" if location["row"] == 0 else "bottom" if location["row"] == last_row else None)
            pins[pin] = {"bank": int(info["bank"]), "function": info.get("function", ""), "edge": edge}
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the {PACKAGE} pins from {path}: {error}")
    return pins


class Netlist:
    def __init__(self, path, top):
        self.ports, self.nets, self.cells = read_netlist(path, top)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)

    def bits(self, name):
        if name in self.nets:
            return self.nets[name]
        if name in self.ports:
            return self.ports[name]["bits"]
        return None

    def sources(self, bit):
        # walk back through LUT4 cells to flip-flops, PLLs and ports
        found, stack, seen = set(), [bit], set()
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            cell = self.driver.get(bit)
            if cell is not None and self.cells[cell[0]]["type"] == "LUT4":
                for port in "ABCD":
                    stack.extend(self.cells[cell[0]]["connections"].get(port, []))
            else:
                found.add(bit)
        return found


def packed_globals(path, top):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read packed netlist {path}: {error}")
    module = modules.get(top) or next((m for m in modules.values() if m.get("attributes", {}).get("top")), None)
    if module is None:
        raise InputError(f"packed netlist {path} has no module {top}")
    names = collections.defaultdict(set)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names[bit].add(name.replace("$TRELLIS_IO_IN", ""))
    buffers = [cell for cell in module["cells"].values() if cell["type"] == "DCCA"]
    if not buffers:
        raise InputError(f"packed netlist {path} holds no DCCA, so the global clocks cannot be checked")
    return [names[cell["connections"]["CLKI"][0]] for cell in buffers]


# Both netlists are large, so the self-test reads each one once.
LOADED = {}


def load(kind, path, top):
    if (kind, path) not in LOADED:
        LOADED[(kind, path)] = Netlist(path, top) if kind == "netlist" else packed_globals(path, top)
    return LOADED[(kind, path)]


# CHECKS
class Checker:
    def __init__(self, args):
        self.args = args
        self.errors = []

    def error(self, message):
        self.errors.append(message)

    def run(self):
        self.pins = read_package(self.args.iodb)
        self.plan = {row["port"]: row for row in read_csv(self.args.pin_plan, PIN_PLAN_HEADER)}
        self.bank_plan = {int(row["bank"]): row for row in read_csv(self.args.bank_plan, BANK_PLAN_HEADER)}
        self.clock_plan = {row["clock"]: row for row in read_csv(self.args.clock_plan, CLOCK_PLAN_HEADER)}
        lpf = parse_lpf(self.args.lpf)
        self.located = {entry["port"]: entry["site"] for entry in lpf["locate"]}
        self.io_types = {entry["port"]: entry["settings"].get("IO_TYPE") for entry in lpf["iobuf"]}
        self.frequencies = {entry["name"]: entry for entry in lpf["frequency"]}
        self.netlist = load("netlist", self.args.netlist, self.args.top)
        self.globals = load("packed", self.args.packed, self.args.top)

        tables = read_tables(self.args.doc)
        self.check_ports(find_table(tables, PORT_HEADER, self.args.doc), self.args.doc)
        self.check_banks(find_table(tables, BANK_HEADER, self.args.doc))
        self.check_clocks(find_table(tables, CLOCK_HEADER, self.args.doc))
        self.check_resets(find_table(tables, RESET_HEADER, self.args.doc))
        self.check_prose()
        interface = read_tables(self.args.interface)
        self.check_ports(find_table(interface, PORT_HEADER + ["Function"], self.args.interface),
                         self.args.interface)
        return self.errors

    # PORTS
    def check_ports(self, rows, path):
        name = os.path.basename(path)
        documented = {}
        for port, pins, bank, io_type, direction, *_ in rows:
            for bit, pin in expand_port(port, pins).items():
                where = f"{name}: {bit}"
                if isinstance(pin, list):
                    self.error(f"{where}: {len(pin)} pins listed for the port width")
                    continue
                if bit in documented:
                    self.error(f"{where}: listed twice")
                documented[bit] = pin
                if bit not in self.located:
                    self.error(f"{where}: has no LOCATE in the LPF")
                elif self.located[bit] != pin:
                    self.error(f"{where}: doc gives pin {pin}, LPF has {self.located[bit]}")
                if pin not in self.pins:
                    self.error(f"{where}: pin {pin} does not exist in {PACKAGE}")
                elif str(self.pins[pin]["bank"]) != bank:
                    self.error(f"{where}: doc gives bank {bank}, pin {pin} is in bank {self.pins[pin]['bank']}")
                if self.io_types.get(bit) != io_type:
                    self.error(f"{where}: doc gives {io_type}, LPF has {self.io_types.get(bit)}")
                netlist_port = self.netlist.ports.get(bit)
                if netlist_port is None:
                    self.error(f"{where}: not a port of the netlist")
                elif netlist_port["direction"] != direction:
                    self.error(f"{where}: doc gives {direction}, netlist has {netlist_port['direction']}")
                plan = self.plan.get(bit)
                if plan is None:
                    self.error(f"{where}: not in the pin plan")
                elif (plan["pin"], plan["bank"], plan["io_type"], plan["direction"]) != (pin, bank, io_type, direction):
                    self.error(f"{where}: doc row differs from the pin plan row "
                               f"{plan['pin']}, {plan['bank']}, {plan['io_type']}, {plan['direction']}")
        for bit in sorted(set(self.netlist.ports) | set(self.located) | set(self.plan)):
            if bit not in documented:
                self.error(f"{name}: port {bit} of the netlist, LPF or pin plan is not in the port table")

    # BANKS
    def check_banks(self, rows):
        package_banks = collections.Counter(info["bank"] for info in self.pins.values())
        used = collections.Counter(self.pins[pin]["bank"] for pin in self.located.values() if pin in self.pins)
        listed = set()
        for bank, edge, vccio, pins_used, _ in rows:
            where = f"bank {bank}"
            if not bank.isdigit() or int(bank) not in package_banks:
                self.error(f"{where}: no such bank in {PACKAGE}")
                continue
            bank = int(bank)
            listed.add(bank)
            edges = {info["edge"] for info in self.pins.values() if info["bank"] == bank}
            if edges != {edge}:
                self.error(f"{where}: doc gives edge {edge}, its pins are on {', '.join(sorted(map(str, edges)))}")
            plan = self.bank_plan.get(bank)
            planned = plan["vccio"] if plan else None
            match = re.fullmatch(r"([\d.]+) V", vccio)
            if match is None and vccio not in ("not set", "configuration"):
                self.error(f"{where}: cannot read VCCIO '{vccio}'")
            elif plan is None:
                self.error(f"{where}: not in the bank plan")
            elif (match[1] if match else "") != planned:
                self.error(f"{where}: doc gives VCCIO {vccio}, bank plan has {planned or 'none'}")
            if match:
                for port, pin in self.located.items():
                    if self.pins.get(pin, {}).get("bank") == bank and IO_VOLTAGE.get(self.io_types.get(port)) != float(match[1]):
                        self.error(f"{where}: {port} is {self.io_types.get(port)} in a {vccio} bank")
            count = re.fullmatch(r"(\d+) of (\d+)", pins_used)
            if count is None:
                self.error(f"{where}: cannot read pins used '{pins_used}'")
            elif (int(count[1]), int(count[2])) != (used[bank], package_banks[bank]):
                self.error(f"{where}: doc gives {pins_used} pins, LPF uses {used[bank]} of {package_banks[bank]}")
        for bank in sorted(set(package_banks) - listed):
            self.error(f"bank {bank} of {PACKAGE} is not in the bank table")

    # CLOCKS
    def check_clocks(self, rows):
        self.clock_bits = {}
        plls = {tuple(cell["connections"]["CLKOP"]): cell for cell in self.netlist.cells.values()
                if cell["type"] == "EHXPLLL"}
        documented_globals = set()

        for clock, source, frequency, dividers, vco, constraint, buffer in rows:
            where = f"clock {clock}"
            bits = self.netlist.bits(clock)
            plan = self.clock_plan.get(clock)
            if bits is None:
                self.error(f"{where}: not a net or port of the netlist")
                continue
            self.clock_bits[clock] = bits
            if plan is None:
                self.error(f"{where}: not in the clock plan")
                continue
            mhz = megahertz(frequency)
            if mhz is None or abs(mhz - float(plan["frequency_mhz"])) > 1e-6:
                self.error(f"{where}: doc gives {frequency}, clock plan has {plan['frequency_mhz']} MHz")

            if match := re.fullmatch(r"pin (\w+) \((\w+)\)", source):
                pin, function = match[1], match[2]
                if plan["source"] != "port":
                    self.error(f"{where}: doc gives a pin, clock plan has source {plan['source']}")
                if self.located.get(clock) != pin:
                    self.error(f"{where}: doc gives pin {pin}, LPF has {self.located.get(clock)}")
                if self.pins.get(pin, {}).get("function") != function:
                    self.error(f"{where}: pin {pin} has function {self.pins.get(pin, {}).get('function')}, doc says {function}")
            elif match := re.fullmatch(r"EHXPLLL from (\w+)", source):
                if plan["source"] != "pll":
                    self.error(f"{where}: doc gives a PLL, clock plan has source {plan['source']}")
                pll = plls.get(tuple(bits))
                if pll is None:
                    self.error(f"{where}: no EHXPLLL drives it in the netlist")
                else:
                    if pll["connections"].get("CLKI") != self.netlist.bits(match[1]):
                        self.error(f"{where}: its EHXPLLL is not fed from {match[1]}")
                    values = [parameter_value(pll, key) for key in DIVIDERS]
                    given = [int(value) for value in re.findall(r"\d+", dividers)]
                    planned = [int(plan[key.lower()]) for key in DIVIDERS]
                    if given != values or given != planned:
                        self.error(f"{where}: doc gives dividers {dividers}, netlist has "
                                   f"{', '.join(map(str, values))}, clock plan has {', '.join(map(str, planned))}")
                    if megahertz(vco) is None or abs(megahertz(vco) - float(plan["vco_mhz"])) > 1e-6 \
                            or abs(megahertz(vco) - mhz * values[2]) > 1e-3:
                        self.error(f"{where}: doc gives VCO {vco}, clock plan has {plan['vco_mhz']} MHz, "
                                   f"dividers give {mhz * values[2]:g} MHz")
            elif match := re.fullmatch(r"(\w+) on a global buffer", source):
                if plan["source"] != "buffer" or plan["reference"] != match[1]:
                    self.error(f"{where}: doc gives a buffer of {match[1]}, clock plan has source {plan['source']} "
                               f"from '{plan['reference']}'")
                if bits != self.netlist.bits(match[1]):
                    self.error(f"{where}: not the same net as {match[1]} in the netlist")
            else:
                self.error(f"{where}: cannot read source '{source}'")
            if not source.startswith("EHXPLLL") and (dividers or vco):
                self.error(f"{where}: doc gives PLL dividers or a VCO for a clock without a PLL")

            entry = self.frequencies.get(clock)
            if constraint == "FREQUENCY PORT":
                if entry is None or entry["kind"] != "PORT" or abs(entry["mhz"] - mhz) > 1e-6:
                    self.error(f"{where}: doc gives FREQUENCY PORT {frequency}, LPF has "
                               f"{'none' if entry is None else entry['kind'] + ' ' + format(entry['mhz'], 'g') + ' MHz'}")
            elif constraint == "derived by nextpnr" or constraint.startswith("same net as "):
                if entry is not None:
                    self.error(f"{where}: doc says {constraint}, but the LPF has a FREQUENCY for it")
            else:
                self.error(f"{where}: cannot read constraint '{constraint}'")

            if buffer == "DCCA":
                documented_globals.add(clock)
                if not any(clock in names for names in self.globals):
                    self.error(f"{where}: doc gives a DCCA, the packed netlist has none on it")
            elif match := re.fullmatch(r"DCCA of (\w+)", buffer):
                if bits != self.netlist.bits(match[1]):
                    self.error(f"{where}: doc gives the DCCA of {match[1]}, which is another net")
            elif buffer == "none":
                if any(clock in names for names in self.globals):
                    self.error(f"{where}: doc gives no global buffer, the packed netlist has a DCCA on it")
            else:
                self.error(f"{where}: cannot read global buffer '{buffer}'")

        for names in self.globals:
            if not names & documented_globals:
                self.error(f"packed netlist has a DCCA on {'/'.join(sorted(names))}, not in the clock table")
        for name in self.frequencies:
            if name not in self.clock_bits:
                self.error(f"LPF has a FREQUENCY for {name}, which is not in the clock table")

        # every clock pin of the netlist must be a documented clock
        known = {bit for bits in self.clock_bits.values() for bit in bits}
        for cell_name, cell in self.netlist.cells.items():
            for port in CLOCK_PORTS.get(cell["type"], []):
                for bit in cell["connections"].get(port, []):
                    if bit not in known and not isinstance(bit, str):
                        self.error(f"{cell_name}.{port} is clocked by a net that is not in the clock table")
                        known.add(bit)

    # RESETS
    def check_resets(self, rows):
        netlist = self.netlist
        origin = re.compile(r"(^|[/|])rtl/platform/reset_sync\.sv:")
        synchroniser_flops = {name for name, cell in netlist.cells.items() if cell["type"] == "TRELLIS_FF"
                              and origin.search(cell.get("attributes", {}).get("src", ""))}
        if not synchroniser_flops:
            self.error("the netlist has no flip-flop from rtl/platform/reset_sync.sv, so the resets cannot be checked")
        found_flops = set()
        for reset, clock, asserted in rows:
            where = f"reset {reset}"
            bits = netlist.bits(reset)
            if bits is None or len(bits) != 1 or bits[0] not in netlist.driver:
                self.error(f"{where}: not a driven net of the netlist")
                continue
            if clock not in self.clock_bits:
                self.error(f"{where}: clock {clock} is not in the clock table")
                continue
            last_name, _ = netlist.driver[bits[0]]
            last = netlist.cells[last_name]
            first_name, _ = netlist.driver.get(last["connections"].get("DI", ["x"])[0], (None, None))
            first = netlist.cells.get(first_name)
            if first is None or last["type"] != "TRELLIS_FF" or first["type"] != "TRELLIS_FF":
                self.error(f"{where}: not driven by two flip-flops in a row")
                continue
            found_flops |= {first_name, last_name}
            if not {first_name, last_name} <= synchroniser_flops:
                self.error(f"{where}: not driven by a reset_sync instance")
            for stage in (first, last):
                if stage["connections"]["CLK"] != self.clock_bits[clock]:
                    self.error(f"{where}: a synchroniser stage is not clocked by {clock}")
                if (parameter_value(stage, "SRMODE"), parameter_value(stage, "REGSET")) != ("ASYNC", "SET"):
                    self.error(f"{where}: a synchroniser stage is not set asynchronously")
                if stage["connections"]["LSR"] != first["connections"]["LSR"]:
                    self.error(f"{where}: the two synchroniser stages have different resets")
            if first["connections"]["DI"] != ["0"]:
                self.error(f"{where}: the first synchroniser stage does not load 0")

            expected = set()
            for term in (part.strip() for part in asserted.split(",")):
                if match := re.fullmatch(r"(\w+) low", term):
                    source = netlist.bits(match[1])
                elif match := re.fullmatch(r"(\w+) PLL out of lock", term):
                    clock_bits = netlist.bits(PLL_NAMES.get(match[1], ""))
                    pll = next((cell for cell in netlist.cells.values() if cell["type"] == "EHXPLLL"
                                and cell["connections"]["CLKOP"] == clock_bits), None)
                    source = pll["connections"]["LOCK"] if pll else None
                else:
                    source = netlist.bits(term)
                if source is None:
                    self.error(f"{where}: cannot find '{term}' in the netlist")
                    continue
                expected |= set(source)
            actual = netlist.sources(first["connections"]["LSR"][0])
            if actual - expected:
                extra = sorted(self.net_name(bit) for bit in actual - expected)
                self.error(f"{where}: the netlist also asserts it from {', '.join(extra)}")
            if expected - actual:
                missing = sorted(self.net_name(bit) for bit in expected - actual)
                self.error(f"{where}: the netlist does not assert it from {', '.join(missing)}")
        for name in sorted(synchroniser_flops - found_flops):
            self.error(f"reset synchroniser flip-flop {name} belongs to no reset of the table")

    def net_name(self, bit):
        names = [name for name, bits in self.netlist.nets.items() if bits == [bit]]
        return min(names, key=lambda name: (name.count("."), len(name))) if names else str(bit)

    # PROSE
    def check_prose(self):
        name = os.path.basename(self.args.doc)
        with open(self.args.doc) as handle:
            text = " ".join(handle.read().split())
        match = re.search(r"uses (\d+) of the (\d+) user I/O", text)
        if match is None:
            self.error(f"{name}: no sentence 'uses N of the M user I/O'")
        elif (int(match[1]), int(match[2])) != (len(self.located), len(self.pins)):
            self.error(f"{name}: doc says {match[1]} of {match[2]} user I/O, LPF uses "
                       f"{len(self.located)} of {len(self.pins)}")
        functions = {info["function"] for info in self.pins.values() if info["function"]}
        pairs = re.findall(r"\b([A-Z_]+\d_\d) \(([A-Z]{1,2}\d{1,2})\)", text)
        pairs += [(function, pin) for pin, function in re.findall(r"\b([A-Z]{1,2}\d{1,2}) \(([A-Z_]+\d_\d)\)", text)]
        for function, pin in pairs:
            if function in functions and self.pins.get(pin, {}).get("function") != function:
                self.error(f"{name}: names pin {pin} as {function}, the database has "
                           f"{self.pins.get(pin, {}).get('function') or 'no such pin'}")


def check(args):
    try:
        return Checker(args).run()
    except InputError as error:
        return [str(error)]
    except (ValueError, KeyError, TypeError, IndexError) as error:
        return [f"cannot complete the check: {type(error).__name__}: {error}"]


def selftest(args):
    folder = args.selftest
    cases = read_csv(os.path.join(folder, "expected.csv"), ["case", "document", "message"])
    files = sorted(name for name in os.listdir(folder) if name.endswith(".rst"))
    listed = [row["case"] for row in cases]
    problems = [f"{name} has no row in expected.csv" for name in files if name not in listed]
    problems += [f"expected.csv lists {name}, which does not exist" for name in listed if name not in files]

    for row in cases:
        if row["case"] not in files:
            continue
        if row["document"] not in ("doc", "interface"):
            problems.append(f"{row['case']}: document must be doc or interface")
            continue
        errors = check(argparse.Namespace(**{**vars(args), row["document"]: os.path.join(folder, row["case"])}))
        if not errors:
            problems.append(f"{row['case']}: passed, expected a failure")
        elif not any(row["message"] in error for error in errors):
            problems.append(f"{row['case']}: failed without '{row['message']}', got: {'; '.join(errors)}")
        else:
            print(f"  {row['case']:<28} fails as expected: {next(e for e in errors if row['message'] in e)}")

    errors = check(args)
    if errors:
        problems.append(f"{args.doc} fails: {'; '.join(errors)}")
    else:
        print(f"  {os.path.basename(args.doc):<28} passes")

    for problem in problems:
        print(f"FAIL: {problem}", file=sys.stderr)
    print(f"Pin document self-test: {len(cases) + 1 - len(problems)} of {len(cases) + 1} cases as expected")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc/pins.rst"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc/interface.rst"))
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints/ldw.lpf"))
    parser.add_argument("--pin-plan", default=os.path.join(ROOT, "constraints/pin_plan.csv"))
    parser.add_argument("--clock-plan", default=os.path.join(ROOT, "constraints/clock_plan.csv"))
    parser.add_argument("--bank-plan", default=os.path.join(ROOT, "constraints/bank_plan.csv"))
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB))
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist")
    parser.add_argument("--packed", required=True, help="packed JSON netlist from nextpnr --pack-only")
    parser.add_argument("--top", default="ldw_top")
    parser.add_argument("--selftest", metavar="FOLDER", help="run the bad documents in FOLDER, then --doc")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args)

    errors = check(args)
    for error in errors:
        print(f"FAIL: {error}", file=sys.stderr)
    if errors:
        return 1
    print(f"{args.doc} and the ports of {args.interface} match the LPF, the plans and the netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
