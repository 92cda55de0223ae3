// Kallavesi-UPW top-level testbench
`timescale 1ns/1ps

module upw_tb;

  import upw_model::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int OUTCOME_SUCCESS = 0;
  localparam int OUTCOME_ERROR = 1;
  localparam int OUTCOME_EITHER = 2;

  // The reset synchronizer adds up to 3 cycles to the 8 that a cut access may hold the bus.
  localparam int FIRST_ACCESS_WAITS = 11;

  // Twice the register bus's usual answer time
  localparam int CORE_ACCESS_WAITS = 24;

  // An idle stream's ready may fall this long after segments come back to a group whose free list ran short. The
  // model's count is never above the group's, so a short count comes just before every such drop.
  localparam int REFILL_CYCLES = 4;
  localparam int FREE_SHORT_WINDOW = 64;

  // Bank arbiter revision under test, which names its figures
  localparam string REVISION = "a";

  // Each group writes its 256 link RAM words after the core reset, one a cycle
  localparam int INITIALIZATION_CYCLES = 256;

  // The sweeps pick about one packet in 16 cycles at 40 queues a group, and a sweep lasts one cycle a queue
  localparam int PICK_CYCLES = 16 * QUEUES / 40;

  // Clocks and resets
  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;
  real period_ns = 1.0666;
  real apb_period_ns = 10.0;

  // Demodulator streams
  logic [63:0] demod0_tdata;
  logic        demod0_tvalid;
  logic        demod0_tready;
  logic        demod0_tlast;
  logic [3:0]  demod0_tid;
  logic [63:0] demod1_tdata;
  logic        demod1_tvalid;
  logic        demod1_tready;
  logic        demod1_tlast;
  logic [3:0]  demod1_tid;
  logic [63:0] demod2_tdata;
  logic        demod2_tvalid;
  logic        demod2_tready;
  logic        demod2_tlast;
  logic [3:0]  demod2_tid;
  logic [63:0] demod3_tdata;
  logic        demod3_tvalid;
  logic        demod3_tready;
  logic        demod3_tlast;
  logic [3:0]  demod3_tid;

  // MAC stream
  logic [127:0] mac_tdata;
  logic [15:0]  mac_tkeep;
  logic         mac_tlast;
  logic         mac_tvalid;
  logic         mac_tready;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Downstream bus and test ports
  logic [143:0] ds_in_data = 0;
  logic [143:0] ds_out_data;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [6:0]   scan_in = 0;
  logic [6:0]   scan_out;

  upw_tb_demod #(.GROUP(0)) demod0 (
    .tdata (demod0_tdata),
    .tvalid(demod0_tvalid),
    .tready(demod0_tready),
    .tlast (demod0_tlast),
    .tid   (demod0_tid)
  );

  upw_tb_demod #(.GROUP(1)) demod1 (
    .tdata (demod1_tdata),
    .tvalid(demod1_tvalid),
    .tready(demod1_tready),
    .tlast (demod1_tlast),
    .tid   (demod1_tid)
  );

  upw_tb_demod #(.GROUP(2)) demod2 (
    .tdata (demod2_tdata),
    .tvalid(demod2_tvalid),
    .tready(demod2_tready),
    .tlast (demod2_tlast),
    .tid   (demod2_tid)
  );

  upw_tb_demod #(.GROUP(3)) demod3 (
    .tdata (demod3_tdata),
    .tvalid(demod3_tvalid),
    .tready(demod3_tready),
    .tlast (demod3_tlast),
    .tid   (demod3_tid)
  );

  upw_tb_mac mac (
    .mac_tdata (mac_tdata),
    .mac_tkeep (mac_tkeep),
    .mac_tlast (mac_tlast),
    .mac_tvalid(mac_tvalid),
    .mac_tready(mac_tready)
  );

  upw_tb_apb apb (
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  upw_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .demod0_tdata (demod0_tdata),
    .demod0_tvalid(demod0_tvalid),
    .demod0_tready(demod0_tready),
    .demod0_tlast (demod0_tlast),
    .demod0_tid   (demod0_tid),
    .demod1_tdata (demod1_tdata),
    .demod1_tvalid(demod1_tvalid),
    .demod1_tready(demod1_tready),
    .demod1_tlast (demod1_tlast),
    .demod1_tid   (demod1_tid),
    .demod2_tdata (demod2_tdata),
    .demod2_tvalid(demod2_tvalid),
    .demod2_tready(demod2_tready),
    .demod2_tlast (demod2_tlast),
    .demod2_tid   (demod2_tid),
    .demod3_tdata (demod3_tdata),
    .demod3_tvalid(demod3_tvalid),
    .demod3_tready(demod3_tready),
    .demod3_tlast (demod3_tlast),
    .demod3_tid   (demod3_tid),
    .mac_tdata    (mac_tdata),
    .mac_tkeep    (mac_tkeep),
    .mac_tlast    (mac_tlast),
    .mac_tvalid   (mac_tvalid),
    .mac_tready   (mac_tready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .ds_in_data   (ds_in_data),
    .ds_out_data  (ds_out_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state
  upw_reference reference;
  upw_random random;
  string test_name = "workload";
  int seed = 1;
  bit armed = 0;
  longint cycle = 0;
  longint posedges = 0;
  real watchdog_ns = 200000.0;
  realtime watchdog_base = 0;

  // Core reset bookkeeping, in rising edges of core_clk
  bit closed_before = 0;
  bit park_on_reset = 0;
  longint fall_edge = 0;
  longint release_edge = NEVER;
  bit reference_reset_done = 1;
  bit early_ready_seen = 0;
  logic [4:0] port_snapshot = 0;
  longint snapshot_edges = 0;
  realtime release_ns = 0;
  realtime core_ready_ns = 0;
  realtime first_beat_ns = -1;
  bit awaiting_first_beat = 0;
  longint beats_before_reset = 0;

  // Cycles since each demodulator stream last offered a beat, and that its tready then stayed low
  int quiet_cycles[GROUPS];
  int ready_low[GROUPS];
  bit ready_failed[GROUPS];
  bit padding_low[GROUPS];
  int refill_drops[GROUPS];
  longint free_short_cycle[GROUPS];

  // Beats that waited on demodN_tready
  longint ingress_waits[GROUPS];

  // Read contention in group 0: channels in step, bursts sent to each, and the
  // cycles running that demod0_tready held back an offered beat
  localparam int CONTENTION_CHANNELS = 3;
  localparam int CONTENTION_LENGTH = 448;
  localparam int CONTENTION_FILL = 1200;
  bit contention_feed = 0;
  int contention_sent[CONTENTION_CHANNELS];
  bit contention_window = 0;
  int ready_low_run = 0;
  int ready_low_longest = 0;
  longint ready_low_cycles = 0;
  longint ready_window_cycles = 0;

  // Downstream bus inputs still on their way
  logic [143:0] ds_history[$];
  int ds_checked = 0;

  // Saturated workloads: channels open on every stream, and cycles of the fill, of the settling after the change
  // to long bursts and of the measured window
  localparam logic [15:0] SATURATED_CHANNELS = 16'h000f;
  localparam int SATURATED_FILL = 3000;
  localparam int SATURATED_SETTLE = 1500;
  localparam int SATURATED_WINDOW = 20000;

  // Beats of the 200-byte burst that the early tlast run cuts
  localparam int CUT_BEATS = 6;

  // Cut-follow rounds: the kinds of burst behind the cut one, and the stream that pauses for a set number of cycles
  // after the cut burst's tlast beat
  localparam int FOLLOW_ROUNDS = 22;
  localparam int FOLLOW_WHOLE = 0;
  localparam int FOLLOW_CUT_PAYLOAD = 1;
  localparam int FOLLOW_CUT_DESCRIPTOR = 2;
  localparam int FOLLOW_OTHER_CHANNEL = 3;
  int follow_group = -1;
  longint follow_last_beat = 0;
  int follow_gap = 0;
  int follow_idle = 0;
  longint follow_tlast_cycle = -1;
  longint follow_next_cycle = -1;

  // Segments that reads behind a stalled MAC can return: the words of the egress buffer's 16 beats, the return
  // FIFO's 8 and the merge's and the read engine's registers, 56 words, in whole segments
  localparam int STALLED_READ_SEGMENTS = 7;

  // Cycles of full-rate traffic after egress is released in the free-list refill run
  localparam int REFILL_RUN = 5000;

  // Traffic profile that the feeder keeps supplied
  typedef struct {
    bit enabled;
    int groups;
    int channels;
    int flows;
    int length_low;
    int length_high;
    int long_percent;
    int long_low;
    int long_high;
    int cut_percent;
    int extra_percent;
    int backlog;
  } profile_t;

  profile_t traffic;
  int session_flows[$];
  logic [15:0] sequence_base = 16'h0000;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(2.3);
    forever
      #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk)
    posedges++;

  // Per-cycle work, between rising edges
  always @(negedge core_clk) begin
    bit closed;
    bit exempt;
    bit initializing;
    cycle++;
    reference.now = cycle;
    reference.settle();

    // Downstream bus: two register stages, not cleared by the core reset
    if (ds_history.size() == 2) begin
      if (ds_checked > 0 && ds_out_data != ds_history[0])
        reference.fail($sformatf("ds_out_data is %h, not the input of two cycles before, %h", ds_out_data,
                                 ds_history[0]));
      ds_checked++;
      void'(ds_history.pop_front());
    end
    ds_in_data = {random.next(), random.next(), random.next(), random.next(), 16'(random.next())};
    ds_history.push_back(ds_in_data);

    closed = posedges + 1 >= fall_edge + 3 && posedges + 1 <= release_edge + 2;
    exempt = posedges + 1 > fall_edge && posedges + 1 <= release_edge + 2;
    initializing = posedges + 1 >= fall_edge + 3 && posedges + 1 <= release_edge + INITIALIZATION_CYCLES;

    if (armed) begin
      demod0.collect(closed_before);
      demod1.collect(closed_before);
      demod2.collect(closed_before);
      demod3.collect(closed_before);

      // Core reset reaches the ports by the third edge
      if (!reference_reset_done && posedges + 1 >= fall_edge + 3) begin
        reference.core_reset();
        demod0.abort();
        demod1.abort();
        demod2.abort();
        demod3.abort();
        if (park_on_reset) begin
          demod0.park();
          demod1.park();
          demod2.park();
          demod3.park();
        end
        reference_reset_done = 1;
        beats_before_reset = reference.ingress_beats;
        awaiting_first_beat = 1;
        first_beat_ns = -1;
      end

      if (awaiting_first_beat && !closed_before && reference.ingress_beats > beats_before_reset) begin
        first_beat_ns = $realtime;
        awaiting_first_beat = 0;
      end

      steer_follow();
      demod0.offer();
      demod1.offer();
      demod2.offer();
      demod3.offer();

      // Demodulator gate: no beat accepted from the third edge after core_rst_n falls
      if (closed) begin
        if (demod0.tvalid && demod0.ready_seen)
          reference.fail($sformatf("demod0 beat accepted at edge %0d after core_rst_n fell", posedges + 1 - fall_edge));
        if (demod1.tvalid && demod1.ready_seen)
          reference.fail($sformatf("demod1 beat accepted at edge %0d after core_rst_n fell", posedges + 1 - fall_edge));
        if (demod2.tvalid && demod2.ready_seen)
          reference.fail($sformatf("demod2 beat accepted at edge %0d after core_rst_n fell", posedges + 1 - fall_edge));
        if (demod3.tvalid && demod3.ready_seen)
          reference.fail($sformatf("demod3 beat accepted at edge %0d after core_rst_n fell", posedges + 1 - fall_edge));
      end

      mac.step(1, closed, exempt);

      // Demodulator ready: low in core reset and initialization
      if (initializing && {demod3_tready, demod2_tready, demod1_tready, demod0_tready} != 0 && !early_ready_seen) begin
        reference.fail($sformatf("demodN_tready is %b at edge %0d after core_rst_n fell, during reset or initialization",
                                 {demod3_tready, demod2_tready, demod1_tready, demod0_tready}, posedges + 1 - fall_edge));
        early_ready_seen = 1;
      end

      // Demodulator ready: high whenever the group has been idle since its skid buffer drained
      for (int group = 0; group < GROUPS; group++)
        if (reference.fewest_free(group) < 3)
          free_short_cycle[group] = cycle;
      check_idle_ready(0, demod0.tvalid, demod0_tready);
      check_idle_ready(1, demod1.tvalid, demod1_tready);
      check_idle_ready(2, demod2.tvalid, demod2_tready);
      check_idle_ready(3, demod3.tvalid, demod3_tready);
      if (contention_window)
        measure_ready(demod0.tvalid, demod0_tready);
    end else
      mac.step(0, 0, 0);
    closed_before = closed;
  end

  // A drop is excused only for a few cycles, and only where the free list ran short recently, or for as long as the
  // pad words of a cut burst take.
  function automatic void check_idle_ready(int group, bit valid, bit ready);
    bit excused;
    bit padding;
    if (valid && !ready)
      ingress_waits[group]++;
    quiet_cycles[group] = valid ? 0 : quiet_cycles[group] + 1;
    padding = cycle <= reference.padding_until[group];
    if (padding)
      padding_low[group] = 1;
    if (quiet_cycles[group] >= 32 && release_edge != NEVER && posedges > release_edge + 330 && !ready) begin
      excused = cycle - free_short_cycle[group] <= FREE_SHORT_WINDOW || padding;
      ready_low[group]++;
      if (!ready_failed[group] && !excused) begin
        if (free_short_cycle[group] < 0)
          reference.fail($sformatf("demod%0d_tready low after %0d idle cycles, and the free list never ran short",
                                   group, quiet_cycles[group]));
        else
          reference.fail($sformatf("demod%0d_tready low after %0d idle cycles, %0d cycles after the free list last ran short",
                                   group, quiet_cycles[group], cycle - free_short_cycle[group]));
        ready_failed[group] = 1;
      end else if (!ready_failed[group] && ready_low[group] > REFILL_CYCLES && !padding_low[group]) begin
        reference.fail($sformatf("demod%0d_tready low for %0d cycles in a row after %0d idle cycles", group,
                                 ready_low[group], quiet_cycles[group]));
        ready_failed[group] = 1;
      end
    end else if (ready_low[group] > 0) begin
      if (ready_failed[group])
        progress($sformatf("demod%0d_tready high again after %0d cycles", group, ready_low[group]));
      else if (padding_low[group])
        progress($sformatf("idle demod%0d_tready low for %0d cycles while a cut burst was padded", group,
                           ready_low[group]));
      else begin
        if (free_short_cycle[group] >= cycle - ready_low[group])
          progress($sformatf("idle demod%0d_tready low for %0d cycles while the free list held fewer than three segments",
                             group, ready_low[group]));
        else
          progress($sformatf("idle demod%0d_tready low for %0d cycles, %0d cycles after the free list ran short", group,
                             ready_low[group], cycle - ready_low[group] - free_short_cycle[group]));
        refill_drops[group]++;
      end
      ready_low[group] = 0;
      ready_failed[group] = 0;
    end
    if (ready || valid)
      padding_low[group] = padding;
  endfunction

  function automatic void measure_ready(bit valid, bit ready);
    ready_window_cycles++;
    if (valid && !ready) begin
      ready_low_run++;
      ready_low_cycles++;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;
    end else
      ready_low_run = 0;
  endfunction

  // Outputs hold between edges: tready never follows tvalid, and MAC outputs come from a register
  always @(negedge core_clk) begin
    logic [3:0] ready_early;
    logic [145:0] mac_early;
    bit reset_early;
    ready_early = {demod3_tready, demod2_tready, demod1_tready, demod0_tready};
    mac_early = {mac_tvalid, mac_tlast, mac_tkeep, mac_tdata};
    reset_early = core_rst_n;
    #(0.4 * period_ns);
    if (armed && reset_early && core_rst_n && !(posedges + 1 > fall_edge && posedges + 1 <= release_edge + 2)) begin
      if ({demod3_tready, demod2_tready, demod1_tready, demod0_tready} != ready_early)
        reference.fail($sformatf("demodN_tready changed from %b to %b between rising edges", ready_early,
                                 {demod3_tready, demod2_tready, demod1_tready, demod0_tready}));
      if ({mac_tvalid, mac_tlast, mac_tkeep, mac_tdata} != mac_early)
        reference.fail("MAC outputs changed between rising edges, after mac_tready moved");
    end
  end

  // Core reset at the ports: through the synchronizer it takes effect on a rising edge, and in test mode at once
  always @(negedge core_rst_n) begin
    logic [4:0] ports_before;
    longint edges_before;
    ports_before = port_snapshot;
    edges_before = snapshot_edges;
    #(0.02);
    if (armed && reference != null && !test_mode && posedges == edges_before &&
        {mac_tvalid, demod3_tready, demod2_tready, demod1_tready, demod0_tready} != ports_before)
      reference.fail($sformatf("mac_tvalid and demodN_tready went from %b to %b as core_rst_n fell, before a rising edge",
                               ports_before, {mac_tvalid, demod3_tready, demod2_tready, demod1_tready, demod0_tready}));
    if (armed && reference != null && test_mode &&
        {mac_tvalid, demod3_tready, demod2_tready, demod1_tready, demod0_tready} != 0)
      reference.fail($sformatf("mac_tvalid and demodN_tready are %b after core_rst_n fell in test mode",
                               {mac_tvalid, demod3_tready, demod2_tready, demod1_tready, demod0_tready}));
  end

  always @(negedge core_clk) begin
    port_snapshot = {mac_tvalid, demod3_tready, demod2_tready, demod1_tready, demod0_tready};
    snapshot_edges = posedges;
  end

  // Watchdog
  initial begin
    forever begin
      #(1000.0);
      if ($realtime - watchdog_base > watchdog_ns) begin
        $display("[%0.3f us] FAIL watchdog: run %s did not end within %0.0f us", $realtime / 1000.0, test_name,
                 watchdog_ns / 1000.0);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Feeder
  initial begin
    forever begin
      repeat (8) @(negedge core_clk);
      if (traffic.enabled)
        for (int group = 0; group < GROUPS; group++)
          if (traffic.groups[group])
            for (int channel = 0; channel < CHANNELS; channel++)
              if (traffic.channels[channel])
                while (demod_backlog(group, channel) < traffic.backlog)
                  plan_burst(group, channel);
    end
  end

  function automatic void progress(string message);
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  // Demodulator helpers

  function automatic void demod_send(int group, int channel, int flow, int length, int beats = -1);
    case (group)
      0: demod0.send(channel, flow, length, beats);
      1: demod1.send(channel, flow, length, beats);
      2: demod2.send(channel, flow, length, beats);
      default: demod3.send(channel, flow, length, beats);
    endcase
  endfunction

  function automatic int demod_backlog(int group, int channel);
    case (group)
      0: return demod0.backlog(channel);
      1: return demod1.backlog(channel);
      2: return demod2.backlog(channel);
      default: return demod3.backlog(channel);
    endcase
  endfunction

  function automatic bit demods_idle();
    return demod0.idle() && demod1.idle() && demod2.idle() && demod3.idle();
  endfunction

  function automatic void demod_pace(int group, int rate, bit interleave);
    case (group)
      0: begin
        demod0.rate = rate;
        demod0.interleave = interleave;
      end
      1: begin
        demod1.rate = rate;
        demod1.interleave = interleave;
      end
      2: begin
        demod2.rate = rate;
        demod2.interleave = interleave;
      end
      default: begin
        demod3.rate = rate;
        demod3.interleave = interleave;
      end
    endcase
  endfunction

  function automatic void demod_channel_rate(int group, int channel, int rate);
    case (group)
      0: demod0.channel_rate[channel] = rate;
      1: demod1.channel_rate[channel] = rate;
      2: demod2.channel_rate[channel] = rate;
      default: demod3.channel_rate[channel] = rate;
    endcase
  endfunction

  function automatic void resume();
    demod0.paused = 0;
    demod1.paused = 0;
    demod2.paused = 0;
    demod3.paused = 0;
  endfunction

  function automatic void demod_pause(int group);
    case (group)
      0: demod0.paused = 1;
      1: demod1.paused = 1;
      2: demod2.paused = 1;
      default: demod3.paused = 1;
    endcase
  endfunction

  function automatic longint demod_accepted(int group);
    case (group)
      0: return demod0.accepted;
      1: return demod1.accepted;
      2: return demod2.accepted;
      default: return demod3.accepted;
    endcase
  endfunction

  // Pause the streams of the groups once each has had this many more beats accepted
  task automatic pause_after(int groups, int beats);
    longint start[GROUPS];
    int waiting;
    foreach (start[group])
      start[group] = demod_accepted(group);
    waiting = groups;
    while (waiting != 0) begin
      wait_cycles(1);
      for (int group = 0; group < GROUPS; group++)
        if (waiting[group] && demod_accepted(group) >= start[group] + beats) begin
          demod_pause(group);
          waiting[group] = 0;
        end
    end
  endtask

  function automatic void pace_all(int rate, bit interleave);
    for (int group = 0; group < GROUPS; group++) begin
      demod_pace(group, rate, interleave);
      for (int channel = 0; channel < CHANNELS; channel++)
        demod_channel_rate(group, channel, 100);
    end
  endfunction

  // One random burst of the traffic profile
  function automatic void plan_burst(int group, int channel);
    int flow;
    int length;
    int beats;
    int ending;
    flow = random.below(FLOWS);
    while (!traffic.flows[flow])
      flow = random.below(FLOWS);
    if (random.percent(traffic.long_percent))
      length = random.between(traffic.long_low, traffic.long_high);
    else
      length = random.between(traffic.length_low, traffic.length_high);

    // End the burst early by tlast, late, or at its word count
    beats = -1;
    ending = random.below(100);
    if (ending < traffic.cut_percent) begin
      if (burst_words(length) > 1)
        beats = random.between(1, burst_words(length) - 1);
    end else if (ending < traffic.cut_percent + traffic.extra_percent)
      beats = burst_words(length) + random.between(1, 4);
    demod_send(group, channel, flow, length, beats);
  endfunction

  function automatic void set_traffic(int groups, int channels, int flows, int length_low, int length_high);
    traffic.enabled = 0;
    traffic.groups = groups;
    traffic.channels = channels;
    traffic.flows = flows;
    traffic.length_low = length_low;
    traffic.length_high = length_high;
    traffic.long_percent = 0;
    traffic.long_low = 0;
    traffic.long_high = 0;
    traffic.cut_percent = 0;
    traffic.extra_percent = 0;
    traffic.backlog = 2;
  endfunction

  // Flow indices that the current map gives these channels and flows
  function automatic void add_flows(int groups, int channels, int flows);
    for (int group = 0; group < GROUPS; group++)
      if (groups[group])
        for (int channel = 0; channel < CHANNELS; channel++)
          if (channels[channel])
            for (int flow = 0; flow < FLOWS; flow++)
              if (flows[flow]) begin
                logic [8:0] entry;
                int index;
                bit known;
                entry = reference.queue_map[group][channel][flow];
                index = flow_index(group, int'(entry[5:0]));
                known = 0;
                foreach (session_flows[position])
                  if (session_flows[position] == index)
                    known = 1;
                if (entry[8] && int'(entry[5:0]) < QUEUES && !known)
                  session_flows.push_back(index);
              end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit demod_idle(int group);
    case (group)
      0: return demod0.idle();
      1: return demod1.idle();
      2: return demod2.idle();
      default: return demod3.idle();
    endcase
  endfunction

  // Wait until every planned burst of the groups has been accepted
  task automatic wait_sent(int groups = 4'b1111, int limit = 100000);
    int waited;
    waited = 0;
    while (!((!groups[0] || demod0.idle()) && (!groups[1] || demod1.idle()) && (!groups[2] || demod2.idle()) &&
             (!groups[3] || demod3.idle()))) begin
      wait_cycles(8);
      waited += 8;
      if (waited > limit) begin
        reference.fail($sformatf("planned bursts still unsent after %0d cycles", waited));
        break;
      end
    end
  endtask

  // Register access

  // Register request, served by one process so that the many call sites stay small
  bit request_pending = 0;
  bit request_write = 0;
  logic [15:0] request_address = 0;
  logic [31:0] request_data = 0;
  int request_outcome = 0;
  bit request_compare = 0;
  logic [31:0] request_expected = 0;
  logic [31:0] request_mask = 0;
  string request_name = "";
  logic [31:0] reply_value = 0;
  bit reply_error = 0;
  bit reply_cut = 0;
  int longest_core_wait = 0;

  initial begin
    forever begin
      wait (request_pending);
      serve_register();
      request_pending = 0;
    end
  end

  // Every access is checked for its answer time and error
  task automatic serve_register();
    int waits;
    bit first;
    first = apb.after_reset;
    apb.after_reset = 0;
    apb.access(request_write, request_address, request_data, reply_value, reply_error, waits, reply_cut);
    if (reply_cut)
      return;

    // APB domain: answer in the first access cycle, without error
    if (request_address < 16'h1000) begin
      if (waits > (first ? FIRST_ACCESS_WAITS : 0))
        reference.fail($sformatf("APB-domain access to %h waited %0d cycles for apb_pready", request_address, waits));
      if (reply_error)
        reference.fail($sformatf("APB-domain access to %h ended with apb_pslverr", request_address));
    end else begin
      if (!reply_error && !first && waits > longest_core_wait)
        longest_core_wait = waits;

      // Core domain: about 12 cycles, or somewhat longer behind a RAM update
      if (!reply_error && !first && waits > CORE_ACCESS_WAITS)
        reference.fail($sformatf("%s of %h waited %0d cycles for apb_pready", request_write ? "write" : "read",
                                 request_address, waits));

      // Core domain: apb_pslverr only while CORE_READY is 0, and then read data 0
      if (reply_error && !request_write && reply_value != 0)
        reference.fail($sformatf("read of %h ended with apb_pslverr but returned %h, not 0", request_address,
                                 reply_value));
      if (request_outcome == OUTCOME_SUCCESS && reply_error)
        reference.fail($sformatf("%s of %h ended with apb_pslverr while the core was ready",
                                 request_write ? "write" : "read", request_address));
      if (request_outcome == OUTCOME_ERROR && !reply_error)
        reference.fail($sformatf("%s of %h ended without apb_pslverr while CORE_READY was 0",
                                 request_write ? "write" : "read", request_address));
    end

    // Read value against the expected one
    if (request_compare && (reply_value & request_mask) != (request_expected & request_mask))
      reference.fail($sformatf("%s at %h reads %h, not %h", request_name, request_address, reply_value,
                               request_expected & request_mask));
  endtask

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data, input int outcome,
                                 output logic [31:0] value, output bit error, output bit cut);
    wait (!request_pending);
    request_write = write;
    request_address = address;
    request_data = data;
    request_outcome = outcome;
    request_compare = 0;
    request_pending = 1;
    wait (!request_pending);
    value = reply_value;
    error = reply_error;
    cut = reply_cut;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    bit error;
    bit cut;
    register_access(1, address, data, OUTCOME_SUCCESS, value, error, cut);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit error;
    bit cut;
    register_access(0, address, 0, OUTCOME_SUCCESS, value, error, cut);
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    wait (!request_pending);
    request_write = 0;
    request_address = address;
    request_data = 0;
    request_outcome = OUTCOME_SUCCESS;
    request_compare = 1;
    request_expected = expected;
    request_mask = mask;
    request_name = name;
    request_pending = 1;
    wait (!request_pending);
  endtask

  function automatic logic [31:0] config_value(int index);
    case (index)
      0: return 32'(reference.mtu_words);
      1: return 32'(reference.hold_time);
      2: return reference.ip_source;
      3: return reference.ip_destination;
      4: return {16'h0, reference.tos, reference.ttl};
      default: return reference.cookie;
    endcase
  endfunction

  // Configuration write, with what the packets then carry
  task automatic write_config(int index, logic [31:0] data);
    case (index)
      0: begin
        reference.mtu_write();
        write_register(config_address(index), data);
        reference.mtu_written(data[8:0] < 8 ? 8 : int'(data[8:0]));
      end
      1: begin
        reference.hold_write(int'(data[13:0]));
        write_register(config_address(index), data);
        reference.hold_written();
      end
      default: begin
        reference.header_write(index, data);
        write_register(config_address(index), data);
        reference.header_written();
      end
    endcase
  endtask

  task automatic check_configuration(string when);
    for (int index = 0; index < CONFIG_REGISTERS; index++)
      check_register(config_address(index), config_value(index), 32'hffff_ffff, $sformatf("%s %s", config_name(index), when));
  endtask

  task automatic configure(int mtu_words, int hold_time);
    if (mtu_words != reference.mtu_words)
      write_config(0, mtu_words);
    if (hold_time != reference.hold_time)
      write_config(1, hold_time);
    write_config(2, 32'h0a10_2001);
    write_config(3, 32'hc0a8_4d02);
    write_config(4, 32'h0000_b83f);
    write_config(5, 32'hc00c_1e5a);
  endtask

  task automatic write_map(int group, int channel, int flow, logic [8:0] entry);
    write_register(map_address(group, channel, flow), {23'h0, entry});
    reference.queue_map[group][channel][flow] = entry & 9'h13f;
  endtask

  function automatic logic [31:0] session_value(int index, int generation);
    return {8'h5e, 8'(generation), 8'(index), 8'hc3};
  endfunction

  // Program the sessions of idle flows, from a place in the list on. One staged HI serves every LO write.
  task automatic program_sessions(int first = 0);
    write_register(session_address(0, 1), {16'h0, sequence_base});
    for (int position = first; position < session_flows.size(); position++) begin
      int index;
      index = session_flows[position];
      write_register(session_address(index, 0), session_value(index, 0));
      reference.session_program(index, session_value(index, 0), sequence_base);
    end
    progress($sformatf("%0d sessions programmed from sequence %0d", session_flows.size() - first, sequence_base));
  endtask

  // Session write while its flow sends
  task automatic write_session_live(int index, logic [31:0] id, logic [15:0] sequence_number);
    write_register(session_address(index, 1), {16'h0, sequence_number});
    reference.session_write_start(index, id, sequence_number);
    write_register(session_address(index, 0), id);
    reference.session_write_end(index);
  endtask

  // Counter write while its flow sends
  task automatic write_counter_live(int index, logic [39:0] bytes, logic [23:0] packet_count);
    int first;
    write_register(count_address(index, 1), {packet_count, bytes[39:32]});
    first = reference.flow_packets[index];
    write_register(count_address(index, 0), bytes[31:0]);
    reference.counter_write(index, longint'(bytes), int'(packet_count), first);
  endtask

  task automatic read_counter(input int index, output logic [31:0] low, output logic [31:0] high);
    read_register(count_address(index, 0), low);
    read_register(count_address(index, 1), high);
  endtask

  task automatic read_counter_live(int index);
    logic [31:0] low;
    logic [31:0] high;
    int lowest;
    lowest = reference.flow_packets[index];
    read_counter(index, low, high);
    reference.counter_read_during(index, low, high, lowest);
  endtask

  // Free segments while nothing leaves the group
  task automatic check_free_segments(int group, string when);
    check_register(group_address(group, FREE_SEGS_OFFSET), reference.free_segments(group, 1), 32'hffff_ffff,
                   $sformatf("group %0d FREE_SEGS %s", group, when));
  endtask

  task automatic check_admission_drops(int group, string when);
    check_register(group_address(group, DROP_ADMIT_OFFSET), reference.admit_drops[group], 32'hffff_ffff,
                   $sformatf("group %0d DROP_ADMIT %s", group, when));
  endtask

  // Resets

  // Core reset asserted a fraction of a core_clk period after a rising edge
  task automatic pulse_core_reset(real low_ns, real phase);
    @(posedge core_clk);
    #(phase * period_ns);
    core_rst_n = 0;
    fall_edge = posedges;
    release_edge = NEVER;
    reference_reset_done = 0;
    early_ready_seen = 0;
    #(low_ns);
    core_rst_n = 1;
    release_edge = posedges;
    release_ns = $realtime;
  endtask

  task automatic pulse_apb_reset(real low_ns, real phase);
    @(posedge apb_clk);
    #(phase * apb_period_ns);
    apb_rst_n = 0;
    #(low_ns);
    apb_rst_n = 1;
  endtask

  function automatic real core_reset_shortest();
    return 8.0 * period_ns + 0.05;
  endfunction

  function automatic real apb_reset_shortest();
    return 4.0 * apb_period_ns + 0.05;
  endfunction

  // Poll STATUS until the core domain is ready
  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    forever begin
      read_register(STATUS_ADDRESS, value);
      if (value[31:1] != 0)
        reference.fail($sformatf("STATUS reads %h, with bits other than CORE_READY set", value));
      if (value[0])
        break;
      polls++;
      if (polls > 200) begin
        reference.fail("STATUS.CORE_READY still 0 after 200 polls");
        break;
      end
    end
    core_ready_ns = $realtime;

    // Initialization: CORE_READY within 300 core_clk cycles of the release
    if (core_ready_ns - release_ns > 305.0 * period_ns + 70.0)
      reference.fail($sformatf("CORE_READY seen %0.1f ns after core_rst_n rose, over 300 cycles", core_ready_ns - release_ns));

    // Demodulator gate: no beat accepted before initialization ends
    if (first_beat_ns >= 0 && first_beat_ns < core_ready_ns - 70.0)
      reference.fail($sformatf("demodulator beat accepted %0.1f ns before CORE_READY was seen",
                               core_ready_ns - first_beat_ns));
  endtask

  // Both resets from the start of the run
  task automatic start_up(bit shortest);
    logic [31:0] value;
    // Hold the design's assertions off until reset has reached its registers.
    // They start in any state, and the reset synchronizer and the reset
    // registers behind it need three edges to clear.
    $assertoff;
    core_rst_n = 0;
    apb_rst_n = 0;
    fall_edge = posedges;
    early_ready_seen = 0;
    release_edge = NEVER;
    wait_cycles(4);
    $asserton;
    armed = 1;
    apb.after_reset = 1;
    fork
      begin
        #(shortest ? core_reset_shortest() - 4.0 * period_ns : 40.0 * period_ns);
        core_rst_n = 1;
        release_edge = posedges;
        release_ns = $realtime;
      end
      begin
        #(shortest ? apb_reset_shortest() - 4.0 * period_ns : 60.0);
        apb_rst_n = 1;
      end
    join

    // STATUS: reset value 0 while the core initializes
    read_register(STATUS_ADDRESS, value);
    if (value != 0 && $realtime - release_ns < 200.0)
      reference.fail($sformatf("STATUS reads %h %0.1f ns after core_rst_n rose", value, $realtime - release_ns));
    wait_core_ready();
    reference.egress_quiet = 1;
    progress($sformatf("core ready %0.1f ns after reset release", core_ready_ns - release_ns));
  endtask

  // End of run

  // Wait until every admitted word has left
  task automatic drain();
    int waited;
    int quiet;
    traffic.enabled = 0;
    resume();
    wait_sent();
    mac.ready_percent = 100;
    mac.stall_left = 0;
    mac.stall_chance = 0;
    waited = 0;
    forever begin
      quiet = reference.drained() && !maybe_left() ? 300 : (reference.hold_time + 2) * 64 + 600;
      if (reference.drained() && mac.idle_cycles > quiet)
        break;
      wait_cycles(64);
      waited += 64;
      if (waited > quiet + 40000) begin
        reference.fail($sformatf("%0d stored words still not sent %0d cycles after the bursts ended",
                                 reference.words_waiting(), waited));
        break;
      end
    end
    progress($sformatf("egress drained, %0d packets and %0d payload words so far", reference.packets,
                       reference.payload_words));
  endtask

  function automatic bit maybe_left();
    for (int index = 0; index < FLOW_INDICES; index++)
      if (reference.streams[index].size() > 0)
        return 1;
    return 0;
  endfunction

  // Packet sizes of one flow index, in egress order
  function automatic void check_sizes(int index, int expected[$], string when);
    string seen;
    string wanted;
    seen = "";
    wanted = "";
    foreach (reference.packet_order[position])
      if (reference.packet_order[position] == index)
        seen = {seen, $sformatf(" %0d", reference.packet_sizes[position])};
    foreach (expected[position])
      wanted = {wanted, $sformatf(" %0d", expected[position])};
    if (seen != wanted)
      reference.fail($sformatf("flow index %0d sent packets of%s words %s, not%s", index, seen, when, wanted));
  endfunction

  // Drops, free segments, counters and sessions once egress is idle
  task automatic final_checks(int counter_limit = 12, int session_limit = 6);
    int stride;
    logic [31:0] admit_value;
    logic [31:0] map_value;
    logic [31:0] low;
    logic [31:0] high;
    int checked;

    reference.finish_streams();

    // Drop counters: every missing burst counted once
    for (int group = 0; group < GROUPS; group++) begin
      read_register(group_address(group, DROP_ADMIT_OFFSET), admit_value);
      read_register(group_address(group, DROP_MAP_OFFSET), map_value);
      reference.check_drops(group, admit_value, map_value);
      if (reference.map_drops[group] + reference.admit_drops[group] + reference.skipped_admit[group] +
          reference.skipped_either[group] > 0)
        progress($sformatf("group %0d dropped %0d bursts at the map and %0d for free segments", group, map_value[15:0],
                           admit_value[15:0]));
    end

    // Free segments: every segment back on the free list
    for (int group = 0; group < GROUPS; group++)
      check_register(group_address(group, FREE_SEGS_OFFSET), SEGMENTS, 32'hffff_ffff,
                     $sformatf("group %0d FREE_SEGS after egress drained", group));

    // Counters: packets and bytes of each flow, over a spread of flows
    reference.check_counter_reads();
    stride = (session_flows.size() + counter_limit - 1) / counter_limit;
    for (int position = 0; position < session_flows.size(); position += stride) begin
      read_counter(session_flows[position], low, high);
      reference.check_counter(session_flows[position], low, high);
    end

    // Sessions: ID kept and sequence written back
    checked = 0;
    foreach (session_flows[position])
      if (reference.write_pending[session_flows[position]])
        checked++;
    if (checked > 0)
      progress($sformatf("%0d session writes not yet carried by a packet", checked));
    checked = 0;
    foreach (session_flows[position]) begin
      int index;
      index = session_flows[position];
      if (checked >= session_limit)
        break;
      read_register(session_address(index, 0), low);
      read_register(session_address(index, 1), high);
      if (low != (reference.write_pending[index] ? reference.pending_id[index] : reference.session_id[index]))
        reference.fail($sformatf("SESSION_LO of flow index %0d reads %h, not %h", index, low,
                                 reference.write_pending[index] ? reference.pending_id[index] : reference.session_id[index]));
      if (high[31:16] != 0)
        reference.fail($sformatf("SESSION_HI of flow index %0d reads %h, with bits above 15 set", index, high));
      else if (reference.sequence_slack[index] == 0 &&
               high[15:0] != (reference.write_pending[index] ? reference.pending_sequence[index] : reference.next_sequence[index]))
        reference.fail($sformatf("SESSION_HI of flow index %0d reads %0d, not the next sequence %0d", index, high[15:0],
                                 reference.write_pending[index] ? reference.pending_sequence[index] : reference.next_sequence[index]));
      checked++;
    end
    progress("end checks done");
  endtask

  task automatic finish();
    progress($sformatf("%0d cycles, %0d beats in, %0d packets and %0d payload words out, longest packet %0d words",
                       cycle, reference.ingress_beats, reference.packets, reference.payload_words,
                       reference.longest_packet));
    progress($sformatf("longest core-domain APB access waited %0d cycles", longest_core_wait));
    if (refill_drops.sum() > 0)
      progress($sformatf("idle demodN_tready fell briefly %0d, %0d, %0d and %0d times, after the free list ran short",
                         refill_drops[0], refill_drops[1], refill_drops[2], refill_drops[3]));
    if (reference.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("[%0.3f us] %0d checks failed", $realtime / 1000.0, reference.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs

  // Saturated load with mac_tready high, at the reset MTU_WORDS and HOLD_TIME. Four channels of every stream take
  // turns beat by beat at random, and 5% of bursts end early by tlast and 5% late. Bursts of 16 to 400 bytes fill the
  // memories, then the workload mixes in bursts of up to 4,000 bytes and the pressure run sends 4,000 bytes only.
  task automatic run_saturated(bit pressure);
    real figure;
    longint change;
    logic [31:0] value;
    logic [15:0] drops_before[GROUPS];
    logic [15:0] drops_after[GROUPS];
    int free[GROUPS];
    watchdog_ns = 150000.0;
    start_up(0);
    configure(MTU_RESET, HOLD_RESET);
    set_traffic(4'b1111, SATURATED_CHANNELS, 4'b1111, 16, 400);
    traffic.cut_percent = 5;
    traffic.extra_percent = 5;
    add_flows(4'b1111, SATURATED_CHANNELS, 4'b1111);
    add_flows(4'b1111, 16'h0200, 4'b0001);
    sequence_base = 16'hfff0;
    program_sessions();

    // Fill the memories with short bursts at full rate
    pace_all(100, 1);
    traffic.enabled = 1;
    progress("bursts of 16 to 400 bytes on four channels of every stream");
    wait_cycles(SATURATED_FILL);

    // Change to long bursts
    if (pressure) begin
      traffic.length_low = 4000;
      traffic.length_high = 4000;
      progress("bursts of 4,000 bytes on four channels of every stream");
    end else begin
      traffic.long_percent = 30;
      traffic.long_low = 400;
      traffic.long_high = 4000;
      progress("bursts of 16 to 400 bytes, and 30% of 400 to 4,000 bytes, on four channels of every stream");
    end
    change = cycle;
    wait_cycles(SATURATED_SETTLE / 2);
    for (int group = 0; group < GROUPS; group++) begin
      read_register(group_address(group, DROP_ADMIT_OFFSET), value);
      drops_before[group] = value[15:0];
    end
    while (cycle < change + SATURATED_SETTLE)
      wait_cycles(1);

    // Measure egress over the window
    mac.window_cycles = 0;
    mac.window_valid = 0;
    mac.longest_gap = 0;
    mac.window_open = 1;
    wait_cycles(SATURATED_WINDOW);
    mac.window_open = 0;
    for (int group = 0; group < GROUPS; group++) begin
      read_register(group_address(group, DROP_ADMIT_OFFSET), value);
      drops_after[group] = value[15:0];
      read_register(group_address(group, FREE_SEGS_OFFSET), value);
      free[group] = int'(value);
    end
    traffic.enabled = 0;
    figure = real'(mac.window_valid) / real'(mac.window_cycles);
    progress($sformatf("%0d of %0d cycles carried a beat, %0.4f beats per cycle, longest gap %0d cycles",
                       mac.window_valid, mac.window_cycles, figure, mac.longest_gap));
    for (int group = 0; group < GROUPS; group++)
      progress($sformatf("group %0d DROP_ADMIT rose by %0d in the window, FREE_SEGS %0d at its end", group,
                         drops_after[group] - drops_before[group], free[group]));
    if (!pressure)
      $display("FIGURE egress_beats_per_cycle %0.4f", figure);

    // Throughput: one beat a cycle while storage is full
    if (figure < 0.99)
      reference.fail($sformatf("egress carried %0.4f beats per cycle under saturated load%s, below 0.99", figure,
                               pressure ? " of 4,000-byte bursts" : ""));

    flush_memories();
    drain();
    final_checks();
  endtask

  // Drop a burst of the whole memory in every group. The drop holds free_low until every segment is free again, so
  // queues whose deadlines lie far ahead leave at once. A group that is already empty stores the burst as pad words.
  task automatic flush_memories();
    traffic.enabled = 0;
    wait_sent();
    write_config(1, 0);
    for (int group = 0; group < GROUPS; group++)
      demod_send(group, 9, 0, 16376, 1);
    wait_sent();
    progress("a burst of the whole memory offered to every group");
  endtask

  // The free list refilled under the writer. A long burst holds most of each group behind a stalled egress, then
  // short bursts at full rate run the unreserved segments down to the few in the prefetch queue just as egress
  // starts to return chains.
  task automatic run_free_list_refill();
    logic [31:0] value;
    logic [15:0] drops[GROUPS];
    watchdog_ns = 120000.0;
    start_up(0);
    configure(MTU_LARGEST, 2000);
    add_flows(4'b1111, 16'h01ff, 4'b1111);
    add_flows(4'b1111, 16'h0200, 4'b1001);
    sequence_base = 16'h0200;
    program_sessions();
    pace_all(100, 1);
    refill_under_writer(16'h01ff, 0, 0, "descriptor-only bursts on channels 0 to 8");
    refill_under_writer(16'h00ff, 16, 64, "bursts of 16 to 64 bytes on channels 0 to 7, interleaved beat by beat");
    for (int group = 0; group < GROUPS; group++) begin
      read_register(group_address(group, DROP_ADMIT_OFFSET), value);
      drops[group] = value[15:0];
    end
    progress($sformatf("DROP_ADMIT reads %0d, %0d, %0d and %0d", drops[0], drops[1], drops[2], drops[3]));
    final_checks();
  endtask

  task automatic refill_under_writer(logic [15:0] channels, int length_low, int length_high, string what);
    write_config(1, 2000);
    mac.ready_percent = 0;
    for (int group = 0; group < GROUPS; group++)
      demod_send(group, 9, 3, 14400);
    wait_sent();
    progress("a 14,400-byte burst of channel 9 flow 3 stored in every group behind a stalled egress");

    // Run every stream at full rate into a nearly full memory, then release egress
    write_config(1, 0);
    set_traffic(4'b1111, channels, 4'b1111, length_low, length_high);
    traffic.enabled = 1;
    progress(what);
    wait_cycles(300);
    mac.ready_percent = 100;
    progress("mac_tready high");
    wait_cycles(REFILL_RUN);
    flush_memories();
    drain();
  endtask

  // Bursts of one queue cut by an early tlast, read back as the cable core reads them
  task automatic run_early_tlast();
    int index;
    int control;
    watchdog_ns = 60000.0;
    start_up(0);
    configure(MTU_RESET, 4);
    add_flows(4'b0001, 16'h0028, 4'b0101);
    sequence_base = 16'h0e00;
    program_sessions();
    pace_all(100, 0);
    mac.ready_percent = 100;
    index = flow_index(0, int'(reference.queue_map[0][3][2][5:0]));
    control = flow_index(0, int'(reference.queue_map[0][5][0][5:0]));

    // At full rate the two beats of the 40-byte burst right after the cut beat are held back until the pad words are
    // stored, so every burst is stored
    cut_sequence(0, "at full rate");
    check_register(group_address(0, DROP_MAP_OFFSET), 0, 32'hffff_ffff, "group 0 DROP_MAP after a burst cut at full rate");
    check_bursts(index, '{64, 200, 40, 80, 16}, '{9, 6, 6, 11, 3}, "cut at full rate");

    // Store every burst with the channel idle until the pad words are stored
    cut_sequence(60, "with a pause after the cut");
    check_register(group_address(0, DROP_MAP_OFFSET), 0, 32'hffff_ffff, "group 0 DROP_MAP after a burst cut before a pause");
    check_bursts(index, '{64, 200, 40, 80, 16}, '{9, 6, 6, 11, 3}, "cut before a pause");

    // Cut a burst at its descriptor, beside six whole bursts of another channel
    reference.reader_lengths[index].delete();
    reference.reader_beats[index].delete();
    reference.reader_lengths[control].delete();
    reference.reader_beats[control].delete();
    pace_all(100, 1);
    demod_send(0, 3, 2, 200, 1);
    for (int burst = 0; burst < 6; burst++)
      demod_send(0, 5, 0, 8 * burst + 40);
    watch_cut(burst_words(200) - 1);
    wait_sent();
    drain();
    check_bursts(index, '{200}, '{1}, "cut at its descriptor");
    check_bursts(control, '{40, 48, 56, 64, 72, 80}, '{6, 7, 8, 9, 10, 11}, "of six whole bursts");
    progress($sformatf("the cable-core reader found %0d bursts, %0d of them cut and padded with %0d zero words",
                       reference.bursts_read, reference.cut_bursts_read, reference.pads_read));
    final_checks();
  endtask

  // Send 64, 200 (cut after six beats), 40, 80 and 16 bytes to channel 3 flow 2, with a pause after the cut
  task automatic cut_sequence(int pause, string when);
    int index;
    index = flow_index(0, int'(reference.queue_map[0][3][2][5:0]));
    reference.reader_lengths[index].delete();
    reference.reader_beats[index].delete();
    demod_send(0, 3, 2, 64);
    demod_send(0, 3, 2, 200, CUT_BEATS);
    if (pause > 0) begin
      wait_sent(4'b0001);
      wait_cycles(pause);
    end
    demod_send(0, 3, 2, 40);
    demod_send(0, 3, 2, 80);
    demod_send(0, 3, 2, 16);
    if (pause == 0)
      watch_cut(burst_words(200) - CUT_BEATS);
    wait_sent();
    drain();
    progress($sformatf("bursts of 64, 200, 40, 80 and 16 bytes sent %s, the 200-byte one cut after %0d beats", when,
                       CUT_BEATS));
  endtask

  // Pad words: demod0_tready falls right after the next cut beat and rises once the pad words are stored
  task automatic watch_cut(int pads);
    longint cuts;
    int low;
    int longest;
    int waited;
    cuts = reference.cut_bursts;
    while (reference.cut_bursts == cuts)
      wait_cycles(1);
    low = 0;
    longest = 0;
    for (waited = 0; waited < pads + 40; waited++) begin
      wait_cycles(1);
      low = demod0_tready ? 0 : low + 1;
      if (low > longest)
        longest = low;
    end
    if (longest < pads || longest > pads + 8)
      reference.fail($sformatf("demod0_tready was low for %0d cycles running around a cut burst with %0d pad words",
                               longest, pads));
    else
      progress($sformatf("demod0_tready low for %0d cycles while %0d pad words were stored", longest, pads));
  endtask

  // Bursts that the cable-core reader found in one queue: descriptor lengths and the beats that were sent of each
  function automatic void check_bursts(int index, int lengths[$], int beats[$], string when);
    string seen;
    string wanted;
    seen = "";
    wanted = "";
    foreach (reference.reader_lengths[index][position])
      seen = {seen, $sformatf(" %0d/%0d", reference.reader_lengths[index][position], reference.reader_beats[index][position])};
    foreach (lengths[position])
      wanted = {wanted, $sformatf(" %0d/%0d", lengths[position], beats[position])};
    if (seen != wanted)
      reference.fail($sformatf("the cable-core reader found bursts (bytes/beats sent)%s in flow index %0d %s, not%s", seen,
                               index, when, wanted));
    else
      progress($sformatf("flow index %0d %s read back as bursts (bytes/beats sent)%s", index, when, seen));
  endfunction

  // Pause the cut-follow stream after the tlast beat, and note when the next beat is taken
  function automatic void steer_follow();
    longint accepted;
    if (follow_group < 0)
      return;
    accepted = demod_accepted(follow_group);
    if (accepted == follow_last_beat && follow_tlast_cycle < 0) begin
      follow_tlast_cycle = cycle;
      follow_idle = follow_gap;
      if (follow_gap > 0)
        demod_pause(follow_group);
    end else if (follow_idle > 0) begin
      follow_idle--;
      if (follow_idle == 0)
        resume();
    end
    if (accepted == follow_last_beat + 1) begin
      follow_next_cycle = cycle;
      follow_group = -1;
    end
  endfunction

  // A burst right behind a cut burst of its own channel and flow. At full rate its first two beats are accepted
  // before ready falls, wait while the pad words are stored and then enter as usual, behind the pad words.
  task automatic run_cut_follow();
    int kinds[FOLLOW_ROUNDS];
    int groups[FOLLOW_ROUNDS];
    int channels[FOLLOW_ROUNDS];
    int flows[FOLLOW_ROUNDS];
    int gaps[FOLLOW_ROUNDS];
    int cut_beats[FOLLOW_ROUNDS];
    int indices[FOLLOW_ROUNDS];
    string kind_names[4] = '{"a whole 40-byte burst", "a 40-byte burst cut after its first payload beat",
                             "a 40-byte burst cut at its descriptor and a whole one",
                             "a whole 40-byte burst of channel 7 mapped to the cut burst's queue"};
    logic [31:0] value;
    watchdog_ns = 100000.0;
    start_up(0);
    configure(MTU_LARGEST, 1000);
    add_flows(4'b1111, 16'h00fe, 4'b1111);
    add_flows(4'b1111, 16'h0200, 4'b0001);
    sequence_base = 16'h3c00;
    program_sessions();
    pace_all(100, 0);
    mac.ready_percent = 100;

    // Plan the rounds: sixteen whole bursts over every group and gap, then the second cut, a cut descriptor with a
    // burst behind it, and another channel's burst into the padded queue
    for (int round = 0; round < FOLLOW_ROUNDS; round++) begin
      kinds[round] = FOLLOW_WHOLE;
      groups[round] = round % GROUPS;
      channels[round] = 1 + round / GROUPS;
      flows[round] = (round / GROUPS) % FLOWS;
      gaps[round] = (round + round / GROUPS) % 4;
      cut_beats[round] = 3 + (7 * round) % 11;
    end
    kinds[16] = FOLLOW_CUT_PAYLOAD;
    kinds[17] = FOLLOW_CUT_DESCRIPTOR;
    kinds[18] = FOLLOW_OTHER_CHANNEL;
    kinds[19] = FOLLOW_OTHER_CHANNEL;
    kinds[20] = FOLLOW_CUT_PAYLOAD;
    kinds[21] = FOLLOW_CUT_DESCRIPTOR;
    for (int round = 16; round < FOLLOW_ROUNDS; round++) begin
      channels[round] = kinds[round] == FOLLOW_OTHER_CHANNEL ? 6 : 5;
      flows[round] = round < 20 ? 0 : 1;
      gaps[round] = round < 19 ? 0 : 1;
    end
    foreach (indices[round])
      indices[round] = flow_index(groups[round], int'(reference.queue_map[groups[round]][channels[round]][flows[round]][5:0]));

    foreach (kinds[round]) begin
      int group;
      int channel;
      int flow;
      longint accepted;
      int added;
      group = groups[round];
      channel = channels[round];
      flow = flows[round];

      // Map channel 7 onto the queue of the burst to be cut
      if (kinds[round] == FOLLOW_OTHER_CHANNEL)
        write_map(group, 7, flow, reference.queue_map[group][channel][flow]);
      read_register(group_address(group, DROP_MAP_OFFSET), value);

      // Send the cut burst, one beat a cycle, and the bursts behind it
      accepted = demod_accepted(group);
      follow_gap = gaps[round];
      follow_idle = 0;
      follow_tlast_cycle = -1;
      follow_next_cycle = -1;
      follow_last_beat = accepted + cut_beats[round];
      follow_group = group;
      demod_send(group, channel, flow, 200, cut_beats[round]);
      case (kinds[round])
        FOLLOW_WHOLE: demod_send(group, channel, flow, 40);
        FOLLOW_CUT_PAYLOAD: demod_send(group, channel, flow, 40, 2);
        FOLLOW_CUT_DESCRIPTOR: begin
          demod_send(group, channel, flow, 40, 1);
          demod_send(group, channel, flow, 40);
        end
        default: begin
          while (demod_accepted(group) == accepted)
            wait_cycles(1);
          demod_send(group, 7, flow, 40);
        end
      endcase
      wait_sent(4'b0001 << group);
      wait_cycles(40);

      // Check when the next descriptor was taken, and that only another channel's burst is dropped
      if (follow_tlast_cycle < 0 || follow_next_cycle < 0)
        reference.fail($sformatf("round %0d: the beats of group %0d were not taken as planned", round, group));
      else if (gaps[round] < CUT_FOLLOWERS && follow_next_cycle - follow_tlast_cycle != gaps[round] + 1)
        reference.fail($sformatf("round %0d: the descriptor behind the cut was taken %0d cycles after its tlast beat, not %0d",
                                 round, follow_next_cycle - follow_tlast_cycle, gaps[round] + 1));
      added = kinds[round] == FOLLOW_OTHER_CHANNEL ? 1 : 0;
      check_register(group_address(group, DROP_MAP_OFFSET), value + added, 32'hffff_ffff,
                     $sformatf("group %0d DROP_MAP after round %0d", group, round));
      progress($sformatf("round %0d: group %0d channel %0d flow %0d, 200-byte burst cut after %0d beats, then %s, its descriptor taken %0d cycles after the tlast beat (%0d idle), DROP_MAP to rise by %0d",
                         round, group, channel, flow, cut_beats[round], kind_names[kinds[round]],
                         follow_next_cycle - follow_tlast_cycle, gaps[round], added));
      if (kinds[round] == FOLLOW_OTHER_CHANNEL)
        write_map(group, 7, flow, reset_map_entry(7, flow));

      // Read the queues back once every group has had a round, in packets released by a burst of the whole memory,
      // so that each round starts with its group's memory empty. Nothing leaves before that burst, so the model
      // knows whether a group drops it or stores it as pad words.
      if (round % GROUPS == GROUPS - 1 || round == FOLLOW_ROUNDS - 1) begin
        for (int flushed = 0; flushed < GROUPS; flushed++)
          reference.admission[flushed] = ADMIT_EXACT;
        flush_memories();
        for (int flushed = 0; flushed < GROUPS; flushed++)
          reference.admission[flushed] = ADMIT_BOUND;
        drain();
        for (int done = round - round % GROUPS; done <= round; done++) begin
          string when;
          when = $sformatf("after round %0d", done);
          case (kinds[done])
            FOLLOW_WHOLE: check_bursts(indices[done], '{200, 40}, '{cut_beats[done], burst_words(40)}, when);
            FOLLOW_CUT_PAYLOAD: check_bursts(indices[done], '{200, 40}, '{cut_beats[done], 2}, when);
            FOLLOW_CUT_DESCRIPTOR: check_bursts(indices[done], '{200, 40, 40}, '{cut_beats[done], 1, burst_words(40)}, when);
            default: check_bursts(indices[done], '{200}, '{cut_beats[done]}, when);
          endcase
        end
        write_config(1, 1000);
      end
    end
    progress($sformatf("%0d beats held back behind cut bursts, %0d bursts cut and padded with %0d words",
                       reference.held_beats, reference.cut_bursts, reference.pad_words));
    progress($sformatf("the cable-core reader found %0d bursts, %0d of them cut and padded with %0d zero words",
                       reference.bursts_read, reference.cut_bursts_read, reference.pads_read));
    final_checks();
  endtask

  // Long and random mac_tready stalls
  task automatic run_stalls();
    int first;
    watchdog_ns = 80000.0;
    start_up(0);
    configure(MTU_RESET, 2);
    set_traffic(4'b1111, 16'h03ff, 4'b0001, 0, 1500);
    add_flows(4'b1111, 16'h03ff, 4'b0001);
    sequence_base = 16'h7ffe;
    program_sessions();

    pace_all(45, 1);
    mac.ready_percent = 60;
    traffic.enabled = 1;
    progress("traffic with random mac_tready");
    wait_cycles(3000);

    mac.stall(4000);
    progress("mac_tready low for 4000 cycles");
    wait_cycles(5000);

    mac.ready_percent = 90;
    mac.stall_chance = 8;
    mac.stall_shortest = 300;
    mac.stall_longest = 1500;
    progress("random long stalls");
    wait_cycles(6000);

    drain();

    // Send a long burst into each queue of group 0 with egress stalled, at MTU_WORDS 32. The first take holds every
    // return credit, so the next take's read waits and a third take of the same queue arrives before it ends.
    first = session_flows.size();
    add_flows(4'b0001, 16'h03ff, 4'b1110);
    program_sessions(first);
    write_config(0, 32);
    write_config(1, 64);
    pace_all(100, 1);
    for (int queue = 0; queue < QUEUES; queue++) begin
      mac.ready_percent = 0;
      demod_send(0, queue / 4, queue % 4, 1016);
      wait_cycles(300);
      mac.ready_percent = 100;
      wait_cycles(40);
    end
    progress($sformatf("%0d queues of group 0 taken in packets of 32 words", QUEUES));
    drain();

    // Read group 0 while it is written, first with mac_tready high and then with stalls
    write_config(0, MTU_RESET);
    write_config(1, 2);
    run_contention(0);
    run_contention(1);
    final_checks();
  endtask

  // Read group 0 while three of its channels write it
  task automatic run_contention(bit stalled);
    real figure;
    string kind;
    kind = stalled ? "with mac_tready stalls" : "with mac_tready high";
    start_contention();

    // Drain egress while the channels keep writing
    if (stalled) begin
      mac.ready_percent = 90;
      mac.stall_chance = 200;
      mac.stall_shortest = 2;
      mac.stall_longest = 30;
    end else
      mac.ready_percent = 100;
    wait_cycles(200);
    mac.window_cycles = 0;
    mac.window_valid = 0;
    ready_low_run = 0;
    ready_low_longest = 0;
    ready_low_cycles = 0;
    ready_window_cycles = 0;
    mac.window_open = 1;
    contention_window = 1;
    wait_cycles(800);
    mac.window_open = 0;
    contention_window = 0;
    figure = real'(mac.window_valid) / real'(mac.window_cycles);
    progress($sformatf("contention %s: %0d of %0d cycles carried a beat, demod0_tready held back %0d beats, at most %0d cycles running",
                       kind, mac.window_valid, mac.window_cycles, ready_low_cycles, ready_low_longest));
    if (!stalled) begin
      $display("FIGURE revision_%s_in_tready_low_longest_cycles %0d", REVISION, ready_low_longest);
      $display("FIGURE revision_%s_egress_beats_per_cycle %0.4f", REVISION, figure);
      $display("FIGURE revision_%s_in_tready_low_fraction %0.4f", REVISION,
               real'(ready_low_cycles) / real'(ready_window_cycles));
    end

    // Ingress ready: read contention holds a beat back for one cycle at a time
    if (ready_low_longest > 1)
      reference.fail($sformatf("demod0_tready held back a beat for %0d cycles running while group 0 was read %s",
                               ready_low_longest, kind));
    stop_contention();
  endtask

  // Channels 0 to 2 of group 0 send 57-word bursts, one beat each in turn, so their words go to one bank pair for
  // six cycles at a time. Each channel sends to its four flows in turn, so many stored queues hold one or two bursts
  // and are taken whole. Such a packet ends in a read of pair 0, which the next packet's first read follows after
  // a one-cycle gap. About 1,200 words are stored behind a stalled egress before it is released.
  task automatic start_contention();
    longint accepted_before;
    pace_all(100, 1);
    demod0.rotate = 1;
    demod0.last_channel = CHANNELS - 1;
    contention_sent = '{default: 0};
    mac.ready_percent = 0;
    accepted_before = demod_accepted(0);
    contention_feed = 1;
    fork
      feed_contention();
    join_none
    while (demod_accepted(0) < accepted_before + CONTENTION_FILL)
      wait_cycles(8);
    progress($sformatf("%0d words stored in group 0 behind a stalled egress, revision %s", CONTENTION_FILL, REVISION));
  endtask

  task automatic feed_contention();
    while (contention_feed) begin
      for (int channel = 0; channel < CONTENTION_CHANNELS; channel++)
        while (demod_backlog(0, channel) < 2) begin
          demod_send(0, channel, contention_sent[channel] % FLOWS, CONTENTION_LENGTH);
          contention_sent[channel]++;
        end
      wait_cycles(4);
    end
  endtask

  task automatic stop_contention();
    contention_feed = 0;
    mac.stall_chance = 0;
    drain();
    demod0.rotate = 0;
  endtask

  // Rule cases of the bank arbiter: contention in group 0, with descriptor-only bursts of channel 3 sent on a fixed
  // period to its four flows. Now and then a take of such a queue is decided just after its newest word was assigned,
  // and its pair 0 read finds that word still in the skid buffer behind the words of the channels in step. The bench
  // cannot time that cycle from the ports, so the period and length were chosen by running the case, and the
  // arbiter rules module fails the run if it never reaches its sequence.
  task automatic run_arbiter_case(int hold_time, int gap, int length, string name);
    int sent;
    if (!$test$plusargs("arbiter_rules"))
      reference.fail($sformatf("run %s is checked by the arbiter rules module, which only tb/arbiter_rules.sh binds",
                               test_name));
    watchdog_ns = 80.0 * real'(length) + 20000.0;
    start_up(0);
    configure(MTU_RESET, hold_time);
    add_flows(4'b0001, 16'h03ff, 4'b1111);
    sequence_base = 16'h0100;
    program_sessions();
    start_contention();
    mac.ready_percent = 100;

    // Measure the ingress ready for the whole case
    ready_low_run = 0;
    ready_low_longest = 0;
    ready_low_cycles = 0;
    ready_window_cycles = 0;
    contention_window = 1;

    // Send a descriptor-only burst every gap cycles
    sent = 0;
    fork
      while (contention_feed) begin
        demod_send(0, 3, sent % FLOWS, 0);
        sent++;
        wait_cycles(gap);
      end
    join_none
    progress($sformatf("%s: descriptor-only bursts of channel 3 every %0d cycles, HOLD_TIME %0d", name, gap,
                       hold_time));
    wait_cycles(length);
    contention_window = 0;
    progress($sformatf("%s: %0d descriptor-only bursts sent, demod0_tready held back %0d beats, at most %0d cycles running",
                       name, sent, ready_low_cycles, ready_low_longest));

    // Ingress ready: never low for two cycles running
    if (ready_low_longest > 1)
      reference.fail($sformatf("demod0_tready held back a beat for %0d cycles running in the %s case", ready_low_longest,
                               name));
    stop_contention();
    final_checks();
  endtask

  // Stall egress behind more than 64 committed beats of group 1, so that no group dequeues
  task automatic stall_behind_group1();
    mac.ready_percent = 0;
    for (int channel = 0; channel < 3; channel++)
      demod_send(1, channel, 0, 1500);
    wait_sent();
    wait_cycles(600);
    progress("egress stalled behind group 1 packets");
    for (int group = 0; group < GROUPS; group++)
      if (group != 1) begin
        check_free_segments(group, "of an empty group");
        reference.admission[group] = ADMIT_EXACT;
      end
  endtask

  // Admission drops with known free segments
  task automatic run_admission();
    int first;
    logic [31:0] value;
    int lengths[2] = '{16384, 65535};
    longint waits_before[GROUPS];
    longint start_cycle;
    int first_packet[GROUPS];
    int waiting;
    watchdog_ns = 100000.0;
    start_up(0);
    configure(MTU_RESET, 8);
    add_flows(4'b1111, 16'h03ff, 4'b0011);
    sequence_base = 16'h0100;
    program_sessions();
    pace_all(100, 1);

    stall_behind_group1();

    // Admission: a burst over 16,376 bytes needs more than 256 segments, so even an empty group drops it. Each
    // descriptor ends its burst.
    foreach (lengths[position]) begin
      for (int group = 0; group < GROUPS; group++)
        if (group != 1)
          demod_send(group, 9, 0, lengths[position], 1);
      wait_sent();
      for (int group = 0; group < GROUPS; group++)
        if (group != 1) begin
          check_free_segments(group, $sformatf("after a descriptor of %0d bytes", lengths[position]));
          check_admission_drops(group, $sformatf("after a descriptor of %0d bytes", lengths[position]));
        end
    end

    // Admission: a 16,376-byte burst needs every segment, so an empty group takes it. Its descriptor ends it, and the
    // group pads it to 2,048 words, which leave once egress runs again.
    for (int group = 0; group < GROUPS; group++)
      if (group != 1)
        demod_send(group, 9, 0, 16376, 1);
    wait_sent();
    for (int group = 0; group < GROUPS; group++)
      if (group != 1) begin
        check_free_segments(group, "after a descriptor of 16,376 bytes");
        check_admission_drops(group, "after a descriptor of 16,376 bytes");
        reference.admission[group] = ADMIT_BOUND;
      end
    mac.ready_percent = 100;
    drain();
    progress("a 16,376-byte burst cut at its descriptor filled each group with pad words");
    stall_behind_group1();

    // Admission: a 2,056-byte burst into an empty group is stored, and with no reads it never waits
    foreach (waits_before[group])
      waits_before[group] = ingress_waits[group];
    for (int group = 0; group < GROUPS; group++)
      if (group != 1)
        demod_send(group, 2, 0, 2056);
    wait_sent();
    for (int group = 0; group < GROUPS; group++)
      if (group != 1) begin
        if (ingress_waits[group] != waits_before[group])
          reference.fail($sformatf("demod%0d_tready held a lone burst into an empty group for %0d cycles, with nothing read",
                                   group, ingress_waits[group] - waits_before[group]));
        check_free_segments(group, "after a 2,056-byte burst");
        check_admission_drops(group, "after a 2,056-byte burst");
      end

    // Reservation: a burst in progress holds the segments it has not yet used
    for (int group = 0; group < GROUPS; group++)
      if (group != 1)
        demod_send(group, 5, 1, 1500);
    pause_after(4'b1101, 61);
    wait_cycles(20);
    for (int group = 0; group < GROUPS; group++)
      if (group != 1)
        check_free_segments(group, "in the middle of a 1,500-byte burst");
    resume();
    wait_sent();
    progress("reservations held during bursts");

    // Send 1,500-byte bursts on ten channels at once
    for (int channel = 0; channel < USED_CHANNELS; channel++)
      demod_send(0, channel, channel == 2 ? 1 : 0, 1500);
    wait_sent();
    check_free_segments(0, "after ten 1,500-byte bursts");
    check_admission_drops(0, "after ten 1,500-byte bursts");
    progress($sformatf("group 0 holds %0d free segments", reference.free_segments(0, 1)));

    // Fill exactly the free segments, then send one burst more
    if (reference.free_segments(0, 1) > 0)
      demod_send(0, 0, 1, (reference.free_segments(0, 1) * SEGMENT_WORDS - 1) * 8);
    wait_sent();
    demod_send(0, 1, 1, 0);
    wait_sent();
    check_free_segments(0, "after filling the last segments");
    check_admission_drops(0, "after filling the last segments");

    // End one burst early, which the group pads to its word count, and another late, whose extra beats are discarded
    demod_send(2, 0, 0, 1000, 10);
    demod_send(2, 1, 0, 16, 7);
    wait_sent();
    check_free_segments(2, "after short and long bursts");
    for (int channel = 0; channel < USED_CHANNELS; channel++)
      demod_send(2, channel, 1, 1500);
    demod_send(2, 0, 0, 1500);
    wait_sent();
    check_free_segments(2, "after eleven 1,500-byte bursts");
    check_admission_drops(2, "after eleven 1,500-byte bursts");

    // Mix lengths at a random pace
    demod_pace(3, 70, 1);
    for (int burst = 0; burst < 20; burst++)
      demod_send(3, burst % USED_CHANNELS, burst / USED_CHANNELS, burst % 2 == 0 ? 1500 : random.between(0, 600));
    wait_sent();
    check_free_segments(3, "after mixed bursts");
    check_admission_drops(3, "after mixed bursts");

    // Fill the last segments of groups 2 and 3, then drop a thousand one-word bursts in each full group
    for (int group = 2; group < GROUPS; group++)
      if (reference.free_segments(group, 1) > 0)
        demod_send(group, 0, 1, (reference.free_segments(group, 1) * SEGMENT_WORDS - 1) * 8);
    wait_sent();
    for (int burst = 0; burst < 1100; burst++)
      for (int group = 0; group < GROUPS; group++)
        if (group != 1)
          demod_send(group, burst % USED_CHANNELS, (burst / USED_CHANNELS) % 2, 0);
    wait_sent();
    for (int group = 0; group < GROUPS; group++)
      if (group != 1) begin
        check_free_segments(group, "after a thousand bursts into a full group");
        check_admission_drops(group, "after a thousand bursts into a full group");
      end
    progress($sformatf("%0d, %0d and %0d bursts dropped for free segments in groups 0, 2 and 3",
                       reference.admit_drops[0], reference.admit_drops[2], reference.admit_drops[3]));

    // Release egress
    for (int group = 0; group < GROUPS; group++)
      reference.admission[group] = ADMIT_BOUND;
    mac.ready_percent = 100;
    progress("egress released");
    drain();

    // Reserve a whole group on every channel, one channel of each group a round. Channels 10 to 15 get flow 0
    // entries on queues that no other burst of this test uses.
    for (int group = 0; group < GROUPS; group++)
      for (int channel = USED_CHANNELS; channel < CHANNELS; channel++)
        write_map(group, channel, 0, 9'h100 | 9'(4 * (channel - USED_CHANNELS) + 3));
    first = session_flows.size();
    add_flows(4'b1111, 16'hfc00, 4'b0001);
    program_sessions(first);
    write_config(1, 20);
    for (int round = 0; round < CHANNELS / GROUPS; round++) begin
      int waited;
      int free_after[GROUPS];
      int drops_before[GROUPS];

      // Pause a 16,376-byte burst after its descriptor, with egress stalled so that no segment comes back
      mac.ready_percent = 0;
      for (int group = 0; group < GROUPS; group++) begin
        reference.admission[group] = ADMIT_EXACT;
        demod_send(group, round * GROUPS + group, 0, 16376, 12);
      end
      pause_after(4'b1111, 1);
      wait_cycles(8);
      for (int group = 0; group < GROUPS; group++)
        check_free_segments(group, $sformatf("with channel %0d holding 256 segments", round * GROUPS + group));

      // Offer a one-segment burst on another channel, which must be dropped
      for (int group = 0; group < GROUPS; group++) begin
        demod_channel_rate(group, round * GROUPS + group, 0);
        demod_send(group, (round * GROUPS + group + 8) % CHANNELS, 0, 0);
      end
      resume();
      waited = 0;
      while (waited < 200 && (demod_backlog(0, (round * GROUPS + 8) % CHANNELS) > 0 ||
                              demod_backlog(1, (round * GROUPS + 9) % CHANNELS) > 0 ||
                              demod_backlog(2, (round * GROUPS + 10) % CHANNELS) > 0 ||
                              demod_backlog(3, (round * GROUPS + 11) % CHANNELS) > 0)) begin
        wait_cycles(4);
        waited += 4;
      end
      wait_cycles(8);
      for (int group = 0; group < GROUPS; group++)
        check_admission_drops(group, $sformatf("with channel %0d holding 256 segments", round * GROUPS + group));

      // End the burst after twelve words. The group pads it to its 2,048 words and keeps its whole reservation. The
      // drop above holds free_low, so queues are read into the return FIFO and the egress buffer behind the stalled
      // MAC, and only the segments of those reads can come back. A one-segment burst is dropped exactly when
      // FREE_SEGS reads 0, and the model, which does not see those reads, is told so.
      for (int group = 0; group < GROUPS; group++)
        demod_channel_rate(group, round * GROUPS + group, 100);
      wait_sent();
      wait_cycles(200);
      for (int group = 0; group < GROUPS; group++) begin
        read_register(group_address(group, FREE_SEGS_OFFSET), value);
        free_after[group] = int'(value);
        if (free_after[group] < reference.free_segments(group, 1) ||
            free_after[group] > reference.free_segments(group, 1) + STALLED_READ_SEGMENTS)
          reference.fail($sformatf("group %0d FREE_SEGS after channel %0d ended a 256-segment burst early reads %0d, not %0d to %0d",
                                   group, round * GROUPS + group, free_after[group], reference.free_segments(group, 1),
                                   reference.free_segments(group, 1) + STALLED_READ_SEGMENTS));
        read_register(group_address(group, DROP_ADMIT_OFFSET), value);
        drops_before[group] = int'(value[15:0]);
        reference.admission[group] = free_after[group] == 0 ? ADMIT_EXACT : ADMIT_BOUND;
      end
      for (int group = 0; group < GROUPS; group++)
        demod_send(group, (round * GROUPS + group + 8) % CHANNELS, 0, 0);
      wait_sent();
      wait_cycles(8);
      for (int group = 0; group < GROUPS; group++) begin
        read_register(group_address(group, DROP_ADMIT_OFFSET), value);
        if (int'(value[15:0]) != drops_before[group] + (free_after[group] == 0 ? 1 : 0))
          reference.fail($sformatf("group %0d DROP_ADMIT rose by %0d for a one-segment burst with FREE_SEGS at %0d after channel %0d ended a 256-segment burst early",
                                   group, int'(value[15:0]) - drops_before[group], free_after[group], round * GROUPS + group));
      end
      progress($sformatf("channels %0d to %0d held 256 segments each", round * GROUPS, round * GROUPS + GROUPS - 1));
      mac.ready_percent = 100;
      drain();
    end
    write_config(1, 8);

    // Free-segment low: the sixth 1,500-byte burst leaves fewer than 128 segments unreserved, so every group sends well
    // inside its hold time
    write_config(0, MTU_LARGEST);
    write_config(1, 20);
    reference.forget_packets();
    for (int group = 0; group < GROUPS; group++) begin
      reference.admission[group] = ADMIT_CERTAIN;
      first_packet[group] = -1;
      for (int channel = 0; channel < USED_CHANNELS; channel++)
        demod_send(group, channel, 1, 1500);
    end
    start_cycle = cycle;
    waiting = GROUPS;
    while (cycle < start_cycle + 64 * 20 && waiting > 0) begin
      wait_cycles(8);
      foreach (reference.packet_order[position])
        if (first_packet[reference.packet_order[position] / QUEUE_SLOTS] < 0) begin
          first_packet[reference.packet_order[position] / QUEUE_SLOTS] = int'(cycle - start_cycle);
          waiting--;
        end
    end
    for (int group = 0; group < GROUPS; group++)
      if (first_packet[group] < 0 || first_packet[group] > 64 * 16)
        reference.fail($sformatf("group %0d sent its first packet %0d cycles after its bursts began, with free segments low",
                                 group, first_packet[group]));
    progress($sformatf("with free segments low, first packets %0d, %0d, %0d and %0d cycles after the bursts began",
                       first_packet[0], first_packet[1], first_packet[2], first_packet[3]));
    drain();
    for (int group = 0; group < GROUPS; group++)
      reference.admission[group] = ADMIT_BOUND;
    configure(MTU_RESET, 8);

    // Saturate every channel with 1,500-byte bursts
    set_traffic(4'b1111, 16'h03ff, 4'b0011, 1500, 1500);
    traffic.enabled = 1;
    progress("1,500-byte bursts on ten channels of every group");
    wait_cycles(5000);
    drain();
    final_checks();
  endtask

  // Every register: reset value, written value, unmapped addresses and staging
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] patterns[2];
    watchdog_ns = 120000.0;
    start_up(0);

    // Read the reset values
    check_register(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, "ID");
    check_register(STATUS_ADDRESS, 1, 32'hffff_ffff, "STATUS once ready");
    check_configuration("at reset");
    for (int group = 0; group < GROUPS; group++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int flow = 0; flow < FLOWS; flow++)
          check_register(map_address(group, channel, flow), 32'(reset_map_entry(channel, flow)), reset_map_mask(channel),
                         $sformatf("group %0d QMAP[%0d][%0d] at reset", group, channel, flow));
      check_register(group_address(group, DROP_ADMIT_OFFSET), 0, 32'hffff_ffff, "DROP_ADMIT at reset");
      check_register(group_address(group, DROP_MAP_OFFSET), 0, 32'hffff_ffff, "DROP_MAP at reset");
      check_register(group_address(group, FREE_SEGS_OFFSET), SEGMENTS, 32'hffff_ffff, "FREE_SEGS at reset");
    end
    for (int index = 0; index < FLOW_INDICES; index += 37) begin
      check_register(count_address(index, 0), 0, 32'hffff_ffff, $sformatf("COUNT_LO[%0d] at reset", index));
      check_register(count_address(index, 1), 0, 32'hffff_ffff, $sformatf("COUNT_HI[%0d] at reset", index));
    end
    progress("reset values read");

    // Read back written values, with only the register's own bits kept and every other bit 0
    patterns[0] = 32'hffff_ffff;
    patterns[1] = 32'h5a5a_a5a5;
    foreach (patterns[position])
      for (int index = 0; index < CONFIG_REGISTERS; index++) begin
        write_config(index, patterns[position]);
        check_register(config_address(index), config_value(index), 32'hffff_ffff,
                       $sformatf("%s written %h", config_name(index), patterns[position]));
      end
    for (int group = 0; group < GROUPS; group++)
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int flow = 0; flow < FLOWS; flow++)
          if ((channel + flow + group) % 5 == 0) begin
            logic [8:0] entry;
            entry = {1'(channel % 2), 2'b00, 6'(63 - channel * 4 - flow)};
            write_register(map_address(group, channel, flow), 32'hffff_fec0 | 32'(entry));
            reference.queue_map[group][channel][flow] = entry;
            check_register(map_address(group, channel, flow), 32'(entry), 32'hffff_ffff,
                           $sformatf("group %0d QMAP[%0d][%0d] written", group, channel, flow));
          end
    progress("written values read back");

    // MTU_WORDS: values below 8 are written as 8
    write_config(0, 3);
    check_register(MTU_ADDRESS, 8, 32'hffff_ffff, "MTU_WORDS written 3");
    write_config(0, 0);
    check_register(MTU_ADDRESS, 8, 32'hffff_ffff, "MTU_WORDS written 0");
    write_config(0, 9);
    check_register(MTU_ADDRESS, 9, 32'hffff_ffff, "MTU_WORDS written 9");
    write_config(0, 511);
    check_register(MTU_ADDRESS, 511, 32'hffff_ffff, "MTU_WORDS written 511");

    // Read-only registers ignore writes
    write_register(ID_ADDRESS, 32'h0);
    check_register(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, "ID after a write");
    write_register(STATUS_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, 1, 32'hffff_ffff, "STATUS after a write");
    for (int group = 0; group < GROUPS; group++) begin
      write_register(group_address(group, DROP_ADMIT_OFFSET), 32'h1234);
      check_register(group_address(group, DROP_ADMIT_OFFSET), 0, 32'hffff_ffff, "DROP_ADMIT after a write");
      write_register(group_address(group, DROP_MAP_OFFSET), 32'h1234);
      check_register(group_address(group, DROP_MAP_OFFSET), 0, 32'hffff_ffff, "DROP_MAP after a write");
      write_register(group_address(group, FREE_SEGS_OFFSET), 32'h3);
      check_register(group_address(group, FREE_SEGS_OFFSET), SEGMENTS, 32'hffff_ffff, "FREE_SEGS after a write");
    end

    // Unmapped addresses read 0, ignore writes and end without error
    begin
      logic [15:0] unmapped[$];
      unmapped = '{16'h0008, 16'h0ffc, 16'h1800, 16'h1ffc, 16'h2018, 16'h27fc, 16'h3000, 16'h3ffc, 16'h410c, 16'h4ffc,
                   16'h5200, 16'h7ffc, 16'h8000, 16'hfffc};
      foreach (unmapped[position]) begin
        check_register(unmapped[position], 0, 32'hffff_ffff, "unmapped address");
        write_register(unmapped[position], 32'hdead_beef);
        check_register(unmapped[position], 0, 32'hffff_ffff, "unmapped address after a write");
      end
      check_configuration("after writes to unmapped addresses");
    end

    // Address bits 1:0 are ignored
    check_register(ID_ADDRESS | 16'h3, ID_VALUE, 32'hffff_ffff, "ID at byte address 3");
    write_register(COOKIE_ADDRESS | 16'h2, 32'h0bad_cafe);
    reference.cookie = 32'h0bad_cafe;
    check_register(COOKIE_ADDRESS, 32'h0bad_cafe, 32'hffff_ffff, "COOKIE written at byte address 2");
    check_register(HOLD_ADDRESS | 16'h1, config_value(1), 32'hffff_ffff, "HOLD_TIME at byte address 1");
    progress("read-only and unmapped addresses done");

    // Session entry: HI then LO writes one word, LO then HI reads it
    write_register(session_address(5, 1), 32'hffff_1234);
    write_register(session_address(5, 0), 32'haabb_ccdd);
    check_register(session_address(5, 0), 32'haabb_ccdd, 32'hffff_ffff, "SESSION_LO[5]");
    check_register(session_address(5, 1), 32'h0000_1234, 32'hffff_ffff, "SESSION_HI[5]");

    // Staging: a LO write reuses the last staged HI
    write_register(session_address(6, 0), 32'h0102_0304);
    check_register(session_address(6, 0), 32'h0102_0304, 32'hffff_ffff, "SESSION_LO[6]");
    check_register(session_address(6, 1), 32'h0000_1234, 32'hffff_ffff, "SESSION_HI[6] from the staged HI");

    // Staging: the session and counter RAMs have a pair each
    write_register(session_address(200, 1), 32'hbeef_4321);
    write_register(count_address(7, 1), 32'h2233_4455);
    write_register(session_address(200, 0), 32'h1111_2222);
    write_register(count_address(7, 0), 32'h6677_8899);
    check_register(session_address(200, 0), 32'h1111_2222, 32'hffff_ffff, "SESSION_LO[200]");
    check_register(count_address(7, 0), 32'h6677_8899, 32'hffff_ffff, "COUNT_LO[7]");
    check_register(session_address(200, 1), 32'h0000_4321, 32'hffff_ffff, "SESSION_HI[200] after a COUNT_LO read");
    check_register(count_address(7, 1), 32'h2233_4455, 32'hffff_ffff, "COUNT_HI[7]");

    // Staging: a HI read returns the high half of the last LO read
    check_register(session_address(5, 0), 32'haabb_ccdd, 32'hffff_ffff, "SESSION_LO[5] again");
    check_register(count_address(7, 0), 32'h6677_8899, 32'hffff_ffff, "COUNT_LO[7] again");
    check_register(session_address(77, 1), 32'h0000_1234, 32'hffff_ffff, "SESSION_HI read after SESSION_LO[5]");
    check_register(count_address(99, 1), 32'h2233_4455, 32'hffff_ffff, "COUNT_HI read after COUNT_LO[7]");
    write_register(count_address(255, 1), 32'hffff_ffff);
    write_register(count_address(255, 0), 32'hffff_fffe);
    check_register(count_address(255, 0), 32'hffff_fffe, 32'hffff_ffff, "COUNT_LO[255]");
    check_register(count_address(255, 1), 32'hffff_ffff, 32'hffff_ffff, "COUNT_HI[255]");
    progress("64-bit staging done");

    // Send traffic with the written configuration
    for (int group = 0; group < GROUPS; group++)
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int flow = 0; flow < FLOWS; flow++)
          if ((channel + flow + group) % 5 == 0)
            write_map(group, channel, flow, reset_map_entry(channel, flow));

    // Drop 2,100 one-beat bursts of disabled channels in every group
    pace_all(100, 1);
    for (int burst = 0; burst < 2100; burst++)
      for (int group = 0; group < GROUPS; group++)
        demod_send(group, USED_CHANNELS + burst % 6, burst % FLOWS, 0);
    wait_sent();
    for (int group = 0; group < GROUPS; group++)
      check_register(group_address(group, DROP_MAP_OFFSET), reference.map_drops[group], 32'hffff_ffff,
                     $sformatf("group %0d DROP_MAP after 2,100 bursts of disabled channels", group));
    progress("map drops counted");

    write_config(0, 40);
    write_config(1, 1);

    // Each group's own copy of MTU_WORDS at offset 12'hffc is not reached from APB, so packets keep to 40 words
    for (int group = 0; group < GROUPS; group++)
      write_register(group_address(group, 12'hffc), 32'h0000_01ff);
    set_traffic(4'b1111, 16'h0003, 4'b0001, 0, 700);
    add_flows(4'b1111, 16'h0003, 4'b0001);
    sequence_base = 16'hffff;
    program_sessions();
    pace_all(30, 1);
    traffic.enabled = 1;
    progress("traffic with written configuration");
    wait_cycles(2500);
    drain();
    final_checks();
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [31:0] value;
    bit error;
    bit cut;
    real phases[4];
    watchdog_ns = 100000.0;
    park_on_reset = 1;
    start_up(0);
    configure(MTU_RESET, 3);
    write_map(0, 12, 0, 9'h127);
    write_map(3, 9, 3, 9'h100);
    set_traffic(4'b1111, 16'h03ff, 4'b0001, 0, 900);
    add_flows(4'b1111, 16'h03ff, 4'b0001);
    sequence_base = 16'h1000;
    program_sessions();
    pace_all(50, 1);
    mac.ready_percent = 80;
    traffic.enabled = 1;
    progress("traffic before the core reset");
    wait_cycles(2500);
    read_counter_live(session_flows[3]);
    wait_cycles(500);

    // Assert a long core reset, with APB accesses while it lasts
    fork
      pulse_core_reset(250.0 * period_ns, 0.3);
    join_none
    wait (core_rst_n == 0);
    progress("core_rst_n asserted in mid-traffic");
    repeat (6) @(posedge apb_clk);
    check_register(STATUS_ADDRESS, 0, 32'hffff_ffff, "STATUS during core reset");
    register_access(0, MTU_ADDRESS, 0, OUTCOME_ERROR, value, error, cut);
    register_access(1, HOLD_ADDRESS, 32'd77, OUTCOME_ERROR, value, error, cut);
    register_access(0, group_address(2, FREE_SEGS_OFFSET), 0, OUTCOME_ERROR, value, error, cut);
    register_access(0, count_address(3, 0), 0, OUTCOME_ERROR, value, error, cut);
    wait (core_rst_n == 1);

    // Initialization: core accesses still end with apb_pslverr
    register_access(0, MTU_ADDRESS, 0, OUTCOME_ERROR, value, error, cut);

    // Wait for CORE_READY, then access in the first cycle after it
    wait_core_ready();
    register_access(0, MTU_ADDRESS, 0, OUTCOME_SUCCESS, value, error, cut);
    if (value != MTU_RESET)
      reference.fail($sformatf("MTU_WORDS read in the first cycle after the core reset is %0d", value));
    progress("core ready again");

    // Configuration: every register back at its reset value
    check_configuration("after the core reset");
    check_register(map_address(0, 12, 0), 0, 32'hffff_ffc0 | 32'h100, "group 0 QMAP[12][0] after the core reset");
    check_register(map_address(3, 9, 3), 32'(reset_map_entry(9, 3)), 32'hffff_ffff, "group 3 QMAP[9][3] after the core reset");
    for (int group = 0; group < GROUPS; group++) begin
      check_register(group_address(group, DROP_ADMIT_OFFSET), reference.admit_drops[group], 32'hffff_ffff,
                     "DROP_ADMIT after the core reset");
      check_register(group_address(group, DROP_MAP_OFFSET), reference.map_drops[group], 32'hffff_ffff,
                     "DROP_MAP after the core reset");
    end
    write_config(1, 3);
    resume();
    wait_cycles(2000);

    // Reset the core in test mode, which bypasses the synchronizer
    test_mode = 1;
    pulse_core_reset(core_reset_shortest(), 0.4);
    wait_core_ready();
    test_mode = 0;
    write_config(1, 3);
    resume();
    progress("core reset in test mode");
    wait_cycles(800);

    // Reset the core for 8 cycles at several clock phases, in mid-burst
    phases = '{0.07, 0.33, 0.61, 0.9};
    foreach (phases[position]) begin
      pulse_core_reset(core_reset_shortest(), phases[position]);
      wait_core_ready();
      write_config(1, 3);
      resume();
      progress($sformatf("core reset of 8 cycles at phase %0.2f", phases[position]));
      wait_cycles(800);
    end

    drain();
    final_checks();
  endtask

  // APB reset alone in mid-traffic and mid-access
  task automatic run_apb_reset();
    logic [31:0] value;
    bit error;
    bit cut;
    watchdog_ns = 80000.0;
    start_up(0);
    configure(MTU_RESET, 2);
    set_traffic(4'b1111, 16'h03ff, 4'b0001, 0, 1200);
    add_flows(4'b1111, 16'h03ff, 4'b0001);
    sequence_base = 16'h3000;
    program_sessions();
    pace_all(45, 1);
    mac.ready_percent = 85;
    traffic.enabled = 1;
    progress("traffic before the APB reset");
    wait_cycles(2000);

    // Cut a QMAP write of an unused channel in its access phase
    fork
      register_access(1, map_address(1, 13, 2), 32'h0000_0111, OUTCOME_EITHER, value, error, cut);
      begin
        repeat (4) @(posedge apb_clk);
        pulse_apb_reset(10.0 * apb_period_ns, 0.4);
      end
    join

    // Read in the first cycle after the reset
    register_access(0, HOLD_ADDRESS, 0, OUTCOME_SUCCESS, value, error, cut);
    if (value != config_value(1))
      reference.fail($sformatf("HOLD_TIME read in the first cycle after the APB reset is %0d, not %0d", value,
                               config_value(1)));
    progress("APB reset during a write, traffic kept running");

    // Configuration: untouched by the APB reset
    check_configuration("after the APB reset");
    read_register(map_address(1, 13, 2), value);
    if (value != 0 && value != 32'h111)
      reference.fail($sformatf("group 1 QMAP[13][2] reads %h after its write was cut, neither old nor new", value));
    wait_cycles(1500);

    // Cut a counter read, then a read of an APB-domain register
    fork
      register_access(0, count_address(session_flows[0], 0), 0, OUTCOME_EITHER, value, error, cut);
      begin
        repeat (6) @(posedge apb_clk);
        pulse_apb_reset(apb_reset_shortest(), 0.7);
      end
    join
    check_register(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, "ID in the first cycle after the APB reset");
    read_counter_live(session_flows[1]);
    wait_cycles(1000);

    // Reset the APB domain with the bus idle
    pulse_apb_reset(apb_reset_shortest(), 0.2);
    check_register(COOKIE_ADDRESS, config_value(5), 32'hffff_ffff, "COOKIE in the first cycle after the APB reset");
    wait_cycles(1500);

    drain();
    final_checks();
  endtask

  // Resets at their minimum length
  task automatic run_reset_min();
    logic [31:0] value;
    bit error;
    bit cut;
    logic [31:0] cookie_before;
    watchdog_ns = 120000.0;
    park_on_reset = 1;
    start_up(1);
    check_configuration("after the shortest start-up resets");
    configure(MTU_RESET, 2);
    set_traffic(4'b1111, 16'h00ff, 4'b0001, 0, 800);
    add_flows(4'b1111, 16'h00ff, 4'b0001);
    sequence_base = 16'h0abc;
    program_sessions();
    pace_all(50, 1);
    mac.ready_percent = 75;
    traffic.enabled = 1;
    wait_cycles(1500);

    // Reset the core alone
    pulse_core_reset(core_reset_shortest(), 0.45);
    wait_core_ready();
    write_config(1, 2);
    resume();
    progress("shortest core reset alone");
    wait_cycles(1200);

    // Reset the APB domain alone
    pulse_apb_reset(apb_reset_shortest(), 0.55);
    check_register(HOLD_ADDRESS, 2, 32'hffff_ffff, "HOLD_TIME in the first cycle after the shortest APB reset");
    progress("shortest APB reset alone");
    wait_cycles(1200);

    // Reset both together
    fork
      pulse_core_reset(core_reset_shortest(), 0.8);
      pulse_apb_reset(apb_reset_shortest(), 0.1);
    join
    wait_core_ready();
    check_configuration("after both shortest resets");
    write_config(1, 2);
    resume();
    progress("shortest core and APB resets together");
    wait_cycles(1200);
    drain();

    // Sweep a core reset over the cycles of a register-bus write
    for (int offset = 0; offset < 16; offset++) begin
      fork
        register_access(1, HOLD_ADDRESS, 32'(100 + offset), OUTCOME_EITHER, value, error, cut);
        begin
          repeat (offset) @(posedge apb_clk);
          pulse_core_reset(core_reset_shortest(), 0.3);
        end
      join
      wait_core_ready();
      check_register(HOLD_ADDRESS, HOLD_RESET, 32'hffff_ffff,
                     $sformatf("HOLD_TIME after a core reset %0d cycles into its write", offset));
    end
    progress("core reset swept over the cycles of a write");

    // Sweep an APB reset over the cycles of a register-bus write
    for (int offset = 0; offset < 16; offset++) begin
      cookie_before = config_value(5);
      fork
        register_access(1, COOKIE_ADDRESS, 32'hc0de_0000 + offset, OUTCOME_EITHER, value, error, cut);
        begin
          repeat (offset) @(posedge apb_clk);
          pulse_apb_reset(apb_reset_shortest(), 0.6);
        end
      join
      read_register(COOKIE_ADDRESS, value);
      if (value != cookie_before && value != 32'hc0de_0000 + offset)
        reference.fail($sformatf("COOKIE reads %h after an APB reset %0d cycles into its write", value, offset));
      reference.cookie = value;
    end
    progress("APB reset swept over the cycles of a write");

    // Sweep both resets over the cycles of a register-bus read
    for (int offset = 0; offset < 16; offset += 3) begin
      fork
        register_access(0, MTU_ADDRESS, 0, OUTCOME_EITHER, value, error, cut);
        begin
          repeat (offset) @(posedge apb_clk);
          fork
            pulse_core_reset(core_reset_shortest(), 0.5);
            pulse_apb_reset(apb_reset_shortest(), 0.5);
          join
        end
      join
      wait_core_ready();
      check_register(MTU_ADDRESS, MTU_RESET, 32'hffff_ffff, "MTU_WORDS after both resets");
    end
    progress("both resets swept over the cycles of a read");

    // Resume traffic after the sweeps
    configure(MTU_RESET, 2);
    resume();
    traffic.enabled = 1;
    wait_cycles(2000);
    drain();
    final_checks();
  endtask

  // Deadline and MTU flushes
  task automatic run_flush();
    int holds[3] = '{0, 3, 20};
    int mtus[2] = '{MTU_RESET, MTU_LARGEST};
    int sizes[2][$] = '{'{176, 176, 176, 176, 176, 152}, '{504, 504, 24}};
    longint sent_cycle;
    logic [31:0] free;
    int fewest;
    logic [31:0] drops_before;
    longint beats_before;
    watchdog_ns = 150000.0;
    start_up(0);
    configure(MTU_RESET, 0);
    add_flows(4'b1111, 16'h03ff, 4'b0001);
    add_flows(4'b0001, 16'h03ff, 4'b1111);
    sequence_base = 16'h0000;
    program_sessions();

    // Flush short bursts by deadline while a long burst streams into the group
    set_traffic(4'b0011, 16'h03fe, 4'b0001, 0, 40);
    pace_all(100, 1);
    for (int group = 0; group < 2; group++)
      for (int channel = 1; channel < USED_CHANNELS; channel++)
        demod_channel_rate(group, channel, 12);
    traffic.enabled = 1;
    for (int burst = 0; burst < 6; burst++) begin
      demod_send(0, 0, 0, 2056);
      demod_send(1, 0, 0, 2056);
    end
    progress("short bursts flushed while long bursts stream");
    wait_cycles(4000);
    drain();

    // Send tiny bursts back to back into one queue of each group, so that dequeues can find a burst writing it
    pace_all(100, 0);
    for (int burst = 0; burst < 160; burst++)
      for (int group = 0; group < GROUPS; group++)
        demod_send(group, 5, 0, random.between(0, 24));
    wait_sent();
    drain();
    progress("tiny bursts back to back with deadlines already passed");

    // Fill a queue past MTU_WORDS as its deadline passes
    write_config(1, 4);
    pace_all(100, 1);
    for (int rate = 55; rate <= 95; rate += 16) begin
      demod_pace(2, rate, 1);
      demod_send(2, 3, 0, 2056);
      wait_sent();
      wait_cycles(600);
    end
    progress("bursts filling a queue near MTU_WORDS at its deadline");

    // Grow a queue of every group far past 511 words behind a long stall. Every take then holds floor(MTU_WORDS / 8)
    // segments, until the last takes what is left.
    drain();
    write_config(1, 20);
    pace_all(100, 1);
    foreach (mtus[step]) begin
      write_config(0, mtus[step]);
      mac.ready_percent = 0;
      reference.forget_packets();
      for (int burst = 0; burst < 4; burst++)
        for (int group = 0; group < GROUPS; group++)
          demod_send(group, 3, 0, 2056);
      wait_sent();
      wait_cycles(300);
      mac.ready_percent = 100;
      drain();
      for (int group = 0; group < GROUPS; group++)
        check_sizes(flow_index(group, int'(reference.queue_map[group][3][0][5:0])), sizes[step],
                    $sformatf("from 1,032 words at MTU_WORDS %0d", mtus[step]));
    end

    // Values below 8 are written as 8
    write_config(0, 5);
    set_traffic(4'b1111, 16'h03ff, 4'b0001, 0, 300);
    pace_all(25, 1);
    traffic.enabled = 1;
    wait_cycles(1200);
    drain();
    write_config(0, MTU_RESET);
    progress("MTU_WORDS of 183, 511 and 8 held");

    // Time a lone short burst from its first word to its packet
    foreach (holds[position]) begin
      write_config(1, holds[position]);
      wait_cycles(200);
      beats_before = mac.beats;
      demod_send(1, 4, 0, 16);
      wait_sent();
      sent_cycle = cycle;
      while (mac.beats == beats_before && cycle < sent_cycle + 64 * (holds[position] + 4))
        wait_cycles(1);

      // Deadline: a lone queue leaves HOLD_TIME ticks of 64 cycles after its first word, picked within about 2Q + 4
      // cycles and sent in a few dozen more
      if (cycle - sent_cycle < 64 * (holds[position] - 1) || cycle - sent_cycle > 64 * holds[position] + 2 * QUEUES + 52)
        reference.fail($sformatf("a lone burst left %0d cycles after it arrived, with HOLD_TIME %0d", cycle - sent_cycle,
                                 holds[position]));
      progress($sformatf("a lone burst left %0d cycles after it arrived, with HOLD_TIME %0d", cycle - sent_cycle,
                         holds[position]));
      drain();
    end
    progress("deadlines of lone bursts timed");

    // Send slow interleaved bursts with the free list near empty
    write_config(1, 1);
    mac.ready_percent = 0;
    pace_all(100, 1);
    for (int channel = 0; channel < USED_CHANNELS; channel++)
      demod_send(3, channel, 0, 1500);
    wait_sent();
    set_traffic(4'b1000, 16'h03ff, 4'b0001, 200, 1500);
    demod_pace(3, 25, 1);
    traffic.enabled = 1;
    mac.ready_percent = 14;
    progress("slow interleaved bursts with the free list near empty");
    fewest = SEGMENTS;
    for (int sample = 0; sample < 4; sample++) begin
      wait_cycles(1000);
      read_register(group_address(3, FREE_SEGS_OFFSET), free);
      if (free < fewest)
        fewest = free;
    end
    progress($sformatf("group 3 held as few as %0d free segments", fewest));
    drain();

    // Load forty queues evenly with a long hold time
    write_config(1, 60);
    beats_before = mac.beats;
    read_register(group_address(0, DROP_ADMIT_OFFSET), drops_before);
    reference.admission[0] = ADMIT_CERTAIN;
    demod_pace(0, 100, 0);
    for (int burst = 0; burst < 440; burst++)
      demod_send(0, burst % USED_CHANNELS, (burst / USED_CHANNELS) % FLOWS, 100);
    progress("forty queues of group 0 loaded evenly");
    wait (mac.beats > beats_before);
    mac.longest_gap = 0;
    wait_sent();

    // Free-segment low: egress keeps running once storage fills
    if (mac.longest_gap > 1000)
      reference.fail($sformatf("egress stood idle for %0d cycles while forty queues filled", mac.longest_gap));

    // Admission: nothing dropped while egress has room
    check_register(group_address(0, DROP_ADMIT_OFFSET), drops_before, 32'hffff_ffff,
                   "group 0 DROP_ADMIT after forty queues were loaded evenly");
    reference.admission[0] = ADMIT_BOUND;
    drain();
    check_sweeps();
    final_checks(24, 8);
  endtask

  // Queue map: folded flows, a shared queue, a live write and four groups together
  task automatic run_queue_map();
    int channels[5] = '{0, 1, 2, 7, 9};
    int held_groups[8] = '{1, 0, 3, 1, 3, 1, 0, 1};
    int held_channels[8] = '{1, 1, 1, 2, 2, 7, 2, 9};
    logic [3:0] lower_first;
    int first;
    logic [31:0] free;
    int taken;
    watchdog_ns = 100000.0;
    start_up(0);
    configure(MTU_RESET, 2);

    // Fold the flows of some channels onto shared queues
    for (int flow = 0; flow < FLOWS; flow++)
      write_map(0, 3, flow, 9'h100 | 9'(12));
    write_map(0, 4, 0, 9'h100 | 9'(16));
    write_map(0, 4, 1, 9'h100 | 9'(16));
    write_map(0, 4, 2, 9'h100 | 9'(17));
    write_map(0, 4, 3, 9'h100 | 9'(17));
    write_map(0, 5, 1, 9'h000 | 9'(21));
    write_map(0, 6, 0, 9'h100 | 9'(63));
    for (int channel = 0; channel < USED_CHANNELS; channel++)
      for (int flow = 0; flow < FLOWS; flow++)
        write_map(2, channel, flow, 9'h100 | 9'(4 * channel + 3 - flow % 2));

    // Map two channels onto one queue, and one entry beyond the last queue, in every group
    for (int group = 0; group < GROUPS; group++) begin
      write_map(group, 8, 0, reference.queue_map[group][7][0]);
      if (group > 0)
        write_map(group, 6, 0, 9'h100 | 9'(63 - group));
    end
    add_flows(4'b0101, 16'h03ff, 4'b1111);
    add_flows(4'b1010, 16'h03ff, 4'b0001);
    session_flows.push_back(flow_index(3, 37));
    sequence_base = 16'hff00;
    program_sessions();

    set_traffic(4'b0101, 16'h03ff, 4'b1111, 0, 600);
    pace_all(40, 1);
    traffic.enabled = 1;
    progress("folded map on groups 0 and 2");

    // Shared queue: in groups 1 and 3 the second channel is dropped while the first writes
    for (int group = 1; group < GROUPS; group += 2) begin
      demod_pace(group, 100, 1);
      demod_channel_rate(group, 7, 15);
      demod_send(group, 7, 0, 2056);
      demod_send(group, 6, 0, 100);
    end
    wait_cycles(300);
    for (int group = 1; group < GROUPS; group += 2)
      demod_send(group, 8, 0, 300);
    wait_sent(4'b1010);
    for (int group = 1; group < GROUPS; group += 2) begin
      demod_channel_rate(group, 7, 100);
      demod_channel_rate(group, 8, 15);
      demod_send(group, 8, 0, 1000);
    end
    wait_cycles(60);
    for (int group = 1; group < GROUPS; group += 2)
      demod_send(group, 7, 0, 300);
    wait_sent(4'b1010);
    for (int group = 1; group < GROUPS; group += 2) begin
      demod_channel_rate(group, 7, 100);
      demod_channel_rate(group, 8, 100);
    end
    progress($sformatf("groups 1 and 3 dropped %0d and %0d bursts at the map", reference.map_drops[1],
                       reference.map_drops[3]));

    // Write the map while a burst of the entry arrives
    demod_pace(3, 100, 1);
    demod_channel_rate(3, 9, 20);
    demod_send(3, 9, 0, 2056);
    wait_cycles(200);
    write_register(map_address(3, 9, 0), 32'h100 | 32'd37);
    demod_send(3, 9, 0, 400);
    reference.queue_map[3][9][0] = 9'h100 | 9'(37);
    wait_sent(4'b1000);
    demod_channel_rate(3, 9, 100);
    progress("map written during a burst");
    drain();

    // Hold eight queues behind a stalled egress, four of them in group 1, with deadlines three ticks apart. Group 2,
    // whose packets stall egress, holds no command credit for a while, so none of the eight is in it.
    write_config(1, 1);
    mac.ready_percent = 0;
    demod_send(2, 0, 0, 1500);
    demod_send(2, 1, 0, 1500);
    wait_sent();
    wait_cycles(400);
    reference.forget_packets();
    foreach (held_groups[position]) begin
      demod_send(held_groups[position], held_channels[position], 0, 40);
      wait_sent();
      wait_cycles(3 * 64);
    end
    drain();

    // Scheduler: the earliest deadline goes first, whatever its group, and a group offers more than three in turn
    begin
      string seen;
      string wanted;
      bit held[int];
      seen = "";
      wanted = "";
      foreach (held_groups[position]) begin
        int index;
        index = flow_index(held_groups[position],
                           int'(reference.queue_map[held_groups[position]][held_channels[position]][0][5:0]));
        held[index] = 1;
        wanted = {wanted, $sformatf(" %0d", index)};
      end
      foreach (reference.packet_order[position])
        if (held.exists(reference.packet_order[position]))
          seen = {seen, $sformatf(" %0d", reference.packet_order[position])};
      if (seen != wanted)
        reference.fail($sformatf("queues held behind a stalled egress left as flow indices%s, not in deadline order%s",
                                 seen, wanted));
    end
    progress("earliest deadline first");

    // Scheduler: equal deadlines in one group go to the lower queue. The two words can straddle a tick, so the
    // lower queue must win in one of two tries at different timer phases.
    first = session_flows.size();
    add_flows(4'b1111, 16'h0002, 4'b0011);
    program_sessions(first);
    write_config(1, 2);
    pace_all(100, 0);
    lower_first = 0;
    for (int attempt = 0; attempt < 2; attempt++) begin
      reference.forget_packets();
      wait_cycles(23 * attempt);
      for (int group = 0; group < GROUPS; group++)
        if (reference.queue_map[group][1][0][5:0] > reference.queue_map[group][1][1][5:0]) begin
          demod_send(group, 1, 0, 0);
          demod_send(group, 1, 1, 0);
        end else begin
          demod_send(group, 1, 1, 0);
          demod_send(group, 1, 0, 0);
        end
      wait_sent();
      drain();
      for (int group = 0; group < GROUPS; group++) begin
        int lower;
        int higher;
        lower = flow_index(group, int'(reference.queue_map[group][1][0][5:0]));
        higher = flow_index(group, int'(reference.queue_map[group][1][1][5:0]));
        if (lower > higher) begin
          lower = higher;
          higher = flow_index(group, int'(reference.queue_map[group][1][0][5:0]));
        end
        foreach (reference.packet_order[position])
          if (reference.packet_order[position] == lower || reference.packet_order[position] == higher) begin
            if (reference.packet_order[position] == lower)
              lower_first[group] = 1;
            break;
          end
      end
    end
    for (int group = 0; group < GROUPS; group++)
      if (!lower_first[group])
        reference.fail($sformatf("with equal deadlines the higher queue of group %0d left first in both tries", group));
    progress("equal deadlines in a group, lower queue first");

    // Command all four groups together
    pace_all(100, 0);
    for (int round = 0; round < 3; round++) begin
      string seen;
      string wanted;
      write_config(1, round == 1 ? 2 : 60);
      reference.forget_packets();
      for (int group = 0; group < GROUPS; group++)
        demod_send(group, 0, 0, round == 1 ? 16 : 1464);
      wait_sent();
      drain();

      // Scheduler: equal deadlines go lowest group first, and a packet over MTU_WORDS first of all
      seen = "";
      foreach (reference.packet_order[position])
        for (int group = 0; group < GROUPS; group++)
          if (reference.packet_order[position] == flow_index(group, int'(reference.queue_map[group][0][0][5:0])))
            seen = $sformatf("%s %0d", seen, group);
      wanted = round == 1 ? " 0 1 2 3" : " 0 1 2 3 0 1 2 3";
      if (seen != wanted)
        reference.fail($sformatf("packets of four groups with equal deadlines left in group order%s", seen));
    end
    progress("four groups answered together");

    // Command issue: behind a stalled egress one-word packets are taken until 14 are committed, 16 with two unanswered
    write_config(1, 0);
    mac.ready_percent = 0;
    pace_all(100, 1);
    foreach (channels[position])
      for (int flow = 0; flow < FLOWS; flow++)
        demod_send(0, channels[position], flow, 0);
    wait_sent();
    wait_cycles(600);
    read_register(group_address(0, FREE_SEGS_OFFSET), free);
    taken = int'(free) - (SEGMENTS - FLOWS * $size(channels));
    if (taken < 14 || taken > 16)
      reference.fail($sformatf("behind a stalled egress %0d one-word packets of group 0 were taken, not 14 to 16", taken));
    progress($sformatf("%0d one-word packets taken behind a stalled egress", taken));
    mac.ready_percent = 100;
    drain();
    final_checks(24, 8);
  endtask

  // Channel and flow that the reset map gives a queue
  function automatic void queue_source(int group, int queue, output int channel, output int flow);
    channel = -1;
    flow = 0;
    for (int source = 0; source < USED_CHANNELS * FLOWS; source++) begin
      logic [8:0] entry;
      entry = reference.queue_map[group][source / FLOWS][source % FLOWS];
      if (channel < 0 && entry[8] && int'(entry[5:0]) == queue) begin
        channel = source / FLOWS;
        flow = source % FLOWS;
      end
    end
    if (channel < 0)
      reference.fail($sformatf("no channel of the map reaches queue %0d of group %0d", queue, group));
  endfunction

  // Flow indices of one group's members of a batch, as they left (split < 0) or in deadline order when the first
  // split members fall in an earlier tick
  function automatic string batch_order(int keys[8], int group, int split);
    string order;
    order = "";
    if (split < 0) begin
      foreach (reference.packet_order[position])
        for (int member = 0; member < 8; member++)
          if (reference.packet_order[position] == keys[member] && keys[member] / QUEUE_SLOTS == group)
            order = {order, $sformatf(" %0d", keys[member])};
      return order;
    end
    for (int side = 0; side < 2; side++)
      for (int key = 0; key < FLOW_INDICES; key++)
        for (int member = 0; member < 8; member++)
          if (keys[member] == key && key / QUEUE_SLOTS == group && (member < split ? 0 : 1) == side)
            order = {order, $sformatf(" %0d", key)};
    return order;
  endfunction

  // Write the four header registers with new values
  task automatic rewrite_headers(int rounds);
    for (int round = 0; round < rounds; round++)
      for (int index = 2; index < CONFIG_REGISTERS; index++)
        write_config(index, index == 4 ? {16'h0, 16'(random.next())} : 32'(random.next()));
  endtask

  // Deadlines, open bursts and pick order in every queue of every group, on the reset map
  task automatic check_scheduler();
    int first;
    int channel;
    int flow;
    int sizes[GROUPS][QUEUES];
    longint checked;
    bit loading;
    first = session_flows.size();
    add_flows(4'b1111, 16'h03ff, 4'b1111);
    program_sessions(first);
    drain();

    // Load a short burst into every queue, one every 24 cycles, and rewrite the header registers meanwhile. The late
    // bound is a sweep in progress and one more (2Q + 4 cycles) and 56 cycles of pipeline.
    write_config(1, 8);
    pace_all(100, 0);
    wait_cycles(WRITE_CYCLES);
    reference.forget_packets();
    reference.late_limit = 2 * QUEUES + 4 + 56;
    reference.latest_delay = 0;
    checked = reference.early_checked;
    loading = 1;
    fork
      begin
        for (int position = 0; position < GROUPS * QUEUES; position++) begin
          int group;
          int queue;
          int length;
          group = position % GROUPS;
          queue = (position / GROUPS * 17 + group * 5) % QUEUES;
          length = random.between(0, 100);
          sizes[group][queue] = burst_words(length);
          queue_source(group, queue, channel, flow);
          demod_send(group, channel, flow, length);
          wait_cycles(24);
        end
        loading = 0;
      end
      while (loading)
        rewrite_headers(1);
    join
    wait_sent();
    drain();
    for (int group = 0; group < GROUPS; group++)
      for (int queue = 0; queue < QUEUES; queue++)
        check_sizes(flow_index(group, queue), '{sizes[group][queue]}, "from one short burst");
    if (reference.early_checked - checked < GROUPS * QUEUES)
      reference.fail($sformatf("only %0d of %0d short packets were timed against their deadline",
                               reference.early_checked - checked, GROUPS * QUEUES));
    progress($sformatf("a short burst in each of %0d queues left at its deadline, at most %0d cycles late",
                       GROUPS * QUEUES, reference.latest_delay));

    // Fill every queue past 64 words over most of its hold time, starting one queue a tick. Each must leave as one
    // packet at the deadline of its first word. The descriptor goes at full rate, which keeps every first word in a
    // tick of its own.
    write_config(1, 32);
    wait_cycles(WRITE_CYCLES);
    reference.forget_packets();
    reference.latest_delay = 0;
    pace_all(100, 1);
    for (int group = 0; group < GROUPS; group++)
      for (int source = 0; source < CHANNELS; source++)
        demod_channel_rate(group, source, 5);
    for (int position = 0; position < QUEUES; position++)
      for (int group = 0; group < GROUPS; group++) begin
        queue_source(group, (position % USED_CHANNELS) * (QUEUES / USED_CHANNELS) + position / USED_CHANNELS, channel,
                     flow);
        demod_channel_rate(group, channel, 100);
        demod_send(group, channel, flow, 520);
        wait_cycles(4);
        demod_channel_rate(group, channel, 5);
        wait_cycles(TICK_CYCLES);
      end
    wait_sent();
    drain();
    for (int group = 0; group < GROUPS; group++)
      for (int queue = 0; queue < QUEUES; queue++)
        check_sizes(flow_index(group, queue), '{burst_words(520)}, "from a slow 66-word burst");
    pace_all(100, 0);
    progress($sformatf("slow 66-word bursts in %0d queues left at their first words' deadlines, at most %0d cycles late",
                       GROUPS * QUEUES, reference.latest_delay));

    // Hold a 12-word burst open in every queue after its ninth word, past its deadline. One segment may leave
    // then, and the tail only after the last word.
    write_config(1, 1);
    reference.forget_packets();
    reference.latest_delay = 0;
    pace_all(100, 0);
    for (int source = 0; source < USED_CHANNELS * FLOWS; source++) begin
      for (int group = 0; group < GROUPS; group++)
        demod_send(group, source % USED_CHANNELS, source / USED_CHANNELS, 88);
      pause_after(4'b1111, 9);
      wait_cycles(260);
      resume();
      wait_sent();
    end
    drain();
    for (int group = 0; group < GROUPS; group++)
      for (int queue = 0; queue < QUEUES; queue++)
        check_sizes(flow_index(group, queue), '{8, 4}, "from a 12-word burst held open past its deadline");
    reference.late_limit = 0;
    pace_all(100, 0);
    progress($sformatf("bursts held open in every queue sent a segment and then the tail, at most %0d cycles late",
                       reference.latest_delay));

    // Scheduler: behind a stalled egress, one-word packets of a group leave in deadline order, ties to the lower
    // queue. Each batch of eight is sent highest first within 30 cycles, so a tick may split it once. A group
    // without a command credit may be passed over, so packets are compared only within their group.
    reference.forget_packets();
    mac.ready_percent = 0;
    begin
      int batch_keys[20][8];
      for (int batch = 0; batch < 20; batch++) begin
        for (int position = 0; position < 8; position++) begin
          int group;
          int queue;
          group = GROUPS - 1 - position / 2;
          queue = position % 2 == 0 ? QUEUES - 1 - batch : batch;
          batch_keys[batch][position] = flow_index(group, queue);
          queue_source(group, queue, channel, flow);
          demod_send(group, channel, flow, 0);
          wait_cycles(3);
        end
        wait_cycles(108);
      end
      wait_cycles(200);
      mac.ready_percent = 100;
      rewrite_headers(3);
      drain();

      // Check order within each group
      for (int batch = 0; batch < 20; batch++) begin
        bit matched;
        matched = 0;
        for (int split = 0; split <= 8; split++) begin
          bit agrees;
          agrees = 1;
          for (int group = 0; group < GROUPS; group++)
            if (batch_order(batch_keys[batch], group, -1) != batch_order(batch_keys[batch], group, split))
              agrees = 0;
          if (agrees)
            matched = 1;
        end
        if (!matched)
          for (int group = 0; group < GROUPS; group++)
            reference.fail($sformatf("one-word packets of batch %0d in group %0d left as flow indices%s", batch, group,
                                     batch_order(batch_keys[batch], group, -1)));
      end

      // Check order between batches of each group
      begin
        int last_batch[GROUPS];
        last_batch = '{default: 0};
        foreach (reference.packet_order[position])
          for (int batch = 0; batch < 20; batch++)
            for (int member = 0; member < 8; member++)
              if (reference.packet_order[position] == batch_keys[batch][member]) begin
                int group;
                group = batch_keys[batch][member] / QUEUE_SLOTS;
                if (batch < last_batch[group])
                  reference.fail($sformatf("flow index %0d of batch %0d left after a packet of batch %0d in its group",
                                           batch_keys[batch][member], batch, last_batch[group]));
                last_batch[group] = batch;
              end
      end
    end
    progress("160 one-word packets left a stalled egress in deadline order");

    // Scheduler: ten queues of each group take three MTU packets and a 4-word tail behind a stalled egress, so picks
    // wait and later sweeps meet queues that are still in flight
    write_config(0, 32);
    write_config(1, 8);
    wait_cycles(WRITE_CYCLES);
    reference.forget_packets();
    for (int round = 0; round < QUEUES / 10; round++) begin
      mac.ready_percent = 0;
      for (int queue = 10 * round; queue < 10 * round + 10; queue++)
        for (int group = 0; group < GROUPS; group++) begin
          queue_source(group, queue, channel, flow);
          demod_send(group, channel, flow, 792);
        end
      wait_sent();
      mac.ready_percent = 100;
      drain();
    end
    for (int group = 0; group < GROUPS; group++)
      for (int queue = 0; queue < QUEUES; queue++)
        check_sizes(flow_index(group, queue), '{32, 32, 32, 4}, "from a 100-word burst at MTU_WORDS 32");
    write_config(0, MTU_RESET);
    progress("every queue sent three MTU packets and then its tail");
  endtask

  // Pick order and rate of full queues, beside bursts held open past their deadlines
  task automatic check_sweeps();
    int first;
    int channel;
    int flow;
    int held_channel;
    int held_flow;
    int held_queue;
    int order[$];
    longint starts[$];
    int limit;
    string seen;
    string wanted;
    first = session_flows.size();
    add_flows(4'b1111, 16'h03ff, 4'b1111);
    program_sessions(first);
    held_queue = 9;
    queue_source(0, held_queue, held_channel, held_flow);

    // Hold a 12-word burst open in one queue of every group after its second word, and let its deadline pass
    write_config(1, 1);
    wait_cycles(WRITE_CYCLES);
    pace_all(100, 1);
    for (int group = 0; group < GROUPS; group++)
      demod_send(group, held_channel, held_flow, 88);
    pause_after(4'b1111, 2);
    for (int group = 0; group < GROUPS; group++)
      demod_channel_rate(group, held_channel, 0);
    resume();
    write_config(1, 40);
    wait_cycles(WRITE_CYCLES);
    progress($sformatf("a burst held open in queue %0d of every group, past its deadline", held_queue));

    for (int group = 0; group < GROUPS; group++) begin

      // Load one segment into each other queue, in queue order, so deadlines rise with the queue number
      reference.forget_packets();
      order.delete();
      starts.delete();
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_source(group, queue, channel, flow);
        if (channel != held_channel) begin
          demod_send(group, channel, flow, 56);
          while (demod_backlog(group, channel) > 0)
            wait_cycles(1);
          order.push_back(flow_index(group, queue));
        end
      end

      // Lower MTU_WORDS to one segment, which makes every loaded queue eligible in the same sweep
      fork
        write_config(0, SEGMENT_WORDS);
        begin
          longint packets;
          int waited;
          packets = reference.packets;
          waited = 0;
          while (starts.size() < order.size() && waited < order.size() * QUEUES + 2000) begin
            wait_cycles(1);
            waited++;
            if (reference.packets != packets) begin
              starts.push_back(reference.packet_start);
              packets = reference.packets;
            end
          end
        end
      join
      write_config(0, MTU_RESET);

      // Scheduler: the packets leave in deadline order, ties to the lower queue
      seen = "";
      wanted = "";
      foreach (order[position])
        wanted = {wanted, $sformatf(" %0d", order[position])};
      foreach (reference.packet_order[position])
        seen = {seen, $sformatf(" %0d", reference.packet_order[position])};
      if (seen != wanted)
        reference.fail($sformatf("full queues of group %0d left as flow indices%s, not%s", group, seen, wanted));

      // Scheduler: one group's full queues leave at the sweeps' pick rate. A held burst that took a pick, or a queue
      // picked again while in flight, costs the group a sweep.
      limit = (order.size() - 1) * PICK_CYCLES;
      if (starts.size() < order.size())
        reference.fail($sformatf("only %0d of %0d full queues of group %0d left", starts.size(), order.size(), group));
      else if (starts[starts.size() - 1] - starts[0] > limit)
        reference.fail($sformatf("%0d full queues of group %0d took %0d cycles from the first packet to the last, more than %0d",
                                 order.size(), group, starts[starts.size() - 1] - starts[0], limit));
      if (starts.size() == order.size())
        progress($sformatf("%0d full queues of group %0d left in deadline order over %0d cycles, limit %0d", order.size(),
                           group, starts[starts.size() - 1] - starts[0], limit));
    end

    // Bursts held open leave whole once they end
    for (int group = 0; group < GROUPS; group++)
      demod_channel_rate(group, held_channel, 100);
    drain();
    for (int group = 0; group < GROUPS; group++)
      check_sizes(flow_index(group, held_queue), '{12}, "from a 12-word burst held open past its deadline");
    progress("bursts held open past their deadlines left whole");
  endtask

  // Session writes, back-to-back packets and counters during traffic
  task automatic run_sessions();
    int index;
    logic [31:0] low;
    logic [31:0] high;
    watchdog_ns = 100000.0;
    start_up(0);
    configure(24, 1);
    set_traffic(4'b1111, 16'h000f, 4'b0001, 0, 700);
    add_flows(4'b1111, 16'h000f, 4'b0001);
    sequence_base = 16'hfff8;
    program_sessions();
    pace_all(35, 1);
    traffic.enabled = 1;
    progress("traffic with MTU_WORDS of 24");
    wait_cycles(1500);

    // Write a session while its flow sends
    for (int write = 0; write < 6; write++) begin
      index = session_flows[(write * 5) % session_flows.size()];
      write_session_live(index, session_value(index, write + 1), 16'(random.next()));
      progress($sformatf("session of flow index %0d written", index));
      read_counter_live(session_flows[(write * 3 + 1) % session_flows.size()]);
      wait_cycles(300);
    end

    // Write counters while their flows send
    write_counter_live(session_flows[2], 40'h80_0000_0000, 24'h10_0000);
    write_counter_live(session_flows[9], 40'hff_ffff_fc00, 24'hff_fffd);
    progress("counters written during traffic");

    // Read counters during traffic
    for (int read = 0; read < 8; read++) begin
      read_counter_live(session_flows[(read * 7) % session_flows.size()]);
      wait_cycles(100);
    end

    // Send many packets of one flow back to back, and write its counter while it sends
    demod_send(1, 2, 0, 2056);
    demod_send(1, 2, 0, 2056);
    index = flow_index(1, int'(reference.queue_map[1][2][0][5:0]));
    wait_cycles(600);
    write_counter_live(index, 40'h3c_0000_0100, 24'h00_0200);
    progress($sformatf("counter of flow index %0d written while it sends", index));
    wait_cycles(1800);
    drain();
    read_counter(index, low, high);
    reference.check_counter(index, low, high);

    // Send two packets of one flow back to back, at MTU_WORDS 183
    write_config(0, MTU_RESET);
    write_config(1, 20);
    reference.forget_packets();
    demod_send(2, 1, 0, 2056);
    wait_sent();
    drain();
    check_sizes(flow_index(2, int'(reference.queue_map[2][1][0][5:0])), '{176, 82},
                "from a 2,056-byte burst at MTU_WORDS 183");
    progress("back-to-back packets of one flow");
    check_scheduler();
    final_checks(12, 16);
  endtask

  // Random traffic, map and mac_tready
  task automatic run_random();
    int mtu_words;
    int hold_time;
    logic [8:0] folded[GROUPS][4][FLOWS];
    watchdog_ns = 120000.0;
    start_up(0);
    mtu_words = random.percent(30) ? random.between(8, 40) : random.between(40, MTU_LARGEST);
    hold_time = random.between(0, 5);
    configure(mtu_words, hold_time);
    progress($sformatf("MTU_WORDS %0d, HOLD_TIME %0d", reference.mtu_words, reference.hold_time));

    // Fold some flows within their own channel
    for (int group = 0; group < GROUPS; group++)
      for (int channel = 0; channel < 4; channel++)
        if (random.percent(40))
          for (int flow = 0; flow < FLOWS; flow++)
            write_map(group, channel, flow, 9'h100 | 9'(4 * channel + random.below(4)));
    if (random.percent(50))
      write_map(random.below(GROUPS), random.below(4), random.below(4), 9'h000);
    for (int group = 0; group < GROUPS; group++)
      for (int channel = 0; channel < 4; channel++)
        for (int flow = 0; flow < FLOWS; flow++)
          folded[group][channel][flow] = reference.queue_map[group][channel][flow];

    // Channels 14 and 15 are disabled by the reset map, so their bursts are all dropped
    set_traffic(4'b1111, random.percent(50) ? 16'hc00f : 16'h000f, 4'b0011, 0, random.percent(50) ? 2056 : 600);
    traffic.cut_percent = 4;
    traffic.extra_percent = 4;
    add_flows(4'b1111, 16'h000f, 4'b0011);
    sequence_base = 16'(random.next());
    program_sessions();
    for (int group = 0; group < GROUPS; group++)
      demod_pace(group, random.between(15, 100), random.percent(80));
    mac.ready_percent = random.between(50, 100);
    mac.stall_chance = random.between(0, 10);
    mac.stall_shortest = 50;
    mac.stall_longest = 2000;
    traffic.enabled = 1;
    progress("random traffic");
    for (int step = 0; step < 8; step++) begin
      wait_cycles(random.between(1000, 3000));
      read_counter_live(session_flows[random.below(session_flows.size())]);

      // Reset from whatever state the traffic left
      if (step == 3) begin
        pulse_apb_reset(apb_reset_shortest() + random.between(0, 100), real'(random.below(100)) / 100.0);
        progress("APB reset");
      end
      if (step == 5) begin
        park_on_reset = 1;
        pulse_core_reset(core_reset_shortest() + real'(random.below(200)), 0.02 + real'(random.below(96)) / 100.0);
        wait_core_ready();
        configure(mtu_words, hold_time);
        for (int group = 0; group < GROUPS; group++)
          for (int channel = 0; channel < 4; channel++)
            for (int flow = 0; flow < FLOWS; flow++)
              if (folded[group][channel][flow] != reset_map_entry(channel, flow))
                write_map(group, channel, flow, folded[group][channel][flow]);
        resume();
        progress("core reset, map and configuration written again");
      end
    end
    drain();
    final_checks();
  endtask

  // A passed deadline stays passed after the timer has run half its range beyond it. Every queue of every group is
  // loaded behind a stalled egress, one of each group with a short burst held open from its second word, and held
  // until the 16-bit difference between the timer and the deadlines reads negative. Each queue must then leave
  // within the sweeps that its group needs, and each held burst as soon as it ends.
  task automatic run_deadline_wrap();
    int held_queues[GROUPS] = '{0, 13, 26, QUEUES - 1};
    int held_channels[GROUPS];
    int held_flows[GROUPS];
    int channel;
    int flow;
    int waited;
    int limit;
    longint beats_before;
    longint packets_before;
    longint held_cycles;
    held_cycles = longint'(TICK_CYCLES) * (32768 + 256);
    watchdog_ns = (real'(held_cycles) + 200000.0) * period_ns;
    start_up(0);
    configure(MTU_RESET, 1);
    add_flows(4'b1111, 16'h03ff, 4'b1111);
    program_sessions();
    mac.ready_percent = 0;
    pace_all(100, 1);

    // load the other flows of each held channel first, since a channel writes one burst at a time
    for (int group = 0; group < GROUPS; group++) begin
      queue_source(group, held_queues[group], held_channels[group], held_flows[group]);
      for (int other = 0; other < FLOWS; other++)
        if (other != held_flows[group])
          demod_send(group, held_channels[group], other, 32);
    end
    wait_sent();

    // open the held bursts and stop each after its second word
    for (int group = 0; group < GROUPS; group++)
      demod_send(group, held_channels[group], held_flows[group], 32);
    pause_after(4'b1111, 2);
    for (int group = 0; group < GROUPS; group++)
      demod_channel_rate(group, held_channels[group], 0);
    resume();

    // load a 5-word burst into every other queue
    for (int group = 0; group < GROUPS; group++)
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_source(group, queue, channel, flow);
        if (channel != held_channels[group])
          demod_send(group, channel, flow, 32);
      end
    waited = 0;
    for (int group = 0; group < GROUPS; group++)
      for (int source = 0; source < USED_CHANNELS; source++)
        while (source != held_channels[group] && demod_backlog(group, source) > 0 && waited < 20000) begin
          wait_cycles(8);
          waited += 8;
        end
    if (waited >= 20000)
      reference.fail("the 5-word bursts were not all accepted behind the stalled egress within 20000 cycles");
    beats_before = mac.beats;
    packets_before = reference.packets;
    progress($sformatf("every queue loaded behind a stalled egress, with bursts held open in queues %0d, %0d, %0d and %0d",
                       held_queues[0], held_queues[1], held_queues[2], held_queues[3]));

    // wait past the deadlines by more than 2^15 ticks
    wait_cycles(int'(held_cycles));
    if (mac.beats != beats_before)
      reference.fail($sformatf("%0d beats left a stalled egress", mac.beats - beats_before));
    progress($sformatf("%0d ticks with egress stalled", held_cycles / TICK_CYCLES));

    // Release egress and end the held bursts. A group's queues leave one every PICK_CYCLES at most, and 2000 cycles
    // cover the packets that already wait and the egress of the last.
    mac.ready_percent = 100;
    for (int group = 0; group < GROUPS; group++)
      demod_channel_rate(group, held_channels[group], 100);
    limit = QUEUES * PICK_CYCLES + 2000;
    waited = 0;
    while (reference.packets - packets_before < GROUPS * QUEUES && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (reference.packets - packets_before < GROUPS * QUEUES)
      reference.fail($sformatf("only %0d of %0d queues left within %0d cycles of the egress release, past the timer's wrap",
                               reference.packets - packets_before, GROUPS * QUEUES, limit));
    else
      progress($sformatf("%0d queues left within %0d cycles of the egress release, limit %0d", GROUPS * QUEUES, waited,
                         limit));
    drain();
    for (int group = 0; group < GROUPS; group++)
      for (int queue = 0; queue < QUEUES; queue++)
        check_sizes(flow_index(group, queue), '{burst_words(32)}, "from a burst stored before the timer's wrap");
    final_checks();
  endtask

  // Name of a flow index as its group and queue
  function automatic string queue_name(int index);
    return $sformatf("g%0d q%0d", index / QUEUE_SLOTS, index % QUEUE_SLOTS);
  endfunction

  // Four one-word queues fall due behind a stalled egress, two of them in group 1, and must leave in deadline order
  // wherever egress resumes in the sweep. A 176-word packet of group 3 holds every command back until fewer than 64
  // committed beats remain, so the four are picked together. Egress resumes one cycle later in each phase, and the
  // phases start a whole number of sweeps and ticks apart, so they cover every cycle of a sweep.
  task automatic run_deadline_order();
    int groups[4] = '{0, 1, 1, 2};
    int channels[4] = '{3, 2, 7, 6};
    int flows[4] = '{3, 1, 1, 3};
    int holds[4] = '{24, 24, 20, 20};
    int keys[4];
    int blocking_key;
    int blocking_take;
    int blocking_rest;
    int period;
    int waited;
    int misordered;
    longint base;
    longint start;
    longint packets_before;
    string wanted;
    string seen;
    watchdog_ns = QUEUES * 5000.0 * period_ns + 100000.0;
    start_up(0);
    configure(MTU_RESET, 300);
    add_flows(4'b1000, 16'h0200, 4'b1000);
    foreach (groups[burst])
      add_flows(1 << groups[burst], 1 << channels[burst], 1 << flows[burst]);
    program_sessions();
    pace_all(100, 0);

    // Name the queues and the order of their deadlines, 24, 28, 28 and 32 ticks after the first burst
    blocking_key = flow_index(3, int'(reference.queue_map[3][9][3][5:0]));
    blocking_take = SEGMENT_WORDS * (MTU_RESET / SEGMENT_WORDS);
    blocking_rest = burst_words(1528) - blocking_take;
    foreach (groups[burst]) begin
      keys[burst] = flow_index(groups[burst], int'(reference.queue_map[groups[burst]][channels[burst]][flows[burst]][5:0]));
      wanted = burst == 0 ? queue_name(keys[burst]) : {wanted, ", ", queue_name(keys[burst])};
    end

    // Sweeps of QUEUES cycles and ticks line up every 320 cycles
    period = 320;
    base = cycle;
    misordered = 0;
    for (int phase = 0; phase < QUEUES; phase++) begin

      // Stall egress behind a 192-word burst, taken at MTU_WORDS as one 176-word packet
      mac.ready_percent = 0;
      reference.forget_packets();
      packets_before = reference.packets;
      if (phase > 0)
        write_config(1, 300);
      start = cycle + 200;
      start += (period - (start - base) % period) % period;
      demod_send(3, 9, 3, 1528);

      // Send the one-word bursts 4 ticks apart, each after its HOLD_TIME write
      foreach (groups[burst]) begin
        wait_cycles(int'(start + 4 * TICK_CYCLES * burst - 160 - cycle));
        write_config(1, holds[burst]);
        wait_cycles(int'(start + 4 * TICK_CYCLES * burst - cycle));
        demod_send(groups[burst], channels[burst], flows[burst], 0);
      end

      // Release egress 36 ticks after the first burst, one cycle later in each phase
      wait_cycles(int'(start + 36 * TICK_CYCLES + phase - cycle));
      mac.ready_percent = 100;
      waited = 0;
      while (reference.packets - packets_before < 5 && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end

      // Check the order of the one-word packets behind the long one
      seen = "";
      foreach (reference.packet_order[position])
        if (reference.packet_order[position] != blocking_key)
          seen = seen == "" ? queue_name(reference.packet_order[position]) :
                              {seen, ", ", queue_name(reference.packet_order[position])};
      if (reference.packet_order.size() == 0 || reference.packet_order[0] != blocking_key)
        reference.fail($sformatf("phase %0d: the %0d-word packet of %s did not leave first", phase, blocking_take,
                                 queue_name(blocking_key)));
      if (seen != wanted) begin
        reference.fail($sformatf("phase %0d, mac_tready high %0d cycles after the first one-word burst: packets left as %s, not %s",
                                 phase, 36 * TICK_CYCLES + phase, seen, wanted));
        misordered++;
      end else
        progress($sformatf("phase %0d, mac_tready high %0d cycles after the first one-word burst: packets left as %s", phase,
                           36 * TICK_CYCLES + phase, seen));

      // Lower MTU_WORDS to the rest of the long burst, which then leaves as one packet. Its deadline lies 300 ticks
      // after its first word, far beyond the phase.
      write_config(0, blocking_rest);
      waited = 0;
      while (!reference.drained() && waited < 2000) begin
        wait_cycles(8);
        waited += 8;
      end
      write_config(0, MTU_RESET);
      drain();
      check_sizes(blocking_key, '{blocking_take, blocking_rest}, $sformatf("in phase %0d", phase));
      foreach (keys[burst])
        check_sizes(keys[burst], '{1}, $sformatf("in phase %0d", phase));
    end
    progress($sformatf("%0d phases checked, %0d with the one-word packets out of deadline order", QUEUES, misordered));
    final_checks();
  endtask

  // Three one-word queues of group 0 fall due behind a stalled egress and fill its three offers of one sweep, ahead
  // of one due queue of group 1 and one of group 2. After egress resumes, a 16-word burst enters the third of them. A
  // burst whose first word follows the take of the one-word packet meets an empty queue, so it must wait for its own
  // deadline of 200 ticks. A burst that comes before the take keeps the old deadline and may leave at once, so those
  // phases only count its words. Egress resumes at four places in the sweep, and the burst starts at 24 offsets after it.
  task automatic run_offer_once();
    int groups[5] = '{0, 0, 0, 1, 2};
    int channels[5] = '{2, 5, 8, 4, 6};
    int flows[5] = '{1, 2, 0, 3, 1};
    int shifts[4] = '{0, 10, 20, 30};
    int checked_at[4] = '{0, 0, 0, 0};
    int keys[5];
    int offsets;
    int phases;
    int shift;
    int offset;
    int late_key;
    int late_words;
    int late_packets;
    int first_words;
    int blocking_key;
    int blocking_take;
    int waited;
    int checked;
    int early;
    longint base;
    longint start;
    longint resumed;
    longint burst_cycle;
    longint starts[$];
    string seen;
    offsets = 24;
    phases = offsets * $size(shifts);
    watchdog_ns = phases * 5000.0 * period_ns + 100000.0;
    start_up(0);
    configure(MTU_RESET, 300);
    add_flows(4'b1000, 16'h0200, 4'b1000);
    foreach (groups[burst])
      add_flows(1 << groups[burst], 1 << channels[burst], 1 << flows[burst]);
    program_sessions();
    pace_all(100, 0);

    // Name the queues, the third of group 0 last among its offers
    blocking_key = flow_index(3, int'(reference.queue_map[3][9][3][5:0]));
    blocking_take = SEGMENT_WORDS * (MTU_RESET / SEGMENT_WORDS);
    foreach (groups[burst])
      keys[burst] = flow_index(groups[burst], int'(reference.queue_map[groups[burst]][channels[burst]][flows[burst]][5:0]));
    late_key = keys[2];
    late_words = burst_words(120);

    base = cycle;
    checked = 0;
    early = 0;
    for (int phase = 0; phase < phases; phase++) begin
      shift = shifts[phase / offsets];
      offset = 16 + 2 * (phase % offsets);

      // Stall egress behind a 192-word burst, taken at MTU_WORDS as one 176-word packet
      mac.ready_percent = 0;
      reference.forget_packets();
      starts.delete();
      if (phase > 0)
        write_config(1, 300);
      start = cycle + 200;
      start += (320 - (start - base) % 320) % 320;
      demod_send(3, 9, 3, 1528);

      // Send the one-word bursts a tick apart at HOLD_TIME 6
      wait_cycles(int'(start - 160 - cycle));
      write_config(1, 6);
      foreach (groups[burst]) begin
        wait_cycles(int'(start + TICK_CYCLES * burst - cycle));
        demod_send(groups[burst], channels[burst], flows[burst], 0);
      end

      // Raise HOLD_TIME well before the later burst
      wait_cycles(int'(start + 5 * TICK_CYCLES + 16 - cycle));
      write_config(1, 200);

      // Resume egress once all five are due, then send the burst and note where each packet starts
      resumed = start + 12 * TICK_CYCLES + shift;
      wait_cycles(int'(resumed - cycle));
      mac.ready_percent = 100;
      burst_cycle = resumed + offset;
      while (cycle < resumed + 400) begin
        if (cycle == burst_cycle)
          demod_send(groups[2], channels[2], flows[2], 120);
        wait_cycles(1);
        while (starts.size() < reference.packet_order.size())
          starts.push_back(reference.packet_start);
      end

      // Check the third queue. Only a first packet of the one old word shows that the burst met an empty queue.
      seen = "";
      late_packets = 0;
      first_words = 0;
      foreach (reference.packet_order[position])
        if (reference.packet_order[position] == late_key) begin
          seen = {seen, $sformatf(" %0d at %0d", reference.packet_sizes[position], starts[position] - burst_cycle)};
          if (late_packets == 0)
            first_words = reference.packet_sizes[position];
          late_packets++;
        end
      if (late_packets == 0)
        reference.fail($sformatf("phase %0d: %s sent nothing within 400 cycles after egress resumed", phase,
                                 queue_name(late_key)));
      else if (first_words == 1) begin
        checked++;
        checked_at[phase / offsets]++;
        if (late_packets > 1) begin
          early++;
          reference.fail($sformatf("phase %0d, egress at +%0d, burst %0d cycles later: %s sent packets of%s cycles after the burst, which met an empty queue and is due after 200 ticks",
                                   phase, shift, offset, queue_name(late_key), seen));
        end
      end
      if (first_words != 1)
        seen = {seen, ", the burst joined the old word"};
      progress($sformatf("phase %0d, egress at +%0d, burst %0d cycles later: %s sent%s", phase, shift, offset,
                         queue_name(late_key), seen));

      // Lower MTU_WORDS to one segment, which sends the held words of both queues
      write_config(0, SEGMENT_WORDS);
      waited = 0;
      while (!reference.drained() && waited < 2000) begin
        wait_cycles(8);
        waited += 8;
      end
      write_config(0, MTU_RESET);
      drain();
      check_sizes(blocking_key, '{blocking_take, SEGMENT_WORDS, SEGMENT_WORDS}, $sformatf("in phase %0d", phase));
      foreach (keys[burst])
        if (burst != 2)
          check_sizes(keys[burst], '{1}, $sformatf("in phase %0d", phase));
      if (first_words == 1)
        check_sizes(late_key, '{1, SEGMENT_WORDS, SEGMENT_WORDS}, $sformatf("in phase %0d", phase));
      else begin
        int words;
        words = 0;
        foreach (reference.packet_order[position])
          if (reference.packet_order[position] == late_key)
            words += reference.packet_sizes[position];
        if (words != 1 + late_words)
          reference.fail($sformatf("phase %0d: %s sent %0d words, not %0d", phase, queue_name(late_key), words,
                                   1 + late_words));
      end
    end

    // Every place in the sweep must have offsets that follow the take
    foreach (checked_at[position])
      if (checked_at[position] == 0)
        reference.fail($sformatf("no burst met an empty queue with egress at +%0d", shifts[position]));
    progress($sformatf("%0d phases, %0d with the burst behind the one-word packet, %0d of them sent before the deadline",
                       phases, checked, early));
    final_checks();
  endtask

  // Run selection

  // Split a plusarg's value at its commas
  function automatic void split_list(string text, ref string items[$]);
    int first;
    first = 0;
    for (int position = 0; position <= text.len(); position++)
      if (position == text.len() || text[position] == ",") begin
        items.push_back(text.substr(first, position - 1));
        first = position + 1;
      end
  endfunction

  function automatic void seed_streams(int value);
    random = new(longint'(value) * 64'd1000003 + 64'd17);
    demod0.random = new(longint'(value) * 8 + 1);
    demod1.random = new(longint'(value) * 8 + 2);
    demod2.random = new(longint'(value) * 8 + 3);
    demod3.random = new(longint'(value) * 8 + 4);
    mac.random = new(longint'(value) * 8 + 5);
  endfunction

  function automatic void attach(upw_reference model);
    reference = model;
    demod0.reference = model;
    demod1.reference = model;
    demod2.reference = model;
    demod3.reference = model;
    mac.reference = model;
    apb.reference = model;
  endfunction

  // Bring the streams, the MAC and the model back to their power-up state for the next run of a sequence. Each run
  // ends drained, and starts with both resets.
  function automatic void restart();
    upw_reference fresh;
    fresh = new();
    fresh.errors = reference.errors;
    fresh.now = cycle;
    attach(fresh);
    set_traffic(0, 0, 1, 0, 0);
    demod0.forget();
    demod1.forget();
    demod2.forget();
    demod3.forget();
    resume();
    demod0.rotate = 0;
    demod1.rotate = 0;
    demod2.rotate = 0;
    demod3.rotate = 0;
    pace_all(100, 1);
    mac.ready_percent = 100;
    mac.stall_left = 0;
    mac.stall_chance = 0;
    mac.window_open = 0;
    mac.window_cycles = 0;
    mac.window_valid = 0;
    mac.held = 0;
    park_on_reset = 0;
    contention_feed = 0;
    contention_window = 0;
    session_flows.delete();
    foreach (quiet_cycles[group]) begin
      ready_low[group] = 0;
      ready_failed[group] = 0;
      padding_low[group] = 0;
      free_short_cycle[group] = -NEVER;
    end
    watchdog_base = $realtime;
  endfunction

  // Each run is a process of its own, started by its number in RUN_NAMES, so that no simulator process holds every
  // run's code
  localparam string RUN_NAMES[21] = '{"workload", "pressure", "free_list_refill", "early_tlast", "cut_follow", "stalls",
                                      "admission", "registers", "core_reset", "apb_reset", "reset_min", "flush",
                                      "queue_map", "sessions", "random", "arbiter_holds", "read_interlock",
                                      "deadline_wrap", "deadline_order", "read_interlock_long",
                                      "offer_once"};
  int run_now = -1;
  int run_token = 0;
  int runs_ended = 0;

`define UPW_RUN(NUMBER, CALL) \
  initial begin \
    int taken; \
    taken = 0; \
    forever begin \
      wait (run_now == NUMBER && run_token != taken); \
      taken = run_token; \
      CALL; \
      runs_ended++; \
    end \
  end

  `UPW_RUN(0, run_saturated(0))
  `UPW_RUN(1, run_saturated(1))
  `UPW_RUN(2, run_free_list_refill())
  `UPW_RUN(3, run_early_tlast())
  `UPW_RUN(4, run_cut_follow())
  `UPW_RUN(5, run_stalls())
  `UPW_RUN(6, run_admission())
  `UPW_RUN(7, run_registers())
  `UPW_RUN(8, run_core_reset())
  `UPW_RUN(9, run_apb_reset())
  `UPW_RUN(10, run_reset_min())
  `UPW_RUN(11, run_flush())
  `UPW_RUN(12, run_queue_map())
  `UPW_RUN(13, run_sessions())
  `UPW_RUN(14, run_random())
  `UPW_RUN(15, run_arbiter_case(2, 20, 6000, "arbitration holds"))
  `UPW_RUN(16, run_arbiter_case(1, 37, 6000, "read interlock"))
  `UPW_RUN(17, run_deadline_wrap())
  `UPW_RUN(18, run_deadline_order())
  `UPW_RUN(19, run_arbiter_case(1, 42, 30000, "read interlock, long"))
  `UPW_RUN(20, run_offer_once())

  // Start the named run and wait for its end
  task automatic run_named(string name);
    int ended;
    int number;
    number = -1;
    foreach (RUN_NAMES[position])
      if (RUN_NAMES[position] == name)
        number = position;
    if (number < 0) begin
      reference.fail($sformatf("no run is called %s", name));
      return;
    end
    ended = runs_ended;
    run_token++;
    run_now = number;
    wait (runs_ended != ended);
    run_now = -1;
  endtask

  // Names and seeds separated by commas run one after another, the last seed serving the rest
  initial begin
    string names[$];
    string seed_text;
    string seed_texts[$];
    int seeds[$];
    seed_text = "1";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%s", seed_text));
    split_list(test_name, names);
    split_list(seed_text, seed_texts);
    foreach (seed_texts[position])
      seeds.push_back(seed_texts[position].atoi());
    begin
      upw_reference first;
      first = new();
      attach(first);
    end
    set_traffic(0, 0, 1, 0, 0);
    foreach (quiet_cycles[group]) begin
      quiet_cycles[group] = 0;
      ready_low[group] = 0;
      ready_failed[group] = 0;
      padding_low[group] = 0;
      refill_drops[group] = 0;
      free_short_cycle[group] = -NEVER;
      ingress_waits[group] = 0;
    end

    foreach (names[position]) begin
      seed = seeds[position < seeds.size() ? position : seeds.size() - 1];
      seed_streams(seed);
      if (position > 0)
        restart();
      test_name = names[position];
      $display("[%0.3f us] %s: run starts, seed %0d, core_clk period %0.4f ns", $realtime / 1000.0, test_name, seed,
               period_ns);
      run_named(test_name);
    end
    finish();
  end

endmodule
