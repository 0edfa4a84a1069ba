// Bank engine of one lag group: adds the group's dumped block sums into its
// 256x32 bank by read-modify-write on port 0, and serves reads on port 1.
// A block takes 2 WORDS + 2 cycles. Reads go out on even steps and the write
// of a word three steps after its read, on an odd step, so the single port
// never carries both. The first block of a sub-integration writes without
// reading, and a dropped block writes nothing.
module xcor_bank_rmw #(
  parameter LAGS = 32,
  // verilator lint_off UNUSEDPARAM
  parameter GROUP = 0
  // verilator lint_on UNUSEDPARAM
) (
  input clk,
  input rst_n,
  input test_mode,
  input dump_valid,
  input [6:0] dump_info,
  input [LAGS/4*34-1:0] dump_data,
  output done_valid,
  output [3:0] done_slot,
  output done_drop,
  input rd_en,
  input [7:0] rd_addr,
  output [31:0] rd_data
);

  localparam WORDS = LAGS / 2;
  localparam STEPS = 2 * WORDS + 2;
  localparam [4:0] WORD_COUNT = WORDS[4:0];
  localparam [7:0] SLOT_WORDS = WORDS[7:0];
  localparam [5:0] LAST_STEP = STEPS[5:0] - 6'd1;

  wire engine_clk;
  wire read_clk;
  wire capture_clk;

  reg busy;
  reg [5:0] step;
  reg [3:0] slot;
  reg drop;
  reg first;
  reg last;
  reg done;
  reg [31:0] read_word;
  reg [16:0] dump_word;
  reg [31:0] sum;
  reg read_pending;
  reg [31:0] port1_word;

  wire [31:0] dout0;
  wire [31:0] dout1;

  // clock gates
  xcor_clock_gate u_engine_gate (
    .clk(clk),
    .enable(dump_valid | busy),
    .test_enable(test_mode),
    .gated_clk(engine_clk)
  );

  xcor_clock_gate u_read_gate (
    .clk(clk),
    .enable(rd_en),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  xcor_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  // block sequence
  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
    end else if (dump_valid) begin
      busy <= ~dump_info[2];
      step <= 6'd0;
    end else if (busy) begin
      if (step == LAST_STEP)
        busy <= 1'b0;
      step <= step + 6'd1;
    end
  end

  always @(posedge engine_clk) begin
    if (dump_valid) begin
      slot <= dump_info[6:3];
      drop <= dump_info[2];
      first <= dump_info[1];
      last <= dump_info[0];
    end
  end

  // A dropped last block reports at once, a written one after its last write.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else if (dump_valid)
      done <= dump_info[2] & dump_info[0];
    else
      done <= busy & (step == LAST_STEP) & last;
  end

  // word schedule
  wire [4:0] read_index = step[5:1];
  wire [4:0] write_index = step[5:1] - 5'd1;
  wire read_now = busy & ~first & ~step[0] & (read_index < WORD_COUNT);
  wire write_now = busy & step[0] & (step >= 6'd3);
  wire [4:0] word_index = step[0] ? write_index : read_index;
  wire [7:0] slot_base = slot * SLOT_WORDS;
  wire [7:0] address = slot_base + {3'd0, word_index};

  // The dump word is picked one step ahead of its add, so that the word
  // select and the 32-bit add each have a cycle.
  reg [16:0] dump_pick;
  integer w;
  always @(*) begin
    dump_pick = 17'd0;
    for (w = 0; w < WORDS; w = w + 1) begin
      if (read_index == w[4:0])
        dump_pick = dump_data[17*w +: 17];
    end
  end

  // These registers load on every engine edge. Each value is used only on
  // the edge that follows its own step (capture after a read, word before
  // its add, sum on the write step), so the values taken on the other edges
  // are never used.
  always @(posedge engine_clk) begin
    read_word <= dout0;
    dump_word <= dump_pick;
    sum <= (first ? 32'd0 : read_word) + {{15{dump_word[16]}}, dump_word};
  end

  // port 1 capture
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= rd_en;
  end

  always @(posedge capture_clk) begin
    port1_word <= dout1;
  end

  // bank
  xcor_sram_256x32 u_bank (
    .clk0(engine_clk),
    .csb0(~(read_now | write_now)),
    .web0(~write_now),
    .addr0(address),
    .din0(sum),
    .dout0(dout0),
    .clk1(read_clk),
    .csb1(~rd_en),
    .addr1(rd_addr),
    .dout1(dout1)
  );

  assign done_valid = done;
  assign done_slot = slot;
  assign done_drop = drop;
  assign rd_data = port1_word;

endmodule
