#!/bin/sh
# Four-state reset check of the top
set -u
cd "$(dirname "$0")/.."
build=build/checks/four_state
mkdir -p "$build"

# Take the simulator command from the environment
SIM=${SIM:-}
if [ -z "$SIM" ]; then
  echo "FOUR-STATE FAIL: no simulator command in SIM"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FOUR-STATE FAIL: PDK_ROOT is not set"
  exit 1
fi

# Collect the sources, with any replacement file given as an argument taking
# the place of the RTL file of the same name
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
filelist=$build/files.f
echo "-DFUNCTIONAL" > "$filelist"
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  source=$PWD/$file
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      source=$(realpath "$replacement")
      echo "four-state: $file replaced by $replacement"
    fi
  done
  echo "$source" >> "$filelist"
done
for model in RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  echo "$sram/$model" >> "$filelist"
done
echo "$PWD/tb/models/sg13g2_slgcp_1.v" >> "$filelist"
echo "$PWD/tests/cases/four_state_tb.sv" >> "$filelist"
echo "four-state: $(grep -c -v '^-' "$filelist") sources in $filelist"

# Run the testbench, which holds both resets, releases them and checks the outputs
echo "four-state: simulating"
log=$build/run.log
$SIM "$filelist" > "$log" 2>&1
status=$?
grep '^four-state:' "$log"

# Pass only on a clean exit with the testbench's own summary and no unknown output
unknown=$(sed -n "s/^four-state: unknown output //p" "$log" | paste -s -d " " -)
if [ $status -ne 0 ] || [ -n "$unknown" ] || ! grep -q '^four-state: 0 control outputs unknown' "$log"; then
  if [ -z "$unknown" ]; then
    unknown="simulation ended with status $status, see $log"
  fi
  echo "FOUR-STATE FAIL: $unknown"
  exit 1
fi
echo "FOUR-STATE PASS"
