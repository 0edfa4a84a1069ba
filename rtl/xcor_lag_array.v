// The lag array: LAGS complex lags in four systolic groups.
// A enters the shift chain at once and B waits in a delay of LAGS/2 pairs
// that moves only on pairs, so cell k pairs A(n + LAGS/2 - k) with B(n).
// Every group boundary adds one plain register on A, B, valid and the block
// strobe, so group g works one cycle after group g - 1 and B fans out inside
// one group only.
module xcor_lag_array #(
  parameter LAGS = 32
) (
  input clk,
  input rst_n,
  input test_mode,
  input in_valid,
  input [7:0] in_a,
  input [7:0] in_b,
  input in_block_start,
  input [6:0] in_block_info,
  output [3:0] dump_valid,
  output [27:0] dump_info,
  output [LAGS*34-1:0] dump_data
);

  localparam CENTER = LAGS / 2;
  localparam CELLS = LAGS / 4;

  wire pair_clk;

  // Stage 0 and the B delay are one shift register of CENTER + 1 pairs. Its
  // last stage is group 0's input, which holds B(m - CENTER) after pair m.
  reg [7:0] a_stage;
  reg [8*CENTER+7:0] b_line;
  reg [CENTER:0] start_line;
  reg [6:0] info_hold;
  reg valid_stage;

  xcor_clock_gate u_pair_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_mode),
    .gated_clk(pair_clk)
  );

  always @(posedge pair_clk) begin
    a_stage <= in_a;
    b_line <= {b_line[8*CENTER-1:0], in_b};
  end

  always @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n)
      start_line <= {(CENTER + 1){1'b0}};
    else
      start_line <= {start_line[CENTER-1:0], in_block_start};
  end

  // Block info is taken once, on the block's first pair. The groups read it
  // on their dump at least 200 pairs before the next block replaces it, so it
  // needs no copy in the delay.
  always @(posedge pair_clk) begin
    if (in_block_start)
      info_hold <= in_block_info;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_stage <= 1'b0;
    else
      valid_stage <= in_valid;
  end

  // group inputs
  wire [3:0] group_valid;
  wire [31:0] group_a;
  wire [31:0] group_b;
  wire [3:0] group_start;
  // Group 3's A output leaves the chain.
  // verilator lint_off UNUSEDSIGNAL
  wire [31:0] group_a_out;
  // verilator lint_on UNUSEDSIGNAL

  assign group_valid[0] = valid_stage;
  assign group_a[7:0] = a_stage;
  assign group_b[7:0] = b_line[8*CENTER +: 8];
  assign group_start[0] = start_line[CENTER];

  // group boundary registers
  reg [3:1] cross_valid;
  reg [3:1] cross_start;
  reg [31:8] cross_a;
  reg [31:8] cross_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= 3'b000;
      cross_start <= 3'b000;
    end else begin
      cross_valid <= group_valid[2:0];
      cross_start <= group_start[2:0];
    end
  end

  always @(posedge clk) begin
    cross_a <= group_a_out[23:0];
    cross_b <= group_b[23:0];
  end

  assign group_valid[3:1] = cross_valid;
  assign group_start[3:1] = cross_start;
  assign group_a[31:8] = cross_a;
  assign group_b[31:8] = cross_b;

  // groups
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_group
      xcor_lag_group #(
        .LAGS(LAGS)
      ) u_group (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .in_valid(group_valid[g]),
        .in_a(group_a[8*g +: 8]),
        .in_b(group_b[8*g +: 8]),
        .in_block_start(group_start[g]),
        .block_info(info_hold),
        .a_out(group_a_out[8*g +: 8]),
        .dump_valid(dump_valid[g]),
        .dump_info(dump_info[7*g +: 7]),
        .dump_data(dump_data[34*CELLS*g +: 34*CELLS])
      );
    end
  endgenerate

endmodule
