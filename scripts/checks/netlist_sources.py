#!/usr/bin/env python3
"""Source files named in a synthesized netlist's src attributes, against the design's file list."""
import json
import os
import re
import sys


def main():
    netlist, design = sys.argv[1], sys.argv[2]
    try:
        with open(netlist) as handle:
            text = handle.read()
        with open(design) as handle:
            files = set(json.load(handle)["files"])
    except (OSError, ValueError, KeyError) as error:
        print(f"netlist-sources: FAIL, {error}")
        return 1
    counts = {}
    for path in re.findall(r'src = "([^":|]+)', text):
        counts[path] = counts.get(path, 0) + 1
    if not counts:
        print(f"netlist-sources: FAIL, {netlist} names no source file")
        return 1

    # Synthesis names files relative to its own folder, so compare from the repository's root.
    foreign = []
    for path, count in sorted(counts.items()):
        # Yosys names its own techmap library on the cells it maps.
        if "/share/yosys/" in path:
            continue
        short = path
        while short.startswith("../"):
            short = short[3:]
        short = re.sub(r"^.*?/build/", "build/", short)
        if short not in files:
            foreign.append(short)
            print(f"netlist-sources: {netlist} holds {count} cells from {short}, which is not in {design}")
    if foreign:
        print(f"netlist-sources: FAIL, {netlist} was not synthesized from the design's own files")
        return 1
    print(f"netlist-sources: {netlist} comes from {len(counts)} files of {design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
