// ===========================================================================
// ipe_tb_sample_driver.sv : sample stream and core reset driver
// ===========================================================================

`timescale 1ns/1ps

module ipe_tb_sample_driver
  import ipe_tb_pkg::*;
(
  input  logic        clk,
  output logic        rst_n,
  output logic        smp_valid,
  output logic        smp_start,
  output logic [63:0] smp_data,
  output int          image_id
);

  // Every task is entered after a rising edge of clk. Inputs change a short
  // skew after the edge, because the simulator turns nonblocking assignments
  // of an initial process into blocking ones, which would race the design.

  realtime skew_done = -1.0;

  // The first drive after an edge waits for the skew, later ones at the
  // same instant do not
  task automatic skew();
    if ($realtime != skew_done) begin
      #(DRIVE_SKEW);
      skew_done = $realtime;
    end
  endtask

  initial begin
    rst_n     = 1'b1;
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data  = '0;
    image_id  = -1;
  end

  // -------------------------------------------------------------------------
  // Idle cycles
  // -------------------------------------------------------------------------

  // Start flag and data toggle while smp_valid is low, which the port ignores
  task automatic drive_idle();
    skew();
    smp_valid = 1'b0;
    smp_start = 1'($urandom);
    smp_data  = {$urandom, $urandom};
    image_id  = -1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      drive_idle();
      @(posedge clk);
    end
    drive_idle();
  endtask

  task automatic idle_until(longint cycle);
    if (core_cycle > cycle)
      fail("driver", $sformatf("schedule missed: cycle %0d is already past", cycle));
    while (core_cycle < cycle) begin
      drive_idle();
      @(posedge clk);
    end
    drive_idle();
  endtask

  // -------------------------------------------------------------------------
  // Events
  // -------------------------------------------------------------------------

  // last_cycle places the last word; -1 sends at once. A gap of gap_length
  // idle cycles follows every gap_every words. words below 3,072 leave the
  // event open. with_release raises rst_n together with the first word.
  task automatic send_event(int image, longint last_cycle = -1, int words = EVENT_WORDS,
                            int gap_every = 0, int gap_length = 0, bit with_release = 0);
    longint span;

    if (image_built != image)
      build_image(image);
    span = words;
    if (gap_every > 0)
      span += longint'((words - 1) / gap_every) * gap_length;
    if (last_cycle >= 0)
      idle_until(last_cycle - span);

    for (int word = 0; word < words; word++) begin
      skew();
      if (with_release && word == 0)
        rst_n = 1'b1;
      smp_valid = 1'b1;
      smp_start = (word == 0);
      smp_data = image_words[word];
      image_id = image;
      @(posedge clk);
      if (gap_every > 0 && word < words - 1 && (word + 1) % gap_every == 0)
        repeat (gap_length) begin
          drive_idle();
          @(posedge clk);
        end
    end
    drive_idle();
  endtask

  // Words with smp_start low; outside an event each one is a stray word
  task automatic send_stray(int words);
    repeat (words) begin
      skew();
      smp_valid = 1'b1;
      smp_start = 1'b0;
      smp_data  = {$urandom, $urandom};
      image_id  = -1;
      @(posedge clk);
    end
    drive_idle();
  endtask

  // -------------------------------------------------------------------------
  // Core reset
  // -------------------------------------------------------------------------

  // Asserted delay ns after the call, between clock edges; held for the
  // given number of rising edges, with words (start words too) offered to
  // the port meanwhile. The caller releases it.
  task automatic core_reset(realtime delay, int cycles);
    #(delay);
    rst_n = 1'b0;
    @(posedge clk);
    for (int cycle = 1; cycle < cycles; cycle++) begin
      skew();
      smp_valid = 1'b1;
      smp_start = (cycle % 3 == 1);
      smp_data = {$urandom, $urandom};
      image_id = -1;
      @(posedge clk);
    end
    drive_idle();
  endtask

  task automatic core_release();
    skew();
    rst_n = 1'b1;
    drive_idle();
  endtask

endmodule
