// Command issue
module upw_pkt_command
  import upw_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              pick_valid,
  input  logic [1:0]                        pick_group,
  input  logic [5:0]                        pick_queue,
  input  logic [3:0][QUEUES_PER_GROUP-1:0]  in_flight,

  input  logic [3:0]                        cmd_credit,
  input  logic [3:0]                        rsp_valid,
  input  logic [3:0][8:0]                   rsp_words,
  input  logic                              accept_valid,
  input  logic [8:0]                        accept_beats,
  input  logic                              beat_sent,
  input  logic                              packet_sent,

  output logic                              issue_valid,
  output logic [1:0]                        issue_group,
  output logic [5:0]                        issue_queue,
  output logic [3:0]                        credit_ok,

  output logic [3:0]                        cmd_valid,
  output logic [23:0]                       cmd_queue
);

  localparam int Q = QUEUES_PER_GROUP;
  localparam int UNANSWERED_LIMIT = 2;
  localparam int PACKET_LIMIT = ORDER_DEPTH - UNANSWERED_LIMIT;

  logic [3:0][1:0] outstanding;
  logic [1:0]      unanswered;
  logic [9:0]      committed;
  logic [4:0]      packets;
  logic [5:0]      queue_register;
  logic            accept_register;
  logic [8:0]      beats_register;
  logic            sent_register;

  // recheck the picked queue
  logic pick_in_flight;

  always_comb begin
    pick_in_flight = 1'b0;
    for (int g = 0; g < 4; g++) begin
      for (int q = 0; q < Q; q++) begin
        pick_in_flight = pick_in_flight | (in_flight[g][q] && pick_group == 2'(g) && pick_queue == 6'(q));
      end
    end
  end

  // Hold issue while an accepted packet is still on its way into the committed count.
  assign issue_valid = pick_valid && !pick_in_flight && credit_ok[pick_group] && unanswered != 2'(UNANSWERED_LIMIT) && !accept_register && committed < 10'(COMMIT_LIMIT) && packets < 5'(PACKET_LIMIT);
  assign issue_group = pick_group;
  assign issue_queue = pick_queue;

  // count commands per group until their credit returns
  for (genvar g = 0; g < 4; g++) begin : g_outstanding
    logic issued;

    assign issued = issue_valid && pick_group == 2'(g);
    assign credit_ok[g] = outstanding[g] != 2'(JOB_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[g] <= '0;
      end else begin
        outstanding[g] <= outstanding[g] + {1'b0, issued} - {1'b0, cmd_credit[g]};
      end
    end
  end

  // count the answers
  logic [2:0] answered;
  logic [2:0] loaded_answers;

  always_comb begin
    answered = '0;
    loaded_answers = '0;
    for (int g = 0; g < 4; g++) begin
      answered = answered + {2'b00, rsp_valid[g]};
      loaded_answers = loaded_answers + {2'b00, rsp_valid[g] && rsp_words[g] != 9'd0};
    end
  end

  // register the counter inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_register <= 1'b0;
      sent_register <= 1'b0;
    end else begin
      accept_register <= accept_valid;
      sent_register <= beat_sent;
    end
  end

  always_ff @(posedge clk) begin
    beats_register <= accept_beats;
  end

  // count commands, beats and packets
  // A packet counts from its response, a cycle before acceptance, so a held second response is never missed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unanswered <= '0;
      committed <= '0;
      packets <= '0;
    end else begin
      unanswered <= 2'(3'(unanswered) + {2'b00, issue_valid} - answered);
      committed <= committed + (accept_register ? {1'b0, beats_register} : 10'd0) - {9'd0, sent_register};
      packets <= packets + {2'b00, loaded_answers} - {4'd0, packet_sent};
    end
  end

  // drive the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= {4{issue_valid}} & (4'b0001 << pick_group);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      queue_register <= pick_queue;
    end
  end

  assign cmd_queue = {4{queue_register}};

endmodule
