#!/usr/bin/env python3
"""Total wire capacitance of the routed lane: the flow's layer RC against OpenRCX."""
import argparse
import re
import sys

try:
    import numpy
except ImportError:
    numpy = None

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


def layer_lengths(path):
    """Routed length in um of every net on each routing layer, and the layer names."""
    try:
        handle = open(path)
    except OSError:
        fail(f"no layer lengths {path}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "type"] or len(header) < 3:
            fail(f"{path}: unread header {' '.join(header)}")
        layers = header[2:]
        lengths = {}
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header) or fields[1] not in ("signal", "clock"):
                    raise ValueError
                lengths[fields[0].replace("\\", "")] = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}: unread line {line.strip()}")
    if not lengths:
        fail(f"{path} holds no net")
    return layers, lengths


def setup_layer_caps(setup):
    """Capacitance in fF a um of each layer from the set_layer_rc lines of the set-up's set_rc file."""
    try:
        with open(setup) as handle:
            match = re.search(r"^set ::set_rc (\S+)$", handle.read(), re.M)
    except OSError:
        fail(f"no flow set-up {setup}")
    if not match:
        fail(f"{setup} has no set ::set_rc")
    caps = {}
    try:
        with open(match.group(1)) as handle:
            for line in handle:
                found = re.match(r"^set_layer_rc -layer (\S+) .*-capacitance (\S+)$", line.strip())
                if found:
                    caps[found.group(1)] = float(found.group(2))
    except OSError:
        fail(f"no layer RC {match.group(1)}")
    if not caps:
        fail(f"{match.group(1)} has no set_layer_rc -layer line")
    return match.group(1), caps


def least_squares(rows, values):
    """Coefficients x that minimize |rows x - values|, numpy or the normal equations."""
    if numpy is not None:
        return list(numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)[0])
    size = len(rows[0])
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    target = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(normal[row][column]))
        normal[column], normal[pivot] = normal[pivot], normal[column]
        target[column], target[pivot] = target[pivot], target[column]
        for row in range(column + 1, size):
            factor = normal[row][column] / normal[column][column]
            normal[row] = [a - factor * b for a, b in zip(normal[row], normal[column])]
            target[row] -= factor * target[column]
    solution = [0.0] * size
    for row in reversed(range(size)):
        solution[row] = (target[row] - sum(normal[row][j] * solution[j] for j in range(row + 1, size))) / normal[row][row]
    return solution


def layer_table(layers, lengths, flow_caps, estimated, extracted):
    """Per-layer fit of net capacitance against the net's routed lengths, printed for reading."""
    nets = sorted(set(lengths) & set(estimated) & set(extracted))
    if len(nets) < 0.99 * len(extracted):
        fail(f"only {len(nets)} of {len(extracted)} extracted nets have layer lengths")
    used = [index for index, layer in enumerate(layers) if sum(lengths[net][index] for net in nets) > 0]
    missing = [layers[index] for index in used if layers[index] not in flow_caps]
    if missing:
        fail(f"no set_layer_rc capacitance for routed layers {' '.join(missing)}")
    rows = [[lengths[net][index] for index in used] for net in nets]
    fitted_extracted = least_squares(rows, [extracted[net] for net in nets])
    fitted_estimated = least_squares(rows, [estimated[net] for net in nets])

    # The fit of each net's flow capacitance from its own lengths must give the flow's values back.
    flow = [flow_caps[layers[index]] for index in used]
    recovered = least_squares(rows, [sum(a * b for a, b in zip(row, flow)) for row in rows])
    worst = max(abs(fit - value) / value for fit, value in zip(recovered, flow) if value > 0)
    if worst > 1e-3:
        fail(f"the fit gives the flow's own layer capacitance back only within {100 * worst:.2f}%")
    print(f"check-rc: the fit gives the flow's own layer capacitance back within {100 * worst:.1e}%")
    print(f"check-rc: per-layer fit over {len(nets)} nets, for reading only (the totals decide)")
    print(f"{'layer':<6} {'length (um)':>12} {'flow fF/um':>11} {'extracted fit':>14} {'flow vs fit':>12} "
          f"{'estimated fit':>14} {'fit vs flow':>12}")
    for column, index in enumerate(used):
        flow = flow_caps[layers[index]]
        total = sum(row[column] for row in rows)
        extracted_cap = fitted_extracted[column]
        estimated_cap = fitted_estimated[column]
        print(f"{layers[index]:<6} {total:>12.1f} {flow:>11.4f} {extracted_cap:>14.4f} "
              f"{100.0 * (flow - extracted_cap) / extracted_cap:>+11.1f}% {estimated_cap:>14.4f} "
              f"{100.0 * (estimated_cap - flow) / flow:>+11.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--setup", required=True)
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
    set_rc, flow_caps = setup_layer_caps(args.setup)
    print(f"check-rc: flow layer capacitance from {set_rc}")
    layers, lengths = layer_lengths(f"{args.dir}/layer_lengths.tsv")
    layer_table(layers, lengths, flow_caps, estimated, extracted)
    if misses:
        fail(f"total wire capacitance differs by more than {LIMIT_PCT:.0f}% or nets are missing")
    print(f"check-rc: PASS, total wire capacitance within {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
