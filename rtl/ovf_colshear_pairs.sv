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
  input  logic [7:0][8:0]         base_table,       // column base of band b at entry b modulo 8
  input  logic [9:0]              bands_begun,      // bands whose base is in the table
  output ovf_colshear_pkg::pair_t pair,
  output logic                    pair_valid,
  input  logic                    pair_ready,
  output logic [14:0]             row,              // output row of the pairs being generated
  output logic [8:0]              row_start,        // its window start M, modulo 512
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
    PREPARE_AIM,
    PREPARE_WALK,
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
  logic [8:0]         prepare_start;       // window start M, even, modulo 512
  logic [15:0]        prepare_multiplier;
  logic signed [39:0] prepare_multiplicand;
  logic signed [39:0] prepare_product;
  logic [20:0]        prepare_half;        // low half of a two-cycle sum, with its carry
  logic [3:0]         prepare_count;
  logic signed [39:0] prepare_negated;     // -t(M) of the prepared row
  logic [14:0]        prepare_row;
  logic               prepare_take;

  // ROW SHEAR 1 SHIFT OF THE FIRST ROW READ
  // s1 of a line-buffer row, plus 1 - 2^-24 for DIRECTION 1, gives its window start L less the band base in
  // bits 32:24. Only the low 33 bits are kept, as a 24-bit fraction and a 9-bit integer that takes the
  // fraction's carry one step late.
  logic [32:0]        shear_step;          // ROW1_STEP and twice it, modulo 2^33
  logic [32:0]        shear_double;
  logic [23:0]        bias;
  logic signed [15:0] walk_row;            // left column's row of the prepared row's first pair
  logic signed [15:0] walk_target;
  logic signed [15:0] walk_distance;       // rows still to step
  logic [23:0]        walk_fraction;
  logic [8:0]         walk_integer;
  logic               walk_carry;
  logic [24:0]        walk_sum;

  // STAGE 0: ROW AND PAIR COUNTERS
  logic               advance;
  logic               row_valid;
  logic [14:0]        row_index;
  logic [5:0]         row_pair;
  logic [23:0]        running_low;         // -t(X) of the pair's left column, carry saved
  logic [15:0]        running_high;
  logic               running_borrow;      // owed by running_high
  logic [24:0]        running_next;
  logic [8:0]         row_column;
  logic               row_emit;
  logic               row_final;
  logic [23:0]        row_fraction;        // shift of the row's first pair's left-column row
  logic [8:0]         row_integer;
  logic               row_carry;

  // STAGE 1: LEFT ROW, RIGHT FRACTION
  logic               stage1_valid;
  logic [15:0]        stage1_row_left;
  logic [6:0]         stage1_phase_left;
  logic [24:0]        stage1_fraction_right;  // with its borrow in bit 24
  logic [15:0]        stage1_base_right;
  logic [8:0]         stage1_column;
  logic               stage1_first;
  logic               stage1_last;
  logic [24:0]        fraction_right;

  // STAGE 2: ROWS AND PHASES
  logic               stage2_valid;
  logic signed [15:0] stage2_row_left;
  logic signed [15:0] stage2_row_right;
  logic [6:0]         stage2_phase_left;
  logic [6:0]         stage2_phase_right;
  logic [8:0]         stage2_column;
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

  logic signed [15:0] previous_low;        // row low of the last pair that left stage 2
  logic signed [15:0] low_change;
  logic signed [15:0] row_difference;      // right row less left row, wrapping like the rows

  // STAGE 3: TAPS AND THE SHIFT OF ROW LOW
  logic               stage3_valid;
  pair_t              stage3_pair;
  logic [14:0]        stage3_low;         // row low, place the swath when any tap is needed
  logic [3:0]         stage3_need;
  logic [8:0]         stage3_column;      // sheet column of the left pixel, modulo 512
  logic [2:0]         stage3_change;      // row low less that of the pair before, -2 to 2
  logic               stage3_last;
  logic [32:0]        track_add;
  logic               track_back;         // steps to lower rows add the inverted step and a carry in
  logic [23:0]        track_from_fraction;
  logic [8:0]         track_from_integer;
  logic               track_from_carry;
  logic [24:0]        track_sum;
  logic [23:0]        track_fraction;     // shift of the stage 4 pair's row low
  logic [8:0]         track_integer;
  logic               track_carry;

  // STAGE 4: WINDOW DISTANCES
  logic               stage4_valid;
  pair_t              stage4_pair;
  logic [14:0]        stage4_low;
  logic [3:0]         stage4_need;
  logic [8:0]         stage4_column;
  logic               stage4_last;
  logic [8:0]         floor_row [3];      // L less the band base of rows low to low + 2, modulo 512
  logic [24:0]        carry_single;       // the fraction passing 1 one and two rows on
  logic [24:0]        carry_double;
  logic [8:0]         column_right;

  // STAGE 5: READINESS
  logic               stage5_valid;
  pair_t              stage5_pair;
  logic [14:0]        stage5_low;
  logic [3:0]         stage5_need;
  logic [3:0][8:0]    stage5_distance;    // each tap's column less L without the band base
  logic               stage5_last;

  // STAGE 6: HOLD
  logic               stage6_valid;
  pair_t              stage6_pair;
  logic [14:0]        stage6_low;
  logic [3:0]         stage6_need;
  logic [3:0][8:0]    stage6_distance;
  logic               stage6_last;
  logic               ready;               // the stage 6 pair's taps are all written
  logic               ready_entered;       // checked in stage 5 during the cycle before it moved up
  logic               ready_held;          // checked in stage 6
  logic [3:0]         held_entered;      // taps the rows' windows hold, found with the readiness
  logic [3:0]         held_still;
  logic [3:0]         held_taps;
  logic [3:0]         need_final;
  logic               fresh;               // the stage 6 pair moved up at the last edge

  // CONSTANTS
  assign height = {settings.bands, 5'd0};
  assign step = 40'(signed'(settings.column_step));
  assign step_double = step <<< 1;
  assign row_step = 40'(signed'(settings.row2_step));
  assign bias = settings.direction ? 24'hffffff : 24'h000000;

  assign shear_step = 33'(signed'(settings.row1_step));
  assign shear_double = {settings.row1_step, 1'b0};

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

  // TAPS IN THEIR ROWS' WINDOWS
  // A tap reads the background unless its column less the row's window start L, modulo 512, is under 128.
  // L is the band base from the table plus the part carried with the pair. A band whose base has not come
  // yet counts as holding the tap, which then waits for that band's writes.
  function automatic logic [3:0] held(input logic [14:0]     low_row,
                                      input logic            upper0,
                                      input logic            upper1,
                                      input logic [3:0][8:0] distance);
    logic [5:0]  place [3];
    logic [9:0]  band_next;
    logic [8:0]  base [2];                 // bases of row low's band and the next
    logic [1:0]  known;
    logic [1:0]  index;
    logic        next;
    logic [8:0]  offset;
    logic [3:0]  result;
    for (int i = 0; i < 3; i++) begin
      place[i] = 6'(low_row[4:0]) + 6'(i);
    end
    band_next = low_row[14:5] + 10'd1;
    base[0] = base_table[low_row[7:5]];
    base[1] = base_table[band_next[2:0]];
    known[0] = (low_row[14:5] < bands_begun);
    known[1] = (band_next < bands_begun);
    for (int i = 0; i < 4; i++) begin
      index = 2'(i % 2) + 2'((i < 2) ? upper0 : upper1);
      next = place[index][5];
      offset = distance[i] - base[next];
      result[i] = (offset[8:7] == 2'b00) || !known[next];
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
          prepare_start <= {prepare_shift[32:25], 1'b0};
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
          prepare_state <= PREPARE_AIM;
        end
        PREPARE_AIM: begin
          prepare_state <= PREPARE_WALK;
        end
        // The walk steps one row a cycle to the row of the first pair, a few rows from the row before.
        PREPARE_WALK: begin
          if (walk_distance == '0) begin
            prepare_state <= PREPARE_READY;
          end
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

  // WALK
  assign walk_target = signed'(16'(prepare_row)) + prepare_negated[39:24];
  // A step down adds the inverted step with a carry in, so the integer part takes the inverted step as well.
  assign walk_sum = {1'b0, walk_fraction} + {1'b0, walk_distance[15] ? ~shear_step[23:0] : shear_step[23:0]}
                    + 25'(walk_distance[15]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      walk_row <= '0;
      walk_distance <= '0;
      walk_fraction <= '0;
      walk_integer <= '0;
      walk_carry <= 1'b0;
    end else if ((prepare_state == PREPARE_IDLE) || clear) begin
      walk_row <= '0;
      walk_distance <= '0;
      walk_fraction <= settings.row1_offset[23:0] + bias;
      walk_integer <= settings.row1_offset[32:24];
      walk_carry <= (25'(settings.row1_offset[23:0]) + 25'(bias)) > 25'hffffff;
    end else if (prepare_state == PREPARE_AIM) begin
      walk_row <= walk_target;
      walk_distance <= walk_target - walk_row;
    end else if ((prepare_state == PREPARE_WALK) && (walk_distance != '0)) begin
      walk_distance <= walk_distance[15] ? walk_distance + 16'sd1 : walk_distance - 16'sd1;
      walk_fraction <= walk_sum[23:0];
      walk_carry <= walk_sum[24];
      walk_integer <= walk_integer + (walk_distance[15] ? ~shear_step[32:24] : shear_step[32:24]) + 9'(walk_carry);
    end
  end

  // STAGE 0
  // -t(X) steps by two column steps a pair. Its integer half takes the fraction's borrow one pair late.
  assign advance = !stage6_valid || (ready && pair_ready);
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
      row_fraction <= '0;
      row_integer <= '0;
      row_carry <= 1'b0;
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
      row_fraction <= walk_fraction;
      row_integer <= walk_integer;
      row_carry <= walk_carry;
    end else if (row_emit) begin
      row_pair <= row_pair + 6'd1;
      running_low <= running_next[23:0];
      running_high <= running_high - step_double[39:24] - 16'(running_borrow);
      running_borrow <= running_next[24];
      row_column <= row_column + 9'd2;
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
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= row_emit;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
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
  // A tap of weight 0 is neither read nor waited for, and rows outside the swath take the background. Row low
  // moves by at most two rows a pair while |COLUMN_STEP| is at most 1. A row's first pair counts its change
  // from the left column's row, whose shift the walk holds.
  assign left_a = 17'(stage2_row_left);
  assign left_b = 17'(stage2_row_left) + 17'sd1;
  assign right_a = 17'(stage2_row_right);
  assign right_b = 17'(stage2_row_right) + 17'sd1;
  assign need_left_a = (stage2_phase_left != 7'd64) && (left_a >= 0) && (left_a < signed'(17'(height)));
  assign need_left_b = (stage2_phase_left != 7'd0) && (left_b >= 0) && (left_b < signed'(17'(height)));
  assign need_right_a = (stage2_phase_right != 7'd64) && (right_a >= 0) && (right_a < signed'(17'(height)));
  assign need_right_b = (stage2_phase_right != 7'd0) && (right_b >= 0) && (right_b < signed'(17'(height)));
  // Rows wrap at 16 bits, so the lower row of a pair is told by the sign of their difference.
  assign row_difference = stage2_row_right - stage2_row_left;
  assign low = row_difference[15] ? stage2_row_right : stage2_row_left;
  assign upper_left = (stage2_row_left != low);
  assign upper_right = (stage2_row_right != low);
  assign low_change = low - (stage2_first ? stage2_row_left : previous_low);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_low <= '0;
    end else if (advance && stage2_valid) begin
      previous_low <= low;
    end
  end

  always_ff @(posedge clock) begin
    if (advance) begin
      stage3_pair.row_low <= low[6:0];
      stage3_pair.read_low <= 1'b0;
      stage3_pair.read_middle <= 1'b0;
      stage3_pair.read_high <= 1'b0;
      stage3_pair.column <= stage2_column[6:0];
      stage3_pair.upper0 <= upper_left;
      stage3_pair.upper1 <= upper_right;
      stage3_pair.phase0 <= stage2_phase_left;
      stage3_pair.phase1 <= stage2_phase_right;
      stage3_pair.fill <= '0;
      stage3_pair.first <= stage2_first;
      stage3_low <= low[14:0];
      stage3_need <= {need_right_b, need_right_a, need_left_b, need_left_a};
      stage3_column <= stage2_column;
      stage3_change <= low_change[2:0];
      stage3_last <= stage2_last;
    end
  end

  // STAGE 3
  // The shift follows row low from pair to pair. A row's first pair starts from the walk's value, kept with
  // the row in stage 0, which still holds that row.
  always_comb begin
    case (stage3_change)
      3'd1: track_add = shear_step;
      3'd2: track_add = shear_double;
      3'd7: track_add = ~shear_step;
      3'd6: track_add = ~shear_double;
      default: track_add = '0;
    endcase
  end

  assign track_back = (stage3_change == 3'd7) || (stage3_change == 3'd6);

  assign track_from_fraction = stage3_pair.first ? row_fraction : track_fraction;
  assign track_from_integer = stage3_pair.first ? row_integer : track_integer;
  assign track_from_carry = stage3_pair.first ? row_carry : track_carry;
  assign track_sum = {1'b0, track_from_fraction} + {1'b0, track_add[23:0]} + 25'(track_back);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      track_fraction <= '0;
      track_integer <= '0;
      track_carry <= 1'b0;
    end else if (advance && stage3_valid) begin
      track_fraction <= track_sum[23:0];
      track_carry <= track_sum[24];
      track_integer <= track_from_integer + track_add[32:24] + 9'(track_from_carry);
    end
  end

  always_ff @(posedge clock) begin
    if (advance) begin
      stage4_pair <= stage3_pair;
      stage4_low <= stage3_low;
      stage4_need <= stage3_need;
      stage4_column <= stage3_column;
      stage4_last <= stage3_last;
    end
  end

  // STAGE 4
  // Rows low + 1 and low + 2 add one and two steps, with a carry where the fraction passes 1.
  assign floor_row[0] = track_integer + 9'(track_carry);
  assign carry_single = {1'b0, track_fraction} + {1'b0, shear_step[23:0]};
  assign carry_double = {1'b0, track_fraction} + {1'b0, shear_double[23:0]};
  assign floor_row[1] = floor_row[0] + shear_step[32:24] + 9'(carry_single[24]);
  assign floor_row[2] = floor_row[0] + shear_double[32:24] + 9'(carry_double[24]);
  assign column_right = stage4_column + 9'd1;

  always_ff @(posedge clock) begin
    if (advance) begin
      stage5_pair <= stage4_pair;
      stage5_low <= stage4_low;
      stage5_need <= stage4_need;
      stage5_distance[0] <= stage4_column - floor_row[stage4_pair.upper0 ? 1 : 0];
      stage5_distance[1] <= stage4_column - floor_row[stage4_pair.upper0 ? 2 : 1];
      stage5_distance[2] <= column_right - floor_row[stage4_pair.upper1 ? 1 : 0];
      stage5_distance[3] <= column_right - floor_row[stage4_pair.upper1 ? 2 : 1];
      stage5_last <= stage4_last;

      stage6_pair <= stage5_pair;
      stage6_low <= stage5_low;
      stage6_need <= stage5_need;
      stage6_distance <= stage5_distance;
      stage6_last <= stage5_last;
    end
  end

  // STAGES 5 AND 6
  // Both the pair in stage 5 and the one in stage 6 are checked every cycle, so a pair that moves up is ready
  // at once when its taps were written the cycle before, and a stalled one is checked again. The stall comes
  // from flops. A tap once written stays written for as long as a pair can wait, and a band base once in the
  // table stays there.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_entered <= 1'b0;
      ready_held <= 1'b0;
      held_entered <= '0;
      held_still <= '0;
      fresh <= 1'b0;
    end else begin
      held_entered <= held(stage5_low, stage5_pair.upper0, stage5_pair.upper1, stage5_distance);
      held_still <= held(stage6_low, stage6_pair.upper0, stage6_pair.upper1, stage6_distance);
      ready_entered <= written(stage5_low, stage5_pair.upper0, stage5_pair.upper1,
                               stage5_need & held(stage5_low, stage5_pair.upper0, stage5_pair.upper1, stage5_distance),
                               stage5_pair.column);
      ready_held <= written(stage6_low, stage6_pair.upper0, stage6_pair.upper1,
                            stage6_need & held(stage6_low, stage6_pair.upper0, stage6_pair.upper1, stage6_distance),
                            stage6_pair.column);
      fresh <= advance;
    end
  end

  assign ready = fresh ? ready_entered : ready_held;
  assign held_taps = fresh ? held_entered : held_still;
  assign need_final = stage6_need & held_taps;

  always_comb begin
    pair = stage6_pair;
    pair.read_low = (!pair.upper0 && need_final[0]) || (!pair.upper1 && need_final[2]);
    pair.read_middle = (pair.upper0 ? need_final[0] : need_final[1]) || (pair.upper1 ? need_final[2] : need_final[3]);
    pair.read_high = (pair.upper0 && need_final[1]) || (pair.upper1 && need_final[3]);
    pair.fill = ~need_final;
  end

  assign pair_valid = stage6_valid && ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
    end else if (pair_valid && pair_ready && stage6_last) begin
      done <= 1'b1;
    end
  end

  // ROW LOW CHANGE
  // The shift walk steps at most two rows a pair.
  assert property (@(posedge clock) disable iff (!reset_n)
                   (advance && stage2_valid) |-> ((low_change >= -16'sd2) && (low_change <= 16'sd2)));

endmodule
