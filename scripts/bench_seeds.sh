#!/usr/bin/env bash
# Usage: scripts/bench_seeds.sh [-j JOBS] [--seeds LIST] [--only PLUSARGS] [--timeout SECONDS] DESIGN_JSON BUILD_DIR
# LIST holds seeds and ranges, such as 1-33 or 5,16,24. Runs from the
# project's root, as the signoff command runs the bench.
set -u

jobs=4
seed_list=1-33
only=
time_limit=300   # seconds for each run

fail() {
  echo "BENCH SEEDS FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=${2:-}; shift 2 ;;
    --seeds) seed_list=${2:-}; shift 2 ;;
    --only) only=${2:-}; shift 2 ;;
    --timeout) time_limit=${2:-}; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || fail "usage: $0 [-j JOBS] [--seeds LIST] [--only PLUSARGS] [--timeout SECONDS] DESIGN_JSON BUILD_DIR"
design=$1
build=$2
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "-j $jobs is not a job count"
[[ $time_limit =~ ^[1-9][0-9]*$ ]] || fail "--timeout $time_limit is not a number of seconds"

for tool in python3 verilator make g++ timeout prlimit; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "$design missing"

# SEEDS
seeds=()
for part in ${seed_list//,/ }; do
  if [[ $part =~ ^([0-9]+)-([0-9]+)$ ]]; then
    seeds+=($(seq "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}"))
  elif [[ $part =~ ^[0-9]+$ ]]; then
    seeds+=("$part")
  else
    fail "--seeds: $part is neither a seed nor a range"
  fi
done
[ ${#seeds[@]} -gt 0 ] || fail "--seeds $seed_list gives no seed"

# DESIGN
# The bench's runs get +period_ns of the first clock last, and the macro
# models stand in models/ beside the bench's first file, as in the signoff
# configurations.
settings=$(python3 - "$design" <<'EOF'
import json, shlex, sys

design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}

def defines(table):
    value = table.get("defines") or []
    return [f"{name}={text}" for name, text in value.items()] if isinstance(value, dict) else value

def put(name, values):
    print(f"{name}=({' '.join(shlex.quote(str(value)) for value in values)})")

if not bench.get("top") or not bench.get("files"):
    sys.exit(f"{sys.argv[1]} has no bench top or files")
put("design_files", design["files"])
put("bench_files", bench["files"])
put("include_dirs", (design.get("inc") or []) + (bench.get("inc") or []))
put("macro_models", [f"{bench['files'][0].rpartition('/')[0] or '.'}/models/{name}.sv" for name in design.get("macros") or []])
put("defines", defines(design) + defines(bench))
put("entries", bench.get("plusargs") or [""])
print(f"bench_top={shlex.quote(bench['top'])}")
print(f"timescale={shlex.quote(bench.get('timescale') or '1ns/1ps')}")
clocks = design.get("clocks") or []
print(f"period={clocks[0]['period_ns'] if clocks and clocks[0].get('period_ns') else ''}")
EOF
) || fail "$design: cannot read it"
eval "$settings"

for file in "${design_files[@]}" "${bench_files[@]}" "${macro_models[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done

if [ -n "$only" ]; then
  selected=()
  for entry in "${entries[@]}"; do
    [ "$entry" = "$only" ] && selected+=("$entry")
  done
  [ ${#selected[@]} -gt 0 ] || fail "--only $only: no such plusargs entry in $design"
  entries=("${selected[@]}")
fi

# CELL MODELS
# The signoff command models the kit's cells from their Liberty functions.
# The RTL instantiates one, the clock gate, whose function is written here
# the same way. Any other kit cell has no model and stops the script.
rm -rf "$build/obj" "$build/runs"
mkdir -p "$build/obj" "$build/runs"
cells=$(sed 's#//.*##' "${design_files[@]}" | grep -ow '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | sort -u)
for cell in $cells; do
  [ "$cell" = ICGx1_ASAP7_75t_R ] || fail "no simulation model for kit cell $cell"
done

models=$build/obj/models.sv
{
  echo '/* verilator coverage_off */'
  for file in "${macro_models[@]}"; do
    echo '`timescale 1ns/1ps'
    echo "\`include \"$(readlink -f "$file")\""
  done
  echo '`timescale 1ns/1ps'
  cat <<'EOF'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  echo "\`timescale $timescale"
} > "$models"

# BUILD
# The flags of the signoff command's bench check.
echo "bench_seeds: $(verilator --version)"
start=$(date +%s)
include_flags=()
for folder in "${include_dirs[@]}" $(dirname "${design_files[@]}" "${bench_files[@]}" | sort -u) .; do
  include_flags+=("-I$folder")
done
define_flags=()
for define in "${defines[@]}"; do
  define_flags+=("-D$define")
done
verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" \
  --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
  --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
  "${define_flags[@]}" "${include_flags[@]}" "${design_files[@]}" "$models" "${bench_files[@]}" \
  > "$build/build.log" 2>&1 \
  || fail "verilator: $(grep -m 1 '%Error' "$build/build.log"), see $build/build.log"

# Verilator inlines the testbench's long test tasks into one root file of
# several MB, which takes many minutes to optimise. Such a file is compiled
# as a slow-path class, without optimisation, as the signoff command compiles
# those tasks.
for file in "$build"/obj/Vbench___024root__*.cpp; do
  if [ "$(stat -c %s "$file")" -gt 5000000 ]; then
    object=$(basename "$file" .cpp).o
    echo "$object: Vbench__pch.h.slow.gch"
    echo "$object: override OPT_FAST := \$(OPT_SLOW)"
    echo "$object: override VK_PCH_I_FAST := \$(VK_PCH_I_SLOW)"
  fi
done > "$build/obj/long_files.mk"

make -s -C "$build/obj" -f Vbench.mk -f long_files.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$build/compile.log" 2>&1 \
  || fail "the bench does not compile, see $build/compile.log"
program=$(readlink -f "$build/obj/bench")
[ -x "$program" ] || fail "$program missing"
echo "bench_seeds: built $program in $(( $(date +%s) - start )) s"

# RUNS
run_one() {
  local log=$1
  shift
  timeout --kill-after=10 "$time_limit" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$program" +verilator+seed+1 "$@" > "$log" 2>&1
  echo $? > "$log.status"
}

names=()
start=$(date +%s)
for entry in "${entries[@]}"; do
  read -r -a words <<< "$entry"
  for seed in "${seeds[@]}"; do
    name=$(printf '%s,' "${words[@]#+}" "seed=$seed")
    name=${name%,}
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$build/runs/$name.log" "+seed=$seed" "${words[@]}" ${period:+"+period_ns=$period"} 2> /dev/null &
  done
done
wait
echo "bench_seeds: ${#names[@]} runs on $jobs jobs in $(( $(date +%s) - start )) s"

# VERDICTS
# A run passes when it exits 0 with BENCH PASS as its last line before
# Verilator's own closing lines, and prints no BENCH FAIL or Verilator error.
failed=0
for name in "${names[@]}"; do
  log=$build/runs/$name.log
  status=$(cat "$log.status" 2> /dev/null || echo missing)
  last=$(grep -v -E '^- |^FIGURE |^SIGNOFF |^[[:space:]]*$' "$log" | tail -n 1)
  reason=
  if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    reason="no verdict after $time_limit s"
  elif [ "$(stat -c %s "$log")" -ge 50000000 ]; then
    reason="the bench printed over 50 MB"
  elif grep -q 'BENCH FAIL' "$log"; then
    reason=$(grep -m 1 -i -E 'error|fail|mismatch|expect|watchdog' "$log")
  elif grep -q -E '%(Error|Fatal)' "$log"; then
    reason=$(grep -m 1 -E '%(Error|Fatal)' "$log")
  elif [ "$status" != 0 ] && [ "$status" -gt 128 ] 2> /dev/null; then
    reason="the bench stopped on signal $((status - 128))"
  elif [ "$status" != 0 ]; then
    reason="the bench exited with $status"
  elif [ "$last" != "BENCH PASS" ]; then
    reason="the last line is '$last', not BENCH PASS"
  fi
  if [ -n "$reason" ]; then
    echo "FAIL $name: ${reason:0:300} ($log)"
    failed=$((failed + 1))
  fi
done

if [ $failed -gt 0 ]; then
  echo "BENCH SEEDS FAIL $failed of ${#names[@]} runs"
  exit 1
fi
echo "BENCH SEEDS PASS ${#names[@]} runs"
