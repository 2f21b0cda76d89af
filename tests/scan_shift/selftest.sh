#!/bin/bash
# The scan shift check must fail on broken chains and on a reset that follows the chains
set -uo pipefail
cd "$(dirname "$0")/../.."

slice_db=$1
slice_chains=$2
core_db=$3
core_chains=$4
out=$5
failed=0
mkdir -p $out

# run_case NAME PATTERN... -- ARGUMENTS OF run.sh: every pattern must match a line of the failing run
run_case() {
  local name=$1
  shift
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  tests/scan_shift/run.sh "$@" > $out/$name.log 2>&1
  local status=$?
  sed "s/^/  /" $out/$name.log
  local missing=""
  for pattern in "${patterns[@]}"; do
    grep -qE "$pattern" $out/$name.log || missing="$missing '$pattern'"
  done
  if [ $status -ne 0 ] && [ -z "$missing" ]; then
    echo "$name: PASS, the check failed as it should"
  else
    echo "$name: FAIL, exit $status, lines not seen:${missing:- none}"
    failed=1
  fi
}

# Two flops halfway along chains 1 and 2 swap their scan inputs, so both
# chains keep their lengths and only their streams tell them apart.
middle=$(awk '$1 == "chain" && $2 == 1 { print int($3 / 2) }' $slice_chains 2>/dev/null)
run_case slice_swap "^chain 1: .*FAIL" "^chain 2: .*FAIL" "^chain 0: .*PASS" "^chain 3: .*PASS" -- \
  dbt_slice $slice_db $slice_chains $out/slice_swap "swap 1 2 ${middle:-1}"

# The hclk chain cut after the first stage of the hresetn synchronizer
run_case core_cut "^chain 20: .*FAIL" "^chain 16: .*PASS" -- \
  dbt_core $core_db $core_chains $out/core_cut "cut 20 2"

# test_mode held low: the slice resets follow the distribution registers in the chains
run_case core_test_mode_low "^slice reset: FAIL" -- \
  dbt_core $core_db $core_chains $out/core_test_mode_low "" +test_mode_low

if [ $failed -eq 0 ]; then
  echo "PASS scan-sim-selftest"
else
  echo "FAIL scan-sim-selftest"
fi
exit $failed
