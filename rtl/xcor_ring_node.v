// Register-ring node. Every byte is passed on one ring_clk cycle after it
// arrives, and the bytes of a write or read frame are changed on the way:
// the hop count is lowered, or, when it is zero, the operation becomes its
// reply and a read's data bytes carry the register. A write is performed on
// its sixth byte, so a cut frame changes nothing.
module xcor_ring_node #(
  parameter LAGS = 32
) (
  input ring_clk,
  input rst_n,
  input [7:0] ring_in_data,
  input ring_in_valid,
  output [7:0] ring_out_data,
  output ring_out_valid,
  output xfer_start,
  output xfer_commit,
  output xfer_clear,
  output [15:0] shadow_a0,
  output [15:0] shadow_a1,
  output [5:0] shadow_lo,
  output [5:0] shadow_hi,
  output [15:0] shadow_intlen,
  input xfer_busy,
  input [5:0] status_flags,
  input [31:0] status_counts,
  input [31:0] status_correction,
  input [31:0] status_delay,
  input [31:0] status_peak,
  input [15:0] status_sequence
);

  localparam [31:0] LAGS_WIDE = LAGS;
  localparam [7:0] LAGS_8 = LAGS_WIDE[7:0];
  localparam [5:0] LAST_LEGAL_CELL = LAGS_WIDE[5:0] - 6'd2;

  localparam [1:0] OP_WRITE = 2'd0;
  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_READ_REPLY = 2'd2;
  localparam [1:0] OP_WRITE_REPLY = 2'd3;

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_GAIN_A0 = 8'h01;
  localparam [7:0] ADDR_GAIN_A1 = 8'h02;
  localparam [7:0] ADDR_WINDOW = 8'h03;
  localparam [7:0] ADDR_INTLEN = 8'h04;
  localparam [7:0] ADDR_COMMIT = 8'h05;
  localparam [7:0] ADDR_STATUS = 8'h08;
  localparam [7:0] ADDR_COUNTS = 8'h09;
  localparam [7:0] ADDR_CORRECTION = 8'h0a;
  localparam [7:0] ADDR_DELAY = 8'h0b;
  localparam [7:0] ADDR_PEAK = 8'h0c;
  localparam [7:0] ADDR_SEQUENCE = 8'h0d;

  // Shadows
  reg [15:0] gain_a0;
  reg [15:0] gain_a1;
  reg [5:0] window_lo;
  reg [5:0] window_hi;
  reg [15:0] intlen;
  reg refused;

  // Frame state
  reg [2:0] byte_index;
  reg frame_read;
  reg frame_write;
  reg [7:0] frame_addr;
  reg [31:0] read_value;
  reg [7:0] previous_byte;

  reg [7:0] out_data;
  reg out_valid;
  reg start;
  reg start_commit;
  reg start_clear;

  // Register read
  reg [31:0] register_value;
  always @(*) begin
    case (ring_in_data)
      ADDR_ID: register_value = {16'h5843, LAGS_8, 8'h01};
      ADDR_GAIN_A0: register_value = {16'd0, gain_a0};
      ADDR_GAIN_A1: register_value = {16'd0, gain_a1};
      ADDR_WINDOW: register_value = {18'd0, window_hi, 2'd0, window_lo};
      ADDR_INTLEN: register_value = {16'd0, intlen};
      ADDR_COMMIT: register_value = {30'd0, refused, xfer_busy};
      ADDR_STATUS: register_value = {26'd0, status_flags};
      ADDR_COUNTS: register_value = status_counts;
      ADDR_CORRECTION: register_value = status_correction;
      ADDR_DELAY: register_value = status_delay;
      ADDR_PEAK: register_value = status_peak;
      ADDR_SEQUENCE: register_value = {16'd0, status_sequence};
      default: register_value = 32'd0;
    endcase
  end

  // Byte 0
  wire [1:0] in_op = ring_in_data[7:6];
  wire [5:0] in_hops = ring_in_data[5:0];
  wire in_request = ~in_op[1];
  wire in_for_node = in_request & (in_hops == 6'd0);
  wire [1:0] reply_op = (in_op == OP_READ) ? OP_READ_REPLY : OP_WRITE_REPLY;

  reg [7:0] header_out;
  always @(*) begin
    if (in_for_node) begin
      header_out = {reply_op, in_hops};
    end else if (in_request) begin
      header_out = {in_op, in_hops - 6'd1};
    end else begin
      header_out = ring_in_data;
    end
  end

  // Bytes 2 to 5 of a read
  reg [7:0] read_byte;
  always @(*) begin
    case (byte_index)
      3'd2: read_byte = read_value[31:24];
      3'd3: read_byte = read_value[23:16];
      3'd4: read_byte = read_value[15:8];
      default: read_byte = read_value[7:0];
    endcase
  end

  wire data_byte = (byte_index >= 3'd2) & (byte_index <= 3'd5);
  wire write_now = ring_in_valid & frame_write & (byte_index == 3'd5);
  // Every writable field lies in the last two data bytes.
  wire [15:0] write_value = {previous_byte, ring_in_data};

  wire window_legal = (write_value[5:0] != 6'd0) & (write_value[13:8] <= LAST_LEGAL_CELL) & (write_value[5:0] <= write_value[13:8]);
  wire intlen_legal = (write_value[15:0] != 16'd0);

  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 3'd0;
      frame_read <= 1'b0;
      frame_write <= 1'b0;
      frame_addr <= 8'd0;
      read_value <= 32'd0;
      previous_byte <= 8'd0;
      out_data <= 8'd0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
      out_data <= ring_in_data;
      if (ring_in_valid) begin
        if (byte_index != 3'd6) begin
          byte_index <= byte_index + 3'd1;
        end
        if (byte_index == 3'd0) begin
          out_data <= header_out;
          frame_read <= in_for_node & (in_op == OP_READ);
          frame_write <= in_for_node & (in_op == OP_WRITE);
        end
        if (byte_index == 3'd1) begin
          frame_addr <= ring_in_data;
          read_value <= register_value;
        end
        if (data_byte) begin
          previous_byte <= ring_in_data;
          if (frame_read) begin
            out_data <= read_byte;
          end
        end
      end else begin
        byte_index <= 3'd0;
      end
    end
  end

  // Register writes
  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_a0 <= 16'd0;
      gain_a1 <= 16'd0;
      window_lo <= 6'd1;
      window_hi <= LAST_LEGAL_CELL;
      intlen <= 16'd1;
      refused <= 1'b0;
      start <= 1'b0;
      start_commit <= 1'b0;
      start_clear <= 1'b0;
    end else begin
      start <= 1'b0;
      if (write_now) begin
        case (frame_addr)
          ADDR_GAIN_A0: begin
            gain_a0 <= write_value[15:0];
            refused <= 1'b0;
          end
          ADDR_GAIN_A1: begin
            gain_a1 <= write_value[15:0];
            refused <= 1'b0;
          end
          ADDR_WINDOW: begin
            if (window_legal) begin
              window_lo <= write_value[5:0];
              window_hi <= write_value[13:8];
            end
            refused <= ~window_legal;
          end
          ADDR_INTLEN: begin
            if (intlen_legal) begin
              intlen <= write_value[15:0];
            end
            refused <= ~intlen_legal;
          end
          ADDR_COMMIT: begin
            if (~xfer_busy & (write_value[0] | write_value[1])) begin
              start <= 1'b1;
              start_commit <= write_value[0];
              start_clear <= write_value[1];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_valid = out_valid;
  assign xfer_start = start;
  assign xfer_commit = start_commit;
  assign xfer_clear = start_clear;
  assign shadow_a0 = gain_a0;
  assign shadow_a1 = gain_a1;
  assign shadow_lo = window_lo;
  assign shadow_hi = window_hi;
  assign shadow_intlen = intlen;

endmodule
