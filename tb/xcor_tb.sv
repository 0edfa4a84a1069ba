// Self-checking top-level testbench of the correlator, driven from the port level only
`timescale 1ns/1ps

module xcor_tb;

  localparam int LAGS = 24;
  localparam int CENTRE = LAGS / 2;
  localparam int SLOTS = (512 / LAGS < 16) ? 512 / LAGS : 16;
  localparam int PACKET_WORDS = 3 + 2 * LAGS;
  localparam int FRESH_PAIRS = 2 * 256 + LAGS + 4;
  localparam int STALL_PAIRS = SLOTS * 256 + LAGS + 16;
  localparam int CASE_WORDS = PACKET_WORDS + 1;
  localparam int MAX_PAIRS = 16384;
  localparam int MAX_SUBINTS = 64;
  localparam int QUEUE_SIZE = 64;
  localparam real RING_PERIOD = 80.0;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE = {16'h5843, 8'(LAGS), 8'h01};
  localparam logic [31:0] WINDOW_RESET = {18'd0, 6'(LAGS - 2), 2'd0, 6'd1};
  localparam logic [31:0] WINDOW_EDGE = {18'd0, 6'(LAGS - 2), 2'd0, 6'(LAGS - 2)};

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_GAIN_A0 = 8'h01;
  localparam logic [7:0] REG_GAIN_A1 = 8'h02;
  localparam logic [7:0] REG_WINDOW = 8'h03;
  localparam logic [7:0] REG_INTLEN = 8'h04;
  localparam logic [7:0] REG_COMMIT = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_COUNTS = 8'h09;
  localparam logic [7:0] REG_CORRECTION = 8'h0A;
  localparam logic [7:0] REG_DELAY = 8'h0B;
  localparam logic [7:0] REG_PEAK = 8'h0C;
  localparam logic [7:0] REG_SEQUENCE = 8'h0D;

  // ring operations
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_READ_REPLY = 2'd2;
  localparam logic [1:0] OP_WRITE_REPLY = 2'd3;

  // readout sink modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_RELEASE = 3;
  localparam int READY_EDGE = 4;
  localparam int READY_TAIL = 5;

  // packet checking modes
  localparam int PACKETS_SHAPE = 0;
  localparam int PACKETS_CASE = 1;
  localparam int PACKETS_COMPUTED = 2;

  // Tail sweep. Every packet is held with a few words left and released a few pairs later than the one
  // before, so that in some packet the last words meet the tracker's bank reads.
  localparam int TAIL_HELD = PACKET_WORDS - 7;
  localparam int TAIL_FIRST = 20;
  localparam int TAIL_STEP = 5;
  localparam int TAIL_PACKETS = 34;

  // stall sweep states
  localparam int EDGE_FILL = 0;
  localparam int EDGE_BODY = 1;
  localparam int EDGE_HOLD = 2;
  localparam int EDGE_FREE = 3;
  localparam int EDGE_DONE = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] sta_a_data = 8'd0;
  logic sta_a_valid = 1'b0;
  logic [7:0] sta_b_data = 8'd0;
  logic sta_b_valid = 1'b0;
  wire [7:0] pair_a_data;
  wire [7:0] pair_b_data;
  wire pair_valid;
  wire [31:0] ro_tdata;
  wire ro_tvalid;
  wire ro_tlast;
  // Ready is high from time 0, so that a readout that powers up with a full FIFO still holds it when the
  // first reset arrives.
  logic ro_tready = 1'b1;
  logic [31:0] dm_data = 32'd0;
  logic dm_valid = 1'b0;
  wire dm_ready;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  xcor dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sta_a_data     (sta_a_data),
    .sta_a_valid    (sta_a_valid),
    .sta_b_data     (sta_b_data),
    .sta_b_valid    (sta_b_valid),
    .pair_a_data    (pair_a_data),
    .pair_b_data    (pair_b_data),
    .pair_valid     (pair_valid),
    .ro_tdata       (ro_tdata),
    .ro_tvalid      (ro_tvalid),
    .ro_tlast       (ro_tlast),
    .ro_tready      (ro_tready),
    .dm_data        (dm_data),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "";
  int seed = 1;
  real clk_period = 13.333;
  real ring_phase = 0.0;
  real ring_jitter = 0.0;
  int edge_from = -6;
  int core_trials = 36;
  int ring_trials = 48;
  bit setup_done = 1'b0;
  bit finished = 1'b0;
  int error_count = 0;

  // random streams, one per purpose so that each stays repeatable
  localparam int RNG_STATION = 0;
  localparam int RNG_READY = 1;
  localparam int RNG_RING = 2;
  localparam int RNG_CLOCK = 3;
  localparam int RNG_MISC = 4;
  int unsigned rng_state [5] = '{1, 2, 3, 4, 5};

  function automatic int unsigned xorshift(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // The states live in one array and are never passed as inout arguments. Verilator 5.046 with
  // --output-split-cfuncs turned a scalar state passed that way into a local of each process, so the
  // stream restarted from 0 on every call.
  function automatic int unsigned draw(input int stream);
    rng_state[stream] = xorshift(rng_state[stream]);
    return rng_state[stream];
  endfunction

  function automatic int unsigned draw_below(input int stream, input int unsigned limit);
    return draw(stream) % limit;
  endfunction

  function automatic int unsigned seed_stream(input int unsigned salt);
    int unsigned state;
    state = (32'(seed) * 32'h9E37_79B9) ^ (salt * 32'h85EB_CA6B) ^ 32'h2545_F491;
    if (state == 0)
      state = 32'h1234_5678;
    repeat (4)
      state = xorshift(state);
    return state;
  endfunction

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // case data
  string case_name = "";
  logic [31:0] case_meta [16];
  logic [15:0] case_pairs [MAX_PAIRS];
  logic [16:0] case_expect [MAX_PAIRS];
  logic [31:0] case_records [64];
  logic [31:0] case_commits [96];
  logic [31:0] case_starts [MAX_SUBINTS];
  logic [31:0] case_packets [MAX_SUBINTS * CASE_WORDS];
  logic [31:0] case_status [8];
  int case_np = 0;
  int case_nstart = 0;
  int case_nfin = 0;
  int case_nr = 0;
  int case_nc = 0;

  // clocks
  initial begin
    wait (setup_done);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // ring_clk runs at 80 ns on average, with a seeded jitter on every half period
  initial begin
    real half;
    wait (setup_done);
    #(ring_phase);
    forever begin
      half = RING_PERIOD / 2.0 + ring_jitter * ((real'(draw_below(RNG_CLOCK, 2001)) - 1000.0) / 1000.0);
      #(half);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // core side: pair queue, readout sink, station and ready drivers
  // ---------------------------------------------------------------------------

  longint core_cycle = 0;
  bit core_started = 1'b0;
  int core_rise_edges = 0;
  bit core_quiet = 1'b1;
  bit core_quiet_reported = 1'b0;
  int pairs_since_reset = 0;
  bit early_word_reported = 1'b0;

  // pairs expected on the east pins, in order
  int queue_pair [QUEUE_SIZE];
  longint queue_cycle [QUEUE_SIZE];
  int queue_head = 0;
  int queue_tail = 0;
  bit pair_check_on = 1'b0;
  int max_latency = 0;
  longint pairs_out = 0;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  longint pair_cycle [MAX_PAIRS];

  // delay-model words taken
  int dm_words_taken = 0;
  longint dm_word_cycle = 0;
  longint dm_first_word_cycle = 0;

  // station traffic
  bit pairs_on = 1'b0;
  bit gaps_on = 1'b0;
  bit alternate_on = 1'b0;
  bit junk_on = 1'b0;
  bit reset_junk_on = 1'b0;
  int next_pair = 0;
  int pair_stop = 0;
  int presented_now = -1;
  int gap_left = 0;
  int errors_pending = 0;
  int errors_injected = 0;

  // readout stream
  int ready_mode = READY_HIGH;
  int release_pair = 0;
  bit ready_level = 1'b1;
  int ready_run = 0;
  bit stream_hold = 1'b0;
  logic [31:0] hold_data = 32'd0;
  logic hold_last = 1'b0;
  logic [31:0] packet_words [128];
  int packet_length = 0;
  bit packet_done_now = 1'b0;
  bit packet_long_reported = 1'b0;
  int packet_mode = PACKETS_SHAPE;
  bit packet_strict = 1'b0;
  int last_sequence = -1;
  bit received [MAX_SUBINTS];
  logic [3:0] received_flags [MAX_SUBINTS];
  longint word_zero_cycle = 0;
  longint packet_first_cycle [MAX_SUBINTS];
  longint packet_last_cycle [MAX_SUBINTS];
  int packets_taken = 0;
  logic [31:0] computed_packets [2][PACKET_WORDS];
  int computed_words [2];

  // lag products delivered: pairs counted at the station pins, lag sums taken from the packets
  int subint_now = 0;
  longint subint_pairs [MAX_SUBINTS];
  longint subint_first_cycle [MAX_SUBINTS];
  longint subint_last_cycle [MAX_SUBINTS];
  int delivered_lags [MAX_SUBINTS];

  // stall sweep around sub-integration boundaries
  int edge_state = EDGE_FILL;
  int edge_boundary = SLOTS;
  int edge_offset = 0;
  int edge_episode = 0;
  int edge_previous = -1;
  bit edge_target_known = 1'b1;
  int edge_last_boundary = 0;
  int edge_done_boundary [32];
  longint edge_done_cycle [32];
  int feedback_boundary = -1;
  bit feedback_dropped = 1'b0;

  function automatic void queue_push(input int pair, input longint cycle);
    queue_pair[queue_tail % QUEUE_SIZE] = pair;
    queue_cycle[queue_tail % QUEUE_SIZE] = cycle;
    queue_tail = queue_tail + 1;
  endfunction

  // Sub-integration boundaries are the case's starts, which follow N blocks of 256 pairs as committed.
  function automatic void count_subint_pair(input int pair, input longint cycle);
    while (subint_now + 1 < case_nstart && pair >= int'(case_starts[subint_now + 1]))
      subint_now = subint_now + 1;
    if (subint_pairs[subint_now] == 0)
      subint_first_cycle[subint_now] = cycle;
    subint_last_cycle[subint_now] = cycle;
    subint_pairs[subint_now] = subint_pairs[subint_now] + 1;
  endfunction

  function automatic void clear_subint_pairs();
    subint_now = 0;
    for (int s = 0; s < MAX_SUBINTS; s++) begin
      subint_pairs[s] = 0;
      subint_first_cycle[s] = -1;
      subint_last_cycle[s] = -1;
    end
  endfunction

  function automatic void flush_core_checks();
    queue_head = 0;
    queue_tail = 0;
    stream_hold = 1'b0;
    packet_length = 0;
    packet_long_reported = 1'b0;
    last_sequence = -1;
  endfunction

  function automatic void check_quiet_core();
    if ((pair_valid !== 1'b0 || ro_tvalid !== 1'b0 || dm_ready !== 1'b0) && !core_quiet_reported) begin
      fail($sformatf("core in reset but pair_valid=%b ro_tvalid=%b dm_ready=%b", pair_valid, ro_tvalid, dm_ready));
      core_quiet_reported = 1'b1;
    end
  endfunction

  function automatic void check_pairs();
    int pair;
    longint cycle;
    int latency;
    if (pair_valid === 1'b1) begin
      if (queue_head == queue_tail) begin
        if (pair_check_on)
          fail($sformatf("pair_valid with no pair due (a=%h b=%h)", pair_a_data, pair_b_data));
      end else begin
        pair = queue_pair[queue_head % QUEUE_SIZE];
        cycle = queue_cycle[queue_head % QUEUE_SIZE];
        queue_head = queue_head + 1;
        latency = int'(core_cycle - 1 - cycle);
        if (latency > max_latency)
          max_latency = latency;
        if (latency != 6)
          fail($sformatf("pair %0d out %0d cycles after it was presented, not 6", pair, latency));
        if (pair < case_np && {pair_a_data, pair_b_data} !== case_expect[pair][15:0])
          fail($sformatf("pair %0d: a=%h b=%h, expected a=%h b=%h", pair, pair_a_data, pair_b_data,
                         case_expect[pair][15:8], case_expect[pair][7:0]));
        pairs_out = pairs_out + 1;
        if (first_out_cycle < 0)
          first_out_cycle = core_cycle - 1;
        last_out_cycle = core_cycle - 1;
      end
    end else if (queue_head != queue_tail && queue_cycle[queue_head % QUEUE_SIZE] + 6 <= core_cycle - 1) begin
      fail($sformatf("pair %0d not driven 6 cycles after it was presented", queue_pair[queue_head % QUEUE_SIZE]));
      queue_head = queue_head + 1;
    end
  endfunction

  function automatic void compare_packet(input int serial);
    int base;
    logic [31:0] flags;
    int last_word;
    base = serial * CASE_WORDS;
    flags = case_packets[base];
    if (flags[0]) begin
      fail($sformatf("packet %0d arrived, but its sub-integration is dropped", serial));
      return;
    end
    last_word = flags[1] ? PACKET_WORDS - 1 : 2;
    for (int word = 0; word <= last_word; word++)
      if (packet_words[word] !== case_packets[base + 1 + word]) begin
        fail($sformatf("packet %0d word %0d is %h, expected %h", serial, word, packet_words[word],
                       case_packets[base + 1 + word]));
        return;
      end
  endfunction

  function automatic void compare_computed(input int serial);
    if (serial > 1)
      return;
    for (int word = 0; word < computed_words[serial]; word++)
      if (packet_words[word] !== computed_packets[serial][word]) begin
        fail($sformatf("packet %0d word %0d is %h, expected %h from the pairs", serial, word,
                       packet_words[word], computed_packets[serial][word]));
        return;
      end
  endfunction

  function automatic void finish_packet();
    int serial;
    serial = int'(packet_words[0][31:16]);
    packets_taken = packets_taken + 1;
    if (packet_length != PACKET_WORDS)
      fail($sformatf("packet %0d has %0d words, not %0d", serial, packet_length, PACKET_WORDS));
    if (packet_words[0][15:8] != 8'(LAGS) || packet_words[0][7:4] != 4'd0)
      fail($sformatf("packet %0d header word 0 is %h", serial, packet_words[0]));
    if (serial <= last_sequence)
      fail($sformatf("packet %0d follows packet %0d", serial, last_sequence));
    last_sequence = serial;
    if (serial < MAX_SUBINTS) begin
      received[serial] = 1'b1;
      received_flags[serial] = packet_words[0][3:0];
      packet_first_cycle[serial] = word_zero_cycle;
      packet_last_cycle[serial] = core_cycle - 1;
      if (packet_words[0][0] && packet_length == 3 + 2 * int'(packet_words[0][15:8]))
        delivered_lags[serial] = int'(packet_words[0][15:8]);
    end
    case (packet_mode)
      PACKETS_CASE:
        if (serial < case_nfin)
          compare_packet(serial);
        else if (packet_strict)
          fail($sformatf("packet %0d is for a sub-integration that had not finished", serial));
      PACKETS_COMPUTED:
        compare_computed(serial);
      default: ;
    endcase
  endfunction

  function automatic void check_stream();
    packet_done_now = 1'b0;
    // The first packet after rst_n needs a whole sub-integration and LAGS/2 + 1 pairs of the next one.
    if (ro_tvalid === 1'b1 && pairs_since_reset < 256 && !early_word_reported) begin
      fail($sformatf("ro_tvalid after only %0d pairs since the core reset", pairs_since_reset));
      early_word_reported = 1'b1;
    end
    if (stream_hold) begin
      if (ro_tvalid !== 1'b1)
        fail("ro_tvalid fell before its word was taken");
      else if (ro_tdata !== hold_data || ro_tlast !== hold_last)
        fail($sformatf("ro_tdata/ro_tlast changed from %h/%b to %h/%b while waiting for ro_tready",
                       hold_data, hold_last, ro_tdata, ro_tlast));
    end
    if (ro_tvalid === 1'b1 && ro_tready === 1'b1) begin
      if (packet_length == 0)
        word_zero_cycle = core_cycle - 1;
      if (packet_length < 128)
        packet_words[packet_length] = ro_tdata;
      packet_length = packet_length + 1;
      if (ro_tlast === 1'b1) begin
        finish_packet();
        packet_length = 0;
        packet_long_reported = 1'b0;
        packet_done_now = 1'b1;
      end else if (packet_length > PACKET_WORDS && !packet_long_reported) begin
        fail("packet longer than its length, ro_tlast missing");
        packet_long_reported = 1'b1;
      end
    end
    stream_hold = ro_tvalid === 1'b1 && ro_tready !== 1'b1;
    hold_data = ro_tdata;
    hold_last = ro_tlast;
  endfunction

  function automatic void check_unknowns();
    if ($isunknown({pair_valid, ro_tvalid, dm_ready}) || (ro_tvalid === 1'b1 && $isunknown(ro_tlast)))
      fail("unknown value on a control output");
  endfunction

  function automatic void drive_stations();
    int kind;
    logic [15:0] samples;
    presented_now = -1;
    samples = 16'(draw(RNG_STATION));
    kind = 0;
    if (!rst_n) begin
      if (reset_junk_on)
        kind = 3;
    end else if (junk_on) begin
      kind = 3;
    end else if (pairs_on && next_pair < pair_stop) begin
      kind = 1;
      if (alternate_on && core_cycle[0]) begin
        kind = 0;
      end else if (gaps_on) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
          kind = 0;
        end else begin
          case (draw_below(RNG_STATION, 100))
            0: begin
              gap_left = int'(draw_below(RNG_STATION, 40));
              kind = 0;
            end
            1, 2, 3, 4, 5, 6, 7, 8, 9, 10: kind = 0;
            11, 12, 13, 14: kind = 2;
            default: kind = 1;
          endcase
        end
      end else if (errors_pending > 0 && draw_below(RNG_STATION, 64) == 0) begin
        kind = 2;
        errors_pending = errors_pending - 1;
      end
    end
    case (kind)
      1: begin
        samples = case_pairs[next_pair % case_np];
        sta_a_data <= samples[15:8];
        sta_b_data <= samples[7:0];
        sta_a_valid <= 1'b1;
        sta_b_valid <= 1'b1;
        presented_now = next_pair;
        if (next_pair < MAX_PAIRS)
          pair_cycle[next_pair] = core_cycle;
        if (pair_check_on && (next_pair >= case_np || case_expect[next_pair][16]))
          queue_push(next_pair, core_cycle);
        next_pair = next_pair + 1;
      end
      2: begin
        sta_a_data <= samples[15:8];
        sta_b_data <= samples[7:0];
        sta_a_valid <= samples[0];
        sta_b_valid <= !samples[0];
        errors_injected = errors_injected + 1;
      end
      3: begin
        sta_a_data <= samples[15:8];
        sta_b_data <= samples[7:0];
        sta_a_valid <= samples[0] | samples[1];
        sta_b_valid <= samples[0] | samples[2];
      end
      default: begin
        sta_a_data <= samples[15:8];
        sta_b_data <= samples[7:0];
        sta_a_valid <= 1'b0;
        sta_b_valid <= 1'b0;
      end
    endcase
  endfunction

  function automatic void edge_step();
    case (edge_state)
      EDGE_FILL: begin
        ro_tready <= 1'b0;
        if (next_pair + 200 >= int'(case_starts[edge_boundary]))
          edge_state = EDGE_BODY;
      end
      EDGE_BODY: begin
        if (packet_length >= PACKET_WORDS - 1) begin
          ro_tready <= 1'b0;
          edge_state = EDGE_HOLD;
        end else begin
          ro_tready <= 1'b1;
        end
      end
      EDGE_HOLD: begin
        ro_tready <= 1'b0;
        // After a drop the freed slot takes the next sub-integration without a race, so skip one boundary.
        if (!edge_target_known && presented_now >= int'(case_starts[edge_previous + 1]) + edge_offset - 4) begin
          edge_boundary = (feedback_boundary == edge_previous && !feedback_dropped) ? edge_previous + 1 : edge_previous + 2;
          edge_target_known = 1'b1;
          if (edge_boundary > edge_last_boundary || edge_episode >= 32)
            edge_state = EDGE_DONE;
        end
        if (edge_state == EDGE_HOLD && edge_target_known && presented_now >= 0
            && presented_now >= int'(case_starts[edge_boundary]) + edge_offset) begin
          ro_tready <= 1'b1;
          edge_state = EDGE_FREE;
        end
      end
      EDGE_FREE: begin
        if (packet_done_now) begin
          ro_tready <= 1'b0;
          edge_done_boundary[edge_episode] = edge_boundary;
          edge_done_cycle[edge_episode] = core_cycle - 1;
          edge_previous = edge_boundary;
          edge_target_known = 1'b0;
          edge_episode = edge_episode + 1;
          edge_offset = edge_from + edge_episode;
          edge_state = EDGE_BODY;
        end else begin
          ro_tready <= 1'b1;
        end
      end
      default: ro_tready <= 1'b1;
    endcase
  endfunction

  // Packet s is released while the tracker works on sub-integration s + 1. N = 1 with a pair on every
  // cycle, so s + 2 starts at pair 256 (s + 2).
  function automatic int tail_release(input int serial);
    return 256 * (serial + 2) + TAIL_FIRST + TAIL_STEP * (serial % TAIL_PACKETS);
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_HIGH: ro_tready <= 1'b1;
      READY_LOW: ro_tready <= 1'b0;
      READY_RELEASE: ro_tready <= next_pair >= release_pair;
      READY_EDGE: edge_step();
      READY_TAIL:
        ro_tready <= packet_length != TAIL_HELD || next_pair >= tail_release(int'(packet_words[0][31:16]));
      default: begin
        if (ready_run == 0) begin
          ready_level = draw_below(RNG_READY, 100) < 70;
          ready_run = 1 + int'(draw_below(RNG_READY, 12));
        end
        ready_run = ready_run - 1;
        ro_tready <= ready_level;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
    if (!rst_n)
      core_rise_edges = 0;
    else if (core_rise_edges < 3)
      core_rise_edges = core_rise_edges + 1;
    // The sample at this edge is the cycle before it, and the logic leaves reset on the second edge after rst_n rises.
    core_quiet = !core_started || !rst_n || core_rise_edges <= 2;
    if (!rst_n)
      flush_core_checks();
    if (core_quiet) begin
      if (core_started)
        check_quiet_core();
      pairs_since_reset = 0;
      early_word_reported = 1'b0;
      clear_subint_pairs();
    end else begin
      core_quiet_reported = 1'b0;
      check_unknowns();
      check_pairs();
      check_stream();
      if (sta_a_valid === 1'b1 && sta_b_valid === 1'b1) begin
        count_subint_pair(pairs_since_reset, core_cycle - 1);
        pairs_since_reset = pairs_since_reset + 1;
      end
    end
    if (dm_valid === 1'b1 && dm_ready === 1'b1) begin
      dm_words_taken = dm_words_taken + 1;
      dm_word_cycle = core_cycle;
    end
    drive_stations();
    drive_ready();
    if (!rst_n)
      core_started = 1'b1;
  end

  // reset assertion is asynchronous
  always @(negedge rst_n) begin
    #0.5;
    if (core_started && !rst_n && (pair_valid !== 1'b0 || ro_tvalid !== 1'b0 || dm_ready !== 1'b0))
      fail("outputs of the core not low at once when rst_n fell");
  end

  always @(negedge ring_rst_n) begin
    #0.5;
    if (ring_started && !ring_rst_n && ring_out_valid !== 1'b0)
      fail("ring_out_valid not low at once when ring_rst_n fell");
  end

  // ---------------------------------------------------------------------------
  // ring side: byte-level model of this node and the frame driver
  // ---------------------------------------------------------------------------

  longint ring_cycle = 0;
  bit ring_started = 1'b0;
  int ring_rise_edges = 0;
  bit ring_quiet = 1'b1;
  bit ring_quiet_reported = 1'b0;

  // shadow registers as the ring node must hold them
  logic [15:0] model_gain_a0 = 16'd0;
  logic [15:0] model_gain_a1 = 16'd0;
  logic [5:0] model_first = 6'd1;
  logic [5:0] model_last = 6'(LAGS - 2);
  logic [15:0] model_intlen = 16'd1;
  bit model_refused = 1'b0;

  // frame coming in
  int in_index = 0;
  logic [1:0] in_op = 2'd0;
  logic [5:0] in_hop = 6'd0;
  bit in_for_me = 1'b0;
  logic [7:0] in_address = 8'd0;
  logic [31:0] in_data = 32'd0;
  logic [31:0] read_value = 32'd0;
  logic [31:0] read_check = 32'd0;

  // byte expected on ring_out at the next edge
  bit expect_valid = 1'b0;
  logic [7:0] expect_data = 8'd0;
  logic [7:0] expect_mask = 8'd0;

  // frames seen on ring_out
  logic [7:0] rx_bytes [64];
  int rx_length = 0;
  logic [7:0] rx_frame [64];
  int rx_count = 0;
  longint rx_end_cycle = 0;
  longint tx_end_cycle = 0;

  // frame driver
  logic [7:0] tx_bytes [16];
  bit ring_lock = 1'b0;
  event ring_frame_sent;
  bit ring_background_on = 1'b0;
  bit ring_background_running = 1'b0;
  bit ring_junk_on = 1'b0;

  function automatic void model_reset();
    model_gain_a0 = 16'd0;
    model_gain_a1 = 16'd0;
    model_first = 6'd1;
    model_last = 6'(LAGS - 2);
    model_intlen = 16'd1;
    model_refused = 1'b0;
  endfunction

  function automatic void model_register(input logic [7:0] address, output logic [31:0] value, output logic [31:0] check);
    value = 32'd0;
    check = 32'hFFFF_FFFF;
    case (address)
      REG_ID: value = ID_VALUE;
      REG_GAIN_A0: value = {16'd0, model_gain_a0};
      REG_GAIN_A1: value = {16'd0, model_gain_a1};
      REG_WINDOW: value = {18'd0, model_last, 2'd0, model_first};
      REG_INTLEN: value = {16'd0, model_intlen};
      REG_COMMIT: begin
        // busy depends on the crossing, so only its neighbours are checked
        value = {30'd0, model_refused, 1'b0};
        check = 32'hFFFF_FFFE;
      end
      REG_STATUS: check = 32'hFFFF_FFC0;
      REG_COUNTS, REG_CORRECTION, REG_DELAY: check = 32'd0;
      REG_PEAK: check = 32'h0000_FFC0;
      REG_SEQUENCE: check = 32'hFFFF_0000;
      default: ;
    endcase
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_GAIN_A0: begin
        model_gain_a0 = data[15:0];
        model_refused = 1'b0;
      end
      REG_GAIN_A1: begin
        model_gain_a1 = data[15:0];
        model_refused = 1'b0;
      end
      REG_WINDOW:
        if (data[5:0] >= 6'd1 && data[13:8] <= 6'(LAGS - 2) && data[5:0] <= data[13:8]) begin
          model_first = data[5:0];
          model_last = data[13:8];
          model_refused = 1'b0;
        end else begin
          model_refused = 1'b1;
        end
      REG_INTLEN:
        if (data[15:0] != 16'd0) begin
          model_intlen = data[15:0];
          model_refused = 1'b0;
        end else begin
          model_refused = 1'b1;
        end
      default: ;
    endcase
  endfunction

  function automatic void ring_model_step();
    logic [7:0] value;
    expect_mask = 8'hFF;
    if (ring_in_valid === 1'b1) begin
      value = ring_in_data;
      expect_valid = 1'b1;
      expect_data = value;
      case (in_index)
        0: begin
          in_op = value[7:6];
          in_hop = value[5:0];
          in_for_me = 1'b0;
          if (in_op == OP_WRITE || in_op == OP_READ) begin
            if (in_hop != 6'd0) begin
              expect_data = {in_op, in_hop - 6'd1};
            end else begin
              in_for_me = 1'b1;
              expect_data = {(in_op == OP_WRITE) ? OP_WRITE_REPLY : OP_READ_REPLY, 6'd0};
            end
          end
        end
        1: begin
          in_address = value;
          if (in_for_me && in_op == OP_READ)
            model_register(value, read_value, read_check);
        end
        2, 3, 4, 5: begin
          in_data[8 * (5 - in_index) +: 8] = value;
          if (in_for_me && in_op == OP_READ) begin
            expect_data = read_value[8 * (5 - in_index) +: 8];
            expect_mask = read_check[8 * (5 - in_index) +: 8];
          end
        end
        default: ;
      endcase
      in_index = in_index + 1;
    end else begin
      expect_valid = 1'b0;
      if (in_index >= 6 && in_for_me && in_op == OP_WRITE)
        model_write(in_address, in_data);
      in_index = 0;
      in_for_me = 1'b0;
    end
  endfunction

  function automatic void check_ring_output();
    if (ring_quiet) begin
      if (ring_started && ring_out_valid !== 1'b0 && !ring_quiet_reported) begin
        fail("ring_out_valid high while the ring node is in reset");
        ring_quiet_reported = 1'b1;
      end
      return;
    end
    ring_quiet_reported = 1'b0;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (ring_out_valid !== expect_valid)
      fail($sformatf("ring_out_valid is %b, expected %b (ring cycle %0d)", ring_out_valid, expect_valid, ring_cycle));
    else if (expect_valid && ((ring_out_data ^ expect_data) & expect_mask) != 8'd0)
      fail($sformatf("ring_out_data is %h, expected %h under mask %h (ring cycle %0d)", ring_out_data, expect_data,
                     expect_mask, ring_cycle));
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n)
      ring_rise_edges = 0;
    else if (ring_rise_edges < 3)
      ring_rise_edges = ring_rise_edges + 1;
    ring_quiet = !ring_started || !ring_rst_n || ring_rise_edges <= 2;
    check_ring_output();

    // frames on ring_out
    if (!ring_quiet && ring_out_valid === 1'b1) begin
      if (rx_length < 64)
        rx_bytes[rx_length] = ring_out_data;
      rx_length = rx_length + 1;
    end else begin
      if (!ring_quiet && rx_length > 0) begin
        for (int i = 0; i < 64; i++)
          rx_frame[i] = rx_bytes[i];
        rx_count = rx_count + 1;
        rx_end_cycle = ring_cycle;
      end
      rx_length = 0;
    end

    // the node captures from the third edge after ring_rst_n rises
    if (!ring_rst_n)
      model_reset();
    if (ring_started && ring_rst_n && ring_rise_edges >= 3) begin
      ring_model_step();
    end else begin
      expect_valid = 1'b0;
      in_index = 0;
      in_for_me = 1'b0;
    end
    if (!ring_rst_n)
      ring_started = 1'b1;
  end

  task automatic ring_acquire();
    while (ring_lock)
      @(posedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // Bytes change on the falling edge of ring_clk, half a period away from the node's sampling edge.
  task automatic ring_send(input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        ring_in_valid = 1'b0;
        return;
      end
      ring_in_valid = 1'b1;
      ring_in_data = tx_bytes[i % 16];
    end
    // edge that takes the last byte
    tx_end_cycle = ring_cycle + 1;
    @(posedge ring_clk);
    ->ring_frame_sent;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'(draw(RNG_RING));
  endtask

  task automatic ring_frame(input logic [1:0] op, input int hop, input logic [7:0] address,
                            input logic [31:0] data, input int length);
    ring_acquire();
    tx_bytes[0] = {op, 6'(hop)};
    tx_bytes[1] = address;
    tx_bytes[2] = data[31:24];
    tx_bytes[3] = data[23:16];
    tx_bytes[4] = data[15:8];
    tx_bytes[5] = data[7:0];
    for (int i = 6; i < 16; i++)
      tx_bytes[i] = 8'(draw(RNG_RING));
    ring_send(length);
    ring_release();
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_frame(OP_WRITE, 0, address, data, 6);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    int guard;
    ring_acquire();
    tx_bytes[0] = {OP_READ, 6'd0};
    tx_bytes[1] = address;
    for (int i = 2; i < 16; i++)
      tx_bytes[i] = 8'(draw(RNG_RING));
    ring_send(6);
    // The reply ends two edges after its last byte went in; an earlier frame may end in between.
    guard = 0;
    while (rx_end_cycle <= tx_end_cycle && guard < 8) begin
      @(negedge ring_clk);
      guard = guard + 1;
    end
    value = {rx_frame[2], rx_frame[3], rx_frame[4], rx_frame[5]};
    if (rx_end_cycle <= tx_end_cycle) begin
      fail($sformatf("no reply to a read of register %h", address));
      value = 32'd0;
    end
    ring_release();
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles)
      @(posedge ring_clk);
  endtask

  task automatic wait_not_busy(input string where);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'd1;
    while (value[0] && polls < 60) begin
      ring_read(REG_COMMIT, value);
      polls = polls + 1;
    end
    if (value[0])
      fail($sformatf("COMMIT still busy after %0d reads (%s)", polls, where));
  endtask

  // Frames that pass this node or read it; none of them changes the node's state.
  task automatic ring_background_frame();
    logic [31:0] data;
    logic [7:0] address;
    int length;
    int kind;
    data = draw(RNG_RING);
    address = 8'(draw(RNG_RING));
    kind = int'(draw_below(RNG_RING, 11));
    case (kind)
      0, 1: begin
        case (draw_below(RNG_RING, 8))
          0: address = REG_ID;
          1: address = REG_GAIN_A0;
          2: address = REG_GAIN_A1;
          3: address = REG_WINDOW;
          4: address = REG_INTLEN;
          5: address = REG_COMMIT;
          6: address = 8'h06;
          default: address = 8'h3F;
        endcase
        ring_frame(OP_READ, 0, address, data, 6);
      end
      2: ring_frame(OP_READ, 0, 8'(REG_STATUS + draw_below(RNG_RING, 6)), data, 6);
      3, 4: ring_frame(2'(draw_below(RNG_RING, 2)), 1 + int'(draw_below(RNG_RING, 63)), address, data, 6);
      5: ring_frame(2'(2 + draw_below(RNG_RING, 2)), int'(draw_below(RNG_RING, 64)), address, data, 6);
      6: ring_frame(2'(draw_below(RNG_RING, 2)), 1 + int'(draw_below(RNG_RING, 63)), address, data,
                    1 + int'(draw_below(RNG_RING, 5)));
      7: ring_frame(OP_READ, 0, REG_ID, data, 1 + int'(draw_below(RNG_RING, 5)));
      8: ring_frame(2'(draw_below(RNG_RING, 4)), 1 + int'(draw_below(RNG_RING, 63)), address, data,
                    7 + int'(draw_below(RNG_RING, 6)));
      default: begin
        length = 7 + int'(draw_below(RNG_RING, 4));
        ring_frame(OP_READ, 0, REG_ID, data, length);
      end
    endcase
  endtask

  task automatic ring_background();
    ring_background_running = 1'b1;
    while (ring_background_on) begin
      ring_background_frame();
      ring_idle(int'(draw_below(RNG_RING, 6)));
    end
    ring_background_running = 1'b0;
  endtask

  task automatic start_ring_background();
    ring_background_on = 1'b1;
    fork
      ring_background();
    join_none
  endtask

  task automatic stop_ring_background();
    ring_background_on = 1'b0;
    wait (!ring_background_running);
  endtask

  // ---------------------------------------------------------------------------
  // delay-model port
  // ---------------------------------------------------------------------------

  // Words change on the falling edge of clk, where the clocked block has already counted the transfer of
  // the edge before. A reset on the way abandons the record.
  task automatic dm_send_record(input logic [31:0] word0, input logic [31:0] word1, input logic [31:0] word2);
    logic [31:0] words [3];
    int taken;
    int guard;
    longint previous_cycle;
    words[0] = word0;
    words[1] = word1;
    words[2] = word2;
    @(negedge clk);
    for (int i = 0; i < 3; i++) begin
      if (!rst_n) begin
        dm_valid = 1'b0;
        return;
      end
      dm_valid = 1'b1;
      dm_data = words[i];
      taken = dm_words_taken;
      guard = 0;
      do begin
        @(negedge clk);
        guard = guard + 1;
      end while (dm_words_taken == taken && rst_n && guard < 100000);
      if (!rst_n) begin
        dm_valid = 1'b0;
        return;
      end
      if (dm_words_taken == taken) begin
        fail("dm_ready stayed low");
        dm_valid = 1'b0;
        return;
      end
      // No record is complete once word 0 is in, so dm_ready must take the rest back to back.
      if (i == 0)
        dm_first_word_cycle = dm_word_cycle;
      else if (dm_word_cycle != previous_cycle + 1)
        fail($sformatf("dm_ready low inside a record: word %0d taken %0d cycles after word %0d", i,
                       dm_word_cycle - previous_cycle, i - 1));
      previous_cycle = dm_word_cycle;
    end
    dm_valid = 1'b0;
    dm_data = draw(RNG_MISC);
  endtask

  // ---------------------------------------------------------------------------
  // lag sums and tracker error worked out from the pairs
  // ---------------------------------------------------------------------------

  longint lag_i [LAGS];
  longint lag_q [LAGS];

  function automatic int nibble(input logic [3:0] value);
    return int'($signed(value));
  endfunction

  function automatic void compute_lags(input int first_pair, input int last_pair);
    int a_i;
    int a_q;
    int b_i;
    int b_q;
    int m;
    for (int k = 0; k < LAGS; k++) begin
      lag_i[k] = 0;
      lag_q[k] = 0;
    end
    for (int n = first_pair; n <= last_pair; n++) begin
      b_i = nibble(case_pairs[n][7:4]);
      b_q = nibble(case_pairs[n][3:0]);
      for (int k = 0; k < LAGS; k++) begin
        m = n + CENTRE - k;
        a_i = nibble(case_expect[m][15:12]);
        a_q = nibble(case_expect[m][11:8]);
        lag_i[k] = lag_i[k] + longint'(a_i * b_i + a_q * b_q);
        lag_q[k] = lag_q[k] + longint'(a_q * b_i - a_i * b_q);
      end
    end
  endfunction

  // peak cell and error E of the tracker over the window first..last
  function automatic void tracker_error(input int first, input int last, output int peak, output int error);
    longint magnitude;
    longint scaled_i;
    longint scaled_q;
    longint power [LAGS];
    longint sum;
    longint late;
    int bits;
    int shift;
    magnitude = 0;
    for (int k = first - 1; k <= last + 1; k++)
      magnitude = magnitude | (lag_i[k] < 0 ? -lag_i[k] : lag_i[k]) | (lag_q[k] < 0 ? -lag_q[k] : lag_q[k]);
    bits = 0;
    while ((magnitude >> bits) != 0)
      bits = bits + 1;
    shift = bits > 15 ? bits - 15 : 0;
    for (int k = first - 1; k <= last + 1; k++) begin
      scaled_i = lag_i[k] >>> shift;
      scaled_q = lag_q[k] >>> shift;
      power[k] = scaled_i * scaled_i + scaled_q * scaled_q;
    end
    peak = first;
    for (int k = first; k <= last; k++)
      if (power[k] > power[peak])
        peak = k;
    sum = power[peak - 1] + power[peak] + power[peak + 1];
    late = (sum == 0) ? 0 : (256 * (power[peak + 1] - power[peak - 1])) / sum;
    error = 256 * (peak - CENTRE) + int'(late);
  endfunction

  // The lag sums in a case file must follow from that case's own pairs and A' values.
  task automatic check_model_sums();
    int base;
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < case_nfin; s++) begin
      base = s * CASE_WORDS;
      if (!case_packets[base][0] && case_packets[base][1]) begin
        compute_lags(int'(case_starts[s]), int'(case_starts[s + 1]) - 1);
        for (int k = 0; k < LAGS; k++)
          if (32'(lag_i[k]) !== case_packets[base + 4 + 2 * k] || 32'(lag_q[k]) !== case_packets[base + 5 + 2 * k]) begin
            if (mismatches == 0)
              fail($sformatf("case file: lag sums of sub-integration %0d cell %0d do not follow from its pairs", s, k));
            mismatches = mismatches + 1;
          end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // case files
  // ---------------------------------------------------------------------------

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++)
      case_meta[i] = 32'd0;
    for (int i = 0; i < MAX_PAIRS; i++) begin
      case_pairs[i] = 16'd0;
      case_expect[i] = 17'd0;
      pair_cycle[i] = 0;
    end
    for (int i = 0; i < 64; i++)
      case_records[i] = 32'd0;
    for (int i = 0; i < 96; i++)
      case_commits[i] = 32'd0;
    for (int i = 0; i < MAX_SUBINTS; i++) begin
      case_starts[i] = 32'd0;
      received[i] = 1'b0;
    end
    for (int i = 0; i < MAX_SUBINTS * CASE_WORDS; i++)
      case_packets[i] = 32'd0;
    for (int i = 0; i < 8; i++)
      case_status[i] = 32'd0;
    $readmemh({folder, "meta.hex"}, case_meta);
    case_np = int'(case_meta[0]);
    case_nstart = int'(case_meta[1]);
    case_nfin = int'(case_meta[2]);
    case_nr = int'(case_meta[4]);
    case_nc = int'(case_meta[5]);
    if (case_np < 1 || case_np > MAX_PAIRS || case_nstart >= MAX_SUBINTS || case_nfin >= case_nstart
        || case_meta[3] != 32'(LAGS) || case_nr > 16 || case_nc > 16) begin
      fail($sformatf("case %s has sizes this bench cannot hold (meta %h %h %h %h)", name, case_meta[0],
                     case_meta[1], case_meta[2], case_meta[3]));
      finish_bench();
    end
    $readmemh({folder, "pairs.hex"}, case_pairs, 0, case_np - 1);
    $readmemh({folder, "expect_pairs.hex"}, case_expect, 0, case_np - 1);
    if (case_nr > 0)
      $readmemh({folder, "records.hex"}, case_records, 0, 4 * case_nr - 1);
    if (case_nc > 0)
      $readmemh({folder, "commits.hex"}, case_commits, 0, 6 * case_nc - 1);
    $readmemh({folder, "starts.hex"}, case_starts, 0, case_nstart - 1);
    if (case_nfin > 0)
      $readmemh({folder, "expect_packets.hex"}, case_packets, 0, CASE_WORDS * case_nfin - 1);
    $readmemh({folder, "expect_status.hex"}, case_status, 0, 7);
  endtask

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------

  task automatic wait_core_release();
    wait (rst_n);
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_ring_release();
    wait (ring_rst_n);
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // A reset is held for its length in time and for as many rising edges of its clock, whichever ends later.
  // The edge count ends a quarter period late, so that a release never falls on a rising edge.
  task automatic hold_core_cycles(input int cycles);
    fork
      #(clk_period * cycles);
      begin
        repeat (cycles)
          @(posedge clk);
        #(clk_period * 0.25);
      end
    join
  endtask

  task automatic hold_ring_cycles(input int cycles);
    fork
      #(RING_PERIOD * cycles);
      begin
        repeat (cycles)
          @(posedge ring_clk);
        #(RING_PERIOD * 0.25);
      end
    join
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    #(clk_period * (0.05 + 0.4 * real'(draw_below(RNG_MISC, 1000)) / 1000.0));
    rst_n = 1'b0;
    pairs_on = 1'b0;
    hold_core_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(negedge ring_clk);
    #(RING_PERIOD * (0.05 + 0.4 * real'(draw_below(RNG_MISC, 1000)) / 1000.0));
    ring_rst_n = 1'b0;
    hold_ring_cycles(cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(input int ring_cycles);
    @(negedge ring_clk);
    #(RING_PERIOD * (0.05 + 0.4 * real'(draw_below(RNG_MISC, 1000)) / 1000.0));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pairs_on = 1'b0;
    hold_ring_cycles(ring_cycles);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // core state expected after a release: nothing in flight, pair and sequence numbers from 0
  task automatic begin_fresh(input int packets);
    pairs_on = 1'b0;
    next_pair = 0;
    pair_stop = 0;
    pair_check_on = 1'b1;
    packet_mode = packets;
    for (int i = 0; i < MAX_SUBINTS; i++) begin
      received[i] = 1'b0;
      delivered_lags[i] = 0;
    end
    last_sequence = -1;
  endtask

  task automatic wait_packet(input int serial, input int cycles, input string where);
    int waited;
    waited = 0;
    while (!received[serial] && waited < cycles) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (!received[serial])
      fail($sformatf("packet %0d did not arrive (%s)", serial, where));
  endtask

  task automatic wait_pairs(input int count);
    wait (next_pair >= count);
    @(negedge clk);
  endtask

  // Traffic starts on a falling edge, away from the clocked block that presents the pairs.
  task automatic start_pairs(input int count);
    @(negedge clk);
    pair_stop = count;
    pairs_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // case runs
  // ---------------------------------------------------------------------------

  bit traffic_done = 1'b0;
  bit ring_case_done = 1'b0;

  task automatic write_commit_shadows(input int index);
    ring_write(REG_GAIN_A0, case_commits[6 * index + 1]);
    ring_write(REG_GAIN_A1, case_commits[6 * index + 2]);
    ring_write(REG_WINDOW, case_commits[6 * index + 3]);
    ring_write(REG_INTLEN, case_commits[6 * index + 4]);
  endtask

  task automatic case_records_process();
    int sigma;
    for (int r = 0; r < case_nr; r++) begin
      if (case_records[4 * r] != NONE) begin
        sigma = int'(case_records[4 * r]);
        wait (next_pair > int'(case_starts[sigma - 1]) + 8);
        dm_send_record(case_records[4 * r + 1], case_records[4 * r + 2], case_records[4 * r + 3]);
        if (next_pair > int'(case_starts[sigma]) - 96)
          fail($sformatf("record for sub-integration %0d taken only at pair %0d", sigma, next_pair));
      end
    end
  endtask

  task automatic case_ring_process(input bit background);
    int index;
    int sigma;
    int previous;
    bit written;
    index = 0;
    while (index < case_nc && case_commits[6 * index] == NONE)
      index = index + 1;
    written = 1'b0;
    while (!traffic_done) begin
      if (index < case_nc) begin
        sigma = int'(case_commits[6 * index]);
        previous = (index == 0 || case_commits[6 * (index - 1)] == NONE) ? -1 : int'(case_commits[6 * (index - 1)]);
        if (!written && (previous < 0 || next_pair > int'(case_starts[previous]))) begin
          write_commit_shadows(index);
          written = 1'b1;
          continue;
        end
        if (written && next_pair > int'(case_starts[sigma - 1]) + 8) begin
          ring_write(REG_COMMIT, 32'd1);
          wait_not_busy("case commit");
          if (next_pair >= int'(case_starts[sigma]))
            fail($sformatf("commit for sub-integration %0d taken only at pair %0d", sigma, next_pair));
          index = index + 1;
          written = 1'b0;
          continue;
        end
      end
      if (background) begin
        ring_background_frame();
        ring_idle(int'(draw_below(RNG_RING, 8)));
      end else begin
        ring_idle(1);
      end
    end
    ring_case_done = 1'b1;
  endtask

  // COUNTS after each stall boundary tells the sweep whether that boundary dropped
  task automatic stall_feedback_process();
    logic [31:0] value;
    int drops;
    drops = 0;
    for (int s = SLOTS; s <= edge_last_boundary; s++) begin
      wait (next_pair >= int'(case_starts[s]) + 170);
      ring_read(REG_COUNTS, value);
      @(negedge clk);
      feedback_dropped = int'(value[31:16]) > drops;
      drops = int'(value[31:16]);
      feedback_boundary = s;
    end
  endtask

  task automatic power_up(input bit junk);
    reset_junk_on = junk;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (1 + draw_below(RNG_MISC, 5))
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_release();
    wait_ring_release();
    reset_junk_on = 1'b0;
  endtask

  task automatic final_status_check(input int missing);
    logic [31:0] status;
    logic [31:0] counts;
    logic [31:0] correction;
    logic [31:0] delay;
    logic [31:0] peak;
    logic [31:0] serial;
    logic [15:0] drops;
    bit peak_known;
    ring_idle(40);
    ring_read(REG_STATUS, status);
    ring_read(REG_COUNTS, counts);
    ring_read(REG_CORRECTION, correction);
    ring_read(REG_DELAY, delay);
    ring_read(REG_PEAK, peak);
    ring_read(REG_SEQUENCE, serial);
    $display("final STATUS %h COUNTS %h CORRECTION %h DELAY %h PEAK %h SEQUENCE %h", status, counts,
             correction, delay, peak, serial);
    drops = case_status[1][31:16];
    peak_known = 1'b1;
    if (ready_mode == READY_EDGE) begin
      drops = 16'(missing);
      peak_known = received[case_nfin - 1];
    end
    if ((status & 32'h3B) !== ((case_status[0] & 32'h33) | (drops != 0 ? 32'h8 : 32'h0)))
      fail($sformatf("STATUS %h, expected %h (bit 2 aside)", status,
                     (case_status[0] & 32'h33) | (drops != 0 ? 32'h8 : 32'h0)));
    if (status[2] !== (errors_injected != 0))
      fail($sformatf("STATUS PAIR_ERR is %b after %0d pairing errors", status[2], errors_injected));
    if (counts[31:16] !== drops)
      fail($sformatf("drop count %0d, expected %0d", counts[31:16], drops));
    if (counts[15:0] !== 16'(errors_injected > 65535 ? 65535 : errors_injected))
      fail($sformatf("pairing-error count %0d, expected %0d", counts[15:0], errors_injected));
    if (correction !== case_status[2])
      fail($sformatf("CORRECTION %h, expected %h", correction, case_status[2]));
    if (delay !== case_status[3])
      fail($sformatf("DELAY %h, expected %h", delay, case_status[3]));
    if (peak_known && peak !== case_status[4])
      fail($sformatf("PEAK %h, expected %h", peak, case_status[4]));
    if (serial !== case_status[5])
      fail($sformatf("SEQUENCE %h, expected %h", serial, case_status[5]));
  endtask

  task automatic run_case();
    int last_expected;
    int missing;
    int expected_count;
    traffic_done = 1'b0;
    ring_case_done = 1'b0;
    errors_injected = 0;
    load_case(test_name);
    check_model_sums();
    gaps_on = case_meta[7] != 0;
    if (case_meta[6] != 0) begin
      ready_mode = READY_RELEASE;
      release_pair = int'(case_meta[6]);
    end else if (test_name == "stall_edge") begin
      ready_mode = READY_EDGE;
      edge_boundary = SLOTS;
      edge_offset = edge_from;
      edge_last_boundary = case_nfin - 4;
    end else if (test_name == "workload") begin
      ready_mode = READY_HIGH;
    end else begin
      ready_mode = READY_RANDOM;
    end

    power_up(1'b0);

    // configuration and the first record before any pair
    begin_fresh(PACKETS_CASE);
    packet_strict = 1'b1;
    fork
      begin
        for (int c = 0; c < case_nc; c++)
          if (case_commits[6 * c] == NONE) begin
            write_commit_shadows(c);
            ring_write(REG_COMMIT, 32'd1);
            wait_not_busy("first commit");
          end
      end
      begin
        for (int r = 0; r < case_nr; r++)
          if (case_records[4 * r] == NONE)
            dm_send_record(case_records[4 * r + 1], case_records[4 * r + 2], case_records[4 * r + 3]);
      end
    join

    start_pairs(case_np);
    fork
      case_records_process();
      case_ring_process(ready_mode != READY_EDGE);
    join_none
    if (ready_mode == READY_EDGE)
      fork
        stall_feedback_process();
      join_none

    wait_pairs(case_np);
    traffic_done = 1'b1;
    wait (ring_case_done);

    // every packet that can finish, then the status
    last_expected = -1;
    expected_count = 0;
    for (int s = 0; s < case_nfin; s++)
      if (!case_packets[s * CASE_WORDS][0]) begin
        last_expected = s;
        expected_count = expected_count + 1;
      end
    if (last_expected >= 0)
      wait_packet(last_expected, 40000, "end of case");
    repeat (20)
      @(posedge clk);
    if (queue_head != queue_tail)
      fail($sformatf("%0d pairs never came out", queue_tail - queue_head));
    missing = 0;
    for (int s = 0; s < case_nfin; s++)
      if (!case_packets[s * CASE_WORDS][0] && !received[s]) begin
        missing = missing + 1;
        if (ready_mode != READY_EDGE)
          fail($sformatf("packet %0d never arrived", s));
      end
    if (ready_mode == READY_EDGE) begin
      for (int e = 0; e < edge_episode; e++)
        $display("stall sweep: boundary %0d, slot freed %0d cycles after its first pair: %s", edge_done_boundary[e],
                 edge_done_cycle[e] - pair_cycle[case_starts[edge_done_boundary[e]]],
                 received[edge_done_boundary[e]] ? "kept" : "dropped");
      $display("stall sweep: %0d episodes, %0d of %0d packets dropped", edge_episode, missing, expected_count);
    end
    final_status_check(missing);

    // The first record is applied at pair 0 and loads the delay even with LOAD = 0, so packet 0 has bit 3.
    for (int r = 0; r < case_nr; r++)
      if (case_records[4 * r] == NONE) begin
        if (!received[0])
          fail("packet 0 never arrived, so its LOAD bit is unchecked");
        else if (received_flags[0][3] !== 1'b1)
          fail($sformatf("packet 0 header bit 3 is clear after a first record with LOAD = %b",
                         case_records[4 * r + 1][31]));
      end

    $display("case %s: %0d pairs, %0d packets, %0d pairing errors injected", test_name, next_pair,
             packets_taken, errors_injected);
  endtask

  // ---------------------------------------------------------------------------
  // directed run: register ring
  // ---------------------------------------------------------------------------

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (((value ^ expected) & mask) != 32'd0)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic expect_refused(input bit refused, input string what);
    expect_register(REG_COMMIT, {30'd0, refused, 1'b0}, 32'hFFFF_FFFE, what);
  endtask

  task automatic run_ring();
    logic [31:0] value;
    int peak;
    int error;
    load_case("centre");
    ready_mode = READY_RANDOM;
    power_up(1'b1);
    start_ring_background();
    ring_idle(40);
    stop_ring_background();

    // reset values, with nothing applied in the core yet
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int address = 0; address < 16; address++)
      ring_read(8'(address), value);
    expect_register(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after reset");
    expect_register(REG_COUNTS, 32'd0, 32'hFFFF_FFFF, "COUNTS after reset");
    expect_register(REG_CORRECTION, 32'd0, 32'hFFFF_FFFF, "CORRECTION after reset");
    expect_register(REG_DELAY, 32'd0, 32'hFFFF_FFFF, "DELAY after reset");
    expect_register(REG_PEAK, 32'd0, 32'hFFFF_FFFF, "PEAK after reset");
    expect_register(REG_SEQUENCE, 32'd0, 32'hFFFF_FFFF, "SEQUENCE after reset");
    ring_read(8'h10, value);
    ring_read(8'h80, value);
    ring_read(8'hFF, value);

    // every shadow written and read back
    ring_write(REG_GAIN_A0, 32'h0000_1234);
    ring_read(REG_GAIN_A0, value);
    ring_write(REG_GAIN_A0, 32'hABCD_8001);
    ring_read(REG_GAIN_A0, value);
    ring_write(REG_GAIN_A1, 32'h0000_FFFF);
    ring_read(REG_GAIN_A1, value);
    ring_write(REG_GAIN_A1, 32'h5555_7ACE);
    ring_read(REG_GAIN_A1, value);
    ring_write(REG_WINDOW, 32'h0000_0F0F);
    ring_read(REG_WINDOW, value);
    ring_write(REG_WINDOW, WINDOW_EDGE);
    ring_read(REG_WINDOW, value);
    ring_write(REG_WINDOW, 32'h0000_0101);
    ring_read(REG_WINDOW, value);
    ring_write(REG_WINDOW, 32'h0000_1405);
    ring_read(REG_WINDOW, value);
    ring_write(REG_INTLEN, 32'h0000_FFFF);
    ring_read(REG_INTLEN, value);
    ring_write(REG_INTLEN, 32'h0000_1234);
    ring_read(REG_INTLEN, value);
    ring_write(REG_INTLEN, 32'h0000_0001);
    ring_read(REG_INTLEN, value);
    expect_refused(1'b0, "after legal writes");

    // refused values
    ring_write(REG_INTLEN, 32'h0000_0000);
    expect_refused(1'b1, "N = 0");
    expect_register(REG_INTLEN, 32'd1, 32'hFFFF_FFFF, "INTLEN kept after N = 0");
    ring_write(REG_ID, 32'h1111_1111);
    ring_write(8'h0E, 32'h2222_2222);
    ring_write(REG_COMMIT, 32'd0);
    expect_register(REG_COMMIT, 32'd2, 32'hFFFF_FFFF, "COMMIT written with neither bit, refused kept");
    ring_write(REG_GAIN_A0, 32'h0000_0042);
    expect_refused(1'b0, "refused cleared by a legal write");
    ring_write(REG_WINDOW, {18'd0, 6'(LAGS - 2), 2'd0, 6'd0});
    expect_refused(1'b1, "first cell 0");
    ring_write(REG_INTLEN, 32'h0000_0002);
    expect_refused(1'b0, "legal INTLEN");
    ring_write(REG_WINDOW, {18'd0, 6'(LAGS - 1), 2'd0, 6'd1});
    expect_refused(1'b1, "last cell LAGS-1");
    ring_write(REG_GAIN_A1, 32'h0000_0007);
    ring_write(REG_WINDOW, 32'h0000_3F01);
    expect_refused(1'b1, "last cell 63");
    ring_write(REG_WINDOW, 32'h0000_0A0B);
    expect_refused(1'b1, "first cell above last");
    expect_register(REG_WINDOW, 32'h0000_1405, 32'hFFFF_FFFF, "WINDOW kept after refused writes");
    ring_write(REG_WINDOW, WINDOW_RESET);
    expect_refused(1'b0, "legal window");

    // writes to read-only and unused addresses change nothing
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_write(REG_SEQUENCE, 32'hFFFF_FFFF);
    ring_write(8'h06, 32'hFFFF_FFFF);
    ring_write(8'hFF, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_register(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after a write");
    expect_register(REG_SEQUENCE, 32'd0, 32'hFFFF_FFFF, "SEQUENCE after a write");
    ring_read(8'h06, value);
    ring_read(8'hFF, value);

    // frames for other nodes, replies, cut and long frames
    for (int hop = 1; hop < 64; hop = hop + 7) begin
      ring_frame(OP_WRITE, hop, REG_GAIN_A0, 32'h0000_0BAD, 6);
      ring_frame(OP_READ, hop, REG_GAIN_A0, 32'hCAFE_F00D, 6);
    end
    ring_frame(OP_WRITE, 63, REG_INTLEN, 32'h0000_0000, 6);
    ring_frame(OP_WRITE_REPLY, 0, REG_GAIN_A0, 32'h0000_0BAD, 6);
    ring_frame(OP_READ_REPLY, 0, REG_GAIN_A0, 32'h0000_0BAD, 6);
    ring_frame(OP_WRITE_REPLY, 9, REG_GAIN_A1, 32'h0000_0BAD, 6);
    ring_frame(OP_READ_REPLY, 33, REG_GAIN_A1, 32'h0000_0BAD, 10);
    for (int length = 1; length < 6; length++) begin
      ring_frame(OP_WRITE, 0, REG_GAIN_A0, 32'h0000_0BAD, length);
      ring_frame(OP_WRITE, 3, REG_GAIN_A1, 32'h0000_0BAD, length);
      ring_frame(OP_READ, 5, REG_ID, 32'h0000_0BAD, length);
      ring_frame(OP_READ, 0, REG_ID, 32'h0000_0BAD, length);
      ring_frame(OP_READ, 0, REG_GAIN_A0, 32'h0000_0BAD, length);
    end
    expect_register(REG_GAIN_A0, 32'h0000_0042, 32'hFFFF_FFFF, "GAIN_A0 after frames not performed");
    expect_register(REG_GAIN_A1, 32'h0000_0007, 32'hFFFF_FFFF, "GAIN_A1 after frames not performed");
    expect_register(REG_INTLEN, 32'h0000_0002, 32'hFFFF_FFFF, "INTLEN after frames not performed");
    expect_refused(1'b0, "after frames not performed");
    ring_frame(OP_READ, 0, REG_ID, 32'h0, 9);
    ring_frame(OP_READ, 0, REG_WINDOW, 32'h0, 16);
    ring_frame(OP_WRITE, 0, REG_GAIN_A0, 32'h0000_0042, 8);
    ring_frame(OP_WRITE, 2, REG_GAIN_A0, 32'h0000_0BAD, 12);
    expect_register(REG_GAIN_A0, 32'h0000_0042, 32'hFFFF_FFFF, "GAIN_A0 after long frames");

    // commit held busy by a core in reset, and a second commit ignored
    ring_write(REG_GAIN_A0, 32'd0);
    ring_write(REG_GAIN_A1, 32'd0);
    ring_write(REG_WINDOW, WINDOW_RESET);
    ring_write(REG_INTLEN, 32'd2);
    @(negedge clk);
    rst_n = 1'b0;
    ring_write(REG_COMMIT, 32'd2);
    expect_register(REG_COMMIT, 32'd1, 32'd1, "COMMIT busy with a clear while the core is in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_release();
    wait_not_busy("clear after the core reset");
    @(negedge clk);
    rst_n = 1'b0;
    ring_write(REG_COMMIT, 32'd1);
    expect_register(REG_COMMIT, 32'd1, 32'd1, "COMMIT busy while the core is in reset");
    ring_write(REG_INTLEN, 32'd3);
    ring_write(REG_COMMIT, 32'd1);
    ring_idle(10);
    expect_register(REG_COMMIT, 32'd1, 32'd1, "COMMIT still busy");
    expect_register(REG_INTLEN, 32'd3, 32'hFFFF_FFFF, "INTLEN shadow");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_release();
    wait_not_busy("commit after the core reset");

    // a clear alone sends no shadows, so N = 2 stays pending although the INTLEN shadow holds 3
    ring_write(REG_COMMIT, 32'd2);
    wait_not_busy("clear with a commit pending");

    // the first commit (N = 2) must be the one in force
    begin_fresh(PACKETS_COMPUTED);
    compute_lags(512, 1023);
    computed_packets[0][0] = {16'd0, 8'(LAGS), 8'h08};
    computed_packets[0][1] = 32'h02D0_0000;
    computed_packets[0][2] = 32'd0;
    computed_packets[1][0] = {16'd1, 8'(LAGS), 8'h01};
    computed_packets[1][1] = 32'h02D0_0000;
    computed_packets[1][2] = 32'd0;
    for (int k = 0; k < LAGS; k++) begin
      computed_packets[1][3 + 2 * k] = 32'(lag_i[k]);
      computed_packets[1][4 + 2 * k] = 32'(lag_q[k]);
    end
    // sub-integration 0 is never VALID, so only its header is compared
    computed_words[0] = 3;
    computed_words[1] = PACKET_WORDS;
    dm_send_record(case_records[1], case_records[2], case_records[3]);
    start_pairs(1300);

    // Rate refreshes with the same rate change nothing on the pins. The port holds one record, so the next
    // one is taken only once the waiting one has been applied at a boundary.
    wait_pairs(100);
    dm_send_record(32'd0, 32'd0, 32'd0);
    if (next_pair > 120)
      fail($sformatf("record into an empty port taken only at pair %0d", next_pair));
    for (int boundary = 1; boundary <= 2; boundary++) begin
      dm_send_record(32'd0, 32'd0, 32'd0);
      $display("record behind a waiting one taken %0d cycles after pair %0d was presented",
               dm_first_word_cycle - pair_cycle[512 * boundary], 512 * boundary);
      if (dm_first_word_cycle <= pair_cycle[512 * boundary] || dm_first_word_cycle > pair_cycle[512 * boundary] + 8)
        fail($sformatf("record taken at cycle %0d, but the waiting one was applied with pair %0d at cycle %0d",
                       dm_first_word_cycle, 512 * boundary, pair_cycle[512 * boundary]));
    end
    wait_pairs(1300);
    wait_packet(1, 3000, "N = 2");
    if (received[2] || received[3])
      fail("more than two packets in 1,300 pairs at N = 2");
    if (packets_taken == 0 || last_sequence != 1)
      fail("packets at N = 2 not numbered 0 and 1");
    ring_idle(40);
    expect_register(REG_SEQUENCE, 32'd2, 32'hFFFF_FFFF, "SEQUENCE after 1,300 pairs at N = 2");
    tracker_error(1, LAGS - 2, peak, error);
    expect_register(REG_PEAK, {16'(error), 10'd0, 6'(peak)}, 32'hFFFF_FFFF, "PEAK of sub-integration 1 at N = 2");
    expect_register(REG_CORRECTION, 32'd0, 32'hFFFF_FFFF, "CORRECTION with gains 0");

    // sticky bits and counts, then the clear
    pulse_core_reset(4);
    wait_core_release();
    ring_write(REG_INTLEN, 32'd1);
    ring_write(REG_COMMIT, 32'd1);
    wait_not_busy("commit N = 1");
    begin_fresh(PACKETS_CASE);
    packet_strict = 1'b0;
    @(negedge clk);
    ready_mode = READY_LOW;
    dm_send_record(case_records[1], case_records[2], case_records[3]);
    errors_pending = 5;
    start_pairs(STALL_PAIRS);
    wait_pairs(STALL_PAIRS);
    repeat (400)
      @(posedge clk);
    if (errors_pending != 0)
      fail("bench did not place its pairing errors");
    ring_idle(40);
    expect_register(REG_STATUS, 32'h3C, 32'hFFFF_FFFF, "STATUS with a drop and pairing errors");
    expect_register(REG_COUNTS, {16'd1, 16'd5}, 32'hFFFF_FFFF, "COUNTS with a drop and pairing errors");
    expect_register(REG_SEQUENCE, 32'(SLOTS), 32'hFFFF_FFFF, "SEQUENCE with every slot full");
    expect_register(REG_DELAY, 32'h02D0_0000, 32'hFFFF_FFFF, "DELAY");
    ring_write(REG_COMMIT, 32'd2);
    ring_idle(40);
    expect_register(REG_STATUS, 32'h30, 32'hFFFF_FFFF, "STATUS after the clear");
    expect_register(REG_COUNTS, 32'd0, 32'hFFFF_FFFF, "COUNTS after the clear");
    expect_register(REG_COMMIT, 32'd0, 32'hFFFF_FFFF, "COMMIT after the clear");
    @(negedge clk);
    ready_mode = READY_RANDOM;
    wait_packet(SLOTS - 1, 8000, "draining every slot");
    for (int s = 0; s < SLOTS; s++)
      if (!received[s])
        fail($sformatf("packet %0d missing after the stall", s));
    if (received[SLOTS])
      fail("packet of the dropped sub-integration arrived");
    ring_write(REG_COMMIT, 32'd3);
    wait_not_busy("commit and clear together");
    ring_idle(40);
    expect_register(REG_STATUS, 32'h30, 32'hFFFF_FFFF, "STATUS after commit and clear");
    expect_register(REG_COUNTS, 32'd0, 32'hFFFF_FFFF, "COUNTS after commit and clear");

    // frames keep passing while the core works
    start_ring_background();
    ring_idle(60);
    stop_ring_background();

    // readout held near the end of each packet while the tracker reads the banks
    pulse_core_reset(4);
    wait_core_release();
    begin_fresh(PACKETS_CASE);
    packet_strict = 1'b0;
    @(negedge clk);
    ready_mode = READY_TAIL;
    dm_send_record(case_records[1], case_records[2], case_records[3]);
    start_pairs(256 * (TAIL_PACKETS + 2));
    wait_pairs(256 * (TAIL_PACKETS + 2));
    wait_packet(TAIL_PACKETS - 1, 2000, "tail sweep");
    for (int s = 0; s < TAIL_PACKETS; s++)
      if (!received[s])
        fail($sformatf("packet %0d missing in the tail sweep", s));

    // The next packet now waits for a release that never comes, so rst_n cuts it off mid-packet.
    repeat (200)
      @(posedge clk);
    if (!ro_tvalid || ro_tready)
      fail("no packet held before the core reset");
    pulse_core_reset(4);
    wait_core_release();
    @(negedge clk);
    ready_mode = READY_RANDOM;
    fresh_centre(FRESH_PAIRS, 1'b1);

    // A first record applied at pair 300 leaves sub-integration 1 not VALID and 2 VALID, however late
    // their packets are read.
    pulse_core_reset(4);
    wait_core_release();
    begin_fresh(PACKETS_SHAPE);
    pair_check_on = 1'b0;
    @(negedge clk);
    ready_mode = READY_LOW;
    start_pairs(1100);
    wait_pairs(300);
    dm_send_record(case_records[1], case_records[2], case_records[3]);
    wait_pairs(1100);
    @(negedge clk);
    ready_mode = READY_HIGH;
    wait_packet(2, 2000, "first record at pair 300");
    if (received_flags[1][0] !== 1'b0 || received_flags[2][0] !== 1'b1)
      fail($sformatf("VALID of packets 1 and 2 is %b and %b after a first record at pair 300, expected 0 and 1",
                     received_flags[1][0], received_flags[2][0]));
  endtask

  // ---------------------------------------------------------------------------
  // directed run: resets
  // ---------------------------------------------------------------------------

  // A fresh start of the centre case: record in the first cycle, pairs, packets 0 and 1 compared.
  task automatic centre_record();
    begin_fresh(PACKETS_CASE);
    packet_strict = 1'b0;
    dm_send_record(case_records[1], case_records[2], case_records[3]);
  endtask

  task automatic centre_pairs(input int pairs, input bit wait_done);
    start_pairs(pairs);
    if (wait_done) begin
      wait_pairs(pairs);
      wait_packet(1, 2000, "fresh start");
    end
  endtask

  task automatic fresh_centre(input int pairs, input bit wait_done);
    centre_record();
    centre_pairs(pairs, wait_done);
  endtask

  task automatic junk_records();
    while (junk_on && rst_n) begin
      dm_send_record({draw(RNG_MISC) & 32'h8000_0FFF}, draw(RNG_MISC), draw(RNG_MISC) >>> 4);
      repeat (draw_below(RNG_MISC, 50))
        @(posedge clk);
    end
  endtask

  // Random frames, this node's shadows and commits among them. Commits keep N = 1 so that a late one
  // cannot move the sub-integration boundaries of the fresh start that follows.
  task automatic junk_ring();
    logic [31:0] data;
    while (ring_junk_on && ring_rst_n) begin
      data = draw(RNG_RING);
      case (draw_below(RNG_RING, 8))
        0: ring_write(REG_GAIN_A0, data);
        1: ring_write(REG_GAIN_A1, data);
        2: ring_write(REG_WINDOW, {18'd0, 6'(1 + draw_below(RNG_RING, LAGS + 8)), 2'd0,
                                   6'(draw_below(RNG_RING, LAGS))});
        3: ring_write(REG_INTLEN, {31'd0, data[0]});
        4: ring_write(REG_COMMIT, {30'd0, data[1:0]});
        5: ring_frame(OP_WRITE, 0, REG_GAIN_A1, data, 1 + int'(draw_below(RNG_RING, 5)));
        default: ring_background_frame();
      endcase
    end
  endtask

  task automatic junk_phase_start();
    pair_check_on = 1'b0;
    packet_mode = PACKETS_SHAPE;
    ready_mode = READY_RANDOM;
    junk_on = 1'b1;
    ring_junk_on = 1'b1;
    fork
      junk_records();
      junk_ring();
    join_none
  endtask

  task automatic junk_phase_stop();
    junk_on = 1'b0;
    ring_junk_on = 1'b0;
    wait (!ring_lock);
    @(negedge clk);
    dm_valid = 1'b0;
  endtask

  int peak_old = 0;
  int error_old = 0;
  int peak_new [2];
  int error_new [2];
  int trial_new = 0;
  int trial_old = 0;
  localparam int TRIAL_GAIN_A0 = 5;
  localparam int TRIAL_GAIN_A1 = -3;

  // Both trial windows leave out the centre cell, so each moves the peak away from the reset window's.
  localparam int LATE_FIRST = CENTRE + 4;
  localparam int LATE_LAST = LAGS - 4;
  localparam int EARLY_FIRST = 2;
  localparam int EARLY_LAST = CENTRE - 2;

  function automatic logic [31:0] trial_window(input int trial);
    return (trial % 2 == 0) ? {18'd0, 6'(LATE_LAST), 2'd0, 6'(LATE_FIRST)}
                            : {18'd0, 6'(EARLY_LAST), 2'd0, 6'(EARLY_FIRST)};
  endfunction

  // The update of sub-integration 1 shows the configuration in force: reset values, or the committed one whole.
  task automatic trial_outcome(input string what, input int trial);
    logic [31:0] peak;
    logic [31:0] correction;
    int polls;
    int set;
    set = trial % 2;
    wait_pairs(FRESH_PAIRS);
    peak = 32'd0;
    polls = 0;
    while (peak[5:0] == 6'd0 && polls < 40) begin
      ring_read(REG_PEAK, peak);
      polls = polls + 1;
    end
    ring_read(REG_CORRECTION, correction);
    wait_packet(1, 2000, what);
    if (peak == {16'(error_old), 10'd0, 6'(peak_old)} && correction == 32'd0) begin
      trial_old = trial_old + 1;
      $display("%s: configuration not applied", what);
    end else if (peak == {16'(error_new[set]), 10'd0, 6'(peak_new[set])}
                 && $signed(correction) == TRIAL_GAIN_A0 * error_new[set]) begin
      trial_new = trial_new + 1;
      $display("%s: configuration applied", what);
    end else begin
      fail($sformatf("%s: PEAK %h CORRECTION %h match neither the old configuration (%h, 0) nor the new one (%h, %h)",
                     what, peak, correction, {16'(error_old), 10'd0, 6'(peak_old)},
                     {16'(error_new[set]), 10'd0, 6'(peak_new[set])}, TRIAL_GAIN_A0 * error_new[set]));
    end
  endtask

  task automatic write_trial_shadows(input int trial);
    ring_write(REG_GAIN_A0, 32'(TRIAL_GAIN_A0));
    ring_write(REG_GAIN_A1, 32'(TRIAL_GAIN_A1) & 32'hFFFF);
    ring_write(REG_WINDOW, trial_window(trial));
    ring_write(REG_INTLEN, 32'd1);
  endtask

  task automatic core_reset_trial(input int offset);
    string what;
    what = $sformatf("rst_n %0d clk cycles after the commit", offset);
    pairs_on = 1'b0;
    ring_write(REG_WINDOW, trial_window(offset));
    fork
      ring_write(REG_COMMIT, 32'd1);
      begin
        @(ring_frame_sent);
        repeat (offset)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        hold_core_cycles(4);
        rst_n = 1'b1;
      end
    join
    wait_core_release();
    fork
      centre_record();
      wait_not_busy(what);
    join
    centre_pairs(FRESH_PAIRS, 1'b0);
    trial_outcome(what, offset);
  endtask

  // offset in clk cycles, so the ring reset meets the crossing in every phase of its ring cycles
  task automatic ring_reset_trial(input int offset);
    string what;
    what = $sformatf("ring_rst_n %0d clk cycles after the commit", offset);
    pulse_core_reset(4);
    wait_core_release();
    write_trial_shadows(offset);
    fork
      ring_write(REG_COMMIT, 32'd1);
      begin
        @(ring_frame_sent);
        repeat (offset)
          @(posedge clk);
        @(negedge clk);
        ring_rst_n = 1'b0;
        hold_ring_cycles(4);
        ring_rst_n = 1'b1;
      end
    join
    wait_ring_release();
    wait_not_busy(what);
    ring_idle(20);
    fresh_centre(FRESH_PAIRS, 1'b0);
    trial_outcome(what, offset);
  endtask

  task automatic run_reset();
    logic [31:0] value;
    load_case("centre");
    ready_mode = READY_RANDOM;

    // expected tracker results for sub-integration 1 of the centre case
    compute_lags(256, 511);
    tracker_error(1, LAGS - 2, peak_old, error_old);
    tracker_error(LATE_FIRST, LATE_LAST, peak_new[0], error_new[0]);
    tracker_error(EARLY_FIRST, EARLY_LAST, peak_new[1], error_new[1]);
    $display("sub-integration 1: reset window peak %0d error %0d, window %0d..%0d peak %0d error %0d, %s",
             peak_old, error_old, LATE_FIRST, LATE_LAST, peak_new[0], error_new[0],
             $sformatf("window %0d..%0d peak %0d error %0d", EARLY_FIRST, EARLY_LAST, peak_new[1], error_new[1]));

    // both resets from power-up at their minimum length, junk on every input
    reset_junk_on = 1'b1;
    dm_valid = 1'b1;
    dm_data = 32'h8000_07D0;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h01;
    hold_ring_cycles(4);
    ring_in_valid = 1'b0;
    dm_valid = 1'b0;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    reset_junk_on = 1'b0;
    fork
      begin
        wait_core_release();
        fresh_centre(FRESH_PAIRS, 1'b1);
      end
      begin
        wait_ring_release();
        expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first ring cycle after power-up");
      end
    join

    // rst_n alone in mid-traffic while the ring carries frames
    start_ring_background();
    start_pairs(3000);
    wait_pairs(700 + int'(draw_below(RNG_MISC, 300)));
    reset_junk_on = 1'b1;
    pulse_core_reset(4);
    reset_junk_on = 1'b0;
    wait_core_release();
    fresh_centre(FRESH_PAIRS, 1'b1);

    // ring_rst_n alone in mid-traffic while the core keeps going
    pair_stop = 1700;
    stop_ring_background();
    ring_write(REG_GAIN_A0, 32'h0000_1234);
    ring_write(REG_WINDOW, 32'h0000_1405);
    ring_write(REG_INTLEN, 32'd3);
    expect_register(REG_GAIN_A0, 32'h0000_1234, 32'hFFFF_FFFF, "GAIN_A0 before the ring reset");
    fork
      ring_frame(OP_WRITE, 0, REG_GAIN_A1, 32'h0000_7777, 6);
      begin
        repeat (3)
          @(posedge ring_clk);
        #(RING_PERIOD * 0.37);
        ring_rst_n = 1'b0;
        hold_ring_cycles(4);
        ring_rst_n = 1'b1;
      end
    join
    wait_ring_release();
    expect_register(REG_GAIN_A0, 32'd0, 32'hFFFF_FFFF, "GAIN_A0 in the first ring cycle after the ring reset");
    expect_register(REG_GAIN_A1, 32'd0, 32'hFFFF_FFFF, "GAIN_A1 written by a frame the reset cut");
    expect_register(REG_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, "WINDOW after the ring reset");
    expect_register(REG_INTLEN, 32'd1, 32'hFFFF_FFFF, "INTLEN after the ring reset");
    ring_write(REG_COMMIT, 32'd1);
    wait_not_busy("first commit after the ring reset");
    ring_idle(30);
    ring_read(REG_SEQUENCE, value);
    if (int'(value) > next_pair / 256 || int'(value) + 1 < next_pair / 256)
      fail($sformatf("SEQUENCE %0d after %0d pairs, following a ring reset", value, next_pair));
    start_ring_background();
    wait_pairs(1700);
    wait_packet(4, 2000, "core through the ring reset");

    // The status copy restarts from 0 at a ring reset and is then refreshed from the running core.
    pair_stop = 3000;
    wait_pairs(1800 + int'(draw_below(RNG_MISC, 200)));
    stop_ring_background();
    pulse_ring_reset(4);
    wait_ring_release();
    expect_register(REG_DELAY, 32'd0, 32'hFFFF_FFFF, "DELAY copy in the first ring cycle after a ring reset");
    ring_idle(30);
    expect_register(REG_DELAY, 32'h02D0_0000, 32'hFFFF_FFFF, "DELAY copy refreshed after a ring reset");

    // both together at their minimum length
    pulse_both_resets(4);
    fork
      begin
        wait_core_release();
        fresh_centre(FRESH_PAIRS, 1'b1);
      end
      begin
        wait_ring_release();
        expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first ring cycle after both resets");
      end
    join

    // from a random state: rst_n alone, ring_rst_n alone, both
    junk_phase_start();
    repeat (300 + draw_below(RNG_MISC, 300))
      @(negedge clk);
    junk_on = 1'b0;
    ring_junk_on = 1'b0;
    pulse_core_reset(4);
    junk_phase_stop();
    wait_core_release();
    fresh_centre(FRESH_PAIRS, 1'b1);
    ring_read(REG_GAIN_A0, value);
    ring_read(REG_WINDOW, value);

    junk_phase_start();
    repeat (300 + draw_below(RNG_MISC, 300))
      @(negedge clk);
    ring_junk_on = 1'b0;
    pulse_ring_reset(4);
    wait_ring_release();
    expect_register(REG_WINDOW, WINDOW_RESET, 32'hFFFF_FFFF, "WINDOW in the first ring cycle after a ring reset");
    expect_register(REG_COMMIT, 32'd0, 32'hFFFF_FFFE, "COMMIT after a ring reset");
    junk_on = 1'b0;
    pulse_core_reset(4);
    junk_phase_stop();
    wait_core_release();
    fresh_centre(FRESH_PAIRS, 1'b1);

    junk_phase_start();
    repeat (300 + draw_below(RNG_MISC, 300))
      @(negedge clk);
    junk_on = 1'b0;
    ring_junk_on = 1'b0;
    pulse_both_resets(4);
    junk_phase_stop();
    fork
      begin
        wait_core_release();
        fresh_centre(FRESH_PAIRS, 1'b1);
      end
      begin
        wait_ring_release();
        expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after both resets from a random state");
      end
    join

    // a reset in each cycle of a configuration transfer
    @(negedge clk);
    ready_mode = READY_HIGH;
    write_trial_shadows(0);
    for (int offset = 0; offset < core_trials; offset++)
      core_reset_trial(offset);
    for (int offset = 0; offset < ring_trials; offset++)
      ring_reset_trial(offset);

    // and a commit with no reset afterwards must be applied
    pulse_core_reset(4);
    wait_core_release();
    write_trial_shadows(0);
    ring_write(REG_COMMIT, 32'd1);
    wait_not_busy("commit after the trials");
    fresh_centre(FRESH_PAIRS, 1'b0);
    trial_new = 0;
    trial_old = 0;
    trial_outcome("commit after the trials", 0);
    if (trial_new != 1)
      fail("commit after the reset trials not applied");

    // the same with a pair on every second cycle only
    pulse_core_reset(4);
    wait_core_release();
    ring_write(REG_COMMIT, 32'd1);
    wait_not_busy("commit before pairs on every second cycle");
    alternate_on = 1'b1;
    fresh_centre(FRESH_PAIRS, 1'b0);
    trial_new = 0;
    trial_old = 0;
    trial_outcome("pairs on every second cycle", 0);
    alternate_on = 1'b0;
    if (trial_new != 1)
      fail("commit not applied with pairs on every second cycle");
  endtask

  // ---------------------------------------------------------------------------
  // directed run: stations stopped just after a sub-integration finishes
  // ---------------------------------------------------------------------------

  // Both stations stop once LAGS/2 + 1 pairs of sub-integration s + 1 are in, which finishes s, and stay
  // silent until the bound below has passed. The lag count comes from ID, so the stop points follow the design.
  task automatic run_tail();
    logic [31:0] value;
    int lags;
    int finishing;
    int length;
    int last_stop;
    longint bound;
    longint deadline;
    load_case("tail");
    check_model_sums();
    gaps_on = 1'b0;
    alternate_on = 1'b0;
    errors_injected = 0;
    ready_mode = READY_HIGH;
    power_up(1'b0);

    ring_read(REG_ID, value);
    lags = int'(value[15:8]);
    if (lags != LAGS)
      fail($sformatf("ID gives %0d lags, but the bench and its cases are built for %0d", lags, LAGS));

    begin_fresh(PACKETS_CASE);
    packet_strict = 1'b1;
    dm_send_record(case_records[1], case_records[2], case_records[3]);

    last_stop = case_nstart - 3;
    for (int s = 2; s <= last_stop; s++) begin
      finishing = int'(case_starts[s + 1]) + lags / 2;
      start_pairs(finishing + 1);
      wait_pairs(finishing + 1);

      // A commit for s + 2 lands while the stations are stopped inside s + 1.
      for (int c = 0; c < case_nc; c++)
        if (case_commits[6 * c] == 32'(s + 2)) begin
          write_commit_shadows(c);
          ring_write(REG_COMMIT, 32'd1);
          wait_not_busy("commit while the stations are stopped");
        end

      // Bound on the last word, in cycles after the finishing pair was presented. The tracker must be
      // done before the first pair of s + 2 reaches the NCO, which with a pair on every cycle is
      // length - LAGS/2 + 1 cycles after the finishing pair. The packet follows at one word per cycle.
      length = int'(case_starts[s + 2] - case_starts[s + 1]);
      bound = longint'(length - lags / 2 + 1 + PACKET_WORDS);
      deadline = pair_cycle[finishing] + bound;
      while (core_cycle <= deadline + 2)
        @(negedge clk);

      if (!received[s]) begin
        fail($sformatf("packet %0d not complete %0d cycles after pair %0d, the last of %0d pairs of sub-integration %0d",
                       s, bound, finishing, lags / 2 + 1, s + 1));
      end else begin
        $display("tail: packet %0d from %0d to %0d cycles after pair %0d, bound %0d", s,
                 packet_first_cycle[s] - pair_cycle[finishing], packet_last_cycle[s] - pair_cycle[finishing],
                 finishing, bound);
        if (packet_last_cycle[s] > deadline)
          fail($sformatf("packet %0d complete %0d cycles after pair %0d, bound %0d", s,
                         packet_last_cycle[s] - pair_cycle[finishing], finishing, bound));
        if (packet_last_cycle[s] - packet_first_cycle[s] != PACKET_WORDS - 1)
          fail($sformatf("packet %0d took %0d cycles with ro_tready high and the tracker idle", s,
                         packet_last_cycle[s] - packet_first_cycle[s] + 1));
      end
      if (last_sequence > s)
        fail($sformatf("packet %0d streamed before its sub-integration finished", last_sequence));
    end

    for (int s = 0; s <= last_stop; s++)
      if (!received[s])
        fail($sformatf("packet %0d never arrived", s));
    $display("case tail: %0d pairs, stops after sub-integrations 2 to %0d", next_pair, last_stop);
  endtask

  task automatic run_short();
    if (test_name == "tail")
      run_tail();
    else
      run_case();
  endtask

  // ---------------------------------------------------------------------------
  // verdict
  // ---------------------------------------------------------------------------

  task automatic finish_bench();
    real rate;
    longint window;
    longint products;
    longint sustained;
    int first_valid;
    int last_valid;
    if (finished)
      return;
    finished = 1'b1;
    if (test_name == "workload") begin
      window = (last_out_cycle > first_out_cycle) ? last_out_cycle - first_out_cycle + 1 : 0;
      rate = (window > 0) ? real'(pairs_out) / real'(window) : 0.0;
      $display("FIGURE pairs_per_cycle %0.4f", rate);
      $display("FIGURE pair_latency_cycles %0d", max_latency);

      // lag products of the delivered packets
      products = 0;
      first_valid = -1;
      last_valid = -1;
      for (int s = 0; s < MAX_SUBINTS; s++) begin
        products = products + longint'(delivered_lags[s]) * subint_pairs[s];
        if (delivered_lags[s] > 0 && subint_pairs[s] > 0) begin
          if (first_valid < 0)
            first_valid = s;
          last_valid = s;
        end
      end

      // The sustained window runs from the first pair of the first sub-integration delivered VALID to the last
      // pair of the last one. Sub-integrations between them stay in it even when their packet never came.
      sustained = (first_valid >= 0) ? subint_last_cycle[last_valid] - subint_first_cycle[first_valid] + 1 : 0;
      if (products == 0 || sustained <= 0)
        fail($sformatf("lag products per cycle not measured (%0d products, %0d cycles)", products, sustained));
      rate = (window > 0) ? real'(products) / real'(window) : 0.0;
      $display("lag products: %0d in valid packets, %0.4f per cycle over the %0d cycles of the east pairs", products,
               rate, window);
      rate = (sustained > 0) ? real'(products) / real'(sustained) : 0.0;
      $display("sustained window: sub-integrations %0d to %0d, %0d cycles", first_valid, last_valid, sustained);
      $display("FIGURE lag_products_per_cycle %0.4f", rate);
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("%s: %0d pairs out, largest latency %0d, %0d packets, %0d dm words, %0d errors", test_name, pairs_out,
             max_latency, packets_taken, dm_words_taken, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    real watchdog;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 13.333;
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase))
      ring_phase = 3.7 + real'((seed * 37) % 71) + 0.013 * real'(seed % 7);
    if (!$value$plusargs("ring_jitter_ns=%f", ring_jitter))
      ring_jitter = 0.3;
    if (!$value$plusargs("edge_from=%d", edge_from))
      edge_from = -6;
    if (!$value$plusargs("core_trials=%d", core_trials))
      core_trials = 36;
    if (!$value$plusargs("ring_trials=%d", ring_trials))
      ring_trials = 48;
    for (int stream = 0; stream < 5; stream++)
      rng_state[stream] = seed_stream(stream + 1);
    for (int i = 0; i < 2; i++) begin
      computed_words[i] = 0;
      for (int word = 0; word < PACKET_WORDS; word++)
        computed_packets[i][word] = 32'd0;
      peak_new[i] = 0;
      error_new[i] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      edge_done_boundary[i] = 0;
      edge_done_cycle[i] = 0;
    end
    for (int i = 0; i < 16; i++)
      tx_bytes[i] = 8'd0;
    for (int i = 0; i < 64; i++) begin
      rx_bytes[i] = 8'd0;
      rx_frame[i] = 8'd0;
    end
    $display("test %s seed %0d clk %0.3f ns ring phase %0.3f ns jitter %0.3f ns", test_name, seed, clk_period,
             ring_phase, ring_jitter);

    case (test_name)
      "ring": watchdog = 80000.0;
      "reset": watchdog = 60000.0 + 2500.0 * (core_trials + ring_trials);
      default: watchdog = 60000.0;
    endcase
    // Both pins start high with the clocks running and fall once each synchronizer has passed a 1, so the
    // reset acts on a random start state. A synchronized reset net that started low would never fall, and
    // the flops on gated clocks, which see no edge while the core is in reset, would keep their start values.
    #0.5;
    setup_done = 1'b1;

    // rst_n alone at its minimum length from power-up
    // The pin falls once the core synchronizer has passed a 1, after two clk edges, so that this reset acts
    // on the state the core powered up with. The reset run starts with both resets together instead.
    if (test_name != "reset") begin
      repeat (2)
        @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      hold_core_cycles(4);
      rst_n = 1'b1;
      wait_core_release();
      repeat (20)
        @(posedge clk);
    end

    repeat (3)
      @(posedge ring_clk);
    #(RING_PERIOD * 0.25);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(watchdog * clk_period + (test_name == "ring" || test_name == "reset" ? 0.0 : 3.0 * clk_period * MAX_PAIRS));
        fail("watchdog: the run did not finish");
        finish_bench();
      end
      begin
        wait (error_count >= 40);
        $display("stopping after %0d errors", error_count);
        finish_bench();
      end
    join_none

    case (test_name)
      "ring": run_ring();
      "reset": run_reset();
      default: begin
        run_short();
        // Sign-off takes twelve runs at most, so a short case can follow another one after a fresh power-up.
        if ($value$plusargs("then=%s", test_name))
          run_short();
      end
    endcase
    finish_bench();
  end

endmodule
