#!/bin/bash
# Runs each named make target in turn, keeps going after a failure and ends with a pass/fail count
passed=0
failed=0
failures=()

for target in "$@"; do
  echo "=== $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== $target FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
