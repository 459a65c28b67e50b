// Skew rotation: row shear 1, the column shear with its line buffer, row shear 2.
module ovf_rotate (
  input  logic                          clock,
  input  logic                          reset_n,
  input  ovf_pkg::settings_t            settings,
  input  ovf_pkg::tile_t                in_tile,
  input  logic [15:0]                   in_data,
  input  logic                          in_first,
  input  logic                          in_last,
  input  logic                          in_valid,
  output logic                          in_ready,
  output logic [15:0]                   out_data,    // output rows, 64 beats a row
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic                          empty,       // nothing held from the current swath
  output logic                          input_taken, // row shear 1 took the swath's last beat
  output logic                          input_busy,  // row shear 1 or the column shear holds a swath
  output ovf_pkg::ram_request_t [15:0]  bank_request, // bank k: port A at 2k, port B at 2k+1
  input  logic [15:0][31:0]             bank_read
);

  // ROW SHEAR 1 TO THE LINE BUFFER
  logic [15:0] shear1_data;
  logic        shear1_valid;
  logic [14:0] shear1_row;
  logic [6:0]  shear1_column;
  logic [14:0] check_row;
  logic [6:0]  check_column;
  logic [32:0] check_shift;
  logic        check_valid;
  logic        check_allowed;
  logic        shear1_busy;
  logic [8:0]  band_base;
  logic        band_valid;

  // COLUMN SHEAR TO ROW SHEAR 2
  logic [15:0] column_data;
  logic        column_valid;
  logic        column_ready;
  logic        column_busy;
  logic        shear2_busy;

  ovf_rowshear #(
    .RASTER        (1'b0)
  ) u_rs1 (
    .clock         (clock),
    .reset_n       (reset_n),
    .settings      (settings),
    .in_tile       (in_tile),
    .in_data       (in_data),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .out_data      (shear1_data),
    .out_valid     (shear1_valid),
    .out_ready     (1'b1),
    .out_row       (shear1_row),
    .out_column    (shear1_column),
    .check_row     (check_row),
    .check_column  (check_column),
    .check_shift   (check_shift),
    .check_valid   (check_valid),
    .check_allowed (check_allowed),
    .band_base     (band_base),
    .band_valid    (band_valid),
    .swath_taken   (input_taken),
    .busy          (shear1_busy)
  );

  ovf_colshear u_colshear (
    .clock         (clock),
    .reset_n       (reset_n),
    .settings      (settings),
    .write_data    (shear1_data),
    .write_row     (shear1_row),
    .write_column  (shear1_column),
    .write_valid   (shear1_valid),
    .check_row     (check_row),
    .check_column  (check_column),
    .check_shift   (check_shift),
    .check_valid   (check_valid),
    .check_allowed (check_allowed),
    .band_base     (band_base),
    .band_valid    (band_valid),
    .out_data      (column_data),
    .out_valid     (column_valid),
    .out_ready     (column_ready),
    .busy          (column_busy),
    .bank_request  (bank_request),
    .bank_read     (bank_read)
  );

  ovf_rowshear #(
    .RASTER        (1'b1)
  ) u_rs2 (
    .clock         (clock),
    .reset_n       (reset_n),
    .settings      (settings),
    .in_tile       ('0),
    .in_data       (column_data),
    .in_first      (1'b0),
    .in_last       (1'b0),
    .in_valid      (column_valid),
    .in_ready      (column_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_row       (),
    .out_column    (),
    .check_row     (),
    .check_column  (),
    .check_shift   (),
    .check_valid   (),
    .check_allowed (1'b0),
    .band_base     (),
    .band_valid    (),
    .swath_taken   (),
    .busy          (shear2_busy)
  );

  assign empty = !(shear1_busy || column_busy || shear2_busy);
  assign input_busy = shear1_busy || column_busy;

endmodule
