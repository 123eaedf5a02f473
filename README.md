# Mercedario-BPU

Mercedario-BPU is the decoupled branch predictor and fetch-target queue of one application core: a flat ASAP7 block
at 800 MHz with 22 SRAM macros, memory BIST over an AHB-Lite slave, and full scan. Each cycle it looks up one
64-byte fetch block in an eight-bank BTB and a two-ahead table, so it can enqueue two blocks per cycle, and four
tagged tables (TAGE) confirm or override the prediction one cycle later. A 128-entry queue in four register files
hands two blocks per cycle to fetch and keeps a retire copy for training.

![final layout of release 2.2, run 19: macros outlined in blue, the keep-out in red, cells in tan, spare cells in green, signal wiring by layer, supply layers left out](runs/layout.png)

The picture is release 2.2's final layout from run 19, drawn by flow/image.py with the supply grid left out and each
spare cell enlarged to show it. The specification is doc/plan.rst, the ports and registers doc/interface.rst, the
review table doc/design_review.rst, the integration notes doc/integration.rst and the scan chains
doc/scan_chains.rst.

## Status

**Release 2.2** (RTL at commit de1318e, bench at 11c3418) mends two faults of release 2.1 in the RTL and the bench.
It is laid out by run 19 (`make flow spare-flow` in a clean clone of de1318e, 12 threads) and **signed off**:
`make signoff SIGNOFF_ARGS=--record` in that clone checked out at 77ec795 (the same RTL and flow inputs, so no
stage ran again) gave **SIGNOFF PASS** (30 checks passed; antenna, rebuilt, levels and record not applicable), with
func, bist, shift and capture timed at SS, TT and FF. The own checks passed on the release's database and the IR
runs at SS and FF read within 21 mV (runs/18-release-2-2.rst). Run 18, on the RTL of 4eeeb93, was stopped in its
ECO stage when the RTL changed. Run 20 built the same flow again in a clean clone, and `make signoff` there at
11c3418, whose bench adds a deep-call phase to `+test=callsites`, gave SIGNOFF PASS with the same figures
(runs/signoff.csv unchanged). From a clean checkout of this commit, `make signoff` rebuilds release 2.2's layout
and signs it off.

Release 2.2's mends (review rows R22-1 and R22-2, runs/18-release-2-2.rst):

- Release 2.1 took a check grant, one prediction cycle, before every two-ahead write and so lowered the enqueue rate
  on code with calls below release 2.0's. A two-ahead write now takes the check grant only when A's BTB word may
  differ from B's start address: A was not predicted exactly from its own word, or a grant that can change a target
  wrote A's word after A's lookup and A's own update did not write it again just before. The update unit marks such
  writes itself, through the buffer and 16 watch entries (doc/plan.rst, Two-ahead pairing). The short indirect loop
  of `+test=training` still shows no stale pair, and the calls workload of `+test=callsites` again reads release
  2.0's figures at seeds 1 to 8 (1.689 at seed 1, 1.591 to 1.771), which the bench now judges.
- With the new grant timing, `+test=midline`'s alternating branch was mispredicted 43 times after warm-up: repeated
  tagged-table allocations of one history took alternate ways and evicted the branch's other history at the same
  index. A repeated allocation is no longer made, and one of another tag at the last allocation's table and index
  takes the other way.

The spare route stage fails on any checker marker on a routed net. In run 19 it routed the 104 tie nets with no
marker and no held wire changed, and sign-off's routing and drc checks pass the layout; signoff/pending lists
neither.

The sources in rtl/, tb/ and constraints/ hold release 1.1's and release 1.2's patches. The patches, release 1.1's
ECO stages, release 1.2's configuration and the 900 MHz grade's first stages (eco/fast/, signoff/bpu_fast.toml)
stay in the tree as they are, outside the build and CI. They run at commit d0ac1ad, where `make signoff` rebuilds
and signs off release 1.2 and `make signoff RELEASE=1.1` release 1.1. Release 2.0 is rebuilt and signed off by
`make signoff` at commit 729cdcd. Release 2.1's layout and its sign-off (SIGNOFF FAIL) are rebuilt by
`make signoff` at commit dc4446e. The 900 MHz grade is not built (runs/15-release-1-3-start.rst).

The synthesis of release 2.2 has 52,083 cells (run 19's synthesis report) against 45,791 at RTL freeze and 49,177
in release 2.1; the marks and watch entries and the allocation rule take 2,906 of them. In the outline frozen at
RTL freeze the starting utilization is therefore 55.0%, 2.0 points over the floorplan check's window of 51 to 53%.
That figure stands open in signoff/pending; run 19's floorplan check printed it as the listed miss and passed every
other figure.

Sign-off's bench, coverage, mutants and faults checks in that run: bench 16 of 16, coverage 5 of 5, mutants 27 of
30 over all modules and 19 of 20 in control logic, faults 13 of 13, gate simulation of both netlists 24 of 24. Bench
figures below are from that bench run and, for seeds 2 to 8, from bench binaries of the same RTL and bench. Run 20's
sign-off at 11c3418 read the same counts, and its figures left runs/signoff.csv as it was. The deep-call phase
of `+test=callsites` holds nine return addresses while mispredicted branches restore the return stack's
checkpoints on even and odd queue entries, and requires every return after warm-up to be predicted.
`bash .ci/run` in a clean clone with an empty HOME passed at 11c3418 (exit 0 after 1,672 s, on three cores beside a
flow run) and at ddfa0e9 (exit 0 after 1,065 s).

| Target (specification) | Limit | Measured | Source (run, commit) | State |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C with OCV, every mode | slack at least 0 | +12.9 ps (func and bist), shift and capture +967.4 ps | run 19 (77ec795), sign-off | met |
| Hold at SS and FF, every mode | slack at least 0, internal at least +5 ps | +2.4 ps (FF), internal +2.4 ps at FF in func, bist and capture, +7.1 ps in shift | run 19 (77ec795), sign-off and make integration-figures | slack met, internal margin missed by 2.6 ps (signoff/pending) |
| BIST select's own paths (bist) | slack at least 0 | setup +377.2 ps (SS), hold +16.0 ps (FF) | run 19 (77ec795), make integration-figures | met |
| Slew, capacitance and fanout | the Liberty limits | every pin within its limit (worst slew 268.6 ps at SS against 320 ps) | run 19 (77ec795), sign-off | met |
| Clock slew at register pins | 60 ps at TT | 52.5 ps | run 19 (77ec795), sign-off | met |
| Next-block loop in one cycle | one cycle at 800 MHz | +62.0 ps at SS in func, 19 cells, 524.6 um of wire, from BTB bank 5 through the selection to BTB bank 0's address pin | run 19 (77ec795), make loop-report | met |
| Redirect to fetch request | at most 5 cycles | 4 cycles (`FIGURE redirect_cycles 4`) | bench, +test=redirect, run 19's sign-off (77ec795) | met |
| Blocks enqueued per cycle, taken-branch-dense code | at least 1.7 | 1.923 (`FIGURE blocks_per_cycle 1.923`) on the workload ring (one call in 48 hops); 1.689 where about one line in ten calls a leaf function (6.4% of blocks end in a call, 6.4% in a return), 1.591 to 1.771 over seeds 1 to 8, equal to release 2.0 | bench, +test=workload and +test=callsites, run 19's sign-off (77ec795) | met on the workload ring, missed with calls (signoff/pending) |
| BIST of all 22 macros | under 30,000 cycles | 5,123 cycles (`FIGURE bist_cycles 5123`) | bench, +test=bist, run 19's sign-off (77ec795) | met |
| Twelve scan chains within 2% | 2% | 597 to 598 flops, 0.17% | run 19 (77ec795), make scan-chains | met |
| SLVT share | at most 35% of cells | 0.8% (505 cells, spares counted) | run 19 (77ec795), make vt-share | met |
| Static IR drop per rail | 3% of 0.7 V, 21 mV | VDD 18.8 mV at TT, 20.8 mV at SS, 17.3 mV at FF; VSS 11.3, 12.4 and 10.4 mV | run 19 (77ec795), sign-off ir (TT) and make ir-corners | met |
| DRC and LVS | no error beyond a stock block's | sign-off's drc (0 judged violations), LVS and routing (0 router violations) checks pass | run 19 (77ec795), sign-off | met |
| Outline | twice as wide as tall, 53% start | die 254.88 x 129.6 um, core 250.56 x 125.28 um as frozen at RTL freeze (52.6% start then); the RTL of release 2.2 starts at 55.0% | run 19 (de1318e), flow floorplan check | outline met, starting utilization 2.0 points over (signoff/pending) |

Figures of timing and power rest on the SRAM macros' typical-only views and are estimates. Sign-off's figures
against release 2.0 (run 16): cell area 7,910.0 um2 against 7,209.3, total power at TT 122.74 mW against 121.53,
leakage at TT 2.927 mW against 2.918, wire 480,147 um against 453,965, setup +12.9 ps against +12.5 and hold +2.4 ps
against +6.5.

RTL freeze is at commit 9e297c1. Its synthesis gave 45,791 cells (5,545 um2 of cell area by LEF) beside the
22 macros (10,959 um2), which fixed the core at 250.56 x 125.28 um and the die at 254.88 x 129.6 um. The mends of
releases 2.0, 2.1 and 2.2 are the RTL changes after freeze, each with its failing test (runs/16-release-2-0.rst,
runs/17-release-2-1.rst, runs/18-release-2-2.rst).

Open, not run, or a weakness:

- Internal hold slack at FF is +2.4 ps in func, bist and capture (run 19, make integration-figures), 2.6 ps short of
  the +5 ps that the integration notes keep for a parent's flat timing; sign-off's own hold bar (0 ps) is met. The
  ECO stage repaired hold to +7.0 ps on the extraction it started from; after its routing, the vt stage's
  extraction read +2.34 ps in flow mode. No further hold ECO was made on the routed database for this release; the
  miss stands in signoff/pending.
- The integration notes' tables (slack by path class and by port group, insertion delays, IR map) are still run 17's
  on release 2.1; `make integration-figures` was run on run 19 for the two rows of the table above, and its other
  figures were not carried into the notes.
- `+test=two_ahead_alias` once failed on the mutants check's Yosys reading of the RTL while it passed in
  Verilator, when the bit that names A's update as the one before B's sat inside the clock-gated buffer record.
  With that bit in a `clk` register per entry (de1318e) both readings pass; why they differed was not found
  (runs/18-release-2-2.rst).
- Two of the specification's figures stand open in signoff/pending: the enqueue rate on code with calls (1.689
  against 1.7) and the starting utilization (55.0%). Meeting the first needs pairs across calls and returns, which
  the specified pairing rules forbid, so it is listed rather than attempted.
- The head-of-buffer compare with the write of the cycle before (a write by an older update while B's update already
  waits at the head) is reached by no bench run: with it taken out, `+test=training` passed at seeds 1 to 8 (bench
  builds of a probe, not committed).
- The tagged-table allocation rule of R22-2 is a change beyond the two-ahead mend; it was needed because the new
  grant timing made `+test=midline` fail, and its effect was measured only on the bench's figures.
- The step of a not-taken conditional from 01 to 00 is made only when the retire queues no other BTB or TAT
  operation, for one word per retire, and never for B of a pair. B of a pair keeps a stale BTB word while the TAT
  predicts it right. A new BTB entry clears both TAT ways at its index without a read, so it can clear a pair that
  was still right (`+test=two_ahead_alias` shows 208 stale-branch predictions against 155 before). Warm-up takes
  more update grants than before.
- The bench's tests of the BIST resets use two `clk` to `hclk` phases. A core reset five or more cycles after a run
  ends is not required to give done, and a reset one cycle after the run gives none, because the acknowledge is then
  high for one `clk` cycle only.
- Four mutants survive; every bench run passes with each of them on. Two are in the watch entries of
  bpu_update.v: bit 5 of entry 2's count inverted, which by reasoning keeps entry 2 in use with the word its
  registers held at power-up and so only adds check grants, and bit 6 of entry 13's remaining count stuck at 1 in
  the refresh compare, which matters only when 14 words are watched at once and entry 13's word is rewritten while
  watched. No bench run was written for either. The others, as in release 2.1, are the read enable of the queue's
  even redirect flag register in bpu_ftq.v:258 (read only in the cycle after each retire-copy read, where it holds
  the same value with or without the enable) and a stuck read enable in bpu_rf_64x64.v:17 (control logic).
- The ECO route stage's report still names its reference database release 1.0.
- The supply-droop detector can be placed in the keep-out and joined to the M6 straps there, but the abstract gives
  its signals no way out of the keep-out: M1 to M5 are obstructed around it, M6 and above over it, and the block
  has no ports for the detector. A route for those signals has to be agreed before the chip's floorplan is closed
  (*Mercedario-BPU integration notes*, section Supply-droop detector). The parent's technology must also define the
  `OVERLAP` layer, which the kit's technology LEF leaves out.
- The flow's ECO stage still routes the whole block: in run 19 DRT-1231 stopped its router twice on a flop pin of
  the update buffer, so the block was routed three times (93.5 minutes), and its router's report keeps 1,647
  markers. They were not looked up one by one; sign-off's drc and routing checks pass the layout.
- No spare flip-flops. A spare flop needs its clock pin on the built tree, which the spare stages leave as it is,
  and a `dont_touch` one stops the tree builder, so a metal-only fix that needs new state cannot be made.
- No ATPG patterns. `make scan-capture` checks 64 random patterns, 32 on each clock, and the macros' read data is
  not controlled by scan.
- The IR runs with the power corner at SS judge 3% of their own 0.63 V; the specification reads 3% of the nominal
  0.7 V at every corner.
- The bench runs `hclk` at half the core period, so only a 2 to 1 clock ratio is simulated.
- `signoff run signoff/bpu.toml --release` was not run on release 2.1 or 2.2.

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
