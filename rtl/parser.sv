// ============================================================================
// parser.sv : resumable Modbus/TCP and DNP3 stream parser
// ============================================================================

module parser #(
  parameter int LANES = 2
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // Head beat of ingress
  input  logic                  beat_valid,
  input  logic [127:0]          beat_data,
  input  logic [15:0]           beat_keep,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic [8:0]            beat_flow,
  input  logic                  beat_dir,
  output logic                  beat_take,
  input  logic                  beat_accepted,
  input  logic                  segment_accepted,

  // Context port
  output logic                  ctx_read,
  output logic [8:0]            ctx_read_flow,
  input  logic [127:0]          ctx_load,
  output logic                  ctx_push,
  output logic [8:0]            ctx_push_flow,
  output logic [127:0]          ctx_push_word,
  input  logic                  ctx_push_ready,

  // Flow clear
  input  logic [8:0]            clear_flow,
  input  logic                  clear_flow_queued,
  output logic                  clear_flow_live,
  input  logic                  clear_written,

  // Extraction lanes
  output logic [LANES-1:0]      lane_resumed,
  output logic [3:0]            lane_start [LANES],
  output logic [1:0]            lane_op [LANES],
  output logic                  lane_proto,
  output logic                  lane_dir,
  output logic [8:0]            lane_flow,
  output logic [127:0]          lane_beat,
  output logic [19:0]           lane_resumed_id,
  output logic [7:0]            lane_resumed_fc,
  output logic [7:0]            lane_resumed_detail,
  input  tpe_pkg::msg_rec_t     lane_record [LANES],

  // Message records
  output logic [LANES-1:0]      msg_valid,
  output tpe_pkg::msg_rec_t     msg_rec [LANES],
  input  logic                  msg_ready,

  // Error events
  output logic                  err_valid,
  output tpe_pkg::event_t       err_event,
  input  logic                  err_ready,

  // Counter increments
  output logic [2*tpe_pkg::COUNTERS-1:0] fe_count_inc
);

  import tpe_pkg::*;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [1:0] EVENT_NONE    = 2'd0;
  localparam logic [1:0] EVENT_RELEASE = 2'd1;
  localparam logic [1:0] EVENT_OTHER   = 2'd2;
  localparam logic [1:0] EVENT_ERROR   = 2'd3;

  localparam logic [1:0] END_UNIT      = 2'd0;
  localparam logic [1:0] END_IDLE      = 2'd1;
  localparam logic [1:0] END_HUNT      = 2'd2;
  localparam logic [1:0] END_CANDIDATE = 2'd3;

  localparam logic [1:0] OP_NONE       = 2'd3;

  // Error slot codes
  localparam logic [2:0] ERR_MBAP_PROTOCOL = 3'd1;
  localparam logic [2:0] ERR_MBAP_LENGTH   = 3'd2;
  localparam logic [2:0] ERR_DNP3_START    = 3'd3;
  localparam logic [2:0] ERR_DNP3_LENGTH   = 3'd4;
  localparam logic [2:0] ERR_LINK_CRC      = 3'd5;
  localparam logic [2:0] ERR_BLOCK_CRC     = 3'd6;

  // Half states
  localparam logic [3:0] ST_IDLE      = 4'd0;
  localparam logic [3:0] ST_MB_HEADER = 4'd1;
  localparam logic [3:0] ST_MB_BODY   = 4'd2;
  localparam logic [3:0] ST_MB_HUNT   = 4'd3;
  localparam logic [3:0] ST_LINK      = 4'd4;
  localparam logic [3:0] ST_CANDIDATE = 4'd5;
  localparam logic [3:0] ST_HUNT      = 4'd6;
  localparam logic [3:0] ST_FIRST     = 4'd8;
  localparam logic [3:0] ST_LATER     = 4'd14;
  localparam logic [3:0] ST_SKIP      = 4'd15;

  localparam logic [4:0] LENGTH_BAD   = 5'd31;

  // Last start positions whose scan fields can be set. An MBAP length field
  // from a later start lies past the beat, and a hunt from a later start
  // finds no whole link header in it.
  localparam int MB_LAST   = 10;
  localparam int HUNT_LAST = 6;

  localparam logic [15:0] POLY        = 16'hA6BC;
  localparam logic [15:0] RESIDUE     = 16'h66C5;
  // Register after the byte 0x05 from zero, for a hunt pair split over beats
  localparam logic [15:0] CRC_AFTER_05 = 16'hEF26;

  // ==========================================================================
  // Context half layouts (63 bits)
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  fcx;
    logic [3:0]  seq;
    logic [15:0] addr;
    logic [1:0]  cls;
    logic [15:0] crc;
    logic [7:0]  dl;
    logic [4:0]  blk;
    logic [3:0]  st;
  } data_half_t;

  typedef struct packed {
    logic [7:0]  dl;
    logic [4:0]  b1;
    logic        dir;
    logic [15:0] addr;
    logic [15:0] crc;
    logic [8:0]  rem;
    logic [3:0]  k;
    logic [3:0]  st;
  } link_half_t;

  typedef struct packed {
    logic [7:0]  fc;
    logic [19:0] spare;
    logic        lenhi;
    logic        pid_bad;
    logic [15:0] tid;
    logic [8:0]  rem;
    logic [3:0]  h;
    logic [3:0]  st;
  } mb_half_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] error;
    logic       resumed;
    logic [3:0] start;
    logic [1:0] op;
  } slot_t;

  localparam slot_t SLOT_NONE = '0;

  function automatic logic [15:0] step_forward(logic [15:0] r, int bytes);
    logic [15:0] x;
    x = r;
    for (int i = 0; i < 8 * bytes; i++) begin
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

  // Row masks of the register step over one whole beat of zero bytes
  function automatic logic [255:0] forward_rows(int count);
    logic [255:0] rows;
    logic [15:0]  column;
    rows = '0;
    for (int j = 0; j < 16; j++) begin
      column = step_forward(16'(1 << j), count);
      for (int i = 0; i < 16; i++) begin
        rows[16*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [255:0] FORWARD_BEAT = forward_rows(16);

  function automatic logic [15:0] forward_beat(logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = ^(value & FORWARD_BEAT[16*i +: 16]);
    end
    return result;
  endfunction

  function automatic logic [15:0] onehot16(logic [4:0] position);
    logic [15:0] v;
    v = '0;
    if (position < 5'd16) begin
      v[position[3:0]] = 1'b1;
    end
    return v;
  endfunction

  function automatic logic [3:0] encode16(logic [15:0] v);
    logic [3:0] e;
    e = '0;
    for (int i = 0; i < 16; i++) begin
      if (v[i]) begin
        e = e | 4'(i);
      end
    end
    return e;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // ==========================================================================
  // Stage 1: beat scan
  // ==========================================================================

  // Bits that no unit from a late start can set are not registered
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] scan_beat;
  logic [4:0]   scan_count;
  logic [15:0]  scan_prefix [16];
  logic [1:0]   scan_mb_event [16];
  logic [15:0]  scan_mb_protocol_error;
  logic [15:0]  scan_mb_next [16];
  logic [1:0]   scan_mb_end [16];
  logic [8:0]   scan_mb_remaining [16];
  logic [4:0]   scan_mr_pid_bad;
  logic [4:0]   scan_mr_length_bad;
  logic [4:0]   scan_mr_length_below3;
  logic [15:0]  scan_mr_next [5];
  logic [8:0]   scan_mr_remaining [5];
  logic [4:0]   scan_mr_at_end;
  logic [1:0]   scan_fr_event [16];
  logic [1:0]   scan_fr_detail [16];
  logic [15:0]  scan_fr_next [16];
  logic [15:0]  scan_fr_next_hunt;
  logic [1:0]   scan_fr_end [16];
  logic [8:0]   scan_fr_remaining [16];
  logic [4:0]   scan_fr_block1 [16];
  logic [7:0]   scan_fr_data_left [16];
  logic [4:0]   scan_fr_block_left [16];
  logic [1:0]   scan_fr_class [16];
  logic [1:0]   scan_hu_event [16];
  logic [1:0]   scan_hu_detail [16];
  logic [15:0]  scan_hu_next [16];
  logic [15:0]  scan_hu_next_hunt;
  logic [1:0]   scan_hu_end [16];
  logic [3:0]   scan_hu_start [16];
  logic [15:0]  scan_hu_prev05;
  logic [1:0]   scan_lr_length_bad;
  logic [8:0]   scan_lr_remaining [2];
  logic [15:0]  scan_lr_next [2];
  logic [1:0]   scan_lr_at_end;
  logic [4:0]   scan_lr_block1 [2];
  logic [7:0]   scan_lr_data_left [2];
  logic         scan_dnp3_at_start;
  logic         scan_modbus_at_start;
  // verilator lint_on UNUSEDSIGNAL

  beat_scan u_scan (
    .data              (beat_data),
    .keep              (beat_keep),
    .dir               (beat_dir),
    .beat              (scan_beat),
    .count             (scan_count),
    .crc_prefix        (scan_prefix),
    .mb_event          (scan_mb_event),
    .mb_protocol_error (scan_mb_protocol_error),
    .mb_next           (scan_mb_next),
    .mb_end            (scan_mb_end),
    .mb_remaining      (scan_mb_remaining),
    .mr_pid_bad        (scan_mr_pid_bad),
    .mr_length_bad     (scan_mr_length_bad),
    .mr_length_below3  (scan_mr_length_below3),
    .mr_next           (scan_mr_next),
    .mr_remaining      (scan_mr_remaining),
    .mr_at_end         (scan_mr_at_end),
    .fr_event          (scan_fr_event),
    .fr_detail         (scan_fr_detail),
    .fr_next           (scan_fr_next),
    .fr_next_hunt      (scan_fr_next_hunt),
    .fr_end            (scan_fr_end),
    .fr_remaining      (scan_fr_remaining),
    .fr_block1         (scan_fr_block1),
    .fr_data_left      (scan_fr_data_left),
    .fr_block_left     (scan_fr_block_left),
    .fr_class          (scan_fr_class),
    .hu_event          (scan_hu_event),
    .hu_detail         (scan_hu_detail),
    .hu_next           (scan_hu_next),
    .hu_next_hunt      (scan_hu_next_hunt),
    .hu_end            (scan_hu_end),
    .hu_start          (scan_hu_start),
    .hu_prev05         (scan_hu_prev05),
    .lr_length_bad     (scan_lr_length_bad),
    .lr_remaining      (scan_lr_remaining),
    .lr_next           (scan_lr_next),
    .lr_at_end         (scan_lr_at_end),
    .lr_block1         (scan_lr_block1),
    .lr_data_left      (scan_lr_data_left),
    .dnp3_at_start     (scan_dnp3_at_start),
    .modbus_at_start   (scan_modbus_at_start)
  );

  // Stage 1 registers
  logic         s1_valid;
  logic         s1_fresh;
  logic [127:0] s1_hold;
  logic         s1_first;
  logic         s1_last;
  logic [8:0]   s1_flow;
  logic         s1_dir;

  logic [127:0] s1_beat;
  logic [4:0]   s1_count;
  logic [15:0]  s1_prefix [16];
  logic [1:0]   s1_mb_event [16];
  logic [15:0]  s1_mb_protocol_error;
  logic [15:0]  s1_mb_next [16];
  logic [1:0]   s1_mb_end [16];
  logic [8:0]   s1_mb_remaining [16];
  logic [2:0]   s1_mr_pid_bad;
  logic [4:0]   s1_mr_length_bad;
  logic [4:0]   s1_mr_length_below3;
  logic [15:0]  s1_mr_next [5];
  logic [8:0]   s1_mr_remaining [5];
  logic [4:0]   s1_mr_at_end;
  logic [1:0]   s1_fr_event [16];
  logic [1:0]   s1_fr_detail [16];
  logic [15:0]  s1_fr_next [16];
  logic [15:0]  s1_fr_next_hunt;
  logic [1:0]   s1_fr_end [16];
  logic [8:0]   s1_fr_remaining [16];
  logic [4:0]   s1_fr_block1 [16];
  logic [7:0]   s1_fr_data_left [16];
  logic [4:0]   s1_fr_block_left [16];
  logic [1:0]   s1_fr_class [16];
  logic [1:0]   s1_hu_event [16];
  logic [1:0]   s1_hu_detail [16];
  logic [15:0]  s1_hu_next [16];
  logic [15:0]  s1_hu_next_hunt;
  logic [1:0]   s1_hu_end [16];
  logic [3:0]   s1_hu_start [16];
  logic [15:0]  s1_hu_prev05;
  logic [1:0]   s1_lr_length_bad;
  logic [8:0]   s1_lr_remaining [2];
  logic [15:0]  s1_lr_next [2];
  logic [1:0]   s1_lr_at_end;
  logic [4:0]   s1_lr_block1 [2];
  logic [7:0]   s1_lr_data_left [2];
  logic         s1_dnp3_at_start;
  logic         s1_modbus_at_start;

  logic         s1_load;
  logic         s1_clk;

  tpe_clock_gate u_s1_gate (
    .clk         (core_clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_first              <= beat_first;
    s1_last               <= beat_last;
    s1_flow               <= beat_flow;
    s1_dir                <= beat_dir;
    s1_beat               <= scan_beat;
    s1_count              <= scan_count;
    s1_mb_protocol_error[13:0] <= scan_mb_protocol_error[13:0];
    s1_mr_pid_bad[2:0]    <= scan_mr_pid_bad[2:0];
    s1_mr_length_bad      <= scan_mr_length_bad;
    s1_mr_length_below3   <= scan_mr_length_below3;
    s1_mr_at_end          <= scan_mr_at_end;
    s1_fr_next_hunt       <= scan_fr_next_hunt;
    s1_hu_next_hunt[HUNT_LAST:0] <= scan_hu_next_hunt[HUNT_LAST:0];
    s1_hu_prev05          <= scan_hu_prev05;
    s1_lr_length_bad      <= scan_lr_length_bad;
    s1_lr_at_end          <= scan_lr_at_end;
    s1_dnp3_at_start      <= scan_dnp3_at_start;
    s1_modbus_at_start    <= scan_modbus_at_start;
    s1_prefix[0][7:0]     <= scan_prefix[0][7:0];
    for (int i = 1; i < 16; i++) begin
      s1_prefix[i]        <= scan_prefix[i];
    end
    for (int i = 0; i < 16; i++) begin
      s1_mb_remaining[i]  <= scan_mb_remaining[i];
      s1_fr_event[i]      <= scan_fr_event[i];
      s1_fr_next[i]       <= scan_fr_next[i];
      s1_fr_end[i]        <= scan_fr_end[i];
      s1_fr_remaining[i]  <= scan_fr_remaining[i];
      s1_fr_block1[i]     <= scan_fr_block1[i];
      s1_fr_data_left[i]  <= scan_fr_data_left[i];
      s1_fr_block_left[i] <= scan_fr_block_left[i];
      s1_fr_class[i]      <= scan_fr_class[i];
    end
    for (int i = 0; i <= HUNT_LAST; i++) begin
      s1_hu_end[i]        <= scan_hu_end[i];
    end
    for (int i = HUNT_LAST + 1; i < 15; i++) begin
      s1_hu_end[i][0]     <= scan_hu_end[i][0];
    end
    for (int i = 0; i < 5; i++) begin
      s1_mr_next[i]      <= scan_mr_next[i];
      s1_mr_remaining[i] <= scan_mr_remaining[i];
    end
    for (int i = 0; i < 2; i++) begin
      s1_lr_remaining[i] <= scan_lr_remaining[i];
      s1_lr_next[i]      <= scan_lr_next[i];
      s1_lr_block1[i]    <= scan_lr_block1[i];
      s1_lr_data_left[i] <= scan_lr_data_left[i];
    end
  end

  // Fields that no unit from a late start can set are tied off
  assign s1_mb_protocol_error[15:14] = '0;
  assign s1_hu_next_hunt[15:HUNT_LAST+1] = '0;
  assign s1_prefix[0][15:8]          = '0;
  assign s1_hu_end[15]               = END_HUNT;

  // A hunt from past HUNT_LAST ends in a hunt or a candidate
  for (genvar p = HUNT_LAST + 1; p < 15; p++) begin : g_s1_hunt_end
    assign s1_hu_end[p][1] = 1'b1;
  end

  for (genvar p = 0; p < 16; p++) begin : g_s1_position
    if (p <= MB_LAST) begin : g_mb
      always_ff @(posedge s1_clk) begin
        s1_mb_event[p] <= scan_mb_event[p];
        s1_mb_next[p]  <= scan_mb_next[p];
        s1_mb_end[p]   <= scan_mb_end[p];
      end
    end else begin : g_mb_none
      assign s1_mb_event[p] = EVENT_NONE;
      assign s1_mb_next[p]  = '0;
      assign s1_mb_end[p]   = END_UNIT;
    end

    if (p <= HUNT_LAST) begin : g_hunt
      always_ff @(posedge s1_clk) begin
        s1_hu_event[p]  <= scan_hu_event[p];
        s1_hu_detail[p] <= scan_hu_detail[p];
        s1_hu_next[p]   <= scan_hu_next[p];
      end
    end else begin : g_hunt_none
      assign s1_hu_event[p]  = EVENT_NONE;
      assign s1_hu_detail[p] = '0;
      assign s1_hu_next[p]   = '0;
    end

    // A frame from the last two positions can only fail its start, with detail 0
    if (p <= 13) begin : g_detail
      always_ff @(posedge s1_clk) begin
        s1_fr_detail[p] <= scan_fr_detail[p];
      end
    end else begin : g_detail_none
      assign s1_fr_detail[p] = '0;
    end

    // A late hunt starts at its own pair, at p to 15, or reports 0, so the
    // upper bits all tell whether it found one
    if (p <= 11) begin : g_start
      always_ff @(posedge s1_clk) begin
        s1_hu_start[p] <= scan_hu_start[p];
      end
    end else if (p <= 13) begin : g_start_high
      logic paired;
      always_ff @(posedge s1_clk) begin
        s1_hu_start[p][1:0] <= scan_hu_start[p][1:0];
        paired               <= scan_hu_start[p][2];
      end
      assign s1_hu_start[p][3:2] = {2{paired}};
    end else if (p == 14) begin : g_start_14
      logic paired;
      always_ff @(posedge s1_clk) begin
        paired <= scan_hu_start[p][1];
      end
      assign s1_hu_start[p] = {{3{paired}}, 1'b0};
    end else begin : g_start_none
      assign s1_hu_start[p] = '0;
    end
  end


  // ==========================================================================
  // Stage 2: end states per start position
  // ==========================================================================

  // The state after the last unit that starts inside the beat depends on the
  // beat and that unit's start alone, so it is prepared here for every start
  // and the loop only selects it. The same holds for the CRC register at the
  // end of the beat whenever its last block starts inside the beat.
  logic [7:0]  tail_byte [32];
  logic [31:0] tail_present;
  logic [15:0] tail_start_crc [32];
  logic [15:0] tail_fcrc [17];
  logic [62:0] tail_mb [16];
  logic [62:0] tail_dn [16];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      tail_byte[i]      = 8'h00;
      tail_present[i]   = (i < 16) && (5'(i) < s1_count);
      tail_start_crc[i] = 16'h0000;
      if (i < 16) begin
        tail_byte[i] = s1_beat[8*(i%16) +: 8];
      end
      if ((i >= 1) && (i <= 16)) begin
        tail_start_crc[i] = s1_prefix[(i-1)%16];
      end
    end
    for (int x = 0; x < 17; x++) begin
      tail_fcrc[x] = forward_beat(tail_start_crc[x] ^ s1_prefix[15]);
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      mb_half_t    next_mb;
      link_half_t  next_link;
      data_half_t  next_data;
      logic [7:0]  node_byte [15];
      logic [14:0] node_present;
      logic [3:0]  node_count;
      logic        dir_now;
      logic [15:0] addr;
      logic [4:0]  avail;
      logic [2:0]  phase;

      for (int o = 0; o < 15; o++) begin
        node_byte[o]    = tail_byte[s+o];
        node_present[o] = tail_present[s+o];
      end
      node_count = 4'(s1_count - 5'(s));

      next_mb = '0;
      if (!node_present[5] || (s1_mb_event[s] != EVENT_RELEASE)) begin
        next_mb.st      = ST_MB_HEADER;
        next_mb.h       = node_count;
        next_mb.tid     = {node_byte[0], node_byte[1]};
        next_mb.pid_bad = (node_byte[2] != 8'h00) || (node_byte[3] != 8'h00);
        next_mb.lenhi   = node_byte[4] != 8'h00;
        next_mb.rem     = node_present[5] ? s1_mb_remaining[s] : 9'd0;
        next_mb.fc      = node_byte[7];
      end else begin
        next_mb.st  = ST_MB_BODY;
        next_mb.rem = s1_mb_remaining[s];
      end
      tail_mb[s] = 63'(next_mb);

      dir_now = node_byte[3][7];
      addr    = dir_now ? {node_byte[5], node_byte[4]} : {node_byte[7], node_byte[6]};
      for (int o = 0; o < 5; o++) begin
        avail[o] = node_present[10+o] && (5'(o) < s1_fr_block1[s]);
      end
      phase = 3'd0;
      for (int o = 0; o < 5; o++) begin
        if (avail[o]) begin
          phase = 3'(o + 1);
        end
      end

      next_link      = '0;
      next_link.st   = ST_LINK;
      next_link.k    = node_count;
      next_link.dir  = node_present[3] && dir_now;
      next_link.addr = addr;
      if (node_present[2]) begin
        next_link.b1  = (node_byte[2] < 8'd5) ? LENGTH_BAD : s1_fr_block1[s];
        next_link.dl  = s1_fr_data_left[s];
        next_link.rem = s1_fr_remaining[s];
      end

      next_data      = '0;
      next_data.st   = ST_FIRST + 4'(phase);
      next_data.blk  = s1_fr_block_left[s];
      next_data.dl   = s1_fr_data_left[s];
      next_data.addr = addr;
      next_data.seq  = node_byte[11][3:0];
      if (avail[2]) begin
        next_data.cls = s1_fr_class[s];
        next_data.fcx = (avail[4] && (s1_fr_class[s] == OP_LOOKUP)) ? node_byte[14] : node_byte[12];
      end else begin
        next_data.cls = OP_NONE;
        next_data.fcx = {5'd0, avail[1] && node_byte[11][7], avail[0] && node_byte[10][6], dir_now};
      end
      if (!avail[1]) begin
        next_data.seq = 4'd0;
      end

      // The tail holds the CRC register at the end of the beat
      if (node_present[9]) begin
        next_data.crc = (s + 10 <= 16) ? tail_fcrc[(s+10)%17] : tail_fcrc[0];
        tail_dn[s]    = 63'(next_data);
      end else begin
        next_link.crc = tail_fcrc[s];
        tail_dn[s]    = 63'(next_link);
      end
    end
  end


  // ==========================================================================
  // Stage 2: unit chains per entry position
  // ==========================================================================

  // From every position where a message, frame or hunt could begin, the walk
  // over at most two units is done here, so the loop only needs the start and
  // end kind of the last unit. The start of the last unit is kept only when
  // the step takes its tail, and the step's end cases are flags of their own,
  // so that no end kind is decoded after the loop's position select.
  typedef struct packed {
    logic [15:0] last;
    logic        tail;
    logic        hunt_end;
    logic        hunt05;
    logic        candidate;
    logic [1:0]  end_kind;
    logic        prev05;
    logic [1:0]  event2;
    logic [1:0]  detail2;
    logic [3:0]  start2;
  } chain_t;

  chain_t      chain_mb [16];
  chain_t      chain_fr [16];
  chain_t      chain_hu [16];
  logic [15:0] third_fr;
  logic [15:0] third_hu;

  // The next start is one-hot, so each field is an AND-OR over the positions
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [3:0]  start_mb;
      logic [3:0]  start_fr;
      logic [3:0]  start_hu;
      logic [1:0]  end_mb;
      logic [1:0]  end_fr;
      logic [1:0]  end_hu;
      logic        prev05_fr;
      logic        prev05_hu;
      logic [15:0] via_fr;
      logic [15:0] via_hu;
      logic [15:0] hunt_fr;
      logic [15:0] hunt_hu;

      // Modbus
      start_mb = (s1_mb_next[p] == '0) ? 4'(p) : 4'h0;
      end_mb   = (s1_mb_next[p] == '0) ? s1_mb_end[p] : 2'd0;
      for (int i = 0; i < 16; i++) begin
        start_mb = start_mb | (4'(i) & {4{s1_mb_next[p][i]}});
        end_mb   = end_mb | (s1_mb_end[i] & {2{s1_mb_next[p][i]}});
      end
      chain_mb[p].tail      = (end_mb == END_UNIT) || (end_mb == END_CANDIDATE);
      chain_mb[p].last      = onehot16({1'b0, start_mb}) & {16{chain_mb[p].tail}};
      chain_mb[p].hunt_end  = end_mb == END_HUNT;
      chain_mb[p].hunt05    = 1'b0;
      chain_mb[p].candidate = 1'b0;
      chain_mb[p].end_kind  = end_mb;
      chain_mb[p].prev05    = 1'b0;
      chain_mb[p].event2   = '0;
      chain_mb[p].detail2  = '0;
      chain_mb[p].start2   = '0;
      for (int i = 0; i < 16; i++) begin
        chain_mb[p].event2  = chain_mb[p].event2 | (s1_mb_event[i] & {2{s1_mb_next[p][i]}});
        chain_mb[p].detail2 = chain_mb[p].detail2 | {1'b0, s1_mb_protocol_error[i] && s1_mb_next[p][i]};
        chain_mb[p].start2  = chain_mb[p].start2 | (4'(i) & {4{s1_mb_next[p][i]}});
      end

      // DNP3 frame or hunt, then frame or hunt
      via_fr  = s1_fr_next[p] & {16{!s1_fr_next_hunt[p]}};
      hunt_fr = s1_fr_next[p] & {16{s1_fr_next_hunt[p]}};
      via_hu  = s1_hu_next[p] & {16{!s1_hu_next_hunt[p]}};
      hunt_hu = s1_hu_next[p] & {16{s1_hu_next_hunt[p]}};

      start_fr  = (s1_fr_next[p] == '0) ? 4'(p) : 4'h0;
      end_fr    = (s1_fr_next[p] == '0) ? s1_fr_end[p] : 2'd0;
      prev05_fr = 1'b0;
      start_hu  = (s1_hu_next[p] == '0) ? s1_hu_start[p] : 4'h0;
      end_hu    = (s1_hu_next[p] == '0) ? s1_hu_end[p] : 2'd0;
      prev05_hu = (s1_hu_next[p] == '0) && s1_hu_prev05[p];
      for (int i = 0; i < 16; i++) begin
        start_fr  = start_fr | (4'(i) & {4{via_fr[i]}}) | (s1_hu_start[i] & {4{hunt_fr[i]}});
        end_fr    = end_fr | (s1_fr_end[i] & {2{via_fr[i]}}) | (s1_hu_end[i] & {2{hunt_fr[i]}});
        prev05_fr = prev05_fr | (hunt_fr[i] && s1_hu_prev05[i]);
        start_hu  = start_hu | (4'(i) & {4{via_hu[i]}}) | (s1_hu_start[i] & {4{hunt_hu[i]}});
        end_hu    = end_hu | (s1_fr_end[i] & {2{via_hu[i]}}) | (s1_hu_end[i] & {2{hunt_hu[i]}});
        prev05_hu = prev05_hu | (hunt_hu[i] && s1_hu_prev05[i]);
      end
      chain_fr[p].tail      = ((end_fr == END_UNIT) || (end_fr == END_CANDIDATE)) && !third_fr[p];
      chain_fr[p].last      = onehot16({1'b0, start_fr}) & {16{chain_fr[p].tail}};
      chain_fr[p].hunt_end  = (end_fr == END_HUNT) && !third_fr[p];
      chain_fr[p].hunt05    = chain_fr[p].hunt_end && prev05_fr;
      chain_fr[p].candidate = (end_fr == END_CANDIDATE) && !third_fr[p];
      chain_fr[p].end_kind  = end_fr;
      chain_fr[p].prev05    = prev05_fr;
      chain_hu[p].tail      = ((end_hu == END_UNIT) || (end_hu == END_CANDIDATE)) && !third_hu[p];
      chain_hu[p].last      = onehot16({1'b0, start_hu}) & {16{chain_hu[p].tail}};
      chain_hu[p].hunt_end  = (end_hu == END_HUNT) && !third_hu[p];
      chain_hu[p].hunt05    = chain_hu[p].hunt_end && prev05_hu;
      chain_hu[p].candidate = (end_hu == END_CANDIDATE) && !third_hu[p];
      chain_hu[p].end_kind  = end_hu;
      chain_hu[p].prev05    = prev05_hu;

      // Event of the second unit, for its slot
      chain_fr[p].event2  = '0;
      chain_fr[p].detail2 = '0;
      chain_fr[p].start2  = '0;
      chain_hu[p].event2  = '0;
      chain_hu[p].detail2 = '0;
      chain_hu[p].start2  = '0;
      for (int i = 0; i < 16; i++) begin
        chain_fr[p].event2  = chain_fr[p].event2 | (s1_fr_event[i] & {2{via_fr[i]}}) |
                              (s1_hu_event[i] & {2{hunt_fr[i]}});
        chain_fr[p].detail2 = chain_fr[p].detail2 | (s1_fr_detail[i] & {2{via_fr[i]}}) |
                              (s1_hu_detail[i] & {2{hunt_fr[i]}});
        chain_fr[p].start2  = chain_fr[p].start2 | (4'(i) & {4{via_fr[i]}}) |
                              (s1_hu_start[i] & {4{hunt_fr[i]}});
        chain_hu[p].event2  = chain_hu[p].event2 | (s1_fr_event[i] & {2{via_hu[i]}}) |
                              (s1_hu_event[i] & {2{hunt_hu[i]}});
        chain_hu[p].detail2 = chain_hu[p].detail2 | (s1_fr_detail[i] & {2{via_hu[i]}}) |
                              (s1_hu_detail[i] & {2{hunt_hu[i]}});
        chain_hu[p].start2  = chain_hu[p].start2 | (4'(i) & {4{via_hu[i]}}) |
                              (s1_hu_start[i] & {4{hunt_hu[i]}});
      end
    end
  end

  // Third unit of the chain from a frame or hunt start, which needs a second pass
  logic [15:0] more_fr;
  logic [15:0] more_hu;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      more_fr[x] = s1_fr_next[x] != 16'h0000;
      more_hu[x] = s1_hu_next[x] != 16'h0000;
    end
    for (int s = 0; s < 16; s++) begin
      third_fr[s] = (s1_fr_next[s] & (s1_fr_next_hunt[s] ? more_hu : more_fr)) != 16'h0000;
      third_hu[s] = (s1_hu_next[s] & (s1_hu_next_hunt[s] ? more_hu : more_fr)) != 16'h0000;
    end
  end

  // ==========================================================================
  // Stage 2: context word
  // ==========================================================================

  // A write-back of the beat's own flow that is accepted after the read is
  // newer than the word read, so it replaces that word.
  logic         push_hit;
  logic [127:0] ctx_word_now;

  assign push_hit     = ctx_push && ctx_push_ready && (ctx_push_flow == s1_flow);
  assign ctx_word_now = push_hit ? ctx_push_word : (s1_fresh ? ctx_load : s1_hold);

  // Word with the beat's own half in bits 62:0
  logic [127:0] ctx_word_turned;

  assign ctx_word_turned = s1_dir ? {ctx_word_now[127:126], ctx_word_now[62:0], ctx_word_now[125:63]} :
                                    ctx_word_now;

  // Stage 2 registers
  logic         s2_valid;
  logic         s2_load;
  logic         s2_clk;
  logic [127:0] s2_ctx;
  logic         s2_cont_valid;
  logic [15:0]  s2_cont_fr;
  logic [15:0]  s2_cont_hu;
  logic         s2_may_cont;
  logic         s2_lead_64;
  logic         s2_first;
  logic         s2_last;
  logic [8:0]   s2_flow;
  logic         s2_dir;

  logic [127:0] s2_beat;
  logic [4:0]   s2_count;
  logic [15:0]  s2_prefix [16];
  logic [1:0]   s2_mb_event [16];
  logic [15:0]  s2_mb_protocol_error;
  logic [15:0]  s2_mb_next [16];
  logic [1:0]   s2_mb_end [16];
  logic [4:0]   s2_mr_pid_bad;
  logic [4:0]   s2_mr_length_bad;
  logic [4:0]   s2_mr_length_below3;
  logic [15:0]  s2_mr_next [5];
  logic [8:0]   s2_mr_remaining [5];
  logic [4:0]   s2_mr_at_end;
  logic [1:0]   s2_fr_event [16];
  logic [1:0]   s2_fr_detail [16];
  logic [15:0]  s2_fr_next [16];
  logic [15:0]  s2_fr_next_hunt;
  logic [1:0]   s2_fr_end [16];
  logic [1:0]   s2_hu_event [16];
  logic [1:0]   s2_hu_detail [16];
  logic [15:0]  s2_hu_next [16];
  logic [15:0]  s2_hu_next_hunt;
  logic [1:0]   s2_hu_end [16];
  logic [3:0]   s2_hu_start [16];
  logic [15:0]  s2_hu_prev05;
  logic [15:0]  s2_fr_third;
  logic [15:0]  s2_hu_third;
  logic [1:0]   s2_lr_length_bad;
  logic [8:0]   s2_lr_remaining [2];
  logic [15:0]  s2_lr_next [2];
  logic [1:0]   s2_lr_at_end;
  logic [4:0]   s2_lr_block1 [2];
  logic [7:0]   s2_lr_data_left [2];
  logic         s2_dnp3_at_start;
  logic         s2_modbus_at_start;
  logic [15:0]  s2_fcrc [17];
  logic [62:0]  s2_mb_tail [16];
  logic [62:0]  s2_dn_tail [16];
  chain_t       s2_chain_mb [16];
  chain_t       s2_chain_fr [16];
  chain_t       s2_chain_hu [16];

  tpe_clock_gate u_s2_gate (
    .clk         (core_clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_ctx                <= ctx_word_turned;
    s2_may_cont           <= (third_fr | third_hu) != 16'h0000;
    s2_lead_64            <= s1_beat[7:0] == 8'h64;
    s2_first              <= s1_first;
    s2_last               <= s1_last;
    s2_flow               <= s1_flow;
    s2_dir                <= s1_dir;
    s2_beat               <= s1_beat;
    s2_count              <= s1_count;
    s2_mb_protocol_error[13:0] <= s1_mb_protocol_error[13:0];
    s2_mr_pid_bad[2:0]    <= s1_mr_pid_bad;
    s2_mr_length_bad      <= s1_mr_length_bad;
    s2_mr_length_below3   <= s1_mr_length_below3;
    s2_mr_at_end          <= s1_mr_at_end;
    s2_fr_next_hunt       <= s1_fr_next_hunt;
    s2_hu_next_hunt[HUNT_LAST:0] <= s1_hu_next_hunt[HUNT_LAST:0];
    s2_hu_prev05          <= s1_hu_prev05;
    s2_fr_third           <= third_fr;
    s2_hu_third[HUNT_LAST:0] <= third_hu[HUNT_LAST:0];
    s2_lr_length_bad      <= s1_lr_length_bad;
    s2_lr_at_end          <= s1_lr_at_end;
    s2_dnp3_at_start      <= s1_dnp3_at_start;
    s2_modbus_at_start    <= s1_modbus_at_start;
    s2_prefix[0][7:0] <= s1_prefix[0][7:0];
    for (int i = 1; i < 16; i++) begin
      s2_prefix[i]    <= s1_prefix[i];
    end
    for (int i = 0; i < 16; i++) begin
      s2_fr_event[i]  <= s1_fr_event[i];
      s2_fr_next[i]   <= s1_fr_next[i];
      s2_fr_end[i]    <= s1_fr_end[i];
    end
    for (int i = 0; i <= HUNT_LAST; i++) begin
      s2_hu_end[i]    <= s1_hu_end[i];
    end
    for (int i = HUNT_LAST + 1; i < 15; i++) begin
      s2_hu_end[i][0] <= s1_hu_end[i][0];
    end
    for (int i = 0; i < 5; i++) begin
      s2_mr_next[i]      <= s1_mr_next[i];
      s2_mr_remaining[i] <= s1_mr_remaining[i];
    end
    for (int i = 0; i < 2; i++) begin
      s2_lr_remaining[i] <= s1_lr_remaining[i];
      s2_lr_next[i]      <= s1_lr_next[i];
      s2_lr_block1[i]    <= s1_lr_block1[i];
      s2_lr_data_left[i] <= s1_lr_data_left[i];
    end
    for (int i = 0; i < 16; i++) begin
      s2_fcrc[i]     <= tail_fcrc[i];
    end
    for (int i = 0; i < 16; i++) begin
      s2_chain_fr[i] <= chain_fr[i];
    end
  end

  // The register after a whole beat from its own start is zero
  assign s2_fcrc[16] = '0;

  assign s2_mb_protocol_error[15:14] = '0;
  assign s2_mr_pid_bad[4:3]          = '0;
  assign s2_hu_next_hunt[15:HUNT_LAST+1] = '0;
  assign s2_hu_third[15:HUNT_LAST+1] = '0;
  assign s2_prefix[0][15:8]          = '0;
  assign s2_hu_end[15]               = END_HUNT;

  for (genvar p = HUNT_LAST + 1; p < 15; p++) begin : g_s2_hunt_end
    assign s2_hu_end[p][1] = 1'b1;
  end

  for (genvar p = 0; p < 16; p++) begin : g_s2_position
    if (p <= MB_LAST) begin : g_mb
      always_ff @(posedge s2_clk) begin
        s2_mb_event[p] <= s1_mb_event[p];
        s2_mb_next[p]  <= s1_mb_next[p];
        s2_mb_end[p]   <= s1_mb_end[p];
      end
    end else begin : g_mb_none
      assign s2_mb_event[p] = EVENT_NONE;
      assign s2_mb_next[p]  = '0;
      assign s2_mb_end[p]   = END_UNIT;
    end

    if (p <= HUNT_LAST) begin : g_hunt
      always_ff @(posedge s2_clk) begin
        s2_hu_event[p]  <= s1_hu_event[p];
        s2_hu_detail[p] <= s1_hu_detail[p];
        s2_hu_next[p]   <= s1_hu_next[p];
      end
    end else begin : g_hunt_none
      assign s2_hu_event[p]  = EVENT_NONE;
      assign s2_hu_detail[p] = '0;
      assign s2_hu_next[p]   = '0;
    end

    if (p <= 13) begin : g_detail
      always_ff @(posedge s2_clk) begin
        s2_fr_detail[p] <= s1_fr_detail[p];
      end
    end else begin : g_detail_none
      assign s2_fr_detail[p] = '0;
    end

    if (p <= 11) begin : g_start
      always_ff @(posedge s2_clk) begin
        s2_hu_start[p] <= s1_hu_start[p];
      end
    end else if (p <= 13) begin : g_start_high
      logic paired;
      always_ff @(posedge s2_clk) begin
        s2_hu_start[p][1:0] <= s1_hu_start[p][1:0];
        paired               <= s1_hu_start[p][2];
      end
      assign s2_hu_start[p][3:2] = {2{paired}};
    end else if (p == 14) begin : g_start_14
      logic paired;
      always_ff @(posedge s2_clk) begin
        paired <= s1_hu_start[p][1];
      end
      assign s2_hu_start[p] = {{3{paired}}, 1'b0};
    end else begin : g_start_none
      assign s2_hu_start[p] = '0;
    end
  end

  // Tails. A Modbus tail from a start past MB_LAST is an MBAP header, and a
  // DNP3 tail from position 7 on is a link header. Their fields past the
  // beat are zero. Fields that another register already holds are wired
  // from it: the transaction id from s2_beat, the header's bytes taken from
  // the link header's, the link CRC register from s2_fcrc, and the low bits
  // of the bytes taken (the count less an even start) from s2_count.
  for (genvar s = 0; s < 16; s++) begin : g_s2_tail
    localparam int COUNT_BITS = (s % 8 == 0) ? 3 : (s % 4 == 0) ? 2 : (s % 2 == 0) ? 1 : 0;

    // Modbus: fc, spare, lenhi, pid_bad, tid, rem, h, st
    if (s <= 8) begin : g_mb
      always_ff @(posedge s2_clk) begin
        s2_mb_tail[s][62:55] <= tail_mb[s][62:55];
        s2_mb_tail[s][34:0]  <= tail_mb[s][34:0];
      end
      assign s2_mb_tail[s][54:35] = '0;
    end else if (s <= MB_LAST) begin : g_mb_short
      // Header or body, so the state is one bit
      logic body;
      always_ff @(posedge s2_clk) begin
        s2_mb_tail[s][34:4] <= tail_mb[s][34:4];
        body                <= tail_mb[s][1];
      end
      assign s2_mb_tail[s][62:35] = '0;
      assign s2_mb_tail[s][3:0]   = body ? ST_MB_BODY : ST_MB_HEADER;
    end else begin : g_mb_header
      if (s == 11) begin : g_length
        always_ff @(posedge s2_clk) begin
          s2_mb_tail[s][34:33] <= tail_mb[s][34:33];
        end
      end else if (s <= 13) begin : g_protocol
        always_ff @(posedge s2_clk) begin
          s2_mb_tail[s][33] <= tail_mb[s][33];
        end
        assign s2_mb_tail[s][34] = 1'b0;
      end else begin : g_none
        assign s2_mb_tail[s][34:33] = '0;
      end
      assign s2_mb_tail[s][62:35] = '0;
      assign s2_mb_tail[s][32:25] = s2_beat[8*s +: 8];
      if (s < 15) begin : g_tid_low
        assign s2_mb_tail[s][24:17] = s2_beat[8*(s+1) +: 8];
      end else begin : g_tid_low_none
        assign s2_mb_tail[s][24:17] = '0;
      end
      assign s2_mb_tail[s][16:8] = '0;
      assign s2_mb_tail[s][7:4]  = s2_dn_tail[s][7:4];
      assign s2_mb_tail[s][3:0]  = ST_MB_HEADER;
    end

    // DNP3: dl, b1, dir, addr, crc, rem, k, st
    if (s <= 6) begin : g_dn
      always_ff @(posedge s2_clk) begin
        s2_dn_tail[s] <= tail_dn[s];
      end
    end else begin : g_dn_link
      if (s <= 11) begin : g_fields
        always_ff @(posedge s2_clk) begin
          s2_dn_tail[s][62:33] <= tail_dn[s][62:33];
          s2_dn_tail[s][16:8]  <= tail_dn[s][16:8];
        end
      end else if (s <= 12) begin : g_fields_dir
        always_ff @(posedge s2_clk) begin
          s2_dn_tail[s][62:49] <= tail_dn[s][62:49];
          s2_dn_tail[s][16:8]  <= tail_dn[s][16:8];
        end
        assign s2_dn_tail[s][48:33] = '0;
      end else if (s <= 13) begin : g_fields_length
        always_ff @(posedge s2_clk) begin
          s2_dn_tail[s][62:50] <= tail_dn[s][62:50];
          s2_dn_tail[s][16:8]  <= tail_dn[s][16:8];
        end
        assign s2_dn_tail[s][49:33] = '0;
      end else begin : g_fields_none
        assign s2_dn_tail[s][62:33] = '0;
        assign s2_dn_tail[s][16:8]  = '0;
      end
      assign s2_dn_tail[s][32:17] = s2_fcrc[s];
      if (COUNT_BITS > 0) begin : g_k_even
        always_ff @(posedge s2_clk) begin
          s2_dn_tail[s][7:4+COUNT_BITS] <= tail_dn[s][7:4+COUNT_BITS];
        end
        assign s2_dn_tail[s][3+COUNT_BITS:4] = s2_count[COUNT_BITS-1:0];
      end else begin : g_k
        always_ff @(posedge s2_clk) begin
          s2_dn_tail[s][7:4] <= tail_dn[s][7:4];
        end
      end
      assign s2_dn_tail[s][3:0] = ST_LINK;
    end
  end

  // Chains. A message from a start past MB_LAST is the beat's last unit, and
  // a hunt from a start past HUNT_LAST has no second unit.
  for (genvar p = 0; p < 16; p++) begin : g_s2_chain
    if (p <= MB_LAST) begin : g_mb
      always_ff @(posedge s2_clk) begin
        s2_chain_mb[p].last       <= chain_mb[p].last;
        s2_chain_mb[p].tail       <= chain_mb[p].tail;
        s2_chain_mb[p].hunt_end   <= chain_mb[p].hunt_end;
        s2_chain_mb[p].end_kind   <= chain_mb[p].end_kind;
        s2_chain_mb[p].event2     <= chain_mb[p].event2;
        s2_chain_mb[p].detail2[0] <= chain_mb[p].detail2[0];
        s2_chain_mb[p].start2     <= chain_mb[p].start2;
      end
      assign s2_chain_mb[p].hunt05     = 1'b0;
      assign s2_chain_mb[p].candidate  = 1'b0;
      assign s2_chain_mb[p].prev05     = 1'b0;
      assign s2_chain_mb[p].detail2[1] = 1'b0;
    end else begin : g_mb_last
      assign s2_chain_mb[p] = {16'(1 << p), 1'b1, 14'd0};
    end

    if (p <= HUNT_LAST) begin : g_hunt
      always_ff @(posedge s2_clk) begin
        s2_chain_hu[p] <= chain_hu[p];
      end
    end else if (p < 15) begin : g_hunt_late
      // The hunt ends in a hunt or a candidate, and only a candidate has a tail
      logic candidate;
      always_ff @(posedge s2_clk) begin
        s2_chain_hu[p].last     <= chain_hu[p].last;
        s2_chain_hu[p].hunt_end <= chain_hu[p].hunt_end;
        s2_chain_hu[p].hunt05   <= chain_hu[p].hunt05;
        s2_chain_hu[p].prev05   <= chain_hu[p].prev05;
        candidate               <= chain_hu[p].candidate;
      end
      assign s2_chain_hu[p].tail      = candidate;
      assign s2_chain_hu[p].candidate = candidate;
      assign s2_chain_hu[p].end_kind  = {1'b1, candidate};
      assign s2_chain_hu[p][7:0]      = '0;
    end else begin : g_hunt_15
      // Position 15 only ends in a hunt, so only its 0x05 mark is data
      logic mark;
      always_ff @(posedge s2_clk) begin
        mark <= chain_hu[p].hunt05;
      end
      assign s2_chain_hu[p].last      = '0;
      assign s2_chain_hu[p].tail      = 1'b0;
      assign s2_chain_hu[p].hunt_end  = 1'b1;
      assign s2_chain_hu[p].hunt05    = mark;
      assign s2_chain_hu[p].candidate = 1'b0;
      assign s2_chain_hu[p].end_kind  = END_HUNT;
      assign s2_chain_hu[p].prev05    = mark;
      assign s2_chain_hu[p][7:0]      = '0;
    end
  end

  // ==========================================================================
  // Stage 3: context selection
  // ==========================================================================

  logic         cur_live;
  logic         cur_open;
  logic         cur_pending;
  logic [8:0]   cur_flow;
  logic         cur_dir;
  logic [62:0]  cur_act;
  logic [62:0]  cur_pas;
  logic [1:0]   cur_proto;
  logic [3:0]   cur_defer;
  logic         cur_orig_canonical;
  logic [3:0]   cur_orig_state;
  logic         cur_dirty;

  logic [62:0]  cur_act_fixed;
  logic [15:0]  cur_crc_fixed;
  logic         cur_hit;
  logic         cur_same_dir;
  logic         continuing;
  logic [62:0]  act_in;
  logic [62:0]  pas_in;
  logic [1:0]   proto_in;

  dnp3_crc_unshift u_unshift (
    .value  (cur_act[32:17]),
    .bytes  (cur_defer),
    .result (cur_crc_fixed)
  );

  always_comb begin
    cur_act_fixed = cur_act;
    cur_act_fixed[32:17] = cur_crc_fixed;
  end

  // Stepped back in the idle cycle after a short beat. A segment of the same
  // flow waits for it, so that no step back enters the loop.
  logic cur_fixing;

  assign cur_fixing = cur_defer != 4'd0;

  assign continuing = !s2_first || s2_cont_valid;

  // Source of the half: the live copy as it is, the live copy's other half,
  // or the loaded word. The beat's own half is selected at the edge before
  // the beat runs here (see pipeline control), so that the loop starts from
  // a register. The other half stays out of the loop and is selected here.
  // The word is stored turned to the beat's direction.
  logic        use_cur;
  logic        use_pas;
  logic [62:0] src_act;
  logic [1:0]  src_proto;

  // The loop register also holds its state, low field (k, h or block) and
  // low remaining count one-hot, the split hunt pair with its bytes taken,
  // and its entry CRC register, so that the loop starts from decoded bits.
  logic [15:0] src_state;
  logic [15:0] src_field;
  logic [15:0] src_rem;
  logic        src_rem_small;
  logic        src_split;
  logic [9:1]  src_k;
  logic        src_k_le2;
  logic [15:0] src_crc;

  assign act_in   = src_act;
  assign proto_in = src_proto;
  assign pas_in   = use_cur ? cur_pas : (use_pas ? cur_act : s2_ctx[125:63]);

  // ==========================================================================
  // Stage 3: protocol detection
  // ==========================================================================

  logic        first_pass;
  logic        detect_source;
  logic        hunt_source;
  logic        detect_test;
  logic        found_dnp3;
  logic        found_modbus;
  logic [1:0]  proto_eff;
  logic [62:0] act_eff;
  logic [62:0] pas_eff;
  logic        dnp3;
  logic        skip_beat;
  logic        unknown_segment;
  logic        other_changed;

  assign detect_source = !src_proto[1] || (!src_proto[0] && src_state[ST_MB_HUNT]);
  assign hunt_source   = src_state[ST_MB_HUNT];
  assign first_pass    = !s2_cont_valid;
  assign detect_test   = first_pass && s2_first && detect_source;
  assign found_dnp3    = detect_test && s2_dnp3_at_start;
  assign found_modbus  = detect_test && !s2_dnp3_at_start && s2_modbus_at_start;

  // A detectable half is IDLE or MB_HUNT with every other bit 0, so a
  // detection clears the state field alone. Both states parse as a boundary,
  // so the carried unit is taken from the source half before the detection
  // and only a skipped beat keeps the cleared half.
  logic [62:0] unit_act;

  assign unit_act = src_act;

  always_comb begin
    act_eff      = src_act;
    act_eff[3:0] = (found_dnp3 || found_modbus) ? ST_IDLE : src_act[3:0];
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && s2_valid && detect_test) begin
      assert ((src_act[62:4] == '0) && ((src_act[3:0] == ST_IDLE) || (src_act[3:0] == ST_MB_HUNT)));
    end
  end

  always_comb begin
    proto_eff = proto_in;
    pas_eff   = pas_in;
    if (found_dnp3) begin
      proto_eff = 2'b11;
      pas_eff   = '0;
      if (proto_in[1]) begin
        pas_eff[3:0] = ST_HUNT;
      end
    end else if (found_modbus) begin
      proto_eff = 2'b10;
      if (!proto_in[1]) begin
        pas_eff = '0;
      end
    end
  end

  assign dnp3            = proto_eff[0];
  assign skip_beat       = !proto_eff[1] || (s2_count == 5'd0) ||
                           (!dnp3 && hunt_source && !found_modbus && first_pass);
  assign unknown_segment = detect_test && !proto_in[1] && !found_dnp3 && !found_modbus;
  assign other_changed   = found_dnp3 || (found_modbus && !proto_in[1]);

  // ==========================================================================
  // Stage 3: beat views
  // ==========================================================================

  logic [7:0]  byte_at [32];
  logic [31:0] present;
  logic [15:0] check [16];
  logic [15:0] start_crc [32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      byte_at[i] = 8'h00;
      present[i] = (i < 16) && (5'(i) < s2_count);
      if (i < 16) begin
        byte_at[i] = s2_beat[8*(i%16) +: 8];
      end
    end
    for (int q = 0; q < 16; q++) begin
      check[q] = s2_prefix[q] ^ step_back(RESIDUE, q + 1);
    end
    for (int p = 0; p < 32; p++) begin
      start_crc[p] = 16'h0000;
      if ((p >= 1) && (p <= 16)) begin
        start_crc[p] = s2_prefix[(p-1)%16];
      end
    end
  end

  // ==========================================================================
  // Stage 3: carried unit view
  // ==========================================================================

  // unit_byte[o] is the byte at offset o of the unit carried into the beat
  // (link header, data block or MBAP header), for offsets at or past its shift.
  logic [15:0] shift_hot;
  logic [7:0]  unit_byte [16];
  logic [15:0] unit_present;

  // Shift by state: k or h for a header, 1 for a hunt pair, the phase of a
  // first data block, 0 otherwise
  always_comb begin
    logic header;
    logic other;
    header = src_state[ST_LINK] || src_state[ST_CANDIDATE] || src_state[ST_MB_HEADER];
    other  = src_state[ST_IDLE] || src_state[ST_MB_BODY] || src_state[ST_MB_HUNT] || src_state[7] ||
             src_state[ST_LATER] || src_state[ST_SKIP];
    for (int s = 0; s < 16; s++) begin
      shift_hot[s] = header && src_field[s];
    end
    shift_hot[0] = shift_hot[0] || other;
    shift_hot[1] = shift_hot[1] || src_state[ST_HUNT];
    for (int s = 0; s <= 5; s++) begin
      shift_hot[s] = shift_hot[s] || src_state[int'(ST_FIRST) + s];
    end
  end

  // One-hot shift, so that each view byte is one AND-OR level over the beat
  always_comb begin
    for (int o = 0; o < 16; o++) begin
      unit_byte[o]    = 8'h00;
      unit_present[o] = 1'b0;
      for (int s = 0; s <= o; s++) begin
        unit_byte[o]    = unit_byte[o] | (byte_at[o-s] & {8{shift_hot[s]}});
        unit_present[o] = unit_present[o] | (present[o-s] && shift_hot[s]);
      end
    end
  end

  // ==========================================================================
  // Stage 3: DNP3 unit carried into the beat
  // ==========================================================================

  logic [62:0] resume_act;
  logic [15:0] resume_crc;
  logic [15:0] resume_final;
  logic [15:0] crc_equal;

  // A hunt pair split over the beat boundary becomes a candidate at offset 1.
  // A hunt half holds zeros above its state and the 0x05 mark (bit 4), so it
  // reads as a link header with one byte taken and a zero register. Only the
  // decoded state and the register value after 0x05 are substituted.
  logic split_pair;

  assign split_pair = src_split;

  // Decoded state and bytes taken of the resumed half
  logic        res_header;
  logic        res_candidate;
  logic        res_data;
  logic        res_first;
  logic        res_skip;
  logic        res_hunt;
  logic [9:1]  res_k;
  logic        k_le2;

  always_comb begin
    res_header    = src_state[ST_LINK] || src_state[ST_CANDIDATE] || split_pair;
    res_candidate = src_state[ST_CANDIDATE] || split_pair;
    res_data      = src_state[15:8] != 8'h00;
    res_first     = src_state[13:8] != 6'h00;
    res_skip      = src_state[ST_SKIP];
    res_hunt      = src_state[ST_HUNT] && !split_pair;
    res_k         = src_k;
    k_le2         = src_k_le2;
  end

  // Remaining count below the beat's byte count, from the one-hot low bits
  logic [15:0] rem_node;

  assign rem_node = src_rem & present[15:0] & {16{src_rem_small}};

  assign resume_act = unit_act;
  assign resume_crc = src_crc;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      crc_equal[q] = check[q] == resume_crc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && s2_valid && src_state[ST_HUNT]) begin
      assert (src_act[62:5] == '0);
    end
  end

  // Register at the end of the beat when no block starts inside it
  assign resume_final = forward_beat(resume_crc) ^ s2_fcrc[0];

  function automatic logic [15:0] final_from(logic [15:0] fcrc [17], logic [4:0] position);
    return (position <= 5'd16) ? fcrc[position] : fcrc[0];
  endfunction

  // First block fields
  logic [2:0]  fb_phase;
  logic [4:0]  fb_avail;
  logic [7:0]  fb_value [5];
  logic        fb_dir;
  logic [15:0] fb_addr;
  logic        fb_tfir;
  logic        fb_afir;
  logic [3:0]  fb_seq;
  logic [1:0]  fb_cls;
  logic [7:0]  fb_fcx;
  logic        fb_iin_room;
  logic [1:0]  fb_class_now;
  logic        fb_tfir_now;
  logic        fb_afir_now;
  logic [3:0]  fb_seq_out;
  logic [1:0]  fb_cls_out;
  logic [7:0]  fb_fcx_out;
  logic [2:0]  fb_phase_out;

  dnp3_classify u_classify_resume (
    .from_master     (fb_dir),
    .destination     (fb_addr),
    .fields_present  (1'b1),
    .block_holds_iin (fb_iin_room),
    .transport_fir   (fb_tfir_now),
    .application_fir (fb_afir_now),
    .function_code   (fb_value[2]),
    .op              (fb_class_now)
  );

  assign fb_tfir_now = fb_avail[0] ? fb_value[0][6] : fb_tfir;
  assign fb_afir_now = fb_avail[1] ? fb_value[1][7] : fb_afir;

  always_comb begin
    fb_seq_out  = fb_avail[1] ? fb_value[1][3:0] : fb_seq;
    fb_cls_out  = fb_cls;
    fb_fcx_out  = fb_fcx;
    if (fb_phase <= 3'd2) begin
      fb_cls_out = OP_NONE;
      fb_fcx_out = {5'd0, fb_afir_now, fb_tfir_now, fb_dir};
    end
    if (fb_avail[2]) begin
      fb_cls_out = fb_class_now;
      fb_fcx_out = fb_value[2];
    end
    if (fb_avail[4] && (fb_cls_out == OP_LOOKUP)) begin
      fb_fcx_out = fb_value[4];
    end
    fb_phase_out = fb_phase;
    for (int o = 0; o < 5; o++) begin
      if (fb_avail[o]) begin
        fb_phase_out = 3'(o + 1);
      end
    end
  end

  // Capture inputs, from the link header or from the data block
  always_comb begin
    // Each state uses only some fields of its view of the half
    // verilator lint_off UNUSEDSIGNAL
    link_half_t  link;
    data_half_t  data;
    // verilator lint_on UNUSEDSIGNAL
    logic        dir_now;
    logic [7:0]  addr_low;
    logic [7:0]  addr_high;
    logic [4:0]  block1;
    logic [2:0]  phase;

    link      = link_half_t'(resume_act);
    data      = data_half_t'(resume_act);
    dir_now   = unit_present[3] ? unit_byte[3][7] : link.dir;
    addr_low  = unit_present[dir_now ? 4 : 6] ? unit_byte[dir_now ? 4 : 6] : link.addr[7:0];
    addr_high = unit_present[dir_now ? 5 : 7] ? unit_byte[dir_now ? 5 : 7] : link.addr[15:8];
    block1    = link.b1;
    if (k_le2 && unit_present[2]) begin
      block1 = res_k[1] ? s2_lr_block1[0] : s2_lr_block1[1];
    end
    phase = res_first ? resume_act[2:0] : 3'd5;

    if (res_header) begin
      for (int o = 0; o < 5; o++) begin
        fb_value[o] = unit_byte[10+o];
        fb_avail[o] = unit_present[10+o] && (5'(o) < block1);
      end
      fb_phase    = 3'd0;
      fb_dir      = dir_now;
      fb_addr     = {addr_high, addr_low};
      fb_tfir     = 1'b0;
      fb_afir     = 1'b0;
      fb_seq      = 4'd0;
      fb_cls      = OP_NONE;
      fb_fcx      = 8'h00;
      fb_iin_room = block1 >= 5'd5;
    end else begin
      for (int o = 0; o < 5; o++) begin
        fb_value[o] = unit_byte[o];
        fb_avail[o] = (3'(o) >= phase) && unit_present[o] &&
                      (6'(o) + 6'd2 < 6'(data.blk) + 6'(phase));
      end
      fb_phase    = phase;
      fb_dir      = data.fcx[0];
      fb_addr     = data.addr;
      fb_tfir     = data.fcx[1];
      fb_afir     = data.fcx[2];
      fb_seq      = data.seq;
      fb_cls      = data.cls;
      fb_fcx      = data.fcx;
      fb_iin_room = 6'(data.blk) + 6'(phase) >= 6'd7;
    end
  end

  // Link header positions from the bytes taken (k), as one-hot selects
  logic [9:1]  link_k;
  logic [15:0] hunt_link;
  logic [15:0] hunt_length;

  always_comb begin
    link_k      = res_k;
    hunt_link   = '0;
    hunt_length = '0;
    for (int k = 1; k <= 9; k++) begin
      hunt_link[10-k] = link_k[k] && present[10-k];
    end
    hunt_length[2] = link_k[1] && present[2];
    hunt_length[1] = link_k[2] && present[1];
  end

  // CRC check of the unit ending in the beat
  // The check position is decoded from registers alone: 9 - k for a link
  // header, blk - 1 for a data block. The block position is decoded from the
  // half's own bits and not from src_field, because the rtl check compares
  // next states without the invariant between the two.
  logic [15:0] crc_hot;
  logic        crc_ok;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      crc_hot[q] = !res_header && (resume_act[7:4] == 4'((q + 1) % 16));
    end
    for (int k = 1; k <= 9; k++) begin
      crc_hot[9-k] = crc_hot[9-k] || (res_header && link_k[k]);
    end
  end

  assign crc_ok = (crc_hot & crc_equal) != 16'h0000;

  logic [15:0] dr_node;
  logic [15:0] dr_hunt_node;
  slot_t       dr_slot0;
  slot_t       dr_slot1;
  logic [1:0]  dr_end;
  logic [62:0] dr_end_act;
  logic        dr_end_crc;
  logic [15:0] dr_end_final;
  logic [19:0] dr_id;
  logic [7:0]  dr_fc;
  logic [7:0]  dr_detail;

  // Both outcomes of the CRC check are decoded, and the check selects last
  // because it is the latest input of the loop.
  logic [15:0] dr_case_node [2];
  logic [15:0] dr_case_hunt_node [2];
  slot_t       dr_case_slot0 [2];
  slot_t       dr_case_slot1 [2];
  logic [1:0]  dr_case_end [2];
  logic [62:0] dr_case_end_act [2];
  logic        dr_case_end_crc [2];
  logic [15:0] dr_case_end_final [2];
  logic [19:0] dr_case_id [2];
  logic [7:0]  dr_case_fc [2];
  logic [7:0]  dr_case_detail [2];

  for (genvar c = 0; c < 2; c++) begin : g_crc_case
    localparam bit CRC_OK = c != 0;

    logic [15:0] out_node;
    logic [15:0] out_hunt_node;
    slot_t       out_slot0;
    slot_t       out_slot1;
    logic [1:0]  out_end;
    logic [62:0] out_end_act;
    logic        out_end_crc;
    logic [15:0] out_end_final;
    logic [19:0] out_id;
    logic [7:0]  out_fc;
    logic [7:0]  out_detail;

    always_comb begin
      // Each state uses only some fields of its view of the half
      // verilator lint_off UNUSEDSIGNAL
      link_half_t  link;
      data_half_t  data;
      // verilator lint_on UNUSEDSIGNAL
      data_half_t  next_data;
      link_half_t  next_link;
      logic [3:0]  k;
      logic        candidate;
      logic        error1;
      logic        error2;
      logic        length_here;
      logic        length_bad;
      logic        done;
      logic        pass;
      logic [4:0]  block1;
      logic [7:0]  data_left;
      logic [8:0]  remaining;
      logic [15:0] next_node;
      logic        at_end;
      logic [4:0]  hunt_from;
      logic        dir_now;
      logic [7:0]  addr_low;
      logic [7:0]  addr_high;
      logic [5:0]  block_end;
      logic [4:0]  block_start;
      logic        pair_ok;
      logic        first_block;
      logic        skipping;
      logic        block_ok;
      logic        skip_after;
      logic [4:0]  next_len;
      logic [5:0]  second_end;
      logic [7:0]  data_left_after;
      logic [15:0] block_node;
      logic        block_in_beat;

      link      = link_half_t'(resume_act);
      data      = data_half_t'(resume_act);
      next_data = '0;
      next_link = '0;

      out_node      = '0;
      out_hunt_node = '0;
      out_slot0     = SLOT_NONE;
      out_slot1     = SLOT_NONE;
      out_end       = END_UNIT;
      out_end_act   = '0;
      out_end_crc   = 1'b0;
      out_end_final = resume_final;

      k               = link.k;
      candidate       = res_candidate;
      error1          = 1'b0;
      error2          = 1'b0;
      length_here     = k_le2 && unit_present[2];
      length_bad      = 1'b0;
      done            = 1'b0;
      pass            = 1'b0;
      block1          = link.b1;
      data_left       = link.dl;
      remaining       = link.rem - 9'(s2_count);
      next_node       = rem_node;
      at_end          = link.rem == 9'(s2_count);
      hunt_from       = 5'd0;
      dir_now         = link.dir;
      addr_low        = link.addr[7:0];
      addr_high       = link.addr[15:8];
      block_end       = 6'd0;
      block_start     = 5'd10 - 5'(k);
      pair_ok         = 1'b0;
      first_block     = 1'b0;
      skipping        = 1'b0;
      block_ok        = 1'b0;
      skip_after      = 1'b0;
      next_len        = 5'd0;
      second_end      = 6'd0;
      data_left_after = 8'd0;

      block_node    = src_field & present[15:0] & {16{!resume_act[8]}};
      block_in_beat = block_node != 16'h0000;

      out_id     = {data.addr, data.seq};
      out_fc     = data.fcx;
      out_detail = 8'h00;

      if (res_header) begin
        // Length byte in this beat
        if (length_here) begin
          block1     = res_k[1] ? s2_lr_block1[0]    : s2_lr_block1[1];
          data_left  = res_k[1] ? s2_lr_data_left[0] : s2_lr_data_left[1];
          remaining  = res_k[1] ? s2_lr_remaining[0] : s2_lr_remaining[1];
          next_node  = res_k[1] ? s2_lr_next[0]      : s2_lr_next[1];
          at_end     = res_k[1] ? s2_lr_at_end[0]    : s2_lr_at_end[1];
          length_bad = res_k[1] ? s2_lr_length_bad[0] : s2_lr_length_bad[1];
        end else if (!k_le2) begin
          length_bad = link.b1 == LENGTH_BAD;
        end
        error1 = !candidate && res_k[1] && !s2_lead_64;
        error2 = !candidate && !error1 && length_here && length_bad;
        done   = unit_present[9];
        pass   = done && CRC_OK && !length_bad;

        // Control byte and outstation address
        if (unit_present[3]) begin
          dir_now = unit_byte[3][7];
        end
        if (unit_present[dir_now ? 4 : 6]) begin
          addr_low = unit_byte[dir_now ? 4 : 6];
        end
        if (unit_present[dir_now ? 5 : 7]) begin
          addr_high = unit_byte[dir_now ? 5 : 7];
        end

        block_end = 6'd11 - 6'(k) + 6'(block1);
        pair_ok   = start_crc[block_start] == check[block_end[3:0]];

        if (error1) begin
          hunt_from = 5'd0;
        end else if (error2) begin
          hunt_from = 5'd3 - 5'(k);
        end else begin
          hunt_from = 5'd10 - 5'(k);
        end

        if (error1 || error2 || (done && !pass)) begin
          if (error1) begin
            out_slot0.kind  = EVENT_ERROR;
            out_slot0.error = ERR_DNP3_START;
          end else if (error2) begin
            out_slot0.kind  = EVENT_ERROR;
            out_slot0.error = ERR_DNP3_LENGTH;
          end else if (!candidate) begin
            out_slot0.kind  = EVENT_ERROR;
            out_slot0.error = ERR_LINK_CRC;
          end
          out_hunt_node = error1 ? {15'd0, present[0]} : (error2 ? hunt_length : hunt_link);
          if (hunt_from >= s2_count) begin
            out_end = END_HUNT;
          end
        end else if (pass && ((block1 == 5'd0) || (block_end < 6'(s2_count)))) begin
          // Frame ends in this beat
          if (block1 == 5'd0) begin
            out_slot0.kind = EVENT_OTHER;
          end else if (!pair_ok) begin
            out_slot0.kind  = EVENT_ERROR;
            out_slot0.error = ERR_BLOCK_CRC;
          end else if (fb_cls_out == OP_NONE) begin
            out_slot0.kind = EVENT_OTHER;
          end else begin
            out_slot0.kind    = EVENT_RELEASE;
            out_slot0.resumed = 1'b1;
            out_slot0.op      = fb_cls_out;
          end
          out_node = next_node;
          if (at_end) begin
            out_end = END_IDLE;
          end
        end else if (pass) begin
          // First block runs past the beat
          next_data.st   = ST_FIRST + 4'(fb_phase_out);
          next_data.blk  = 5'(6'(block1) + 6'd2 + 6'(block_start) - 6'(s2_count));
          next_data.dl   = data_left;
          next_data.cls  = fb_cls_out;
          next_data.addr = {addr_high, addr_low};
          next_data.seq  = fb_seq_out;
          next_data.fcx  = fb_fcx_out;
          out_end_act     = 63'(next_data);
          out_end_crc     = 1'b1;
          out_end_final   = final_from(s2_fcrc, block_start);
        end else begin
          // Link header still open
          next_link.st   = res_candidate ? ST_CANDIDATE : ST_LINK;
          next_link.k    = k + 4'(s2_count);
          next_link.dir  = dir_now;
          next_link.addr = {addr_high, addr_low};
          next_link.b1   = link.b1;
          next_link.dl   = link.dl;
          next_link.rem  = 9'd0;
          if (length_here) begin
            next_link.b1 = length_bad ? LENGTH_BAD : block1;
            next_link.dl = data_left;
          end
          if (length_here || !k_le2) begin
            next_link.rem = remaining;
          end
          out_end_act = 63'(next_link);
          out_end_crc = 1'b1;
          out_end_final = resume_final;
        end

        out_id     = {addr_high, addr_low, fb_seq_out};
        out_fc     = (fb_cls_out == OP_LOOKUP) ? 8'h81 : fb_fcx_out;
        out_detail = (fb_cls_out == OP_LOOKUP) ? fb_fcx_out : 8'h00;

      end else if (res_data) begin
        // Data blocks
        first_block = res_first;
        skipping    = res_skip;
        block_end   = 6'(data.blk) - 6'd1;
        block_ok    = CRC_OK;

        next_len        = (data.dl > 8'd16) ? 5'd18 : (data.dl[4:0] + 5'd2);
        data_left_after = (data.dl > 8'd16) ? (data.dl - 8'd16) : 8'd0;
        second_end      = block_end + 6'(next_len);
        skip_after      = skipping || !block_ok;
        pair_ok         = start_crc[5'(block_end) + 5'd1] == check[second_end[3:0]];

        if (block_in_beat || (data.blk == 5'(s2_count))) begin
          if (!skipping) begin
            if (!block_ok) begin
              out_slot0.kind  = EVENT_ERROR;
              out_slot0.error = ERR_BLOCK_CRC;
            end else if (first_block) begin
              if (fb_cls_out == OP_NONE) begin
                out_slot0.kind = EVENT_OTHER;
              end else begin
                out_slot0.kind    = EVENT_RELEASE;
                out_slot0.resumed = 1'b1;
                out_slot0.op      = fb_cls_out;
              end
            end
          end
          if (data.dl == 8'd0) begin
            if (block_in_beat) begin
              out_node = block_node;
            end else begin
              out_end = END_IDLE;
            end
          end else if (second_end < 6'(s2_count)) begin
            if (!skip_after && !pair_ok) begin
              out_slot1.kind  = EVENT_ERROR;
              out_slot1.error = ERR_BLOCK_CRC;
            end
            if (second_end + 6'd1 < 6'(s2_count)) begin
              out_node = onehot16(5'(second_end + 6'd1));
            end else begin
              out_end = END_IDLE;
            end
          end else begin
            // Next block runs past the beat
            next_data.st  = skip_after ? ST_SKIP : ST_LATER;
            next_data.blk = 5'(second_end + 6'd1 - 6'(s2_count));
            next_data.dl  = data_left_after;
            out_end_act    = 63'(next_data);
            out_end_crc    = !skip_after;
            out_end_final  = final_from(s2_fcrc, 5'(block_end) + 5'd1);
          end
        end else begin
          next_data     = data;
          next_data.blk = data.blk - 5'(s2_count);
          next_data.crc = 16'h0000;
          if (first_block) begin
            next_data.st  = ST_FIRST + 4'(fb_phase_out);
            next_data.cls = fb_cls_out;
            next_data.seq = fb_seq_out;
            next_data.fcx = fb_fcx_out;
          end
          out_end_act = 63'(next_data);
          out_end_crc = !skipping;
          out_end_final = resume_final;
        end

        out_id     = {data.addr, fb_seq_out};
        out_fc     = (fb_cls_out == OP_LOOKUP) ? 8'h81 : fb_fcx_out;
        out_detail = (fb_cls_out == OP_LOOKUP) ? fb_fcx_out : 8'h00;

      end else begin
        // Frame boundary or hunt
        out_node[0]      = !res_hunt;
        out_hunt_node[0] = res_hunt;
      end
    end

    assign dr_case_node[c]         = out_node;
    assign dr_case_hunt_node[c]    = out_hunt_node;
    assign dr_case_slot0[c]        = out_slot0;
    assign dr_case_slot1[c]        = out_slot1;
    assign dr_case_end[c]          = out_end;
    assign dr_case_end_act[c]      = out_end_act;
    assign dr_case_end_crc[c]      = out_end_crc;
    assign dr_case_end_final[c]    = out_end_final;
    assign dr_case_id[c]           = out_id;
    assign dr_case_fc[c]           = out_fc;
    assign dr_case_detail[c]       = out_detail;
  end

  assign dr_node      = crc_ok ? dr_case_node[1]        : dr_case_node[0];
  assign dr_hunt_node = crc_ok ? dr_case_hunt_node[1]   : dr_case_hunt_node[0];
  assign dr_slot0     = crc_ok ? dr_case_slot0[1]       : dr_case_slot0[0];
  assign dr_slot1     = crc_ok ? dr_case_slot1[1]       : dr_case_slot1[0];
  assign dr_end       = crc_ok ? dr_case_end[1]         : dr_case_end[0];
  assign dr_end_act   = crc_ok ? dr_case_end_act[1]     : dr_case_end_act[0];
  assign dr_end_crc   = crc_ok ? dr_case_end_crc[1]     : dr_case_end_crc[0];
  assign dr_end_final = crc_ok ? dr_case_end_final[1]   : dr_case_end_final[0];
  assign dr_id        = crc_ok ? dr_case_id[1]          : dr_case_id[0];
  assign dr_fc        = crc_ok ? dr_case_fc[1]          : dr_case_fc[0];
  assign dr_detail    = crc_ok ? dr_case_detail[1]      : dr_case_detail[0];

  // ==========================================================================
  // Stage 3: Modbus message carried into the beat
  // ==========================================================================

  logic [15:0] mr_node;
  slot_t       mr_slot0;
  logic [1:0]  mr_end;
  logic [62:0] mr_end_act;
  logic [19:0] mr_id;
  logic [7:0]  mr_fc;
  logic [7:0]  mr_detail;

  always_comb begin
    // Each state uses only some fields of its view of the half
    // verilator lint_off UNUSEDSIGNAL
    mb_half_t    mb;
    mb_half_t    next_mb;
    // verilator lint_on UNUSEDSIGNAL
    logic [3:0]  h;
    logic [4:0]  index;
    logic        h_le5;
    logic        h_le7;
    logic        pid_bad;
    logic        length_bad;
    logic        below3;
    logic [15:0] next_node;
    logic        at_end;
    logic [8:0]  remaining;
    logic        have5;
    logic        have7;
    logic        have8;
    logic [7:0]  function_code;
    logic        exception;
    logic        error5;
    logic        error7;
    logic        release_now;
    logic [15:0] tid;

    mb      = mb_half_t'(unit_act);
    next_mb = '0;
    h       = mb.h;
    index   = {src_field[5:2], src_field[1] || src_field[0]};
    h_le5   = src_field[5:0] != 6'h00;
    h_le7   = src_field[7:0] != 8'h00;

    mr_node    = '0;
    mr_slot0   = SLOT_NONE;
    mr_end     = END_UNIT;
    mr_end_act = '0;

    if (h_le5) begin
      pid_bad    = mb.pid_bad || ((s2_mr_pid_bad & index) != 5'd0);
      length_bad = ((s2_mr_length_bad & index) != 5'd0) || (src_field[5] && mb.lenhi);
      below3     = (s2_mr_length_below3 & index) != 5'd0;
      next_node  = '0;
      remaining  = '0;
      for (int i = 0; i < 5; i++) begin
        next_node = next_node | (s2_mr_next[i] & {16{index[i]}});
        remaining = remaining | (s2_mr_remaining[i] & {9{index[i]}});
      end
      at_end     = (s2_mr_at_end & index) != 5'd0;
      have5      = unit_present[5];
    end else begin
      pid_bad    = 1'b0;
      length_bad = 1'b0;
      below3     = src_rem_small && (src_field[6] ? (src_rem[2:0] != 3'b000) : (src_rem[1:0] != 2'b00));
      next_node  = rem_node;
      at_end     = mb.rem == 9'(s2_count);
      remaining  = mb.rem - 9'(s2_count);
      have5      = 1'b1;
    end
    function_code = h_le7 ? unit_byte[7] : mb.fc;
    have7         = src_field[8] || unit_present[7];
    have8         = unit_present[8];
    exception     = s2_dir && function_code[7];
    error5        = h_le5 && have5 && (pid_bad || length_bad);
    error7        = !error5 && h_le7 && have7 && exception && below3;
    release_now   = have5 && have7 && !error5 && !error7 && (!exception || have8);
    tid           = src_field[1] ? {mb.tid[15:8], unit_byte[1]} : mb.tid;

    mr_id     = {4'h0, tid};
    mr_fc     = function_code;
    mr_detail = exception ? unit_byte[8] : 8'h00;

    if (src_state[ST_MB_BODY]) begin
      if (rem_node != 16'h0000) begin
        mr_node = rem_node;
      end else if (mb.rem == 9'(s2_count)) begin
        mr_end = END_IDLE;
      end else begin
        next_mb.st  = ST_MB_BODY;
        next_mb.rem = mb.rem - 9'(s2_count);
        mr_end_act  = 63'(next_mb);
      end
    end else if (src_state[ST_MB_HEADER]) begin
      if (error5 || error7) begin
        mr_slot0.kind  = EVENT_ERROR;
        mr_slot0.error = (error5 && pid_bad) ? ERR_MBAP_PROTOCOL : ERR_MBAP_LENGTH;
        mr_end         = END_HUNT;
      end else begin
        if (release_now) begin
          mr_slot0.kind    = EVENT_RELEASE;
          mr_slot0.resumed = 1'b1;
          mr_slot0.op      = s2_dir ? OP_LOOKUP : OP_INSERT;
        end
        if (have5 && (next_node != 16'h0000)) begin
          mr_node = next_node;
        end else if (have5 && at_end) begin
          mr_end = END_IDLE;
        end else if (release_now) begin
          next_mb.st  = ST_MB_BODY;
          next_mb.rem = remaining;
          mr_end_act  = 63'(next_mb);
        end else begin
          next_mb.st      = ST_MB_HEADER;
          next_mb.h       = h + 4'(s2_count);
          next_mb.tid     = unit_present[1] ? tid : mb.tid;
          next_mb.pid_bad = pid_bad;
          next_mb.lenhi   = unit_present[4] ? (unit_byte[4] != 8'h00) : mb.lenhi;
          next_mb.rem     = have5 ? remaining : 9'd0;
          next_mb.fc      = have7 ? function_code : 8'h00;
          mr_end_act      = 63'(next_mb);
        end
      end
    end else begin
      mr_node[0] = 1'b1;
    end
  end

  // ==========================================================================
  // Stage 3: message and frame starts inside the beat
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  event_kind;
    logic [1:0]  detail;
    logic [15:0] next;
    logic        next_hunt;
    logic [1:0]  end_kind;
    logic [3:0]  start;
    logic        prev05;
  } node_t;

  logic [15:0] node1;
  node_t       rec1;
  node_t       rec2;

  // verilator lint_off UNUSEDSIGNAL
  function automatic slot_t node_slot(node_t rec, logic is_dnp3, logic dir);
    slot_t slot;
    slot       = SLOT_NONE;
    slot.kind  = rec.event_kind;
    slot.start = rec.start;
    if (is_dnp3) begin
      slot.op    = rec.detail;
      slot.error = ERR_DNP3_START + 3'(rec.detail);
    end else begin
      slot.op    = dir ? OP_LOOKUP : OP_INSERT;
      slot.error = rec.detail[0] ? ERR_MBAP_PROTOCOL : ERR_MBAP_LENGTH;
    end
    return slot;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // First node, one-hot per table: Modbus message, DNP3 frame or DNP3 hunt.
  // Frame and hunt starts are kept apart from the carried unit on, so that no
  // late hunt flag selects the table.
  logic [15:0] sel1_mb;
  logic [15:0] sel1_fr;
  logic [15:0] sel1_hu;
  logic [15:0] sel2_mb;
  logic [15:0] sel2_fr;
  logic [15:0] sel2_hu;

  always_comb begin
    sel1_mb = '0;
    sel1_fr = '0;
    sel1_hu = '0;
    if (!skip_beat && !first_pass) begin
      sel1_fr = s2_cont_fr;
      sel1_hu = s2_cont_hu;
    end else if (!skip_beat && dnp3) begin
      sel1_fr = dr_node;
      sel1_hu = dr_hunt_node;
    end else if (!skip_beat) begin
      sel1_mb = mr_node;
    end
  end

  assign node1 = sel1_mb | sel1_fr | sel1_hu;

  // Next starts of the DNP3 tables, split by the table they enter. The
  // split is applied to the narrow selects, not to the table rows.
  logic [15:0] next1_fr;
  logic [15:0] next1_hu;
  logic [15:0] next2_fr;
  logic [15:0] next2_hu;

  always_comb begin
    next1_fr = '0;
    next1_hu = '0;
    next2_fr = '0;
    next2_hu = '0;
    for (int i = 0; i < 16; i++) begin
      next1_fr = next1_fr | (s2_fr_next[i] & {16{sel1_fr[i] && !s2_fr_next_hunt[i]}}) |
                 (s2_hu_next[i] & {16{sel1_hu[i] && !s2_hu_next_hunt[i]}});
      next1_hu = next1_hu | (s2_fr_next[i] & {16{sel1_fr[i] && s2_fr_next_hunt[i]}}) |
                 (s2_hu_next[i] & {16{sel1_hu[i] && s2_hu_next_hunt[i]}});
      next2_fr = next2_fr | (s2_fr_next[i] & {16{sel2_fr[i] && !s2_fr_next_hunt[i]}}) |
                 (s2_hu_next[i] & {16{sel2_hu[i] && !s2_hu_next_hunt[i]}});
      next2_hu = next2_hu | (s2_fr_next[i] & {16{sel2_fr[i] && s2_fr_next_hunt[i]}}) |
                 (s2_hu_next[i] & {16{sel2_hu[i] && s2_hu_next_hunt[i]}});
    end
  end

  always_comb begin
    rec1 = '0;
    for (int i = 0; i < 16; i++) begin
      rec1.event_kind = rec1.event_kind | (s2_mb_event[i] & {2{sel1_mb[i]}}) |
                          (s2_fr_event[i] & {2{sel1_fr[i]}}) | (s2_hu_event[i] & {2{sel1_hu[i]}});
      rec1.detail     = rec1.detail | {1'b0, s2_mb_protocol_error[i] && sel1_mb[i]} |
                          (s2_fr_detail[i] & {2{sel1_fr[i]}}) | (s2_hu_detail[i] & {2{sel1_hu[i]}});
      rec1.next       = rec1.next | (s2_mb_next[i] & {16{sel1_mb[i]}}) |
                          (s2_fr_next[i] & {16{sel1_fr[i]}}) | (s2_hu_next[i] & {16{sel1_hu[i]}});
      rec1.next_hunt  = rec1.next_hunt | (s2_fr_next_hunt[i] && sel1_fr[i]) |
                          (s2_hu_next_hunt[i] && sel1_hu[i]);
      rec1.end_kind   = rec1.end_kind | (s2_mb_end[i] & {2{sel1_mb[i]}}) |
                          (s2_fr_end[i] & {2{sel1_fr[i]}}) | (s2_hu_end[i] & {2{sel1_hu[i]}});
      rec1.start      = rec1.start | (4'(i) & {4{sel1_mb[i] || sel1_fr[i]}}) |
                          (s2_hu_start[i] & {4{sel1_hu[i]}});
      rec1.prev05     = rec1.prev05 | (s2_hu_prev05[i] && sel1_hu[i]);
    end
  end

  always_comb begin
    sel2_mb = '0;
    for (int i = 0; i < 16; i++) begin
      sel2_mb = sel2_mb | (s2_mb_next[i] & {16{sel1_mb[i]}});
    end
  end

  assign sel2_fr = next1_fr;
  assign sel2_hu = next1_hu;

  always_comb begin
    rec2 = '0;
    for (int i = 0; i < 16; i++) begin
      rec2.event_kind = rec2.event_kind | (s2_mb_event[i] & {2{sel2_mb[i]}}) |
                          (s2_fr_event[i] & {2{sel2_fr[i]}}) | (s2_hu_event[i] & {2{sel2_hu[i]}});
      rec2.detail     = rec2.detail | {1'b0, s2_mb_protocol_error[i] && sel2_mb[i]} |
                          (s2_fr_detail[i] & {2{sel2_fr[i]}}) | (s2_hu_detail[i] & {2{sel2_hu[i]}});
      rec2.next       = rec2.next | (s2_mb_next[i] & {16{sel2_mb[i]}}) |
                          (s2_fr_next[i] & {16{sel2_fr[i]}}) | (s2_hu_next[i] & {16{sel2_hu[i]}});
      rec2.next_hunt  = rec2.next_hunt | (s2_fr_next_hunt[i] && sel2_fr[i]) |
                          (s2_hu_next_hunt[i] && sel2_hu[i]);
      rec2.end_kind   = rec2.end_kind | (s2_mb_end[i] & {2{sel2_mb[i]}}) |
                          (s2_fr_end[i] & {2{sel2_fr[i]}}) | (s2_hu_end[i] & {2{sel2_hu[i]}});
      rec2.start      = rec2.start | (4'(i) & {4{sel2_mb[i] || sel2_fr[i]}}) |
                          (s2_hu_start[i] & {4{sel2_hu[i]}});
      rec2.prev05     = rec2.prev05 | (s2_hu_prev05[i] && sel2_hu[i]);
    end
  end

  // ==========================================================================
  // Stage 3: state of the last unit that starts inside the beat
  // ==========================================================================

  logic        has_node1;
  logic        has_node2;
  // verilator lint_off UNUSEDSIGNAL
  node_t       last_rec;
  // verilator lint_on UNUSEDSIGNAL
  chain_t      last_chain;
  logic [15:0] last_mb;
  logic [15:0] last_dn;

  assign has_node1 = node1 != 16'h0000;
  assign has_node2 = rec1.next != 16'h0000;
  assign last_rec  = has_node2 ? rec2 : rec1;

  // Last start per table family, so that each select drives one family of
  // tails
  always_comb begin
    last_chain = '0;
    last_mb    = '0;
    last_dn    = '0;
    for (int i = 0; i < 16; i++) begin
      last_chain = last_chain | (s2_chain_mb[i] & {$bits(chain_t){sel1_mb[i]}}) |
                   (s2_chain_fr[i] & {$bits(chain_t){sel1_fr[i]}}) |
                   (s2_chain_hu[i] & {$bits(chain_t){sel1_hu[i]}});
      last_mb    = last_mb | (s2_chain_mb[i].last & {16{sel1_mb[i]}});
      last_dn    = last_dn | (s2_chain_fr[i].last & {16{sel1_fr[i]}}) |
                   (s2_chain_hu[i].last & {16{sel1_hu[i]}});
    end
  end

  // Second unit's event from the prepared chain, one lookup behind the node
  node_t second;

  always_comb begin
    second            = '0;
    second.event_kind = last_chain.event2;
    second.detail     = last_chain.detail2;
    second.start      = last_chain.start2;
  end

  // The prepared chain must agree with the two table lookups
  always_ff @(posedge core_clk) begin
    if (rst_n && s2_valid && has_node1) begin
      assert ((second.event_kind == rec2.event_kind) && (second.detail == rec2.detail));
      assert ((rec2.event_kind == EVENT_NONE) || (second.start == rec2.start));
      assert (last_chain.last == (onehot16({1'b0, last_rec.start}) & {16{last_chain.tail}}));
      assert (last_chain.end_kind == last_rec.end_kind);
      assert (last_chain.prev05 == last_rec.prev05);
    end
  end

  // ==========================================================================
  // Stage 3: step result
  // ==========================================================================

  logic [62:0] step_act;
  logic [62:0] step_pas;
  logic [1:0]  step_proto;
  logic [3:0]  step_defer;
  logic        step_cont;
  logic [15:0] step_cont_fr;
  logic [15:0] step_cont_hu;
  slot_t       step_slot [4];
  logic [19:0] step_id;
  logic [7:0]  step_fc;
  logic [7:0]  step_detail;

  // The next half is an OR of gated terms (skipped beat, carried unit, last
  // unit's tail, hunt), so that the late tail select passes one AND-OR level.
  // The DNP3 tails hold their end-of-beat CRC register.
  logic        node_live;
  logic        carry_live;
  logic        tail_unit;
  logic [15:0] mb_pick;
  logic [15:0] dn_pick;
  logic [62:0] tail_act;
  logic [1:0]  carry_kind;
  logic [62:0] carry_act;
  logic        carry_crc;

  assign step_cont  = ((sel1_fr & s2_fr_third) | (sel1_hu & s2_hu_third)) != '0;
  assign node_live  = !skip_beat && !step_cont && has_node1;
  assign carry_live = !skip_beat && !has_node1;
  assign tail_unit  = (last_chain.end_kind == END_UNIT) || (last_chain.end_kind == END_CANDIDATE);
  assign mb_pick    = last_mb;
  assign dn_pick    = last_dn;

  // End cases of the last unit, one AND-OR over the first node each
  logic tail_live_dn;
  logic hunt_mb;
  logic hunt_dn;
  logic hunt05_dn;
  logic candidate_dn;

  always_comb begin
    tail_live_dn = 1'b0;
    hunt_mb      = 1'b0;
    hunt_dn      = 1'b0;
    hunt05_dn    = 1'b0;
    candidate_dn = 1'b0;
    for (int i = 0; i < 16; i++) begin
      tail_live_dn = tail_live_dn | (sel1_fr[i] && s2_chain_fr[i].tail) | (sel1_hu[i] && s2_chain_hu[i].tail);
      hunt_mb      = hunt_mb | (sel1_mb[i] && s2_chain_mb[i].hunt_end);
      hunt_dn      = hunt_dn | (sel1_fr[i] && s2_chain_fr[i].hunt_end) |
                     (sel1_hu[i] && s2_chain_hu[i].hunt_end);
      hunt05_dn    = hunt05_dn | (sel1_fr[i] && s2_chain_fr[i].hunt05) |
                     (sel1_hu[i] && s2_chain_hu[i].hunt05);
      candidate_dn = candidate_dn | (sel1_fr[i] && s2_chain_fr[i].candidate) |
                     (sel1_hu[i] && s2_chain_hu[i].candidate);
    end
  end

  // The first node is one-hot over the three tables, and the DNP3 tables
  // are selected only for DNP3, so the flags need no further gating.
  always_ff @(posedge core_clk) begin
    if (rst_n && s2_valid) begin
      assert ($onehot0({sel1_mb, sel1_fr, sel1_hu}));
      assert ((sel1_mb == '0) || !dnp3);
      assert (((sel1_fr | sel1_hu) == '0) || dnp3);
      assert (mb_pick == (last_chain.last & {16{node_live && tail_unit && !dnp3}}));
      assert (dn_pick == (last_chain.last & {16{node_live && tail_unit && dnp3}}));
      assert (tail_live_dn == (node_live && tail_unit && dnp3));
      assert ((hunt_mb || hunt_dn) == (node_live && (last_chain.end_kind == END_HUNT)));
      assert (hunt_dn == (node_live && dnp3 && (last_chain.end_kind == END_HUNT)));
      assert (hunt05_dn == (hunt_dn && last_chain.prev05));
      assert (candidate_dn == (node_live && dnp3 && (last_chain.end_kind == END_CANDIDATE)));
    end
  end

  always_comb begin
    tail_act = '0;
    for (int i = 0; i < 16; i++) begin
      tail_act = tail_act | (s2_mb_tail[i] & {63{mb_pick[i]}}) | (s2_dn_tail[i] & {63{dn_pick[i]}});
    end
  end

  // Unit carried through the beat
  always_comb begin
    carry_kind = dnp3 ? dr_end : mr_end;
    carry_act  = dnp3 ? dr_end_act : mr_end_act;
    carry_crc  = dnp3 && dr_end_crc;
    if (carry_kind == END_IDLE) begin
      carry_act = '0;
      carry_crc = 1'b0;
    end else if (carry_kind == END_HUNT) begin
      carry_act      = '0;
      carry_act[3:0] = dnp3 ? ST_HUNT : ST_MB_HUNT;
      carry_crc      = 1'b0;
    end
    if (carry_crc) begin
      carry_act[32:17] = dr_end_final;
    end
  end

  always_comb begin
    step_pas   = pas_eff;
    step_proto = proto_eff;

    step_cont_fr = next2_fr;
    step_cont_hu = next2_hu;

    step_slot[0] = SLOT_NONE;
    step_slot[1] = SLOT_NONE;
    if (!skip_beat && first_pass) begin
      step_slot[0] = dnp3 ? dr_slot0 : mr_slot0;
      step_slot[1] = dnp3 ? dr_slot1 : SLOT_NONE;
    end
    step_slot[2] = node_slot(rec1, dnp3, s2_dir);
    step_slot[3] = node_slot(second, dnp3, s2_dir);

    step_id     = dnp3 ? dr_id : mr_id;
    step_fc     = dnp3 ? dr_fc : mr_fc;
    step_detail = dnp3 ? dr_detail : mr_detail;

    step_act = tail_act | (act_eff & {63{skip_beat}}) | (carry_act & {63{carry_live}});
    if (candidate_dn) begin
      step_act[0] = 1'b1;
    end
    if (hunt_mb) begin
      step_act[3:0] = ST_MB_HUNT;
      step_act[4]   = 1'b0;
    end
    if (hunt_dn) begin
      step_act[3:0] = ST_HUNT;
      step_act[4]   = hunt05_dn;
    end

    step_defer = 4'd0;
    if (tail_live_dn || (carry_live && carry_crc)) begin
      step_defer = 4'(5'd16 - s2_count);
    end
  end

  // A candidate's tail is a link header, which the step turns into a
  // candidate by setting state bit 0
  always_ff @(posedge core_clk) begin
    if (rst_n && s2_valid && candidate_dn) begin
      assert (tail_act[3:0] == ST_LINK);
    end
  end

  // The table lookup must agree with the walked chain
  always_ff @(posedge core_clk) begin
    if (rst_n && s2_valid) begin
      assert (step_cont == (has_node2 && (rec2.next != 16'h0000)));
    end
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic        r2_ready;
  logic        step;
  logic        step_done;
  logic        fix_stall;
  logic        retire_stall;
  logic        wb_changed;
  logic        push_done;
  logic        act_in_canonical;
  logic        cur_canonical;

  function automatic logic canonical(logic [62:0] half);
    return (half[62:4] == '0) &&
           ((half[3:0] == ST_IDLE) || (half[3:0] == ST_MB_HUNT) || (half[3:0] == ST_HUNT));
  endfunction

  assign cur_canonical    = canonical(cur_act);
  assign act_in_canonical = canonical(act_in);
  assign wb_changed       = cur_dirty || !cur_orig_canonical || !cur_canonical ||
                            (cur_act[3:0] != cur_orig_state);
  assign push_done        = cur_pending && (!wb_changed || ctx_push_ready);

  // A new segment may replace the context only once the previous one has
  // been written back, unless it continues that same flow.
  assign fix_stall    = s2_first && first_pass && cur_hit && cur_fixing;
  assign retire_stall = s2_first && first_pass && !cur_hit && cur_pending && !push_done;
  assign step         = s2_valid && r2_ready && !fix_stall && !retire_stall;
  assign step_done    = step && !step_cont;

  // The stage 2 register is refilled only after a beat that cannot need a
  // second pass, which keeps the loop out of the ready path. A beat whose
  // chain might hold a third unit leaves a one-cycle bubble behind it.
  assign s2_load      = s1_valid && (!s2_valid || (step && !s2_may_cont));
  assign beat_take    = beat_valid && (!s1_valid || s2_load);
  assign s1_load      = beat_take;

  assign ctx_read      = beat_take && beat_first;
  assign ctx_read_flow = beat_flow;

  assign ctx_push      = cur_pending && wb_changed;
  assign ctx_push_flow = cur_flow;
  assign ctx_push_word = cur_dir ? {cur_proto, cur_act_fixed, cur_pas} :
                                   {cur_proto, cur_pas, cur_act_fixed};

  // Stage 1 control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fresh <= 1'b0;
    end else begin
      s1_fresh <= s1_load;
      if (s1_load) begin
        s1_valid <= 1'b1;
      end else if (s2_load) begin
        s1_valid <= 1'b0;
      end
    end
  end

  // Stage 2 control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_cont_valid <= 1'b0;
      s2_cont_fr    <= '0;
      s2_cont_hu    <= '0;
    end else begin
      if (s2_load) begin
        s2_valid      <= 1'b1;
        s2_cont_valid <= 1'b0;
      end else if (step_done) begin
        s2_valid      <= 1'b0;
        s2_cont_valid <= 1'b0;
      end else if (step) begin
        s2_cont_valid <= 1'b1;
        s2_cont_fr    <= step_cont_fr;
        s2_cont_hu    <= step_cont_hu;
      end
    end
  end

  // Live copy match of the stage 2 beat, registered so that the flow compare
  // stays out of the loop
  logic       hit_live;
  logic [8:0] hit_flow;
  logic [8:0] hit_stage_flow;
  logic       hit_dir;
  logic       hit_stage_dir;

  assign hit_live       = step || (cur_live && !(clear_written && (cur_flow == clear_flow)));
  assign hit_flow       = step ? s2_flow : cur_flow;
  assign hit_dir        = step ? s2_dir : cur_dir;
  assign hit_stage_flow = s2_load ? s1_flow : s2_flow;
  assign hit_stage_dir  = s2_load ? s1_dir : s2_dir;

  logic       hit_next;
  logic       same_dir_next;
  logic       use_cur_next;

  assign hit_next      = hit_live && (hit_flow == hit_stage_flow);
  assign same_dir_next = hit_dir == hit_stage_dir;

  // A beat that stays after a step is on its second pass, and a beat that
  // leaves without a successor makes the value unused.
  always_comb begin
    if (s2_load) begin
      use_cur_next = !s1_first || (hit_next && same_dir_next);
    end else if (step) begin
      use_cur_next = 1'b1;
    end else begin
      use_cur_next = continuing || (hit_next && same_dir_next);
    end
  end

  // Source half of the next beat in stage 3. Only the stepped half enters
  // late, through the last select level.
  logic         use_pas_next;
  logic [62:0]  word_next_act;
  logic [1:0]   word_next_proto;
  logic [62:0]  held_act;
  logic [1:0]   held_proto;
  logic         take_step_act;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cur_hit      <= 1'b0;
      cur_same_dir <= 1'b0;
      use_cur      <= 1'b0;
      use_pas      <= 1'b0;
    end else begin
      cur_hit      <= hit_next;
      cur_same_dir <= same_dir_next;
      use_cur      <= use_cur_next;
      use_pas      <= use_pas_next;
    end
  end

  assign use_pas_next  = !use_cur_next && hit_next;
  assign word_next_act   = s2_load ? ctx_word_turned[62:0] : s2_ctx[62:0];
  assign word_next_proto = s2_load ? ctx_word_turned[127:126] : s2_ctx[127:126];
  assign take_step_act = step && use_cur_next;

  always_comb begin
    logic [62:0] live_act;
    logic [62:0] live_pas;
    logic [1:0]  live_proto;
    live_act   = cur_fixing ? cur_act_fixed : cur_act;
    live_pas   = step ? step_pas : cur_pas;
    live_proto = step ? step_proto : cur_proto;
    if (use_cur_next) begin
      held_act   = live_act;
      held_proto = live_proto;
    end else if (use_pas_next) begin
      held_act   = live_pas;
      held_proto = live_proto;
    end else begin
      held_act   = word_next_act;
      held_proto = word_next_proto;
    end
  end

  // The hunt pair split over the boundary also needs the first byte of the
  // beat that is in stage E3 at the next edge.
  logic lead_64_next;

  assign lead_64_next = s2_load ? (s1_beat[7:0] == 8'h64) : s2_lead_64;

  logic [62:0] next_act;
  logic        next_split;
  logic [15:0] next_field;

  assign next_act   = take_step_act ? step_act : held_act;
  assign next_split = (next_act[3:0] == ST_HUNT) && next_act[4] && lead_64_next;
  assign next_field = onehot16({1'b0, next_act[7:4]});

  always_ff @(posedge core_clk) begin
    src_act       <= next_act;
    src_proto     <= held_proto;
    src_state     <= onehot16({1'b0, next_act[3:0]});
    src_field     <= next_field;
    src_rem       <= onehot16({1'b0, next_act[11:8]});
    src_rem_small <= next_act[16:12] == 5'd0;
    src_split     <= next_split;
    src_k         <= next_split ? 9'd1 : next_field[9:1];
    src_k_le2     <= next_split || (next_act[7:4] <= 4'd2);
  end

  // Only the bits set in CRC_AFTER_05 can differ from the half's CRC field
  for (genvar b = 0; b < 16; b++) begin : g_src_crc
    if (CRC_AFTER_05[b]) begin : g_split
      always_ff @(posedge core_clk) begin
        src_crc[b] <= next_act[17+b] || next_split;
      end
    end else begin : g_field
      assign src_crc[b] = src_act[17+b];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && s2_valid) begin
      assert (src_state == onehot16({1'b0, src_act[3:0]}));
      assert (src_field == onehot16({1'b0, src_act[7:4]}));
      assert (src_rem == onehot16({1'b0, src_act[11:8]}));
      assert (src_rem_small == (src_act[16:12] == 5'd0));
      assert (src_split == ((src_act[3:0] == ST_HUNT) && src_act[4] && s2_lead_64));
      assert (src_k == (src_split ? 9'd1 : src_field[9:1]));
      assert (src_k_le2 == ((src_k[2:1] != 2'b00) || (!src_split && src_field[0])));
      assert (src_crc == (src_act[32:17] | (CRC_AFTER_05 & {16{src_split}})));
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && step) begin
      if (use_cur) begin
        assert ((src_act == cur_act) && (src_proto == cur_proto));
      end else if (use_pas) begin
        assert ((src_act == cur_pas) && (cur_act_fixed == cur_act) && (src_proto == cur_proto));
      end else begin
        assert ((src_act == s2_ctx[62:0]) && (src_proto == s2_ctx[127:126]));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && s2_valid) begin
      assert (cur_hit == (cur_live && (cur_flow == s2_flow)));
      assert (cur_same_dir == (cur_dir == s2_dir));
      assert (use_cur == (continuing || (cur_hit && cur_same_dir)));
      assert (use_pas == (!use_cur && cur_hit));
    end
  end

  // Context word kept while the first beat waits in stage 1
  logic hold_clk;

  tpe_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (s1_valid && !s2_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    s1_hold <= ctx_word_now;
  end

  // Live context
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cur_live    <= 1'b0;
      cur_open    <= 1'b0;
      cur_pending <= 1'b0;
      cur_flow    <= '0;
      cur_dir     <= 1'b0;
      cur_defer   <= 4'd0;
      cur_dirty   <= 1'b0;
    end else begin
      if (step) begin
        cur_live  <= 1'b1;
        cur_flow  <= s2_flow;
        cur_dir   <= s2_dir;
        cur_defer <= step_defer;
        cur_open  <= !(s2_last && !step_cont);
        if (s2_first && first_pass) begin
          cur_dirty <= (cur_hit && cur_pending && wb_changed) || other_changed;
        end else begin
          cur_dirty <= cur_dirty || other_changed;
        end
        if (s2_last && !step_cont) begin
          cur_pending <= 1'b1;
        end else if (s2_first && first_pass) begin
          cur_pending <= 1'b0;
        end
      end else begin
        if (push_done) begin
          cur_pending <= 1'b0;
        end
        if (cur_defer != 4'd0) begin
          cur_defer <= 4'd0;
        end
        if (clear_written && (cur_flow == clear_flow)) begin
          cur_live <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (step) begin
      cur_act   <= step_act;
      cur_pas   <= step_pas;
      cur_proto <= step_proto;
      if (s2_first && first_pass) begin
        cur_orig_canonical <= act_in_canonical;
        cur_orig_state     <= act_in[3:0];
      end
    end else if (cur_defer != 4'd0) begin
      cur_act <= cur_act_fixed;
    end
  end

  // ==========================================================================
  // Stage 3 to 4: event slots
  // ==========================================================================

  logic         r2_valid;
  slot_t        r2_slot [4];
  logic [3:0]   r2_pending;
  logic         r2_fresh;
  logic [1:0]   r2_other;
  logic         r2_unknown;
  logic [127:0] r2_beat;
  logic [8:0]   r2_flow;
  logic         r2_dir;
  logic         r2_dnp3;
  logic [19:0]  r2_id;
  logic [7:0]   r2_fc;
  logic [7:0]   r2_detail;

  logic         r3_free;
  logic         transfer;
  logic [3:0]   take;
  logic [3:0]   left;
  logic [LANES-1:0] lane_used;
  logic [1:0]   lane_slot [LANES];
  logic         err_take;
  logic [1:0]   err_slot;
  logic [2:0]   err_code;

  logic [3:0]   step_pending;
  logic [1:0]   step_other;
  logic         step_has_events;

  always_comb begin
    step_pending = '0;
    step_other   = 2'd0;
    for (int j = 0; j < 4; j++) begin
      if ((step_slot[j].kind == EVENT_RELEASE) || (step_slot[j].kind == EVENT_ERROR)) begin
        step_pending[j] = 1'b1;
      end
      if (step_slot[j].kind == EVENT_OTHER) begin
        step_other = step_other + 2'd1;
      end
    end
    step_has_events = (step_pending != '0) || (step_other != 2'd0) || unknown_segment;
  end

  assign r3_free  = ((msg_valid == '0) || msg_ready) && (!err_valid || err_ready);
  assign transfer = r2_valid && r3_free;

  always_comb begin
    int count;
    take      = '0;
    lane_used = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_slot[i] = 2'd0;
    end
    count = 0;
    for (int j = 0; j < 4; j++) begin
      if (r2_pending[j] && (r2_slot[j].kind == EVENT_RELEASE) && (count < LANES)) begin
        lane_used[count] = 1'b1;
        lane_slot[count] = 2'(j);
        take[j]          = 1'b1;
        count            = count + 1;
      end
    end
    err_take = 1'b0;
    err_slot = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (r2_pending[j] && (r2_slot[j].kind == EVENT_ERROR)) begin
        err_take = 1'b1;
        err_slot = 2'(j);
      end
    end
    if (err_take) begin
      take[err_slot] = 1'b1;
    end
    left     = r2_pending & ~take;
    err_code = r2_slot[err_slot].error;
  end

  assign r2_ready = !r2_valid || (transfer && (left == '0));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else if (step && step_has_events) begin
      r2_valid <= 1'b1;
    end else if (r2_ready) begin
      r2_valid <= 1'b0;
    end
  end

  logic r2_clk;

  // Loaded on every step, so that the event decode stays off the gate's
  // enable. A step needs r2_ready, so no pending slot is overwritten.
  tpe_clock_gate u_r2_gate (
    .clk         (core_clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  // The slots of units that start in the beat are never resumed
  always_ff @(posedge r2_clk) begin
    r2_slot[0] <= step_slot[0];
    r2_slot[1] <= step_slot[1];
    for (int j = 2; j < 4; j++) begin
      r2_slot[j].kind  <= step_slot[j].kind;
      r2_slot[j].error <= step_slot[j].error;
      r2_slot[j].start <= step_slot[j].start;
      r2_slot[j].op    <= step_slot[j].op;
    end
    r2_other   <= step_other;
    r2_unknown <= unknown_segment;
    r2_beat    <= s2_beat;
    r2_flow    <= s2_flow;
    r2_dir     <= s2_dir;
    r2_dnp3    <= dnp3;
    r2_id      <= step_id;
    r2_fc      <= step_fc;
    r2_detail  <= step_detail;
  end

  assign r2_slot[2].resumed = 1'b0;
  assign r2_slot[3].resumed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (step && step_has_events) begin
      r2_pending <= step_pending;
      r2_fresh   <= 1'b1;
    end else if (transfer) begin
      r2_pending <= left;
      r2_fresh   <= 1'b0;
    end
  end

  // Lane inputs
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_resumed[i] = r2_slot[lane_slot[i]].resumed;
      lane_start[i]   = r2_slot[lane_slot[i]].start;
      lane_op[i]      = r2_slot[lane_slot[i]].op;
    end
  end

  assign lane_proto          = r2_dnp3;
  assign lane_dir            = r2_dir;
  assign lane_flow           = r2_flow;
  assign lane_beat           = r2_beat;
  assign lane_resumed_id     = r2_id;
  assign lane_resumed_fc     = r2_fc;
  assign lane_resumed_detail = r2_detail;

  // ==========================================================================
  // Stage 4: records and errors
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      msg_valid <= '0;
      err_valid <= 1'b0;
    end else if (transfer) begin
      msg_valid <= lane_used;
      err_valid <= err_take;
    end else begin
      if (msg_ready) begin
        msg_valid <= '0;
      end
      if (err_ready) begin
        err_valid <= 1'b0;
      end
    end
  end

  logic [2:0] err_kind;
  logic       err_proto;
  logic [7:0] err_detail;

  always_comb begin
    err_kind   = (err_code >= ERR_LINK_CRC) ? EV_CRC_ERROR[2:0] : EV_PARSE_ERROR[2:0];
    err_proto  = err_code >= ERR_DNP3_START;
    err_detail = (err_code >= ERR_LINK_CRC) ?
                 {5'd0, err_code - ERR_LINK_CRC + 3'd1} : {5'd0, err_code};
  end

  logic r3_clk;

  tpe_clock_gate u_r3_gate (
    .clk         (core_clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    for (int i = 0; i < LANES; i++) begin
      msg_rec[i] <= lane_record[i];
    end
    err_event.kind[2:0] <= err_kind;
    err_event.proto  <= err_proto;
    err_event.detail <= err_detail;
  end

  // Both error kinds have bit 3 set. The first lane's record is loaded with
  // the same flow and direction.
  assign err_event.kind[3]     = 1'b1;
  assign err_event.dir         = msg_rec[0].dir;
  assign err_event.flow        = msg_rec[0].flow;
  assign err_event.late        = 1'b0;
  assign err_event.not_allowed = 1'b0;
  assign err_event.spare_high  = '0;
  assign err_event.id          = '0;
  assign err_event.req_fc      = '0;
  assign err_event.rsp_fc      = '0;
  assign err_event.latency     = '0;
  assign err_event.issue_time  = '0;
  assign err_event.event_time  = '0;
  assign err_event.spare_low   = '0;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [1:0] inc [COUNTERS];

  always_comb begin
      for (int c = 0; c < COUNTERS; c++) begin
        inc[c] = 2'd0;
      end
      inc[CNT_BEATS]    = {1'b0, beat_accepted};
      inc[CNT_SEGMENTS] = {1'b0, segment_accepted};
      if (transfer) begin
        for (int i = 0; i < LANES; i++) begin
          if (lane_used[i]) begin
            if (!r2_dnp3) begin
              if (r2_dir) begin
                inc[CNT_MODBUS_RESPONSES] = inc[CNT_MODBUS_RESPONSES] + 2'd1;
              end else begin
                inc[CNT_MODBUS_REQUESTS] = inc[CNT_MODBUS_REQUESTS] + 2'd1;
              end
            end else if (lane_op[i] == OP_INSERT) begin
              inc[CNT_DNP3_REQUESTS] = inc[CNT_DNP3_REQUESTS] + 2'd1;
            end else if (lane_op[i] == OP_LOOKUP) begin
              inc[CNT_DNP3_RESPONSES] = inc[CNT_DNP3_RESPONSES] + 2'd1;
            end else begin
              inc[CNT_DNP3_NO_RESPONSE] = inc[CNT_DNP3_NO_RESPONSE] + 2'd1;
            end
          end
        end
        if (err_take) begin
          if (err_code >= ERR_LINK_CRC) begin
            inc[CNT_CRC_ERRORS] = 2'd1;
          end else begin
            inc[CNT_PARSE_ERRORS] = 2'd1;
          end
        end
        if (r2_fresh) begin
          inc[CNT_DNP3_OTHER]       = r2_other;
          inc[CNT_UNKNOWN_SEGMENTS] = {1'b0, r2_unknown};
        end
      end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fe_count_inc <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        fe_count_inc[2*c +: 2] <= inc[c];
      end
    end
  end

  // ==========================================================================
  // Flow clear
  // ==========================================================================

  logic record_live;

  always_comb begin
    record_live = err_valid && (err_event.flow == clear_flow);
    for (int i = 0; i < LANES; i++) begin
      if (msg_valid[i] && (msg_rec[i].flow == clear_flow)) begin
        record_live = 1'b1;
      end
    end
  end

  assign clear_flow_live = clear_flow_queued ||
                           (s1_valid && (s1_flow == clear_flow)) ||
                           (s2_valid && (s2_flow == clear_flow)) ||
                           ((cur_open || cur_pending) && (cur_flow == clear_flow)) ||
                           (r2_valid && (r2_flow == clear_flow)) ||
                           record_live;

endmodule
