"""Sinuvel-AM reference model: pattern loader, tile and engine."""

from collections import OrderedDict

LAYERS = 6
BANKS = 4
PATTERNS = 2048
NUM_TILES = 8
ROWS = 256
ROW_ENTRIES = 9
MAX_BANK_PER_ROW = 3
MAX_CHAIN_ROWS = 4
MAX_LINK = 127
ROAD_QUEUE = 16
TAG_MODULO = 1 << 14
HITSTORE_SUPERSTRIPS = 128
HITSTORE_HITS = 8
MAX_COMBINATIONS = 8

# tile memory codes
MEM_BIN0 = 0
MEM_DEF0 = 6
MEM_CLEAR = 14
MEM_STATUS = 15

# engine registers
REG_CTRL = 0x000000
REG_THRESHOLD = 0x000004
REG_STATUS = 0x000008
REG_FIT_DROPS = 0x00000C
REG_HIT_DROPS = 0x000010
REG_TAG_ERRORS = 0x000014
REG_TRACKS = 0x000018
REG_EVENTS = 0x00001C
REG_CONSTANTS = 0x001000


class LoaderError(Exception):
    """A pattern bank that breaks a loader rule."""


class ModelError(Exception):
    """Input outside what the specification defines."""


# field helpers

def popcount(value):
    return bin(value).count("1")


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-0x8000, min(0x7FFF, value))


def superstrip_tag(ss):
    return (ss >> 8) & 3


def home_row(ss):
    tag = superstrip_tag(ss)
    return (ss & 0xFF) ^ (tag * 0x55)


def tag_older(a, b):
    """True when tag a is older than tag b."""
    return 1 <= (b - a) % TAG_MODULO <= 8191


def hit_word(ss, fine, tag, empty=False, last=False):
    return (ss & 0x3FF) | (fine & 0x3F) << 10 | (tag & 0x3FFF) << 16 | int(empty) << 30 | int(last) << 31


def empty_word(tag):
    return hit_word(0, 0, tag, empty=True, last=True)


def hit_fields(word):
    return {
        "ss": word & 0x3FF,
        "fine": (word >> 10) & 0x3F,
        "tag": (word >> 16) & 0x3FFF,
        "empty": (word >> 30) & 1,
        "last": (word >> 31) & 1,
    }


def lane_word(ss, parity, empty=False, last=False):
    return 1 << 13 | int(last) << 12 | int(empty) << 11 | (parity & 1) << 10 | (ss & 0x3FF)


def lane_fields(word):
    return {
        "ss": word & 0x3FF,
        "parity": (word >> 10) & 1,
        "empty": (word >> 11) & 1,
        "last": (word >> 12) & 1,
        "valid": (word >> 13) & 1,
    }


def pack_definition(superstrips, subsector):
    word = 0
    for layer, ss in enumerate(superstrips):
        word |= (ss & 0x3FF) << (10 * layer)
    return word | (subsector & 0xF) << 60


def unpack_definition(word):
    superstrips = [(word >> (10 * layer)) & 0x3FF for layer in range(LAYERS)]
    return superstrips, (word >> 60) & 0xF


def pack_bin_row(entries, link):
    """entries: list of (pattern ID, tag)."""
    word = 0
    for index, (pattern, tag) in enumerate(entries):
        word |= ((tag & 3) << 11 | (pattern & 0x7FF)) << (13 * index)
    return word | (link & 0x7F) << 117 | len(entries) << 124


def unpack_bin_row(word):
    count = (word >> 124) & 0xF
    if count > ROW_ENTRIES:
        raise ModelError("bin row count %d is above nine" % count)
    entries = []
    for index in range(count):
        entry = (word >> (13 * index)) & 0x1FFF
        entries.append((entry & 0x7FF, entry >> 11))
    return entries, (word >> 117) & 0x7F


def pack_constants(coefficients, offset):
    word = 0
    for layer, value in enumerate(coefficients):
        word |= (value & 0xFFFF) << (16 * layer)
    return word | (offset & 0xFFFF) << 96


def pack_track(params, chi2, tag, tile, pattern, missing):
    word = 0
    for index, value in enumerate(params):
        word |= (value & 0xFFFF) << (16 * index)
    word |= (chi2 & 0xFFFF) << 80
    word |= (tag & 0x3FFF) << 96
    word |= (tile & 7) << 110
    word |= (pattern & 0x7FF) << 113
    word |= (missing & 7) << 124
    return word


def end_of_event_word(tag):
    return 1 << 127 | 7 << 124 | (tag & 0x3FFF) << 96


def pack_road(last, parity, pattern, mask, definition):
    return int(last) << 83 | (parity & 1) << 82 | (pattern & 0x7FF) << 71 | (mask & 0x3F) << 65 | definition


# pattern loader

class PatternMemories:
    """IDs and memory images that the loader builds for one tile."""

    def __init__(self):
        self.ids = []
        self.bins = [[0] * ROWS for _ in range(LAYERS)]
        self.definitions = [[0] * ROWS for _ in range(BANKS)]


def assign_ids(patterns):
    """Group patterns by their superstrips on layers 0 to 4, larger groups first
    (ties in order of first appearance), and number the members consecutively."""
    groups = OrderedDict()
    for index, (superstrips, _subsector) in enumerate(patterns):
        groups.setdefault(tuple(superstrips[:5]), []).append(index)
    ordered = sorted(groups.values(), key=len, reverse=True)
    ids = [0] * len(patterns)
    next_id = 0
    for members in ordered:
        for index in members:
            ids[index] = next_id
            next_id += 1
    return ids


def build_bin_table(layer, entries):
    """entries: list of (superstrip, pattern ID). Returns 256 row words."""
    bins = {}
    for ss, pattern in entries:
        bins.setdefault(ss, []).append(pattern)
    slots = [[] for _ in range(ROWS)]
    links = [0] * ROWS

    # bins in order of home row, then tag
    for ss in sorted(bins, key=lambda value: (home_row(value), superstrip_tag(value))):
        tag = superstrip_tag(ss)
        for pattern in sorted(bins[ss]):
            row = home_row(ss)
            while len(slots[row]) == ROW_ENTRIES:
                if links[row]:
                    row = (row + links[row]) % ROWS
                    continue
                for offset in range(1, MAX_LINK + 1):
                    if len(slots[(row + offset) % ROWS]) < ROW_ENTRIES:
                        break
                else:
                    raise LoaderError(
                        "layer %d: no free row within 127 rows after row %d for superstrip %d"
                        % (layer, row, ss))
                links[row] = offset
                row = (row + offset) % ROWS
            slots[row].append((pattern, tag))

    # bank rule
    for row in range(ROWS):
        for bank in range(BANKS):
            members = [pattern for pattern, _tag in slots[row] if pattern % BANKS == bank]
            if len(members) > MAX_BANK_PER_ROW:
                raise LoaderError(
                    "layer %d: row %d holds %d IDs of bank %d (IDs %s), at most three are allowed"
                    % (layer, row, len(members), bank, ", ".join(str(m) for m in members)))

    # chain length
    for ss in bins:
        row = home_row(ss)
        length = 1
        while links[row]:
            row = (row + links[row]) % ROWS
            length += 1
        if length > MAX_CHAIN_ROWS:
            raise LoaderError(
                "layer %d: the chain of superstrip %d is %d rows long, at most four are allowed"
                % (layer, ss, length))

    return [pack_bin_row(slots[row], links[row]) for row in range(ROWS)]


def load_bank(patterns):
    """patterns: list of (six superstrips, subsector). Returns PatternMemories."""
    if len(patterns) > PATTERNS:
        raise LoaderError("bank holds %d patterns, a tile takes %d" % (len(patterns), PATTERNS))
    for index, (superstrips, subsector) in enumerate(patterns):
        if len(superstrips) != LAYERS:
            raise LoaderError("pattern %d has %d superstrips" % (index, len(superstrips)))
        if any(not 0 <= ss < 1024 for ss in superstrips):
            raise LoaderError("pattern %d has a superstrip outside 0 to 1023" % index)
        if not 0 <= subsector < 16:
            raise LoaderError("pattern %d has subsector %d" % (index, subsector))

    memories = PatternMemories()
    memories.ids = assign_ids(patterns)
    for layer in range(LAYERS):
        entries = [(superstrips[layer], memories.ids[index])
                   for index, (superstrips, _subsector) in enumerate(patterns)]
        memories.bins[layer] = build_bin_table(layer, entries)
    for index, (superstrips, subsector) in enumerate(patterns):
        pattern = memories.ids[index]
        bank = pattern & 3
        row = pattern >> 3
        half = (pattern >> 2) & 1
        memories.definitions[bank][row] |= pack_definition(superstrips, subsector) << (64 * half)
    return memories


# tile

class Road:
    def __init__(self, pattern, port_mask, final_mask, definition, order):
        self.pattern = pattern
        self.port_mask = port_mask
        self.final_mask = final_mask
        self.definition = definition
        self.order = order


class TileEvent:
    def __init__(self, parity):
        self.parity = parity
        self.roads = []
        self.dropped = []
        self.updates = 0
        self.bank_updates = [0] * BANKS


class Tile:
    """One pattern tile, seen at its ports."""

    def __init__(self):
        self.bins = [[0] * ROWS for _ in range(LAYERS)]
        self.definitions = [[0] * ROWS for _ in range(BANKS)]
        self.staging = 0
        self.dropped_roads = 0
        self.roads_sent = 0

    def load(self, memories):
        self.bins = [list(table) for table in memories.bins]
        self.definitions = [list(table) for table in memories.definitions]

    def memory(self, code):
        if MEM_BIN0 <= code < MEM_BIN0 + LAYERS:
            return self.bins[code - MEM_BIN0]
        if MEM_DEF0 <= code < MEM_DEF0 + BANKS:
            return self.definitions[code - MEM_DEF0]
        return None

    def cfg_write(self, address, data):
        code = (address >> 10) & 0xF
        row = (address >> 2) & 0xFF
        word = address & 3
        if code == MEM_CLEAR:
            self.clear()
            return
        table = self.memory(code)
        if table is None:
            return
        if word < 3:
            mask = 0xFFFFFFFF << (32 * word)
            self.staging = (self.staging & ~mask) | (data & 0xFFFFFFFF) << (32 * word)
        else:
            table[row] = (data & 0xFFFFFFFF) << 96 | self.staging

    def cfg_read(self, address):
        code = (address >> 10) & 0xF
        row = (address >> 2) & 0xFF
        word = address & 3
        if code == MEM_STATUS:
            if row == 0:
                return min(self.dropped_roads, 0xFFFFFFFF)
            if row == 1:
                return self.roads_sent & 0xFFFFFFFF
            return 0
        table = self.memory(code)
        if table is None:
            return 0
        return (table[row] >> (32 * word)) & 0xFFFFFFFF

    def clear(self):
        self.bins = [[0] * ROWS for _ in range(LAYERS)]
        self.definitions = [[0] * ROWS for _ in range(BANKS)]

    def lookup(self, layer, ss):
        """IDs that the bin lookup emits for one superstrip, in row and entry order."""
        tag = superstrip_tag(ss)
        row = home_row(ss)
        found = []
        for _step in range(ROWS + 1):
            entries, link = unpack_bin_row(self.bins[layer][row])
            found.extend(pattern for pattern, entry_tag in entries if entry_tag == tag)
            if link == 0:
                return found
            row = (row + link) % ROWS
        raise ModelError("layer %d: the chain from superstrip %d loops" % (layer, ss))

    def definition(self, pattern):
        half = (pattern >> 2) & 1
        return (self.definitions[pattern & 3][pattern >> 3] >> (64 * half)) & ((1 << 64) - 1)

    def process_event(self, words, parity):
        """words: per layer, the lane fields of this event (dicts with ss, empty, last).

        Updates are applied word by word with the layers interleaved. The final
        masks and the set of fired roads do not depend on that order. Which roads a
        full queue drops does, and the order matches the hardware only where the
        case makes the firing order unique (see tile_queue)."""
        event = TileEvent(parity)
        lookups = []
        for layer in range(LAYERS):
            per_word = []
            for fields in words[layer]:
                per_word.append([] if fields["empty"] else self.lookup(layer, fields["ss"]))
            lookups.append(per_word)

        masks = {}
        fired = []
        depth = max((len(per_word) for per_word in lookups), default=0)
        for index in range(depth):
            for layer in range(LAYERS):
                if index >= len(lookups[layer]):
                    continue
                for pattern in lookups[layer][index]:
                    event.updates += 1
                    event.bank_updates[pattern & 3] += 1
                    before = masks.get(pattern, 0)
                    after = before | 1 << layer
                    masks[pattern] = after
                    if popcount(before) < 5 <= popcount(after):
                        fired.append((pattern, after))

        per_bank = [0] * BANKS
        for order, (pattern, port_mask) in enumerate(fired):
            road = Road(pattern, port_mask, masks[pattern], self.definition(pattern), order)
            bank = pattern & 3
            if per_bank[bank] < ROAD_QUEUE:
                event.roads.append(road)
                per_bank[bank] += 1
            else:
                event.dropped.append(road)
        event.roads.sort(key=lambda item: item.pattern)
        self.dropped_roads += len(event.dropped)
        self.roads_sent += len(event.roads)
        return event

    def run(self, lanes):
        """lanes: six lists of 14-bit lane words. Returns the list of TileEvent."""
        events = []
        position = [0] * LAYERS
        while all(position[layer] < len(lanes[layer]) for layer in range(LAYERS)):
            parity = len(events) & 1
            words = []
            for layer in range(LAYERS):
                event_words = []
                while True:
                    if position[layer] >= len(lanes[layer]):
                        raise ModelError("layer %d ends inside event %d" % (layer, len(events)))
                    fields = lane_fields(lanes[layer][position[layer]])
                    position[layer] += 1
                    if not fields["valid"]:
                        raise ModelError("layer %d: lane word without valid" % layer)
                    if fields["parity"] != parity:
                        raise ModelError("layer %d: event %d has parity %d"
                                         % (layer, len(events), fields["parity"]))
                    event_words.append(fields)
                    if fields["last"]:
                        break
                words.append(event_words)
            events.append(self.process_event(words, parity))
        if any(position[layer] != len(lanes[layer]) for layer in range(LAYERS)):
            raise ModelError("lane words left after the last complete event")
        return events


# fitter arithmetic

def fit_combination(rows, coordinates):
    """rows: six constants rows (128-bit), coordinates: six 16-bit values.
    Returns (v_0 .. v_5, chi2)."""
    values = []
    for k in range(LAYERS):
        row = rows[k]
        offset = signed16(row >> 96)
        accumulator = offset * (1 << 16)
        for layer in range(LAYERS):
            accumulator += signed16(row >> (16 * layer)) * coordinates[layer]
        if not -(1 << 35) <= accumulator < (1 << 35):
            raise ModelError("accumulator leaves 36 bits")
        values.append(saturate16(accumulator >> 16))
    term = values[5]
    chi2 = min((term * term) >> 8, 0xFFFF)
    return values, chi2


def combinations(counts):
    """Index vectors in counting order with layer 0 the fastest, first eight."""
    ranges = [max(count, 1) for count in counts]
    result = []
    index = [0] * LAYERS
    while len(result) < MAX_COMBINATIONS:
        result.append(list(index))
        layer = 0
        while layer < LAYERS:
            index[layer] += 1
            if index[layer] < ranges[layer]:
                break
            index[layer] = 0
            layer += 1
        if layer == LAYERS:
            break
    return result


class HitStoreHalf:
    def __init__(self):
        self.layers = [OrderedDict() for _ in range(LAYERS)]
        self.drops = 0

    def store(self, layer, ss, fine):
        superstrips = self.layers[layer]
        if ss in superstrips:
            if len(superstrips[ss]) >= HITSTORE_HITS:
                self.drops += 1
                return
            superstrips[ss].append(fine)
        elif len(superstrips) >= HITSTORE_SUPERSTRIPS:
            self.drops += 1
        else:
            superstrips[ss] = [fine]

    def hits(self, layer, ss):
        return self.layers[layer].get(ss, [])


class FitResult:
    def __init__(self):
        self.dropped = False
        self.fits = 0
        self.track = None
        self.chi2 = None
        self.missing = None


def fit_road(constants, store, definition, threshold, tag, tile, pattern):
    superstrips, subsector = unpack_definition(definition)
    hits = [store.hits(layer, superstrips[layer]) for layer in range(LAYERS)]
    counts = [len(layer_hits) for layer_hits in hits]
    result = FitResult()
    present = sum(1 for count in counts if count > 0)
    if present < 5:
        result.dropped = True
        return result
    missing = counts.index(0) if present == 5 else 6
    rows = [constants[subsector * 16 + k] for k in range(LAYERS)]
    best = None
    for index in combinations(counts):
        coordinates = []
        for layer in range(LAYERS):
            fine = hits[layer][index[layer]] if counts[layer] else 0x20
            coordinates.append(superstrips[layer] << 6 | fine)
        values, chi2 = fit_combination(rows, coordinates)
        result.fits += 1
        if best is None or chi2 < best[1]:
            best = (values, chi2)
    result.chi2 = best[1]
    result.missing = missing
    if best[1] <= threshold:
        result.track = pack_track(best[0][:5], best[1], tag, tile, pattern, missing)
    return result


# engine

class EngineEvent:
    def __init__(self, tag, words):
        self.tag = tag
        self.words = words
        self.tracks = []
        self.roads = 0
        self.fit_drops = 0
        self.hit_drops = 0
        self.fits = 0
        self.tile_events = []


class Engine:
    """The engine seen at its ports: configuration writes in, hit words in, track
    words and counters out."""

    def __init__(self, tiles=NUM_TILES):
        self.tiles = [Tile() for _ in range(tiles)]
        self.constants = [0] * ROWS
        self.constants_staging = 0
        self.threshold = 0xFFFF
        self.enable = 0
        self.counters = {"FIT_DROPS": 0, "HIT_DROPS": 0, "TAG_ERRORS": 0, "TRACKS": 0, "EVENTS": 0}
        self.config_writes = 0

    def apb_write(self, address, data):
        """Returns True when the write is accepted, False for an error response."""
        self.config_writes += 1
        address &= 0xFFFFFC
        data &= 0xFFFFFFFF
        if address >> 23:
            if self.enable:
                return False
            targets = range(len(self.tiles)) if (address >> 22) & 1 else [(address >> 16) & 7]
            command = ((address >> 12) & 0xF) << 10 | ((address >> 4) & 0xFF) << 2 | (address >> 2) & 3
            for tile in targets:
                if tile < len(self.tiles):
                    self.tiles[tile].cfg_write(command, data)
            return True
        if address >> 16:
            return False
        if address == REG_CTRL:
            self.enable = data & 1
            if data & 2:
                for tile in self.tiles:
                    tile.clear()
                self.constants = [0] * ROWS
            return True
        if address == REG_THRESHOLD:
            if self.enable:
                return False
            self.threshold = data & 0xFFFF
            return True
        if REG_CONSTANTS <= address < REG_CONSTANTS + 0x1000:
            if self.enable:
                return False
            row = (address >> 4) & 0xFF
            word = (address >> 2) & 3
            if word < 3:
                mask = 0xFFFFFFFF << (32 * word)
                self.constants_staging = (self.constants_staging & ~mask) | data << (32 * word)
            else:
                self.constants[row] = data << 96 | self.constants_staging
            return True
        return False

    def ingress(self, streams):
        """Splits the six hit streams into events as the ingress admits them.
        Returns (list of (tag, words per layer), words left over)."""
        position = [0] * LAYERS
        events = []
        while True:
            if any(position[layer] >= len(streams[layer]) for layer in range(LAYERS)):
                break

            # tag realignment
            stalled = False
            while True:
                tags = [hit_fields(streams[layer][position[layer]])["tag"] for layer in range(LAYERS)]
                newest = [tag for tag in tags if not any(tag_older(tag, other) for other in tags)]
                if not newest:
                    raise ModelError("waiting tags %s have no newest" % tags)
                newest = newest[0]
                if all(tag == newest for tag in tags):
                    break
                for layer in range(LAYERS):
                    if tag_older(tags[layer], newest):
                        position[layer] += 1
                        self.counters["TAG_ERRORS"] += 1
                if any(position[layer] >= len(streams[layer]) for layer in range(LAYERS)):
                    stalled = True
                    break
            if stalled:
                break

            words = []
            for layer in range(LAYERS):
                event_words = []
                while True:
                    if position[layer] >= len(streams[layer]):
                        raise ModelError("layer %d ends inside the event of tag %d" % (layer, newest))
                    word = streams[layer][position[layer]]
                    fields = hit_fields(word)
                    if fields["tag"] != newest:
                        event_words.append(empty_word(newest))
                        self.counters["TAG_ERRORS"] += 1
                        break
                    event_words.append(word)
                    position[layer] += 1
                    if fields["last"]:
                        break
                words.append(event_words)
            events.append((newest, words))
        left = sum(len(streams[layer]) - position[layer] for layer in range(LAYERS))
        return events, left

    def run(self, streams):
        """streams: six lists of 32-bit hit words. Returns (list of EngineEvent,
        words left in the streams)."""
        admitted, left = self.ingress(streams)
        results = []
        for number, (tag, words) in enumerate(admitted):
            event = EngineEvent(tag, words)
            parity = number & 1

            # hit store
            store = HitStoreHalf()
            for layer in range(LAYERS):
                for word in words[layer]:
                    fields = hit_fields(word)
                    if not fields["empty"]:
                        store.store(layer, fields["ss"], fields["fine"])
            event.hit_drops = store.drops

            # tiles
            lanes = [[{"ss": hit_fields(word)["ss"], "empty": hit_fields(word)["empty"],
                       "last": hit_fields(word)["last"]} for word in words[layer]]
                     for layer in range(LAYERS)]
            for tile_number, tile in enumerate(self.tiles):
                tile_event = tile.process_event(lanes, parity)
                event.tile_events.append(tile_event)

                # fitter
                for road in tile_event.roads:
                    event.roads += 1
                    result = fit_road(self.constants, store, road.definition, self.threshold,
                                      tag, tile_number, road.pattern)
                    event.fits += result.fits
                    if result.dropped:
                        event.fit_drops += 1
                    elif result.track is not None:
                        event.tracks.append(result.track)

            # order inside an event is free, so tracks go out sorted by tile and pattern
            event.tracks.sort(key=lambda track: ((track >> 110) & 7, (track >> 113) & 0x7FF))
            self.counters["FIT_DROPS"] += event.fit_drops
            self.counters["HIT_DROPS"] += event.hit_drops
            self.counters["TRACKS"] += len(event.tracks)
            self.counters["EVENTS"] += 1
            results.append(event)
        return results, left


def track_words(events):
    words = []
    for event in events:
        words.extend(event.tracks)
        words.append(end_of_event_word(event.tag))
    return words
