#!/usr/bin/env python3
import argparse
import json
import sys

# nextpnr names a clock after its global net, e.g. $glbnet$clk_ref$TRELLIS_IO_IN
NET_DECORATIONS = ("$glbnet$", "$TRELLIS_IO_IN")

RESOURCES = [
    ("LUT4 and carry halves", "TRELLIS_COMB"),
    ("fabric flip-flops", "TRELLIS_FF"),
    ("LUT RAM write ports", "TRELLIS_RAMW"),
    ("EBR (DP16KD)", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("PLL (EHXPLLL)", "EHXPLLL"),
    ("global buffers (DCCA)", "DCCA"),
    ("I/O pins", "TRELLIS_IO"),
    ("I/O registers (IOLOGIC)", "IOLOGIC"),
    ("I/O registers (SIOLOGIC)", "SIOLOGIC"),
]


class ReportError(Exception):
    pass


def clock_name(net):
    for decoration in NET_DECORATIONS:
        net = net.replace(decoration, "")
    return net


def edge_clock(text):
    # "posedge $glbnet$clk_pix" or "<async>"
    return clock_name(text.split()[-1]) if text.startswith(("posedge", "negedge")) else text


def section(report, name):
    if name not in report:
        raise ReportError(f"report has no '{name}' section")
    return report[name]


def utilisation_table(report):
    used = section(report, "utilization")
    lines = ["UTILISATION", f"  {'resource':<28}{'used':>8}{'available':>11}{'percent':>9}"]
    for label, bel in RESOURCES:
        if bel not in used:
            raise ReportError(f"utilisation has no {bel} entry")
        count, available = int(used[bel]["used"]), int(used[bel]["available"])
        lines.append(f"  {label:<28}{count:>8}{available:>11}{100.0 * count / available:>8.1f}%")
    return lines


def fmax_table(report, required):
    fmax = section(report, "fmax")
    if not fmax:
        raise ReportError("fmax section is empty")
    failures = []
    lines = ["CLOCKS", f"  {'clock':<16}{'target MHz':>12}{'Fmax MHz':>11}{'margin':>9}  result"]
    seen = set()
    for net, entry in sorted(fmax.items(), key=lambda item: clock_name(item[0])):
        name = clock_name(net)
        seen.add(name)
        target, achieved = float(entry["constraint"]), float(entry["achieved"])
        result = "PASS" if achieved >= target else "FAIL"
        if result == "FAIL":
            failures.append(name)
        lines.append(f"  {name:<16}{target:>12.2f}{achieved:>11.2f}{100.0 * (achieved / target - 1):>8.1f}%  {result}")
    missing = [name for name in required if name not in seen]
    if missing:
        raise ReportError(f"no timing result for clock {', '.join(missing)}")
    return lines, failures


def path_table(report, count):
    paths = section(report, "critical_paths")
    if not paths:
        raise ReportError("critical_paths section is empty")
    rows = []
    for path in paths:
        steps = path["path"]
        if not steps:
            raise ReportError("critical path with no steps")
        delay = sum(float(step["delay"]) for step in steps)
        start = f"{steps[0]['from']['cell']}.{steps[0]['from']['port']}"
        end = f"{steps[-1]['to']['cell']}.{steps[-1]['to']['port']}"
        rows.append((delay, edge_clock(path["from"]), edge_clock(path["to"]), start, end))
    rows.sort(reverse=True)
    lines = ["WORST PATHS", f"  {'ns':>6}  {'from clock':<14}{'to clock':<14}start -> end"]
    for delay, source, sink, start, end in rows[:count]:
        lines.append(f"  {delay:>6.2f}  {source:<14}{sink:<14}{start} -> {end}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", default="")
    parser.add_argument("--require-clock", action="append", default=[])
    parser.add_argument("--paths", type=int, default=8)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        lines = [args.title] if args.title else []
        lines += utilisation_table(report) + [""]
        clock_lines, failures = fmax_table(report, args.require_clock)
        lines += clock_lines + [""]
        lines += path_table(report, args.paths)
    except (OSError, ValueError, KeyError, TypeError, IndexError, ReportError) as error:
        print(f"FAIL: {args.report}: {type(error).__name__}: {error}", file=sys.stderr)
        return 1

    print("\n".join(lines))
    if failures:
        print(f"FAIL: timing not met on {', '.join(failures)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
