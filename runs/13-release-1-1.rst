Run 13: release 1.1, an ECO on release 1.0
==========================================

Release 1.1 mends release 1.0's hand-off by one ECO on its routed database: the core-reset synchronizer's reset
value, the capture mode, the BIST select's own paths, the views and the notes. This run rebuilt release 1.0 from a
clean checkout, applied the ECO and signed off the ECO's configuration, signoff/bpu_eco.toml.

Release 1.0 from a clean checkout
---------------------------------

``make flow`` started at 19:57 in a fresh clone of 2f462fa with an empty build folder, 8 threads. None of the
commits after release 1.0 changes a file that a release 1.0 stage reads, so this is release 1.0's flow. It repeated
run 12 step for step::

   wns max -8.88                                                    (end of global route, 20:13)
   [INFO DRT-0267] cpu time = 10:39:09, elapsed time = 01:28:26     (detailed route, no marker)
   eco: 29 cells new, resized or moved, 58 nets to route
   [ERROR DRT-1231] Pin u_ras.entry\[1\].return_address\[40\]$_DFF_P_/SI does not have access point
   eco: u_ras.entry\[1\].return_address\[40\]$_DFF_P_/SI has no access point, net9848 loses its wires

Detailed routing took 88.4 minutes here (run 12: 95.1). Release 1.0's ECO stage found flow-mode hold at -4.82 ps,
inserted the same 29 buffers on 58 nets, met DRT-1231 on the same pin, cleared that pin's net and routed the whole
block again, ending with the same 848 router markers (841 metal spacings, six shorts, one cut short) after 112.4
minutes of routing and 114.2 minutes in all. The vt stage swapped no cell. ``make flow`` ended at 23:42 after
3 h 44 min 42 s (``/usr/bin/time``, peak 26.8 GB).

Release 1.1 stages
------------------

The clone was fast-forwarded to 074734f, which adds the ECO's stages, patches and checks and changes no file that a
release 1.0 stage reads, and ``make signoff`` started there at 23:57 on the same build folder. Make kept every
release 1.0 stage (the flow step only ran the floorplan check again) and went on with the ECO.

.. list-table:: ECO stages in run 13
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis of the patched RTL
     - 0.8 min
     - 44,383 cells, as the patched RTL gave in development
   * - netlist
     - 0.4 min
     - the next state of ``u_ahb.u_core_reset_sync`` (two registers) differs; 3 cells added, 2 removed, 8 nets
   * - repair
     - 6.5 min
     - nothing to repair: flow-mode hold +7.51 ps at FF; every sign-off mode met at SS and FF as the stage measures it
   * - route
     - 1.5 min (routing 52 s)
     - 8 nets routed in one attempt, 0 router and 0 checker markers on them, 0 held wires changed, 0 open pins
   * - final and GDS
     - 0.5 min
     - filler, placement check, supply connection, stream

The whole ECO, from the patched synthesis to the stream, took 9.4 minutes. Release 1.0's ECO stage routed for 112.4
minutes in the same run, for 58 nets. The views of the ECO's database followed in 4 minutes, the SS session
printing ``views: keep-out 112.32 94.23 132.32 114.23 open on M1 to M5, the cuts below M5 and the implants``.

Sign-off
--------

The sign-off command on signoff/bpu_eco.toml ran from 00:11 to 00:29 on 8 cores. Every check but one passed::

   PASS  frozen       7 of 7 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  slack        72 of 72 items passed, 334 s
   PASS  routing      5 of 5 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1030 s
   PASS  faults       1 of 1 items passed, 28 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bpu_eco: run once with --record, and commit it
   SIGNOFF FAIL bpu_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The configuration was new, so runs/signoff.csv held no figures to compare with. The own checks then all failed at
once, on an empty database path: the Makefile set their variables with ``:=`` before build/eco was defined
(a58d925 fixed it). ``make ir-corners`` ran to the end::

   ir bpu_eco drop/VDD 18.7 mV against 21 mV within
   ir bpu_eco drop/VSS 11.2 mV against 21 mV within
   ir bpu_eco_ir-SS drop/VDD 20.7 mV against 21 mV within
   ir bpu_eco_ir-SS drop/VSS 12.4 mV against 21 mV within
   ir bpu_eco_ir-FF drop/VDD 17.2 mV against 21 mV within
   ir bpu_eco_ir-FF drop/VSS 10.3 mV against 21 mV within

The run with the power corner at SS judges 3% of that corner's 0.63 V and reports ``drop/VDD: 3.2881 % (at most 3)``
as a miss. The specification reads 3% of the nominal 0.7 V at every corner, so the figure stands against 21 mV.
The worst drop lies at ``u_ftq.u_fetch_odd.u_mem`` at every corner, and no corner is over, so the grid was not
changed. This first ``make signoff`` took 46 min 53 s.

On the same build, the first pass's own checks were run again with a58d925's variables (``make eco-checks``). All
passed but check-floorplan-routed, which found no synthesized database beside build/eco/final.odb for its starting
utilization. The ECO keeps release 1.0's outline, which release 1.0's synthesis fixed, so the check now reads that
database (d819414). ``signoff run signoff/bpu_eco.toml --record --out build/signoff/record -j 6`` then ran from 00:30
to 00:56 on the same build::

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

runs/signoff.csv was committed (82cd84c), the clone fast-forwarded to it, and ``make signoff`` started again at 00:59
with nothing left to rebuild but the views::

   PASS  frozen       7 of 7 items passed
   PASS  slack        72 of 72 items passed, 329 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bpu_eco: 31 passed; not applicable: antenna, rebuilt, levels

In the same ``make signoff`` every own check passed on build/eco/final.odb (``own checks: all passed on
build/eco/final.odb``): scan shift through every chain (831 cycles, no macro write enable in shift), four-state
reset on the patched RTL, SLVT share 0.5%, chains 530 to 531 flops (0.19%), the routed floorplan (synthesized
utilization 52.6%), the views with the keep-out open on M1 to M5, the loop report (+62.5 ps at SS, 21 cells,
535.5 um of wire) and the scan capture::

   scan_capture: captures 32 on clk, 32 on hclk, 6362 flops each, 407168 bits compared
   scan_capture: four-state run passed, X only from macro read data
   scan_capture: X captured by 544 flops of u_tage, 15217 bits
   scan_capture: PASS, every flop captured its functional input, the reference agrees, X only from macro read data

``make ir-corners`` gave the same figures as in the first pass. The second ``make signoff`` took 34 min 16 s and
ended with status 0. ``make eco-checks-bad`` ran beside it and saw each own check fail on its bad input, the two
new ones included::

   views-check-bad: failed as expected with 'LEF M1 over the keep-out *obstructed.*MISS'
   scan-capture-bad: failed as expected with 'flop u_history.history.10.* missed in'

.. list-table:: Release 1.0 (run 12) and release 1.1 (run 13)
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Verdict
     - PASS (bpu)
     - PASS (bpu_eco, four modes)
   * - Setup, worst (SS)
     - +14.9 ps
     - +14.9 ps
   * - Hold, worst (FF)
     - +6.3 ps
     - +6.3 ps
   * - Internal hold, worst (FF), capture included
     - +7.5 ps
     - +7.5 ps
   * - BIST select paths (bist), setup SS and hold FF
     - not timed at sign-off
     - +500.4 ps, +16.1 ps
   * - Clock slew at register pins, TT
     - 48.2 ps
     - 48.2 ps
   * - Static IR drop, VDD at TT, SS and FF
     - 18.7 mV at TT
     - 18.7, 20.7 and 17.2 mV
   * - Cell area (sign-off)
     - 6,852 um2
     - 6,852.5 um2
   * - Wire length
     - 433,826 um
     - 433,828 um
   * - ECO
     - 29 hold buffers, 58 nets, 121.4 min of routing
     - release 1.0's ECO as in run 12, then 3 cells added and 2 removed, 8 nets routed in 52 s

The seven router markers of release 1.0's ECO
---------------------------------------------

Release 1.0's ECO ends with its router's report build/flow/reports/eco_drc.rpt, whose seven shorts sign-off never
saw. scripts/router_markers.tcl looked each of them up in release 1.0's routed database after the ECO (eco.odb;
the vt stage swaps no cell and moves no wire), printing the shapes of the marker's nets within 0.2 um, any overlap
between shapes of two different nets there, and the router's checker run afresh in a box 1 um larger than the
marker::

   == marker 0: Short on M2 at (249.9790, 55.8360) - (250.0160, 55.8540), net:_32059_ net:net13893
     overlapping shapes of different nets near the marker: 0
     checker in 248.979 54.836 251.016 56.854: 0 markers

.. list-table:: The seven markers in the layout
   :header-rows: 1

   * - Marker
     - Place (um)
     - Nets
     - In the layout
   * - Short, M2
     - (249.98, 55.84)
     - ``_32059_``, ``net13893`` (output of ``hold13896``)
     - ``_32059_`` has no shape within 0.2 um; no overlap, no checker marker
   * - Short, M2
     - (242.10, 14.53)
     - ``u_ftq.u_fetch_odd.mem_wdata[46]``, ``net13884`` (output of ``hold13887``)
     - ``net13884`` ends at x = 241.97, 0.12 um from the other net's via; no overlap, no checker marker
   * - Short, M2
     - (241.77, 14.45)
     - ``_06031_`` (input of ``hold13887``), ``u_ftq.u_fetch_odd.mem_wdata[44]``
     - no overlap, no checker marker
   * - Short, M3
     - (242.10, 14.52)
     - as the second
     - no overlap, no checker marker
   * - Short, M2
     - (109.62, 110.11)
     - ``clknet_leaf_50_clk_regs``, ``net13890``
     - no overlap, no checker marker
   * - Short, M2
     - (151.16, 76.45)
     - ``_23813_``, ``net13889``
     - no overlap, no checker marker
   * - Cut short, V2
     - (242.10, 14.53)
     - as the second
     - no overlap, no checker marker

None of the seven is in the layout that the stage wrote, so none needed a fix, and sign-off's routing check, LVS and
DRC agree. The markers describe wiring that the router held in its own session. Release 1.0's ECO calls
detailed_route a second time in the same session after DRT-1231, and the report is written from the router's
memory, which may still hold shapes of the first call. That second call is the likely source, but it was not
traced in the router. Release 1.1's route stage starts the router in a fresh session for each attempt and judges
the written database with a fresh checker, so its report and its layout agree. The 841 metal spacings were not
looked up one by one. Sign-off's routing check, which runs the same checker over the whole layout, passed release
1.0 and passes release 1.1 (below).

Release
-------

With ../shared linked beside the clone so that ``lock`` could compare, the release run went side by side with the
second ``make signoff``, from 00:59 to 01:17::

   signoff run signoff/bpu_eco.toml --release --out build/signoff/release -j 6
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bpu_eco: 31 passed; not applicable: antenna, rebuilt, levels

Its record check compared with the figures that the ``--record`` run had written and 82cd84c committed.
``make integration-figures`` (CHECK_DB=build/eco/final.odb, the first pass's parasitics) and ``make scan-doc`` made
the tables of the integration notes and the scan-chain description from this build.

After the release, ``make eco-views`` became ``make views`` with the ECO's folder, constraints and four modes, and
the Liberty cell models of the scan shift and scan capture simulations come from one script (scripts/cell_models.sh).
On run 13's build ``make eco-views``, ``views-check``, ``views-check-bad``, ``scan-shift``, ``scan-capture``,
``scan-shift-bad`` and ``scan-capture-bad`` were run again with these changes and gave the same results, the capture
with the same 21,513 X bits.

Not run
-------

Release 1.0's own sign-off (signoff/bpu.toml) was not run on this build; its database was compared with run 12 at
the figures named above. CI (``bash .ci/run``, empty HOME) passed on 82cd84c in a fresh clone in 10 min 26 s, and on
7feba00 in 9 min 31 s. The 841
metal-spacing markers of release 1.0's ECO were not looked up one by one. The route stage's checks were seen to
fail on bad inputs (a held wire cut to a stub, an injected M3 short) only on test layouts while the stage was
written, and the scan capture's four-state stage only on a hand-edited input; neither has a bad case in the
Makefile. The runs at SS and FF judge 3% of their own corner's supply, so the SS run's verdict (``drop/VDD: 3.2881
% (at most 3)``) is printed and not taken. No ATPG was run. The supply-droop detector's signal connection has no
path in the abstract and is left open.
