#!/usr/bin/env python3
import argparse
import csv
import sys

UNITS = [
    ("camera capture, gradient, marking points, FIFO (front)", "u_front_channel."),
    ("camera capture, gradient, marking points, FIFO (rear)", "u_rear_channel."),
    ("projection (front)", "u_front_core.projection"),
    ("projection (rear)", "u_rear_core.projection"),
    ("vote engine (front)", "u_front_core.vote"),
    ("vote engine (rear)", "u_rear_core.vote"),
    ("peak suppression (front)", "u_front_core.peak"),
    ("peak suppression (rear)", "u_rear_core.peak"),
    ("fitter (front)", "u_front_core.fitter"),
    ("fitter (rear)", "u_rear_core.fitter"),
    ("core channel control (front)", "u_front_core."),
    ("core channel control (rear)", "u_rear_core."),
    ("host unit", "u_host."),
    ("display overlay", "u_display."),
]
TYPES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    arguments = parser.parse_args()
    counts = {name: dict.fromkeys(TYPES, 0) for name, _ in UNITS}
    counts["other"] = dict.fromkeys(TYPES, 0)
    rows = 0
    with open(arguments.cells, newline="") as handle:
        for row in csv.DictReader(handle):
            rows += 1
            if row["type"] not in TYPES:
                continue
            unit = next((name for name, prefix in UNITS if row["cell"].startswith(prefix)), "other")
            counts[unit][row["type"]] += 1
    if rows == 0:
        sys.exit(f"unit_usage: no cells in {arguments.cells}")
    print(f"{'unit':58} {'LUT4':>7} {'FF':>7} {'EBR':>5} {'MULT':>5}")
    for name, values in counts.items():
        print(f"{name:58} {values['TRELLIS_COMB']:7} {values['TRELLIS_FF']:7} {values['DP16KD']:5} {values['MULT18X18D']:5}")
    total = {kind: sum(values[kind] for values in counts.values()) for kind in TYPES}
    print(f"{'total':58} {total['TRELLIS_COMB']:7} {total['TRELLIS_FF']:7} {total['DP16KD']:5} {total['MULT18X18D']:5}")


if __name__ == "__main__":
    main()
