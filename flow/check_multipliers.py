#!/usr/bin/env python3
import argparse
import json
import sys

# nextpnr times a MULT18X18D as registered only when both inputs and the
# output are registered, and it never times the pipeline register.
REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK")
CONSTANT_PORTS = {"CE0": "1", "CE1": "1", "CE2": "1", "CE3": "1",
                  "RST0": "0", "RST1": "0", "RST2": "0", "RST3": "0"}


def fail(message):
    sys.exit(f"check_multipliers: {message}")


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


def check(cell):
    errors = []
    parameters = cell.get("parameters", {})
    connections = cell.get("connections", {})
    for name in REGISTERS:
        value = str(parameters.get(name, "NONE")).strip()
        if value != "CLK0":
            errors.append(f"{name} is {value}, not CLK0")
    clock = connections.get("CLK0", [])
    if len(clock) != 1 or isinstance(clock[0], str):
        errors.append("CLK0 is not connected to a clock net")
    for port, level in CONSTANT_PORTS.items():
        bits = connections.get(port)
        if bits is None or bits != [level]:
            errors.append(f"{port} is {bits}, not tied to {level}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--expect", type=int, required=True, help="number of MULT18X18D cells")
    args = parser.parse_args()

    cells = load_top(args.netlist)
    multipliers = sorted(name for name, cell in cells.items() if cell["type"] == "MULT18X18D")
    if len(multipliers) != args.expect:
        fail(f"{len(multipliers)} MULT18X18D cells, expected {args.expect}")

    failed = 0
    for name in multipliers:
        errors = check(cells[name])
        print(f"{'ok' if not errors else 'FAILED':6} {name}")
        for error in errors[:5]:
            print(f"       {error}")
        failed += bool(errors)

    if failed:
        fail(f"{failed} of {len(multipliers)} multipliers lack their input or output registers")
    print(f"check_multipliers: all {len(multipliers)} multipliers use their input and output registers")


if __name__ == "__main__":
    main()
