#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/bench"
period_ns=0.889

# the same list stands in design.json
runs=(
  "+test=workload"
  "+test=virtual"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=registers"
  "+test=descriptors"
  "+test=config"
  "+test=reset"
  "+test=throttle"
  "+test=boundary"
  "+test=passthrough+dma_serial+release"
  "+test=commit_reset+config_restore"
)

# build
mkdir -p "$build"
cd "$root"
echo "building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
    --top-module mangart_dsc_tb -Mdir "$build/obj" \
    model/dsc_model_pkg.sv rtl/*.sv tb/models/*.sv tb/mangart_dsc_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vmangart_dsc_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %s  %6.2f s\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = FAIL ]; then
    grep -E 'BENCH (ERROR|FAIL)|%Error|Assertion failed' "$log" | head -n 8 | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

if [ "$failed" -ne 0 ]; then
  echo "$failed of ${#runs[@]} runs failed"
  exit 1
fi
echo "all ${#runs[@]} runs passed"
