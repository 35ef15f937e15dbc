#!/bin/bash
set -u
handoff=$HANDOFF
out=$handoff/check
: "${SIGNOFF_OUT:?the folder of the sign-off runs, whose parasitics the second pair of sessions reads}"
mkdir -p "$out"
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

# the port delays' values and reference pins aside, the written constraints of both sessions
constraints_of() {
  grep -v '^#' "$1" | sed -E 's/^(set_(input|output)_delay) [-0-9.]+ /\1 /; s/ -reference_pin \[get_pins \{[^}]*\}\]//'
}

figure_of() {
  awk -v name="$2" '$1 == "figure" && $2 == name { print $3 }' "$1"
}

for level in "$@"; do
  folder=$handoff/$level
  blocks_name=BLOCKS_$level
  blocks=${!blocks_name-}

  # every file there, listed and whole
  expected="$level.gds $level.lef ${level}_SS.lib ${level}_TT.lib ${level}_FF.lib $level.v $level.spef README.txt"
  expected="$expected skew_schedule.rst hold_share.$level.txt clock_latency.$level.SS.txt clock_latency.$level.FF.txt"
  for mode in $MODES; do
    for corner in $CORNERS; do
      expected="$expected $level.$mode.$corner.sdc"
    done
  done
  missing=0
  for file in $expected SHA256SUMS; do
    [ -r "$folder/$file" ] || { echo "      $level: no $folder/$file"; missing=$((missing + 1)); }
  done
  judge $((missing == 0)) "$level files: $missing of $(($(wc -w <<< "$expected") + 1)) missing"
  if [ -r "$folder/SHA256SUMS" ]; then
    listed=$(sed -E 's/^[0-9a-f]{64} [ *]//' "$folder/SHA256SUMS" | sort | tr '\n' ' ')
    present=$(cd "$folder" && ls | grep -vx SHA256SUMS | sort | tr '\n' ' ')
    judge $([ "$listed" = "$present" ] && echo 1 || echo 0) "$level SHA256SUMS lists the files present"
    (cd "$folder" && sha256sum --quiet --strict -c SHA256SUMS)
    judge $((! $?)) "$level SHA256SUMS matches every file"
  fi

  for mode in $MODES; do
    for corner in $CORNERS; do
      session=$level.$mode.$corner
      rm -f "$out/$session".*
      # Each session reads the hand-off's netlist with the parasitics of one extraction: the
      # hand-off's own, and those that sign-off extracted at this corner.
      declare -A pids=()
      for extraction in flow signoff; do
        for role in committed handoff; do
          LEVEL=$level MODE=$mode CORNER=$corner ROLE=$role HANDOFF=$handoff OUT=$out BLOCKS="$blocks" \
            EXTRACTION=$extraction SIGNOFF_SPEF="$SIGNOFF_OUT/$level/parasitics/$corner.spef" \
            $STA checks/handoff_timing.tcl > "$out/$session.$role.$extraction.log" 2>&1 &
          pids[$role.$extraction]=$!
        done
      done
      for extraction in flow signoff; do
        for role in committed handoff; do
          name=$session.$role.$extraction
          wait "${pids[$role.$extraction]}"
          status=$?
          report=$out/$name.txt
          if [ -r "$report" ]; then
            grep -E '^(pass|FAIL) ' "$report" | sed "s/^/      $session $extraction /"
          fi
          last=$(tail -1 "$report" 2>/dev/null)
          warnings=$(grep -ciE '^\s*\[?warning' "$out/$name.log")
          judge $([ $status -eq 0 ] && [ "$warnings" -eq 0 ] && [[ $last == "hand-off timing $name: 0 failed" ]] && echo 1 || echo 0) \
            "$session $role session on the $extraction extraction: exit $status, $warnings warnings in $out/$name.log"
        done

        committed_report=$out/$session.committed.$extraction.txt
        handoff_report=$out/$session.handoff.$extraction.txt
        # On the hand-off's own parasitics, the same worst slack in both sessions within 1 ps.
        # On sign-off's, the hand-off's port delays still count from the arrivals found on the
        # hand-off's parasitics: there its constraints must be met, and the difference from the
        # committed constraints is reported.
        for name in setup hold setup_in hold_in setup_out hold_out; do
          committed=$(figure_of "$committed_report" $name 2>/dev/null)
          standalone=$(figure_of "$handoff_report" $name 2>/dev/null)
          if [ -z "$committed" ] || [ -z "$standalone" ]; then
            judge 0 "$session $extraction $name: no figure (committed '$committed', hand-off '$standalone')"
          elif [ "$committed" = none ] || [ "$standalone" = none ]; then
            judge $([ "$committed" = "$standalone" ] && echo 1 || echo 0) "$session $extraction $name: committed $committed, hand-off $standalone"
          elif [ "$extraction" = flow ]; then
            within=$(awk -v a="$committed" -v b="$standalone" 'BEGIN { d = a - b; if (d < 0) d = -d; print (d <= 1.0) ? 1 : 0 }')
            judge "$within" "$session $extraction $name: committed $committed ps, hand-off $standalone ps"
          else
            met=$(awk -v b="$standalone" 'BEGIN { print (b >= 0) ? 1 : 0 }')
            judge "$met" "$session $extraction $name: hand-off $standalone ps (committed $committed ps)"
          fi
        done

        # The register that each clock's port delays count from: the one that the procedures
        # find on these parasitics, and the one that the hand-off states. On the hand-off's own
        # parasitics their arrivals must agree within 1 ps, early and late. On sign-off's they
        # are reported.
        clocks=$(awk '$1 == "reference" { print $2 }' "$committed_report" "$handoff_report" 2>/dev/null | sort -u)
        if [ -z "$clocks" ]; then
          judge 0 "$session $extraction reference registers: none reported"
        fi
        for clock in $clocks; do
          committed=$(awk -v c="$clock" '$1 == "reference" && $2 == c { print $3, $4, $5 }' "$committed_report")
          standalone=$(awk -v c="$clock" '$1 == "reference" && $2 == c { print $3, $4, $5 }' "$handoff_report")
          if [ "$(wc -l <<< "$committed")" -ne 1 ] || [ "$(wc -l <<< "$standalone")" -ne 1 ] || [ -z "$committed" ] || [ -z "$standalone" ]; then
            judge 0 "$session $extraction $clock reference: committed '$committed', hand-off '$standalone'"
            continue
          fi
          read -r committed_pin committed_early committed_late <<< "$committed"
          read -r standalone_pin standalone_early standalone_late <<< "$standalone"
          same=$([ "$committed_pin" = "$standalone_pin" ] && echo "the same pin" || echo "pins $committed_pin and $standalone_pin")
          detail=$(awk -v a="$committed_early" -v b="$standalone_early" -v c="$committed_late" -v d="$standalone_late" \
            'BEGIN { printf "early %.3f and %.3f ps (%+.3f), late %.3f and %.3f ps (%+.3f)", a, b, b - a, c, d, d - c }')
          if [ "$extraction" = flow ]; then
            within=$(awk -v a="$committed_early" -v b="$standalone_early" -v c="$committed_late" -v d="$standalone_late" \
              'BEGIN { e = a - b; l = c - d; if (e < 0) e = -e; if (l < 0) l = -l; print (e <= 1.0 && l <= 1.0) ? 1 : 0 }')
            judge "$within" "$session $extraction $clock reference: $same; $detail (procedures, hand-off)"
          else
            echo "note  $session $extraction $clock reference: $same; $detail (procedures, hand-off)"
          fi
        done

        # the same constraints apart from the port delays' values
        if [ -r "$out/$session.committed.$extraction.written.sdc" ] && [ -r "$out/$session.handoff.$extraction.written.sdc" ]; then
          differing=$(diff <(constraints_of "$out/$session.committed.$extraction.written.sdc") <(constraints_of "$out/$session.handoff.$extraction.written.sdc") | grep -c '^[<>]')
          total=$(constraints_of "$out/$session.committed.$extraction.written.sdc" | wc -l)
          judge $((differing == 0)) "$session $extraction constraints as written by the timer: $differing of $total lines differ beyond port delay values"
        else
          judge 0 "$session $extraction constraints as written by the timer: missing"
        fi
      done
    done
  done
done

echo "hand-off check: $failed failed"
[ "$failed" -eq 0 ]
