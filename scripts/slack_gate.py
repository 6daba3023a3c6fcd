#!/usr/bin/env python3
"""Fail on negative setup or hold slack in a flow report unless signoff/pending lists it."""
import argparse
import sys

KEYS = ("wns_ss", "wns_ff", "worst_hold_ss", "worst_hold_ff")


def read_report(path):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in KEYS:
                    if words[0] in figures:
                        sys.exit(f"slack_gate: {path} gives {words[0]} twice")
                    try:
                        figures[words[0]] = float(words[1])
                    except ValueError:
                        sys.exit(f"slack_gate: {path}: cannot read '{line.strip()}'")
    except OSError as error:
        sys.exit(f"slack_gate: cannot read {path}: {error}")
    missing = [key for key in KEYS if key not in figures]
    if missing:
        sys.exit(f"slack_gate: {path} lacks {', '.join(missing)}")
    return figures


def listed(pending, name):
    try:
        with open(pending) as handle:
            return any(line.split()[:1] == [f"{name}:slack"] for line in handle)
    except OSError as error:
        sys.exit(f"slack_gate: cannot read {pending}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("name", help="sign-off configuration, as signoff/pending names it")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_report(args.report)
    negative = [f"{key} {figures[key]}" for key in KEYS if figures[key] < 0]
    shown = ", ".join(f"{key} {figures[key]}" for key in KEYS)
    if not negative:
        print(f"slack_gate: {args.name}: {shown}")
        return
    if listed(args.pending, args.name):
        print(f"slack_gate: {args.name}: {', '.join(negative)}, listed as {args.name}:slack in {args.pending}")
        return
    sys.exit(f"slack_gate: {args.name}: negative slack that {args.pending} does not list: {', '.join(negative)}")


if __name__ == "__main__":
    main()
