#!/usr/bin/env python3
import re
import sys

FAILURES = [
    (re.compile(r"failed: return code"), "a tool called by Yosys failed"),
    (re.compile(r"^ABC: .*(Aborted|Assertion)"), "ABC aborted"),
    (re.compile(r"^ERROR"), "Yosys reported an error"),
    (re.compile(r"Warning: .*(is used but has no driver|multiple conflicting drivers)"), "undriven or multiply driven net"),
    (re.compile(r"Warning: Replacing memory .* with list of registers"), "a memory was mapped to registers"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_synth_log.py SYNTH_LOG")
    try:
        lines = open(sys.argv[1], errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"check_synth_log: {error}")
    if not any(line.startswith("End of script.") for line in lines):
        sys.exit(f"check_synth_log: {sys.argv[1]} has no end of script, synthesis did not finish")

    found = 0
    for number, line in enumerate(lines, 1):
        for pattern, meaning in FAILURES:
            if pattern.search(line):
                print(f"{sys.argv[1]}:{number}: {meaning}: {line.strip()}")
                found += 1
    if found:
        sys.exit(f"check_synth_log: {found} problem lines")
    print("check_synth_log: clean")


if __name__ == "__main__":
    main()
