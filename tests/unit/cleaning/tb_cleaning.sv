// ===========================================================================
// tb_cleaning.sv : unit testbench of cleaning and moments
// ===========================================================================

module tb_cleaning;
  import ipe_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_cleaning = 1'b0;
  logic gate_moments = 1'b0;
  logic clk_cleaning;
  logic clk_moments;

  always #5 clk = !clk;

  // Enables change only while clk is low, as behind a latch-based gate
  assign clk_cleaning = clk && gate_cleaning;
  assign clk_moments  = clk && gate_moments;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        sweep_start = 1'b0;
  logic        seed_valid = 1'b0;
  logic        seed_flag = 1'b0;
  logic        start = 1'b0;
  logic        pt_rd_en;
  logic [8:0]  pt_rd_addr;
  logic [63:0] pt_rd_data;

  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic        pair_row_odd;
  logic [3:0]  pair_column;
  logic [1:0]  pair_accept;
  logic [31:0] pair_charge;
  logic [15:0] pair_time;
  logic        slot_end;

  logic [25:0] mom_q;
  logic [31:0] mom_su;
  logic [30:0] mom_sv;
  logic [33:0] mom_st;
  logic [37:0] mom_suu;
  logic [35:0] mom_svv;
  logic [36:0] mom_suv;
  logic [39:0] mom_sut;
  logic [38:0] mom_svt;
  logic [10:0] npix;
  logic [15:0] qmax;

  ipe_cleaning u_cleaning (
    .clk          (clk_cleaning),
    .rst_n        (rst_n),
    .sweep_start  (sweep_start),
    .seed_valid   (seed_valid),
    .seed_flag    (seed_flag),
    .start        (start),
    .pt_rd_en     (pt_rd_en),
    .pt_rd_addr   (pt_rd_addr),
    .pt_rd_data   (pt_rd_data),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .pair_row_odd (pair_row_odd),
    .pair_column  (pair_column),
    .pair_accept  (pair_accept),
    .pair_charge  (pair_charge),
    .pair_time    (pair_time),
    .slot_end     (slot_end)
  );

  ipe_moments u_moments (
    .clk          (clk_moments),
    .rst_n        (rst_n),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .pair_row_odd (pair_row_odd),
    .pair_column  (pair_column),
    .pair_accept  (pair_accept),
    .pair_charge  (pair_charge),
    .pair_time    (pair_time),
    .slot_end     (slot_end),
    .mom_q        (mom_q),
    .mom_su       (mom_su),
    .mom_sv       (mom_sv),
    .mom_st       (mom_st),
    .mom_suu      (mom_suu),
    .mom_svv      (mom_svv),
    .mom_suv      (mom_suv),
    .mom_sut      (mom_sut),
    .mom_svt      (mom_svt),
    .npix         (npix),
    .qmax         (qmax)
  );

  // ---------------------------------------------------------------------------
  // Pixel table
  // ---------------------------------------------------------------------------

  logic        table_write = 1'b0;
  logic [8:0]  table_write_addr = '0;
  logic [63:0] table_wdata = '0;
  logic [63:0] table_wmask = '0;

  ipe_sram_512x64 u_pixel_table (
    .clk     (clk),
    .scan_en (1'b0),
    .en      (table_write || pt_rd_en),
    .we      (table_write),
    .addr    (table_write ? table_write_addr : pt_rd_addr),
    .wdata   (table_wdata),
    .wmask   (table_wmask),
    .rdata   (pt_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Image and reference
  // ---------------------------------------------------------------------------

  bit          seed [PIXELS];
  bit          boundary [PIXELS];
  logic [15:0] charge [PIXELS];
  logic [7:0]  arrival [PIXELS];
  logic [31:0] entry [PIXELS];

  bit          accepted [4][PIXELS];
  longint      expected_sum [9];
  int          expected_npix;
  int          expected_qmax;

  bit          corrupt_reference;
  int          failures;
  int          checks;

  // Neighbours as in the Halfmoon-IPE partition specification, section 3.2 (odd rows shifted east)
  function automatic bit neighbour(int r, int c, int k, output int nr, output int nc);
    bit odd_row;
    odd_row = (r % 2) == 1;
    if (corrupt_reference) begin
      odd_row = !odd_row;
    end
    case (k)
      0: begin nr = r;     nc = c - 1; end
      1: begin nr = r;     nc = c + 1; end
      2: begin nr = r - 1; nc = odd_row ? c : c - 1; end
      3: begin nr = r - 1; nc = odd_row ? c + 1 : c; end
      4: begin nr = r + 1; nc = odd_row ? c : c - 1; end
      default: begin nr = r + 1; nc = odd_row ? c + 1 : c; end
    endcase
    return nr >= 0 && nr < ROWS && nc >= 0 && nc < COLUMNS;
  endfunction

  function automatic int pixel(int r, int c);
    return r * COLUMNS + c;
  endfunction

  task automatic compute_reference();
    int nr;
    int nc;
    bit near;
    longint q;
    longint u;
    longint v;
    longint t;

    for (int p = 0; p < PIXELS; p++) begin
      accepted[0][p] = seed[p];
    end
    for (int k = 1; k <= 3; k++) begin
      for (int p = 0; p < PIXELS; p++) begin
        near = 1'b0;
        for (int n = 0; n < 6; n++) begin
          if (neighbour(p / COLUMNS, p % COLUMNS, n, nr, nc)) begin
            near = near || accepted[k-1][pixel(nr, nc)];
          end
        end
        accepted[k][p] = accepted[k-1][p] || (boundary[p] && near);
      end
    end

    for (int s = 0; s < 9; s++) begin
      expected_sum[s] = 0;
    end
    expected_npix = 0;
    expected_qmax = 0;
    for (int p = 0; p < PIXELS; p++) begin
      if (accepted[3][p]) begin
        q = longint'(charge[p]);
        u = longint'(2 * (p % COLUMNS) + (p / COLUMNS) % 2);
        v = longint'(p / COLUMNS);
        t = longint'(arrival[p]);
        expected_sum[0] += q;
        expected_sum[1] += q * u;
        expected_sum[2] += q * v;
        expected_sum[3] += q * t;
        expected_sum[4] += q * u * u;
        expected_sum[5] += q * v * v;
        expected_sum[6] += q * u * v;
        expected_sum[7] += q * u * t;
        expected_sum[8] += q * v * t;
        expected_npix++;
        if (int'(charge[p]) > expected_qmax) begin
          expected_qmax = int'(charge[p]);
        end
      end
    end
  endtask

  // Table entry as in the Halfmoon-IPE partition specification, section 4.5, with unused fields random
  task automatic build_entries();
    for (int p = 0; p < PIXELS; p++) begin
      entry[p] = {1'b0, 1'($urandom), boundary[p], seed[p], arrival[p], 4'($urandom), charge[p]};
    end
  endtask

  // ---------------------------------------------------------------------------
  // Images
  // ---------------------------------------------------------------------------

  task automatic clear_image();
    for (int p = 0; p < PIXELS; p++) begin
      seed[p]     = 1'b0;
      boundary[p] = 1'b0;
      charge[p]   = 16'($urandom);
      arrival[p]  = 8'($urandom);
    end
  endtask

  task automatic random_image(int seed_percent, int boundary_percent);
    for (int p = 0; p < PIXELS; p++) begin
      seed[p]     = ($urandom % 100) < seed_percent;
      boundary[p] = ($urandom % 100) < boundary_percent;
      charge[p]   = 16'($urandom);
      arrival[p]  = 8'($urandom);
    end
  endtask

  // Pixel one step from (r, c) in direction k, in the order of neighbour()
  function automatic int step(int p, int k);
    int nr;
    int nc;
    if (!neighbour(p / COLUMNS, p % COLUMNS, k, nr, nc)) begin
      $fatal(1, "chain leaves the image at pixel %0d", p);
    end
    return pixel(nr, nc);
  endfunction

  int chain_reached [$];
  int chain_missed [$];

  // Seed, then four boundary pixels in one direction: three passes reach
  // the third and the fourth stays out
  task automatic add_chain(int r, int c, int k);
    int p;
    p = pixel(r, c);
    seed[p] = 1'b1;
    for (int i = 1; i <= 4; i++) begin
      p = step(p, k);
      boundary[p] = 1'b1;
      if (i == 3) begin
        chain_reached.push_back(p);
      end
      if (i == 4) begin
        chain_missed.push_back(p);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic check(string what, longint got, longint want);
    checks++;
    if (got != want) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", what, got, want);
    end
  endtask

  bit          observed [PIXELS];
  int          pairs_seen;
  int          reads_seen;
  int          first_read;
  int          last_read;
  int          final_cycle;
  bit          third_started;
  int          phase;
  int          event_count;
  string       event_name;

  task automatic check_sums(string when, longint sums [9], int pixels, int peak);
    check({event_name, " Q ", when},    longint'(mom_q),   sums[0]);
    check({event_name, " Su ", when},   longint'(mom_su),  sums[1]);
    check({event_name, " Sv ", when},   longint'(mom_sv),  sums[2]);
    check({event_name, " St ", when},   longint'(mom_st),  sums[3]);
    check({event_name, " Suu ", when},  longint'(mom_suu), sums[4]);
    check({event_name, " Svv ", when},  longint'(mom_svv), sums[5]);
    check({event_name, " Suv ", when},  longint'(mom_suv), sums[6]);
    check({event_name, " Sut ", when},  longint'(mom_sut), sums[7]);
    check({event_name, " Svt ", when},  longint'(mom_svt), sums[8]);
    check({event_name, " npix ", when}, longint'(npix),    longint'(pixels));
    check({event_name, " qmax ", when}, longint'(qmax),    longint'(peak));
  endtask

  // Sums of the previous event, held until this event's third pass
  longint held_sum [9];
  int     held_npix;
  int     held_qmax;

  // ---------------------------------------------------------------------------
  // Event
  // ---------------------------------------------------------------------------

  // Sweep slots (R, C), R and C 0 to 32, emit pixel (R - 1, C - 1)
  localparam int SLOT_ZERO = SWEEP_START + 20;

  int reset_phase;
  bit abandoned;
  int reads_before_reset;

  task automatic run_event(string name);
    int slot;
    int p;
    bit in_slot;

    event_name = name;
    build_entries();
    compute_reference();
    for (int i = 0; i < PIXELS; i++) begin
      observed[i] = 1'b0;
    end
    pairs_seen = 0;
    reads_seen = 0;
    first_read = -1;
    last_read = -1;
    final_cycle = -1;
    abandoned = 1'b0;
    reads_before_reset = 0;
    third_started = 1'b0;

    for (phase = 0; phase < EVENT_CYCLES; phase++) begin
      @(negedge clk);

      // Sums of the previous event, just before the third pass
      if (phase == CLEAN_START + 1000 && reset_phase < 0) begin
        check_sums("held", held_sum, held_npix, held_qmax);
      end

      gate_cleaning = phase >= SWEEP_START - 1 && phase <= CLEAN_END;
      gate_moments  = phase >= CLEAN_START - 1 && phase <= CLEAN_END;
      sweep_start   = phase == SWEEP_START && !abandoned;
      start         = phase == CLEAN_START && !abandoned;

      // Seed stream and table writes
      slot = phase - SLOT_ZERO;
      in_slot = slot >= 0 && slot < 33 * 33 && slot / 33 > 0 && slot % 33 > 0 && !abandoned;
      seed_valid  = in_slot;
      table_write = in_slot;
      if (in_slot) begin
        p = pixel(slot / 33 - 1, slot % 33 - 1);
        seed_flag        = seed[p];
        table_write_addr = 9'(p / 2);
        table_wdata      = {entry[p], entry[p]};
        table_wmask      = (p % 2 == 1) ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
      end else begin
        seed_flag   = 1'bx;
        table_wdata = 'x;
      end

      // Table reads
      if (pt_rd_en === 1'b1) begin
        if (table_write) begin
          failures++;
          $display("FAIL %s: table read during the sweep at cycle %0d", name, phase);
        end
        if (int'(pt_rd_addr) != reads_seen % (PIXELS / 2)) begin
          failures++;
          $display("FAIL %s: read %0d at address %0d", name, reads_seen, pt_rd_addr);
        end
        if (first_read < 0) begin
          first_read = phase;
        end
        last_read = phase;
        reads_seen++;
        if (!abandoned) begin
          reads_before_reset = reads_seen;
        end
      end

      // First cycle with the sums final, after the third pass has begun
      if (final_cycle < 0 && third_started && u_moments.finished === 1'b1) begin
        final_cycle = phase;
      end
      if (pair_first === 1'b1) begin
        third_started = 1'b1;
      end

      // Third-pass pairs
      if (pair_valid === 1'b1) begin
        if (pairs_seen < PIXELS / 2) begin
          observed[2 * pairs_seen]     = pair_accept[0];
          observed[2 * pairs_seen + 1] = pair_accept[1];
        end
        pairs_seen++;
      end

      // End of the slot
      if (phase == CLEAN_END && reset_phase < 0) begin
        check({name, " table reads"}, reads_seen, 3 * PIXELS / 2);
        check({name, " pairs"}, pairs_seen, PIXELS / 2);
        for (int i = 0; i < PIXELS; i++) begin
          check($sformatf("%s A3 pixel (%0d, %0d)", name, i / COLUMNS, i % COLUMNS), observed[i], accepted[3][i]);
        end
        foreach (chain_reached[i]) begin
          check($sformatf("%s chain step 3 pixel %0d", name, chain_reached[i]), observed[chain_reached[i]], 1);
        end
        foreach (chain_missed[i]) begin
          check($sformatf("%s chain step 4 pixel %0d", name, chain_missed[i]), observed[chain_missed[i]], 0);
        end
        check_sums("at slot end", expected_sum, expected_npix, expected_qmax);
        check({name, " sums final in the slot"}, longint'(final_cycle >= 0 && final_cycle <= CLEAN_END), 1);
        $display("%-28s npix %4d  Q %9d  reads %0d to %0d  final %0d", name, expected_npix, expected_sum[0], first_read, last_read, final_cycle);
      end

      // A reset leaves every sum at zero and stops the reads
      if (phase == CLEAN_END && reset_phase >= 0) begin
        for (int s = 0; s < 9; s++) begin
          expected_sum[s] = 0;
        end
        check_sums("after reset", expected_sum, 0, 0);
        check({name, " reads before reset"}, longint'(reads_seen), longint'(reads_before_reset));
        $display("%-28s reset at cycle %0d, %0d reads before it", name, reset_phase, reads_seen);
      end

      // A core reset also ends the sequencer's schedule for this event
      if (phase == reset_phase) begin
        rst_n = 1'b0;
        abandoned = 1'b1;
      end
      if (phase == reset_phase + 3) begin
        rst_n = 1'b1;
      end

      if (phase == RECORD_LOAD && reset_phase < 0) begin
        check_sums("at record load", expected_sum, expected_npix, expected_qmax);
      end
    end

    for (int s = 0; s < 9; s++) begin
      held_sum[s] = (reset_phase < 0) ? expected_sum[s] : 0;
    end
    held_npix = (reset_phase < 0) ? expected_npix : 0;
    held_qmax = (reset_phase < 0) ? expected_qmax : 0;
    chain_reached.delete();
    chain_missed.delete();
    reset_phase = -1;
    event_count++;
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  int corner_rows [8] = '{0, 0, 1, 1, 30, 30, 31, 31};
  int corner_cols [8] = '{0, 31, 0, 31, 0, 31, 0, 31};
  int edge_rows [8] = '{0, 31, 14, 15, 16, 17, 0, 31};
  int edge_cols [8] = '{14, 17, 0, 0, 31, 31, 1, 30};

  initial begin
    int random_seed;
    int random_events;

    if (!$value$plusargs("seed=%d", random_seed)) begin
      random_seed = 1;
    end
    if (!$value$plusargs("random_events=%d", random_events)) begin
      random_events = 12;
    end
    corrupt_reference = $test$plusargs("corrupt_reference");
    void'($urandom(random_seed));
    failures = 0;
    checks = 0;
    event_count = 0;
    reset_phase = -1;
    for (int s = 0; s < 9; s++) begin
      held_sum[s] = 0;
    end
    held_npix = 0;
    held_qmax = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    clear_image();
    run_event("empty");

    clear_image();
    for (int p = 0; p < PIXELS; p++) boundary[p] = 1'b1;
    run_event("boundary without seeds");

    random_image(100, 100);
    run_event("full");

    for (int p = 0; p < PIXELS; p++) begin
      seed[p] = 1'b1;
      boundary[p] = 1'b1;
      charge[p] = 16'hFFFF;
      arrival[p] = 8'hFF;
    end
    run_event("full scale");

    for (int i = 0; i < 8; i++) begin
      clear_image();
      for (int p = 0; p < PIXELS; p++) boundary[p] = 1'b1;
      seed[pixel(corner_rows[i], corner_cols[i])] = 1'b1;
      run_event($sformatf("corner seed (%0d, %0d)", corner_rows[i], corner_cols[i]));
    end

    for (int i = 0; i < 8; i++) begin
      clear_image();
      for (int p = 0; p < PIXELS; p++) boundary[p] = 1'b1;
      seed[pixel(edge_rows[i], edge_cols[i])] = 1'b1;
      run_event($sformatf("edge seed (%0d, %0d)", edge_rows[i], edge_cols[i]));
    end

    // Chains in all six directions from both row parities
    clear_image();
    add_chain(2, 2, 1);
    add_chain(3, 26, 0);
    add_chain(6, 3, 5);
    add_chain(7, 14, 5);
    add_chain(9, 25, 4);
    add_chain(14, 28, 4);
    add_chain(24, 10, 3);
    add_chain(29, 2, 3);
    add_chain(25, 28, 2);
    add_chain(28, 20, 2);
    add_chain(19, 6, 0);
    add_chain(18, 20, 1);
    run_event("chains");

    // Pixels next to a seed in the ring but not in the image
    clear_image();
    for (int r = 0; r < ROWS; r++) begin
      if (r < 16) begin
        boundary[pixel(r, 0)] = 1'b1;
        boundary[pixel(r, 1)] = 1'b1;
      end else begin
        boundary[pixel(r, 30)] = 1'b1;
        boundary[pixel(r, 31)] = 1'b1;
      end
    end
    seed[pixel(3, 31)] = 1'b1;
    seed[pixel(10, 31)] = 1'b1;
    seed[pixel(17, 0)] = 1'b1;
    seed[pixel(24, 0)] = 1'b1;
    run_event("column wrap");

    clear_image();
    for (int c = 0; c < COLUMNS; c++) begin
      if (c < 16) begin
        boundary[pixel(0, c)] = 1'b1;
        boundary[pixel(1, c)] = 1'b1;
      end else begin
        boundary[pixel(30, c)] = 1'b1;
        boundary[pixel(31, c)] = 1'b1;
      end
    end
    seed[pixel(31, 5)] = 1'b1;
    seed[pixel(31, 6)] = 1'b1;
    seed[pixel(0, 20)] = 1'b1;
    seed[pixel(0, 21)] = 1'b1;
    run_event("row wrap");

    // Full-scale charge on a partly accepted image
    for (int p = 0; p < PIXELS; p++) begin
      seed[p] = 1'b0;
      boundary[p] = 1'b1;
      charge[p] = 16'hFFFF;
      arrival[p] = 8'hFF;
    end
    seed[pixel(0, 0)] = 1'b1;
    seed[pixel(31, 31)] = 1'b1;
    seed[pixel(16, 15)] = 1'b1;
    run_event("full scale, three seeds");

    random_image(3, 50);
    reset_phase = 600;
    run_event("reset in sweep");

    random_image(3, 50);
    run_event("after reset in sweep");

    random_image(3, 50);
    reset_phase = 2400;
    run_event("reset in third pass");

    random_image(3, 50);
    run_event("after reset in third pass");

    for (int i = 0; i < random_events; i++) begin
      random_image(1 + $urandom % 8, 20 + $urandom % 70);
      run_event($sformatf("random %0d", i));
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "cleaning unit test failed");
    end
    $finish;
  end

endmodule
