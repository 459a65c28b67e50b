// Unit testbench of the rotation: model vectors in, output words compared, row intervals measured.
`timescale 1ns / 1ps

module rotate_tb;

  import ovf_pkg::*;

  localparam int INPUTS = 200000;
  localparam int OUTPUTS = 200000;
  localparam int SWATHS = 4;
  localparam realtime PERIOD = 8.695ns;

  // CLOCK AND RESET
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #(PERIOD / 2) clock = !clock;

  // VECTORS
  logic [39:0] settings_memory [SWATHS * 9];
  logic [39:0] input_memory [INPUTS];
  logic [15:0] output_memory [OUTPUTS];
  logic [31:0] count_memory [1 + 2 * SWATHS];
  int          swaths;
  int          input_end [SWATHS];
  int          output_end [SWATHS];

  // RUN OPTIONS
  string       folder;
  int          rate;                 // input beats arriving in every 100 cycles
  int          burst;                // arrived beats the source can hold while the unit waits
  int          ready_rate;           // cycles in 100 with out_ready high
  int          seed;
  int          limit;

  // DUT
  settings_t            settings;
  tile_t                in_tile;
  logic [15:0]          in_data;
  logic                 in_first;
  logic                 in_last;
  logic                 in_valid;
  logic                 in_ready;
  logic [15:0]          out_data;
  logic                 out_valid;
  logic                 out_ready;
  logic                 empty;
  logic                 input_taken;
  logic                 input_busy;
  ram_request_t [15:0]  bank_request;
  logic [15:0][31:0]    bank_read;

  ovf_rotate dut (
    .clock        (clock),
    .reset_n      (reset_n),
    .settings     (settings),
    .in_tile      (in_tile),
    .in_data      (in_data),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .empty        (empty),
    .input_taken  (input_taken),
    .input_busy   (input_busy),
    .bank_request (bank_request),
    .bank_read    (bank_read)
  );

  for (genvar k = 0; k < 8; k++) begin : banks
    ovf_sram_2p_512x32 u_lb_bank (
      .clk         (clock),
      .test_mode   (1'b0),
      .bist_enable (1'b0),
      .port_a      (bank_request[2*k]),
      .port_b      (bank_request[2*k+1]),
      .bist_a      ('0),
      .bist_b      ('0),
      .read_a      (bank_read[2*k]),
      .read_b      (bank_read[2*k+1])
    );
  end

  // INPUT STREAM
  int          swath;                // swath being fed
  int          input_index;
  logic        feeding;
  int          budget;
  logic        offer;
  logic [39:0] beat;

  assign beat = input_memory[input_index];
  assign in_valid = feeding && offer && (input_index < input_end[swath]);
  assign in_data = beat[15:0];
  assign in_first = beat[35];
  assign in_last = beat[34];

  always_comb begin
    in_tile = '0;
    in_tile.position_first = 1'b1;
    in_tile.position_last = 1'b1;
    in_tile.base = beat[31:16];
    in_tile.position = beat[33:32];
    in_tile.band_first = beat[38];
    in_tile.band_last = beat[37];
    in_tile.swath_last = beat[36];
  end

  // OUTPUT CHECK
  int          output_index;
  int          errors;
  longint      cycle;
  longint      row_end;
  longint      row_cycles;
  longint      swath_row_cycles;
  int          row_words;
  logic        row_seen;

  always @(posedge clock) begin
    cycle <= cycle + 1;

    // arrived beats
    // Beats arrive at the rate into a source that holds up to the burst, as the compositor does, so time lost to
    // a stall is made up at one beat a cycle.
    if (in_valid && in_ready) begin
      input_index <= input_index + 1;
    end
    if (seed != 0) begin
      offer <= (in_valid && !in_ready) || (($urandom % 100) < rate);
    end else begin
      if ((budget + rate - ((in_valid && in_ready) ? 100 : 0)) > 100 * burst) begin
        budget <= 100 * burst;
      end else begin
        budget <= budget + rate - ((in_valid && in_ready) ? 100 : 0);
      end
      offer <= (budget + rate - ((in_valid && in_ready) ? 100 : 0)) >= 100;
    end
    out_ready <= ($urandom % 100) < ready_rate;

    // received words
    if (out_valid && out_ready) begin
      if (output_index >= output_end[swaths - 1]) begin
        errors <= errors + 1;
        $display("rotate_tb: word beyond the expected %0d", output_end[swaths - 1]);
      end else if (out_data !== output_memory[output_index]) begin
        errors <= errors + 1;
        if (errors < 8) begin
          $display("rotate_tb: word %0d (row %0d, pair %0d) is %04x, expected %04x", output_index,
                   output_index / 64, output_index % 64, out_data, output_memory[output_index]);
        end
      end
      output_index <= output_index + 1;
      if (row_words == 63) begin
        row_words <= 0;
        if (row_seen && (cycle - row_end > swath_row_cycles)) begin
          swath_row_cycles <= cycle - row_end;
        end
        row_seen <= 1'b1;
        row_end <= cycle;
      end else begin
        row_words <= row_words + 1;
      end
    end
  end

  // SWATH END SIGNALS
  // The sequencer ends a swath on input_taken, input_busy and its output count. input_taken must come exactly
  // with the swath's last input beat. The last fall of input_busy is timed against the swath's last output word.
  int          swath_taken;          // input_taken pulses in the current swath
  longint      taken_cycle;
  longint      idle_cycle;           // last fall of input_busy
  longint      last_word_cycle;
  longint      idle_after_word;
  logic        busy_before = 1'b0;

  always @(posedge clock) begin
    busy_before <= input_busy;
    if (reset_n) begin
      if (input_taken) begin
        swath_taken <= swath_taken + 1;
        taken_cycle <= cycle;
        if (!(in_valid && in_ready && in_last && in_tile.swath_last) || (input_index + 1 != input_end[swath])) begin
          errors <= errors + 1;
          $display("rotate_tb: input_taken at beat %0d, the swath's last is %0d", input_index, input_end[swath] - 1);
        end
      end else if (in_valid && in_ready && (input_index + 1 == input_end[swath])) begin
        errors <= errors + 1;
        $display("rotate_tb: swath %0d's last beat taken without input_taken", swath);
      end
      if (out_valid && out_ready && (output_index + 1 == output_end[swath])) begin
        last_word_cycle <= cycle;
      end
      if (busy_before && !input_busy) begin
        idle_cycle <= cycle;
      end
    end
  end

  // SWATH SEQUENCE
  task automatic load_settings(int index);
    settings = '0;
    settings.row1_offset = settings_memory[9 * index + 0][39:0];
    settings.row1_step = settings_memory[9 * index + 1][31:0];
    settings.column_offset = settings_memory[9 * index + 2][39:0];
    settings.column_step = settings_memory[9 * index + 3][31:0];
    settings.row2_offset = settings_memory[9 * index + 4][39:0];
    settings.row2_step = settings_memory[9 * index + 5][31:0];
    settings.bands = settings_memory[9 * index + 6][9:0];
    settings.direction = settings_memory[9 * index + 7][0];
    settings.background = settings_memory[9 * index + 8][7:0];
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/rotate/cases/positive45";
    end
    if (!$value$plusargs("rate=%d", rate)) begin
      rate = 87;
    end
    if (!$value$plusargs("burst=%d", burst)) begin
      burst = 512;
    end
    if (!$value$plusargs("ready=%d", ready_rate)) begin
      ready_rate = 100;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 400000;
    end
    if (seed != 0) begin
      void'($urandom(seed));
    end

    $readmemh({folder, "/counts.hex"}, count_memory);
    $readmemh({folder, "/settings.hex"}, settings_memory);
    $readmemh({folder, "/input.hex"}, input_memory);
    $readmemh({folder, "/output.hex"}, output_memory);
    swaths = count_memory[0];
    for (int i = 0; i < swaths; i++) begin
      input_end[i] = (i == 0 ? 0 : input_end[i - 1]) + count_memory[1 + 2 * i];
      output_end[i] = (i == 0 ? 0 : output_end[i - 1]) + count_memory[2 + 2 * i];
    end

    cycle = 0;
    errors = 0;
    input_index = 0;
    output_index = 0;
    feeding = 1'b0;
    budget = 0;
    offer = 1'b0;
    out_ready = 1'b0;
    row_words = 0;
    row_seen = 1'b0;
    row_cycles = 0;
    idle_after_word = -1000000;
    swath = 0;
    load_settings(0);

    repeat (10) @(posedge clock);
    reset_n <= 1'b1;
    repeat (5) @(posedge clock);
    if (!empty) begin
      $display("rotate_tb: empty low after reset");
      errors = errors + 1;
    end

    for (int s = 0; s < swaths; s++) begin
      swath = s;
      load_settings(s);
      row_seen = 1'b0;
      swath_row_cycles = 0;
      swath_taken = 0;
      taken_cycle = -1;
      idle_cycle = 0;
      @(posedge clock);
      feeding <= 1'b1;
      wait ((output_index >= output_end[s] && empty) || cycle > limit);
      feeding <= 1'b0;
      if (cycle > limit) begin
        break;
      end
      $display("rotate_tb: swath %0d done at cycle %0d, row_cycles %0d, last beat taken at %0d, input_busy low at %0d",
               s, cycle, swath_row_cycles, taken_cycle, idle_cycle);
      if (swath_taken != 1) begin
        $display("rotate_tb: swath %0d gave %0d input_taken pulses", s, swath_taken);
        errors = errors + 1;
      end
      if (idle_cycle - last_word_cycle > idle_after_word) begin
        idle_after_word = idle_cycle - last_word_cycle;
      end
      if (swath_row_cycles > row_cycles) begin
        row_cycles = swath_row_cycles;
      end
      if (input_index != input_end[s]) begin
        $display("rotate_tb: swath %0d left with %0d of %0d beats taken", s, input_index, input_end[s]);
        errors = errors + 1;
      end
      repeat (20) @(posedge clock);
    end

    if (cycle > limit) begin
      $display("rotate_tb: watchdog at cycle %0d, %0d of %0d words, %0d of %0d beats", cycle, output_index,
               output_end[swaths - 1], input_index, input_end[swaths - 1]);
      errors = errors + 1;
    end
    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE pixels_per_clock 2");
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE idle_after_last_word %0d", idle_after_word);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
