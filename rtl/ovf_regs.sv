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
  input  logic               swath_done_toggle  // from clk_core, one toggle a finished swath
);

endmodule
