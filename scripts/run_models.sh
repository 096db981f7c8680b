#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIMEOUT:-300}

command -v rumur >/dev/null || { echo "run_models: rumur not found (Debian package rumur)" >&2; exit 1; }
command -v cc >/dev/null || { echo "run_models: no C compiler" >&2; exit 1; }
mkdir -p "$work"

status=0

# check NAME SOURCE EXPECT THREADS [RUMUR OPTIONS]
# EXPECT is "pass", or the message that a rejected rule variant must produce.
# Variants run on one thread, so that the search order and the first error
# found stay the same from run to run.
check() {
  name=$1
  source=$2
  expect=$3
  count=$4
  shift 4
  rumur --threads "$count" "$@" --output "$work/$name.c" "$source" >"$work/$name.gen.log" 2>&1 || {
    echo "FAIL $name: rumur could not translate the model"; status=1; return; }
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc.log" 2>&1 || {
    echo "FAIL $name: the verifier did not compile"; status=1; return; }
  start=$(date +%s)
  set +e
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
  code=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -n 1)
  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: no verdict within $limit s"; status=1; return
  fi
  if [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
      echo "PASS $name: ${states:-?} states, $seconds s"
    else
      echo "FAIL $name: see $work/$name.log"
      grep -m 3 -A 2 "error trace for\|not hit" "$work/$name.log" || true
      status=1
    fi
  else
    if [ "$code" -ne 0 ] && grep -q -- "$expect" "$work/$name.log"; then
      echo "PASS $name: rejected as expected ($expect), ${states:-?} states"
    else
      echo "FAIL $name: expected \"$expect\", see $work/$name.log"
      status=1
    fi
  fi
}

# variant NAME MODEL SWITCH
# Writes a copy of MODEL with one rule variant switched on.
variant() {
  sed "s/^\(  $3: \)0;/\11;/" "$root/model/$2.m" >"$work/$1.m"
  grep -q "^  $3: 1;" "$work/$1.m" || { echo "FAIL $1: switch $3 not found" >&2; exit 1; }
}

# resize NAME CONSTANT VALUE
# Sets one size constant in the copy NAME.
resize() {
  sed -i "s/^\(  $2: \)[0-9]*;/\1$3;/" "$work/$1.m"
  grep -q "^  $2: $3;" "$work/$1.m" || { echo "FAIL $1: constant $2 not found" >&2; exit 1; }
}

# SPILL PROTOCOL
check spill_protocol "$root/model/spill_protocol.m" pass "$threads"

variant spill_clear_on_sight spill_protocol CLEAR_ON_SIGHT
check spill_clear_on_sight "$work/spill_clear_on_sight.m" "flushed by the core alone" 1
variant spill_owed_cleared spill_protocol OWED_CLEARED_BY_CORE_RESET
check spill_owed_cleared "$work/spill_owed_cleared.m" "read response with no refill outstanding" 1
variant spill_base_at_once spill_protocol BASE_CHANGE_AT_ONCE
check spill_base_at_once "$work/spill_base_at_once.m" "refill data differs" 1
variant spill_free_at_push spill_protocol FREE_AT_PUSH
check spill_free_at_push "$work/spill_free_at_push.m" "no longer holds the ray" 1
variant spill_no_replay spill_protocol NO_REPLAY
check spill_no_replay "$work/spill_no_replay.m" "acknowledgement for an entry not in flight" 1

# GATHER PIPELINE
# The resume side may stop for good, where the pool rightly stalls, so the
# gather model is checked by its progress properties instead of stuck states.
check gather_pipeline "$root/model/gather_pipeline.m" pass "$threads" --deadlock-detection off

variant gather_forward_notify_only gather_pipeline FORWARD_NOTIFY_ONLY
check gather_forward_notify_only "$work/gather_forward_notify_only.m" "exactly one list or wave" 1 --deadlock-detection off
variant gather_no_same_slot_stall gather_pipeline NO_SAME_SLOT_STALL
check gather_no_same_slot_stall "$work/gather_no_same_slot_stall.m" "read of undefined value in header" 1 --deadlock-detection off
variant gather_wave_check_at_n2 gather_pipeline WAVE_CHECK_AT_N2
check gather_wave_check_at_n2 "$work/gather_wave_check_at_n2.m" "exactly one list or wave" 1 --deadlock-detection off
variant gather_pop_during_walk gather_pipeline POP_DURING_WALK
check gather_pop_during_walk "$work/gather_pop_during_walk.m" "spill pop takes a ray that is not ready" 1 --deadlock-detection off
variant gather_no_total_trigger gather_pipeline NO_TOTAL_TRIGGER
check gather_no_total_trigger "$work/gather_no_total_trigger.m" "a bin with TOTAL rays issues" 1 --deadlock-detection off

# Second size: a bin issues at 3 rays, so a pair list can hold more rays than
# one wave takes, with a single credit to stay small.
cp "$root/model/gather_pipeline.m" "$work/gather_pipeline_drain.m"
resize gather_pipeline_drain TOTAL 3
resize gather_pipeline_drain CREDITS 1
check gather_pipeline_drain "$work/gather_pipeline_drain.m" pass "$threads" --deadlock-detection off

variant gather_retag_after_one_wave gather_pipeline RETAG_AFTER_ONE_WAVE
resize gather_retag_after_one_wave TOTAL 3
resize gather_retag_after_one_wave CREDITS 1
check gather_retag_after_one_wave "$work/gather_retag_after_one_wave.m" "exactly one list or wave" 1 --deadlock-detection off

variant gather_walk_at_resume gather_pipeline WALK_AT_RESUME
resize gather_walk_at_resume TOTAL 3
resize gather_walk_at_resume CREDITS 1
check gather_walk_at_resume "$work/gather_walk_at_resume.m" "liveness property \"every ready ray can be issued or popped" 1 --deadlock-detection off

exit $status
