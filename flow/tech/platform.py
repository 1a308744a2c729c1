#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform with the project's tightened cell and layer settings."""
import argparse
import fnmatch
import gzip
import re
import shutil
import subprocess
import sys
from pathlib import Path

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNER_LIB_FILES = {"slow": "WC_NLDM_LIB_FILES_T", "typical": "TC_NLDM_LIB_FILES_T", "fast": "BC_NLDM_LIB_FILES_T"}

# Clock trees take nothing weaker than x4, to keep the tree's slew and insertion delay low.
CLOCK_MIN_DRIVE = 4.0

# Partitions stop at M6 and the top at M7. M8 and M9 carry only the power mesh.
TOP_LAYER = {"partition": "M6", "top": "M7"}
POWER_ONLY_LAYERS = ["M8", "M9"]


def make_variables(config):
    """The platform's own exported lists, joined across continuation lines."""
    text = config.read_text().replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*(\+?=|\?=)\s*(.*)", line)
        if not match:
            continue
        name, operator, value = match.groups()
        words = value.split()
        if operator == "+=":
            values.setdefault(name, []).extend(words)
        else:
            values[name] = words
    return values


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        name = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        functions = re.findall(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
        cells[name] = functions
    return cells


def drive(name):
    match = re.search(r"x(\d+)(?:p(\d+))?(?:f|DC)?_ASAP7", name)
    if not match:
        return 0.0
    whole, fraction = match.groups()
    return float(f"{whole}.{fraction or 0}")


def barred(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def tcl_list(words):
    return "{" + " ".join(words) + "}"


def routing_layers(tech_lef):
    text = tech_lef.read_text()
    return re.findall(r"^LAYER\s+(\w+)\s*\n\s*TYPE\s+ROUTING\b", text, re.MULTILINE)


def lower_layer(first, second, order):
    return first if order.index(first) <= order.index(second) else second


def liberty_pins(path):
    """Input pin names, and each output's function and capacitance limit, by cell."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        inputs, outputs = [], []
        pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body))
        for number, pin in enumerate(pins):
            pin_end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            limit = re.search(r"\bmax_capacitance\s*:\s*([0-9.eE+-]+)", pin_body)
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                outputs.append((pin.group(1), function.group(1) if function else None,
                                float(limit.group(1)) if limit else None))
        cells[name] = {"inputs": inputs, "outputs": outputs}
    return cells


def tcl_settings(path):
    """The generated set-up read back: each variable as a list of words."""
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set ::(\w+(?:\(\w+\))?) (.*)$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value.split()
    return settings


def refusals(setup, variables, libraries, tech_lef):
    """Every way in which the generated set-up breaks the specification's tightenings."""
    found = []
    settings = tcl_settings(setup)
    cells = {}
    for path in libraries:
        cells.update(liberty_pins(path))

    def output_of(name):
        cell = cells.get(name)
        if cell is None or len(cell["outputs"]) != 1:
            return None
        return cell["outputs"][0]

    def is_buffer(name):
        cell = cells.get(name)
        output = output_of(name)
        return output is not None and cell["inputs"] == ["A"] and output[1] == "A"

    def is_inverter(name):
        cell = cells.get(name)
        output = output_of(name)
        return output is not None and cell["inputs"] == ["A"] and output[1] in ("!A", "(!A)")

    # The set-up may only add to the kit's dont-use list.
    dont_use = settings.get("dont_use_cells", [])
    for pattern in variables["DONT_USE_CELLS"]:
        if pattern not in dont_use:
            found.append(f"the kit's dont-use pattern {pattern} is missing from ::dont_use_cells")

    # The weakest buffers and inverters are those whose output may drive less than four unit
    # inverters' limit, judged from the slow Liberty rather than from the names.
    unit = [output_of(name)[2] for name in cells if re.match(r"INVx1_", name) and output_of(name)]
    if not unit:
        found.append("no x1 inverter in the slow corner's Liberty to scale drive from")
        unit = [0.0]
    weak_limit = CLOCK_MIN_DRIVE * min(unit)
    weak = sorted(name for name in cells if (is_buffer(name) or is_inverter(name))
                  and output_of(name)[2] is not None and output_of(name)[2] < weak_limit)
    clock_buffers = settings.get("clock_buffers", [])
    clock_barred = settings.get("clock_barred_cells", [])
    if not clock_buffers:
        found.append("::clock_buffers is empty")
    for name in clock_buffers:
        if not is_buffer(name):
            found.append(f"clock buffer {name} is not a buffer in the slow corner's Liberty")
        elif name in weak or name in clock_barred:
            found.append(f"clock buffer {name} is among the weakest buffers "
                         f"(output limit {output_of(name)[2]} fF, below {weak_limit:g})")
        if barred(name, dont_use):
            found.append(f"clock buffer {name} is a dont-use cell")
    for name in weak:
        if name not in clock_barred:
            found.append(f"the weak cell {name} is not in ::clock_barred_cells")

    # Hold repair inserts buffers and delay cells alone: one input A, one output A.
    hold_cells = settings.get("hold_cells", [])
    if not hold_cells:
        found.append("::hold_cells is empty")
    for name in hold_cells:
        if not is_buffer(name):
            found.append(f"hold cell {name} is not a buffer or delay cell in the slow corner's Liberty")
        if barred(name, dont_use):
            found.append(f"hold cell {name} is a dont-use cell")

    # Routing layers: the partition to M6, the top to M7, within the kit's own range, and M8
    # and M9 left to power.
    order = routing_layers(tech_lef)
    for layer in POWER_ONLY_LAYERS:
        if layer not in order:
            found.append(f"power layer {layer} is not a routing layer of {tech_lef.name}")
    if settings.get("power_only_layers") != POWER_ONLY_LAYERS:
        found.append(f"::power_only_layers is {settings.get('power_only_layers')}, not {POWER_ONLY_LAYERS}")
    kit_bottom = {"signal": variables["MIN_ROUTING_LAYER"][0], "clock": variables["MIN_CLK_ROUTING_LAYER"][0]}
    kit_top = variables["MAX_ROUTING_LAYER"][0]
    for level, top_layer in TOP_LAYER.items():
        for kind in ("signal", "clock"):
            key = f"{kind}_layers({level})"
            layers = settings.get(key, [])
            if len(layers) != 2 or any(layer not in order for layer in layers):
                found.append(f"::{key} is {layers}, not two routing layers of {tech_lef.name}")
                continue
            bottom, top = (order.index(layer) for layer in layers)
            if top_layer not in order or top != order.index(top_layer):
                found.append(f"::{key} ends at {layers[1]}, not {top_layer}")
            if bottom > top:
                found.append(f"::{key} runs downwards, {layers[0]} to {layers[1]}")
            if kit_bottom[kind] in order and bottom < order.index(kit_bottom[kind]):
                found.append(f"::{key} starts at {layers[0]}, below the kit's {kit_bottom[kind]}")
            if kit_top in order and top > order.index(kit_top):
                found.append(f"::{key} ends at {layers[1]}, above the kit's {kit_top}")
            power = [layer for layer in POWER_ONLY_LAYERS if layer in order and bottom <= order.index(layer) <= top]
            if power:
                found.append(f"::{key} reaches the power layers {' '.join(power)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="run-time copy to write")
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--dont-use", nargs="*", default=[], help="cells barred in addition to the platform's")
    arguments = parser.parse_args()

    kit = Path(arguments.kit).resolve()
    out = Path(arguments.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    subprocess.run(["rsync", "-a", "--delete", f"{kit}/", f"{out}/"], check=True)

    variables = make_variables(out / "config.mk")
    dont_use = variables["DONT_USE_CELLS"] + arguments.dont_use
    library_folder = out / "lib" / "NLDM"

    # Liberty and LEF by corner
    libraries = {}
    for corner, variable in CORNER_LIB_FILES.items():
        files = []
        for vt in arguments.vt:
            for template in variables[variable]:
                name = Path(template).name.replace("PLACEHOLDER", VT_TAGS[vt])
                path = library_folder / name
                if not path.exists():
                    sys.exit(f"platform.py: {path} is missing from the kit")
                files.append(path)
        libraries[corner] = files
    lefs = [out / "lef" / Path(variables["TECH_LEF"][0]).name]
    lefs += [out / "lef" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef" for vt in arguments.vt]
    for path in lefs:
        if not path.exists():
            sys.exit(f"platform.py: {path} is missing from the kit")

    # buffers, inverters and delay cells of the slow corner
    buffers, inverters = [], []
    for path in libraries["slow"]:
        for name, functions in liberty_cells(path).items():
            if functions == ["A"]:
                buffers.append(name)
            elif functions in (["!A"], ["(!A)"]):
                inverters.append(name)
    if not buffers or not inverters:
        sys.exit("platform.py: no buffers or inverters found in the slow corner's Liberty")
    usable_buffers = sorted(name for name in buffers if not barred(name, dont_use))
    clock_buffers = [name for name in usable_buffers if drive(name) >= CLOCK_MIN_DRIVE and not name.startswith("HB")]
    clock_barred = sorted(name for name in buffers + inverters if drive(name) < CLOCK_MIN_DRIVE)
    kit_hold = [name.replace("$(PRIMARY_VT_TAG)", VT_TAGS[arguments.vt[0]]) for name in variables.get("HOLD_BUF_CELL", [])]
    hold_cells = sorted(set(usable_buffers + [name for name in kit_hold if not barred(name, dont_use)]))
    if not clock_buffers or not hold_cells:
        sys.exit("platform.py: the tightened lists left no clock or hold cell")

    # routing layers by level: the kit's range, cut at the level's top layer
    order = routing_layers(lefs[0])
    for name in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if variables.get(name, [None])[0] not in order:
            sys.exit(f"platform.py: {name} of the kit is not a routing layer of {lefs[0].name}")
    signal_layers, clock_layers = {}, {}
    for level, top_layer in TOP_LAYER.items():
        if top_layer not in order:
            sys.exit(f"platform.py: {top_layer} is not a routing layer of {lefs[0].name}")
        top = lower_layer(variables["MAX_ROUTING_LAYER"][0], top_layer, order)
        signal_layers[level] = (variables["MIN_ROUTING_LAYER"][0], top)
        clock_layers[level] = (variables["MIN_CLK_ROUTING_LAYER"][0], top)

    # project settings, read by every stage
    lines = [
        "# Generated by flow/tech/platform.py from the installed ASAP7 platform; do not edit.",
        f"set ::platform_dir {out}",
        f"set ::tech_lef {lefs[0]}",
        f"set ::cell_lefs {tcl_list(str(path) for path in lefs[1:])}",
    ]
    for corner, files in libraries.items():
        lines.append(f"set ::cell_libs({corner}) {tcl_list(str(path) for path in files)}")
    lines += [
        f"set ::vt_list {tcl_list(arguments.vt)}",
        f"set ::dont_use_cells {tcl_list(dont_use)}",
        f"set ::clock_buffers {tcl_list(clock_buffers)}",
        f"set ::clock_barred_cells {tcl_list(clock_barred)}",
        f"set ::hold_cells {tcl_list(hold_cells)}",
        f"set ::site {variables['PLACE_SITE'][0]}",
        f"set ::tap_cell TAPCELL_ASAP7_75t_{VT_TAGS[arguments.vt[0]]}",
        f"set ::fill_cells {tcl_list(f'{cell}{VT_TAGS[vt]}' for vt in arguments.vt for cell in variables['FILL_CELLS_T'])}",
        f"set ::make_tracks {out / 'openRoad' / 'make_tracks.tcl'}",
        f"set ::set_rc {out / 'setRC.tcl'}",
        f"set ::power_only_layers {tcl_list(POWER_ONLY_LAYERS)}",
    ]
    for level in TOP_LAYER:
        lines.append(f"set ::signal_layers({level}) {tcl_list(signal_layers[level])}")
        lines.append(f"set ::clock_layers({level}) {tcl_list(clock_layers[level])}")
    setup = out / "dcmp.tcl"
    setup.write_text("\n".join(lines) + "\n")

    # The written set-up is read back and judged against the kit's slow Liberty and layer
    # stack. A refused one is renamed, so that no stage can start from it.
    found = refusals(setup, variables, libraries["slow"], lefs[0])
    if found:
        setup.rename(out / "dcmp.refused.tcl")
        for line in found:
            print(f"platform.py: REFUSED: {line}", file=sys.stderr)
        sys.exit(f"platform.py: {len(found)} breaks of the specification's tightenings; no dcmp.tcl written")

    print(f"platform.py: {out}: {len(clock_buffers)} clock buffers, {len(clock_barred)} barred from clocks, "
          f"{len(hold_cells)} hold cells, {len(dont_use)} dont-use patterns")


if __name__ == "__main__":
    main()
