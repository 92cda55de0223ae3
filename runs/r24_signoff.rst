Run r24: the mended packetizer laid out and every level signed off
=================================================================

Run r24 builds every level of both revisions from synthesis on an empty
build folder, with the scheduler mend of design review row D6 (commit
``1463b95``) and the packetizer's frozen outline (``9f603ab``). It is the
first layout of the mended packetizer and the first sign-off of the
packetizer, the top and revision B on the mended RTL.

How it ran
----------

The run started at commit ``9980f26``, which routes the packetizer at 12
threads instead of 8, since its detailed route is the longest stage of the
layout (3 hours at 8 threads in run r21). Make targets were started by hand
in dependency order, not one ``make signoff``, to overlap the stages. The
group was built at 10 threads beside the packetizer (06:39 to 08:14 UTC on
1 January, detailed routing 87 minutes while the packetizer routed). The
packetizer took 06:40 to 08:41, with 93 minutes of detailed routing.

The placement stages of the packetizer came out as in run r23 at 8
threads: global route at -0.5 ps setup and +3.0 ps hold, 7,732 um2, no
overflow. Its detailed routing also repeated run r23's counts (16,928
violations after the first pass, 2,956 after the second) and ended clean
after its stubborn-tile passes. The group repeated run r22's layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route setup at SS
     - After detailed routing
     - After the ECO (flow's timing)
     - ECO
   * - ``upw_group``
     - +0.1 ps
     - as run r22
     - +4.3 ps setup, +2.1 ps hold
     - 8 Vt swaps
   * - ``upw_packetizer``
     - -0.5 ps
     - +8.6 ps setup, -0.7 ps hold at FF, 0 violations
     - +8.6 ps setup, +2.0 ps hold
     - 51 Vt swaps
   * - ``upw_top`` (first ECO)
     - +0.1 ps, no overflow
     - -78.7 ps setup, -5.1 ps hold at FF, 0 violations
     - +3.1 ps setup, +5.0 ps hold
     - 1,115 Vt swaps, 151 buffers upsized, 173 repeaters
   * - ``upw_top`` (second ECO, commit ``a373741``)
     - as above
     - as above
     - +12.5 ps setup, +5.0 ps hold
     - 1,562 Vt swaps, 153 buffers upsized, 173 repeaters

Setup into the western groups
-----------------------------

The first top missed setup at SS on the demodulator inputs of
``u_group1`` and ``u_group2``, which cross the top's middle channel from
the east edge. The sign-off run of that top failed one item and was
stopped during its DRC, once the cause was known::

  FAIL  slack        35 of 36 items passed, 1059 s
        fail setup/func/SS: -0.007154 ns (at least 0), demod2_tdata[7] to u_group2/in_tdata[7]; 3 of 11136 endpoints miss, by 0.01509 ns in all

The project's checks on that top passed but one. Flat timing failed on
twelve such paths::

  flat_timing: FAIL func-SS setup WNS -15.8 ps; func-SS 6 setup paths through u_group1 fail, worst -10.8 ps; func-SS 6 setup paths through u_group2 fail, worst -15.8 ps

The top's ECO had read +3.1 ps for its worst path. Three gaps add up on
these paths:

- Sign-off's extraction read the path at least 10 ps slower than the ECO's
  own timing did.
- The group's view holds its clock path to its port registers (about
  230 ps at SS) and its input path (about 75 ps, with two hold buffers)
  inside the setup check arc, at nominal delay. The top's 5% derate
  reaches the view's delay arcs but not its check arcs, so flat timing,
  which derates the group's own cells, read the worst path about 9 ps
  worse than sign-off.
- The top's balance trim left ``u_group1`` and ``u_group2`` about 18 ps
  earlier than the top's registers (``Trimmed balance: ... u_group1 427.2,
  u_group2 426.9, ... registers 445.5``), which shortens these paths in
  every analysis.

Run r22's top had 10.4 ps at the same path family in sign-off and passed
flat timing at +1.5 ps, so the gaps were there before and this layout left
less slack to cover them. Commit ``a373741`` makes the top's ECO repair
paths that start or end at a partition pin to the setup target plus 20 ps.
The ECO then sped up 642 cells in its first setup round, against 194
before. Only the top's ECO and final stages ran again. The group's, the
packetizer's and revision B's ECO stages also ran again on the changed
script and wrote byte-identical databases, so their later stages and
sign-off runs stand.

Sign-off
--------

Each level's sign-off ran as soon as its layout was done, at 4 jobs, from
the working tree, whose RTL, testbench and sign-off files are those of
``9980f26``. Revision B's runs ran inside revision B's tree
(``make revision-b-source``). The group's and the packetizer's runs of
revision B started on a tree made before ``a373741``. Making the tree again
for the changed ECO script removed it under the running group run, so that
run was stopped and run again from the start. The packetizer's run of
revision B had already finished on the same RTL and GDS and was kept. Its
status file was touched by hand, since make would otherwise have run it
again for the newer tree. The two top runs read the second top (commit
``a373741``)::

  SIGNOFF PASS upw_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS upw_packetizer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS upw_group_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS upw_packetizer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS upw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS upw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``upw_group``
     - ``upw_packetizer``
     - ``upw_top``
   * - Setup at SS
     - +5.3 ps (revision B +5.8 ps), ``in_tdata[17]`` to ``u_ingress/capture_data[17]/D``
     - +8.3 ps, ``mac_tready`` to ``u_output_slice.mac_tkeep[12]/D``
     - +12.6 ps, ``demod1_tdata[16]`` to ``u_group1/in_tdata[16]``
   * - Hold at FF
     - +2.1 ps (both revisions)
     - +2.0 ps
     - +4.8 ps
   * - Port registers at SS
     - 14.3 ps
     - 20.2 ps
     - 28.2 ps
   * - Clock-pin slew at TT
     - 35.9 ps
     - 27.1 ps
     - 26.3 ps
   * - IR drop
     - 0.91% (VSS)
     - 0.24% (VSS)
     - 1.28%
   * - Coverage, lines and branches
     - 99.6%, 99.6% (revision B 99.6%, 99.1%)
     - 99.1%, 97.0%
     - 99.2% and 98.3%
   * - Mutants
     - 27 of 30, control 20 of 20 (both revisions)
     - 27 of 30, control 15 of 20 (both revisions)
     - 27 of 30
   * - Contention workload, egress beats per cycle
     - 1.0000 (revision B 1.0000)
     - 1.0000 (revision B 1.0000)
     - 1.0000

Revision B's group moved no existing cell, added 17 and removed 1, as in
run r22. Its incremental route left 299 violations in the router's own
report, as in run r22, and sign-off's routing, DRC and LVS checks find
none.

The project's checks
--------------------

``make signoff-checks`` on revision A's second top and ``make
revision-b-checks`` on revision B's::

  scan_shift: PASS 9 chains, 41222 flops shifted
  reset_sim: PASS 28 control outputs known after reset (upw_group 11,upw_packetizer 8,upw_top 9)
  read_latency: PASS 7 cycles from the first payload segment's bank read to mac_tdata (all 3 reads at most 7), limit 11
  slvt_share: PASS SLVT group 7.7%, packetizer 5.5%, top 4.6%, design 6.5% of cells (limit 28%)
  floorplan_targets: PASS utilization group 52.8%, packetizer 54.1%
  flat_timing: PASS setup WNS 3.4 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps, crossing skew up to 99.3 ps, port registers within 21.3 ps of their mean (limit 30 ps)

  revision B:
  scan_shift: PASS 9 chains, 41237 flops shifted
  slvt_share: PASS SLVT group 7.8%, packetizer 5.5%, top 4.6%, design 6.6% of cells (limit 28%)
  floorplan_targets: FAIL upw_group: floorplan sized for 2158.5 um2 of cells, netlist has 2169.7 um2; utilization group 52.9%
  flat_timing: PASS setup WNS 3.7 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps

Revision B's reset simulation and read latency pass as on revision A.
Revision B's floorplan targets miss is the one listed in
``signoff/pending``.

``make handoff`` on run r24's databases read back every constraint file
of both modes at every level of both revisions with no unmatched object
and a clean ``check_setup``.

``make ci`` passed 10 of 10 steps on clean clones of ``9980f26`` and
``a373741``, in 30 and 31 minutes, beside the sign-off runs, with an empty
``HOME``.

What was not run
----------------

No repeatability build. No run was started from one ``make signoff``, and
the targets were started by hand as above.
