# Delay of a repeated spine wire at SS from the set-up's per-layer R and C and the kit's buffers
import argparse
import gzip
import re
import sys


def read_layer_rc(path):
    """Resistance (ohm/um) and capacitance (fF/um) of each layer from set_layer_rc lines."""
    layers = {}
    pattern = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                # the set-up gives kohm/um and pF/um scaled as the Liberty units (kohm, fF)
                layers[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    if not layers:
        raise ValueError("%s holds no set_layer_rc line" % path)
    return layers


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


class Table:
    def __init__(self, slews, loads, values):
        self.slews = slews
        self.loads = loads
        self.values = values

    def at(self, slew, load):
        def bracket(axis, value):
            for index in range(len(axis) - 2):
                if value < axis[index + 1]:
                    return index
            return len(axis) - 2
        i = bracket(self.slews, slew)
        j = bracket(self.loads, load)
        s0, s1 = self.slews[i], self.slews[i + 1]
        l0, l1 = self.loads[j], self.loads[j + 1]
        u = (slew - s0) / (s1 - s0)
        v = (load - l0) / (l1 - l0)
        row = len(self.loads)
        a = self.values[i * row + j]
        b = self.values[i * row + j + 1]
        c = self.values[(i + 1) * row + j]
        d = self.values[(i + 1) * row + j + 1]
        return a * (1 - u) * (1 - v) + b * (1 - u) * v + c * u * (1 - v) + d * u * v


class Cell:
    def __init__(self, name, capacitance, tables):
        self.name = name
        self.capacitance = capacitance
        self.tables = tables

    def delay(self, slew, load):
        rise = self.tables["cell_rise"].at(slew, load)
        fall = self.tables["cell_fall"].at(slew, load)
        return (rise + fall) / 2

    def slew(self, slew, load):
        rise = self.tables["rise_transition"].at(slew, load)
        fall = self.tables["fall_transition"].at(slew, load)
        return (rise + fall) / 2


def read_cell(path, name):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find("cell (%s)" % name)
    if start < 0:
        raise ValueError("%s is not in %s" % (name, path))
    end = text.find("\n  cell (", start + 1)
    block = text[start:end if end > 0 else len(text)]
    pin_a = block[block.find("pin (A)"):]
    capacitance = numbers(re.search(r"capacitance\s*:\s*([^;]+);", pin_a).group(1))[0]
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                          r"\s*values\s*\((.*?)\);", block, re.S)
        if match is None:
            raise ValueError("%s has no %s table" % (name, kind))
        tables[kind] = Table(numbers(match.group(1)), numbers(match.group(2)), numbers(match.group(3)))
    return Cell(name, capacitance, tables)


def stage(cell, resistance, capacitance, length, slew):
    """One repeater driving length um of wire into the next repeater: delay, slew out."""
    wire_c = capacitance * length
    load = wire_c + cell.capacitance
    gate = cell.delay(slew, load)
    out_slew = cell.slew(slew, load)
    # distributed RC wire with the next input at its end (Elmore, 50% point)
    wire = resistance * length * (0.38 * wire_c + 0.69 * cell.capacitance) * 1e-3
    # the wire also degrades the slew seen by the next repeater
    next_slew = (out_slew ** 2 + (2.2 * resistance * length * (wire_c / 2 + cell.capacitance) * 1e-3) ** 2) ** 0.5
    return gate + wire, next_slew


def per_um(cell, resistance, capacitance, spacings=range(20, 401, 10)):
    """Best repeater spacing and the delay per um it gives, with the slew settled."""
    best = None
    for spacing in spacings:
        slew = 20.0
        for _ in range(8):
            delay, slew = stage(cell, resistance, capacitance, spacing, slew)
        rate = delay / spacing
        if best is None or rate < best[1]:
            best = (spacing, rate, slew)
    return best


def main(argv=None):
    parser = argparse.ArgumentParser(description="repeated wire delay per um at SS")
    parser.add_argument("--rc", required=True, help="the set-up's setRC.tcl")
    parser.add_argument("--liberty", required=True, help="the kit's INVBUF Liberty at SS")
    parser.add_argument("--cells", default="BUFx4_ASAP7_75t_R,BUFx8_ASAP7_75t_R,BUFx12f_ASAP7_75t_R")
    parser.add_argument("--layers", default="M4,M6")
    parser.add_argument("--lengths", default="")
    arguments = parser.parse_args(argv)
    layers = read_layer_rc(arguments.rc)
    for layer in arguments.layers.split(","):
        resistance, capacitance = layers[layer]
        for name in arguments.cells.split(","):
            cell = read_cell(arguments.liberty, name)
            spacing, rate, slew = per_um(cell, resistance, capacitance)
            line = "WIRE %s %s: r %.2f ohm/um, c %.4f fF/um, repeater every %d um, %.3f ps/um, slew %.0f ps" % (
                layer, name, resistance, capacitance, spacing, rate, slew)
            for length in filter(None, arguments.lengths.split(",")):
                line += ", %s um %.0f ps" % (length, rate * float(length))
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
