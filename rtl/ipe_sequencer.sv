// ===========================================================================
// ipe_sequencer.sv : event timer, acceptance and unit schedule
// ===========================================================================

module ipe_sequencer
  import ipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Writer and crossing
  input  logic        event_done,
  input  logic [31:0] thresholds,
  input  logic        thresholds_loaded,

  // Schedule
  output logic [12:0] phase,
  output logic        fill_bank,
  output logic        sweep_start,
  output logic        clean_start,
  output logic        param_start,
  output logic        record_load,

  // Clock gate enables
  output logic        window_sum_enable,
  output logic        neighbor_sum_enable,
  output logic        cleaning_enable,
  output logic        moments_enable,
  output logic        parameters_enable,

  // Event snapshot
  output logic [31:0] event_thresholds,
  output logic [15:0] event_number,

  // Counters
  output logic [31:0] event_count,
  output logic [15:0] early_count
);

  localparam logic [12:0] EXPIRED = 13'(EVENT_CYCLES);

  // =========================================================================
  // Event timer
  // =========================================================================
  // The writer reports an event in cycle 1, so acceptance looks at the timer
  // as it stood in cycle 0. The timer then restarts at 2 to keep phase equal
  // to the cycle number.
  logic was_expired;
  logic accept;

  assign accept = event_done & was_expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= EXPIRED;
      was_expired <= 1'b1;
    end else begin
      was_expired <= (phase == EXPIRED);
      if (accept) begin
        phase <= 13'd2;
      end else if (phase != EXPIRED) begin
        phase <= phase + 13'd1;
      end
    end
  end

  // =========================================================================
  // Acceptance
  // =========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank        <= 1'b0;
      event_thresholds <= DEFAULT_THRESHOLDS;
      event_number     <= '0;
      event_count      <= '0;
      early_count      <= '0;
    end else if (accept) begin
      fill_bank        <= ~fill_bank;
      event_thresholds <= thresholds_loaded ? thresholds : DEFAULT_THRESHOLDS;
      event_number     <= event_count[15:0];
      event_count      <= event_count + 32'd1;
    end else if (event_done) begin
      early_count      <= early_count + 16'd1;
    end
  end

  // =========================================================================
  // Start pulses and gate enables
  // =========================================================================
  // Every output is registered, so each decode uses the phase of the cycle
  // before.
  function automatic logic in_slot(input logic [12:0] value, input int first, input int last);
    return (value >= 13'(first - 1)) && (value <= 13'(last - 1));
  endfunction

  logic sweep_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start       <= 1'b0;
      clean_start       <= 1'b0;
      param_start       <= 1'b0;
      record_load       <= 1'b0;
      sweep_enable      <= 1'b0;
      cleaning_enable   <= 1'b0;
      moments_enable    <= 1'b0;
      parameters_enable <= 1'b0;
    end else begin
      sweep_start       <= (phase == 13'(SWEEP_START - 1));
      clean_start       <= (phase == 13'(CLEAN_START - 1));
      param_start       <= (phase == 13'(PARAM_START - 1));
      record_load       <= (phase == 13'(RECORD_LOAD - 1));
      sweep_enable      <= in_slot(phase, SWEEP_START - 1, SWEEP_END);
      cleaning_enable   <= in_slot(phase, SWEEP_START - 1, CLEAN_END);
      moments_enable    <= in_slot(phase, SWEEP_END, CLEAN_END);
      parameters_enable <= in_slot(phase, CLEAN_END, PARAM_END);
    end
  end

  // Both sweep units share one enable, each on its own gate
  assign window_sum_enable   = sweep_enable;
  assign neighbor_sum_enable = sweep_enable;

endmodule
