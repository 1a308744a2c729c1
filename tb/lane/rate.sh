#!/bin/sh
# Decode-rate measurement: the lane testbench and the top's workload run, each with the
# probe bound into every lane. Prints each lane's decoding rate and its bank port cycles.
# Usage: rate.sh [case] [top|lane] [more top tests], the case a folder of tests/cases and the top
# bench's test; OUT names the build folder (build/lane_rate).
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/lane_rate}
mkdir -p $out
probe="tb/lane/lane_probe.sv tb/lane/lane_probe_bind.sv"
models="tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv"
flags="--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY"

verilator $flags --top-module lane_tb -Mdir $out/lane -o lane_tb \
  $models $(jq -r '.files[]' designs/dcmp_lane.json) $probe tb/lane/lane_tb.sv > $out/lane_build.log 2>&1
case=${1:-workload}
top=${2:-top}
for mode in "" "+continue=1" "+streamed=1"; do
  log=$out/lane_$case${mode:+_$(echo $mode | tr -d '+ =')}.log
  $out/lane/lane_tb +case=tests/cases/$case $mode +period_ns=0.943 > $log 2>&1 || true
  echo "lane testbench, $case ${mode:-normal}: $(grep -c 'BENCH PASS' $log) pass"
  python3 tb/lane/rate.py < $log
done
[ "$top" = top ] || exit 0
verilator $flags --timescale 1ns/1ps --top-module dcmp_tb -Mdir $out/top -o dcmp_tb \
  $models $(jq -r '.files[]' designs/dcmp_top.json) $probe tb/lane/top_probe.sv tb/lane/top_probe_bind.sv \
  $(jq -r '.bench.files[]' designs/dcmp_top.json) \
  > $out/top_build.log 2>&1
if [ $# -ge 2 ]; then shift 2; else set --; fi
for test in $case "$@"; do
  log=$out/top_$test.log
  $out/top/dcmp_tb +test=$test +period_ns=0.943 > $log 2>&1 || true
  echo "top bench, +test=$test: $(grep -c 'BENCH PASS' $log) pass, $(grep 'FIGURE .*lane_bytes_per_cycle' $log)"
  python3 tb/lane/rate.py < $log
  grep '^TOPPROBE' $log
done
