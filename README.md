# Mercedario-BPU

Mercedario-BPU is the decoupled branch predictor and fetch-target queue of one application core: a flat ASAP7 block
at 800 MHz with 22 SRAM macros, memory BIST over an AHB-Lite slave, and full scan. Each cycle it looks up one
64-byte fetch block in an eight-bank BTB and a two-ahead table, so it can enqueue two blocks per cycle, and four
tagged tables (TAGE) confirm or override the prediction one cycle later. A 128-entry queue in four register files
hands two blocks per cycle to fetch and keeps a retire copy for training.

![final layout of release 1.2, run 14: macros outlined in blue, the keep-out in red, cells in tan, spare cells in green, signal wiring by layer, supply layers left out](runs/layout.png)

The picture is release 1.2's final layout from run 14, drawn by flow/image.py with the supply grid left out and each
spare cell enlarged to show it. The specification is
doc/plan.rst, the ports and registers doc/interface.rst, the review table doc/design_review.rst, the integration
notes doc/integration.rst and the scan chains doc/scan_chains.rst.

## Status

**Release 1.2**, built from commit 11b574b, adds spare cells to release 1.1 as one ECO on its routed database, so
that a fix found after the base layers are fixed can be made in metal and vias alone. Release 1.0's and release
1.1's sources, patches and stages are unchanged, so make still rebuilds both databases. The new stages in eco/spare/
work on release 1.1's final database in build/eco, and release 1.2 is signed off by its own configuration,
signoff/bpu_spare.toml, with the same locked limits and a [frozen] table against release 1.1's final database.

- Spares. 45 groups, each of one INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1,
  XOR2x2 and XNOR2x2 (LVT) with a TIELOx1 and a TIEHIx1: 540 spares and 90 ties, 630 cells, one spare per hundred
  logic cells. Their inputs alternate between the two ties of their group and their outputs are open; they are
  fixed in place and `dont_touch`. No spare flip-flops were added, and none was tried.
  A spare flop needs its clock pin on the built tree, which release 1.2's stages leave as it is, and a `dont_touch`
  one stops the tree builder; sign-off itself needs no entry for a spare flop left off the chains. A metal-only fix
  that needs new state therefore cannot be made, and that stays open. The group
  centres cover the logic at 20 um and go to the least wired place nearby (eco/spare/groups.py), and each cell
  takes free sites where no existing M2 or M3 wire blocks the access to its wired pins (eco/spare/insert.tcl). The
  derivation is in the specification's Floorplan section, the use in the integration notes' Spare cells section,
  and doc/spare_groups.txt lists the groups. `make spares` reports the farthest logic cell from a spare of each type:
  21.7 um at most (BUFx2), within 25 um, and fails with a group deleted (`make spares-bad`).
- Routing. Release 1.1's route stage (eco/route.tcl, unchanged) routed the 90 tie nets and only those, holding every
  other wire: one attempt, 0 router and 0 checker markers on them, 0 held wires changed, 0 open pins, 7.8 minutes of
  routing and 10.6 minutes for the stage in run 14. An earlier placement that ignored the existing M2 and M3 wires over the
  spares' pins left markers against held nets, and the stage then released those nets, a clock net among them;
  runs/14-release-1-2.rst has the trials.
- S-3 test. The bench's `bist_twice` run now writes BIST starts in each `hclk` cycle around done, from one cycle
  after done is set to five cycles after the read that saw it (eco/spare/bist_start_during_ack.patch). It passes on
  release 1.1's RTL, so no release 1.3 was needed, and it fails on release 1.1's slave with the S-3 hold taken out
  (sign-off `faults`, start_during_acknowledge_not_held). Only the bench changed; the RTL and constraints are release
  1.1's, and equiv compares the final netlist with release 1.1's synthesis.

Sign-off's [frozen] check against release 1.1's final database counted 630 cells added, 0 removed, 0 resized,
0 moved and 90 nets rerouted, with ports, pins, pin order, outline, clock tree and placement unchanged. Against
release 1.1 (run 13), placed cells went from 54,323 to 54,953, cell area from 6,852.5 to 6,914.8 um2 (+0.9%),
leakage at TT from 2.9115 to 2.9124 mW and total power from 120.945 to 120.947 mW. Worst setup moved from +14.9
to +14.8 ps at SS and worst hold from +6.3 to +7.5 ps at FF, with the new extraction.

The closing run, run 14 (runs/14-release-1-2.rst), started `make flow eco-src eco-flow` in a clean clone of d72e675
with an empty build folder. Its first pass stopped after 91 minutes in release 1.0's ECO stage, killed by the kernel
when routing trials on the same machine ran it out of memory; the same command, run again in the same build, kept
every stage before it and finished release 1.0 and release 1.1 in 91 minutes more. Both final databases are byte for
byte those of run 13. `make signoff` then carried on in that build at 11b574b: it built release 1.2 (spare stages
13.4 minutes with the stream, the route stage 10.6 minutes of it), its views, and gave SIGNOFF PASS in func, bist,
shift and capture at SS and FF with every own check passed, the spare check, the scan capture and the view check
with its keep-out hole included, and IR within 21 mV at TT, SS and FF (VDD 18.7, 20.7 and 17.2 mV, VSS 11.2, 12.4
and 10.3 mV). Its `record` item passed against the figures that `signoff run --record` had written on the
development build, whose release 1.2 database is the same file. `signoff run signoff/bpu_spare.toml --release` on
the same build passed with nothing open. signoff/pending lists nothing of release 1.2; its two rows belong to
release 1.3 (below).

Release 1.1 (below) is rebuilt and signed off in this tree by `make signoff RELEASE=1.1`, which stops after release
1.1's ECO and signs off signoff/bpu_eco.toml with its own checks and IR drop (not run in run 14, whose release 1.1
database is run 13's file). Release 1.0 is rebuilt as described under release 1.1.

### Release 1.3, 900 MHz grade

Release 1.3 is to close the core clock at 900 MHz (1,111 ps; `hclk` stays at 400 MHz) by ECO on release 1.2's
routed database. It is **not built and not signed off**. `make signoff` still builds and signs off release 1.2.
What exists, with runs/15-release-1-3-start.rst:

- Constraints: eco/fast/core_900mhz.patch on release 1.2's patched copy (`make fast-src`). Core period 1,111 ps,
  test pins 333 ps, crossings bounded by 1,111 ps, port budgets unchanged. `scan_in[2]`, whose chain starts on
  `hclk` flops, is timed on `hclk`, since at 1,111 and 2,500 ps a `clk` edge falls 1 ps before an `hclk` edge.
- Measurement (`make fast-measure`, run 15): release 1.2 at 1,111 ps reads -124.2 ps of setup at SS internally
  (2,011 failing endpoints, TNS -125,225.9 ps), -121.6 ps into the macros, -76.5 ps on the next-block loop,
  -106.5 ps from the south-edge inputs and -56.1 ps from the east-edge inputs. FF meets setup, and hold is as in
  release 1.2. The worst paths are 75 to 95% cell delay, nearly all of it in LVT cells.
- eco/fast/vt.tcl (`make fast-vt`): the threshold-voltage stage, LVT to SLVT by slack with swaps on hold paths
  under +7 ps taken back. On release 1.2's database it swapped 4,491 cells (8 taken back for hold). Timed on its own
  extraction at SS in func, the next-block loop then meets 1,111 ps (+35.0 ps), the macro inputs miss by 0.7 ps, the
  internal paths by 73.5 ps (136 endpoints) and the south-edge inputs by 87.1 ps (`rst_n` into the BIST run gate).
  Those last paths have almost no LVT cell left; they need sizing and buffering with a routed ECO, or useful skew,
  which were not tried. The stage's database is not routed further, so this is one attempt of the three.
- Sign-off configuration signoff/bpu_fast.toml (with bpu_fast_ir.toml and eco/fast/design.json) and its [frozen]
  table against release 1.2's final database. Its power item cannot pass, because the locked bench runs `hclk` at
  half the core period (2.222 ns against the 2.5 ns signed off), and its IR item then does not run. Both are listed
  in signoff/pending. The power item computed 129.1 mW at TT on release 1.2's database at 1,111 ps.

Not run for release 1.3: sizing and buffering, the hold fix that `scan_in[2]` needs at its new reference (-5.6 ps
at SS), static IR drop at 900 MHz by any means, a grid stage, the final stage, views, own checks, sign-off, and the
bench at 1,111 ps. The 2.25 to 1 clock ratio is never simulated.

### Release 1.1

**Release 1.1**, built from commit 82cd84c, is an ECO on release 1.0's routed database. Release 1.0's RTL,
constraints, bench and flow scripts are unchanged, so `make flow` still rebuilds release 1.0's database. The ECO's
changes to RTL, constraints and bench are patches in eco/, which `make eco-src` applies to a copy in build/eco/src,
and its stages (eco/netlist.tcl, eco/repair.tcl, eco/route.tcl, eco/final.tcl) work on that database. The ECO is
signed off by its own configuration, signoff/bpu_eco.toml, with the same locked limits and a [frozen] table against
release 1.0's final database.

The closing run, run 13 (runs/13-release-1-1.rst), started `make flow` in a clean clone with an empty build folder
at 2f462fa, whose release 1.0 stages are those of every later commit, and rebuilt release 1.0's database in 3 h 45
min with run 12's figures wherever they were compared (global-route WNS, the ECO's 29 buffers and 848 router
markers, no SLVT swap). `make signoff` then carried on in the same build at 074734f: it kept every release 1.0 stage
and ran the ECO (9.4 minutes from the patched synthesis to the stream), the ECO's views, the sign-off command, the
own checks and the IR drop at SS and FF. That first pass failed only on `record`, because runs/signoff.csv held no
figures of the new configuration, and on the own checks, whose database path was empty (fixed in a58d925, with the
floorplan check's synthesized database in d819414). `signoff run signoff/bpu_eco.toml --record` on the same build
gave SIGNOFF PASS and wrote runs/signoff.csv. A second `make signoff` at 82cd84c, with nothing left to rebuild but
the views, gave SIGNOFF PASS in func, bist, shift and capture at SS and FF, and every own check passed on the ECO's
database, the scan capture and the view check with its keep-out hole included. `signoff run signoff/bpu_eco.toml
--release` on the same build passed with nothing open. signoff/pending lists nothing of release 1.2; its two rows belong to
release 1.3 (below).

Changes since release 1.0:

- RTL. The core-reset synchronizer in the AHB slave now resets to "core in reset" (eco/core_reset_sync.patch).
  Release 1.0's slave, released from `hresetn` while the core was still in reset, answered a BIST start with OKAY
  and then dropped it, so done never rose. The bench's reset test (eco/bench_reset_order.patch) starts BIST in
  every `hclk` cycle after `hresetn` and expects an ERROR or a completed run. It fails on release 1.0's slave
  (sign-off's `faults` item) and passes on the patched RTL. The patched RTL is synthesized again, and the two
  changed register cones are copied into the database (eco/cones.py, eco/netlist.tcl). Sign-off's equiv compares
  the final netlist with that synthesis. The same patch changes one check of the bench's `fabric_reset` task: a
  write to `CTRL` or `BIST_CTRL` in the first `hclk` cycle after `hresetn` may now get an ERROR, as the register map
  says, and is then checked as not performed and written again.
- Capture. The capture protocol is in the specification's test section: `test_mode` high, `scan_en` low, the
  tester's 10 ns period, and one clock (`clk` or `hclk`) pulsing in a capture cycle, never both. The SDC has a
  capture mode. The `clk` and `hclk` crossings keep the max-delay bound of the other modes and have no hold
  relation in capture, because no edge of the launching clock falls at the capture edge. `make scan-capture` loads
  every chain, captures on one clock and unloads, on the netlist written from the final database.
- BIST select. The bist mode no longer holds `u_bist.bist_busy` by case analysis, so the select's own paths to
  every macro input mux and to the core reset are timed at sign-off.
- Views. The LEF leaves M1 to M5 open over the keep-out and carries an `OVERLAP` outline, so the supply-droop
  detector can be placed there. The port reference is taken from the clock pin's edge. The scan-chain description
  counts scan flops per chain, lists the lockup latch in a column of its own and gives each chain's inversion.
- ECO routing. eco/route.tcl routes only the nets that the ECO changed and holds every other wire, checked against
  release 1.0. In run 13 it routed the 8 nets of the reset fix in 52 seconds (89 seconds for the stage), with no
  router or checker marker on them and no other wire changed. Release 1.0's own ECO stage still routes the whole
  block, 112.4 minutes in run 13. Its seven router shorts are not in the layout (runs/13-release-1-1.rst).
- IR. The specification now reads the 3% against the nominal 0.7 V (21 mV per rail at every corner), as the plan
  does. Run 13 read VDD and VSS at 18.7 and 11.2 mV at TT (sign-off), 20.7 and 12.4 mV at SS and 17.2
  and 10.3 mV at FF, all within 21 mV, so the grid was left as it is. The run at SS also judges 3% of its own
  0.63 V and marks VDD over that (3.29%); the specification's limit is the nominal one.

Sign-off's [frozen] check against release 1.0's final database counted 3 cells added, 2 removed, 0 resized,
0 moved and 10 nets rerouted, with ports, pins, pin order, outline, clock tree and placement unchanged. The repair
stage measured every sign-off mode at SS and FF on the ECO's netlist and found nothing to repair (worst hold
+7.51 ps at FF, setup +14.90 ps at SS).

Release 1.0 itself (commit 7a646be, database from 2bb9a7b) is rebuilt and signed off by `git checkout 0c2b13e`
followed by `make signoff`. In this tree, `make flow` rebuilds the same database and `signoff run
signoff/bpu.toml --out build/signoff/bpu` signs it off.

Not run, or open as a weakness:

- No metal-only change has been made on the spares yet, so the mapping of a fix onto them (integration notes,
  Spare cells) is a procedure, not a tried flow.
- The S-3 test reaches the held start only through starts written one and two cycles after done is set, timed from
  an earlier run of the same length. In simulation the synchronizers take their shorter latency, so a start written
  after the read that saw done is never held there. The test uses one clock phase and one seed.
- The spare groups in the crowded centre and near the keep-out spread up to 9.9 um from their centres, because
  their cells were placed only where no existing wire blocks the pins. Their distance figures count from cell
  centres.
- eco/route.tcl is release 1.1's stage and stays as it is. Its report names its reference database release 1.0; for
  release 1.2 the reference is release 1.1's final database.
- After 11b574b, 03036df made eco/spare/insert.tcl read each net's wires once (byte-identical insert.odb on run
  14's database, in half the time) and 970ee3d folded the two patched-copy recipes into one macro (identical
  copies). Run 15 rebuilt releases 1.0 to 1.2 from a clean checkout of 548cf0f (2 h 58 min): every final
  database, release 1.2's included, is byte for byte run 14's. `make signoff` was not run on that build.
- The supply-droop detector can be placed in the keep-out and joined to the M6 straps there, but the abstract gives
  its signals no way out of the keep-out: M1 to M5 are obstructed around it, M6 and above over it, and the block
  has no ports for the detector. A route for those signals has to be agreed before the chip's floorplan is closed
  (*Mercedario-BPU integration notes*, section Supply-droop detector). The parent's technology must also define the
  `OVERLAP` layer, which the kit's technology LEF leaves out.
- Release 1.0's own ECO stage, which `make flow` keeps as it was, still routes the whole block (112.4 minutes in run
  13) and leaves 848 markers in its router's report. The seven shorts among them are not in the layout (run 13); the
  841 metal spacings were not looked up one by one, and sign-off's routing check passes the layout.
- No ATPG patterns. `make scan-capture` checks 64 random patterns, 32 on each clock. In capture the macros are not
  controlled by scan, so their read data is unknown: the four-state run counted 21,513 X bits in the 32 `clk`
  captures, all from macro read data. The four-state stage was seen to fail only on a hand-edited input, not by a
  bad case in the Makefile.
- The run with the power corner at SS judges 3% of its own 0.63 V and marks `VDD` over it (3.29%). The
  specification reads 3% of the nominal 0.7 V at every corner, where 20.7 mV is within.
- Two mutants survive, as in earlier runs: a stuck compare in bpu_tat.v:81 (the source-bank match of a two-ahead
  way) and a stuck read enable in bpu_rf_64x64.v:17.
- CI (`bash .ci/run` with an empty HOME) passed in a fresh clone on e1c8bb8 (8 min 49 s), on 8789d0d (9 min 18 s)
  and on bed1fb6 (10 min 34 s), after the Makefile and insert-stage rewrites, with release 1.2's sign-off
  configuration and the S-3 test. Release 1.0's and release 1.1's own sign-off configurations were not run again on
  run 14's build; their databases are byte for byte the ones that runs 12 and 13 signed off.

The figures of timing and power rest on the SRAM macros' typical-only views and are estimates.

Every target in the table is closed (met in run 14). What stays open is the list above, none of it a target of the
specification.

| Target (specification) | Limit | Measured | Source (run, commit) | State |
| --- | --- | --- | --- | --- |
| Setup at SS 0.63 V 100 C with OCV, every mode | slack at least 0 | +14.8 ps (func and bist), shift and capture +933.0 ps | run 14 (11b574b), sign-off | met |
| Hold at SS and FF, every mode | slack at least 0, internal at least +5 ps | +7.5 ps (FF, an input path), internal +7.5 ps in every mode, capture included | run 14 (11b574b), sign-off; internal hold from make integration-figures (run 14, ae4fdbe) | met |
| BIST select's own paths (bist) | slack at least 0 | setup +500.2 ps (SS), hold +16.1 ps (FF) | run 14 (ae4fdbe), make integration-figures | met |
| Slew, capacitance and fanout | the Liberty limits | every pin within its limit | run 14 (11b574b), sign-off | met |
| Clock slew at register pins | 60 ps at TT | 48.6 ps | run 14 (11b574b), sign-off | met |
| Next-block loop in one cycle | one cycle at 800 MHz | +62.5 ps at SS, 21 cells, 535.5 um of wire, BTB bank 3 through the selection to bank 0's address | run 14 (11b574b), make loop-report | met |
| Redirect to fetch request | at most 5 cycles | 4 cycles (`FIGURE redirect_cycles 4`) | bench, +test=redirect, run 14 (11b574b) | met |
| Blocks enqueued per cycle, taken-branch-dense code | at least 1.7 | 1.923 (`FIGURE blocks_per_cycle 1.923`) | bench, +test=workload, run 14 (11b574b) | met |
| BIST of all 22 macros | under 30,000 cycles | 5,123 cycles (`FIGURE bist_cycles 5123`) | bench, +test=bist, run 14 (11b574b) | met |
| Twelve scan chains within 2% | 2% | 530 to 531 flops, 0.19% | run 14 (11b574b), make scan-chains | met |
| SLVT share | at most 35% of cells | 0.5% (286 cells, spares counted) | run 14 (11b574b), make vt-share | met |
| Static IR drop per rail | 3% of 0.7 V, 21 mV | VDD 18.7 mV at TT, 20.7 mV at SS, 17.2 mV at FF; VSS 11.2, 12.4 and 10.3 mV | run 14 (11b574b), sign-off ir (TT) and make ir-corners | met |
| DRC and LVS | no error beyond a stock block's | no deck marker outside the stock rules, LVS clean | run 14 (11b574b), sign-off | met |
| Outline | twice as wide as tall, 53% start | die 254.88 x 129.6 um, core 250.56 x 125.28 um, 52.6% | run 14 (11b574b), make check-floorplan-routed | met |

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
| `make ci` | `signoff` lock, design, bench, coverage, mutants and faults on release 1.2's patched sources; release 1.0's flow through global placement with its gate; `signoff --early` on the placed database; the floorplan, scan and reset checks and their bad-input runs |
| `make flow` | synthesis, floorplan, grid, taps, scan, placement, chains, repair, clock tree, routing, the ECO stage (slew and hold repair with routing on the routed database), SLVT swaps, GDS and pictures in build/flow |
| `make own-checks` | the project's own checks on release 1.0's final database: scan shift, four-state reset, SLVT share, chains, routed floorplan, hand-off views, next-block loop; `make own-checks-bad` runs each on its bad input |
| `make signoff` | release 1.0's flow from a clean checkout to GDS, the ECOs of releases 1.1 and 1.2 on it, release 1.2's views, `signoff run signoff/bpu_spare.toml`, the own checks on release 1.2's database and the IR drop at SS and FF; `make signoff RELEASE=1.1` does the same for release 1.1 with signoff/bpu_eco.toml |
| `make eco-src`, `make eco-flow` | release 1.1: the patched copy of RTL, bench and constraints in build/eco/src, and the ECO stages (synthesis of the patched RTL, netlist, repair, route, final, GDS) in build/eco |
| `make spare-src`, `make spare-flow` | release 1.2: release 1.1's patched copy with the bench patch of eco/spare/ in build/spare/src, and the spare stages (insert, route, final, GDS) in build/spare |
| `make release-views`, `make release-checks`, `make release-checks-bad` | the views of the release's database in its folder's views/, and the own checks on that database, the scan capture and (release 1.2) the spare check included, each also on its bad input; `RELEASE=1.1` selects release 1.1 |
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
| constraints/ | the SDC of the modes func, bist and shift (release 1.0) |
| eco/ | release 1.1: the patches to RTL, bench and constraints, which add the capture mode, and the ECO stages |
| eco/spare/ | release 1.2: the spare stages, the group-centre script, the bench patch and the design description |
| flow/ | synthesis settings and the Tcl stages of the flow |
| scripts/ | the project's own checks, the scan-chain document generator and the wire-estimate correlation |
| tests/cases/ | bad inputs that each own check must reject |
| signoff/ | the sign-off configurations (bpu.toml for release 1.0, bpu_eco.toml and bpu_spare.toml for releases 1.1 and 1.2, whose _ir variants set the power corner of the IR drop to SS or FF), the locked limits and the pending list |
| runs/ | the table of runs, the run records, report excerpts and the layout picture |
| doc/ | specification, interface, review table, integration notes, scan chains |
