// Self-checking testbench of the Overfall-RIE chip, driven and judged at its pins.
`timescale 1ns/1ps
module overfall_tb;

  // PINS
  logic        clk_core;
  logic        rst_n;
  logic        li_clk;
  logic        li_valid;
  logic [15:0] li_data;
  wire         li_ready;
  wire         lo_clk;
  wire         lo_valid;
  wire  [15:0] lo_data;
  logic        lo_ready;
  logic        apb_pclk;
  logic        apb_presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [7:0]  apb_paddr;
  logic [7:0]  apb_pwdata;
  wire  [7:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_trst_n;
  wire         jtag_tdo;
  logic        test_clk;
  logic        test_mode;
  logic        test_se;

  overfall dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .li_clk      (li_clk),
    .li_valid    (li_valid),
    .li_data     (li_data),
    .li_ready    (li_ready),
    .lo_clk      (lo_clk),
    .lo_valid    (lo_valid),
    .lo_data     (lo_data),
    .lo_ready    (lo_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .test_se     (test_se)
  );

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_REVISION = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h03;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] REG_COMMIT = 8'h05;
  localparam logic [7:0] REG_CONTROL = 8'h06;
  localparam logic [7:0] REG_BANDS_LOW = 8'h08;
  localparam logic [7:0] REG_BANDS_HIGH = 8'h09;

  localparam logic [7:0] STATUS_BUSY = 8'h01;
  localparam logic [7:0] STATUS_PENDING = 8'h02;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h04;
  localparam logic [7:0] STATUS_BIST = 8'h08;
  localparam logic [7:0] IRQ_SWATH_DONE = 8'h01;
  localparam logic [7:0] IRQ_REJECT = 8'h02;
  localparam logic [7:0] IRQ_BIST_END = 8'h04;

  // FIXED FIGURES
  localparam int COMMIT_WAIT_LIMIT = 12;
  localparam int STATUS_DELAY = 3;           // apb_pclk cycles for a core level to reach STATUS
  localparam logic [31:0] IDCODE_VALUE = 32'h4A5E_A04F;
  localparam logic [7:0] REVISION_VALUE = 8'h04;
  localparam int BOUNDARY_LENGTH = 70;
  localparam int INPUT_CELLS = 40;
  localparam int OUTPUT_CELLS = 30;
  localparam real RESET_MINIMUM = 200.0;
  localparam real LINK_HALF = 5.0;
  localparam real APB_HALF = 20.0;
  localparam real TCK_HALF = 20.0;
  localparam real TEST_HALF = 5.0;
  localparam int WORDS_PER_ROW = 64;
  localparam int ROWS_PER_BAND = 32;
  localparam int PIXELS_PER_CLOCK = 2;
  localparam int ROW_GOAL = 160;             // row_cycles x P at the worst angle

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_SAMPLE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // CASE STORAGE
  localparam int MAX_SETTINGS = 4096;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_SWATHS = 64;

  logic [31:0] case_counts [0:2];
  logic [15:0] case_settings [0:MAX_SETTINGS-1];
  logic [15:0] case_input [0:MAX_WORDS-1];
  logic [15:0] case_output [0:MAX_WORDS-1];
  int          settings_count;
  int          input_count;
  int          output_count;
  int          swath_count;
  int          swath_input_first [0:MAX_SWATHS];
  int          swath_output_first [0:MAX_SWATHS];
  logic [7:0]  swath_image [0:MAX_SWATHS-1][0:63];      // settings registers at the swath's commit
  bit          case_writes [0:63];                      // addresses that settings.hex writes

  // RUN STATE
  string       test_name;
  int          seed;
  real         core_period;
  int unsigned random_state;
  bit          failed;
  bit          core_clock_on;
  bit          link_clock_on;
  bit          apb_clock_on;
  bit          tck_on;
  bit          test_clock_on;
  real         core_phase;
  real         link_phase;
  real         apb_phase;
  real         tck_phase;
  real         test_phase;
  longint      core_cycles;

  // INPUT LINK STATE
  bit          links_driven;          // the link processes own li_valid, li_data and lo_ready
  int          input_next;            // next word of case_input to offer
  int          input_limit;           // words from here on are held back
  bit          input_on;
  int          input_gap_percent;
  int          input_gap_end;         // no pauses from this word on
  int          input_hold_word;       // words from here on wait for input_hold_output
  int          input_hold_output;     // output word that ends the hold
  bit          input_restart;
  int          input_restart_index;
  bit          input_ready_seen;
  bit          watch_first_word;
  int          watch_index;
  real         watch_edge;
  event        watch_event;

  // OUTPUT LINK STATE
  int          output_next;           // next expected word of case_output
  int          output_limit;
  bit          output_check_on;
  int          ready_mode;            // 0 high, 1 random, 2 low, 3 short bursts between long stops
  int          ready_duty;
  int          ready_left;            // lo_clk cycles to the next change in mode 3
  bit          output_restart;
  int          output_restart_index;
  bit          output_valid_seen;
  bit          output_ready_seen;
  logic [15:0] output_data_seen;
  int          mismatches;
  longint      row_end_cycle;
  longint      row_cycles_max;
  int          row_cycles_row;        // output row that ends the longest interval
  bit          measure_rows;
  event        lo_ready_rise;

  // RESET WATCH STATE
  real         core_reset_change;     // time of the last edge that the bench put on rst_n
  int          link_edges;            // li_clk rising edges since rst_n last rose
  bit          link_checks_on;
  bit          forward_checks_on;     // lo_clk against li_clk
  int          ready_rise_edge;
  int          ready_rise_first;      // fewest and most li_clk edges from rst_n rising to li_ready
  int          ready_rise_last;
  real         progress_time;
  bit          expect_progress;

  // APB STATE
  event        apb_setup_event;
  int          last_commit_waits;

  // TAP STATE
  logic [39:0] capture_inputs;
  logic [29:0] capture_outputs;
  logic [39:0] snapshot_inputs;
  logic [29:0] snapshot_outputs;
  logic [3:0]  tap_instruction;

  // SWATH IN PROGRESS
  int          active_swath;
  real         apb_reset_start;

  // HELPERS
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, reason);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit is_settings_register(input logic [7:0] address);
    return address inside {[8'h06:8'h09], [8'h10:8'h14], [8'h18:8'h1B], [8'h20:8'h24], [8'h28:8'h2B],
                           [8'h30:8'h34], [8'h38:8'h3B]};
  endfunction

  function automatic bit is_mapped(input logic [7:0] address);
    return address <= REG_COMMIT || is_settings_register(address);
  endfunction

  function automatic logic [7:0] settings_mask(input logic [7:0] address);
    if (address == REG_CONTROL)
      return 8'h01;
    if (address == REG_BANDS_HIGH)
      return 8'h03;
    return 8'hFF;
  endfunction

  function automatic logic [39:0] input_pins();
    return {li_valid, li_data, lo_ready, rst_n, apb_presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr,
            apb_pwdata, test_se};
  endfunction

  function automatic logic [29:0] output_pins();
    return {li_ready, lo_clk, lo_valid, lo_data, apb_prdata, apb_pready, apb_pslverr, irq};
  endfunction

  function automatic string input_name(input int index);
    if (index == 39)
      return "li_valid";
    if (index >= 23)
      return $sformatf("li_data[%0d]", index - 23);
    if (index == 22)
      return "lo_ready";
    if (index == 21)
      return "rst_n";
    if (index == 20)
      return "apb_presetn";
    if (index == 19)
      return "apb_psel";
    if (index == 18)
      return "apb_penable";
    if (index == 17)
      return "apb_pwrite";
    if (index >= 9)
      return $sformatf("apb_paddr[%0d]", index - 9);
    if (index >= 1)
      return $sformatf("apb_pwdata[%0d]", index - 1);
    return "test_se";
  endfunction

  function automatic string output_name(input int index);
    if (index == 29)
      return "li_ready";
    if (index == 28)
      return "lo_clk";
    if (index == 27)
      return "lo_valid";
    if (index >= 11)
      return $sformatf("lo_data[%0d]", index - 11);
    if (index >= 3)
      return $sformatf("apb_prdata[%0d]", index - 3);
    if (index == 2)
      return "apb_pready";
    if (index == 1)
      return "apb_pslverr";
    return "irq";
  endfunction

  // Boundary-scan cells of the pins, counted from jtag_tdo, as the test document orders them.
  function automatic int input_cell(input int index);
    if (index == 39)
      return 68;
    if (index >= 23)
      return 52 + index - 23;
    if (index == 22)
      return 28;
    if (index == 21)
      return 69;
    if (index >= 17)
      return 30 + index;
    if (index >= 9)
      return 39 + index - 9;
    if (index >= 1)
      return 31 + index - 1;
    return 0;
  endfunction

  function automatic int output_cell(input int index);
    if (index == 29)
      return 51;
    if (index == 28)
      return 10;
    if (index >= 11)
      return index;
    if (index >= 3)
      return 2 + index - 3;
    if (index == 2)
      return 30;
    if (index == 1)
      return 29;
    return 1;
  endfunction

  task automatic set_input_pins(input logic [39:0] value);
    {li_valid, li_data, lo_ready, rst_n, apb_presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
     test_se} = value;
  endtask

  // CLOCKS
  task automatic run_core_clock();
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = core_clock_on ? !clk_core : 1'b0;
    end
  endtask

  task automatic run_link_clock();
    #(link_phase);
    forever begin
      #(LINK_HALF);
      li_clk = link_clock_on ? !li_clk : 1'b0;
    end
  endtask

  task automatic run_apb_clock();
    #(apb_phase);
    forever begin
      #(APB_HALF);
      apb_pclk = apb_clock_on ? !apb_pclk : 1'b0;
    end
  endtask

  task automatic run_tck();
    #(tck_phase);
    forever begin
      #(TCK_HALF);
      jtag_tck = tck_on ? !jtag_tck : 1'b0;
    end
  endtask

  task automatic run_test_clock();
    #(test_phase);
    forever begin
      #(TEST_HALF);
      test_clk = test_clock_on ? !test_clk : 1'b0;
    end
  endtask

  task automatic count_core_cycles();
    forever begin
      @(posedge clk_core);
      core_cycles = core_cycles + 1;
    end
  endtask

  // CASE FILES
  function automatic string case_folder(input string name);
    return "tests/cases/";
  endfunction

  function automatic int band_length(input int first);
    int index;
    int tiles;
    int pixel_words;
    logic [15:0] word;
    index = first + 1;
    for (int position = 0; position < 4; position++) begin
      if (index >= input_count)
        return -1;
      tiles = (case_input[index][1:0] == 2'd3) ? 2 : int'(case_input[index][1:0]);
      index++;
      for (int tile = 0; tile < tiles; tile++) begin
        if (index + 1 >= input_count)
          return -1;
        word = case_input[index];
        pixel_words = (word[3:0] > word[7:4]) ? 0 : int'(word[7:4]) - int'(word[3:0]) + 1;
        word = case_input[index + 1];
        pixel_words = (word[4:0] > word[9:5]) ? 0 : pixel_words * (int'(word[9:5]) - int'(word[4:0]) + 1);
        index = index + 2 + pixel_words;
      end
    end
    if (index > input_count)
      return -1;
    return index - first;
  endfunction

  function automatic int last_band_first(input int swath);
    int first;
    first = swath_input_first[swath];
    while (band_length(first) > 0 && first + band_length(first) < swath_input_first[swath + 1])
      first += band_length(first);
    return first;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int file;
    logic [7:0] image [0:63];
    logic [7:0] address;
    int bands;
    int length;
    folder = {case_folder(name), name, "/"};
    file = $fopen({folder, "counts.hex"}, "r");
    if (file == 0) begin
      fail({"case ", name, " is missing from ", case_folder(name)});
      return;
    end
    $fclose(file);
    $readmemh({folder, "counts.hex"}, case_counts);
    settings_count = int'(case_counts[0]);
    input_count = int'(case_counts[1]);
    output_count = int'(case_counts[2]);
    if (settings_count < 1 || settings_count > MAX_SETTINGS || input_count > MAX_WORDS ||
        output_count > MAX_WORDS) begin
      fail($sformatf("case %s counts %0d %0d %0d out of range", name, settings_count, input_count, output_count));
      return;
    end
    $readmemh({folder, "settings.hex"}, case_settings, 0, settings_count - 1);
    if (input_count > 0)
      $readmemh({folder, "input.hex"}, case_input, 0, input_count - 1);
    if (output_count > 0)
      $readmemh({folder, "output.hex"}, case_output, 0, output_count - 1);

    // swath boundaries from the register image at each commit
    for (int i = 0; i < 64; i++) begin
      image[i] = 8'h00;
      case_writes[i] = 1'b0;
    end
    swath_count = 0;
    swath_input_first[0] = 0;
    swath_output_first[0] = 0;
    for (int i = 0; i < settings_count; i++) begin
      address = case_settings[i][15:8];
      if (address == REG_COMMIT && case_settings[i][0]) begin
        if (swath_count == MAX_SWATHS) begin
          fail("case has too many swaths");
          return;
        end
        for (int j = 0; j < 64; j++)
          swath_image[swath_count][j] = image[j];
        bands = int'({image[REG_BANDS_HIGH[5:0]][1:0], image[REG_BANDS_LOW[5:0]]});
        swath_input_first[swath_count + 1] = swath_input_first[swath_count];
        for (int band = 0; band < bands; band++) begin
          length = band_length(swath_input_first[swath_count + 1]);
          if (length < 0) begin
            fail($sformatf("case %s input ends inside band %0d of swath %0d", name, band, swath_count));
            return;
          end
          swath_input_first[swath_count + 1] += length;
        end
        swath_output_first[swath_count + 1] = swath_output_first[swath_count] +
                                              bands * ROWS_PER_BAND * WORDS_PER_ROW;
        swath_count++;
      end else if (is_settings_register(address)) begin
        image[address[5:0]] = case_settings[i][7:0] & settings_mask(address);
        case_writes[address[5:0]] = 1'b1;
      end
    end
    if (swath_count == 0 || swath_input_first[swath_count] != input_count ||
        swath_output_first[swath_count] != output_count) begin
      fail($sformatf("case %s: %0d swaths take %0d input and %0d output words, files hold %0d and %0d", name,
                     swath_count, swath_input_first[swath_count], swath_output_first[swath_count], input_count,
                     output_count));
      return;
    end
    $display("case %s: %0d swaths, %0d input words, %0d output words", name, swath_count, input_count,
             output_count);
  endtask

  // INPUT LINK
  // Words are driven on the falling edge and a word stays offered until it is taken.
  task automatic drive_input_link();
    bit taken;
    forever begin
      @(negedge li_clk);
      if (!links_driven)
        continue;
      taken = li_valid && input_ready_seen;
      if (taken) begin
        input_next++;
        progress_time = $realtime;
      end
      if (input_restart) begin
        input_next = input_restart_index;
        input_restart = 1'b0;
        taken = 1'b1;
      end
      if (!li_valid || taken) begin
        if (input_on && input_next < input_limit
            && (input_next >= input_gap_end || random_below(100) >= input_gap_percent)
            && (input_next < input_hold_word || output_next >= input_hold_output)) begin
          li_valid = 1'b1;
          li_data = case_input[input_next];
        end else begin
          li_valid = 1'b0;
          li_data = 16'(random_word());
        end
      end
      input_ready_seen = li_ready && $realtime != core_reset_change;
      if (watch_first_word && li_valid && input_ready_seen && input_next == watch_index) begin
        watch_first_word = 1'b0;
        watch_edge = $realtime + LINK_HALF;
        ->watch_event;
      end
    end
  endtask

  // OUTPUT LINK
  task automatic take_output_word(input logic [15:0] word);
    int word_in_swath;
    int swath;
    if (!output_check_on)
      return;
    if (output_next >= output_limit) begin
      fail($sformatf("unexpected output word %04h after word %0d", word, output_next));
      return;
    end
    if (word !== case_output[output_next]) begin
      swath = 0;
      while (swath + 1 < swath_count && swath_output_first[swath + 1] <= output_next)
        swath++;
      word_in_swath = output_next - swath_output_first[swath];
      $display("BENCH FAIL %s at %0.3f ns: output word %0d (swath %0d row %0d word %0d) expected %04h seen %04h",
               test_name, $realtime, output_next, swath, word_in_swath / WORDS_PER_ROW,
               word_in_swath % WORDS_PER_ROW, case_output[output_next], word);
      mismatches++;
      if (mismatches >= 8) begin
        failed = 1'b1;
        $finish;
      end
    end
    if (measure_rows) begin
      swath = 0;
      while (swath + 1 < swath_count && swath_output_first[swath + 1] <= output_next)
        swath++;
      word_in_swath = output_next - swath_output_first[swath];
      if (word_in_swath % WORDS_PER_ROW == WORDS_PER_ROW - 1) begin
        if (word_in_swath >= WORDS_PER_ROW && core_cycles - row_end_cycle > row_cycles_max) begin
          row_cycles_max = core_cycles - row_end_cycle;
          row_cycles_row = word_in_swath / WORDS_PER_ROW;
        end
        row_end_cycle = core_cycles;
      end
    end
    output_next++;
    progress_time = $realtime;
  endtask

  // Outputs are read on the falling edge of lo_clk, when everything launched on its rising edge has settled.
  task automatic watch_output_link();
    forever begin
      @(negedge lo_clk);
      if (!links_driven)
        continue;
      if (output_restart) begin
        output_next = output_restart_index;
        output_restart = 1'b0;
      end else if (output_valid_seen && output_ready_seen) begin
        take_output_word(output_data_seen);
      end else if (output_valid_seen && rst_n && output_check_on) begin
        if (!lo_valid || lo_data !== output_data_seen)
          fail($sformatf("lo_valid or lo_data changed without a transfer (word %04h became %b %04h)",
                         output_data_seen, lo_valid, lo_data));
      end
      output_valid_seen = lo_valid && $realtime != core_reset_change;
      output_data_seen = lo_data;
      case (ready_mode)
        0: lo_ready = 1'b1;
        1: begin
          if (random_below(64) == 0)
            ready_duty = 10 + random_below(85);
          lo_ready = random_below(100) < ready_duty;
        end
        // Stops of 2 to 6 us let row shear 1 catch up with a stalled column pass, so its line-buffer clearances
        // are decided at whatever pair the pass stopped on.
        3: begin
          if (ready_left > 0) begin
            ready_left--;
          end else if (lo_ready) begin
            lo_ready = 1'b0;
            ready_left = 200 + random_below(400);
          end else begin
            lo_ready = 1'b1;
            ready_left = random_below(80);
          end
        end
        default: lo_ready = 1'b0;
      endcase
      if (lo_ready && !output_ready_seen)
        ->lo_ready_rise;
      output_ready_seen = lo_ready;
    end
  endtask

  // LINK DURING AND AFTER rst_n
  task automatic count_link_edges();
    forever begin
      @(posedge li_clk);
      if (!rst_n)
        link_edges = 0;
      else if (link_edges < 1000)
        link_edges++;
    end
  endtask

  task automatic watch_link_reset();
    forever begin
      @(negedge li_clk);
      if (link_checks_on && $realtime != core_reset_change) begin
        if (!rst_n || link_edges < 4) begin
          if (li_ready)
            fail($sformatf("li_ready high %s", rst_n ? $sformatf("%0d li_clk edges after rst_n rose", link_edges)
                                                     : "while rst_n is low"));
          if (lo_valid)
            fail($sformatf("lo_valid high %s", rst_n ? $sformatf("%0d li_clk edges after rst_n rose", link_edges)
                                                     : "while rst_n is low"));
          ready_rise_edge = -1;
        end else if (ready_rise_edge < 0) begin
          if (li_ready) begin
            ready_rise_edge = link_edges;
            if (ready_rise_first < 0 || link_edges < ready_rise_first)
              ready_rise_first = link_edges;
            if (link_edges > ready_rise_last)
              ready_rise_last = link_edges;
          end
          else if (link_edges > 8)
            fail("li_ready still low 8 li_clk edges after rst_n rose");
        end
      end
    end
  endtask

  // lo_clk is li_clk forwarded, so it must be high in the middle of every high phase of li_clk and low in the middle
  // of every low phase. The RTL and the gate-level runs have no pad or tree delay.
  task automatic watch_forwarded_clock();
    forever begin
      @(li_clk);
      #(LINK_HALF / 2.0);
      if (forward_checks_on && link_clock_on && !test_mode && lo_clk !== li_clk)
        fail($sformatf("lo_clk is %b in the middle of a phase where li_clk is %b", lo_clk, li_clk));
    end
  endtask

  // The APB outputs are launched by the rising edge of apb_pclk, so in operation they change only while it is high.
  // apb_presetn clears them at any time, and in the tap run the boundary register drives them.
  task automatic watch_apb_outputs();
    #100.0;
    if (test_name inside {"tap", "shift_power", "scan_hold"})
      return;
    forever begin
      @(apb_prdata or apb_pready or apb_pslverr or irq);
      if (apb_presetn && !test_mode && apb_pclk !== 1'b1)
        fail($sformatf("APB outputs changed while apb_pclk is low (prdata %02h, pready %b, pslverr %b, irq %b)",
                       apb_prdata, apb_pready, apb_pslverr, irq));
    end
  endtask

  task automatic watch_progress();
    forever begin
      #1000.0;
      if (expect_progress && $realtime - progress_time > 300000.0)
        fail($sformatf("no link word moved for 300 us (input word %0d of %0d, output word %0d of %0d)", input_next,
                       input_limit, output_next, output_limit));
    end
  endtask

  // APB MASTER
  // Requests change on the falling edge and responses are read 1 ns before the rising edge.
  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [7:0] write_data,
                              input bit immediate, output logic [7:0] read_data, output bit error,
                              output int waits, output bit aborted);
    if (!immediate)
      @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 8'(random_word());
    ->apb_setup_event;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    aborted = 1'b0;
    forever begin
      #(APB_HALF - 1.0);
      if (!apb_presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB %s of %02h not answered in 64 cycles", write ? "write" : "read", address));
        break;
      end
      @(negedge apb_pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 8'(random_word());
    apb_pwdata = 8'(random_word());
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    bit error;
    int waits;
    bit aborted;
    apb_transfer(1'b0, address, 8'h00, 1'b0, value, error, waits, aborted);
    if (aborted)
      fail($sformatf("read of %02h cut by apb_presetn", address));
    else if (error)
      fail($sformatf("read of %02h answered with apb_pslverr", address));
    else if (waits != 0)
      fail($sformatf("read of %02h took %0d wait states", address, waits));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] unused;
    bit error;
    int waits;
    bit aborted;
    apb_transfer(1'b1, address, value, 1'b0, unused, error, waits, aborted);
    if (aborted)
      fail($sformatf("write of %02h cut by apb_presetn", address));
    else if (error)
      fail($sformatf("write of %02h to %02h answered with apb_pslverr", value, address));
    else if (waits != 0)
      fail($sformatf("write of %02h to %02h took %0d wait states", value, address, waits));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %02h, expected %02h", what, address, value, expected));
  endtask

  task automatic wait_status(input logic [7:0] mask, input logic [7:0] value, input int limit, input string what);
    logic [7:0] status;
    for (int i = 0; i < limit; i++) begin
      read_register(REG_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("STATUS stayed %02h waiting for %s", status, what));
  endtask

  // A commit attempt, with the wait states checked against the interface limit.
  task automatic commit_attempt(input bit immediate, output bit accepted, output bit aborted);
    logic [7:0] unused;
    bit error;
    int waits;
    apb_transfer(1'b1, REG_COMMIT, 8'h01, immediate, unused, error, waits, aborted);
    last_commit_waits = waits;
    accepted = !error && !aborted;
    if (!aborted && waits > COMMIT_WAIT_LIMIT)
      fail($sformatf("commit held apb_pready low for %0d cycles", waits));
  endtask

  task automatic commit_expect_taken();
    bit accepted;
    bit aborted;
    commit_attempt(1'b0, accepted, aborted);
    if (!accepted)
      fail("commit rejected with no set pending and the core out of reset");
    else if (last_commit_waits == 0)
      fail("commit answered without a wait state, before the core could have taken it");
  endtask

  // RESETS
  task automatic drive_core_reset(input bit level);
    rst_n = level;
    core_reset_change = $realtime;
  endtask

  task automatic start_clocks_and_reset(input real length);
    drive_core_reset(1'b0);
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    #(length);
    jtag_trst_n = 1'b1;
    apb_presetn = 1'b1;
    drive_core_reset(1'b1);
    repeat (5)
      @(negedge apb_pclk);
    wait_status(STATUS_CORE_RESET, 8'h00, 40, "the core to leave reset");
  endtask

  // rst_n loses every link word in flight, so the links restart at the active swath's first word.
  task automatic pulse_core_reset(input real length);
    drive_core_reset(1'b0);
    input_restart_index = swath_input_first[active_swath];
    input_restart = 1'b1;
    output_restart_index = swath_output_first[active_swath];
    output_restart = 1'b1;
    #(length);
    drive_core_reset(1'b1);
  endtask

  function automatic real next_apb_rise();
    real first;
    first = apb_phase + APB_HALF;
    return first + 2.0 * APB_HALF * $ceil(($realtime - first) / (2.0 * APB_HALF));
  endfunction

  // rst_n rises just after a clk_core edge, chosen so that an apb_pclk edge falls between the next two. The core
  // leaves reset at the second of them, after that apb_pclk edge, so a STATUS read whose setup phase ends two
  // apb_pclk periods after it must still show CORE_RESET.
  task automatic release_core_reset_between_edges();
    real apb_edge;
    logic [7:0] value;
    bit error;
    int waits;
    bit aborted;
    if ($realtime - core_reset_change < RESET_MINIMUM)
      #(RESET_MINIMUM - ($realtime - core_reset_change));
    forever begin
      @(posedge clk_core);
      apb_edge = next_apb_rise();
      if (apb_edge - $realtime > core_period + 1.0 && apb_edge - $realtime < 2.0 * core_period - 1.0)
        break;
    end
    #0.1;
    drive_core_reset(1'b1);
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_transfer(1'b0, REG_STATUS, 8'h00, 1'b1, value, error, waits, aborted);
    if (error || (value & STATUS_CORE_RESET) == 0)
      fail($sformatf("STATUS reads %02h with apb_pslverr %b before the core's reset release can reach it", value,
                     error));
  endtask

  task automatic apb_probe_in_reset();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_ID;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    repeat (3) begin
      #(APB_HALF - 1.0);
      if (apb_presetn)
        break;
      if (apb_pready)
        fail("apb_pready high during apb_presetn");
      @(negedge apb_pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SWATHS
  task automatic write_swath_settings(input int swath);
    for (int address = 0; address < 64; address++)
      if (case_writes[address])
        write_register(8'(address), swath_image[swath][address]);
  endtask

  task automatic check_swath_settings(input int swath, input string what);
    for (int address = 0; address < 64; address++)
      if (case_writes[address])
        expect_register(8'(address), swath_image[swath][address], what);
  endtask

  // The input pointer moves back to the swath's start only while the link is idle. Words that the receive FIFO
  // took after a reset stay counted.
  task automatic open_swath_links(input int swath, input bit offer);
    active_swath = swath;
    if (!input_on && !li_valid)
      input_next = swath_input_first[swath];
    input_limit = swath_input_first[swath + 1];
    output_next = swath_output_first[swath];
    output_limit = swath_output_first[swath + 1];
    input_on = offer;
    output_check_on = 1'b1;
    expect_progress = 1'b1;
    progress_time = $realtime;
  endtask

  task automatic start_swath(input int swath, input bit rewrite);
    if (rewrite)
      write_swath_settings(swath);
    open_swath_links(swath, 1'b1);
    commit_expect_taken();
  endtask

  task automatic wait_output(input int target);
    while (output_next < target) begin
      @(negedge li_clk);
      if (failed)
        return;
    end
  endtask

  task automatic finish_swath(input int swath);
    wait_output(swath_output_first[swath + 1]);
    if (mismatches != 0) begin
      fail($sformatf("swath %0d has %0d wrong output words", swath, mismatches));
      return;
    end
    wait_status(STATUS_BUSY, 8'h00, 20, "BUSY to fall after the swath's last word");
    if (input_next != swath_input_first[swath + 1])
      fail($sformatf("swath %0d left after %0d of its input words", swath, input_next - swath_input_first[swath]));
    input_on = 1'b0;
    expect_progress = 1'b0;
  endtask

  task automatic clear_interrupts();
    write_register(REG_IRQ_STATUS, 8'hFF);
  endtask

  // TAP DRIVER
  // TMS and TDI change on the falling edge of jtag_tck, and jtag_tdo is read 1 ns before the rising edge.
  task automatic tck_cycle(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF - 1.0);
    tdo = jtag_tdo;
    capture_inputs = input_pins();
    capture_outputs = output_pins();
    @(posedge jtag_tck);
  endtask

  task automatic tap_idle(input int cycles);
    bit unused;
    repeat (cycles)
      tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5)
      tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tap_instruction = IR_IDCODE;
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tck_cycle(i == 3, code[i], captured[i]);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tap_instruction = code;
  endtask

  task automatic tap_instruction_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured %b, its two low bits must be 01", captured));
  endtask

  task automatic tap_shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit unused;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    snapshot_inputs = capture_inputs;
    snapshot_outputs = capture_outputs;
    for (int i = 0; i < length; i++)
      tck_cycle(i == length - 1, data_in[i], data_out[i]);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode(input string what);
    logic [127:0] shifted;
    tap_shift_dr(32, 128'(random_word()), shifted);
    if (shifted[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE reads %08h, expected %08h", what, shifted[31:0], IDCODE_VALUE));
  endtask

  task automatic mbist_control(input logic [11:0] inject, input bit run);
    logic [127:0] unused;
    if (tap_instruction != IR_MBIST_CONTROL)
      tap_instruction_load(IR_MBIST_CONTROL);
    tap_shift_dr(13, 128'({inject, run}), unused);
  endtask

  task automatic mbist_status(output logic [13:0] status);
    logic [127:0] shifted;
    if (tap_instruction != IR_MBIST_STATUS)
      tap_instruction_load(IR_MBIST_STATUS);
    tap_shift_dr(14, '0, shifted);
    status = shifted[13:0];
  endtask

  // WORKLOAD RUNS
  task automatic write_case_settings();
    logic [7:0] address;
    for (int i = 0; i < settings_count; i++) begin
      address = case_settings[i][15:8];
      if (address == REG_COMMIT && case_settings[i][0]) begin
        wait_status(STATUS_PENDING | STATUS_CORE_RESET | STATUS_BIST, 8'h00, 1000000, "room for the next commit");
        commit_expect_taken();
      end else begin
        write_register(address, case_settings[i][7:0]);
      end
    end
  endtask

  // Link modes: 0 full rate, 1 random gaps on both links, 3 lo_ready bursts, 4 input pauses up to the last band,
  // 5 input held after the first position word of the first swath's last band until that swath's output has left.
  task automatic prepare_case(input string name, input int link_mode);
    load_case(name);
    if (failed)
      return;
    input_on = 1'b0;
    input_gap_percent = (link_mode == 1) ? 30 : (link_mode == 4) ? 70 : 0;
    input_gap_end = (link_mode == 4) ? last_band_first(swath_count - 1) : MAX_WORDS;
    input_hold_word = (link_mode == 5) ? last_band_first(0) + 2 : MAX_WORDS;
    input_hold_output = swath_output_first[1];
    ready_mode = (link_mode >= 4) ? 0 : link_mode;
    if (link_mode == 5)
      fork
        begin
          wait (input_next == input_hold_word);
          $display("%0.3f ns: input link held from word %0d", $realtime, input_hold_word);
          wait (output_next >= input_hold_output);
          $display("%0.3f ns: input link released after output word %0d", $realtime, output_next);
        end
      join_none
    start_clocks_and_reset(400.0);
    write_register(REG_IRQ_ENABLE, IRQ_SWATH_DONE);
  endtask

  task automatic run_case(input string name, input bit rows, input int link_mode);
    prepare_case(name, link_mode);
    if (!failed)
      play_case(rows);
  endtask

  task automatic play_case(input bit rows);
    measure_rows = rows;
    row_cycles_max = 0;
    active_swath = 0;
    input_next = 0;
    input_limit = input_count;
    output_next = 0;
    output_limit = output_count;
    input_on = 1'b1;
    output_check_on = 1'b1;
    expect_progress = 1'b1;
    progress_time = $realtime;
    write_case_settings();
    wait_output(output_count);
    expect_progress = 1'b0;
    #2000.0;
    if (mismatches != 0) begin
      fail($sformatf("%0d wrong output words", mismatches));
      return;
    end
    if (input_next != input_count)
      fail($sformatf("the chip took %0d of %0d input words", input_next, input_count));
    expect_register(REG_STATUS, 8'h00, "after the last swath");
    expect_register(REG_IRQ_STATUS, IRQ_SWATH_DONE, "after the last swath");
    if (!irq)
      fail("irq low with SWATH_DONE set and enabled");
    clear_interrupts();
    @(negedge apb_pclk);
    if (irq)
      fail("irq high after SWATH_DONE was cleared");
    if (rows) begin
      $display("longest interval between output rows ends at row %0d", row_cycles_row);
      $display("FIGURE row_cycles %0d", row_cycles_max);
      $display("FIGURE pixels_per_clock %0d", PIXELS_PER_CLOCK);
      if (row_cycles_max * PIXELS_PER_CLOCK > ROW_GOAL)
        fail($sformatf("row_cycles %0d at %0d pixels a clock is over the goal of %0d", row_cycles_max,
                       PIXELS_PER_CLOCK, ROW_GOAL));
    end
  endtask

  // The last three bands of long_neg45 serve no output column, so its output can be complete while more than a
  // thousand of its input words are still on the link. BUSY falls only once they have all been read, and the next
  // swath must not see them.
  task automatic test_long_swath();
    prepare_case("long_neg45", 0);
    if (failed)
      return;
    start_swath(0, 1'b1);
    wait_output(swath_output_first[1]);
    if (mismatches != 0) begin
      fail($sformatf("swath 0 has %0d wrong output words", mismatches));
      return;
    end
    wait_status(STATUS_BUSY, 8'h00, 1000, "BUSY to fall after the swath's input");
    if (input_next != swath_input_first[1])
      fail($sformatf("swath 0 ended with %0d of its %0d input words taken", input_next, swath_input_first[1]));
    repeat (4)
      @(negedge li_clk);
    if (!li_ready)
      fail("li_ready low after the swath ended with its input read");
    input_on = 1'b0;
    expect_progress = 1'b0;
    start_swath(1, 1'b1);
    finish_swath(1);
    expect_register(REG_IRQ_STATUS, IRQ_SWATH_DONE, "after the swath that follows");
    clear_interrupts();
  endtask

  // A commit of more than four bands with |COLUMN_STEP| above 0x00B8_0000 is rejected, since the 128-line buffer
  // cannot hold the rows that such a swath reads at once.
  task automatic expect_long_swath_rejected(input logic [9:0] bands, input logic [31:0] column_step);
    bit accepted;
    bit aborted;
    string what;
    what = $sformatf("a commit of %0d bands at COLUMN_STEP %08h", bands, column_step);
    write_register(REG_BANDS_LOW, bands[7:0]);
    write_register(REG_BANDS_HIGH, {6'd0, bands[9:8]});
    for (int i = 0; i < 4; i++)
      write_register(8'h28 + 8'(i), column_step[8 * i +: 8]);
    commit_attempt(1'b0, accepted, aborted);
    if (accepted) begin
      fail({what, " was accepted"});
      return;
    end
    expect_register(REG_STATUS, 8'h00, {"after ", what});
    expect_register(REG_IRQ_STATUS, IRQ_REJECT, {"after ", what});
    if (!irq)
      fail("irq low with REJECT set and enabled");
    expect_register(REG_BANDS_LOW, bands[7:0], {"after ", what});
    expect_register(REG_BANDS_HIGH, {6'd0, bands[9:8]}, {"after ", what});
    for (int i = 0; i < 4; i++)
      expect_register(8'h28 + 8'(i), column_step[8 * i +: 8], {"after ", what});
    write_register(REG_IRQ_STATUS, IRQ_REJECT);
  endtask

  // Swath 0 of column_limit is the set that the rejected commits start from. Its swaths, at the limit in both
  // directions and 4 bands above it, are then bit-exact.
  task automatic test_column_limit();
    prepare_case("column_limit", 0);
    if (failed)
      return;
    write_register(REG_IRQ_ENABLE, IRQ_SWATH_DONE | IRQ_REJECT);
    write_swath_settings(0);
    expect_long_swath_rejected(10'd8, 32'h00C0_0000);
    expect_long_swath_rejected(10'd8, 32'hFF40_0000);
    expect_long_swath_rejected(10'd5, 32'h00B8_0001);
    expect_long_swath_rejected(10'd300, 32'hFF47_FFFF);
    expect_long_swath_rejected(10'd1023, 32'h0100_0000);
    if (failed)
      return;
    write_register(REG_IRQ_ENABLE, IRQ_SWATH_DONE);
    play_case(1'b0);
  endtask

  // REGISTERS RUN
  // A 0-band set pending behind a one-band swath ends one clk_core cycle after it. Both ends must reach
  // IRQ_STATUS, so the input starts at a different time in each try and the pair falls anywhere in apb_pclk's period.
  // IRQ_STATUS is cleared only while the one-band swath waits for its input, since an end may be reported after a
  // clear that came before it.
  task automatic test_done_with_empty_pending();
    logic [7:0] value;
    int misses;
    load_case("zero_pending");
    if (failed)
      return;
    write_register(REG_IRQ_ENABLE, IRQ_SWATH_DONE);
    misses = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      write_swath_settings(0);
      open_swath_links(0, 1'b0);
      commit_expect_taken();
      write_swath_settings(1);
      commit_expect_taken();
      wait_status(STATUS_BUSY | STATUS_PENDING, STATUS_BUSY | STATUS_PENDING, 10, "a 0-band set to be pending");
      clear_interrupts();
      expect_register(REG_IRQ_STATUS, 8'h00, "before the one-band swath has its input");
      #(attempt * 5.0 + random_below(1000) / 100.0);
      input_on = 1'b1;
      wait_output(swath_output_first[1]);
      if (failed)
        return;
      wait_status(8'hFF, 8'h00, 20, "an idle core after a one-band swath and a 0-band one");
      for (int i = 0; i < 10; i++) begin
        read_register(REG_IRQ_STATUS, value);
        if (value == IRQ_SWATH_DONE)
          break;
      end
      $display("%0.3f ns: try %0d, IRQ_STATUS %02h and irq %b after two swath ends", $realtime, attempt, value, irq);
      if (value != IRQ_SWATH_DONE || !irq)
        misses++;
      if (mismatches != 0)
        fail($sformatf("one-band swath has %0d wrong output words", mismatches));
      if (input_next != swath_input_first[1])
        fail($sformatf("one-band swath ended after %0d of its input words", input_next));
      input_on = 1'b0;
      expect_progress = 1'b0;
    end
    clear_interrupts();
    if (misses != 0)
      fail($sformatf("SWATH_DONE and irq missing after %0d of 8 tries", misses));
  endtask

  task automatic test_registers();
    logic [7:0] value;
    logic [7:0] expected [0:255];
    logic [7:0] pattern;
    bit error;
    bit aborted;
    bit accepted;
    int waits;

    // reset values, with the core held in reset
    drive_core_reset(1'b0);
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    #400.0;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (5)
      @(negedge apb_pclk);
    for (int address = 0; address < 256; address++)
      expected[address] = 8'h00;
    expected[REG_ID] = 8'h4F;
    expected[REG_REVISION] = REVISION_VALUE;
    expected[REG_STATUS] = STATUS_CORE_RESET;
    for (int address = 0; address < 256; address++)
      if (is_mapped(8'(address)))
        expect_register(8'(address), expected[address], "reset value");
    drive_core_reset(1'b1);
    wait_status(8'hFF, 8'h00, 40, "the core to leave reset");
    expected[REG_STATUS] = 8'h00;

    // widths and read-back
    for (int round = 0; round < 3; round++) begin
      for (int address = 0; address < 256; address++) begin
        if (is_settings_register(8'(address)) || address == int'(REG_IRQ_ENABLE)) begin
          pattern = (round == 0) ? 8'hFF : (round == 1) ? 8'h00 : 8'(random_word());
          write_register(8'(address), pattern);
          expected[address] = pattern & ((address == int'(REG_IRQ_ENABLE)) ? 8'h07 : settings_mask(8'(address)));
        end
      end
      for (int address = 0; address < 256; address++)
        if (is_mapped(8'(address)))
          expect_register(8'(address), expected[address], $sformatf("read-back round %0d", round));
    end

    // written from the top address down, so that a byte decoded into a lower shear register shows
    for (int address = 255; address >= 0; address--) begin
      if (is_settings_register(8'(address))) begin
        pattern = 8'(address) ^ 8'h5A;
        write_register(8'(address), pattern);
        expected[address] = pattern & settings_mask(8'(address));
      end
    end
    for (int address = 0; address < 256; address++)
      if (is_mapped(8'(address)))
        expect_register(8'(address), expected[address], "read-back after writes from the top address down");

    // every unmapped address and read-only register
    for (int address = 0; address < 256; address++) begin
      if (!is_mapped(8'(address))) begin
        apb_transfer(1'b0, 8'(address), 8'h00, 1'b0, value, error, waits, aborted);
        if (!error || waits != 0)
          fail($sformatf("read of unmapped %02h gave apb_pslverr %b after %0d wait states", address, error, waits));
        apb_transfer(1'b1, 8'(address), 8'(random_word()), 1'b0, value, error, waits, aborted);
        if (!error || waits != 0)
          fail($sformatf("write to unmapped %02h gave apb_pslverr %b after %0d wait states", address, error, waits));
      end
    end
    for (int address = 0; address <= REG_STATUS; address++) begin
      apb_transfer(1'b1, 8'(address), ~expected[address], 1'b0, value, error, waits, aborted);
      if (!error || waits != 0)
        fail($sformatf("write to read-only %02h gave apb_pslverr %b after %0d wait states", address, error, waits));
    end
    for (int address = 0; address < 256; address++)
      if (is_mapped(8'(address)))
        expect_register(8'(address), expected[address], "after writes to unmapped and read-only addresses");
    expect_register(REG_IRQ_STATUS, 8'h00, "after writes that must change nothing");

    // BIST_END is set only by a BIST release
    write_register(REG_IRQ_ENABLE, IRQ_BIST_END);
    write_register(REG_IRQ_STATUS, IRQ_BIST_END);
    expect_register(REG_IRQ_STATUS, 8'h00, "a write of 1 to BIST_END must not set it");
    if (irq)
      fail("irq high with IRQ_STATUS clear and BIST_END enabled");

    // COMMIT bit 0 clear commits nothing
    write_register(REG_IRQ_ENABLE, 8'h00);
    write_register(REG_BANDS_LOW, 8'h00);
    write_register(REG_BANDS_HIGH, 8'h00);
    apb_transfer(1'b1, REG_COMMIT, 8'hFE, 1'b0, value, error, waits, aborted);
    if (error || waits > COMMIT_WAIT_LIMIT)
      fail($sformatf("write of FE to COMMIT gave apb_pslverr %b after %0d wait states", error, waits));
    repeat (20)
      @(negedge apb_pclk);
    expect_register(REG_IRQ_STATUS, 8'h00, "a write of FE to COMMIT must not commit");

    // a swath of no bands finishes at once
    commit_expect_taken();
    $display("commit took %0d wait states", last_commit_waits);
    for (int i = 0; i < 20; i++) begin
      read_register(REG_IRQ_STATUS, value);
      if (value == IRQ_SWATH_DONE)
        break;
    end
    if (value != IRQ_SWATH_DONE)
      fail($sformatf("IRQ_STATUS reads %02h after a commit of 0 bands", value));
    expect_register(REG_STATUS, 8'h00, "after a swath of 0 bands");
    if (irq)
      fail("irq high with IRQ_ENABLE clear");
    write_register(REG_IRQ_ENABLE, IRQ_SWATH_DONE);
    @(negedge apb_pclk);
    if (!irq)
      fail("irq low with SWATH_DONE set and enabled");
    write_register(REG_IRQ_STATUS, 8'h00);
    write_register(REG_IRQ_STATUS, IRQ_REJECT);
    expect_register(REG_IRQ_STATUS, IRQ_SWATH_DONE, "writing 0 or another bit must not clear SWATH_DONE");
    write_register(REG_IRQ_STATUS, IRQ_SWATH_DONE);
    @(negedge apb_pclk);
    if (irq)
      fail("irq high after SWATH_DONE was cleared");
    expect_register(REG_IRQ_STATUS, 8'h00, "after clearing SWATH_DONE");

    // commit with a set active, pending, then rejected
    write_register(REG_BANDS_LOW, 8'h01);
    commit_expect_taken();
    wait_status(STATUS_BUSY | STATUS_PENDING, STATUS_BUSY, 10, "BUSY after a commit of 1 band");
    commit_expect_taken();
    wait_status(STATUS_BUSY | STATUS_PENDING, STATUS_BUSY | STATUS_PENDING, 10, "PENDING after a second commit");
    write_register(REG_IRQ_ENABLE, IRQ_REJECT);
    commit_attempt(1'b0, accepted, aborted);
    if (accepted)
      fail("commit accepted with a set pending");
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_PENDING, "a rejected commit must change nothing");
    expect_register(REG_IRQ_STATUS, IRQ_REJECT, "REJECT after a commit with a set pending");
    if (!irq)
      fail("irq low with REJECT set and enabled");
    write_register(REG_IRQ_STATUS, IRQ_REJECT);
    @(negedge apb_pclk);
    if (irq)
      fail("irq high after REJECT was cleared");

    // rst_n drops both sets, and a commit while the core is in reset is rejected
    drive_core_reset(1'b0);
    repeat (STATUS_DELAY) @(posedge apb_pclk);
    read_register(REG_STATUS, value);
    if ((value & STATUS_CORE_RESET) == 0)
      fail($sformatf("STATUS reads %02h %0.1f ns after rst_n fell", value, $realtime - core_reset_change));
    commit_attempt(1'b0, accepted, aborted);
    if (accepted)
      fail("commit accepted while the core is in reset");
    expect_register(REG_STATUS, STATUS_CORE_RESET, "while the core is in reset");
    expect_register(REG_IRQ_STATUS, IRQ_REJECT, "REJECT after a commit while the core is in reset");
    release_core_reset_between_edges();
    wait_status(8'hFF, 8'h00, 40, "the core to leave reset with no set");
    expect_register(REG_BANDS_LOW, 8'h01, "settings must keep their values through rst_n");
    write_register(REG_IRQ_STATUS, IRQ_REJECT);
    expect_register(REG_IRQ_STATUS, 8'h00, "after clearing REJECT");

    // rst_n falls just before the setup phase of a commit, so the APB side sees the reset only while it waits
    @(negedge apb_pclk);
    drive_core_reset(1'b0);
    commit_attempt(1'b1, accepted, aborted);
    if (accepted)
      fail("commit accepted although rst_n fell before its setup phase");
    expect_register(REG_IRQ_STATUS, IRQ_REJECT, "REJECT after a commit that started in rst_n");
    if ($realtime - core_reset_change < RESET_MINIMUM)
      #(RESET_MINIMUM - ($realtime - core_reset_change));
    drive_core_reset(1'b1);
    wait_status(8'hFF, 8'h00, 40, "the core to leave reset after a commit that started in rst_n");
    write_register(REG_IRQ_STATUS, IRQ_REJECT);

    test_done_with_empty_pending();
  endtask

  // RESETS RUN
  // Every episode lands one or more resets, checks what the interface document says they do, and then proves
  // the chip whole with a bit-exact swath.
  task automatic resets_first_cycle_checks(input bit core, input bit apb, input bit tap);
    logic [7:0] value;
    bit error;
    int waits;
    bit aborted;
    fork
      if (apb) begin
        apb_transfer(1'b0, REG_ID, 8'h00, 1'b1, value, error, waits, aborted);
        if (error || aborted || value !== 8'h4F)
          fail($sformatf("first read after apb_presetn rose gave ID %02h, apb_pslverr %b", value, error));
      end else if (core) begin
        apb_transfer(1'b0, REG_STATUS, 8'h00, 1'b1, value, error, waits, aborted);
        if (error || aborted || waits != 0 || (value & (STATUS_BUSY | STATUS_PENDING)) != 0)
          fail($sformatf("first STATUS read after rst_n rose gave %02h, apb_pslverr %b", value, error));
      end
      if (tap) begin
        tap_idle(3);
        tap_instruction = IR_IDCODE;
        check_idcode("first access after jtag_trst_n rose");
      end
    join
  endtask

  // After rst_n, the core holds no set, so the bench commits again unless the interrupted commit came through.
  task automatic recover_after_core_reset(input int swath, input bit commit_accepted);
    logic [7:0] status;
    wait_status(STATUS_CORE_RESET, 8'h00, 40, "CORE_RESET to fall");
    read_register(REG_STATUS, status);
    if ((status & STATUS_BUSY) != 0) begin
      if (!commit_accepted)
        fail("a set is active after rst_n with no commit accepted across the reset");
    end else begin
      if (status != 8'h00)
        fail($sformatf("STATUS reads %02h after rst_n", status));
      commit_expect_taken();
    end
    finish_swath(swath);
  endtask

  task automatic episode_core_reset_mid_swath(input int swath);
    logic [7:0] status;
    $display("%0.3f ns: rst_n alone in swath %0d", $realtime, swath);
    start_swath(swath, 1'b1);
    wait_output(swath_output_first[swath] + 500 + random_below(3000));
    fork
      pulse_core_reset(RESET_MINIMUM);
      begin
        repeat (STATUS_DELAY) @(posedge apb_pclk);
        read_register(REG_STATUS, status);
        if ((status & STATUS_CORE_RESET) == 0)
          fail($sformatf("STATUS reads %02h %0.1f ns after rst_n fell", status, $realtime - core_reset_change));
      end
    join
    resets_first_cycle_checks(1'b1, 1'b0, 1'b0);
    check_swath_settings(swath, "settings must keep their values through rst_n");
    recover_after_core_reset(swath, 1'b0);
    clear_interrupts();
  endtask

  // rst_n falls while page tiles stream through the transposer, so its output buffer is part way through a
  // tile, and the swath that follows must start from an empty buffer.
  task automatic episode_core_reset_mid_input(input int swath);
    int target;
    $display("%0.3f ns: rst_n alone while swath %0d streams in", $realtime, swath);
    start_swath(swath, 1'b1);
    target = swath_input_first[swath] + 600 + random_below(2400);
    while (input_next < target) begin
      @(negedge li_clk);
      if (failed)
        return;
    end
    repeat (random_below(64))
      @(posedge clk_core);
    pulse_core_reset(RESET_MINIMUM);
    resets_first_cycle_checks(1'b1, 1'b0, 1'b0);
    recover_after_core_reset(swath, 1'b0);
    clear_interrupts();
  endtask

  task automatic episode_apb_reset_with_pending(input int first);
    bit accepted;
    bit aborted;
    logic [7:0] status;
    $display("%0.3f ns: apb_presetn alone with a set pending", $realtime);
    start_swath(first, 1'b1);
    write_swath_settings(first + 1);
    input_limit = swath_input_first[first + 2];
    output_limit = swath_output_first[first + 2];
    commit_expect_taken();
    wait_status(STATUS_PENDING, STATUS_PENDING, 10, "the second set to be pending");
    write_register(REG_IRQ_ENABLE, IRQ_REJECT | IRQ_SWATH_DONE);
    commit_attempt(1'b0, accepted, aborted);
    if (accepted)
      fail("commit accepted with a set pending");
    if (!irq)
      fail("irq low with REJECT set and enabled");
    wait_output(swath_output_first[first] + 200 + random_below(2500));
    apb_reset_start = $realtime;
    apb_presetn = 1'b0;
    #1.0;
    if (irq)
      fail("irq high during apb_presetn");
    apb_probe_in_reset();
    wait_apb_reset_length();
    apb_presetn = 1'b1;
    resets_first_cycle_checks(1'b0, 1'b1, 1'b0);
    read_register(REG_STATUS, status);
    if (status != (STATUS_BUSY | STATUS_PENDING))
      fail($sformatf("STATUS reads %02h after apb_presetn, the active and pending sets must go on", status));
    for (int address = 0; address < 64; address++)
      if (is_settings_register(8'(address)))
        expect_register(8'(address), 8'h00, "settings after apb_presetn");
    expect_register(REG_IRQ_ENABLE, 8'h00, "after apb_presetn");
    expect_register(REG_IRQ_STATUS, 8'h00, "after apb_presetn");
    if (irq)
      fail("irq high after apb_presetn");
    wait_output(swath_output_first[first + 1]);
    active_swath = first + 1;
    finish_swath(first + 1);
    expect_register(REG_IRQ_STATUS, IRQ_SWATH_DONE, "after both swaths");
    clear_interrupts();
  endtask

  task automatic wait_apb_reset_length();
    #(RESET_MINIMUM - ($realtime - apb_reset_start));
  endtask

  task automatic episode_tap_reset_mid_swath(input int swath);
    bit unused;
    $display("%0.3f ns: jtag_trst_n alone in swath %0d", $realtime, swath);
    start_swath(swath, 1'b1);
    fork
      finish_swath(swath);
      begin
        tap_reset_by_tms();
        tap_instruction_load(IR_BYPASS);
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        repeat (5 + random_below(40))
          tck_cycle(1'b0, 1'(random_word()), unused);
        @(negedge jtag_tck);
        #(random_below(40000) / 1000.0);
        jtag_trst_n = 1'b0;
        #(RESET_MINIMUM);
        jtag_trst_n = 1'b1;
        resets_first_cycle_checks(1'b0, 1'b0, 1'b1);
      end
    join
  endtask

  task automatic episode_all_resets(input int swath);
    bit unused;
    $display("%0.3f ns: all resets together in swath %0d", $realtime, swath);
    start_swath(swath, 1'b1);
    fork
      wait_output(swath_output_first[swath] + random_below(3000));
      repeat (random_below(30))
        tck_cycle(1'(random_word()), 1'(random_word()), unused);
    join
    apb_reset_start = $realtime;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    pulse_core_reset(RESET_MINIMUM);
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    resets_first_cycle_checks(1'b0, 1'b1, 1'b1);
    expect_register(REG_BANDS_LOW, 8'h00, "BANDS after all resets");
    expect_register(REG_CONTROL, 8'h00, "CONTROL after all resets");
    wait_status(8'hFF, 8'h00, 40, "an idle core after all resets");
    start_swath(swath, 1'b1);
    finish_swath(swath);
  endtask

  // rst_n ends a BIST hold, which is reported once. A hold that ends while apb_presetn is low is not reported, and one
  // that STATUS shows again after apb_presetn is.
  task automatic episode_bist_end_by_resets();
    $display("%0.3f ns: rst_n ends a BIST hold", $realtime);
    clear_interrupts();
    write_register(REG_IRQ_ENABLE, IRQ_BIST_END);
    mbist_control(12'h000, 1'b1);
    wait_status(STATUS_BIST, STATUS_BIST, 100, "BIST to hold the core");
    expect_register(REG_IRQ_STATUS, 8'h00, "while BIST holds the core");
    #(random_below(5000) * 1.0);
    pulse_core_reset(RESET_MINIMUM);
    wait_status(8'hFF, 8'h00, 40, "an idle core after rst_n ended BIST");
    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "after rst_n ended a BIST hold");
    if (!irq)
      fail("irq low with BIST_END set and enabled");
    mbist_control(12'h000, 1'b0);
    repeat (STATUS_DELAY + 1)
      @(negedge apb_pclk);
    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "BIST_END is set once for each hold");

    // The hold ends while apb_presetn is low, and the reset also clears the BIST_END left from rst_n.
    $display("%0.3f ns: BIST hold ends during apb_presetn", $realtime);
    write_register(REG_IRQ_ENABLE, IRQ_SWATH_DONE | IRQ_REJECT | IRQ_BIST_END);
    mbist_control(12'h000, 1'b1);
    wait_status(STATUS_BIST, STATUS_BIST, 100, "BIST to hold the core again");
    apb_reset_start = $realtime;
    apb_presetn = 1'b0;
    #1.0;
    if (irq)
      fail("irq high during apb_presetn");
    mbist_control(12'h000, 1'b0);
    #(RESET_MINIMUM * 2.0);
    apb_presetn = 1'b1;
    resets_first_cycle_checks(1'b0, 1'b1, 1'b0);
    wait_status(8'hFF, 8'h00, 40, "an idle core after BIST ended during apb_presetn");
    repeat (STATUS_DELAY + 1)
      @(negedge apb_pclk);
    expect_register(REG_IRQ_ENABLE, 8'h00, "after apb_presetn");
    expect_register(REG_IRQ_STATUS, 8'h00, "a BIST hold that ends during apb_presetn must not be reported");
    if (irq)
      fail("irq high after apb_presetn");

    // apb_presetn in the middle of a hold that goes on after it
    $display("%0.3f ns: apb_presetn within a BIST hold", $realtime);
    mbist_control(12'h000, 1'b1);
    wait_status(STATUS_BIST, STATUS_BIST, 100, "BIST to hold the core a third time");
    apb_reset_start = $realtime;
    apb_presetn = 1'b0;
    wait_apb_reset_length();
    apb_presetn = 1'b1;
    resets_first_cycle_checks(1'b0, 1'b1, 1'b0);
    wait_status(STATUS_BIST, STATUS_BIST, 10, "STATUS to show the hold after apb_presetn");
    write_register(REG_IRQ_ENABLE, IRQ_BIST_END);
    mbist_control(12'h000, 1'b0);
    wait_status(8'hFF, 8'h00, 40, "an idle core after BIST");
    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "a hold that STATUS shows after apb_presetn is reported");
    if (!irq)
      fail("irq low with BIST_END set and enabled");
    clear_interrupts();
  endtask

  // rst_n lands at each clk_core cycle of a commit handshake, half of the offsets in each seed.
  task automatic sweep_core_reset_over_commit(input int swath, input int offsets);
    bit accepted;
    bit aborted;
    real offset;
    write_swath_settings(swath);
    for (int step = 0; step < offsets; step++) begin
      offset = (2 * step + (seed % 2)) * core_period + random_below(1000) * core_period / 1000.0;
      $display("%0.3f ns: rst_n %0.3f ns into a commit", $realtime, offset);
      open_swath_links(swath, 1'b1);
      accepted = 1'b0;
      fork
        commit_attempt(1'b0, accepted, aborted);
        begin
          @(apb_setup_event);
          #(offset);
          pulse_core_reset(RESET_MINIMUM);
        end
      join
      recover_after_core_reset(swath, accepted);
      clear_interrupts();
    end
  endtask

  // apb_presetn lands at each apb_pclk cycle of a commit handshake. The set is either taken as written or not at all.
  task automatic sweep_apb_reset_over_commit(input int swath, input int offsets);
    bit accepted;
    bit aborted;
    real offset;
    logic [7:0] status;
    for (int step = 0; step < offsets; step++) begin
      offset = step * 2.0 * APB_HALF + ((seed % 2 == 1) ? 23.0 : 3.0) + random_below(1000) * 0.01;
      $display("%0.3f ns: apb_presetn %0.3f ns into a commit", $realtime, offset);
      write_swath_settings(swath);
      open_swath_links(swath, 1'b1);
      fork
        commit_attempt(1'b0, accepted, aborted);
        begin
          @(apb_setup_event);
          #(offset);
          apb_reset_start = $realtime;
          apb_presetn = 1'b0;
          wait_apb_reset_length();
          apb_presetn = 1'b1;
        end
      join
      if (!apb_presetn)
        @(posedge apb_presetn);
      repeat (20)
        @(negedge apb_pclk);
      read_register(REG_STATUS, status);
      expect_register(REG_IRQ_STATUS, 8'h00, "after apb_presetn during a commit");
      if ((status & STATUS_BUSY) == 0) begin
        if (accepted && !aborted)
          fail("commit accepted before apb_presetn but the core holds no set");
        write_swath_settings(swath);
        commit_expect_taken();
      end
      finish_swath(swath);
      clear_interrupts();
    end
  endtask

  // rst_n lands in each clk_core cycle after the swath's first word enters the receive FIFO.
  task automatic sweep_core_reset_over_receive(input int swath, input int offsets);
    real offset;
    write_swath_settings(swath);
    for (int step = 0; step < offsets; step++) begin
      offset = (2 * step + (seed % 2)) * core_period / 2.0 + random_below(100) * 0.01;
      $display("%0.3f ns: rst_n %0.3f ns after the first input word", $realtime, offset);
      open_swath_links(swath, 1'b0);
      commit_expect_taken();
      watch_index = swath_input_first[swath];
      watch_first_word = 1'b1;
      input_on = 1'b1;
      @(watch_event);
      #(watch_edge - $realtime + offset);
      pulse_core_reset(RESET_MINIMUM);
      recover_after_core_reset(swath, 1'b0);
      clear_interrupts();
    end
  endtask

  // rst_n lands in each cycle after lo_ready rises on a full transmit FIFO.
  task automatic sweep_core_reset_over_transmit(input int swath, input int offsets);
    real offset;
    write_swath_settings(swath);
    for (int step = 0; step < offsets; step++) begin
      offset = (2 * step + (seed % 2)) * core_period / 2.0 + random_below(100) * 0.01;
      $display("%0.3f ns: rst_n %0.3f ns after lo_ready rises on a full transmit FIFO", $realtime, offset);
      ready_mode = 2;
      start_swath(swath, 1'b0);
      wait (lo_valid);
      #1000.0;
      ready_mode = 0;
      @(lo_ready_rise);
      #(LINK_HALF + offset);
      pulse_core_reset(RESET_MINIMUM);
      recover_after_core_reset(swath, 1'b0);
      clear_interrupts();
    end
  endtask

  task automatic test_resets();
    load_case("small");
    if (failed)
      return;
    if (swath_count < 2) begin
      fail("case small needs two swaths");
      return;
    end

    // all resets together at their minimum length from the start state
    open_swath_links(0, 1'b1);
    output_check_on = 1'b0;
    drive_core_reset(1'b0);
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    #(RESET_MINIMUM);
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    drive_core_reset(1'b1);
    resets_first_cycle_checks(1'b1, 1'b1, 1'b1);
    output_check_on = 1'b1;
    wait_status(8'hFF, 8'h00, 40, "an idle core after the first reset");
    start_swath(0, 1'b1);
    finish_swath(0);
    clear_interrupts();

    // each reset alone in mid-traffic
    episode_core_reset_mid_swath(random_below(2));
    episode_core_reset_mid_input(0);
    episode_core_reset_mid_input(1);
    episode_apb_reset_with_pending(0);
    episode_tap_reset_mid_swath(1);
    episode_all_resets(random_below(2));
    episode_bist_end_by_resets();

    // resets across transfers between clocks
    start_swath(0, 1'b1);
    finish_swath(0);
    clear_interrupts();
    $display("commit handshake took %0d wait states", last_commit_waits);
    sweep_core_reset_over_commit(1, int'($ceil((last_commit_waits + 3) * APB_HALF / core_period)));
    sweep_apb_reset_over_commit(0, last_commit_waits + 3);
    sweep_core_reset_over_receive(1, 6);
    sweep_core_reset_over_transmit(0, 6);
  endtask

  // TAP RUN
  task automatic test_tap();
    logic [127:0] data_in;
    logic [127:0] data_out;
    logic [29:0]  outputs;
    logic [69:0]  expected_cells;
    int           length;
    logic [3:0]   code;

    // IDCODE after Test-Logic-Reset
    link_checks_on = 1'b0;
    start_clocks_and_reset(400.0);
    tap_idle(1);
    tap_instruction = IR_IDCODE;
    check_idcode("after jtag_trst_n");
    tap_instruction_load(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode("after Test-Logic-Reset by TMS");
    tap_instruction_load(IR_IDCODE);
    data_in = {64'(random_word()), 32'(random_word()), 32'(random_word())};
    tap_shift_dr(64, data_in, data_out);
    if (data_out[31:0] !== IDCODE_VALUE || data_out[63:32] !== data_in[31:0])
      fail($sformatf("IDCODE instruction shifted out %016h for %08h", data_out[63:0], data_in[31:0]));

    // BYPASS on its own code and every unused one
    for (int value = 0; value < 16; value++) begin
      code = 4'(value);
      if (code inside {IR_EXTEST, IR_SAMPLE, IR_IDCODE, IR_MBIST_CONTROL, IR_MBIST_STATUS})
        continue;
      tap_instruction_load(code);
      data_in = {32'(random_word()), 32'(random_word()), 32'(random_word()), 32'(random_word())};
      tap_shift_dr(24, data_in, data_out);
      if (data_out[0] !== 1'b0 || data_out[23:1] !== data_in[22:0])
        fail($sformatf("instruction %b shifted %06h out for %06h, expected a one-bit bypass", code, data_out[23:0],
                       data_in[23:0]));
    end

    // boundary-scan length, from a pattern shifted through SAMPLE/PRELOAD
    links_driven = 1'b0;
    core_clock_on = 1'b0;
    link_clock_on = 1'b0;
    apb_clock_on = 1'b0;
    #100.0;
    set_input_pins('0);
    tap_instruction_load(IR_SAMPLE);
    data_in = {32'(random_word()), 32'(random_word()), 32'(random_word()), 32'(random_word())};
    tap_shift_dr(128, data_in, data_out);
    length = -1;
    for (int candidate = 1; candidate < 100; candidate++)
      if ((((data_out >> candidate) ^ data_in) & ((128'(1) << (128 - candidate)) - 128'(1))) == '0)
        if (length < 0)
          length = candidate;
    if (length != BOUNDARY_LENGTH) begin
      fail($sformatf("boundary-scan register is %0d cells long, the pins give %0d", length, BOUNDARY_LENGTH));
      return;
    end

    // EXTEST drives each output pin from its own cell
    tap_shift_dr(BOUNDARY_LENGTH, {128{1'b1}}, data_out);
    tap_instruction_load(IR_EXTEST);
    tap_idle(2);
    if (output_pins() !== {OUTPUT_CELLS{1'b1}})
      fail($sformatf("EXTEST with every cell at 1 drives the outputs to %b", output_pins()));
    tap_shift_dr(BOUNDARY_LENGTH, '0, data_out);
    tap_idle(2);
    if (output_pins() !== '0)
      fail($sformatf("EXTEST with every cell at 0 drives the outputs to %b", output_pins()));
    for (int position = 0; position < BOUNDARY_LENGTH; position++) begin
      tap_shift_dr(BOUNDARY_LENGTH, 128'(1) << position, data_out);
      tap_idle(1);
      outputs = output_pins();
      for (int pin = 0; pin < OUTPUT_CELLS; pin++)
        if (outputs[pin] != (output_cell(pin) == position))
          fail($sformatf("EXTEST with cell %0d alone at 1 drives %s to %b", position, output_name(pin),
                         outputs[pin]));
    end

    // SAMPLE captures every pin in its own cell
    tap_instruction_load(IR_SAMPLE);
    for (int pin = -1; pin < INPUT_CELLS + 4; pin++) begin
      if (pin < 0)
        set_input_pins('0);
      else if (pin < INPUT_CELLS)
        set_input_pins(40'(1) << pin);
      else
        set_input_pins({8'(random_word()), 32'(random_word())});
      tap_shift_dr(BOUNDARY_LENGTH, '0, data_out);
      for (int i = 0; i < INPUT_CELLS; i++)
        expected_cells[input_cell(i)] = snapshot_inputs[i];
      for (int i = 0; i < OUTPUT_CELLS; i++)
        expected_cells[output_cell(i)] = snapshot_outputs[i];
      if (data_out[69:0] !== expected_cells)
        fail($sformatf("SAMPLE captured %b where the pins give %b", data_out[69:0], expected_cells));
    end
    set_input_pins('0);

    // leaving EXTEST hands the pins back to the core
    tap_shift_dr(BOUNDARY_LENGTH, {128{1'b1}}, data_out);
    tap_instruction_load(IR_EXTEST);
    tap_reset_by_tms();
    tap_idle(2);
    if (li_ready || lo_valid)
      fail("outputs still follow the boundary register after Test-Logic-Reset");
    core_clock_on = 1'b1;
    link_clock_on = 1'b1;
    apb_clock_on = 1'b1;
    links_driven = 1'b1;
    start_clocks_and_reset(400.0);
    expect_register(REG_ID, 8'h4F, "after the boundary-scan tests");
  endtask

  // MBIST RUN
  task automatic wait_mbist(input logic [13:0] mask, input logic [13:0] value, input int limit,
                            output logic [13:0] status, input string what);
    for (int i = 0; i < limit; i++) begin
      mbist_status(status);
      if ((status & mask) == value)
        return;
      #2000.0;
    end
    fail($sformatf("MBIST_STATUS stayed %b waiting for %s", status, what));
  endtask

  // Each injection starts after a core reset, which also shows that BIST runs again once rst_n has cleared it.
  task automatic mbist_injection(input logic [11:0] inject);
    logic [13:0] status;
    pulse_core_reset(RESET_MINIMUM);
    wait_status(8'hFF, 8'h00, 40, "an idle core before memory BIST");
    mbist_control(inject, 1'b1);
    wait_mbist({inject, 2'b00}, {inject, 2'b00}, 2000, status, "the injected fail flags");
    if (status[13:2] !== inject)
      fail($sformatf("fail flags %b with injection %b", status[13:2], inject));
    mbist_control(12'h000, 1'b0);
    wait_status(STATUS_BIST, 8'h00, 100, "BIST to release the core");
    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "after a run with injected fails");
    write_register(REG_IRQ_STATUS, IRQ_BIST_END);
  endtask

  // SHORT BIST HOLDS
  // jtag_trst_n falls at most five clk_core periods after the update that starts a run, so the run ends in Request,
  // Hold or Settle and holds the core for at most eight periods (70 ns), under two apb_pclk periods. BIST_END may then
  // be set or not. A STATUS read that shows the hold makes it certain.
  task automatic mbist_short_hold(input real delay);
    logic [7:0] value;
    bit unused;
    bit shown;
    bit ended;
    if (tap_instruction != IR_MBIST_CONTROL)
      tap_instruction_load(IR_MBIST_CONTROL);
    shown = 1'b0;
    ended = 1'b0;
    fork
      begin
        // run = 1 up to the update edge
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        for (int i = 0; i < 13; i++)
          tck_cycle(i == 12, i == 0, unused);
        tck_cycle(1'b1, 1'b0, unused);
        @(negedge jtag_tck);
        jtag_tms = 1'b0;
        #(delay);
        jtag_trst_n = 1'b0;
        #(RESET_MINIMUM);
        jtag_trst_n = 1'b1;
        tap_instruction = IR_IDCODE;
        tap_idle(1);
        ended = 1'b1;
      end
      while (!ended) begin
        read_register(REG_STATUS, value);
        if ((value & STATUS_BIST) != 0)
          shown = 1'b1;
      end
    join

    repeat (STATUS_DELAY + 1)
      @(negedge apb_pclk);
    read_register(REG_IRQ_STATUS, value);
    $display("%0.3f ns: run ended by jtag_trst_n %0.3f ns after its update, hold seen in STATUS %b, BIST_END %b",
             $realtime, delay, shown, value[2]);
    if ((value & ~IRQ_BIST_END) != 8'h00)
      fail($sformatf("IRQ_STATUS reads %02h after a short BIST hold", value));
    if (shown && value != IRQ_BIST_END)
      fail("STATUS showed a BIST hold, but BIST_END is clear after it");
    if (irq !== (value == IRQ_BIST_END))
      fail($sformatf("irq is %b with IRQ_STATUS %02h and BIST_END enabled", irq, value));
    if (value != 8'h00) begin
      write_register(REG_IRQ_STATUS, IRQ_BIST_END);
      expect_register(REG_IRQ_STATUS, 8'h00, "BIST_END is set once for each hold");
    end
    expect_register(REG_STATUS, 8'h00, "an idle core after a short BIST hold");
  endtask

  // The functional clocks stop before test_mode changes, and test_clk stays low, so no domain sees an edge.
  // MBIST_STATUS comes through synchronizers on jtag_tck and still reads the core's flops. The rst_n pulse in
  // test mode is the only reset, and the caller's next swath runs on the state that it left.
  task automatic test_mode_keeps_state(input logic [11:0] flags);
    logic [13:0] earlier;
    logic [13:0] status;
    mbist_status(earlier);
    if (earlier[13:2] !== flags || earlier[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS reads %b after the run, expected fail flags %b", earlier, flags));
    core_clock_on = 1'b0;
    link_clock_on = 1'b0;
    apb_clock_on = 1'b0;
    #100.0;
    test_mode = 1'b1;
    #100.0;
    mbist_status(status);
    if (status !== earlier)
      fail($sformatf("MBIST_STATUS reads %b in test mode with rst_n high, %b before", status, earlier));
    drive_core_reset(1'b0);
    #100.0;
    mbist_status(status);
    if (status !== 14'h0000)
      fail($sformatf("MBIST_STATUS reads %b with rst_n low in test mode", status));
    drive_core_reset(1'b1);
    #100.0;
    test_mode = 1'b0;
    #100.0;
    core_clock_on = 1'b1;
    link_clock_on = 1'b1;
    apb_clock_on = 1'b1;
    wait_status(8'hFF, 8'h00, 40, "an idle core after test mode");
  endtask

  task automatic test_mbist();
    logic [13:0] status;
    logic [7:0]  register;
    logic [11:0] inject;
    bit accepted;
    bit aborted;
    load_case("small");
    if (failed)
      return;
    start_clocks_and_reset(400.0);
    tap_idle(1);
    tap_instruction = IR_IDCODE;

    // requested mid-swath, BIST waits for the swath to end
    start_swath(0, 1'b1);
    wait_output(swath_output_first[0] + 1000);
    mbist_control(12'h000, 1'b1);
    while (output_next < swath_output_first[1]) begin
      read_register(REG_STATUS, register);
      if ((register & STATUS_BIST) != 0 && (register & STATUS_BUSY) != 0)
        fail($sformatf("STATUS reads %02h, BIST holds the core during a swath", register));
      if (failed)
        return;
    end
    finish_swath(0);
    wait_status(STATUS_BIST, STATUS_BIST, 100, "BIST to hold the core after the swath");
    commit_attempt(1'b0, accepted, aborted);
    if (accepted)
      fail("commit accepted while memory BIST holds the core");
    expect_register(REG_IRQ_STATUS, IRQ_SWATH_DONE | IRQ_REJECT, "after a commit during BIST");
    clear_interrupts();

    // every memory passes
    wait_mbist(14'h0001, 14'h0001, 2000, status, "done");
    if (status[13:2] != 12'h000)
      fail($sformatf("memory BIST fail flags %b with no injection", status[13:2]));
    read_register(REG_STATUS, register);
    if ((register & STATUS_BIST) == 0)
      fail($sformatf("STATUS reads %02h after BIST is done and before run is cleared", register));
    mbist_control(12'h000, 1'b0);
    wait_status(8'hFF, 8'h00, 100, "an idle core after BIST");

    // BIST_END masked, enabled and cleared
    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "after BIST released the core");
    if (irq)
      fail("irq high with BIST_END set and IRQ_ENABLE clear");
    write_register(REG_IRQ_ENABLE, IRQ_SWATH_DONE | IRQ_REJECT);
    @(negedge apb_pclk);
    if (irq)
      fail("irq high with BIST_END set and only SWATH_DONE and REJECT enabled");
    write_register(REG_IRQ_ENABLE, IRQ_BIST_END);
    @(negedge apb_pclk);
    if (!irq)
      fail("irq low with BIST_END set and enabled");
    write_register(REG_IRQ_STATUS, 8'h00);
    write_register(REG_IRQ_STATUS, IRQ_SWATH_DONE | IRQ_REJECT);
    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "writing 0 or the other bits must not clear BIST_END");
    write_register(REG_IRQ_STATUS, IRQ_BIST_END);
    @(negedge apb_pclk);
    if (irq)
      fail("irq high after BIST_END was cleared");
    expect_register(REG_IRQ_STATUS, 8'h00, "after clearing BIST_END");

    start_swath(1, 1'b1);
    finish_swath(1);
    expect_register(REG_IRQ_STATUS, IRQ_SWATH_DONE, "BIST_END is set once for each run");
    if (irq)
      fail("irq high with SWATH_DONE set and only BIST_END enabled");
    clear_interrupts();

    // injected fails, each memory flagged alone
    inject = 12'(random_word());
    if (inject == 12'h000 || inject == 12'hFFF)
      inject = 12'h5A5;
    mbist_injection(inject);
    mbist_injection(~inject);

    // test mode with rst_n high keeps the core's state, and rst_n reaches the flops with every clock stopped
    // The swath before has three empty positions, so the transposer's output buffer pointers stand away from
    // their reset value when rst_n acts.
    load_case("sparse");
    if (failed)
      return;
    start_swath(0, 1'b1);
    finish_swath(0);
    clear_interrupts();
    test_mode_keeps_state(~inject);
    start_swath(0, 1'b1);
    finish_swath(0);
    clear_interrupts();

    // jtag_trst_n ends BIST
    mbist_control(12'h000, 1'b1);
    wait_mbist(14'h0002, 14'h0002, 100, status, "running");
    wait_status(STATUS_BIST, STATUS_BIST, 100, "BIST to hold the core");
    #(1000.0 + random_below(20000));
    jtag_trst_n = 1'b0;
    #(RESET_MINIMUM);
    jtag_trst_n = 1'b1;
    resets_first_cycle_checks(1'b0, 1'b0, 1'b1);
    wait_status(8'hFF, 8'h00, 100, "an idle core after jtag_trst_n ended BIST");
    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "after jtag_trst_n ended a BIST run");
    if (!irq)
      fail("irq low with BIST_END set and enabled");
    write_register(REG_IRQ_STATUS, IRQ_BIST_END);

    // runs ended by jtag_trst_n in their first cycles
    for (int step = 0; step < 5; step++)
      mbist_short_hold((1.0 + 0.8 * (step + random_below(1000) / 1000.0)) * core_period);

    start_swath(0, 1'b1);
    finish_swath(0);
    expect_register(REG_IRQ_STATUS, IRQ_SWATH_DONE, "after the last swath");
  endtask

  // SCAN HOLD RUN
  // A scan shift in the middle of the march's first r0 w1 element. Every memory is held in test mode while the RTL
  // march goes on, so every memory misses the same w1 writes and the r1 reads after test mode flag all twelve. On the
  // final netlist the shift replaces the core's state, and the zero fill leaves the core in reset with no flag set.
  // Either way the twelve flags must agree.
  localparam real MARCH_ELEMENT1_DELAY = 6500.0;   // from the run request to the middle of element 1, pass 0
  localparam int SCAN_SHIFT_CYCLES = 1760;         // 440 edges per group, over the longest chain (411)

  task automatic scan_shift_during_march();
    core_clock_on = 1'b0;
    link_clock_on = 1'b0;
    apb_clock_on = 1'b0;
    tck_on = 1'b0;
    links_driven = 1'b0;
    li_valid = 1'b0;
    li_data = 16'h0000;
    lo_ready = 1'b0;
    #100.0;
    test_mode = 1'b1;
    test_se = 1'b1;
    #100.0;
    test_clock_on = 1'b1;
    repeat (SCAN_SHIFT_CYCLES)
      @(posedge test_clk);
    test_clock_on = 1'b0;
    #100.0;
    test_se = 1'b0;
    test_mode = 1'b0;
    #100.0;
    core_clock_on = 1'b1;
    link_clock_on = 1'b1;
    apb_clock_on = 1'b1;
    tck_on = 1'b1;
    links_driven = 1'b1;
  endtask

  task automatic test_scan_hold();
    logic [13:0] status;
    start_clocks_and_reset(400.0);
    tap_idle(1);
    tap_instruction = IR_IDCODE;

    mbist_control(12'h000, 1'b1);
    #(MARCH_ELEMENT1_DELAY);
    scan_shift_during_march();

    // flags after the interrupted march
    for (int i = 0; i < 100; i++) begin
      mbist_status(status);
      if (status[0])
        break;
      #2000.0;
    end
    $display("scan_hold: done %b, fail flags %b", status[0], status[13:2]);
    if (status[13:2] !== 12'h000 && status[13:2] !== 12'hFFF)
      fail($sformatf("fail flags %b after a scan shift in the march, but test mode holds every memory alike",
                     status[13:2]));
    else if (status[0] && status[13:2] !== 12'hFFF)
      fail("the march was done with no fail flag, but test mode held every memory through its writes");
    mbist_control(12'h000, 1'b0);
    wait_status(8'hFF, 8'h00, 100, "an idle core after the interrupted march");

    // a clean march afterwards
    mbist_control(12'h000, 1'b1);
    wait_mbist(14'h0001, 14'h0001, 200, status, "done");
    if (status[13:2] != 12'h000)
      fail($sformatf("memory BIST fail flags %b in the march after scan", status[13:2]));
    mbist_control(12'h000, 1'b0);
    wait_status(8'hFF, 8'h00, 100, "an idle core after BIST");
  endtask

  // SHIFT POWER RUN
  // In test mode lo_clk comes from link gate 3, so it pulses with the 4th, 8th, 12th ... test_clk edge after test_mode
  // rises and is low through the other three.
  task automatic watch_group3_clock(input int rises);
    for (int rise = 1; rise <= rises; rise++) begin
      @(posedge test_clk);
      #1.0;
      if (lo_clk !== (rise % 4 == 0))
        fail($sformatf("lo_clk is %b after test_clk edge %0d in shift", lo_clk, rise));
      @(negedge test_clk);
      #1.0;
      if (lo_clk !== 1'b0)
        fail($sformatf("lo_clk is %b in the low phase after test_clk edge %0d in shift", lo_clk, rise));
    end
  endtask

  task automatic test_shift_power();
    // test_mode falls once, so that the phase counter starts at zero and group 0 takes the first test_clk edge
    test_mode = 1'b0;
    #1.0;
    test_mode = 1'b1;
    core_clock_on = 1'b0;
    link_clock_on = 1'b0;
    apb_clock_on = 1'b0;
    test_clock_on = 1'b1;
    link_checks_on = 1'b0;
    test_se = 1'b1;
    drive_core_reset(1'b0);
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    fork
      watch_group3_clock(10 + 2000 + SCAN_SHIFT_CYCLES);   // reset, random fill and zero fill
      begin
        #100.0;
        drive_core_reset(1'b1);
        apb_presetn = 1'b1;
        repeat (2000) begin
          @(negedge test_clk);
          li_data = 16'(random_word());
        end

        // zero fill past the longest chain, after the shift power windows
        repeat (SCAN_SHIFT_CYCLES) begin
          @(negedge test_clk);
          li_data = 16'h0000;
        end
      end
    join
    if (lo_data !== 16'h0000)
      fail($sformatf("lo_data reads %04h after %0d shift cycles of zero fill", lo_data, SCAN_SHIFT_CYCLES));
  endtask

  task automatic watchdog();
    real limit;
    case (test_name)
      "shift_power": limit = 100000.0;
      "registers", "tap": limit = 3000000.0;
      "resets": limit = 20000000.0;
      default: limit = 8000000.0;
    endcase
    #(limit);
    fail($sformatf("watchdog: the run passed %0.0f ns", limit));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;

    clk_core = 1'b0;
    li_clk = 1'b0;
    apb_pclk = 1'b0;
    jtag_tck = 1'b0;
    test_clk = 1'b0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    li_valid = 1'b0;
    li_data = 16'h0000;
    lo_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 8'h00;
    apb_pwdata = 8'h00;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    test_mode = test_name == "shift_power";
    test_se = 1'b0;

    failed = 1'b0;
    links_driven = 1'b1;
    core_cycles = 0;
    input_next = 0;
    input_limit = 0;
    input_on = 1'b0;
    input_gap_percent = 0;
    input_gap_end = MAX_WORDS;
    input_hold_word = MAX_WORDS;
    input_hold_output = 0;
    input_restart = 1'b0;
    input_restart_index = 0;
    input_ready_seen = 1'b0;
    watch_first_word = 1'b0;
    watch_index = 0;
    watch_edge = 0.0;
    output_next = 0;
    output_limit = 0;
    output_check_on = 1'b0;
    ready_mode = 0;
    ready_duty = 50;
    ready_left = 0;
    output_restart = 1'b0;
    output_restart_index = 0;
    output_valid_seen = 1'b0;
    output_ready_seen = 1'b0;
    output_data_seen = 16'h0000;
    mismatches = 0;
    row_end_cycle = 0;
    row_cycles_max = 0;
    measure_rows = 1'b0;
    link_edges = 0;
    link_checks_on = 1'b0;
    forward_checks_on = 1'b0;
    ready_rise_edge = -1;
    ready_rise_first = -1;
    ready_rise_last = -1;
    row_cycles_row = 0;
    progress_time = 0.0;
    expect_progress = 1'b0;
    core_reset_change = -1.0;
    last_commit_waits = 0;
    capture_inputs = '0;
    capture_outputs = '0;
    snapshot_inputs = '0;
    snapshot_outputs = '0;
    tap_instruction = IR_IDCODE;
    active_swath = 0;
    apb_reset_start = 0.0;
    swath_count = 0;

    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    void'(random_word());

    // phases chosen so that no two clocks share an edge
    core_phase = 1.317 + (seed % 5) * 0.611;
    link_phase = 3.071 + (seed % 3) * 1.234;
    apb_phase = 7.293 + (seed % 7) * 2.417;
    tck_phase = 13.709 + (seed % 4) * 3.331;
    test_phase = 1.913;
    core_clock_on = test_name != "shift_power";
    link_clock_on = test_name != "shift_power";
    apb_clock_on = test_name != "shift_power";
    tck_on = test_name inside {"resets", "tap", "mbist", "scan_hold"};
    test_clock_on = test_name == "shift_power";

    fork
      run_core_clock();
      run_link_clock();
      run_apb_clock();
      run_tck();
      run_test_clock();
      count_core_cycles();
      count_link_edges();
      drive_input_link();
      watch_output_link();
      watch_link_reset();
      watch_forwarded_clock();
      watch_apb_outputs();
      watch_progress();
      watchdog();
    join_none

    // The resets start high and fall at 1 ns, so that asynchronous resets see an edge even with their clock stopped.
    #1.0;

    // judge the link pins once the first reset has acted
    fork
      begin
        #100.0;
        link_checks_on = test_name inside {"workload", "workload_negative", "turns", "mirror", "residues",
                                           "backpressure", "overwrite", "registers", "resets", "mbist"};
        forward_checks_on = link_checks_on;
      end
    join_none

    case (test_name)
      "workload": run_case("workload_pos45", 1'b1, 0);
      "workload_negative": begin
        run_case("workload_neg45", 1'b1, 0);
        if (!failed)
          test_long_swath();
      end
      "turns": begin
        run_case("turns", 1'b0, 0);
        // The first swath's last two bands serve no output column, and a one-band swath is pending behind it.
        if (!failed)
          run_case("back_to_back", 1'b0, 0);
      end
      "mirror": run_case("mirror", 1'b0, 0);
      "residues": begin
        run_case("residues", 1'b0, 0);
        // t(X) wraps at 16 integer bits inside every output row, which the RTL's assertions watch.
        if (!failed)
          run_case("row_wrap", 1'b0, 0);
      end
      "backpressure": begin
        run_case("small", 1'b0, 1);
        // The input link pauses inside a last band that no output reads, with a one-band swath pending.
        if (!failed)
          run_case("pause_neg45", 1'b0, 5);
      end
      "overwrite": begin
        run_case("workload_neg45", 1'b0, 3);
        if (!failed)
          run_case("workload_pos45", 1'b0, 3);
        // Links at full rate over 24 bands keep row shear 1 just behind the column pass, so many clearances are
        // decided at the old row's window edge while the pass starts a row whose window start steps.
        if (!failed)
          run_case("overwrite_pos45", 1'b0, 0);
        // Input pauses on 70% of li_clk edges keep row shear 1 behind the column pass, so pairs wait for the segment
        // being written. The pauses stop at the last band, so no band that the output never reads is still to come
        // when the swath ends (design review DR31).
        if (!failed)
          run_case("workload_pos45", 1'b0, 4);
        if (!failed)
          test_column_limit();
      end
      "registers": test_registers();
      "resets": test_resets();
      "tap": test_tap();
      "mbist": test_mbist();
      "scan_hold": test_scan_hold();
      "shift_power": test_shift_power();
      default: fail({"unknown test ", test_name});
    endcase

    if (ready_rise_first >= 0)
      $display("li_ready rose %0d to %0d li_clk edges after rst_n", ready_rise_first, ready_rise_last);
    if (!failed && mismatches == 0) begin
      $display("BENCH PASS");
    end else if (!failed) begin
      fail($sformatf("%0d wrong output words", mismatches));
    end
    $finish;
  end

endmodule
