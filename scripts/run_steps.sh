#!/bin/bash
# Runs make targets with a log for each, keeps going after a failure and ends with a pass/fail count

# Usage: run_steps.sh STEP...              the steps in order, their output also on the terminal
#        run_steps.sh --lanes LANE...      lanes side by side; a lane is one step, or several
#                                          joined by commas that run in that order
if [ "$1" = --lanes ]; then
  shift
  lanes=("$@")
  side_by_side=1
else
  lanes=("$(IFS=,; echo "$*")")
  side_by_side=0
fi

steps=$(printf '%s\n' "${lanes[@]//,/ }" | tr ' ' '\n' | grep -v '^$')
repeated=$(sort <<< "$steps" | uniq -d)
if [ -n "$repeated" ]; then
  echo "a step is named twice, and its log would be overwritten:" $repeated
  exit 2
fi

log_dir=${STEP_LOG_DIR:-build/step-logs}
mkdir -p "$log_dir"
for step in $steps; do
  rm -f "$log_dir/$step.log" "$log_dir/$step.status"
done

run_lane() {
  local step start status result
  for step in ${1//,/ }; do
    start=$(date +%s)
    echo "=== $step"
    if [ "$side_by_side" -eq 1 ]; then
      make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1
      result=$?
    else
      make --no-print-directory "$step" 2>&1 | tee "$log_dir/$step.log"
      result=${PIPESTATUS[0]}
    fi
    status=passed
    [ "$result" -eq 0 ] || status=FAILED
    echo "$status" > "$log_dir/$step.status"
    echo "=== $step $status in $(( $(date +%s) - start )) s"
  done
}

# A stopped run takes every lane's tools with it, because they share its process group
trap 'trap - INT TERM; kill 0; exit 130' INT TERM
start=$(date +%s)
for lane in "${lanes[@]}"; do
  run_lane "$lane" &
done
wait

# Summary in the order the steps were given, with the end of each failed step's log
passed=0
failed=0
failures=()
for step in $steps; do
  status=FAILED
  [ -f "$log_dir/$step.status" ] && read -r status < "$log_dir/$step.status"
  if [ "$status" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
    if [ "$side_by_side" -eq 1 ]; then
      echo "--- last lines of $log_dir/$step.log"
      tail -n 15 "$log_dir/$step.log" 2>/dev/null
    fi
  fi
done

echo "done in $(( $(date +%s) - start )) s, one log a step in $log_dir"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
