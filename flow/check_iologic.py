#!/usr/bin/env python3
import argparse
import copy
import csv
import json
import os
import re
import sys

# Port pattern, required I/O cell use, clock that must drive it
RULES = [
    (r"front_(vsync|hsync|de|d\[\d+\])", "input DDR", "front_pclk"),
    (r"rear_(vsync|hsync|de|d\[\d+\])", "input DDR", "rear_pclk"),
    (r"disp_(de|hsync|vsync|[rgb]\[\d+\])", "output register", "clk_pix"),
    (r"disp_pclk", "output DDR", "clk_pix"),
    (r"(front|rear)_reset_n|spi_miso|irq_n|led\[\d+\]", "output register", "clk_ref"),
]


def port_bits(module):
    names = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and "offset" not in port and not name.endswith("]"):
            names.append(name)
            continue
        indices = range(offset, offset + width)
        names += [f"{name}[{i}]" for i in (reversed(indices) if port.get("upto") else indices)]
    return names


def connected(cell, pin):
    return any(isinstance(bit, int) for bit in cell["connections"].get(pin, []))


def cell_use(cell):
    parameters = cell["parameters"]
    if parameters.get("FF.INREGMODE") == "FF" and connected(cell, "INFF"):
        return "input register"
    if parameters.get("OUTREG.OUTREGMODE") == "FF" and connected(cell, "IOLDO"):
        return "output register"
    if parameters.get("MODE") == "IDDRX1_ODDRX1" and connected(cell, "TXDATA0") and connected(cell, "TXDATA1"):
        return "output DDR"
    # The outputs of a DDR cell that no unit reads are left unconnected.
    if parameters.get("MODE") == "IDDRX1_ODDRX1" and connected(cell, "PADDI") and not connected(cell, "TXDATA0"):
        return "input DDR"
    return "unknown"


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    module = design["modules"]["top"]
    net_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            net_names.setdefault(bit, name)
    return module["cells"], net_names, port_bits(module)


def check(cells, net_names, ports):
    errors = []
    rows = []
    failed = set()
    for pattern, expected, clock in RULES:
        matched = [port for port in ports if re.fullmatch(pattern, port)]
        if not matched:
            errors.append(f"no port matches {pattern}")
        for port in matched:
            cell = cells.get(f"{port}$tr_io$IOL")
            if cell is None:
                errors.append(f"{port}: no IOLOGIC cell, register left in the fabric")
                failed.add(port)
                continue
            use = cell_use(cell)
            clock_net = net_names.get((cell["connections"].get("CLK") or [None])[0], "")
            if use != expected:
                errors.append(f"{port}: IOLOGIC holds {use}, expected {expected}")
                failed.add(port)
            if not re.search(rf"(^|\$){clock}($|\$)", clock_net):
                errors.append(f"{port}: IOLOGIC clocked by '{clock_net}', expected {clock}")
                failed.add(port)
            rows.append((port, cell["type"], use, clock_net))
    return rows, errors, failed


# SELF-TEST
# Each case plants one fault in a copy of the packed netlist's IOLOGIC cells
# and must fail with its message, and the netlist itself must pass.
def plant(cells, port, action, donor):
    name = f"{port}$tr_io$IOL"
    if name not in cells:
        raise KeyError(f"no cell {name} to plant in")
    cell = cells[name]
    if action == "remove":
        del cells[name]
    elif action == "input_register":
        data = cell["connections"].get("RXDATA0", ["x"])
        cell["parameters"] = {"MODE": "IREG_OREG", "FF.INREGMODE": "FF"}
        for pin in ("RXDATA0", "RXDATA1"):
            cell["connections"].pop(pin, None)
        cell["connections"]["INFF"] = data
    elif action == "use_of":
        source = cells[f"{donor}$tr_io$IOL"]
        clock = cell["connections"].get("CLK")
        cell["parameters"] = copy.deepcopy(source["parameters"])
        cell["connections"] = copy.deepcopy(source["connections"])
        cell["connections"]["CLK"] = clock
    elif action == "clock_of":
        cell["connections"]["CLK"] = list(cells[f"{donor}$tr_io$IOL"]["connections"]["CLK"])
    else:
        raise KeyError(f"unknown action {action}")


def selftest(path, folder):
    cases_path = os.path.join(folder, "faults.csv")
    try:
        cells, net_names, ports = read_design(path)
        with open(cases_path, newline="") as handle:
            cases = list(csv.DictReader(handle))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read {path} or {cases_path}: {error}", file=sys.stderr)
        return 1
    if not cases:
        print(f"FAIL: no case in {cases_path}", file=sys.stderr)
        return 1

    failures = 0
    _, errors, _ = check(cells, net_names, ports)
    if errors:
        print(f"FAIL: the netlist itself fails: {errors[0]}")
        failures += 1
    for case in cases:
        planted = copy.deepcopy(cells)
        try:
            plant(planted, case["port"], case["action"], case["donor"])
        except KeyError as error:
            print(f"FAIL {case['fault']}: {error}")
            failures += 1
            continue
        _, errors, _ = check(planted, net_names, ports)
        if case["message"] in errors:
            print(f"{case['fault']}: failed as expected, {case['message']}")
        else:
            print(f"FAIL {case['fault']}: expected '{case['message']}', got {errors}")
            failures += 1
    print(f"{len(cases) + 1 - failures} of {len(cases) + 1} self-test cases as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed")
    parser.add_argument("--selftest", metavar="FOLDER", help="plant the faults of FOLDER/faults.csv instead")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.packed, args.selftest)

    try:
        cells, net_names, ports = read_design(args.packed)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read packed netlist {args.packed}: {error}", file=sys.stderr)
        return 1

    rows, errors, failed = check(cells, net_names, ports)
    for port, kind, use, clock_net in rows:
        print(f"{port:<16}{kind:<10}{use:<17}{clock_net}")
    for error in errors:
        print(f"FAIL: {error}", file=sys.stderr)
    print(f"{len(rows) - len(failed)} of {len(rows)} ports registered in I/O cells as planned")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
