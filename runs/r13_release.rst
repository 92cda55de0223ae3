Run r13: every level from a clean checkout to GDS and sign-off in one ``make signoff``
======================================================================================

Run r13 is ``make -j3 signoff SIGNOFF_JOBS=7`` in a clean clone of commit
``e51aa78``, with an empty ``build/``. It started at 15:39 and built both
partitions from synthesis, then the top from synthesis on the partitions'
new hand-off views, then ran the sign-off command on every level and the
project's checks. Nothing else heavy ran beside it. Two jobs of low priority
did: the DRC check alone on trial tT6's top (``-j 2``, from 15:39 to 17:30)
and ``make ci`` on another clean clone of the same commit (17:42 to 17:56).
The clone lies outside the project's working folder, so the ``lock`` check
is not applicable.

Commit ``e51aa78`` is commit ``2772593`` (rows cut before the trunk buffers
are set) with three rows removed from ``signoff/pending``: the top's
routing, DRC and LVS rows of run r12.

Stage times
-----------

==========================================  ==============
Stage                                       Ended
==========================================  ==============
Group, global routing                       15:48
Group, detailed routing                     16:57
Group, sign-off (PASS)                      17:11
Packetizer, global routing                  16:03
Packetizer, detailed routing                18:03
Packetizer, sign-off (PASS)                 18:23
Top, floorplan to global routing            18:07 to 18:16
Top, detailed routing                       18:23
Top, ECO and final                          18:29
Top, sign-off                               19:13
==========================================  ==============

The packetizer's detailed routing took two hours, against about three hours
in runs r9 and r10, when other work shared the machine.

Partitions
----------

Both partitions' routed and ECO databases are byte for byte those of run
r10 (the group's routed database also those of runs r9 and r11), and so are
both partitions' sign-off figures::

  SIGNOFF PASS upw_group: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS upw_packetizer: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ==============  ===============
Figure                         ``upw_group``   ``upw_packetizer``
=============================  ==============  ===============
Setup at SS                    +2.8 ps         +4.4 ps
Hold at FF                     +1.6 ps         +2.0 ps
Port skew at SS                25.1 ps         12.3 ps
Clock-pin slew at TT           22.7 ps         25.2 ps
Static IR drop, VDD            0.44%           0.22%
Mutants caught                 27 of 30        27 of 30
Lines and branches covered     99.6%, 99.5%    99.1%, 96.9%
=============================  ==============  ===============

Top
---

The floorplan cut the rows at the partitions before it set the nine trunk
buffers::

  [INFO ODB-0303] The initial 850 rows (7242000 sites) were cut with 6 shapes for a total of 2955 rows (1898310 sites).
  [INFO TAP-0005] Inserted 1607 tapcells.

The tree stage balanced to trial tT6's target (501.9 ps). The global route
gave other figures than trial tT6's from the same inputs at the same thread
count, as run r12's had against trial tT5's::

  Hold on the repaired route, round 1: -17.9 ps, 4 slew misses
  Hold on the repaired route, round 2: 1.9 ps, 4 slew misses
  Hold on the repaired route, round 3: 3.0 ps, 4 slew misses
  core_clk setup -37.05 ps at SS, hold +3.01 ps at FF

It had no overflow on any layer and used 4.37% of M7. Its M7 demand map
(``r13_upw_top_m7_demand.png``, one pixel a 5 um bin, darker for more
demand) counts 745 guides on M7 and peaks at 98.5% of the tracks in the bin
at (298, 2) um, at the ``ds_out_`` pins, as in runs r7 and r12. Detailed
routing ended with no violation after five iterations (6,793, 759, 380, 8,
0). On the routed and extracted database the ECO started at +9.32 ps of
setup at SS and +0.26 ps of hold at FF, repaired port paths to 15.7 ps more
hold, made 371 Vt swaps and seven repeaters, and ended at +9.27 ps and
+5.00 ps in its own timing.

.. image:: pictures/r13_upw_top_final.png

The top's sign-off run (``-j 7``) passed every check that applies::

  PASS  routing      6 of 6 items passed, 522 s
  PASS  clocks       16 of 16 items passed, 627 s
  PASS  lvs          7 of 7 items passed, 854 s
  PASS  drc          3 of 3 items passed, 2605 s
        note: the deck ran on 226 of the die's 1128 windows; --seed draws others
        note: 124277 markers lie in 18 rules that stock blocks break too, and are not judged
  SIGNOFF PASS upw_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

so all three levels end in SIGNOFF PASS in one run from a clean checkout.
The DRC, LVS and routing misses of run r12 are gone with the rows cut, as
trial tT6 had shown for routing and LVS, and ``signoff/pending`` holds no
row of the top's. The figures against run r12:

=============================  ==================  ==================
Figure                         Run r12             Run r13
=============================  ==================  ==================
Setup at SS, functional        +24.5 ps            +33.0 ps
Setup at SS, to the outputs    +19.0 ps            +19.3 ps
Hold at SS                     +5.8 ps             +10.7 ps
Hold at FF                     +0.1 ps             +5.0 ps
Port skew at SS                22.7 ps             32.5 ps
Clock-pin slew at TT           22.0 ps             25.5 ps
Static IR drop, VDD            1.26%               1.26%
DRC rules failing              5                   0
Routing shorts                 8                   0
LVS shorts                     1                   0
=============================  ==================  ==================

Setup is met by the least margin on ``demod1_tdata[16]`` into ``u_group1``
and, to the outputs, on ``u_group2/in_tready`` to ``demod2_tready``. Hold
at FF is least on a scan-chain path (QN to SI) inside the return FIFO of
``g_return[2]``. The port registers lie within 32.5 ps of their mean at SS
(``g_return[1]`` is the farthest, at 471.4 ps against 438.9 ps), within
the limit of 53.3 ps but 9.8 ps farther than in run r12.

Project checks
--------------

The project's checks ran beside the top's sign-off run
(``build/checks.log``, 18:29 to 18:46) and passed all but flat timing::

  scan_shift: PASS 9 chains, 40311 flops shifted (lengths upw_group 3284; upw_packetizer 9360; upw_top 5083,88,3284,3284,3284,3284,9360) in 618 s
  reset_sim: PASS 28 control outputs known after reset (upw_group 11,upw_packetizer 8,upw_top 9), core reset 8 cycles at the top and 6 at a partition, APB reset 4 cycles, in 92 s
  read_latency: PASS 7 cycles from the first payload segment's bank read to mac_tdata (all 3 reads at most 7), limit 11, in 32 s
  slvt_share: PASS SLVT group 8.6%, packetizer 6.0%, top 2.2%, design 6.8% of cells (limit 28%)
  floorplan_targets: PASS utilization group 51.9%, packetizer 53.9%; channels group1-packetizer 11.928, group2-group1 12.000, group3-group0 12.000, packetizer-group0 11.904 um; die 460.080 x 230.040 um
  flat_timing: FAIL func-SS setup WNS -48.5 ps; ... 7 problems (setup WNS -48.5 ps TNS -137.6 ps, hold WNS -2.3 ps TNS -6.0 ps, crossing skew up to 137.2 ps, port registers within 129.1 ps of their mean (limit 30 ps))

``make signoff`` therefore ended with an error (``checks: exit 2``), with
every level's sign-off at exit 0.

Flat timing's setup misses are eight ``demod1_`` and ``demod2_`` inputs
into the west groups' ingress capture registers. The worst,
``demod2_tdata[47]`` into ``u_group2`` at -48.5 ps, was read in
``func-SS/setup.rpt``. Two things make it, and neither is seen by the
top's own sign-off:

- The input delay counts from the register nearest the mean clock arrival.
  Flat, the mean is taken over every register of the design, partitions
  included, and the reference is a packetizer register at 482.6 ps. On the
  views it is taken over the top's own registers only.
- The top's last placement buffer on the route (``place5424``, BUFx3)
  drives 33.1 fF into the partition pin at 101 ps of slew. Behind the pin,
  the group's own hold buffer (``u_group2/hold3049``, HB4xp67) then takes
  235.6 ps.

The hold misses at FF are seven paths from ``u_group0``'s ``ret_data``
registers into the return FIFO of ``g_return[0]``, the worst -2.3 ps,
against 195 paths and -10.1 ps in run r12. The views leave out the derates
inside the partitions, so the top's own sign-off passes these paths. On the
worst path the group's output buffer (``u_group0/output2781``) drives the
eight FIFO entries' D pins with no top-level cell in between, so the ECO's
Vt swaps cannot add delay there.

Trial tT6's DRC
---------------

Before run r13's top was routed, the DRC check alone ran on trial tT6's top
(commit ``2772593``, rows cut) and passed::

  PASS  drc          3 of 3 items passed, 6661 s
        note: the deck ran on 226 of the die's 1128 windows; --seed draws others
        note: 124499 markers lie in 18 rules that stock blocks break too, and are not judged

Not run or not checked
----------------------

- The DRC deck ran on the windows that the sign-off command draws: 36 of
  176 in the group, 36 of 143 in the packetizer and 226 of 1128 at the
  top. The other windows were not checked.
- The ``lock`` check does not apply in a clone outside the project's
  working folder, so it did not run here. ``make ci`` runs it.
- Why the top's global route differs between runs with the same inputs and
  thread count was not found. Its setup estimate ranged from -5.6 ps (run
  r12) to -37.1 ps (this run), and the tops of runs r12 and r13 both met
  timing in sign-off after their ECOs.
- The ECO's own timing and the sign-off command's were not compared path by
  path in this run.
- Flat timing's two setup causes were read on the worst path only. Which of
  the two means should count for the input budgets, and whether the top
  should drive its partition pins with less slew, were not decided.
