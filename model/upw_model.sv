// Kallavesi-UPW reference model
`timescale 1ns/1ps

package upw_model;

  // Sizes
  localparam int GROUPS = 4;
  localparam int CHANNELS = 16;
  localparam int USED_CHANNELS = 10;
  localparam int FLOWS = 4;
  localparam int QUEUES = upw_pkg::QUEUES_PER_GROUP;
  localparam int QUEUE_SLOTS = 64;
  localparam int FLOW_INDICES = GROUPS * QUEUE_SLOTS;
  localparam int SEGMENTS = 256;
  localparam int SEGMENT_WORDS = 8;
  localparam int COMMITTED_BEATS = 64;
  localparam int MTU_LARGEST = 511;
  localparam int SEQUENCE_SLACK = 32;

  // APB-domain registers
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h4b55_5057;

  // Packetizer registers
  localparam logic [15:0] MTU_ADDRESS = 16'h2000;
  localparam logic [15:0] HOLD_ADDRESS = 16'h2004;
  localparam logic [15:0] IP_SOURCE_ADDRESS = 16'h2008;
  localparam logic [15:0] IP_DESTINATION_ADDRESS = 16'h200c;
  localparam logic [15:0] IP_MISC_ADDRESS = 16'h2010;
  localparam logic [15:0] COOKIE_ADDRESS = 16'h2014;
  localparam logic [15:0] SESSION_BASE = 16'h2800;
  localparam logic [15:0] COUNT_BASE = 16'h1000;
  localparam int CONFIG_REGISTERS = 6;

  // Group registers
  localparam logic [15:0] GROUP_BASE = 16'h4000;
  localparam logic [11:0] DROP_ADMIT_OFFSET = 12'h100;
  localparam logic [11:0] DROP_MAP_OFFSET = 12'h104;
  localparam logic [11:0] FREE_SEGS_OFFSET = 12'h108;

  // Reset values
  localparam int MTU_RESET = 183;
  localparam int HOLD_RESET = 1024;
  localparam logic [15:0] IP_MISC_RESET = 16'h0040;

  // Ticks of the deadline timer
  localparam int TICK_CYCLES = 64;
  localparam longint NEVER_CYCLE = 64'h0fff_ffff_ffff_ffff;

  // A register write can reach the packetizer this many cycles before the model records it
  localparam int WRITE_CYCLES = 200;

  // Port beats accepted after a cut beat before ready falls
  localparam int CUT_FOLLOWERS = 2;

  // free_low is set below half of a group's segments
  localparam int FREE_LOW_SEGMENTS = SEGMENTS / 2;

  // Admission prediction
  localparam int ADMIT_BOUND = 0;
  localparam int ADMIT_EXACT = 1;
  localparam int ADMIT_CERTAIN = 2;

  function automatic logic [15:0] config_address(int index);
    return MTU_ADDRESS + 16'(4 * index);
  endfunction

  function automatic logic [31:0] config_mask(int index);
    case (index)
      0: return 32'h0000_01ff;
      1: return 32'h0000_3fff;
      4: return 32'h0000_ffff;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic logic [31:0] config_reset(int index);
    case (index)
      0: return 32'(MTU_RESET);
      1: return 32'(HOLD_RESET);
      4: return 32'(IP_MISC_RESET);
      default: return 32'h0;
    endcase
  endfunction

  function automatic string config_name(int index);
    case (index)
      0: return "MTU_WORDS";
      1: return "HOLD_TIME";
      2: return "IP_SRC";
      3: return "IP_DST";
      4: return "IP_MISC";
      default: return "COOKIE";
    endcase
  endfunction

  function automatic logic [15:0] group_address(int group, logic [11:0] offset);
    return GROUP_BASE + 16'(group * 16'h1000) + 16'(offset);
  endfunction

  function automatic logic [15:0] map_address(int group, int channel, int flow);
    return group_address(group, 12'(4 * (FLOWS * channel + flow)));
  endfunction

  function automatic logic [15:0] session_address(int index, bit high);
    return SESSION_BASE + 16'(8 * index) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] count_address(int index, bit high);
    return COUNT_BASE + 16'(8 * index) + (high ? 16'd4 : 16'd0);
  endfunction

  // Reset queue map
  function automatic logic [8:0] reset_map_entry(int channel, int flow);
    int per_channel = QUEUES / 10;
    if (per_channel > 4)
      per_channel = 4;
    if (channel >= USED_CHANNELS)
      return 9'h000;
    return {1'b1, 2'b00, 6'(channel * per_channel + (flow < per_channel - 1 ? flow : per_channel - 1))};
  endfunction

  // A disabled entry gives no queue, so only its enable bit is compared.
  function automatic logic [31:0] reset_map_mask(int channel);
    return channel >= USED_CHANNELS ? 32'hffff_ffc0 : 32'hffff_ffff;
  endfunction

  // Burst sizes
  function automatic int burst_words(int length);
    return 1 + (length + 7) / 8;
  endfunction

  function automatic int burst_segments(int length);
    return (burst_words(length) + SEGMENT_WORDS - 1) / SEGMENT_WORDS;
  endfunction

  function automatic int flow_index(int group, int queue);
    return group * QUEUE_SLOTS + queue;
  endfunction

  // Tagged burst words
  function automatic logic [63:0] burst_word(int serial, int group, int channel, int flow, int index, int length);
    logic [35:0] tag;
    logic [9:0] check;
    logic [17:0] low;
    tag = {16'(serial), 2'(group), 4'(channel), 2'(flow), 12'(index)};
    check = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {4'b0, tag[35:30]} ^ 10'h2a5;
    low = (index == 0) ? {2'(flow), 16'(length)} : (tag[17:0] ^ tag[35:18] ^ 18'h2_d3c1);
    return {tag, check, low};
  endfunction

  function automatic string describe_word(logic [63:0] word);
    return $sformatf("%h (group %0d channel %0d flow %0d burst %0d word %0d)", word, word[47:46], word[45:42],
                     word[41:40], word[63:48], word[39:28]);
  endfunction

  // IPv4 header checksum over bytes 0 to 19
  function automatic logic [15:0] ipv4_checksum(logic [159:0] header);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 10; i++)
      sum += {16'h0, header[16 * i +: 8], header[16 * i + 8 +: 8]};
    while (sum[31:16] != 0)
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  // Two header beats, byte 0 in bits 7:0
  function automatic logic [255:0] packet_header(int words, logic [31:0] source, logic [31:0] destination, logic [7:0] tos,
                                                 logic [7:0] ttl, logic [31:0] session, logic [31:0] cookie,
                                                 logic [7:0] index, logic [15:0] sequence_number);
    logic [255:0] header;
    logic [15:0] total;
    logic [15:0] checksum;
    total = 16'(32 + 8 * words);
    header = '0;
    header[7:0] = 8'h45;
    header[15:8] = tos;
    header[23:16] = total[15:8];
    header[31:24] = total[7:0];
    header[55:48] = 8'h40;
    header[71:64] = ttl;
    header[79:72] = 8'd115;
    for (int i = 0; i < 4; i++) begin
      header[96 + 8 * i +: 8] = source[31 - 8 * i -: 8];
      header[128 + 8 * i +: 8] = destination[31 - 8 * i -: 8];
      header[160 + 8 * i +: 8] = session[31 - 8 * i -: 8];
      header[192 + 8 * i +: 8] = cookie[31 - 8 * i -: 8];
    end
    header[231:224] = 8'h40;
    header[239:232] = index;
    header[247:240] = sequence_number[15:8];
    header[255:248] = sequence_number[7:0];
    checksum = ipv4_checksum(header[159:0]);
    header[87:80] = checksum[15:8];
    header[95:88] = checksum[7:0];
    return header;
  endfunction

  function automatic string header_field(int position);
    if (position == 0) return "version and IHL";
    if (position == 1) return "TOS";
    if (position < 4) return "total length";
    if (position < 6) return "identification";
    if (position < 8) return "flags and fragment offset";
    if (position == 8) return "TTL";
    if (position == 9) return "protocol";
    if (position < 12) return "header checksum";
    if (position < 16) return "source address";
    if (position < 20) return "destination address";
    if (position < 24) return "session ID";
    if (position < 28) return "cookie";
    if (position == 28) return "sublayer marker";
    if (position == 29) return "flow index";
    return "sequence number";
  endfunction

  // Bench random numbers, independent of the simulator's seed
  class upw_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0] ^ state[63:32];
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // One burst as the group stores it
  class upw_burst;
    int serial;
    int group;
    int channel;
    int flow;
    int queue;
    int length;
    int segments;
    int start_segments;
    bit closed;
    longint closed_cycle;
    bit maybe;
    bit either;
    int consumed;
    logic [63:0] words[$];

    function new(int serial, int group, int channel, int flow, int queue, int length);
      this.serial = serial;
      this.group = group;
      this.channel = channel;
      this.flow = flow;
      this.queue = queue;
      this.length = length;
      segments = burst_segments(length);
      start_segments = 0;
      closed = 0;
      closed_cycle = 0;
      maybe = 0;
      either = 0;
      consumed = 0;
    endfunction

    function string name();
      return $sformatf("burst %0d of group %0d channel %0d flow %0d (queue %0d, %0d bytes)", serial, group, channel, flow,
                       queue, length);
    endfunction
  endclass

  // Ingress state of one channel
  class upw_channel;
    bit active;
    bit storing;
    int left;
    upw_burst burst;
    longint sent_key;

    function new();
      clear();
    endfunction

    function void clear();
      active = 0;
      storing = 0;
      left = 0;
      burst = null;
      sent_key = -1;
    endfunction
  endclass

  // Header fields that one packet carries together
  typedef struct {
    logic [31:0] source;
    logic [31:0] destination;
    logic [7:0] tos;
    logic [7:0] ttl;
    logic [31:0] cookie;
    longint last_beat;
  } header_set_t;

  // A burst cut by an early tlast, whose pad words are still being stored
  typedef struct {
    longint cycle;
    int channel;
    int key;
    bit certain;
  } cut_t;

  // A port beat held back behind its own channel's cut burst
  typedef struct {
    int channel;
    logic [63:0] data;
    bit last;
  } held_beat_t;

  // A burst as the demodulator sent it, for the cable-core reader
  typedef struct {
    logic [63:0] descriptor;
    int beats;
    bit ended;
  } sent_burst_t;

  // A counter value read while its flow was sending
  typedef struct {
    int index;
    longint bytes;
    int packets;
    int lowest;
  } counter_read_t;

  // Expected behaviour at the ports, kept beat by beat
  class upw_reference;

    // Verdict
    int errors;
    int error_limit;

    // Configuration
    int mtu_words;
    int hold_time;
    logic [31:0] ip_source;
    logic [31:0] ip_destination;
    logic [31:0] cookie;
    logic [7:0] tos;
    logic [7:0] ttl;
    logic [8:0] queue_map[GROUPS][CHANNELS][FLOWS];

    // Sessions
    bit session_known[FLOW_INDICES];
    logic [31:0] session_id[FLOW_INDICES];
    logic [15:0] next_sequence[FLOW_INDICES];
    int sequence_slack[FLOW_INDICES];
    bit write_pending[FLOW_INDICES];
    bit write_done[FLOW_INDICES];
    logic [31:0] pending_id[FLOW_INDICES];
    logic [15:0] pending_sequence[FLOW_INDICES];
    longint write_done_beat[FLOW_INDICES];

    // Ingress
    upw_channel channels[GROUPS][CHANNELS];
    upw_burst streams[FLOW_INDICES][$];
    upw_burst writer[FLOW_INDICES];
    int unseen[FLOW_INDICES];
    int held_segments[GROUPS];
    int admission[GROUPS];
    int map_drops[GROUPS];
    int admit_drops[GROUPS];
    int skipped_admit[GROUPS];
    int skipped_either[GROUPS];
    longint ingress_beats;
    bit egress_quiet;

    // Early tlast: recent cuts, pad words and the cycle until which padding can hold ready low
    cut_t cuts[GROUPS][$];
    longint padding_until[GROUPS];
    longint cut_bursts;
    longint pad_words;
    longint cut_drops;

    // Beats held back behind a cut, and the cycle after which no more can join them
    held_beat_t held[GROUPS][$];
    longint held_until[GROUPS];
    longint held_beats;
    bit replaying;

    // Memory pressure: segments that a burst dropped for want of them may still be waiting for
    int pressure_need[GROUPS];

    // Cable-core reader: bursts sent, and each queue's place in its stream of bursts
    sent_burst_t sent_bursts[longint];
    int reader_left[FLOW_INDICES];
    int reader_word[FLOW_INDICES];
    longint reader_key[FLOW_INDICES];
    bit reader_lost[FLOW_INDICES];
    int reader_lengths[FLOW_INDICES][$];
    int reader_beats[FLOW_INDICES][$];
    longint bursts_read;
    longint cut_bursts_read;
    longint pads_read;

    // Egress
    logic [127:0] beat_data[$];
    logic [15:0] beat_keep[$];
    longint egress_beats;
    longint packets;
    longint payload_words;
    int packet_order[$];
    int packet_sizes[$];
    int longest_packet;

    // Header sets written while packets were being built
    header_set_t old_headers[$];
    longint header_switches;

    // Scheduler
    longint now;
    longint first_word[FLOW_INDICES];
    int first_hold[FLOW_INDICES];
    bit full_taken[FLOW_INDICES];
    int previous_hold;
    longint hold_cycle;
    longint mtu_cycle;
    longint free_low_cycle[GROUPS];
    bit free_low_seen[GROUPS];
    longint packet_start;
    longint tail_ready;
    int late_limit;
    longint latest_delay;
    longint early_checked;

    // Per-flow counters
    int flow_packets[FLOW_INDICES];
    longint cumulative[FLOW_INDICES][$];
    bit counter_written[FLOW_INDICES];
    longint counter_base_bytes[FLOW_INDICES];
    int counter_base_packets[FLOW_INDICES];
    int counter_base_index[FLOW_INDICES];
    counter_read_t counter_reads[$];

    function new();
      errors = 0;
      error_limit = 20;
      ingress_beats = 0;
      egress_beats = 0;
      packets = 0;
      payload_words = 0;
      longest_packet = 0;
      egress_quiet = 0;
      header_switches = 0;
      now = 0;
      late_limit = 0;
      latest_delay = 0;
      early_checked = 0;
      packet_start = 0;
      tail_ready = -1;
      cut_bursts = 0;
      pad_words = 0;
      cut_drops = 0;
      held_beats = 0;
      replaying = 0;
      bursts_read = 0;
      cut_bursts_read = 0;
      pads_read = 0;
      for (int group = 0; group < GROUPS; group++) begin
        admission[group] = ADMIT_BOUND;
        for (int channel = 0; channel < CHANNELS; channel++)
          channels[group][channel] = new();
      end
      for (int index = 0; index < FLOW_INDICES; index++) begin
        session_known[index] = 0;
        session_id[index] = 0;
        next_sequence[index] = 0;
        sequence_slack[index] = 0;
        write_pending[index] = 0;
        write_done[index] = 0;
        pending_id[index] = 0;
        pending_sequence[index] = 0;
        write_done_beat[index] = 0;
      end
      core_reset();
      egress_quiet = 0;
    endfunction

    // Report one broken rule
    function void fail(string message);
      errors++;
      $display("[%0.3f us] FAIL %s", $realtime / 1000.0, message);
      if (errors >= error_limit) begin
        $display("[%0.3f us] stopping after %0d failed checks", $realtime / 1000.0, errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Core reset: configuration, queues, drop counters and per-flow counters
    function void core_reset();
      mtu_words = MTU_RESET;
      hold_time = HOLD_RESET;
      ip_source = 0;
      ip_destination = 0;
      cookie = 0;
      tos = IP_MISC_RESET[15:8];
      ttl = IP_MISC_RESET[7:0];
      previous_hold = HOLD_RESET;
      hold_cycle = -NEVER_CYCLE;
      mtu_cycle = -NEVER_CYCLE;
      old_headers.delete();
      for (int group = 0; group < GROUPS; group++) begin
        free_low_cycle[group] = -NEVER_CYCLE;
        free_low_seen[group] = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          channels[group][channel].clear();
          for (int flow = 0; flow < FLOWS; flow++)
            queue_map[group][channel][flow] = reset_map_entry(channel, flow);
        end
        held_segments[group] = 0;
        map_drops[group] = 0;
        admit_drops[group] = 0;
        skipped_admit[group] = 0;
        skipped_either[group] = 0;
        cuts[group].delete();
        padding_until[group] = -NEVER_CYCLE;
        held[group].delete();
        held_until[group] = -NEVER_CYCLE;
        pressure_need[group] = 0;
      end
      sent_bursts.delete();
      for (int index = 0; index < FLOW_INDICES; index++) begin
        streams[index].delete();
        writer[index] = null;
        unseen[index] = 0;
        first_word[index] = -1;
        first_hold[index] = HOLD_RESET;
        full_taken[index] = 0;
        flow_packets[index] = 0;
        cumulative[index].delete();
        cumulative[index].push_back(0);
        counter_written[index] = 0;
        reader_left[index] = 0;
        reader_word[index] = 0;
        reader_key[index] = 0;
        reader_lost[index] = 0;
        reader_lengths[index].delete();
        reader_beats[index].delete();
        if (session_known[index])
          sequence_slack[index] = SEQUENCE_SLACK;
        write_pending[index] = 0;
      end
      counter_reads.delete();
      beat_data.delete();
      beat_keep.delete();
      egress_quiet = 1;
    endfunction

    // Sessions written while their flow is idle
    function void session_program(int index, logic [31:0] id, logic [15:0] sequence_number);
      session_known[index] = 1;
      session_id[index] = id;
      next_sequence[index] = sequence_number;
      sequence_slack[index] = 0;
      write_pending[index] = 0;
    endfunction

    // Sessions written while their flow sends
    function void session_write_start(int index, logic [31:0] id, logic [15:0] sequence_number);
      if (!session_known[index]) begin
        session_program(index, id, sequence_number);
        return;
      end
      write_pending[index] = 1;
      write_done[index] = 0;
      pending_id[index] = id;
      pending_sequence[index] = sequence_number;
    endfunction

    function void session_write_end(int index);
      if (write_pending[index]) begin
        write_done[index] = 1;
        write_done_beat[index] = egress_beats;
      end
    endfunction

    // Beats that can still be ahead of a packet built after an APB access
    function int beats_in_flight();
      return COMMITTED_BEATS + 2 * (2 + (mtu_words + 1) / 2) + 16;
    endfunction

    // Unreserved free segments of a group, exact while nothing leaves it
    function int free_segments(int group, bit exact);
      int used;
      int reserved;
      used = 0;
      reserved = 0;
      for (int queue = 0; queue < QUEUE_SLOTS; queue++) begin
        int key;
        key = flow_index(group, queue);
        used += (unseen[key] + SEGMENT_WORDS - 1) / SEGMENT_WORDS;
        if (writer[key] != null) begin
          int popped;
          popped = (unseen[key] + SEGMENT_WORDS - 1) / SEGMENT_WORDS - writer[key].start_segments;
          reserved += exact ? writer[key].segments - popped : writer[key].segments;
        end
      end
      return SEGMENTS - used - reserved;
    endfunction

    // Fewest segments the group's free list can hold. Each burst's unsent words are counted from a segment of their
    // own, and a packet's words until its last beat, so the group never holds fewer.
    function int fewest_free(int group);
      return SEGMENTS - held_segments[group];
    endfunction

    function int burst_held(upw_burst burst);
      return (burst.words.size() - burst.consumed + SEGMENT_WORDS - 1) / SEGMENT_WORDS;
    endfunction

    // Segments that a read in progress and unreturned chains can still hold
    function int admission_margin();
      return 2 * ((mtu_words + SEGMENT_WORDS - 1) / SEGMENT_WORDS) + 4;
    endfunction

    // Admission at a descriptor
    function upw_burst admit(int group, int channel, int flow, int queue, int length, int serial, bit either);
      upw_burst burst;
      int key;
      bit maybe;
      key = flow_index(group, queue);
      maybe = either;
      if (!either) begin
        if (admission[group] == ADMIT_EXACT) begin
          if (free_segments(group, 1) < burst_segments(length)) begin
            admit_drops[group]++;
            press(group, burst_segments(length));
            return null;
          end
        end else if (admission[group] == ADMIT_BOUND) begin
          if (free_segments(group, 0) - admission_margin() < burst_segments(length))
            maybe = 1;
        end
      end
      if (maybe && admission[group] != ADMIT_CERTAIN && free_segments(group, 0) - admission_margin() < burst_segments(length))
        press(group, burst_segments(length));
      burst = new(serial, group, channel, flow, queue, length);
      burst.start_segments = (unseen[key] + SEGMENT_WORDS - 1) / SEGMENT_WORDS;
      burst.maybe = maybe;
      burst.either = either;
      streams[key].push_back(burst);
      writer[key] = burst;
      note_free(group);
      return burst;
    endfunction

    // A burst that the memory could hold, dropped for want of segments, holds free_low until that many are free
    function void press(int group, int need);
      if (need <= SEGMENTS && need > pressure_need[group])
        pressure_need[group] = need;
    endfunction

    // Whether free_low can be set in the group now. The bound counts whole reservations and every unsent word. The
    // group is taken as low until the first look that finds it clear.
    function void note_free(int group);
      int free;
      bit low;
      free = free_segments(group, 0) - admission_margin();
      if (pressure_need[group] > 0 && free >= pressure_need[group])
        pressure_need[group] = 0;
      low = free < FREE_LOW_SEGMENTS || pressure_need[group] > 0;
      if (low || free_low_seen[group])
        free_low_cycle[group] = now;
      free_low_seen[group] = low;
    endfunction

    // HOLD_TIME write: a queue that fills during it can take either value
    function void hold_write(int value);
      previous_hold = hold_time;
      hold_time = value;
      hold_cycle = NEVER_CYCLE;
    endfunction

    function void hold_written();
      hold_cycle = now;
    endfunction

    function void mtu_write();
      mtu_cycle = NEVER_CYCLE;
    endfunction

    function void mtu_written(int value);
      mtu_words = value;
      mtu_cycle = now;
    endfunction

    // Header register write: packets built until the write has passed the egress backlog can carry either set
    function void header_write(int index, logic [31:0] data);
      header_set_t previous;
      previous.source = ip_source;
      previous.destination = ip_destination;
      previous.tos = tos;
      previous.ttl = ttl;
      previous.cookie = cookie;
      previous.last_beat = NEVER_CYCLE;
      old_headers.push_back(previous);
      case (index)
        2: ip_source = data;
        3: ip_destination = data;
        4: begin
          tos = data[15:8];
          ttl = data[7:0];
        end
        default: cookie = data;
      endcase
    endfunction

    function void header_written();
      foreach (old_headers[position])
        if (old_headers[position].last_beat == NEVER_CYCLE)
          old_headers[position].last_beat = egress_beats + beats_in_flight();
      header_switches++;
    endfunction

    // One beat accepted on demodN
    function void ingress_beat(int group, int channel, logic [63:0] data, bit last);
      ingress_beats++;
      egress_quiet = 0;
      settle();

      // Hold back a beat of a channel that still pads its cut burst, until the pad words are stored
      if (holds_back(group, channel)) begin
        held[group].push_back('{channel: channel, data: data, last: last});
        foreach (cuts[group][position])
          if (cuts[group][position].cycle + CUT_FOLLOWERS > held_until[group])
            held_until[group] = cuts[group][position].cycle + CUT_FOLLOWERS;
        padding_until[group] += 2;
        held_beats++;
        return;
      end
      store_beat(group, channel, data, last);
    endfunction

    // Whether a port beat meets its own channel's cut burst still being padded. Only the beats accepted before ready
    // falls can, and a beat behind a held one is held too, to keep the channel in order.
    function bit holds_back(int group, int channel);
      foreach (held[group][position])
        if (held[group][position].channel == channel)
          return 1;
      foreach (cuts[group][position])
        if (cuts[group][position].channel == channel && cuts[group][position].cycle < now &&
            cuts[group][position].cycle + CUT_FOLLOWERS >= now)
          return 1;
      return 0;
    endfunction

    // Held beats enter once no other port beat can come before them. Beats of other channels accepted after the cut
    // beat go ahead, and ready stays low from then until the pad words and the held beats are in.
    function void settle();
      if (replaying)
        return;
      for (int group = 0; group < GROUPS; group++)
        if (held[group].size() > 0 && now > held_until[group]) begin
          replaying = 1;
          while (held[group].size() > 0) begin
            held_beat_t beat;
            beat = held[group].pop_front();
            store_beat(group, beat.channel, beat.data, beat.last);
          end
          replaying = 0;
        end
    endfunction

    // One beat as it enters the group, in port order except for held beats
    function void store_beat(int group, int channel, logic [63:0] data, bit last);
      upw_channel state;
      state = channels[group][channel];

      // Descriptor: map entry, busy queue, then free segments
      if (!state.active) begin
        int length;
        int flow;
        int queue;
        int key;
        int padding;
        logic [8:0] entry;
        length = int'(data[15:0]);
        flow = int'(data[17:16]);
        entry = queue_map[group][channel][flow];
        queue = int'(entry[5:0]);
        key = flow_index(group, queue);
        state.active = 1;
        state.storing = 0;
        state.burst = null;
        state.sent_key = sent_key(group, channel, data);
        sent_bursts[state.sent_key] = '{descriptor: data, beats: 0, ended: 0};
        padding = replaying ? 0 : meets_padding(group, channel, key, entry[8] && queue < QUEUES);
        if (!entry[8] || queue >= QUEUES)
          map_drops[group]++;
        else if (padding == 1) begin
          map_drops[group]++;
          cut_drops++;
        end else if (padding == 2)
          state.burst = admit(group, channel, flow, queue, length, int'(data[63:48]), 1);
        else if (writer[key] != null && writer[key].channel != channel) begin
          if (writer[key].maybe)
            state.burst = admit(group, channel, flow, queue, length, int'(data[63:48]), 1);
          else
            map_drops[group]++;
        end else
          state.burst = admit(group, channel, flow, queue, length, int'(data[63:48]), 0);
        if (state.burst != null) begin
          state.storing = 1;
          state.left = burst_words(length);
        end
      end

      if (sent_bursts.exists(state.sent_key)) begin
        sent_bursts[state.sent_key].beats++;
        sent_bursts[state.sent_key].ended = last;
      end

      // Stored words, up to the word count, or to tlast and then pad words up to the word count
      if (state.storing) begin
        int key;
        key = flow_index(group, state.burst.queue);
        if ((state.burst.words.size() - state.burst.consumed) % SEGMENT_WORDS == 0)
          held_segments[group]++;
        state.burst.words.push_back(data);

        // Deadline: set by the first word into an empty queue
        if (unseen[key] == 0) begin
          first_word[key] = now;
          full_taken[key] = 0;
          first_hold[key] = now < hold_cycle + WRITE_CYCLES && previous_hold < hold_time ? previous_hold : hold_time;
        end
        unseen[key]++;
        state.left--;
        if (state.left == 0 || last) begin
          int pads;
          pads = last ? pad(group, channel, key, state) : 0;
          note_free(group);
          state.burst.closed = 1;
          state.burst.closed_cycle = now + pads + (pads > 0 ? CUT_FOLLOWERS : 0);
          if (writer[key] == state.burst)
            writer[key] = null;
          state.storing = 0;
        end
      end

      if (last)
        state.active = 0;
    endfunction

    // Early tlast: the group fills the burst up to its word count with zero words
    function int pad(int group, int channel, int key, upw_channel state);
      cut_t cut;
      int pads;
      longint start;
      pads = state.left;
      if (pads == 0)
        return 0;
      for (int word = 0; word < pads; word++) begin
        if ((state.burst.words.size() - state.burst.consumed) % SEGMENT_WORDS == 0)
          held_segments[group]++;
        state.burst.words.push_back(64'h0);
        unseen[key]++;
      end
      state.left = 0;

      // A held beat enters with the port closed, so no port beat follows its cut.
      if (!replaying) begin
        cut.cycle = now;
        cut.channel = channel;
        cut.key = key;
        cut.certain = !state.burst.maybe;
        cuts[group].push_back(cut);
      end

      // Pad words of the group's cut bursts take one slot each, and back-pressure can halve their rate
      start = padding_until[group] > now ? padding_until[group] : now;
      padding_until[group] = start + 2 * pads + 8;
      cut_bursts++;
      pad_words += pads;
      return pads;
    endfunction

    // Whether a descriptor of another channel meets a burst still being padded in its queue: 0 no, 1 surely, 2 only if
    // that burst was stored
    function int meets_padding(int group, int channel, int key, bit mapped);
      int found;
      found = 0;
      while (cuts[group].size() > 0 && cuts[group][0].cycle + CUT_FOLLOWERS < now)
        void'(cuts[group].pop_front());
      foreach (cuts[group][position])
        if (cuts[group][position].cycle < now && cuts[group][position].channel != channel && mapped &&
            cuts[group][position].key == key)
          found = cuts[group][position].certain || found == 1 ? 1 : 2;
      return found;
    endfunction

    function longint sent_key(int group, int channel, logic [63:0] descriptor);
      return (longint'(group) << 24) | (longint'(channel) << 16) | longint'(descriptor[63:48]);
    endfunction

    function string sent_name(logic [63:0] descriptor);
      return $sformatf("burst %0d of group %0d channel %0d flow %0d (%0d bytes)", descriptor[63:48], descriptor[47:46],
                       descriptor[45:42], descriptor[17:16], descriptor[15:0]);
    endfunction

    // Cable-core reader: a queue's payload is a descriptor, then exactly its word count less one words, then the next
    // descriptor. Every burst it finds must be one that the demodulator sent, with zero words where tlast cut it.
    function void read_word(int index, logic [63:0] data);
      sent_burst_t burst;
      logic [63:0] expected;
      if (reader_lost[index])
        return;

      // Descriptor of a burst that was sent to this group
      if (reader_left[index] == 0) begin
        longint key;
        key = sent_key(int'(data[47:46]), int'(data[45:42]), data);
        if (int'(data[47:46]) != index / QUEUE_SLOTS || !sent_bursts.exists(key) || sent_bursts[key].descriptor != data) begin
          fail($sformatf("cable-core reader of flow index %0d cannot parse its queue: %s stands where a descriptor of a burst sent to group %0d belongs",
                         index, describe_word(data), index / QUEUE_SLOTS));
          reader_lost[index] = 1;
          return;
        end
        reader_key[index] = key;
        reader_word[index] = 1;
        reader_left[index] = burst_words(int'(data[15:0])) - 1;
        if (reader_left[index] == 0)
          read_burst_done(index);
        return;
      end

      // Payload word as sent, or a zero pad word after the burst's last beat
      burst = sent_bursts[reader_key[index]];
      if (reader_word[index] < burst.beats)
        expected = burst_word(int'(burst.descriptor[63:48]), int'(burst.descriptor[47:46]), int'(burst.descriptor[45:42]),
                              int'(burst.descriptor[17:16]), reader_word[index], int'(burst.descriptor[15:0]));
      else if (burst.ended)
        expected = 64'h0;
      else begin
        fail($sformatf("cable-core reader of flow index %0d reads word %0d of %s, which the demodulator has not sent yet",
                       index, reader_word[index], sent_name(burst.descriptor)));
        reader_lost[index] = 1;
        return;
      end
      if (data != expected) begin
        fail($sformatf("cable-core reader of flow index %0d finds word %0d of %s (%0d beats sent) to be %s, not %s",
                       index, reader_word[index], sent_name(burst.descriptor), burst.beats, describe_word(data),
                       reader_word[index] < burst.beats ? describe_word(expected) : "a zero pad word"));
        reader_lost[index] = 1;
        return;
      end
      if (reader_word[index] >= burst.beats)
        pads_read++;
      reader_word[index]++;
      reader_left[index]--;
      if (reader_left[index] == 0)
        read_burst_done(index);
    endfunction

    function void read_burst_done(int index);
      sent_burst_t burst;
      burst = sent_bursts[reader_key[index]];
      bursts_read++;
      if (burst.beats < burst_words(int'(burst.descriptor[15:0])))
        cut_bursts_read++;
      reader_lengths[index].push_back(int'(burst.descriptor[15:0]));
      reader_beats[index].push_back(burst.beats);
      sent_bursts.delete(reader_key[index]);
    endfunction

    // One beat accepted on the MAC stream
    function void egress_beat(logic [127:0] data, logic [15:0] keep, bit last);
      egress_beats++;
      if (beat_data.size() == 0)
        packet_start = now;
      beat_data.push_back(data);
      beat_keep.push_back(keep);
      if (last) begin
        check_packet();
        beat_data.delete();
        beat_keep.delete();
      end else if (beat_data.size() > 2 + (MTU_LARGEST + 1) / 2) begin
        // Packet length: never more than MTU_WORDS words
        fail($sformatf("packet runs past %0d beats without mac_tlast", beat_data.size()));
        beat_data.delete();
        beat_keep.delete();
      end
    endfunction

    // Start a new record of packet flows and sizes
    function void forget_packets();
      packet_order.delete();
      packet_sizes.delete();
    endfunction

    // A packet cut short by a core reset is discarded by the MAC
    function void egress_cut();
      beat_data.delete();
      beat_keep.delete();
    endfunction

    function logic [7:0] header_byte(int position);
      return position < 16 ? beat_data[0][8 * position +: 8] : beat_data[1][8 * (position - 16) +: 8];
    endfunction

    // Header, session, sequence, length and payload of one packet
    function void check_packet();
      int beats;
      int words;
      int index;
      int group;
      int queue;
      logic [15:0] total;
      logic [31:0] id;
      logic [15:0] sequence_number;
      logic [255:0] received;
      logic [255:0] expected;
      longint start_beat;

      settle();
      beats = beat_data.size();
      start_beat = egress_beats - beats;
      packets++;

      // Packet shape: two header beats and at least one payload beat
      if (beats < 3) begin
        fail($sformatf("packet of %0d beats, shorter than two header beats and one payload beat", beats));
        return;
      end
      received = {beat_data[1], beat_data[0]};
      total = {header_byte(2), header_byte(3)};
      words = (int'(total) - 32) / 8;

      // Total length: 32 + 8 W with W from 1 to MTU_WORDS
      if (total < 40 || total[2:0] != 0) begin
        fail($sformatf("IPv4 total length %0d is not 32 + 8 W", total));
        return;
      end
      if (words > mtu_words)
        fail($sformatf("packet of %0d words, over MTU_WORDS %0d", words, mtu_words));
      if (words > longest_packet)
        longest_packet = words;

      // Beat count: two header beats and ceil(W / 2) payload beats
      if (beats != 2 + (words + 1) / 2) begin
        fail($sformatf("packet of %0d words has %0d beats, not %0d", words, beats, 2 + (words + 1) / 2));
        return;
      end

      // Keep: all ones, 16'h00ff on a last beat with one word
      for (int beat = 0; beat < beats; beat++) begin
        logic [15:0] wanted;
        wanted = (beat == beats - 1 && words % 2 == 1) ? 16'h00ff : 16'hffff;
        if (beat_keep[beat] != wanted) begin
          fail($sformatf("mac_tkeep %h on beat %0d of a %0d-word packet, not %h", beat_keep[beat], beat, words, wanted));
          break;
        end
      end

      // Header fields against the configuration
      index = int'(header_byte(29));
      group = index / QUEUE_SLOTS;
      queue = index % QUEUE_SLOTS;
      id = {header_byte(20), header_byte(21), header_byte(22), header_byte(23)};
      sequence_number = {header_byte(30), header_byte(31)};
      expected = packet_header(words, ip_source, ip_destination, tos, ttl, id, cookie, 8'(index), sequence_number);
      while (old_headers.size() > 0 && old_headers[0].last_beat < start_beat)
        void'(old_headers.pop_front());
      if (received != expected)
        foreach (old_headers[position]) begin
          logic [255:0] previous;
          previous = packet_header(words, old_headers[position].source, old_headers[position].destination,
                                   old_headers[position].tos, old_headers[position].ttl, id, old_headers[position].cookie,
                                   8'(index), sequence_number);
          if (received == previous)
            expected = previous;
        end
      for (int position = 0; position < 32; position++) begin
        if (received[8 * position +: 8] != expected[8 * position +: 8]) begin
          fail($sformatf("header byte %0d (%s) of flow index %0d is %h, not %h", position, header_field(position), index,
                         received[8 * position +: 8], expected[8 * position +: 8]));
          break;
        end
      end

      // Header checksum: the ten header words sum to 16'hffff
      if (ipv4_checksum(received[159:0]) != 0)
        fail($sformatf("IPv4 header checksum of flow index %0d does not verify", index));

      // Flow index: group x 64 + queue, with a queue below QUEUES_PER_GROUP
      if (queue >= QUEUES) begin
        fail($sformatf("flow index %0d names queue %0d of group %0d, beyond QUEUES_PER_GROUP", index, queue, group));
        return;
      end

      check_session(index, id, sequence_number, start_beat);
      note_free(group);
      check_deadline(index, words);
      check_payload(index, words);
      check_latest(index);

      // Counters: one packet and its total length
      flow_packets[index]++;
      cumulative[index].push_back(cumulative[index][cumulative[index].size() - 1] + longint'(total));
      packet_order.push_back(index);
      packet_sizes.push_back(words);
    endfunction

    // Session ID and sequence number of one packet
    function void check_session(int index, logic [31:0] id, logic [15:0] sequence_number, longint start_beat);

      // Session: programmed for the packet's flow index
      if (!session_known[index]) begin
        fail($sformatf("packet of flow index %0d, whose session was never programmed", index));
        return;
      end

      // Session write: the first packet with the new ID carries the written sequence
      if (write_pending[index] && id == pending_id[index]) begin
        if (sequence_number != pending_sequence[index])
          fail($sformatf("first packet of flow index %0d after its session write has sequence %0d, not the written %0d",
                         index, sequence_number, pending_sequence[index]));
        session_id[index] = id;
        next_sequence[index] = sequence_number + 16'd1;
        write_pending[index] = 0;
        sequence_slack[index] = 0;
        return;
      end

      // Session ID: the programmed one of this flow index
      if (id != session_id[index]) begin
        fail($sformatf("packet of flow index %0d carries session ID %h, not %h", index, id, session_id[index]));
        return;
      end

      // Session write: later packets carry the new ID
      if (write_pending[index] && write_done[index] && start_beat > write_done_beat[index] + beats_in_flight())
        fail($sformatf("packet of flow index %0d still carries session ID %h %0d beats after the write of %h ended", index,
                       id, start_beat - write_done_beat[index], pending_id[index]));

      // Sequence: consecutive per flow, with a gap only for packets lost in a core reset
      if (sequence_slack[index] > 0) begin
        logic [15:0] gap;
        gap = sequence_number - next_sequence[index];
        if (int'(gap) >= sequence_slack[index])
          fail($sformatf("first packet of flow index %0d after a core reset has sequence %0d, %0d past the last one",
                         index, sequence_number, gap));
        sequence_slack[index] = 0;
      end else if (sequence_number != next_sequence[index])
        fail($sformatf("packet of flow index %0d has sequence %0d, not %0d", index, sequence_number, next_sequence[index]));
      next_sequence[index] = sequence_number + 16'd1;
    endfunction

    // A packet shorter than the largest whole-segment take leaves no earlier than its queue's deadline, unless
    // free_low could have been set since the queue's first word.
    function void check_deadline(int index, int words);
      longint earliest;
      if (first_word[index] < 0)
        return;

      // A queue that sent a full take can be offered again by a sweep that saw its count before the take, so its
      // tail may leave early.
      if (words >= SEGMENT_WORDS * (mtu_words / SEGMENT_WORDS) || full_taken[index]) begin
        full_taken[index] = 1;
        return;
      end

      // Allow a sweep that sampled free_low before the queue's first word
      if (free_low_cycle[index / QUEUE_SLOTS] + 2 * QUEUES + 4 >= first_word[index] ||
          mtu_cycle + WRITE_CYCLES > first_word[index])
        return;
      early_checked++;
      earliest = first_word[index] + TICK_CYCLES * (longint'(first_hold[index]) - 1);
      if (packet_start < earliest)
        fail($sformatf("packet of %0d words of flow index %0d left %0d cycles after its queue's first word, before its deadline of %0d ticks",
                       words, index, packet_start - first_word[index], first_hold[index]));
    endfunction

    // A packet that empties its queue leaves within late_limit cycles of the later of its deadline and its last word
    function void check_latest(int index);
      longint due;
      if (late_limit == 0 || tail_ready < 0 || first_word[index] < 0)
        return;
      due = first_word[index] + TICK_CYCLES * longint'(first_hold[index]);
      if (tail_ready > due)
        due = tail_ready;
      if (packet_start - due > latest_delay)
        latest_delay = packet_start - due;
      if (packet_start > due + late_limit)
        fail($sformatf("packet of flow index %0d left %0d cycles after its queue fell due, more than %0d", index,
                       packet_start - due, late_limit));
    endfunction

    // Payload words: the next stored words of the packet's queue
    function void check_payload(int index, int words);
      upw_burst last_burst;
      bit matched;
      matched = 1;
      last_burst = null;
      tail_ready = -1;
      for (int word = 0; word < words; word++) begin
        logic [63:0] data;
        data = word % 2 == 0 ? beat_data[2 + word / 2][63:0] : beat_data[2 + word / 2][127:64];
        read_word(index, data);
        last_burst = match_word(index, data, word, !matched);
        if (last_burst == null)
          matched = 0;
        payload_words++;
      end
      if (!matched)
        return;
      if (last_burst.closed && last_burst.consumed == last_burst.words.size() && unseen[index] == 0)
        tail_ready = last_burst.closed_cycle;

      // Dequeue: a packet that is not whole segments takes the tail of a finished burst
      if (words % SEGMENT_WORDS != 0 && !(last_burst.closed && last_burst.consumed == last_burst.words.size()))
        fail($sformatf("packet of flow index %0d has %0d words, not whole segments, yet ends inside %s", index, words,
                       last_burst.name()));
    endfunction

    // Match one payload word, passing over bursts that may have been dropped whole
    function upw_burst match_word(int index, logic [63:0] data, int position, bit quiet);
      int passed;
      passed = 0;
      forever begin
        upw_burst burst;
        if (streams[index].size() == 0) begin
          if (!quiet)
            fail($sformatf("word %0d of a packet of flow index %0d is %s, but the queue holds no stored word", position,
                           index, describe_word(data)));
          return null;
        end
        burst = streams[index][0];
        if (burst.closed && burst.consumed == burst.words.size()) begin
          void'(streams[index].pop_front());
          continue;
        end
        if (burst.consumed == burst.words.size()) begin
          if (!quiet)
            fail($sformatf("word %0d of a packet of flow index %0d is %s, beyond the words stored so far", position,
                           index, describe_word(data)));
          return null;
        end
        if (burst.words[burst.consumed] == data) begin
          consume(burst);
          unseen[index]--;
          if (burst.closed && burst.consumed == burst.words.size())
            void'(streams[index].pop_front());
          return burst;
        end
        if (burst.consumed == 0 && burst.maybe) begin
          pass_over(burst);
          void'(streams[index].pop_front());
          passed++;
          continue;
        end
        // A wrong word still takes the place of the expected one, so later packets line up again
        if (!quiet)
          fail($sformatf("word %0d of a packet of flow index %0d is %s, not %s%s", position, index, describe_word(data),
                         describe_word(burst.words[burst.consumed]),
                         passed > 0 ? $sformatf(" (after passing over %0d dropped bursts)", passed) : ""));
        consume(burst);
        unseen[index]--;
        if (burst.closed && burst.consumed == burst.words.size())
          void'(streams[index].pop_front());
        return null;
      end
    endfunction

    function void consume(upw_burst burst);
      burst.consumed++;
      if ((burst.words.size() - burst.consumed) % SEGMENT_WORDS == 0)
        held_segments[burst.group]--;
    endfunction

    // A burst that never left was dropped at its descriptor
    function void pass_over(upw_burst burst);
      int key;
      key = flow_index(burst.group, burst.queue);
      held_segments[burst.group] -= burst_held(burst);
      if (burst.either)
        skipped_either[burst.group]++;
      else
        skipped_admit[burst.group]++;
      unseen[key] -= burst.words.size();
      if (writer[key] == burst)
        writer[key] = null;
    endfunction

    // Whether every stored word that must leave has left
    function bit drained();
      settle();
      if (beat_data.size() != 0)
        return 0;
      for (int index = 0; index < FLOW_INDICES; index++)
        foreach (streams[index][position])
          if (!(streams[index][position].maybe && streams[index][position].consumed == 0 && streams[index][position].closed))
            return 0;
      return 1;
    endfunction

    function int words_waiting();
      int total;
      settle();
      total = 0;
      for (int index = 0; index < FLOW_INDICES; index++)
        total += unseen[index];
      return total;
    endfunction

    // Admitted words: every one of them left
    function void finish_streams();
      settle();
      for (int index = 0; index < FLOW_INDICES; index++) begin
        while (streams[index].size() > 0) begin
          upw_burst burst;
          burst = streams[index].pop_front();
          if (burst.maybe && burst.consumed == 0 && burst.closed)
            pass_over(burst);
          else if (burst.consumed < burst.words.size() || !burst.closed) begin
            fail($sformatf("%s: %0d of its %0d stored words never left, next %s", burst.name(),
                           burst.words.size() - burst.consumed, burst.words.size(),
                           burst.consumed < burst.words.size() ? describe_word(burst.words[burst.consumed]) : "none"));
            unseen[index] -= burst.words.size() - burst.consumed;
            held_segments[burst.group] -= burst_held(burst);
          end
        end
      end
      if (beat_data.size() != 0)
        fail($sformatf("a packet of %0d beats never ended with mac_tlast", beat_data.size()));

      // Cable-core reader: every queue ends at the end of a burst
      for (int index = 0; index < FLOW_INDICES; index++)
        if (!reader_lost[index] && reader_left[index] > 0)
          fail($sformatf("cable-core reader of flow index %0d stopped %0d words short of the end of %s", index,
                         reader_left[index], sent_name(sent_bursts[reader_key[index]].descriptor)));
    endfunction

    // Drop counters against the bursts that went missing
    function void check_drops(int group, logic [31:0] admit_value, logic [31:0] map_value);
      logic [15:0] admit_extra;
      logic [15:0] map_extra;
      admit_extra = admit_value[15:0] - 16'(admit_drops[group] + skipped_admit[group]);
      map_extra = map_value[15:0] - 16'(map_drops[group]);
      if (admit_value[31:16] != 0 || map_value[31:16] != 0)
        fail($sformatf("group %0d drop counters read %h and %h, with bits above 15 set", group, admit_value, map_value));
      if (int'(admit_extra) + int'(map_extra) != skipped_either[group] || int'(admit_extra) > skipped_either[group])
        fail($sformatf("group %0d DROP_ADMIT is %0d and DROP_MAP %0d, but %0d admission drops and %0d map drops took place (%0d either)",
                       group, admit_value[15:0], map_value[15:0], admit_drops[group] + skipped_admit[group],
                       map_drops[group], skipped_either[group]));
    endfunction

    // Counter write: later packets add to the written value
    function void counter_write(int index, longint bytes, int packet_count, int first);
      counter_written[index] = 1;
      counter_base_bytes[index] = bytes;
      counter_base_packets[index] = packet_count;
      counter_base_index[index] = first;
    endfunction

    function void counter_read_during(int index, logic [31:0] low, logic [31:0] high, int lowest);
      counter_read_t entry;
      entry.index = index;
      entry.bytes = {high[7:0], low};
      entry.packets = int'(high[31:8]);
      entry.lowest = lowest;
      counter_reads.push_back(entry);
    endfunction

    // Counter value after every packet has left
    function void check_counter(int index, logic [31:0] low, logic [31:0] high);
      longint bytes;
      int packet_count;
      int total;
      bytes = {24'h0, high[7:0], low};
      packet_count = int'(high[31:8]);
      total = flow_packets[index];
      if (!counter_written[index]) begin
        if (packet_count != (total & 24'hffffff) || bytes != (cumulative[index][total] & 40'hff_ffff_ffff))
          fail($sformatf("counter of flow index %0d holds %0d packets and %0d bytes, not %0d and %0d", index,
                         packet_count, bytes, total, cumulative[index][total]));
        return;
      end

      // Counter write: never undone, so the value is the written one plus the last packets
      begin
        int added;
        added = (packet_count - counter_base_packets[index]) & 24'hffffff;
        if (added > total - counter_base_index[index])
          fail($sformatf("counter of flow index %0d gained %0d packets after its write, but only %0d left since",
                         index, added, total - counter_base_index[index]));
        else if (((bytes - counter_base_bytes[index]) & 40'hff_ffff_ffff) != cumulative[index][total] - cumulative[index][total - added])
          fail($sformatf("counter of flow index %0d gained %0d bytes with %0d packets after its write, not %0d", index,
                         (bytes - counter_base_bytes[index]) & 40'hff_ffff_ffff, added,
                         cumulative[index][total] - cumulative[index][total - added]));
      end
    endfunction

    // Counters read while their flow was sending
    function void check_counter_reads();
      foreach (counter_reads[position]) begin
        counter_read_t entry;
        int total;
        entry = counter_reads[position];
        total = flow_packets[entry.index];
        if (entry.packets < entry.lowest || entry.packets > total)
          fail($sformatf("counter of flow index %0d read %0d packets during traffic, outside %0d to %0d", entry.index,
                         entry.packets, entry.lowest, total));
        else if (entry.bytes != cumulative[entry.index][entry.packets])
          fail($sformatf("counter of flow index %0d read %0d packets and %0d bytes during traffic, a mix (%0d bytes expected)",
                         entry.index, entry.packets, entry.bytes, cumulative[entry.index][entry.packets]));
      end
      counter_reads.delete();
    endfunction

  endclass

endpackage
