#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: every chain's length and inversion."""
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def fail(message):
    print(f"check-scan: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    """Chains from the stitch script's list: index, scan_in port, elements, scan_out port."""
    if not os.path.isfile(path):
        fail(f"no chain list {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 5 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
                fail(f"{path}:{number} is not a chain line")
            names = [name.replace("\\", "") for name in fields[4:-1]]
            if len(names) != int(fields[3]):
                fail(f"{path}:{number} counts {fields[3]} elements and lists {len(names)}")
            chains[int(fields[1])] = {"in": fields[2], "out": fields[-1], "elements": names}
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def instance_masters(netlist):
    """Master of every instance in a flat netlist written by OpenROAD."""
    masters = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def expected_lengths(level, chains, netlist, lane_chains):
    """Flops on each chain; a lane counts its own chain of the same number, a latch none."""
    masters = instance_masters(netlist)
    lengths = {}
    for index, chain in sorted(chains.items()):
        flops = 0
        for name in chain["elements"]:
            master = masters.get(name)
            if master is None:
                fail(f"chain {index} element {name} is not in {netlist}")
            if master.startswith("SDFH"):
                flops += 1
            elif master == "dcmp_lane":
                if lane_chains is None or index not in lane_chains:
                    fail(f"chain {index} passes lane {name}, and the lane's chain {index} is not listed")
                flops += len(lane_chains[index]["elements"])
            elif not master.startswith("DLL"):
                fail(f"chain {index} element {name} is a {master}, neither flop, lane nor lockup latch")
        lengths[index] = flops
    return lengths


def cut_chain(netlist, bad_netlist, chains, index):
    """Copy of the netlist with the SI pin of the middle flop of one chain tied low."""
    name = chains[index]["elements"][len(chains[index]["elements"]) // 2]
    escaped = ("\\" + name + " ") if re.search(r"\W", name) else name
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.MULTILINE)
    if match is None:
        fail(f"cannot find {name} in {netlist} to cut chain {index}")
    start = match.start()
    end = text.index(";", start)
    cell = text[start:end]
    cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
    if cut == cell:
        fail(f"{name} has no SI pin to cut")
    with open(bad_netlist, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print(f"check-scan: wrote {bad_netlist}, chain {index} cut at {name}")


def build_and_run(args, chain_count, cycles):
    obj = os.path.join(args.out, "obj")
    defines = [f"-DDUT={args.level}", f"-DCHAINS={chain_count}", f"-DCYCLES={cycles}"]
    if args.level == "dcmp_top":
        defines.append("-DRING_CLOCK")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wwarn-MULTIDRIVEN", "--top-module", "scan_shift_tb", "--Mdir", obj] + defines
    command += [os.path.join(ROOT, "scripts/checks/scan_shift_tb.sv")] + args.netlist + args.models
    print("check-scan: " + " ".join(command))
    started = time.time()
    build_log = os.path.join(args.out, "verilator.log")
    with open(build_log, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status:
        fail(f"verilator stopped with status {status}, see {build_log}")
    print(f"check-scan: built in {time.time() - started:.0f} s")

    # Several drivers on one net leave the simulated value to the simulator's choice.
    with open(build_log) as log:
        drivers = sorted(set(re.findall(r"%Warning-MULTIDRIVEN: (\S+): Bit \[(\d+)\] of signal '([^']+)'", log.read())))
    drivers = [driver for driver in drivers if not driver[2].startswith("scan_shift_tb.")]
    sim_log = os.path.join(args.out, "shift.log")
    started = time.time()
    with open(sim_log, "w") as log:
        status = subprocess.call([os.path.join(obj, "Vscan_shift_tb")], stdout=log, stderr=subprocess.STDOUT)
    if status:
        fail(f"simulation stopped with status {status}, see {sim_log}")
    print(f"check-scan: simulated {cycles} shift cycles in {time.time() - started:.1f} s")
    return sim_log, drivers


def read_streams(sim_log, chain_count, cycles):
    outputs = [[] for _ in range(chain_count)]
    inputs = [[] for _ in range(chain_count)]
    done = False
    with open(sim_log) as handle:
        for line in handle:
            if line.startswith("SHIFT DONE"):
                done = True
            elif line.startswith("SHIFT "):
                _, cycle, out_bits, in_bits = line.split()
                for chain in range(chain_count):
                    outputs[chain].append(out_bits[chain_count - 1 - chain])
                    inputs[chain].append(in_bits[chain_count - 1 - chain])
    if not done or len(outputs[0]) != cycles:
        fail(f"{sim_log} holds {len(outputs[0])} of {cycles} cycles")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def measure(stream_in, stream_out, least_overlap):
    """Delay and inversion at which the output repeats the input exactly."""
    inverted = stream_in.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, len(stream_in) - least_overlap):
        window = stream_out[delay:]
        if window == stream_in[:len(window)]:
            found.append((delay, False))
        elif window == inverted[:len(window)]:
            found.append((delay, True))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-chains")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--cut", type=int, help="write and simulate a copy with this chain cut")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in args.netlist + args.models:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    chains = read_chains(args.chains)
    lane_chains = read_chains(args.lane_chains) if args.lane_chains else None
    print(f"check-scan: {args.level}, chains from {args.chains}" + (f" and {args.lane_chains}" if lane_chains else ""))
    print(f"check-scan: netlists {' '.join(args.netlist)}")
    lengths = expected_lengths(args.level, chains, args.netlist[0], lane_chains)
    if args.cut is not None:
        bad = os.path.join(args.out, f"cut_chain_{args.cut}.v")
        cut_chain(args.netlist[0], bad, chains, args.cut)
        args.netlist[0] = bad

    # Long enough that the shortest overlap of input and output is 256 bits.
    least_overlap = 256
    cycles = 2 * max(lengths.values()) + 2 * least_overlap
    sim_log, drivers = build_and_run(args, len(chains), cycles)
    inputs, outputs = read_streams(sim_log, len(chains), cycles)

    misses = 0
    for file_name, bit, signal in drivers:
        print(f"MISS {args.level}: {signal}[{bit}] has several drivers in {file_name.split(':')[0]}")
        misses += 1
    print(f"{'chain':>5} {'in':>12} {'out':>12} {'flops':>7} {'measured':>8} {'inverts':>8}  result")
    for index, chain in sorted(chains.items()):
        expected = lengths[index]
        found = measure(inputs[index], outputs[index], least_overlap)
        inverts = expected % 2 == 1
        if found == [(expected, inverts)]:
            result = "pass"
            measured = str(expected)
        else:
            misses += 1
            measured = ",".join(str(delay) for delay, _ in found) or "none"
            if not found:
                result = f"MISS {args.level} chain {index}: the pattern does not come out"
            elif len(found) > 1:
                result = f"MISS {args.level} chain {index}: the output matches at several lengths"
            elif found[0][0] != expected:
                result = f"MISS {args.level} chain {index}: length {found[0][0]}, expected {expected}"
            else:
                result = f"MISS {args.level} chain {index}: inversion {'odd' if found[0][1] else 'even'}, expected {'odd' if inverts else 'even'}"
        print(f"{index:>5} {chain['in']:>12} {chain['out']:>12} {expected:>7} {measured:>8} {'odd' if inverts else 'even':>8}  {result}")

    if misses:
        fail(f"{misses} misses")
    print(f"check-scan: PASS, {len(chains)} chains of {args.level}")


if __name__ == "__main__":
    main()
