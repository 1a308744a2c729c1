#!/usr/bin/env python3
"""Failing setup paths grouped by start and end register, with slack and logic depth."""
import json
import re
import sys

CARRIERS = re.compile(r"^(BUF|SDFH|DFF|fakeram|ICG)")


def group(pin):
    """A register bit's group: the instance without its bit indices."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    with open(sys.argv[1]) as handle:
        checks = json.load(handle)["checks"]
    groups = {}
    for check in checks:
        cells = [step["cell"] for step in check["source_path"] if step["pin"].endswith(("/Y", "/CON", "/SN", "/QN", "/Q"))]
        depth = sum(1 for cell in cells if not CARRIERS.match(cell))
        key = (group(check["startpoint"]), group(check["endpoint"]))
        slack = check["slack"] * 1e12
        worst, deepest, count = groups.get(key, (slack, depth, 0))
        groups[key] = (min(worst, slack), max(deepest, depth), count + 1)
    limit = int(sys.argv[2]) if len(sys.argv) > 2 else 40
    print(f"{len(checks)} failing endpoints in {len(groups)} groups")
    print(f"{'slack ps':>9} {'depth':>5} {'ends':>5}  startpoint -> endpoint")
    for (start, end), (slack, depth, count) in sorted(groups.items(), key=lambda item: item[1][0])[:limit]:
        print(f"{slack:9.1f} {depth:5d} {count:5d}  {start} -> {end}")


if __name__ == "__main__":
    main()
