#!/usr/bin/env bash
# every landing: sign-off's function checks of every release, the 16-tap
# derivative's benches, forced staging cases and placement checks, release
# 2.1's forced gating cases, lockstep bench, lag-bound proof and pin
# comparison, the chain and top through global placement with the project's
# checks, equivalence and the early sign-off
set -u
build=${BUILD:-build}
log=$build/ci
mkdir -p "$log"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -20 "$log/$name.log" | sed 's/^/    /'
  fi
}

step function-top signoff run signoff/spc_top.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/ci/function-top"
step function-chain signoff run signoff/spc_chain.toml --only lock,design,bench --out "$build/ci/function-chain"
step eco-src make --no-print-directory eco-src
step function-top-eco signoff run signoff/spc_top_eco.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/ci/function-top-eco"
step eco-bench-model make --no-print-directory eco-bench-model
step eco-bench-steer make --no-print-directory eco-bench-steer
step eco12-src make --no-print-directory eco12-src
step function-top-eco12 signoff run signoff/spc_top_eco12.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/ci/function-top-eco12"
step eco12-bench-model make --no-print-directory eco12-bench-model
step eco12-bench-staging make --no-print-directory eco12-bench-staging
step eco12-bench-steer-staging make --no-print-directory eco12-bench-steer-staging
step d16-src make --no-print-directory d16-src
step function-top16 signoff run signoff/spc_top16.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/ci/function-top16"
step function-chain16 signoff run signoff/spc_chain16.toml --only lock,design,bench --out "$build/ci/function-chain16"
step d16-bench-model make --no-print-directory d16-bench-model
step d16-bench-steer make --no-print-directory d16-bench-steer
step d16-bench-order make --no-print-directory d16-bench-order
step d16-staging-fire make --no-print-directory d16-staging-fire
step d16-place make --no-print-directory d16-place
step d16-check-place make --no-print-directory d16-check-place
step d21-src make --no-print-directory d21-src
step function-top21 signoff run signoff/spc_top21.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/ci/function-top21"
step function-chain21 signoff run signoff/spc_chain21.toml --only lock,design,bench --out "$build/ci/function-chain21"
step d21-bench-model make --no-print-directory d21-bench-model
step d21-bench-steer make --no-print-directory d21-bench-steer
step d21-bench-order make --no-print-directory d21-bench-order
step d21-staging-fire make --no-print-directory d21-staging-fire
step d21-gate-fire make --no-print-directory d21-gate-fire
step d21-lockstep make --no-print-directory d21-lockstep
step d21-formal-lag21 make --no-print-directory d21-formal-lag21
step d21-formal-lag21-fire make --no-print-directory d21-formal-lag21-fire
step d21-place make --no-print-directory d21-place
step d21-check-place make --no-print-directory d21-check-place
step d21-pins-place make --no-print-directory d21-pins-place
step d21-pin-tables make --no-print-directory d21-pin-tables
step synth make --no-print-directory synth
step place make --no-print-directory place
step check-place make --no-print-directory check-place
step checks-selftest make --no-print-directory checks-selftest
step scan-shift make --no-print-directory scan-shift
step four-state make --no-print-directory four-state
step equiv-chain make --no-print-directory equiv-chain
step early-chain signoff run signoff/spc_chain.toml --early "$build/spc_chain/place/place.def" --out "$build/ci/early-chain"
step early-top signoff run signoff/spc_top.toml --early "$build/spc_top/place/place.def" -D chain_lef="$build/spc_chain/place/spc_chain.lef" --out "$build/ci/early-top"

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
