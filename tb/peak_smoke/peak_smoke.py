#!/usr/bin/env python3
import os
import random
import sys

HEADINGS, CURVATURES, OFFSETS = 32, 16, 64
BINS = HEADINGS * CURVATURES * OFFSETS
BIN_MAX = (1 << 18) - 1
CANDIDATES = 4
SPACING = 6


def fail(message):
    sys.exit(f"peak_smoke: FAIL {message}")


def index(b, k, o):
    return (b * CURVATURES + k) * OFFSETS + o


# REFERENCE

def is_peak(acc, b, k, o, threshold):
    value = acc[index(b, k, o)]
    if value <= threshold:
        return False
    here = index(b, k, o)
    for nb in range(max(b - 1, 0), min(b + 2, HEADINGS)):
        for nk in range(max(k - 1, 0), min(k + 2, CURVATURES)):
            for no in range(max(o - 1, 0), min(o + 2, OFFSETS)):
                there = index(nb, nk, no)
                if there == here:
                    continue
                if there < here and acc[there] > value:
                    return False
                if there > here and acc[there] >= value:
                    return False
    return True


def insert(candidates, peak):
    near = [entry for entry in candidates if abs(entry[2] - peak[2]) <= SPACING]
    if any(entry[3] >= peak[3] for entry in near):
        return
    kept = [entry for entry in candidates if abs(entry[2] - peak[2]) > SPACING]
    position = sum(1 for entry in kept if entry[3] >= peak[3])
    kept.insert(position, peak)
    candidates[:] = kept[:CANDIDATES]


def scan(acc, threshold):
    peaks = []
    candidates = []
    for b in range(HEADINGS):
        for k in range(CURVATURES):
            for o in range(OFFSETS):
                if acc[index(b, k, o)] > threshold and is_peak(acc, b, k, o, threshold):
                    peak = (b, k, o, acc[index(b, k, o)])
                    peaks.append(peak)
                    insert(candidates, peak)
    if candidates:
        strongest = candidates[0][3]
        candidates = [entry for entry in candidates if 16 * entry[3] >= strongest]
    return peaks, candidates


# CASES

def empty():
    return [0] * BINS


def put(acc, b, k, o, value):
    acc[index(b, k, o)] = value


def box(acc, b_range, k_range, o_range, value):
    for b in b_range:
        for k in k_range:
            for o in o_range:
                put(acc, b, k, o, value)


def blob(acc, rng, b, k, o, height, spread):
    for db in range(-spread, spread + 1):
        for dk in range(-spread, spread + 1):
            for do in range(-2 * spread, 2 * spread + 1):
                nb, nk, no = b + db, k + dk, o + do
                if 0 <= nb < HEADINGS and 0 <= nk < CURVATURES and 0 <= no < OFFSETS:
                    fall = abs(db) + abs(dk) + abs(do) // 2
                    value = max(height - fall * height // (2 * spread + 1), 0)
                    value += rng.randrange(3)
                    acc[index(nb, nk, no)] = min(max(acc[index(nb, nk, no)], value), BIN_MAX)


def make_cases(rng):
    cases = []

    acc = empty()
    cases.append(("empty", acc, 40))

    # Random sparse bins with few distinct values, so that ties are common
    for number in range(3):
        acc = empty()
        for _ in range(400 * (number + 1)):
            acc[rng.randrange(BINS)] = rng.choice([41, 60, 60, 90, 120, 120, 250])
        cases.append((f"sparse_{number}", acc, 40))

    # Dense random planes give a peak in about one bin of 27
    for number, top in enumerate([4, 1000, BIN_MAX]):
        acc = [rng.randrange(top + 1) for _ in range(BINS)]
        cases.append((f"dense_{number}", acc, 0 if top < 10 else top // 3))

    # Lanes as blobs with noise
    acc = empty()
    for _ in range(6):
        blob(acc, rng, rng.randrange(HEADINGS), rng.randrange(CURVATURES), rng.randrange(OFFSETS),
             rng.randrange(60, 600), rng.randrange(1, 4))
    cases.append(("blobs", acc, 40))

    # Plateaus inside a plane, across headings, at the heading, curvature and offset edges
    acc = empty()
    box(acc, [5], range(3, 6), range(10, 14), 100)
    box(acc, range(9, 12), range(7, 9), range(30, 33), 120)
    box(acc, [0], range(0, 2), range(0, 3), 80)
    box(acc, range(30, 32), range(14, 16), range(61, 64), 80)
    box(acc, [20], [0], range(40, 64), 70)
    box(acc, [20], range(0, 16), [63], 70)
    cases.append(("plateaus", acc, 40))

    acc = empty()
    box(acc, [0], range(0, 16), range(0, 64), 50)
    box(acc, [31], range(0, 16), range(0, 64), 50)
    box(acc, range(14, 18), range(0, 16), [0], 60)
    cases.append(("edge_planes", acc, 40))

    # Plateau that is not convex, two peaks from one plateau
    acc = empty()
    put(acc, 0, 0, 1, 90)
    put(acc, 0, 0, 2, 90)
    put(acc, 0, 1, 0, 90)
    put(acc, 31, 14, 62, 90)
    put(acc, 31, 14, 63, 90)
    put(acc, 31, 15, 61, 90)
    cases.append(("concave", acc, 40))

    # Peaks in consecutive scan cycles, offset 63 of one row and offset 0 of the next
    acc = empty()
    for b in range(0, HEADINGS, 2):
        for k in range(0, CURVATURES, 2):
            put(acc, b, k, 63, 100 + rng.randrange(200))
            put(acc, b, k + 1, 0, 100 + rng.randrange(200))
    cases.append(("row_wrap", acc, 40))

    # Peaks as dense as the neighbour rule allows, every second offset of every second row
    acc = empty()
    for b in range(0, HEADINGS, 2):
        for k in range(0, CURVATURES, 2):
            for o in range(0, OFFSETS, 2):
                put(acc, b, k, o, 41 + rng.randrange(300))
    cases.append(("checker", acc, 40))

    # Candidate list rules: equal votes, spacing of six and seven bins, the sixteenth limit with 16 v = v0
    acc = empty()
    put(acc, 3, 4, 10, 800)
    put(acc, 6, 4, 17, 800)
    put(acc, 9, 4, 23, 800)
    put(acc, 12, 4, 40, 50)
    put(acc, 15, 4, 50, 49)
    cases.append(("list_rules", acc, 40))

    # Merges, then the sixteenth limit with 16 v = v0 - 1
    acc = empty()
    put(acc, 2, 2, 20, 400)
    put(acc, 4, 2, 26, 609)
    put(acc, 6, 2, 32, 609)
    put(acc, 8, 2, 45, 120)
    put(acc, 10, 2, 39, 121)
    put(acc, 12, 2, 5, 30)
    put(acc, 14, 2, 60, 37)
    put(acc, 16, 2, 60, 38)
    cases.append(("list_merge", acc, 20))

    # The sixteenth limit at 18 bits, on both sides of the edge
    acc = empty()
    put(acc, 1, 3, 8, 16383)
    put(acc, 11, 9, 30, 262128)
    put(acc, 21, 14, 52, 16382)
    cases.append(("list_limit_wide_kept", acc, 40))

    acc = empty()
    put(acc, 1, 3, 8, 16383)
    put(acc, 11, 9, 30, 262129)
    put(acc, 21, 14, 52, 16384)
    cases.append(("list_limit_wide_dropped", acc, 40))

    # Saturated bins and thresholds at the value
    acc = empty()
    box(acc, [7], range(2, 4), range(2, 4), BIN_MAX)
    put(acc, 17, 8, 40, 1000)
    put(acc, 25, 8, 20, 999)
    cases.append(("threshold_999", acc, 999))
    cases.append(("threshold_max", list(acc), BIN_MAX))
    cases.append(("threshold_0", list(acc), 0))

    # Larger random sets
    for number in range(4):
        acc = empty()
        for _ in range(6):
            blob(acc, rng, rng.randrange(HEADINGS), rng.randrange(CURVATURES), rng.randrange(OFFSETS),
                 rng.randrange(60, 3000), rng.randrange(1, 4))
        for _ in range(rng.randrange(50, 2000)):
            acc[rng.randrange(BINS)] = rng.randrange(1, 400)
        cases.append((f"random_{number}", acc, rng.choice([0, 20, 40, 100])))

    return cases


def generate(folder, seed):
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    cases = make_cases(rng)
    with open(os.path.join(folder, "cases.txt"), "w") as listing:
        listing.write(f"{len(cases)}\n")
        for number, (name, acc, threshold) in enumerate(cases):
            listing.write(f"{number} {name} {threshold}\n")
            with open(os.path.join(folder, f"case_{number:02d}.hex"), "w") as handle:
                handle.write("// accumulator, index 1024 b + 64 k + o\n")
                handle.write("".join(f"{value:05x}\n" for value in acc))
            with open(os.path.join(folder, f"case_{number:02d}.thr"), "w") as handle:
                handle.write(f"{threshold:05x}\n")
            peaks, candidates = scan(acc, threshold)
            with open(os.path.join(folder, f"case_{number:02d}.expect"), "w") as handle:
                for peak in peaks:
                    handle.write("peak %d %d %d %d\n" % peak)
                for slot, entry in enumerate(candidates):
                    handle.write("cand %d %d %d %d %d\n" % ((slot,) + entry))
    print(f"peak_smoke: {len(cases)} cases written to {folder}")


def check(folder, log):
    with open(os.path.join(folder, "cases.txt")) as listing:
        count = int(listing.readline())
        names = [line.split()[1] for line in listing]
    results = {}
    current = None
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "case":
                current = int(fields[1])
                results[current] = {"lines": [], "cycles": None, "end": False}
            elif fields[0] in ("peak", "cand"):
                if current is None:
                    fail(f"{fields[0]} line before any case: {line.strip()}")
                results[current]["lines"].append(" ".join(fields))
            elif fields[0] == "cycles":
                results[current]["cycles"] = int(fields[1])
            elif fields[0] == "end":
                results[current]["end"] = True
            elif fields[0] in ("ERROR", "FATAL"):
                fail(f"simulation reported: {line.strip()}")
            elif fields[0] in ("PASS", "VCD", "WARNING:"):
                continue
            else:
                fail(f"unparsed simulation line: {line.strip()}")
    if len(results) != count:
        fail(f"{len(results)} of {count} cases in the simulation log")
    failed = 0
    cycles = set()
    total_peaks = 0
    for number in range(count):
        result = results[number]
        with open(os.path.join(folder, f"case_{number:02d}.expect")) as handle:
            expected = [line.strip() for line in handle if line.strip()]
        if not result["end"] or result["cycles"] is None:
            fail(f"case {number} did not finish")
        cycles.add(result["cycles"])
        total_peaks += sum(1 for line in expected if line.startswith("peak"))
        if result["lines"] != expected:
            failed += 1
            print(f"case {number} {names[number]}: mismatch")
            missing = [line for line in expected if line not in result["lines"]]
            extra = [line for line in result["lines"] if line not in expected]
            for line in missing[:8]:
                print(f"  expected {line}")
            for line in extra[:8]:
                print(f"  got      {line}")
            if not missing and not extra:
                print("  same lines in another order")
    if len(cycles) != 1:
        fail(f"cycle count differs between cases: {sorted(cycles)}")
    print(f"peak_smoke: {count - failed} of {count} cases match, {total_peaks} peaks, "
          f"{cycles.pop()} cycles from start to done")
    if failed:
        fail(f"{failed} cases differ from the reference")


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "generate":
        generate(sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: peak_smoke.py generate DIR [SEED] | check DIR LOG")


if __name__ == "__main__":
    main()
