# Mercedario-BPU

Mercedario-BPU is the decoupled branch predictor and fetch-target queue of one application core: a flat ASAP7 block
at 800 MHz with 22 SRAM macros, memory BIST over an AHB-Lite slave, and full scan. Each cycle it looks up one
64-byte fetch block in an eight-bank BTB and a two-ahead table, so it can enqueue two blocks per cycle, and four
tagged tables (TAGE) confirm or override the prediction one cycle later. A 128-entry queue in four register files
hands two blocks per cycle to fetch and keeps a retire copy for training.

![placed and routed layout](runs/layout.png)

The specification is doc/plan.rst, the ports and registers doc/interface.rst, the review table
doc/design_review.rst, the integration notes doc/integration.rst and the scan chains doc/scan_chains.rst.

## Targets

The block is **not signed off**. The last full run (runs/06-vt-stage.rst) was `make signoff` in a clean checkout,
rebuilt from an empty build folder at commit dbaba31 (run 05) and carried on from the vt stage at commit db09fd3. It
ended in SIGNOFF OPEN: 27 checks pass, and the one open item, listed with its figure in signoff/pending, is slew at
FF on one pin, 320.04 ps against 320 ps. A rebuild with slew repaired 10% inside the limit before routing (run 07)
moved the miss to SS on other pins and was not kept. The figures of timing and power rest on the SRAM macros'
typical-only views and are estimates.

| Target (specification) | Limit | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C with OCV, every mode | slack at least 0 | +13.3 ps (func), bist +21.0 ps, shift +946 ps | run 06 (db09fd3), sign-off | met |
| Hold at SS and FF, every mode | slack at least 0 | +3.1 ps (FF) | run 06 (db09fd3), sign-off | met |
| Slew, capacitance and fanout | the Liberty and SDC limits | 1 pin at 320.04 ps against 320 ps at FF | run 06 (db09fd3), sign-off | open |
| Next-block loop in one cycle | one cycle at 800 MHz | met within the +13.3 ps worst setup slack | run 06 (db09fd3), sign-off | met |
| Redirect to fetch request | at most 5 cycles | 4 cycles (`FIGURE redirect_cycles 4`) | bench, +test=redirect, run 06 (db09fd3) | met |
| Blocks enqueued per cycle, taken-branch-dense code | at least 1.7 | 1.923 (`FIGURE blocks_per_cycle 1.923`) | bench, +test=workload, run 06 (db09fd3) | met |
| BIST of all 22 macros | under 30,000 cycles | 5,123 cycles (`FIGURE bist_cycles 5123`) | bench, +test=bist, run 06 (db09fd3) | met |
| Twelve scan chains within 2% | 2% | 530 to 531 elements, 0.19% | run 06 (db09fd3), make scan-chains | met |
| SLVT share | at most 35% of cells | 0.7% (394 cells) | run 06 (db09fd3), make vt-share | met |
| Static IR drop per rail | at most 3% | VDD 2.67% (18.7 mV), VSS within the limit | run 06 (db09fd3), sign-off ir | met |
| DRC and LVS | no error beyond a stock block's | no deck marker outside the stock rules, LVS clean | run 06 (db09fd3), sign-off | met |
| Outline | twice as wide as tall, 53% start | core 250.56 x 125.28 um, 52.6% | flow/floorplan.tcl, run 05 (dbaba31) | met |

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
| `make flow` | synthesis, floorplan, grid, taps, scan, placement, chains, repair, clock tree, routing, GDS in build/flow |
| `make own-checks` | the project's own checks on the final database: scan shift, four-state reset, SLVT share, chains, routed floorplan |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/bpu.toml` and the own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/views |

build/ is not committed. Each flow stage saves a database and reruns only when the checksums of its inputs change.

## Layout of the repository

| Folder | Content |
| --- | --- |
| rtl/ | the RTL, one module per file |
| tb/, model/ | the testbench, the macro simulation models and the port-level reference model |
| constraints/ | the SDC of the modes func, bist and shift |
| flow/ | synthesis settings and the Tcl stages of the flow |
| scripts/ | the project's own checks and the scan-chain document generator |
| tests/cases/ | bad inputs that each own check must reject |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, the run records, report excerpts and the layout picture |
| doc/ | specification, interface, review table, integration notes, scan chains |
