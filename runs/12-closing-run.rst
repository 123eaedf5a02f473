Run 12: the closing run and release 1.0
=======================================

Runs 10 and 11 ended one register clock pin short of sign-off. ``u_bist.btb_check[5].u_compare.fail`` read 65.1 ps
of clock slew at TT against 60 ps, because it hung on the trunk net ``clknet_5_10_0_clk_regs``, to which the cts
stage also hangs six of the macro clock buffers, up to 68 um away. The cts stage now moves every register or latch
on a net that feeds a macro buffer to the nearest leaf buffer of that net that clocks registers (commit 83abc19).
Clock gates and the tree builder's dummy loads stay. In this run it moved exactly that register::

   cts: u_bist.btb_check\[5\].u_compare.fail$_SDFFE_PP0P_/CLK moved from clknet_5_10_0_clk_regs to clknet_leaf_32_clk_regs, 2.5 um from its buffer
   cts: 1 registers moved off nets that feed macro buffers

A first start at be2f191 also moved five dummy loads (``clkload*``), since its test took every cell that was
neither a buffer nor a clock gate. It was stopped in the cts stage, ten minutes in.

Start and ECO
-------------

``make signoff`` started at 08:24 in a fresh clone of 83abc19 with an empty build folder, 8 threads. Synthesis to
global route took 15 minutes, with no overflow and flow-mode WNS -8.88 ps at the end of the global-route stage (run
08's trial: -8.91 ps). Detailed routing took 95.1 minutes and ended with no marker, on a machine that was slower
than run 10's (81.6 minutes for the same stage).

The ECO stage found hold at -4.82 ps in flow mode after extraction (run 10: -1.23 ps) and inserted 29 hold buffers
on 58 nets. Its detailed route stopped in the third pass::

   [ERROR DRT-1231] Pin u_ras.entry\[1\].return_address\[40\]$_DFF_P_/SI does not have access point
   eco: DRT-1231

The Tcl error carries only the message number, so the stage's retry found no net to clear and started the same
route again. The run was stopped there, and flow/eco.tcl was changed (2bb9a7b): the router's output is captured
with ``utl::teeStringBegin``, the pins that DRT-1231 names are looked up in the database and their nets lose their
wires, and the ECO's new and resized cells are legalized with one site of padding on each side. The clone was
fast-forwarded to 2bb9a7b, which differs from 83abc19 only in flow/eco.tcl among the files a stage reads (and in
the Makefile target and script of ``make integration-figures`` and the plan's text), so make kept every stage up to
the routed database and started again at the ECO stage at 11:14.

The padding did not prevent the error. The same pin stopped the third pass again, its net ``net9848`` (not one of
the 58 touched nets) lost its wires, and the second attempt routed on::

   eco: u_ras.entry\[1\].return_address\[40\]$_DFF_P_/SI has no access point, net9848 loses its wires
   [INFO DRT-0199]   Number of violations = 1746.     (first pass of the second attempt)
   [INFO DRT-0199]   Number of violations = 853.      (fourth pass)
   [INFO DRT-0199]   Number of violations = 848.      (seventh pass)
   eco: detailed route 121.4 min

The router's 848 markers are 841 metal spacings on M1 and M2, most between a clock net and a supply rail, six
shorts and one cut short between new hold-buffer nets and their neighbours. Sign-off's routing check, LVS and the
deck DRC all passed the result, so these are markers of the router's own session, as were run 10's 868 after its
first ECO pass (runs/09, runs/10). That the shorts are not seen by LVS was not examined further. The ECO stage took
124.0 minutes. The vt stage found flow-mode setup met and swapped no cell to SLVT, with hold at +7.51 ps.

Sign-off
--------

The second start ran ``make signoff`` to the end in 2 h 32 min (``/usr/bin/time``), the sign-off command in 17
minutes. The two starts together took 5 h 21 min::

   PASS  lvs          7 of 7 items passed, 235 s
   PASS  slack        54 of 54 items passed, 417 s
   PASS  electrical   19 of 19 items passed, 416 s
   PASS  routing      5 of 5 items passed, 668 s
   PASS  clocks       24 of 24 items passed, 915 s
   PASS  drc          3 of 3 items passed, 921 s
   PASS  ir           2 of 2 items passed, 1016 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no ../shared/lock beside it, so ``lock`` was not applicable in that run. The worst register clock pin
now reads 48.2 ps at TT (``u_bist.u_march_rf.expect_even``), 0 of 6,363 pins over 60 ps. Every own check passed in
the same ``make signoff``: scan shift (every chain after its length, 831 cycles, no macro write enable in shift),
four-state reset, SLVT share, chains, routed floorplan, views and the loop report (+62.5 ps at SS in func, 21 cells,
535.5 um of wire, from BTB bank 3's read data to bank 0's address pin).

.. list-table:: Runs 10, 11 and 12
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
     - Run 12
   * - Verdict
     - FAIL, then OPEN on one clock pin
     - OPEN on one clock pin
     - PASS
   * - Setup, worst (SS)
     - +10.2 ps
     - +10.2 ps
     - +14.9 ps
   * - Hold, worst (FF)
     - +4.6 ps
     - +6.9 ps
     - +6.3 ps
   * - Clock slew at register pins, TT
     - 65.1 ps
     - 65.1 ps
     - 48.2 ps
   * - ECO
     - 14 hold buffers, 61.2 min of routing
     - run 10's
     - 29 hold buffers, 121.4 min of routing
   * - SLVT swaps in the vt stage
     - 62
     - 58
     - 0
   * - Cell area (sign-off)
     - 6,869 um2
     - 
     - 6,852 um2
   * - Wire length
     - 433,823 um
     - 
     - 433,826 um
   * - Static IR drop, VDD at TT
     - 2.67%
     - 
     - 2.67%
   * - Next-block loop at SS
     - +59.4 ps
     - +59.4 ps
     - +62.5 ps

Release
-------

On the same build, with ../shared linked beside the clone so that ``lock`` could compare, two sign-off runs went side
by side from 13:48 to 14:09, each on 6 cores::

   signoff run signoff/bpu.toml --record --out build/signoff/record -j 6
   SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/bpu.toml --release --out build/signoff/release -j 6
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--record`` run wrote runs/signoff.csv with run 12's figures. The ``--release`` run read the file before that
run had written it, so its record check compared run 12 with run 10's figures, within 2%. ``make views`` and every
own check had passed on the build inside ``make signoff``, and ``make integration-figures`` made the tables of the
integration notes from it.

Not run
-------

CI was not run on 2bb9a7b before the release. The IR drop with the power corner at SS was not repeated on this
database (run 06: 3.29%). The 848 router markers of the ECO, and why LVS does not see its six shorts, were not
examined in the layout. The ECO's DRT-1231 on ``u_ras.entry[1].return_address[40]/SI`` has no known cause (the
router's pin access found every pin with an access point in the same session).
