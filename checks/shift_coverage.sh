#!/bin/bash
set -u
out=$HANDOFF/shift_coverage
mkdir -p "$out"
rm -f "$out"/*
failed=0

judge() {
  local pass=$1
  shift
  if [ "$pass" -eq 1 ]; then
    echo "pass  $*"
  else
    echo "FAIL  $*"
    failed=$((failed + 1))
  fi
}

declare -A pids=()
for level in "$@"; do
  blocks_name=BLOCKS_$level
  for corner in $CORNERS; do
    (
      for mode in shift func; do
        LEVEL=$level MODE=$mode CORNER=$corner OUT=$out BLOCKS="${!blocks_name-}" \
          $STA checks/shift_coverage.tcl > "$out/$level.$mode.$corner.log" 2>&1
      done
    ) &
    pids[$level.$corner]=$!
  done
done
for level in "$@"; do
  for corner in $CORNERS; do
    wait "${pids[$level.$corner]}"
    for mode in shift func; do
      session=$level.$mode.$corner
      report=$out/$session.txt
      if [ -r "$report" ]; then
        grep -E '^(pass|FAIL|figure) ' "$report" | sed "s/^/      $session /"
      fi
      last=$(tail -1 "$report" 2>/dev/null)
      warnings=$(grep -ciE '^\s*\[?warning' "$out/$session.log")
      judge $([ "$warnings" -eq 0 ] && [[ $last == "shift coverage $session: 0 failed" ]] && echo 1 || echo 0) \
        "$session: $warnings warnings in $out/$session.log, last line '$last'"
    done
  done
done

echo "shift coverage: $failed failed"
[ "$failed" -eq 0 ]
