#!/usr/bin/env python3
"""Writes every case folder under tests/cases/ from the reference model."""

import random
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import am_model as am  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MAX_ENGINE_WRITES = 1500
APB_TILE = 1 << 23
APB_ALL_TILES = 1 << 22


# file output

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_pairs(path, pairs, address_digits):
    with open(path, "w") as handle:
        for address, data in pairs:
            handle.write("%0*x\n%08x\n" % (address_digits, address, data))


def fresh_folder(name):
    folder = CASES / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def write_note(folder, title, text):
    with open(folder / "README.rst", "w") as handle:
        handle.write("%s\n%s\n\n" % (title, "=" * len(title)))
        handle.write("Written by model/gen_cases.py.\n\n")
        handle.write(text.strip() + "\n")


# configuration

def memory_rows(memories, fired=None):
    """(memory code, row, 128-bit value) for every row that is not zero. With a set
    of IDs in fired, only the definition rows that hold one of them."""
    rows = []
    for layer in range(am.LAYERS):
        for row, value in enumerate(memories.bins[layer]):
            if value:
                rows.append((am.MEM_BIN0 + layer, row, value))
    for bank in range(am.BANKS):
        for row, value in enumerate(memories.definitions[bank]):
            wanted = fired is None or any(row << 3 | half << 2 | bank in fired for half in (0, 1))
            if value and wanted:
                rows.append((am.MEM_DEF0 + bank, row, value))
    return rows


def split_row(value):
    return [(value >> (32 * word)) & 0xFFFFFFFF for word in range(4)]


def tile_commands(memories):
    commands = []
    for code, row, value in memory_rows(memories):
        for word, data in enumerate(split_row(value)):
            commands.append((code << 10 | row << 2 | word, data))
    return commands


def apb_tile_writes(rows, tile=None):
    """tile None writes every tile at once."""
    select = APB_ALL_TILES if tile is None else tile << 16
    writes = []
    for code, row, value in rows:
        for word, data in enumerate(split_row(value)):
            writes.append((APB_TILE | select | code << 12 | row << 4 | word << 2, data))
    return writes


def apb_constants(table):
    writes = []
    for row in sorted(table):
        for word, data in enumerate(split_row(table[row])):
            writes.append((am.REG_CONSTANTS | row << 4 | word << 2, data))
    return writes


def make_constants(rng, subsector, offset5=0, scale5=32767, wide=False):
    """Six rows: mean, slope, three mixed terms and the constraint x0 - x1 - x4 + x5."""
    rows = {}
    base = subsector * 16
    rows[base + 0] = am.pack_constants([5461] * 6, rng.randrange(-200, 200))
    slope = rng.randrange(1500, 2500)
    rows[base + 1] = am.pack_constants([slope * k for k in (-5, -3, -1, 1, 3, 5)],
                                       rng.randrange(-100, 100))
    for k in (2, 3, 4):
        coefficients = [rng.randrange(-3000, 3001) for _ in range(6)]
        rows[base + k] = am.pack_constants(coefficients, rng.randrange(-2000, 2000))
    if wide:
        # p2 and p3 saturate high and low for most coordinates
        rows[base + 2] = am.pack_constants([32767] * 6, 0)
        rows[base + 3] = am.pack_constants([-32768] * 6, -32768)
    rows[base + 5] = am.pack_constants([scale5, -scale5, 0, 0, -scale5, scale5], offset5)
    return rows


def track_hits(rng, noise=1):
    """Fine coordinates on a straight line through the superstrips."""
    start = rng.randrange(12, 52)
    slope = rng.choice([-1, 0, 1])
    fines = []
    for layer in range(am.LAYERS):
        fine = start + slope * layer + rng.randrange(-noise, noise + 1)
        fines.append(max(0, min(63, fine)))
    return fines


def line_superstrips(rng, rows_taken, low=40, high=980):
    """Six superstrips on a line, each on a home row still free on its layer."""
    while True:
        start = rng.randrange(low, high)
        slope = rng.randrange(-3, 4)
        superstrips = [start + slope * layer for layer in range(am.LAYERS)]
        if any(not 0 <= ss < 1024 for ss in superstrips):
            continue
        if any(am.home_row(ss) in rows_taken[layer] for layer, ss in enumerate(superstrips)):
            continue
        for layer, ss in enumerate(superstrips):
            rows_taken[layer].add(am.home_row(ss))
        return superstrips


def free_superstrip(rng, rows_taken):
    while True:
        ss = rng.randrange(1024)
        if am.home_row(ss) not in rows_taken:
            rows_taken.add(am.home_row(ss))
            return ss


def event_streams(events):
    """events: list of (tag, six lists of (ss, fine))). An empty list gives the
    empty end word."""
    streams = [[] for _ in range(am.LAYERS)]
    for tag, layers in events:
        for layer in range(am.LAYERS):
            hits = layers[layer]
            if not hits:
                streams[layer].append(am.empty_word(tag))
                continue
            for index, (ss, fine) in enumerate(hits):
                streams[layer].append(am.hit_word(ss, fine, tag, last=index == len(hits) - 1))
    return streams


def lanes_from_events(events):
    """events: list of six lists of superstrips (None for an empty word)."""
    lanes = [[] for _ in range(am.LAYERS)]
    for number, layers in enumerate(events):
        parity = number & 1
        for layer in range(am.LAYERS):
            words = layers[layer] or [None]
            for index, ss in enumerate(words):
                last = index == len(words) - 1
                if ss is None:
                    lanes[layer].append(am.lane_word(0, parity, empty=True, last=last))
                else:
                    lanes[layer].append(am.lane_word(ss, parity, last=last))
    return lanes


# case writers

SUMMARY = []


def engine_case(name, writes, streams, threshold=None):
    folder = fresh_folder("engine_" + name)
    writes = list(writes)
    if threshold is not None:
        writes.append((am.REG_THRESHOLD, threshold))
    writes.append((am.REG_CTRL, 1))
    if len(writes) > MAX_ENGINE_WRITES:
        raise SystemExit("engine_%s: %d configuration writes" % (name, len(writes)))

    engine = am.Engine()
    for address, data in writes[:-1]:
        if not engine.apb_write(address, data):
            raise SystemExit("engine_%s: write %06x refused" % (name, address))
    engine.apb_write(*writes[-1])
    events, left = engine.run(streams)
    if left:
        raise SystemExit("engine_%s: %d hit words left" % (name, left))
    for event in events:
        for tile_event in event.tile_events:
            if tile_event.dropped:
                raise SystemExit("engine_%s: a road queue overflows" % name)
    tracks = am.track_words(events)

    write_pairs(folder / "config.hex", writes, 6)
    for layer in range(am.LAYERS):
        write_hex(folder / ("hits%d.hex" % layer), streams[layer], 8)
    write_hex(folder / "tracks.hex", tracks, 32)
    counters = engine.counters
    meta = [len(writes)] + [len(streams[layer]) for layer in range(am.LAYERS)]
    meta += [len(tracks), len(events)]
    meta += [counters[key] for key in ("FIT_DROPS", "HIT_DROPS", "TAG_ERRORS", "TRACKS", "EVENTS")]
    write_hex(folder / "meta.hex", meta, 8)

    SUMMARY.append({
        "case": "engine_" + name,
        "writes": len(writes),
        "hits": sum(len(stream) for stream in streams),
        "tracks": counters["TRACKS"],
        "events": len(events),
        "roads": sum(event.roads for event in events),
        "fits": sum(event.fits for event in events),
        "counters": dict(counters),
    })
    return engine, events


def tile_case(name, memories, lanes, commands=None, allow_drops=False):
    folder = fresh_folder("tile_" + name)
    if commands is None:
        commands = tile_commands(memories)
    tile = am.Tile()
    for address, data in commands:
        tile.cfg_write(address, data)
    events = tile.run(lanes)
    if tile.dropped_roads and not allow_drops:
        raise SystemExit("tile_%s: %d roads dropped" % (name, tile.dropped_roads))

    roads = []
    for event in events:
        for road in event.roads:
            roads.append(am.pack_road(False, event.parity, road.pattern, road.final_mask, road.definition))
        roads.append(am.pack_road(True, event.parity, 0, 0, 0))

    write_pairs(folder / "config.hex", commands, 4)
    for layer in range(am.LAYERS):
        write_hex(folder / ("lanes%d.hex" % layer), lanes[layer], 4)
    write_hex(folder / "roads.hex", roads, 21)
    meta = [len(commands)] + [len(lanes[layer]) for layer in range(am.LAYERS)]
    meta += [len(roads), len(events), tile.dropped_roads]
    write_hex(folder / "meta.hex", meta, 8)

    SUMMARY.append({
        "case": "tile_" + name,
        "writes": len(commands),
        "hits": sum(len(lane) for lane in lanes),
        "roads": len(roads) - len(events),
        "events": len(events),
        "updates": sum(event.updates for event in events),
        "dropped": tile.dropped_roads,
    })
    return tile, events


# engine_nominal

def nominal_bank(rng):
    """Four true patterns on straight lines, two similar groups and fillers that
    hold exactly four hot layers, so that every hot bin has nine IDs and no filler
    can reach five layers."""
    hot_count = 10
    true_count = 4
    rows_taken = [set() for _ in range(am.LAYERS)]
    true_ss = [line_superstrips(rng, rows_taken) for _ in range(true_count)]

    hot = []
    for layer in range(am.LAYERS):
        extra = [free_superstrip(rng, rows_taken[layer]) for _ in range(hot_count - true_count)]
        hot.append([true_ss[j][layer] for j in range(true_count)] + extra)

    class Bin:
        def __init__(self, ss):
            self.ss = ss
            self.members = 0
            self.banks = [0] * am.BANKS

        def fits(self, bank):
            return self.members < am.ROW_ENTRIES and self.banks[bank] < am.MAX_BANK_PER_ROW

        def add(self, bank):
            assert self.fits(bank)
            self.members += 1
            self.banks[bank] += 1

    hot_bins = [[Bin(ss) for ss in hot[layer]] for layer in range(am.LAYERS)]
    cold_bins = [[] for _ in range(am.LAYERS)]

    def cold_bin(layer, bank):
        for item in cold_bins[layer]:
            if item.fits(bank):
                return item
        item = Bin(free_superstrip(rng, rows_taken[layer]))
        cold_bins[layer].append(item)
        return item

    patterns = []

    # similar groups: shared hot bin on three layers, shared cold bin on two
    group_layout = [((0, 1, 2), (3, 4), 8, range(0, 9)), ((2, 3, 4), (0, 1), 9, range(1, 10))]
    for hot_layers, cold_layers, hot_index, layer5_bins in group_layout:
        shared = [None] * 5
        for layer in hot_layers:
            index = hot_index if hot_bins[layer][8].members else 8
            shared[layer] = hot_bins[layer][index]
        for layer in cold_layers:
            item = Bin(free_superstrip(rng, rows_taken[layer]))
            cold_bins[layer].append(item)
            shared[layer] = item
        for member, bin_index in enumerate(layer5_bins):
            bank = len(patterns) % am.BANKS
            for layer in range(5):
                shared[layer].add(bank)
            hot_bins[5][bin_index].add(bank)
            superstrips = [shared[layer].ss for layer in range(5)] + [hot_bins[5][bin_index].ss]
            patterns.append((superstrips, member % 2))

    true_ids = []
    for j in range(true_count):
        bank = len(patterns) % am.BANKS
        for layer in range(am.LAYERS):
            hot_bins[layer][j].add(bank)
        true_ids.append(len(patterns))
        patterns.append((list(true_ss[j]), 0))

    # fillers
    free = sum(item.members for layer in hot_bins for item in layer)
    remaining = hot_count * am.ROW_ENTRIES * am.LAYERS - free
    if remaining % 4:
        raise RuntimeError("hot slots do not divide by four")
    for _filler in range(remaining // 4):
        bank = len(patterns) % am.BANKS
        capacity = []
        for layer in range(am.LAYERS):
            slots = sum(am.ROW_ENTRIES - item.members for item in hot_bins[layer] if item.fits(bank))
            capacity.append((slots, rng.random(), layer))
        capacity.sort(reverse=True)
        chosen = [layer for slots, _key, layer in capacity[:4]]
        if any(slots == 0 for slots, _key, _layer in capacity[:4]):
            raise RuntimeError("filler has no room")
        superstrips = [0] * am.LAYERS
        for layer in range(am.LAYERS):
            if layer in chosen:
                options = [item for item in hot_bins[layer] if item.fits(bank)]
                most = max(am.ROW_ENTRIES - item.members for item in options)
                item = rng.choice([item for item in options if am.ROW_ENTRIES - item.members == most])
            else:
                item = cold_bin(layer, bank)
            item.add(bank)
            superstrips[layer] = item.ss
        patterns.append((superstrips, rng.randrange(2)))

    if any(item.members != am.ROW_ENTRIES for layer in hot_bins for item in layer):
        raise RuntimeError("a hot bin is not full")
    keys = [tuple(superstrips[:5]) for superstrips, _ in patterns[18:]]
    if len(set(keys)) != len(keys):
        raise RuntimeError("two singletons share layers 0 to 4")
    return patterns, true_ids, hot


def gen_engine_nominal():
    for seed in range(100, 200):
        rng = random.Random(seed)
        try:
            patterns, true_ids, hot = nominal_bank(rng)
        except RuntimeError:
            continue
        break
    else:
        raise SystemExit("engine_nominal: no bank found")
    memories = am.load_bank(patterns)
    assert memories.ids == list(range(len(patterns)))
    check = am.Tile()
    check.load(memories)

    # constants and configuration
    constants = {}
    constants.update(make_constants(rng, 0))
    constants.update(make_constants(rng, 1))
    writes = apb_constants(constants)
    # only the true patterns can fire, so the other definition rows stay cleared
    base_rows = memory_rows(memories, set(true_ids))
    writes += apb_tile_writes(base_rows)

    # tile k gives true pattern j the subsector bit (k >> (j % 3)) & 1
    for tile in range(1, am.NUM_TILES):
        tile_patterns = list(patterns)
        for j, pattern in enumerate(true_ids):
            tile_patterns[pattern] = (patterns[pattern][0], (tile >> (j % 3)) & 1)
        tile_memories = am.load_bank(tile_patterns)
        changed = [row for row in memory_rows(tile_memories, set(true_ids)) if row not in base_rows]
        writes += apb_tile_writes(changed, tile)

    # events: two true tracks and six noise hits per layer
    events = []
    tag = 16375
    for _event in range(20):
        pair = rng.sample(range(len(true_ids)), 2)
        while True:
            layers = []
            for layer in range(am.LAYERS):
                track_ss = [patterns[true_ids[j]][0][layer] for j in pair]
                candidates = [ss for ss in hot[layer] if ss not in track_ss]
                layers.append(track_ss + rng.sample(candidates, 6))
            lanes = [[{"ss": ss, "empty": 0, "last": 0} for ss in layer_ss] for layer_ss in layers]
            fired = [road.pattern for road in check.process_event(lanes, 0).roads]
            if sorted(fired) == sorted(true_ids[j] for j in pair):
                break
        hits = []
        fines = [track_hits(rng) for _ in pair]
        for layer in range(am.LAYERS):
            layer_hits = [(layers[layer][0], fines[0][layer]), (layers[layer][1], fines[1][layer])]
            layer_hits += [(ss, rng.randrange(64)) for ss in layers[layer][2:]]
            rng.shuffle(layer_hits)
            hits.append(layer_hits)
        events.append((tag, hits))
        tag = (tag + rng.choice([1, 1, 1, 2, 3])) % am.TAG_MODULO
    engine_case("nominal", writes, event_streams(events), threshold=400)


# engine_fitsat

def gen_engine_fitsat():
    rng = random.Random(7)
    rows_taken = [set() for _ in range(am.LAYERS)]
    patterns = []
    for index in range(8):
        patterns.append((line_superstrips(rng, rows_taken), index % 3))
    memories = am.load_bank(patterns)
    constants = {}
    constants.update(make_constants(rng, 0))
    constants.update(make_constants(rng, 1, wide=True))
    constants.update(make_constants(rng, 2, scale5=32767, offset5=-8000))
    writes = apb_constants(constants) + apb_tile_writes(memory_rows(memories))

    # hit counts per layer that give eight or more combinations
    shapes = [
        [2, 2, 2, 1, 1, 1],
        [8, 1, 1, 1, 1, 1],
        [3, 3, 1, 1, 1, 1],
        [1, 2, 1, 2, 1, 2],
        [2, 2, 2, 2, 1, 0],
        [1, 1, 1, 1, 1, 8],
        [0, 3, 3, 1, 1, 1],
    ]
    events = []
    tag = 500
    for _event in range(4):
        chosen = rng.sample(range(len(patterns)), 4)
        hits = [[] for _ in range(am.LAYERS)]
        for pattern in chosen:
            superstrips = patterns[pattern][0]
            shape = rng.choice(shapes)
            for layer in range(am.LAYERS):
                base = track_hits(rng, noise=2)
                for copy in range(shape[layer]):
                    fine = base[layer] if copy == 0 else rng.randrange(64)
                    hits[layer].append((superstrips[layer], fine))
        for layer in range(am.LAYERS):
            rng.shuffle(hits[layer])
        events.append((tag, hits))
        tag += 1
    engine_case("fitsat", writes, event_streams(events), threshold=0xFFFF)


# engine_roads

def gen_engine_roads():
    """28 patterns in every tile, which share one chained bin on each of layers 0 to 2.
    The first event fires all of them, seven roads per bank, and the second most of
    them, so each bank's road queue fills while the fitter works through the roads.
    Many roads have exactly five layers, so a lost ID loses a track. The third event
    floods layer 0 with hits of the chained bin, whose lookups are slow, so the stop
    bits must hold the ingress.

    The seven layer-3 superstrips share two home rows, four tags on the first and
    three on the second, so both rows overflow into the row after them. The last two
    events make a layer-3 lookup wait in a linked row while the next row is read (see
    below)."""
    rng = random.Random(31)
    rows_taken = [set() for _ in range(am.LAYERS)]
    shared = [free_superstrip(rng, rows_taken[layer]) for layer in range(3)]
    for layer in range(3):
        for offset in range(1, 4):
            rows_taken[layer].add((am.home_row(shared[layer]) + offset) % am.ROWS)
    spread = [[free_superstrip(rng, rows_taken[layer]) for _ in range(count)]
              for layer, count in ((3, 7), (4, 4), (5, 4))]

    # The seven layer-3 superstrips above are replaced by the two shared rows, drawn from
    # a generator of their own. The draws of the main one stay as they were, so the first
    # three events keep their hits. Among them, pattern 26 of event 3000 fires without
    # layer 5, so its layer-0 ID (entry 8 of the chain's third row, bank 2) must arrive.
    row_rng = random.Random(3)
    rows_taken[3] = set()
    layer3 = []
    for tag_count in (4, 3):
        while True:
            home = row_rng.randrange(am.ROWS)
            rows = {home, (home + 1) % am.ROWS}
            if not rows & rows_taken[3]:
                break
        rows_taken[3] |= rows
        layer3 += [tag << 8 | (home ^ tag * 0x55) for tag in range(tag_count)]
    spread[0] = layer3
    patterns = []
    for second in range(4):
        for first in range(7):
            superstrips = shared + [spread[0][first], spread[1][second], spread[2][(2 * first + second) % 4]]
            patterns.append((superstrips, 0))
    memories = am.load_bank(patterns)
    writes = apb_tile_writes(memory_rows(memories))

    events = []
    shared_hits = [[(shared[layer], rng.randrange(64))] for layer in range(3)]
    kept = ([7, 4, 2], [5, 4, 3])
    for tag, counts in zip((3000, 3001), kept):
        hits = list(shared_hits)
        for layer in range(3, 6):
            chosen = rng.sample(spread[layer - 3], counts[layer - 3])
            hits.append([(ss, rng.randrange(64)) for ss in chosen])
        events.append((tag, hits))
    flood = [[(shared[0], rng.randrange(64)) for _ in range(24)]] + [[] for _ in range(5)]
    events.append((3002, flood))

    # Event 3003 sends the chained bins six times on layers 0 to 2 and fires nothing.
    # Its IDs keep every bank busy long after 3004 has entered, which follows at once
    # because its hit-store half was freed with 3002. The banks hold 3004's IDs until
    # they finish 3003, so the eight layer-3 words ahead of superstrip 0, one ID per
    # bank each, fill the layer's crossbar queues. The IDs of superstrip 0 then wait in
    # its linked home row while the lookup reads the next row, and must still leave
    # as fetched. The layer-5 hit fires one pattern of each layer-3 superstrip, on
    # five layers.
    busy = [[(shared[layer], rng.randrange(64)) for _ in range(6)] for layer in range(3)]
    events.append((3003, busy + [[] for _ in range(3)]))
    hits = [[(shared[layer], rng.randrange(64))] for layer in range(3)]
    hits.append([(layer3[first], rng.randrange(64)) for first in (1, 2, 3, 4, 5, 6, 4, 5, 0)])
    hits.append([])
    hits.append([(spread[2][rng.randrange(4)], rng.randrange(64))])
    events.append((3004, hits))
    engine_case("roads", writes, event_streams(events), threshold=0xFFFF)


# engine_alias

def gen_engine_alias():
    rng = random.Random(11)
    # superstrips B and C carry tag 1 and home rows 40 and 41 on layer 2
    tag_bits = 1
    ss_b = tag_bits << 8 | (40 ^ 0x55)
    ss_c = tag_bits << 8 | (41 ^ 0x55)
    assert am.home_row(ss_b) == 40 and am.home_row(ss_c) == 41
    rows_taken = [set() for _ in range(am.LAYERS)]
    rows_taken[2].update({40, 41, 42, 43})

    patterns = []
    # twelve patterns in bin B, so the last three spill into row 41; those that no
    # event fits share their superstrips on layers 3 to 5 to save rows
    shared = [None, None, None] + [free_superstrip(rng, rows_taken[layer]) for layer in (3, 4, 5)]
    for index in range(12):
        superstrips = line_superstrips(rng, rows_taken)
        superstrips[2] = ss_b
        if index not in (3, 10, 11):
            superstrips[3:] = shared[3:]
        patterns.append((superstrips, 0))
    # two patterns in bin C
    for _index in range(2):
        superstrips = line_superstrips(rng, rows_taken)
        superstrips[2] = ss_c
        patterns.append((superstrips, 0))
    memories = am.load_bank(patterns)
    tile = am.Tile()
    tile.load(memories)
    assert memories.ids == list(range(len(patterns)))
    assert 10 in tile.lookup(2, ss_c) and 12 in tile.lookup(2, ss_c)

    constants = make_constants(rng, 0)
    writes = apb_constants(constants) + apb_tile_writes(memory_rows(memories))

    false_pattern = 10
    true_pattern = 12
    b_pattern = 3
    events = []
    tag = 2000
    plans = [
        ("alias", [false_pattern], [true_pattern]),
        ("alias", [false_pattern], []),
        ("clean", [], [true_pattern]),
        ("alias", [false_pattern, 11], [true_pattern]),
        ("reverse", [], [b_pattern]),
        ("clean", [], []),
    ]
    for kind, false_roads, true_roads in plans:
        hits = [[] for _ in range(am.LAYERS)]
        for pattern in true_roads:
            superstrips = patterns[pattern][0]
            fines = track_hits(rng)
            for layer in range(am.LAYERS):
                hits[layer].append((superstrips[layer], fines[layer]))
        for pattern in false_roads:
            superstrips = patterns[pattern][0]
            fines = track_hits(rng)
            for layer in (0, 1, 3, 4):
                hits[layer].append((superstrips[layer], fines[layer]))
            if not any(ss == ss_c for ss, _fine in hits[2]):
                hits[2].append((ss_c, rng.randrange(64)))
        if kind == "reverse":
            # a hit on B gives the patterns of bin C a false layer-2 bit
            superstrips = patterns[13][0]
            for layer in (0, 1, 3, 4):
                hits[layer].append((superstrips[layer], rng.randrange(64)))
        for layer in range(am.LAYERS):
            rng.shuffle(hits[layer])
        events.append((tag, hits))
        tag += 1
    engine, _events = engine_case("alias", writes, event_streams(events), threshold=2000)
    assert engine.counters["FIT_DROPS"] > 0


# engine_late

def gen_engine_late():
    rng = random.Random(13)
    rows_taken = [set() for _ in range(am.LAYERS)]
    patterns = [(line_superstrips(rng, rows_taken), 0) for _ in range(6)]
    memories = am.load_bank(patterns)
    tile = am.Tile()
    tile.load(memories)
    constants = make_constants(rng, 0)
    writes = apb_constants(constants) + apb_tile_writes(memory_rows(memories))

    def quiet_superstrip(layer):
        while True:
            ss = rng.randrange(1024)
            if not tile.lookup(layer, ss) and am.home_row(ss) not in rows_taken[layer]:
                return ss

    events = []
    tag = 300
    for number in range(6):
        pattern = number % len(patterns)
        superstrips = patterns[pattern][0]
        fines = track_hits(rng)
        late_layer = number % am.LAYERS
        hits = [[] for _ in range(am.LAYERS)]
        for layer in range(am.LAYERS):
            if layer != late_layer:
                hits[layer].append((superstrips[layer], fines[layer]))
            else:
                # a poor early hit in the road's superstrip, then noise, then the good hit last
                if number % 2:
                    hits[layer].append((superstrips[layer], (fines[layer] + 32) % 64))
                for _noise in range(20):
                    hits[layer].append((quiet_superstrip(layer), rng.randrange(64)))
                hits[layer].append((superstrips[layer], fines[layer]))
        events.append((tag, hits))
        tag += 2

    # Lone roads. Tile 5 alone also holds 36 patterns that share one layer-5
    # superstrip, so its bin fills a chain of four rows. An event with one pattern of
    # the last row on layers 0 to 3 and that superstrip on layer 5 fires the road only
    # after the whole chain is looked up, when the fitter has started the event and
    # the other tiles' last words have left the merge, so the road crosses an empty
    # merge. Two empty events ahead of it let the fitter finish the events before.
    chain_ss = free_superstrip(rng, rows_taken[5])
    for offset in (1, 2, 3):
        rows_taken[5].add((am.home_row(chain_ss) + offset) % 256)
    chain = [([free_superstrip(rng, rows_taken[layer]) for layer in range(5)] + [chain_ss], 0)
             for _ in range(36)]
    combined = am.load_bank(patterns + chain)
    assert combined.ids[:len(patterns)] == memories.ids
    old_rows = {(code, row): value for code, row, value in memory_rows(memories)}
    new_rows = {(code, row): value for code, row, value in memory_rows(combined)}
    lone = (35, 31)
    # Tile 5 takes the chain rows of layer 5 and only the rows that the lone patterns
    # need on the other layers, to keep the configuration short.
    wanted = set()
    for member in lone:
        pattern = combined.ids[len(patterns) + member]
        wanted.add((am.MEM_DEF0 + (pattern & 3), pattern >> 3))
        for layer in range(4):
            wanted.add((am.MEM_BIN0 + layer, am.home_row(chain[member][0][layer])))
    changed = [(code, row, new_rows.get((code, row), 0)) for code, row in sorted(set(old_rows) | set(new_rows))
               if old_rows.get((code, row), 0) != new_rows.get((code, row), 0)
               and (code == am.MEM_BIN0 + 5 or (code, row) in wanted)]
    writes += apb_tile_writes(changed, tile=5)
    for member in lone:
        for _empty in range(2):
            events.append((tag, [[] for _ in range(am.LAYERS)]))
            tag += 2
        superstrips = chain[member][0]
        hits = [[(superstrips[layer], rng.randrange(64))] for layer in range(4)] + [[], [(chain_ss, rng.randrange(64))]]
        events.append((tag, hits))
        tag += 2
    engine_case("late", writes, event_streams(events), threshold=0)


# engine_burst

def gen_engine_burst():
    rng = random.Random(17)
    rows_taken = [set() for _ in range(am.LAYERS)]
    patterns = [(line_superstrips(rng, rows_taken), 0) for _ in range(6)]
    memories = am.load_bank(patterns)
    tile = am.Tile()
    tile.load(memories)
    constants = make_constants(rng, 0)
    writes = apb_constants(constants) + apb_tile_writes(memory_rows(memories))

    def quiet_superstrips(layer, count, avoid):
        chosen = []
        while len(chosen) < count:
            ss = rng.randrange(1024)
            if ss in avoid or ss in chosen or tile.lookup(layer, ss):
                continue
            chosen.append(ss)
        return chosen

    events = []
    tag = 9000

    # 40 hits on layer 1 of one event, two tracks among them
    hits = [[] for _ in range(am.LAYERS)]
    for pattern in (0, 1):
        superstrips = patterns[pattern][0]
        fines = track_hits(rng)
        for layer in range(am.LAYERS):
            hits[layer].append((superstrips[layer], fines[layer]))
    used = {patterns[p][0][1] for p in range(len(patterns))}
    for ss in quiet_superstrips(1, 38, used):
        hits[1].append((ss, rng.randrange(64)))
    rng.shuffle(hits[1])
    events.append((tag, hits))
    tag += 1

    # layer 4 beyond the hit-store capacity: 131 superstrips, one of them with 10 hits
    hits = [[] for _ in range(am.LAYERS)]
    for pattern in (2, 3, 4):
        superstrips = patterns[pattern][0]
        fines = track_hits(rng)
        for layer in range(am.LAYERS):
            if layer != 4:
                hits[layer].append((superstrips[layer], fines[layer]))
    used = {patterns[p][0][4] for p in range(len(patterns))}
    fillers = quiet_superstrips(4, 127, used)
    layer4 = []
    layer4.append((patterns[2][0][4], 20))
    for copy in range(9):
        layer4.append((patterns[2][0][4], 21 + copy))
    layer4 += [(ss, rng.randrange(64)) for ss in fillers[:60]]
    layer4.append((patterns[3][0][4], 30))
    layer4 += [(ss, rng.randrange(64)) for ss in fillers[60:]]
    # pattern 4's superstrip comes after 128 are stored, so it is dropped
    layer4.append((patterns[4][0][4], 31))
    layer4.append((patterns[3][0][4], 33))
    hits[4] = layer4
    events.append((tag, hits))
    tag += 1

    # ordinary events after the burst
    for pattern in (5, 0):
        hits = [[] for _ in range(am.LAYERS)]
        superstrips = patterns[pattern][0]
        fines = track_hits(rng)
        for layer in range(am.LAYERS):
            hits[layer].append((superstrips[layer], fines[layer]))
        events.append((tag, hits))
        tag += 1
    engine, _events = engine_case("burst", writes, event_streams(events), threshold=0xFFFF)
    assert engine.counters["HIT_DROPS"] == 4


# engine_tags

def gen_engine_tags():
    rng = random.Random(19)
    rows_taken = [set() for _ in range(am.LAYERS)]
    patterns = [(line_superstrips(rng, rows_taken), 0) for _ in range(4)]
    memories = am.load_bank(patterns)
    constants = make_constants(rng, 0)
    writes = apb_constants(constants) + apb_tile_writes(memory_rows(memories))

    def track(pattern):
        superstrips = patterns[pattern][0]
        fines = track_hits(rng)
        return [[(superstrips[layer], fines[layer])] for layer in range(am.LAYERS)]

    def noisy(pattern, extra):
        layers = track(pattern)
        for layer in range(am.LAYERS):
            for _index in range(extra):
                layers[layer].append((rng.randrange(1024), rng.randrange(64)))
            rng.shuffle(layers[layer])
        return layers

    tags = [16380, 16382, 16383, 2, 3, 7, 8, 20]
    plan = {tag: noisy(index % 4, 2) for index, tag in enumerate(tags)}
    plan[7] = [[] for _ in range(am.LAYERS)]
    streams = [[] for _ in range(am.LAYERS)]
    for index, tag in enumerate(tags):
        for layer in range(am.LAYERS):
            # layer 3 starts one event ahead
            if layer == 3 and index == 0:
                continue
            hits = plan[tag][layer]
            words = [am.hit_word(ss, fine, tag, last=position == len(hits) - 1)
                     for position, (ss, fine) in enumerate(hits)] or [am.empty_word(tag)]
            # layer 1 loses its last word in event 2 and layer 5 carries an event that no other layer has
            if layer == 1 and tag == 2:
                words = words[:-1]
            streams[layer].extend(words)
            if layer == 5 and tag == 3:
                streams[layer].extend([am.hit_word(rng.randrange(1024), 1, 5),
                                       am.hit_word(rng.randrange(1024), 2, 5, last=True)])
    engine, _events = engine_case("tags", writes, streams, threshold=0xFFFF)
    assert engine.counters["TAG_ERRORS"] > 0


# engine_refire

def gen_engine_refire():
    """One event on four patterns in every tile, of which only pattern 3 (bank 3) is
    hit, on layers 0 to 4. Layer k sends k words of empty bins ahead of its pattern
    word, so the five updates of the road lie far enough apart that each reads the
    word its predecessor wrote, and the last update of the bank fires the road."""
    rng = random.Random(43)
    rows_taken = [set() for _ in range(am.LAYERS)]
    patterns = [(line_superstrips(rng, rows_taken), 0) for _ in range(4)]
    memories = am.load_bank(patterns)
    writes = apb_tile_writes(memory_rows(memories))

    superstrips = patterns[3][0]
    fines = track_hits(rng)
    hits = []
    for layer in range(am.LAYERS - 1):
        words = [(free_superstrip(rng, rows_taken[layer]), rng.randrange(64)) for _ in range(layer)]
        hits.append(words + [(superstrips[layer], fines[layer])])
    hits.append([])
    engine, events = engine_case("refire", writes, event_streams([(4000, hits)]), threshold=0xFFFF)
    assert engine.counters["TRACKS"] > 0


# engine_threshold

def gen_engine_threshold():
    rng = random.Random(23)
    rows_taken = [set() for _ in range(am.LAYERS)]
    patterns = [(line_superstrips(rng, rows_taken), index % 2) for index in range(8)]
    memories = am.load_bank(patterns)
    constants = {}
    constants.update(make_constants(rng, 0, offset5=100))
    constants.update(make_constants(rng, 1, offset5=-100, wide=True))
    writes = apb_constants(constants) + apb_tile_writes(memory_rows(memories))
    threshold = 40
    table = [constants.get(row, 0) for row in range(am.ROWS)]

    def chi2_of(pattern, fines):
        superstrips, subsector = patterns[pattern]
        rows = [table[subsector * 16 + k] for k in range(am.LAYERS)]
        coordinates = [superstrips[layer] << 6 | fines[layer] for layer in range(am.LAYERS)]
        return am.fit_combination(rows, coordinates)

    def tuned(pattern, target):
        for _attempt in range(20000):
            fines = [rng.randrange(8, 56) for _ in range(am.LAYERS)]
            if chi2_of(pattern, fines)[1] == target:
                return fines
        raise SystemExit("engine_threshold: chi2 %d not reached" % target)

    def single(pattern, fines):
        superstrips = patterns[pattern][0]
        return [[(superstrips[layer], fines[layer])] for layer in range(am.LAYERS)]

    events = []
    tag = 4000
    for pattern, target in ((0, threshold), (1, threshold + 1), (2, threshold - 1), (3, threshold),
                            (4, threshold + 1), (5, threshold // 2)):
        events.append((tag, single(pattern, tuned(pattern, target))))
        tag += 1

    # two combinations: the second at the threshold beats the first one above it
    pattern = 6
    first = tuned(pattern, threshold + 1)
    second = list(first)
    while True:
        second[0] = rng.randrange(8, 56)
        if chi2_of(pattern, second)[1] == threshold:
            break
    layers = single(pattern, first)
    layers[0].append((patterns[pattern][0][0], second[0]))
    events.append((tag, layers))
    tag += 1

    # two combinations with equal chi2 and different parameters: the first wins
    pattern = 7
    for _attempt in range(100000):
        first = tuned(pattern, threshold - 2)
        second = list(first)
        second[1] = rng.randrange(8, 56)
        result_first = chi2_of(pattern, first)
        result_second = chi2_of(pattern, second)
        if result_second[1] == result_first[1] and result_second[0][:5] != result_first[0][:5]:
            break
    else:
        raise SystemExit("engine_threshold: no tie found")
    layers = single(pattern, first)
    layers[1].append((patterns[pattern][0][1], second[1]))
    events.append((tag, layers))
    tag += 1

    # two roads in one event, one each side of the threshold
    layers = single(0, tuned(0, threshold))
    for layer, hits in enumerate(single(1, tuned(1, threshold + 1))):
        layers[layer] += hits
    events.append((tag, layers))
    engine_case("threshold", writes, event_streams(events), threshold=threshold)


# tile cases

def gen_tile_basic():
    rng = random.Random(31)
    patterns = []
    # a few shared superstrips so that some bins overflow into other home rows
    pools = [[rng.randrange(1024) for _ in range(6)] for _ in range(am.LAYERS)]
    while len(patterns) < 48:
        superstrips = [rng.choice(pools[layer]) if rng.random() < 0.5 else rng.randrange(1024)
                       for layer in range(am.LAYERS)]
        candidate = patterns + [(superstrips, rng.randrange(16))]
        try:
            am.load_bank(candidate)
        except am.LoaderError:
            continue
        patterns = candidate
    memories = am.load_bank(patterns)
    events = []
    for number in range(8):
        chosen = rng.sample(range(len(patterns)), 3)
        layers = []
        for layer in range(am.LAYERS):
            words = []
            for pattern in chosen:
                if rng.random() < 0.8:
                    words.append(patterns[pattern][0][layer])
            words += [rng.randrange(1024) for _ in range(rng.randrange(3))]
            if rng.random() < 0.15:
                words.insert(rng.randrange(len(words) + 1), None)
            layers.append(words)
        if number == 5:
            layers = [[] for _ in range(am.LAYERS)]
        events.append(layers)
    tile_case("basic", memories, lanes_from_events(events))


def gen_tile_stress():
    rng = random.Random(37)
    # 144 patterns, 16 bins of nine per layer, each bin 3 + 2 + 2 + 2 over the banks
    count = 144
    rows_taken = [set() for _ in range(am.LAYERS)]
    superstrips = [[0] * am.LAYERS for _ in range(count)]
    for layer in range(am.LAYERS):
        pools = [list(range(bank, count, am.BANKS)) for bank in range(am.BANKS)]
        for pool in pools:
            rng.shuffle(pool)
        for index in range(16):
            ss = free_superstrip(rng, rows_taken[layer])
            for bank in range(am.BANKS):
                take = 3 if bank == index % am.BANKS else 2
                for _copy in range(take):
                    superstrips[pools[bank].pop()][layer] = ss
    patterns = [(superstrips[index], index % 16) for index in range(count)]
    memories = am.load_bank(patterns)
    assert memories.ids == list(range(count))
    tile = am.Tile()
    tile.load(memories)
    bins = [sorted({superstrips[index][layer] for index in range(count)}) for layer in range(am.LAYERS)]

    events = []
    while len(events) < 6:
        layers = []
        for layer in range(am.LAYERS):
            chosen = rng.sample(bins[layer], 4)
            layers.append([chosen[index % 4] for index in range(24)])
        lanes = [[{"ss": ss, "empty": 0, "last": 0} for ss in words] for words in layers]
        result = tile.process_event(lanes, 0)
        per_bank = [sum(1 for road in result.roads if road.pattern % 4 == bank) for bank in range(4)]
        if max(per_bank) <= am.ROAD_QUEUE and not result.dropped:
            events.append(layers)
    tile_case("stress", memories, lanes_from_events(events))


def gen_tile_forward():
    rng = random.Random(41)
    shared = [rng.randrange(1024) for _ in range(5)]
    patterns = []
    # nine patterns of bitmap word 0 sharing layers 0 to 4
    rows_taken = [{am.home_row(ss)} for ss in shared] + [set()]
    for _member in range(9):
        patterns.append((shared + [free_superstrip(rng, rows_taken[5])], 0))
    # a second group with its own layer-5 superstrip shared too
    shared_b = [free_superstrip(rng, rows_taken[layer]) for layer in range(5)]
    last_b = free_superstrip(rng, rows_taken[5])
    for _member in range(9):
        patterns.append((shared_b + [last_b], 1))
    # Two chains of 32 single patterns for the burst event below. The members of a
    # chain share five layers, so each of those bins fills four rows, and differ on
    # layer 4 (chain 0) or layer 3 (chain 1).
    chain_rows = [set(rows) for rows in rows_taken]
    for layer in range(4):
        chain_rows[layer] |= {am.home_row(shared[layer]), am.home_row(shared_b[layer])}
    chain_rows[5] |= {am.home_row(patterns[index][0][5]) for index in range(18)}
    chains = []
    for own_layer in (4, 3):
        common = {}
        for layer in [number for number in range(am.LAYERS) if number != own_layer]:
            common[layer] = free_superstrip(rng, chain_rows[layer])
            for offset in (1, 2, 3):
                chain_rows[layer].add((am.home_row(common[layer]) + offset) % 256)
        members = []
        for _member in range(32):
            superstrips = [common[layer] if layer in common else free_superstrip(rng, chain_rows[layer])
                           for layer in range(am.LAYERS)]
            members.append((superstrips, 2))
        chains.append(members)
        patterns += members
    memories = am.load_bank(patterns)
    assert memories.ids[:9] == list(range(9))
    layer5 = [patterns[index][0][5] for index in range(9)]

    events = []
    masks = [0b111111, 0b011111, 0b101111, 0b001111, 0b111110, 0b111111]
    for number, mask in enumerate(masks):
        layers = []
        for layer in range(am.LAYERS):
            words = []
            if mask >> layer & 1:
                if layer < 5:
                    words += [shared[layer]] * (1 + number % 3) + [shared_b[layer]]
                else:
                    words += rng.sample(layer5, 3 + number) + [last_b]
            layers.append(words)
        events.append(layers)

    # Burst: the first words set four bits of all 64 chain patterns (256 updates) while
    # layers 4 and 5 send quiet words, then one chain word on each of them fires 16
    # roads in every bank within about 20 cycles. The port takes one road a cycle, so
    # the road queues fill past half while roads still fire and leave in the same
    # cycles.
    tile = am.Tile()
    tile.load(memories)
    quiet = {4: [], 5: []}
    for layer in quiet:
        while len(quiet[layer]) < 24:
            ss = rng.randrange(1024)
            if not tile.lookup(layer, ss) and ss not in quiet[layer]:
                quiet[layer].append(ss)
    layers = [[chains[0][0][0][layer], chains[1][0][0][layer]] for layer in range(3)]
    layers.append([chains[0][0][0][3]])
    layers.append(quiet[4] + [chains[1][0][0][4]])
    layers.append([chains[1][0][0][5]] + quiet[5][:19] + [chains[0][0][0][5]])
    events.append(layers)
    events.append([[] for _ in range(am.LAYERS)])
    tile_case("forward", memories, lanes_from_events(events))


def gen_tile_queue():
    rng = random.Random(43)
    count = 80
    rows_taken = [set() for _ in range(am.LAYERS)]
    hot = [[free_superstrip(rng, rows_taken[layer]) for _ in range(7)] for layer in range(4)]
    patterns = []
    for index in range(count):
        superstrips = [0] * am.LAYERS
        for layer in range(4):
            superstrips[layer] = hot[layer][(index // 4 + layer) % 7] if index % 4 == 0 else \
                hot[layer][(index + 2 * layer) % 7]
        superstrips[4] = free_superstrip(rng, rows_taken[4])
        superstrips[5] = free_superstrip(rng, rows_taken[5])
        patterns.append((superstrips, 0))
    memories = am.load_bank(patterns)
    assert memories.ids == list(range(count))
    tile = am.Tile()
    tile.load(memories)

    quiet = []
    while len(quiet) < 250:
        ss = rng.randrange(1024)
        if not tile.lookup(5, ss) and ss not in quiet:
            quiet.append(ss)

    bank0 = list(range(0, count, 4))
    bank1 = [1, 5, 9, 13, 17]
    # event 0: layers 0 to 3 light every bin and layer 4 completes five bank-1
    # patterns at once; layer 5 first sends quiet words, then completes the twenty
    # bank-0 patterns one word at a time
    event0 = [list(hot[layer]) for layer in range(4)]
    event0.append([patterns[pattern][0][4] for pattern in bank1])
    event0.append(quiet + [patterns[pattern][0][5] for pattern in bank0])
    # event 1: twelve bank-0 roads and four of bank 1, which wait behind event 0
    event1 = [list(hot[layer]) for layer in range(4)] + [[]]
    event1.append([patterns[pattern][0][5] for pattern in bank0[:12]] +
                  [patterns[pattern][0][5] for pattern in bank1[:4]])
    # event 2: no roads
    event2 = [[] for _ in range(am.LAYERS)]
    tile_case("queue", memories, lanes_from_events([event0, event1, event2]), allow_drops=True)
    write_note(CASES / "tile_queue", "tile_queue",
               """
Event 0 fires five roads in bank 1 and then twenty in bank 0, and event 1 fires
twelve in bank 0 and four in bank 1. The expected roads and the dropped-road count
hold only when ``road_ready`` stays low from reset until every lane word of event 0
has been sent and 400 more cycles have passed.

Layer 4 completes the bank-1 roads with its first words, so they fill the road
output stages before any bank-0 road fires. Layer 5 sends 250 superstrips without
patterns ahead of the 20 words that complete the bank-0 patterns, so layers 0 to 3
have set their bits by then and the bank-0 roads fire in the order of the layer-5
words. The bank-0 queue keeps the first 16 and drops four. This holds for any
output stage that takes at most five roads out of the queues while the port is
held. Event 1 fires while the bank-0 queue is still full of event 0, which stalls
the bank and drops nothing.
""")


def gen_tile_similar():
    rng = random.Random(47)
    rows_taken = [set() for _ in range(am.LAYERS)]
    groups = []
    patterns = []
    for _group in range(4):
        shared = [free_superstrip(rng, rows_taken[layer]) for layer in range(5)]
        members = []
        for _member in range(9):
            members.append(len(patterns))
            patterns.append((shared + [free_superstrip(rng, rows_taken[5])], rng.randrange(4)))
        groups.append(members)
    # singles between the groups in the input order
    for _single in range(5):
        patterns.append(([free_superstrip(rng, rows_taken[layer]) for layer in range(am.LAYERS)], 0))
    memories = am.load_bank(patterns)
    third_banks = []
    for members in groups:
        banks = [memories.ids[index] % 4 for index in members]
        third_banks.append(max(range(4), key=banks.count))
    assert len(set(third_banks)) == 4

    events = []
    for number in range(6):
        layers = [[] for _ in range(am.LAYERS)]
        for group_number, members in enumerate(groups):
            if (number + group_number) % 3 == 0:
                for layer in range(5):
                    layers[layer].append(patterns[members[0]][0][layer])
                for member in rng.sample(members, 3):
                    layers[5].append(patterns[member][0][5])
            elif (number + group_number) % 3 == 1:
                for layer in (0, 1, 2, 3):
                    layers[layer].append(patterns[members[0]][0][layer])
                for member in rng.sample(members, 2):
                    layers[5].append(patterns[member][0][5])
        for layer in range(am.LAYERS):
            rng.shuffle(layers[layer])
        events.append(layers)
    tile_case("similar", memories, lanes_from_events(events))


def gen_tile_chains():
    rng = random.Random(53)
    # Each cluster fills four linked rows on every layer with one bin of each tag: the
    # tag-0 superstrip finds its IDs in the home row and the tag-3 one in the fourth.
    clusters = 6
    rows_taken = [set() for _ in range(am.LAYERS)]
    groups = []
    patterns = []
    for _cluster in range(clusters):
        homes = []
        for layer in range(am.LAYERS):
            while True:
                home = rng.randrange(256)
                rows = {(home + offset) % 256 for offset in range(4)}
                if not rows & rows_taken[layer]:
                    rows_taken[layer] |= rows
                    homes.append(home)
                    break
        for tag in range(4):
            superstrips = [tag << 8 | (homes[layer] ^ tag * 0x55) for layer in range(am.LAYERS)]
            groups.append((tag, superstrips))
            for member in range(am.ROW_ENTRIES):
                patterns.append((superstrips, member))
    memories = am.load_bank(patterns)
    tile = am.Tile()
    tile.load(memories)

    quiet = [[] for _ in range(am.LAYERS)]
    for layer in range(am.LAYERS):
        while len(quiet[layer]) < 16:
            ss = rng.randrange(1024)
            if not tile.lookup(layer, ss) and ss not in quiet[layer]:
                quiet[layer].append(ss)

    # Mostly groups of the last row, so that every lookup follows three links before
    # its IDs. Each group misses one layer, so every road needs all five lookups whole.
    weights = [1, 2, 2, 6]
    events = []
    while len(events) < 48:
        chosen = []
        size = rng.randrange(1, 7)
        while len(chosen) < size:
            group = rng.randrange(len(groups))
            if group not in chosen and rng.randrange(6) < weights[groups[group][0]]:
                chosen.append(group)
        layers = [[] for _ in range(am.LAYERS)]
        for group in chosen:
            missing = rng.randrange(am.LAYERS)
            for layer in range(am.LAYERS):
                if layer != missing:
                    layers[layer].append(groups[group][1][layer])
        for layer in range(am.LAYERS):
            layers[layer] += rng.sample(quiet[layer], rng.randrange(3))
            rng.shuffle(layers[layer])
        lanes = [[{"ss": ss, "empty": 0, "last": 0} for ss in words] for words in layers]
        result = tile.process_event(lanes, 0)
        per_bank = [sum(1 for road in result.roads if road.pattern % 4 == bank) for bank in range(4)]
        if max(per_bank) <= am.ROAD_QUEUE and not result.dropped:
            events.append(layers)
    tile_case("chains", memories, lanes_from_events(events))
    write_note(CASES / "tile_chains", "tile_chains",
               """
Six clusters fill four linked rows on every layer, one row for each tag, so a superstrip
of tag 3 follows three links before it finds its nine IDs. Most events send groups of
tag 3, and every group misses one layer, so each of its roads needs the whole chain on
the other five.

The chains run reads random rows of all ten memories while the events run. A read of a
bin table that meets a lookup in the middle of a chain must not change what the lookup
finds, and every read must return the configured row.
""")


def gen_tile_roads():
    rng = random.Random(59)
    # Two sets of 36 patterns, one sharing a chain of four rows on layer 4 and the other
    # on layer 5, with their own superstrips on every other layer.
    rows_taken = [set() for _ in range(am.LAYERS)]
    chains = {}
    for layer in (4, 5):
        while True:
            ss = rng.randrange(1024)
            rows = {(am.home_row(ss) + offset) % 256 for offset in range(4)}
            if not rows & rows_taken[layer]:
                rows_taken[layer] |= rows
                chains[layer] = ss
                break
    patterns = []
    for layer in (4, 5):
        for _member in range(36):
            superstrips = [chains[layer] if number == layer else free_superstrip(rng, rows_taken[number])
                           for number in range(am.LAYERS)]
            patterns.append((superstrips, rng.randrange(16)))
    memories = am.load_bank(patterns)
    assert memories.ids == list(range(len(patterns)))
    tile = am.Tile()
    tile.load(memories)

    quiet = [[] for _ in range(am.LAYERS)]
    for layer in (4, 5):
        while len(quiet[layer]) < 40:
            ss = rng.randrange(1024)
            if not tile.lookup(layer, ss) and ss not in quiet[layer]:
                quiet[layer].append(ss)

    # Each event readies eight patterns of one bank in each set on layers 0 to 3, and
    # then the two chains complete all sixteen within a few cycles. Four events in a row
    # use one bank.
    events = []
    for number in range(32):
        bank = number // 4 % am.BANKS
        layers = [[] for _ in range(am.LAYERS)]
        for first in (0, 36):
            for pattern in rng.sample(range(first + bank, first + 36, am.BANKS), 8):
                for layer in range(4):
                    layers[layer].append(patterns[pattern][0][layer])
        for layer in range(4):
            rng.shuffle(layers[layer])
        for layer in (4, 5):
            layers[layer] = rng.sample(quiet[layer], rng.randrange(4, 28)) + [chains[layer]]
        events.append(layers)
    tile_case("roads", memories, lanes_from_events(events))
    write_note(CASES / "tile_roads", "tile_roads",
               """
Two sets of 36 patterns share a chain of four rows, one on layer 4 and one on layer 5,
and have superstrips of their own on every other layer. Each event sends the layer 0
to 3 superstrips of eight patterns of one bank from each set and then the two chain
superstrips, which complete all sixteen roads in a short burst.

The roads run plays the case eight times, with the port ready in about one cycle of
six (the fitter's pace) and in three of four by turns. The bank's road queue then
passes through every depth while roads still fire into it and leave it in the same
cycles.
""")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    gen_engine_nominal()
    gen_engine_fitsat()
    gen_engine_alias()
    gen_engine_late()
    gen_engine_burst()
    gen_engine_tags()
    gen_engine_threshold()
    gen_engine_roads()
    gen_engine_refire()
    gen_tile_basic()
    gen_tile_stress()
    gen_tile_forward()
    gen_tile_queue()
    gen_tile_similar()
    gen_tile_chains()
    gen_tile_roads()
    for item in SUMMARY:
        fields = " ".join("%s=%s" % (key, value) for key, value in item.items() if key != "case")
        print("%-18s %s" % (item["case"], fields))


if __name__ == "__main__":
    main()
