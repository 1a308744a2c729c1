#!/usr/bin/env python3
"""Add port slew and capacitance limits to a timing model written by write_timing_model."""
import re
import sys


def main():
    raw, table, out = sys.argv[1:4]
    limits = {}
    with open(table) as rows:
        for line in rows:
            name, kind, value = line.rstrip("\n").split("\t")
            limits[name] = (kind, float(value))

    text = open(raw).read()
    units = {
        "max_transition": re.search(r'time_unit\s*:\s*"1(\w+)"', text).group(1),
        "max_capacitance": re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text).group(1),
    }
    # the table is in ps and fF, the session's units
    scale = {"max_transition": {"ps": 1.0, "ns": 1e-3}[units["max_transition"]],
             "max_capacitance": {"ff": 1.0, "pf": 1e-3}[units["max_capacitance"].lower()]}

    # A bus group takes the tightest limit of its bits; a pin group its own.
    buses = {}
    for name, (kind, value) in limits.items():
        bus = re.sub(r"\[\d+\]$", "", name)
        if bus != name:
            previous = buses.get(bus, (kind, value))[1]
            buses[bus] = (kind, min(previous, value))

    lines = text.split("\n")
    result = []
    placed = set()
    for line in lines:
        result.append(line)
        match = re.match(r'(\s*)(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*$', line)
        if not match:
            continue
        indent, group, name = match.groups()
        name = name.replace("\\", "")
        entry = limits.get(name) if group == "pin" else buses.get(name)
        if entry is None and group == "pin":
            entry = buses.get(name)
        if entry is None:
            continue
        kind, value = entry
        if value <= 0:
            sys.exit(f"view_limits: {name} has no margin left inside the level ({kind} {value})")
        result.append(f"{indent}  {kind} : {value * scale[kind]:.4g};")
        placed.add(name)

    missing = [name for name in limits
               if name not in placed and re.sub(r"\[\d+\]$", "", name) not in placed]
    if missing:
        sys.exit(f"view_limits: {len(missing)} ports not found in the model, first {missing[0]}")
    open(out, "w").write("\n".join(result))
    print(f"view_limits: {len(limits)} ports, {len(placed)} pin or bus groups limited")


if __name__ == "__main__":
    main()
