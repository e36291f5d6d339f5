// ============================================================================
// msg_queue.sv : four-record queue in front of the table
// ============================================================================

module msg_queue
  import tpe_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Records from the extraction lanes
  input  logic [LANES-1:0]     msg_valid,
  input  msg_rec_t             msg_rec [LANES],
  output logic                 msg_ready,

  // Head to the table
  output logic                 head_valid,
  output msg_rec_t             head_rec,
  input  logic                 head_pop,

  // Flow clear
  input  logic [FLOW_BITS-1:0] clear_flow,
  output logic                 clear_flow_queued
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Registered reset
  // --------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Arriving records in stream order
  // --------------------------------------------------------------------------

  logic [LANES-1:0] taken;
  msg_rec_t         arrival [LANES];
  logic [2:0]       arrivals;

  // Lanes are packed down so that arrival 0 is the first valid lane.
  always_comb begin
    taken    = msg_valid & {LANES{msg_ready}};
    arrivals = '0;
    for (int k = 0; k < LANES; k++) begin
      arrival[k] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (taken[lane]) begin
        for (int k = 0; k < LANES; k++) begin
          if (arrivals == 3'(k)) begin
            arrival[k] = msg_rec[lane];
          end
        end
        arrivals = arrivals + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue, entry 0 is the head
  // --------------------------------------------------------------------------

  msg_rec_t   entry [DEPTH];
  logic [2:0] count;
  logic [2:0] count_next;
  msg_rec_t   entry_next [DEPTH];
  logic       pop;

  // An empty queue passes its first arrival straight to the head.
  assign head_valid = (count != '0) | (arrivals != '0);
  assign head_rec   = (count != '0) ? entry[0] : arrival[0];
  assign pop        = head_pop & head_valid;

  // Entry i takes what stood at position i + pop of the queue followed by
  // the arrivals.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = entry[i];
      for (int j = 0; j < DEPTH; j++) begin
        if ((j == i + int'(pop)) && (j < int'(count))) begin
          entry_next[i] = entry[j];
        end
      end
      for (int k = 0; k < LANES; k++) begin
        if (i + int'(pop) == int'(count) + k) begin
          entry_next[i] = arrival[k];
        end
      end
    end
    count_next = count + arrivals - 3'(pop);
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      count     <= '0;
      msg_ready <= 1'b0;
    end else begin
      count     <= count_next;
      msg_ready <= count_next <= 3'(DEPTH - LANES);
    end
  end

  // --------------------------------------------------------------------------
  // Records of the flow being cleared
  // --------------------------------------------------------------------------

  always_comb begin
    clear_flow_queued = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if ((3'(i) < count) && (entry[i].flow == clear_flow)) begin
        clear_flow_queued = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (msg_valid[lane] && (msg_rec[lane].flow == clear_flow)) begin
        clear_flow_queued = 1'b1;
      end
    end
  end

endmodule
