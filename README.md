# Kallavesi-UPW

Kallavesi-UPW is the upstream pseudowire encapsulator of a remote PHY node
chip. It takes the bursts of four upstream RF port groups, each with two OFDMA
and eight SC-QAM channels, stores them per channel and flow in segment
memories, and sends them to the cable core's MAC as L2TPv3 pseudowire packets
over IPv4 on one 128-bit AXI4-Stream. It is built in ASAP7 at 937.5 MHz as a
top level, `upw_top`, with five hardened partitions: four copies of the group
partition `upw_group` (nine SRAMs each) and one packetizer `upw_packetizer`,
38 SRAMs in all.

![Top level after routing, run r13](runs/pictures/r13_upw_top_final.png)

The design is **not signed off**, because the project's flat timing check
fails. Run r13 (`runs/r13_release.rst`) is one `make signoff` from a clean
clone of commit `e51aa78`. It built every level from synthesis to GDS, and
all three levels end in SIGNOFF PASS, the top timed on the partitions'
hand-off views. The project's checks all pass but flat timing, which times
the whole hierarchy on the final netlists and SPEF. It
misses setup by 48.5 ps on `demod2_` inputs into `u_group2`, hold by 2.3 ps
at FF on seven paths into the top's return FIFOs, and finds registers on
paths between levels up to 129.1 ps from their mean against 30 ps. The RTL
is frozen at commit `09e26f9`. `make ci` passes.

The flow has since been changed at flat timing's causes, so the figures
below are still run r13's unless they name another run. The top's clock
tree puts every register on a path between levels at one target arrival,
the top drives every partition pin from a buffer beside it, the ECO times
port paths as sign-off does, upsizes weak buffers and repeats every
partition pin near its slew limit, and placement no longer runs a step that
did not repeat between sessions. Trial tU7d built the top so on run r13's
partitions (`runs/tU_closure_trials.rst`): its sign-off timing, electrical
and clock checks pass (setup +12.0 ps, hold +4.7 ps), and flat timing
passes for the first time (setup +2.7 ps, hold +2.0 ps, registers on paths
between levels within 24.6 ps of their mean at SS against 129.1 ps in run
r13). The closing run with these changes, run r17 from a clean clone of
`bf6425f` (`runs/r17_release.rst`), passed the group's sign-off (setup
+8.4 ps, hold +2.2 ps) and was in the packetizer's detailed routing when
this work was landed, so the top has not been built with the current
scripts on rebuilt partitions.

Revision B of the group, the functional ECO of the bank arbiter, is in
progress: its specification, review, Murphi model, RTL and testbench
patches are done and pass, and its layout stages run up to detailed
routing (`runs/revb_layout_trials.rst`).

## RTL freeze and outline

The RTL is frozen at commit `09e26f9`. Its last change came from the
four-state reset simulation of run r4, which found the group's `enq_last`
unknown after reset while `enq_valid` was low: the register now loads the
word's last flag only with its valid. The changes before it, at commit
`acbf04a`, reset the beat flags at the partition and egress ports and gave
the downstream bus's output stage a name apart from its port. Later commits
change the testbench (a check of the scheduler's pick order and rate), the
flow and the documents, not the RTL.

The die outline is 460.08 x 230.04 um, twice as wide as tall, from the
partitions' starting utilizations (52% and 54%) and 12 um channels. The
top's floorplan stage measured it on the frozen RTL in runs r6, r7 and r13,
as in runs r1 to r4. The specification, section Floorplan, derives it.

## Targets and results

Sign-off figures come from run r13 (`make signoff` from a clean clone of
`e51aa78`), and the project's checks' from the same run, in which `make
signoff` ran them beside the top's sign-off. Sign-off figures are the
sign-off command's, with its own extraction. Placement figures come from run
r1 (commit `c629cfb`). Run r13 is the last run that reached every level;
run r17's group figures are in its record. `make ci` passed 10 of 10 from
clean clones of `15d420c` and `7d52387`, with the arbiter rules of both
revisions added; the later commits change only records, the README and
`signoff/pending`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV, 32 ps uncertainty | 1066.6 ps, WNS >= 0 | group +2.8 ps, packetizer +4.4 ps, top +33.0 ps in the functional mode (+19.3 ps to the outputs) and +857 ps in shift mode; flat: -48.5 ps on `demod2_` inputs into `u_group2` | sign-off and `flat_timing`, run r13 |
| Hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | group +1.6 ps, packetizer +2.0 ps, top +5.0 ps, all at FF; flat: -2.3 ps at FF on `u_group0`'s `ret_data` into the top's return FIFO | sign-off and `flat_timing`, run r13 |
| APB clock | 100 MHz, asynchronous | constrained, crossings bounded at one core period, crossing check passes | sign-off, run r13 |
| Modes | functional and scan shift at 100 MHz | both modes timed at every level | sign-off, run r13 |
| Egress throughput | >= 0.99 beats per cycle | 1.000 (workload run of the bench) | sign-off bench, run r13 |
| Coverage | 90% of lines and branches | group 99.6% and 99.5%, packetizer 99.1% and 96.9%, top 99.1% and 98.1%, no exclusions | sign-off, run r13, and CI |
| Mutants | 26 of 30 | 27 of 30 at every level | sign-off, run r13, and CI |
| Port registers | within 5% of the period (53.3 ps) of their mean at every level | group 25.1 ps, packetizer 12.3 ps, top 32.5 ps; flat, against the specification's 30 ps: 129.1 ps at SS | sign-off and `flat_timing`, run r13 |
| Clock-pin slew | 60 ps at TT | group 22.7 ps, packetizer 25.2 ps, top 25.5 ps | sign-off, run r13 |
| SLVT share | at most 28% of cells | 8.6% group, 6.0% packetizer, 2.2% top, 6.8% of the design's cells | `slvt_share`, run r13 |
| Starting utilization | group 52%, packetizer 54% | 51.9% and 53.9% at the floorplan | `floorplan_targets`, run r13 |
| Channels between partitions | at most 12 um | 11.904 to 12.000 um | `floorplan_targets`, run r13 |
| Routing layers | partitions M2 to M6, top M2 to M7, power M8 and M9 | as required; every level routed with no router violation, and the sign-off routing check passes at every level | run r13 |
| Static IR drop | 3% per rail (2.0% top, 1.0% per partition) | group 0.44%, packetizer 0.22%, top 1.26% | sign-off, run r13 |
| Size | about 118,000 placed cells, 38 SRAMs | 107,420 placed cells before clock trees (run r1); 123,646 placed in run r7 (four groups of 15,531, packetizer 43,638, top 17,884), 38 SRAMs | runs r1 and r7 |
| Read to egress | within 11 cycles | 7 cycles (RTL simulation) | `read_latency`, run r13 |
| Sign-off | SIGNOFF PASS at every level | group PASS, packetizer PASS, top PASS (28 checks passed) | run r13 |

## Size

`QUEUES_PER_GROUP` is 40, the planned value, because it brings the whole
design nearest the 118,000 placed cells of the plan
(`runs/trial_synthesis.rst`). Synthesized and placed kit cells of run r1
(commit `c629cfb`), taps and macros left out:

| Level | Synthesized | Placed | Estimate | Synthesized against estimate |
|---|---|---|---|---|
| `upw_group`, one copy | 13,898 | 13,856 | 22,000 | 37% below |
| `upw_packetizer` | 44,229 | 38,692 | 20,000 | 121% above |
| `upw_top`, own logic | 12,119 | 13,304 | 10,000 | 21% above |
| Whole design, four groups | 111,940 | 107,420 | 118,000 | 5% below |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`) with its floorplan, clocking, budgets and
  derived sizes, the interface description (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`).
- Two Murphi models of the group's messages and queue pipeline (`make model`).
- The full RTL at `QUEUES_PER_GROUP` = 40, frozen at commit `09e26f9`, the
  reference model and the self-checking top-level testbench, with coverage
  above 90% of lines and branches at every level in CI and no exclusions.
- Every level from synthesis to GDS with make stages: synthesis, scan,
  floorplan with pins off the straps, power grid, placement with oversized
  tie nets split, clock tree with gated branches balanced and scan chains laid
  again by clock arrival, repair, global routing with slew and hold rounds on
  the repaired route, detailed routing, an ECO on the routed database (Vt
  swaps, and a buffer half way along each wire whose slew a swap cannot
  clear), fill, GDS, netlist and SPEF, and the partitions' hand-off views at
  SS, TT and FF, each corner in a session of its own. The top's clock trunk
  is set on its sites by the floorplan and connected by hand in the tree
  stage: a head under the clock port, a buffer at the top of each spine
  channel, a spine buffer for the groups on each side, a branch for the
  packetizer and the register tap, two port taps, and a buffer beside each
  partition's clock pin, all balanced against the views' insertion delay
  (specification, section Clocking). No trunk wire crosses a partition or
  runs along the middle channel.
- SIGNOFF PASS of every level in run r13 (`runs/r13_release.rst`), one
  `make signoff` from a clean clone of `e51aa78` that built every level from
  synthesis to GDS and ran the sign-off command and the project's checks.
  It took 3 h 34 min with nothing else heavy on the machine. The group also
  passed in runs r5 to r10 and r12, the packetizer in runs r7 to r10 and r12.
- Every level built to GDS by one `make signoff` of a clean clone (run r9),
  the top through the flow's gate after global routing (a level setting,
  -80 ps at the top, whose flow constraints carry 30 ps of extra margin) and
  with signal M7 kept off the partitions' east and west faces, which cleared
  run r8b's shorts at the packetizer's east face.
- The top's DRC, LVS and routing checks, which run r12 failed on the rails
  of two rows that the tap stage had left whole across the die under the
  trunk buffers. The floorplan cuts the rows before it sets the buffers
  since commit `2772593`.
- Review finding R13: the top's global route has no overflow on any layer and
  uses 4.5% of M7 in run r7, 4.41% in run r9, 4.63% in run r12 and 4.37% in
  run r13. Run r13's M7 demand map (`make congestion-map`,
  `runs/pictures/r13_upw_top_m7_demand.png`) peaks at 98.5% of the tracks in
  one 5 um bin at the `ds_out_` pins.
- The project's own sign-off scripts in `flow/checks/`, run by `make checks`:
  scan shift simulation, four-state reset simulation, read latency, SLVT
  share, floorplan targets and flat timing, each seen failing on a bad input
  (`runs/check_faults.rst`). All but flat timing pass in runs r7, r9, r12
  and r13. No SDC limits clock-pin slew with `set_max_transition -clock_path`, so no
  clock-pin slew script is needed.

- The cause of the ECO's disagreement with sign-off on the top's port
  paths: nets named after their buffers lost their wires when the ECO read
  its own SPEF, 18.7 ps of clock at the port registers. The ECO and the route
  stage's summary now rename those nets, read each corner's parasitics
  alone and the constraints after them, and the top's 15 ps port hold margin
  is gone (specification, section Timing budgets).
- Repeatable builds: the top's downstream fences listed their cells in
  address order, which made every top build from the floorplan on differ;
  with the found order, two top builds from floorplan to final on run r13's
  partitions gave byte-identical checkpoints at 8 threads. The final stage
  clears the dates in the SPEF and GDS.
- The ingress into the west groups, in trial tU7d: the top's last repair
  round on the repaired global routes also repairs setup, and the ECO
  upsizes the weak buffer ahead of each partition pin buffer near its slew
  limit and gives that pin a repeater. The worst `demod1_` path went from
  -4.5 ps to a pass in the top's sign-off timing, and flat setup from
  -16.8 ps to +2.7 ps (`runs/tU_closure_trials.rst`).
- The cause of the group's clock-tree stage differing between runs:
  `optimize_mirroring` gave two different databases from one input in two
  sessions. It no longer runs, and three sessions from run r17's input gave
  one database.
- `make handoff` and the integration notes (`doc/integration.rst`).
- The budget reference (specification, section Timing budgets): every
  level's ports count from its own registers' mean, and flat timing counts
  the top's from the top's sign-off reference and fails when the whole
  design's mean lies more than 30 ps from it.

Open (`signoff/pending` lists flat timing with run r13's figure, the last full run of it):

- Flat timing of a full run. Run r13's misses stand in `signoff/pending`:
  setup -48.5 ps at SS on `demod1_` and `demod2_` inputs into the west
  groups, hold -2.3 ps at FF into the top's return FIFOs, and registers on
  paths between levels up to 129.1 ps from their mean. On run r13's
  partitions with the current top scripts (trial tU7d) it passes.
- One `make signoff` from a clean checkout in which every level passes and
  every project check passes. Run r17 (`runs/r17_release.rst`, a clean
  clone of `bf6425f`) is that run with every fix of the hierarchy's clock,
  budget reference, ingress, output hold, repeatability and ECO timing in
  it. It was stopped at landing in the packetizer's detailed
  routing, after the group's SIGNOFF PASS. Trial tU7d is the best top: on
  run r13's partitions it passes the top's timing, electrical and clock
  checks and flat timing, and its other sign-off checks were not run.
- The top's repeatability at the current commit. Two sessions of the
  group's clock-tree stage from one input now give one database (three
  byte-identical copies from run r17's input), but two top builds of one
  commit have been compared only at commit `000957f` with the fences' fix.
- The read interlock's hold and the held response of two groups answering
  together are not reached by any run; the specification and the review
  table say why.
- Revision B, the functional ECO of the bank arbiter. Done: its rule in the
  specification and the interface description, with a review of those
  sections by a reader given only the requirements (rows S6 to S13 of
  `doc/design_review.rst`); the Murphi model of both revisions (`make
  model`); the RTL patch and the testbench patch in `eco/revision_b/`,
  with the bench passing on both revisions, revision B's coverage and
  mutants passing, and the arbiter's rules checked on both revisions in CI;
  the layout stages up to detailed routing (`runs/revb_layout_trials.rst`);
  `make handoff` for revision A; the integration notes
  (`doc/integration.rst`). Not done: revision B's detailed routing, which
  stopped on `DRT-1231` at an untouched pin, and everything after it
  (timing, the frozen-layout comparison, the moved-cell count, views),
  revision B's sign-off configuration with its `[frozen]` table, both
  revisions in one `make signoff`, revision B's hand-off and release 1.0.
  The review found that the rule as the requirements state it (three beats
  held in the skid buffer) leaves the first fall of `in_tready` at full
  rate as it is in revision A: the contention workload's longest run of
  `in_tready` low is one cycle in both revisions, with 128 and 118 beats
  held back in its 800-cycle window.
- The shift-mode read-back of the hand-off constraints, which fails at
  every level with unconstrained endpoints whose cause is not settled.

## Using the repository

You need the machine's EDA tools: the sign-off command `signoff`, which is the
project's sign-off and must be installed, Yosys with `read_slang`, OpenROAD,
Verilator 5, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, GNU make
and Python 3. The Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, coverage, mutants) of every level, the group through placement with its flow and floorplan checks, and the early sign-off of every level, the top's against the partitions' floorplan views. About 20 minutes on 15 cores. |
| `make layout` | Every level from synthesis to GDS: the partitions, their hand-off views, then the top, in `build/`. |
| `make signoff` | Every level to GDS, the sign-off command on each level as soon as its layout is done (recorded in `runs/signoff.csv`, the top's after the partitions'), and the project's own checks (`make checks`) beside the top's sign-off run. A level's failed run is noted in `build/signoff/<level>.status`, the checks' exit in `build/checks.status`, and either fails the target at the end. Use `make -j3 signoff SIGNOFF_JOBS=7`: it took 3 h 34 min in run r13, with nothing else heavy on the machine. The packetizer's detailed routing alone takes two hours and about 17 GB of memory. |
| `make upw_group-place` | One stage of one level: `synth`, `floorplan`, `scan_swap`, `gpl`, `stitch`, `place`, `tree`, `cts`, `groute`, `route`, `eco`, `final`, and `views` for a partition. |
| `make congestion-map` | The M7 demand map of the top's global route, one pixel a 5 um bin, in `build/upw_top/reports/`. It needs ImageMagick's `convert`. |
| `make model` | The Murphi models of both arbiter revisions, outside CI (about eight minutes). |
| `make handoff` | The hand-off views of every level from its final database, in `build/handoff/revision_a/` (see below). Run it after `make layout`. |
| `make revision-b-source` | Revision B's sources: the committed files with the patches of `eco/revision_b/` applied, in `build/revision_b/src`. |
| `make revisions-bench` | The sign-off command's lock, design and bench checks of the group on revision A and on revision B. |
| `make revision-b-layout` | Revision B's group from revision A's routed group database: synthesis of the patched RTL, the netlist patch and its proof, placement in the arbiter's fence, clocking, scan stitching, incremental routing, the timing ECO, fill, views and the comparison with revision A, in `build/revision_b/upw_group/`. |
| `make revision-b-top` | The top's final stage again on revision A's routed top in `build/revision_b/upw_top/`, so that its GDS holds the revision B group. |
| `make revision-b-signoff` | The sign-off command on revision B's group (with its `[frozen]` table) and top, and the project's checks on revision B, inside `build/revision_b/src`. `make signoff` runs it too. |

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
On run r13's databases both modes read back clean at every level.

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
