#!/usr/bin/env python3
"""Hold a level's last layout stage to the flow's pass rules.

Reads the "CHECK name value" lines and the check_setup block that
flow/common/final_check.tcl printed, and the router's violation report. Every
miss must be listed in signoff/pending under its own key (flow_DESIGN_ITEM),
and a row that no longer matches a miss is named for removal.
"""
import argparse
import re
import sys
from pathlib import Path

REQUIRED = ["placement_errors", "macro_errors", "ungated_memory_clocks", "unconnected_supply",
            "unrouted_nets", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps"]


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--drc", type=Path, help="router violation report of a routed stage")
    parser.add_argument("--placed-only", action="store_true",
                        help="the level has not reached detailed routing yet")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    if not args.log.exists():
        print(f"FAIL {args.design}: no check log {args.log}")
        return 1
    text = args.log.read_text(errors="replace")
    figures = {}
    for name, value in re.findall(r"^CHECK (\w+) (\S+)$", text, re.M):
        figures[name] = float(value)
    missing = [name for name in REQUIRED if name not in figures]
    block = re.search(r"^CHECK_SETUP_BEGIN$(.*?)^CHECK_SETUP_END$", text, re.M | re.S)
    if missing or block is None:
        print(f"FAIL {args.design}: the check did not finish (missing: {', '.join(missing) or 'check_setup'})")
        return 1
    setup_lines = [line for line in block.group(1).splitlines() if line.strip()]

    misses = {}
    if figures["placement_errors"]:
        misses["placement"] = "check_placement failed"
    if figures["macro_errors"]:
        misses["macros"] = f"{int(figures['macro_errors'])} macros outside the die or overlapping"
    if figures["ungated_memory_clocks"]:
        misses["memory_clocks"] = f"{int(figures['ungated_memory_clocks'])} memory clock pins behind no clock gate"
    if figures["unconnected_supply"]:
        misses["supply"] = f"{int(figures['unconnected_supply'])} supply pins on no net"
    if setup_lines:
        misses["constrained"] = f"check_setup reports {len(setup_lines)} lines, first: {setup_lines[0].strip()}"
    if figures["setup_wns_ps"] < 0:
        misses["setup"] = f"setup WNS {figures['setup_wns_ps']:.1f} ps, TNS {figures['setup_tns_ps']:.1f} ps"
    if figures["hold_wns_ps"] < 0:
        misses["hold"] = f"hold WNS {figures['hold_wns_ps']:.1f} ps"
    if args.placed_only:
        misses["routing"] = "the level is placed but not routed yet"
    else:
        if figures["unrouted_nets"]:
            misses["unrouted"] = f"{int(figures['unrouted_nets'])} signal nets without wires"
        if args.drc is None or not args.drc.exists():
            print(f"FAIL {args.design}: no router violation report")
            return 1
        violations = len(re.findall(r"violation type", args.drc.read_text(errors="replace")))
        if violations:
            misses["drc"] = f"{violations} router violations"

    pending = read_pending(args.pending)
    prefix = f"flow_{args.design}_"
    failed = False
    for item, what in misses.items():
        key = prefix + item
        if key in pending:
            print(f"PENDING {key}: {what} ({pending[key]})")
        else:
            print(f"FAIL {key}: {what}")
            failed = True
    for key in pending:
        if key.startswith(prefix) and key[len(prefix):] not in misses:
            print(f"NOTE {key}: listed in {args.pending} but nothing fails under it; remove the row")
    for name in REQUIRED:
        print(f"figure {args.design} {name} {figures[name]:g}")
    print(f"{'FAIL' if failed else 'PASS'} {args.design} flow check")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
