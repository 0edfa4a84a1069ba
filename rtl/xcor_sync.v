// Two-flop synchronizer
module xcor_sync (
  input clk,
  input rst_n,
  input d,
  output q
);

  reg [1:0] stages;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], d};
  end

  assign q = stages[1];

endmodule
