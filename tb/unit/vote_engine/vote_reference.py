#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

HEADINGS = 32
CURVATURES = 16
OFFSETS = 64
BIN_MAX = (1 << 18) - 1
OFFSET_BASE = 65536
OFFSET_SPAN = 131072


def rounded(value):
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


# TABLES
TAN = [rounded(2 ** 14 * math.tan(math.radians((b - 15.5) * 1.25))) for b in range(HEADINGS)]
EDGE = [rounded(2 ** 14 * math.tan(math.radians((j - 18) * 1.25))) for j in range(HEADINGS + 5)]


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        for word in line.split():
            value = int(word, 16)
            values.append(value - 0x10000 if value & 0x8000 else value)
    return values


# PROJECTION TERMS
def e_term(z):
    return (z * z) >> 18


def g_term(z):
    return z >> 7


# VOTES OF ONE POINT
def votes(point):
    """In-range votes as (b, 64 k + o) and the count of out-of-range votes."""
    x, z, s, e, g = point
    cast = []
    out_range = 0
    for k in range(CURVATURES):
        t = s - (2 * k - 15) * g
        for b in range(HEADINGS):
            if not EDGE[b] <= t < EDGE[b + 5]:
                continue
            tangent = (TAN[b] * z) >> 10
            a = 16 * x - tangent - (2 * k - 15) * e
            if 0 <= a + OFFSET_BASE < OFFSET_SPAN:
                cast.append((b, 64 * k + ((a + OFFSET_BASE) >> 11)))
            else:
                out_range += 1
    return cast, out_range


def accumulate(points):
    """Accumulator and counters for points given as (point, repeat)."""
    bins = {}
    counts = {"votes": 0, "out_range": 0, "saturated": 0}
    for point, repeat in points:
        cast, out_range = votes(point)
        counts["out_range"] += out_range * repeat
        for position in cast:
            value = bins.get(position, 0)
            counts["votes"] += repeat
            counts["saturated"] += max(0, repeat - (BIN_MAX - value))
            bins[position] = min(BIN_MAX, value + repeat)
    return bins, counts


def point_at(x, z, s):
    return (x, z, s, e_term(z), g_term(z))


def check_point(point):
    x, z, s, e, g = point
    assert -32767 <= x <= 32767 and -4096 <= z <= 16383 and abs(s) < 2 ** 14
    assert 0 <= e <= 1023 and -128 <= g <= 127


# CASES
def offset_edge_points():
    """Points with a vote whose A_k + 65536 lands on -1, 0, 131071 or 131072."""
    points = []
    targets = [-1, 0, OFFSET_SPAN - 1, OFFSET_SPAN]
    wanted = [(0, 0), (31, 15), (5, 7), (16, 0), (26, 15)]
    for target in targets:
        for bank, row in wanted:
            found = None
            for z in range(-4096, 16384, 7):
                e, g = e_term(z), g_term(z)
                total = target - OFFSET_BASE + ((TAN[bank] * z) >> 10) + (2 * row - 15) * e
                if total % 16:
                    continue
                x = total // 16
                if abs(x) > 32767:
                    continue
                # Centre the heading window of row k on bank + 2
                s = (EDGE[bank + 2] + EDGE[bank + 3]) // 2 + (2 * row - 15) * g
                if abs(s) >= 2 ** 14:
                    continue
                found = point_at(x, z, s)
                break
            assert found, (target, bank, row)
            check_point(found)
            x, z, s, e, g = found
            a = 16 * x - ((TAN[bank] * z) >> 10) - (2 * row - 15) * e
            assert a + OFFSET_BASE == target
            assert EDGE[bank] <= s - (2 * row - 15) * g < EDGE[bank + 5]
            points.append(found)
    # Z' = 0 reaches the multiples of 16 in every bank and row at once
    for x in (-4097, -4096, -4095, 4095, 4096):
        points.append(point_at(x, 0, 0))
    return points


def heading_edge_points():
    """Points whose t_k sits on a window edge or next to it."""
    points = []
    for b in (0, 1, 9, 15, 26, 27, 31):
        for t in (EDGE[b] - 1, EDGE[b], EDGE[b + 5] - 1, EDGE[b + 5]):
            points.append(point_at(0, 50, t))
    # Beyond the end windows
    points.append(point_at(100, 50, EDGE[0] - 1))
    points.append(point_at(100, 50, EDGE[36]))
    points.append(point_at(100, 50, -(2 ** 14 - 1)))
    points.append(point_at(100, 50, 2 ** 14 - 1))
    # G non-zero, so each row has its own t_k and the edges fall on chosen rows
    for b, row in ((0, 0), (31, 15), (12, 3), (20, 12)):
        for z in (1280, -1536, 9000):
            g = g_term(z)
            for edge in (EDGE[b], EDGE[b + 5] - 1, EDGE[b + 5]):
                s = edge + (2 * row - 15) * g
                if abs(s) < 2 ** 14:
                    points.append(point_at(-300, z, s))
    for point in points:
        check_point(point)
    return points


def random_points(generator, count):
    points = []
    for _ in range(count):
        z = generator.randint(-4096, 16383)
        x = generator.choice([generator.randint(-32767, 32767), generator.randint(-4200, 4200)])
        s = generator.randint(-(2 ** 14 - 1), 2 ** 14 - 1) if generator.random() < 0.3 \
            else generator.randint(-7000, 7000)
        point = point_at(x, z, s)
        check_point(point)
        points.append(point)
    return points


def cases(seed):
    generator = random.Random(seed)
    result = []
    result.append(("offset bin edges", [(p, 1) for p in offset_edge_points()]))
    result.append(("sweep after votes", [(p, 1) for p in random_points(generator, 50)]))
    result.append(("heading window edges", [(p, 1) for p in heading_edge_points()]))
    result.append(("random points", [(p, 1) for p in random_points(generator, 600)]))
    result.append(("repeated points", [(p, generator.randint(1, 30)) for p in random_points(generator, 40)]))
    # 262,143 votes fill a bin and two more votes find it full. Z' = 0 gives
    # 80 votes a point, all in the bins at offset 48 of banks 14 to 18.
    result.append(("saturation", [(point_at(2048, 0, 0), BIN_MAX + 2), (point_at(-2048, 0, 0), 3)]))
    return result


def write_cases(path, case_list):
    with open(path, "w") as handle:
        handle.write(f"{len(case_list)}\n")
        for name, points in case_list:
            bins, counts = accumulate(points)
            # A sweep between the votes and the read leaves every bin at zero
            sweep = 1 if name.startswith("sweep") else 0
            if sweep:
                bins = {}
            handle.write(f"{len(points)} {counts['votes']} {counts['out_range']} {counts['saturated']} "
                         f"{len(bins)} {sweep}\n")
            for (x, z, s, e, g), repeat in points:
                handle.write(f"{x} {z} {s} {e} {g} {repeat}\n")
            for (b, address), value in sorted(bins.items()):
                handle.write(f"{b} {address} {value}\n")
    with open(path + ".names", "w") as handle:
        for index, (name, points) in enumerate(case_list):
            handle.write(f"{index} {name}\n")


def check_tables(table_dir):
    """The reference derives its tables from the formulas, and the shared tables must agree."""
    problems = []
    if read_hex(Path(table_dir) / "heading_tan.hex") != TAN:
        problems.append("heading_tan.hex differs from round(2^14 tan phi_b)")
    if read_hex(Path(table_dir) / "heading_edge.hex") != EDGE:
        problems.append("heading_edge.hex differs from round(2^14 tan((j - 18) 1.25 deg))")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--tables", required=True, help="folder with heading_tan.hex and heading_edge.hex")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    problems = check_tables(options.tables)
    for problem in problems:
        print("FAIL", problem)
    case_list = cases(options.seed)
    write_cases(options.output, case_list)
    for name, points in case_list:
        bins, counts = accumulate(points)
        print(f"{name}: {sum(repeat for _, repeat in points)} points, {counts['votes']} votes, "
              f"{counts['out_range']} out of range, {counts['saturated']} saturated, {len(bins)} bins")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
