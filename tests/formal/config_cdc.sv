// Formal checker of the configuration and status crossing, clk and ring_clk independent
module config_cdc_check #(
  parameter MIN_CLK_RISES = 2,
  parameter MAX_CLK_RISES = 10
) (
  input clk,
  input ring_clk,
  input rst_pin_n,
  input ring_rst_pin_n,
  input xfer_start,
  input xfer_commit,
  input xfer_clear,
  input [15:0] shadow_a0,
  input [15:0] shadow_a1,
  input [5:0] shadow_lo,
  input [5:0] shadow_hi,
  input [15:0] shadow_intlen,
  input subint_start,
  input [5:0] st_flags,
  input [15:0] st_pair_errors,
  input [15:0] st_drops,
  input [31:0] st_correction,
  input [31:0] st_delay,
  input [31:0] st_peak,
  input [15:0] st_sequence
);

  // Resets, as the top level makes them
  wire rst_n;
  wire ring_rst_n;
  wire [1:0] core_reset_stages;
  wire [1:0] ring_reset_stages;

  xcor_reset_sync u_core_reset (
    .clk(clk),
    .reset_pin_n(rst_pin_n),
    .test_mode(1'b0),
    .rst_n(rst_n),
    .stages(core_reset_stages)
  );

  xcor_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_pin_n(ring_rst_pin_n),
    .test_mode(1'b0),
    .rst_n(ring_rst_n),
    .stages(ring_reset_stages)
  );

  // Crossing
  // The ports from status_hold on, and stages of the reset synchronizers, are
  // internal signals that config_cdc.sby turns into ports (yosys expose), so
  // the checker watches them with no edit of the RTL. LAGS is set there too,
  // because a parameter here would build a fresh copy without those ports.
  wire [5:0] cfg_lo;
  wire [5:0] cfg_hi;
  wire [15:0] cfg_a0;
  wire [15:0] cfg_a1;
  wire [149:0] status_hold;
  wire [149:0] status_copy;
  wire status_req;
  wire status_ack;
  wire [1:0] req_stages;
  wire [1:0] ack_stages;
  wire [4:0] settle_count;

  xcor_config_cdc u_cdc (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .xfer_start(xfer_start),
    .xfer_commit(xfer_commit),
    .xfer_clear(xfer_clear),
    .shadow_a0(shadow_a0),
    .shadow_a1(shadow_a1),
    .shadow_lo(shadow_lo),
    .shadow_hi(shadow_hi),
    .shadow_intlen(shadow_intlen),
    .xfer_busy(),
    .ring_status_flags(),
    .ring_status_counts(),
    .ring_status_correction(),
    .ring_status_delay(),
    .ring_status_peak(),
    .ring_status_sequence(),
    .clk(clk),
    .rst_n(rst_n),
    .subint_start(subint_start),
    .cfg_intlen(),
    .cfg_lo(cfg_lo),
    .cfg_hi(cfg_hi),
    .cfg_a0(cfg_a0),
    .cfg_a1(cfg_a1),
    .status_clear(),
    .st_flags(st_flags),
    .st_pair_errors(st_pair_errors),
    .st_drops(st_drops),
    .st_correction(st_correction),
    .st_delay(st_delay),
    .st_peak(st_peak),
    .st_sequence(st_sequence),
    .status_hold(status_hold),
    .status_copy(status_copy),
    .status_req(status_req),
    .status_ack(status_ack),
    .\u_sync_status_req.stages (req_stages),
    .\u_sync_status_ack.stages (ack_stages),
    .settle_count(settle_count)
  );

  wire status_req_ring = req_stages[1];
  wire status_ack_core = ack_stages[1];
  wire settled = (settle_count == 5'd31);

  // Values at the previous solver step
  reg started = 1'b0;
  reg clk_before;
  reg ring_clk_before;
  reg subint_start_before;
  reg [149:0] hold_before;
  reg window_before;
  reg capture_before;
  reg [43:0] config_before;

  wire clk_rise = started & clk & ~clk_before;
  wire ring_rise = started & ring_clk & ~ring_clk_before;
  wire hold_changed = started & (status_hold != hold_before);
  wire window = status_req | status_ack_core;
  wire capture = status_req_ring & ~status_ack;
  wire [43:0] config_now = {cfg_a0, cfg_a1, cfg_lo, cfg_hi};

  // Edge counts
  reg [3:0] clk_rises_before = 4'd0;
  reg ring_seen = 1'b0;
  reg [1:0] stable_rises_before = 2'd0;
  reg [1:0] rises_since_core_reset_before = 2'd0;
  reg [1:0] copies_before = 2'd0;

  // clk rises in this ring_clk period
  wire [3:0] clk_rises = (ring_rise ? 4'd0 : clk_rises_before) + {3'd0, clk_rise};

  // ring_clk rises that status_hold has stood through unchanged, up to 3
  wire [1:0] stable_rises = hold_changed ? 2'd0
                          : (ring_rise & (stable_rises_before != 2'd3)) ? stable_rises_before + 2'd1
                          : stable_rises_before;

  // ring_clk rises since the core left reset, up to 3
  wire [1:0] rises_since_core_reset = !rst_n ? 2'd0
                                    : (ring_rise & (rises_since_core_reset_before != 2'd3))
                                      ? rises_since_core_reset_before + 2'd1
                                    : rises_since_core_reset_before;

  // Copies taken by the ring side, up to 3
  wire copy_taken_now = ring_rise & capture_before & ring_rst_n;
  wire [1:0] copies = (copy_taken_now & (copies_before != 2'd3)) ? copies_before + 2'd1 : copies_before;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    ring_clk_before <= ring_clk;
    subint_start_before <= subint_start;
    hold_before <= status_hold;
    window_before <= window;
    capture_before <= capture;
    config_before <= config_now;
    clk_rises_before <= clk_rises;
    ring_seen <= ring_seen | ring_rise;
    stable_rises_before <= stable_rises;
    rises_since_core_reset_before <= rises_since_core_reset;
    copies_before <= copies;
  end

  // Power-up
  initial begin
    assume(!rst_pin_n);
    assume(!ring_rst_pin_n);
  end

  // Clocks
  // Each solver step moves at least one clock, and every whole ring_clk
  // period holds MIN_CLK_RISES to MAX_CLK_RISES rising edges of clk (six at
  // 75 and 12.5 MHz). Their phase is free, and edges may coincide.
  always @* begin
    if (started) begin
      assume((clk != clk_before) | (ring_clk != ring_clk_before));
    end
    assume(clk_rises <= MAX_CLK_RISES);
    if (ring_rise & ring_seen) begin
      assume(clk_rises_before >= MIN_CLK_RISES);
    end
  end

  // Status snapshot
  // The window runs from the clk edge that loads status_hold and raises
  // status_req until the core has seen status_ack fall. The ring side copies
  // status_hold on the ring_clk edge at which capture was high, so the copy is
  // the value of the step before that edge, and that value must have stood
  // through the two ring_clk edges before (the depth of the synchronizer).
  always @* begin
    if (started) begin
      status_window: assert(!window_before | !hold_changed);
      if (copy_taken_now) begin
        status_copied: assert(status_copy == hold_before);
        status_stable: assert(stable_rises_before >= 2'd2);
      end
    end
  end

  // Configuration
  always @* begin
    if (started & (config_now != config_before)) begin
      config_at_start: assert(!rst_n | (clk_rise & subint_start_before));
    end
  end

  // Reached
  always @* begin
    if (started) begin
      copy_taken: cover(copy_taken_now);
      late_copy: cover(copy_taken_now & !settled);
      second_copy: cover(copy_taken_now & (copies_before == 2'd1));
      config_applied: cover((config_now != config_before) & rst_n);
    end
  end

  // Handshake invariants
  // These describe the reachable states of the two handshake halves, so that
  // induction closes at a few steps. Each is proved with the properties.
  always @* begin
    reset_shift: assert((core_reset_stages != 2'b10) & (ring_reset_stages != 2'b10));
    idle_request: assert(settled | !status_req);
    request_draining: assert(!req_stages[1] | req_stages[0] | !status_req);
    request_stage0: assert(!req_stages[0] | (stable_rises >= 2'd1));
    request_stage1: assert(!req_stages[1] | (stable_rises >= 2'd2));
    ack_falling: assert(!status_ack | req_stages[1] | !req_stages[0]);
    ack_fall_idle: assert(!settled | !status_ack | req_stages[1] | !status_req);
    ack_draining: assert(status_ack | status_req | (ack_stages == 2'b00) | (req_stages == 2'b00));
    ack_ring_reset: assert(!status_req | (ack_stages == 2'b00) | status_ack | !ring_rst_n);
    settle_bound: assert((rises_since_core_reset == 2'd3)
                         | ({1'b0, settle_count} <= MAX_CLK_RISES * rises_since_core_reset + clk_rises));
    core_reset_1: assert(settled | (rises_since_core_reset < 2'd1) | !req_stages[0]);
    core_reset_2: assert(settled | (rises_since_core_reset < 2'd2) | (req_stages == 2'b00));
  end

endmodule
