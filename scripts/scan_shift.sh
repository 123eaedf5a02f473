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

# write-enable pin of every SRAM macro in the netlist, for the testbench
for master in $(grep -oE '^ *fake[a-z0-9_]+ ' "$out/bpu.v" | sort -u); do
  case $master in
    fakeram_256x64 | fakeram7_256x34 | fakeregfile_64x64) ;;
    *)
      echo "scan_shift: no write-enable pin known for macro $master"
      exit 1
      ;;
  esac
done
awk -v header="$out/macros.svh" '
  BEGIN {
    count = 0
    pin["fakeram_256x64"] = "we_in"
    pin["fakeram7_256x34"] = "we_in"
    pin["fakeregfile_64x64"] = "wen_in"
  }
  !inside && ($1 in pin) {
    master = $1
    name = $2
    text = ""
    inside = 1
  }
  inside {
    text = text $0
    if ($0 !~ /\);[ \t]*$/) next
    inside = 0
    label = name
    sub(/^\\/, "", label)
    if (!match(text, "\\." pin[master] "\\([^)]*[^ )][^)]*\\)")) {
      print "scan_shift: pin " pin[master] " of macro " label " is not connected"
      failed = 1
    }
    path = substr(name, 1, 1) == "\\" ? "dut." name " ." pin[master] : "dut." name "." pin[master]
    gsub(/["\\]/, "\\\\&", label)
    refs[count] = path
    labels[count] = "\"" label "\""
    pins[count] = "\"" pin[master] "\""
    count++
  }
  END {
    if (failed) exit 1
    if (count == 0) {
      print "scan_shift: no SRAM macro in the netlist"
      exit 1
    }
    printf "localparam int MACROS = %d;\n", count > header
    names = labels[0]
    pin_names = pins[0]
    for (i = 1; i < count; i++) {
      names = names ", " labels[i]
      pin_names = pin_names ", " pins[i]
    }
    printf "localparam string MACRO_NAME [MACROS] = '\''{%s};\n", names > header
    printf "localparam string MACRO_PIN [MACROS] = '\''{%s};\n", pin_names > header
    printf "wire [MACROS-1:0] macro_write_enable;\n" > header
    for (i = 0; i < count; i++) {
      printf "assign macro_write_enable[%d] = %s;\n", i, refs[i] > header
    }
    print "write enables watched: " count " macros"
  }
' "$out/bpu.v"

scripts/cell_models.sh "$out" || {
  echo "scan_shift: no cell models from Liberty"
  exit 1
}

# The run is under a thousand cycles, so the C++ is built without optimization to save build time. Verilator has
# no X, so flops and latches start at random values to stand in for an unknown state after power-up.
timeout 300 verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-assign unique --x-initial unique \
  --top-module scan_shift_tb -I"$out" -Iscripts -Mdir "$out/obj" -o sim \
  tb/bpu_tb_pkg.sv tb/fakeram_256x64.v tb/fakeram7_256x34.v tb/fakeregfile_64x64.v \
  "$out/cells.v" "$out/clock_gates.v" "$out/bpu.v" scripts/scan_shift_tb.sv > "$out/verilator.log" 2>&1 || {
  grep -m 10 "%Error" "$out/verilator.log" || tail -5 "$out/verilator.log"
  echo "scan_shift: the netlist did not build"
  exit 1
}

status=0
timeout 60 "$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1 || status=$?
grep -v "^- " "$out/sim.log"
if [[ $status -ne 0 ]] || ! grep -q "every chain shifts" "$out/sim.log" \
  || ! grep -q "macro write enables during shift: 0 of" "$out/sim.log"; then
  echo "scan_shift: the shift simulation failed (status $status)"
  exit 1
fi
