// ============================================================================
// tpe.sv : Modbus/TCP and DNP3 transaction pairing engine, top level
// ============================================================================

module tpe #(
  parameter int LANES = 2
) (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Segment ingress
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [8:0]   in_tid,
  input  logic         in_tuser,

  // Time base
  input  logic [31:0]  time_base,

  // Events
  output logic         ev_tvalid,
  input  logic         ev_tready,
  output logic [127:0] ev_tdata,

  // APB control
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
