// Formal miter of the tracker against its copy that loads update_lo on every cycle
module tracker_window_check #(
  parameter HOLD_WINDOW = 1
) (
  input clk,
  input rst_n,
  input fin_valid,
  input [3:0] fin_slot,
  input fin_drop,
  input fin_update_ok,
  input lim_high,
  input lim_low,
  input loop_clear,
  input [5:0] cfg_lo,
  input [5:0] cfg_hi,
  input [15:0] cfg_a0,
  input [15:0] cfg_a1,
  input [127:0] bank_rd_data
);

  wire [3:0] original_rd_en;
  wire [31:0] original_rd_addr;
  wire original_busy;
  wire original_done;
  wire [3:0] original_done_slot;
  wire original_done_drop;
  wire [31:0] original_loop_y;
  wire [31:0] original_loop_y_next;
  wire [5:0] original_peak_cell;
  wire [15:0] original_peak_error;

  wire [3:0] mutant_rd_en;
  wire [31:0] mutant_rd_addr;
  wire mutant_busy;
  wire mutant_done;
  wire [3:0] mutant_done_slot;
  wire mutant_done_drop;
  wire [31:0] mutant_loop_y;
  wire [31:0] mutant_loop_y_next;
  wire [5:0] mutant_peak_cell;
  wire [15:0] mutant_peak_error;

  xcor_tracker #(
    .LAGS(24)
  ) original (
    .clk(clk),
    .rst_n(rst_n),
    .fin_valid(fin_valid),
    .fin_slot(fin_slot),
    .fin_drop(fin_drop),
    .fin_update_ok(fin_update_ok),
    .lim_high(lim_high),
    .lim_low(lim_low),
    .loop_clear(loop_clear),
    .cfg_lo(cfg_lo),
    .cfg_hi(cfg_hi),
    .cfg_a0(cfg_a0),
    .cfg_a1(cfg_a1),
    .trk_rd_en(original_rd_en),
    .trk_rd_addr(original_rd_addr),
    .bank_rd_data(bank_rd_data),
    .trk_busy(original_busy),
    .trk_done(original_done),
    .trk_done_slot(original_done_slot),
    .trk_done_drop(original_done_drop),
    .loop_y(original_loop_y),
    .loop_y_next(original_loop_y_next),
    .peak_cell(original_peak_cell),
    .peak_error(original_peak_error)
  );

  xcor_tracker_mutant #(
    .LAGS(24)
  ) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .fin_valid(fin_valid),
    .fin_slot(fin_slot),
    .fin_drop(fin_drop),
    .fin_update_ok(fin_update_ok),
    .lim_high(lim_high),
    .lim_low(lim_low),
    .loop_clear(loop_clear),
    .cfg_lo(cfg_lo),
    .cfg_hi(cfg_hi),
    .cfg_a0(cfg_a0),
    .cfg_a1(cfg_a1),
    .trk_rd_en(mutant_rd_en),
    .trk_rd_addr(mutant_rd_addr),
    .bank_rd_data(bank_rd_data),
    .trk_busy(mutant_busy),
    .trk_done(mutant_done),
    .trk_done_slot(mutant_done_slot),
    .trk_done_drop(mutant_done_drop),
    .loop_y(mutant_loop_y),
    .loop_y_next(mutant_loop_y_next),
    .peak_cell(mutant_peak_cell),
    .peak_error(mutant_peak_error)
  );

  // Start from reset
  reg first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume(!rst_n);
    end
  end

  // Window held through every update
  always @(posedge clk) begin
    if (HOLD_WINDOW && !first_cycle && original_busy) begin
      assume(cfg_lo == $past(cfg_lo));
    end
  end

`define SAME(name) (original.name == mutant.name)

  // Outputs
  // The mutant's MAC is a mirror of the original's (below), which is exact
  // only while both see the same operands, so those are checked as well.
  always @* begin
    if (!first_cycle) begin
      same_outputs: assert({original_rd_en, original_rd_addr, original_busy, original_done,
                            original_done_slot, original_done_drop, original_loop_y,
                            original_loop_y_next, original_peak_cell, original_peak_error}
                           == {mutant_rd_en, mutant_rd_addr, mutant_busy, mutant_done,
                               mutant_done_slot, mutant_done_drop, mutant_loop_y,
                               mutant_loop_y_next, mutant_peak_cell, mutant_peak_error});
      same_mac_inputs: assert(`SAME(u_mac.op_valid) && `SAME(u_mac.op_first) && `SAME(u_mac.op_last)
                              && `SAME(u_mac.op_a) && `SAME(u_mac.op_b));
    end
  end

  // State correspondence
  // Every register matches between the copies, and update_lo matches while
  // an update runs. These make the miter inductive.
  always @* begin
    if (!first_cycle) begin
      busy_state: assert((original.busy == (original.state != 4'd0)) && (original.state <= 4'd11));
      same_sequencer: assert(`SAME(state) && `SAME(busy) && `SAME(scale_word) && `SAME(power_group)
                             && `SAME(power_local) && `SAME(power_iq) && `SAME(power_cell)
                             && `SAME(divide_count) && `SAME(loop_step));
      same_parameters: assert(`SAME(update_slot) && `SAME(update_drop) && `SAME(update_hi)
                              && `SAME(first_cell) && `SAME(last_cell) && `SAME(update_a0)
                              && `SAME(update_a1) && `SAME(update_lim_high) && `SAME(update_lim_low)
                              && `SAME(slot_base) && `SAME(first_group) && `SAME(first_local));
      same_window: assert(!original.busy || `SAME(update_lo));
      same_reads: assert(`SAME(read_en) && `SAME(read_addr) && `SAME(read_scale) && `SAME(read_power)
                         && `SAME(read_last) && `SAME(read_cell) && `SAME(read_group) && `SAME(read_iq)
                         && `SAME(delay1_scale) && `SAME(delay1_power) && `SAME(delay1_last)
                         && `SAME(delay1_cell) && `SAME(delay1_group) && `SAME(delay1_iq)
                         && `SAME(data_scale) && `SAME(data_power) && `SAME(data_last)
                         && `SAME(data_cell) && `SAME(data_group) && `SAME(data_iq));
      same_scale: assert(`SAME(magnitude_or) && `SAME(shift));
      same_peak: assert(`SAME(result_cell) && `SAME(power_ready) && `SAME(held_cell)
                        && `SAME(held_power) && `SAME(held_greater) && `SAME(previous_power)
                        && `SAME(best_cell) && `SAME(best_power) && `SAME(best_previous)
                        && `SAME(best_next));
      same_ratio: assert(`SAME(ratio_negative) && `SAME(remainder) && `SAME(divisor) && `SAME(quotient));
      same_loop: assert(`SAME(error) && `SAME(error_last) && `SAME(y) && `SAME(y_sum)
                        && `SAME(clear_seen) && `SAME(peak_cell_reg) && `SAME(peak_error_reg)
                        && `SAME(done) && `SAME(done_slot) && `SAME(done_drop));
    end
  end

  // Reached
  always @* begin
    if (!first_cycle) begin
      windows_apart: cover(!original.busy && !`SAME(update_lo));
      window_read: cover(original.power_ready && (original.held_cell == original.update_lo));
      peak_reported: cover(original.state == 4'd8);
    end
  end

endmodule

// MAC of the mutant copy
// It repeats the original copy's MAC outputs. A second real MAC would be
// exact as well, but the solver cannot show two 16x16 multipliers equal in
// reasonable time. The MAC is deterministic and both copies come out of
// reset with it, so equal operands on every cycle give equal results.
module xcor_loop_mac_mirror #(
  parameter ACC_WIDTH = 34
) (
  input clk,
  input rst_n,
  input op_valid,
  input op_first,
  input op_last,
  input [15:0] op_a,
  input [15:0] op_b,
  output [ACC_WIDTH-1:0] acc,
  output acc_valid
);

  assign acc = tracker_window_check.original.u_mac.acc;
  assign acc_valid = tracker_window_check.original.u_mac.acc_valid;

endmodule
