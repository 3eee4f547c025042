#!/usr/bin/env python3
"""Check the hand-off views of rp_tile and their readback in fresh sessions.

    python3 scripts/check_views.py VIEWS_DIR WORK_DIR KIT_LAYERS.lyt LANDING_PLAN.tcl

VIEWS_DIR holds the views, WORK_DIR/readback what the readback sessions
wrote, and the kit's KLayout technology names the GDS layers. The landing
plan is run with tclsh and gives the footprint straps that must be the
supply pins. The summary goes to WORK_DIR/readback.rpt.
"""

import fnmatch
import re
import subprocess
import sys
from pathlib import Path

CELL = "rp_tile"
CORNERS = ("FF", "TT", "SS")
MODES = ("func", "shift")
SAMPLE_OUTPUTS = ("m_axis_tvalid", "s_axis_tready", "ring_out_valid")
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
CLOCKS = ("clk", "ring_clk")
CLOCK_ARCS = ("minimum_period", "min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TOP_METAL = 7
SUPPLIES = ("VDD", "VSS")

# Floorplan: side of each port group and the layer of its pins
SIDES = (("s_axis_*", "west"), ("m_axis_*", "east"), ("*", "north"))
SIDE_LAYERS = {"west": "M4", "east": "M4", "north": "M5"}
SUPPLY_LAYER = "M7"
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}

# Supply pins must equal the landing plan's footprint straps to 1 nm, or to
# the database unit where that is coarser. Half a nm more covers the rounding
# of the printed figures.
PLAN_TOLERANCE = 0.001
PLAN_SECONDS = 60

# How far a port's slack through the Liberty view may lie above (optimistic)
# and below (pessimistic) its slack through the flat netlist, ps. The timing
# model interpolates its hold tables, and a few dozen ports read up to 3.1 ps
# optimistic, so the integration notes ask the chip for 5 ps of hold margin at
# the tile's ports, and that is the bound here.
ARC_OPTIMISM = 5.0
ARC_PESSIMISM = 10.0

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_gating_check",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate",
    "set_driving_cell", "set_drive", "set_input_transition", "set_load", "set_max_fanout",
    "set_max_transition", "set_max_capacitance", "set_fanout_load", "set_ideal_network",
    "set_min_pulse_width", "set_data_check", "set_units", "group_path", "set_operating_conditions",
    "set_wire_load_model",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design",
}


class CheckError(Exception):
    pass


# Liberty reader

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise CheckError(f"unreadable text {skipped.strip()[:40]!r}")
        position = match.end()
        token = match.group()
        yield token[1:-1] if token.startswith('"') else token
    if text[position:].strip():
        raise CheckError(f"unreadable text {text[position:].strip()[:40]!r}")


def parse_liberty(path):
    tokens = list(liberty_tokens(path.read_text()))
    stack = [Group("file", [])]
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "end of file"
            raise CheckError(f"{path.name}: expected {token!r}, found {found!r} (token {index})")
        index += 1

    while index < len(tokens):
        word = tokens[index]
        index += 1
        if word == "}":
            if len(stack) == 1:
                raise CheckError(f"{path.name}: unmatched '}}' (token {index})")
            stack.pop()
            continue
        if index >= len(tokens):
            raise CheckError(f"{path.name}: file ends after {word!r}")
        if tokens[index] == ":":
            index += 1
            value = []
            while index < len(tokens) and tokens[index] != ";":
                value.append(tokens[index])
                index += 1
            expect(";")
            stack[-1].attributes[word] = " ".join(value)
        elif tokens[index] == "(":
            index += 1
            args = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index])
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                stack[-1].attributes.setdefault(word, args)
        else:
            raise CheckError(f"{path.name}: unexpected {tokens[index]!r} after {word!r} (token {index})")
    if len(stack) != 1:
        raise CheckError(f"{path.name}: {len(stack) - 1} group(s) left open")
    libraries = stack[0].children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path.name}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(group):
    """Rows of a delay table, and its index lists."""
    values = group.attributes.get("values")
    if not values:
        raise CheckError(f"table {group.kind} without values")
    rows = [numbers(row) for row in values]
    indices = tuple(tuple(numbers(group.attributes[key][0])) for key in ("index_1", "index_2")
                    if key in group.attributes)
    return rows, indices


def liberty_pins(library, path):
    cells = [cell for cell in library.children("cell") if cell.name() == CELL]
    if len(cells) != 1:
        names = [cell.name() for cell in library.children("cell")]
        raise CheckError(f"{path.name}: no single cell {CELL} (cells {names})")
    cell = cells[0]
    templates = {group.name(): group for group in library.children("lu_table_template")}
    pins = {}
    for pin in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
        pins[pin.name()] = pin
    for bus in cell.children("bus"):
        if not bus.children("pin"):
            raise CheckError(f"{path.name}: bus {bus.name()} lists no bits")
    return pins, templates


def direction(pin, path):
    value = pin.attributes.get("direction")
    if value not in ("input", "output", "inout"):
        raise CheckError(f"{path.name}: pin {pin.name()} has direction {value!r}")
    return value


def timing_arcs(pin, templates, kinds):
    """{(related pin, timing type, early or late, table kind): (rows, indices)}"""
    arcs = {}
    for timing in pin.children("timing"):
        kind = timing.attributes.get("timing_type")
        if kind not in kinds:
            continue
        # The writer puts the early (min) times in the arcs that carry an sdf_cond.
        side = ""
        if kind in CLOCK_TO_OUTPUT:
            side = "early" if "sdf_cond" in timing.attributes else "late"
        for delay in timing.groups:
            if delay.kind not in TABLES:
                continue
            rows, indices = table(delay)
            if not indices:
                template = templates.get(delay.name())
                if template is None and delay.name() != "scalar":
                    raise CheckError(f"pin {pin.name()}: unknown table template {delay.name()}")
                if template is not None:
                    indices = tuple(tuple(numbers(template.attributes[key][0]))
                                    for key in ("index_1", "index_2") if key in template.attributes)
            key = (timing.attributes.get("related_pin", ""), kind, side, delay.kind)
            if key in arcs:
                raise CheckError(f"pin {pin.name()}: two arcs {key}")
            arcs[key] = (rows, indices)
    return arcs


# Netlist and DEF

def netlist_ports(path):
    text = path.read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{CELL}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        raise CheckError(f"{path.name}: no module {CELL}")
    ports = {}
    for statement in module.group(1).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                               statement, flags=re.S)
        if not declaration:
            continue
        kind, has_range, high, low, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise CheckError(f"{path.name}: unreadable port declaration {statement.strip()[:60]!r}")
            if has_range:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if not ports:
        raise CheckError(f"{path.name}: module {CELL} declares no ports")
    return ports


def side_of(name):
    for pattern, side in SIDES:
        if fnmatch.fnmatchcase(name, pattern):
            return side
    raise CheckError(f"no side for port {name}")


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def same_box(first, second, tolerance=0.0015):
    return all(abs(a - b) < tolerance for a, b in zip(first, second))


# Landing plan

def landing_plan(plan):
    """Sites {name: (net, footprint)} and footprint straps {net: [(site, box)]} as the plan prints them."""
    try:
        run = subprocess.run(["tclsh", str(plan)], capture_output=True, text=True, timeout=PLAN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"landing plan {plan}: no answer in {PLAN_SECONDS} s")
    except OSError as error:
        raise CheckError(f"landing plan {plan}: {error}")
    if run.returncode != 0:
        said = (run.stderr.strip().splitlines() or ["nothing"])[0]
        raise CheckError(f"landing plan {plan} exited {run.returncode}: {said[:80]}")
    sites = {}
    straps = {net: [] for net in SUPPLIES}
    for number, line in enumerate(run.stdout.splitlines(), 1):
        words = line.split()
        try:
            values = tuple(map(float, words[3:]))
        except ValueError:
            values = ()
        if words[:1] == ["site"] and len(words) == 9 and words[2] in SUPPLIES and len(values) == 6:
            if words[1] in sites:
                raise CheckError(f"landing plan line {number}: site {words[1]} again")
            sites[words[1]] = (words[2], values[2:])
        elif words[:1] == ["strap"] and len(words) == 8 and len(values) == 5:
            if sites.get(words[1], ("",))[0] != words[2]:
                raise CheckError(f"landing plan line {number}: {words[2]} strap of {words[1]}, "
                                 f"which is no {words[2]} site printed before it")
            straps[words[2]].append((words[1], values[1:]))
        else:
            raise CheckError(f"landing plan line {number} unreadable: {line[:60]!r}")
    if not sites:
        raise CheckError(f"landing plan {plan} prints no site")
    bare = sorted(name for name in sites if not any(site == name for net in SUPPLIES for site, _ in straps[net]))
    if bare:
        raise CheckError(f"landing plan: sites without straps {bare[:3]} ({len(bare)})")
    return sites, straps


def check_supplies(pins, plan, tolerance, failures):
    """Supply pins against the footprint straps: the pins of each net, its sites landed in full, and the faults."""
    sites, straps = plan
    before = len(failures)
    missed = set()
    counts = {}
    for net in SUPPLIES:
        expected = list(straps[net])
        stray = []
        uses = {use for _, use, _, _ in pins.get(net, [])}
        if uses != {SUPPLY_USES[net]}:
            failures.append(f"lef: {net} has use {sorted(uses)}, expected {SUPPLY_USES[net]}")
        for _, _, layer, box in pins.get(net, []):
            match = next((item for item in expected if layer == SUPPLY_LAYER and same_box(item[1], box, tolerance)),
                         None)
            if match is None:
                stray.append((layer, box))
            else:
                expected.remove(match)
        if stray:
            failures.append(f"lef: {len(stray)} {net} shapes are no footprint strap of the landing plan, "
                            f"first {stray[0][1]} on {stray[0][0]}")
        if expected:
            failures.append(f"lef: {len(expected)} {net} footprint straps of the landing plan have no pin, "
                            f"first {expected[0][1]} at {expected[0][0]}")
        missed |= {site for site, _ in expected}
        counts[net] = len(straps[net]) - len(expected)
    if missed:
        failures.append(f"lef: {len(missed)} of {len(sites)} landing sites not landed in full, "
                        f"first {sorted(missed)[:3]}")
    landed = {net: sum(1 for name, (site_net, _) in sites.items() if site_net == net and name not in missed)
              for net in SUPPLIES}
    return counts, landed, len(failures) - before


# LEF

def lef_text(path, ports):
    """Size and pin names of the LEF as written, with nothing above M7."""
    text = path.read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, flags=re.M)
    if macros != [CELL]:
        raise CheckError(f"{path.name}: macros {macros}, expected [{CELL}]")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
    if not size:
        raise CheckError(f"{path.name}: no SIZE")
    too_high = set()
    for layer in re.findall(r"\bLAYER\s+(\S+)", text):
        metal = re.fullmatch(r"M(\d+)", layer)
        via = re.fullmatch(r"V(\d+)", layer)
        if (metal and int(metal.group(1)) > TOP_METAL) or (via and int(via.group(1)) >= TOP_METAL):
            too_high.add(layer)
    if too_high:
        raise CheckError(f"{path.name}: layers above M{TOP_METAL}: {sorted(too_high)}")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, flags=re.M))
    missing = sorted(set(ports) - pins)
    extra = sorted(pins - set(ports) - set(SUPPLIES))
    if missing or extra:
        raise CheckError(f"{path.name}: pins missing {missing[:5]} ({len(missing)}), extra {extra[:5]} ({len(extra)})")
    if not set(SUPPLIES) <= pins:
        raise CheckError(f"{path.name}: no VDD and VSS pins")
    shapes = len(re.findall(r"^\s*RECT\b", text.split("\n  OBS")[0], flags=re.M))
    return (float(size.group(1)), float(size.group(2))), shapes


def lef_readback(path):
    """The abstract as OpenROAD read it: database units a micron, size, pin shapes and obstructions."""
    units = size = None
    pins, obstructions = {}, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["units"] and len(words) == 2 and words[1].isdigit() and int(words[1]) > 0:
            units = int(words[1])
        elif words[:1] == ["size"] and len(words) == 3:
            size = (float(words[1]), float(words[2]))
        elif words[:1] == ["pin"] and len(words) == 9:
            pins.setdefault(words[1], []).append((words[2], words[3], words[4], tuple(map(float, words[5:9]))))
        elif words[:1] == ["obs"] and len(words) == 6:
            obstructions.append((words[1], tuple(map(float, words[2:6]))))
        else:
            raise CheckError(f"{path}: unreadable line {number}: {line[:60]!r}")
    if size is None or units is None:
        raise CheckError(f"{path}: no size or no database units")
    return units, size, pins, obstructions


def check_lef(views, readback, ports, plan, failures):
    (width, height), text_shapes = lef_text(views / f"{CELL}.lef", ports)
    units, size, pins, obstructions = lef_readback(readback / "lef.txt")
    if not same_box(size, (width, height)):
        failures.append(f"lef: read back as {size}, written as {(width, height)}")
    read_shapes = sum(len(shapes) for shapes in pins.values())
    if read_shapes != text_shapes or set(pins) != set(ports) | set(SUPPLIES):
        failures.append(f"lef: {read_shapes} pin shapes of {len(pins)} pins read back, {text_shapes} written")

    sides = {}
    for name, shapes in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        expected = side_of(name)
        if len(shapes) != 1:
            failures.append(f"lef: {name} has {len(shapes)} shapes")
            continue
        direction, use, layer, box = shapes[0]
        if use in SUPPLY_USES.values():
            failures.append(f"lef: signal pin {name} has use {use}")
        touches = [side for side, at_edge in (("west", box[0] <= 0.0005), ("east", box[2] >= width - 0.0005),
                                              ("south", box[1] <= 0.0005), ("north", box[3] >= height - 0.0005))
                   if at_edge]
        if touches != [expected] or layer != SIDE_LAYERS[expected]:
            failures.append(f"lef: {name} on {layer} at {box} touches {touches or 'no edge'}, "
                            f"expected the {expected} edge on {SIDE_LAYERS[expected]}")
        if direction.lower() != ports[name]:
            failures.append(f"lef: {name} is {direction}, the netlist has {ports[name]}")
        sides.setdefault((expected, layer), []).append(name)

    layers = {layer for layer, _ in obstructions}
    missing = [f"M{number}" for number in range(1, TOP_METAL + 1) if f"M{number}" not in layers]
    if missing:
        failures.append(f"lef: no obstruction on {missing}")
    covered = [(name, layer) for name, shapes in pins.items() for _, _, layer, box in shapes
               if any(obstruction_layer == layer and overlap(box, obstruction)
                      for obstruction_layer, obstruction in obstructions)]
    if covered:
        failures.append(f"lef: {len(covered)} pin shapes lie under an obstruction, first {covered[0]}")
    landing = check_supplies(pins, plan, max(PLAN_TOLERANCE, 1.0 / units) + 0.0005, failures)
    return size, pins, sides, sorted(layers), landing


# GDS

def kit_layers(lyt):
    """{name: (layer, datatype)} from the kit's KLayout technology."""
    found = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", Path(lyt).read_text()):
        found.setdefault(name, (int(layer), int(datatype)))
    if "M1" not in found:
        raise CheckError(f"{lyt}: no layer map")
    return found


def above_top(name):
    match = re.match(r"([MV])(\d+)(\.|$)", name)
    if not match:
        return False
    number = int(match.group(2))
    return number > TOP_METAL if match.group(1) == "M" else number >= TOP_METAL


def check_gds(views, lyt, size, lef_pins, failures):
    import klayout.db as db

    names = kit_layers(lyt)
    numbers = {value: key for key, value in names.items()}
    above = {value for key, value in names.items() if above_top(key)}
    layout = db.Layout()
    layout.read(str(views / f"{CELL}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [CELL]:
        raise CheckError(f"{CELL}.gds: top cells {tops}")
    top = layout.top_cell()
    die = top.dbbox()
    if not same_box((die.left, die.bottom, die.right, die.top), (0, 0) + size):
        failures.append(f"gds: outline {die}, LEF size {size}")
    drawn_above = sorted(numbers.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
                         for index in layout.layer_indexes()
                         for info in [layout.get_info(index)]
                         if (info.layer, info.datatype) in above and not top.begin_shapes_rec(index).at_end())
    if drawn_above:
        failures.append(f"gds: shapes on {drawn_above}")
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    if empty:
        failures.append(f"gds: empty cells {empty[:5]} ({len(empty)})")
    pin_numbers = {value for key, value in names.items() if key.endswith(".PIN")}
    pin_layers = [index for index in layout.layer_indexes()
                  if (layout.get_info(index).layer, layout.get_info(index).datatype) in pin_numbers]

    # Macros: the cells taller than a few rows
    macros = sorted(name for name in used if layout.cell(name).dbbox().height() > 10)
    for name in macros:
        if not any(layout.cell(name).shapes(index).size() for index in pin_layers):
            failures.append(f"gds: macro {name} has no pin shapes")

    # Pins of the top cell: shapes of the pin datatype, named by the label on them
    gds_pins = {}
    for index in pin_layers:
        info = layout.get_info(index)
        layer = numbers.get((info.layer, 0), f"{info.layer}")
        labels = layout.find_layer(*names[f"{layer}.LABEL"]) if f"{layer}.LABEL" in names else None
        texts = [] if labels is None else [shape for shape in top.shapes(labels).each() if shape.is_text()]
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            inside = {text.text_string for text in texts if box.contains(text.dtext.trans.disp.to_p())}
            # Only the first shape of a supply pin has a label; all carry the net's name.
            if not inside and shape.property(1) in SUPPLIES:
                inside = {shape.property(1)}
            if len(inside) != 1:
                failures.append(f"gds: pin shape {box} on {layer} has labels {sorted(inside)[:3]}")
                continue
            gds_pins.setdefault(inside.pop(), []).append(
                (layer, (box.left, box.bottom, box.right, box.top)))
    unmatched = []
    for name, shapes in lef_pins.items():
        found = list(gds_pins.get(name, []))
        for _, _, layer, box in shapes:
            match = next((item for item in found if item[0] == layer and same_box(item[1], box)), None)
            if match is None:
                unmatched.append((name, layer, box))
            else:
                found.remove(match)
        if found:
            unmatched.append((name, "in the GDS only", found[0]))
    extra = sorted(set(gds_pins) - set(lef_pins))
    if unmatched or extra:
        failures.append(f"gds: {len(unmatched)} pin shapes differ from the LEF, first {unmatched[:1]}; "
                        f"pins in the GDS only {extra[:3]}")
    return len(used), macros


# SDC

def check_sdc(path, failures):
    """Only SDC commands and object queries, one command a line."""
    commands = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        where = f"{path.name} line {number}"
        # Names in braces are taken as they stand.
        bare = re.sub(r"\{[^{}]*\}", "{}", text)
        if words[0] not in SDC_COMMANDS:
            failures.append(f"sdc: {where} runs {words[0]!r}, which is no SDC command")
        elif "$" in bare or ";" in bare or "{" in bare.replace("{}", "") or text.endswith("\\"):
            failures.append(f"sdc: {where} has Tcl beyond SDC: {text[:60]!r}")
        else:
            queries = re.findall(r"\[\s*([^\s\]]+)", bare)
            stray = [query for query in queries if query not in SDC_QUERIES]
            if stray:
                failures.append(f"sdc: {where} calls {stray}")
        commands += 1
    if not commands:
        failures.append(f"sdc: {path.name} has no command")
    return commands


# Timing readback

def slack(text):
    return None if text in ("none", "open") else float(text)


def timing_report(path, registers=None):
    """Worst setup and hold, {port: (direction, setup, hold)}, and the ports that connect to nothing.
    Lines on the port registers' clock go into registers as {clock: (count, least, mean, most)}."""
    if not path.exists():
        raise CheckError(f"{path.name} was not written")
    worst, ports, unconnected = {}, {}, set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("setup", "hold"):
            worst[words[0]] = slack(words[1])
        elif len(words) == 5 and words[0] == "port" and words[3] == "open":
            unconnected.add(words[1])
        elif len(words) == 5 and words[0] == "port":
            ports[words[1]] = (words[2], slack(words[3]), slack(words[4]))
        elif len(words) == 6 and words[0] == "registers" and registers is not None:
            registers[words[1]] = (int(words[2]), *map(float, words[3:6]))
        else:
            raise CheckError(f"{path.name}: unreadable line {number}: {line[:60]!r}")
    if set(worst) != {"setup", "hold"} or not ports:
        raise CheckError(f"{path.name}: incomplete")
    return worst, ports, unconnected


def sdc_messages(log):
    """What the timer said while it read the SDC."""
    lines = log.read_text().splitlines()
    try:
        start = lines.index(next(line for line in lines if line.startswith("time_views: reading")))
        end = lines.index("time_views: read", start)
    except (StopIteration, ValueError):
        raise CheckError(f"{log.name}: the SDC was not read to its end")
    return [line for line in lines[start + 1:end] if line.strip()]


# Liberty

def check_liberty(views, ports, failures):
    arcs_by_corner = {}
    for corner in CORNERS:
        path = views / f"{CELL}_{corner}.lib"
        library = parse_liberty(path)
        pins, templates = liberty_pins(library, path)
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        if missing or extra:
            raise CheckError(f"{path.name}: pins missing {missing[:5]} ({len(missing)}), extra {extra[:5]} ({len(extra)})")
        turned = [name for name, kind in ports.items() if direction(pins[name], path) != kind]
        if turned:
            raise CheckError(f"{path.name}: directions differ from the netlist at {turned[:5]}")
        arcs_by_corner[corner] = {}
        for name, kinds in [(output, CLOCK_TO_OUTPUT) for output in SAMPLE_OUTPUTS] + \
                           [(clock, CLOCK_ARCS) for clock in CLOCKS]:
            arcs = timing_arcs(pins[name], templates, kinds)
            if not arcs:
                raise CheckError(f"{path.name}: {name} has none of the arcs {kinds}")
            arcs_by_corner[corner][name] = arcs
    for name in SAMPLE_OUTPUTS + CLOCKS:
        keys = [set(arcs_by_corner[corner][name]) for corner in CORNERS]
        if any(key != keys[0] for key in keys):
            failures.append(f"liberty: {name} has different arcs at the corners")
            continue
        for key in sorted(keys[0]):
            tables = [arcs_by_corner[corner][name][key] for corner in CORNERS]
            firsts = [rows[0][0] for rows, _ in tables]
            if not firsts[0] < firsts[1] < firsts[2]:
                failures.append(f"liberty: {name} {key} not ordered FF < TT < SS: {firsts}")


def compare_arcs(flat, wrapped, excepted):
    """Differences of each port's slack, Liberty less flat, and the ports where only one of them is timed."""
    differences, one_sided = [], []
    for name, (_, *flat_slacks) in sorted(flat.items()):
        if name in excepted or name not in wrapped:
            continue
        for kind, flat_value, wrapped_value in zip(("setup", "hold"), flat_slacks, wrapped[name][1:]):
            if flat_value is None and wrapped_value is None:
                continue
            if flat_value is None or wrapped_value is None:
                one_sided.append((name, kind, flat_value, wrapped_value))
            else:
                differences.append((wrapped_value - flat_value, name, kind))
    return differences, one_sided


def arrivals(work):
    found = {}
    for corner in CORNERS:
        path = work / f"arrivals_{corner}.txt"
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) != 3 or words[0] != corner:
                raise CheckError(f"{path.name}: unreadable line {line!r}")
            found[(corner, words[1])] = float(words[2])
    return found


def check_views(views, work, lyt, plan_script):
    failures = []
    report = []
    readback = work / "readback"
    ports = netlist_ports(views / f"{CELL}.v")
    plan = landing_plan(plan_script)

    # Abstract and layout
    size, lef_pins, sides, obstruction_layers, landing = check_lef(views, readback, ports, plan, failures)
    report.append(f"LEF: {size[0]:g} x {size[1]:g} um, {len(ports)} signal pins and {len(SUPPLIES)} supplies, "
                  f"read by OpenROAD with the seven-layer technology; obstructions on "
                  f"{', '.join(layer for layer in obstruction_layers if layer.startswith('M'))}"
                  f"{'; faults below' if any(item.startswith('lef:') for item in failures) else ''}")
    for (side, layer), names in sorted(sides.items()):
        report.append(f"  {side:6s} {layer}  {len(names):4d} pins")
    sites, straps = plan
    landing_pins, landed, supply_faults = landing
    for name in SUPPLIES:
        planned = sum(1 for net, _ in sites.values() if net == name)
        report.append(f"  supply {SUPPLY_LAYER}  {landing_pins[name]:4d} {name} landing pins of {len(straps[name])} "
                      f"planned, at {landed[name]} of its {planned} sites")
    report.append(f"  landing plan: {len(sites)} sites, " +
                  ("faults below" if supply_faults else
                   "every footprint strap a supply pin to 1 nm and no other supply shape"))
    before = len(failures)
    cells, macros = check_gds(views, lyt, size, lef_pins, failures)
    report.append(f"GDS: {cells} cells under {CELL}, macros {', '.join(macros)} drawn, " +
                  ("faults below" if len(failures) > before else
                   f"nothing above M{TOP_METAL}, every LEF pin shape on its GDS pin shape"))

    # Constraints
    before = len(failures)
    counts = {mode: check_sdc(views / f"{CELL}_{mode}.sdc", failures) for mode in MODES}
    report.append("SDC: " + ", ".join(f"{mode} {count} commands" for mode, count in counts.items()) +
                  (", faults below" if len(failures) > before else ", SDC commands only"))
    times = arrivals(work)
    report.append("Mean clock arrival at the registers, ps (the SDC counts from SS):")
    for clock in CLOCKS:
        report.append(f"  {clock:9s}" + "".join(f"  {corner} {times[(corner, clock)]:6.1f}" for corner in CORNERS) +
                      f"   FF - SS {times[('FF', clock)] - times[('SS', clock)]:+.1f}, "
                      f"TT - SS {times[('TT', clock)] - times[('SS', clock)]:+.1f}")

    # Flat timing of the netlist and SPEF under each SDC
    report.append("Netlist, SPEF and SDC view, worst slack in ps (setup, hold):")
    flat = {}
    unconnected = set()
    port_registers = {}
    for mode in MODES:
        row = []
        for corner in CORNERS:
            name = f"flat_{mode}_{corner}"
            messages = sdc_messages(readback / f"{name}.log")
            if messages:
                failures.append(f"{name}: the timer said {len(messages)} things reading the SDC, first {messages[0]!r}")
            registers = {}
            worst, ports_timed, open_ports = timing_report(readback / f"{name}.txt", registers)
            if mode == "func":
                if set(registers) != set(CLOCKS):
                    failures.append(f"{name}: no clock arrival at the port registers of {sorted(set(CLOCKS) - set(registers))}")
                port_registers[corner] = registers
            unconnected |= open_ports
            if worst["setup"] is None:
                failures.append(f"{name}: no path timed")
            flat[(mode, corner)] = ports_timed
            row.append(f"{corner} {worst['setup']}, {worst['hold']}")
        report.append(f"  {mode:6s} " + "   ".join(row))

    report.append("Clock arrival at the registers on the port paths (functional), ps:")
    for corner in CORNERS:
        for clock, (count, least, mean, most) in sorted(port_registers.get(corner, {}).items()):
            reference = times[(corner, clock)]
            report.append(f"  {corner} {clock:9s} {count:5d} registers  {least:6.1f} to {most:6.1f}, mean {mean:6.1f}, "
                          f"skew {most - least:5.1f}, at most {max(most - reference, reference - least):5.1f} "
                          f"from the mean of all registers")

    # Liberty views against the flat tile
    check_liberty(views, ports, failures)
    excepted = set((readback / "rp_tile_chip_exceptions.txt").read_text().split())
    report.append(f"Liberty in the wrapper against the flat netlist, functional SDC, port slack "
                  f"Liberty less flat in ps ({len(excepted)} ports under an exception and "
                  f"{len(unconnected)} that connect to nothing left out):")
    for corner in CORNERS:
        name = f"wrapper_{corner}"
        messages = sdc_messages(readback / f"{name}.log")
        if messages:
            failures.append(f"{name}: the timer said {len(messages)} things reading the SDC, first {messages[0]!r}")
        _, wrapped, _ = timing_report(readback / f"{name}.txt")
        missing = sorted(set(flat[("func", corner)]) - set(wrapped))
        if missing:
            failures.append(f"{name}: ports {missing[:3]} not in the wrapper")
        differences, one_sided = compare_arcs(flat[("func", corner)], wrapped, excepted)
        for port, kind, flat_value, wrapped_value in one_sided[:5]:
            what = "no arc in the Liberty" if wrapped_value is None else "an arc the flat tile does not time"
            failures.append(f"{name}: {port} {kind} has {what} (flat {flat_value}, Liberty {wrapped_value})")
        if len(one_sided) > 5:
            failures.append(f"{name}: {len(one_sided) - 5} more ports with an arc on one side only")
        for kind in ("setup", "hold"):
            values = [item for item in differences if item[2] == kind]
            if not values:
                failures.append(f"{name}: no {kind} slack to compare")
                continue
            worst = max(values, key=lambda item: abs(item[0]))
            mean = sum(item[0] for item in values) / len(values)
            highest = max(values)
            report.append(f"  {corner} {kind:5s} {len(values):4d} ports, mean {mean:+6.2f}, "
                          f"largest {worst[0]:+6.2f} at {worst[1]}, highest {highest[0]:+6.2f} at {highest[1]}")
            beyond = [item for item in values if not -ARC_PESSIMISM <= item[0] <= ARC_OPTIMISM]
            if beyond:
                failures.append(f"{name}: {len(beyond)} {kind} slacks of the Liberty lie outside "
                                f"{-ARC_PESSIMISM:+g} to {ARC_OPTIMISM:+g} ps of the flat ones, "
                                f"largest {worst[0]:+.2f} at {worst[1]}")
    return report, failures


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    views, work, lyt, plan = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4])
    try:
        report, failures = check_views(views, work, lyt, plan)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_views: {error}")
        return 1
    lines = [f"{CELL} views in {views}", ""] + report
    if failures:
        lines += [""] + [f"FAIL {failure}" for failure in failures]
    fresh = work / "readback.rpt.new"
    fresh.write_text("\n".join(lines) + "\n")
    fresh.replace(work / "readback.rpt")
    print("\n".join(lines))
    if failures:
        print(f"FAIL check_views: {len(failures)} faults")
        return 1
    print("PASS check_views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
