#!/usr/bin/env bash
# usage: ci_lanes.sh LOG_DIR "STEP STEP ..." "STEP ..." ...
# each argument after the log folder is a lane whose make steps run in order; the lanes run side by side,
# and the first failing step stops every lane
set -uo pipefail

logs=$1
shift
mkdir -p "$logs"

run_lane() {
  local step start
  for step in $1; do
    start=$(date +%s)
    if make "$step" > "$logs/$step.log" 2>&1; then
      echo "ci: $step passed in $(( $(date +%s) - start )) s"
    else
      echo "ci: $step failed after $(( $(date +%s) - start )) s"
      echo "ci: last lines of $logs/$step.log"
      tail -n 60 "$logs/$step.log"
      return 1
    fi
  done
}

first=$(date +%s)
declare -A lanes
for steps in "$@"; do
  # each lane in a process group of its own, so that a failure elsewhere can stop all of it
  set -m
  run_lane "$steps" &
  set +m
  lanes[$!]=$steps
done

status=0
while (( ${#lanes[@]} )); do
  wait -n -p done_pid
  result=$?
  unset "lanes[$done_pid]"
  if (( result != 0 )); then
    status=1
    for pid in "${!lanes[@]}"; do
      echo "ci: stopping the lane ${lanes[$pid]}"
      kill -TERM -- "-$pid" 2> /dev/null
    done
    wait
    break
  fi
done

if (( status == 0 )); then
  echo "ci: every step passed in $(( $(date +%s) - first )) s"
  grep -h -E '^(PASS|FAIL|SIGNOFF)' "$logs"/*.log
else
  echo "ci: failed after $(( $(date +%s) - first )) s"
fi
exit $status
