Run 10: rebuild from a clean checkout with the flow-mode limits and the ECO stage
================================================================================

The block was rebuilt with ``make signoff`` in a fresh clone with an empty build folder, 8 threads, from synthesis
to GDS, views, the sign-off command and the own checks. The clone was made at commit 64114c7 and fast-forwarded to
7905a44 while detailed routing ran. The two commits differ in flow/eco.tcl (every net keeps its guides, at most six
passes, runs/09) and in documents and run records, which no stage had read by then, so the run is the flow of
7905a44. Make computes every stage's key before it runs the stages, so the ECO stage's key holds 64114c7's
flow/eco.tcl, while the stage itself ran 7905a44's file (its log shows 518,177 guides and six passes). ``make signoff`` took 3 h 20 min (``/usr/bin/time``): detailed routing 81.6 min, the ECO stage 63.9 min and
the sign-off command 16 min.

Flow
----

Synthesis to global route gave the same figures as run 08's trial, to the picosecond. Detailed routing ended with
no marker after seven passes. After routing, the extracted layout had no pin over the ECO's 304 ps, so slew needed
no repair, and hold was -1.23 ps in flow mode::

   [INFO RSZ-0046] Found 14 endpoints with hold violations.
       final |       0 |      14 |            0 |    +0.0% |   7.007 |   0.000 | u_update.upd_btb_wdata[41]$_DFF_P_/SI
   eco: 14 cells new, resized or moved, 28 nets to route
   eco: detailed route 61.2 min

The router read 518,177 guides, found 868 markers after its first pass (313 metal spacing on M1, 533 on M2), 847
after the second and third, 5 after the fourth and 1 after the fifth and sixth, a spacing between ``VSS`` and the
clock net ``clknet_0_u_ras.row[53].even_clock`` on M2. Sign-off's routing check passed the result, and it also
passed route.odb before the ECO (``signoff run --only routing`` on it), which confirms that the 868 markers of a new
routing session are not seen by sign-off's checker. The vt stage then swapped 62 cells to SLVT for setup, which
took flow-mode hold from +6.93 to +4.62 ps.

Sign-off
--------

::

   FAIL  electrical   19 of 22 items passed, 317 s
           fail pending/slew/func/FF: nothing fails under the pending row bpu:electrical:slew/func/FF: remove the row
   FAIL  clocks       21 of 24 items passed, 740 s
           fail slew/func/TT: 65.126 ps (at most 60), u_bist.btb_check[5].u_compare.fail$_SDFFE_PP0P_/CLK; 1 of 6363 pins over
   PASS  routing      5 of 5 items passed, 824 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL bpu (not signed off): 26 passed; failed: clocks, electrical

Every slew, capacitance and fanout item passed, in every mode and corner, so the class that runs 06 and 07 missed
is closed, and the pending rows for it failed as stale. The clock slew miss is new. The register
``u_bist.btb_check[5].u_compare.fail`` hangs directly on the trunk net ``clknet_5_10_0_clk_regs`` (BUFx12 at
(52.6, 59.1) um), 37 um from its driver, and the same net feeds six of the macro clock buffers that flow/cts.tcl
adds, up to 68 um away. Timed at TT on run 10's database with sign-off's SPEF, the pin reads 65.1 ps, 63.5 ps with
the driver in SLVT and 61.9 ps with a BUFx16f driver, so the register must move to a leaf net, such as that of
``clkbuf_leaf_32_clk_regs`` 2 um away. That is an ECO with routing (about an hour here) followed by sign-off, and it
was not run. The pending rows now hold this item, and ``signoff run signoff/bpu.toml --record`` on the same build, at commit
eb1c240 with the new rows, ended in::

   SIGNOFF OPEN bpu (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote runs/signoff.csv with run 10's figures (setup +10.2 ps, hold +4.6 ps, 6,869 um2 of cells, 433,823 um of
wire, 120.97 mW).

.. list-table:: Run 06 and run 10
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 10
   * - Setup, worst (SS)
     - +13.3 ps
     - +10.2 ps
   * - Hold, worst (FF)
     - +3.1 ps
     - +4.6 ps
   * - Hold on internal paths, FF, func / bist / shift
     - +3.1 / +3.1 / +3.1 ps
     - +4.6 / +6.9 / +6.9 ps
   * - Slew, worst load pin
     - 320.04 ps at FF (limit 320)
     - within the limit
   * - Clock slew at register pins, TT
     - within 60 ps
     - 65.1 ps on one pin
   * - Cell area (sign-off)
     - 6,944 um2
     - 6,869 um2
   * - Wire length
     - 433,951 um
     - 433,820 um
   * - SLVT cells
     - 394 (0.7%)
     - 395 (0.7%)
   * - Static IR, VDD at TT
     - 2.67%
     - 2.67%
   * - Next-block loop, own path at SS
     - +60.3 ps (make loop-report on run 06's database)
     - +59.4 ps, 24 cells, 534.8 um of wire

The +5 ps hold margin on internal paths is met at SS (+17.4 ps) and at FF in bist and shift, and missed by 0.4 ps
in func at FF on one path into the address pin of a tagged-table macro, whose view is typical only. The vt stage's
SLVT swaps took that margin: the stage does not yet check hold on the paths through a swapped cell.

The next-block loop (``make loop-report``) has its own worst path from BTB bank 0's read data through the
selection to bank 1's address pin, +59.4 ps at SS in func, 24 cells and 534.8 um of wire. Its halves are +34.9 ps
from the address register ``u_nba.p1_pc[40]`` to bank 0's address pin (25 cells, 693.4 um) and +76.9 ps from bank
0's read data to that register (22 cells, 381.1 um). The bank takes 239.8 ps from clock to read data.

Own checks and views
--------------------

Every own check passed on the final database: scan shift (every chain after its length, no macro write enable in
shift), four-state reset (no control output unknown), SLVT share 0.7%, chains 530 to 531 elements, the routed
floorplan, the views (LEF, both timing models, netlist, SDC views and GDS against the block) and the loop report.
CI (``.ci/run`` with an empty HOME in a fresh clone of 4e40340) passed in 926 s.

Not done
--------

The clock slew fix was not run. ``--release`` was not run, since the block is not signed off. The IR drop at SS
was not repeated on this database (run 06 gave 3.29% on VDD).
