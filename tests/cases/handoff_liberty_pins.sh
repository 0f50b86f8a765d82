#!/bin/sh
# Top-level model copy with irq turned into an input and s_axil_bvalid renamed
set -eu
source=$1
out=$2
mkdir -p "$(dirname "$out")"

# Flip the direction of irq, and give s_axil_bvalid a name that the LEF lacks
sed -e '/pin("irq") {/,/direction/ s/direction : output;/direction : input;/' \
    -e 's/pin("s_axil_bvalid") {/pin("s_axil_bvalid_copy") {/' "$source" > "$out"
changed=$(diff "$source" "$out" | grep -c "^>" || true)
if [ "$changed" -ne 2 ]; then
  echo "bad case: expected two lines changed in $out, got $changed"
  exit 1
fi
echo "bad case: $out with irq an input and s_axil_bvalid renamed"
