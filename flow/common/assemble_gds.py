"""Stream the top's final DEF to GDS with the cells' layouts, and merge in
each hardened partition's GDS by cell name.

Usage: assemble_gds.py DEF OUT.gds TOP LYT LEF... -- CELL_GDS... -- PARTITION_GDS...
"""

import os
import sys

import klayout.db as db

import gds_merge


def merge_partitions(layout, paths):
    # A partition's GDS holds its own copies of the standard cells and the
    # SRAMs. A cell that the top already draws keeps the top's layout, and
    # only the empty ones (the partition's own cell, and cells that the top
    # lacks) are filled from the partition.
    for path in paths:
        partition = db.Layout()
        partition.read(path)
        if abs(partition.dbu - layout.dbu) > 1e-12:
            sys.exit(f"assemble_gds: {path} has a database unit of {partition.dbu}, the top {layout.dbu}")
        targets = {}
        filled = []
        for cell in partition.each_cell():
            target = layout.cell(cell.name)
            if target is None:
                target = layout.create_cell(cell.name)
            if target.is_empty():
                filled.append(cell)
            targets[cell.cell_index()] = target.cell_index()
        for cell in filled:
            target = layout.cell(targets[cell.cell_index()])
            for index in partition.layer_indexes():
                shapes = cell.shapes(index)
                if not shapes.is_empty():
                    target.shapes(layout.layer(partition.get_info(index))).insert(shapes)
            for inst in cell.each_inst():
                array = inst.cell_inst.dup()
                array.cell_index = targets[array.cell_index]
                target.insert(array)
        print(f"assemble_gds: {path}, {len(filled)} cells filled, "
              f"{len(targets) - len(filled)} already drawn in the top")


def check_partitions(layout, top, paths):
    errors = 0
    for path in paths:
        partition = db.Layout()
        partition.read(path)
        names = [cell.name for cell in partition.top_cells()]
        if len(names) != 1:
            print(f"assemble_gds: {path} has top cells {names}, not one")
            errors += 1
            continue
        cell = layout.cell(names[0])
        if cell is None or cell.is_empty():
            print(f"assemble_gds: {names[0]} from {path} is not in the top or has no layout")
            errors += 1
            continue
        placed = sum(1 for _ in top.each_inst() if _.cell.name == names[0])
        if placed == 0:
            print(f"assemble_gds: the top places no {names[0]}")
            errors += 1
        print(f"assemble_gds: {names[0]} merged from {path}, placed {placed} times")
    return errors


def main(argv):
    if argv.count("--") != 2 or len(argv) < 8:
        sys.exit(__doc__)
    first = argv.index("--")
    second = argv.index("--", first + 1)
    def_path, out_path, top_name, lyt_path = argv[1:5]
    # The DEF reader looks for a relative LEF path beside the DEF, where the
    # partitions' views are not, and then draws them as empty cells of no
    # size, which puts every mirrored copy at the wrong origin.
    lef_paths = [os.path.abspath(path) for path in argv[5:first]]
    cell_paths = argv[first + 1:second]
    partition_paths = argv[second + 1:]
    if not partition_paths:
        sys.exit("assemble_gds: no partition GDS given")

    layout = gds_merge.read_def(def_path, lyt_path, lef_paths)
    top = gds_merge.merge_cells(layout, top_name, cell_paths)
    merge_partitions(layout, partition_paths)
    copied = gds_merge.copy_pins_to_drawn(layout, top)
    errors = gds_merge.check_cells(layout, top)
    errors += check_partitions(layout, top, partition_paths)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    orphans = [cell.name for cell in result.each_cell()
               if cell.name != top_name and cell.parent_cells() == 0]
    for name in orphans:
        print(f"assemble_gds: orphan cell {name}")
    result.write(out_path, gds_merge.save_options())

    print(f"assemble_gds: {out_path}, {len(list(result.each_cell()))} cells, "
          f"{copied} pin shapes also drawn, {errors + len(orphans)} errors")
    return 1 if errors or orphans else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
