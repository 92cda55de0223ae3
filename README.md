# Kallavesi-UPW

Kallavesi-UPW is the upstream pseudowire encapsulator of a remote PHY node
chip. It takes the bursts of four upstream RF port groups, each with two OFDMA
and eight SC-QAM channels, stores them per channel and flow in segment
memories, and sends them to the cable core's MAC as L2TPv3 pseudowire packets
over IPv4 on one 128-bit AXI4-Stream. It is built in ASAP7 at 937.5 MHz as a
top level, `upw_top`, with five hardened partitions: four copies of the group
partition `upw_group` (nine SRAMs each) and one packetizer `upw_packetizer`,
38 SRAMs in all. Two revisions are delivered: revision A, the frozen base,
and revision B, a functional ECO of the group's bank arbiter on revision A's
routed group.

![Top level after routing, run r20](runs/pictures/r20_upw_top_final.png)

## Release 1.0 status: not signed off

Release 1.0 is held, because the project's flat timing check fails on both
revisions by 7.4 ps and 7.0 ps of setup. Every other item of the release is
in place. Run r20 (`runs/r20_release.rst`) is `make -j3 signoff` in a clean
clone of commit `3d6c943`, with the partitions' and revision B's layout
results carried over from run r19 (`runs/r19_release.rst`), whose inputs are
byte for byte the same. Make redid what changed: both partitions' floorplan
and global route (byte-identical to run r19's), the top from synthesis, and
every sign-off run and project check of both revisions. Its results:

- SIGNOFF PASS at every level of revision A: group, packetizer and top.
- SIGNOFF PASS of revision B's group, with its `[frozen]` table against
  revision A's routed group and 0 of the 300 existing cells that may move.
- Revision B's top, restreamed with the revised group: 27 of 28 sign-off
  checks pass (setup +2.7 ps, hold +4.6 ps). `levels` fails, because the
  run found revision A's packetizer sign-off, made before the arbiter's RTL
  changed, and the packetizer's bench runs the whole design. Commit
  `074e899` signs off the packetizer again inside revision B's tree.
  Run by hand in run r20's revision B tree, the packetizer's sign-off
  passed there (SIGNOFF PASS, 27 passed), and the top's `levels` check
  alone (`--only levels`) then passed 2 of 2. The whole top run was not
  repeated, so revision B's top has no SIGNOFF PASS of one run yet.
- The project's checks pass on both revisions but flat timing, and
  revision B's scan shift, which failed for a missing file (see below).
  Flat timing misses setup at SS on three `demod2_` paths into `u_group2`
  and one `demod1_` path into `u_group1`. Its other
  limits pass: hold +1.3 ps at FF, registers on paths between levels within
  21.5 ps of their mean against the specification's 30 ps, and the design's
  mean within 4.3 ps of the top's reference. Run r13 read -48.5 ps, -2.3 ps
  and 129.1 ps. `signoff/pending` holds the row.

The figures below come from run r20 unless they name another run. The
commits after `3d6c943` change the testbench's revision B cases, two
make rules of revision B (the link of the top's scan chains and the
packetizer's sign-off inside revision B's tree), records and documents. No
layout stage's script or setting changed. The testbench patch is hashed
into revision B's source tree, so the next `make signoff` synthesizes
revision B again from the same RTL patch. The RTL is frozen at commit
`09e26f9`. `make ci` passed 10 of 10 on a clean clone of `cec88bc` (35
minutes beside other work) and on a clean clone of `3546700` (24 minutes);
the later commits change only the README.

## RTL freeze and outline

The RTL is frozen at commit `09e26f9`. Its last change came from the
four-state reset simulation of run r4, which found the group's `enq_last`
unknown after reset while `enq_valid` was low: the register now loads the
word's last flag only with its valid. Later commits change the testbench,
the flow and the documents, not the RTL. Revision B's RTL is a patch in
`eco/revision_b/` that make applies to a copy.

The die outline is 460.08 x 230.04 um, twice as wide as tall, from the
partitions' starting utilizations (52% and 54%) and 12 um channels. The
specification, section Floorplan, derives it.

## Targets and results

Sign-off figures are the sign-off command's, with its own extraction, from
run r20. Revision B's differ from revision A's only where the table says so.

| Target | Required | Measured, run r20 | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV, 32 ps uncertainty | 1066.6 ps, WNS >= 0 | Estimates, because every level times its memories (38 in all) from the kit's views, which hold one typical operating condition and are derated by 10% at every corner: group +8.4 ps (revision B +8.9 ps), packetizer +3.7 ps, top +2.2 ps; flat: -7.4 ps (revision B -7.0 ps). The worst path of flat timing in both revisions and of revision A's top, `demod2_tdata[4]` into `u_group2`, passes no memory | sign-off and `flat_timing` |
| Hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | Estimates, for the reason of the setup row: group +2.2 ps (revision B +2.0 ps), packetizer +0.5 ps, top +4.6 ps, all at FF; flat +1.3 ps at FF | sign-off and `flat_timing` |
| APB clock | 100 MHz, asynchronous | constrained, crossings bounded at one core period, crossing check passes | sign-off |
| Modes | functional and scan shift at 100 MHz | both modes timed at every level | sign-off |
| Egress throughput | >= 0.99 beats per cycle | 1.000 in both revisions (workload run of the bench), 0.995 under bank contention | sign-off bench |
| Coverage | 90% of lines and branches | group 99.6% and 99.5% (revision B 99.6% and 99.0%), packetizer 99.1% and 96.9%, top 99.1% and 98.1%, no exclusions | sign-off, and CI |
| Mutants | 26 of 30 | 27 of 30 at every level and in revision B | sign-off, and CI |
| Port registers | within 5% of the period (53.3 ps) of their mean at every level | group 16.8 ps, packetizer 13.9 ps, top 9.0 ps | sign-off |
| Registers on paths between levels | within 30 ps of their mean (specification, section Clocking) | 16.8 ps at SS, 18.1 ps at TT, 21.5 ps at FF (run r13: 129.1 ps at SS) | `flat_timing` |
| Clock-pin slew | 60 ps at TT | group 29.0 ps, packetizer 28.8 ps, top 21.4 ps | sign-off |
| SLVT share | at most 28% of cells | 8.2% group (revision B 8.5%), 6.1% packetizer, 2.9% top, 6.6% of the design's cells (revision B 6.8%) | `slvt_share` |
| Starting utilization | group 52%, packetizer 54% | 51.9% and 53.9% at the floorplan | `floorplan_targets` |
| Channels between partitions | at most 12 um | 11.904 to 12.000 um | `floorplan_targets` |
| Outline | group 15,480, packetizer 12,335, top 105,940 um2 at most | 15,465, 12,323 and 105,840 um2 | sign-off goals |
| Routing layers | partitions M2 to M6, top M2 to M7, power M8 and M9 | as required; every level of revision A routed with no router violation (revision B's group, see the open items), and the sign-off routing and DRC checks pass at every level of both revisions | sign-off |
| Static IR drop | 3% per rail (2.0% top, 1.0% per partition) | group 0.44%, packetizer 0.20%, top 1.25% | sign-off |
| Size | about 118,000 placed cells, 38 SRAMs | 123,947 placed (specification, section Measured size), 38 SRAMs | runs r13 and r19 |
| Read to egress | within 11 cycles | 7 cycles in both revisions (RTL simulation) | `read_latency` |
| Scan | every flop on a chain, chains shift | 9 chains, 40,311 flops shifted in revision A; 40,326 in revision B, run by hand after the fix of `cec88bc` | `scan_shift` |
| Revision B moved cells | at most 300 | 0; 18 cells added, 1 removed, pins, special wires and clock tree unchanged | sign-off `frozen` and `goals`, compare report |
| Sign-off | SIGNOFF PASS at every level | revision A: group, packetizer and top PASS; revision B: group PASS, top 27 of 28 (`levels`, see above) | sign-off |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`) with its floorplan, clocking, budgets,
  derived and measured sizes and revision B's rule, the interface
  description (`doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- Two Murphi models of the group's messages and queue pipeline, the latter
  for both arbiter revisions (`make model`).
- The full RTL at `QUEUES_PER_GROUP` = 40, frozen at commit `09e26f9`, the
  reference model and the self-checking top-level testbench, with coverage
  above 90% of lines and branches at every level in CI and no exclusions.
  Revision B's RTL and testbench patches, with the arbiter's rules checked
  on both revisions in CI.
- Every level from synthesis to GDS with make stages, each redone when the
  content of its inputs changes: synthesis, scan, floorplan, power grid,
  placement, clock tree, global routing with repair, detailed routing, an
  ECO on the routed database, fill, GDS, netlist and SPEF, and the
  partitions' views at SS, TT and FF. Revision B's ECO stages on revision A's
  routed group: the patch proved equal to the revised arbiter, placed in the
  arbiter's fence, clocked from an existing leaf buffer, stitched into the
  existing chain, routed incrementally and repaired.
- SIGNOFF PASS at every level of revision A and of revision B's group in
  run r20, with both revisions in one `make signoff`.
- The clock arrival across levels (run r20): registers on paths between
  levels within 16.8 to 21.5 ps of their mean at each corner, from 129.1 ps
  at SS in run r13.
- The budget reference: every level's ports count from its own registers'
  mean, and flat timing counts the top's from the top's sign-off reference,
  which lies within 4.3 ps of the whole design's mean in run r20.
- Hold from partition outputs into top registers: +1.3 ps at FF in flat
  timing, from -2.3 ps in run r13.
- The ECO's timing against sign-off: the ECO renames nets named after their
  buffers, reads each corner's parasitics alone and the constraints after
  them, and the top's 15 ps port hold margin is gone. The ECO's own setup
  figure still lies 4.5 ps above sign-off's on the top's worst path, for the
  repeaters named under Open.
- Repeatable builds: two top builds of `3d6c943` gave byte-identical
  checkpoints from synthesis to `9_route.odb`, and byte-identical GDS,
  DEF, netlist and SPEF (run r20). Their ECO databases differ inside with
  equal sizes; the cause was not found. The partitions' stages repeat across
  runs r17, r19 and r20.
- Review finding R13: the top's global route has no overflow on any layer
  and uses 4.47% of M7 in run r20 (4.37% in run r13).
- The project's own sign-off scripts in `flow/checks/`, run by `make checks`:
  scan shift simulation, four-state reset simulation, read latency, SLVT
  share, floorplan targets and flat timing, each seen failing on a bad input
  (`runs/check_faults.rst`).
- `make handoff` for both revisions: run on run r20's databases, it wrote
  every level's views and its constraints of both modes read back clean at
  every level of both revisions.

Open:

- Flat timing misses setup by 7.4 ps (revision B 7.0 ps) on ingress paths
  into the west groups (`signoff/pending`). The top's own sign-off times the
  worst path at +2.2 ps on the group's nominal view, and flat timing adds the
  5% early derate of the 233 ps clock path inside `u_group2`. A setup margin
  in the top's ECO for paths that a partition captures is the fix this
  points to. Trial tW1 tried it on run r20's routed top and still read
  -7.4 ps on that path, because the ECO adds a repeater at each partition
  pin near its slew limit after its setup repair, 20.1 ps on this path,
  which the repair never sees (`runs/r20_release.rst`).
- Revision B's routing stage ends with 497 violations in the router's own
  report, 64 of them shorts, and does not fail on them; the sign-off
  command's routing and LVS checks of the final database find no short and
  no violation. The cause of the difference was not found.
- Release 1.0, which waits for flat timing.
- Revision B's scan shift check in `make signoff` failed in run r20 because
  revision B's top folder had no copy of the top's own chains; commit
  `cec88bc` links them. Run by hand in run r20's revision B tree after that
  link, it passes: 9 chains, 40,326 flops, each group chain 3,287 long.
- The Murphi model's "limit reached" sequence of revision B is reached by no
  bench run, and an enumeration of the RTL's ingress rule found it
  unreachable (specification, section Counterexamples and bench tests).
- The read interlock's hold is reached by one bench case at one alignment
  only.

## Using the repository

You need the machine's EDA tools: the sign-off command `signoff`, which is the
project's sign-off and must be installed, Yosys with `read_slang`, OpenROAD,
Verilator 5, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, GNU make
and Python 3. The Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, coverage, mutants) of every level, the group through placement with its flow and floorplan checks, and the early sign-off of every level, the top's against the partitions' floorplan views. About 20 minutes on 15 cores. |
| `make layout` | Every level from synthesis to GDS: the partitions, their hand-off views, then the top, in `build/`. |
| `make signoff` | Every level to GDS, the sign-off command on each level as soon as its layout is done (recorded in `runs/signoff.csv`, the top's after the partitions'), and the project's own checks (`make checks`) beside the top's sign-off run. A level's failed run is noted in `build/signoff/<level>.status`, the checks' exit in `build/checks.status`, and either fails the target at the end. It then builds revision B and signs it off in the same way. Use `make -j3 signoff SIGNOFF_JOBS=7`. From an empty folder the partitions took about 4 h 40 min in run r19, most of it the packetizer's detailed routing (3.6 hours, about 17 GB of memory), and revision A's top with its sign-off about two hours more in run r20. |
| `make upw_group-place` | One stage of one level: `synth`, `floorplan`, `scan_swap`, `gpl`, `stitch`, `place`, `tree`, `cts`, `groute`, `route`, `eco`, `final`, and `views` for a partition. |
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
On run r20's databases both modes read back clean at every level of both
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
