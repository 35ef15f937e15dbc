#!/bin/bash
set -u
out=build/cases/model_no_bypass
rm -rf $out
mkdir -p $out

# the telemetry model without its same-edge bypass
sed 's/^\( *\)if bypass_hit then$/\1if false then/' protocol/telemetry.m > $out/telemetry.m
if cmp -s protocol/telemetry.m $out/telemetry.m; then
  echo "model_no_bypass: the model copy is unchanged"
  exit 1
fi

BUILD_DIR=$out/build MODEL_THREADS=4 protocol/run_models.sh $out/telemetry.m > $out/run.log 2>&1
status=$?
grep -e 'FAILED' -e 'Assertion failed' $out/run.log
if [ $status -eq 1 ] && grep -q 'read a word that misses an earlier write' $out/run.log; then
  echo "model_no_bypass: the telemetry model failed without its bypass"
else
  echo "model_no_bypass: the telemetry model did not fail as it must (exit $status)"
  exit 1
fi
