#!/usr/bin/env python3
"""Total wire capacitance of the routed lane: the flow's layer RC against OpenRCX."""
import argparse
import re
import sys

LIMIT_PCT = 10.0
UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def fail(message):
    print(f"check-rc: FAIL, {message}")
    sys.exit(1)


def net_caps(path):
    """Total capacitance of every *D_NET in fF, with names from the name map."""
    names = {}
    caps = {}
    unit = None
    in_map = False
    try:
        handle = open(path)
    except OSError:
        fail(f"no SPEF {path}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                if scale.upper() not in UNITS_FF:
                    fail(f"{path}: unknown capacitance unit {scale}")
                unit = float(value) * UNITS_FF[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: unread line {line.strip()}")
                name = names.get(fields[1], fields[1])
                caps[name.replace("\\", "")] = float(fields[2])
    if unit is None:
        fail(f"{path} has no *C_UNIT")
    if not caps:
        fail(f"{path} holds no net")
    return {name: cap * unit for name, cap in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    args = parser.parse_args()

    estimated = net_caps(f"{args.dir}/estimated.spef")
    extracted = net_caps(f"{args.dir}/extracted.spef")
    with open(f"{args.dir}/clock_nets.txt") as handle:
        clocks = {line.strip().replace("\\", "") for line in handle if line.strip()}
    shared = set(estimated) & set(extracted)
    print(f"check-rc: {len(estimated)} nets estimated, {len(extracted)} extracted, {len(shared)} in both")
    for name in sorted(set(extracted) - set(estimated))[:5]:
        print(f"check-rc: only extracted: {name}")
    for name in sorted(set(estimated) - set(extracted))[:5]:
        print(f"check-rc: only estimated: {name}")

    misses = 0
    print(f"{'nets':<8} {'count':>7} {'estimated (pF)':>15} {'extracted (pF)':>15} {'difference':>11}  result")
    for label, members in (("signal", shared - clocks), ("clock", shared & clocks), ("all", shared)):
        if not members:
            print(f"{label:<8} {0:>7}")
            continue
        total_estimated = sum(estimated[name] for name in members) / 1000
        total_extracted = sum(extracted[name] for name in members) / 1000
        if total_extracted <= 0:
            fail(f"extracted {label} capacitance is {total_extracted} pF")
        difference = 100.0 * (total_estimated - total_extracted) / total_extracted
        judged = label == "all"
        missed = judged and abs(difference) > LIMIT_PCT
        misses += missed
        result = ("MISS" if missed else "pass") if judged else ""
        print(f"{label:<8} {len(members):>7} {total_estimated:>15.3f} {total_extracted:>15.3f} {difference:>+10.1f}%  {result}")
    if len(shared) < 0.99 * len(extracted):
        misses += 1
        print(f"MISS: only {len(shared)} of {len(extracted)} extracted nets have an estimate")
    if misses:
        fail(f"total wire capacitance differs by more than {LIMIT_PCT:.0f}% or nets are missing")
    print(f"check-rc: PASS, total wire capacitance within {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
