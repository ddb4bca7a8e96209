#!/bin/bash
# Each CI step runs to the end; the summary line counts them.
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step model python3 -m pytest -q model
step check-cases make --no-print-directory check-cases check-scan-cases
step signoff-function signoff run signoff/ackgen.toml --only lock,design,bench,mutants,coverage --out build/ci-signoff
step flow make --no-print-directory ci-flow
step eco-sources make --no-print-directory eco-sources
step eco-model python3 -m pytest -q build/ackgen_eco/src/model
step eco-signoff-function signoff run signoff/ackgen_eco.toml --only lock,design,bench,mutants --out build/ci-signoff-eco
step grade-signoff-function signoff run signoff/ackgen_1g.toml --only lock,design --out build/ci-signoff-1g
step grade-flow make --no-print-directory GRADE=1g CI_BUILD=build/ci_1g ci-flow
step mig-sources make --no-print-directory mig-sources
step mig-model python3 -m pytest -q build/ackgen_1g_eco/src/model
step mig-signoff-function signoff run signoff/ackgen_1g_eco.toml --only lock,design,bench --out build/ci-signoff-mig
step compact-signoff-function signoff run signoff/ackgen_compact.toml --only lock,design --out build/ci-signoff-compact
step compact-flow make --no-print-directory GRADE=compact CI_BUILD=build/ci_compact ci-flow

[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
