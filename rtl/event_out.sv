// ============================================================================
// event_out.sv : event FIFO, reservation and egress
// ============================================================================

// Kept as its own hierarchy, so that the mapper times the reservation count
// alone rather than against the parser's depth.
(* keep_hierarchy *)
module event_out
  import tpe_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic [TIME_BITS-1:0]  now,

  // Matcher events and reservation
  input  logic                  event_valid,
  input  event_t                event_record,
  input  logic                  event_reserve,
  input  logic                  event_release,
  input  logic                  event_coming,
  output logic                  event_room,

  // Parser errors
  input  logic                  err_valid,
  input  event_t                err_event,
  output logic                  err_ready,

  // Reset walks
  input  logic                  table_walk_done,
  input  logic                  ctx_walk_done,

  // Egress
  output logic                  ev_tvalid,
  input  logic                  ev_tready,
  output logic [127:0]          ev_tdata,

  // Counter strobes
  output logic [2*COUNTERS-1:0] be_count_inc
);

  // The output register holds the oldest record, the ring the other seven.
  localparam int RING  = 7;
  localparam int SPACE = RING + 1;

  // --------------------------------------------------------------------------
  // Registered reset and walk state
  // --------------------------------------------------------------------------

  logic reset_n;
  logic walks_done;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      walks_done <= 1'b0;
    end else begin
      walks_done <= table_walk_done & ctx_walk_done;
    end
  end

  // --------------------------------------------------------------------------
  // Reservation
  // --------------------------------------------------------------------------

  // Counts records in the FIFO and in flight from the table. An error takes
  // a place only while one is still left for the next table operation.
  logic [3:0] reserved;
  logic [3:0] reserved_next;
  logic       pop;
  logic       error_take;

  assign pop           = ev_tvalid & ev_tready;
  assign error_take    = err_valid & err_ready;
  assign event_room    = walks_done & (reserved != 4'(SPACE));
  assign reserved_next = reserved + 4'(event_reserve) + 4'(error_take) - 4'(pop) - 4'(event_release);

  // An error is refused in the cycle in which a matcher record arrives, so
  // that the FIFO has one write port and the matcher record goes first.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reserved  <= '0;
      err_ready <= 1'b0;
    end else begin
      reserved  <= reserved_next;
      err_ready <= walks_done & ~event_coming & (reserved_next <= 4'(SPACE - 2));
    end
  end

  // --------------------------------------------------------------------------
  // Arrival
  // --------------------------------------------------------------------------

  // The spare fields are neither stored nor sent
  // verilator lint_off UNUSEDSIGNAL
  event_t arrival;
  // verilator lint_on UNUSEDSIGNAL
  logic   arrival_valid;

  always_comb begin
    arrival_valid = event_valid | error_take;
    if (event_valid) begin
      arrival = event_record;
    end else begin
      arrival            = err_event;
      arrival.event_time = now;
    end
  end

  // --------------------------------------------------------------------------
  // Output register and ring control
  // --------------------------------------------------------------------------

  logic [2:0]      ring_count;
  logic [RING-1:0] ring_read;
  logic [RING-1:0] ring_write;
  logic            head_free;
  logic            head_load;
  logic            head_from_ring;
  logic            ring_push;
  logic            ring_pop;
  event_t          ring [RING];
  event_t          ring_head;

  assign head_free      = ~ev_tvalid | ev_tready;
  assign head_from_ring = ring_count != '0;
  assign head_load      = walks_done & head_free & (head_from_ring | arrival_valid);
  assign ring_pop       = head_load & head_from_ring;
  assign ring_push      = arrival_valid & ~(head_load & ~head_from_ring);

  // ev_tvalid also falls at the first edge with core_rst_n low, one edge
  // before the registered reset, so that no event transfers at a later edge
  // of the reset.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ev_tvalid  <= 1'b0;
      ring_count <= '0;
      ring_read  <= RING'(1);
      ring_write <= RING'(1);
    end else begin
      ev_tvalid  <= core_rst_n & (head_load | (ev_tvalid & ~ev_tready));
      ring_count <= ring_count + 3'(ring_push) - 3'(ring_pop);
      if (ring_push) begin
        ring_write <= {ring_write[RING-2:0], ring_write[RING-1]};
      end
      if (ring_pop) begin
        ring_read <= {ring_read[RING-2:0], ring_read[RING-1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring entries
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < RING; e++) begin : g_ring
    logic   entry_clk;
    event_t stored;

    tpe_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (ring_push & ring_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored[127:120] <= arrival[127:120];
      stored[116:4]   <= arrival[116:4];
    end

    assign stored.spare_high = '0;
    assign stored.spare_low  = '0;

    assign ring[e] = stored;
  end

  always_comb begin
    ring_head = '0;
    for (int e = 0; e < RING; e++) begin
      if (ring_read[e]) begin
        ring_head = ring_head | ring[e];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic head_clk;

  tpe_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    ev_tdata[127:120] <= head_from_ring ? ring_head[127:120] : arrival[127:120];
    ev_tdata[116:4]   <= head_from_ring ? ring_head[116:4] : arrival[116:4];
  end

  assign ev_tdata[119:117] = '0;
  assign ev_tdata[3:0]     = '0;

  // --------------------------------------------------------------------------
  // Counter strobes
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      be_count_inc <= '0;
    end else begin
      be_count_inc                         <= '0;
      be_count_inc[2*CNT_EVENTS]           <= pop;
      be_count_inc[2*CNT_TIMEOUTS]         <= event_valid & (event_record.kind == EV_TIMEOUT);
      be_count_inc[2*CNT_TABLE_FULL]       <= event_valid & (event_record.kind == EV_TABLE_FULL);
      be_count_inc[2*CNT_DUPLICATES]       <= event_valid & (event_record.kind == EV_DUPLICATE);
      be_count_inc[2*CNT_UNMATCHED]        <= event_valid & (event_record.kind == EV_UNMATCHED);
    end
  end

endmodule
