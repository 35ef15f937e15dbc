#!/bin/bash
set -u
out=build/cases/arbiter_fixed_priority
rm -rf $out
mkdir -p $out/rtl

# a copy of the RTL in which the arbiter loads its round-robin pointer only in cycles with no
# grant, where it loads zero, so that the lowest eligible port always wins
cp rtl/*.v rtl/*.sv $out/rtl/
if ! patch -s -d $out -p1 < tests/cases/arbiter_fixed_priority.patch; then
  echo "arbiter_fixed_priority: the patch does not apply"
  exit 1
fi

make sim-verilator SIM_RTL="$out/rtl/emi_pkg.sv $(ls $out/rtl/*.v | sort | tr '\n' ' ') macros/fakeregfile_128x64.v" \
  SIM_BUILD=$out SIM_TESTS=single > $out/make.log 2>&1
status=$?
grep -m 3 '^ERROR' $out/single.log
grep -e '^round robin:' -e '^BENCH ' $out/single.log
if [ $status -ne 0 ] && grep -q '^BENCH FAIL' $out/single.log && grep -q '^ERROR cycle [0-9]*: arbiter: ' $out/single.log; then
  echo "arbiter_fixed_priority: the testbench's single run failed on the arbiter's order"
else
  echo "arbiter_fixed_priority: the testbench's single run did not fail on the arbiter's order (exit $status)"
  exit 1
fi
