// ============================================================================
// extract_lane.sv : one released header into a message record
// ============================================================================

module extract_lane (
  input  logic              resumed,
  input  logic [3:0]        start,
  input  logic [1:0]        op,
  input  logic              proto,
  input  logic              dir,
  input  logic [8:0]        flow,
  input  logic [127:0]      beat,
  input  logic [19:0]       resumed_id,
  input  logic [7:0]        resumed_fc,
  input  logic [7:0]        resumed_detail,
  output tpe_pkg::msg_rec_t record
);

  import tpe_pkg::*;

  // Header bytes from the start position, zero past the beat
  logic [7:0] header [13];

  always_comb begin
    for (int o = 0; o < 13; o++) begin
      header[o] = 8'h00;
      for (int i = 0; i < 16; i++) begin
        if ((start == 4'(i)) && (i + o < 16)) begin
          header[o] = beat[8*((i+o)%16) +: 8];
        end
      end
    end
  end

  logic        exception;
  logic        from_master;
  logic [15:0] outstation;

  assign exception   = dir && header[7][7];
  assign from_master = header[3][7];
  assign outstation  = from_master ? {header[5], header[4]} : {header[7], header[6]};

  always_comb begin
    record       = '0;
    record.op    = op;
    record.proto = proto;
    record.dir   = dir;
    record.flow  = flow;
    if (resumed) begin
      record.id     = resumed_id;
      record.fc     = resumed_fc;
      record.detail = resumed_detail;
    end else if (proto == PROTO_DNP3) begin
      record.id = {outstation, header[11][3:0]};
      record.fc = header[12];
    end else begin
      record.id     = {4'h0, header[0], header[1]};
      record.fc     = header[7];
      record.detail = exception ? header[8] : 8'h00;
    end
  end

endmodule
