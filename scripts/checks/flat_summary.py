#!/usr/bin/env python3
"""Table of the top's own timing beside the flat timing across the hierarchy."""
import re
import sys

MODES = ["func", "shift"]
MISMATCH_PS = {"slow": 30.0, "fast": 15.0}
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold"]


def main():
    directory, logs = sys.argv[1], sys.argv[2:]
    results = {}
    clocks = []
    for path in logs:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError:
            print(f"check-flat: FAIL, no log {path}")
            return 1
        for line in re.findall(r"^FLAT MISSING .*$", text, re.MULTILINE):
            print(f"check-flat: FAIL, {path}: {line}")
            return 1
        for view, mode, corner, check, worst, total, across, lanes in re.findall(
                r"^FLAT (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$", text, re.MULTILINE):
            results[(view, mode, corner, check)] = (float(worst), float(total), across, int(lanes))
        clocks += re.findall(r"^FLATCLOCK (\S+) (\S+) (\S+) (\d+) (\S+) (\d+)$", text, re.MULTILINE)

    for level in ("dcmp_lane", "dcmp_top"):
        with open(f"{directory}/{level}/{level}.source") as handle:
            database, kind = handle.read().split(" ", 1)
        print(f"check-flat: {level} from {database}, parasitics {kind.strip()}")

    misses = 0
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'top WNS':>9} {'top TNS':>10} {'flat WNS':>9} {'flat TNS':>10} {'across':>8}  result")
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                top = results.get(("top", mode, corner, check))
                flat = results.get(("flat", mode, corner, check))
                if top is None or flat is None:
                    print(f"check-flat: FAIL, no {check} result at {corner} in {mode}")
                    return 1
                failed = flat[0] < 0 or (flat[2] != "none" and float(flat[2]) < 0)
                misses += failed
                print(f"{mode:<6} {corner:<6} {check:<6} {top[0]:>9.1f} {top[1] / 1000:>10.3f} {flat[0]:>9.1f} {flat[1] / 1000:>10.3f} "
                      f"{flat[2]:>8}  {'MISS' if failed else 'pass'}")
    print("WNS in ps, TNS in ns; 'across' is the worst flat path through a lane's boundary pins")

    # clock arrival at the lane's boundary flops against the spine registers that face them
    if not clocks:
        misses += 1
        print("MISS clock mismatch at the lane boundaries: not measured, the clocks are ideal")
    else:
        print(f"{'corner':<6} {'lane':<20} {'lane flops (ps)':>16} {'facing (ps)':>12} {'mismatch':>9}  result")
        for corner, lane, lane_mean, lane_count, top_mean, top_count in clocks:
            mismatch = float(lane_mean) - float(top_mean)
            failed = abs(mismatch) > MISMATCH_PS[corner]
            misses += failed
            print(f"{corner:<6} {lane:<20} {float(lane_mean):>9.1f} ({lane_count:>4}) {float(top_mean):>6.1f} ({top_count:>4}) "
                  f"{mismatch:>+9.1f}  {'MISS' if failed else 'pass'} (at most {MISMATCH_PS[corner]:.0f})")
    if misses:
        print(f"check-flat: FAIL, {misses} misses")
        return 1
    print("check-flat: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
