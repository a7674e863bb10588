#!/usr/bin/env python3
"""Hold the placed engine and tile, and the flow's settings, to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
GRID_X = 1.728
GRID_Y = 8.64
KEEPOUT = (214.328, 359.48, 264.328, 409.48)
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self, pending):
        self.failures = []
        self.passes = 0
        self.pending = pending
        self.used = set()

    def check(self, ok, label, detail="", key=None):
        if ok:
            self.passes += 1
            print(f"ok    {label}")
        elif key is not None and key in self.pending:
            self.used.add(key)
            print(f"PENDING {label} ({key}: {self.pending[key]})")
        else:
            self.failures.append(label)
            print(f"FAIL  {label}{': ' + detail if detail else ''}")


def read_pending(path):
    rows = {}
    if path and os.path.exists(path):
        for line in open(path):
            key, _, reason = line.strip().partition(" ")
            if key and not key.startswith("#"):
                rows[key] = reason.strip()
    return rows


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(path, macro_name):
    """Signal pin centres of one macro: {pin: (layer, x, y)}."""
    pins = {}
    inside = False
    pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro_name
            elif inside and words[0] == "PIN":
                pin, layer = words[1], None
            elif inside and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin = None
            elif inside and pin and words[0] == "LAYER":
                layer = words[1]
            elif inside and pin and words[0] == "RECT" and pin not in pins:
                x1, y1, x2, y2 = map(float, words[1:5])
                pins[pin] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                inside = False
    return pins


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "layer_blockages": [], "nets": {}, "wires": []}
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(value) / dbu for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for record in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          record, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for record in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", record)
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        if re.search(r"\+ USE (POWER|GROUND)", record):
            continue
        if name and layer and place:
            x1, y1, x2, y2 = (int(value) / dbu for value in layer.groups()[1:])
            x, y = int(place.group(2)) / dbu, int(place.group(3)) / dbu
            design["pins"][name.group(1).replace("\\", "")] = (layer.group(1), x + (x1 + x2) / 2, y + (y1 + y2) / 2)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for record in (section.group(1).split(";") if section else []):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if not rect:
            continue
        box = tuple(int(value) / dbu for value in rect.groups())
        layer = re.search(r"-\s+LAYER\s+(\S+)", record)
        if layer:
            design["layer_blockages"].append((layer.group(1), box))
        elif "PLACEMENT" in record:
            design["blockages"].append(box)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for record in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", record)
        if not name:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        design["nets"][name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins]
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                                        record):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            xs, ys = [], []
            for x, y in coords:
                xs.append(xs[-1] if x == "*" else int(x) / dbu)
                ys.append(ys[-1] if y == "*" else int(y) / dbu)
            design["wires"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def scan_chain_ok(design, in_port, out_port, tile_port=None):
    """The scan input reaches a scan pin and the scan output is driven by a flop or a tile, through buffers."""
    pins_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = net
    entry = {"SI", tile_port} if tile_port else {"SI"}
    exit_pins = {"QN", "scan_out"} if tile_port else {"QN"}

    def follow(net, into, depth=0):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            if pin in (entry if into else exit_pins):
                return True
            through = pins_of.get(inst, {})
            if depth < 20 and pin == ("A" if into else "Y") and ("Y" if into else "A") in through:
                if follow(through["Y" if into else "A"], into, depth + 1):
                    return True
        return False

    start = [net for net, pins in design["nets"].items() if ("PIN", in_port) in pins]
    end = [net for net, pins in design["nets"].items() if ("PIN", out_port) in pins]
    return any(follow(net, True) for net in start) and any(follow(net, False) for net in end)


def pin_group(name):
    """The interface group of an engine port: a hit layer, a scan chain, APB, track, or the port alone."""
    bit = re.search(r"\[(\d+)\]$", name)
    if name.startswith(("hit_valid", "hit_ready")):
        return f"hit layer {bit.group(1)}"
    if name.startswith("hit_data"):
        return f"hit layer {int(bit.group(1)) // 32}"
    if name.startswith(("scan_in", "scan_out")):
        return f"scan chain {bit.group(1)}"
    if name.startswith("apb_"):
        return "APB"
    if name.startswith("track_"):
        return "track"
    return name


def check_engine(args, report, sizes):
    design = read_def(args.engine)
    settings = read_settings(args.engine_settings)
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    report.check(1.5 <= aspect <= 1.75, f"engine aspect {aspect:.3f} (about 1.6)")
    report.check(on_grid(width, GRID_X) and on_grid(height, GRID_Y),
                 f"engine outline {width:.3f} x {height:.3f} um on the {GRID_X} x {GRID_Y} um grid")

    tiles = {name: place for name, place in design["components"].items() if place[0] == "am_tile"}
    report.check(len(tiles) == 8, f"engine has 8 am_tile instances", f"found {len(tiles)}")
    tile_width, tile_height = sizes.get("am_tile", (0.0, 0.0))
    rows = {}
    for name, (_, x, y, orient) in sorted(tiles.items()):
        index = int(re.sub(r"\D", "", name) or -1)
        left = index % 2 == 0
        expected = "N" if left else "FN"
        report.check(orient == expected, f"{name} orientation {'R0' if left else 'MY'}", f"DEF orient {orient}")
        report.check((x < width / 2) == left, f"{name} on the {'left' if left else 'right'} of the spine")
        report.check(on_grid(x - x0, GRID_X) and on_grid(y - y0, GRID_Y), f"{name} origin ({x:.3f}, {y:.3f}) on the grid")
        rows.setdefault(index // 2, []).append(y)
    for lower, upper in ((0, 1), (2, 3)):
        if lower in rows and upper in rows and tile_height:
            gap = min(rows[upper]) - (max(rows[lower]) + tile_height)
            report.check(0 <= gap <= 12.0, f"channel between tile rows {lower + 1} and {upper + 1} is {gap:.2f} um (at most 12)")

    if args.tile_lef and os.path.exists(args.tile_lef) and tiles:
        pins = read_lef_pins(args.tile_lef, "am_tile")
        off_track = []
        for name, (_, x, y, orient) in tiles.items():
            for pin, (layer, _, pin_y) in pins.items():
                if layer not in TRACKS:
                    off_track.append(f"{name}/{pin} on {layer}")
                    continue
                offset, pitch = TRACKS[layer]
                if not on_grid(y + pin_y - y0 - offset, pitch):
                    off_track.append(f"{name}/{pin} at y {y + pin_y:.3f}")
        report.check(not off_track and bool(pins), "tile pins on the top's M4 and M6 tracks in every copy",
                     ", ".join(off_track[:5]) or "no tile pins read")

    keepout = tuple(float(value) for value in settings.get("keepout", "").split()) if "keepout" in settings else None
    report.check(keepout == KEEPOUT, f"keep-out in the settings is {KEEPOUT}", f"found {keepout}")
    report.check(any(box[0] <= KEEPOUT[0] and box[1] <= KEEPOUT[1] and box[2] >= KEEPOUT[2] and box[3] >= KEEPOUT[3]
                     for box in design["blockages"]), "keep-out has a placement blockage")
    for layer in KEEPOUT_LAYERS:
        report.check(any(blocked == layer and overlaps(box, KEEPOUT) and box[0] <= KEEPOUT[0] and box[2] >= KEEPOUT[2]
                         and box[1] <= KEEPOUT[1] and box[3] >= KEEPOUT[3] for blocked, box in design["layer_blockages"]),
                     f"keep-out has a routing blockage on {layer}")
    inside = []
    for name, (master, x, y, orient) in design["components"].items():
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlaps((x, y, x + w, y + h), KEEPOUT):
            inside.append(name)
    report.check(not inside, "no cell inside the keep-out", ", ".join(inside[:5]))
    crossing = [wire for wire in design["wires"] if wire[0] in KEEPOUT_LAYERS and overlaps(wire[1:], KEEPOUT)]
    report.check(not crossing, "no wire on M1 to M7 inside the keep-out", f"{len(crossing)} wires")

    wrong_side = []
    for name, (layer, x, y) in design["pins"].items():
        if re.match(r"(hit_|apb_)", name) and abs(y - y0) > 1.0:
            wrong_side.append(f"{name} at y {y:.2f}")
        if name.startswith("track_") and abs(y - y1) > 1.0:
            wrong_side.append(f"{name} at y {y:.2f}")
    hits = [name for name in design["pins"] if name.startswith(("hit_", "apb_", "track_"))]
    report.check(bool(hits) and not wrong_side, "hit and APB pins on the bottom edge, track pins on the top",
                 ", ".join(wrong_side[:5]) or "no such pins placed")

    split = []
    for edge in (y0, y1):
        row = [pin_group(name) for name, (_, x, y) in sorted(design["pins"].items(), key=lambda item: item[1][1])
               if abs(y - edge) <= 1.0]
        runs = [group for index, group in enumerate(row) if index == 0 or row[index - 1] != group]
        split += sorted({group for group in runs if runs.count(group) > 1})
    report.check(not split, "pins of each interface group side by side on their edge", ", ".join(split[:5]))

    top_layer = settings.get("max_layer")
    report.check(top_layer == "M7", f"engine signal routing up to M7", f"max_layer {top_layer}")
    high = [name for name, (layer, _, _) in design["pins"].items() if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7")]
    report.check(not high, "no engine pin above M7", ", ".join(high[:5]))
    high = [wire for wire in design["wires"] if LAYER_ORDER.index(wire[0]) > LAYER_ORDER.index("M7")]
    report.check(not high, "no engine signal wire above M7", f"{len(high)} wires")

    for chain in range(8):
        report.check(scan_chain_ok(design, f"scan_in[{chain}]", f"scan_out[{chain}]", "scan_in"),
                     f"scan chain {chain} runs through a tile")
    for chain in (int(settings.get("core_chain", 8)), int(settings.get("apb_chain", 9))):
        report.check(scan_chain_ok(design, f"scan_in[{chain}]", f"scan_out[{chain}]"),
                     f"scan chain {chain} is stitched through the top's flops")


def check_tile(args, report, sizes):
    design = read_def(args.tile)
    settings = read_settings(args.tile_settings)
    x0, y0, x1, y1 = design["die"]
    core_area = (x1 - x0) * (y1 - y0)
    used = 0.0
    for master, _, _, _ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        used += w * h
    utilization = 100 * used / core_area
    # The placed count grew 0.7 points by the routed layout on both outlines, so a
    # placement above 61% could not end at the 62% target (Sizes and margins).
    report.check(55.0 <= utilization <= 61.0, f"tile utilization {utilization:.1f}% after placement (55 to 61)",
                 key="floorplan_tile_utilization")

    wrong_side = [name for name, (layer, x, y) in design["pins"].items() if abs(x - x1) > 1.0]
    report.check(bool(design["pins"]) and not wrong_side, "tile pins only on the east edge", ", ".join(wrong_side[:5]))

    memories = sorted((x, orient, name) for name, (master, x, y, orient) in design["components"].items()
                      if master == "fakeram_256x128")
    width = sizes.get("fakeram_256x128", (0.0, 0.0))[0]
    report.check(len(memories) == 10, "tile has 10 fakeram_256x128", f"found {len(memories)}")
    for left, right in zip(memories[0::2], memories[1::2]):
        facing = left[1] == "FN" and right[1] == "N" and 0 <= right[0] - (left[0] + width) <= 6.0
        report.check(facing, f"{left[2]} and {right[2]} face each other across a pin channel")

    top_layer = settings.get("max_layer")
    report.check(top_layer == "M6", "tile routing on M1 to M6", f"max_layer {top_layer}")
    high = [wire for wire in design["wires"] if LAYER_ORDER.index(wire[0]) > LAYER_ORDER.index("M6")]
    report.check(not high, "no tile wire above M6", f"{len(high)} wires")
    report.check(scan_chain_ok(design, "scan_in", "scan_out"), "tile scan chain is stitched")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", help="placed engine DEF")
    parser.add_argument("--engine-settings", default="flow/engine/settings.tcl")
    parser.add_argument("--tile", help="placed tile DEF")
    parser.add_argument("--tile-settings", default="flow/tile/settings.tcl")
    parser.add_argument("--tile-lef", help="tile abstract, for the pin track check")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one key and reason a line")
    args = parser.parse_args()
    if not args.engine and not args.tile:
        parser.error("give --engine, --tile or both")

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))
    if args.tile_lef:
        lefs.append(args.tile_lef)
    report = Report(read_pending(args.pending))
    if args.tile_lef and not os.path.exists(args.tile_lef):
        report.check(False, f"{args.tile_lef} exists")
        lefs.remove(args.tile_lef)
    for path, check in ((args.engine, check_engine), (args.tile, check_tile)):
        if path is None:
            continue
        if not os.path.exists(path):
            report.check(False, f"{path} exists")
            continue
        try:
            check(args, report, read_lef_sizes(lefs))
        except (OSError, ValueError, KeyError) as error:
            report.check(False, f"{path} could be read", str(error))
    for key in report.pending:
        if key.startswith("floorplan_") and key not in report.used and args.tile:
            print(f"NOTE  {key} is listed as open but nothing fails under it; remove the row")
    print(f"{report.passes} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
