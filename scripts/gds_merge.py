#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_merge.py
# Streams the final DEF out with cell layouts
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

import klayout.db as kdb

MACROS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

# Kit cells that are laid out inside the memories and may stay empty
ALLOW_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")


def kit_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    memories = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
            os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    gds = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    for macro in MACROS:
        local = os.path.join(platform, "lef", macro + ".lef")
        lefs.append(local if os.path.exists(local) else os.path.join(memories, "lef", macro + ".lef"))
        gds.append(os.path.join(memories, "gds", macro + ".gds"))
    for path in lefs + gds:
        if not os.path.exists(path):
            sys.exit(f"gds_merge: missing {path}")
    return platform, lefs, gds


def read_def(def_path, platform, lefs):
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # Paths are given in full, because the technology's own are taken from
    # the folder of the DEF.
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    layout = kdb.Layout()
    layout.read(def_path, options)
    return layout


def merge_cells(layout, gds_files):
    top = layout.top_cell()
    wanted = {cell.name for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")}
    replaced = set()
    for path in gds_files:
        library = kdb.Layout()
        library.read(path)
        for source in library.each_cell():
            if source.name in wanted and source.name not in replaced:
                target = layout.cell(source.name)
                target.clear()
                target.copy_tree(source)
                replaced.add(source.name)
    missing = sorted(wanted - replaced)
    return replaced, missing


def empty_cells(layout):
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() and not ALLOW_EMPTY.fullmatch(cell.name):
            empty.append(cell.name)
    return empty


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF out with the layouts of its cells")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    platform, lefs, gds_files = kit_files()
    layout = read_def(arguments.def_path, platform, lefs)
    top = layout.top_cell()
    replaced, missing = merge_cells(layout, gds_files)
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cells have no layout: {' '.join(missing[:10])}")
    empty = empty_cells(layout)
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells are empty: {' '.join(empty[:10])}")

    layout.write(arguments.out)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds_merge: {top.name} with {instances} instances and {len(replaced)} cell layouts")
    print(f"gds_merge: wrote {arguments.out}")


if __name__ == "__main__":
    main()
