Run 06: flavour swaps on the routed layout
==========================================

Run 05 missed setup by 0.33 ps on one tagged-table index path and slew by 3 ps at FF on one net. Both were to be
mended on the routed database without moving a wire, by swapping cells to the SLVT flavour of the same footprint.

Reading the vt stage for this showed that it had never swapped a cell: it compared ``getObjectType`` with a string,
which never matched, so run 03's "no cell within 2 ps" was wrong as well. The stage was fixed, given 10 ps of setup
margin, and made to swap the drivers of nets whose slew is within 6% of the limit and the drivers of their inputs.
Its report now reads the extracted SPEF at both corners, and it gave the same worst setup (-0.33 ps) and the same
worst slew (323.2 ps) as sign-off on run 05's layout.

The first rebuild with it (make signoff in the same clone, from the vt stage on) swapped 87 cells, and sign-off then
missed hold by up to 8 ps at SS and 1.1 ps at FF on scan inputs that run 05 met::

   FAIL  slack        45 of 54 items passed, 334 s
           fail hold/func/SS: -0.008052 ns (at least 0), u_ftq.fetch1_pc[3]$_DFFE_PN_/QN to
           u_ras.entry[5].return_address[18]$_DFF_P_/SI; 3 of 14246 endpoints miss

A timing path lists its clock pins, and 17 of the swapped cells were clock-tree buffers, which moved the skew that
hold had been repaired against. That run was stopped before its verdict. Cells that drive a clock net now keep
their flavour, and the stage swaps 70 cells.

The slew is set by the wire: one BUFx6f drives 38 gates, and the SLVT driver and its SLVT input driver bring the
far loads only from 323.2 to 320.0 ps in the flow's report. That net needs a buffer, which means placing a cell
and routing again.

An ECO stage that did so (repair_design with a 6% slew margin and repair_timing with 5 ps of setup margin on the
routed database, the vt stage's SPEF read for both corners so that no extraction drops the router's patches, every
unchanged cell locked in legalization, and only the eight nets of the four new or resized cells unrouted) was tried
on run 05's database. The incremental global route wrote guides for every net (519,497), and the detailed router
took the whole block through its first pass again: 18 minutes for that pass, 931 markers at its end, at a rate
that would have taken about as long as the first routing. It was stopped at 20% of the second pass, and no ECO
stage was kept. Run 07 tried a slew margin before routing instead.

The second rebuild (make signoff in the same clone of commit db09fd3, from the vt stage on, 23 minutes) ended in
SIGNOFF OPEN, the own checks passing::

   OPEN  electrical   16 of 19 items passed, 317 s
           fail slew/func/FF: 1 pins over; worst _55834_/A1 0.32 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 1026 s
   SIGNOFF OPEN bpu (not signed off): 27 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - setup slack (func, SS)
     - -0.33 ps
     - +13.3 ps
   * - hold slack (FF)
     - +3.1 ps
     - +3.1 ps
   * - worst slew at FF
     - 323.2 ps on 5 pins
     - 320.04 ps on 1 pin
   * - SLVT cells
     - 324 (0.6%)
     - 394 (0.7%)
   * - leakage at SS
     - 2.92 mW
     - 2.92 mW
   * - mutants killed, all and control
     - 86.7%, 80%
     - 96.7%, 95%

The bench of this run has the sharper checks for the mutants that survived run 05, so only two survive (the
two-ahead source match at bpu_tat.v:81, which only delays training, and an extra retire-copy read at
bpu_rf_64x64.v:17, which is equivalent at the ports). The own checks passed: every chain shifts and no macro write
enable rises in shift, no control output is unknown after reset, SLVT 0.7%, chains 530 to 531 (0.19%), and the
routed floorplan is on target. The slew item stays in signoff/pending with its figure.
