Kallavesi-UPW interface
=======================

Kallavesi-UPW takes bursts from four demodulator streams, stores them per
channel and flow, and sends them to the MAC as L2TPv3 pseudowire packets over
IPv4 on one 128-bit AXI4-Stream. This page gives what you can see at the ports
and registers of ``upw_top``, and the ports between the levels. It is written
to verify from: every rule that a testbench needs is stated once, here or in
the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 937.5 MHz (1066.6 ps). Clocks everything except the APB slave.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``apb_clk``
     - in
     - 100 MHz, asynchronous to ``core_clk``.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asynchronous to both clocks.

Each reset is taken into its own clock domain by a two-register synchronizer,
so it is asserted and released synchronously. Count the ``core_clk`` rising
edges after ``core_rst_n`` falls, the first being one that the synchronizer
samples low (the edge right after the fall can be missed). No transfer on a
demodulator stream or the MAC stream completes at the third of these edges or
later, and the core logic is in reset from the fourth. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles (8.53 ns)
     - Two synchronizer stages, the partition input register and one edge
       of synchronous reset, with margin for a pulse that starts just after
       an edge.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles (40 ns)
     - Two synchronizer stages and one edge of synchronous reset.

After ``core_rst_n`` is released, the core domain initializes for 300
``core_clk`` cycles at most. It threads the free list of every group through
its link RAM and clears the per-flow counters. ``STATUS.CORE_READY`` reads 1
once this has finished. Until then no demodulator stream accepts a beat and
APB accesses to core registers end with ``apb_pslverr``.

What a reset does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every queue is emptied and every segment returned to the free list.
       Each channel's burst state is cleared, pad words still to be written
       included, so the next beat of every channel is taken as a descriptor.
       Packets in flight are lost and ``mac_tvalid`` falls, so a packet can be
       cut short on the MAC side. ``core_rst_n`` is therefore also the reset
       (``ARESETn``) of the MAC stream, which the MAC must take as well, and
       the MAC must discard a packet that the reset cuts short. Every
       configuration register, queue map and drop counter returns to its
       reset value and every per-flow counter is cleared. The session RAM
       keeps its contents. The APB domain is not reset. An APB access that
       waits on the core during the reset ends with ``apb_pslverr``. A write
       that ended so may or may not have been performed before the reset,
       and the reset undoes it either way, except a session write, which
       stays if it was performed. An access that the core answered before
       the reset can end without error, and it was performed before the
       reset.
   * - ``apb_rst_n`` alone
     - The APB slave returns to idle and ``apb_pready`` stays low while the
       reset lasts. Core registers, queues and traffic are not disturbed. An
       access cut short by the reset may or may not be performed in the core.
       The first access after the reset can be held (``apb_pready`` low)
       until the cut access has left the register bus, which takes as long
       as that access takes in the core.
   * - both
     - Both of the above.

No demodulator stream accepts a beat, and ``mac_tvalid`` stays low, while the
core domain is in reset or initializing. ``apb_pready`` stays low while the APB
domain is in reset.

Demodulator streams
-------------------

There is one 64-bit AXI4-Stream slave for each port group N, 0 to 3.
``demodN_tready`` is driven from a register and the core reset gate.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``demodN_tdata``
     - in
     - 64
     - One word. Byte 0 is ``tdata[7:0]``.
   * - ``demodN_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``demodN_tready``
     - out
     - 1
     - Beat accepted when high with ``tvalid``.
   * - ``demodN_tlast``
     - in
     - 1
     - Last beat of a burst.
   * - ``demodN_tid``
     - in
     - 4
     - Channel, 0 to 15. Channels 0 and 1 are OFDMA, 2 to 9 SC-QAM, and 10
       to 15 are unused by the reset queue map.

Beats of different channels can interleave freely, but the beats of one
channel form one burst at a time. The first beat of a burst is its descriptor:

.. list-table::
   :header-rows: 1

   * - Descriptor bits
     - Field
   * - ``[15:0]``
     - Payload length in bytes, counting the words after the descriptor only.
   * - ``[17:16]``
     - Flow, 0 to 3.
   * - ``[63:18]``
     - Carried unchanged into the stored descriptor word.

A burst of length L has W = 1 + ceil(L / 8) words, the descriptor included,
and the demodulator fills out its last payload word. All of those words are
stored, the descriptor first, and appear in the packet payload unchanged.

Ingress rules, applied at the descriptor:

1. The channel and flow select a queue map entry of the group. If the entry is
   disabled, the burst is dropped and ``DROP_MAP`` counts it.
2. If the entry's queue is being written by a burst of another channel that
   has not yet stored its last word, the burst is dropped and ``DROP_MAP``
   counts it. Only flows of one channel can share a queue, so the words of two
   bursts never interleave in a queue.
3. The burst needs R = ceil(W / 8) segments. If the group's unreserved free
   segments (``FREE_SEGS``) are fewer than R, the burst is dropped and
   ``DROP_ADMIT`` counts it. A descriptor accepted while fewer segments were
   prefetched than beats could be on their way, which back-pressure allows
   only while every free segment is prefetched, is admitted against
   prefetched segments only. It is dropped, and ``DROP_ADMIT`` counts it,
   when R plus the free segments not yet prefetched exceeds ``FREE_SEGS``.
   Otherwise R segments are reserved for the burst.

A dropped burst is still accepted beat by beat, up to its ``tlast``, and
nothing of it is stored. An admitted burst stores exactly W words, so every
stored burst agrees with its descriptor. Its beats are stored in order up to
the W-th word, and beats after that, up to ``tlast``, are accepted and
discarded. A descriptor with L = 0 is a one-word burst whatever ``tlast``
says. When a beat with ``tlast`` is stored before the W-th word, the group
fills the burst up to W words with pad words of value 0. They are stored in
the burst's queue directly after that beat and before any later word of the
queue, and the descriptor is stored unchanged. Reserved segments that the
burst did not use are released when it stores its W-th word, a pad word if
``tlast`` came early. The next burst of the channel is judged at its
descriptor by the rules above, whenever it starts, and is stored after the
cut burst's last pad word when admitted.

A stored word, pad words included, is assigned to its queue in the cycle that
it is written to the group's skid buffer, and it counts towards the queue
from then on.

Back-pressure: ``demodN_tready`` is low while group N's skid buffer, with the
beats already on their way to it, could not take another beat, while a
channel of group N still has pad words to store, while the core domain is in
reset or initializing, and while fewer free segments are prefetched for the
writer than beats can be on their way (three) although the free list holds
more. Pad words take the slots of port beats, one a cycle, under the same
limits. Up to two beats accepted before ready fell follow the beat with
``tlast``. Those of other channels are taken in at once, and those of the
padding channel after its pad words, before ready rises again. The free-list
case lasts a few cycles, after a
dequeue gives segments back to a group whose free list had run down to fewer
than three. Ready never depends on ``demodN_tvalid``. A burst longer than
16,376 bytes needs more than 256 segments and is always dropped by admission.

Read contention. While group N reads a packet out, its pair reads and its skid
buffer's writes can meet on one bank pair (section Where requests meet). When
the skid buffer then writes nothing while nearly full, ``demodN_tready`` falls
for one cycle and is high again in the next, in both revisions of the bank
arbiter, so it is never low for two cycles running from this cause. In
revision A this can happen whenever every word in the skid buffer lies in the
pair being read. In revision B the write wins such a meeting once the skid
buffer holds three words, unless the read has been held twice running. This
removes a fall only within two cycles after a cycle in which the stream
delivered no beat, so at full rate the first fall of every run of contention
is the same in both revisions, and each fall still lasts one cycle. The
specification derives this in section Bank arbiter revision B. In which cycles
ready falls is not specified beyond these bounds.

MAC egress
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``mac_tdata``
     - out
     - 128
     - One beat. Byte 0 is ``tdata[7:0]`` and goes first.
   * - ``mac_tkeep``
     - out
     - 16
     - All ones, except ``16'h00ff`` on a last beat that holds one payload
       word.
   * - ``mac_tlast``
     - out
     - 1
     - Last beat of a packet.
   * - ``mac_tvalid``
     - out
     - 1
     - Beat valid. Never falls without a transfer, except at a core reset.
   * - ``mac_tready``
     - in
     - 1
     - MAC ready. It can stay low for any length of time.

Every packet is two header beats followed by ceil(W / 2) payload beats, where W
is the packet's payload in 64-bit words, 1 to ``MTU_WORDS``. Payload word 2k
is in ``tdata[63:0]`` of payload beat k and word 2k + 1 in ``tdata[127:64]``.
Multi-byte header fields go most significant byte first, in the byte order of
the stream.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - Version, IHL
     - ``8'h45``
   * - 1
     - TOS
     - ``IP_MISC.TOS``
   * - 2 to 3
     - Total length
     - 32 + 8 W
   * - 4 to 5
     - Identification
     - 0
   * - 6 to 7
     - Flags, fragment offset
     - ``16'h4000`` (do not fragment)
   * - 8
     - TTL
     - ``IP_MISC.TTL``
   * - 9
     - Protocol
     - 115 (L2TPv3)
   * - 10 to 11
     - Header checksum
     - Ones' complement of the ones' complement sum of the ten 16-bit header
       words, the checksum taken as 0
   * - 12 to 15
     - Source address
     - ``IP_SRC``
   * - 16 to 19
     - Destination address
     - ``IP_DST``
   * - 20 to 23
     - L2TPv3 session ID
     - Session entry, low word
   * - 24 to 27
     - Cookie
     - ``COOKIE``
   * - 28 to 31
     - Sublayer
     - ``{8'h40, flow index, sequence[15:0]}``, where the flow index is
       group x 64 + queue

The sequence number is the one held in the packet's session entry. It is
written back incremented by one, modulo 2^16, for every packet. Two packets of
one flow back to back therefore carry consecutive numbers.

Packet contents. A packet of queue q in group g carries words of that queue
only, in the order they were stored, continuing where the previous packet of
the same queue ended. It never carries more than ``MTU_WORDS`` words and is
never empty. Bursts can start or end anywhere in a packet's payload, and the
cable core finds them by their descriptors.

Packet timing. A queue is sent once its words reach ``MTU_WORDS``, or once
``HOLD_TIME`` ticks have passed since its first word. A queue that holds at
least eight words, or whose words no burst is still writing, is also sent
early while its group is short of memory. That is the case while fewer than
128 of the group's 256 segments are free and not reserved for admitted
bursts, and after a burst is dropped for lack of segments until as many
segments as it needed are free again. Under saturated input the memory is
therefore never left full of queues that wait for their deadlines while
``mac_tready`` is high.

Throughput. Under saturated load with ``mac_tready`` high, the target is one
beat in every cycle. A pair read of the group being read can be held in two
ways. In both revisions the read interlock holds it for up to two cycles while
a word of its segment still waits in the skid buffer. In revision B the bank
arbiter can also hold it for up to two cycles running, and the two holds
together still last at most two cycles. In revision A bank contention alone
never holds a read. While reads are held, the group still returns at least
one beat in any three cycles. The egress buffer carries egress through these
gaps while it has beats in hand. When it has none, ``mac_tvalid`` is low for
the held cycles, and this can happen between two beats of one packet. The
testbench measures the rate of each revision (specification, section Bank
arbiter revision B).

A packet that finds the return FIFO and the egress buffer empty, with
``mac_tready`` high, has its first payload beat on ``mac_tdata`` seven cycles
after the cycle of that beat's granted ``ce_in`` in its group, plus at most two
held cycles, within the 11 cycles of the read path in both revisions
(specification, section Read path). A single packet on an otherwise idle
design is such a case. Under load the beat also waits behind the beats
already in those buffers.

APB
---

APB3 slave on ``apb_clk``, 32-bit data, 16-bit byte address. Bits 1:0 of
``apb_paddr`` are ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_paddr``
     - in
     - 16
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``
     - out
     - 1
   * - ``apb_pslverr``
     - out
     - 1

Registers from 16'h0000 to 16'h0fff are in the APB domain and answer in the
access phase's first cycle. All others are in the core domain and are reached
over the register bus, which holds ``apb_pready`` low for four or five
``apb_clk`` cycles with the synchronizers. Five is the longest, also for a
session or counter access that waits for a RAM update. Unused bits of every
register read 0. An address that maps to nothing reads 0, ignores writes and
ends without error. A write to a read-only (RO) register is ignored and ends
without error. An access to the core domain while ``STATUS.CORE_READY`` is 0
ends with ``apb_pslverr`` set, reads 0 and is not performed. Every other
access ends without error.

APB-domain registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``16'h0000``
     - ``ID``
     - RO
     - ``32'h4b55_5057``
     - Block identifier.
   * - ``16'h0004``
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``CORE_READY``: the core domain is out of reset and initialized,
       as seen through a synchronizer.

Packetizer registers (core domain). A write of ``MTU_WORDS`` also writes the
copy in each group, in the same register-bus access, so every copy always
holds the same value. Reads return the packetizer's copy.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - ``16'h2000``
     - ``MTU_WORDS``
     - RW
     - 8:0
     - 183
     - Payload words that fit the path MTU. A packet never carries more.
       Values below 8 are written as 8.
   * - ``16'h2004``
     - ``HOLD_TIME``
     - RW
     - 13:0
     - 1024
     - Deadline hold time in ticks of 64 ``core_clk`` cycles.
   * - ``16'h2008``
     - ``IP_SRC``
     - RW
     - 31:0
     - 0
     - IPv4 source address.
   * - ``16'h200c``
     - ``IP_DST``
     - RW
     - 31:0
     - 0
     - IPv4 destination address.
   * - ``16'h2010``
     - ``IP_MISC``
     - RW
     - 15:0
     - ``16'h0040``
     - TTL in 7:0, TOS in 15:8.
   * - ``16'h2014``
     - ``COOKIE``
     - RW
     - 31:0
     - 0
     - L2TPv3 cookie.
   * - ``16'h2800`` + 8e
     - ``SESSION_LO[e]``
     - RW
     - 31:0
     - none (RAM)
     - Session ID of flow index e, 0 to 255.
   * - ``16'h2804`` + 8e
     - ``SESSION_HI[e]``
     - RW
     - 15:0
     - none (RAM)
     - Next sequence number of flow index e.

Group registers (core domain), group g at base ``16'h4000`` + ``16'h1000`` x g:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - ``12'h000`` + 4 (4 c + f)
     - ``QMAP[c][f]``
     - RW
     - 8, 5:0
     - see below
     - Queue map of channel c, flow f: bit 8 enables the entry and bits 5:0
       give the queue. A queue at or above ``QUEUES_PER_GROUP`` acts as a
       disabled entry.
   * - ``12'h100``
     - ``DROP_ADMIT``
     - RO
     - 15:0
     - 0
     - Bursts dropped for lack of free segments, or of prefetched segments
       for a descriptor accepted under the prefetch exemption (ingress
       rule 3). Wraps.
   * - ``12'h104``
     - ``DROP_MAP``
     - RO
     - 15:0
     - 0
     - Bursts dropped by a disabled map entry or a queue busy with another
       channel's burst (ingress rules 1 and 2). Wraps.
   * - ``12'h108``
     - ``FREE_SEGS``
     - RO
     - 8:0
     - 256
     - Free segments that no burst has reserved.

The reset queue map gives each channel below 10 K = min(4, floor(Q / 10))
queues, where Q is ``QUEUES_PER_GROUP``. Entry (c, f) is enabled for c < 10 with
queue c x K + min(f, K - 1), and disabled, with queue 0, for c >= 10. With
40 queues this is queue = 4c + f. Software can change the map at any time. A
burst uses the entry that it read at its descriptor.

Per-flow counters (core domain), flow index e = group x 64 + queue:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Description
   * - ``16'h1000`` + 8e
     - ``COUNT_LO[e]``
     - RW
     - 31:0
     - Bytes sent, bits 31:0.
   * - ``16'h1004`` + 8e
     - ``COUNT_HI[e]``
     - RW
     - 31:0
     - Bytes sent, bits 39:32, in 7:0; packets sent, 23:0, in 31:8.

Each packet adds one to its entry's packet count and its IPv4 total length to
its byte count, both wrapping. A counter is counted when its packet's response
is accepted by the packetizer, before the packet reaches the MAC.

64-bit entries. A session or counter entry is one 64-bit RAM word. A write of
the HI address stores the value in a write staging register; a write of the LO
address then writes the whole word, staging register and LO value, in one
RAM write. A read of the LO address reads the whole word, returns its low half
and stores its high half in a read staging register, which a read of the HI
address returns. Software therefore writes HI then LO, and reads LO then HI.
There is one staging register pair for the session RAM and one for the
counter RAM.

Downstream bus
--------------

``ds_in_data[143:0]`` is registered twice on ``core_clk`` and driven out as
``ds_out_data[143:0]``, so an input sampled at edge n appears after edge
n + 2. The core reset does not clear these registers.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Takes both resets straight from their ports, bypassing the
       synchronizers. Held at 0 in functional mode.
   * - ``scan_in``
     - in
     - 7
     - Chain inputs: 0 to 3 groups, 4 packetizer, 5 top core domain, 6 top
       APB domain.
   * - ``scan_out``
     - out
     - 7
     - Chain outputs, in the same order.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A pair read and a skid write meet on one bank pair, revision A
     - The read wins. The skid buffer writes its oldest word whose bank is
       not in the pair being read, and writes nothing when every word is in
       that pair. A held read reads no pair, so the oldest word is written.
   * - A pair read and a skid write meet on one bank pair, revision B
     - The write wins when every word in the skid buffer is in the pair being
       read and the skid buffer held three words or more at the start of the
       cycle, unless the read has been held in both of the two cycles before.
       The read is then held and the oldest word is written. Otherwise the
       outcome is that of revision A. These are internal states, and the
       specification (section Bank arbiter revision B) names the arbiter
       signals on which a testbench checks them.
   * - Order of the skid buffer's writes
     - Oldest first among the words that may be written, as above. The order
       in which words reach the banks cannot be seen at the ports, where a
       testbench checks that every stored word appears in its packet. The
       arbiter checker of the specification (section Bank arbiter revision B)
       checks the order itself.
   * - A pair read of segment S while a skid entry holds a word of S in that
       pair
     - In both revisions the read is held until that word is written, at most
       two cycles (specification, section Group). In revision B these cycles
       count towards the arbiter's two, so after one of them the arbiter can
       hold the read one cycle more, and after two the read is granted as
       soon as the interlock lets it go.
   * - A dequeue command and a word arriving on the same queue in one cycle
     - The command counts the queue as it was before the word. The word stays
       for a later packet. If the command empties the queue, the word sets a
       new deadline.
   * - A dequeue command of a queue whose burst has not yet stored its
       last word, a pad word if ``tlast`` came early
     - Only whole segments are taken. The tail and the burst's later words
       stay.
   * - Responses of several groups in one cycle
     - Each updates its own queues in the queue table in that cycle. Packets
       are ordered lowest group first.
   * - Two packets of one flow back to back
     - They carry consecutive sequence numbers, in egress order.
   * - A counter update and an APB access to the same counter
     - They are performed one after the other, each as a whole. A read
       returns the value before or after the update, never a mix; a write is
       never undone by an update.
   * - A sequence number write-back and an APB write to the same session
     - They are performed one after the other, each as a whole. The APB write
       never reports success and then gets overwritten by the write-back.
   * - An APB access to a core register while the core is in reset or
       initializing
     - It ends with ``apb_pslverr``, reads 0 and is not performed.
   * - An APB write of ``QMAP`` while a burst of that entry is arriving
     - The burst keeps the queue that it read at its descriptor.
