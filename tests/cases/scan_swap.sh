#!/bin/bash
set -u
out=build/cases/scan_swap
mkdir -p $out

# partition 3's first two scan inputs swapped in the top's routed netlist
perl -0pe 's/(emi_port u_port3 \(.*?\.scan_in\(\{)(\w+),\n(\s*)(\w+),/$1$4,\n$3$2,/s' \
  build/flow/sausalito_emi/final.v > $out/final.v
if cmp -s build/flow/sausalito_emi/final.v $out/final.v; then
  echo "scan_swap: the netlist copy is unchanged"
  exit 1
fi

make scan-shift-sausalito_emi SCAN_NETLIST_sausalito_emi=$out/final.v SCAN_BUILD=$out/checks > $out/make.log 2>&1
status=$?
grep -e '^ERROR chain' -e '^chains ' $out/make.log
if [ $status -ne 0 ] && grep -q '^ERROR chain 22 ' $out/make.log && grep -q '^ERROR chain 23 ' $out/make.log; then
  echo "scan_swap: the scan shift failed on chains 22 and 23"
else
  echo "scan_swap: the scan shift did not fail on chains 22 and 23 (exit $status)"
  exit 1
fi
