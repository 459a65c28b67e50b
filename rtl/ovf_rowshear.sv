// Row shear: two-tap horizontal interpolation of tile row segments or of raster rows.
module ovf_rowshear #(
  parameter bit RASTER = 1'b0                  // 0: row shear 1 on tile row segments, 1: row shear 2 on raster rows
) (
  input  logic               clock,
  input  logic               reset_n,
  input  ovf_pkg::settings_t settings,
  input  ovf_pkg::tile_t     in_tile,          // position marks and column base, held for the position
  input  logic [15:0]        in_data,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_valid,
  output logic               in_ready,
  output logic [15:0]        out_data,
  output logic               out_valid,
  input  logic               out_ready,        // raster rows only, segments never wait
  output logic [14:0]        out_row,          // swath row of a segment pair
  output logic [6:0]         out_column,       // line-buffer column of a segment pair's left pixel
  output logic [14:0]        check_row,        // next segment to be cleared against the column pass
  output logic [6:0]         check_column,
  output logic [32:0]        check_shift,      // row shear 1 shift of that row, low 33 bits
  output logic               check_valid,
  input  logic               check_allowed,
  output logic [8:0]         band_base,        // column base of a band, low 9 bits, at its first beat
  output logic               band_valid,
  output logic               swath_taken,      // the swath's last beat was taken, segments only
  output logic               busy
);

  // EMITTED PAIRS
  logic        advance;
  logic        emit;
  logic [7:0]  emit_a0;
  logic [7:0]  emit_b0;
  logic [7:0]  emit_a1;
  logic [7:0]  emit_b1;
  logic [6:0]  emit_phase;
  logic [14:0] emit_row;
  logic [6:0]  emit_column;
  logic        framing_busy;

  // INTERPOLATION PIPELINE
  logic        tap_valid;
  logic [7:0]  tap_a0;
  logic [7:0]  tap_b0;
  logic [7:0]  tap_a1;
  logic [7:0]  tap_b1;
  logic [6:0]  tap_phase;
  logic [14:0] tap_row;
  logic [6:0]  tap_column;
  logic        product_valid;
  logic [14:0] product_a0;
  logic [14:0] product_b0;
  logic [14:0] product_a1;
  logic [14:0] product_b1;
  logic [14:0] product_row;
  logic [6:0]  product_column;
  logic        result_valid;
  logic [7:0]  result0;
  logic [7:0]  result1;
  logic [14:0] result_row;
  logic [6:0]  result_column;
  logic [6:0]  weight;
  logic [14:0] sum0;
  logic [14:0] sum1;

  if (RASTER) begin : raster

    // ROW STATE
    logic               active;
    logic [14:0]        row;
    logic [5:0]         pair;
    logic signed [39:0] step;
    logic signed [39:0] negated;           // -s3 of the input row: window start and phase
    logic signed [39:0] negated_next;      // -s3 of the following row
    logic [20:0]        next_low;          // low half of a two-cycle sum, with its borrow
    logic [20:0]        first_low;
    logic               first_half;        // idle: -ROW2_OFFSET is formed in alternate cycles
    logic [6:0]         phase;
    logic               odd;               // window starts one pixel into the row
    logic [7:0]         current_low;
    logic [7:0]         current_high;
    logic               flush;             // the row's last pair waits for its background taps
    logic               take;
    logic [14:0]        height;
    logic [7:0]         background;

    assign background = settings.background;
    assign height = {settings.bands, 5'd0};
    assign step = 40'(signed'(settings.row2_step));
    assign odd = negated[24];
    assign phase = 7'((25'(negated[23:0]) + 25'h20000) >> 18);

    assign advance = !result_valid || out_ready;
    assign in_ready = advance;
    assign take = in_valid && advance;
    assign swath_taken = 1'b0;

    // The pair k of a row leaves when pair k + 1 arrives, and the row's last pair one cycle after its input,
    // with background taps. A new row's first pair emits nothing, so the two never meet.
    always_comb begin
      emit = 1'b0;
      emit_a0 = current_low;
      emit_b0 = current_high;
      emit_a1 = current_high;
      emit_b1 = in_data[7:0];
      if (flush) begin
        emit = advance;
        if (odd) begin
          emit_a0 = current_high;
          emit_b0 = background;
          emit_a1 = background;
          emit_b1 = background;
        end else begin
          emit_b1 = background;
        end
      end else if (take && (pair != 6'd0)) begin
        emit = 1'b1;
        if (odd) begin
          emit_a0 = current_high;
          emit_b0 = in_data[7:0];
          emit_a1 = in_data[7:0];
          emit_b1 = in_data[15:8];
        end
      end
    end

    assign emit_phase = phase;
    assign emit_row = row;
    assign emit_column = '0;

    // TWO-CYCLE SUMS
    // A 40-bit sum takes two cycles, low half first, so it is ready two cycles after its operands change.
    // The shift of the next row is needed a row later, and the first row's long before the swath.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        next_low <= '0;
        negated_next <= '0;
        first_low <= '0;
      end else begin
        next_low <= {1'b0, negated[19:0]} - {1'b0, step[19:0]};
        negated_next <= {negated[39:20] - step[39:20] - 20'(next_low[20]), next_low[19:0]};
        first_low <= 21'd0 - {1'b0, settings.row2_offset[19:0]};
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        active <= 1'b0;
        row <= '0;
        pair <= '0;
        negated <= '0;
        first_half <= 1'b0;
        flush <= 1'b0;
        current_low <= '0;
        current_high <= '0;
      end else begin
        if (take) begin
          active <= 1'b1;
          pair <= pair + 6'd1;
          current_low <= in_data[7:0];
          current_high <= in_data[15:8];
        end

        if (take && (pair == 6'd63)) begin
          flush <= 1'b1;
        end else if (flush && advance) begin
          flush <= 1'b0;
        end

        if (flush && advance) begin
          negated <= negated_next;
          row <= row + 15'd1;
          if (row == height - 15'd1) begin
            active <= 1'b0;
            row <= '0;
          end
        end else if (!active && !take) begin
          first_half <= !first_half;
          if (first_half) begin
            negated <= {20'd0 - settings.row2_offset[39:20] - 20'(first_low[20]), first_low[19:0]};
          end
        end
      end
    end

    assign framing_busy = active || flush;
    assign check_row = '0;
    assign check_column = '0;
    assign check_shift = '0;
    assign check_valid = 1'b0;
    assign band_base = '0;
    assign band_valid = 1'b0;

  end else begin : segments

    // POSITION AND ROW STATE
    logic               active;
    logic [9:0]         band;
    logic [4:0]         row;
    logic [3:0]         beat;
    logic signed [39:0] shift_band;        // row shear 1 shift of the band's first row
    logic signed [39:0] shift_row;         // shift of the head beat's row
    logic signed [39:0] shift_next;        // shift of the following row, a two-cycle sum
    logic [20:0]        next_half;
    logic signed [39:0] step;
    logic               direction;
    logic [1:0]         position;
    logic [7:0]         background;
    logic               take;
    logic               swath_end;
    logic [14:0]        head_row;

    // ROW WINDOW
    logic [6:0]         head_low;          // line-buffer column of the row's band column 0
    logic [6:0]         head_phase;
    logic [6:0]         head_floor;        // integer shift of the head row, window start adjusted
    logic [6:0]         next_phase;
    logic [6:0]         next_floor;
    logic [6:0]         band_phase;
    logic [6:0]         band_floor;
    logic [6:0]         first_phase;
    logic [6:0]         first_floor;
    logic [6:0]         next_low;
    logic [6:0]         band_low;          // line-buffer column of band column 0 in the band's first row
    logic [6:0]         position_offset;
    logic [1:0]         position_next;
    logic               cleared;           // the head row's segment is clear
    logic               head_cleared;      // cleared while the segment before was written
    logic               ahead;             // the next segment is clear
    logic               ahead_cleared;
    logic [14:0]        next_row;
    logic [6:0]         next_column;
    logic [7:0]         edge_pixel [32];   // boundary pixel of each row from the position already seen
    logic               edge_write;        // written a cycle after its beat
    logic [4:0]         edge_row;
    logic [7:0]         edge_value;
    logic [7:0]         left_edge;
    logic [7:0]         right_edge;
    logic [7:0]         previous_low;
    logic [7:0]         previous_high;
    logic               flush;             // right-window row end: its last pair leaves one cycle later
    logic [6:0]         flush_phase;
    logic [14:0]        flush_row;
    logic [6:0]         flush_column;

    assign direction = settings.direction;
    assign background = settings.background;
    assign position = in_tile.position;
    assign position_offset = {position, 5'd0};
    assign head_row = {band, row};
    assign swath_end = take && in_last && in_tile.swath_last;
    assign swath_taken = swath_end;

    // Direction 1 rounds the window start up whenever the shift has a fraction, so its taps run rightwards
    // with phase 0 at no fraction. Direction 0 keeps the taps leftwards, where no fraction is phase 64.
    function automatic logic [6:0] phase_of(input logic [39:0] shift, input logic right);
      logic [24:0] tail;
      tail = 25'h1000000 - 25'(shift[23:0]);
      if (right && (shift[23:0] == '0)) begin
        return '0;
      end
      return 7'((tail + 25'h20000) >> 18);
    endfunction

    function automatic logic [6:0] floor_of(input logic [39:0] shift, input logic right);
      return shift[30:24] + 7'(right && (shift[23:0] != '0));
    endfunction

    // ROW SHIFTS
    // The next row's shift is a two-cycle sum, low half first, ready two cycles after the head row's shift
    // changes and a row before it is used. Phases and window starts of the shifts a row can take next are
    // registered ahead, so the head row's are ready at its first beat.
    assign step = 40'(signed'(settings.row1_step));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        next_half <= '0;
        shift_next <= '0;
        next_phase <= '0;
        next_floor <= '0;
        band_phase <= '0;
        band_floor <= '0;
        first_phase <= '0;
        first_floor <= '0;
      end else begin
        next_half <= {1'b0, shift_row[19:0]} + {1'b0, step[19:0]};
        shift_next <= {shift_row[39:20] + step[39:20] + 20'(next_half[20]), next_half[19:0]};
        next_phase <= phase_of(shift_next, direction);
        next_floor <= floor_of(shift_next, direction);
        band_phase <= phase_of(shift_band, direction);
        band_floor <= floor_of(shift_band, direction);
        first_phase <= phase_of(settings.row1_offset, direction);
        first_floor <= floor_of(settings.row1_offset, direction);
      end
    end

    assign head_low = 7'(in_tile.base) + head_floor;
    assign next_low = 7'(in_tile.base) + next_floor;
    assign band_low = 7'(in_tile.base) + band_floor;
    assign position_next = direction ? position - 2'd1 : position + 2'd1;

    // SEGMENT CLEARANCE
    // A row's first beat waits until the column pass has finished with the line-buffer row it overwrites. Once
    // the head segment is clear, the next one is asked for: the next row, or the next position's first row
    // within a band. A new band's base is not known before its first beat. A clearance found for the next
    // segment is kept for it, since the column pass only moves on. The request is registered, so a clearance
    // always answers the segment asked for one cycle before.
    assign next_row = (row != 5'd31) ? head_row + 15'd1 : {band, 5'd0};
    assign next_column = (row != 5'd31) ? next_low + position_offset : band_low + {position_next, 5'd0};

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        check_row <= '0;
        check_column <= '0;
        check_shift <= '0;
        check_valid <= 1'b0;
      end else if ((beat == 4'd0) && !head_cleared) begin
        check_row <= head_row;
        check_column <= head_low + position_offset;
        check_shift <= shift_row[32:0];
        check_valid <= in_valid;
      end else begin
        check_row <= next_row;
        check_column <= next_column;
        check_shift <= (row != 5'd31) ? shift_next[32:0] : shift_band[32:0];
        check_valid <= (row != 5'd31) || !in_tile.band_last;
      end
    end

    assign cleared = check_allowed && (check_row == head_row) && (check_column == head_low + position_offset);
    assign ahead = check_allowed && (check_row == next_row) && (check_column == next_column);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        head_cleared <= 1'b0;
        ahead_cleared <= 1'b0;
      end else if (take && (beat == 4'd15)) begin
        head_cleared <= ahead_cleared || ahead;
        ahead_cleared <= 1'b0;
      end else if (ahead && ((beat != 4'd0) || head_cleared)) begin
        ahead_cleared <= 1'b1;
      end
    end

    // BAND BASES
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        band_base <= '0;
        band_valid <= 1'b0;
      end else begin
        band_base <= in_tile.base[8:0];
        band_valid <= take && in_tile.band_first && (row == 5'd0) && (beat == 4'd0);
      end
    end

    assign advance = 1'b1;
    assign in_ready = (beat != 4'd0) || head_cleared || cleared;
    assign take = in_valid && in_ready;
    assign left_edge = (position == 2'd0) ? background : edge_pixel[row];

    // TAPS
    always_comb begin
      emit = 1'b0;
      emit_phase = head_phase;
      emit_row = head_row;
      if (flush) begin
        emit = 1'b1;
        emit_a0 = previous_low;
        emit_b0 = previous_high;
        emit_a1 = previous_high;
        emit_b1 = right_edge;
        emit_phase = flush_phase;
        emit_row = flush_row;
        emit_column = flush_column;
      end else if (direction) begin
        emit = take && (beat != 4'd0);
        emit_a0 = previous_low;
        emit_b0 = previous_high;
        emit_a1 = previous_high;
        emit_b1 = in_data[7:0];
        emit_column = head_low + position_offset + {2'd0, beat - 4'd1, 1'b0};
      end else begin
        emit = take;
        emit_a0 = (beat == 4'd0) ? left_edge : previous_high;
        emit_b0 = in_data[7:0];
        emit_a1 = in_data[7:0];
        emit_b1 = in_data[15:8];
        emit_column = head_low + position_offset + {2'd0, beat, 1'b0};
      end
    end

    // BOUNDARY PIXELS
    // A row's boundary pixel is read 32 rows after it is written, so the write can wait a cycle.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        edge_write <= 1'b0;
        edge_row <= '0;
        edge_value <= '0;
      end else begin
        edge_write <= take && (direction ? (beat == 4'd0) : (beat == 4'd15));
        edge_row <= row;
        edge_value <= direction ? in_data[7:0] : in_data[15:8];
      end
    end

    always_ff @(posedge clock) begin
      if (edge_write) begin
        edge_pixel[edge_row] <= edge_value;
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        right_edge <= '0;
        previous_low <= '0;
        previous_high <= '0;
        flush <= 1'b0;
        flush_phase <= '0;
        flush_row <= '0;
        flush_column <= '0;
      end else begin
        if (take) begin
          previous_low <= in_data[7:0];
          previous_high <= in_data[15:8];
        end
        if (take && (beat == 4'd0)) begin
          right_edge <= (position == 2'd3) ? background : edge_pixel[row];
        end
        flush <= take && direction && (beat == 4'd15);
        if (take && (beat == 4'd15)) begin
          flush_phase <= head_phase;
          flush_row <= head_row;
          flush_column <= head_low + position_offset + 7'd30;
        end
      end
    end

    // ROW, POSITION AND BAND
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        active <= 1'b0;
        band <= '0;
        row <= '0;
        beat <= '0;
        shift_band <= '0;
        shift_row <= '0;
        head_phase <= '0;
        head_floor <= '0;
      end else begin
        if (take) begin
          active <= !swath_end;
          beat <= beat + 4'd1;
        end

        if (take && (beat == 4'd15)) begin
          row <= row + 5'd1;
          if (row != 5'd31) begin
            shift_row <= shift_next;
            head_phase <= next_phase;
            head_floor <= next_floor;
          end else if (!in_tile.band_last) begin
            shift_row <= shift_band;
            head_phase <= band_phase;
            head_floor <= band_floor;
          end else if (in_tile.swath_last) begin
            band <= '0;
            shift_row <= settings.row1_offset;
            shift_band <= settings.row1_offset;
            head_phase <= first_phase;
            head_floor <= first_floor;
          end else begin
            band <= band + 10'd1;
            shift_row <= shift_next;
            shift_band <= shift_next;
            head_phase <= next_phase;
            head_floor <= next_floor;
          end
        end else if (!active && !take) begin
          shift_row <= settings.row1_offset;
          shift_band <= settings.row1_offset;
          head_phase <= first_phase;
          head_floor <= first_floor;
        end
      end
    end

    assign framing_busy = active || flush;

  end

  // INTERPOLATION
  assign weight = 7'd64 - tap_phase;
  assign sum0 = product_a0 + product_b0 + 15'd32;
  assign sum1 = product_a1 + product_b1 + 15'd32;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (advance) begin
      tap_valid <= emit;
      product_valid <= tap_valid;
      result_valid <= product_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (advance) begin
      tap_a0 <= emit_a0;
      tap_b0 <= emit_b0;
      tap_a1 <= emit_a1;
      tap_b1 <= emit_b1;
      tap_phase <= emit_phase;
      tap_row <= emit_row;
      tap_column <= emit_column;

      product_a0 <= tap_a0 * weight;
      product_b0 <= tap_b0 * tap_phase;
      product_a1 <= tap_a1 * weight;
      product_b1 <= tap_b1 * tap_phase;
      product_row <= tap_row;
      product_column <= tap_column;

      result0 <= sum0[13:6];
      result1 <= sum1[13:6];
      result_row <= product_row;
      result_column <= product_column;
    end
  end

  assign out_data = {result1, result0};
  assign out_valid = result_valid;
  assign out_row = result_row;
  assign out_column = result_column;
  assign busy = framing_busy || tap_valid || product_valid || result_valid;

endmodule
