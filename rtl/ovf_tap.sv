// IEEE 1149.1 test access port with the boundary-scan register and the memory BIST registers.
module ovf_tap (
  input  logic        tck,
  input  logic        reset_n,            // jtag_trst_n released on jtag_tck
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  input  logic [69:0] boundary_capture,   // cell 0 is nearest tdo
  output logic [69:0] boundary_update,
  output logic        extest,
  output logic        mbist_run,
  output logic [11:0] mbist_inject,
  input  logic        mbist_done,         // synchronized to tck
  input  logic        mbist_running,      // synchronized to tck
  input  logic [11:0] mbist_fail          // synchronized to tck
);

  // INSTRUCTIONS
  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] SAMPLE_PRELOAD = 4'b0001;
  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h4A5E_A04F;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // CONTROLLER
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Update registers load on the falling edge, as the standard asks, so the instruction and the boundary values
  // change half a tck period after the rising edge that entered the update state.
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      instruction <= IDCODE;
      extest <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      extest <= (instruction_shift == EXTEST);
    end
  end

  // INSTRUCTION DECODE
  logic select_boundary;
  logic select_idcode;
  logic select_control;
  logic select_status;

  assign select_boundary = (instruction == EXTEST) || (instruction == SAMPLE_PRELOAD);
  assign select_idcode = (instruction == IDCODE);
  assign select_control = (instruction == MBIST_CONTROL);
  assign select_status = (instruction == MBIST_STATUS);

  // DATA REGISTERS
  // One shift register serves every data register, and the selected register's length sets where tdi enters.
  // Cell 0 is nearest tdo in each of them, and BYPASS is cell 0 alone.
  logic [12:0] control;
  logic [13:0] status;
  logic [69:0] data_capture;
  logic [69:0] data_next;
  logic [69:0] data_shift;

  assign status = {mbist_fail, mbist_running, mbist_done};

  always_comb begin
    if (select_boundary) begin
      data_capture = boundary_capture;
    end else if (select_idcode) begin
      data_capture = 70'(IDCODE_VALUE);
    end else if (select_control) begin
      data_capture = 70'(control);
    end else if (select_status) begin
      data_capture = 70'(status);
    end else begin
      data_capture = '0;
    end
  end

  always_comb begin
    data_next = {1'b0, data_shift[69:1]};
    if (select_boundary) begin
      data_next[69] = tdi;
    end else if (select_idcode) begin
      data_next[31] = tdi;
    end else if (select_status) begin
      data_next[13] = tdi;
    end else if (select_control) begin
      data_next[12] = tdi;
    end else begin
      data_next[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_next;
    end
  end

  // UPDATE REGISTERS
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      boundary_update <= '0;
    end else if (select_boundary && (state == UPDATE_DR)) begin
      boundary_update <= data_shift;
    end
  end

  // Test-Logic-Reset also clears the run bit, which ends a BIST run through its quiet sequence.
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      control <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      control <= '0;
    end else if (select_control && (state == UPDATE_DR)) begin
      control <= data_shift[12:0];
    end
  end

  assign mbist_run = control[0];
  assign mbist_inject = control[12:1];

  // TEST DATA OUT
  logic serial_out;

  assign serial_out = (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];

  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= serial_out;
      tdo_enable <= (state == SHIFT_DR) || (state == SHIFT_IR);
    end
  end

endmodule
