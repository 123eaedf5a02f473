Run 17: release 2.1, a new run with the checked two-ahead write
===============================================================

Release 2.1 mends one fault that was still seen at the ports of release 2.0's RTL, and lays the mended RTL out in
a new run of the flow, followed by the spare stages, from a clean clone.

The fault and its mend
----------------------

A rewrite of A's BTB target, queued by an older retire, could be granted after A's lookup and before the TAT write
of the pair that A's retire then formed. The rewrite's grant cleared both TAT ways, and the write behind it put back
an entry for A's old target, so the block at A's new target was shown ending at the old target's branch. The
training run's new short loop (an indirect jump, then an indirect call, at slot 3 alternating between two targets
in runs of two to four) shows it on release 2.0's RTL (729cdcd), seed 1::

   note: fetch1 block c4ecd9344304 (qidx 46) after A c4ecd9344040 (qidx 45) ends at slot 9, its own branch is at slot 12
   BENCH FAIL 260 of 619 pairs after the indirect jump at c4ecd9344040 shown with the target block ending at the other target's branch slot

With the call, 184 of 434 pairs were stale, and seeds 2 to 5 gave 226 to 315 (jump) and 173 to 193 (call). The
older ``indirect_phase`` passed, because its ring brings A back long after a queued rewrite has been written.

cc967d9 makes every TAT write (a new pair, a confirmed pair, a moved B) take a check grant first. It reads A's BTB
word, and the write is made only when that word is valid, matches A's tag5 and slot and holds B's start address as
its target. An update carries A's target bits 45:24 and B's start slot for this, and B's own index and tag give the
rest of B's start address. Clears are not checked. With it the loop shows 0 of 530 and 0 of 357 stale pairs (seeds
1 to 7 all 0), and the new sign-off fault tat_write_unchecked, which writes whatever the check finds, fails the
training run with 222 of 577 pairs stale. retarget_keeps_pair was made again against the new lines and now fails
the midline run first. All ten faults failed the bench.

The check grant costs one P1 cycle for each TAT write. The workload ring is unchanged at 1.923 blocks per cycle.
The calls workload of ``+test=callsites`` retrains pairs after BTB evictions and loses more:

.. list-table:: Calls workload, blocks per cycle (bench binaries of 729cdcd and cc967d9)
   :header-rows: 1

   * - Seed
     - 729cdcd
     - cc967d9
   * - 1
     - 1.689
     - 1.614
   * - 2
     - 1.640
     - 1.640
   * - 3
     - 1.763
     - 1.733
   * - 4
     - 1.621
     - 1.618
   * - 5
     - 1.660
     - 1.658
   * - 6
     - 1.771
     - 1.762
   * - 7
     - 1.591
     - 1.584
   * - 8
     - 1.686
     - 1.673

In seed 1, 580 of the run's 3,012 grants were check grants, and 51 checks found another word (most often the
other branch of the same bank, slot 4 against slot 5).

The flow
--------

``make flow spare-flow`` started at 09:38 in a fresh clone of cc967d9 with an empty build folder, 8 threads. The
placed floorplan check printed the starting utilization as the listed miss (53.7%, 49,177 cells against 47,467 in
run 16) and passed every other figure.

.. list-table:: Flow stages in run 17
   :header-rows: 1

   * - Stage
     - Result
   * - placement and repair
     - 56.1% placed, flow-mode setup met
   * - clock tree
     - 7,229 hold buffers, setup -10.35 ps and hold +7.82 ps in flow mode
   * - global route
     - WNS -87.02 ps before repair, met after it with 312 hold buffers, hold +5.95 ps
   * - detailed route
     - 77.9 minutes, 1 marker (M2 metal spacing)
   * - ECO stage
     - setup -24.63 ps and hold -1.42 ps on its own extraction, 32 hold buffers, DRT-1231 on
       ``u_ahb.result_fail[16]``'s scan input, that net cleared and the block routed again, 91.6 minutes of
       routing, 881 markers
   * - vt and final
     - 108 cells to SLVT, setup from -24.70 to 0.00 ps, hold +4.35 ps in flow mode

The setup paths that the vt stage mended run from the queue's odd fetch macro through the next-block selection to
the address pins of BTB banks 0 and 1 (-24.6 ps at ``u_btb.bank[0]``'s ``addr_in[3]``, 6 endpoints, -125.7 ps in
all), through a hold buffer of the ECO stage that drives both banks' address pins (70.9 ps, 143.5 ps slew). In run 16
the same stage started from +4.44 ps and swapped 42 cells.

``make flow`` ended at 13:04. The spare insert stage placed 50 groups (600 spares and 100 ties, largest distance
from a group centre 7.79 um). The route stage routed the 100 tie nets with no router marker, and the checker on the
written database then found a same-net spacing marker at the end of one tie net's M3 wire::

   Metal Spacing net:spare_32_tie_low (79.8120, 66.8930) - (79.8300, 66.9010) on Layer M3
   route: checker markers on routed nets 5, held nets whose wires changed 0, routed nets with pins left open 0

The held nets in the same windows carry 118 markers of the same kinds, which the flow's router leaves. 8a49e75 routes
a net on which only the checker finds a marker once more, from the written database with 20 router passes.
The spare stages then ran again: the insert stage as before, and the route stage with 100 nets routed, 0 released
and 0 held wires changed, its 5 checker markers listed in signoff/pending. The rule that fails the stage on a marker
whose net the row does not name was not run on such an input.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran at dc4446e from 14:06 and kept every stage. Verdict lines::

   FAIL  routing      4 of 5 items passed, 842 s
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: _45535_ and obstruction: ... at 112.314 102.249 um
   SIGNOFF FAIL bpu (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, record
   own checks: all passed on build/spare/final.odb

The violation lies on the keep-out's west edge, against its M1 to M5 routing obstruction. It is listed in
signoff/pending; no ECO for it was made and sign-off was not run again. The IR drop stayed within 21 mV at TT, SS
and FF (VDD 18.7, 20.7, 17.2 mV, VSS 11.3, 12.4, 10.6 mV). ``record`` wrote runs/signoff.csv.

.. list-table:: Release 2.1 against release 2.0 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 16)
     - Release 2.1 (run 17)
   * - setup at SS
     - +12.5 ps
     - +9.5 ps
   * - hold at FF
     - +6.5 ps
     - +4.3 ps (internal +5 ps margin missed)
   * - synthesized cells
     - 47,467
     - 49,177
   * - cell area
     - 7,209.3 um2
     - 7,474.0 um2
   * - total power at TT
     - 121.53 mW
     - 121.94 mW
   * - wire
     - 453,965 um
     - 472,112 um
   * - next-block loop at SS
     - +36.2 ps
     - +28.7 ps
   * - clock slew at TT
     - 50.3 ps
     - 55.5 ps
   * - SLVT cells
     - 390 (0.7%)
     - 626 (1.0%)
   * - spare and tie cells
     - 658
     - 700

CI passed in a fresh clone of dcb60ce with an empty HOME in 14 min 13 s. Not run: ``--release``, an ECO for the
routing violation, and a second sign-off with the new pending rows.
