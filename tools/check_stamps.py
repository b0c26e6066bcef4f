#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FILE_LIST = "rtl/files.f"

# Variables that would point make in the copy back at the original tree.
SCRUBBED_ENVIRONMENT = {"MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES", "MAKEOVERRIDES", "GNUMAKEFLAGS",
                        "BUILD", "RTL"}

READMEM = re.compile(r"\$readmem[hb]\s*\(")
DIGEST = re.compile(r"[0-9a-f]{64}")


class CheckError(Exception):
    pass


def clean_environment():
    return {key: value for key, value in os.environ.items() if key not in SCRUBBED_ENVIRONMENT}


# SOURCES
def list_entries(path):
    # Same reading as flow/stamp.py: comments after //, options start with - or +.
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line and not line.startswith(("-", "+")):
                entries.append(line)
    return entries


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match[0]), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_top_level(text, separator):
    parts, depth, start, in_string = [], 0, 0, False
    for index, char in enumerate(text):
        if in_string:
            if char == '"' and text[index - 1] != "\\":
                in_string = False
        elif char == '"':
            in_string = True
        elif char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts]


def argument_text(text, start, whole=False):
    # Text from just after an opening parenthesis up to the comma or
    # parenthesis that closes the first argument, or every argument.
    depth, in_string = 0, False
    for index in range(start, len(text)):
        char = text[index]
        if in_string:
            if char == '"' and text[index - 1] != "\\":
                in_string = False
        elif char == '"':
            in_string = True
        elif char in "({[":
            depth += 1
        elif char in "}]":
            depth -= 1
        elif char == ")":
            if depth == 0:
                return text[start:index]
            depth -= 1
        elif char == "," and depth == 0 and not whole:
            return text[start:index]
    return None


def parameter_values(modules):
    """Every string each parameter of each module can take."""
    declaration = re.compile(r"\b(?:parameter|localparam)\s+(?:\w+\s+)?(\w+)\s*=\s*\"([^\"]*)\"")
    instance = re.compile(r"\b(\w+)\s*#\s*\(")
    connection = re.compile(r"\.(\w+)\s*\(\s*(\"[^\"]*\"|\w+)\s*\)")
    values = {module: {} for module in modules}
    passed = []
    for module, (entry, offset, body) in modules.items():
        for name, value in declaration.findall(body):
            values[module].setdefault(name, set()).add(value)
        for match in instance.finditer(body):
            overrides = argument_text(body, match.end(), whole=True) or ""
            child = values.setdefault(match[1], {})
            for name, value in connection.findall(overrides):
                if value.startswith('"'):
                    child.setdefault(name, set()).add(value[1:-1])
                else:
                    passed.append((match[1], name, module, value))

    # Parameters handed down from parent to child, e.g. TABLE_DIR into fit_datapath
    changed = True
    while changed:
        changed = False
        for child, name, parent, source in passed:
            new = values[parent].get(source, set()) - values[child].get(name, set())
            if new:
                values[child].setdefault(name, set()).update(new)
                changed = True
    return values


def resolve(argument, values, where):
    argument = argument.strip()
    if argument.startswith("{") and argument.endswith("}"):
        parts = split_top_level(argument[1:-1], ",")
    else:
        parts = [argument]
    choices = []
    for part in parts:
        if re.fullmatch(r"\"[^\"]*\"", part):
            choices.append([part[1:-1]])
        elif re.fullmatch(r"\w+", part) and part in values:
            choices.append(sorted(values[part]))
        else:
            raise CheckError(f"{where}: cannot resolve '{part}' in the file name of $readmem")
    return ["".join(combination) for combination in itertools.product(*choices)]


def elaboration_inputs(copy):
    """The file list, its entries and every file that $readmemh/$readmemb names."""
    list_path = os.path.join(copy, FILE_LIST)
    if not os.path.isfile(list_path):
        raise CheckError(f"no {FILE_LIST}")
    entries = list_entries(list_path)
    if not entries:
        raise CheckError(f"{FILE_LIST} names no file")

    sources = {}
    for entry in entries:
        path = os.path.join(copy, entry)
        if not os.path.isfile(path):
            raise CheckError(f"{FILE_LIST} names {entry}, which does not exist")
        with open(path, errors="replace") as handle:
            sources[entry] = strip_comments(handle.read())

    modules = {}
    for entry, text in sources.items():
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match[1]] = (entry, match.start(2), match[2])
    values = parameter_values(modules)

    for entry, text in sources.items():
        inside = sum(len(READMEM.findall(body)) for name, (source, offset, body) in modules.items() if source == entry)
        if len(READMEM.findall(text)) != inside:
            raise CheckError(f"{entry}: a $readmem call outside a module, which the check cannot follow")

    tables = []
    for module, (entry, offset, body) in modules.items():
        for match in READMEM.finditer(body):
            line = sources[entry].count("\n", 0, offset + match.start()) + 1
            argument = argument_text(body, match.end())
            if argument is None:
                raise CheckError(f"{entry}:{line}: cannot parse the $readmem call")
            for target in resolve(argument, values[module], f"{entry}:{line}"):
                target = os.path.normpath(target)
                if not os.path.isfile(os.path.join(copy, target)):
                    raise CheckError(f"{entry}:{line}: $readmem names {target}, which does not exist")
                if target not in tables:
                    tables.append(target)
    return [FILE_LIST] + entries, tables


# STAMP COMMAND
def stamp_command(copy, build, target, variables):
    """The recipe that make runs for one stamp, from make -n in the copy."""
    if shutil.which("make") is None:
        raise CheckError("make not found")
    command = ["make", "-n", "--no-print-directory", "-C", copy, f"BUILD={build}"] + variables + [target]
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=clean_environment(), timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot run {' '.join(command)}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{' '.join(command)} failed:\n{result.stderr.strip()}")

    found = []
    for line in result.stdout.replace("\\\n", " ").splitlines():
        try:
            words = shlex.split(line)
        except ValueError:
            continue
        if target in words and any(word.endswith("flow/stamp.py") for word in words):
            found.append(line)
    if len(found) != 1:
        raise CheckError(f"make -n gives {len(found)} stamp commands for {target}, not one:\n{result.stdout.strip()}")
    return found[0]


def run_stamp(command, copy, target):
    try:
        result = subprocess.run(command, shell=True, executable="/bin/sh", cwd=copy, capture_output=True, text=True,
                                env=clean_environment(), timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot run the stamp command: {error}")
    if result.returncode != 0:
        raise CheckError(f"the stamp command failed:\n{result.stdout}{result.stderr}".strip())
    try:
        with open(target) as handle:
            text = handle.read().strip()
    except OSError as error:
        raise CheckError(f"the stamp command wrote no stamp: {error}")
    if not DIGEST.fullmatch(text):
        raise CheckError(f"{target} holds no digest: {text[:80]!r}")
    return text


# CHANGE
def changed_content(path, content):
    # A renamed entry would stop the stamp, so the file list gains a comment.
    if path == FILE_LIST:
        return content + (b"" if content.endswith(b"\n") else b"\n") + b"// changed\n"

    # Elsewhere one character of the first line that is not a comment: a hex
    # digit flips its lowest bit (ff becomes fe), anything else its code's.
    offset = 0
    for line in content.splitlines(keepends=True):
        stripped = line.strip()
        if stripped and not stripped.startswith(b"//"):
            break
        offset += len(line)
    else:
        offset = 0
    for index in range(offset, len(content)):
        char = chr(content[index])
        if char.isalnum():
            if char in "0123456789abcdefABCDEF":
                new = format(int(char, 16) ^ 1, "x")
                new = new.upper() if char.isupper() else new
            else:
                new = chr(ord(char) ^ 1)
            return content[:index] + new.encode() + content[index + 1:]
    return content + b"0"


def check_stamp(copy, name, command, target, inputs):
    """Names of the inputs whose change leaves the digest as it was."""
    base = run_stamp(command, copy, target)
    if run_stamp(command, copy, target) != base:
        raise CheckError(f"{name}: two runs on the same files give different digests")

    missed = []
    for path in inputs:
        full = os.path.join(copy, path)
        with open(full, "rb") as handle:
            content = handle.read()
        status = os.stat(full)

        # The date stays, so only a digest of the content can see the change.
        with open(full, "wb") as handle:
            handle.write(changed_content(path, content))
        os.utime(full, ns=(status.st_atime_ns, status.st_mtime_ns))
        try:
            digest = run_stamp(command, copy, target)
        finally:
            with open(full, "wb") as handle:
                handle.write(content)
            os.utime(full, ns=(status.st_atime_ns, status.st_mtime_ns))
        if digest == base:
            missed.append(path)

    if run_stamp(command, copy, target) != base:
        raise CheckError(f"{name}: the digest did not return after the files were restored")
    return missed


def copy_tree(root, destination):
    # The tree as make sees it, without the repository and the build folder.
    def ignored(folder, names):
        return {".git", "build"} & set(names) if os.path.samefile(folder, root) else set()
    shutil.copytree(root, destination, symlinks=True, ignore=ignored)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=ROOT, help="source tree to copy, the checkout by default")
    parser.add_argument("--unit", action="append", default=[], help="unit of an out-of-context stamp")
    parser.add_argument("--add-entry", action="append", default=[],
                        help="file appended to the file list of the copy")
    args = parser.parse_args()

    failed = 0
    with tempfile.TemporaryDirectory(prefix="check_stamps.") as scratch:
        copy, build = os.path.join(scratch, "tree"), os.path.join(scratch, "build")
        try:
            if not os.path.isfile(os.path.join(args.root, "Makefile")):
                raise CheckError(f"no Makefile in {args.root}")
            copy_tree(args.root, copy)
            for entry in args.add_entry:
                with open(os.path.join(copy, FILE_LIST), "a") as handle:
                    handle.write(entry + "\n")

            entries, tables = elaboration_inputs(copy)
            print(f"{FILE_LIST} and its {len(entries) - 1} entries, {len(tables)} tables named by $readmemh "
                  f"or $readmemb: {' '.join(tables)}")

            stamps = [("synthesis stamp", f"{build}/stamps/synth", [])]
            stamps += [(f"out-of-context synthesis stamp of {unit}", f"{build}/stamps/ooc-synth-{unit}",
                        [f"UNIT={unit}"]) for unit in args.unit]
            for name, target, variables in stamps:
                command = stamp_command(copy, build, target, variables)
                missed = check_stamp(copy, name, command, target, entries + tables)
                for path in missed:
                    print(f"FAIL: {name}: a change of {path} leaves its digest as it was")
                if missed:
                    failed += 1
                else:
                    print(f"PASS: {name}: a change of any of the {len(entries) + len(tables)} files moves its digest")
        except CheckError as error:
            print(f"FAIL: cannot check the stamps: {error}")
            return 1

    if failed:
        print(f"FAIL: {failed} of {len(stamps)} stamps miss a file that the RTL reads")
        return 1
    print(f"PASS: {len(stamps)} stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
