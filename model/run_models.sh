#!/usr/bin/env bash
# ============================================================================
# run_models.sh
# Check the Murphi protocol models and their broken variants
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
models=${MODELS:-lcf_messages lcf_pipeline lcf_credits}
failed=0

mkdir -p "$out"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done

# Build and run one model; the result is 0 for no error, 1 otherwise
check() {
  local name=$1 source=$2 log=$out/$1.log
  if ! rumur --threads "$threads" --deadlock-detection off \
       --output "$out/$name.c" "$source" > "$log" 2>&1; then
    echo "rumur failed on $source" >> "$log"
    return 1
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "gcc failed on $name.c" >> "$log"
    return 1
  fi
  timeout "$limit" "$out/$name" >> "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "time limit of $limit s reached" >> "$log"
    return 1
  fi
  [ $status -eq 0 ] && grep -q "No error found" "$log"
}

summary() {
  grep -E "states, [0-9]+ rules fired" "$out/$1.log" | tail -1 | sed 's/^[[:space:]]*//'
}

# Models
for model in $models; do
  start=$(date +%s)
  if check "$model" "$root/model/murphi/$model.m"; then
    echo "PASS $model: $(summary "$model") ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL $model: see $out/$model.log"
    grep -m 3 -E "error|Error|limit" "$out/$model.log"
    failed=1
  fi
done

# Broken variants must fail
for case in "$root"/tests/cases/models/*.sed; do
  base=$(basename "$case" .sed)
  model=${base%%.*}
  case " $models " in
    *" $model "*) ;;
    *) continue ;;
  esac
  sed -f "$case" "$root/model/murphi/$model.m" > "$out/$base.m"
  if cmp -s "$out/$base.m" "$root/model/murphi/$model.m"; then
    echo "FAIL $base: the edit changed nothing"
    failed=1
    continue
  fi
  if check "$base" "$out/$base.m"; then
    echo "FAIL $base: the broken variant passed"
    failed=1
  elif grep -qE "[1-9][0-9]* error\(s\) found" "$out/$base.log"; then
    reason=$(grep -m 1 -A 2 "error trace for the error" "$out/$base.log" | tail -1 | sed 's/^[[:space:]]*//')
    # A liveness failure prints its property ahead of the trace, with no header
    if [ -z "$reason" ]; then
      reason=$(grep -m 1 "violated:" "$out/$base.log" | sed 's/^[[:space:]]*//; s/:$//')
    fi
    echo "PASS $base: fails as expected ($reason)"
  else
    echo "FAIL $base: stopped without an error trace"
    grep -m 3 -E "error|limit" "$out/$base.log"
    failed=1
  fi
done

exit $failed
