#!/usr/bin/env python3
"""Hold both levels to the targets that span them: flat timing, clock arrival, latencies, SLVT share, tile fill.

Limits and their sources (doc/spec.rst, and the README's targets table):
  Clocks section: the hit and track port registers lie within 30 ps of the mean
  arrival at the top's own registers, from which the port budgets count, and registers on both sides of every tile boundary see the same mean
  arrival. No tolerance is given for the second rule; it is held to the same 30 ps.
  Broadcast: at most 3 cycles from the ingress register to a tile's input register,
  as built 2 for tiles 0 to 3 and 3 for tiles 4 to 7, each hop one cycle.
  Road return: at most 4 cycles from a tile's output register to the fitter's input
  register, as built 3.
  Targets table: SLVT cells at most 35% of each level's standard cells, tile
  utilization 62%.
  Floorplan section: tile 224.64 x 155.52 um with 10 fakeram_256x128 and 4
  fakeregfile_64x64; engine with 8 tiles, 1 fakeram_256x128 and 12 fakeram_256x64
  (125 SRAMs in all).
"""

import argparse
import glob
import os
import re
import statistics
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

PORT_OFFSET_PS = 30.0
TILE_MEAN_OFFSET_PS = 30.0
BROADCAST_LIMIT = 3
BROADCAST_BUILT = {0: 2, 1: 2, 2: 2, 3: 2, 4: 3, 5: 3, 6: 3, 7: 3}
ROAD_LIMIT = 4
ROAD_BUILT = 3
SLVT_LIMIT = 35.0
TILE_UTILIZATION = 62.0
TILE_SIZE = (224.64, 155.52)
TILE_MACROS = {"fakeram_256x128": 10, "fakeregfile_64x64": 4}
ENGINE_MACROS = {"am_tile": 8, "fakeram_256x128": 1, "fakeram_256x64": 12}
# Unannotated drivers beyond this share of the design mean a netlist and a SPEF of
# different runs.
UNANNOTATED_SHARE = 0.005
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


class Report:
    def __init__(self, pending):
        self.failures = []
        self.passes = 0
        self.pending = pending

    def check(self, ok, label, detail="", key=None):
        if ok:
            self.passes += 1
            print(f"ok    {label}")
        elif key is not None and key in self.pending:
            print(f"PENDING {label} ({key}: {self.pending[key]})")
        else:
            self.failures.append(label)
            print(f"FAIL  {label}{': ' + detail if detail else ''}")

    def note(self, text):
        print(f"      {text}")


def read_pending(path):
    rows = {}
    if path and os.path.exists(path):
        for line in open(path):
            key, _, reason = line.strip().partition(" ")
            if key and not key.startswith("#"):
                rows[key] = reason.strip()
    return rows


# flat timing

SUMMARY = re.compile(r"^FLAT (\w+) (\w+) (setup_wns_ps|setup_tns_ps|hold_wns_ps) (-?[0-9.]+)$")
LATENCY = re.compile(r"^LATENCY (broadcast u_tile(\d) layer (\d)|road_return u_tile(\d)) cycles (\d+) limit (\d+) "
                     r"worst_hop_slack_ps (-?[0-9.]+) path (.+)$")
ANNOTATION = re.compile(r"^Found (\d+) unannotated drivers\.$")
HEADER = ("flat timing: mode", "engine parasitics:", "tile parasitics:", "clocks:")


def check_session(report, directory, mode, corner):
    """Summary, parasitics and latencies of one session; returns its figures or None."""
    name = f"{mode}_{corner}"
    log = os.path.join(directory, f"{name}.log")
    rpt = os.path.join(directory, f"{name}.rpt")
    for path in (log, rpt):
        if not os.path.exists(path):
            report.check(False, f"{name}: {path} exists")
            return None

    figures = {}
    for line in open(log):
        if line.startswith("FLAT "):
            match = SUMMARY.match(line.strip())
            if not match or match.group(1) != mode or match.group(2) != corner:
                report.check(False, f"{name}: summary line read", line.strip())
                return None
            figures[match.group(3)] = float(match.group(4))
    missing = [key for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps") if key not in figures]
    report.check(not missing, f"{name}: summary complete", f"no {', '.join(missing)} in {log}")
    if missing:
        return None

    text = open(rpt).read().splitlines()
    header = [line for line in text[:10] if line.startswith(HEADER)]
    report.check(len(header) == len(HEADER), f"{name}: report header names mode, parasitics and clocks")
    for line in header[1:]:
        report.note(line)
    unannotated = [int(m.group(1)) for m in (ANNOTATION.match(line) for line in text) if m]
    registers = sum(1 for line in open(os.path.join(directory, f"{name}.arrivals"))
                    if line.startswith(("register ", "port "))) if os.path.exists(
        os.path.join(directory, f"{name}.arrivals")) else 0
    if not unannotated:
        report.check(False, f"{name}: parasitic annotation reported")
    else:
        # about four drivers per register in either level
        limit = UNANNOTATED_SHARE * 4 * max(registers, 1)
        report.check(unannotated[0] <= limit,
                     f"{name}: {unannotated[0]} unannotated drivers (at most {limit:.0f})",
                     "netlist and parasitics of different runs?")

    print(f"FLAT {mode:5s} {corner:4s}  setup WNS {figures['setup_wns_ps']:8.1f} ps  "
          f"TNS {figures['setup_tns_ps']:10.1f} ps  hold WNS {figures['hold_wns_ps']:7.1f} ps")
    report.check(figures["setup_wns_ps"] >= 0, f"{name}: setup met ({figures['setup_wns_ps']:.1f} ps)",
                 key=f"flat_{name}_setup")
    report.check(figures["hold_wns_ps"] >= 0, f"{name}: hold met ({figures['hold_wns_ps']:.1f} ps)",
                 key=f"flat_{name}_hold")

    if mode == "func":
        broadcast = {}
        road = {}
        for line in text:
            if not line.startswith("LATENCY"):
                continue
            match = LATENCY.match(line)
            if not match:
                report.check(False, f"{name}: latency line read", line)
                continue
            cycles, limit, slack = int(match.group(5)), int(match.group(6)), float(match.group(7))
            if match.group(2) is not None:
                broadcast[(int(match.group(2)), int(match.group(3)))] = (cycles, limit, slack)
            else:
                road[int(match.group(4))] = (cycles, limit, slack)
        report.check(len(broadcast) == 48, f"{name}: broadcast traced to 8 tiles on 6 layers", f"{len(broadcast)} traced")
        report.check(len(road) == 8, f"{name}: road return traced from 8 tiles", f"{len(road)} traced")
        for tile in range(8):
            lanes = [broadcast[(tile, layer)] for layer in range(6) if (tile, layer) in broadcast]
            if lanes:
                worst = min(slack for _, _, slack in lanes)
                counts = sorted({cycles for cycles, _, _ in lanes})
                report.check(counts == [BROADCAST_BUILT[tile]] and all(limit == BROADCAST_LIMIT for _, limit, _ in lanes),
                             f"{name}: broadcast to tile {tile} in {counts} cycles "
                             f"(built {BROADCAST_BUILT[tile]}, limit {BROADCAST_LIMIT})")
                report.check(worst >= 0, f"{name}: broadcast hops to tile {tile} each in one cycle "
                             f"(worst slack {worst:.1f} ps)", key=f"flat_{name}_setup")
            if tile in road:
                cycles, limit, slack = road[tile]
                report.check(cycles == ROAD_BUILT and limit == ROAD_LIMIT,
                             f"{name}: road return from tile {tile} in {cycles} cycles (built {ROAD_BUILT}, limit {ROAD_LIMIT})")
                report.check(slack >= 0, f"{name}: road hops from tile {tile} each in one cycle "
                             f"(worst slack {slack:.1f} ps)", key=f"flat_{name}_setup")
    return figures


def read_arrivals(path):
    propagated = None
    arrivals = {}
    ports = set()
    pairs = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if line.startswith("#"):
            match = re.search(r"propagated (\d)", line)
            if match:
                propagated = match.group(1) == "1"
            continue
        if len(words) == 4 and words[0] in ("register", "port"):
            arrivals[words[1]] = float(words[3])
            if words[0] == "port":
                ports.add(words[1])
        elif len(words) == 4 and words[0] == "pair":
            pairs.append((words[1], words[2], words[3]))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if propagated is None:
        raise ValueError(f"{path}: no header naming the clock model")
    return propagated, arrivals, ports, pairs


def check_arrival(report, directory, corner):
    path = os.path.join(directory, f"func_{corner}.arrivals")
    label = f"clock arrival, func {corner}"
    if not os.path.exists(path):
        report.check(False, f"{label}: {path} exists")
        return
    try:
        propagated, arrivals, ports, pairs = read_arrivals(path)
    except (OSError, ValueError) as error:
        report.check(False, f"{label}: arrivals read", str(error))
        return
    if not propagated:
        report.check(False, f"{label}: measured on a clock tree",
                     "the engine's clocks are ideal at this stage, so no arrival is measured",
                     key="flat_clock_arrival")
        return
    if not arrivals:
        report.check(False, f"{label}: registers found")
        return

    def level(name):
        match = re.match(r"(u_tile\d)/", name)
        return match.group(1) if match else "top"

    groups = {}
    for name, arrival in arrivals.items():
        groups.setdefault(level(name), []).append(arrival)
    mean = statistics.fmean(arrivals.values())
    print(f"ARRIVAL {corner}: {len(arrivals)} registers, mean {mean:.1f} ps, "
          f"spread {max(arrivals.values()) - min(arrivals.values()):.1f} ps")
    print(f"  {'level':8s} {'registers':>9s} {'mean':>8s} {'min':>8s} {'max':>8s} {'spread':>8s}")
    for name in sorted(groups):
        values = groups[name]
        print(f"  {name:8s} {len(values):9d} {statistics.fmean(values):8.1f} {min(values):8.1f} {max(values):8.1f} "
              f"{max(values) - min(values):8.1f}")
    report.check(len(groups) == 9, f"{label}: registers in the top and in 8 tile copies", f"{sorted(groups)}")
    top_mean = statistics.fmean(groups.get("top", [mean]))
    for name in sorted(groups):
        if name == "top":
            continue
        offset = statistics.fmean(groups[name]) - top_mean
        report.check(abs(offset) <= TILE_MEAN_OFFSET_PS,
                     f"{label}: {name} mean arrival {offset:+.1f} ps from the top's (within {TILE_MEAN_OFFSET_PS:.0f})",
                     key="flat_clock_arrival")

    # The port budgets count from the mean of the top's own registers, as the top is
    # signed off with the tiles as blocks, so the port registers are held to that mean.
    report.check(bool(ports), f"{label}: hit and track port registers found")
    if ports:
        worst = max(ports, key=lambda name: abs(arrivals[name] - top_mean))
        offset = arrivals[worst] - top_mean
        report.check(abs(offset) <= PORT_OFFSET_PS,
                     f"{label}: port registers within {PORT_OFFSET_PS:.0f} ps of the top's mean "
                     f"(worst {worst} {offset:+.1f} ps, {len(ports)} registers)", key="flat_clock_arrival")

    boundary = {}
    for pin, start, end in pairs:
        if start not in arrivals or end not in arrivals:
            continue
        tile = pin.split("/")[0]
        gap = arrivals[end] - arrivals[start]
        if tile not in boundary or abs(gap) > abs(boundary[tile][0]):
            boundary[tile] = (gap, start, end)
    report.check(len(boundary) == 8, f"{label}: register pairs across all 8 tile boundaries", f"{sorted(boundary)}")
    for tile in sorted(boundary):
        gap, start, end = boundary[tile]
        print(f"  worst pair across {tile}: {gap:+.1f} ps, {start} > {end}")


def check_flat(report, directory, stage):
    print(f"flat timing of the engine at {stage} with the tile in all 8 copies, from {directory}")
    for mode in MODES:
        for corner in CORNERS:
            check_session(report, directory, mode, corner)
    for corner in CORNERS:
        check_arrival(report, directory, corner)


# netlists and layout

def count_cells(path, top):
    """Cell counts of one module of a netlist: {master: count}."""
    counts = {}
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            inside = words[1].split("(")[0] == top
            continue
        if words[0] == "endmodule":
            inside = False
            continue
        if inside and len(words) >= 2 and words[0] not in ("input", "output", "inout", "wire", "assign", "reg") \
                and re.match(r"[A-Za-z_][\w$]*$", words[0]) and (words[1].startswith("\\") or "(" in line):
            counts[words[0]] = counts.get(words[0], 0) + 1
    return counts


def check_netlist(report, path, top, macros):
    if not os.path.exists(path):
        report.check(False, f"{path} exists")
        return
    counts = count_cells(path, top)
    vt = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    for master, count in counts.items():
        match = re.match(r"(\w+)_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            continue
        if master.startswith(PHYSICAL):
            physical += count
        else:
            vt[match.group(2)] += count
    logic = sum(vt.values())
    report.check(logic > 0, f"{top}: standard cells found in {path}")
    if not logic:
        return
    share = 100.0 * vt["SL"] / logic
    print(f"CELLS {top}: {logic} logic cells, SLVT {vt['SL']} ({share:.1f}%), LVT {vt['L']}, RVT {vt['R']}; "
          f"{physical} fill, decap and tap cells")
    report.check(share <= SLVT_LIMIT, f"{top}: SLVT share {share:.1f}% of the final netlist (at most {SLVT_LIMIT:.0f}%)",
                 key=f"targets_{top}_slvt")
    for master, expected in macros.items():
        found = counts.get(master, 0)
        report.check(found == expected, f"{top}: {found} {master} (spec {expected})")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def check_tile_layout(report, path, lefs):
    if not os.path.exists(path):
        report.check(False, f"{path} exists")
        return
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        report.check(False, f"{path}: units, die and components read")
        return
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    width, height = x1 - x0, y1 - y0
    report.check(abs(width - TILE_SIZE[0]) < 1e-3 and abs(height - TILE_SIZE[1]) < 1e-3,
                 f"tile outline {width:.3f} x {height:.3f} um (spec {TILE_SIZE[0]} x {TILE_SIZE[1]})")
    sizes = read_lef_sizes(lefs)
    used = 0.0
    unknown = set()
    records = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    report.check(len(records) == int(section.group(1)), f"tile: all {section.group(1)} components read",
                 f"{len(records)} read")
    for _, master in records:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        used += w * h
    report.check(not unknown, "tile: every component's size known", ", ".join(sorted(unknown)[:5]))
    utilization = 100.0 * used / (width * height)
    report.check(utilization <= TILE_UTILIZATION,
                 f"tile utilization {utilization:.1f}% of the final layout (target {TILE_UTILIZATION:.0f}%)",
                 key="targets_tile_utilization")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", help="folder of the flat timing sessions")
    parser.add_argument("--stage", default="", help="the engine's stage that the flat sessions timed")
    parser.add_argument("--tile-netlist", help="final tile netlist")
    parser.add_argument("--engine-netlist", help="final engine netlist")
    parser.add_argument("--tile-def", help="final tile DEF")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key and reason a line")
    args = parser.parse_args()
    if not (args.flat or args.tile_netlist or args.engine_netlist or args.tile_def):
        parser.error("nothing to check")

    report = Report(read_pending(args.pending))
    try:
        if args.flat:
            check_flat(report, args.flat, args.stage)
        if args.tile_netlist:
            check_netlist(report, args.tile_netlist, "am_tile", TILE_MACROS)
        if args.engine_netlist:
            check_netlist(report, args.engine_netlist, "am_engine", ENGINE_MACROS)
        if args.tile_def:
            lefs = glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))
            check_tile_layout(report, args.tile_def, lefs)
    except (OSError, ValueError, KeyError) as error:
        report.check(False, "inputs read", str(error))
    print(f"{report.passes} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
