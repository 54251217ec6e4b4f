// ===========================================================================
// ipe_tb_record_checker.sv : east port checks against the model records
// ===========================================================================

`timescale 1ns/1ps

module ipe_tb_record_checker
  import ipe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic        rec_first,
  input  logic [63:0] rec_data
);

  int           word_index = 0;
  logic [255:0] words;
  expect_t      current;
  bit           current_valid;
  longint       first_cycle;
  longint       missing_reported = -1;

  int           records_seen = 0;
  int           records_matched = 0;
  longint       latency_min = -1;
  longint       latency_max = -1;
  longint       last_first_cycle = -1;
  longint       interval_min = -1;
  longint       interval_max = -1;
  logic [31:0]  used_thresh[$];

  // -------------------------------------------------------------------------
  // Record compare
  // -------------------------------------------------------------------------

  task automatic judge_record();
    int           index;
    int           best;
    logic [255:0] want;
    logic [255:0] best_want;
    bit           matched;

    if (!current_valid)
      return;
    thresh_window(current.time0);
    matched = 0;
    best = -1;
    foreach (thresh_allowed[i]) begin
      index = find_record(current.image, thresh_allowed[i]);
      if (index < 0) begin
        fail("record", $sformatf("case file has no record of image %0d with threshold word %h",
                                 current.image, thresh_allowed[i]));
        continue;
      end
      want = records[index].words;
      want[15:0] = 16'(current.number);
      if (words === want) begin
        matched = 1;
        used_thresh.push_back(thresh_allowed[i]);
      end else if (best < 0 || words[223:192] === thresh_allowed[i]) begin
        best = index;
        best_want = want;
      end
    end

    if (matched) begin
      records_matched++;
    end else if (best >= 0) begin
      string allowed;
      allowed = "";
      foreach (thresh_allowed[i])
        allowed = {allowed, $sformatf(" %h", thresh_allowed[i])};
      fail("record", $sformatf("event %0d (image %0d, cycle 0 at %0d) record differs from the model with threshold words {%s }:%s",
                               current.number, current.image, current.cycle0, allowed,
                               record_diff(words, best_want)));
    end
  endtask

  // -------------------------------------------------------------------------
  // Every cycle
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (checks_on) begin
      // No unknown on the east port after reset
      assert (!$isunknown({rec_valid, rec_first}))
      else fail("record", "rec_valid or rec_first is unknown");
      assert (!$isunknown(rec_data))
      else fail("record", "rec_data is unknown");
    end

    if (!rst_n) begin
      if (checks_on) begin
        assert (!rec_valid && !rec_first && rec_data == 64'h0)
        else fail("record", $sformatf("core reset: rec_valid %b rec_first %b rec_data %h, all must be zero",
                                      rec_valid, rec_first, rec_data));
      end
      word_index    = 0;
      current_valid = 0;
    end else if (checks_on) begin

      // Missing record
      if (expected.size() > 0 && core_cycle == expected[0].cycle0 + RECORD_LATENCY && !rec_first
          && missing_reported != expected[0].cycle0) begin
        missing_reported = expected[0].cycle0;
        fail("record", $sformatf("event %0d (cycle 0 at %0d): no rec_first at latency %0d",
                                 expected[0].number, expected[0].cycle0, RECORD_LATENCY));
      end
      if (expected.size() > 0 && core_cycle > expected[0].cycle0 + 2 * RECORD_LATENCY) begin
        fail("record", $sformatf("event %0d (cycle 0 at %0d): record never sent",
                                 expected[0].number, expected[0].cycle0));
        void'(expected.pop_front());
      end

      // Rule: rec_data is zero and rec_first low while rec_valid is low
      assert (rec_valid || (!rec_first && rec_data == 64'h0))
      else fail("record", $sformatf("rec_valid low with rec_first %b rec_data %h", rec_first, rec_data));

      if (word_index != 0) begin
        // Rule: rec_first is followed by exactly three more rec_valid words
        assert (rec_valid && !rec_first)
        else fail("record", $sformatf("record word %0d: rec_valid %b rec_first %b", word_index, rec_valid, rec_first));
        words[64 * word_index +: 64] = rec_data;
        word_index++;
        if (word_index == 4) begin
          word_index = 0;
          judge_record();
        end
      end else if (rec_first) begin
        records_seen++;
        first_cycle = core_cycle;
        words[63:0] = rec_data;
        word_index = 1;
        if (last_first_cycle >= 0) begin
          longint interval;
          interval = core_cycle - last_first_cycle;
          if (interval_min < 0 || interval < interval_min) interval_min = interval;
          if (interval_max < 0 || interval > interval_max) interval_max = interval;
        end
        last_first_cycle = core_cycle;
        if (expected.size() > 0) begin
          longint latency;
          current = expected.pop_front();
          current_valid = 1;
          latency = core_cycle - current.cycle0;
          if (latency_min < 0 || latency < latency_min) latency_min = latency;
          if (latency_max < 0 || latency > latency_max) latency_max = latency;
          assert (latency == RECORD_LATENCY)
          else fail("record", $sformatf("event %0d (cycle 0 at %0d): rec_first after %0d cycles, not %0d",
                                        current.number, current.cycle0, latency, RECORD_LATENCY));
        end else begin
          current_valid = 0;
          fail("record", "rec_first with no accepted event waiting for its record");
        end
      end else begin
        assert (!rec_valid)
        else fail("record", "rec_valid high outside a record");
      end
    end
  end

endmodule
