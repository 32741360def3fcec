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

# a stage of the layout job, once that job has ended
layout_result() {
  wait "$layout"
  [ "$(cat "build/check/$1.status" 2>/dev/null)" = 0 ] && return 0
  tail -30 "build/check/$1.log"
  return 1
}

signoff_early() {
  signoff run "signoff/$1.toml" --early "build/$1/placed.def" --out "build/check/early-$1" -j 4
}

# The layout runs beside the function checks, on eight threads of its own:
# both levels, then the release 1.1 ECO on the top, the release 1.2 spare
# cells on the 1.0 partition and the 1.1 top, the release 1.3 change in
# metal on the 1.2 top, and both levels of the 175 MHz grade with their
# spares. The release 1.5 change in metal runs in a second lane on four
# threads: on the 1.3 top beside the 175 MHz layout, then on the 175 MHz
# top once that is routed. A stage that fails leaves the later ones
# unbuilt, and each fails its step.
layout_stage() {
  make $2 > "build/check/$1.log" 2>&1
  echo $? > "build/check/$1.status"
  [ "$(cat "build/check/$1.status")" = 0 ]
}
layout_job() {
  local stage feat
  for stage in "layout:route views" "eco-layout:eco" "spares-layout:spares" "stall-layout:stall-flag"; do
    layout_stage "${stage%%:*}" "${stage#*:} THREADS=8" || return 1
  done
  layout_stage feat-layout "layout-tse_top_feat_stage build/tse_top_feat_stage/synth.v" &
  feat=$!
  layout_stage speed-layout "speed-layout THREADS=8" \
    && layout_stage feat-175-layout "layout-tse_top_175_feat_stage build/tse_top_175_feat_stage/synth.v"
  wait $feat
}
mkdir -p build/check
rm -f build/check/*.status
# the patched source trees first, since both jobs read them
step sources make stall-src speed-src feat-src
layout_job &
layout=$!

step model make model-test
step cases make check-cases
step unit make unit
step bist-resets make bist-resets
step function-tse_stripe signoff_function tse_stripe
step eco-model make eco-model-test
step eco-cases make eco-check-cases
step stall-model make stall-model-test
step stall-cases make stall-check-cases
step function-tse_top_stall_flag signoff_function tse_top_stall_flag
step stall-bench make stall-bench
step speed-bist make speed-bist-test
step feat-bench make feat-bench
step feat-g3 make feat-g3-test
step function-tse_top_feat_stage signoff_function tse_top_feat_stage
step layout layout_result layout
step route scripts/check_route.sh tse_stripe tse_top
step eco-layout layout_result eco-layout
step eco-route scripts/check_route.sh tse_top_pixel_mask
step spares-layout layout_result spares-layout
step spares-route scripts/check_route.sh tse_stripe_spares tse_top_spares
step stall-layout layout_result stall-layout
step stall-route scripts/check_route.sh tse_top_stall_flag
step speed-layout layout_result speed-layout
step speed-route scripts/check_route.sh tse_stripe_175 tse_stripe_175_spares tse_top_175 tse_top_175_spares
step feat-layout layout_result feat-layout
step feat-175-layout layout_result feat-175-layout
step feat-route scripts/check_route.sh tse_top_feat_stage tse_top_175_feat_stage
step floorplan make check-floorplan
step early-tse_stripe signoff_early tse_stripe
step early-tse_top signoff_early tse_top
step speed-floorplan make check-floorplan-tse_stripe_175 check-floorplan-tse_top_175
step early-tse_stripe_175 signoff_early tse_stripe_175
step early-tse_top_175 signoff_early tse_top_175
step speed-pins make speed-pins
step route-opens-test make route-opens-test
step equivalence make equivalence EQUIVALENCE_STAGE=6_final
step eco-equivalence make equivalence-tse_top_pixel_mask EQUIVALENCE_STAGE=6_final
step spares-equivalence make equivalence-tse_stripe_spares equivalence-tse_top_spares EQUIVALENCE_STAGE=6_final
step stall-equivalence make equivalence-tse_top_stall_flag
step spare-check make spare-check
step stall-spare-check make spare-check SPARE_CHECK_LEVELS=tse_top_stall_flag SPARE_CHECKS=build/check/spare-check-stall
step feat-equivalence make feat-equivalence feat-equivalence-start
step feat-spare-check make spare-check SPARE_CHECK_LEVELS="tse_top_feat_stage tse_top_175_feat_stage" \
  SPARE_CHECKS=build/check/spare-check-feat
step feat-spare-check-alone make feat-spare-check-alone
step feat-gate make feat-gate
step gatesim make gatesim
step layout-checks make hold-buffers tm2-spacing flat-timing

if [ "$failed" -ne 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
