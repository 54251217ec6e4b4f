// ===========================================================================
// ipe_handshake_core.sv : core half of the threshold and status crossing
// ===========================================================================

module ipe_handshake_core
  import ipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // From the fabric half
  input  logic        request,
  input  logic [31:0] request_word,
  input  logic        request_word_valid,

  // To the fabric half
  output logic        acknowledge,
  output logic [80:0] status_word,
  output logic        status_word_valid,
  output logic        core_running,

  // Core counters
  input  logic [31:0] event_count,
  input  logic [15:0] early_count,
  input  logic [15:0] framing_count,
  input  logic [15:0] stray_count,

  // Threshold copy
  output logic [31:0] thresholds,
  output logic        thresholds_loaded
);

  // Every register loaded from the other domain, and every register that the
  // other domain samples, has no reset. Each is masked by a valid flag of the
  // reset that can corrupt it, so a reset asserted during a load never leaves
  // a mixed word in use. A bundle word changes only while its valid flag has
  // been low for a whole cycle of its own clock and stays stable until the
  // flag is raised again, so a capture racing any reset or a stale request
  // finds either the flag low or a whole word.

  // =========================================================================
  // Request synchronizer
  // =========================================================================
  logic request_seen;

  ipe_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // =========================================================================
  // Handshake steps
  // =========================================================================
  // Capture takes the fabric bundle, commit uses it a cycle later once the
  // captured valid flag has settled, respond publishes the status bundle and
  // raises the acknowledge. The acknowledge is raised only while the request
  // is still seen: a request that the fabric withdrew in the meantime (it
  // took an acknowledge left over from a reset) gets none, so no late
  // acknowledge can be paired with the next request.
  typedef enum logic [1:0] {
    IDLE,
    COMMIT,
    RESPOND
  } step_t;

  step_t       step;
  logic        capture;
  logic [31:0] capture_word;
  logic        capture_valid;

  assign capture = (step == IDLE) && request_seen && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step              <= IDLE;
      acknowledge       <= 1'b0;
      status_word_valid <= 1'b0;
      thresholds_loaded <= 1'b0;
      core_running      <= 1'b0;
    end else begin
      core_running <= 1'b1;
      case (step)
        IDLE: begin
          if (capture) begin
            step              <= COMMIT;
            status_word_valid <= 1'b0;
          end else if (!request_seen) begin
            acknowledge <= 1'b0;
          end
        end
        COMMIT: begin
          step <= RESPOND;
          if (capture_valid) begin
            thresholds_loaded <= 1'b1;
          end
        end
        default: begin
          step              <= IDLE;
          status_word_valid <= 1'b1;
          acknowledge       <= request_seen;
        end
      endcase
    end
  end

  // =========================================================================
  // Crossing copies
  // =========================================================================
  always_ff @(posedge clk) begin
    if (capture) begin
      capture_word  <= request_word;
      capture_valid <= request_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step == COMMIT) begin
      if (capture_valid) begin
        thresholds <= capture_word;
      end
      status_word <= {thresholds_loaded | capture_valid, stray_count, framing_count, early_count, event_count};
    end
  end

endmodule
