Run r23: the scheduler mend, laid out again
===========================================

Run r23 lays out the packetizer and the top again after the scheduler mend
of design review row D6 (commit ``1463b95``). The group's files did not
change, so it is rebuilt from the same inputs as in run r22 on a new build
folder. The group's sign-off passes on the mended RTL. The packetizer's
detailed routing was stopped in its third pass, before it finished, so the
top, revision B and the other sign-off runs were not reached.

The mend
--------

The scheduler keeps the three earliest eligible queues of each group from
one sweep and offers them when the sweep ends. A queue sent after its
visit stays in that list, marked. Before the mend the offer pointer stepped
past one marked entry a cycle, and in that cycle the group offered nothing,
so another group's later queue could win the pick and be sent first. Now
the pointer moves to the first unmarked entry as the offers are latched
and whenever an entry is marked, and queues sent after the offers are
latched are marked too. The pick slot and ``pick_done``, which moved the
pointer on a taken pick, are gone.

The testbench run ``deadline_order`` (commit ``4669fdd``) holds four
one-word queues due behind a 176-word packet and a stalled egress, and
releases egress at each of the 40 cycles of a sweep. Its results, from the
runs of ``tb/arbiter_rules.sh`` and the bench builds named:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result of ``deadline_order``
   * - Before the mend (``edc82f2``)
     - BENCH FAIL at phase 7 only, egress resumed 2,311 cycles after the
       first one-word burst: packets left as g0 q15, g1 q9, g2 q27, g1 q29
   * - After the mend (``1463b95``), revisions A and B
     - BENCH PASS, 40 phases, 130,746 cycles, 12 to 15 s

Side effect on a rules case
---------------------------

The rules case ``read_interlock`` (channel 3 sends descriptor-only bursts
every 37 cycles under contention for 6,000 cycles) reached the read
interlock's hold once before the mend, because one take of a queue was
decided just after its newest word went into the skid buffer. With the
mend the takes come at other cycles, and the case no longer reaches the
hold on either revision::

  FAIL upw_tb.dut.u_group0.u_arbiter.rules: run read_interlock never reached interlock_holds

Periods of 8 to 70 cycles at that length reached it nowhere on the mended
RTL. Before the mend, periods 36, 37 and 42 reached it. At 30,000 cycles a
period of 42 reaches it once on both revisions, so that case was added as
``read_interlock_long`` and is required to reach the hold.
``read_interlock`` stays in ``tb/arbiter_rules.sh`` as a listed miss.

``tb/arbiter_rules.sh`` of ``1463b95``, run on the RTL before the mend
(revision A), fails on both new entries, as it must::

  arbiter_rules: test=deadline_order failed: [27.798 us] FAIL phase 7, mac_tready high 2311 cycles after the first one-word burst: packets left as g0 q15, g1 q9, g2 q27, g1 q29, not g0 q15, g1 q9, g1 q29, g2 q27
  arbiter_rules: test=read_interlock,arbiter_rules is a listed miss but did not fail
  arbiter_rules: FAIL 2 of 16 runs

Function checks
---------------

``make ci`` at ``9f603ab`` and at ``149c284`` on clean clones, with
``HOME`` unset, passed 10 of 10 steps in 49 and 39 minutes, on a machine
that also ran this run's detailed routing. At ``149c284``,
``tb/arbiter_rules.sh`` ran 17 runs on each revision, ``offer_once``
included. The sign-off command's function checks gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants
     - Control mutants
   * - ``upw_group``
     - 99.6%
     - 99.6%
     - 27 of 30
     - 20 of 20
   * - ``upw_packetizer``
     - 99.1%
     - 97.0%
     - 27 of 30
     - 15 of 20
   * - ``upw_top``
     - 99.2%
     - 98.3%
     - 27 of 30
     - 19 of 20

The packetizer's draw changed with its RTL. Its survivors are the timer's
gathering of the expired flags stuck at 0, the queue table's ``issue_hit``
group compare stuck at 0, and the new scheduler's skip of a marked offer
disabled for group 0's third offer (``latched_next[74]`` stuck at 0). The
last one survives ``deadline_order`` too (run with the command's mutant
bench of that CI run) and ``deadline_wrap``. ``deadline_wrap`` catches the
first one, as it did in the draw before the mend (152 of 160 queues on
time).

The run ``offer_once`` (commit ``149c284``) was written for that survivor.
Three due one-word queues of group 0 fill its offers of one sweep, and a
16-word burst at ``HOLD_TIME`` 200 then enters the third of them, at 24
offsets after egress resumes and at four places in the sweep. On a copy of
the RTL in which the skip is disabled for group 0's third offer, made by
hand in the same way as the mutant, it fails in 35 of its 56 checked
phases::

  FAIL phase 10, egress at +0, burst 36 cycles later: g0 q32 sent packets of 1 at 63 8 at 66 8 at 72 cycles after the burst, which met an empty queue and is due after 200 ticks

The sign-off command's own mutant bench of the CI run at ``149c284``, whose
draw holds that fault as number 24, fails ``offer_once`` in the same way
with ``+signoff_mutant=24`` and passes it without the mutant. On the
committed RTL it passes (194,133 cycles, about 17 s). The reference
model's own deadline check does not see this case, because it takes a
queue's new first word only after the previous packet has left egress.

Layout
------

The packetizer's synthesized cells grew from 5,895.4 um2 (run r1) to
5,933.5 um2 (44,489 cells, 9,358 flops). The flow's outline rule then added
a row and gave 122.688 x 100.710 um, 12,356 um2, beyond the sign-off
outline goal of 12,335 um2. That first floorplan was stopped at global
placement. Commit ``9f603ab`` keeps the outline of the signed-off layout,
122.688 x 100.440 um, at 54.14% utilization against the 54% +-1% target.

The run was started from the working checkout, whose RTL and flow files
were those of commits ``1463b95`` and ``9f603ab``, at the Makefile's thread
counts (group 10, packetizer 8, top 8). The group reproduced run r22's
figures at global route (setup +0.1 ps, 8,797 um2), as expected of the same
inputs at the same thread count.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route setup at SS
     - Global route hold at FF
     - Overflow
     - Area at global route
     - Reached
   * - ``upw_group``
     - +0.1 ps (run r22: +0.1 ps)
     - +3.0 ps
     - 0
     - 8,797 um2
     - views, then SIGNOFF PASS (below); after the ECO +4.3 ps setup and +2.1 ps hold in the flow's timing, as in run r22
   * - ``upw_packetizer``
     - -0.5 ps (run r21: +3.7 ps after routing and the ECO)
     - +3.0 ps
     - 0
     - 7,732 um2 (run r21: 7,644)
     - detailed routing, stopped at landing in its third pass (16,928 violations after the first pass, 2,956 after the second)
   * - ``upw_top``
     - not reached
     - not reached
     - not reached
     - not reached
     - waits for the packetizer's views

The early sign-off of the packetizer's placed database
(``signoff run signoff/upw_packetizer.toml --early
build/upw_packetizer/6_place.odb``) passes its 5 checks: lock, placement
(taps), exceptions, constrained endpoints (38,738 timed) and the SDC.

The packetizer's worst setup path at global route ends at a deadline
register's clock gate in the queue table
(``u_queue_table/g_group[0].g_queue[38].u_deadline_gate.u_icg/ENA``), the
path family that ended at the same gate in run r21, not in the scheduler.

The group's sign-off
--------------------

``make signoff-upw_group`` on the rebuilt group, whose bench runs the
whole design with the mended packetizer. The run started on the files of
``9f603ab``. While it ran, the working testbench gained ``offer_once``
(commit ``149c284``), a run that the sign-off bench does not start, so
its later checks compiled that testbench, and its report records
``149c284``'s. The RTL did not change during the run::

  SIGNOFF PASS upw_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r22
     - Run r23
   * - Setup at SS
     - +5.3 ps
     - +5.3 ps, ``in_tdata[17]`` to ``u_ingress/capture_data[17]/D``
   * - Hold
     - +2.1 ps
     - +2.1 ps
   * - Port registers at SS
     - 14.3 ps
     - 14.3 ps of 53.3 ps
   * - Clock-pin slew at TT
     - 35.9 ps
     - 35.9 ps
   * - IR drop
     - 0.91% (VSS)
     - 0.91% (VSS)
   * - Contention workload, egress beats per cycle
     - 0.9925
     - 1.0000
   * - Contention workload, ``in_tready`` low fraction
     - 0.16
     - 0.1338
   * - Coverage, lines and branches
     - 99.6%, 99.6%
     - 99.6%, 99.6%
   * - Mutants
     - 27 of 30
     - 27 of 30, control 20 of 20

The layout figures repeat run r22's, since the group's layout has the same
inputs. The contention workload's figures changed with the scheduler
mend, the only change in the design that the bench runs. The cause of the
rise in egress was not traced.

What was not run
----------------

No sign-off run of the packetizer or the top of either revision, nor of
revision B's group, no project checks, no revision B layout, no top layout
and no hand-off. The packetizer's detailed routing was stopped at
landing, in its third pass.
