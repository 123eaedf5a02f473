Mercedario-BPU integration notes
================================

The block is delivered as one flat hard macro, ``bpu``, with the same views for every one of the twelve cores. The
release is 2.2, built by run 19 and signed off by ``make signoff`` (SIGNOFF PASS). It is a new run of the whole flow
from the mended RTL on release 1.2's floorplan, pins, macros and power grid, with spare cells placed and tied on the
flow's final database (section Spare cells). Its pins, outline, macros and grid are those of release 2.1. Against
release 2.1 the update path takes the check grant only for the two-ahead writes that need it. The tables and figures
in these notes come from run 17 on release 2.1's final database, except where a table or the text names another
run; they were not made again from run 19. ``make integration-figures`` on run 19 gives the worst internal hold slack
as +2.4 ps at FF in func, bist and capture (+4.3 ps in run 17), which is below the +5 ps margin named in section Timing
margins, and the BIST select's own paths at setup +377.2 ps (SS) and hold +16.0 ps (FF). The timing tables are made
by ``make integration-figures`` with sign-off's SPEF.

Hand-off views
--------------

``make views`` writes the views from the final database and its stream in build/flow to build/views. It never
rebuilds a flow stage, so the flow must have run first. ``make release-views`` writes the same views of release
2.1 from its final database in build/spare to build/spare/views, with constraints/bpu.sdc and its four modes. The
netlist holds the 700 spare and tie cells, and the stream and abstract are written from the same database.
``make views-check`` reads the views back against the database, and the check includes the keep-out below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content and use
   * - bpu.gds
     - Layout with the kit cells merged. The SRAM macros are empty cells, because their views have no layout, so the
       chip's stream merges the macro layouts by cell name.
   * - bpu.lef
     - Abstract for placing and routing the parent. Signal pins lie on M4 and M5, and the ``VDD`` and ``VSS`` M9
       straps are the supply pins. Obstructions cover M1 to M9 over the outline except a 0.75 um strip along the
       north edge (run 17), so the parent does not route over the block. Over the keep-out M1 to M5 and the
       threshold-voltage implants are left open, and an ``OVERLAP`` outline lets the supply-droop detector overlap
       the block there.
   * - bpu_SS.lib, bpu_FF.lib
     - Timing models for the parent's timing and clock tree, at SS 0.63 V 100 C and FF 0.77 V 0 C. Each is written in
       a session with only its corner loaded, from the functional mode and the extracted parasitics below. Port drivers
       are left out, since the parent times its own. The clock pins carry the block's insertion delay as
       min_clock_tree_path and max_clock_tree_path.
   * - bpu.v
     - Routed netlist without filler and tap cells, with the scan ports and the twelve stitched chains, for flat
       timing and gate-level simulation in the parent.
   * - bpu_SS.spef, bpu_FF.spef
     - Extracted parasitics of the routed database for flat timing with bpu.v. The kit's extraction rules have a
       single corner, so both files hold the same values.
   * - bpu_func.sdc, bpu_bist.sdc, bpu_shift.sdc, bpu_capture.sdc
     - Constraints of each mode as the timer holds them, with the port budgets resolved against the block's reference
       registers. They time the block alone from bpu.v and the SPEF.
   * - bpu.sdc
     - The source constraints (constraints/bpu.sdc). The mode is chosen by
       ``SIGNOFF_MODE`` (func, bist, shift or capture).
       The port budgets need the sign-off's helper (/opt/signoff/sdc.tcl) for the mean clock arrival and
       ``::clock_tree_built`` set.

The SRAM macros have a typical view only. Their delays carry a 10% derate in every corner, so every figure that
involves a macro, including the timing models, is an estimate (see SRAM power assumptions).

Outline and pins
----------------

The die is 254.88 x 129.6 um and the core 250.56 x 125.28 um, with a 2.16 um margin on every side. The outline was
sized at RTL freeze from 53% starting utilization (52.6% after rounding to the row grid) and is fixed. The keep-out
for the core's supply-droop detector is 20 x 20 um with its lower-left corner at (112.32, 94.23) in die coordinates
(the core's (110.16, 92.07)). It holds no cells or macros and no wire below M6. Signal pins lie on M4 (east and west
edges) and M5 (south edge).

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

The parent drives each input through a cell no stronger than BUFx2 and loads each output with at most 5 fF.

Supply-droop detector
---------------------

The keep-out is reserved for the power team's supply-droop detector, which the parent places in every instance of
the block. The block has no cell, rail or wire below M6 there. Its M6 to M9 straps and some of its M6 and M7
signal wires cross the keep-out.

.. list-table:: Keep-out in the abstract (die coordinates, um)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Keep-out
     - (112.32, 94.23) to (132.32, 114.23)
   * - Open over the keep-out
     - M1 to M5, the cut layers V0 to V4 and the threshold-voltage implants
   * - Obstructed over the keep-out
     - M6 to M9
   * - ``OVERLAP`` outline
     - the outline less the keep-out

The detector is placed with its whole outline inside the keep-out. A placer that reads the ``OVERLAP`` layer lets two
cells overlap where their overlap shapes are apart, and a cell without ``OVERLAP`` shapes of its own, such as the
detector, overlaps by its outline. The kit's technology LEF has the ``OVERLAP`` layer commented out, so the parent's
technology must define it (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``), or the outline is dropped and the block
excludes the detector. The detector's shapes on M1 to M5 keep each layer's spacing to the edges of the keep-out,
because the block's rails and wires reach those edges.

The detector measures the block's own grid. Inside the keep-out the only supply is the eight M6 straps, which run
east to west across it, 0.544 um wide and alternating at a 2.7 um pitch. The detector joins them with V5 vias from
its own M5. The straps are not pins of the abstract and M6 is obstructed there, so the parent's router does not
make these vias, and they are drawn in the detector's layout or added to the chip's layout by the power team.

.. list-table:: M6 straps across the keep-out (lower edge, die coordinates, um)
   :header-rows: 1
   :widths: 14 86

   * - Rail
     - y
   * - ``VDD``
     - 96.901, 102.301, 107.701, 113.101
   * - ``VSS``
     - 94.201 (0.515 um of it inside the keep-out), 99.601, 105.001, 110.401

The abstract gives the detector's signals no way out of the keep-out. M1 to M5 are obstructed on every side of it and
M6 and above over it, and the block has no ports for the detector. A route for those signals through or over the
block has to be agreed before the chip's floorplan is closed.

Clocks
------

``clk`` (800 MHz) and ``hclk`` (400 MHz) are asynchronous in operation and run in phase at 10 ns in scan shift. Every
crossing between the two clocks is inside the block. The block's clock tree starts at each clock pin, so the parent
balances to the pin and counts the insertion delay below it, which the timing models carry. In run 17's SPEF the
wire from the ``clk`` pin to its first buffers has 11.1 fF and that from the ``hclk`` pin 1.5 fF, to which the
buffers' input pins add. The worst clock slew at a register pin is 55.5 ps at TT in run 17's sign-off, against the
60 ps limit.

The insertion delays below are without OCV derate and start from an ideal edge at the clock pin, with no driver at
the pin. Every port budget counts from a reference edge, the clock's arrival at one reference register of the block.
The constraints take the register whose arrival is nearest the mean over the clock's registers at every corner, and
the last column gives its arrival after the edge at the clock pin. The parent's tree ends at that pin, so a parent
register is clocked at the reference edge when its clock arrives that much later than the block's clock pin.

An input budget runs from the reference edge to the arrival of the data at the input of the parent's driving cell.
The block counts the delay of that cell, no stronger than BUFx2, into its pin. An output budget runs from the time
at which the data is stable at the block's output pin, with 5 fF on it, to the next reference edge, one period
later. An input with a 450 ps budget, for example, must reach the driving cell 450 ps after the reference edge.
For hold, an input changes no earlier than the reference edge, and an output keeps its value until the reference
edge (minimum delays of 0 ps). A parent register clocked at the reference edge meets the budgets as stated. A
register clocked later takes the difference from the input budgets, and one clocked earlier takes it from the
output budgets.

The constraints drive ``clk`` and ``hclk`` through the BUFx2 port driver like every other input, so in the block's
own timing the reference edge lies one driver delay after the clock's edge. A budget counts from the reference
register either way, and the table gives that register's arrival from the pin, without the driver.

.. list-table:: Clock insertion delay, run 17 (ps)
   :header-rows: 1
   :widths: 10 10 20 16 22 22

   * - Clock
     - Corner
     - Registers
     - Register mean
     - SRAM clock pins
     - Port reference from the pin
   * - ``clk``
     - SS
     - 239.3 to 315.8
     - 282.4
     - 295.8 to 342.4
     - 283.4
   * - ``clk``
     - FF
     - 150.0 to 204.0
     - 174.6
     - 180.4 to 220.6
     - 175.1
   * - ``hclk``
     - SS
     - 113.1 to 134.7
     - 119.4
     - none
     - 122.1
   * - ``hclk``
     - FF
     - 68.6 to 72.2
     - 70.4
     - none
     - 70.7

The insertion delays were measured with OpenSTA on run 17's final database and sign-off SPEF, one corner per
session (``make integration-figures``). The port reference is measured in the same session, as the midpoint of the
reference register's early and late arrival. The register is the one that the constraints choose with the port
driver, as in the sign-off.

Timing margins
--------------

Setup is kept at 0 ps or better in every mode at both corners. Hold on internal paths is kept at +5 ps or better
at sign-off at both corners, because the twelve instances are timed flat in the parent, where hold inside a block
reads several ps worse than in the block alone. In run 17 the worst internal hold path is at +4.3 ps at FF in func,
bist and capture, which misses that margin, +7.3 ps in shift and +23.6 ps or more at SS. It is also the block's worst
hold, a scan connection from ``u_bist.bist_cycles[12]`` to the scan input of ``u_bist.armed``. The worst hold on an
input path is +6.5 ps at FF, from ``fetch*_ready`` or ``dec_redirect_*`` with the minimum input delay of 0 ps. The
worst setup is +9.5 ps at SS in func and bist, on an input path from ``rst_n``, and the worst internal setup is
+10.8 ps.

.. list-table:: Worst slack by path class, run 17 (ps)
   :header-rows: 1
   :widths: 10 10 13 13 13 13 14 14

   * - Mode
     - Corner
     - Setup, internal
     - Setup, from inputs
     - Setup, to outputs
     - Hold, internal
     - Hold, from inputs
     - Hold, to outputs
   * - func
     - SS
     - +10.8
     - +9.5
     - +463.0
     - +23.6
     - +31.8
     - +81.9
   * - func
     - FF
     - +348.1
     - +204.7
     - +584.4
     - +4.3
     - +6.5
     - +41.3
   * - bist
     - SS
     - +10.8
     - +9.5
     - +463.0
     - +23.6
     - +31.8
     - +81.9
   * - bist
     - FF
     - +348.1
     - +204.7
     - +584.4
     - +4.3
     - +6.5
     - +41.3
   * - shift
     - SS
     - +946.4
     - +6,346.3
     - +6,557.9
     - +30.4
     - +31.0
     - +87.8
   * - shift
     - FF
     - +1,094.5
     - +6,629.8
     - +6,751.0
     - +7.3
     - +8.4
     - +42.1
   * - capture
     - SS
     - +946.4
     - +6,354.4
     - +6,568.5
     - +23.6
     - +31.8
     - +81.9
   * - capture
     - FF
     - +1,094.5
     - +6,633.9
     - +6,753.5
     - +4.3
     - +6.5
     - +41.3
   * - bist, BIST select
     - SS
     - +407.9
     - none
     - none
     - +42.7
     - none
     - none
   * - bist, BIST select
     - FF
     - +738.7
     - none
     - none
     - +15.6
     - none
     - none

The rows are from run 17 on release 2.1's database. Internal paths start at register or macro clock pins and end at
register, clock-gate or macro inputs. In run 16 the worst internal setup path in func ran from the address register
``u_nba.p1_pc[45]`` to the enable of a return-stack clock gate and passed no macro. Run 17's reports do not name
their worst internal path. Paths under the crossings' one-period bound are counted and are far from the worst.

The BIST select rows hold the paths through the output of the select register ``u_bist.bist_busy``. They end at the
select of every macro input mux, at the registers that the core reset clears and in the BIST controllers. The func
mode holds the register by case analysis, so these paths are timed in bist, where the register is free. No such path
starts at an input.
Capture is timed at the tester's 10 ns period with every port at 30% of it.

The port budgets are given in *Mercedario-BPU ports and registers* and in constraints/bpu.sdc. The table gives how
each group of ports meets its budget in func. A positive setup slack is time that the parent may add to the budget.
Hold assumes a minimum input delay and output delay of 0 ps.

.. list-table:: Port timing against the budgets, run 17, func (ps)
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Ports
     - Budget
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``fetch*_ready``, ``dec_redirect_*``
     - input 450
     - +25.6
     - +31.8
     - +6.5
   * - ``exe_redirect_*``, ``ret*``, ``rst_n``
     - input 680
     - +9.5
     - +33.2
     - +6.9
   * - AHB-Lite inputs, ``hresetn``
     - input 1,100
     - +1,071.7
     - +34.3
     - +9.2
   * - ``scan_in``
     - input 375
     - +547.5
     - +49.3
     - +31.2
   * - ``fetch*_valid``, ``fetch*_addr``, ``fetch*_slots``, ``fetch*_qidx``
     - output 500
     - +463.0
     - +110.5
     - +56.0
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - output 1,100
     - +968.5
     - +81.9
     - +41.3
   * - ``scan_out``
     - output 375
     - +564.1
     - +97.6
     - +47.6

The port figures were measured with OpenSTA on run 17's final database and sign-off SPEF, with the constraints as
the sign-off reads them, and agree with the sign-off's worst port slacks in func. ``test_mode`` and ``scan_en`` are
held constant in every mode and have no timed path.

Resets
------

``rst_n`` and ``hresetn`` are synchronous. Each is asserted and released on its own clock by the parent's reset
controller and must stay low for at least 8 ``clk`` or 4 ``hclk`` cycles. The two may be released in either order.
At power-on the parent brings the block up as follows.

1. Both resets are held low with both clocks running.
2. Both resets are released, in either order.
3. ``BIST_STATUS[3]`` is read until it reads 0. It reads 1 from the release of ``hresetn`` until the later of two
   ``hclk`` cycles after that release and 6 to 7 ``hclk`` cycles (15 to 17.5 ns) after the release of ``rst_n``.
4. BIST is started by writing 1 to ``BIST_CTRL`` and run to done (``BIST_STATUS[1]``), because neither reset
   initializes the tables, and a completed run leaves them all zero. A start answered with an ERROR was not
   performed. It means that the core is still in reset, and the sequence goes back to step 3.
5. The first execute redirect starts fetching.

Until ``BIST_STATUS[3]`` reads 0, every write to ``CTRL`` or ``BIST_CTRL`` gets an ERROR, so a start is either
refused or runs to done unless a later reset aborts it. The bit is set by ``hresetn`` and stays set until the core's
own state has crossed, so the sequence need not see it set before it waits for 0. A start that reads back with
done and busy clear while the bit is set was aborted by a core reset, and it is written again once the bit reads 0.
The effect of each reset on the registers, and the cycle
counts of the bit, are given in *Mercedario-BPU ports and registers*, section Resets and section AHB-Lite slave.

Test
----

Memory BIST is started and read over the AHB-Lite slave (register map in *Mercedario-BPU ports and registers*). A
run takes 5,123 ``clk`` cycles (run 17's sign-off) and holds the predictor and queue in reset meanwhile, so fetching
restarts with an execute redirect. Scan has twelve chains, described in *Scan chains*, with the order of every chain in
doc/scan_chain_order.txt. In shift and capture ``test_mode`` is high. The macros then take their inputs from the
scan-loaded BIST registers, and their writes are blocked while ``scan_en`` is high.

.. list-table:: Test pins by mode
   :header-rows: 1
   :widths: 12 11 11 22 22 22

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - ``scan_in``
     - ``scan_out``
   * - func
     - 0
     - 0
     - 800 and 400 MHz, asynchronous
     - any value, timed at 375 ps
     - toggles, ignored
   * - bist
     - 0
     - 0
     - 800 and 400 MHz, asynchronous
     - any value, timed at 375 ps
     - toggles, ignored
   * - shift
     - 1
     - 1
     - both 100 MHz, in phase
     - chain data, 3 ns budget
     - chain data, 3 ns budget
   * - capture
     - 1
     - 0
     - one pulse of ``clk`` or of ``hclk``, never both
     - held
     - ignored

A pattern keeps ``test_mode`` at 1 through load, capture and unload, at the tester's 10 ns period. ``scan_en`` is 1
for the shift cycles and 0 for the capture cycle. Shift pulses ``clk`` and ``hclk`` together, in phase, and the
capture cycle pulses exactly one of them, so each capture is a ``clk`` capture or an ``hclk`` capture. The two
domains are asynchronous in function, and their trees differ by about 163 ps at SS (register means of 282.4 ps and
119.4 ps above), so a capture that pulsed both in phase would make every crossing a hold-critical synchronous path.
With one clock per capture a crossing is launched only by the last shift edge, and no edge of the launching clock
falls at the capture edge, so the crossings keep their max-delay bound and have no hold relation in capture, as in
the other modes. The functional inputs, ``rst_n`` and ``hresetn`` among them, are set before the last shift edge and
held through the capture edge. In capture the clock gates follow their functional enables, and a ``clk`` capture
edge can read or write a macro. Macro read data is not controlled by scan and is a source of X in capture.

``test_mode`` and ``scan_en`` are static within each mode of the SDC, so their own timing is not checked at
sign-off. ``scan_en`` must settle within one shift period (10 ns) of a change, the bound that the flow repairs
against. Capture is a mode of its own in the SDC (``capture``) and is signed off at SS and FF like the others. In
shift and capture every other port also has 30% of the 10 ns period.

Spare cells
-----------

Release 2.1 carries 50 groups of spare gates over the logic, so that a fix found after the base layers are fixed
can be made in metal and vias alone. Each group holds 12 spares and a tie cell of each value, 700 cells in all. The
groups, their centres and the derivation are in the specification's Floorplan section, and doc/spare_groups.txt
lists every group's location, written by ``make spare-doc`` (scripts/check_spares.tcl) from the final database.
No metal-only change has been made on them.

.. list-table:: Spare types
   :header-rows: 1
   :widths: 26 12 12 50

   * - Type (LVT)
     - Per group
     - Total
     - Typical use in a fix
   * - INVx1, INVx2
     - 1 each
     - 50 each
     - an inverted term or enable
   * - BUFx2, BUFx4
     - 1 each
     - 50 each
     - a delayed or buffered signal, a hold fix
   * - NAND2x1, NOR2x1
     - 1 each
     - 50 each
     - an added term in a next-state equation, a gated enable
   * - AOI21x1, AOI22x1, OAI21x1, OAI22x1
     - 1 each
     - 50 each
     - an added product or sum term, a two-way select
   * - XOR2x2, XNOR2x2
     - 1 each
     - 50 each
     - a comparison or a polarity change
   * - TIELOx1, TIEHIx1
     - 1 each
     - 50 each
     - the constant inputs of the group's spares

On the flow's final database the spares and ties add 700 cells and 69.3 um2 of cell area (0.9%) and 1.00 uW of
leakage at TT, which is all the power that sign-off's power analysis gives them (run 17). They change no port, pin,
clock tree or existing cell.

The spares' inputs are tied, alternately to the low and the high tie of their group, and their outputs are open. The
spares and ties are placed where no existing wire crosses their pins on M2, they are ``dont_touch`` so that no repair
uses or removes them, and they are fixed in place. The tie nets are routed with every other wire held, and in run 17
no existing wire changed. The router's final check left 5 markers at one place, the end of ``spare_32_tie_low``'s M3
wire, which stand open in signoff/pending (spare-route). There are no spare flip-flops, so a fix that needs new state
cannot be made in metal alone.

A fix is mapped onto spares as follows. The changed RTL is synthesized and its changed register cones are compared
with the netlist, as eco/cones.py does. Each new gate is given a spare of its type, or of a type that does its
function with a tied input (NAND2 with one input high as an inverter, AOI21 with one input low as a NOR2), from the
group nearest the gate's loads. The spare's inputs are taken off the tie nets and connected to the fix's nets, its
output drives the new net, and unused inputs stay on their tie. The spare's ``dont_touch`` is cleared for the edit and
set again after it. No cell is added, moved or removed, so the base layers (active, gate, contacts and M1 inside the
cells) stay as they are, and only the changed nets are routed again, by eco/route.tcl, with every other wire held.
Such a change touches the routing layers M2 to M7 with the vias V1 to V6, and M1 only where a V1 lands on a cell pin;
M8, M9 and the supply grid stay. Its sign-off keeps ``base_layers`` in its [frozen] table.

Power
-----

``VDD`` and ``VSS`` are the block's supply pins, the M9 straps (1.6 um wide, alternating, each rail at a 5.4 um
pitch, 47 ``VDD`` and 48 ``VSS`` straps). The chip's bumps are expected on a grid of about 50 um for each rail,
directly on those straps, and the block's static IR analysis feeds each rail at those sites. The drop therefore
includes the spreading in the block's own M8 and M9. The sites are given in die coordinates, each a 1.6 um square
on the nearest strap of its rail.

.. list-table:: Bump sites assumed by the IR analysis (um)
   :header-rows: 1
   :widths: 12 60 28

   * - Rail
     - x
     - y
   * - ``VDD``
     - 16.66, 65.26, 113.86, 162.46, 216.46
     - 14.8, 64.8, 114.8
   * - ``VSS``
     - 40.96, 89.56, 138.16, 192.16, 240.76
     - 14.8, 64.8, 114.8

The specification allows a static drop of 3% of the nominal 0.7 V on each rail, 21 mV at every corner, for the
block and the chip's grid above it together. The sign-off analysis takes the power at TT with the workload's
activity, and ``make ir-corners`` repeats it with the power corner at SS and at FF.

.. list-table:: Static IR drop per rail against 21 mV
   :header-rows: 1
   :widths: 12 16 16 36 20

   * - Corner
     - ``VDD`` (mV)
     - ``VSS`` (mV)
     - Share of 21 mV
     - Run
   * - TT
     - 18.7
     - 11.3
     - 89.3% (``VDD``), 53.6% (``VSS``)
     - 17
   * - SS
     - 20.7
     - 12.4
     - 98.7% (``VDD``), 59.1% (``VSS``)
     - 16
   * - FF
     - 17.2
     - 10.3
     - 81.9% (``VDD``), 49.2% (``VSS``)
     - 16

At TT the drop is 2.68% of 0.7 V on ``VDD`` and 1.61% on ``VSS``. The SS and FF rows are run 16's and have not
been measured on release 2.1. In run 17 the worst ``VDD`` drop at TT lies at the east end of the south macro row, at
``u_ftq.u_fetch_odd.u_mem``, 32 um east of the last ``VDD`` bump column, where run 16 had it at every corner. The
block leaves the parent 2.3 mV of ``VDD`` at TT in run 17 and 0.3 mV at SS in run 16. The analysis counts the macros
at their Liberty power plus the assumption (next section). With the assumption alone the macro current would be
about half, but that analysis was not run.

SRAM power assumptions
----------------------

The specification assumes 3.0 mW per 256x64 macro, 2.0 mW per 256x34 macro and 1.5 mW per 64x64 register file. The
block has ten 256x64 macros (eight BTB banks and two TAT ways), eight 256x34 macros (two ways of each of the four
tagged tables) and four 64x64 register files (the queue), so the assumption comes to 30 + 16 + 6 = 52 mW.

The sign-off locks these figures per macro type (``macro_mw``) and adds each one on top of the power that the
macro's own Liberty view gives at TT for the workload's activity. The IR analysis uses that sum for each macro.

.. list-table:: Macro power in the IR analysis, run 17 (mW)
   :header-rows: 1
   :widths: 22 10 22 22 24

   * - Macro
     - Count
     - Liberty, all of that type
     - Assumption, all of that type
     - In the IR analysis
   * - 256x64
     - 10
     - 23.00
     - 30.00
     - 53.00
   * - 256x34
     - 8
     - 18.27
     - 16.00
     - 34.27
   * - 64x64
     - 4
     - 17.81
     - 6.00
     - 23.81
   * - all macros
     - 22
     - 59.07
     - 52.00
     - 111.07
   * - standard cells
     - 
     - 
     - 
     - 10.86
   * - block
     - 
     - 
     - 
     - 121.94

The macros thus draw about twice the assumption in the IR analysis. The drop under Power results from that sum, so
it counts the Liberty power of the macros on top of the assumption. No analysis with the assumption alone was run.

The macros' Liberty views are typical only, so the following figures are estimates: the macros' Liberty power and
with it the block's power and IR drop, every timing figure through a macro (including the next-block loop and the
latencies of the SRAM clock pins), and the macro arcs in the timing models.
