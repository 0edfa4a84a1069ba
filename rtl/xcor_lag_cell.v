// One complex lag: A times the conjugate of B, summed over a block of pairs.
// Every clock is a gated copy of clk. pair_clk ticks on every pair at the
// group, product_clk one cycle and sum_clk two cycles after it, and dump_clk
// with sum_clk on the add of a block's first product. A pair's product is
// therefore registered and added without waiting for later pairs, and restart
// (the block strobe of the pair being added) makes that add start a new sum.
module xcor_lag_cell (
  input pair_clk,
  input product_clk,
  input sum_clk,
  input dump_clk,
  input [7:0] a_in,
  input [7:0] b,
  input restart,
  output [7:0] a_out,
  output [16:0] dump_i,
  output [16:0] dump_q
);

  // Baugh-Wooley rows: row j of x * y is x & y[j] shifted by j, with the
  // bits of negative weight (x3 in rows 0..2, x0..x2 in row 3) inverted.
  // Each inverted bit owes its weight back, and the offsets below collect
  // that: -112 for a product and -113 for a negated product, whose rows
  // invert the other bits.
  localparam [3:0] SIGN_LOW = 4'b1000;
  localparam [3:0] SIGN_TOP = 4'b0111;
  localparam [8:0] OFFSET_I = 9'h120;
  localparam [8:0] OFFSET_Q = 9'h11F;

  reg [7:0] a;
  reg [8:0] product_i;
  reg [8:0] product_q;
  reg [16:0] sum_i;
  reg [16:0] sum_q;
  reg [16:0] hold_i;
  reg [16:0] hold_q;

  wire [3:0] a_re = a[7:4];
  wire [3:0] a_im = a[3:0];
  wire [3:0] b_re = b[7:4];
  wire [3:0] b_im = b[3:0];

  // a_re * b_re
  wire [8:0] rr0 = {5'd0, (a_re & {4{b_re[0]}}) ^ SIGN_LOW};
  wire [8:0] rr1 = {4'd0, (a_re & {4{b_re[1]}}) ^ SIGN_LOW, 1'b0};
  wire [8:0] rr2 = {3'd0, (a_re & {4{b_re[2]}}) ^ SIGN_LOW, 2'b0};
  wire [8:0] rr3 = {2'd0, (a_re & {4{b_re[3]}}) ^ SIGN_TOP, 3'b0};

  // a_im * b_im
  wire [8:0] ii0 = {5'd0, (a_im & {4{b_im[0]}}) ^ SIGN_LOW};
  wire [8:0] ii1 = {4'd0, (a_im & {4{b_im[1]}}) ^ SIGN_LOW, 1'b0};
  wire [8:0] ii2 = {3'd0, (a_im & {4{b_im[2]}}) ^ SIGN_LOW, 2'b0};
  wire [8:0] ii3 = {2'd0, (a_im & {4{b_im[3]}}) ^ SIGN_TOP, 3'b0};

  // a_im * b_re
  wire [8:0] ir0 = {5'd0, (a_im & {4{b_re[0]}}) ^ SIGN_LOW};
  wire [8:0] ir1 = {4'd0, (a_im & {4{b_re[1]}}) ^ SIGN_LOW, 1'b0};
  wire [8:0] ir2 = {3'd0, (a_im & {4{b_re[2]}}) ^ SIGN_LOW, 2'b0};
  wire [8:0] ir3 = {2'd0, (a_im & {4{b_re[3]}}) ^ SIGN_TOP, 3'b0};

  // -(a_re * b_im)
  wire [8:0] ri0 = {5'd0, (a_re & {4{b_im[0]}}) ^ SIGN_TOP};
  wire [8:0] ri1 = {4'd0, (a_re & {4{b_im[1]}}) ^ SIGN_TOP, 1'b0};
  wire [8:0] ri2 = {3'd0, (a_re & {4{b_im[2]}}) ^ SIGN_TOP, 2'b0};
  wire [8:0] ri3 = {2'd0, (a_re & {4{b_im[3]}}) ^ SIGN_LOW, 3'b0};

  // Both sums fit 9 bits with sign (I from -112 to 128, Q within +-120).
  wire [8:0] next_product_i = rr0 + rr1 + rr2 + rr3 + ii0 + ii1 + ii2 + ii3 + OFFSET_I;
  wire [8:0] next_product_q = ir0 + ir1 + ir2 + ir3 + ri0 + ri1 + ri2 + ri3 + OFFSET_Q;

  // The restart selects after the adder, to keep the strobe's large fan-out
  // off the carry chain.
  wire [16:0] wide_i = {{8{product_i[8]}}, product_i};
  wire [16:0] wide_q = {{8{product_q[8]}}, product_q};
  wire [16:0] next_sum_i = restart ? wide_i : sum_i + wide_i;
  wire [16:0] next_sum_q = restart ? wide_q : sum_q + wide_q;

  always @(posedge pair_clk) begin
    a <= a_in;
  end

  always @(posedge product_clk) begin
    product_i <= next_product_i;
    product_q <= next_product_q;
  end

  always @(posedge sum_clk) begin
    sum_i <= next_sum_i;
    sum_q <= next_sum_q;
  end

  always @(posedge dump_clk) begin
    hold_i <= sum_i;
    hold_q <= sum_q;
  end

  assign a_out = a;
  assign dump_i = hold_i;
  assign dump_q = hold_q;

endmodule
