Kallavesi-UPW design review
===========================

Each row is a case in which the plan of Kallavesi-UPW failed when it was
worked through step by step, with the change that the specification now makes
and the test or run that must show the case handled. Rows R1 to R13 come from
the review of the plan before design work, and rows S1 to S5 from a second
reading of it. Rows S6 to S13 come from a review of the revision B sections by
a reader who had no part in them, given only the requirements and those
sections. Rows D1 to D6 are defects of the RTL, each seen in both revisions
with legal input at the top's ports. The specification and the interface
description give each fix in full.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tail segment S holds words 0 to 4 and word 5 waits in the skid buffer
       after losing a bank conflict. A flush reads pair 2 of S and returns
       stale data as word 5. If the count leaves word 5 out instead, the word
       is later written into the freed segment and the queue count stays one
       word high.
     - serious
     - A word is counted, and its enqueue event sent, when the writer assigns
       it. A pair read of S is held while a skid entry holds a word of S in
       that pair (read interlock, at most four cycles).
     - Flush run with the skid buffer occupied while the group streams
       another queue. Group pipeline model.
   * - R2
     - A burst has two segments reserved. A flush closes its partial tail, the
       rest of the burst pops a segment reserved for another burst, and that
       burst later finds the free list empty.
     - serious
     - The tail is closed only when it is full or when no burst is writing the
       queue, so a burst is never cut and its reservation always covers it. A
       dequeue may take zero words.
     - Flush run with slow interleaved bursts and the free list nearly empty.
       Message model, which checks that a pop never finds the free list
       empty.
   * - R3
     - A queue shows 180 words (MTU payload 183) when its deadline passes.
       Words keep arriving for about eight cycles before the group executes
       the flush, which gives a 1,552-byte packet. Behind a long
       ``mac_tready`` stall the count passes 511 and ``rsp_words`` wraps.
     - serious
     - The group holds ``MTU_WORDS`` and never takes more. ``rsp_words`` is at
       most ``MTU_WORDS``.
     - Flush run with a filling queue whose deadline passes near the MTU, every
       packet length checked against ``MTU_WORDS``.
   * - R4
     - In the base arbiter every read is granted, so the read engine has no
       hold input and captures read data on the request. Holding a read in the
       arbiter change would need logic outside the arbiter and about 12
       flip-flops.
     - serious
     - The read request register can be held (by the read interlock), and bank
       read data is captured in the cycle after the granted ``ce_in``.
     - Full bench on the revised arbiter. Frozen-layout comparison of the
       change (at most 300 moved cells, three added flip-flops).
   * - R5
     - After a core reset alone the core uses reset values while APB reads
       back the programmed ones, and the reverse after an APB reset.
     - serious
     - Configuration registers live in the core domain, and APB reads them
       over the register bus, so APB always reads what the core uses.
     - Core-reset and APB-reset runs, each in mid-traffic, with a read-back of
       every configuration register and an access in the first cycle after
       the reset.
   * - R6
     - The return path has no back-pressure into the packetizer. With 88-beat
       payloads and two header beats, the egress buffer grows by two beats a
       packet and overflows after about five packets.
     - serious
     - One merged return input into the packetizer, with ``ret_credit`` back
       to the top's merge, which holds one credit for each of the 16 egress
       buffer entries.
     - Workload run with long ``mac_tready`` stalls, every payload word
       checked.
   * - R7
     - Two groups answer in the same cycle, but the queue table takes one
       response a cycle. The lost response leaves its queue in flight for ever.
     - serious
     - One response port for each group. Each response updates its own queues
       in the cycle it arrives, and the second packet is accepted one cycle
       later, lowest group first.
     - No run can reach it. The packetizer sends at most one command a cycle
       and every group answers exactly three cycles later, so two non-zero
       responses never arrive together, and the held-response lines are the
       ones that coverage leaves open in the packetizer.
   * - R8
     - With the revised arbiter, a burst into the group being read locks reader
       and writer into step. With a first-in first-out skid at three beats the
       write wins every other cycle and reads fall to half rate.
     - serious
     - The skid buffer writes its oldest entry whose bank is not in the pair
       being read, so the revised rule holds a read only when every entry
       conflicts.
     - Workload run of the revised arbiter with full-rate ingress into the
       group being read. ``FIGURE egress_beats_per_cycle`` on both
       revisions.
   * - R9
     - A group has 256 segments, and a 1,500-byte MTU needs 23. With ten
       channels and four flows loaded evenly, storage fills at about 51 words a
       queue, no queue is eligible, egress idles and ingress is dropped until
       deadlines pass.
     - serious
     - ``free_low`` is set while fewer than ceil(``MTU_WORDS`` / 8) segments
       are free and unreserved, and after a drop for lack of segments (row
       D2). While it is set, every queue of that group that holds a whole
       segment or a finished burst is eligible, earliest deadline first.
     - Storage run with all queues loaded evenly at a long hold time, checking
       that egress keeps running and that nothing is dropped while egress has
       room.
   * - R10
     - With queue = channel x 4 + flow and 30 queues, channels 8 and 9 are lost
       in every group.
     - serious
     - A programmable queue map. The reset map gives each of channels 0 to 9
       min(4, floor(Q / 10)) queues, so that flows of one channel share a queue
       and its session when Q is below 40.
     - Queue-map run at 30 queues. The trial synthesis records the chosen
       queue count.
   * - R11
     - Partitions see the synchronized reset one register later, so
       ``demodN_tready`` and ``mac_tvalid`` stay high for two edges after the
       core reset asserts.
     - serious
     - The last register of the core reset synchronizer gates both at the
       ports, so no transfer completes at the edge at which the partitions enter
       reset or later (see S5).
     - Core-reset runs asserting the reset in mid-burst at each phase,
       checking that no handshake completes after the gate falls.
   * - R12
     - The first sizes gave a 461 x 230 um outline, not exactly 2:1.
     - minor
     - The outline is derived from the groups, the channels and the strips,
       and the group's width is sized so that the packetizer fills the north
       row. After the first synthesis this gives 460.08 x 230.04 um (run r1).
     - Floorplan check in CI (outline ratio and utilization) and
       ``floorplan_targets`` in ``make signoff``: group 51.9%, packetizer
       53.9%, channels 11.90 to 12.00 um, die 460.08 x 230.04 um (run r1),
       and the same die again from the RTL of the freeze, commit ``09e26f9``
       (runs r6 and r7).
   * - R13
     - The downstream bus takes 144 of the 187 M7 tracks of a 12 um channel,
       fewer after the global-route reduction, with power vias in the same
       place.
     - minor
     - The bus spreads on M7 over the edges of the packetizer, ``u_group0``,
       ``u_group3`` and the top core region.
     - Global route of the top with no M7 overflow, and its congestion map in
       the run record. A trial global route of the top with the partitions'
       placement views had no overflow on any layer and used 4.3% of M7
       (``runs/r3_first_pass.rst``). On the routed partition views, runs r6
       and r7 had no overflow on any layer and used 4.1% and 4.5% of M7; their
       M7 demand maps (``runs/r6_release.rst``, ``runs/r7_release.rst``) peak
       at 94% and 96.3% of the tracks in one 5 um bin at the ``ds_out_``
       pins.
   * - S1
     - Admission reserved ceil(L / 8) segments, which is the number of words,
       not segments. A 1,500-byte burst took 188 of 256 segments, and a
       2,056-byte burst could never be admitted.
     - serious
     - A burst reserves R = ceil((1 + ceil(L / 8)) / 8) segments, which counts
       the descriptor word. L counts only the payload after the descriptor.
     - Admission run, in which a 2,056-byte burst into an empty group is
       admitted (33 segments).
   * - S2
     - Nothing limited the dequeue commands outstanding to a group. Commands
       were lost, or an early commitment broke earliest-deadline order.
     - serious
     - ``cmd_credit`` returns one credit for each dequeue job, two per group.
       At most two commands are unanswered in all, and a new command is
       issued only while fewer than 64 beats are committed to egress.
     - Workload and flush runs. Message model.
   * - S3
     - Channels sharing a queue interleaved their bursts word by word.
     - serious
     - Only flows of one channel may share a queue. The group drops, and
       counts in ``DROP_MAP``, a burst whose queue is being written by another
       channel. The reset map obeys the rule at every accepted queue count.
     - Queue-map run.
   * - S4
     - A register write to a session entry could be undone by the
       sequence-number write-back, and a counter write by a counter update.
     - serious
     - Register-bus accesses wait while a read-modify-write of the same RAM is
       in flight, and a 64-bit entry is written in one RAM write through
       staging registers.
     - Sessions-and-counters run.
   * - S5
     - The asynchronously asserted reset gate changed ``mac_tvalid`` and
       ``demodN_tready`` at an arbitrary time, inside the MAC's setup window.
     - serious
     - Both resets are synchronized on assertion too. The last register of the
       core reset synchronizer gates the ports, so they change only after a
       ``core_clk`` edge, and closes them for the edge before the partitions
       enter reset.
     - Core-reset runs.
   * - S6
     - At full ingress rate revision B leaves the first fall of ``in_tready``
       in place. With a beat taken in each of the two cycles before, ready
       falls only with two words in the skid buffer, below the three at which
       the write wins. With every skid word in pair 0 and reads streaming
       pairs 0 to 3, ready is low one cycle in four in both revisions and no
       read is held, while the text said that ready falls in fewer cases.
     - serious
     - No change to the rule. The threshold of three beats held in the skid
       buffer is the rule that the requirements state, and counting the
       beats on their way would be a different rule. The specification now
       says that revision B removes a fall only within two cycles after a
       cycle in which the stream delivered no beat, with this case as the
       example.
     - Contention workload on both revisions, with the ready-low fraction
       and longest run, which the bench prints as figures.
   * - S7
     - Reads of one pair granted in consecutive cycles, for example a job
       ending on a one-word tail in pair 0 and the next job starting in pair
       0, would hold ``in_tready`` low two cycles, and a third such grant
       would overflow the revision A skid buffer. The read engine section did
       not state the rule that excludes this.
     - serious
     - The RTL already excludes it. A job stays active until its last pair
       read is granted, and the next job loads its first read only in the
       cycle after, so the two grants are two cycles apart and the skid
       buffer writes in between. Within a job the pair changes at every read.
       The specification now states the rule and this mechanism. No RTL
       change.
     - Assertion ``reads_change_pair`` in the read engine, in every
       simulation with assertions enabled. Contention workload, whose
       packets end in a pair 0 read that the next packet's first read
       follows after one cycle.
   * - S8
     - The figures asked for one egress beat per cycle as a target in
       revision B beside text saying that revision B leaves gaps in the
       return data, and the workload fixed neither banks, bursts, queue map
       nor ``MTU_WORDS``, so a testbench could not decide pass or fail. The
       rules were stated on internal signals without naming them.
     - serious
     - A contention workload is defined (group 0, channels 0 to 2 in step,
       448-byte bursts to four flows each, reset map, ``MTU_WORDS`` 183,
       ``HOLD_TIME`` 2, a window with ``mac_tready`` high and one with
       stalls). It passes when the rule assertions hold, ready is never low
       two cycles running and every payload word is correct. Its figures are
       reported without limit, and the saturated workload keeps 0.99 in both
       revisions. The assertions and their signals are named.
     - Contention workload of the ``stalls`` test with the checker
       ``upw_tb_arbiter_rules`` bound into every arbiter, on both revisions.
       Saturated ``workload`` test on both revisions.
   * - S9
     - The text said that a pair read reaches its segment at least four
       cycles after the last word is assigned, so the interlock could not act
       from the ports, and gave four cycles of hold in revision B. A command
       decided in cycle c counts a word assigned in cycle c - 1, and a take
       that starts with that word's segment presents its first pair read in
       cycle c + 2, so the hold is reachable. The egress statements also left
       the interlock out.
     - minor
     - The interlock is reachable, and its hold is at most two cycles in
       either revision, derived from the read engine's timing and the skid
       buffer's write order. Arbitration and interlock together also hold a
       read at most two cycles, so the first payload beat is on
       ``mac_tdata`` by E9. The egress statements now include the interlock.
     - Run ``read_interlock_long`` of ``tb/arbiter_rules.sh`` (channel 3
       sends descriptor-only bursts every 42 cycles under contention for
       30,000 cycles) reaches the hold once on each revision, and the rules
       module checks it. Run ``read_interlock`` (every 37 cycles for 6,000
       cycles) no longer reaches it since the mend of row D6 and is a listed
       miss of that script.
   * - S10
     - The ready-low figure left out runs caused by the free list, which
       needed the internal time at which segments return. The saturated
       workload, which runs every free list down, sat in that regime.
     - minor
     - The exclusion is dropped. The ready figures come only from the
       contention workload, which feeds one group at half the egress rate,
       and the run fails if ``free_low`` of group 0 rises in its window.
     - Contention workload. Its ``free_low`` check still has to be added to
       the bench.
   * - S11
     - The statement that a packet's first payload beat reaches
       ``mac_tdata`` within 11 cycles had no condition and no start event.
       Under saturated load the beat waits behind the egress buffer's beats.
     - minor
     - The read path figure holds for a packet that finds the return FIFO
       and the egress buffer empty with ``mac_tready`` high. It is measured
       from the cycle of the granted ``ce_in`` of the first payload read,
       seven cycles plus any hold.
     - ``read_latency`` check, one packet on an idle design, 7 cycles on the
       RTL. A run with a forced hold must still be added.
   * - S12
     - The third flip-flop was described by what it can hold, and its clock
       leaf and reset were not given. If ``held_run`` sat on a gated leaf
       whose enable missed a held cycle, a read could be held a third cycle.
       "Changes nothing else" conflicted with the scan and clock connections.
     - minor
     - ``skid_high`` registers the next value of ``skid_count`` >= 3, and
       ``held_run`` is two flip-flops. All three are clocked every cycle by
       the arbiter's clock with the synchronous reset of ``skid_count`` and
       must join an ungated leaf. Only the function is confined to the
       arbiter, and the physical ECO records the leaves and the lengthened
       scan chains.
     - Assertion ``third_cycle_granted`` in every revision B bench run. The
       physical ECO's layout comparison (three added flip-flops) and
       ``scan_shift`` on the ECO database. A gate-level run of the ECO
       netlist with a two-cycle hold at constant occupancy must still be
       added.
   * - S13
     - Fewer than 14 counted packets at command issue and two unanswered
       commands give at most 15 packets in the header and order queues, not
       16.
     - minor
     - The bound is stated as 15, one fewer than the 16 entries of each
       queue.
     - The full-queue assertions of both queues check 16 today. An occupancy
       assertion at 15 and a run of one-word packets while a long packet
       streams out must still be added.
   * - D1
     - The linked free list is empty, so ``demodN_tready`` stays high with
       fewer segments prefetched than beats in flight. A chain returned then
       counts as unreserved while its segments are still in the linked list,
       and the writer's link writes hold off the refill. A descriptor
       admitted against the returned segments pops an empty prefetch queue,
       the pop takes a stale entry, and a segment ends up in two queues, so
       packets carry words of other queues.
     - serious
     - A descriptor accepted while ready rested on that exemption is
       admitted only if its need plus the free segments still in the linked
       list is at most ``FREE_SEGS``. Otherwise it is dropped and counted in
       ``DROP_ADMIT``.
     - Bench run ``free_list_refill``. Assertion ``prefetch_never_empty`` in
       ``upw_free_list`` in every simulation with assertions enabled.
   * - D2
     - At the reset ``MTU_WORDS`` and ``HOLD_TIME`` the memory fills with
       queues below ``MTU_WORDS`` whose deadlines lie up to 65,536 cycles
       ahead. Bursts that need more segments than are free are dropped, the
       unreserved count stays between ceil(``MTU_WORDS`` / 8) and their need,
       no queue is eligible and egress idles until a deadline passes.
     - serious
     - ``free_low`` is also set after a burst that needs at most 256
       segments is dropped for lack of them, until ``FREE_SEGS`` reaches
       that burst's need, so the group's queues become eligible.
     - Bench runs ``pressure`` and ``workload`` (specification, section
       Saturated workload), at least 0.99 egress beats per cycle on both
       revisions.
   * - D3
     - A burst ended early by ``tlast`` is stored with fewer words than its
       descriptor gives. A reader that finds bursts by their descriptors
       takes the words of later bursts as its payload and loses its place in
       the queue.
     - serious
     - The group pads the burst up to its word count with zero words, with
       ``demodN_tready`` low while the pads are written.
     - Bench run ``early_tlast``.
   * - D4
     - A burst is cut by ``tlast``, and the descriptor of the channel's next
       burst is accepted one or two cycles later, before ready falls. It
       reaches the lookup while the channel still pads, so the whole burst is
       dropped and counted in ``DROP_MAP`` although the memory has room. A
       demodulator that streams one channel loses every burst behind a cut
       one.
     - serious
     - A port beat of a padding channel is held back in a two-entry buffer
       and re-enters at the capture register once no channel pads, with
       ``demodN_tready`` low until it has passed the lookup.
     - Bench run ``cut_follow``. Assertion ``deferred_never_full`` in
       ``upw_group_ingress``.
   * - D5
     - Under saturated input with 4,000-byte bursts, every group holds 170 to
       190 segments of queues below ``MTU_WORDS`` whose deadlines lie far
       ahead, with more unreserved segments than ceil(``MTU_WORDS`` / 8) and
       no drop since the pressure of row D2 cleared. No queue is eligible and
       egress idles for up to 563 cycles.
     - serious
     - ``free_low`` is set while fewer than 128 of the 256 segments are
       unreserved, in place of the MTU term. The drop term of row D2 stays
       for bursts that need more than half the memory.
     - Bench runs ``pressure`` with the traffic of seeds 1 and 5, and
       ``workload``, at least 0.99 egress beats per cycle on both revisions.
   * - D6
     - Group 1 offers two due queues of one sweep, deadlines 28 ticks, and
       group 2 one of 32 ticks. The first of group 1 is sent after its visit,
       so it heads group 1's next offers, marked as sent. In the cycle in
       which the scheduler steps past it, group 1 offers nothing, group 2's
       queue wins the pick and is sent before group 1's second queue.
     - minor
     - A queue sent after its visit is skipped before the group's offer is
       shown, so the group offers its next queue in the same cycle. Queues
       sent after the offers are latched are marked too.
     - Bench run ``deadline_order``, at 40 phases of the sweep, in CI on
       both revisions.
