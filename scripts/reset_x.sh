#!/usr/bin/env bash
set -euo pipefail

rtl=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

# Icarus does not take a package variable as an assignment target, so the census line of the 256x64 model,
# which only the bench reads, is dropped.
sed 's/bpu_tb_pkg::dirty_words++;/;/' tb/fakeram_256x64.v > "$out/fakeram_256x64.v"

iverilog -g2012 -I scripts -o "$out/reset_x.vvp" -s reset_x_tb tb/bpu_tb_pkg.sv "$out/fakeram_256x64.v" \
  tb/fakeram7_256x34.v tb/fakeregfile_64x64.v "$rtl"/*.v scripts/reset_x_tb.sv
status=0
timeout 60 vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [[ $status -ne 0 ]] || ! grep -q "no control output unknown" "$out/sim.log"; then
  echo "reset_x: the simulation failed (status $status)"
  exit 1
fi
