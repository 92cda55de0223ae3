// Group register slave
module upw_group_registers
  import upw_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        stat_ack,
  output logic [31:0] stat_rdata,

  output logic        map_write,
  output logic [5:0]  map_index,
  output logic [6:0]  map_wdata,
  input  logic [6:0]  map_rdata,

  input  logic        drop_map,
  input  logic        drop_admit,
  input  logic [8:0]  free_segments,

  output logic [8:0]  mtu_words
);

  // word offsets of the registers
  localparam logic [9:0] DROP_ADMIT_WORD = 10'h040;
  localparam logic [9:0] DROP_MAP_WORD = 10'h041;
  localparam logic [9:0] FREE_SEGS_WORD = 10'h042;
  localparam logic [9:0] MTU_WORDS_WORD = 10'h3ff;

  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [8:0]  request_data;
  logic [9:0]  request_word;
  logic        map_access;
  logic        mtu_write;
  logic [15:0] drop_admit_count;
  logic [15:0] drop_map_count;
  logic [31:0] read_data;
  logic [1:0]  unused_byte_offset;
  logic [22:0] unused_wdata;

  // capture the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata[8:0];
  end

  // decode, ignoring the byte offset
  assign request_word = request_address[11:2];
  assign unused_byte_offset = request_address[1:0];
  assign unused_wdata = cfg_wdata[31:9];
  assign map_access = request_word[9:6] == 4'd0;
  assign mtu_write = request && request_write && request_word == MTU_WORDS_WORD;

  // queue map port
  assign map_write = request && request_write && map_access;
  assign map_index = request_word[5:0];
  assign map_wdata = {request_data[8], request_data[5:0]};

  // count dropped bursts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_admit_count <= '0;
      drop_map_count <= '0;
    end else begin
      drop_admit_count <= drop_admit_count + 16'(drop_admit);
      drop_map_count <= drop_map_count + 16'(drop_map);
    end
  end

  // store MTU_WORDS, raising values below one segment as the packetizer does
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mtu_words <= MTU_WORDS_RESET;
    end else if (mtu_write) begin
      mtu_words <= (request_data[8:3] == 6'd0) ? 9'd8 : request_data[8:0];
    end
  end

  // select read data
  always_comb begin
    read_data = '0;
    if (map_access) begin
      read_data = {23'd0, map_rdata[6], 2'd0, map_rdata[5:0]};
    end else begin
      case (request_word)
        DROP_ADMIT_WORD: read_data = {16'd0, drop_admit_count};
        DROP_MAP_WORD: read_data = {16'd0, drop_map_count};
        FREE_SEGS_WORD: read_data = {23'd0, free_segments};
        MTU_WORDS_WORD: read_data = {23'd0, mtu_words};
        default: read_data = '0;
      endcase
    end
  end

  // answer one cycle after the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_ack <= 1'b0;
      stat_rdata <= '0;
    end else begin
      stat_ack <= request;
      stat_rdata <= (request && !request_write) ? read_data : '0;
    end
  end

endmodule
