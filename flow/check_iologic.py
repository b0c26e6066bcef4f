#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Port pattern, required I/O cell use, clock that must drive it
RULES = [
    (r"front_(vsync|hsync|de|d\[\d+\])", "input register", "front_pclk"),
    (r"rear_(vsync|hsync|de|d\[\d+\])", "input register", "rear_pclk"),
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
    return bool(cell["connections"].get(pin))


def cell_use(cell):
    parameters = cell["parameters"]
    if parameters.get("FF.INREGMODE") == "FF" and connected(cell, "INFF"):
        return "input register"
    if parameters.get("OUTREG.OUTREGMODE") == "FF" and connected(cell, "IOLDO"):
        return "output register"
    if parameters.get("MODE") == "IDDRX1_ODDRX1" and connected(cell, "TXDATA0") and connected(cell, "TXDATA1"):
        return "output DDR"
    return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed")
    args = parser.parse_args()

    try:
        with open(args.packed) as handle:
            design = json.load(handle)
        module = design["modules"]["top"]
        cells = module["cells"]
        net_names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                net_names.setdefault(bit, name)
        ports = port_bits(module)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read packed netlist {args.packed}: {error}", file=sys.stderr)
        return 1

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

    for port, kind, use, clock_net in rows:
        print(f"{port:<16}{kind:<10}{use:<17}{clock_net}")
    for error in errors:
        print(f"FAIL: {error}", file=sys.stderr)
    print(f"{len(rows) - len(failed)} of {len(rows)} ports registered in I/O cells as planned")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
