#!/usr/bin/env bash
set -euo pipefail

odb=$1
out=$2
if [[ ! -f $odb ]]; then
  echo "scan_shift: no database $odb"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# netlist, chain table and the cells Liberty leaves out
ODB=$odb OUT=$out timeout 120 openroad -no_init -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 || {
  tail -5 "$out/netlist.log"
  echo "scan_shift: no netlist from $odb"
  exit 1
}
grep "chains traced" "$out/netlist.log"

# cell models from the SS Liberty of every flavour
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT RVT SLVT; do
    files=("$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
    if [[ ! -f ${files[0]} ]]; then
      echo "scan_shift: no Liberty for $group $flavour in $lib_dir"
      exit 1
    fi
    reads+="read_liberty -ignore_miss_func -ignore_miss_data_latch ${files[0]}; "
  done
done
timeout 120 yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" || {
  echo "scan_shift: no cell models from Liberty"
  exit 1
}

# The run is under a thousand cycles, so the C++ is built without optimization to save build time.
timeout 300 verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module scan_shift_tb -I"$out" -Mdir "$out/obj" -o sim \
  tb/bpu_tb_pkg.sv tb/fakeram_256x64.v tb/fakeram7_256x34.v tb/fakeregfile_64x64.v \
  "$out/cells.v" "$out/clock_gates.v" "$out/bpu.v" scripts/scan_shift_tb.sv > "$out/verilator.log" 2>&1 || {
  grep -m 10 "%Error" "$out/verilator.log" || tail -5 "$out/verilator.log"
  echo "scan_shift: the netlist did not build"
  exit 1
}

status=0
timeout 60 "$out/obj/sim" > "$out/sim.log" 2>&1 || status=$?
grep -v "^- " "$out/sim.log"
if [[ $status -ne 0 ]] || ! grep -q "every chain shifts" "$out/sim.log"; then
  echo "scan_shift: the shift simulation failed (status $status)"
  exit 1
fi
