#!/usr/bin/env python3
import argparse
import csv
import json
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width)]


# Port order within a group is the order in which pins are handed out.
GROUPS = [
    {
        "group": "front_camera", "io_type": "LVCMOS18", "banks": [7], "anchor": "PCLKT7_0",
        "ports": [("front_pclk", "input"), ("front_vsync", "input"), ("front_hsync", "input"),
                  ("front_de", "input")]
                 + [(p, "input") for p in bits("front_d", 16)]
                 + [("front_reset_n", "output")],
    },
    {
        "group": "rear_camera", "io_type": "LVCMOS18", "banks": [6], "anchor": "PCLKT6_0",
        "ports": [("rear_pclk", "input"), ("rear_vsync", "input"), ("rear_hsync", "input"),
                  ("rear_de", "input")]
                 + [(p, "input") for p in bits("rear_d", 16)]
                 + [("rear_reset_n", "output")],
    },
    {
        # Clock and syncs on the first bank 3 site, colour buses outward in
        # both directions so the forwarded clock sits mid-bus.
        "group": "display", "io_type": "LVCMOS33", "banks": [3], "anchor_site": (47, 126),
        "ports": [("disp_pclk", "output"), ("disp_de", "output"), ("disp_hsync", "output"),
                  ("disp_vsync", "output")]
                 + [(p, "output") for p in bits("disp_b", 8)],
    },
    {
        "group": "display", "io_type": "LVCMOS33", "banks": [2], "anchor_site": (44, 126),
        "ports": [(p, "output") for p in bits("disp_r", 8) + bits("disp_g", 8)],
    },
    {
        # The complement pin of the reference clock is left unused.
        "group": "reference", "io_type": "LVCMOS33", "banks": [1], "anchor": "PCLKT1_0",
        "ports": [("clk_ref", "input")],
        "reserve": ["PCLKC1_0"],
    },
    {
        "group": "host", "io_type": "LVCMOS33", "banks": [1], "anchor_site": (0, 74),
        "ports": [("spi_sck", "input"), ("spi_cs_n", "input"), ("spi_mosi", "input"),
                  ("spi_miso", "output"), ("irq_n", "output"), ("host_reset_n", "input")],
    },
    {
        "group": "leds", "io_type": "LVCMOS33", "banks": [1], "anchor_site": (0, 80),
        "ports": [(p, "output") for p in bits("led", 3)],
    },
]


def load_pins(path):
    with open(path) as handle:
        db = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    pins = []
    for pin, loc in db["packages"][PACKAGE].items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        pins.append({"pin": pin, "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
                     "bank": info["bank"], "function": info.get("function", "")})
    return pins


def edge_position(pin):
    # Left and right edges run along rows, top and bottom along columns.
    return pin["row"] if pin["col"] in (0, 126) else pin["col"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()

    pins = load_pins(args.iodb)
    taken = set()
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["port", "pin", "bank", "function", "io_type", "direction", "group"])

    for group in GROUPS:
        taken.update(p["pin"] for p in pins if p["function"] in group.get("reserve", []))
        candidates = [p for p in pins if p["bank"] in group["banks"] and p["pin"] not in taken]
        if "anchor" in group:
            anchor = next(p for p in candidates if p["function"] == group["anchor"])
        else:
            row, col = group["anchor_site"]
            anchor = min((p for p in candidates if (p["row"], p["col"]) == (row, col)),
                         key=lambda p: p["pio"])
        # Anchor first, then the nearest pins along the edge
        order = sorted(candidates, key=lambda p: (abs(edge_position(p) - edge_position(anchor)),
                                                  p is not anchor, p["pio"]))
        if len(order) < len(group["ports"]):
            sys.exit(f"pin_plan: bank {group['banks']} has too few free pins for {group['group']}")
        for (port, direction), pin in zip(group["ports"], order):
            taken.add(pin["pin"])
            writer.writerow([port, pin["pin"], pin["bank"], pin["function"], group["io_type"],
                             direction, group["group"]])


if __name__ == "__main__":
    main()
