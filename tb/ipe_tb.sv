// ===========================================================================
// ipe_tb.sv : Halfmoon-IPE top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module ipe_tb;
  import ipe_tb_pkg::*;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic hclk = 1'b0;
  realtime period_ns = 9.433;
  realtime hclk_period_ns = 20.0;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    clk_period = period_ns;
    hclk_period = hclk_period_ns;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // The fabric clock starts at an unrelated phase
  initial begin
    int period_ps;
    #3.3;
    period_ps = int'(hclk_period_ns * 1000.0);
    forever begin
      hclk = 1'b1;
      #((period_ps / 2) * 1ps);
      hclk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  end

  // -------------------------------------------------------------------------
  // Design and bench units
  // -------------------------------------------------------------------------

  logic        rst_n;
  logic        smp_valid;
  logic        smp_start;
  logic [63:0] smp_data;
  int          image_id;
  logic        rec_valid;
  logic        rec_first;
  logic [63:0] rec_data;
  logic        hresetn;
  logic        hsel;
  logic [7:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hready_hold;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  // hready_hold stands for another slave inserting wait states
  assign hready = hready_hold ? 1'b0 : hreadyout;

  ipe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .smp_data  (smp_data),
    .rec_valid (rec_valid),
    .rec_first (rec_first),
    .rec_data  (rec_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  ipe_tb_sample_driver u_driver (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .smp_data  (smp_data),
    .image_id  (image_id)
  );

  ipe_tb_framing_model u_framing (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .image_id  (image_id)
  );

  ipe_tb_record_checker u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid),
    .rec_first (rec_first),
    .rec_data  (rec_data)
  );

  ipe_tb_ahb_master u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready_hold (hready_hold),
    .hready      (hready),
    .hrdata      (hrdata)
  );

  ipe_tb_ahb_checker u_ahb_checker (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // -------------------------------------------------------------------------
  // Watchdog
  // -------------------------------------------------------------------------

  longint watchdog_cycles = 200000;

  always @(posedge clk)
    if (core_cycle >= watchdog_cycles) begin
      fail("watchdog", $sformatf("run not finished after %0d core cycles", watchdog_cycles));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end

  // -------------------------------------------------------------------------
  // Fabric access
  // -------------------------------------------------------------------------

  // Callers on the fabric side run just after a rising edge of hclk
  bit ahb_lock = 0;
  bit poll_on = 0;

  task automatic ahb_acquire();
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1;
  endtask

  task automatic ahb_write(logic [7:0] addr, logic [31:0] value);
    ahb_acquire();
    u_ahb.write(addr, value);
    ahb_lock = 0;
  endtask

  task automatic ahb_read(logic [7:0] addr, output logic [31:0] value);
    ahb_acquire();
    u_ahb.read(addr, value);
    ahb_lock = 0;
  endtask

  task automatic read_all();
    logic [31:0] value;
    ahb_acquire();
    u_ahb.add_read(ADDR_THRESH);
    u_ahb.add_read(ADDR_EVENT_COUNT);
    u_ahb.add_read(ADDR_DROP_COUNT);
    u_ahb.add_read(ADDR_STRAY_COUNT);
    u_ahb.add_read(ADDR_STATUS);
    u_ahb.run();
    ahb_lock = 0;
  endtask

  task automatic wait_fabric_cycles(int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // Background reads of every register while the core works
  initial begin
    logic [31:0] value;
    static logic [7:0] addresses[5] = '{ADDR_THRESH, ADDR_EVENT_COUNT, ADDR_DROP_COUNT, ADDR_STRAY_COUNT, ADDR_STATUS};
    static int         next = 0;
    forever begin
      @(posedge hclk);
      if (poll_on && !ahb_lock && hresetn) begin
        ahb_read(addresses[next], value);
        next = (next + 1) % 5;
        wait_fabric_cycles(5 + $urandom_range(0, 30));
      end
    end
  end

  task automatic poll_stop();
    poll_on = 0;
    @(posedge hclk);
    while (ahb_lock)
      @(posedge hclk);
  endtask

  // -------------------------------------------------------------------------
  // Core side waits
  // -------------------------------------------------------------------------

  task automatic wait_core_until(longint cycle);
    while (core_cycle < cycle)
      @(posedge clk);
  endtask

  task automatic wait_fabric_until_core(longint cycle);
    while (core_cycle < cycle)
      @(posedge hclk);
  endtask

  task automatic send(int image, longint last_cycle = -1);
    u_driver.send_event(image, last_cycle);
  endtask

  // -------------------------------------------------------------------------
  // Start and end of a run
  // -------------------------------------------------------------------------

  task automatic start_resets();
    fork
      begin
        #1;
        u_driver.core_reset(0, 4);
        u_driver.core_release();
      end
      begin
        #1.5;
        u_ahb.fabric_reset(0, 3);
        u_ahb.release_idle();
      end
    join
    checks_on = 1;
  endtask

  task automatic finish_run(int min_records);
    longint limit;
    poll_on = 0;
    limit = core_cycle + 2 * RECORD_LATENCY + 16;
    while ((expected.size() > 0 || u_records.word_index != 0) && core_cycle < limit)
      @(posedge clk);
    @(posedge hclk);
    while (ahb_lock)
      @(posedge hclk);
    wait_fabric_cycles(2 * LAG_WINDOW);
    if (hresetn)
      read_all();
    wait_fabric_cycles(4);

    if (u_records.records_matched < min_records)
      fail("run", $sformatf("%0d records matched the model, the run expects at least %0d",
                            u_records.records_matched, min_records));
    $display("NOTE %s: %0d records seen, %0d matched; %0d reads, %0d writes, %0d error responses on AHB",
             test_name, u_records.records_seen, u_records.records_matched,
             u_ahb_checker.reads, u_ahb_checker.writes, u_ahb_checker.error_responses);
    if (u_records.records_seen > 0) begin
      $display("FIGURE record_latency_min_cycles %0d", u_records.latency_min);
      $display("FIGURE record_latency_max_cycles %0d", u_records.latency_max);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Run: workload
  // -------------------------------------------------------------------------

  localparam int WORKLOAD_EVENTS = 6;

  task automatic test_workload();
    longint first;
    watchdog_cycles = 3072 + (WORKLOAD_EVENTS + 2) * EVENT_INTERVAL + 4000;
    poll_on = 1;
    @(posedge clk);
    first = core_cycle + EVENT_WORDS + 64;
    for (int k = 0; k < WORKLOAD_EVENTS; k++)
      send(k % images.size(), first + longint'(k) * EVENT_INTERVAL);
    wait_core_until(first + longint'(WORKLOAD_EVENTS - 1) * EVENT_INTERVAL + RECORD_LATENCY + 8);
    if (u_records.records_seen >= 2) begin
      assert (u_records.interval_min == EVENT_INTERVAL && u_records.interval_max == EVENT_INTERVAL)
      else fail("run", $sformatf("record intervals %0d to %0d cycles, events were %0d apart",
                                 u_records.interval_min, u_records.interval_max, EVENT_INTERVAL));
      $display("FIGURE event_interval_cycles %0d", u_records.interval_max);
    end else begin
      fail("run", "fewer than two records, no interval measured");
    end
    finish_run(WORKLOAD_EVENTS);
  endtask

  // -------------------------------------------------------------------------
  // Run: core reset alone
  // -------------------------------------------------------------------------

  localparam int CORE_RESET_SWEEP = 12;
  localparam int RESET_PHASES[10] = '{1, 4, 300, 1100, 1500, 2300, 2755, 3300, 4000, 4094};

  // Fabric side: an access in the first hclk cycle after every core reset
  task automatic fabric_after_core_reset(int count);
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      @(posedge rst_n);
      @(posedge hclk);
      case (i % 3)
        0: ahb_write(ADDR_THRESH, thresholds[1 + i % (thresholds.size() - 1)]);
        1: ahb_read(ADDR_EVENT_COUNT, value);
        default: ahb_read(ADDR_STATUS, value);
      endcase
    end
  endtask

  task automatic test_core_reset();
    longint c0;
    logic [31:0] value;
    watchdog_cycles = 160000;

    @(posedge hclk);
    ahb_write(ADDR_THRESH, thresholds[1]);
    @(posedge clk);

    fork
      fabric_after_core_reset(4);
      begin
        // Mid-event, while the previous event is processed
        send(0);
        c0 = core_cycle;
        u_driver.idle(300);
        u_driver.send_event(1, -1, 1500);
        u_driver.core_reset(0.37 * period_ns, 3);
        u_driver.send_event(2, -1, EVENT_WORDS, 0, 0, 1);
        c0 = core_cycle;

        // Mid-record at word 2, then a start word in the first cycle
        wait_core_until(c0 + RECORD_LATENCY + 1);
        u_driver.core_reset(0.61 * period_ns, 2);
        u_driver.send_event(0, -1, EVENT_WORDS, 0, 0, 1);
        c0 = core_cycle;
        wait_core_until(c0 + RECORD_LATENCY + 8);

        // Mid-record at word 0, in the cycle of rec_first
        u_driver.send_event(1);
        c0 = core_cycle;
        wait_core_until(c0 + RECORD_LATENCY - 1);
        u_driver.core_reset(0.12 * period_ns, 2);
        u_driver.send_event(2, -1, EVENT_WORDS, 0, 0, 1);
        c0 = core_cycle;
        wait_core_until(c0 + RECORD_LATENCY + 8);

        // Long reset, released without a word
        u_driver.core_reset(0.5 * period_ns, 160);
        u_driver.core_release();
        u_driver.idle(40);
        send(1);
        c0 = core_cycle;
        wait_core_until(c0 + RECORD_LATENCY + 8);
      end
    join

    // Long reset: counters must read zero and CORE_RESET one while it lasts
    @(posedge clk);
    fork
      begin
        u_driver.core_reset(0.25 * period_ns, 200);
        u_driver.core_release();
      end
      begin
        @(negedge rst_n);
        @(posedge hclk);
        wait_fabric_cycles(LAG_WINDOW + 2);
        read_all();
      end
    join
    poll_stop();

    // Pulses at offsets across the handshake period, each followed by a
    // threshold write and an event that must use it
    fork
      fabric_after_core_reset(CORE_RESET_SWEEP);
      for (int i = 0; i < CORE_RESET_SWEEP; i++) begin
        @(posedge hclk);
        @(posedge clk);
        u_driver.idle(i * 7 % 23);
        u_driver.core_reset((i * hclk_period_ns) / CORE_RESET_SWEEP + 0.3, 2 + i % 3);
        if (i % 4 == 3) begin
          u_driver.send_event(i % 3, -1, EVENT_WORDS, 0, 0, 1);
          c0 = core_cycle;
          wait_core_until(c0 + RECORD_LATENCY + 8);
        end else begin
          u_driver.core_release();
          u_driver.idle(60 + 13 * i);
        end
      end
    join

    // A reset in each step of the processing schedule, and in the cycle
    // before rec_first; the event after the last one must come out whole
    foreach (RESET_PHASES[i]) begin
      send(i % 3);
      c0 = core_cycle;
      wait_core_until(c0 + RESET_PHASES[i]);
      u_driver.core_reset(0.3 * period_ns, 2 + i % 2);
      u_driver.core_release();
      u_driver.idle(3);
    end
    send(1);
    c0 = core_cycle;
    wait_core_until(c0 + RECORD_LATENCY + 8);

    // A fabric reset inside a long core reset, released first, with a write
    // in its first cycle: the core must take that word once it leaves reset
    @(posedge clk);
    fork
      begin
        u_driver.core_reset(0.45 * period_ns, 120);
        u_driver.send_event(2, -1, EVENT_WORDS, 0, 0, 1);
      end
      begin
        @(negedge rst_n);
        @(posedge hclk);
        wait_fabric_cycles(10);
        u_ahb.fabric_reset(0.6 * hclk_period_ns, 5);
        u_ahb.add_write(ADDR_THRESH, thresholds[2]);
        u_ahb.add_read(ADDR_STATUS);
        u_ahb.run(1);
      end
    join
    c0 = core_cycle;
    wait_core_until(c0 + RECORD_LATENCY + 8);

    // With the fabric held in reset the core must use the defaults after
    // its own reset, not the word it captured before
    @(posedge hclk);
    ahb_write(ADDR_THRESH, thresholds[thresholds.size() - 1]);
    wait_fabric_cycles(2 * LAG_WINDOW);
    u_ahb.fabric_reset(0.4 * hclk_period_ns, 2);
    @(posedge clk);
    u_driver.core_reset(0.2 * period_ns, 3);
    u_driver.send_event(0, -1, EVENT_WORDS, 0, 0, 1);
    c0 = core_cycle;
    wait_core_until(c0 + 20);
    @(posedge hclk);
    u_ahb.release_idle();
    wait_core_until(c0 + RECORD_LATENCY + 8);
    finish_run(9);
  endtask

  // -------------------------------------------------------------------------
  // Run: fabric reset alone
  // -------------------------------------------------------------------------

  localparam int FABRIC_EVENTS = 7;
  localparam int FABRIC_SWEEP = 16;

  bit core_done;

  task automatic test_fabric_reset();
    longint first;
    watchdog_cycles = 3072 + (FABRIC_EVENTS + 2) * EVENT_INTERVAL + 4000;
    @(posedge clk);
    first = core_cycle + EVENT_WORDS + 400;

    fork
      begin
        for (int k = 0; k < FABRIC_EVENTS; k++)
          send(k % images.size(), first + longint'(k) * EVENT_INTERVAL);
        core_done = 1;
      end
      begin
        @(posedge hclk);
        ahb_write(ADDR_THRESH, thresholds[1]);

        // During a write data phase, then a read in the first cycle after
        wait_fabric_cycles(50);
        u_ahb.add_write(ADDR_THRESH, thresholds[2]);
        fork
          u_ahb.run();
          u_ahb.fabric_reset(1.5 * hclk_period_ns - 2.0, 3);
        join
        u_ahb.add_read(ADDR_THRESH);
        u_ahb.add_read(ADDR_STATUS);
        u_ahb.run(1);

        // During a read data phase, then a write in the first cycle after
        wait_fabric_cycles(40);
        u_ahb.add_read(ADDR_EVENT_COUNT);
        u_ahb.add_read(ADDR_THRESH);
        fork
          u_ahb.run();
          u_ahb.fabric_reset(1.5 * hclk_period_ns + 3.0, 2);
        join
        u_ahb.add_write(ADDR_THRESH, thresholds[3]);
        u_ahb.add_read(ADDR_THRESH);
        u_ahb.run(1);

        // In the middle of an ERROR response
        wait_fabric_cycles(33);
        u_ahb.add_write(ADDR_THRESH, thresholds[4], 3'd1);
        u_ahb.add_read(ADDR_THRESH);
        fork
          u_ahb.run();
          u_ahb.fabric_reset(2.0 * hclk_period_ns + 5.0, 2);
        join
        u_ahb.add_read(ADDR_THRESH);
        u_ahb.run(1);

        // Pulses across the handshake period while the core streams
        for (int i = 0; i < FABRIC_SWEEP; i++) begin
          wait_fabric_cycles(20 + i * 11 % 37);
          u_ahb.fabric_reset((i * hclk_period_ns) / FABRIC_SWEEP + 0.2, 2 + i % 4);
          if (i % 2 == 0)
            u_ahb.add_write(ADDR_THRESH, thresholds[1 + i % (thresholds.size() - 1)]);
          u_ahb.add_read(ADDR_THRESH);
          u_ahb.add_read(ADDR_EVENT_COUNT);
          u_ahb.run(1);
        end

        // A long reset across cycle 0 of an event: the core keeps its word
        ahb_write(ADDR_THRESH, thresholds[thresholds.size() - 1]);
        wait_fabric_until_core(first + 4 * EVENT_INTERVAL - 300);
        u_ahb.fabric_reset(0.3 * hclk_period_ns, 300);
        u_ahb.add_read(ADDR_THRESH);
        u_ahb.run(1);
        poll_on = 1;
        while (!core_done)
          @(posedge hclk);
      end
    join
    finish_run(FABRIC_EVENTS);
  endtask

  // -------------------------------------------------------------------------
  // Run: framing, early events and counters
  // -------------------------------------------------------------------------

  task automatic test_framing();
    longint last;
    watchdog_cycles = 110000;
    poll_on = 1;
    @(posedge clk);

    // Stray words before any event, start flags with smp_valid low
    u_driver.send_stray(7);
    u_driver.idle(50);

    // Gaps inside the first event
    u_driver.send_event(0, -1, EVENT_WORDS, 97, 3);
    last = core_cycle;

    // Last word 4,095 cycles after the accepted one: dropped
    u_driver.send_event(3, last + EVENT_INTERVAL - 1);

    // The refilled bank with gaps, then 4,096 to 4,099 apart
    u_driver.send_event(1, last + EVENT_INTERVAL + EVENT_WORDS + 100, EVENT_WORDS, 500, 7);
    last = core_cycle;
    for (int k = 0; k < 4; k++) begin
      u_driver.send_event(k % 3, last + EVENT_INTERVAL + k);
      last = core_cycle;
    end

    // Stray words after an event, then a start inside an open event
    u_driver.idle(20);
    u_driver.send_stray(5);
    u_driver.send_event(3, -1, 900);
    u_driver.send_event(2, last + EVENT_INTERVAL + 10);
    last = core_cycle;

    // A start word in the place of the 3,072nd word
    u_driver.idle(30);
    u_driver.send_event(3, -1, EVENT_WORDS - 1);
    u_driver.send_event(0);
    last = core_cycle;

    // An early event with gaps, 1,000 cycles short
    u_driver.send_event(3, last + EVENT_INTERVAL - 1000, EVENT_WORDS, 300, 1);

    // Idle gap of more than 8,192 cycles; a wrapping timer would drop it
    u_driver.send_event(1, last + 2 * EVENT_INTERVAL + 3500);
    last = core_cycle;

    // Back to back at the interval once more
    u_driver.send_event(2, last + EVENT_INTERVAL);
    wait_core_until(core_cycle + RECORD_LATENCY + 8);
    finish_run(10);
  endtask

  // -------------------------------------------------------------------------
  // Run: degenerate and extreme images
  // -------------------------------------------------------------------------

  task automatic test_images();
    longint first;
    int count;
    count = images.size();
    watchdog_cycles = 3072 + (count + 2) * EVENT_INTERVAL + 4000;
    @(posedge clk);
    first = core_cycle + EVENT_WORDS + 200;

    fork
      for (int k = 0; k < count; k++)
        send(k, first + longint'(k) * EVENT_INTERVAL);
      begin
        @(posedge hclk);
        for (int k = 0; k < count; k++) begin
          if (k > 0)
            wait_fabric_until_core(first + longint'(k - 1) * EVENT_INTERVAL + 100);
          ahb_write(ADDR_THRESH, images[k].thresh);
        end
        poll_on = 1;
      end
    join
    finish_run(count);
  endtask

  // -------------------------------------------------------------------------
  // Run: threshold writes while events stream
  // -------------------------------------------------------------------------

  localparam int THRESH_EVENTS = 8;

  task automatic test_thresholds();
    longint first;
    watchdog_cycles = 3072 + (THRESH_EVENTS + 2) * EVENT_INTERVAL + 4000;
    @(posedge clk);
    first = core_cycle + EVENT_WORDS + 400;

    fork
      for (int k = 0; k < THRESH_EVENTS; k++)
        send(k % images.size(), first + longint'(k) * EVENT_INTERVAL);
      begin
        @(posedge hclk);
        ahb_write(ADDR_THRESH, thresholds[1]);

        // Well before cycle 0
        wait_fabric_until_core(first + EVENT_INTERVAL - 2000);
        ahb_write(ADDR_THRESH, thresholds[2]);

        // Inside the capture window
        wait_fabric_until_core(first + 2 * EVENT_INTERVAL - 30);
        ahb_write(ADDR_THRESH, thresholds[3]);

        // At cycle 0
        wait_fabric_until_core(first + 3 * EVENT_INTERVAL - 2);
        ahb_write(ADDR_THRESH, thresholds[4]);

        // In cycles 0 to 3
        wait_fabric_until_core(first + 4 * EVENT_INTERVAL + 1);
        ahb_write(ADDR_THRESH, thresholds[5]);

        // After cycle 3
        wait_fabric_until_core(first + 5 * EVENT_INTERVAL + 20);
        ahb_write(ADDR_THRESH, thresholds[6]);

        // Two writes back to back just before cycle 0
        wait_fabric_until_core(first + 6 * EVENT_INTERVAL - 12);
        ahb_acquire();
        u_ahb.add_write(ADDR_THRESH, thresholds[7]);
        u_ahb.add_write(ADDR_THRESH, thresholds[1]);
        u_ahb.add_read(ADDR_THRESH);
        u_ahb.run();
        ahb_lock = 0;

        // A byte write that must change nothing, then a read
        wait_fabric_until_core(first + 7 * EVENT_INTERVAL - 1500);
        ahb_acquire();
        u_ahb.add_write(ADDR_THRESH, thresholds[2], 3'd0);
        u_ahb.add_read(ADDR_THRESH);
        u_ahb.run();
        ahb_lock = 0;
        poll_on = 1;
      end
    join
    finish_run(THRESH_EVENTS);
  endtask

  // -------------------------------------------------------------------------
  // Run: AHB slave
  // -------------------------------------------------------------------------

  localparam int LAG_SWEEP = 32;

  task automatic test_ahb();
    logic [7:0] unmapped[6] = '{8'h14, 8'h18, 8'h20, 8'h44, 8'h80, 8'hFC};
    logic [31:0] value;
    longint c0;
    watchdog_cycles = 30000;

    // Reset values, once the status copy has settled
    @(posedge hclk);
    wait_fabric_cycles(2 * LAG_WINDOW + 4);
    read_all();

    ahb_acquire();

    // Write then read in the next transfer, several patterns
    u_ahb.add_write(ADDR_THRESH, 32'hA5A5_5A5A);
    u_ahb.add_read(ADDR_THRESH);
    u_ahb.add_write(ADDR_THRESH, 32'h0000_0000);
    u_ahb.add_read(ADDR_THRESH);
    u_ahb.add_write(ADDR_THRESH, 32'hFFFF_FFFF);
    u_ahb.add_read(ADDR_THRESH);
    u_ahb.add_write(ADDR_THRESH, 32'h1234_8765);
    u_ahb.add_read(ADDR_THRESH);
    u_ahb.run();

    // Every size but a word, as writes and reads
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      u_ahb.add_write(ADDR_THRESH, 32'hDEAD_BEEF, 3'(size));
      u_ahb.add_read(ADDR_THRESH);
      u_ahb.add_read(ADDR_EVENT_COUNT, 3'(size));
      u_ahb.add_read(ADDR_STATUS);
    end
    u_ahb.run();

    // Unmapped addresses
    foreach (unmapped[i]) begin
      u_ahb.add_write(unmapped[i], 32'h0BAD_0BAD);
      u_ahb.add_read(unmapped[i]);
      u_ahb.add_read(ADDR_THRESH);
    end
    u_ahb.run();

    // Byte lanes of the address are not decoded for words
    u_ahb.add_write(8'h01, 32'h0101_0202);
    u_ahb.add_read(8'h02);
    u_ahb.add_write(8'h03, 32'h0303_0404);
    u_ahb.add_read(8'h00);
    u_ahb.add_read(8'h07);
    u_ahb.add_read(8'h13);
    u_ahb.run();

    // Writes to read-only registers
    u_ahb.add_write(ADDR_EVENT_COUNT, 32'hFFFF_FFFF);
    u_ahb.add_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    u_ahb.add_write(ADDR_STRAY_COUNT, 32'hFFFF_FFFF);
    u_ahb.add_write(ADDR_STATUS, 32'hFFFF_FFFF);
    u_ahb.add_read(ADDR_EVENT_COUNT);
    u_ahb.add_read(ADDR_DROP_COUNT);
    u_ahb.add_read(ADDR_STRAY_COUNT);
    u_ahb.add_read(ADDR_STATUS);
    u_ahb.add_read(ADDR_THRESH);
    u_ahb.run();

    // IDLE and BUSY with hsel high, and transfers for another slave
    u_ahb.add(1, 2'b00, 1, ADDR_THRESH, 3'd2, 32'h1111_1111);
    u_ahb.add(1, 2'b01, 1, ADDR_THRESH, 3'd2, 32'h2222_2222);
    u_ahb.add(0, 2'b10, 1, ADDR_THRESH, 3'd2, 32'h3333_3333);
    u_ahb.add(1, 2'b00, 0, ADDR_STATUS);
    u_ahb.add(1, 2'b01, 0, ADDR_EVENT_COUNT);
    u_ahb.add_read(ADDR_THRESH);
    u_ahb.run();

    // Another slave inserts wait states while this one is addressed
    u_ahb.add(0, 2'b10, 0, ADDR_THRESH);
    u_ahb.add(1, 2'b10, 1, ADDR_THRESH, 3'd2, 32'h4444_5555, 3);
    u_ahb.add_read(ADDR_THRESH);
    u_ahb.add(0, 2'b10, 1, ADDR_THRESH, 3'd2, 32'h6666_7777);
    u_ahb.add(1, 2'b11, 0, ADDR_THRESH, 3'd2, 0, 2);
    u_ahb.run();

    // Back to back: sequential, error and read-only transfers mixed
    u_ahb.add_write(ADDR_THRESH, 32'h0258_0078);
    u_ahb.add(1, 2'b11, 0, ADDR_THRESH);
    u_ahb.add_read(ADDR_STATUS);
    u_ahb.add_write(8'h20, 32'h9999_9999);
    u_ahb.add_read(ADDR_THRESH);
    u_ahb.add_write(ADDR_STATUS, 32'h0);
    u_ahb.add_read(ADDR_STATUS);
    u_ahb.add_read(ADDR_THRESH, 3'd1);
    u_ahb.add_read(ADDR_STRAY_COUNT);
    u_ahb.run();
    ahb_lock = 0;

    // Counters with traffic: strays, a framing error, an accepted event
    // and an early one
    @(posedge clk);
    u_driver.send_stray(3);
    u_driver.send_event(1, -1, 700);
    u_driver.send_event(0);
    c0 = core_cycle;
    u_driver.send_event(1, c0 + EVENT_INTERVAL - 500);
    wait_core_until(c0 + RECORD_LATENCY + 8);
    @(posedge hclk);
    wait_fabric_cycles(2 * LAG_WINDOW);
    read_all();
    ahb_write(ADDR_EVENT_COUNT, 32'h0);
    read_all();

    // Reads back to back after every stray word, at phases across the
    // handshake loop, so that a copy older than the lag window is read
    for (int i = 0; i < LAG_SWEEP; i++) begin
      logic [31:0] old_count;
      int reads;
      ahb_read(ADDR_STRAY_COUNT, old_count);
      @(posedge clk);
      u_driver.idle(i % 5);
      u_driver.send_stray(1);
      @(posedge hclk);
      reads = 0;
      do begin
        ahb_read(ADDR_STRAY_COUNT, value);
        reads++;
      end while (value == old_count && reads < 2 * LAG_WINDOW);
      wait_fabric_cycles(i % 17);
    end
    finish_run(1);
  endtask

  // -------------------------------------------------------------------------
  // Run: random stream with both resets
  // -------------------------------------------------------------------------

  localparam int STREAM_STEPS = 40;

  task automatic stream_core(int steps);
    longint target;
    longint span;
    int     kind;
    int     image;
    int     gap_every;
    int     gap_length;

    for (int step = 0; step < steps; step++) begin
      kind  = choice(0, 0, 99);
      image = choice(0, 0, images.size() - 1);
      if (kind < 8) begin
        u_driver.send_stray(choice(0, 1, 6));
        u_driver.idle(choice(0, 0, 20));
      end else if (kind < 16) begin
        u_driver.send_event(image, -1, choice(0, 1, EVENT_WORDS - 1));
      end else if (kind < 24) begin
        // Reset at a random point of the schedule, released idle or with
        // a start word
        u_driver.idle(choice(0, 0, 4200));
        u_driver.core_reset(0.5 + choice(0, 0, 80) / 10.0, choice(0, 2, 5));
        if (choice(0, 0, 1) == 1)
          u_driver.send_event(image, -1, EVENT_WORDS, 0, 0, 1);
        else
          u_driver.core_release();
      end else begin
        gap_every  = 0;
        gap_length = 0;
        if (choice(0, 0, 3) == 0) begin
          gap_every  = choice(0, 20, 1500);
          gap_length = choice(0, 1, 6);
        end
        span = EVENT_WORDS + (gap_every > 0 ? longint'((EVENT_WORDS - 1) / gap_every) * gap_length : 0);
        target = -1;
        if (model_accepted_any) begin
          kind = choice(0, 0, 99);
          if (kind < 15)
            target = model_last_cycle0 + EVENT_INTERVAL - choice(0, 1, 800);
          else if (kind < 45)
            target = model_last_cycle0 + EVENT_INTERVAL + choice(0, 0, 3);
          else
            target = model_last_cycle0 + EVENT_INTERVAL + choice(0, 4, 2500);
          if (target - span <= core_cycle)
            target = -1;
        end
        u_driver.send_event(image, target, EVENT_WORDS, gap_every, gap_length);
      end
    end
    wait_core_until(core_cycle + RECORD_LATENCY + 8);
  endtask

  task automatic stream_fabric();
    int kind;
    logic [7:0] unmapped;
    @(posedge hclk);
    while (!core_done) begin
      wait_fabric_cycles(choice(1, 20, 400));
      kind = choice(1, 0, 99);
      if (kind < 40) begin
        u_ahb.add_write(ADDR_THRESH, thresholds[choice(1, 0, thresholds.size() - 1)]);
        u_ahb.run();
      end else if (kind < 55) begin
        u_ahb.add_read(8'(4 * choice(1, 0, 4)));
        u_ahb.run();
      end else if (kind < 62) begin
        unmapped = 8'(4 * choice(1, 5, 63));
        u_ahb.add_write(choice(1, 0, 1) ? unmapped : ADDR_THRESH,
                        thresholds[choice(1, 0, thresholds.size() - 1)], 3'(choice(1, 0, 1)));
        u_ahb.add_read(ADDR_THRESH);
        u_ahb.run();
      end else if (kind < 70) begin
        u_ahb.add_write(ADDR_THRESH, thresholds[choice(1, 0, thresholds.size() - 1)]);
        fork
          u_ahb.run();
          u_ahb.fabric_reset(0.5 + choice(1, 0, 190) / 10.0 + choice(1, 0, 2) * hclk_period_ns, choice(1, 2, 8));
        join
        if (choice(1, 0, 1) == 1)
          u_ahb.add_write(ADDR_THRESH, thresholds[choice(1, 0, thresholds.size() - 1)]);
        u_ahb.add_read(ADDR_THRESH);
        u_ahb.run(1);
      end else begin
        read_all();
      end
    end
  endtask

  task automatic test_stream();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    choice_seed(seed);
    watchdog_cycles = STREAM_STEPS * 12000 + 20000;
    @(posedge clk);
    fork
      begin
        stream_core(STREAM_STEPS);
        core_done = 1;
      end
      stream_fabric();
    join
    finish_run(1);
  endtask

  // -------------------------------------------------------------------------
  // Run: scan test mode
  // -------------------------------------------------------------------------
  // test_mode stays high, so the design must work as in functional mode
  // while scan_en is low. A shift pulse comes in the sweep of the second
  // event while the third event's words arrive, and the core reset after it
  // drops both. Gates and macro enables are judged by the clock gate bench.

  localparam int SHIFT_CYCLES = 16;

  task automatic test_shift();
    longint c0;
    watchdog_cycles = 3 * EVENT_WORDS + 3 * RECORD_LATENCY + 4000;
    test_mode = 1'b1;
    poll_on = 1;
    @(posedge clk);

    send(0);
    c0 = core_cycle;
    wait_core_until(c0 + RECORD_LATENCY + 8);

    send(1 % images.size());
    c0 = core_cycle;
    fork
      u_driver.send_event(2 % images.size(), -1, 1000);
      begin
        wait_core_until(c0 + 500);
        #(DRIVE_SKEW);
        scan_en = 1'b1;
        repeat (SHIFT_CYCLES)
          @(posedge clk);
        #(DRIVE_SKEW);
        scan_en = 1'b0;
      end
    join
    u_driver.core_reset(0.3 * period_ns, 3);
    u_driver.core_release();
    u_driver.idle(3);

    send(0);
    c0 = core_cycle;
    wait_core_until(c0 + RECORD_LATENCY + 8);
    finish_run(2);
  endtask

  // -------------------------------------------------------------------------
  // Run selection
  // -------------------------------------------------------------------------

  initial begin
    string case_set;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_set = test_name;
    void'($value$plusargs("cases=%s", case_set));
    $display("NOTE %s: clk %0.3f ns, hclk %0.3f ns", test_name, period_ns, hclk_period_ns);
    if (!load_cases({"tests/cases/bench/", case_set, ".hex"})) begin
      $display("BENCH FAIL %s: no case file", test_name);
      $finish;
    end
    start_resets();

    case (test_name)
      "workload":     test_workload();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "framing":      test_framing();
      "images":       test_images();
      "thresholds":   test_thresholds();
      "ahb":          test_ahb();
      "stream":       test_stream();
      "shift":        test_shift();
      default: begin
        fail("run", $sformatf("unknown test %s", test_name));
        finish_run(0);
      end
    endcase
  end

endmodule
