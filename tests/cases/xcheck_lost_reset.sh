#!/bin/bash
set -u
out=build/cases/xcheck_lost_reset
rm -rf $out
mkdir -p $out/rtl

# a copy of the RTL in which the partition's tm_link_up register has no reset
cp rtl/*.v rtl/*.sv $out/rtl/
if ! patch -s -d $out -p1 < tests/cases/xcheck_lost_reset.patch; then
  echo "xcheck_lost_reset: the patch does not apply"
  exit 1
fi

make sim-xcheck SIM_RTL="$out/rtl/emi_pkg.sv $(ls $out/rtl/*.v | sort | tr '\n' ' ') macros/fakeregfile_128x64.v" \
  SIM_BUILD=$out > $out/make.log 2>&1
status=$?
grep -e '^unknown control output' -e '^XCHECK ' $out/xcheck.log
if [ $status -ne 0 ] && grep -q '^XCHECK FAIL' $out/xcheck.log && grep -q 'tm_link_up x' $out/xcheck.log; then
  echo "xcheck_lost_reset: the X check failed on an unknown tm_link_up"
else
  echo "xcheck_lost_reset: the X check did not fail on an unknown tm_link_up (exit $status)"
  exit 1
fi
