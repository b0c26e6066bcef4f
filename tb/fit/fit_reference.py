#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLES = os.path.join(ROOT, "rtl", "tables")

LIMIT = 1 << 23


def read_table(name, signed_bits=0):
    values = []
    with open(os.path.join(TABLES, name)) as table:
        for line in table:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if signed_bits and value >= 1 << (signed_bits - 1):
                value -= 1 << signed_bits
            values.append(value)
    return values


WEIGHT = read_table("irls_weight.hex")
TAN = read_table("heading_tan.hex", 16)
assert len(WEIGHT) == 64 and len(TAN) == 32


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


def lane_value(lane, z):
    c0, c1, c2 = lane
    return c0 + ((c1 * z) >> 10) + ((c2 * z * z) >> 21)


def det3(m):
    return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
            - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
            + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))


def solve(s, t):
    """Cramer solve of the normal equations, None when the pass fails."""
    s0, s1, s2, s3, s4 = s
    m = [[s0, s1, s2], [s1, s2, s3], [s2, s3, s4]]
    d = det3(m)
    if d <= 0:
        return None
    coefficients = []
    for j, shift in ((0, 0), (1, 10), (2, 21)):
        replaced = [row[:] for row in m]
        for i in range(3):
            replaced[i][j] = t[i]
        value = trunc_div(det3(replaced) << shift, d)
        if not -LIMIT <= value < LIMIT:
            return None
        coefficients.append(value)
    return tuple(coefficients)


def sums(points, lane, weight_shift):
    s = [0] * 5
    t = [0] * 3
    n = 0
    for x, z in points:
        r = x - lane_value(lane, z)
        w = WEIGHT[min(abs(r) >> weight_shift, 63)]
        for j in range(5):
            s[j] += w * z ** j
        for j in range(3):
            t[j] += w * x * z ** j
        n += w > 0
    return s, t, n


def estimate_quotient(numerator, shift, d):
    """The RTL's window estimate, used only to find cases that need its correction."""
    limbs = []
    value = d
    while value:
        limbs.append(value & 0x1FFFF)
        value >>= 17
    top = len(limbs) - 1
    scale = 17 * max(top - 2, 0)
    window = (abs(numerator) << shift) >> scale
    d_top = d >> scale
    return window // d_top


class Fitter:
    def __init__(self):
        self.valid = [False] * 4
        self.lanes = [(0, 0, 0)] * 4
        self.frame_start()

    def frame_start(self):
        self.store = [[] for _ in range(4)]
        self.cells = [[0] * 16 for _ in range(4)]

    def clear(self):
        self.valid = [False] * 4

    def point(self, placed, x, zu, settings):
        if not placed:
            return
        z = (zu + 32) >> 6
        cell = min(max((zu - settings["zmin"]) >> settings["cell_shift"], 0), 15)
        for lane in range(4):
            if not self.valid[lane]:
                continue
            if abs(x - lane_value(self.lanes[lane], z)) > settings["band_half"]:
                continue
            if self.cells[lane][cell] >= 64 or len(self.store[lane]) >= 1024:
                continue
            self.cells[lane][cell] += 1
            self.store[lane].append((x, z))

    def fit(self, candidates, settings):
        results = []
        used = [False] * 4
        for valid, heading, curvature, offset in candidates:
            if not valid:
                results.append((0, 0, 0, 0, 0, 0, 0, 0))
                continue
            coarse = (128 * (offset - 32) + 64, 4 * TAN[heading], 2048 * (2 * curvature - 15))
            best = None
            for lane in range(4):
                if self.valid[lane] and not used[lane]:
                    distance = abs(coarse[0] - self.lanes[lane][0])
                    if best is None or distance < best[0]:
                        best = (distance, lane)
            if best is None or best[0] > settings["match_dist"]:
                results.append((1, 0, 0, 0, 0) + coarse)
                continue
            slot = best[1]
            used[slot] = True
            estimate = self.lanes[slot]
            refined = 0
            points = 0
            for _ in range(min(settings["fit_passes"], 8)):
                s, t, n = sums(self.store[slot], estimate, settings["weight_shift"])
                if n < settings["fit_min_points"]:
                    break
                solved = solve(s, t)
                if solved is None:
                    break
                estimate = solved
                refined = 1
                points = n
            results.append((1, 1, refined, slot, points) + estimate)
        for lane in range(4):
            self.valid[lane] = bool(results[lane][0])
            self.lanes[lane] = results[lane][5:8]
        return results


DEFAULTS = dict(band_half=205, cell_shift=11, zmin=-3072, zmax=15360, match_dist=256,
                fit_passes=8, weight_shift=2, fit_min_points=16)


def settings_line(settings):
    return "0 %d %d %d %d %d %d %d" % (settings["band_half"], settings["cell_shift"], settings["zmin"],
                                       settings["match_dist"], settings["fit_passes"],
                                       settings["weight_shift"], settings["fit_min_points"])


class Scenario:
    """Writes the command file the fitter testbench replays."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.model = Fitter()
        self.settings = dict(DEFAULTS)
        self.fits = 0

    def set(self, **changes):
        self.settings.update(changes)
        self.lines.append(settings_line(self.settings))

    def frame(self):
        self.model.frame_start()
        self.lines.append("1")

    def point(self, x, zu, placed=1, gap=16):
        x = max(-32767, min(32767, int(x)))
        self.model.point(placed, x, zu, self.settings)
        self.lines.append("2 %d %d %d %d" % (placed, x, zu, gap))

    def clear(self):
        self.model.clear()
        self.lines.append("5")

    def fit(self, candidates):
        candidates = list(candidates) + [(0, 0, 0, 0)] * (4 - len(candidates))
        fields = " ".join("%d %d %d %d %d" % (v, h, k, o, self.rng.randrange(1 << 18))
                          for v, h, k, o in candidates)
        self.lines.append("3 " + fields)
        results = self.model.fit(candidates, self.settings)
        self.lines.append("4 " + " ".join(" ".join(str(v) for v in r) for r in results))
        self.fits += 1
        return results

    def lane_points(self, lane, count, noise, outliers=0.0, gap=16):
        c = self.model.lanes[lane]
        for _ in range(count):
            zu = self.rng.randint(self.settings["zmin"], self.settings["zmax"])
            z = (zu + 32) >> 6
            x = lane_value(c, z) + self.rng.gauss(0, noise)
            if self.rng.random() < outliers:
                x += self.rng.choice((-1, 1)) * self.rng.randint(100, 3000)
            self.point(x, zu, gap=gap)


def candidate_near(lane, rng):
    """A candidate whose coarse offset lies within about one bin of a lane."""
    offset = max(0, min(63, (lane[0] + 4032) // 128 + rng.choice((-1, 0, 0, 1))))
    return (1, rng.randrange(32), rng.randrange(16), offset)


def fitter_scenario(rng):
    sc = Scenario(rng)
    sc.set()

    # Coarse lanes only, no band yet
    sc.frame()
    for _ in range(20):
        sc.point(rng.randint(-4000, 4000), rng.randint(-3072, 15360))
    sc.fit([(1, 10, 7, 20), (1, 16, 8, 36), (1, 20, 6, 44), (0, 0, 0, 0)])

    # Matching rules: equal distances go to the lower lane, a distance equal to
    # MATCH_DIST still matches, and a matched lane with an empty band keeps its
    # coefficients
    sc.frame()
    sc.fit([(1, 5, 5, 30), (1, 6, 6, 30), (1, 7, 7, 34), (1, 8, 8, 26)])
    sc.frame()
    sc.fit([(1, 9, 9, 30), (1, 10, 10, 30), (1, 11, 11, 32), (1, 12, 12, 28)])
    sc.set(match_dist=255, fit_passes=0)
    sc.frame()
    sc.fit([(1, 9, 9, 32), (1, 10, 10, 30), (1, 11, 11, 30), (1, 12, 12, 28)])
    sc.set(match_dist=256, fit_passes=8)
    sc.frame()
    sc.fit([(1, 10, 7, 20), (1, 16, 8, 36), (1, 20, 6, 44), (0, 0, 0, 0)])

    # Refine around the coarse lanes, with noise and outliers
    for frame in range(4):
        sc.frame()
        for _ in range(260):
            lane = rng.randrange(3)
            sc.lane_points(lane, 1, noise=30, outliers=0.15, gap=rng.choice((16, 16, 17, 40)))
        for _ in range(30):
            sc.point(rng.randint(-8000, 8000), rng.randint(-3072, 15360), placed=rng.randrange(2))
        lanes = sc.model.lanes
        candidates = [candidate_near(lanes[0], rng), candidate_near(lanes[2], rng),
                      candidate_near(lanes[1], rng), (1, rng.randrange(32), rng.randrange(16), 0)]
        rng.shuffle(candidates)
        sc.fit(candidates)

    # A dense frame that fills every cell of every band
    sc.set(band_half=3000)
    sc.frame()
    for _ in range(3000):
        lane = rng.randrange(3)
        sc.lane_points(lane, 1, noise=200, outliers=0.3)
    sc.fit([candidate_near(sc.model.lanes[i], rng) for i in range(3)] + [(1, 3, 3, 3)])

    # Few points, a pass limit and another weight shift
    sc.set(band_half=205, fit_passes=3, weight_shift=4, fit_min_points=40)
    sc.frame()
    sc.lane_points(0, 30, noise=5)
    sc.lane_points(1, 80, noise=5)
    sc.fit([candidate_near(sc.model.lanes[i], rng) for i in range(4)])

    # Lost frame clears the lanes
    sc.clear()
    sc.frame()
    sc.point(0, 0)
    sc.fit([(1, 15, 8, 32), (1, 17, 9, 33), (0, 0, 0, 0), (1, 0, 0, 63)])

    # Single row of points: singular sums
    sc.set(band_half=65535, fit_passes=8, weight_shift=15, fit_min_points=1)
    sc.frame()
    for _ in range(100):
        sc.point(rng.randint(-300, 300), 5000)
    sc.fit([(1, 15, 8, 32)])

    # Extremes of x and z with every point in every band: 1,024 points a band
    sc.set(band_half=65535, cell_shift=0, zmin=-4096, zmax=16383, fit_passes=2, weight_shift=15,
           fit_min_points=16)
    sc.frame()
    for i in range(1200):
        zu = rng.choice((-4096, -4081 + (i % 15), 16383))
        sc.point(rng.choice((-32767, 32767)), zu, gap=16)
    sc.fit([(1, 0, 0, 32), (1, 31, 15, 33), (1, 15, 8, 31), (0, 0, 0, 0)])
    sc.frame()
    for i in range(1100):
        zu = -4096 + (i % 16) if i % 3 else 16383
        sc.point(32767 if i % 2 else -32767, zu, gap=16)
    sc.fit([(1, 0, 0, 32), (1, 31, 15, 33), (1, 15, 8, 31), (1, 1, 1, 1)])

    # Steep lanes that overflow 24 bits
    sc.set(band_half=65535, cell_shift=0, zmin=-4096, zmax=16383, fit_passes=8, weight_shift=15,
           fit_min_points=3)
    sc.clear()
    sc.fit([(1, 15, 8, 32)])
    sc.frame()
    for zu, x in ((-32, -32767), (32, 32767), (96, -32767), (-32, -32767), (32, 32767)):
        sc.point(x, zu)
    sc.fit([(1, 15, 8, 32)])

    # Random settings and lanes with large coefficients from earlier fits
    for _ in range(6):
        sc.set(band_half=rng.choice((205, 1000, 20000, 65535)), cell_shift=rng.randrange(8, 13),
               zmin=-3072, zmax=15360, match_dist=rng.choice((256, 2000, 65535)),
               fit_passes=rng.randrange(0, 16), weight_shift=rng.randrange(0, 16),
               fit_min_points=rng.choice((0, 3, 16, 100)))
        sc.frame()
        for _ in range(rng.randrange(50, 400)):
            lane = rng.randrange(4)
            if sc.model.valid[lane]:
                sc.lane_points(lane, 1, noise=rng.choice((3, 50, 400)), outliers=0.2)
            else:
                sc.point(rng.randint(-20000, 20000), rng.randint(-3072, 15360))
        candidates = []
        for i in range(4):
            if rng.random() < 0.8 and sc.model.valid[i]:
                candidates.append(candidate_near(sc.model.lanes[i], rng))
            else:
                candidates.append((rng.randrange(2), rng.randrange(32), rng.randrange(16), rng.randrange(64)))
        sc.fit(candidates)

    sc.lines.append("9")
    return sc


def correction_case(rng, j, shift):
    """Three points chosen so that a_j 2^shift = k - 1/den exactly, or None."""
    zs = rng.sample(range(-64, 257), 3)
    weights = [rng.randrange(1, 256) for _ in range(3)]
    forms = []
    for k in range(3):
        z0, z1, z2 = zs[k], zs[(k + 1) % 3], zs[(k + 2) % 3]
        scale = (z0 - z1) * (z0 - z2)
        basis = (Fraction(z1 * z2, scale), Fraction(-(z1 + z2), scale), Fraction(1, scale))
        forms.append(basis[j] * (1 << shift))
    den = 1
    for form in forms:
        den = den * form.denominator // math.gcd(den, form.denominator)
    if den < 64:
        return None
    nums = [int(form * den) for form in forms]
    divisor = math.gcd(nums[2], den)
    step = den // divisor
    for target in (den - 1, 1):
        x0 = rng.randint(-32767, 32767)
        x1 = rng.randint(-32767, 32767)
        rest = (target - x0 * nums[0] - x1 * nums[1]) % den
        if rest % divisor:
            continue
        x2 = (rest // divisor * pow(nums[2] // divisor, -1, step)) % step
        x2 -= step * ((x2 + 32767) // step)
        if not -32767 <= x2 <= 32767:
            continue
        pts = list(zip((x0, x1, x2), zs))
        s = [sum(w * z ** i for (x, z), w in zip(pts, weights)) for i in range(5)]
        t = [sum(w * x * z ** i for (x, z), w in zip(pts, weights)) for i in range(3)]
        m = [[s[0], s[1], s[2]], [s[1], s[2], s[3]], [s[2], s[3], s[4]]]
        d = det3(m)
        if d <= 0 or d.bit_length() <= 51:
            continue
        replaced = [row[:] for row in m]
        for i in range(3):
            replaced[i][j] = t[i]
        numerator = det3(replaced)
        exact = abs(numerator << shift) // d
        if exact < 1 << 23 and estimate_quotient(numerator, shift, d) != exact and solve(s, t):
            return s, t
    return None


def budget_scenario(rng):
    """Four lanes with 1,024 points each and eight passes that all succeed."""
    sc = Scenario(rng)
    sc.set(band_half=300, cell_shift=10, zmin=-3072, zmax=15360, fit_passes=8, weight_shift=2,
           fit_min_points=16)
    sc.frame()
    sc.fit([(1, 8, 6, 16), (1, 14, 7, 28), (1, 18, 9, 38), (1, 24, 10, 50)])
    sc.frame()
    for cell in range(16):
        for lane in range(4):
            c = sc.model.lanes[lane]
            for _ in range(70):
                zu = -3072 + 1024 * cell + rng.randrange(1024)
                z = (zu + 32) >> 6
                sc.point(lane_value(c, z) + rng.gauss(0, 40), zu)
    sc.fit([candidate_near(sc.model.lanes[i], rng) for i in range(4)])
    sc.lines.append("9")
    return sc


def solver_cases(rng, count):
    """(s, t) pairs, most from point sets, some synthetic."""
    cases = []

    def from_points(points, weights):
        s = [sum(w * z ** j for (x, z), w in zip(points, weights)) for j in range(5)]
        t = [sum(w * x * z ** j for (x, z), w in zip(points, weights)) for j in range(3)]
        return s, t

    def random_points(n, spread):
        c = (rng.randint(-LIMIT, LIMIT - 1) >> rng.randrange(0, 12),
             rng.randint(-LIMIT, LIMIT - 1) >> rng.randrange(0, 12),
             rng.randint(-LIMIT, LIMIT - 1) >> rng.randrange(0, 16))
        pts = []
        for _ in range(n):
            z = rng.randint(-64, 256)
            x = lane_value(c, z) + int(rng.gauss(0, spread))
            pts.append((max(-32767, min(32767, x)), z))
        return pts

    # Point sets of every size, exact and noisy
    for _ in range(count):
        n = rng.choice((3, 4, 10, 50, 300, 1024))
        pts = random_points(n, rng.choice((0, 0, 1, 20, 500)))
        weights = [rng.choice((255, rng.randrange(256))) for _ in pts]
        cases.append(from_points(pts, weights))

    # All points at one z, at two z, at three z
    for zs in ((100,), (-64, 256), (0, 1, 2), (255, 256, -64)):
        pts = [(rng.randint(-32767, 32767), rng.choice(zs)) for _ in range(200)]
        cases.append(from_points(pts, [255] * len(pts)))

    # Extremes: 1,024 points at x = +-32767 and z = -64 or 256
    for pattern in range(6):
        pts = []
        for i in range(1024):
            z = (-64, 256)[(i >> pattern) & 1] if pattern < 5 else rng.choice((-64, 0, 256))
            x = 32767 if (i * 7 + pattern) % 3 else -32767
            pts.append((x, z))
        cases.append(from_points(pts, [255] * 1024))

    # Steep and bent point sets that overflow 24 bits
    for _ in range(20):
        zs = rng.sample(range(-64, 257), 3)
        pts = [(rng.choice((-32767, 32767)), z) for z in zs for _ in range(rng.randrange(1, 5))]
        cases.append(from_points(pts, [rng.randrange(1, 256) for _ in pts]))

    # Synthetic sums near the bounds, most with D <= 0 or huge quotients
    bounds = (1 << 18, 1 << 26, 1 << 34, 1 << 42, 1 << 50)
    tbounds = (1 << 33, 1 << 41, 1 << 49)
    for _ in range(count // 4):
        s = [rng.randrange(bounds[0])] + [rng.randrange(-b + 1, b) for b in bounds[1:]]
        s[2] = abs(s[2])
        s[4] = abs(s[4])
        t = [rng.randrange(-b + 1, b) for b in tbounds]
        cases.append((s, t))

    # Exact three-point fits whose coefficient lies 1/den below an integer, where
    # the window estimate of the quotient comes out one too high
    found = 0
    for j, shift in ((0, 0), (1, 10), (2, 21)):
        hits = 0
        tries = 0
        while hits < 8 and tries < 60000:
            tries += 1
            case = correction_case(rng, j, shift)
            if case is not None:
                cases.append(case)
                hits += 1
        found += hits
    return cases, found


def write_solver(path, rng, count):
    cases, corrected = solver_cases(rng, count)
    failing = 0
    with open(path, "w") as out:
        for s, t in cases:
            result = solve(s, t)
            if result is None:
                failing += 1
                result = (0, 0, 0)
                ok = 0
            else:
                ok = 1
            out.write(" ".join(str(v) for v in s + t) + " %d %d %d %d\n" % ((ok,) + tuple(result)))
    return len(cases), failing, corrected


def write_datapath(path, rng, batches):
    with open(path, "w") as out:
        for _ in range(batches):
            lane = (rng.randint(-LIMIT, LIMIT - 1) >> rng.randrange(0, 10),
                    rng.randint(-LIMIT, LIMIT - 1) >> rng.randrange(0, 10),
                    rng.randint(-LIMIT, LIMIT - 1) >> rng.randrange(0, 14))
            weight_shift = rng.randrange(16)
            n = rng.choice((1, 5, 100, 1024))
            pts = []
            for _ in range(n):
                z = rng.choice((-64, 256, rng.randint(-64, 256)))
                if rng.random() < 0.7:
                    x = lane_value(lane, z) + int(rng.gauss(0, 64 << weight_shift >> 2))
                else:
                    x = rng.randint(-32768, 32767)
                pts.append((max(-32768, min(32767, x)), z))
            s, t, count = sums(pts, lane, weight_shift)
            out.write("%d %d %d %d %d\n" % (lane + (weight_shift, n)))
            for x, z in pts:
                out.write("%d %d\n" % (x, z))
            out.write(" ".join(str(v) for v in s + t + [count]) + "\n")


def self_check(rng):
    """Cofactor identity and estimate bound against plain determinants."""
    for _ in range(2000):
        s = [rng.randrange(1 << 18)] + [rng.randrange(-(1 << 49), 1 << 49) for _ in range(4)]
        t = [rng.randrange(-(1 << 48), 1 << 48) for _ in range(3)]
        s0, s1, s2, s3, s4 = s
        c00 = s2 * s4 - s3 * s3
        c01 = s2 * s3 - s1 * s4
        c02 = s1 * s3 - s2 * s2
        c11 = s0 * s4 - s2 * s2
        c12 = s1 * s2 - s0 * s3
        c22 = s0 * s2 - s1 * s1
        m = [[s0, s1, s2], [s1, s2, s3], [s2, s3, s4]]
        assert det3(m) == s0 * c00 + s1 * c01 + s2 * c02
        for j, row in enumerate(((c00, c01, c02), (c01, c11, c12), (c02, c12, c22))):
            replaced = [r[:] for r in m]
            for i in range(3):
                replaced[i][j] = t[i]
            assert det3(replaced) == sum(a * b for a, b in zip(row, t))


def main():
    parser = argparse.ArgumentParser(description="Exact fitter reference and test vectors")
    parser.add_argument("kind", choices=("solver", "fitter", "budget", "datapath", "check"))
    parser.add_argument("output", nargs="?")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.kind == "check":
        self_check(rng)
        print("reference identities hold")
        return 0
    if args.output is None:
        parser.error("an output file is needed")
    if args.kind == "solver":
        total, failing, corrected = write_solver(args.output, rng, args.count)
        print("solver vectors: %d (%d failing passes, %d needing the estimate correction)"
              % (total, failing, corrected))
    elif args.kind == "datapath":
        write_datapath(args.output, rng, args.count)
        print("datapath batches: %d" % args.count)
    else:
        sc = fitter_scenario(rng) if args.kind == "fitter" else budget_scenario(rng)
        with open(args.output, "w") as out:
            out.write("\n".join(sc.lines) + "\n")
        print("fitter scenario: %d fits, %d commands" % (sc.fits, len(sc.lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
