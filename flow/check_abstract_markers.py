"""Where the top's markers of one rule lie: on the supply pins of a black box inside the tile.

The tile's register files are black boxes: the kit gives them a LEF and no layout. The
tile's power vias onto their M4 supply pins take the pins' 0.096 um height. Sign-off of
the tile draws a black box's pins and passes; sign-off of the engine draws the pins only
of its own black boxes, so the same vias stand alone in the tile's GDS there. This script
takes the engine's marker list and shows, marker by marker, whether each one lies on a
register file's supply pin, placed through the tile and the engine. It fails when a
marker of the rule lies elsewhere, or when an input can't be read.

Usage: check_abstract_markers.py --violations V.txt --engine-def E.def --tile-def T.def
       --lef BOX.lef --macro BOX --block am_tile [--rule M4.W.3]
"""

import argparse
import re
import sys


def components(path, master):
    """(x, y, orientation) in um of each placed instance of master, and the die's size."""
    places, units, die = [], None, None
    with open(path) as source:
        for line in source:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match.group(1))
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = [int(value) for value in match.groups()]
            elif match := re.match(rf"\s*- \S+ {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line):
                places.append((int(match.group(1)), int(match.group(2)), match.group(3)))
    if units is None or die is None:
        sys.exit(f"check_abstract_markers.py: no UNITS or DIEAREA in {path}")
    return [(x / units, y / units, orient) for x, y, orient in places], (die[2] - die[0]) / units, (die[3] - die[1]) / units


def macro(path, name, layer):
    """Size of the macro and its supply pin rectangles on layer, from its LEF."""
    size, pins, inside, pin, use, current = None, [], False, None, None, None
    with open(path) as source:
        for line in source:
            if re.match(rf"MACRO {re.escape(name)}\s*$", line):
                inside = True
            elif inside and re.match(rf"END {re.escape(name)}\s*$", line):
                inside = False
            if not inside:
                continue
            if match := re.match(r"\s*SIZE (\S+) BY (\S+)", line):
                size = (float(match.group(1)), float(match.group(2)))
            elif match := re.match(r"\s*PIN (\S+)", line):
                pin, use = match.group(1), None
            elif match := re.match(r"\s*USE (\w+)", line):
                use = match.group(1)
            elif match := re.match(r"\s*LAYER (\S+)", line):
                current = match.group(1)
            elif match := re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+)", line):
                if pin and use in ("POWER", "GROUND") and current == layer:
                    pins.append(tuple(float(value) for value in match.groups()))
    if size is None or not pins:
        sys.exit(f"check_abstract_markers.py: no macro {name} with supply pins on {layer} in {path}")
    return size, pins


def place(box, x, y, orientation, width, height):
    """A box of a cell placed at (x, y) with orientation N or FN (the only ones used here)."""
    left, bottom, right, top = box
    if orientation == "N":
        return (x + left, y + bottom, x + right, y + top)
    if orientation == "FN":
        return (x + width - right, y + bottom, x + width - left, y + top)
    sys.exit(f"check_abstract_markers.py: orientation {orientation} is not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--block", default="am_tile")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4")
    arguments = parser.parse_args()

    tiles, _, _ = components(arguments.engine_def, arguments.block)
    boxes, tile_width, tile_height = components(arguments.tile_def, arguments.macro)
    if not tiles or not boxes:
        sys.exit("check_abstract_markers.py: no placed tile or no placed black box")
    (box_width, box_height), pins = macro(arguments.lef, arguments.macro, arguments.layer)
    placed = [place(place(pin, bx, by, borient, box_width, box_height), tx, ty, torient, tile_width, tile_height)
              for tx, ty, torient in tiles for bx, by, borient in boxes for pin in pins]

    markers, other_rules = [], 0
    with open(arguments.violations) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"check_abstract_markers.py: line {number} of {arguments.violations} is not 'RULE x1 y1 x2 y2'")
            if words[0] == arguments.rule:
                markers.append(tuple(float(value) for value in words[1:]))
            else:
                other_rules += 1

    slack = 0.0015
    off = [marker for marker in markers
           if not any(left - slack <= marker[0] and marker[2] <= right + slack and bottom - slack <= marker[1] and marker[3] <= top + slack
                      for left, bottom, right, top in placed)]
    print(f"{arguments.rule}: {len(markers)} markers, {len(markers) - len(off)} on the supply pins of "
          f"{len(tiles) * len(boxes)} placed {arguments.macro} black boxes, {len(off)} elsewhere "
          f"({other_rules} markers of other rules not looked at)")
    for marker in off[:10]:
        print(f"  off the pins: {marker}")
    if off:
        sys.exit(1)


if __name__ == "__main__":
    main()
