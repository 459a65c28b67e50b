// Two copies of the sequencer, transposer and compositor on shared inputs and RAM read data.
module tiles_equiv (
  input          clock,
  input          reset_n,
  input  [234:0] register_settings,
  input          commit_request,
  input          bist_active,
  input  [15:0]  word_data,
  input          word_valid,
  input          output_beat,
  input          swath_done_acknowledge,
  input          input_taken,
  input          input_busy,
  input          out_ready,
  input  [127:0] xp_read,
  input  [63:0]  sw_read,
  output         differ
);

  reg started = 1'b0;

  always @(posedge clock) begin
    started <= 1'b1;
  end

  wire run_reset_n = reset_n & started;

  // A port with MEN low does nothing, and a read ignores its data and mask.
  function [75:0] seen;
    input [75:0] request;
    begin
      seen = {request[75],
              request[75] ? request[74:64] : 11'd0,
              (request[75] && request[74]) ? {request[63:32] & request[31:0], request[31:0]} : 64'd0};
    end
  endfunction

  wire [292:0] gold_control;
  wire [292:0] gate_control;
  wire [64:0]  gold_stream;
  wire [64:0]  gate_stream;
  wire [455:0] gold_ports;
  wire [455:0] gate_ports;

  tiles_copy_gold u_gold (
    .clock             (clock),
    .reset_n           (run_reset_n),
    .register_settings (register_settings),
    .commit_request    (commit_request),
    .bist_active       (bist_active),
    .word_data         (word_data),
    .word_valid        (word_valid),
    .output_beat       (output_beat),
    .swath_done_acknowledge (swath_done_acknowledge),
    .input_taken       (input_taken),
    .input_busy        (input_busy),
    .out_ready         (out_ready),
    .xp_read           (xp_read),
    .sw_read           (sw_read),
    .control           (gold_control),
    .stream            (gold_stream),
    .ports             (gold_ports)
  );

  tiles_copy_gate u_gate (
    .clock             (clock),
    .reset_n           (run_reset_n),
    .register_settings (register_settings),
    .commit_request    (commit_request),
    .bist_active       (bist_active),
    .word_data         (word_data),
    .word_valid        (word_valid),
    .output_beat       (output_beat),
    .swath_done_acknowledge (swath_done_acknowledge),
    .input_taken       (input_taken),
    .input_busy        (input_busy),
    .out_ready         (out_ready),
    .xp_read           (xp_read),
    .sw_read           (sw_read),
    .control           (gate_control),
    .stream            (gate_stream),
    .ports             (gate_ports)
  );

  wire [455:0] gold_seen = {seen(gold_ports[455:380]), seen(gold_ports[379:304]), seen(gold_ports[303:228]),
                            seen(gold_ports[227:152]), seen(gold_ports[151:76]), seen(gold_ports[75:0])};
  wire [455:0] gate_seen = {seen(gate_ports[455:380]), seen(gate_ports[379:304]), seen(gate_ports[303:228]),
                            seen(gate_ports[227:152]), seen(gate_ports[151:76]), seen(gate_ports[75:0])};

  assign differ = started && ({gold_control, gold_stream, gold_seen} != {gate_control, gate_stream, gate_seen});

endmodule
