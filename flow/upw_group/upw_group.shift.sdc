# Group constraints, scan shift mode

# core clock
# The core clock shifts at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable
# Every flop shifts and every clock gate passes its clock while scan_en is 1.
set_case_analysis 1 [get_ports scan_en]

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
# Half of the shift period is outside the group on every port.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n scan_in in_tdata in_tvalid in_tlast in_tid cmd_valid cmd_queue ret_credit
  cfg_req cfg_write cfg_addr cfg_wdata}]
set outputs [get_ports {scan_out in_tready init_done enq_valid enq_queue enq_last free_low rsp_valid rsp_queue
  rsp_words cmd_credit ret_valid ret_data ret_last ret_half stat_ack stat_rdata}]
set_input_delay {*}$core_edge -max 5000 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 5000 $outputs
set_output_delay {*}$core_edge -min 0 $outputs
