// Shared 16x16 signed multiply-accumulate of the tracker, four register stages.
module xcor_loop_mac #(
  parameter ACC_WIDTH = 34
) (
  input clk,
  input rst_n,
  input op_valid,
  input op_first,
  input op_last,
  input [15:0] op_a,
  input [15:0] op_b,
  output [ACC_WIDTH-1:0] acc,
  output acc_valid
);

  // Operand registers
  reg stage1_valid;
  reg stage1_first;
  reg stage1_last;
  reg signed [15:0] stage1_a;
  reg [15:0] stage1_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= op_valid;
      stage1_first <= op_first;
      stage1_last <= op_last;
    end
  end

  always @(posedge clk) begin
    if (op_valid) begin
      stage1_a <= op_a;
      stage1_b <= op_b;
    end
  end

  // Partial products by byte of b
  // The 16x16 product is split into two 16x8 halves to keep each stage
  // well inside the 75 MHz period at the slow corner.
  wire signed [7:0] b_high = stage1_b[15:8];
  wire signed [8:0] b_low = {1'b0, stage1_b[7:0]};
  wire signed [23:0] partial_high = stage1_a * b_high;
  wire signed [24:0] partial_low = stage1_a * b_low;

  reg stage2_valid;
  reg stage2_first;
  reg stage2_last;
  reg signed [23:0] stage2_high;
  reg signed [24:0] stage2_low;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
    end
  end

  always @(posedge clk) begin
    if (stage1_valid) begin
      stage2_high <= partial_high;
      stage2_low <= partial_low;
    end
  end

  // Product
  wire signed [31:0] product_sum = {stage2_high, 8'd0} + {{7{stage2_low[24]}}, stage2_low};

  reg stage3_valid;
  reg stage3_first;
  reg stage3_last;
  reg signed [31:0] stage3_product;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
    end
  end

  always @(posedge clk) begin
    if (stage2_valid) begin
      stage3_product <= product_sum;
    end
  end

  // Accumulate
  wire [ACC_WIDTH-1:0] product_wide = {{(ACC_WIDTH-32){stage3_product[31]}}, stage3_product};

  reg [ACC_WIDTH-1:0] acc_reg;
  reg acc_valid_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_reg <= {ACC_WIDTH{1'b0}};
      acc_valid_reg <= 1'b0;
    end else begin
      acc_valid_reg <= stage3_valid & stage3_last;
      if (stage3_valid) begin
        if (stage3_first) begin
          acc_reg <= product_wide;
        end else begin
          acc_reg <= acc_reg + product_wide;
        end
      end
    end
  end

  assign acc = acc_reg;
  assign acc_valid = acc_valid_reg;

endmodule
