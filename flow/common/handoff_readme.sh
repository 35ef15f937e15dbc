#!/bin/bash
set -euo pipefail
folder=$1
shift
blocks="$*"
level=$(basename "$folder")

corner_name() {
  case $1 in
    SS) echo "the slow corner (SS)" ;;
    TT) echo "the typical corner (TT)" ;;
    FF) echo "the fast corner (FF)" ;;
    *) return 1 ;;
  esac
}

# rank, then the description of one file
describe() {
  local file=$1 corner mode
  case $file in
    $level.gds) echo "1 layout${blocks:+, with $blocks merged in}" ;;
    $level.lef) echo "2 abstract with the outline, pins and obstructions" ;;
    ${level}_SS.lib | ${level}_TT.lib | ${level}_FF.lib)
      corner=${file#${level}_}
      echo "3 timing model at $(corner_name ${corner%.lib})" ;;
    $level.v) echo "4 netlist of the routed layout, without fill and tap cells" ;;
    $level.spef) echo "5 parasitics extracted from the routed layout, for every corner" ;;
    $level.func.??.sdc | $level.shift.??.sdc)
      mode=${file#$level.}
      mode=${mode%%.*}
      corner=${file%.sdc}
      corner=${corner##*.}
      if [ "$mode" = func ]; then mode=functional; else mode="scan shift"; fi
      echo "6 $mode constraints at $(corner_name $corner)" ;;
    skew_schedule.rst) echo "7 skew schedule of both levels, with the derate on the unshared clock paths" ;;
    hold_share.$level.txt) echo "7 area of the hold buffers against the level's cell area" ;;
    clock_latency.$level.SS.txt | clock_latency.$level.FF.txt)
      corner=${file%.txt}
      echo "7 clock latency behind each clock pin at $(corner_name ${corner##*.})" ;;
    README.txt) echo "8 this list" ;;
    SHA256SUMS) echo "9 SHA-256 of every other file" ;;
    *) return 1 ;;
  esac
}

echo "$level hand-off"
echo
echo "This folder holds the routed $level as it goes to chip integration, and this list was"
echo "written by flow/common/handoff_readme.sh."
echo
{
  for path in "$folder"/* "$folder"/SHA256SUMS; do
    file=$(basename "$path")
    if ! line=$(describe "$file"); then
      echo "handoff_readme.sh: $folder/$file is no hand-off file" >&2
      exit 1
    fi
    printf '%s %-28s %s\n' "${line%% *}" "$file" "${line#* }"
  done
} | sort -u -k1,1n -k2,2 | cut -d' ' -f2-
echo
echo "Each SDC stands alone. It names the level only by its ports, clocks and library cells,"
echo "propagates the clocks, and gives the port delays as numbers that count from the routed"
echo "clock tree at its own corner. Read it with the Liberty of the same corner."
echo
echo "The shift constraints hold scan_en at 1. A timer that honours the conditions of the kit's"
echo "clock gate cells (ICG*), as OpenSTA 3.1.0 does, then takes their falling-only CLK to GCLK"
echo "arc under the condition \"(ENA) + (!ENA * SE)\" in place of the arc without a condition,"
echo "and the registers behind the gates get no rising clock. Time the shift mode with a copy of"
echo "the sequential Liberty that leaves that condition out, as the block's own shift sessions"
echo "do (the repository's flow/common/shift_liberty.py writes one)."
for block in $blocks; do
  echo
  echo "The level contains $block, whose Liberty at the same corner comes from the $block hand-off."
done
