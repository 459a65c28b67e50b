// Memory BIST: March C- on every port of the twelve SRAMs.
module ovf_mbist (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          test_mode,
  input  logic                          start,          // jtag_tck level, to synchronize
  input  logic [11:0]                   inject,         // jtag_tck, static while running
  output logic                          done,           // to synchronize on jtag_tck
  output logic [11:0]                   fail,
  input  logic                          sequencer_idle,
  output logic                          active,         // holds off swaths
  output logic                          bist_enable,    // BIST_EN of every macro
  output ovf_pkg::ram_request_t [21:0]  bist_request,   // see the port table in the specification
  input  logic [21:0][31:0]             bist_read
);

  // RUN REQUEST
  // The synchronizer and the edge detector reset to 1, so a core reset during a run does not start a new one.
  logic run;
  logic run_previous;
  logic run_rise;

  ovf_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (start),
    .data_out (run)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run_previous <= 1'b1;
    end else begin
      run_previous <= run;
    end
  end

  assign run_rise = run && !run_previous && !test_mode;

  // SEQUENCE
  // active rises only once the sequencer is idle, so that a swath in flight, and one pending behind it, ends before
  // STATUS.BIST rises. The idle flag is then confirmed over several cycles with active high, in case a swath started
  // in the same cycle as active rose.
  typedef enum logic [2:0] {
    IDLE,
    REQUEST,    // run requested, a swath still active
    HOLD,       // swaths held off, the sequencer seen idle
    SETTLE,     // BIST_EN high, every enable low
    MARCH,
    DRAIN,      // last requests and compares in flight
    QUIET,      // BIST_EN low, every enable low
    FINISHED    // results held, core held until run falls
  } state_t;

  localparam int IDLE_CYCLES = 4;    // sequencer_idle high in a row, with active high, before BIST_EN rises
  localparam int SETTLE_CYCLES = 2;
  localparam int DRAIN_CYCLES = 4;   // request stage, macro, capture and compare
  localparam int QUIET_CYCLES = 2;

  state_t state;
  logic [2:0] wait_count;
  logic aborted;
  logic march_last;
  logic enable_rise;
  logic enable_fall;
  logic clear;
  logic [11:0] inject_held;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      wait_count <= '0;
      aborted <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
      inject_held <= '0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= '0;
          aborted <= 1'b0;
          if (run_rise) begin
            state <= REQUEST;
            done <= 1'b0;
            inject_held <= inject;
          end
        end

        REQUEST: begin
          if (!run) begin
            state <= IDLE;
          end else if (sequencer_idle) begin
            state <= HOLD;
            active <= 1'b1;
          end
        end

        HOLD: begin
          if (!run) begin
            state <= IDLE;
            active <= 1'b0;
          end else if (!sequencer_idle) begin
            wait_count <= '0;
          end else if (wait_count == 3'(IDLE_CYCLES - 1)) begin
            state <= SETTLE;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end

        SETTLE: begin
          if (!run) begin
            state <= QUIET;
            aborted <= 1'b1;
            wait_count <= '0;
          end else if (wait_count == 3'(SETTLE_CYCLES - 1)) begin
            state <= MARCH;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end

        MARCH: begin
          if (!run || march_last) begin
            state <= DRAIN;
            aborted <= !march_last;
            wait_count <= '0;
          end
        end

        DRAIN: begin
          if (wait_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= QUIET;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end

        QUIET: begin
          if (wait_count != 3'(QUIET_CYCLES - 1)) begin
            wait_count <= wait_count + 3'd1;
          end else if (aborted || !run) begin
            state <= IDLE;
            active <= 1'b0;
          end else begin
            state <= FINISHED;
            done <= 1'b1;
          end
        end

        FINISHED: begin
          if (!run) begin
            state <= IDLE;
            active <= 1'b0;
          end
        end
      endcase
    end
  end

  assign clear = (state == IDLE) && run_rise;
  assign enable_rise = (state == HOLD) && run && sequencer_idle && (wait_count == 3'(IDLE_CYCLES - 1));
  assign enable_fall = ((state == SETTLE) && !run) || ((state == DRAIN) && (wait_count == 3'(DRAIN_CYCLES - 1)));

  // BIST_EN
  // No asynchronous reset here. A reset clears the enables at once and BIST_EN at the second clk_core edge after it,
  // so every macro sees its enables low for a whole cycle before BIST_EN falls. A reset that lands inside the
  // setup window of the first edge may clear BIST_EN one edge later, which only lengthens the quiet time.
  logic reset_seen;

  always_ff @(posedge clock) begin
    reset_seen <= !reset_n;
  end

  always_ff @(posedge clock) begin
    if (reset_seen) begin
      bist_enable <= 1'b0;
    end else if (!reset_n) begin
      bist_enable <= bist_enable;
    end else if (enable_rise) begin
      bist_enable <= 1'b1;
    end else if (enable_fall) begin
      bist_enable <= 1'b0;
    end
  end

  // MARCH C-
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0. Pass 0 tests port A and the
  // single ports, pass 1 port B. Every memory takes the same command, and the 256-word ones skip the upper half.
  logic [2:0] element;
  logic [8:0] address;
  logic second;             // second operation of a two-operation element
  logic pass;
  logic first_value;
  logic single;
  logic down;
  logic address_last;

  assign first_value = (element == 3'd2) || (element == 3'd4);
  assign single = (element == 3'd0) || (element == 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign address_last = down ? (address == 9'd0) : (address == 9'd511);
  assign march_last = pass && (element == 3'd5) && address_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
      pass <= 1'b0;
    end else if (state != MARCH) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
      pass <= 1'b0;
    end else if (!single && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (!address_last) begin
        address <= down ? address - 9'd1 : address + 9'd1;
      end else if (element != 3'd5) begin
        element <= element + 3'd1;
        address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
      end else begin
        element <= '0;
        address <= '0;
        pass <= 1'b1;
      end
    end
  end

  // COMMAND
  logic command_valid;
  logic command_port;
  logic command_write;
  logic command_value;
  logic [8:0] command_address;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_port <= 1'b0;
      command_write <= 1'b0;
      command_value <= 1'b0;
      command_address <= '0;
    end else begin
      command_valid <= (state == MARCH) && run;
      command_port <= pass;
      command_write <= (element == 3'd0) || second;
      command_value <= second ? !first_value : first_value;
      command_address <= address;
    end
  end

  // MEMORIES
  // Ports: 0, 1 and 2, 3 the transposer RAMs, 4 and 5 the sheet tile RAMs, 6 + 2k and 7 + 2k line-buffer bank k.
  ovf_pkg::ram_request_t unused_request2;
  ovf_pkg::ram_request_t unused_request3;

  ovf_mbist_memory #(.PORTS(2), .WORDS(256)) u_xp0_check (
    .clock, .reset_n, .clear, .inject(inject_held[0]),
    .command_valid, .command_port, .command_write, .command_value, .command_address,
    .request_a(bist_request[0]), .request_b(bist_request[1]),
    .read_a(bist_read[0]), .read_b(bist_read[1]), .fail(fail[0])
  );

  ovf_mbist_memory #(.PORTS(2), .WORDS(256)) u_xp1_check (
    .clock, .reset_n, .clear, .inject(inject_held[1]),
    .command_valid, .command_port, .command_write, .command_value, .command_address,
    .request_a(bist_request[2]), .request_b(bist_request[3]),
    .read_a(bist_read[2]), .read_b(bist_read[3]), .fail(fail[1])
  );

  ovf_mbist_memory #(.PORTS(1), .WORDS(512)) u_sw0_check (
    .clock, .reset_n, .clear, .inject(inject_held[2]),
    .command_valid, .command_port, .command_write, .command_value, .command_address,
    .request_a(bist_request[4]), .request_b(unused_request2),
    .read_a(bist_read[4]), .read_b(32'd0), .fail(fail[2])
  );

  ovf_mbist_memory #(.PORTS(1), .WORDS(512)) u_sw1_check (
    .clock, .reset_n, .clear, .inject(inject_held[3]),
    .command_valid, .command_port, .command_write, .command_value, .command_address,
    .request_a(bist_request[5]), .request_b(unused_request3),
    .read_a(bist_read[5]), .read_b(32'd0), .fail(fail[3])
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    ovf_mbist_memory #(.PORTS(2), .WORDS(512)) u_check (
      .clock, .reset_n, .clear, .inject(inject_held[4 + bank]),
      .command_valid, .command_port, .command_write, .command_value, .command_address,
      .request_a(bist_request[6 + 2 * bank]), .request_b(bist_request[7 + 2 * bank]),
      .read_a(bist_read[6 + 2 * bank]), .read_b(bist_read[7 + 2 * bank]), .fail(fail[4 + bank])
    );
  end

endmodule
