#!/usr/bin/env python3
# ============================================================================
# gds_merge.py  Final DEF and the kit's cell layouts into one GDS
# ============================================================================
import argparse
import os
import re
import sys

import klayout.db as db

# Every standard cell must find its layout. Macros whose layout the kit does
# not ship keep their LEF abstract (pins and outline), which the sign-off
# treats as a black box, and the via cells stay as the DEF reader made them.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def kit_files(platform, macro):
    lef = os.path.join(platform, "lef")
    return {
        "lyt": os.path.join(platform, "KLayout", "asap7.lyt"),
        "lefs": [os.path.join(lef, "asap7_tech_1x_201209.lef")]
                + [os.path.join(lef, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
                + [os.path.join(lef, f"{macro}.lef")],
        "gds": [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "R", "SL")],
    }


def read_def(def_file, lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths are given whole, so the layer map and vias do not depend on
    # the folder the DEF lies in.
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def merge_cells(layout, gds_files):
    """Replaces each cell's LEF abstract by its layout; returns the cells left abstract."""
    libraries = []
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    top = layout.top_cell()
    abstract = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        source = None
        for library in libraries:
            if library.has_cell(cell.name):
                source = library.cell(cell.name)
                break
        if source is None:
            abstract.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
    return abstract


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell layouts")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--macro", default="fakeram_256x128")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    files = kit_files(platform, arguments.macro)
    for path in [files["lyt"], *files["lefs"], *files["gds"], arguments.def_file]:
        if not os.path.isfile(path):
            print(f"missing {path}")
            return 1

    layout = read_def(arguments.def_file, files["lyt"], files["lefs"])
    abstract = merge_cells(layout, files["gds"])
    missing = [name for name in abstract if STANDARD_CELL.search(name)]
    if missing:
        print(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
        return 1

    top = layout.top_cell()
    placed = sum(1 for _ in top.each_inst())
    os.makedirs(os.path.dirname(os.path.abspath(arguments.gds_file)), exist_ok=True)
    layout.write(arguments.gds_file)
    kept = sorted(name for name in abstract if not name.lower().startswith("via"))
    print(f"top {top.name}: {placed} instances, {layout.cells()} cells, kept as abstracts: {' '.join(kept) or 'none'}")
    print(f"wrote {arguments.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
