// Configuration and status crossings between ring_clk and clk. Each way is a
// four-phase handshake on one synchronized request and one synchronized
// acknowledge, and the sender holds its data registers, which have no reset,
// from before it raises the request until the acknowledge has come back low.
// The core applies a received configuration at the next sub-integration start.
module xcor_config_cdc #(
  parameter LAGS = 32
) (
  input ring_clk,
  input ring_rst_n,
  input xfer_start,
  input xfer_commit,
  input xfer_clear,
  input [15:0] shadow_a0,
  input [15:0] shadow_a1,
  input [5:0] shadow_lo,
  input [5:0] shadow_hi,
  input [15:0] shadow_intlen,
  output xfer_busy,
  output [5:0] ring_status_flags,
  output [31:0] ring_status_counts,
  output [31:0] ring_status_correction,
  output [31:0] ring_status_delay,
  output [31:0] ring_status_peak,
  output [15:0] ring_status_sequence,
  input clk,
  input rst_n,
  input subint_start,
  output [15:0] cfg_intlen,
  output [5:0] cfg_lo,
  output [5:0] cfg_hi,
  output [15:0] cfg_a0,
  output [15:0] cfg_a1,
  output status_clear,
  input [5:0] st_flags,
  input [15:0] st_pair_errors,
  input [15:0] st_drops,
  input [31:0] st_correction,
  input [31:0] st_delay,
  input [31:0] st_peak,
  input [15:0] st_sequence
);

  localparam [31:0] LAGS_WIDE = LAGS;
  localparam [5:0] RESET_HI = LAGS_WIDE[5:0] - 6'd2;
  localparam STATUS_BITS = 150;

  // Handshake flops, one per side and direction
  reg config_req;
  reg config_ack;
  reg status_req;
  reg status_ack;

  // Configuration, ring side
  reg send_waiting;
  reg [15:0] hold_a0;
  reg [15:0] hold_a1;
  reg [5:0] hold_lo;
  reg [5:0] hold_hi;
  reg [15:0] hold_intlen;
  reg hold_commit;
  reg hold_clear;

  wire config_ack_ring;
  wire config_send = xfer_start & ~xfer_busy;

  xcor_sync u_sync_config_ack (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(config_ack),
    .q(config_ack_ring)
  );

  // Busy ends as soon as the acknowledge shows that the core has taken the
  // data. A transfer started before the acknowledge has fallen again waits
  // in send_waiting, so the request still goes low-high at the core.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_req <= 1'b0;
      send_waiting <= 1'b0;
    end else begin
      if (config_send & ~config_ack_ring) begin
        config_req <= 1'b1;
      end else if (config_req & config_ack_ring) begin
        config_req <= 1'b0;
      end else if (send_waiting & ~config_ack_ring) begin
        config_req <= 1'b1;
      end

      if (config_send & config_ack_ring) begin
        send_waiting <= 1'b1;
      end else if (~config_ack_ring) begin
        send_waiting <= 1'b0;
      end
    end
  end

  // No reset here, so a ring reset in mid-transfer leaves the data that the
  // core may be capturing untouched. The core captures only while the
  // request is high and its own acknowledge low, so the data may change
  // whenever the request is low.
  always @(posedge ring_clk) begin
    if (config_send) begin
      hold_a0 <= shadow_a0;
      hold_a1 <= shadow_a1;
      hold_lo <= shadow_lo;
      hold_hi <= shadow_hi;
      hold_intlen <= shadow_intlen;
      hold_commit <= xfer_commit;
      hold_clear <= xfer_clear;
    end
  end

  assign xfer_busy = config_req | send_waiting;

  // Configuration, core side
  wire config_req_core;

  xcor_sync u_sync_config_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(config_req),
    .q(config_req_core)
  );

  wire config_capture = config_req_core & ~config_ack;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else if (config_capture) begin
      config_ack <= 1'b1;
    end else if (!config_req_core) begin
      config_ack <= 1'b0;
    end
  end

  // Pending and active configuration
  reg commit_pending;
  reg [15:0] pending_a0;
  reg [15:0] pending_a1;
  reg [5:0] pending_lo;
  reg [5:0] pending_hi;
  reg [15:0] pending_intlen;
  reg [15:0] active_a0;
  reg [15:0] active_a1;
  reg [5:0] active_lo;
  reg [5:0] active_hi;
  reg [15:0] active_intlen;
  reg clear_pulse;

  wire take_commit = config_capture & hold_commit;
  wire apply_commit = subint_start & commit_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      pending_a0 <= 16'd0;
      pending_a1 <= 16'd0;
      pending_lo <= 6'd1;
      pending_hi <= RESET_HI;
      pending_intlen <= 16'd1;
      active_a0 <= 16'd0;
      active_a1 <= 16'd0;
      active_lo <= 6'd1;
      active_hi <= RESET_HI;
      active_intlen <= 16'd1;
      clear_pulse <= 1'b0;
    end else begin
      clear_pulse <= config_capture & hold_clear;

      if (take_commit) begin
        commit_pending <= 1'b1;
        pending_a0 <= hold_a0;
        pending_a1 <= hold_a1;
        pending_lo <= hold_lo;
        pending_hi <= hold_hi;
        pending_intlen <= hold_intlen;
      end else if (apply_commit) begin
        commit_pending <= 1'b0;
      end

      if (apply_commit) begin
        active_a0 <= pending_a0;
        active_a1 <= pending_a1;
        active_lo <= pending_lo;
        active_hi <= pending_hi;
        active_intlen <= pending_intlen;
      end
    end
  end

  assign cfg_a0 = active_a0;
  assign cfg_a1 = active_a1;
  assign cfg_lo = active_lo;
  assign cfg_hi = active_hi;
  assign cfg_intlen = commit_pending ? pending_intlen : active_intlen;
  assign status_clear = clear_pulse;

  // Status, core side
  reg [4:0] settle_count;
  reg [STATUS_BITS-1:0] status_hold;
  wire status_ack_core;

  xcor_sync u_sync_status_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(status_ack_core)
  );

  // After a core reset the ring side may still capture the snapshot whose
  // request the reset cut off, for up to three ring cycles. We hold the
  // snapshot for 32 clk cycles (more than four ring cycles) before loading
  // a new one.
  wire settled = (settle_count == 5'd31);
  wire status_load = settled & ~status_req & ~status_ack_core;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 5'd0;
      status_req <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
      if (status_load) begin
        status_req <= 1'b1;
      end else if (status_ack_core) begin
        status_req <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (status_load) begin
      status_hold <= {st_flags, st_drops, st_pair_errors, st_correction, st_delay, st_peak, st_sequence};
    end
  end

  // Status, ring side
  reg [STATUS_BITS-1:0] status_copy;
  wire status_req_ring;

  xcor_sync u_sync_status_req (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_req),
    .q(status_req_ring)
  );

  wire status_capture = status_req_ring & ~status_ack;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
      status_copy <= {STATUS_BITS{1'b0}};
    end else begin
      if (status_capture) begin
        status_ack <= 1'b1;
        status_copy <= status_hold;
      end else if (!status_req_ring) begin
        status_ack <= 1'b0;
      end
    end
  end

  assign ring_status_flags = status_copy[149:144];
  assign ring_status_counts = status_copy[143:112];
  assign ring_status_correction = status_copy[111:80];
  assign ring_status_delay = status_copy[79:48];
  assign ring_status_peak = status_copy[47:16];
  assign ring_status_sequence = status_copy[15:0];

endmodule
