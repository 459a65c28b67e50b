// Swath sequencer: settings commit, link framing, tile descriptors and swath status.
module ovf_seq (
  input  logic               clock,
  input  logic               reset_n,
  input  ovf_pkg::settings_t register_settings,   // APB domain, stable while the request is high
  input  logic               commit_request,      // APB domain level
  output logic               commit_acknowledge,
  output logic               commit_accepted,
  output logic               swath_busy,
  output logic               set_pending,
  output logic               swath_done_toggle,
  input  logic               swath_done_acknowledge, // APB domain, the toggle value taken
  output logic               idle,                // no swath active and the pipeline empty
  input  logic               bist_active,
  output ovf_pkg::settings_t settings,            // the active swath's set
  input  logic [15:0]        word_data,           // link words from ovf_link_rx
  input  logic               word_valid,
  output logic               word_ready,
  output ovf_pkg::tile_t     tile,                // one a page tile or empty position
  output logic               tile_valid,
  input  logic               tile_ready,
  output logic [15:0]        pixel_data,          // the page tiles' pixel words
  output logic               pixel_valid,
  input  logic               pixel_ready,
  input  logic               output_beat,         // a word left on the output stream
  input  logic               input_taken,         // row shear 1 took the swath's last beat
  input  logic               input_busy           // row shear 1 or the column shear holds a swath
);

  localparam int WORDS_BITS = ovf_pkg::BANDS_WIDTH + 11;   // 64 x 32 output words a band
  localparam logic signed [31:0] STEEP_STEP = 32'sh00B8_0000; // largest |COLUMN_STEP| above four bands

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_CHECK,
    HANDSHAKE_ANSWER
  } handshake_state_t;

  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_BAND,
    PARSE_POSITION,
    PARSE_TILE_FIRST,
    PARSE_TILE_SECOND,
    PARSE_PIXELS
  } parse_state_t;

  logic                    request_seen;
  handshake_state_t        handshake_state;
  logic [1:0]              check_count;
  logic                    copy_loaded;          // the request's set was copied into pending_settings
  logic                    decide;
  logic                    accept;
  logic                    steep;                // the copied set reads more rows than the line buffer holds
  ovf_pkg::settings_t      pending_settings;

  logic [WORDS_BITS-1:0]   words_left;
  logic                    words_done;           // words_left is zero, kept in a flop for the fan-out of start
  logic                    swath_end;
  logic                    start;
  logic                    input_open;           // the swath's input is not yet all through row shear 1
  logic                    acknowledge_seen;
  logic                    done_waiting;         // a swath end not yet sent on the toggle

  parse_state_t            parse_state;
  logic [ovf_pkg::BANDS_WIDTH-1:0] bands_left;
  logic [1:0]              position_step;        // positions done in the band, in link order
  logic [1:0]              tiles_left;
  logic                    first_tile;
  logic signed [15:0]      base;
  logic [3:0]              pair_first;
  logic [3:0]              pair_last;
  logic [1:0]              turn;
  logic                    mirror;
  logic [1:0]              rule;
  logic [3:0]              pair_index;
  logic [4:0]              row_index;
  logic [4:0]              row_last;

  logic                    word_take;
  logic                    tile_free;
  logic                    pixel_free;
  logic [1:0]              position_tiles;
  logic                    clip_empty;
  logic                    last_pixel;
  logic                    last_tile;
  logic                    last_position;
  logic                    last_band;
  logic                    empty_emit;
  logic                    tile_emit;
  logic                    pixel_emit;
  logic                    tile_done;
  logic                    position_done;
  logic                    band_done;
  ovf_pkg::tile_t          next_tile;

  // COMMIT HANDSHAKE
  ovf_sync u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (commit_request),
    .data_out (request_seen)
  );

  // The set is copied once, in the first cycle that the request is seen. The answer waits until
  // the request has been seen high for four more cycles, which proves that it was still high,
  // and the set still stable, a full cycle after the copy. A request cut short by presetn is
  // dropped without an answer.
  assign decide = (handshake_state == HANDSHAKE_CHECK) & request_seen & (check_count == 2'd3);
  assign accept = decide & copy_loaded & !bist_active & !steep;

  // A swath of more than 128 rows reads about 127 |COLUMN_STEP| + 2 rows at once, and a band that arrives
  // position by position needs up to 31 more, so a steeper set would stall the line buffer for good.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      steep <= 1'b0;
    end else begin
      steep <= (pending_settings.bands > ovf_pkg::BANDS_WIDTH'(4))
               & ((signed'(pending_settings.column_step) > STEEP_STEP)
                  | (signed'(pending_settings.column_step) < -STEEP_STEP));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      handshake_state <= HANDSHAKE_IDLE;
      check_count <= 2'd0;
      copy_loaded <= 1'b0;
      commit_acknowledge <= 1'b0;
      commit_accepted <= 1'b0;
    end else begin
      case (handshake_state)
        HANDSHAKE_IDLE: begin
          if (request_seen) begin
            copy_loaded <= !set_pending;
            check_count <= 2'd0;
            handshake_state <= HANDSHAKE_CHECK;
          end
        end
        HANDSHAKE_CHECK: begin
          if (!request_seen) begin
            handshake_state <= HANDSHAKE_IDLE;
          end else if (decide) begin
            commit_acknowledge <= 1'b1;
            commit_accepted <= accept;
            handshake_state <= HANDSHAKE_ANSWER;
          end else begin
            check_count <= check_count + 2'd1;
          end
        end
        HANDSHAKE_ANSWER: begin
          if (!request_seen) begin
            commit_acknowledge <= 1'b0;
            handshake_state <= HANDSHAKE_IDLE;
          end
        end
        default: begin
          handshake_state <= HANDSHAKE_IDLE;
        end
      endcase
    end
  end

  // Settings cross here, qualified by the synchronized request.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_settings <= '0;
    end else if ((handshake_state == HANDSHAKE_IDLE) & request_seen & !set_pending) begin
      pending_settings <= register_settings;
    end
  end

  // SWATH
  // A swath ends when its last output word is in the output FIFO and its own input, bands that no output
  // reads included, has all gone through row shear 1 into the line buffer.
  assign swath_end = swath_busy & words_done & !input_open & !input_busy;
  assign start = (accept & (!swath_busy | swath_end)) | (swath_end & set_pending);
  // Idle also falls while a commit is checked, so that memory BIST cannot start in the cycle in
  // which a swath is accepted.
  assign idle = !swath_busy & (handshake_state != HANDSHAKE_CHECK);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      swath_busy <= 1'b0;
      set_pending <= 1'b0;
      input_open <= 1'b0;
      words_left <= '0;
      words_done <= 1'b1;
      settings <= '0;
    end else begin
      if (start) begin
        swath_busy <= 1'b1;
      end else if (swath_end) begin
        swath_busy <= 1'b0;
      end

      if (accept & swath_busy & !swath_end) begin
        set_pending <= 1'b1;
      end else if (swath_end) begin
        set_pending <= 1'b0;
      end

      if (start) begin
        input_open <= (pending_settings.bands != '0);
      end else if (input_taken) begin
        input_open <= 1'b0;
      end

      if (start) begin
        words_left <= {pending_settings.bands, 11'd0};
        words_done <= (pending_settings.bands == '0);
      end else if (output_beat & !words_done) begin
        words_left <= words_left - 1'b1;
        words_done <= (words_left == WORDS_BITS'(1));
      end

      if (start) begin
        settings <= pending_settings;
      end
    end
  end

  // SWATH DONE
  // One toggle is in flight at a time, and swath ends that come while it is in flight are sent as one more
  // toggle, so that two ends close together are never lost on the APB side.
  ovf_sync u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (swath_done_acknowledge),
    .data_out (acknowledge_seen)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      swath_done_toggle <= 1'b0;
      done_waiting <= 1'b0;
    end else if ((swath_end | done_waiting) & (swath_done_toggle == acknowledge_seen)) begin
      swath_done_toggle <= !swath_done_toggle;
      done_waiting <= 1'b0;
    end else if (swath_end) begin
      done_waiting <= 1'b1;
    end
  end

  // LINK FRAMING
  assign word_take = word_valid & word_ready;
  assign tile_free = !tile_valid | tile_ready;
  assign pixel_free = !pixel_valid | pixel_ready;
  assign position_tiles = (word_data[1:0] == 2'd3) ? 2'd2 : word_data[1:0];
  assign clip_empty = (pair_first > pair_last) | (word_data[4:0] > word_data[9:5]);
  assign last_pixel = (pair_index == pair_last) & (row_index == row_last);
  assign last_tile = (tiles_left == 2'd1);
  assign last_position = (position_step == 2'd3);
  assign last_band = (bands_left == 1);

  assign empty_emit = (parse_state == PARSE_POSITION) & word_take & (position_tiles == 2'd0);
  assign tile_emit = (parse_state == PARSE_TILE_SECOND) & word_take;
  assign pixel_emit = (parse_state == PARSE_PIXELS) & word_take;
  assign tile_done = (tile_emit & clip_empty) | (pixel_emit & last_pixel);
  assign position_done = empty_emit | (tile_done & last_tile);
  assign band_done = position_done & last_position;

  always_comb begin
    case (parse_state)
      PARSE_BAND: word_ready = 1'b1;
      PARSE_POSITION: word_ready = tile_free;
      PARSE_TILE_FIRST: word_ready = 1'b1;
      PARSE_TILE_SECOND: word_ready = tile_free;
      PARSE_PIXELS: word_ready = pixel_free;
      default: word_ready = 1'b0;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      parse_state <= PARSE_IDLE;
    end else if (start & (pending_settings.bands != '0)) begin
      parse_state <= PARSE_BAND;
    end else if (start | swath_end) begin
      parse_state <= PARSE_IDLE;
    end else if (band_done & last_band) begin
      parse_state <= PARSE_IDLE;
    end else if (band_done) begin
      parse_state <= PARSE_BAND;
    end else if (position_done) begin
      parse_state <= PARSE_POSITION;
    end else if (tile_done) begin
      parse_state <= PARSE_TILE_FIRST;
    end else if (word_take) begin
      case (parse_state)
        PARSE_BAND: parse_state <= PARSE_POSITION;
        PARSE_POSITION: parse_state <= PARSE_TILE_FIRST;
        PARSE_TILE_FIRST: parse_state <= PARSE_TILE_SECOND;
        PARSE_TILE_SECOND: parse_state <= PARSE_PIXELS;
        default: parse_state <= parse_state;
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bands_left <= '0;
      position_step <= 2'd0;
      tiles_left <= 2'd0;
      first_tile <= 1'b0;
      base <= '0;
      pair_first <= 4'd0;
      pair_last <= 4'd0;
      turn <= 2'd0;
      mirror <= 1'b0;
      rule <= 2'd0;
      pair_index <= 4'd0;
      row_index <= 5'd0;
      row_last <= 5'd0;
    end else begin
      if (start) begin
        bands_left <= pending_settings.bands;
      end else if (band_done) begin
        bands_left <= bands_left - 1'b1;
      end

      if (start) begin
        position_step <= 2'd0;
      end else if (position_done) begin
        position_step <= position_step + 2'd1;
      end

      if ((parse_state == PARSE_BAND) & word_take) begin
        base <= word_data;
      end

      if ((parse_state == PARSE_POSITION) & word_take) begin
        tiles_left <= position_tiles;
        first_tile <= 1'b1;
      end else if (tile_done) begin
        tiles_left <= tiles_left - 2'd1;
        first_tile <= 1'b0;
      end

      if ((parse_state == PARSE_TILE_FIRST) & word_take) begin
        pair_first <= word_data[3:0];
        pair_last <= word_data[7:4];
        turn <= word_data[9:8];
        mirror <= word_data[12];
        rule <= word_data[11:10];
      end

      if (tile_emit) begin
        pair_index <= pair_first;
        row_index <= word_data[4:0];
        row_last <= word_data[9:5];
      end else if (pixel_emit & (pair_index == pair_last)) begin
        pair_index <= pair_first;
        row_index <= row_index + 5'd1;
      end else if (pixel_emit) begin
        pair_index <= pair_index + 4'd1;
      end
    end
  end

  // DESCRIPTORS
  always_comb begin
    next_tile = '0;
    next_tile.position = position_step ^ {2{settings.direction}};
    next_tile.band_first = (position_step == 2'd0);
    next_tile.band_last = last_position;
    next_tile.base = base;
    if (parse_state == PARSE_POSITION) begin
      next_tile.empty = 1'b1;
      next_tile.position_first = 1'b1;
      next_tile.position_last = 1'b1;
      next_tile.swath_last = last_position & last_band;
    end else begin
      next_tile.position_first = first_tile;
      next_tile.position_last = last_tile;
      next_tile.swath_last = last_position & last_band;
      next_tile.turn = turn;
      next_tile.mirror = mirror;
      next_tile.rule = rule;
      next_tile.pair_first = pair_first;
      next_tile.pair_last = pair_last;
      next_tile.row_first = word_data[4:0];
      next_tile.row_last = word_data[9:5];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tile <= '0;
      tile_valid <= 1'b0;
    end else if (empty_emit | tile_emit) begin
      tile <= next_tile;
      tile_valid <= 1'b1;
    end else if (tile_ready) begin
      tile_valid <= 1'b0;
    end
  end

  // PIXEL WORDS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pixel_data <= '0;
      pixel_valid <= 1'b0;
    end else if (pixel_emit) begin
      pixel_data <= word_data;
      pixel_valid <= 1'b1;
    end else if (pixel_ready) begin
      pixel_valid <= 1'b0;
    end
  end

endmodule
