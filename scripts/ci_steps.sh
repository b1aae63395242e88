#!/usr/bin/env bash
# CI steps in three lanes
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
STEPS="lint flow-test patches interfaces refmodel-test statistics-test host-registers-test lock-test links-test records-test dispatch-test dispatch-fault context-init-test xcheck test synth pack sync-stages mutation-check"
mkdir -p "$LOGS"
for step in $STEPS; do
  rm -f "$LOGS/$step.status" "$LOGS/$step.log"
done

# run one step into its own log and record its status and time
run_step() {
  local step=$1
  local start=$SECONDS
  local status=0
  echo "=== $step started $(date +%H:%M:%S)"
  make --no-print-directory "$step" > "$LOGS/$step.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$LOGS/$step.status"
  if [ "$status" -eq 0 ]; then
    echo "=== $step passed in $((SECONDS - start)) s"
  else
    echo "=== $step FAILED in $((SECONDS - start)) s, end of $LOGS/$step.log:"
    tail -n 40 "$LOGS/$step.log" | sed 's/^/    /'
  fi
  return "$status"
}

# wait until another lane has finished a step
wait_for() {
  while [ ! -f "$LOGS/$1.status" ]; do
    sleep 5
  done
}

# synthesis and packing
(
  if run_step synth; then
    run_step pack
  else
    echo "=== pack not run, because synth failed"
    echo "1 0" > "$LOGS/pack.status"
  fi
) &
fabric=$!

# checks of the sources and the flow
(
  for step in lint flow-test patches interfaces refmodel-test statistics-test host-registers-test lock-test links-test records-test dispatch-test dispatch-fault context-init-test xcheck; do
    run_step "$step"
  done
) &
sources=$!

# The planted-fault copies start after synthesis, so that none of them copies a netlist still being written,
# and after the suite, whose testbench build fills the compiler cache that their builds reuse.
run_step test
wait_for synth
read -r synth_status _ < "$LOGS/synth.status"
if [ "$synth_status" -eq 0 ]; then
  run_step sync-stages
else
  echo "=== sync-stages not run, because synth failed"
  echo "1 0" > "$LOGS/sync-stages.status"
fi
run_step mutation-check
wait "$fabric" "$sources"

# report every step
passed=0
failed=0
failures=""
for step in $STEPS; do
  if [ ! -f "$LOGS/$step.status" ]; then
    echo "ci: $step left no status"
    failed=$((failed + 1))
    failures="$failures $step"
    continue
  fi
  read -r status seconds < "$LOGS/$step.status"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'ci: %-15s passed %6s s\n' "$step" "$seconds"
  else
    failed=$((failed + 1))
    failures="$failures $step"
    printf 'ci: %-15s FAILED %6s s\n' "$step" "$seconds"
  fi
done
[ -z "$failures" ] || echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
