"""Picture of an ECO'd partition: every placed cell as a grey box, the
macros in green, the cells that the ECO added in red (one name a line in
the cell list), drawn from the final DEF and the LEF sizes with KLayout.

usage: picture.py DEF CELL_LIST PNG WIDTH_PX LEF...
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_file, cell_list, png, width = sys.argv[1:5]
    sizes = lef_sizes(sys.argv[5:])
    new_cells = set()
    with open(cell_list) as handle:
        for line in handle:
            if line.strip():
                new_cells.add(line.split()[0].replace("\\", ""))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "cell", "macro", "new"), 1)}
    units = 1000.0
    in_components = False
    counts = {"cell": 0, "macro": 0, "new": 0}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                top.shapes(layers["die"]).insert(db.DBox(numbers[0] / units, numbers[1] / units,
                                                         numbers[2] / units, numbers[3] / units))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                    continue
                if master not in sizes:
                    raise SystemExit("picture: no LEF size for %s" % master)
                w, h = sizes[master]
                if orient in ("W", "E", "FW", "FE"):
                    w, h = h, w
                x0, y0 = int(x) / units, int(y) / units
                kind = "new" if name.replace("\\", "") in new_cells else ("macro" if w > 10 else "cell")
                counts[kind] += 1
                top.shapes(layers[kind]).insert(db.DBox(x0, y0, x0 + w, y0 + h))
    if counts["new"] != len(new_cells):
        raise SystemExit("picture: %d of %d new cells found in the DEF" % (counts["new"], len(new_cells)))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colors = {"die": 0x000000, "cell": 0xb0b0b0, "macro": 0x4caf50, "new": 0xe00000}
    for kind, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@%d" % (layer + 1, index + 1)
        props.source_layer_index = layer
        props.fill_color = colors[kind]
        props.frame_color = colors[kind]
        props.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    pixels = int(width)
    view.save_image(png, pixels, int(pixels * box.height() / box.width()) + 1)
    print("picture: %d cells, %d macros, %d new cells in red" % (counts["cell"], counts["macro"], counts["new"]))


if __name__ == "__main__":
    main()
