"""Stream a final DEF to GDS and merge in the cells' own layouts.

Usage: gds_merge.py DEF OUT.gds TOP LYT LEF... -- GDS...
"""

import re
import sys

import klayout.db as db

# cells that ship no layout and stay empty, drawn by their LEF pins elsewhere
ALLOW_EMPTY = re.compile(r"fakeram_.*")

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def save_options():
    # No time stamps in the library and structure headers, so that the same
    # layout always gives the same file and the same hash.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    return options


def read_def(def_path, lyt_path, lef_paths):
    tech = db.Technology()
    tech.load(lyt_path)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, so the
    # full list is given here instead.
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def merge_cells(layout, top_name, gds_paths):
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_merge: no cell {top_name} in the DEF")
    # The DEF reader gives each master its LEF outline and pins. Those are
    # cleared so that the cells' GDS fills them, while via cells stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in gds_paths:
        layout.read(path)
    return top


def copy_pins_to_drawn(layout, top):
    # The partition's pins are written on the pin datatype only. The same
    # shapes go on the drawn datatype, so that the metal under a pin exists
    # where the router's wire stops short of the pin's far end.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = top.shapes(index)
        for shape in shapes.each():
            top.shapes(drawn).insert(shape)
            copied += 1
    return copied


def check_cells(layout, top):
    errors = 0
    used = set()
    top.called_cells() and used.update(top.called_cells())
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and not ALLOW_EMPTY.match(cell.name):
            print(f"gds_merge: cell {cell.name} has no layout")
            errors += 1
    return errors


def main(argv):
    if "--" not in argv or len(argv) < 6:
        sys.exit(__doc__)
    split = argv.index("--")
    def_path, out_path, top_name, lyt_path = argv[1:5]
    lef_paths = argv[5:split]
    gds_paths = argv[split + 1:]

    layout = read_def(def_path, lyt_path, lef_paths)
    top = merge_cells(layout, top_name, gds_paths)
    copied = copy_pins_to_drawn(layout, top)
    errors = check_cells(layout, top)

    # Only the design's tree is written, so cells of the kit's GDS that the
    # design does not use are left out.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    orphans = [cell.name for cell in result.each_cell()
               if cell.name != top_name and cell.parent_cells() == 0]
    for name in orphans:
        print(f"gds_merge: orphan cell {name}")
    result.write(out_path, save_options())

    print(f"gds_merge: {out_path}, {len(list(result.each_cell()))} cells, "
          f"{copied} pin shapes also drawn, {errors + len(orphans)} errors")
    return 1 if errors or orphans else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
