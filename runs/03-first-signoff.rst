Run 03: first routed block and full sign-off
============================================

The RTL of commit 9e297c1 went through every stage: scan stitching after global placement (twelve chains of 530 to
531 elements, one DLLx1 lockup latch where chain 2 passes from the 63 ``hclk`` flops to ``clk``), clock trees with
the SRAM clock pins hung on the register tree after the build and clock wires estimated on M5, repair of setup and
hold at SS and FF, global route on M2 to M7, detailed route, filler, the final database and the GDS through KLayout.
Then ``signoff run signoff/bpu.toml`` judged it in func, bist and shift at SS, TT and FF (build/signoff/full,
19 minutes at eight cores). The macros have typical views only, so every timing and power figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup WNS (ps, SS)
     - func hold WNS (ps, SS / FF)
     - Overflow
   * - detailed placement, ideal clocks
     - 0
     - not timed
     - not run
   * - clock tree, placement parasitics
     - -7.5
     - +21.4 / +7.8
     - not run
   * - global route, its parasitics
     - -0.3
     - +22.2 / +10.0
     - 0
   * - routed, extracted (sign-off)
     - +11.8
     - -2.9 / -5.8
     - 0

Detailed routing took 102 minutes. It fell from 15,910 markers in the first pass to 8 in the stubborn-tile passes and
ended with one. Global routing used 32% of M2 at most, so the macro channels did not congest. The sign-off verdict::

   FAIL  lvs          6 of 7 items passed, 284 s
           fail shorts: 1 shorts: VDD to VSS
   FAIL  slack        45 of 54 items passed, 415 s
           fail hold/func/FF: -0.005795 ns (at least 0), scan_in[11] to u_update.entry[7].data[20]$_DFF_P_/SI; 4 of 14245 endpoints miss, by 0.01052 ns in all
   FAIL  ir           1 of 2 items passed, 799 s
           fail drop/VDD: 6.2924 % (at most 3), 44 mV at u_ftq.u_fetch_odd.u_mem (248.54, 16.08)
   FAIL  routing      3 of 5 items passed, 949 s
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: _06079_ and obstruction ... at 112.314 108.729 um
           fail shorts: 1 shorts: VDD to VSS on M8 at 8.560 3.057 um
   FAIL  drc          3 of 6 items passed, 1051 s
           fail rule/M7.W.2: 249 of 'Max. horizontal width of M7 : 640nm'
           fail rule/V8.S.1-2: 59954 of 'Min. spacing between V8 : 57.nm'
           fail rule/V8.W.1: 14174 of 'Exact width of a V8 instance'
   SIGNOFF FAIL bpu (not signed off): 23 passed; failed: routing, ir, drc, lvs, slack, record

Setup, clocks (mean latency 313 ps, skew 38 ps, port skew 20 ps, clock slew 52.8 ps), electrical, constraints,
crossings, structure, equivalence, the RTL comparison, gate-level simulation on both netlists, bench, coverage
(100% of lines and branches), mutants (26 of 30 and 16 of 20) and the goals passed.

Diagnosis of what failed:

- Hold: the worst endpoints are scan inputs of flops that the register tree clocks after the mean arrival, reached
  from a port whose minimum input delay is zero through only the port buffer. A hold buffer on those few scan paths,
  as an ECO on the routed database, is the fix.
- DRC and the VDD to VSS short: the core grid joins M6 to M9 with stacked vias at a 0.078 um cut pitch, which suits V6
  but breaks V8 spacing and width and leaves M7 landing pads too wide. The M8 straps sit in a second grid that the
  stacks do not see, so one VDD stack crosses a VSS M8 strap. The grid must connect layer by layer with the cut
  pitch of each via layer, and M8 must belong to the same grid. That reruns the flow from the grid stage.
- IR drop: the analysis counts 111 mW in the macros, the fakeram Liberty power and the specification's 52 mW
  together, and the worst point is the FTQ macro at the east edge, 39 um from the nearest VDD bump site. With the
  macros at 52 mW alone the drop would scale to about 3.2%, still over the 3% limit, so the M8/M9 straps need more
  metal over the south-east corner as well.
- The M2 spacing marker lies at the keep-out edge, where the routing blockage extends past the placement blockage.

SLVT: 270 cells (0.5%), all from repair's flavour swaps. The vt stage found no cell within 2 ps of failing setup.
Power: 120.9 mW at SS with the workload run's activity, of which 111 mW is the macros. Every item that failed is
listed in signoff/pending.

The project's own checks on build/flow/final.odb (make own-checks) passed after the floorplan check learned to leave
filler out of the placed utilization (it had read 88.1% with filler, 57.5% without):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - scan shift through every chain (netlist of the final database, Verilator)
     - all twelve chains shift their pattern after exactly their length, 831 cycles
   * - four-state reset (RTL, Icarus)
     - no control output unknown after reset
   * - SLVT share
     - 0.5% (limit 35%)
   * - scan chains
     - 12 chains, 530 to 531 elements, 0.19% apart, one lockup latch, no chain ending on a synchronizer's first stage
   * - routed floorplan
     - every figure on target, no signal net below M6 in the keep-out

Each check's bad-input target (make own-checks-bad) failed as expected on the same database.

