#!/usr/bin/env bash
# every landing: sign-off's function checks of the sources and of releases
# 1.2, 2.0 and 2.1, the staging bench on each of them, the copies' benches,
# forced staging cases and placement checks, release 2.1's forced gating
# cases, lockstep bench, lag-bound proof and pin comparison, the chain and top
# through global placement with the project's checks, the marker rule of the
# top's route and finish, the early sign-off of both placed levels and the
# equivalence of the placed chain in 1.0, 2.0 and 2.1, and the early sign-off
# of the placed 1.2 top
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
step bench-staging make --no-print-directory bench-staging
step bench-staging-inverted make --no-print-directory bench-staging-wait-bound-inverted
step eco-src make --no-print-directory eco-src
step eco-bench-model make --no-print-directory eco-bench-model
step eco-bench-steer make --no-print-directory eco-bench-steer
step eco12-src make --no-print-directory eco12-src
step function-top-eco12 signoff run signoff/spc_top_eco12.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/ci/function-top-eco12"
step eco12-bench-model make --no-print-directory eco12-bench-model
step eco12-bench-staging make --no-print-directory eco12-bench-staging
step eco12-bench-steer-staging make --no-print-directory eco12-bench-steer-staging
step bench-staging12 make --no-print-directory bench-staging STAGING_TREE="$build/eco12/src"
step d16-src make --no-print-directory d16-src
step function-top16 signoff run signoff/spc_top16.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/ci/function-top16"
step function-chain16 signoff run signoff/spc_chain16.toml --only lock,design,bench --out "$build/ci/function-chain16"
step d16-bench-model make --no-print-directory d16-bench-model
step d16-bench-steer make --no-print-directory d16-bench-steer
step d16-bench-order make --no-print-directory d16-bench-order
step d16-staging-fire make --no-print-directory d16-staging-fire
step bench-staging16 make --no-print-directory bench-staging STAGING_TREE="$build/d16/src"
step d16-place make --no-print-directory d16-place
step d16-check-place make --no-print-directory d16-check-place
step early-chain16 make --no-print-directory ci-early-chain16
step early-top16 make --no-print-directory ci-early-top16
step equiv-chain16 make --no-print-directory ci-equiv-chain16
step d21-src make --no-print-directory d21-src
step function-top21 signoff run signoff/spc_top21.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/ci/function-top21"
step function-chain21 signoff run signoff/spc_chain21.toml --only lock,design,bench --out "$build/ci/function-chain21"
step d21-bench-model make --no-print-directory d21-bench-model
step d21-bench-steer make --no-print-directory d21-bench-steer
step d21-bench-order make --no-print-directory d21-bench-order
step d21-staging-fire make --no-print-directory d21-staging-fire
step bench-staging21 make --no-print-directory bench-staging STAGING_TREE="$build/d21/src"
step d21-gate-fire make --no-print-directory d21-gate-fire
step d21-lockstep make --no-print-directory d21-lockstep
step d21-formal-lag21 make --no-print-directory d21-formal-lag21
step d21-formal-lag21-fire make --no-print-directory d21-formal-lag21-fire
step d21-place make --no-print-directory d21-place
step d21-check-place make --no-print-directory d21-check-place
step d21-pins-place make --no-print-directory d21-pins-place
step d21-pin-tables make --no-print-directory d21-pin-tables
step early-chain21 make --no-print-directory ci-early-chain21
step early-top21 make --no-print-directory ci-early-top21
step equiv-chain21 make --no-print-directory ci-equiv-chain21
step synth make --no-print-directory synth
step place make --no-print-directory place
step check-place make --no-print-directory check-place
step checks-selftest make --no-print-directory checks-selftest
step scan-shift make --no-print-directory scan-shift SCAN_SHIFT_ARGS=--placed
step markers-selftest make --no-print-directory markers-selftest
step four-state make --no-print-directory four-state
step equiv-chain make --no-print-directory equiv-chain
step early-chain signoff run signoff/spc_chain.toml --early "$build/spc_chain/place/place.def" --out "$build/ci/early-chain"
step early-top signoff run signoff/spc_top.toml --early "$build/spc_top/place/place.def" -D chain_lef="$build/spc_chain/place/spc_chain.lef" --out "$build/ci/early-top"
step place12 make --no-print-directory ci-place12
step early-top12 make --no-print-directory ci-early-top12
step levels-selftest make --no-print-directory ci-levels-selftest

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
