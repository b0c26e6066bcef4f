#!/usr/bin/env python3
import argparse
import hashlib
import os
import shlex
import subprocess
import sys


def list_file_entries(path):
    # One path or option per line, as read by verilator -f and read_slang -f.
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                entries.append(line)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--file", action="append", default=[], help="input file")
    parser.add_argument("--file-list", action="append", default=[],
                        help="file list whose entries are inputs too")
    parser.add_argument("--option", action="append", default=[], help="option string")
    parser.add_argument("--tool", action="append", default=[],
                        help="version command of a tool, e.g. 'yosys -V'")
    args = parser.parse_args()

    digest = hashlib.sha256()
    files = list(args.file)
    for file_list in args.file_list:
        files.append(file_list)
        for entry in list_file_entries(file_list):
            if entry.startswith(("-", "+")):
                digest.update(f"option {entry}\n".encode())
            else:
                files.append(entry)

    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input file {path} does not exist")
        with open(path, "rb") as handle:
            digest.update(f"file {path}\n".encode())
            digest.update(hashlib.sha256(handle.read()).digest())

    for option in args.option:
        digest.update(f"option {option}\n".encode())

    for tool in args.tool:
        try:
            result = subprocess.run(shlex.split(tool), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"stamp: cannot run '{tool}': {error}")
        if result.returncode != 0 or not result.stdout.strip():
            sys.exit(f"stamp: '{tool}' gave no version")
        digest.update(f"tool {result.stdout.strip().splitlines()[0]}\n".encode())

    # Rewrite only on a new digest, so the stamp date moves only when content does.
    text = digest.hexdigest() + "\n"
    try:
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".tmp", args.stamp)


if __name__ == "__main__":
    main()
