#!/bin/bash
# Runs every check that CI runs, in order, and ends with one line of counts.
# Each step runs to the end even after an earlier one failed, so that one
# landing shows every miss.
cd "$(dirname "$0")/.."
mkdir -p build/check
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/check/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (build/check/$name.log)"
    tail -15 "build/check/$name.log"
    failed=$((failed + 1))
    names+=("$name")
  fi
}

signoff_function() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants --out "build/check/signoff-$1" -j 4
}

layout_result() {
  wait "$layout" && return 0
  tail -30 build/check/layout.log
  return 1
}

signoff_early() {
  signoff run "signoff/$1.toml" --early "build/$1/placed.def" --out "build/check/early-$1" -j 4
}

# the layout runs beside the function checks, on eight threads of its own
mkdir -p build/check
make route views THREADS=8 > build/check/layout.log 2>&1 &
layout=$!

step model make model-test
step cases make check-cases
step unit make unit
step bist-resets make bist-resets
step function-tse_stripe signoff_function tse_stripe
step function-tse_top signoff_function tse_top
step eco-model make eco-model-test
step eco-cases make eco-check-cases
step function-tse_top_pixel_mask signoff_function tse_top_pixel_mask
step layout layout_result
step route scripts/check_route.sh tse_stripe tse_top
step eco-layout make eco THREADS=8
step eco-route scripts/check_route.sh tse_top_pixel_mask
step floorplan make check-floorplan
step early-tse_stripe signoff_early tse_stripe
step early-tse_top signoff_early tse_top
step equivalence make equivalence EQUIVALENCE_STAGE=6_final
step eco-equivalence make equivalence-tse_top_pixel_mask EQUIVALENCE_STAGE=6_final
step gatesim make gatesim
step layout-checks make hold-buffers tm2-spacing flat-timing

if [ "$failed" -ne 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
