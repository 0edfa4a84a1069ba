// Readout of finished sub-integrations. Slots are queued in the order the
// tracker releases them, and each is streamed as three header words and the
// I and Q sums of every cell, read through bank port 1. Requests move through
// a two-cycle read pipeline into a four-word FIFO, and a request is only made
// when its word has room there, so a stall on ro_tready or a lost port cycle
// never drops a word.
module xcor_readout #(
  parameter LAGS = 32
) (
  input clk,
  input rst_n,
  input trk_done,
  input [3:0] trk_done_slot,
  input trk_done_drop,
  input trk_busy,
  input [3:0] trk_rd_en,
  input [31:0] trk_rd_addr,
  output [3:0] bank_rd_en,
  output [31:0] bank_rd_addr,
  input [127:0] bank_rd_data,
  output [3:0] tbl_slot,
  input [31:0] tbl_word0,
  input [31:0] tbl_word1,
  input [31:0] tbl_word2,
  output slot_free,
  output [3:0] slot_free_idx,
  output [31:0] ro_tdata,
  output ro_tvalid,
  output ro_tlast,
  input ro_tready
);

  localparam [31:0] SLOT_WORDS = LAGS / 2;
  localparam [31:0] PACKET_WORDS = 3 + 2 * LAGS;
  localparam [7:0] SLOT_WORDS_8 = SLOT_WORDS[7:0];
  localparam [4:0] LAST_BANK_WORD = SLOT_WORDS[4:0] - 5'd1;
  localparam [6:0] LAST_PACKET_WORD = PACKET_WORDS[6:0] - 7'd1;
  localparam [2:0] FIFO_DEPTH = 3'd4;

  // Slot queue
  // Entries stay in the queue until their packet has left, so the slot to
  // free is read at a second pointer instead of riding along with the data.
  reg [3:0] queue [0:15];
  reg [4:0] queue_write;
  reg [4:0] queue_start;
  reg [4:0] queue_free;

  wire queue_push = trk_done & ~trk_done_drop;
  wire queue_waiting = (queue_start != queue_write);

  // Packet engine
  reg active;
  reg [3:0] slot;
  reg [7:0] slot_base;
  reg [6:0] word;
  reg [1:0] bank;
  reg [4:0] bank_word;

  // Request register
  reg request_valid;
  reg request_header;
  reg [1:0] request_select;
  reg [7:0] request_addr;
  reg request_last;

  wire [3:0] tracker_wins = trk_rd_en & {4{trk_busy}};
  wire request_blocked = ~request_header & tracker_wins[request_select];
  wire request_granted = request_valid & ~request_blocked;

  // Words in flight and in the FIFO
  reg ro_tvalid_reg;
  reg ro_tlast_reg;
  reg [31:0] ro_tdata_reg;
  reg slot_free_reg;
  reg [3:0] slot_free_idx_reg;
  reg [2:0] occupancy;
  reg [2:0] fifo_count;
  wire output_load = (fifo_count != 3'd0) & (~ro_tvalid_reg | ro_tready);
  wire credit = (occupancy < FIFO_DEPTH) | output_load;
  wire request_load = active & (~request_valid | request_granted) & credit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 5'd0;
      queue_start <= 5'd0;
      active <= 1'b0;
      slot <= 4'd0;
      slot_base <= 8'd0;
      word <= 7'd0;
      bank <= 2'd0;
      bank_word <= 5'd0;
      request_valid <= 1'b0;
      request_header <= 1'b0;
      request_select <= 2'd0;
      request_addr <= 8'd0;
      request_last <= 1'b0;
      occupancy <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 5'd1;
      end

      // Packet start
      if (~active & queue_waiting) begin
        active <= 1'b1;
        slot <= queue[queue_start[3:0]];
        slot_base <= {4'd0, queue[queue_start[3:0]]} * SLOT_WORDS_8;
        queue_start <= queue_start + 5'd1;
        word <= 7'd0;
        bank <= 2'd0;
        bank_word <= 5'd0;
      end

      // Next word
      if (request_load) begin
        request_valid <= 1'b1;
        request_last <= (word == LAST_PACKET_WORD);
        word <= word + 7'd1;
        if (word < 7'd3) begin
          request_header <= 1'b1;
          request_select <= word[1:0];
        end else begin
          request_header <= 1'b0;
          request_select <= bank;
          request_addr <= slot_base + {3'd0, bank_word};
          if (bank_word == LAST_BANK_WORD) begin
            bank_word <= 5'd0;
            bank <= bank + 2'd1;
          end else begin
            bank_word <= bank_word + 5'd1;
          end
        end
        if (word == LAST_PACKET_WORD) begin
          active <= 1'b0;
        end
      end else if (request_granted) begin
        request_valid <= 1'b0;
      end

      case ({request_load, output_load})
        2'b10: occupancy <= occupancy + 3'd1;
        2'b01: occupancy <= occupancy - 3'd1;
        default: occupancy <= occupancy;
      endcase
    end
  end

  always @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write[3:0]] <= trk_done_slot;
    end
  end

  assign tbl_slot = slot;

  // Bank port 1
  wire [3:0] readout_reads = {4{request_valid & ~request_header}} & (4'd1 << request_select);

  assign bank_rd_en = tracker_wins | readout_reads;
  assign bank_rd_addr[7:0] = tracker_wins[0] ? trk_rd_addr[7:0] : request_addr;
  assign bank_rd_addr[15:8] = tracker_wins[1] ? trk_rd_addr[15:8] : request_addr;
  assign bank_rd_addr[23:16] = tracker_wins[2] ? trk_rd_addr[23:16] : request_addr;
  assign bank_rd_addr[31:24] = tracker_wins[3] ? trk_rd_addr[31:24] : request_addr;

  // Read pipeline
  reg delay1_valid;
  reg delay1_header;
  reg [1:0] delay1_select;
  reg delay1_last;
  reg data_valid;
  reg data_header;
  reg [1:0] data_select;
  reg data_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_valid <= 1'b0;
      delay1_header <= 1'b0;
      delay1_select <= 2'd0;
      delay1_last <= 1'b0;
      data_valid <= 1'b0;
      data_header <= 1'b0;
      data_select <= 2'd0;
      data_last <= 1'b0;
    end else begin
      delay1_valid <= request_granted;
      delay1_header <= request_header;
      delay1_select <= request_select;
      delay1_last <= request_last;
      data_valid <= delay1_valid;
      data_header <= delay1_header;
      data_select <= delay1_select;
      data_last <= delay1_last;
    end
  end

  // Header words are looked up when they leave the pipeline, while the
  // engine still holds their slot on tbl_slot.
  wire [31:0] header_word = (data_select == 2'd0) ? tbl_word0
                          : (data_select == 2'd1) ? tbl_word1
                          : tbl_word2;
  wire [31:0] bank_word_data = bank_rd_data[data_select * 32 +: 32];
  wire [31:0] data_word = data_header ? header_word : bank_word_data;

  // FIFO
  reg [32:0] fifo [0:3];
  reg [1:0] fifo_write;
  reg [1:0] fifo_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (data_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (output_load) begin
        fifo_read <= fifo_read + 2'd1;
      end
      case ({data_valid, output_load})
        2'b10: fifo_count <= fifo_count + 3'd1;
        2'b01: fifo_count <= fifo_count - 3'd1;
        default: fifo_count <= fifo_count;
      endcase
    end
  end

  always @(posedge clk) begin
    if (data_valid) begin
      fifo[fifo_write] <= {data_last, data_word};
    end
  end

  // Stream output

  wire packet_taken = ro_tvalid_reg & ro_tready & ro_tlast_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_tvalid_reg <= 1'b0;
      ro_tlast_reg <= 1'b0;
      ro_tdata_reg <= 32'd0;
      slot_free_reg <= 1'b0;
      slot_free_idx_reg <= 4'd0;
      queue_free <= 5'd0;
    end else begin
      if (output_load) begin
        ro_tvalid_reg <= 1'b1;
        ro_tlast_reg <= fifo[fifo_read][32];
        ro_tdata_reg <= fifo[fifo_read][31:0];
      end else if (ro_tready) begin
        ro_tvalid_reg <= 1'b0;
      end

      slot_free_reg <= packet_taken;
      if (packet_taken) begin
        slot_free_idx_reg <= queue[queue_free[3:0]];
        queue_free <= queue_free + 5'd1;
      end
    end
  end

  assign ro_tdata = ro_tdata_reg;
  assign ro_tvalid = ro_tvalid_reg;
  assign ro_tlast = ro_tlast_reg;
  assign slot_free = slot_free_reg;
  assign slot_free_idx = slot_free_idx_reg;

endmodule
