// ============================================================================
// tpe_tb_pkg.sv : scoreboard and message builders of the tpe testbench
// ============================================================================

package tpe_tb_pkg;

  import tpe_model_pkg::*;

  // --------------------------------------------------------------------------
  // Message builders
  // --------------------------------------------------------------------------

  function automatic void append(ref byte_queue_t to, input byte_queue_t from);
    foreach (from[i])
      to.push_back(from[i]);
  endfunction

  function automatic byte_queue_t slice(byte_queue_t q, int from, int to);
    byte_queue_t part;
    for (int i = from; i < to && i < q.size(); i++)
      part.push_back(q[i]);
    return part;
  endfunction

  function automatic byte_queue_t random_bytes(int count);
    byte_queue_t q;
    for (int i = 0; i < count; i++)
      q.push_back(8'($urandom));
    return q;
  endfunction

  // length is the MBAP length field: unit, function code and length - 2 more bytes
  function automatic byte_queue_t modbus_message(bit [15:0] tid, bit [7:0] fc, int length,
                                                 bit [7:0] first_data = 8'h00,
                                                 bit [15:0] protocol_id = 16'h0000,
                                                 bit [7:0] unit = 8'h01);
    byte_queue_t m;
    bit [15:0]   length_field;
    length_field = length[15:0];
    m.push_back(tid[15:8]);
    m.push_back(tid[7:0]);
    m.push_back(protocol_id[15:8]);
    m.push_back(protocol_id[7:0]);
    m.push_back(length_field[15:8]);
    m.push_back(length_field[7:0]);
    m.push_back(unit);
    m.push_back(fc);
    for (int i = 0; i < length - 2; i++)
      m.push_back(i == 0 ? first_data : 8'($urandom));
    return m;
  endfunction

  // A bad_block of k spoils the CRC of data block k
  function automatic byte_queue_t dnp3_frame(bit [7:0] control, bit [15:0] destination,
                                             bit [15:0] source, byte_queue_t user,
                                             bit bad_link = 1'b0, int bad_block = -1,
                                             int length_field = -1);
    byte_queue_t frame;
    byte_queue_t part;
    bit [15:0]   crc;
    int          length;
    length = (length_field >= 0) ? length_field : 5 + user.size();
    part.push_back(8'h05);
    part.push_back(8'h64);
    part.push_back(length[7:0]);
    part.push_back(control);
    part.push_back(destination[7:0]);
    part.push_back(destination[15:8]);
    part.push_back(source[7:0]);
    part.push_back(source[15:8]);
    crc = dnp3_crc(part) ^ (bad_link ? 16'h0040 : 16'h0000);
    append(frame, part);
    frame.push_back(crc[7:0]);
    frame.push_back(crc[15:8]);
    for (int b = 0; b * 16 < user.size(); b++) begin
      part.delete();
      for (int k = b * 16; k < user.size() && k < b * 16 + 16; k++)
        part.push_back(user[k]);
      crc = dnp3_crc(part) ^ (b == bad_block ? 16'h8001 : 16'h0000);
      append(frame, part);
      frame.push_back(crc[7:0]);
      frame.push_back(crc[15:8]);
    end
    return frame;
  endfunction

  function automatic byte_queue_t dnp3_user(bit [7:0] transport, bit [7:0] app_control,
                                            bit [7:0] fc, byte_queue_t rest);
    byte_queue_t u;
    u.push_back(transport);
    u.push_back(app_control);
    u.push_back(fc);
    append(u, rest);
    return u;
  endfunction

  localparam bit [7:0]  DNP3_FROM_MASTER     = 8'hC4;
  localparam bit [7:0]  DNP3_FROM_OUTSTATION = 8'h44;
  localparam bit [15:0] DNP3_MASTER          = 16'h0003;

  function automatic byte_queue_t dnp3_request(bit [15:0] outstation, bit [3:0] app_sequence,
                                               bit [7:0] fc, int object_bytes = 3,
                                               bit app_first = 1'b1, bit transport_first = 1'b1);
    bit [7:0] transport;
    bit [7:0] app_control;
    transport   = {1'b1, transport_first, 6'($urandom)};
    app_control = {app_first, 1'b1, 2'b00, app_sequence};
    return dnp3_frame(DNP3_FROM_MASTER, outstation, DNP3_MASTER,
                      dnp3_user(transport, app_control, fc, random_bytes(object_bytes)));
  endfunction

  function automatic byte_queue_t dnp3_response(bit [15:0] outstation, bit [3:0] app_sequence,
                                                bit [7:0] iin2 = 8'h00, int object_bytes = 6,
                                                bit [7:0] fc = 8'h81, bit app_first = 1'b1);
    byte_queue_t rest;
    rest.push_back(8'h00);
    rest.push_back(iin2);
    append(rest, random_bytes(object_bytes));
    return dnp3_frame(DNP3_FROM_OUTSTATION, DNP3_MASTER, outstation,
                      dnp3_user({2'b11, 6'($urandom)}, {app_first, 1'b1, 2'b00, app_sequence}, fc, rest));
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  // Matcher events of one flow leave in table order, so the records of a flow
  // are resolved lazily: a silent record is applied only when a later event
  // or the final drain shows that it has been performed. TIMEOUT and
  // TABLE_FULL are taken as they come and checked for legality.
  class tpe_scoreboard;
    tpe_model      model;
    record_t       pending [FLOWS][$];
    parse_event_t  parse_expect [FLOWS][$];
    int            pending_inserts;
    int            pending_lookups;
    longint        transfers[$];

    int            errors;
    int            error_prints;
    int            kinds [16];
    int            late_kinds [16];
    int            records_total;
    bit            keep_requests;
    record_t       requests_seen[$];

    bit            measure;
    int            latency_limit;
    int            latency_max;
    int            latency_samples;
    int            latency_max_all;

    function new(tpe_model m);
      model           = m;
      errors          = 0;
      error_prints    = 0;
      records_total   = 0;
      keep_requests   = 1'b0;
      measure         = 1'b0;
      latency_limit   = 0;
      latency_max     = 0;
      latency_samples = 0;
      latency_max_all = 0;
      foreach (kinds[k]) begin
        kinds[k]      = 0;
        late_kinds[k] = 0;
      end
      reset();
    endfunction

    function void error(string text);
      errors++;
      if (error_prints < 40)
        $display("[%0t] BENCH ERROR: %s", $time, text);
      error_prints++;
    endfunction

    function void reset();
      for (int f = 0; f < FLOWS; f++) begin
        pending[f].delete();
        parse_expect[f].delete();
      end
      pending_inserts = 0;
      pending_lookups = 0;
      transfers.delete();
      requests_seen.delete();
      model.reset();
    endfunction

    // Time units change scale with TIME_SHIFT
    function void rescale();
      transfers.delete();
    endfunction

    // New records and parser events of the last beat
    function void collect();
      record_t      r;
      parse_event_t p;
      while (model.records.size() > 0) begin
        r = model.records.pop_front();
        pending[r.flow].push_back(r);
        records_total++;
        if (r.op == OP_INSERT) begin
          pending_inserts++;
          if (keep_requests)
            requests_seen.push_back(r);
        end
        if (r.op == OP_LOOKUP)
          pending_lookups++;
      end
      while (model.errors.size() > 0) begin
        p = model.errors.pop_front();
        parse_expect[p.ev.flow].push_back(p);
      end
    endfunction

    function void flow_clear(int flow, longint cycle, longint now);
      record_t r;
      r.op      = OP_CLEAR;
      r.proto   = 1'b0;
      r.dir     = 1'b0;
      r.id      = '0;
      r.fc      = '0;
      r.detail  = '0;
      r.allowed = 1'b1;
      r.flow    = flow;
      r.cycle   = cycle;
      r.time_lo = now;
      r.time_hi = now;
      pending[flow].push_back(r);
      model.clear_flow_context(flow);
    endfunction

    function record_t pop_pending(int flow);
      record_t r;
      r = pending[flow].pop_front();
      if (r.op == OP_INSERT)
        pending_inserts--;
      if (r.op == OP_LOOKUP)
        pending_lookups--;
      return r;
    endfunction

    function bit predict_head(int flow, output tpe_event_t want, output bit may_refuse,
                              output bit has_entry, output entry_t old);
      return model.predict(pending[flow][0], model.entries.num() + pending_inserts - 1,
                           pending_lookups > 0, want, may_refuse, has_entry, old);
    endfunction

    // ------------------------------------------------------------------------
    // Time fields
    // ------------------------------------------------------------------------

    // Finds the value in [low, high] whose low 20 bits equal field.
    // Returns 0 when there is none, 2 when the window is too wide to tell.
    function int resolve(bit [19:0] field, longint low, longint high, output longint value);
      longint offset;
      offset = (longint'(field) - low) & longint'(TIME_MASK);
      value  = low + offset;
      if (value > high)
        return 0;
      return (high - low > longint'(TIME_MASK)) ? 2 : 1;
    endfunction

    function bit may_have_expired(entry_t e, longint now);
      return now - e.issue_lo > longint'(model.cfg.timeout[e.proto]);
    endfunction

    function void check_times(tpe_event_t e, longint low, longint high, bit has_entry, entry_t old);
      longint event_abs;
      longint issue_abs;
      longint issue_high;
      int     event_found;
      int     issue_found;

      event_found = resolve(e.event_time, low, high, event_abs);
      if (event_found == 0)
        error($sformatf("event_time outside [%0h, %0h]: %s", low, high, describe(e)));
      if (!has_entry) begin
        if (e.latency != 0 || e.issue_time != 0)
          error($sformatf("latency or issue_time not 0: %s", describe(e)));
        return;
      end

      issue_high  = (event_found != 0 && old.issue_hi > event_abs) ? event_abs : old.issue_hi;
      issue_found = resolve(e.issue_time, old.issue_lo, issue_high, issue_abs);
      if (issue_found == 0)
        error($sformatf("issue_time outside [%0h, %0h]: %s", old.issue_lo, issue_high, describe(e)));

      if (e.late) begin
        if (e.latency != 20'hFFFFF)
          error($sformatf("late event without latency 0xFFFFF: %s", describe(e)));
        return;
      end
      if (e.latency != ((e.event_time - e.issue_time) & 20'hFFFFF))
        error($sformatf("latency is not event_time - issue_time: %s", describe(e)));
      else if (event_found == 1 && issue_found == 1 && event_abs - issue_abs != longint'(e.latency))
        error($sformatf("latency %0d but the request is %0d units old: %s",
                        e.latency, event_abs - issue_abs, describe(e)));
    endfunction

    // ------------------------------------------------------------------------
    // Observed events
    // ------------------------------------------------------------------------

    function void observe(tpe_event_t e, longint present_cycle, longint now);
      longint made_low;
      model.count[CNT_EVENTS]++;
      kinds[e.kind]++;
      if (e.late)
        late_kinds[e.kind]++;

      // An event made at t has at most FIFO depth plus pipeline ahead of it,
      // so the event 24 places earlier had left by t.
      made_low = (transfers.size() >= 24) ? transfers[transfers.size() - 24] : 0;
      transfers.push_back(now);
      if (transfers.size() > 32)
        void'(transfers.pop_front());

      if (e.spare_high != 0 || e.spare_low != 0)
        error($sformatf("spare bits set: %s", describe(e)));

      case (e.kind)
        EV_PARSE_ERROR, EV_CRC_ERROR:
          observe_parser(e, now);
        EV_TIMEOUT:
          observe_timeout(e, now, made_low);
        EV_PAIRED, EV_EXCEPTION, EV_FC_MISMATCH, EV_UNMATCHED, EV_DUPLICATE, EV_NOT_ALLOWED, EV_TABLE_FULL:
          observe_message(e, present_cycle, now);
        default:
          error($sformatf("unknown event kind: %s", describe(e)));
      endcase
    endfunction

    function void observe_parser(tpe_event_t e, longint now);
      parse_event_t p;
      tpe_event_t   got;
      if (parse_expect[e.flow].size() == 0) begin
        error($sformatf("unexpected %s", describe(e)));
        return;
      end
      p              = parse_expect[e.flow].pop_front();
      got            = e;
      got.event_time = 0;
      if (got != p.ev)
        error($sformatf("parser event mismatch\n      got  %s\n      want %s", describe(e), describe(p.ev)));
      check_times(e, p.time_lo, now, 1'b0, '{default: 0});
    endfunction

    function void observe_message(tpe_event_t e, longint present_cycle, longint now);
      int         f;
      record_t    r;
      tpe_event_t want;
      tpe_event_t full;
      tpe_event_t got;
      bit         expected;
      bit         may_refuse;
      bit         has_entry;
      entry_t     old;
      int         latency;

      f = e.flow;
      forever begin
        if (pending[f].size() == 0) begin
          error($sformatf("unexpected %s", describe(e)));
          return;
        end
        r = pending[f][0];
        if (r.op == OP_CLEAR) begin
          model.perform(r, 1'b0, now);
          void'(pop_pending(f));
          continue;
        end
        expected = predict_head(f, want, may_refuse, has_entry, old);

        if (may_refuse && e.kind == EV_TABLE_FULL) begin
          model.table_full_event(r, full);
          got            = e;
          got.event_time = 0;
          if (got == full) begin
            check_times(e, r.time_lo, now, 1'b0, old);
            model.perform(r, 1'b1, now);
            void'(pop_pending(f));
            return;
          end
        end

        if (!expected) begin
          model.perform(r, 1'b0, now);
          void'(pop_pending(f));
          continue;
        end

        compare_message(e, want, r, has_entry, old, now);
        model.perform(r, want.kind == EV_TABLE_FULL, now);
        void'(pop_pending(f));
        if (r.op == OP_LOOKUP) begin
          latency = int'(present_cycle - r.cycle);
          if (latency > latency_max_all)
            latency_max_all = latency;
          if (measure) begin
            latency_samples++;
            if (latency > latency_max)
              latency_max = latency;
            if (latency_limit > 0 && latency > latency_limit)
              error($sformatf("event presented %0d cycles after its header, above %0d: %s",
                              latency, latency_limit, describe(e)));
          end
        end
        return;
      end
    endfunction

    function void compare_message(tpe_event_t e, tpe_event_t want, record_t r, bit has_entry,
                                  entry_t old, longint now);
      tpe_event_t got;
      bit         pairing;

      pairing = want.kind inside {EV_PAIRED, EV_EXCEPTION, EV_FC_MISMATCH};
      if (e.late && (pairing || want.kind == EV_DUPLICATE)) begin
        if (!may_have_expired(old, now))
          error($sformatf("late = 1 on a request that cannot have timed out: %s", describe(e)));
        want.late = 1'b1;
      end

      got            = e;
      got.latency    = 0;
      got.issue_time = 0;
      got.event_time = 0;
      if (got != want) begin
        error($sformatf("event mismatch on flow %0d\n      got  %s\n      want %s", e.flow, describe(e), describe(want)));
        return;
      end
      check_times(e, r.time_lo, now, has_entry && (pairing || want.kind == EV_DUPLICATE), old);
    endfunction

    function void observe_timeout(tpe_event_t e, longint now, longint made_low);
      int         f;
      bit [28:0]  key;
      entry_t     old;
      tpe_event_t want;
      tpe_event_t got;
      bit         expected;
      bit         may_refuse;
      bit         has_entry;

      f   = e.flow;
      key = model.key_of(f, e.id);
      forever begin
        if (model.entries.exists(key)) begin
          old              = model.entries[key];
          want             = '0;
          want.kind        = EV_TIMEOUT;
          want.proto       = old.proto;
          want.dir         = old.dir;
          want.late        = e.late;
          want.flow        = e.flow;
          want.id          = e.id;
          want.req_fc      = old.fc;
          got            = e;
          got.latency    = 0;
          got.issue_time = 0;
          got.event_time = 0;
          if (got != want)
            error($sformatf("TIMEOUT mismatch\n      got  %s\n      want %s", describe(e), describe(want)));
          if (!may_have_expired(old, now))
            error($sformatf("TIMEOUT of a request that cannot have timed out: %s", describe(e)));
          if (!e.late && e.latency <= model.cfg.timeout[old.proto])
            error($sformatf("TIMEOUT latency not above the timeout %0d: %s", model.cfg.timeout[old.proto], describe(e)));
          check_times(e, made_low > old.issue_lo ? made_low : old.issue_lo, now, 1'b1, old);
          model.retire(key);
          return;
        end

        if (pending[f].size() == 0) begin
          error($sformatf("TIMEOUT of no outstanding request: %s", describe(e)));
          return;
        end
        if (pending[f][0].op != OP_CLEAR) begin
          expected = predict_head(f, want, may_refuse, has_entry, old);
          if (expected) begin
            error($sformatf("TIMEOUT ahead of an expected event\n      got  %s\n      want %s", describe(e), describe(want)));
            return;
          end
        end
        model.perform(pending[f][0], 1'b0, now);
        void'(pop_pending(f));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Quiet points
    // ------------------------------------------------------------------------

    // At a quiet point every pending record has been performed
    function void settle(longint now);
      for (int f = 0; f < FLOWS; f++)
        foreach (pending[f][i])
          if (pending[f][i].time_hi > now)
            pending[f][i].time_hi = now;
    endfunction

    // Every record still pending must be silent by now
    function void drain(longint now);
      tpe_event_t want;
      bit         expected;
      bit         may_refuse;
      bit         has_entry;
      entry_t     old;
      for (int f = 0; f < FLOWS; f++) begin
        while (pending[f].size() > 0) begin
          expected = 1'b0;
          want     = '0;
          if (pending[f][0].op != OP_CLEAR)
            expected = predict_head(f, want, may_refuse, has_entry, old);
          if (expected)
            error($sformatf("missing event: %s", describe(want)));
          model.perform(pending[f][0], expected && want.kind == EV_TABLE_FULL, now);
          void'(pop_pending(f));
        end
        foreach (parse_expect[f][i])
          error($sformatf("missing event: %s", describe(parse_expect[f][i].ev)));
        parse_expect[f].delete();
      end
    endfunction

    function int overdue(longint now, longint slack);
      int count;
      count = 0;
      foreach (model.entries[k])
        if (now - model.entries[k].issue_hi > longint'(model.cfg.timeout[model.entries[k].proto]) + slack)
          count++;
      return count;
    endfunction

    // Entries older than their timeout plus slack must have been retired
    function void check_overdue(longint now, longint slack);
      int shown;
      shown = 0;
      foreach (model.entries[k]) begin
        if (now - model.entries[k].issue_hi > longint'(model.cfg.timeout[model.entries[k].proto]) + slack) begin
          if (shown < 5)
            error($sformatf("no TIMEOUT for flow %0d id %05h, issued by %0h, now %0h",
                            k[28:20], k[19:0], model.entries[k].issue_hi, now));
          else
            errors++;
          shown++;
        end
      end
    endfunction
  endclass

endpackage
