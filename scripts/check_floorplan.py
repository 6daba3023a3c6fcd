#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

# Floorplan and scan targets of each level. Utilization counts cells and taps
# over the core; placement adds port buffers and repair, hence the tolerance.
TARGETS = {
    "lut_tile": {
        "utilization": 0.62,
        "aspect": 3.0,
        "pin_edges": {"N", "S"},
        "chains": 8,
    },
    "lut_engine": {
        "pin_edges": {"N", "S", "W"},
        "chains": 8,
        "macro": "lut_tile",
        "macro_orientation": "N",
        "channel_um": 10.0,
    },
}
UTILIZATION_TOLERANCE = 0.03
ASPECT_TOLERANCE = 0.05
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)meta(\$|\[|$)")
BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")
LOCKUP_LATCHES = re.compile(r"^DLL")
ASAP7_LEF = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                    macro = None
    return sizes, classes


def read_lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[:1] in (["DIRECTION"], ["USE"]):
                    pins[macro][pin][words[0].lower()] = words[1]
                elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                    pin = None
                elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                    macro = None
    return pins


def read_settings(path):
    settings = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"set (\w+) (\{[^{}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_number(name):
    return int(re.sub(r"\D", "", name))


def read_def(path):
    text = open(path).read().replace("\\", "")
    design = {"components": {}, "nets": {}, "pins": {}, "rows": [], "wires": [], "special_layers": set()}
    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, count_x, count_y, step_x))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for item in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)", item)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }
    for item in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", item)
        if not match or re.search(r"\+ SPECIAL|USE (POWER|GROUND)", item):
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
        }
    for item in section("NETS").split(";"):
        match = re.search(r"- (\S+)", item)
        if not match:
            continue
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        design["wires"] += [(match.group(1), layer) for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", item)]
    for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def trace_chains(design, checker, target):
    pin_of = defaultdict(list)        # (instance, pin) -> nets
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pin_of[(instance, pin)].append(net)
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}

    def reach(net, seen):
        """Scan inputs and scan_out ports behind a net, through buffers and inverters."""
        inputs, outputs = [], []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    outputs.append(pin)
            elif pin == "SI":
                inputs.append(instance)
            elif (instance, pin) not in seen and (
                (pin == "A" and BUFFERS.match(components[instance]["master"]))
                or (pin == "D" and LOCKUP_LATCHES.match(components[instance]["master"]))
                or (pin.startswith("scan_in[") and components[instance]["master"] == target.get("macro"))
            ):
                # Buffers, inverters and lockup latches pass the chain on, and
                # so does each chain of a hardened block from its scan_in[i]
                # to scan_out[i].
                seen.add((instance, pin))
                output = {"A": "Y", "D": "Q"}.get(pin) or "scan_out" + pin[len("scan_in"):]
                for next_net in pin_of[(instance, output)]:
                    more_inputs, more_outputs = reach(next_net, seen)
                    inputs += more_inputs
                    outputs += more_outputs
        return inputs, outputs

    chains, problems = [], []
    for port in sorted((name for name in design["pins"] if name.startswith("scan_in[")), key=lambda name: int(name[8:-1])):
        chain, net, end = [], design["pins"][port]["net"], None
        while True:
            inputs, outputs = reach(net, set())
            if len(inputs) == 1 and inputs[0] not in chain:
                chain.append(inputs[0])
                nets = pin_of[(inputs[0], "QN")]
                if not nets:
                    problems.append(f"{port}: {inputs[0]} drives nothing")
                    break
                net = nets[0]
            elif not inputs and len(outputs) == 1:
                end = outputs[0]
                break
            else:
                problems.append(f"{port}: {len(inputs)} scan inputs and {len(outputs)} scan outputs after {len(chain)} flops")
                break
        if end:
            chains.append((port, end, chain))
    lengths = [len(chain) for _, _, chain in chains]
    covered = set().union(*(chain for _, _, chain in chains)) if chains else set()
    checker.check("scan chains", len(chains) == target["chains"] and not problems,
                  f"{len(chains)} complete of {target['chains']}" + (f"; {problems[0]}" if problems else ""))
    checker.check("scan coverage", covered == scan_flops and sum(lengths) == len(scan_flops),
                  f"{len(covered)} of {len(scan_flops)} scan flops on a chain")
    if lengths:
        checker.check("scan balance", max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)}")
    ends = [chain[-1] for _, _, chain in chains if chain and SYNCHRONIZER_FIRST_STAGE.search(chain[-1])]
    checker.check("scan chain ends", not ends, f"{len(ends)} chains end on a synchronizer's first stage")


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF and the flow settings against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="flow settings; default flow/LEVEL.tcl")
    parser.add_argument("--limits", help="limits file; default signoff/LEVEL.limits.toml")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of macros, in addition to the cells; default $TILE_LEF, which make sets at the top")
    args = parser.parse_args()
    if not args.lef and os.environ.get("TILE_LEF"):
        args.lef = [os.environ["TILE_LEF"]]

    design = read_def(args.def_file)
    level = design["name"]
    if level not in TARGETS:
        sys.exit(f"no targets for design {level}")
    target = TARGETS[level]
    settings = read_settings(args.settings or f"flow/{level}.tcl")
    with open(args.limits or f"signoff/{level}.limits.toml", "rb") as limits_file:
        limits = tomllib.load(limits_file)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    sizes, classes = read_lef_sizes([os.path.join(platform, path) for path in ASAP7_LEF] + args.lef)
    checker = Checker()
    dbu = design["dbu"]

    # SETTINGS

    if "utilization" in target:
        checker.check("settings utilization", float(settings.get("core_utilization", 0)) == target["utilization"],
                      f"core_utilization {settings.get('core_utilization')} against {target['utilization']}")
    if "aspect" in target:
        checker.check("settings aspect", float(settings.get("core_aspect", 0)) == target["aspect"],
                      f"core_aspect {settings.get('core_aspect')} against {target['aspect']}")
    checker.check("settings chains", int(settings.get("scan_chain_count", 0)) == target["chains"],
                  f"scan_chain_count {settings.get('scan_chain_count')} against {target['chains']}")
    top_layer = limits["routing"]["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        highest = settings.get(key, "M99").split("-")[-1]
        checker.check(f"settings {key}", layer_number(highest) <= layer_number(top_layer),
                      f"{settings.get(key)} against the top layer {top_layer}")

    # PLACEMENT

    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    checker.check("placed", not unplaced, f"{len(unplaced)} unplaced instances")
    if design["rows"]:
        low_x = min(row[0] for row in design["rows"])
        low_y = min(row[1] for row in design["rows"])
        high_x = max(row[0] + row[2] * row[4] for row in design["rows"])
        row_height = min(
            (b[1] - a[1] for a, b in zip(sorted(design["rows"], key=lambda r: r[1]), sorted(design["rows"], key=lambda r: r[1])[1:]) if b[1] > a[1]),
            default=270,
        )
        high_y = max(row[1] for row in design["rows"]) + row_height
        core_width = (high_x - low_x) / dbu
        core_height = (high_y - low_y) / dbu
        if "aspect" in target:
            aspect = core_height / core_width
            checker.check("aspect", abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE,
                          f"core {core_width:.2f} x {core_height:.2f} um, height/width {aspect:.3f} against {target['aspect']} within {ASPECT_TOLERANCE:.0%}")
        if "utilization" in target:
            area = 0.0
            unknown = set()
            for component in design["components"].values():
                master = component["master"]
                if master not in sizes:
                    unknown.add(master)
                elif classes.get(master, "").startswith("CORE") and not master.startswith(("FILLER", "DECAP")):
                    area += sizes[master][0] * sizes[master][1]
            utilization = area / (core_width * core_height)
            checker.check("utilization", not unknown and abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
                          f"{utilization:.1%} against {target['utilization']:.0%} within {UTILIZATION_TOLERANCE:.0%} points"
                          + (f"; no LEF for {sorted(unknown)[:3]}" if unknown else ""))

    # PINS

    low_x, low_y, high_x, high_y = design["die"]
    slack = 0.5 * dbu                 # pin centre to its edge
    wrong = []
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        near, edge = min((high_y - y, "N"), (y - low_y, "S"), (x - low_x, "W"), (high_x - x, "E"))
        if near > slack or edge not in target["pin_edges"]:
            wrong.append(f"{name} at ({x / dbu:.2f}, {y / dbu:.2f})")
    checker.check("pin edges", not wrong and design["pins"],
                  f"{len(design['pins'])} signal pins on {''.join(sorted(target['pin_edges']))} edges"
                  + (f"; {len(wrong)} elsewhere, such as {wrong[0]}" if wrong else ""))

    # ROUTING LAYERS

    high_wires = [(net, layer) for net, layer in design["wires"] if layer_number(layer) > layer_number(top_layer)]
    checker.check("signal layers", not high_wires,
                  f"{len(high_wires)} signal wires above {top_layer}" + (f", such as {high_wires[0][0]} on {high_wires[0][1]}" if high_wires else ""))
    supply_layer = limits["routing"].get("top_supply_layer", top_layer)
    high_supply = sorted(layer for layer in design["special_layers"] if layer_number(layer) > layer_number(supply_layer))
    checker.check("supply layers", not high_supply, f"supply wires on {sorted(design['special_layers'])} against {supply_layer}")

    # SCAN

    trace_chains(design, checker, target)

    # MACROS

    if "macro" in target:
        tiles = sorted(
            ((name, component) for name, component in design["components"].items() if component["master"] == target["macro"]),
            key=lambda item: item[1]["place"][0] if item[1]["place"] else 0,
        )
        turned = [name for name, component in tiles if not component["place"] or component["place"][2] != target["macro_orientation"]]
        checker.check("macro orientation", tiles and not turned, f"{len(tiles)} {target['macro']} instances, {len(turned)} not {target['macro_orientation']}")
        width = sizes.get(target["macro"], (None, None))[0]
        if width is None:
            checker.check("channels", False, f"no LEF for {target['macro']}")
        else:
            gaps = [(b[1]["place"][0] - a[1]["place"][0]) / dbu - width for a, b in zip(tiles, tiles[1:])]
            checker.check("channels", gaps and max(gaps) <= target["channel_um"] and min(gaps) >= 0,
                          f"gaps {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um against at most {target['channel_um']} um")

        # Every input of every tile is driven, and every connection names a pin
        # of the tile's view. A top built at another ROWS than its tiles' views
        # leaves index and table inputs open or names pins they lack.
        pins = read_lef_pins(args.lef).get(target["macro"], {})
        inputs = {name for name, pin in pins.items() if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")}
        connected = defaultdict(set)
        for connections in design["nets"].values():
            for instance, pin in connections:
                connected[instance].add(pin)
        open_inputs = [f"{name}/{pin}" for name, _ in tiles for pin in sorted(inputs - connected[name])]
        foreign = [f"{name}/{pin}" for name, _ in tiles for pin in sorted(connected[name] - set(pins))]
        checker.check("macro pins", bool(tiles and inputs) and not open_inputs and not foreign,
                      f"{len(inputs)} inputs on each of {len(tiles)} {target['macro']} instances, {len(open_inputs)} open, "
                      f"{len(foreign)} connections to pins not in the view"
                      + (f", such as {(open_inputs + foreign)[0]}" if open_inputs or foreign else ""))

        # The top's own cells stand in the bands above and below the row of
        # tiles, never beside a tile or over one.
        height = sizes.get(target["macro"], (None, None))[1]
        placed_tiles = [component["place"] for _, component in tiles if component["place"]]
        if height is None or not placed_tiles:
            checker.check("bands", False, f"no LEF or no placed {target['macro']}")
        else:
            low = min(place[1] for place in placed_tiles)
            high = max(place[1] for place in placed_tiles) + height * dbu
            counts = {"south": 0, "north": 0}
            between = []
            for name, component in design["components"].items():
                master = component["master"]
                if master == target["macro"] or not component["place"] or master not in sizes:
                    continue
                bottom = component["place"][1]
                top = bottom + sizes[master][1] * dbu
                if top <= low:
                    counts["south"] += 1
                elif bottom >= high:
                    counts["north"] += 1
                else:
                    between.append(name)
            checker.check("bands", not between,
                          f"{counts['south']} cells south and {counts['north']} north of the tiles, {len(between)} between"
                          + (f", such as {between[0]}" if between else ""))

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
