#!/usr/bin/env python3
"""Worst current through a landing footprint and through a via array, from sign-off's IR current files."""
import argparse
import math
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
VIAS = {("M6", "M7"): "V6", ("M5", "M6"): "V5", ("M4", "M5"): "V4",
        ("M3", "M4"): "V3", ("M2", "M3"): "V2", ("M1", "M2"): "V1"}


def fail(message):
    sys.exit(f"ir_currents: {message}")


def read_plan(plan):
    """Sites as name: (net, centre, box), and each site's strap centres, from the plan's own printout."""
    try:
        printed = subprocess.run(["tclsh", str(plan)], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"tclsh {plan} did not run: {error}")
    if printed.returncode != 0:
        fail(f"tclsh {plan} failed: {printed.stderr.strip()}")
    sites, straps = {}, defaultdict(list)
    for line in printed.stdout.splitlines():
        words = line.split()
        try:
            if words[0] == "site" and len(words) == 9 and words[2] in ("VDD", "VSS"):
                x, y, x0, y0, x1, y1 = map(float, words[3:])
                sites[words[1]] = (words[2], (x, y), (x0, y0, x1, y1))
                continue
            if words[0] == "strap" and len(words) == 8 and words[1] in sites:
                straps[words[1]].append(float(words[3]))
                continue
        except (IndexError, ValueError):
            pass
        fail(f"{plan} printed a line that is not understood: {line}")
    if not sites:
        fail(f"{plan} gives no landing site")
    return sites, straps


def read_currents(path):
    """Segments as (layer, x, y, layer, x, y, amperes)."""
    if not path.is_file():
        fail(f"{path} is missing")
    segments = []
    with open(path) as stream:
        if stream.readline().rstrip("\n") != HEADER:
            fail(f"{path}: the header is not understood")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7 or fields[0] not in LAYERS or fields[3] not in LAYERS:
                    raise ValueError
                values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
                segments.append((fields[0], values[0], values[1], fields[3], values[2], values[3], abs(values[4])))
            except ValueError:
                fail(f"{path} line {number} is not understood: {line.rstrip()}")
    if not segments:
        fail(f"{path} holds no segment")
    return segments


def inside(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def footprints(segments, net, sites, straps, half_width):
    """Per site of the net: current leaving its M7 (down its V6 and across its edge), and at its source points."""
    own = {name: site for name, site in sites.items() if site[0] == net}
    leaving = defaultdict(float)
    at_node = defaultdict(float)
    for layer0, x0, y0, layer1, x1, y1, amperes in segments:
        if layer0 == "M7":
            at_node[(x0, y0)] += amperes
        if layer1 == "M7":
            at_node[(x1, y1)] += amperes
        if "M7" not in (layer0, layer1):
            continue
        for name, (_, _, box) in own.items():
            in0 = layer0 == "M7" and inside((x0, y0), box)
            in1 = layer1 == "M7" and inside((x1, y1), box)
            down = layer0 != layer1 and (in0 or in1)
            across = layer0 == layer1 == "M7" and in0 != in1
            if down or across:
                leaving[name] += amperes

    # A source holds the M7 nodes inside its square, or else the nearest one
    # along its strap, as sign-off places it.
    nodes = list(at_node)
    at_sources = {}
    for name, (_, (_, y), box) in own.items():
        if not any(inside(node, box) for node in nodes):
            fail(f"the footprint of {name} holds no M7 node of {net}: the plan and the run do not belong together")
        held = set()
        for centre in straps[name]:
            near = [node for node in nodes if abs(node[0] - centre) <= half_width and abs(node[1] - y) <= half_width]
            if not near:
                on_strap = [node for node in nodes if abs(node[0] - centre) <= half_width]
                near = [min(on_strap, key=lambda node: abs(node[1] - y))] if on_strap else []
            held.update(near)
        at_sources[name] = sum(at_node[node] for node in held)
    return {name: (leaving[name], at_sources[name]) for name in own}


def via_arrays(segments):
    """Worst current of one via connection of each via layer, with its place."""
    worst = {}
    for layer0, x0, y0, layer1, x1, y1, amperes in segments:
        pair = tuple(sorted((layer0, layer1)))
        if pair not in VIAS:
            continue
        if amperes > worst.get(VIAS[pair], (0.0,))[0]:
            worst[VIAS[pair]] = (amperes, x0, y0)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off's run folder, holding ir/VDD.current.csv and ir/VSS.current.csv")
    parser.add_argument("--plan", type=Path, default=Path(__file__).resolve().parent.parent / "flow" / "landing.tcl")
    parser.add_argument("--strap-width", type=float, default=0.544, help="M7 strap width in um")
    arguments = parser.parse_args()

    sites, straps = read_plan(arguments.plan)
    half_width = arguments.strap_width / 2.0
    print(f"{len(sites)} landing sites from {arguments.plan}, currents of {arguments.run}")
    print(f"{'net':4} {'footprint':10} {'leaving mA':>10} {'at sources mA':>14} {'at x, y um':>16}")
    vias = []
    for net in ("VDD", "VSS"):
        segments = read_currents(arguments.run / "ir" / f"{net}.current.csv")
        per_site = footprints(segments, net, sites, straps, half_width)
        if not per_site:
            fail(f"the plan gives {net} no site")
        name = max(per_site, key=lambda site: per_site[site][0])
        leaving, at_sources = per_site[name]
        x, y = sites[name][1]
        total = sum(value[0] for value in per_site.values())
        print(f"{net:4} {name:10} {1e3 * leaving:10.2f} {1e3 * at_sources:14.2f} {x:7.1f}, {y:6.1f}"
              f"   ({len(per_site)} sites, {1e3 * total:.1f} mA in all)")
        for layer, (amperes, vx, vy) in sorted(via_arrays(segments).items(), reverse=True):
            vias.append(f"{net:4} {layer:4} {1e3 * amperes:10.3f} {vx:8.2f}, {vy:6.2f}")
    print(f"{'net':4} {'via':4} {'worst mA':>10} {'at x, y um':>16}")
    print("\n".join(vias))


if __name__ == "__main__":
    main()
