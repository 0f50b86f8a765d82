#!/bin/sh
# Scan shift simulation of the routed netlists
set -u
cd "$(dirname "$0")/.."

# Take the levels from the arguments, both by default
levels=${*:-"nvc_channel tinamou_nvc"}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
threads=${SCAN_SHIFT_THREADS:-2}
seed=${SEED:-1}
failed=""

# Take the final netlists and the stitching reports of the flow, or the
# files named in the environment
flow=build/flow
channel_netlist=${CHANNEL_NETLIST:-$flow/nvc_channel/results/ihp-sg13g2/nvc_channel/base/6_final.v}
channel_chains=${CHANNEL_CHAINS:-$flow/nvc_channel/reports/ihp-sg13g2/nvc_channel/base/scan_chains.rpt}
top_netlist=${TOP_NETLIST:-$flow/tinamou_nvc/results/ihp-sg13g2/tinamou_nvc/base/6_final.v}
top_chains=${TOP_CHAINS:-$flow/tinamou_nvc/reports/ihp-sg13g2/tinamou_nvc/base/scan_chains.rpt}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

seconds_since() {
  echo $(($(date +%s) - $1))
}

# Check the tools and the kit
for program in verilator yosys python3; do
  command -v $program > /dev/null || fail "$program is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$liberty" ] || fail "no cell library at $liberty"
mkdir -p "$out"

# Build functional cell models from the Liberty, sequential cells by hand
echo "scan shift: cell models from $liberty"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/liberty_cells.v" \
  > "$out/liberty_cells.log" 2>&1 || fail "the Liberty reader stopped, see $out/liberty_cells.log"
python3 scripts/scan_shift_tb.py cells --liberty-models "$out/liberty_cells.v" --out "$out/cells.v" \
  || fail "no cell models"
models="$out/cells.v $PWD/tb/models/sg13g2_slgcp_1.v"
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  [ -f "$sram/$macro.v" ] || fail "no SRAM model $sram/$macro.v"
  models="$models $sram/$macro.v"
done

for level in $levels; do
  work=$out/$level
  mkdir -p "$work"
  start=$(date +%s)

  # Pick the netlists of the level. The top takes the partition's own
  # netlist for its black box, so its chains run through the partitions.
  case $level in
    nvc_channel)
      netlist=$channel_netlist
      bench_inputs="--netlist $channel_netlist --report $channel_chains"
      sources="$channel_netlist"
      ;;
    tinamou_nvc)
      netlist=$top_netlist
      bench_inputs="--netlist $top_netlist --report $top_chains"
      bench_inputs="$bench_inputs --partition $channel_netlist --partition-report $channel_chains"
      sources="$top_netlist $channel_netlist"
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
  for file in $sources; do
    [ -f "$file" ] || fail "no netlist $file"
  done
  echo "scan shift: $level from $netlist"

  # Generate the bench, with the expected lengths from the stitching reports
  if ! python3 scripts/scan_shift_tb.py bench $bench_inputs --models $models \
      --out "$work/scan_shift_tb.sv"; then
    echo "scan shift: $level FAIL, no bench"
    failed="$failed $level"
    continue
  fi

  # Build with the simulator
  echo "scan shift: building $level with $threads threads"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -DFUNCTIONAL --top-module scan_shift_tb \
      -Mdir "$work/obj" -o scan_shift_tb "$work/scan_shift_tb.sv" $sources $models \
      > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "scan shift: $level FAIL, the build stopped, see $work/build.log"
    failed="$failed $level"
    continue
  fi
  echo "scan shift: built $level in $(seconds_since $start) s"

  # Run from random flop contents, stopping a run that hangs
  run_start=$(date +%s)
  timeout 600 "$work/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed "+seed=$seed" \
    > "$work/run.log" 2>&1
  status=$?
  grep "^scan shift:" "$work/run.log"
  echo "scan shift: ran $level in $(seconds_since $run_start) s, $(seconds_since $start) s in all"

  # Pass only on a clean exit with every chain reported and passed
  chains=$(grep -c "^scan shift: chain .* expected " "$work/run.log")
  passes=$(grep -c "^scan shift: chain .* pass$" "$work/run.log")
  if [ $status -ne 0 ]; then
    echo "scan shift: $level FAIL, the simulation ended with status $status, see $work/run.log"
    failed="$failed $level"
  elif [ "$chains" -eq 0 ]; then
    echo "scan shift: $level FAIL, no chain was checked"
    failed="$failed $level"
  elif ! grep -q "^scan shift: $chains passed, 0 failed$" "$work/run.log"; then
    echo "scan shift: $level FAIL, $passes of $chains chains passed"
    failed="$failed $level"
  else
    echo "scan shift: $level pass, $chains chains"
  fi
done

if [ -n "$failed" ]; then
  fail "failed at${failed}"
fi
echo "SCAN SHIFT PASS"
