"""Sums the probe's lines of a run: decoding rate and bank port cycles per segment."""
import re
import sys

totals = {}
lanes = 0
for line in sys.stdin:
    if not line.startswith("PROBE "):
        continue
    fields = [f for f in line.split()[2:] if f not in ("ports", "copy", "stream")]
    if fields[0] == "segments":
        lanes += 1
    for name, value in zip(fields[0::2], fields[1::2]):
        if re.fullmatch(r"\d+", value):
            totals[name] = totals.get(name, 0) + int(value)

segments = totals.get("segments", 0)
if segments == 0:
    print("  no probe lines")
    sys.exit(1)
decoding = totals["active"] - totals["stalled"]
print("  lanes %d, segments %d, bytes %d, decoding cycles %d, stalled %d" %
      (lanes, segments, totals["bytes"], totals["active"], totals["stalled"]))
print("  unstalled rate %.3f bytes a cycle, rate with stalls %.3f, copy busy %d, queue empty %d" %
      (totals["bytes"] / decoding, totals["bytes"] / totals["active"], totals["copy_busy"],
       totals["copy_queue_empty"]))
print("  copy cycles: head not loaded %d, waiting on space %d, literals %d, source lines %d; %d commands done, %d cycles partial" %
      (totals["not_loaded"], totals["wait_space"], totals["wait_literal"], totals["wait_source"], totals["pop_cycles"],
       totals["partial_cycles"]))
uses = ["merge", "rsv_read", "rsv_write", "staging", "drain", "dec_write", "dec_load", "dec_copy", "dec_ahead"]
print("  port cycles a segment: total %.0f (decoding bank while decoding %.0f)" %
      (totals["total"] / segments, totals["decoding_bank"] / segments))
print("   " + ", ".join("%s %.0f" % (use, totals[use] / segments) for use in uses))
if "cycles" in totals:
    taken = max(totals["taken"], 1)
    print("  streamed input: %d cycles, %d beats taken (%.1f cycles a beat); next beat waits: not offered %d, prefix write %d,"
          " read-ahead full while stalled %d, while copying %d, on a source line %d, parser holding %d, other %d;"
          " room %d, other %d" %
          (totals["cycles"], totals["taken"], totals["cycles"] / taken, totals["starved"], totals["prefix_write"],
           totals["full_stall"], totals["full_copying"], totals["full_source"], totals["full_parse"],
           totals["full_other"], totals["room"], totals["other"]))
