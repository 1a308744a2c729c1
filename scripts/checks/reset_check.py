#!/usr/bin/env python3
"""Four-state reset simulation of dcmp_top in Icarus: no control output is X after reset."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
TOP_OUTPUTS = ["fs_tready", "sf_tvalid", "sf_tlast", "rg_out_vld"]
LANE_OUTPUTS = ["seg_cmd_ready", "seg_pfx_valid", "seg_done_valid", "seg_stall", "stg_ready", "rsv_req_ready",
                "rsv_rd_valid", "rsv_entry_valid", "drn_req_ready", "drn_rd_valid"]
SEQUENCES = ["together", "apart"]


def fail(message):
    print(f"check-reset: FAIL, {message}")
    sys.exit(1)


def run(command, log_path, what):
    print("check-reset: " + " ".join(command))
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if status:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{what} stopped with status {status}, see {log_path}")
    return time.time() - started


def mutate(files, out, mutant):
    """Copy of the RTL with one line removed: FILE:TEXT, where TEXT is the whole stripped line."""
    path, line_text = mutant.split(":", 1)
    copies = []
    removed = 0
    for source in files:
        target = os.path.join(out, "mutant", source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(os.path.join(ROOT, source)) as handle:
            lines = handle.readlines()
        if source == path:
            kept = []
            for line in lines:
                if not removed and line.strip() == line_text:
                    removed += 1
                    continue
                kept.append(line)
            lines = kept
        with open(target, "w") as handle:
            handle.writelines(lines)
        copies.append(target)
    if not removed:
        fail(f"the line '{line_text}' is not in {path}, so the mutant cannot be made")
    print(f"check-reset: mutant RTL in {os.path.join(out, 'mutant')}, '{line_text}' removed from {path}")
    return copies


def translate(files, out, mutant):
    """Icarus cannot read the SystemVerilog as written, so Yosys elaborates it to plain Verilog first."""
    if mutant:
        files = mutate(files, out, mutant)
    design = os.path.join(out, "dcmp_top_rtl.v")
    script = (f"read_verilog -sv -lib {' '.join(MODELS)}; read_slang --top dcmp_top {' '.join(files)}; "
              f"hierarchy -top dcmp_top; proc; bwmuxmap; opt_clean; write_verilog -noattr {design}")
    seconds = run(["yosys", "-q", "-p", script], os.path.join(out, "yosys.log"), "yosys")
    print(f"check-reset: RTL elaborated to {design} in {seconds:.0f} s")
    return [design]


def probes(design_files, source):
    """Hierarchical names of the watched outputs: flat wires in the RTL, lane ports in a netlist."""
    text = ""
    for path in design_files:
        with open(os.path.join(ROOT, path)) as handle:
            text += handle.read()
    if source == "rtl":
        lanes = sorted(set(re.findall(r"\\g_lane\[(\d+)\]\.u_lane\.seg_cmd_ready ", text)), key=int)
    else:
        lanes = sorted(set(re.findall(r"^\s*dcmp_lane\s+\\g_lane\[(\d+)\]\.u_lane ", text, re.MULTILINE)), key=int)
    if not lanes:
        fail("no lane found in the design")
    watched = [(name, f"dut.{name}") for name in TOP_OUTPUTS]
    for lane in lanes:
        for port in LANE_OUTPUTS:
            if source == "rtl":
                reference = f"dut.\\g_lane[{lane}].u_lane.{port} "
                if reference[4:] not in text:
                    fail(f"lane output g_lane[{lane}].u_lane.{port} is not in the elaborated RTL")
            else:
                reference = f"dut.\\g_lane[{lane}].u_lane .{port}"
            watched.append((f"g_lane[{lane}].u_lane.{port}", reference))
    return lanes, watched


def write_probes(out, watched):
    with open(os.path.join(out, "reset_probes.svh"), "w") as handle:
        for index, (_, reference) in enumerate(watched):
            handle.write(f"if ($isunknown({reference})) begin\n"
                         f"  if (first_x[{index}] == 0.0) first_x[{index}] = $realtime;\n"
                         f"  last_x[{index}] = $realtime;\nend\n")
    with open(os.path.join(out, "reset_report.svh"), "w") as handle:
        for index, (name, _) in enumerate(watched):
            handle.write(f'$display("RESET PROBE %s %0.3f %0.3f", "{name}", first_x[{index}], last_x[{index}]);\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--netlist", nargs="+", help="top netlist, then the lane netlist")
    parser.add_argument("--cells", help="cell models for a netlist")
    parser.add_argument("--mutant", help="FILE:LINE, a copy of the RTL without that line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    if args.source == "rtl":
        with open(os.path.join(ROOT, "designs/dcmp_top.json")) as handle:
            files = json.load(handle)["files"]
        print(f"check-reset: RTL of dcmp_top from designs/dcmp_top.json, {len(files)} files")
        design = translate(files, args.out, args.mutant)
    else:
        design = list(args.netlist) + [args.cells]
        print(f"check-reset: netlists {' '.join(args.netlist)}, cells {args.cells}")
    for path in design + MODELS:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"missing {path}")

    lanes, watched = probes(design, args.source)
    write_probes(args.out, watched)
    print(f"check-reset: {len(lanes)} lanes, {len(watched)} outputs watched")

    simulation = os.path.join(args.out, "reset.vvp")
    seconds = run(["iverilog", "-g2012", f"-DPROBES={len(watched)}", "-I", args.out, "-o", simulation, "-s", "reset_tb",
                   "scripts/checks/reset_tb.sv"] + design + MODELS, os.path.join(args.out, "iverilog.log"), "iverilog")
    print(f"check-reset: compiled in {seconds:.0f} s")

    misses = 0
    if args.source == "netlist":
        for netlist, design_json in zip(args.netlist, ["designs/dcmp_top.json", "designs/dcmp_lane.json"]):
            if subprocess.call(["python3", "scripts/checks/netlist_sources.py", netlist, design_json], cwd=ROOT):
                misses += 1
    for sequence in SEQUENCES:
        log_path = os.path.join(args.out, f"{sequence}.log")
        seconds = run(["vvp", "-n", simulation, f"+sequence={sequence}"], log_path, "vvp")
        with open(log_path) as handle:
            text = handle.read()
        release = re.search(r"^RESET \S+ released at ([\d.]+) ns", text, re.MULTILINE)
        results = re.findall(r"^RESET PROBE (\S+) ([\d.]+) ([\d.]+)$", text, re.MULTILINE)
        if not release or "RESET DONE" not in text or len(results) != len(watched):
            fail(f"{log_path} is incomplete: {len(results)} of {len(watched)} outputs reported")
        print(f"check-reset: sequence '{sequence}', released at {release.group(1)} ns, simulated in {seconds:.0f} s")
        clean = 0
        for name, first, last in results:
            if float(first) == 0.0:
                clean += 1
                continue
            misses += 1
            print(f"MISS {args.source} {sequence}: {name} is X from {first} ns to {last} ns after release")
        print(f"check-reset: sequence '{sequence}', {clean} of {len(results)} outputs never X after release")

    if misses:
        fail(f"{misses} misses")
    print(f"check-reset: PASS on the {args.source}")


if __name__ == "__main__":
    main()
