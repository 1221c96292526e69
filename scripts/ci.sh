#!/usr/bin/env bash
# Checks of every landing; each step is a make target, and any failure fails the run.
set -u
cd "$(dirname "$0")/.."

steps=(ci-function ci-flow equivalence signoff-early check-floorplan check-floorplan-case ci-checks-case check-cases reports-cases bench-early-ready-fault bench-resume bench-resume-fault bench-wake bench-wake-fault bench-branches bench-branch-fault bench-branch-threshold-fault model-cycle model-address-map)
passed=0
failed=0
mkdir -p build/ci
for step in "${steps[@]}"; do
  echo "=== $step"
  if make "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "build/ci/$step.log"
  else
    failed=$((failed + 1))
    tail -40 "build/ci/$step.log"
    echo "FAILED: $step"
  fi
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
