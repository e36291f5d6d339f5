// ============================================================================
// apb_slave.sv : APB protocol, address decode, ID and STATUS
// ============================================================================

module apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // APB port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Access to the core registers
  output logic        access_start,
  output logic [6:0]  access_word,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_busy,
  input  logic        access_done,
  input  logic        access_abort,
  input  logic [31:0] reply_data,
  input  logic        reply_error,

  // Status from the core
  input  logic        status_core_ready,
  input  logic        status_clear_busy
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] BLOCK_ID            = 32'h5450_4531;

  localparam logic [9:0]  WORD_ID             = 10'h000;
  localparam logic [9:0]  WORD_STATUS         = 10'h001;
  localparam logic [9:0]  WORD_TIMEOUT_MODBUS = 10'h004;
  localparam logic [9:0]  WORD_TIME_SHIFT     = 10'h006;
  localparam logic [9:0]  WORD_MODBUS_ALLOW   = 10'h008;
  localparam logic [9:0]  WORD_FLOW_CLEAR     = 10'h010;
  localparam logic [9:0]  WORD_COUNTERS       = 10'h040;
  localparam logic [9:0]  WORD_OCCUPANCY      = 10'h050;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [9:0]  word;
  logic        aligned;
  logic        id_hit;
  logic        status_hit;
  logic        config_hit;
  logic        counter_hit;
  logic        local_read;
  logic        core_access;
  logic        setup;
  logic        stale;
  logic        ready;
  logic        error;
  logic [31:0] read_data;

  assign word        = apb_paddr[11:2];
  assign aligned     = apb_paddr[1:0] == 2'b00;
  assign id_hit      = word == WORD_ID;
  assign status_hit  = word == WORD_STATUS;
  assign config_hit  = (word >= WORD_TIMEOUT_MODBUS && word <= WORD_TIME_SHIFT)
                    || (word >= WORD_MODBUS_ALLOW && word <= WORD_FLOW_CLEAR);
  assign counter_hit = word >= WORD_COUNTERS && word <= WORD_OCCUPANCY;

  assign local_read  = aligned & (id_hit | status_hit) & !apb_pwrite;
  assign core_access = aligned & (config_hit | (counter_hit & !apb_pwrite)) & status_core_ready;

  assign setup = apb_psel & !apb_penable & !access_busy;

  // An access phase with no access behind it was left over from a reset, and
  // is ended with an error rather than performed late.
  assign stale = apb_psel & apb_penable & !access_busy & !ready;

  assign access_start = setup & core_access;
  assign access_word  = apb_paddr[8:2];
  assign access_write = apb_pwrite;
  assign access_wdata = apb_pwdata;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // These flops take no reset, so that a setup phase in the first cycle after
  // reset still completes in its first access cycle. During reset they follow
  // the idle bus, and the ready gate below masks them.
  always_ff @(posedge apb_clk) begin
    ready <= (setup & !core_access) | stale | access_done | access_abort;
    error <= (setup & !core_access & !local_read) | stale | (access_done & reply_error) | access_abort;
    if (setup & local_read) begin
      read_data <= status_hit ? {30'd0, status_clear_busy, status_core_ready} : BLOCK_ID;
    end else if (access_done) begin
      read_data <= reply_data;
    end else begin
      read_data <= '0;
    end
  end

  // Gate on the raw reset so that no transfer completes at the first reset edge
  assign apb_pready  = ready & apb_rst_n;
  assign apb_pslverr = error;
  assign apb_prdata  = read_data;

endmodule
