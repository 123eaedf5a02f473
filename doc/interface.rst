Mercedario-BPU ports and registers
==================================

The block has one core-clock interface on the east and south edges and one AHB-Lite slave on the west edge. Cycle n
is a ``clk`` cycle, and a signal "in cycle n" is the value sampled at the rising edge that ends cycle n. Every input
ends at a register in the cycle in which it arrives, and every output comes from a register. Port drivers are taken
as BUFx2_ASAP7_75t_R and port loads as 5 fF. In ``shift`` every port has 30% of the 10 ns period.

Ports
-----

.. list-table:: East edge
   :header-rows: 1
   :widths: 26 8 8 8 16 34

   * - Name
     - Dir.
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``fetch0_valid``
     - out
     - 1
     - ``clk``
     - output 500 ps
     - older fetch request valid
   * - ``fetch0_ready``
     - in
     - 1
     - ``clk``
     - input 450 ps
     - fetch unit takes ``fetch0``
   * - ``fetch0_addr``
     - out
     - 48
     - ``clk``
     - output 500 ps
     - block start VA, bits [1:0] zero
   * - ``fetch0_slots``
     - out
     - 16
     - ``clk``
     - output 500 ps
     - ones from the start slot to the end slot
   * - ``fetch0_qidx``
     - out
     - 7
     - ``clk``
     - output 500 ps
     - FTQ index of the block
   * - ``fetch1_*``
     - 
     - 
     - ``clk``
     - as ``fetch0_*``
     - younger request, same fields
   * - ``dec_redirect_valid``
     - in
     - 1
     - ``clk``
     - input 450 ps
     - decode redirect
   * - ``dec_redirect_qidx``
     - in
     - 7
     - ``clk``
     - input 450 ps
     - entry that holds the redirecting branch
   * - ``dec_redirect_slot``
     - in
     - 4
     - ``clk``
     - input 450 ps
     - slot of the branch
   * - ``dec_redirect_kind``
     - in
     - 2
     - ``clk``
     - input 450 ps
     - kind of the branch
   * - ``dec_redirect_target``
     - in
     - 48
     - ``clk``
     - input 450 ps
     - address to fetch next

.. list-table:: South edge
   :header-rows: 1
   :widths: 26 8 8 8 16 34

   * - Name
     - Dir.
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``exe_redirect_valid``
     - in
     - 1
     - ``clk``
     - input 680 ps
     - execute redirect
   * - ``exe_redirect_qidx``
     - in
     - 7
     - ``clk``
     - input 680 ps
     - entry that holds the redirecting branch
   * - ``exe_redirect_slot``
     - in
     - 4
     - ``clk``
     - input 680 ps
     - slot of the branch
   * - ``exe_redirect_kind``
     - in
     - 2
     - ``clk``
     - input 680 ps
     - kind of the branch
   * - ``exe_redirect_taken``
     - in
     - 1
     - ``clk``
     - input 680 ps
     - resolved direction
   * - ``exe_redirect_target``
     - in
     - 48
     - ``clk``
     - input 680 ps
     - address to fetch next
   * - ``ret0_valid``
     - in
     - 1
     - ``clk``
     - input 680 ps
     - older retire
   * - ``ret0_qidx``
     - in
     - 7
     - ``clk``
     - input 680 ps
     - retired entry
   * - ``ret0_branch_mask``
     - in
     - 16
     - ``clk``
     - input 680 ps
     - executed branch slots
   * - ``ret0_taken_mask``
     - in
     - 16
     - ``clk``
     - input 680 ps
     - taken branch slot, at most one
   * - ``ret0_kind``
     - in
     - 2
     - ``clk``
     - input 680 ps
     - kind of the taken branch, or of the last branch
   * - ``ret0_target``
     - in
     - 48
     - ``clk``
     - input 680 ps
     - taken destination of that branch
   * - ``ret1_*``
     - in
     - 
     - ``clk``
     - input 680 ps
     - younger retire, same fields
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 800 MHz, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - input 680 ps
     - core reset, synchronous, active low

.. list-table:: West edge
   :header-rows: 1
   :widths: 26 8 8 8 16 34

   * - Name
     - Dir.
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``hclk``
     - in
     - 1
     - 
     - 
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - input 1,100 ps
     - fabric reset, synchronous, active low
   * - ``hsel``, ``htrans``, ``hwrite``
     - in
     - 1, 2, 1
     - ``hclk``
     - input 1,100 ps
     - AHB-Lite address phase
   * - ``haddr``, ``hsize``
     - in
     - 12, 3
     - ``hclk``
     - input 1,100 ps
     - AHB-Lite address phase
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - input 1,100 ps
     - write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - input 1,100 ps
     - previous transfer complete
   * - ``hreadyout``, ``hresp``
     - out
     - 1, 1
     - ``hclk``
     - output 1,100 ps
     - response
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - output 1,100 ps
     - read data
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - 30% of period
     - scan test mode, selects the BIST side of every macro input
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 30% of period
     - scan shift enable, blocks BIST writes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - ``clk``, ``hclk``
     - 30% of period
     - twelve scan chains

Fetch
-----

``fetch0`` always holds the older block. The rules are:

* A request transfers in a cycle in which its valid and ready are both high. ``fetch1`` transfers only in a cycle in
  which ``fetch0`` also transfers.
* ``fetch1_valid`` is high only with ``fetch0_valid``, and ``fetch1`` then holds the block after ``fetch0``. Valid
  never depends on ready in the same cycle.
* A block shown on a port stays there unchanged until it transfers, with three exceptions. When ``fetch0`` transfers
  alone, the block on ``fetch1`` moves to ``fetch0`` in the next cycle. A redirect withdraws it (below). A reset or a
  BIST run clears it.
* Between redirects, blocks appear in queue order with consecutive ``qidx`` (modulo 128). Overrides inside the
  predictor are never seen at the port, except as cycles without a valid request.
* ``fetchN_addr[5:2]`` is the start slot and ``fetchN_slots`` has ones from the start slot to the end slot. A block
  that ends in a predicted-taken branch is followed by the block at that branch's predicted target. Any other block
  ends at slot 15 and is followed by the next line, ``addr[47:6] + 1`` with ``addr[5:0]`` zero.
* After a reset or a BIST run the valids stay low until the first block of the first execute redirect.

Redirects
---------

Both redirects name the entry ``qidx`` = q and the slot s of the branch that changes the path. ``target`` is the
address to fetch next: the taken destination, or for a not-taken conditional branch the VA of slot s+1.

* Every entry above q is flushed, and every block the predictor holds beyond q is discarded. Entry q stays.
* The return stack's top and allocation pointers are restored to their values before block q's own push or pop.
  An entry that was taken again after the allocation pointer wrapped, by any block that left P1 whether shown or
  not, is lost. Then a call at s pushes the VA of slot s+1, a return pops, and a conditional branch or a jump
  changes nothing. A not-taken execute redirect
  (``exe_redirect_taken`` low) is always a conditional branch. A decode redirect is always taken.
* The first block of the new path has ``qidx`` q+1 and starts at ``target``.
* When a redirect is accepted in cycle n, the fetch ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Fetch ports
   * - n, n+1
     - May show and transfer blocks of the old path. The fetch unit discards every block transferred in these cycles.
   * - n+2, n+3
     - ``fetch0_valid`` and ``fetch1_valid`` low.
   * - n+4
     - ``fetch0_valid`` high with the first new block (``qidx`` q+1, ``addr`` = target). ``fetch1`` may show the
       second.

The four-cycle count holds while the queue has at least two free entries after the flush. An entry retired in
cycle r is free from cycle r+5. When redirects are
accepted in consecutive cycles, the later one defines the path and the count restarts from it. A redirect must never
name an entry that an earlier accepted redirect flushed and that has not been allocated again.

After a reset or a BIST run the queue is empty. The first execute redirect then gives only the start address: its
``qidx``, ``slot``, ``kind`` and ``taken`` are ignored, the first block gets ``qidx`` 0, and it appears on ``fetch0``
four cycles later as above.

Execute redirect
~~~~~~~~~~~~~~~~

An execute redirect is accepted in every cycle in which ``rst_n`` is high and no BIST run is in progress.

Decode redirect
~~~~~~~~~~~~~~~

A decode redirect in cycle m is dropped, without any effect, in each of these cases:

* an execute redirect is on the port in the same cycle m,
* an execute redirect was on the port in any of the cycles m-8 to m-1 (the window is cycles n+1 to n+8 after an
  execute redirect in n, and a decode redirect in n+9 is judged normally),
* its ``qidx`` is not in flight.

An entry is in flight from the cycle after its block leaves P1 until it is flushed or freed. Every block that has
been transferred on a fetch port, not flushed and not retired, is in flight. An index that no block holds since the
last flush or reset is not. A decode redirect that names a retired entry is outside the protocol. The decode unit
must stop sending redirects for flushed blocks within eight cycles of an execute redirect, because a flushed index
is reallocated from cycle n+2 on.

Retire
------

* ``ret0`` is the older retire. ``ret1_valid`` is high only with ``ret0_valid``, and then ``ret1_qidx`` is
  ``ret0_qidx`` + 1.
* ``ret0_qidx`` is the oldest entry not yet retired. Every entry retires exactly once, in order, after it was
  transferred on a fetch port and only if it was not flushed.
* The retire port has no ready. Every retire is accepted in a cycle in which ``rst_n`` is high and no BIST run is in
  progress.
* ``branch_mask`` has a one for every executed branch slot of the block, and ``taken_mask`` a one for the taken
  branch, which is the block's last executed slot. ``kind`` and ``target`` describe the taken branch, or the last
  executed branch when none was taken, and ``target`` is its taken destination. They are ignored when
  ``branch_mask`` is zero. A redirected block retires with the masks of what executed.
* The retire of entry q may be on the port in the same cycle as a redirect at q, or later, never earlier. After a
  taken redirect at q, the retire of q rewrites the BTB word that predicted its taken branch, unless that branch is
  a return.
* A retire records a two-ahead pair only while the BTB word of the first block's taken branch holds the second
  block's start address as its target, and a rewrite of that target removes the pairs recorded at its index. The
  second block of a pair is therefore shown ending at the slot that the retires recorded for the block at the
  branch's present target, apart from aliasing of the branch in five tag bits.
* With ``CTRL[3]`` set, each retire forms the table updates. An update is dropped when the update buffer is full,
  and the entry is freed either way. Which lookups already see an update is free; a lookup that starts after the
  update's write sees it.

Configuration enables
---------------------

Each ``CTRL`` bit reaches ``clk`` through its own synchronizer and takes effect within three ``clk`` cycles of the
end of the write's data phase. Bits may take effect in different cycles, and any mix is safe, so ``CTRL`` may be
written while the predictor runs.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - When clear
   * - 0
     - taken predictions
     - Every block ends at slot 15 and is followed by the next line. Bits 1 and 2 have no effect.
   * - 1
     - two-ahead pairing
     - P1 emits one block per cycle.
   * - 2
     - tagged override
     - P2 never overrides. The BTB counters alone decide direction, and training steps them as the deciding
       counters.
   * - 3
     - training
     - Retires form no updates. Entries are still freed. A retire in cycle r forms its update in cycle r+4 with the
       bit as the ``clk`` side holds it then, and updates formed before the bit clears are still written.

AHB-Lite slave
--------------

A transfer is taken in an address phase with ``hsel``, ``htrans[1]`` and ``hready`` high and ``hresetn`` high. OKAY
responses have no wait state. ``hreadyout`` is high during ``hresetn`` and whenever no ERROR is in progress. A write
takes effect at the end of its data phase, so a read whose address phase is that data phase returns the new value.
Every register is a 32-bit word at its byte offset. ``haddr[1:0]`` is ignored, and a transfer of any other
``hsize`` reads the word or writes the whole word.

An ERROR takes two cycles: ``hreadyout`` low and ``hresp`` high, then ``hreadyout`` and ``hresp`` high. The write is
not performed. The response is decided in the address phase.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4D425055
     - identification, "MBPU" in ASCII
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000000F
     - configuration enables
   * - 0x008
     - ``BIST_CTRL``
     - WO
     - 0x00000000
     - BIST start
   * - 0x00C
     - ``BIST_STATUS``
     - RO
     - 0x00000008
     - BIST and core reset state
   * - 0x010
     - ``BIST_FAIL``
     - RO
     - 0x00000000
     - fail bits of the last completed run
   * - 0x014
     - ``BIST_CYCLES``
     - RO
     - 0x00000000
     - length of the last completed run

Every field is listed below. ``hresetn`` returns every field to the value in the Reset column. The last column gives
what ``rst_n`` alone does to the field. Bits not listed read 0 and ignore writes.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 20 7 11 37 25

   * - Field
     - Access
     - Reset
     - Behaviour
     - ``rst_n`` alone
   * - ``ID[31:0]``
     - RO
     - 0x4D425055
     - Constant.
     - none
   * - ``CTRL[3:0]`` enables
     - RW
     - 0xF
     - Bit n enables the feature of bit n under Configuration enables. A write takes effect in the register at the
       end of its data phase and in the ``clk`` domain within three ``clk`` cycles. A write while
       ``BIST_STATUS[3]`` is set gets an ERROR and is not performed.
     - The register keeps its value. The ``clk`` side acts on all four bits set while ``rst_n`` is low and in the
       first two cycles with ``rst_n`` high, and on the register's value from the third cycle with ``rst_n`` high.
   * - ``BIST_CTRL[0]`` start
     - WO
     - 0
     - Writing 1 starts a run (BIST run below) unless busy is set, and writing 0 does nothing. Reads 0. A write while
       ``BIST_STATUS[3]`` is set gets an ERROR and is not performed. A start whose address phase comes before the bit
       is set and whose data phase ends after it gets OKAY and clears done, and the core reset aborts it at once,
       so busy stays clear and no run starts.
     - No run starts because of a reset.
   * - ``BIST_STATUS[0]`` busy
     - RO
     - 0
     - Set by an accepted start at the end of its data phase. Cleared together with the setting of done.
     - Cleared one ``hclk`` cycle after ``BIST_STATUS[3]`` is set, so the first read that returns bit 3 set still
       returns busy. A run in progress is aborted without done.
   * - ``BIST_STATUS[1]`` done
     - RO
     - 0
     - Set by the acknowledge of the run that the last accepted start began, in the same ``hclk`` cycle as the
       results. Cleared by an accepted start.
     - Unchanged.
   * - ``BIST_STATUS[2]`` fail
     - RO
     - 0
     - OR of the ``BIST_FAIL`` bits, written with them. A start leaves it unchanged.
     - Unchanged.
   * - ``BIST_STATUS[3]`` core reset
     - RO
     - 1
     - The core's reset flag, synchronized to ``hclk``. While it is set, writes to ``CTRL`` and ``BIST_CTRL`` get
       an ERROR. After ``hresetn`` it stays set until the core's own state has crossed.
     - Set 2.5 to 3.5 ``hclk`` cycles after ``rst_n`` falls, cleared 6 to 7 ``hclk`` cycles after ``rst_n`` rises
       (below).
   * - ``BIST_FAIL[13+2N:0]``
     - RO
     - 0
     - Per-macro fail bits of the last completed run ([21:0] with N = 4), in the order given under Memory BIST in
       *Mercedario-BPU design specification*, written when done is set.
     - Unchanged.
   * - ``BIST_CYCLES[15:0]``
     - RO
     - 0
     - ``clk`` cycles with ``bist_busy`` high in the last completed run, written when done is set.
     - Unchanged.

Unmapped offsets respond OKAY, read 0 and ignore writes, as do writes to RO registers. ``BIST_FAIL``,
``BIST_CYCLES`` and ``BIST_STATUS[2]`` change only in the ``hclk`` cycle in which ``BIST_STATUS[1]`` is set, and on
``hresetn``, so every read after done was seen returns that run's results.

The ``clk`` side sets its core reset flag at the first ``clk`` edge that samples ``rst_n`` low and keeps it set for
eight ``clk`` cycles after ``rst_n`` rises, so that even a reset pulse of a single ``clk`` cycle is seen on the
``hclk`` side. The predictor itself leaves reset at the release. The flag reaches ``BIST_STATUS[3]`` through a
two-stage synchronizer, so the bit follows the flag two to three ``hclk`` cycles later. A change counts from the
first ``hclk`` edge that samples the new value. That edge ends the data phase of the first read that returns it,
and the first write judged by it has its address phase sampled there. The table gives the times at the nominal
periods (1.25 ns and 2.5 ns) from the ``clk`` edge on which the parent changes ``rst_n``, as minimum and maximum over
the phase between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - ``rst_n``
     - Flag
     - ``BIST_STATUS[3]``
   * - falls
     - set 1 ``clk`` cycle later (1.25 ns)
     - set 2.5 to 3.5 ``hclk`` cycles later (6.25 to 8.75 ns)
   * - rises
     - cleared 8 ``clk`` cycles later (10 ns)
     - cleared 6 to 7 ``hclk`` cycles later (15 to 17.5 ns), the first six ``hclk`` edges after the release still
       reading 1

``hresetn`` sets the bit's synchronizer, so the bit reads 1 from ``hresetn`` until the core's state has crossed,
whichever reset is released first. With the core out of reset that takes the first two ``hclk`` cycles after
``hresetn`` is released. A write to ``CTRL`` or ``BIST_CTRL`` whose address phase is in either of them gets an
ERROR, and a read whose data phase is the second returns 1. With ``rst_n`` still low the bit stays set until the
release of ``rst_n`` has crossed as above.

BIST run
--------

1. A write of 1 to ``BIST_CTRL[0]`` sets busy and clears done at the end of its data phase. A start while busy is
   ignored (OKAY).
2. A start accepted while the acknowledge of the previous run is still high (the few cycles after done was set) is
   held and raised once the acknowledge has fallen. Busy reads 1 from the write.
3. The run starts a few cycles later on ``clk``. While it runs the prediction pipeline and the queue are held in
   reset, every ``exe_*``, ``dec_*``, ``ret*`` and ``fetch*_ready`` input is ignored, and the fetch valids are low
   from the run's second cycle. A block transferred in the run's first cycle belongs to a discarded path.
4. A completed run lasts from 5,120 to 5,184 cycles. When its acknowledge is seen, done and the results are set together
   and busy clears.
5. The first cycle after the run accepts an execute redirect, which restarts fetching as after a reset. A completed
   run leaves every table and FTQ macro all zero, so the predictor starts untrained. ``CTRL`` keeps its value.

Resets
------

``rst_n`` must stay low for at least 8 ``clk`` cycles and ``hresetn`` for at least 4 ``hclk`` cycles. In the first
cycle after either reset ends, a transfer offered on any port of that domain is accepted: an execute redirect on
``clk``, an address phase on ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - While it is low, the ``clk`` side resets at the end of every cycle. The fetch valids are low from the cycle
       after the first low cycle, and every ``exe_*``, ``dec_*``, ``ret*`` and ``fetch*_ready`` input is ignored. The
       queue, pending updates, history and return stack are cleared. The tables keep their contents. A BIST run in
       progress is aborted. It raises no done, busy clears when the core reset is seen, and ``BIST_FAIL`` and
       ``BIST_CYCLES`` keep the last completed run. ``CTRL``, a done already set and the other ``hclk`` registers are
       unchanged, but the ``clk`` side acts on every ``CTRL`` bit set until the third cycle with ``rst_n`` high. No BIST
       run starts because of this reset.
   * - ``hresetn`` alone
     - Every register of the slave returns to its reset value, so ``CTRL`` becomes 0x0000000F and the enables reach
       ``clk`` as above. No address phase is taken while it is low. ``BIST_STATUS[3]`` reads 1 for the first two
       ``hclk`` cycles after the release, and a write to ``CTRL`` or ``BIST_CTRL`` in them gets an ERROR. A BIST run
       in progress is aborted when the synchronized request falls, and the predictor then leaves reset with the
       fetch valids low until an execute redirect. The macros hold an arbitrary march state after an aborted run, so
       BIST is run again before predictions are relied on. With no run in progress the predictor keeps running. No
       BIST run starts because of this reset.
   * - both
     - Both outcomes above. The predictor waits for an execute redirect. In either release order
       ``BIST_STATUS[3]`` reads 1 from the release of ``hresetn`` until the later of two ``hclk`` cycles after it
       and 6 to 7 ``hclk`` cycles after the release of ``rst_n``. A write to ``CTRL`` or ``BIST_CTRL`` before then
       gets an ERROR, so a start is either refused or runs to done unless a later reset aborts it.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - execute and decode redirect in one cycle
     - The execute redirect is taken and the decode redirect dropped.
   * - decode redirect in cycles n+1 to n+8 after an execute redirect in n
     - Dropped.
   * - decode redirect in n+9
     - Judged normally, accepted when its ``qidx`` is in flight (for example q+1, shown in n+4).
   * - redirects in consecutive cycles
     - The later one defines the path, and its first block appears four cycles after it.
   * - redirect and retire of the same entry in one cycle
     - Both take effect. The retire trains from its own port fields, and the flush removes only the entries above q.
   * - redirect and an update grant
     - The redirect is never delayed. A grant in the redirect's own cycle costs nothing, and no grant is issued in
       the next cycle.
   * - update write and prediction read of one bank
     - The update takes the bank at that edge. The prediction repeats its read in the next cycle, losing one P1
       cycle, and reads the written word.
   * - override and redirect in one cycle
     - The redirect wins.
   * - AHB write to ``CTRL`` during a BIST run
     - OKAY. The value applies when the run ends.
   * - AHB write to ``BIST_CTRL`` during a BIST run
     - OKAY and ignored.
   * - AHB write to ``CTRL`` or ``BIST_CTRL`` while ``BIST_STATUS[3]`` is set
     - ERROR, not performed.
   * - BIST start while the predictor runs
     - The queue and every block in flight are discarded, the fetch valids fall, port inputs are ignored, and after
       the run fetching restarts only with an execute redirect (first ``qidx`` 0).
   * - reset of one domain during a BIST run
     - The run is aborted, no done is raised, and no new run starts (table above).
   * - retire and fetch transfer in one cycle
     - Independent. The order between them is free.
   * - ``CTRL`` change and predictions in flight
     - Which blocks see the new value is free within the three-cycle delay.

Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Figure
     - Definition
     - Limit
   * - ``redirect_cycles``
     - Cycles from the cycle in which ``exe_redirect_valid`` is high to the first cycle in which ``fetch0_valid`` is
       high with the new path's first block. Designed to be 4.
     - at most 5
   * - ``blocks_per_cycle``
     - In ``+test=workload``, after training, blocks transferred on both fetch ports divided by the cycles of a
       window with no redirect, ``fetch*_ready`` held high, and every block retired within 40 cycles of its transfer
       so that the queue always has room.
     - at least 1.7
   * - ``bist_cycles``
     - ``BIST_CYCLES`` of a completed run.
     - under 30,000
