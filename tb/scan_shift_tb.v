// Scan shift through all nine chains of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 9;
  localparam MARKER_BITS = 16;
  localparam [MARKER_BITS-1:0] MARKER = 16'b1110_1001_0110_0010;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  wire [7:0] pair_a_data;
  wire [7:0] pair_b_data;
  wire pair_valid;
  wire [31:0] ro_tdata;
  wire ro_tvalid;
  wire ro_tlast;
  wire dm_ready;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  xcor dut (
    .clk(clk),
    .rst_n(rst_n),
    .sta_a_data(8'd0),
    .sta_a_valid(1'b0),
    .sta_b_data(8'd0),
    .sta_b_valid(1'b0),
    .pair_a_data(pair_a_data),
    .pair_b_data(pair_b_data),
    .pair_valid(pair_valid),
    .ro_tdata(ro_tdata),
    .ro_tvalid(ro_tvalid),
    .ro_tlast(ro_tlast),
    .ro_tready(1'b0),
    .dm_data(32'd0),
    .dm_valid(1'b0),
    .dm_ready(dm_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 25 MHz shift on both clocks
  always #20 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // chain lengths
  reg [15:0] length_read [0:CHAINS-1];
  reg [1023:0] length_file;
  integer length [0:CHAINS-1];
  integer span [0:CHAINS-1];
  integer shift_edges;
  integer c;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("scan: no +lengths= file given");
      $finish;
    end
    $readmemh(length_file, length_read);
    shift_edges = 0;
    for (c = 0; c < CHAINS; c = c + 1) begin
      length[c] = length_read[c];
      span[c] = 4 * ((length[c] + 3) / 4) + MARKER_BITS;
      if (length[c] + span[c] > shift_edges)
        shift_edges = length[c] + span[c];
    end
  end

  // Bit j of chain c: 0011 repeated over at least the chain's length, then the marker, then 0.
  // The marker catches a length error that is a multiple of four.
  function pattern_bit;
    input integer chain;
    input integer j;
    begin
      if (j < 0 || j >= span[chain])
        pattern_bit = 1'b0;
      else if (j < span[chain] - MARKER_BITS)
        pattern_bit = (j % 4) >= 2;
      else
        pattern_bit = MARKER[MARKER_BITS - 1 - (j - span[chain] + MARKER_BITS)];
    end
  endfunction

  // shift and compare
  // After rising edge n, counted from 0, the last flop of a chain of length L holds bit
  // n - L + 1, so scan_out shows the pattern's first bit after exactly L edges.
  integer n;
  integer j;
  integer errors [0:CHAINS-1];
  integer passed;
  integer failed;

  initial begin
    #1;
    for (c = 0; c < CHAINS; c = c + 1) begin
      errors[c] = 0;
      scan_in[c] = pattern_bit(c, 0);
    end

    for (n = 0; n < shift_edges; n = n + 1) begin
      @(posedge clk);
      #10;
      for (c = 0; c < CHAINS; c = c + 1) begin
        j = n - length[c] + 1;
        if (j >= 0 && j < span[c]) begin
          if (scan_out[c] !== pattern_bit(c, j)) begin
            if (errors[c] < 4)
              $display("scan: chain %0d, edge %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                       c, n + 1, scan_out[c], pattern_bit(c, j), j);
            errors[c] = errors[c] + 1;
          end
        end
        scan_in[c] = pattern_bit(c, n + 1);
      end
    end

    // summary
    passed = 0;
    failed = 0;
    for (c = 0; c < CHAINS; c = c + 1) begin
      if (errors[c] == 0) begin
        $display("scan chain %0d: %0d flops, %0d bits out after %0d edges, no X: PASS",
                 c, length[c], span[c], length[c]);
        passed = passed + 1;
      end else begin
        $display("scan chain %0d: %0d flops, %0d of %0d bits wrong: FAIL", c, length[c], errors[c], span[c]);
        failed = failed + 1;
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
