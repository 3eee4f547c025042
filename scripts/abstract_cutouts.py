#!/usr/bin/env python3
"""Open the abstract's obstructions around its pins.

    python3 scripts/abstract_cutouts.py ABSTRACT.lef TECH.lef OUTPUT.lef

The abstract blocks each layer in use over the whole die, pins included, and
a router then finds no legal way onto a pin. On each pin layer the
obstruction here loses every pin grown by the layer's spacing, and nothing
else is opened. The supply pins are the M7 straps of the landing footprints
and are opened like any signal pin. No column from the die's edge to a supply
pin is opened, because the chip reaches its supplies through the bumps that
it lands on the footprints and routes no wire to them.
"""

import sys
from collections import defaultdict

import klayout.db as db

UNITS = 1000
SUPPLIES = ("VDD", "VSS")


def nm(text):
    return int(round(float(text) * UNITS))


def read_abstract(path):
    """Die size, pin rectangles by (pin, layer), obstructions by layer, and the text's lines."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins = defaultdict(list)
    obstructions = defaultdict(db.Region)
    pin = layer = None
    in_obstructions = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
            in_obstructions = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and in_obstructions:
            obstructions[layer].insert(db.Box(*(nm(value) for value in words[1:5])))
        elif words[0] == "RECT" and pin is not None:
            pins[(pin, layer)].append(db.Box(*(nm(value) for value in words[1:5])))
    if size is None:
        raise SystemExit(f"abstract_cutouts: {path} has no SIZE")
    return size, pins, obstructions, lines


def spacings(tech_lef):
    found = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["SPACING"] and layer and layer not in found and len(words) >= 2:
            found[layer] = nm(words[1])
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    abstract, tech_lef, output = sys.argv[1:]
    die, pins, obstructions, lines = read_abstract(abstract)
    gap = spacings(tech_lef)

    cutouts = defaultdict(db.Region)
    die_box = db.Box(0, 0, *die)
    for (pin, layer), boxes in pins.items():
        if layer not in gap:
            raise SystemExit(f"abstract_cutouts: no spacing of {layer} in {tech_lef}")
        for box in boxes:
            cutouts[layer].insert(box.enlarged(gap[layer], gap[layer]) & die_box)

    # The obstruction section, layer by layer
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    written = []
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[0] == "LAYER":
            layer = words[1]
            written.append(line)
            if layer in cutouts:
                rest = (obstructions[layer] - cutouts[layer]).merged()
                for piece in rest.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
                    if not piece.is_box():
                        raise SystemExit(f"abstract_cutouts: {layer} obstruction is not rectangular")
                    box = piece.bbox()
                    written.append("     RECT  " + " ".join(f"{value / UNITS:g}" for value in
                                                            (box.left, box.bottom, box.right, box.top)) + " ;")
        elif words[0] == "RECT" and layer in cutouts:
            continue
        else:
            written.append(line)
    missing = set(cutouts) - {line.split()[1] for line in written if line.split()[:1] == ["LAYER"]}
    if missing:
        raise SystemExit(f"abstract_cutouts: pins on {sorted(missing)}, which the abstract does not obstruct")

    with open(output, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + written + lines[end:]) + "\n")
    counts = defaultdict(int)
    for (pin, layer), boxes in pins.items():
        counts[layer] += len(boxes)
    supplies = sum(len(boxes) for (pin, _), boxes in pins.items() if pin in SUPPLIES)
    print(f"abstract_cutouts: {sum(counts.values())} pin shapes opened by their layer's spacing ("
          + ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
          + f"), {supplies} of them supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
