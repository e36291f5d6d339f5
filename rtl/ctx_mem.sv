// ============================================================================
// ctx_mem.sv : flow context memory with write-back buffer
// ============================================================================

module ctx_mem (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Read for the first beat of a segment
  input  logic         read,
  input  logic [8:0]   read_flow,
  output logic [127:0] load_word,

  // Write-back of a changed context
  input  logic         push,
  input  logic [8:0]   push_flow,
  input  logic [127:0] push_word,
  output logic         push_ready,

  // Flow clear
  input  logic         clear_req,
  input  logic [8:0]   clear_flow,
  input  logic         clear_flow_live,
  output logic         clear_written,
  output logic         ctx_clear_done,

  // Reset walk
  output logic         ctx_walk_done
);

  localparam int ENTRIES = 2;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_WRITE,
    CLEAR_RELEASE
  } clear_state_t;

  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // ==========================================================================
  // Reset walk
  // ==========================================================================

  logic       walking;
  logic [7:0] walk_address;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walking       <= 1'b1;
      walk_address  <= 8'd0;
      ctx_walk_done <= 1'b0;
    end else if (walking) begin
      walk_address <= walk_address + 8'd1;
      if (walk_address == 8'd255) begin
        walking       <= 1'b0;
        ctx_walk_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Write-back buffer
  // ==========================================================================

  logic         entry_valid [ENTRIES];
  logic [8:0]   entry_flow [ENTRIES];
  logic [127:0] entry_word [ENTRIES];
  logic [ENTRIES-1:0] entry_match;
  logic [ENTRIES-1:0] entry_drain;
  logic [ENTRIES-1:0] entry_load;
  logic [1:0]   macro_read;
  logic [1:0]   macro_clear;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_match[i] = entry_valid[i] && (entry_flow[i] == push_flow);
    end
  end

  // A push overwrites the entry of its own flow, or takes a free one
  always_comb begin
    entry_load = '0;
    if (entry_match != '0) begin
      entry_load = entry_match;
    end else if (!entry_valid[0]) begin
      entry_load[0] = 1'b1;
    end else if (!entry_valid[1]) begin
      entry_load[1] = 1'b1;
    end
    entry_load = push ? entry_load : '0;
  end

  assign push_ready = (entry_match != '0) || !entry_valid[0] || !entry_valid[1];

  // Reads win the port, the clear write comes next, then one drain
  assign macro_read[0] = read && !read_flow[0];
  assign macro_read[1] = read && read_flow[0];

  always_comb begin
    entry_drain = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && !walking && (entry_drain == '0) &&
          !macro_read[entry_flow[i][0]] && !macro_clear[entry_flow[i][0]]) begin
        entry_drain[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_load[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (entry_drain[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    tpe_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [8:0]   flow_q;
    logic [127:0] word_q;

    always_ff @(posedge entry_clk) begin
      flow_q <= push_flow;
      word_q <= push_word;
    end

    assign entry_flow[i] = flow_q;
    assign entry_word[i] = word_q;
  end

  // ==========================================================================
  // Flow clear
  // ==========================================================================

  clear_state_t clear_state;
  logic         clear_buffered;

  always_comb begin
    clear_buffered = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && (entry_flow[i] == clear_flow)) begin
        clear_buffered = 1'b1;
      end
    end
    for (int m = 0; m < 2; m++) begin
      macro_clear[m] = (clear_state == CLEAR_WRITE) && (clear_flow[0] == 1'(m)) &&
                       !macro_read[m];
    end
  end

  assign clear_written = macro_clear != 2'b00;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_state    <= CLEAR_IDLE;
      ctx_clear_done <= 1'b0;
    end else begin
      ctx_clear_done <= clear_written;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_req && !walking) begin
            clear_state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (!clear_flow_live && !clear_buffered) begin
            clear_state <= CLEAR_WRITE;
          end
        end
        CLEAR_WRITE: begin
          if (clear_written) begin
            clear_state <= CLEAR_RELEASE;
          end
        end
        default: begin
          if (!clear_req) begin
            clear_state <= CLEAR_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic         macro_enable [2];
  logic         macro_write [2];
  logic [7:0]   macro_address [2];
  logic [127:0] macro_data [2];
  logic [127:0] macro_out [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_enable[m]  = 1'b0;
      macro_write[m]   = 1'b0;
      macro_address[m] = read_flow[8:1];
      macro_data[m]    = '0;
      if (walking) begin
        macro_enable[m]  = 1'b1;
        macro_write[m]   = 1'b1;
        macro_address[m] = walk_address;
      end else if (macro_read[m]) begin
        macro_enable[m] = 1'b1;
      end else if (macro_clear[m]) begin
        macro_enable[m]  = 1'b1;
        macro_write[m]   = 1'b1;
        macro_address[m] = clear_flow[8:1];
      end else begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (entry_drain[i] && (entry_flow[i][0] == 1'(m))) begin
            macro_enable[m]  = 1'b1;
            macro_write[m]   = 1'b1;
            macro_address[m] = entry_flow[i][8:1];
            macro_data[m]    = entry_word[i];
          end
        end
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    tpe_sram_256x128 u_sram (
      .clk        (core_clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (macro_data[m]),
      .read_data  (macro_out[m])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The buffer holds the newer copy of a flow until its drain, and a read of
  // the flow's macro always wins over that drain.
  logic [8:0] loaded_flow;

  always_ff @(posedge core_clk) begin
    if (read) begin
      loaded_flow <= read_flow;
    end
  end

  always_comb begin
    load_word = macro_out[loaded_flow[0]];
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && (entry_flow[i] == loaded_flow)) begin
        load_word = entry_word[i];
      end
    end
  end

endmodule
