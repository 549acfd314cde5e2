#!/usr/bin/env python3
"""Stream the routed DEF into GDS with the cells' and the banks' own layouts."""

import argparse
import os
import sys
import tempfile

import klayout.db as kdb

# GDS numbers of the kit's routing layers; drawn shapes, pins and pin names by datatype
ROUTING_LAYERS = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49,
    "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126,
    "TopVia2": 133, "TopMetal2": 134,
}
DRAWN, PIN, PIN_NAME = 0, 2, 25
BOUNDARY = (189, 0)


def write_layer_map(path):
    lines = []
    for name, number in ROUTING_LAYERS.items():
        if name.startswith("Via") or name.startswith("TopVia"):
            lines.append(f"{name} VIA,PIN,LEFPIN {number} {DRAWN}")
        else:
            lines.append(f"{name} NET,SPNET,VIA {number} {DRAWN}")
            lines.append(f"{name} PIN,LEFPIN {number} {PIN}")
            lines.append(f"NAME {name}/PIN {number} {PIN_NAME}")
    lines.append(f"DIEAREA ALL {BOUNDARY[0]} {BOUNDARY[1]}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="polaris_jd")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--macros", nargs="*", default=[], help="macro names, for their LEF and GDS in the kit")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", name)
                        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    gds_files = args.gds or [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    for macro in args.macros:
        lefs.append(os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef"))
        gds_files.append(os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds"))
    for path in [args.def_file] + lefs + gds_files:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no file {path}")

    cell_layouts = []
    library_cells = set()
    for path in gds_files:
        layout = kdb.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        library_cells.update(cell.name for cell in layout.each_cell())

    with tempfile.TemporaryDirectory() as scratch:
        map_file = os.path.join(scratch, "layers.map")
        write_layer_map(map_file)
        config = kdb.LEFDEFReaderConfiguration()
        config.map_file = map_file
        config.read_lef_with_def = False
        config.lef_files = [os.path.abspath(path) for path in lefs]
        config.macro_layouts = cell_layouts
        config.produce_pins = True
        config.produce_lef_pins = True
        config.produce_labels = True
        options = kdb.LoadLayoutOptions()
        options.lefdef_config = config
        layout = kdb.Layout()
        layout.read(os.path.abspath(args.def_file), options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {len(tops)} top cells: {[cell.name for cell in tops]}")
    top = tops[0]
    top.name = args.top

    # every placed cell must come from a layout, not from its LEF abstract; the reader makes a cell
    # of each via
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    missing = sorted(name for name in placed - library_cells if not name.startswith("VIA_"))
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}")

    # a pin shape must lie inside drawn metal of its layer, and the router's wire may cover only
    # part of it, so each pin is drawn as well
    pins = 0
    for name, number in ROUTING_LAYERS.items():
        index = layout.find_layer(number, PIN)
        if index is not None:
            pins += top.shapes(index).size()
            top.shapes(layout.layer(number, DRAWN)).insert(top.shapes(index))
    if pins == 0:
        sys.exit("merge_gds: no pin shapes on the top cell")

    layout.write(args.out)

    # the written file must read back with the same top cell
    check = kdb.Layout()
    check.read(args.out)
    if [cell.name for cell in check.top_cells()] != [args.top]:
        sys.exit(f"merge_gds: {args.out} reads back with top cells {[c.name for c in check.top_cells()]}")
    print(f"merge_gds: {args.out}: {sum(1 for _ in top.each_inst())} instances, "
          f"{check.cells()} cells, {pins} pin shapes")


if __name__ == "__main__":
    main()
