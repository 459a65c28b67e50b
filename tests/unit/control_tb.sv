// Unit testbench of the link, register and sequencer units, driven at their own ports.
`timescale 1ns/1ps

module control_tb;

  import ovf_pkg::*;

  // CLOCKS
  logic core_clock = 1'b0;
  logic link_clock = 1'b0;
  logic apb_clock = 1'b0;

  initial begin
    #1.3;
    forever #4.3475 core_clock = !core_clock;
  end

  initial begin
    #2.1;
    forever #5.0 link_clock = !link_clock;
  end

  initial begin
    #0.7;
    forever #20.0 apb_clock = !apb_clock;
  end

  // RESETS
  logic core_pin_n = 1'b0;          // rst_n as the core sees it
  logic link_pin_n = 1'b0;          // rst_n as the link sides see it
  logic apb_pin_n = 1'b0;
  logic core_reset_n;
  logic link_reset_n;
  logic apb_reset_n;

  ovf_reset_sync u_core_reset (
    .clock        (core_clock),
    .reset_n      (core_pin_n),
    .test_mode    (1'b0),
    .sync_reset_n (core_reset_n)
  );

  ovf_reset_sync u_link_reset (
    .clock        (link_clock),
    .reset_n      (link_pin_n),
    .test_mode    (1'b0),
    .sync_reset_n (link_reset_n)
  );

  ovf_reset_sync u_apb_reset (
    .clock        (apb_clock),
    .reset_n      (apb_pin_n),
    .test_mode    (1'b0),
    .sync_reset_n (apb_reset_n)
  );

  // REGISTERS AND SEQUENCER
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [7:0]  paddr = 8'h00;
  logic [7:0]  pwdata = 8'h00;
  logic [7:0]  prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  settings_t   register_settings;
  settings_t   active_settings;
  logic        commit_request;
  logic        commit_acknowledge;
  logic        commit_accepted;
  logic        swath_busy;
  logic        set_pending;
  logic        swath_done_toggle;
  logic        swath_done_acknowledge;
  logic        core_acknowledge;       // the acknowledge as the sequencer gets it
  logic        sequencer_idle;
  logic        bist_active = 1'b0;
  logic        output_beat = 1'b0;
  logic        input_taken = 1'b0;
  logic        input_busy = 1'b0;

  logic [15:0] sequencer_word_data;
  logic        sequencer_word_valid;
  logic        sequencer_word_ready;
  tile_t       tile;
  logic        tile_valid;
  logic        tile_ready = 1'b0;
  logic [15:0] pixel_data;
  logic        pixel_valid;
  logic        pixel_ready = 1'b0;

  ovf_regs u_regs (
    .pclk               (apb_clock),
    .presetn            (apb_reset_n),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .irq                (irq),
    .settings           (register_settings),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .commit_accepted    (commit_accepted),
    .core_reset_n       (core_reset_n),
    .swath_busy         (swath_busy),
    .set_pending        (set_pending),
    .bist_active        (bist_active),
    .swath_done_toggle  (swath_done_toggle),
    .swath_done_acknowledge (swath_done_acknowledge)
  );

  // The testbench can hold the acknowledge at a value of its own.
  bit   acknowledge_held = 1'b0;
  logic acknowledge_kept = 1'b0;

  assign core_acknowledge = acknowledge_held ? acknowledge_kept : swath_done_acknowledge;

  ovf_seq u_seq (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .register_settings  (register_settings),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .commit_accepted    (commit_accepted),
    .swath_busy         (swath_busy),
    .set_pending        (set_pending),
    .swath_done_toggle  (swath_done_toggle),
    .swath_done_acknowledge (core_acknowledge),
    .idle               (sequencer_idle),
    .bist_active        (bist_active),
    .settings           (active_settings),
    .word_data          (sequencer_word_data),
    .word_valid         (sequencer_word_valid),
    .word_ready         (sequencer_word_ready),
    .tile               (tile),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .pixel_data         (pixel_data),
    .pixel_valid        (pixel_valid),
    .pixel_ready        (pixel_ready),
    .output_beat        (output_beat),
    .input_taken        (input_taken),
    .input_busy         (input_busy)
  );

  // LINKS
  logic [15:0] li_data = 16'h0000;
  logic        li_valid = 1'b0;
  logic        li_ready;
  logic [15:0] rx_word_data;
  logic        rx_word_valid;
  logic        rx_word_ready;
  logic        rx_bench_ready = 1'b0;
  logic        rx_to_bench = 1'b0;     // rx words go to the testbench instead of the sequencer

  logic [15:0] tx_word_data = 16'h0000;
  logic        tx_word_valid = 1'b0;
  logic        tx_word_ready;
  logic [15:0] lo_data;
  logic        lo_valid;
  logic        lo_ready = 1'b0;

  ovf_link_rx u_rx (
    .link_clock   (link_clock),
    .link_reset_n (link_reset_n),
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .link_data    (li_data),
    .link_valid   (li_valid),
    .link_ready   (li_ready),
    .word_data    (rx_word_data),
    .word_valid   (rx_word_valid),
    .word_ready   (rx_word_ready)
  );

  assign sequencer_word_data = rx_word_data;
  assign sequencer_word_valid = rx_word_valid & !rx_to_bench;
  assign rx_word_ready = rx_to_bench ? rx_bench_ready : sequencer_word_ready;

  ovf_link_tx u_tx (
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .word_data    (tx_word_data),
    .word_valid   (tx_word_valid),
    .word_ready   (tx_word_ready),
    .link_clock   (link_clock),
    .link_reset_n (link_reset_n),
    .link_data    (lo_data),
    .link_valid   (lo_valid),
    .link_ready   (lo_ready)
  );

  // RESULTS
  int    errors = 0;
  string test_name = "registers";
  string fault = "none";            // a deliberately wrong expectation, to see a check fail
  int    seed = 1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR %0t %s", $time, message);
  endfunction

  function automatic bit faulty(input string name);
    return fault == name;
  endfunction

  // APB MASTER
  task automatic apb_access(input logic write, input logic [7:0] address, input logic [7:0] data,
                            input bit setup_now, output logic [7:0] read_data, output logic error,
                            output int waits, output bit abandoned);
    abandoned = 1'b0;
    read_data = 8'h00;
    error = 1'b0;
    waits = 0;
    if (!setup_now) begin
      @(posedge apb_clock);
    end
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge apb_clock);
    #1;
    penable = 1'b1;
    forever begin
      @(posedge apb_clock);
      if (!apb_pin_n) begin
        abandoned = 1'b1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("APB transfer to 0x%02h hangs", address));
        break;
      end
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [7:0] data, input logic expect_error);
    logic [7:0] read_data;
    logic error;
    int waits;
    bit abandoned;
    apb_access(1'b1, address, data, 1'b0, read_data, error, waits, abandoned);
    if (error !== expect_error) begin
      fail($sformatf("write 0x%02h to 0x%02h: pslverr %b, expected %b", data, address, error, expect_error));
    end
    if (waits != 0) begin
      fail($sformatf("write to 0x%02h took %0d wait states", address, waits));
    end
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [7:0] value, output logic error);
    int waits;
    bit abandoned;
    apb_access(1'b0, address, 8'h00, 1'b0, value, error, waits, abandoned);
    if (waits != 0) begin
      fail($sformatf("read of 0x%02h took %0d wait states", address, waits));
    end
  endtask

  task automatic apb_check(input logic [7:0] address, input logic [7:0] expected, input logic expect_error);
    logic [7:0] value;
    logic error;
    apb_read(address, value, error);
    if (error !== expect_error || value !== expected) begin
      fail($sformatf("read 0x%02h: 0x%02h pslverr %b, expected 0x%02h pslverr %b", address, value, error,
                     expected, expect_error));
    end
  endtask

  task automatic commit(input logic expect_error, output int waits);
    logic [7:0] read_data;
    logic error;
    bit abandoned;
    apb_access(1'b1, 8'h05, 8'h01, 1'b0, read_data, error, waits, abandoned);
    if (error !== expect_error) begin
      fail($sformatf("commit: pslverr %b, expected %b", error, expect_error));
    end
    if (waits > (faulty("commit") ? 4 : 12)) begin
      fail($sformatf("commit took %0d wait states", waits));
    end
  endtask

  task automatic write_settings(input settings_t value);
    apb_write(8'h06, {7'h00, value.direction}, 1'b0);
    apb_write(8'h07, value.background, 1'b0);
    apb_write(8'h08, value.bands[7:0], 1'b0);
    apb_write(8'h09, {6'h00, value.bands[9:8]}, 1'b0);
    for (int i = 0; i < 5; i++) begin
      apb_write(8'h10 + 8'(i), value.row1_offset[8*i +: 8], 1'b0);
      apb_write(8'h20 + 8'(i), value.column_offset[8*i +: 8], 1'b0);
      apb_write(8'h30 + 8'(i), value.row2_offset[8*i +: 8], 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      apb_write(8'h18 + 8'(i), value.row1_step[8*i +: 8], 1'b0);
      apb_write(8'h28 + 8'(i), value.column_step[8*i +: 8], 1'b0);
      apb_write(8'h38 + 8'(i), value.row2_step[8*i +: 8], 1'b0);
    end
  endtask

  function automatic settings_t random_settings(input int bands, input logic direction);
    settings_t value;
    value.row1_offset = {$urandom, $urandom};
    value.row1_step = $urandom;
    value.column_offset = {$urandom, $urandom};
    value.column_step = $urandom;
    value.row2_offset = {$urandom, $urandom};
    value.row2_step = $urandom;
    value.bands = 10'(bands);
    value.direction = direction;
    value.background = 8'($urandom);
    return value;
  endfunction

  // RESET SEQUENCES
  task automatic reset_all();
    core_pin_n = 1'b0;
    link_pin_n = 1'b0;
    apb_pin_n = 1'b0;
    #200;
    core_pin_n = 1'b1;
    link_pin_n = 1'b1;
    apb_pin_n = 1'b1;
    #200;
  endtask

  task automatic wait_core_seen(input logic [7:0] status_mask, input logic [7:0] status_value, input int tries = 50);
    logic [7:0] value;
    logic error;
    for (int i = 0; i < tries; i++) begin
      apb_read(8'h02, value, error);
      if ((value & status_mask) == status_value) begin
        return;
      end
    end
    fail($sformatf("STATUS never reached 0x%02h under mask 0x%02h", status_value, status_mask));
  endtask

  // PORTS IN RESET
  // Checked at the falling edge, so that a pin that falls on a rising edge is not a race.
  always @(negedge apb_clock) begin
    if (!apb_pin_n && pready) begin
      fail("pready high during apb_presetn");
    end
  end

  always @(negedge link_clock) begin
    if (!link_pin_n && li_ready) begin
      fail("li_ready high during rst_n");
    end
    if (!link_pin_n && lo_valid) begin
      fail("lo_valid high during rst_n");
    end
  end

  // li_ready AFTER rst_n
  int li_ready_low_edges = 0;
  bit li_ready_seen_high = 1'b0;

  always @(posedge link_clock) begin
    if (!link_pin_n) begin
      li_ready_low_edges = 0;
      li_ready_seen_high = 1'b0;
    end else if (!li_ready_seen_high) begin
      if (li_ready) begin
        li_ready_seen_high = 1'b1;
      end else begin
        li_ready_low_edges++;
      end
    end
  end

  // SWATH STARTS AND ENDS
  // A swath must end exactly when its output words have all been counted, row shear 1 has taken its last beat
  // (not needed for a swath of no bands) and input_busy is low.
  settings_t expected_sets [$];
  int        swaths_started = 0;
  int        swaths_ended = 0;
  int        words_counted = 0;
  bit        words_complete = 1'b0;
  bit        input_seen = 1'b0;
  int        ends_on_words = 0;      // swaths with bands that ended on their last word, the rest on their input
  int        ends_on_input = 0;
  longint    core_cycle = 0;
  longint    end_cycles [$];

  always @(posedge core_clock) begin
    bit end_due;
    core_cycle++;
    if (!core_reset_n) begin
      words_counted = 0;
      words_complete = 1'b0;
      input_seen = 1'b0;
    end else begin
      end_due = swath_busy && (words_counted >= 2048 * int'(active_settings.bands))
                && (input_seen || active_settings.bands == 0) && !input_busy;
      if (u_seq.swath_end !== end_due) begin
        fail($sformatf("swath end %b, expected %b: %0d words, input %s, input_busy %b", u_seq.swath_end, end_due,
                       words_counted, input_seen ? "taken" : "open", input_busy));
      end
      if (u_seq.swath_end) begin
        swaths_ended++;
        end_cycles.push_back(core_cycle);
        if (active_settings.bands != 0) begin
          ends_on_words += words_complete ? 0 : 1;
          ends_on_input += words_complete ? 1 : 0;
        end
      end
      words_complete = swath_busy && (words_counted >= 2048 * int'(active_settings.bands));
      if (u_seq.start) begin
        if (expected_sets.size() == 0) begin
          fail("swath started with no committed set");
        end else if (u_seq.pending_settings !== expected_sets.pop_front()) begin
          fail("started set differs from the committed set");
        end
        swaths_started++;
        words_counted = 0;
        input_seen = 1'b0;
      end else begin
        words_counted += output_beat ? 1 : 0;
        input_seen |= input_taken;
      end
    end
  end

  // DONE TOGGLE
  // The toggle may change only while it equals the acknowledge as the sequencer's two synchronizer stages give it.
  // Each swath end is sent at the first edge that allows it, and ends that wait meanwhile are sent as one change.
  logic [1:0] acknowledge_history = 2'b00;   // [1] sampled two edges back
  logic       toggle_expected = 1'b0;
  bit         end_waiting = 1'b0;
  int         toggles = 0;
  longint     toggle_cycles [$];
  longint     acknowledge_cycles [$];

  always @(posedge core_clock) begin
    if (!core_reset_n) begin
      acknowledge_history = 2'b00;
      toggle_expected = 1'b0;
      end_waiting = 1'b0;
    end else begin
      if (swath_done_toggle !== toggle_expected) begin
        fail($sformatf("done toggle %b, expected %b", swath_done_toggle, toggle_expected));
        toggle_expected = swath_done_toggle;
      end
      if ((u_seq.swath_end || end_waiting) && (toggle_expected == acknowledge_history[1])) begin
        toggle_expected = !toggle_expected;
        end_waiting = 1'b0;
        toggles++;
        toggle_cycles.push_back(core_cycle);
      end else if (u_seq.swath_end) begin
        end_waiting = 1'b1;
      end
      if (core_acknowledge !== acknowledge_history[0]) begin
        acknowledge_cycles.push_back(core_cycle);
      end
      acknowledge_history = {acknowledge_history[0], core_acknowledge};
    end
  end

  // An acknowledge of the first toggle's value reached the sequencer at least two edges before the second toggle.
  function automatic bit acknowledge_between(input longint first, input longint second);
    foreach (acknowledge_cycles[i]) begin
      if (acknowledge_cycles[i] > first && acknowledge_cycles[i] + 2 <= second) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int done_events = 0;

  always @(posedge apb_clock) begin
    if (u_regs.swath_done_event) begin
      done_events++;
    end
  end

  // ROTATION STAND-IN
  // Row shear 1 and the column shear as the sequencer sees them. A swath with bands raises input_busy at its start.
  // Once the test sets input_release, input_taken comes after a random delay and input_busy falls after another.
  // With rotation_manual set the test drives both itself.
  bit rotation_manual = 1'b0;
  bit input_release = 1'b0;
  int rotation_delay = 200;          // longest delay, clk_core cycles
  int rotation_wait = -1;
  bit rotation_taken = 1'b0;

  always @(posedge core_clock) begin
    if (!rotation_manual) begin
      input_taken <= 1'b0;
      if (!core_reset_n) begin
        input_busy <= 1'b0;
        rotation_wait = -1;
      end else if (u_seq.start) begin
        input_busy <= (u_seq.pending_settings.bands != '0);
        input_release = 1'b0;
        rotation_taken = 1'b0;
        rotation_wait = -1;
      end else if (input_busy) begin
        if (rotation_wait < 0) begin
          rotation_wait = input_release ? $urandom_range(rotation_delay) : -1;
        end else if (rotation_wait > 0) begin
          rotation_wait--;
        end else if (!rotation_taken) begin
          input_taken <= 1'b1;
          rotation_taken = 1'b1;
          rotation_wait = $urandom_range(rotation_delay);
        end else begin
          input_busy <= 1'b0;
          rotation_wait = -1;
        end
      end
    end
  end

  // OUTPUT BEATS
  int beats_pending = 0;

  always @(posedge core_clock) begin
    if (beats_pending > 0 && $urandom_range(3) != 0) begin
      output_beat <= 1'b1;
      beats_pending--;
    end else begin
      output_beat <= 1'b0;
    end
  end

  // INPUT LINK SOURCE
  logic [15:0] source_words [$];
  int          source_rate = 100;      // percent of cycles that offer a new word
  int          source_accepted = 0;

  always @(posedge link_clock) begin
    bit transferred;
    transferred = li_valid && li_ready;
    if (transferred) begin
      if (source_words.size() != 0) begin
        void'(source_words.pop_front());
      end
      source_accepted++;
    end
    if (source_words.size() != 0 && (($urandom_range(99) < source_rate) || (li_valid && !transferred))) begin
      li_valid <= 1'b1;
      li_data <= source_words[0];
    end else begin
      li_valid <= 1'b0;
      li_data <= 16'($urandom);
    end
  end

  // SEQUENCE CHECK ON THE RX SIDE
  int rx_ready_rate = 100;
  int rx_received = 0;
  int rx_gaps = 0;
  int rx_last = -1;

  always @(posedge core_clock) begin
    if (rx_to_bench && rx_word_valid && rx_word_ready) begin
      if (int'(rx_word_data) <= rx_last) begin
        fail($sformatf("rx word 0x%04h after 0x%04h", rx_word_data, rx_last));
      end else if (int'(rx_word_data) != rx_last + 1) begin
        rx_gaps++;
      end
      rx_last = int'(rx_word_data);
      rx_received++;
    end
    rx_bench_ready <= ($urandom_range(99) < rx_ready_rate);
  end

  // OUTPUT LINK SOURCE AND SINK
  int          tx_rate = 100;
  int          tx_next = 0;
  int          tx_limit = 0;
  int          lo_ready_rate = 100;
  int          lo_received = 0;
  int          lo_gaps = 0;
  int          lo_last = -1;
  logic [15:0] lo_data_previous = 16'h0000;
  logic        lo_valid_previous = 1'b0;
  logic        lo_held = 1'b0;

  always @(posedge core_clock) begin
    bit transferred;
    transferred = tx_word_valid && tx_word_ready;
    if (transferred) begin
      tx_next++;
    end
    if (tx_next < tx_limit && ((tx_word_valid && !transferred) || $urandom_range(99) < tx_rate)) begin
      tx_word_valid <= 1'b1;
      tx_word_data <= 16'(tx_next);
    end else begin
      tx_word_valid <= 1'b0;
    end
  end

  always @(posedge link_clock) begin
    if (lo_held && link_reset_n && (lo_valid !== lo_valid_previous || lo_data !== lo_data_previous)) begin
      fail("lo_data or lo_valid changed without a transfer");
    end
    lo_held <= lo_valid && !lo_ready && link_reset_n;
    lo_valid_previous <= lo_valid;
    lo_data_previous <= lo_data;
    if (lo_valid && lo_ready) begin
      if (faulty("link") && lo_received == 100) begin
        lo_last++;
      end
      if (int'(lo_data) <= lo_last) begin
        fail($sformatf("lo word 0x%04h after 0x%04h", lo_data, lo_last));
      end else if (int'(lo_data) != lo_last + 1) begin
        lo_gaps++;
      end
      lo_last = int'(lo_data);
      lo_received++;
    end
    lo_ready <= ($urandom_range(99) < lo_ready_rate);
  end

  // FRAMING SCOREBOARD
  typedef struct {
    int    swath;
    tile_t descriptor;
  } expected_tile_t;

  typedef struct {
    int          swath;
    logic [15:0] word;
  } expected_pixel_t;

  expected_tile_t  expected_tiles [$];
  expected_pixel_t expected_pixels [$];
  int             word_swaths [$];       // swath of each link word, in link order
  int             tile_ready_rate = 100;
  int             pixel_ready_rate = 100;
  int             tiles_received = 0;
  int             pixels_received = 0;

  always @(posedge core_clock) begin
    if (tile_valid && tile_ready) begin
      if (expected_tiles.size() == 0) begin
        fail("unexpected descriptor");
      end else begin
        expected_tile_t entry;
        entry = expected_tiles.pop_front();
        if (tile !== entry.descriptor) begin
          fail($sformatf("descriptor %0d is %h, expected %h", tiles_received, tile, entry.descriptor));
        end
        if (entry.swath >= swaths_started) begin
          fail("descriptor before its swath started");
        end
      end
      tiles_received++;
    end
    if (pixel_valid && pixel_ready) begin
      if (expected_pixels.size() == 0) begin
        fail("unexpected pixel word");
      end else begin
        expected_pixel_t expected;
        expected = expected_pixels.pop_front();
        if (pixel_data !== expected.word) begin
          fail($sformatf("pixel word %0d is %h, expected %h", pixels_received, pixel_data, expected.word));
        end
      end
      pixels_received++;
    end
    if (sequencer_word_valid && sequencer_word_ready) begin
      if (word_swaths.size() == 0) begin
        fail("sequencer took a word that was never sent");
      end else if (word_swaths.pop_front() >= swaths_started) begin
        fail("sequencer read a word of a swath that has not started");
      end
    end
    tile_ready <= ($urandom_range(99) < tile_ready_rate);
    pixel_ready <= ($urandom_range(99) < pixel_ready_rate);
  end

  int positions_by_count [4] = '{0, 0, 0, 0};
  int clips_empty = 0;
  int clips_full = 0;

  task automatic add_swath(input int swath, input settings_t value);
    int bands;
    bands = int'(value.bands);
    for (int band = 0; band < bands; band++) begin
      logic [15:0] base;
      base = 16'($urandom);
      source_words.push_back(base);
      word_swaths.push_back(swath);
      for (int step = 0; step < 4; step++) begin
        logic [1:0] count;
        int         tiles;
        logic [1:0] position;
        count = 2'($urandom_range(3));
        tiles = (count == 2'd3) ? 2 : int'(count);
        positions_by_count[count]++;
        position = value.direction ? 2'(3 - step) : 2'(step);
        source_words.push_back({14'($urandom), count});
        word_swaths.push_back(swath);
        if (tiles == 0) begin
          expected_tile_t entry;
          entry.swath = swath;
          entry.descriptor = '0;
          entry.descriptor.empty = 1'b1;
          entry.descriptor.position_first = 1'b1;
          entry.descriptor.position_last = 1'b1;
          entry.descriptor.position = position;
          entry.descriptor.band_first = (step == 0);
          entry.descriptor.band_last = (step == 3);
          entry.descriptor.swath_last = (step == 3) && (band == bands - 1);
          entry.descriptor.base = base;
          expected_tiles.push_back(entry);
        end
        for (int page = 0; page < tiles; page++) begin
          expected_tile_t entry;
          logic [3:0] pair_first;
          logic [3:0] pair_last;
          logic [4:0] row_first;
          logic [4:0] row_last;
          logic [1:0] turn;
          logic [1:0] rule;
          logic       mirror;
          int shape;
          shape = $urandom_range(9);
          pair_first = 4'($urandom_range(15));
          pair_last = 4'(pair_first + $urandom_range(2));
          row_first = 5'($urandom_range(31));
          row_last = 5'(row_first + $urandom_range(3));
          if (pair_last < pair_first) begin
            pair_last = 4'd15;
          end
          if (row_last < row_first) begin
            row_last = 5'd31;
          end
          if (shape == 0) begin
            pair_first = 4'd0;
            pair_last = 4'd15;
            row_first = 5'd0;
            row_last = 5'd31;
          end else if (shape == 1) begin
            pair_first = 4'($urandom_range(1, 15));
            pair_last = 4'($urandom_range(0, int'(pair_first) - 1));
          end else if (shape == 2) begin
            row_first = 5'($urandom_range(1, 31));
            row_last = 5'($urandom_range(0, int'(row_first) - 1));
          end
          turn = 2'($urandom_range(3));
          rule = 2'($urandom_range(3));
          mirror = 1'($urandom);
          source_words.push_back({3'($urandom), mirror, rule, turn, pair_last, pair_first});
          source_words.push_back({6'($urandom), row_last, row_first});
          word_swaths.push_back(swath);
          word_swaths.push_back(swath);
          entry.swath = swath;
          entry.descriptor = '0;
          entry.descriptor.position_first = (page == 0);
          entry.descriptor.position_last = (page == tiles - 1);
          entry.descriptor.position = position;
          entry.descriptor.band_first = (step == 0);
          entry.descriptor.band_last = (step == 3);
          entry.descriptor.swath_last = (step == 3) && (band == bands - 1);
          entry.descriptor.base = base;
          entry.descriptor.turn = turn;
          entry.descriptor.mirror = mirror;
          entry.descriptor.rule = rule;
          entry.descriptor.pair_first = pair_first;
          entry.descriptor.pair_last = pair_last;
          entry.descriptor.row_first = row_first;
          entry.descriptor.row_last = row_last;
          expected_tiles.push_back(entry);
          clips_empty += (pair_first > pair_last || row_first > row_last) ? 1 : 0;
          clips_full += (shape == 0) ? 1 : 0;
          if (pair_first <= pair_last && row_first <= row_last) begin
            for (int row = int'(row_first); row <= int'(row_last); row++) begin
              for (int pair = int'(pair_first); pair <= int'(pair_last); pair++) begin
                expected_pixel_t pixel;
                pixel.swath = swath;
                pixel.word = 16'($urandom);
                source_words.push_back(pixel.word);
                word_swaths.push_back(swath);
                expected_pixels.push_back(pixel);
              end
            end
          end
        end
      end
    end
  endtask

  // SET AGAINST CLEAR
  int   set_clear_collisions = 0;
  logic collision_previous = 1'b0;

  always @(posedge apb_clock) begin
    if (collision_previous && u_regs.irq_status[0] !== !faulty("set_over_clear")) begin
      fail("SWATH_DONE cleared in the cycle that set it");
    end
    collision_previous <= u_regs.swath_done_event && u_regs.irq_clear[0];
    if (u_regs.swath_done_event && u_regs.irq_clear[0]) begin
      set_clear_collisions++;
    end
  end

  // The swath's output words, with its last input beat released to the rotation stand-in.
  task automatic finish_swath(input int bands);
    input_release = 1'b1;
    beats_pending = 2048 * bands;
    while (beats_pending != 0) @(posedge core_clock);
  endtask

  // TESTS
  task automatic test_registers();
    logic [7:0] value;
    logic error;
    settings_t written;

    reset_all();
    apb_check(8'h00, faulty("registers") ? 8'h4E : 8'h4F, 1'b0);
    apb_check(8'h01, 8'h04, 1'b0);
    apb_check(8'h03, 8'h00, 1'b0);
    apb_check(8'h04, 8'h00, 1'b0);
    apb_check(8'h05, 8'h00, 1'b0);
    apb_check(8'h06, 8'h00, 1'b0);
    apb_check(8'h07, 8'h00, 1'b0);
    apb_check(8'h08, 8'h00, 1'b0);
    apb_check(8'h09, 8'h00, 1'b0);
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // address map
    for (int address = 0; address < 256; address++) begin
      bit mapped;
      bit read_only;
      mapped = (address <= 9) || (address >= 8'h10 && address < 8'h40 && (address & 8'h0F) <= 4) ||
               (address >= 8'h18 && address < 8'h40 && (address & 8'h0F) >= 8 && (address & 8'h0F) <= 8'h0B);
      read_only = (address <= 2);
      apb_read(8'(address), value, error);
      if (error !== !mapped) begin
        fail($sformatf("read of 0x%02h: pslverr %b", address, error));
      end
      if (!mapped && value !== 8'h00) begin
        fail($sformatf("read of unmapped 0x%02h gives 0x%02h", address, value));
      end
      if (address != 8'h05 && address != 8'h03) begin
        apb_write(8'(address), 8'hFF, !mapped || read_only);
      end
    end
    apb_check(8'h00, 8'h4F, 1'b0);
    apb_check(8'h01, 8'h04, 1'b0);

    // widths and read-back
    apb_check(8'h04, 8'h07, 1'b0);
    apb_check(8'h06, 8'h01, 1'b0);
    apb_check(8'h09, 8'h03, 1'b0);
    written = random_settings(int'($urandom_range(1023)), 1'($urandom));
    write_settings(written);
    apb_check(8'h06, {7'h00, written.direction}, 1'b0);
    apb_check(8'h07, written.background, 1'b0);
    apb_check(8'h08, written.bands[7:0], 1'b0);
    apb_check(8'h09, {6'h00, written.bands[9:8]}, 1'b0);
    for (int i = 0; i < 5; i++) begin
      apb_check(8'h10 + 8'(i), written.row1_offset[8*i +: 8], 1'b0);
      apb_check(8'h20 + 8'(i), written.column_offset[8*i +: 8], 1'b0);
      apb_check(8'h30 + 8'(i), written.row2_offset[8*i +: 8], 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      apb_check(8'h18 + 8'(i), written.row1_step[8*i +: 8], 1'b0);
      apb_check(8'h28 + 8'(i), written.column_step[8*i +: 8], 1'b0);
      apb_check(8'h38 + 8'(i), written.row2_step[8*i +: 8], 1'b0);
    end
    if (register_settings !== written) begin
      fail("settings port differs from the registers written");
    end

    // a write of 0 to COMMIT commits nothing
    apb_write(8'h05, 8'h00, 1'b0);
    #500;
    apb_check(8'h02, 8'h00, 1'b0);

    // presetn alone: registers to reset values, an access in the first cycle after
    @(posedge apb_clock);
    #1;
    apb_pin_n = 1'b0;
    #200;
    @(posedge apb_clock);
    #1;
    apb_pin_n = 1'b1;
    begin
      int waits;
      bit abandoned;
      apb_access(1'b0, 8'h07, 8'h00, 1'b1, value, error, waits, abandoned);
      if (value !== 8'h00 || error !== 1'b0) begin
        fail($sformatf("first read after presetn gives 0x%02h pslverr %b", value, error));
      end
      $display("first access after presetn: %0d wait states", waits);
    end
    apb_check(8'h04, 8'h00, 1'b0);
    apb_check(8'h08, 8'h00, 1'b0);
  endtask

  task automatic test_commit();
    settings_t first;
    settings_t second;
    settings_t third;
    settings_t empty_swath;
    settings_t steep;
    logic [31:0] allowed_steps [3] = '{32'h00B8_0000, 32'hFF48_0000, 32'h7FFF_FFFF};
    int waits;
    int worst = 0;

    reset_all();
    wait_core_seen(8'h04, 8'h00);

    // idle: active at once
    first = random_settings(1, 1'b0);
    write_settings(first);
    expected_sets.push_back(first);
    commit(1'b0, waits);
    worst = (waits > worst) ? waits : worst;
    wait_core_seen(8'h03, 8'h01);
    if (sequencer_idle !== 1'b0) begin
      fail("idle high during a swath");
    end

    // busy: pending
    second = random_settings(1, 1'b1);
    write_settings(second);
    expected_sets.push_back(second);
    commit(1'b0, waits);
    worst = (waits > worst) ? waits : worst;
    wait_core_seen(8'h03, 8'h03);

    // pending: rejected, and later register writes do not reach the pending set
    third = random_settings(2, 1'b0);
    write_settings(third);
    apb_write(8'h04, 8'h02, 1'b0);
    commit(1'b1, waits);
    worst = (waits > worst) ? waits : worst;
    apb_check(8'h03, 8'h02, 1'b0);
    if (irq !== 1'b1) begin
      fail("irq low with REJECT set and enabled");
    end
    apb_write(8'h03, 8'h02, 1'b0);
    apb_check(8'h03, 8'h00, 1'b0);
    if (irq !== 1'b0) begin
      fail("irq high after REJECT was cleared");
    end

    // first swath ends, the pending set becomes active
    finish_swath(1);
    wait_core_seen(8'h03, 8'h01);
    apb_check(8'h03, 8'h01, 1'b0);
    if (swaths_started != 2) begin
      fail($sformatf("%0d swaths started, expected 2", swaths_started));
    end
    finish_swath(1);
    wait_core_seen(8'h03, 8'h00);

    // zero bands: over at once
    empty_swath = random_settings(0, 1'b0);
    write_settings(empty_swath);
    expected_sets.push_back(empty_swath);
    apb_write(8'h03, 8'h01, 1'b0);
    commit(1'b0, waits);
    #300;
    apb_check(8'h03, 8'h01, 1'b0);
    apb_check(8'h02, 8'h00, 1'b0);
    if (sequencer_idle !== 1'b1) begin
      fail("idle low with no swath");
    end

    // BIST holds the core, and its end sets BIST_END
    bist_active = 1'b1;
    wait_core_seen(8'h08, 8'h08);
    apb_write(8'h03, 8'h03, 1'b0);
    commit(1'b1, waits);
    apb_check(8'h03, 8'h02, 1'b0);
    bist_active = 1'b0;
    wait_core_seen(8'h08, 8'h00);
    apb_check(8'h03, 8'h06, 1'b0);
    apb_write(8'h03, 8'h04, 1'b0);

    // core in reset: rejected at once, and the toggle that the reset clears is no finished swath
    if (swath_done_toggle !== 1'b1) begin
      fail("done toggle expected high before the core reset");
    end
    apb_write(8'h03, 8'h03, 1'b0);
    core_pin_n = 1'b0;
    link_pin_n = 1'b0;
    wait_core_seen(8'h04, 8'h04);
    commit(1'b1, waits);
    if (waits != 0) begin
      fail("commit during core reset waited");
    end
    core_pin_n = 1'b1;
    link_pin_n = 1'b1;
    wait_core_seen(8'h04, 8'h00);
    #400;
    apb_check(8'h03, 8'h02, 1'b0);

    // the registers keep their values over a core reset, so COMMIT alone restarts
    expected_sets.push_back(empty_swath);
    apb_write(8'h03, 8'h03, 1'b0);
    commit(1'b0, waits);
    #300;
    apb_check(8'h03, 8'h01, 1'b0);

    // presetn alone with the toggle high: no SWATH_DONE after it
    if (swath_done_toggle !== 1'b1) begin
      fail("done toggle expected high before presetn");
    end
    apb_pin_n = 1'b0;
    #200;
    apb_pin_n = 1'b1;
    #400;
    apb_check(8'h03, 8'h00, 1'b0);

    // above four bands COLUMN_STEP must lie within 0x00B8_0000 either way
    steep = random_settings(5, 1'b0);
    steep.column_step = 32'h00B8_0001;
    write_settings(steep);
    commit(1'b1, waits);
    steep.column_step = 32'hFF47_FFFF;
    write_settings(steep);
    commit(1'b1, waits);
    steep.bands = 10'd1023;
    steep.column_step = 32'h8000_0000;
    write_settings(steep);
    commit(1'b1, waits);
    apb_check(8'h03, 8'h02, 1'b0);
    apb_check(8'h02, 8'h00, 1'b0);
    apb_write(8'h03, 8'h02, 1'b0);
    foreach (allowed_steps[i]) begin
      steep = random_settings(allowed_steps[i] == 32'h7FFF_FFFF ? 4 : 5, 1'b0);
      steep.column_step = allowed_steps[i];
      write_settings(steep);
      expected_sets.push_back(steep);
      commit(1'b0, waits);
      finish_swath(int'(steep.bands));
      wait_core_seen(8'h01, 8'h00);
    end
    apb_check(8'h03, 8'h01, 1'b0);

    if (expected_sets.size() != 0) begin
      fail("a committed set never started");
    end

    $display("FIGURE commit_wait_states %0d", worst);
  endtask

  // A set bit cleared in the cycle that sets it again stays set.
  task automatic test_set_over_clear();
    settings_t one_band;
    int waits;
    int ended;

    reset_all();
    wait_core_seen(8'h04, 8'h00);
    one_band = random_settings(1, 1'b0);
    write_settings(one_band);
    for (int trial = 0; trial < 12; trial++) begin
      expected_sets.push_back(one_band);
      commit(1'b0, waits);
      ended = swaths_ended;
      input_release = 1'b1;
      beats_pending = 2048;
      while (swaths_ended == ended) begin
        apb_write(8'h03, 8'h01, 1'b0);
      end
      repeat (4) apb_write(8'h03, 8'h01, 1'b0);
    end
    $display("FIGURE set_clear_collisions %0d", set_clear_collisions);
    if (set_clear_collisions == 0) begin
      fail("no set and clear met in one cycle");
    end
  endtask

  // The swath end against input_taken, input_busy and the output count, and the done toggle with its acknowledge.
  // The test changes the sequencer's inputs at falling edges, clear of the edges that sample them.
  task automatic set_rotation(input logic taken, input logic busy);
    @(negedge core_clock);
    input_taken = taken;
    input_busy = busy;
    if (taken) begin
      @(negedge core_clock);
      input_taken = 1'b0;
    end
  endtask

  task automatic give_words(input int count);
    beats_pending = count;
    while (beats_pending != 0) @(posedge core_clock);
    #1000;
  endtask

  task automatic commit_set(input settings_t value);
    int waits;
    write_settings(value);
    expected_sets.push_back(value);
    commit(1'b0, waits);
  endtask

  task automatic test_swath_end();
    settings_t one_band;
    settings_t no_bands;
    int toggles_before;
    int events_before;
    int first;

    reset_all();
    wait_core_seen(8'h04, 8'h00);
    rotation_manual = 1'b1;
    one_band = random_settings(1, 1'b0);
    no_bands = random_settings(0, 1'b1);

    // the output words alone do not end the swath, nor the last beat while input_busy is high
    commit_set(one_band);
    set_rotation(1'b0, 1'b1);
    give_words(2048);
    apb_check(8'h02, faulty("swath_end") ? 8'h00 : 8'h01, 1'b0);
    apb_check(8'h03, 8'h00, 1'b0);
    set_rotation(1'b1, 1'b1);
    #2000;
    apb_check(8'h02, 8'h01, 1'b0);
    apb_check(8'h03, 8'h00, 1'b0);
    set_rotation(1'b0, 1'b0);
    wait_core_seen(8'h01, 8'h00);
    apb_check(8'h03, 8'h01, 1'b0);
    apb_write(8'h03, 8'h01, 1'b0);

    // the last beat before the output words: the last word ends the swath
    commit_set(one_band);
    set_rotation(1'b0, 1'b1);
    set_rotation(1'b1, 1'b1);
    set_rotation(1'b0, 1'b0);
    give_words(2047);
    apb_check(8'h02, 8'h01, 1'b0);
    apb_check(8'h03, 8'h00, 1'b0);
    give_words(1);
    wait_core_seen(8'h01, 8'h00);
    apb_check(8'h03, 8'h01, 1'b0);
    apb_write(8'h03, 8'h01, 1'b0);

    // a swath and a pending set of no bands end a cycle apart, and give two toggles, each after the acknowledge
    commit_set(one_band);
    set_rotation(1'b0, 1'b1);
    commit_set(no_bands);
    wait_core_seen(8'h03, 8'h03);
    toggles_before = toggles;
    events_before = done_events;
    first = end_cycles.size();
    set_rotation(1'b1, 1'b1);
    set_rotation(1'b0, 1'b0);
    give_words(2048);
    wait_core_seen(8'h03, 8'h00);
    #1000;
    if (end_cycles.size() != first + 2 || end_cycles[first + 1] - end_cycles[first] != 1) begin
      fail("the two swaths did not end a cycle apart");
    end
    if (toggles != toggles_before + 2 || done_events != events_before + 2) begin
      fail($sformatf("two ends gave %0d toggles and %0d SWATH_DONE events", toggles - toggles_before,
                     done_events - events_before));
    end else if (!acknowledge_between(toggle_cycles[toggles - 2], toggle_cycles[toggles - 1])) begin
      fail("second toggle without the acknowledge of the first");
    end
    apb_check(8'h03, 8'h01, 1'b0);
    apb_write(8'h03, 8'h01, 1'b0);

    // ends that come while the acknowledge is held are sent as one more toggle
    @(negedge core_clock);
    acknowledge_kept = swath_done_acknowledge;
    acknowledge_held = 1'b1;
    toggles_before = toggles;
    for (int swath = 0; swath < 3; swath++) begin
      commit_set(no_bands);
      wait_core_seen(8'h01, 8'h00);
    end
    #1000;
    if (toggles != toggles_before + 1) begin
      fail($sformatf("three ends with the acknowledge held gave %0d toggles", toggles - toggles_before));
    end
    apb_check(8'h03, 8'h01, 1'b0);
    apb_write(8'h03, 8'h01, 1'b0);
    @(negedge core_clock);
    acknowledge_held = 1'b0;
    #1000;
    if (toggles != toggles_before + 2) begin
      fail($sformatf("the held ends gave %0d toggles after the acknowledge", toggles - toggles_before - 1));
    end
    apb_check(8'h03, 8'h01, 1'b0);
    if (expected_sets.size() != 0) begin
      fail("a committed set never started");
    end
  endtask

  // Each reset pin is pulsed at every 3 ns step through a commit handshake.
  task automatic test_handshake_resets();
    settings_t value;
    int core_accepts = 0;
    int core_rejects = 0;
    int apb_taken = 0;
    int apb_dropped = 0;
    int longest = 0;

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 480; offset += 3) begin
        logic [7:0] read_data;
        logic error;
        int waits;
        bit abandoned;
        logic [7:0] status;

        reset_all();
        expected_sets.delete();
        swaths_started = 0;
        wait_core_seen(8'h04, 8'h00);
        value = random_settings(1, 1'($urandom));
        apb_write(8'h07, value.background, 1'b0);
        apb_write(8'h08, 8'h01, 1'b0);
        apb_write(8'h06, {7'h00, value.direction}, 1'b0);
        expected_sets.push_back(register_settings);

        fork
          apb_access(1'b1, 8'h05, 8'h01, 1'b0, read_data, error, waits, abandoned);
          begin
            @(posedge apb_clock);
            #(offset);
            if (kind == 0) begin
              core_pin_n = 1'b0;
              link_pin_n = 1'b0;
              #200;
              core_pin_n = 1'b1;
              link_pin_n = 1'b1;
            end else begin
              apb_pin_n = 1'b0;
              #200;
              apb_pin_n = 1'b1;
            end
          end
        join
        #800;

        if (kind == 0) begin
          // completed, and no set held after the core reset
          longest = (waits > longest) ? waits : longest;
          if (abandoned) begin
            fail("commit abandoned without presetn");
          end
          if (error) begin
            core_rejects++;
          end else begin
            core_accepts++;
          end
          apb_check(8'h02, faulty("handshake") ? 8'h01 : 8'h00, 1'b0);
          apb_check(8'h03, {6'h00, error, 1'b0}, 1'b0);
        end else begin
          // taken with the set as written, or not taken
          apb_read(8'h02, status, error);
          if (swaths_started > 1) begin
            fail($sformatf("offset %0d: %0d swaths started", offset, swaths_started));
          end
          if (status !== {7'h00, swaths_started == 1}) begin
            fail($sformatf("offset %0d: STATUS 0x%02h after %0d starts", offset, status, swaths_started));
          end
          if (swaths_started == 1) begin
            apb_taken++;
          end else begin
            apb_dropped++;
          end
          apb_check(8'h07, 8'h00, 1'b0);
        end
      end
    end
    $display("core reset: %0d accepted, %0d rejected; presetn: %0d taken, %0d dropped", core_accepts,
             core_rejects, apb_taken, apb_dropped);
    $display("FIGURE commit_wait_states_with_core_reset %0d", longest);
    if (core_accepts == 0 || core_rejects == 0 || apb_taken == 0 || apb_dropped == 0) begin
      fail("the sweep missed an outcome");
    end
  endtask

  task automatic test_framing();
    settings_t sets [4];

    reset_all();
    wait_core_seen(8'h04, 8'h00);
    rotation_delay = 8000;
    tile_ready_rate = 60;
    pixel_ready_rate = 70;
    source_rate = 80;
    sets[0] = random_settings(3, 1'b0);
    sets[1] = random_settings(2, 1'b1);
    sets[2] = random_settings(0, 1'b1);
    sets[3] = random_settings(2, 1'b0);
    for (int swath = 0; swath < 4; swath++) begin
      add_swath(swath, sets[swath]);
    end
    if (faulty("framing")) begin
      expected_tiles[0].descriptor.position = ~expected_tiles[0].descriptor.position;
    end

    fork
      // commit each set once no set is pending
      for (int swath = 0; swath < 4; swath++) begin
        int waits;
        write_settings(sets[swath]);
        wait_core_seen(8'h02, 8'h00, 5000);
        expected_sets.push_back(sets[swath]);
        commit(1'b0, waits);
      end

      // end each swath once its descriptors and pixel words are through
      for (int swath = 0; swath < 4; swath++) begin
        int limit;
        limit = 0;
        while (swaths_started <= swath ||
               (expected_tiles.size() != 0 && expected_tiles[0].swath <= swath) ||
               (expected_pixels.size() != 0 && expected_pixels[0].swath <= swath)) begin
          @(posedge core_clock);
          limit++;
          if (limit > 100000) begin
            fail($sformatf("swath %0d stalls", swath));
            break;
          end
        end
        input_release = 1'b1;
        #2000;
        if (sets[swath].bands != 0 && swaths_started != swath + 1) begin
          fail("next swath started before the output words were counted");
        end
        beats_pending = 2048 * int'(sets[swath].bands);
        while (swaths_ended <= swath) @(posedge core_clock);
      end
    join

    #1000;
    if (expected_tiles.size() != 0 || expected_pixels.size() != 0 || word_swaths.size() != 0) begin
      fail($sformatf("%0d descriptors, %0d pixel words and %0d link words left", expected_tiles.size(),
                     expected_pixels.size(), word_swaths.size()));
    end
    $display("framing: %0d descriptors, %0d pixel words, %0d swaths, %0d ended on the last word, %0d on the input",
             tiles_received, pixels_received, swaths_ended, ends_on_words, ends_on_input);
    $display("positions with a count of 0, 1, 2, 3: %0d %0d %0d %0d; empty clips %0d, full clips %0d",
             positions_by_count[0], positions_by_count[1], positions_by_count[2], positions_by_count[3], clips_empty,
             clips_full);
    if (positions_by_count[0] == 0 || positions_by_count[1] == 0 || positions_by_count[2] == 0 ||
        positions_by_count[3] == 0 || clips_empty == 0 || clips_full == 0) begin
      fail("the link words missed a case");
    end
  endtask

  task automatic fill_source(input int count);
    for (int i = 0; i < count; i++) begin
      source_words.push_back(16'(source_accepted + source_words.size() + 1 + (faulty("link") && i == 100 ? 1 : 0)));
    end
  endtask

  task automatic test_link_rx();
    int startup [2];
    int window_start;
    int window_words;

    // li_ready after rst_n, over several release phases
    startup[0] = 1000;
    startup[1] = 0;
    rx_to_bench = 1'b1;
    for (int trial = 0; trial < 23; trial++) begin
      int low_cycles;
      core_pin_n = 1'b0;
      link_pin_n = 1'b0;
      apb_pin_n = 1'b0;
      #(200 + trial * 0.77);
      core_pin_n = 1'b1;
      link_pin_n = 1'b1;
      apb_pin_n = 1'b1;
      while (!li_ready_seen_high) @(posedge link_clock);
      low_cycles = li_ready_low_edges;
      startup[0] = (low_cycles < startup[0]) ? low_cycles : startup[0];
      startup[1] = (low_cycles > startup[1]) ? low_cycles : startup[1];
    end
    $display("FIGURE li_ready_low_cycles_min %0d", startup[0]);
    $display("FIGURE li_ready_low_cycles_max %0d", startup[1]);
    if (startup[0] < 4) begin
      fail("li_ready high within 4 li_clk cycles of the release");
    end

    // full rate, offered from the first cycle after the release
    core_pin_n = 1'b0;
    link_pin_n = 1'b0;
    #200;
    fill_source(6000);
    @(posedge link_clock);
    core_pin_n = 1'b1;
    link_pin_n = 1'b1;
    rx_last = 0;
    rx_gaps = 0;
    while (source_accepted < 200) @(posedge link_clock);
    window_start = source_accepted;
    repeat (1000) @(posedge link_clock);
    window_words = source_accepted - window_start;
    $display("FIGURE rx_words_per_1000_cycles %0d", window_words);
    if (window_words < 999) begin
      fail("input link below one word a cycle");
    end

    // back-pressure on both sides
    source_rate = 70;
    rx_ready_rate = 40;
    #20000;
    source_rate = 100;
    rx_ready_rate = 100;
    while (source_words.size() != 0) @(posedge link_clock);
    #1000;
    if (rx_last != source_accepted || rx_gaps != 0) begin
      fail($sformatf("rx: last word %0d of %0d accepted, %0d gaps", rx_last, source_accepted, rx_gaps));
    end
  endtask

  task automatic test_link_tx();
    int window_start;
    int window_words;

    reset_all();
    tx_limit = 1000000;
    lo_last = -1;
    lo_gaps = 0;
    tx_next = 0;
    while (lo_received < 200) @(posedge link_clock);
    window_start = lo_received;
    repeat (1000) @(posedge link_clock);
    window_words = lo_received - window_start;
    $display("FIGURE tx_words_per_1000_cycles %0d", window_words);
    if (window_words < 999) begin
      fail("output link below one word a cycle");
    end

    tx_rate = 60;
    lo_ready_rate = 50;
    #20000;
    tx_rate = 100;
    lo_ready_rate = 100;
    tx_limit = tx_next + 500;
    #10000;
    if (lo_last + 1 != tx_next || lo_gaps != 0) begin
      fail($sformatf("tx: last word %0d of %0d sent, %0d gaps", lo_last, tx_next, lo_gaps));
    end
  endtask

  // Each side of each FIFO is reset alone in mid-traffic, ten times.
  task automatic test_link_resets();
    int resets = 0;

    reset_all();
    rx_to_bench = 1'b1;
    rx_last = 0;
    rx_gaps = 0;
    lo_last = -1;
    lo_gaps = 0;
    tx_next = 0;
    tx_limit = 1000000;
    source_rate = 90;
    rx_ready_rate = 80;
    lo_ready_rate = 80;
    tx_rate = 90;
    fill_source(20000);
    for (int trial = 0; trial < 20; trial++) begin
      #(1000 + $urandom_range(2000));
      if (trial % 2 == 0) begin
        link_pin_n = 1'b0;
      end else begin
        core_pin_n = 1'b0;
      end
      #200;
      link_pin_n = 1'b1;
      core_pin_n = 1'b1;
      resets++;
    end
    #3000;
    source_words.delete();
    tx_limit = tx_next;
    #5000;
    $display("link resets: %0d, rx %0d words %0d gaps, tx %0d words %0d gaps", resets, rx_received, rx_gaps,
             lo_received, lo_gaps);
    if (rx_gaps > (faulty("resets") ? 0 : resets) || lo_gaps > (faulty("resets") ? 0 : resets)) begin
      fail("more gaps than resets");
    end
    if (rx_last != source_accepted || lo_last + 1 != tx_next) begin
      fail($sformatf("words lost after the last reset: rx %0d of %0d, tx %0d of %0d", rx_last, source_accepted,
                     lo_last + 1, tx_next));
    end
    if (rx_received < 2000 || lo_received < 2000) begin
      fail("too little traffic");
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "registers": test_registers();
      "commit": test_commit();
      "set_over_clear": test_set_over_clear();
      "handshake_resets": test_handshake_resets();
      "framing": test_framing();
      "swath_end": test_swath_end();
      "link_rx": test_link_rx();
      "link_tx": test_link_tx();
      "link_resets": test_link_resets();
      default: fail({"unknown test ", test_name});
    endcase
    #100;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
