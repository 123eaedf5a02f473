include = "signoff/bpu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
  ["M9", 19.36, 14.80], ["M9", 62.56, 14.80], ["M9", 116.56, 14.80], ["M9", 159.76, 14.80], ["M9", 213.76, 14.80],
  ["M9", 19.36, 64.80], ["M9", 62.56, 64.80], ["M9", 116.56, 64.80], ["M9", 159.76, 64.80], ["M9", 213.76, 64.80],
  ["M9", 19.36, 114.80], ["M9", 62.56, 114.80], ["M9", 116.56, 114.80], ["M9", 159.76, 114.80], ["M9", 213.76, 114.80]
]
sources.VSS = [
  ["M9", 35.56, 14.80], ["M9", 89.56, 14.80], ["M9", 143.56, 14.80], ["M9", 186.76, 14.80], ["M9", 240.76, 14.80],
  ["M9", 35.56, 64.80], ["M9", 89.56, 64.80], ["M9", 143.56, 64.80], ["M9", 186.76, 64.80], ["M9", 240.76, 64.80],
  ["M9", 35.56, 114.80], ["M9", 89.56, 114.80], ["M9", 143.56, 114.80], ["M9", 186.76, 114.80], ["M9", 240.76, 114.80]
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
reason = "the cycle counter is clocked by a gate enabled by bist_busy, start or the core reset, so every edge takes one of the written arms"
