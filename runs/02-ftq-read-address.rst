Run 02: FTQ read address from registers
=======================================

The fetch-copy read address depended on the enqueue of the same cycle, which arrives late because the TAGE decision
in P2 decides whether the second block survives. The read address now follows the registered fetch pointer and
occupancy only. A bypassed block is chosen at the output registers' data mux, and the retire copy is written from
registers one cycle after enqueue (commit 9e297c1). The bench figures did not move.

.. list-table::
   :header-rows: 1

   * - Endpoint (func, SS, ideal clocks)
     - Slack before (ps)
     - Slack after (ps)
   * - fetch-copy read address
     - -91.1
     - +110.5
   * - fetch-copy write data (end slot, taken)
     - +3.3
     - +31.2
   * - retire-copy write data
     - +3.2
     - +923.6
   * - next-block loop
     - +21.7
     - +87.0

Both modes closed at placement with ideal clocks::

   mode func, SS 0.63 V 100 C, placement parasitics, ideal clocks
   wns max 0.00
   tns max 0.00

The worst remaining func paths are the BIST counters reached from the rst_n input (+6.9 ps), and in bist
u_tage.override_ras_pc (+40.2 ps). The flow scripts changed during this run (scan lockup exception, repair
settings, a stitch stage), so the before and after figures are not from identical flows. Not run: clock tree,
routing, hold.
