#!/usr/bin/env python3
import argparse
import collections
import json
import sys


def fail(message):
    sys.exit(f"multiplier_registers: {message}")


def load_top(path):
    try:
        with open(path) as netlist:
            modules = json.load(netlist)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {path}: {error}")
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules, expected one")
    return tops[0]["cells"]


def index_pins(cells):
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                else:
                    sinks[bit].append((name, port))
    return drivers, sinks


def is_flop(cells, name):
    return cells[name]["type"] == "TRELLIS_FF"


def flop_output(cells, name):
    return cells[name]["connections"]["Q"][0]


def check_multiplier(cells, drivers, sinks, name):
    errors = []
    cell = cells[name]
    operands = set()
    products = set()

    # OPERAND REGISTERS
    for port, bits in cell["connections"].items():
        if not (port[0] in "AB" and port[1:].isdigit()):
            continue
        bit = bits[0]
        if isinstance(bit, str):
            continue
        driver = drivers.get(bit)
        if driver is None or not is_flop(cells, driver[0]) or driver[1] != "Q":
            errors.append(f"{port} is not driven by a flip-flop ({driver})")
            continue
        operands.add(driver[0])
        others = [sink for sink in sinks[bit] if sink[0] != name]
        if others:
            errors.append(f"operand flip-flop {driver[0]} on {port} also feeds {others[0][0]}.{others[0][1]}")

    for flop in operands:
        source = drivers.get(cells[flop]["connections"]["DI"][0])
        if source is None or not is_flop(cells, source[0]):
            errors.append(f"operand flip-flop {flop} is loaded through logic ({source})")

    # PRODUCT REGISTERS
    for port, bits in cell["connections"].items():
        if not (port[0] == "P" and port[1:].isdigit()):
            continue
        for sink, sink_port in sinks.get(bits[0], []):
            if not is_flop(cells, sink) or sink_port != "DI":
                errors.append(f"{port} feeds {sink}.{sink_port}, not a flip-flop data input")
            else:
                products.add(sink)

    for flop in products:
        for sink, sink_port in sinks.get(flop_output(cells, flop), []):
            if not is_flop(cells, sink) or sink_port != "DI":
                errors.append(f"product flip-flop {flop} feeds {sink}.{sink_port}, not a register")

    if not operands:
        errors.append("no operand flip-flops")
    if not products:
        errors.append("no product flip-flops")
    return errors, len(operands), len(products)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--expect", type=int, required=True, help="number of MULT18X18D cells")
    args = parser.parse_args()

    cells = load_top(args.netlist)
    drivers, sinks = index_pins(cells)
    multipliers = sorted(name for name, cell in cells.items() if cell["type"] == "MULT18X18D")
    if len(multipliers) != args.expect:
        fail(f"{len(multipliers)} MULT18X18D cells, expected {args.expect}")

    failed = 0
    for name in multipliers:
        errors, operands, products = check_multiplier(cells, drivers, sinks, name)
        status = "ok" if not errors else "FAILED"
        print(f"{status:6} {name}: {operands} operand and {products} product flip-flops")
        for error in errors[:5]:
            print(f"       {error}")
        failed += bool(errors)

    if failed:
        fail(f"{failed} of {len(multipliers)} multipliers share or lack their registers")
    print(f"multiplier_registers: all {len(multipliers)} multipliers have their own registers")


if __name__ == "__main__":
    main()
