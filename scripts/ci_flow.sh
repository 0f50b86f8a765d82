#!/usr/bin/env bash
# Checks on the partition after global placement
set -u -o pipefail

out=$BUILD/ci/$LEVEL
mkdir -p "$out"
database=$RESULTS/3_3_place_gp.odb
sdc=$RESULTS/1_2_yosys.sdc
failures=0

# Read the constraints again on the placed netlist, legalize a scratch copy,
# and write the netlist for the equivalence check
cat > "$out/checks.tcl" <<EOF
foreach lib {$LEVEL_LIBS} {
  read_liberty \$lib
}
read_db $database
read_sdc $sdc
source $PLATFORM_DIR/setRC.tcl

puts "check: constraints"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup.rpt
check_setup -verbose > $out/check_setup_all.rpt

puts "check: legal placement"
write_verilog $out/netlist.v
detailed_placement
write_db $out/legalized.odb
write_def $out/legalized.def
if { [catch { check_placement -verbose -report_file_name $out/placement.rpt } message] } {
  puts "placement: \$message"
}

puts "check: supply connections"
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net \$net -error_file $out/power_\$net.rpt } message] } {
    puts "power grid \$net: \$message"
  }
}
EOF

echo "ci: constraints, placement and supplies of $LEVEL"
$LAYOUT_CMD "$out/checks.tcl" > "$out/checks.log" 2>&1
status=$?
grep -E "^check:|^placement:|^power grid" "$out/checks.log"
if [ $status -ne 0 ]; then
  echo "ci: the check session stopped (exit $status)"
  tail -5 "$out/checks.log"
  failures=$((failures + 1))
fi

# Unconstrained endpoints and unclocked registers
if [ -s "$out/check_setup.rpt" ]; then
  echo "ci: FAIL check_setup"
  head -20 "$out/check_setup.rpt"
  failures=$((failures + 1))
else
  echo "ci: pass  every endpoint is constrained"
fi

# Constraints that match nothing
if grep -E "\[WARNING STA-[0-9]+\] .* not found|\[WARNING STA-0473\]" "$out/checks.log" > "$out/unmatched.rpt"; then
  echo "ci: FAIL constraints that match nothing"
  head -20 "$out/unmatched.rpt"
  failures=$((failures + 1))
else
  echo "ci: pass  every constraint matches"
fi

# Illegal placement, macros first
if grep -qE "^placement:|ERROR DPL" "$out/checks.log"; then
  echo "ci: FAIL placement"
  grep -E "^placement:|ERROR DPL" "$out/checks.log" | head -10
  failures=$((failures + 1))
else
  echo "ci: pass  placement is legal"
fi

# Unconnected supplies
if grep -qE "^power grid|ERROR PSM" "$out/checks.log"; then
  echo "ci: FAIL supplies"
  grep -E "PSM-9098|^power grid" "$out/checks.log" | head -10
  failures=$((failures + 1))
else
  echo "ci: pass  supplies are connected"
fi

# Floorplan targets, on the legalized copy
echo "ci: floorplan targets"
if ! DESIGN_DB=$out/legalized.odb LEVEL=$LEVEL $LAYOUT_CMD scripts/check_floorplan.tcl > "$out/floorplan.log" 2>&1; then
  failures=$((failures + 1))
fi
grep -E "^  (pass|FAIL|note)|^Floorplan" "$out/floorplan.log"

if [ $failures -ne 0 ]; then
  echo "ci: $LEVEL failed $failures checks"
  exit 1
fi
echo "ci: $LEVEL passed"
