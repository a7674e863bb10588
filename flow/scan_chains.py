#!/usr/bin/env python3
"""Trace the scan chains of a layout netlist and give their lengths and polarities."""
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def parse_netlist(path):
    items = tokens_of(Path(path).read_text())
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if items[position] != word:
            raise NetlistError(f"{path}: expected '{word}', found '{items[position]}'")
        position += 1

    def net_reference():
        # one net, a bit of a vector, a whole vector or a concatenation, as a list of names
        nonlocal position
        word = items[position]
        if word == "{":
            position += 1
            bits = []
            while items[position] != "}":
                bits.extend(net_reference())
                if items[position] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if "'" in word:
            return [f"constant:{word}"]
        if items[position] == "[":
            msb = int(items[position + 1])
            if items[position + 2] == ":":
                lsb = int(items[position + 3])
                position += 5
                step = -1 if msb >= lsb else 1
                return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
            position += 3
            return [f"{word}[{msb}]"]
        if word in module.ranges:
            msb, lsb = module.ranges[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [word]

    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(items[position])
        position += 1
        if items[position] == "(":
            while items[position] != ")":
                position += 1
            position += 1
        expect(";")
        while items[position] != "endmodule":
            word = items[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if items[position] == "[":
                    bounds = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while True:
                    name = items[position]
                    position += 1
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.directions[name] = word
                        module.ports.append(name)
                    if items[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif word == "assign":
                position += 1
                left = net_reference()
                expect("=")
                right = net_reference()
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths to {left[0]}")
                module.aliases.extend(zip(left, right))
            else:
                master = word
                name = items[position + 1]
                position += 2
                if items[position] == "#":
                    raise NetlistError(f"{path}: parameters on {name} are not handled")
                expect("(")
                pins = {}
                while items[position] != ")":
                    expect(".")
                    pin = items[position]
                    position += 1
                    expect("(")
                    pins[pin] = net_reference() if items[position] != ")" else []
                    expect(")")
                    if items[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((master, name, pins))
        position += 1
        modules[module.name] = module
    return modules


class Graph:
    """Connectivity of one flat module with aliases merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if pin in ("QN", "Y", "GCLK", "scan_out"):
                    self.drivers.setdefault(net, []).append((master, name, pin, pins))
                else:
                    self.loads.setdefault(net, []).append((master, name, pin, pins))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left_root, right_root = self.find(left), self.find(right)
        if left_root != right_root:
            self.parent[left_root] = right_root


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        return [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
    if port in module.directions:
        return [port]
    raise NetlistError(f"module {module.name} has no port {port}")


def follow_net(graph, net, out_nets, blocks):
    """Ends reached from one net through buffers and inverters: (kind, name, inverted, net)."""
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in out_nets:
            ends.append(("port", out_nets[current], inverted, None))
        for master, name, pin, pins in graph.loads.get(current, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                ends.append(("flop", name, inverted, pins))
            elif master in blocks and pin == "scan_in":
                ends.append(("block", name, inverted, pins))
            elif BUFFER.match(master) and pin == "A" and len(pins.get("Y", [])) == 1:
                pending.append((graph.find(pins["Y"][0]), inverted))
            elif INVERTER.match(master) and pin == "A" and len(pins.get("Y", [])) == 1:
                pending.append((graph.find(pins["Y"][0]), inverted ^ 1))
    return ends


def clock_root(graph, module, net, cache):
    """The port that clocks a net through buffers, inverters and clock gates, or None."""
    path = []
    root = None
    while True:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        if len(path) > 256:
            break
        ports = [port for port in module.directions if module.directions[port] == "input"
                 and port not in module.ranges and graph.find(port) == net]
        if ports:
            root = ports[0]
            break
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            break
        master, name, pin, pins = drivers[0]
        source = "CLK" if master.startswith("ICG") else "A"
        if not (BUFFER.match(master) or INVERTER.match(master) or master.startswith("ICG")):
            break
        if len(pins.get(source, [])) != 1:
            break
        net = graph.find(pins[source][0])
    for visited in path:
        cache[visited] = root
    return root


def enable_nets(graph, module, scan_enable):
    """Nets that carry the scan enable through buffers and inverters, with their inversion."""
    polarity = {}
    pending = [(graph.find(bit), 0) for bit in port_bits(module, scan_enable)]
    while pending:
        net, inverted = pending.pop()
        if net in polarity:
            continue
        polarity[net] = inverted
        for master, name, pin, pins in graph.loads.get(net, []):
            if pin == "A" and len(pins.get("Y", [])) == 1 and (BUFFER.match(master) or INVERTER.match(master)):
                pending.append((graph.find(pins["Y"][0]), inverted ^ bool(INVERTER.match(master))))
    return polarity


def trace_chains(module, scan_in, scan_out, blocks, scan_enable="scan_en"):
    """Return one record per chain and the names of scan flops that no chain reaches."""
    graph = Graph(module)
    enables = enable_nets(graph, module, scan_enable)
    clocks = {}
    inputs = port_bits(module, scan_in)
    outputs = port_bits(module, scan_out)
    out_nets = {}
    for bit in outputs:
        out_nets.setdefault(graph.find(bit), []).append(bit)
    out_nets = {net: ",".join(bits) for net, bits in out_nets.items()}
    flops = {name for master, name, pins in module.instances if SCAN_FLOP.match(master)}
    reached = set()
    records = []
    for index, start in enumerate(inputs):
        record = {"index": index, "input": start, "expected_output": outputs[index] if index < len(outputs) else None,
                  "flops": 0, "length": 0, "inverted": 0, "error": None, "output": None, "order": [],
                  "clocks": set()}
        net = graph.find(start)
        visited = set()
        while True:
            ends = follow_net(graph, net, out_nets, blocks)
            stages = [end for end in ends if end[0] != "port"]
            ports = [end for end in ends if end[0] == "port"]
            if len(stages) + len(ports) == 0:
                record["error"] = f"chain ends after {record['length']} stages at net {net}"
                break
            if len(stages) + len(ports) > 1:
                names = ", ".join(end[1] for end in ends[:4])
                record["error"] = f"chain forks after {record['length']} stages into {names}"
                break
            kind, name, inverted, pins = ends[0]
            record["inverted"] ^= inverted
            if kind == "port":
                record["output"] = name
                if name != record["expected_output"]:
                    record["error"] = f"chain leaves at {name}, not {record['expected_output']}"
                break
            if name in visited:
                record["error"] = f"chain loops at {name}"
                break
            visited.add(name)
            if kind == "flop":
                if len(pins.get("QN", [])) != 1:
                    record["error"] = f"scan flop {name} has no QN net"
                    break
                if len(pins.get("SE", [])) != 1 or enables.get(graph.find(pins["SE"][0])) != 0:
                    record["error"] = f"scan flop {name} has SE off the scan enable"
                    break
                record["length"] += 1
                record["flops"] += 1
                record["order"].append((name, pins["QN"][0]))
                clock_pin = "CLK"
                record["inverted"] ^= 1
                reached.add(name)
                net = graph.find(pins["QN"][0])
            else:
                clock_pin = "clk"
                master = next(master for master, instance, _ in module.instances if instance == name)
                length, inverted_block = blocks[master]
                record["length"] += length
                record["inverted"] ^= inverted_block
                if len(pins.get("scan_out", [])) != 1:
                    record["error"] = f"block {name} has no scan_out net"
                    break
                net = graph.find(pins["scan_out"][0])
            clock = clock_root(graph, module, graph.find(pins[clock_pin][0]), clocks) if len(pins.get(clock_pin, [])) == 1 else None
            record["clocks"].add(clock or f"no port ({name})")
        if record["length"] == 0 and not record["error"]:
            record["error"] = "chain holds no flop"
        if len(record["clocks"]) > 1 and not record["error"]:
            names = ", ".join(sorted(record["clocks"])[:3])
            record["error"] = f"chain spans clock domains: {names}"
        records.append(record)
    return records, sorted(flops - reached)


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def damage_copy(netlist, record, mode, output):
    """Write a copy of the netlist with one chain cut short (cut) or one stage stuck (stuck)."""
    order = record["order"]
    if len(order) < 32:
        raise NetlistError(f"chain {record['index']} has too few own flops to damage")
    middle = len(order) // 2
    victim = order[middle][0]
    text = Path(netlist).read_text()
    start = text.find(verilog_name(victim) + " (")
    if start < 0:
        start = text.find(verilog_name(victim) + "(")
    if start < 0:
        raise NetlistError(f"instance {victim} not found in the text")
    end = text.index(";", start)
    statement = text[start:end]
    if mode == "cut":
        # take SI from eight stages back, which drops seven flops from the chain
        pin, new_net = "SI", verilog_name(order[middle - 8][1])
        note = f"{victim} SI now from the QN of {order[middle - 8][0]}"
    else:
        pin, new_net = "SE", "1'b0"
        note = f"{victim} SE tied low"
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", f".{pin}({new_net})", statement, count=1)
    if count != 1:
        raise NetlistError(f"no {pin} pin on {victim}")
    Path(output).write_text(text[:start] + changed + text[end:])
    print(f"damaged copy {output}: chain {record['index']} stage {middle}, {note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block whose own single chain is traced first")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--plusargs", help="write +chain_length_K and +chain_invert_K here")
    parser.add_argument("--damage", choices=["cut", "stuck"],
                        help="write a damaged copy of the netlist instead of checking it")
    parser.add_argument("--damage-chain", type=int, default=0)
    parser.add_argument("--damage-copy", help="the damaged copy")
    arguments = parser.parse_args()

    failures = 0
    blocks = {}
    try:
        for entry in arguments.block:
            block_name, block_netlist = entry.split("=", 1)
            block_modules = parse_netlist(block_netlist)
            if block_name not in block_modules:
                raise NetlistError(f"{block_netlist} has no module {block_name}")
            records, outside = trace_chains(block_modules[block_name], arguments.scan_in, arguments.scan_out, {})
            if len(records) != 1 or records[0]["error"] or outside:
                for record in records:
                    print(f"{block_name} chain {record['index']}: {record['error'] or 'complete'}")
                if outside:
                    print(f"{block_name}: {len(outside)} scan flops outside the chain, first {outside[0]}")
                raise NetlistError(f"block {block_name} has no single whole chain")
            blocks[block_name] = (records[0]["length"], records[0]["inverted"])
            print(f"block {block_name}: length {records[0]['length']}, "
                  f"{'inverting' if records[0]['inverted'] else 'non-inverting'}")

        modules = parse_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} has no module {arguments.top}")
        records, outside = trace_chains(modules[arguments.top], arguments.scan_in, arguments.scan_out, blocks)
        if arguments.damage:
            record = records[arguments.damage_chain]
            if record["error"] or not arguments.damage_copy:
                raise NetlistError(f"chain {arguments.damage_chain} can't be damaged: {record['error'] or 'no --damage-copy'}")
            damage_copy(arguments.netlist, record, arguments.damage, arguments.damage_copy)
            return 0
    except (NetlistError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL: netlist not traced: {error}")
        return 1

    lines = []
    for record in records:
        polarity = "inverting" if record["inverted"] else "non-inverting"
        if record["error"]:
            failures += 1
            print(f"chain {record['index']}: {record['input']} BROKEN: {record['error']}")
        else:
            clock = ", ".join(sorted(record["clocks"]))
            print(f"chain {record['index']}: {record['input']} -> {record['output']}, "
                  f"length {record['length']} ({record['flops']} own flops), {polarity}, clock {clock}")
            lines.append(f"+chain_length_{record['index']}={record['length']}")
            lines.append(f"+chain_invert_{record['index']}={record['inverted']}")
    if outside:
        failures += 1
        print(f"FAIL: {len(outside)} scan flops outside every chain, first {outside[0]}")
    plain = sorted(name for master, name, pins in modules[arguments.top].instances if PLAIN_FLOP.match(master))
    if plain:
        print(f"registers without scan (synchronizers expected): {len(plain)}, {', '.join(plain[:8])}")
    if failures:
        print(f"FAIL: {failures} chain faults")
        return 1
    if arguments.plusargs:
        Path(arguments.plusargs).write_text(f"+chain_count={len(records)}\n" + "\n".join(lines) + "\n")
    print(f"PASS: {len(records)} chains whole")
    return 0


if __name__ == "__main__":
    sys.exit(main())
