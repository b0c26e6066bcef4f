#!/usr/bin/env python3
import argparse
import re
import sys

RESULT_WORDS = 32
FRAME, FLAGS, LATENCY, POINTS, VOTES, CRC = 0, 1, 2, 3, 5, 31
TAG_BIT = 1 << 16
NAMES = {0: "FRAME", 1: "FLAGS", 2: "LATENCY", 3: "POINTS", 4: "DROPPED", 5: "VOTES", 6: "OUT_RANGE",
         7: "SATURATED", 28: "PLACED", 29: "VOTED", 31: "CRC"}


def word_name(index):
    if index in NAMES:
        return NAMES[index]
    if 8 <= index < 28:
        lane, field = divmod(index - 8, 5)
        return f"lane {lane} " + ("STATUS", "VOTES", "C0", "C1", "C2")[field]
    return f"word {index}"


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def result_crc(words):
    return crc32c(b"".join(word.to_bytes(4, "little") for word in words[:CRC]))


def fail(message):
    print(f"compare: {message}")
    sys.exit(1)


def read_model(path):
    results = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "result":
            if len(fields) != RESULT_WORDS + 1:
                fail(f"{path}: result line with {len(fields) - 1} words")
            results.append([int(value, 16) for value in fields[1:]])
    return results


def read_simulation(path):
    results = {"front": [], "rear": []}
    passed = False
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["result"]:
            if len(fields) != RESULT_WORDS + 2 or fields[1] not in results:
                fail(f"{path}: unparsed result line: {line.strip()}")
            results[fields[1]].append([int(value, 16) for value in fields[2:]])
        elif line.strip() == "PASS tb_gate_smoke":
            passed = True
    return results, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--front", required=True, help="model output of the front camera")
    parser.add_argument("--rear", required=True, help="model output of the rear camera")
    parser.add_argument("--frames", type=int, required=True)
    parser.add_argument("log", help="simulation log")
    args = parser.parse_args()

    if crc32c(b"123456789") != 0xE3069283:
        fail("the CRC-32C routine does not give the check value 0xe3069283")

    simulated, passed = read_simulation(args.log)
    mismatches = 0
    print(f"{'camera':<7}{'frame':>6}{'POINTS':>8}{'VOTES':>8}{'lanes':>7}{'refined':>9}{'LATENCY':>9}  result")
    for camera, model_path in (("front", args.front), ("rear", args.rear)):
        expected = read_model(model_path)
        if len(expected) < args.frames:
            fail(f"{model_path}: {len(expected)} model frames, {args.frames} wanted")
        by_frame = {}
        for words in simulated[camera]:
            count = words[FRAME] & 0xFFFF
            if count in by_frame:
                fail(f"{camera} frame {count} read twice")
            by_frame[count] = words
        for frame in range(1, args.frames + 1):
            model = expected[frame - 1]
            words = by_frame.get(frame)
            if words is None:
                fail(f"{camera} frame {frame} was not read")

            # The smoke test commits once, so the RTL tags every frame 1 and the model 0.
            differences = []
            if not words[FRAME] & TAG_BIT:
                differences.append("FRAME tag is 0 after one commit")
            if words[CRC] != result_crc(words):
                differences.append(f"CRC {words[CRC]:08x}, CRC-32C of words 0 to 30 {result_crc(words):08x}")
            for index in range(CRC):
                if index == LATENCY:
                    continue
                got = words[index] & ~TAG_BIT if index == FRAME else words[index]
                if got != model[index]:
                    differences.append(f"{word_name(index)} {got:08x}, model {model[index]:08x}")
            lanes = sum(1 for lane in range(4) if words[8 + 5 * lane] & 1)
            refined = sum(1 for lane in range(4) if words[8 + 5 * lane] & 4)
            print(f"{camera:<7}{frame:>6}{words[POINTS]:>8}{words[VOTES]:>8}{lanes:>7}{refined:>9}{words[LATENCY]:>9}  "
                  + ("equal to the model" if not differences else f"{len(differences)} words differ"))
            for difference in differences:
                print(f"    {difference}")
            mismatches += len(differences)

            # A case that places no point or refines no lane would leave most of the core untested
            model_refined = sum(1 for lane in range(4) if model[8 + 5 * lane] & 4)
            if model[POINTS] == 0 or model[VOTES] == 0 or (frame > 1 and model_refined == 0):
                fail(f"{camera} frame {frame}: the case gives no points, votes or refined lanes")

    if not passed:
        fail("the testbench did not pass")
    if mismatches:
        fail(f"{mismatches} result words differ from the model")
    print(f"compare: every result word of {args.frames} frames on both cameras equal to the model, every CRC word checked")


if __name__ == "__main__":
    main()
