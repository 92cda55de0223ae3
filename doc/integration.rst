Kallavesi-UPW integration notes
===============================

Kallavesi-UPW is delivered as one hardened block, ``upw_top``, with five
hardened partitions inside it: four instances of ``upw_group``
(``u_group0`` to ``u_group3``) and one ``upw_packetizer``
(``u_packetizer``). The die is 460.08 x 230.04 um, twice as wide as tall,
as run r22's floorplan check measured it. Two revisions are delivered.
Revision A is the base. Revision B changes the bank arbiter of the group
partition, so all four instances change together, and keeps the outline,
pins, clock tree and power grid of revision A. What the block does at its
ports is given in the interface description, and how it works inside in the
specification.

The figures on this page come from run r22 unless another run is named.
Run r22 is the release run of commit ``fd0369e``, whose group RTL carries
the mends of the design review's rows D1 to D5. The group was laid out from
synthesis at commit ``f67afe8``. The packetizer's layout is run r21's,
copied into the run, and make found its netlist byte-identical and redid
none of its stages. The top was built from synthesis, and its ECO stage was
run again at ``fd0369e`` to add one hold buffer (section Port timing).
Revision B's group was laid out on run r22's revision A group at
``56b1318``. Every level of both revisions passes sign-off, and revision
B's project checks pass but floorplan targets. A figure that
is still given for run r20 or run r13 was measured on the layout of the
RTL before the mends.

The delivered layout is run r24's, which carries the scheduler mend of row
D6 in the packetizer and was built from synthesis at every level. Its
group repeats run r22's layout. Its packetizer and top are new, and the
top's ECO repairs paths through partition pins to 20 ps more setup slack.
Every level of both revisions passes sign-off in run r24, and the README
gives its slacks, port-register spreads, IR drop and scan counts. The
insertion delays, balance points, per-chain lengths and path tables of
the packetizer and the top on this page were not read again from run r24.

Every setup and hold slack on this page is an estimate. Every level times its
memories (38 in all) from the kit's views, which hold one typical operating
condition and are derated by 10% at every corner.

Pins
----

Every signal pin of ``upw_top`` stands on the die edge given below. Pins on
the east and west edges are on M4 or M6, and pins on the north and south
edges on M5 or M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``core_clk`` and ``core_rst_n`` within 2 um of the die's vertical
       centre line (x = 230.04 um), ``mac_`` above the packetizer, and
       ``ds_in_data`` above the east spine channel.
   * - East
     - ``demod0_`` to ``demod3_``, each in a span of 12 um, in group order
       from north to south around the middle channel (y = 91.02 to
       139.02 um).
   * - South
     - ``ds_out_data`` below the east spine channel.
   * - West
     - ``apb_clk``, ``apb_rst_n`` and the other ``apb_`` ports within 20 um
       of the middle channel's centre line, then ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out`` in the 20 um below them.

The top routes its signals up to M7 and its power on M8 and M9. Its abstract
is written with every occupied layer obstructed across the whole block, so
you cannot route a chip signal over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Enters
     - Clocks
   * - ``core_clk``
     - 937.5 MHz (1066.6 ps)
     - North edge, within 2 um of the centre line
     - Every register except the APB slave
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - West edge, beside the APB ports
     - The APB slave and the APB side of the register bus

The uncertainty is 32 ps for setup and 8 ps for hold on both clocks. Every
path between the two clocks passes a two-register synchronizer or carries a
word held stable by the register-bus handshake. Each is bounded at
1066.6 ps without clock latency and has no hold check, so you need not
balance ``apb_clk`` against ``core_clk``.

A head buffer stands under the ``core_clk`` port, and the top's trunk runs
from it along the north strip and down both spine channels to the
partitions' clock pins and to the top's own taps. The trunk is balanced at
SS to one target arrival, the latest of the balance points. These are each
partition instance's clock pin plus its port insertion delay, and the
median arrival of each tap's registers. Every register on a path between
levels, and every register joined to a top port, must be clocked within
30 ps of the target at every corner (specification, section Clocking). In
run r22 the top's ECO stage left the balance points between 428.9 ps
(``u_group2``) and 450.5 ps (``u_packetizer``) at SS. Its last trim pass
aimed at 443.5 ps, and the packetizer's clock pin ended 7.0 ps later than
that.

The port budgets assume that your registers on the other side of the ports
are clocked with the top's reference register (section Port timing), so you
must deliver ``core_clk`` to the port earlier than to those registers by
the top's insertion delay:

.. list-table:: Insertion delay, functional mode, run r22
   :header-rows: 1

   * - Corner
     - Top's port registers, ``core_clk``
     - Registers on paths between levels
     - Top's port registers, ``apb_clk``
   * - SS
     - mean 442.9 ps, farthest 451.0 ps (``downstream_first[2]``)
     - 426.4 to 467.0 ps, mean 447.0 ps
     - mean 135.2 ps
   * - TT
     - mean 330.4 ps, farthest 336.4 ps
       (``g_return[1].u_fifo/g_entry[5].stored[21]``)
     - 315.0 to 350.5 ps, mean 333.6 ps
     - mean 99.4 ps
   * - FF
     - mean 266.6 ps, farthest 257.9 ps (``u_register_bus.core_ready``)
     - 252.2 to 284.9 ps, mean 269.5 ps
     - mean 79.1 ps

The top's port registers (292 for ``core_clk`` and 84 for ``apb_clk``) are
measured by the top's sign-off on the partitions' views. The mean is that of
every top register on the clock. Revision B's top sign-off reads the same
figures, since its layout is revision A's top. The registers on
paths between levels (6,110 at SS) are measured by flat timing on the final
netlists and parasitics of every level, and include the partitions' port
registers. At SS they lie from 24.1 ps before to 16.5 ps after the latest
balance point (450.5 ps), and at every corner within 20.6 ps of their own
mean. On revision B they lie within 20.5 ps of their mean.

The partitions' views carry their own port insertion delay, measured from
the partition's clock pin in the session of each corner. The top of each
revision is signed off with its own revision's group views:

.. list-table:: Port insertion delay from the partition's clock pin (ps, nominal), run r22
   :header-rows: 1

   * - Partition
     - Registers
     - SS
     - TT
     - FF
   * - ``upw_group``, revision A
     - 276
     - 219.8 to 243.5, mean 231.5
     - 166.8 to 189.0, mean 177.6
     - 137.1 to 158.3, mean 147.3
   * - ``upw_group``, revision B
     - 276
     - 219.9 to 243.4, mean 231.6
     - 167.0 to 188.9, mean 177.7
     - 137.2 to 158.1, mean 147.3
   * - ``upw_packetizer``
     - 490
     - 233.2 to 250.7, mean 242.4
     - 176.9 to 192.4, mean 185.2
     - 145.0 to 159.4, mean 152.6

The timing views of the top count every arc from its clock port, so the
insertion delay is already inside them.

Resets
------

Both resets are active low and asynchronous to both clocks. Each enters its
own domain through a two-register synchronizer, so it is asserted and
released synchronously inside.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles (8.53 ns)
     - The core initializes for at most 300 ``core_clk`` cycles.
       ``STATUS.CORE_READY`` then reads 1.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles (40 ns)
     - The APB slave is idle and ``apb_pready`` can rise again.

While the core domain is in reset or initializing, no demodulator stream
accepts a beat and ``mac_tvalid`` stays low. An APB access to a core register
in that time ends with ``apb_pslverr``. Each reset may be applied alone or
with the other, and neither domain waits for the other. The downstream bus
registers are never reset. With ``test_mode`` at 1 both resets bypass their
synchronizers. The interface description (section Clocks and resets) gives
what each reset does to the state that you can see.

In run r22 the reset simulation released every level of revision A with
the minimum lengths (8 cycles of ``core_rst_n`` at the top, 6 at a
partition, and 4 cycles of ``apb_rst_n``) and found all 28 control outputs
known. On revision B it found the same 28 outputs known.

Port timing
-----------

Every budget below is the time outside the block, counted from the clock
arrival at a reference register inside it. That register is the one nearest
the mean clock arrival of the top's own registers, partitions and memories
left out. The minimum outside delay is 0 ps at every top port. The block was
signed off with a ``BUFx4_ASAP7_75t_L`` driving every input and 8 fF on every
output, and with a slew limit of 300 ps.

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside delay
   * - Demodulator streams
     - ``demodN_tdata``, ``demodN_tvalid``, ``demodN_tlast``, ``demodN_tid``
     - ``core_clk``
     - 480 ps in
   * -
     - ``demodN_tready``
     - ``core_clk``
     - 480 ps out
   * - MAC egress
     - ``mac_tdata``, ``mac_tkeep``, ``mac_tlast``, ``mac_tvalid``
     - ``core_clk``
     - 430 ps out
   * -
     - ``mac_tready``
     - ``core_clk``
     - 430 ps in
   * - Downstream bus
     - ``ds_in_data``, ``ds_out_data``
     - ``core_clk``
     - 530 ps in and out
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - 4 ns in and out
   * - Scan
     - ``scan_in``, ``scan_out``, chains 0 to 5
     - ``core_clk``
     - 300 ps in and out
   * -
     - ``scan_in[6]``, ``scan_out[6]``
     - ``apb_clk``
     - 4 ns in and out
   * - Resets
     - ``core_rst_n``, ``apb_rst_n``
     - none
     - Bounded at one period of their own clock to the first synchronizer
       stage, without clock latency and with no hold check.
   * - Test control
     - ``scan_en``, ``test_mode``
     - none
     - Held at 0.

In the shift mode both clocks run at 10 ns, ``scan_en`` and ``test_mode``
are held at 1, and every port has 4 ns in and out.

Sign-off times each corner in a session of its own and picks that corner's
reference register. In run r22 revision A's top sign-off took these
register clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` ports
     - ``apb_clk`` ports
   * - SS
     - ``g_return[0].u_fifo/write_select[0]/CLK`` (442.9 ps)
     - ``u_apb.bridge_address[14]/CLK``
   * - TT
     - ``g_return[2].u_fifo/g_entry[7].stored[20]/CLK`` (330.4 ps)
     - ``u_apb.response_data[25]/CLK``
   * - FF
     - ``g_return[2].u_fifo/g_entry[5].stored[9]/CLK`` (266.7 ps)
     - ``u_apb.response_data[13]/CLK``

Flat timing reads the top's constraints as sign-off does and counts the
top's ports from the same ``core_clk`` registers.

The hand-off constraints use one register for all three corners, the
register clock pin nearest the mean arrival at SS, TT and FF together, one
for the ``core_clk`` ports and one for the ``apb_clk`` ports. You find it as
the ``-reference_pin`` of every ``set_input_delay`` and
``set_output_delay`` in the file. ``make signoff`` does not write the
hand-off, and ``make handoff`` was not run in run r22, so this page does
not name it.

The top's sign-off times it on the partitions' views, and flat timing
times the whole hierarchy on the final netlists and parasitics:

.. list-table:: Run r22, slacks estimated on typical-only memory views
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Top's sign-off, setup at SS, functional mode
     - +10.4 ps
     - as revision A
   * - Top's sign-off, hold at FF
     - +4.5 ps
     - as revision A
   * - Top's sign-off, port registers from their mean
       (the specification's 53.3 ps)
     - 8.1 ps at SS, 5.9 ps at TT, 8.8 ps at FF
     - as revision A
   * - Flat timing, setup
     - +1.5 ps at SS
     - +1.6 ps at SS
   * - Flat timing, hold
     - +1.3 ps at FF
     - +1.3 ps at FF
   * - Flat timing, registers on paths between levels from their mean
       (the specification's 30 ps)
     - 20.6 ps at SS, 18.6 ps at TT, 17.3 ps at FF
     - 20.5 ps at SS, 18.5 ps at TT, 17.2 ps at FF
   * - Flat timing, mean of every register from the top's reference
       (the specification's 30 ps)
     - 1.5 ps at SS, 0.6 ps at TT and FF
     - 1.4 ps at most

Flat timing passes on revision A in run r22. Its worst setup path is
``demod1_tdata[2]`` into the ingress capture register of ``u_group1``
(+1.5 ps), followed by ``demod2_tdata[12]`` into ``u_group2`` (+2.3 ps).
The worst setup path of the top's sign-off starts at the same input and
ends at the group's pin (``u_group1/in_tdata[2]``, +10.4 ps).

The top's first sign-off in run r22 failed hold at FF by 0.28 ps on one
endpoint, ``ds_in_data[2]`` to ``downstream_first[2]/D``. The ECO's last
hold round could not slow that path further with Vt swaps, so the ECO now
places a ``BUFx2`` RVT buffer beside such an endpoint when its setup slack
allows. The ECO was run again with that buffer, and the endpoint then reads
+18.9 ps of hold at FF in the top's sign-off, which passes. Revision B's
project checks pass but floorplan targets, whose recorded-area rule the
ECO's added cells exceed by 0.52% (``signoff/pending``).

The memory paths behind each level's worst setup and hold slack are the
ones to time again once corner views of the memories exist. ``make
memory-paths`` reads them from each sign-off run's endpoint table. That
table holds only the worst path of each endpoint, so a memory path that is
not its endpoint's worst path is not seen. In run r22 it gives:

.. list-table:: Worst paths and worst memory paths, run r22
   :header-rows: 1

   * - Level
     - Check
     - Worst path
     - Worst memory path
   * - ``upw_group``, revision A
     - setup at SS
     - +5.3 ps, ``in_tdata[17]`` to ``u_ingress/capture_data[17]/D``
     - +37.4 ps, ``u_engine/read_segment[1]/QN`` to
       ``g_bank[3].u_bank.u_ram/wd_in[51]``
   * -
     - hold at FF
     - +2.1 ps, ``u_ingress/g_channel[11].words[8]/QN`` to
       ``u_ingress/g_channel[9].words[8]/SI``
     - +2.4 ps, ``u_skid.g_slot[0].data[16]/QN`` to
       ``g_bank[2].u_bank.u_ram/wd_in[16]``
   * - ``upw_group``, revision B
     - setup at SS
     - +5.8 ps, ``in_tdata[17]`` to ``u_ingress/capture_data[17]/D``
     - +39.5 ps, ``u_engine/read_segment[6]/QN`` to
       ``g_bank[3].u_bank.u_ram/wd_in[63]``
   * -
     - hold at FF
     - +2.1 ps, ``u_ingress/g_channel[11].words[8]/QN`` to
       ``u_ingress/g_channel[9].words[8]/SI``
     - +2.4 ps, ``u_skid.g_slot[0].data[16]/QN`` to
       ``g_bank[2].u_bank.u_ram/wd_in[16]``
   * - ``upw_packetizer``
     - setup at SS
     - +3.7 ps, ``u_input.rsp_queue[5]/QN`` to
       ``u_queue_table/g_group[0].g_queue[29].u_deadline_gate.u_icg/ENA``
     - +263.3 ps, ``u_header_queue.read_pointer[2]/QN`` to
       ``u_header_builder.u_session_ram.u_ram/addr_in[1]``
   * -
     - hold at FF
     - +0.5 ps, ``u_input.enq_queue[4]/QN`` to
       ``u_header_queue.g_entry[14].entry[2]/SI``
     - +7.0 ps, ``u_header_builder.flow[0]/QN`` to
       ``u_header_builder.u_session_ram.u_ram/addr_in[0]``
   * - ``upw_top``, revision A
     - setup at SS
     - +10.4 ps, ``demod1_tdata[2]`` to ``u_group1/in_tdata[2]``
     - +208.3 ps, ``u_counters/u_ram.u_ram/rd_out[40]`` to
       ``u_counters/ram_write_data[63]/D``
   * -
     - hold at FF
     - +4.5 ps, ``g_return[0].u_fifo/g_entry[3].stored[81]/QN`` to
       ``g_return[0].u_fifo/g_entry[5].stored[104]/SI``
     - +7.5 ps, ``u_counters/ram_write_data[30]/QN`` to
       ``u_counters/u_ram.u_ram/wd_in[30]``

At the top only the top's own memory (``u_counters/u_ram``) counts, not
the partitions' pins. Revision B's packetizer, signed off again inside
revision B's tree, gives the same four paths as revision A's. Revision B's
top gives the same four paths as revision A's top.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V at the typical
corner. Its supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch of each pair
     - Extent
   * - M9
     - vertical
     - 1.6 um
     - 1.6 um
     - 21.6 um
     - whole die, supply pins
   * - M8
     - horizontal
     - 1.6 um
     - 1.6 um
     - 21.6 um
     - whole die
   * - M7
     - vertical
     - 0.544 um
     - 0.544 um
     - 10.8 um
     - whole die, takes the partitions' M6 pins

The M8 and M9 straps are drawn at an offset of 4.0 um and run to the die
boundary. Take the exact shapes from the abstract. You must connect every M9
strap of both nets to the chip's grid above it. The sign-off analysis feeds
each supply at the top's M9 pins, so the drop figures below hold only when
every strap is held at the supply.

The static drop limit is the specification's 3% per rail (21 mV of 0.7 V),
shared out between the levels because their drops add. The 3% starts at the
M9 pins, so any drop in your grid above them comes on top of it.

.. list-table:: Static IR drop, worst of ``VDD`` and ``VSS``, run r22
   :header-rows: 1

   * - Level
     - Share
     - Revision A
     - Revision B
   * - ``upw_top``, from its M9 pins to every partition pin and top cell
     - 2.0% (14 mV)
     - 1.28% (8.94 mV)
     - 1.28% (8.94 mV)
   * - ``upw_group``, from its own M6 pins
     - 1.0% (7 mV)
     - 0.91% (6.36 mV)
     - 0.91% (6.36 mV)
   * - ``upw_packetizer``, from its own M6 pins
     - 1.0% (7 mV)
     - 0.20% (1.43 mV)
     - 0.20% (1.43 mV)

The worst stack, the top and a group, is therefore 2.19% in revision A.
The top's worst point lies over ``u_group2``. Revision B's top reads the
same. The
memories' timing views carry no power, so the analysis adds 1.2 mW for
each 256x64 and 0.7 mW for each 256x32, 43.6 mW for the 38 memories of the
die, to the power of the bench's workload run. The drop figures are
therefore estimates.

Test
----

The block has full scan with seven chains. Each chain stays within one
level and one clock, so no chain needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Use
   * - ``scan_en``
     - 1
     - Shift enable, and the test enable of every clock gate
   * - ``test_mode``
     - 1
     - Takes both resets straight from their ports
   * - ``scan_in``, ``scan_out``
     - 7 each
     - One chain per bit

.. list-table:: Chains, run r22
   :header-rows: 1

   * - Chain
     - Contents
     - Clock
     - Length, revision A
     - Length, revision B
   * - 0 to 3
     - ``u_group0`` to ``u_group3``
     - ``core_clk``
     - 3,467 each, inverting
     - 3,470 each, not inverting
   * - 4
     - ``u_packetizer``
     - ``core_clk``
     - 9,360, not inverting
     - as revision A
   * - 5
     - The top's core domain
     - ``core_clk``
     - 5,083, inverting
     - as revision A
   * - 6
     - The top's APB domain
     - ``apb_clk``
     - 88, not inverting
     - as revision A

Every scan flip-flop of the design has an inverted output only, so a chain
with an odd count of them inverts. The three flip-flops of revision B
therefore make chains 0 to 3 non-inverting, and your test patterns for
those chains must differ between the revisions.

Run r22's scan shift simulation passed on revision A with nine chains, the
seven at the top's ports and each partition's own, 41,226 flip-flops in
all, and on revision B with 41,241, its group chains being 3,470 long. ``make
revision-b-top`` links revision A's top chain list (``scan_chains.txt``)
into revision B's top build folder, since the top's own chains do not
change.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` at 1066.6 ps, ``apb_clk`` at 10 ns
   * - ``shift``
     - 1
     - 1
     - Both at 10 ns

Revisions A and B
-----------------

Revision B changes only who wins when a pair read of the group's segment
banks meets a skid buffer write on the same bank pair. In revision A the
read always wins. In revision B the write wins once the skid buffer holds
three words or more, all in the pair being read, unless the read has
already been held in each of the two cycles before. The specification
(section Bank arbiter revision B) gives the rule.

The ports, their budgets and the top's constraints are the same in both
revisions. What you can see at the ports differs as follows.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Revision A
     - Revision B
   * - Cycles running that bank arbitration can hold a read
     - 0
     - 2
   * - Longest hold of one read, read interlock included
     - 2 cycles
     - 2 cycles
   * - Bank read to the first payload beat on ``mac_tdata``, idle design
       (the specification's limit is 11 cycles)
     - 7 cycles in run r22, at most 9 with holds
     - not measured in run r22, at most 9 with holds
   * - ``demodN_tready`` low from read contention
     - one cycle at a time
     - one cycle at a time, with some falls removed
   * - Egress beats per cycle under saturated load, with mixed bursts and
       with 4,000-byte bursts (the specification's limit is 0.99)
     - 1.0000 and 1.0000 in run r22
     - 1.0000 and 1.0000 in run r22

Revision B removes a ``demodN_tready`` fall only within two cycles after a
cycle in which the stream delivered no beat, so at full rate the first fall
of every run of contention is the same in both revisions. In either
revision a held read leaves a gap in its group's return data, and
``mac_tvalid`` can fall between two beats of one packet when the egress
buffer has no beats in hand. In revision B the arbiter can hold reads as
well, so such gaps can occur more often. The interface description
(sections Demodulator streams and MAC egress) states these bounds.

The testbench's contention workload (specification, section Contention
workload) reports the figures below in its first pass. They carry no limit.

.. list-table::
   :header-rows: 1

   * - Bench figure
     - Revision A
     - Revision B
   * - ``revision_R_egress_beats_per_cycle``
     - 0.9925
     - 0.9925
   * - ``revision_R_in_tready_low_longest_cycles``
     - 1
     - 1
   * - ``revision_R_in_tready_low_fraction``
     - 0.1600
     - 0.1462

All three come from the group's sign-off bench of run r22.

The ECO adds three flip-flops to each group's arbiter and keeps the rest of
revision A's layout. Its compare stage checks the revision B group against
revision A and fails if any of the following changed:

- the die area and the rows,
- the macros, their places and orientations, and the fence boxes,
- the pin shapes,
- the power grid's special wires and vias,
- the cells of the clock tree,
- more than 300 existing cells moved.

The group's abstract therefore has the same outline and pins, and the top's
floorplan, pins, clock tree and power grid stay as in revision A. In run
r22 the netlist patch of the arbiter removed one cell and added 17, the
three new flip-flops among them, and was proved equivalent to the revised
arbiter. The new flip-flops (``u_arbiter/held_run[0]``,
``u_arbiter/held_run[1]`` and ``u_arbiter/skid_high``) hang on the existing
leaf ``clknet_leaf_50_core_clk_regs``, which goes from 5 to 8 sinks, and
join the group's chain after ``u_arbiter/skid_count[2]`` at position 241.
No existing cell moved. The compare report reads:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Die area, rows, macros, fence boxes
     - 1, 1023, 9, 1
     - unchanged
   * - Pin shapes
     - 1211
     - unchanged
   * - Special wire shapes (``VDD`` and ``VSS``)
     - 58636
     - unchanged
   * - Clock tree cells
     - 1194
     - unchanged
   * - Existing cells moved (the specification's limit is 300)
     -
     - 0
   * - Cells removed, added
     -
     - 1, 17
   * - Existing cells with another master
     -
     - 16

The timing ECO on the patched database made 17 Vt swaps and took setup at
SS from -1.0 ps to +4.3 ps in the flow's own timing. Its incremental
detailed route stopped on DRT-1231 (a pin without access point) in its
first round, and every signal net (15,929) was then routed again from its
guides. The router's report leaves 299 violations, while sign-off's routing,
DRC and LVS checks pass. Revision B's group passes sign-off in run r22, its
``frozen`` checks and its bench's pressure runs among them. The sign-off
command gave these figures against revision A's group, the slacks estimated
on typical-only memory views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup at SS
     - +5.3 ps
     - +5.8 ps
   * - Hold at FF
     - +2.1 ps
     - +2.1 ps
   * - Registers
     - 3,467
     - 3,470
   * - Placed cells
     - 16,618
     - 16,634
   * - Timed endpoints
     - 15,894
     - 15,906

On revision B's final database the sign-off command's routing check found
0 rule violations and 0 shorts, its LVS check passed, and its DRC check
passed on the 36 of 176 windows that it ran.

Revision B's top is revision A's routed top with its final stage run
again, so that its GDS holds the revision B group.

Building each revision
----------------------

Run every command from the repository root. ``BUILD`` sets the build folder
(``build`` by default).

.. list-table:: Revision A
   :header-rows: 1

   * - Command
     - What it does
   * - ``make layout``
     - Every level from synthesis to GDS: the partitions, their views, then
       the top.
   * - ``make views``
     - The partitions' abstracts and timing views from their routed
       databases. ``make layout`` writes them too.
   * - ``make signoff``
     - Every level to GDS, the sign-off command on each level, and the
       project's own checks, for both revisions.
   * - ``make signoff-upw_group``, ``make signoff-upw_packetizer``,
       ``make signoff-upw_top``
     - The sign-off command on one level, after its layout. The top's run
       follows the partitions' runs, whose records it reads.
   * - ``make handoff``
     - The hand-off of every level of both revisions into
       ``build/handoff/revision_a`` and ``build/handoff/revision_b``, from
       the final databases as they stand. Run ``make layout`` and
       ``make revision-b-top`` first.
   * - ``make handoff-revision_a-upw_group``
     - The hand-off of one level. The top reads its partitions' hand-off
       views, so hand off the partitions first.
   * - ``make revision-a-bench``, ``make revision-a-coverage``
     - The group's lock, design and bench checks, and its coverage and
       mutants, into ``build/revision_a``.

Revision B starts from revision A's group. Build the group of revision A
through its final stage first (``make upw_group-final``), because the
revision B layout reads its synthesized netlist, its ECO database, its scan
chains and its final database.

.. list-table:: Revision B
   :header-rows: 1

   * - Command
     - What it does
   * - ``make revision-b-source``
     - Copies the files that the group and its bench read into
       ``build/revision_b/src`` and applies the patches of ``eco/revision_b``,
       the RTL patch first. It stops if a patch does not apply exactly.
   * - ``make revision-b-bench``
     - The lock check, then the design and bench checks of the patched
       group.
   * - ``make revision-b-coverage``
     - Coverage and mutants of the patched group.
   * - ``make revisions-bench``
     - The bench of both revisions. Either failure fails the target.
   * - ``make revision-b-layout``
     - The group's revision B layout in ``build/revision_b/upw_group``:
       synthesis of the patched sources, the netlist patch of the arbiter
       with its equivalence proof, the patch placed, clocked, stitched and
       routed on revision A's database, revision A's timing ECO, fill, GDS,
       the views, and the compare report
       (``reports/eco_b_compare.rpt``).
   * - ``make revision-b-top``
     - The top's final stage again in ``build/revision_b/upw_top``, from
       revision A's routed top, so that its GDS holds the revision B group.
       Nothing of the top's layout is rebuilt.
   * - ``make revision-b-signoff``
     - The sign-off command on the revision B group (with its ``[frozen]``
       table against revision A's group) and on the top with the revision B
       group views, then the project's checks on revision B's build root.
       Run ``make signoff-upw_packetizer`` first, because the top's run reads
       the packetizer's.
   * - ``make handoff-revision_b``
     - The hand-off of every level into ``build/handoff/revision_b``.

``make signoff`` builds and signs off both revisions. Revision B's runs and
checks go inside ``build/revision_b/src``, where ``build`` leads to
``build/revision_b``, so that the levels' own configurations read revision
B's layouts there.

Run r22 gives no build times, because its make targets were started by
hand in an overlapping order and its packetizer's layout was copied from
run r21. The times below are run r20's, taken from its file dates
(UTC), and were measured on the layout of the RTL before the mends. Make
kept the partitions and revision B's group of an earlier run in run r20, so
only the parts that it ran are listed:

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - End
     - Time
   * - Top's layout, synthesis to GDS
     - 15:40
     - 16:32
     - 52 min
   * - Sign-off of ``upw_group``
     - 15:43
     - 16:02
     - 19 min
   * - Sign-off of ``upw_packetizer``
     - 15:46
     - 16:15
     - 29 min
   * - Sign-off of revision B's ``upw_group``
     - 16:02
     - 16:21
     - 19 min
   * - Revision B's top, final stage
     - 16:32
     - 16:34
     - 2 min
   * - Project's checks, revision A
     - 16:32
     - 17:01
     - 29 min
   * - Sign-off of ``upw_top``, revision A
     - 16:32
     - 17:49
     - 77 min
   * - Project's checks, revision B
     - 17:01
     - 17:17
     - 16 min, with the scan shift simulation stopped early

Run r13, the last ``make signoff`` that built every level from a clean
checkout to the end, took 3 h 34 min on the RTL before the mends.

What the hand-off holds
-----------------------

``make handoff`` writes one folder per level under
``build/handoff/revision_a`` and ``build/handoff/revision_b``, and a ``logs``
folder beside them with each level's log and the constraint checks'
reports.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - Layout. The top's holds the partitions' layouts, and the memories
       stay empty cells.
   * - ``<level>.v``
     - Netlist, written from the final database. The top's instantiates the
       partitions, whose netlists are in their own folders.
   * - ``<level>.spef``
     - Parasitics from one extraction with the kit's only RC rule set, for
       every corner.
   * - ``<level>.lef``
     - Abstract. A partition's is a copy of the view that the top was built
       and signed off with.
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Timing views, each written in a session of its own corner.
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - Constraints of each mode, as sign-off reads them.
   * - ``README.rst``
     - The commit, the input database, parasitics and stream, each file's
       SHA-256, each corner's voltage and temperature, and the result of
       every constraint check.

A partition's abstract and views are copied only when their input record
shows that they were written from the same database and parasitics. The top's
abstract is written by ``write_abstract_lef``, and its timing views by
``write_timing_model`` with the partitions' hand-off views of the same
corner.

Every timing view is nominal, without derates. You must derate the views'
arcs as your own cells, because the block was signed off with the top's
derates applied to the partitions' arcs in the same way. The views were
timed with the functional constraints, without a driving cell, with
``scan_en`` free and, at the top, ``test_mode`` at 0. No view covers the
shift mode, so time shift from the netlist, the parasitics and the shift
constraints.

The constraint files were read from the flow's own, with the flow's repair
margins left out, and written again with ``write_sdc``, so they read in
OpenSTA or OpenROAD without the flow. Each is checked for references to the
environment, sourced scripts and clock uncertainty above 32 ps for setup or
8 ps for hold, and is then read back in OpenSTA with the SS Liberty and the
hand-off netlist alone, where every object query must match and
``check_setup`` must be clean. A level whose check fails still writes every
file, the next level runs, and ``make handoff`` fails at the end.

The read-back reads the kit's sequential Liberty through copies, written
into the hand-off folder's ``kit_liberty`` folder, in which each clock gate's
falling CLK to GCLK arc loses its condition ``(ENA) + (!ENA * SE)``. With
``scan_en`` held at 1 in shift mode that condition is always true, and
OpenSTA then disables the gate's unconditional arc, the only one with a
rising edge, so that every register behind a clock gate sees the falling
edge alone and goes untimed. The sign-off command times the shift mode with
the same condition removed. You must remove it in your own timing of the
shift constraints too. ``make signoff`` does not write the hand-off, and
``make handoff`` was not run in run r22, so run r22 gives no figure for it.
On run r13's databases, the layout of the RTL before the mends, both modes
read back clean at every level, where the shift mode had left 3,563
unconstrained endpoints in the group, 7,470 in the packetizer and 4,160 in
the top with the kit's files.
