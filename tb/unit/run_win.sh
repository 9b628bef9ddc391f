#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_win"
sources="$root/rtl/dsc_win_ctrl.sv $root/rtl/dsc_win_rf.sv $root/rtl/dsc_clock_gate.sv
         $root/tb/models/ICGx1_ASAP7_75t_L.sv $root/tb/unit/win_tb.sv"

for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

status=0
for depth in ${DEPTHS:-8 12 16}; do
  mkdir -p "$build/depth$depth"
  verilator --binary --timing --assert -j 4 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-BLKSEQ \
    -GWINDOW_DEPTH="$depth" --top-module win_tb -Mdir "$build/depth$depth/obj" -o win_tb $sources \
    > "$build/depth$depth/build.log" 2>&1 || { echo "FAIL depth $depth build, see $build/depth$depth/build.log"; exit 1; }

  for run in "mode=reference seed=1" \
             "mode=random seed=1" "mode=random seed=2" "mode=random seed=3" "mode=random seed=4" \
             "mode=stress seed=1" "mode=stress seed=2" "mode=stress seed=3" "mode=stress seed=4"; do
    log="$build/depth$depth/$(echo "$run" | tr ' =' '__').log"
    args=$(for word in $run; do printf '+%s ' "$word"; done)
    # shellcheck disable=SC2086
    if "$build/depth$depth/obj/win_tb" $args > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      grep '^RESULT' "$log"
      grep '^PASS' "$log"
    else
      grep -E '^(RESULT|ERROR|FAIL|%Error)' "$log" | head -20
      echo "FAIL depth $depth $run, see $log"
      status=1
    fi
  done
done
exit $status
