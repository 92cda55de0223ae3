Run r8: one make signoff from a clean checkout
==============================================

Run r8 is the first run in which one ``make -j3 signoff SIGNOFF_JOBS=7``
built every level from a clean clone of one commit, ``e3a1009``, and ran the
sign-off command on each level and the project's checks. It started at
16:58 and ended at 20:45 with an error: both partitions passed sign-off, and
the top stopped at the flow's gate after global routing, so the top was not
routed and neither its sign-off nor the project's checks ran. Thread counts are those of the Makefile: 6 for the
group and 8 for the packetizer and the top. The clone lies outside the
project's working folder, where the sign-off command finds no locked limits,
so its ``lock`` check is not applicable in this run.

What changed since run r7
-------------------------

All changes are at the top. The partitions' flow is that of run r7.

=========================================  ===========================================================
Change                                     Reason
=========================================  ===========================================================
Second port tap in the west spine          Run r7b: ``u_register_bus.core_ready`` and the reset
channel for the port registers west of     synchronizer's last stage, 130 um west of the port tap,
the clock port                             were clocked 62.0 ps after the port registers' mean
                                           against 53.3 ps
A buffer beside each partition's clock     Run r7, flat timing: hold -5.9 ps inside ``u_group2``,
pin                                        where the derates split 46 um of top wire between two
                                           of the group's registers
Slew margin of the global-route repair     Kept at 20% for the top after a trial at 40% overflowed
made a level setting                       (section Top trials)
=========================================  ===========================================================

Top trials
----------

The trials ran from run r7b's placed top (its ``6_place.odb``, the same as a
clean build's) on run r7's partition views, while run r8 was built, and were
stopped at the stage named.

=====  ===========================================  ============================================
Trial  Settings                                     Result
=====  ===========================================  ============================================
t8     both new taps, 40% slew margin               Global route: 317 repeaters in the first
                                                    repair, hold -19.0 ps in the first round,
                                                    then ``GRT-0116`` (congestion) in the
                                                    incremental route
tC     run r7b's tree, 40% slew margin              Global route completes, hold +3.0 ps
tA     both new taps, 20% slew margin               Global route completes: setup -13.6 ps with
                                                    the 62 ps margin at the partitions' pins,
                                                    hold +1.9 ps at FF. Sign-off of slack,
                                                    clocks and electrical after routing: port
                                                    skew passes, hold -0.2 ps at FF into
                                                    ``u_register_bus.core_ready``, slew 339.3 ps
                                                    at SS on ``place5401/A``
tE     tA's routed top with the ECO of commit       7 repeaters, 365 Vt swaps, router clean;
       ``77a8096``                                  sign-off passes slack (+25.2 ps setup,
                                                    +3.1 ps hold), clocks, electrical and routing
=====  ===========================================  ============================================

Trial tA ran its global route at 7 threads, so run r8's top, at 8, is not
the same layout. The repeater input ``place5401/A`` missed in run r7b and in
trial tA alike. Its driver stands at the east edge beside ``demod2_tdata[5]``
and drives 119 um of wire, which gained 40% of capacitance from global to
detailed routing (24 to 34 fF). A Vt swap of the driver cannot clear a slew
that the wire sets, so the ECO of commit ``77a8096`` puts a buffer half way
along every such wire (section ECO repeaters).

Group
-----

The group took 113 minutes from synthesis to its views, 99 of which were
detailed routing beside the packetizer's build::

  iteration      0      1    2   3  4  5  6
  violations  7,067  1,304  926  51  7  7  0

Its clock-tree stage did not repeat run r7's with the same inputs: the
detailed placer's last line read 135,949.1 um of wire length against
135,949.4 um, and from there the layouts differ. Builds at a fixed thread
count therefore repeat nearly, not exactly. The ECO ended at +4.3 ps of setup
at SS and +2.0 ps of hold at FF in the flow's figures, and sign-off passed::

  SIGNOFF PASS upw_group: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Packetizer
----------

The packetizer's stages to global route repeated run r7's byte for byte, and
its detailed routing took 161 minutes, beside the group's build and its
sign-off::

  iteration       0      1      2    3   4  5  6  7
  violations  17,377  3,007  2,443  148  32  3  1  0

Sign-off passed::

  SIGNOFF PASS upw_packetizer: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

The top started at 20:21 on the new views. Both port taps were used (288
registers east, 2 west), and the balance ended in 14 passes with the register
tap setting the target at 617.3 ps, 10 ps later than in trial tA. Global
route had no overflow on any layer and used 4.3% of M7. Its repair and hold
rounds ended with hold at +3.0 ps at FF, but setup stayed at -56.6 ps at SS on
``demod1_tdata[14]`` into ``u_group1``, below the flow's floor of -25 ps::

  Error: global_route.tcl, 104 Global-route slack is -56.6 ps setup and 3.0 ps hold, below -25 ps

That figure includes the flow's extra 30 ps of setup uncertainty at the
partitions' clock pins, so the sign-off constraints would read about -26.6 ps
there. In run r7 and trial tA, sign-off's setup was only 5 to 9 ps better
than global route's without that margin, so this top would most likely have
missed setup at sign-off too. The path's launch reference, a return FIFO register chosen by
the budgets as the one nearest the port registers' mean, was clocked at
634.3 ps, 48 ps later than in run r7b, while ``u_group1``'s pin was clocked
at 300 ps. The new views moved the balance, and the demodulator route from
the east edge to ``u_group1`` (379 ps from port to pin) did not follow. Make
deleted the global-route database as the recipe failed, stopped, and ended
with exit status 2.

=============================  ====================  ====================  ====================
Figure                         Group r7 / r8         Packetizer r7 / r8    Top r7 / r8
=============================  ====================  ====================  ====================
Sign-off                       PASS / PASS           PASS / PASS           FAIL / not reached
Setup, worst at SS             +7.3 / +4.3 ps        +4.4 / +4.4 ps        +11.7 ps / -56.6 ps
                                                                           at global route, with
                                                                           the flow's margin
Hold, worst at FF              +2.1 / +2.0 ps        +2.0 / +2.0 ps        +1.8 ps / +3.0 ps at
                                                                           global route
Port skew at SS                25.1 / 24.8 ps        12.3 / 12.3 ps        45.2 ps / not reached
Clock-pin slew at TT           22.7 / 26.0 ps        25.2 / 25.2 ps        82.3 ps / not reached
Router violations              0 / 0                 0 / 0                 0 / not routed
Static IR drop                 0.44% / 0.44%         0.22% / 0.22%         1.26% / not reached
Coverage, lines/branches       99.6 / 99.5%          99.1 / 96.9%          99.1 / 98.1% (r7)
Mutants                        27 of 30              27 of 30              27 of 30 (r7)
=============================  ====================  ====================  ====================

Run r8b: run r8's top past the gate, with the new ECO
------------------------------------------------------

To see what the gate held back, a clone of commit ``df5842a`` took run r8's
builds of both partitions and of the top up to its clock tree, and the top's
stages from global route on were run by hand with the commands that make
uses. Global route repeated run r8's figures exactly (-56.6 ps, +3.0 ps) and
wrote its database before the gate stopped it. Detailed routing then ended
with 8 violations at its tenth iteration::

  iteration      0    1    2   3  4  5  6  7
  violations  6,544  811  373  20  8  8  8  8

The ECO of commit ``77a8096`` measured the budgets' reference register
15.8 ps from the mean at SS, made 621 Vt swaps, inserted 7 repeaters (two on
demodulator routes into ``in_tdata[33]`` of ``u_group3`` and ``u_group0``, four on the tie net of
the groups' ``cfg_addr``, one on a channel repeater) and routed them with the
8 violations left. Under the sign-off constraints it ended at +16.0 ps of
setup at SS and +5.0 ps of hold at FF. The sign-off command ran on four
checks only (``--only slack,clocks,electrical,routing``), for time::

  PASS  slack        36 of 36 items passed
  FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row upw_top:electrical: remove the row
  FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row upw_top:clocks: remove the row
  FAIL  routing      4 of 6 items passed
          fail shorts: 4 shorts: VDD to enq_queue[18] on V6 at 291.280 160.016 um, VSS to enq_queue[18] on V6 at 291.280 170.320 um, VDD to cmd_queue[19] on V6 at 291.280 170.832 um, VSS to cmd_queue[19] on V6 at 291.280 175.632 um
  figures: setup_slack_ns=0.029017 hold_slack_ns=0.002677

So with run r8's partitions the top meets setup (+29.0 ps) and hold
(+2.7 ps) at sign-off, and clocks and electrical pass, while the flow's gate
had judged its global route 56.6 ps short. The gate counts the flow's extra
30 ps at the partitions' clock pins, and the ECO's setup rounds gained the
rest. The routing check fails on two nets that leave the packetizer's east
face (``enq_queue[18]``, ``cmd_queue[19]``), whose M6 to M7 vias at
x = 291.28 um touch the packetizer's M6 straps. Run r6 had a short of the
same kind on ``rsp_words[32]``, which wider pin spacing on that face cleared
in run r7.

.. image:: pictures/r8b_upw_top_final.png

Flat timing of trial tE
-----------------------

``flow/checks/flat_timing.sh`` ran by hand on trial tE's top with run r7's
partitions, to see what the new taps do to the whole hierarchy::

  flat_timing: func SS setup WNS -33.5 ps TNS -265.0 ps, hold WNS 9.8 ps TNS 0.0 ps
  flat_timing: func FF setup WNS 173.9 ps TNS 0.0 ps, hold WNS -1.4 ps TNS -2.0 ps
  flat_timing: func SS 6121 port registers, mean arrival 535.8 ps, farthest 131.9 ps from it

The hold miss inside ``u_group2`` of run r7 (-5.9 ps) is gone, and the worst
hold is now -1.4 ps from a return FIFO's credit register to
``u_group3/u_engine/credit_seen``, whose clocks are 130 ps apart. Setup into
``u_group2`` is worse (-33.5 ps against -25.3 ps). In both paths the
partition's own tree is derated without common-path credit against the
top's, which the views leave out, and the top's registers spread 404 to
583 ps. The flow's margin at the partitions' clock pins does not cover this.

What went unchecked
-------------------

- The top was neither routed nor signed off in run r8, and ``make checks``
  did not run, because make stopped at the top's global-route gate.
- The ``lock`` check is not applicable in the clone.
- The ECO of commit ``77a8096`` ran on trial tE and in run r8b, by hand,
  not in a ``make`` build. Run r8b's sign-off ran four checks, not the whole
  command, and ``make checks`` did not run on it.
- ``runs/signoff.csv`` holds run r8's records of the group and the
  packetizer and run r7's record of the top.
