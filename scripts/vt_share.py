#!/usr/bin/env python3
"""Count a layout's standard cells by threshold flavour and check the SLVT share."""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MASTER = re.compile(r"_ASAP7_75t_([A-Z]+)$")
# Every standard cell of the level counts, logic, flops, clock gates, tree and
# hold buffers and tie cells alike. Taps, fillers and decaps carry no logic and
# are left out, and a hardened block is counted at its own level.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class DefError(Exception):
    pass


def components(path):
    """Yield (instance, master) of every component, checking the declared count."""
    declared = None
    statement = []
    found = 0
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise DefError(f"unreadable COMPONENTS line: {line.strip()}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            for word in words:
                if word.endswith(";"):
                    if word != ";":
                        statement.append(word[:-1])
                    if len(statement) < 3 or statement[0] != "-":
                        raise DefError(f"unreadable component: {' '.join(statement)}")
                    found += 1
                    yield statement[1], statement[2]
                    statement = []
                else:
                    statement.append(word)
        else:
            if declared is not None:
                raise DefError("COMPONENTS has no END")
    if declared is None:
        raise DefError("no COMPONENTS section")
    if found != declared:
        raise DefError(f"COMPONENTS declares {declared} components and holds {found}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[],
                        help="master of a hardened block, left out of the count")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    left_out = {"taps, fillers and decaps": 0, "hardened blocks": 0}
    unknown = {}
    try:
        for _, master in components(args.def_file):
            if master.startswith(PHYSICAL):
                left_out["taps, fillers and decaps"] += 1
                continue
            if master in args.block:
                left_out["hardened blocks"] += 1
                continue
            match = MASTER.search(master)
            if match and match.group(1) in FLAVOURS:
                counts[FLAVOURS[match.group(1)]] += 1
            else:
                unknown[master] = unknown.get(master, 0) + 1
    except (DefError, OSError) as error:
        print(f"vt_share: {args.def_file}: {error}")
        return 2

    if unknown:
        for master, count in sorted(unknown.items()):
            print(f"vt_share: {args.def_file}: master {master} ({count} instances) has no known flavour")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: {args.def_file}: no standard cells to count")
        return 2

    print(f"vt_share: {args.def_file}")
    for name, count in counts.items():
        print(f"{name:<5} {count:>8} {100.0 * count / total:6.1f}%")
    print(f"{'cells':<5} {total:>8}")
    for what, count in left_out.items():
        print(f"left out: {count} {what}")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if 100 * counts["SLVT"] <= args.limit * total else "FAIL"
    print(f"slvt_share_pct {share:.2f} against at most {args.limit:g}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
