include = "signoff/bpu.limits.toml"
design = "design.json"
patience = 3

# the flow's folder and the spare stages' folder, other ones for a trial database
[vars]
flow = "build/flow"
spare = "build/spare"

[files]
synth = "$flow/synth.v"
odb = "$spare/final.odb"
gds = "$spare/final.gds"

# Scan flops replace the flops after synthesis, and the chains, their lockup latch and the scan outputs are wired
# after global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are inserted in the layout flow"

# Bump sites on a 50 um grid for each rail, the two rails 25 um apart, each site on the nearest strap of its rail.
[power]
sources.VDD = [
  ["M9", 16.66, 14.80], ["M9", 65.26, 14.80], ["M9", 113.86, 14.80], ["M9", 162.46, 14.80], ["M9", 216.46, 14.80],
  ["M9", 16.66, 64.80], ["M9", 65.26, 64.80], ["M9", 113.86, 64.80], ["M9", 162.46, 64.80], ["M9", 216.46, 64.80],
  ["M9", 16.66, 114.80], ["M9", 65.26, 114.80], ["M9", 113.86, 114.80], ["M9", 162.46, 114.80], ["M9", 216.46, 114.80]
]
sources.VSS = [
  ["M9", 40.96, 14.80], ["M9", 89.56, 14.80], ["M9", 138.16, 14.80], ["M9", 192.16, 14.80], ["M9", 240.76, 14.80],
  ["M9", 40.96, 64.80], ["M9", 89.56, 64.80], ["M9", 138.16, 64.80], ["M9", 192.16, 64.80], ["M9", 240.76, 64.80],
  ["M9", 40.96, 114.80], ["M9", 89.56, 114.80], ["M9", 138.16, 114.80], ["M9", 192.16, 114.80], ["M9", 240.76, 114.80]
]

[[mode]]
name = "func"
sdc = ["constraints/bpu.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bpu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bpu.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

[[coverage.exclude]]
module = "bpu_ahb"
text = ["end else if (finish) begin"]
reason = "the result registers are clocked by a gate enabled by finish or the fabric reset, so every edge takes one of those two arms"

[[coverage.exclude]]
module = "bpu_bist"
text = ["end else if (bist_busy) begin"]
reason = "the cycle counter is clocked by a gate enabled by bist_busy, start or the core reset, so only an edge in a core reset with no run takes neither arm, and the count then holds as with the gate closed"

# crossings between clk and hclk, all in the AHB slave
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bist_req", "u_ahb.enable", "u_bist.bist_ack", "u_bist.core_reset_state"]
reason = "BIST start request, quasi-static enables, BIST acknowledge and core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist.bist_cycles"]
to = ["u_ahb.result_cycles"]
reason = "the cycle count changes only when a run starts, which the clk side takes only after the request has fallen, so it is steady whenever the synchronized acknowledge enables the capture"

[[crossing]]
scheme = "qualified"
from = ["u_bist.btb_check[*].u_compare.fail", "u_bist.ftq_check[*].u_compare.fail", "u_bist.tage_check[*].u_compare.fail", "u_bist.tat_check[*].u_compare.fail"]
to = ["u_ahb.result_any", "u_ahb.result_fail"]
reason = "the fail bits change only during a run, which the clk side starts only after the request has fallen, so they are steady whenever the synchronized acknowledge enables the capture"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "scan lockup latch between the last hclk flop and the first clk flop of its chain"

[[allow]]
what = "unread_input"
names = ["dec_redirect_target[0]", "dec_redirect_target[1]", "exe_redirect_target[0]", "exe_redirect_target[1]", "ret0_target[0]", "ret0_target[1]", "ret1_target[0]", "ret1_target[1]"]
reason = "instruction addresses are 4-byte aligned, so target bits 1 and 0 are always zero"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "the AHB slave decodes word registers only and tells a transfer from idle or busy by htrans[1]"

[[allow]]
what = "unread_input"
names = ["hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies above bit 3"

[[allow]]
what = "constant_output"
names = ["fetch0_addr[0]", "fetch0_addr[1]", "fetch1_addr[0]", "fetch1_addr[1]"]
reason = "fetch addresses are 4-byte aligned, so bits 1 and 0 are always zero"

[[allow]]
what = "constant_output"
names = ["hrdata[23]", "hrdata[25]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "these bits are zero in the identification value and reserved in every other register"

# The spare stages place and tie spare cells on the flow's routed block and route only their tie nets.
[frozen]
start = "$flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the spare stages add spare cells and their ties to the flow's routed block and change nothing else"

# A core-reset synchronizer that resets to "core out of reset" must fail the bench's reset test.
[[fault]]
name = "core_reset_sync_released"
patch = "tests/faults/core_reset_sync_released.patch"
fails = "bench"

# Without the hold of a start written while the last run's acknowledge is still high (design review S-3), the
# bench's test of starts around done must fail.
[[fault]]
name = "start_during_acknowledge_not_held"
build = "sed -i \"s/bist_pending <= 1'b1;/bist_req <= 1'b1;/\" rtl/bpu_ahb.v"
fails = "bench"

# Each of these brings back a fault that the bench's training and BIST-reset tests must catch.
[[fault]]
name = "stale_word_kept"
patch = "tests/faults/stale_word_kept.patch"
fails = "bench"

[[fault]]
name = "not_taken_step_keeps_kind"
patch = "tests/faults/not_taken_step_keeps_kind.patch"
fails = "bench"

[[fault]]
name = "retarget_keeps_pair"
patch = "tests/faults/retarget_keeps_pair.patch"
fails = "bench"

[[fault]]
name = "provider_decides_without_override"
patch = "tests/faults/provider_decides_without_override.patch"
fails = "bench"

[[fault]]
name = "weak_counter_not_stepped"
patch = "tests/faults/weak_counter_not_stepped.patch"
fails = "bench"

[[fault]]
name = "results_cleared_by_core_reset"
patch = "tests/faults/results_cleared_by_core_reset.patch"
fails = "bench"

[[fault]]
name = "late_start_dropped"
patch = "tests/faults/late_start_dropped.patch"
fails = "bench"

[[fault]]
name = "tat_write_unchecked"
patch = "tests/faults/tat_write_unchecked.patch"
fails = "bench"

# The marks that decide which two-ahead writes are checked, and the allocation that does not repeat itself
# (design review R22-1 and R22-2): each brought back must fail the bench's training or midline run.
[[fault]]
name = "watch_entries_ignored"
patch = "tests/faults/watch_entries_ignored.patch"
fails = "bench"

[[fault]]
name = "own_write_any_record"
patch = "tests/faults/own_write_any_record.patch"
fails = "bench"

[[fault]]
name = "alloc_repeats"
patch = "tests/faults/alloc_repeats.patch"
fails = "bench"
