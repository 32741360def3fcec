#!/bin/bash
# Builds both levels to GDS and hand-off views, the release 1.1 ECO on the
# top's routed database, the release 1.2 spare cells on the 1.0 partition's
# and the 1.1 top's, the release 1.3 change in metal on the 1.2 top, and
# both levels of the release 1.4 speed grade at 175 MHz with their spares,
# and the release 1.5 change in metal on the top of each grade, runs the
# sign-off command on all ten, and the project's own checks on each. It ends with a line of counts, and fails if anything failed.
#
# After the layouts, the sign-off runs go one at a time in one lane, and
# the checks that read only the layouts (the tops' views against flat
# timing among them) in a second lane beside it. What reads sign-off's
# reports follows both: the hand-off (the virus activity), the IR between
# the levels and the trial (the sign-off netlists and parasitics). Each
# step's verdict is kept in build/signoff-logs.
cd "$(dirname "$0")/.."
mkdir -p build/signoff-logs
rm -f build/signoff-logs/*.verdict

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/signoff-logs/$name.log" 2>&1; then
    echo "PASS $name"
    echo PASS > "build/signoff-logs/$name.verdict"
  else
    echo "FAIL $name (build/signoff-logs/$name.log)"
    tail -15 "build/signoff-logs/$name.log"
    echo FAIL > "build/signoff-logs/$name.verdict"
  fi
}

step layout make route views THREADS=8
step eco make eco THREADS=8
step spares make spares THREADS=8
step stall-flag make stall-flag THREADS=8
step speed-layout make speed-layout THREADS=8
step feat-stage make -j 2 feat-stage
step views make -j 3 handoff-views pictures THREADS=4
# RELEASE=1 holds every level to the release bars, where nothing may be open
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
signoff_lane() {
  step signoff-tse_stripe signoff run signoff/tse_stripe.toml -j 8 "${release[@]}"
  step signoff-tse_top signoff run signoff/tse_top.toml -j 8 "${release[@]}"
  step signoff-tse_top_pixel_mask signoff run signoff/tse_top_pixel_mask.toml -j 8 "${release[@]}"
  step signoff-tse_stripe_spares signoff run signoff/tse_stripe_spares.toml -j 8 "${release[@]}"
  step signoff-tse_top_spares signoff run signoff/tse_top_spares.toml -j 8 "${release[@]}"
  step signoff-tse_top_stall_flag signoff run signoff/tse_top_stall_flag.toml -j 8 "${release[@]}"
  step signoff-tse_stripe_175 signoff run signoff/tse_stripe_175.toml -j 8 "${release[@]}"
  step signoff-tse_top_175 signoff run signoff/tse_top_175.toml -j 8 "${release[@]}"
  step signoff-tse_top_feat_stage signoff run signoff/tse_top_feat_stage.toml -j 8 "${release[@]}"
  step signoff-tse_top_175_feat_stage signoff run signoff/tse_top_175_feat_stage.toml -j 8 "${release[@]}"
}

layout_lane() {
  step views-vs-flat make -j 2 views-vs-flat views-vs-flat-tse_top_pixel_mask views-vs-flat-tse_top_spares \
    views-vs-flat-tse_top_stall_flag views-vs-flat-tse_top_175 views-vs-flat-tse_top_feat_stage \
    views-vs-flat-tse_top_175_feat_stage
  step equivalence make equivalence EQUIVALENCE_STAGE=6_final
  step gatesim make gatesim
  step floorplan make check-floorplan
  step bist-resets make bist-resets
  step eco-equivalence make equivalence-tse_top_pixel_mask EQUIVALENCE_STAGE=6_final
  step eco-bench make eco-bench
  step spares-equivalence make equivalence-tse_stripe_spares equivalence-tse_top_spares EQUIVALENCE_STAGE=6_final
  step stall-equivalence make equivalence-tse_top_stall_flag
  step stall-model make stall-model-test
  step stall-cases make stall-check-cases
  step stall-bench make stall-bench
  step mask-changes-test make mask-changes-test
  step route-opens-test make route-opens-test
  step feat-equivalence make feat-equivalence feat-equivalence-start
  step feat-spare-check-alone make feat-spare-check-alone
  step feat-bench make feat-bench
  step feat-g3 make feat-g3-test
  step feat-gate make feat-gate
}

signoff_lane > build/signoff-logs/signoff-lane.txt 2>&1 &
signoff_pid=$!
layout_lane > build/signoff-logs/layout-lane.txt 2>&1 &
layout_pid=$!
wait $signoff_pid $layout_pid
cat build/signoff-logs/signoff-lane.txt build/signoff-logs/layout-lane.txt

step handoff make -j 3 handoff
step layout-checks make hold-buffers tm2-spacing flat-timing ir-between-levels
step eco-checks make eco-checks
step spares-checks make spares-checks
step stall-checks make stall-checks
step speed-trial make trial
step speed-checks make speed-checks
step feat-checks make -k checks-tse_top_feat_stage checks-tse_top_175_feat_stage

passed=$(grep -l PASS build/signoff-logs/*.verdict | wc -l)
failed=$(grep -l FAIL build/signoff-logs/*.verdict | wc -l)
if [ "$failed" -ne 0 ]; then
  echo "failed: $(grep -l FAIL build/signoff-logs/*.verdict | xargs -n1 basename | sed 's/\.verdict$//' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
