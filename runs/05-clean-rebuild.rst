Run 05: new power grid, rebuilt from a clean checkout
=====================================================

``make signoff`` ran in a fresh clone of commit dbaba31 with an empty build folder: synthesis to GDS, the views,
``signoff run signoff/bpu.toml`` in func, bist and shift at SS, TT and FF, and the own checks. It took 138 minutes
at eight cores, 96 of them in detailed routing. The RTL is that of the freeze (9e297c1).

Changes against run 03, each from a miss of that run:

- The grid joins M6 to M7, M7 to M8 and M8 to M9 in one core grid, each pair with its own cut pitch (0.078 um for
  V6 and V7, 0.114 um for V8). Run 03 joined M6 to M9 with stacked vias at V6's pitch and kept M8 in a second grid,
  which broke the V8 and M7 width rules in 74,377 places and let one VDD stack short a VSS strap.
- M6 and M7 straps of 0.544 um and M8 and M9 straps of 1.6 um, every rail at a 5.4 um pitch. Before the rebuild the
  grid was tried on run 03's routed database, with its old grid removed, in signoff's own drop analysis with the
  same 15 bump sites a rail (moved onto the nearest new strap). VDD drop at the FTQ corner:

  .. list-table::
     :header-rows: 1

     * - M6 width
       - M7 width and pitch
       - M8 and M9 width and pitch
       - VDD drop
     * - 0.288 um
       - 0.544 um at 10.8 um
       - 1.6 um at 5.4 um
       - 3.29%
     * - 0.288 um
       - 0.544 um at 10.8 um
       - 2.0 um at 6.0 um
       - 3.12%
     * - 0.544 um
       - 0.544 um at 10.8 um
       - 1.6 um at 5.4 um
       - 3.04%
     * - 0.288 um
       - 0.544 um at 5.4 um
       - 1.6 um at 5.4 um
       - 2.81%
     * - 0.544 um
       - 0.544 um at 5.4 um
       - 1.6 um at 5.4 um
       - 2.67% (chosen)

  Wider M8 and M9 straps gave nothing once M6 and M7 were widened, so the drop is set by the current's way down to
  the macro pins, not by the top layers. The deck found no marker outside the stock rules on the chosen grid in two
  samples of windows.
- Cells keep 0.54 um from the keep-out's west and east sides (run 03's M2 spacing marker).
- The flow mode repairs scan-input hold against an input 25 ps earlier than the sign-off modes.

Sign-off verdict (build/signoff/bpu in the clone)::

   FAIL  electrical   16 of 19 items passed, 407 s
           fail slew/func/FF: 5 pins over; worst _55834_/A1 0.3232 ns (at most 0.32), _55836_/A1 0.323 ns (at most 0.32)
   FAIL  slack        53 of 54 items passed, 408 s
           fail setup/func/SS: -0.00033 ns (at least 0), u_history.history[0]$_SDFFE_PN0P_/QN to
           u_tage.tagged_table[1].u_table.way[1].u_sram.u_mem/addr_in[1]; 1 of 14247 endpoints miss
   PASS  ir           2 of 2 items passed, 771 s
   PASS  drc          3 of 3 items passed, 883 s
   SIGNOFF FAIL bpu (not signed off): 26 passed; failed: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 05
   * - setup slack, worst mode and corner
     - +11.8 ps
     - -0.33 ps (func, SS; bist +21.0 ps)
   * - hold slack
     - -5.8 ps
     - +3.1 ps (FF)
   * - VDD drop
     - 6.29%
     - 2.67% (18.7 mV)
   * - deck markers outside the stock rules
     - 74,377
     - 0
   * - router markers and shorts
     - 1 and 1
     - 0 and 0
   * - clock latency, skew, slew
     - 313 ps, 38 ps, 52.8 ps
     - 319 ps, 53 ps, 57.9 ps
   * - signal wire
     - 431,940 um
     - 433,951 um (M7 3,398 um)
   * - power at SS
     - 120.9 mW
     - 121.0 mW

The two misses:

- Slew: one BUFx6f (``place3709``) drives 38 gates over a long net, and its far loads see 323 ps at FF against the
  cells' 320 ps limit (318 ps at SS). Repair in the tree and global-route stages checks slew without a margin, and
  the routed wire added the rest.
- Setup: one tagged-table index path, from the global history to the address of tagged table 1, misses by 0.33 ps
  at SS. Its cells are SLVT already, so the vt stage's flavour swap could not help. No endpoint of the next-block
  loop fails.

Own checks: the scan shift simulation and the chain check stopped on chain 1, whose scan input reaches its first
flop through twelve buffers (eleven hold buffers around the port buffer), past the tracer's depth of eight. The
tracer's depth was raised to 24. On this run's final database the chain check then passed (12 chains, 530 to 531,
0.19%), the shift simulation passed (every chain, no macro write enable high in shift), and the bypass case still
failed as it must. The four-state reset run, the SLVT share (0.6%) and the routed floorplan check passed in the run
itself.

Run 06 takes up both misses on the routed database.
