Mercedario-BPU integration notes
================================

The block is delivered as one flat hard macro, ``bpu``, with the same views for every one of the twelve cores. The
views are built from the routed database by ``make views`` and written to build/views/:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - bpu.gds
     - layout, kit cells and macro abstracts merged as the flow streams them
   * - bpu.lef
     - abstract with pins, obstructions on M1 to M7 and the M9 supply straps as pins
   * - bpu_SS.lib, bpu_FF.lib
     - timing models at SS 0.63 V 100 C and FF 0.77 V 0 C, each written in a session with only its corner loaded
   * - bpu.v
     - routed netlist, with the scan ports and the twelve stitched chains
   * - bpu_SS.spef, bpu_FF.spef
     - extracted parasitics of the routed database
   * - bpu.sdc
     - constraints of the block (constraints/bpu.sdc, which selects its mode by SIGNOFF_MODE)

The SRAM macros have a typical timing view only. Their delays carry a 10% derate in every corner, so every timing
figure that involves a macro, including the timing models, is an estimate.

Outline and pins
----------------

The die is 254.88 x 129.6 um and the core 250.56 x 125.28 um, with a 2.16 um margin on every side. The outline was
sized at RTL freeze from 53% starting utilization (52.6% after rounding to the row grid) and is fixed. The keep-out
for the core's supply-droop detector is 20 x 20 um with its lower-left corner at (112.32, 94.23) in die coordinates
(the core's (110.16, 92.07)).
It holds no cells or macros and no wire below M6. Signal pins lie on M4 (east and west edges) and M5 (south edge).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - East
     - ``fetch0_*``, ``fetch1_*``, ``dec_redirect_*``
   * - South
     - ``clk`` and ``rst_n`` at the middle, ``exe_redirect_*``, ``ret0_*``, ``ret1_*`` east of them
   * - West
     - ``hclk``, ``hresetn``, the AHB-Lite signals, ``test_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``

Port budgets are those of doc/interface.rst and count from the mean clock arrival at the block's registers. The
parent drives each input through a cell no stronger than BUFx2 and loads each output with at most 5 fF.

Clocks and resets
-----------------

``clk`` (800 MHz) and ``hclk`` (400 MHz) are asynchronous in operation and run in phase at 10 ns in scan shift. The
block's clock tree starts at each clock pin, so the parent balances to the pin. ``rst_n`` and ``hresetn`` are
synchronous, asserted and released on their own clock by the parent's reset controllers, and must stay low for at
least 8 ``clk`` and 4 ``hclk`` cycles. Every crossing between the two clocks is inside the block.

Power
-----

``VDD`` and ``VSS`` are the M9 straps (1.6 um wide, alternating, each rail at a 5.4 um pitch). The chip's bumps are expected on a
50 um grid of each rail, directly on those straps, and the block's static IR figure is computed with sources at
those points, so it includes the spreading in the block's own M8 and M9. The chip's grid above the block adds its
own drop, and the two must share the 3% of the supply between them. The SRAM power assumptions, which are
estimates, are 3.0 mW per 256x64 macro, 2.0 mW per 256x34 and 1.5 mW per 64x64 (52 mW for the 22 macros).

Test
----

Memory BIST is started and read over the AHB-Lite slave (register map in doc/interface.rst). A run takes 5,123
``clk`` cycles and holds the predictor and queue in reset meanwhile, so fetching restarts with an execute redirect.
Scan has twelve chains, described in doc/scan_chains.rst, with the order of every chain in doc/scan_chain_order.txt.
In ``shift`` and capture ``test_mode`` is high: the macros then take their inputs from the scan-loaded BIST
registers, and their writes are blocked while ``scan_en`` is high.
