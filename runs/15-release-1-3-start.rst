Run 15: clean rebuild of releases 1.0 to 1.2, and the 900 MHz measurement
=========================================================================

Release 1.3 is to be a 900 MHz grade of release 1.2 (core period 1,111 ps, ``hclk`` still 2,500 ps), made by ECO
on release 1.2's routed database. This run rebuilt releases 1.0, 1.1 and 1.2 from a clean checkout, measured
release 1.2 at 1,111 ps, and started the threshold-voltage stage. Release 1.3 was not built and is not signed off.

Clean rebuild
-------------

``make flow eco-src eco-flow spare-src spare-flow`` ran in a clean clone of 548cf0f with an empty build folder and
finished in 2 h 57 min 58 s (``/usr/bin/time``, peak 27.9 GB), with no restart. Release 1.0's, 1.1's and 1.2's final
databases, and release 1.2's insert stage, are byte for byte those of run 14. This is the first build of release 1.2
at the commit that rewrote its insert stage (03036df), so that rewrite is now seen to give the same database through
the route and final stages. ``make signoff`` was not run on this build.

Constraints at 1,111 ps
-----------------------

eco/fast/core_900mhz.patch applies to release 1.2's patched copy of the constraints. It sets the core period to
1,111 ps, the test pins outside shift and capture to 333 ps (30% of the core period), and the crossings' bound to
one core period, 1,111 ps. The port budgets stay the specification's absolute figures.

The first measurement showed the one path class that the period alone breaks. ``scan_in[2]`` starts chain 2 on
``hclk`` flops, and its input delay was on ``clk``. With 1,250 and 2,500 ps the edges line up. With 1,111 and 2,500
ps the timer finds a ``clk`` edge 1 ps before an ``hclk`` edge, and the scan input read -628.4 ps at SS in func and
bist (-513.8 ps at FF), although the scan input is only selected in shift. The patch now times ``scan_in[2]`` on
``hclk`` at 30% of its period (750 ps), which the locked port limits allow. Timed so (integration figures at SS in
func), its setup slack is +484.3 ps, and its hold slack is -5.6 ps: the budget now counts from the mean ``hclk``
arrival, and the chain's first flop sits behind the port buffer alone. That hold miss needs a delay cell and a
routed ECO, which was not made.

Release 1.2 at 1,111 ps
-----------------------

eco/fast/measure.tcl (``make fast-measure``) timed release 1.2's final database with the parasitics of release
1.2's sign-off run (build/signoff/bpu_spare/parasitics) and the first version of the patch (``scan_in[2]`` still on
``clk``), one corner and mode a session. Func and bist read the same at SS, except for the BIST select's own paths
(bist only, +361.2 ps). TNS sums each failing endpoint once.

.. list-table:: Setup at SS, func, release 1.2's database at 1,111 ps
   :header-rows: 1

   * - Class
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - internal, to flops and clock-gate enables
     - -124.2
     - -125,225.9
     - 2,011
   * - into macros
     - -121.6
     - -7,819.6
     - 139
   * - next-block loop, BTB read data to the address pins and register
     - -76.5
     - -2,908.8
     - 95
   * - address register to the macro address pins
     - -86.9
     - -2,285.4
     - 62
   * - from inputs (``scan_in[2]`` included)
     - -628.4
     - -22,968.3
     - 392
   * - to outputs
     - +326.8
     - 0
     - 0

By port group (integration figures, SS, func): ``east_in`` -56.1 ps, ``south_in`` -106.5 ps, ``ahb_in`` +1,055.0
ps, ``east_out`` +326.8 ps, ``ahb_out`` +932.0 ps. At FF every class meets setup (+254.2 ps at worst apart from
``scan_in[2]``), and hold is as in release 1.2: +7.5 ps internal, +7.6 ps from inputs.

The worst paths are mostly cell delay in LVT cells, so threshold-voltage swaps can reach most of them:

- internal: ``u_nba.p1_pc[40]`` to a return-stack clock-gate enable, 812.7 ps of cells (616.5 ps in LVT cells) and
  74.8 ps of wire in 22 stages;
- into macros: ``u_history.history[6]`` to a tagged table's address, 999.2 ps of cells (949.5 ps LVT, the index
  hash of XOR2 gates with fanouts of 11) and 39.7 ps of wire in 26 stages;
- next-block loop: BTB bank 3's read data to bank 0's address, 703.0 ps of cells (608.3 ps LVT) and 138.7 ps of
  wire in 21 stages;
- address register to the address pins: 887.1 ps of cells (789.9 ps LVT) and 120.0 ps of wire in 26 stages.

Release 1.2 has 286 SLVT cells (0.5%), so the 35% limit leaves room for about 22,000 swaps.

Power and IR at 900 MHz
-----------------------

``signoff run signoff/bpu_fast.toml -D flow=build/spare --only power,ir`` (and bpu_fast_ir.toml at SS and FF) ran on
release 1.2's database. The power item computed 129.1 mW at TT (release 1.2 at 800 MHz: 120.9 mW), and then
failed one item::

   fail period/hclk: the workload test=workload runs hclk at 2.222 ns, and the mode func signs it off at 2.5 ns;
   pass the bench that period in power.workload

The locked bench runs ``hclk`` at twice its ``+period_ns`` and has no plusarg for ``hclk`` alone, so no workload can
run the 900 MHz grade's 2.25 to 1 ratio. The IR item then does not run (``error run: the workload's power is not
known``). Both stand in signoff/pending. The drop was not measured by any other means in this run, so whether the
grid needs reinforcement at 900 MHz is open. Scaled by power alone, release 1.2's 20.7 mV at SS would come to about
22 mV, over 21 mV, before any SLVT leakage; that is an estimate, not a measurement.

Threshold-voltage stage
-----------------------

eco/fast/vt.tcl (``make fast-vt``) extracts release 1.2's database with the kit's via resistances as sign-off does,
times the flow mode at SS and FF with the patched constraints, and swaps LVT logic cells to SLVT on each path under
+5 ps, slowest cells first, until a quarter of their delay covers the path's miss. It then swaps back any swapped
cell on a hold path under +7 ps. Its first start crashed in its own report procedure, which read a path after the
next query had freed it. The second start counted cells swapped in an earlier round as saving their quarter again,
so paths stopped asking for swaps while they still failed: 1,187 swaps, and 1,264 endpoints still under +5 ps. The
third start counts them no more::

   vt: before slow setup -124.2 ps hold -30.6 ps
   vt: round 1, 2231 endpoints under +5 ps, 3761 cells to SLVT
   vt: round 3, 425 endpoints under +5 ps, 90 cells to SLVT
   vt: round 12, 369 endpoints under +5 ps, 8 cells to SLVT
   vt: 8 swaps back to LVT for hold
   vt: after slow setup -87.0 ps hold -30.6 ps
   vt: leakage after slow 3.66e-03 W
   vt: 4491 cells swapped to SLVT, 6523 SLVT of 398234 cells (1.6%)

The hold figures are the flow mode's, whose scan inputs carry the flow's 25 ps of extra hold margin. The share
counts fillers and taps; ``make vt-share`` was not run on the stage's database. Leakage at SS rose from 3.45 to
3.66 mW. The stage's database, timed by eco/fast/measure.tcl on its own extraction (not sign-off's) at SS in func:

.. list-table:: Setup at SS, func, 1,111 ps, before and after the swaps
   :header-rows: 1

   * - Class
     - Release 1.2
     - After 4,491 swaps
   * - internal
     - -124.2 ps, 2,011 endpoints
     - -73.5 ps, 136 endpoints, TNS -6,836.2 ps
   * - into macros
     - -121.6 ps, 139
     - -0.7 ps, 1
   * - next-block loop
     - -76.5 ps, 95
     - +35.0 ps
   * - address register to the address pins
     - -86.9 ps, 62
     - +22.9 ps
   * - from inputs
     - -628.4 ps (``scan_in[2]`` on ``clk``), 392
     - -87.1 ps, 195, TNS -2,562.6 ps
   * - ``east_in`` / ``south_in``
     - -56.1 / -106.5 ps
     - +38.7 / -87.1 ps

What swaps cannot reach is now clear from the worst paths. The worst internal path runs from a tagged table's read
data to a return-stack clock-gate enable, 632.6 ps of cells of which only 82.1 ps are still LVT, plus 84.3 ps of
wire. The worst input path runs from ``rst_n`` to the BIST run gate's enable, six stages with no LVT cell left, 141.8
ps of cells and 78.1 ps of wire after the 680 ps budget, into a clock gate whose clock arrives ahead of the
registers' mean. Both need sizing and buffering with a routed ECO, or useful skew at the gates, and neither was
tried.

Not run
-------

Sizing and buffering, the hold fix of ``scan_in[2]``, a grid stage, the final stage, views, own checks and the
sign-off run of release 1.3 were not run. The bench was not run at 1,111 ps, and the 2.25 to 1 clock ratio is never
simulated, since the locked bench ties ``hclk`` to half the core rate.
