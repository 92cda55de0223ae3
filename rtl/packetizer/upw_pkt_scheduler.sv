// Earliest deadline scheduler
module upw_pkt_scheduler
  import upw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [8:0]       mtu_words,
  input  logic [3:0]       free_low,
  input  logic [3:0]       credit_ok,

  input  logic [5:0]       scan_index,
  input  logic [3:0][11:0] scan_words,
  input  logic [3:0][15:0] scan_deadline,
  input  logic [3:0]       scan_open,
  input  logic [3:0]       scan_in_flight,
  input  logic [3:0]       scan_expired,
  input  logic [3:0]       scan_passed,

  input  logic             issue_valid,
  input  logic [1:0]       issue_group,
  input  logic [5:0]       issue_queue,

  output logic             pick_valid,
  output logic [1:0]       pick_group,
  output logic [5:0]       pick_queue
);

  localparam int Q = QUEUES_PER_GROUP;
  localparam int DEPTH = 3;

  typedef struct packed {
    logic        valid;
    logic        stale;
    logic        urgent;
    logic [15:0] deadline;
    logic [5:0]  index;
  } candidate_t;

  // Deadlines compare in 16-bit wrapping time, and an expired queue goes first.
  function automatic logic earlier(logic urgent_a, logic [15:0] deadline_a, logic urgent_b, logic [15:0] deadline_b);
    return (urgent_a && !urgent_b) || (urgent_a == urgent_b && signed'(deadline_a - deadline_b) < 16'sd0);
  endfunction

  // Timer, free_low and MTU_WORDS hold still for a sweep, so all queues of a sweep are judged alike.
  logic [8:0] sweep_mtu;
  logic [3:0] sweep_free_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_mtu <= MTU_WORDS_RESET;
      sweep_free_low <= '0;
    end else if (scan_index == 6'(Q - 1)) begin
      sweep_mtu <= mtu_words;
      sweep_free_low <= free_low;
    end
  end

  // judge the scanned queues
  candidate_t [3:0] visit;
  logic             visit_first;
  logic             visit_last;

  for (genvar g = 0; g < 4; g++) begin : g_visit
    logic full;
    logic whole_segment;
    logic has_words;
    logic urgent;
    logic issued_now;
    logic eligible;

    assign full = scan_words[g] >= {3'b000, sweep_mtu};
    assign whole_segment = |scan_words[g][11:3];
    assign has_words = |scan_words[g];
    assign urgent = scan_expired[g] || scan_passed[g];
    assign issued_now = issue_valid && issue_group == 2'(g) && issue_queue == scan_index;
    assign eligible = !scan_in_flight[g] && !issued_now && (full || ((urgent || sweep_free_low[g]) && (whole_segment || (!scan_open[g] && has_words))));

    always_ff @(posedge clk) begin
      visit[g] <= '{valid: rst_n && eligible, stale: 1'b0, urgent: urgent, deadline: scan_deadline[g], index: scan_index};
    end
  end

  // mark the sweep ends
  always_ff @(posedge clk) begin
    visit_first <= scan_index == 6'd0;
    visit_last <= scan_index == 6'(Q - 1);
  end

  // track the earliest queues of every group
  candidate_t [3:0] current;
  logic [3:0][1:0]  used;
  logic [3:0]       exhausted;

  for (genvar g = 0; g < 4; g++) begin : g_sweep
    candidate_t [DEPTH-1:0] best;
    candidate_t [DEPTH-1:0] marked;
    candidate_t [DEPTH-1:0] best_next;
    candidate_t [DEPTH-1:0] latched;
    candidate_t [DEPTH-1:0] latched_next;
    candidate_t             arrival;
    logic [DEPTH-1:0]       beaten;
    logic                   issued_here;
    logic [1:0]             used_start;
    logic [1:0]             used_next;

    // Mark queues issued after their visit, which keep their rank but are never offered.
    assign issued_here = issue_valid && issue_group == 2'(g);

    always_comb begin
      arrival = visit[g];
      arrival.stale = issued_here && issue_queue == arrival.index;
      for (int i = 0; i < DEPTH; i++) begin
        marked[i] = best[i];
        marked[i].stale = best[i].stale || (issued_here && issue_queue == best[i].index);
        beaten[i] = arrival.valid && (!best[i].valid || earlier(arrival.urgent, arrival.deadline, best[i].urgent, best[i].deadline));
      end
    end

    // Visits come in queue order, so a strict comparison leaves ties to the lower queue.
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        if (visit_first) begin
          best_next[i] = (i == 0) ? arrival : '0;
        end else if (beaten[i] && (i == 0 || !beaten[i - 1])) begin
          best_next[i] = arrival;
        end else if (i > 0 && beaten[i - 1]) begin
          best_next[i] = marked[i - 1];
        end else begin
          best_next[i] = marked[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      best <= best_next;
    end

    // latch them at the sweep end and keep marking issued queues
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        latched_next[i] = visit_last ? best_next[i] : latched[i];
        latched_next[i].stale = latched_next[i].stale || (issued_here && issue_queue == latched_next[i].index);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        latched <= '0;
      end else begin
        latched <= latched_next;
      end
    end

    // Skip stale offers before they are shown, so that a group never offers nothing while it still has a queue.
    assign used_start = visit_last ? 2'd0 : used[g];

    always_comb begin
      used_next = 2'(DEPTH);
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (2'(i) >= used_start && !(latched_next[i].valid && latched_next[i].stale)) begin
          used_next = 2'(i);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[g] <= '0;
      end else begin
        used[g] <= used_next;
      end
    end

    // offer the next candidate
    candidate_t entry;

    always_comb begin
      entry = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (used[g] == 2'(i)) begin
          entry = latched[i];
        end
      end
    end

    always_comb begin
      current[g] = entry;
      current[g].valid = entry.valid && credit_ok[g];
    end

    // A group that used all its candidates may hold another, so everyone waits for the next sweep.
    assign exhausted[g] = used[g] == 2'(DEPTH) && latched[DEPTH-1].valid;
  end

  // pick the earliest group
  logic [3:0] winner;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      winner[g] = current[g].valid;
      for (int h = 0; h < 4; h++) begin
        if (h < g) begin
          winner[g] = winner[g] && (!current[h].valid || earlier(current[g].urgent, current[g].deadline, current[h].urgent, current[h].deadline));
        end
        if (h > g) begin
          winner[g] = winner[g] && (!current[h].valid || !earlier(current[h].urgent, current[h].deadline, current[g].urgent, current[g].deadline));
        end
      end
    end
  end

  // register the pick
  logic [1:0] winner_group;

  assign winner_group = {winner[3] || winner[2], winner[3] || winner[1]};

  always_ff @(posedge clk) begin
    pick_valid <= rst_n && !(|exhausted) && |winner;
    pick_group <= winner_group;
    pick_queue <= current[winner_group].index;
  end

endmodule
