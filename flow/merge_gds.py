# GDS of the final layout: the DEF streamed with the kit's layer map, and the cells' own layouts
# merged in as instances. Run as klayout -zz -r flow/merge_gds.py -rd NAME=VALUE ...
#   tech, lefs, def_file, cell_gds, allow_empty, top, out

import os
import re
import sys

import pya


def merge(tech_file, lef_files, def_file, gds_files, allow_empty, top_name, out_file):
    missing = [name for name in [tech_file, def_file, *lef_files, *gds_files] if not os.path.isfile(name)]
    if not lef_files or not gds_files or missing:
        print(f"merge: missing {' '.join(missing)}")
        return 1

    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # The technology names its LEF relative to the DEF's folder; full paths keep the vias.
    options.lefdef_config.lef_files = lef_files

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"merge: no cell {top_name} in {def_file}")
        return 1

    # Cells from LEF abstracts are emptied, so that the GDS libraries fill them. Vias that the
    # DEF reader made from the LEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    # Only the top and what it places go into the output.
    final = pya.Layout()
    final.dbu = layout.dbu
    final.create_cell(top_name).copy_tree(top)

    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in final.each_cell():
        if cell.name == top_name:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge: {cell.name} has no layout and stays empty")
            else:
                print(f"merge: {cell.name} has no layout in {' '.join(gds_files)}")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge: {cell.name} is placed nowhere")
            errors += 1

    final.write(out_file)
    print(f"merge: wrote {out_file} with {final.cells()} cells, {errors} errors")
    return 1 if errors else 0


sys.exit(merge(tech, lefs.split(), def_file, cell_gds.split(), allow_empty, top, out))  # noqa: F821
