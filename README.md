# Mercedario-BPU

Mercedario-BPU is the decoupled branch predictor and fetch-target queue of one application core: a flat ASAP7 block
at 800 MHz with 22 SRAM macros, memory BIST over an AHB-Lite slave, and full scan. Each cycle it looks up one
64-byte fetch block in an eight-bank BTB and a two-ahead table, so it can enqueue two blocks per cycle, and four
tagged tables (TAGE) confirm or override the prediction one cycle later. A 128-entry queue in four register files
hands two blocks per cycle to fetch and keeps a retire copy for training.

![final layout of release 2.0, run 16: macros outlined in blue, the keep-out in red, cells in tan, spare cells in green, signal wiring by layer, supply layers left out](runs/layout.png)

The picture is release 2.0's final layout from run 16, drawn by flow/image.py with the supply grid left out and each
spare cell enlarged to show it. The specification is doc/plan.rst, the ports and registers doc/interface.rst, the
review table doc/design_review.rst, the integration notes doc/integration.rst and the scan chains
doc/scan_chains.rst.

## Status

**Release 2.0**, built from commit 58773b2, is a new run of the flow from mended RTL on release 1.2's frozen
floorplan, pins, macro placement and grid, with release 1.2's spare stages run on its routed database.
It gives SIGNOFF PASS in func, bist, shift and capture at SS and FF, and every own check passes on
its database (run 16). Two figures of the specification stand open in signoff/pending: the enqueue rate on code
with calls and the mended RTL's starting utilization, both below.

It mends these faults of release 1.2, each with a bench test that fails on release 1.2's RTL and a sign-off fault
that brings the cause back and must fail the bench (review rows R20-1 to R20-6):

- A retire whose taken branch has another target or kind than the word that predicted it now rewrites the BTB word
  and, for B of a pair, the two-ahead word. A taken redirect sets a flag on the queue entry that it names, and the
  update compares the retired kind with the predicted one.
- A not-taken step of a jump, call or return word leaves a conditional branch.
- Every BTB write that can change a target, of any kind, invalidates both two-ahead ways at its index in the same
  grant.
- With `CTRL[2]` clear the BTB counters keep their hysteresis: a tagged provider no longer counts as deciding, and a
  correctly predicted not-taken conditional at 01 is stepped to 00.
- A core reset just after a BIST run ends no longer zeroes the results: only a start clears the cycle count and the
  fail bits.
- A BIST start whose data phase ends after the core reset is seen is taken, clears done and is aborted, instead of
  being answered OKAY and dropped.

The sources in rtl/, tb/ and constraints/ now hold release 1.1's and release 1.2's patches (the core-reset
synchronizer, the capture mode and the bench's reset tests). The patches, release 1.1's ECO stages, release 1.2's
configuration and the 900 MHz grade's first stages (eco/fast/, signoff/bpu_fast.toml) stay in the tree as they are,
outside the build and CI. They run at commit d0ac1ad, where `make signoff` rebuilds and signs off release 1.2 and
`make signoff RELEASE=1.1` release 1.1. The 900 MHz grade is not built (runs/15-release-1-3-start.rst).

The mends add 1,676 cells to the synthesis (47,467 against 45,791 at RTL freeze), most of them, by a generic
synthesis of each unit, for the queue's 128 redirect flags. In the outline frozen at RTL freeze the starting utilization is therefore 53.1%, 0.1 point over
the floorplan check's window of 51 to 53%. That figure stands open in signoff/pending; the check prints it and
fails on any other miss.

The closing run, run 16 (runs/16-release-2-0.rst), started `make flow spare-flow` at 03:55 in a clean clone of
dec4599 with an empty build folder, 8 threads. Its first pass stopped after the placed floorplan check, on the
starting utilization above. The same command carried on at ab133d9, which lists that figure and changes no stage's
inputs, and kept every stage before the clock tree. Detailed routing took 74.2 minutes, 0 markers. The ECO stage
added 22 hold buffers, met DRT-1231 on one scan-enable pin, cleared that net and routed the block again (101.3
minutes of routing, 838 router markers, as release 1.0's stage leaves), and the vt stage swapped 42 cells to SLVT.
The spare insert stage then put group 5's cells on group 3's sites, fixed in 58773b2 (a placed group's sites are
taken for later groups), and the spare stages ran again on the same build: 47 groups of 12 spares with their ties
(658 cells), 95 nets routed, the 94 tie nets and one held signal net that the router released after a short with a
tie net, 0 checker markers and 0 held wires changed. `make signoff SIGNOFF_ARGS=--record` then carried on at
58773b2 with every stage kept and gave SIGNOFF PASS in func, bist, shift and capture at SS and FF, and wrote
runs/signoff.csv. Every own check passed on its database, the scan capture, the spare check and the view check
with its keep-out hole included, and the IR drop stayed within 21 mV at TT, SS and FF. A second `signoff run
signoff/bpu.toml` on the same build, still at 58773b2 with the recorded runs/signoff.csv that 20755fd commits, gave
SIGNOFF PASS again (31 passed), its `record` item against those figures included. CI (`bash .ci/run` with an empty HOME) passed in a fresh clone of 20755fd in 13 min
7 s, beside that run.

| Target (specification) | Limit | Measured | Source (run, commit) | State |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C with OCV, every mode | slack at least 0 | +12.5 ps (func and bist), shift and capture +966.8 ps | run 16 (58773b2), sign-off | met |
| Hold at SS and FF, every mode | slack at least 0, internal at least +5 ps | +6.5 ps (FF), internal +6.5 ps at FF in func, bist and capture, +8.2 ps in shift | run 16 (58773b2), sign-off and make integration-figures | met |
| BIST select's own paths (bist) | slack at least 0 | setup +408.4 ps (SS), hold +10.7 ps (FF) | run 16 (58773b2), make integration-figures | met |
| Slew, capacitance and fanout | the Liberty limits | every pin within its limit | run 16 (58773b2), sign-off | met |
| Clock slew at register pins | 60 ps at TT | 50.3 ps | run 16 (58773b2), sign-off | met |
| Next-block loop in one cycle | one cycle at 800 MHz | +36.2 ps at SS, 24 cells, 467.1 um of wire, BTB bank 1 through the selection to bank 7's address | run 16 (58773b2), make loop-report | met |
| Redirect to fetch request | at most 5 cycles | 4 cycles (`FIGURE redirect_cycles 4`) | bench, +test=redirect, run 16 (58773b2) | met |
| Blocks enqueued per cycle, taken-branch-dense code | at least 1.7 | 1.923 (`FIGURE blocks_per_cycle 1.923`) on the workload ring (one call in 48 hops); 1.689 where about one line in ten calls a leaf function (6.4% of blocks end in a call, 6.4% in a return), 1.588 to 1.771 over seeds 1 to 8 | bench, +test=workload and +test=callsites, run 16 (58773b2) | met on the workload ring, missed with calls (signoff/pending) |
| BIST of all 22 macros | under 30,000 cycles | 5,123 cycles (`FIGURE bist_cycles 5123`) | bench, +test=bist, run 16 (58773b2) | met |
| Twelve scan chains within 2% | 2% | 542 to 544 flops, 0.37% | run 16 (58773b2), make scan-chains | met |
| SLVT share | at most 35% of cells | 0.7% (390 cells, spares counted) | run 16 (58773b2), make vt-share | met |
| Static IR drop per rail | 3% of 0.7 V, 21 mV | VDD 18.7 mV at TT, 20.7 mV at SS, 17.2 mV at FF; VSS 11.2, 12.4 and 10.3 mV | run 16 (58773b2), sign-off ir (TT) and make ir-corners | met |
| DRC and LVS | no error beyond a stock block's | no deck marker outside the stock rules, LVS clean | run 16 (58773b2), sign-off | met |
| Outline | twice as wide as tall, 53% start | die 254.88 x 129.6 um, core 250.56 x 125.28 um as frozen at RTL freeze (52.6% start then); the mended RTL starts at 53.1% | run 16 (58773b2), make check-floorplan-routed | outline met, starting utilization of the mended RTL 0.1 point over (signoff/pending) |

Figures of timing and power rest on the SRAM macros' typical-only views and are estimates. Sign-off's figures
against release 1.2 (run 14): cell area 7,209.3 um2 against 6,914.8, total power at TT 121.53 mW against 120.95,
leakage at TT 2.918 mW, wire 453,965 um against 433,826, setup +12.5 ps against +14.8 and hold +6.5 ps against
+7.5.

RTL freeze is at commit 9e297c1. Its synthesis gave 45,791 cells (5,545 um2 of cell area by LEF) beside the
22 macros (10,959 um2), which fixed the core at 250.56 x 125.28 um and the die at 254.88 x 129.6 um. The mends of
release 2.0 are the RTL changes after freeze, each with its failing test (runs/16-release-2-0.rst).

Open, not run, or a weakness:

- Two of the specification's figures stand open in signoff/pending: the enqueue rate on code with calls (1.689
  against 1.7) and the starting utilization of the mended RTL (53.1%). Meeting the first needs pairs across calls
  and returns, which the specified pairing rules forbid, so it is listed rather than attempted.
- The step of a not-taken conditional from 01 to 00 is made only when the retire queues no other BTB or TAT
  operation, for one word per retire, and never for B of a pair. B of a pair keeps a stale BTB word while the TAT
  predicts it right. A new BTB entry clears both TAT ways at its index without a read, so it can clear a pair that
  was still right (`+test=two_ahead_alias` shows 208 stale-branch predictions against 155 before). Warm-up takes
  more update grants than before.
- The bench's tests of the BIST resets use two `clk` to `hclk` phases. A core reset five or more cycles after a run
  ends is not required to give done, and a reset one cycle after the run gives none, because the acknowledge is then
  high for one `clk` cycle only.
- Three mutants survive: a stuck compare in bpu_tat.v:81 (the source-bank match of a two-ahead way) and a stuck read
  enable in bpu_rf_64x64.v:17, as before, and the read enable of the queue's even redirect flag register in
  bpu_ftq.v:258. That register is read only in the cycle after each retire-copy read, where it holds the same value
  with or without the enable, so no port shows the mutant.
- The ECO route stage that the spare stages use released one held signal net (`_35870_`) after a short with a tie
  net, so 95 nets changed, not the 94 tie nets alone. Its report still names its reference database release 1.0.
- The supply-droop detector can be placed in the keep-out and joined to the M6 straps there, but the abstract gives
  its signals no way out of the keep-out: M1 to M5 are obstructed around it, M6 and above over it, and the block
  has no ports for the detector. A route for those signals has to be agreed before the chip's floorplan is closed
  (*Mercedario-BPU integration notes*, section Supply-droop detector). The parent's technology must also define the
  `OVERLAP` layer, which the kit's technology LEF leaves out.
- The flow's ECO stage still routes the whole block (101.3 minutes in run 16) and leaves 838 markers in its router's
  report. They were not looked up one by one; sign-off's routing and drc checks pass the layout.
- No spare flip-flops. A spare flop needs its clock pin on the built tree, which the spare stages leave as it is,
  and a `dont_touch` one stops the tree builder, so a metal-only fix that needs new state cannot be made.
- No ATPG patterns. `make scan-capture` checks 64 random patterns, 32 on each clock, and the macros' read data is
  not controlled by scan.
- The IR runs with the power corner at SS judge 3% of their own 0.63 V; the specification reads 3% of the nominal
  0.7 V at every corner.
- The bench runs `hclk` at half the core period, so only a 2 to 1 clock ratio is simulated.
- `signoff run signoff/bpu.toml --release` was not run on release 2.0.

## Building and testing

The project needs the installed tools: OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, and `signoff`, the sign-off command, which judges
every check and prints the verdict. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff` lock, design, bench, coverage, mutants and faults on the sources; the flow through global placement with its gate; `signoff --early` on the placed database; the floorplan, scan and reset checks and their bad-input runs |
| `make flow` | synthesis, floorplan, grid, taps, scan, placement, chains, repair, clock tree, routing, the ECO stage (slew and hold repair with routing on the routed database), SLVT swaps, GDS and pictures in build/flow |
| `make spare-flow` | the spare stages on the flow's final database (insert, route of the tie nets with every other wire held, final, GDS) in build/spare |
| `make signoff` | the flow and the spare stages from a clean checkout to GDS, the release's views, `signoff run signoff/bpu.toml`, the own checks on the release's database and the IR drop at SS and FF |
| `make own-checks` | the project's own checks on the flow's final database: scan shift, four-state reset, SLVT share, chains, routed floorplan, hand-off views, next-block loop; `make own-checks-bad` runs each on its bad input |
| `make release-views`, `make release-checks`, `make release-checks-bad` | the views of the release's database in build/spare/views, and the own checks on that database, the scan capture and the spare check included, each also on its bad input |
| `make spares`, `make spare-doc` | the spare check on a database (types, groups, the farthest logic cell from a spare of each type, against 25 um), and doc/spare_groups.txt from it |
| `make ir-corners` | the static IR drop of each rail with the power corner at SS and at FF, read against 21 mV |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode) in build/views, from the final database without rerunning a stage |
| `make integration-figures` | the figures of the integration notes (slack by path class, of the BIST select's paths and by port group in every mode at SS and FF, the port reference from the clock pins, insertion delays) from a final database and its sign-off SPEF |
| `make scan-doc` | doc/scan_chains.rst and its order file from the chains traced in the final database |

build/ is not committed. Each flow stage saves a database and reruns only when the checksums of its inputs change.

## Layout of the repository

| Folder | Content |
| --- | --- |
| rtl/ | the RTL, one module per file |
| tb/, model/ | the testbench, the macro simulation models and the port-level reference model |
| constraints/ | the SDC of the modes func, bist, shift and capture |
| eco/ | the ECO route and final stages that the spare stages use; release 1.1's patches and ECO stages, kept as they ran |
| eco/spare/ | the spare stages, the group-centre script, and release 1.2's bench patch and design description |
| eco/fast/ | the 900 MHz grade's constraint patch, measurement and threshold-voltage stage, not built |
| flow/ | synthesis settings and the Tcl stages of the flow |
| scripts/ | the project's own checks, the scan-chain document generator and the wire-estimate correlation |
| tests/cases/, tests/faults/ | bad inputs that each own check must reject, and the faults that sign-off plants |
| signoff/ | bpu.toml, the release's sign-off configuration, with bpu_ir.toml for the power corner of the IR drop; the configurations of releases 1.1 and 1.2 and of the 900 MHz grade, kept as they ran; the locked limits and the pending list |
| runs/ | the table of runs, the run records, report excerpts and the layout picture |
| doc/ | specification, interface, review table, integration notes, scan chains |
