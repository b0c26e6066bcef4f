#!/usr/bin/env python3
import argparse
import os
import random
import sys


def read_table(path, width):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> (width - 1):
                value -= 1 << width
            values.append(value)
    if len(values) != 1024:
        sys.exit(f"{path}: expected 1024 entries, found {len(values)}")
    return values


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def wrap(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class Reference:
    def __init__(self, table_dir):
        self.sin = read_table(os.path.join(table_dir, "trig_sin.hex"), 14)
        self.cos = read_table(os.path.join(table_dir, "trig_cos.hex"), 14)

        # The RTL stores only the sine table and relies on this identity.
        for theta in range(-512, 512):
            derived = self.sin[theta + 1024] if theta < 0 else -self.sin[theta]
            if derived != self.cos[theta + 512]:
                sys.exit(f"cosine table breaks the sine identity at theta {theta}")

    def project(self, h, e1, e2, zmin, zmax, x, y, theta):
        s1 = h[0] * x + h[1] * y + h[2]
        s2 = h[3] * x + h[4] * y + h[5]
        s3 = h[6] * x + h[7] * y + h[8]
        result = dict(placed=0, votable=0, x=0, z=0, s=0, e=0, g=0)
        if s3 <= 0:
            return result
        x_u = trunc_div(s1 << e1, s3)
        z_u = trunc_div(s2 << e2, s3)
        if abs(x_u) > 32767 or abs(z_u) > 32767:
            return result
        if not zmin <= z_u <= zmax:
            return result
        result.update(placed=1, x=x_u, z=z_u, e=(z_u * z_u) >> 18, g=z_u >> 7)

        ex = -self.sin[theta + 512]
        ey = self.cos[theta + 512]
        a = h[0] * ex + h[1] * ey
        b = h[3] * ex + h[4] * ey
        c = h[6] * ex + h[7] * ey
        num = (a << e1) - x_u * c
        den = (b << e2) - z_u * c
        assert abs(num) < 1 << 52 and abs(den) < 1 << 52, "num or den beyond 53 bits"
        if den < 0:
            num, den = -num, -den
        if den > 0 and abs(num) < den:
            result.update(votable=1, s=trunc_div(num << 14, den))
        return result


COEF_MIN, COEF_MAX = -(1 << 17), (1 << 17) - 1

# The specification allows shifts up to 18. The RTL keeps num and den in 53
# bits, which holds for any coefficients up to a shift of 22, so 19 to 22 are
# drawn as well.
SHIFT_MAX = 22


def realistic_settings(rng):
    # Flat road seen by a pinhole camera, with a perturbation on every term.
    focal = rng.uniform(700.0, 1400.0)
    height = rng.uniform(1.0, 3.5)
    horizon = rng.choice([rng.uniform(-60.0, 60.0), rng.uniform(-2.0, 2.0)])
    lateral = rng.uniform(-0.2, 0.2)
    rows = [
        [height, lateral * height, 0.0],
        [0.0, -10.0, focal * height - 10.0 * horizon],
        [0.0, 1.0, horizon],
    ]
    rows[0][0] += rng.uniform(-0.05, 0.05) * height
    rows[2][0] += rng.uniform(-2e-4, 2e-4)
    rows[0] = [value * 512.0 for value in rows[0]]
    rows[1] = [value * 512.0 for value in rows[1]]

    scale = (1 << 17) * rng.uniform(0.8, 0.999) / max(abs(value) for value in rows[2])
    h = []
    shifts = []
    for index, row in enumerate(rows):
        scaled = [value * scale for value in row]
        shift = 0
        if index < 2:
            while max(abs(value) for value in scaled) / (1 << shift) > COEF_MAX:
                shift += 1
            if shift > SHIFT_MAX:
                return realistic_settings(rng)
        h += [int(round(value / (1 << shift))) for value in scaled]
        shifts.append(shift)
    h = [min(max(value, COEF_MIN), COEF_MAX) for value in h]
    zmin = rng.choice([-3072, -4096, rng.randint(-4096, 0)])
    zmax = rng.choice([15360, 16383, rng.randint(1, 16383)])
    return h, shifts[0], shifts[1], zmin, zmax


def random_settings(rng):
    h = [rng.randint(COEF_MIN, COEF_MAX) for _ in range(9)]
    for index in range(9):
        if rng.random() < 0.2:
            h[index] = rng.choice([COEF_MIN, COEF_MAX, 0, 1, -1])
    return (h, rng.randint(0, SHIFT_MAX), rng.randint(0, SHIFT_MAX),
            rng.randint(-4096, 0), rng.randint(1, 16383))


def random_point(rng):
    x = rng.choice([rng.randint(-1024, 1023), rng.randint(-640, 639), -1024, 1023])
    y = rng.choice([rng.randint(0, 359), rng.randint(0, 1023), 0, 1023])
    theta = rng.randint(-512, 511)
    return x, y, theta


def entry_of_point(x, y, theta):
    return (wrap(x, 11) << 23) | (y << 13) | (wrap(theta, 10) << 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=120)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    reference = Reference(args.tables)
    lines = []
    stats = dict(points=0, markers=0, placed=0, votable=0, negative_den=0, steep=0, window_edge=0)

    def add_settings(h, e1, e2, zmin, zmax):
        fields = [wrap(value, 18) for value in h] + [e1, e2, wrap(zmin, 16), wrap(zmax, 16)]
        lines.append("0 " + " ".join(f"{value:x}" for value in fields))
        return h, e1, e2, zmin, zmax

    def add_point(settings, x, y, theta):
        h, e1, e2, zmin, zmax = settings
        result = reference.project(h, e1, e2, zmin, zmax, x, y, theta)
        edge = reference.project(h, e1, e2, -32768, 32767, x, y, theta)
        if edge["placed"] and edge["z"] in (zmin - 1, zmin, zmax, zmax + 1):
            stats["window_edge"] += 1
        stats["points"] += 1
        stats["placed"] += result["placed"]
        stats["votable"] += result["votable"]
        if result["placed"] and not result["votable"]:
            stats["steep"] += 1
        expected = [1, result["placed"], result["votable"], wrap(result["x"], 16),
                    wrap(result["z"], 16), wrap(result["s"], 15), result["e"] & 0x3FF,
                    wrap(result["g"], 8), 0, entry_of_point(x, y, theta) & ((1 << 34) - 1)]
        lines.append(f"1 {entry_of_point(x, y, theta):x} " + " ".join(f"{value:x}" for value in expected))
        return result

    def add_marker(kind, payload):
        stats["markers"] += 1
        entry = (kind << 34) | payload
        expected = [0, 0, 0, 0, 0, 0, 0, 0, kind, payload]
        lines.append(f"1 {entry:x} " + " ".join(f"{value:x}" for value in expected))

    # QUOTIENT LIMITS
    # S3 = 1 and e = 0, so X_u and Z'_u equal h13 and h23.
    for limit in (32767, 32768, -32767, -32768, 0):
        settings = add_settings([0, 0, limit, 0, 0, 100, 0, 0, 1], 0, 0, -32768, 32767)
        add_point(settings, 5, 7, 100)
        settings = add_settings([0, 0, 100, 0, 0, limit, 0, 0, 1], 0, 0, -32768, 32767)
        add_point(settings, 5, 7, 100)

    # ZERO AND NEGATIVE W
    settings = add_settings([0] * 9, 0, 0, -3072, 15360)
    for _ in range(8):
        add_point(settings, *random_point(rng))
    settings = add_settings([1000, 0, 0, 0, -5000, 3000000 >> 5, 0, -100, -2000], 3, 3, -4096, 16383)
    for _ in range(8):
        add_point(settings, *random_point(rng))

    # SLOPE AT 45 DEGREES
    # With c = 0 and e1 = e2, |num| = |den| exactly at theta = +-256.
    settings = add_settings([4096, 0, 0, 0, 4096, 0, 0, 0, 1 << 16], 2, 2, -32768, 32767)
    for theta in (-257, -256, -255, 255, 256, 257, 0, -512, 511):
        add_point(settings, 3, 11, theta)

    # REALISTIC AND RANDOM BLOCKS
    for block in range(args.blocks):
        kind = block % 3
        settings = realistic_settings(rng) if kind != 2 else random_settings(rng)
        h, e1, e2, zmin, zmax = settings
        points = [random_point(rng) for _ in range(rng.randint(10, 40))]

        # put the window edges on points of this block
        if kind == 1:
            depths = []
            for x, y, theta in points:
                s3 = h[6] * x + h[7] * y + h[8]
                if s3 > 0:
                    z_u = trunc_div((h[3] * x + h[4] * y + h[5]) << e2, s3)
                    if abs(z_u) <= 32767 and abs(trunc_div((h[0] * x + h[1] * y + h[2]) << e1, s3)) <= 32767:
                        depths.append(z_u)
            if len(depths) >= 2:
                depths.sort()
                zmin = depths[len(depths) // 4] + rng.choice([-1, 0, 0, 1])
                zmax = depths[3 * len(depths) // 4] + rng.choice([-1, 0, 0, 1])
                zmin, zmax = max(min(zmin, 32767), -32768), max(min(zmax, 32767), -32768)
        settings = add_settings(h, e1, e2, zmin, zmax)

        for x, y, theta in points:
            if rng.random() < 0.1:
                add_marker(rng.randint(1, 3), rng.getrandbits(34))
            result = add_point(settings, x, y, theta)
            if result["placed"]:
                s3 = h[6] * x + h[7] * y + h[8]
                ex, ey = -reference.sin[theta + 512], reference.cos[theta + 512]
                den = ((h[3] * ex + h[4] * ey) << e2) - result["z"] * (h[6] * ex + h[7] * ey)
                stats["negative_den"] += den < 0

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n2\n")
    print(" ".join(f"{key}={value}" for key, value in stats.items()))
    expected_outputs = stats["points"] + stats["markers"]
    with open(args.out + ".count", "w") as handle:
        handle.write(f"{expected_outputs}\n")


if __name__ == "__main__":
    main()
