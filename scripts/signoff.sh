#!/bin/bash
# Builds the levels of release 1.7 to GDS and hand-off views: the
# partition of each grade (the 1.0 and 1.4 flows, the spare cells of
# release 1.2 and the straps and fill of release 1.6), and the repaired top
# of each grade, laid out anew from its RTL on them. It runs the sign-off
# command on the four configurations of release 1.7 (the 1.6 partitions
# and the 1.7 tops), and the project's own checks on each, and ends with
# a line of counts; it fails if anything failed. The configurations of
# earlier releases, the earlier partitions and the tops that the metal
# changes of releases 1.1 to 1.6 built, are signed off at the release 1.6
# commit (README).
#
# After the layouts, the sign-off runs go two at a time in two lanes, and
# the checks that read only the layouts in two more lanes beside them, one
# of them the tops' views against flat timing. What reads sign-off's
# reports follows in three lanes: the hand-off (the virus activity), the
# checks of the tops with the IR between the levels, and the current
# checks of the grid and the signal nets. Each step's verdict is kept in
# build/signoff-logs, and its time in minutes on its line.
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

step layout make route-tse_stripe views THREADS=8
step spares make spares-tse_stripe_spares THREADS=8
step speed-partition make speed-partition THREADS=8
step fill-partitions make -j 2 fill-partitions
# the two 1.7 tops side by side, each in a make call of its own, since the
# flow's own make takes no jobs from another (under make -j 2 its floorplan
# looked for a file before the step that writes it had run)
repair_layouts() {
  local top175 status=0
  make layout-tse_top_175_repair THREADS=8 > build/signoff-logs/repair-layout-175.log 2>&1 &
  top175=$!
  make layout-tse_top_repair THREADS=8 || status=1
  wait $top175 || { tail -20 build/signoff-logs/repair-layout-175.log; status=1; }
  return $status
}
step repair-layout repair_layouts
# RELEASE=1 holds every level to the release bars, where nothing may be open
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
# Two sign-off lanes. Each top's run reads its partition's report, so it
# waits for that run's verdict where the partition is in the other lane.
partition_of() {
  case $1 in
    tse_top_repair) echo tse_stripe_fill ;;
    tse_top_175_repair) echo tse_stripe_175_fill ;;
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
  for name in tse_stripe_fill tse_top_repair; do
    signoff_one $name
  done
}
signoff_lane_b() {
  local name
  for name in tse_stripe_175_fill tse_top_175_repair; do
    signoff_one $name
  done
}

views_lane() {
  step views make -j 3 handoff-views repair-pictures THREADS=4
  step views-vs-flat make -j 3 repair-views-vs-flat
}
layout_lane() {
  step equivalence make -k equivalence-tse_stripe equivalence-tse_stripe_spares equivalence-tse_stripe_175_spares \
    equivalence-tse_stripe_fill equivalence-tse_stripe_175_fill EQUIVALENCE_STAGE=6_final
  step repair-equivalence make repair-equivalence
  step floorplan make check-floorplan-tse_stripe check-floorplan-tse_stripe_175 repair-floorplan
  step route scripts/check_route.sh tse_stripe tse_stripe_spares tse_stripe_175 tse_stripe_175_spares \
    tse_top_repair_base tse_top_repair_spares tse_top_175_repair_base tse_top_175_repair_spares
  step bist-resets make bist-resets
  step route-opens-test make route-opens-test
  step repair-model make repair-model-test
  step repair-cases make repair-check-cases
  step repair-bench make repair-bench
  step repair-old-test make repair-old-test
  step repair-dispatch-check make repair-dispatch-check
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
}
report_lane_b() {
  step repair-checks make -k checks-tse_top_repair checks-tse_top_175_repair
  step spare-checks make -k spare-check spare-coverage SPARE_CHECK_LEVELS="tse_stripe_spares tse_stripe_175_spares"
  step grid-em make grid-em grid-em-broken
}
report_lane_c() {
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
