// The input stage registers both stations at the west pins, and a cycle in which both
// were valid is a pair. We count pairs in blocks of 256 and blocks in sub-integrations
// of N, and on the first pair of a sub-integration we take the next bank slot, or drop
// the whole sub-integration when that slot still holds unread data. The decision is
// made here once and travels with the pair down to the lag array.
module xcor_input #(
  parameter LAGS = 32
) (
  input clk,
  input rst_n,

  input [7:0] sta_a_data,
  input sta_a_valid,
  input [7:0] sta_b_data,
  input sta_b_valid,

  input [15:0] cfg_intlen,
  input slot_free,
  input [3:0] slot_free_idx,
  input status_clear,

  output pair,
  output [7:0] a_data,
  output [7:0] b_data,
  output [11:0] pair_index,
  output pair_wrapped,
  output subint_start,
  output subint_next,
  output block_start,
  output [6:0] block_info,

  output [15:0] sequence_number,
  output [15:0] pair_errors,
  output [15:0] drops,
  output pair_err_sticky,
  output drop_sticky
);

  localparam SLOTS = (512 / LAGS > 16) ? 16 : 512 / LAGS;
  localparam integer LAST_SLOT = SLOTS - 1;

  // west edge registers
  reg [7:0] a_data_q;
  reg [7:0] b_data_q;
  reg a_valid_q;
  reg b_valid_q;

  always @(posedge clk) begin
    a_data_q <= sta_a_data;
    b_data_q <= sta_b_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      a_valid_q <= sta_a_valid;
      b_valid_q <= sta_b_valid;
    end
  end

  wire pair_error = a_valid_q ^ b_valid_q;

  assign pair = a_valid_q & b_valid_q;
  assign a_data = a_data_q;
  assign b_data = b_data_q;

  // pair number modulo 4096
  reg [11:0] pair_count;
  reg wrapped;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 12'd0;
      wrapped <= 1'b0;
    end else if (pair) begin
      pair_count <= pair_count + 12'd1;
      if (pair_count == 12'hFFF)
        wrapped <= 1'b1;
    end
  end

  assign pair_index = pair_count;
  assign pair_wrapped = wrapped;

  // Block and sub-integration position. The flag last_block also tells that the next
  // block start opens a new sub-integration.
  reg [7:0] block_pair;
  reg at_block_start;
  reg [15:0] blocks_left;
  reg last_block;
  reg [3:0] current_slot;
  reg current_drop;
  reg [3:0] next_slot;
  reg [SLOTS-1:0] in_use;

  wire first_pair = pair & at_block_start & last_block;
  wire next_in_use = in_use[next_slot];
  wire allocate = first_pair & ~next_in_use;
  wire [15:0] blocks_after = cfg_intlen - 16'd1;

  assign subint_start = first_pair;
  assign block_start = pair & at_block_start;

  // the pair after this edge, if any, opens a sub-integration
  assign subint_next = last_block & (pair ? (block_pair == 8'd255) : at_block_start);

  wire info_last = last_block ? (blocks_after == 16'd0) : (blocks_left == 16'd1);
  wire [3:0] info_slot = last_block ? next_slot : current_slot;
  wire info_drop = last_block ? next_in_use : current_drop;

  assign block_info = {info_slot, info_drop, last_block, info_last};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_pair <= 8'd0;
      at_block_start <= 1'b1;
      blocks_left <= 16'd0;
      last_block <= 1'b1;
      current_slot <= 4'd0;
      current_drop <= 1'b0;
    end else if (pair) begin
      block_pair <= block_pair + 8'd1;
      at_block_start <= (block_pair == 8'd255);
      if (at_block_start) begin
        last_block <= info_last;
        current_slot <= info_slot;
        current_drop <= info_drop;
        if (last_block)
          blocks_left <= blocks_after;
        else
          blocks_left <= blocks_left - 16'd1;
      end
    end
  end

  // slot allocation in turn
  integer i;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= 4'd0;
      in_use <= {SLOTS{1'b0}};
    end else begin
      if (allocate) begin
        if (next_slot == LAST_SLOT[3:0])
          next_slot <= 4'd0;
        else
          next_slot <= next_slot + 4'd1;
      end
      for (i = 0; i < SLOTS; i = i + 1) begin
        if (allocate && next_slot == i[3:0])
          in_use[i] <= 1'b1;
        else if (slot_free && slot_free_idx == i[3:0])
          in_use[i] <= 1'b0;
      end
    end
  end

  // sequence number of the sub-integration in progress
  reg [15:0] sequence_q;
  reg started;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q <= 16'd0;
      started <= 1'b0;
    end else if (first_pair) begin
      started <= 1'b1;
      if (started)
        sequence_q <= sequence_q + 16'd1;
    end
  end

  assign sequence_number = sequence_q;

  // error and drop counts
  reg [15:0] error_count;
  reg [15:0] drop_count;
  reg error_sticky;
  reg drop_sticky_q;

  wire dropping = first_pair & next_in_use;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 16'd0;
      drop_count <= 16'd0;
      error_sticky <= 1'b0;
      drop_sticky_q <= 1'b0;
    end else if (status_clear) begin
      error_count <= 16'd0;
      drop_count <= 16'd0;
      error_sticky <= 1'b0;
      drop_sticky_q <= 1'b0;
    end else begin
      if (pair_error) begin
        error_sticky <= 1'b1;
        if (error_count != 16'hFFFF)
          error_count <= error_count + 16'd1;
      end
      if (dropping) begin
        drop_sticky_q <= 1'b1;
        if (drop_count != 16'hFFFF)
          drop_count <= drop_count + 16'd1;
      end
    end
  end

  assign pair_errors = error_count;
  assign drops = drop_count;
  assign pair_err_sticky = error_sticky;
  assign drop_sticky = drop_sticky_q;

endmodule
