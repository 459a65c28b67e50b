// Quarter-turn transposer: ping-pong 32x32 page tiles in two two-port RAMs.
module ovf_xpose (
  input  logic                  clock,
  input  logic                  reset_n,
  input  ovf_pkg::tile_t        tile,
  input  logic                  tile_valid,
  output logic                  tile_ready,
  input  logic [15:0]           pixel_data,
  input  logic                  pixel_valid,
  output logic                  pixel_ready,
  output ovf_pkg::tile_t        out_tile,     // held for every beat of the tile
  output logic [15:0]           out_data,     // sheet-frame pixel pair
  output logic [1:0]            out_inside,   // pixel inside the page clip
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_valid,
  input  logic                  out_ready,
  output ovf_pkg::ram_request_t ram0_a,
  output ovf_pkg::ram_request_t ram0_b,
  output ovf_pkg::ram_request_t ram1_a,
  output ovf_pkg::ram_request_t ram1_b,
  input  logic [31:0]           ram0_read_a,
  input  logic [31:0]           ram0_read_b,
  input  logic [31:0]           ram1_read_a,
  input  logic [31:0]           ram1_read_b
);

  import ovf_pkg::*;

  // Descriptors queued, and beats from read issue to the output. Three beats are in the read pipeline, so four
  // keep the output busy every cycle.
  localparam int DEPTH = 4;

  typedef struct packed {
    logic       valid;
    logic       ram;
    logic [1:0] byte_even;
    logic [1:0] byte_odd;
    logic [1:0] clip;         // pixel inside the page clip
    logic       first;
    logic       last;
  } beat_t;

  // DESCRIPTOR QUEUE
  tile_t      queue_tile [DEPTH];
  logic       queue_ram [DEPTH];
  logic [2:0] queue_tail;         // pointers carry a wrap bit
  logic [2:0] queue_issue;
  logic [2:0] queue_head;
  logic       queue_full;

  // PAGE TILE WRITE
  logic       write_select;       // RAM for the next page tile
  logic       writing;
  logic       write_ram;
  logic [4:0] write_row;
  logic [3:0] write_pair;
  logic [3:0] clip_pair_first;
  logic [3:0] clip_pair_last;
  logic [4:0] clip_row_last;
  logic       clip_empty;
  logic       tile_take;
  logic       page_take;
  logic       pixel_take;
  logic       pixel_final;
  logic [1:0] ram_busy;           // allocated until its last read is issued
  logic [1:0] ram_full;           // written, waiting to be read

  // READ ISSUE
  tile_t      issue_tile;
  logic       issue_ram;
  logic       issue_ready;
  logic       issue_go;
  logic       issue_final;
  logic       issue_release;
  logic [4:0] sheet_row;
  logic [3:0] sheet_pair;
  logic [4:0] column_even;
  logic [4:0] column_odd;
  logic       swap;
  logic       row_invert;
  logic       column_invert;
  logic [4:0] page_row_even;
  logic [4:0] page_row_odd;
  logic [4:0] page_column_even;
  logic [4:0] page_column_odd;
  logic       inside_even;
  logic       inside_odd;
  logic [2:0] tokens;             // beats issued and not yet taken at the output
  beat_t      beat_issue;
  beat_t      beat_request;
  beat_t      beat_access;
  beat_t      beat_capture;

  // RAM PORTS
  logic [1:0]  write_hit;
  logic [1:0]  read_hit;
  logic [1:0]  a_enable;
  logic [1:0]  a_write;
  logic [7:0]  a_address [2];
  logic [1:0]  b_enable;
  logic [7:0]  b_address;
  logic [15:0] write_word;
  logic        write_upper;
  logic [31:0] capture0_a;
  logic [31:0] capture0_b;
  logic [31:0] capture1_a;
  logic [31:0] capture1_b;

  // OUTPUT BUFFER
  logic [15:0] fifo_data [DEPTH];
  logic [1:0]  fifo_inside [DEPTH];
  logic        fifo_first [DEPTH];
  logic        fifo_last [DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [31:0] word_even;
  logic [31:0] word_odd;
  logic [7:0]  pixel_even;
  logic [7:0]  pixel_odd;
  logic        pop;

  // DESCRIPTOR INTAKE

  assign queue_full = (queue_tail[1:0] == queue_head[1:0]) && (queue_tail[2] != queue_head[2]);

  // An empty position also waits for the RAM that write_select names. Its beat cannot leave before that RAM's
  // page tile anyway, so no beat is delayed and tile_ready does not depend on the descriptor.
  assign tile_ready = !writing && !queue_full && !ram_busy[write_select];
  assign tile_take = tile_valid && tile_ready;
  assign page_take = tile_take && !tile.empty;
  assign clip_empty = (tile.pair_first > tile.pair_last) || (tile.row_first > tile.row_last);

  always_ff @(posedge clock) begin
    if (tile_take) begin
      queue_tile[queue_tail[1:0]] <= tile;
      queue_ram[queue_tail[1:0]] <= write_select;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_tail <= '0;
    end else if (tile_take) begin
      queue_tail <= queue_tail + 3'd1;
    end
  end

  // PIXEL WRITE

  assign pixel_ready = writing;
  assign pixel_take = pixel_valid && writing;
  assign pixel_final = (write_pair == clip_pair_last) && (write_row == clip_row_last);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writing <= 1'b0;
      write_select <= 1'b0;
      write_ram <= 1'b0;
      write_row <= '0;
      write_pair <= '0;
      clip_pair_first <= '0;
      clip_pair_last <= '0;
      clip_row_last <= '0;
    end else if (page_take) begin
      writing <= !clip_empty;
      write_select <= !write_select;
      write_ram <= write_select;
      write_row <= tile.row_first;
      write_pair <= tile.pair_first;
      clip_pair_first <= tile.pair_first;
      clip_pair_last <= tile.pair_last;
      clip_row_last <= tile.row_last;
    end else if (pixel_take) begin
      if (pixel_final) begin
        writing <= 1'b0;
      end
      if (write_pair == clip_pair_last) begin
        write_pair <= clip_pair_first;
        write_row <= write_row + 5'd1;
      end else begin
        write_pair <= write_pair + 4'd1;
      end
    end
  end

  // RAM STATE

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ram_busy <= '0;
      ram_full <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (page_take && write_select == 1'(i)) begin
          ram_busy[i] <= 1'b1;
          ram_full[i] <= clip_empty;
        end else if (pixel_take && pixel_final && write_ram == 1'(i)) begin
          ram_full[i] <= 1'b1;
        end else if (issue_release && issue_ram == 1'(i)) begin
          ram_busy[i] <= 1'b0;
          ram_full[i] <= 1'b0;
        end
      end
    end
  end

  // READ ISSUE

  assign issue_tile = queue_tile[queue_issue[1:0]];
  assign issue_ram = queue_ram[queue_issue[1:0]];
  assign issue_ready = (queue_issue != queue_tail) && (issue_tile.empty || ram_full[issue_ram]);
  assign issue_go = issue_ready && ((tokens != 3'(DEPTH)) || pop);
  assign issue_final = issue_tile.empty || ((&sheet_row) && (&sheet_pair));
  assign issue_release = issue_go && issue_final && !issue_tile.empty;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_issue <= '0;
      sheet_row <= '0;
      sheet_pair <= '0;
    end else if (issue_go) begin
      if (issue_final) begin
        queue_issue <= queue_issue + 3'd1;
      end
      if (!issue_tile.empty) begin
        sheet_pair <= sheet_pair + 4'd1;
      end
      if (!issue_tile.empty && (&sheet_pair)) begin
        sheet_row <= sheet_row + 5'd1;
      end
    end
  end

  // QUARTER TURN

  // Sheet (r, c) takes page (r, c), (31-c, r), (31-r, 31-c) or (c, 31-r) for turns 0 to 3, and 31 - x is ~x.
  // A mirror then takes page column 31 - pc.
  assign column_even = {sheet_pair, 1'b0};
  assign column_odd = {sheet_pair, 1'b1};
  assign swap = issue_tile.turn[0];
  assign row_invert = issue_tile.turn[0] ^ issue_tile.turn[1];
  assign column_invert = issue_tile.turn[1] ^ issue_tile.mirror;

  assign page_row_even = (swap ? column_even : sheet_row) ^ {5{row_invert}};
  assign page_row_odd = (swap ? column_odd : sheet_row) ^ {5{row_invert}};
  assign page_column_even = (swap ? sheet_row : column_even) ^ {5{column_invert}};
  assign page_column_odd = (swap ? sheet_row : column_odd) ^ {5{column_invert}};

  // CLIP FLAGS

  assign inside_even = (page_row_even >= issue_tile.row_first)
                    && (page_row_even <= issue_tile.row_last)
                    && (page_column_even[4:1] >= issue_tile.pair_first)
                    && (page_column_even[4:1] <= issue_tile.pair_last);
  assign inside_odd = (page_row_odd >= issue_tile.row_first)
                   && (page_row_odd <= issue_tile.row_last)
                   && (page_column_odd[4:1] >= issue_tile.pair_first)
                   && (page_column_odd[4:1] <= issue_tile.pair_last);

  assign beat_issue.valid = issue_go;
  assign beat_issue.ram = issue_ram;
  assign beat_issue.byte_even = page_column_even[1:0];
  assign beat_issue.byte_odd = page_column_odd[1:0];
  assign beat_issue.clip = issue_tile.empty ? 2'b00 : {inside_odd, inside_even};
  assign beat_issue.first = issue_tile.empty || ((sheet_row == 5'd0) && (sheet_pair == 4'd0));
  assign beat_issue.last = issue_final;

  // READ PIPELINE

  // A beat goes from issue to the output buffer in three cycles and never waits on the way, since the tokens
  // hold a place for it. The RAM output holds until the next read, so the capture flops need no enable.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_request <= '0;
      beat_access <= '0;
      beat_capture <= '0;
    end else begin
      beat_request <= beat_issue;
      beat_access <= beat_request;
      beat_capture <= beat_access;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tokens <= '0;
    end else if (issue_go && !pop) begin
      tokens <= tokens + 3'd1;
    end else if (pop && !issue_go) begin
      tokens <= tokens - 3'd1;
    end
  end

  // RAM REQUESTS

  assign write_hit = {pixel_take && write_ram, pixel_take && !write_ram};
  assign read_hit = {issue_go && !issue_tile.empty && issue_ram, issue_go && !issue_tile.empty && !issue_ram};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a_enable <= '0;
      a_write <= '0;
      b_enable <= '0;
    end else begin
      a_enable <= write_hit | read_hit;
      a_write <= write_hit;
      b_enable <= read_hit;
    end
  end

  always_ff @(posedge clock) begin
    a_address[0] <= write_hit[0] ? {write_row, write_pair[3:1]} : {page_row_even, page_column_even[4:2]};
    a_address[1] <= write_hit[1] ? {write_row, write_pair[3:1]} : {page_row_even, page_column_even[4:2]};
    b_address <= {page_row_odd, page_column_odd[4:2]};
    write_word <= pixel_data;
    write_upper <= write_pair[0];
  end

  assign ram0_a = '{
    enable: a_enable[0],
    write: a_write[0],
    read: !a_write[0],
    address: {1'b0, a_address[0]},
    data: {write_word, write_word},
    mask: {{16{write_upper}}, {16{!write_upper}}}
  };
  assign ram1_a = '{
    enable: a_enable[1],
    write: a_write[1],
    read: !a_write[1],
    address: {1'b0, a_address[1]},
    data: {write_word, write_word},
    mask: {{16{write_upper}}, {16{!write_upper}}}
  };
  assign ram0_b = '{
    enable: b_enable[0],
    write: 1'b0,
    read: 1'b1,
    address: {1'b0, b_address},
    data: '0,
    mask: '0
  };
  assign ram1_b = '{
    enable: b_enable[1],
    write: 1'b0,
    read: 1'b1,
    address: {1'b0, b_address},
    data: '0,
    mask: '0
  };

  // READ CAPTURE

  always_ff @(posedge clock) begin
    capture0_a <= ram0_read_a;
    capture0_b <= ram0_read_b;
    capture1_a <= ram1_read_a;
    capture1_b <= ram1_read_b;
  end

  // PIXEL SELECT

  assign word_even = beat_capture.ram ? capture1_a : capture0_a;
  assign word_odd = beat_capture.ram ? capture1_b : capture0_b;
  assign pixel_even = word_even[8*beat_capture.byte_even +: 8];
  assign pixel_odd = word_odd[8*beat_capture.byte_odd +: 8];

  // OUTPUT BUFFER

  always_ff @(posedge clock) begin
    if (beat_capture.valid) begin
      fifo_data[fifo_write[1:0]] <= {pixel_odd, pixel_even};
      fifo_inside[fifo_write[1:0]] <= beat_capture.clip;
      fifo_first[fifo_write[1:0]] <= beat_capture.first;
      fifo_last[fifo_write[1:0]] <= beat_capture.last;
    end
  end

  assign out_valid = fifo_write != fifo_read;
  assign pop = out_valid && out_ready;
  assign out_data = fifo_data[fifo_read[1:0]];
  assign out_inside = fifo_inside[fifo_read[1:0]];
  assign out_first = fifo_first[fifo_read[1:0]];
  assign out_last = fifo_last[fifo_read[1:0]];
  assign out_tile = queue_tile[queue_head[1:0]];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      queue_head <= '0;
    end else begin
      if (beat_capture.valid) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      if (pop && out_last) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  // CHECKS

  assert property (@(posedge clock) disable iff (!reset_n) (write_hit & read_hit) == 2'b00)
    else $error("transposer RAM written and read in one cycle");
  assert property (@(posedge clock) disable iff (!reset_n)
                   !(beat_capture.valid && (fifo_write[1:0] == fifo_read[1:0]) && (fifo_write[2] != fifo_read[2])))
    else $error("transposer output buffer overflow");

endmodule
