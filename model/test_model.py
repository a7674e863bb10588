"""Hand-worked checks of the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import am_model as am  # noqa: E402


def constants_rows(coefficients, offsets):
    return [am.pack_constants(coefficients[k], offsets[k]) for k in range(am.LAYERS)]


# arithmetic

def test_arithmetic(wrong=False):
    coefficients = [
        [2, 0, 0, 0, 0, 0],             # v0 = floor((-65536 + 2 * 32768) / 65536) = 0
        [0, -1, 0, 0, 0, 0],            # v1 = floor(-1 / 65536) = -1, not 0
        [32767] * 6,                    # v2 = floor(32767 * 164839 / 65536) = 82418, saturates
        [-32768] * 6,                   # v3 = -32768 - 164839 / 2, saturates
        [0, 0, 0, 0, 3, 0],             # v4 = floor((7 * 65536 + 3 * 1000) / 65536) = 7
        [0, 0, 0, 0, 0, 5],             # t = 100 + 0
    ]
    offsets = [-1, 0, 0, -32768, 7, 100]
    coordinates = [32768, 0 if wrong else 1, 65535, 65535, 1000, 0]
    values, chi2 = am.fit_combination(constants_rows(coefficients, offsets), coordinates)
    assert values == [0, -1, 32767, -32768, 7, 100]
    assert chi2 == 39                   # floor(100 * 100 / 256)


def test_chi2_saturation(wrong=False):
    coefficients = [[0] * 6 for _ in range(6)]
    offsets = [0, 0, 0, 0, 0, -4095 if wrong else -4096]
    _values, chi2 = am.fit_combination(constants_rows(coefficients, offsets), [0] * 6)
    assert chi2 == 65535                # 4096^2 / 256 = 65536 saturates; 4095 gives 65504


def test_combinations(wrong=False):
    counts = [2, 0, 3, 1, 1, 2 if not wrong else 1]
    result = am.combinations(counts)
    assert len(result) == 8
    assert result[:3] == [[0, 0, 0, 0, 0, 0], [1, 0, 0, 0, 0, 0], [0, 0, 1, 0, 0, 0]]
    assert result[7] == [1, 0, 0, 0, 0, 1]


# hash

def test_hash(wrong=False):
    # ss 0x3A5: tag 3, home row 0xA5 ^ 0xFF = 0x5A
    ss = 0x3A4 if wrong else 0x3A5
    assert am.superstrip_tag(ss) == 3
    assert am.home_row(ss) == 0x5A
    # ss 0x1C3: tag 1, home row 0xC3 ^ 0x55 = 0x96
    assert am.home_row(0x1C3) == 0x96
    # tag 0 leaves the low byte alone
    assert am.home_row(0x0FF) == 0xFF


# loader

def bank_with_shared_layer5(sharers):
    """13 singleton patterns, which take IDs 0 to 12; the given ones share one
    superstrip on layer 5."""
    patterns = []
    for index in range(13):
        superstrips = [100 + index, 200 + index, 300 + index, 400 + index, 500 + index, 600 + index]
        if index in sharers:
            superstrips[5] = 700
        patterns.append((superstrips, 0))
    return patterns


def test_loader_refuses_four_of_one_bank(wrong=False):
    sharers = (0, 4, 8) if wrong else (0, 4, 8, 12)
    try:
        am.load_bank(bank_with_shared_layer5(sharers))
    except am.LoaderError as error:
        assert "4 IDs of bank 0" in str(error)
    else:
        raise AssertionError("the loader took four IDs of bank 0 in one row")


def test_loader_accepts_three_of_one_bank(wrong=False):
    sharers = (0, 4, 8, 12) if wrong else (0, 4, 8)
    memories = am.load_bank(bank_with_shared_layer5(sharers))
    tile = am.Tile()
    tile.load(memories)
    assert tile.lookup(5, 700) == [0, 4, 8]


def test_loader_groups_similar_patterns(wrong=False):
    # a singleton first, then nine patterns that differ only on layer 5
    patterns = [([1, 2, 3, 4, 5, 6], 0)]
    for member in range(9):
        patterns.append(([10, 20, 30, 40, 50 if not (wrong and member == 4) else 51, 60 + member], 1))
    memories = am.load_bank(patterns)
    assert memories.ids == [9, 0, 1, 2, 3, 4, 5, 6, 7, 8]


# tile

def alias_bank(tag_of_c):
    """Ten patterns in bin B (tag 1, home row 40) on layer 2, so the tenth spills
    into row 41, the home row of superstrip C."""
    ss_b = 1 << 8 | (40 ^ 0x55)
    ss_c = tag_of_c << 8 | (41 ^ (0x55 * tag_of_c))
    patterns = []
    for index in range(10):
        patterns.append(([100 + index, 200 + index, ss_b, 400 + index, 500 + index, 600 + index], 0))
    return patterns, ss_b, ss_c


def test_false_match_on_shared_row(wrong=False):
    patterns, _ss_b, ss_c = alias_bank(2 if wrong else 1)
    assert am.home_row(ss_c) == 41
    tile = am.Tile()
    tile.load(am.load_bank(patterns))
    assert tile.lookup(2, ss_c) == [9]
    # superstrip 0x283 has home row 41 too, but tag 2
    assert am.home_row(0x283) == 41 and tile.lookup(2, 0x283) == []

    # pattern 9 has true hits on layers 0, 1, 3 and 4 and a hit on C
    words = [[{"ss": patterns[9][0][layer], "empty": 0, "last": 1}] for layer in range(am.LAYERS)]
    words[2] = [{"ss": ss_c, "empty": 0, "last": 1}]
    words[5] = [{"ss": 0, "empty": 1, "last": 1}]
    event = tile.process_event(words, 0)
    assert [(road.pattern, road.final_mask) for road in event.roads] == [(9, 0b011111)]

    # the fitter finds no hit in B on layer 2 and drops the road
    store = am.HitStoreHalf()
    for layer in (0, 1, 3, 4):
        store.store(layer, patterns[9][0][layer], 32)
    store.store(2, ss_c, 32)
    result = am.fit_road([0] * am.ROWS, store, event.roads[0].definition, 0xFFFF, 0, 0, 9)
    assert result.dropped


def main():
    # As a script, every check also runs on its wrong input, and must fail there.
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
            normal = "pass"
        except Exception as error:
            normal = "FAIL (%s: %s)" % (type(error).__name__, error)
            failures += 1
        try:
            test(wrong=True)
            wrong = "PASSED, the check is blind"
            failures += 1
        except Exception as error:
            wrong = "fails as it must (%s)" % type(error).__name__
        print("%-40s %-10s wrong input: %s" % (test.__name__, normal, wrong))
    print("%d problems" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
