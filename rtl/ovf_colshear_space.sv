// Segment clearance: whether row shear 1 may overwrite a line-buffer row segment the column pass is done with.
module ovf_colshear_space (
  input  logic               clock,
  input  logic               reset_n,
  input  ovf_pkg::settings_t settings,
  input  logic               clear,
  input  logic [14:0]        read_row,         // output row of the column pass
  input  logic [8:0]         read_start,       // its window start M, modulo 512
  input  logic signed [39:0] read_negated,     // -t(M) of that row
  input  logic [5:0]         read_pair,        // pairs of the row already issued
  input  logic               read_valid,
  input  logic               free,             // every read of the swath has been issued
  input  logic               closed,           // every write of the swath is done
  input  logic [14:0]        check_row,
  input  logic [6:0]         check_column,
  input  logic [32:0]        check_shift,      // row shear 1 shift of the checked row
  input  logic [7:0][8:0]    base_table,       // column base of band b at entry b modulo 8
  input  logic               check_valid,
  output logic               check_allowed,
  output logic               check_blocked     // the last scan found a pair still to be read
);

  // SWATH CONSTANTS
  logic signed [20:0] step_coarse;         // column step in 1/4096 pixel, rounded up
  logic signed [22:0] step_triple;
  logic               step_right;          // the right column of a pair has the lower row
  logic               moving_right;        // row shear 2 window moves right as rows go down
  logic               moving_left;
  logic               wraps_lower;         // a column leaving the window comes back needing older rows
  logic [31:0]        step_size;
  logic [31:0]        row_step_size;
  logic [15:0]        drop;                // rows lost over 128 columns, rounded up
  logic [1:0]         slope;               // least rows a window edge takes to cross one column

  // REQUEST
  logic [14:0]        request_row;
  logic [6:0]         request_column;
  logic [32:0]        request_shift;
  logic               changed;
  logic               allowed;
  logic               early;               // rows 0 to 127 overwrite nothing of the swath

  // WINDOW OF THE OVERWRITTEN ROW
  logic [32:0]        step_scaled;         // 128 row shear 1 steps
  logic [24:0]        old_half;            // low half of the old row's shift, with its borrow
  logic [8:0]         old_base;
  logic [8:0]         old_low;             // window start L of the row 128 above, modulo 512

  // SNAPSHOT OF THE COLUMN PASS
  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_SNAP,
    SCAN_ISSUE,
    SCAN_DRAIN
  } scan_state_t;

  scan_state_t        scan_state;
  logic [2:0]         scan_index;
  logic [7:0]         candidate_mask;      // candidates still to issue
  logic [2:0]         candidate_index;
  logic               scan_pass;
  logic [14:0]        snap_row;
  logic [8:0]         snap_start;
  logic signed [39:0] snap_negated;
  logic [5:0]         snap_pair;
  logic [5:0]         pair_first;
  logic [5:0]         pair_last;
  logic [5:0]         pair_edge;           // pair holding the old row's first window column
  logic               wrapped;
  logic [6:0]         offset_first;
  logic [6:0]         offset_last;
  logic [6:0]         offset_edge;

  // EVALUATION PIPELINE
  logic [5:0]         candidate;
  logic [5:0]         candidates [8];
  logic [7:0]         candidates_valid;
  logic [8:0]         distance_left;       // the candidate's columns from the old row's window start
  logic [8:0]         distance_right;
  logic               near_left;
  logic               near_right;
  logic               return_left;
  logic               return_right;
  logic               select_valid;
  logic [5:0]         select_pair;
  logic               select_near;         // a column of the pair is the one the old row holds
  logic               select_return;       // the old row holds a column that enters the window later
  logic [7:0]         select_column;       // the pair's column with the lower row, as an offset from M
  logic [3:0]         stage_valid;         // partial products, sums, product and -t along the pipeline
  logic [5:0]         stage_pair [4];
  logic [3:0]         stage_near;
  logic [3:0]         stage_return;
  logic signed [22:0] partial [4];         // the step times two bits of the column offset each
  logic signed [25:0] sum [2];
  logic signed [27:0] product;
  logic signed [27:0] negated;
  logic               product_valid;
  logic [5:0]         product_pair;
  logic signed [15:0] row;
  logic signed [15:0] floor_near;
  logic signed [15:0] floor_wrap;
  logic signed [15:0] floor_return;
  logic signed [15:0] near_kept;           // registered floors of the pair last evaluated
  logic signed [15:0] return_kept;
  logic               near_used;
  logic               return_used;
  logic               floor_valid;
  logic [6:0]         wrap_distance;
  logic signed [16:0] limit;
  logic               pair_ok;

  // CONSTANTS
  assign step_right = !settings.column_step[31] && (settings.column_step != '0);
  assign moving_right = settings.row2_step[31];
  assign moving_left = !settings.row2_step[31] && (settings.row2_step != '0);
  assign step_size = settings.column_step[31] ? 32'(-settings.column_step) : 32'(settings.column_step);
  assign row_step_size = settings.row2_step[31] ? 32'(-settings.row2_step) : 32'(settings.row2_step);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step_coarse <= '0;
      step_triple <= '0;
      wraps_lower <= 1'b0;
      drop <= '0;
      slope <= '0;
    end else begin
      step_coarse <= 21'((33'(signed'(settings.column_step)) + 33'sd4095) >>> 12);
      step_triple <= 23'(step_coarse) + (23'(step_coarse) <<< 1);
      wraps_lower <= (moving_right && step_right) || (moving_left && settings.column_step[31]);
      drop <= 16'((33'(step_size) + 33'h1ffff) >> 17);
      if (row_step_size <= 32'h0080_0000) begin
        slope <= 2'd2;
      end else if (row_step_size <= 32'h0100_0000) begin
        slope <= 2'd1;
      end else begin
        slope <= 2'd0;
      end
    end
  end

  // REQUEST
  assign changed = check_valid && ((check_row != request_row) || (check_column != request_column)
                                   || (check_shift != request_shift));
  assign early = (request_row < 15'd128);
  assign check_allowed = allowed && check_valid && !changed && !closed;

  // WINDOW OF THE OVERWRITTEN ROW
  // L of row y - 128 is its band's base plus the floor of s1(y) - 128 ROW1_STEP, rounded up for DIRECTION 1.
  // The fraction's half is latched with the request.
  assign step_scaled = {settings.row1_step[25:0], 7'd0};
  assign old_base = base_table[request_row[7:5] - 3'd4];
  assign old_low = old_base + request_shift[32:24] - step_scaled[32:24] - 9'(old_half[24])
                   + 9'(settings.direction && (old_half[23:0] != '0));

  // CANDIDATE PAIRS
  // Row y may overwrite row y - 128 once no pair can still read a column that row y - 128 holds from below row
  // y - 127. Along the segment the lowest row a pair can still need is linear in the pair, with one step up
  // where the issued pairs end, so it is lowest at the segment's end pairs, at the window edges inside the
  // segment, at the old row's window edge, or at either side of that step.
  assign offset_first = request_column - read_start[6:0];
  assign offset_last = request_column + 7'd31 - read_start[6:0];
  assign offset_edge = old_low[6:0] - read_start[6:0];

  function automatic logic in_segment(input logic [5:0] pair);
    return wrapped ? ((pair >= pair_first) || (pair <= pair_last))
                   : ((pair >= pair_first) && (pair <= pair_last));
  endfunction

  always_comb begin
    candidates[0] = pair_first;
    candidates[1] = pair_last;
    candidates[2] = 6'd63;
    candidates[3] = 6'd0;
    candidates[4] = snap_pair;
    candidates[5] = snap_pair - 6'd1;
    candidates[6] = pair_edge;
    candidates[7] = pair_edge - 6'd1;
    candidates_valid[1:0] = 2'b11;
    candidates_valid[3:2] = {2{wrapped}};
    candidates_valid[4] = in_segment(snap_pair);
    candidates_valid[5] = (snap_pair != 6'd0) && in_segment(candidates[5]);
    candidates_valid[6] = in_segment(pair_edge);
    candidates_valid[7] = in_segment(candidates[7]);
  end

  // Absent candidates take no cycle.
  always_comb begin
    candidate_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (candidate_mask[i]) begin
        candidate_index = 3'(i);
      end
    end
  end

  assign candidate = candidates[candidate_index];

  // CANDIDATE CLASS
  // The old row holds one column of each line-buffer column, within 128 of its window start. Taken modulo 512
  // from there, the window's column is that one (near), or 128 before or after it. The one after enters the
  // window later when the window moves right, the one before when it moves left, and otherwise it has left
  // for good. A distance of 256 to 383 means 256 apart, and counts as entering later.
  assign distance_left = snap_start + {2'd0, candidate, 1'b0} - old_low;
  assign distance_right = distance_left + 9'd1;
  assign near_left = (distance_left[8:7] == 2'b00);
  assign near_right = (distance_right[8:7] == 2'b00);
  assign return_left = ((distance_left[8:7] == 2'b11) && moving_right)
                       || ((distance_left[8:7] == 2'b01) && moving_left)
                       || ((distance_left[8:7] == 2'b10) && (moving_right || moving_left));
  assign return_right = ((distance_right[8:7] == 2'b11) && moving_right)
                        || ((distance_right[8:7] == 2'b01) && moving_left)
                        || ((distance_right[8:7] == 2'b10) && (moving_right || moving_left));

  // SCAN
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_row <= '0;
      request_column <= '0;
      request_shift <= '0;
      old_half <= '0;
      allowed <= 1'b0;
      check_blocked <= 1'b0;
      scan_state <= SCAN_IDLE;
      scan_index <= '0;
      candidate_mask <= '0;
      scan_pass <= 1'b0;
      snap_row <= '0;
      snap_start <= '0;
      snap_negated <= '0;
      snap_pair <= '0;
      pair_first <= '0;
      pair_last <= '0;
      pair_edge <= '0;
      wrapped <= 1'b0;
      select_valid <= 1'b0;
      select_pair <= '0;
      select_near <= 1'b0;
      select_return <= 1'b0;
    end else if (clear) begin
      allowed <= 1'b0;
      check_blocked <= 1'b0;
      scan_state <= SCAN_IDLE;
      select_valid <= 1'b0;
    end else if (changed) begin
      request_row <= check_row;
      request_column <= check_column;
      request_shift <= check_shift;
      old_half <= {1'b0, check_shift[23:0]} - {1'b0, step_scaled[23:0]};
      allowed <= 1'b0;
      scan_state <= SCAN_SNAP;
      select_valid <= 1'b0;
    end else begin
      select_valid <= 1'b0;
      if (floor_valid) begin
        scan_pass <= scan_pass && pair_ok;
      end

      case (scan_state)
        SCAN_IDLE: begin
          if (check_valid && !allowed) begin
            scan_state <= SCAN_SNAP;
          end
        end
        SCAN_SNAP: begin
          if (early || free) begin
            allowed <= 1'b1;
            check_blocked <= 1'b0;
            scan_state <= SCAN_IDLE;
          end else if (read_valid) begin
            snap_row <= read_row;
            snap_start <= read_start;
            snap_negated <= read_negated;
            snap_pair <= read_pair;
            pair_first <= offset_first[6:1];
            pair_last <= offset_last[6:1];
            pair_edge <= offset_edge[6:1];
            wrapped <= (offset_last[6:1] < offset_first[6:1]);
            scan_pass <= 1'b1;
            candidate_mask <= 8'hff;
            scan_state <= SCAN_ISSUE;
          end else begin
            check_blocked <= 1'b1;
          end
        end
        SCAN_ISSUE: begin
          select_valid <= 1'b1;
          select_pair <= candidate;
          select_near <= near_left || near_right;
          select_return <= return_left || return_right;
          candidate_mask <= candidate_mask & candidates_valid & ~(8'd1 << candidate_index);
          if ((candidate_mask & candidates_valid & ~(8'd1 << candidate_index)) == '0) begin
            scan_index <= '0;
            scan_state <= SCAN_DRAIN;
          end
        end
        default: begin
          // The last candidate reaches the floor comparison in the sixth drain cycle.
          scan_index <= scan_index + 3'd1;
          if (scan_index == 3'd5) begin
            if (scan_pass && (!floor_valid || pair_ok)) begin
              allowed <= 1'b1;
              check_blocked <= 1'b0;
              scan_state <= SCAN_IDLE;
            end else begin
              check_blocked <= 1'b1;
              scan_state <= SCAN_SNAP;
            end
          end
        end
      endcase
    end
  end

  // PAIR FLOOR
  // The scan runs on a snapshot, which only ever lags the column pass, so a floor found is never too high.
  // The column offset times the step is taken at 12 fraction bits with the step rounded up, which can only
  // lower the row found, and is summed from two-bit multiples over three stages to keep each stage short.
  assign select_column = {1'b0, select_pair, step_right};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_near <= '0;
      stage_return <= '0;
      for (int i = 0; i < 4; i++) begin
        stage_pair[i] <= '0;
        partial[i] <= '0;
      end
      sum[0] <= '0;
      sum[1] <= '0;
      product <= '0;
      negated <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], select_valid} & {4{!clear && !changed}};
      stage_near <= {stage_near[2:0], select_near};
      stage_return <= {stage_return[2:0], select_return};
      stage_pair[0] <= select_pair;
      for (int i = 1; i < 4; i++) begin
        stage_pair[i] <= stage_pair[i - 1];
      end
      for (int i = 0; i < 4; i++) begin
        case (select_column[2*i +: 2])
          2'd0: partial[i] <= '0;
          2'd1: partial[i] <= 23'(step_coarse);
          2'd2: partial[i] <= 23'(step_coarse) <<< 1;
          default: partial[i] <= step_triple;
        endcase
      end
      sum[0] <= 26'(partial[0]) + (26'(partial[1]) <<< 2);
      sum[1] <= 26'(partial[2]) + (26'(partial[3]) <<< 2);
      product <= 28'(sum[0]) + (28'(sum[1]) <<< 4);
      negated <= snap_negated[39:12] - product;
    end
  end

  assign product_valid = stage_valid[3];
  assign product_pair = stage_pair[3];

  // A near column already issued in this row next needs the row above. A column that enters the window later
  // comes in at the leading edge 128 column steps of t away from its stand-in here, but no sooner than two
  // rows for each column between the stand-in and the trailing edge (one when ROW2_STEP exceeds half a pixel).
  // When t falls across the window the entering column needs older rows, else the stand-in's row is a bound.
  assign row = 16'(snap_row) + negated[27:12];
  assign floor_near = row + 16'(product_pair < snap_pair);
  assign wrap_distance = moving_right ? {product_pair, 1'b0} : 7'd126 - {product_pair, 1'b0};
  assign floor_wrap = row - signed'(drop) + signed'(16'(slope) * 16'(wrap_distance)) + 16'sd1;
  assign floor_return = wraps_lower ? floor_wrap : floor_near;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      floor_valid <= 1'b0;
      near_kept <= '0;
      return_kept <= '0;
      near_used <= 1'b0;
      return_used <= 1'b0;
    end else begin
      floor_valid <= product_valid && !clear && !changed;
      near_kept <= floor_near;
      return_kept <= floor_return;
      near_used <= stage_near[3];
      return_used <= stage_return[3];
    end
  end

  assign limit = signed'(17'(request_row)) - 17'sd127;
  assign pair_ok = (!near_used || (17'(near_kept) >= limit)) && (!return_used || (17'(return_kept) >= limit));

endmodule
