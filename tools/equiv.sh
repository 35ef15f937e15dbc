#!/bin/sh
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
set -e
level=$1
folder=$(realpath "$2")
work=$folder/equiv
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for lib in $CELL_LIBS $MACRO_LIBS; do
  libs="$libs --lib $lib"
done
boxes=""
for box in $BLACKBOXES; do
  boxes="$boxes --blackbox $box"
done

# reference without the scan outputs, which only the chains drive
gatesyn ref --top "$level" $libs $boxes -I rtl --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/in/ref.v" $RTL > "$work/ref.log" 2>&1

# the scan outputs become inner wires of the netlist's copy
sed -e '/^ *scan_out,$/d' -e 's/^\( *\)output \(\[[0-9]*:0\] scan_out;\)$/\1wire \2/' \
  "$folder/place.v" > "$work/in/net.v"
if grep -q "output.*scan_out" "$work/in/net.v"; then
  echo "equiv: scan_out is left a port of the netlist" >&2
  exit 1
fi
cp -r "$folder/stages" "$work/in/stages"

clocks=$(echo $CLOCKS | sed 's/ /, /g')
# eqcheck runs in its own folder, so the libraries go by their full paths
liberty=$(for lib in $CELL_LIBS $MACRO_LIBS; do realpath "$lib"; done | paste -sd ' ' | sed "s/ /', '/g")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: ['$liberty']
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
