# Top constraints, functional mode

# core clock
create_clock -name core_clk -period 1066.6 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# margin at the partitions' clock pins, flow only
# The partitions' timing views are nominal, so the top's derates miss the 5%
# variation of the clock and data paths inside them, about 25 ps on a group's
# 310 ps clock path and 165 ps ingress path. On the final layout of run r6,
# flat timing read up to 38 ps less setup slack into u_group1 than the views
# did, and 6 ps less hold into the packetizer. The flow's repairs therefore see
# 30 ps more setup and 10 ps more hold uncertainty on every path that a
# partition captures. At 40 ps, global route of a trial on run r6's views
# ended 1 ps above the flow's floor for detailed routing. Sign-off and flat
# timing set SIGNOFF_MODE and leave this margin out.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set partition_clock_pins [get_pins {u_group*/core_clk u_packetizer/core_clk}]
  set_clock_uncertainty -setup 62 $partition_clock_pins
  set_clock_uncertainty -hold 18 $partition_clock_pins
}

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 32 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# test inputs
# Sign-off holds scan_en and test_mode at 0 in this mode. The flow leaves
# scan_en free, so that the shift paths get their hold repair from the same
# constraints, and bounds it to one 10 ns shift cycle, since it only changes
# between shift and capture. The flow holds test_mode at 0 as well, because its
# reset bypass joins core_rst_n to the gated ready and valid ports, and repair
# took that 300 um path for a register path. The shift mode times the bypass.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_max_delay 10000 -from [get_ports scan_en]
}

# port drive and load
# Timing views are written without a driving cell, because write_timing_model
# folds it into every arc. A view session sets ::view_session to 1.
if {![info exists ::view_session] || !$::view_session} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# slew limit
# The partitions' pins carry no slew limit of their own, and a 300 um route
# across the middle channel reached one with 1.2 ns of slew.
set_max_transition 300 [current_design]

# derates
# The counter memory has only a typical view, so it takes 10% where cells take 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# budgets from the mean clock arrival
# The top's budgets count from its own registers' mean arrival, which is
# what sign-off and chip integration see on the top's views. Flat timing
# names that register in port_reference, because its own mean would take in
# the partitions' registers.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference(core_clk)]} {
  set core_edge [list -clock core_clk -reference_pin [get_pins $::port_reference(core_clk)]]
} else {
  set core_edge [at_mean_arrival core_clk]
}
set apb_edge [at_mean_arrival apb_clk]

# demodulator streams
set demod_inputs [get_ports {demod*_tdata demod*_tvalid demod*_tlast demod*_tid}]
set_input_delay {*}$core_edge -max 480 $demod_inputs
set_input_delay {*}$core_edge -min 0 $demod_inputs
set_output_delay {*}$core_edge -max 480 [get_ports demod*_tready]
set_output_delay {*}$core_edge -min 0 [get_ports demod*_tready]

# MAC egress
set mac_outputs [get_ports {mac_tdata mac_tkeep mac_tlast mac_tvalid}]
set_output_delay {*}$core_edge -max 430 $mac_outputs
set_output_delay {*}$core_edge -min 0 $mac_outputs
set_input_delay {*}$core_edge -max 430 [get_ports mac_tready]
set_input_delay {*}$core_edge -min 0 [get_ports mac_tready]

# downstream bus
set_input_delay {*}$core_edge -max 530 [get_ports ds_in_data]
set_input_delay {*}$core_edge -min 0 [get_ports ds_in_data]
set_output_delay {*}$core_edge -max 530 [get_ports ds_out_data]
set_output_delay {*}$core_edge -min 0 [get_ports ds_out_data]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan and test, core domain chains 0 to 5
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_edge -max 300 $core_test_inputs
set_input_delay {*}$core_edge -min 0 $core_test_inputs
set_output_delay {*}$core_edge -max 300 $core_test_outputs
set_output_delay {*}$core_edge -min 0 $core_test_outputs

# scan, APB domain chain 6
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[6]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[6]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[6]}]

# resets
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$apb_edge 0 [get_ports apb_rst_n]

# Both resets are asynchronous to both clocks and enter through two-register
# synchronizers, so each is bounded to one period of its own clock and has no
# hold check. The bound also covers the test mode bypass.
set_max_delay 1066.6 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# register bus crossing
# The clocks are asynchronous. Every path between them ends on a synchronizer
# or on a request or answer word held stable behind one, so each is bounded to
# one core_clk period without clock latency, and has no hold check.
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
