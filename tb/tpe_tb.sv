// ============================================================================
// tpe_tb.sv : self-checking top-level testbench of the tpe engine
// ============================================================================

`timescale 1ns/1ps

module tpe_tb;

  import tpe_model_pkg::*;
  import tpe_tb_pkg::*;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [127:0] in_tdata = '0;
  logic [15:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic [8:0]   in_tid = '0;
  logic         in_tuser = 1'b0;
  logic [31:0]  time_base;
  logic         ev_tvalid;
  logic         ev_tready;
  logic [127:0] ev_tdata;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tpe dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdata    (in_tdata),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .in_tid      (in_tid),
    .in_tuser    (in_tuser),
    .time_base   (time_base),
    .ev_tvalid   (ev_tvalid),
    .ev_tready   (ev_tready),
    .ev_tdata    (ev_tdata),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_STATUS         = 12'h004;
  localparam bit [11:0] REG_TIMEOUT_MODBUS = 12'h010;
  localparam bit [11:0] REG_TIMEOUT_DNP3   = 12'h014;
  localparam bit [11:0] REG_TIME_SHIFT     = 12'h018;
  localparam bit [11:0] REG_MODBUS_ALLOW   = 12'h020;
  localparam bit [11:0] REG_DNP3_ALLOW     = 12'h030;
  localparam bit [11:0] REG_FLOW_CLEAR     = 12'h040;
  localparam bit [11:0] REG_COUNTERS       = 12'h100;

  localparam bit [31:0] ID_VALUE        = 32'h5450_4531;
  localparam bit [31:0] TIMEOUT_DEFAULT = 32'h0007_A120;

  localparam int CORE_RESET_MIN = 48;
  localparam int APB_RESET_MIN  = 4;
  localparam int WALK_QUIET     = 250;
  localparam int WALK_LIMIT     = 300;

  // An idle age sweep passes all 256 words in 768 cycles, one word every
  // three. The margin covers retires that keep the sweep on a word.
  localparam int SWEEP_CYCLES   = 900;

  // An idle flow clear ends within about 600 cycles of its write, so one
  // still busy after this many cycles is being held.
  localparam int CLEAR_CYCLES   = 1000;

  // Under full message load an age operation comes within 16 slots, 32
  // cycles, also while a flow clear sweeps. The sweep limit allows one more
  // operation, which may have sampled the time before an expiry.
  localparam int AGE_OP_LOADED   = 32;
  localparam int AGE_SWEEP_LIMIT = 257 * AGE_OP_LOADED;

  // A process woken by a clock edge runs ahead of that edge's flops in this
  // simulator, so it drives only after this delay.
  localparam real DRIVE_DELAY   = 0.05;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  tpe_model      model;
  tpe_scoreboard sb;

  string   test_name;
  int      seed;
  real     core_period;
  real     apb_phase;

  longint  cycle = 0;
  longint  time_abs;
  longint  time_step = 0;
  longint  time_jump = 0;

  assign time_base = time_abs[31:0];

  function automatic longint now_units();
    return time_abs >>> model.cfg.shift;
  endfunction

  function automatic void fail(string text);
    sb.error(text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    high = $rtoi(core_period * 500.0) / 1000.0;
    low  = core_period - high;
    forever begin
      #(low)  core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(apb_phase);
    forever begin
      #5.0 apb_clk = 1'b1;
      #5.0 apb_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Ingress driver, event sink, monitors and protocol checks
  // ==========================================================================

  typedef struct {
    bit [127:0] data;
    bit [15:0]  keep;
    bit         last;
    bit [8:0]   tid;
    bit         tuser;
    int         gap;
    int         clear_flow;
    int         owner;
  } beat_t;

  beat_t   beat_q[$];
  int      gap_percent = 0;
  int      gap_max = 0;
  int      flow_beats_queued [FLOWS];

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALL  = 2;

  int      sink_mode = 0;
  int      sink_percent = 0;
  logic    sink_ready = 1'b0;

  // The sink shares the core reset unless a step lets it run through it
  bit      sink_in_reset = 0;
  assign ev_tready = sink_ready & (core_rst_n | sink_in_reset);

  bit      core_in_reset = 1'b1;
  int      core_reset_edges = 0;
  int      reset_transfers = 0;
  int      ev_low_edge = 0;
  int      core_resets = 0;
  longint  release_cycle = 0;
  bit      walk_watch = 0;
  bit      walk_measure = 0;
  int      walk_max = 0;
  bit      ev_held = 0;
  logic [127:0] ev_held_data;
  longint  ev_present = 0;
  longint  last_event_cycle = 0;
  longint  last_accept_cycle = 0;
  longint  beats_total = 0;
  longint  events_total = 0;
  longint  tready_low_cycles = 0;
  bit [28:0] timeout_keys[$];
  longint    timeout_cycles[$];
  bit [28:0] refused_keys[$];
  int        driven_clear [$];
  int        driven_owner [$];

  always @(posedge core_clk) begin : core_side
    longint     units;
    beat_t      next;
    tpe_event_t seen;

    cycle++;
    units = now_units();

    // Reset and walk
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_edges = 0;
        ev_low_edge = 0;
        core_resets++;
        sb.reset();
        ev_held = 1'b0;
      end
      core_reset_edges++;
      if (in_tready)
        fail($sformatf("in_tready high at an edge with core_rst_n low (reset edge %0d, cycle %0d)", core_reset_edges, cycle));
      if (ev_tvalid && core_reset_edges > 1)
        fail($sformatf("ev_tvalid high at core reset edge %0d (cycle %0d)", core_reset_edges, cycle));
      if (!ev_tvalid && ev_low_edge == 0)
        ev_low_edge = core_reset_edges;
    end
    else if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_cycle = cycle;
      walk_watch    = 1'b1;
    end
    if (walk_watch && core_rst_n) begin
      if (cycle - release_cycle < WALK_QUIET) begin
        if (in_tready)
          fail($sformatf("in_tready high %0d cycles after reset, inside the walk", cycle - release_cycle));
        if (ev_tvalid)
          fail($sformatf("ev_tvalid high %0d cycles after reset, inside the walk", cycle - release_cycle));
      end
      else if (cycle - release_cycle > WALK_LIMIT && walk_measure) begin
        fail($sformatf("no beat accepted %0d cycles after reset", WALK_LIMIT));
        walk_measure = 1'b0;
      end
    end

    // Ingress transfer
    if (in_tvalid && !in_tready && core_rst_n)
      tready_low_cycles++;
    if (in_tvalid && in_tready) begin
      if (!core_rst_n)
        fail("beat accepted at an edge with core_rst_n low");

      // A flow clear marked on a beat takes effect in the model just
      // before that beat, the first one held by the clear.
      if (driven_clear.size() > 0 && driven_clear[0] >= 0)
        sb.flow_clear(driven_clear[0], cycle, units);
      model.beat(in_tdata, in_tkeep, in_tlast, in_tid, in_tuser, cycle, units);
      sb.collect();
      beats_total++;
      last_accept_cycle = cycle;
      flow_beats_queued[(driven_owner.size() > 0) ? driven_owner[0] : int'(in_tid)]--;
      driven_clear.delete();
      driven_owner.delete();
      if (walk_measure) begin
        walk_measure = 1'b0;
        walk_watch   = 1'b0;
        if (cycle - release_cycle > walk_max)
          walk_max = int'(cycle - release_cycle);
      end
    end

    // Event transfer
    if (core_rst_n && ev_tvalid) begin
      if (ev_held && ev_tdata !== ev_held_data)
        fail("ev_tdata changed while ev_tvalid && !ev_tready");
      if (!ev_held)
        ev_present = cycle - 1;
    end
    else if (core_rst_n && ev_held)
      fail("ev_tvalid fell before the event was taken");
    // An event taken at a reset edge is lost with the scoreboard's state
    if (ev_tvalid && ev_tready && !core_rst_n) begin
      reset_transfers++;
      if (core_reset_edges > 1)
        fail($sformatf("event transferred at core reset edge %0d (cycle %0d)", core_reset_edges, cycle));
    end
    else if (ev_tvalid && ev_tready) begin
      sb.observe(tpe_event_t'(ev_tdata), ev_present, units);
      seen = tpe_event_t'(ev_tdata);
      if (seen.kind == EV_TIMEOUT) begin
        timeout_keys.push_back({seen.flow, seen.id});
        timeout_cycles.push_back(cycle);
      end
      if (seen.kind == EV_TABLE_FULL)
        refused_keys.push_back({seen.flow, seen.id});
      last_event_cycle = cycle;
      events_total++;
    end
    ev_held      = core_rst_n && ev_tvalid && !ev_tready;
    ev_held_data = ev_tdata;

    // Ingress drive
    if (!in_tvalid || in_tready) begin
      if (beat_q.size() == 0)
        in_tvalid <= 1'b0;
      else if (beat_q[0].gap > 0) begin
        beat_q[0].gap--;
        in_tvalid <= 1'b0;
      end
      else begin
        next = beat_q.pop_front();
        driven_clear = '{next.clear_flow};
        driven_owner = '{next.owner};
        in_tvalid <= 1'b1;
        in_tdata  <= next.data;
        in_tkeep  <= next.keep;
        in_tlast  <= next.last;
        in_tid    <= next.tid;
        in_tuser  <= next.tuser;
      end
    end

    // Sink drive
    case (sink_mode)
      SINK_READY:  sink_ready <= 1'b1;
      SINK_RANDOM: sink_ready <= $urandom_range(0, 99) < sink_percent;
      default:     sink_ready <= 1'b0;
    endcase

    // Time base
    time_abs  <= time_abs + time_step + time_jump;
    time_jump  = 0;
  end

  always @(posedge apb_clk) begin : apb_side
    if (apb_pready && !apb_rst_n)
      fail("apb_pready high at an edge with apb_rst_n low");

    // The raw reset gates apb_pready alone, so data and error may stay set
    // at an edge in reset
    if (apb_pslverr && !apb_pready && apb_rst_n)
      fail("apb_pslverr high without apb_pready");
    if (apb_prdata != 0 && !apb_pready && apb_rst_n)
      fail($sformatf("apb_prdata %08h while apb_pready is low", apb_prdata));
  end

  // ==========================================================================
  // Segments
  // ==========================================================================

  function automatic int random_gap();
    if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent)
      return $urandom_range(1, gap_max);
    return 0;
  endfunction

  // A gap below 0 draws random gaps. dirty sets keep bits above a hole.
  function automatic void push_segment(int flow, bit dir, byte_queue_t bytes, int gap = -1, bit dirty = 1'b0);
    int    total;
    int    beats;
    int    count;
    beat_t b;
    total = bytes.size();
    beats = (total + 15) / 16;
    if (beats == 0)
      beats = 1;
    for (int i = 0; i < beats; i++) begin
      count = total - 16 * i;
      if (count > 16)
        count = 16;
      b.data  = {$urandom, $urandom, $urandom, $urandom};
      b.keep  = '0;
      for (int k = 0; k < count; k++) begin
        b.data[8*k +: 8] = bytes[16*i + k];
        b.keep[k]        = 1'b1;
      end
      if (dirty && count < 15)
        for (int k = count + 1; k < 16; k++)
          b.keep[k] = $urandom_range(0, 1);
      b.last  = (i == beats - 1);
      b.tid   = flow[8:0];
      b.tuser = dir;
      b.gap   = (gap >= 0) ? ((i == 0) ? gap : 0) : random_gap();
      b.clear_flow = -1;
      b.owner      = flow;
      beat_q.push_back(b);
    end
    flow_beats_queued[flow] += beats;
  endfunction

  // Splits a byte stream into segments at the given cut points
  function automatic void push_split(int flow, bit dir, byte_queue_t bytes, int cuts[$], int gap = -1);
    byte_queue_t part;
    int          start;
    start = 0;
    cuts.push_back(bytes.size());
    foreach (cuts[c]) begin
      part.delete();
      for (int k = start; k < cuts[c]; k++)
        part.push_back(bytes[k]);
      if (cuts[c] > start)
        push_segment(flow, dir, part, gap);
      start = cuts[c];
    end
  endfunction

  // Random segments of min_beats to max_beats beats
  function automatic void push_stream(int flow, bit dir, byte_queue_t bytes, int min_beats = 1, int max_beats = 4);
    int cuts[$];
    int at;
    at = 0;
    while (1) begin
      at += $urandom_range(16 * min_beats - 15, 16 * max_beats);
      if (at >= bytes.size())
        break;
      cuts.push_back(at);
    end
    push_split(flow, dir, bytes, cuts);
  endfunction

  // Drops the beats not yet driven, from the next segment start on
  function automatic void drop_queued();
    int first;
    first = 0;
    if (in_tvalid && !in_tlast) begin
      while (first < beat_q.size() && !beat_q[first].last)
        first++;
      first++;
    end
    while (beat_q.size() > first) begin
      flow_beats_queued[beat_q[$].owner]--;
      void'(beat_q.pop_back());
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit = 200000);
    int waited;
    waited = 0;
    while (beat_q.size() > 0 || in_tvalid) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("ingress made no progress in %0d cycles, %0d beats waiting", limit, beat_q.size()));
        beat_q.delete();
        break;
      end
    end
  endtask

  // Quiet means nothing sent and no event for a while
  task automatic wait_idle(int quiet = 200, int limit = 200000);
    longint start;
    wait_sent(limit);
    start = cycle;
    while (cycle - last_event_cycle < quiet || cycle - last_accept_cycle < quiet || ev_tvalid) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("events never went quiet");
        break;
      end
    end
    sb.settle(now_units());
  endtask

  // Ends once no entry is older than its timeout
  task automatic wait_retired(int limit);
    int waited;
    waited = 0;
    while (sb.overdue(now_units(), 0) > 0 && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit      apb_lock = 0;
  int      apb_resets = 0;
  int      apb_errors_seen = 0;
  int      apb_waits_max = 0;

  // Drives at once: a call right after a reset edge makes an access in the
  // first cycle after the reset.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit aborted);
    int waits;
    int resets;
    resets = core_resets + apb_resets;
    while (apb_lock)
      @(posedge apb_clk);
    apb_lock = 1'b1;
    #(DRIVE_DELAY);
    rdata    = '0;
    error    = 1'b0;
    aborted  = 1'b0;
    waits    = 0;

    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? wdata : $urandom;
    @(posedge apb_clk);
    if (!apb_rst_n)
      aborted = 1'b1;
    else begin
      #(DRIVE_DELAY);
      apb_penable <= 1'b1;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        if (++waits > 400) begin
          fail($sformatf("APB access to %03h never completed", address));
          aborted = 1'b1;
          break;
        end
      end
    end
    #(DRIVE_DELAY);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_lock     = 1'b0;

    if (!aborted && (write || error) && rdata != 0)
      fail($sformatf("apb_prdata %08h on a %s to %03h", rdata, error ? "error" : "write", address));
    if (error)
      apb_errors_seen++;

    // Access time, counted in access-phase cycles after the setup cycle
    if (!aborted && (address == REG_ID || address == REG_STATUS) && waits != 0)
      fail($sformatf("access to %03h took %0d wait states", address, waits));
    if (!aborted && !error && resets == core_resets + apb_resets && waits > apb_waits_max)
      apb_waits_max = waits;
  endtask

  function automatic void mirror_write(bit [11:0] address, bit [31:0] value);
    case (address)
      REG_TIMEOUT_MODBUS: model.cfg.timeout[0] = value[18:0];
      REG_TIMEOUT_DNP3:   model.cfg.timeout[1] = value[18:0];
      REG_TIME_SHIFT: begin
        model.cfg.shift = (value > 12) ? 4'd12 : value[3:0];
        sb.rescale();
      end
      default: begin
        if (address >= REG_MODBUS_ALLOW && address < REG_MODBUS_ALLOW + 16)
          model.cfg.allow[0][(address - REG_MODBUS_ALLOW) / 4] = value;
        if (address >= REG_DNP3_ALLOW && address < REG_DNP3_ALLOW + 16)
          model.cfg.allow[1][(address - REG_DNP3_ALLOW) / 4] = value;
      end
    endcase
  endfunction

  function automatic bit [31:0] mirror_read(bit [11:0] address);
    case (address)
      REG_TIMEOUT_MODBUS: return {13'd0, model.cfg.timeout[0]};
      REG_TIMEOUT_DNP3:   return {13'd0, model.cfg.timeout[1]};
      REG_TIME_SHIFT:     return {28'd0, model.cfg.shift};
      default: begin
        if (address >= REG_MODBUS_ALLOW && address < REG_MODBUS_ALLOW + 16)
          return model.cfg.allow[0][(address - REG_MODBUS_ALLOW) / 4];
        if (address >= REG_DNP3_ALLOW && address < REG_DNP3_ALLOW + 16)
          return model.cfg.allow[1][(address - REG_DNP3_ALLOW) / 4];
        return '0;
      end
    endcase
  endfunction

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, value, error, aborted);
    if (error || aborted)
      fail($sformatf("read of %03h ended with %s", address, error ? "apb_pslverr" : "an APB reset"));
  endtask

  // The mirror follows only a write that no core reset overtook
  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    int        resets;
    resets = core_resets;
    apb_access(1'b1, address, value, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("write of %03h ended with %s", address, error ? "apb_pslverr" : "an APB reset"));
    else if (resets == core_resets)
      mirror_write(address, value);
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] want);
    bit [31:0] value;
    reg_read(address, value);
    if (value != want)
      fail($sformatf("register %03h reads %08h, expected %08h", address, value, want));
  endtask

  task automatic expect_error(input bit write, input bit [11:0] address, input bit [31:0] wdata = 32'h0);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    apb_access(write, address, wdata, rdata, error, aborted);
    if (!error)
      fail($sformatf("%s of %03h completed without apb_pslverr", write ? "write" : "read", address));
  endtask

  task automatic wait_core_ready(int limit = 200);
    bit [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0])
        return;
    end
    fail("STATUS.CORE_READY never rose");
  endtask

  task automatic set_time_shift(int shift);
    reg_write(REG_TIME_SHIFT, shift);
  endtask

  task automatic check_counters(string label);
    bit [31:0]       value;
    longint unsigned low;
    longint unsigned high;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(REG_COUNTERS + 12'(4 * i), value);
      model.counter_range(i, low, high);
      if (value < low[31:0] || value > high[31:0])
        fail($sformatf("%s: counter %03h reads %0d, expected %0d..%0d",
                       label, REG_COUNTERS + 4 * i, value, low[31:0], high[31:0]));
    end
  endtask

  task automatic checkpoint(string label);
    wait_idle(50);
    sb.drain(now_units());
    check_counters(label);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(int length = CORE_RESET_MIN, bit measure = 1'b1);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n <= 1'b0;
    repeat (length) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n   <= 1'b1;
    walk_measure  = measure;
  endtask

  task automatic apb_reset_pulse(int length = APB_RESET_MIN);
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_rst_n <= 1'b0;
    repeat (length) @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_rst_n <= 1'b1;
    apb_resets++;
  endtask

  // ==========================================================================
  // Traffic generator
  // ==========================================================================

  // Stream s = 2 * flow + direction
  byte_queue_t stream_data [2 * FLOWS];
  longint      stream_head [2 * FLOWS];
  longint      stream_marks [2 * FLOWS][$];
  bit          traffic_proto [FLOWS];
  int          traffic_flows[$];
  bit          traffic_member [FLOWS];
  bit [15:0]   traffic_tid [FLOWS];
  bit          traffic_keys [bit [28:0]];
  record_t     answerable [FLOWS][$];
  int          answer_flows[$];
  int          answerable_total = 0;
  int          live_streams[$];

  bit          feeder_on = 0;
  int          feeder_depth = 24;
  int          knob_min_beats = 0;
  int          knob_max_beats = 0;
  int          knob_response_percent = 0;
  int          knob_fault_percent = 0;
  int          knob_boundary_percent = 0;
  int          knob_junk_percent = 0;
  int          knob_dirty_percent = 0;
  bit          knob_short = 0;

  function automatic void traffic_setup(int flows, int dnp3_percent);
    int f;
    traffic_flows.delete();
    for (int i = 0; i < FLOWS; i++)
      traffic_member[i] = 1'b0;
    while (traffic_flows.size() < flows) begin
      f = $urandom_range(0, FLOWS - 1);
      if (traffic_member[f])
        continue;
      traffic_member[f] = 1'b1;
      traffic_flows.push_back(f);
      traffic_proto[f] = $urandom_range(0, 99) < dnp3_percent;
      traffic_tid[f]   = 16'($urandom);
    end
    knob_min_beats        = 2;
    knob_max_beats        = 8;
    knob_response_percent = 50;
    knob_fault_percent    = 0;
    knob_boundary_percent = 30;
    knob_junk_percent     = 0;
    knob_dirty_percent    = 0;
    knob_short            = 1'b0;
  endfunction

  function automatic void stream_add(int s, byte_queue_t bytes);
    if (stream_data[s].size() == 0)
      live_streams.push_back(s);
    stream_marks[s].push_back(stream_head[s] + stream_data[s].size());
    append(stream_data[s], bytes);
  endfunction

  function automatic bit [7:0] modbus_function();
    case ($urandom_range(0, 7))
      0: return 8'h01;
      1: return 8'h02;
      2: return 8'h03;
      3: return 8'h04;
      4: return 8'h05;
      5: return 8'h06;
      6: return 8'h0F;
      default: return 8'h10;
    endcase
  endfunction

  function automatic bit [7:0] dnp3_function();
    case ($urandom_range(0, 7))
      0: return 8'h01;
      1: return 8'h02;
      2: return 8'h03;
      3: return 8'h04;
      4: return 8'h05;
      5: return 8'h0D;
      6: return 8'h14;
      default: return 8'h06;
    endcase
  endfunction

  // Bytes that can never start or continue a DNP3 start pair
  function automatic byte_queue_t junk_bytes(int count);
    byte_queue_t q;
    bit [7:0]    value;
    for (int i = 0; i < count; i++) begin
      value = 8'($urandom);
      if (value == 8'h05)
        value = 8'hA5;
      q.push_back(value);
    end
    return q;
  endfunction

  function automatic void gen_request(int flow);
    byte_queue_t m;
    bit [15:0]   tid;
    bit [15:0]   outstation;
    bit [3:0]    app_sequence;
    bit [28:0]   key;
    int          fault;
    int          tries;

    fault = ($urandom_range(0, 99) < knob_fault_percent) ? $urandom_range(1, 4) : 0;
    if (traffic_proto[flow] == PROTO_MODBUS) begin
      tid = traffic_tid[flow];
      while (traffic_keys.exists(model.key_of(flow, {4'h0, tid})))
        tid++;
      traffic_tid[flow] = tid + 1;
      traffic_keys[model.key_of(flow, {4'h0, tid})] = 1'b1;
      m = modbus_message(tid, modbus_function(), knob_short ? 6 : $urandom_range(6, 78), 8'($urandom));
      case (fault)
        1: m[3] = 8'h01;
        2: begin
          m[4] = 8'h00;
          m[5] = 8'h01;
        end
        default: ;
      endcase
    end
    else begin
      tries = 0;
      do begin
        outstation = $urandom_range(1, 16'hFFF0);
        app_sequence   = $urandom;
        key        = model.key_of(flow, {outstation, app_sequence});
        tries++;
      end while (traffic_keys.exists(key) && tries < 20);
      traffic_keys[key] = 1'b1;
      m = dnp3_request(outstation, app_sequence, dnp3_function(), knob_short ? 1 : $urandom_range(3, 60));
      case (fault)
        1: m = dnp3_frame(DNP3_FROM_MASTER, outstation, DNP3_MASTER,
                          dnp3_user(8'hC0, {4'hC, app_sequence}, 8'h01, random_bytes(4)), 1'b1);
        2: m = dnp3_frame(DNP3_FROM_MASTER, outstation, DNP3_MASTER,
                          dnp3_user(8'hC0, {4'hC, app_sequence}, 8'h01, random_bytes(20)), 1'b0, $urandom_range(0, 1));
        3: begin
          byte_queue_t junk;
          junk = junk_bytes($urandom_range(1, 12));
          append(junk, m);
          m = junk;
        end
        default: ;
      endcase
    end
    stream_add(2 * flow, m);
  endfunction

  function automatic void gen_response(record_t r);
    byte_queue_t m;
    bit [7:0]    fc;
    int          roll;
    roll = $urandom_range(0, 99);
    traffic_keys.delete(model.key_of(r.flow, r.id));
    if (r.proto == PROTO_MODBUS) begin
      if (roll < 5)
        m = modbus_message(r.id[15:0], r.fc | 8'h80, 3, 8'($urandom_range(1, 11)));
      else begin
        fc = (roll < 9) ? modbus_function() : r.fc;
        m  = modbus_message(r.id[15:0], fc, knob_short ? 5 : $urandom_range(3, 78), 8'($urandom));
      end
    end
    else
      m = dnp3_response(r.id[19:4], r.id[3:0], (roll < 8) ? 8'($urandom) : 8'h00,
                        knob_short ? 0 : $urandom_range(0, 50));
    stream_add(2 * r.flow + 1, m);
  endfunction

  function automatic void harvest_requests();
    record_t r;
    while (sb.requests_seen.size() > 0) begin
      r = sb.requests_seen.pop_front();
      if (!traffic_member[r.flow] || !traffic_keys.exists(model.key_of(r.flow, r.id)))
        continue;
      if (answerable[r.flow].size() == 0)
        answer_flows.push_back(r.flow);
      answerable[r.flow].push_back(r);
      answerable_total++;
    end
  endfunction

  function automatic void answer_one(int flow);
    int      pick;
    record_t r;
    pick = $urandom_range(0, answerable[flow].size() - 1);
    r    = answerable[flow][pick];
    answerable[flow].delete(pick);
    answerable_total--;
    gen_response(r);
  endfunction

  function automatic int pick_answer_flow();
    int i;
    int f;
    while (answer_flows.size() > 0) begin
      i = $urandom_range(0, answer_flows.size() - 1);
      f = answer_flows[i];
      if (answerable[f].size() > 0)
        return f;
      answer_flows.delete(i);
    end
    return -1;
  endfunction

  // Takes bytes of one stream as a segment. Returns 0 when nothing was sent.
  function automatic bit make_segment();
    int          roll;
    int          s;
    int          f;
    bit          dir;
    int          beats;
    int          take;
    int          least;
    longint      head;
    byte_queue_t bytes;

    harvest_requests();
    if (knob_junk_percent > 0 && $urandom_range(0, 99) < knob_junk_percent) begin
      f = $urandom_range(0, FLOWS - 1);
      if (!traffic_member[f] && flow_beats_queued[f] == 0) begin
        push_segment(f, $urandom_range(0, 1), junk_bytes($urandom_range(0, 40)));
        return 1'b1;
      end
    end

    roll = $urandom_range(0, 99);
    s    = -1;
    if (roll < 20 && live_streams.size() > 0) begin
      roll = $urandom_range(0, live_streams.size() - 1);
      s    = live_streams[roll];
    end
    else if (roll < 20 + knob_response_percent) begin
      f = pick_answer_flow();
      if (f >= 0)
        s = 2 * f + 1;
    end
    if (s < 0) begin
      if (traffic_flows.size() == 0)
        return 1'b0;
      s = 2 * traffic_flows[$urandom_range(0, traffic_flows.size() - 1)];
    end
    f   = s / 2;
    dir = s % 2;

    beats = $urandom_range(knob_min_beats, knob_max_beats);
    while (stream_data[s].size() < 16 * beats) begin
      if (!dir)
        gen_request(f);
      else if (answerable[f].size() > 0)
        answer_one(f);
      else
        break;
    end
    least = (knob_min_beats > 1) ? 17 : 1;
    if (stream_data[s].size() < least)
      return 1'b0;

    take = $urandom_range(16 * beats - 15, 16 * beats);
    if (take > stream_data[s].size())
      take = stream_data[s].size();
    if (take < least)
      take = least;
    head = stream_head[s];
    if ($urandom_range(0, 99) < knob_boundary_percent) begin
      foreach (stream_marks[s][i])
        if (stream_marks[s][i] > head + least - 1 && stream_marks[s][i] <= head + take)
          take = int'(stream_marks[s][i] - head);
    end

    for (int i = 0; i < take; i++)
      bytes.push_back(stream_data[s].pop_front());
    stream_head[s] += take;
    while (stream_marks[s].size() > 0 && stream_marks[s][0] <= stream_head[s])
      void'(stream_marks[s].pop_front());
    if (stream_data[s].size() == 0)
      foreach (live_streams[i])
        if (live_streams[i] == s) begin
          live_streams.delete(i);
          break;
        end

    push_segment(f, dir, bytes, -1, $urandom_range(0, 99) < knob_dirty_percent);
    return 1'b1;
  endfunction

  // Sends what is left in every stream
  function automatic void flush_streams();
    byte_queue_t bytes;
    foreach (live_streams[i]) begin
      bytes = stream_data[live_streams[i]];
      stream_head[live_streams[i]] += bytes.size();
      stream_data[live_streams[i]].delete();
      stream_marks[live_streams[i]].delete();
      if (bytes.size() > 0)
        push_stream(live_streams[i] / 2, live_streams[i] % 2, bytes, 2, 8);
    end
    live_streams.delete();
  endfunction

  // Answers every request still outstanding
  task automatic answer_all();
    int f;
    harvest_requests();
    while (answerable_total > 0) begin
      f = pick_answer_flow();
      if (f < 0)
        break;
      while (answerable[f].size() > 0)
        answer_one(f);
      if (beat_q.size() > 64)
        wait_cycles(32);
      flush_streams();
      harvest_requests();
    end
  endtask

  function automatic void forget_answers();
    foreach (answer_flows[i])
      answerable[answer_flows[i]].delete();
    answer_flows.delete();
    answerable_total = 0;
  endfunction

  initial begin : feeder
    forever begin
      @(posedge core_clk);
      if (feeder_on)
        for (int tries = 0; tries < 8 && beat_q.size() < feeder_depth; tries++)
          void'(make_segment());
    end
  end

  // ==========================================================================
  // Background APB traffic for the reset runs
  // ==========================================================================

  bit        background_on = 0;
  bit        background_pause = 0;
  bit        background_idle = 1'b1;
  bit [31:0] abandoned_values[$];

  initial begin : apb_background
    bit [31:0] value;
    bit [31:0] wdata;
    bit [11:0] address;
    bit        error;
    bit        aborted;
    int        core_before;
    int        apb_before;
    forever begin
      @(posedge apb_clk);
      if (!background_on || background_pause) begin
        background_idle = 1'b1;
        continue;
      end
      background_idle = 1'b0;
      core_before = core_resets;
      apb_before  = apb_resets;
      case ($urandom_range(0, 5))
        0: begin
          apb_access(1'b0, REG_ID, '0, value, error, aborted);
          if (!error && !aborted && value != ID_VALUE)
            fail($sformatf("ID reads %08h", value));
        end
        1: apb_access(1'b0, REG_STATUS, '0, value, error, aborted);
        2: begin
          address = REG_TIMEOUT_MODBUS + 12'(4 * $urandom_range(0, 2));
          apb_access(1'b0, address, '0, value, error, aborted);
          if (!error && !aborted && core_before == core_resets && !core_in_reset && value != mirror_read(address))
            fail($sformatf("register %03h reads %08h, expected %08h", address, value, mirror_read(address)));
        end
        3: apb_access(1'b0, REG_COUNTERS + 12'(4 * $urandom_range(0, 16)), '0, value, error, aborted);
        // Timeouts this long never expire in a reset run
        4: begin
          wdata = 32'h0006_0000 + $urandom_range(0, 32'h1FFFF);
          apb_access(1'b1, REG_TIMEOUT_MODBUS, wdata, value, error, aborted);
          if (aborted)
            abandoned_values.push_back(wdata);
          else if (!error && core_before == core_resets)
            mirror_write(REG_TIMEOUT_MODBUS, wdata);
        end
        default: apb_access(1'b0, REG_DNP3_ALLOW + 12, '0, value, error, aborted);
      endcase
    end
  end

  // ==========================================================================
  // Model self-test
  // ==========================================================================

  function automatic void feed(tpe_model m, tpe_scoreboard s, int flow, bit dir, byte_queue_t bytes,
                               int beat_bytes = 16, longint at = 0);
    bit [127:0] data;
    bit [15:0]  keep;
    int         n;
    int         beats;
    beats = (bytes.size() + beat_bytes - 1) / beat_bytes;
    if (beats == 0)
      beats = 1;
    for (int i = 0; i < beats; i++) begin
      data = '0;
      keep = '0;
      n    = 0;
      for (int k = i * beat_bytes; k < bytes.size() && k < (i + 1) * beat_bytes; k++) begin
        data[8*n +: 8] = bytes[k];
        keep[n]        = 1'b1;
        n++;
      end
      m.beat(data, keep, i == beats - 1, flow, dir, at + i, at + i);
    end
    s.collect();
  endfunction

  function automatic tpe_event_t event_of(bit [3:0] kind, bit proto, bit dir, int flow, bit [19:0] id,
                                          bit [7:0] req_fc, bit [7:0] rsp_fc, bit [7:0] detail);
    tpe_event_t e;
    e        = '0;
    e.kind   = kind;
    e.proto  = proto;
    e.dir    = dir;
    e.flow   = flow[8:0];
    e.id     = id;
    e.req_fc = req_fc;
    e.rsp_fc = rsp_fc;
    e.detail = detail;
    return e;
  endfunction

  task automatic model_selftest();
    tpe_model      probe_model;
    tpe_scoreboard probe;
    byte_queue_t   message;
    byte_queue_t   empty;
    tpe_event_t    ev;
    int            baseline;
    bit [7:0]      known [10];

    probe_model = new();
    probe = new(probe_model);

    // CRC known answers
    message.delete();
    for (int i = 1; i <= 9; i++)
      message.push_back(8'h30 + 8'(i));
    if (dnp3_crc(message) != 16'hEA82)
      fail($sformatf("model: DNP3 CRC of 123456789 is %04h", dnp3_crc(message)));
    known = '{8'h05, 8'h64, 8'h05, 8'hC0, 8'h01, 8'h00, 8'h00, 8'h04, 8'hE9, 8'h21};
    message = dnp3_frame(8'hC0, 16'h0001, 16'h0400, empty);
    foreach (known[i])
      if (message.size() != 10 || message[i] != known[i])
        fail($sformatf("model: link header byte %0d is %02h, expected %02h", i, message[i], known[i]));

    // Modbus pair on flow 3
    feed(probe_model, probe, 3, 1'b0, modbus_message(16'h1234, 8'h03, 6), 16, 100);
    if (probe.pending[3].size() != 1 || probe.pending[3][0].op != OP_INSERT || probe.pending[3][0].id != 20'h01234 ||
        probe.pending[3][0].fc != 8'h03 || probe.pending[3][0].time_lo != 100)
      fail("model: Modbus request record");
    feed(probe_model, probe, 3, 1'b1, modbus_message(16'h1234, 8'h03, 5), 16, 110);
    ev = event_of(EV_PAIRED, PROTO_MODBUS, 1'b1, 3, 20'h01234, 8'h03, 8'h03, 8'h00);
    ev.issue_time = 100;
    ev.event_time = 112;
    ev.latency    = 12;
    probe.observe(ev, 120, 120);
    if (probe.errors != 0 || probe_model.entries.num() != 0)
      fail("model: Modbus pair not accepted");

    // A wrong event and a wrong latency must both be caught
    baseline = probe.errors;
    probe.error_prints = 1000;
    feed(probe_model, probe, 3, 1'b0, modbus_message(16'h0001, 8'h04, 6), 16, 200);
    feed(probe_model, probe, 3, 1'b1, modbus_message(16'h0001, 8'h04, 5), 16, 210);
    ev = event_of(EV_PAIRED, PROTO_MODBUS, 1'b1, 3, 20'h00001, 8'h04, 8'h03, 8'h00);
    ev.issue_time = 200;
    ev.event_time = 212;
    ev.latency    = 12;
    probe.observe(ev, 220, 220);
    if (probe.errors != baseline + 1)
      fail("model: a wrong rsp_fc went unseen");
    feed(probe_model, probe, 3, 1'b0, modbus_message(16'h0002, 8'h04, 6), 16, 300);
    feed(probe_model, probe, 3, 1'b1, modbus_message(16'h0002, 8'h04, 5), 16, 310);
    ev = event_of(EV_PAIRED, PROTO_MODBUS, 1'b1, 3, 20'h00002, 8'h04, 8'h04, 8'h00);
    ev.issue_time = 300;
    ev.event_time = 312;
    ev.latency    = 11;
    probe.observe(ev, 320, 320);
    if (probe.errors != baseline + 2)
      fail("model: a wrong latency went unseen");
    probe.errors       = 0;
    probe.error_prints = 0;

    // DNP3 on flow 4: outstations 0x0001 and 0x1001 with one sequence, split beats
    feed(probe_model, probe, 4, 1'b0, dnp3_request(16'h0001, 4'h5, 8'h01), 16, 400);
    feed(probe_model, probe, 4, 1'b0, dnp3_request(16'h1001, 4'h5, 8'h01), 7, 420);
    if (probe.pending[4].size() != 2 || probe.pending[4][0].id != 20'h00015 || probe.pending[4][1].id != 20'h10015 ||
        probe.pending[4][0].proto != PROTO_DNP3)
      fail("model: DNP3 request ids");
    feed(probe_model, probe, 4, 1'b1, dnp3_response(16'h1001, 4'h5, 8'h02), 16, 440);
    if (probe.pending[4].size() != 3 || probe.pending[4][2].op != OP_LOOKUP || probe.pending[4][2].detail != 8'h02)
      fail("model: DNP3 response record");

    // Confirm, unsolicited and no-acknowledge
    feed(probe_model, probe, 4, 1'b0, dnp3_request(16'h0001, 4'h6, 8'h00), 16, 460);
    feed(probe_model, probe, 4, 1'b1, dnp3_response(16'h0001, 4'h6, 8'h00, 2, 8'h82), 16, 470);
    feed(probe_model, probe, 4, 1'b0, dnp3_request(16'h0001, 4'h7, 8'h0C), 16, 480);
    if (probe_model.count[CNT_DNP3_OTHER] != 2 || probe_model.count[CNT_DNP3_NO_RESPONSE] != 1 || probe_model.count[CNT_DNP3_REQUESTS] != 2 ||
        probe.pending[4][3].op != OP_CHECK)
      fail("model: DNP3 classification");

    // Parse error and unknown segment
    feed(probe_model, probe, 5, 1'b0, modbus_message(16'h0007, 8'h03, 6), 16, 500);
    feed(probe_model, probe, 5, 1'b0, modbus_message(16'h0008, 8'h03, 6, 8'h00, 16'h0001), 16, 510);
    if (probe.parse_expect[5].size() != 1 || probe.parse_expect[5][0].ev.detail != 8'd1 ||
        probe.parse_expect[5][0].ev.kind != EV_PARSE_ERROR)
      fail("model: Modbus parse error");
    feed(probe_model, probe, 6, 1'b0, random_bytes(7), 16, 520);
    if (probe_model.count[CNT_UNKNOWN_SEGMENTS] != 1 || probe_model.count[CNT_PARSE_ERRORS] != 1)
      fail("model: unknown segment");

    // Link CRC error, then the hunt finds the next frame
    message = dnp3_request(16'h0022, 4'h1, 8'h01, 3);
    message[8] = message[8] ^ 8'h01;
    append(message, dnp3_request(16'h0022, 4'h2, 8'h01, 3));
    feed(probe_model, probe, 4, 1'b0, message, 16, 600);
    if (probe.parse_expect[4].size() != 1 || probe.parse_expect[4][0].ev.kind != EV_CRC_ERROR ||
        probe.pending[4][probe.pending[4].size() - 1].id != 20'h00222)
      fail("model: DNP3 hunt after a link CRC error");

    if (probe.errors != 0)
      fail("model: self-test scoreboard errors");
  endtask

  // Completion of the forked branch of a two-branch step. Verilator's split
  // functions lose the synchronisation object of fork ... join, so the
  // steps use join_none and wait on this flag instead.
  bit branch_done;

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  task automatic power_on();
    core_rst_n <= 1'b0;
    apb_rst_n  <= 1'b0;
    branch_done = 1'b0;
    fork
      begin
        repeat (2 * CORE_RESET_MIN) @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n <= 1'b1;
        branch_done = 1'b1;
      end
    join_none
    repeat (2 * APB_RESET_MIN) @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_rst_n <= 1'b1;
    wait (branch_done);
    walk_measure = 1'b0;
    wait_cycles(WALK_LIMIT);
    wait_core_ready();
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic finish_run();
    string line;
    line = "";
    for (int k = 1; k <= 10; k++)
      if (sb.kinds[k] > 0)
        line = {line, $sformatf(" %s=%0d", kind_name(4'(k)), sb.kinds[k])};
    $display("events%s", line);
    $display("late events: PAIRED=%0d TIMEOUT=%0d DUPLICATE=%0d", sb.late_kinds[EV_PAIRED] + sb.late_kinds[EV_EXCEPTION],
             sb.late_kinds[EV_TIMEOUT], sb.late_kinds[EV_DUPLICATE]);
    $display("cycles %0d, beats %0d, events %0d, worst response latency %0d, core resets %0d, apb resets %0d",
             cycle, beats_total, events_total, sb.latency_max_all, core_resets, apb_resets);
    $display("slowest register access: %0d wait states", apb_waits_max);
    if (apb_waits_max > 4)
      fail($sformatf("a register access took %0d wait states, more than 4", apb_waits_max));
    if (sb.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", sb.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 600000;
    #1;
    while (cycle < limit)
      #1000.0;
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
    finish_run();
  end

  // ==========================================================================
  // Directed helpers
  // ==========================================================================

  task automatic send(int flow, bit dir, byte_queue_t bytes, int gap = 0);
    push_segment(flow, dir, bytes, gap);
  endtask

  task automatic modbus_request(int flow, bit [15:0] tid, bit [7:0] fc, int gap = 0);
    push_segment(flow, 1'b0, modbus_message(tid, fc, 6, 8'h00), gap);
  endtask

  task automatic modbus_response(int flow, bit [15:0] tid, bit [7:0] fc, bit [7:0] code = 8'h00, int gap = 0);
    push_segment(flow, 1'b1, modbus_message(tid, fc, fc[7] ? 3 : 5, code), gap);
  endtask

  task automatic wait_kind(bit [3:0] kind, int count, int limit, string what);
    int start;
    start = 0;
    while (sb.kinds[kind] < count) begin
      @(posedge core_clk);
      if (++start > limit) begin
        fail($sformatf("%s: %0d %s events after %0d cycles, expected %0d",
                       what, sb.kinds[kind], kind_name(kind), limit, count));
        break;
      end
    end
  endtask

  task automatic expect_kinds(bit [3:0] kind, int baseline, int added, string what);
    if (sb.kinds[kind] != baseline + added)
      fail($sformatf("%s: %0d %s events, expected %0d", what, sb.kinds[kind] - baseline, kind_name(kind), added));
  endtask

  task automatic wait_clear_done(int limit = 10000);
    bit [31:0] status;
    longint    start;
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("flow clear still busy after %0d cycles", limit));
        break;
      end
    end while (status[1]);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    longint beats_start;
    longint cycle_start;
    longint records_start;
    longint outstanding_sum;
    int     beats_figure;
    int     ops_figure;
    int     clear_flow;
    int     refused;

    set_time_shift(0);
    sb.keep_requests = 1'b1;

    // Sustained ingress, 48-byte messages
    traffic_setup(128, 30);
    feeder_depth = 32;
    feeder_on    = 1'b1;
    wait_cycles(1000);
    beats_start = beats_total;
    cycle_start = cycle;
    wait_cycles(5000);
    beats_figure = int'((beats_total - beats_start) * 1000 / (cycle - cycle_start));
    feeder_on = 1'b0;
    wait_sent();
    answer_all();
    flush_streams();
    checkpoint("workload traffic");
    forget_answers();

    // Table operations, short messages around 1,000 outstanding
    traffic_setup(256, 0);
    clear_flow = 0;
    while (traffic_member[clear_flow])
      clear_flow++;
    for (int t = 1; t <= 4; t++)
      modbus_request(clear_flow, 16'(t), 8'h03);
    knob_short            = 1'b1;
    knob_boundary_percent = 0;
    knob_response_percent = 0;
    feeder_on             = 1'b1;
    while (answerable_total < 1000)
      @(posedge core_clk);
    records_start   = sb.records_total;
    cycle_start     = cycle;
    outstanding_sum = 0;
    repeat (3000) begin
      @(posedge core_clk);
      knob_response_percent = (answerable_total > 1000) ? 80 : 40;
      outstanding_sum += model.entries.num() + sb.pending_inserts;
    end
    ops_figure = int'((sb.records_total - records_start) * 1000 / (cycle - cycle_start));
    $display("table run: %0d entries outstanding on average", outstanding_sum / 3000);

    // A flow clear under this load ends within 10,000 cycles and refuses no
    // insert. The model takes refusals here, so that the bench counts them
    // once instead of losing step with the table.
    model.clear_refusals = 1'b1;
    refused = sb.kinds[EV_TABLE_FULL];
    reg_write(REG_FLOW_CLEAR, clear_flow);
    sb.flow_clear(clear_flow, cycle, now_units());
    cycle_start = cycle;
    wait_clear_done(10000);
    $display("table run: flow clear under load took %0d cycles", cycle - cycle_start);
    feeder_on = 1'b0;
    wait_sent();
    answer_all();
    flush_streams();
    for (int t = 1; t <= 4; t++)
      modbus_response(clear_flow, 16'(t), 8'h03);
    checkpoint("table traffic");
    model.clear_refusals = 1'b0;
    if (sb.kinds[EV_TABLE_FULL] != refused)
      fail($sformatf("%0d inserts refused below 1,500 entries during a flow clear under load",
                     sb.kinds[EV_TABLE_FULL] - refused));

    $display("FIGURE beats_per_kcycle %0d", beats_figure);
    $display("FIGURE table_ops_per_kcycle %0d", ops_figure);
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  // Places the last header byte of each response at beat byte 0 to 15. The
  // bytes before it in its beat are the tail of the previous response.
  task automatic latency_series(bit proto, bit exception, int flow);
    byte_queue_t tail;
    byte_queue_t message;
    byte_queue_t segment;
    int          offset;
    int          keep;

    offset = proto ? 27 : (exception ? 8 : 7);
    keep   = ((0 - offset) % 16 + 16) % 16;
    message = proto ? dnp3_response(16'h7770, 4'h0, 8'h00, 40) : modbus_message(16'hFFF0, 8'h03, 40);
    segment.delete();
    tail.delete();
    for (int i = 0; i < message.size(); i++)
      if (i < message.size() - keep)
        segment.push_back(message[i]);
      else
        tail.push_back(message[i]);
    send(flow, 1'b1, segment);
    wait_idle(20);

    for (int position = 0; position < 16; position++) begin
      if (proto)
        send(flow, 1'b0, dnp3_request(16'h0200 + 16'(position), 4'(position), 8'h01));
      else
        send(flow, 1'b0, modbus_message(16'(position), 8'h03, 6));
      wait_idle(20);

      keep = (position == 15) ? 0 : ((position + 1 - offset) % 16 + 16) % 16;
      if (proto)
        message = dnp3_response(16'h0200 + 16'(position), 4'(position), 8'h00, 40);
      else if (exception)
        message = modbus_message(16'(position), 8'h83, 24, 8'h02);
      else
        message = modbus_message(16'(position), 8'h03, 24);
      if ((tail.size() + offset) % 16 != position)
        fail($sformatf("latency run: header end placed at %0d, not %0d", (tail.size() + offset) % 16, position));
      segment = tail;
      tail.delete();
      for (int i = 0; i < message.size(); i++)
        if (i < message.size() - keep)
          segment.push_back(message[i]);
        else
          tail.push_back(message[i]);
      sb.measure = 1'b1;
      send(flow, 1'b1, segment);
      wait_idle(20);
      sb.measure = 1'b0;
    end
    if (tail.size() > 0)
      send(flow, 1'b1, tail);
    wait_idle(20);
  endtask

  // Twelve keys of one bucket pair leave four entries in the stash, so
  // relocation under pressure runs in every other slot while lone responses
  // arrive. A relocation is not contention, so each response keeps the
  // latency limit.
  task automatic latency_beside_stash();
    localparam int        RESPONSES = 16;
    localparam bit [15:0] PAIR_WORDS = 16'h7A70;
    bit [15:0] tids [12] = '{16'h6B1B, 16'h7B1B, 16'h6A3A, 16'h7A3A, 16'h1020, 16'h0020,
                             16'h1101, 16'h0101, 16'h4DBD, 16'h5DBD, 16'h4C9C, 16'h5C9C};

    set_time_shift(10);
    for (int f = 0; f < 12; f++) begin
      if (bucket_words({9'(f), 4'h0, tids[f]}) != PAIR_WORDS)
        fail($sformatf("bench: key of flow %0d is not in words %04h", f, PAIR_WORDS));
      modbus_request(f, tids[f], 8'h03);
    end
    wait_idle(20);

    sb.latency_max     = 0;
    sb.latency_samples = 0;
    sb.measure         = 1'b1;
    for (int r = 0; r < RESPONSES; r++)
      modbus_response(20, 16'($urandom), 8'h03, 8'h00, $urandom_range(60, 140));
    wait_idle(20);
    sb.measure = 1'b0;
    $display("latency: %0d lone responses beside four stash entries, worst %0d cycles",
             sb.latency_samples, sb.latency_max);
    if (sb.latency_samples != RESPONSES)
      fail($sformatf("latency beside the stash measured %0d responses, expected %0d", sb.latency_samples, RESPONSES));
    sb.drain(now_units());
  endtask

  task automatic test_latency();
    set_time_shift(0);
    sb.latency_limit = 9;
    latency_series(PROTO_MODBUS, 1'b0, 40);
    latency_series(PROTO_MODBUS, 1'b1, 41);
    latency_series(PROTO_DNP3, 1'b0, 42);
    if (sb.latency_samples != 48)
      fail($sformatf("latency run measured %0d responses, expected 48", sb.latency_samples));
    checkpoint("latency");
    $display("FIGURE latency_cycles %0d", sb.latency_max);
    latency_beside_stash();
  endtask

  // ==========================================================================
  // Runs: resets in mid-traffic
  // ==========================================================================

  int first_cycle_misses = 0;

  function automatic void clear_gaps();
    gap_percent = 0;
    foreach (beat_q[i])
      beat_q[i].gap = 0;
  endfunction

  task automatic restore_config();
    reg_write(REG_TIMEOUT_DNP3, 32'h0007_FFFF);
    reg_write(REG_DNP3_ALLOW + 12, 32'h0000_0000);
  endtask

  task automatic expect_reset_config();
    reg_expect(REG_TIMEOUT_MODBUS, TIMEOUT_DEFAULT);
    reg_expect(REG_TIMEOUT_DNP3, TIMEOUT_DEFAULT);
    reg_expect(REG_TIME_SHIFT, 32'd10);
    reg_expect(REG_DNP3_ALLOW + 12, 32'hFFFF_FFFF);
    abandoned_values.delete();
  endtask

  task automatic core_round();
    bit [31:0] value;
    bit        error;
    bit        aborted;
    clear_gaps();
    background_pause = 1'b1;
    core_reset_pulse();
    if (apb_lock)
      first_cycle_misses++;
    apb_access(1'b1, REG_TIMEOUT_MODBUS, 32'h0000_1234, value, error, aborted);
    if (!error)
      fail("register write in the first cycle after core reset completed during the walk");
    wait_core_ready();
    expect_reset_config();
    restore_config();
    background_pause = 1'b0;
    gap_percent      = 20;
  endtask

  task automatic apb_round();
    bit [31:0] value;
    bit [31:0] written;
    bit        known;
    background_pause = 1'b1;
    apb_reset_pulse();
    if (apb_lock)
      first_cycle_misses++;
    written = 32'h0006_0000 | 32'($urandom_range(0, 16'hFFFF));
    reg_write(REG_TIMEOUT_DNP3, written);
    reg_expect(REG_TIMEOUT_DNP3, written & 32'h7FFFF);
    reg_expect(REG_TIME_SHIFT, mirror_read(REG_TIME_SHIFT));
    reg_expect(REG_DNP3_ALLOW + 12, mirror_read(REG_DNP3_ALLOW + 12));
    reg_read(REG_TIMEOUT_MODBUS, value);
    known = (value == mirror_read(REG_TIMEOUT_MODBUS));
    foreach (abandoned_values[i])
      if ((abandoned_values[i] & 32'h7FFFF) == value)
        known = 1'b1;
    if (!known)
      fail($sformatf("TIMEOUT_MODBUS reads %08h, neither the last write nor an abandoned one", value));
    model.cfg.timeout[0] = value[18:0];
    abandoned_values.delete();
    background_pause = 1'b0;
  endtask

  task automatic both_round();
    bit [31:0] value;
    bit        error;
    bit        aborted;
    clear_gaps();
    background_pause = 1'b1;
    branch_done = 1'b0;
    fork
      begin
        core_reset_pulse();
        branch_done = 1'b1;
      end
    join_none
      begin
        apb_reset_pulse();
        if (apb_lock)
          first_cycle_misses++;
        apb_access(1'b0, REG_ID, '0, value, error, aborted);
        if (error || aborted || value != ID_VALUE)
          fail($sformatf("ID read in the first cycle after APB reset: %08h error %0d", value, error));
        apb_access(1'b1, REG_TIMEOUT_MODBUS, 32'h0000_1234, value, error, aborted);
        if (!error)
          fail("register write while the core is in reset completed");
      end
    wait (branch_done);
    wait_core_ready();
    expect_reset_config();
    restore_config();
    background_pause = 1'b0;
    gap_percent      = 20;
  endtask

  task automatic test_reset_campaign(int kind);
    time_step        = 256;
    sb.keep_requests = 1'b1;
    traffic_setup(64, 40);
    knob_min_beats        = 1;
    knob_max_beats        = 6;
    knob_fault_percent    = 3;
    knob_boundary_percent = 40;
    knob_junk_percent     = 3;
    knob_dirty_percent    = 10;
    gap_percent           = 20;
    gap_max               = 3;
    sink_mode             = SINK_RANDOM;
    sink_percent          = 70;
    restore_config();

    feeder_on     = 1'b1;
    background_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_cycles($urandom_range(400, 800));
      case (kind)
        0:       core_round();
        1:       apb_round();
        default: both_round();
      endcase
      if (kind != 1)
        forget_answers();
    end
    wait_cycles(400);

    feeder_on     = 1'b0;
    background_on = 1'b0;
    while (!background_idle)
      @(posedge apb_clk);
    sink_mode   = SINK_READY;
    gap_percent = 0;
    wait_sent();
    answer_all();
    flush_streams();
    checkpoint("after resets");
    $display("reset run: worst walk %0d cycles, %0d APB errors seen, %0d first-cycle accesses delayed by a busy master",
             walk_max, apb_errors_seen, first_cycle_misses);
    if (kind == 0)
      reset_under_event_stall();
  endtask

  // The sink turns ready in the first cycle of the reset, so only ev_tvalid
  // keeps events from transferring at the later reset edges. The beats left
  // waiting at ingress keep in_tvalid high through the reset.
  task automatic reset_under_event_stall();
    int flow;
    int transfers;

    flow = 0;
    while (traffic_member[flow])
      flow++;
    sink_mode = SINK_STALL;
    for (int t = 0; t < 20; t++)
      modbus_response(flow, 16'(t), 8'h03);
    wait_cycles(150);
    if (!ev_tvalid || !in_tvalid || in_tready || beat_q.size() == 0)
      fail("bench: the event FIFO was not full behind a stalled sink before the reset");

    transfers = reset_transfers;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n    <= 1'b0;
    sink_ready    <= 1'b1;
    sink_mode      = SINK_READY;
    sink_in_reset  = 1'b1;
    repeat (CORE_RESET_MIN) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n    <= 1'b1;
    sink_in_reset  = 1'b0;
    walk_measure   = 1'b1;
    $display("reset run: %0d events transferred at the edges of a core reset, ev_tvalid low from reset edge %0d",
             reset_transfers - transfers, ev_low_edge);
    if (reset_transfers - transfers > 1)
      fail($sformatf("%0d events transferred during one core reset, at most 1 may", reset_transfers - transfers));
    if (ev_low_edge == 0 || ev_low_edge > 2)
      fail($sformatf("ev_tvalid low only from core reset edge %0d, not after the first", ev_low_edge));

    wait_core_ready();
    wait_idle(20);
    sb.drain(now_units());
  endtask

  // ==========================================================================
  // Run: resets in each cycle of a transfer between clocks
  // ==========================================================================

  int handshake_errors = 0;
  int handshake_completions = 0;

  task automatic access_length(input bit write, input bit [11:0] address, output int length);
    bit [31:0] value;
    bit        error;
    bit        aborted;
    length = 0;
    branch_done = 1'b0;
    fork
      begin
        apb_access(write, address, 32'h0007_A120, value, error, aborted);
        branch_done = 1'b1;
      end
    join_none
    do @(posedge core_clk); while (!apb_psel);
    while (apb_psel) begin
      @(posedge core_clk);
      length++;
    end
    wait (branch_done);
  endtask

  // A read is hit with beats in the counter, so that a value sampled after
  // the reset would show. The beats are sent by the step before it, while
  // its last two register accesses run.
  task automatic core_reset_in_access(bit write, int delay, bit read_next);
    bit [31:0] value;
    bit        error;
    bit        aborted;
    longint    beats_before;

    if (!write) begin
      wait_idle(20);
      if (model.count[CNT_BEATS] == 0)
        fail($sformatf("no beats counted before the counter read hit at %0d", delay));
    end
    beats_before = model.count[CNT_BEATS];
    branch_done = 1'b0;
    fork
      begin
        if (write)
          apb_access(1'b1, REG_TIMEOUT_MODBUS, 32'h0001_1111, value, error, aborted);
        else
          apb_access(1'b0, REG_COUNTERS, '0, value, error, aborted);
        branch_done = 1'b1;
      end
    join_none
    do @(posedge core_clk); while (!apb_psel);
    repeat (delay) @(posedge core_clk);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n <= 1'b0;
    repeat (CORE_RESET_MIN) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n <= 1'b1;
    wait (branch_done);
    if (aborted)
      fail("access ended without apb_pready");
    if (error)
      handshake_errors++;
    else
      handshake_completions++;
    if (!write && !error && value != beats_before[31:0])
      fail($sformatf("counter read hit by core reset at %0d returned %0d, expected %0d", delay, value, beats_before));

    // ID needs no core, so it is read during the walk
    reg_expect(REG_ID, ID_VALUE);
    wait_core_ready();
    reg_expect(REG_TIMEOUT_MODBUS, TIMEOUT_DEFAULT);
    reg_expect(REG_COUNTERS, model.count[CNT_BEATS]);
    if (read_next)
      send(300, 1'b0, junk_bytes(20));
    reg_write(REG_TIME_SHIFT, delay % 13);
    reg_expect(REG_TIME_SHIFT, delay % 13);
  endtask

  // A delay of -1 lowers apb_rst_n in the first access cycle. -2 lowers it
  // in the setup cycle of an access that follows a register read at once,
  // whose handshake then waits for the read's acknowledge to fall.
  task automatic apb_reset_in_access(bit write, int delay);
    bit [31:0] value;
    bit [31:0] baseline;
    bit [31:0] written;
    bit        error;
    bit        aborted;

    baseline  = mirror_read(REG_TIMEOUT_DNP3);
    written = 32'h0001_0000 + delay;
    if (delay == -2)
      reg_expect(REG_TIMEOUT_DNP3, baseline);
    branch_done = 1'b0;
    fork
      begin
        if (write)
          apb_access(1'b1, REG_TIMEOUT_DNP3, written, value, error, aborted);
        else
          apb_access(1'b0, REG_COUNTERS, '0, value, error, aborted);
        branch_done = 1'b1;
      end
    join_none
      begin
        if (delay == -2)
          wait (apb_psel);
        else
          do @(posedge apb_clk); while (!apb_psel);
        if (delay < 0) begin
          #(DRIVE_DELAY);
          apb_rst_n <= 1'b0;
          repeat (APB_RESET_MIN) @(posedge apb_clk);
          #(DRIVE_DELAY);
          apb_rst_n <= 1'b1;
          apb_resets++;
        end
        else begin
          repeat (delay) @(posedge apb_clk);
          apb_reset_pulse();
        end
        apb_access(1'b0, REG_TIMEOUT_DNP3, '0, value, error, aborted);
        if (error || aborted)
          fail($sformatf("first access after APB reset at %0d ended with an error", delay));
        else if (value != baseline && !(write && value == written))
          fail($sformatf("TIMEOUT_DNP3 reads %08h after APB reset at %0d, expected %08h%s",
                         value, delay, baseline, write ? " or the abandoned write" : ""));
        model.cfg.timeout[1] = value[18:0];
      end
    wait (branch_done);
    reg_write(REG_TIMEOUT_DNP3, 32'h0002_0000 + delay);
    reg_expect(REG_TIMEOUT_DNP3, 32'h0002_0000 + delay);
    reg_expect(REG_COUNTERS, model.count[CNT_BEATS]);
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic test_reset_handshake();
    int write_length;
    int read_length;
    access_length(1'b1, REG_TIMEOUT_MODBUS, write_length);
    access_length(1'b0, REG_COUNTERS, read_length);
    $display("handshake: register write %0d core cycles, counter read %0d", write_length, read_length);

    for (int delay = 0; delay <= write_length + 2; delay++)
      core_reset_in_access(1'b1, delay, delay == write_length + 2);
    for (int delay = 0; delay <= read_length + 2; delay++)
      core_reset_in_access(1'b0, delay, delay < read_length + 2);
    $display("handshake: %0d accesses ended with apb_pslverr, %0d completed", handshake_errors, handshake_completions);
    if (handshake_errors == 0 || handshake_completions == 0)
      fail("core reset never met both outcomes of an access");

    for (int delay = -2; delay < 8; delay++) begin
      apb_reset_in_access(1'b1, delay);
      apb_reset_in_access(1'b0, delay);
    end
    for (int delay = 0; delay < 4; delay++) begin
      apb_reset_held(1'b1, delay);
      apb_reset_held(1'b0, delay);
    end
    set_time_shift(0);
    checkpoint("handshake");
  endtask

  // A master outside the APB reset keeps its access phase through the reset.
  // The abandoned access must then end with an error, never as done.
  task automatic apb_reset_held(bit write, int delay);
    bit [31:0] value;
    bit [31:0] baseline;
    bit [31:0] written;
    bit        ended;
    int        waits;

    baseline = mirror_read(REG_TIMEOUT_DNP3);
    written  = 32'h0003_0000 + delay;
    while (apb_lock)
      @(posedge apb_clk);
    apb_lock = 1'b1;
    #(DRIVE_DELAY);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= write ? REG_TIMEOUT_DNP3 : REG_COUNTERS;
    apb_pwdata  <= written;
    @(posedge apb_clk);
    #(DRIVE_DELAY);
    apb_penable <= 1'b1;

    ended = 1'b0;
    for (int i = 0; i <= delay && !ended; i++) begin
      @(posedge apb_clk);
      ended = apb_pready;
    end
    if (!ended) begin
      #(DRIVE_DELAY);
      apb_rst_n <= 1'b0;
      repeat (APB_RESET_MIN) @(posedge apb_clk);
      #(DRIVE_DELAY);
      apb_rst_n <= 1'b1;
      apb_resets++;
      waits = 0;
      do begin
        @(posedge apb_clk);
        waits++;
      end while (!apb_pready && waits < 400);
      if (!apb_pready)
        fail($sformatf("access held through an APB reset at %0d never ended", delay));
      else if (!apb_pslverr)
        fail($sformatf("access held through an APB reset at %0d ended without apb_pslverr", delay));
    end
    #(DRIVE_DELAY);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_lock     = 1'b0;

    reg_read(REG_TIMEOUT_DNP3, value);
    if (value != baseline && !(write && value == written))
      fail($sformatf("TIMEOUT_DNP3 reads %08h after an access held through an APB reset, expected %08h", value, baseline));
    model.cfg.timeout[1] = value[18:0];
  endtask

  // ==========================================================================
  // Run: stalls and backpressure
  // ==========================================================================

  task automatic test_stalls();
    longint tail_start;
    int     worst_tail;
    set_time_shift(0);
    sb.keep_requests = 1'b1;
    traffic_setup(48, 40);
    knob_min_beats        = 1;
    knob_max_beats        = 5;
    knob_fault_percent    = 2;
    knob_boundary_percent = 40;
    knob_dirty_percent    = 10;
    knob_junk_percent     = 2;
    gap_percent           = 30;
    gap_max               = 4;
    feeder_on             = 1'b1;
    worst_tail            = 0;

    for (int round = 0; round < 5; round++) begin
      sink_mode = SINK_STALL;
      wait_cycles($urandom_range(200, 500));
      tail_start = beats_total;
      wait_cycles(300);
      if (beats_total - tail_start > worst_tail)
        worst_tail = int'(beats_total - tail_start);
      sink_mode    = SINK_RANDOM;
      sink_percent = $urandom_range(5, 60);
      knob_max_beats = (round == 2) ? 1 : 5;
      wait_cycles(600);
      sink_mode = SINK_READY;
      wait_cycles(200);
    end
    if (worst_tail > 40)
      fail($sformatf("ingress took %0d beats in the last 300 cycles of an event stall", worst_tail));

    feeder_on = 1'b0;
    wait_sent();
    answer_all();
    flush_streams();
    checkpoint("stalls");
    $display("stalls: at most %0d beats taken late in a stall, in_tready low for %0d offered cycles",
             worst_tail, tready_low_cycles);
  endtask

  // ==========================================================================
  // Run: table fill
  // ==========================================================================

  task automatic test_fill();
    bit [28:0] keys[$];
    bit        used [bit [28:0]];
    bit [28:0] key;
    bit [28:0] swap;
    int        pick;
    int        full_before;

    set_time_shift(0);
    reg_write(REG_MODBUS_ALLOW, 32'hFFFE_FFFF);
    while (keys.size() < 2100) begin
      key = {9'($urandom_range(0, FLOWS - 1)), 4'h0, 16'($urandom)};
      if (!used.exists(key)) begin
        used[key] = 1'b1;
        keys.push_back(key);
      end
    end

    for (int i = 0; i < 1500; i++) begin
      modbus_request(keys[i][28:20], keys[i][15:0], (i % 7 == 0) ? 8'h10 : 8'h03);
      if (beat_q.size() > 64)
        wait_cycles(16);
    end
    checkpoint("1,500 outstanding");
    if (model.entries.num() != 1500)
      fail($sformatf("%0d entries held after 1,500 distinct requests", model.entries.num()));

    full_before = sb.kinds[EV_TABLE_FULL];
    for (int i = 1500; i < 2100; i++) begin
      modbus_request(keys[i][28:20], keys[i][15:0], (i % 7 == 0) ? 8'h10 : 8'h03);
      if (beat_q.size() > 64)
        wait_cycles(16);
    end
    checkpoint("overfilled");
    $display("fill: %0d entries held, %0d requests refused", model.entries.num(), sb.kinds[EV_TABLE_FULL] - full_before);
    if (sb.kinds[EV_TABLE_FULL] == full_before)
      fail("no TABLE_FULL after 2,100 distinct requests");

    for (int i = keys.size() - 1; i > 0; i--) begin
      pick       = $urandom_range(0, i);
      swap       = keys[i];
      keys[i]    = keys[pick];
      keys[pick] = swap;
    end
    for (int i = 0; i < keys.size() + 30; i++) begin
      key = (i < keys.size()) ? keys[i] : keys[$urandom_range(0, keys.size() - 1)];
      modbus_response(key[28:20], key[15:0], 8'h03);
      if (beat_q.size() > 64)
        wait_cycles(16);
    end
    checkpoint("drained");
    if (model.entries.num() != 0)
      fail($sformatf("%0d entries left after every request was answered", model.entries.num()));

    bucket_pair_run();
  endtask

  // Hashes are linear, so a flow's part and a transaction id's part add up
  function automatic void bucket_pair_keys(int count, ref bit [28:0] keys[$], input int first_flow = 200);
    int        by_words [bit [15:0]];
    bit [15:0] words;
    bit [15:0] target;
    for (int t = 0; t < 65536; t++) begin
      words = bucket_words({9'd0, 4'h0, 16'(t)});
      if (!by_words.exists(words))
        by_words[words] = t;
    end
    keys.delete();
    target = bucket_words({9'd200, 4'h0, 16'h1234});
    for (int f = first_flow; f < FLOWS && keys.size() < count; f++) begin
      words = target ^ bucket_words({9'(f), 20'd0});
      if (by_words.exists(words))
        keys.push_back({9'(f), 4'h0, 16'(by_words[words])});
    end
    if (keys.size() < count)
      fail($sformatf("bench: found %0d keys of one bucket pair, not %0d", keys.size(), count));
  endfunction

  task automatic bucket_pair_fill(bit [28:0] keys[$], int count, bit [7:0] fc);
    for (int i = 0; i < count; i++)
      modbus_request(keys[i][28:20], keys[i][15:0], fc);
    checkpoint("keys of one bucket pair");
    if (model.entries.num() != count)
      fail($sformatf("%0d entries held after %0d keys of one bucket pair", model.entries.num(), count));
  endtask

  task automatic bucket_pair_run();
    bit [28:0] keys[$];
    int        baseline;
    int        order[$];

    bucket_pair_keys(17, keys);
    model.bucket_rule = 1'b1;

    // Both buckets, the stash, then refusal
    bucket_pair_fill(keys, 16, 8'h03);
    baseline = sb.kinds[EV_TABLE_FULL];
    modbus_request(keys[16][28:20], keys[16][15:0], 8'h03);
    wait_idle(50);
    expect_kinds(EV_TABLE_FULL, baseline, 1, "a 17th key of one bucket pair");

    // Idle relocations swap stash entries with residents. Duplicates and
    // responses must find every key wherever it now is.
    wait_cycles(400);
    baseline = sb.kinds[EV_DUPLICATE];
    for (int i = 0; i < 16; i += 3)
      modbus_request(keys[i][28:20], keys[i][15:0], 8'h04);
    wait_idle(50);
    expect_kinds(EV_DUPLICATE, baseline, 6, "duplicates of keys of one bucket pair");
    for (int i = 0; i < 16; i++)
      order.push_back(i);
    order.shuffle();
    baseline = sb.kinds[EV_PAIRED];
    foreach (order[i])
      modbus_response(keys[order[i]][28:20], keys[order[i]][15:0], (order[i] % 3 == 0) ? 8'h04 : 8'h03);
    wait_idle(50);
    expect_kinds(EV_PAIRED, baseline, 16, "responses to keys of one bucket pair");

    // Timeouts of stash entries, retired and then marked during a stall
    reg_write(REG_TIMEOUT_MODBUS, 2000);
    bucket_pair_fill(keys, 16, 8'h03);
    baseline  = sb.kinds[EV_TIMEOUT];
    time_jump = 2500;
    wait_kind(EV_TIMEOUT, baseline + 16, 20000, "timeouts of keys of one bucket pair");
    checkpoint("bucket pair timed out");

    // The FIFO is filled first, so that the sweep marks the stash entries too
    bucket_pair_fill(keys, 16, 8'h03);
    sink_mode = SINK_STALL;
    for (int t = 0; t < 8; t++)
      modbus_response(keys[16][28:20], 16'(t), 8'h03);
    wait_cycles(200);
    time_jump = 2500;
    wait_cycles(2000);
    modbus_response(keys[15][28:20], keys[15][15:0], 8'h03);
    wait_cycles(200);
    sink_mode = SINK_READY;
    wait_retired(8200);
    wait_idle(100);
    sb.check_overdue(now_units(), 0);
    if (sb.late_kinds[EV_TIMEOUT] == 0)
      fail("no late TIMEOUT for keys of one bucket pair marked during a stall");
    reg_write(REG_TIMEOUT_MODBUS, TIMEOUT_DEFAULT);
    checkpoint("bucket pair marked");

    bucket_pair_arming(keys);
    idle_turn_share(keys);
    model.bucket_rule = 1'b0;
  endtask

  // With a stash entry held and no messages, the sweep and idle relocation
  // take the slots in turn, and the sweep waits for each result, so an age
  // operation takes three slots. Two keys 128 words apart in sub-table 0
  // time out 768 cycles apart, and 512 if the sweep took every slot it
  // could.
  task automatic idle_turn_share(bit [28:0] keys[$]);
    bit [28:0] probes[$];
    bit [15:0] words;
    bit [15:0] pair_words;
    bit [7:0]  first_word;
    bit [28:0] key;
    longint    seen[2];
    longint    spacing;
    longint    issued;
    int        baseline;

    pair_words = bucket_words(keys[0]);
    for (int t = 1; t < 65536 && probes.size() < 2; t++) begin
      key   = {9'd300, 4'h0, 16'(t)};
      words = bucket_words(key);
      if (words[7:0] == pair_words[7:0] || words[7:0] + 8'd128 == pair_words[7:0])
        continue;
      if (probes.size() == 0) begin
        probes.push_back(key);
        first_word = words[7:0];
      end
      else if (words[7:0] == first_word + 8'd128)
        probes.push_back(key);
    end
    if (probes.size() != 2)
      fail("bench: no probe keys 128 words apart");

    // The keys follow the probes by 2,900 units, so they stay young for the
    // sweep of about 1,600 cycles that times out both probes.
    reg_write(REG_TIMEOUT_MODBUS, 4000);
    baseline = sb.kinds[EV_TIMEOUT];
    timeout_keys.delete();
    timeout_cycles.delete();
    issued = now_units();
    foreach (probes[i])
      modbus_request(probes[i][28:20], probes[i][15:0], 8'h03);
    wait_idle(20);
    time_jump = 2900;
    wait_cycles(4);
    for (int i = 0; i < 10; i++)
      modbus_request(keys[i][28:20], keys[i][15:0], 8'h03);
    wait_idle(20);
    time_jump = issued + 3990 - now_units();
    wait_kind(EV_TIMEOUT, baseline + 2, 6000, "timeouts of two probe keys");

    seen = '{-1, -1};
    foreach (timeout_keys[i])
      foreach (probes[j])
        if (timeout_keys[i] == probes[j])
          seen[j] = timeout_cycles[i];
    spacing = (seen[0] > seen[1]) ? seen[0] - seen[1] : seen[1] - seen[0];
    $display("fill: probe keys 128 words apart timed out %0d cycles apart", spacing);
    if (seen[0] < 0 || seen[1] < 0)
      fail("the probe keys did not time out before the keys of one bucket pair");
    else if (spacing < 640)
      fail($sformatf("age sweep took more than its turn of idle slots beside relocation (%0d cycles for 128 words)", spacing));

    time_jump = 3000;
    wait_kind(EV_TIMEOUT, baseline + 12, 20000, "timeouts of ten keys of one bucket pair");
    reg_write(REG_TIMEOUT_MODBUS, TIMEOUT_DEFAULT);
    checkpoint("idle turn share");
  endtask

  // Ten keys of one bucket pair are inserted while a flow clear of another
  // flow sweeps, and two lookups free two slots of sub-table 1. Both stash
  // entries must move into the freed slots ahead of a flood of lookups, so
  // that the aging sweep retires the keys of each bucket word in macro order.
  // The age sweep runs beside the clear, so the keys' timeout outlasts the
  // clear and a jump of the time base expires them together after it.
  task automatic bucket_pair_arming(bit [28:0] keys[$]);
    localparam int ARMING_TIMEOUT = 12000;
    bit [15:0] words;
    int        slot_keys[2][$];
    bit [28:0] in_order[$];
    bit [28:0] wrapped[$];
    bit [28:0] got[$];
    int        baseline;
    int        clear_flow;
    longint    issued;

    clear_flow = 150;
    words      = bucket_words(keys[0]);
    slot_keys[0] = '{0, 2, 4, 6};
    slot_keys[1] = '{8, 9, 5, 7};

    reg_write(REG_TIMEOUT_MODBUS, ARMING_TIMEOUT);
    wait_idle(50);
    reg_write(REG_FLOW_CLEAR, clear_flow);
    sb.flow_clear(clear_flow, cycle, now_units());
    wait_cycles(50);
    issued = now_units();
    for (int i = 0; i < 10; i++)
      modbus_request(keys[i][28:20], keys[i][15:0], 8'h03);
    modbus_response(keys[1][28:20], keys[1][15:0], 8'h03);
    modbus_response(keys[3][28:20], keys[3][15:0], 8'h03);
    for (int i = 0; i < 10000; i++)
      modbus_response(400 + i % 64, 16'($urandom), 8'h03);
    wait_clear_done(12000);

    baseline = sb.kinds[EV_TIMEOUT];
    timeout_keys.delete();
    time_jump = issued + ARMING_TIMEOUT + 500 - now_units();
    wait_kind(EV_TIMEOUT, baseline + 8, 20000, "timeouts of eight keys of one bucket pair");
    if (beat_q.size() == 0)
      fail("bench: the lookups ran out before the eight timeouts");
    drop_queued();

    // Word order from wherever the sweep stood, slots in macro order
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 4; i++) begin
        in_order.push_back(keys[slot_keys[b][i]]);
        wrapped.push_back(keys[slot_keys[1 - b][i]]);
      end
    foreach (timeout_keys[i])
      foreach (in_order[j])
        if (timeout_keys[i] == in_order[j])
          got.push_back(timeout_keys[i]);
    if (got != in_order && (got != wrapped || words[7:0] == words[15:8]))
      fail("keys of one bucket pair timed out out of word and macro order after two armed relocations");

    wait_sent();
    reg_write(REG_TIMEOUT_MODBUS, TIMEOUT_DEFAULT);
    checkpoint("bucket pair arming");
  endtask

  // ==========================================================================
  // Run: aging
  // ==========================================================================

  task automatic dnp3_pair_request(int flow, bit [15:0] outstation, bit [3:0] app_sequence);
    send(flow, 1'b0, dnp3_request(outstation, app_sequence, 8'h01));
  endtask

  task automatic dnp3_pair_response(int flow, bit [15:0] outstation, bit [3:0] app_sequence);
    send(flow, 1'b1, dnp3_response(outstation, app_sequence));
  endtask

  // Units of 1 to 17 bytes, so that whole frames, errors and the frames
  // that their hunts find often share one beat
  function automatic byte_queue_t dnp3_packed(bit master, int units, bit [15:0] base);
    byte_queue_t q;
    byte_queue_t unit;
    byte_queue_t empty;
    bit [7:0]    control;
    bit [7:0]    fc;
    bit [15:0]   outstation;
    bit [15:0]   destination;
    bit [15:0]   source;
    for (int u = 0; u < units; u++) begin
      outstation  = base + 16'(u);
      control     = master ? DNP3_FROM_MASTER : DNP3_FROM_OUTSTATION;
      destination = master ? outstation : DNP3_MASTER;
      source      = master ? DNP3_MASTER : outstation;
      fc          = master ? 8'h01 : 8'h81;
      case ($urandom_range(0, 12))
        0, 1:
          unit = dnp3_frame(control, destination, source, empty);
        2, 3, 4, 5:
          unit = master ? dnp3_request(outstation, 4'(u), 8'h01, 0) : dnp3_response(outstation, 4'(u), 8'h00, 0);
        6:
          unit = junk_bytes($urandom_range(1, 3));
        7: begin
          unit    = slice(dnp3_frame(control, destination, source, empty), 0, 3);
          unit[2] = 8'($urandom_range(0, 4));
        end
        8:
          unit = dnp3_frame(control, destination, source, empty, 1'b1);
        9:
          unit = dnp3_frame(control, destination, source, dnp3_user(8'hC0, {4'hC, 4'(u)}, fc, empty), 1'b0, 0);
        10:
          unit = dnp3_frame(control, destination, source, dnp3_user(8'h80, {4'hC, 4'(u)}, fc, empty));
        11:
          unit = dnp3_frame(control, destination, source, dnp3_user(8'hC0, {4'hC, 4'(u)}, fc, random_bytes($urandom_range(14, 40))),
                            1'b0, $urandom_range(0, 3));
        default:
          unit = master ? dnp3_request(outstation, 4'(u), 8'h06, 0) : dnp3_response(outstation, 4'(u), 8'h01, 0);
      endcase
      append(q, unit);
    end
    return q;
  endfunction

  // The keys hold one slot of every macro. Their issue time ends in 0x800,
  // so that at an age of exactly the timeout the age limit differs from it
  // in bits 11:8 alone.
  task automatic timeout_edge(bit proto, bit [28:0] keys[$]);
    longint issue;
    int     timeouts;

    issue     = ((now_units() >> 12) + 1) * 4096 + 12'h800;
    time_jump = issue - now_units();
    wait_cycles(4);
    for (int i = 0; i < 8; i++)
      if (proto == PROTO_DNP3)
        dnp3_pair_request(keys[i][28:20], {4'h0, keys[i][15:4]}, keys[i][3:0]);
      else
        modbus_request(keys[i][28:20], keys[i][15:0], 8'h03);
    wait_idle(50);
    sb.drain(now_units());
    if (now_units() != issue || model.entries.num() != 8)
      fail("bench: keys of the timeout edge not issued together");

    timeouts  = sb.kinds[EV_TIMEOUT];
    time_jump = model.cfg.timeout[proto];
    wait_cycles(SWEEP_CYCLES);
    expect_kinds(EV_TIMEOUT, timeouts, 0, $sformatf("%s keys at an age of exactly their timeout", proto ? "DNP3" : "Modbus"));
    time_jump = 1;
    wait_kind(EV_TIMEOUT, timeouts + 8, SWEEP_CYCLES, $sformatf("%s keys one unit past their timeout", proto ? "DNP3" : "Modbus"));
    wait_idle(50);
    sb.check_overdue(now_units(), 0);
  endtask

  task automatic test_aging();
    bit [28:0]   keys[$];
    int          modbus_flow;
    int          dnp3_flow;
    int          timeouts;
    longint      jump;
    byte_queue_t burst;

    modbus_flow = 60;
    dnp3_flow = 61;
    set_time_shift(0);
    time_step = 0;
    reg_write(REG_TIMEOUT_MODBUS, 3000);
    reg_write(REG_TIMEOUT_DNP3, 5000);

    // Both protocols, and both orders of response and timeout
    for (int t = 1; t <= 8; t++)
      modbus_request(modbus_flow, t, 8'h03);
    for (int o = 0; o < 4; o++)
      dnp3_pair_request(dnp3_flow, 16'h0010 + o, 4'h1);
    wait_idle(50);
    modbus_response(modbus_flow, 1, 8'h03);
    modbus_response(modbus_flow, 2, 8'h03);
    dnp3_pair_response(dnp3_flow, 16'h0010, 4'h1);
    modbus_request(modbus_flow, 3, 8'h04);
    modbus_response(modbus_flow, 3, 8'h04);
    wait_idle(50);
    timeouts = sb.kinds[EV_TIMEOUT];
    time_jump = 4000;
    wait_kind(EV_TIMEOUT, timeouts + 5, 9000, "Modbus timeouts");
    wait_idle(50);
    sb.check_overdue(now_units(), 0);
    modbus_response(modbus_flow, 4, 8'h03);
    time_jump = 2000;
    wait_kind(EV_TIMEOUT, timeouts + 8, 9000, "DNP3 timeouts");
    wait_idle(50);
    sb.check_overdue(now_units(), 0);
    dnp3_pair_response(dnp3_flow, 16'h0011, 4'h1);
    wait_idle(50);
    expect_kinds(EV_TIMEOUT, timeouts, 8, "timeouts of both protocols");

    // Pairing and timeout across the wrap of the 20-bit window
    jump = ((1 << 20) - 1000 - (now_units() & TIME_MASK)) & TIME_MASK;
    time_jump = jump;
    wait_cycles(4);
    for (int t = 20; t < 24; t++)
      modbus_request(modbus_flow, t, 8'h03);
    wait_idle(50);
    time_jump = 500;
    wait_cycles(4);
    modbus_response(modbus_flow, 20, 8'h03);
    wait_idle(50);
    time_jump = 1500;
    wait_cycles(4);
    modbus_response(modbus_flow, 21, 8'h03);
    wait_idle(50);
    timeouts  = sb.kinds[EV_TIMEOUT];
    time_jump = 2000;
    wait_kind(EV_TIMEOUT, timeouts + 2, 9000, "timeouts across the wrap");
    wait_idle(50);
    sb.check_overdue(now_units(), 0);

    // Event stall past the wrap: the sweep must mark what it cannot report
    for (int t = 100; t < 132; t++)
      modbus_request(modbus_flow, t, 8'h03);
    for (int o = 0; o < 8; o++)
      dnp3_pair_request(dnp3_flow, 16'h0100 + o, 4'h2);
    wait_idle(50);
    sb.drain(now_units());
    sink_mode = SINK_STALL;
    time_step = 512;
    wait_cycles(2050);
    time_step = 0;
    for (int t = 124; t < 132; t++)
      modbus_response(modbus_flow, t, 8'h03);
    dnp3_pair_response(dnp3_flow, 16'h0106, 4'h2);
    dnp3_pair_response(dnp3_flow, 16'h0107, 4'h2);
    wait_cycles(200);
    sink_mode = SINK_READY;
    wait_sent();
    wait_retired(9000);
    wait_idle(100);
    sb.check_overdue(now_units(), 0);
    if (sb.late_kinds[EV_TIMEOUT] == 0)
      fail("no late TIMEOUT after an event stall past the wrap");
    if (sb.late_kinds[EV_PAIRED] == 0)
      fail("no late PAIRED after an event stall past the wrap");

    // Responses racing the sweep
    for (int t = 200; t < 216; t++)
      modbus_request(modbus_flow, t, 8'h03);
    wait_idle(50);
    timeouts  = sb.kinds[EV_TIMEOUT];
    time_jump = 3001;
    wait_cycles(2);
    for (int t = 200; t < 216; t++) begin
      modbus_response(modbus_flow, t, 8'h03, 8'h00, 40);
    end
    wait_idle(100);
    $display("aging: %0d of 16 racing responses lost to the sweep", sb.kinds[EV_TIMEOUT] - timeouts);
    sb.check_overdue(now_units(), 0);

    // Entries younger than their timeout survive full sweeps, with now
    // above both timeouts and with now just past the wrap, below them
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        time_jump = ((1 << 20) - 600 - (now_units() & TIME_MASK)) & TIME_MASK;
        wait_cycles(4);
      end
      timeouts = sb.kinds[EV_TIMEOUT];
      for (int t = 400; t < 404; t++)
        modbus_request(modbus_flow, t, 8'h03);
      dnp3_pair_request(dnp3_flow, 16'h0400, 4'h3);
      dnp3_pair_request(dnp3_flow, 16'h0401, 4'h3);
      wait_idle(50);
      time_jump = 2900;
      wait_cycles(SWEEP_CYCLES);
      expect_kinds(EV_TIMEOUT, timeouts, 0, "entries younger than their timeout");
      for (int t = 400; t < 404; t++)
        modbus_response(modbus_flow, t, 8'h03);
      dnp3_pair_response(dnp3_flow, 16'h0400, 4'h3);
      dnp3_pair_response(dnp3_flow, 16'h0401, 4'h3);
      wait_idle(50);
    end

    // Eight keys of one bucket pair hold a slot of every macro. They are
    // swept at ages of 1,000 to 2,800 units, below their timeout.
    bucket_pair_keys(8, keys);
    timeouts = sb.kinds[EV_TIMEOUT];
    for (int i = 0; i < 8; i++)
      modbus_request(keys[i][28:20], keys[i][15:0], 8'h03);
    wait_idle(50);
    for (int age = 1000; age <= 2800; age += 200) begin
      time_jump = (age == 1000) ? 1000 : 200;
      wait_cycles(SWEEP_CYCLES);
    end
    expect_kinds(EV_TIMEOUT, timeouts, 0, "keys in every macro younger than their timeout");
    for (int i = 0; i < 8; i++)
      modbus_response(keys[i][28:20], keys[i][15:0], 8'h03);
    wait_idle(50);

    // Timeouts in every macro at exactly one unit past the timeout
    timeout_edge(PROTO_MODBUS, keys);
    bucket_pair_keys(8, keys, 300);
    timeout_edge(PROTO_DNP3, keys);

    // A duplicate leaves one entry, so one timeout
    timeouts = sb.kinds[EV_TIMEOUT];
    modbus_request(modbus_flow, 300, 8'h03);
    modbus_request(modbus_flow, 300, 8'h06);
    wait_idle(50);
    time_jump = 3500;
    wait_kind(EV_TIMEOUT, timeouts + 1, 9000, "timeout of a duplicated request");
    wait_cycles(SWEEP_CYCLES);
    expect_kinds(EV_TIMEOUT, timeouts, 1, "timeout of a duplicated request");
    checkpoint("aging");
  endtask

  // ==========================================================================
  // Run: DNP3
  // ==========================================================================

  task automatic test_dnp3();
    int          flow;
    int          baseline;
    byte_queue_t message;
    byte_queue_t other;
    byte_queue_t empty;
    byte_queue_t user;
    int          cuts[$];
    bit [15:0]   previous;

    set_time_shift(0);
    flow = 70;

    // Pairing, exception, unmatched
    dnp3_pair_request(flow, 16'h0040, 4'h1);
    dnp3_pair_response(flow, 16'h0040, 4'h1);
    dnp3_pair_request(flow, 16'h0041, 4'h2);
    send(flow, 1'b1, dnp3_response(16'h0041, 4'h2, 8'h04));
    dnp3_pair_request(flow, 16'h0042, 4'h3);
    send(flow, 1'b1, dnp3_response(16'h0042, 4'h3, 8'h10));
    send(flow, 1'b1, dnp3_response(16'h0043, 4'h4, 8'h01));
    wait_idle(50);

    // Frames that make no operation
    baseline = int'(model.count[CNT_DNP3_OTHER]);
    send(flow, 1'b0, dnp3_request(16'h0040, 4'h5, 8'h00));
    send(flow, 1'b1, dnp3_response(16'h0040, 4'h6, 8'h00, 4, 8'h81, 1'b0));
    send(flow, 1'b1, dnp3_response(16'h0040, 4'h7, 8'h00, 4, 8'h82));
    send(flow, 1'b0, dnp3_request(16'h0040, 4'h8, 8'h01, 3, 1'b0));
    send(flow, 1'b0, dnp3_request(16'h0040, 4'h9, 8'h01, 3, 1'b1, 1'b0));
    send(flow, 1'b0, dnp3_frame(DNP3_FROM_MASTER, 16'h0040, DNP3_MASTER, empty));
    user = '{8'hC0, 8'hC9};
    send(flow, 1'b0, dnp3_frame(DNP3_FROM_MASTER, 16'h0040, DNP3_MASTER, user));
    user = '{8'hC0, 8'hC9, 8'h81, 8'h00};
    send(flow, 1'b1, dnp3_frame(DNP3_FROM_OUTSTATION, DNP3_MASTER, 16'h0040, user));
    send(flow, 1'b1, dnp3_frame(DNP3_FROM_OUTSTATION, DNP3_MASTER, 16'h0040, dnp3_user(8'hC0, 8'hCA, 8'h01, random_bytes(4))));
    wait_idle(50);
    if (model.count[CNT_DNP3_OTHER] != baseline + 9)
      fail("DNP3 frames without an operation were not all classed as other");

    // Master frame with a response code is a request, never allowed
    send(flow, 1'b0, dnp3_request(16'h0044, 4'h9, 8'h81));
    send(flow, 1'b1, dnp3_response(16'h0044, 4'h9));

    // No-acknowledge codes and broadcasts, allowed and forbidden
    send(flow, 1'b0, dnp3_request(16'h0045, 4'h1, 8'h06));
    send(flow, 1'b0, dnp3_request(16'h0045, 4'h2, 8'h08));
    send(flow, 1'b0, dnp3_request(16'h0045, 4'h3, 8'h0A));
    send(flow, 1'b0, dnp3_request(16'h0045, 4'h4, 8'h0C));
    send(flow, 1'b0, dnp3_request(16'hFFFD, 4'h5, 8'h02));
    send(flow, 1'b0, dnp3_request(16'hFFFE, 4'h6, 8'h02));
    send(flow, 1'b0, dnp3_request(16'hFFFF, 4'h7, 8'h01));
    wait_idle(50);
    reg_write(REG_DNP3_ALLOW, ~32'h0000_1564);
    baseline = sb.kinds[EV_NOT_ALLOWED];
    send(flow, 1'b0, dnp3_request(16'h0045, 4'h8, 8'h06));
    send(flow, 1'b0, dnp3_request(16'h0045, 4'h9, 8'h0C));
    send(flow, 1'b0, dnp3_request(16'hFFFF, 4'hA, 8'h02));
    send(flow, 1'b0, dnp3_request(16'h0046, 4'hB, 8'h05));
    send(flow, 1'b0, dnp3_request(16'h0047, 4'hC, 8'h05));
    send(flow, 1'b0, dnp3_request(16'h0047, 4'hC, 8'h05));
    send(flow, 1'b1, dnp3_response(16'h0046, 4'hB));
    send(flow, 1'b1, dnp3_response(16'h0047, 4'hC));
    wait_idle(50);
    expect_kinds(EV_NOT_ALLOWED, baseline, 5, "forbidden DNP3 requests");
    reg_write(REG_DNP3_ALLOW, 32'hFFFF_FFFF);

    // Outstations that differ in the top address bits
    baseline = sb.kinds[EV_PAIRED];
    dnp3_pair_request(flow, 16'h0001, 4'h9);
    dnp3_pair_request(flow, 16'h1001, 4'h9);
    dnp3_pair_response(flow, 16'h1001, 4'h9);
    dnp3_pair_response(flow, 16'h0001, 4'h9);
    wait_idle(50);
    expect_kinds(EV_PAIRED, baseline, 2, "outstations 0x0001 and 0x1001");

    // Request and its response in one segment, in stream order
    message = dnp3_request(16'h0050, 4'hA, 8'h01);
    append(message, dnp3_response(16'h0050, 4'hA));
    send(flow, 1'b0, message);

    // CRC errors and the hunt
    message = dnp3_frame(DNP3_FROM_MASTER, 16'h0051, DNP3_MASTER, dnp3_user(8'hC0, 8'hC1, 8'h01, random_bytes(3)), 1'b1);
    other = junk_bytes(7);
    other.push_back(8'h05);
    other.push_back(8'h64);
    append(other, junk_bytes(9));
    append(message, other);
    append(message, dnp3_request(16'h0052, 4'h1, 8'h01));
    send(flow, 1'b0, message);
    send(flow, 1'b0, dnp3_frame(DNP3_FROM_MASTER, 16'h0053, DNP3_MASTER, dnp3_user(8'hC0, 8'hC1, 8'h01, random_bytes(20)), 1'b0, 0));
    send(flow, 1'b0, dnp3_frame(DNP3_FROM_MASTER, 16'h0054, DNP3_MASTER, dnp3_user(8'hC0, 8'hC1, 8'h01, random_bytes(30)), 1'b0, 1));
    message = dnp3_frame(DNP3_FROM_MASTER, 16'h0055, DNP3_MASTER, dnp3_user(8'hC0, 8'hC1, 8'h01, random_bytes(45)), 1'b0, 1);
    message[10 + 16 + 2 + 16 + 2 + 3] ^= 8'h20;
    append(message, dnp3_request(16'h0056, 4'h1, 8'h01));
    send(flow, 1'b0, message);
    send(flow, 1'b1, dnp3_response(16'h0052, 4'h1));
    send(flow, 1'b1, dnp3_response(16'h0054, 4'h1));
    send(flow, 1'b1, dnp3_response(16'h0056, 4'h1));
    wait_idle(50);

    // Parse errors: bad start, short length, each then hunted past
    message = junk_bytes(6);
    message[0] = 8'h11;
    append(message, dnp3_request(16'h0057, 4'h1, 8'h01));
    send(flow, 1'b0, message);
    message = dnp3_frame(DNP3_FROM_MASTER, 16'h0058, DNP3_MASTER, empty, 1'b0, -1, 4);
    append(message, junk_bytes(5));
    append(message, dnp3_request(16'h0059, 4'h1, 8'h01));
    send(flow, 1'b0, message);
    send(flow, 1'b1, dnp3_response(16'h0057, 4'h1));
    send(flow, 1'b1, dnp3_response(16'h0059, 4'h1));
    wait_idle(50);

    // The hunt across segments, with the start pair split
    message = junk_bytes(5);
    message[0] = 8'h33;
    other = dnp3_request(16'h005A, 4'h2, 8'h01);
    append(message, other);
    cuts = '{6, 9, 14};
    push_split(flow, 1'b0, message, cuts, 2);
    send(flow, 1'b1, dnp3_response(16'h005A, 4'h2));
    wait_idle(50);

    // Every split of a request and a response
    for (int cut = 1; cut < 25; cut++) begin
      message = dnp3_request(16'h0100 + 16'(cut), 4'(cut), 8'h01, 6);
      cuts = '{cut};
      if (cut < message.size())
        push_split(flow, 1'b0, message, cuts, cut % 4);
      else
        send(flow, 1'b0, message);
      other = dnp3_response(16'h0100 + 16'(cut), 4'(cut), 8'h00, 12);
      push_split(flow, 1'b1, other, cuts, (cut + 1) % 4);
    end
    wait_idle(50);

    // Both directions interleaved mid-header
    previous = 16'h0060;
    dnp3_pair_request(flow, previous, 4'h3);
    wait_idle(20);
    for (int split = 4; split < 24; split += 7) begin
      message = dnp3_request(16'h0300 + 16'(split), 4'h3, 8'h01, 10);
      other = dnp3_response(previous, 4'h3, 8'h00, 10);
      send(flow, 1'b0, slice(message, 0, split), 0);
      send(flow, 1'b1, slice(other, 0, split + 1), 1);
      send(flow, 1'b0, slice(message, split, message.size()), 0);
      send(flow, 1'b1, slice(other, split + 1, other.size()), 2);
      previous = 16'h0300 + 16'(split);
    end
    send(flow, 1'b1, dnp3_response(previous, 4'h3));
    wait_idle(50);

    // Short frames and errors packed back to back
    flow = 72;
    dnp3_pair_request(flow, 16'h0400, 4'h0);
    for (int round = 0; round < 6; round++) begin
      message = dnp3_packed(1'b1, 48, 16'h0400 + 16'(64 * round));
      other   = dnp3_packed(1'b0, 48, 16'h0400 + 16'(64 * round));
      if (round[0]) begin
        send(flow, 1'b0, message, 0);
        push_stream(flow, 1'b1, other, 1, 1 + round / 2);
      end
      else begin
        push_stream(flow, 1'b0, message, 1, 1 + round / 2);
        send(flow, 1'b1, other, 0);
      end
      wait_idle(50);
    end
    checkpoint("dnp3 packed");

    // Broadcast bounds and header errors at every byte position of a beat,
    // each after a request that ends at that position
    flow = 74;
    dnp3_pair_request(flow, 16'h0500, 4'h0);
    for (int position = 0; position < 16; position++) begin
      for (int kind = 0; kind < 6; kind++) begin
        for (int size = 0; size < 40; size++) begin
          message = dnp3_request(16'h0600 + 16'(8 * position + kind), 4'h1, 8'h01, size);
          if (message.size() % 16 == position && message.size() >= 16)
            break;
        end
        if (message.size() % 16 != position)
          fail($sformatf("bench: no request ends at byte %0d", position));
        case (kind)
          0: other = dnp3_request(16'hFFFC, 4'(position), 8'h02, 0);
          1: other = dnp3_request(16'hFFFD, 4'(position), 8'h02, 0);
          2: other = dnp3_request(16'h7FFF, 4'(position), 8'h02, 0);
          3: begin
            other = junk_bytes(1);
            append(other, dnp3_request(16'h0700 + 16'(position), 4'h3, 8'h01, 0));
          end
          4: begin
            other = dnp3_frame(DNP3_FROM_MASTER, 16'h0040, DNP3_MASTER, empty, 1'b0, -1, $urandom_range(0, 4));
            append(other, dnp3_request(16'h0700 + 16'(position), 4'h4, 8'h01, 0));
          end
          default: begin
            other = dnp3_frame(DNP3_FROM_MASTER, 16'h0040, DNP3_MASTER, empty, 1'b1);
            append(other, dnp3_request(16'h0700 + 16'(position), 4'h5, 8'h01, 0));
          end
        endcase
        append(message, other);
        send(flow, 1'b0, message);
      end
      wait_idle(20);
      send(flow, 1'b1, dnp3_response(16'hFFFC, 4'(position)));
      send(flow, 1'b1, dnp3_response(16'h7FFF, 4'(position)));
      for (int kind = 0; kind < 6; kind++)
        send(flow, 1'b1, dnp3_response(16'h0600 + 16'(8 * position + kind), 4'h1));
      for (int kind = 3; kind < 6; kind++)
        send(flow, 1'b1, dnp3_response(16'h0700 + 16'(position), 4'(kind)));
    end
    wait_idle(50);

    // After a core reset mid-frame the rest looks like Modbus, and the
    // Modbus hunt must still hand the flow back to DNP3
    flow    = 80;
    user = '{8'hC0, 8'hC1, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h05, 8'h01, 8'h03, 8'h77, 8'h12, 8'h34, 8'h56};
    append(user, random_bytes(12));
    message = dnp3_frame(DNP3_FROM_MASTER, 16'h0070, DNP3_MASTER, user);
    other.delete();
    for (int i = 13; i < message.size(); i++)
      other.push_back(message[i]);
    message = slice(message, 0, 13);
    send(flow, 1'b0, message);
    wait_idle(20);
    core_reset_pulse(CORE_RESET_MIN, 1'b0);
    wait_cycles(WALK_LIMIT);
    wait_core_ready();
    set_time_shift(0);
    send(flow, 1'b0, other);
    wait_idle(20);
    if (model.protocol[flow] != PROTO_MODBUS)
      fail("bench: the continuation did not make the flow Modbus");
    baseline = sb.kinds[EV_PAIRED];
    message = junk_bytes(9);
    send(flow, 1'b1, message);
    send(flow, 1'b0, dnp3_request(16'h0071, 4'h4, 8'h01));
    message = junk_bytes(9);
    append(message, dnp3_response(16'h0071, 4'h4));
    send(flow, 1'b1, message);
    wait_idle(50);
    if (model.protocol[flow] != PROTO_DNP3)
      fail("bench: the Modbus hunt did not find the DNP3 frame");
    expect_kinds(EV_PAIRED, baseline, 1, "DNP3 found again after a false Modbus start");
    checkpoint("dnp3 directed");

    // Random DNP3 traffic
    sb.keep_requests = 1'b1;
    traffic_setup(32, 100);
    knob_min_beats        = 1;
    knob_max_beats        = 4;
    knob_fault_percent    = 5;
    knob_boundary_percent = 30;
    gap_percent           = 20;
    sink_mode             = SINK_RANDOM;
    sink_percent          = 80;
    feeder_on             = 1'b1;
    wait_cycles(3000);
    feeder_on = 1'b0;
    sink_mode = SINK_READY;
    wait_sent();
    answer_all();
    flush_streams();
    checkpoint("dnp3 random");
  endtask

  // ==========================================================================
  // Run: hazards
  // ==========================================================================

  // One key of a flow in each sixteenth of the words, both hashes alike, so
  // that the key sits in its word whichever bucket it takes. Returns the
  // longest run of words from one key's word to the next.
  function automatic int spread_keys(int flow, ref bit [28:0] keys[$]);
    bit [28:0] key;
    bit [15:0] words;
    bit        found [16];
    int        used[$];
    int        longest;
    keys.delete();
    for (int t = 0; t < 65536 && keys.size() < 16; t++) begin
      key   = {9'(flow), 4'h0, 16'(t)};
      words = bucket_words(key);
      if (words[7:0] == words[15:8] && !found[words[7:4]]) begin
        found[words[7:4]] = 1'b1;
        keys.push_back(key);
        used.push_back(words[7:0]);
      end
    end
    if (keys.size() != 16)
      fail($sformatf("bench: found %0d keys spread over the table, not 16", keys.size()));
    used.sort();
    longest = used[0] + 256 - used[$];
    for (int i = 1; i < used.size(); i++)
      if (used[i] - used[i - 1] > longest)
        longest = used[i] - used[i - 1];
    return longest;
  endfunction

  // TIMEOUT events of one flow since the list was emptied, with the cycles
  // of the first and the last after a start
  function automatic int flow_timeouts(int flow, longint start, output longint first, output longint last);
    int count;
    count = 0;
    first = -1;
    last  = -1;
    foreach (timeout_keys[i])
      if (timeout_keys[i][28:20] == flow) begin
        if (count == 0)
          first = timeout_cycles[i] - start;
        last = timeout_cycles[i] - start;
        count++;
      end
    return count;
  endfunction

  task automatic test_hazards();
    localparam int SPREAD_FLOW = 170;
    int          flow;
    int          baseline;
    byte_queue_t message;
    byte_queue_t other;
    byte_queue_t first;
    byte_queue_t second;
    int          cuts[$];
    bit [31:0]   value;
    bit          error;
    bit          aborted;
    longint      beats_start;
    longint      cycle_start;
    int          even_flows[4];
    bit [15:0]   tid;
    byte_queue_t carry[4];
    bit [15:0]   next_tid[4];
    longint      stalls_start;
    int          k;
    byte_queue_t empty;
    bit [28:0]   keys[$];
    longint      issued;
    longint      expired;
    int          spread_count;
    longint      spread_first;
    longint      spread_last;
    int          first_limit;

    set_time_shift(0);

    // Every split of a Modbus request and response
    flow = 100;
    for (int cut = 1; cut < 12; cut++) begin
      cuts = '{cut};
      push_split(flow, 1'b0, modbus_message(16'(cut), 8'h03, 6), cuts, cut % 4);
      push_split(flow, 1'b1, modbus_message(16'(cut), 8'h03, 6), cuts, (cut + 2) % 4);
    end
    for (int cut = 1; cut < 9; cut++) begin
      cuts = '{cut, cut + 2};
      push_split(flow, 1'b0, modbus_message(16'(cut + 32), 8'h10, 6), cuts, 0);
      cuts = '{cut};
      push_split(flow, 1'b1, modbus_message(16'(cut + 32), 8'h90, 3, 8'h04), cuts, 0);
    end
    wait_idle(50);

    // One flow back to back, gaps 0 to 3, every pair of directions
    flow   = 102;
    tid = 16'h0100;
    for (int gap = 0; gap < 4; gap++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        message = modbus_message(tid, 8'h03, 6);
        append(message, modbus_message(tid + 1, 8'h03, 20));
        other = modbus_message(tid - 2, 8'h03, 5);
        append(other, modbus_message(tid - 1, 8'h03, 9));
        first.delete();
        second.delete();
        for (int i = 0; i < message.size(); i++)
          if (i < 12 + 3 + pattern) first.push_back(message[i]); else second.push_back(message[i]);
        if (pattern[0]) begin
          send(flow, 1'b0, first, gap);
          send(flow, 1'b1, other, gap);
          send(flow, 1'b0, second, gap);
        end
        else begin
          send(flow, 1'b1, other, gap);
          send(flow, 1'b0, first, gap);
          send(flow, 1'b0, second, gap);
        end
        tid += 2;
      end
    end
    wait_idle(50);

    // Both directions interleaved mid-header
    flow = 104;
    modbus_request(flow, 16'h0AA0, 8'h03);
    wait_idle(20);
    for (int split = 1; split < 9; split++) begin
      message = modbus_message(16'h0AA0 + 16'(split), 8'h03, 6);
      other = modbus_message(16'h0AA0 + 16'(split - 1), 8'h03, 5);
      send(flow, 1'b0, slice(message, 0, split), 0);
      send(flow, 1'b1, slice(other, 0, 9 - split), 0);
      send(flow, 1'b0, slice(message, split, message.size()), 1);
      send(flow, 1'b1, slice(other, 9 - split, other.size()), 0);
    end
    modbus_response(flow, 16'h0AA8, 8'h03);
    wait_idle(50);

    // Mixed 1- and 2-beat segments on the flows of one context macro, most
    // of them ending inside a message. Short messages load the table, long
    // ones leave ingress as the only limit, which must then take every beat.
    even_flows = '{110, 112, 114, 116};
    for (int pass = 0; pass < 2; pass++) begin
      for (int direction = 0; direction < 2; direction++) begin
        for (int k = 0; k < 4; k++) begin
          carry[k].delete();
          next_tid[k] = 16'(1000 * pass);
        end
        beats_start = beats_total;
        cycle_start = cycle;
        stalls_start = tready_low_cycles;
        for (int i = 0; i < 240; i++) begin
          k = i % 4;
          while (carry[k].size() < 32) begin
            append(carry[k], modbus_message(next_tid[k], 8'h03, pass ? 150 - direction : 6 - direction));
            next_tid[k]++;
          end
          send(even_flows[k], direction, slice(carry[k], 0, 16 * (1 + i % 2)), 0);
          carry[k] = slice(carry[k], 16 * (1 + i % 2), carry[k].size());
        end
        wait_sent();
        if (pass == 1) begin
          $display("hazards: mixed 1- and 2-beat segments on one macro, %0d beats in %0d cycles, %0d stalled",
                   beats_total - beats_start, cycle - cycle_start, tready_low_cycles - stalls_start);
          if ((tready_low_cycles - stalls_start) * 50 > beats_total - beats_start)
            fail("mixed 1- and 2-beat segments stalled ingress in more than 2% of beats");
        end
        for (int k = 0; k < 4; k++)
          send(even_flows[k], direction, carry[k], 0);
        wait_sent();
      end
      wait_idle(50);
    end

    // Two headers in one beat
    flow = 120;
    message.delete();
    other.delete();
    for (int i = 0; i < 20; i++) begin
      append(message, modbus_message(16'(i), 8'h01 + 8'(i % 4), 2));
      append(other, modbus_message(16'(i), 8'h01 + 8'(i % 4), 2));
    end
    send(flow, 1'b0, message, 0);
    send(flow, 1'b1, other, 0);
    wait_idle(50);

    // Duplicates and delete then lookup
    flow = 134;
    baseline = sb.kinds[EV_DUPLICATE];
    modbus_request(flow, 16'h0007, 8'h03);
    modbus_request(flow, 16'h0007, 8'h04);
    modbus_response(flow, 16'h0007, 8'h04);
    modbus_response(flow, 16'h0007, 8'h04);
    modbus_request(flow, 16'h0007, 8'h03);
    modbus_response(flow, 16'h0007, 8'h03);
    wait_idle(50);
    expect_kinds(EV_DUPLICATE, baseline, 1, "duplicate request");

    // Exceptions, mismatches, bad exception length
    flow = 136;
    for (int t = 1; t <= 4; t++)
      modbus_request(flow, 16'(t), 8'h03);
    modbus_response(flow, 1, 8'h83, 8'h02);
    modbus_response(flow, 2, 8'h04);
    modbus_response(flow, 3, 8'h84, 8'h01);
    send(flow, 1'b1, modbus_message(16'h0004, 8'h83, 2));
    modbus_response(flow, 4, 8'h03);
    wait_idle(50);

    // Flow clear with segments in flight, and a new connection on the flow
    flow = 130;
    modbus_request(131, 16'h0001, 8'h03);
    for (int t = 1; t <= 6; t++)
      modbus_request(flow, 16'(t), 8'h03);
    message = modbus_message(16'h0007, 8'h03, 6);
    send(flow, 1'b0, slice(message, 0, 5));
    wait_sent();
    reg_write(REG_FLOW_CLEAR, flow);
    sb.flow_clear(flow, cycle, now_units());
    apb_access(1'b1, REG_FLOW_CLEAR, 32'd131, value, error, aborted);
    if (!error)
      fail("FLOW_CLEAR written during a clear completed");
    for (int t = 1; t <= 3; t++)
      modbus_response(flow, 16'(t), 8'h03);
    modbus_request(flow, 16'h0009, 8'h05);
    reg_read(REG_FLOW_CLEAR, value);
    if (value[8:0] != 9'(flow))
      fail($sformatf("FLOW_CLEAR reads %08h", value));
    wait_clear_done();
    reg_read(REG_FLOW_CLEAR, value);
    if (value[31])
      fail("FLOW_CLEAR busy bit still set after STATUS showed the clear done");
    modbus_response(flow, 16'h0009, 8'h05);
    modbus_response(131, 16'h0001, 8'h03);
    wait_idle(50);

    // A clear of a flow stopped mid-header, reused for DNP3
    flow = 132;
    message = modbus_message(16'h0001, 8'h03, 6);
    send(flow, 1'b0, slice(message, 0, 5));
    wait_sent();
    reg_write(REG_FLOW_CLEAR, flow);
    sb.flow_clear(flow, cycle, now_units());
    wait_clear_done();
    dnp3_pair_request(flow, 16'h0020, 4'h1);
    dnp3_pair_response(flow, 16'h0020, 4'h1);
    wait_idle(50);

    // A clear whose records wait in the message queue and on the lanes
    // behind an event stall. Its sweep must not start before them.
    flow = 148;
    sink_mode = SINK_STALL;
    for (int t = 0; t < 8; t++)
      modbus_response(149, 16'(t), 8'h03);
    wait_cycles(100);
    message.delete();
    for (int t = 1; t <= 5; t++)
      append(message, modbus_message(16'(t), 8'h03, 6));
    send(flow, 1'b0, message);
    wait_cycles(100);
    if (flow_beats_queued[flow] != 0)
      fail("bench: the segment with held records was not accepted whole");
    reg_write(REG_FLOW_CLEAR, flow);
    sb.flow_clear(flow, cycle, now_units());
    wait_cycles(CLEAR_CYCLES);
    reg_read(REG_STATUS, value);
    if (!value[1])
      fail("flow clear ended while records of the flow waited behind an event stall");
    sink_mode = SINK_READY;
    wait_clear_done();
    for (int t = 1; t <= 5; t++)
      modbus_response(flow, 16'(t), 8'h03);
    wait_idle(50);

    // The same with two records, which both wait in the message queue and
    // leave the lanes empty
    flow = 156;
    sink_mode = SINK_STALL;
    for (int t = 0; t < 8; t++)
      modbus_response(157, 16'(t), 8'h03);
    wait_cycles(100);
    message.delete();
    for (int t = 1; t <= 2; t++)
      append(message, modbus_message(16'(t), 8'h03, 6));
    send(flow, 1'b0, message);
    wait_cycles(100);
    if (flow_beats_queued[flow] != 0)
      fail("bench: the segment with queued records was not accepted");
    reg_write(REG_FLOW_CLEAR, flow);
    sb.flow_clear(flow, cycle, now_units());
    wait_cycles(CLEAR_CYCLES);
    reg_read(REG_STATUS, value);
    if (!value[1])
      fail("flow clear ended while records of the flow waited in the message queue");
    sink_mode = SINK_READY;
    wait_clear_done();
    for (int t = 1; t <= 2; t++)
      modbus_response(flow, 16'(t), 8'h03);
    wait_idle(50);

    // A clear that waits for a segment held in ingress behind an event
    // stall, then for the context port, which reads of the same macro win
    flow = 138;
    sink_mode = SINK_STALL;
    for (int t = 0; t < 8; t++)
      modbus_response(139, 16'(t), 8'h03);
    wait_cycles(100);
    message.delete();
    for (int t = 1; t <= 20; t++)
      append(message, modbus_message(16'(t), 8'h03, 6));
    send(flow, 1'b0, message);
    for (int i = 0; i < 24; i++)
      send(140 + 2 * (i % 4), i[0], junk_bytes(16));
    while (flow_beats_queued[flow] == 15)
      @(posedge core_clk);
    wait_cycles(50);
    if (flow_beats_queued[flow] == 0)
      fail("bench: the segment to be cleared was not held in ingress");
    reg_write(REG_FLOW_CLEAR, flow);
    wait_cycles(100);
    sink_mode = SINK_READY;
    while (flow_beats_queued[flow] > 0)
      @(posedge core_clk);
    sb.flow_clear(flow, cycle, now_units());
    modbus_request(flow, 16'h0101, 8'h05);
    wait_clear_done();
    for (int t = 1; t <= 20; t++)
      modbus_response(flow, 16'(t), 8'h03);
    modbus_response(flow, 16'h0101, 8'h05);
    wait_idle(50);

    // Clear of an idle flow while other flows keep the message queue full
    // with back-to-back lookups for longer than the clear may take. Keys of
    // another flow, one in every sixteenth word, expire early in the clear.
    // Their requests come 15,000 units ahead of the cleared flow's, so that
    // a timeout of 20,000 units expires them alone until the clear ends.
    flow = 150;
    first_limit = (spread_keys(SPREAD_FLOW, keys) + 1) * AGE_OP_LOADED;
    reg_write(REG_TIMEOUT_MODBUS, 20000);
    foreach (keys[i])
      modbus_request(SPREAD_FLOW, keys[i][15:0], 8'h03);
    wait_idle(20);
    issued    = now_units();
    time_jump = 15000;
    wait_cycles(4);
    for (int t = 1; t <= 4; t++)
      modbus_request(flow, 16'(t), 8'h03);
    wait_idle(50);
    for (int i = 0; i < 7000; i++)
      modbus_response(200 + i % 64, 16'($urandom), 8'h03);
    wait_cycles(400);
    reg_write(REG_FLOW_CLEAR, flow);
    sb.flow_clear(flow, cycle, now_units());
    cycle_start = cycle;

    wait_cycles(100);
    timeout_keys.delete();
    timeout_cycles.delete();
    time_jump = issued + 20001 - now_units();
    expired   = cycle + 1;
    while (flow_timeouts(SPREAD_FLOW, expired, spread_first, spread_last) == 0 && cycle - expired <= first_limit)
      @(posedge core_clk);
    reg_read(REG_STATUS, value);
    if (spread_first < 0)
      fail($sformatf("no TIMEOUT within %0d cycles of expiry while a flow clear sweeps under full load",
                     first_limit));
    else if (!value[1])
      fail("bench: the flow clear ended before the first TIMEOUT");
    wait_clear_done(10000 - int'(cycle - cycle_start));
    $display("hazards: flow clear beside a full message queue took %0d cycles, %0d beats still waiting",
             cycle - cycle_start, beat_q.size());
    if (beat_q.size() == 0)
      fail("bench: the lookups ran out before the clear ended");
    drop_queued();
    wait_sent();
    for (int t = 1; t <= 4; t++)
      modbus_response(flow, 16'(t), 8'h03);
    wait_idle(50);

    // Every key within one age sweep of its expiry
    while (flow_timeouts(SPREAD_FLOW, expired, spread_first, spread_last) < keys.size() &&
           cycle - expired <= AGE_SWEEP_LIMIT)
      wait_cycles(16);
    spread_count = flow_timeouts(SPREAD_FLOW, expired, spread_first, spread_last);
    $display("hazards: %0d of %0d keys timed out beside a flow clear under load, %0d to %0d cycles after expiry, first within %0d",
             spread_count, keys.size(), spread_first, spread_last, first_limit);
    if (spread_count != keys.size())
      fail($sformatf("%0d of %0d expired keys timed out", spread_count, keys.size()));
    else if (spread_last > AGE_SWEEP_LIMIT)
      fail($sformatf("a key timed out %0d cycles after expiry, more than one age sweep of %0d",
                     spread_last, AGE_SWEEP_LIMIT));
    reg_write(REG_TIMEOUT_MODBUS, TIMEOUT_DEFAULT);

    // Clear written while a long segment of the flow is being accepted. Its
    // first beat came before the clear, so its later beats are not held.
    flow = 152;
    message.delete();
    for (int t = 1; t <= 24; t++)
      append(message, modbus_message(16'(t), 8'h10, 250));
    send(flow, 1'b0, message);
    while (flow_beats_queued[flow] > 360)
      @(posedge core_clk);
    reg_write(REG_FLOW_CLEAR, flow);
    if (flow_beats_queued[flow] == 0)
      fail("bench: the long segment ended before the clear was written");
    while (flow_beats_queued[flow] > 0)
      @(posedge core_clk);
    sb.flow_clear(flow, cycle, now_units());
    wait_clear_done();
    for (int t = 1; t <= 24; t++)
      modbus_response(flow, 16'(t), 8'h10);
    wait_idle(50);

    // A segment held by a clear right behind a long segment of its flow,
    // while the clear still waits for that one. Its later beats carry
    // another in_tid, which ingress must ignore and still hold them.
    flow = 154;
    message.delete();
    for (int t = 1; t <= 12; t++)
      append(message, modbus_message(16'(t), 8'h10, 250));
    send(flow, 1'b0, message);
    while (flow_beats_queued[flow] > 150)
      @(posedge core_clk);
    reg_write(REG_FLOW_CLEAR, flow);
    if (flow_beats_queued[flow] == 0)
      fail("bench: the long segment ended before the clear was written");
    other.delete();
    for (int t = 1; t <= 4; t++)
      append(other, modbus_message(16'h0200 + 16'(t), 8'h03, 20));
    k = beat_q.size();
    send(flow, 1'b0, other);
    beat_q[k].clear_flow = flow;
    for (int i = k + 1; i < beat_q.size(); i++)
      beat_q[i].tid = 9'(flow + 1);
    wait_clear_done();
    for (int t = 1; t <= 12; t++)
      modbus_response(flow, 16'(t), 8'h10);
    for (int t = 1; t <= 4; t++)
      modbus_response(flow, 16'h0200 + 16'(t), 8'h03);
    checkpoint("hazards directed");

    // Random Modbus traffic, short segments, empty and dirty last beats
    sb.keep_requests = 1'b1;
    traffic_setup(40, 0);
    knob_min_beats        = 1;
    knob_max_beats        = 8;
    knob_fault_percent    = 2;
    knob_boundary_percent = 50;
    knob_dirty_percent    = 20;
    knob_junk_percent     = 2;
    gap_percent           = 20;
    gap_max               = 3;
    feeder_on             = 1'b1;
    for (int i = 0; i < 20; i++) begin
      wait_cycles(150);
      flow = traffic_flows[$urandom_range(0, traffic_flows.size() - 1)];
      push_segment(flow, $urandom_range(0, 1), empty, 0);
    end
    feeder_on = 1'b0;
    wait_sent();
    answer_all();
    flush_streams();
    checkpoint("hazards random");
  endtask

  // ==========================================================================
  // Run: registers, allow lists, Modbus errors
  // ==========================================================================

  task automatic test_registers();
    bit [31:0]   value;
    bit [11:0]   bad [$];
    int          flow;
    int          bit_index;
    int          baseline;
    byte_queue_t message;
    byte_queue_t other;
    byte_queue_t empty;
    int          cuts[$];

    // Reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0000_0001);
    reg_expect(REG_TIMEOUT_MODBUS, TIMEOUT_DEFAULT);
    reg_expect(REG_TIMEOUT_DNP3, TIMEOUT_DEFAULT);
    reg_expect(REG_TIME_SHIFT, 32'd10);
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_MODBUS_ALLOW + 12'(4 * k), 32'hFFFF_FFFF);
      reg_expect(REG_DNP3_ALLOW + 12'(4 * k), 32'hFFFF_FFFF);
    end
    reg_expect(REG_FLOW_CLEAR, 32'h0);
    check_counters("after reset");

    // Field widths
    reg_write(REG_TIMEOUT_MODBUS, 32'hFFFF_FFFF);
    reg_expect(REG_TIMEOUT_MODBUS, 32'h0007_FFFF);
    reg_write(REG_TIMEOUT_DNP3, 32'h1234_5678);
    reg_expect(REG_TIMEOUT_DNP3, 32'h0004_5678);
    for (int s = 15; s >= 0; s -= 3) begin
      reg_write(REG_TIME_SHIFT, s);
      reg_expect(REG_TIME_SHIFT, s > 12 ? 12 : s);
    end
    reg_write(REG_TIME_SHIFT, 32'h0000_0010);
    reg_expect(REG_TIME_SHIFT, 32'd12);
    reg_write(REG_TIME_SHIFT, 32'hFFFF_FFF3);
    reg_expect(REG_TIME_SHIFT, 32'd12);
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_MODBUS_ALLOW + 12'(4 * k), 32'hA5A5_0000 | k);
      reg_write(REG_DNP3_ALLOW + 12'(4 * k), 32'h5A5A_0000 | k);
    end
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_MODBUS_ALLOW + 12'(4 * k), 32'hA5A5_0000 | k);
      reg_expect(REG_DNP3_ALLOW + 12'(4 * k), 32'h5A5A_0000 | k);
      reg_write(REG_MODBUS_ALLOW + 12'(4 * k), 32'hFFFF_FFFF);
      reg_write(REG_DNP3_ALLOW + 12'(4 * k), 32'hFFFF_FFFF);
    end
    reg_write(REG_TIMEOUT_MODBUS, TIMEOUT_DEFAULT);
    reg_write(REG_TIMEOUT_DNP3, TIMEOUT_DEFAULT);
    set_time_shift(0);

    // Error responses, which change nothing
    bad = '{12'h008, 12'h00C, 12'h01C, 12'h044, 12'h048, 12'h0FC, 12'h144, 12'h200, 12'h800, 12'hFFC,
            12'h011, 12'h102, 12'h003, 12'h042, 12'h016};
    foreach (bad[i]) begin
      expect_error(1'b0, bad[i]);
      expect_error(1'b1, bad[i], 32'hFFFF_FFFF);
    end
    expect_error(1'b1, REG_ID, 32'h0);
    expect_error(1'b1, REG_STATUS, 32'h3);
    expect_error(1'b1, REG_COUNTERS, 32'h1234);
    expect_error(1'b1, REG_COUNTERS + 12'h2C, 32'h1234);
    expect_error(1'b1, REG_COUNTERS + 12'h40, 32'h1234);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_TIME_SHIFT, 32'd0);
    check_counters("after error accesses");

    // Coarser time windows
    for (int s = 4; s <= 12; s += 8) begin
      wait_idle(20);
      set_time_shift(s);
      time_step = (s == 12) ? 512 : 1;
      for (int t = 0; t < 6; t++) begin
        modbus_request(170, 16'(t + 16 * s), 8'h03);
        wait_cycles($urandom_range(10, 200));
        modbus_response(170, 16'(t + 16 * s), 8'h03);
      end
      wait_idle(20);
    end
    time_step = 1;
    set_time_shift(0);

    // Modbus allow lists in every word
    flow = 150;
    reg_write(REG_MODBUS_ALLOW, ~32'h0001_0020);
    baseline = sb.kinds[EV_NOT_ALLOWED];
    modbus_request(flow, 16'h0001, 8'h05);
    modbus_request(flow, 16'h0002, 8'h10);
    modbus_request(flow, 16'h0003, 8'h03);
    modbus_request(flow, 16'h0004, 8'h90);
    modbus_request(flow, 16'h0001, 8'h05);
    for (int k = 1; k < 4; k++) begin
      bit_index = $urandom_range(0, 31);
      wait_idle(20);
      reg_write(REG_MODBUS_ALLOW + 12'(4 * k), ~(32'h1 << bit_index));
      modbus_request(flow, 16'(16 + k), 8'(32 * k + bit_index));
      modbus_request(flow, 16'(32 + k), 8'(32 * k + (bit_index ^ 1)));
      wait_idle(20);
      reg_write(REG_MODBUS_ALLOW + 12'(4 * k), 32'hFFFF_FFFF);
    end
    wait_idle(20);
    expect_kinds(EV_NOT_ALLOWED, baseline, 6, "forbidden Modbus requests");
    for (int t = 1; t <= 4; t++)
      modbus_response(flow, 16'(t), (t == 2) ? 8'h10 : (t == 3) ? 8'h03 : (t == 4) ? 8'h90 : 8'h05);
    modbus_response(flow, 16'h0055, 8'h05);
    wait_idle(20);
    reg_write(REG_MODBUS_ALLOW, 32'hFFFF_FFFF);

    // Modbus parse errors and the segment hunt
    flow = 152;
    modbus_request(flow, 16'h0010, 8'h03);
    message = modbus_message(16'h0011, 8'h03, 6, 8'h00, 16'h0001);
    append(message, modbus_message(16'h0012, 8'h03, 6));
    send(flow, 1'b0, message);
    message = modbus_message(16'h0013, 8'h03, 6);
    send(flow, 1'b0, slice(message, 3, 12));
    modbus_request(flow, 16'h0014, 8'h03);
    send(flow, 1'b0, modbus_message(16'h0015, 8'h03, 1));
    modbus_request(flow, 16'h0016, 8'h03);
    send(flow, 1'b0, modbus_message(16'h0017, 8'h03, 255));
    modbus_request(flow, 16'h0018, 8'h03);
    send(flow, 1'b1, modbus_message(16'h0010, 8'h83, 2));
    modbus_response(flow, 16'h0014, 8'h03);
    modbus_response(flow, 16'h0016, 8'h03);
    modbus_response(flow, 16'h0018, 8'h03);
    wait_idle(50);

    // A Modbus hunt that meets DNP3 hands both directions over
    flow = 154;
    modbus_request(flow, 16'h0001, 8'h03);
    modbus_response(flow, 16'h0001, 8'h03);
    send(flow, 1'b0, modbus_message(16'h0002, 8'h03, 6, 8'h00, 16'h0100));
    dnp3_pair_request(flow, 16'h0033, 4'h7);
    message = modbus_message(16'h0002, 8'h03, 5);
    message = slice(message, 0, 7);
    append(message, dnp3_response(16'h0033, 4'h7));
    send(flow, 1'b1, message);
    wait_idle(50);

    // Header errors at every byte position of a beat, after a message that
    // ends in the same beat or in the beat before
    flow = 156;
    for (int position = 0; position < 16; position++) begin
      for (int reason = 0; reason < 4; reason++) begin
        for (int beat = 0; beat < 2; beat++) begin
          if (beat == 0 && position < 8)
            continue;
          message = modbus_message(16'(32 * position + 8 * reason + beat), 8'h03, position + 16 * beat - 6);
          case (reason)
            0:       other = modbus_message(16'h0F00, 8'h03, 6, 8'h00, 16'h0001);
            1:       other = modbus_message(16'h0F01, 8'h03, 1);
            2:       other = modbus_message(16'h0F02, 8'h03, 255);
            default: other = modbus_message(16'h0F03, 8'h83, 2);
          endcase
          append(message, other);
          send(flow, reason == 3, message);
        end
      end
    end
    wait_idle(50);

    // Segments on a flow of unknown protocol
    flow = 160;
    baseline = int'(model.count[CNT_UNKNOWN_SEGMENTS]);
    message = modbus_message(16'h0001, 8'h03, 6);
    send(flow, 1'b0, slice(message, 0, 7));
    send(flow, 1'b0, empty);
    message = dnp3_request(16'h0001, 4'h1, 8'h01);
    cuts = '{9};
    push_split(flow, 1'b0, message, cuts, 0);
    message = modbus_message(16'h0002, 8'h03, 6);
    push_segment(flow, 1'b0, message, 0, 1'b1);
    beat_q[beat_q.size() - 1].keep = 16'hFF7F;
    wait_idle(20);
    if (model.count[CNT_UNKNOWN_SEGMENTS] < baseline + 4)
      fail("bench: segments on an unknown flow were not all skipped");
    modbus_request(flow, 16'h0003, 8'h03);
    modbus_response(flow, 16'h0003, 8'h03);
    wait_idle(20);

    // Clear requests while busy
    reg_write(REG_FLOW_CLEAR, 32'd5);
    reg_read(REG_STATUS, value);
    expect_error(1'b1, REG_FLOW_CLEAR, 32'd6);
    sb.flow_clear(5, cycle, now_units());
    wait_clear_done();
    reg_expect(REG_FLOW_CLEAR, 32'd5);
    checkpoint("registers");
  endtask

  // ==========================================================================
  // Capacity measurement
  // ==========================================================================

  // Distinct random keys at the full insert rate, never answered. The keys
  // ahead of the first refused one are all held.
  task automatic test_capacity();
    bit [28:0] key;
    int        order [bit [28:0]];

    refused_keys.delete();
    while (order.num() < 2100) begin
      key = {9'($urandom_range(0, FLOWS - 1)), 4'h0, 16'($urandom)};
      if (!order.exists(key)) begin
        order[key] = order.num();
        modbus_request(key[28:20], key[15:0], 8'h03);
      end
    end
    wait_idle(50);
    if (refused_keys.size() == 0)
      $display("capacity: no TABLE_FULL after %0d requests", order.num());
    else
      $display("capacity: first TABLE_FULL with %0d entries held, %0d of %0d requests refused",
               order[refused_keys[0]], refused_keys.size(), order.num());
  endtask

  initial begin : main
    time_step     = 1;
    time_jump     = 0;
    sink_mode     = SINK_READY;
    gap_percent   = 0;
    gap_max       = 3;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed));
    apb_phase = $urandom_range(0, 9999) / 1000.0;
    time_abs  = {8'h00, 24'($urandom), 32'($urandom)};
    model = new();
    sb    = new(model);
    for (int f = 0; f < FLOWS; f++) begin
      flow_beats_queued[f] = 0;
      traffic_member[f]    = 1'b0;
      traffic_proto[f]     = 1'b0;
      stream_head[2 * f]     = 0;
      stream_head[2 * f + 1] = 0;
    end

    model_selftest();
    if (test_name == "model_selftest")
      finish_run();
    power_on();

    case (test_name)
      "workload":        test_workload();
      "latency":         test_latency();
      "reset_core":      test_reset_campaign(0);
      "reset_apb":       test_reset_campaign(1);
      "reset_both":      test_reset_campaign(2);
      "reset_handshake": test_reset_handshake();
      "stalls":          test_stalls();
      "fill":            test_fill();
      "aging":           test_aging();
      "dnp3":            test_dnp3();
      "hazards":         test_hazards();
      "registers":       test_registers();
      "capacity":        test_capacity();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
