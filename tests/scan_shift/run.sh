#!/bin/bash
# Scan shift simulation of one placed level: run.sh LEVEL DB CHAIN_FILE OUT_DIR [MUTATION [PLUSARG]]
set -uo pipefail
cd "$(dirname "$0")/../.."

level=$1
db=$2
chain_file=$3
out=$4
mutation=${5:-}
plusarg=${6:-}
threads=${THREADS:-3}
here=tests/scan_shift

fail() {
  echo "FAIL scan-sim $level: $*"
  exit 1
}

# Tools and inputs
for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
case $level in
  dbt_slice)
    wrapper=$here/slice_shift.sv
    srams="$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
  dbt_core)
    wrapper=$here/core_shift.sv
    srams="$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
  *)
    fail "unknown level" ;;
esac
for file in $db $chain_file $cell_lib $srams; do
  [ -s $file ] || fail "missing $file"
done
rm -rf $out
mkdir -p $out

# Netlist of the placed database
IN_DB=$db OUT_NETLIST=$out/netlist.v CHAIN_FILE=$chain_file MUTATION="$mutation" \
  nice openroad -no_init -exit $here/write_netlist.tcl > $out/netlist.log 2>&1 \
  || fail "write_verilog failed, see $out/netlist.log"
[ -s $out/netlist.v ] || fail "no netlist written, see $out/netlist.log"
grep -E "^(swapped|cut) " $out/netlist.log

# Cell models from the kit's Liberty. Yosys leaves out the clock gate, whose model is our own.
yosys -q -l $out/cells.log -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read $cell_lib"

# Chains as port, length and label. At the top each slice chain is one stand-in flop.
awk '/^chain / { print $2, $3 }' $chain_file > $out/chains.txt
[ -s $out/chains.txt ] || fail "no chains in $chain_file"
if [ $level = dbt_core ]; then
  for port in $(seq 0 15); do
    echo "$port 1 u_slice$((port / 4))-stand-in" >> $out/chains.txt
  done
fi

# Every flop of the netlist on a chain
flops=$(grep -cE '^ *sg13g2_s?df' $out/netlist.v)
on_chains=$(awk '$1 == "chain" { total += $3 } END { print total + 0 }' $chain_file)
if [ "$flops" -eq "$on_chains" ]; then
  echo "flops on chains: $on_chains of $flops, PASS"
else
  echo "flops on chains: $on_chains of $flops, FAIL"
fi

# Reset registers in the chains, which the 0011 block fills with zeros and ones
awk '/^chain / { chain = $2; position = 0; next } { position++ }
  /u_reset_sync/ { print "reset register " $1 ": chain " chain ", position " position }' $chain_file

# The model runs for seconds, so its C++ is compiled without optimisation.
start=$SECONDS
nice verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module scan_shift_tb --Mdir $out/obj -o shift -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $srams $out/cells.v $here/clock_gate_model.sv $out/netlist.v $wrapper $here/scan_shift_tb.sv \
  > $out/verilator.log 2>&1 || fail "verilator build failed, see $out/verilator.log"
mv $out/obj/shift $out/shift && rm -rf $out/obj
echo "build $level: $((SECONDS - start)) s"

start=$SECONDS
$out/shift +verilator+quiet +level=$level +chains=$out/chains.txt $plusarg > $out/sim.log 2>&1
status=$?
grep -E "^(chain|slice|test_mode)|: rst_n" $out/sim.log
echo "simulation $level: $((SECONDS - start)) s"
verdict=$(grep -E "^(PASS|FAIL) scan-sim" $out/sim.log | tail -n 1)
[ -n "$verdict" ] || fail "simulation ended without a verdict (exit $status), see $out/sim.log"
if [ "$flops" -ne "$on_chains" ] && [[ $verdict == PASS* ]]; then
  verdict="FAIL scan-sim $level: $((flops - on_chains)) flops are not on the chain list"
fi
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == PASS* ]]
