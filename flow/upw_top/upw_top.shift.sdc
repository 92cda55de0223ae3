# Top constraints, scan shift mode

# clocks
# Both clocks shift at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 32 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# test inputs
# Every flop shifts and every clock gate passes its clock while scan_en is 1,
# and test_mode takes the resets straight from their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
# Timing views are written without a driving cell, because write_timing_model
# folds it into every arc. A view session sets ::view_session to 1.
if {![info exists ::view_session] || !$::view_session} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# derates
# The counter memory has only a typical view, so it takes 10% where cells take 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# budgets from the mean clock arrival
# The tester drives and samples every port 4 ns from the clock edge.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference(core_clk)]} {
  set core_edge [list -clock core_clk -reference_pin [get_pins $::port_reference(core_clk)]]
} else {
  set core_edge [at_mean_arrival core_clk]
}
set apb_edge [at_mean_arrival apb_clk]

# core domain ports
set core_inputs [get_ports {demod*_tdata demod*_tvalid demod*_tlast demod*_tid mac_tready ds_in_data
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {demod*_tready mac_tdata mac_tkeep mac_tlast mac_tvalid ds_out_data
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# APB domain ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[6]}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr scan_out[6]}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# resets
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$apb_edge 0 [get_ports apb_rst_n]

# Both resets are asynchronous to both clocks, so each is bounded to one
# period of its own clock, 10 ns while shifting. The core reset's bound also
# covers the test mode bypass from core_rst_n to the gated ready and valid
# ports, which carry 4 ns of output delay here.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# register bus crossing
# The clocks are asynchronous, and no chain crosses between them. Every path
# between them ends on a synchronizer or on a word held stable behind one, so
# each is bounded to one core_clk period of the functional mode, without clock
# latency, and has no hold check.
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1066.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
