#!/bin/bash
# The reset check must fail on a copy of link_tx.sv whose link_valid has no reset
set -uo pipefail
cd "$(dirname "$0")/../.."

out=$1
mkdir -p $out
copy=$out/link_tx_no_reset.sv

sed '0,/^ *link_valid <= 1.b0;$/{//d}' rtl/link_tx.sv > $copy
if cmp -s rtl/link_tx.sv $copy; then
  echo "FAIL reset-sim-selftest: the link_valid reset was not found in rtl/link_tx.sv"
  exit 1
fi
diff rtl/link_tx.sv $copy | sed "s/^/  /"

tests/reset_x/run.sh $out/no_reset rtl/link_tx.sv $copy > $out/no_reset.log 2>&1
status=$?
sed "s/^/  /" $out/no_reset.log
if [ $status -ne 0 ] && grep -q "^resets asserted, clocks held: FAIL.*link_valid" $out/no_reset.log; then
  echo "PASS reset-sim-selftest: the check failed on link_valid without its reset"
else
  echo "FAIL reset-sim-selftest: exit $status, no failure on link_valid"
  exit 1
fi
