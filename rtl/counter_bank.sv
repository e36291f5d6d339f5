// ============================================================================
// counter_bank.sv : statistics counters with two increment sources
// ============================================================================

module counter_bank
  import tpe_pkg::COUNTERS;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic [2*COUNTERS-1:0] fe_count_inc,
  input  logic [2*COUNTERS-1:0] be_count_inc,
  input  logic [3:0]            read_index,
  output logic [31:0]           read_count
);

  // The increments are summed and registered first, because both groups
  // send them from the far side of the block.

  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] count;

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!core_reset_n) begin
        increment[c] <= '0;
        count[c]     <= '0;
      end else begin
        increment[c] <= {1'b0, fe_count_inc[2*c+:2]} + {1'b0, be_count_inc[2*c+:2]};
        count[c]     <= count[c] + 32'(increment[c]);
      end
    end
  end

  assign read_count = count[read_index];

endmodule
