#!/bin/bash
cd "$(dirname "$0")/.."
mkdir -p build/check
rm -f build/check/*.result build/check/*.result.new build/check/settled
started=$(date +%s)

minutes() {
  awk -v seconds="$1" 'BEGIN { printf "%.1f", seconds / 60 }'
}

# One step into build/check/NAME.log. Its exit code, start and length in
# seconds go to NAME.result, which the count at the end and the steps that
# wait for it read.
step() {
  local name=$1 begin status length line
  shift
  begin=$(date +%s)
  echo "== $name"
  "$@" > "build/check/$name.log" 2>&1
  status=$?
  length=$(($(date +%s) - begin))
  echo "$status $((begin - started)) $length" > "build/check/$name.result.new"
  mv "build/check/$name.result.new" "build/check/$name.result"
  if [ $status -eq 0 ]; then
    line="PASS $name ($(minutes $length) min)"
  else
    line="FAIL $name ($(minutes $length) min, build/check/$name.log)"$'\n'"$(tail -15 "build/check/$name.log")"
  fi
  # one write, so that the lines of other lanes stay out of it
  printf '%s\n' "$line"
  return $status
}

# whether every named step has passed
all_passed() {
  local name
  for name in "$@"; do
    [ "$(cut -d' ' -f1 "build/check/$name.result" 2>/dev/null)" = 0 ] || return 1
  done
}

# Waits until every named step has a result, and fails unless all passed.
# A wait past three hours fails too.
ended() {
  local name
  for name in "$@"; do
    while [ ! -e "build/check/$name.result" ]; do
      [ $(($(date +%s) - started)) -lt 10800 ] || return 1
      sleep 5
    done
  done
  all_passed "$@"
}

not_run() {
  echo "not run: $1"
  return 1
}
skip() {
  local reason=$1 name
  shift
  for name in "$@"; do
    step "$name" not_run "$reason"
  done
}

# Stamps that this run has brought up to date. Every later make call takes
# them as they are (-o), so that two calls in different lanes never rewrite
# one stamp at the same time. Files made from stamped outputs still follow
# their dates.
settle() {
  ls "$@" 2>/dev/null | grep -v '\.new$' >> build/check/settled
  return 0
}
mk() {
  make $(sed 's/^/-o /' build/check/settled 2>/dev/null) "$@"
}

# a layout stage, whose levels' stamps settle once it has passed
built() {
  local levels=() level
  while [ "$1" != -- ]; do
    levels+=("$1")
    shift
  done
  shift
  "$@" || return 1
  for level in "${levels[@]}"; do
    settle build/$level/stamps/*
  done
}

signoff_function() {
  signoff run "signoff/$1.toml" --only lock,design,bench,coverage,mutants --out "build/check/signoff-$1" -j 4
}

signoff_early() {
  signoff run "signoff/$1.toml" --early "build/$1/placed.def" --out "build/check/early-$1" -j 4
}
# a 1.7 top's configuration on the placement of its flow
signoff_early_base() {
  signoff run "signoff/$1.toml" --early "build/$1_base/placed.def" --out "build/check/early-$1" -j 4
}

# layout stages
# Two lanes, one per grade: the partition (the 1.0 or 1.4 flow, its spare
# stage and its 1.6 stage) and the repaired top of release 1.7. Each stage
# keeps the thread count that make signoff gives it, so that CI builds the
# same layouts. The top's flow up to global route needs only the views of
# the partition without spares, so it runs beside the partition's spare
# and 1.6 stages; its detailed route merges the 1.6 partition's GDS and
# follows them. A stage uses about two cores on average, so both lanes fit
# beside the function checks. A stage that fails leaves the later ones of
# its lane unbuilt, and each of those fails its step.
STAGES_156="layout-tse_stripe spares-tse_stripe layout-tse_stripe_fill repair-flow layout-tse_top_repair"
STAGES_175="layout-tse_stripe_175 spares-tse_stripe_175 layout-tse_stripe_175_fill repair-175-flow layout-tse_top_175_repair"
unbuilt() {
  local stage
  for stage in "$@"; do
    [ -e build/check/$stage.result ] || skip "an earlier stage of its lane failed" $stage
  done
}
layout_156() {
  local partition
  if step layout-tse_stripe built tse_stripe -- mk route-tse_stripe views THREADS=8; then
    ( step spares-tse_stripe built tse_stripe_spares -- mk spares-tse_stripe_spares THREADS=8 \
        && step layout-tse_stripe_fill built tse_stripe_fill -- \
          mk layout-tse_stripe_fill build/tse_stripe_fill/views/tse_stripe_{slow,typ,fast}.lib ) &
    partition=$!
    step repair-flow built tse_top_repair_base -- mk grt-tse_top_repair_base THREADS=8
    wait $partition
    if all_passed layout-tse_stripe_fill repair-flow; then
      step layout-tse_top_repair built tse_top_repair_base tse_top_repair_spares tse_top_repair -- \
        mk layout-tse_top_repair THREADS=8
    fi
  fi
  unbuilt $STAGES_156
  return 0
}
layout_175() {
  local partition
  if step layout-tse_stripe_175 built tse_stripe_175 -- \
      mk route-tse_stripe_175 build/tse_stripe_175/views/tse_stripe.lef THREADS=8; then
    ( step spares-tse_stripe_175 built tse_stripe_175_spares -- mk build/tse_stripe_175_spares/final.gds THREADS=8 \
        && step layout-tse_stripe_175_fill built tse_stripe_175_fill -- \
          mk layout-tse_stripe_175_fill build/tse_stripe_175_fill/views/tse_stripe_{slow,typ,fast}.lib ) &
    partition=$!
    step repair-175-flow built tse_top_175_repair_base -- mk grt-tse_top_175_repair_base THREADS=8
    wait $partition
    if all_passed layout-tse_stripe_175_fill repair-175-flow; then
      step layout-tse_top_175_repair built tse_top_175_repair_base tse_top_175_repair_spares tse_top_175_repair -- \
        mk layout-tse_top_175_repair THREADS=8
    fi
  fi
  unbuilt $STAGES_175
  return 0
}

# Steps that read a stage, started as soon as it ends: its equivalence
# first, then the rest one after another. Where the stage failed, each of
# them fails without running.
readers() {
  local stages=$1 names=()
  shift
  while [ "$1" != -- ]; do
    names+=("$1")
    shift
  done
  shift
  if ended $stages; then
    "$@"
  else
    skip "$stages did not pass" "${names[@]}"
  fi
  return 0
}

stripe_checks() {
  step equivalence-tse_stripe mk equivalence-tse_stripe EQUIVALENCE_STAGE=6_final
  step floorplan-tse_stripe mk check-floorplan-tse_stripe
  step early-tse_stripe signoff_early tse_stripe
}
spares_checks() {
  step spares-equivalence mk equivalence-tse_stripe_spares EQUIVALENCE_STAGE=6_final
  step spares-route scripts/check_route.sh tse_stripe tse_stripe_spares
  step spare-check mk spare-check SPARE_CHECK_LEVELS=tse_stripe_spares
}
speed_checks() {
  step speed-floorplan mk check-floorplan-tse_stripe_175
  step early-tse_stripe_175 signoff_early tse_stripe_175
}
speed_spares_checks() {
  step speed-equivalence mk equivalence-tse_stripe_175_spares
  step speed-route scripts/check_route.sh tse_stripe_175 tse_stripe_175_spares
  step speed-spare-check mk spare-check SPARE_CHECK_LEVELS=tse_stripe_175_spares SPARE_CHECKS=build/check/spare-check-175
}
# a 1.7 top's flow: its floorplan and the early sign-off on its placement
repair_flow_checks() {
  step floorplan-$1 mk check-floorplan-$1_base
  step early-$1 signoff_early_base $1
}
# a 1.7 top: the route check of its flow and spare stage, its equivalence,
# the gate-level simulations, the layout checks and the spare checks; the
# IR between the levels reads sign-off's reports, which CI has not
repair_top_checks() {
  step route-$1 scripts/check_route.sh $1_base $1_spares
  step equivalence-$1 mk equivalence-$1
  step checks-$1 mk checks-$1 REPAIR_IR=
}

# function checks
# Sign-off's function checks of the two 1.7 tops, the longest, go first,
# on four threads each.
function_lane() {
  case $1 in
    1)
      step function-tse_top_repair signoff_function tse_top_repair
      step unit mk unit
      step bist-resets mk bist-resets
      ;;
    2)
      step function-tse_top_175_repair signoff_function tse_top_175_repair
      step function-tse_stripe signoff_function tse_stripe
      ;;
    3)
      step repair-bench mk repair-bench
      step route-opens-test mk route-opens-test
      ;;
    4)
      step repair-old-test mk repair-old-test
      step repair-dispatch-check mk repair-dispatch-check
      step repair-cases mk repair-check-cases
      step speed-bist mk speed-bist-test
      step model mk model-test
      step cases mk check-cases
      step eco-model mk eco-model-test
      step eco-cases mk eco-check-cases
      step stall-model mk stall-model-test
      step stall-cases mk stall-check-cases
      step repair-model mk repair-model-test
      ;;
  esac
  return 0
}

# Everything but the layout lanes and the readers of the 1.6 stages runs
# at a lower priority: it takes the cores that the layouts leave, and the
# layouts, which set the length of CI, keep their pace.
beside() {
  renice -n 10 -p $BASHPID > /dev/null
  "$@"
}

# the patched source trees first, since every lane reads them
step sources mk eco-src stall-src speed-src feat-src repair-src \
  && settle build/{tse_top_pixel_mask,tse_top_stall_flag,speed_175,tse_top_feat_stage,tse_top_175_feat_stage}/stamps/src \
    build/{tse_top_repair,tse_top_175_repair}/stamps/src

lanes=()
layout_156 & lanes+=($!)
layout_175 & lanes+=($!)
beside readers layout-tse_stripe equivalence-tse_stripe floorplan-tse_stripe early-tse_stripe -- stripe_checks & lanes+=($!)
beside readers spares-tse_stripe spares-equivalence spares-route spare-check -- spares_checks & lanes+=($!)
beside readers layout-tse_stripe_175 speed-floorplan early-tse_stripe_175 -- speed_checks & lanes+=($!)
beside readers spares-tse_stripe_175 speed-equivalence speed-route speed-spare-check -- speed_spares_checks & lanes+=($!)
readers layout-tse_stripe_fill equivalence-tse_stripe_fill -- step equivalence-tse_stripe_fill \
  mk equivalence-tse_stripe_fill & lanes+=($!)
readers layout-tse_stripe_175_fill equivalence-tse_stripe_175_fill -- step equivalence-tse_stripe_175_fill \
  mk equivalence-tse_stripe_175_fill & lanes+=($!)
# the early sign-off of a 1.7 top reads its configuration's partition
# views, those of the 1.6 partition, so it waits for that stage as well
beside readers "repair-flow layout-tse_stripe_fill" floorplan-tse_top_repair early-tse_top_repair -- \
  repair_flow_checks tse_top_repair & lanes+=($!)
beside readers "repair-175-flow layout-tse_stripe_175_fill" floorplan-tse_top_175_repair early-tse_top_175_repair -- \
  repair_flow_checks tse_top_175_repair & lanes+=($!)
readers layout-tse_top_repair route-tse_top_repair equivalence-tse_top_repair checks-tse_top_repair -- \
  repair_top_checks tse_top_repair & lanes+=($!)
readers layout-tse_top_175_repair route-tse_top_175_repair equivalence-tse_top_175_repair checks-tse_top_175_repair -- \
  repair_top_checks tse_top_175_repair & lanes+=($!)
for lane in 1 2 3 4; do
  beside function_lane $lane & lanes+=($!)
done

lost=0
for lane in "${lanes[@]}"; do
  wait "$lane" || lost=$((lost + 1))
done
total=$(($(date +%s) - started))

# counts, and the steps' times by start
passed=0
failed=0
names=()
for result in build/check/*.result; do
  name=$(basename "$result" .result)
  if [ "$(cut -d' ' -f1 "$result")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    names+=("$name")
  fi
done
{
  printf '%-36s %6s %8s\n' step start minutes
  for result in build/check/*.result; do
    read -r status begin length < "$result"
    printf '%-36s %6s %8s\n' "$(basename "$result" .result)" "$(minutes $begin)" "$(minutes $length)"
  done | sort -k2,2n -k1,1
  printf '%-36s %6s %8s\n' all 0.0 "$(minutes $total)"
} > build/check/times.txt
if [ "$lost" -ne 0 ]; then
  echo "FAIL $lost lanes ended before their last step"
  failed=$((failed + lost))
  names+=(lanes)
fi
if [ "$failed" -ne 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "CI took $(minutes $total) min (step times in build/check/times.txt)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
