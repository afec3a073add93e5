#!/usr/bin/env python3
"""Router violation summary"""

import argparse
import collections
import re
import sys


def read_violations(path):
    violations = []
    current = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                current = {"type": line.split(":", 1)[1].strip(), "nets": []}
                violations.append(current)
            elif line.startswith("srcs:") and current is not None:
                current["nets"] = [name[4:].replace("\\", "") for name in line.split()[1:] if name.startswith("net:")]
            elif line.startswith("bbox") and current is not None:
                match = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
                if not match:
                    sys.exit(f"route_violations: cannot read line: {line}")
                current["x"] = float(match.group(1))
                current["y"] = float(match.group(2))
                current["layer"] = match.group(5)
    for violation in violations:
        if "layer" not in violation:
            sys.exit(f"route_violations: violation without a box: {violation['type']}")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="router violation report (detailed_route -output_drc)")
    parser.add_argument("--bin", type=float, default=50.0, help="bin size in um")
    parser.add_argument("--top", type=int, default=10, help="bins to list")
    args = parser.parse_args()

    violations = read_violations(args.report)
    print(f"Route violations: {len(violations)} in {args.report}")

    # Count by type and layer
    for (kind, layer), count in collections.Counter((v["type"], v["layer"]) for v in violations).most_common():
        print(f"  {count:6d}  {kind} on {layer}")

    # Count those that touch a clock net
    clock = sum(1 for v in violations if any(name.startswith("clknet") for name in v["nets"]))
    print(f"  {clock:6d}  touch a clock tree net")

    # List the fullest bins
    bins = collections.Counter((int(v["x"] // args.bin), int(v["y"] // args.bin)) for v in violations)
    for (column, row), count in bins.most_common(args.top):
        x = column * args.bin
        y = row * args.bin
        print(f"  {count:6d}  in x {x:.0f} to {x + args.bin:.0f} um, y {y:.0f} to {y + args.bin:.0f} um")


if __name__ == "__main__":
    main()
