// Asynchronous FIFO with Gray pointers, flop storage and an own reset on each side.
module ovf_async_fifo #(
  parameter int WIDTH = 16,
  parameter int ADDRESS_BITS = 4                 // depth 2**ADDRESS_BITS
) (
  input  logic                  write_clock,
  input  logic                  write_reset_n,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  write_enable,    // dropped while write_free is 0
  output logic [ADDRESS_BITS:0] write_free,      // 0 until both sides are out of reset
  input  logic                  read_clock,
  input  logic                  read_reset_n,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_valid,
  input  logic                  read_ready
);

  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int DEPTH = 1 << ADDRESS_BITS;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0]        storage [DEPTH];

  logic                    write_up;             // out of reset, seen by the read side
  logic                    read_up_seen;
  logic                    write_running;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] write_used;
  logic                    write_accept;

  logic                    read_up;
  logic                    write_up_seen;
  logic                    read_running;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    read_load;

  // WRITE SIDE
  // Each side holds its pointers at zero until it sees the other side out of reset as well, so
  // a reset of either side leaves both sides empty.
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_up <= 1'b0;
    end else begin
      write_up <= 1'b1;
    end
  end

  ovf_sync u_read_up_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_up),
    .data_out (read_up_seen)
  );

  // The pointer takes one stage more than the flag, so that a pointer cleared by the other side's
  // reset is never used before the flag that announces the reset.
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_gray_sync
    ovf_sync u_sync (
      .clock    (write_clock),
      .reset_n  (write_reset_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_synced;
    end
  end

  assign write_running = write_up & read_up_seen;
  assign write_used = write_pointer - from_gray(read_gray_seen);
  assign write_free = write_running ? POINTER_BITS'(DEPTH) - write_used : '0;
  assign write_accept = write_enable & (write_free != '0);

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!write_running) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_accept) begin
      storage[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // READ SIDE
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_up <= 1'b0;
    end else begin
      read_up <= 1'b1;
    end
  end

  ovf_sync u_write_up_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_up),
    .data_out (write_up_seen)
  );

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_gray_sync
    ovf_sync u_sync (
      .clock    (read_clock),
      .reset_n  (read_reset_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );
  end

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  assign read_running = read_up & write_up_seen;
  assign read_load = read_running & (read_gray != write_gray_seen) & (!read_valid | read_ready);

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (!read_running) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (read_load) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  // Storage words cross here, qualified by the synchronized write pointer in read_load.
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_data <= '0;
    end else if (read_load) begin
      read_data <= storage[read_pointer[ADDRESS_BITS-1:0]];
    end
  end

endmodule
