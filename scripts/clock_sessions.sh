#!/usr/bin/env bash
set -uo pipefail

script=$1
title=$2
database=$3
parasitics=$4
report=$5
corners=${CLOCK_CORNERS:-SS TT FF}
modes=${CLOCK_MODES:-func shift capture}
part_dir=${report%.*}
started=$(date +%s)

rm -rf "$part_dir"
mkdir -p "$part_dir"

# SESSIONS
# One OpenROAD session per corner and mode, three at a time on one thread
# each. A session never loads a second mode, because the SDC's port delays
# name a reference pin and OpenSTA can't replace them.
for corner in $corners; do
  for mode in $modes; do
    echo "$corner $mode"
  done
done | xargs -P 3 -L 1 bash -c '
  part=$3/$5_$6
  env CLOCK_CORNER=$5 CLOCK_MODE=$6 CHECK_DB="$1" CHECK_SPEF="$2" CHECK_REPORT="$part.txt" NUM_THREADS=1 \
    timeout 1800 openroad -no_init -no_splash -exit "$4" > "$part.log" 2>&1
  echo $? > "$part.status"
' session "$database" "$parasitics" "$part_dir" "$script"

# COMBINED REPORT
# Each part line is tagged with its table. Headers repeat in every part and
# are kept once.
failed=0
for corner in $corners; do
  for mode in $modes; do
    part=$part_dir/${corner}_$mode
    status=$(cat "$part.status" 2>/dev/null || echo none)
    if [ ! -f "$part.txt" ]; then
      printf 'verdict\t%s FAIL %s %s: no report, exit status %s, see %s\n' "$title" "$corner" "$mode" "$status" "$part.log" > "$part.txt"
    fi
    if [ "$status" != 0 ] || ! grep -q "^verdict	$title PASS $corner $mode:" "$part.txt"; then
      failed=$((failed + 1))
    fi
  done
done

session_count=$(( $(echo $corners | wc -w) * $(echo $modes | wc -w) ))
{
  for corner in $corners; do
    for mode in $modes; do
      cat "$part_dir/${corner}_$mode.txt"
    done
  done | awk -F '\t' '
    !($1 in lines) { order[count++] = $1; lines[$1] = "" }
    !seen[$0]++ { lines[$1] = lines[$1] $2 "\n" }
    END {
      for (i = 0; i < count; i++) if (order[i] != "verdict") printf "%s\n", lines[order[i]]
      printf "%s\n", lines["verdict"]
    }'
  if [ "$failed" -eq 0 ]; then
    echo "$title PASS $session_count sessions in $(( $(date +%s) - started )) s"
  else
    echo "$title FAIL $failed of $session_count sessions in $(( $(date +%s) - started )) s"
  fi
} > "$report"
cat "$report"
[ "$failed" -eq 0 ]
