#!/usr/bin/env python3
"""Module list, job file and altered copy of the gating equivalence runs"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", re.S | re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)\s*;", re.M)
IMPORT = re.compile(r"\b(\w+)::")
HEADER = re.compile(r"^module (\w+)\((.*?)\);$", re.M)
PORT = re.compile(r"^  (input|output|inout) (\[\d+:\d+\] )?(\S+);$", re.M)
CLOCK = re.compile(r"(^|_)p?clk$")


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def modules_of(text):
    return {match.group(1): match.group(0) for match in MODULE.finditer(text)}


def changed_modules(base, folder):
    files = git("diff", "--name-only", base, "--", folder).split()
    files += git("ls-files", "--others", "--exclude-standard", "--", folder).split()
    changed, new, removed, packages = [], [], [], set()
    for name in sorted(set(f for f in files if f.endswith(".sv"))):
        path = Path(name)
        now = path.read_text() if path.exists() else ""
        try:
            before = git("show", f"{base}:{name}")
        except subprocess.CalledProcessError:
            before = ""
        if now != before:
            packages |= set(PACKAGE.findall(now)) | set(PACKAGE.findall(before))
        old, current = modules_of(before), modules_of(now)
        for module in sorted(set(old) | set(current)):
            if module not in old:
                new.append(module)
            elif module not in current:
                removed.append(module)
            elif old[module] != current[module]:
                changed.append(module)

    # A changed package can change every module that imports it.
    if packages:
        for path in sorted(Path(folder).glob("*.sv")):
            for module, text in modules_of(path.read_text()).items():
                if packages & set(IMPORT.findall(text)) and module not in changed + new:
                    changed.append(module)
    return sorted(changed), new, removed


def ports(reference):
    text = reference.read_text()
    header = HEADER.search(text)
    names = [name.strip() for name in header.group(2).split(",")]
    kinds = {match.group(3): (match.group(1), match.group(2) or "") for match in PORT.finditer(text)}
    return header, names, kinds


# The golden side takes every held input of the candidate that it lacks, unread, so that
# the two tops have the same ports.
def add_held_inputs(golden, candidate, held):
    header, names, kinds = ports(golden)
    _, _, candidate_kinds = ports(candidate)
    missing = [name for name in held if name in candidate_kinds and name not in kinds]
    if not missing:
        return
    text = golden.read_text()
    declarations = "".join(f"  input {candidate_kinds[name][1]}{name};\n" for name in missing)
    start = header.start()
    line = f"module {header.group(1)}({', '.join(names + missing)});\n"
    text = text[:start] + line + declarations + text[header.end() + 1:]
    golden.write_text(text)
    for name in missing:
        print(f"{name}: input of the candidate alone, added to the golden unread")


def write_job(args):
    golden, candidate = Path(args.golden), Path(args.candidate)
    held = dict(item.split("=") for item in args.held)
    add_held_inputs(golden, candidate, list(held))
    _, names, kinds = ports(candidate)
    inputs = [name for name in names if kinds[name][0] == "input"]
    clocks = [name for name in inputs if CLOCK.search(name)]
    constants = {name: value for name, value in held.items() if name in inputs}
    if not clocks:
        sys.exit(f"no clock input found among the ports of {args.top}")
    fields = {
        "@TOP@": args.top,
        "@LIBS@": "[" + ", ".join(f"'{lib}'" for lib in args.libs) + "]",
        "@CLOCKS@": "[" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "@CONSTANTS@": "{" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}",
        "@THREADS@": args.threads,
        "@WALL@": args.wall,
    }
    text = Path(args.template).read_text()
    for key, value in fields.items():
        text = text.replace(key, value)
    Path(args.job).write_text(text)


# Inverts the enable of the first clock gate in the module, or ORs it with 1.
def alter_gate(args):
    for path in sorted(Path(args.rtl).glob("*.sv")):
        text = path.read_text()
        found = modules_of(text).get(args.module)
        if found is None:
            continue
        gate = re.search(r"^\s*clock_gate\s+\w+\s*\(.*?\.enable\s*\((.*?)\)\s*,", found, re.S | re.M)
        if gate is None:
            sys.exit(f"no clock gate in {args.module}")
        start = text.index(found) + gate.start(1)
        end = text.index(found) + gate.end(1)
        enable = f"({gate.group(1)}) | 1'b1" if args.or_one else f"!({gate.group(1)})"
        text = text[:start] + enable + text[end:]
        path.write_text(text)
        print(f"{path.name}: the first clock gate of {args.module} now has the enable {enable}")
        return
    sys.exit(f"no module {args.module} in {args.rtl}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("modules")
    listing.add_argument("base")
    listing.add_argument("--rtl", default="rtl")
    listing.add_argument("--kind", choices=["changed", "new", "removed"], default="changed")

    job = commands.add_parser("job")
    job.add_argument("--template", required=True)
    job.add_argument("--job", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--golden", required=True)
    job.add_argument("--candidate", required=True)
    job.add_argument("--libs", nargs="*", default=[])
    job.add_argument("--held", nargs="*", default=[])
    job.add_argument("--threads", default="1")
    job.add_argument("--wall", default="600")

    alter = commands.add_parser("alter-gate")
    alter.add_argument("rtl")
    alter.add_argument("module")
    alter.add_argument("--or-one", action="store_true")

    args = parser.parse_args()
    if args.command == "modules":
        changed, new, removed = changed_modules(args.base, args.rtl)
        print(" ".join({"changed": changed, "new": new, "removed": removed}[args.kind]))
    elif args.command == "job":
        write_job(args)
    else:
        alter_gate(args)


if __name__ == "__main__":
    main()
