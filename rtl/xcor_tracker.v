// Delay-lock tracker. On each finished sub-integration it reads the lag sums
// of the window from the four banks twice: once, four words a cycle, to find
// the common scale, and once, a word a cycle, to form the lag powers on the
// shared multiply-accumulate. It then finds the peak, divides out the
// late-minus-early term and runs the PI loop filter on the same MAC, one
// product per step as in the FPGA temperature-controller thesis, section 3.4.1.
module xcor_tracker #(
  parameter LAGS = 32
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
  output [3:0] trk_rd_en,
  output [31:0] trk_rd_addr,
  input [127:0] bank_rd_data,
  output trk_busy,
  output trk_done,
  output [3:0] trk_done_slot,
  output trk_done_drop,
  output [31:0] loop_y,
  output [31:0] loop_y_next,
  output [5:0] peak_cell,
  output [15:0] peak_error
);

  localparam ACC_WIDTH = 34;
  localparam [31:0] CENTRE = LAGS / 2;
  localparam [31:0] GROUP_CELLS = LAGS / 4;
  localparam [31:0] SLOT_WORDS = LAGS / 2;
  localparam [7:0] SLOT_WORDS_8 = SLOT_WORDS[7:0];
  localparam [4:0] LAST_WORD = SLOT_WORDS[4:0] - 5'd1;
  localparam [3:0] LAST_LOCAL = GROUP_CELLS[3:0] - 4'd1;
  localparam [5:0] GROUP1_BASE = GROUP_CELLS[5:0];
  localparam [5:0] GROUP2_BASE = GROUP1_BASE + GROUP1_BASE;
  localparam [5:0] GROUP3_BASE = GROUP2_BASE + GROUP1_BASE;
  localparam signed [6:0] CENTRE_7 = CENTRE[6:0];
  localparam signed [25:0] Y_MAX = 26'sd16777216;
  localparam signed [25:0] Y_MIN = -26'sd16777216;
  localparam signed [34:0] Y_MAX_WIDE = 35'sd16777216;
  localparam signed [34:0] Y_MIN_WIDE = -35'sd16777216;

  localparam [3:0] ST_IDLE = 4'd0;
  localparam [3:0] ST_SCALE = 4'd1;
  localparam [3:0] ST_SCALE_WAIT = 4'd2;
  localparam [3:0] ST_SHIFT = 4'd3;
  localparam [3:0] ST_POWER = 4'd4;
  localparam [3:0] ST_POWER_WAIT = 4'd5;
  localparam [3:0] ST_RATIO = 4'd6;
  localparam [3:0] ST_DIVIDE = 4'd7;
  localparam [3:0] ST_ERROR = 4'd8;
  localparam [3:0] ST_LOOP = 4'd9;
  localparam [3:0] ST_LOOP_WAIT = 4'd10;
  localparam [3:0] ST_WRITE = 4'd11;

  function [5:0] bit_length;
    input [31:0] value;
    integer i;
    begin
      bit_length = 6'd0;
      for (i = 0; i < 32; i = i + 1) begin
        if (value[i]) begin
          bit_length = i[5:0] + 6'd1;
        end
      end
    end
  endfunction

  // A word with the bit length of |value|, for the OR that sets the scale.
  // Only the bit length of that OR is used, so we avoid the negation's carry
  // chain on the bank read path: for a negative value |v| = ~v + 1, which is
  // one bit longer than ~v only when ~v is a run of low ones (v = -2^k).
  function [31:0] length_word;
    input [31:0] value;
    reg [31:0] ones;
    reg low_run;
    begin
      ones = value[31] ? ~value : value;
      low_run = &(ones[30:0] | ~ones[31:1]);
      if (value[31] & low_run) begin
        length_word = ones | ({ones[30:0], 1'b1} & ~ones);
      end else begin
        length_word = ones;
      end
    end
  endfunction

  reg [3:0] state;
  reg busy;

  // Update parameters, taken at the fin pulse
  reg [3:0] update_slot;
  reg update_drop;
  reg [5:0] update_lo;
  reg [5:0] update_hi;
  reg [5:0] first_cell;
  reg [5:0] last_cell;
  reg [15:0] update_a0;
  reg [15:0] update_a1;
  reg update_lim_high;
  reg update_lim_low;
  reg [7:0] slot_base;
  reg [1:0] first_group;
  reg [3:0] first_local;
  reg clear_seen;

  wire start_update = fin_valid & fin_update_ok & (state == ST_IDLE);
  wire skip_update = fin_valid & ~fin_update_ok & (state == ST_IDLE);
  wire [5:0] first_cell_next = cfg_lo - 6'd1;
  wire [1:0] first_group_next = (first_cell_next >= GROUP3_BASE) ? 2'd3
                               : (first_cell_next >= GROUP2_BASE) ? 2'd2
                               : (first_cell_next >= GROUP1_BASE) ? 2'd1
                               : 2'd0;
  wire [3:0] first_base_low = (first_cell_next >= GROUP3_BASE) ? GROUP3_BASE[3:0]
                            : (first_cell_next >= GROUP2_BASE) ? GROUP2_BASE[3:0]
                            : (first_cell_next >= GROUP1_BASE) ? GROUP1_BASE[3:0]
                            : 4'd0;
  // The local index is below 16, so four bits of the difference are exact.
  wire [3:0] first_local_next = first_cell_next[3:0] - first_base_low;

  // Read sequencing
  reg [4:0] scale_word;
  reg [1:0] power_group;
  reg [3:0] power_local;
  reg power_iq;
  reg [5:0] power_cell;

  reg [3:0] read_en;
  reg [7:0] read_addr;
  reg read_scale;
  reg read_power;
  reg read_last;
  reg [3:0] read_cell;
  reg [1:0] read_group;
  reg read_iq;

  reg delay1_scale;
  reg delay1_power;
  reg delay1_last;
  reg [3:0] delay1_cell;
  reg [1:0] delay1_group;
  reg delay1_iq;

  reg data_scale;
  reg data_power;
  reg data_last;
  reg [3:0] data_cell;
  reg [1:0] data_group;
  reg data_iq;

  // Scale
  reg [31:0] magnitude_or;
  reg [5:0] shift;

  wire [31:0] bank_word0 = bank_rd_data[31:0];
  wire [31:0] bank_word1 = bank_rd_data[63:32];
  wire [31:0] bank_word2 = bank_rd_data[95:64];
  wire [31:0] bank_word3 = bank_rd_data[127:96];
  wire [31:0] magnitude0 = length_word(bank_word0);
  wire [31:0] magnitude1 = length_word(bank_word1);
  wire [31:0] magnitude2 = length_word(bank_word2);
  wire [31:0] magnitude3 = length_word(bank_word3);

  wire [5:0] scale_cell0 = {2'b00, data_cell};
  wire [5:0] scale_cell1 = scale_cell0 + GROUP1_BASE;
  wire [5:0] scale_cell2 = scale_cell0 + GROUP2_BASE;
  wire [5:0] scale_cell3 = scale_cell0 + GROUP3_BASE;
  wire in_range0 = (scale_cell0 >= first_cell) & (scale_cell0 <= last_cell);
  wire in_range1 = (scale_cell1 >= first_cell) & (scale_cell1 <= last_cell);
  wire in_range2 = (scale_cell2 >= first_cell) & (scale_cell2 <= last_cell);
  wire in_range3 = (scale_cell3 >= first_cell) & (scale_cell3 <= last_cell);

  wire [31:0] scale_or = (in_range0 ? magnitude0 : 32'd0)
                       | (in_range1 ? magnitude1 : 32'd0)
                       | (in_range2 ? magnitude2 : 32'd0)
                       | (in_range3 ? magnitude3 : 32'd0);

  wire [5:0] magnitude_bits = bit_length(magnitude_or);
  wire [5:0] shift_wide = (magnitude_bits > 6'd15) ? (magnitude_bits - 6'd15) : 6'd0;

  // Power operands
  reg [31:0] power_word;
  always @(*) begin
    case (data_group)
      2'd0: power_word = bank_word0;
      2'd1: power_word = bank_word1;
      2'd2: power_word = bank_word2;
      default: power_word = bank_word3;
    endcase
  end

  // Arithmetic shift right by at most 17, as a part-select of the sign-extended word
  wire [32:0] power_extended = {power_word[31], power_word};
  wire [15:0] power_scaled = power_extended[shift +: 16];

  // Peak search
  wire [ACC_WIDTH-1:0] mac_acc;
  wire mac_acc_valid;
  wire [31:0] power_value = mac_acc[31:0];
  wire power_phase = (state == ST_POWER) | (state == ST_POWER_WAIT);
  wire power_result = mac_acc_valid & power_phase;

  reg [5:0] result_cell;
  reg power_ready;
  reg [5:0] held_cell;
  reg [31:0] held_power;
  reg held_greater;
  reg [31:0] previous_power;
  reg [5:0] best_cell;
  reg [31:0] best_power;
  reg [31:0] best_previous;
  reg [31:0] best_next;

  wire in_window = (held_cell > update_lo) & (held_cell <= update_hi);
  wire take_best = (held_cell == update_lo) | (in_window & held_greater);

  // Late-minus-early ratio
  // The division is restoring, one quotient bit a cycle. Because
  // |P(j+1) - P(j-1)| <= S, the first step gives the 256 bit and the
  // remainder then stays below 2S.
  wire next_below = (best_next < best_previous);
  wire [31:0] difference_up = best_next - best_previous;
  wire [31:0] difference_down = best_previous - best_next;
  wire [33:0] power_sum = {2'b00, best_previous} + {2'b00, best_power} + {2'b00, best_next};

  reg ratio_negative;
  reg [34:0] remainder;
  reg [33:0] divisor;
  reg [8:0] quotient;
  reg [3:0] divide_count;

  wire [34:0] trial = remainder - {1'b0, divisor};
  wire trial_fits = ~trial[34];
  wire [33:0] remainder_next = trial_fits ? trial[33:0] : remainder[33:0];
  wire ratio_zero = (divisor == 34'd0);

  wire [9:0] fraction = ratio_zero ? 10'd0 : (ratio_negative ? (~{1'b0, quotient} + 10'd1) : {1'b0, quotient});
  wire signed [6:0] peak_offset = $signed({1'b0, best_cell}) - CENTRE_7;
  wire [15:0] error_next = {peak_offset[6], peak_offset, 8'd0} + {{6{fraction[9]}}, fraction};

  // Loop filter
  reg [15:0] error;
  reg [15:0] error_last;
  reg loop_step;
  reg signed [25:0] y;
  reg signed [34:0] y_sum;

  wire signed [33:0] delta = mac_acc;
  wire delta_raises = ~delta[33] & (delta != 34'd0);
  wire delta_lowers = delta[33];
  wire refuse = (update_lim_high & delta_raises) | (update_lim_low & delta_lowers);
  wire signed [34:0] y_wide = {{9{y[25]}}, y};
  wire signed [34:0] delta_wide = {delta[33], delta};

  wire signed [25:0] y_clamped = (y_sum > Y_MAX_WIDE) ? Y_MAX
                               : (y_sum < Y_MIN_WIDE) ? Y_MIN
                               : y_sum[25:0];

  // Y after this edge, which the NCO also takes for its next step. A clear that
  // arrives during an update voids that update, because its sum was formed from
  // the loop state that the clear removed.
  wire loop_write = (state == ST_WRITE) & ~clear_seen;
  wire signed [25:0] y_next = loop_clear ? 26'sd0 : loop_write ? y_clamped : y;

  // MAC operands
  wire loop_issue = (state == ST_LOOP);
  wire mac_valid = data_power | loop_issue;
  wire mac_first = loop_issue ? ~loop_step : ~data_iq;
  wire mac_last = loop_issue ? loop_step : data_iq;
  wire [15:0] mac_a = loop_issue ? (loop_step ? update_a1 : update_a0) : power_scaled;
  wire [15:0] mac_b = loop_issue ? (loop_step ? error_last : error) : power_scaled;

  xcor_loop_mac #(
    .ACC_WIDTH(ACC_WIDTH)
  ) u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(mac_valid),
    .op_first(mac_first),
    .op_last(mac_last),
    .op_a(mac_a),
    .op_b(mac_b),
    .acc(mac_acc),
    .acc_valid(mac_acc_valid)
  );

  // Sequencer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      busy <= 1'b0;
      scale_word <= 5'd0;
      power_group <= 2'd0;
      power_local <= 4'd0;
      power_iq <= 1'b0;
      power_cell <= 6'd0;
      divide_count <= 4'd0;
      loop_step <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start_update) begin
            busy <= 1'b1;
            scale_word <= 5'd0;
            loop_step <= 1'b0;
            if (fin_drop) begin
              state <= ST_LOOP;
            end else begin
              state <= ST_SCALE;
            end
          end
        end

        ST_SCALE: begin
          scale_word <= scale_word + 5'd1;
          if (scale_word == LAST_WORD) begin
            state <= ST_SCALE_WAIT;
          end
        end

        ST_SCALE_WAIT: begin
          if (data_scale & data_last) begin
            state <= ST_SHIFT;
          end
        end

        ST_SHIFT: begin
          power_group <= first_group;
          power_local <= first_local;
          power_iq <= 1'b0;
          power_cell <= first_cell;
          state <= ST_POWER;
        end

        ST_POWER: begin
          power_iq <= ~power_iq;
          if (power_iq) begin
            power_cell <= power_cell + 6'd1;
            if (power_local == LAST_LOCAL) begin
              power_local <= 4'd0;
              power_group <= power_group + 2'd1;
            end else begin
              power_local <= power_local + 4'd1;
            end
            if (power_cell == last_cell) begin
              state <= ST_POWER_WAIT;
            end
          end
        end

        ST_POWER_WAIT: begin
          if (power_ready & (held_cell == last_cell)) begin
            state <= ST_RATIO;
          end
        end

        ST_RATIO: begin
          divide_count <= 4'd8;
          state <= ST_DIVIDE;
        end

        ST_DIVIDE: begin
          divide_count <= divide_count - 4'd1;
          if (divide_count == 4'd0) begin
            state <= ST_ERROR;
          end
        end

        ST_ERROR: begin
          state <= ST_LOOP;
        end

        ST_LOOP: begin
          loop_step <= 1'b1;
          if (loop_step) begin
            state <= ST_LOOP_WAIT;
          end
        end

        ST_LOOP_WAIT: begin
          if (mac_acc_valid) begin
            state <= ST_WRITE;
          end
        end

        ST_WRITE: begin
          busy <= 1'b0;
          state <= ST_IDLE;
        end

        default: begin
          busy <= 1'b0;
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Update parameters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_slot <= 4'd0;
      update_drop <= 1'b0;
      update_lo <= 6'd1;
      update_hi <= 6'd1;
      first_cell <= 6'd0;
      last_cell <= 6'd2;
      update_a0 <= 16'd0;
      update_a1 <= 16'd0;
      update_lim_high <= 1'b0;
      update_lim_low <= 1'b0;
      slot_base <= 8'd0;
      first_group <= 2'd0;
      first_local <= 4'd0;
    end else if (start_update) begin
      update_slot <= fin_slot;
      update_drop <= fin_drop;
      update_lo <= cfg_lo;
      update_hi <= cfg_hi;
      first_cell <= first_cell_next;
      last_cell <= cfg_hi + 6'd1;
      update_a0 <= cfg_a0;
      update_a1 <= cfg_a1;
      update_lim_high <= lim_high;
      update_lim_low <= lim_low;
      slot_base <= {4'd0, fin_slot} * SLOT_WORDS_8;
      first_group <= first_group_next;
      first_local <= first_local_next;
    end
  end

  // Bank read requests
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 4'd0;
      read_addr <= 8'd0;
      read_scale <= 1'b0;
      read_power <= 1'b0;
      read_last <= 1'b0;
      read_cell <= 4'd0;
      read_group <= 2'd0;
      read_iq <= 1'b0;
    end else begin
      read_scale <= 1'b0;
      read_power <= 1'b0;
      read_en <= 4'd0;
      if (state == ST_SCALE) begin
        read_en <= 4'hf;
        read_addr <= slot_base + {3'd0, scale_word};
        read_scale <= 1'b1;
        read_cell <= scale_word[4:1];
        read_last <= (scale_word == LAST_WORD);
      end else if (state == ST_POWER) begin
        read_en <= 4'd1 << power_group;
        read_addr <= slot_base + {3'd0, power_local, power_iq};
        read_power <= 1'b1;
        read_group <= power_group;
        read_iq <= power_iq;
        read_last <= power_iq & (power_cell == last_cell);
      end
    end
  end

  // Read data tags, two cycles behind the request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_scale <= 1'b0;
      delay1_power <= 1'b0;
      delay1_last <= 1'b0;
      delay1_cell <= 4'd0;
      delay1_group <= 2'd0;
      delay1_iq <= 1'b0;
      data_scale <= 1'b0;
      data_power <= 1'b0;
      data_last <= 1'b0;
      data_cell <= 4'd0;
      data_group <= 2'd0;
      data_iq <= 1'b0;
    end else begin
      delay1_scale <= read_scale;
      delay1_power <= read_power;
      delay1_last <= read_last;
      delay1_cell <= read_cell;
      delay1_group <= read_group;
      delay1_iq <= read_iq;
      data_scale <= delay1_scale;
      data_power <= delay1_power;
      data_last <= delay1_last;
      data_cell <= delay1_cell;
      data_group <= delay1_group;
      data_iq <= delay1_iq;
    end
  end

  // Scale
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_or <= 32'd0;
      shift <= 6'd0;
    end else begin
      if (start_update) begin
        magnitude_or <= 32'd0;
      end else if (data_scale) begin
        magnitude_or <= magnitude_or | scale_or;
      end
      if (state == ST_SHIFT) begin
        shift <= shift_wide;
      end
    end
  end

  // Peak search
  // The comparison is registered with the power and used a cycle later.
  // Powers arrive at most every second cycle, so best_power already holds
  // the previous cell's result when the next comparison is made.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_cell <= 6'd0;
      power_ready <= 1'b0;
      held_cell <= 6'd0;
      held_power <= 32'd0;
      held_greater <= 1'b0;
      previous_power <= 32'd0;
      best_cell <= 6'd0;
      best_power <= 32'd0;
      best_previous <= 32'd0;
      best_next <= 32'd0;
    end else begin
      power_ready <= power_result;
      if (state == ST_SHIFT) begin
        result_cell <= first_cell;
      end else if (power_result) begin
        result_cell <= result_cell + 6'd1;
        held_cell <= result_cell;
        held_power <= power_value;
        held_greater <= (power_value > best_power);
      end

      if (power_ready) begin
        previous_power <= held_power;
        if (held_cell == best_cell + 6'd1) begin
          best_next <= held_power;
        end
        if (take_best) begin
          best_cell <= held_cell;
          best_power <= held_power;
          best_previous <= previous_power;
        end
      end
    end
  end

  // Late-minus-early division
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_negative <= 1'b0;
      remainder <= 35'd0;
      divisor <= 34'd0;
      quotient <= 9'd0;
    end else begin
      if (state == ST_RATIO) begin
        ratio_negative <= next_below;
        remainder <= {3'b000, next_below ? difference_down : difference_up};
        divisor <= power_sum;
        quotient <= 9'd0;
      end
      if (state == ST_DIVIDE) begin
        remainder <= {remainder_next, 1'b0};
        quotient <= {quotient[7:0], trial_fits};
      end
    end
  end

  // Error, loop state and peak report
  reg [5:0] peak_cell_reg;
  reg [15:0] peak_error_reg;
  reg done;
  reg [3:0] done_slot;
  reg done_drop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 16'd0;
      error_last <= 16'd0;
      y <= 26'sd0;
      y_sum <= 35'sd0;
      clear_seen <= 1'b0;
      peak_cell_reg <= 6'd0;
      peak_error_reg <= 16'd0;
      done <= 1'b0;
      done_slot <= 4'd0;
      done_drop <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start_update) begin
        error <= 16'd0;
        clear_seen <= loop_clear;
      end else if (loop_clear) begin
        clear_seen <= 1'b1;
      end

      if (state == ST_ERROR) begin
        error <= error_next;
        peak_cell_reg <= best_cell;
        peak_error_reg <= error_next;
      end

      if ((state == ST_LOOP_WAIT) & mac_acc_valid) begin
        if (refuse) begin
          y_sum <= y_wide;
        end else begin
          y_sum <= y_wide + delta_wide;
        end
      end

      y <= y_next;
      if (loop_clear) begin
        error_last <= 16'd0;
      end else if (loop_write) begin
        error_last <= error;
      end

      if (skip_update) begin
        done <= 1'b1;
        done_slot <= fin_slot;
        done_drop <= fin_drop;
      end else if (state == ST_WRITE) begin
        done <= 1'b1;
        done_slot <= update_slot;
        done_drop <= update_drop;
      end
    end
  end

  assign trk_rd_en = read_en;
  assign trk_rd_addr = {4{read_addr}};
  assign trk_busy = busy;
  assign trk_done = done;
  assign trk_done_slot = done_slot;
  assign trk_done_drop = done_drop;
  assign loop_y = {{6{y[25]}}, y};
  assign loop_y_next = {{6{y_next[25]}}, y_next};
  assign peak_cell = peak_cell_reg;
  assign peak_error = peak_error_reg;

endmodule
