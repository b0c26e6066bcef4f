#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = "tests/mutation/faults.csv"
FIELDS = ["id", "seed", "file", "anchor", "context", "operator", "original", "occurrence", "replacement",
          "check", "status"]

# The first pattern that matches a file names the check that must catch its faults.
CHECKS = [
    ("constraints/*.lpf", "make check-lpf"),
    ("Makefile", "make check-lpf pack"),
    ("rtl/host/*.sv", "bash tb/host_smoke/run.sh"),
    ("rtl/core/projection.sv", "bash tb/core_smoke/run.sh"),
    ("rtl/core/proj_*.sv", "bash tb/core_smoke/run.sh"),
    ("rtl/camera/*.sv", "bash tb/camera_smoke/run.sh"),
    ("model/src/ldw_model.cpp", "make model-smoke"),
    ("model/src/model_smoke.cpp", "make model-smoke"),
    ("model/src/*.cpp", "make model-tests"),
]

# Variables that would point a check in the copy back at the original tree.
SCRUBBED_ENVIRONMENT = {"MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES", "MAKEOVERRIDES", "GNUMAKEFLAGS",
                        "BUILD", "RTL"}


STATUS = re.compile(r"active|(equivalent|removed): \S.*")


class TableError(Exception):
    pass


def language(path):
    name = os.path.basename(path)
    if name == "Makefile" or name.endswith(".mk"):
        return "make"
    extension = os.path.splitext(name)[1]
    if extension in (".sv", ".svh", ".v"):
        return "sv"
    if extension in (".cpp", ".cc", ".hpp", ".h"):
        return "cpp"
    if extension == ".lpf":
        return "lpf"
    return None


def default_check(path):
    for pattern, command in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return command
    return None


# SOURCE SCANNING
def mask_line(line, lang, in_block):
    """Blank out comments and string contents, keeping column positions."""
    out = list(line)
    if lang in ("lpf", "make"):
        match = re.search(r"#|//" if lang == "lpf" else r"(?<!\\)#", line)
        if match:
            out[match.start():] = " " * (len(line) - match.start())
        return "".join(out), False

    index, in_string = 0, False
    while index < len(line):
        pair = line[index:index + 2]
        if in_block:
            if pair == "*/":
                out[index:index + 2] = "  "
                in_block = False
                index += 2
                continue
            out[index] = " "
        elif in_string:
            if line[index] == "\\":
                out[index:index + 2] = " " * len(line[index:index + 2])
                index += 2
                continue
            if line[index] == '"':
                in_string = False
            else:
                out[index] = " "
        elif pair == "//":
            out[index:] = " " * (len(line) - index)
            break
        elif pair == "/*":
            out[index:index + 2] = "  "
            in_block = True
            index += 2
            continue
        elif line[index] == '"':
            in_string = True
        elif lang == "cpp" and (char := re.match(r"'(\\.|[^'\\])'", line[index:])):
            out[index + 1:index + char.end() - 1] = " " * (char.end() - 2)
            index += char.end()
            continue
        index += 1
    return "".join(out), in_block


SV_SKIPPED = re.compile(r"^\s*`|\$[a-z]|\bassert\b|\bassume\b|\bcover\b")
SV_DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|bit|int|integer|localparam|parameter|"
                            r"typedef|genvar)\b")
CPP_SKIPPED = re.compile(r"^\s*#|\bLDW_CHECK\b|\bassert\s*\(|\bstatic_assert\b|\[\[maybe_unused\]\]")


def scan(lines, lang):
    """Masked code of each line, or None where no fault is planted."""
    masked, in_block, skip_depth = [], False, 0
    for line in lines:
        code, in_block = mask_line(line, lang, in_block)
        depth = code.count("(") - code.count(")")
        if skip_depth > 0:
            skip_depth += depth
            masked.append(None)
            continue
        skipped = (lang == "sv" and SV_SKIPPED.search(code)) or (lang == "cpp" and CPP_SKIPPED.search(code))
        if skipped:
            skip_depth = max(depth, 0)
            masked.append(None)
            continue
        masked.append(code)
    return masked


def nesting(code):
    """Parenthesis and bracket depth before each column."""
    parens, brackets = [], []
    paren, bracket = 0, 0
    for char in code:
        if char == ")":
            paren -= 1
        if char == "]":
            bracket -= 1
        parens.append(paren)
        brackets.append(bracket)
        if char == "(":
            paren += 1
        if char == "[":
            bracket += 1
    return parens, brackets


def neighbours(lines, number):
    before = next((lines[i].strip() for i in range(number - 1, -1, -1) if lines[i].strip()), "")
    after = next((lines[i].strip() for i in range(number + 1, len(lines)) if lines[i].strip()), "")
    return hashlib.sha1(f"{before}\n{after}".encode()).hexdigest()[:12]


# OPERATORS
# Each operator returns the sites on one masked line as (start, end, replacement).
RELATIONAL_SWAP = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "=="}
ARITHMETIC_SWAP = {"+": "-", "-": "+", "+=": "-=", "-=": "+="}
IO_TYPE_SWAP = {"LVCMOS18": "LVCMOS33", "LVCMOS33": "LVCMOS18", "LVCMOS25": "LVCMOS33", "LVCMOS15": "LVCMOS18",
                "LVCMOS12": "LVCMOS18"}
FLOW_SWAP = {"--85k": "--25k", "--package CABGA381": "--package CABGA256"}


def relational(code, lang, context):
    parens, brackets = nesting(code)
    sites = []
    for match in re.finditer(r"(?<=\s)(<=|>=|==|!=|<|>)(?=\s)", code):
        start = match.start()
        if context["declaration"] and brackets[start] > 0:
            continue
        # A nonblocking assignment sits outside any parentheses.
        if lang == "sv" and match[1] == "<=" and parens[start] == 0:
            continue
        sites.append((start, match.end(), RELATIONAL_SWAP[match[1]]))
    return sites


def arithmetic(code, lang, context):
    _, brackets = nesting(code)
    return [(m.start(), m.end(), ARITHMETIC_SWAP[m[1]])
            for m in re.finditer(r"(?<=\s)(\+=|-=|\+|-)(?=\s)", code)
            if not (context["declaration"] and brackets[m.start()] > 0)]


def increment_literal(text, lang):
    if lang == "sv" and "'" in text:
        match = re.fullmatch(r"(\d*)'([sS]?)([dDhHbBoO])([0-9a-fA-F_]+)", text)
        if match is None:
            return None
        base = {"d": 10, "h": 16, "b": 2, "o": 8}[match[3].lower()]
        digits = match[4].replace("_", "")
        value = int(digits, base) + 1
        if match[1] and value >= 1 << int(match[1]):
            return None
        formatted = {10: "{:d}", 16: "{:x}", 2: "{:b}", 8: "{:o}"}[base].format(value)
        if digits.isupper():
            formatted = formatted.upper()
        return f"{match[1]}'{match[2]}{match[3]}{formatted.zfill(len(digits))}"
    match = re.fullmatch(r"(0[xX])?([0-9a-fA-F]+)([uUlL]*)", text)
    if match[1]:
        formatted = f"{int(match[2], 16) + 1:x}"
        if match[2].isupper():
            formatted = formatted.upper()
        return f"{match[1]}{formatted.zfill(len(match[2]))}{match[3]}"
    return f"{int(match[2]) + 1}{match[3]}"


def constant(code, lang, context):
    if lang == "sv":
        pattern = r"(?<![\w.'$#])(\d*'[sS]?[dDhHbBoO][0-9a-fA-F_]+|\d+)(?![\w.'])"
    else:
        pattern = r"(?<![\w.])(0[xX][0-9a-fA-F]+[uUlL]*|\d+[uUlL]*)(?![\w.'])"
    _, brackets = nesting(code)
    sites = []
    for match in re.finditer(pattern, code):
        if brackets[match.start()] > 0:
            continue
        replacement = increment_literal(match[1], lang)
        if replacement is not None:
            sites.append((match.start(), match.end(), replacement))
    return sites


def negation(code, lang, context):
    parens, _ = nesting(code)
    sites = []
    for match in re.finditer(r"\bif\s*\(", code):
        start = match.end()
        depth = parens[match.end() - 1]
        end = next((i for i in range(start, len(code)) if code[i] == ")" and parens[i] == depth), None)
        if end is None or not code[start:end].strip():
            continue
        sites.append((start, end, f"!({code[start:end]})"))
    return sites


def bit_select(code, lang, context):
    if context["declaration"]:
        return []
    return [(m.start(), m.end(), f"[{int(m[1]) + 1}]") for m in re.finditer(r"(?<=[\w\])])\[(\d+)\]", code)]


def frequency(code, lang, context):
    match = re.search(r'FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+(\d+(?:\.\d*)?)', code, re.I)
    if match is None:
        return []
    return [(match.start(1), match.end(1), f"{float(match[1]) / 10:g}")]


def locate_swap(code, lang, context):
    match = re.search(r'LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([^"]+)"', code, re.I)
    if match is None:
        return []
    return [(match.start(1), match.end(1), site) for site in context["sites"] if site != match[1]]


def io_type(code, lang, context):
    return [(m.start(1), m.end(1), IO_TYPE_SWAP[m[1].upper()])
            for m in re.finditer(r"IO_TYPE\s*=\s*(\w+)", code) if m[1].upper() in IO_TYPE_SWAP]


def flow_option(code, lang, context):
    sites = []
    for option, replacement in FLOW_SWAP.items():
        for match in re.finditer(rf"(?<![\w-]){re.escape(option)}(?![\w-])", code):
            sites.append((match.start(), match.end(), replacement))
    return sites


OPERATORS = {
    "relational": (("sv", "cpp"), relational),
    "arithmetic": (("sv", "cpp"), arithmetic),
    "constant": (("sv", "cpp"), constant),
    "negation": (("sv", "cpp"), negation),
    "bit-select": (("sv", "cpp"), bit_select),
    "frequency": (("lpf",), frequency),
    "locate-swap": (("lpf",), locate_swap),
    "io-type": (("lpf",), io_type),
    "flow-option": (("make",), flow_option),
}

LPF_SITE = re.compile(r'LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([^"]+)"', re.I)


def file_context(masked):
    return {"sites": [m[1] for code in masked if code and (m := LPF_SITE.search(code))]}


def line_sites(code, lang, context, operator=None):
    """Sites on one line as {operator: [(start, end, original, replacement)]}."""
    if code is None:
        return {}
    context = dict(context, declaration=lang == "sv" and bool(SV_DECLARATION.match(code)))
    found = {}
    for name, (languages, function) in OPERATORS.items():
        if lang not in languages or (operator and name != operator):
            continue
        sites = [(start, end, code[start:end], replacement)
                 for start, end, replacement in function(code, lang, context)]
        if sites:
            found[name] = sites
    return found


# FILES AND COPIES
def read_lines(path):
    with open(path, newline="") as handle:
        return handle.read().splitlines(keepends=True)


def source_files(root, untracked):
    command = ["git", "-C", root, "ls-files", "-z", "--cached"]
    if untracked:
        command += ["--others", "--exclude-standard"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise TableError(f"cannot list the files of {root} with git: {error}")
    names = sorted(set(name for name in result.stdout.split("\0") if name))
    return [name for name in names if os.path.isfile(os.path.join(root, name))]


def copy_tree(root, files, destination):
    if os.path.lexists(destination):
        shutil.rmtree(destination)
    for name in files:
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(root, name), target)


def reuse_synthesis(build, destination):
    """Copy an earlier netlist and its stamp. Returns False when there is none."""
    # Only synthesis is reused, because its stamp covers every input and option. Other results
    # are built afresh in each copy, so a stale one cannot hide a fault.
    stamp, netlist = os.path.join(build, "stamps", "synth"), os.path.join(build, "synth")
    if not (os.path.isfile(stamp) and os.path.isdir(netlist)):
        return False
    os.makedirs(os.path.join(destination, "stamps"), exist_ok=True)
    shutil.copy2(stamp, os.path.join(destination, "stamps", "synth"))
    shutil.copytree(netlist, os.path.join(destination, "synth"), symlinks=True)
    return True


def build_command(root, path):
    """A command that fails when the mutated file no longer compiles, or None."""
    lang = language(path)
    if lang == "sv":
        listed = os.path.join(root, "rtl/files.f")
        command = ["iverilog", "-g2012", "-o", os.devnull]
        with open(os.path.join(root, path)) as handle:
            module = re.search(r"^\s*module\s+(\w+)", handle.read(), re.M)
        if module:
            command += ["-s", module[1]]
            if os.path.isfile(listed):
                with open(listed) as handle:
                    entries = [line.split("//")[0].strip() for line in handle]
                command += ["-f", "rtl/files.f"]
                if path not in entries:
                    command.append(path)
                return command
        return command + [path]
    if lang == "cpp":
        return ["g++", "-std=c++17", "-fsyntax-only", "-Imodel/include", "-Imodel/tests",
                '-DLDW_TABLES_DIR="tables"', path]
    return None


def clean_environment():
    return {key: value for key, value in os.environ.items() if key not in SCRUBBED_ENVIRONMENT}


def run_command(command, cwd, timeout, log_path, shell=False):
    """Returns (exit code or None on a time-out, seconds)."""
    start = time.monotonic()
    with open(log_path, "a") as log:
        log.write(f"$ {command if shell else ' '.join(command)}\n")
        log.flush()
        try:
            process = subprocess.Popen(command, cwd=cwd, shell=shell, executable="/bin/bash" if shell else None,
                                       stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
                                       env=clean_environment(), start_new_session=True)
        except OSError as error:
            log.write(f"cannot start: {error}\n")
            return 127, 0.0
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
            log.write(f"time-out after {timeout} s\n")
    return code, time.monotonic() - start


# TABLE
def read_table(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != FIELDS:
                raise TableError(f"{path}: header must be {','.join(FIELDS)}")
            rows = list(reader)
    except FileNotFoundError:
        return []
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    seen = set()
    for number, row in enumerate(rows, 2):
        if None in row or any(row[field] is None for field in FIELDS):
            raise TableError(f"{path}:{number}: expected {len(FIELDS)} fields")
        if row["id"] in seen:
            raise TableError(f"{path}:{number}: id {row['id']} appears twice")
        seen.add(row["id"])
        if row["operator"] not in OPERATORS:
            raise TableError(f"{path}:{number}: unknown operator '{row['operator']}'")
        if not STATUS.fullmatch(row["status"]):
            raise TableError(f"{path}:{number}: status must be 'active', 'equivalent: <reason>' "
                             f"or 'removed: <reason>'")
        if not row["occurrence"].isdigit() or int(row["occurrence"]) < 1:
            raise TableError(f"{path}:{number}: occurrence must be a positive number")
    return rows


def write_table(path, rows):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".tmp", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(path + ".tmp", path)


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"M\d+", row["id"])]
    return f"M{max(numbers, default=0) + 1:03d}"


# LOCATING A ROW
def find_in_file(lines, row):
    """Line number of the row's anchor in one file, how it was found, or an error."""
    stripped = [line.strip() for line in lines]
    exact = [i for i, text in enumerate(stripped) if text == row["anchor"]]
    if len(exact) == 1:
        return exact[0], "exact", None
    if len(exact) > 1:
        same = [i for i in exact if neighbours(lines, i) == row["context"]]
        if len(same) == 1:
            return same[0], "exact", None
        return None, None, f"anchor appears {len(exact)} times and its neighbours do not tell them apart"

    # Rewritten line: same neighbours and the original token still there.
    lang = language(row["file"])
    masked = scan([line.rstrip("\r\n") for line in lines], lang)
    context = file_context(masked)
    rewritten = [i for i in range(len(lines)) if neighbours(lines, i) == row["context"]
                 and any(site[2] == row["original"]
                         for site in line_sites(masked[i], lang, context, row["operator"]).get(row["operator"], []))]
    if len(rewritten) == 1:
        return rewritten[0], "rewritten", None
    if len(rewritten) > 1:
        return None, None, f"{len(rewritten)} rewritten candidates share the anchor's neighbours"
    return None, None, None


def locate_row(root, files, row):
    path = os.path.join(root, row["file"])
    if os.path.isfile(path):
        number, how, error = find_in_file(read_lines(path), row)
        if error:
            return None, None, None, error
        if number is not None:
            return row["file"], number, how, None

    # Moved to another file of the same language
    lang = language(row["file"])
    hits = []
    for name in files:
        if name == row["file"] or language(name) != lang:
            continue
        lines = read_lines(os.path.join(root, name))
        for number, line in enumerate(lines):
            if line.strip() == row["anchor"]:
                hits.append((name, number, neighbours(lines, number) == row["context"]))
    if len(hits) > 1:
        hits = [hit for hit in hits if hit[2]]
    if len(hits) == 1:
        return hits[0][0], hits[0][1], "moved", None
    if hits:
        return None, None, None, f"anchor found in {len(hits)} other places"
    return None, None, None, "anchor not found (neither the line, its neighbours nor another file)"


def apply_fault(root, name, number, row):
    """Plant the row's fault at the located line. Returns (old line, new line) or raises TableError."""
    path = os.path.join(root, name)
    lines = read_lines(path)
    lang = language(name)
    masked = scan([line.rstrip("\r\n") for line in lines], lang)
    context = file_context(masked)
    sites = sorted({site[:3] for site in line_sites(masked[number], lang, context, row["operator"])
                    .get(row["operator"], []) if site[2] == row["original"]})
    occurrence = int(row["occurrence"])
    if len(sites) == 1:
        site = sites[0]
    elif occurrence <= len(sites):
        site = sites[occurrence - 1]
    else:
        raise TableError(f"{row['operator']} does not apply to '{row['original']}' on {name}:{number + 1}")
    start, end = site[0], site[1]
    old = lines[number]
    lines[number] = old[:start] + row["replacement"] + old[end:]

    # The other port of a swapped pair takes this port's site.
    if row["operator"] == "locate-swap":
        partners = [i for i, code in enumerate(masked) if i != number and code
                    and (m := LPF_SITE.search(code)) and m[1] == row["replacement"]]
        if len(partners) != 1:
            raise TableError(f"site {row['replacement']} is located {len(partners)} times in {name}, expected once")
        partner = partners[0]
        match = LPF_SITE.search(masked[partner])
        lines[partner] = lines[partner][:match.start(1)] + row["original"] + lines[partner][match.end(1):]

    with open(path, "w", newline="") as handle:
        handle.writelines(lines)
    return old.strip(), lines[number].strip()


# DRAW
def draw(args):
    table = os.path.abspath(args.table)
    rows = read_table(table)
    files = [os.path.relpath(os.path.abspath(name), ROOT) for name in args.files]
    taken = {(row["file"], row["anchor"]) for row in rows}
    first_line, last_line = 1, None
    if args.lines:
        if len(files) != 1:
            raise TableError("--lines needs exactly one file")
        try:
            first_line, last_line = (int(value) for value in args.lines.split("-"))
        except ValueError:
            raise TableError(f"--lines {args.lines} is not FIRST-LAST") from None
        if first_line < 1 or last_line < first_line:
            raise TableError(f"--lines {args.lines} is not a range of lines")

    candidates = []
    for name in files:
        lang = language(name)
        check = args.check or default_check(name)
        if lang is None:
            raise TableError(f"{name}: no operator applies to this kind of file")
        if check is None:
            raise TableError(f"{name}: no check is known for this file, give one with --check")
        lines = read_lines(os.path.join(ROOT, name))
        masked = scan([line.rstrip("\r\n") for line in lines], lang)
        context = file_context(masked)
        stripped = [line.strip() for line in lines]
        for number, code in enumerate(masked):
            if number + 1 < first_line or (last_line is not None and number + 1 > last_line):
                continue
            if (name, stripped[number]) in taken or not line_sites(code, lang, context):
                continue
            twins = [i for i, text in enumerate(stripped) if text == stripped[number]]
            if len(twins) > 1 and sum(neighbours(lines, i) == neighbours(lines, number) for i in twins) > 1:
                continue
            candidates.append((name, number, check))

    generator = random.Random(args.seed)
    scratch = os.path.join(os.path.abspath(args.work), "draw")
    tree_files = source_files(ROOT, args.untracked)
    copy_tree(ROOT, tree_files, scratch)
    log = os.path.join(os.path.abspath(args.work), "draw.log")
    if os.path.exists(log):
        os.remove(log)
    added, built = [], set()
    while len(added) < args.count and candidates:
        name, number, check = candidates.pop(generator.randrange(len(candidates)))
        lines = read_lines(os.path.join(ROOT, name))
        lang = language(name)
        masked = scan([line.rstrip("\r\n") for line in lines], lang)
        sites = line_sites(masked[number], lang, file_context(masked))
        operator = generator.choice(sorted(sites))
        start, end, original, replacement = generator.choice(sites[operator])
        occurrence = len({site[0] for site in sites[operator] if site[2] == original and site[0] <= start})
        row = {"id": next_id(rows + added), "seed": str(args.seed), "file": name, "anchor": lines[number].strip(),
               "context": neighbours(lines, number), "operator": operator, "original": original,
               "occurrence": str(occurrence), "replacement": replacement, "check": check, "status": "active"}

        # A fault that does not compile is drawn again.
        command = build_command(scratch, name)
        if command and name not in built:
            if run_command(command, scratch, 300, log)[0] != 0:
                raise TableError(f"{name} does not compile before any fault is planted, see {log}")
            built.add(name)
        apply_fault(scratch, name, number, row)
        code, _ = run_command(command, scratch, 300, log) if command else (0, 0.0)
        shutil.copy2(os.path.join(ROOT, name), os.path.join(scratch, name))
        if code != 0:
            print(f"skipped {name}:{number + 1} {operator} '{original}' -> '{replacement}': does not build")
            continue
        added.append(row)
        print(f"{row['id']} {name}:{number + 1} {operator} '{original}' -> '{replacement}' ({check})")

    if len(added) < args.count:
        raise TableError(f"only {len(added)} of {args.count} faults could be drawn from {' '.join(files)}")
    write_table(table, rows + added)
    return 0


# RUN
def table_committed(table):
    folder = os.path.dirname(table)
    try:
        tracked = subprocess.run(["git", "-C", folder, "ls-files", "--error-unmatch", table],
                                 capture_output=True, text=True)
        changed = subprocess.run(["git", "-C", folder, "status", "--porcelain", "--", table],
                                 capture_output=True, text=True)
    except OSError as error:
        return f"cannot be checked with git: {error}"
    if tracked.returncode != 0:
        return "is not committed"
    if changed.returncode != 0 or changed.stdout.strip():
        return "has changes that are not committed"
    return None


def run(args):
    table = os.path.abspath(args.table)
    if not os.path.isfile(table):
        raise TableError(f"{table} does not exist")
    problem = None if args.uncommitted else table_committed(table)
    if problem:
        raise TableError(f"{table} {problem}, and the table must be committed before it is run")
    rows = read_table(table)
    active = [row for row in rows if row["status"] == "active"]
    if not active:
        raise TableError(f"{table} has no active row")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    files = source_files(ROOT, args.untracked)
    started = time.monotonic()

    # Every check must pass on the unmutated copy, or its failures prove nothing.
    baseline = os.path.join(work, "baseline")
    copy_tree(ROOT, files, baseline)
    if args.reuse_synth:
        source = os.path.abspath(args.reuse_synth)
        if reuse_synthesis(source, os.path.join(baseline, "build")):
            print(f"baseline starts from the netlist in {source}")
        else:
            print(f"baseline synthesizes afresh, {source} holds no netlist")
    checks = sorted({row["check"] for row in active})
    logs = {check: os.path.join(work, "baseline-" + re.sub(r"\W+", "_", check) + ".log") for check in checks}
    for path in logs.values():
        if os.path.exists(path):
            os.remove(path)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(checks, pool.map(
            lambda check: run_command(check, baseline, args.timeout, logs[check], shell=True), checks)))
    broken = {check for check, (code, _) in results.items() if code != 0}
    for check in checks:
        code, seconds = results[check]
        state = "passes" if code == 0 else "TIMED OUT" if code is None else f"FAILS (exit {code})"
        print(f"baseline {state:<16} {seconds:6.1f} s  {check}")

    def plant(row):
        folder = os.path.join(work, row["id"])
        log = os.path.join(folder, "mutation.log")
        if row["check"] in broken:
            return row, "-", "BASELINE FAILS", 0.0, f"the check fails on the unmutated copy, see {logs[row['check']]}"
        copy_tree(ROOT, files, folder)
        reuse_synthesis(os.path.join(baseline, "build"), os.path.join(folder, "build"))
        name, number, how, error = locate_row(folder, files, row)
        if error:
            return row, "-", "NOT FOUND", 0.0, error
        where = f"{name}:{number + 1} ({how})"
        command = build_command(folder, name)
        if command and run_command(command, folder, args.timeout, log)[0] != 0:
            return row, where, "BASELINE FAILS", 0.0, f"{name} does not compile before the fault, see {log}"
        try:
            old, new = apply_fault(folder, name, number, row)
        except TableError as failure:
            return row, where, "NOT APPLIED", 0.0, str(failure)
        with open(log, "a") as handle:
            handle.write(f"- {old}\n+ {new}\n")
        if command:
            code, _ = run_command(command, folder, args.timeout, log)
            if code != 0:
                return row, where, "NO BUILD", 0.0, f"the mutated file does not compile, see {log}"
        code, seconds = run_command(row["check"], folder, args.timeout, log, shell=True)
        if code is None:
            return row, where, "TIMEOUT", seconds, f"no verdict within {args.timeout} s, see {log}"
        if code == 0:
            return row, where, "MISSED", seconds, f"the check passed, see {log}"
        return row, where, "caught", seconds, f"- {old}\n{'':8}+ {new}"

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(plant, active))

    print()
    print(f"{'id':<6} {'operator':<12} {'where':<44} {'result':<15} {'time':>7}  check")
    for row, where, result, seconds, _ in outcomes:
        print(f"{row['id']:<6} {row['operator']:<12} {where:<44} {result:<15} {seconds:6.1f}s  {row['check']}")
    for row in rows:
        if row["status"] != "active":
            print(f"{row['id']:<6} {row['operator']:<12} {row['file']:<44} {'skipped':<15} {'':>7}  "
                  f"{row['status']}")
    print()
    for row, _, result, _, detail in outcomes:
        print(f"{row['id']:<6}  {detail}" if result == "caught" else f"{row['id']:<6}  {result}: {detail}")

    passed = sum(result == "caught" for _, _, result, _, _ in outcomes)
    failed = len(outcomes) - passed
    skipped = len(rows) - len(active)
    print(f"run time {time.monotonic() - started:.0f} s")
    print(f"{passed} passed, {failed} failed" + (f", {skipped} skipped" if skipped else ""))
    return 1 if failed else 0


# MAINTENANCE
def mark(args):
    table = os.path.abspath(args.table)
    rows = read_table(table)
    row = next((row for row in rows if row["id"] == args.id), None)
    if row is None:
        raise TableError(f"{table} has no row {args.id}")
    if not STATUS.fullmatch(args.status):
        raise TableError("status must be 'active', 'equivalent: <reason>' or 'removed: <reason>'")
    row["status"] = args.status
    write_table(table, rows)
    return 0


def follow(args):
    table = os.path.abspath(args.table)
    rows = read_table(table)
    row = next((row for row in rows if row["id"] == args.id), None)
    if row is None:
        raise TableError(f"{table} has no row {args.id}")
    name = args.file or row["file"]
    lines = read_lines(os.path.join(ROOT, name))
    number = args.line - 1
    if not 0 <= number < len(lines):
        raise TableError(f"{name} has no line {args.line}")
    masked = scan([line.rstrip("\r\n") for line in lines], language(name))
    sites = line_sites(masked[number], language(name), file_context(masked), row["operator"])
    if not any(site[2] == row["original"] for site in sites.get(row["operator"], [])):
        raise TableError(f"{row['operator']} does not apply to '{row['original']}' on {name}:{args.line}")
    row.update(file=name, anchor=lines[number].strip(), context=neighbours(lines, number))
    write_table(table, rows)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=os.path.join(ROOT, TABLE))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/mutation"))
    parser.add_argument("--untracked", action="store_true",
                        help="copy untracked files too, except those git ignores")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("draw", help="append faults drawn from FILES to the table")
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--count", type=int, default=1)
    command.add_argument("--files", nargs="+", required=True)
    command.add_argument("--check", help="command that must catch these faults")
    command.add_argument("--lines", metavar="FIRST-LAST",
                         help="draw only from these lines (counted from 1) of a single file")
    command.set_defaults(function=draw)

    command = commands.add_parser("run", help="plant each active fault in a copy and run its check")
    command.add_argument("--jobs", type=int, default=2)
    command.add_argument("--timeout", type=int, default=600, help="seconds for one check")
    command.add_argument("--uncommitted", action="store_true", help="run a table that is not committed")
    command.add_argument("--reuse-synth", metavar="BUILD", help="build folder whose netlist the baseline starts from")
    command.set_defaults(function=run)

    command = commands.add_parser("mark", help="set the status of a row")
    command.add_argument("--id", required=True)
    command.add_argument("--status", required=True, help="active, 'equivalent: <reason>' or 'removed: <reason>'")
    command.set_defaults(function=mark)

    command = commands.add_parser("follow", help="move a row's anchor to a line that was rewritten")
    command.add_argument("--id", required=True)
    command.add_argument("--line", type=int, required=True)
    command.add_argument("--file")
    command.set_defaults(function=follow)

    args = parser.parse_args()
    try:
        return args.function(args)
    except TableError as error:
        print(f"mutation: {error}", file=sys.stderr)
        if args.command == "run":
            print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
