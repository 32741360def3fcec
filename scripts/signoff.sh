#!/bin/bash
# Builds both levels to GDS and hand-off views, the release 1.1 ECO on the
# top's routed database, the release 1.2 spare cells on the 1.0 partition's
# and the 1.1 top's, the release 1.3 change in metal on the 1.2 top, both
# levels of the release 1.4 speed grade at 175 MHz with their spares, the
# release 1.5 change in metal on the top of each grade, and the release 1.6
# straps and fill on both levels of each grade. It runs the sign-off command
# on all fourteen, and the project's own checks on each, and ends with a
# line of counts; it fails if anything failed.
#
# After the layouts, the sign-off runs go two at a time in two lanes, and
# the checks that read only the layouts in two more lanes beside them, one
# of them the tops' views against flat timing. What reads sign-off's
# reports follows in three lanes: the hand-off (the virus activity), the IR
# between the levels, the trial (the sign-off netlists and parasitics) and
# the current checks of the grid and the signal nets. Each step's verdict
# is kept in build/signoff-logs, and its time in minutes on its line.
cd "$(dirname "$0")/.."
mkdir -p build/signoff-logs
rm -f build/signoff-logs/*.verdict

step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "== $name"
  if "$@" > "build/signoff-logs/$name.log" 2>&1; then
    echo "PASS $name ($(( (SECONDS - start) / 60 )) min)"
    echo PASS > "build/signoff-logs/$name.verdict"
  else
    echo "FAIL $name ($(( (SECONDS - start) / 60 )) min, build/signoff-logs/$name.log)"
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
step fill-stage make -j 2 fill-stage
# RELEASE=1 holds every level to the release bars, where nothing may be open
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
# Two sign-off lanes. Each top's run reads its partition's report, so it
# waits for that run's verdict where the partition is in the other lane.
partition_of() {
  case $1 in
    tse_top|tse_top_pixel_mask) echo tse_stripe ;;
    tse_top_spares|tse_top_stall_flag|tse_top_feat_stage) echo tse_stripe_spares ;;
    tse_top_175|tse_top_175_feat_stage) echo tse_stripe_175 ;;
    tse_top_fill) echo tse_stripe_fill ;;
    tse_top_175_fill) echo tse_stripe_175_fill ;;
  esac
}
signoff_one() {
  local partition
  partition=$(partition_of $1)
  if [ -n "$partition" ]; then
    while [ ! -e build/signoff-logs/signoff-$partition.verdict ]; do sleep 10; done
  fi
  step signoff-$1 signoff run signoff/$1.toml -j 6 "${release[@]}"
}
signoff_lane_a() {
  local name
  for name in tse_stripe_fill tse_top_fill tse_stripe tse_top tse_top_pixel_mask tse_top_stall_flag tse_top_feat_stage; do
    signoff_one $name
  done
}
signoff_lane_b() {
  local name
  for name in tse_stripe_175_fill tse_top_175_fill tse_stripe_spares tse_stripe_175 tse_top_175 tse_top_175_feat_stage \
      tse_top_spares; do
    signoff_one $name
  done
}

views_lane() {
  step views make -j 3 handoff-views pictures THREADS=4
  step views-vs-flat make -j 3 views-vs-flat views-vs-flat-tse_top_pixel_mask views-vs-flat-tse_top_spares \
    views-vs-flat-tse_top_stall_flag views-vs-flat-tse_top_175 views-vs-flat-tse_top_feat_stage \
    views-vs-flat-tse_top_175_feat_stage views-vs-flat-tse_top_fill views-vs-flat-tse_top_175_fill
}
layout_lane() {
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
  step fill-equivalence make fill-equivalence
}

signoff_lane_a > build/signoff-logs/signoff-lane-a.txt 2>&1 &
lane_a=$!
signoff_lane_b > build/signoff-logs/signoff-lane-b.txt 2>&1 &
lane_b=$!
views_lane > build/signoff-logs/views-lane.txt 2>&1 &
views_pid=$!
layout_lane > build/signoff-logs/layout-lane.txt 2>&1 &
layout_pid=$!
wait $lane_a $lane_b $views_pid $layout_pid
cat build/signoff-logs/signoff-lane-a.txt build/signoff-logs/signoff-lane-b.txt build/signoff-logs/views-lane.txt \
  build/signoff-logs/layout-lane.txt

# what reads the sign-off reports, in three lanes
report_lane_a() {
  step handoff make -j 3 handoff
  step speed-trial make trial
}
report_lane_b() {
  step layout-checks make hold-buffers tm2-spacing flat-timing ir-between-levels
  step eco-checks make eco-checks
  step spares-checks make spares-checks
  step stall-checks make stall-checks
  step grid-em make grid-em grid-em-broken GRID_EM_BROKEN_CONFIG=tse_top_fill
}
report_lane_c() {
  step speed-checks make speed-checks
  step feat-checks make -k checks-tse_top_feat_stage checks-tse_top_175_feat_stage
  step fill-checks make -k checks-tse_top_fill checks-tse_top_175_fill
  step signal-em make signal-em signal-em-broken
}
report_lane_a > build/signoff-logs/report-lane-a.txt 2>&1 &
lane_a=$!
report_lane_b > build/signoff-logs/report-lane-b.txt 2>&1 &
lane_b=$!
report_lane_c > build/signoff-logs/report-lane-c.txt 2>&1 &
lane_c=$!
wait $lane_a $lane_b $lane_c
cat build/signoff-logs/report-lane-a.txt build/signoff-logs/report-lane-b.txt build/signoff-logs/report-lane-c.txt

passed=$(grep -l PASS build/signoff-logs/*.verdict | wc -l)
failed=$(grep -l FAIL build/signoff-logs/*.verdict | wc -l)
if [ "$failed" -ne 0 ]; then
  echo "failed: $(grep -l FAIL build/signoff-logs/*.verdict | xargs -n1 basename | sed 's/\.verdict$//' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
