Run r22: the five group mends laid out, every level of both revisions passes sign-off
=====================================================================================

Run r22 lays out the group with the mends of design review rows D1 to D5
and signs off every level of both revisions. Rows D4 and D5 are new since
run r21, both in ``upw_group_ingress`` (commit ``f67afe8``):

- D4. A port beat of a channel that still pads its cut burst is held back in
  a two-entry buffer and taken in after the pad words, instead of being
  dropped. Before, a descriptor accepted one or two cycles after a cut beat
  was dropped and counted in ``DROP_MAP``.
- D5. ``free_low`` is set while fewer than 128 of the 256 segments are
  unreserved, in place of ceil(``MTU_WORDS`` / 8), so queues below
  ``MTU_WORDS`` are sent while more than half the memory is taken. The drop
  term of row D2 stays.

The group grew from 2,053.5 um2 of cells (run r21) to 2,158.5 um2 at
synthesis, most of it the held-back buffer (two 69-bit entries) and its
muxes in front of the lookup register. Its outline stays the freeze's.

How it ran
----------

The run is a clone of commit ``f67afe8``, brought to ``d18d81f`` (the bench
and model) before any sign-off and to ``56b1318`` (revision B's routing
script) before revision B's group was routed again. Make targets were
started by hand in dependency order, not one ``make signoff``, to overlap
the stages. The group was built from synthesis (16:17 to 17:26 UTC on 30
December, detailed routing 30 minutes at 10 threads). The packetizer's
layout of run r21 was copied in (``cp -a``). Its netlist came out
byte-identical, so make redid none of its later stages. The top was built
from synthesis (17:28 to 18:19).

Revision B's first layout attempt stopped in its incremental detailed
route. Each of three rounds stopped on DRT-1231 at another flop pin that
the patch had not touched::

  [ERROR DRT-1231] Pin u_writer/g_queue\[33\].tail\[1\]/D does not have access point
  [ERROR DRT-1231] Pin u_ingress/lookup_segments\[8\]/SE does not have access point
  [ERROR DRT-1231] Pin u_writer/g_queue\[10\].head\[3\]/D does not have access point
  Error: eco_b_route.tcl, 465 Detailed routing stopped in round 3: DRT-1231

Rerouting only the named nets never converged, so commit ``56b1318`` routes
every signal net that has guides again after the first stop, and keeps the
clock and supply wires. The second round routed 15,929 nets and ended
with 299 violations in the router's own report (the stage took 97 minutes
in all). Sign-off's routing, DRC and LVS checks of revision B's group find
none of them, as with run r20's 497, and the cause was not found. Revision
B's timing ECO then made 17 Vt swaps.

The top's first sign-off failed on one hold endpoint::

  FAIL  slack        34 of 36 items passed, 1280 s
        fail hold/func/FF: -0.000281 ns (at least 0), ds_in_data[2] to downstream_first[2]/D; 1 of 11129 endpoints miss, by 0.000281 ns in all

The ECO's own timing had read -0.8 ps there, and its hold rounds could not
slow the path, whose two buffers (``input400`` and ``place7939``) were
already RVT. Flat timing read the same path at -0.3 ps. Commit ``fd0369e``
gives each endpoint that the swaps leave below zero hold slack a BUFx2 (RVT)
beside its pin, when its setup slack is at least 100 ps. Run again, the
group's and the packetizer's ECOs listed no such endpoint and wrote
byte-identical databases, so only the top's ECO and later stages were
redone (20:06 to 20:25). The top's ECO inserted its 61 slew repeaters and
this one hold buffer, and the top was signed off again from 20:25.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Port registers at SS
     - Clock-pin slew at TT
     - IR drop
   * - ``upw_group``
     - SIGNOFF PASS, 27 passed
     - +5.3 ps
     - +2.1 ps
     - 14.3 ps of 53.3 ps
     - 35.9 ps
     - 0.91% of 1% (VSS)
   * - ``upw_packetizer``
     - SIGNOFF PASS, 27 passed
     - +3.7 ps
     - +0.5 ps
     - 13.9 ps
     - 28.8 ps
     - 0.20%
   * - ``upw_top``
     - SIGNOFF PASS, 28 passed (second run)
     - +10.4 ps
     - +4.5 ps
     - 8.1 ps
     - 29.6 ps
     - 1.28% of 2%
   * - ``upw_group`` revision B
     - SIGNOFF PASS, 28 passed
     - +5.8 ps
     - +2.1 ps
     - 14.3 ps
     - 36.1 ps
     - 0.91% (VSS)
   * - ``upw_packetizer`` revision B
     - SIGNOFF PASS, 27 passed
     - +3.7 ps
     - +0.5 ps
     - 13.9 ps
     - 28.8 ps
     - 0.20%
   * - ``upw_top`` revision B
     - SIGNOFF PASS, 28 passed
     - +10.4 ps
     - +4.5 ps
     - 8.1 ps
     - 29.6 ps
     - 1.28%

Coverage is 99.6% of lines and 99.6% of branches in the group (revision B
99.6% and 99.1%), 99.1% and 96.9% in the packetizer and 99.1% and 98.2% in
the top. The mutant score is 27 of 30 at every level that was signed off.
The saturated workload carries 1.0000 beats per cycle in ``workload``, in
``pressure`` chained after it and in ``pressure`` at seed 5, in both
revisions.

The tool's last lines::

  SIGNOFF PASS upw_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS upw_packetizer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS upw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS upw_group_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS upw_packetizer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (revision B's tree)
  SIGNOFF PASS upw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (revision B's tree, 21:35 to 22:49)

``lock`` is not applicable in a clone, because the locked limits lie
outside the repository.

The partitions and the top
--------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Global route setup at SS
     - Routed, before the ECO
     - After the ECO (flow's timing)
     - ECO changes
     - Router violations
   * - ``upw_group``
     - +0.1 ps (run r21: -3.6 ps)
     - +4.3 ps, hold -1.4 ps at FF
     - +4.3 ps, hold +2.1 ps at FF
     - 8 Vt swaps
     - 0
   * - ``upw_packetizer``
     - as run r21
     - as run r21
     - as run r21
     - as run r21
     - 0
   * - ``upw_top``
     - +0.2 ps
     - -48.3 ps, hold -2.9 ps at FF
     - +8.5 ps, hold -0.8 ps at FF
     - 1,008 Vt swaps, 32 buffers upsized, 61 repeaters
     - 0

The group's worst routed setup path is now a port path
(``in_tdata[17]`` to ``u_ingress/capture_data[17]/D``), where run r21's was
inside the ingress. The top's global route has no overflow on any layer,
with 338,870 um of wire and 3.78% of M7. After its ECO the flow's own timing
still reads -0.8 ps of hold at FF on ``ds_in_data[2]`` to
``downstream_first[2]``, a port path of the downstream bus, which the ECO's
last hold round could not slow further (see above).

The project's checks
--------------------

On revision A every check passes, flat timing included, after the top's
hold buffer::

  scan_shift: PASS 9 chains, 41226 flops shifted (lengths upw_group 3467; upw_packetizer 9360; upw_top 5083,88,3467,3467,3467,3467,9360) in 1088 s
  reset_sim: PASS 28 control outputs known after reset (upw_group 11,upw_packetizer 8,upw_top 9), core reset 8 cycles at the top and 6 at a partition, APB reset 4 cycles, in 148 s
  read_latency: PASS 7 cycles from the first payload segment's bank read to mac_tdata (all 3 reads at most 7), limit 11, in 24 s
  slvt_share: PASS SLVT group 7.7%, packetizer 6.1%, top 3.1%, design 6.5% of cells (limit 28%)
  floorplan_targets: PASS utilization group 52.8%, packetizer 53.9%; channels group1-packetizer 11.928, group2-group1 12.000, group3-group0 12.000, packetizer-group0 11.904 um; die 460.080 x 230.040 um
  flat_timing: PASS setup WNS 1.5 ps TNS 0.0 ps, hold WNS 1.3 ps TNS 0.0 ps, crossing skew up to 97.1 ps, port registers within 20.6 ps of their mean (limit 30 ps), design mean up to 1.5 ps from the top's reference over SS, TT and FF in func, SS and FF in shift

Before the hold buffer, flat timing had passed setup (+0.9 ps) and failed
hold at FF by 0.3 ps on ``ds_in_data[2]`` only. Run r21's flat setup miss of
-6.9 ps on ``demod2_`` and ``demod1_`` inputs did not recur, although no
change since targeted it, so the record gives it as measured and not as
mended by a known cause.

On revision B every check passes but floorplan targets::

  scan_shift: PASS 9 chains, 41241 flops shifted (lengths upw_group 3470; upw_packetizer 9360; upw_top 5083,88,3470,3470,3470,3470,9360) in 920 s
  reset_sim: PASS 28 control outputs known after reset (upw_group 11,upw_packetizer 8,upw_top 9), core reset 8 cycles at the top and 6 at a partition, APB reset 4 cycles, in 104 s
  read_latency: PASS 7 cycles from the first payload segment's bank read to mac_tdata (all 3 reads at most 7), limit 11, in 25 s
  slvt_share: PASS SLVT group 7.8%, packetizer 6.1%, top 3.1%, design 6.6% of cells (limit 28%)
  floorplan_targets: FAIL upw_group: floorplan sized for 2158.5 um2 of cells, netlist has 2169.7 um2; utilization group 52.9%, packetizer 53.9%; channels group1-packetizer 11.928, group2-group1 12.000, group3-group0 12.000, packetizer-group0 11.904 um; die 460.080 x 230.040 um
  flat_timing: PASS setup WNS 1.6 ps TNS 0.0 ps, hold WNS 1.3 ps TNS 0.0 ps, crossing skew up to 97.8 ps, port registers within 20.5 ps of their mean (limit 30 ps), design mean up to 1.4 ps from the top's reference over SS, TT and FF in func, SS and FF in shift

Revision B's group netlist has 0.52% more cell area than revision A's
floorplan recorded, beyond the check's 0.5% (run r21: 0.54%), while its
utilization of 52.9% stays inside the target. The ECO adds cells to a
floorplan that it may not change, so the recorded-area rule does not fit
revision B. The miss stands in ``signoff/pending``.

Memory paths
------------

``make memory-paths`` reads each sign-off run's endpoint table (the worst
path of each endpoint only)::

  upw_group setup SS worst: +5.3 ps, in_tdata[17] -> u_ingress/capture_data[17]/D
  upw_group setup SS worst memory path: +37.4 ps, u_engine/read_segment[1]/QN -> g_bank[3].u_bank.u_ram/wd_in[51]
  upw_group hold FF worst: +2.1 ps, u_ingress/g_channel[11].words[8]/QN -> u_ingress/g_channel[9].words[8]/SI
  upw_group hold FF worst memory path: +2.4 ps, u_skid.g_slot[0].data[16]/QN -> g_bank[2].u_bank.u_ram/wd_in[16]
  upw_packetizer setup SS worst: +3.7 ps, u_input.rsp_queue[5]/QN -> u_queue_table/g_group[0].g_queue[29].u_deadline_gate.u_icg/ENA
  upw_packetizer setup SS worst memory path: +263.3 ps, u_header_queue.read_pointer[2]/QN -> u_header_builder.u_session_ram.u_ram/addr_in[1]
  upw_packetizer hold FF worst: +0.5 ps, u_input.enq_queue[4]/QN -> u_header_queue.g_entry[14].entry[2]/SI
  upw_packetizer hold FF worst memory path: +7.0 ps, u_header_builder.flow[0]/QN -> u_header_builder.u_session_ram.u_ram/addr_in[0]
  upw_top setup SS worst: +10.4 ps, demod1_tdata[2] -> u_group1/in_tdata[2]
  upw_top setup SS worst memory path: +208.3 ps, u_counters/u_ram.u_ram/rd_out[40] -> u_counters/ram_write_data[63]/D
  upw_top hold FF worst: +4.5 ps, g_return[0].u_fifo/g_entry[3].stored[81]/QN -> g_return[0].u_fifo/g_entry[5].stored[104]/SI
  upw_top hold FF worst memory path: +7.5 ps, u_counters/ram_write_data[30]/QN -> u_counters/u_ram.u_ram/wd_in[30]
  upw_group_revb setup SS worst: +5.8 ps, in_tdata[17] -> u_ingress/capture_data[17]/D
  upw_group_revb setup SS worst memory path: +39.5 ps, u_engine/read_segment[6]/QN -> g_bank[3].u_bank.u_ram/wd_in[63]
  upw_group_revb hold FF worst: +2.1 ps, u_ingress/g_channel[11].words[8]/QN -> u_ingress/g_channel[9].words[8]/SI
  upw_group_revb hold FF worst memory path: +2.4 ps, u_skid.g_slot[0].data[16]/QN -> g_bank[2].u_bank.u_ram/wd_in[16]
  upw_packetizer_revb setup SS worst: +3.7 ps, u_input.rsp_queue[5]/QN -> u_queue_table/g_group[0].g_queue[29].u_deadline_gate.u_icg/ENA
  upw_packetizer_revb setup SS worst memory path: +263.3 ps, u_header_queue.read_pointer[2]/QN -> u_header_builder.u_session_ram.u_ram/addr_in[1]
  upw_packetizer_revb hold FF worst: +0.5 ps, u_input.enq_queue[4]/QN -> u_header_queue.g_entry[14].entry[2]/SI
  upw_packetizer_revb hold FF worst memory path: +7.0 ps, u_header_builder.flow[0]/QN -> u_header_builder.u_session_ram.u_ram/addr_in[0]
  upw_top_revb setup SS worst: +10.4 ps, demod1_tdata[2] -> u_group1/in_tdata[2]
  upw_top_revb setup SS worst memory path: +208.3 ps, u_counters/u_ram.u_ram/rd_out[40] -> u_counters/ram_write_data[63]/D
  upw_top_revb hold FF worst: +4.5 ps, g_return[0].u_fifo/g_entry[3].stored[81]/QN -> g_return[0].u_fifo/g_entry[5].stored[104]/SI
  upw_top_revb hold FF worst memory path: +7.5 ps, u_counters/ram_write_data[30]/QN -> u_counters/u_ram.u_ram/wd_in[30]

The bench runs of the two new defects
-------------------------------------

Each was run with the bench built as the sign-off builds it (Verilator,
seed 1), on the RTL of commit ``3a4c79d`` and on that of ``f67afe8``:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of ``3a4c79d``
     - RTL of ``f67afe8``
   * - ``cut_follow`` (22 rounds)
     - fails: every round whose next descriptor came one or two cycles
       after the ``tlast`` beat raised ``DROP_MAP`` and lost its burst
       (``group 0 DROP_MAP after round 0 at 4104 reads 00000001, not
       00000000``)
     - passes: 18 beats held back, every queue read back by the cable-core
       reader, ``DROP_MAP`` rising only in the four rounds of another
       channel mapped onto the padded queue
   * - ``pressure`` at seed 5
     - fails: 0.9843 beats per cycle, longest gap 312 cycles
     - passes: 1.0000 in both revisions

The seed was found by running the pressure run alone at seeds 1 to 8 on
the RTL of ``3a4c79d`` (bench of that commit): 1.0000, 0.9959, 0.9933,
0.9966, 0.9843, 1.0000, 0.9969 and 1.0000. With the bench of ``d18d81f`` on
the RTL of ``f67afe8``, seeds 1 to 8 read 1.0000 and pass in both
revisions.

What was not run
----------------

``make handoff`` and a repeatability build were not run on this run's
databases.
