// One group of LAGS/4 lag cells with its own B register and clock gates.
// The group loads A and B only on pairs, and each later stage has its own
// gated clock that follows the load by one cycle (product) or two (sum), so a
// pair's product is added two cycles after it arrives whether or not more
// pairs follow. The block strobe travels with the pair, and the add of a
// block's first product also dumps every cell and restarts it from that
// product.
module xcor_lag_group #(
  parameter LAGS = 32
) (
  input clk,
  input rst_n,
  input test_mode,
  input in_valid,
  input [7:0] in_a,
  input [7:0] in_b,
  input in_block_start,
  input [6:0] block_info,
  output [7:0] a_out,
  output dump_valid,
  output [6:0] dump_info,
  output [LAGS/4*34-1:0] dump_data
);

  localparam CELLS = LAGS / 4;

  wire pair_clk;
  wire product_clk;
  wire sum_clk;
  wire dump_clk;

  reg [7:0] b;
  reg block_start;
  reg restart;
  reg product_valid;
  reg sum_valid;
  reg started;
  reg dump_pulse;
  reg [6:0] current_info;
  reg [6:0] dumped_info;

  wire dump_now = sum_valid & restart;

  // clock gates
  xcor_clock_gate u_pair_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_mode),
    .gated_clk(pair_clk)
  );

  xcor_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_mode),
    .gated_clk(product_clk)
  );

  xcor_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(test_mode),
    .gated_clk(sum_clk)
  );

  xcor_clock_gate u_dump_gate (
    .clk(clk),
    .enable(dump_now),
    .test_enable(test_mode),
    .gated_clk(dump_clk)
  );

  // B broadcast to the group
  always @(posedge pair_clk) begin
    b <= in_b;
  end

  // stage valids
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      sum_valid <= product_valid;
    end
  end

  // block strobe, with the pair and then with its product
  always @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n)
      block_start <= 1'b0;
    else
      block_start <= in_block_start;
  end

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n)
      restart <= 1'b0;
    else
      restart <= block_start;
  end

  // block bookkeeping
  // The first block start after reset closes no block, so it dumps nothing
  // to the bank.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      dump_pulse <= 1'b0;
    end else begin
      if (dump_now)
        started <= 1'b1;
      dump_pulse <= dump_now & started;
    end
  end

  always @(posedge dump_clk) begin
    current_info <= block_info;
    dumped_info <= current_info;
  end

  // cells
  wire [8*CELLS+7:0] a_chain;

  assign a_chain[7:0] = in_a;

  genvar k;
  generate
    for (k = 0; k < CELLS; k = k + 1) begin : g_cell
      xcor_lag_cell u_cell (
        .pair_clk(pair_clk),
        .product_clk(product_clk),
        .sum_clk(sum_clk),
        .dump_clk(dump_clk),
        .a_in(a_chain[8*k +: 8]),
        .b(b),
        .restart(restart),
        .a_out(a_chain[8*k+8 +: 8]),
        .dump_i(dump_data[34*k +: 17]),
        .dump_q(dump_data[34*k+17 +: 17])
      );
    end
  endgenerate

  assign a_out = a_chain[8*CELLS +: 8];
  assign dump_valid = dump_pulse;
  assign dump_info = dumped_info;

endmodule
