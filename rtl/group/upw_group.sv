// Group partition
module upw_group
  import upw_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,

  input  logic [63:0]  in_tdata,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic         in_tlast,
  input  logic [3:0]   in_tid,
  output logic         init_done,

  output logic         enq_valid,
  output logic [5:0]   enq_queue,
  output logic         enq_last,
  output logic         free_low,

  input  logic         cmd_valid,
  input  logic [5:0]   cmd_queue,
  output logic         rsp_valid,
  output logic [5:0]   rsp_queue,
  output logic [8:0]   rsp_words,
  output logic         cmd_credit,

  output logic         ret_valid,
  output logic [127:0] ret_data,
  output logic         ret_last,
  output logic         ret_half,
  input  logic         ret_credit,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         stat_ack,
  output logic [31:0]  stat_rdata
);

  logic reset_n;

  // ingress and admission
  logic        word_valid;
  logic [5:0]  word_queue;
  logic [QUEUES_PER_GROUP-1:0] word_select;
  logic        word_first;
  logic        word_last;
  logic [63:0] word_data;
  logic        word_pop;
  logic [5:0]  probe_queue;
  logic        probe_writing;
  logic        drop_map;
  logic        drop_admit;
  logic [8:0]  free_segments;

  // register slave
  logic        map_write;
  logic [5:0]  map_index;
  logic [6:0]  map_wdata;
  logic [6:0]  map_rdata;
  logic [8:0]  mtu_words;

  // writer
  logic        prefetch_pop;
  logic        link_valid;
  logic [7:0]  link_address;
  logic [7:0]  link_next;
  logic [2:0]  push_bank;
  logic [7:0]  push_segment;
  logic        job_valid;
  logic [5:0]  job_queue;
  logic [7:0]  job_head;
  logic        job_previous;
  logic [8:0]  job_words;
  logic        job_empties;
  logic        zero_take;

  // free list
  logic [7:0]  prefetch_head;
  logic [3:0]  prefetch_count;
  logic        prefetch_refill;
  logic        prefetch_complete;
  logic [8:0]  free_linked;
  logic        walk_read_grant;
  logic [7:0]  link_data;
  logic        return_ready;
  logic        returned_valid;
  logic [6:0]  returned_count;

  // read engine
  logic        walk_update;
  logic [5:0]  walk_queue;
  logic [7:0]  walk_head;
  logic        walk_read_request;
  logic [7:0]  walk_read_segment;
  logic        return_valid;
  logic [7:0]  return_first;
  logic [7:0]  return_last;
  logic [6:0]  return_count;
  logic        read_valid;
  logic [7:0]  read_segment;
  logic [1:0]  read_pair;
  logic        read_half;
  logic        read_hold;
  logic        read_go;

  // skid buffer and arbiter
  logic [SKID_DEPTH-1:0]                 slot_valid;
  logic [SKID_DEPTH-1:0][2:0]            slot_bank;
  logic [SKID_DEPTH-1:0][7:0]            slot_segment;
  logic [SKID_DEPTH-1:0][63:0]           slot_data;
  logic [SKID_DEPTH-1:0][SKID_DEPTH-1:0] slot_older;
  logic [SKID_DEPTH-1:0]                 write_select;
  logic [2:0]                            skid_count;
  logic                                  skid_write;

  // memories
  logic [BANKS-1:0]                      bank_ce;
  logic [BANKS-1:0]                      bank_we;
  logic [BANKS-1:0][7:0]                 bank_addr;
  logic [63:0]                           bank_wdata;
  logic [BANKS-1:0][63:0]                bank_rdata;
  logic                                  link_ce;
  logic                                  link_we;
  logic [7:0]                            link_addr;
  logic [31:0]                           link_wdata;
  logic [31:0]                           link_rdata;

  logic                                  unused_scan_in;

  // register the synchronized reset once more
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // The scan chain is stitched after synthesis.
  assign scan_out = 1'b0;
  assign unused_scan_in = scan_in;

  upw_group_ingress u_ingress (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .in_tdata        (in_tdata),
    .in_tvalid       (in_tvalid),
    .in_tready       (in_tready),
    .in_tlast        (in_tlast),
    .in_tid          (in_tid),
    .init_done       (init_done),
    .skid_count      (skid_count),
    .skid_write      (skid_write),
    .prefetch_count  (prefetch_count),
    .prefetch_refill (prefetch_refill),
    .prefetch_complete (prefetch_complete),
    .free_linked       (free_linked),
    .map_write       (map_write),
    .map_index       (map_index),
    .map_wdata       (map_wdata),
    .map_rdata       (map_rdata),
    .word_valid      (word_valid),
    .word_queue      (word_queue),
    .word_select     (word_select),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_data       (word_data),
    .word_pop        (word_pop),
    .probe_queue     (probe_queue),
    .probe_writing   (probe_writing),
    .returned_valid  (returned_valid),
    .returned_count  (returned_count),
    .free_segments   (free_segments),
    .free_low        (free_low),
    .drop_map        (drop_map),
    .drop_admit      (drop_admit)
  );

  upw_segment_writer u_writer (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_queue     (cmd_queue),
    .word_valid    (word_valid),
    .word_queue    (word_queue),
    .word_select   (word_select),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_pop      (word_pop),
    .probe_queue   (probe_queue),
    .probe_writing (probe_writing),
    .mtu_words     (mtu_words),
    .prefetch_head (prefetch_head),
    .prefetch_pop  (prefetch_pop),
    .link_valid    (link_valid),
    .link_address  (link_address),
    .link_next     (link_next),
    .push_bank     (push_bank),
    .push_segment  (push_segment),
    .enq_valid     (enq_valid),
    .enq_queue     (enq_queue),
    .enq_last      (enq_last),
    .rsp_valid     (rsp_valid),
    .rsp_queue     (rsp_queue),
    .rsp_words     (rsp_words),
    .job_valid     (job_valid),
    .job_queue     (job_queue),
    .job_head      (job_head),
    .job_previous  (job_previous),
    .job_words     (job_words),
    .job_empties   (job_empties),
    .zero_take     (zero_take),
    .walk_update   (walk_update),
    .walk_queue    (walk_queue),
    .walk_head     (walk_head)
  );

  upw_skid_buffer u_skid (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .push_valid   (word_valid),
    .push_bank    (push_bank),
    .push_segment (push_segment),
    .push_data    (word_data),
    .write_select (write_select),
    .slot_valid   (slot_valid),
    .slot_bank    (slot_bank),
    .slot_segment (slot_segment),
    .slot_data    (slot_data),
    .slot_older   (slot_older)
  );

  upw_read_interlock u_interlock (
    .read_valid   (read_valid),
    .read_segment (read_segment),
    .read_pair    (read_pair),
    .slot_valid   (slot_valid),
    .slot_bank    (slot_bank),
    .slot_segment (slot_segment),
    .read_hold    (read_hold)
  );

  upw_bank_arbiter u_arbiter (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .read_valid   (read_valid),
    .read_segment (read_segment),
    .read_pair    (read_pair),
    .read_half    (read_half),
    .read_hold    (read_hold),
    .read_go      (read_go),
    .push_valid   (word_valid),
    .slot_valid   (slot_valid),
    .slot_bank    (slot_bank),
    .slot_segment (slot_segment),
    .slot_data    (slot_data),
    .slot_older   (slot_older),
    .write_select (write_select),
    .skid_count   (skid_count),
    .skid_write   (skid_write),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata)
  );

  upw_read_engine u_engine (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_queue         (job_queue),
    .job_head          (job_head),
    .job_previous      (job_previous),
    .job_words         (job_words),
    .job_empties       (job_empties),
    .zero_take         (zero_take),
    .walk_update       (walk_update),
    .walk_queue        (walk_queue),
    .walk_head         (walk_head),
    .walk_read_request (walk_read_request),
    .walk_read_segment (walk_read_segment),
    .walk_read_grant   (walk_read_grant),
    .link_data         (link_data),
    .return_ready      (return_ready),
    .return_valid      (return_valid),
    .return_first      (return_first),
    .return_last       (return_last),
    .return_count      (return_count),
    .read_valid        (read_valid),
    .read_segment      (read_segment),
    .read_pair         (read_pair),
    .read_half         (read_half),
    .read_go           (read_go),
    .bank_rdata        (bank_rdata),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .ret_last          (ret_last),
    .ret_half          (ret_half),
    .ret_credit        (ret_credit),
    .cmd_credit        (cmd_credit)
  );

  upw_free_list u_free_list (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .init_done         (init_done),
    .prefetch_head     (prefetch_head),
    .prefetch_count    (prefetch_count),
    .prefetch_refill   (prefetch_refill),
    .prefetch_complete (prefetch_complete),
    .free_linked       (free_linked),
    .prefetch_pop      (prefetch_pop),
    .link_valid        (link_valid),
    .link_address      (link_address),
    .link_next         (link_next),
    .walk_read_request (walk_read_request),
    .walk_read_segment (walk_read_segment),
    .walk_read_grant   (walk_read_grant),
    .link_data         (link_data),
    .return_valid      (return_valid),
    .return_first      (return_first),
    .return_last       (return_last),
    .return_count      (return_count),
    .return_ready      (return_ready),
    .returned_valid    (returned_valid),
    .returned_count    (returned_count),
    .ram_ce            (link_ce),
    .ram_we            (link_we),
    .ram_addr          (link_addr),
    .ram_wdata         (link_wdata),
    .ram_rdata         (link_rdata)
  );

  upw_group_registers u_registers (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .stat_ack      (stat_ack),
    .stat_rdata    (stat_rdata),
    .map_write     (map_write),
    .map_index     (map_index),
    .map_wdata     (map_wdata),
    .map_rdata     (map_rdata),
    .drop_map      (drop_map),
    .drop_admit    (drop_admit),
    .free_segments (free_segments),
    .mtu_words     (mtu_words)
  );

  // segment banks, word i of a segment in bank i
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    upw_sram_256x64 u_bank (
      .clk   (core_clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // link memory
  upw_sram_256x32 u_link (
    .clk   (core_clk),
    .ce    (link_ce),
    .we    (link_we),
    .addr  (link_addr),
    .wdata (link_wdata),
    .rdata (link_rdata)
  );

endmodule
