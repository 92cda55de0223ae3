# Packetizer constraints, functional mode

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
# The session memory has only a typical view, so it takes 10% where cells take 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# groups, return merge, counters and register bus
set level_inputs [get_ports {core_rst_n enq_valid enq_queue enq_last free_low rsp_valid rsp_queue rsp_words cmd_credit
  ret_valid ret_data ret_last ret_half cfg_req cfg_write cfg_addr cfg_wdata}]
set level_outputs [get_ports {cmd_valid cmd_queue ret_credit ord_valid ord_group pkt_valid pkt_flow pkt_bytes
  stat_ack stat_rdata}]
# The packetizer keeps minimum input delays of 0. Built with the group's
# 30 ps (trial tP4), its global route stopped at -46.2 ps on an enable path
# inside, where run r13's read -13.3 ps.
set_input_delay {*}$core_edge -max 734.6 $level_inputs
set_input_delay {*}$core_edge -min 0 $level_inputs
set_output_delay {*}$core_edge -max 734.6 $level_outputs
set_output_delay {*}$core_edge -min 0 $level_outputs

# MAC egress
set_output_delay {*}$core_edge -max 734.6 [get_ports {mac_tdata mac_tkeep mac_tlast mac_tvalid}]
set_output_delay {*}$core_edge -min 0 [get_ports {mac_tdata mac_tkeep mac_tlast mac_tvalid}]
set_input_delay {*}$core_edge -max 734.6 [get_ports mac_tready]
set_input_delay {*}$core_edge -min 0 [get_ports mac_tready]

# scan
set_input_delay {*}$core_edge -max 734.6 [get_ports {scan_en scan_in}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core_edge -max 734.6 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out]
