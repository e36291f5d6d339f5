// ============================================================================
// core_regs.sv : configuration, flow clear and register reads
// ============================================================================

module core_regs
  import tpe_pkg::COUNTERS;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  // Access from the handshake
  input  logic                  command_valid,
  input  logic [6:0]            command_word,
  input  logic                  command_write,
  input  logic [31:0]           command_wdata,
  output logic [31:0]           command_read_data,
  output logic                  command_error,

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

  // Readiness
  input  logic                  ctx_walk_done,
  input  logic                  table_walk_done,
  output logic                  core_ready,

  // Counters
  input  logic [2*COUNTERS-1:0] fe_count_inc,
  input  logic [2*COUNTERS-1:0] be_count_inc,
  input  logic [11:0]           occupancy
);

  // --------------------------------------------------------------------------
  // Register map, word offsets
  // --------------------------------------------------------------------------

  localparam logic [6:0] WORD_TIMEOUT_MODBUS = 7'h04;
  localparam logic [6:0] WORD_TIMEOUT_DNP3   = 7'h05;
  localparam logic [6:0] WORD_TIME_SHIFT     = 7'h06;
  localparam logic [6:0] WORD_MODBUS_ALLOW   = 7'h08;
  localparam logic [6:0] WORD_DNP3_ALLOW     = 7'h0C;
  localparam logic [6:0] WORD_FLOW_CLEAR     = 7'h10;
  localparam logic [6:0] WORD_COUNTERS       = 7'h40;
  localparam logic [6:0] WORD_OCCUPANCY      = 7'h50;

  localparam logic [18:0] TIMEOUT_RESET      = 19'h7A120;
  localparam logic [3:0]  TIME_SHIFT_RESET   = 4'd10;
  localparam logic [3:0]  TIME_SHIFT_MAX     = 4'd12;

  localparam int ALLOW_WORDS = 8;

  logic write_strobe;

  assign write_strobe = command_valid & command_write;

  // --------------------------------------------------------------------------
  // Core ready
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ctx_walk_done & table_walk_done;
    end
  end

  // --------------------------------------------------------------------------
  // Timeouts
  // --------------------------------------------------------------------------

  // The wide banks change only on a write, so each is clocked through its own
  // gate. The gate also opens during reset for the synchronous reset.

  logic modbus_timeout_clock;
  logic dnp3_timeout_clock;

  tpe_clock_gate u_modbus_timeout_gate (
    .clk         (core_clk),
    .enable      ((write_strobe & (command_word == WORD_TIMEOUT_MODBUS)) | !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (modbus_timeout_clock)
  );

  tpe_clock_gate u_dnp3_timeout_gate (
    .clk         (core_clk),
    .enable      ((write_strobe & (command_word == WORD_TIMEOUT_DNP3)) | !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (dnp3_timeout_clock)
  );

  always_ff @(posedge modbus_timeout_clock) begin
    if (!core_reset_n) begin
      timeout_modbus <= TIMEOUT_RESET;
    end else begin
      timeout_modbus <= command_wdata[18:0];
    end
  end

  always_ff @(posedge dnp3_timeout_clock) begin
    if (!core_reset_n) begin
      timeout_dnp3 <= TIMEOUT_RESET;
    end else begin
      timeout_dnp3 <= command_wdata[18:0];
    end
  end

  // --------------------------------------------------------------------------
  // Time shift
  // --------------------------------------------------------------------------

  logic       shift_too_large;
  logic [3:0] shift_written;

  assign shift_too_large = command_wdata > 32'(TIME_SHIFT_MAX);
  assign shift_written   = shift_too_large ? TIME_SHIFT_MAX : command_wdata[3:0];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      time_shift <= TIME_SHIFT_RESET;
    end else if (write_strobe & (command_word == WORD_TIME_SHIFT)) begin
      time_shift <= shift_written;
    end
  end

  // --------------------------------------------------------------------------
  // Allow lists
  // --------------------------------------------------------------------------

  logic [ALLOW_WORDS-1:0][31:0] allow_bank;

  for (genvar k = 0; k < ALLOW_WORDS; k++) begin : g_allow
    logic        allow_clock;
    logic [31:0] allow_word;

    tpe_clock_gate u_allow_gate (
      .clk         (core_clk),
      .enable      ((write_strobe & (command_word == WORD_MODBUS_ALLOW + 7'(k))) | !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (allow_clock)
    );

    always_ff @(posedge allow_clock) begin
      if (!core_reset_n) begin
        allow_word <= '1;
      end else begin
        allow_word <= command_wdata;
      end
    end

    assign allow_bank[k] = allow_word;
  end

  assign allow_modbus = allow_bank[3:0];
  assign allow_dnp3   = allow_bank[7:4];

  // --------------------------------------------------------------------------
  // Flow clear
  // --------------------------------------------------------------------------

  logic clear_write;

  assign clear_write   = write_strobe & (command_word == WORD_FLOW_CLEAR);
  assign command_error = clear_write & clear_req;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      clear_req  <= 1'b0;
      clear_flow <= '0;
    end else if (clear_write & !clear_req) begin
      clear_req  <= 1'b1;
      clear_flow <= command_wdata[8:0];
    end else if (clear_done) begin
      clear_req  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] counter_value;

  counter_bank u_counter_bank (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .fe_count_inc  (fe_count_inc),
    .be_count_inc  (be_count_inc),
    .read_index    (command_word[3:0]),
    .read_count    (counter_value)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (command_word[6:4] == WORD_COUNTERS[6:4]) begin
      read_value = counter_value;
    end else begin
      case (command_word)
        WORD_TIMEOUT_MODBUS     : read_value = {13'd0, timeout_modbus};
        WORD_TIMEOUT_DNP3       : read_value = {13'd0, timeout_dnp3};
        WORD_TIME_SHIFT         : read_value = {28'd0, time_shift};
        WORD_MODBUS_ALLOW       : read_value = allow_bank[0];
        WORD_MODBUS_ALLOW + 7'd1: read_value = allow_bank[1];
        WORD_MODBUS_ALLOW + 7'd2: read_value = allow_bank[2];
        WORD_MODBUS_ALLOW + 7'd3: read_value = allow_bank[3];
        WORD_DNP3_ALLOW         : read_value = allow_bank[4];
        WORD_DNP3_ALLOW + 7'd1  : read_value = allow_bank[5];
        WORD_DNP3_ALLOW + 7'd2  : read_value = allow_bank[6];
        WORD_DNP3_ALLOW + 7'd3  : read_value = allow_bank[7];
        WORD_FLOW_CLEAR         : read_value = {clear_req, 22'd0, clear_flow};
        WORD_OCCUPANCY          : read_value = {20'd0, occupancy};
        default                 : read_value = '0;
      endcase
    end
  end

  // Writes and errors read as 0
  assign command_read_data = command_write ? '0 : read_value;

endmodule
