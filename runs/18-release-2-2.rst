Runs 18 and 19: release 2.2, the two-ahead write checked only where needed
===========================================================================

Release 2.2 mends two faults of release 2.1 in the RTL and the bench and lays the mended RTL out in a new run of the
flow (run 19), which ``make signoff`` signs off (SIGNOFF PASS).

The faults and their mends
--------------------------

Release 2.1 (cc967d9) took a check grant before every TAT write. Each costs one P1 cycle, and the calls workload of
``+test=callsites`` fell below release 2.0's figures. 4eeeb93 takes the check grant only for a marked write (plan,
Two-ahead pairing; review row R22-1). A write is marked when A was not predicted exactly from its own BTB word, or
when a grant that can change a target wrote A's word after A may have been looked up. It is not marked when A's own
update, just before B's, wrote A's word with A's target. A first version with 4 watch entries overflowed in the
cold passes of each program (every formed update was then marked) and read 1.685 at seed 1. With 16 entries the
calls workload reads release 2.0's figures at every seed (bench binaries of 729cdcd, cc967d9 and 4eeeb93, built
from the same bench):

.. list-table:: Calls workload, blocks per cycle
   :header-rows: 1

   * - Seed
     - 729cdcd (2.0)
     - cc967d9 (2.1)
     - 4eeeb93 (2.2)
   * - 1
     - 1.689
     - 1.614
     - 1.689
   * - 2
     - 1.640
     - 1.640
     - 1.640
   * - 3
     - 1.763
     - 1.733
     - 1.763
   * - 4
     - 1.621
     - 1.618
     - 1.621
   * - 5
     - 1.660
     - 1.658
     - 1.660
   * - 6
     - 1.771
     - 1.762
     - 1.771
   * - 7
     - 1.591
     - 1.584
     - 1.591
   * - 8
     - 1.686
     - 1.673
     - 1.686

A probe of the 4-entry build counted 13 check grants in seed 1's callsites run after 14,000 ns: 3 in the callsites
program that found the other branch of the same word (slot 4 against slot 5), and 10 in the calls workload's first
pass, all marked because the watch entries were full and all finding the word current. In the 16-entry build the
same probe counted only the 3 checks of the callsites program, none in the calls workload.

The new grant timing made ``+test=midline`` fail at every seed tried (2 to 7 as well as 1): its alternating branch
was mispredicted 43 times after warm-up. A trace of the tagged-table operations showed allocations of one history
(tag 147 at table 0, index e8) queued by mispredictions that retired before the first allocation took effect. They
took alternate ways, so the branch's other history (tag 05e) was evicted, and the two then evicted each other in
turn. The bench builds that check every write (release 2.1) and that check none (release 2.0's grants) passed by
their timing alone. An allocation that repeats the last one is no longer made, and one of another tag at the last
allocation's table and index takes the other way (review row R22-2).

b7b55ae adds the bench's judgement of the calls workload against release 2.0's figure at seeds 1 to 8. On
release 2.1's RTL it fails (1.614 against 1.689 at seed 1, 1.733 against 1.763 at seed 3). It adds three sign-off
faults: watch_entries_ignored (training: 56 of 547 pairs stale at seed 1), own_write_any_record (176 of 635) and
alloc_repeats (midline: 43 mispredictions). tat_write_unchecked was made again against the new lines (231 of 613).
``signoff run signoff/bpu.toml --only design,bench,faults`` at b7b55ae: bench 16 of 16, faults 13 of 13. With the
marks taken out one at a time in bench builds, the training run failed without the a_correct term (4 of 548 pairs
stale), without the buffer compare (201 of 687) and without the watch entries or a_pushed (above). Without the
head-of-buffer compare with the write of the cycle before it passed at seeds 1 to 8, so no bench run reaches that
case.

``signoff run --only coverage,mutants``: coverage passed (5 of 5). The mutants check stopped before drawing a
mutant, because with no mutant on ``+test=two_ahead_alias`` fails on the RTL as the check's Yosys reading gives it
("trained long ring transferred a block in only 138 of 200 cycles"). That run passes in Verilator on the RTL and on
the flow's synthesized netlist in a zero-delay gate simulation with Liberty cell models. On the check's reading,
the BTB write data of the new words written from 10,788 ns on carry all-ones tag, slot, kind and target bits 15:0
(ffff9c41b0a9ffff against e1979c41b0a92930 at index 92 of bank 4), while the record stage's tag and target registers
hold the same values in both simulations. With release 2.1's bpu_update.v the check passes this run; with
release 2.2's lines and every write checked it fails the same way. The record stage's registers
of both records agree in the two simulations, and clocking the eight buffer entries of the check's netlist by
``clk`` with their gate enables, in place of their gated clocks, left the same all-ones words, so a race between the
gated and the ungated clock is not the cause. The write data's path in that netlist (the new-word mux, the head
record's 8:1 mux, the entries' data inputs) was read and showed no fault; the first divergent signal was not found.
All 275 macro writes before 10,788 ns are the same in both simulations; then, after 2.8 us in which no macro is
written, the first new BTB word (bank 4, index 84) already differs (ffff9c41b0a9ffff against e1979c41b0a92850).

The flow
--------

``make flow spare-flow`` started at 19:14 in a fresh clone of 4eeeb93 with an empty build folder, 12 threads (the
flow's thread count was raised from 8 for this run).

.. list-table:: Flow stages in run 18 as far as they ran
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 52,789 cells, 17,095 um2 with the macros
   * - floorplan check
     - synthesized utilization 55.2% (listed miss), placed 57.8%, every other figure on target
   * - global route
     - no overflow on any layer, 604,329 um; flow-mode setup -1.20 ps (TNS -6.35 ps) after repair
   * - detailed route
     - 72.9 minutes, 0 violations at the end
   * - ECO stage
     - 18 hold buffers; its routing was stopped at 22:18, 90% into a pass with 1,750 violations

Run 18 was stopped at 22:18 because the RTL changed (below). Run 19, ``make flow spare-flow`` in a clean clone of
de1318e with 12 threads, started at 22:18. The session that started it ended at 22:35 in the clock-tree stage's
repair; ``make flow spare-flow`` was started again in the same clone at 22:42 and went on from the saved clock-tree
database (each stage reruns only when the checksums of its inputs change).

.. list-table:: Flow stages in run 19
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 52,083 cells, 17,013 um2 with the macros
   * - floorplan check
     - synthesized utilization 55.0% (listed miss), placed 57.4%, every other figure on target
   * - clock tree
     - 6,012 hold buffers; setup -0.70 ps (TNS -2.28 ps) and hold +6.97 ps in flow mode
   * - global route
     - no overflow on any layer, 584,151 um; WNS -77.45 ps before repair, -5.12 ps after it, 274 hold buffers,
       hold +4.12 ps
   * - detailed route
     - 64.6 minutes, 0 violations at the end
   * - ECO stage
     - setup -9.11 ps and hold +2.10 ps on its own extraction, 25 hold buffers, DRT-1231 twice (the scan enable of
       ``u_update.entry[0].hash[25]`` and the data input of ``u_update.entry[6].data[101]``), each net cleared and
       the block routed again; 93.5 minutes of routing, 1,647 markers left in its router's report
   * - vt and final
     - 126 cells to SLVT (4 swaps reverted for hold), setup from -8.88 to 0.00 ps, hold +2.34 ps in flow mode
   * - spare stages
     - 624 spares and 104 ties in 52 groups (largest distance from a group centre 6.79 um); 104 tie nets routed,
       0 checker markers on routed nets, 0 held nets whose wires changed, 0 routed nets with pins left open

The flow's stages ended at 01:49.

Sign-off of run 19
------------------

``make signoff SIGNOFF_ARGS=--record`` ran in the same clone, checked out at e452224 (the RTL and flow inputs of
de1318e, so no stage ran again). It gave SIGNOFF FAIL with one check failed: ``gatesim`` failed +test=callsites on
the synthesized and the final netlist with random initial contents (seed 2), at 1.687 blocks per cycle against
release 2.0's 1.689. Every other check passed, routing and drc included, and so did the own checks and the IR runs
at SS and FF. The bench's calls workload followed a program that started from whatever the macros held at power-up,
which the plan's power-on sequence clears by BIST. In Verilator the RTL read 1.670 with the same contents and
release 2.0's RTL 1.688. 77ec795 runs that BIST at the start of +test=callsites; release 2.0's and release 2.2's RTL
then both read 1.689 1.640 1.763 1.621 1.660 1.771 1.591 1.686 at seeds 1 to 8, with all-ones contents and with
random contents of seeds 1 to 3, so the judged figures stay as they were. On release 2.1's RTL the bench still
fails the calls workload (1.614 against 1.689 at seed 1, 1.733 against 1.763 at seed 3).

``make signoff SIGNOFF_ARGS=--record`` then ran again in the clone, checked out at 77ec795, from 02:49: **SIGNOFF
PASS**, 30 checks passed (antenna, rebuilt, levels and record not applicable), gate simulation 24 of 24. The own
checks passed on build/spare/final.odb, and the IR runs read within 21 mV at SS and FF. Its figures are in
signoff.csv.

.. list-table:: Sign-off of run 19 (77ec795)
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS
     - +12.9 ps in func and bist, +967.4 ps in shift and capture
   * - hold
     - +2.4 ps at FF and +20.8 ps at SS in every mode
   * - clock slew at register pins, TT
     - 52.5 ps against 60
   * - cell area, wire, vias
     - 7,910.0 um2 (63,141 placed cells), 480,147 um, 669,316
   * - power at TT
     - 122.74 mW, leakage 2.927 mW
   * - static IR drop
     - VDD 18.8 mV at TT, 20.8 mV at SS, 17.3 mV at FF; VSS 11.3, 12.4 and 10.4 mV
   * - routing and drc
     - 0 router violations; 0 judged drc violations on the 68 of 338 windows that the deck ran on (119,703 markers
       in the 16 rules that stock blocks break, not judged)
   * - own checks
     - 12 chains of 597 to 598 flops (0.17%), SLVT 0.8% (505 cells), loop +62.0 ps at SS (19 cells, 524.6 um),
       spares within 25 um of every logic cell, routed floorplan, views, scan shift and capture, four-state reset

``make integration-figures`` on the same database and sign-off SPEF: internal hold +2.4 ps at FF in func, bist and
capture and +7.1 ps in shift, against the +5 ps that the integration notes keep for a parent's flat timing; the
BIST select's own paths at setup +377.2 ps (SS) and hold +16.0 ps (FF). The notes' tables were not rewritten from
this run.

Excerpts of the tools' own lines (flow log, then the two ``make signoff`` logs)::

   eco: u_update.entry\[0\].hash\[25\]$_DFF_P_/SE has no access point, net7245 loses its wires
   eco: u_update.entry\[6\].data\[101\]$_DFF_P_/D has no access point, _10534_ loses its wires
   eco: detailed route 93.5 min
   vt: 4 swaps reverted for hold
   vt: 126 cells to SLVT
   insert: 624 spares and 104 tie cells placed, largest distance from a group centre 6.79 um
   route: checker markers on routed nets 0, held nets whose wires changed 0, routed nets with pins left open 0

   (e452224)
   fail synth/test=callsites: fails from seed2: BENCH FAIL calls workload at 1.687 blocks per cycle, below
     release 2.0's 1.689 at seed 1 (cycle 17540, 21925000)
   SIGNOFF FAIL bpu (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, record

   (77ec795)
   SIGNOFF PASS bpu: 30 passed; not applicable: antenna, rebuilt, levels, record
   chains: 12, 597 to 598 flops, spread 0.17% (limit 2%)
   loop: slack +62.0 ps at SS func, 19 cells, 524.6 um of wire, through u_btb.bank[5].u_sram.u_mem to
     u_btb.bank[0].u_sram.u_mem/addr_in[1]
   own checks: all passed on build/spare/final.odb
   ir bpu_ir-SS drop/VDD 20.8 mV against 21 mV within
   ir bpu_ir-FF drop/VDD 17.3 mV against 21 mV within

The IR run at SS printed ``SIGNOFF FAIL bpu_ir-SS`` on its own bar, 3% of 0.63 V; ``make ir-corners`` reads every
corner against 21 mV, as the Makefile states, and does not take that verdict.

The mutants check, found and not found
--------------------------------------

The probes above ended in one build that passed: with the bit that names A's update as the one just before B's
held at 0 (a_pushed, then a field of the clock-gated record), ``+test=two_ahead_alias`` passed on the check's Yosys
reading, while every build that kept it failed the same way (138 of 200), whatever its check policy: every write
checked, the marks alone, the exemption alone, 4 watch entries, or no allocation rule. de1318e keeps that bit in a
``clk`` register per buffer entry, written with the entry and read at the head, as the marks are. The check then
drew its mutants (``signoff run --only mutants`` at de1318e): control logic passed its bar, and all modules caught
25 of 30 against 26. The survivors are the three of before (bpu_ftq.v:258, bpu_tat.v:81, and bpu_rf_64x64.v:17 in
the control draw) and three in the new lines (``grant_check`` stuck at 0, a watch count bit inverted, a bit of a
watch entry's remaining count stuck in its refresh compare). At de1318e ``signoff run --only
lock,design,bench,coverage,faults`` (in three runs) passed: bench 16 of 16, coverage 5 of 5, faults 13 of 13. Why the Yosys reading and
Verilator differed with the bit inside the gated record was not found; the flow's synthesized netlist of 4eeeb93
passed the run in a gate simulation.

A better test for the mutants
-----------------------------

``grant_check`` stuck at 0 makes a check grant act as the update's first grant: the record leaves the buffer with
the check's BTB read as its only operation, so a marked pair write whose check would pass is never made. The
TAT source-bank compare stuck at 0 (bpu_tat.v:81, bank 6 of way 0) hides a pair in way 0 whose A ends in bank 6,
and a later pass writes the pair again into the other way. Both only slow training, which no judged figure
caught. ``+test=training`` now ends with a ring of seven lines, each ending in a jump in BTB bank 6, that runs
three passes, leaves for a self loop while its updates drain, and is started again at the same addresses after a
core reset that keeps the tables. A trace of the update unit in a bench build (an added display, not committed)
showed 8 pair writes for the ring at seed 1, 5 of them after a check grant that found A's word current and 3
exempt because A's own update had just written the word, in both TAT ways. The pass after the drain shows the
pairs at hops 0, 2 and 4 at seeds 1 to 8. A bench build of the mutants check's netlist, with the new bench, showed
1 of the 3 with ``grant_check`` stuck at 0 and 1 of 3 with the bank-6 compare stuck, and the run failed with each.
With the new bench, ``signoff run signoff/bpu.toml --only lock,design,bench,coverage,mutants,faults`` on
de1318e's RTL passed: bench 16 of 16, coverage 5 of 5, mutants 27 of 30 over all modules (19 of 20 in control
logic), faults 13 of 13. The survivors are the two watch-entry mutants, bpu_ftq.v:258, and bpu_rf_64x64.v:17 in
the control draw.

Run 20: the return stack's checkpoints with eight calls held
-----------------------------------------------------------

With ``even_data`` declared ``[7:1]`` in bpu_ras.v (bit 3 of the allocation pointer lost in the checkpoints of
even queue entries), every bench run passed: the call chains of the bench's programs are short, so a pointer
restored 8 entries low took only entries that no held return read again. ``+test=callsites`` now ends with a
phase on ``deep_calls_program``: a ring calls eight nested functions, the innermost one flips a coin and then calls
a leaf, and a second coin flip in the ring's jump lines varies the blocks per pass. Every return after warm-up
must be predicted, and the phase fails unless the coin-flip redirects met 9 or more of the 16 values of the call
count (modulo 16) on even and on odd queue entries, which places bit 3 of the restored pointer both clear and set
on each. A first version without the second coin flip met only 7 of the 16 values on one parity at seeds 2 and 4
(a display in a bench build at seed 2, not committed, showed the coin flip's block 36 entries on in each of the
passes it printed).

Bench builds in Verilator, seeds 1 to 8, each with zero and with random initial state:

.. list-table::
   :header-rows: 1

   * - RTL
     - deep-call phase
   * - as it stands (11c3418's bench)
     - passed at every seed: 0 returns mispredicted, 60 to 78 coin-flip misses, 12 to 16 of the 16 values on each
       parity; the calls workload passed its judged figure
   * - ``even_data`` declared ``[7:1]``
     - failed at every seed, 10 to 26 returns mispredicted
   * - ``odd_data`` declared ``[7:1]`` (seeds 1 to 3, zero initial state only)
     - failed, 17 to 22 returns mispredicted

``signoff run signoff/bpu.toml --only lock,design,bench,coverage,mutants,faults`` on 11c3418 passed: bench 16 of 16,
coverage 5 of 5, mutants 27 of 30 over all modules and 19 of 20 in control logic (the same four survivors), faults
13 of 13. ``bash .ci/run`` in a clean clone of 11c3418 with an empty HOME, on three cores beside the flow, passed
(exit 0 after 1,672 s).

Run 20 is run 19's flow again, ``make flow spare-flow`` at 12 threads in a clean clone of 14cdc52 (de1318e's RTL and
flow inputs); the spare stages ended at 03:16. ``make signoff SIGNOFF_ARGS=--record`` in that clone,
checked out at 11c3418, gave **SIGNOFF PASS**: 29 checks passed, and lock (no lock folder beside the clone),
antenna, rebuilt, levels and record not applicable; gate simulation 24 of 24. The figures it wrote left
signoff.csv unchanged, so run 19's figures above stand for run 20 too.

Excerpts (flow log, then make signoff at 11c3418)::

   Total          3499647        823868           23.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 584151 um
   eco: detailed route 102.2 min
   vt: 126 cells to SLVT
   insert: 624 spares and 104 tie cells placed, largest distance from a group centre 6.79 um
   route: checker markers on routed nets 0, held nets whose wires changed 0, routed nets with pins left open 0

   PASS  gatesim      24 of 24 items passed, 768 s
   figures: ... synth_cells=52061 ... cell_area_um2=7910 wire_length_um=4.8015e+05 power_mw=122.74 period_ns=1.25
     setup_slack_ns=0.012919 hold_slack_ns=0.002365 ...
   SIGNOFF PASS bpu: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   chains: 12, 597 to 598 flops, spread 0.17% (limit 2%)
   loop: slack +62.0 ps at SS func, 19 cells, 524.6 um of wire, through u_btb.bank[5].u_sram.u_mem to
     u_btb.bank[0].u_sram.u_mem/addr_in[1]
   own checks: all passed on build/spare/final.odb
   ir bpu_ir-SS drop/VDD 20.8 mV against 21 mV within
   ir bpu_ir-FF drop/VDD 17.3 mV against 21 mV within
