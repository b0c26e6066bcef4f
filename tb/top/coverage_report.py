#!/usr/bin/env python3

import argparse
import os
import sys


def read_info(path):
    lines = {}
    current = None
    with open(path) as info:
        for number, text in enumerate(info, 1):
            text = text.strip()
            if not text or text.startswith(("TN:", "FN", "LF:", "LH:", "BRDA:", "BRF:", "BRH:")):
                continue
            if text.startswith("SF:"):
                current = os.path.normpath(text[3:])
                lines.setdefault(current, {})
            elif text.startswith("DA:"):
                if current is None:
                    raise ValueError(f"{path}:{number}: DA line outside a file record")
                line, count = text[3:].split(",")[:2]
                hits = lines[current]
                hits[int(line)] = hits.get(int(line), 0) + int(count)
            elif text == "end_of_record":
                current = None
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="RTL line coverage per file from a Verilator lcov file.")
    parser.add_argument("info")
    parser.add_argument("--list", required=True, help="RTL file list, one path a line")
    parser.add_argument("--require", type=float, help="fail below this total percentage")
    arguments = parser.parse_args()

    try:
        coverage = read_info(arguments.info)
        with open(arguments.list) as listing:
            files = [os.path.normpath(line.strip()) for line in listing if line.strip()]
    except (OSError, ValueError) as error:
        print(f"coverage: {error}")
        return 1
    if not coverage:
        print(f"coverage: {arguments.info} holds no coverage data")
        return 1

    # Keys may be absolute or relative to the checkout
    by_name = {}
    for key, hits in coverage.items():
        by_name[os.path.relpath(key) if os.path.isabs(key) else key] = hits

    total_lines = total_hit = 0
    width = max(len(name) for name in files)
    print(f"{'file':<{width}}  {'lines':>6}  {'hit':>6}  {'cover':>6}")
    for name in files:
        hits = by_name.get(name)
        if not hits:
            print(f"{name:<{width}}  {'-':>6}  {'-':>6}  {'none':>6}")
            continue
        hit = sum(1 for count in hits.values() if count > 0)
        total_lines += len(hits)
        total_hit += hit
        print(f"{name:<{width}}  {len(hits):>6}  {hit:>6}  {100.0 * hit / len(hits):>5.1f}%")
    if total_lines == 0:
        print("coverage: no line of the listed files was instrumented")
        return 1
    percent = 100.0 * total_hit / total_lines
    print(f"{'total':<{width}}  {total_lines:>6}  {total_hit:>6}  {percent:>5.1f}%")

    if arguments.require is not None and percent < arguments.require:
        print(f"coverage: {percent:.1f}% is below the required {arguments.require:.1f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
