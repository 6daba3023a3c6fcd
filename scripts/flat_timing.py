#!/usr/bin/env python3

import argparse
import contextlib
import io
import math
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
TILES = 8
TILE_SKEW_PS = 60.0
HIERARCHY_SKEW_PS = 120.0
BOUNDARY_SKEW_PS = 20.0
HOLD_BUFFERS_PER_BIT = 2
OUTSIDE_MIN_PS = {"SS": {"beside": 36.0, "broadcast": 62.0}, "FF": {"beside": 35.0, "broadcast": 55.0}}
BOUND_GROUPS = ("beside", "broadcast", "outputs")
ANNOTATED_SHARE = 0.999
ROUTED_STAGE = "route_eco"
CASE_TOLERANCE_PS = 3.0

DEFINITIONS = """\
Clock arrival: the midpoint of a register's early and late arrival of clk, which
is its underated arrival. Pair-wise skew (judged): over every launch and
capture register of clk joined by a path to the capture register's D pin, the
capture arrival less the launch arrival, largest in size. Spread (shown
beside it): latest less earliest arrival among the group's registers. A tile's
group holds its own registers and pairs; the hierarchy holds them all.
Boundary skew: the same difference for every pair of registers joined by a
path through a tile pin other than clk and the scan pins. Port bound margin:
the bound that the top side, skew, top clock path and port register offset
(and for outputs the capture hold time) put on a tile pin's minimum delay,
less that delay in the tile's constraints, for the worst pair of each pin."""


def read_figures(path):
    figures = {}
    with open(path) as table:
        for line in table:
            name, _, value = line.rstrip("\n").partition("\t")
            figures[name] = value
    return figures


# A figure that is missing or not a number reads as NaN, which fails every limit.
def number(figures, name):
    try:
        return float(figures[name])
    except (KeyError, ValueError):
        return math.nan


def pair(figures, name):
    try:
        low, high = figures[name].split()
        return float(low), float(high)
    except (KeyError, ValueError):
        return math.nan, math.nan


def tile_names():
    return [f"tile{tile}" for tile in range(TILES)]


def last_error(log):
    if not log.exists():
        return "no log"
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines() if "Error" in line]
    return errors[-1] if errors else "no error in the log"


class Verdict:
    def __init__(self):
        self.results = []

    def item(self, corner, name, figure, limit, passed, note="", result=None):
        result = result or ("PASS" if passed else "FAIL")
        self.results.append(result)
        line = f"{corner:3} {name:36} {figure:>12}   limit {limit:16} {result}"
        print(f"{line}   {note}" if note else line)

    def count(self, result):
        return self.results.count(result)


def judge_corner(verdict, corner, figures):
    # Inputs and link
    routed = figures["top_stage"] == ROUTED_STAGE
    verdict.item(corner, "top netlist and parasitics", figures["top_stage"], ROUTED_STAGE, routed,
                 "" if routed else "estimated from the global routes", result=None if routed else "INCOMPLETE")
    tiles = number(figures, "tile_instances")
    unlinked = number(figures, "unlinked_instances")
    verdict.item(corner, "linked instances", f"{tiles:.0f} tiles", f"{TILES}, 0 unlinked",
                 tiles == TILES and unlinked == 0, f"{unlinked:.0f} unlinked")

    owners = ["top"] + [name[len("annotated_"):] for name in figures if name.startswith("annotated_g_tile")]
    for owner in owners:
        annotated = number(figures, f"annotated_{owner}")
        missing = number(figures, f"unannotated_loaded_{owner}") if f"unannotated_loaded_{owner}" in figures else 0
        share = annotated / (annotated + missing) if annotated + missing > 0 else 0.0
        verdict.item(corner, f"parasitics of {owner}", f"{100 * share:.2f} %", f">= {100 * ANNOTATED_SHARE:.1f} %",
                     share >= ANNOTATED_SHARE, f"{annotated:.0f} drivers annotated, {missing:.0f} loaded ones not")

    # Slack
    for name, key, side in (("setup WNS", "setup_wns", "max"), ("hold WNS", "hold_wns", "min")):
        slack = number(figures, key)
        verdict.item(corner, name, f"{slack:.1f} ps", ">= 0", slack >= 0,
                     f"{figures.get(f'violating_endpoints_{side}', '-')} endpoints fail, "
                     f"{number(figures, f'core_{key}'):.1f} ps within clk alone")

    # Skew
    skews = {tile: number(figures, f"pair_skew_{tile}") for tile in tile_names()}
    worst_tile = max(skews, key=lambda tile: abs(skews[tile]) if not math.isnan(skews[tile]) else math.inf)
    spread = max(number(figures, f"spread_{tile}") for tile in tile_names())
    verdict.item(corner, "skew within a tile, pair-wise", f"{skews[worst_tile]:.1f} ps", f"<= {TILE_SKEW_PS:.0f} ps",
                 abs(skews[worst_tile]) <= TILE_SKEW_PS, f"worst in {worst_tile}, spread up to {spread:.1f} ps")
    skew = number(figures, "pair_skew_all")
    verdict.item(corner, "skew across the hierarchy, pair-wise", f"{skew:.1f} ps", f"<= {HIERARCHY_SKEW_PS:.0f} ps",
                 abs(skew) <= HIERARCHY_SKEW_PS,
                 f"spread {number(figures, 'spread_all'):.1f} ps, {figures.get('skew_pairs', '-')} pairs")

    # Tile boundary
    skew = number(figures, "boundary_skew")
    unpaired = number(figures, "boundary_pins_unpaired")
    verdict.item(corner, "boundary skew", f"{skew:.1f} ps", f"<= {BOUNDARY_SKEW_PS:.0f} ps",
                 abs(skew) <= BOUNDARY_SKEW_PS and unpaired == 0,
                 f"{figures.get('boundary_over_20ps', '-')} of {figures.get('boundary_pairs', '-')} pairs over, "
                 f"{unpaired:.0f} pins without a register pair")
    slack = number(figures, "boundary_hold_wns")
    verdict.item(corner, "hold across tile pins", f"{slack:.1f} ps", ">= 0", slack >= 0,
                 f"{figures.get('boundary_hold_violations', '-')} of {figures.get('boundary_hold_paths', '-')} "
                 "endpoints fail")
    for side, limit in OUTSIDE_MIN_PS[corner].items():
        entry = figures.get(f"boundary_outside_{side}", "")
        delay = number({"value": entry.split()[0] if entry else ""}, "value")
        verdict.item(corner, f"top side of a crossing, {side}", f"{delay:.1f} ps", f">= {limit:.0f} ps",
                     delay >= limit, f"{figures.get(f'boundary_outside_{side}_pins', '-')} input pins, "
                     f"shortest at {entry.split()[1] if len(entry.split()) > 1 else '-'}")
    most = number(figures, "boundary_hold_buffers_most")
    verdict.item(corner, "hold buffers on a tile pin net", f"{most:.0f}", f"<= {HOLD_BUFFERS_PER_BIT} per pin",
                 most <= HOLD_BUFFERS_PER_BIT,
                 f"{figures.get('boundary_hold_buffers', '-')} on {figures.get('boundary_pins', '-')} pins, "
                 f"{figures.get('boundary_bits_over_one_buffer', '-')} pins with more than one")

    # Tile port bounds
    unread = number(figures, "bound_sdc_unread")
    ungrouped = number(figures, "bound_ungrouped")
    for group in BOUND_GROUPS:
        entry = figures.get(f"bound_{group}_worst", "").split()
        margin = number({"value": entry[0] if entry else ""}, "value")
        pins = number(figures, f"bound_{group}_pins")
        breaking = number(figures, f"bound_{group}_breaking")
        unchecked = number(figures, f"bound_{group}_unchecked")
        note = f"{pins:.0f} pins, {breaking:.0f} over, worst at {entry[1] if len(entry) > 1 else '-'}"
        if not (unchecked == 0 and unread == 0 and ungrouped == 0):
            note += (f", {unchecked:.0f} pins unchecked, {unread:.0f} tile constraint lines unread, "
                     f"{ungrouped:.0f} pins in no group")
        verdict.item(corner, f"port bound, {group}", f"{margin:.1f} ps", "margin >= 0 ps",
                     pins > 0 and breaking == 0 and margin >= 0 and unchecked == 0 and unread == 0 and ungrouped == 0,
                     note)


def print_tiles(corner, figures):
    print(f"{corner}: clk arrival, skew and hold within clk by tile (ps); boundary skew is capture less launch,")
    print("pin hold is on the paths across the tile's pins, inside hold on those within the tile")
    print(f"{'':8} {'pair skew':>10} {'spread':>8} {'latency':>17} {'in skew':>17} {'out skew':>17} "
          f"{'pin hold':>9} {'inside hold':>12}")
    for tile in tile_names():
        low, high = pair(figures, f"latency_{tile}")
        skews = ["{:.1f} to {:.1f}".format(*pair(figures, f"boundary_{direction}_{tile}")) for direction in ("in", "out")]
        print(f"{tile:8} {number(figures, f'pair_skew_{tile}'):10.1f} {number(figures, f'spread_{tile}'):8.1f} "
              f"{low:8.1f} {high:8.1f} {skews[0]:>17} {skews[1]:>17} "
              f"{number(figures, f'boundary_hold_{tile}'):9.1f} {number(figures, f'inside_hold_{tile}'):12.1f}")
    low, high = pair(figures, "latency_top")
    print(f"{'top':8} {'':>10} {number(figures, 'spread_top'):8.1f} {low:8.1f} {high:8.1f}")
    print(f"{corner}: in the function mode scan_clk reaches {figures.get('scan_clk_registers', '-')} registers, "
          f"clk {figures.get('clk_registers', '-')}")
    print(f"{corner}: hold buffers by tile pin net (buffers:pins) {figures.get('boundary_hold_buffer_histogram', '-')}, "
          f"{figures.get('boundary_hold_buffers_in_tiles', '-')} of {figures.get('boundary_hold_buffers', '-')} "
          "inside the tiles")
    print(f"{corner}: port budgets count from {figures.get('port_reference', '-')}, mean arrival "
          f"{figures.get('mean_arrival_all', '-')} ps flat, {figures.get('mean_arrival_top', '-')} ps at the top")


def judge(folder):
    verdict = Verdict()
    runs = {}
    for corner in CORNERS:
        path = Path(folder) / corner / "figures.tsv"
        figures = read_figures(path) if path.exists() else {}
        if figures.get("complete") == "1" and figures.get("corner") == corner:
            runs[corner] = figures
        else:
            verdict.item(corner, "timing run", "-", "finished", False,
                         last_error(Path(folder) / corner / "flat_timing.log"))

    if runs:
        figures = next(iter(runs.values()))
        print(f"lut_engine flat: top {figures['top_netlist']} with {figures['top_spef']},")
        print(f"{TILES} x lut_tile {figures['tile_netlist']} with {figures['tile_spef']},")
        print(f"mode {figures['mode_sdc']}, case {figures['case_sdc']}, tile constraints {figures.get('tile_sdc', '-')}")
        print()
        print(DEFINITIONS)
        print()
    for corner, figures in runs.items():
        judge_corner(verdict, corner, figures)
    for corner, figures in runs.items():
        print()
        print_tiles(corner, figures)
    print()

    failed = verdict.count("FAIL")
    incomplete = verdict.count("INCOMPLETE")
    total = len(verdict.results)
    if failed:
        print(f"FLAT TIMING FAIL: {failed} of {total} items fail" + (", and the top is not routed" if incomplete else ""))
        return 1
    if incomplete:
        print("FLAT TIMING INCOMPLETE: every other item passes, but the top is not routed")
        return 1
    print(f"FLAT TIMING PASS: {total} items")
    return 0


# The case delays one tile's clock. Every input pair of that tile must move by
# that delay, every other tile's must stay, and the case must fail.
def test_late_tile(baseline, case, tile, late_ps):
    failures = []
    for corner in CORNERS:
        before = read_figures(Path(baseline) / corner / "figures.tsv")
        after = read_figures(Path(case) / corner / "figures.tsv")
        for other in tile_names():
            key = f"boundary_in_{other}"
            shift = [late - early for early, late in zip(pair(before, key), pair(after, key))]
            expected = late_ps if other == f"tile{tile}" else 0.0
            if not all(abs(moved - expected) <= CASE_TOLERANCE_PS for moved in shift):
                failures.append(f"{corner}: {other} input skew moved by {shift[0]:.1f} and {shift[1]:.1f} ps, "
                                f"not {expected:.0f}")
        if not abs(number(after, "boundary_skew")) > BOUNDARY_SKEW_PS:
            failures.append(f"{corner}: boundary skew of the case is {number(after, 'boundary_skew'):.1f} ps")
    with contextlib.redirect_stdout(io.StringIO()):
        status = judge(case)
    if status == 0:
        failures.append("the case passes the check")
    for failure in failures:
        print(failure)
    print(f"test_flat_timing: {0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Verdict of the flat timing runs at SS and FF.")
    parser.add_argument("folder", help="folder holding SS/figures.tsv and FF/figures.tsv")
    parser.add_argument("--baseline", help="folder of the unchanged runs, to test a case against")
    parser.add_argument("--late-tile", type=int, default=5, help="tile whose clock the case delays")
    parser.add_argument("--late-ps", type=float, default=40.0, help="delay the case adds, ps")
    arguments = parser.parse_args()
    if arguments.baseline:
        try:
            return test_late_tile(arguments.baseline, arguments.folder, arguments.late_tile, arguments.late_ps)
        except OSError as error:
            print(f"test_flat_timing: a run left no figures ({error})")
            print("test_flat_timing: 0 passed, 1 failed")
            return 1
    return judge(arguments.folder)


if __name__ == "__main__":
    sys.exit(main())
