// ============================================================================
// tpe.sv : Modbus/TCP and DNP3 transaction pairing engine, top level
// ============================================================================

module tpe #(
  parameter int LANES = 1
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

  import tpe_pkg::*;

  // --------------------------------------------------------------------------
  // Boundary signals
  // --------------------------------------------------------------------------

  logic                  beat_valid;
  logic [127:0]          beat_data;
  logic [15:0]           beat_keep;
  logic                  beat_first;
  logic                  beat_last;
  logic [8:0]            beat_flow;
  logic                  beat_dir;
  logic                  beat_take;
  logic                  beat_accepted;
  logic                  segment_accepted;

  logic                  ctx_read;
  logic [8:0]            ctx_read_flow;
  logic [127:0]          ctx_load;
  logic                  ctx_push;
  logic [8:0]            ctx_push_flow;
  logic [127:0]          ctx_push_word;
  logic                  ctx_push_ready;
  logic                  clear_flow_live;
  logic                  clear_written;
  logic                  ctx_clear_done;

  logic [LANES-1:0]      lane_resumed;
  logic [3:0]            lane_start [LANES];
  logic [1:0]            lane_op [LANES];
  logic                  lane_proto;
  logic                  lane_dir;
  logic [8:0]            lane_flow;
  logic [127:0]          lane_beat;
  logic [19:0]           lane_resumed_id;
  logic [7:0]            lane_resumed_fc;
  logic [7:0]            lane_resumed_detail;
  msg_rec_t              lane_record [LANES];

  logic [LANES-1:0]      msg_valid;
  msg_rec_t              msg_rec [LANES];
  logic                  msg_ready;
  logic                  err_valid;
  event_t                err_event;
  logic                  err_ready;

  logic                  head_valid;
  msg_rec_t              head_rec;
  logic                  head_pop;
  logic                  queue_clear_queued;
  logic                  ingress_clear_queued;

  logic [TIME_BITS-1:0]  now;
  logic [TIME_BITS-1:0]  age_limit_modbus;
  logic [TIME_BITS-1:0]  age_limit_dnp3;
  logic                  age_wrap_modbus;
  logic                  age_wrap_dnp3;
  logic                  sweep_request;
  logic                  sweep_urgent;
  logic                  sweep_clear;
  logic [7:0]            sweep_word;
  logic                  clear_active;
  logic                  slot_open;
  logic                  sweep_grant;
  logic                  sweep_done;
  logic                  sweep_stay;
  logic                  event_room;
  logic                  event_reserve;

  logic                  result_valid;
  logic                  result_age;
  msg_rec_t              result_rec;
  logic [TIME_BITS-1:0]  result_now;
  logic                  result_found;
  logic                  result_full;
  entry_t                result_entry;
  logic                  event_release;
  logic                  event_coming;
  logic                  event_valid;
  event_t                event_record;

  logic [18:0]           timeout_modbus;
  logic [18:0]           timeout_dnp3;
  logic [3:0]            time_shift;
  logic [127:0]          allow_modbus;
  logic [127:0]          allow_dnp3;
  logic                  clear_req;
  logic [8:0]            clear_flow;
  logic                  clear_done;
  logic                  ctx_walk_done;
  logic                  table_walk_done;
  logic [2*COUNTERS-1:0] fe_count_inc;
  logic [2*COUNTERS-1:0] be_count_inc;
  logic [11:0]           occupancy;

  // --------------------------------------------------------------------------
  // Front end: ingress, context memory, parser, extraction lanes
  // --------------------------------------------------------------------------

  ingress u_ingress (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tlast         (in_tlast),
    .in_tid           (in_tid),
    .in_tuser         (in_tuser),
    .ctx_walk_done    (ctx_walk_done),
    .table_walk_done  (table_walk_done),
    .clear_req        (clear_req),
    .clear_flow       (clear_flow),
    .clear_flow_queued(ingress_clear_queued),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_flow        (beat_flow),
    .beat_dir         (beat_dir),
    .beat_take        (beat_take),
    .beat_accepted    (beat_accepted),
    .segment_accepted (segment_accepted)
  );

  ctx_mem u_ctx_mem (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .read            (ctx_read),
    .read_flow       (ctx_read_flow),
    .load_word       (ctx_load),
    .push            (ctx_push),
    .push_flow       (ctx_push_flow),
    .push_word       (ctx_push_word),
    .push_ready      (ctx_push_ready),
    .clear_req       (clear_req),
    .clear_flow      (clear_flow),
    .clear_flow_live (clear_flow_live),
    .clear_written   (clear_written),
    .ctx_clear_done  (ctx_clear_done),
    .ctx_walk_done   (ctx_walk_done)
  );

  parser #(
    .LANES (LANES)
  ) u_parser (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_keep           (beat_keep),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_flow           (beat_flow),
    .beat_dir            (beat_dir),
    .beat_take           (beat_take),
    .beat_accepted       (beat_accepted),
    .segment_accepted    (segment_accepted),
    .ctx_read            (ctx_read),
    .ctx_read_flow       (ctx_read_flow),
    .ctx_load            (ctx_load),
    .ctx_push            (ctx_push),
    .ctx_push_flow       (ctx_push_flow),
    .ctx_push_word       (ctx_push_word),
    .ctx_push_ready      (ctx_push_ready),
    .clear_flow          (clear_flow),
    .clear_flow_queued   (ingress_clear_queued),
    .clear_flow_live     (clear_flow_live),
    .clear_written       (clear_written),
    .lane_resumed        (lane_resumed),
    .lane_start          (lane_start),
    .lane_op             (lane_op),
    .lane_proto          (lane_proto),
    .lane_dir            (lane_dir),
    .lane_flow           (lane_flow),
    .lane_beat           (lane_beat),
    .lane_resumed_id     (lane_resumed_id),
    .lane_resumed_fc     (lane_resumed_fc),
    .lane_resumed_detail (lane_resumed_detail),
    .lane_record         (lane_record),
    .msg_valid           (msg_valid),
    .msg_rec             (msg_rec),
    .msg_ready           (msg_ready),
    .err_valid           (err_valid),
    .err_event           (err_event),
    .err_ready           (err_ready),
    .fe_count_inc        (fe_count_inc)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    extract_lane u_extract_lane (
      .resumed        (lane_resumed[lane]),
      .start          (lane_start[lane]),
      .op             (lane_op[lane]),
      .proto          (lane_proto),
      .dir            (lane_dir),
      .flow           (lane_flow),
      .beat           (lane_beat),
      .resumed_id     (lane_resumed_id),
      .resumed_fc     (lane_resumed_fc),
      .resumed_detail (lane_resumed_detail),
      .record         (lane_record[lane])
    );
  end


  // --------------------------------------------------------------------------
  // Back end: time window, queue, table, matcher, aging, events
  // --------------------------------------------------------------------------

  time_window u_time_window (
    .core_clk   (core_clk),
    .time_base  (time_base),
    .time_shift (time_shift),
    .now        (now)
  );

  msg_queue #(
    .LANES (LANES)
  ) u_msg_queue (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .msg_valid         (msg_valid),
    .msg_rec           (msg_rec),
    .msg_ready         (msg_ready),
    .head_valid        (head_valid),
    .head_rec          (head_rec),
    .head_pop          (head_pop),
    .clear_flow        (clear_flow),
    .clear_flow_queued (queue_clear_queued)
  );

  cuckoo_table u_cuckoo_table (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .head_valid       (head_valid),
    .head_rec         (head_rec),
    .head_pop         (head_pop),
    .now              (now),
    .age_limit_modbus (age_limit_modbus),
    .age_limit_dnp3   (age_limit_dnp3),
    .age_wrap_modbus  (age_wrap_modbus),
    .age_wrap_dnp3    (age_wrap_dnp3),
    .sweep_request    (sweep_request),
    .sweep_urgent     (sweep_urgent),
    .sweep_clear      (sweep_clear),
    .sweep_word       (sweep_word),
    .clear_active     (clear_active),
    .clear_flow       (clear_flow),
    .slot_open        (slot_open),
    .sweep_grant      (sweep_grant),
    .sweep_done       (sweep_done),
    .sweep_stay       (sweep_stay),
    .event_room       (event_room),
    .event_reserve    (event_reserve),
    .result_valid     (result_valid),
    .result_age       (result_age),
    .result_rec       (result_rec),
    .result_now       (result_now),
    .result_found     (result_found),
    .result_full      (result_full),
    .result_entry     (result_entry),
    .occupancy        (occupancy),
    .table_walk_done  (table_walk_done)
  );

  aging_scan u_aging_scan (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .now               (now),
    .timeout_modbus    (timeout_modbus),
    .timeout_dnp3      (timeout_dnp3),
    .age_limit_modbus  (age_limit_modbus),
    .age_limit_dnp3    (age_limit_dnp3),
    .age_wrap_modbus   (age_wrap_modbus),
    .age_wrap_dnp3     (age_wrap_dnp3),
    .slot_open         (slot_open),
    .sweep_grant       (sweep_grant),
    .sweep_done        (sweep_done),
    .sweep_stay        (sweep_stay),
    .sweep_request     (sweep_request),
    .sweep_urgent      (sweep_urgent),
    .sweep_clear       (sweep_clear),
    .sweep_word        (sweep_word),
    .clear_req         (clear_req),
    .ctx_clear_done    (ctx_clear_done),
    .clear_flow_queued (queue_clear_queued),
    .clear_active      (clear_active),
    .clear_done        (clear_done)
  );

  matcher u_matcher (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .allow_modbus  (allow_modbus),
    .allow_dnp3    (allow_dnp3),
    .result_valid  (result_valid),
    .result_age    (result_age),
    .result_rec    (result_rec),
    .result_now    (result_now),
    .result_found  (result_found),
    .result_full   (result_full),
    .result_entry  (result_entry),
    .event_release (event_release),
    .event_coming  (event_coming),
    .event_valid   (event_valid),
    .event_record  (event_record)
  );

  event_out u_event_out (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .now             (now),
    .event_valid     (event_valid),
    .event_record    (event_record),
    .event_reserve   (event_reserve),
    .event_release   (event_release),
    .event_coming    (event_coming),
    .event_room      (event_room),
    .err_valid       (err_valid),
    .err_event       (err_event),
    .err_ready       (err_ready),
    .table_walk_done (table_walk_done),
    .ctx_walk_done   (ctx_walk_done),
    .ev_tvalid       (ev_tvalid),
    .ev_tready       (ev_tready),
    .ev_tdata        (ev_tdata),
    .be_count_inc    (be_count_inc)
  );

  // --------------------------------------------------------------------------
  // APB registers and counters
  // --------------------------------------------------------------------------

  apb_regs u_apb_regs (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .timeout_modbus  (timeout_modbus),
    .timeout_dnp3    (timeout_dnp3),
    .time_shift      (time_shift),
    .allow_modbus    (allow_modbus),
    .allow_dnp3      (allow_dnp3),
    .clear_req       (clear_req),
    .clear_flow      (clear_flow),
    .clear_done      (clear_done),
    .ctx_walk_done   (ctx_walk_done),
    .table_walk_done (table_walk_done),
    .fe_count_inc    (fe_count_inc),
    .be_count_inc    (be_count_inc),
    .occupancy       (occupancy)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
