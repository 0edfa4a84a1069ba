// Reset synchronizer, asserted at once and released on the second rising edge
module xcor_reset_sync (
  input clk,
  input reset_pin_n,
  input test_mode,
  output rst_n
);

  reg [1:0] stages;

  always @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // In test mode the pin drives the reset directly, so that a pattern shifted
  // through the two flops above can never reset the chains.
  assign rst_n = test_mode ? reset_pin_n : stages[1];

endmodule
