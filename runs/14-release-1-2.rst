Run 14: release 1.2, spare cells on release 1.1
===============================================

Release 1.2 adds 45 groups of spare gates to release 1.1's routed block, with their tie cells, and routes only the
tie nets. It also adds the bench test of review row S-3. This run developed the spare stages on run 13's build,
rebuilt releases 1.0 and 1.1 from a clean checkout, and signed off release 1.2's configuration,
signoff/bpu_spare.toml.

Spare placement and tie routing
-------------------------------

The spare stages were developed on a copy of run 13's build, whose release 1.1 database is the one the clean
checkout rebuilds. Release 1.1's route stage is kept as it is, so it routes the tie nets with every other wire held,
and it releases a held net, that is routes it again, when the router leaves a marker against it. A release breaks
release 1.2's aim, which is that only the tie nets change, so the placement had to give the router nothing to
release. The trials below each ran eco/spare/insert.tcl and then eco/route.tcl (4 threads).

.. list-table:: Spare placement trials on run 13's build
   :header-rows: 1
   :widths: 40 14 46

   * - Placement
     - Largest spread
     - Route stage
   * - legalizer at the group centres
     - 20.1 um
     - not run, groups in the FTQ channels scattered
   * - legalizer, centres where twice the group's area is free
     - 2.7 um
     - 172 markers after the first pass, 41 after three, all M2 shorts between tie nets and held nets at spare
       pins; held nets released
   * - own site choice, no held M2 wire over a pin's tracks (one clear track per pin)
     - 2.4 um
     - 110, then 12 after three passes; held nets released
   * - ties first, two clear M2 tracks per pin
     - 3.1 um
     - 76, then 7: seven held nets released, a clock net among them
   * - every M2 track over a wired pin clear, search to 14 um
     - 13.9 um
     - 112, then 0; the checker found same-net end-of-line spacing where two pins of one cell were on one tie
   * - as above, inputs alternating between the two ties
     - 13.9 um
     - 113, then 1: one held net released
   * - as above, centres moved to the least wired place within 4 um (6 um in a second trial)
     - 9.9 um
     - 105 (104), then 0; the checker found end-of-line spacing on a short M2 jog where a held M3 wire ran over the
       pin
   * - as above, no held M3 wire within 0.1 um over a narrow wired pin, two clear M3 tracks over a wide one,
       search to 20 um
     - 9.9 um
     - 95, then 0; no release and no checker marker (release 1.2)

Stricter rules failed to place a group at all: a whole cell clear of held M2 wires, clear M2 tracks four or eight
sites beyond a pin, and every M3 track over a wide pin clear. The first two trials also stopped when the route
stage deleted far cells from its scratch copy, because the spares were already ``dont_touch``. The mark is now set
in release 1.2's final stage (eco/spare/final.tcl).

The stage report of the last trial::

   Cells against release 1.0: 630 added, 0 removed, 0 resized, 0 swapped to another flavour in place, 0 moved
   Nets routed: 90
   Routing: 442.9 s in 1 attempts, 602.2 s for the stage, 4 router threads
   Router markers on routed nets: 0 over all attempts, 0 in the last
   Checker markers on routed nets: 0 in 45 windows (63 other markers there, on held nets only)
   Held nets whose wires changed: 0
   Routed nets with pins left open: 0

The route stage names its reference database release 1.0, as it was written for release 1.1. Here the reference is
release 1.1's final database. The 63 other checker markers lie on held nets, in release 1.1's wiring, and sign-off's
``drc`` passes the layout.

Releases 1.0 and 1.1 from a clean checkout
------------------------------------------

``make flow eco-src eco-flow`` started at 02:18 in a fresh clone of d72e675 with an empty build folder, 8 threads.
No commit after release 1.1 changes a file that a release 1.0 or 1.1 stage reads. The first pass ran 91.4 minutes
and repeated run 13 up to release 1.0's ECO stage (global-route WNS -8.88 ps, detailed route 61.4 minutes, the same
29 ECO cells and DRT-1231 on the same pin). There the kernel killed the stage::

   Out of memory: Killed process 16283 (openroad.bin) total-vm:26543312kB, anon-rss:25760052kB

Two routing trials of the spare stages had been started beside it, and the three together needed more than the
machine's 47 GB. The same command started again at 04:00 in the same build. Make kept every stage up to the routed
database and ran release 1.0's ECO again (82.0 minutes, detailed route 80.5, the same 848 router markers), the vt
stage (no swap), the final stage and the stream, then release 1.1's ECO (its route stage routed the 8 nets in 50.8
s, no marker). The second pass took 91.3 minutes. From then on no other routing ran beside the clean run, and the
development jobs ran at a raised OOM score. Release 1.0's and release 1.1's final databases are byte for byte those
of run 13 (``cmp``).

Release 1.2
-----------

The clone was fast-forwarded to 11b574b and ``make signoff`` started at 05:32 on the same build. It kept every
release 1.0 and 1.1 stage and went on with release 1.2.

.. list-table:: Release 1.2 in run 14
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - insert
     - 2.4 min
     - 41 covering and 4 density groups, 540 spares and 90 ties, largest spread 9.9 um, 2,749 fill cells changed
   * - route (release 1.1's stage)
     - 10.6 min (routing 7.8 min)
     - 90 tie nets in one attempt, 0 router and 0 checker markers on them, 0 held wires changed, 0 open pins
   * - final and stream
     - 0.5 min
     - fill, placement check, supply connection, 630 cells ``dont_touch``
   * - views
     - 3.7 min
     - GDS, LEF, Liberty at SS and FF (one session each), netlist with the spares, SPEF, SDC of four modes
   * - sign-off
     - 12.1 min
     - SIGNOFF PASS bpu_spare, 31 passed, ``record`` included
   * - own checks and IR at SS and FF
     - 14.6 min
     - all passed

The route stage's database and release 1.2's final database are byte for byte those of the development build. The
whole ``make signoff`` took 44.1 minutes. Verdict lines::

   SIGNOFF PASS bpu_spare: 31 passed; not applicable: antenna, rebuilt, levels
   own checks: all passed on build/spare/final.odb
   ir bpu_spare drop/VDD 18.7 mV against 21 mV within
   ir bpu_spare drop/VSS 11.2 mV against 21 mV within
   ir bpu_spare_ir-SS drop/VDD 20.7 mV against 21 mV within
   ir bpu_spare_ir-SS drop/VSS 12.4 mV against 21 mV within
   ir bpu_spare_ir-FF drop/VDD 17.2 mV against 21 mV within
   ir bpu_spare_ir-FF drop/VSS 10.3 mV against 21 mV within

``signoff run signoff/bpu_spare.toml --release --out build/signoff/bpu_spare_release`` on the same build then gave
SIGNOFF PASS in 11.9 minutes, with nothing open.

.. list-table:: Release 1.2 against release 1.1 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 13)
     - Release 1.2 (run 14)
   * - placed cells
     - 54,323
     - 54,953
   * - cell area
     - 6,852.5 um2
     - 6,914.8 um2
   * - leakage at TT
     - 2.9115 mW
     - 2.9124 mW
   * - total power
     - 120.945 mW
     - 120.947 mW
   * - worst setup (SS) and hold (FF)
     - +14.9 ps, +6.3 ps
     - +14.8 ps, +7.5 ps
   * - [frozen] cells added, removed, resized, moved, nets rerouted
     - 3, 2, 0, 0, 10 (against release 1.0)
     - 630, 0, 0, 0, 90

The spare check on the final database::

   INVx1         45    21.65 um  (252.48, 71.69)
   BUFx2         45    21.74 um  (252.48, 71.69)
   NAND2x1       45    20.00 um  (178.15, 61.42)
   check_spares: every type within 25.0 um of every logic cell

The S-3 test passed in the bench on release 1.1's RTL, and sign-off's ``faults`` item saw it fail with the hold
taken out of the slave::

   caught by bench:run/test=bist_twice: BENCH FAIL BIST start at offset -2, before done could be seen:
   BIST_STATUS 00000006 when done rose

No release 1.3 was needed.

``make -k release-checks-bad`` on this build saw every own check fail on its bad input, the spare check on release
1.2's database with the group nearest the west edge's middle deleted (a logic cell then 28.7 um from the nearest
INVx1). Its first run on the development build stopped at vt-share's bad case, whose script swapped
every LVT cell to SLVT and met the ``dont_touch`` spares (ODB-0368); the script now clears the mark on its copy
first (11b574b).

``make integration-figures`` on this build first stopped because the spares' open outputs are drivers without
parasitics; the script now passes over pins without a net (ae4fdbe). Its figures are within 1.5 ps of run 13's:
internal hold +7.5 ps at FF in every mode, the BIST select's paths +500.2 ps setup at SS and +16.1 ps hold at FF.
The reference register for ``clk`` at FF is now another one, 0.4 ps earlier, since several lie as near the mean.

Not run or open
---------------

- No metal-only change has been made on the spares.
- Release 1.0's and release 1.1's own sign-off configurations were not run again on this build. Their databases
  are the files that run 12 and run 13 signed off.
- The development build's trials are not kept; the table above gives their outcome.
- 03036df, after the run, made the insert stage read each net's wires once and look spares up by name. On this
  build's release 1.1 database it wrote a byte-identical insert.odb and report in 1.2 minutes (2.4 before). The
  route and final stages were not run again on it; their inputs are the same files.

