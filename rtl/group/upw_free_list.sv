// Free list and link memory port
module upw_free_list
  import upw_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  output logic        init_done,

  output logic [7:0]  prefetch_head,
  output logic [3:0]  prefetch_count,
  output logic        prefetch_refill,
  output logic        prefetch_complete,
  output logic [8:0]  free_linked,
  input  logic        prefetch_pop,

  input  logic        link_valid,
  input  logic [7:0]  link_address,
  input  logic [7:0]  link_next,

  input  logic        walk_read_request,
  input  logic [7:0]  walk_read_segment,
  output logic        walk_read_grant,
  output logic [7:0]  link_data,

  input  logic        return_valid,
  input  logic [7:0]  return_first,
  input  logic [7:0]  return_last,
  input  logic [6:0]  return_count,
  output logic        return_ready,
  output logic        returned_valid,
  output logic [6:0]  returned_count,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata
);

  // Segments popped ahead of the writer. Eight cover a run of new segments
  // linked on back-to-back cycles, which leave the port no cycle to refill.
  localparam int PREFETCH_DEPTH = 8;

  // initialization
  logic [7:0] init_segment;

  // prefetched segments
  logic [PREFETCH_DEPTH-1:0][7:0] prefetch;
  logic [2:0] prefetch_read;
  logic [2:0] prefetch_write;

  // linked free list
  logic [7:0] free_head;
  logic [7:0] free_head_now;
  logic [8:0] linked_count;
  logic       refill_wait;
  logic       refill_possible;
  logic       refill_urgent;
  logic       return_go;

  // requests waiting for the port
  logic       link_pending;
  logic [7:0] link_pending_address;
  logic [7:0] link_pending_next;
  logic       return_pending;
  logic [7:0] return_pending_first;
  logic [7:0] return_pending_last;
  logic [6:0] return_pending_count;

  logic [23:0] unused_rdata;

  // thread every segment once after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_segment <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_segment <= init_segment + 8'd1;
      init_done <= init_segment == 8'(SEGMENTS - 1);
    end
  end

  // take the writer's link and the engine's return into registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_pending <= 1'b0;
      return_pending <= 1'b0;
    end else begin
      link_pending <= link_valid;
      if (return_valid) begin
        return_pending <= 1'b1;
      end else if (return_go) begin
        return_pending <= 1'b0;
      end
    end
    link_pending_address <= link_address;
    link_pending_next <= link_next;
    if (return_valid) begin
      return_pending_first <= return_first;
      return_pending_last <= return_last;
      return_pending_count <= return_count;
    end
  end

  assign return_ready = !return_pending;

  // A refill read returns the next free segment in the following cycle.
  assign free_head_now = refill_wait ? ram_rdata[7:0] : free_head;
  assign link_data = ram_rdata[7:0];
  assign unused_rdata = ram_rdata[31:8];

  // share the port: writer link, urgent refill, walk, return, then refill
  assign refill_possible = init_done && linked_count != 9'd0 && prefetch_count != 4'(PREFETCH_DEPTH);
  assign refill_urgent = refill_possible && prefetch_count < 4'(PREFETCH_DEPTH / 2);
  assign walk_read_grant = init_done && walk_read_request && !link_pending && !refill_urgent;
  assign return_go = init_done && return_pending && !link_pending && !refill_urgent && !walk_read_request;
  assign prefetch_refill = refill_possible && !link_pending && (refill_urgent || (!walk_read_request && !return_pending));

  always_comb begin
    ram_ce = 1'b1;
    ram_we = 1'b1;
    ram_addr = free_head_now;
    ram_wdata = {24'd0, free_head_now};
    if (!init_done) begin
      ram_addr = init_segment;
      ram_wdata = {24'd0, init_segment + 8'd1};
    end else if (link_pending) begin
      ram_addr = link_pending_address;
      ram_wdata = {24'd0, link_pending_next};
    end else if (prefetch_refill) begin
      ram_we = 1'b0;
    end else if (walk_read_grant) begin
      ram_we = 1'b0;
      ram_addr = walk_read_segment;
    end else if (return_go) begin
      ram_addr = return_pending_last;
    end else begin
      ram_ce = 1'b0;
      ram_we = 1'b0;
    end
  end

  // splice a returned chain in front of the free list
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_head <= '0;
      linked_count <= 9'(SEGMENTS);
      refill_wait <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      free_head <= return_go ? return_pending_first : free_head_now;
      linked_count <= linked_count - 9'(prefetch_refill) + (return_go ? 9'(return_pending_count) : 9'd0);
      refill_wait <= prefetch_refill;
      returned_valid <= return_go;
    end
    returned_count <= return_pending_count;
  end

  // prefetch queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_read <= '0;
      prefetch_write <= '0;
      prefetch_count <= '0;
    end else begin
      prefetch_read <= prefetch_read + 3'(prefetch_pop);
      prefetch_write <= prefetch_write + 3'(prefetch_refill);
      prefetch_count <= prefetch_count + 4'(prefetch_refill) - 4'(prefetch_pop);
    end
    if (prefetch_refill) begin
      prefetch[prefetch_write] <= free_head_now;
    end
  end

  assign prefetch_head = prefetch[prefetch_read];
  assign prefetch_complete = linked_count == 9'd0;
  assign free_linked = linked_count;

  // Ready is held back so that the writer never pops an empty prefetch.
  prefetch_never_empty : assert property (@(posedge clk) disable iff (!reset_n) !(prefetch_pop && prefetch_count == 4'd0));

endmodule
