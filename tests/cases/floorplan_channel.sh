#!/bin/bash
set -u
out=build/cases/floorplan_channel
mkdir -p $out

# partition 1 of the top moved 2 um east, which widens its west channel to 10.75 um
perl -pe 's/^(\s*- u_port1 emi_port \+ FIXED \( )(\d+) /$1 . ($2 + 2000) . " "/e' \
  build/flow/sausalito_emi/place.def > $out/place.def
if cmp -s build/flow/sausalito_emi/place.def $out/place.def; then
  echo "floorplan_channel: the DEF copy is unchanged"
  exit 1
fi

make check-sausalito_emi DEF=$out/place.def > $out/make.log 2>&1
status=$?
grep -e '^channel' -e 'checks failed' $out/make.log
if [ $status -ne 0 ] && grep -q '^channel *FAIL u_port0 to u_port1 10.75 um' $out/make.log; then
  echo "floorplan_channel: the floorplan check failed on the widened channel"
else
  echo "floorplan_channel: the floorplan check did not fail on the widened channel (exit $status)"
  exit 1
fi
