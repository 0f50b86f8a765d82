#!/bin/sh
# Register file copy without the write response reset
set -eu
cd "$(dirname "$0")/../.."
out=build/checks/bad_reset
mkdir -p "$out"

# Drop the reset of s_axil_bvalid and confirm that exactly one line went
awk '/^ *if \(!axil_rst_n\) begin/ { in_reset = 1 }
     in_reset && /^ *s_axil_bvalid <= 1.b0;/ { in_reset = 0; next }
     /^ *end else begin/ { in_reset = 0 }
     { print }' rtl/reg_file.sv > "$out/reg_file.sv"
removed=$(( $(wc -l < rtl/reg_file.sv) - $(wc -l < "$out/reg_file.sv") ))
if [ "$removed" -ne 1 ]; then
  echo "bad case: expected one line removed, got $removed"
  exit 1
fi
echo "bad case: $out/reg_file.sv without the s_axil_bvalid reset"
