// ============================================================================
// tpe_pkg.sv : records and constants shared by the engine units
// ============================================================================

package tpe_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  localparam int FLOW_BITS    = 9;
  localparam int ID_BITS      = 20;
  localparam int TIME_BITS    = 20;
  localparam int BUCKET_BITS  = 8;
  localparam int STASH_DEPTH  = 8;
  localparam int WALK_CYCLES  = 256;

  localparam logic PROTO_MODBUS = 1'b0;
  localparam logic PROTO_DNP3   = 1'b1;

  // ------------------------------------------------------------------------
  // Message record, front end to table
  // ------------------------------------------------------------------------

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_LOOKUP = 2'd1;
  localparam logic [1:0] OP_CHECK  = 2'd2;

  typedef struct packed {
    logic [1:0]           op;
    logic                 proto;
    logic                 dir;
    logic [FLOW_BITS-1:0] flow;
    logic [ID_BITS-1:0]   id;
    logic [7:0]           fc;
    logic [7:0]           detail;
  } msg_rec_t;

  // ------------------------------------------------------------------------
  // Table entry, one 64-bit SRAM word
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]           spare;
    logic                 valid;
    logic                 timed_out;
    logic                 dir;
    logic                 proto;
    logic [FLOW_BITS-1:0] flow;
    logic [ID_BITS-1:0]   id;
    logic [7:0]           fc;
    logic [TIME_BITS-1:0] issue_time;
  } entry_t;

  // ------------------------------------------------------------------------
  // Event record, one 128-bit beat on ev_tdata
  // ------------------------------------------------------------------------

  localparam logic [3:0] EV_PAIRED      = 4'd1;
  localparam logic [3:0] EV_EXCEPTION   = 4'd2;
  localparam logic [3:0] EV_FC_MISMATCH = 4'd3;
  localparam logic [3:0] EV_UNMATCHED   = 4'd4;
  localparam logic [3:0] EV_DUPLICATE   = 4'd5;
  localparam logic [3:0] EV_NOT_ALLOWED = 4'd6;
  localparam logic [3:0] EV_TIMEOUT     = 4'd7;
  localparam logic [3:0] EV_TABLE_FULL  = 4'd8;
  localparam logic [3:0] EV_PARSE_ERROR = 4'd9;
  localparam logic [3:0] EV_CRC_ERROR   = 4'd10;

  typedef struct packed {
    logic [3:0]           kind;
    logic                 proto;
    logic                 dir;
    logic                 late;
    logic                 not_allowed;
    logic [2:0]           spare_high;
    logic [FLOW_BITS-1:0] flow;
    logic [ID_BITS-1:0]   id;
    logic [7:0]           req_fc;
    logic [7:0]           rsp_fc;
    logic [7:0]           detail;
    logic [TIME_BITS-1:0] latency;
    logic [TIME_BITS-1:0] issue_time;
    logic [TIME_BITS-1:0] event_time;
    logic [3:0]           spare_low;
  } event_t;

  // Parse error reasons (event detail)
  localparam logic [7:0] PE_MBAP_PROTOCOL = 8'd1;
  localparam logic [7:0] PE_MBAP_LENGTH   = 8'd2;
  localparam logic [7:0] PE_DNP3_START    = 8'd3;
  localparam logic [7:0] PE_DNP3_LENGTH   = 8'd4;

  // CRC error places (event detail)
  localparam logic [7:0] CE_LINK_HEADER   = 8'd1;
  localparam logic [7:0] CE_DATA_BLOCK    = 8'd2;

  // ------------------------------------------------------------------------
  // Counter strobes, one bit each per cycle
  // ------------------------------------------------------------------------

  localparam int CNT_BEATS            = 0;
  localparam int CNT_SEGMENTS         = 1;
  localparam int CNT_MODBUS_REQUESTS  = 2;
  localparam int CNT_MODBUS_RESPONSES = 3;
  localparam int CNT_DNP3_REQUESTS    = 4;
  localparam int CNT_DNP3_RESPONSES   = 5;
  localparam int CNT_DNP3_NO_RESPONSE = 6;
  localparam int CNT_DNP3_OTHER       = 7;
  localparam int CNT_PARSE_ERRORS     = 8;
  localparam int CNT_CRC_ERRORS       = 9;
  localparam int CNT_UNKNOWN_SEGMENTS = 10;
  localparam int CNT_EVENTS           = 11;
  localparam int CNT_TIMEOUTS         = 12;
  localparam int CNT_TABLE_FULL       = 13;
  localparam int CNT_DUPLICATES       = 14;
  localparam int CNT_UNMATCHED        = 15;
  localparam int COUNTERS             = 16;

endpackage
