// ===========================================================================
// tb_sequencer.sv : self-checking testbench of the sequencer
// ===========================================================================

module tb_sequencer;

  import ipe_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        event_done = 1'b0;
  logic [31:0] thresholds = 32'h1234_5678;
  logic        thresholds_loaded = 1'b0;
  logic [12:0] phase;
  logic        fill_bank;
  logic        sweep_start;
  logic        clean_start;
  logic        param_start;
  logic        record_load;
  logic        window_sum_enable;
  logic        neighbor_sum_enable;
  logic        cleaning_enable;
  logic        moments_enable;
  logic        parameters_enable;
  logic [31:0] event_thresholds;
  logic [15:0] event_number;
  logic [31:0] event_count;
  logic [15:0] early_count;

  ipe_sequencer dut (.*);

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s at cycle %0d", what, cycle);
      end
    end
  endtask

  // =========================================================================
  // Reference schedule
  // =========================================================================
  // cycle_zero is cycle 0 of the latest accepted event; -1 when none is in
  // flight since reset.
  longint cycle = 0;
  longint cycle_zero = -1;
  longint last_accepted = -1;
  int     accepted = 0;
  int     dropped = 0;
  bit     expected_bank = 1'b0;

  function automatic bit in_slot(input longint first, input longint last);
    longint n;
    if (cycle_zero < 0) begin
      return 1'b0;
    end
    n = cycle - cycle_zero;
    return n >= first && n <= last;
  endfunction

  function automatic bit at(input longint n);
    return cycle_zero >= 0 && cycle - cycle_zero == n;
  endfunction

  // Registered outputs are compared in the middle of each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      check(sweep_start == at(SWEEP_START), "sweep start");
      check(clean_start == at(CLEAN_START), "cleaning start");
      check(param_start == at(PARAM_START), "parameter start");
      check(record_load == at(RECORD_LOAD), "record load");
      check(window_sum_enable == in_slot(SWEEP_START - 1, SWEEP_END), "window-sum gate");
      check(neighbor_sum_enable == in_slot(SWEEP_START - 1, SWEEP_END), "neighbor-sum gate");
      check(cleaning_enable == in_slot(SWEEP_START - 1, CLEAN_END), "cleaning gate");
      check(moments_enable == in_slot(SWEEP_END, CLEAN_END), "moments gate");
      check(parameters_enable == in_slot(CLEAN_END, PARAM_END), "parameters gate");
      check(fill_bank == expected_bank, "bank select");
      if (cycle_zero >= 0 && cycle - cycle_zero >= 2 && cycle - cycle_zero <= EVENT_CYCLES) begin
        check(phase == 13'(cycle - cycle_zero), "phase follows the cycle number");
      end
    end else begin
      check(!sweep_start && !window_sum_enable && !record_load && !parameters_enable, "quiet in reset");
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // =========================================================================
  // Stimulus
  // =========================================================================
  // An event whose last word is at the port in cycle n reports in cycle
  // n + 1. The reference decides acceptance from the spacing of cycles 0.
  task automatic complete_event(input longint last_word_cycle);
    bit accept;
    while (cycle < last_word_cycle + 1) begin
      @(negedge clk);
    end
    accept = (last_accepted < 0) || (last_word_cycle - last_accepted >= EVENT_CYCLES);
    event_done = 1'b1;
    @(negedge clk);
    event_done = 1'b0;
    if (accept) begin
      check(event_number == 16'(accepted), "event number");
      check(event_thresholds == (thresholds_loaded ? thresholds : DEFAULT_THRESHOLDS), "threshold snapshot");
      accepted++;
      last_accepted = last_word_cycle;
      cycle_zero    = last_word_cycle;
      expected_bank = ~expected_bank;
    end else begin
      dropped++;
    end
    check(event_count == 32'(accepted), "event count");
    check(early_count == 16'(dropped), "early count");
  endtask

  task automatic reset_core(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    cycle_zero    = -1;
    last_accepted = -1;
    accepted      = 0;
    dropped       = 0;
    expected_bank = 1'b0;
  endtask

  initial begin
    longint base;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // First event after reset, with the default thresholds
    base = cycle + 10;
    complete_event(base);

    // 4,095 cycles later is early, 4,096 is accepted
    thresholds_loaded = 1'b1;
    complete_event(base + 4095);
    check(dropped == 1, "event at 4,095 dropped");
    complete_event(base + 4096);
    check(accepted == 2, "event at 4,096 accepted");

    // Spacings of 4,097 to 4,099, the record of one event overlapping the
    // start of the next
    base = base + 4096;
    for (int gap = 4097; gap <= 4099; gap++) begin
      thresholds = $urandom;
      base = base + gap;
      complete_event(base);
    end
    check(accepted == 5, "events at 4,097 to 4,099 accepted");

    // A gap longer than 8,192 cycles
    base = base + 9000;
    complete_event(base);
    check(accepted == 6, "event after a long gap accepted");

    // Core reset in mid-event: the schedule stops and the timer expires, so
    // an event completing in the first cycle after reset is accepted
    repeat (1500) @(negedge clk);
    reset_core(2);
    thresholds_loaded = 1'b0;
    complete_event(cycle - 1);
    check(accepted == 1 && event_number == 16'd0, "event right after reset accepted as number 0");
    complete_event(cycle + 100);
    check(dropped == 1, "early event after reset dropped");

    // Let the last event run to its end
    repeat (EVENT_CYCLES + 10) @(negedge clk);
    check(phase == 13'(EVENT_CYCLES), "timer saturates");

    $display("sequencer: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("sequencer testbench failed");
    end
    $finish;
  end

endmodule
