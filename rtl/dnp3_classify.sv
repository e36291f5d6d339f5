// ============================================================================
// dnp3_classify.sv : DNP3 frame class from its first data block
// ============================================================================

module dnp3_classify (
  input  logic        from_master,
  input  logic [15:0] destination,
  input  logic        fields_present,
  input  logic        block_holds_iin,
  input  logic        transport_fir,
  input  logic        application_fir,
  input  logic [7:0]  function_code,
  output logic [1:0]  op
);

  import tpe_pkg::*;

  localparam logic [1:0] OP_NONE = 2'd3;

  logic needs_iin;
  logic no_acknowledge;
  logic broadcast;

  assign needs_iin      = (function_code >= 8'h81) && (function_code <= 8'h83);
  assign no_acknowledge = (function_code == 8'h06) || (function_code == 8'h08) ||
                          (function_code == 8'h0A) || (function_code == 8'h0C);
  assign broadcast      = destination >= 16'hFFFD;

  always_comb begin
    op = OP_NONE;
    if (fields_present && transport_fir && !(needs_iin && !block_holds_iin)) begin
      if (from_master) begin
        if ((function_code != 8'h00) && application_fir) begin
          op = (no_acknowledge || broadcast) ? OP_CHECK : OP_INSERT;
        end
      end else if ((function_code == 8'h81) && application_fir) begin
        op = OP_LOOKUP;
      end
    end
  end

endmodule
