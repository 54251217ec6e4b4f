// ===========================================================================
// ipe_tb_framing_model.sv : reference framing, acceptance and core counters
// ===========================================================================

`timescale 1ns/1ps

module ipe_tb_framing_model
  import ipe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  int          image_id
);

  bit      open = 0;
  int      words = 0;
  int      image = -1;
  int      number = 0;

  // The cycle count moves on the falling edge, so every process that wakes
  // on a rising edge reads the same value.
  always @(negedge clk)
    core_cycle++;

  always @(negedge rst_n)
    model_reset_seen = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!model_core_reset)
        note("core reset");
      model_core_reset = 1;
      model_reset_seen = 1;
      open          = 0;
      words         = 0;
      model_accepted_any  = 0;
      number        = 0;
      model_events  = 0;
      model_early   = 0;
      model_framing = 0;
      model_stray   = 0;
      expected.delete();
    end else begin
      if (model_core_reset) begin
        model_core_reset  = 0;
        core_release_time = $realtime;
        // Defaults until the core captures a word after its reset
        thresh_push(THRESH_DEFAULT);
        if (!fabric_in_reset)
          thresh_push(fabric_thresh);
      end

      if (smp_valid) begin
        if (smp_start) begin
          if (open)
            model_framing++;
          open  = 1;
          words = 0;
          image = image_id;
        end
        if (open) begin
          words++;
          if (words == EVENT_WORDS) begin
            open = 0;
            if (!model_accepted_any || core_cycle - model_last_cycle0 >= EVENT_INTERVAL) begin
              expect_t entry;
              entry.cycle0 = core_cycle;
              entry.time0  = $realtime;
              entry.image  = image;
              entry.number = number;
              expected.push_back(entry);
              model_accepted_any = 1;
              model_last_cycle0  = core_cycle;
              number       = (number + 1) % 65536;
              model_events++;
            end else begin
              model_early++;
              note($sformatf("early event dropped, %0d cycles after the last accepted one",
                             core_cycle - model_last_cycle0));
            end
          end
        end else begin
          model_stray++;
        end
      end
    end
  end

endmodule
