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

![Top level after routing, run r21](runs/pictures/r21_upw_top_final.png)

## Release 1.0 status: not signed off

Release 1.0 is held for two reasons. Revision B's group fails sign-off,
because its saturated workload's pressure run carries 0.9895 egress beats
per cycle, below the 0.99 limit. The project's flat timing check misses
setup by 6.9 ps. The figures on this page come from run r21
(`runs/r21_release.rst`), made at commit `96425d3` unless a row names
another run. It laid out the group with the three mends described below,
built the top from synthesis and signed off both revisions. The packetizer's
layout in it was built at commit `98527ea` and carried over, since none of
its inputs changed (make redid none of its stages). Its results:

- SIGNOFF PASS of revision A's group and packetizer.
- Revision A's top: SIGNOFF PASS, 28 checks passed, with setup +2.6 ps at
  SS and hold +4.7 ps at FF.
- Revision B's group: SIGNOFF FAIL, 22 checks passed. The bench run
  `workload,pressure` fails as above, and coverage, mutants, gate-level
  simulation, power and IR drop fail with it, because they run it. Every
  layout, timing and `frozen` check passes, with 0 of the 300 existing
  cells moved, and its detailed routing now ends with no violation.
- Revision B's packetizer, signed off again inside revision B's tree because
  its bench runs the whole design: SIGNOFF FAIL, 21 passed, on the same
  bench run. Its layout is revision A's.
- Revision B's top, revision A's routed top with its final stage run again:
  SIGNOFF FAIL, 20 passed. Its bench, coverage, mutants, gate-level
  simulation, power and IR drop fail on the same bench run, `levels` fails
  because revision B's group and packetizer failed, and `goals` finds no
  egress figure, because the failing run's figures are not taken. Its
  slack, clock, routing, DRC and LVS checks pass (setup +2.8 ps, hold
  +4.7 ps).
- The project's checks on revision A pass but flat timing (-6.9 ps at SS
  on two `demod2_` paths into `u_group2` and one `demod1_` path into
  `u_group1`, hold +1.3 ps, registers on paths between levels within
  24.6 ps of their mean against 30 ps). On revision B scan shift (40,526 flops),
  reset simulation, read latency and SLVT share pass, flat timing misses by
  6.8 ps on the same paths, and the floorplan targets check fails (see
  Open).

Commits after `96425d3` up to `3a4c79d` change only the arbiter rules
check (the chained run names and the listed miss of revision B), the records
and the documents. Commit `f67afe8` then mends two more group defects in the
RTL (design review rows D4 and D5, listed under Open), which run r21 does not
hold. They need a new layout of the group and the top of both revisions. `make ci` passed 10 of 10 on a clean clone of `6c726bf`
(22 minutes beside the layout runs, with an empty `HOME`).

## RTL and outline

The RTL was frozen at commit `09e26f9`, and revision B's RTL is a patch in
`eco/revision_b/` that make applies to a copy. Three defects of the group
were mended after the freeze, in both revisions (specification and
interface description, design review rows D1 to D3):

| Defect | Mend | Commits | Bench run |
|---|---|---|---|
| A chain returned while every free segment was prefetched counted as free before it reached the prefetch queue, so a pop could find the prefetch empty and a segment ended in two queues | A descriptor accepted under the ready exemption is admitted only against prefetched segments | `840ec74` | `free_list_refill` |
| With the memory full of queues below `MTU_WORDS` and far deadlines, admission dropped every burst while egress idled | A burst dropped for want of at most 256 segments sets `free_low` until that many are free | `840ec74`, `2946c4e` | `pressure` |
| A burst ended early by `tlast` was stored shorter than its descriptor, so the cable core lost its place in the queue | The group pads the burst with zero words up to its word count | `840ec74`, `0dcdc8d`, `dd47d55` | `early_tlast` |

Each bench run fails on the design before its mend and passes after it
(`runs/r21_release.rst`, section The bench runs of the three defects).
The group's cell area grew from 2,579.3 um2 (run r20) to 2,636.5 um2. Its outline stays the freeze's
(`frozen_outline` in `flow/upw_group/config.tcl`), at 52.1% utilization
against the 52% +-1% target, so the top's floorplan and the packetizer did
not change. The die outline is 460.08 x 230.04 um, twice as wide as tall,
from the partitions' starting utilizations (52% and 54%) and 12 um channels.
The specification, section Floorplan, derives it.

## Targets and results

Sign-off figures are the sign-off command's, with its own extraction, from
run r21. Revision B's differ from revision A's only where the table says so.

| Target | Required | Measured, run r21 | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV, 32 ps uncertainty | 1066.6 ps, WNS >= 0 | Estimates, because every level times its memories (38 in all) from the kit's views, which hold one typical operating condition and are derated by 10% at every corner: group +12.0 ps (revision B +10.0 ps), packetizer +3.7 ps, top +2.6 ps (revision B +2.8 ps); flat: -6.9 ps (revision B -6.8 ps). The memory paths behind each figure are listed below | sign-off and `flat_timing` |
| Hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | Estimates, for the reason of the setup row: group +2.0 ps (revision B +2.1 ps), packetizer +0.5 ps, top +4.7 ps, all at FF; flat +1.3 ps at FF | sign-off and `flat_timing` |
| APB clock | 100 MHz, asynchronous | constrained, crossings bounded at one core period, crossing check passes | sign-off |
| Modes | functional and scan shift at 100 MHz | both modes timed at every level | sign-off |
| Egress throughput | >= 0.99 beats per cycle | revision A: 1.0000 in the workload run and 0.9954 in the pressure run; revision B: 1.0000 and 0.9895 (fails); 1.000 under bank contention in both | sign-off bench |
| Coverage | 90% of lines and branches | group 99.6% and 99.5%, packetizer 99.1% and 96.9%, top 99.1% and 98.2%, no exclusions; revision B not measured (its bench fails) | sign-off, and CI |
| Mutants | 26 of 30 | 27 of 30 in the group and the packetizer, top 28 of 30; revision B not run | sign-off, and CI |
| Port registers | within 5% of the period (53.3 ps) of their mean at every level | group 27.5 ps, packetizer 13.9 ps, top 27.9 ps | sign-off |
| Registers on paths between levels | within 30 ps of their mean (specification, section Clocking) | 24.6 ps | `flat_timing` |
| Clock-pin slew | 60 ps at TT | group 26.8 ps, packetizer 28.8 ps, top 29.1 ps | sign-off |
| SLVT share | at most 28% of cells | 8.3% group, 6.1% packetizer, 2.5% top, 6.7% of the design's cells | `slvt_share` |
| Starting utilization | group 52%, packetizer 54% | 52.1% and 53.9% at the floorplan | `floorplan_targets` |
| Channels between partitions | at most 12 um | 11.904 to 12.000 um | `floorplan_targets` |
| Outline | group 15,480, packetizer 12,335, top 105,940 um2 at most | 15,465, 12,323 and 105,837 um2 | sign-off goals |
| Routing layers | partitions M2 to M6, top M2 to M7, power M8 and M9 | as required; every level of both revisions routed with no router violation, and the sign-off routing and DRC checks pass at every level that was signed off | sign-off |
| Static IR drop | 3% per rail (2.0% top, 1.0% per partition) | group 0.67%, packetizer 0.20%, top 1.28%; revision B not analysed (its bench fails) | sign-off |
| Size | about 118,000 placed cells, 38 SRAMs | 123,947 placed in run r19 (specification, section Measured size), 38 SRAMs | run r19 |
| Read to egress | within 11 cycles | 7 cycles (RTL simulation) | `read_latency` |
| Scan | every flop on a chain, chains shift | 9 chains, 40,511 flops shifted in revision A; 40,526 in revision B | `scan_shift` |
| Revision B moved cells | at most 300 | 0; 20 cells added, 1 removed, pins, special wires and clock tree unchanged | sign-off `frozen` and `goals`, compare report |
| Sign-off | SIGNOFF PASS at every level | revision A: group and packetizer PASS, top PASS; revision B: group FAIL (pressure run), packetizer FAIL (pressure run), top FAIL, 20 of 28 (pressure run, `levels` and `goals`) | sign-off |

### Memory paths

The memories are timed from typical-only views, so these are the paths to
time again once corner views of the memories exist. `make memory-paths`
reads each sign-off run's endpoint table, which holds the worst path of each
endpoint only (run r21, setup at SS and hold at FF):

| Level | Worst setup | Worst setup through a memory | Worst hold | Worst hold through a memory |
|---|---|---|---|---|
| `upw_group` | +12.0 ps, `u_ingress/lookup_select[35]/QN` to `u_writer/g_queue[30].u_head_gate.u_icg/ENA` | +30.7 ps, `u_engine/read_pair[1]/QN` to `g_bank[3].u_bank.u_ram/wd_in[50]` | +2.0 ps, `u_free_list.link_pending_address[6]/QN` to `u_writer/g_queue[5].head[5]/SI` | +21.8 ps, `u_skid.g_slot[3].data[33]/QN` to `g_bank[1].u_bank.u_ram/wd_in[33]` |
| `upw_packetizer` | +3.7 ps, `u_input.rsp_queue[5]/QN` to `u_queue_table/g_group[0].g_queue[29].u_deadline_gate.u_icg/ENA` | +263.3 ps, `u_header_queue.read_pointer[2]/QN` to `u_header_builder.u_session_ram.u_ram/addr_in[1]` | +0.5 ps, `u_input.enq_queue[4]/QN` to `u_header_queue.g_entry[14].entry[2]/SI` | +7.0 ps, `u_header_builder.flow[0]/QN` to `u_header_builder.u_session_ram.u_ram/addr_in[0]` |
| `upw_top` | +2.6 ps, `demod2_tdata[52]` to `u_group2/in_tdata[52]` | +196.7 ps, `u_counters/u_ram.u_ram/rd_out[41]` to `u_counters/ram_write_data[63]/D` | +4.7 ps, `g_return[0].u_fifo/g_entry[0].stored[55]/QN` to `g_return[0].u_fifo/g_entry[3].stored[55]/SI` | +6.9 ps, `u_counters/ram_write_data[38]/QN` to `u_counters/u_ram.u_ram/wd_in[38]` |
| `upw_group`, revision B | +10.0 ps, `u_ingress/lookup_select[35]/QN` to `u_writer/g_queue[30].u_head_gate.u_icg/ENA` | +14.3 ps, `u_engine/read_segment[0]/QN` to `g_bank[3].u_bank.u_ram/wd_in[20]` | +2.1 ps, `u_ingress/g_channel[6].words[4]/QN` to `u_ingress/g_channel[13].words[4]/SI` | +21.7 ps, `u_skid.g_slot[3].data[33]/QN` to `g_bank[1].u_bank.u_ram/wd_in[33]` |
| `upw_packetizer`, revision B | +3.7 ps, as revision A | +263.3 ps, as revision A | +0.5 ps, as revision A | +7.0 ps, as revision A |
| `upw_top`, revision B | +2.8 ps, `demod2_tdata[52]` to `u_group2/in_tdata[52]` | +196.7 ps, as revision A | +4.7 ps, as revision A | +6.9 ps, as revision A |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`) with its floorplan, clocking, budgets,
  derived and measured sizes, revision B's rule and the saturated workload's
  traffic, the interface description (`doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- Two Murphi models of the group's messages and queue pipeline, the latter
  for both arbiter revisions (`make model`).
- The full RTL at `QUEUES_PER_GROUP` = 40 with the group mends D1 to D3, the
  reference model with padding and a cable-core reader of every queue, and
  the self-checking top-level testbench, with coverage above 90% of lines
  and branches at every level of revision A and no exclusions. Revision B's
  RTL and testbench patches, with the arbiter's rules checked on both
  revisions in CI.
- Every level from synthesis to GDS with make stages, each redone when the
  content of its inputs changes: synthesis, scan, floorplan, power grid,
  placement, clock tree, global routing with repair, detailed routing, an
  ECO on the routed database, fill, GDS, netlist and SPEF, and the
  partitions' views at SS, TT and FF. Revision B's ECO stages on revision A's
  routed group: the patch proved equal to the revised arbiter, placed in the
  arbiter's fence, clocked from an existing leaf buffer, stitched into the
  existing chain, routed incrementally and repaired.
- SIGNOFF PASS of every level of revision A in run r21.
- Revision B's group routing: no router violation in run r21 (497 in run
  r20).
- The project's own sign-off scripts in `flow/checks/`, run by `make
  checks`: scan shift simulation, four-state reset simulation, read latency,
  SLVT share, floorplan targets and flat timing, each seen failing on a bad
  input (`runs/check_faults.rst`).
- `make memory-paths`, which names the memory paths behind each level's
  worst slack.

Open:

- Revision B's pressure run carries 0.9895 beats per cycle, chained after
  the workload at seed 1 (revision A 0.9954; revision B alone 1.0000 at
  seed 1 and 0.9933 at seed 3). The lost cycles are gaps of 131 to 146
  cycles between packets, whose cause was not analysed. It fails revision
  B's sign-off. The cause is that queues below `MTU_WORDS` wait for their
  deadlines while the memory fills, since `free_low` followed the MTU and
  drops only. Commit `f67afe8` sets `free_low` while fewer than half the
  segments are unreserved (design review row D5). That RTL is not yet laid
  out or signed off.
- Flat timing misses setup by 6.9 ps on ingress paths into the west groups
  (`signoff/pending`), as in run r20 (-7.4 ps). The top's own sign-off times
  these paths on the group's nominal view, and flat timing adds the 5% early
  derate of the clock path inside the group. A setup margin in the top's ECO
  for paths that a partition captures is the fix this points to; trial tW1
  of run r20 showed that the ECO's repeaters at partition pins, added after
  its setup repair, must be inside that margin (`runs/r20_release.rst`).
- The top's sign-off leaves two of its 30 mutants uncaught:
  `skid_valid` stuck at 1 in the packetizer's output slice
  (`upw_pkt_output_slice.sv:35`) and a term of the read interlock's
  compare stuck at 0 (`upw_read_interlock.sv:20`). Of its control
  mutants, `!rsp_hit[q]` stuck at 0 in the queue table
  (`upw_pkt_queue_table.sv:120`) survives.
- The floorplan targets check fails on revision B. Revision B keeps
  revision A's group floorplan, which records the 2,053.5 um2 of cells that
  it was sized for, and revision B's netlist has 2,064.6 um2, 0.54% more,
  beyond the check's 0.5%. Revision B's utilization reads 52.2%, inside its
  target. In run r20 the same check passed on revision B.
- In run r21's RTL a descriptor that reaches a group within two beats after
  an early `tlast` of its own channel finds the channel padding, and its
  burst is dropped (`DROP_MAP`). Commit `f67afe8` holds such beats back and
  takes them in after the pad words (design review row D4). That RTL is not
  yet laid out or signed off.
- Surviving mutants without a test that catches them: in the group, bit 6
  of `pressure_need` stuck at 1 (D2's code), the read interlock's pair
  compare and the writer's `taken_any`; in the packetizer, three in the
  timer and the queue table (`runs/r21_release.rst`, section Mutants).
- Chaining a run after `core_reset` in one simulation fails the bench's
  CORE_READY check, so the bench list does not chain it.
- The Murphi model's "limit reached" sequence of revision B is reached by no
  bench run, and an enumeration of the RTL's ingress rule found it
  unreachable (specification, section Counterexamples and bench tests).
- The read interlock's hold is reached by one bench case at one alignment
  only.
- `make handoff` and a repeatability build were not run on run r21's
  databases; the hand-off read-back and byte-identical rebuilds of run r20
  are of the layout before the mends.

## Using the repository

You need the machine's EDA tools: the sign-off command `signoff`, which is the
project's sign-off and must be installed, Yosys with `read_slang`, OpenROAD,
Verilator 5, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, GNU make
and Python 3. The Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, coverage, mutants) of every level, the group through placement with its flow and floorplan checks, and the early sign-off of every level, the top's against the partitions' floorplan views. About 25 minutes on 15 cores. |
| `make layout` | Every level from synthesis to GDS: the partitions, their hand-off views, then the top, in `build/`. |
| `make signoff` | Every level to GDS, the sign-off command on each level as soon as its layout is done (recorded in `runs/signoff.csv`, the top's after the partitions'), and the project's own checks (`make checks`) beside the top's sign-off run. A level's failed run is noted in `build/signoff/<level>.status`, the checks' exit in `build/checks.status`, and either fails the target at the end. It then builds revision B and signs it off in the same way. Use `make -j3 signoff SIGNOFF_JOBS=7`. From an empty folder the packetizer takes about 3.5 hours, most of it detailed routing (3 hours in run r21, about 17 GB of memory), the group about 1 h 45 min, and the top about 45 minutes; each sign-off run takes 75 to 80 minutes in run r21. |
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
stages run at a fixed count set in the Makefile (`THREADS_upw_group` 6,
`THREADS_upw_packetizer` 8, `THREADS_upw_top` 8). `THREADS` (default 4)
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
