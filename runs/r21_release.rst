Run r21: the group mends laid out, revision A signed off, revision B's pressure run misses 0.99
===============================================================================================

Run r21 lays out the group with the mends of design review rows D1 to D3
and signs off every level of both revisions again. The RTL changes are in
``upw_group_ingress``, ``upw_free_list`` and ``upw_group`` (commits
``840ec74``, ``2946c4e``, ``0dcdc8d`` and ``dd47d55``). The group keeps the
outline of the RTL freeze (``frozen_outline``, commit ``98527ea``), so the
top's floorplan and the packetizer's inputs do not change.

How it ran
----------

The run is a clone of commit ``96425d3`` with ``make`` targets started by
hand in dependency order, not one ``make signoff``, to overlap the stages
in the time left. Its ``build/`` held copies (``cp -a``) of these layouts:

- The packetizer, built from synthesis to views in a clone of ``98527ea``
  (29 to 30 December, 21:17 to 00:46 UTC, detailed routing 3 hours). No
  packetizer file changed after that commit. Make synthesized it again for
  the changed bench list and got a byte-identical netlist, so it redid no
  later stage.
- The group, built from synthesis to views at commit ``dd47d55`` (02:55 to
  04:38 UTC, detailed routing 90 minutes). The later commits change the
  testbench, its run list, documents and a report script. Make synthesized
  the group again for the changed run list, with a byte-identical netlist.

The top was built from synthesis (04:39 to 05:22), then revision B's group
on revision A's routed group (04:47 to 05:57) and revision B's top final
stage (05:59). Sign-off ran on the group and the packetizer from 04:43, on
revision B's group and packetizer from 05:59, and on revision A's top from
05:59. The project's checks ran on revision A from 05:24.

The first sign-off attempt of both partitions, at commit ``afc1a7c``, was
stopped at 04:43. Its bench took 17 minutes to compile, because every run
of the testbench was inlined into one 18 MB coroutine. Commit ``85f7573``
starts each run in a process of its own, and the bench now compiles in
under two minutes with every outcome unchanged.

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
     - +12.0 ps
     - +2.0 ps
     - 27.5 ps of 53.3 ps
     - 26.8 ps
     - 0.67% of 1% (VSS)
   * - ``upw_packetizer``
     - SIGNOFF PASS, 27 passed
     - +3.7 ps
     - +0.5 ps
     - 13.9 ps
     - 28.8 ps
     - 0.20%
   * - ``upw_top``
     - SIGNOFF PASS, 28 passed
     - +2.6 ps
     - +4.7 ps
     - 27.9 ps
     - 29.1 ps
     - 1.28% of 2% (VDD and VSS)
   * - ``upw_group`` revision B
     - SIGNOFF FAIL, 22 passed
     - +10.0 ps
     - +2.1 ps
     - 27.6 ps
     - 26.8 ps
     - not judged (see below)

Revision B's packetizer was signed off again inside revision B's tree, on
revision A's layout, because its bench runs the whole design. It fails on
the same bench run, with 21 checks passed. Revision B's top, revision A's
routed top with its final stage run again, fails with 20 passed. Its slack,
clock, routing, DRC and LVS checks pass, with setup +2.8 ps at SS, and hold
+4.7 ps at FF, port registers 27.9 ps and clock-pin slew 29.1 ps as in
revision A. Its bench, coverage, mutants,
gate-level simulation, power and IR drop fail on the pressure run,
``levels`` fails because revision B's group and packetizer runs failed, and
``goals`` finds no ``bench_egress_beats_per_cycle``, because the failing
run's figures are not taken::

  SIGNOFF FAIL upw_packetizer (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL upw_top (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, power, ir, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The tool's last lines::

  SIGNOFF PASS upw_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS upw_packetizer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS upw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF FAIL upw_group_revb (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone, because the locked limits lie
outside the repository.

Revision B's pressure run
-------------------------

Revision B's group fails on one bench run. The saturated workload and its
pressure run are chained in one simulation (``+test=workload,pressure``),
and in revision B the pressure part reads::

  [70.896 us] pressure: 19790 of 20000 cycles carried a beat, 0.9895 beats per cycle, longest gap 146 cycles
  [70.896 us] FAIL egress carried 0.9895 beats per cycle under saturated load of 4,000-byte bursts, below 0.99

Bench, coverage, mutants, gate-level simulation, power and IR drop all need
that run to pass, so they fail or stop with it. Every layout, timing and
``frozen`` check passes. Revision A reads 0.9954 in the same chain. Run
alone, the pressure run reads 1.0000 in revision B at seed 1 and 0.9933 at
seed 3, and ``workload,pressure`` at seed 2 reads 1.0000. The lost cycles
are gaps of 131 to 146 cycles between packets. Their cause was not
analysed in this run. The rule of D2 keeps ``free_low`` only until the
dropped burst's segments are free, which leaves the memory pressure rule
with little margin, and it is the first place to look. The run stays in
the bench and is a listed miss of the arbiter rules check.

Revision B's layout
-------------------

Revision B's group was laid into this run's revision A group. Its compare
report::

  clock tree cells                 1176     1176  unchanged
  cells removed                       1
  cells added                        20
  cells kept, master swapped         13
  cells kept, moved                   0  limit 300

Detailed routing of revision B now ends with no violation (run r20: 497 in
the router's report). Revision B's timing ECO made 14 Vt swaps.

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
     - -3.6 ps
     - -16.6 ps, hold +0.3 ps at FF
     - +12.0 ps, hold +2.1 ps at FF
     - 37 Vt swaps
     - 0
   * - ``upw_packetizer``
     - -0.3 ps
     - +3.7 ps, hold -0.9 ps at FF
     - +3.7 ps, hold +0.5 ps at FF
     - 68 Vt swaps
     - 0
   * - ``upw_top``
     - +2.2 ps
     - -8.3 ps
     - +3.3 ps, hold +5.0 ps at FF
     - 1,051 Vt swaps, 111 buffers upsized, 137 repeaters
     - 0

The group's frozen outline gives 52.1% utilization at the floorplan
(limit 52% +-1%). The top's global route has no overflow on any layer, with
342,156 um of wire and 3.68% of M7.

The project's checks
--------------------

On revision A every check passes but flat timing::

  scan_shift: PASS 9 chains, 40511 flops shifted (lengths upw_group 3324; upw_packetizer 9360; upw_top 5083,88,3324,3324,3324,3324,9360) in 1002 s
  reset_sim: PASS 28 control outputs known after reset (upw_group 11,upw_packetizer 8,upw_top 9), core reset 8 cycles at the top and 6 at a partition, APB reset 4 cycles, in 116 s
  read_latency: PASS 7 cycles from the first payload segment's bank read to mac_tdata (all 3 reads at most 7), limit 11, in 26 s
  slvt_share: PASS SLVT group 8.3%, packetizer 6.1%, top 2.5%, design 6.7% of cells (limit 28%)
  floorplan_targets: PASS utilization group 52.1%, packetizer 53.9%; channels group1-packetizer 11.928, group2-group1 12.000, group3-group0 12.000, packetizer-group0 11.904 um; die 460.080 x 230.040 um
  flat_timing: FAIL func-SS setup WNS -6.9 ps; func-SS 1 setup paths through u_group1 fail, worst -0.5 ps; func-SS 2 setup paths through u_group2 fail, worst -6.9 ps; 3 problems (setup WNS -6.9 ps TNS -8.1 ps, hold WNS 1.3 ps TNS 0.0 ps, crossing skew up to 106.4 ps, port registers within 24.6 ps of their mean (limit 30 ps), design mean up to 5.2 ps from the top's reference)

Flat timing misses on the same ingress paths as in run r20 (-7.4 ps then).

On revision B scan shift, reset simulation, read latency and SLVT share
pass, and floorplan targets and flat timing fail::

  scan_shift: PASS 9 chains, 40526 flops shifted (lengths upw_group 3327; upw_packetizer 9360; upw_top 5083,88,3327,3327,3327,3327,9360) in 960 s
  reset_sim: PASS 28 control outputs known after reset (upw_group 11,upw_packetizer 8,upw_top 9), core reset 8 cycles at the top and 6 at a partition, APB reset 4 cycles, in 118 s
  read_latency: PASS 7 cycles from the first payload segment's bank read to mac_tdata (all 3 reads at most 7), limit 11, in 25 s
  slvt_share: PASS SLVT group 8.4%, packetizer 6.1%, top 2.5%, design 6.7% of cells (limit 28%)
  floorplan_targets: FAIL upw_group: floorplan sized for 2053.5 um2 of cells, netlist has 2064.6 um2; utilization group 52.2%, packetizer 53.9%; channels group1-packetizer 11.928, group2-group1 12.000, group3-group0 12.000, packetizer-group0 11.904 um; die 460.080 x 230.040 um
  flat_timing: FAIL func-SS setup WNS -6.8 ps; func-SS 1 setup paths through u_group1 fail, worst -0.3 ps; func-SS 2 setup paths through u_group2 fail, worst -6.8 ps; 3 problems (setup WNS -6.8 ps TNS -7.8 ps, hold WNS 1.3 ps TNS 0.0 ps, crossing skew up to 106.5 ps, port registers within 24.4 ps of their mean (limit 30 ps), design mean up to 5.3 ps from the top's reference)

Revision B's group netlist has 0.54% more cell area than revision A's
floorplan was sized for, beyond the check's 0.5%, while its utilization of
52.2% stays inside the target. Flat timing misses on the same three paths
as in revision A.

Memory paths
------------

``make memory-paths`` reads each sign-off run's endpoint table (the worst
path of each endpoint only) and names the worst path and the worst memory
path of each level::

  upw_group setup SS worst: +12.0 ps, u_ingress/lookup_select[35]/QN -> u_writer/g_queue[30].u_head_gate.u_icg/ENA
  upw_group setup SS worst memory path: +30.7 ps, u_engine/read_pair[1]/QN -> g_bank[3].u_bank.u_ram/wd_in[50]
  upw_group hold FF worst: +2.0 ps, u_free_list.link_pending_address[6]/QN -> u_writer/g_queue[5].head[5]/SI
  upw_group hold FF worst memory path: +21.8 ps, u_skid.g_slot[3].data[33]/QN -> g_bank[1].u_bank.u_ram/wd_in[33]
  upw_packetizer setup SS worst: +3.7 ps, u_input.rsp_queue[5]/QN -> u_queue_table/g_group[0].g_queue[29].u_deadline_gate.u_icg/ENA
  upw_packetizer setup SS worst memory path: +263.3 ps, u_header_queue.read_pointer[2]/QN -> u_header_builder.u_session_ram.u_ram/addr_in[1]
  upw_packetizer hold FF worst: +0.5 ps, u_input.enq_queue[4]/QN -> u_header_queue.g_entry[14].entry[2]/SI
  upw_packetizer hold FF worst memory path: +7.0 ps, u_header_builder.flow[0]/QN -> u_header_builder.u_session_ram.u_ram/addr_in[0]
  upw_top setup SS worst: +2.6 ps, demod2_tdata[52] -> u_group2/in_tdata[52]
  upw_top setup SS worst memory path: +196.7 ps, u_counters/u_ram.u_ram/rd_out[41] -> u_counters/ram_write_data[63]/D
  upw_top hold FF worst: +4.7 ps, g_return[0].u_fifo/g_entry[0].stored[55]/QN -> g_return[0].u_fifo/g_entry[3].stored[55]/SI
  upw_top hold FF worst memory path: +6.9 ps, u_counters/ram_write_data[38]/QN -> u_counters/u_ram.u_ram/wd_in[38]
  upw_group_revb setup SS worst: +10.0 ps, u_ingress/lookup_select[35]/QN -> u_writer/g_queue[30].u_head_gate.u_icg/ENA
  upw_group_revb setup SS worst memory path: +14.3 ps, u_engine/read_segment[0]/QN -> g_bank[3].u_bank.u_ram/wd_in[20]
  upw_group_revb hold FF worst: +2.1 ps, u_ingress/g_channel[6].words[4]/QN -> u_ingress/g_channel[13].words[4]/SI
  upw_group_revb hold FF worst memory path: +21.7 ps, u_skid.g_slot[3].data[33]/QN -> g_bank[1].u_bank.u_ram/wd_in[33]
  upw_packetizer_revb setup SS worst: +3.7 ps, u_input.rsp_queue[5]/QN -> u_queue_table/g_group[0].g_queue[29].u_deadline_gate.u_icg/ENA
  upw_packetizer_revb setup SS worst memory path: +263.3 ps, u_header_queue.read_pointer[2]/QN -> u_header_builder.u_session_ram.u_ram/addr_in[1]
  upw_packetizer_revb hold FF worst: +0.5 ps, u_input.enq_queue[4]/QN -> u_header_queue.g_entry[14].entry[2]/SI
  upw_packetizer_revb hold FF worst memory path: +7.0 ps, u_header_builder.flow[0]/QN -> u_header_builder.u_session_ram.u_ram/addr_in[0]
  upw_top_revb setup SS worst: +2.8 ps, demod2_tdata[52] -> u_group2/in_tdata[52]
  upw_top_revb setup SS worst memory path: +196.7 ps, u_counters/u_ram.u_ram/rd_out[41] -> u_counters/ram_write_data[63]/D
  upw_top_revb hold FF worst: +4.7 ps, g_return[0].u_fifo/g_entry[0].stored[55]/QN -> g_return[0].u_fifo/g_entry[3].stored[55]/SI
  upw_top_revb hold FF worst memory path: +6.9 ps, u_counters/ram_write_data[38]/QN -> u_counters/u_ram.u_ram/wd_in[38]

The bench runs of the three defects
-----------------------------------

Each run was built as the sign-off builds the bench (Verilator, seed 1) on
the design before its mend and after it:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After it
   * - ``free_list_refill``
     - ``prefetch_never_empty`` fails in group 1 at 16.8 us, on the RTL of
       ``98527ea`` and on the current RTL without the admission rule of D1
     - passes
   * - ``early_tlast``
     - the cable-core reader loses its place in queue 14 (RTL of
       ``98527ea``)
     - passes, 16 bursts read back, 3 of them cut and padded with 65 zero
       words
   * - ``pressure``
     - 0.9236 beats per cycle and 45,571 words never sent, on the current
       RTL without the pressure rule of D2
     - 1.0000 alone, 0.9954 chained after ``workload`` (revision A)

Mutants
-------

Both partitions catch 27 of 30 mutants, above the limit. The survivors
have no test that catches them yet:

- group: ``upw_read_interlock.sv:20`` (``read_pair[0]`` inverted in the
  interlock compare), ``upw_segment_writer.sv:252`` (``taken_any`` stuck at
  1) and ``upw_group_ingress.sv:365`` (bit 6 of ``pressure_need`` stuck at
  1, which keeps ``free_low`` until 64 segments are free). The last is in
  the code of D2, and no bench run tells a longer hold of ``free_low`` apart.
- packetizer: ``upw_pkt_timer.sv:83``, ``upw_pkt_queue_table.sv:50`` and
  ``upw_pkt_queue_table.sv:121``.

What was not run
----------------

No level of revision B has coverage, mutant, power or IR drop figures,
because those checks stop when the pressure run fails. ``make handoff`` was
not run on this run's databases, and no second build checked
repeatability.
