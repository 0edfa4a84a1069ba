// The delay NCO holds the delay D (12 integer and 32 fraction bits), reads the buffer
// for each pair at p = n - D and then steps D by the rate of the sub-integration,
// r = R + c, which is fixed at its first pair. The step D + r is one add in one cycle,
// because the address must move on the very pair it delays. We form the step of the
// next pair one edge ahead, and a loaded delay is written into D on the edge before its
// first pair, so the address, the add and the clamp start only from registers.
module xcor_delay_nco (
  input clk,
  input rst_n,

  input pair,
  input subint_start,
  input subint_next,
  input [11:0] pair_index,
  input pair_wrapped,

  input apply,
  input [43:0] record_delay,
  // the limit flags of a loaded delay are read back from D
  /* verilator lint_off UNUSEDSIGNAL */
  input record_at_high,
  input record_at_low,
  /* verilator lint_on UNUSEDSIGNAL */
  input [31:0] record_rate,
  input [31:0] record_rate_next,
  input record_next,
  input record_load,
  input model,
  input delay_preload,

  input [31:0] loop_y_next,
  input status_clear,

  output [39:0] tap_rows,
  output [1:0] tap_base,
  output [5:0] phase,
  output filled,
  output held_high,
  output held_low,

  output [31:0] rate,
  output [31:0] start_delay,
  output lim_high,
  output lim_low,
  output [31:0] status_delay,
  output status_filled,
  output clamp_high_sticky,
  output clamp_low_sticky
);

  reg [43:0] delay_q;
  reg [31:0] model_rate_q;
  reg [31:0] rate_q;

  // delay of this pair
  wire [11:0] delay_int = delay_q[43:32];
  wire [31:0] delay_fraction = delay_q[31:0];

  // D was clipped on load, so its limits follow from D alone
  wire at_high = (delay_q[43:36] == 8'hFF);
  wire at_low = (delay_q[43:35] == 9'd0) | ((delay_q[43:32] == 12'd8) & (delay_q[31:0] == 32'd0));

  // step of this pair, registered
  reg [31:0] step_q;
  reg rate_update_q;

  wire step_up = ~step_q[31] & (step_q != 32'd0);
  wire step_down = step_q[31];
  wire hold_high = step_up & at_high;
  wire hold_low = step_down & at_low;

  // A zero step leaves D where it is whether held or not, so the hold select skips
  // the zero test and only the flags use it.
  wire hold = step_q[31] ? at_low : at_high;
  wire [43:0] stepped = delay_q + {{12{step_q[31]}}, step_q};
  wire [43:0] delay_next = hold ? delay_q : stepped;

  // Step of the next pair, R + c at the first pair of a sub-integration, else the held r.
  // R and Y are taken at their values after this edge. The record's LOAD bit never
  // changes while a record is complete, so its current value serves.
  wire first_record_next = record_next & ~model & ~apply;
  wire rate_update_next = subint_next | first_record_next;
  wire [31:0] model_rate_next = record_next ? record_rate_next : model_rate_q;
  wire with_correction = apply | ~record_next | (model & ~record_load);
  wire [31:0] corrected = model_rate_next + loop_y_next;
  wire [31:0] first_step = with_correction ? corrected : model_rate_next;
  wire [31:0] rate_next = (pair & rate_update_q) ? step_q : rate_q;
  wire [31:0] step_next = rate_update_next ? first_step : rate_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 32'd0;
      rate_update_q <= 1'b1;
    end else begin
      step_q <= step_next;
      rate_update_q <= rate_update_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= 44'd0;
    end else if (delay_preload) begin
      delay_q <= record_delay;
    end else if (pair) begin
      delay_q <= delay_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_rate_q <= 32'd0;
      rate_q <= 32'd0;
    end else if (pair) begin
      if (apply)
        model_rate_q <= record_rate;
      if (rate_update_q)
        rate_q <= step_q;
    end
  end

  // Tap rows. Macro m reads row (q + 2 - m) / 4 with q = w - D_int - (fraction != 0),
  // and the borrow enters as the adder's carry.
  wire borrow = (delay_fraction != 32'd0);
  wire [11:0] inverse = ~delay_int;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_row
      wire [11:0] write_offset = pair_index + 12'd2 - m;
      /* verilator lint_off UNUSEDSIGNAL */
      wire [12:0] position = {write_offset, 1'b1} + {inverse, ~borrow};
      /* verilator lint_on UNUSEDSIGNAL */
      assign tap_rows[m*10 +: 10] = position[12:3];
    end
  endgenerate

  // q - 1 modulo 4 is the macro of the oldest tap
  wire [11:0] oldest_offset = pair_index - 12'd1;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] oldest = {oldest_offset, 1'b1} + {inverse, ~borrow};
  /* verilator lint_on UNUSEDSIGNAL */

  assign tap_base = oldest[2:1];
  assign phase = ~delay_fraction[31:26] + {5'd0, (delay_fraction[25:0] == 26'd0)};

  // buffer fill: min(n, 4096) >= D_int + 4, with a model applied
  wire [12:0] needed = {1'b0, delay_int} + 13'd4;

  assign filled = (model | apply) & (pair_wrapped | ({1'b0, pair_index} >= needed));
  assign held_high = pair & hold_high;
  assign held_low = pair & hold_low;

  // values at the first pair, and status
  reg [31:0] start_delay_q;
  reg lim_high_q;
  reg lim_low_q;
  reg filled_q;
  reg clamp_high_q;
  reg clamp_low_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay_q <= 32'd0;
      lim_high_q <= 1'b0;
      lim_low_q <= 1'b0;
      filled_q <= 1'b0;
    end else if (pair) begin
      filled_q <= filled;
      if (subint_start) begin
        start_delay_q <= delay_q[43:12];
        lim_high_q <= at_high;
        lim_low_q <= at_low;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_high_q <= 1'b0;
      clamp_low_q <= 1'b0;
    end else if (status_clear) begin
      clamp_high_q <= 1'b0;
      clamp_low_q <= 1'b0;
    end else begin
      if (held_high)
        clamp_high_q <= 1'b1;
      if (held_low)
        clamp_low_q <= 1'b1;
    end
  end

  assign rate = rate_q;
  assign start_delay = start_delay_q;
  assign lim_high = lim_high_q;
  assign lim_low = lim_low_q;
  assign status_delay = delay_q[43:12];
  assign status_filled = filled_q;
  assign clamp_high_sticky = clamp_high_q;
  assign clamp_low_sticky = clamp_low_q;

endmodule
