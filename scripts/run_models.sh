#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIMEOUT:-300}

command -v rumur >/dev/null || { echo "run_models: rumur not found (Debian package rumur)" >&2; exit 1; }
command -v cc >/dev/null || { echo "run_models: no C compiler" >&2; exit 1; }
mkdir -p "$work"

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
    echo "FAIL $name: rumur could not translate the model"; return; }
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc.log" 2>&1 || {
    echo "FAIL $name: the verifier did not compile"; return; }
  start=$(date +%s)
  set +e
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
  code=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -n 1)
  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: no verdict within $limit s"; return
  fi
  if [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
      echo "PASS $name: ${states:-?} states, $seconds s"
    else
      echo "FAIL $name: see $work/$name.log"
      grep -m 3 -A 2 "error trace for\|not hit" "$work/$name.log" || true
    fi
  else
    if [ "$code" -ne 0 ] && grep -q -- "$expect" "$work/$name.log"; then
      echo "PASS $name: rejected as expected ($expect), ${states:-?} states"
    else
      echo "FAIL $name: expected \"$expect\", see $work/$name.log"
    fi
  fi
}

# variant NAME MODEL SWITCH
# Writes a copy of MODEL with one rule variant switched on.
variant() {
  sed "s/^\(  $3: \)0;/\11;/" "$root/model/$2.m" >"$work/$1.m"
  grep -q "^  $3: 1;" "$work/$1.m" || { echo "FAIL $1: switch $3 not found"; return 1; }
}

# resize NAME CONSTANT VALUE
# Sets one size constant in the copy NAME.
resize() {
  sed -i "s/^\(  $2: \)[0-9]*;/\1$3;/" "$work/$1.m"
  grep -q "^  $2: $3;" "$work/$1.m" || { echo "FAIL $1: constant $2 not found"; return 1; }
}

# The liveness search after the state search runs on one thread, so the
# three groups below run side by side: the spill model on all threads but
# two, and each gather run on one thread.
if [ "$threads" -gt 3 ]; then
  spill_threads=$((threads - 2))
else
  spill_threads=$threads
fi

spill_group() {
  check spill_protocol "$root/model/spill_protocol.m" pass "$spill_threads"

  variant spill_clear_on_sight spill_protocol CLEAR_ON_SIGHT &&
    check spill_clear_on_sight "$work/spill_clear_on_sight.m" "flushed by the core alone" 1 || true
  variant spill_owed_cleared spill_protocol OWED_CLEARED_BY_CORE_RESET &&
    check spill_owed_cleared "$work/spill_owed_cleared.m" "read response with no refill outstanding" 1 || true
  variant spill_base_at_once spill_protocol BASE_CHANGE_AT_ONCE &&
    check spill_base_at_once "$work/spill_base_at_once.m" "refill data differs" 1 || true
  variant spill_free_at_push spill_protocol FREE_AT_PUSH &&
    check spill_free_at_push "$work/spill_free_at_push.m" "no longer holds the ray" 1 || true
  variant spill_no_replay spill_protocol NO_REPLAY &&
    check spill_no_replay "$work/spill_no_replay.m" "acknowledgement for an entry not in flight" 1 || true

  # two gather variants, which keep the groups even
  gather_variant gather_no_total_trigger NO_TOTAL_TRIGGER "a bin with TOTAL rays issues"
  gather_variant gather_retag_after_one_wave RETAG_AFTER_ONE_WAVE "exactly one list or wave"
  touch "$work/spill_group.done"
}

# GATHER PIPELINE
# Deadlock detection is off, because the resume side may stop for good and
# then rightly stalls the pool. The liveness properties take its place.
gather_variant() {
  variant "$1" gather_pipeline "$2" &&
    resize "$1" STOP 0 &&
    check "$1" "$work/$1.m" "$3" 1 --deadlock-detection off || true
}

# The resume side runs. Safety, covers, and progress with the resume side
# taking waves.
gather_group() {
  cp "$root/model/gather_pipeline.m" "$work/gather_pipeline.m"
  resize gather_pipeline STOP 0 &&
    check gather_pipeline "$work/gather_pipeline.m" pass 1 --deadlock-detection off || true

  gather_variant gather_forward_notify_only FORWARD_NOTIFY_ONLY "exactly one list or wave"
  gather_variant gather_no_n3_forward NO_N3_FORWARD "exactly one list or wave"
  touch "$work/gather_group.done"
}

# The resume side may stop for good. One wave-queue credit and two shaders
# keep the run short, so this run has no set conflict.
gather_stop_group() {
  cp "$root/model/gather_pipeline.m" "$work/gather_pipeline_stop.m"
  resize gather_pipeline_stop CREDITS 1 &&
    resize gather_pipeline_stop SHADERS 2 &&
    check gather_pipeline_stop "$work/gather_pipeline_stop.m" pass 1 --deadlock-detection off || true

  gather_variant gather_no_n2_recheck NO_N2_RECHECK "spill pop takes a ray that is not ready"
  gather_variant gather_no_duplicate_check NO_DUPLICATE_CHECK "notification taken for a slot that is not waiting"
  gather_variant gather_pop_during_walk POP_DURING_WALK "spill pop takes a ray that is not ready"
  gather_variant gather_wave_check_at_n2 WAVE_CHECK_AT_N2 "exactly one list or wave"

  # A liveness failure is reported only after the whole search, so this one
  # runs with one shader.
  variant gather_walk_at_resume gather_pipeline WALK_AT_RESUME &&
    resize gather_walk_at_resume CREDITS 1 &&
    resize gather_walk_at_resume SHADERS 1 &&
    check gather_walk_at_resume "$work/gather_walk_at_resume.m" "liveness property \"every ready ray can be issued or popped" 1 --deadlock-detection off || true
  touch "$work/gather_stop_group.done"
}

rm -f "$work"/*.done
if [ "$threads" -gt 3 ]; then
  spill_group >"$work/spill_group.out" 2>&1 &
  spill_job=$!
  gather_group >"$work/gather_group.out" 2>&1 &
  gather_job=$!
  gather_stop_group >"$work/gather_stop_group.out" 2>&1 &
  stop_job=$!
  wait "$spill_job" "$gather_job" "$stop_job" || true
else
  spill_group >"$work/spill_group.out" 2>&1 || true
  gather_group >"$work/gather_group.out" 2>&1 || true
  gather_stop_group >"$work/gather_stop_group.out" 2>&1 || true
fi

cat "$work/spill_group.out" "$work/gather_group.out" "$work/gather_stop_group.out"

# A group that stopped on an error of its own has no done file.
for group in spill_group gather_group gather_stop_group; do
  [ -f "$work/$group.done" ] || { echo "FAIL $group: stopped before its last check"; exit 1; }
done
if grep -q "^FAIL" "$work/spill_group.out" "$work/gather_group.out" "$work/gather_stop_group.out"; then
  exit 1
fi
