# Kallavesi-UPW

Kallavesi-UPW is the upstream pseudowire encapsulator of a remote PHY node
chip. It takes the bursts of four upstream RF port groups, each with two OFDMA
and eight SC-QAM channels, stores them per channel and flow in segment
memories, and sends them to the cable core's MAC as L2TPv3 pseudowire packets
over IPv4 on one 128-bit AXI4-Stream. It is built in ASAP7 at 937.5 MHz as a
top level, `upw_top`, with five hardened partitions: four copies of the group
partition `upw_group` (nine SRAMs each) and one packetizer `upw_packetizer`,
38 SRAMs in all.

![Top level after routing, run r7](runs/pictures/r7_upw_top_final.png)

The design is **not signed off**. In run r7 (`runs/r7_release.rst`) make built
both partitions from a clean clone, and `make signoff` then built the top and
ran the sign-off command whole on every level and the project's checks. The
group and the packetizer end in SIGNOFF PASS, the packetizer for the first
time. The top passes 27 checks, including routing, LVS, DRC, slack, port skew
and electrical, and fails one: a counter register that the port tap took in by
mistake has 82.3 ps of clock-pin slew at TT against 60 ps. Of the project's
own checks, five pass and flat timing fails: setup misses by 25.3 ps on
`demod2_` inputs into `u_group2` (31.2 ps in run r6), hold by 5.9 ps on a path
inside `u_group2`, and the registers on paths between levels spread up to
130.6 ps from their mean against the specification's 30 ps. The top was built
again from its tree with the port tap corrected (run r7b), which cleared that
pin but left port skew of 62.0 ps on two registers and one repeater at 335.2
ps of slew, so run r7's top is the best routed database. The RTL is frozen at
commit `09e26f9`. `make ci` passes.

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
top's floorplan stage measured it on the frozen RTL in runs r6 and r7, as in
runs r1 to r4. The specification, section Floorplan, derives it.

## Targets and results

The routed and sign-off figures come from run r7, on the RTL of `09e26f9`:
the partitions built by make from a clean clone of commit `db3f865`, the top
by `make signoff` at `b47486a`, and the sign-off command on every level with
`make checks` by `make signoff` at `16a9dc1`. Sign-off figures are the
sign-off command's, with its own extraction. Placement figures come from run
r1 (commit `c629cfb`). `make ci` passed 8 of 8 from a clean clone of `9833eaa`
in 19 minutes, beside run r7b's sign-off. The commits after it change only
documents and run records.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV, 32 ps uncertainty | 1066.6 ps, WNS >= 0 | group +7.3 ps, packetizer +4.4 ps, top +11.7 ps in the functional mode and +879 ps in shift mode (flat: -25.3 ps on `demod2_` inputs into `u_group2`, -15.7 ps into `u_group1`) | sign-off, run r7 |
| Hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | group +2.1 ps, packetizer +2.0 ps, top +1.8 ps, all at FF (flat: -5.9 ps at FF inside `u_group2`) | sign-off, run r7 |
| APB clock | 100 MHz, asynchronous | constrained, crossings bounded at one core period, crossing check passes | sign-off, run r7 |
| Modes | functional and scan shift at 100 MHz | both modes timed at every level | sign-off, run r7 |
| Egress throughput | >= 0.99 beats per cycle | 1.000 (workload run of the bench) | sign-off bench, run r7 |
| Coverage | 90% of lines and branches | group 99.6% and 99.5%, packetizer 99.1% and 96.9%, top 99.1% and 98.1%, no exclusions | sign-off, run r7, and CI |
| Mutants | 26 of 30 | 27 of 30 at every level | sign-off, run r7, and CI |
| Port registers | within 5% of the period (53.3 ps) of their mean at every level | group 25.1 ps, packetizer 12.3 ps, top 45.2 ps; flat, against the specification's 30 ps: 130.6 ps at SS | sign-off and `flat_timing`, run r7 |
| Clock-pin slew | 60 ps at TT | group 22.7 ps, packetizer 25.2 ps, top 82.3 ps on one register (`u_counters/ram_write_data[22]`) | sign-off, run r7 |
| SLVT share | at most 28% of cells | 8.2% group, 6.0% packetizer, 2.3% top, 6.6% of the design's 123,646 cells | `slvt_share`, run r7 |
| Starting utilization | group 52%, packetizer 54% | 51.9% and 53.9% at the floorplan | `floorplan_targets`, run r7 |
| Channels between partitions | at most 12 um | 11.904 to 12.000 um | `floorplan_targets`, run r7 |
| Routing layers | partitions M2 to M6, top M2 to M7, power M8 and M9 | as required; every level routed with no router violation | run r7 |
| Static IR drop | 3% per rail (2.0% top, 1.0% per partition) | group 0.44%, packetizer 0.22%, top 1.26% | sign-off, run r7 |
| Size | about 118,000 placed cells, 38 SRAMs | 107,420 placed cells before clock trees (run r1); 123,646 placed in run r7 (four groups of 15,531, packetizer 43,638, top 17,884), 38 SRAMs | runs r1 and r7 |
| Read to egress | within 11 cycles | 7 cycles (RTL simulation) | `read_latency`, run r7 |
| Sign-off | SIGNOFF PASS at every level | group PASS, packetizer PASS, top FAIL on clock-pin slew alone | run r7 |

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
  the repaired route, detailed routing, an ECO on the routed database that
  swaps Vt flavours only, fill, GDS, netlist and SPEF, and the partitions'
  hand-off views at SS, TT and FF, each corner in a session of its own. The
  top's clock trunk is built by hand, with repeaters at both ends of the east
  channel, a tap for the registers on its port paths, and balanced against the
  views' insertion delay (specification, section Clocking).
- SIGNOFF PASS of the group (runs r5, r6 and r7) and of the packetizer
  (run r7), both from make on a clean clone.
- A whole sign-off run of every level and the project's checks by `make
  signoff`, recorded in `runs/signoff.csv` (`runs/r7_release.rst`). The
  partitions' layouts came from an earlier make invocation on the same clone.
- The top's routing, LVS, slack, port skew and slew, open in run r6, all pass
  in run r7.
- Review finding R13: the top's global route in run r7 has no overflow on any
  layer and uses 4.5% of M7. The M7 demand map (`make congestion-map`) peaks
  at 96.3% of the tracks in one 5 um bin at the `ds_out_` pins.
- The project's own sign-off scripts in `flow/checks/`, run by `make checks`:
  scan shift simulation, four-state reset simulation, read latency, SLVT
  share, floorplan targets and flat timing, each seen failing on a bad input
  (`runs/check_faults.rst`). All but flat timing pass in run r7. No SDC
  limits clock-pin slew with `set_max_transition -clock_path`, so no
  clock-pin slew script is needed.

Open (each with its figure in `signoff/pending`):

- SIGNOFF PASS of the top, and so one `make signoff` from a clean checkout
  that passes at every level. Run r7's top fails only clock-pin slew at one
  register. Run r7b, on the corrected port tap, shows the tree's balance and
  the channel repeaters' slew both vary by tens of ps between builds: its
  port registers spread 62.0 ps from their mean and one repeater read
  335.2 ps of slew.
- The top's taps are balanced on placement estimates. At global route the
  wire from the branch buffer to the register tap read 67.8 ps against
  30.2 ps estimated in a trial, and in run r6's final layout the register
  tap arrived about 95 ps before the partitions' port registers. Balancing
  again on routed wires is the next step.
- Flat timing (run r7): setup -25.3 ps at SS on 10 `demod2_` paths into
  `u_group2` and -15.7 ps on 9 `demod1_` paths into `u_group1`, which the
  top's sign-off on the views does not see, although the flow now repairs
  those paths with 30 ps of margin; hold -5.9 ps at FF on a path inside
  `u_group2`, which passes in the group alone; and the registers on paths
  between levels spread up to 130.6 ps from their mean at SS against 30 ps.
- The route stage's own timing summary (`reports/route_summary.rpt`) still
  extracts with both corners loaded; the ECO stage times each corner alone.
  Mending the route stage reruns detailed routing at every level.
- The read interlock's hold and the held response of two groups answering
  together are not reached by any run; the specification and the review
  table say why.
- The functional ECO of the arbiter.

## Using the repository

You need the machine's EDA tools: the sign-off command `signoff`, which is the
project's sign-off and must be installed, Yosys with `read_slang`, OpenROAD,
Verilator 5, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, GNU make
and Python 3. The Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, coverage, mutants) of every level, the group through placement with its flow and floorplan checks, and the early sign-off of every level, the top's against the partitions' floorplan views. About 20 minutes on 15 cores. |
| `make layout` | Every level from synthesis to GDS: the partitions, their hand-off views, then the top, in `build/`. |
| `make signoff` | Every level to GDS, the sign-off command on each level as soon as its layout is done (recorded in `runs/signoff.csv`, the top's after the partitions'), then the project's own checks (`make checks`). A level's failed run is noted in `build/signoff/<level>.status` and fails the target at the end. It takes hours; use `make -j3`. |
| `make upw_group-place` | One stage of one level: `synth`, `floorplan`, `scan_swap`, `gpl`, `stitch`, `place`, `tree`, `cts`, `groute`, `route`, `eco`, `final`, and `views` for a partition. |
| `make congestion-map` | The M7 demand map of the top's global route, one pixel a 5 um bin, in `build/upw_top/reports/`. It needs ImageMagick's `convert`. |
| `make model` | The Murphi models, outside CI. |

Routing repeats exactly only at one thread count, so each level's OpenROAD
stages run at a fixed count set in the Makefile (`THREADS_upw_group` 6,
`THREADS_upw_packetizer` 8, `THREADS_upw_top` 8). `THREADS` (default 4)
sets it for the other OpenROAD runs, `SIGNOFF_JOBS` (default 4) the sign-off
command's parallel jobs and `BUILD` the build folder. A stage is
redone when the content of its inputs changes.

### Hand-off

Each partition hands the top, and chip integration, these files in
`build/<level>/`:

| File | Contents |
|---|---|
| `final.gds` | GDS with the cells' layouts (the memories stay empty boxes) |
| `views/<level>.lef` | LEF abstract of the routed partition |
| `views/<level>_SS.lib`, `views/<level>_TT.lib`, `views/<level>_FF.lib` | Timing views, each written in a session with that corner alone |
| `views/<level>_SS.sdc`, `views/<level>_TT.sdc`, `views/<level>_FF.sdc` | The constraints the views were written with, without a driving cell |
| `final.v` | Netlist without fill and tap cells |
| `final.spef` | Parasitics of the routed database |

The top writes the same netlist, SPEF and GDS. Its constraints by mode are
`flow/upw_top/upw_top.func.sdc` and `flow/upw_top/upw_top.shift.sdc`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the three levels and the shared wrappers |
| `tb/`, `model/` | Testbench, reference model and Murphi models |
| `flow/` | Yosys and OpenROAD scripts, SDCs and per-level settings |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface description and review table |
| `runs/` | Run table, run records and layout pictures |
| `tests/` | CI script |
