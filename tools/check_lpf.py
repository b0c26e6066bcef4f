#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

IO_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}
IOBUF_KEYS = {"IO_TYPE", "PULLMODE", "DRIVE", "SLEWRATE", "HYSTERESIS", "OPENDRAIN"}
UNIT_MHZ = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}

# ECP5 EHXPLLL limits from the family data sheet, in MHz
PFD_RANGE = (3.125, 400.0)
VCO_RANGE = (400.0, 800.0)

PIN_PLAN_HEADER = ["port", "pin", "bank", "function", "io_type", "direction", "group"]
CLOCK_PLAN_HEADER = ["clock", "source", "reference", "frequency_mhz", "clki_div", "clkfb_div",
                     "clkop_div", "clkop_cphase", "vco_mhz", "pin_function"]
BANK_PLAN_HEADER = ["bank", "vccio", "use"]

LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', re.I)
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*[\w.]+)+)', re.I)
FREQUENCY = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+(\d+(?:\.\d*)?|\.\d+)\s*(MHZ|KHZ|HZ)', re.I)


class InputError(Exception):
    pass


def same_frequency(a, b):
    return abs(a - b) <= 1e-6 * max(abs(a), abs(b))


def read_csv(path, header):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not rows or rows[0] != header:
        raise InputError(f"{path}: header must be {','.join(header)}")
    records = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise InputError(f"{path}:{number}: expected {len(header)} fields, found {len(row)}")
        records.append(dict(zip(header, (field.strip() for field in row)), line=number))
    return records


def read_iodb(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
        sites = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        pins = {}
        for pin, location in database["packages"][PACKAGE].items():
            info = sites[(location["row"], location["col"], location["pio"])]
            pins[pin] = {"bank": int(info["bank"]), "function": info.get("function", "")}
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the {PACKAGE} pins from {path}: {error}")
    return pins


def read_netlist(path, top):
    try:
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read module {top} from netlist {path}: {error}")

    ports = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        if len(bits) == 1 and "offset" not in port:
            ports[name] = {"direction": port["direction"], "bits": bits}
            continue
        offset = port.get("offset", 0)
        for index, bit in enumerate(bits):
            number = offset + (len(bits) - 1 - index if port.get("upto") else index)
            ports[f"{name}[{number}]"] = {"direction": port["direction"], "bits": [bit]}
    nets = {name: net["bits"] for name, net in module["netnames"].items()}
    return ports, nets, module["cells"]


def parse_lpf(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    statements = []
    pending, first_line = "", None
    for number, line in enumerate(text.splitlines(), 1):
        line = re.split(r"#|//", line, maxsplit=1)[0]
        for piece in re.split(r"(;)", line):
            if piece == ";":
                statements.append((first_line or number, " ".join(pending.split())))
                pending, first_line = "", None
            elif piece.strip():
                first_line = first_line or number
                pending += " " + piece
    if pending.strip():
        raise InputError(f"{path}:{first_line}: statement has no closing semicolon: {pending.strip()}")

    parsed = {"locate": [], "iobuf": [], "frequency": []}
    for number, statement in statements:
        if not statement:
            continue
        if match := LOCATE.fullmatch(statement):
            parsed["locate"].append({"line": number, "port": match[1], "site": match[2]})
        elif match := IOBUF.fullmatch(statement):
            settings = dict(re.findall(r"(\w+)\s*=\s*([\w.]+)", match[2]))
            parsed["iobuf"].append({"line": number, "port": match[1],
                                    "settings": {k.upper(): v for k, v in settings.items()}})
        elif match := FREQUENCY.fullmatch(statement):
            parsed["frequency"].append({"line": number, "kind": match[1].upper(), "name": match[2],
                                        "mhz": float(match[3]) * UNIT_MHZ[match[4].upper()]})
        else:
            raise InputError(f"{path}:{number}: unparsed statement: {statement}")
    return parsed


def run_ecppll(reference, frequency):
    if shutil.which("ecppll") is None:
        raise InputError("ecppll not found, cannot check the PLL dividers")
    with tempfile.TemporaryDirectory() as folder:
        module = os.path.join(folder, "pll.v")
        result = subprocess.run(["ecppll", "-i", f"{reference:g}", "-o", f"{frequency:g}", "-f", module],
                                capture_output=True, text=True, timeout=60)
        if result.returncode != 0:
            raise InputError(f"ecppll -i {reference:g} -o {frequency:g} failed: {result.stderr.strip()}")
        with open(module) as handle:
            verilog = handle.read()
    fields = {"clki_div": r"Refclk divisor:\s*(\d+)", "clkfb_div": r"Feedback divisor:\s*(\d+)",
              "clkop_div": r"clkout0 divisor:\s*(\d+)", "frequency": r"clkout0 frequency:\s*([\d.]+)"}
    values = {}
    for key, pattern in fields.items():
        match = re.search(pattern, result.stdout)
        if match is None:
            raise InputError(f"cannot parse '{key}' from ecppll output")
        values[key] = float(match[1])
    match = re.search(r"\.CLKOP_CPHASE\((\d+)\)", verilog)
    if match is None:
        raise InputError("cannot parse CLKOP_CPHASE from ecppll output")
    values["clkop_cphase"] = float(match[1])
    return values


def parameter_value(cell, name):
    value = cell["parameters"].get(name)
    if value is None:
        return None
    if isinstance(value, int):
        return value
    return int(value, 2) if re.fullmatch(r"[01]+", value) else value.strip()


class Checker:
    def __init__(self, args):
        self.args = args
        self.errors = []

    def error(self, message):
        self.errors.append(message)

    # PLANS
    def check_bank_plan(self):
        self.banks = {}
        for row in read_csv(self.args.banks, BANK_PLAN_HEADER):
            bank = int(row["bank"])
            if bank in self.banks:
                self.error(f"bank plan lists bank {bank} twice")
            self.banks[bank] = {"vccio": float(row["vccio"]) if row["vccio"] else None, "use": row["use"]}

    def check_pin_plan(self):
        self.plan = {}
        owners = {}
        for row in read_csv(self.args.pins, PIN_PLAN_HEADER):
            port, pin = row["port"], row["pin"]
            where = f"pin plan line {row['line']} ({port})"
            if port in self.plan:
                self.error(f"{where}: port listed twice")
            self.plan[port] = row
            if pin in owners:
                self.error(f"{where}: pin {pin} is also planned for {owners[pin]}")
            owners[pin] = port
            if pin not in self.pins:
                self.error(f"{where}: pin {pin} does not exist in {PACKAGE}")
                continue
            actual = self.pins[pin]
            if str(actual["bank"]) != row["bank"]:
                self.error(f"{where}: pin {pin} is in bank {actual['bank']}, plan says {row['bank']}")
            if actual["function"] != row["function"]:
                self.error(f"{where}: pin {pin} has function '{actual['function']}', plan says '{row['function']}'")
            if row["io_type"] not in IO_VOLTAGE:
                self.error(f"{where}: unknown I/O type {row['io_type']}")
            if row["direction"] not in ("input", "output"):
                self.error(f"{where}: direction must be input or output")

    def check_clock_plan(self):
        self.clocks = {}
        for row in read_csv(self.args.clocks, CLOCK_PLAN_HEADER):
            if row["clock"] in self.clocks:
                self.error(f"clock plan lists {row['clock']} twice")
            row["mhz"] = float(row["frequency_mhz"])
            self.clocks[row["clock"]] = row

        for name, row in self.clocks.items():
            source = row["source"]
            if source == "port":
                continue
            reference = self.clocks.get(row["reference"])
            if reference is None:
                self.error(f"clock {name}: reference '{row['reference']}' is not in the clock plan")
                continue
            if source == "buffer":
                if not same_frequency(row["mhz"], reference["mhz"]):
                    self.error(f"clock {name}: {row['mhz']:g} MHz differs from its reference {reference['mhz']:g} MHz")
            elif source == "pll":
                self.check_pll_plan(name, row, reference["mhz"])
            else:
                self.error(f"clock {name}: unknown source '{source}'")

    def check_pll_plan(self, name, row, reference):
        try:
            dividers = {key: int(row[key]) for key in ("clki_div", "clkfb_div", "clkop_div", "clkop_cphase")}
            vco = float(row["vco_mhz"])
        except ValueError:
            self.error(f"clock {name}: PLL dividers and VCO must be numbers")
            return
        pfd = reference / dividers["clki_div"]
        output = pfd * dividers["clkfb_div"]
        if not PFD_RANGE[0] <= pfd <= PFD_RANGE[1]:
            self.error(f"clock {name}: PFD {pfd:g} MHz is outside {PFD_RANGE[0]:g} to {PFD_RANGE[1]:g} MHz")
        if not same_frequency(output, row["mhz"]):
            self.error(f"clock {name}: dividers give {output:g} MHz, plan says {row['mhz']:g} MHz")
        if not same_frequency(output * dividers["clkop_div"], vco):
            self.error(f"clock {name}: dividers give a VCO of {output * dividers['clkop_div']:g} MHz, plan says {vco:g}")
        if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
            self.error(f"clock {name}: VCO {vco:g} MHz is outside {VCO_RANGE[0]:g} to {VCO_RANGE[1]:g} MHz")

        suggested = run_ecppll(reference, row["mhz"])
        for key in ("clki_div", "clkfb_div", "clkop_div", "clkop_cphase"):
            if suggested[key] != dividers[key]:
                self.error(f"clock {name}: ecppll gives {key} {suggested[key]:g}, plan says {dividers[key]}")

    # LPF
    def check_lpf(self):
        lpf = parse_lpf(self.args.lpf)
        located = {}
        sites = {}
        for entry in lpf["locate"]:
            port, site, where = entry["port"], entry["site"], f"LPF line {entry['line']}"
            if port in located:
                self.error(f"{where}: second LOCATE for {port}")
                continue
            located[port] = site
            if site in sites:
                self.error(f"{where}: {port} and {sites[site]} share pin {site}")
            sites[site] = port
            if site not in self.pins:
                self.error(f"{where}: {port} is located at {site}, which does not exist in {PACKAGE}")
            if port not in self.plan:
                self.error(f"{where}: {port} is not in the pin plan")
            elif self.plan[port]["pin"] != site:
                self.error(f"{where}: {port} is located at {site}, pin plan has {self.plan[port]['pin']}")

        io_types = {}
        for entry in lpf["iobuf"]:
            port, settings, where = entry["port"], entry["settings"], f"LPF line {entry['line']}"
            unknown = set(settings) - IOBUF_KEYS
            if unknown:
                self.error(f"{where}: unknown IOBUF setting {', '.join(sorted(unknown))} on {port}")
            if "IO_TYPE" not in settings:
                self.error(f"{where}: IOBUF for {port} has no IO_TYPE")
                continue
            if port in io_types:
                self.error(f"{where}: second IO_TYPE for {port}")
                continue
            io_types[port] = settings["IO_TYPE"]
            if port not in self.plan:
                self.error(f"{where}: IOBUF for {port}, which is not in the pin plan")
            elif self.plan[port]["io_type"] != settings["IO_TYPE"]:
                self.error(f"{where}: {port} has IO_TYPE={settings['IO_TYPE']}, pin plan has {self.plan[port]['io_type']}")

        for port in self.plan:
            if port not in located:
                self.error(f"{port} has no LOCATE in the LPF")
            if port not in io_types:
                self.error(f"{port} has no IO_TYPE in the LPF")

        self.check_banks(located, io_types)
        self.check_frequencies(lpf["frequency"], located)

    def check_banks(self, located, io_types):
        voltages = {}
        for port, site in located.items():
            if site not in self.pins:
                continue
            bank = self.pins[site]["bank"]
            plan = self.banks.get(bank)
            if plan is None or plan["vccio"] is None:
                use = plan["use"] if plan else "not in the bank plan"
                self.error(f"{port} at {site} is in bank {bank} ({use}), which takes no user I/O")
                continue
            if port not in io_types or io_types[port] not in IO_VOLTAGE:
                continue
            voltage = IO_VOLTAGE[io_types[port]]
            voltages.setdefault(bank, set()).add(voltage)
            if voltage != plan["vccio"]:
                self.error(f"{port} is {io_types[port]} in bank {bank}, whose VCCIO is {plan['vccio']:g} V")
        for bank, found in sorted(voltages.items()):
            if len(found) > 1:
                self.error(f"bank {bank} mixes I/O voltages {', '.join(f'{v:g} V' for v in sorted(found))}")

    def check_frequencies(self, entries, located):
        given = {}
        for entry in entries:
            name, where = entry["name"], f"LPF line {entry['line']}"
            if name in given:
                self.error(f"{where}: second FREQUENCY for {name}")
                continue
            given[name] = entry
            clock = self.clocks.get(name)
            if clock is None:
                self.error(f"{where}: FREQUENCY for {name}, which is not in the clock plan")
                continue
            if (entry["kind"] == "PORT") != (clock["source"] == "port"):
                self.error(f"{where}: FREQUENCY {entry['kind']} used for {name}, a {clock['source']} clock")
            if not same_frequency(entry["mhz"], clock["mhz"]):
                self.error(f"{where}: {name} is constrained to {entry['mhz']:g} MHz, clock plan has {clock['mhz']:g} MHz")

        for name, clock in self.clocks.items():
            if clock["source"] != "port":
                continue
            if name not in given:
                self.error(f"clock port {name} has no FREQUENCY in the LPF")
            site = located.get(name)
            if site in self.pins and clock["pin_function"]:
                function = self.pins[site]["function"]
                if not re.fullmatch(clock["pin_function"], function):
                    self.error(f"clock port {name} is at {site} with function '{function}', "
                               f"clock plan needs {clock['pin_function']}")

    # NETLIST
    def check_netlist(self):
        ports, nets, cells = read_netlist(self.args.netlist, self.args.top)
        for port, info in ports.items():
            if port not in self.plan:
                self.error(f"netlist port {port} is not in the pin plan")
            elif self.plan[port]["direction"] != info["direction"]:
                self.error(f"netlist port {port} is an {info['direction']}, pin plan says {self.plan[port]['direction']}")
        for port in self.plan:
            if port not in ports:
                self.error(f"pin plan port {port} is not a port of {self.args.top}")

        plls = [cell for cell in cells.values() if cell["type"] == "EHXPLLL"]
        for name, clock in self.clocks.items():
            if clock["source"] == "port":
                continue
            if name not in nets:
                self.error(f"clock {name} is not a net of {self.args.top}")
                continue
            reference_bits = nets.get(clock["reference"]) or ports.get(clock["reference"], {}).get("bits")
            if clock["source"] == "buffer":
                if nets[name] != reference_bits:
                    self.error(f"clock {name} is not the same net as {clock['reference']}")
                continue
            driver = [cell for cell in plls if cell["connections"].get("CLKOP") == nets[name]]
            if len(driver) != 1:
                self.error(f"clock {name} is not driven by exactly one EHXPLLL CLKOP")
                continue
            pll = driver[0]
            if pll["connections"].get("CLKI") != reference_bits:
                self.error(f"clock {name}: PLL input is not {clock['reference']}")
            if parameter_value(pll, "FEEDBK_PATH") != "CLKOP":
                self.error(f"clock {name}: PLL feedback path is not CLKOP")
            for key in ("clki_div", "clkfb_div", "clkop_div", "clkop_cphase"):
                value = parameter_value(pll, key.upper())
                if value != int(clock[key]):
                    self.error(f"clock {name}: netlist PLL has {key.upper()}={value}, clock plan has {clock[key]}")

    def run(self):
        self.pins = read_iodb(self.args.iodb)
        self.check_bank_plan()
        self.check_pin_plan()
        self.check_clock_plan()
        self.check_lpf()
        self.check_netlist()
        return self.errors


def check(args):
    try:
        return Checker(args).run()
    except InputError as error:
        return [str(error)]
    except (ValueError, KeyError, TypeError, subprocess.TimeoutExpired) as error:
        return [f"cannot complete the check: {type(error).__name__}: {error}"]


def selftest(args):
    folder = args.selftest
    cases = read_csv(os.path.join(folder, "expected.csv"), ["case", "message"])
    files = sorted(name for name in os.listdir(folder) if name.endswith(".lpf"))
    listed = [row["case"] for row in cases]
    problems = [f"{name} has no row in expected.csv" for name in files if name not in listed]
    problems += [f"expected.csv lists {name}, which does not exist" for name in listed if name not in files]

    for row in cases:
        if row["case"] not in files:
            continue
        errors = check(argparse.Namespace(**{**vars(args), "lpf": os.path.join(folder, row["case"])}))
        if not errors:
            problems.append(f"{row['case']}: passed, expected a failure")
        elif not any(row["message"] in error for error in errors):
            problems.append(f"{row['case']}: failed without '{row['message']}', got: {'; '.join(errors)}")
        else:
            print(f"  {row['case']:<28} fails as expected: {next(e for e in errors if row['message'] in e)}")

    errors = check(args)
    if errors:
        problems.append(f"{args.lpf} fails: {'; '.join(errors)}")
    else:
        print(f"  {os.path.basename(args.lpf):<28} passes")

    for problem in problems:
        print(f"FAIL: {problem}", file=sys.stderr)
    print(f"LPF self-test: {len(cases) + 1 - len(problems)} of {len(cases) + 1} cases as expected")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints/ldw.lpf"))
    parser.add_argument("--pins", default=os.path.join(ROOT, "constraints/pin_plan.csv"))
    parser.add_argument("--clocks", default=os.path.join(ROOT, "constraints/clock_plan.csv"))
    parser.add_argument("--banks", default=os.path.join(ROOT, "constraints/bank_plan.csv"))
    parser.add_argument("--iodb", default=os.environ.get("TRELLIS_IODB", DEFAULT_IODB))
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist")
    parser.add_argument("--top", default="ldw_top")
    parser.add_argument("--selftest", metavar="FOLDER", help="run the bad LPFs in FOLDER, then --lpf")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args)

    errors = check(args)
    for error in errors:
        print(f"FAIL: {error}", file=sys.stderr)
    if errors:
        return 1
    print(f"{args.lpf}: {len(read_csv(args.pins, PIN_PLAN_HEADER))} ports match the pin, bank and clock plans")
    return 0


if __name__ == "__main__":
    sys.exit(main())
