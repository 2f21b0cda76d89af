#!/bin/bash
# Four-state reset simulation of the dbt_core RTL: run.sh OUT_DIR [RTL_FILE REPLACEMENT]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=$1
original=${2:-}
replacement=${3:-}
here=tests/reset_x

fail() {
  echo "FAIL reset-sim: $*"
  exit 1
}

# Tools and inputs
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
rtl=$(cat rtl/dbt_slice.f rtl/dbt_core.f | awk '!seen[$0]++')
for file in rtl/dbt_slice.f rtl/dbt_core.f $rtl $models $cells $here/reset_x_tb.sv; do
  [ -s $file ] || fail "missing $file"
done
if [ -n "$original" ]; then
  echo "$rtl" | grep -qx "$original" || fail "$original is not in the file lists"
  [ -s "$replacement" ] || fail "missing $replacement"
  rtl=$(echo "$rtl" | sed "s|^$original\$|$replacement|")
  echo "$original replaced by $replacement"
fi
rm -rf $out
mkdir -p $out

# The kit's models: the SRAMs in their functional form, cells as a library
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $out/reset_x.vvp $rtl $models \
  $(for file in $cells; do echo "-l $file"; done) $here/reset_x_tb.sv > $out/iverilog.log 2>&1 \
  || { grep -i " error" $out/iverilog.log | tail -20; fail "iverilog failed, see $out/iverilog.log"; }
vvp -n $out/reset_x.vvp > $out/sim.log 2>&1
status=$?
grep -vE '\$finish called|^(PASS|FAIL) reset-sim' $out/sim.log
echo "simulation: $((SECONDS - start)) s"

# Assertions of the RTL count as failures too
assertions=$(grep -c "^ERROR" $out/sim.log)
verdict=$(grep -E "^(PASS|FAIL) reset-sim" $out/sim.log | tail -n 1)
[ -n "$verdict" ] || fail "simulation ended without a verdict (exit $status), see $out/sim.log"
if [ $assertions -gt 0 ]; then
  echo "RTL assertions: FAIL, $assertions failed"
  [[ $verdict == PASS* ]] && verdict="FAIL reset-sim: RTL assertions failed"
fi
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == PASS* ]]
