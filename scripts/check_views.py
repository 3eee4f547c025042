#!/usr/bin/env python3
"""Check the hand-off views of rp_tile against its netlist and routed DEF.

    python3 scripts/check_views.py VIEWS_DIR FINAL_DEF
"""

import re
import sys
from pathlib import Path

CELL = "rp_tile"
CORNERS = ("FF", "TT", "SS")
SAMPLE_OUTPUTS = ("m_axis_tvalid", "s_axis_tready", "ring_out_valid")
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
CLOCKS = ("clk", "ring_clk")
CLOCK_ARCS = ("minimum_period", "min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TOP_METAL = 7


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


def def_die(path):
    units = None
    with path.open() as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                if units is None:
                    raise CheckError(f"{path.name}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if re.match(r"\s*(COMPONENTS|NETS)\b", line):
                break
    raise CheckError(f"{path.name}: no rectangular DIEAREA")


# LEF

def check_lef(path, die, ports):
    text = path.read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, flags=re.M)
    if macros != [CELL]:
        raise CheckError(f"{path.name}: macros {macros}, expected [{CELL}]")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, flags=re.M)
    if not size:
        raise CheckError(f"{path.name}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    if abs(width - die[0]) > 0.0005 or abs(height - die[1]) > 0.0005:
        raise CheckError(f"{path.name}: SIZE {width} BY {height}, die {die[0]} by {die[1]}")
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
    extra = sorted(pins - set(ports) - {"VDD", "VSS"})
    if missing or extra:
        raise CheckError(f"{path.name}: pins missing {missing[:5]} ({len(missing)}), extra {extra[:5]} ({len(extra)})")
    if not {"VDD", "VSS"} <= pins:
        raise CheckError(f"{path.name}: no VDD and VSS pins")
    return width, height


# Views

def check_views(views, def_path):
    ports = netlist_ports(views / f"{CELL}.v")
    die = def_die(def_path)
    width, height = check_lef(views / f"{CELL}.lef", die, ports)
    print(f"lef: macro {CELL} {width} by {height} um, {len(ports)} ports, nothing above M{TOP_METAL}")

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
        # Clock-to-output of the sampled outputs, and each clock's period and tree delay
        for name, kinds in [(output, CLOCK_TO_OUTPUT) for output in SAMPLE_OUTPUTS] + \
                           [(clock, CLOCK_ARCS) for clock in CLOCKS]:
            arcs = timing_arcs(pins[name], templates, kinds)
            if not arcs:
                raise CheckError(f"{path.name}: {name} has none of the arcs {kinds}")
            arcs_by_corner[corner][name] = arcs
        print(f"{path.name}: cell {CELL}, {len(pins)} pins as in the netlist")

    for name in SAMPLE_OUTPUTS + CLOCKS:
        keys = [set(arcs_by_corner[corner][name]) for corner in CORNERS]
        if any(key != keys[0] for key in keys):
            raise CheckError(f"{name}: the corners have different arcs")
        for key in sorted(keys[0]):
            tables = [arcs_by_corner[corner][name][key] for corner in CORNERS]
            firsts = [rows[0][0] for rows, _ in tables]
            related, kind, side, delay = key
            source = f" from {related}" if related and related != name else ""
            label = f"{name} {kind}{source}, {side + ' ' if side else ''}{delay}"
            print(f"{label}: FF {firsts[0]:.1f}  TT {firsts[1]:.1f}  SS {firsts[2]:.1f} ps")
            if not firsts[0] < firsts[1] < firsts[2]:
                raise CheckError(f"{label}: not ordered FF < TT < SS at the first table entry")
            # Where the corners share the table's indices, every entry must be ordered.
            if tables[0][1] == tables[1][1] == tables[2][1]:
                for fast, typical, slow in zip(*(sum(rows, []) for rows, _ in tables)):
                    if not fast < typical < slow:
                        raise CheckError(f"{label}: entry FF {fast} TT {typical} SS {slow} not ordered")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    views, def_path = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        check_views(views, def_path)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_views: {error}")
        return 1
    print("PASS check_views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
