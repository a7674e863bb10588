#!/usr/bin/env python3
"""Writes the case folders under verif/cases/ with the reference model."""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import am_model as am  # noqa: E402
import gen_cases as gen  # noqa: E402

gen.CASES = ROOT / "verif" / "cases"


def write_note(name, text):
    with open(gen.CASES / name / "README.rst", "w") as handle:
        handle.write("%s\n%s\n\n" % (name, "=" * len(name)))
        handle.write("Written by verif/survivor_cases.py.\n\n")
        handle.write(text.strip() + "\n")


def load_ids(patterns, layers):
    """Memory images for patterns whose IDs we pick ourselves: (ID, six superstrips,
    subsector). The bin tables follow the loader's rules, on the given layers only."""
    memories = am.PatternMemories()
    memories.ids = [pattern for pattern, _superstrips, _subsector in patterns]
    for layer in layers:
        entries = [(superstrips[layer], pattern) for pattern, superstrips, _subsector in patterns]
        memories.bins[layer] = am.build_bin_table(layer, entries)
    for pattern, superstrips, subsector in patterns:
        half = (pattern >> 2) & 1
        memories.definitions[pattern & 3][pattern >> 3] |= am.pack_definition(superstrips, subsector) << (64 * half)
    return memories


# engine_queue_full

def gen_engine_queue_full():
    rng = random.Random(67)

    # bins of three bank-2 and three bank-3 IDs on layers 0 to 4
    bank2 = list(range(2, 64, 4))
    bank3 = list(range(3, 64, 4))
    rows_taken = [set() for _ in range(am.LAYERS)]
    superstrips = {pattern: [0] * am.LAYERS for pattern in bank2 + bank3}
    bins = [[] for _ in range(5)]
    for layer in range(5):
        order2 = bank2[layer:] + bank2[:layer]
        order3 = bank3[layer:] + bank3[:layer]
        for first in range(0, 16, 3):
            ss = gen.free_superstrip(rng, rows_taken[layer])
            bins[layer].append(ss)
            for pattern in order2[first:first + 3] + order3[first:first + 3]:
                superstrips[pattern][layer] = ss
    for pattern in superstrips:
        superstrips[pattern][5] = rng.randrange(1024)
    memories = load_ids([(pattern, superstrips[pattern], 0) for pattern in sorted(superstrips)], range(5))
    writes = gen.apb_tile_writes(gen.memory_rows(memories))

    # two events, each with every bin once on layers 0 to 4
    events = []
    for tag in (600, 601):
        hits = [[(ss, rng.randrange(64)) for ss in bins[layer]] for layer in range(5)] + [[]]
        for layer in range(5):
            rng.shuffle(hits[layer])
        events.append((tag, hits))
    engine, results = gen.engine_case("queue_full", writes, gen.event_streams(events), threshold=0xFFFF)
    for event in results:
        assert all(tile_event.bank_updates == [0, 0, 80, 80] for tile_event in event.tile_events)
    assert engine.counters["TRACKS"] == 2 * 32 * am.NUM_TILES
    write_note("engine_queue_full", """
Every tile holds sixteen patterns in bank 2 and sixteen in bank 3, and none in banks
0 and 1. On layers 0 to 4 the patterns share bins of three IDs of each bank, and
layer 5 has no bins. Both events send every bin once, so each event fires all 32
patterns on exactly five layers. That is sixteen roads in each of the two banks of
every tile, and each road needs all five of its IDs. The constants stay cleared, so
every track has zero parameters and a chi-square of zero.

Five layers feed each bank, which takes one ID a cycle, so the crossbar queues fill
in both events, and the lookups must keep every ID they cannot push. The fitter
takes the 256 roads of event 600 at its own pace of about one in six cycles, so a
tile's road queues are still nearly full of them while event 601 is looked up. Each
bank must then hold its updates until its queue has room, and may never fire a road
of event 601 into a full queue.

Run it with ``+test=alias +case=../../verif/cases/engine_queue_full``. It kills the
mutants that let bank 2 of tile 3 update without room in its road queue and that let
the layer-0 lookup of tile 0 drop a bank-3 ID at a full crossbar queue.
""")


# tile_long_link

def gen_tile_long_link():
    rng = random.Random(61)
    rows_taken = [set() for _ in range(am.LAYERS)]

    # full bins of tag 0 in rows 0 to 15 of layer 3
    patterns = []
    for row in range(16):
        rows_taken[3].add(row)
        superstrips = [row if layer == 3 else gen.free_superstrip(rng, rows_taken[layer])
                       for layer in range(am.LAYERS)]
        for member in range(am.ROW_ENTRIES):
            patterns.append((superstrips, member))

    # twelve IDs of tag 1 at home row 255
    long_ss = 1 << 8 | (255 ^ 0x55)
    rows_taken[3].add(255)
    first = len(patterns)
    for _member in range(12):
        superstrips = [long_ss if layer == 3 else gen.free_superstrip(rng, rows_taken[layer])
                       for layer in range(am.LAYERS)]
        patterns.append((superstrips, rng.randrange(16)))

    memories = am.load_bank(patterns)
    assert memories.ids == list(range(len(patterns)))
    tile = am.Tile()
    tile.load(memories)
    assert (memories.bins[3][255] >> 117) & 0x7F == 17
    assert tile.lookup(3, long_ss) == list(range(first, first + 12))

    def words(members, layers):
        return [[patterns[first + member][0][layer] for member in members] if layer in layers else []
                for layer in range(am.LAYERS)]

    # roads on five layers, then all six with a full bin besides
    events = [words([9, 10, 11, 0, 1, 2], range(5)), words(range(3, 12), range(1, 6))]
    events.append([[] for _ in range(am.LAYERS)])
    event = words(range(12), range(am.LAYERS))
    for layer in range(am.LAYERS):
        event[layer].append(patterns[0][0][layer])
        rng.shuffle(event[layer])
    events.append(event)
    gen.tile_case("long_link", memories, gen.lanes_from_events(events))
    write_note("tile_long_link", """
Layer 3 holds sixteen full bins of tag 0 in rows 0 to 15 and a bin of tag 1 with
twelve IDs at home row 255. The loader places row 255 last, so its first nine IDs fill
that row and the other three go to the first free row after it, which is row 16. The
link of row 255 is therefore 17, with bit 4 set. Every link in tests/cases is 1.

Events 0 and 1 send the superstrips of the tag-1 patterns on five layers only, so each
of their roads needs its layer-3 ID. Three of those IDs lie in row 16 and are found
only when the whole link is added to the row. Event 3 sends every pattern of the bin
and one full bin of rows 0 to 15 on all six layers.

Run it with ``+test=basic +case=../../verif/cases/tile_long_link``. It kills the
mutant that holds bit 4 of layer 3's link register at 0.
""")


# tile_first_grant

def gen_tile_first_grant():
    rng = random.Random(71)
    rounds = 26
    prefill = 8
    last = rounds - 1

    # bank-1 slots (layer, round) of fifteen roads, then P and Q
    roads = ["road%d" % k for k in range(15)]
    slots = {}
    for k, name in enumerate(roads):
        for layer in range(5):
            slots[(layer, prefill + k)] = name
    for layer in range(1, 5):
        slots[(layer, last - 2)] = "Q"
        slots[(layer, last - 1)] = "P"
    slots[(0, last)] = "P"
    slots[(5, last)] = "Q"

    # fillers in the other slots, four layers each at most
    fillers = []
    for number in range(rounds):
        for layer in range(am.LAYERS):
            if (layer, number) in slots:
                continue
            if not fillers or len(fillers[-1]) == 4 or layer in fillers[-1]:
                fillers.append(set())
            fillers[-1].add(layer)
            slots[(layer, number)] = "filler%d" % (len(fillers) - 1)

    # IDs and superstrips, bank-0 roads sharing the bins of the first rounds
    names = roads + ["P", "Q"] + ["filler%d" % index for index in range(len(fillers))]
    ids = {name: 1 + 4 * index for index, name in enumerate(names)}
    ids.update({"B%d" % number: 4 * number for number in range(prefill)})
    rows_taken = [set() for _ in range(am.LAYERS)]
    sent = {slot: gen.free_superstrip(rng, rows_taken[slot[0]]) for slot in sorted(slots)}
    superstrips = {name: [None] * am.LAYERS for name in ids}
    for (layer, number), name in slots.items():
        superstrips[name][layer] = sent[(layer, number)]
        if number < prefill:
            superstrips["B%d" % number][layer] = sent[(layer, number)]
    for values in superstrips.values():
        for layer in range(am.LAYERS):
            if values[layer] is None:
                values[layer] = gen.free_superstrip(rng, rows_taken[layer])
    patterns = [(ids[name], superstrips[name], rng.randrange(16)) for name in sorted(ids, key=ids.get)]
    memories = load_ids(patterns, range(am.LAYERS))

    event = [[sent[(layer, number)] for number in range(rounds)] for layer in range(am.LAYERS)]
    events = [event, [[] for _ in range(am.LAYERS)]]
    _tile, results = gen.tile_case("first_grant", memories, gen.lanes_from_events(events), allow_drops=True)
    assert [road.pattern for road in results[0].dropped] == [ids["Q"]]
    assert ids["P"] in [road.pattern for road in results[0].roads]
    write_note("tile_first_grant", """
Event 0 sends 26 words on every layer, and each word finds exactly one ID of bank 1.
The six lanes run in step, so bank 1 takes its IDs by turns from layer 0 to layer 5,
one round after another, and starts with layer 0 after reset. The first eight rounds
also fire one road each in bank 0. The road port is held until 400 cycles after the
event, and these bank-0 roads fill the output stages before bank 1 fires.

Rounds 8 to 22 fire fifteen roads in bank 1. In the last round, the layer-0 word
completes pattern P (ID 61) and the layer-5 word completes pattern Q (ID 65). P
fires first and takes the last place in the road queue, and Q is dropped. An arbiter
that started with another layer after reset would take layer 0 last in every round,
and would drop P in place of Q.

Run it with ``+test=queue +case=../../verif/cases/tile_first_grant``. It kills the
mutant that inverts bit 0 of the reset value of bank 1's round-robin pointer.
""")


def main():
    gen.CASES.mkdir(parents=True, exist_ok=True)
    gen_engine_queue_full()
    gen_tile_long_link()
    gen_tile_first_grant()
    for item in gen.SUMMARY:
        fields = " ".join("%s=%s" % (key, value) for key, value in item.items() if key != "case")
        print("%-22s %s" % (item["case"], fields))


if __name__ == "__main__":
    main()
