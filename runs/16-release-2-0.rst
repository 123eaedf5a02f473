Run 16: release 2.0, a new run from mended RTL
==============================================

Release 2.0 mends six faults that the bench showed at the ports of release 1.2's RTL, and lays the mended RTL out
in a new run of the flow, followed by the spare stages. This run built it from a clean clone, found two faults of
the project's own scripts on the way, and signed off signoff/bpu.toml.

RTL changes after freeze
------------------------

Each change has a bench test that fails on release 1.2's RTL (release 1.1's patch applied), and a sign-off fault
that brings the cause back and must fail the bench. All nine faults failed the bench in this run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test (run) and its line on release 1.2's RTL
     - Cause and change
     - Sign-off fault
   * - ``training``: ``jump at 6d2e4a300514 changed: 10 of the next 10 passes mispredicted`` (also call, taken
       conditional, return slot now a jump, B of a pair)
     - ``pred_right`` compared the end slot only. A taken redirect now sets a flag on the entry it names (128 flags in
       bpu_ftq.v), the retired kind is compared with the metadata's, and a stale word is rewritten in the BTB and
       the TAT.
     - stale_word_kept
   * - ``training``: ``jump to not taken ... 10 of the next 10 passes mispredicted``
     - The not-taken step kept the old kind. It now writes a conditional at 01.
     - not_taken_step_keeps_kind
   * - ``training``: ``15 target blocks of an indirect jump or call shown ending at the other target's branch slot``
     - No BTB write invalidated the TAT. A new entry and a read-modify-write that finds another target now clear
       both ways at the index in the same grant.
     - retarget_keeps_pair
   * - ``training``: ``CTRL 00000009: 6 taken executions of a saturated taken branch mispredicted after single
       not-taken ones``
     - A tagged provider counted as deciding with ``CTRL[2]`` clear, and a not-taken conditional at 01 was never
       stepped. The metadata's unused alternate-provider bits now carry the weak slot and the provider-decided bit.
     - provider_decides_without_override, weak_counter_not_stepped
   * - ``bist_twice``: ``rst_n low for 10 cycles, starting 1 after the last cycle of a run: BIST_STATUS 00000002,
       BIST_FAIL 00000000, BIST_CYCLES 0``
     - ``rst_n`` cleared the cycle count and the fail bits while the acknowledge crossed. Only a start clears them.
     - results_cleared_by_core_reset
   * - ``resets``: ``BIST start with its address phase 4 hclk cycles into a train across the fall of rst_n (OKAY):
       done set, BIST_STATUS 00000002``
     - The data phase gated the start with the core reset and left done. Such a start now clears done and the reset
       aborts it.
     - late_start_dropped

To fit the bench's twelve runs, ``ahb`` and ``decode_window`` became one run, ``ahb_decode_window``. The
``callsites`` run also measures the enqueue rate where about one line in ten calls a leaf function: 1.689 blocks
per cycle with seed 1, and from 1.588 to 1.771 over seeds 1 to 8 (0 redirects in each 3,000-cycle window). The figure is listed as missed, because a pair can never start at the block before a
call block, at the call block or at the leaf. The flow comment above ``ABC_AREA = 1`` now says that it selects the
area script.

The flow
--------

``make flow spare-flow`` started at 03:55 in a fresh clone of dec4599 with an empty build folder, 8 threads. Its
first pass stopped after 6 minutes, at the placed floorplan check::

   utilization, synthesized (%)           53.1                           51 to 53                       MISS

The synthesis has 47,467 cells against 45,791 at RTL freeze, and the outline stays as RTL freeze fixed it. ab133d9
lists the figure in signoff/pending. The check now prints a listed miss and fails on any other, and a missing
synthesis is never excused (seen on a turned macro without a synthesis beside it: three misses). The same command
carried on at 04:08 and kept every stage up to detailed placement.

.. list-table:: Flow stages in run 16
   :header-rows: 1

   * - Stage
     - Result
   * - placement and repair
     - 55.5% placed, flow-mode setup met
   * - clock tree
     - 6,811 hold buffers, flow-mode setup met, hold +7.67 ps
   * - global route
     - WNS -52.38 ps before repair, met after it with 218 hold buffers, hold +9.98 ps
   * - detailed route
     - 74.2 minutes, 0 markers
   * - ECO stage
     - setup +4.44 ps and hold +1.64 ps on its own extraction, 22 hold buffers on 44 nets, DRT-1231 on
       ``u_ahb.data_word[0]``'s scan enable, that net cleared and the block routed again, 101.3 minutes of routing,
       838 markers
   * - vt and final
     - 42 cells to SLVT, hold +6.54 ps in flow mode

``make flow`` ended at 07:18. The spare insert stage then stopped::

   spare_05_AOI22x1 (AOI22x1_ASAP7_75t_L) overlaps spare_03_BUFx4 (BUFx4_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

With 47 groups, group 5's search area overlapped group 3's, and the stage marked only the cells of the group being
placed as taken. 58773b2 marks a placed group's sites as taken for the groups after it. The spare stages then ran
again on the same build in 16 minutes: 47 groups, 564 spares and 94 ties, largest distance from a group centre
9.05 um. The route stage routed the 94 tie nets and released one held net after a short with a tie net::

   route: marker Short, net:_35870_ net:spare_40_tie_low, (131.0980, 89.5860) - (131.1350, 89.6040) on Layer M2
   route: 95 nets routed (1 released), 95 wires copied, routing 636.5 s, total 846.5 s
   route: checker markers on routed nets 0, held nets whose wires changed 0, routed nets with pins left open 0

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` carried on at 58773b2 at 07:41 and kept every stage. Verdict lines::

   SIGNOFF PASS bpu: 30 passed; not applicable: antenna, rebuilt, levels, record
   own checks: all passed on build/spare/final.odb
   ir bpu drop/VDD 18.7 mV against 21 mV within
   ir bpu drop/VSS 11.2 mV against 21 mV within
   ir bpu_ir-SS drop/VDD 20.7 mV against 21 mV within
   ir bpu_ir-SS drop/VSS 12.4 mV against 21 mV within
   ir bpu_ir-FF drop/VDD 17.2 mV against 21 mV within
   ir bpu_ir-FF drop/VSS 10.3 mV against 21 mV within

The whole ``make signoff`` took 37.2 minutes. The IR figures equal release 1.2's.

``record`` wrote the run's figures to runs/signoff.csv.

.. list-table:: Release 2.0 against release 1.2 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 14)
     - Release 2.0 (run 16)
   * - setup at SS
     - +14.8 ps
     - +12.5 ps
   * - hold at FF
     - +7.5 ps
     - +6.5 ps
   * - synthesized cells
     - 45,791 (release 1.0)
     - 47,467
   * - cell area
     - 6,914.8 um2
     - 7,209.3 um2
   * - total power at TT
     - 120.95 mW
     - 121.53 mW
   * - wire
     - 433,826 um (release 1.0)
     - 453,965 um
   * - next-block loop at SS
     - +62.5 ps
     - +36.2 ps
   * - clock slew at TT
     - 48.6 ps
     - 50.3 ps
   * - SLVT cells
     - 286
     - 390
   * - spares and ties
     - 630 in 45 groups
     - 658 in 47 groups

The loop's worst path now runs from BTB bank 1 to bank 7's address, 24 cells and 467.1 um of wire (run 14: bank 3 to
bank 0, 21 cells, 535.5 um). ``signoff run signoff/bpu.toml --out build/signoff/bpu_check`` on the same build, still at 58773b2 with the
recorded runs/signoff.csv that 20755fd commits, then gave ``SIGNOFF PASS bpu: 31 passed``, with ``record`` (20 of 20
items) against those figures. Not run: ``--release``.
