# Group constraints, functional mode

# core clock
create_clock -name core_clk -period 1066.6 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test inputs
# Sign-off holds scan_en at 0 in this mode. The flow leaves it free, so that
# the shift paths get their hold repair from the same constraints, and bounds
# it to one 10 ns shift cycle, since it only changes between shift and capture.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_max_delay 10000 -from [get_ports scan_en]
}

# port drive and load
# Timing views are written without a driving cell, because write_timing_model
# folds it into every arc. A view session sets ::view_session to 1.
if {![info exists ::view_session] || !$::view_session} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# derates
# The memories have only a typical view, so they take 10% where cells take 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# ingress from the demodulator ports
set ingress_inputs [get_ports {in_tdata in_tvalid in_tlast in_tid}]
# The minimum input delays stay 0. With 15 ps here and 30 ps on the level
# inputs (trial tG3) the group's hold repair left the pins, and the top's
# placement on those views spread the return FIFOs into the middle channel,
# where the demod1_ routes then detoured by 270 ps (trials tU2 and tU3).
set_input_delay {*}$core_edge -max 834.6 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 834.6 [get_ports in_tready]
set_output_delay {*}$core_edge -min 0 [get_ports in_tready]

# packetizer and top core
set level_inputs [get_ports {core_rst_n cmd_valid cmd_queue ret_credit cfg_req cfg_write cfg_addr cfg_wdata}]
set level_outputs [get_ports {init_done enq_valid enq_queue enq_last free_low rsp_valid rsp_queue rsp_words cmd_credit
  ret_valid ret_data ret_last ret_half stat_ack stat_rdata}]
set_input_delay {*}$core_edge -max 734.6 $level_inputs
set_input_delay {*}$core_edge -min 0 $level_inputs
set_output_delay {*}$core_edge -max 734.6 $level_outputs
set_output_delay {*}$core_edge -min 0 $level_outputs

# scan
set_input_delay {*}$core_edge -max 734.6 [get_ports {scan_en scan_in}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core_edge -max 734.6 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out]
