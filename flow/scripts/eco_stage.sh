#!/usr/bin/env bash
# One ECO stage: extract its input, then repair and route. The ECO's router takes the pin
# access points of its own session, and where a wire of an untouched net ends on a pin away
# from all of them, a search-and-repair pass stops with DRT-1231 (run lane-22). The pins it
# names lose their nets' wires on the next try, so that those nets are routed to the new
# access points; the list starts empty for every build of the stage.
set -euo pipefail
level_build=$1
stage=$2
shift 2
tries=${ECO_TRIES:-4}
unwire=$level_build/${stage}_unwire.txt
mkdir -p "$level_build/logs"
rm -f "$unwire"

log=$level_build/logs/${stage}_extract.log
ECO_PART=extract "$@" >"$log" 2>&1 || { tail -n 30 "$log"; exit 1; }

for try in $(seq 1 "$tries"); do
    log=$level_build/logs/${stage}_repair.log
    if ECO_PART=repair ECO_UNWIRE=$unwire "$@" >"$log" 2>&1; then
        exit 0
    fi
    cp "$log" "$level_build/logs/${stage}_repair_try$try.log"
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
    if [ -z "$pins" ]; then
        tail -n 30 "$log"
        exit 1
    fi
    echo "eco_stage: $stage try $try stopped on DRT-1231 at $pins; its net loses its wires"
    echo "$pins" >>"$unwire"
done
echo "eco_stage: $stage stopped on DRT-1231 in each of $tries tries"
tail -n 30 "$log"
exit 1
