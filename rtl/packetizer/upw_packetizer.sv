// Packetizer partition
module upw_packetizer
  import upw_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,

  input  logic [3:0]   enq_valid,
  input  logic [23:0]  enq_queue,
  input  logic [3:0]   enq_last,
  input  logic [3:0]   free_low,

  output logic [3:0]   cmd_valid,
  output logic [23:0]  cmd_queue,
  input  logic [3:0]   rsp_valid,
  input  logic [23:0]  rsp_queue,
  input  logic [35:0]  rsp_words,
  input  logic [3:0]   cmd_credit,

  input  logic         ret_valid,
  input  logic [127:0] ret_data,
  input  logic         ret_last,
  input  logic         ret_half,
  output logic         ret_credit,

  output logic         ord_valid,
  output logic [1:0]   ord_group,
  output logic         pkt_valid,
  output logic [7:0]   pkt_flow,
  output logic [12:0]  pkt_bytes,

  output logic [127:0] mac_tdata,
  output logic [15:0]  mac_tkeep,
  output logic         mac_tlast,
  output logic         mac_tvalid,
  input  logic         mac_tready,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         stat_ack,
  output logic [31:0]  stat_rdata
);

  localparam int Q = QUEUES_PER_GROUP;

  // The scan chain is stitched after synthesis.
  logic unused_scan_in;

  assign scan_out = 1'b0;
  assign unused_scan_in = scan_in;

  // register the reset
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // register the group inputs
  logic [3:0]       group_enq_valid;
  logic [3:0][5:0]  group_enq_queue;
  logic [3:0]       group_enq_last;
  logic [3:0]       group_free_low;
  logic [3:0]       group_rsp_valid;
  logic [3:0][5:0]  group_rsp_queue;
  logic [3:0][8:0]  group_rsp_words;
  logic [3:0]       group_cmd_credit;

  upw_pkt_input u_input (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .enq_valid_in  (enq_valid),
    .enq_queue_in  (enq_queue),
    .enq_last_in   (enq_last),
    .free_low_in   (free_low),
    .rsp_valid_in  (rsp_valid),
    .rsp_queue_in  (rsp_queue),
    .rsp_words_in  (rsp_words),
    .cmd_credit_in (cmd_credit),
    .enq_valid     (group_enq_valid),
    .enq_queue     (group_enq_queue),
    .enq_last      (group_enq_last),
    .free_low      (group_free_low),
    .rsp_valid     (group_rsp_valid),
    .rsp_queue     (group_rsp_queue),
    .rsp_words     (group_rsp_words),
    .cmd_credit    (group_cmd_credit)
  );

  // serve the register bus
  logic [8:0]  mtu_words;
  logic [13:0] hold_time;
  logic [31:0] ip_source;
  logic [31:0] ip_destination;
  logic [15:0] ip_misc;
  logic [31:0] cookie;
  logic        config_write;
  logic        builder_idle;
  logic [47:0] ram_rdata;
  logic        bus_hold;
  logic        bus_ram_valid;
  logic        bus_ram_write;
  logic [7:0]  bus_ram_entry;
  logic [63:0] bus_ram_wdata;

  upw_pkt_regbus u_regbus (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .stat_ack       (stat_ack),
    .stat_rdata     (stat_rdata),
    .mtu_words      (mtu_words),
    .hold_time      (hold_time),
    .ip_source      (ip_source),
    .ip_destination (ip_destination),
    .ip_misc        (ip_misc),
    .cookie         (cookie),
    .config_write   (config_write),
    .builder_idle   (builder_idle),
    .ram_rdata      (ram_rdata),
    .bus_hold       (bus_hold),
    .bus_ram_valid  (bus_ram_valid),
    .bus_ram_write  (bus_ram_write),
    .bus_ram_entry  (bus_ram_entry),
    .bus_ram_wdata  (bus_ram_wdata)
  );

  // keep the queue table
  logic [3:0][Q-1:0][11:0] words;
  logic [3:0][Q-1:0][15:0] deadline;
  logic [3:0][Q-1:0]       burst_open;
  logic [3:0][Q-1:0]       in_flight;
  logic [3:0][Q-1:0]       expired;
  logic                    issue_valid;
  logic [1:0]              issue_group;
  logic [5:0]              issue_queue;
  logic [15:0]             deadline_value;
  logic [Q-1:0]            scan_select;
  logic [3:0]              scan_passed;

  upw_pkt_queue_table u_queue_table (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enq_valid      (group_enq_valid),
    .enq_queue      (group_enq_queue),
    .enq_last       (group_enq_last),
    .rsp_valid      (group_rsp_valid),
    .rsp_queue      (group_rsp_queue),
    .rsp_words      (group_rsp_words),
    .issue_valid    (issue_valid),
    .issue_group    (issue_group),
    .issue_queue    (issue_queue),
    .deadline_value (deadline_value),
    .scan_select    (scan_select),
    .scan_passed    (scan_passed),
    .words          (words),
    .deadline       (deadline),
    .burst_open     (burst_open),
    .in_flight      (in_flight),
    .expired        (expired)
  );

  // scan the queues
  logic [5:0]       scan_index;
  logic [3:0][11:0] scan_words;
  logic [3:0][15:0] scan_deadline;
  logic [3:0]       scan_open;
  logic [3:0]       scan_in_flight;
  logic [3:0]       scan_expired;

  upw_pkt_timer u_timer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .hold_time      (hold_time),
    .words          (words),
    .deadline       (deadline),
    .burst_open     (burst_open),
    .in_flight      (in_flight),
    .expired        (expired),
    .deadline_value (deadline_value),
    .scan_select    (scan_select),
    .scan_index     (scan_index),
    .scan_words     (scan_words),
    .scan_deadline  (scan_deadline),
    .scan_open      (scan_open),
    .scan_in_flight (scan_in_flight),
    .scan_expired   (scan_expired),
    .scan_passed    (scan_passed)
  );

  // schedule by deadline
  logic       pick_valid;
  logic [1:0] pick_group;
  logic [5:0] pick_queue;
  logic [3:0] credit_ok;

  upw_pkt_scheduler u_scheduler (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .mtu_words      (mtu_words),
    .free_low       (group_free_low),
    .credit_ok      (credit_ok),
    .scan_index     (scan_index),
    .scan_words     (scan_words),
    .scan_deadline  (scan_deadline),
    .scan_open      (scan_open),
    .scan_in_flight (scan_in_flight),
    .scan_expired   (scan_expired),
    .scan_passed    (scan_passed),
    .issue_valid    (issue_valid),
    .issue_group    (issue_group),
    .issue_queue    (issue_queue),
    .pick_valid     (pick_valid),
    .pick_group     (pick_group),
    .pick_queue     (pick_queue)
  );

  // issue commands
  logic       accept_valid;
  logic [1:0] accept_group;
  logic [5:0] accept_queue;
  logic [8:0] accept_words;
  logic [8:0] accept_beats;
  logic       beat_sent;
  logic       packet_sent;

  upw_pkt_command u_command (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .pick_valid   (pick_valid),
    .pick_group   (pick_group),
    .pick_queue   (pick_queue),
    .in_flight    (in_flight),
    .cmd_credit   (group_cmd_credit),
    .rsp_valid    (group_rsp_valid),
    .rsp_words    (group_rsp_words),
    .accept_valid (accept_valid),
    .accept_beats (accept_beats),
    .beat_sent    (beat_sent),
    .packet_sent  (packet_sent),
    .issue_valid  (issue_valid),
    .issue_group  (issue_group),
    .issue_queue  (issue_queue),
    .credit_ok    (credit_ok),
    .cmd_valid    (cmd_valid),
    .cmd_queue    (cmd_queue)
  );

  // accept responses
  upw_pkt_response u_response (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .rsp_valid    (group_rsp_valid),
    .rsp_queue    (group_rsp_queue),
    .rsp_words    (group_rsp_words),
    .accept_valid (accept_valid),
    .accept_group (accept_group),
    .accept_queue (accept_queue),
    .accept_words (accept_words),
    .accept_beats (accept_beats),
    .ord_valid    (ord_valid),
    .ord_group    (ord_group),
    .pkt_valid    (pkt_valid),
    .pkt_flow     (pkt_flow),
    .pkt_bytes    (pkt_bytes)
  );

  // queue the headers
  logic       head_valid;
  logic [1:0] head_group;
  logic [5:0] head_queue;
  logic [8:0] head_words;
  logic       head_pop;

  upw_pkt_header_queue u_header_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (accept_valid),
    .push_group (accept_group),
    .push_queue (accept_queue),
    .push_words (accept_words),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_group (head_group),
    .head_queue (head_queue),
    .head_words (head_words)
  );

  // build the headers
  logic [12:0]  total_length;
  logic [15:0]  checksum;
  logic         checksum_settled;
  logic         header_release;
  logic         header_valid;
  logic [127:0] header_beat0;
  logic [127:0] header_beat1;

  upw_pkt_checksum u_checksum (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .ip_misc        (ip_misc),
    .ip_source      (ip_source),
    .ip_destination (ip_destination),
    .config_write   (config_write),
    .total_length   (total_length),
    .checksum       (checksum),
    .settled        (checksum_settled)
  );

  upw_pkt_header_builder u_header_builder (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_group       (head_group),
    .head_queue       (head_queue),
    .head_words       (head_words),
    .head_pop         (head_pop),
    .ip_misc          (ip_misc),
    .ip_source        (ip_source),
    .ip_destination   (ip_destination),
    .cookie           (cookie),
    .total_length     (total_length),
    .checksum         (checksum),
    .checksum_settled (checksum_settled),
    .bus_hold         (bus_hold),
    .bus_ram_valid    (bus_ram_valid),
    .bus_ram_write    (bus_ram_write),
    .bus_ram_entry    (bus_ram_entry),
    .bus_ram_wdata    (bus_ram_wdata),
    .session_rdata    (ram_rdata),
    .idle             (builder_idle),
    .header_release   (header_release),
    .header_valid     (header_valid),
    .header_beat0     (header_beat0),
    .header_beat1     (header_beat1)
  );

  // send the packets
  logic         out_valid;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic         out_ready;

  upw_pkt_egress u_egress (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ret_valid_in   (ret_valid),
    .ret_data_in    (ret_data),
    .ret_last_in    (ret_last),
    .ret_half_in    (ret_half),
    .ret_credit     (ret_credit),
    .header_valid   (header_valid),
    .header_beat0   (header_beat0),
    .header_beat1   (header_beat1),
    .header_release (header_release),
    .beat_sent      (beat_sent),
    .packet_sent    (packet_sent),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_keep       (out_keep),
    .out_last       (out_last),
    .out_ready      (out_ready)
  );

  upw_pkt_output_slice u_output_slice (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (out_valid),
    .in_data    (out_data),
    .in_keep    (out_keep),
    .in_last    (out_last),
    .in_ready   (out_ready),
    .mac_tdata  (mac_tdata),
    .mac_tkeep  (mac_tkeep),
    .mac_tlast  (mac_tlast),
    .mac_tvalid (mac_tvalid),
    .mac_tready (mac_tready)
  );

endmodule
