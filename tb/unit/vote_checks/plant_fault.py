#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

# The copy takes the whole RTL folder and its file list, so that it follows
# whatever the engines instantiate.
FILE_LIST = "files.f"

# Each fault breaks one order or range that the bank proof assumes, and only the
# check of that assumption may fire. A fault is a list of exact edits, each of
# which must match once in the copy.
FAULTS = {
    "restart_early": (
        "slot_schedule",
        "a point is taken 15 cycles after the last one, so a slot restarts after row 14",
        [("core/vote_engine.sv", "spacing <= 4'd15;", "spacing <= 4'd14;")]),
    "read_in_quiet": (
        "access_after_slot",
        "idle leaves out the drain count, so the peak scan reads a bank 5 cycles after row 15",
        [("core/vote_engine.sv", "| (drain != 4'd0) | sweep_start", "| sweep_start")]),
    "slot_in_quiet": (
        "slot_after_access",
        "idle and sweep_busy leave out the clears in flight, so a slot starts 8 cycles after the last clear",
        [("core/vote_engine.sv", "root_busy    <= head_on | sweep_run;", "root_busy    <= head_on;"),
         ("core/vote_engine.sv", "clear_flight <= {clear_flight[CLEAR_DEPTH-2:0], root_clear};",
          "clear_flight <= '0;")]),
    "address_again": (
        "address_reuse",
        "bit 1 of the peak read address is stuck at zero, so an address is read again after 2 cycles",
        [("core/peak_engine.sv", "assign rd_addr = read_index[9:0];",
          "assign rd_addr = {read_index[9:2], 1'b0, read_index[0]};")]),
    "tan_beyond": (
        "tan_range",
        "TAN[31] is 5,763, one above the specification's limit",
        [("tables/heading_tan.hex", "\n1682\n", "\n1683\n")]),
    "base_beyond": (
        "base_range",
        "X_u is scaled by 32 instead of 16 in the slot base",
        [("core/vote_engine.sv", "prep_x  <= (22'(point_x) <<< 4) + 22'sd65536;",
          "prep_x  <= (22'(point_x) <<< 5) + 22'sd65536;")]),
}


def main():
    parser = argparse.ArgumentParser(description="Copies the engines and tables, with one planted fault.")
    parser.add_argument("--list", action="store_true", help="print each fault, its check and its description")
    parser.add_argument("--rtl", help="RTL folder to copy from")
    parser.add_argument("--out", help="folder that receives the copy in rtl/ and its file list")
    parser.add_argument("fault", nargs="?", help="fault name, or none for a clean copy")
    arguments = parser.parse_args()

    if arguments.list:
        for name, (check, description, _) in FAULTS.items():
            print(f"{name} {check} {description}")
        return 0
    if not arguments.rtl or not arguments.out:
        parser.error("--rtl and --out are needed")
    if arguments.fault and arguments.fault not in FAULTS:
        print(f"unknown fault {arguments.fault}", file=sys.stderr)
        return 1

    copy = os.path.join(arguments.out, "rtl")
    if os.path.lexists(copy):
        shutil.rmtree(copy)
    shutil.copytree(arguments.rtl, copy)
    with open(os.path.join(arguments.rtl, FILE_LIST)) as handle:
        entries = [line.split("//")[0].strip() for line in handle]
    with open(os.path.join(arguments.out, FILE_LIST), "w") as handle:
        for entry in entries:
            if entry:
                handle.write(os.path.join(copy, os.path.relpath(entry, "rtl")) + "\n")

    if not arguments.fault:
        return 0
    for name, original, replacement in FAULTS[arguments.fault][2]:
        path = os.path.join(copy, name)
        with open(path) as handle:
            text = handle.read()
        count = text.count(original)
        if count != 1:
            print(f"{arguments.fault}: '{original}' occurs {count} times in {name}, expected once", file=sys.stderr)
            return 1
        with open(path, "w") as handle:
            handle.write(text.replace(original, replacement))
    return 0


if __name__ == "__main__":
    sys.exit(main())
