#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../build/protocol}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
compiler=${CC:-cc}

# model files, both by default
[ $# -gt 0 ] || set -- "$here/link.m" "$here/telemetry.m"

command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 2; }
command -v "$compiler" >/dev/null || { echo "C compiler $compiler not found"; exit 2; }
command -v timeout >/dev/null || { echo "timeout not found (coreutils)"; exit 2; }
mkdir -p "$build" || exit 2

status=0
for file in "$@"; do
    model=$(basename "$file" .m)

    # generate and compile
    if [ ! -f "$file" ]; then
        echo "$model: model file $file not found"
        status=2
        continue
    fi
    rm -f "$build/$model.c" "$build/$model" "$build/$model.log"
    rumur --threads "$threads" --set-capacity 268435456 \
        --output "$build/$model.c" "$file"
    if [ ! -s "$build/$model.c" ]; then
        echo "$model: rumur generated no checker"
        status=2
        continue
    fi
    "$compiler" -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread
    if [ ! -x "$build/$model" ]; then
        echo "$model: generated checker did not compile"
        status=2
        continue
    fi

    # run
    start=$(date +%s)
    timeout -k 10 "$limit" "$build/$model" > "$build/$model.log" 2>&1
    result=$?
    seconds=$(( $(date +%s) - start ))
    explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$model.log" | tail -1 | sed 's/^[[:space:]]*//')

    # judge
    if [ $result -eq 124 ] || { [ $result -eq 137 ] && [ $seconds -ge "$limit" ]; }; then
        echo "$model: FAILED, not finished within $limit s"
        [ $status -eq 2 ] || status=1
    elif [ $result -ne 0 ] || ! grep -q 'No error found' "$build/$model.log"; then
        echo "$model: FAILED (exit $result) after $seconds s, see $build/$model.log"
        grep -A3 'error trace for' "$build/$model.log" | grep -v '^$'
        [ $status -eq 2 ] || status=1
    elif [ -z "$explored" ]; then
        echo "$model: FAILED, no state count in $build/$model.log"
        [ $status -eq 2 ] || status=1
    else
        echo "$model: passed, $explored ($seconds s wall)"
    fi
done
exit $status
