#!/bin/sh
# usage: run.sh [build folder] [model.m ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/model}
[ $# -gt 0 ] && shift
models=${*:-"$here/chain.m $here/output_stage.m"}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-600}

rumur=$(command -v rumur) || { echo "model: rumur not found on PATH" >&2; exit 2; }
cc=${CC:-cc}
mkdir -p "$build" || exit 2

status=0
for model in $models; do
  name=$(basename "$model" .m)
  log=$build/$name.log

  if ! "$rumur" --quiet --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$model"; then
    echo "model $name: FAIL (rumur)"
    status=1
    continue
  fi
  if ! $cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "model $name: FAIL (compile)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

  if [ $rc -eq 124 ]; then
    echo "model $name: FAIL (time limit of $limit s)"
    status=1
  elif [ $rc -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "model $name: FAIL (exit $rc, $states states, $seconds s)"
    grep -m 1 -i -E "assertion failed|invariant .* failed|deadlock|not hit" "$log"
    status=1
  else
    echo "model $name: PASS ($states states, $seconds s)"
  fi
done
exit $status
