Run r9: one make signoff of every level to GDS
==============================================

Run r9 is one ``make -j3 signoff SIGNOFF_JOBS=7`` from a clean clone of
commit ``f074447``. It started at 21:57. Both partitions passed sign-off, and the top was built
to GDS and routed past the flow's gate for the first time in a make build.
The top's sign-off run ended at 03:38 in SIGNOFF FAIL on its clock and
routing checks. Make's ``make checks`` step then started and had not ended
when this record was written, so the project's checks were also run by hand
on the same build (section Project checks). Thread counts are those
of the Makefile: 6 for the group and 8 for the packetizer and the top. The
clone lies outside the project's working folder, where the sign-off command
finds no locked limits, so its ``lock`` check is not applicable in this run.

What changed since run r8
-------------------------

=========================================  ===========================================================
Change                                     Reason
=========================================  ===========================================================
The global-route slack floor is a level    Run r8's top stopped at -56.6 ps with the flow's 30 ps
setting, -25 ps in the partitions and      margin at the partitions' clock pins, and the same
-80 ps at the top (``173de36``)            database met setup by +29.0 ps at sign-off once routed
                                           (run r8b), a gain of 85.6 ps
M7 blockages 1 um wide inside every        Runs r6 and r8b: the detailed router left M6 to M7 vias
partition's east and west faces, the M7    just inside the packetizer's east face, on its M6 straps
straps left out (``f074447``)
Pending rows of the top's clock,           The west port tap and the ECO repeaters cleared the first
electrical and routing checks removed      two in trials tE and r8b; the keep-out was expected to
                                           clear the third
=========================================  ===========================================================

Trial tQ: the keep-out on run r8's partitions
---------------------------------------------

While run r9 was built, a clone of ``7c3f676`` with the keep-out took run r8's
partition views and built the top by hand from its floorplan with the
commands that make uses. The floorplan's power grid had the same counts of
straps and vias on every layer as run r8's (VDD 32,723 vias, VSS 32,578). A
first keep-out that ran under the straps cut one VSS M7 strap at
x = 304.13 um and lost 47 of its vias, so the blockages leave every strap out
with 0.2 um of clearance.

Global route had no overflow and used 4.23% of M7. It ended at -51.9 ps of
setup with the flow's margin and +0.7 ps of hold, above the new floor, and
detailed routing ended with no violation. Sign-off's slack, clock,
electrical and routing checks then read::

  FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.003348 ns (at least 0), ds_in_data[140] to downstream_first[140]/D; 1 of 11129 endpoints miss, by 0.003348 ns in all
          fail hold/shift/FF: -0.003348 ns (at least 0), ds_in_data[140] to downstream_first[140]/D; 1 of 11123 endpoints miss, by 0.003348 ns in all

and routing, clocks and electrical failed only on the pending rows that the
clone still held. The ECO had judged that path at +7.8 ps. The budgets count
from the register nearest the mean clock arrival, which is chosen as the
constraints are read, and the ECO read them before its extraction. Timed on
the final layout with the constraints read before and after the parasitics,
the choice moved from ``g_return[0].u_fifo/g_entry[3].stored[32]`` to
``g_return[1].u_fifo/g_entry[2].stored[48]``, and the path from +7.75 ps to
-4.59 ps. Read after them, the ECO saw the miss (-3.9 ps at FF) but could
not slow the path's buffers, which were already of the slowest Vt.

Commit ``47fb291`` therefore reads the ECO's constraints after the
parasitics, and tightens the minimum delays of the ports that the top
registers itself (``ds_in_``, ``ds_out_``, ``apb_`` and the test ports) by
10 ps in the flow's constraints only, so that the repairs at the clock tree
and at global route leave the margin. The same trial rebuilt from placement
(tQ2) ended global route at -43.3 ps and +3.0 ps, routed clean, and passed
sign-off's slack (+15.5 ps setup, +4.6 ps hold), clocks (port skew 22.4 ps,
clock-pin slew 20.9 ps), electrical and routing checks.

Trial tG2: the new ECO on run r8's group
----------------------------------------

With the constraints read after the parasitics, the budgets' reference
register in run r8's routed group lay 0.2 ps from the mean, where the early
read had put it 6.9 ps off and so given every port path 6.9 ps of extra
margin. The new ECO made 18 swaps and left ``in_tdata[60]`` at +0.6 ps, and
sign-off read -0.3 ps at SS there. Commit ``14d5c0b`` repairs setup to 2 ps
in the ECO. Run again, it made 21 swaps, and sign-off's slack and clock
checks passed at +3.4 ps of setup and +1.9 ps of hold.

Group
-----

The group took 106 minutes from synthesis to its views, 95 of which were
detailed routing beside the packetizer's::

  iteration      0      1    2   3  4  5  6
  violations  6,732  1,296  946  27  2  2  0

The ECO, still the one of ``f074447``, measured its reference register
6.5 ps from the mean, made 148 Vt swaps, and ended at +7.3 ps of setup and
+2.2 ps of hold in its own figures. Sign-off passed::

  SIGNOFF PASS upw_group: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Packetizer
----------

The packetizer repeated run r8's build byte for byte up to its final
database, its routed and ECO databases included, although its global-route
script had changed (only the gate's floor moved into the level's settings).
Its detailed routing took 180 minutes beside the group's build and sign-off,
the CI run and the trials, against 161 in run r8::

  iteration       0      1      2    3   4  5  6  7
  violations  17,377  3,007  2,443  148  32  3  1  0

Sign-off passed::

  SIGNOFF PASS upw_packetizer: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

The top started at 01:33 on the new views, with the same tap balance as in
trial tQ2 (target 610.9 ps after 14 passes, 288 registers on the east port
tap and 2 on the west). Global route had no overflow on any layer and used
4.41% of M7. Its hold rounds ended at +0.9 ps at FF, and setup at -18.1 ps
at SS with the flow's margin, above the new floor of -80 ps, so detailed
routing started::

  iteration      0    1    2  3  4  5  6  7
  violations  6,336  748  431  7  1  1  1  1

The one violation left is an M4 spacing between ``group_ret_data[57]`` and
``u_group0``'s obstruction at the group's west face. The ECO measured its
reference register 3.6 ps from the mean, made 367 Vt swaps, inserted 13
repeaters, and ended at +23.2 ps of setup at SS and +1.8 ps of hold at FF in
its own figures, with the violation still there. Sign-off took 83 minutes,
most of them in DRC (4,960 s), and read::

  PASS  slack        36 of 36 items passed
  FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/core_clk: 0.060428 ns (at most 0.05333), u_register_bus.core_ready/CLK at 0.6031, mean 0.5426; 2 of 291 port registers over
  FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M4: 1 in build/signoff/upw_top/routing/violations.txt: group_ret_data[57] and inst:u_group0 at 303.281 129.612 um

  SIGNOFF FAIL upw_top (not signed off): 26 passed; failed: routing, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
  figures: setup +11.6 ps, hold +2.4 ps, clock-pin slew 25.6 ps, IR drop 1.26%, 27 of 30 mutants

The keep-out cleared run r8b's V6 shorts at the packetizer's east face, and
the routing check now fails on one M4 spacing at ``u_group0``'s west face,
where no keep-out applies. The port skew miss is run r7b's again: the two
registers on the west port tap (``u_register_bus.core_ready`` and the reset
synchronizer's last stage) sit 60.4 ps after the port registers' mean. The
tree balanced the west tap to 610.9 ps, the partitions' latest pin, where
the east tap stopped at 591.9 ps, and on the routed layout the east port
registers' mean lies at 542.6 ps.

.. image:: pictures/r9_upw_top_final.png

Run r9b: the top of commit ``14d5c0b`` on run r9's partitions
--------------------------------------------------------------

A clone of ``14d5c0b`` took run r9's partition builds and built the top by
hand from its floorplan, at the lowest priority beside run r9's top. Its
tree was run r9's exactly, and its clock-tree repair added 2,387 hold buffers
against 2,366. Global route then stopped at the gate::

  Error: global_route.tcl, 103 Global-route slack is -260.7 ps setup and -2.0 ps hold, below -80 ps

The worst path starts at the reset synchronizer on the west port tap, whose
clock reads 801 ps at SS against 667 ps in run r9. The trunk net from
``clktrunk_channel_foot`` to ``clktrunk_branch`` had 66.4 fF and 161 ps of
wire against 22.7 fF and 38 ps in run r9: the global router took the trunk
on a detour. Why the 21 extra hold buffers did that was not found. The port
hold margin of commit ``47fb291`` is therefore not yet shown to be safe on a
make build, and the trunk's route is not held to its intended path.

Project checks
--------------

``make checks BUILD=build_hand`` ran by hand on run r9's final databases
(a folder of links to the clone's level folders) while the top's sign-off
ran, from 02:15 to 02:57::

  scan_shift: PASS 9 chains, 40311 flops shifted (lengths upw_group 3284; upw_packetizer 9360; upw_top 5083,88,3284,3284,3284,3284,9360) in 1487 s
  reset_sim: PASS 28 control outputs known after reset (upw_group 11,upw_packetizer 8,upw_top 9), core reset 8 cycles at the top and 6 at a partition, APB reset 4 cycles, in 169 s
  read_latency: PASS 7 cycles from the first payload segment's bank read to mac_tdata (all 3 reads at most 7), limit 11, in 45 s
  slvt_share: PASS SLVT group 8.2%, packetizer 6.0%, top 2.3%, design 6.6% of cells (limit 28%)
  floorplan_targets: PASS utilization group 51.9%, packetizer 53.9%; channels group1-packetizer 11.928, group2-group1 12.000, group3-group0 12.000, packetizer-group0 11.904 um; die 460.080 x 230.040 um
  flat_timing: FAIL func-SS setup WNS -40.9 ps; func-SS 1 setup paths through u_group1 fail, worst -19.1 ps; func-SS 19 setup paths through u_group2 fail, worst -40.9 ps; func-SS port registers up to 132.5 ps from their mean arrival, limit 30.0 ps; 10 problems

Flat hold reads -3.0 ps at FF into ``u_group3`` and -0.5 ps into
``u_group0``, on paths between levels. The top's port registers span 416.8
to 603.1 ps at SS, and the groups' 536.8 to 594.3 ps, so the spread of
132.5 ps is the top's own. The flat setup misses into the west groups are
those of runs r7 and r8b, grown with the later balance target.

=============================  ====================  ====================  =======================
Figure                         Group r8 / r9         Packetizer r8 / r9    Top r7 / r9
=============================  ====================  ====================  =======================
Sign-off                       PASS / PASS           PASS / PASS           FAIL / FAIL (clocks,
                                                                           routing)
Setup, worst at SS             +4.3 / +7.3 ps        +4.4 / +4.4 ps        +11.7 / +11.6 ps
Hold, worst at FF              +2.0 / +2.1 ps        +2.0 / +2.0 ps        +1.8 / +2.4 ps
Port skew at SS                24.8 / 25.1 ps        12.3 / 12.3 ps        45.2 / 60.4 ps
Clock-pin slew at TT           26.0 / 22.7 ps        25.2 / 25.2 ps        82.3 / 25.6 ps
Router violations              0 / 0                 0 / 0                 0 / 1
Static IR drop                 0.44% / 0.44%         0.22% / 0.22%         1.26% / 1.26%
=============================  ====================  ====================  =======================

What went unchecked
-------------------

- Make's own ``make checks`` step had not ended when this record was
  written. ``runs/signoff.csv`` holds run r9's records of every level.
- The project's checks ran by hand on run r9's build, not in the make
  invocation.
- The ``lock`` check is not applicable in the clone.
- Commits ``47fb291`` and ``14d5c0b`` came after the clone. They ran in
  trials tQ2 and tG2 by hand on run r8's databases, with four and two of the
  sign-off checks, and in run r9b on run r9's partitions, which stopped at
  global route. No ``make`` build has run them.
