#!/usr/bin/env python3
"""Fill the empty SRAM macro cells of a routed GDS from their LEF views.

    python3 scripts/gds_macros.py ROUTED.gds KLAYOUT.lyt OUTPUT.gds MACRO.lef ...

The kit has no layout of its fake SRAMs, so the merge leaves their cells
empty. Each is drawn here from its LEF: the outline, and every pin as metal,
pin shape and label. The obstructions are left out, because the kit's cover
the pins and, drawn as metal, would short them.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) < 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    routed, technology_file, output, *lefs = sys.argv[1:]

    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.produce_obstructions = False

    layout = db.Layout()
    layout.read(routed)
    filled = []
    for lef in lefs:
        views = db.Layout()
        views.read(lef, options)
        for view in views.each_cell():
            if view.is_empty():
                continue
            target = layout.cell(view.name)
            if target is None or not target.is_empty():
                continue
            target.copy_shapes(view)

            # Pin metal beside the pin shapes
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.datatype == 251:
                    metal = layout.layer(info.layer, 0)
                    target.shapes(metal).insert(target.shapes(index))
            target.ghost_cell = False
            filled.append(view.name)

    if not filled:
        print("gds_macros: no macro cell of the GDS was found in the LEF files", file=sys.stderr)
        return 1
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        print(f"gds_macros: cells still empty: {empty}", file=sys.stderr)
        return 1
    layout.write(output)
    print(f"gds_macros: {', '.join(sorted(filled))} drawn from their LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
