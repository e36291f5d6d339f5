// ============================================================================
// xprop_unreset_ready.v : bad case, in_tready from a flop without reset
// ============================================================================

module tpe (
  input  core_clk, core_rst_n, in_tvalid, in_tlast, in_tuser, ev_tready,
  input  apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, scan_en,
  input  [127:0] in_tdata,
  input  [15:0] in_tkeep,
  input  [8:0] in_tid,
  input  [31:0] time_base,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  input  [15:0] scan_in,
  output reg in_tready,
  output ev_tvalid,
  output [127:0] ev_tdata,
  output [31:0] apb_prdata,
  output apb_pready, apb_pslverr,
  output [15:0] scan_out
);
  always @(posedge core_clk) in_tready <= in_tready;
  assign ev_tvalid = 1'b0;
  assign ev_tdata = 128'd0;
  assign apb_prdata = 32'd0;
  assign apb_pready = apb_rst_n;
  assign apb_pslverr = 1'b0;
  assign scan_out = 16'd0;
endmodule
