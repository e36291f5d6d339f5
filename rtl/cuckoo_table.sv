// ============================================================================
// cuckoo_table.sv : request table, two hashes, stash and relocation
// ============================================================================

// Kept as its own hierarchy, so that the mapper times the table alone. In the
// flat netlist it sees the SRAM outputs at time zero instead of 240 ps after
// the edge, and trades the compare depth for area.
(* keep_hierarchy *)
module cuckoo_table
  import tpe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Message head
  input  logic                 head_valid,
  input  msg_rec_t             head_rec,
  output logic                 head_pop,

  // Time and age limits
  input  logic [TIME_BITS-1:0] now,
  input  logic [TIME_BITS-1:0] age_limit_modbus,
  input  logic [TIME_BITS-1:0] age_limit_dnp3,
  input  logic                 age_wrap_modbus,
  input  logic                 age_wrap_dnp3,

  // Sweep slots
  input  logic                 sweep_request,
  input  logic                 sweep_urgent,
  input  logic                 sweep_clear,
  input  logic [7:0]           sweep_word,
  input  logic                 clear_active,
  input  logic [FLOW_BITS-1:0] clear_flow,
  output logic                 slot_open,
  output logic                 sweep_grant,
  output logic                 sweep_done,
  output logic                 sweep_stay,

  // Event reservation
  input  logic                 event_room,
  output logic                 event_reserve,

  // Result
  output logic                 result_valid,
  output logic                 result_age,
  output msg_rec_t             result_rec,
  output logic [TIME_BITS-1:0] result_now,
  output logic                 result_found,
  output logic                 result_full,
  output entry_t               result_entry,

  // Status
  output logic [11:0]          occupancy,
  output logic                 table_walk_done
);

  // --------------------------------------------------------------------------
  // Constants and helpers
  // --------------------------------------------------------------------------

  localparam int SLOTS    = 8;
  localparam int KEY_BITS = FLOW_BITS + ID_BITS;

  localparam logic [63:0] MARK_BIT = 64'h0800_0000_0000_0000;

  function automatic logic [7:0] hash0(input logic [KEY_BITS-1:0] key);
    logic [31:0] padded;
    padded = {{(32-KEY_BITS){1'b0}}, key};
    return padded[7:0] ^ padded[15:8] ^ padded[23:16] ^ padded[31:24];
  endfunction

  function automatic logic [7:0] hash1(input logic [KEY_BITS-1:0] key);
    logic [7:0] result;
    result[0] = ^(key & 29'h17705EC5);
    result[1] = ^(key & 29'h02937AD0);
    result[2] = ^(key & 29'h11DC7141);
    result[3] = ^(key & 29'h1F6C2407);
    result[4] = ^(key & 29'h105CF5A0);
    result[5] = ^(key & 29'h0F0F85E4);
    result[6] = ^(key & 29'h0D9BFE82);
    result[7] = ^(key & 29'h1EC6A229);
    return result;
  endfunction

  // Each bit looks at all lower bits at once, to keep the depth at a tree
  function automatic logic [7:0] first_one(input logic [7:0] vector);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = vector[i] & ~|(vector & ((8'd1 << i) - 8'd1));
    end
    return result;
  endfunction

  function automatic logic [2:0] index_of(input logic [7:0] onehot);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        result = result | 3'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] vector);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result + 4'(vector[i]);
    end
    return result;
  endfunction

  // Unsigned a > b, combined as a tree of (greater, equal) pairs. Written
  // out because the flow maps a relational operator as a ripple.
  function automatic logic greater(
    input logic [TIME_BITS-1:0] a,
    input logic [TIME_BITS-1:0] b
  );
    logic [31:0] gt;
    logic [31:0] eq;
    gt                = '0;
    eq                = '1;
    gt[TIME_BITS-1:0] = a & ~b;
    eq[TIME_BITS-1:0] = ~(a ^ b);
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        gt[i] = gt[2*i+1] | (eq[2*i+1] & gt[2*i]);
        eq[i] = eq[2*i+1] & eq[2*i];
      end
    end
    return gt[0];
  endfunction

  // Expired when (now - issue) mod 2^20 exceeds the timeout, so when issue
  // lies in the circular range now+1 to limit, limit = now - timeout - 1.
  // The protocol bit selects the result last. Selecting the limit instead
  // would load that SRAM output with twenty muxes.
  function automatic logic expired(
    input logic                 valid,
    input logic                 timed_out,
    input logic                 proto,
    input logic [TIME_BITS-1:0] issue,
    input logic [TIME_BITS-1:0] sample,
    input logic [TIME_BITS-1:0] limit_modbus,
    input logic [TIME_BITS-1:0] limit_dnp3,
    input logic                 wrap_modbus,
    input logic                 wrap_dnp3
  );
    logic past_now;
    logic to_modbus;
    logic to_dnp3;
    logic in_modbus;
    logic in_dnp3;
    past_now  = greater(issue, sample);
    to_modbus = ~greater(issue, limit_modbus);
    to_dnp3   = ~greater(issue, limit_dnp3);
    in_modbus = wrap_modbus ? (past_now | to_modbus) : (past_now & to_modbus);
    in_dnp3   = wrap_dnp3 ? (past_now | to_dnp3) : (past_now & to_dnp3);
    return valid & (timed_out | (proto ? in_dnp3 : in_modbus));
  endfunction

  // Ones in a at least ones in b, from thermometer codes of both
  function automatic logic not_fewer(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] a_level;
    logic [3:0] b_level;
    a_level[0] = |a;
    a_level[1] = (a[0] & a[1]) | (a[0] & a[2]) | (a[0] & a[3]) | (a[1] & a[2]) | (a[1] & a[3])
               | (a[2] & a[3]);
    a_level[2] = (a[0] & a[1] & a[2]) | (a[0] & a[1] & a[3]) | (a[0] & a[2] & a[3])
               | (a[1] & a[2] & a[3]);
    a_level[3] = &a;
    b_level[0] = |b;
    b_level[1] = (b[0] & b[1]) | (b[0] & b[2]) | (b[0] & b[3]) | (b[1] & b[2]) | (b[1] & b[3])
               | (b[2] & b[3]);
    b_level[2] = (b[0] & b[1] & b[2]) | (b[0] & b[1] & b[3]) | (b[0] & b[2] & b[3])
               | (b[1] & b[2] & b[3]);
    b_level[3] = &b;
    return &(a_level | ~b_level);
  endfunction

  // --------------------------------------------------------------------------
  // Registered reset
  // --------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Reset walk
  // --------------------------------------------------------------------------

  logic       walk_active;
  logic [7:0] walk_word;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      walk_active <= 1'b1;
      walk_word   <= '0;
    end else if (walk_active) begin
      walk_word <= walk_word + 8'd1;
      if (walk_word == 8'hFF) begin
        walk_active <= 1'b0;
      end
    end
  end

  assign table_walk_done = ~walk_active;

  // --------------------------------------------------------------------------
  // Stash state
  // --------------------------------------------------------------------------

  logic [STASH_DEPTH-1:0] stash_valid;
  logic [STASH_DEPTH-1:0] stash_armed;
  entry_t                 stash_data  [STASH_DEPTH];
  logic [7:0]             stash_word0 [STASH_DEPTH];
  logic [7:0]             stash_word1 [STASH_DEPTH];

  logic [STASH_DEPTH-1:0] stash_flow_match;
  logic [STASH_DEPTH-1:0] stash_load_new;
  logic [STASH_DEPTH-1:0] stash_load_resident;

  always_comb begin
    for (int i = 0; i < STASH_DEPTH; i++) begin
      stash_flow_match[i] = stash_valid[i] & (stash_data[i].flow == clear_flow);
    end
  end

  // --------------------------------------------------------------------------
  // Slot arbitration
  // --------------------------------------------------------------------------

  logic                   op_valid;
  logic                   idle_turn_sweep;
  logic [2:0]             relocate_last;
  logic [15:0]            lfsr;

  logic [STASH_DEPTH-1:0] relocate_candidates;
  logic [STASH_DEPTH-1:0] relocate_armed;
  logic [STASH_DEPTH-1:0] relocate_rotated;
  logic [STASH_DEPTH-1:0] relocate_select;
  logic                   any_candidate;
  logic                   any_armed;
  logic                   pressure;
  logic                   relocated_last;
  logic                   message_last;
  logic                   message_ready;
  logic                   sweep_due;
  logic                   background_due;
  logic                   grant_urgent;
  logic                   grant_armed;
  logic                   grant_message;
  logic                   slot_idle;
  logic                   grant_sweep_idle;
  logic                   grant_relocate_idle;
  logic                   grant_relocate;

  // During a flow clear sweep, stash entries of the flow are held, so that
  // none moves into a word already swept. A resident of the flow can still
  // be swapped in, but its word is yet to be swept and that clear operation
  // removes it. The flow compare is registered to keep it off the address
  // path, so an entry loaded at the last write-back is held for one slot.
  logic [STASH_DEPTH-1:0] relocate_hold;

  always_ff @(posedge core_clk) begin
    relocate_hold <= stash_flow_match | stash_load_new | stash_load_resident;
  end

  always_comb begin
    relocate_candidates = stash_valid & ~(relocate_hold & {STASH_DEPTH{clear_active}});
    relocate_armed      = relocate_candidates & stash_armed;
    any_candidate       = |relocate_candidates;
    any_armed           = |relocate_armed;
    pressure            = (ones(relocate_candidates) >= 4'd4) & ~relocated_last;
    for (int i = 0; i < STASH_DEPTH; i++) begin
      relocate_rotated[i] = relocate_candidates[i] & (3'(i) > relocate_last);
    end
    if (any_armed) begin
      relocate_select = first_one(relocate_armed);
    end else if (|relocate_rotated) begin
      relocate_select = first_one(relocate_rotated);
    end else begin
      relocate_select = first_one(relocate_candidates);
    end
  end

  // A message record takes every slot but the one after another message's,
  // so a record alone in the block waits only for the operation in flight.
  // After a message, a due sweep, an armed relocation or a relocation under
  // pressure goes first, in that order. Idle slots are shared between sweep
  // and relocation in turn.
  assign slot_open           = ~walk_active & ~op_valid;
  assign message_ready       = head_valid & event_room;
  assign sweep_due           = sweep_request & sweep_urgent;
  assign background_due      = sweep_due | any_armed | pressure;
  assign grant_message       = slot_open & message_ready & ~(message_last & background_due);
  assign grant_urgent        = slot_open & sweep_due & ~grant_message;
  assign grant_armed         = slot_open & ~sweep_due & (any_armed | pressure) & ~grant_message;
  assign slot_idle           = slot_open & ~background_due & ~message_ready;
  assign grant_sweep_idle    = slot_idle & sweep_request & (idle_turn_sweep | ~any_candidate);
  assign grant_relocate_idle = slot_idle & any_candidate & ~grant_sweep_idle;
  assign grant_relocate      = grant_armed | grant_relocate_idle;

  assign head_pop      = grant_message;
  assign sweep_grant   = grant_urgent | grant_sweep_idle;
  assign event_reserve = grant_message | (sweep_grant & ~sweep_clear & event_room);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      idle_turn_sweep <= 1'b1;
      relocated_last  <= 1'b0;
      message_last    <= 1'b0;
      relocate_last   <= '0;
      lfsr            <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      if (slot_idle & sweep_request & any_candidate) begin
        idle_turn_sweep <= ~idle_turn_sweep;
      end
      if (grant_message | grant_relocate | sweep_grant) begin
        relocated_last <= grant_relocate;
        message_last   <= grant_message;
      end
      if (grant_relocate_idle | (grant_armed & ~any_armed)) begin
        relocate_last <= index_of(relocate_select);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue: hashes and stash compare
  // --------------------------------------------------------------------------

  logic [KEY_BITS-1:0]    head_key;
  logic [7:0]             issue_word0;
  logic [7:0]             issue_word1;
  logic                   issue_any;
  logic                   issue_read;
  logic                   issue_insert;
  logic                   issue_lookup;
  logic                   issue_check;
  logic                   issue_age;
  logic                   issue_clear;
  logic [7:0]             selected_word0;
  logic [7:0]             selected_word1;
  logic [STASH_DEPTH-1:0] sweep_select;
  logic [STASH_DEPTH-1:0] issue_stash_hit;
  logic [STASH_DEPTH-1:0] issue_stash_select;

  assign head_key     = {head_rec.flow, head_rec.id};
  assign issue_insert = grant_message & (head_rec.op == OP_INSERT);
  assign issue_lookup = grant_message & (head_rec.op == OP_LOOKUP);
  assign issue_check  = grant_message & (head_rec.op != OP_INSERT) & (head_rec.op != OP_LOOKUP);
  assign issue_age    = sweep_grant & ~sweep_clear;
  assign issue_clear  = sweep_grant & sweep_clear;
  assign issue_any    = grant_message | grant_relocate | sweep_grant;
  assign issue_read   = issue_insert | issue_lookup | grant_relocate | sweep_grant;
  assign sweep_select = 8'b1 << sweep_word[2:0];

  // The relocation indices are read out ahead of the grant
  always_comb begin
    selected_word0 = '0;
    selected_word1 = '0;
    for (int i = 0; i < STASH_DEPTH; i++) begin
      if (relocate_select[i]) begin
        selected_word0 = selected_word0 | stash_word0[i];
        selected_word1 = selected_word1 | stash_word1[i];
      end
    end
  end

  always_comb begin
    if (grant_message) begin
      issue_word0 = hash0(head_key);
      issue_word1 = hash1(head_key);
    end else if (grant_relocate) begin
      issue_word0 = selected_word0;
      issue_word1 = selected_word1;
    end else begin
      issue_word0 = sweep_word;
      issue_word1 = sweep_word;
    end
  end

  // One stash entry goes with every operation: the hit of a message, the
  // relocation source or the entry of the age word.
  always_comb begin
    for (int i = 0; i < STASH_DEPTH; i++) begin
      issue_stash_hit[i] = stash_valid[i] & ({stash_data[i].flow, stash_data[i].id} == head_key);
    end
    if (grant_message) begin
      issue_stash_select = issue_stash_hit;
    end else if (grant_relocate) begin
      issue_stash_select = relocate_select;
    end else begin
      issue_stash_select = sweep_select;
    end
  end

  // --------------------------------------------------------------------------
  // Operation in its write-back cycle
  // --------------------------------------------------------------------------

  logic                   op_insert;
  logic                   op_lookup;
  logic                   op_check;
  logic                   op_relocate;
  logic                   op_retire;
  logic                   op_mark;
  logic                   op_clear;
  msg_rec_t               op_rec;
  logic [7:0]             op_word0;
  logic [7:0]             op_word1;
  logic [TIME_BITS-1:0]   op_now;
  logic                   op_stash_hit;
  logic [STASH_DEPTH-1:0] op_stash_free;
  logic [STASH_DEPTH-1:0] op_stash_select;
  logic [STASH_DEPTH-1:0] op_stash_clear;
  logic [SLOTS-1:0]       op_pick;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      op_valid    <= 1'b0;
      op_insert   <= 1'b0;
      op_lookup   <= 1'b0;
      op_check    <= 1'b0;
      op_relocate <= 1'b0;
      op_retire   <= 1'b0;
      op_mark     <= 1'b0;
      op_clear    <= 1'b0;
    end else begin
      op_valid    <= issue_any;
      op_insert   <= issue_insert;
      op_lookup   <= issue_lookup;
      op_check    <= issue_check;
      op_relocate <= grant_relocate;
      op_retire   <= issue_age & event_room;
      op_mark     <= issue_age & ~event_room;
      op_clear    <= issue_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_any) begin
      op_rec          <= head_rec;
      op_word0        <= issue_word0;
      op_word1        <= issue_word1;
      op_now          <= now;
      op_stash_hit    <= grant_message & (|issue_stash_hit);
      op_stash_free   <= first_one(~stash_valid);
      op_stash_select <= issue_stash_select;
      op_stash_clear  <= stash_flow_match;
      op_pick         <= 8'b1 << lfsr[2:0];
    end
  end

  // The stash changes only in write-back cycles, so its entry is read here
  // with the select registered at issue.
  entry_t stash_entry;
  logic   stash_entry_valid;
  entry_t new_entry;
  entry_t write_entry;

  always_comb begin
    stash_entry       = '0;
    stash_entry_valid = 1'b0;
    for (int i = 0; i < STASH_DEPTH; i++) begin
      if (op_stash_select[i]) begin
        stash_entry       = stash_entry | stash_data[i];
        stash_entry_valid = stash_entry_valid | stash_valid[i];
      end
    end
    stash_entry.valid = 1'b1;
    stash_entry.spare = '0;
  end

  always_comb begin
    new_entry            = '0;
    new_entry.valid      = 1'b1;
    new_entry.dir        = op_rec.dir;
    new_entry.proto      = op_rec.proto;
    new_entry.flow       = op_rec.flow;
    new_entry.id         = op_rec.id;
    new_entry.fc         = op_rec.fc;
    new_entry.issue_time = op_now;
    write_entry          = op_insert ? new_entry : stash_entry;
  end

  // --------------------------------------------------------------------------
  // Table macros
  // --------------------------------------------------------------------------

  logic [63:0]      read_data  [SLOTS];
  logic [63:0]      write_data [SLOTS];
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] macro_enable;
  logic [SLOTS-1:0] macro_write;
  logic [7:0]       macro_word [SLOTS];

  for (genvar m = 0; m < SLOTS; m++) begin : g_slot
    if (m < 4) begin : g_word
      assign macro_word[m] = walk_active ? walk_word : (op_valid ? op_word0 : issue_word0);
    end else begin : g_word
      assign macro_word[m] = walk_active ? walk_word : (op_valid ? op_word1 : issue_word1);
    end

    assign macro_write[m]  = walk_active | slot_write[m];
    assign macro_enable[m] = walk_active | slot_write[m] | issue_read;

    tpe_sram_256x64 u_sram (
      .clk        (core_clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_word[m]),
      .write_data (write_data[m]),
      .read_data  (read_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // Slot compare and write-back
  // --------------------------------------------------------------------------

  entry_t           slot_entry [SLOTS];
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_first_free;
  logic             prefer_low;
  logic [3:0]       low_first;
  logic [3:0]       high_first;
  logic [SLOTS-1:0] slot_expired;
  logic [SLOTS-1:0] slot_first_expired;
  logic [SLOTS-1:0] slot_flow_match;
  logic [SLOTS-1:0] slot_delete;
  logic             any_free;
  logic             any_match;
  logic             any_hit;
  logic             any_expired;
  logic             stash_expired;
  logic             stash_has_free;
  logic             stash_retire;

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      slot_entry[m]      = entry_t'(read_data[m]);
      slot_valid[m]      = slot_entry[m].valid;
      slot_match[m]      = slot_valid[m]
                         & ({slot_entry[m].flow, slot_entry[m].id} == {op_rec.flow, op_rec.id});
      slot_flow_match[m] = slot_valid[m] & (slot_entry[m].flow == clear_flow);
      slot_expired[m]    = expired(slot_valid[m], slot_entry[m].timed_out, slot_entry[m].proto,
                                   slot_entry[m].issue_time, op_now, age_limit_modbus,
                                   age_limit_dnp3, age_wrap_modbus, age_wrap_dnp3);
    end
    prefer_low         = not_fewer(~slot_valid[3:0], ~slot_valid[7:4]);
    low_first          = 4'(first_one({4'b0000, ~slot_valid[3:0]}));
    high_first         = 4'(first_one({4'b0000, ~slot_valid[7:4]}));
    slot_first_free    = prefer_low ? {4'b0000, low_first} : {high_first, 4'b0000};
    slot_first_expired = first_one(slot_expired);
    any_free           = ~&slot_valid;
    any_match          = |slot_match;
    any_hit            = any_match | op_stash_hit;
    any_expired        = |slot_expired;
    stash_expired      = expired(stash_entry_valid, stash_entry.timed_out, stash_entry.proto,
                                 stash_entry.issue_time, op_now, age_limit_modbus,
                                 age_limit_dnp3, age_wrap_modbus, age_wrap_dnp3);
    stash_has_free     = |op_stash_free;
    stash_retire       = op_retire & stash_expired & ~any_expired;
  end

  // Every term is local to its macro but for the hit summary of an insert.
  // The write data never depends on the compare.
  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      slot_write[m] = (op_insert & (slot_match[m] | (~any_hit & slot_first_free[m])))
                    | (op_lookup & slot_match[m])
                    | (op_relocate & (any_free ? slot_first_free[m] : op_pick[m]))
                    | (op_retire & slot_first_expired[m])
                    | (op_mark & slot_expired[m] & ~slot_entry[m].timed_out)
                    | (op_clear & slot_flow_match[m]);
      slot_delete[m] = (op_lookup & slot_match[m])
                     | (op_retire & slot_first_expired[m])
                     | (op_clear & slot_flow_match[m]);
      write_data[m] = ({64{op_insert | op_relocate}} & write_entry)
                    | ({64{op_mark}} & (read_data[m] | MARK_BIT));
    end
  end

  // --------------------------------------------------------------------------
  // Stash update
  // --------------------------------------------------------------------------

  entry_t                 resident;
  logic [KEY_BITS-1:0]    resident_key;
  entry_t                 stash_source;
  logic [7:0]             stash_source_word0;
  logic [7:0]             stash_source_word1;
  logic [STASH_DEPTH-1:0] stash_remove;
  logic [STASH_DEPTH-1:0] stash_mark;
  logic [STASH_DEPTH-1:0] arm_candidates0;
  logic [STASH_DEPTH-1:0] arm_candidates1;
  logic [STASH_DEPTH-1:0] stash_arm;
  logic                   freed0;
  logic                   freed1;

  always_comb begin
    resident = '0;
    for (int m = 0; m < SLOTS; m++) begin
      if (op_pick[m]) begin
        resident = resident | slot_entry[m];
      end
    end
    resident_key       = {resident.flow, resident.id};
    stash_source       = op_insert ? new_entry : resident;
    stash_source_word0 = op_insert ? op_word0 : hash0(resident_key);
    stash_source_word1 = op_insert ? op_word1 : hash1(resident_key);
  end

  always_comb begin
    for (int i = 0; i < STASH_DEPTH; i++) begin
      stash_load_new[i]      = op_insert
                             & ((op_stash_hit & op_stash_select[i])
                                | (~any_hit & ~any_free & op_stash_free[i]));
      stash_load_resident[i] = op_relocate & ~any_free & op_stash_select[i];
      stash_remove[i]        = (op_lookup & op_stash_hit & op_stash_select[i])
                             | (op_relocate & any_free & op_stash_select[i])
                             | (stash_retire & op_stash_select[i])
                             | (op_clear & op_stash_clear[i]);
      stash_mark[i]          = op_mark & stash_expired & ~stash_entry.timed_out & op_stash_select[i];
      arm_candidates0[i]     = stash_valid[i] & ~stash_armed[i] & (stash_word0[i] == op_word0);
      arm_candidates1[i]     = stash_valid[i] & ~stash_armed[i] & (stash_word1[i] == op_word1);
    end
    freed0    = |slot_delete[3:0];
    freed1    = |slot_delete[7:4];
    stash_arm = (first_one(arm_candidates0) & {STASH_DEPTH{freed0}})
              | (first_one(arm_candidates1) & {STASH_DEPTH{freed1}});
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stash_valid <= '0;
      stash_armed <= '0;
    end else begin
      for (int i = 0; i < STASH_DEPTH; i++) begin
        if (stash_load_new[i] | stash_load_resident[i]) begin
          stash_valid[i] <= 1'b1;
        end else if (stash_remove[i]) begin
          stash_valid[i] <= 1'b0;
        end
        if (stash_load_new[i] | (op_relocate & op_stash_select[i])) begin
          stash_armed[i] <= 1'b0;
        end else if (stash_arm[i]) begin
          stash_armed[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < STASH_DEPTH; i++) begin
      if (stash_load_new[i] | stash_load_resident[i]) begin
        stash_data[i]  <= stash_source;
        stash_word0[i] <= stash_source_word0;
        stash_word1[i] <= stash_source_word1;
      end else if (stash_mark[i]) begin
        stash_data[i].timed_out <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result to the matcher
  // --------------------------------------------------------------------------

  logic             op_find;
  logic [SLOTS-1:0] found_slot;
  logic             found_stash;
  entry_t           found_entry;
  logic             several_expired;

  always_comb begin
    op_find     = op_insert | op_lookup;
    found_slot  = ({SLOTS{op_find}} & slot_match) | ({SLOTS{op_retire}} & slot_first_expired);
    found_stash = (op_find & op_stash_hit) | stash_retire;
    found_entry = found_stash ? stash_entry : '0;
    for (int m = 0; m < SLOTS; m++) begin
      if (found_slot[m]) begin
        found_entry = found_entry | slot_entry[m];
      end
    end
    several_expired = (any_expired & stash_expired) | (|(slot_expired & ~slot_first_expired));
  end

  // The next operation loads its registers two edges after this one, so the
  // matcher reads the record and the time straight from them.
  assign result_rec = op_rec;
  assign result_now = op_now;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      sweep_done   <= 1'b0;
      sweep_stay   <= 1'b0;
    end else begin
      result_valid <= op_insert | op_lookup | op_check | op_retire;
      sweep_done   <= op_retire | op_mark | op_clear;
      sweep_stay   <= op_retire & several_expired;
    end
  end

  always_ff @(posedge core_clk) begin
    if (op_valid) begin
      result_age   <= op_retire;
      result_found <= (op_find & any_hit) | (op_retire & (any_expired | stash_expired));
      result_full  <= op_insert & ~any_hit & ~any_free & ~stash_has_free;
      result_entry[59:0] <= found_entry[59:0];
    end
  end

  // The matcher reads neither the spare bits nor the valid bit
  assign result_entry.spare = '0;
  assign result_entry.valid = 1'b0;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  logic                   count_add;
  logic [SLOTS-1:0]       count_slot_remove;
  logic [STASH_DEPTH-1:0] count_stash_remove;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      count_add          <= 1'b0;
      count_slot_remove  <= '0;
      count_stash_remove <= '0;
      occupancy          <= '0;
    end else begin
      count_add          <= op_insert & ~any_hit & (any_free | stash_has_free);
      count_slot_remove  <= slot_delete;
      count_stash_remove <= (op_lookup | stash_retire | op_clear) ? stash_remove : '0;
      occupancy          <= occupancy + 12'(count_add) - 12'(ones(count_slot_remove))
                          - 12'(ones(count_stash_remove));
    end
  end

endmodule
