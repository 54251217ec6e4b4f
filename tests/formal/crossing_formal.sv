// ===========================================================================
// crossing_formal.sv : proof harness of the handshake crossing
// ===========================================================================

// One solver step is half a period of the global clock gclk. Each domain
// clock is gclk gated by a free choice, so either clock, both or neither
// rises at each rising edge of gclk, in any pattern. Resets change on the
// falling edge of gclk, between clock edges, and are free apart from being
// asserted at power-up. Every signal that crosses passes a crossing_view,
// which makes a sample free while the signal is unsettled.
module crossing_formal #(
  // Quiet fabric cycles after which the written word must be in the core. At
  // 0 the clocks are free and the safety properties are checked; otherwise
  // only delivery is checked, under the clock ratio of the design.
  parameter int DELIVERY_CYCLES = 0,
  // Writes of the threshold register are a free choice at any fabric edge
  parameter bit FREE_WRITES = 1'b0
) (
  (* gclk *) input logic gclk,

  // Free choices
  input  logic        clk_tick,
  input  logic        hclk_tick,
  input  logic        rst_n_next,
  input  logic        hresetn_next,
  input  logic [31:0] thresholds_next,
  input  logic [31:0] counter_next,
  input  logic        request_noise,
  input  logic [31:0] request_word_noise,
  input  logic        request_word_valid_noise,
  input  logic        acknowledge_noise,
  input  logic [80:0] status_word_noise,
  input  logic        status_word_valid_noise,
  input  logic        core_running_noise,
  input  logic        write_choice
);

  // Commit step of the core half, fabric states
  localparam logic [1:0] STEP_COMMIT       = 2'd1;
  localparam logic [1:0] STATE_WAIT_LOW    = 2'd0;
  localparam logic [1:0] STATE_CONFIRM_LOW = 2'd1;
  localparam logic [1:0] STATE_REQUEST     = 2'd3;

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  logic clk_gate  = 1'b0;
  logic hclk_gate = 1'b0;
  logic rst_n     = 1'b0;
  logic hresetn   = 1'b0;
  logic clk;
  logic hclk;

  always_ff @(negedge gclk) begin
    clk_gate  <= clk_tick;
    hclk_gate <= hclk_tick;
    rst_n     <= rst_n_next;
    hresetn   <= hresetn_next;
  end

  assign clk  = gclk & clk_gate;
  assign hclk = gclk & hclk_gate;

  // =========================================================================
  // Domain sources
  // =========================================================================
  logic [31:0] thresholds;
  logic [31:0] event_count;
  logic [15:0] early_count;
  logic [15:0] framing_count;
  logic [15:0] stray_count;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      thresholds <= 32'h0258_0078;
    end else begin
      thresholds <= thresholds_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count   <= '0;
      early_count   <= '0;
      framing_count <= '0;
      stray_count   <= '0;
    end else begin
      event_count   <= counter_next;
      early_count   <= counter_next[15:0];
      framing_count <= counter_next[31:16];
      stray_count   <= ~counter_next[15:0];
    end
  end

  // =========================================================================
  // Crossing halves
  // =========================================================================
  logic        request;
  logic [31:0] request_word;
  logic        request_word_valid;
  logic        acknowledge;
  logic [80:0] status_word;
  logic        status_word_valid;
  logic        core_running;
  logic [31:0] core_thresholds;
  logic        core_thresholds_loaded;
  logic [31:0] fabric_event_count;
  logic [15:0] fabric_early_count;
  logic [15:0] fabric_framing_count;
  logic [15:0] fabric_stray_count;
  logic        fabric_core_reset;
  logic        fabric_thresholds_loaded;

  logic        request_view;
  logic [31:0] request_word_view;
  logic        request_word_valid_view;
  logic        acknowledge_view;
  logic [80:0] status_word_view;
  logic        status_word_valid_view;
  logic        core_running_view;
  logic        request_unsettled;
  logic        request_word_unsettled;
  logic        request_word_valid_unsettled;
  logic        acknowledge_unsettled;
  logic        status_word_unsettled;
  logic        status_word_valid_unsettled;
  logic        core_running_unsettled;

  ipe_handshake_core u_core (
    .clk                (clk),
    .rst_n              (rst_n),
    .request            (request_view),
    .request_word       (request_word_view),
    .request_word_valid (request_word_valid_view),
    .acknowledge        (acknowledge),
    .status_word        (status_word),
    .status_word_valid  (status_word_valid),
    .core_running       (core_running),
    .event_count        (event_count),
    .early_count        (early_count),
    .framing_count      (framing_count),
    .stray_count        (stray_count),
    .thresholds         (core_thresholds),
    .thresholds_loaded  (core_thresholds_loaded)
  );

  ipe_handshake_fabric u_fabric (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .thresholds         (thresholds),
    .request            (request),
    .request_word       (request_word),
    .request_word_valid (request_word_valid),
    .acknowledge        (acknowledge_view),
    .status_word        (status_word_view),
    .status_word_valid  (status_word_valid_view),
    .core_running       (core_running_view),
    .event_count        (fabric_event_count),
    .early_count        (fabric_early_count),
    .framing_count      (fabric_framing_count),
    .stray_count        (fabric_stray_count),
    .core_reset         (fabric_core_reset),
    .thresholds_loaded  (fabric_thresholds_loaded)
  );

  // Fabric to core
  crossing_view #(.WIDTH(1)) u_request_view (
    .gclk (gclk), .source_edge (hclk_gate), .destination_edge (clk_gate), .value (request), .noise (request_noise),
    .view (request_view), .unsettled (request_unsettled)
  );

  crossing_view #(.WIDTH(32)) u_request_word_view (
    .gclk (gclk), .source_edge (hclk_gate), .destination_edge (clk_gate), .value (request_word), .noise (request_word_noise),
    .view (request_word_view), .unsettled (request_word_unsettled)
  );

  crossing_view #(.WIDTH(1)) u_request_word_valid_view (
    .gclk (gclk), .source_edge (hclk_gate), .destination_edge (clk_gate), .value (request_word_valid), .noise (request_word_valid_noise),
    .view (request_word_valid_view), .unsettled (request_word_valid_unsettled)
  );

  // Core to fabric
  crossing_view #(.WIDTH(1)) u_acknowledge_view (
    .gclk (gclk), .source_edge (clk_gate), .destination_edge (hclk_gate), .value (acknowledge), .noise (acknowledge_noise),
    .view (acknowledge_view), .unsettled (acknowledge_unsettled)
  );

  crossing_view #(.WIDTH(81)) u_status_word_view (
    .gclk (gclk), .source_edge (clk_gate), .destination_edge (hclk_gate), .value (status_word), .noise (status_word_noise),
    .view (status_word_view), .unsettled (status_word_unsettled)
  );

  crossing_view #(.WIDTH(1)) u_status_word_valid_view (
    .gclk (gclk), .source_edge (clk_gate), .destination_edge (hclk_gate), .value (status_word_valid), .noise (status_word_valid_noise),
    .view (status_word_valid_view), .unsettled (status_word_valid_unsettled)
  );

  crossing_view #(.WIDTH(1)) u_core_running_view (
    .gclk (gclk), .source_edge (clk_gate), .destination_edge (hclk_gate), .value (core_running), .noise (core_running_noise),
    .view (core_running_view), .unsettled (core_running_unsettled)
  );

  // =========================================================================
  // Power-up
  // =========================================================================
  logic started = 1'b0;

  always_ff @(posedge gclk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n_next && !hresetn_next);
    end
  end

  // =========================================================================
  // Mixed threshold words
  // =========================================================================
  // A capture taken while the word was unsettled is marked mixed, and the
  // mark follows it into the threshold copy when it is committed.
  logic capture_mixed = 1'b0;
  logic copy_mixed    = 1'b0;

  always_ff @(posedge gclk) begin
    if (clk_gate && rst_n && u_core.capture) begin
      capture_mixed <= request_word_unsettled;
    end
    if (clk_gate && rst_n && u_core.step == STEP_COMMIT && u_core.capture_valid) begin
      copy_mixed <= capture_mixed;
    end
  end

  localparam bit SAFETY = (DELIVERY_CYCLES == 0);

  always_comb begin
    if (SAFETY && core_thresholds_loaded) begin
      assert (!copy_mixed);
    end
  end

  // =========================================================================
  // Counters from before a core reset
  // =========================================================================
  // Marks of the status bundle: built since the latest core reset began, and
  // taken while settled. The start of a core reset clears every freshness
  // mark, since whatever is held then was built before it. A low sample of
  // the reset indication taken after that start is marked through the
  // synchronizer, and the fabric has seen the latest reset once it acts on
  // such a sample.
  logic rst_n_previous = 1'b0;
  logic core_reset_start;
  logic bundle_fresh   = 1'b0;
  logic copy_fresh     = 1'b0;
  logic copy_whole     = 1'b0;
  logic sync_first_low = 1'b0;
  logic sync_low       = 1'b0;
  logic latest_seen    = 1'b0;

  assign core_reset_start = rst_n_previous && !rst_n;

  always_ff @(posedge gclk) begin
    rst_n_previous <= rst_n;

    if (core_reset_start) begin
      bundle_fresh <= 1'b0;
      copy_fresh   <= 1'b0;
      latest_seen  <= 1'b0;
    end else begin
      if (clk_gate && rst_n && u_core.step == STEP_COMMIT) begin
        bundle_fresh <= 1'b1;
      end
      if (hclk_gate && hresetn && u_fabric.take) begin
        copy_fresh <= bundle_fresh && !status_word_unsettled;
      end
      if (hclk_gate && hresetn && !u_fabric.core_running_seen && sync_low) begin
        latest_seen <= 1'b1;
      end
    end

    if (hclk_gate && hresetn && u_fabric.take) begin
      copy_whole <= !status_word_unsettled;
    end

    if (!hresetn) begin
      sync_first_low <= 1'b0;
      sync_low       <= 1'b0;
    end else if (hclk_gate) begin
      sync_first_low <= !core_running_view;
      sync_low       <= sync_first_low && !core_reset_start;
    end else if (core_reset_start) begin
      sync_first_low <= 1'b0;
      sync_low       <= 1'b0;
    end
  end

  always_comb begin
    if (SAFETY && fabric_core_reset) begin
      assert (fabric_event_count == '0 && fabric_early_count == '0 && fabric_framing_count == '0);
      assert (fabric_stray_count == '0 && !fabric_thresholds_loaded);
    end
    if (SAFETY && u_fabric.shown) begin
      assert (copy_whole);
      if (latest_seen) begin
        assert (copy_fresh);
      end
    end
  end

  // =========================================================================
  // Stale acknowledges
  // =========================================================================
  // An acknowledge is stale when it has stayed high since the fabric's latest
  // reset, or since the fabric last saw the core in reset. The mark follows
  // each sample through the synchronizer.
  logic fabric_event;
  logic acknowledge_fresh = 1'b0;
  logic stale_high        = 1'b0;
  logic sample_fresh;
  logic sync_first_fresh  = 1'b0;
  logic sync_fresh        = 1'b0;

  assign fabric_event = !hresetn || (hclk_gate && !u_fabric.core_running_seen);
  assign sample_fresh = acknowledge_view ? (acknowledge_fresh && !stale_high && !(acknowledge && fabric_event)) : 1'b1;

  always_ff @(posedge gclk) begin
    if (!acknowledge) begin
      acknowledge_fresh <= 1'b1;
    end else if (fabric_event) begin
      acknowledge_fresh <= 1'b0;
    end
    if (hclk_gate) begin
      stale_high <= 1'b0;
    end else if (acknowledge && (!acknowledge_fresh || fabric_event)) begin
      stale_high <= 1'b1;
    end
    if (fabric_event) begin
      sync_first_fresh <= 1'b0;
      sync_fresh       <= 1'b0;
    end else if (hclk_gate) begin
      sync_first_fresh <= sample_fresh;
      sync_fresh       <= sync_first_fresh;
    end
  end

  always_ff @(posedge gclk) begin
    if (SAFETY && hclk_gate && hresetn && u_fabric.take) begin
      assert (sync_fresh);
    end
  end

  // =========================================================================
  // Delivery
  // =========================================================================
  // With the clock ratio of the design, two or three core edges after each
  // fabric edge up to and including the next one, and no step without an
  // edge (time between edges is free anyway), a threshold word that
  // stays written while neither domain is reset reaches the core copy within
  // DELIVERY_CYCLES fabric cycles. The check follows the handshake only: a
  // load of the word after the quiet period began, a capture after that
  // load, and the commit of that capture with its valid flag set. The safety
  // task shows that a committed capture was settled, so the copy then holds
  // the written word.
  //
  // The delivery task sets FREE_WRITES and so cuts the threshold word from
  // its proof. No delivery check and no handshake decision reads the word,
  // so every write pattern of the real register is among the free choices.
  localparam int QUIET_WIDTH = $clog2(DELIVERY_CYCLES + 2);

  logic [2:0]             core_edges     = 3'd0;
  logic [QUIET_WIDTH-1:0] quiet_cycles   = '0;
  logic                   quiet;
  logic                   written;
  logic                   quiet_loaded   = 1'b0;
  logic                   quiet_captured = 1'b0;
  logic                   delivered      = 1'b0;

  assign quiet   = rst_n && hresetn;
  assign written = FREE_WRITES ? write_choice : (thresholds != thresholds_next);

  always_ff @(posedge gclk) begin
    if (hclk_gate) begin
      core_edges <= 3'd0;
    end else if (clk_gate && core_edges != 3'd7) begin
      core_edges <= core_edges + 3'd1;
    end
    if (!quiet || (hclk_gate && written)) begin
      quiet_cycles   <= '0;
      quiet_loaded   <= 1'b0;
      quiet_captured <= 1'b0;
      delivered      <= 1'b0;
    end else begin
      if (hclk_gate && quiet_cycles != QUIET_WIDTH'(DELIVERY_CYCLES)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end
      if (hclk_gate && u_fabric.load) begin
        quiet_loaded <= 1'b1;
      end
      if (clk_gate && u_core.capture) begin
        quiet_captured <= quiet_loaded;
      end
      if (clk_gate && u_core.step == STEP_COMMIT && u_core.capture_valid && quiet_captured) begin
        delivered <= 1'b1;
      end
    end
  end

  // =========================================================================
  // Worst-case timeline
  // =========================================================================
  // Fabric cycles after a write by which each step of the handshake has
  // happened in the slowest case, where the write follows the load of the
  // old word and the old request must finish first. Each figure is the
  // smallest that holds. The steps are proven in one assertion with the
  // delivery bound. Without them the solver has to relate the cycle count to
  // the whole handshake at once, which took from 40 minutes to over an hour.
  localparam int OLD_ACKNOWLEDGED = 4;
  localparam int OLD_ACK_SEEN     = 6;
  localparam int OLD_TAKEN        = 7;
  localparam int ACK_LOW          = 9;
  localparam int ACK_LOW_SEEN     = 11;
  localparam int CONFIRMED        = 12;
  localparam int LOADED           = 13;
  localparam int REQUESTED        = 14;
  localparam int CAPTURED         = 16;

  logic       old_request;
  logic       waiting_low;
  logic [9:0] late;

  assign old_request = !quiet_loaded && u_fabric.state == STATE_REQUEST;
  assign waiting_low = u_fabric.state == STATE_WAIT_LOW || u_fabric.state == STATE_CONFIRM_LOW;

  assign late[0] = quiet_cycles >= OLD_ACKNOWLEDGED && old_request && !u_core.acknowledge;
  assign late[1] = quiet_cycles >= OLD_ACK_SEEN && old_request && !u_fabric.acknowledge_seen;
  assign late[2] = quiet_cycles >= OLD_TAKEN && !quiet_loaded && !waiting_low;
  assign late[3] = quiet_cycles >= ACK_LOW && !quiet_loaded && u_core.acknowledge;
  assign late[4] = quiet_cycles >= ACK_LOW_SEEN && !quiet_loaded && u_fabric.acknowledge_seen;
  assign late[5] = quiet_cycles >= CONFIRMED && !quiet_loaded && u_fabric.state != STATE_CONFIRM_LOW;
  assign late[6] = quiet_cycles >= LOADED && !quiet_loaded;
  assign late[7] = quiet_cycles >= REQUESTED && !delivered && u_fabric.state != STATE_REQUEST;
  assign late[8] = quiet_cycles >= CAPTURED && !delivered && !quiet_captured;
  assign late[9] = quiet_cycles >= DELIVERY_CYCLES && !delivered;

`ifdef COVER
  // =========================================================================
  // Reachability
  // =========================================================================
  logic fabric_reset_seen = 1'b0;

  always_ff @(posedge gclk) begin
    if (started && !hresetn) begin
      fabric_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (core_thresholds_loaded && core_thresholds == thresholds && thresholds != 32'h0258_0078);
    cover (u_fabric.shown && latest_seen && fabric_reset_seen);
    cover (clk_gate && rst_n && u_core.capture && !request_word_valid_view);
    cover (hclk_gate && hresetn && u_fabric.take && latest_seen && fabric_reset_seen);
  end
`endif

  if (DELIVERY_CYCLES > 0) begin : g_delivery
    always_ff @(posedge gclk) begin
      if (started && hclk_gate) begin
        assume (core_edges + 3'(clk_gate) >= 3'd2 && core_edges + 3'(clk_gate) <= 3'd3);
      end
      if (started && clk_gate && !hclk_gate) begin
        assume (core_edges <= 3'd2);
      end
      assume (clk_gate || hclk_gate);
    end

    always_comb begin
      if (quiet) begin
        assert (late == '0);
      end
`ifdef COVER
      cover (quiet && quiet_cycles == QUIET_WIDTH'(DELIVERY_CYCLES) && delivered && core_thresholds == thresholds && thresholds != 32'h0258_0078);
`endif
    end
  end

endmodule
