// The residual-delay buffer keeps A in four 1024x8 macros, sample t in macro t mod 4
// at row t / 4, so the four taps of a pair always lie in different macros. A is written
// at the pair's own address on the same edge that the taps are read. The macros drive
// read data after the falling edge, so the capture registers next to them take it on
// the following rising edge, before the bytes are rotated into tap order.
module xcor_delay_buffer (
  input clk,
  input rst_n,

  input pair,
  input [7:0] a_data,
  input [11:0] write_index,
  input [39:0] tap_rows,
  input [1:0] tap_base,

  input [7:0] b_data,
  input [5:0] phase,
  input filled,
  input block_start,
  input [6:0] block_info,

  output [31:0] taps,
  output [7:0] b_out,
  output [5:0] phase_out,
  output pair_out,
  output filled_out,
  output block_start_out,
  output [6:0] block_info_out
);

  // stage 2: macro input registers, and the side information
  reg pair_2;
  reg filled_2;
  reg block_start_2;
  reg [1:0] base_2;
  reg [7:0] b_2;
  reg [5:0] phase_2;
  reg [6:0] info_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_2 <= 1'b0;
      filled_2 <= 1'b0;
      block_start_2 <= 1'b0;
    end else begin
      pair_2 <= pair;
      filled_2 <= filled;
      block_start_2 <= block_start;
    end
  end

  always @(posedge clk) begin
    base_2 <= tap_base;
    b_2 <= b_data;
    phase_2 <= phase;
    info_2 <= block_info;
  end

  // macros
  wire read_en = pair & filled;
  wire read_2 = pair_2 & filled_2;
  wire [31:0] read_data;
  reg [31:0] captured;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      wire write_here = pair & (write_index[1:0] == m);

      // port 0 only writes
      /* verilator lint_off PINCONNECTEMPTY */
      xcor_sram_1024x8 u_ram (
        .clk0(clk),
        .csb0(~write_here),
        .web0(1'b0),
        .addr0(write_index[11:2]),
        .din0(a_data),
        .dout0(),
        .clk1(clk),
        .csb1(~read_en),
        .addr1(tap_rows[m*10 +: 10]),
        .dout1(read_data[m*8 +: 8])
      );
      /* verilator lint_on PINCONNECTEMPTY */

      // capture beside the macro
      always @(posedge clk) begin
        if (read_2)
          captured[m*8 +: 8] <= read_data[m*8 +: 8];
      end
    end
  endgenerate

  // stage 3
  reg pair_3;
  reg filled_3;
  reg block_start_3;
  reg [1:0] base_3;
  reg [7:0] b_3;
  reg [5:0] phase_3;
  reg [6:0] info_3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_3 <= 1'b0;
      filled_3 <= 1'b0;
      block_start_3 <= 1'b0;
    end else begin
      pair_3 <= pair_2;
      filled_3 <= filled_2;
      block_start_3 <= block_start_2;
    end
  end

  always @(posedge clk) begin
    base_3 <= base_2;
    b_3 <= b_2;
    phase_3 <= phase_2;
    info_3 <= info_2;
  end

  // Rotate into tap order. A pair that read nothing gets zero taps, so that unwritten
  // memory never reaches the interpolator.
  wire [63:0] doubled = {captured, captured};
  wire [31:0] rotated = doubled[base_3*8 +: 32];

  assign taps = (pair_3 & filled_3) ? rotated : 32'd0;
  assign b_out = b_3;
  assign phase_out = phase_3;
  assign pair_out = pair_3;
  assign filled_out = filled_3;
  assign block_start_out = block_start_3;
  assign block_info_out = info_3;

endmodule
