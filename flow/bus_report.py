#!/usr/bin/env python3
"""Print the bus hops, station positions and pins of the engine's routed layout."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram", "am_tile")
REPEATERS = ("BUF", "HB", "INV")
NOT_DATA = {"SI", "SE", "CLK", "SETN", "RESETN"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"bus_report: {message}")


def clean(name):
    return name.replace("\\", "")


def opened(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def statements(path, section):
    """Yield the statements of one DEF section, each joined into one line."""
    inside = False
    current = []
    with opened(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = text.startswith(section + " ") and text.endswith(";")
                continue
            if text.startswith("END " + section):
                if current:
                    fail(f"unterminated statement in {section}: {current[0][:80]}")
                return
            if text.startswith("- ") and current:
                fail(f"unterminated statement in {section}: {current[0][:80]}")
            current.append(text)
            if text.endswith(";"):
                yield " ".join(current)
                current = []
    if inside:
        fail(f"{path} ends inside its {section} section")
    fail(f"{path} has no {section} section")


def read_die(path):
    with opened(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                return values[2] / 1000.0, values[3] / 1000.0
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} has no DIEAREA")


def read_tile_lef(path):
    with opened(path) as handle:
        text = handle.read()
    size = re.search(r"MACRO am_tile.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    if not size:
        fail(f"{path} has no am_tile SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        layer = re.search(r"LAYER (\w+)", body)
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if not (direction and layer and rect):
            fail(f"tile pin {match.group(1)} lacks a direction, layer or shape")
        x0, y0, x1, y1 = (float(v) for v in rect.groups())
        pins[match.group(1)] = (direction.group(1), layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        fail(f"{path} has no signal pins")
    return (float(size.group(1)), float(size.group(2))), pins


def read_components(path):
    components = {}
    for text in statements(path, "COMPONENTS"):
        fields = text.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text)
        if len(fields) < 3 or not place:
            fail(f"unparsed component: {text[:80]}")
        components[clean(fields[1])] = (fields[2], int(place.group(1)) / 1000.0,
                                        int(place.group(2)) / 1000.0, place.group(3))
    return components


def read_pins(path):
    pins = {}
    for text in statements(path, "PINS"):
        if "+ SPECIAL" in text:
            continue
        name = clean(text.split()[1])
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        layer = re.search(r"\+ LAYER (\w+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", text)
        if not (direction and layer and place):
            fail(f"unparsed pin: {text[:80]}")
        pins[name] = (direction.group(1), layer.group(1), int(place.group(1)) / 1000.0,
                      int(place.group(2)) / 1000.0)
    return pins


def wire_lengths(routing):
    lengths = collections.Counter()
    for piece in re.split(r"\bNEW\b", routing):
        fields = piece.split()
        if not fields or "RECT" in fields:
            continue
        layer = fields[0]
        previous = None
        for x, y in POINT.findall(piece):
            if previous is not None:
                px, py = previous
                x = px if x == "*" else x
                y = py if y == "*" else y
                lengths[layer] += abs(int(x) - int(px)) + abs(int(y) - int(py))
            previous = (x, y)
    return lengths


def read_nets(path):
    nets = {}
    lengths = {}
    for text in statements(path, "NETS"):
        head, _, rest = text.partition(" + ")
        name = clean(head.split()[1])
        nets[name] = [(clean(inst), pin) for inst, pin in CONNECTION.findall(head)]
        routing = rest.partition("ROUTED")[2]
        if routing:
            lengths[name] = wire_lengths(routing)
    if not nets:
        fail(f"{path} has no nets")
    return nets, lengths


class Layout:
    def __init__(self, def_path, lef_path):
        self.width, self.height = read_die(def_path)
        (self.tile_width, self.tile_height), self.tile_pins = read_tile_lef(lef_path)
        self.components = read_components(def_path)
        self.pins = read_pins(def_path)
        self.nets, self.lengths = read_nets(def_path)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.net_of = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.sinks[net].append((inst, pin))
                    self.inputs[inst].append(net)

    def macro(self, inst):
        if inst not in self.components:
            fail(f"net names an unknown instance {inst}")
        return self.components[inst][0]

    def is_output(self, inst, pin):
        if inst == "PIN":
            if pin not in self.pins:
                fail(f"net names an unknown pin {pin}")
            return self.pins[pin][0] == "INPUT"
        macro = self.macro(inst)
        if macro == "am_tile":
            return self.tile_pins[pin][0] == "OUTPUT"
        if macro.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS

    def endpoint(self, inst):
        return inst == "PIN" or self.macro(inst).startswith(SEQUENTIAL)

    def position(self, inst, pin):
        if inst == "PIN":
            return self.pins[pin][2], self.pins[pin][3]
        macro, x, y, orient = self.components[inst]
        if macro != "am_tile":
            return x, y
        _, _, px, py = self.tile_pins[pin]
        if orient not in ("N", "FN"):
            fail(f"{inst} has orientation {orient}")
        return (x + self.tile_width - px if orient == "FN" else x + px), y + py

    def forward(self, net):
        """Endpoints reached from a net through combinational cells, with the nets on the way."""
        seen = {net}
        queue = [net]
        reached = []
        while queue:
            current = queue.pop()
            for inst, pin in self.sinks[current]:
                if self.endpoint(inst):
                    reached.append((inst, pin, current))
                    continue
                for out in self.outputs[inst]:
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        return reached, seen

    def path_nets(self, forward_nets, end_nets):
        """Nets of the forward cone that lead to the chosen endpoints."""
        kept = set(end_nets)
        queue = list(end_nets)
        while queue:
            net = queue.pop()
            inst = self.driver.get(net, (None,))[0]
            if inst is None or self.endpoint(inst):
                continue
            for upstream in self.inputs[inst]:
                if upstream in forward_nets and upstream not in kept:
                    kept.add(upstream)
                    queue.append(upstream)
        return kept


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def hop(layout, label, sources, sink):
    """Longest source to sink distance, repeaters and wire by layer of one bus hop."""
    longest = (0.0, None, None)
    nets = set()
    pairs = 0
    for source in sources:
        start = layout.net_of.get(source)
        if start is None:
            fail(f"{label}: {source[0]}/{source[1]} is not connected")
        reached, cone = layout.forward(start)
        matched = [(inst, pin, net) for inst, pin, net in reached if sink(inst, pin)]
        if not matched:
            continue
        origin = layout.position(*source)
        for inst, pin, _ in matched:
            pairs += 1
            length = distance(origin, layout.position(inst, pin))
            if length > longest[0]:
                longest = (length, source, (inst, pin))
        nets |= layout.path_nets(cone, [net for _, _, net in matched])
    if not pairs:
        fail(f"{label}: no source reaches a sink")
    cells = {layout.driver[n][0] for n in nets if n in layout.driver}
    repeaters = [c for c in cells if not layout.endpoint(c) and layout.macro(c).startswith(REPEATERS)]
    buffers = sum(1 for c in repeaters if not layout.macro(c).startswith("INV"))
    logic = sum(1 for c in cells if not layout.endpoint(c)) - len(repeaters)
    wire = collections.Counter()
    for net in nets:
        wire.update(layout.lengths.get(net, {}))
    total = sum(wire.values()) or 1
    layers = " ".join(f"{layer} {100 * wire[layer] / total:.0f}%" for layer in LAYERS
                      if wire[layer] / total >= 0.05)
    length, source, target = longest
    print(f"{label:34s} {length:7.1f}  {buffers:5d} {len(repeaters) - buffers:5d} {logic:5d}  {layers}")
    print(f"{'':34s} from {source[0]}/{source[1]}")
    print(f"{'':34s}   to {target[0]}/{target[1]}")


def registers(layout, pattern):
    regex = re.compile(pattern)
    found = [(inst, "QN") for inst, (macro, *_ ) in layout.components.items()
             if regex.match(inst) and macro.startswith(SEQUENTIAL)]
    if not found:
        fail(f"no register matches {pattern}")
    return [(inst, pin) for inst, pin in found if (inst, pin) in layout.net_of]


def tile_pins(layout, tiles, prefix):
    found = [(f"u_tile{tile}", pin) for tile in tiles for pin, (direction, *_ ) in layout.tile_pins.items()
             if pin.startswith(prefix) and direction == "OUTPUT"]
    if not found:
        fail(f"no tile output pin starts with {prefix}")
    return found


def placement(layout, label, pattern):
    regex = re.compile(pattern)
    points = [(x, y) for inst, (macro, x, y, _) in layout.components.items()
              if regex.match(inst) and macro.startswith(SEQUENTIAL)]
    if not points:
        fail(f"no register matches {pattern}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    print(f"{label:26s} {len(points):5d}  x {min(xs):6.1f} to {max(xs):6.1f}  "
          f"y {min(ys):6.1f} to {max(ys):6.1f}  mean ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f})")


def sink_to(pattern):
    regex = re.compile(pattern)
    return lambda inst, pin: bool(regex.match(inst)) and pin not in NOT_DATA


def sink_tile(tiles, prefix):
    names = {f"u_tile{tile}" for tile in tiles}
    return lambda inst, pin: inst in names and pin.startswith(prefix)


def report_pins(layout):
    groups = collections.OrderedDict()
    for name, (direction, layer, x, y) in sorted(layout.pins.items()):
        gap, edge, along = min((y, "bottom", x), (layout.height - y, "top", x),
                               (x, "left", y), (layout.width - x, "right", y))
        if gap > 0.5:
            fail(f"pin {name} is {gap:.3f} um inside the edge")
        key = (re.sub(r"\[\d+\]$", "", name), edge, direction)
        groups.setdefault(key, []).append((layer, along))
    print(f"{'pins':18s} {'count':>5s}  {'edge':6s} {'dir':6s} {'layers':8s} position (um)")
    for (name, edge, direction), entries in groups.items():
        layers = ",".join(sorted({layer for layer, _ in entries}))
        along = [value for _, value in entries]
        print(f"{name:18s} {len(entries):5d}  {edge:6s} {direction:6s} {layers:8s} "
              f"{min(along):7.3f} to {max(along):7.3f}")


def report_tile(layout):
    layers = collections.Counter(layer for _, layer, _, _ in layout.tile_pins.values())
    ys = [y for *_, y in layout.tile_pins.values()]
    xs = {round(x, 3) for _, _, x, _ in layout.tile_pins.values()}
    print(f"tile {layout.tile_width} x {layout.tile_height} um, {len(layout.tile_pins)} signal pins "
          f"({', '.join(f'{n} on {l}' for l, n in sorted(layers.items()))}), "
          f"pin centres x {', '.join(str(x) for x in sorted(xs))}, y {min(ys):.3f} to {max(ys):.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="engine DEF after routing")
    parser.add_argument("--tile-lef", required=True, help="the tile's LEF")
    args = parser.parse_args()

    layout = Layout(args.def_path, args.tile_lef)
    print(f"engine {layout.width} x {layout.height} um, {len(layout.components)} components, "
          f"{len(layout.nets)} nets")
    report_tile(layout)

    print("\nregister positions (cell origins, um)")
    placement(layout, "ingress lane registers", r"u_ingress\.lane_")
    placement(layout, "S1 lane registers", r"u_station1\.lane_")
    placement(layout, "S1 side registers", r"u_station1\.side_out")
    placement(layout, "S1 stop registers", r"u_station1\.(tile|store)_stop_out")
    placement(layout, "S2 lane registers", r"u_station2\.lane_")
    placement(layout, "S2 side registers", r"u_station2\.side_out")
    placement(layout, "S2 stop registers", r"u_station2\.(tile|store)_stop_out")
    for tile in range(8):
        placement(layout, f"merge skid, tile {tile}", rf"u_road_merge\.g_tile\[{tile}\]\.u_skid\.")
    placement(layout, "merge 4:1 output", r"u_road_merge\.g_group\[\d\]\.u_output\.")
    placement(layout, "track pipeline", r"u_track_pipe\.")
    placement(layout, "track output", r"u_track_output\.u_skid\.")
    placement(layout, "configuration bus", r"u_config_bus\.")

    print(f"\n{'hop':34s} {'um':>7s}  {'bufs':>5s} {'invs':>5s} {'logic':>5s}  wire by layer")
    ingress = registers(layout, r"u_ingress\.lane_")
    station1 = registers(layout, r"u_station1\.lane_")
    station2 = registers(layout, r"u_station2\.lane_")
    hop(layout, "broadcast ingress to S1", ingress, sink_to(r"u_station1\.lane_"))
    hop(layout, "broadcast S1 to tiles 0-3", station1, sink_tile(range(4), "bc_lane"))
    hop(layout, "broadcast S1 to S2", station1, sink_to(r"u_station2\.lane_"))
    hop(layout, "broadcast S2 to tiles 4-7", station2, sink_tile(range(4, 8), "bc_lane"))
    hop(layout, "broadcast S2 to tiles 6, 7", station2, sink_tile((6, 7), "bc_lane"))
    hop(layout, "side S1 to S2", registers(layout, r"u_station1\.side_out"), sink_to(r"u_station2\.side_out"))
    hop(layout, "side S2 to hit store", registers(layout, r"u_station2\.side_out"), sink_to(r"u_hit_store\."))
    hop(layout, "stop tiles 0-3 to S1", tile_pins(layout, range(4), "bc_stop"), sink_to(r"u_station1\.tile_stop"))
    hop(layout, "stop tiles 4-7 to S2", tile_pins(layout, range(4, 8), "bc_stop"), sink_to(r"u_station2\.tile_stop"))
    hop(layout, "stop S2 to S1", registers(layout, r"u_station2\.(tile|store)_stop_out"),
        sink_to(r"u_station1\.(tile|store)_stop_out"))
    hop(layout, "stop S1 to ingress", registers(layout, r"u_station1\.(tile|store)_stop_out"), sink_to(r"u_ingress\."))
    for tile in range(8):
        hop(layout, f"road tile {tile} to its skid", tile_pins(layout, [tile], "road_"),
            sink_to(rf"u_road_merge\.g_tile\[{tile}\]\.u_skid\."))
    hop(layout, "road skid to 4:1 output", registers(layout, r"u_road_merge\.g_tile\[\d\]\.u_skid\."),
        sink_to(r"u_road_merge\.g_group\[\d\]\.u_output\."))
    hop(layout, "road 4:1 output to fitter", registers(layout, r"u_road_merge\.g_group\[\d\]\.u_output\."),
        sink_to(r"u_fitter\."))
    hop(layout, "road ready, merge to tiles", registers(layout, r"u_road_merge\."), sink_tile(range(8), "road_ready"))
    hop(layout, "configuration to tiles", registers(layout, r"u_config_bus\."), sink_tile(range(8), "cfg_"))
    hop(layout, "configuration back from tiles", tile_pins(layout, range(8), "cfg_"), sink_to(r"u_config_bus\."))
    hop(layout, "track fitter to pipeline", registers(layout, r"u_fitter\."), sink_to(r"u_track_pipe\."))
    hop(layout, "track pipeline to output stage", registers(layout, r"u_track_pipe\."),
        sink_to(r"u_track_output\.u_skid\."))
    hop(layout, "track output stage to pins", registers(layout, r"u_track_output\.u_skid\."),
        lambda inst, pin: inst == "PIN" and pin.startswith("track_"))

    print()
    report_pins(layout)


if __name__ == "__main__":
    main()
