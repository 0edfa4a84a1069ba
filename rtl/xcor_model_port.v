// The delay-model port assembles three-word records (LOAD with the integer delay, the
// delay fraction, the rate) and holds one complete record until it is applied. Each
// word is registered at the north edge and clipped in the next cycle, so the NCO only
// sees final values. The first record after reset is applied on the next pair and
// always loads, and later ones wait for the first pair of a sub-integration.
module xcor_model_port (
  input clk,
  input rst_n,

  input [31:0] dm_data,
  input dm_valid,
  output dm_ready,

  input pair,
  input subint_start,
  input subint_next,

  output apply,
  output apply_load,
  output [43:0] record_delay,
  output record_at_high,
  output record_at_low,
  output [31:0] record_rate,
  output [31:0] record_rate_next,
  output record_next,
  output record_load,
  output model,
  output loop_clear,
  output delay_preload
);

  reg ready_q;
  reg [1:0] word_index;
  reg taken;
  reg [1:0] taken_index;
  reg [31:0] word;
  reg pending;
  reg model_q;
  reg clear_q;
  reg load_bit;

  wire accept = dm_valid & ready_q;
  wire last_accept = accept & (word_index == 2'd2);
  wire last_word = taken & (taken_index == 2'd2);
  wire pending_next = last_word | (pending & ~apply);

  assign apply = pending & pair & (subint_start | ~model_q);
  assign apply_load = apply & (load_bit | ~model_q);

  // A record's delay goes into D on the edge before the pair it applies to, so the
  // NCO takes every pair's address straight from its D register.
  assign delay_preload = pending_next & (subint_next | ~model_q) & (load_bit | ~model_q);

  // north edge register
  always @(posedge clk) begin
    word <= dm_data;
  end

  // word position and handshake
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      word_index <= 2'd0;
      taken <= 1'b0;
      taken_index <= 2'd0;
      pending <= 1'b0;
      model_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      if (accept) begin
        if (word_index == 2'd2)
          word_index <= 2'd0;
        else
          word_index <= word_index + 2'd1;
      end
      taken <= accept;
      taken_index <= word_index;
      pending <= pending_next;
      ready_q <= ~last_accept & ~pending_next;
      if (apply)
        model_q <= 1'b1;
      clear_q <= apply & apply_load;
    end
  end

  assign dm_ready = ready_q;
  assign model = model_q;
  assign loop_clear = clear_q;

  // word 0: LOAD and integer delay, classified against DMIN = 8 and DMAX = 4080
  reg [11:0] delay_int;
  reg int_below;
  reg int_at_min;
  reg int_at_max;
  reg int_above;

  always @(posedge clk) begin
    if (taken && taken_index == 2'd0) begin
      load_bit <= word[31];
      delay_int <= word[11:0];
      int_below <= (word[11:3] == 9'd0);
      int_at_min <= (word[11:0] == 12'd8);
      int_at_max <= (word[11:0] == 12'd4080);
      int_above <= (word[11:0] > 12'd4080);
    end
  end

  // word 1: fraction, and the clipped delay
  reg [43:0] delay_q;
  reg at_high_q;
  reg at_low_q;

  wire fraction_zero = (word == 32'd0);
  wire clip_low = int_below;
  wire clip_high = int_above | (int_at_max & ~fraction_zero);

  always @(posedge clk) begin
    if (taken && taken_index == 2'd1) begin
      if (clip_low)
        delay_q <= {12'd8, 32'd0};
      else if (clip_high)
        delay_q <= {12'd4080, 32'd0};
      else
        delay_q <= {delay_int, word};
      at_high_q <= int_above | int_at_max;
      at_low_q <= int_below | (int_at_min & fraction_zero);
    end
  end

  // word 2: rate, clipped to +-2^30
  reg [31:0] rate_q;
  reg [31:0] rate_clipped;

  always @(*) begin
    if (~word[31] & word[30] & (word[29:0] != 30'd0))
      rate_clipped = 32'h4000_0000;
    else if (word[31] & ~word[30])
      rate_clipped = 32'hC000_0000;
    else
      rate_clipped = word;
  end

  wire [31:0] rate_next = last_word ? rate_clipped : rate_q;

  always @(posedge clk) begin
    rate_q <= rate_next;
  end

  assign record_delay = delay_q;
  assign record_at_high = at_high_q;
  assign record_at_low = at_low_q;
  assign record_rate = rate_q;

  // the record as it stands after this edge, for the NCO's step
  assign record_rate_next = rate_next;
  assign record_next = pending | last_word;
  assign record_load = load_bit;

endmodule
