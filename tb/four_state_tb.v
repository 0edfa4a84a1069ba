// Four-state run from power-up: no control output may be unknown after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam CORE_HALF = 6.667;
  localparam RING_HALF = 40.0;
  localparam PAIRS = 800;
  localparam TIMEOUT_NS = 200000;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  reg [7:0] sta_a_data = 8'd0;
  reg sta_a_valid = 1'b0;
  reg [7:0] sta_b_data = 8'd0;
  reg sta_b_valid = 1'b0;
  reg ro_tready = 1'b1;
  reg [31:0] dm_data = 32'd0;
  reg dm_valid = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  reg ring_in_valid = 1'b0;

  wire [7:0] pair_a_data;
  wire [7:0] pair_b_data;
  wire pair_valid;
  wire [31:0] ro_tdata;
  wire ro_tvalid;
  wire ro_tlast;
  wire dm_ready;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [8:0] scan_out;

  xcor dut (
    .clk(clk),
    .rst_n(rst_n),
    .sta_a_data(sta_a_data),
    .sta_a_valid(sta_a_valid),
    .sta_b_data(sta_b_data),
    .sta_b_valid(sta_b_valid),
    .pair_a_data(pair_a_data),
    .pair_b_data(pair_b_data),
    .pair_valid(pair_valid),
    .ro_tdata(ro_tdata),
    .ro_tvalid(ro_tvalid),
    .ro_tlast(ro_tlast),
    .ro_tready(ro_tready),
    .dm_data(dm_data),
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #CORE_HALF clk = ~clk;
  always #RING_HALF ring_clk = ~ring_clk;

  // checks at every edge after release
  // Index: 0 pair_valid, 1 ro_tvalid, 2 ro_tlast, 3 dm_ready, 4 ring_out_valid, 5 ring_out_data.
  // An item passes when it is never X or Z where it is judged and was seen active at least once.
  reg core_checking = 1'b0;
  reg ring_checking = 1'b0;
  integer unknown [0:5];
  integer active [0:5];
  integer k;

  initial begin
    for (k = 0; k < 6; k = k + 1) begin
      unknown[k] = 0;
      active[k] = 0;
    end
  end

  task judge;
    input integer item;
    input value_known;
    input value_active;
    input [127:0] name;
    begin
      if (!value_known) begin
        if (unknown[item] < 3)
          $display("four-state: %0s unknown at %0d ns", name, $time);
        unknown[item] = unknown[item] + 1;
      end else if (value_active) begin
        active[item] = active[item] + 1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (core_checking) begin
      judge(0, ^pair_valid !== 1'bx, pair_valid === 1'b1, "pair_valid");
      judge(1, ^ro_tvalid !== 1'bx, ro_tvalid === 1'b1, "ro_tvalid");
      if (ro_tvalid === 1'b1)
        judge(2, ^ro_tlast !== 1'bx, ro_tlast === 1'b1, "ro_tlast");
      judge(3, ^dm_ready !== 1'bx, dm_ready === 1'b1, "dm_ready");
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      judge(4, ^ring_out_valid !== 1'bx, ring_out_valid === 1'b1, "ring_out_valid");
      if (ring_out_valid === 1'b1)
        judge(5, ^ring_out_data !== 1'bx, 1'b1, "ring_out_data");
    end
  end

  // stimulus
  // Inputs change 3 ns after the edge, once the cell models' unit delays have settled. A word
  // that is not taken within 100 cycles is dropped, so that the run still reaches its report.
  task send_word;
    input [31:0] word;
    reg taken;
    integer wait_cycles;
    begin
      dm_data = word;
      dm_valid = 1'b1;
      taken = 1'b0;
      wait_cycles = 0;
      while (!taken && wait_cycles < 100) begin
        taken = dm_ready === 1'b1;
        @(posedge clk);
        #3;
        wait_cycles = wait_cycles + 1;
      end
      if (!taken)
        $display("four-state: delay-model word %h not taken", word);
      dm_valid = 1'b0;
    end
  endtask

  task ring_read;
    input [7:0] address;
    integer b;
    begin
      for (b = 0; b < 6; b = b + 1) begin
        ring_in_valid = 1'b1;
        ring_in_data = b == 0 ? 8'b01_000000 : b == 1 ? address : 8'd0;
        @(posedge ring_clk);
        #3;
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
      repeat (4) @(posedge ring_clk);
      #3;
    end
  endtask

  integer seed = 7;
  integer pair_count;
  integer passed;
  integer failed;

  initial begin
    // Both resets held for six ring cycles, then released away from either clock's edge.
    repeat (6) @(posedge ring_clk);
    #3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_checking = 1'b1;
    ring_checking = 1'b1;
    repeat (4) @(posedge clk);
    #3;

    // delay-model record: load 100.25 samples at rate 0
    send_word({1'b1, 19'd0, 12'd100});
    send_word(32'h4000_0000);
    send_word(32'd0);

    // pairs, with a gap now and then
    pair_count = 0;
    while (pair_count < PAIRS) begin
      sta_a_data = $random(seed);
      sta_b_data = $random(seed);
      sta_a_valid = ($random(seed) & 15) != 0;
      sta_b_valid = sta_a_valid;
      @(posedge clk);
      if (sta_a_valid)
        pair_count = pair_count + 1;
      #3;
    end
    sta_a_valid = 1'b0;
    sta_b_valid = 1'b0;
    repeat (400) @(posedge clk);
    #3;

    // ring reads: ID and STATUS
    ring_read(8'h00);
    ring_read(8'h08);

    finish_run;
  end

  task finish_run;
    begin
      passed = 0;
      failed = 0;
      report(0, "pair_valid");
      report(1, "ro_tvalid");
      report(2, "ro_tlast");
      report(3, "dm_ready");
      report(4, "ring_out_valid");
      report(5, "ring_out_data");
      $display("four-state: %0d passed, %0d failed", passed, failed);
      $finish;
    end
  endtask

  task report;
    input integer item;
    input [127:0] name;
    begin
      if (unknown[item] == 0 && active[item] > 0) begin
        $display("four-state: %0s known at every edge, active at %0d: PASS", name, active[item]);
        passed = passed + 1;
      end else begin
        $display("four-state: %0s unknown at %0d edges, active at %0d: FAIL", name, unknown[item], active[item]);
        failed = failed + 1;
      end
    end
  endtask

  initial begin
    #TIMEOUT_NS;
    $display("four-state: timeout at %0d ns", $time);
    $display("four-state: 0 passed, 6 failed");
    $finish;
  end

endmodule
