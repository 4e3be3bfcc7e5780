==================================================
B1: response-buffer deadlock and where a hit waits
==================================================

The first partition RTL kept a hit's record beat in the response buffer until
the result sender had a result credit, instead of writing the result into the
context store. A harness run of the partition alone, with result credits held
off while responses kept coming, showed the loop that the flow-control rule
of the specification exists to break: after 380 beats no buffer slot was
free, and 92 requests stayed unanswered for 30,000 cycles. In the whole
engine the loop closes through the top: the controller may hold request
credits until it can send responses, a response credit needs a free slot in
every partition, the slots were held by hits waiting for result credits, and
result credits wait on the counter unit, whose evictions need request
credits.

The compare engine now writes {outcome, result, counter index} over the key
in the context store and frees the slots at once. Key intake has priority on
the store's write port. A hit's word waits in a two-entry hold register, and
while the hold could overflow the compare engine starts no job, so beats then
wait in the buffer. That wait ends when dispatch pauses, and dispatch never
waits on the memory, request, result or counter channels.

On the same harness run the partition took 622 beats and freed 622 slots with
no result credit for 1,460 cycles, parked 124 contexts with the right result
in the store, and left all 64 slots free at the end. The last-beat-to-request
latency stayed at 7 cycles inside the partition, and the rate at one bucket
every two cycles. The harness ran outside the repository, and the top-level
testbench's back-pressure run covers the same case on the whole block.
