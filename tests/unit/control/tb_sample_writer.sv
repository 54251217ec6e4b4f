// ===========================================================================
// tb_sample_writer.sv : self-checking testbench of the sample writer
// ===========================================================================

module tb_sample_writer;

  import ipe_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic [63:0] smp_data = '0;
  logic [2:0]  wr_en;
  logic [9:0]  wr_addr;
  logic [63:0] wr_data;
  logic        event_done;
  logic [15:0] framing_count;
  logic [15:0] stray_count;

  ipe_sample_writer dut (.*);

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // =========================================================================
  // Write monitor
  // =========================================================================
  // Every written word must carry its own pixel and word index, which the
  // stimulus encodes in the data: {tag, pixel, word}.
  int          writes = 0;
  int          bad_writes = 0;
  int          done_pulses = 0;
  longint      cycle = 0;
  longint      done_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && wr_en != 3'b000) begin
      writes++;
      if (!$onehot(wr_en) || wr_data[25:16] != wr_addr || wr_en != 3'(1 << wr_data[1:0])) begin
        bad_writes++;
      end
    end
    if (rst_n && event_done) begin
      done_pulses++;
      done_cycle = cycle;
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================
  longint last_word_cycle;

  task automatic send_word(input bit start, input int pixel, input int word, input int gap);
    repeat (gap) begin
      @(negedge clk);
      smp_valid = 1'b0;
      smp_start = $urandom;
      smp_data  = {$urandom, $urandom};
    end
    @(negedge clk);
    smp_valid = 1'b1;
    smp_start = start;
    smp_data  = {32'hABCD_0000, 6'd0, 10'(pixel), 14'd0, 2'(word)};
    last_word_cycle = cycle;
  endtask

  task automatic send_event(input int words, input bit gaps);
    for (int i = 0; i < words; i++) begin
      send_word(i == 0, i / 3, i % 3, gaps ? ($urandom_range(0, 7) == 0 ? $urandom_range(1, 3) : 0) : 0);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      smp_valid = 1'b0;
      smp_start = 1'b0;
    end
  endtask

  initial begin
    int expected_writes;

    // Reset, then a start word in the first cycle after it
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    send_event(EVENT_WORDS, 1'b0);
    idle(3);
    check(done_pulses == 1, "one completion for a whole event");
    check(done_cycle == last_word_cycle + 1, "completion in cycle 1");
    check(writes == EVENT_WORDS, "every word written");
    check(bad_writes == 0, "word written to its pixel and macro");

    // Gaps inside an event do not change the completion cycle
    send_event(EVENT_WORDS, 1'b1);
    idle(3);
    check(done_pulses == 2, "completion with gaps");
    check(done_cycle == last_word_cycle + 1, "completion in cycle 1 with gaps");

    // Stray words are counted and not written
    expected_writes = writes;
    for (int i = 0; i < 5; i++) begin
      send_word(1'b0, 7, 1, 0);
    end
    idle(2);
    check(stray_count == 16'd5, "stray words counted");
    check(writes == expected_writes, "stray words not written");

    // A start word inside an event abandons it
    send_event(100, 1'b0);
    send_event(EVENT_WORDS, 1'b0);
    idle(3);
    check(framing_count == 16'd1, "framing error counted");
    check(done_pulses == 3, "new event completes after a framing error");

    // A start word as the 3,072nd word abandons the event
    send_event(EVENT_WORDS - 1, 1'b0);
    send_word(1'b1, 0, 0, 0);
    idle(3);
    check(framing_count == 16'd2, "start word as the last word is a framing error");
    check(done_pulses == 3, "no completion for the abandoned event");
    for (int i = 1; i < EVENT_WORDS - 1; i++) begin
      send_word(1'b0, i / 3, i % 3, 0);
    end
    idle(2);
    check(done_pulses == 3, "event opened by the late start word still needs its own words");
    send_word(1'b0, PIXELS - 1, 2, 0);
    idle(2);
    check(done_pulses == 4, "event opened by the late start word completes");
    check(framing_count == 16'd2, "no further framing error");

    // A core reset in mid-event discards it and clears the counters
    send_event(2000, 1'b0);
    @(negedge clk);
    rst_n     = 1'b0;
    smp_valid = 1'b0;
    @(negedge clk);
    check(framing_count == 16'd0 && stray_count == 16'd0, "counters cleared by reset");
    check(wr_en == 3'b000 && !event_done, "no write in reset");
    @(negedge clk);
    rst_n = 1'b1;
    for (int i = 2000; i < EVENT_WORDS; i++) begin
      send_word(1'b0, i / 3, i % 3, 0);
    end
    idle(3);
    check(done_pulses == 4, "event cut by reset never completes");
    check(stray_count == 16'(EVENT_WORDS - 2000), "reset leaves no event open");
    send_event(EVENT_WORDS, 1'b0);
    idle(3);
    check(done_pulses == 5, "event after reset completes");
    check(bad_writes == 0, "all writes to their pixel and macro");

    $display("sample writer: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("sample writer testbench failed");
    end
    $finish;
  end

endmodule
