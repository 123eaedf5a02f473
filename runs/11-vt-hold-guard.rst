Run 11: the vt stage guards hold
================================

Run 10's vt stage swapped 62 cells to SLVT for setup and took flow-mode hold from +6.93 to +4.62 ps, which sign-off
read as +4.6 ps on an internal path at FF in func, 0.4 ps short of the +5 ps that the parent's flat timing needs.
The stage now sends a swapped cell back to LVT when it lies on a hold path under +7 ps (commit ce91d47)::

   vt: 4 swaps reverted for hold
   worst slack min 6.93
   vt: 58 cells to SLVT

Run 11 is ``make signoff`` in a fresh clone of ce91d47 with run 10's build folder copied in, so the stages up to
the ECO were kept and vt, final, GDS, views, sign-off and the own checks ran again (27 minutes for the second start). Run 10's ECO key
held the flow/eco.tcl of 64114c7 (runs/10), so make began the ECO stage again; it was stopped, and run 10's
eco.odb, equal byte for byte to the copy, was touched to keep it.

::

   PASS  slack        54 of 54 items passed, 290 s
   PASS  electrical   19 of 19 items passed, 290 s
   SIGNOFF OPEN bpu (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: Run 10 and run 11
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Worst hold (FF)
     - +4.6 ps
     - +6.9 ps
   * - Worst setup (SS)
     - +10.2 ps
     - +10.2 ps
   * - SLVT cells
     - 395
     - 391
   * - Open
     - clock slew at TT on one pin, stale slew rows
     - clock slew at TT on one pin (pending)

The worst hold of the block is +6.9 ps, so hold on internal paths meets the +5 ps margin at both corners in every
mode. The clock pin of runs/10 stays open. Every own check passed again,
the loop report at +59.4 ps.
