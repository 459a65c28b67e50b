// APB register file with the settings handshake into the core.
module ovf_regs (
  input  logic               pclk,
  input  logic               presetn,           // apb_presetn released on apb_pclk
  input  logic               psel,
  input  logic               penable,
  input  logic               pwrite,
  input  logic [7:0]         paddr,
  input  logic [7:0]         pwdata,
  output logic [7:0]         prdata,
  output logic               pready,
  output logic               pslverr,
  output logic               irq,
  output ovf_pkg::settings_t settings,          // stable while commit_request is high
  output logic               commit_request,    // level, to clk_core
  input  logic               commit_acknowledge,// level, from clk_core
  input  logic               commit_accepted,   // from clk_core, stable while acknowledged
  input  logic               core_reset_n,      // clk_core reset, as a level to synchronize
  input  logic               swath_busy,        // from clk_core, to synchronize
  input  logic               set_pending,       // from clk_core, to synchronize
  input  logic               bist_active,       // from clk_core, to synchronize
  input  logic               swath_done_toggle, // from clk_core, one toggle a finished swath
  output logic               swath_done_acknowledge // to clk_core, the toggle value taken
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_REVISION = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h05;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h06;
  localparam logic [7:0] ADDRESS_BACKGROUND = 8'h07;
  localparam logic [7:0] ADDRESS_BANDS_LOW = 8'h08;
  localparam logic [7:0] ADDRESS_BANDS_HIGH = 8'h09;

  localparam logic [7:0] CHIP_ID = 8'h4F;
  localparam logic [7:0] CHIP_REVISION = 8'h04;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_RESPOND,
    COMMIT_REQUEST,
    COMMIT_RELEASE
  } bus_state_t;

  bus_state_t       bus_state;
  logic             transfer_start;
  logic             register_write;
  logic             commit_write;
  logic             commit_reject;
  logic             commit_answer;          // core's answer, taken while acknowledged
  logic             access_error;
  logic             mapped;
  logic             writable;
  logic [7:0]       read_value;

  logic             shear_space;
  logic             offset_byte;
  logic             step_byte;
  logic [5:0]       byte_shift;
  logic [39:0]      offset_selected;
  logic [31:0]      step_selected;

  logic             direction;
  logic [7:0]       background;
  logic [9:0]       bands;
  logic [39:0]      row1_offset;
  logic [31:0]      row1_step;
  logic [39:0]      column_offset;
  logic [31:0]      column_step;
  logic [39:0]      row2_offset;
  logic [31:0]      row2_step;

  logic [2:0]       irq_status;
  logic [2:0]       irq_enable;
  logic [2:0]       irq_set;
  logic [2:0]       irq_clear;
  logic [2:0]       irq_status_next;
  logic [2:0]       irq_enable_next;

  logic             busy_seen;
  logic             pending_seen;
  logic             bist_seen;
  logic             bist_seen_previous;
  logic             bist_end;
  logic             core_running_seen;
  logic             core_in_reset;
  logic             acknowledge_seen;
  logic             done_toggle_seen;
  logic             done_toggle_delayed;
  logic             done_toggle_previous;
  logic [1:0]       core_running_delayed;
  logic             swath_done_event;

  // CORE STATUS
  ovf_sync u_busy_sync (
    .clock    (pclk),
    .reset_n  (presetn),
    .data_in  (swath_busy),
    .data_out (busy_seen)
  );

  ovf_sync u_pending_sync (
    .clock    (pclk),
    .reset_n  (presetn),
    .data_in  (set_pending),
    .data_out (pending_seen)
  );

  ovf_sync u_bist_sync (
    .clock    (pclk),
    .reset_n  (presetn),
    .data_in  (bist_active),
    .data_out (bist_seen)
  );

  ovf_sync u_core_reset_sync (
    .clock    (pclk),
    .reset_n  (presetn),
    .data_in  (core_reset_n),
    .data_out (core_running_seen)
  );

  ovf_sync u_acknowledge_sync (
    .clock    (pclk),
    .reset_n  (presetn),
    .data_in  (commit_acknowledge),
    .data_out (acknowledge_seen)
  );

  ovf_sync u_done_sync (
    .clock    (pclk),
    .reset_n  (presetn),
    .data_in  (swath_done_toggle),
    .data_out (done_toggle_seen)
  );

  assign core_in_reset = !core_running_seen;

  // SWATH DONE EVENT
  // A core reset clears the toggle, which must not count as a finished swath. The toggle is
  // delayed one stage behind the synchronized core reset, and edges are ignored until two cycles
  // after the core is seen running, which also covers the first cycles after presetn.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      done_toggle_delayed <= 1'b0;
      done_toggle_previous <= 1'b0;
      core_running_delayed <= '0;
    end else begin
      done_toggle_delayed <= done_toggle_seen;
      done_toggle_previous <= done_toggle_delayed;
      core_running_delayed <= {core_running_delayed[0], core_running_seen};
    end
  end

  assign swath_done_event = core_running_seen & core_running_delayed[1] & (done_toggle_delayed != done_toggle_previous);
  assign swath_done_acknowledge = done_toggle_delayed;

  // DECODE
  // Shear registers sit at 0x10 (row shear 1), 0x20 (column) and 0x30 (row shear 2), each an
  // offset of five bytes followed at +8 by a step of four.
  assign shear_space = (paddr[7:6] == 2'b00) & (paddr[5:4] != 2'b00);
  assign offset_byte = shear_space & !paddr[3] & (paddr[2:0] <= 3'd4);
  assign step_byte = shear_space & paddr[3] & !paddr[2];
  assign byte_shift = {paddr[2:0], 3'b000};

  always_comb begin
    case (paddr[5:4])
      2'b01: begin
        offset_selected = row1_offset;
        step_selected = row1_step;
      end
      2'b10: begin
        offset_selected = column_offset;
        step_selected = column_step;
      end
      default: begin
        offset_selected = row2_offset;
        step_selected = row2_step;
      end
    endcase
  end

  always_comb begin
    read_value = 8'h00;
    mapped = 1'b1;
    writable = 1'b1;
    case (paddr)
      ADDRESS_ID: begin
        read_value = CHIP_ID;
        writable = 1'b0;
      end
      ADDRESS_REVISION: begin
        read_value = CHIP_REVISION;
        writable = 1'b0;
      end
      ADDRESS_STATUS: begin
        read_value = {4'h0, bist_seen, core_in_reset, pending_seen, busy_seen};
        writable = 1'b0;
      end
      ADDRESS_IRQ_STATUS: read_value = {5'h00, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {5'h00, irq_enable};
      ADDRESS_COMMIT: read_value = 8'h00;
      ADDRESS_CONTROL: read_value = {7'h00, direction};
      ADDRESS_BACKGROUND: read_value = background;
      ADDRESS_BANDS_LOW: read_value = bands[7:0];
      ADDRESS_BANDS_HIGH: read_value = {6'h00, bands[9:8]};
      default: begin
        if (offset_byte) begin
          read_value = offset_selected[byte_shift +: 8];
        end else if (step_byte) begin
          read_value = step_selected[byte_shift[4:0] +: 8];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // APB TRANSFERS
  // A transfer is taken in its setup phase, or in its access phase when the setup phase fell in
  // the last cycles of presetn, so that no transfer after the reset is missed.
  assign transfer_start = (bus_state == BUS_IDLE) & psel;
  assign access_error = !mapped | (pwrite & !writable);
  assign register_write = transfer_start & pwrite & !access_error;
  assign commit_write = register_write & (paddr == ADDRESS_COMMIT) & pwdata[0];

  always_comb begin
    commit_reject = 1'b0;
    case (bus_state)
      BUS_IDLE: commit_reject = commit_write & core_in_reset;
      COMMIT_REQUEST: commit_reject = core_in_reset;
      COMMIT_RELEASE: commit_reject = !acknowledge_seen & (!commit_answer | core_in_reset);
      default: commit_reject = 1'b0;
    endcase
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      bus_state <= BUS_IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 8'h00;
      commit_request <= 1'b0;
      commit_answer <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (psel) begin
            prdata <= pwrite ? 8'h00 : read_value;
            if (commit_write & !core_in_reset) begin
              commit_request <= 1'b1;
              bus_state <= COMMIT_REQUEST;
            end else begin
              pready <= 1'b1;
              pslverr <= access_error | commit_reject;
              bus_state <= BUS_RESPOND;
            end
          end
        end
        BUS_RESPOND: begin
          if (penable) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
            bus_state <= BUS_IDLE;
          end
        end
        COMMIT_REQUEST: begin
          if (core_in_reset) begin
            commit_request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            bus_state <= BUS_RESPOND;
          end else if (acknowledge_seen) begin
            commit_request <= 1'b0;
            commit_answer <= commit_accepted;
            bus_state <= COMMIT_RELEASE;
          end
        end
        COMMIT_RELEASE: begin
          if (!acknowledge_seen) begin
            pready <= 1'b1;
            pslverr <= commit_reject;
            bus_state <= BUS_RESPOND;
          end else if (core_in_reset) begin
            commit_answer <= 1'b0;
          end
        end
      endcase
    end
  end

  // SETTINGS
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      direction <= 1'b0;
      background <= 8'h00;
      bands <= '0;
      row1_offset <= '0;
      row1_step <= '0;
      column_offset <= '0;
      column_step <= '0;
      row2_offset <= '0;
      row2_step <= '0;
    end else if (register_write) begin
      case (paddr)
        ADDRESS_CONTROL: direction <= pwdata[0];
        ADDRESS_BACKGROUND: background <= pwdata;
        ADDRESS_BANDS_LOW: bands[7:0] <= pwdata;
        ADDRESS_BANDS_HIGH: bands[9:8] <= pwdata[1:0];
        default: begin
          for (int index = 0; index < 5; index++) begin
            if (offset_byte & (paddr[2:0] == 3'(index)) & (paddr[5:4] == 2'b01)) begin
              row1_offset[8*index +: 8] <= pwdata;
            end
            if (offset_byte & (paddr[2:0] == 3'(index)) & (paddr[5:4] == 2'b10)) begin
              column_offset[8*index +: 8] <= pwdata;
            end
            if (offset_byte & (paddr[2:0] == 3'(index)) & (paddr[5:4] == 2'b11)) begin
              row2_offset[8*index +: 8] <= pwdata;
            end
          end
          for (int index = 0; index < 4; index++) begin
            if (step_byte & (paddr[2:0] == 3'(index)) & (paddr[5:4] == 2'b01)) begin
              row1_step[8*index +: 8] <= pwdata;
            end
            if (step_byte & (paddr[2:0] == 3'(index)) & (paddr[5:4] == 2'b10)) begin
              column_step[8*index +: 8] <= pwdata;
            end
            if (step_byte & (paddr[2:0] == 3'(index)) & (paddr[5:4] == 2'b11)) begin
              row2_step[8*index +: 8] <= pwdata;
            end
          end
        end
      endcase
    end
  end

  assign settings.row1_offset = row1_offset;
  assign settings.row1_step = row1_step;
  assign settings.column_offset = column_offset;
  assign settings.column_step = column_step;
  assign settings.row2_offset = row2_offset;
  assign settings.row2_step = row2_step;
  assign settings.bands = bands;
  assign settings.direction = direction;
  assign settings.background = background;

  // INTERRUPTS
  // A status bit set and cleared in the same cycle stays set. BIST_END is set when the
  // synchronized BIST status falls, so a hold shorter than the synchronizer may be missed.
  assign bist_end = bist_seen_previous & !bist_seen;
  assign irq_set = {bist_end, commit_reject, swath_done_event};
  assign irq_clear = (register_write & (paddr == ADDRESS_IRQ_STATUS)) ? pwdata[2:0] : 3'b000;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (register_write & (paddr == ADDRESS_IRQ_ENABLE)) ? pwdata[2:0] : irq_enable;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      bist_seen_previous <= 1'b0;
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq <= 1'b0;
    end else begin
      bist_seen_previous <= bist_seen;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
