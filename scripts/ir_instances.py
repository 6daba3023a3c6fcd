#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

TILE_COUNT = 8
SCALE = 1.25                 # virus power to the worst case that the limit holds for
LIMIT_PCT = 3.0
TILE_NAME = re.compile(r"^g_tile\[(\d+)\]\.u_tile$")

COLUMNS = {
    "instance": ("instance", "inst"),
    "voltage": ("voltage", "volts", "voltage_v"),
}


class InputError(Exception):
    pass


def column(header, key):
    names = [name.strip().lower() for name in header]
    for candidate in COLUMNS[key]:
        if candidate in names:
            return names.index(candidate)
    raise InputError(f"no {key} column in header {header}")


def pin_voltages(path):
    """Voltages at each tile instance's pins, by tile number."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise InputError(f"{path}: empty")
        instance_column = column(header, "instance")
        voltage_column = column(header, "voltage")
        tiles = {}
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            if len(row) <= max(instance_column, voltage_column):
                raise InputError(f"{path}:{number}: short row")
            name = row[instance_column].strip().replace("\\", "")
            try:
                voltage = float(row[voltage_column])
            except ValueError:
                raise InputError(f"{path}:{number}: voltage '{row[voltage_column]}' is no number")
            if not math.isfinite(voltage):
                raise InputError(f"{path}:{number}: voltage {voltage}")
            match = TILE_NAME.match(name)
            if match:
                tiles.setdefault(int(match.group(1)), []).append(voltage)
    if sorted(tiles) != list(range(TILE_COUNT)):
        raise InputError(f"{path}: pins of tiles {sorted(tiles)}, expected 0 to {TILE_COUNT - 1}")
    return tiles


def worst_drop(path, net, supply):
    """The worst drop in mV over every pin of a level's own voltage report."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise InputError(f"{path}: empty")
        voltage_column = column(header, "voltage")
        voltages = []
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                voltages.append(float(row[voltage_column]))
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: no voltage")
    if not voltages:
        raise InputError(f"{path}: no pins")
    return (supply - min(voltages)) * 1e3 if net == "VDD" else max(voltages) * 1e3


def tile_drops(entries):
    drops = {}
    for entry in entries:
        net, _, value = entry.partition("=")
        try:
            drops[net] = float(value)
        except ValueError:
            raise InputError(f"tile drop '{entry}' is not NET=MV")
        if not math.isfinite(drops[net]) or drops[net] < 0:
            raise InputError(f"tile drop '{entry}' is not a drop in mV")
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise InputError(f"no tile drop for {net}")
    return drops


def main():
    parser = argparse.ArgumentParser(
        description="Top drop at each tile's pins plus the tile's own drop, scaled from the "
                    "virus power by 1.25, against 3% of the supply.")
    parser.add_argument("--vdd", required=True, help="per-pin voltages of VDD at virus power (CSV)")
    parser.add_argument("--vss", required=True, help="per-pin voltages of VSS at virus power (CSV)")
    parser.add_argument("--tile-drop", action="append", default=[], metavar="NET=MV",
                        help="the tile's own worst drop at virus power, for VDD and VSS")
    parser.add_argument("--tile-vdd", help="the tile's own VDD voltage report, instead of --tile-drop")
    parser.add_argument("--tile-vss", help="the tile's own VSS voltage report, instead of --tile-drop")
    parser.add_argument("--supply", type=float, required=True,
                        help="supply of the corner that the power was computed at, V")
    args = parser.parse_args()

    try:
        if not args.supply > 0:
            raise InputError(f"supply {args.supply} V")
        if args.tile_vdd and args.tile_vss:
            own = {"VDD": worst_drop(args.tile_vdd, "VDD", args.supply),
                   "VSS": worst_drop(args.tile_vss, "VSS", args.supply)}
        else:
            own = tile_drops(args.tile_drop)
        rails = {"VDD": pin_voltages(args.vdd), "VSS": pin_voltages(args.vss)}
    except InputError as error:
        print(f"ERROR: {error}")
        return 2

    limit_mv = LIMIT_PCT / 100 * args.supply * 1e3
    print(f"limit {LIMIT_PCT}% of {args.supply:.3f} V = {limit_mv:.2f} mV at {SCALE} x virus power")
    print(f"{'instance':<18} {'rail':<4} {'top mV':>7} {'tile mV':>7} {'x1.25 mV':>8} {'%':>6}  result")
    misses = 0
    for t in range(TILE_COUNT):
        for net, tiles in rails.items():
            if net == "VDD":
                top = (args.supply - min(tiles[t])) * 1e3
            else:
                top = max(tiles[t]) * 1e3
            total = SCALE * (top + own[net])
            percent = 100 * total / (args.supply * 1e3)
            result = "ok" if total <= limit_mv else "MISS"
            misses += result == "MISS"
            print(f"g_tile[{t}].u_tile   {net:<4} {top:7.2f} {own[net]:7.2f} {total:8.2f} {percent:6.2f}  {result}")
    print(f"{misses} of {2 * TILE_COUNT} instance rails miss")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
