#!/bin/bash
set -u
mkdir -p build/ci
passed=0
failed=0
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "$verdict $target ($(( $(date +%s) - start )) s)"
  if [ "$verdict" = FAIL ]; then
    tail -20 "build/ci/$target.log" | sed 's/^/    /'
  fi
  grep -h '^SIGNOFF ' "build/ci/$target.log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
