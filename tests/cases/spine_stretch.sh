#!/bin/bash
set -u
out=$PWD/build/cases/spine_stretch
rm -rf $out
mkdir -p $out

# the top's global route with 400 nets of the spine's middle stretched to its east edge
OUT=build/flow/sausalito_emi BAD=$out make router-spine_stretch > $out/stretch.log 2>&1
if ! grep -q '^spine_stretch: 400 nets' $out/stretch.log; then
  echo "spine_stretch: the database copy was not written"
  exit 1
fi

DATABASE=$out/global_route.odb make spine-demand > $out/make.log 2>&1
status=$?
grep -e '^cut *FAIL' -e 'cuts failed' $out/make.log
if [ $status -ne 0 ] && grep -q '^cut *FAIL .*g_unit\[5\]' $out/make.log; then
  echo "spine_stretch: the spine demand check failed beside the second east macro too"
else
  echo "spine_stretch: the spine demand check did not fail as it must (exit $status)"
  exit 1
fi
