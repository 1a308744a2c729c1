#!/usr/bin/env bash
# Checks each Murphi model with rumur, then each seeded fault, which must be caught.
set -euo pipefail

source_dir=$(cd "$1" && pwd)
build_dir=$2
threads=${3:-2}
memory=${4:-8192}
limit=300
begin=$(date +%s)
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)

command -v rumur >/dev/null || { echo "FAIL rumur is not installed (apt-get install rumur)"; exit 1; }
command -v gcc >/dev/null || { echo "FAIL gcc is not installed"; exit 1; }
version=$(rumur --version 2>&1)

# rumur options by model: a cycle model always has an enabled rule, so a state in
# which every rule leaves it unchanged counts as a deadlock
options_for() {
  case $1 in
    segments) echo "--deadlock-detection stuck" ;;
    resolver) echo "--deadlock-detection stuttering" ;;
    *) echo "FAIL no options for model $1" >&2; exit 1 ;;
  esac
}

# check NAME FILE EXPECT: EXPECT empty means the model must pass
failures=0

check() {
  local name=$1 file=$2 expect=$3 model
  model=${name%%.*}
  local options key out="$build_dir/$name"
  options=$(options_for "$model")
  key=$(cat "$file" | sha256sum | cut -d' ' -f1)-$(echo "$version $options $threads $memory $expect" | sha256sum | cut -c1-16)
  if [[ -f $out.key && $(cat "$out.key") == "$key" && -f $out.result ]]; then
    echo "$(cat "$out.result") (unchanged, not rerun)"
    return
  fi
  rm -f "$out.key" "$out.result"

  rumur $options --threads "$threads" --output "$out.c" "$file" >"$out.gen.log" 2>&1 \
    || { echo "FAIL $name: rumur could not read the model (see $out.gen.log)"; failures=$((failures + 1)); return; }
  gcc -std=c11 -O2 -mcx16 -o "$out.bin" "$out.c" -lpthread >"$out.cc.log" 2>&1 \
    || { echo "FAIL $name: the verifier did not compile (see $out.cc.log)"; failures=$((failures + 1)); return; }

  local start status=0 seconds states verdict
  start=$(date +%s)
  # the verifier's memory is capped, since rumur has no limit of its own
  (ulimit -v $((memory * 1024)); exec timeout "$limit" "$out.bin") >"$out.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$out.log" | tail -1 || true)

  if [[ $status -eq 124 ]]; then
    verdict="FAIL $name: no result within $limit s"
  elif ! grep -aq -E 'No error found|error\(s\) found' "$out.log"; then
    verdict="FAIL $name: the verifier stopped without a result (status $status, see $out.log)"
  elif [[ -z $expect || $expect == survives ]]; then
    if grep -aq 'No error found' "$out.log" && ! grep -aq 'not hit' "$out.log"; then
      verdict="PASS $name: $states in $seconds s"
      # a fault listed as surviving is an equivalent change within the model's scope
      [[ $expect == survives ]] && verdict="PASS $name: survives as listed, $states in $seconds s"
    elif grep -aq 'not hit' "$out.log"; then
      verdict="FAIL $name: $(grep -a 'not hit' "$out.log" | head -1 | sed 's/^[[:space:]]*//')"
    else
      verdict="FAIL $name: $(grep -a -m1 -E 'failed|deadlock|undefined|out-of-range' "$out.log" | sed 's/^[[:space:]]*//')"
    fi
  else
    if grep -aqE -- "$expect" "$out.log" && grep -aq 'error(s) found' "$out.log"; then
      verdict="PASS $name: caught ($(grep -a -m1 -oE -- "$expect" "$out.log")) after $states in $seconds s"
    else
      verdict="FAIL $name: not caught, expected \"$expect\""
    fi
  fi
  echo "$verdict" | tee "$out.result"
  [[ $verdict == PASS* ]] || failures=$((failures + 1))
  if [[ $verdict == PASS* ]]; then
    echo "$key" >"$out.key"
  fi
}

for model in segments resolver; do
  check "$model" "$source_dir/$model.m" ""
done

# seeded faults, one a line with tab-separated fields: model, name, sed expression,
# message that the verifier must print ("passes" for a variant that must pass, "survives"
# for a fault listed as beyond the model)
while IFS=$'\t' read -r model name edit expect; do
  [[ -z $model || $model == \#* ]] && continue
  variant="$build_dir/$model.$name.m"
  sed -e "$edit" "$source_dir/$model.m" >"$variant"
  if cmp -s "$variant" "$source_dir/$model.m"; then
    echo "FAIL $model.$name: the edit no longer matches the model"
    failures=$((failures + 1))
    continue
  fi
  [[ $expect == passes ]] && expect=""
  check "$model.$name" "$variant" "$expect"
done <"$source_dir/faults.txt"

elapsed=$(( $(date +%s) - begin ))
if [[ $failures -gt 0 ]]; then
  echo "model: FAIL ($failures) in $elapsed s"
  exit 1
fi
echo "model: PASS in $elapsed s"
