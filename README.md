# Mercedario-BPU

Mercedario-BPU is the decoupled branch predictor and fetch-target queue of one application core: a flat ASAP7 block
at 800 MHz with 22 SRAM macros, memory BIST over an AHB-Lite slave, and full scan. Each cycle it looks up one
64-byte fetch block in an eight-bank BTB and a two-ahead table, so it can enqueue two blocks per cycle, and four
tagged tables (TAGE) confirm or override the prediction one cycle later. A 128-entry queue in four register files
hands two blocks per cycle to fetch and keeps a retire copy for training.

![final layout of run 12: macros outlined in blue, the keep-out in red, cells in tan, signal wiring by layer, supply layers left out](runs/layout.png)

The picture is run 12's final layout, drawn by flow/image.py with the supply grid left out. The specification is
doc/plan.rst, the ports and registers doc/interface.rst, the review table doc/design_review.rst, the integration
notes doc/integration.rst and the scan chains doc/scan_chains.rst.

## Status

**Release 1.0**, built from commit 2bb9a7b. The closing run (runs/12-closing-run.rst) was `make signoff` from a
clean checkout of 83abc19 with an empty build folder: synthesis to GDS, the ECO stage, views, the sign-off command
and every own check. Its ECO stage stopped on a router error that the stage's retry did not handle, so the clone
was fast-forwarded to 2bb9a7b, whose only change to a file that a stage reads is flow/eco.tcl, and `make signoff`
started again, keeping every stage up to the routed database. It ended in SIGNOFF PASS in func, bist and shift at
SS and FF, with every own check passing. `signoff run signoff/bpu.toml --release` on the same build passed with
nothing open, and `--record` wrote runs/signoff.csv. signoff/pending is empty.

Not run, or open as a weakness:

- The plan reads the 3% IR limit against the slow corner's 0.63 V (18.9 mV). Sign-off judges it at TT against
  0.7 V, where VDD drops 2.67%. A scratch sign-off run with the power corner at SS on run 06's database gave 3.29%
  (20.7 mV), over the plan's reading. The macros are counted at their Liberty power plus the specification's
  assumption (111 mW in all), as the locked limits give it.
- No ATPG patterns. Capture mode has no SDC mode and was not timed.
- The ECO's detailed route walks the whole block on every pass (about 20 minutes here) and needed a retry after
  DRT-1231 in run 12. Its router leaves markers that sign-off does not see (runs/12-closing-run.rst).

The figures of timing and power rest on the SRAM macros' typical-only views and are estimates.

| Target (specification) | Limit | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C with OCV, every mode | slack at least 0 | +14.9 ps (func and bist), shift +933.0 ps | run 12 (2bb9a7b), sign-off | met |
| Hold at SS and FF, every mode | slack at least 0 | +6.3 ps (FF), which keeps the parent's +5 ps | run 12 (2bb9a7b), sign-off | met |
| Slew, capacitance and fanout | the Liberty limits | every pin within its limit | run 12 (2bb9a7b), sign-off | met |
| Clock slew at register pins | 60 ps at TT | 48.2 ps, 0 of 6,363 pins over | run 12 (2bb9a7b), sign-off | met |
| Next-block loop in one cycle | one cycle at 800 MHz | +62.5 ps at SS, 21 cells, 535.5 um of wire, BTB bank 3 through the selection to bank 0's address | run 12 (2bb9a7b), make loop-report | met |
| Redirect to fetch request | at most 5 cycles | 4 cycles (`FIGURE redirect_cycles 4`) | bench, +test=redirect, run 12 (2bb9a7b) | met |
| Blocks enqueued per cycle, taken-branch-dense code | at least 1.7 | 1.923 (`FIGURE blocks_per_cycle 1.923`) | bench, +test=workload, run 12 (2bb9a7b) | met |
| BIST of all 22 macros | under 30,000 cycles | 5,123 cycles (`FIGURE bist_cycles 5123`) | bench, +test=bist, run 12 (2bb9a7b) | met |
| Twelve scan chains within 2% | 2% | 530 to 531 elements, 0.19% | run 12 (2bb9a7b), make scan-chains | met |
| SLVT share | at most 35% of cells | 0.5% (286 cells) | run 12 (2bb9a7b), make vt-share | met |
| Static IR drop per rail | at most 3% | VDD 2.67% (18.7 mV at TT, 0.7 V), VSS 1.60% | run 12 (2bb9a7b), sign-off ir | met at TT |
| DRC and LVS | no error beyond a stock block's | no deck marker outside the stock rules, LVS clean | run 12 (2bb9a7b), sign-off | met |
| Outline | twice as wide as tall, 53% start | die 254.88 x 129.6 um, core 250.56 x 125.28 um, 52.6% | run 12 (2bb9a7b), sign-off goals | met |

RTL freeze is at commit 9e297c1. Its synthesis gave 45,791 cells (5,545 um2 of cell area by LEF) beside the
22 macros (10,959 um2), which fixed the core at 250.56 x 125.28 um and the die at 254.88 x 129.6 um. An RTL change
after freeze needs a reason from a report, a review or a failing test, recorded in runs/.

## Building and testing

The project needs the installed tools: OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, and `signoff`, the sign-off command, which judges
every check and prints the verdict. Only SIGNOFF PASS counts as signed off.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff` lock, design, bench, coverage and mutants; the flow through global placement with its gate; `signoff --early` on the placed database; the floorplan and scan check and its bad-input run |
| `make flow` | synthesis, floorplan, grid, taps, scan, placement, chains, repair, clock tree, routing, the ECO stage (slew and hold repair with routing on the routed database), SLVT swaps, GDS and pictures in build/flow |
| `make own-checks` | the project's own checks on the final database: scan shift, four-state reset, SLVT share, chains, routed floorplan, hand-off views, next-block loop; `make own-checks-bad` runs each on its bad input |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/bpu.toml` and the own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode) in build/views, from the final database without rerunning a stage |
| `make integration-figures` | the figures of the integration notes (slack by path class and port group in every mode at SS and FF, insertion delays) from the final database and the sign-off SPEF |
| `make scan-doc` | doc/scan_chains.rst and its order file from the chains traced in the final database |

build/ is not committed. Each flow stage saves a database and reruns only when the checksums of its inputs change.

## Layout of the repository

| Folder | Content |
| --- | --- |
| rtl/ | the RTL, one module per file |
| tb/, model/ | the testbench, the macro simulation models and the port-level reference model |
| constraints/ | the SDC of the modes func, bist and shift |
| flow/ | synthesis settings and the Tcl stages of the flow |
| scripts/ | the project's own checks, the scan-chain document generator and the wire-estimate correlation |
| tests/cases/ | bad inputs that each own check must reject |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, the run records, report excerpts and the layout picture |
| doc/ | specification, interface, review table, integration notes, scan chains |
