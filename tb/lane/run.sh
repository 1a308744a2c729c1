#!/bin/sh
# Lane testbench: builds it and runs every test case with the lane's banks used in turn,
# then again with each segment placed in its predecessor's bank (continuation).
set -e
cd "$(dirname "$0")/../.."
out=build/lane_rtl
mkdir -p $out
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  --top-module lane_tb -Mdir $out/obj -o lane_tb \
  tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $(jq -r '.files[]' designs/dcmp_lane.json) tb/lane/lane_tb.sv > $out/build.log 2>&1
failed=0
for folder in tests/cases/*/; do
  name=$(basename "$folder")
  for mode in "" "+continue=1" "+streamed=1 +gaps=30"; do
    log=$out/$name${mode:+_$(echo $mode | tr -d '+ =' )}.log
    timeout 300 $out/obj/lane_tb +case=$folder $mode > "$log" 2>&1 || true
    result=$(tail -n 20 "$log" | grep -o "BENCH PASS\|BENCH FAIL.*" | tail -n 1)
    rate=$(sed -n 's/^FIGURE lane_decode_bytes_per_cycle //p' "$log")
    printf "%-14s %-22s %-12s %s\n" "$name" "${mode:-normal}" "${rate:-}" "${result:-no result}"
    case "$result" in "BENCH PASS") ;; *) failed=1 ;; esac
  done
done
exit $failed
