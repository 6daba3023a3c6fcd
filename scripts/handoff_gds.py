#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

LEVELS = ("lut_tile", "lut_engine")
TILE_COUNT = 8
TOLERANCE_UM = 0.001  # below one manufacturing grid step of ASAP7 (1 nm)


def lef_outline(path, macro):
    """SIZE and ORIGIN of one macro, in um, or None if the macro is absent."""
    text = open(path).read()
    found = re.search(rf"^\s*MACRO\s+{macro}\s*$(.*?)^\s*END\s+{macro}\s*$", text, re.M | re.S)
    if not found:
        return None
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        return None
    ox, oy = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    # LEF's ORIGIN moves the macro's own origin: the outline starts at -ORIGIN.
    return (-ox, -oy, -ox + float(size.group(1)), -oy + float(size.group(2)))


def close(a, b):
    return all(abs(x - y) <= TOLERANCE_UM for x, y in zip(a, b))


def box(values):
    return "{:.3f} {:.3f} {:.3f} {:.3f}".format(*(value + 0.0 for value in values))


def main():
    folder, report_path = sys.argv[1:3]
    lines = []
    failures = []

    def figure(name, value):
        lines.append(f"{name} {value}")

    def fail(text):
        failures.append(text)
        lines.append(f"FAIL gds {text}")

    layouts = {}
    for level in LEVELS:
        gds = os.path.join(folder, level, f"{level}.gds")
        lef = os.path.join(folder, level, f"{level}.lef")
        missing = [path for path in (gds, lef) if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if missing:
            for path in missing:
                fail(f"missing {path}")
            continue

        layout = db.Layout()
        layout.read(gds)
        cell = layout.cell(level)
        top_names = sorted(top.name for top in layout.top_cells())
        figure(f"gds_{level}_top_cells", ",".join(top_names))
        if cell is None:
            fail(f"{level}: no cell {level} in {gds}")
            continue
        layouts[level] = layout
        if top_names != [level]:
            fail(f"{level}: the stream's top cells are {top_names}, not {level} alone")

        bbox = cell.dbbox()
        gds_box = (bbox.left, bbox.bottom, bbox.right, bbox.top)
        outline = lef_outline(lef, level)
        figure(f"gds_{level}_bbox_um", box(gds_box))
        if outline is None:
            fail(f"{level}: no MACRO {level} with a SIZE in {lef}")
        else:
            figure(f"lef_{level}_outline_um", box(outline))
            if not close(gds_box, outline):
                fail(f"{level}: stream box {box(gds_box)} against LEF outline {box(outline)}")

        children = list(cell.each_child_cell())
        instances = sum(inst.size() for inst in cell.each_inst())
        figure(f"gds_{level}_child_cells", len(children))
        figure(f"gds_{level}_instances", instances)
        if not children:
            fail(f"{level}: the cell has no child cells")

        if level != "lut_engine":
            continue

        # The tile inside the top
        tile = layout.cell("lut_tile")
        tile_index = tile.cell_index() if tile is not None else None
        is_child = tile_index is not None and tile_index in children
        tiles = [inst for inst in cell.each_inst() if inst.cell_index == tile_index] if is_child else []
        placed = [tile.bbox().transformed(trans).to_dtype(layout.dbu)
                  for inst in tiles for trans in inst.cell_inst.each_cplx_trans()]
        figure("gds_lut_engine_has_lut_tile_child", "yes" if is_child else "no")
        figure("gds_lut_engine_lut_tile_instances", len(placed))
        if not is_child:
            fail("lut_engine: lut_tile is not a child cell of the top")
        elif len(placed) != TILE_COUNT:
            fail(f"lut_engine: {len(placed)} lut_tile instances against {TILE_COUNT}")
        outside = [b for b in placed if not bbox.enlarged(TOLERANCE_UM, TOLERANCE_UM).contains(b.p1)
                   or not bbox.enlarged(TOLERANCE_UM, TOLERANCE_UM).contains(b.p2)]
        if outside:
            fail(f"lut_engine: {len(outside)} lut_tile instances reach outside the top's box")
        overlaps = sum(1 for i, a in enumerate(placed) for b in placed[i + 1:] if a.overlaps(b))
        figure("gds_lut_engine_lut_tile_overlaps", overlaps)
        if overlaps:
            fail(f"lut_engine: {overlaps} pairs of lut_tile instances overlap")
        if is_child:
            figure("gds_lut_engine_lut_tile_origins_um",
                   ",".join(f"{b.left:.3f}:{b.bottom:.3f}" for b in sorted(placed, key=lambda b: (b.left, b.bottom))))

    # The tile merged into the top against the tile's own stream
    if "lut_engine" in layouts and "lut_tile" in layouts:
        own = layouts["lut_tile"].cell("lut_tile")
        merged = layouts["lut_engine"].cell("lut_tile")
        if merged is not None:
            own_box = own.dbbox()
            merged_box = merged.dbbox()
            own_children = len(list(own.each_child_cell()))
            merged_children = len(list(merged.each_child_cell()))
            own_instances = sum(inst.size() for inst in own.each_inst())
            merged_instances = sum(inst.size() for inst in merged.each_inst())
            same = (close((own_box.left, own_box.bottom, own_box.right, own_box.top),
                          (merged_box.left, merged_box.bottom, merged_box.right, merged_box.top))
                    and own_children == merged_children and own_instances == merged_instances)
            figure("gds_lut_tile_in_top_matches_tile_gds",
                   f"{'yes' if same else 'no'} ({merged_children} child cells, {merged_instances} instances)")
            if not same:
                fail(f"the lut_tile inside the top ({box((merged_box.left, merged_box.bottom, merged_box.right, merged_box.top))},"
                     f" {merged_children} child cells, {merged_instances} instances) is not the tile's own"
                     f" ({box((own_box.left, own_box.bottom, own_box.right, own_box.top))}, {own_children}, {own_instances})")

    lines.append(f"gds {'FAIL' if failures else 'PASS'}")
    with open(report_path + ".next", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(report_path + ".next", report_path)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
