Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. Rows DR are
the first review, rows R2 the second, which added cases to design in, rows S the faults found while the
specification was written, rows T the faults that the testbench and the first layout runs found in the design, rows
H the faults found in release 1.0's hand-off, which release 1.1 mends, rows R12 the findings on release 1.1,
which release 1.2 answers, rows R13 the findings of the 900 MHz grade's first stages, and rows R20 the defects of
release 1.2 that release 2.0 mends. Every fix is in *Mercedario-BPU design specification* and *Mercedario-BPU ports and
registers*. The last column names what covers each case, not a result.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The sequential address was the address register plus 64. A block entered at 0x1014 (slot 5) was followed by
       0x1054, so slots 0 to 4 of the next line were never fetched.
     - serious
     - The sequential address is the next line, VA[47:6] plus one with VA[5:0] zero.
     - ``+test=midline``
   * - DR-2
     - History was shifted at enqueue, but the next block was hashed in P1 a cycle earlier, so a lookup saw up to two
       fewer blocks of history than the retire recompute. Updates went to entries that lookups never read.
     - serious
     - Each block writes its history bit at its own FTQ pointer as it leaves P1. An override rewinds the pointer to
       just after the overridden block.
     - ``+test=midline`` (history and correlation phases, whose branches only the tagged tables predict)
   * - DR-3
     - The single-port macros have no write mask, so stepping one counter needed the rest of the word, which neither
       the retire port nor the retire copy carried.
     - serious
     - Counter steps are read-modify-write in the update path. The retire copy keeps only index and tag bits, leaving
       40 bits of metadata with saturation flags. New entries are whole-word writes.
     - ``+test=workload`` (no redirect after training), ``+test=midline`` (tagged-table counters)
   * - DR-4
     - Redirect bubbles freed no bank cycle, updates waited for a full buffer and each forced idle cycle cost two
       blocks, so 1.7 blocks per cycle was unproven. Writes below the start slot put a write select into the loop.
     - serious
     - Grants are decided from registers only (full-queue stalls and the high-water mark). The enqueue rate is
       derived from pairing, override and grant rates.
     - ``+test=workload`` (``blocks_per_cycle``), ``+test=two_ahead_alias`` (grant phase)
   * - DR-5
     - A toggle synchronizer for BIST start fired by itself after ``rst_n`` alone was pulsed, starting BIST while
       fetch restarted.
     - serious
     - Level request and acknowledge. The request is cleared by ``hresetn`` and when the core reset is seen, and a
       core reset aborts a run.
     - ``+test=resets``, ``+test=bist_twice`` (a reset of each domain after a completed run)
   * - DR-6
     - A two-stage reset synchronizer released the slave two ``hclk`` edges late, so a write in the first cycle
       completed OKAY and was lost. Valid-only ``clk`` inputs were dropped likewise.
     - serious
     - Both resets are synchronous, from the parent. A transfer in the first cycle after release is accepted.
       Writes behind ``clk`` get ERROR while the core reset is seen.
     - ``+test=resets``, ``+test=ahb_decode_window``
   * - DR-7
     - The loop budget assumed 100 um of wire, no OCV, and a bank write select in the loop. Recomputed, 837 ps was
       left against 875 ps needed at LVT.
     - serious
     - Budget redone with 250 um of wire and OCV. Loop cells may be SLVT (about 730 ps), and bank writes are out of
       the loop. The routed loop met the period with mostly LVT cells.
     - sign-off setup at SS in every mode (run 06), placed timing in runs/
   * - DR-8
     - Pairing after a return or an indirect branch used the block of whichever call site trained it last.
     - moderate
     - No pair when A ends in a return. For jumps see S-7.
     - ``+test=callsites``
   * - DR-9
     - With pointer-only recovery a wrong-path pop and push overwrote the entry that the correct path later returned
       to.
     - moderate
     - Linked return stack, with the top and allocation pointers checkpointed per FTQ entry.
     - ``+test=callsites`` (wrong paths that return and call again before the branch resolves; eight nested calls
       held while a mispredicted branch restores the checkpoints of even and odd entries)
   * - DR-10
     - A second BIST run read done still set from the first run and reported a pass it had not run.
     - moderate
     - ``hclk`` done flag cleared by a start and set only by that run's acknowledge, with results captured then.
     - ``+test=bist_twice``
   * - DR-11
     - With the queue full, a freed slot was refilled while its retire recompute still needed the oldest history bit.
     - moderate
     - An entry is freed only after its update has been formed.
     - ``+test=ftq_full`` (fills the queue and frees entries from it)
   * - DR-12
     - A wrong-path decode redirect naming a flushed and reused index flushed the correct path.
     - moderate
     - Decode redirects are dropped for 8 cycles after an execute redirect.
     - ``+test=ahb_decode_window``
   * - DR-13
     - The west BTB group had 103 um for 83.6 um of macros, about 2.5 um per pin channel.
     - moderate
     - Keep-out moved about 10 um east, lower-left corner near (113, 94).
     - ``make check-floorplan`` (keep-out corner, west group against the keep-out, macro gaps), in ``make ci``
   * - DR-14
     - Feeding every M9 strap along its length hid the drop of about 1.6 W/mm2 of macro power.
     - moderate
     - The IR analysis feeds each rail at 50 um bump sites on M9.
     - sign-off IR check, fed at the bump sites of signoff/bpu.toml
   * - DR-15
     - The 256x34 macros have every pin on one 42 um edge, so they cannot face north, and rotated they break the
       M4 to M5 supply join.
     - minor
     - Mirrored R0 and MY pairs with channels opening north.
     - ``make check-floorplan`` (macro orientations), failing on a turned macro in ``make check-floorplan-bad``
   * - R2-1
     - A TAT entry whose second slot is below B's start slot gives B a slot range that runs backwards.
     - moderate
     - P2 drops B and overrides to B's start address.
     - ``+test=two_ahead_alias``
   * - R2-2
     - A block held on a fetch port across a redirect is taken after the flush and decoded as the new path.
     - serious
     - Valids are low in n+2 and n+3, and fetch discards what it took in n and n+1.
     - ``+test=wrongpath``, ``+test=ftq_full`` (fetch ready low at random, so blocks are held across redirects)
   * - R2-3
     - BIST started while predicting reads march data as predictions and lets retire updates write the macros in
       mid-march, giving false fails.
     - serious
     - BIST holds the pipeline and queue in reset with fetch valids low and inputs ignored. Fetch restarts with an
       execute redirect.
     - ``+test=bist`` (start while predicting, junk on the core inputs during the run)
   * - R2-4
     - In shift, the BIST controller flops carry scan data onto the macro write enables and corrupt the macros.
     - moderate
     - Wrapper select is ``bist_busy | test_mode``, and BIST write enables are low while ``scan_en`` is high.
     - ``make scan-shift`` (every macro write enable watched in shift), failing on
       tests/cases/write_enable_on_scan_flop.tcl in ``make scan-shift-bad``
   * - R2-5
     - After a grant the macros return the update's word, and P1 predicts from the wrong entry.
     - serious
     - P re-reads its held address after every grant and keeps P1 invalid for that cycle (one P1 cycle per grant).
     - ``+test=ftq_full``, ``+test=workload``
   * - S-1
     - The plan took 3% of 0.7 V (21 mV), but an earlier reading of the requirements took 3% of the slow corner's
       0.63 V. A rail with 20 mV of drop passed one reading and failed the other.
     - moderate
     - The limit is 3% of the nominal 0.7 V, 21 mV on each rail at every corner, as the plan has it.
     - sign-off ``ir`` at TT, and the same analysis with the power corner at SS and at FF (``make ir-corners``, run 13)
   * - S-2
     - No reset initializes the macros. After power-up the BTB valid bits are random, and in simulation an unknown
       read reaches the next-block address and ``fetch1_valid``.
     - moderate
     - The last BIST background is all zero, so a run leaves every entry invalid. BIST runs once at power-on before
       the first redirect.
     - ``+test=bist`` (blocks end at slot 15 until the first retire after a run), ``make reset-x`` (unwritten macros
       after both resets)
   * - S-3
     - A start written just after done was seen raised the request while the acknowledge was still high. The
       ``clk`` side never saw the request fall, so no second run started and busy stayed set.
     - moderate
     - A start in that window is held until the acknowledge falls, with busy set from the write.
     - ``+test=bist_twice`` from release 1.2 (eco/spare/bist_start_during_ack.patch: starts in each ``hclk`` cycle
       from one cycle after done is set to five cycles after the read that saw it), which fails on release 1.1's
       slave with the hold taken out (sign-off ``faults``, start_during_acknowledge_not_held)
   * - S-4
     - A ``rst_n`` pulse shorter than two ``hclk`` periods was missed by the ``hclk`` side. The request stayed high
       and the freshly reset ``clk`` side started a run (DR-5 again).
     - serious
     - Minimum reset lengths (8 ``clk``, 4 ``hclk`` cycles). A run starts only on a rising request seen after the
       ``clk`` side's own reset.
     - ``+test=resets`` (core resets of the minimum length, one during a run)
   * - S-5
     - The first execute redirect after reset carries no meaningful index. Taking q+1 left entries 0 to q allocated
       and never retired, and the queue deadlocked when it filled.
     - serious
     - The first redirect after a reset or BIST run ignores its index and starts the queue at 0.
     - ``+test=resets``, ``+test=bist``
   * - S-6
     - Retire has no ready and can bring two untrained blocks per cycle, each needing a write, against at most one
       grant per cycle. The update buffer overflowed on a cold start.
     - moderate
     - An update is dropped when the buffer is full, and the entry is freed anyway.
     - ``+test=workload``, ``+test=ftq_full``
   * - S-7
     - The kind encoding does not separate indirect jumps, so DR-8's "no pair after an indirect branch" cannot be
       built. A jump alternating between two targets paired its new target with the old target's block.
     - moderate
     - Every BTB write that can change a word's target (a new entry, or a read-modify-write that finds another
       branch or target, for every kind) invalidates both TAT ways at that index in the same grant. A TAT write that
       may meet another word than A's lookup read is made only after a check grant finds A's BTB word holding B's
       start address as its target (R22-1).
     - ``+test=two_ahead_alias``, and the retarget test of ``+test=training`` (indirect jump and call alternating
       between targets)
   * - S-8
     - ``hresetn`` alone during a run left the ``clk`` side running. A start written after the reset then took the old
       run's acknowledge as its own and reported its results.
     - moderate
     - A run aborts when the synchronized request falls. An aborted run raises no acknowledge.
     - ``+test=resets`` (fabric reset during a run, then fetching restarts)
   * - S-9
     - ``BIST_FAIL`` was fixed at 22 bits, so with five tagged tables the last two FTQ fail bits were lost.
     - minor
     - The field is 14+2N bits wide.
     - ``+test=bist_twice``, ``+test=wrongpath`` (queue fail bits at the top of the field, N = 4 only)
   * - T-1
     - Two calls in slots 4 and 5 of one line share a BTB word, so one of them always arrives through a redirect. The
       redirect pushed a return-stack entry without its return address, so the function's return went to a stale
       address (33 mispredicted returns after warm-up).
     - moderate
     - The queue reads the redirected entry's fetch copy in the flush cycle, and the return address is written into
       the pushed entry one cycle later, with a bypass to the stack top for the first block of the new path.
     - ``+test=callsites``
   * - T-2
     - A new BIST start cleared ``BIST_CYCLES`` while the run was still busy, so a read between start and done
       returned 0 instead of the last completed run's length.
     - minor
     - The result registers change only when done is set.
     - ``+test=bist_twice``
   * - T-3
     - The FTQ fetch-copy read address depended on the enqueue of the same cycle, which follows the TAGE decision in
       P2. Placed timing at SS missed by 91 ps on the read address pins.
     - serious
     - The read address follows registered pointers only, the bypass is chosen at the output registers, and the
       retire copy is written from registers one cycle after enqueue.
     - sign-off setup at SS in every mode (run 06), placed timing in runs/
   * - H-1
     - The core-reset synchronizer in the AHB slave reset to "core out of reset". With ``hresetn`` released while the
       core was still in reset, a BIST start written in the first ``hclk`` cycles got OKAY and was then cleared when
       the synchronized state arrived, so busy and done never rose.
     - serious
     - The synchronizer resets to "core in reset" (``BIST_STATUS[3]`` reads 1 after a fabric reset), so such a start
       gets ERROR and firmware retries. The power-on sequence polls ``BIST_STATUS[3]`` in either release order.
     - ``+test=resets`` (a start in every ``hclk`` cycle after ``hresetn``), which fails on release 1.0's slave
       (sign-off ``faults``, run 13)
   * - H-2
     - The documents gave seven ``clk`` cycles of core reset state and 5.5 to 6.5 ``hclk`` cycles for
       ``BIST_STATUS[3]`` to follow, where the RTL takes eight and six to seven.
     - minor
     - The counts in *Mercedario-BPU ports and registers* and the integration notes follow the RTL.
     - ``+test=resets`` (the window of ``BIST_STATUS[3]``)
   * - H-3
     - The func and bist modes held the BIST select flop by case analysis, so its own paths to every macro input mux
       and to the core reset were timed only in the flow mode, never at sign-off.
     - moderate
     - The bist mode leaves the select free, so both settings of the muxes and the select's own paths are timed.
     - sign-off timing in bist at SS and FF (run 13)
   * - H-4
     - Capture had no protocol and no SDC mode. With both clocks pulsing in phase, the ``clk`` and ``hclk``
       crossings would be synchronous paths with a tree difference of about 140 ps at SS.
     - serious
     - A capture cycle pulses one clock alone, so no crossing has a hold relation in capture and each keeps the
       max-delay bound of the other modes. The capture mode of the SDC follows the protocol.
     - sign-off timing in capture at SS and FF (run 13), ``make scan-capture``
   * - H-5
     - The abstract obstructed every layer over the whole outline, so the supply-droop detector could be neither
       placed nor routed in the keep-out.
     - moderate
     - The LEF leaves M1 to M5 open over the keep-out and marks the rest of the outline as overlap.
     - ``make views-check`` (the hole), with release 1.0's abstract as its bad input
   * - H-6
     - The port reference for ``clk`` and ``hclk`` included the SDC's BUFx2 port driver, 54.1 ps later than the
       register mean from the pin at SS, so a parent register clocked at it would lose that margin.
     - moderate
     - The reference is taken from the clock pin's edge, and each budget's start and end point is stated.
     - ``make integration-figures`` (run 13)
   * - H-7
     - Chain lengths counted the lockup latch (531 for a chain that shifts in 530 cycles), so the inversion rule
       predicted the wrong polarity for that chain.
     - minor
     - Lengths count scan flops, the latch has its own column, and each chain's inversion is listed.
     - ``make scan-chains``, ``make scan-shift``
   * - H-8
     - The ECO's detailed route walked the whole block on every pass (121 minutes for 58 nets) and ended with router
       markers on new hold-buffer nets that sign-off did not report.
     - moderate
     - The ECO routes only the nets that it changed and holds every other wire, checked against release 1.0.
     - the route stage's own report (run 13), sign-off ``routing``, and scripts/router_markers.tcl, which found none
       of release 1.0's seven router shorts in its layout (run 13)
   * - H-9
     - A clean ``make signoff`` of release 1.0 on a slower machine took about eight hours, more than a session, and the
       ECO on top of it had to fit in the same run.
     - minor
     - The ECO's routing is in proportion to its change, and a clean run may carry on in a later session from the
       stages already built.
     - run 13 (release 1.0's flow in 3 h 45 min, the ECO in 9.4 minutes)
   * - R12-1
     - Release 1.1 carries no spare cells. Once its base layers are fixed, any fix needs new cells and so a new full
       mask set for the block that all twelve cores carry.
     - moderate
     - Release 1.2 adds 45 groups of 12 spare gates with a tie cell of each value (630 cells), every logic cell
       within 25 um of a spare of each type, as an ECO on release 1.1 that routes only the tie nets.
     - ``make spares`` with its bad input (a group deleted), sign-off [frozen] and equiv of release 1.2 (run 14)
   * - R12-2
     - Review row S-3 had a fix and no test.
     - moderate
     - A bench test writes the start in each cycle of the window (row S-3).
     - ``+test=bist_twice`` and sign-off ``faults`` (run 14)
   * - R12-3
     - The README called its picture run 12's final layout, but runs/layout.png had been drawn from release 1.1's final
       database.
     - minor
     - Captions name the run and release of each picture.
     - the README and runs/index.rst (run 14)
   * - R13-1
     - The bench runs ``hclk`` at half its core period, so the 900 MHz grade's 2.25 to 1 ratio of ``clk`` to ``hclk``
       is never simulated, and sign-off's power item refuses every workload of that grade.
     - moderate
     - None in the RTL. The crossings are bounded by sign-off ``crossings`` and simulated at 2 to 1. The power and
       IR items of the 900 MHz grade stand in signoff/pending at d0ac1ad, where its stages run.
     - not run (run 15)
   * - R13-2
     - At 1,111 ps a ``clk`` edge falls 1 ps before an ``hclk`` edge, so ``scan_in[2]``, timed on ``clk`` but
       captured by ``hclk`` flops, read -628.4 ps of setup.
     - moderate
     - The 900 MHz constraints time ``scan_in[2]`` on ``hclk``. Its hold then reads -5.6 ps at SS and needs a delay
       cell, not yet made.
     - make fast-measure and integration figures at 1,111 ps (run 15)
   * - R13-3
     - The README gave "every flop is a scan flop on a chain" as the reason for no spare flip-flops. That describes
       the block, and sign-off needs no entry for a spare flop left off the chains.
     - minor
     - The documents say that spare flops were not tried and that a metal-only fix needing new state cannot be made.
     - README, plan and integration notes (run 15)
   * - R20-1
     - A retire whose taken branch had another target or kind than the BTB word that predicted it queued no write
       when its end slot matched. An indirect jump or call whose target changed, a program loaded at the same VA and
       a return slot that now holds a jump were mispredicted in nearly every pass until the word was evicted.
     - serious
     - A taken redirect sets a flag on the entry it names, and the retired kind is compared with the predicted one.
       A block is correctly predicted only when slot, direction, kind and (except for a return) target were right,
       and a wrong target or kind is rewritten in the BTB word and, for B of a pair, in the TAT word.
     - ``+test=training`` (stale target and kind), sign-off ``faults`` (stale_word_kept)
   * - R20-2
     - A not-taken step of a jump, call or return word kept its kind, so a slot that now holds a never-taken
       conditional branch was predicted taken in every pass.
     - moderate
     - The step writes a conditional branch at counter 01.
     - ``+test=training``, sign-off ``faults`` (not_taken_step_keeps_kind)
   * - R20-3
     - A BTB write that replaced a call's or a jump's target left the TAT ways at that index, so the block at the new
       target was shown ending at the old target's branch (S-7 was built for no write).
     - moderate
     - S-7's invalidation on every BTB write that can change a target.
     - ``+test=training`` (indirect jump and call), sign-off ``faults`` (retarget_keeps_pair)
   * - R20-4
     - With ``CTRL[2]`` clear a tagged provider still counted as deciding, and a correctly predicted not-taken
       conditional at 01 was never stepped, so the BTB counters lost their hysteresis.
     - moderate
     - A provider decides only with ``CTRL[2]`` set, and such a conditional is stepped to 00.
     - ``+test=training`` (both directions at ``CTRL`` 0x9 and 0xB), sign-off ``faults``
       (provider_decides_without_override, weak_counter_not_stepped)
   * - R20-5
     - A core reset just after a run ended cleared the cycle count and the fail bits while the acknowledge was still
       crossing, so done came with 0 cycles and a run that had found a faulty macro read as passed.
     - serious
     - Only a start clears the result words.
     - ``+test=bist_twice`` (resets from one cycle before to four after the run's end, two phases), sign-off
       ``faults`` (results_cleared_by_core_reset)
   * - R20-6
     - A start whose address phase came before the core reset was seen and whose data phase ended after it got
       OKAY and was dropped, and done of the earlier run stayed set.
     - moderate
     - Such a start is taken, clears done and is aborted by the reset at once.
     - ``+test=resets`` (starts across the fall of ``rst_n``, two phases), sign-off ``faults`` (late_start_dropped)
   * - R20-7
     - The enqueue rate was claimed from a workload with one call in 48 hops. Where about one line in ten calls a
       leaf function, P1 cycles after a return, before a call block and before a return block cannot pair.
     - moderate
     - None in the RTL. The rate on such code is listed as missed.
     - ``+test=callsites`` (calls workload line)
   * - R21-1
     - A rewrite of A's target, queued by an older retire and granted after A's lookup, cleared the TAT ways, and the
       pair that A's retire then formed was written behind it with the old target's block. The block at A's new
       target was shown ending at the old target's branch (260 of 619 pairs after an indirect jump in a short loop),
       because S-7's invalidation reached only the rewrite's own grant.
     - moderate
     - A TAT write first takes a check grant that reads A's BTB word, and is made only when the word is valid,
       matches A's tag5 and slot and holds B's start address. The extra grants lower the calls workload's rate.
     - ``+test=training`` (short loop through an indirect jump and an indirect call), sign-off ``faults``
       (tat_write_unchecked)
   * - R22-1
     - R21-1's check grant was taken before every TAT write, one P1 cycle each, and lowered the calls workload from
       1.689 to 1.614 blocks per cycle (seed 1), below release 2.0's figure.
     - moderate
     - The check grant is taken only for a marked write: A not predicted exactly from its own word, or A's word
       written after A's lookup by a grant that can change a target (buffered and forming updates at once, later
       ones through 16 watch entries), unless A's own update just before wrote A's word with A's target.
     - ``+test=callsites`` (calls workload judged against release 2.0's figure at seeds 1 to 8), ``+test=training``
       (short indirect loop; a ring of jumps in BTB bank 6 whose checked pair writes must be made), sign-off
       ``faults`` (tat_write_unchecked, watch_entries_ignored, own_write_any_record)
   * - R22-2
     - With R22-1's grant timing the alternating branch of ``+test=midline`` was mispredicted 43 times after
       warm-up: allocations of one history, queued before the first took effect, took alternate ways and evicted
       the branch's other history at the same index, and the two then evicted each other in turn.
     - moderate
     - An allocation that repeats the last one (table, index and tag) is not made, and one of another tag at the
       last allocation's table and index takes the other way.
     - ``+test=midline`` (history phase), sign-off ``faults`` (alloc_repeats)
