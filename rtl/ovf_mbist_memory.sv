// Memory BIST request stage and read compare beside one SRAM.
module ovf_mbist_memory #(
  parameter int PORTS = 2,   // 1 or 2
  parameter int WORDS = 512  // 256 or 512
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  clear,            // a new run starts
  input  logic                  inject,           // flag the memory at its first read
  input  logic                  command_valid,
  input  logic                  command_port,     // 0: port A, 1: port B
  input  logic                  command_write,
  input  logic                  command_value,    // written or expected on every bit
  input  logic [8:0]            command_address,
  output ovf_pkg::ram_request_t request_a,
  output ovf_pkg::ram_request_t request_b,
  input  logic [31:0]           read_a,
  input  logic [31:0]           read_b,
  output logic                  fail
);

  // REQUEST STAGE
  // A second register stage after the central command gives the command a whole cycle to reach the macro. Synthesis
  // may share the address and data flops of this stage between memories, while the enables stay per memory.
  logic in_range;
  logic enable_a;
  logic enable_b;
  logic write;
  logic value;
  logic [8:0] address;

  assign in_range = (WORDS == 512) || !command_address[8];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      write <= 1'b0;
      value <= 1'b0;
      address <= '0;
    end else begin
      enable_a <= command_valid && in_range && !command_port;
      enable_b <= command_valid && in_range && command_port && (PORTS == 2);
      write <= command_write;
      value <= command_value;
      address <= command_address;
    end
  end

  assign request_a.enable = enable_a;
  assign request_a.write = write;
  assign request_a.read = !write;
  assign request_a.address = address;
  assign request_a.data = {32{value}};
  assign request_a.mask = '1;

  assign request_b.enable = enable_b;
  assign request_b.write = write;
  assign request_b.read = !write;
  assign request_b.address = address;
  assign request_b.data = {32{value}};
  assign request_b.mask = '1;

  // READ TRACKING
  logic read_access;     // the macro reads at this edge
  logic read_ready;      // its word is in the capture flops
  logic expect_access;
  logic expect_ready;
  logic port_access;
  logic port_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_access <= 1'b0;
      read_ready <= 1'b0;
      expect_access <= 1'b0;
      expect_ready <= 1'b0;
      port_access <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      read_access <= (enable_a || enable_b) && !write;
      read_ready <= read_access;
      expect_access <= value;
      expect_ready <= expect_access;
      port_access <= enable_b;
      port_ready <= port_access;
    end
  end

  // READ CAPTURE
  // Every DOUT bit goes straight into a flop, with no logic ahead of it, to keep the macro's slow read path clear.
  logic [31:0] captured_a;
  logic [31:0] captured_b;

  always_ff @(posedge clock) begin
    captured_a <= read_a;
  end

  if (PORTS == 2) begin : g_capture_b
    always_ff @(posedge clock) begin
      captured_b <= read_b;
    end
  end else begin : g_single_port
    assign captured_b = '0;
  end

  // COMPARE
  logic [31:0] captured;
  logic mismatch;

  assign captured = port_ready ? captured_b : captured_a;
  assign mismatch = (captured != {32{expect_ready}});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (read_ready && (inject || mismatch)) begin
      fail <= 1'b1;
    end
  end

endmodule
