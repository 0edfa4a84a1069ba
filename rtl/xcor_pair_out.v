// East-edge output registers for the aligned pair
module xcor_pair_out (
  input clk,
  input rst_n,

  input [7:0] a_data,
  input [7:0] b_data,
  input pair,
  input filled,

  output [7:0] pair_a_data,
  output [7:0] pair_b_data,
  output pair_valid
);

  reg [7:0] a_q;
  reg [7:0] b_q;
  reg valid_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= 8'd0;
      b_q <= 8'd0;
      valid_q <= 1'b0;
    end else begin
      valid_q <= pair & filled;
      if (pair) begin
        a_q <= a_data;
        b_q <= b_data;
      end
    end
  end

  assign pair_a_data = a_q;
  assign pair_b_data = b_q;
  assign pair_valid = valid_q;

endmodule
