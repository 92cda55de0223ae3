Run r7: partitions and top rebuilt for the open sign-off items of run r6
========================================================================

Run r7 builds every level again with the fixes that run r6's sign-off called
for. The partitions were built from a clean clone of commit ``db3f865`` by
``make -j2 upw_group-views upw_packetizer-views``. Five trials of the new top
flow ran beside them on run r6's partition views (section Top trials). The
clone was then moved to commit ``b47486a``, which changes only top-level files
and documents, and ``make -j3 signoff SIGNOFF_JOBS=6`` built the top. Make
found every partition stage up to date by the content of its inputs and
built none of them again. That invocation was stopped during the top's
sign-off (section Sign-off), and ``make -j3 signoff SIGNOFF_JOBS=7`` at
commit ``16a9dc1``, which changes only ``signoff/pending``, ran the sign-off
command on every level and the project's checks. So the whole result comes
from make, but in three invocations and from three commits, not from one
``make signoff`` of one clean checkout.

Thread counts are those of the Makefile: 6 for the group and 8 for the
packetizer and the top. The clone lies outside the project's working folder,
where the sign-off command finds no locked limits, so its ``lock`` check is
not applicable in this run.

What changed since run r6
-------------------------

==========================================  ==========================================================
Change                                      Reason in run r6
==========================================  ==========================================================
Tie nets over the fanout limit get one      The packetizer's TIELO drove 55 loads, 334.2 ps of slew
tie cell per load after placement           at FF against 320 ps (``flow/scripts/place.tcl``)
Packetizer pins towards the groups three    The top shorted ``rsp_words[32]`` to the packetizer's M6
tracks apart over 54 um                     straps at its east face
Global-route repair without buffer          Setup repair removed two of three repeaters on a 260 um
removal, slew repaired with a 20 ps         ``demod1_`` route, and repeater slew ended 20 ps over
margin and again in each hold round         300 ps after detailed routing
Top's M5 and M6 straps 1.08 um short of     Six spacing violations at the groups' pin faces
the partitions' east and west faces
Port tap found by timing, core chain ends   Port skew 95.1 ps at SS: the reset synchronizer and the
on a port register                          chain's last register sat on the register tap
ECO repairs port paths by the reference     Hold -7.5 ps at FF on ``ds_in_data[43]``, unseen by the
register's distance from each corner's      ECO, which timed both corners in one session
mean; it also speeds up slew misses
30 ps setup and 10 ps hold margin at the    Flat timing: -31.2 ps setup into ``u_group1``, -5.8 ps
partitions' clock pins in the top's flow    hold into the packetizer
Top tree without non-default rules          GRT-0183 in a trial (section Top trials)
Each level's grid script an input of that   A change to the top's grid rebuilt both partitions
level alone
==========================================  ==========================================================

Group
-----

The group took 89 minutes from synthesis to its views, 78 of which were
detailed routing beside the packetizer's build::

  iteration      0      1    2   3  4  5  6
  violations  6,732  1,296  946  27  2  2  0

Its TIELO net reached 40 loads at placement, so it was split too. Global
route ended at -11.2 ps of setup at SS and +2.2 ps of hold at FF. The ECO
measured the budgets' reference register 6.5 ps from the mean at SS and made
148 Vt swaps, ending at +7.3 ps of setup at SS and +2.2 ps of hold at FF in
the flow's figures.

Packetizer
----------

The packetizer took 2 hours 49 minutes from synthesis to its views, 139 of
which were detailed routing beside the group's build and the top trials::

  iteration       0      1      2    3   4  5  6  7
  violations  17,377  3,007  2,443  148  32  3  1  0

Placement gave each of the 55 loads of its TIELO net a tie cell of its own.
Global route ended at -13.3 ps of setup at SS, and its hold rounds took hold
from -1.4 to +3.0 ps at FF. The ECO made 88 Vt swaps and ended at +4.4 ps of
setup and +2.0 ps of hold in the flow's figures.

Top trials
----------

The new top flow ran five times from its floorplan (the last from its tree)
to global route on run r6's partition views, at 2 threads, while the
partitions were built. None of these trials was routed in detail.

======  ==================================================  =====================================
Trial   Settings                                            Global route
======  ==================================================  =====================================
1       40 ps setup margin at the partitions' clock pins    -24.1 ps setup (``demod2_`` into
                                                            ``u_group2``), hold +3.0 ps, 6 slew
                                                            misses on the tie net of
                                                            ``cfg_addr[1:0]``
2       as 1, tie cell per load at the top, repair aims     hold repair stuck: -257.7 ps after
        20 ps past zero                                     the first hold round
3       as 2, 30 ps margin, repair aims at zero             hold repair stuck: -226.7 ps at
                                                            ``u_group0/cmd_valid``
4       as 3 without the top's tie split                    stopped with GRT-0183 on
                                                            ``clknet_0_clkgated_7`` in the second
                                                            hold round
5       as 4, tree without non-default rules                -3.5 ps setup, +3.0 ps hold, no slew
                                                            misses
======  ==================================================  =====================================

In trials 2 and 3 the hold repair on global-route wires found 1,400 misses
on the return FIFO of ``u_group0``, because the wire from the branch buffer to
the register tap read 67.8 ps at global route against 30.2 ps at placement,
and the repair could not reach them. The tie split at the top was the only
change between trials 1 and 3 besides the margin, and trial 4 without it
repaired hold normally again, so the flow leaves the top's tie net whole.
Run r6's sign-off found no slew miss on it. Trial 5's settings are those of
commit ``b47486a``.

Top
---

With trial 5's settings the top took 27 minutes from synthesis to GDS. The
port tap took 291 registers, three more than in run r6, and the core chain
was ended on ``u_register_bus.core_ready``, 180 um from ``scan_out[5]``. The
tree stage repaired hold with 2,485 buffers. Global route had no overflow on
any layer and used 4.5% of M7; repair there took setup from -78.3 ps to
-22.8 ps with the 30 ps margin at the partitions' clock pins (+7 ps without
it), and the hold rounds took hold at FF from -14.9 to +3.0 ps. Four slew
misses of about 35 to 47 ps stayed on the tie net of ``cfg_addr[1:0]``, which
repair does not split. Detailed routing ended clean in 11 minutes::

  iteration      0    1    2   3  4  5  6
  violations  6,607  765  429  16  1  1  0

The ECO measured the SDC's reference register within 1.7 ps of each corner's
mean, made 25 Vt swaps and ended at +13.5 ps of setup at SS and +2.0 ps of
hold at FF in the flow's figures.

The M7 demand map of this global route (``make congestion-map``,
``pictures/r7_upw_top_m7_demand.png``) peaks at 96.3% of the tracks in the
5 um bin at (298, 2) um, at the ``ds_out_`` pins, with no overflow.

.. image:: pictures/r7_upw_top_final.png

Sign-off
--------

The first ``make signoff`` at commit ``b47486a`` ran the partitions' sign-off
beside the top's build. The packetizer failed only because its pending row
for slew at FF found nothing left to cover, so that row and the top's rows
went (commit ``16a9dc1``), the top's sign-off of that invocation was
stopped, and ``make -j3 signoff SIGNOFF_JOBS=7`` ran again at ``16a9dc1``.
It built nothing and ran the sign-off command on every level and ``make
checks``::

  SIGNOFF PASS upw_group: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS upw_packetizer: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL upw_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's one failure::

  FAIL  clocks       14 of 16 items passed, 668 s
        fail slew/func/TT: 82.273 ps (at most 60), u_counters/ram_write_data[22]/CLK; 1 of 5171 pins over
        fail slew/shift/TT: 82.273 ps (at most 60), u_counters/ram_write_data[22]/CLK; 1 of 5171 pins over

``u_counters/ram_write_data[22]`` sits in the top core region, 180 um from
the other port registers, on a net of the port tap's tree. The timer put it on
the port tap because, before the tree, it was the last flop of the stitched
core chain and drove ``scan_out[5]``. The chain was then laid again and ended
on ``u_register_bus.core_ready``, but the register stayed on the port tap.

=============================  ====================  ====================  ====================
Figure                         Group r6 / r7         Packetizer r6 / r7    Top r6 / r7
=============================  ====================  ====================  ====================
Sign-off                       PASS / PASS           FAIL / PASS           FAIL / FAIL
Setup, worst at SS             +8.7 / +7.3 ps        +0.6 / +4.4 ps        +6.8 / +11.7 ps
Hold, worst at FF              +2.0 / +2.1 ps        +1.9 / +2.0 ps        -7.5 / +1.8 ps
Slew                           passes                334.2 ps / passes     320.5 ps / passes
Port skew at SS                25.7 / 25.1 ps        passes / 12.3 ps      95.1 / 45.2 ps
Clock-pin slew at TT           passes / 22.7 ps      passes / 25.2 ps      passes / 82.3 ps
Router violations              0 / 0                 0 / 0                 10 / 0
Sign-off shorts                0 / 0                 0 / 0                 2 / 0
Static IR drop                 0.44% / 0.44%         0.24% / 0.22%         1.26% / 1.26%
Coverage, lines/branches       99.6 / 99.5%          99.1 / 96.9%          99.1 / 98.1%
Mutants                        27 of 30              27 of 30              27 of 30
=============================  ====================  ====================  ====================

The top's DRC ran on 226 of the die's 1,128 windows that the deck drew, and
its 124,018 markers lie in 18 rules that stock blocks break too, which the
command does not judge.

Run r7b: the top's port tap without the scan ports
--------------------------------------------------

Commits ``d555bc4`` and ``b9bec4c`` leave the APB and scan ports out of the
port-register trace, since the chain is ended on a port register after it is
laid again. A copy of run r7's build was moved to ``b9bec4c``, and ``make
upw_top-final`` built the top again from its tree (the port tap took 290
registers). It routed clean in five iterations. Its sign-off was run by hand
with the command that ``make signoff`` uses, at ``-j 7``, beside run r7's
checks, with run r7's partition sign-off folders copied in for its ``levels``
check. It ended ``SIGNOFF FAIL upw_top (not signed off): 26 passed; failed:
clocks, electrical``, with setup at +10.7 ps at SS and hold at +2.0 ps at FF.
The pin's clock slew passed, but two other checks failed::

  fail slew/func/SS: 1 pins over; worst place5401/A 0.3352 ns (at most 0.3)
  fail port_skew/func/SS/core_clk: 0.061987 ns (at most 0.05333), u_register_bus.core_ready/CLK at 0.5909, mean 0.5289; 2 of 290 port registers over

The repeater feeds a channel route that the change did not touch, and run r7
met slew there with the same flow up to the tree, so its miss shows how much
a channel route varies between builds. The port skew comes from the port
tap's balance: with one register less on the tap, ``core_ready`` ended 62 ps
after the mean where run r7 kept every port register within 45.2 ps. Run r7's
top therefore stays the best routed database, and the README's figures come
from it.

Project checks
--------------

``make checks`` ran after the sign-off runs in the same invocation and took
24 minutes::

  scan_shift: PASS 9 chains, 40311 flops shifted (lengths upw_group 3284; upw_packetizer 9360; upw_top 5083,88,3284,3284,3284,3284,9360) in 866 s
  reset_sim: PASS 28 control outputs known after reset (upw_group 11,upw_packetizer 8,upw_top 9), core reset 8 cycles at the top and 6 at a partition, APB reset 4 cycles, in 120 s
  read_latency: PASS 7 cycles from the first payload segment's bank read to mac_tdata (all 3 reads at most 7), limit 11, in 39 s
  slvt_share: PASS SLVT group 8.2%, packetizer 6.0%, top 2.3%, design 6.6% of cells (limit 28%)
  floorplan_targets: PASS utilization group 51.9%, packetizer 53.9%; channels group1-packetizer 11.928, group2-group1 12.000, group3-group0 12.000, packetizer-group0 11.904 um; die 460.080 x 230.040 um
  flat_timing: FAIL func-SS setup WNS -25.3 ps; func-SS 9 setup paths through u_group1 fail, worst -15.7 ps; func-SS 10 setup paths through u_group2 fail, worst -25.3 ps; func-SS port registers up to 130.6 ps from their mean arrival, limit 30.0 ps; 6 problems

The 30 ps setup margin at the partitions' clock pins took the flat setup
miss into ``u_group2`` from -31.2 to -25.3 ps, not to zero. The flat hold
miss of -5.9 ps at FF lies inside ``u_group2``
(``u_engine/capture_data[11]`` to ``u_writer/g_queue[37].pending``), where
the group alone read +2.1 ps, as the 4 to 6 ps that flat timing costs inside
a block would lead one to expect. The port registers' spread grew from 98.4
to 130.6 ps at SS: the top's register tap, which the trials showed drifting
at global route, and the groups' own insertion delays (528.5 to 579.7 ps)
set it. Make ended with an error, since flat timing failed and the top's
sign-off status was not zero.

What went unchecked
-------------------

- No ``make signoff`` ran from a clean checkout in one invocation. The
  partitions' layouts came from an earlier invocation on the same clone at an
  earlier commit, and the top's sign-off of the first ``make signoff``
  invocation was stopped.
- The ``lock`` check is not applicable in the clone.
- ``runs/signoff.csv`` holds run r7's records. Run r7b's record of the top
  was written in its own copy and is not committed.
