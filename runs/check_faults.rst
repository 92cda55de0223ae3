Project checks seen failing on bad inputs
=========================================

Each check that the project writes was run once on a deliberately broken
input and failed as intended. The broken inputs were made in scratch folders
under ``build/`` and are not kept. The lines below are the checks' own
output.

Flow checks after global placement (``flow/scripts/ci_checks.tcl``, run by
``make ci-flow``), each on the group:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check's output
   * - The functional SDC with ``cmd_vaild`` for ``cmd_valid`` (``FUNC_SDC``)
     - ``FAIL sdc: ... [WARNING STA-0366] port 'cmd_vaild' not found``
   * - The functional SDC without the output delay of ``stat_rdata``
     - ``FAIL constraints: ... 16 output ports missing set_output_delay``
   * - A database with a bank moved onto its neighbour and 1 nm off its
       track (``CHECK_DB``)
     - ``FAIL macros: ... pin rd_out[0] is off the M4 tracks`` and
       ``... overlaps g_bank\[1\]...``
   * - A database with the VDD straps on M5 and M6 cut
     - ``FAIL supply: check_power_grid fails on VDD: PSM-0069``
   * - A global placement before ``global_connect`` was added to
       ``global_place.tcl``
     - ``FAIL supply: 2246 supply pins on no net, first: place2066/VDD``

A first attempt at the second case, dropping the delay of ``scan_out``,
passed, because ``scan_out`` is driven by a constant before stitching. The
stat_rdata case replaced it.

Floorplan and scan check (``flow/scripts/check_floorplan.tcl``, run by
``make ci-floorplan``):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check's output
   * - The placed group with ``g_bank[7]`` moved to the west face
     - ``FAIL macros: g_bank[7] lies 134.05 um from the east face`` and
       ``FAIL keep-outs: 2354 problems``
   * - The placed top with the packetizer moved 3 um west
     - ``FAIL channels: 14.90 um between u_packetizer and u_group0``
   * - The group's stitched database after global placement, before
       legalization (a real CI run, not a planted fault)
     - ``FAIL keep-outs: 177 problems``, buffers added by timing-driven
       global placement inside macro keep-outs. CI now checks the
       detailed-placed database.

Murphi model script (``model/murphi/run.sh``): it was seen to fail with
rumur missing, a model that does not build, no state explored, a failing
property and a time-out of 300 s, and each of nine broken model variants
failed as intended (specification, section Protocol models).

Testbench: each new check of the bench's second round was inverted once in a
scratch copy and failed as intended. The sign-off's mutant check exercises
the bench as a whole.

Sign-off scripts (``flow/checks/``, run by ``make checks``). Each ran on the
placed databases of run r1, or on netlists written from them, and on a broken
copy made under ``build/``:

.. list-table::
   :header-rows: 1

   * - Check and bad input
     - Check's output
   * - ``scan_shift``: the group's netlist with the scan inputs of chain
       positions 1000 and 1010 swapped
     - ``scan_shift: FAIL 1 of 1 chains wrong: upw_group scan_in pattern back
       after 3274 cycles, expected 3284``
   * - ``scan_shift``: the scan input of position 2000 tied low
     - ``scan_shift: FAIL 1 of 1 chains wrong: upw_group scan_in pattern not
       back at any delay up to 6568 cycles``
   * - ``reset_sim``: the group's ``init_done`` register with its reset input
       tied off
     - ``reset_sim: FAIL 5 of 11 control outputs unknown after reset:
       upw_group enq_last in_tready init_done ret_half ret_last``
   * - ``reset_sim``: a core reset of one cycle at the top
     - ``reset_sim: FAIL 7 of 9 control outputs unknown after reset: upw_top
       demod0_tready demod1_tready demod2_tready demod3_tready mac_tlast
       mac_tvalid mac_tkeep``
   * - ``read_latency``: the return merge with five more register stages
     - ``read_latency: FAIL 12 cycles from the first payload segment's bank
       read to mac_tdata (all 3 reads at most 12), limit 11``
   * - ``slvt_share``: the group with 40% of its LVT cells swapped to SLVT
     - ``slvt_share: FAIL upw_group SLVT 44.0% above 28%``
   * - ``floorplan_targets``: the top with ``u_group0`` moved 2 um east
     - ``floorplan_targets: FAIL vertical channel u_packetizer to u_group0
       13.904 um, above 12 um``
   * - ``floorplan_targets``: the die widened by 0.54 um
     - ``floorplan_targets: FAIL die 460.620 x 230.040 um is not 2:1 (ratio
       2.0023)``
   * - ``flat_timing``: the partition SPEF files missing
     - ``flat_timing: FAIL missing .../upw_group/final.spef
       .../upw_packetizer/final.spef``
   * - ``flat_timing``: r1's placed netlists with estimated SPEF and no clock
       trees (a real input, not a planted fault)
     - ``flat_timing: FAIL ... setup WNS -23783.2 ps ... hold WNS -12848.6 ps``
   * - ``flat_timing``: run r13's final layouts with the top's reference
       register replaced by the early return FIFO credit register of
       ``g_return[3]`` (313.8 ps), one functional SS session run by hand
     - ``problem design mean arrival 449.4 ps lies 135.6 ps from the top's
       reference, limit 30.0 ps``

One extra register stage in the return merge still passed ``read_latency``
(8 cycles against 11), as it should, and showed the figure move from 7 to 8.
``reset_sim`` found a real fault on its first run: ``mac_tlast``,
``mac_tkeep``, ``enq_last``, ``ret_last`` and ``ret_half`` were unknown after
reset while their valid was low. The RTL now resets them. ``flat_timing``
has not yet passed as a whole on any input. Its reference rule passed on
run r13's own layouts, where the whole design's mean lay 10.5 ps from the
top's reference at SS, 4.9 ps at TT and 1.5 ps at FF.

Weak points of these checks, left as they are:

- ``scan_shift`` checks each chain's length and inversion, not the order of
  its flops, and cannot tell which group a top scan port reaches, since the
  four group chains are equally long. Verilator is two-state, so an
  unconnected scan input shows as a stuck bit. Capture is not simulated.
- The kit's Verilog models exist only in RVT, so the simulations rename LVT
  and SLVT cells to RVT, and the kit's memory model ORs each write into the
  old word, so a rewritten word keeps its old ones.
- ``reset_sim`` runs without delays and cannot show metastability or the
  margin of the reset length; a core reset of two cycles already passes it.
- ``read_latency`` measures one burst without contention, on the RTL.
- ``flat_timing`` takes the worst path to each endpoint, so its skew figures
  see only the launch registers on those paths.
