#!/usr/bin/env python3
import argparse
import collections
import json
import sys


def fail(message):
    sys.exit(f"check_multipliers: {message}")


def read_cells(path, top):
    try:
        with open(path) as handle:
            return json.load(handle)["modules"][top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read module {top} from {path}: {error!r}")


def connect(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if output:
                    drivers[bit] = (name, port)
                else:
                    loads[bit].append((name, port))
    return drivers, loads


def is_pin(port, letters):
    return port[0] in letters and port[1:].isdigit()


def tied(cell, port):
    return all(isinstance(bit, str) for bit in cell["connections"].get(port, []))


def check(cells, drivers, loads, name):
    errors = []
    operands = set()
    products = 0
    multiplier = cells[name]

    # OPERAND COPIES
    for port, bits in sorted(multiplier["connections"].items()):
        if not is_pin(port, "AB") or isinstance(bits[0], str):
            continue
        driver = drivers.get(bits[0])
        if driver is None or cells[driver[0]]["type"] != "TRELLIS_FF" or driver[1] != "Q":
            errors.append(f"{port} is driven by {driver}, not a flip-flop")
            continue
        others = [load for load in loads[bits[0]] if load[0] != name]
        if others:
            errors.append(f"{port} register {driver[0]} also feeds {others[0][0]}.{others[0][1]}")
        operands.add(driver[0])

    for flop in sorted(operands):
        cell = cells[flop]
        data = cell["connections"]["DI"][0]
        source = None if isinstance(data, str) else drivers.get(data)
        if source is None or cells[source[0]]["type"] != "TRELLIS_FF":
            errors.append(f"{flop} is loaded through logic ({source})")
        if not tied(cell, "CE") or not tied(cell, "LSR"):
            errors.append(f"{flop} has an enable or a reset, so it is not a plain copy")

    # PRODUCT REGISTERS
    for port, bits in sorted(multiplier["connections"].items()):
        if not is_pin(port, "P") or isinstance(bits[0], str) or not loads[bits[0]]:
            continue
        products += 1
        if len(loads[bits[0]]) != 1:
            errors.append(f"{port} has {len(loads[bits[0]])} loads")
            continue
        load, load_port = loads[bits[0]][0]
        if cells[load]["type"] != "TRELLIS_FF" or load_port != "DI":
            errors.append(f"{port} feeds {load}.{load_port}, not a flip-flop data input")

    if not operands:
        errors.append("no operand registers")
    if not products:
        errors.append("no product registers")
    return errors, operands, products


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of MULT18X18D cells")
    args = parser.parse_args()

    cells = read_cells(args.netlist, args.top)
    drivers, loads = connect(cells)
    multipliers = sorted(name for name, cell in cells.items() if cell["type"] == "MULT18X18D")
    if len(multipliers) != args.expect:
        fail(f"{len(multipliers)} MULT18X18D cells, expected {args.expect}")

    owner = {}
    failed = 0
    for name in multipliers:
        errors, operands, products = check(cells, drivers, loads, name)
        for flop in operands:
            if flop in owner:
                errors.append(f"{flop} is shared with {owner[flop]}")
            owner[flop] = name
        print(f"{'ok' if not errors else 'FAILED':6} {name}: {len(operands)} operand and {products} product flip-flops")
        for error in errors[:5]:
            print(f"       {error}")
        failed += bool(errors)

    if failed:
        fail(f"{failed} of {len(multipliers)} multipliers lack registers of their own")
    print(f"check_multipliers: all {len(multipliers)} multipliers have registers of their own")


if __name__ == "__main__":
    main()
