#!/usr/bin/env python3
"""Virus-to-sustained power ratio from two sign-off power reports."""
import argparse
import json
import sys


def power_mw(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"power_ratio: cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        sys.exit(f"power_ratio: {path} has no passing power check")
    value = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(value, (int, float)) or value <= 0:
        sys.exit(f"power_ratio: {path} gives no power figure")
    workload = " ".join(item.get("text", "") for item in check.get("items", []) if item.get("name") == "total")
    macro = check.get("figures", {}).get("macro_power_mw", {}).get("value")
    return value, workload, macro if isinstance(macro, (int, float)) else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("virus")
    parser.add_argument("sustained")
    parser.add_argument("--min-ratio", type=float, default=1.3)
    args = parser.parse_args()

    virus, virus_text, virus_blocks = power_mw(args.virus)
    sustained, sustained_text, sustained_blocks = power_mw(args.sustained)
    if "test=virus" not in virus_text or "test=sustained" not in sustained_text:
        sys.exit(f"power_ratio: the reports are not of the virus and sustained runs ({virus_text!r}, {sustained_text!r})")

    ratio = virus / sustained
    if virus_blocks or sustained_blocks:
        print(f"hardened blocks {virus_blocks:.3f} and {sustained_blocks:.3f} mW, own cells "
              f"{virus - virus_blocks:.3f} and {sustained - sustained_blocks:.3f} mW (virus, sustained)")
    print(f"virus {virus:.3f} mW, sustained {sustained:.3f} mW, ratio {ratio:.3f} (at least {args.min_ratio})")
    print(f"FIGURE virus_ratio {ratio:.3f}")
    return 0 if ratio >= args.min_ratio else 1


if __name__ == "__main__":
    sys.exit(main())
