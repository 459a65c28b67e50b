// Column shear: line-buffer writes, the address-and-conflict loop and the vertical two-tap interpolation.
module ovf_colshear (
  input  logic                         clock,
  input  logic                         reset_n,
  input  ovf_pkg::settings_t           settings,
  input  logic [15:0]                  write_data,      // row shear 1 pair
  input  logic [14:0]                  write_row,
  input  logic [6:0]                   write_column,
  input  logic                         write_valid,
  input  logic [14:0]                  check_row,       // row shear 1 segment to clear
  input  logic [6:0]                   check_column,
  input  logic [32:0]                  check_shift,
  input  logic                         check_valid,
  output logic                         check_allowed,
  input  logic [8:0]                   band_base,       // row shear 1 band start
  input  logic                         band_valid,
  output logic [15:0]                  out_data,        // vertical pairs for row shear 2
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic                         busy,
  output ovf_pkg::ram_request_t [15:0] bank_request,    // bank k: port A at 2k, port B at 2k+1
  input  logic [15:0][31:0]            bank_read
);

  import ovf_colshear_pkg::*;

  // Row shear 2 buffer. A credit is away for eight cycles, from the issue to the cycle after row shear 2 takes
  // the pair, so eight keep the loop issuing every cycle.
  localparam int DEPTH = 8;

  // SWATH STATE
  logic               active;
  logic               start;
  logic               clear;
  logic               started;             // line buffer full, or the whole swath written
  logic               writes_done;
  logic               reads_done;
  logic               drained;

  // LINE-BUFFER WRITES
  logic [3:0]         input_pair;          // pair of the segment arriving from row shear 1
  logic               input_last;
  logic [4:0]         word_first;          // word of the pair's left pixel
  logic [4:0]         word_second;
  logic [1:0]         lane_first;
  logic [1:0]         lane_second;
  logic               open_valid;          // word still collecting pixels of the segment
  logic [4:0]         open_word;
  logic [3:0]         open_lanes;
  logic [31:0]        open_data;
  logic               open_first;          // it holds the segment's first pixel
  logic               merge_join;
  logic [3:0]         merge_lanes;
  logic [31:0]        merge_data;
  logic               merge_first;
  logic               emit;
  logic               emit_second;
  logic [6:0]         segment_column;      // line-buffer column of the segment's first pixel
  logic               store_valid;
  logic [2:0]         store_bank [2];
  logic [8:0]         store_address [2];
  logic [3:0]         store_lanes [2];
  logic               store_second;        // the segment's last pixel alone in the next word
  logic               store_first;
  logic               store_end;
  logic [2:0]         store_count;         // pixels written
  logic [31:0]        store_word;
  logic [7:0]         store_pixel;         // the second word's pixel
  logic [5:0]         segment_columns;     // pixels of the segment being written already in the ports
  logic [4:0]         segment_row;
  logic [1:0]         segment_rank;
  logic [9:0]         segment_band;
  logic [31:0][6:0]   row_low;             // line-buffer column of band column 0, rows of the band being written
  logic [7:0][8:0]    base_table;          // column base of band b at entry b modulo 8
  logic [9:0]         bands_begun;

  // PAIR GENERATOR AND CLEARANCE
  pair_t              pair;
  logic               pair_valid;
  logic               pair_ready;
  logic [14:0]        pairs_row;
  logic [8:0]         pairs_start;
  logic signed [39:0] pairs_negated;
  logic               pairs_loaded;
  logic               pairs_done;
  logic               space_blocked;
  logic [14:0]        read_row;            // output row the loop issues
  logic [8:0]         read_start;
  logic signed [39:0] read_negated;
  logic [5:0]         read_pair;           // its pairs already issued

  // QUEUE
  pair_t              queue [2];
  logic [1:0]         queue_count;
  logic               push;
  pair_t              head;
  logic               head_valid;

  // ADDRESS-AND-CONFLICT LOOP
  logic [1:0]         bank_group;
  logic [2:0]         bank_a;              // rows low and high
  logic [2:0]         bank_b;              // row middle
  logic [6:0]         row_middle;
  logic [6:0]         row_high;
  logic [8:0]         address_low;
  logic [8:0]         address_middle;
  logic [8:0]         address_high;
  logic [8:0]         address_single;
  logic               dual;                // rows low and high: both ports of bank A
  logic               single;
  logic [1:0]         hit_a;
  logic [1:0]         hit_b;
  logic               conflict;
  logic               issue;
  logic [3:0]         credits;

  // BANK PORTS
  logic [7:0]         port_a_enable;
  logic [7:0]         port_a_write;
  logic [8:0]         port_a_address [8];
  logic [3:0]         port_a_lanes [8];
  logic [7:0]         port_b_enable;
  logic [8:0]         port_b_address [8];
  logic [31:0]        write_word;
  logic [7:0]         write_pixel;
  logic [7:0]         port_a_second;       // the bank takes the second word

  // READ PIPELINE
  typedef struct packed {
    logic       valid;
    logic [2:0] bank_a;
    logic       dual;
    logic       upper_byte;
    logic       upper0;
    logic       upper1;
    logic [6:0] phase0;
    logic [6:0] phase1;
    logic [3:0] fill;
  } read_t;

  read_t              read_request;
  read_t              read_access;
  read_t              read_capture;
  logic [31:0]        read_word [16];
  logic [31:0]        word_low;
  logic [31:0]        word_middle;
  logic [31:0]        word_high;
  logic [7:0]         byte_low [2];
  logic [7:0]         byte_middle [2];
  logic [7:0]         byte_high [2];
  logic               tap_valid;
  logic [7:0]         tap_a [2];
  logic [7:0]         tap_b [2];
  logic [6:0]         tap_phase [2];
  logic               product_valid;
  logic [14:0]        product_a [2];
  logic [14:0]        product_b [2];
  logic               result_valid;
  logic [7:0]         result [2];
  logic [14:0]        sum [2];

  // ROW SHEAR 2 BUFFER
  logic [15:0]        fifo_data [DEPTH];
  logic [2:0]         fifo_write_index;
  logic [2:0]         fifo_read_index;
  logic [3:0]         fifo_count;
  logic               fifo_write;
  logic               fifo_pop;

  // SWATH STATE
  assign start = write_valid && !active;
  assign writes_done = (segment_band == settings.bands);
  assign reads_done = pairs_done && (queue_count == 2'd0);
  assign drained = !read_request.valid && !read_access.valid && !read_capture.valid && !tap_valid
                   && !product_valid && !result_valid && (fifo_count == 4'd0);
  assign clear = active && writes_done && reads_done && drained && !store_valid && !write_valid && !open_valid;
  assign busy = active;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      started <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
      started <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end
      // The loop waits for a full line buffer, so that the rows it reads ahead of the writer cover a band.
      if (active && pairs_loaded && (space_blocked || writes_done)) begin
        started <= 1'b1;
      end
    end
  end

  // LINE-BUFFER WRITES
  // Row shear 1 pairs start at any column. They are gathered into words, written when lane 3 is filled or the
  // segment ends, so a bank port is taken about once for four pixels. A segment whose first column is not a
  // multiple of four shares its end words with its neighbours, and each writes only its own lanes. The last
  // pair of a segment at column 4k + 3 closes two words at once, in two banks.
  assign input_last = (input_pair == 4'd15);
  assign word_first = write_column[6:2];
  assign word_second = word_first + 5'd1;
  assign lane_first = write_column[1:0];
  assign lane_second = lane_first + 2'd1;
  assign merge_join = open_valid && (open_word == word_first) && (input_pair != 4'd0);
  assign merge_first = merge_join ? open_first : (input_pair == 4'd0);
  assign emit = write_valid && (merge_lanes[3] || input_last);
  assign emit_second = write_valid && (lane_first == 2'd3) && input_last;

  always_comb begin
    merge_lanes = merge_join ? open_lanes : 4'b0000;
    merge_data = open_data;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_first == 2'(lane)) begin
        merge_lanes[lane] = 1'b1;
        merge_data[8*lane +: 8] = write_data[7:0];
      end
      if ((lane_second == 2'(lane)) && (lane_first != 2'd3)) begin
        merge_lanes[lane] = 1'b1;
        merge_data[8*lane +: 8] = write_data[15:8];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_pair <= '0;
      open_valid <= 1'b0;
      open_word <= '0;
      open_lanes <= '0;
      open_data <= '0;
      open_first <= 1'b0;
      segment_column <= '0;
    end else if (write_valid) begin
      input_pair <= input_pair + 4'd1;
      if (input_pair == 4'd0) begin
        segment_column <= write_column;
      end
      if ((lane_first == 2'd3) && !input_last) begin
        open_valid <= 1'b1;
        open_word <= word_second;
        open_lanes <= 4'b0001;
        open_data[7:0] <= write_data[15:8];
        open_first <= 1'b0;
      end else if (!merge_lanes[3] && !input_last) begin
        open_valid <= 1'b1;
        open_word <= word_first;
        open_lanes <= merge_lanes;
        open_data <= merge_data;
        open_first <= merge_first;
      end else begin
        open_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      store_valid <= 1'b0;
      store_second <= 1'b0;
    end else begin
      store_valid <= emit;
      store_second <= emit_second;
    end
  end

  always_ff @(posedge clock) begin
    if (emit) begin
      store_bank[0] <= {write_row[0], word_first[1:0]};
      store_bank[1] <= {write_row[0], word_second[1:0]};
      store_address[0] <= {write_row[6:1], word_first[4:2]};
      store_address[1] <= {write_row[6:1], word_second[4:2]};
      store_lanes[0] <= merge_lanes;
      store_lanes[1] <= 4'b0001;
      store_word <= merge_data;
      store_pixel <= write_data[15:8];
      store_first <= merge_first;
      store_end <= input_last;
      store_count <= 3'(merge_lanes[0]) + 3'(merge_lanes[1]) + 3'(merge_lanes[2]) + 3'(merge_lanes[3]) + 3'(emit_second);
    end
  end

  // WRITE PROGRESS
  // A segment counts as written once its last word is in the port flops, and its leading pixels once theirs
  // are. Its band column 0 is recorded from the first position of each band.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      segment_columns <= '0;
      segment_row <= '0;
      segment_rank <= '0;
      segment_band <= '0;
      row_low <= '0;
    end else if (clear) begin
      segment_columns <= '0;
      segment_row <= '0;
      segment_rank <= '0;
      segment_band <= '0;
    end else if (store_valid) begin
      segment_columns <= segment_columns + 6'(store_count);
      if (store_first && (segment_rank == 2'd0)) begin
        row_low[segment_row] <= segment_column - (settings.direction ? 7'd96 : 7'd0);
      end
      if (store_end) begin
        segment_columns <= '0;
        segment_row <= segment_row + 5'd1;
        if (segment_row == 5'd31) begin
          segment_rank <= segment_rank + 2'd1;
          if (segment_rank == 2'd3) begin
            segment_band <= segment_band + 10'd1;
          end
        end
      end
    end
  end

  // BAND BASES
  // Row shear 1 gives each band's base at the band's first beat, before any of its writes. Eight entries cover
  // the four bands the line buffer holds and the one being written.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      base_table <= '0;
      bands_begun <= '0;
    end else if (clear) begin
      bands_begun <= '0;
    end else if (band_valid) begin
      base_table[bands_begun[2:0]] <= band_base;
      bands_begun <= bands_begun + 10'd1;
    end
  end

  // PAIRS AND CLEARANCE
  ovf_colshear_pairs u_pairs (
    .clock           (clock),
    .reset_n         (reset_n),
    .settings        (settings),
    .start           (start),
    .clear           (clear),
    .written_band    (segment_band),
    .written_rank    (segment_rank),
    .written_row     (segment_row),
    .written_columns (segment_columns),
    .row_low         (row_low),
    .base_table      (base_table),
    .bands_begun     (bands_begun),
    .pair            (pair),
    .pair_valid      (pair_valid),
    .pair_ready      (pair_ready),
    .row             (pairs_row),
    .row_start       (pairs_start),
    .row_negated     (pairs_negated),
    .row_loaded      (pairs_loaded),
    .done            (pairs_done)
  );

  ovf_colshear_space u_space (
    .clock         (clock),
    .reset_n       (reset_n),
    .settings      (settings),
    .clear         (clear),
    .read_row      (read_row),
    .read_start    (read_start),
    .read_negated  (read_negated),
    .read_pair     (read_pair),
    .read_valid    (pairs_loaded),
    .free          (reads_done),
    .closed        (active && writes_done),
    .check_row     (check_row),
    .check_column  (check_column),
    .check_shift   (check_shift),
    .base_table    (base_table),
    .check_valid   (check_valid),
    .check_allowed (check_allowed),
    .check_blocked (space_blocked)
  );

  // QUEUE
  assign pair_ready = (queue_count != 2'd2);
  assign push = pair_valid && pair_ready;
  assign head = queue[0];
  assign head_valid = (queue_count != 2'd0);

  always_ff @(posedge clock) begin
    if (issue) begin
      queue[0] <= (queue_count == 2'd2) ? queue[1] : pair;
      queue[1] <= pair;
    end else if (push) begin
      queue[queue_count[0]] <= pair;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else if (clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(issue);
    end
  end

  // ADDRESS-AND-CONFLICT LOOP
  // Writes own port A of their banks. A read takes port B, or both ports when rows low and high meet in bank A,
  // and waits while a write holds a port it needs or writes the address it reads.
  assign bank_group = head.column[3:2];
  assign bank_a = {head.row_low[0], bank_group};
  assign bank_b = {!head.row_low[0], bank_group};
  assign row_middle = head.row_low + 7'd1;
  assign row_high = head.row_low + 7'd2;
  assign address_low = {head.row_low[6:1], head.column[6:4]};
  assign address_middle = {row_middle[6:1], head.column[6:4]};
  assign address_high = {row_high[6:1], head.column[6:4]};
  assign dual = head.read_low && head.read_high;
  assign single = head.read_low ^ head.read_high;
  assign address_single = head.read_low ? address_low : address_high;

  for (genvar j = 0; j < 2; j++) begin : hits
    logic present;
    assign present = (j == 0) ? store_valid : store_second;
    assign hit_a[j] = present && (store_bank[j] == bank_a);
    assign hit_b[j] = present && (store_bank[j] == bank_b);
  end

  assign conflict = (dual && (hit_a != 2'b00))
                    || (single && ((hit_a[0] && (store_address[0] == address_single))
                                   || (hit_a[1] && (store_address[1] == address_single))))
                    || (head.read_middle && ((hit_b[0] && (store_address[0] == address_middle))
                                             || (hit_b[1] && (store_address[1] == address_middle))));
  assign issue = started && head_valid && (credits != 4'd0) && !conflict;

  // BANK PORTS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_a_enable <= '0;
      port_a_write <= '0;
      port_b_enable <= '0;
      for (int k = 0; k < 8; k++) begin
        port_a_address[k] <= '0;
        port_a_lanes[k] <= '0;
        port_b_address[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (store_valid && (store_bank[0] == 3'(k))) begin
          port_a_enable[k] <= 1'b1;
          port_a_write[k] <= 1'b1;
          port_a_address[k] <= store_address[0];
          port_a_lanes[k] <= store_lanes[0];
        end else if (store_second && (store_bank[1] == 3'(k))) begin
          port_a_enable[k] <= 1'b1;
          port_a_write[k] <= 1'b1;
          port_a_address[k] <= store_address[1];
          port_a_lanes[k] <= store_lanes[1];
        end else if (issue && dual && (bank_a == 3'(k))) begin
          port_a_enable[k] <= 1'b1;
          port_a_write[k] <= 1'b0;
          port_a_address[k] <= address_low;
          port_a_lanes[k] <= '0;
        end else begin
          port_a_enable[k] <= 1'b0;
          port_a_write[k] <= 1'b0;
          port_a_lanes[k] <= '0;
        end

        if (issue && (single || dual) && (bank_a == 3'(k))) begin
          port_b_enable[k] <= 1'b1;
          port_b_address[k] <= dual ? address_high : address_single;
        end else if (issue && head.read_middle && (bank_b == 3'(k))) begin
          port_b_enable[k] <= 1'b1;
          port_b_address[k] <= address_middle;
        end else begin
          port_b_enable[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    write_word <= store_word;
    write_pixel <= store_pixel;
    for (int k = 0; k < 8; k++) begin
      port_a_second[k] <= store_second && (store_bank[1] == 3'(k));
    end
  end

  for (genvar k = 0; k < 8; k++) begin : ports
    always_comb begin
      bank_request[2*k].enable = port_a_enable[k];
      bank_request[2*k].write = port_a_write[k];
      bank_request[2*k].read = port_a_enable[k] && !port_a_write[k];
      bank_request[2*k].address = port_a_address[k];
      bank_request[2*k].data = {write_word[31:8], port_a_second[k] ? write_pixel : write_word[7:0]};
      bank_request[2*k].mask = {{8{port_a_lanes[k][3]}}, {8{port_a_lanes[k][2]}},
                                {8{port_a_lanes[k][1]}}, {8{port_a_lanes[k][0]}}};
      bank_request[2*k+1].enable = port_b_enable[k];
      bank_request[2*k+1].write = 1'b0;
      bank_request[2*k+1].read = port_b_enable[k];
      bank_request[2*k+1].address = port_b_address[k];
      bank_request[2*k+1].data = '0;
      bank_request[2*k+1].mask = '0;
    end
  end

  // ISSUED ROW
  // The generator runs at most eight pairs ahead of the loop, so when the loop issues a row's first pair the
  // generator still holds that row.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_row <= '0;
      read_start <= '0;
      read_negated <= '0;
      read_pair <= '0;
    end else if (!started || (issue && head.first)) begin
      read_row <= pairs_row;
      read_start <= pairs_start;
      read_negated <= pairs_negated;
      read_pair <= {5'd0, issue};
    end else if (issue) begin
      read_pair <= read_pair + 6'd1;
    end
  end

  // CREDITS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      credits <= 4'(DEPTH);
    end else begin
      credits <= credits - 4'(issue) + 4'(fifo_pop);
    end
  end

  // READ PIPELINE
  // Issue, SRAM access, the word flops at the banks, tap select, multiply, round and the row shear 2 buffer:
  // fixed latency and no enable after the issue.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= '0;
      read_access <= '0;
      read_capture <= '0;
    end else begin
      read_request.valid <= issue;
      read_request.bank_a <= bank_a;
      read_request.dual <= dual;
      read_request.upper_byte <= head.column[1];
      read_request.upper0 <= head.upper0;
      read_request.upper1 <= head.upper1;
      read_request.phase0 <= head.phase0;
      read_request.phase1 <= head.phase1;
      read_request.fill <= head.fill;
      read_access <= read_request;
      read_capture <= read_access;
    end
  end

  // Every DOUT bit goes straight into a flop.
  always_ff @(posedge clock) begin
    for (int i = 0; i < 16; i++) begin
      read_word[i] <= bank_read[i];
    end
  end

  // TAP SELECT
  assign word_low = read_capture.dual ? read_word[2*read_capture.bank_a] : read_word[2*read_capture.bank_a + 1];
  assign word_high = read_word[2*read_capture.bank_a + 1];
  assign word_middle = read_word[2*{!read_capture.bank_a[2], read_capture.bank_a[1:0]} + 1];

  for (genvar i = 0; i < 2; i++) begin : lanes
    assign byte_low[i] = word_low[{read_capture.upper_byte, 1'(i), 3'd0} +: 8];
    assign byte_middle[i] = word_middle[{read_capture.upper_byte, 1'(i), 3'd0} +: 8];
    assign byte_high[i] = word_high[{read_capture.upper_byte, 1'(i), 3'd0} +: 8];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      tap_valid <= read_capture.valid;
      product_valid <= tap_valid;
      result_valid <= product_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (read_capture.fill[0]) begin
      tap_a[0] <= settings.background;
    end else begin
      tap_a[0] <= read_capture.upper0 ? byte_middle[0] : byte_low[0];
    end
    if (read_capture.fill[1]) begin
      tap_b[0] <= settings.background;
    end else begin
      tap_b[0] <= read_capture.upper0 ? byte_high[0] : byte_middle[0];
    end
    if (read_capture.fill[2]) begin
      tap_a[1] <= settings.background;
    end else begin
      tap_a[1] <= read_capture.upper1 ? byte_middle[1] : byte_low[1];
    end
    if (read_capture.fill[3]) begin
      tap_b[1] <= settings.background;
    end else begin
      tap_b[1] <= read_capture.upper1 ? byte_high[1] : byte_middle[1];
    end
    tap_phase[0] <= read_capture.phase0;
    tap_phase[1] <= read_capture.phase1;
  end

  // INTERPOLATION
  for (genvar i = 0; i < 2; i++) begin : interpolate
    logic [6:0] weight;

    assign weight = 7'd64 - tap_phase[i];
    assign sum[i] = product_a[i] + product_b[i] + 15'd32;

    always_ff @(posedge clock) begin
      product_a[i] <= tap_a[i] * weight;
      product_b[i] <= tap_b[i] * tap_phase[i];
      result[i] <= sum[i][13:6];
    end
  end

  // ROW SHEAR 2 BUFFER
  assign fifo_write = result_valid;
  assign fifo_pop = out_valid && out_ready;
  assign out_valid = (fifo_count != 4'd0);
  assign out_data = fifo_data[fifo_read_index];

  always_ff @(posedge clock) begin
    if (fifo_write) begin
      fifo_data[fifo_write_index] <= {result[1], result[0]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo_write_index <= '0;
      fifo_read_index <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        fifo_write_index <= fifo_write_index + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_index <= fifo_read_index + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_write) - 4'(fifo_pop);
    end
  end

  // READ LATENCY
  // The loop issues only against credits, so a read reaches the row shear 2 buffer six edges after its issue,
  // seven cycles counting the issue, and always finds a free entry.
  assert property (@(posedge clock) disable iff (!reset_n)
                   $past(issue, 6) |-> (fifo_write && ((fifo_count != 4'(DEPTH)) || fifo_pop)));

endmodule
