// The interpolator weights the four taps with one of 64 coefficient sets, for I and Q.
// The eight products are registered first, then summed with 64, shifted right by 7
// (floor) and saturated to 4 bits. B and the side information pass the same two
// registers.
module xcor_interpolator (
  input clk,
  input rst_n,

  input [31:0] taps,
  input [5:0] phase,
  input [7:0] b_data,
  input pair,
  input filled,
  input block_start,
  input [6:0] block_info,

  output [7:0] a_out,
  output [7:0] b_out,
  output pair_out,
  output filled_out,
  output block_start_out,
  output [6:0] block_info_out
);

  // coefficients {c(+2), c(+1), c(0), c(-1)}
  reg [35:0] coefficients;

  always @* begin
`include "xcor_coeff_rom.vh"
  end

  // stage 4: products
  reg [51:0] product_i;
  reg [51:0] product_q;

  integer t;

  always @(posedge clk) begin
    for (t = 0; t < 4; t = t + 1) begin
      product_i[t*13 +: 13] <= $signed(coefficients[t*9 +: 9]) * $signed(taps[t*8+4 +: 4]);
      product_q[t*13 +: 13] <= $signed(coefficients[t*9 +: 9]) * $signed(taps[t*8 +: 4]);
    end
  end

  reg pair_4;
  reg filled_4;
  reg block_start_4;
  reg [7:0] b_4;
  reg [6:0] info_4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_4 <= 1'b0;
      filled_4 <= 1'b0;
      block_start_4 <= 1'b0;
    end else begin
      pair_4 <= pair;
      filled_4 <= filled;
      block_start_4 <= block_start;
    end
  end

  always @(posedge clk) begin
    b_4 <= b_data;
    info_4 <= block_info;
  end

  // stage 5: sum, round, saturate
  wire [15:0] term_i0 = {{3{product_i[12]}}, product_i[12:0]};
  wire [15:0] term_i1 = {{3{product_i[25]}}, product_i[25:13]};
  wire [15:0] term_i2 = {{3{product_i[38]}}, product_i[38:26]};
  wire [15:0] term_i3 = {{3{product_i[51]}}, product_i[51:39]};
  wire [15:0] term_q0 = {{3{product_q[12]}}, product_q[12:0]};
  wire [15:0] term_q1 = {{3{product_q[25]}}, product_q[25:13]};
  wire [15:0] term_q2 = {{3{product_q[38]}}, product_q[38:26]};
  wire [15:0] term_q3 = {{3{product_q[51]}}, product_q[51:39]};

  // the low seven bits only carry into the rounded result
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] sum_i = term_i0 + term_i1 + term_i2 + term_i3 + 16'd64;
  wire [15:0] sum_q = term_q0 + term_q1 + term_q2 + term_q3 + 16'd64;
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [8:0] scaled_i = sum_i[15:7];
  wire signed [8:0] scaled_q = sum_q[15:7];

  reg [3:0] a_i_5;
  reg [3:0] a_q_5;

  always @(posedge clk) begin
    if (scaled_i > 9'sd7)
      a_i_5 <= 4'd7;
    else if (scaled_i < -9'sd8)
      a_i_5 <= 4'd8;
    else
      a_i_5 <= scaled_i[3:0];
    if (scaled_q > 9'sd7)
      a_q_5 <= 4'd7;
    else if (scaled_q < -9'sd8)
      a_q_5 <= 4'd8;
    else
      a_q_5 <= scaled_q[3:0];
  end

  reg pair_5;
  reg filled_5;
  reg block_start_5;
  reg [7:0] b_5;
  reg [6:0] info_5;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_5 <= 1'b0;
      filled_5 <= 1'b0;
      block_start_5 <= 1'b0;
    end else begin
      pair_5 <= pair_4;
      filled_5 <= filled_4;
      block_start_5 <= block_start_4;
    end
  end

  always @(posedge clk) begin
    b_5 <= b_4;
    info_5 <= info_4;
  end

  assign a_out = {a_i_5, a_q_5};
  assign b_out = b_5;
  assign pair_out = pair_5;
  assign filled_out = filled_5;
  assign block_start_out = block_start_5;
  assign block_info_out = info_5;

endmodule
