#!/usr/bin/env python3
"""Reads the block's GDS back with KLayout: one top cell of the block's size, every SRAM master
present with its layout, and nothing on TopMetal2 (134/0 to 134/255), which chip power owns.

usage: views_gds.py GDS LEF
"""
import re
import sys

import klayout.db as db

TOP = 'polaris_jd'
MACROS = ('RM_IHPSG13_1P_512x64_c2_bm_bist', 'RM_IHPSG13_1P_256x32_c2_bm_bist')
TOPMETAL2 = 134


def main():
    gds_path, lef_path = sys.argv[1:3]
    failures = []
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        failures.append('top cells {}, expected {}'.format(tops, TOP))

    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(lef_path).read())
    if not size:
        failures.append('no SIZE in ' + lef_path)
    elif layout.cell(TOP) is not None:
        box = layout.cell(TOP).dbbox()
        width, height = float(size.group(1)), float(size.group(2))
        if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
            failures.append('layout {} lies outside the abstract of {} x {} um'.format(box, width, height))

    for macro in MACROS:
        cell = layout.cell(macro)
        if cell is None or cell.bbox().empty():
            failures.append('no layout for ' + macro)

    shapes_on_top_metal2 = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2:
            for cell in layout.each_cell():
                shapes_on_top_metal2 += cell.shapes(index).size()
    if shapes_on_top_metal2:
        failures.append('{} shapes on TopMetal2'.format(shapes_on_top_metal2))

    instances = sum(1 for _ in layout.cell(TOP).each_inst()) if layout.cell(TOP) else 0
    print('views: {}: top {}, {} cells, {} instances in the top, {} shapes on TopMetal2'.format(
        gds_path, ','.join(tops), layout.cells(), instances, shapes_on_top_metal2))
    for failure in failures:
        print('views: FAIL ' + failure)
    if failures:
        sys.exit(1)
    print('views: PASS gds')


if __name__ == '__main__':
    main()
