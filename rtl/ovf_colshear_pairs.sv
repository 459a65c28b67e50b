// Column pass pair generator: row offsets, taps and line-buffer readiness of every output pair.
module ovf_colshear_pairs (
  input  logic                    clock,
  input  logic                    reset_n,
  input  ovf_pkg::settings_t      settings,
  input  logic                    start,            // a swath's first write: prepare output row 0
  input  logic                    clear,            // the swath has left
  input  logic [9:0]              written_band,     // next line-buffer segment to complete
  input  logic [1:0]              written_rank,     // its position, counted in link order
  input  logic [4:0]              written_row,
  input  logic [5:0]              written_columns,  // leading columns of that segment already written
  input  logic [31:0][6:0]        row_low,          // line-buffer column of band column 0, rows of the written band
  output ovf_colshear_pkg::pair_t pair,
  output logic                    pair_valid,
  input  logic                    pair_ready,
  output logic [14:0]             row,              // output row of the pairs being generated
  output logic [6:0]              row_start,        // its window start M, modulo 128
  output logic signed [39:0]      row_negated,      // -t(M) of that row
  output logic                    row_loaded,
  output logic                    done              // the swath's last pair has left
);

  import ovf_colshear_pkg::*;

  typedef enum logic [3:0] {
    PREPARE_IDLE,
    PREPARE_FIRST_LOW,
    PREPARE_FIRST_HIGH,
    PREPARE_SETUP,
    PREPARE_LOW,
    PREPARE_HIGH,
    PREPARE_OFFSET_LOW,
    PREPARE_OFFSET_HIGH,
    PREPARE_NEGATE_LOW,
    PREPARE_NEGATE_HIGH,
    PREPARE_READY,
    PREPARE_NEXT_LOW,
    PREPARE_NEXT_HIGH
  } prepare_state_t;

  // SWATH CONSTANTS
  logic signed [39:0] step;                // column step, sign-extended
  logic signed [39:0] step_double;
  logic signed [39:0] row_step;            // row shear 2 step, sign-extended
  logic [14:0]        height;

  // ROW PREPARATION
  prepare_state_t     prepare_state;
  logic signed [39:0] prepare_shift;       // -s3 of the row being prepared
  logic [6:0]         prepare_start;       // window start M, even, modulo 128
  logic [15:0]        prepare_multiplier;
  logic signed [39:0] prepare_multiplicand;
  logic signed [39:0] prepare_product;
  logic [20:0]        prepare_half;        // low half of a two-cycle sum, with its carry
  logic [3:0]         prepare_count;
  logic signed [39:0] prepare_negated;     // -t(M) of the prepared row
  logic [14:0]        prepare_row;
  logic               prepare_take;

  // STAGE 0: ROW AND PAIR COUNTERS
  logic               advance;
  logic               row_valid;
  logic [14:0]        row_index;
  logic [5:0]         row_pair;
  logic [23:0]        running_low;         // -t(X) of the pair's left column, carry saved
  logic [15:0]        running_high;
  logic               running_borrow;      // owed by running_high
  logic [24:0]        running_next;
  logic [6:0]         row_column;
  logic               row_emit;
  logic               row_final;

  // STAGE 1: LEFT ROW, RIGHT FRACTION
  logic               stage1_valid;
  logic [15:0]        stage1_row_left;
  logic [6:0]         stage1_phase_left;
  logic [24:0]        stage1_fraction_right;  // with its borrow in bit 24
  logic [15:0]        stage1_base_right;
  logic [6:0]         stage1_column;
  logic               stage1_first;
  logic               stage1_last;
  logic [24:0]        fraction_right;

  // STAGE 2: ROWS AND PHASES
  logic               stage2_valid;
  logic signed [15:0] stage2_row_left;
  logic signed [15:0] stage2_row_right;
  logic [6:0]         stage2_phase_left;
  logic [6:0]         stage2_phase_right;
  logic [6:0]         stage2_column;
  logic               stage2_first;
  logic               stage2_last;
  logic signed [16:0] left_a;
  logic signed [16:0] left_b;
  logic signed [16:0] right_a;
  logic signed [16:0] right_b;
  logic               need_left_a;
  logic               need_left_b;
  logic               need_right_a;
  logic               need_right_b;
  logic signed [15:0] low;
  logic               upper_left;
  logic               upper_right;

  // STAGE 3: TAPS
  logic               stage3_valid;
  pair_t              stage3_pair;
  logic [14:0]        stage3_low;         // row low, place the swath when any tap is needed
  logic [3:0]         stage3_need;
  logic               stage3_last;

  // STAGE 4: READINESS
  logic               stage4_valid;
  pair_t              stage4_pair;
  logic [14:0]        stage4_low;
  logic [3:0]         stage4_need;
  logic               stage4_last;
  logic               ready;               // the stage 4 pair's taps are all written
  logic               ready_entered;       // checked in stage 3 during the cycle before it moved up
  logic               ready_held;          // checked in stage 4
  logic               fresh;               // the stage 4 pair moved up at the last edge

  // CONSTANTS
  assign height = {settings.bands, 5'd0};
  assign step = 40'(signed'(settings.column_step));
  assign step_double = step <<< 1;
  assign row_step = 40'(signed'(settings.row2_step));

  // TAPS WRITTEN
  // A tap is ready once its row was written at its column: an earlier band, or in the band being written an
  // earlier position, an earlier row, or a leading column of the segment being written. The position of a
  // column in a row follows from that row's line-buffer column of band column 0.
  function automatic logic written(input logic [14:0] low_row,
                                   input logic        upper0,
                                   input logic        upper1,
                                   input logic [3:0]  need,
                                   input logic [6:0]  column);
    logic [5:0]  place [3];
    logic [9:0]  band [3];
    logic [6:0]  lows [3];
    logic [1:0]  index;
    logic [6:0]  offset;
    logic [1:0]  rank;
    logic        result;
    result = 1'b1;
    for (int i = 0; i < 3; i++) begin
      place[i] = 6'(low_row[4:0]) + 6'(i);
      band[i] = low_row[14:5] + 10'(place[i][5]);
      lows[i] = row_low[place[i][4:0]];
    end
    for (int i = 0; i < 4; i++) begin
      index = 2'(i % 2) + 2'((i < 2) ? upper0 : upper1);
      offset = column + 7'(i / 2) - lows[index];
      rank = settings.direction ? ~offset[6:5] : offset[6:5];
      if (need[i] && (band[index] > written_band)) begin
        result = 1'b0;
      end
      if (need[i] && (band[index] == written_band) && (rank > written_rank)) begin
        result = 1'b0;
      end
      if (need[i] && (band[index] == written_band) && (rank == written_rank)
          && (place[index][4:0] > written_row)) begin
        result = 1'b0;
      end
      if (need[i] && (band[index] == written_band) && (rank == written_rank)
          && (place[index][4:0] == written_row) && (6'(offset[4:0]) >= written_columns)) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  // ROW PREPARATION
  // Each row's -t(M) is M times the column step, formed by shift and add while the row before streams. Every
  // 40-bit sum takes two cycles, low half first.
  assign prepare_take = (prepare_state == PREPARE_READY) && (!row_valid || (row_emit && row_final));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prepare_state <= PREPARE_IDLE;
      prepare_shift <= '0;
      prepare_start <= '0;
      prepare_multiplier <= '0;
      prepare_multiplicand <= '0;
      prepare_product <= '0;
      prepare_half <= '0;
      prepare_count <= '0;
      prepare_negated <= '0;
      prepare_row <= '0;
    end else if (clear) begin
      prepare_state <= PREPARE_IDLE;
      prepare_row <= '0;
    end else begin
      case (prepare_state)
        PREPARE_IDLE: begin
          if (start && (height != '0)) begin
            prepare_row <= '0;
            prepare_state <= PREPARE_FIRST_LOW;
          end
        end
        PREPARE_FIRST_LOW: begin
          prepare_half <= 21'd0 - {1'b0, settings.row2_offset[19:0]};
          prepare_state <= PREPARE_FIRST_HIGH;
        end
        PREPARE_FIRST_HIGH: begin
          prepare_shift <= {20'd0 - settings.row2_offset[39:20] - 20'(prepare_half[20]), prepare_half[19:0]};
          prepare_state <= PREPARE_SETUP;
        end
        PREPARE_SETUP: begin
          prepare_start <= {prepare_shift[30:25], 1'b0};
          prepare_multiplier <= {prepare_shift[39:25], 1'b0};
          prepare_multiplicand <= step;
          prepare_product <= '0;
          prepare_count <= '0;
          prepare_state <= PREPARE_LOW;
        end
        // Bit 15 of M weighs -2^15, so its multiple is subtracted.
        PREPARE_LOW: begin
          if (prepare_count == 4'd15) begin
            prepare_half <= {1'b0, prepare_product[19:0]} - {1'b0, prepare_multiplicand[19:0]};
          end else begin
            prepare_half <= {1'b0, prepare_product[19:0]} + {1'b0, prepare_multiplicand[19:0]};
          end
          prepare_state <= PREPARE_HIGH;
        end
        PREPARE_HIGH: begin
          if (prepare_multiplier[0] && (prepare_count == 4'd15)) begin
            prepare_product <= {prepare_product[39:20] - prepare_multiplicand[39:20] - 20'(prepare_half[20]),
                                prepare_half[19:0]};
          end else if (prepare_multiplier[0]) begin
            prepare_product <= {prepare_product[39:20] + prepare_multiplicand[39:20] + 20'(prepare_half[20]),
                                prepare_half[19:0]};
          end
          prepare_multiplier <= prepare_multiplier >> 1;
          prepare_multiplicand <= prepare_multiplicand <<< 1;
          prepare_count <= prepare_count + 4'd1;
          prepare_state <= (prepare_count == 4'd15) ? PREPARE_OFFSET_LOW : PREPARE_LOW;
        end
        PREPARE_OFFSET_LOW: begin
          prepare_half <= {1'b0, prepare_product[19:0]} + {1'b0, settings.column_offset[19:0]};
          prepare_state <= PREPARE_OFFSET_HIGH;
        end
        PREPARE_OFFSET_HIGH: begin
          prepare_product <= {prepare_product[39:20] + settings.column_offset[39:20] + 20'(prepare_half[20]),
                              prepare_half[19:0]};
          prepare_state <= PREPARE_NEGATE_LOW;
        end
        PREPARE_NEGATE_LOW: begin
          prepare_half <= 21'd0 - {1'b0, prepare_product[19:0]};
          prepare_state <= PREPARE_NEGATE_HIGH;
        end
        PREPARE_NEGATE_HIGH: begin
          prepare_negated <= {20'd0 - prepare_product[39:20] - 20'(prepare_half[20]), prepare_half[19:0]};
          prepare_state <= PREPARE_READY;
        end
        PREPARE_READY: begin
          if (prepare_take) begin
            prepare_row <= prepare_row + 15'd1;
            if (prepare_row == height - 15'd1) begin
              prepare_state <= PREPARE_IDLE;
            end else begin
              prepare_state <= PREPARE_NEXT_LOW;
            end
          end
        end
        PREPARE_NEXT_LOW: begin
          prepare_half <= {1'b0, prepare_shift[19:0]} - {1'b0, row_step[19:0]};
          prepare_state <= PREPARE_NEXT_HIGH;
        end
        PREPARE_NEXT_HIGH: begin
          prepare_shift <= {prepare_shift[39:20] - row_step[39:20] - 20'(prepare_half[20]), prepare_half[19:0]};
          prepare_state <= PREPARE_SETUP;
        end
        default: begin
          prepare_state <= PREPARE_IDLE;
        end
      endcase
    end
  end

  // STAGE 0
  // -t(X) steps by two column steps a pair. Its integer half takes the fraction's borrow one pair late.
  assign advance = !stage4_valid || (ready && pair_ready);
  assign row_emit = row_valid && advance;
  assign row_final = (row_pair == 6'd63);
  assign row = row_index;
  assign running_next = {1'b0, running_low} - {1'b0, step_double[23:0]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
      row_index <= '0;
      row_pair <= '0;
      running_low <= '0;
      running_high <= '0;
      running_borrow <= 1'b0;
      row_column <= '0;
      row_start <= '0;
      row_negated <= '0;
      row_loaded <= 1'b0;
    end else if (clear) begin
      row_valid <= 1'b0;
      row_loaded <= 1'b0;
    end else if (prepare_take) begin
      row_valid <= 1'b1;
      row_loaded <= 1'b1;
      row_index <= prepare_row;
      row_pair <= '0;
      running_low <= prepare_negated[23:0];
      running_high <= prepare_negated[39:24];
      running_borrow <= 1'b0;
      row_column <= prepare_start;
      row_start <= prepare_start;
      row_negated <= prepare_negated;
    end else if (row_emit) begin
      row_pair <= row_pair + 6'd1;
      running_low <= running_next[23:0];
      running_high <= running_high - step_double[39:24] - 16'(running_borrow);
      running_borrow <= running_next[24];
      row_column <= row_column + 7'd2;
      if (row_final) begin
        row_valid <= 1'b0;
      end
    end
  end

  // STAGE 1
  assign fraction_right = {1'b0, running_low} - {1'b0, step[23:0]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= row_emit;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (advance) begin
      stage1_row_left <= 16'(row_index) + running_high - 16'(running_borrow);
      stage1_phase_left <= 7'((25'(running_low) + 25'h20000) >> 18);
      stage1_fraction_right <= fraction_right;
      stage1_base_right <= 16'(row_index) + running_high - 16'(running_borrow) - step[39:24];
      stage1_column <= row_column;
      stage1_first <= (row_pair == 6'd0);
      stage1_last <= row_final && (row_index == height - 15'd1);

      stage2_row_left <= stage1_row_left;
      stage2_row_right <= stage1_base_right - 16'(stage1_fraction_right[24]);
      stage2_phase_left <= stage1_phase_left;
      stage2_phase_right <= 7'((25'(stage1_fraction_right[23:0]) + 25'h20000) >> 18);
      stage2_column <= stage1_column;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
    end
  end

  // STAGE 2
  // A tap of weight 0 is neither read nor waited for, and rows outside the swath take the background.
  assign left_a = 17'(stage2_row_left);
  assign left_b = 17'(stage2_row_left) + 17'sd1;
  assign right_a = 17'(stage2_row_right);
  assign right_b = 17'(stage2_row_right) + 17'sd1;
  assign need_left_a = (stage2_phase_left != 7'd64) && (left_a >= 0) && (left_a < signed'(17'(height)));
  assign need_left_b = (stage2_phase_left != 7'd0) && (left_b >= 0) && (left_b < signed'(17'(height)));
  assign need_right_a = (stage2_phase_right != 7'd64) && (right_a >= 0) && (right_a < signed'(17'(height)));
  assign need_right_b = (stage2_phase_right != 7'd0) && (right_b >= 0) && (right_b < signed'(17'(height)));
  assign low = (stage2_row_right < stage2_row_left) ? stage2_row_right : stage2_row_left;
  assign upper_left = (stage2_row_left != low);
  assign upper_right = (stage2_row_right != low);

  always_ff @(posedge clock) begin
    if (advance) begin
      stage3_pair.row_low <= low[6:0];
      stage3_pair.read_low <= (!upper_left && need_left_a) || (!upper_right && need_right_a);
      stage3_pair.read_middle <= (upper_left ? need_left_a : need_left_b) || (upper_right ? need_right_a : need_right_b);
      stage3_pair.read_high <= (upper_left && need_left_b) || (upper_right && need_right_b);
      stage3_pair.column <= stage2_column;
      stage3_pair.upper0 <= upper_left;
      stage3_pair.upper1 <= upper_right;
      stage3_pair.phase0 <= stage2_phase_left;
      stage3_pair.phase1 <= stage2_phase_right;
      stage3_pair.fill <= ~{need_right_b, need_right_a, need_left_b, need_left_a};
      stage3_pair.first <= stage2_first;
      stage3_low <= low[14:0];
      stage3_need <= {need_right_b, need_right_a, need_left_b, need_left_a};
      stage3_last <= stage2_last;

      stage4_pair <= stage3_pair;
      stage4_low <= stage3_low;
      stage4_need <= stage3_need;
      stage4_last <= stage3_last;
    end
  end

  // STAGE 4
  // Both the pair in stage 3 and the one in stage 4 are checked every cycle, so a pair that moves up is ready
  // at once when its taps were written the cycle before, and a stalled one is checked again. The stall comes
  // from flops. A tap once written stays written for as long as a pair can wait.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_entered <= 1'b0;
      ready_held <= 1'b0;
      fresh <= 1'b0;
    end else begin
      ready_entered <= written(stage3_low, stage3_pair.upper0, stage3_pair.upper1, stage3_need, stage3_pair.column);
      ready_held <= written(stage4_low, stage4_pair.upper0, stage4_pair.upper1, stage4_need, stage4_pair.column);
      fresh <= advance;
    end
  end

  assign ready = fresh ? ready_entered : ready_held;

  assign pair = stage4_pair;
  assign pair_valid = stage4_valid && ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
    end else if (pair_valid && pair_ready && stage4_last) begin
      done <= 1'b1;
    end
  end

endmodule
