==========================
Chibaite-LSE specification
==========================

Chibaite-LSE is the lookup engine between the packet pipeline and one serial
lookup memory of the router chip. A 160-bit key comes in, the engine hashes it
to a bucket, reads the bucket, follows pointers until it finds the key's record
or runs out of chain, and returns a 64-bit result in key order. A hit also adds
one to a counter in the lookup memory. The chip carries two engines, one per
lookup memory, and this block is one of them.

The block is built in ASAP7 at 900 MHz as two levels. The partition
(``lse_partition``) is hardened once and placed four times as ``u_part0`` (west)
to ``u_part3`` (east). The top level (``chibaite_lse``) holds the four copies and
the shared logic. The ports, registers and bit positions are given in the
interface specification, and chip-level matters in the
integration notes.

The engine follows two published ideas. Address computation and memory access
are decoupled by queues, as in "Accelerating Pointer Chasing in 3D-Stacked
Memory", so that many traversals interleave while each waits on memory. The
bucket index is the hash modulo a table size that need not be a power of two,
and the memory bank comes from middle address bits, as in section 5.1 of
"Configurable Memory Hierarchies for Energy Efficiency in a Many Core
Processor".


Operation
=========

A key is accepted at the key port when the engine is enabled, a reorder slot is
free and some partition has a free context. The top gives it the next 9-bit
sequence number and dispatches it round-robin to a partition with a context
credit. The partition's address engine hashes the key, reduces the low hash word
modulo the table size, adds the table base and writes the resulting first-bucket
line address into the context. From then on the context waits for the access
engine, which picks ready contexts round-robin and sends their READ requests to
the top. The top merges the four partitions' requests with the counter unit's
ADD requests onto the memory request port.

Each READ returns a 512-bit line as two 256-bit beats. The top delivers each
beat by its tag to the partition and context that asked for it. The compare
engine checks all eight entries of a bucket against the signature, or the whole
key against a record, and either loads the next line address into the context or
finishes the traversal. The result goes to the top, which writes it into the
reorder window and, for a hit, passes the counter index to the counter unit. The
reorder window releases results in sequence order on the result port.

Contexts per partition set the size of the engine. ``NUM_CONTEXTS`` is a
localparam of ``lse_pkg``, set to 128 and legal from 64 to 128. At 128 the
engine covers a memory round trip of 1,000 cycles at full rate (see Sizes and
margins).


Units
=====

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - key intake
     - Takes a dispatched key, allocates a free context and writes the key into
       the context store.
   * - address engine
     - Hashes the key, reduces ``hash[31:0]`` modulo ``TABLE_SIZE`` by Barrett
       reduction (pipelined, one key per cycle), adds ``TABLE_BASE`` and writes
       the first-bucket line address into the context store. The reciprocal is
       computed in hardware whenever a new size is loaded.
   * - context state
     - Flops for each context: sequence number, state, hop count, candidates
       tried and next line address (about 54 bits).
   * - access engine
     - Picks ready contexts round-robin, forms the READ (line and bank) and
       keeps the request credits toward the top.
   * - response buffer
     - 64 beat slots in four 64x64 macros. A beat waits here when the compare
       engine is busy.
   * - compare engine
     - Reads the context store row {key, first-bucket line}, recomputes the
       signature from the key, compares the eight entries over both beats or the
       whole key of a record, and moves the traversal on. On a hit it writes
       {outcome, result, counter index} over the key.
   * - result sender
     - Sends {sequence, outcome, result, counter index} to the top with
       credits.
   * - pass-through stage
     - One 272-bit register on the traffic manager's bus, west pins to east
       pins.
   * - MBIST sequencer
     - Runs March C- on the partition's seven macros when the top starts it.

The context store holds 128 rows of 192 bits in three 128x64 macros: the key
(160 bits) and the first-bucket line address (32 bits). After a hit the row is
rewritten with the result fields.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - key ingress and dispatch
     - Accepts keys, assigns sequence numbers, allocates reorder slots and
       dispatches round-robin to partitions with context credits.
   * - request arbiter
     - Four partition request queues and the counter unit, served round-robin,
       with the memory request credits and the output register at the port.
   * - response ingress and crossbar
     - Port register at the east end feeding two mid registers, one under
       ``u_part0``/``u_part1`` and one under ``u_part2``/``u_part3``, so the bus
       runs west once. Grants response credits.
   * - reorder window
     - 512 results in four 128x64 macros banked by ``sequence[1:0]``, 512 valid
       flags, in-order release through a skid buffer.
   * - counter unit
     - 16-entry merge table in flops. Hits on one index are summed and written
       back as ADD requests.
   * - register port
     - Four-phase request and acknowledge in ``cfg_clk``, synchronized to the
       registers in ``clk``.
   * - TAP and MBIST controller
     - IEEE 1149.1 TAP with BYPASS, IDCODE and the MBIST registers. The MBIST
       controller drains the engine, tests the reorder macros, starts and
       collects the partition sequencers, and clears the engine.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 25 15

   * - Level
     - Use
     - Macro
     - Count
   * - partition
     - context store, 128 x 192 bits
     - ``fakeregfile_128x64``
     - 3
   * - partition
     - response buffer, 64 x 256 bits
     - ``fakeregfile_64x64``
     - 4
   * - top
     - reorder window, 512 x 64 bits
     - ``fakeregfile_128x64``
     - 4

With four partitions that makes 32 macros. They are the kit's 1R1W register-file
abstracts, with separate read and write clocks (both tied to the domain clock)
and the write mask tied high. Each sits behind a wrapper (``lse_ram_128x64``,
``lse_ram_64x64``) that holds the MBIST multiplexer. The kit ships no GDS and only
a typical Liberty view for them, so the timing figures that rest on them are
estimates. The project writes their behavioural models, because the shipped ones
have the wrong ports. The macro inputs need about 50 ps of hold at all corners,
and the cell budget carries buffers for it.


Data formats
============

The key hash is linear over GF(2) and purely combinational::

    rotl64(x, n) = (x << n) | (x >> (64 - n))
    f = key[63:0] ^ rotl64(key[127:64], 23) ^ rotl64({32'b0, key[159:128]}, 41)
    f = f ^ (f >> 31)
    f = f ^ (f << 19)        (kept to 64 bits)
    f = f ^ (f >> 27)
    hash = f

The bucket number is ``hash[31:0] mod TABLE_SIZE`` and the signature is
``hash[63:34]`` (30 bits). The first-bucket line address is ``TABLE_BASE`` plus
the bucket number, modulo 2^32. A line is 512 bits, and pointers are line
addresses. The memory bank of a line is ``(line >> BANK.shift) & BANK.mask``, four
bits that the memory controller uses to steer the request.

A bucket holds eight 64-bit entries, four in each beat. Each entry has a valid
bit, a link bit, a 30-bit signature and a 32-bit pointer. An entry with the link
bit set points to an overflow bucket, and its signature is not compared. A
record is one line whose first beat carries the key, a 62-bit result and a
32-bit counter index. The second beat of a record read is not used.

The result word is {outcome[1:0], result[61:0]}. Any 62-bit value is a legal
result, so the outcome field tells a hit from a miss and from a hop-limit error.
A miss and a hop-limit error carry result 0.

Memory requests are 128 bits: opcode, tag, bank, line address, word and operand.
READ returns two beats with the request's tag. ADD adds its operand to one 64-bit
word of a line and returns nothing. The bit positions of all of these are in the
interface specification.


Traversal
=========

Each key is traversed as below, and the reference model follows the same steps.
Each bucket read and each record read is one READ. ``sig`` is the key's
signature, and ``HOP_LIMIT`` is the register of that name, read live.

::

    hop = 0
    tried = 0
    seen = 0
    line = first-bucket line
    loop
        read the bucket at line
        pick = none
        for i in 0 to 7
            if entry i has valid = 1, link = 0 and signature = sig
                seen = seen + 1
                if seen = tried + 1
                    pick = entry i
                    leave the for loop
        if pick is not none
            read the record at pick.pointer
            if record key = key
                HIT with the record's result and counter index
                stop
            tried = tried + 1
            RESTARTS = RESTARTS + 1
            hop = 0
            seen = 0
            line = first-bucket line
        else
            link = the lowest-numbered entry with valid = 1 and link = 1
            if there is no such entry
                MISS
                stop
            if hop = HOP_LIMIT
                HOP-LIMIT ERROR
                stop
            hop = hop + 1
            line = link.pointer

A candidate is an entry that is valid, not a link and carries the key's
signature. ``seen`` counts the candidates met on the current walk from the first
bucket, and ``tried`` counts the records already read and found wrong. After a
record mismatch (a false signature match) the traversal starts a new walk from
the first bucket and skips the ``tried`` candidates it has already read. The hop
count is the overflow depth from the first bucket, so a restart clears it and
keeps ``tried``. A walk is at most ``HOP_LIMIT`` + 1 buckets long, so ``tried``
stays at or below 113 (15 buckets with a link entry and seven candidates, and a
last one with eight), and the context state holds it in 7 bits.

For example, take ``HOP_LIMIT`` = 4, a first bucket B0 whose entry 3 is a
candidate and entry 7 links to B1, and B1 whose entry 1 is a candidate. If entry
3 of B0 is a false match, the reads are B0, the record of B0 entry 3 (wrong, so
``tried`` = 1 and the walk restarts), B0 again (its one candidate is skipped,
so the link is taken with ``hop`` = 1), B1, and the record of B1 entry 1 (the
second candidate met on this walk), which hits. That key takes five READs.

A restart loads the first-bucket line, which the context store keeps, into the
next line address like any pointer. It therefore takes the same path and latency
as a pointer hop and does not run the hash or the reduction again. A false
signature match needs another entry on the key's chain with the same 30-bit
signature, which at full rate happens about 1.5 times a second.


Pipeline and latency
====================

The address pipeline runs one key per cycle from dispatch to the context state:
partition input register, context allocation and key write, hash, Barrett
reduction, base add. The access and compare side then loops once per memory
read. The path that sets the memory round trip is the one from the last beat of
a bucket at the block's port to the dependent request leaving it. Without
contention it is as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1
     - response port register
   * - 2
     - crossbar mid register
   * - 3
     - partition input register, context store read address from the tag
   * - 4
     - context store data, signature recomputed from the key
   * - 5
     - beat 0 compare (the buffer is bypassed when the compare engine is idle)
   * - 6
     - beat 1 compare, candidate select
   * - 7
     - next line address into the context state, ready flag set
   * - 8
     - access engine pick, request formed
   * - 9
     - partition request output register
   * - 10
     - top request queue
   * - 11
     - arbiter
   * - 12
     - memory request port register

The margin against the 14-cycle limit is derived under Sizes and margins. A
restart takes the same twelve cycles. The testbench measures both paths without
contention.

The partition's share of this path, from its input register (cycle 3) to its
request output register (cycle 9), is seven cycles.


Credits and flow control
========================

Toward the memory controller and between the levels, each channel that can run
out of space is credited, and a credit is a one-cycle pulse worth one
transfer. The key and result ports use valid and ready.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Channel
     - Credits
     - Returned when
   * - memory requests (``mreq_credit``)
     - 32
     - the controller takes a request into its pipeline
   * - memory response beats (``mrsp_credit``)
     - at most 32 granted and unused
     - the engine grants a beat it is owed and has room for
   * - dispatch to a partition
     - ``NUM_CONTEXTS`` each
     - the partition frees a context (``ctx_free``)
   * - partition requests to the top
     - 4 each
     - the top's request queue for that partition pops
   * - partition results to the top
     - 4 each
     - the top's result queue for that partition pops
   * - reorder window
     - 512 slots
     - a result leaves on the result port

The engine grants a response credit only for a beat that it is still owed (two
for each READ sent, less the beats received and the credits outstanding), and
only while each partition's free response-buffer slots exceed the credits
outstanding plus the beats on their way from the port to that partition. Any
beat can go to any partition, so a beat never arrives at a full buffer, and the
partitions take each beat without a ready signal.

One rule breaks the loop in which the memory controller holds request credits
until it can send responses: taking a response beat never waits on the request
channel, the result channel or the counter unit. A traversal that cannot go on
parks in its context, with its next address ready or its result pending, and the
compare engine moves on to the next beat. The compare engine sustains one bucket
every two cycles in bursts, which is the rate of the whole memory port.

The engine expects the two beats of one READ to arrive as beat 0 then beat 1
with no other beat between them, though idle cycles may separate them. With
beats of different buckets interleaved, the buffers could fill with beat 0s
whose beat 1s then never get a credit, and the port would stop for good. The
testbench asserts the rule on the memory side.


Counter unit
============

Each hit result brings a 32-bit counter index ``c`` to the counter unit, which
adds one to it in a 16-entry merge table of flops. An entry holds a valid bit,
the index, a 16-bit count and an 8-bit age. The unit takes one hit per cycle in
two stages, a lookup and then an add, and the add bypasses the update still
pending from the cycle before, so two hits on one index in consecutive cycles
both count. The add and its bypass close in one cycle.

An entry leaves the table as an ADD request whose operand is its count. This
happens when its count reaches 0xFFFF, when the table is full and a new index
arrives (the entry with the greatest age goes, the lowest slot on a tie), when
its age reaches ``COUNTER_AGE``, and for all entries on a flush. Age is counted
in ticks of 256 cycles and cleared only when an entry is allocated, so
``COUNTER_AGE`` = 4 sends any count to memory within about 1,000 cycles. Counter
``c`` lives in the 64-bit word ``c[2:0]`` of line ``COUNTER_BASE + c[31:3]``.
After a flush with no hits arriving, the totals in memory equal the hits per
index.


Reorder window
==============

The reorder window gives each key a slot when it is accepted, so a result
write never waits for space. Slot ``s`` is bank ``s[1:0]``, row ``s[8:2]``, and a
512-bit flag vector marks the slots whose results are written. The top takes at
most one result per cycle from the four partition result queues (round-robin),
writes it and sets its flag. The release pointer reads the slot it points at as
soon as its flag is set, at the earliest in the cycle after the write, and sends
the result through a short output queue to the result port, one per cycle.
Consecutive slots lie in different banks, so a write and the release read that
meet in one bank are always to different rows.

Results leave in the order keys were accepted. A slow key therefore holds all
later slots until it finishes, which is what limits the rate of mixed traffic
(see the rate table in the interface specification).


Floorplan
=========

The outline below is an estimate from the cell budget. The floorplan script
derives it again from the first synthesized netlist, and the derivation is under
Sizes and margins.

::

    west                                                  east
    +---------+----+---------+----+---------+----+---------+
    | u_part0 |    | u_part1 |    | u_part2 |    | u_part3 |  100 um
    +---------+----+---------+----+---------+----+---------+
    | dispatch  reorder   cfg, TAP, MBIST,   arbiter,      |
    | result    window    counter unit       rsp ingress   |   57 um
    | [reorder macros]                                     |
    +------------------------------------------------------+
      key, res pins     cfg, TAP, test pins     mreq, mrsp pins

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Estimate
   * - partition outline
     - about 129 x 100 um
   * - channels between partitions
     - 10 um, with 5 um to the west and east die edges
   * - die
     - about 557 x 159 um (3.5:1)
   * - top strip along the south edge
     - about 57 um high, the full die width

The partitions stand in one row along the north edge. The top's logic and its
four macros fill the strip below them, west to east in the order of the data
flow: key and result ports and key dispatch, then the reorder window macros
lying along the south edge with their pins facing north, then the register
port, the TAP, the MBIST controller and the counter unit in the middle, then the
request arbiter, the response ingress and the memory ports at the east end. The
two crossbar mid registers sit under the partition pairs, so the response bus
leaves the port register and runs west once without doubling back.

Inside a partition the seven macros stand in one row along the north edge,
mirrored in pairs so that two pin edges face each other across one channel of
about 6 um. The response-buffer pairs sit over the compare engine. All pins
toward the top are on the partition's south edge. ``tm_in_*`` is on the west edge
and ``tm_out_*`` on the east edge at the same heights, so the pass-through wires
cross each channel straight. The pass-through bus and its register lie in a band
about 12 um high just south of the macro row, on M4 and M6, where the response
buffer's write path crosses it vertically on M3 and M5 instead of competing for
the same tracks over the macros.

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
only power. Over the partitions the top has only M7, which runs vertically, so
all of its east-west wiring runs in the strip, and the long runs use M4 and M6
(M2 is about four times as resistive).

Key and result ports sit on the south edge at the west end, the memory ports on
the south edge at the east end, and the register port, TAP and test ports on the
south edge in the middle. The pass-through bus enters on the west edge and
leaves on the east edge.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Frequency
     - Period
     - Logic
   * - ``clk``
     - 900 MHz
     - 1.111 ns
     - the engine, both levels, the MBIST controller and sequencers
   * - ``cfg_clk``
     - 250 MHz
     - 4 ns
     - register port handshake at the top
   * - ``tck``
     - 50 MHz
     - 20 ns
     - TAP

The three clocks are mutually asynchronous. Setup is checked at the slow corner
(SS, 0.63 V, 100 C) with 35 ps of uncertainty, and hold with 10 ps. SLVT cells
are at most 25% of the cells. The partition has a single clock port, ``clk``. At
the top, ``clk`` and ``cfg_clk`` each pass a clock multiplexer
(``lse_clock_mux``) ahead of their trees, which selects ``tck`` when
``test_mode`` and ``scan_en`` are both high. Clock gates are ICG cells behind
``lse_clock_gate``, with their test enable driven in test mode. No port runs on a
divided clock.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Crossing
     - Method
   * - ``cfg_req`` into ``clk``
     - ``lse_sync`` (two flops). Address, write data and write enable are held
       in ``cfg_clk`` registers for the whole handshake.
   * - acknowledge into ``cfg_clk``
     - ``lse_sync``. Read data is held in ``clk`` before the acknowledge level
       rises and stays until the request falls.
   * - MBIST start into ``clk``
     - ``lse_sync`` on the start level.
   * - MBIST done and active into ``tck``
     - ``lse_sync``. The fail bits change only while done is low.
   * - ``rst_n``, ``cfg_rst_n``
     - ``lse_reset_sync``, each in its domain.
   * - ``trst_n``
     - asynchronous reset of the TAP flops, as IEEE 1149.1 requires.


Resets
======

Each domain resets from a separate active-low input. No ASAP7 scan flop has an
asynchronous reset, so in ``clk`` and ``cfg_clk`` the raw reset reaches only a
synchronizer, and the logic uses synchronous reset from it. The TAP is the
exception. Its controller, instruction register and data registers are
asynchronous-reset flops (``DFFASRHQNx1``) cleared directly by ``trst_n``, so the
TAP resets with ``tck`` stopped and sees the first ``tck`` edge after release.
These flops are not scanned.

``rst_n`` goes through a two-flop synchronizer and then two register stages, one
at the top and the partition's input register, to all ``clk`` flops of both
levels. They therefore enter and leave reset on the same clock edge, the fifth
after the synchronizer's first flop samples the change.

``rst_n`` alone returns the engine, its configuration and all queues to reset,
and the credit counts to their reset values. The memory controller shares this
reset. The pass-through data registers have no reset, but their control field is
cleared in all stages while ``rst_n`` is low, so no transfer passes during the
reset. ``CTRL.enable`` resets to 0 and holds key acceptance until software has
written the table registers and then set it. Dispatch is also held while the
reciprocal for the reset table size is computed.

``cfg_rst_n`` alone resets only the ``cfg_clk`` half of the register port. The
configuration lives in ``clk`` and survives. ``trst_n`` alone resets the TAP,
which drops the MBIST start level and so aborts a running MBIST.

The MBIST controller has one more clear, ``eng_clear``, which resets the engine
like ``rst_n`` (configuration and statistics included) but leaves the
pass-through stages, the register port handshake and the MBIST controller's
state alone. What each port does during and after each reset is tabulated in the
interface specification.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - free
     - 0
     - ``clk`` 900 MHz, ``cfg_clk`` 250 MHz, ``tck`` 50 MHz
   * - ``shift``
     - 1
     - 1
     - 0
     - every scanned flop on ``tck`` (50 MHz)
   * - ``capture``
     - 1
     - 0
     - 0
     - ``clk`` 900 MHz and ``cfg_clk`` 250 MHz
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 900 MHz and ``cfg_clk`` 250 MHz, ``tck`` for the TAP

Each mode has a separate SDC, which sets these values by case analysis and
sources a common clock file. ``mbist_mode`` is the output of the top's ``clk``
register that switches the macro multiplexers. In ``func``, ``scan_en`` is left free so
that its paths are timed at speed, since sign-off rejects a scan enable held
constant in every mode. The tester stops both functional clocks while it changes
``scan_en``. In ``shift`` all ports are timed against ``tck`` at 40% of its
period. Every mode must close.


Test
====

Scan
----

The design has 64 scan chains: 12 in each partition (``scan_in[12p +: 12]`` for
partition ``p``) and 16 at the top (chains 48 to 63). They are stitched by
placement after the first global placement, and each chain is within 5% of the
longest at its level. A partition chain is about 800 flops long at 128
contexts. A lockup latch sits wherever a chain crosses between clock trees,
which at the top is between the ``clk`` and ``cfg_clk`` trees. No chain ends on
a synchronizer's first stage, and the TAP flops are not scanned. In the RTL
the ``scan_out`` bits are driven 0, and the flow stitches the chains.

MBIST
-----

March C- runs on all 32 macros at 900 MHz with all-0 and all-1 data::

    up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

It is started and read back through the TAP. The controller in ``clk`` takes the
synchronized start level and steps through these states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Action
   * - IDLE
     - Normal operation. Goes to DRAIN while the start level is high.
   * - DRAIN
     - ``key_ready`` is held low, and keys already accepted are dispatched and
       finish. The controller waits until all context credits, reorder slots
       and request and response credits are back, and until the merge table
       is flushed and its ADDs are sent.
   * - TEST
     - ``mbist_mode`` is set, so the macro multiplexers switch to MBIST. The
       partition sequencers and the top's sequencer for the reorder window
       run, and the controller collects their fail bits.
   * - CLEAR
     - ``mbist_mode`` is cleared and ``eng_clear`` resets the engine,
       configuration included, so the macros return to a clean engine.
   * - DONE
     - Done and fail are held until the start level falls, then IDLE.

If the start level falls during DRAIN (from ``trst_n`` or the TAP), the drain is
cancelled and traffic resumes without a clear, since the engine's state is still
valid and responses may still be on their way. A clear happens only after a
completed drain, when no READ is outstanding. If the start level falls during
TEST, the controller goes through CLEAR as at the end, and then to IDLE. ``rst_n``
aborts a run at any point by resetting everything, ``mbist_mode`` included. The
controller acts on the start level, so a start still high when ``rst_n`` ends
begins a new run. The MBIST run is shown passing in simulation of the final
routed netlist.


Power
=====

The supply enters from bumps at 50 um pitch for each rail over the whole block.
Each bump is given to the top's power analysis as several points over its pad
footprint on the M9 straps, because a single point per bump overstates the drop
by about two. The top grid is an M8/M9 mesh that reaches down through M7 and M6
to the partitions' M6 straps and to the top's M1/M2 rails. Its strap pitch
over the partitions' macro band is set from an IR run at floorplan. Partitions
have M1/M2 rails and M5/M6 straps, with their supply pins on M6.

Static IR drop must stay within 3% per rail at 1.25 times the power of the
sustained workload, with the pass-through bus toggling every cycle. Drop scales
with current, so at the workload power the budget is 3% / 1.25 = 2.4%. The drops
of the two levels add, so we split it as 2.0% at the top and 0.4% inside a
partition. Each macro counts 2.5 mW, so the 32 macros alone are 80 mW on a
0.089 mm2 die, about 1 W/mm2. Scan-shift drop is held to the same split and
measured by a project script.


Sizes and margins
=================

Cell budget
-----------

The partition budget, in placed cells at 128 contexts:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - key intake and hash
     - 2,500
   * - Barrett reduction and reciprocal
     - 5,500
   * - context state (54 x 128 flops, write and read logic)
     - 11,400
   * - access engine (128-way round-robin pick, request form, credits)
     - 1,500
   * - compare engine
     - 2,000
   * - response buffer control, result sender, pass-through stage
     - 1,700
   * - MBIST sequencer and macro multiplexers
     - 1,200
   * - macro hold buffers
     - 2,000
   * - total
     - about 27,800

That is 16% over the estimate of 24,000 cells. The first synthesis counts the
cells at 128 contexts, and ``NUM_CONTEXTS`` is then set between 64 and 128 to
come nearest the planned partition size. The context store fits up to 128
contexts, and more would need twice the macros. The top level is estimated at
16,000 cells of its own.

Partition outline
-----------------

The budget holds about 9,500 flops and 18,300 logic cells. At 0.36 um2 per scan
flop and 0.095 um2 per logic cell that is 3,420 + 1,740 = about 5,200 um2. The
seven macros add 3 x 281 + 4 x 234 = 1,780 um2. At 54% utilization (cells and
macros over the core, at floorplan, with scan flops in) the core is
6,980 / 0.54 = about 12,900 um2, which we lay out as about 129 um wide by 100 um
high. The height takes the macro row (33.6 um), the pass-through band (about
12 um) and the logic below.

The macro pin channel follows from the pin count. Two facing macros have about
290 signal pins (64 read data, 64 write data, two 7-bit addresses and four
controls each, with the write mask tied off). They leave the channel southward
on M3 (36 nm pitch) and M5 (48 nm pitch), 47 tracks per um together, so about
6 um carries them. The pass-through band carries 272 wires on M4 (48 nm) and M6
(64 nm), 36.5 tracks per um, and at 60% use that is 272 / 21.9 = about 12 um.

Strip and die
-------------

The worst vertical cut through the strip lies between ``u_part2`` and
``u_part3``. It carries the response bus (266 signals), the key broadcast (173),
the request ports of three partitions (46 each), the result port of ``u_part3``
(107), the table configuration broadcast (78) and about 60 scan and control
wires, about 820 signals. We size the strip for 930, which leaves room for
repeater and closure changes. At 60% of the M4 and M6 tracks (21.9 per um) that
needs 930 / 21.9 = about 43 um free of macros along the whole strip. At the west
end the reorder macros lie along the south edge, 8.4 um high, with about 5 um of
halo and pin channel, which makes the strip about 57 um.

Four partitions with three 10 um channels and 5 um at each end make
4 x 129.3 + 30 + 10 = about 557 um. A 3.5:1 die is then 557 / 3.5 = about 159 um
high, which holds the 100 um partitions, the 57 um strip and 2 um of margin.

Rate and lifetime
-----------------

The memory port carries one bucket every two cycles, and a key that hits in its
first bucket makes two reads, so the full rate is one key every four cycles. A
key holds its reorder slot from acceptance until its result leaves, that is two
memory latencies plus E, the engine's own cycles. At a 1,000-cycle latency
(request leaving to first beat back) that is 2,000 + E cycles. 512 slots at one
key every four cycles cover 2,048 cycles, so E must stay within 48. The
contexts (4 x 128) give about the same bound, since a context lives almost as
long as its slot. We share the 48 cycles as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of a two-read key
     - Cycles
   * - key accepted to the first READ leaving the port
     - 20
   * - bucket beat 0 to beat 1
     - 1
   * - last bucket beat to the record READ leaving (latency table)
     - 12
   * - record beat 0 to beat 1
     - 1
   * - last record beat to the result on ``res_data``
     - 14
   * - total
     - 48

Stages that timing closure adds anywhere in this sum come out of the same 48.
The sustained workload for throughput and power is therefore two-read
traversals at a 1,000-cycle latency, where the goal is at least 500 buckets per
1,000 cycles. Fewer contexts cover a shorter round trip, about
8 x ``NUM_CONTEXTS`` - 24 cycles (1,000 at 128, 488 at 64), and the documents
then state the round trip covered.

Credits and buffers
-------------------

The response port carries one beat per cycle at full rate. 32 response credits
cover a credit loop of 32 cycles, which leaves the controller 26 cycles from a
credit pulse to the beat at our port after the six on our side. A partition's
64 buffer slots (the depth of its 64x64 macros) hold the 32 beats that can be
granted to it and up to 3 beats in the crossbar, and still leave 28 beats of
compare backlog before the grant rule, which needs one slot more than it
counts, slows the port.

The request port carries at most 0.5 READs per cycle plus up to one ADD per hit
key, 0.75 requests per cycle in all. 32 request credits cover a loop of about
42 cycles at that rate. Four credits toward a top request queue cover a loop of
eight cycles at one READ every two cycles, the whole port's rate, which one
partition can reach in bursts. A partition sends at most one result every four
cycles on average, and four result credits are ample for its bursts.

Latency
-------

At most 14 cycles are allowed from a response beat at the port to the
dependent request leaving it, without contention. The table under Pipeline and
latency counts 12, with the context store read that brings the signature, so
two cycles are left for stages that closure adds.
