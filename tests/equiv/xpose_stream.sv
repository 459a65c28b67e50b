// The transposer alone, with the rules of its output stream.
module xpose_stream (
  input  logic           clock,
  input  logic           reset_n,
  input  ovf_pkg::tile_t tile,
  input  logic           tile_valid,
  input  logic [15:0]    pixel_data,
  input  logic           pixel_valid,
  input  logic           out_ready,
  input  logic [127:0]   xp_read
);

  logic           started = 1'b0;
  logic           run_reset_n;
  logic           tile_ready;
  logic           pixel_ready;
  ovf_pkg::tile_t out_tile;
  logic [15:0]    out_data;
  logic [1:0]     out_inside;
  logic           out_first;
  logic           out_last;
  logic           out_valid;
  logic [9:0]     taken;          // beats of the head tile already taken at the output

  ovf_pkg::ram_request_t ram0_a;
  ovf_pkg::ram_request_t ram0_b;
  ovf_pkg::ram_request_t ram1_a;
  ovf_pkg::ram_request_t ram1_b;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  assign run_reset_n = reset_n & started;

  ovf_xpose u_xpose (
    .clock (clock), .reset_n (run_reset_n), .tile (tile), .tile_valid (tile_valid), .tile_ready (tile_ready),
    .pixel_data (pixel_data), .pixel_valid (pixel_valid), .pixel_ready (pixel_ready), .out_tile (out_tile),
    .out_data (out_data), .out_inside (out_inside), .out_first (out_first), .out_last (out_last),
    .out_valid (out_valid), .out_ready (out_ready), .ram0_a (ram0_a), .ram0_b (ram0_b), .ram1_a (ram1_a),
    .ram1_b (ram1_b), .ram0_read_a (xp_read[31:0]), .ram0_read_b (xp_read[63:32]),
    .ram1_read_a (xp_read[95:64]), .ram1_read_b (xp_read[127:96])
  );

  always_ff @(posedge clock or negedge run_reset_n) begin
    if (!run_reset_n) begin
      taken <= '0;
    end else if (out_valid && out_ready) begin
      taken <= out_last ? 10'd0 : taken + 10'd1;
    end
  end

  // STREAM RULES
  logic rules_kept;

  assign rules_kept = !started || !out_valid
                      || (out_tile.empty ? (out_first && out_last && (taken == 10'd0))
                                         : ((out_first == (taken == 10'd0)) && (out_last == (taken == 10'd511))));

  // BEATS IN FLIGHT
  // Walked from the output buffer's head back to the issue point, every beat must be the next one of its tile,
  // counted from the head tile and the beats already taken, and the walk must end where the issue stands.
  logic [2:0] queued;
  logic [2:0] issued;
  logic [2:0] buffered;
  logic [2:0] in_pipeline;
  logic [2:0] walk_tile;
  logic [9:0] walk_beat;
  logic       walk_kept;
  logic       walk_empty;
  logic       beat_first;
  logic       beat_last;
  logic       beat_valid;
  logic       issue_idle;
  logic       invariants_kept;

  assign queued = u_xpose.queue_tail - u_xpose.queue_head;
  assign issued = u_xpose.queue_issue - u_xpose.queue_head;
  assign buffered = u_xpose.fifo_write - u_xpose.fifo_read;
  assign in_pipeline = 3'(u_xpose.beat_request.valid) + 3'(u_xpose.beat_access.valid)
                       + 3'(u_xpose.beat_capture.valid);
  assign issue_idle = (u_xpose.queue_issue == u_xpose.queue_tail)
                      || u_xpose.queue_tile[u_xpose.queue_issue[1:0]].empty;

  always_comb begin
    walk_tile = u_xpose.queue_head;
    walk_beat = taken;
    walk_kept = 1'b1;
    for (int k = 0; k < 7; k++) begin
      if (k < 4) begin
        beat_valid = 3'(k) < buffered;
        beat_first = u_xpose.fifo_first[2'(u_xpose.fifo_read[1:0] + 2'(k))];
        beat_last = u_xpose.fifo_last[2'(u_xpose.fifo_read[1:0] + 2'(k))];
      end else if (k == 4) begin
        beat_valid = u_xpose.beat_capture.valid;
        beat_first = u_xpose.beat_capture.first;
        beat_last = u_xpose.beat_capture.last;
      end else if (k == 5) begin
        beat_valid = u_xpose.beat_access.valid;
        beat_first = u_xpose.beat_access.first;
        beat_last = u_xpose.beat_access.last;
      end else begin
        beat_valid = u_xpose.beat_request.valid;
        beat_first = u_xpose.beat_request.first;
        beat_last = u_xpose.beat_request.last;
      end
      walk_empty = u_xpose.queue_tile[walk_tile[1:0]].empty;
      if (beat_valid) begin
        walk_kept = walk_kept && (3'(walk_tile - u_xpose.queue_head) <= issued)
                    && (3'(walk_tile - u_xpose.queue_head) < queued) && (walk_beat < 10'd512);
        if (walk_empty) begin
          walk_kept = walk_kept && beat_first && beat_last && (walk_beat == 10'd0);
        end else begin
          walk_kept = walk_kept && (beat_first == (walk_beat == 10'd0)) && (beat_last == (walk_beat == 10'd511));
        end
        if (beat_last) begin
          walk_tile = walk_tile + 3'd1;
          walk_beat = 10'd0;
        end else begin
          walk_beat = walk_beat + 10'd1;
        end
      end
    end
  end

  assign invariants_kept = !started
                           || ((queued <= 3'd4) && (issued <= queued) && (buffered <= 3'd4)
                               && (u_xpose.tokens <= 3'd4) && (u_xpose.tokens == buffered + in_pipeline) && walk_kept
                               && (walk_tile == u_xpose.queue_issue)
                               && (walk_beat == {1'b0, u_xpose.sheet_row, u_xpose.sheet_pair})
                               && (!issue_idle || ({u_xpose.sheet_row, u_xpose.sheet_pair} == 9'd0)));

endmodule
