#!/bin/bash
# usage: tb/unit/run_math.sh [seed], vectors and builds go to build/unit_math
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
out=$root/build/unit_math
reference=$root/tb/unit/map_ref.py
mkdir -p "$out"
failed=0

build() {
  local name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal --top-module "${name}_tb" \
    -Mdir "$out/${name}_obj" -o "${name}_sim" "$root/model/dsc_model_pkg.sv" "$root/tb/unit/${name}_tb.sv" "$@" \
    > "$out/${name}_build.log" 2>&1
}

# a run passes only with exit status 0 and its PASS line; the reference model is checked in the same run
check() {
  local name=$1
  local vectors=$2
  local log=$3
  "$out/${name}_obj/${name}_sim" +vectors="$vectors" +seed="$seed" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^${name}_tb: PASS" "$log"; then
    return 0
  fi
  return 1
}

build map "$root/rtl/dsc_map_lane.sv" "$root/rtl/dsc_atan_table.sv" || { echo "map_tb: build failed"; exit 1; }
build recip "$root/rtl/dsc_row_recip.sv" || { echo "recip_tb: build failed"; exit 1; }
build interp "$root/rtl/dsc_interp.sv" || { echo "interp_tb: build failed"; exit 1; }

python3 "$reference" map --seed "$seed" --count 400000 --out "$out/map_vectors.txt" --stats > "$out/map_corners.txt" || exit 1
python3 "$reference" recip --out "$out/recip_vectors.txt" || exit 1
python3 "$reference" interp --seed "$seed" --count 300000 --out "$out/interp_vectors.txt" || exit 1

for name in map recip interp; do
  if check $name "$out/${name}_vectors.txt" "$out/${name}_run.log"; then
    grep "^${name}_tb: PASS" "$out/${name}_run.log"
  else
    echo "${name}_tb: FAIL (see $out/${name}_run.log)"
    failed=1
  fi
done

# one wrong expected value in each set must be caught
python3 "$reference" map --seed "$seed" --count 5000 --corrupt 2500 --out "$out/map_wrong.txt" || exit 1
python3 "$reference" recip --corrupt 131200 --out "$out/recip_wrong.txt" || exit 1
python3 "$reference" interp --seed "$seed" --count 5000 --corrupt 2500 --out "$out/interp_wrong.txt" || exit 1
for name in map recip interp; do
  check $name "$out/${name}_wrong.txt" "$out/${name}_wrong.log"
  if grep -q "^.*${name}_tb: FAIL, 1 " "$out/${name}_wrong.log"; then
    echo "${name}_tb: wrong expected value caught: $(grep -m1 ERROR "$out/${name}_wrong.log")"
  else
    echo "${name}_tb: a wrong expected value was not caught (see $out/${name}_wrong.log)"
    failed=1
  fi
done

exit $failed
