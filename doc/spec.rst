Kallavesi-UPW specification
===========================

Kallavesi-UPW is the upstream pseudowire encapsulator of a remote PHY node. It
serves four upstream RF port groups, each with two OFDMA and eight SC-QAM
channels, stores their bursts per channel and flow in segment memories, and
sends them to the MAC as L2TPv3 pseudowire packets over IPv4 on one 128-bit
AXI4-Stream at one beat per cycle. It runs at 937.5 MHz in ASAP7 and is built
as a top level, ``upw_top``, with five hardened partitions: four instances of
``upw_group`` (``u_group0`` to ``u_group3``) and one ``upw_packetizer``
(``u_packetizer``). What is seen at the ports and registers is in the
interface description. This page gives how the design works inside, and its
floorplan, clocking and budgets.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Notes
   * - ``QUEUES_PER_GROUP`` (Q)
     - 40
     - Queues per group, 30 to 60 accepted; set in ``upw_pkg``.
   * - Channels per group
     - 16 (10 used)
     - ``tid[3:0]``
   * - Flows per channel
     - 4
     -
   * - Segment
     - 8 words of 64 bits
     - Word i of segment s is in bank i at address s.
   * - Segments per group
     - 256
     - Eight ``fakeram_256x64`` banks.
   * - Skid buffer
     - 4 words
     -
   * - Dequeue jobs per group
     - 2
     - Commands answered but not yet read out.
   * - Return FIFO
     - 8 beats per group
     - In the top.
   * - Egress buffer
     - 16 beats
     - In the packetizer.
   * - Order queue
     - 16 entries
     - In the top.

Measured size
~~~~~~~~~~~~~

The plan estimated 22,000 cells for the group, 20,000 for the packetizer and
10,000 for the top's own logic. Synthesis of the RTL of the freeze at 40 queues
gives the counts below (kit cells, macros left out, run r19). The placed
counts include the clock trees, tap cells and repair buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed
   * - ``upw_group``, one copy
     - 22,000
     - 13,733
     - 15,543 (run r19)
   * - ``upw_packetizer``
     - 20,000
     - 44,277
     - 43,638 (run r13)
   * - ``upw_top``, own logic
     - 10,000
     - 12,263
     - 18,137 (run r13)
   * - Whole design, four groups
     - 118,000 placed
     - 111,472
     - 123,947

The group needs fewer cells than planned because its per-queue state is
small (40 entries of about 30 bits) and its datapath is mostly the bank
write and read multiplexers. The packetizer needs more than twice its
estimate because its queue table takes an enqueue event and a response from
each of the four groups in the same cycle. That needs a 40-entry read
multiplexer per group for each port and a write select per queue, about
14,000 cells for the table alone, and the egress buffer and the header queue
add about 5,000. The whole design stays near the planned 118,000 placed
cells, so ``QUEUES_PER_GROUP`` keeps its planned value of 40. Nothing was
added to the RTL or removed from it to reach a size.

Interfaces between levels
-------------------------

Every signal that crosses a partition boundary is registered inside the
partition at that boundary, on both sides where both are partitions, so each
path between levels is a register, a partition pin, top wire and at most one
top register stage. All of them are on ``core_clk``.

Group ports (each instance):

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - ``core_rst_n`` is the synchronized core reset, registered again at the
       input.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1 each
     - Scan. ``scan_out`` is tied low in the RTL and stitched after synthesis.
   * - ``in_tdata``, ``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tid``
     - in, in, out, in, in
     - 64, 1, 1, 1, 4
     - Ingress from ``demodN_``. ``in_tready`` comes from a register.
   * - ``init_done``
     - out
     - 1
     - The free list is built. Low from reset until initialization ends.
   * - ``enq_valid``, ``enq_queue``, ``enq_last``
     - out
     - 1, 6, 1
     - One word assigned to queue ``enq_queue``, pad words included;
       ``enq_last`` when it is the burst's last word.
   * - ``free_low``
     - out
     - 1
     - Memory pressure: fewer than 128 unreserved free segments, or a
       burst dropped for lack of segments whose need is not yet free
       (section Group, Free-segment low).
   * - ``cmd_valid``, ``cmd_queue``
     - in
     - 1, 6
     - Dequeue command.
   * - ``rsp_valid``, ``rsp_queue``, ``rsp_words``
     - out
     - 1, 6, 9
     - Exact words taken by the oldest unanswered command.
   * - ``cmd_credit``
     - out
     - 1
     - One dequeue job finished: its last pair read is issued, or it took
       nothing.
   * - ``ret_valid``, ``ret_data``, ``ret_last``, ``ret_half``
     - out
     - 1, 128, 1, 1
     - Segment data, one beat a cycle. ``ret_last`` on the job's last beat;
       ``ret_half`` when that beat holds one word, in ``ret_data[63:0]``.
   * - ``ret_credit``
     - in
     - 1
     - One entry of the group's return FIFO was freed.
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - Register bus request (a one-cycle pulse).
   * - ``stat_ack``, ``stat_rdata``
     - out
     - 1, 32
     - Register bus answer (a one-cycle pulse), read data or 0.

Packetizer ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1 each
     - As for the group.
   * - ``enq_valid``, ``enq_queue``, ``enq_last``
     - in
     - 4, 24, 4
     - Group g in bit g, or bits 6g + 5 to 6g.
   * - ``free_low``
     - in
     - 4
     -
   * - ``cmd_valid``, ``cmd_queue``
     - out
     - 4, 24
     -
   * - ``rsp_valid``, ``rsp_queue``, ``rsp_words``
     - in
     - 4, 24, 36
     - Words of group g in bits 9g + 8 to 9g.
   * - ``cmd_credit``
     - in
     - 4
     -
   * - ``ret_valid``, ``ret_data``, ``ret_last``, ``ret_half``
     - in
     - 1, 128, 1, 1
     - Merged return data from the top, in packet order.
   * - ``ret_credit``
     - out
     - 1
     - One egress buffer entry freed, to the top's merge.
   * - ``ord_valid``, ``ord_group``
     - out
     - 1, 2
     - A non-zero response was accepted, from this group. The top's order
       queue keeps these in order.
   * - ``pkt_valid``, ``pkt_flow``, ``pkt_bytes``
     - out
     - 1, 8, 13
     - Packet event for the counters: flow index and IPv4 total length.
   * - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tvalid``, ``mac_tready``
     - out, out, out, out, in
     - 128, 16, 1, 1, 1
     - Egress, as at the top.
   * - ``cfg_*``, ``stat_*``
     - in, out
     -
     - As for the group.

Register bus. The top turns each APB access to the core domain into one
request of one partition, or of the top's own core logic. A request is a
one-cycle ``cfg_req`` with ``cfg_write``, ``cfg_addr`` (the APB address bits
11:0) and ``cfg_wdata``. Each group keeps its copy of ``MTU_WORDS`` at its own
offset ``12'hffc``, which the top never forwards from APB. The partition answers with a one-cycle ``stat_ack``,
with ``stat_rdata`` for a read and 0 for a write, after one cycle or more. A
partition has at most one request outstanding. A write of ``MTU_WORDS`` goes
to the packetizer and to every group at once (as a write of offset
``12'hffc``), and the top waits for all five answers.

Group
-----

Ingress and admission. The ingress register takes one beat a cycle. Per
channel the group keeps whether a burst is in progress, whether it is stored
or dropped, whether it is being padded, its queue, the words left to store
and the segments still reserved for it. The admission rules of the interface
description are applied at the descriptor, in the same pipeline stage that
assigns words to queues, so that a burst that ends and the next descriptor of
any channel see each other.

Padding. A stored beat with ``tlast`` that leaves its burst short of the word
count marks the channel as padding. While any channel pads, the ready
register stays low, and each cycle that would have let a port beat in lets a
pad beat of the lowest padding channel in instead, under the same skid-buffer
and prefetch limits. A pad beat passes the capture and lookup registers like
a port beat, with data 0, and is stored as the burst's next word with its
enqueue event. It takes its queue from the channel state, never from a port
beat ahead of it, and a port beat behind a pad beat of its own channel finds
whether it is a descriptor from the channel state too. The last pad word
carries ``enq_last`` and ends the burst, so the queue counts as written by
it until then, for ingress rule 2, the
dequeue's tail rule and the packetizer's burst-open flag. Pad grants still in
flight when the last pad word is stored find the channel done and store
nothing.

Held-back beats. Up to two port beats accepted before ready fell reach the
lookup after the cut beat. A beat of another channel is handled as usual. A
beat of a channel that is padding is held back in a two-entry buffer, and
nothing of it is stored, counted or written to the channel state. Once no
channel pads, each held-back beat in turn gets a slot like a pad beat,
re-enters at the capture register and is judged again at the lookup. Ready
stays low until the last held-back beat has passed the lookup, so no later
port beat of the channel can overtake it. A descriptor that follows a cut
burst is therefore admitted by the usual rules after the cut burst's last
pad word. When the held-back beats themselves cut a burst, a beat behind the
cut finds its channel padding again and is held back again.

Segment writer. Per queue the group keeps the head segment, the tail segment,
the words in the tail (0 to 8), the queue's word count, and whether a burst is
writing it. A word is assigned to the next free position of its queue's tail
segment. When the tail is full, or the queue is empty, the next word pops a
segment from the free list, charges it to the burst's reservation and links it
behind the tail with one link RAM write. A word is counted, and its enqueue
event sent, in the cycle it is assigned. The tail is closed only when it is
full, or when a dequeue takes it while no burst is writing the queue.

Skid buffer. Four word entries between the writer and the bank write ports,
each with its bank, address (segment) and data. Every cycle the oldest entry
whose bank is not in the pair being read is written. ``in_tready`` is low while
the skid buffer could not take another beat that is already in the ingress
pipeline.

Bank arbiter (``upw_bank_arbiter``). Each cycle at most one pair read (banks
2p and 2p + 1) and one word write. Two revisions of the arbiter are delivered,
and they differ only in who wins a bank conflict. In revision A, the base, a
pair read always wins and the skid buffer writes around it. In revision B the
write wins when the skid buffer holds three words or more, all for the pair
being read, unless the read has been held in both of the two cycles before
(section Bank arbiter revision B). The arbiter keeps the skid occupancy in a
register beside it (``skid_count``). The read request register is held while
the read interlock holds it, and the bank read data is captured in the cycle
after the granted ``ce_in``. Revision B relies on these three, so its logic
change stays inside the arbiter.

Read interlock. A pair read of segment S is held while a skid entry holds a
word of S in banks 2p or 2p + 1. While it holds the read, the arbiter grants
no read, so the skid buffer writes its oldest entry every cycle. The pipeline
model shows that a read without the interlock returns a stale word.

The hold can be reached from the ports. A command decided in cycle c counts a
word assigned in cycle c - 1 (section Dequeue), which enters the skid buffer
in cycle c. If the take starts with that word's segment and the read engine
is free, the first pair read is loaded in cycle c + 1 and presented in cycle
c + 2. For example, a queue holds one word in bank 0 of its tail S and its
deadline has passed. In cycle c - 1 the descriptor of a descriptor-only burst
of the same channel and flow is assigned to bank 1 of S, behind two or three
words of other queues in the skid buffer, and the command for the queue is
decided in cycle c. The take includes both words, and the pair 0 read of S in
cycle c + 2 finds the descriptor still in the skid buffer.

The hold lasts at most two cycles in either revision. In any cycle in which
the waiting word is in the skid buffer and no read of its pair is granted, the
skid buffer writes that word or an older one, because the word is among those
that may be written and the oldest of them goes. The cycle before a read is first presented grants no read of its
pair (the read engine either is idle or grants the previous pair of the same
job), and two cycles running never grant reads of one pair (section Read
engine). So at least two such writes come between cycle c and the read, with
one exception. Cycle c itself can grant a read of the word's pair, but only
when the skid buffer is not full, because a full skid buffer in cycle c means
that cycle c - 1 wrote nothing and so granted the pair of the three older
words, which cycle c cannot grant again. When the read is presented, at most
two words are left of the waiting word and those older than it, and every
held cycle writes one of them.

Dequeue. A command is taken when it arrives, in arrival order, on the queue
state of that cycle. Let W be the queue's words, F = floor(W / 8) its full
segments, t = W mod 8 the words in its tail and M = ``MTU_WORDS``. The group
takes n = min(F, floor(M / 8)) full segments. If n = F, t > 0, no burst is
writing the queue and 8F + t <= M, it also takes the tail and the queue
becomes empty. ``rsp_words`` is 8n, or 8n + t with the tail, and can be 0.
Each non-zero take becomes a job for the read engine. The response is sent
on a path with the same register stages as the enqueue events, so it always
follows the events of every word that it counts.

Read engine. Jobs run in order. A job walks its chain from the head: for each
segment it reads the link RAM for the next pointer, then issues one pair read
per two words, four for a full segment and fewer for the tail. It issues a
pair read only while it holds a return credit for the beat. When the last
pair read is issued, the job's chain goes back to the free list with one link
write (the chain's last segment is pointed at the free list head) and
``cmd_credit`` pulses. A zero take pulses ``cmd_credit`` at once.

Two pair reads granted in consecutive cycles never use one pair. Within a job
the pairs follow 0, 1, 2, 3 and return to 0 only at the next segment, so
consecutive reads of one job differ in pair. A job stays active until its
last pair read is granted, and the next job starts only in the cycle after
that grant, so its first pair read is loaded then and granted two cycles
after the previous grant at the earliest. The cycle in between grants no
read, and the skid buffer writes its oldest entry in it.
This costs one cycle of return data for each packet, which its two header
beats cover at egress (section Buffers and credit loops). The assertion
``reads_change_pair`` in ``upw_read_engine`` checks the rule in every
simulation with assertions enabled. The ingress ready rule relies on it
(section Bank arbiter revision B).

Link RAM (``fakeram7_256x32``). One word per segment, with the next segment in
bits 7:0. The free list is threaded through the same words from a head
register, and the group keeps up to eight free segments in a prefetch queue
beside the writer, so a pop takes the head of that queue without a link RAM
access. A refill read moves the segment at the list head into the prefetch
queue, and the next pointer that it returns addresses the following refill
at once. A returned chain is spliced in front of the head with one link
write. The port is shared in this priority: the writer's link write, one
cycle after its word is assigned; a refill while fewer than four segments are
prefetched; the read engine's walk; the free-list return; and otherwise a
refill. Initialization writes all 256 words once after reset, and the
prefetch fills in the cycles after ``init_done``. The ingress ready also
falls while the prefetch could not cover the beats already in the ingress
pipeline, unless every free segment is already prefetched. A pop that read
the link RAM itself would take two port cycles for a segment linked behind a
full tail while words arrive one a cycle, which is why the prefetch queue
exists.

A descriptor accepted under that exemption, with the prefetch short of the
beats in flight, is admitted only if its need plus the free segments still in
the linked list is at most the unreserved count, and is otherwise dropped and
counted in ``DROP_ADMIT``. A chain returned meanwhile is counted unreserved
while its segments still wait in the linked list, and refills can lose the
port to the writer's link writes for as long as pops continue, so only the
prefetched segments bound the pops of such a burst. Every other descriptor is
admitted against the unreserved count.

Free-segment low. ``free_low`` is high while fewer than 128 of the group's
256 segments are unreserved, that is while more than half the memory holds
words or is reserved for admitted bursts. Under saturated input the memory
otherwise fills with queues below ``MTU_WORDS`` whose deadlines lie far ahead,
and egress idles while admission drops bursts. ``free_low`` is also set after
a burst that needs at most 256 segments is dropped for lack of them
(``DROP_ADMIT``), and stays set until the unreserved count reaches that
burst's need. A later such drop while it is set replaces the need. This
covers a burst that needs more than half the memory, which a group with 128
or more unreserved segments can still refuse.

Packetizer
----------

Queue table. For each of the 4 Q queues: word count (12 bits), deadline,
burst-open flag, in-flight flag and expired flag. In one cycle it takes one
enqueue event and one response from each group. An enqueue event adds one
word, sets the burst-open flag, or clears it on ``enq_last``. The first word
into an empty queue sets its deadline to the current time plus
``HOLD_TIME``, and so does an enqueue event that meets the response emptying
its queue. A response subtracts its words and clears the in-flight flag;
the deadline of a queue that still holds words is kept.

Time. A 16-bit timer counts ticks of 64 cycles. A deadline has passed when
the timer minus the deadline, as a 16-bit signed number, is 0 or more. Because
a hold time is below 2^14 ticks, a deadline is never more than 2^14 ticks
ahead. A sticky expired flag keeps a passed deadline passed, so the sign
never wraps back. The testbench run ``deadline_wrap`` loads every queue
behind a stalled egress, holds a short burst open in one queue of each
group, and waits more than 2^15 ticks past the deadlines. Once egress is
released and the held bursts end, every queue must leave within 2,640
cycles, which allow 16 cycles for each pick of a group's 40 queues and
2,000 for egress. The run takes 2.1 million cycles, too long for the
sign-off bench, so ``tb/arbiter_rules.sh`` runs it in CI on both revisions.

Scheduler. A queue is eligible when it is not in flight, its group holds a
command credit, and either its words reach ``MTU_WORDS``, or its deadline has
passed or its group's ``free_low`` is set while it holds a whole segment
(W >= 8) or no burst is writing it (W > 0). Because ``free_low`` also
follows a drop for lack of segments, such a drop makes these queues of the
group eligible until the dropped burst's need is free. Among eligible
queues the one with the earliest deadline is picked, ties to the lowest group
and then the lowest queue number.

The pick is made by sweeps rather than by one comparison tree. Each group's
queues are visited one a cycle, with the timer, ``free_low`` and
``MTU_WORDS`` frozen for the sweep, and each group keeps its three earliest
eligible queues, which it offers when the sweep ends. Picks are taken from
the four offers in deadline order, ties to the lowest group and queue, and
each is checked again for the in-flight flag and the group's credit before
its command is sent. A queue whose command is sent after its visit keeps
its rank among its group's offers but is never offered again, and the group
offers its next remaining queue in the same cycle, so no group shows an empty
offer while it still holds an eligible queue. When a group's offers are used
up, picks wait for the next sweep, so the order stays exact against the
sweep's snapshot. A queue is
therefore picked within about 2Q + 4 cycles of becoming eligible. A single
tree over all 4Q queues measured 13,500 cells and needed about 80 gate levels,
which do not fit three cycles at 1066.6 ps. The sweep limits the pick rate to
about one packet in 16 cycles for one-word packets at 40 queues, which is
enough to keep egress busy with packets of 32 words or more. The testbench
run ``deadline_order``, which ``tb/arbiter_rules.sh`` runs in CI, holds four
one-word queues of groups 0, 1 and 2 (two of them in group 1) due behind a
176-word packet and a stalled egress, releases egress at each of the 40
cycles of a sweep in turn, and checks that the four leave in deadline order
every time.

Command issue. The packetizer holds at most two commands per group that have
not pulsed ``cmd_credit``, at most two commands in all without a response,
and issues a command only while the beats committed to egress, the header and
payload beats of accepted responses not yet sent, are fewer than 64, and the
committed packets, counted from their response until they are sent to the
end, are fewer than 14. So the next packet's command is sent while the
current packet streams, at most 15 packets wait in the header and order
queues (section Buffers and credit loops), and a queue whose
deadline falls due waits behind at most 64 beats and two packets of
``MTU_WORDS``.

Responses. A zero response only clears the in-flight flag. A non-zero
response is accepted in the cycle it arrives, or the cycle after when two
arrive together (lowest group first): it sends ``ord_valid`` with its group,
sends the packet event to the counters and enters the header queue.

Header builder. For each accepted packet, in order, it reads the session entry
(address group x 64 + queue), builds the two header beats with the pipelined
IPv4 checksum, and writes the sequence number back incremented. Register-bus
accesses to the session RAM wait while a read-modify-write is in flight, so
each runs as a whole. The header is ready before the first payload beat can
reach egress.

Egress. The payload beats from the return input pass through the egress
buffer, and the header beats enter the output register straight from the
header builder, in packet order.
``ret_credit`` pulses each time a payload beat leaves the egress buffer; the
top's merge starts with 16 credits.

Top
---

Register bus bridge. The APB side raises a request held stable with its
address, data and direction; the core side synchronizes it, performs the
access and raises an acknowledge held until the request falls. Both sides use
two-register synchronizers. The APB side ends an access with ``apb_pslverr``
when the synchronized ``CORE_READY`` is low, or falls while it waits.

Return path. One eight-beat FIFO per group, bypassed when empty, pulses
``ret_credit`` to its group when a beat leaves. The order queue takes
``ord_group``. The merge drains the FIFO at the order queue's head until the
beat with ``ret_last``, then pops the order queue. It sends a beat only while
it holds a packetizer credit.

Counters. Packet events enter a small queue and update the counter RAM by
read, add and write back, one at a time. Register-bus accesses to the counter
RAM are performed between updates.

Resets. ``core_rst_n`` and ``apb_rst_n`` each pass through a two-register
synchronizer in their own domain, so both are asserted and released
synchronously. ``test_mode`` takes them straight from the ports. The last
register of the core reset synchronizer gates ``demodN_tready`` and
``mac_tvalid`` at the ports with one AND gate each, and is registered once more
at each partition's input. The ports are therefore closed for the edge before the
partitions enter reset, and never change except after a ``core_clk`` edge.
``demodN_tready`` is also held low until ``CORE_READY``, so that no beat is
taken while the counters are being cleared.

Downstream bus. Two register stages, the first in the north strip and the
second in the south strip.

Read path
---------

A segment read reaches egress within 11 cycles without contention. Edge E0
captures the bank read.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - E0
     - Bank read (``ce_in``, ``addr_in``)
     - group
   * - E1
     - Bank read data
     - group
   * - E2
     - Return register
     - group
   * - E3
     - Return FIFO, bypassed when empty
     - top
   * - E4
     - Merge register
     - top
   * - E5
     - Packetizer input register
     - packetizer
   * - E6
     - Egress buffer, bypassed when empty
     - packetizer
   * - E7
     - Egress output register (``mac_tdata``)
     - packetizer

E0 is the edge after the read engine loads the pair read into its request
register (R + 1 in section Buffers and credit loops). It ends the cycle in
which ``read_go`` is high for the read, which is the cycle of its granted
``ce_in`` (``ce_in`` high and ``we_in`` low on the pair's banks), so a
testbench probes the group's bank enables to find it. Seven of the eleven
cycles are used, so four are spare for the first payload beat of a packet.

These edges hold for a beat that finds the return FIFO and the egress buffer
empty, with ``mac_tready`` high, as the first payload beat of a single packet
on an otherwise idle design does. The beat is then on ``mac_tdata`` seven
cycles after the cycle of its granted ``ce_in``, plus any hold. Under load the
beat also waits behind the beats ahead of it in those two buffers (section
Buffers and credit loops), and the read path figure does not include that
wait.

Contention. A read that is held for h cycles is captured at E0 + h, every
later edge moves with it, and its beat reaches ``mac_tdata`` at E7 + h. A
read is held in two ways. The read interlock holds it for at most two cycles
in either revision (section Group). The arbiter never holds it in revision A,
and holds it for at most two cycles running in revision B. The two holds do
not add up:

- The interlock can hold a read only before any arbitration hold of that read.
  No word is assigned to a segment after a dequeue has taken it, so once no
  skid word of the segment lies in the read's pair, none can arrive.
- ``held_run`` counts the interlock's cycles too. After one interlock cycle the
  arbiter can add one more, and after two it grants the read as soon as the
  interlock lets it go.

.. list-table::
   :header-rows: 1

   * - Longest hold of one read
     - Revision A
     - Revision B
   * - By arbitration alone
     - 0
     - 2 cycles
   * - By the interlock alone
     - 2 cycles
     - 2 cycles
   * - By both
     - 2 cycles
     - 2 cycles
   * - First payload beat at ``mac_tdata``, latest
     - E7 + 2 = E9
     - E7 + 2 = E9

Contention therefore adds at most two cycles to the first payload beat, and
7 + 2 = 9 keeps it within the 11 cycles of the read path in both revisions. A
packet's first read is loaded only in the cycle after the previous packet's
last read is granted, so a hold of that last read delays the previous packet,
and is not counted again here.

Protocol models
---------------

The ordering rules of the segment store and of the sequence numbers are
checked in two Murphi models, which you run with Rumur. The message model
follows the messages between one group and the packetizer, with every channel
between them as an ordered queue of arbitrary delay. The pipeline model
follows the queue pipeline of one group cycle by cycle, from the segment
writer through the skid buffer and the banks to the read engine, with either
revision of the bank arbiter. The script runs the message model once and the
pipeline model three times, and the four runs take about eight minutes
together:

.. code-block:: sh

   bash model/murphi/run.sh

The script generates each verifier, compiles it with ``-O2 -mcx16``, runs it
on 4 threads and prints its progress. Each pipeline run checks a copy of
``pipeline.m`` in which the script has set the constants of that run, and the
run fails when one of those constants is not found in the source. The script
ends with ``N passed, N failed`` and fails when a model does not build, a
property fails, a deadlock is found or a model gives no result within 300 s.
The verifiers, the copies and their logs are placed in ``build/model``. The
script needs the Debian package ``rumur``, and ``make model`` runs it too.

Message model
~~~~~~~~~~~~~

The group admits bursts at the descriptor, reserves their segments, pops a
segment from the free list for each new tail, and sends one enqueue event per
stored word. A command is taken on the queue state of that moment and is
answered on the same ordered channel as the enqueue events. A non-zero take
becomes a job that sends return beats against return credits, pulses
``cmd_credit`` at its last beat and hands its chain back to the free list
later. The packetizer keeps the queue table, issues commands under the credit,
response and committed-beat limits, reads and writes back the sequence number
for each accepted packet, and sends the header and payload beats. A deadline
can pass at any time, so every queue that the deadline rule would accept can
be picked.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - A free-list pop never finds the list empty
     - Assertion at every pop, and the pop must fall within the burst's own
       reservation.
   * - The packetizer count follows the group
     - Invariant. The table count plus the events in flight equals the group
       count plus the responses in flight, so the two are equal once every
       message is delivered.
   * - A response never exceeds ``MTU_WORDS``
     - Assertion when the response arrives. Every packet also carries exactly
       the words of its response, with ``ret_last`` on its last beat.
   * - No packet mixes two bursts
     - Assertion at the store that a queue is written by one burst at a time.
       The channels after the store keep order, so this carries to the packets.
   * - One response and one credit for every command
     - Invariants on the unanswered and uncredited counts, and an assertion on
       any response or credit that no command expects.
   * - Sequence numbers
     - Assertion that each packet of the checked flow reads the number after
       the previous one, or the value that software last wrote.
   * - No deadlock
     - Liveness (from every state the store can drain and every command can
       finish) and the deadlock check.

Pipeline model
~~~~~~~~~~~~~~

Each step of the model is one ``core_clk`` cycle with an ingress beat, a
command and a return credit as inputs. The segment writer keeps the head,
tail, tail words, word count and burst state of each queue. The skid buffer
writes its oldest entry whose bank is clear of the pair being read, or its
oldest entry when no read is granted. A pair read of segment S waits while a
skid entry holds a word of S in that pair (the read interlock). The link RAM
holds the next pointers and the free list behind one port, shared by the
writer, the read engine's walk and the free-list return in that order. A
command is decided on the queue state of its cycle, and the read engine walks
each chain, one link read per segment and one pair read per two words.

The constant ``REVISION_B`` selects the bank arbiter. In revision A every read
that reaches the arbiter and is not held by the interlock is granted. In
revision B the model keeps ``held_run`` as the RTL does and lets the write win
a bank conflict when ``skid_count`` is 3 or more and ``held_run`` is below 2.
The write then takes the oldest skid entry.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - Invariant that walks the free list, every queue, every job and the
       returning chain through the links and finds every segment exactly once.
       The free count and each queue's tail must match the walk.
   * - Data
     - A word read from a bank must have been written there for the same
       queue and not yet read. Bank words are forgotten when read, so a stale
       or repeated read shows as an error.
   * - Order
     - In runs with the order mark (``ORDER_MARK``), one word of queue 0 at a
       time is marked with the number of unread words ahead of it, and must
       leave exactly in that place.
   * - Revision A arbitration
     - Invariant that the arbitration never holds a read.
   * - Revision B hold limit
     - Invariant that the arbitration never holds a read after two held
       cycles. The held cycles are counted for this by a second counter
       beside ``held_run`` that counts past 2, so that a fault in
       ``held_run`` cannot hide itself.
   * - Revision B write
     - Invariant that a write that wins a bank conflict takes the oldest skid
       entry.
   * - No deadlock
     - Liveness (from every state the store can drain, so every job finishes)
       and the deadlock check.

Sizes and results
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Time
   * - ``messages``
     - 2 channels, 2 queues, 3 segments of 2 words, bursts of 1 to 3 words,
       ``MTU_WORDS`` 3, 2 job slots, 2 unanswered commands, 2 return credits,
       committed-beat limit 4, message channels 2 deep
     - 4,173,206
     - 94 s
   * - ``pipeline_a``, revision A
     - 2 queues fed by one channel each, 3 segments of 4 words (4 banks in
       2 pairs), skid buffer of 4 entries, bursts of 1 or 2 words,
       ``MTU_WORDS`` 6, 2 job slots, 2 return credits, order mark
     - 1,094,796
     - 152 s
   * - ``pipeline_b``, revision B
     - As ``pipeline_a``
     - 1,180,368
     - 168 s
   * - ``pipeline_b_limit``, revision B
     - As ``pipeline_a``, but 1 queue, 4 segments and no order mark
     - 558,912
     - 45 s

The times were measured in one run of the script on a loaded machine, limited
to 2 cores, with each verifier on 4 threads. The four runs took 7 min 55 s in
all. The times include the liveness proof, which takes most of each
three-segment run. Bursts in the pipeline model are at most 2 words because
bursts of 3 words more than double its state count. Both revision B runs use
the RTL's threshold of 3 skid words and its limit of 2 held cycles.

Revision B is run twice because three segments never let the arbitration
reach its limit. With the ``held_run`` compare removed, ``pipeline_b`` still
passes with the same 1,180,368 states, while the four-segment run fails in
14 cycles (section Counterexamples and bench tests). The four-segment run
has one queue and no order mark to stay within the 300 s limit. With the
order mark it explored 4,811,016 states in 424 s on 2 threads.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has one group, so the order queue, the merge between
groups and the acceptance of responses that arrive together are not checked.
The top's return FIFO, the merge and the egress buffer are one credit loop of
2 beats. Deadline arithmetic, ``free_low``, the counters and changes of
``MTU_WORDS`` are left out, and the sequence number is checked for one flow
only, modulo 2. A dropped burst is simply not started. Payload words carry no
tags, because tagging them multiplied the state count by more than ten.

The pipeline model has a fixed queue map, so the busy-queue and map drops are
not in it, and no burst ends early. Its bursts never need more than one
segment of reservation. A beat is taken only when the skid buffer has a free
entry at the start of the cycle, which stands for the ``in_tready`` timing.
Return beats leave at the bank read, initialization is replaced by a threaded
free list, and the register bus is left out.

The revision B runs leave out more. The four-segment run marks no word, so it
checks no order, and with one queue it cannot read a word of another queue.
The three-segment run never reaches the ``held_run`` limit, although it does
reach two arbitration holds in a row. Neither run holds a read for a third
cycle running, as a variant with an invariant against it shows by passing
both, so the saturation of ``held_run`` is never used. A ``held_run`` that
wraps from 3 to 0 instead of staying at 2 also passes the four-segment run.
``skid_high`` is not modelled as a register of its own, and ``skid_count`` at
the start of the cycle stands for it. The model has no clock gating, so the
rule that the three flip-flops join an ungated leaf is not checked there.

Rules settled in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification leaves the first ten rules below open, and each model
implements the choice given. The last three rows give how the pipeline model
reads the rule of section Bank arbiter revision B where the RTL settles a
detail. Each choice marked as needed fails without it (see the next section),
and no variant was run without a choice marked as not tried.

.. list-table::
   :header-rows: 1

   * - Rule
     - Choice in the models
     - Needed
   * - Word and command on one queue in one cycle
     - The writer sees the take made in that cycle. A word that arrives with a
       command taking the tail opens a new segment.
     - yes
   * - Free segment for a pop
     - The writer keeps the free-list head in a register. A pop makes a link
       write (when the queue was not empty) and a read of the new head, both
       at writer priority. A beat that would pop waits while that read is
       pending. The RTL serves pops from a prefetch queue of eight free
       segments instead (section Group, Link RAM), with the ingress stall
       and the admission of descriptors accepted under its exemption that the
       interface description states. The model checks the simpler
       arrangement, not the prefetch queue.
     - yes
   * - Chains waiting for their return
     - One chain-return register. A job's last pair read is held while the
       register is busy.
     - yes
   * - When returned segments count as free
     - After the link write of the return, for admission, ``FREE_SEGS`` and
       ``free_low`` alike.
     - yes
   * - Queue head after a take that leaves segments
     - The head is kept as the segment after a taken one and is learned from
       the read engine's walk of that segment, before the chain goes back to
       the free list.
     - yes
   * - Pair being read while a read is held
     - A held read reads nothing, so the skid buffer writes its oldest entry.
     - yes
   * - Session read of the next packet
     - It waits for the write-back of the previous packet.
     - yes
   * - Link read timing
     - A link read is usable in the next cycle. Each segment's link is read
       before its first pair read.
     - no
   * - ``cmd_credit`` and the response
     - The credit travels on its own path and can arrive before the
       response. The packetizer counts the two separately.
     - no
   * - Scheduler rule
     - A queue is eligible when its words reach ``MTU_WORDS``, or when its
       deadline has passed or ``free_low`` is set and it holds a whole
       segment or no burst is writing it.
     - no
   * - Held cycles counted in ``held_run``
     - Every cycle in which a read reaches the arbiter and is not granted,
       whether the interlock or the arbitration held it.
     - yes
   * - Last pair read waiting for the chain return
     - The read does not reach the arbiter while it waits, so the wait is not
       a held cycle. The RTL waits before it loads the read request register,
       and ``read_valid`` is low then.
     - not tried
   * - Occupancy compared with 3
     - ``skid_count`` at the start of the cycle, before the push and the
       write of that cycle, as the RTL registers it.
     - not tried

Counterexamples and bench tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row is a variant of a model that breaks one rule, kept out of the
repository, with the shortest trace the verifier found and the bench test
that should cover the same case on the RTL. The revision B rows are faults
seeded into copies of ``pipeline.m`` with the constants of the runs named,
and each fails the invariant given, so the new invariants are seen to catch
a wrong arbiter. In the revision B traces, s is a segment and b a bank, pair
0 is banks 0 and 1, and the skid buffer is listed oldest first.

.. list-table::
   :header-rows: 1

   * - Variant
     - Trace
     - Bench test
   * - No read interlock
     - A one-word burst of queue 1 waits in the skid buffer behind a word of
       queue 0. A command takes queue 1 in the next cycle, and its pair read
       issues before the skid buffer writes the word, so the read returns a
       stale word (7 cycles).
     - Flush a queue whose last word is still in the skid buffer while
       another queue streams in, and check every payload word.
   * - Writer blind to the same-cycle take
     - A command takes the tail of queue 0 in the cycle its next descriptor
       arrives. The descriptor is written into the taken segment, which then
       belongs to both the queue and the job (2 cycles).
     - Time a command to arrive with the descriptor of the same queue, and
       check that the descriptor opens the next packet.
   * - No hold on a popping beat
     - Queue 0 fills its tail and pops, and in the next cycle a command takes
       the whole queue while a new descriptor of queue 0 arrives. The second
       pop finds the free-list head still being read (7 cycles).
     - Drive pops in consecutive cycles (tails of two channels filling
       together, and a flush in the cycle of the next descriptor), then check
       that ``FREE_SEGS`` returns to 256 when the traffic stops.
   * - Unbounded chain returns
     - One-word jobs finish every other cycle while writer pops and walks
       take the link port, and a third chain waits for its return (7 cycles).
     - Run many one-word packets with deadline flushes under full ingress,
       and check ``FREE_SEGS`` at the end.
   * - Held read blocks its own pair
     - A held read of segment 2 keeps the skid buffer from writing the word of
       segment 2 that it waits for, and the pipeline stops (deadlock after 7
       cycles).
     - The interlock test above, with a time-out on every packet.
   * - Descriptor left out of the reservation
     - A descriptor-only burst reserves no segment and its first word pops
       beyond its reservation (1 step).
     - Admission test with descriptor-only bursts and bursts that fill their
       segments exactly, with the free list near empty.
   * - Segments counted free at ``cmd_credit``
     - A job of queue 1 ends, and a burst admitted on its uncounted segments
       pops an empty free list before the chain is returned (12 steps).
     - Flush with the free list near empty and admit a burst in the cycles
       right after ``cmd_credit``. Check that ``FREE_SEGS`` does not rise
       before the return.
   * - Overlapping session updates
     - Two packets of queue 0 are accepted back to back, and the second
       session read comes before the first write-back, so both carry the same
       number (13 steps).
     - Two packets of one flow back to back, checking consecutive sequence
       numbers.
   * - No busy-queue drop
     - A second channel starts a burst in a queue that another channel is
       still writing, and the first burst's next word lands among its words
       (4 steps).
     - Queue-map test that maps two channels onto one queue.
   * - Revision A lets the write win (``pipeline_a``)
     - A pair 0 read of s0 finds s2b1, s1b0 and s1b1 in the skid buffer, all
       in pair 0, and the write wins as it would in revision B. The revision
       A invariant fails (11 cycles).
     - The contention workload of revision A with ``read_always_wins``. Its
       runs must include bank conflicts with three or more skid words.
   * - Winning write takes the newest entry (``pipeline_b``,
       ``pipeline_b_limit``)
     - In ``pipeline_b`` the same conflict writes s1b1 instead of s2b1, and
       the oldest-entry invariant fails. The four-segment run fails in the
       same way (11 cycles in each run).
     - The contention workload of revision B with ``oldest_written``. Its
       runs must include a winning write.
   * - No ``held_run`` compare (``pipeline_b_limit``)
     - The first case below, with the read held a third time in cycle 14,
       fails the hold-limit invariant (14 cycles). ``pipeline_b`` passes with
       this fault.
     - The first test below, with ``third_cycle_granted``.
   * - ``held_run`` counts arbitration holds only (``pipeline_b_limit``)
     - The same trace. The interlock cycle is not counted, so the arbitration
       holds the read in both cycles after it (14 cycles).
     - The first test below.

The models found no counterexample to the revision B rule. Their two cases
of the longest hold are bench tests in the table below where a run reaches
them. Each checks every payload word, and the rule assertions (section Rule
assertions) hold throughout. No run of the testbench reaches the first case.
The model's ingress takes a beat whenever the skid buffer has a free entry,
while the RTL's ``in_tready`` also counts the beats already on their way, and
an enumeration of that RTL rule (a script, not kept in the repository) found
no state that gives one interlock cycle followed by three skid words in the
read pair in both of the next two cycles. So the case may not be reachable
in the RTL, and its test stays unwritten.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Bench test
   * - Limit reached (``pipeline_b_limit``)
     - In cycle 12 the interlock holds a pair 0 read of s2, because the skid
       buffer holds s2b1, s1b0 and s1b1. In cycle 13 it holds s1b0, s1b1 and
       s3b0, all in pair 0, and with ``held_run`` at 1 the write wins. In
       cycle 14 it holds s1b1, s3b0 and s3b1, and with ``held_run`` at 2 the
       read is granted. The skid buffer writes nothing in that cycle, s3b2
       fills its fourth entry, and ingress waits in cycle 15.
     - Still to be written. It must drive one group into this sequence and
       check that ``read_go`` is low in the interlock cycle and the next, and
       high in the third cycle with ``held_run`` at 2 and three skid words in
       the read pair, that the skid buffer writes nothing in that cycle, and
       that ``in_tready`` is never low in two cycles running. The rules
       module counts the sequence as ``limit_sequences``, which stays at 0
       in every run of the testbench.
   * - Two arbitration holds in a row (``pipeline_b``)
     - In cycle 12 a pair 0 read of s0 meets s1b0, s1b1 and s2b0 and is held,
       and s1b0 is written. In cycle 13 it meets s1b1, s2b0 and s2b1 and is
       held again, and s1b1 is written. In cycle 14 the skid buffer holds
       two words and the read is granted (a trace of 13 cycles).
     - Run ``arbiter_holds`` of ``tb/arbiter_rules.sh``, revision B. Group 0
       is read under contention while channel 3 sends descriptor-only bursts
       every 20 cycles, with ``HOLD_TIME`` at 2 ticks. The rules module counts
       each read that is granted after two arbitration holds with
       ``read_hold`` low (``double_holds``), and the run fails when there is
       none. ``oldest_written`` checks the write of each held cycle and
       ``third_cycle_granted`` the grant in the third. The testbench checks
       every payload word and that ``in_tready`` is never low in two cycles
       running.

Bank arbiter revision B
-----------------------

Revision B of the bank arbiter is a functional ECO of the group partition,
taken after netlist freeze. Its function changes only in
``upw_bank_arbiter``, so the four group instances change together with the
one partition. Revision A is the base, and both revisions are delivered,
each with the group mends of design review rows D1 to D5. The RTL change is the patch in ``eco/revision_b``.

In revision A a pair read always wins a bank conflict. The skid buffer writes
its oldest word whose bank is not in the pair being read, or its oldest word
when no read is granted, and ingress waits (``in_tready`` low) while the skid
buffer cannot take the beats on their way to it.

Revision B uses the terms below, each for one ``core_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - Read candidate
     - ``read_valid`` is high and ``read_hold`` (the read interlock) is low.
   * - Bank conflict
     - A read candidate is present, the skid buffer holds at least one valid
       word, and the bank of every valid word lies in the candidate's pair
       (banks 2p and 2p + 1). In such a cycle the revision A skid buffer
       could write nothing.
   * - ``skid_count``
     - The occupancy register, which holds the number of words in the skid
       buffer at the start of the cycle.
   * - ``held_run``
     - The number of consecutive cycles just before this one in which
       ``read_valid`` was high and ``read_go`` was low, for any reason
       (interlock or arbitration), saturating at 2. It clears after a cycle in
       which ``read_go`` is high or ``read_valid`` is low.

The write wins when there is a bank conflict, ``skid_count`` is 3 or more and
``held_run`` is less than 2. The arbiter then drives ``read_go`` low and the
skid buffer writes its oldest valid word. In every other case revision B
behaves exactly as revision A. The arbitration therefore never holds a read in
a cycle when it has already been held in each of the two cycles before. The
read interlock's own hold is unchanged and still ends within two cycles
(section Group).

Flip-flops. The change adds exactly three flip-flops to ``upw_bank_arbiter``:

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Holds
     - Next value
   * - ``held_run[1:0]``
     - Held read cycles just before this one, 0 to 2
     - ``held_run`` + 1, saturating at 2, when ``read_valid`` is high and
       ``read_go`` is low, otherwise 0
   * - ``skid_high``
     - ``skid_count`` >= 3
     - ``skid_count`` + ``push_valid`` - ``skid_write`` >= 3, which is the
       next value of ``skid_count``

``skid_high`` therefore equals ``skid_count`` >= 3 in every cycle. In the RTL
the write wins when a read candidate finds no valid entry outside its pair,
``skid_high`` is set and ``held_run[1]`` is clear, which is the rule above
because three words imply a valid entry. The compare thus stays off the path
from the request registers to the macro enables, which must close in one
cycle. About 60 to 100 gates are expected.

All three flip-flops are clocked in every cycle by the arbiter's clock, as
``skid_count`` is, and take the same synchronous reset to 0. They must join an
ungated leaf of ``core_clk``, because on a gated leaf whose enable missed a
cycle with ``read_valid`` high, ``held_run`` would miss a held cycle and a read
could be held a third time. The read request register can already be held,
and bank read data is already captured on the granted ``ce_in``, so the
function outside the arbiter does not change. The physical ECO adds the three
flip-flops to existing clock-tree leaves and scan chains, which lengthens
those chains by three flip-flops in all, and its run record gives the leaves
and the new chain lengths.

Ingress ready. Apart from the free-list, padding and held-back cases (section Group),
``in_tready`` for the next cycle is high when the skid occupancy, the beats
in the capture and lookup registers, and the beat that the present ready can
accept add up to at most four plus the word written in the cycle. While ready is high the first three add up to at most four, so
ready falls only after a cycle in which the skid buffer held a word and wrote
none. In the cycle after that it writes, in both revisions. A read granted
there is for another pair, because reads granted in consecutive cycles never
use one pair (section Group, Read engine), and a held or absent read lets the
oldest word go. Read contention therefore holds ``in_tready`` low for one
cycle at a time, never for two cycles running, in either revision.

What revision B changes at ingress. Revision B turns a cycle that would write
nothing into one that writes, and only when ``skid_count`` is 3 or more. When
the stream delivered a beat in each of the two cycles before, the capture and
lookup registers hold two beats, so ready can fall only with exactly two words
in the skid buffer, below the threshold, and the fall is the same in both
revisions. Revision B can remove a fall only when those registers hold at
most one beat, that is, within two cycles after a cycle in which the stream
delivered no beat, because ready or ``tvalid`` was low. At full rate the first
fall of every run of contention is therefore unchanged. For example, if every
word that enters the skid buffer lies in pair 0, ``tvalid`` is always high and
the read engine streams full segments (pairs 0, 1, 2, 3, 0 and so on), each
pair 0 read meets two skid words and wins, and ready is low in one cycle of
every four in both revisions, with no read ever held. The rule is kept as the
requirements state it, with the write winning once the skid buffer holds three
beats, because counting the beats on their way would be a different rule. The
contention workload below measures the fraction of cycles with ready low and
the longest run of them in both revisions.

Egress. In revision A only the read interlock holds a read. In revision B the
arbiter can also hold one, and each arbitration hold takes one read cycle
from the group being read. In both revisions a read waits at most two cycles
in all (section Read path), so a stream of reads is granted at least once in
any three cycles. Each held cycle leaves a gap in that group's return data,
which the egress buffer covers while it has beats in hand (section Buffers
and credit loops). How often every skid word lies in the pair being read
depends on the banks that the ingress of that group writes, so the
contention workload reports the effect at egress for both revisions.

The two revisions compare as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Source
   * - Skid words at which a write wins a bank conflict
     - never
     - 3 or more
     - Rule above
   * - Cycles running that arbitration can hold a read
     - 0
     - 2
     - Rule above
   * - Longest hold of one read, interlock included
     - 2 cycles
     - 2 cycles
     - Section Read path
   * - Flip-flops added to ``upw_bank_arbiter``
     - none
     - 3
     - Rule above, counted by the ECO's layout run
   * - Longest run of ``in_tready`` low from read contention
     - 1 cycle
     - 1 cycle
     - Derived above, checked in the contention workload
   * - Egress beats per cycle in the saturated workload
     - at least 0.99
     - at least 0.99
     - Saturated workload

Rule assertions
~~~~~~~~~~~~~~~

The testbench binds the checker ``upw_tb_arbiter_rules`` into every
``upw_bank_arbiter``, on ``read_valid``, ``read_hold``, ``read_go``,
``read_pair``, ``slot_valid``, ``slot_bank``, ``write_select``,
``skid_write``, ``skid_count`` and the bank write ports. It keeps its own
``held_run`` from ``read_valid`` and ``read_go``, with the definition above,
so that the same checker runs on revision A, which has no such register. Two
assertions in the RTL complete the set. Each must hold in every cycle of
every bench run of its revision:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Revision
     - Rule
   * - ``skid_occupancy``
     - both
     - ``skid_count`` equals the number of valid skid entries.
   * - ``read_always_wins``
     - A
     - A read candidate is granted.
   * - ``write_wins_conflict``
     - B
     - With a bank conflict, ``skid_count`` of 3 or more and ``held_run``
       below 2, ``read_go`` is low.
   * - ``otherwise_read_wins``
     - B
     - In every other cycle a read candidate is granted.
   * - ``third_cycle_granted``
     - B
     - A read candidate with ``held_run`` at 2 is granted.
   * - ``hold_bounded``
     - both
     - A read held in the two cycles before, by the interlock or the
       arbitration, is granted.
   * - ``oldest_written``, ``entry_reaches_bank``, ``no_entry_no_write``
     - both
     - The skid buffer writes its oldest valid entry, or while ``read_go``
       is high its oldest entry whose bank is outside the read pair, to that
       entry's bank and segment. With no such entry it writes nothing.
   * - ``reads_change_pair`` (``upw_read_engine``)
     - both
     - Reads granted in consecutive cycles use different pairs.
   * - ``skid_never_overflows`` (``upw_skid_buffer``)
     - both
     - No word is pushed while all four entries are valid.

Contention workload
~~~~~~~~~~~~~~~~~~~

This workload reads group 0 while three of its channels write it, so that the
pair reads and the skid writes meet often. It runs in the ``stalls`` test
with the settings below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Streams
     - ``demod0`` only. The other three streams are idle.
   * - Channels
     - 0, 1 and 2, one beat each in turn, so ``demod0_tvalid`` is high in
       every cycle. The three channels start their bursts in step, so their
       words fall in one bank pair for six cycles at a time.
   * - Bursts
     - 448 bytes (57 words with the descriptor). Each channel sends to its
       flows 0, 1, 2 and 3 in turn and keeps two bursts waiting.
   * - Queue map
     - Reset map (queue = channel x 4 + flow), 12 queues in use.
   * - ``MTU_WORDS``
     - 183, the reset value.
   * - ``HOLD_TIME``
     - 2 ticks (128 cycles).
   * - Fill
     - ``mac_tready`` low until group 0 has accepted 1,200 words.
   * - Pass 1
     - ``mac_tready`` high. After 200 cycles an 800-cycle window opens.
   * - Pass 2
     - ``mac_tready`` high in 90% of cycles, and a stall of 2 to 30 cycles
       starts in 2% of cycles. The same window.

At one word per cycle into one group the ingress is half what egress can
carry, so storage drains once egress runs and the free list of group 0 stays
far from running down. Each pass of each revision passes when:

- every rule assertion holds,
- ``demod0_tready`` is never low with ``demod0_tvalid`` high in two
  consecutive cycles of the window (interface description, section
  Demodulator streams),
- every payload word arrives in its packet and in order.

The figures of pass 1 are reported for both revisions and carry no limit.

Saturated workload
~~~~~~~~~~~~~~~~~~

The saturated workload (the ``workload`` test) runs every demodulator stream
at full rate with ``mac_tready`` high, as the requirements state, with the
settings below. Its ``pressure`` run differs only in its burst lengths after
the first 3,000 cycles. The bench runs ``pressure`` with two traffic
sequences, those of seeds 1 and 5, since the gaps in egress depend on where
the long bursts meet.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Streams
     - All four, ``tvalid`` high in every cycle.
   * - Channels
     - Four open per stream, the channel changed between beats at random.
   * - Flows
     - All four.
   * - Bursts, first 3,000 cycles
     - 16 to 400 bytes.
   * - Bursts, after that
     - 16 to 4,000 bytes, 70% of them 16 to 400 bytes and 30% 400 to 4,000
       bytes. In the ``pressure`` run, exactly 4,000 bytes (501 words,
       63 segments).
   * - Burst ends
     - 5% of bursts end early by ``tlast`` and 5% late, the rest at their
       word count.
   * - Queue map
     - Reset map.
   * - ``MTU_WORDS``
     - 183, the reset value.
   * - ``HOLD_TIME``
     - 1024 ticks (65,536 cycles), the reset value.
   * - ``mac_tready``
     - High throughout.
   * - Window
     - At least 20,000 cycles, starting 1,500 cycles after the burst lengths
       change.

Figures and limits
~~~~~~~~~~~~~~~~~~

The saturated workload keeps its limit in both revisions, in both of its
runs. The contention workload reports three lines in pass 1, where R is
``a`` or ``b`` for the revision under test.

.. list-table::
   :header-rows: 1

   * - Line
     - Workload
     - Measurement
     - Limit
   * - ``FIGURE egress_beats_per_cycle``
     - Saturated
     - Cycles with ``mac_tvalid`` high, divided by the cycles of the window.
     - At least 0.99 in both revisions
   * - ``FIGURE revision_R_egress_beats_per_cycle``
     - Contention, pass 1
     - The same, over the contention window.
     - None
   * - ``FIGURE revision_R_in_tready_low_longest_cycles``
     - Contention, pass 1
     - Longest run of consecutive cycles with ``demod0_tvalid`` high and
       ``demod0_tready`` low.
     - None beyond the ready rule above
   * - ``FIGURE revision_R_in_tready_low_fraction``
     - Contention, pass 1
     - Cycles with ``demod0_tvalid`` high and ``demod0_tready`` low, divided
       by the cycles of the window.
     - None

Floorplan
---------

The die is 460.08 x 230.04 um, twice as wide as tall, as run r1 (commit
``c629cfb``) measured it, and as runs r6 and r7 measured it again on the
RTL of the freeze (commit ``09e26f9``). There the group is 150.336 um wide, 0.432 um narrower,
and the packetizer 122.688 um, since it takes the width that the groups
leave. The four groups form a 2 x 2 quad split by a
vertical spine, and a horizontal middle channel divides the upper row from the
lower one. In the spine, the packetizer fills the upper row between
``u_group1`` and ``u_group0``, and the top core region takes the lower row.
Every group is mirrored so that its port corner is the inner corner, where the
spine meets the middle channel, and so that its macros face the die edges.

Each partition is sized from its synthesized cell area C and its macro area M
at its starting utilization U:

   A = (C + M) / U

The synthesis report counts a memory at its Liberty area (687.97 um2 for a
256x64, 343.99 um2 for a 256x32), but the floorplan counts its outline
(16.72 x 42 um, 702.24 um2, and 8.36 x 42 um, 351.12 um2). The flow uses the
outline, so a group counts 8,007 um2 where the report gives 7,886 um2, and you
must do the same when you check a size. The figures below are those of run
r1. The flow derives the top's outline again from each new synthesis by the
same rules. The group's outline is kept at the freeze's 150.336 x 102.870 um
(``frozen_outline`` in the group's settings), since the top's floorplan and
the outline goal of sign-off rest on it, so a later RTL change moves the
group's starting utilization within its 1% tolerance instead. The mended
ingress of commit ``2946c4e`` gives 52.10%, where the rules above would have
widened the group to 150.768 um. The packetizer's outline is kept in the same
way at 122.688 x 100.440 um, the outline of its signed-off layout before the
scheduler mend of design review row D6. The mended scheduler gives 54.14%,
where the rules above would have added a row and passed the outline goal of
12,335 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized, with macros (um2)
     - C (um2)
     - M (um2)
     - U
     - A (um2)
   * - ``upw_group``
     - 7,886
     - 2,038.3
     - 5,969.0
     - 52%
     - 15,399
   * - ``upw_packetizer``
     - 6,583
     - 5,895.4
     - 702.2
     - 54%
     - 12,218
   * - ``upw_top`` (own logic)
     - 2,905
     - 2,217.4
     - 702.2
     -
     -

Group outline. The group width is chosen so that the packetizer, at a group's
height, exactly fills the north row of a 2:1 die. Every partition keeps one
row (m = 0.27 um) free at its north and south faces, and the strips are
s = 6 um, so a group of width w is h = A_g / w + 2m tall. A 2:1 die leaves the
packetizer a width of 4h - 2w + 2s, since the two channels in the row cancel
against twice the middle channel. The packetizer's area A_p fills that width
at the group's height when

   (2 + A_p / A_g) w^2 - (8m + 2s) w - 4 A_g = 0

This gives w = 151.05 um, rounded down to 150.768 um on the 0.432 um grid that
both the site and the M5 pitch divide. The core is then 15,399 / 150.768 =
102.13 um tall, rounded up to 379 rows (102.33 um), and with the two margins
the group is 150.768 x 102.870 um at 51.9%. The width must hold the link RAM,
its halos and three bank pairs, 8.36 + 2 x 1.08 + 3 x 42.08 = 136.76 um, and
the core height must hold two banks with their halos stacked on the east face,
2 x 43.08 = 86.16 um. The flow stops with an error if the height does not.

Packetizer outline. The packetizer takes the width that the die leaves at the
group height, 4 x 102.870 - 2 x 150.768 + 2 x 6 = 121.944 um, rounded down to
121.824 um (282 steps of 0.432 um). Its core is 12,218 / 121.824 = 100.29 um
tall, rounded up to 372 rows (100.44 um), so the packetizer is
121.824 x 100.980 um at 53.9%, 1.89 um lower than a group. If the packetizer
ever needs more width at a group's core height, the flow widens it, and the
top keeps the die 2:1 by widening its north and south strips.

Die outline. The top adds the strips and the channels to the partition
outlines and keeps the larger of the height and half the width.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Sum (um)
     - Result (um)
   * - Width of the north row
     - 2 x 6 + 2 x 150.768 + 2 x 11.9 + 121.824
     - 459.16
   * - Height of the quad
     - 2 x 6 + 2 x 102.870 + 11.9
     - 229.64
   * - Die height
     - 229.64 rounded up to two rows (0.54 um)
     - 230.04
   * - Die width
     - 2 x 230.04
     - 460.08

Channels are drawn 11.9 um wide, 0.1 um inside the 12 um limit, to leave room
for moving each partition onto its tracks. The strips take up the rest, 6.46 um
east and west and 6.20 um north and south before the partitions move. The
partitions and the counter RAM take 71.1% of the top's core, and with the
top's own cells the top started at 73.2% and was placed at 74%. The groups
were placed at 54% and the packetizer at 57%. The rise over the floorplan
comes from taps, scan flip-flops and repair buffers.

Macro arrangement. In its own coordinates (as ``u_group0``) a group has three
bank pairs along its north face, the fourth pair along its east face below
them, and the link RAM at the west end of the north face. The north and east
faces are die edges in every instance. Banks 2p and 2p + 1 form pair p, with
bank 2p in MY and bank 2p + 1 in R0, so that their pin faces meet across one
pin channel of 8.64 um. A pair read uses both banks of one pair, so its 128
bits leave through one channel, and the read-data registers (E1) and the hold
buffers of the macro inputs stand in it. The north pairs are placed from the
north-east corner westwards and abut back to back, since those faces carry no
pins. Pair 3 stands two halos (2.16 um) below the east end of the row, with
bank 7 on the east face and bank 6 one channel further in. The link RAM is in
MY with its pins facing east into the logic, and 14.0 um of core lies between
its halo and that of bank 0.

The bank arbiter (``upw_bank_arbiter``) is placed in an exclusive fence in
front of the channel of pair 1, the middle one of the north row. The fence is
one pair wide (42.08 um) and sized for the arbiter to fill 35% of it, but it is
never lower than 16 rows (4.32 um). In r1 the arbiter's 565 cells
(61.5 um2) needed 4.17 um, so the fence is 42.08 x 4.32 um and 34% full. Only
the arbiter's cells may stand in it, and the free part is kept for the
revised arbiter. The ports lie within 40 um of the south-west corner, the
ingress on the south face (M5) and the rest on the west face (M6).

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower-left corner in the group (um)
   * - Bank 2p, p = 0 to 2
     - MY
     - (24.528 + 42.08 p, 60.576)
   * - Bank 2p + 1, p = 0 to 2
     - R0
     - (49.888 + 42.08 p, 60.576)
   * - Bank 6
     - MY
     - (108.688, 16.416)
   * - Bank 7
     - R0
     - (134.048, 16.416)
   * - Link RAM
     - MY
     - (0, 60.576)
   * - Arbiter fence
     -
     - (66.608, 55.080), 42.08 x 4.32 um

Standard cells keep 1.08 um from every macro, and every macro's y is a
multiple of 0.048 um so that its M4 pins lie on M4 tracks.

Pin channels. The channel of north pair p runs from x = 41.248 + 42.08 p to
49.888 + 42.08 p above y = 60.576 and opens to the south. The channel of pair 3
runs from x = 125.408 to 134.048 between y = 16.416 and 58.416, directly below
that of pair 2, and also opens to the south. A channel must be at least 8 um
wide. About 210 nets leave it (128 read data, 64 write data, the address and
the enables), and 8 um gives 222 M3 and 166 M5 tracks, so they take about half.
Its 128 read-data registers take 47 um2 of its 336 um2. Every macro input needs
55 ps of hold (50 ps with the 10% derate of a typical-only view), which takes
several delay cells on each of the pair's inputs close to the pins. At 8.64 um
the channel has 240 M3 and 180 M5 tracks. Note that the mouth of pair 2's
channel faces the north end of pair 3's channel across the 2.16 um gap, so the
nets of pair 2 must leave westwards along that gap or over the banks on M5 and
M6. The flow sets no limit of its own on the cells in a channel, and the group
is placed at a target density of 60%.

Channels and strips. Channels between partitions are drawn as wide as the
limit of 12 um allows, because the middle channel carries all four demodulator
streams. East of the spine it holds their 284 wires (4 x 71) on M4 and M6,
which have 250 and 187 tracks across 12 um. After the stock 25% global-route
reduction that leaves 328 tracks, so the streams take 87% before the top's
straps there are counted. West of the spine, where the 87 APB wires join
``demod1_`` and ``demod2_``, the channel holds 229 wires. Strips of about 6 um
along every die edge hold the port buffers. The north and south strips also
hold the two downstream stages, each in an exclusive fence 40 um wide centred
on the east spine channel (40.0 x 4.68 um in the north strip, 40.0 x 4.59 um
in the south strip).

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
     - Size (um)
     - Port corner on the die
   * - ``u_group0``
     - R0
     - (302.880, 121.024)
     - 150.768 x 102.870
     - south-west
   * - ``u_group1``
     - MY
     - (6.456, 121.024)
     - 150.768 x 102.870
     - south-east
   * - ``u_group2``
     - R180
     - (6.456, 6.154)
     - 150.768 x 102.870
     - north-east
   * - ``u_group3``
     - MX
     - (302.880, 6.154)
     - 150.768 x 102.870
     - north-west
   * - ``u_packetizer``
     - R0
     - (169.152, 120.960)
     - 121.824 x 100.980
     - south face
   * - Top core region
     -
     - (169.128, 6.154)
     - 121.824 x 102.870
     -

Each origin puts the partition's own M5 and M6 tracks, as its orientation
mirrors them, onto the top's tracks (M5 from 0.012 um at a pitch of 0.048 um,
M6 from 0.016 um at 0.064 um). The origin's x is then a multiple of 0.048 um,
plus half that for MY and R180, and its y a multiple of 0.064 um, plus
0.010 um for MX and R180 at the present group height. The groups move
outwards onto their tracks and the packetizer to the nearest ones. The spine
channels are then 11.928 um (west) and 11.904 um (east) wide, the middle
channel 12.000 um between the groups and 11.936 um below the packetizer, and
the strips 6.146 to 6.456 um. Above the packetizer, which is lower than the
groups, the north strip is 8.100 um. Note that each row of groups can move by
almost one M6 pitch, so at another group height the middle channel can come
out as wide as 12.028 um, which the floorplan check rejects.

The packetizer's session RAM stands in the north-east corner in R0, with its
pins facing west into the logic, so that the header builder and the egress
register can sit beside it at the north face. The ``mac_`` pins lie on the
north face west of the RAM and its halos. The pins to each group lie within
54 um of the south end of the face towards that group (east for ``u_group0``
and ``u_group3``, west for ``u_group1`` and ``u_group2``), three M6 tracks
apart. At two tracks apart, within 40 um, the top's router could not reach
every pin from the 12 um spine channel and shorted ``rsp_words[32]`` to the
packetizer's M6 straps in run r6. The return,
order, counter, register-bus, reset, clock and scan pins lie on the south
face.

The counter RAM stands in MY at the south-west corner of the top core region,
at (169.128, 6.192) um, with its pins facing east. The rest of the top's own
logic is placed freely. With the RAM it takes 2,920 um2, 23% of the top core
region, and in r1 most of it was placed along the middle channel.

.. list-table::
   :header-rows: 1

   * - Die edge
     - Ports
   * - North
     - ``core_clk`` and ``core_rst_n`` within 2 um of the centre line, ``mac_``
       above the packetizer, ``ds_in_`` above the east spine channel
   * - East
     - ``demod0_`` to ``demod3_``, each in a 12 um span, in group order
       from north to south around the middle channel (y = 91.02 to
       139.02 um)
   * - South
     - ``ds_out_`` below the east spine channel
   * - West
     - ``apb_clk``, ``apb_rst_n`` and ``apb_`` within 20 um of the middle
       channel's centre line, then ``scan_en``, ``test_mode``, ``scan_in``
       and ``scan_out`` in the 20 um below them

Clocking
--------

``core_clk`` enters on the north edge within 2 um of the die's centre line
(x = 230.04 um). The top's trunk never crosses a partition, because the
global router takes no top wire over one, not even on M7: in trial tR4 a
trunk net from the north strip to the middle channel went round the east
spine channel instead of over the packetizer. A head buffer under the clock
port drives a buffer at the top of each spine channel, 65.4 um away along the
north strip. Each of these drives a spine buffer where its channel meets the
middle channel, 108.8 um further down, and each spine buffer drives the clock
pins of the two groups on its side and a port tap just below it. The flow
lets the pin placer put a group's clock pin anywhere within its 40 um port
span, and in r1 it lies on the west face 39.95 um from the port corner,
46.0 um from the middle channel's centre line. Every group pin is therefore
65.4 + 108.8 + 46.0 = 220 um of top wire from the clock port, and because the
four instances share one abstract, the four groups see the same top
insertion delay. Recompute this length whenever the group abstract changes.
The east spine buffer also drives a branch buffer 10 um west of it in the
top's core region, which feeds the register tap and the packetizer's clock
pin on its south face, about 44 um of wire away.

Each partition builds its own tree from its clock pin. A group's tree reaches
up to 214 um (150.8 + 62.9) from its pin, and the packetizer's about 178 um
(77.5 + 101.0), so a group has the larger insertion delay. The top makes up
the difference on the packetizer's branch.

Every register on a path between levels must be clocked at one target
arrival, within 30 ps of it at every corner, because each level's port
budgets count from its own mean arrival (section Timing budgets) and a path
between levels joins two of them. These registers are the partitions' port
registers and the top's registers that a path joins to a partition pin or
to a top port: the return FIFOs' free registers, the merge register, the
register-bus registers, the reset synchronizer's last stage and the two
downstream stages. The registers behind the return FIFOs' clock gates hang
on the register tap and meet the target through the gate balance below.
The target is the latest arrival of the balance points at SS, each taken
midway between the early and the late rising edge, as sign-off takes it:
each partition instance's clock pin plus its port insertion delay, and the
median arrival of each tap's registers.

The partition views carry the port insertion delay. The views stage
(``flow/scripts/write_views.tcl``) measures, in the session of each corner,
the clock arrival from the partition's clock pin at every register that a
path joins to a port other than the clock, scan and scan enable ports, and
writes the earliest, mean and latest beside the view
(``views/NAME_CORNER_ports.tcl``). Take the views from the routed
partitions, because a view written before routing gives a different delay
and the top would be balanced wrongly by that much. The figures of run r13's
partitions, written again by this stage, are:

.. list-table:: Port insertion delay from the clock pin (ps, nominal)
   :header-rows: 1

   * - Partition
     - Registers
     - SS
     - TT
     - FF
   * - ``upw_group``
     - 276
     - 231.0 to 245.6, mean 237.4
     - 175.6 to 187.6, mean 180.8
     - 144.4 to 155.3, mean 149.1
   * - ``upw_packetizer``
     - 490
     - 235.9 to 249.4, mean 242.9
     - 179.0 to 191.7, mean 185.6
     - 146.6 to 159.1, mean 153.0

The two partitions differ by 5.5 ps at SS and by no more than 5 ps at the
other corners, so a trunk balanced at SS stays balanced at TT and FF to
within that much. The four groups share one abstract but not one top wire,
so every instance's clock pin is balanced on its own.

The counter RAM's clock pin hangs on the top's register tree, not on a
separate macro tree, so that it arrives with the registers around it.

The floorplan (``flow/upw_top/floorplan.tcl``) cuts the rows at the
partitions and sets the trunk's nine buffers on their sites, so that
placement works round them, and the tree stage
(``flow/scripts/clock_tree_top.tcl``) connects them: the head, the two
channel tops, the two spine buffers, the branch, a register tap below the
middle channel under the clock port that feeds the tree builder's tree of
the top's own registers, clock gates and counter RAM, and two port taps for
the top's own port registers, one in each spine channel under its spine
buffer. A port
register takes the tap on its side of the clock port. Most port registers
lie by the east channel (the downstream stages and the demodulator side),
and in run r7b the two west of the clock port, the reset synchronizer's last
stage and the register bus's ready register, hung on the east tap 130 um away
and were clocked 62 ps after the port registers' mean. A port register is
any register that the timer joins to a ``core_clk`` data port or to a
partition pin, through any logic. ``scan_en``, ``test_mode``, the resets,
the clocks, the APB ports (budgeted against ``apb_clk``) and the scan ports
and pins are left out. The scan ports are left out because the chains are
laid again after the tree (below): traced before it, the stitched chain's
last flop, a counter register far from the others, stayed on the port tap in
run r7 with 82 ps of clock slew. In run r13 the registers joined to
partition pins still hung on the register tap, and the return FIFOs' free
registers arrived 100 ps before the partitions' port registers. The
partitions are no sinks of the tree builder, because it read their views'
insertion delay as a reason to add over a thousand delay buffers.

The script then balances the levels (``flow/scripts/trunk_balance.tcl``).
First every partition clock pin gets a buffer beside it, so that the top's
long wire ends outside the partition. Common path pessimism removal stops at
the last shared driver, so without it the derates split the delay of that
wire between two registers inside the partition, which cost 8 ps of hold
inside ``u_group2`` in flat timing of run r7. The script then takes the
target from the balance points and puts a buffer (about 25 ps) in front of
every pin or tap that is at least 20 ps early. The target seldom moves, so
the loop ends within about fifteen passes, since the port taps start about
200 ps early, and leaves every point within 20 ps of the target. The west
port tap instead follows the east one to within 12 ps, because against the
common target the two taps stopped up to a step apart in opposite directions
(19 ps in run r9).

The global-route stage measures the balance points again on the routed
wires and adds buffers by the same rule before any repair. Placement's wire
estimate cannot see the clock wires' detour in the east spine channel, which
the downstream bus fills on M7. In run r13 it put the four groups' clock
pins within 2.3 ps of each other, global routing put the east pins 37 to
47 ps after the west ones, and the routed layout 24 to 34 ps after, so the
east groups' port registers arrived about 30 ps after the west ones' at
sign-off. The ECO stage then trims the balance on the extracted layout:
while a point is at least 6 ps early, one of the balance buffers that drive
it alone takes RVT, which keeps its cell and wires and adds 8 to 14 ps. In
trial tU1 the balance points lay 27 ps apart before the trim.

Inside every level the tree builder balances a clock gate's clock pin against
the memories, not the registers behind the gate against the free registers,
and the first routed run had gated registers up to 70 ps early. Each gate then
gets buffers on its clock pin until its registers' mean arrival is within 8 ps
of the median of the free registers (``flow/scripts/clock_balance.tcl``).

The scan chains are stitched by location after global placement and laid
again once the tree is built, in falling clock arrival
(``flow/scripts/scan_order.tcl``). Registers within 5 ps of arrival follow
each other by nearest neighbour. A chain therefore never steps to a register
that the tree clocks more than 5 ps later, so shift hold needs few buffers,
and the setup that this costs is free at 10 ns. At the top, the core chain
would then end on the earliest register of the register tap, which drives
``scan_out`` and so counts as a port register. The port register nearest
``scan_out`` is therefore moved to the end of the chain, and the hold repair
after the tree covers its one later step. In the first routed run,
ordered by location only, hold repair added 2,180 buffers in a group and 7,399
in the packetizer, most of them on scan inputs.

``apb_clk`` enters on the west edge beside the APB ports and runs about 170 um
along the middle channel to the top core region. It clocks only the APB slave
and the APB side of the register bus. Its tree need not be balanced against
``core_clk``, because every path between the two clocks passes a synchronizer
or the register-bus handshake.

In the shift mode every clock runs at 10 ns through its functional tree, with
``scan_en`` and ``test_mode`` at 1. Each chain stays within one level and one
clock (chains 0 to 3 in the groups, 4 in the packetizer, 5 and 6 in the top's
core and APB domains), so no chain crosses between trees and no lockup latch is
needed. Shift timing is then a matter of hold, checked with the 8 ps
uncertainty.

Timing budgets
--------------

Each level's port budgets count from the mean clock arrival at that level's
own registers, as sign-off measures it: the register nearest that mean, at
each corner, is the reference of every input and output delay. At the top
the partitions and memories are no registers of that mean. Chip integration
times the top from its own views and sees exactly this reference, and a
partition is signed off on its own. The clock trees put every register on a
path between levels within 30 ps of one target (section Clocking), so the
levels' means, and the mean of every register of the whole design, lie
within that tolerance of each other. Flat timing counts the top's ports from
the top's reference register and reports how far the whole design's mean
lies from it, and fails beyond 30 ps. The minimum outside delay is 0 ps at
every top port.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - Outside delay
   * - ``demodN_tdata``, ``demodN_tvalid``, ``demodN_tlast``, ``demodN_tid``
     - ``core_clk``
     - 480 ps in
   * - ``demodN_tready``
     - ``core_clk``
     - 480 ps out
   * - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tvalid``
     - ``core_clk``
     - 430 ps out
   * - ``mac_tready``
     - ``core_clk``
     - 430 ps in
   * - ``ds_in_data``
     - ``core_clk``
     - 530 ps in
   * - ``ds_out_data``
     - ``core_clk``
     - 530 ps out
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_clk``
     - 4 ns in
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - 4 ns out
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - Asynchronous. Bounded at one period of their own clock to the first
       synchronizer stage, with no hold check.
   * - ``scan_en``, ``test_mode``
     - none
     - Constant in each mode, 0 in the functional mode and 1 in the shift mode.
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - 300 ps in and out in the functional mode.
   * - Every port, shift mode
     - every clock at 10 ns
     - 4 ns in and out

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, so a path between
levels runs from a register through a partition pin, top wire and at most one
top register stage to the next pin and register. That path has one
``core_clk`` cycle of 1066.6 ps, less the 32 ps setup uncertainty, so 1034.6 ps
are shared between the two partition interiors and the top. Like the top's
port budgets, the partition budgets count from the mean clock arrival at the
registers.

Inside a partition, each port keeps 300 ps for its register and the buffered
route between that register and the pin. The other 734.6 ps are the port's
input or output delay. Where two partitions meet without a top register, the
top keeps 434.6 ps for its wire. Where the path starts or ends on a top
register, the top keeps 734.6 ps for its wire, its logic and that register's
clock-to-output or setup.

The group's ingress pins are the exception. Their route starts at a
demodulator port, which already takes 480 ps of the cycle, and it crosses the
top from the east edge to the far groups. So the group keeps only 200 ps
inside, and the input and output delay is 834.6 ps, which leaves the top
354.6 ps after the port budget. The ingress registers must therefore be placed
next to their pins.

.. list-table:: Functional mode (``core_clk``, 1066.6 ps)
   :header-rows: 1

   * - Level
     - Ports
     - Route in the top
     - Port delay (ps)
     - Inside (ps)
     - Left to the top (ps)
   * - group
     - ``in_tdata``, ``in_tvalid``, ``in_tlast``, ``in_tid``
     - from ``demodN_`` inputs (480 ps budget)
     - 834.6
     - 200
     - 354.6
   * - group
     - ``in_tready``
     - through the port gate to ``demodN_tready`` (480 ps budget)
     - 834.6
     - 200
     - 354.6
   * - group, packetizer
     - ``enq_*``, ``free_low``, ``cmd_valid``, ``cmd_queue``, ``rsp_*``,
       ``cmd_credit``
     - straight between a group and the packetizer
     - 734.6
     - 300
     - 434.6
   * - group
     - ``ret_valid``, ``ret_data``, ``ret_last``, ``ret_half``,
       ``ret_credit``
     - to and from the group's return FIFO (E3)
     - 734.6
     - 300
     - 734.6
   * - packetizer
     - ``ret_valid``, ``ret_data``, ``ret_last``, ``ret_half``,
       ``ret_credit``, ``ord_valid``, ``ord_group``
     - to and from the merge register (E4) and the order queue
     - 734.6
     - 300
     - 734.6
   * - packetizer
     - ``pkt_valid``, ``pkt_flow``, ``pkt_bytes``
     - to the counters' event queue
     - 734.6
     - 300
     - 734.6
   * - group, packetizer
     - ``core_rst_n``, ``cfg_*``, ``stat_*``, ``init_done``
     - from the synchronized reset and the register bus, and back to its
       answer register
     - 734.6
     - 300
     - 734.6
   * - packetizer
     - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tvalid``,
       ``mac_tready``
     - to and from the ``mac_`` ports (430 ps budget), ``mac_tvalid``
       through the port gate
     - 734.6
     - 300
     - 304.6
   * - group, packetizer
     - ``scan_en``, ``scan_in``, ``scan_out``
     - to and from the test ports (300 ps budget)
     - 734.6
     - 300
     - 434.6

For a route from or to a top port, the last column is what remains after the
port's own budget.

Every minimum delay at a partition port is 0. With 0, the hold check at a
group's ingress register sets the input's change at its reference
register's early clock arrival and the capture at the register's late one,
with no common path credit. The 5% derates on about 170 ps of clock path at
FF, the 8 ps uncertainty and the register's hold time need about 30 ps,
where the input buffer gives 10 ps, so hold repair puts an ``HB4xp67`` of
107 ps at SS behind ``in_tdata[47]``, which leaves 2.7 ps of the group's
200 ps. The shortest path that the top can give a partition input at FF is
a clock-to-output and the pin buffer from a register, 24.7 ps and 9.9 ps
for the fastest flip-flop (``DFFHQNx1``, SLVT) and ``BUFx6f`` (SLVT), or two
buffers of about 9 ps from a top port. Minimum input delays of 30 ps and
15 ps derived so were tried in the group (trial tG3), which then met its
own timing with a 22 ps buffer behind the ingress pins. On those views,
though, the top's timing-driven placement put 411 return FIFO cells in the
middle channel's east arm instead of 293, and global routing took the
``demod1_`` routes round the north strip, about 270 ps longer (trials tU2
and tU3). The packetizer built with the same rule stopped at its own
global-route gate (trial tP4). Both keep 0 until the middle channel's arms
can be kept for the ingress routes.

The top must drive every partition input pin at no worse a slew than the
partition was signed off with, which is ``BUFx4`` driving the pin. The views
stage measures that slew at every data input at each corner and writes the
slow corner's worst into each view as the input pins' ``max_transition``, so
the top's repair and sign-off hold it at every corner. A buffer that meets
the slow corner's figure meets the others, and repair judges every limit at
the slow corner, where the fast view's own 7 ps could not be met. For run
r13's partitions the figures are 14 ps for the group and 15 ps for the
packetizer at SS (10 ps at TT and 7 ps and 8 ps at FF). In run r13 a top
route buffer (``BUFx3``) drove 33.1 fF into a group's ingress pin at 101 ps,
and the group's hold buffer behind the pin then took 235.6 ps instead of
107 ps. The top's placement stage therefore gives every partition input a
``BUFx6f`` beside its pin, and every partition output that drives other
cells a ``BUFx6f`` beside its pin that drives the rest of the net. The
output buffers give the top's hold repair a net of its own on the paths
into the top's registers. In run r13 a group's output buffer drove eight
return FIFO entries directly, and flat timing read 2.3 ps of hold missing
there, with no top cell that the ECO could slow.

In scan shift mode every clock runs at 10 ns, and every partition port has
5000 ps outside, half of the shift period, with a minimum of 0. The top gives
each of its own ports 4000 ps in that mode, so at least 1000 ps remain for a
top route to a partition pin.

Every path between ``apb_clk`` and ``core_clk`` passes a two-register
synchronizer or carries data held stable by the register-bus handshake. Each
is bounded at 1066.6 ps, measured without clock latency, with no hold check.

Paths to watch, from the first placement on:

- Bank arbitration to the macro enables, in one cycle from the arbiter's
  request registers across the pin channel. The farthest macro pins, at the
  north ends of the channels of pairs 0 and 2, are about 87 um from the middle
  of the fence, about 350 ps against about 980 ps.
- SRAM clock-to-output (218 ps, 240 ps derated) into the read-data register in
  the pin channel, about 270 ps with the setup time.
- The return register (E2) to the return FIFO (E3) across a spine channel in
  one cycle, up to about 175 um from the far end of a north group's port span
  to the middle of the top core region.
- The scheduler's sweeps, the queue table's eight updates a cycle (an
  enqueue event and a response from each group), and the IPv4 checksum.
- The downstream bus, about 225 um from the north fence to the south fence
  down the east spine channel in one cycle, about 250 ps.
- The ingress of ``u_group1`` and ``u_group2`` (table below) and the middle
  channel's tracks (section Floorplan).
- The credit loops, which take no added register (section Buffers and credit
  loops).

Some budgets of the first plan have changed with the specification. They now
stand as follows.

.. list-table::
   :header-rows: 1

   * - Budget
     - First plan
     - Now
   * - Ingress to the farthest group
     - About 300 ps of route against about 490 ps
     - 343 um from the east edge to the far end of the ingress pins of
       ``u_group1`` and ``u_group2``, against the top's 354.6 ps, with 200 ps
       in the group. In r1 the top's part took 328 ps (``demod1_tdata[60]``
       to ``u_group1``), an estimate from placement with the group's placed
       view.
   * - Port gating at a core reset
     - Asynchronous gate, not timed
     - The last core reset synchronizer register drives the port gates of
       ``demodN_tready`` at the east edge, up to about 290 um from the west
       side of the top core region. In r1 the path took 511.6 ps against
       554.6 ps to ``demod0_tready``, an estimate from placement. The gate
       may be fed from a copy of that register next to each port group if the
       margin is needed.
   * - Return FIFO against its credit loop
     - 6 to 8 cycles against 8 entries
     - 7 cycles against 8 entries
   * - Egress buffer against the merge loop
     - Not worked out
     - 5 cycles against 16 entries
   * - Middle channel
     - 284 wires in about 414 tracks, 92% after the reduction
     - 284 wires in 437 tracks, 328 after the reduction, 87% before straps

The partitions' timing views are written without derates, and the top's
derates apply to the views' arcs as to its own cells: in run r13's top the
arc from ``core_clk`` to ``u_group0/in_tready`` read 422.9 ps at SS where the
view gives 402.4 ps, 5.1% more. The 5% variation of the clock and data paths
inside a partition is therefore in the top's timing, lumped into each arc.
What the views leave out is the common path credit inside the partition and
the effect of the top's slews and loads on the partition's own first and
last cells. Flat timing of run r6's final layout read 38 ps less setup slack
on ``demod1_`` paths into ``u_group1`` than the views gave, and about 6 ps
less hold into the packetizer. The top's flow constraints therefore add
30 ps of setup and 10 ps of hold uncertainty at the partitions' clock pins,
which every path that a partition captures sees in repair. Sign-off and flat
timing read the same file with ``SIGNOFF_MODE`` set and leave this margin
out. Paths that a partition launches into the top's registers take no
margin. In run r13 flat timing read 7.3 ps less hold there than the views
did, because a group's output buffer drove eight return FIFO entries with no
top cell between. With the top's buffer beside every partition output, trial
tU1 read +1.4 ps of flat hold at FF on these paths without any margin. An
early derate of 0.90 on the partition instances in the flow, 5% of a group's
199 ps from clock to ``ret_data`` at FF, was tried in trial tU2 and taken
out, because it doubles the derate that the arcs already take.

Sign-off times each corner in a session of its own, so its port budgets count
from the register nearest that corner's mean arrival. The flow times both
corners in one session, and the SDC then picks one register for both. The
ECO stage therefore finds, at each corner, the register that a session of
that corner alone would pick, and repairs every port path by the difference
of the two registers' arrivals more, early for hold and late for setup. On
run r13's routed top that was at most 0.75 ps.

The ECO and the route stage's summary read the constraints only after the
parasitics of the routed layout, because that register is chosen as the
constraints are read, and each corner reads the extraction from a SPEF of
its own (``flow/scripts/routed_parasitics.tcl``). Before the SPEF is written,
every net that has an instance's name is renamed. The SPEF reader took a
node of such a net (``clktrunk_ports:36``) for a pin of the instance and
dropped it with its wires, and ``insert_buffer`` had named several clock
balance nets after their buffers. Up to run r13 the ECO therefore timed the
top with the clock 18.7 ps early at the port registers at SS and up to
11.4 ps away from sign-off on port paths, and repaired port paths to 15 ps
more hold to cover a cause that had not been found. That margin is gone. The
final stage has always renamed these nets, so sign-off never saw the loss.

The ECO stage mends the routed database mostly by Vt swaps, which keep every
cell and wire in place. A slew that a long wire sets does not yield to a
faster driver, so the loads still over the level's limit after the swaps
(270 ps at the top, 10% inside sign-off's 300 ps) each get a buffer half way
along their wire. Every other cell is locked while these buffers are
legalized, and only the nets that they split are routed again. The top's
hold target in the ECO is 5 ps, because sign-off's extraction read up to
2.2 ps less hold than the ECO's in a trial (``runs/r8_release.rst``).

Buffers and credit loops
------------------------

Return FIFO. The read engine spends a return credit when it loads a pair read
into its request register, and gets it back when the beat leaves the group's
return FIFO in the top.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - R
     - Read request register, a credit spent
     - group
   * - R + 1
     - Bank read (E0)
     - group
   * - R + 2
     - Read data (E1)
     - group
   * - R + 3
     - Return register (E2)
     - group
   * - R + 4
     - Return FIFO (E3)
     - top
   * - R + 5
     - Merge register (E4), and the credit register set by the pop
     - top
   * - R + 6
     - ``ret_credit`` input register
     - group
   * - R + 7
     - Next read request with that credit
     - group

A credit is away for seven cycles, so seven credits keep one beat a cycle
moving and the eight entries leave one spare. The read engine must therefore
issue from the output of its ``ret_credit`` input register, and the top must
drive ``ret_credit`` from a register set by the pop. One added register on
either side would take the spare credit, and a second would cut the group's
return rate to eight beats in nine cycles.

A held read keeps its credit through the hold as well, 7 + h cycles, which is
at most 7 + 2 = 9 (section Read path). The request register takes no other
read while it holds one, so the next read is loaded at R + 1 + h at the
earliest. When the held read's credit comes back at R + 7 + h, the reads
loaded from R + 1 + h to R + 6 + h hold six more, seven in all, as without a
hold. Holds therefore never leave the read engine short of credits, and the
spare credit stays in both revisions.

Egress buffer. The merge spends a credit when it loads a beat into its
register, and gets it back when the beat leaves the egress buffer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - M
     - Merge register (E4), a credit spent
     - top
   * - M + 1
     - Packetizer input register (E5)
     - packetizer
   * - M + 2
     - Egress buffer (E6)
     - packetizer
   * - M + 3
     - The beat leaves the buffer, and ``ret_credit`` is registered
     - packetizer
   * - M + 4
     - Credit counter of the merge
     - top
   * - M + 5
     - Next merge register with that credit
     - top

Five credits keep one payload beat a cycle moving. The two header beats of a
packet hold no credit. They enter the output register from the header builder,
and while they go out the buffer is not read, so the beats in flight collect in
it. That costs no throughput, since the buffer then holds two more beats when
the payload resumes, and over many packets the surplus grows until every
credit sits in the buffer. The merge holds exactly as many credits as the
buffer has entries, so the buffer never overflows, and the 11 credits beyond
the loop carry egress over gaps in the return data. A held read leaves a gap
as long as its hold in its group's return data, whether the interlock or, in
revision B, the arbiter holds it. While the buffer has beats in hand, egress
carries on through the gap, and the buffer gains up to two beats back during
the header of each later packet.

Order queue and header queue. An accepted packet waits in the header queue
until its header beats are sent, and in the order queue until its last payload
beat leaves the merge. A packet in the header queue still has its two header
beats and at least one payload beat to send, so it holds at least three
committed beats. When a command is issued at most 63 beats are committed,
which allows floor(63 / 3) = 21 waiting packets, and the two commands that may
still be unanswered add two more, so up to 23 packets can wait in the header
queue. In the order queue the packet at the head may hold a single committed
beat, which gives 1 + floor(62 / 3) + 2 = 23 as well. The bound is reached
with packets of one or two payload words while a long packet streams out,
because every short packet answered meanwhile joins both queues. With the
limit of 64 committed beats alone each queue would need 23 entries, so the
command issue rule also keeps the committed packets below 14. A command is
therefore issued only while at most 13 packets are counted, and the two
commands that may still be unanswered add two more, so at most 15 packets
wait in either queue, one fewer than its 16 entries. A packet is counted from
its response until it is sent to the end, which covers its time in both
queues. The RTL's assertions on both queues check only that no entry is
pushed into a full queue of 16; an occupancy assertion at 15 is not written.

Power and IR drop
-----------------

Partitions have M1 and M2 rails, M5 straps and M6 straps at a pitch of 5.4
um, with their supply pins on M6, and their memories' M4 supply pins are joined
to the M5 straps. The group's M5 straps stand at 2.7 um. Its pin channels keep
only 6.5 um of rows between the banks' halos, and at 5.4 um a channel's rails
were fed from one strap, which gave 1.8% of VSS drop in run r4. The top has M7 straps at a pitch of 10.8 um and M8 and M9
straps at 21.6 um over the whole die, with its supply pins on M9. The M7
straps take the partitions' M6 pins, and the top's own rows have M1 and M2
rails and M5 and M6 straps like a partition's. The top's M5 and M6 straps
stop 1.08 um short of each partition's east and west faces, where the signal
pins stand, because straps that ran up to a group's pin face left the router
six spacing violations there in run r6. The vias from M6 to M7 and from
M8 to M9 are drawn at a cut pitch of 0.078 um and 0.114 um, because the
default via arrays break the cut spacing rules there.

The top's signal routing keeps off M7 for 1 um inside each partition's east
and west faces, except under the M7 straps. A via down from an M7 track there
lands on the partition's M6 straps, yet the global router counts those tracks
as free, and in runs r6 and r8b the detailed router left such vias at the
packetizer's east face as shorts. The keep-out is drawn as M7 blockages after
the grid is defined, with 0.2 um of clearance to each strap, because pdngen
cuts a strap that runs under or against a blockage.

The top's M3 to M5 signal routing also keeps 0.2 um off each partition's
east and west faces, outside the partition, because in run r9 the detailed
router left a top M4 wire end 0.061 um from ``u_group0``'s west face, where
the abstract obstructs up to the face. The pins stand on M6, so they are
still reached across the strip.

The static IR drop must stay within 3% of the supply on each rail, 21 mV of
the 0.7 V at the typical corner. The drops of the levels add along the path
from the top's feed points to a cell inside a partition, so the limit is
shared out. The top gets 2.0% (14 mV) from its feed points to every partition
pin and top cell, and each partition 1.0% (7 mV) from its own M6 pins. The top
takes the larger share because its straps carry the current of the whole die
across it, while a partition's straps carry only its own current to pins that
cover it.

The memories' timing views carry no power, so the analysis adds 1.2 mW for
each 256x64 and 0.7 mW for each 256x32 to the power of the workload run.

.. list-table::
   :header-rows: 1

   * - Level
     - Memories
     - Memory power
     - Current at 0.7 V
     - Share of the drop
   * - ``upw_group``, each
     - 8 x 256x64, 1 x 256x32
     - 8 x 1.2 + 0.7 = 10.3 mW
     - 14.7 mA
     - 1.0%, 7 mV
   * - ``upw_packetizer``
     - 1 x 256x64
     - 1.2 mW
     - 1.7 mA
     - 1.0%, 7 mV
   * - ``upw_top``, own
     - 1 x 256x64
     - 1.2 mW
     - 1.7 mA
     - 2.0%, 14 mV
   * - Die
     - 38
     - 4 x 10.3 + 1.2 + 1.2 = 43.6 mW
     - 62.3 mA
     - 3.0%, 21 mV

In a group, 9.6 mW of that sits in the eight banks, six in the row along the
north face and two in the pair on the east face, and the partition's M5 straps
take it from the banks' M4 supply pins. The logic's power comes from the
workload's activity.

Resets
------

Both resets enter their domains through two-register synchronizers, and every
other register resets synchronously. The minimum lengths in the interface
description, section Clocks and resets, are long enough for these reasons.

Core reset. A low pulse of 8 ``core_clk`` cycles (8.53 ns) spans eight rising
edges. Even if the first synchronizer stage samples wrongly at the first and
the last of them, it samples low at six edges in a row. The second stage, which
gates the ports, and the partition input register pass that level on
unchanged in length, so the ports are gated and every core register sees the
reset for six cycles, where one is enough. A clock gate in front of registers
with a reset value is enabled while the reset is asserted, so that those
registers take it in the same cycle.

Initialization. After the release each group writes the 256 words of its link
RAM, one a cycle, to thread the free list, and the top clears the 256 words of
the counter RAM in the same cycles. With the partition input register, the
last write and the ``init_done`` and ready registers, the core is ready about
260 cycles after the release, within the 300 cycles that the interface
description allows.

A core reset reaches a waiting register-bus access through ``CORE_READY``,
which stays low for the reset and the 256 initialization cycles, at least 262
``core_clk`` cycles (279 ns, nearly 28 ``apb_clk`` cycles). The APB side's
synchronizer needs at most three ``apb_clk`` cycles to see it, so even a core
reset of minimum length ends a waiting access with ``apb_pslverr``, and the APB
side drops its request long before the core can accept one again.

APB reset. A low pulse of 4 ``apb_clk`` cycles (40 ns) is sampled low at two
edges or more, and the APB registers need one. An access cut by the reset
leaves the register bus by itself. The reset clears the request, the core side
sees it fall within three ``core_clk`` cycles and drops its acknowledge, and
the APB side sees that within three ``apb_clk`` cycles. With a RAM update in
progress in the core, this is the hold of up to 8 ``apb_clk`` cycles on the
first access after the reset.

Both resets together act as each does alone, and neither domain waits for the
other. The downstream bus registers are never reset.
