// The sub-integration table keeps the packet header of every slot and decides VALID.
// Header fields are written at the first pair and the clamp flags at the end. VALID
// needs A' for every pair from LAGS pairs before the first pair to LAGS/2 pairs after
// the last, so we close that window during the next sub-integration. Once all four
// bank engines have reported a sub-integration, one fin event goes to the tracker.
module xcor_subint_table #(
  parameter LAGS = 32
) (
  input clk,
  input rst_n,

  input pair,
  input subint_start,
  input [3:0] slot,
  input drop,
  input filled,
  input delay_loaded,
  input held_high,
  input held_low,

  input [15:0] sequence_number,
  input [31:0] start_delay,
  input [31:0] rate,

  input [3:0] tbl_slot,
  output [31:0] tbl_word0,
  output [31:0] tbl_word1,
  output [31:0] tbl_word2,

  input [3:0] done_valid,
  input [15:0] done_slot,
  input [3:0] done_drop,

  output fin_valid,
  output [3:0] fin_slot,
  output fin_drop,
  output fin_update_ok
);

  localparam SLOTS = (512 / LAGS > 16) ? 16 : 512 / LAGS;
  localparam integer WINDOW_REST = LAGS / 2 - 2;

  // stage 2 copies of the pair's flags
  reg pair_q;
  reg start_q;
  reg [3:0] slot_q;
  reg drop_q;
  reg filled_q;
  reg loaded_q;
  reg high_q;
  reg low_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= 1'b0;
      start_q <= 1'b0;
      slot_q <= 4'd0;
      drop_q <= 1'b0;
      filled_q <= 1'b0;
      loaded_q <= 1'b0;
      high_q <= 1'b0;
      low_q <= 1'b0;
    end else begin
      pair_q <= pair;
      start_q <= subint_start;
      slot_q <= slot;
      drop_q <= drop;
      filled_q <= filled;
      loaded_q <= delay_loaded;
      high_q <= held_high;
      low_q <= held_low;
    end
  end

  // run of filled pairs before this one, up to LAGS
  reg [5:0] run;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      run <= 6'd0;
    else if (pair_q) begin
      if (!filled_q)
        run <= 6'd0;
      else if (run != LAGS[5:0])
        run <= run + 6'd1;
    end
  end

  // sub-integration in progress
  reg current_open;
  reg [3:0] current_slot;
  reg current_drop;
  reg current_valid;
  reg current_loaded;
  reg current_high;
  reg current_low;

  // previous sub-integration, whose window is still open
  reg previous_open;
  reg [3:0] previous_slot;
  reg previous_drop;
  reg previous_valid;
  reg previous_loaded;
  reg [4:0] previous_left;

  wire starting = pair_q & start_q;
  wire closing = pair_q & ~start_q & previous_open & (previous_left == 5'd0);
  wire closed_valid = previous_valid & filled_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_open <= 1'b0;
      current_slot <= 4'd0;
      current_drop <= 1'b0;
      current_valid <= 1'b0;
      current_loaded <= 1'b0;
      current_high <= 1'b0;
      current_low <= 1'b0;
    end else if (starting) begin
      current_open <= 1'b1;
      current_slot <= slot_q;
      current_drop <= drop_q;
      current_valid <= filled_q & (run == LAGS[5:0]);
      current_loaded <= 1'b0;
      current_high <= high_q;
      current_low <= low_q;
    end else if (pair_q) begin
      current_valid <= current_valid & filled_q;
      current_loaded <= current_loaded | loaded_q;
      current_high <= current_high | high_q;
      current_low <= current_low | low_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_open <= 1'b0;
      previous_slot <= 4'd0;
      previous_drop <= 1'b0;
      previous_valid <= 1'b0;
      previous_loaded <= 1'b0;
      previous_left <= 5'd0;
    end else if (starting) begin
      previous_open <= current_open;
      previous_slot <= current_slot;
      previous_drop <= current_drop;
      previous_valid <= current_valid & filled_q;
      previous_loaded <= current_loaded | loaded_q;
      previous_left <= WINDOW_REST[4:0];
    end else if (pair_q && previous_open) begin
      previous_valid <= previous_valid & filled_q;
      previous_left <= previous_left - 5'd1;
      if (previous_left == 5'd0)
        previous_open <= 1'b0;
    end
  end

  // outcome of the last closed sub-integration, kept for its fin event
  reg outcome_ok;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      outcome_ok <= 1'b0;
    else if (closing)
      outcome_ok <= closed_valid & ~previous_loaded;
  end

  // header table
  reg [15:0] sequence_table [0:SLOTS-1];
  reg [31:0] delay_table [0:SLOTS-1];
  reg [31:0] rate_table [0:SLOTS-1];
  reg [SLOTS-1:0] load_table;
  reg [SLOTS-1:0] high_table;
  reg [SLOTS-1:0] low_table;
  reg [SLOTS-1:0] valid_table;

  always @(posedge clk) begin
    if (starting && !drop_q) begin
      sequence_table[slot_q] <= sequence_number;
      delay_table[slot_q] <= start_delay;
      rate_table[slot_q] <= rate;
    end
  end

  integer s;

  always @(posedge clk) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (starting && !drop_q && slot_q == s[3:0])
        load_table[s] <= loaded_q;
      if (starting && current_open && !current_drop && current_slot == s[3:0]) begin
        high_table[s] <= current_high;
        low_table[s] <= current_low;
      end
      if (closing && !previous_drop && previous_slot == s[3:0])
        valid_table[s] <= closed_valid;
    end
  end

  // lookup for the readout
  wire [3:0] flags = {load_table[tbl_slot], low_table[tbl_slot], high_table[tbl_slot], valid_table[tbl_slot]};
  wire [31:0] word0 = {sequence_table[tbl_slot], LAGS[7:0], 4'd0, flags};

  generate
    if (SLOTS < 16) begin : g_short_table
      // slot numbers past the table read as zero rather than unknown
      wire slot_exists = ({1'b0, tbl_slot} < SLOTS[4:0]);
      assign tbl_word0 = slot_exists ? word0 : 32'd0;
      assign tbl_word1 = slot_exists ? delay_table[tbl_slot] : 32'd0;
      assign tbl_word2 = slot_exists ? rate_table[tbl_slot] : 32'd0;
    end else begin : g_full_table
      assign tbl_word0 = word0;
      assign tbl_word1 = delay_table[tbl_slot];
      assign tbl_word2 = rate_table[tbl_slot];
    end
  endgenerate

  // fin event once every bank engine has reported
  reg [3:0] reported;
  reg fin_valid_q;
  reg [3:0] fin_slot_q;
  reg fin_drop_q;
  reg fin_ok_q;

  wire [3:0] reported_now = reported | done_valid;
  wire all_reported = (reported_now == 4'hF);
  wire [1:0] last_group = done_valid[3] ? 2'd3 : done_valid[2] ? 2'd2 : done_valid[1] ? 2'd1 : 2'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported <= 4'd0;
      fin_valid_q <= 1'b0;
      fin_slot_q <= 4'd0;
      fin_drop_q <= 1'b0;
      fin_ok_q <= 1'b0;
    end else begin
      fin_valid_q <= all_reported;
      if (all_reported) begin
        reported <= 4'd0;
        fin_slot_q <= done_slot[last_group*4 +: 4];
        fin_drop_q <= done_drop[last_group];
        fin_ok_q <= outcome_ok;
      end else
        reported <= reported_now;
    end
  end

  assign fin_valid = fin_valid_q;
  assign fin_slot = fin_slot_q;
  assign fin_drop = fin_drop_q;
  assign fin_update_ok = fin_ok_q;

endmodule
