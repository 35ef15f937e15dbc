#!/bin/sh
# Checks the protocol models with rumur. Exits non-zero when a model finds an
# error or does not finish within the time limit.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$here/../build/protocol}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 2; }
mkdir -p "$build"

status=0
for model in link telemetry; do
    rumur --threads "$threads" --set-capacity 268435456 \
        --output "$build/$model.c" "$here/$model.m" || exit 2
    cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread || exit 2

    start=$(date +%s)
    timeout "$limit" "$build/$model" > "$build/$model.log" 2>&1
    result=$?
    seconds=$(( $(date +%s) - start ))

    explored=$(grep -E '^[[:space:]]*[0-9]+ states' "$build/$model.log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ $result -eq 124 ]; then
        echo "$model: not finished within $limit s"
        status=1
    elif [ $result -ne 0 ] || ! grep -q 'No error found' "$build/$model.log"; then
        echo "$model: FAILED after $seconds s, see $build/$model.log"
        grep -A3 'error trace for' "$build/$model.log" | grep -v '^$'
        status=1
    else
        echo "$model: passed, $explored"
    fi
done
exit $status
