// ============================================================================
// cdc_handshake.sv : four-phase register access between APB and core
// ============================================================================

module cdc_handshake (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        access_start,
  input  logic [6:0]  access_word,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_busy,
  output logic        access_done,
  output logic        access_abort,
  output logic [31:0] reply_data,
  output logic        reply_error,
  output logic        status_core_ready,
  output logic        status_clear_busy,

  // Core side
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        command_valid,
  output logic [6:0]  command_word,
  output logic        command_write,
  output logic [31:0] command_wdata,
  input  logic [31:0] command_read_data,
  input  logic        command_error,
  input  logic        core_ready,
  input  logic        clear_busy
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // None of them is reset. A reset synchronizer would read low for two cycles
  // after its own domain's reset, which would let the core take a stale
  // request as new, let the APB side raise a request over a high
  // acknowledge, or fail the first access after an APB reset.

  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic apb_ready_sync;

  tpe_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  tpe_sync u_apb_ready_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (apb_reset_n),
    .sync_out (apb_ready_sync)
  );

  tpe_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  tpe_sync u_core_ready_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (status_core_ready)
  );

  tpe_sync u_clear_busy_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in (clear_busy),
    .sync_out (status_clear_busy)
  );

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  logic        waiting;
  logic        pending;
  logic [6:0]  held_word;
  logic        held_write;
  logic [31:0] held_wdata;

  assign pending      = access_start | waiting;
  assign access_busy  = waiting;
  assign access_done  = request & acknowledge_sync;
  assign access_abort = waiting & !access_done & !status_core_ready;

  // A start seen at the last reset edge is kept, so that an access that
  // begins in the first cycle after reset is served normally.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      waiting <= access_start;
      request <= 1'b0;
    end else begin
      waiting <= pending & !access_done & !access_abort;
      request <= pending & !access_done & !access_abort & (request | !acknowledge_sync);
    end
  end

  always_ff @(posedge apb_clk) begin
    if (access_start) begin
      held_word  <= access_word;
      held_write <= access_write;
      held_wdata <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic        armed;
  logic        take;
  logic        performed;
  logic [31:0] held_read_data;
  logic        held_error;

  // After its reset the core takes a request only once it has seen the
  // request low, so that a request raised before the reset is never
  // performed after it.
  assign take = request_sync & apb_ready_sync & armed & !command_valid & !performed & !acknowledge;

  // The acknowledge rises one cycle after the access, so that CLEAR_BUSY,
  // which the access raises, reaches STATUS no later than the acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      armed         <= 1'b0;
      command_valid <= 1'b0;
      performed     <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      armed         <= armed | !request_sync;
      command_valid <= take;
      performed     <= command_valid;
      acknowledge   <= performed | (acknowledge & request_sync);
    end
  end

  // Request capture
  always_ff @(posedge core_clk) begin
    if (take) begin
      command_word  <= held_word;
      command_write <= held_write;
      command_wdata <= held_wdata;
    end
  end

  // Reply held until the next request
  always_ff @(posedge core_clk) begin
    if (command_valid) begin
      held_read_data <= command_read_data;
      held_error     <= command_error;
    end
  end

  assign reply_data  = held_read_data;
  assign reply_error = held_error;

endmodule
