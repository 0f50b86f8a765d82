#!/bin/sh
# Chien search and correction unit test at every CHIEN_ROOTS value
set -u
cd "$(dirname "$0")/.."
build=build/tb/unit
mkdir -p "$build"
missed=""

for roots in 4 5 6 7 8; do
  echo "unit test: building for $roots roots"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
      -f tb/unit/unit.f --top-module chien_correct_tb -GROOTS=$roots \
      -Mdir "$build/roots$roots" -o chien_correct_tb > "$build/build_roots$roots.log" 2>&1; then
    echo "unit test: build failed for $roots roots, see $build/build_roots$roots.log"
    missed="$missed $roots"
    continue
  fi
  echo "unit test: running at $roots roots"
  "$build/roots$roots/chien_correct_tb" "+seed=${SEED:-1}" > "$build/run_roots$roots.log" 2>&1
  grep -v '^- ' "$build/run_roots$roots.log" | tail -n 3
  if [ "$(grep -v '^- ' "$build/run_roots$roots.log" | grep -v '^$' | tail -n 1)" != "BENCH PASS" ]; then
    missed="$missed $roots"
  fi
done

if [ -n "$missed" ]; then
  echo "unit test FAIL at roots:$missed"
  exit 1
fi
echo "unit test PASS at roots 4 to 8"
