// Compositor: clip, background fill and merge of page tiles in the sheet tile buffer.
module ovf_comp (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [7:0]            background,
  input  ovf_pkg::tile_t        in_tile,
  input  logic [15:0]           in_data,
  input  logic [1:0]            in_inside,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic                  in_valid,
  output logic                  in_ready,
  output ovf_pkg::tile_t        out_tile,     // position, base and band marks, held for the position
  output logic [15:0]           out_data,     // sheet tile rows, 16 beats a row, 32 rows
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_valid,
  input  logic                  out_ready,
  output ovf_pkg::ram_request_t ram0,
  output ovf_pkg::ram_request_t ram1,
  input  logic [31:0]           ram0_read,
  input  logic [31:0]           ram1_read
);

  import ovf_pkg::*;

  // Positions queued for streaming, and beats from read issue to the output. Three beats are in the read
  // pipeline, so four keep the output busy every cycle.
  localparam int DEPTH = 4;

  typedef struct packed {
    logic               empty;
    logic               ram;
    logic [1:0]         position;
    logic               band_first;
    logic               band_last;
    logic               swath_last;
    logic signed [15:0] base;
  } position_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] address;
    logic [1:0] rule;
    logic       done;       // last word of the position
  } update_t;

  typedef struct packed {
    logic valid;
    logic ram;
    logic empty;
    logic upper;
    logic first;
    logic last;
  } beat_t;

  function automatic logic [7:0] blend(input logic [1:0] rule, input logic [7:0] old_pixel,
                                       input logic [7:0] new_pixel);
    logic [8:0] sum;
    sum = {1'b0, old_pixel} + {1'b0, new_pixel} + 9'd1;
    case (rule)
      RULE_REPLACE: return new_pixel;
      RULE_MAX: return (old_pixel > new_pixel) ? old_pixel : new_pixel;
      RULE_MIN: return (old_pixel < new_pixel) ? old_pixel : new_pixel;
      default: return sum[8:1];
    endcase
  endfunction

  // MERGE STATE
  logic       position_open;     // page tiles of a position are arriving
  logic       position_closing;  // last read-modify-write words still in flight
  logic       later_tile;        // the next page tile merges by read-modify-write
  logic       merge_ram;
  logic       next_ram;
  logic [8:0] beat;              // beat within the page tile
  logic [1:0] ram_busy;          // from the position's first beat to its last read for streaming
  position_t  position_hold;
  position_t  in_position;
  logic       start_ready;
  logic       take;
  logic       start_empty;
  logic       start_page;
  logic       page_beat;
  logic       fill_write;
  logic       fill_ram;
  logic       update_read;
  logic       update_write;
  logic       update_close;
  logic       fill_close;
  logic [7:0] fill_even;
  logic [7:0] fill_odd;

  // READ-MODIFY-WRITE
  logic [31:0] slot_data [2];    // new pixels of a word, by word parity
  logic [3:0]  slot_inside [2];
  update_t     update_issue;
  update_t     update_request;
  update_t     update_access;
  update_t     update_capture;
  logic [31:0] old_word;
  logic [31:0] new_word;
  logic [3:0]  new_inside;
  logic [31:0] merged_word;

  // POSITION QUEUE
  position_t  queue [DEPTH];
  logic [2:0] queue_tail;        // pointers carry a wrap bit
  logic [2:0] queue_issue;
  logic [2:0] queue_head;
  logic       queue_full;
  logic       push;
  position_t  push_entry;

  // STREAM
  position_t  stream_entry;
  logic       stream_go;
  logic       stream_read;
  logic       stream_final;
  logic       stream_release;
  logic [8:0] stream_beat;
  logic [2:0] tokens;            // beats issued and not yet taken at the output
  beat_t      beat_issue;
  beat_t      beat_request;
  beat_t      beat_access;
  beat_t      beat_capture;

  // RAM PORTS
  logic [1:0]  merge_write_hit;
  logic [1:0]  merge_read_hit;
  logic [1:0]  stream_hit;
  logic [7:0]  merge_address;
  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [7:0]  ram_address [2];
  logic [31:0] write_data;
  logic        mask_low;
  logic        mask_high;
  logic [31:0] capture0;
  logic [31:0] capture1;

  // OUTPUT BUFFER
  logic [15:0] fifo_data [DEPTH];
  logic        fifo_first [DEPTH];
  logic        fifo_last [DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [31:0] stream_word;
  logic [15:0] stream_pair;
  logic        pop;
  position_t   head_entry;

  // INPUT HANDSHAKE

  assign queue_full = (queue_tail[1:0] == queue_head[1:0]) && (queue_tail[2] != queue_head[2]);
  assign start_ready = !queue_full && !ram_busy[next_ram];

  // Between positions a beat needs a queue place and the next RAM, whatever the position holds. An odd beat of a
  // read-modify-write tile waits when a write-back owns the port in that cycle.
  assign in_ready = position_open ? !(later_tile && beat[0] && update_capture.valid)
                                  : (!position_closing && start_ready);

  assign take = in_valid && in_ready;
  assign start_empty = take && !position_open && in_tile.empty;
  assign start_page = take && !position_open && !in_tile.empty;
  assign page_beat = take && (position_open || !in_tile.empty);
  assign fill_write = page_beat && !later_tile;
  assign fill_ram = position_open ? merge_ram : next_ram;
  assign fill_close = fill_write && in_last && in_tile.position_last;
  assign update_read = page_beat && later_tile && beat[0];
  assign update_write = update_capture.valid;
  assign update_close = update_capture.valid && update_capture.done;

  assign in_position = '{
    empty: in_tile.empty,
    ram: next_ram,
    position: in_tile.position,
    band_first: in_tile.band_first,
    band_last: in_tile.band_last,
    swath_last: in_tile.swath_last,
    base: in_tile.base
  };

  // POSITION SEQUENCE

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      position_open <= 1'b0;
      position_closing <= 1'b0;
      later_tile <= 1'b0;
      merge_ram <= 1'b0;
      next_ram <= 1'b0;
    end else begin
      if (start_page) begin
        position_open <= 1'b1;
        merge_ram <= next_ram;
        next_ram <= !next_ram;
      end
      if (page_beat && in_last && in_tile.position_last) begin
        position_open <= 1'b0;
        position_closing <= later_tile;
        later_tile <= 1'b0;
      end else if (page_beat && in_last) begin
        later_tile <= 1'b1;
      end
      if (update_close) begin
        position_closing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat <= '0;
    end else if (page_beat) begin
      beat <= in_last ? 9'd0 : beat + 9'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (start_page) begin
      position_hold <= in_position;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ram_busy <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (start_page && next_ram == 1'(i)) begin
          ram_busy[i] <= 1'b1;
        end else if (stream_release && stream_entry.ram == 1'(i)) begin
          ram_busy[i] <= 1'b0;
        end
      end
    end
  end

  // FIRST PAGE TILE

  assign fill_even = in_inside[0] ? blend(in_tile.rule, background, in_data[7:0]) : background;
  assign fill_odd = in_inside[1] ? blend(in_tile.rule, background, in_data[15:8]) : background;

  // LATER PAGE TILES

  // A word's two beats are kept by word parity. The read goes out with the odd beat and the write-back three
  // cycles later, when the next word's even beat may already have arrived in the other slot.
  always_ff @(posedge clock) begin
    if (page_beat && later_tile && !beat[0]) begin
      slot_data[beat[1]][15:0] <= in_data;
      slot_inside[beat[1]][1:0] <= in_inside;
    end
    if (update_read) begin
      slot_data[beat[1]][31:16] <= in_data;
      slot_inside[beat[1]][3:2] <= in_inside;
    end
  end

  assign update_issue = '{
    valid: update_read,
    address: beat[8:1],
    rule: in_tile.rule,
    done: in_last && in_tile.position_last
  };

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_request <= '0;
      update_access <= '0;
      update_capture <= '0;
    end else begin
      update_request <= update_issue;
      update_access <= update_request;
      update_capture <= update_access;
    end
  end

  assign old_word = merge_ram ? capture1 : capture0;
  assign new_word = slot_data[update_capture.address[0]];
  assign new_inside = slot_inside[update_capture.address[0]];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged_word[8*i +: 8] = new_inside[i] ? blend(update_capture.rule, old_word[8*i +: 8], new_word[8*i +: 8])
                                            : old_word[8*i +: 8];
    end
  end

  // POSITION QUEUE

  assign push = start_empty || fill_close || update_close;
  assign push_entry = start_empty ? in_position : '{
    empty: 1'b0,
    ram: merge_ram,
    position: position_hold.position,
    band_first: position_hold.band_first,
    band_last: position_hold.band_last,
    swath_last: position_hold.swath_last,
    base: position_hold.base
  };

  always_ff @(posedge clock) begin
    if (push) begin
      queue[queue_tail[1:0]] <= push_entry;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_tail <= '0;
    end else if (push) begin
      queue_tail <= queue_tail + 3'd1;
    end
  end

  // STREAM ISSUE

  // One read serves two beats: the low half on the even beat and the high half on the odd one.
  assign stream_entry = queue[queue_issue[1:0]];
  assign stream_go = (queue_issue != queue_tail) && ((tokens != 3'(DEPTH)) || pop);
  assign stream_read = stream_go && !stream_entry.empty && !stream_beat[0];
  assign stream_final = &stream_beat;
  assign stream_release = stream_go && stream_final && !stream_entry.empty;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_issue <= '0;
      stream_beat <= '0;
    end else if (stream_go) begin
      stream_beat <= stream_beat + 9'd1;
      if (stream_final) begin
        queue_issue <= queue_issue + 3'd1;
      end
    end
  end

  assign beat_issue = '{
    valid: stream_go,
    ram: stream_entry.ram,
    empty: stream_entry.empty,
    upper: stream_beat[0],
    first: stream_beat == 9'd0,
    last: stream_final
  };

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
    end else if (stream_go && !pop) begin
      tokens <= tokens + 3'd1;
    end else if (pop && !stream_go) begin
      tokens <= tokens - 3'd1;
    end
  end

  // RAM REQUESTS

  assign merge_write_hit[0] = (fill_write && !fill_ram) || (update_write && !merge_ram);
  assign merge_write_hit[1] = (fill_write && fill_ram) || (update_write && merge_ram);
  assign merge_read_hit = {update_read && merge_ram, update_read && !merge_ram};
  assign stream_hit = {stream_read && stream_entry.ram, stream_read && !stream_entry.ram};
  assign merge_address = update_write ? update_capture.address : beat[8:1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ram_enable <= '0;
      ram_write <= '0;
    end else begin
      ram_enable <= merge_write_hit | merge_read_hit | stream_hit;
      ram_write <= merge_write_hit;
    end
  end

  always_ff @(posedge clock) begin
    ram_address[0] <= (merge_write_hit[0] || merge_read_hit[0]) ? merge_address : stream_beat[8:1];
    ram_address[1] <= (merge_write_hit[1] || merge_read_hit[1]) ? merge_address : stream_beat[8:1];
    write_data <= update_write ? merged_word : {fill_odd, fill_even, fill_odd, fill_even};
    mask_low <= update_write || !beat[0];
    mask_high <= update_write || beat[0];
  end

  assign ram0 = '{
    enable: ram_enable[0],
    write: ram_write[0],
    read: !ram_write[0],
    address: {1'b0, ram_address[0]},
    data: write_data,
    mask: {{16{mask_high}}, {16{mask_low}}}
  };
  assign ram1 = '{
    enable: ram_enable[1],
    write: ram_write[1],
    read: !ram_write[1],
    address: {1'b0, ram_address[1]},
    data: write_data,
    mask: {{16{mask_high}}, {16{mask_low}}}
  };

  // READ CAPTURE

  always_ff @(posedge clock) begin
    capture0 <= ram0_read;
    capture1 <= ram1_read;
  end

  // OUTPUT BUFFER

  assign stream_word = beat_capture.ram ? capture1 : capture0;
  assign stream_pair = beat_capture.empty ? {background, background}
                                          : (beat_capture.upper ? stream_word[31:16] : stream_word[15:0]);

  always_ff @(posedge clock) begin
    if (beat_capture.valid) begin
      fifo_data[fifo_write[1:0]] <= stream_pair;
      fifo_first[fifo_write[1:0]] <= beat_capture.first;
      fifo_last[fifo_write[1:0]] <= beat_capture.last;
    end
  end

  assign out_valid = fifo_write != fifo_read;
  assign pop = out_valid && out_ready;
  assign out_data = fifo_data[fifo_read[1:0]];
  assign out_first = fifo_first[fifo_read[1:0]];
  assign out_last = fifo_last[fifo_read[1:0]];
  assign head_entry = queue[queue_head[1:0]];

  // The rule, turn and clip mean nothing for a merged position and are sent as zero.
  always_comb begin
    out_tile = '0;
    out_tile.empty = head_entry.empty;
    out_tile.position_first = 1'b1;
    out_tile.position_last = 1'b1;
    out_tile.position = head_entry.position;
    out_tile.band_first = head_entry.band_first;
    out_tile.band_last = head_entry.band_last;
    out_tile.swath_last = head_entry.swath_last;
    out_tile.base = head_entry.base;
  end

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

  assert property (@(posedge clock) disable iff (!reset_n) ((merge_write_hit | merge_read_hit) & stream_hit) == 2'b00)
    else $error("compositor RAM merged and streamed in one cycle");
  assert property (@(posedge clock) disable iff (!reset_n) !(update_read && update_write))
    else $error("compositor read and write-back in one cycle");
  assert property (@(posedge clock) disable iff (!reset_n) (page_beat && (beat == 9'd0)) |-> in_first)
    else $error("compositor page tile does not start on its first beat");
  assert property (@(posedge clock) disable iff (!reset_n) (page_beat && in_last) |-> (beat == 9'd511))
    else $error("compositor page tile is not 512 beats");
  assert property (@(posedge clock) disable iff (!reset_n) start_page |-> in_tile.position_first)
    else $error("compositor position starts without its first page tile");

endmodule
