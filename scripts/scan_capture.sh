#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "scan_capture: FAIL, $1"
  exit 1
}

if [[ $# -lt 2 ]]; then
  fail "usage: scan_capture.sh DATABASE OUT_DIR [REFERENCE_NETLIST]"
fi
odb=$1
out=$2
reference=${3:-$(dirname "$odb")/synth.v}

if [[ ! -f $odb ]]; then
  fail "no database $odb"
fi
if [[ ! -f $reference ]]; then
  fail "no reference netlist $reference"
fi
rm -rf "$out"
mkdir -p "$out"

# netlist, chain lengths and clock gate models
ODB=$odb OUT=$out timeout 120 openroad -no_init -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 || {
  tail -5 "$out/netlist.log"
  fail "no netlist from $odb"
}
grep "chains traced" "$out/netlist.log" || fail "no chain lengths in $out/netlist.log"

# The synthesized netlist is the reference for the capture. Its flops are matched to the scan flops by instance
# name without the register suffix, because a changed reset value renames the register ($_SDFF_PN0_ to PN1).
cat > "$out/capture_table.tcl" << 'EOF'
source scripts/scan_trace.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)

proc base {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc escaped {name} {
  return "\\[string map {\\ {}} $name] "
}

proc write_list {stream type name values} {
  set lines {}
  for {set i 0} {$i < [llength $values]} {incr i 16} {
    lappend lines [join [lrange $values $i [expr {$i + 15}]] ", "]
  }
  puts $stream "localparam $type $name \[[llength $values]\] = '{\n  [join $lines ",\n  "]};"
}

# reference flops and macros
set reference_flops [dict create]
set reference_macros [dict create]
set stream [open $::env(REFERENCE)]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\S*)\s+\\?(\S+)\s+\($} $line -> master name]} continue
  if {[regexp {^DFFHQN} $master]} {
    set key [base $name]
    if {[dict exists $reference_flops $key]} {
      error "scan_capture: two reference flops named $key"
    }
    dict set reference_flops $key $name
  } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
    error "scan_capture: reference register $name is a $master, whose state the testbench cannot set"
  } elseif {[string match fake* $master]} {
    dict set reference_macros $name $master
  }
}
close $stream
if {[dict size $reference_flops] == 0} {
  error "scan_capture: no flop in the reference netlist $::env(REFERENCE)"
}

# flops in chain order, with the inverting cells between the scan input, each flop and the scan output
set chains [trace_chains $block]
set names {}
set chain_of {}
set position_of {}
set load_inverted {}
set unload_inverted {}
set on_hclk {}
set on_chains [dict create]
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set pending 0
  set hops {}
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan_capture: chain $chain does not trace as one string of cells"
    }
    lassign [lindex $loads 0] kind object through
    incr pending $through
    if {$kind eq "port"} break
    if {$kind eq "flop"} {
      lappend hops $pending
      lappend flops $object
      set pending 0
      set net [[$object findITerm QN] getNet]
    } else {
      dict set on_chains [$object getName] 1
      set net [[$object findITerm Q] getNet]
    }
  }
  set tail $pending
  set count [llength $flops]
  set before 0
  for {set j 0} {$j < $count} {incr j} {
    incr before [lindex $hops $j]
    set after $tail
    for {set i [expr {$j + 1}]} {$i < $count} {incr i} {
      incr after [expr {1 + [lindex $hops $i]}]
    }
    set flop [lindex $flops $j]
    set name [$flop getName]
    dict set on_chains $name 1
    lappend names $name
    lappend chain_of $chain
    lappend position_of $j
    lappend load_inverted [expr {($before + $j) % 2}]
    lappend unload_inverted [expr {($after + 1) % 2}]
    lappend on_hclk [expr {[clock_root [$flop findITerm CLK]] eq "hclk"}]
  }
}

# Every register of the netlist is on a chain and every flop in the reference. An input pin that nothing drives
# is an unknown value on silicon that no pattern controls, so it stops the check.
set missing {}
set macros {}
set floating {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0)} {
      lappend floating "[$inst getName] pin [[$iterm getMTerm] getName]"
    }
  }
  if {[regexp {^(DFF|SDF|DLL|DHL)} $master] && ![dict exists $on_chains [$inst getName]]} {
    error "scan_capture: register [$inst getName] ($master) is on no chain, so no pattern sets it"
  }
  if {[string match fake* $master]} {
    lappend macros [list [$inst getName] $master]
  }
}
if {[llength $floating]} {
  foreach pin [lrange $floating 0 9] {
    puts "scan_capture: X source: $pin is not driven"
  }
  error "scan_capture: [llength $floating] cell inputs are not driven"
}
set references {}
foreach name $names {
  set key [base [string map {\\ {}} $name]]
  if {![dict exists $reference_flops $key]} {
    lappend missing $name
    continue
  }
  lappend references [dict get $reference_flops $key]
  dict unset reference_flops $key
}
if {[llength $missing]} {
  error "scan_capture: [llength $missing] scan flops have no reference flop, first [lindex $missing 0]"
}
if {[dict size $reference_flops]} {
  error "scan_capture: [dict size $reference_flops] reference flops have no scan flop, first [lindex [dict keys $reference_flops] 0]"
}

# testbench tables and the tasks that reach into the netlists
proc write_task {stream task line names} {
  puts $stream "task automatic $task;"
  set index 0
  foreach name $names {
    puts $stream "  [string map [list @ $index % [escaped $name]] $line]"
    incr index
  }
  puts $stream "endtask"
}

set header [open $out/capture.svh w]
puts $header "localparam int FLOPS = [llength $names];"
write_list $header string FLOP_NAME [lmap name $names {format "\"%s\"" [string map {\\ {}} $name]}]
write_list $header int FLOP_CHAIN $chain_of
write_list $header int FLOP_POSITION $position_of
write_list $header bit FLOP_LOAD_INVERTED $load_inverted
write_list $header bit FLOP_UNLOAD_INVERTED $unload_inverted
write_list $header bit FLOP_HCLK $on_hclk
foreach vector {netlist_state netlist_input netlist_clock reference_state reference_clock} {
  puts $header "bit $vector \[FLOPS\];"
}
write_task $header read_netlist_state {netlist_state[@] = !dut.%.QN;} $names
write_task $header read_netlist_inputs {netlist_input[@] = dut.%.D;} $names
write_task $header read_netlist_clocks {netlist_clock[@] = dut.%.CLK;} $names
write_task $header set_reference_state {reference.%.IQN <= !netlist_state[@];} $references
write_task $header read_reference_state {reference_state[@] = !reference.%.QN;} $references
write_task $header read_reference_clocks {reference_clock[@] = reference.%.CLK;} $references

# The four-state run sets the loaded state directly and reads the flops' data and clock pins around one edge.
set four_state [open $out/four_state.vh w]
puts $four_state "localparam int FLOPS = [llength $names];"
puts $four_state "localparam int MACROS = [llength $macros];"
puts $four_state "reg \[FLOPS-1:0\] state, data, clocks;"
puts $four_state "reg \[63:0\] read_data \[MACROS\];"
write_task $four_state set_state {dut.%.IQN = ~state[@];} $names
write_task $four_state read_data_pins {data[@] = dut.%.D;} $names
write_task $four_state read_clock_pins {clocks[@] = dut.%.CLK;} $names

# read data of every macro, copied into the reference and, in the four-state run, set to X by choice
set pins {fakeram_256x64 {rd_out 64} fakeram7_256x34 {rd_out 34} fakeregfile_64x64 {rdata_out 64}}
puts $header "localparam int MACROS = [llength $macros];"
write_list $header string MACRO_NAME [lmap macro $macros {format "\"%s\"" [string map {\\ {}} [lindex $macro 0]]}]
puts $header "logic \[63:0\] read_data \[MACROS\];"
set copies {}
set reads {}
set settings {}
set labels {}
set index 0
foreach macro $macros {
  lassign $macro name master
  if {![dict exists $pins $master]} {
    error "scan_capture: no read data pin known for macro $master"
  }
  if {![dict exists $reference_macros [string map {\\ {}} $name]]} {
    error "scan_capture: macro $name is not in the reference netlist"
  }
  lassign [dict get $pins $master] pin width
  set macro_pin "[escaped $name].$pin"
  lappend copies "  reference.$macro_pin <= dut.$macro_pin;"
  lappend reads "  read_data\[$index\] = 64'(dut.$macro_pin);"
  set known "read_data\[$index\]\[[expr {$width - 1}]:0\]"
  lappend settings "  dut.$macro_pin = unknown == -2 || unknown == $index ? {$width{1'bx}} : $known;"
  lappend labels "    $index: macro_name = \"[string map {\\ {}} $name]\";"
  incr index
}
puts $header "task automatic copy_read_data;\n[join $copies \n]\nendtask"
puts $header "task automatic read_read_data;\n[join $reads \n]\nendtask"
close $header
puts $four_state "task automatic set_read_data(input integer unknown);\n[join $settings \n]\nendtask"
puts $four_state "function automatic string macro_name(input integer index);\n  case (index)"
puts $four_state "[join $labels \n]\n  endcase\nendfunction"
puts $four_state "function automatic string flop_name(input integer index);\n  case (index)"
set index 0
foreach name $names {
  puts $four_state "    $index: flop_name = \"[string map {\\ {}} $name]\";"
  incr index
}
puts $four_state "  endcase\nendfunction"
close $four_state

set listing [open $out/flops.txt w]
set index 0
foreach name $names chain $chain_of position $position_of hclk $on_hclk {
  puts $listing "$index $chain $position [expr {$hclk ? "hclk" : "clk"}] [string map {\\ {}} $name]"
  incr index
}
close $listing

# functional inputs other than the resets, each bit from one vector
set widths [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  if {$name in {clk hclk rst_n hresetn test_mode scan_en scan_in}} continue
  if {![dict exists $widths $name]} {
    dict set widths $name -1
  }
  dict set widths $name [expr {max([dict get $widths $name], $bit)}]
}
set ports [open $out/inputs.svh w]
set low 0
foreach name [lsort [dict keys $widths]] {
  set high [expr {$low + max([dict get $widths $name], 0)}]
  puts $ports "    .$name ([expr {$high == $low ? "inputs\[$low\]" : "inputs\[$high:$low\]"}]),"
  set low [expr {$high + 1}]
}
close $ports
set ports [open $out/input_count.svh w]
puts $ports "localparam int INPUTS = $low;"
close $ports
puts "capture table: [llength $names] flops matched to the reference, [llength $macros] macros, $low functional input bits"
EOF
ODB=$odb OUT=$out REFERENCE=$reference timeout 120 openroad -no_init -exit "$out/capture_table.tcl" \
  > "$out/capture_table.log" 2>&1 || {
  grep -E "Error|scan_capture" "$out/capture_table.log" || tail -5 "$out/capture_table.log"
  fail "no capture table from $odb"
}
grep "capture table" "$out/capture_table.log" || fail "no capture table in $out/capture_table.log"

# reference netlist as its own module
sed 's/^module bpu(/module bpu_reference(/' "$reference" > "$out/reference.v"
if [[ $(grep -c '^module bpu_reference(' "$out/reference.v") -ne 1 || $(grep -c '^module' "$out/reference.v") -ne 1 ]]; then
  fail "the reference $reference is not one flat module bpu"
fi
for master in $(grep -oE '^ *ICG[A-Za-z0-9_]+ ' "$out/reference.v" | sort -u); do
  if ! grep -q "^module $master " "$out/clock_gates.v"; then
    {
      echo "module $master (input CLK, input ENA, input SE, output GCLK);"
      echo "  reg enable;"
      echo "  always @* if (!CLK) enable = ENA | SE;"
      echo "  assign GCLK = CLK & enable;"
      echo "endmodule"
    } >> "$out/clock_gates.v"
  fi
done

scripts/cell_models.sh "$out" || fail "no cell models from Liberty"

# Both netlists in one model, built without optimization to save build time, as the shift simulation is. Flops,
# latches and macro contents start at random values to stand in for an unknown state after power-up.
timeout 600 verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-INITIALDLY --x-assign unique --x-initial unique \
  --top-module scan_capture_tb -I"$out" -Iscripts -Mdir "$out/obj" -o sim \
  tb/bpu_tb_pkg.sv tb/fakeram_256x64.v tb/fakeram7_256x34.v tb/fakeregfile_64x64.v \
  "$out/cells.v" "$out/clock_gates.v" "$out/bpu.v" "$out/reference.v" scripts/scan_capture_tb.sv \
  > "$out/verilator.log" 2>&1 || {
  grep -m 10 "%Error" "$out/verilator.log" || tail -5 "$out/verilator.log"
  fail "the netlists did not build"
}

status=0
(cd "$out" && timeout 300 obj/sim +verilator+rand+reset+2 +verilator+seed+11) > "$out/sim.log" 2>&1 || status=$?
grep -v "^- " "$out/sim.log"
if [[ $status -ne 0 ]] || ! grep -q "^scan_capture: two-state run passed" "$out/sim.log"; then
  fail "the capture simulation did not pass (status $status)"
fi

# Every capture again in four states on the netlist alone, from the loaded state and the inputs of the two-state
# run. The macros are empty shells here, so their read data is X unless the testbench sets it.
for model in fakeram_256x64 fakeram7_256x34 fakeregfile_64x64; do
  awk '/^module/ { found = 1 } found { print } found && /\);/ { print "endmodule"; exit }' "tb/$model.v"
done > "$out/macro_pins.v"
timeout 300 iverilog -g2012 -DFOUR_STATE -s scan_capture_x_tb -I"$out" -o "$out/four_state.vvp" \
  "$out/cells.v" "$out/clock_gates.v" "$out/macro_pins.v" "$out/bpu.v" scripts/scan_capture_tb.sv \
  > "$out/iverilog.log" 2>&1 || {
  grep -m 10 -i "error" "$out/iverilog.log" || tail -5 "$out/iverilog.log"
  fail "the netlist did not build in Icarus"
}
status=0
(cd "$out" && timeout 900 vvp -n four_state.vvp) > "$out/four_state.log" 2>&1 || status=$?
grep -v -e "^x " -e "\$finish called" "$out/four_state.log"
if [[ $status -ne 0 ]] || ! grep -q "^scan_capture: four-state run passed" "$out/four_state.log"; then
  fail "the four-state capture did not pass (status $status)"
fi

# flops that captured X, by unit
awk 'NR == FNR { name[$1] = $5; next } $1 == "x" { split(name[$2], part, "."); unit[part[1]]++; bits[part[1]] += $3 }
  END { for (u in unit) printf "scan_capture: X captured by %d flops of %s, %d bits\n", unit[u], u, bits[u] }' \
  "$out/flops.txt" "$out/four_state.log" | sort -k 8
echo "scan_capture: PASS, every flop captured its functional input, the reference agrees, X only from macro read data"
