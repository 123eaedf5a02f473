Runs
====

Every run that decided something, in order. WNS and TNS are setup at SS 0.63 V 100 C in func, hold is the worst of
SS and FF. Figures that rest on the SRAM macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC markers
     - Area
   * - 01-first-placement
     - c96283a
     - detailed placement, ideal clocks
     - -119.4
     - -5,755
     - not timed
     - not run
     - not run
     - 16,594 um2 cells and macros (55%)
   * - 01, second placement
     - 7829eec
     - detailed placement, ideal clocks
     - -91.1
     - -827
     - not timed
     - not run
     - not run
     - 16,594 um2 (55%)
   * - 02-ftq-read-address
     - 9e297c1
     - detailed placement, ideal clocks
     - 0
     - 0
     - not timed
     - not run
     - not run
     - 17,280 um2 (55%)
   * - 03-first-signoff
     - 9e297c1
     - routed, GDS, full sign-off
     - +11.8
     - 0
     - -5.8
     - 0
     - 1 router, 74,377 deck
     - 6,926 um2 cells, 10,959 um2 macros, core 31,390 um2
   * - 04-hold-eco-attempt
     - be5e8fa
     - ECO stopped in detailed routing
     - not timed
     - not timed
     - not timed
     - not run
     - 768,432 at 30% of the first pass
     - as run 03

   * - 05-clean-rebuild
     - dbaba31
     - routed, GDS, full sign-off, from a clean checkout
     - -0.33
     - -0.33
     - +3.1
     - 0
     - 0 router, 0 deck
     - 6,944 um2 cells, 10,959 um2 macros, core 31,390 um2
   * - 06-vt-stage
     - db09fd3
     - routed, GDS, full sign-off, SIGNOFF OPEN (slew 0.04 ps over on one pin)
     - +13.3
     - 0
     - +3.1
     - 0
     - 0 router, 0 deck
     - as run 05, 394 cells SLVT
   * - 06, first rebuild (stopped)
     - a9bf319
     - sign-off slack read, clock buffers swapped to SLVT
     - not read
     - not read
     - -8.1
     - 0
     - not read
     - as run 05
   * - 06, ECO with routing (stopped)
     - not committed
     - detailed routing of the ECO, 20% of its second pass
     - not timed
     - not timed
     - not timed
     - 0
     - 931 after the first pass
     - not kept
   * - 07-slew-margin
     - 064d8b8 (not merged)
     - routed, GDS, sign-off; slew at SS 7.3 ps over on six pins
     - +12.3
     - 0
     - +3.7
     - 0
     - 0 router
     - not kept
   * - 08-slew-limits, trial
     - 2be57c9
     - global route, flow-mode slew 255 ps and fanout 32
     - -8.9 (flow mode, estimate)
     - -8.9
     - -5.4 (estimate)
     - 0
     - not routed
     - 17,988 um2 cells and macros (57%)
   * - 09-eco-stage, attempts 2 to 4
     - 2be57c9 and working copies
     - ECO routing on run 06's database, each attempt stopped
     - not timed
     - not timed
     - +7.0 after repair (flow mode, before routing)
     - 0
     - 931 after the first pass (attempt 3)
     - not kept
   * - 10-closing-run
     - 7905a44
     - routed, ECO, GDS, views, full sign-off and own checks from a clean checkout; SIGNOFF FAIL on one clock pin
       (65.1 ps at TT) and on the stale slew rows, then SIGNOFF OPEN with the pending list of eb1c240
     - +10.2
     - 0
     - +4.6
     - 0
     - 0 router, 0 deck (ECO: 1 router marker that sign-off does not see)
     - 6,869 um2 cells, 10,959 um2 macros, core 31,390 um2
   * - 11-vt-hold-guard
     - ce91d47
     - run 10 carried on from the vt stage; SIGNOFF OPEN (one clock pin at TT)
     - +10.2
     - 0
     - +6.9
     - 0
     - 0 router, 0 deck
     - as run 10, 391 cells SLVT
   * - 12-closing-run
     - 83abc19, ECO and later at 2bb9a7b
     - clean checkout to GDS, ECO, views, full sign-off and own checks; SIGNOFF PASS; --release passed
     - +14.9
     - 0
     - +6.3
     - 0
     - 0 router, 0 deck (ECO: 848 router markers that sign-off does not see)
     - 6,852 um2 cells, 10,959 um2 macros, core 31,390 um2
   * - 13-release-1-1
     - 2f462fa (release 1.0 stages), ECO and later at 074734f to 82cd84c
     - clean checkout to release 1.0's GDS, then the ECO of release 1.1, its views, sign-off, own checks and IR at
       three corners; SIGNOFF PASS in four modes after --record; --release passed
     - +14.9
     - 0
     - +6.3
     - 0
     - 0 router, 0 deck (release 1.0's ECO: the same 848 router markers, none of its seven shorts in the layout)
     - 6,852.5 um2 cells, 10,959 um2 macros, core 31,390 um2
   * - 14-release-1-2
     - d72e675 (releases 1.0 and 1.1), spare stages and later at 11b574b
     - clean checkout to release 1.1's GDS, then release 1.2's spares and tie routing, its views, sign-off, own
       checks and IR at three corners; SIGNOFF PASS in four modes; --release passed
     - +14.8
     - 0
     - +7.5
     - 0
     - 0 router and 0 checker markers on the 90 tie nets, 0 deck
     - 6,914.8 um2 cells (630 spare and tie cells added), 10,959 um2 macros, core 31,390 um2
   * - 15-release-1-3-start
     - 548cf0f (releases 1.0 to 1.2), release 1.3's first stages after it
     - clean checkout to release 1.2's GDS (byte for byte run 14's); release 1.2 timed at 1,111 ps; release 1.3's
       threshold-voltage stage (1,111 ps; not routed, not signed off)
     - -124.2 at 1,111 ps before, -87.0 after 4,491 SLVT swaps (the stage's own extraction, flow mode)
     - -125,225.9 at 1,111 ps before
     - +7.5 (FF, release 1.2)
     - 0
     - not run
     - release 1.2's; the swaps keep every footprint
   * - 16-release-2-0
     - dec4599 (flow), ab133d9 and 58773b2 (spare stages, sign-off)
     - clean checkout to release 2.0's GDS: the flow from mended RTL and the spare stages, views, sign-off, own
       checks and IR at three corners; SIGNOFF PASS in four modes
     - +12.5
     - 0
     - +6.5
     - 0
     - 0 after detailed route, 838 in the ECO stage's router report, 0 checker markers on the spare stage's 95 nets,
       0 deck
     - 7,209.3 um2 cells (658 spare and tie cells), 10,959 um2 macros, core 31,390 um2
   * - 17-release-2-1
     - cc967d9 (flow), dc4446e (spare stages, sign-off)
     - clean checkout to release 2.1's GDS: the flow with the checked two-ahead write and the spare stages, views,
       sign-off, own checks and IR at three corners; SIGNOFF FAIL on one routing violation (listed)
     - +9.5
     - 0
     - +4.3
     - 0
     - 1 after detailed route, 881 in the ECO stage's router report, 5 checker markers on one tie net (listed), 1
       sign-off routing violation
     - 7,474.0 um2 cells (700 spare and tie cells), 10,959 um2 macros, core 31,390 um2
   * - 18-release-2-2
     - 4eeeb93 (flow)
     - release 2.2's flow at 12 threads, stopped at 22:18 in the ECO stage's routing when the RTL changed (de1318e);
       no spare stages, sign-off or own checks
     - -1.20 after global route (flow mode)
     - -6.35 after global route (flow mode)
     - +3.88 before the ECO stage's hold repair
     - 0
     - 0 after detailed route (72.9 minutes)
     - 17,095 um2 in synthesis (52,789 cells and the 22 macros)
   * - 19 (in 18-release-2-2.rst)
     - de1318e (flow), 77ec795 (sign-off)
     - release 2.2's flow at 12 threads in a clean clone, spare stages; ``make signoff`` at e452224 SIGNOFF FAIL
       (gatesim, +test=callsites with random power-up contents), at 77ec795 SIGNOFF PASS
     - +12.9
     - 0
     - +2.4
     - 0
     - 0 after detailed route (64.6 minutes), 1,647 in the ECO stage's router report, 0 checker markers on the tie
       nets, 0 sign-off routing and drc violations
     - 7,910.0 um2 cells (728 spare and tie cells), 10,959 um2 macros, core 31,390 um2
   * - 20 (in 18-release-2-2.rst)
     - de1318e (flow), 11c3418 (sign-off)
     - run 19's flow again at 12 threads in a clean clone, spare stages; ``make signoff`` at 11c3418 (the bench's
       deep-call phase) SIGNOFF PASS with signoff.csv unchanged
     - +12.9
     - 0
     - +2.4
     - 0
     - 0 after detailed route, 0 sign-off routing and drc violations
     - 7,910.0 um2 cells, as run 19

The layout picture is run 19's (layout.png, release 2.2's final database drawn by flow/image.py without the supply
layers, spare cells in green), and so is the placement picture (placed.png, the flow's detailed placement).
signoff.csv holds run 19's figures of release 2.2 (bpu), written by ``make signoff SIGNOFF_ARGS=--record`` on the
clean build, run 13's of release 1.1 (bpu_eco) and run 14's of release 1.2 (bpu_spare).
