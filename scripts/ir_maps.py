#!/usr/bin/env python3
import argparse
import csv
import io
import math
import os
import re
import sys

import matplotlib
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.colors import Normalize
from matplotlib.patches import Rectangle
from PIL import Image

matplotlib.use("Agg")

TILE_COUNT = 8
SCALE = 1.25                 # virus power to the worst case that the limit holds for
LIMIT_PCT = 3.0
BIN_UM = 1.0
COLOURS = matplotlib.colormaps["inferno"].resampled(64)   # few enough for the PNG palette
BUMP_PITCH_UM = 50.0
PIN_SLACK_UM = 0.5           # a tile pin may sit on the outline's edge
TILE_NAME = re.compile(r"^g_tile\[(\d+)\]\.u_tile$")
COLUMNS = ("Instance", "X location", "Y location", "Voltage")
RULE = ("combined drop at a tile point = 1.25 x (the top's drop at the instance's power pin "
        "nearest that point + the tile's own drop there), both at virus power")


class InputError(Exception):
    pass


def read_drops(path, net, supply):
    """Instance names, points (um) and drops (V) of a voltage report."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    names, points, drops = [], [], []
    with handle:
        rows = csv.reader(handle)
        header = [name.strip() for name in next(rows, [])]
        if not header:
            raise InputError(f"{path}: empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)} in header {header}")
        index = [header.index(name) for name in COLUMNS]
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            if len(row) < len(header):
                raise InputError(f"{path}:{number}: short row")
            try:
                x, y, voltage = (float(row[column]) for column in index[1:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsable number in {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                raise InputError(f"{path}:{number}: not a finite number in {','.join(row)}")
            names.append(row[index[0]].strip().replace("\\", ""))
            points.append((x, y))
            drops.append(supply - voltage if net == "VDD" else voltage)
    if not names:
        raise InputError(f"{path}: no rows")
    return names, np.array(points), np.array(drops)


def read_placement(path):
    """The die size and each tile instance's origin, in um, from the top's DEF."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    units, die, origins = None, None, {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                corners = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (corners[2] - corners[0], corners[3] - corners[1]) if len(corners) == 4 else None
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif (match := placed.match(line)) and (tile := TILE_NAME.match(match[1].replace("\\", ""))):
                if match[5] != "N":
                    raise InputError(f"{path}: {match[1]} is placed {match[5]}, and only N (R0) is mapped")
                origins[int(tile[1])] = (int(match[3]), int(match[4]))
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    if sorted(origins) != list(range(TILE_COUNT)):
        raise InputError(f"{path}: places tiles {sorted(origins)}, expected 0 to {TILE_COUNT - 1}")
    return (die[0] / units, die[1] / units), {t: (x / units, y / units) for t, (x, y) in origins.items()}


def read_size(path):
    try:
        with open(path) as handle:
            match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.MULTILINE)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not match:
        raise InputError(f"{path}: no SIZE")
    return float(match[1]), float(match[2])


def nearest(points, pins):
    """Index of the nearest pin to each point, in blocks to bound memory."""
    index = np.empty(len(points), dtype=int)
    for start in range(0, len(points), 4096):
        block = points[start:start + 4096]
        index[start:start + 4096] = ((block[:, None, :] - pins[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
    return index


def raster(points, values, origin, size):
    """The worst value in each bin of BIN_UM, NaN where no point falls."""
    columns, rows = (max(1, math.ceil(length / BIN_UM)) for length in size)
    grid = np.full((rows, columns), np.nan)
    column = np.clip(((points[:, 0] - origin[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - origin[1]) / BIN_UM).astype(int), 0, rows - 1)
    np.fmax.at(grid, (row, column), values)
    return grid


def draw(axis, grid, origin, size, norm, worst, bumps, title):
    extent = (origin[0], origin[0] + size[0], origin[1], origin[1] + size[1])
    axis.imshow(grid, origin="lower", extent=extent, cmap=COLOURS, norm=norm, interpolation="nearest")
    axis.plot(*zip(*bumps), "+", color="deepskyblue", markersize=7, markeredgewidth=1.2)
    axis.plot(*worst, "o", markerfacecolor="none", markeredgecolor="cyan", markersize=11, markeredgewidth=1.8)
    axis.set_xlim(extent[:2])
    axis.set_ylim(extent[2:])
    axis.set_title(title, fontsize=8)
    axis.tick_params(labelsize=6)


def main():
    parser = argparse.ArgumentParser(
        description="Maps of the combined static drop of each tile instance and of the top's own cells, "
                    "from both levels' sign-off voltage reports, against 3% at 1.25 x virus power.")
    parser.add_argument("--top-vdd", required=True, help="the top's VDD.voltage.csv")
    parser.add_argument("--top-vss", required=True, help="the top's VSS.voltage.csv")
    parser.add_argument("--tile-vdd", required=True, help="the tile's VDD.voltage.csv")
    parser.add_argument("--tile-vss", required=True, help="the tile's VSS.voltage.csv")
    parser.add_argument("--top-def", required=True, help="the top's DEF, for the die and the tile origins")
    parser.add_argument("--tile-lef", required=True, help="the tile's LEF, for its outline")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the power and drop corner, V")
    parser.add_argument("--out", default="build/ir_maps", help="folder for ir_maps.png and ir_maps.txt")
    args = parser.parse_args()

    # INPUTS
    rails = {}
    try:
        if not args.supply > 0:
            raise InputError(f"supply {args.supply} V")
        die, origins = read_placement(args.top_def)
        tile_size = read_size(args.tile_lef)
        for net, top_path, tile_path in (("VDD", args.top_vdd, args.tile_vdd), ("VSS", args.top_vss, args.tile_vss)):
            names, points, drops = read_drops(top_path, net, args.supply)
            _, tile_points, tile_drops = read_drops(tile_path, net, args.supply)
            numbers = np.array([int(match[1]) if (match := TILE_NAME.match(name)) else -1 for name in names])
            pins = {t: np.flatnonzero(numbers == t) for t in range(TILE_COUNT)}
            if lacking := [t for t in range(TILE_COUNT) if not len(pins[t])]:
                raise InputError(f"{top_path}: no pin of tiles {lacking}, expected every tile 0 to {TILE_COUNT - 1}")
            for t in range(TILE_COUNT):
                low = np.array(origins[t]) - PIN_SLACK_UM
                high = np.array(origins[t]) + tile_size + PIN_SLACK_UM
                outside = ~np.all((points[pins[t]] >= low) & (points[pins[t]] <= high), axis=1)
                if outside.any():
                    x, y = points[pins[t]][outside.argmax()]
                    raise InputError(f"{top_path}: pin of g_tile[{t}].u_tile at ({x:g}, {y:g}) lies outside "
                                     f"its outline in {args.top_def}")
            own = numbers < 0
            if not own.any():
                raise InputError(f"{top_path}: no row of the top's own cells")
            rails[net] = dict(points=points, drops=drops, pins=pins, own=own,
                              tile_points=tile_points, tile_drops=tile_drops)
    except InputError as error:
        print(f"ERROR: {error}")
        return 2

    # COMBINED DROP PER INSTANCE
    supply_mv = args.supply * 1e3
    limit_mv = LIMIT_PCT / 100 * supply_mv
    counts = ", ".join(f"{net} {'-'.join(sorted({str(len(pins)) for pins in rail['pins'].values()}, key=int))}"
                       for net, rail in rails.items())
    lines = [f"# {RULE}",
             f"# power pin rows per instance in the top's reports: {counts}",
             f"# limit {LIMIT_PCT:g}% of {args.supply:.3f} V = {limit_mv:.2f} mV; every mV figure is at "
             f"{SCALE} x virus power, and top + tile = worst",
             f"{'instance':<18} {'rail':<4} {'worst mV':>8} {'%':>6} {'x um':>8} {'y um':>8} "
             f"{'top mV':>7} {'tile mV':>7}  result"]
    maps = {net: [] for net in rails}
    misses = 0
    for t in range(TILE_COUNT):
        for net, rail in rails.items():
            points = rail["tile_points"] + origins[t]
            pins = rail["pins"][t]
            top = SCALE * rail["drops"][pins][nearest(points, rail["points"][pins])] * 1e3
            tile = SCALE * rail["tile_drops"] * 1e3
            combined = top + tile
            worst = combined.argmax()
            percent = 100 * combined[worst] / supply_mv
            result = "ok" if combined[worst] <= limit_mv else "MISS"
            misses += result == "MISS"
            x, y = points[worst]
            lines.append(f"g_tile[{t}].u_tile   {net:<4} {combined[worst]:8.2f} {percent:6.2f} {x:8.2f} {y:8.2f} "
                         f"{top[worst]:7.2f} {tile[worst]:7.2f}  {result}")
            maps[net].append((raster(points, 100 * combined / supply_mv, origins[t], tile_size),
                              (x, y), f"g_tile[{t}] {net}  {percent:.2f}%"))

    # TOP'S OWN CELLS
    for net, rail in rails.items():
        points, drops = rail["points"][rail["own"]], SCALE * rail["drops"][rail["own"]] * 1e3
        worst = drops.argmax()
        percent = 100 * drops[worst] / supply_mv
        x, y = points[worst]
        lines.append(f"top's own cells    {net:<4} {drops[worst]:8.2f} {percent:6.2f} {x:8.2f} {y:8.2f}"
                     f"   ({percent / SCALE:.2f}% at virus power, judged by sign-off)")
        maps[net].insert(0, (raster(points, 100 * drops / supply_mv, (0, 0), die), (x, y),
                             f"lut_engine {net}, own cells  {percent:.2f}%"))
    lines.append(f"{misses} of {2 * TILE_COUNT} instance rails miss {LIMIT_PCT:g}%")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "ir_maps.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # FIGURE
    bumps = {"VDD": [], "VSS": []}
    for i in range(int((die[0] - BUMP_PITCH_UM / 2) // BUMP_PITCH_UM) + 1):
        for j in range(int((die[1] - BUMP_PITCH_UM / 2) // BUMP_PITCH_UM) + 1):
            bumps["VDD" if (i + j) % 2 == 0 else "VSS"].append((BUMP_PITCH_UM * (i + 0.5), BUMP_PITCH_UM * (j + 0.5)))

    figure = plt.figure(figsize=(15, 20))
    grid = figure.add_gridspec(4, TILE_COUNT + 1, height_ratios=[die[1], tile_size[1], die[1], tile_size[1]],
                               width_ratios=[1] * TILE_COUNT + [0.12], hspace=0.25, wspace=0.15)
    for row, net in ((0, "VDD"), (2, "VSS")):
        values = np.concatenate([panel[0][np.isfinite(panel[0])] for panel in maps[net]])
        norm = Normalize(values.min(), values.max())
        axis = figure.add_subplot(grid[row, :TILE_COUNT])
        draw(axis, maps[net][0][0], (0, 0), die, norm, maps[net][0][1], bumps[net], maps[net][0][2])
        for t in range(TILE_COUNT):
            axis.add_patch(Rectangle(origins[t], *tile_size, fill=False, edgecolor="grey", linewidth=0.6))
            axis.text(origins[t][0] + tile_size[0] / 2, origins[t][1] + tile_size[1] / 2, f"g_tile[{t}]",
                      ha="center", va="center", fontsize=8, color="grey")
        for t in range(TILE_COUNT):
            panel = figure.add_subplot(grid[row + 1, t])
            draw(panel, maps[net][t + 1][0], origins[t], tile_size, norm, maps[net][t + 1][1], bumps[net],
                 maps[net][t + 1][2])
            panel.locator_params(axis="x", nbins=3)
        bar = figure.colorbar(axis.images[0], cax=figure.add_subplot(grid[row:row + 2, TILE_COUNT]))
        bar.set_label(f"{net} drop, % of {args.supply:.2f} V at {SCALE} x virus power", fontsize=8)
        bar.ax.tick_params(labelsize=7)
    figure.text(0.5, 0.07,
                f"Instance maps: {RULE}.\nPower pin rows per instance in the top's reports: {counts}. Top maps: "
                f"the top's own cells at {SCALE} x virus power, tile outlines in grey.\nEach map shows the worst "
                f"point per {BIN_UM:g} um bin, in top coordinates. Circles mark each panel's worst point, crosses "
                f"the rail's bump centres. Limit {LIMIT_PCT:g}%.",
                ha="center", fontsize=9)

    # A palette of 256 colours keeps the picture small enough to commit.
    image = io.BytesIO()
    figure.savefig(image, format="png", dpi=75, bbox_inches="tight")
    path = os.path.join(args.out, "ir_maps.png")
    Image.open(image).convert("RGB").quantize(colors=256).save(path, optimize=True)
    print(f"maps in {path}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
