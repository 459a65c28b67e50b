// Two copies of the sequencer, transposer and compositor, the second with a changed sequencer.
module tiles_empty (
  input  logic               clock,
  input  logic               reset_n,
  input  ovf_pkg::settings_t register_settings,
  input  logic               commit_request,
  input  logic               bist_active,
  input  logic [15:0]        word_data,
  input  logic               word_valid,
  input  logic               output_beat,
  input  logic               swath_done_acknowledge,
  input  logic               input_taken,
  input  logic               input_busy,
  input  logic               out_ready,
  input  logic [127:0]       xp_read,
  input  logic [63:0]        sw_read
);

  import ovf_pkg::*;

  logic started = 1'b0;
  logic run_reset_n;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  assign run_reset_n = reset_n & started;

  // COPIES
  logic [5:0]            gold_status;
  logic [5:0]            gate_status;
  settings_t             gold_settings;
  settings_t             gate_settings;
  logic                  gold_word_ready;
  logic                  gate_word_ready;
  tile_t                 gold_tile;
  tile_t                 gate_tile;
  logic [18:0]           gold_stream;
  logic [18:0]           gate_stream;
  ram_request_t [5:0]    gold_ports;
  ram_request_t [5:0]    gate_ports;

  tiles_units u_gold (
    .clock (clock), .reset_n (run_reset_n), .register_settings (register_settings),
    .commit_request (commit_request), .bist_active (bist_active), .word_data (word_data),
    .word_valid (word_valid), .output_beat (output_beat), .swath_done_acknowledge (swath_done_acknowledge),
    .input_taken (input_taken), .input_busy (input_busy), .out_ready (out_ready), .xp_read (xp_read),
    .sw_read (sw_read), .status (gold_status), .settings (gold_settings), .word_ready (gold_word_ready),
    .merged_tile (gold_tile), .merged_data (gold_stream[18:3]), .merged_first (gold_stream[2]),
    .merged_last (gold_stream[1]), .merged_valid (gold_stream[0]), .ports (gold_ports)
  );

  tiles_units_gate u_gate (
    .clock (clock), .reset_n (run_reset_n), .register_settings (register_settings),
    .commit_request (commit_request), .bist_active (bist_active), .word_data (word_data),
    .word_valid (word_valid), .output_beat (output_beat), .swath_done_acknowledge (swath_done_acknowledge),
    .input_taken (input_taken), .input_busy (input_busy), .out_ready (out_ready), .xp_read (xp_read),
    .sw_read (sw_read), .status (gate_status), .settings (gate_settings), .word_ready (gate_word_ready),
    .merged_tile (gate_tile), .merged_data (gate_stream[18:3]), .merged_first (gate_stream[2]),
    .merged_last (gate_stream[1]), .merged_valid (gate_stream[0]), .ports (gate_ports)
  );

  // PORTS AS THE MACRO SEES THEM
  // A port with MEN low does nothing, a read ignores its data and mask, and a write keeps the bits under the mask.
  function automatic logic [75:0] seen(input ram_request_t request);
    logic [75:0] result;
    result = '0;
    result[75] = request.enable;
    if (request.enable) begin
      result[74:64] = {request.write, request.read, request.address};
    end
    if (request.enable && request.write) begin
      result[63:0] = {request.data & request.mask, request.mask};
    end
    return result;
  endfunction

  logic differ;

  always_comb begin
    differ = (gold_status != gate_status) || (gold_settings != gate_settings) || (gold_word_ready != gate_word_ready)
             || (gold_tile != gate_tile) || (gold_stream != gate_stream);
    for (int i = 0; i < 6; i++) begin
      differ = differ || (seen(gold_ports[i]) != seen(gate_ports[i]));
    end
  end

  // TRANSPOSER OUTPUT STREAM
  // The rules that the xpose_stream proof shows for the transposer alone, assumed here.
  logic [9:0] taken;

  always_ff @(posedge clock or negedge run_reset_n) begin
    if (!run_reset_n) begin
      taken <= '0;
    end else if (u_gold.turned_valid && u_gold.turned_ready) begin
      taken <= u_gold.turned_last ? 10'd0 : taken + 10'd1;
    end
  end

  logic rules_kept;

  assign rules_kept = !started || !u_gold.turned_valid
                      || (u_gold.turned_tile.empty
                          ? (u_gold.turned_first && u_gold.turned_last && (taken == 10'd0))
                          : ((u_gold.turned_first == (taken == 10'd0)) && (u_gold.turned_last == (taken == 10'd511))));

  // EQUIVALENCE
  logic same;

  assign same = !started || !differ;

  // STATE OF THE TWO COPIES
  // Every register is equal in the two copies, but for the turn, mirror, rule and clip of an empty position, what
  // the transposer reads for it (byte selects, addresses and pixels of its one beat), and words that are not used
  // before they are written again.
`define SAME(name) (u_gold.name == u_gate.name)

  function automatic tile_t outline(input tile_t tile);
    tile_t result;
    result = '0;
    result.empty = tile.empty;
    result.position_first = tile.position_first;
    result.position_last = tile.position_last;
    result.position = tile.position;
    result.band_first = tile.band_first;
    result.band_last = tile.band_last;
    result.swath_last = tile.swath_last;
    result.base = tile.base;
    return result;
  endfunction

  function automatic logic same_tile(input tile_t gold, input tile_t gate);
    return (outline(gold) == outline(gate)) && (gold.empty || (gold == gate));
  endfunction

  logic sequencer_same;
  logic transposer_same;
  logic compositor_same;
  logic stream_same;
  logic [3:0] entry_same;
  logic [3:0] buffer_same;
  logic [2:0] beats_same;
  logic [2:0] updates_same;
  logic [1:0] slot_used;
  logic       relations_kept;

  assign sequencer_same = `SAME(u_seq.u_request_sync.first_stage)
                          && `SAME(u_seq.u_request_sync.second_stage) && `SAME(u_seq.handshake_state)
                          && `SAME(u_seq.check_count) && `SAME(u_seq.copy_loaded)
                          && `SAME(u_seq.commit_acknowledge) && `SAME(u_seq.commit_accepted)
                          && `SAME(u_seq.pending_settings) && `SAME(u_seq.steep) && `SAME(u_seq.swath_busy)
                          && `SAME(u_seq.set_pending) && `SAME(u_seq.input_open)
                          && `SAME(u_seq.u_acknowledge_sync.first_stage)
                          && `SAME(u_seq.u_acknowledge_sync.second_stage) && `SAME(u_seq.done_waiting)
                          && `SAME(u_seq.swath_done_toggle) && `SAME(u_seq.words_left) && `SAME(u_seq.words_done)
                          && `SAME(u_seq.settings) && `SAME(u_seq.parse_state) && `SAME(u_seq.bands_left)
                          && `SAME(u_seq.position_step) && `SAME(u_seq.tiles_left) && `SAME(u_seq.first_tile)
                          && `SAME(u_seq.base) && `SAME(u_seq.pair_first) && `SAME(u_seq.pair_last)
                          && `SAME(u_seq.turn) && `SAME(u_seq.mirror) && `SAME(u_seq.rule) && `SAME(u_seq.pair_index)
                          && `SAME(u_seq.row_index) && `SAME(u_seq.row_last) && `SAME(u_seq.tile_valid)
                          && `SAME(u_seq.pixel_data) && `SAME(u_seq.pixel_valid)
                          && same_tile(u_gold.u_seq.tile, u_gate.u_seq.tile);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_same[i] = same_tile(u_gold.u_xpose.queue_tile[i], u_gate.u_xpose.queue_tile[i])
                      && (u_gold.u_xpose.queue_ram[i] == u_gate.u_xpose.queue_ram[i]);
      buffer_same[i] = (u_gold.u_xpose.fifo_inside[i] == u_gate.u_xpose.fifo_inside[i])
                       && (u_gold.u_xpose.fifo_first[i] == u_gate.u_xpose.fifo_first[i])
                       && (u_gold.u_xpose.fifo_last[i] == u_gate.u_xpose.fifo_last[i])
                       && ((u_gold.u_xpose.fifo_first[i] && u_gold.u_xpose.fifo_last[i])
                           || (u_gold.u_xpose.fifo_data[i] == u_gate.u_xpose.fifo_data[i]));
    end
  end

  // A beat of an empty position is the only one marked both first and last.
  function automatic logic same_beat(input logic [9:0] gold, input logic [9:0] gate);
    logic empty_beat;
    empty_beat = !gold[9] || (gold[1] && gold[0]);
    return ({gold[9:8], gold[3:0]} == {gate[9:8], gate[3:0]}) && (empty_beat || (gold == gate));
  endfunction

  assign beats_same = {same_beat(u_gold.u_xpose.beat_request, u_gate.u_xpose.beat_request),
                       same_beat(u_gold.u_xpose.beat_access, u_gate.u_xpose.beat_access),
                       same_beat(u_gold.u_xpose.beat_capture, u_gate.u_xpose.beat_capture)};

  assign transposer_same = (&entry_same) && (&buffer_same) && (&beats_same)
                           && `SAME(u_xpose.queue_tail) && `SAME(u_xpose.queue_issue) && `SAME(u_xpose.queue_head)
                           && `SAME(u_xpose.writing) && `SAME(u_xpose.write_select) && `SAME(u_xpose.write_ram)
                           && `SAME(u_xpose.write_row) && `SAME(u_xpose.write_pair)
                           && `SAME(u_xpose.clip_pair_first) && `SAME(u_xpose.clip_pair_last)
                           && `SAME(u_xpose.clip_row_last) && `SAME(u_xpose.ram_busy) && `SAME(u_xpose.ram_full)
                           && `SAME(u_xpose.sheet_row) && `SAME(u_xpose.sheet_pair) && `SAME(u_xpose.tokens)
                           && `SAME(u_xpose.a_enable) && `SAME(u_xpose.a_write) && `SAME(u_xpose.b_enable)
                           && (!u_gold.u_xpose.a_enable[0] || `SAME(u_xpose.a_address[0]))
                           && (!u_gold.u_xpose.a_enable[1] || `SAME(u_xpose.a_address[1]))
                           && (!(|u_gold.u_xpose.b_enable) || `SAME(u_xpose.b_address))
                           && `SAME(u_xpose.write_word) && `SAME(u_xpose.write_upper)
                           && `SAME(u_xpose.capture0_a) && `SAME(u_xpose.capture0_b)
                           && `SAME(u_xpose.capture1_a) && `SAME(u_xpose.capture1_b)
                           && `SAME(u_xpose.fifo_write) && `SAME(u_xpose.fifo_read);

  // A read-modify-write slot must be equal from its odd beat until the write-back. Outside that it may differ, as
  // after a swath that ends inside a position leaves the compositor open for an empty position's beat.
  function automatic logic same_update(input logic [11:0] gold, input logic [11:0] gate);
    return ({gold[11:3], gold[0]} == {gate[11:3], gate[0]}) && (!gold[11] || (gold == gate));
  endfunction

  assign updates_same = {same_update(u_gold.u_comp.update_request, u_gate.u_comp.update_request),
                         same_update(u_gold.u_comp.update_access, u_gate.u_comp.update_access),
                         same_update(u_gold.u_comp.update_capture, u_gate.u_comp.update_capture)};

  always_comb begin
    slot_used = '0;
    if (u_gold.u_comp.update_request.valid) begin
      slot_used[u_gold.u_comp.update_request.address[0]] = 1'b1;
    end
    if (u_gold.u_comp.update_access.valid) begin
      slot_used[u_gold.u_comp.update_access.address[0]] = 1'b1;
    end
    if (u_gold.u_comp.update_capture.valid) begin
      slot_used[u_gold.u_comp.update_capture.address[0]] = 1'b1;
    end
  end

  always_comb begin
    compositor_same = (&updates_same);
    for (int i = 0; i < 2; i++) begin
      if (slot_used[i]) begin
        compositor_same = compositor_same && `SAME(u_comp.slot_data[i]) && `SAME(u_comp.slot_inside[i]);
      end
    end
    if (u_gold.u_comp.later_tile && u_gold.u_comp.beat[0]) begin
      compositor_same = compositor_same
                        && (u_gold.u_comp.slot_data[u_gold.u_comp.beat[1]][15:0]
                            == u_gate.u_comp.slot_data[u_gold.u_comp.beat[1]][15:0])
                        && (u_gold.u_comp.slot_inside[u_gold.u_comp.beat[1]][1:0]
                            == u_gate.u_comp.slot_inside[u_gold.u_comp.beat[1]][1:0]);
    end
    for (int i = 0; i < 4; i++) begin
      compositor_same = compositor_same && `SAME(u_comp.queue[i]) && `SAME(u_comp.fifo_data[i])
                        && `SAME(u_comp.fifo_first[i]) && `SAME(u_comp.fifo_last[i]);
    end
    compositor_same = compositor_same
                      && `SAME(u_comp.position_open) && `SAME(u_comp.position_closing) && `SAME(u_comp.later_tile)
                      && `SAME(u_comp.merge_ram) && `SAME(u_comp.next_ram) && `SAME(u_comp.beat)
                      && `SAME(u_comp.ram_busy) && `SAME(u_comp.position_hold) && `SAME(u_comp.queue_tail)
                      && `SAME(u_comp.queue_issue) && `SAME(u_comp.queue_head) && `SAME(u_comp.stream_beat)
                      && `SAME(u_comp.tokens) && `SAME(u_comp.beat_request) && `SAME(u_comp.beat_access)
                      && `SAME(u_comp.beat_capture) && `SAME(u_comp.ram_enable) && `SAME(u_comp.ram_write)
                      && `SAME(u_comp.ram_address[0]) && `SAME(u_comp.ram_address[1])
                      && (!(|(u_gold.u_comp.ram_enable & u_gold.u_comp.ram_write)) || `SAME(u_comp.write_data))
                      && `SAME(u_comp.mask_low) && `SAME(u_comp.mask_high) && `SAME(u_comp.capture0)
                      && `SAME(u_comp.capture1) && `SAME(u_comp.fifo_write) && `SAME(u_comp.fifo_read);
  end

  // The compositor counts the beats of the tile at its input as the stream rules do, and an open position's first
  // page tile is past its first beat.
  assign stream_same = (taken < 10'd512) && (u_gold.u_comp.beat == taken[8:0])
                       && (!u_gold.u_comp.position_open || u_gold.u_comp.later_tile || (u_gold.u_comp.beat != '0));

  assign relations_kept = !started || (sequencer_same && transposer_same && compositor_same && stream_same);

`undef SAME

endmodule
