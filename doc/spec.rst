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

A key is taken at the key port into a two-entry buffer while the engine is
enabled. The port reserves a reorder slot and a context for each key it takes,
so a key in the buffer never waits for a later key or for a result to leave.
As a key leaves the buffer the top gives it the next 9-bit sequence number and
dispatches it round-robin to a partition with a context credit. The partition
gives it its lowest free context. The address engine hashes the key, reduces
the low hash word modulo the table size, adds the table base and writes the
resulting first-bucket line address into the context. From then on the context
waits for the access engine, which picks ready contexts round-robin and sends
their READ requests to the top. The top merges the four partitions' requests
with the counter unit's ADD requests onto the memory request port.

Each READ returns a 512-bit line as two 256-bit beats. The top delivers each
beat by its tag to the partition and context that asked for it. The compare
engine checks all eight entries of a bucket against the signature, or the whole
key against a record, and either loads the next line address into the context or
finishes the traversal. The result sender passes the result to the top, which
writes it into the reorder window and, for a hit, passes the counter index to
the counter unit. The reorder window releases results in sequence order on the
result port.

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
     - Registers a dispatched key, gives it the lowest free context, writes key
       bits 127:0 into the context store and hashes the key for the address
       engine.
   * - address engine
     - Reduces ``hash[31:0]`` modulo ``TABLE_SIZE`` by Barrett reduction
       (pipelined, one key per cycle), adds ``TABLE_BASE`` and writes the
       first-bucket line address into the context state, and with key bits
       159:128 into the context store. A serial divider computes the
       reciprocal whenever a table is loaded.
   * - context state
     - Flops for each context, listed below.
   * - access engine
     - Picks round-robin one context per cycle that has a READ ready and a
       request credit, or a result ready and room in the result sender. Forms
       the READ (line and bank) and keeps the request credits toward the top.
   * - response buffer
     - 64 beat slots in four 64x64 macros, used as 32 pairs. Beat 0 of a READ
       takes the lowest free pair, and beat 1 fills the same pair.
   * - compare engine
     - Takes one pair every two cycles. Reads the context store row,
       recomputes the signature from the key, compares the eight entries over
       both beats or the whole key of a record, and moves the traversal on.
       Every job frees its pair.
   * - result sender
     - Sends {sequence, outcome, result, counter index} to the top with
       credits, and frees the context.
   * - pass-through stage
     - One 272-bit register on the traffic manager's bus, west pins to east
       pins.
   * - MBIST sequencer
     - Runs March C- on the partition's seven macros at once when the top
       starts it.

Each context has these flops, 63 bits in all. The sequence number and the walk
fields are clock-gated per context.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Field
     - Bits
     - Use
   * - sequence number
     - 9
     - the key's reorder slot
   * - line
     - 32
     - next line to read, or the outcome in bits 31:30 once the walk ends
   * - hop
     - 4
     - overflow depth of the current walk
   * - tried
     - 7
     - records read and found wrong
   * - skip
     - 7
     - candidates still to pass on this walk
   * - record
     - 1
     - the next read is a record
   * - busy, ready, result
     - 3
     - context allocated, READ ready, result ready

The context store holds a 192-bit row per context in three 128x64 macros. Key
intake writes key bits 127:0 into macros 0 and 1, and the address engine later
writes key bits 159:128 and the first-bucket line into macro 2. On a hit the
compare engine writes the result word over the key in macros 0 and 1.

.. list-table:: Context store row
   :header-rows: 1
   :widths: 12 14 37 37

   * - Macro
     - Row bits
     - Walking
     - After a hit
   * - 0
     - 63:0
     - key[63:0]
     - {result[31:0], counter index[31:0]}
   * - 1
     - 127:64
     - key[127:64]
     - {32'b0, outcome[1:0], result[61:32]}
   * - 2
     - 191:128
     - {key[159:128], first-bucket line}
     - unchanged

Key intake cannot be stalled, because dispatch runs on credits without a ready,
so it has priority on the write port of macros 0 and 1. The compare engine has
priority on the read port, and the result sender reads in the cycles left over.

A hit goes straight from the compare engine into the result sender's output
register when the sender holds nothing and has a result credit, and its context
is freed there. Otherwise the compare engine frees the buffer pair at once,
writes the result word into the context store and sets the context's result
flag, and the result sender reads the word back when the access engine picks
the context. A hit's word waits in a two-entry hold register while key intake
has the write port. The compare engine starts no job whose hit could overflow
the hold, and such a job waits in the buffer. That wait ends as soon as a cycle
passes without a key arriving, and dispatch never waits on the memory, request,
result or counter channels, so neither does a buffer slot. A miss or a
hop-limit error keeps its outcome in the context's line field and carries
result 0.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - key ingress and dispatch
     - Takes keys into a two-entry port buffer, reserves a reorder slot and a
       context for each, assigns sequence numbers and dispatches round-robin to
       partitions with context credits. The partitions register the buffer's
       head at their pins.
   * - request arbiter
     - Four partition request queues and the counter unit, served round-robin,
       with the memory request credits. The grant loads the port register
       directly.
   * - response ingress and crossbar
     - Port register at the east end feeding two mid registers, one under
       ``u_part0``/``u_part1`` and one under ``u_part2``/``u_part3``, so the bus
       runs west once. Grants response credits.
   * - result merge
     - Four partition result queues, one result per cycle round-robin into the
       reorder window, and a hit's counter index to the counter unit.
   * - reorder window
     - 512 results in four 128x64 macros banked by ``sequence[1:0]``, 512 valid
       flags, in-order release through two output registers.
   * - counter unit
     - 16-entry merge table in flops behind a two-entry hit queue. Hits on one
       index are summed and written back as ADD requests.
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
abstracts, with separate read and write clocks and the write mask tied high.
Each sits behind a wrapper (``lse_ram_128x64``, ``lse_ram_64x64``) that holds
the MBIST multiplexer and a clock gate (``lse_clock_gate``) on each port clock.
The kit's Liberty view charges 1.345 pJ to each edge of either clock whether or
not the port is used, 4.84 mW a macro at 900 MHz, so from revision 1.2 the read
clock runs only in cycles that read and the write clock only in cycles that
write, after the MBIST multiplexer, so that a memory test clocks the ports it
uses. Both gates open in scan shift. The kit ships no GDS and only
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
            if hop >= HOP_LIMIT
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
keeps ``tried``. The hop check is ``hop >= HOP_LIMIT``, which is the same as
equality unless ``HOP_LIMIT`` is lowered while a walk is deeper than the new
value, and then the walk ends at its next link. A walk is at most
``HOP_LIMIT`` + 1 buckets long, so ``tried`` stays at or below 113 (15 buckets
with a link entry and seven candidates, and a last one with eight), and the
context state holds it in 7 bits. The skip field counts down the candidates of
the current walk that are still to be passed, so it needs 7 bits too.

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

Address pipeline
----------------

The address pipeline takes one key per cycle. A key taken at the key port in
cycle 0 sits in the port buffer in cycle 1 and is dispatched from there. The
partition then works on it as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 2
     - partition input register, context allocated, key bits 127:0 written to
       the context store, hash computed
   * - 3
     - ``h`` = ``hash[31:0]`` in its register, four 16 x 16 products of ``h``
       and the reciprocal ``m``
   * - 4
     - quotient estimate ``q`` from a carry-save sum and a 48-bit add
   * - 5
     - low 32 bits of ``q`` x ``n``
   * - 6
     - ``r`` = ``h`` minus that product
   * - 7
     - line = base + (``r`` >= ``n`` ? ``r`` - ``n`` : ``r``)
   * - 8
     - line register, written into the context state and the context store,
       access engine pick

The request is formed in cycle 9, leaves the partition's output register in
cycle 10, passes the top request queue and the arbiter in cycle 11 and is on the
memory request port in cycle 12.

The reciprocal is ``m`` = floor((2^32 - 1) / ``n``) for the table size ``n``.
Because ``m`` x ``n`` lies between 2^32 - ``n`` and 2^32 - 1, the estimate
``q`` = floor(``h`` x ``m`` / 2^32) is the true quotient or one less, so
``r`` = ``h`` - ``q`` x ``n`` is below 2\ ``n`` and one compare and subtract
finishes it. This is exact for every size from 1 to 2^31. A size of 0 is used
as 1, and sizes above 0x8000_0000 are not supported. For example, with
``n`` = 6,007 the reciprocal is 714,993, and ``h`` = 0x9E37_79B9
(2,654,435,769) gives ``q`` = 441,889, one below the true quotient, so
``r`` = 8,546 and the bucket number is 8,546 - 6,007 = 2,539.

The reciprocal comes from a serial restoring divider that makes one quotient
bit per cycle. The partition registers ``tbl_load`` with the table values, and
the divider starts from the registered pulse, so ``tbl_ready`` falls in the
cycle after the ``tbl_load`` pin and rises 34 cycles after it. After a reset or
an engine clear the divider also runs once for the reset size of 1.

Response to request
-------------------

The path that sets the memory round trip is the one from the last beat of a
bucket at the block's port to the dependent request leaving it. A compare job
starts while beat 0 is still in the partition's input register and reads the
context store row then, so the row is there when beat 1 arrives. Without
contention the path is as follows.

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
     - partition input register holding beat 1, context store data, signature
       recomputed from the key
   * - 4
     - beat 0 compare, read from the buffer
   * - 5
     - beat 1 compare, candidate select, next step decided
   * - 6
     - context state update, access engine pick
   * - 7
     - request formed
   * - 8
     - partition request output register
   * - 9
     - top request queue, arbiter grant
   * - 10
     - memory request port register

The partition's share of this path, from its input register (cycle 3) to its
request output register (cycle 8), is six cycles. A restart after a record
mismatch is decided in cycle 5 like a pointer and takes the same ten cycles. The
testbench measures both without contention (``rsp_to_req_cycles`` and
``restart_to_req_cycles``), and both read 10. The margin against the 14-cycle
limit is under Sizes and margins.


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
   * - contexts, reserved at the key port
     - 4 x ``NUM_CONTEXTS``
     - a partition sends a result (``ctx_free``)
   * - dispatch to a partition
     - ``NUM_CONTEXTS`` each
     - the partition sends a result (``ctx_free``)
   * - partition requests to the top
     - 4 each
     - the arbiter grants that partition's queue head
   * - partition results to the top
     - 4 each
     - the result merge takes that partition's queue head
   * - reorder window slots, reserved at the key port
     - 512
     - the window reads the result out toward the result port

The engine grants a response credit only for a beat that it is still owed (two
for each READ sent, less the credits already granted), so an idle engine leaves
no credit with the controller. It grants one only while each partition's free
response-buffer slots exceed the credits outstanding. A partition's free count
drops when a beat for it reaches the port register, in the same cycle in which
the beat leaves the outstanding count, so beats in the crossbar are counted. A
beat holds its slot until the partition reports the release of its pair, and a
late report only delays grants. A beat therefore never arrives at a full buffer,
and the partitions take each beat without a ready signal.

One rule breaks the loop in which the memory controller holds request credits
until it can send responses: taking a response beat never waits on the request
channel, the result channel or the counter unit. A traversal that cannot go on
parks in its context, with its next address ready or its result pending, and the
compare engine moves on to the next beat. The compare engine sustains one bucket
every two cycles in bursts, which is the rate of the whole memory port.

The engine expects the two beats of one READ to arrive as beat 0 then beat 1
with no other beat between them, though idle cycles may separate them. The
response buffer relies on it, since beat 1 fills the pair that the partition's
last beat 0 took. With beats of different buckets interleaved, the buffers
could fill with beat 0s whose beat 1s then never get a credit, and the port
would stop for good. The testbench asserts the rule on the memory side.


Counter unit
============

Each hit result brings a 32-bit counter index ``c`` to the counter unit. The
result merge passes a hit on only while the unit's two-entry hit queue has room,
and otherwise leaves the result in its partition queue, so that partition's
result credit waits. The unit adds one to ``c`` in a 16-entry merge table of
flops, in which an entry holds a valid bit, the index, a 16-bit count and an
8-bit age. A hit is looked up in one cycle and added in the next, and the add
and its bypass close in one cycle.

The lookup sees the table as the add in progress will leave it. An entry being
allocated matches with count 1, an entry being incremented shows its new
count, and an entry that this add saturates or evicts no longer matches. Two
hits on one index in consecutive cycles therefore both count. A lookup waits
in the cycle of an age tick, because the tick changes the victim order late in
the cycle.

An entry leaves the table as an ADD request whose operand is its count:

* when its count reaches 0xFFFF,
* when a new index finds the table full (the entry with the greatest age goes,
  the lowest slot on a tie),
* when its age is at or above ``COUNTER_AGE``, unless that is 0, so that
  lowering the limit sends the older entries at once,
* when a flush has marked it,
* and during the MBIST drain, when every entry goes.

A saturated entry stops matching at once and waits for its own eviction, so a
hit on its index in the meantime allocates a new entry. Evictions other than a
full table's victim are picked one per cycle. While an eviction and a lookup
both wait, they take the add stage in turn, so neither a burst of evictions nor
a hit in every cycle can hold the other back. Each ADD then passes two
registers on its way to the arbiter, and the add stage holds while the first of
them is still full. Age is counted in ticks of 256 cycles, stops at 255 and is
cleared only when an entry is allocated, so ``COUNTER_AGE`` = 4 sends any count
to memory within about 1,000 cycles. The victim order is kept as one flop for
each pair of entries, updated with the ages, so a miss needs no age comparison
and can follow another miss in the next cycle.

A flush write marks the entries that are valid at that moment, and they leave
one by one. A hit on a marked entry still adds to it until it leaves. Other
hits allocate entries as usual, and the flush does not cover them. A second
flush write marks the entries valid then. Counter ``c`` lives in the 64-bit
word ``c[2:0]`` of line ``COUNTER_BASE + c[31:3]``, and its bank is formed from
``BANK`` as for a READ, both from the registers' values as the ADD leaves the
unit. After a flush with
no hits arriving, the totals in memory equal the hits per index.


Reorder window
==============

The reorder window gives each key a slot when it is accepted, so a result
write never waits for space. Slot ``s`` is bank ``s[1:0]``, row ``s[8:2]``, and a
512-bit flag vector marks the slots whose results are written. The result merge
takes at most one result per cycle from the four partition result queues
(round-robin), writes it and sets its flag. The flags of the head slot and of
the slot after it are looked up a cycle ahead, so the head is read as soon as
its flag is set. A result written to the head slot is released in the same
cycle, with its word taken from the write. The word then moves into one of two
output registers, and ``res_valid`` and ``res_data`` come from the one that a
read-pointer flop selects, so ``res_ready`` drives only that pointer and the
valid bits. The slot returns to the key port as the head is read, so up to three
results can wait between the window and the port. Consecutive slots lie in
different banks, so a write and the release read that meet in one bank are
always to different rows.

Results leave in the order keys were accepted. A slow key therefore holds all
later slots until it finishes, which is what limits the rate of mixed traffic
(see the rate table in the interface specification).


Protocol model checks
=====================

The message flow and the counter unit's pipeline are model-checked with two
Murphi models. ``make model`` runs them outside
CI, and ``make model-mutants`` runs 23 copies with a planted bug each, every
one of which is reported with the error it must cause.

The message model covers key dispatch, the access engine, the partition request
queues and the arbiter, a memory controller, response credits and the
crossbar, the response buffer, the compare engine, the result sender, the
result merge, the merge table as a count of entries with its ADD queue, and
in-order release at the result port. A message that a state does not expect
(a beat for a context with no READ out, a second READ for one tag, a result for
an empty reorder slot) is an error. The counter model runs the counter unit
cycle by cycle, with the hit input register, the lookup stage, the add stage,
the ADD queue, age ticks and flush. Its only bypass is the one of the pending
update, and it holds a stage only while the ADD queue is full or, for new hits,
while a flush runs or an aged entry has its turn. Both run at the smallest size
at which requests collide.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 50 25 25

   * - Parameter
     - Model
     - Design
   * - partitions
     - 2
     - 4
   * - contexts per partition
     - 2
     - 128
   * - memory request and response credits
     - 2 each
     - 32 each
   * - response-buffer slots per partition
     - 2
     - 64
   * - request-queue and result credits per partition
     - 1 each
     - 4 each
   * - reorder window
     - 3 slots
     - 512 slots
   * - READs the controller holds
     - 2
     - any number
   * - merge table, message model
     - 1 entry
     - 16 entries
   * - merge table, counter model
     - 2 entries, 3 indices
     - 16 entries, any index
   * - count limit and age limit, counter model
     - 3 and 2
     - 0xFFFF and ``COUNTER_AGE``
   * - ADD queue
     - 1
     - 2

.. list-table:: Runs
   :header-rows: 1
   :widths: 16 40 16 10 18

   * - Model
     - Memory controller
     - States
     - Time
     - Result
   * - messages
     - returns a request credit when it takes the request
     - 465,674
     - 23 s
     - no error
   * - messages
     - holds each READ's request credit until both beats have gone, and
       returns credits in request order
     - 2,453,852
     - 109 s
     - no error
   * - messages
     - may send beats of different READs between the two beats of one
     - 1,482
     - under 1 s
     - deadlock, as expected
   * - counter
     - takes the queue's ADD with a credit in any cycle
     - 63,712
     - 5 s
     - no error

.. list-table:: Checks
   :header-rows: 1
   :widths: 16 84

   * - Class
     - Properties
   * - ownership
     - Context credits equal free contexts. Each tag has at most one READ out.
       Request, queue and result credits are conserved, and so are
       response-buffer slots. Every granted beat has a slot in every
       partition. No counter index is held by two entries.
   * - data
     - Each beat carries its own key's data, and each result goes to its own
       reorder slot, once. Every hit is counted exactly once, in the table,
       in the add stage or in an ADD, and after a flush memory holds every
       hit.
   * - order
     - Results leave in key order. Beat 1 of a READ follows its beat 0.
   * - deadlock
     - No state is stuck. The engine always drains, and a flush always ends
       with its ADDs sent. An aged entry lets at most one hit go ahead of it.

Rules found
-----------

The models found these rules, and the design keeps each of them.

1. The compare engine never waits on anything downstream (a request-queue
   credit, a result credit or the counter unit). It frees both slots of every
   job, and a traversal that cannot go on parks in its context. A compare
   engine that waits lets a controller holding request credits deadlock the
   engine. The first partition RTL broke this rule for hits (run record B1),
   and now writes a hit's result into the context store instead.
2. The two beats of a READ are adjacent at the response port, idle cycles
   allowed. With interleaved beats, two beat 0s fill a partition's two slots,
   the compare engine needs both beats of a bucket, and no credit for a beat 1
   is ever granted.
3. A response credit is granted only while every partition's free slots are
   strictly greater than the beats in flight to it, granted or in the
   crossbar. A beat leaves the in-flight count in the same cycle as it leaves
   the partition's free count. Every beat that enters a partition counts as a
   slot until its release is reported, and a late release only delays
   grants.
4. Each partition has at least two response-buffer slots.
5. A context credit returns only once the result has left the context.
6. Reorder slots are allocated before a key reaches a partition (the RTL
   reserves them at the key port) and released only at the head, so a result
   write never waits.
7. The counter unit's lookup sees the table exactly as the add stage leaves it
   in that cycle. An allocation matches with count 1, an updated entry shows
   its new count, and an evicted entry neither matches nor holds a count.
   Without this, two back-to-back hits on a new index lose one, and a flush
   can evict one entry twice.
8. Hits reach the counter unit at the top's result intake, which keeps the
   partition's result credit while the counter unit cannot take a hit. With
   rule 1 this is free of deadlock even with a credit-holding controller and a
   full merge table.
9. The controller may return an ADD's request credit when it takes the ADD.

Each counterexample was written up as a bench scenario in ``tests/cases``
(files ``protocol_*.txt``). The review table lists the bench runs that cover
them.

What the models leave out
-------------------------

The message model leaves out the register port, table updates, restarts, the
MBIST drain, resets and the pass-through stage. A traversal may make any number
of READs, since each compare decides freely whether the walk goes on. Pipelines
are queues of any latency, slot releases reach the top at once, and response
credits are granted without the RTL's limit to beats owed, which only removes
grants. The counter model leaves out the hit queue, counter addresses and
banks, and the MBIST drain's eviction of every entry, and its age ticks may
come in any cycle.

Decisions
---------

The models' writer had to decide several things the plan left open. In the
message model the sequence number stands for the key and its data, the
crossbar is deeper than the grant rule allows so that a wrong grant shows up at
the partition, and a hit merges into an entry, needs a new one or is a miss,
freely. In the counter model a hit that brings its count to the limit leaves
with its entry in the same add stage, as one ADD of the full count. Evictions
for a flush take the lookup stage ahead of hits, and a flush holds new hits
until the table is empty. Evictions for age and hits take the lookup stage in
turn while both wait. The add and lookup stages hold while the ADD queue is
full.

The RTL's counter unit keeps rule 7 but differs from these decisions.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Case
     - Counter model
     - RTL
   * - saturation
     - The hit that reaches the limit sends the entry's full count and clears
       the entry in its add stage.
     - The count stops at 0xFFFF and the entry stops matching. It leaves later
       as an eviction with operand 0xFFFF, and a hit on its index meanwhile
       allocates a new entry.
   * - flush
     - Holds new hits until every entry has left.
     - Marks the entries valid at the write and evicts those. Hits go on and
       may add to a marked entry before it leaves.
   * - eviction and lookup
     - Evictions for a flush go first, and evictions for age take turns with
       hits. The lookup sees the evicted entry gone.
     - Every eviction takes turns with lookups, and the lookup sees the
       evicted entry gone. A lookup waits in the cycle of an age tick.
   * - ADD queue
     - 1 entry
     - 2 registers
   * - age
     - stops at the limit
     - stops at 255 and is compared with ``COUNTER_AGE``

With the RTL's saturation two entries can hold one index for a few cycles, but
only one of them still counts, so the model's rule that no index is held twice
holds in the RTL for entries that still count. Both keep the totals exact for
the same reasons. At any time every hit taken is in exactly one place, an
entry's count, the add stage or an ADD. An entry leaves only through an ADD
that carries the count it has in that cycle, and no lookup matches it in that
cycle. A saturated entry is never incremented again, so the 16-bit count never
wraps. The testbench checks the totals in memory after every flush.


Floorplan
=========

The partitions stand in one row along the north edge. The top's logic and its
four macros fill the strip below them, west to east in the order of the data
flow: key and result ports and key dispatch, then the reorder window macros,
then the register port, the TAP, the MBIST controller and the counter unit in
the middle, then the request arbiter, the response ingress and the memory ports
at the east end. The two crossbar mid registers sit under the partition pairs,
so the response bus leaves the port register and runs west once without doubling
back. The heights below are those of runs P9 and T9.

::

    west                                                  east
    +---------+----+---------+----+---------+----+---------+
    | u_part0 |    | u_part1 |    | u_part2 |    | u_part3 |  102.1 um
    +---------+----+---------+----+---------+----+---------+
    | dispatch  reorder   cfg, TAP, MBIST,   arbiter,      |
    | result    window    counter unit       rsp ingress   |   69.7 um
    | [reorder macros]                                     |
    +------------------------------------------------------+
      key, res pins     cfg, TAP, test pins     mreq, mrsp pins

The floorplan scripts derive the outline again from each new netlist, as
shown under Sizes and margins. It has grown with the netlist since the first
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 25 22 26 27

   * - Item
     - First estimate
     - Run S1
     - Runs P9 and T9
   * - partition outline
     - about 129 x 100 um
     - 140.6 x 102.1 um
     - 142.2 x 102.1 um (core 140.0 x 99.9 um)
   * - channels between partitions
     - 10 um, 5 um to the die edges
     - 9.7 um, 5.2 um to the die edges
     - 9.9 um, 5.2 um to the die edges
   * - die
     - about 557 x 159 um
     - 602.0 x 172.0 um
     - 608.7 x 173.9 um (3.50:1)
   * - south strip
     - about 57 um
     - 67.8 um
     - 69.7 um (42.5 um needed clear of macros)

The reorder macros stand upright on the south edge in two pairs, with the pins
of each pair facing each other across a 7.5 um channel, as in the partitions.
The plan laid them on their side with the pins facing north, but the macro's
24 nm M4 pins lie 24 nm from the ends of its own M4 supply bars and can only be
reached along M4. Turned, they were reached from M5 between the bar ends, and
run T4 left 1,082 router markers, 35 DRC errors and 39 LVS shorts there (design
review, finding L2). Upright, the macros block M4 over 46 um of the strip's
width up to 38.7 um from the south edge, and the strip's worst cut still has
987 tracks on M4 and M6 at 60% use for its 930 signals.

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
``lse_clock_gate``, with their test enable driven by ``test_mode`` and ``scan_en``
together. No port runs on a divided clock.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Crossing
     - Method
   * - register request into ``clk``
     - ``cfg_req`` is registered in ``cfg_clk``, and the request level that
       follows it passes ``lse_sync`` (two flops). Address, write data and write
       enable are held in ``cfg_clk`` registers for the whole handshake.
   * - acknowledge into ``cfg_clk``
     - ``lse_sync``. Read data is loaded in ``clk`` on the edge at which the
       acknowledge level rises and stays until the request falls.
   * - MBIST start into ``clk``
     - ``lse_sync`` on the start level. The controller acts on its rising
       edge.
   * - MBIST done, fail and active into ``tck``
     - Registered in ``clk``, then ``lse_sync``. The fail map is sampled
       directly. It changes only at the end of a test, while done is low, and
       when the start level falls, which clears it with done. The TAP shows
       it only while the synchronized done is 1.
   * - ``rst_n``, ``cfg_rst_n``
     - ``lse_reset_sync``, each in its domain.
   * - ``trst_n``
     - asynchronous reset of the TAP flops, as IEEE 1149.1 requires.

Clock trees
-----------

Each level builds its own trees. In the partition one tree from the ``clk``
pin reaches every register, the clock gates and the seven macros, about 250 ps
deep at SS. At the top the ``clk`` tree runs from the clock multiplexer to the
four partition pins, the reorder macros and the strip's registers, and it
balances each partition pin by the insertion delay in the partition's timing
view, so that the partition's registers and the top's meet near one mean. The
``cfg_clk`` tree serves the register port's 87 registers in the middle of the
strip, and ``tck`` has a small tree of its own for the TAP. In ``shift`` the
clock multiplexers put ``tck`` on both functional trees, so ``tck`` then reaches
every scanned register of both levels as well as the TAP.

The targets below hold over both levels at every corner. Insertion is the
latest arrival at a register, and the spread is the latest late arrival less
the earliest early arrival, with the 5% derates in and no credit for the shared
part of the tree. The derates alone add about a tenth of the insertion to the
spread (some 60 ps for ``clk`` at SS). The targets are derived, with the
figures of run T9, under Sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Insertion
     - Spread
     - Reason
   * - ``clk``
     - 700 ps
     - 180 ps
     - The partition's tree (about 50 ps of skew at SS), the top's tree across
       the strip (30 ps built, about 40 ps more after routing) and the
       derates. Every hold pad between two registers of the clock is bounded
       by the spread, and each 100 ps of insertion below the shared trunk
       costs 10 ps of derate on a path.
   * - ``cfg_clk``
     - 250 ps
     - 60 ps
     - One small tree. The register port's budget of 2 ns leaves ample room,
       and the bound keeps the tree from growing into the ``clk`` tree's depth.
   * - ``tck`` in ``shift``
     - 700 ps
     - 250 ps
     - The three trees share ``tck`` here. The scan chains are stitched by
       tree leaf and cross between trees only through lockup latches, which
       take half a ``tck`` period, so the spread costs no hold pad on a chain.
       It is bounded by the ``clk`` tree's spread and the TAP tree, which
       arrives up to 100 ps before the earliest ``clk`` register.

The register port and the MBIST start level cross between trees that arrive
apart in ``shift`` (the ``cfg_clk`` and TAP trees some 150 ps ahead of the
``clk`` tree at SS, with the derates). Their functional paths are not
hold-checked in ``shift``, as they are not in any other mode, because no flop of
the ``clk`` or ``cfg_clk`` tree loads its D pin there. A ``tck`` edge reaches
those trees only through the clock multiplexers, which pass it only while
``test_mode`` and ``scan_en`` are both high, and the same ``scan_en`` holds the
SE pin of every scan flop and the test enable of every clock gate high. Timed as
paths of one clock, these crossings took up to 13 hold buffers a path (about 350
ps at SS), which the at-speed modes then paid in setup. The chains' own
crossings, through the lockup latches, keep their checks, and so does every path
into the TAP, whose flops are not scanned.


Resets
======

Each domain resets from a separate active-low input. No ASAP7 scan flop has an
asynchronous reset, so in ``clk`` and ``cfg_clk`` the raw reset reaches only a
synchronizer, and the logic uses synchronous reset from it. The TAP is the
exception. Its controller, instruction register and data registers are plain
asynchronous-reset flops, mapped to ``DFFASRHQNx1``, cleared directly by
``trst_n``, so the TAP resets with ``tck`` stopped and sees the first ``tck``
edge after release. ``tdo`` comes from a falling-edge flop. These flops are not
scanned.

``rst_n`` goes through a two-flop synchronizer and then one register stage at
the top, which drives each partition's ``rst_n`` port, the top's own reset and
the engine reset alike. All ``clk`` flops of both levels therefore enter and
leave reset on the same clock edge, the fourth counting the edge at which the
synchronizer's first flop samples the change.

``rst_n`` alone returns the engine, its configuration and all queues to reset,
and the credit counts to their reset values. The memory controller shares this
reset. The pass-through data registers have no reset, but their control field is
cleared in all stages while ``rst_n`` is low, so no transfer passes during the
reset. ``CTRL.enable`` resets to 0 and holds key acceptance until software has
written the table registers and then set it. After every reset the top also
loads the reset table into the partitions, and ``STATUS.table_busy`` stays 1,
holding dispatch, until every partition has its reciprocal.

``cfg_rst_n`` alone resets only the ``cfg_clk`` half of the register port. The
configuration lives in ``clk`` and survives. ``trst_n`` alone resets the TAP,
which drops the MBIST start level and so aborts a running MBIST.

The MBIST controller has one more clear, ``eng_clear``, which resets the engine
like ``rst_n`` (configuration, table, statistics and the sequencers' status
included) but leaves the pass-through stages, the register port handshake and
the MBIST controller's state alone. It takes the same register stage as
``rst_n``, each partition registers it once more, and it lasts four cycles.
The table load that follows every reset follows it too. What each port does
during and after each reset is tabulated in the interface specification.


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
     - 0
     - 0
     - ``clk`` 900 MHz, ``cfg_clk`` 250 MHz, ``tck`` 50 MHz
   * - ``shift``
     - 1
     - 1 (timed free)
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
register that switches the macro multiplexers. In ``shift``, ``scan_en`` is held
at 1 by the tester but left free in the constraints, so that its distribution
to every scan flop is timed against ``tck``, since sign-off rejects a scan enable
held constant in every mode. The clock multiplexers' selects are held at 1
instead. The clock multiplexers need ``clk``, ``cfg_clk`` and ``tck`` all
stopped low whenever ``test_mode`` or ``scan_en`` changes, so the tester stops
the three clocks low, changes the controls, and then clocks only what the mode
uses: ``tck`` for shift, ``clk`` and ``cfg_clk`` for capture, and the
functional clocks on leaving test mode. In ``shift`` all ports are timed against ``tck`` at 40% of its period. Every
mode must close.


Test
====

Scan
----

The design has 64 scan chains: 12 in each partition (``scan_in[12p +: 12]`` for
partition ``p``) and 16 at the top (chains 48 to 63). They are stitched by
placement after the first global placement, and each chain is within 5% of the
longest at its level. A partition chain is about 880 flops long at 128
contexts (885 to 886 flops in run P9). A lockup latch sits wherever a chain crosses
between clock trees, which at the top is between the ``clk`` and ``cfg_clk``
trees. No chain ends on a synchronizer's first stage, and the TAP flops are not
scanned. In the RTL the ``scan_out`` bits are driven 0, and the flow stitches
the chains.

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
     - Normal operation. Goes to DRAIN when the start level rises.
   * - DRAIN
     - ``key_ready`` is held low. Keys already taken, those in the port
       buffer included, are dispatched and finish. Every merge-table entry is
       evicted. The controller waits until all context credits, reorder slots
       and request and response credits are back and the counter unit is
       empty.
   * - TEST
     - ``mbist_mode`` is set, so the macro multiplexers switch to MBIST. The
       partition sequencers and the top's sequencer for the reorder window are
       started in the third cycle and run their macros at once. Their done
       bits are sampled only after 15 cycles in this state, by which time each
       has dropped the done of any earlier run.
   * - CLEAR
     - ``mbist_mode`` is cleared and ``eng_clear`` resets the engine for four
       cycles, configuration included, so the macros return to a clean engine.
   * - DONE
     - Done, fail and the fail map are held until the start level falls, then
       IDLE. ``key_ready`` stays low until then.

``STATUS.mbist_active`` is 1 in DRAIN, TEST and CLEAR. If the start level falls
during DRAIN (from ``trst_n`` or the TAP), the drain is cancelled and traffic
resumes without a clear, since the engine's state is still valid and responses
may still be on their way. A clear happens only after a completed drain, when
no READ is outstanding. If the start level falls during TEST, the controller
goes through CLEAR as at the end and then to IDLE, and never sets done.
``rst_n`` aborts a run at any point by resetting everything, ``mbist_mode``
included. A start level that is still high when ``rst_n`` ends is not taken as
a new start, because that reset has just aborted its run, so software drops
the level and raises it again. Test-Logic-Reset clears the start level,
whether ``trst_n`` or ``tms`` leads there, as IEEE 1149.1 expects of a reset
that returns the block to normal operation.

A sequencer takes two cycles for each address of an element, so the partitions
finish in 6 x 128 x 2 = 1,536 cycles and the reorder window's sequencer
earlier. MBIST passes on all 32 macros in simulation of the routed netlist
of run T9 (own check), without cell delays.


Power
=====

The supply enters from one array of bumps at 50 um pitch over the whole block,
with ``VDD`` and ``VSS`` on alternate sites, so each rail has 24 bumps.
Each bump is given to the top's power analysis as several points over its pad
footprint on the M9 straps, because a single point per bump overstates the drop
by about two. The top grid is an M8/M9 mesh that reaches down through M7 and M6
to the partitions' M6 straps and to the top's M1/M2 rails. Partitions have
M1/M2 rails and M5/M6 straps, with their supply pins on M6.

Static IR drop must stay within 3% per rail at 1.25 times the power of the
sustained workload, with the pass-through bus toggling every cycle. Drop scales
with current, so at the workload power the budget is 3% / 1.25 = 2.4%. The drops
of the two levels add, so we split it as 2.0% at the top and 0.4% inside a
partition. Each macro counts 2.5 mW, so the 32 macros alone are 80 mW on a
0.106 mm2 die (run T9), about 0.8 W/mm2. Scan-shift drop is held to the same split and
is measured by the project's own check, since sign-off judges only the
workload.

The strap pitch of the top mesh was set from an IR run of the top grid at
floorplan. With a VDD and a VSS strap every 5.4 um on M8 and M9 the run gave
1.26% on VDD and 0.85% on VSS, and with straps every 10.8 um it gave 2.71%, over
the top's share. That run used an assumed partition power, not the workload's,
so its figures are estimates. Both levels are now judged by sign-off's IR check
at the workload power, and scan shift by the project's own check.

Partition grid
--------------

The cells hang on 18 nm M1/M2 rails, about 46 ohm a micron on M2, so the M5
straps that tap them stand every 1.8 um. With M5 every 5.4 um the cells between
the straps dropped 0.51%, and at 2.7 um a clock buffer in a macro channel
dropped 0.44%. M6 straps, a VDD and a VSS one every 5.4 um, cross the M5 straps
and are the partition's supply pins, where the top's M7 straps land.

The register files draw most of the current. At the workload each counts about
5.0 mW from its Liberty view plus the 2.5 mW above, 7.5 mW or 10.7 mA, and a
response-buffer file (8.36 x 28 um) takes it in on 18 M4 bars a net, 1.536 um
apart. Each macro has M5 straps of its own every 0.96 um, eight a net across
its width, which take every bar up to M6. With the pins 5.4 um apart a bar can
lie 2.7 um from the nearest pin of its net, and each M5 strap carries the
current of about 3.5 bars (5.4 / 1.536) through one V5 via. Over the macro row,
from the bottom of the lowest macro to the top of the core, a second VDD and
VSS pair of M6 pins therefore stands halfway between each pair of the core's.
The pitch there is 2.7 um, so no bar lies more than 1.35 um from a pin and a V5
via carries about 1.75 bars. The drop at the worst response-buffer file is:

.. list-table::
   :header-rows: 1

   * - M6 pitch over the macro row
     - VDD
     - VSS
   * - 5.4 um
     - 2.72 mV (0.389%)
     - 2.65 mV (0.379%)
   * - 2.7 um
     - 2.14 mV (0.306%)
     - 2.03 mV (0.290%)

What is left, about 2.1 mV, lies in the bars between the macro's centre, where
the analysis feeds a block's current, and its nearest M5 straps, and in their
V4 cuts, which more M6 pins do not reach. A third pair (1.8 um) would gain
little: in an analysis of the grid alone, with the files at 2.5 mW and the pins
fed at points, the response buffer dropped 0.94 mV on VDD with the pins 5.4 um
apart, 0.34 mV at 2.7 um and still 0.30 mV at 1.8 um. The added pins take 0.58 um of every 5.4 um of M6 over the macro row, so straps
fill about 21% of its M6 tracks there instead of 11%.

Top grid
--------

Sign-off's IR check of the top takes its sources at the bumps, as points on
the M9 straps under each 16 um pad, and counts each partition at the power of
its own run (about 66 mW at the workload, 95 mA), drawn where the partition's
M6 pins meet the top's M7 straps. M8 and M9 carry a VDD and a VSS strap every
5.4 um, 1.6 um wide with 1.1 um between them. The kit wants 1.0 um between
straps as long as the die is wide, so wider straps gain little: at 2.0 um,
with 0.7 um between them, a trial gained only 0.17 points of drop and broke
that spacing.

The partitions' current reaches their pins through M7. With one VSS and VDD
pair of M7 straps every 5.4 um, landing on the partition's 25 M6 pins a net
(669 V6 arrays a net over a partition), the drop at the partitions was 2.27%
on VDD against the top's 2.0%. A second pair halfway between the first, over
the partitions only, doubles the landings to 1,319. The second pairs are cut
back at the partitions' bottom edge so that the strip keeps its M7 tracks for
the wiring between the strip and the partitions' south pins.

In run T9, with the partitions at the 64.96 mW of their own run P9, the top
drops 1.707% on VDD, worst at the partitions, and 1.798% on VSS, worst at a
reorder macro in the strip, against the 2.0% limit and an aim of 1.8%.

Edge gaps of the top
--------------------

At the top, the M7 straps (a VSS and a VDD one every 5.4 um) run over the
partitions and the channels between them. The gaps between the outer partitions
and the west and east die edges are 5.2 um wide and hold about 2.1 um of rows
for the ``tm_in`` and ``tm_out`` buffers, which the 10.8 um M5 pitch and the
5.4 um M7 pitch would meet only by chance. Up to run T8 they were fed by
straps that the grid generator added of its own accord, and a grid without an M7 VDD strap in the
east gap dropped 18% at the ``tm_out`` buffers. Each gap therefore has a VSS
and VDD pair of M5 straps over the middle of its rows, which taps the rails and
reaches the top's M6 straps, and a pair of M7 straps on the same line, which
the M8 mesh feeds. The flow finds the gaps from the partitions' placement and
the rows, so the pairs follow the floorplan. In sign-off's IR check of run T9
the worst ``tm_out`` buffer drops 3.0 mV (0.43%) on VDD and 1.7 mV (0.25%) on
VSS, and the worst ``tm_in`` buffer 1.1 mV (0.16%) and 1.3 mV (0.18%).


Revisions
=========

Revision 1.0 was built from RTL to GDS at both levels. Revision 1.1 changes
three things at the top level, each small enough to be wired from the spare
cells that revision 1.0 placed, so that the base layers and the partition stay
as they were and only some metal and via masks change. Revision 1.2 is a new
base layout of both levels, which draws less power and places fewer cells
than revision 1.1 with the same function.

.. list-table::
   :header-rows: 1
   :widths: 10 16 38 36

   * - Revision
     - Change
     - Why
     - Logic
   * - 1.1
     - STATUS.idle
     - Revision 1.0 raised ``idle`` while the table load after a reset or an
       engine clear was still running, so software that polled ``idle`` and
       then wrote a table register started a second load on top of the first.
     - STATUS bit 2 becomes ``idle && !table_busy && !flush_busy`` in the
       register file's read multiplexer.
   * - 1.1
     - ID register
     - Software must tell the revisions apart.
     - 0x4C53_4501 becomes 0x4C53_4502, read bits 0 and 1 when the address is
       0x000.
   * - 1.1
     - TAP IDCODE
     - The test program must tell the revisions apart.
     - 32'h10C5_E001 becomes 32'h20C5_E001, data register bits 28 and 29 in
       Capture-DR with IDCODE selected.
   * - 1.2
     - base layout of both levels
     - Less power at the workload and fewer placed cells (Targets of revision
       1.2 below).
     - None. Function, ports, pins and registers are revision 1.1's, and the
       RTL is proved equal to revision 1.1's apart from the two codes.
   * - 1.2
     - ID register and TAP IDCODE
     - The scan chains differ from revision 1.1's, so a test program must tell
       a 1.2 die from a 1.1 die. The ID register tells software the same.
     - 0x4C53_4502 becomes 0x4C53_4503 (read bit 0), and 32'h20C5_E001
       becomes 32'h30C5_E001 (data register bit 28).
   * - 1.2
     - spare cells
     - A late fix near the register file or the TAP, or one that needs a
       register bit, finds its cells within reach.
     - The groups of the plan under Spare cells: 37 at the top and five in
       each partition, with three-input gates, ``AOI22``, ``OAI22`` and a
       spare flop in each.

The values of both codes are held once, in the RTL package, and the testbench,
the own checks and the hand-off scripts take them from there. The interface
specification (Revisions) gives what software sees.

``make equiv-revision`` proves the RTL of both levels equal to release 1.1's,
which it reads from the repository's history by commit, after writing this
tree's two codes into that copy of the package. Registers are paired one to
one and clock gates are taken as enables, so revision 1.2's clock gates on the
register files' port clocks (Memories) pass it. Both trees read the project's
behavioural models of the register files, so that the gated clocks are proved
through the memories rather than compared at the macros' pins. The proof
therefore rests on those models, which are the same in both releases.
``make test-equiv-revision`` shows the proof failing with the release's codes
left in place, with one bit of an outcome code changed, and with a register
file's read gate opened by its write enable.

Targets of revision 1.2
-----------------------

Revision 1.2 is measured against release 1.1's sign-off runs. Power is
sign-off's figure at the sustained workload, and the top's run counts each of
the four partitions at the power of the partition's own run. Placed cells are
counted as under Cell budget: the routed DEF of each level without taps, fill
and macros, spares included, and the partition four times.

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 18

   * - Target
     - Release 1.1
     - Revision 1.2
     - Run
   * - power of the whole block at the workload
     - 301.97 mW
     - at most 272 mW (10% less)
     - T11
   * - power of a partition at the workload
     - 64.96 mW
     - at most 58.5 mW (10% less)
     - P11
   * - placed cells over the whole block
     - 165,159
     - at most 150,000 (9% fewer)
     - P11, T11
   * - setup slack at each level
     - +55.7 ps partition, +72.1 ps top
     - at least +15 ps
     - P11, T11
   * - hold slack at each level
     - +8.5 ps partition, +10.1 ps top
     - at least +5 ps
     - P11, T11

The slack margins hold in each level's whole sign-off run, over sign-off's
own limit of zero. The project's target report (``make own-check-targets``)
judges all five from the two whole runs' reports and the routed DEFs, and
fails on any miss or on a figure that it cannot read.

Sizes and margins
=================

Cell budget
-----------

The plan estimated the partition at 24,000 cells and the top at 16,000 cells
of its own, 4 x 24,000 + 16,000 = 112,000 for the block. Its budget per unit,
in placed cells at 128 contexts, already came to more.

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

The first synthesis (run S1) counted 26,541 cells at 128 contexts before scan
and layout, with the count per unit in its run record. The plan's rule would
then set ``NUM_CONTEXTS`` between 64 and 128 to come nearest the planned
partition size, which would mean about 80 contexts. We keep 128, because the
rate of one bucket every two cycles at a 1,000-cycle latency needs 512
traversals in flight, and at 80 contexts the workload would fall to about 310
buckets per 1,000 cycles. The planned size is corrected instead.

Two counts are kept. Sign-off counts the cells of each synthesized netlist,
buffers and ties aside, and adds the partition four times at the top. Placed
cells are counted on the routed database without taps, fill and macros, and
include the repair buffers, the clock tree, the tie cells and the spares.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Count
     - Partition
     - Top's own
     - Whole block
     - Run
   * - original estimate
     - 24,000
     - 16,000
     - 112,000
     - plan
   * - placed, first layout
     - 29,129
     - 26,944
     - 143,460
     - P2, T2
   * - sign-off's count
     - 26,335
     - 17,729
     - 123,069
     - P9, T9
   * - placed, spares included
     - 33,168
     - 32,487
     - 165,159
     - P9, T9
   * - placed, spares included, release 1.2
     - 31,788
     - 28,500
     - 155,652
     - P14, T16

Sign-off's count is 123,069 / 112,000 = 1.10 times the estimate, the
partition 26,335 / 24,000 = 1.10 and the top 17,729 / 16,000 = 1.11. Its size
check allows 1.5 times the limit of twice the estimate (72,000 and 48,000),
so both levels use 37% of the bound. The placed count is 165,159 / 112,000 =
1.47 times the estimate, and the difference to sign-off's count lies mostly
in repair and clock buffers. A partition carries 5,643 repair buffers and
inverters, 815 clock buffers and 455 tie cells. The top carries 13,656 repair
buffers on the long wires of its 609 um die. The corrected plan is therefore
33,200 placed cells a partition and 32,500 at the top, 165,000 for the block.
These counts rest on repair against the macros' typical-only timing views, so
they are estimates. Release 1.2's new base places 155,652 cells, with
fewer hold and repair buffers and 1,032 spare cells of the spare plan, so its
plan is 31,800 placed cells a partition and 28,500 at the top. The context store fits up to 128 contexts, and more would
need twice the macros.

Partition outline
-----------------

The partition's core is sized from the synthesized netlist, at 54%
utilization (cells and macros over the core, at floorplan, with every flop
counted as a scan flop). Its height is held at 100 um, the plan's figure,
which fits four partitions, the 3.5:1 die and the south strip together (see
Strip and die). In run P9 the arithmetic is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run S1
     - Run P9
   * - cells with scan flops
     - 5,669 um2
     - 5,774 um2
   * - seven macros, 3 x 281 + 4 x 234
     - 1,779 um2
     - 1,779 um2
   * - core at 54%
     - 7,448 / 0.54 = 13,792 um2
     - 7,553 / 0.54 = 13,987 um2
   * - core, 370 rows of 0.27 um
     - 2,557 sites, 138.1 x 99.9 um
     - 2,593 sites, 140.0 x 99.9 um
   * - partition, four rows of margin on each side
     - 140.6 x 102.1 um
     - 142.2 x 102.1 um

The plan's first estimate, from 0.36 um2 per scan flop and 0.095 um2 per logic
cell, was about 129 x 100 um. The height holds the macro row (33.6 um at the
north edge), the pass-through band under it and the logic below. In P9 the
macro row's bottom lies at y = 67.3 um, the band runs from 48.5 to 65.8 um,
and the logic has the 47 um below.

The channels in the macro row hold two 1 um halos, about 0.5 um of pin
escapes for each pin edge that faces the channel, and the hold buffers of the
macros' inputs. The macros want about 50 ps of hold, some five ``BUFx2``
(0.073 um2 each) an input at the fast corner, placed at 70% in the channel's
rows. For the two facing context-store macros, with 2 x 80 inputs and
33.6 um of height, the buffers take 160 x 5 x 0.073 / (0.7 x 33.6) = 2.5 um,
and the channel is 2.0 + 1.0 + 2.5 = 5.5 um. In P9 the channels are 5.51 um
(context store), 3.78 um (the third context-store macro, one edge) and
5.94 um (each response-buffer pair, 28 um tall). The escapes leave southward
on M3 and M5, and M5 also runs over the macros, which block only M1 to M4.

The pass-through pins take every other track of M6 and M4 under the macro
row, 136 bits on each layer. On M6 (64 nm pitch) that is
136 x 2 x 0.064 = 17.4 um, so the band is about 17 um high (P9: 17.3 um).
The response buffer's write path crosses it vertically on M3 and M5.

Strip and die
-------------

The south strip must carry the wiring of its worst vertical cut, which lies
between ``u_part2`` and ``u_part3``. The cut carries the response bus (266
signals), the key broadcast (173), the request ports of three partitions (46
each), the result port of ``u_part3`` (107), the table configuration broadcast
(78) and about 60 scan and control wires, about 820 signals. We size the strip
for 930, which leaves about 13% for repeaters and closure changes. Long runs
use M4 (48 nm pitch) and M6 (64 nm) at 60% of their tracks, which is
0.6 x (1 / 0.048 + 1 / 0.064) = 21.9 signals a micron, so 930 / 21.9 =
42.5 um of the strip must be free of macros. At the west end the reorder
macros stand upright and block M4 up to 38.7 um from the south edge, so across
them the cut has M6 over the whole strip and M4 only above the macros.

The die follows from the strip. The partitions stand 2 um below the north
edge. A strip of height ``y`` under them keeps ``y`` - 3.08 um for wiring (the
2 um halo under the partitions and the 1.08 um core margin), and gives the cut
at the reorder macros
0.6 x ((``y`` - 3.08) / 0.064 + (``y`` - 40.7) / 0.048) tracks. For 930
tracks ``y`` must be at least 67.1 um, so the die must be at least
67.1 + 102.1 + 2 = 171.2 um high, and at 3.5:1 at least 599 um wide.

Four partitions take 4 x 142.2 = 568.7 um, and the gaps to the west and east
edges 2 x 5.2 = 10.4 um, so the three channels need at least
(599 - 568.7 - 10.4) / 3 = 6.7 um each. The requirements allow at most 12 um.
We set 10 um, and the 0.576 um step that keeps the four partitions alike on
the M3 to M7 tracks makes it 9.88 um. In run T9 the die is then:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Arithmetic
     - Run T9
   * - die width
     - 2 x 5.18 + 4 x 142.18 + 3 x 9.88
     - 608.7 um
   * - die height
     - 608.7 / 3.5, on the 0.27 um rows
     - 173.9 um (3.50:1)
   * - strip under the partitions
     - 173.9 - 2 - 102.1, on the 0.192 um step
     - 69.7 um
   * - tracks across the reorder macros
     - 0.6 x (66.6 / 0.064 + 29.0 / 0.048)
     - 987 for 930 signals

The margins are 2.1 um on the channel limit (9.9 against 12 um), 57 tracks
(6%) across the reorder macros above the 930 sized, and 24 um of strip
above the 42.5 um that must be free of macros. The die's 105,848 um2 is under
the 106,000 um2 goal of the top's limits. In run S1, with the smaller
partition, the same steps gave 9.7 um channels, a die of 602.0 x 172.0 um
and a 67.8 um strip.

Strap pitches
-------------

The grids are described under Power, and their pitches come from the IR
budget of 2.0% at the top and 0.4% in a partition at the workload power. In
each case an IR run on the layout set the pitch, because much of the drop lies
where the current enters the grid (vias, pins and the macros' own bars), which
a hand estimate of the straps alone does not capture.

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 26

   * - Straps
     - Pitch
     - Set by
     - Result and margin
   * - top M8 and M9, a VDD and a VSS strap each
     - 5.4 um
     - Floorplan IR run, on an assumed partition power: 2.71% at 10.8 um,
       over the 2.0% share, and 1.26% (VDD) at 5.4 um. Halving the pitch
       halves a strap's resistance per micron of die, 2.71 / 2 = 1.36%,
       close to what was measured. A 16 um bump pad then covers
       16 / 5.4 = 3 pitches, two or three straps of its net.
     - T9: 1.707% VDD and 1.798% VSS, 0.29 and 0.20 points under 2.0%
   * - top M7 over the partitions
     - 5.4 um, with a second pair between (2.7 um)
     - A trial on T8's layout with P9's partition pins, fed from the bumps:
       2.27% on VDD at the partitions with one pair every 5.4 um (669 V6
       arrays a net on a partition). The second pair doubles the landings to
       1,319.
     - as above, the partitions no longer the worst on VSS
   * - partition M5
     - 1.8 um
     - Trials P6 and P7 on the 18 nm rails: 0.51% at 5.4 um, 0.44% at
       2.7 um, against 0.4%.
     - P8 passed at 0.389%, limited by the macros
   * - partition M6 pins
     - 5.4 um, 2.7 um over the macro row
     - The response-buffer files' current runs along their M5 straps to the
       nearest pin, up to 5.4 / 2 = 2.7 um, and P8 dropped 0.389%. Halving
       the pitch over the row halves that run to 1.35 um.
     - P9: 0.306% VDD and 0.290% VSS, 0.094 and 0.110 points under 0.4%

The straps' share of their layers stays small. The partition's M6 pins take
2 x 0.288 / 5.4 = 11% of M6, 21% over the macro row, and the top's M7 pairs
2 x 0.544 / 5.4 = 20% of M7 over the strip and twice that over the
partitions.

Clock targets
-------------

The targets under Clock trees hold over both levels at every corner, with the
5% derates in. The derates alone add 0.05 x (latest + earliest arrival) to
the spread. With the latest ``clk`` register at the 700 ps target and the
earliest near 500 ps, that is 0.05 x (700 + 500) = 60 ps. The 180 ps spread
then leaves 120 ps for the built trees, about 50 ps inside the partition and
70 ps across the strip (30 ps as built and about 40 ps more after routing).
The insertion target keeps the derate on a path small, since each 100 ps of
tree below the shared trunk costs 10 ps of it.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Clock
     - Target, insertion and spread
     - T9 at SS
     - Margin
   * - ``clk``
     - 700 and 180 ps
     - 473 to 640 ps, 167 ps
     - 60 ps and 13 ps
   * - ``cfg_clk``
     - 250 and 60 ps
     - 153 to 194 ps, 33 ps
     - 56 ps and 27 ps
   * - ``tck`` in ``shift``
     - 700 and 250 ps
     - 382 to 633 ps, 245 ps
     - 67 ps and 5 ps

In T9 the ``clk`` spread of 167 ps holds 0.05 x (640 + 473) = 56 ps of
derate and 111 ps of built skew. The ``tck`` spread in ``shift`` has the least
margin, because ``tck`` then reaches the ``cfg_clk`` and TAP trees as well,
which arrive well ahead of the earliest ``clk`` register. The figures come
from the project's own clock report on P9 and T9.

Spare cells
-----------

Both levels carry spare cells, so that a late logic fix can be made by
changing metal alone. They stand in groups, one group on each tile of about
50 um square, and a fix takes the group nearest the logic it changes. From the
middle of a tile to its farthest corner is 25 + 25 = 50 um along the tracks,
so a fix that goes out to the spare and back adds at most about 100 um of
wire. On M4 (about 20 ohm and 0.19 fF per um in the kit's wire values) that is
2 kohm and 19 fF, some 19 ps by the Elmore estimate, under 2% of the
1,111 ps period. A fix on a path with less slack than that goes through the
ECO stage's repair afterwards. A coarser grid would put the spares out of
reach of most paths, and a finer one would add area for little gain.

The core is cut into tiles of about 50 um in each direction (the core's width
and height over 50 um, rounded). Over the top's control logic, its five
middle tiles of the strip (x = 203 to 456 um, holding the register file, the
register port, the TAP, the MBIST controller, the counter unit and the
request arbiter), the tiles are about 25 um instead. A tile that rows cover
by less than half gets no group, because macros, the partitions or the
channels between them fill it and no logic there needs a spare. The group
stands at the point of its tile nearest the middle that a row holds, and the
legalizer puts it on sites. Groups are numbered from west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Tiles
     - Groups
   * - partition
     - 3 x 2, 46.7 x 50.0 um
     - 5 (the middle tile of the north half is macros)
   * - top, 50 um grid
     - 12 x 3, 50.5 x 57.2 um, less the five middle columns
     - 7, all in the south strip
   * - top, 25 um grid
     - 10 x 7, 25.3 x 24.5 um, over x = 203 to 456 um
     - 30, the three rows over the strip

From the middle of a 25 um tile to its farthest corner is about 25 um, so
there a spare and the wire back add at most about 50 um. Eight tile middles
lie within 50 um of the register file, which gives eight flops (one on
``cfg_clk``) and 16 gates of each kind there. That holds revision 1.1's 24
gates and 7 buffers together with a new register bit (one flop and about 15
gates for its decode, next state and read-back). The partition keeps its
five groups at 50 um, since no change has needed a partition spare so far.

A group holds an inverter (``INVx2``), a buffer (``BUFx2``), a ``NAND2x1``,
a ``NOR2x1``, a ``NAND3x1``, a ``NOR3x1``, an ``AOI22x1`` and an ``OAI22x1``
in each of the two flavours that the flow uses, RVT and LVT, one flop and a
``TIELOx1``. An inverter with a NAND2 or a NOR2 makes any two-input function,
the buffer drives a new load or adds delay for hold, and the LVT copies
serve a fix on a slow path. The three-input gates shorten a wide compare (12
bits against 0x000 in seven gates: four NOR3, two NAND2 and one NOR2), and
an AOI22 with an inverter makes a multiplexer bit where two-input gates need
three NAND2. The flop lets a change add a register bit. It is a scan flop
(``SDFHx1``) on the ``clk`` tree, and it sits in the scan chain of its
region, so a flop taken by a change is scanned like every other. The group
nearest the register port clocks its flop from ``cfg_clk``, and the chains
take that flop with the other ``cfg_clk`` flops, behind the lockup latch.
The TAP's registers are not scanned and are cleared by ``trst_n`` (see
Scan), so the six groups over the TAP (the two columns of 25 um tiles over
x = 229 to 279 um) carry a ``DFFASRHQNx1`` on ``tck`` instead, with its reset
on ``trst_n``, its set pin held by a ``TIEHIx1`` of the group and no chain.
The low tie cell holds every input of the gates and the flop's D, as the
function's own constants are held, so no input floats and the spares draw
only leakage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell (RVT and LVT alike)
     - Per group
     - Area each (um2)
     - Area per group (um2)
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.058, 0.073, 0.087, 0.087
     - 0.612
   * - ``NAND3x1``, ``NOR3x1``, ``AOI22x1``, ``OAI22x1``
     - 2 each
     - 0.160, 0.160, 0.146, 0.146
     - 1.225
   * - ``SDFHx1`` (``DFFASRHQNx1`` over the TAP)
     - 1
     - 0.365 (0.379)
     - 0.365 (0.379)
   * - ``TIELOx1`` (and ``TIEHIx1`` over the TAP)
     - 1 (2)
     - 0.044
     - 0.044 (0.087)
   * - group
     - 18 cells (19)
     -
     - 2.245 (2.304)

The areas are the kit's cell sizes on the 0.27 um row.

Every spare is named ``spare_<group>_<cell>`` (``spare_3_nand3x1_l``), its tie
nets ``spare_<group>_low`` and ``spare_<group>_high``, and each output net
``spare_<group>_<cell>_y``, or ``_qn`` for a flop. The flow places them after
global placement and before the scan chains, which take the scan flops. The
gates, the tie cells and their nets are dont_touch, so that the repairs leave
them. The flops are not, because the clock tree builder stops at a dont_touch
sink. The repairs remove no flop, and the output of a TAP group's flop, which
nothing reads, is dont_touch as well. A scan flop's output is a link of its
chain and stays free for hold repair. Since the flops are free, the repairs
may size them up, and at the top 9 of the 31 scan flops, and in the partition
one of five, went to x2 to x4. The placement and final stages count the spares
apart from the function's cells (``reports/place_spares.rpt`` and
``reports/final_spares.rpt``). The floorplan check finds one complete, tied
group on each tile, the reset flops in the two columns over the TAP on its
clock and reset, and the flop of the group nearest the register port on
``cfg_clk``. An own check traces every spare flop of the top's latest netlist
to its clock and reset ports and to its chain's scan output.

Revision 1.1 changed no base layer and used release 1.0's groups as they
were: an inverter, a buffer, a NAND2 and a NOR2 in each flavour and a tie
cell, nine cells and 0.66 um2 a group. Its patch took 31 of the top's 96
spares besides the tie cells (9 inverters, 5 NAND2, 10 NOR2 and 7 buffers)
from groups 4 to 8 in the middle of the strip, and none of the partitions'
spares. The patch stage puts a buffer of the gate's own group behind every
RVT NAND2 or NOR2 whose load lies more than 40 um away, and all seven such
gates of the patch needed one. The two groups either side of the register
file (6 and 7) were then used up, and within 100 um of the register file two
NAND2 and one buffer were left, so the next change there would have found
its gates 100 to 170 um away. The patch showed what that costs. A
``NOR2x1`` in group 8 and the buffer behind it take 120 ps at SS to reach
``read_q[2]`` over 106 um, far above the 19 ps estimated above for the wire
alone, and that register's setup slack fell from 284.5 to 55.0 ps. Two LVT
``NOR2x1``, which the buffer rule leaves out, take 286 ps in series with 105
and 52 um of wire on the way to ``read_q[1]``. No group held a flop, so no
late change could add a register bit. A 12-bit address compare built from
the address bits takes 16 to 19 of those gates, and revision 1.1's two
compares took 6 and 4 only because the base already held the zero tests of
the upper address bits. The inventory by group and unit is in revision 1.1's
run record. Revision 1.2 builds both levels anew with the groups described
above.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Level
     - Groups, release 1.0
     - Groups, release 1.2
     - Cell area (um2)
     - Spares, release 1.0
     - Spares, release 1.2
   * - top
     - 12
     - 37
     - 5,125
     - 7.9 um2 (0.15%)
     - 83.8 um2 (1.6%)
   * - partition
     - 5
     - 5
     - 6,572
     - 3.3 um2 (0.05%)
     - 11.2 um2 (0.17%)
   * - whole block
     - 32
     - 57
     - 31,412
     - 21.0 um2 (0.07%)
     - 128.8 um2 (0.41%)

Release 1.2's figures come from both levels built to their final stage with
the flow of commit a00ed09: the placed cells without taps, fill and macros,
and the spares as they stand there, the resized flops included. The whole
block counts the partition four times. The release 1.0 figures rest on the
cell areas of T9 and P9. The top carries 672 spares (31 groups of 18 and the
six TAP groups of 19) and a partition 90. The spare flops add 37 clock sinks
at the top, 0.6% of its 6,526 sequential cells, and 5 to a partition's 10,633.
Every stage's netlist from placement to the final one holds all of them. The
partition's chains are 886 to 887 flops long and the top's 403 to 404, with
the top's two lockup latches as before. The new spares fit easily, since the
top has 38,833 um2 of rows, most of them in the strip, for its 5,125 um2 of
cells.

The patch stage plans a change in the kinds that the base's groups hold. It
takes a NAND3 or NOR3 for a chain of three terms, an AOI22 or OAI22 for an
AND-OR of two pairs, and gives a register that the new netlist adds the
nearest free spare flop on the tree of a register of the base that the
change file names, with its D from the planned logic and its QN to the
loads. A spare flop is free while its D is on the group's low tie net. Its
clock, scan and reset pins stay as they are, so a flop taken by a change
keeps its place in its chain.

Rate and lifetime
-----------------

The memory port carries one bucket every two cycles, and a key that hits in its
first bucket makes two reads, so the full rate is one key every four cycles. A
key holds its reorder slot from acceptance until its result is read out of the
window, that is two memory latencies plus E, the engine's own cycles. At a
1,000-cycle latency (request leaving to first beat back) that is 2,000 + E
cycles. 512 slots at one key every four cycles cover 2,048 cycles, so E must
stay within 48. The contexts (4 x 128) give about the same bound, since a
context is freed only shortly before its slot. The table shares the 48 cycles
and gives what the RTL takes for a key alone.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of a two-read key
     - Budget
     - RTL
   * - key taken to the bucket READ leaving the port
     - 20
     - 12
   * - bucket beat 0 to beat 1
     - 1
     - 1
   * - last bucket beat to the record READ leaving (latency table)
     - 12
     - 10
   * - record beat 0 to beat 1
     - 1
     - 1
   * - last record beat to the result on ``res_data``
     - 14
     - 10
   * - total
     - 48
     - 34

The last part is eight cycles to the reorder write and two more to the output
register, since a result written to the head slot is released in the cycle it
is written. A miss or a hop-limit error is decided at a bucket instead, and its
result reaches ``res_data`` 13 cycles after that bucket's last beat. This
figure has no budget of its own, because such a key makes no record read. The testbench reads 34 as ``engine_cycles_per_key`` in runs P9
and T9. The sustained
workload for throughput and power is two-read traversals at a 1,000-cycle
latency, and there the response port is busy in every cycle, so 500 buckets
per 1,000 cycles is the ceiling, and the workload reaches it
(``buckets_per_kcycle`` = 500 in runs P9 and T9). The spare cycles are mostly taken by waits in
the controller's queue, and a slot lives 2,047 cycles on average in the
sustained part of the run (run record B2). With the controller's latency
raised, the figure stays at 500 up to a latency of 1,003 cycles and reads 499 at
1,004, so three cycles of margin remain. Stages that timing closure adds to the
per-key path lengthen every slot's life and come out of this margin.

Fewer contexts cover a shorter round trip, about 8 x ``NUM_CONTEXTS`` - 17
cycles by the count above (1,007 at 128, 495 at 64) before the controller's
queueing, and the documents then state the round trip covered.

Credits and buffers
-------------------

The response port carries one beat per cycle at full rate. A response credit
counts as outstanding from the cycle it is granted until its beat reaches the
port register, which is three cycles plus the controller's time from the
credit pulse to the beat on the port. 32 credits at one beat per cycle
therefore leave the controller 29 cycles. The grant rule needs each partition's
free slots to exceed the 32 credits outstanding, so a partition can hold up to
31 beats between the port register and the report of their release before it
slows the port. Without a backlog a beat holds its slot for about seven cycles,
so about 24 beats of compare backlog fit before that happens.

The request port carries 0.5 READs per cycle on average plus up to one ADD per
hit key. While record beats arrive back to back, each result frees a slot for a
new key and each hit sends an ADD, so the port then carries one request per
cycle. 32 request credits cover a loop of 32 cycles at that peak, and three of
them are on our side, so the controller has 29 cycles to return a credit. With
one ADD per hit key at a 1,000-cycle latency, credits returned 29 cycles after
the request give 500 buckets per 1,000 cycles and 30 cycles give 495. Four credits toward a top request queue cover
a loop of eight cycles at one READ every two cycles, the whole port's rate,
which one partition can reach in bursts. Without contention that loop is six
cycles. A partition sends at most one result every four cycles on average, and
four result credits are ample for its bursts.

Latency
-------

At most 14 cycles are allowed from a response beat at the port to the
dependent request leaving it, without contention. The table under Pipeline and
latency counts 10, on the bucket path and on the restart path, and the
testbench measured 10 on both in runs P9 and T9 (``rsp_to_req_cycles`` and
``restart_to_req_cycles``). Four cycles are left for stages that closure
adds.
