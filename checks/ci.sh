#!/bin/bash
# every step runs, so that one failure does not hide the others
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step model make model-test
step cases make cases-check
step bench make signoff-bench
step eco-model make eco-model-test
step eco-cases make eco-cases-check
step eco-bench make eco-bench
step place make place
step floorplan make check-floorplan
step equivalence make equiv-place
step early make signoff-early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
