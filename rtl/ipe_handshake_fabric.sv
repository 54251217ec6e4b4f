// ===========================================================================
// ipe_handshake_fabric.sv : fabric half of the threshold and status crossing
// ===========================================================================

module ipe_handshake_fabric
  import ipe_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // Threshold register
  input  logic [31:0] thresholds,

  // To the core half
  output logic        request,
  output logic [31:0] request_word,
  output logic        request_word_valid,

  // From the core half
  input  logic        acknowledge,
  input  logic [80:0] status_word,
  input  logic        status_word_valid,
  input  logic        core_running,

  // Status copy for the registers
  output logic [31:0] event_count,
  output logic [15:0] early_count,
  output logic [15:0] framing_count,
  output logic [15:0] stray_count,
  output logic        core_reset,
  output logic        thresholds_loaded
);

  // =========================================================================
  // Synchronizers
  // =========================================================================
  // The acknowledge resets to busy, so after a fabric reset a request waits
  // for an acknowledge that was sampled low after the reset.
  logic acknowledge_seen;
  logic core_running_seen;

  ipe_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  ipe_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_running_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_running),
    .q     (core_running_seen)
  );

  // =========================================================================
  // Handshake
  // =========================================================================
  // A new request needs the acknowledge seen low in two successive cycles.
  // One low sample can be a metastable resolution taken just after a stale
  // acknowledge rose, and the second sample, a whole cycle later, shows it.
  // After a request is taken down, the acknowledge synchronizer is flushed
  // for two cycles before those samples count. With the core clock at least
  // twice the fabric clock, this outlasts any acknowledge that the core can
  // still raise for the withdrawn request, so a late acknowledge is never
  // taken for the next one.
  // While the core is seen in reset the request is dropped and the word
  // marked invalid. Once it runs again, the synchronizer is flushed in the
  // same way, as after a fabric reset, so that no sample taken before is
  // used.
  typedef enum logic [1:0] {
    WAIT_LOW,
    CONFIRM_LOW,
    LOAD,
    REQUEST
  } state_t;

  state_t     state;
  logic [1:0] settle;
  logic       ready;
  logic       load;
  logic       take;

  assign ready = core_running_seen && (settle == 2'd0);
  assign load  = ready && (state == CONFIRM_LOW) && !acknowledge_seen;
  assign take  = ready && (state == REQUEST) && acknowledge_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state              <= WAIT_LOW;
      settle             <= 2'd0;
      request            <= 1'b0;
      request_word_valid <= 1'b0;
    end else if (!core_running_seen) begin
      state              <= WAIT_LOW;
      settle             <= 2'd2;
      request            <= 1'b0;
      request_word_valid <= 1'b0;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!acknowledge_seen) begin
            state <= CONFIRM_LOW;
          end
        end
        CONFIRM_LOW: begin
          state <= acknowledge_seen ? WAIT_LOW : LOAD;
        end
        LOAD: begin
          state              <= REQUEST;
          request            <= 1'b1;
          request_word_valid <= 1'b1;
        end
        default: begin
          if (acknowledge_seen) begin
            state              <= WAIT_LOW;
            settle             <= 2'd2;
            request            <= 1'b0;
            request_word_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // The word changes one cycle after its valid flag fell and one cycle
  // before it rises again.
  always_ff @(posedge hclk) begin
    if (load) begin
      request_word <= thresholds;
    end
  end

  // =========================================================================
  // Status copy
  // =========================================================================
  // After a core reset is seen, the copy is shown again only once a bundle
  // that the core marked valid has been taken. The core clears that mark in
  // its reset, so such a bundle was built after the reset.
  logic [80:0] status_copy;
  logic        status_copy_valid;
  logic        taken;
  logic        waiting;
  logic        shown;

  always_ff @(posedge hclk) begin
    if (take) begin
      status_copy <= status_word;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_copy_valid <= 1'b0;
      taken             <= 1'b0;
      waiting           <= 1'b0;
    end else begin
      taken <= take;
      if (take) begin
        status_copy_valid <= status_word_valid;
      end
      if (!core_running_seen) begin
        waiting <= 1'b1;
      end else if (taken && status_copy_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  assign shown = status_copy_valid && !waiting;

  // Same order as the core half builds the bundle
  assign event_count       = shown ? status_copy[31:0]  : '0;
  assign early_count       = shown ? status_copy[47:32] : '0;
  assign framing_count     = shown ? status_copy[63:48] : '0;
  assign stray_count       = shown ? status_copy[79:64] : '0;
  assign thresholds_loaded = shown && status_copy[80];
  assign core_reset        = waiting;

endmodule
