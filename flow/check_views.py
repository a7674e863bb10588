#!/usr/bin/env python3
"""Check a level's hand-off views, or compare two slack reports of one mode."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]


def expected(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    names += [f"{design}_{corner}.lib" for corner in CORNERS]
    names += [f"{design}.{corner}.spef" for corner in CORNERS]
    names += [f"{design}.{mode}.sdc" for mode in MODES]
    return names


def head(path, size=4096):
    with open(path, "rb") as source:
        return source.read(size)


def contains(path, pattern):
    expression = re.compile(pattern)
    with open(path, errors="replace") as source:
        return any(expression.search(line) for line in source)


def sdc_faults(path):
    faults = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        words = line.split()
        if words and words[0] == "source":
            faults.append(f"line {number} sources a file")
        if "$" in re.sub(r"\{[^{}]*\}", "", line):
            faults.append(f"line {number} uses a variable")
        if re.search(r"(^|[\s{\"\[])/", line):
            faults.append(f"line {number} names an absolute path")
    if not contains(path, r"^create_clock "):
        faults.append("no create_clock")
    if len(faults) > 5:
        faults[5:] = [f"and {len(faults) - 5} more"]
    return faults


def check_views(design, folder):
    faults = []
    for name in expected(design):
        path = folder / name
        if not path.exists():
            faults.append(f"{name}: missing")
            continue
        if path.stat().st_size == 0:
            faults.append(f"{name}: empty")
            continue
        kind = path.suffix
        if kind == ".gds" and head(path, 4) != b"\x00\x06\x00\x02":
            faults.append(f"{name}: no GDSII header")
        elif kind == ".lef" and not contains(path, rf"^MACRO {re.escape(design)}\s*$"):
            faults.append(f"{name}: no MACRO {design}")
        elif kind == ".lib" and not contains(path, rf"^\s*cell\s*\(\s*\"?{re.escape(design)}\"?\s*\)"):
            faults.append(f"{name}: no cell {design}")
        elif kind == ".v" and not contains(path, rf"^module {re.escape(design)}\b"):
            faults.append(f"{name}: no module {design}")
        elif kind == ".spef" and not head(path, 5).startswith(b"*SPEF"):
            faults.append(f"{name}: no SPEF header")
        elif kind == ".sdc":
            faults += [f"{name}: {fault}" for fault in sdc_faults(path)]
    for fault in faults:
        print(f"FAIL {design}: {fault}")
    if not faults:
        print(f"PASS {design}: {len(expected(design))} views in {folder}")
    return 1 if faults else 0


def read_slacks(path):
    if not path.exists():
        raise SystemExit(f"FAIL: no slack report {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"slack (\w+) (setup|hold) (all|inputs|outputs) (-?[0-9.]+)", line.strip())
        if match is None:
            raise SystemExit(f"FAIL: unparsed line in {path}: {line}")
        slacks[match.groups()[:3]] = float(match.group(4))
    if not slacks:
        raise SystemExit(f"FAIL: no slacks in {path}")
    return slacks


def compare(reference_path, handoff_path, tolerance, label):
    reference = read_slacks(reference_path)
    handoff = read_slacks(handoff_path)
    failed = False
    if set(reference) != set(handoff):
        print(f"FAIL {label}: the reports time different checks: {sorted(reference)} and {sorted(handoff)}")
        return 1
    for key in sorted(reference):
        difference = handoff[key] - reference[key]
        verdict = "ok" if abs(difference) <= tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {label} {' '.join(key)}: flow {reference[key]:.3f} ps, views {handoff[key]:.3f} ps, "
              f"difference {difference:+.4f} ps (tolerance {tolerance} ps)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views")
    views.add_argument("--design", required=True)
    views.add_argument("--dir", required=True, type=Path)
    slack = commands.add_parser("slack")
    slack.add_argument("--reference", required=True, type=Path)
    slack.add_argument("--handoff", required=True, type=Path)
    slack.add_argument("--tolerance", required=True, type=float, help="ps")
    slack.add_argument("--label", default="")
    arguments = parser.parse_args()
    if arguments.command == "views":
        return check_views(arguments.design, arguments.dir)
    return compare(arguments.reference, arguments.handoff, arguments.tolerance, arguments.label)


if __name__ == "__main__":
    sys.exit(main())
