#!/usr/bin/env python3
import argparse
import random
import sys

HEADINGS = 32
CURVATURES = 16
OFFSETS = 64
BIN_MAX = (1 << 18) - 1
LIST_LENGTH = 4
MERGE_OFFSETS = 6


# PEAK RULE
def neighbours(b, k, o):
    for db in (-1, 0, 1):
        for dk in (-1, 0, 1):
            for do in (-1, 0, 1):
                if db == dk == do == 0:
                    continue
                nb, nk, no = b + db, k + dk, o + do
                if 0 <= nb < HEADINGS and 0 <= nk < CURVATURES and 0 <= no < OFFSETS:
                    yield (nb, nk, no)


def peaks(bins, threshold):
    """Peaks in scan order, as (b, k, o, votes)."""
    found = []
    for position in sorted(bins):
        value = bins[position]
        if value <= threshold:
            continue
        keep = True
        for other in neighbours(*position):
            neighbour = bins.get(other, 0)
            if other < position and neighbour > value:
                keep = False
            if other > position and neighbour >= value:
                keep = False
        if keep:
            found.append(position + (value,))
    return found


# CANDIDATE LIST
def candidates(peak_list):
    listed = []
    for peak in peak_list:
        offset, votes = peak[2], peak[3]
        near = [entry for entry in listed if abs(entry[2] - offset) <= MERGE_OFFSETS]
        if any(entry[3] >= votes for entry in near):
            continue
        listed = [entry for entry in listed if entry not in near]
        place = len(listed)
        for index, entry in enumerate(listed):
            if entry[3] < votes:
                place = index
                break
        listed.insert(place, peak)
        listed = listed[:LIST_LENGTH]
    if listed:
        first = listed[0][3]
        listed = [entry for entry in listed if 16 * entry[3] >= first]
    return listed


# CASES
def box(bins, headings, curvatures, offsets, value):
    for b in headings:
        for k in curvatures:
            for o in offsets:
                bins[(b, k, o)] = value


def directed_cases():
    cases = []

    def add(name, bins, threshold=40):
        cases.append((name, threshold, dict(bins)))

    bins = {}
    box(bins, [10], range(4, 7), range(20, 25), 100)
    add("plateau inside a plane", bins)

    bins = {}
    box(bins, [12, 13], range(3, 6), range(30, 34), 100)
    add("plateau across headings b and b+1", bins)

    bins = {}
    box(bins, [0, 1], range(7, 9), range(10, 13), 77)
    box(bins, [0], range(2, 4), range(40, 43), 90)
    add("plateaus at heading 0", bins)

    bins = {}
    box(bins, [30, 31], range(7, 9), range(10, 13), 77)
    box(bins, [31], range(2, 4), range(40, 43), 90)
    add("plateaus at heading 31", bins)

    bins = {}
    box(bins, [5], range(0, 2), range(10, 13), 60)
    box(bins, [6], range(14, 16), range(30, 33), 61)
    box(bins, [7], [0], range(50, 53), 62)
    box(bins, [7], [15], range(60, 62), 63)
    add("plateaus at curvature 0 and 15", bins)

    bins = {}
    box(bins, [8, 9], range(3, 5), range(0, 3), 70)
    box(bins, [9, 10], range(9, 11), range(61, 64), 71)
    add("plateaus at offset 0 and 63", bins)

    bins = {(0, 0, 0): 55, (31, 15, 63): 56, (0, 15, 63): 57, (31, 0, 0): 54}
    add("single bins in the corners", bins)

    bins = {}
    box(bins, [0], [0], range(0, 64), 45)
    box(bins, [31], [15], range(0, 64), 46)
    add("plateaus along whole offset rows at the corners", bins)

    bins = {}
    box(bins, [7], range(16), range(64), 50)
    add("whole plane equal", bins)

    bins = {}
    box(bins, range(32), range(16), range(64), 3)
    add("whole accumulator equal", bins, threshold=2)

    bins = {(0, 0, 2): 50, (0, 1, 0): 50, (0, 0, 1): 50}
    add("non-convex plateau of the specification", bins)

    bins = {}
    box(bins, [0], [0], range(1, 13), 50)
    bins[(0, 1, 0)] = 50
    add("non-convex plateau with peaks seven offsets apart", bins)

    bins = {}
    box(bins, [4, 5], [5], range(10, 13), 80)
    box(bins, [5], [6], range(20, 23), 80)
    box(bins, [5], [4, 5], range(20, 22), 80)
    add("non-convex plateau across headings", bins)

    bins = {(5, 5, 5): 50, (6, 6, 6): 50, (5, 5, 20): 51, (6, 6, 21): 50,
            (5, 5, 40): 50, (6, 4, 39): 51}
    add("diagonal neighbours across headings", bins)

    bins = {(3, 3, 3): 40, (3, 3, 13): 41, (3, 3, 23): 40, (3, 3, 33): 41}
    add("threshold edge", bins)

    bins = {(3, 3, 3): 1, (3, 3, 13): 2, (20, 9, 30): 1}
    add("threshold zero", bins, threshold=0)

    bins = {(3, 3, 3): BIN_MAX, (3, 3, 13): BIN_MAX - 1, (3, 3, 23): BIN_MAX}
    add("threshold at the bin limit", bins, threshold=BIN_MAX - 1)

    bins = {(3, 3, 3): BIN_MAX, (4, 4, 30): BIN_MAX}
    add("threshold above every bin", bins, threshold=BIN_MAX)

    bins = {(2, 2, 0): 60, (2, 9, 8): 60, (9, 1, 16): 60, (9, 15, 24): 60, (30, 0, 32): 60}
    add("five equal peaks, ties keep scan order", bins)

    bins = {(2, 2, 0): 60, (2, 9, 8): 70, (9, 1, 16): 60, (9, 15, 24): 70, (30, 0, 32): 71,
            (31, 3, 40): 61}
    add("ties inserted after equal entries", bins)

    bins = {(2, 2, 10): 60, (3, 2, 16): 60, (4, 2, 30): 60, (5, 2, 37): 60}
    add("merge at six offsets, keep at seven", bins)

    bins = {(2, 2, 10): 60, (3, 2, 16): 61, (4, 2, 30): 61, (5, 2, 24): 62}
    add("larger peak within six replaces the listed one", bins)

    bins = {(2, 2, 10): 60, (2, 8, 17): 65, (20, 5, 13): 70}
    add("one peak removes two listed entries", bins)

    bins = {(2, 2, 10): 70, (2, 8, 17): 65, (20, 5, 13): 70}
    add("peak equal to a near entry is discarded", bins)

    bins = {(1, 1, 0): 90, (1, 1, 8): 80, (1, 1, 16): 70, (1, 1, 24): 60, (2, 1, 32): 60,
            (3, 1, 40): 61}
    add("full list takes only more votes than the last", bins)

    bins = {(1, 1, 0): 1600, (1, 1, 8): 100, (1, 1, 16): 99, (1, 1, 24): 101}
    add("sixteenth rule drops only the tail", bins)

    bins = {(1, 1, 30): 41, (1, 1, 40): 656}
    add("sixteenth rule, 16 v equal to the first entry", bins)

    bins = {(1, 1, 30): 41, (1, 1, 40): 656, (1, 1, 50): 657}
    add("sixteenth rule, 16 v one below the first entry", bins)

    bins = {(1, 1, 30): 41, (1, 1, 40): 400}
    add("a tenth of the first entry is kept", bins)

    bins = {(4, 2, 10): 16383, (9, 7, 30): 262128, (20, 12, 50): 16382}
    add("sixteenth rule at 18 bits, 16 v equal to the first entry", bins)

    bins = {(4, 2, 10): 16383, (9, 7, 30): 262129}
    add("sixteenth rule at 18 bits, 16 v one below the first entry", bins)

    bins = {(4, 2, 10): 16384, (9, 7, 30): BIN_MAX, (20, 12, 50): 16383}
    add("sixteenth rule against a saturated bin", bins)

    return cases


def random_cases(seed, count):
    generator = random.Random(seed)
    cases = []
    for index in range(count):
        bins = {}
        style = index % 4
        clusters = generator.randint(1, 10)
        for _ in range(clusters):
            b = generator.randrange(HEADINGS)
            k = generator.randrange(CURVATURES)
            o = generator.randrange(OFFSETS)
            base = generator.choice([45, 60, 200, 5000, BIN_MAX - 3])
            size = generator.randint(1, 4)
            for _ in range(generator.randint(3, 40)):
                position = (min(HEADINGS - 1, max(0, b + generator.randint(-size, size))),
                            min(CURVATURES - 1, max(0, k + generator.randint(-size, size))),
                            min(OFFSETS - 1, max(0, o + generator.randint(-size, size))))
                if style == 0:
                    value = base
                elif style == 1:
                    value = base + generator.randint(0, 2)
                else:
                    value = max(1, base + generator.randint(-40, 3))
                bins[position] = min(BIN_MAX, value)
        if style == 3:
            # Dense noise of three levels, which gives plateaus of every shape
            b = generator.randrange(HEADINGS)
            k = generator.randrange(CURVATURES)
            o = generator.randrange(OFFSETS)
            base = generator.choice([44, 45, 46])
            for position in [(nb, nk, no) for nb in range(b, min(HEADINGS, b + 4))
                             for nk in range(k, min(CURVATURES, k + 6))
                             for no in range(o, min(OFFSETS, o + 16))]:
                bins[position] = base + generator.randint(0, 2)
        threshold = generator.choice([0, 40, 44, 45, 60])
        cases.append((f"random {index}", threshold, bins))
    return cases


def write_cases(path, cases):
    with open(path, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for name, threshold, bins in cases:
            found = peaks(bins, threshold)
            listed = candidates(found)
            handle.write(f"{threshold} {len(bins)} {len(found)} {len(listed)}\n")
            for (b, k, o), value in sorted(bins.items()):
                handle.write(f"{b} {k} {o} {value}\n")
            for entry in found + listed:
                handle.write("{} {} {} {}\n".format(*entry))
    with open(path + ".names", "w") as handle:
        for index, (name, _, _) in enumerate(cases):
            handle.write(f"{index} {name}\n")


def check_reference():
    """Statements of the specification that the reference must reproduce."""
    bins = {}
    box(bins, [3, 4], range(2, 5), range(7, 10), 9)
    assert peaks(bins, 0) == [(4, 4, 9, 9)]
    bins = {(0, 0, 2): 5, (0, 1, 0): 5, (0, 0, 1): 5}
    assert peaks(bins, 0) == [(0, 0, 2, 5), (0, 1, 0, 5)]
    assert peaks({(1, 1, 1): 40}, 40) == []
    assert candidates([(0, 0, 0, 10), (0, 0, 7, 10), (0, 0, 14, 11)]) == \
        [(0, 0, 14, 11), (0, 0, 0, 10), (0, 0, 7, 10)]
    assert candidates([(0, 0, 0, 10), (1, 5, 6, 10)]) == [(0, 0, 0, 10)]
    assert candidates([(0, 0, 0, 160), (0, 0, 10, 10), (0, 0, 20, 9)]) == [(0, 0, 0, 160), (0, 0, 10, 10)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40)
    options = parser.parse_args()
    check_reference()
    cases = directed_cases() + random_cases(options.seed, options.random)
    write_cases(options.output, cases)
    print(f"{len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
