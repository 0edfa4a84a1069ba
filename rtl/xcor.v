// Avulsion-XCOR delta-DOR cross-correlator
module xcor #(
  parameter LAGS = 24
) (
  input clk,
  input rst_n,

  input [7:0] sta_a_data,
  input sta_a_valid,
  input [7:0] sta_b_data,
  input sta_b_valid,

  output [7:0] pair_a_data,
  output [7:0] pair_b_data,
  output pair_valid,

  output [31:0] ro_tdata,
  output ro_tvalid,
  output ro_tlast,
  input ro_tready,

  input [31:0] dm_data,
  input dm_valid,
  output dm_ready,

  input ring_clk,
  input ring_rst_n,
  input [7:0] ring_in_data,
  input ring_in_valid,
  output [7:0] ring_out_data,
  output ring_out_valid,

  input test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input scan_en,
  input [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [8:0] scan_out
);

  localparam GROUP_CELLS = LAGS / 4;
  localparam GROUP_BITS = GROUP_CELLS * 34;

  // scan chains are stitched after synthesis
  assign scan_out = 9'd0;

  // resets
  wire core_rst_n;
  wire ring_rst_sync_n;

  xcor_reset_sync u_core_reset (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  xcor_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_pin_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_rst_sync_n)
  );

  // configuration and status
  wire subint_start;
  wire subint_next;
  wire [15:0] cfg_intlen;
  wire [5:0] cfg_lo;
  wire [5:0] cfg_hi;
  wire [15:0] cfg_a0;
  wire [15:0] cfg_a1;
  wire status_clear;
  wire [5:0] st_flags;
  wire [15:0] st_pair_errors;
  wire [15:0] st_drops;
  wire [31:0] st_delay;
  wire [15:0] st_sequence;
  wire [31:0] loop_y;
  wire [31:0] loop_y_next;
  wire [5:0] peak_cell;
  wire [15:0] peak_error;
  wire [31:0] st_peak = {peak_error, 10'd0, peak_cell};

  // input stage
  wire pair_1;
  wire [7:0] a_1;
  wire [7:0] b_1;
  wire [11:0] pair_index;
  wire pair_wrapped;
  wire block_start_1;
  wire [6:0] block_info_1;
  wire slot_free;
  wire [3:0] slot_free_idx;
  wire pair_err_sticky;
  wire drop_sticky;

  xcor_input #(
    .LAGS(LAGS)
  ) u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .sta_a_data(sta_a_data),
    .sta_a_valid(sta_a_valid),
    .sta_b_data(sta_b_data),
    .sta_b_valid(sta_b_valid),
    .cfg_intlen(cfg_intlen),
    .slot_free(slot_free),
    .slot_free_idx(slot_free_idx),
    .status_clear(status_clear),
    .pair(pair_1),
    .a_data(a_1),
    .b_data(b_1),
    .pair_index(pair_index),
    .pair_wrapped(pair_wrapped),
    .subint_start(subint_start),
    .subint_next(subint_next),
    .block_start(block_start_1),
    .block_info(block_info_1),
    .sequence_number(st_sequence),
    .pair_errors(st_pair_errors),
    .drops(st_drops),
    .pair_err_sticky(pair_err_sticky),
    .drop_sticky(drop_sticky)
  );

  // delay model
  wire apply;
  wire apply_load;
  wire [43:0] record_delay;
  wire record_at_high;
  wire record_at_low;
  wire [31:0] record_rate;
  wire [31:0] record_rate_next;
  wire record_next;
  wire record_load;
  wire model;
  wire loop_clear;
  wire delay_preload;

  xcor_model_port u_model_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .dm_data(dm_data),
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .pair(pair_1),
    .subint_start(subint_start),
    .subint_next(subint_next),
    .apply(apply),
    .apply_load(apply_load),
    .record_delay(record_delay),
    .record_at_high(record_at_high),
    .record_at_low(record_at_low),
    .record_rate(record_rate),
    .record_rate_next(record_rate_next),
    .record_next(record_next),
    .record_load(record_load),
    .model(model),
    .loop_clear(loop_clear),
    .delay_preload(delay_preload)
  );

  // delay NCO
  wire [39:0] tap_rows;
  wire [1:0] tap_base;
  wire [5:0] phase_1;
  wire filled_1;
  wire held_high;
  wire held_low;
  wire [31:0] subint_rate;
  wire [31:0] start_delay;
  wire lim_high;
  wire lim_low;
  wire status_filled;
  wire clamp_high_sticky;
  wire clamp_low_sticky;

  xcor_delay_nco u_delay_nco (
    .clk(clk),
    .rst_n(core_rst_n),
    .pair(pair_1),
    .subint_start(subint_start),
    .subint_next(subint_next),
    .pair_index(pair_index),
    .pair_wrapped(pair_wrapped),
    .apply(apply),
    .record_delay(record_delay),
    .record_at_high(record_at_high),
    .record_at_low(record_at_low),
    .record_rate(record_rate),
    .record_rate_next(record_rate_next),
    .record_next(record_next),
    .record_load(record_load),
    .model(model),
    .delay_preload(delay_preload),
    .loop_y_next(loop_y_next),
    .status_clear(status_clear),
    .tap_rows(tap_rows),
    .tap_base(tap_base),
    .phase(phase_1),
    .filled(filled_1),
    .held_high(held_high),
    .held_low(held_low),
    .rate(subint_rate),
    .start_delay(start_delay),
    .lim_high(lim_high),
    .lim_low(lim_low),
    .status_delay(st_delay),
    .status_filled(status_filled),
    .clamp_high_sticky(clamp_high_sticky),
    .clamp_low_sticky(clamp_low_sticky)
  );

  assign st_flags = {status_filled, model, drop_sticky, pair_err_sticky, clamp_low_sticky, clamp_high_sticky};

  // delay buffer, edges 2 and 3
  wire [31:0] taps_3;
  wire [7:0] b_3;
  wire [5:0] phase_3;
  wire pair_3;
  wire filled_3;
  wire block_start_3;
  wire [6:0] block_info_3;

  xcor_delay_buffer u_delay_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .pair(pair_1),
    .a_data(a_1),
    .write_index(pair_index),
    .tap_rows(tap_rows),
    .tap_base(tap_base),
    .b_data(b_1),
    .phase(phase_1),
    .filled(filled_1),
    .block_start(block_start_1),
    .block_info(block_info_1),
    .taps(taps_3),
    .b_out(b_3),
    .phase_out(phase_3),
    .pair_out(pair_3),
    .filled_out(filled_3),
    .block_start_out(block_start_3),
    .block_info_out(block_info_3)
  );

  // interpolator, edges 4 and 5
  wire [7:0] a_5;
  wire [7:0] b_5;
  wire pair_5;
  wire filled_5;
  wire block_start_5;
  wire [6:0] block_info_5;

  xcor_interpolator u_interpolator (
    .clk(clk),
    .rst_n(core_rst_n),
    .taps(taps_3),
    .phase(phase_3),
    .b_data(b_3),
    .pair(pair_3),
    .filled(filled_3),
    .block_start(block_start_3),
    .block_info(block_info_3),
    .a_out(a_5),
    .b_out(b_5),
    .pair_out(pair_5),
    .filled_out(filled_5),
    .block_start_out(block_start_5),
    .block_info_out(block_info_5)
  );

  // east output, edge 6
  xcor_pair_out u_pair_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .a_data(a_5),
    .b_data(b_5),
    .pair(pair_5),
    .filled(filled_5),
    .pair_a_data(pair_a_data),
    .pair_b_data(pair_b_data),
    .pair_valid(pair_valid)
  );

  // lag array
  wire [3:0] dump_valid;
  wire [27:0] dump_info;
  wire [LAGS*34-1:0] dump_data;

  xcor_lag_array #(
    .LAGS(LAGS)
  ) u_lag_array (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(pair_5),
    .in_a(a_5),
    .in_b(b_5),
    .in_block_start(block_start_5),
    .in_block_info(block_info_5),
    .dump_valid(dump_valid),
    .dump_info(dump_info),
    .dump_data(dump_data)
  );

  // bank engines
  wire [3:0] done_valid;
  wire [15:0] done_slot;
  wire [3:0] done_drop;
  wire [3:0] bank_rd_en;
  wire [31:0] bank_rd_addr;
  wire [127:0] bank_rd_data;

  xcor_bank_rmw #(
    .LAGS(LAGS),
    .GROUP(0)
  ) u_bank_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .dump_valid(dump_valid[0]),
    .dump_info(dump_info[6:0]),
    .dump_data(dump_data[0*GROUP_BITS +: GROUP_BITS]),
    .done_valid(done_valid[0]),
    .done_slot(done_slot[3:0]),
    .done_drop(done_drop[0]),
    .rd_en(bank_rd_en[0]),
    .rd_addr(bank_rd_addr[7:0]),
    .rd_data(bank_rd_data[31:0])
  );

  xcor_bank_rmw #(
    .LAGS(LAGS),
    .GROUP(1)
  ) u_bank_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .dump_valid(dump_valid[1]),
    .dump_info(dump_info[13:7]),
    .dump_data(dump_data[1*GROUP_BITS +: GROUP_BITS]),
    .done_valid(done_valid[1]),
    .done_slot(done_slot[7:4]),
    .done_drop(done_drop[1]),
    .rd_en(bank_rd_en[1]),
    .rd_addr(bank_rd_addr[15:8]),
    .rd_data(bank_rd_data[63:32])
  );

  xcor_bank_rmw #(
    .LAGS(LAGS),
    .GROUP(2)
  ) u_bank_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .dump_valid(dump_valid[2]),
    .dump_info(dump_info[20:14]),
    .dump_data(dump_data[2*GROUP_BITS +: GROUP_BITS]),
    .done_valid(done_valid[2]),
    .done_slot(done_slot[11:8]),
    .done_drop(done_drop[2]),
    .rd_en(bank_rd_en[2]),
    .rd_addr(bank_rd_addr[23:16]),
    .rd_data(bank_rd_data[95:64])
  );

  xcor_bank_rmw #(
    .LAGS(LAGS),
    .GROUP(3)
  ) u_bank_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .dump_valid(dump_valid[3]),
    .dump_info(dump_info[27:21]),
    .dump_data(dump_data[3*GROUP_BITS +: GROUP_BITS]),
    .done_valid(done_valid[3]),
    .done_slot(done_slot[15:12]),
    .done_drop(done_drop[3]),
    .rd_en(bank_rd_en[3]),
    .rd_addr(bank_rd_addr[31:24]),
    .rd_data(bank_rd_data[127:96])
  );

  // sub-integration table
  wire fin_valid;
  wire [3:0] fin_slot;
  wire fin_drop;
  wire fin_update_ok;
  wire [3:0] tbl_slot;
  wire [31:0] tbl_word0;
  wire [31:0] tbl_word1;
  wire [31:0] tbl_word2;

  xcor_subint_table #(
    .LAGS(LAGS)
  ) u_subint_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .pair(pair_1),
    .subint_start(subint_start),
    .slot(block_info_1[6:3]),
    .drop(block_info_1[2]),
    .filled(filled_1),
    .delay_loaded(apply_load),
    .held_high(held_high),
    .held_low(held_low),
    .sequence_number(st_sequence),
    .start_delay(start_delay),
    .rate(subint_rate),
    .tbl_slot(tbl_slot),
    .tbl_word0(tbl_word0),
    .tbl_word1(tbl_word1),
    .tbl_word2(tbl_word2),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_drop(done_drop),
    .fin_valid(fin_valid),
    .fin_slot(fin_slot),
    .fin_drop(fin_drop),
    .fin_update_ok(fin_update_ok)
  );

  // tracker
  wire [3:0] trk_rd_en;
  wire [31:0] trk_rd_addr;
  wire trk_busy;
  wire trk_done;
  wire [3:0] trk_done_slot;
  wire trk_done_drop;

  xcor_tracker #(
    .LAGS(LAGS)
  ) u_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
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
    .trk_rd_en(trk_rd_en),
    .trk_rd_addr(trk_rd_addr),
    .bank_rd_data(bank_rd_data),
    .trk_busy(trk_busy),
    .trk_done(trk_done),
    .trk_done_slot(trk_done_slot),
    .trk_done_drop(trk_done_drop),
    .loop_y(loop_y),
    .loop_y_next(loop_y_next),
    .peak_cell(peak_cell),
    .peak_error(peak_error)
  );

  // readout
  xcor_readout #(
    .LAGS(LAGS)
  ) u_readout (
    .clk(clk),
    .rst_n(core_rst_n),
    .trk_done(trk_done),
    .trk_done_slot(trk_done_slot),
    .trk_done_drop(trk_done_drop),
    .trk_busy(trk_busy),
    .trk_rd_en(trk_rd_en),
    .trk_rd_addr(trk_rd_addr),
    .bank_rd_en(bank_rd_en),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data(bank_rd_data),
    .tbl_slot(tbl_slot),
    .tbl_word0(tbl_word0),
    .tbl_word1(tbl_word1),
    .tbl_word2(tbl_word2),
    .slot_free(slot_free),
    .slot_free_idx(slot_free_idx),
    .ro_tdata(ro_tdata),
    .ro_tvalid(ro_tvalid),
    .ro_tlast(ro_tlast),
    .ro_tready(ro_tready)
  );

  // register ring
  wire xfer_start;
  wire xfer_commit;
  wire xfer_clear;
  wire xfer_busy;
  wire [15:0] shadow_a0;
  wire [15:0] shadow_a1;
  wire [5:0] shadow_lo;
  wire [5:0] shadow_hi;
  wire [15:0] shadow_intlen;
  wire [5:0] ring_status_flags;
  wire [31:0] ring_status_counts;
  wire [31:0] ring_status_correction;
  wire [31:0] ring_status_delay;
  wire [31:0] ring_status_peak;
  wire [15:0] ring_status_sequence;

  xcor_ring_node #(
    .LAGS(LAGS)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_rst_sync_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .xfer_start(xfer_start),
    .xfer_commit(xfer_commit),
    .xfer_clear(xfer_clear),
    .shadow_a0(shadow_a0),
    .shadow_a1(shadow_a1),
    .shadow_lo(shadow_lo),
    .shadow_hi(shadow_hi),
    .shadow_intlen(shadow_intlen),
    .xfer_busy(xfer_busy),
    .status_flags(ring_status_flags),
    .status_counts(ring_status_counts),
    .status_correction(ring_status_correction),
    .status_delay(ring_status_delay),
    .status_peak(ring_status_peak),
    .status_sequence(ring_status_sequence)
  );

  xcor_config_cdc #(
    .LAGS(LAGS)
  ) u_config_cdc (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .xfer_start(xfer_start),
    .xfer_commit(xfer_commit),
    .xfer_clear(xfer_clear),
    .shadow_a0(shadow_a0),
    .shadow_a1(shadow_a1),
    .shadow_lo(shadow_lo),
    .shadow_hi(shadow_hi),
    .shadow_intlen(shadow_intlen),
    .xfer_busy(xfer_busy),
    .ring_status_flags(ring_status_flags),
    .ring_status_counts(ring_status_counts),
    .ring_status_correction(ring_status_correction),
    .ring_status_delay(ring_status_delay),
    .ring_status_peak(ring_status_peak),
    .ring_status_sequence(ring_status_sequence),
    .clk(clk),
    .rst_n(core_rst_n),
    .subint_start(subint_start),
    .cfg_intlen(cfg_intlen),
    .cfg_lo(cfg_lo),
    .cfg_hi(cfg_hi),
    .cfg_a0(cfg_a0),
    .cfg_a1(cfg_a1),
    .status_clear(status_clear),
    .st_flags(st_flags),
    .st_pair_errors(st_pair_errors),
    .st_drops(st_drops),
    .st_correction(loop_y),
    .st_delay(st_delay),
    .st_peak(st_peak),
    .st_sequence(st_sequence)
  );

endmodule
