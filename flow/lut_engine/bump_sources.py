#!/usr/bin/env python3
import argparse
import re
import sys

BUMP_PITCH = 50.0
BUMP_FIRST = 25.0
PAD_SIZE = 20.0


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"{path}: no units, die area or special nets")
    dbu = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / dbu
    height = (int(die.group(4)) - int(die.group(2))) / dbu

    straps = {}
    net = None
    for line in section.group(0).splitlines():
        start = re.match(r"\s+- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        wire = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)", line)
        if wire and net:
            strap_width = int(wire.group(1)) / dbu
            x = int(wire.group(2)) / dbu
            straps.setdefault(net, []).append((x - strap_width / 2, x + strap_width / 2))
    return width, height, straps


def bumps(width, height):
    i = 0
    while BUMP_FIRST + BUMP_PITCH * i <= width:
        j = 0
        while BUMP_FIRST + BUMP_PITCH * j <= height:
            yield i, j, BUMP_FIRST + BUMP_PITCH * i, BUMP_FIRST + BUMP_PITCH * j
            j += 1
        i += 1


def sources(width, height, straps, step):
    points = {"VDD": [], "VSS": []}
    pads = {"VDD": 0, "VSS": 0}
    for i, j, x, y in bumps(width, height):
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        pads[net] += 1
        count = max(1, round(PAD_SIZE / step))
        for left, right in sorted(set(straps.get(net, []))):
            low = max(left, x - PAD_SIZE / 2)
            high = min(right, x + PAD_SIZE / 2)
            if high <= low:
                continue
            for k in range(count):
                offset = (k + 0.5) * PAD_SIZE / count - PAD_SIZE / 2
                points[net].append(((low + high) / 2, y + offset))
    return points, pads


def main():
    parser = argparse.ArgumentParser(
        description="Feed points where each rail's M9 straps cross that rail's bump pads.")
    parser.add_argument("def_file", help="layout with the power grid")
    parser.add_argument("--step", type=float, default=5.0,
                        help="spacing of points along each crossing, um")
    parser.add_argument("--toml", required=True, help="sources for the [power] table")
    parser.add_argument("--vsrc", help="prefix of the IR solver's source files")
    parser.add_argument("--supply", type=float, default=0.70, help="V")
    args = parser.parse_args()

    width, height, straps = read_def(args.def_file)
    points, pads = sources(width, height, straps, args.step)
    for net in ("VDD", "VSS"):
        if not points[net]:
            sys.exit(f"{net}: no M9 strap crosses a {net} pad")

    with open(args.toml, "w") as out:
        out.write(f"# Written by flow/lut_engine/bump_sources.py from {args.def_file}.\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            rows = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
            out.write(f"sources.{net} = [{rows}]\n")
    for net, volts in (("VDD", args.supply), ("VSS", 0.0)) if args.vsrc else ():
        with open(f"{args.vsrc}{net}.vsrc", "w") as out:
            for x, y in points[net]:
                out.write(f"{x:.3f},{y:.3f},1.0,{volts}\n")

    print(f"die {width:.3f} x {height:.3f} um")
    for net in ("VDD", "VSS"):
        print(f"{net}: {pads[net]} pads, {len(set(straps.get(net, [])))} M9 straps, "
              f"{len(points[net])} feed points")


if __name__ == "__main__":
    main()
