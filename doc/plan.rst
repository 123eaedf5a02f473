Mercedario-BPU design specification
===================================

Mercedario-BPU (``bpu``) is the decoupled branch predictor and fetch-target queue (FTQ) of one application core. It
is a flat ASAP7 block on the core clock ``clk`` (800 MHz) with an AHB-Lite slave on the fabric clock ``hclk``
(400 MHz, asynchronous). It contains about 50,000 standard cells and 22 SRAM macros, a memory BIST and full scan. The
predictor works on 64-byte fetch blocks of 16 four-byte slots, the fetch width of the wide Arm cores described in
*The Qualcomm Snapdragon X Architecture Deep Dive* (section "Fetch & Decode"). It predicts up to two taken branches
per cycle, the rate that *Inside Qualcomm's Snapdragon X2 Elite Efficiency Cores* (section "Prediction and
instruction delivery") gives for the larger cores of that class.

A block address is the 48-bit virtual address (VA) of its first instruction. VA[47:6] names the line, VA[5:2] the
start slot, and VA[1:0] is zero. What is seen at the ports and registers, with every cycle rule, is specified in
*Mercedario-BPU ports and registers*.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Cycle
     - Work
   * - NB
     - end of t-1
     - Next-block select. The winner is loaded into the address register and, through each wrapper's BIST 2:1 mux,
       drives the address pins of the eight BTB banks and the two two-ahead (TAT) macros.
   * - P1
     - t
     - BTB and TAT read, tag compare, direction from the BTB counters, first-taken select, target select and the next
       NB. Up to two blocks leave P1. Each takes the next FTQ pointer and writes its history bit at that pointer. The
       tagged-table index and tag hashes are formed from the address register and the history below the block's
       pointer, and are registered into the tagged-table macros at the end of P1.
   * - P2
     - t+1
     - Tagged-table tag compare, provider select, direction of each slot. A block whose end slot or
       target differs from P1's raises an override.
   * - EQ
     - end of t+1
     - Confirmed blocks are written into the FTQ fetch copy, two per cycle. When the queue is empty they also load the
       fetch output registers directly (bypass). The retire copy is written from registers one cycle later, which
       keeps the late metadata off the macro pins.

The next-block loop runs from the address register through the BTB read, tag compare, first-taken select, target
mux, two-ahead select and redirect mux, and back through the BIST mux to the macro address pins and the address
register, in one cycle. Every other NB input comes from a register: the execute and decode redirect registers, the
override register, the held address (after an update grant) and the sequential address. The sequential address is
the next line, VA[47:6] plus one with VA[5:0] zero. Only the eight index bits VA[13:6] go to the macros, so the loop's
fanout is eighty address pins plus the register.

NB priority, highest first: execute redirect, decode redirect, override, held address, two-ahead target, BTB target
(or return-stack top for a return), sequential. A redirect flushes every younger FTQ entry and every block in P1, P2
and EQ.

Two-ahead pairing
~~~~~~~~~~~~~~~~~

The TAT is read at block A's index in the same cycle as the BTB. When A's first taken branch hits a TAT way whose
tag5 and source slot match and whose counter is 2 or 3, P1 emits A (ending at that branch) and B, the block at A's
target, ending at the recorded second slot. The next NB is B's recorded target. A pair is never formed when A ends in
a return, and TAT entries exist only for a B that ends in a conditional branch or a jump, so B never moves the return
stack. B's direction is the TAT counter and is checked at retire. The source-slot compare is made per bank in
parallel with the first-taken select, so only a one-hot AND-OR is added to the loop.

P2 checks B's slot range. When the recorded second slot is below B's start slot, P2 drops B and overrides to B's start
address, which then gets an ordinary one-block lookup. Jumps are not told apart from indirect jumps in the kind
encoding, so every BTB write that can change a word's target, of any kind, invalidates both TAT ways at that word's
index in the same update grant: a new entry, in place of that retire's own TAT operation, and a read-modify-write
that finds another branch or another target. Such a rewrite can be granted after A's lookup and before the TAT write
of a pair that A's retire then forms. A TAT write (a new pair, a confirmed pair or a moved B) therefore first takes a
check grant that reads A's BTB word whenever that word may differ from B's start address, and is made only when the
word is valid, matches A's tag5 and source slot and holds B's start address as its target. The word may differ
unless A was predicted exactly from it (then it held A's retired target at the lookup) and no grant that can change
a target has written it since, or unless A's own update, which stands just before B's in the buffer, wrote it with
A's target. The update unit is the BTB's only writer, so it marks the writes itself:

- a grant that can change a target marks, one cycle later, every buffered update whose A has that word, the
  updates formed in that cycle and the update at the buffer head;
- it also fills one of 16 watch entries with the word and a count of the blocks that the queue held plus 8, the
  blocks still between P1 and the queue; every block retired after the write counts it down, and an update formed
  while the count is above zero is marked when its A has that word. Every block looked up before the write retires
  within that count. While all 16 entries are in use, every update formed within the new count is marked.

A TAT entry therefore always describes the block at A's current BTB target, apart from tag5 aliasing. Trained code
rewrites few targets, so its TAT writes take no check grant.

A new TAT entry is written with counter 2. When a formed pair retires with B ending at its recorded taken branch,
the counter is set to 3, and when B ends elsewhere the entry is cleared. A valid entry therefore always holds 2 or 3. When B
retires at its recorded slot with another target or kind, the entry is written again as a new one with B's new
target and kind, or cleared when that kind cannot be B of a pair.

Redirect latency
~~~~~~~~~~~~~~~~

An execute redirect on the port in cycle n is registered at the end of n, wins NB in n+1, is looked up in P1 in n+2
and confirmed in P2 in n+3, and its first block is loaded into the fetch output register at the end of n+3. Hence
``fetch0_valid`` is high in n+4, four cycles against the limit of five. A decode redirect takes the same path. An
update grant never delays a redirect, because the redirect register outranks the held address and no grant is issued
while a flush is in progress.

Units
-----

Every unit is one module in its own file under ``rtl/``. SRAMs, clock gates and synchronizers are instantiated only
through their wrappers. Cell counts are estimates for the first synthesis, before scan, tree and repair buffers.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Module
     - Function
     - Cells (est.)
   * - ``bpu``
     - top, wiring only
     - 0
   * - ``bpu_nba``
     - address register, sequential adder, redirect input registers, decode-redirect filter, NB mux
     - 2,000
   * - ``bpu_btb``
     - eight bank wrappers, tag compare, counters, first-taken select, target select
     - 5,000
   * - ``bpu_tat``
     - two TAT ways, tag5 and source-slot compare
     - 2,000
   * - ``bpu_history``
     - 256-bit global history buffer, index and tag hashes for lookup and retire
     - 4,000
   * - ``bpu_tage``, ``bpu_tage_table``
     - ``NUM_TAGGED_TABLES`` tagged tables, provider select, override
     - 10,000
   * - ``bpu_ras``
     - 16-entry linked return stack, checkpoint per FTQ entry
     - 3,500
   * - ``bpu_ftq``
     - four FTQ macros, pointers, fetch output registers, bypass, retire-copy read, redirect flags
     - 7,000
   * - ``bpu_update``
     - retire input registers, update buffer, read-modify-write, grants
     - 6,500
   * - ``bpu_bist``
     - three March C- controllers, per-macro comparators, fail bits, cycle count
     - 5,000
   * - ``bpu_ahb``
     - AHB-Lite slave, registers, every crossing between ``hclk`` and ``clk``
     - 1,500
   * - wrappers
     - ``bpu_sram_256x64``, ``bpu_sram_256x34``, ``bpu_rf_64x64``, ``bpu_clock_gate``, ``bpu_sync``
     - 3,000

The total is about 49,500 cells. ``NUM_TAGGED_TABLES`` (N, 3 to 5, planned 4) is set once from the first synthesis;
each table adds about 2,500 cells and two macros.

Memories and word formats
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 8 18 18

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - BTB, bank k holds slots 2k and 2k+1
     - fakeram_256x64
     - 8
     - 16.72 x 42.0
     - 5,617.9
   * - TAT, two ways
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - 1,404.5
   * - tagged tables, two ways each
     - fakeram7_256x34
     - 2N = 8
     - 8.93 x 42.0
     - 3,000.5
   * - FTQ fetch copy, even and odd entries
     - fakeregfile_64x64
     - 2
     - 8.36 x 28.0
     - 468.2
   * - FTQ retire copy, even and odd entries
     - fakeregfile_64x64
     - 2
     - 8.36 x 28.0
     - 468.2

The macro area is 10,959 um2. The BTB, TAT and tagged macros are single-port with a one-cycle read and no write mask;
a write cycle reads the old word. The FTQ macros are 1R1W, and a read of the address being written returns the old
word. The kit has only typical Liberty for these macros, so their timing is derated by 10%, and every figure resting
on it is an estimate.

Branch kind (2 bits, in the tables and on the ports): 00 conditional, 01 call, 10 return, 11 jump (direct or
indirect). Calls, returns and jumps are always taken. The return address of a call in slot s is the VA of slot s+1,
which is slot 0 of the next line when s is 15.

The BTB index is VA[13:6]. The BTB tag is tag12 = VA[25:14] xor VA[37:26] xor {VA[47:38], 00}. The TAT tag is
tag5 = tag12[4:0] xor tag12[9:5] xor {tag12[11:10], 000}.

.. list-table:: Table words
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Fields
   * - BTB
     - [63] valid, [62:51] tag12, [50] slot bit (slot = {k, bit}), [49:48] kind, [47:46] counter (taken when [47]),
       [45:0] target VA[47:2]
   * - TAT (index of A)
     - [63] valid, [62:58] tag5 of A, [57:54] source slot (A's taken slot), [53:50] second slot (B's taken slot),
       [49:48] B's kind, [47:46] counter, [45:0] B's target VA[47:2]
   * - tagged table
     - [33:25] tag9, [24] useful, [23:0] eight 3-bit counters, counter k at [3k+2:3k] for the branch of BTB bank k,
       taken when its MSB is 1
   * - FTQ fetch copy
     - [63:18] start VA[47:2], [17:14] end slot, [13] taken, [12:0] zero
   * - FTQ retire copy
     - [63:56] BTB index VA[13:6], [55:44] tag12, [43:40] start slot, [39:0] metadata

The retire copy keeps only the address bits that the indices and tags use, so 40 bits are left for the metadata that
the update path needs to step counters without a table read where it can.

.. list-table:: Retire metadata
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - [39:36]
     - predicted end slot
   * - [35]
     - predicted taken (the block ends in a predicted-taken branch)
   * - [34:33]
     - kind of that branch
   * - [32:25]
     - btb_hit, bank k held a valid entry with a matching tag for this line
   * - [24:17]
     - strong, the counter that decided bank k's direction (the provider when it decided, otherwise the BTB
       counter) was saturated in the predicted direction
   * - [16:14]
     - provider, 0 for the BTB counters, t+1 for tagged table t
   * - [13]
     - provider way
   * - [12:9]
     - weak slot, the first conditional whose BTB counter decided not taken at 01
   * - [8]
     - pair_first, block A of a pair
   * - [7]
     - pair_second, block B of a pair (btb_hit, strong, provider and weak fields are zero)
   * - [6]
     - tat_hit, a valid TAT way matched tag5 and source slot (its counter is then 2 or 3)
   * - [5]
     - tat_way
   * - [4]
     - tat_strong, its counter was 3, set when a formed pair retired as predicted
   * - [3]
     - override, P2 changed this block's end
   * - [2]
     - weak valid, the weak slot field holds a slot
   * - [1]
     - provider decided, ``CTRL[2]`` set and a tagged table provided
   * - [0]
     - zero

History and recovery
--------------------

The global history is a 256-bit buffer indexed by the FTQ pointer with its wrap bit (8 bits). Each block writes one
bit, a hash of its end, at its own pointer as it leaves P1. A lookup of the block at pointer x hashes the address with
the most recent L bits below x, where L is each table's history length (geometric, longest 128). The update path
recomputes the same indices and tags at retire from the retire copy and the buffer, so a lookup and the update of one
block see identical bits. An FTQ entry is freed only after its update has been formed, so the 128 bits below the
oldest entry are never overwritten while they are still needed (256 = 128 + 128).

A redirect at entry q sets the allocation pointer and the history pointer to q+1. An override rewinds them to just
after the overridden block and rewrites that block's own history bit with the corrected end. History is therefore
restored by restoring a pointer, and no history copy is checkpointed.

After a reset or a BIST run the allocation and head pointers are zero. The first execute redirect then starts the
queue at pointer 0 and its queue index is ignored, because no entry is in flight for it to name.

Return stack
------------

The return stack is a linked stack of 16 entries in flops, each holding a return address (VA[47:2]) and a link to the
entry below. A push takes the entry at the allocation pointer and links it to the current top. A pop moves the top
to its link and leaves the entry intact. Each FTQ entry checkpoints the top and allocation pointers as they were
before its block's own push or pop (8 bits per entry, 1,024 flops).

A redirect at entry q restores entry q's checkpoint and then applies the redirecting branch. A call pushes the return
address of the redirect's slot, a return pops, and a conditional branch or a jump leaves the stack alone. The
redirect ports carry no block address, so the queue reads entry q's fetch copy in the flush cycle (n+1), and the
return address (the slot after the call) is written into the pushed entry in n+2. In that cycle the address also
bypasses the stack top, because the first block of the new path is in P1 and may end in a return. The first
execute redirect after reset neither pushes nor pops. An
override restores the overridden block's checkpoint and applies its corrected end in the same way. Wrong-path pushes
take new entries, so they never overwrite an entry that the correct path returns to until the allocation pointer
wraps.

Update path and grants
----------------------

Retire transfers are registered, and the retire copies of the retired entries are read from the even and odd macros,
two per cycle. The update unit compares the executed masks and the retired kind with the metadata and with the
entry's redirect flag, which a taken redirect naming the entry sets and the entry's write clears, and forms the
updates. A block is correctly predicted when its end slot, direction and kind match and no taken redirect named it.
A return is judged by slot and kind alone, because its target comes from the return stack. A correctly predicted
block whose deciding counters were saturated queues nothing. A wrong target or kind is rewritten by a
read-modify-write of the BTB word, and for B of a pair also in its TAT word. A not-taken step of a call, return or
jump word leaves a conditional at 01. A conditional that the BTB counter predicted not taken at 01 and that executed
not taken is stepped to 00, one word per retire and only when the retire queues no other BTB or TAT operation. A new
BTB entry for a taken branch is a whole-word write formed from the retire port and needs no read. A TAT word is also
written whole from the retire port, after its check grant where it is marked (Two-ahead pairing). For that check an
update carries A's target bits 45:24 and B's start slot, which with B's own index and tag give B's start address
exactly. A counter step or a useful-bit change is a read-modify-write of the whole word. A tagged-table allocation
is a whole-word write into the way that the update names, apart from two cases: one that repeats the last allocation
(the same table, index and tag, from a misprediction that retired before that allocation took effect) is not made,
and one of another tag at the last allocation's table and index takes the other way, so that two histories of one
branch at one index do not evict each other in turn. Updates wait in the
update buffer. When the buffer is full a further update is dropped; the entry is still freed, because training only
affects prediction quality and the retire port has no ready.

The banks are single-port, so an update takes the macros from the prediction. A grant (``upd_go``) is decided from
the update unit's registers only, in three cases: while P1 cannot advance because the queue has fewer than two free
entries, while the buffer holds more than four updates (its high-water mark), and when the oldest update has waited
63 cycles since it became the oldest (at the previous grant, or on entering an empty buffer), so that a lone update
is not left waiting. Updates below the high-water mark therefore leave about one every 65 cycles. No grant is issued while a flush is in progress.
A grant in cycle c has this timing:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - c
     - ``upd_go`` high. P1 is valid and produces its blocks and NB as usual. At the end of c the BTB and TAT macros
       take the update operation instead of the NB address, and the tagged macros take P1's lookup.
   * - c+1
     - BTB and TAT read data of the update appear. P1 is invalid. NB re-presents the held address (the address
       register loaded at the end of c). The tagged macros take the update's operation at the end of c+1, when P1
       issues no lookup.
   * - c+2
     - P1 is valid again with the re-read data. Tagged read data of the update appear.

Each grant therefore costs exactly one P1 cycle, and a read-modify-write costs two grants. An update with a marked
TAT write (Two-ahead pairing) takes one grant more, its check grant, which reads only the BTB bank of A's slot and comes before the update's
other grants. The update unit is the only writer of the BTB outside a BIST run and takes updates in order, so A's
word cannot change between the check and the write. No bank write depends on the NB address of its cycle, which
keeps the write select out of the loop.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 22 24

   * - Clock
     - Pin
     - func, bist
     - shift, capture
     - Uncertainty (setup, hold)
   * - ``clk``
     - south, middle
     - 1.25 ns
     - 10 ns
     - 35 ps, 10 ps
   * - ``hclk``
     - west
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk`` in shift
     - 35 ps, 10 ps

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both are asserted and released
synchronously to their own clock by the parent's reset controllers, and every register uses them as synchronous
resets because no ASAP7 scan flop has an asynchronous clear. The prediction pipeline and the queue take
``core_rst_n = rst_n & ~bist_busy``. Control state is reset. Data registers qualified by a valid bit are not, nor
are the FTQ redirect flags, which each entry's write clears before it can be retired, and no reset clears a macro.

All crossings live in ``bpu_ahb``. The four enables cross to ``clk`` through one ``bpu_sync`` each (quasi-static).
BIST start is a level request and acknowledge. The fail bits and the cycle count are cleared only when a run
starts, not by ``rst_n``, so they hold a completed run's results while its acknowledge crosses, across a core reset
too, and ``hclk`` registers capture them when the synchronized acknowledge is seen. The state of ``rst_n`` reaches ``hclk`` through a ``bpu_sync`` that ``hresetn`` sets, so the slave takes the
core as held in reset until the core's own state has crossed. Every crossing has a
``set_max_delay -ignore_clock_latency`` of at most 1.25 ns.

The BIST handshake is built so that neither reset alone can start a run and a second run never reports the first.

* The ``hclk`` side raises the request for an accepted start only while the synchronized acknowledge is low, and
  clears it when the acknowledge is seen, when the core reset is seen, or on ``hresetn``.
* The ``clk`` side starts a run only when it sees the synchronized request high after having seen it low since its
  own reset and since the previous run, so a request left high across a core reset never starts a run.
* A run ends early when the synchronized request falls (``hresetn``) or on ``rst_n``. An aborted run raises no
  acknowledge.
* While the synchronized core reset state is set, a write to ``CTRL`` or ``BIST_CTRL`` gets an ERROR and is not
  performed. The state comes out of ``hresetn`` set, so in either release order a start is refused until the core
  is seen out of reset, and an accepted start runs to done unless a later reset aborts it.
* Each reset has a minimum length of four ``hclk`` periods, so the other domain's synchronizer always sees it.

The outcome of each reset alone at the ports is given in *Mercedario-BPU ports and registers*.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Mode (SDC and sign-off name)
     - ``test_mode``
     - ``scan_en``
     - Wrapper select ``bist_sel = bist_busy | test_mode``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``bist``
     - 0
     - 0
     - 1 (``bist_busy``)
   * - ``shift``
     - 1
     - 1
     - 1 (held by ``test_mode``)
   * - ``capture``
     - 1
     - 0
     - 1 (held by ``test_mode``)

In ``bist``, ``shift`` and ``capture`` every macro input comes from the BIST controllers through the wrapper's single
2:1 level. BIST write enables are forced low while ``scan_en`` is high, so shifting random data through the
controllers never writes a macro. In ``capture`` they are not blocked.

Memory BIST
-----------

Three controllers, one per macro type, run March C- on their groups in parallel at 800 MHz: the ten 256x64 macros,
the 2N 256x34 macros and the four 64x64 macros. Each controller drives one bus to its group, and every macro has its
own comparator on its read data, which is the only added load on each read-data bit. Read data is compared one cycle
after the read, against the expected word carried down the controller's pipeline.

March C- is ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0), ten operations per address, one per cycle.
Here 0 stands for the data background D and 1 for its complement. Two backgrounds are run, in this order:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Order
     - Background D
   * - 1
     - checkerboard: even bits 0 and odd bits 1 at even addresses (0xAAAA...), the reverse at odd addresses
       (0x5555...), the 34-bit macros using the low 34 bits
   * - 2
     - solid, every bit 0

The checkerboard covers coupling between neighbouring bits and neighbouring rows. The solid background runs last, so
a completed run leaves every macro all zero, which makes every BTB and TAT entry invalid. The power-on sequence runs
BIST once before the first execute redirect, because neither reset initializes the tables. It writes the start once
``BIST_STATUS[3]`` reads 0 and writes it again after an ERROR, which only means that the core is still in reset. A
run aborted by a reset leaves the macros in an arbitrary march state, and predictions from such contents are only
wrong-path fetches that redirects correct.

Fail bit order: BTB banks 0 to 7 at 0 to 7, TAT ways at 8 and 9, tagged table t way w at 10+2t+w, then the FTQ fetch
even, fetch odd, retire even and retire odd macros. That is 14+2N bits, 22 with N = 4.

Scan
----

Every flop is a scan flop on one of twelve chains, stitched by placement after global placement. Chain lengths
differ by at most one flop, well inside the 2% limit. The ``hclk`` flops sit at the start of the chains that enter
from the west edge, and a lockup latch follows the last ``hclk`` flop of each such chain before its first ``clk``
flop. No chain ends on the first stage of a ``bpu_sync``. The macros are not on chains. Their inputs are selected to
the BIST controllers by ``test_mode``, and the BIST write enables are blocked by ``scan_en``. Clock gates take
``scan_en`` as test enable.

A pattern keeps ``test_mode`` high through load, capture and unload, at the tester's 10 ns period. The shift cycles
have ``scan_en`` high and pulse ``clk`` and ``hclk`` together, in phase. The capture cycle has ``scan_en`` low and
pulses exactly one of the two clocks, so each pattern is either a ``clk`` capture or an ``hclk`` capture. The two
domains are asynchronous in function, and their trees differ by about 145 ps at SS (register means of 264.0 ps for
``clk`` and 118.8 ps for ``hclk`` in run 16). A capture that pulsed both in phase would turn every crossing into a
synchronous path across that skew, critical for hold. With one clock per capture a crossing is launched only by the
last shift edge, and no edge of the launching clock falls at the capture edge, so the ``capture`` mode keeps the
crossings' max-delay bound and leaves them without a hold relation, as the other modes do. The pattern sets the
functional inputs before the last shift edge and holds them through the capture edge. ``rst_n`` and ``hresetn`` are
synchronous and are ordinary pattern inputs.

In capture the clock gates follow their functional enables. ``test_mode`` holds every macro input on the BIST side
(``bist_sel = bist_busy | test_mode``), so the BIST controllers' scan flops drive the macros, and a ``clk`` capture
edge can read or write a macro. Macro read data is not controlled by scan and is a source of X in capture. The
``capture`` mode is signed off at SS and FF like the other modes.

Floorplan
---------

The outline is a rectangle twice as wide as tall, sized from 53% starting utilization and fixed at RTL freeze. With
the estimated 6,500 um2 of cells the core is about 257 x 128 um (derived under Budgets). The coordinates below are
from the core's lower-left corner for that size and scale with the outline when the first synthesis fixes the cell
area.

North row
  The ten 256x64 macros stand along the north edge, flush with it (y from 86 to 128), in two groups of five west and
  east of the keep-out. The west group holds BTB banks 0 to 3 and TAT way 0, the east group banks 4 to 7 and TAT way
  1, with the TAT macros next to the keep-out. Each group is two mirrored pairs (MY on the west, R0 on the east)
  whose pin edges face a shared channel opening south, and the TAT macro, whose pins face the gap to the keep-out
  (MY in the west group, R0 in the east group). The
  BIST muxes and read-data comparators sit in the channels. The address and clock pins lie near each macro's north
  end and the read data near its south end. The next-block logic sits in the band just south of the row, centered
  below the keep-out.

Keep-out
  20 x 20 um for the core's supply-droop detector, lower-left corner at (113, 94), in the northern half and west of
  center, between the two groups. It carries a hard placement blockage (no cells, no macros) and routing blockages
  on M1 to M5. The power grid below M6 is cut at its edges, and M6 and M7 signals and the M6 to M9 straps may cross it.
  Cells keep 0.54 um from its west and east sides, so that no pin wire comes closer to the routing blockage than the M2
  spacing rule allows.

South row
  The 2N tagged-table macros stand along the south edge west of center as mirrored pairs (MY and R0) whose channels
  open north toward the tagged-table logic. These macros have every pin on one 42 um edge and are never rotated. The
  four FTQ macros stand in the south-east corner as two mirrored pairs, the fetch copies at the east edge and the
  retire copies west of them.

West edge
  The AHB slave, the BIST controllers and the synchronizers sit beside their pins.

Every macro keeps a 2 um halo and sits flush with the core edge, since short rows beside a macro get no tap cells.
In the west group 113 - 2 - 83.6 = 27.4 um is left for three channels (about 9 um each, 5 um inside the halos), and
in the east group 257 - 133 - 2 - 83.6 = 38.4 um.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 14 62 24

   * - Edge
     - Ports
     - Pins
   * - East
     - fetch requests and their ready inputs, decode redirect
     - 208
   * - South
     - execute redirect, retire, ``clk`` and ``rst_n`` at the middle
     - 245
   * - West
     - AHB-Lite, ``hclk``, ``hresetn``, test pins
     - 114

Signals route on M1 to M7, and M8 and M9 carry only power.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries spare gates, so that a later fix can be made in metal and vias alone. A group
holds one each of INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x2 and
XNOR2x2, in LVT like 99% of the logic, with a TIELOx1 and a TIEHIx1. The inputs alternate between the two ties, 13
of the group's 26 inputs on each, far below the fanout limit of 32, and no two pins of one cell share a tie net.
Outputs are left open. There are no spare flip-flops, and none was tried. A spare flop needs its clock pin on the
built tree, which the spare stages leave as it is, so a metal-only fix that needs new state cannot be made.

The amount is one spare per hundred logic cells. The 59,502 logic cells of release 2.1 (run 17) give 595, which is 50
groups of 12 spares (600 spares and 100 ties, 700 cells).

Every logic cell must lie within 25 um of a spare of each type. The group centres are laid within 20 um of every
logic cell, and the remaining 5 um is left for a group's own spread. A square grid at that radius has a pitch of
20 x sqrt(2) = 28.3 um and 9 x 5 = 45 points over the core, but several of them would fall on macros while the
channels between the north-row macros and the core's corners would be left out. The centres are therefore laid over
the placed cells. A cover of the logic at 20 um takes 41 groups in run 17, some of them in the north-row channels and
beside the keep-out, and the other 9 go where the logic is densest, which is the selection and queue logic between
the BTB rows and the FTQ macros (a weighted k-means over 2 um bins). Each centre is moved to the least wired place
within 4 um that has twice the group's area free, and no spare lies in the keep-out or within a macro's 2 um halo.
eco/spare/groups.py lays the centres.

The tie nets are routed with every other wire held, and the router reaches an M1 pin from M2 and goes up on M3. A
held M2 wire across a pin, or a held M3 wire over it, leaves it no access or forces a short jog that breaks the
end-of-line rules. Each cell therefore takes the free sites nearest its group's centre, with one free site on each
side, where no held M2 wire comes within two sites of any of its wired pins and no held M3 wire runs within 0.1 um
of a narrow pin (a pin under three M3 tracks or more keeps two of them clear). Where the wiring is crowded a group
searches 8, then 14, then 20 um from its centre. In release 2.0 (run 16) the largest distance of a spare from its
group's centre is 9.05 um, and the farthest logic cell from a spare of one type lies 20.14 um (AOI22x1) to 21.94 um
(OAI22x1) away. For ten of the twelve types that cell is the same one, at (252.48, 71.69) by the east edge.

Power grid
----------

The grid has M1 and M2 followpins on every row and straps on M5 to M9, each layer joined to the next by via arrays.
The M9 straps are the block's supply pins for ``VDD`` and ``VSS``. Macros join the grid from their M4 supply pins
through M5. The grid below M6 is cut around the keep-out.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each rail (um)
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.544
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 5.4
   * - M8
     - horizontal
     - 1.6
     - 5.4
   * - M9
     - vertical
     - 1.6
     - 5.4

The M6 and M7 straps take about a quarter of those layers' tracks. They are that wide because the FTQ corner on the
east edge draws the most macro power and lies furthest from a ``VDD`` bump. Vias between M6 and M9 use each cut
layer's own pitch, since the default arrays break the cut spacing rules. The IR analysis feeds each rail at the chip's bump sites, taken as points on that rail's M9
straps on a 50 um grid, so its figure includes the spreading in the block's own M8 and M9.

The SRAM power assumptions are 3.0 mW per 256x64 macro, 2.0 mW per 256x34 and 1.5 mW per 64x64, which are estimates.
Cell power comes from the workload run's activity.

Clock structure
---------------

The ``clk`` tree is rooted at the south-middle pin and balanced across both macro rows. The macro clock pins are
sinks of the register tree, so the address register and the bank clock pins see the same insertion delay, which
keeps the loop's skew at the 20 ps in its budget. Each macro's clock pins hang on a buffer of their own beside the
macro, a copy of the nearest leaf buffer driven from the same tree net, so a macro sees the registers' number of
stages without a long leaf wire. The wires from that tree net to the macro buffers run up to 80 um, so a register
that the tree builder left on the same net moves to one of the net's leaf buffers: on the trunk net, one register
read 65.1 ps of clock slew at TT, over the 60 ps limit (runs 10 and 11). Clock wires are estimated on M5. The ``hclk`` tree is rooted at its
west pin and serves only the AHB slave and the ``hclk`` side of the crossings. Clock gates (``bpu_clock_gate``,
ICGx1_ASAP7_75t_R, test enable on ``scan_en``) cover the return stack, the update buffer, the FTQ checkpoint flops,
the BIST controllers and the AHB registers.

Budgets
-------

Next-block loop
~~~~~~~~~~~~~~~

At SS, 0.63 V, 100 C, from the address register and bank clock pins back to the bank address pins:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Left (ps)
   * - period
     - 1,250
     - 1,250
   * - setup uncertainty
     - 35
     - 1,215
   * - macro clock to output, 218 typical + 10%
     - 240
     - 975
   * - macro address setup, 50 typical + 10%
     - 55
     - 920
   * - clock skew, register tree to bank clock pins
     - 20
     - 900
   * - data OCV, 5% of about 860 ps
     - 43
     - 857
   * - clock OCV, 5% of about 400 ps unshared insertion
     - 20
     - 837
   * - wire, about 250 um round trip to the farthest bank, repeated at about 0.6 ps/um
     - 150
     - 687

The gates get about 687 ps, near 21 SLVT stages of about 33 ps. The path is tag compare (about 5 stages), bank hit
and direction (1), first-taken select (5), target mux (3), two-ahead select (2), redirect mux (1), BIST mux (1) and
address fanout (2), about 20 stages. The loop at SLVT is estimated at about 730 ps with wire, leaving about 107 ps,
against 875 ps at LVT, which would fail. The estimate proved pessimistic. Synthesis runs ABC once with the flow's area script
(``ABC_AREA = 1``), and the routed loop still meets the period with mostly LVT cells. Repair and the vt stage take SLVT only where a path needs it (394 cells in
run 06).

Enqueue rate
~~~~~~~~~~~~

Let p be the share of valid P1 cycles that emit a pair, o the share that are overridden, and g the share of all
cycles with room that carry a grant. A valid P1 cycle gives 1+p blocks, or one block when overridden. An override
costs two more cycles (the wrong-path P1 cycle and the override's NB cycle), and a grant costs one P1 cycle. Over V
valid P1 cycles the blocks are V(1 + p(1-o)) and the cycles V(1+2o)/(1-g), so the rate is

   R = (1 + p(1 - o)) (1 - g) / (1 + 2o)

Assumptions for trained, taken-branch-dense code, where most blocks end in a taken conditional branch, call or jump:
p = 0.95 (cold or aliased TAT entries, and blocks that end in a return or whose next block ends in a call or return,
cannot pair), o = 0.01 (the BTB counters and the providers agree on biased branches), and g = 0.01 (trained branches
are saturated and queue nothing, so grants come only from the high-water mark and from the first cycle after a
full-queue stall).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - p
     - o
     - g
     - R
     - Case
   * - 1.00
     - 0
     - 0
     - 2.00
     - peak
   * - 0.95
     - 0.01
     - 0.01
     - 1.88
     - expected, trained
   * - 0.90
     - 0.02
     - 0.02
     - 1.77
     - pessimistic
   * - 0.70
     - 0
     - 0
     - 1.70
     - limit on pairing alone
   * - 1.00
     - 0.068
     - 0
     - 1.70
     - limit on overrides alone
   * - 1.00
     - 0
     - 0.15
     - 1.70
     - limit on grants alone

Near the peak the loss is about (1-p) + 5o + 2g blocks per cycle, so the target holds while
(1-p) + 5o + 2g <= 0.3. Code in which more than 30% of P1 cycles cannot pair, for example call and return pairs in
every other block, falls below 1.7 even with no override or grant. The block before a call block, the call block
and the leaf function's block can never be A of a pair, so code in which about one line in ten calls a leaf function
also falls below 1.7: the bench's ``+test=callsites`` run measures 1.689 blocks per cycle there (seed 1, 6.4% of the
blocks end in a call and 6.4% in a return), and 1.591 to 1.771 over seeds 1 to 8, the same figures as release 2.0's
RTL on the same bench. In seed 1's measured window the update unit took no check grant (counted by a probe in a
bench build). The run starts with the power-on BIST, so the figures do not depend on the macros' contents at
power-up, and the bench fails it when the rate falls below release 2.0's figure at seeds 1 to 8.

Area and outline
~~~~~~~~~~~~~~~~

Macros take 8 x 702.2 + 2 x 702.2 + 8 x 375.1 + 4 x 234.1 = 10,959 um2. The cells are estimated at 6,500 um2
(about 49,500 cells), an estimate until the first synthesis, which fixes it. At 53% the core area is
(6,500 + 10,959) / 0.53 = 32,942 um2, and with a width twice the height, H = sqrt(32,942 / 2) = 128.3 um and
W = 256.7 um, about 257 x 128 um after snapping to the row and site grid.

The synthesis at RTL freeze gave 45,791 cells with 5,545 um2 of cell area (by LEF) beside the macros. At 53% that is
H = sqrt((5,545 + 10,959) / 0.53 / 2) = 124.8 um, rounded up to the 2.16 um step of rows and tracks: the core is
fixed at 250.56 x 125.28 um (52.6% starting utilization) and the die, with a 2.16 um margin, at 254.88 x 129.6 um.
The keep-out's lower-left corner scales to (110.16, 92.07) in core coordinates. The cell count is below the estimate
because the tagged-table, BTB, two-ahead, queue and BIST logic came out far smaller than planned, while the history,
return stack and update units came out larger (runs/01-first-placement.rst). With
22 macros fixed by the specification, NUM_TAGGED_TABLES stays at 4.

IR drop
~~~~~~~

The static limit is 3% of the nominal 0.7 V supply, 21 mV on each rail, and it applies unchanged at every corner,
including SS at 0.63 V. The block is flat, so it takes the whole 3%. The macros draw 10 x 3.0 + 8 x 2.0 + 4 x 1.5 =
52 mW, about 1.6 W/mm2 over 0.0329 mm2. With about 10 mW of cells (an estimate until the workload activity replaces
it) each rail carries about 62 mW / 0.63 V = 98 mA at the lowest supply, fed at about ten bump sites, or about 10 mA
per site. The 21 mV is shared as about 6 mV for spreading in M8 and M9 from a site to any point within 35 um, 6 mV in
the M5 and M6 straps, 5 mV in the vias and the M1 and M2 followpins, and 4 mV of margin.

BIST
~~~~

March C- is 10 operations per address, so the 256x64 and 256x34 groups take 10 x 256 = 2,560 cycles per background and
the 64x64 group 10 x 64 = 640. The groups run in parallel, so two backgrounds take 2 x 2,560 = 5,120 cycles. With at
most 64 cycles of start and compare drain, a run is at most 5,184 cycles against the limit of 30,000, which would
leave room for further backgrounds.

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` arrives 680 ps into the cycle, which leaves 1,250 - 680 - 35 = 535 ps to reach every reset ``clk`` flop.
About six buffer levels (240 ps), 150 um of wire (90 ps), the reset gate (30 ps) and setup (30 ps) take about
390 ps, which leaves about 145 ps.

Slew and fanout before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells' slew limit is 320 ps, and sign-off holds it in every mode. Repair before routing works on the
global-route estimate, which on nets routed longer than 50 um reads the total capacitance and resistance within a
few percent at the median but the slew at the far loads up to 1.25 times low at the 95th percentile (runs/08). The
flow mode therefore repairs to 320 / 1.25 = 255 ps. The far-load slew of a net with many loads is set by its wire,
not by its driver, so the flow mode also limits fanout to 32 loads, which splits those nets. Whatever still exceeds
304 ps after routing (5% inside the limit) is repaired by the ECO stage on the routed database, as are hold paths
under +7 ps, which leaves the +5 ps of hold that a parent's flat timing needs.

References
----------

* *The Qualcomm Snapdragon X Architecture Deep Dive: Getting To Know Oryon and Adreno X1*, section "Fetch & Decode".
* *Inside Qualcomm's Snapdragon X2 Elite Efficiency Cores: Branch Prediction, Caches and Memory*, section "Prediction
  and instruction delivery".
