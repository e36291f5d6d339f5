// ============================================================================
// apb_regs.sv : APB registers, counters and their clock crossing
// ============================================================================

module apb_regs
  import tpe_pkg::COUNTERS;
(
  // APB clock and reset
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,

  // APB port
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // Core clock and reset
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // Configuration
  output logic [18:0]           timeout_modbus,
  output logic [18:0]           timeout_dnp3,
  output logic [3:0]            time_shift,
  output logic [127:0]          allow_modbus,
  output logic [127:0]          allow_dnp3,

  // Flow clear
  output logic                  clear_req,
  output logic [8:0]            clear_flow,
  input  logic                  clear_done,

  // Reset walks
  input  logic                  ctx_walk_done,
  input  logic                  table_walk_done,

  // Counters
  input  logic [2*COUNTERS-1:0] fe_count_inc,
  input  logic [2*COUNTERS-1:0] be_count_inc,
  input  logic [11:0]           occupancy
);

  // --------------------------------------------------------------------------
  // Registered resets
  // --------------------------------------------------------------------------

  logic apb_reset_n;
  logic core_reset_n;

  always_ff @(posedge apb_clk) begin
    apb_reset_n <= apb_rst_n;
  end

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // APB slave
  // --------------------------------------------------------------------------

  logic        access_start;
  logic [6:0]  access_word;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_busy;
  logic        access_done;
  logic        access_abort;
  logic [31:0] reply_data;
  logic        reply_error;
  logic        status_core_ready;
  logic        status_clear_busy;

  apb_slave u_apb_slave (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .access_start      (access_start),
    .access_word       (access_word),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_busy       (access_busy),
    .access_done       (access_done),
    .access_abort      (access_abort),
    .reply_data        (reply_data),
    .reply_error       (reply_error),
    .status_core_ready (status_core_ready),
    .status_clear_busy (status_clear_busy)
  );

  // --------------------------------------------------------------------------
  // Handshake between the clocks
  // --------------------------------------------------------------------------

  logic        command_valid;
  logic [6:0]  command_word;
  logic        command_write;
  logic [31:0] command_wdata;
  logic [31:0] command_read_data;
  logic        command_error;
  logic        core_ready;

  cdc_handshake u_cdc_handshake (
    .apb_clk           (apb_clk),
    .apb_reset_n       (apb_reset_n),
    .access_start      (access_start),
    .access_word       (access_word),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_busy       (access_busy),
    .access_done       (access_done),
    .access_abort      (access_abort),
    .reply_data        (reply_data),
    .reply_error       (reply_error),
    .status_core_ready (status_core_ready),
    .status_clear_busy (status_clear_busy),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .command_valid     (command_valid),
    .command_word      (command_word),
    .command_write     (command_write),
    .command_wdata     (command_wdata),
    .command_read_data (command_read_data),
    .command_error     (command_error),
    .core_ready        (core_ready),
    .clear_busy        (clear_req)
  );

  // --------------------------------------------------------------------------
  // Core registers and counters
  // --------------------------------------------------------------------------

  core_regs u_core_regs (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_word      (command_word),
    .command_write     (command_write),
    .command_wdata     (command_wdata),
    .command_read_data (command_read_data),
    .command_error     (command_error),
    .timeout_modbus    (timeout_modbus),
    .timeout_dnp3      (timeout_dnp3),
    .time_shift        (time_shift),
    .allow_modbus      (allow_modbus),
    .allow_dnp3        (allow_dnp3),
    .clear_req         (clear_req),
    .clear_flow        (clear_flow),
    .clear_done        (clear_done),
    .ctx_walk_done     (ctx_walk_done),
    .table_walk_done   (table_walk_done),
    .core_ready        (core_ready),
    .fe_count_inc      (fe_count_inc),
    .be_count_inc      (be_count_inc),
    .occupancy         (occupancy)
  );

endmodule
