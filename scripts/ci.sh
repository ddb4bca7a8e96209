#!/bin/bash
# CI steps. The model tests, the own checks' bad inputs and the patched sources come first, one after another.
# Then five lanes run side by side, each step of a lane after the one before it: the four flows through global
# placement (4 threads each, the compact outline and its power recovery in one lane), one lane of the sign-off
# command's function checks, whose bench compiles take several cores of their own, and the power patch's
# equivalence proof with its bad cases, on one core. Each lane's output is printed whole when it ends. Every step
# runs to the end; the summary line counts them.
results=$(mktemp -d)
trap 'rm -rf "$results"' EXIT

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo pass > "$results/$name.result"
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    echo FAIL > "$results/$name.result"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A lane runs its steps in the background, with its output in a file of its own
lanes=()
lane() {
  local name=$1
  shift
  lanes+=("$name")
  "$@" > "$results/$name.log" 2>&1 &
  echo $! > "$results/$name.pid"
}

flow() { step flow make --no-print-directory ci-flow; }
grade_flow() { step grade-flow make --no-print-directory GRADE=1g CI_BUILD=build/ci_1g ci-flow; }
compact_flows() {
  step compact-flow make --no-print-directory GRADE=compact CI_BUILD=build/ci_compact ci-flow
  step compact-lp-flow make --no-print-directory GRADE=compact_lp CI_BUILD=build/ci_compact_lp ci-flow
}
functions() {
  step signoff-function signoff run signoff/ackgen.toml --only lock,design,bench,mutants,coverage --out build/ci-signoff
  step eco-signoff-function signoff run signoff/ackgen_eco.toml --only lock,design,bench,mutants --out build/ci-signoff-eco
  step mig-signoff-function signoff run signoff/ackgen_1g_eco.toml --only lock,design,bench --out build/ci-signoff-mig
  step grade-signoff-function signoff run signoff/ackgen_1g.toml --only lock,design --out build/ci-signoff-1g
  step compact-signoff-function signoff run signoff/ackgen_compact.toml --only lock,design --out build/ci-signoff-compact
  step compact-lp-signoff-function signoff run signoff/ackgen_compact_lp.toml --only lock,design,bench \
    --out build/ci-signoff-compact-lp
}

step model python3 -m pytest -q model
step check-cases make --no-print-directory check-cases check-scan-cases
step eco-sources make --no-print-directory eco-sources
step eco-model python3 -m pytest -q build/ackgen_eco/src/model
step mig-sources make --no-print-directory mig-sources
step mig-model python3 -m pytest -q build/ackgen_1g_eco/src/model
step lp-sources make --no-print-directory GRADE=compact_lp lp-sources
step lp-model python3 -m pytest -q build/ackgen_compact_lp/src/model

lane flow flow
lane grade-flow grade_flow
lane compact-flows compact_flows
lane functions functions
lane power-proof step power-proof make --no-print-directory power-proof power-proof-cases
for name in "${lanes[@]}"; do
  wait "$(cat "$results/$name.pid")"
  echo "--- lane $name"
  cat "$results/$name.log"
done

# 19 steps are expected; one that left no result counts as failed
expected="model check-cases eco-sources eco-model mig-sources mig-model lp-sources lp-model power-proof flow grade-flow compact-flow
  compact-lp-flow signoff-function grade-signoff-function compact-signoff-function compact-lp-signoff-function
  eco-signoff-function mig-signoff-function"
passed=0
failed=0
failed_steps=""
for name in $expected; do
  if [ "$(cat "$results/$name.result" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
  fi
done
[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
