#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
from fractions import Fraction

# LOSSLESS RULE
# The core drains one entry per 16 cycles at 135 MHz, 135 / 16 / 74.25 = 5/44
# entries per pixel clock, which the specification rounds to 0.1136.
DRAIN = Fraction(135, 16) / Fraction(7425, 100)
POINT_ROOM = 4095

READ_PERIOD_PS = 7407


def edge(gap):
    """Largest burst from an empty FIFO, one point every gap clocks, that the rule allows.

    N points span T = (N - 1) gap + 1 pixel clocks, and the rule asks
    N <= 4095 + DRAIN T for that interval, the longest one in the burst.
    """
    assert DRAIN * gap < 1
    limit = (POINT_ROOM + DRAIN * (1 - gap)) / (1 - DRAIN * gap)
    count = int(limit)
    assert count <= POINT_ROOM + DRAIN * ((count - 1) * gap + 1)
    assert count + 1 > POINT_ROOM + DRAIN * (count * gap + 1)
    return count


def parse(text):
    result = {"pass": False, "drops": [], "dropped": None, "marker": None, "reset": None, "error": None,
              "reserved": None}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "ERROR" and result["error"] is None:
            result["error"] = " ".join(words[2:])
        elif words[0] == "PASS":
            result["pass"] = True
        elif words[0] == "DROP":
            result["drops"].append(int(words[1]))
        elif words[0] == "DROPPED":
            result["dropped"] = int(words[1])
        elif words[0] == "MARKER_RESERVED":
            result["reserved"] = int(words[1])
        elif words[0] == "MARKER":
            result["marker"] = int(words[1])
        elif words[0] == "RESET":
            result["reset"] = dict(zip(words[1::2], map(int, words[2::2])))
    return result


def run(command, args, timeout):
    try:
        done = subprocess.run(shlex.split(command) + args, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    except OSError as error:
        return None, f"cannot run the simulator: {error}"
    if done.returncode != 0:
        return None, f"exit code {done.returncode}"
    return parse(done.stdout), done.stdout


def burst_cases(phases, gaps):
    for gap in gaps:
        count = edge(gap)
        for phase in phases:
            yield f"edge gap {gap} N {count} phase {phase}", gap, count, phase, []
            yield f"edge+1 gap {gap} N {count + 1} phase {phase}", gap, count + 1, phase, [count]


def check_burst(result, expected_drops, gap):
    if not result["pass"]:
        return f"testbench reported errors, first: {result['error']}"
    if result["dropped"] is None or result["marker"] is None:
        return "incomplete testbench output"
    # The rule guarantees the points up to its edge; a point beyond it is
    # dropped only if it finds fewer than two free entries, which depends on
    # the pointer crossing, so it may also go in.
    allowed = set(expected_drops)
    if not set(result["drops"]) <= allowed or result["dropped"] != len(result["drops"]):
        return f"dropped {result['drops']}, allowed {sorted(allowed)}"
    if result["marker"] != 1:
        return "end-of-frame marker not written"
    # At one point a clock the FIFO stays full past the last point, so the
    # marker must use the reserved entry.
    if result["drops"] and gap == 1 and result["reserved"] != 1:
        return "end-of-frame marker written while a point could still go in, the reserve was not tested"
    return None


def check_reset(result, write_cycles):
    if not result["pass"]:
        return f"testbench reported errors, first: {result['error']}"
    if result["reset"] is None or result["dropped"] is None:
        return "incomplete testbench output"
    if result["dropped"] < max(1, int(write_cycles)):
        return f"{result['dropped']} points dropped, the reset lasts {float(write_cycles):.1f} write clocks"
    if result["reset"]["accepted_after"] < 1:
        return "nothing written after the reset"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", help="simulator command that runs the testbench")
    parser.add_argument("--phases", type=int, default=12, help="read clock phases per read period")
    parser.add_argument("--extra-phase", type=int, action="append", default=[],
                        help="further read clock phase in ps")
    parser.add_argument("--gaps", default="1,2,4", help="point spacings of the bursts")
    parser.add_argument("--reset-cycles", default="1,3,20", help="reset lengths in cycles of the reset side")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--label", default="", help="simulator name for the summary line")
    options = parser.parse_args()

    phases = sorted(set([READ_PERIOD_PS * i // options.phases for i in range(options.phases)]
                        + options.extra_phase))
    failures = []
    count = 0

    # BURSTS AT THE EDGE
    for name, gap, points, phase, drops in burst_cases(phases, [int(gap) for gap in options.gaps.split(",")]):
        count += 1
        result, text = run(options.command, [f"+points={points}", f"+gap={gap}", f"+phase={phase}",
                                            "+marker=1", "+timeout=400000"], options.timeout)
        problem = text if result is None else check_burst(result, drops, gap)
        if problem:
            failures.append(f"{name}: {problem}")

    # RESET OF ONE SIDE IN MID-TRAFFIC
    for mode in ("reset_write", "reset_read"):
        for reset_cycles in [int(cycles) for cycles in options.reset_cycles.split(",")]:
            for phase in phases[::3]:
                count += 1
                name = f"{mode} cycles {reset_cycles} phase {phase}"
                result, text = run(options.command, [f"+mode={mode}", "+points=4000", "+gap=1",
                                                    "+reset_at=2000", f"+reset_cycles={reset_cycles}",
                                                    f"+phase={phase}"], options.timeout)
                write_cycles = reset_cycles if mode == "reset_write" else reset_cycles * Fraction(11, 20)
                problem = text if result is None else check_reset(result, write_cycles)
                if problem:
                    failures.append(f"{name}: {problem}")

    # Reset while the FIFO is full and the writer is dropping
    for mode in ("reset_write", "reset_read"):
        count += 1
        name = f"{mode} at full"
        result, text = run(options.command, [f"+mode={mode}", "+points=6000", "+gap=1",
                                            "+reset_at=5000", "+reset_cycles=8"], options.timeout)
        problem = text if result is None else check_reset(result, 8 if mode == "reset_write" else 4)
        if problem:
            failures.append(f"{name}: {problem}")

    for failure in failures:
        print("FAIL", failure)
    print(f"point_fifo: {options.label}{count - len(failures)} of {count} cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
