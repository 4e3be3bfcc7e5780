====================================
Chibaite-LSE interface specification
====================================

Chibaite-LSE takes keys on a valid/ready port, reads the lookup memory
through a credited request and response port, and returns one result per key
in key order on a second valid/ready port. Software configures it through a
request-and-acknowledge register port, and test reaches it through the TAP and
the scan ports. What is seen at these ports and registers, and at the ports of
the partition (``lse_partition``), is given here fully enough to write a
checking testbench from. The design behind the ports, including the traversal
that a reference model follows, is described in the specification.

All signals are active high except the resets. A valid/ready transfer happens
on a rising clock edge at which both are high. A credit is a one-cycle pulse
worth one transfer. Bit 0 is the least significant bit, and ``{a, b}`` puts
``a`` in the upper bits. Ports are synchronous to ``clk`` unless their table
row says otherwise.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Value in reset
     - Function
   * - ``clk``
     - in
     - 1
     -
     - engine clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` domain, asynchronous to it
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - reset of the ``cfg_clk`` domain
   * - ``key_valid``
     - in
     - 1
     -
     - a key is offered
   * - ``key_ready``
     - out
     - 1
     - 0
     - the engine takes a key this cycle
   * - ``key_data``
     - in
     - 160
     -
     - the key
   * - ``res_valid``
     - out
     - 1
     - 0
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     -
     - the receiver takes the result
   * - ``res_data``
     - out
     - 64
     - not specified
     - {outcome[1:0], result[61:0]}
   * - ``mreq_valid``
     - out
     - 1
     - 0
     - one memory request this cycle
   * - ``mreq_data``
     - out
     - 128
     - not specified
     - the request
   * - ``mreq_credit``
     - in
     - 1
     - ignored
     - one request credit returned
   * - ``mrsp_valid``
     - in
     - 1
     - ignored
     - one response beat this cycle
   * - ``mrsp_tag``
     - in
     - 11
     -
     - {beat, partition[1:0], context[7:0]}
   * - ``mrsp_data``
     - in
     - 256
     -
     - beat data
   * - ``mrsp_credit``
     - out
     - 1
     - 0
     - one response beat granted
   * - ``tm_in_data``
     - in
     - 256
     -
     - pass-through data, west edge
   * - ``tm_in_ctrl``
     - in
     - 16
     - ignored
     - pass-through control, west edge
   * - ``tm_out_data``
     - out
     - 256
     - not reset
     - ``tm_in_data`` four cycles later, east edge
   * - ``tm_out_ctrl``
     - out
     - 16
     - 0
     - ``tm_in_ctrl`` four cycles later, east edge
   * - ``cfg_req``
     - in
     - 1
     -
     - register access request (``cfg_clk``)
   * - ``cfg_we``
     - in
     - 1
     -
     - 1 for a write (``cfg_clk``)
   * - ``cfg_addr``
     - in
     - 12
     -
     - byte address (``cfg_clk``)
   * - ``cfg_wdata``
     - in
     - 32
     -
     - write data (``cfg_clk``)
   * - ``cfg_ack``
     - out
     - 1
     - 0
     - acknowledge (``cfg_clk``)
   * - ``cfg_rdata``
     - out
     - 32
     - not specified
     - read data, valid while ``cfg_ack`` is high after a read (``cfg_clk``)
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz
   * - ``tms``, ``tdi``
     - in
     - 1 each
     -
     - TAP mode select and data in (``tck``)
   * - ``trst_n``
     - in
     - 1
     -
     - asynchronous TAP reset
   * - ``tdo``
     - out
     - 1
     - 0
     - TAP data out, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 64
     -
     - chain inputs, chain ``k`` on bit ``k``
   * - ``scan_out``
     - out
     - 64
     -
     - chain outputs, chain ``k`` on bit ``k``

"Value in reset" holds while the logic behind the port is in reset (see
Resets). "Ignored" means the input has no effect during that time.


Key and result ports
====================

A key is taken on each rising edge of ``clk`` at which ``key_valid`` and
``key_ready`` are both high. ``key_ready`` comes from a register and does not
depend on ``key_valid``. A key is taken into a two-entry buffer at the port,
and ``key_ready`` is high only while all of these hold for the next cycle,
counting the key taken in this one:

* ``clk`` is out of reset and ``CTRL.enable`` is 1,
* ``STATUS.table_busy`` is 0 and the MBIST controller is idle,
* the port buffer has room,
* a reorder slot is free (fewer than 512 keys between acceptance and the read
  of their result from the reorder window),
* a context is free (fewer than 4 x ``NUM_CONTEXTS`` keys between acceptance
  and their result leaving the partition).

Each key taken reserves its reorder slot and its context at the port, so a key
in the buffer never waits for a later key or for a result to leave. Keys in the
buffer are dispatched while no table update and no memory test holds dispatch,
so after ``CTRL.enable`` falls, or once an MBIST drain has begun, the keys
already taken still finish. ``key_ready`` may fall without a transfer. The
engine does not require the sender to hold ``key_valid``.

Every accepted key produces exactly one result unless ``rst_n`` intervenes, and
results leave in the order the keys were accepted. Once ``res_valid`` is high it stays high with
``res_data`` unchanged until a transfer. ``res_ready`` may stay low for any
time, and the engine then fills its reorder window and drops ``key_ready``.

.. list-table:: Result word (``res_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:62
     - outcome: 2'b01 hit, 2'b00 miss, 2'b10 hop-limit error. 2'b11 is never
       sent.
   * - 61:0
     - the record's result on a hit, 0 on a miss or a hop-limit error


Memory port
===========

Requests
--------

The engine sends a request by raising ``mreq_valid`` for one cycle with
``mreq_data``, at most one per cycle, and only while it holds a request credit.
It holds 32 credits after reset, and each ``mreq_credit`` pulse returns one. The
controller returns a credit when it takes a request into its pipeline, and
returns no more credits than requests it has taken.

.. list-table:: Memory request (``mreq_data``)
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Value
   * - 127:126
     - opcode
     - 2'b01 READ, 2'b10 ADD. 2'b00 and 2'b11 are never sent.
   * - 125:116
     - tag
     - READ: {partition[1:0], context[7:0]}. ADD: 0.
   * - 115:112
     - bank
     - ``(line >> BANK.shift) & BANK.mask``
   * - 111:80
     - line
     - line address
   * - 79:67
     - zero
     - 0
   * - 66:64
     - word
     - ADD: the 64-bit word within the line. READ: 0.
   * - 63:0
     - operand
     - ADD: unsigned increment, 1 to 0xFFFF. READ: 0.

An ADD for counter index ``c`` has line ``COUNTER_BASE + c[31:3]`` (modulo
2^32) and word ``c[2:0]``. The controller adds the operand to that 64-bit word
and sends no response.

Responses
---------

The engine grants one response beat with each ``mrsp_credit`` pulse. At most 32
beats are granted and not yet received, and a credit is granted only for a beat
the engine is still owed, so with no READ outstanding the controller holds no
response credit. The controller sends a beat by raising ``mrsp_valid`` for one
cycle with ``mrsp_tag`` and ``mrsp_data``, and only while it holds a credit.

Each READ returns two beats with the READ's tag in ``mrsp_tag[9:0]`` and the
beat number in ``mrsp_tag[10]``. Beat 0 carries line bits 255:0 and beat 1 line
bits 511:256. The two beats of one READ arrive as beat 0 and then beat 1, with
no other beat between them. Idle cycles between them are allowed, for example
while the controller waits for a credit. Responses to different READs may come
in any order. The controller never sends a beat whose tag names no outstanding
READ. The testbench asserts all of these rules on the controller's side.

.. list-table:: Bucket entry ``i`` (line bits ``64*i+63 : 64*i``, entries 0 to 3 in beat 0)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63
     - valid
   * - 62
     - link (the entry points to an overflow bucket)
   * - 61:32
     - signature
   * - 31:0
     - pointer (line address of a record, or of the overflow bucket)

.. list-table:: Record, beat 0 (beat 1 is not used)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 159:0
     - key
   * - 221:160
     - result (62 bits)
   * - 253:222
     - counter index (32 bits)
   * - 255:254
     - spare, not used

What the engine assumes of the memory controller
------------------------------------------------

* It sends a beat only with a credit and returns request credits as above.
* Both beats of a READ come together, beat 0 first, as above.
* It shares ``rst_n`` with the engine, so after reset it holds no credit and owes
  no beat.
* The order of an ADD and a READ to one line is free, and so is the order of
  ADDs. Counters and buckets are expected to lie in different lines.
* The sustained workload assumes a latency of 1,000 cycles from a request
  leaving the port to its first beat arriving. Any latency works, but the rate
  below holds only up to it.
* For the full rate, the controller sends a beat within 29 cycles of the credit
  that allows it (when it has one ready), and returns a request credit within
  29 cycles of receiving the request. Slower loops lower the rate but do not
  stop the port.


Pass-through ports
==================

``tm_in_data`` and ``tm_in_ctrl`` pass one register in each partition, west to
east, and appear on ``tm_out_data`` and ``tm_out_ctrl`` exactly four ``clk``
cycles later. The engine does not look at them. The data registers have no
reset. The control registers are cleared in all four stages while ``rst_n`` is in
effect, so no transfer passes during the reset, and they are not cleared by
MBIST or by ``eng_clear``.


Register port
=============

The register port is a four-phase handshake in ``cfg_clk``:

1. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` stable, and holds them while ``cfg_req`` is high.
2. The block raises ``cfg_ack`` after performing the access. On a read,
   ``cfg_rdata`` is valid from the cycle ``cfg_ack`` rises for as long as
   ``cfg_ack`` stays high.
3. The requester drops ``cfg_req``, and the block then drops ``cfg_ack``.
4. The requester raises a new request only after ``cfg_ack`` is low.

With ``clk`` running and out of reset, ``cfg_ack`` rises within 8 ``cfg_clk``
cycles of ``cfg_req`` rising and falls within 8 cycles of ``cfg_req`` falling.
The design registers ``cfg_req`` first, so ``cfg_ack`` rises at the fifth or
sixth ``cfg_clk`` edge after ``cfg_req`` rises and falls at the second edge
after it falls.
``cfg_rdata`` is not specified at other times. The address is a byte address of
32-bit words, and ``cfg_addr[1:0]`` is ignored. A read of an unmapped address
returns 0, and a write to one is acknowledged and ignored. Reserved bits read 0
and ignore writes. A read returns the register's value in one ``clk`` cycle
between the request and the acknowledge.


Registers
=========

The registers live in the ``clk`` domain and are reset by ``rst_n`` and by the
engine clear at the end of MBIST.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C53_4503
     - [7:0] revision (0x03 for revision 1.2)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] enable. [1] flush: writing 1 evicts every merge-table entry, reads
       0.
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0002
     - [0] enable. [1] table_busy. [2] idle: no key in the engine, no result
       waiting, no table load running, and 0 while flush_busy is 1. [3]
       mbist_active. [4] flush_busy: 1 while an entry is marked by a flush or
       an ADD of any cause waits in the counter unit.
   * - 0x010
     - TABLE_BASE
     - RW
     - 0
     - line address of bucket 0
   * - 0x014
     - TABLE_SIZE
     - RW
     - 1
     - number of buckets, 1 to 0x8000_0000. 0 behaves as 1.
   * - 0x018
     - BANK
     - RW
     - 0
     - [4:0] shift, [11:8] mask
   * - 0x01C
     - HOP_LIMIT
     - RW
     - 4
     - [3:0] most overflow hops from the first bucket (0 to 15)
   * - 0x020
     - COUNTER_BASE
     - RW
     - 0
     - line address of counters 0 to 7
   * - 0x024
     - COUNTER_AGE
     - RW
     - 4
     - [7:0] age limit in ticks of 256 cycles. 0 turns ageing off.
   * - 0x030
     - KEYS
     - RO
     - 0
     - keys accepted at the key port
   * - 0x034
     - HITS
     - RO
     - 0
     - hit results sent on the result port
   * - 0x038
     - MISSES
     - RO
     - 0
     - miss results sent on the result port
   * - 0x03C
     - HOP_ERRORS
     - RO
     - 0
     - hop-limit error results sent on the result port
   * - 0x040
     - RESTARTS
     - RO
     - 0
     - record mismatches (false signature matches)

The five statistics registers are 32-bit counters that wrap. KEYS counts a key
when the key port takes it, and HITS, MISSES and HOP_ERRORS count a result
when the result port hands it over. STATUS reads 0x0000_0002 after reset until
the table load that follows every reset has finished, 52 ``clk`` cycles after
the reset ends, and 0x0000_0004 from then on. After a table write to an idle
engine ``table_busy`` is 1 for 53 cycles. A write while keys are in the
address pipelines adds the cycles until they are empty. Because ``idle`` stays 0
while a table load or a flush runs, software that polls ``idle`` before it
changes the table also waits out a load that a reset or an engine clear
started. TABLE_SIZE reads back the
value written, 0 included, and the partitions use 1 for 0. TABLE_SIZE values
above 0x8000_0000 must not be written, and the bucket numbers they give are not
specified. A write to CTRL sets ``enable`` from bit 0 in the same write, so a
flush that should leave the engine running is written as 0x0000_0003.

Table update
------------

A write to TABLE_BASE, TABLE_SIZE or BANK sets ``table_busy``, which drops
``key_ready`` and holds dispatch. The top waits 15 cycles and then until every
partition's intake and address pipeline is empty, loads all three values into
all partitions together, and waits at least 15 cycles and until every
partition reports the reciprocal of the new size. ``table_busy`` then clears
and dispatch resumes. Each key is therefore reduced with the base, size and
reciprocal of one load, not a mix. Traversals already past the address engine
keep their first-bucket line, and their later requests take the bank from the
new BANK value. A table write that lands during a load is loaded by a second
pass of the same sequence before ``table_busy`` clears. The same sequence runs
after every reset and engine clear, with the reset values.

Each write starts its own load, so a key dispatched between two table writes
sees the first write's value with the second register still old. To change
several table registers for one set of keys, software clears ``CTRL.enable``,
writes them, waits for ``table_busy`` to clear, and sets ``CTRL.enable`` again.
The reset configuration is brought up the same way. HOP_LIMIT, COUNTER_BASE and
COUNTER_AGE are read live.


TAP
===

The TAP follows IEEE 1149.1 in ``tck``, with asynchronous reset by ``trst_n``.
Its flops are not scanned. The instruction register is 4 bits, resets to
IDCODE, and loads 4'b0101 in Capture-IR. All registers shift least
significant bit first. ``tdo`` comes from a flop on the falling edge of ``tck``
and is 0 outside Shift-IR and Shift-DR, since the block has no output enable.
The MBIST start level is cleared in Test-Logic-Reset, reached through
``trst_n`` or through ``tms``, and by an Update-DR of MBIST_CTRL with 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Code
     - Instruction
     - DR bits
     - Data register
   * - 4'b0001
     - IDCODE
     - 32
     - captures 32'h30C5_E001 (version field [31:28] = 3)
   * - 4'b1000
     - MBIST_CTRL
     - 1
     - [0] start level. Capture-DR loads the present level, Update-DR sets it.
       0 after ``trst_n``.
   * - 4'b1001
     - MBIST_STATUS
     - 36
     - capture only, described below. Update-DR has no effect.
   * - 4'b1111
     - BYPASS
     - 1
     - captures 0
   * - any other
     - BYPASS
     - 1
     - captures 0

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 0
     - done
   * - 1
     - fail (any macro failed)
   * - 2
     - active (the controller is draining, testing or clearing)
   * - 3
     - 0
   * - 4 + 7p + m
     - macro ``m`` of partition ``p`` failed. ``m`` is 0 to 2 for the context
       store and 3 to 6 for the response buffer (bits 4 to 31).
   * - 32 + n
     - reorder macro ``n`` failed (bits 32 to 35)

Done, fail and active are registered in ``clk`` and cross into ``tck``
through synchronizers. The fail map reads 0 in a capture that does not show
done = 1. It is captured when a test ends and held while done is 1, and it
clears with done when the start level falls.

MBIST at the TAP
----------------

1. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high, and
   go to Run-Test/Idle. A DR scan now reads the IDCODE, and the start level is
   0.
2. Shift 4'b1000 (MBIST_CTRL) into the instruction register.
3. Shift a 1 into the data register. Update-DR raises the start level, and the
   controller starts on its rising edge.
4. Shift 4'b1001 (MBIST_STATUS) into the instruction register.
5. Scan the 36-bit data register repeatedly until bit 0 (done) is 1. Bit 2
   (active) is 1 until then.
6. Read bit 1 and the fail map in bits 35:4 from that same scan.
7. Shift 4'b1000, then shift a 0 into the data register. Update-DR drops the
   start level, the controller returns to idle, and done and fail clear.
8. Configure the engine again through the register port, since the engine clear
   reset its configuration, and set ``CTRL.enable``.

The drain in step 3 lasts until the keys already accepted have finished and
their results have left the result port, so it needs ``res_ready`` from the
receiver. Once the drain is over, done rises in the controller exactly 1,547
``clk`` cycles later, and MBIST_STATUS shows it two or three ``tck`` cycles
after that, through the TAP's status synchronizer.
Every macro is tested at once, and each sequencer takes two cycles for each
address of each of the six elements, 6 x 128 x 2 = 1,536 cycles. The start,
the result registers and the four-cycle clear take the other 11. ``key_ready`` stays low from the start until
step 7. Registers written through the register port while MBIST is active are
lost to the clear.


Test ports
==========

``test_mode`` and ``scan_en`` select the mode (see the specification, Modes).
Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 47 belong to
the partitions, chains 12p to 12p + 11 to partition ``p``, and chains 48 to 63
to the top. In the RTL the ``scan_out`` bits are 0, and the flow stitches the
chains.


Partition ports
===============

All partition ports are synchronous to ``clk``. Inputs are registered inside
the partition before use, and outputs come from registers, except for the clock
and the test ports. Four inputs also reach logic directly. ``rst_n`` is used as
a synchronous reset, the ``tbl_load`` and ``mbist_start`` pins clear
``tbl_ready`` and ``mbist_done`` through a single gate, and ``disp_valid``
counts toward ``addr_idle`` in its own cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock (``tck`` in shift, through the top's multiplexer)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, already synchronized by the top
   * - ``eng_clear``
     - in
     - 1
     - synchronous clear as ``rst_n``, registered first, so it acts a cycle
       later. It clears the table configuration and the MBIST status too, but
       the pass-through stage keeps running.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - scan chains
   * - ``part_id``
     - in
     - 2
     - this partition's number, tied off by the top. Not used inside, since
       the top adds the partition bits to the tag from the port a request
       came in on.
   * - ``disp_valid``
     - in
     - 1
     - a key is dispatched to this partition
   * - ``disp_seq``
     - in
     - 9
     - its sequence number
   * - ``disp_key``
     - in
     - 160
     - the key
   * - ``ctx_free``
     - out
     - 1
     - pulse: a context was freed, one dispatch credit back
   * - ``tbl_load``
     - in
     - 1
     - pulse: load the table values below and start the reciprocal
   * - ``tbl_base``
     - in
     - 32
     - table base
   * - ``tbl_size``
     - in
     - 32
     - table size
   * - ``bank_shift``
     - in
     - 5
     - bank shift
   * - ``bank_mask``
     - in
     - 4
     - bank mask
   * - ``hop_limit``
     - in
     - 4
     - hop limit, live
   * - ``addr_idle``
     - out
     - 1
     - intake and address pipeline hold no key
   * - ``tbl_ready``
     - out
     - 1
     - the reciprocal of the loaded size is ready
   * - ``preq_valid``
     - out
     - 1
     - one READ request
   * - ``preq_ctx``
     - out
     - 8
     - its context. Bit 7 is 0 at 128 contexts, and the top queues only the
       context bits in use.
   * - ``preq_line``
     - out
     - 32
     - its line address
   * - ``preq_bank``
     - out
     - 4
     - its bank
   * - ``preq_credit``
     - in
     - 1
     - pulse: one request credit back
   * - ``prsp_valid``
     - in
     - 1
     - one response beat for this partition
   * - ``prsp_beat``
     - in
     - 1
     - beat number
   * - ``prsp_ctx``
     - in
     - 8
     - context
   * - ``prsp_data``
     - in
     - 256
     - beat data
   * - ``rbuf_release``
     - out
     - 2
     - response-buffer slots freed this cycle, 2 when a pair is freed and 0
       otherwise
   * - ``pres_valid``
     - out
     - 1
     - one result
   * - ``pres_seq``
     - out
     - 9
     - its sequence number
   * - ``pres_outcome``
     - out
     - 2
     - outcome, coded as in the result word
   * - ``pres_result``
     - out
     - 62
     - result
   * - ``pres_cidx``
     - out
     - 32
     - counter index, meaningful on a hit
   * - ``pres_credit``
     - in
     - 1
     - pulse: one result credit back
   * - ``restart_pulse``
     - out
     - 1
     - pulse: one record mismatch
   * - ``mbist_mode``
     - in
     - 1
     - level: macro multiplexers to MBIST
   * - ``mbist_start``
     - in
     - 1
     - pulse: run March C- on the seven macros
   * - ``mbist_done``
     - out
     - 1
     - level: the run has ended, cleared by ``mbist_start`` and by reset
   * - ``mbist_fail``
     - out
     - 7
     - bit ``m`` set if macro ``m`` failed, valid with ``mbist_done``
   * - ``tm_in_data``, ``tm_in_ctrl``
     - in
     - 256, 16
     - pass-through input, west edge
   * - ``tm_out_data``, ``tm_out_ctrl``
     - out
     - 256, 16
     - pass-through output, east edge, one register after the input

The partition follows these rules.

* Dispatch. The top sends at most one key per cycle, and only with a context
  credit. It holds ``NUM_CONTEXTS`` credits per partition after reset and gets
  one back with each ``ctx_free`` pulse. A ``ctx_free`` and a dispatch in the
  same cycle leave the count unchanged.
* Table. ``tbl_ready`` falls in the cycle after ``tbl_load`` and rises 34
  cycles after it. After reset or ``eng_clear`` it is low until the reciprocal
  of the reset size is ready. The top raises ``tbl_load`` only while every
  ``addr_idle`` is high and no key is being dispatched.
* Requests. The partition raises ``preq_valid`` only with a credit. It holds 4
  credits after reset and gets one back with each ``preq_credit`` pulse.
* Responses. A beat arrives without a ready signal, and the partition takes
  each one. The top never sends a beat to a partition without a free slot, and
  counts 64 free slots per partition after reset, less each beat as it reaches
  the top's port register, plus ``rbuf_release``. Beat 0 and beat 1 of one READ
  arrive in that order with no other beat for this partition between them,
  since beat 1 fills the pair that the last beat 0 took.
* Results. The partition raises ``pres_valid`` only with a credit. It holds 4
  credits after reset and gets one back with each ``pres_credit`` pulse.
* MBIST. ``mbist_start`` comes only while ``mbist_mode`` is high.
  ``mbist_done`` falls in the cycle after ``mbist_start``, and the run begins a
  cycle later. The fail bits use the macro numbering of MBIST_STATUS.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Behaviour
   * - ``rst_n``
     - Sampled by a two-flop synchronizer and passed on through one register.
       The reset reaches all ``clk`` flops of both levels on the same edge, the
       fourth counting the first ``clk`` edge that samples ``rst_n`` low, and
       ends on the fourth edge counting the first that samples it high. That
       edge may be the first or the second after the change, so a testbench
       checks the reset values from the sixth edge after the fall. ``rst_n``
       must be held low for at least 4 ``clk`` cycles with ``clk`` running. In
       reset the outputs take the values in the port table. Keys already
       accepted are dropped and return no result. Requests and beats in flight
       are abandoned, which is safe because the controller shares the reset.
       The pass-through control is cleared in all stages. The configuration,
       statistics, merge table and credit counts return to their reset values,
       and a running MBIST is aborted. A start level that is high when the reset
       ends does not start MBIST, whenever it rose, so software drops it and
       raises it again. The table load that follows every reset
       keeps ``table_busy`` at 1 for 52 cycles after it. A register access
       that the ``clk`` half performed before the reset reached the register
       file is not performed again: it is acknowledged with its read data from
       before the reset, while ``rst_n`` is still low if the reset lasts long
       enough. An access not yet performed waits unacknowledged until the
       reset ends and is then performed. So a write takes effect after the
       reset or is lost to it, a read returns the value from before or after
       the reset, and the access always completes.
   * - ``cfg_rst_n``
     - Sampled by a two-flop synchronizer in ``cfg_clk``, held low for at least 4
       ``cfg_clk`` cycles with ``cfg_clk`` running. Only the ``cfg_clk`` half of
       the register port resets, and ``cfg_ack`` is 0 while it lasts. An access
       in flight is abandoned and its acknowledge dropped. It is performed once
       with its own address and data, or not at all, and which of the two is
       free. A request raised in the first cycle after the reset is taken, and
       acknowledged once any abandoned access has left the ``clk`` half.
   * - ``trst_n``
     - Asynchronous, needs no ``tck`` edge. The TAP goes to Test-Logic-Reset, the
       instruction register to IDCODE and the MBIST start level to 0, which
       aborts a running MBIST as below. The first ``tck`` rising edge after
       release is the first TAP state change. A scan cut by ``trst_n`` has no
       effect.
   * - ``eng_clear``
     - Internal, from the MBIST controller, for four cycles at the end of a
       test. Resets the engine as ``rst_n`` does, configuration, table,
       statistics and the sequencers' status included, but not the
       pass-through stages, the register port handshake or the MBIST
       controller. The table load follows it as it follows a reset, and a
       register access waits until it is over.

In the first cycle after ``rst_n`` ends, ``key_ready`` is still 0 because
``CTRL.enable`` is 0, so a key offered then waits, and a register access is
taken. After the reset the engine holds 32 request credits, has granted no
response credit, and starts granting them when it sends its first READ.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two hits on one counter index, in consecutive cycles or further apart
     - Both count. The add bypasses the pending update, and the memory total
       after a flush equals the number of hits.
   * - A hit on an index whose entry is being evicted in the same cycle
     - The lookup sees the entry gone, and the hit allocates a new entry. It
       is counted once.
   * - A hit on an index whose entry has reached 0xFFFF
     - The saturated entry no longer matches and leaves as an ADD with operand
       0xFFFF. The hit allocates a new entry and is counted once.
   * - ADD and READ to one line
     - The order is free. The engine does not order them, and the controller
       may serve them in either order.
   * - Two results for one reorder bank
     - The top takes one result per cycle from the partitions (round-robin), so
       they are written in different cycles, and the release order is the
       sequence order either way. A write and a release read in one bank in one
       cycle go to different rows.
   * - Several requesters at the memory request port
     - The four partition queues and the counter unit are served round-robin,
       one request per cycle while credits last.
   * - A write to CTRL.enable = 0 under traffic
     - ``key_ready`` falls. Keys already accepted, those in the port buffer
       included, finish and their results leave as usual.
   * - A write to CTRL.flush under traffic
     - All entries valid when the write lands are evicted. A hit on one of them
       before it leaves adds to it and leaves with it. Hits that allocate new
       entries are not covered, and those entries stay until they are evicted
       in turn. ``flush_busy`` clears when the evicted entries' ADDs have left
       the port. A flush written while one runs also covers the entries valid
       then.
   * - A write to HOP_LIMIT under traffic
     - Each bucket decision uses the value at that moment, so one traversal may
       see the old limit at one hop and the new one at a later hop. The order is
       free.
   * - A write to COUNTER_BASE or COUNTER_AGE under traffic
     - Each ADD uses the base at the moment it is formed, and each age check the
       limit at that moment. The order is free, so software changes
       COUNTER_BASE only after a flush with no hits arriving.
   * - A write to TABLE_BASE, TABLE_SIZE or BANK under traffic
     - Each key uses wholly the old or wholly the new base and size (see Table
       update). Keys dispatched before the write reaches ``clk`` use the old
       values, keys dispatched after ``table_busy`` clears use the new ones,
       and a key accepted within a few cycles of the write may fall on either
       side, since it may still wait in the port buffer. Requests after the
       load use the new BANK. The order is free.
   * - A write to TABLE_BASE, TABLE_SIZE or BANK during a table load
     - A second load follows before ``table_busy`` clears, so every key
       dispatched after it uses the values last written.
   * - A statistics read while the counter counts
     - The value of one ``clk`` cycle between request and acknowledge.
   * - A ``ctx_free`` and a dispatch to one partition in one cycle
     - The credit count is unchanged.
   * - ``rst_n``, ``cfg_rst_n`` or ``trst_n`` in the middle of a transfer
     - As in the reset table above.
   * - MBIST start under traffic
     - The start level rises on the falling edge of ``tck`` in Update-DR, and
       ``key_ready`` is 0 from the fourth rising ``clk`` edge after it, or the
       fifth where the start level's synchronizer takes it a cycle late. Keys
       already accepted finish and their results leave, the merge table is
       flushed, and the test starts only when every context, reorder slot and
       credit is back and the flush's ADDs have left. The pass-through bus
       keeps running throughout.
   * - Start level falls during DRAIN (``trst_n`` or the TAP)
     - The drain is cancelled and traffic resumes with no clear and no loss.
   * - Start level falls during TEST
     - The macros return to the engine, the engine is cleared as at the end,
       and the controller returns to idle without setting done, so done and
       fail stay 0.
   * - ``rst_n`` during MBIST
     - Everything in ``clk`` resets, ``mbist_mode`` included. A start level
       still high when the reset ends is not taken as a new start. Software
       drops it and raises it again to run MBIST.


Rate against the overflow fraction
==================================

The memory port carries one bucket every two cycles. A key that hits in its
first bucket makes two reads, so the full rate is 0.25 keys per cycle, 500
buckets per 1,000 cycles. At a 1,000-cycle latency such a key lives
T2 = 2,034 cycles from acceptance to release (two latencies and the engine's 34
cycles), and 512 reorder slots cover it at the full rate. A key that takes
one overflow hop makes three reads and lives about dT = 1,011 cycles longer
(one more latency, beat and turnaround).

The reorder window releases in key order, so a three-read key holds the slot of
every key accepted after it until it finishes. A key accepted g cycles after the
latest three-read key ahead of it keeps its slot max(0, dT - g) cycles longer
than its lifetime. With a fraction f of keys taking a hop and keys accepted
at r per cycle, three-read keys come at about f r per cycle, and the mean hold
time of a slot is::

    H = T2 + dT - (1 - exp(-f r dT)) / (f r)

The window holds r H keys on average, so the rate is the r at which
r H = 512, and at most the port's 1 / (2 (2 + f)). The bucket rate is
r (2 + f).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Overflow fraction f
     - Reads per key
     - Keys per cycle
     - Buckets per 1,000 cycles
     - Share of full rate
   * - 0
     - 2
     - 0.250
     - 500
     - 100%
   * - 1/64
     - 2.02
     - 0.188
     - 379
     - 76%
   * - 1/16
     - 2.06
     - 0.173
     - 358
     - 72%
   * - 1/4
     - 2.25
     - 0.169
     - 381
     - 76%

These are estimates. Once three-read keys come more often than about one
in a hundred, most keys wait for one, their slots are held for about
T2 + dT = 3,045 cycles, and the key rate settles near 512 / 3,045 = 0.168 per
cycle whatever f is. The bucket rate then rises slightly with f only because
each key makes more reads. A latency above 1,000 cycles, or more engine cycles
per key, lowers all rows. The testbench's mixed-chain run, with one key in 64
taking a hop at a 1,000-cycle latency, gives 372 buckets per 1,000 cycles in
runs P9 and T9 against 379 in the table.


Revisions
=========

Revision 1.1 changes the top level by metal alone and leaves the partition as
it was in revision 1.0. Revision 1.2 is a new layout of both levels with
revision 1.1's function. In each revision every register, port and timing
not named below is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 58

   * - Revision
     - ID register
     - TAP IDCODE
     - What software and the test program see
   * - 1.0
     - 0x4C53_4501
     - 32'h10C5_E001
     - the revision field [7:0] reads 1 and the version field [31:28] reads 1.
       STATUS.idle is 1 while no key is in the engine and no result waits.
   * - 1.1
     - 0x4C53_4502
     - 32'h20C5_E001
     - the revision field [7:0] reads 2 and the version field [31:28] reads 2.
       STATUS.idle is also 0 while ``table_busy`` or ``flush_busy`` is 1, so
       STATUS reads 0x0000_0002 after a reset until the table load ends, and
       polling ``idle`` waits out a load or a flush.
   * - 1.2
     - 0x4C53_4503
     - 32'h30C5_E001
     - the revision field [7:0] reads 3 and the version field [31:28] reads 3

The idle change closes a gap in revision 1.0, where ``idle`` could read 1 while
the table load that every reset and engine clear starts was still running.
Software that polled ``idle`` and then wrote a table register could start a
second load on top of the first. The codes change so that software and the
test program can tell the revisions apart. In revision 1.2 only the codes
change for software, but the scan chains differ from revision 1.1's, so a
test program reads the IDCODE before it loads its patterns.
