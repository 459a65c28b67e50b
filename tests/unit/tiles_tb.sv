// Unit testbench of the transposer and compositor against a reference written from the interface document.
`timescale 1ns/1ps

module tiles_tb;

  import ovf_pkg::*;

  localparam real PERIOD = 8.695;
  localparam int WATCHDOG = 20000;   // cycles without an output beat

  typedef struct {
    tile_t       tile;
    logic [15:0] data;
    logic [1:0]  clip;
    logic        first;
    logic        last;
  } transposed_t;

  typedef struct {
    tile_t       tile;
    logic [15:0] data;
    logic        first;
    logic        last;
  } composed_t;

  // CLOCK AND RESET
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #(PERIOD / 2.0) clock = !clock;

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  int          positions;
  int          gap_percent;       // idle cycles on both input streams
  int          gate_percent;      // cycles the transposer to compositor link is held
  int          stall_percent;     // cycles the compositor output is held
  int          tiles_per_position;
  int          empty_percent;     // positions without a page tile
  logic [7:0]  background;
  int unsigned random_state;

  // STIMULUS AND EXPECTATION
  tile_t       descriptors [$];
  logic [15:0] pixel_words [$];
  transposed_t transposed [$];
  composed_t   composed [$];
  int          descriptor_index = 0;
  int          pixel_index = 0;
  int          transposed_index = 0;
  int          composed_index = 0;
  int          errors = 0;

  // DUT CONNECTIONS
  tile_t        tile;
  logic         tile_valid;
  logic         tile_ready;
  logic [15:0]  pixel_data;
  logic         pixel_valid;
  logic         pixel_ready;
  tile_t        link_tile;
  logic [15:0]  link_data;
  logic [1:0]   link_inside;
  logic         link_first;
  logic         link_last;
  logic         link_valid;
  logic         link_ready;
  logic         link_gate;
  logic         comp_ready;
  tile_t        out_tile;
  logic [15:0]  out_data;
  logic         out_first;
  logic         out_last;
  logic         out_valid;
  logic         out_ready;
  ram_request_t xp_ram0_a;
  ram_request_t xp_ram0_b;
  ram_request_t xp_ram1_a;
  ram_request_t xp_ram1_b;
  logic [31:0]  xp_ram0_read_a;
  logic [31:0]  xp_ram0_read_b;
  logic [31:0]  xp_ram1_read_a;
  logic [31:0]  xp_ram1_read_b;
  ram_request_t sw_ram0;
  ram_request_t sw_ram1;
  logic [31:0]  sw_ram0_read;
  logic [31:0]  sw_ram1_read;

  // RANDOM SOURCE

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int limit);
    return int'(next_random() % limit);
  endfunction

  // REFERENCE

  function automatic logic [7:0] reference_rule(logic [1:0] rule, logic [7:0] old_pixel, logic [7:0] new_pixel);
    int sum;
    sum = int'(old_pixel) + int'(new_pixel) + 1;
    case (rule)
      2'd0: return new_pixel;
      2'd1: return (old_pixel > new_pixel) ? old_pixel : new_pixel;
      2'd2: return (old_pixel < new_pixel) ? old_pixel : new_pixel;
      default: return 8'(sum / 2);
    endcase
  endfunction

  // Page pixel (page_row, page_column) for sheet pixel (row, column), from the table of quarter turns. A mirror
  // then takes page column 31 - page_column.
  task automatic turn_pixel(input logic [1:0] turn, input logic mirror, input int row, input int column,
                            output int page_row, output int page_column);
    case (turn)
      2'd0: begin
        page_row = row;
        page_column = column;
      end
      2'd1: begin
        page_row = 31 - column;
        page_column = row;
      end
      2'd2: begin
        page_row = 31 - row;
        page_column = 31 - column;
      end
      default: begin
        page_row = column;
        page_column = 31 - row;
      end
    endcase
    if (mirror) begin
      page_column = 31 - page_column;
    end
  endtask

  function automatic logic in_clip(tile_t page_tile, int page_row, int page_column);
    return (page_row >= int'(page_tile.row_first)) && (page_row <= int'(page_tile.row_last))
        && (page_column / 2 >= int'(page_tile.pair_first)) && (page_column / 2 <= int'(page_tile.pair_last));
  endfunction

  // CASE GENERATION

  task automatic random_clip(inout tile_t page_tile);
    int kind;
    int first;
    int last;
    kind = pick(20);
    if (kind < 4) begin
      page_tile.pair_first = 4'd0;
      page_tile.pair_last = 4'd15;
      page_tile.row_first = 5'd0;
      page_tile.row_last = 5'd31;
    end else if (kind < 6) begin
      page_tile.pair_first = 4'(1 + pick(15));
      page_tile.pair_last = 4'(pick(int'(page_tile.pair_first)));
      page_tile.row_first = 5'(pick(32));
      page_tile.row_last = 5'(pick(32));
    end else if (kind < 8) begin
      page_tile.pair_first = 4'(pick(16));
      page_tile.pair_last = 4'(pick(16));
      page_tile.row_first = 5'(1 + pick(31));
      page_tile.row_last = 5'(pick(int'(page_tile.row_first)));
    end else begin
      first = pick(16);
      last = first + pick(16 - first);
      page_tile.pair_first = 4'(first);
      page_tile.pair_last = 4'(last);
      first = pick(32);
      last = first + pick(32 - first);
      page_tile.row_first = 5'(first);
      page_tile.row_last = 5'(last);
    end
  endtask

  task automatic add_position(int index, int page_tiles, logic full_clip);
    logic [7:0]  sheet [32][32];
    logic [7:0]  page [32][32];
    tile_t       page_tile;
    transposed_t beat;
    composed_t   result;
    int          page_row;
    int          page_column;
    logic [1:0]  flags;
    logic [15:0] pair;

    page_tile = '0;
    page_tile.position = 2'(index % 4);
    page_tile.band_first = (index % 4) == 0;
    page_tile.band_last = (index % 4) == 3;
    page_tile.swath_last = index == positions - 1;
    page_tile.base = 16'(next_random());

    for (int row = 0; row < 32; row++) begin
      for (int column = 0; column < 32; column++) begin
        sheet[row][column] = background;
      end
    end

    if (page_tiles == 0) begin
      page_tile.empty = 1'b1;
      page_tile.position_first = 1'b1;
      page_tile.position_last = 1'b1;
      page_tile.turn = 2'(pick(4));
      page_tile.rule = 2'(pick(4));
      descriptors.push_back(page_tile);
      beat.tile = page_tile;
      beat.data = 'x;
      beat.clip = 2'b00;
      beat.first = 1'b1;
      beat.last = 1'b1;
      transposed.push_back(beat);
    end

    for (int number = 0; number < page_tiles; number++) begin
      page_tile.empty = 1'b0;
      page_tile.position_first = number == 0;
      page_tile.position_last = number == page_tiles - 1;
      page_tile.turn = 2'(pick(4));
      page_tile.mirror = 1'(pick(2));
      page_tile.rule = 2'(pick(4));
      if (full_clip) begin
        page_tile.pair_first = 4'd0;
        page_tile.pair_last = 4'd15;
        page_tile.row_first = 5'd0;
        page_tile.row_last = 5'd31;
      end else begin
        random_clip(page_tile);
      end
      descriptors.push_back(page_tile);

      // page pixels and the link words of the clip
      for (int row = 0; row < 32; row++) begin
        for (int column = 0; column < 32; column++) begin
          page[row][column] = 8'(next_random());
        end
      end
      if (page_tile.pair_first <= page_tile.pair_last && page_tile.row_first <= page_tile.row_last) begin
        for (int row = int'(page_tile.row_first); row <= int'(page_tile.row_last); row++) begin
          for (int pair_index = int'(page_tile.pair_first); pair_index <= int'(page_tile.pair_last); pair_index++) begin
            pixel_words.push_back({page[row][2 * pair_index + 1], page[row][2 * pair_index]});
          end
        end
      end

      // transposed beats and the merge
      for (int row = 0; row < 32; row++) begin
        for (int pair_index = 0; pair_index < 16; pair_index++) begin
          for (int side = 0; side < 2; side++) begin
            turn_pixel(page_tile.turn, page_tile.mirror, row, 2 * pair_index + side, page_row, page_column);
            flags[side] = in_clip(page_tile, page_row, page_column);
            pair[8 * side +: 8] = page[page_row][page_column];
            if (flags[side]) begin
              sheet[row][2 * pair_index + side] = reference_rule(page_tile.rule, sheet[row][2 * pair_index + side],
                                                                 page[page_row][page_column]);
            end
          end
          beat.tile = page_tile;
          beat.data = pair;
          beat.clip = flags;
          beat.first = (row == 0) && (pair_index == 0);
          beat.last = (row == 31) && (pair_index == 15);
          transposed.push_back(beat);
        end
      end
    end

    result.tile = '0;
    result.tile.empty = page_tiles == 0;
    result.tile.position_first = 1'b1;
    result.tile.position_last = 1'b1;
    result.tile.position = page_tile.position;
    result.tile.band_first = page_tile.band_first;
    result.tile.band_last = page_tile.band_last;
    result.tile.swath_last = page_tile.swath_last;
    result.tile.base = page_tile.base;
    for (int row = 0; row < 32; row++) begin
      for (int pair_index = 0; pair_index < 16; pair_index++) begin
        result.data = {sheet[row][2 * pair_index + 1], sheet[row][2 * pair_index]};
        result.first = (row == 0) && (pair_index == 0);
        result.last = (row == 31) && (pair_index == 15);
        composed.push_back(result);
      end
    end
  endtask

  // SETUP

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("positions=%d", positions)) begin
      positions = 24;
    end
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
    background = 8'(next_random());

    // rate runs: no gaps, a fixed number of full page tiles per position
    if (test_name == "rate1" || test_name == "rate2") begin
      gap_percent = 0;
      gate_percent = 0;
      stall_percent = 0;
      tiles_per_position = (test_name == "rate1") ? 1 : 2;
      empty_percent = 0;
    end else if (test_name == "sparse") begin
      gap_percent = 10;
      gate_percent = 10;
      stall_percent = 60;
      tiles_per_position = -1;
      empty_percent = 50;
    end else begin
      gap_percent = 25;
      gate_percent = 25;
      stall_percent = 30;
      tiles_per_position = -1;
      empty_percent = 20;
    end

    for (int index = 0; index < positions; index++) begin
      if (tiles_per_position < 0) begin
        add_position(index, pick(100) < empty_percent ? 0 : (pick(2) == 0 ? 1 : 2), 1'b0);
      end else begin
        add_position(index, tiles_per_position, 1'b1);
      end
    end

    $display("tiles_tb: test %s seed %0d, %0d positions, %0d descriptors, %0d pixel words, background %02h",
             test_name, seed, positions, descriptors.size(), pixel_words.size(), background);

    repeat (5) @(posedge clock);
    reset_n <= 1'b1;
  end

  // DUT

  ovf_xpose u_xpose (
    .clock       (clock),
    .reset_n     (reset_n),
    .tile        (tile),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .pixel_data  (pixel_data),
    .pixel_valid (pixel_valid),
    .pixel_ready (pixel_ready),
    .out_tile    (link_tile),
    .out_data    (link_data),
    .out_inside  (link_inside),
    .out_first   (link_first),
    .out_last    (link_last),
    .out_valid   (link_valid),
    .out_ready   (link_ready),
    .ram0_a      (xp_ram0_a),
    .ram0_b      (xp_ram0_b),
    .ram1_a      (xp_ram1_a),
    .ram1_b      (xp_ram1_b),
    .ram0_read_a (xp_ram0_read_a),
    .ram0_read_b (xp_ram0_read_b),
    .ram1_read_a (xp_ram1_read_a),
    .ram1_read_b (xp_ram1_read_b)
  );

  assign link_ready = comp_ready && link_gate;

  ovf_comp u_comp (
    .clock      (clock),
    .reset_n    (reset_n),
    .background (background),
    .in_tile    (link_tile),
    .in_data    (link_data),
    .in_inside  (link_inside),
    .in_first   (link_first),
    .in_last    (link_last),
    .in_valid   (link_valid && link_gate),
    .in_ready   (comp_ready),
    .out_tile   (out_tile),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .ram0       (sw_ram0),
    .ram1       (sw_ram1),
    .ram0_read  (sw_ram0_read),
    .ram1_read  (sw_ram1_read)
  );

  ovf_sram_2p_256x32 u_xp_ram0 (
    .clk         (clock),
    .test_mode   (1'b0),
    .bist_enable (1'b0),
    .port_a      (xp_ram0_a),
    .port_b      (xp_ram0_b),
    .bist_a      ('0),
    .bist_b      ('0),
    .read_a      (xp_ram0_read_a),
    .read_b      (xp_ram0_read_b)
  );

  ovf_sram_2p_256x32 u_xp_ram1 (
    .clk         (clock),
    .test_mode   (1'b0),
    .bist_enable (1'b0),
    .port_a      (xp_ram1_a),
    .port_b      (xp_ram1_b),
    .bist_a      ('0),
    .bist_b      ('0),
    .read_a      (xp_ram1_read_a),
    .read_b      (xp_ram1_read_b)
  );

  ovf_sram_1p_512x32 u_sw_ram0 (
    .clk         (clock),
    .test_mode   (1'b0),
    .bist_enable (1'b0),
    .port_a      (sw_ram0),
    .bist_a      ('0),
    .read_a      (sw_ram0_read)
  );

  ovf_sram_1p_512x32 u_sw_ram1 (
    .clk         (clock),
    .test_mode   (1'b0),
    .bist_enable (1'b0),
    .port_a      (sw_ram1),
    .bist_a      ('0),
    .read_a      (sw_ram1_read)
  );

  // DRIVERS

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tile_valid <= 1'b0;
      tile <= '0;
    end else if (!tile_valid || tile_ready) begin
      if (descriptor_index < descriptors.size() && pick(100) >= gap_percent) begin
        tile <= descriptors[descriptor_index];
        tile_valid <= 1'b1;
        descriptor_index <= descriptor_index + 1;
      end else begin
        tile_valid <= 1'b0;
        tile <= tile_t'(next_random());
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pixel_valid <= 1'b0;
      pixel_data <= '0;
    end else if (!pixel_valid || pixel_ready) begin
      if (pixel_index < pixel_words.size() && pick(100) >= gap_percent) begin
        pixel_data <= pixel_words[pixel_index];
        pixel_valid <= 1'b1;
        pixel_index <= pixel_index + 1;
      end else begin
        pixel_valid <= 1'b0;
        pixel_data <= 16'(next_random());
      end
    end
  end

  always_ff @(posedge clock) begin
    link_gate <= pick(100) >= gate_percent;
    out_ready <= pick(100) >= stall_percent;
  end

  // CHECKS

  task automatic report(string message);
    errors++;
    if (errors <= 12) begin
      $display("tiles_tb: %0t ns: %s", $realtime, message);
    end
  endtask

  always_ff @(posedge clock) begin
    if (reset_n && link_valid && link_ready) begin
      if (transposed_index >= transposed.size()) begin
        report("transposer beat beyond the expected ones");
      end else begin
        if (link_tile != transposed[transposed_index].tile) begin
          report($sformatf("transposer beat %0d: tile %h, expected %h", transposed_index, link_tile,
                           transposed[transposed_index].tile));
        end
        if (link_first != transposed[transposed_index].first || link_last != transposed[transposed_index].last) begin
          report($sformatf("transposer beat %0d: first/last %b%b, expected %b%b", transposed_index, link_first,
                           link_last, transposed[transposed_index].first, transposed[transposed_index].last));
        end
        if (link_inside != transposed[transposed_index].clip) begin
          report($sformatf("transposer beat %0d: inside %b, expected %b", transposed_index, link_inside,
                           transposed[transposed_index].clip));
        end
        for (int side = 0; side < 2; side++) begin
          if (transposed[transposed_index].clip[side]
              && link_data[8 * side +: 8] != transposed[transposed_index].data[8 * side +: 8]) begin
            report($sformatf("transposer beat %0d pixel %0d: %h, expected %h", transposed_index, side,
                             link_data[8 * side +: 8], transposed[transposed_index].data[8 * side +: 8]));
          end
        end
      end
      transposed_index <= transposed_index + 1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && out_valid && out_ready) begin
      if (composed_index >= composed.size()) begin
        report("compositor beat beyond the expected ones");
      end else begin
        if (out_tile != composed[composed_index].tile) begin
          report($sformatf("compositor beat %0d: tile %h, expected %h", composed_index, out_tile,
                           composed[composed_index].tile));
        end
        if (out_first != composed[composed_index].first || out_last != composed[composed_index].last) begin
          report($sformatf("compositor beat %0d: first/last %b%b, expected %b%b", composed_index, out_first,
                           out_last, composed[composed_index].first, composed[composed_index].last));
        end
        if (out_data != composed[composed_index].data) begin
          report($sformatf("compositor beat %0d (position %0d row %0d pair %0d): %h, expected %h",
                           composed_index, composed_index / 512, (composed_index % 512) / 16,
                           composed_index % 16, out_data, composed[composed_index].data));
        end
      end
      composed_index <= composed_index + 1;
    end
  end

  // THROUGHPUT AND END

  longint cycle = 0;
  longint link_start = -1;
  longint link_end = -1;
  longint out_start = -1;
  longint out_end = -1;
  longint idle_cycles = 0;

  always_ff @(posedge clock) begin
    cycle <= cycle + 1;
    if (reset_n && link_valid && link_ready) begin
      if (link_start < 0) begin
        link_start <= cycle;
      end
      link_end <= cycle;
    end
    if (reset_n && out_valid && out_ready) begin
      if (out_start < 0) begin
        out_start <= cycle;
      end
      out_end <= cycle;
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
  end

  always @(posedge clock) begin
    if (reset_n && composed_index == composed.size() && transposed_index == transposed.size()
        && composed.size() > 0) begin
      repeat (20) @(posedge clock);
      if (out_valid || link_valid) begin
        report("beats left after the last expected one");
      end
      $display("FIGURE transposer_beats_per_cycle %0.3f (%0d beats in %0d cycles)",
               real'(transposed.size()) / real'(link_end - link_start + 1), transposed.size(),
               link_end - link_start + 1);
      $display("FIGURE compositor_beats_per_cycle %0.3f (%0d beats in %0d cycles)",
               real'(composed.size()) / real'(out_end - out_start + 1), composed.size(), out_end - out_start + 1);
      if (tiles_per_position > 0
          && real'(transposed.size()) / real'(link_end - link_start + 1) < 0.98) begin
        report("transposer output below one beat a cycle");
      end
      if (tiles_per_position == 1
          && real'(composed.size()) / real'(out_end - out_start + 1) < 0.98) begin
        report("compositor output below one beat a cycle");
      end
      if (errors == 0) begin
        $display("TILES PASS %s seed %0d", test_name, seed);
      end else begin
        $display("TILES FAIL %s seed %0d: %0d errors", test_name, seed, errors);
      end
      $finish;
    end
    if (reset_n && idle_cycles > WATCHDOG) begin
      $display("TILES FAIL %s seed %0d: no output for %0d cycles (%0d of %0d transposer beats, %0d of %0d sheet beats)",
               test_name, seed, WATCHDOG, transposed_index, transposed.size(), composed_index, composed.size());
      $finish;
    end
  end

endmodule
