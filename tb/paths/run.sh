#!/bin/sh
# Resolver path bench: builds the acceptance bench inside dcmp_tb_paths and runs the tests
# given, each as TEST or TEST:+plusarg:+plusarg (default: those with the most resolver
# traffic, and the listed miss of the ring node's bounce window). RTL may name another
# folder of the same files, for a run on a changed copy.
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/paths}
rtl=${RTL:-rtl}
tests=${*:-"workload resolver review review2 formats core_reset_window"}
mkdir -p $out
[ "${BUILD:-1}" = 0 ] || verilator --binary --timing -j ${JOBS:-2} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --x-initial unique --x-assign unique -O1 \
  --top-module dcmp_tb_paths -Mdir $out/obj -o dcmp_tb_paths -I$rtl \
  tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $(jq -r '.files[]' designs/dcmp_top.json | sed "s#^rtl/#$rtl/#") \
  tb/dcmp_tb_fetch.sv tb/dcmp_tb_filter.sv tb/dcmp_tb_ring.sv tb/dcmp_tb.sv tb/dcmp_tb_paths.sv \
  > $out/build.log 2>&1 || { tail -n 20 $out/build.log; exit 1; }
failed=0
for spec in $tests; do
  test=${spec%%:*}
  extra=$(echo "$spec" | sed -n 's/^[^:]*://p' | tr ':' ' ')
  log=$out/$test.log
  timeout 600 $out/obj/dcmp_tb_paths +test=$test $extra +period_ns=0.943 > "$log" 2>&1 || true
  result=$(grep -o "BENCH PASS\|BENCH FAIL" "$log" | tail -n 1)
  longest=$(sed -n 's/^FIGURE resolver_path_cycles //p' "$log")
  full=$(sed -n 's/^FIGURE lane_request_queue_full_cycles //p' "$log")
  into=$(sed -n 's/^FIGURE lane_requests_into_full_queue //p' "$log")
  printf "%-18s path %-3s full queue %-5s sent to full %-3s %s\n" "$test" "${longest:-?}" "${full:-?}" "${into:-?}" "${result:-no result}"
  case "$result" in "BENCH PASS") ;; *) failed=1 ;; esac
done
exit $failed
