#!/usr/bin/env python3
"""Replace chosen layers' obstructions in a bloated abstract with the level's own shapes.

usage: abstract_layers.py BLOATED.lef SHAPES.lef OUT.lef LAYER [LAYER ...]
"""
import re
import sys


def obs_layers(text, path):
    """The OBS section of the single macro in a LEF, as {layer: [lines]} and its span."""
    start = text.find("\n  OBS\n")
    if start < 0:
        sys.exit(f"abstract_layers: no OBS section in {path}")
    end = text.find("\n  END\n", start)
    if end < 0:
        sys.exit(f"abstract_layers: OBS section without END in {path}")
    layers = {}
    order = []
    current = None
    for line in text[start + len("\n  OBS\n"):end].splitlines():
        match = re.match(r"\s*LAYER (\S+) ;$", line)
        if match:
            current = match.group(1)
            if current not in layers:
                layers[current] = []
                order.append(current)
            continue
        if current is None or not re.match(r"\s*(RECT|POLYGON)\s", line):
            sys.exit(f"abstract_layers: unparsed OBS line in {path}: {line!r}")
        layers[current].append(line)
    return layers, order, start, end


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    bloated_path, shapes_path, out_path = sys.argv[1:4]
    chosen = sys.argv[4:]
    bloated = open(bloated_path).read()
    shapes = open(shapes_path).read()
    if bloated.count("\nMACRO ") != 1 or shapes.count("\nMACRO ") != 1:
        sys.exit("abstract_layers: each LEF must hold exactly one macro")
    # Outside the OBS section the two abstracts must agree: same pins, size and foreign.
    b_layers, b_order, b_start, b_end = obs_layers(bloated, bloated_path)
    s_layers, _, s_start, s_end = obs_layers(shapes, shapes_path)
    if bloated[:b_start] != shapes[:s_start] or bloated[b_end:] != shapes[s_end:]:
        sys.exit("abstract_layers: the two abstracts differ outside their obstructions")
    for layer in chosen:
        if layer not in b_layers:
            sys.exit(f"abstract_layers: the bloated abstract does not block {layer}")
        if not s_layers.get(layer):
            sys.exit(f"abstract_layers: the shaped abstract has no {layer} obstruction")
    lines = ["", "  OBS"]
    for layer in b_order:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(s_layers[layer] if layer in chosen else b_layers[layer])
    out = bloated[:b_start] + "\n".join(lines) + bloated[b_end:]
    with open(out_path, "w") as handle:
        handle.write(out)
    for layer in chosen:
        area = 0.0
        for line in s_layers[layer]:
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
            if line.strip().startswith("RECT"):
                area += (numbers[2] - numbers[0]) * (numbers[3] - numbers[1])
        size = re.search(r"SIZE (\S+) BY (\S+) ;", bloated)
        whole = float(size.group(1)) * float(size.group(2))
        print(f"abstract_layers: {layer} from the level's own shapes, {len(s_layers[layer])} "
              f"obstructions over {area:.0f} of {whole:.0f} um2 ({100 * area / whole:.1f}%)")


if __name__ == "__main__":
    main()
