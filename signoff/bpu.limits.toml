kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

# scan shift, and stuck-at capture at the tester's clock
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# east edge, fetch requests and their ready inputs
[[timing.port]]
name = ["fetch*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

# east edge, decode redirect
[[timing.port]]
name = ["dec_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]

# south edge, execute redirect, retire update and the core reset
[[timing.port]]
name = ["exe_*", "ret*", "rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.68]

# west edge, AHB-Lite on hclk
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["func", "bist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# west edge, test pins outside shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every port in scan shift and capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x34 = 2.0, fakeregfile_64x64 = 1.5 }

[[goal]]
figure = "bench_blocks_per_cycle"
min = 1.7

[[goal]]
figure = "bench_bist_cycles"
max = 29999

[[goal]]
figure = "bench_redirect_cycles"
max = 5

# outline frozen at RTL freeze: die 254.88 x 129.6 um around a 250.56 x 125.28 um core
[[goal]]
figure = "die_area_um2"
min = 33032.0
max = 33033.0
