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

# layout stages
# Two lanes: the 156.25 MHz levels of releases 1.0 to 1.3 with their 1.5
# and 1.6 stages, and beside them the 175 MHz levels of release 1.4 with
# theirs. Each stage keeps the thread count that make signoff gives it, so
# that CI builds the same layouts. A stage uses about two cores on average
# (1.2 to 1.7 in runs on four), so both lanes fit beside the function
# checks. The 1.6 stage of each partition starts as soon as its start is
# routed, beside the later stages of its lane, and each top's 1.6 stage
# follows its 1.5 stage and its partition's. A stage that fails leaves the
# later ones of its lane unbuilt, and each of those fails its step.
STAGES_156="layout-tse_stripe layout-tse_top eco-layout spares-layout stall-layout feat-layout
  layout-tse_stripe_fill layout-tse_top_fill"
STAGES_175="speed-layout feat-175-layout layout-tse_stripe_175_fill layout-tse_top_175_fill"
unbuilt() {
  local stage
  for stage in "$@"; do
    [ -e build/check/$stage.result ] || skip "an earlier stage of its lane failed" $stage
  done
}
layout_156() {
  local partition
  step layout-tse_stripe built tse_stripe -- mk route-tse_stripe views THREADS=8 \
    && step layout-tse_top built tse_top -- mk route-tse_top THREADS=8 \
    && step eco-layout built tse_top_pixel_mask -- mk eco THREADS=8 \
    && step spares-layout built tse_stripe_spares tse_top_spares -- mk spares THREADS=8
  if all_passed spares-layout; then
    step layout-tse_stripe_fill built tse_stripe_fill -- mk layout-tse_stripe_fill THREADS=4 &
    partition=$!
    step stall-layout built tse_top_stall_flag -- mk stall-flag THREADS=8 \
      && step feat-layout built tse_top_feat_stage -- mk layout-tse_top_feat_stage build/tse_top_feat_stage/synth.v
    wait $partition
    if all_passed feat-layout layout-tse_stripe_fill; then
      step layout-tse_top_fill built tse_top_fill -- mk layout-tse_top_fill THREADS=4
    fi
  fi
  unbuilt $STAGES_156
  return 0
}
layout_175() {
  local partition
  if step speed-layout built tse_stripe_175 tse_top_175 tse_stripe_175_spares tse_top_175_spares -- \
      mk speed-layout THREADS=8; then
    step layout-tse_stripe_175_fill built tse_stripe_175_fill -- mk layout-tse_stripe_175_fill THREADS=4 &
    partition=$!
    step feat-175-layout built tse_top_175_feat_stage -- \
      mk layout-tse_top_175_feat_stage build/tse_top_175_feat_stage/synth.v
    wait $partition
    if all_passed feat-175-layout layout-tse_stripe_175_fill; then
      step layout-tse_top_175_fill built tse_top_175_fill -- mk layout-tse_top_175_fill THREADS=4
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
}
top_checks() {
  step equivalence-tse_top mk equivalence-tse_top EQUIVALENCE_STAGE=6_final
  step route scripts/check_route.sh tse_stripe tse_top
  step floorplan mk check-floorplan
  step early-tse_stripe signoff_early tse_stripe
  step early-tse_top signoff_early tse_top
  step gatesim mk gatesim
  step layout-checks mk hold-buffers tm2-spacing flat-timing
}
eco_checks() {
  step eco-equivalence mk equivalence-tse_top_pixel_mask EQUIVALENCE_STAGE=6_final
  step eco-route scripts/check_route.sh tse_top_pixel_mask
}
spares_checks() {
  step spares-equivalence mk -k equivalence-tse_stripe_spares equivalence-tse_top_spares EQUIVALENCE_STAGE=6_final
  step spares-route scripts/check_route.sh tse_stripe_spares tse_top_spares
  step spare-check mk spare-check
}
stall_checks() {
  step stall-equivalence mk equivalence-tse_top_stall_flag
  step stall-route scripts/check_route.sh tse_top_stall_flag
  step stall-spare-check mk spare-check SPARE_CHECK_LEVELS=tse_top_stall_flag SPARE_CHECKS=build/check/spare-check-stall
}
speed_checks() {
  step speed-equivalence mk -k equivalence-tse_stripe_175_spares equivalence-tse_top_175_spares
  step speed-route scripts/check_route.sh tse_stripe_175 tse_stripe_175_spares tse_top_175 tse_top_175_spares
  step speed-floorplan mk check-floorplan-tse_stripe_175 check-floorplan-tse_top_175
  step early-tse_stripe_175 signoff_early tse_stripe_175
  step early-tse_top_175 signoff_early tse_top_175
}
feat_checks() {
  step feat-equivalence mk equivalence-tse_top_feat_stage
  step feat-route scripts/check_route.sh tse_top_feat_stage
  step feat-spare-check-alone mk feat-spare-check-alone
}
feat_175_checks() {
  step feat-175-equivalence mk equivalence-tse_top_175_feat_stage
  step feat-175-route scripts/check_route.sh tse_top_175_feat_stage
}
# Both grades' starts and 1.5 tops. The spare check reads the table of
# used spares that the 156.25 MHz equivalence writes, and the start's check
# the starts' netlists that their own equivalence wrote.
feat_grade_checks() {
  step feat-gate mk feat-gate
  if ended feat-equivalence; then
    step feat-spare-check mk spare-check SPARE_CHECK_LEVELS="tse_top_feat_stage tse_top_175_feat_stage" \
      SPARE_CHECKS=build/check/spare-check-feat
  else
    skip "feat-equivalence failed" feat-spare-check
  fi
  if ended stall-equivalence speed-equivalence feat-equivalence feat-175-equivalence; then
    step feat-equivalence-start mk feat-equivalence-start
  else
    skip "an equivalence step that it reads failed" feat-equivalence-start
  fi
}
# the 156.25 MHz top's table of used spares comes from feat-equivalence
fill_top_checks() {
  ended feat-equivalence
  step equivalence-tse_top_fill mk equivalence-tse_top_fill
}

# function checks
# Sign-off's function checks, the longest, go first, on four threads each.
# The testbench builds of the two 1.5 grades come before the test of the
# waiting consumer, which runs both binaries.
function_lane() {
  case $1 in
    1)
      step function-tse_top_feat_stage signoff_function tse_top_feat_stage
      step stall-bench mk stall-bench
      step unit mk unit
      ;;
    2)
      step function-tse_top_stall_flag signoff_function tse_top_stall_flag
      step function-tse_stripe signoff_function tse_stripe
      ;;
    3)
      step feat-bench mk feat-bench-tse_top_feat_stage
      ended feat-175-bench
      step feat-g3 mk feat-g3-test
      ;;
    4)
      step feat-175-bench mk feat-bench-tse_top_175_feat_stage
      step speed-bist mk speed-bist-test
      step bist-resets mk bist-resets
      step model mk model-test
      step cases mk check-cases
      step eco-model mk eco-model-test
      step eco-cases mk eco-check-cases
      step stall-model mk stall-model-test
      step stall-cases mk stall-check-cases
      step route-opens-test mk route-opens-test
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
step sources mk eco-src stall-src speed-src feat-src \
  && settle build/{tse_top_pixel_mask,tse_top_stall_flag,speed_175,tse_top_feat_stage,tse_top_175_feat_stage}/stamps/src

lanes=()
layout_156 & lanes+=($!)
layout_175 & lanes+=($!)
beside readers layout-tse_stripe equivalence-tse_stripe -- stripe_checks & lanes+=($!)
beside readers layout-tse_top equivalence-tse_top route floorplan early-tse_stripe early-tse_top gatesim \
  layout-checks -- top_checks & lanes+=($!)
beside readers eco-layout eco-equivalence eco-route -- eco_checks & lanes+=($!)
beside readers spares-layout spares-equivalence spares-route spare-check -- spares_checks & lanes+=($!)
beside readers stall-layout stall-equivalence stall-route stall-spare-check -- stall_checks & lanes+=($!)
beside readers speed-layout speed-equivalence speed-route speed-floorplan early-tse_stripe_175 early-tse_top_175 \
  -- speed_checks & lanes+=($!)
# the 175 MHz abstracts against those of the 1.3 levels
beside readers "stall-layout speed-layout" speed-pins -- step speed-pins mk speed-pins & lanes+=($!)
beside readers feat-layout feat-equivalence feat-route feat-spare-check-alone -- feat_checks & lanes+=($!)
beside readers feat-175-layout feat-175-equivalence feat-175-route -- feat_175_checks & lanes+=($!)
beside readers "stall-layout speed-layout feat-layout feat-175-layout" feat-gate feat-spare-check \
  feat-equivalence-start -- feat_grade_checks & lanes+=($!)
readers layout-tse_stripe_fill equivalence-tse_stripe_fill -- step equivalence-tse_stripe_fill \
  mk equivalence-tse_stripe_fill & lanes+=($!)
readers layout-tse_top_fill equivalence-tse_top_fill -- fill_top_checks & lanes+=($!)
readers layout-tse_stripe_175_fill equivalence-tse_stripe_175_fill -- step equivalence-tse_stripe_175_fill \
  mk equivalence-tse_stripe_175_fill & lanes+=($!)
readers layout-tse_top_175_fill equivalence-tse_top_175_fill -- step equivalence-tse_top_175_fill \
  mk equivalence-tse_top_175_fill & lanes+=($!)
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
