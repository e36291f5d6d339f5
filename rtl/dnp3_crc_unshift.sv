// ============================================================================
// dnp3_crc_unshift.sv : DNP3 CRC register stepped back over zero bytes
// ============================================================================

// The parser advances a CRC register over a whole zero-padded beat, so after a
// short last beat the register stands `bytes` zero bytes too far. This undoes
// them, which is the inverse of the register step over a zero byte.
module dnp3_crc_unshift (
  input  logic [15:0] value,
  input  logic [3:0]  bytes,
  output logic [15:0] result
);

  localparam logic [15:0] POLY = 16'hA6BC;

  function automatic logic [15:0] step_back(logic [15:0] r, int count);
    logic [15:0] x;
    logic        low;
    x = r;
    for (int i = 0; i < 8 * count; i++) begin
      low = x[15];
      x = low ? (x ^ POLY) : x;
      x = {x[14:0], low};
    end
    return x;
  endfunction

  // Row masks of the step back over a number of zero bytes
  function automatic logic [255:0] back_rows(int count);
    logic [255:0] rows;
    logic [15:0]  column;
    rows = '0;
    for (int j = 0; j < 16; j++) begin
      column = step_back(16'(1 << j), count);
      for (int i = 0; i < 16; i++) begin
        rows[16*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  logic [15:0] stage [5];
  logic [15:0] stepped [4];

  assign stage[0] = value;

  for (genvar s = 0; s < 4; s++) begin : g_stage
    localparam logic [255:0] ROWS = back_rows(1 << s);
    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign stepped[s][i] = ^(stage[s] & ROWS[16*i +: 16]);
    end
    assign stage[s+1] = bytes[s] ? stepped[s] : stage[s];
  end

  assign result = stage[4];

endmodule
