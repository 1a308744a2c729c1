#!/bin/sh
# Third-review bench: builds the acceptance bench inside dcmp_tb_review3 (the lane-port checks
# of rows 44, 45 and 53) and runs the tests given, each as TEST or TEST:+plusarg:+plusarg.
# review3_limits holds the rows on limits and errors that the first revision did not follow.
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/review3}
tests=${*:-"review3 review3_limits:+error_limit=100000:+print_limit=100000"}
mkdir -p $out
[ "${BUILD:-1}" = 0 ] || verilator --binary --timing -j ${JOBS:-2} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --x-initial unique --x-assign unique -O1 \
  --top-module dcmp_tb_review3 -Mdir $out/obj -o dcmp_tb_review3 -Irtl \
  tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $(jq -r '.files[]' designs/dcmp_top.json) \
  tb/dcmp_tb_fetch.sv tb/dcmp_tb_filter.sv tb/dcmp_tb_ring.sv tb/dcmp_tb.sv tb/review3/dcmp_tb_review3.sv \
  > $out/build.log 2>&1 || { tail -n 20 $out/build.log; exit 1; }
failed=0
for spec in $tests; do
  test=${spec%%:*}
  extra=$(echo "$spec" | sed -n 's/^[^:]*://p' | tr ':' ' ')
  log=$out/$test.log
  timeout 900 $out/obj/dcmp_tb_review3 +test=$test $extra +period_ns=0.943 > "$log" 2>&1 || true
  result=$(grep -o "BENCH PASS\|BENCH FAIL" "$log" | tail -n 1)
  printf "%-16s %s\n" "$test" "${result:-no result}"
  grep "^review3 row\|^review3 probe: [0-9]" "$log" | sed 's/^/  /'
  case "$result" in "BENCH PASS") ;; *) failed=1 ;; esac
done
exit $failed
