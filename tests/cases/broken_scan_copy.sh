#!/bin/sh
# Partition netlist copies with one broken scan connection
set -eu
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/nvc_channel/results/ihp-sg13g2/nvc_channel/base/6_final.v}
report=${2:-build/flow/nvc_channel/reports/ihp-sg13g2/nvc_channel/base/scan_chains.rpt}
out=${3:-build/checks/broken_scan}
mkdir -p "$out"

# Name the flop at a position of a chain in the stitching report
flop_at() {
  awk -v chain="$1" -v position="$2" '
    /^chain / { inside = ($2 == chain); next }
    inside && ++count == position { gsub(/\\/, ""); print $1; exit }' "$report"
}

# Print the net on the SCD pin of a flop
scan_input_of() {
  awk -v name="$1" '
    /^ *sg13g2_sd/ { instance = $2; sub(/^\\/, "", instance); inside = (instance == name) }
    inside && match($0, /\.SCD\([^)]*\)/) { print substr($0, RSTART + 5, RLENGTH - 6); exit }' "$netlist"
}

# Copy the netlist with the SCD pin of one flop on another net
reconnect() {
  awk -v name="$1" -v net="$2" '
    /^ *sg13g2_sd/ { instance = $2; sub(/^\\/, "", instance); inside = (instance == name) }
    inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(" net ")"); inside = 0 }
    { print }' "$netlist" > "$3"
  changed=$(diff "$netlist" "$3" | grep -c "^>" || true)
  if [ "$changed" -ne 1 ]; then
    echo "bad case: expected one line changed in $3, got $changed"
    exit 1
  fi
}

# Cut chain 2 at its 300th flop, whose scan input is tied low
cut=$(flop_at 2 300)
[ -n "$cut" ] || { echo "bad case: chain 2 has no flop 300 in $report"; exit 1; }
reconnect "$cut" "1'b0" "$out/nvc_channel_cut.v"
echo "bad case: $out/nvc_channel_cut.v with $cut cut from chain 2"

# Bypass the 400th flop of chain 1, so that the chain is one flop short
skipped=$(flop_at 1 400)
next=$(flop_at 1 401)
net=$(scan_input_of "$skipped")
[ -n "$net" ] && [ -n "$next" ] || { echo "bad case: chain 1 not found in $report and $netlist"; exit 1; }
reconnect "$next" "$net" "$out/nvc_channel_bypass.v"
echo "bad case: $out/nvc_channel_bypass.v with $skipped bypassed on chain 1 ($next takes $net)"
