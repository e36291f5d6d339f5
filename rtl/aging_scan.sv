// ============================================================================
// aging_scan.sv : timeout sweep and flow clear sweep
// ============================================================================

module aging_scan
  import tpe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // Time and timeouts
  input  logic [TIME_BITS-1:0] now,
  input  logic [18:0]          timeout_modbus,
  input  logic [18:0]          timeout_dnp3,
  output logic [TIME_BITS-1:0] age_limit_modbus,
  output logic [TIME_BITS-1:0] age_limit_dnp3,
  output logic                 age_wrap_modbus,
  output logic                 age_wrap_dnp3,

  // Sweep slots
  input  logic                 slot_open,
  input  logic                 sweep_grant,
  input  logic                 sweep_done,
  input  logic                 sweep_stay,
  output logic                 sweep_request,
  output logic                 sweep_urgent,
  output logic                 sweep_clear,
  output logic [7:0]           sweep_word,

  // Flow clear
  input  logic                 clear_req,
  input  logic                 ctx_clear_done,
  input  logic                 clear_flow_queued,
  output logic                 clear_active,
  output logic                 clear_done
);

  // --------------------------------------------------------------------------
  // Registered reset
  // --------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Age limits
  // --------------------------------------------------------------------------

  // The limit is now - timeout - 1, the last issue time that has expired.
  // It is sampled with the same now as the operation that uses it.
  always_ff @(posedge core_clk) begin
    age_limit_modbus <= now + {1'b1, ~timeout_modbus};
    age_limit_dnp3   <= now + {1'b1, ~timeout_dnp3};
    age_wrap_modbus  <= now > {1'b0, timeout_modbus};
    age_wrap_dnp3    <= now > {1'b0, timeout_dnp3};
  end

  // --------------------------------------------------------------------------
  // Slot share
  // --------------------------------------------------------------------------

  logic [3:0] slots_waited;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slots_waited <= '0;
    end else if (sweep_grant) begin
      slots_waited <= '0;
    end else if (slot_open & (slots_waited != 4'd15)) begin
      slots_waited <= slots_waited + 4'd1;
    end
  end

  // A sweep operation is due after 14 slots without one, and after 6 while a
  // flow clear sweeps. A due operation can yield one slot to a message, so
  // it starts within 16 slots, and within 8 during a clear.
  assign sweep_urgent = (slots_waited >= 4'd14) | (clear_active & (slots_waited >= 4'd6));

  // --------------------------------------------------------------------------
  // Flow clear sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CLEAR_IDLE,
    CLEAR_CONTEXT,
    CLEAR_DRAIN,
    CLEAR_SWEEP,
    CLEAR_RELEASE
  } clear_state_t;

  clear_state_t clear_state;
  logic [7:0]   clear_word;
  logic         clear_last;
  logic         age_busy;
  logic         clear_want;
  logic         age_turn;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      clear_state <= CLEAR_IDLE;
      clear_word  <= '0;
      clear_last  <= 1'b0;
      clear_done  <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_req & ctx_clear_done) begin
            clear_state <= CLEAR_DRAIN;
          end else if (clear_req) begin
            clear_state <= CLEAR_CONTEXT;
          end
        end
        CLEAR_CONTEXT: begin
          if (ctx_clear_done) begin
            clear_state <= CLEAR_DRAIN;
          end
        end
        CLEAR_DRAIN: begin
          if (!clear_flow_queued) begin
            clear_state <= CLEAR_SWEEP;
            clear_word  <= '0;
            clear_last  <= 1'b0;
          end
        end
        CLEAR_SWEEP: begin
          if (sweep_grant & sweep_clear) begin
            clear_word <= clear_word + 8'd1;
            if (clear_word == 8'hFF) begin
              clear_last <= 1'b1;
            end
          end
          if (clear_last & sweep_done) begin
            clear_done  <= 1'b1;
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

  assign clear_active = clear_state == CLEAR_SWEEP;
  assign clear_want   = clear_active & ~clear_last;

  // --------------------------------------------------------------------------
  // Age sweep
  // --------------------------------------------------------------------------

  // An age operation waits for its result, because an age retire with a
  // second expired entry keeps the sweep on the same word. While a flow clear
  // sweeps, the sweep operations alternate between clear and age, so the age
  // sweep keeps every other one; a clear operation takes the turn of an age
  // operation that still waits for its result.
  logic [7:0] age_word;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      age_word <= '0;
      age_busy <= 1'b0;
      age_turn <= 1'b0;
    end else begin
      if (sweep_grant & ~sweep_clear) begin
        age_busy <= 1'b1;
      end else if (sweep_done) begin
        age_busy <= 1'b0;
      end
      if (age_busy & sweep_done & ~sweep_stay) begin
        age_word <= age_word + 8'd1;
      end
      if (sweep_grant) begin
        age_turn <= sweep_clear;
      end
    end
  end

  assign sweep_clear   = clear_want & (age_busy | ~age_turn);
  assign sweep_word    = sweep_clear ? clear_word : age_word;
  assign sweep_request = clear_want | ~age_busy;

endmodule
