Run 01: first placement of the full RTL
=======================================

The first complete RTL (commit c96283a) was synthesized at the slow corner with LVT cells and taken through the
team's floorplan, grid, taps, scan flop swap, global placement, repair and detailed placement, at four threads.
Timing is at SS 0.63 V 100 C with 5% OCV, 35 ps setup uncertainty, 10% derate on the macros and ideal clocks,
so every figure that touches a macro is an estimate.

Synthesis gave 39,105 cells including the 22 macros, 15,566 um2 of Liberty area, 4,849 um2 of it standard cells.
The outline came out at 246.24 x 123.12 um for 52.9% starting utilization. Each unit synthesized alone (Yosys with
ABC against the ASAP7 LVT SS Liberty, macros as black boxes, before scan and repair) counted:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - bpu_nba
     - 873
     - 2,000
   * - bpu_btb
     - 2,173
     - 5,000
   * - bpu_tat
     - 348
     - 2,000
   * - bpu_history
     - 7,603
     - 4,000
   * - bpu_tage (N = 4)
     - 2,307
     - 10,000
   * - bpu_ras
     - 5,437
     - 3,500
   * - bpu_ftq
     - 2,299
     - 7,000
   * - bpu_update
     - 9,167
     - 6,500
   * - bpu_bist
     - 1,367
     - 5,000
   * - bpu_ahb
     - 335
     - 1,500

NUM_TAGGED_TABLES stays at 4: each table adds two macros, and the specification fixes 22 macros, which only N = 4
gives. The cell count is an estimate of the plan and was neither padded nor cut.

Setup failed in both modes. The worst paths in func ended on the FTQ fetch-copy read address, and in bist on the
same logic driven from the BIST side, both reached through the enqueue decision. The next-block loop itself had
positive slack::

   wns max -119.44
   tns max -5755.39
   next-block loop: slack 33.8 ps, u_btb.bank[5].u_sram.u_mem/clk to u_btb.bank[0].u_sram.u_mem/addr_in[1], 314.0 um of driver-to-load wire

A second run (after the return-address fix and with legalization straight after global placement, so that no cell
is left inside the keep-out) narrowed it to the FTQ paths alone:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps), run 01
     - TNS (ps), run 01
     - WNS (ps), second placement
     - TNS (ps), second placement
   * - func
     - -119.4
     - -5,755
     - -91.1
     - -827
   * - bist
     - -83.0
     - -3,909
     - -3.3
     - -7.1

The worst func path of the second placement ran from a TAGE macro read through the P2 decision into enq_valid and
then through the queue's bypass and fetch-pointer logic into the fetch-copy read address, 37 gates arriving at
1,256 ps against 1,165 ps required. Placement could not mend that, so the fix went into the RTL (run 02). The loop
showed 356.5 um of driver-to-load wire against the 250 um of the budget, because the placer put the next-block
logic east of the keep-out.

Not run: clock tree, routing, hold, shift-mode timing in the flow.
