# Kallavesi-UPW

Kallavesi-UPW is the upstream pseudowire encapsulator of a remote PHY node
chip. It takes the bursts of four upstream RF port groups, each with two OFDMA
and eight SC-QAM channels, stores them per channel and flow in segment
memories, and sends them to the cable core's MAC as L2TPv3 pseudowire packets
over IPv4 on one 128-bit AXI4-Stream. It is built in ASAP7 at 937.5 MHz as a
top level, `upw_top`, with five hardened partitions: four copies of the group
partition `upw_group` (nine SRAMs each) and one packetizer `upw_packetizer`,
38 SRAMs in all. Two revisions are delivered: revision A, the base, and
revision B, a functional ECO of the group's bank arbiter on revision A's
routed group.

![Top level after routing, run r24](runs/pictures/r24_upw_top_final.png)

## Release 1.0 status

Every level of both revisions gives SIGNOFF PASS in run r24
(`runs/r24_signoff.rst`), on the RTL with the scheduler mend of design
review row D6. Revision A's project checks all pass, flat timing
included. Revision B's pass but one: the floorplan targets check finds
revision B's netlist 0.52% larger than the area that revision A's frozen
floorplan recorded, against the check's 0.5% (listed in
`signoff/pending`, see Open). Release 1.0 is held for that check alone.

The figures on this page come from run r24 unless a row names another
run. Run r24 built every level from synthesis on an empty build folder,
starting at commit `9980f26`. Its layout is that of commit `a373741`,
whose top ECO repairs paths through partition pins to 20 ps more setup
slack, and later commits change only the records and the documents. Its
results:

- Revision A: SIGNOFF PASS of the group (28 checks), the packetizer (28)
  and the top (29), with setup +5.3, +8.3 and +12.6 ps at SS and
  hold +2.1, +2.0 and +4.8 ps at FF.
- The project's checks on revision A all pass: scan shift (41,222
  flops), reset simulation, read latency (7 cycles), SLVT share (6.5%),
  floorplan targets (group 52.8%, packetizer 54.1%) and flat timing
  (setup +3.4 ps, hold +2.0 ps, registers on paths between levels within
  21.3 ps of their mean).
- Revision B's group, laid into run r24's revision A group: SIGNOFF PASS,
  28 checks, with its `[frozen]` table. No existing cell moved. Setup
  +5.8 ps, hold +2.1 ps.
- Revision B's packetizer, signed off again inside revision B's tree on
  revision A's layout, because its bench runs the whole design: SIGNOFF
  PASS, 27 checks.
- Revision B's project checks: scan shift (41,237 flops), reset
  simulation, read latency, SLVT share (6.6%) and flat timing (setup
  +3.7 ps, hold +2.0 ps) pass. Floorplan targets fails, as above, with
  revision B's utilization at 52.9%, inside its target.
- Revision B's top, revision A's routed top with its final stage run again
  so that its GDS holds the revised group: SIGNOFF PASS, 28 checks, setup +12.7 ps and hold +4.8 ps.
- `make handoff` on run r24's databases: every constraint file of both
  modes reads back clean at every level of both revisions.

The first top of run r24 failed sign-off on setup at SS (-7.2 ps) and flat
timing (-15.8 ps) on demodulator inputs into `u_group1` and `u_group2`,
while the top's own ECO read about +3 ps there. The partition views keep the group's own clock and
input paths at nominal delay inside their check arcs, which the top's 5%
derate does not reach. Commit `a373741` gave the top's ECO the 20 ps
margin on such paths, and only the top's ECO and final stages ran again.

`make ci` passed 10 of 10 steps on clean clones of `9980f26` and
`a373741`, in 30 and 31 minutes beside run r24's sign-off runs, with an
empty `HOME`. Later commits change only the records and the documents.

## RTL and outline

The RTL was frozen at commit `09e26f9`, and revision B's RTL is a patch in
`eco/revision_b/` that make applies to a copy. Five defects of the group
and one of the packetizer were mended after the freeze, in both revisions
(specification and interface description, design review rows D1 to D6):

| Defect | Mend | Commits | Bench run |
|---|---|---|---|
| A chain returned while every free segment was prefetched counted as free before it reached the prefetch queue, so a pop could find the prefetch empty and a segment ended in two queues | A descriptor accepted under the ready exemption is admitted only against prefetched segments | `840ec74` | `free_list_refill` |
| With the memory full of queues below `MTU_WORDS` and far deadlines, admission dropped every burst while egress idled | A burst dropped for want of at most 256 segments sets `free_low` until that many are free | `840ec74`, `2946c4e` | `pressure` |
| A burst ended early by `tlast` was stored shorter than its descriptor, so the cable core lost its place in the queue | The group pads the burst with zero words up to its word count | `840ec74`, `0dcdc8d`, `dd47d55` | `early_tlast` |
| A descriptor accepted one or two cycles after a cut beat, before ready fell, found its channel padding and its whole burst was dropped | Port beats of a padding channel are held back in a two-entry buffer and taken in after the pad words | `f67afe8` | `cut_follow` |
| Under saturated input the memory filled with queues below `MTU_WORDS` that waited for their deadlines, and egress idled for hundreds of cycles between drops | `free_low` is set while fewer than 128 of the 256 segments are unreserved, in place of ceil(`MTU_WORDS` / 8) | `f67afe8` | `pressure` at seeds 1 and 5 |
| A queue sent after its visit headed its group's next offers, and in the cycle in which the scheduler stepped past it the group offered nothing, so another group's later queue was sent first | The scheduler skips such queues before it shows a group's offer, and marks queues sent after the offers are latched | `1463b95` | `deadline_order`, at 40 phases of the sweep |

Each bench run fails on the design before its mend and passes after it
(`runs/r21_release.rst`, section The bench runs of the three defects,
`runs/r22_release.rst`, section The bench runs of the two new defects, and
`runs/r23_scheduler.rst`). The packetizer's defect is in its scheduler
alone, and `deadline_order` failed at one of its 40 phases before the mend.
The group's synthesized cell area grew from 2,053.5 um2 (run r21) to
2,158.5 um2 (run r22), and its registers from 3,324 to 3,467. Its outline stays the freeze's
(`frozen_outline` in `flow/upw_group/config.tcl`), at 52.1% utilization
against the 52% +-1% target, so the top's floorplan and the packetizer did
not change. The packetizer's outline is kept in the same way at
122.688 x 100.440 um (`frozen_outline` in `flow/upw_packetizer/config.tcl`),
because the mended scheduler's 5,933.5 um2 of cells would otherwise take
another row and pass the outline goal. Its utilization is 54.14% against
the 54% +-1% target. The die outline is 460.08 x 230.04 um, twice as wide as tall,
from the partitions' starting utilizations (52% and 54%) and 12 um channels.
The specification, section Floorplan, derives it.

## Targets and results

Sign-off figures are the sign-off command's, with its own extraction, from
run r24. Revision B's differ from revision A's only where the table says so.

| Target | Required | Measured, run r24 | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV, 32 ps uncertainty | 1066.6 ps, WNS >= 0 | Estimates, because every level times its memories (38 in all) from the kit's views, which hold one typical operating condition and are derated by 10% at every corner: group +5.3 ps (revision B +5.8 ps), packetizer +8.3 ps, top +12.6 ps; flat +3.4 ps (revision B +3.7 ps). The memory paths behind each figure are listed below | sign-off and `flat_timing` |
| Hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | Estimates, for the reason of the setup row: group +2.1 ps (revision B +2.1 ps), packetizer +2.0 ps, top +4.8 ps, all at FF; flat +2.0 ps | sign-off and `flat_timing` |
| APB clock | 100 MHz, asynchronous | constrained, crossings bounded at one core period, crossing check passes | sign-off |
| Modes | functional and scan shift at 100 MHz | both modes timed at every level | sign-off |
| Egress throughput | >= 0.99 beats per cycle | saturated workload, both revisions: 1.0000 in the `workload` run, 1.0000 in the `pressure` run chained after it and 1.0000 in the `pressure` run at seed 5; 1.0000 under bank contention in both | sign-off bench |
| Coverage | 90% of lines and branches | group 99.6% and 99.6% (revision B 99.6% and 99.1%), packetizer 99.1% and 97.0%, top 99.2% and 98.3%, no exclusions | sign-off, and CI |
| Mutants | 26 of 30 | 27 of 30 in the group (both revisions) and the packetizer, top 27 of 30 | sign-off, and CI |
| Port registers | within 5% of the period (53.3 ps) of their mean at every level | group 14.3 ps, packetizer 20.2 ps, top 28.2 ps | sign-off |
| Registers on paths between levels | within 30 ps of their mean (specification, section Clocking) | 20.6 ps | `flat_timing` |
| Clock-pin slew | 60 ps at TT | group 35.9 ps, packetizer 27.1 ps, top 26.3 ps | sign-off |
| SLVT share | at most 28% of cells | 7.7% group, 5.5% packetizer, 4.6% top, 6.5% of the design's cells (revision B 6.6%) | `slvt_share` |
| Starting utilization | group 52%, packetizer 54% | 52.8% and 54.1% at the floorplan | `floorplan_targets` |
| Channels between partitions | at most 12 um | 11.904 to 12.000 um | `floorplan_targets` |
| Outline | group 15,480, packetizer 12,335, top 105,940 um2 at most | 15,465, 12,323 and 105,837 um2 | sign-off goals |
| Routing layers | partitions M2 to M6, top M2 to M7, power M8 and M9 | as required; the sign-off routing and DRC checks pass at every level that was signed off. Revision B's router reports 299 violations that sign-off's routing, DRC and LVS checks do not find (see Open) | sign-off |
| Static IR drop | 3% per rail (2.0% top, 1.0% per partition) | group 0.91% (VSS), packetizer 0.24% (VSS), top 1.28% | sign-off |
| Size | about 118,000 placed cells, 38 SRAMs | 123,947 placed in run r19 (specification, section Measured size), 38 SRAMs | run r19 |
| Read to egress | within 11 cycles | 7 cycles (RTL simulation) | `read_latency` |
| Scan | every flop on a chain, chains shift | 9 chains, 41,222 flops shifted in revision A; 41,237 in revision B | `scan_shift` |
| Revision B moved cells | at most 300 | 0; 17 cells added, 1 removed, pins, special wires and clock tree unchanged | sign-off `frozen` and `goals`, compare report |
| Sign-off | SIGNOFF PASS at every level | run r24, with the scheduler mend: revision A's group, packetizer and top PASS, revision B's group and packetizer PASS, revision B's top PASS | sign-off |

### Memory paths

The memories are timed from typical-only views, so these are the paths to
time again once corner views of the memories exist. `make memory-paths`
reads each sign-off run's endpoint table, which holds the worst path of each
endpoint only (run r24, setup at SS and hold at FF):

| Level | Worst setup | Worst setup through a memory | Worst hold | Worst hold through a memory |
|---|---|---|---|---|
| `upw_group` | +5.3 ps, `in_tdata[17]` to `u_ingress/capture_data[17]/D` | +37.4 ps, `u_engine/read_segment[1]/QN` to `g_bank[3].u_bank.u_ram/wd_in[51]` | +2.1 ps, `u_ingress/g_channel[11].words[8]/QN` to `u_ingress/g_channel[9].words[8]/SI` | +2.4 ps, `u_skid.g_slot[0].data[16]/QN` to `g_bank[2].u_bank.u_ram/wd_in[16]` |
| `upw_packetizer` | +8.3 ps, `mac_tready` to `u_output_slice.mac_tkeep[12]/D` | +260.5 ps, `u_header_queue.read_pointer[2]/QN` to `u_header_builder.u_session_ram.u_ram/addr_in[2]` | +2.0 ps, `u_egress/g_store[11].beat[85]/QN` to `u_egress/g_store[10].beat[124]/SI` | +2.0 ps, `u_header_builder.write_back[46]/QN` to `u_header_builder.u_session_ram.u_ram/wd_in[46]` |
| `upw_top` | +12.6 ps, `demod1_tdata[16]` to `u_group1/in_tdata[16]` | +207.0 ps, `u_counters/u_ram.u_ram/rd_out[40]` to `u_counters/ram_write_data[63]/D` | +4.8 ps, `g_return[0].u_fifo/g_entry[0].stored[118]/QN` to `g_return[0].u_fifo/g_entry[6].stored[109]/SI` | +6.8 ps, `u_counters/ram_write_data[19]/QN` to `u_counters/u_ram.u_ram/wd_in[19]` |
| `upw_group`, revision B | +5.8 ps, `in_tdata[17]` to `u_ingress/capture_data[17]/D` | +39.5 ps, `u_engine/read_segment[6]/QN` to `g_bank[3].u_bank.u_ram/wd_in[63]` | +2.1 ps, as revision A | +2.4 ps, as revision A |
| `upw_packetizer`, revision B | +8.3 ps, as revision A | +260.5 ps, as revision A | +2.0 ps, as revision A | +2.0 ps, as revision A |
| `upw_top`, revision B | +12.7 ps, `demod1_tdata[16]` to `u_group1/in_tdata[16]` | +207.0 ps, as revision A | +4.8 ps, as revision A | +6.8 ps, as revision A |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`) with its floorplan, clocking, budgets,
  derived and measured sizes, revision B's rule and the saturated workload's
  traffic, the interface description (`doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- Two Murphi models of the group's messages and queue pipeline, the latter
  for both arbiter revisions (`make model`).
- The full RTL at `QUEUES_PER_GROUP` = 40 with the group mends D1 to D5 and
  the scheduler mend D6, the reference model with padding, held-back beats and a cable-core reader of
  every queue, and the self-checking top-level testbench, with coverage
  above 90% of lines and branches at every level and no exclusions.
  Revision B's RTL and testbench patches, with the arbiter's rules checked
  on both revisions in CI (17 runs each, one listed miss, see Open).
- The testbench run `deadline_wrap`, in which every queue waits more than
  2^15 ticks past its deadline behind a stalled egress, one of each group
  with its burst held open, and must still leave once egress is released
  and the burst ends (specification, section Packetizer). It runs for
  2.1 million cycles, too long for the sign-off bench, so
  `tb/arbiter_rules.sh` runs it in CI on both revisions, and the sign-off
  command's coverage and mutant counts do not include it.
- The testbench run `deadline_order`, in which four one-word queues of
  three groups fall due behind a long packet and a stalled egress, and
  must leave in deadline order wherever in the 40-cycle sweep egress
  resumes (specification, section Packetizer, Scheduler). It failed at one
  phase before the scheduler mend and passes all 40 after it on both
  revisions. It takes about 131,000 cycles, so it too runs in
  `tb/arbiter_rules.sh` and not in the sign-off bench.
- The testbench run `offer_once`, in which three due queues of group 0 fill
  its offers of one sweep and a new burst then enters the third of them at
  96 places in the sweep. Where the burst meets an empty queue, none of its
  words may leave before their own deadline. It catches a scheduler that
  offers a sent queue again (see Open), and runs in `tb/arbiter_rules.sh`
  (194,000 cycles).
- Every level from synthesis to GDS with make stages, each redone when the
  content of its inputs changes: synthesis, scan, floorplan, power grid,
  placement, clock tree, global routing with repair, detailed routing, an
  ECO on the routed database (Vt swaps, buffer upsizing, repeaters and hold
  buffers), fill, GDS, netlist and SPEF, and the partitions' views at SS, TT
  and FF. Revision B's ECO stages on revision A's routed group: the patch
  proved equal to the revised arbiter, placed in the arbiter's fence,
  clocked from an existing leaf buffer, stitched into the existing chain,
  routed and repaired.
- SIGNOFF PASS of every level of both revisions in run r24, on the RTL
  with the scheduler mend.
- The project's own sign-off scripts in `flow/checks/`, run by `make
  checks`: scan shift simulation, four-state reset simulation, read latency,
  SLVT share, floorplan targets and flat timing, each seen failing on a bad
  input (`runs/check_faults.rst`). All six pass on revision A in run r24,
  flat timing included (setup +3.4 ps, hold +2.0 ps), and all but floorplan
  targets on revision B (flat setup +3.7 ps, hold +2.0 ps).
- The hand-off views of both revisions from run r24's databases, whose
  constraint files of both modes read back clean at every level.
- `make memory-paths`, which names the memory paths behind each level's
  worst slack.

Open:

- The floorplan targets check fails on revision B (`signoff/pending`).
  Revision B keeps revision A's group floorplan, which records the
  2,158.5 um2 of cells that it was sized for, and revision B's netlist has
  2,169.7 um2, 0.52% more, beyond the check's 0.5% (run r21: 0.54%). Its
  utilization of 52.9% is inside the 52% +-1% target. The ECO must add cells
  to a floorplan that it may not change, so the check's recorded-area rule
  does not fit revision B as written; the check was left as it is.
- Revision B's incremental detailed route stopped on DRT-1231 at flop pins
  that the patch did not touch, so after the first stop it now routes every
  signal net of the group again from its guides, keeping the clock and
  supply wires (`56b1318`). The router's own report then leaves 299
  violations, which sign-off's routing, DRC and LVS checks do not find, as
  with run r20's 497. The cause was not found, and the stage does not fail
  on the router's count.
- The model's bound on `free_low` counts a margin for reads in progress, so
  with the mend of D5 it takes a group as possibly low once about 78 of 256
  segments are taken at the reset `MTU_WORDS`, and at every occupancy at
  `MTU_WORDS` 511. A packet that leaves before its deadline is then not
  checked against `free_low`.
- Mutants that survive the sign-off bench, as drawn by the sign-off
  command's mutant check in CI (`make ci` at `9f603ab`, `149c284` and
  `9980f26`) and in run r24's sign-off runs, all with the scheduler mend
  and the same draw. No test catches them unless this list says so. Each
  level caught 27 of its 30.
  - Group: bit 6 of `pressure_need` stuck at 1 (D2's code), the read
    interlock's pair compare, and the writer's `taken_any`.
  - Packetizer: the timer's gathering of the expired flags stuck at 0,
    which `deadline_wrap` catches (152 of 160 queues on time), the queue
    table's `issue_hit` group compare stuck at 0, and the scheduler's skip
    of a marked offer disabled for the third offer of group 0
    (`latched_next[74]` stuck at 0). That group then keeps offering a queue
    that it has already sent until the sweep ends, and sends it a second
    command once its response is back. Neither `deadline_order` nor
    `deadline_wrap` catches it. `offer_once`, outside the sign-off bench,
    fails on it, both with the sign-off command's mutant bench and on a copy
    of the RTL with that fault made by hand (35 of its 56 checked phases, an
    8-word packet sent long before its deadline). The control mutants
    that survive are `!rsp_hit[q]` inverted, `flight_flag && !rsp_hit[q]`
    stuck at 0 and `flight_flag` stuck at 0 in the queue table, and the
    command stage's `pick_queue` compare stuck at 1 and inverted in
    `pick_in_flight`.
  - Top: `skid_valid` stuck at 1 in the packetizer's output slice, the read
    interlock's compare stuck at 0, `writing` of group 0's channel 14 held
    at 0 (a channel that the reset queue map leaves disabled), and the
    control mutant `!rsp_hit[q]` stuck at 0 in the queue table.
  - Revision B's top (runs r22 and r24): also `write_wins` stuck at
    0 and the `clear_of_read` term inverted in `u_group2`'s arbiter,
    because the top's bench rarely reaches a write win.
- The reference model takes a queue's new first word, for its deadline
  check, only after the queue's previous packet has left egress, so a
  packet sent early within about 100 cycles of the previous one is not
  timed by the model. `offer_once` checks that case itself.
- Chaining a run after `core_reset` in one simulation fails the bench's
  CORE_READY check, so the bench list does not chain it.
- The bench's 11 runs take about 55 s together, above the 40 s that the
  sign-off command advises for its gate-level and mutant runs.
- The Murphi model's "limit reached" sequence of revision B is reached by no
  bench run, and an enumeration of the RTL's ingress rule found it
  unreachable (specification, section Counterexamples and bench tests).
- The rules case `read_interlock` (descriptor-only bursts every 37 cycles
  for 6,000 cycles) no longer reaches the read interlock's hold since the
  scheduler mend, on either revision, and is a listed miss of
  `tb/arbiter_rules.sh`. The case `read_interlock_long` (every 42 cycles for
  30,000 cycles) reaches it once on each revision, so the hold is still
  reached at one alignment only.
- The partition views hold each partition's own clock and data paths at
  nominal delay inside their check arcs, and the top's derate does not
  reach them, so the top's own timing and its sign-off read paths through
  partition pins up to about 19 ps better than flat timing does (run r24).
  The top's ECO covers this with a fixed 20 ps margin on such paths
  (`a373741`), and flat timing is the check that sees the gap.
- The top's balance trim leaves `u_group1` and `u_group2` about 18 ps
  earlier than the top's registers at SS (run r24). The trim only slows
  balance buffers, and its last passes changed nothing more there.
- A repeatability build was not run on run r24. Its group repeated run
  r22's layout figures at the same thread count, and the packetizer's
  placement and routing counts repeated run r23's, made at 8 threads.

## Using the repository

You need the machine's EDA tools: the sign-off command `signoff`, which is the
project's sign-off and must be installed, Yosys with `read_slang`, OpenROAD,
Verilator 5, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, GNU make
and Python 3. The Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, coverage, mutants) of every level, the group through placement with its flow and floorplan checks, and the early sign-off of every level, the top's against the partitions' floorplan views. About 25 minutes on 15 cores. |
| `make layout` | Every level from synthesis to GDS: the partitions, their hand-off views, then the top, in `build/`. |
| `make signoff` | Every level to GDS, the sign-off command on each level as soon as its layout is done (recorded in `runs/signoff.csv`, the top's after the partitions'), and the project's own checks (`make checks`) beside the top's sign-off run. A level's failed run is noted in `build/signoff/<level>.status`, the checks' exit in `build/checks.status`, and either fails the target at the end. It then builds revision B and signs it off in the same way. Use `make -j3 signoff SIGNOFF_JOBS=7`. From an empty folder the packetizer takes about 3.5 hours, most of it detailed routing (3 hours in run r21, about 17 GB of memory), the group about 70 minutes (run r22, routing at 10 threads), and the top about 50 minutes; each sign-off run takes 60 to 100 minutes. |
| `make upw_group-place` | One stage of one level: `synth`, `floorplan`, `scan_swap`, `gpl`, `stitch`, `place`, `tree`, `cts`, `groute`, `route`, `eco`, `final`, and `views` for a partition. |
| `make memory-paths` | The worst setup and hold path of every level of both revisions, and the worst through a memory, from the sign-off runs' endpoint tables, in `build/memory_paths.txt`. Run it after `make signoff`. |
| `make congestion-map` | The M7 demand map of the top's global route, one pixel a 5 um bin, in `build/upw_top/reports/`. It needs ImageMagick's `convert`. |
| `make model` | The Murphi models of both arbiter revisions, outside CI (about eight minutes). |
| `make handoff` | The hand-off views of every level of both revisions from their final databases, in `build/handoff/revision_a/` and `build/handoff/revision_b/` (see below). Run it after `make signoff`. |
| `make revision-b-source` | Revision B's sources: the committed files with the patches of `eco/revision_b/` applied, in `build/revision_b/src`. |
| `make revisions-bench` | The sign-off command's lock, design and bench checks of the group on revision A and on revision B. |
| `make revision-b-layout` | Revision B's group from revision A's routed group database: synthesis of the patched RTL, the netlist patch and its proof, placement in the arbiter's fence, clocking, scan stitching, incremental routing, the timing ECO, fill, views and the comparison with revision A, in `build/revision_b/upw_group/`. |
| `make revision-b-top` | The top's final stage again on revision A's routed top in `build/revision_b/upw_top/`, so that its GDS holds the revision B group. |
| `make revision-b-signoff` | The sign-off command on revision B's group (with its `[frozen]` table), on the packetizer and on the top, and the project's checks on revision B, inside `build/revision_b/src`. `make signoff` runs it too. |

Routing repeats exactly only at one thread count, so each level's OpenROAD
stages run at a fixed count set in the Makefile (`THREADS_upw_group` 10,
`THREADS_upw_packetizer` 12, `THREADS_upw_top` 8). `THREADS` (default 4)
sets it for the other OpenROAD runs, `SIGNOFF_JOBS` (default 4) the sign-off
command's parallel jobs and `BUILD` the build folder. A stage is
redone when the content of its inputs changes.

### Hand-off

`make handoff` writes what chip integration receives, one folder per level
in `build/handoff/revision_a/` and `build/handoff/revision_b/`, from the
levels' final databases:

| File | Contents |
|---|---|
| `<level>.gds` | GDS with the cells' layouts (the memories stay empty boxes) |
| `<level>.v` | Netlist without fill and tap cells |
| `<level>.spef` | Parasitics of the routed database |
| `<level>.lef` | LEF abstract; a partition's is the one that the top was built with |
| `<level>_SS.lib`, `<level>_TT.lib`, `<level>_FF.lib` | Timing views, each written in a session with that corner alone, without derates |
| `<level>.func.sdc`, `<level>.shift.sdc` | Constraints by mode, written by `write_sdc` from the final database with the port delays resolved, without the flow's margins, environment tests or sourced scripts |
| `README.rst` | The files with their SHA-256, the corners, the commit and the databases they came from, and the hand-off's own checks |

The hand-off checks each SDC's text and reads it back in OpenSTA on the
hand-off netlist, with the clock gates' scan-enable condition removed from
run-time copies of the kit's sequential Liberty, as the sign-off command
times shift mode (`doc/integration.rst`, section What the hand-off holds).
On run r20's databases, the layout before the group mends, both modes read back clean at every level of both
revisions.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels and the shared wrappers |
| `tb/`, `model/` | Testbench, reference model and Murphi models |
| `flow/` | Yosys and OpenROAD scripts, SDCs and per-level settings |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface description, review table and integration notes |
| `runs/` | Run table, run records and layout pictures |
| `eco/` | Revision B of the bank arbiter: the RTL and testbench patches and their make targets |
| `tests/` | CI script |
