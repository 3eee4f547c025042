#!/usr/bin/env python3
"""A chip-level wrapper of the tile's views: a top with rp_tile's ports around one rp_tile.

    python3 scripts/view_wrapper.py VIEWS_DIR OUTPUT_DIR

Writes rp_tile_chip.v, rp_tile_chip_func.sdc (the functional SDC view less
what names the tile's inside) and rp_tile_chip_exceptions.txt (the ports that
an exception of the SDC names, where the Liberty is known to differ from the
flat tile). The design-wide cell derates stay and act on the Liberty's delay
arcs, as a chip's own would: the Liberty holds the tile's derates in its
setup and hold arcs but not in its clock-to-output arcs.
"""

import fnmatch
import re
import sys
from pathlib import Path

CELL = "rp_tile"
TOP = "rp_tile_chip"
INSIDE = re.compile(r"\[(get_cells|get_pins|get_nets|get_lib_cells|get_lib_pins)\b")
DROPPED = ("set_max_fanout",)
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


def declarations(netlist):
    """[(direction, range or '', name)] of the tile's ports, in order."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read_text(), flags=re.S)
    module = re.search(rf"\bmodule\s+{CELL}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        raise SystemExit(f"view_wrapper: no module {CELL} in {netlist}")
    ports = []
    for statement in module.group(1).split(";"):
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)", statement, flags=re.S)
        if match:
            direction, bits, names = match.groups()
            ports += [(direction, bits or "", name.strip()) for name in names.split(",")]
    if not ports:
        raise SystemExit(f"view_wrapper: module {CELL} declares no ports")
    return ports


def bit_names(ports):
    names = []
    for _, bits, name in ports:
        if bits:
            high, low = (int(value) for value in re.findall(r"\d+", bits))
            names += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names.append(name)
    return names


def write(path, text):
    """Through a new file, so that a reader never sees half of it."""
    fresh = path.with_name(path.name + ".new")
    fresh.write_text(text)
    fresh.replace(path)


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    views, output = Path(sys.argv[1]), Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)
    ports = declarations(views / f"{CELL}.v")

    # Wrapper netlist
    lines = [f"// Wrapper of {CELL} for the readback of its views, written by scripts/view_wrapper.py",
             f"module {TOP} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append(f"  {CELL} u_tile (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", "endmodule", ""]
    write(output / f"{TOP}.v", "\n".join(lines))

    # Wrapper constraints
    names = bit_names(ports)
    kept = [f"# {CELL}_func.sdc at the wrapper's ports, written by scripts/view_wrapper.py"]
    excepted = set()
    for line in (views / f"{CELL}_func.sdc").read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in EXCEPTIONS:
            for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", line):
                for pattern in group.strip("{}").split():
                    excepted.update(fnmatch.filter(names, pattern.replace("[", "[[]")))
        if words[0] == "current_design":
            kept.append(f"current_design {TOP}")
        elif words[0] in DROPPED or INSIDE.search(line):
            continue
        else:
            kept.append(line)
    write(output / f"{TOP}_func.sdc", "\n".join(kept) + "\n")
    write(output / f"{TOP}_exceptions.txt", "".join(f"{name}\n" for name in sorted(excepted)))
    print(f"view_wrapper: {TOP} with {len(names)} port bits, {len(kept) - 1} SDC lines, "
          f"{len(excepted)} ports under an exception")
    return 0


if __name__ == "__main__":
    sys.exit(main())
