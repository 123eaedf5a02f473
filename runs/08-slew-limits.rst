Run 08: wire estimates against extraction, and flow-mode slew and fanout limits
===============================================================================

Runs 06 and 07 missed the 320 ps slew limit on the far loads of long nets, a BUFx6f driving 37 gates in run 06 and
the scan flop ``u_nba.p1_pc[1]$_DFF_P_`` in run 07. To find how far the flow's estimate before routing is from
sign-off, ``scripts/rc_correlation.tcl`` was run on run 06's databases (commit db09fd3): grt.odb, route.odb, the vt
stage's SPEF and the sign-off SPEF. It reruns the global route of flow/grt.tcl on grt.odb, estimates with the
platform RC, compares every signal net with two or more pins (50,940 nets, 1,655 routed longer than 50 um) with
the sign-off extraction, fits per-layer RC, estimates again with the fitted values, and reads the sign-off SPEF
last. All three slews are timed on grt.odb's cells in flow mode, so only the parasitics differ, and the vt stage's
SLVT swaps are not in them.

Via resistance
--------------
The flow's own extraction already gives the vias their resistance. route.odb carries V1 to V3 at 17.2 ohm, V4 and
V5 at 11.8 ohm, V6 and V7 at 8.2 ohm and V8 at 6.3 ohm on its cut layers (V9 at zero), which are the values of the
platform's ``set_layer_rc -via`` lines that every stage sources. The vt stage's SPEF equals the sign-off SPEF on
every compared net, to the ohm and to the femtofarad::

   R sign-off - R flow:      median      0.0 ohm, p90      0.0
   routed vias x cut ohms:   median     86.0 ohm, p90    288.0
   C sign-off - C flow:      max |diff| 0.0000 fF

A fit of the sign-off resistance to routed lengths and via counts gives 17.7, 12.1 and 8.7 ohm per via for
V1 to V3, V4 and V5, and V6 and V7, so the cut resistance is in both extractions.

Wire RC
-------

On long nets the platform RC is right at the median. The estimate's total C is 0.975 of the extraction's and its R
1.055, and a per-layer fit moves the medians only a few percent. The fit did not narrow the spread of load slew. It
widened it, because it lowers M2 to M4, where the platform is above the extraction (routed fit for M2 0.152 fF/um
and 30.3 ohm/um against the platform's 0.185 and 46.2). The platform RC is kept.

.. list-table:: Estimate over extraction per net, median (p10 to p90)
   :header-rows: 1

   * - Nets
     - C, platform RC
     - C, fitted RC
     - R, platform RC
     - R, fitted RC
   * - All (50,940)
     - 1.205 (0.832 to 2.499)
     - 1.209 (0.829 to 2.493)
     - 1.374 (0.986 to 2.018)
     - 1.334 (0.950 to 2.032)
   * - Routed > 50 um (1,655)
     - 0.975 (0.862 to 1.251)
     - 0.976 (0.851 to 1.230)
     - 1.055 (0.924 to 1.251)
     - 1.013 (0.882 to 1.160)
   * - Long, mostly M2 (66)
     - 1.158 (0.935 to 1.656)
     - 1.121 (0.904 to 1.619)
     - 1.408 (0.750 to 1.507)
     - 1.149 (0.697 to 1.202)
   * - Long, mostly M3 (133)
     - 0.939 (0.871 to 1.057)
     - 0.991 (0.911 to 1.113)
     - 1.034 (0.899 to 1.138)
     - 1.007 (0.872 to 1.096)
   * - Long, mostly M4 (229)
     - 0.996 (0.864 to 1.249)
     - 0.952 (0.829 to 1.216)
     - 1.073 (0.782 to 1.217)
     - 0.996 (0.752 to 1.116)
   * - Long, mostly M6 (230)
     - 1.090 (0.767 to 1.702)
     - 1.052 (0.744 to 1.634)
     - 1.089 (0.975 to 1.411)
     - 1.084 (0.963 to 1.368)

Load slew
---------

The slew gap is in the shape of the nets, not in their totals. On the buffer nets with 35 to 86 loads that lead the
list, the driver's own slew is the same at sign-off, while the slew at the far load grows by up to 44%. The far-load
slew there is set by the wire (``net4491``, a BUFx10 with 82 loads, has 90 ps at its driver and 234 ps at its far
load at SS), so a larger driver cannot repair it, and the routed nets have two to three times the vias of their
global routes. The scan flop ``u_nba.p1_pc[1]$_DFF_P_`` (SDFHx1, net ``_03075_``, five loads, 105 um) is a case of
layer assignment. The global route put 67 um on M6 and M7, the router 36 um, so the extracted C is 22% above the
estimate.

.. list-table:: Worst load slew at SS, ps
   :header-rows: 1

   * - Net
     - Driver, loads
     - Routed um
     - Platform RC
     - Fitted RC
     - Sign-off
   * - net3709
     - BUFx6f, 37
     - 103.6
     - 285.2
     - 266.6
     - 318.4 (323.2 at FF)
   * - _03075_
     - SDFHx1, 5
     - 104.9
     - 264.3
     - 263.3
     - 310.8
   * - net3707
     - BUFx6f, 38
     - 115.3
     - 206.6
     - 195.6
     - 261.2
   * - net5130
     - BUFx5, 45
     - 112.8
     - 188.7
     - 177.4
     - 241.3
   * - net4491
     - BUFx10, 82
     - 94.6
     - 162.7
     - 143.0
     - 233.9 (243.2 at FF)

Over the nets routed longer than 50 um whose sign-off slew exceeds 150 ps (539 nets), the sign-off slew is 1.039
times the estimate at the median, 1.186 at p90, 1.254 at p95 and 1.404 at p99 at SS, and 1.256 at p95 when each
side takes its worse corner. At FF alone the spread is wider (p95 1.366), but few nets are slow there. Nets with
33 or more loads are 294 of 43,606 timed nets and 51 of the 97 nets above 200 ps at SS.

Limits chosen
-------------

The flow mode of constraints/bpu.sdc now repairs to a maximum transition of 255 ps, since 320 ps over the p95 ratio
of 1.255 is 255 ps. A net that repair leaves just inside 255 ps then stays within the cells' 320 ps unless its ratio
is among the worst 5% (27 of the 539 nets in this run), and those are left to the ECO stage (runs/09). The maximum
fanout becomes 32, so that repair splits the wire-dominated buffer nets instead of sizing their drivers. Sign-off
keeps the Liberty limits. Repair may also size a scan flop among the LVT scan flops of its own function, since
``u_nba.p1_pc[1]`` could only be buffered before. The platform RC is kept (see above).

Trial at global route
---------------------

The block was rebuilt from run 06's synthesis to global route with these limits (commit 2be57c9's flow, build
folder outside the repository) and compared with run 06 at the same stage. The slews are estimated on each
database's global route in a session with the flow-mode constraints.

.. list-table:: Global route, run 06 and the trial
   :header-rows: 1

   * - Figure
     - Run 06
     - Trial
   * - Pins over 255 ps, global-route estimate
     - 88 (worst 297.8 ps)
     - 0
   * - Fanout violations repaired in placement
     - none (no limit)
     - 17 nets
   * - Buffers inserted by repair in placement
     - 1,175
     - 1,025
   * - Hold buffers in the tree stage
     - 6,531
     - 6,252
   * - Overflow
     - 0
     - 0
   * - Global-route wire length
     - 528,220 um
     - 527,934 um
   * - WNS at SS, end of the stage
     - -3.45 ps
     - -8.91 ps (one clock-gate enable)
   * - Worst hold, end of the stage
     - +10.00 ps
     - -5.36 ps
   * - Design area with macros
     - 18,064 um2
     - 17,988 um2

Repair met hold at +10.0 ps in the trial too. The -5.36 ps appears after the last legalization and incremental
route of the stage, which run 06 did not see. Both that and the setup miss are left to the ECO stage and the vt
stage, which read the extracted layout. The trial was judged good enough to rebuild the block from a clean checkout
with it (runs/10).

Not checked
-----------

The fitted RC was not tried in a build. The slews of the correlation were timed without the SLVT swaps, and the
selection of slow nets for the FF figures used their SS slews. The global route gives no via count per cut layer,
so the fit scales all via resistances together (1.126), and M1 was not fitted, since no routed signal wire of the
compared nets is on M1. The trial was not routed.
