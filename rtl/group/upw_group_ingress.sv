// Group ingress and admission
module upw_group_ingress
  import upw_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [63:0] in_tdata,
  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic        in_tlast,
  input  logic [3:0]  in_tid,

  input  logic        init_done,
  input  logic [2:0]  skid_count,
  input  logic        skid_write,
  input  logic [3:0]  prefetch_count,
  input  logic        prefetch_refill,
  input  logic        prefetch_complete,
  input  logic [8:0]  free_linked,

  input  logic        map_write,
  input  logic [5:0]  map_index,
  input  logic [6:0]  map_wdata,
  output logic [6:0]  map_rdata,

  output logic        word_valid,
  output logic [5:0]  word_queue,
  output logic [QUEUES_PER_GROUP-1:0] word_select,
  output logic        word_first,
  output logic        word_last,
  output logic [63:0] word_data,
  input  logic        word_pop,

  input  logic [5:0]  probe_queue,
  output logic        probe_writing,

  input  logic        returned_valid,
  input  logic [6:0]  returned_count,
  output logic [8:0]  free_segments,
  output logic        free_low,
  output logic        drop_map,
  output logic        drop_admit
);

  localparam int MAP_ENTRIES = CHANNELS * FLOWS;

  // reset queue map: K queues for each used channel
  function automatic logic [6:0] map_reset_value(input int entry);
    int channel;
    int flow;
    logic [5:0] queue;
    channel = entry / FLOWS;
    flow = entry % FLOWS;
    queue = 6'(channel * MAP_QUEUES_PER_CHANNEL + ((flow < MAP_QUEUES_PER_CHANNEL - 1) ? flow : MAP_QUEUES_PER_CHANNEL - 1));
    if (channel < USED_CHANNELS) begin
      return {1'b1, queue};
    end
    return 7'd0;
  endfunction

  // ingress register
  logic        capture_tvalid;
  logic        capture_ready;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic        capture_last;
  logic [3:0]  capture_tid;
  logic        capture_pad;
  logic [3:0]  capture_pad_tid;
  logic        capture_exempt;
  logic        capture_replay;
  logic [3:0]  beat_tid;
  logic [63:0] beat_data;
  logic        beat_last;

  // lookup stage
  logic        lookup_valid;
  logic [63:0] lookup_data;
  logic        lookup_last;
  logic [3:0]  lookup_tid;
  logic        lookup_pad;
  logic        lookup_replay;
  logic        lookup_exempt;
  logic        lookup_first;
  logic        lookup_map_ok;
  logic [5:0]  lookup_queue;
  logic [QUEUES_PER_GROUP-1:0] lookup_select;
  logic [10:0] lookup_payload;
  logic        lookup_payload_zero;
  logic [10:0] lookup_segments;
  logic [8:0]  lookup_segments_less;
  logic        lookup_clk;

  // values computed ahead of the lookup register
  logic        same_channel_ahead;
  logic        first_beat;
  logic [6:0]  map_entry;
  logic [5:0]  queue_now;
  logic [5:0]  queue_next;
  logic [13:0] payload_words;
  logic [10:0] segments_needed;

  // channel state
  logic [CHANNELS-1:0]       in_burst;
  logic [CHANNELS-1:0]       storing;
  logic [CHANNELS-1:0]       padding;
  logic [CHANNELS-1:0][5:0]  channel_queue;
  logic [CHANNELS-1:0][10:0] words_left;
  logic [CHANNELS-1:0][8:0]  reserved_left;

  // queue map
  logic [MAP_ENTRIES-1:0][6:0] queue_map;

  // assign stage
  logic        channel_storing;
  logic        channel_padding;
  logic        channel_blocked;
  logic [10:0] channel_words;
  logic [8:0]  channel_reserved;
  logic        queue_busy;
  logic        room;
  logic        admit;
  logic        store;
  logic        burst_end;
  logic        cut;
  logic [10:0] next_words;
  logic [8:0]  channel_reserved_less;
  logic [8:0]  reserve_after;
  logic [8:0]  unreserved;
  logic [8:0]  unreserved_base;
  logic [8:0]  unreserved_next;
  logic        pressure;
  logic        pressure_drop;
  logic [8:0]  pressure_need;

  // beats held back behind a cut burst
  logic        defer;
  logic [1:0]  deferred_count;
  logic        deferred_slot;
  logic        deferred_clk;
  logic [1:0][63:0] deferred_data;
  logic [1:0]       deferred_last;
  logic [1:0][3:0]  deferred_tid;
  logic        replay_wanted;
  logic        replay_hold;
  logic        replay_go;

  // pad grants
  logic [CHANNELS-1:0] pad_wanted;
  logic                pad_request;
  logic [3:0]          pad_pick;
  logic                pad_go;
  logic [3:0]          pad_tid;

  // back-pressure
  logic [1:0]  in_flight;
  logic        skid_room;
  logic        prefetch_cover;
  logic        prefetch_room;
  logic        grant_exempt;

  // capture the port, qualified with the ready that was shown
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_ready <= 1'b0;
      capture_pad <= 1'b0;
      capture_replay <= 1'b0;
    end else begin
      capture_ready <= in_tready;
      capture_pad <= pad_go;
      capture_replay <= replay_go;
    end
    capture_tvalid <= in_tvalid;
    capture_data <= in_tdata;
    capture_last <= in_tlast;
    capture_tid <= in_tid;
    capture_pad_tid <= pad_tid;
    capture_exempt <= grant_exempt;
  end

  // A pad or replayed beat takes the slot of a port beat, so it counts as one everywhere.
  assign capture_valid = (capture_tvalid && capture_ready) || capture_pad || capture_replay;
  assign beat_tid = capture_pad ? capture_pad_tid : capture_replay ? deferred_tid[0] : capture_tid;
  assign beat_data = capture_replay ? deferred_data[0] : capture_data;
  assign beat_last = capture_replay ? deferred_last[0] : capture_last;

  // find descriptors, forwarding the beat ahead of the same channel
  // A pad beat ahead carries no tlast of the port, so it is passed over.
  assign same_channel_ahead = lookup_valid && !lookup_pad && lookup_tid == beat_tid;
  assign first_beat = !capture_pad && (same_channel_ahead ? lookup_last : !in_burst[beat_tid]);

  // look up the map entry of channel and flow
  assign map_entry = queue_map[{beat_tid, beat_data[17:16]}];

  // choose the queue, a burst keeping the one read at its descriptor
  // A pad beat keeps its burst's queue: a port beat ahead of it on the same
  // channel belongs to a burst that the padding channel drops.
  assign queue_now = same_channel_ahead && !capture_pad ? lookup_queue : channel_queue[beat_tid];
  assign queue_next = first_beat ? map_entry[5:0] : queue_now;

  // size the burst from the descriptor length
  assign payload_words = 14'((17'(beat_data[15:0]) + 17'd7) >> 3);
  assign segments_needed = 11'(payload_words[13:3]) + 11'd1;

  // lookup register
  upw_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_data <= beat_data;
    lookup_last <= beat_last;
    lookup_tid <= beat_tid;
    lookup_pad <= capture_pad;
    lookup_replay <= capture_replay;
    lookup_exempt <= capture_exempt;
    lookup_first <= first_beat;
    lookup_map_ok <= map_entry[6] && 32'(map_entry[5:0]) < QUEUES_PER_GROUP;
    lookup_queue <= queue_next;
    for (int queue = 0; queue < QUEUES_PER_GROUP; queue++) begin
      lookup_select[queue] <= queue_next == 6'(queue);
    end
    lookup_payload <= payload_words[10:0];
    lookup_payload_zero <= beat_data[15:0] == 16'd0;
    lookup_segments <= segments_needed;
    lookup_segments_less <= payload_words[11:3];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= capture_valid;
    end
  end

  // read the state of the beat's channel
  assign channel_storing = storing[lookup_tid];
  assign channel_padding = padding[lookup_tid];
  assign channel_words = words_left[lookup_tid];
  assign channel_reserved = reserved_left[lookup_tid];

  // check whether another channel is writing the mapped queue
  always_comb begin
    queue_busy = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (storing[channel] && channel_queue[channel] == lookup_queue) begin
        queue_busy = 1'b1;
      end
    end
  end

  // A descriptor accepted while ready rested on the prefetch holding every
  // free segment is admitted only against prefetched segments. Segments of a
  // chain returned since then wait in the linked list, and refills can lose
  // the port to link writes for as long as pops continue.
  assign room = lookup_exempt ? 12'(lookup_segments) + 12'(free_linked) <= 12'(unreserved) : lookup_segments <= 11'(unreserved);

  // Hold back a port beat of a channel that still pads its cut burst. Up to two
  // such beats were accepted before ready fell, and they return after the pads.
  assign defer = lookup_valid && !lookup_pad && channel_padding;

  // admit at the descriptor, unless another burst writes the queue
  assign channel_blocked = queue_busy || channel_storing;
  assign admit = lookup_first && lookup_map_ok && !channel_blocked && room;
  assign drop_map = lookup_valid && !defer && lookup_first && !(lookup_map_ok && !channel_blocked);
  assign drop_admit = lookup_valid && !defer && lookup_first && lookup_map_ok && !channel_blocked && !room;

  // store the word, pads only while the channel pads
  assign store = lookup_valid && (lookup_first ? admit : channel_storing && channel_padding == lookup_pad);
  assign burst_end = lookup_first ? lookup_payload_zero : channel_words == 11'd1;

  // A tlast before the word count cuts the burst, and pad words fill it up.
  assign cut = store && !lookup_pad && lookup_last && !burst_end;

  // hand the word to the writer
  assign word_valid = store;
  assign word_queue = lookup_queue;
  assign word_select = lookup_select;
  assign word_first = lookup_first;
  assign word_last = burst_end;
  assign word_data = lookup_pad ? 64'd0 : lookup_data;

  // charge a popped segment to the reservation
  assign next_words = lookup_first ? lookup_payload : channel_words - 11'd1;
  assign channel_reserved_less = channel_reserved - 9'd1;

  always_comb begin
    if (lookup_first) begin
      reserve_after = word_pop ? lookup_segments_less : lookup_segments[8:0];
    end else begin
      reserve_after = word_pop ? channel_reserved_less : channel_reserved;
    end
  end

  // update the channel of the beat
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic       channel_clk;
    logic       state_clk;
    logic       enable;
    logic       burst;
    logic       writing;
    logic       pads;
    logic [5:0] queue;
    logic [10:0] words;
    logic [8:0] reserved;

    assign enable = !reset_n || (lookup_valid && lookup_tid == 4'(channel));

    upw_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (channel_clk)
    );

    // Keep the stored burst's state through beats that store nothing.
    upw_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (!reset_n || (enable && (store || !writing))),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (!reset_n) begin
        burst <= 1'b0;
      end else if (!lookup_pad && !defer) begin
        burst <= !lookup_last;
      end
    end

    always_ff @(posedge state_clk) begin
      if (!reset_n) begin
        writing <= 1'b0;
        pads <= 1'b0;
      end else begin
        writing <= store && !burst_end;
        pads <= store && !burst_end && (lookup_pad || lookup_last);
      end
      queue <= lookup_queue;
      words <= next_words;
      reserved <= reserve_after;
    end

    assign in_burst[channel] = burst;
    assign storing[channel] = writing;
    assign padding[channel] = pads;
    assign channel_queue[channel] = queue;
    assign words_left[channel] = words;
    assign reserved_left[channel] = reserved;
  end

  // find whether a burst is writing the probed queue
  always_comb begin
    probe_writing = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (storing[channel] && channel_queue[channel] == probe_queue) begin
        probe_writing = 1'b1;
      end
    end
  end

  // track free segments that no burst has reserved, the pop applied last
  assign unreserved_base = unreserved + (returned_valid ? 9'(returned_count) : 9'd0);

  always_comb begin
    unreserved_next = unreserved_base;
    if (store && burst_end) begin
      if (!lookup_first) begin
        unreserved_next = word_pop ? unreserved_base + channel_reserved_less : unreserved_base + channel_reserved;
      end else if (word_pop) begin
        unreserved_next = unreserved_base - 9'd1;
      end
    end else if (lookup_valid && admit) begin
      unreserved_next = unreserved_base - lookup_segments[8:0];
    end
  end

  // Memory pressure: a burst dropped for want of segments that the memory
  // could hold makes the group's queues eligible until that many are free.
  assign pressure_drop = drop_admit && lookup_segments <= 11'(SEGMENTS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pressure <= 1'b0;
    end else if (pressure_drop) begin
      pressure <= 1'b1;
    end else if (unreserved >= pressure_need) begin
      pressure <= 1'b0;
    end
    if (pressure_drop) begin
      pressure_need <= lookup_segments[8:0];
    end
  end

  // Offer queues below MTU_WORDS once half the memory is taken. Under saturated
  // input the memory otherwise fills with such queues while egress idles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unreserved <= 9'(SEGMENTS);
      free_low <= 1'b0;
    end else begin
      unreserved <= unreserved_next;
      free_low <= pressure || unreserved < 9'(SEGMENTS / 2);
    end
  end

  assign free_segments = unreserved;

  // write the queue map
  for (genvar entry = 0; entry < MAP_ENTRIES; entry++) begin : g_map
    logic       map_clk;
    logic [6:0] value;

    upw_clock_gate u_gate (
      .clk       (clk),
      .enable    (!reset_n || (map_write && map_index == 6'(entry))),
      .scan_en   (scan_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (!reset_n) begin
        value <= map_reset_value(entry);
      end else begin
        value <= map_wdata;
      end
    end

    assign queue_map[entry] = value;
  end

  assign map_rdata = queue_map[map_index];

  // pick a padding channel, or the one cut now
  assign pad_wanted = padding | (cut ? CHANNELS'(1) << lookup_tid : '0);
  assign pad_request = |pad_wanted;

  always_comb begin
    pad_pick = '0;
    for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
      if (pad_wanted[channel]) begin
        pad_pick = 4'(channel);
      end
    end
  end

  // Assume a beat in every stage and every ready cycle, so that ready never
  // waits on tvalid and no beat already accepted can find the skid buffer full
  // or the free-segment prefetch empty. The skid buffer writes at least once in
  // any two cycles while it holds a word, which gives one slot back. Once every
  // free segment is prefetched, the reservations alone bound the pops.
  assign in_flight = 2'(lookup_valid) + 2'(capture_valid) + 2'(in_tready || pad_go || replay_go);
  assign skid_room = 4'(skid_count) + 4'(in_flight) <= 4'd4 + 4'(skid_write);
  assign prefetch_cover = 5'(prefetch_count) + 5'(prefetch_refill) > 5'(in_flight);
  assign prefetch_room = prefetch_complete || prefetch_cover;

  // keep the held-back beats in order
  assign deferred_slot = deferred_count == 2'd2 || (deferred_count == 2'd1 && !capture_replay);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deferred_count <= 2'd0;
    end else begin
      deferred_count <= deferred_count + 2'(defer) - 2'(capture_replay);
    end
  end

  upw_clock_gate u_deferred_gate (
    .clk       (clk),
    .enable    (defer || capture_replay),
    .scan_en   (scan_en),
    .gated_clk (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    if (capture_replay) begin
      deferred_data[0] <= deferred_data[1];
      deferred_last[0] <= deferred_last[1];
      deferred_tid[0] <= deferred_tid[1];
    end
    if (defer) begin
      deferred_data[deferred_slot] <= lookup_data;
      deferred_last[deferred_slot] <= lookup_last;
      deferred_tid[deferred_slot] <= lookup_tid;
    end
  end

  // Keep the port closed until every held-back beat has passed the lookup again.
  assign replay_wanted = deferred_count > 2'(replay_go) + 2'(capture_replay);
  assign replay_hold = deferred_count != 2'd0 || replay_go || capture_replay || (lookup_valid && lookup_replay);

  // Grant a slot to the port or, while a cut burst waits for its pads, to a
  // pad beat, and then to the held-back beats. Stale pad grants find their
  // channel done and store nothing.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_tready <= 1'b0;
      pad_go <= 1'b0;
      replay_go <= 1'b0;
    end else begin
      in_tready <= init_done && skid_room && prefetch_room && !pad_request && !replay_hold;
      pad_go <= init_done && skid_room && prefetch_room && pad_request;
      replay_go <= init_done && skid_room && prefetch_room && !pad_request && replay_wanted;
    end
    pad_tid <= pad_pick;
    grant_exempt <= !prefetch_cover;
  end

  // Only the two beats behind a cut are ever held back.
  deferred_never_full : assert property (@(posedge clk) disable iff (!reset_n) !(defer && !capture_replay && deferred_count == 2'd2));

endmodule
