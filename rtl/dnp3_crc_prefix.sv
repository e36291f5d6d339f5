// ============================================================================
// dnp3_crc_prefix.sv : normalized DNP3 CRC prefix sums of one beat
// ============================================================================

// prefix[q] is the XOR over bytes 0..q of M^-(j+1) e(byte j), where M is the
// CRC register step over a zero byte and e(b) the step from a zero register.
// A block that holds the register R at byte 0 passes its check at byte q when
// R equals check[q], and a block that starts at byte p > 0 passes when
// prefix[p-1] equals check[q]. Bytes above the beat's count must be zero.
module dnp3_crc_prefix (
  input  logic [127:0] data,
  output logic [15:0]  prefix [16],
  output logic [15:0]  check [16]
);

  localparam logic [15:0] POLY    = 16'hA6BC;
  localparam logic [15:0] RESIDUE = 16'h66C5;

  function automatic logic [15:0] step_byte(logic [15:0] r, logic [7:0] b);
    logic [15:0] x;
    x = r ^ {8'h00, b};
    for (int i = 0; i < 8; i++) begin
      x = x[0] ? ((x >> 1) ^ POLY) : (x >> 1);
    end
    return x;
  endfunction

  function automatic logic [15:0] step_back(logic [15:0] r, int bytes);
    logic [15:0] x;
    logic        low;
    x = r;
    for (int i = 0; i < 8 * bytes; i++) begin
      low = x[15];
      x = low ? (x ^ POLY) : x;
      x = {x[14:0], low};
    end
    return x;
  endfunction

  // Row masks of the linear map from byte j to its contribution, so that each
  // result bit is a balanced XOR tree and not an unrolled register walk
  function automatic logic [127:0] byte_rows(int position);
    logic [127:0] rows;
    logic [15:0]  column;
    rows = '0;
    for (int k = 0; k < 8; k++) begin
      column = step_back(step_byte(16'h0000, 8'(1 << k)), position + 1);
      for (int i = 0; i < 16; i++) begin
        rows[8*i + k] = column[i];
      end
    end
    return rows;
  endfunction

  logic [15:0] weighted [16];

  // Byte contributions
  for (genvar j = 0; j < 16; j++) begin : g_byte
    localparam logic [127:0] ROWS = byte_rows(j);
    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign weighted[j][i] = ^(data[8*j +: 8] & ROWS[8*i +: 8]);
    end
  end

  // Running XOR, four levels
  always_comb begin
    logic [15:0] level [16];
    for (int q = 0; q < 16; q++) begin
      level[q] = weighted[q];
    end
    for (int l = 0; l < 4; l++) begin
      for (int q = 15; q >= 0; q--) begin
        if (((q >> l) & 1) == 1) begin
          level[q] = level[q] ^ level[((q >> l) << l) - 1];
        end
      end
    end
    for (int q = 0; q < 16; q++) begin
      prefix[q] = level[q];
      check[q]  = level[q] ^ step_back(RESIDUE, q + 1);
    end
  end

endmodule
