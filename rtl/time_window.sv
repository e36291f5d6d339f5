// ============================================================================
// time_window.sv : 20-bit time window of the time base
// ============================================================================

module time_window
  import tpe_pkg::*;
(
  input  logic                 core_clk,
  input  logic [31:0]          time_base,
  input  logic [3:0]           time_shift,
  output logic [TIME_BITS-1:0] now
);

  // Port register
  logic [31:0] time_base_q;

  always_ff @(posedge core_clk) begin
    time_base_q <= time_base;
  end

  // Window select
  always_ff @(posedge core_clk) begin
    now <= TIME_BITS'(time_base_q >> time_shift);
  end

endmodule
