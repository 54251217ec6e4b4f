// ===========================================================================
// tb_sweep.sv : window-sum and neighbour-sum unit testbench
// ===========================================================================

`timescale 1ns / 1ps

module tb_sweep;
  import ipe_pkg::*;

  localparam int P          = WINDOW_POSITIONS;
  localparam int LAST_CYCLE = SWEEP_END + 8;

  // ------------------------------------------------------------------------
  // Clock, reset and clock gates
  // ------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;
  logic gate_enable;
  logic clk_window;
  logic clk_neighbor;

  always #5 clk = ~clk;

  ipe_clock_gate u_cg_window_sum (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (1'b0),
    .gclk        (clk_window)
  );

  ipe_clock_gate u_cg_neighbor_sum (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (1'b0),
    .gclk        (clk_neighbor)
  );

  // ------------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------------

  logic                      start;
  logic [15:0]               thr_seed;
  logic [15:0]               thr_bnd;
  logic                      smp_rd_en;
  logic [9:0]                smp_rd_addr;
  logic [191:0]              smp_rd_data;
  logic                      slot_valid;
  logic [5:0]                slot_row;
  logic [5:0]                slot_col;
  logic [ROW_ENTRY_BITS-1:0] slot_sums;
  logic [2:0]                lb_en;
  logic [2:0]                lb_we;
  logic [17:0]               lb_addr;
  logic [127:0]              lb_wdata;
  logic [383:0]              lb_rdata;
  logic                      pt_we;
  logic [8:0]                pt_addr;
  logic                      pt_half;
  logic [31:0]               pt_entry;
  logic                      seed_valid;
  logic                      seed_flag;
  logic [10:0]               n_seeds;

  ipe_window_sum u_window_sum (
    .clk         (clk_window),
    .rst_n       (rst_n),
    .start       (start),
    .smp_rd_en   (smp_rd_en),
    .smp_rd_addr (smp_rd_addr),
    .smp_rd_data (smp_rd_data),
    .slot_valid  (slot_valid),
    .slot_row    (slot_row),
    .slot_col    (slot_col),
    .slot_sums   (slot_sums)
  );

  ipe_neighbor_sum u_neighbor_sum (
    .clk        (clk_neighbor),
    .rst_n      (rst_n),
    .start      (start),
    .slot_valid (slot_valid),
    .slot_row   (slot_row),
    .slot_col   (slot_col),
    .slot_sums  (slot_sums),
    .thr_seed   (thr_seed),
    .thr_bnd    (thr_bnd),
    .lb_en      (lb_en),
    .lb_we      (lb_we),
    .lb_addr    (lb_addr),
    .lb_wdata   (lb_wdata),
    .lb_rdata   (lb_rdata),
    .pt_we      (pt_we),
    .pt_addr    (pt_addr),
    .pt_half    (pt_half),
    .pt_entry   (pt_entry),
    .seed_valid (seed_valid),
    .seed_flag  (seed_flag),
    .n_seeds    (n_seeds)
  );

  // ------------------------------------------------------------------------
  // Sample bank
  // ------------------------------------------------------------------------

  // The testbench writes the image through the macro ports before the
  // sweep; the window-sum unit reads it during the sweep.
  logic        bank_load;
  logic [9:0]  bank_load_addr;
  logic [63:0] bank_load_data [3];

  for (genvar k = 0; k < 3; k++) begin : g_bank
    ipe_sram_1024x64 u_smp (
      .clk     (clk),
      .scan_en (1'b0),
      .en      (bank_load | smp_rd_en),
      .we      (bank_load),
      .addr    (bank_load ? bank_load_addr : smp_rd_addr),
      .wdata   (bank_load_data[k]),
      .wmask   ({64{1'b1}}),
      .rdata   (smp_rd_data[64*k +: 64])
    );
  end

  // ------------------------------------------------------------------------
  // Line buffers
  // ------------------------------------------------------------------------

  for (genvar r = 0; r < 3; r++) begin : g_line
    for (genvar h = 0; h < 2; h++) begin : g_half
      ipe_sram_64x64 u_line (
        .clk     (clk),
        .scan_en (1'b0),
        .en      (lb_en[r]),
        .we      (lb_we[r]),
        .addr    (lb_addr[6*r +: 6]),
        .wdata   (lb_wdata[64*h +: 64]),
        .wmask   ({64{1'b1}}),
        .rdata   (lb_rdata[128*r + 64*h +: 64])
      );
    end
  end

  // ------------------------------------------------------------------------
  // Pixel table
  // ------------------------------------------------------------------------

  logic        table_access;
  logic        table_write;
  logic [8:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic [63:0] table_mask;

  always_comb begin
    if (table_access) begin
      table_mask = {64{1'b1}};
    end else if (pt_half) begin
      table_mask = {{32{1'b1}}, 32'h0};
    end else begin
      table_mask = {32'h0, {32{1'b1}}};
    end
  end

  ipe_sram_512x64 u_pixel_table (
    .clk     (clk),
    .scan_en (1'b0),
    .en      (table_access | pt_we),
    .we      (table_access ? table_write : pt_we),
    .addr    (table_access ? table_addr : pt_addr),
    .wdata   (table_access ? table_wdata : {pt_entry, pt_entry}),
    .wmask   (table_mask),
    .rdata   (table_rdata)
  );

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------

  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Uniform in low to high, both included
  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------------
  // Image and reference
  // ------------------------------------------------------------------------

  int          image [1024][16];
  int          own   [32][32][P];
  logic [31:0] expected_entry [1024];
  logic        expected_seed  [1024];
  int          expected_seeds;

  function automatic int own_at(int r, int c, int j);
    if (r < 0 || r > 31 || c < 0 || c > 31) begin
      return 0;
    end
    return own[r][c][j];
  endfunction

  function automatic int positive(int value);
    return (value > 0) ? value : 0;
  endfunction

  // Direct computation of the formulas of the specification, sections 3
  // and 4, pixel by pixel
  function automatic void compute_reference();
    expected_seeds = 0;
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 32; c++) begin
        for (int j = 0; j < P; j++) begin
          own[r][c][j] = 0;
          for (int i = 0; i < 4; i++) begin
            own[r][c][j] += image[32*r + c][FIRST_START + j + i];
          end
        end
      end
    end
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 32; c++) begin
        int nsum [P];
        int peak;
        int charge;
        int w_left;
        int w_right;
        int den;
        int num;
        int offset;
        int arrival;
        logic seed;
        logic boundary;
        for (int j = 0; j < P; j++) begin
          nsum[j] = own_at(r, c, j) + own_at(r, c - 1, j) + own_at(r, c + 1, j);
          if (r % 2 == 0) begin
            nsum[j] += own_at(r - 1, c - 1, j) + own_at(r - 1, c, j);
            nsum[j] += own_at(r + 1, c - 1, j) + own_at(r + 1, c, j);
          end else begin
            nsum[j] += own_at(r - 1, c, j) + own_at(r - 1, c + 1, j);
            nsum[j] += own_at(r + 1, c, j) + own_at(r + 1, c + 1, j);
          end
        end
        peak = 0;
        for (int j = 1; j < P; j++) begin
          if (nsum[j] > nsum[peak]) begin
            peak = j;
          end
        end
        charge   = positive(own[r][c][peak]);
        seed     = nsum[peak] >= int'(thr_seed);
        boundary = charge >= int'(thr_bnd);
        w_left   = (peak > 0) ? positive(own[r][c][peak - 1]) : 0;
        w_right  = (peak < P - 1) ? positive(own[r][c][peak + 1]) : 0;
        den      = w_left + charge + w_right;
        num      = w_right - w_left;
        if (den == 0) begin
          offset = 0;
        end else if (num < 0) begin
          offset = -((16 * -num) / den);
        end else begin
          offset = (16 * num) / den;
        end
        arrival = 16 * (FIRST_START + peak) + 24 + offset;
        expected_entry[32*r + c] = {2'b00, boundary, seed, 8'(arrival), 4'(peak), 16'(charge)};
        expected_seed[32*r + c]  = seed;
        if (seed) begin
          expected_seeds++;
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Images
  // ------------------------------------------------------------------------

  function automatic void fill_image(int low, int high);
    for (int p = 0; p < 1024; p++) begin
      for (int i = 0; i < 16; i++) begin
        image[p][i] = random_range(low, high);
      end
    end
  endfunction

  // Pulses at sample `sample` on corner, edge and inner pixels of both row
  // parities, including neighbouring pairs
  function automatic void pulse_image(int sample);
    int lit [20][2] = '{
      '{0, 0}, '{0, 31}, '{31, 0}, '{31, 31}, '{0, 15}, '{31, 16},
      '{15, 0}, '{16, 31}, '{1, 0}, '{1, 31}, '{30, 0}, '{30, 31},
      '{10, 10}, '{11, 20}, '{20, 5}, '{7, 13}, '{7, 14}, '{8, 14},
      '{25, 27}, '{26, 27}};
    fill_image(0, 0);
    for (int k = 0; k < 20; k++) begin
      image[32*lit[k][0] + lit[k][1]][sample] = random_range(1, 2047);
    end
    image[32*18 + 18][sample] = -2048;
  endfunction

  // Each pixel holds one level over a random run of samples, so its sums
  // and its neighbour sums have flat tops
  function automatic void plateau_image();
    for (int p = 0; p < 1024; p++) begin
      int first = random_range(0, 15);
      int last  = random_range(first, 15);
      int level = random_range(0, 3) * 100;
      for (int i = 0; i < 16; i++) begin
        image[p][i] = (i >= first && i <= last) ? level : 0;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Sweep monitors
  // ------------------------------------------------------------------------

  int cycle;
  logic sweeping;
  int errors;
  int slots_seen;
  int writes_seen;
  int seeds_seen;
  int last_write_cycle;

  task automatic report_error(string message);
    errors++;
    if (errors <= 10) begin
      $display("  error in cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (sweeping != 0) begin

      // Window sums
      if (slot_valid) begin
        int row;
        int col;
        row = slots_seen / 33;
        col = slots_seen % 33;
        if (slot_row != 6'(row) || slot_col != 6'(col)) begin
          report_error($sformatf("slot (%0d, %0d) where (%0d, %0d) was due", slot_row, slot_col, row, col));
        end
        for (int j = 0; j < P; j++) begin
          int want;
          int got;
          want = (row < 32 && col < 32) ? own[row][col][j] : 0;
          got  = int'($signed(slot_sums[SUM_WIDTH*j +: SUM_WIDTH]));
          if (got != want) begin
            report_error($sformatf("slot (%0d, %0d) sum %0d is %0d, not %0d", row, col, j, got, want));
          end
        end
        slots_seen++;
      end

      // Line-buffer accesses
      for (int b = 0; b < 3; b++) begin
        if (lb_en[b] && lb_addr[6*b +: 6] > 6'd31) begin
          report_error($sformatf("line buffer %0d accessed at column %0d", b, lb_addr[6*b +: 6]));
        end
      end
      if (lb_en != 3'b000 && (cycle < SWEEP_START || cycle > SWEEP_END)) begin
        report_error("line-buffer access outside the sweep");
      end
      if (smp_rd_en && (cycle < SWEEP_START || cycle > SWEEP_END)) begin
        report_error("sample read outside the sweep");
      end

      // Pixel-table writes
      if (pt_we) begin
        if (writes_seen > 1023) begin
          report_error("pixel-table write after the last pixel");
        end else begin
          if ({pt_addr, pt_half} != 10'(writes_seen)) begin
            report_error($sformatf("pixel %0d written at %0d.%0d", writes_seen, pt_addr, pt_half));
          end
          if (pt_entry !== expected_entry[writes_seen]) begin
            report_error($sformatf("pixel (%0d, %0d) entry %08h, not %08h", writes_seen / 32,
                                   writes_seen % 32, pt_entry, expected_entry[writes_seen]));
          end
        end
        if (cycle < SWEEP_START || cycle > SWEEP_END) begin
          report_error("pixel-table write outside the sweep");
        end
        writes_seen++;
        last_write_cycle = cycle;
      end

      // Seed stream
      if (seed_valid) begin
        if (seeds_seen < 1024 && seed_flag !== expected_seed[seeds_seen]) begin
          report_error($sformatf("seed flag of pixel %0d is %0b", seeds_seen, seed_flag));
        end
        seeds_seen++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------------

  // Inputs change 1 ns after the clock edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Writes the image into the sample bank and fills the pixel table with
  // junk, so that a missing write is seen
  task automatic load_image();
    for (int p = 0; p < 1024; p++) begin
      logic [191:0] vector;
      for (int i = 0; i < 16; i++) begin
        vector[12*i +: 12] = 12'(image[p][i]);
      end
      bank_load         = 1'b1;
      bank_load_addr    = 10'(p);
      bank_load_data[0] = vector[63:0];
      bank_load_data[1] = vector[127:64];
      bank_load_data[2] = vector[191:128];
      table_access      = (p < 512);
      table_write       = 1'b1;
      table_addr        = 9'(p);
      table_wdata       = {random32(), random32()};
      next_cycle();
    end
    bank_load    = 1'b0;
    table_access = 1'b0;
    table_write  = 1'b0;
    next_cycle();
  endtask

  // Runs cycles 0 to LAST_CYCLE of the schedule. A non-negative
  // reset_cycle pulses the reset in that cycle, with the monitors off.
  task automatic run_sweep(int reset_cycle);
    slots_seen       = 0;
    writes_seen      = 0;
    seeds_seen       = 0;
    last_write_cycle = -1;
    sweeping         = (reset_cycle < 0);
    for (int n = 0; n <= LAST_CYCLE; n++) begin
      cycle       = n;
      gate_enable = (n >= SWEEP_START - 1) && (n <= SWEEP_END);
      start       = (n == SWEEP_START);
      rst_n       = (n != reset_cycle);
      next_cycle();
    end
    sweeping    = 0;
    gate_enable = 1'b0;
    start       = 1'b0;
    next_cycle();
  endtask

  // Read data comes two cycles after the address, so after each step the
  // data of the previous address is on the port
  task automatic check_table();
    table_access = 1'b1;
    table_write  = 1'b0;
    for (int a = 0; a <= 512; a++) begin
      table_addr = 9'(a);
      next_cycle();
      if (a >= 1) begin
        for (int h = 0; h < 2; h++) begin
          int p = 2 * (a - 1) + h;
          if (table_rdata[32*h +: 32] !== expected_entry[p]) begin
            report_error($sformatf("pixel table holds %08h for pixel %0d, not %08h", table_rdata[32*h +: 32],
                                   p, expected_entry[p]));
          end
        end
      end
    end
    table_access = 1'b0;
    next_cycle();
  endtask

  int passed;
  int failed;
  int latest_write;
  int model_mismatches;

  // With `from_model` set the expected values are already loaded
  task automatic run_case(string name, logic [15:0] seed_threshold, logic [15:0] boundary_threshold,
                          logic from_model);
    errors   = 0;
    thr_seed = seed_threshold;
    thr_bnd  = boundary_threshold;
    if (!from_model) begin
      compute_reference();
    end
    load_image();
    run_sweep(-1);
    if (slots_seen != 1089) begin
      report_error($sformatf("%0d slots, not 1089", slots_seen));
    end
    if (writes_seen != 1024) begin
      report_error($sformatf("%0d pixel-table writes, not 1024", writes_seen));
    end
    if (seeds_seen != 1024) begin
      report_error($sformatf("%0d seed pulses, not 1024", seeds_seen));
    end
    if (n_seeds != 11'(expected_seeds)) begin
      report_error($sformatf("n_seeds %0d, not %0d", n_seeds, expected_seeds));
    end
    if (last_write_cycle > SWEEP_END) begin
      report_error($sformatf("last write in cycle %0d", last_write_cycle));
    end
    check_table();
    if (last_write_cycle > latest_write) begin
      latest_write = last_write_cycle;
    end
    if (errors == 0) begin
      passed++;
      $display("PASS %s: seeds %0d, last write in cycle %0d", name, expected_seeds, last_write_cycle);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", name, errors);
    end
  endtask

  // ------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------

  localparam int CASES      = 35;
  localparam int CASE_WORDS = 3072 + 1 + 512 + 1;

  // Event cases with the pixel tables of the reference model
  string       model_name [$];
  string       model_path [$];
  logic [63:0] model_values [CASE_WORDS];

  task automatic read_model_list();
    string list;
    string name;
    string path;
    int    file;
    if (!$value$plusargs("model_list=%s", list)) begin
      return;
    end
    file = $fopen(list, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", list);
    end
    while ($fscanf(file, "%s %s", name, path) == 2) begin
      model_name.push_back(name);
      model_path.push_back(path);
    end
    $fclose(file);
    if (model_name.size() == 0) begin
      $fatal(1, "no cases in %s", list);
    end
  endtask

  // Loads a model case into the image and thresholds, checks the own
  // reference against the model and takes the model's table as expected
  function automatic void make_model_case(int m, output logic [15:0] seed_threshold,
                                          output logic [15:0] boundary_threshold);
    logic [191:0] vector;
    logic [31:0]  entry;
    $readmemh(model_path[m], model_values);
    for (int p = 0; p < 1024; p++) begin
      vector = {model_values[3*p + 2], model_values[3*p + 1], model_values[3*p]};
      for (int i = 0; i < 16; i++) begin
        image[p][i] = int'($signed(vector[12*i +: 12]));
      end
    end
    seed_threshold     = model_values[3072][31:16];
    boundary_threshold = model_values[3072][15:0];
    thr_seed           = seed_threshold;
    thr_bnd            = boundary_threshold;
    compute_reference();
    for (int p = 0; p < 1024; p++) begin
      entry = model_values[3073 + p / 2][32*(p % 2) +: 32];
      if (entry !== expected_entry[p]) begin
        $display("  model and own reference differ at pixel %0d: %08h, %08h", p, entry, expected_entry[p]);
        model_mismatches++;
      end
      expected_entry[p] = entry;
      expected_seed[p]  = entry[28];
    end
    expected_seeds = int'(model_values[3073 + 512]);
  endfunction

  // Image and thresholds of case k
  function automatic void make_case(int k, output string name, output logic [15:0] seed_threshold,
                                    output logic [15:0] boundary_threshold);
    seed_threshold     = 16'd600;
    boundary_threshold = 16'd120;
    if (k >= 3 && k < 19) begin
      name = $sformatf("pulse_sample_%0d", k - 3);
      pulse_image(k - 3);
    end else if (k >= 31 && k < 35) begin
      name               = $sformatf("random_thr_%0d", k - 31);
      seed_threshold     = 16'(random_range(0, 9000));
      boundary_threshold = 16'(random_range(0, 2000));
      fill_image(-300, 700);
    end else begin
      case (k)
        0: begin
          name = "random";
          fill_image(-2048, 2047);
        end
        1: begin
          name               = "random_zero_thr";
          seed_threshold     = 16'd0;
          boundary_threshold = 16'd0;
          fill_image(-2048, 2047);
        end
        2: begin
          name               = "random_max_thr";
          seed_threshold     = 16'd65535;
          boundary_threshold = 16'd65535;
          fill_image(-2048, 2047);
        end
        19: begin
          name = "plateau_ties";
          plateau_image();
        end
        20: begin
          name               = "plateau_ties_zero_thr";
          seed_threshold     = 16'd0;
          boundary_threshold = 16'd0;
          plateau_image();
        end
        21: begin
          name               = "small_ties";
          seed_threshold     = 16'd1;
          boundary_threshold = 16'd1;
          fill_image(-1, 1);
        end
        22: begin
          name = "constant";
          fill_image(7, 7);
        end
        23: begin
          name               = "zero_zero_thr";
          seed_threshold     = 16'd0;
          boundary_threshold = 16'd0;
          fill_image(0, 0);
        end
        24: begin
          name               = "all_negative";
          seed_threshold     = 16'd0;
          boundary_threshold = 16'd0;
          fill_image(-2048, -2048);
        end
        25: begin
          name               = "random_negative";
          seed_threshold     = 16'd0;
          boundary_threshold = 16'd0;
          fill_image(-2048, -1);
        end
        26: begin
          name               = "full_scale_max_thr";
          seed_threshold     = 16'd65535;
          boundary_threshold = 16'd65535;
          fill_image(2047, 2047);
        end
        27: begin
          name               = "full_scale_at_thr";
          seed_threshold     = 16'd57316;
          boundary_threshold = 16'd8188;
          fill_image(2047, 2047);
        end
        28: begin
          name = "noise";
          fill_image(-8, 8);
        end
        29: begin
          name = "random_again";
          fill_image(-2048, 2047);
        end
        default: begin
          // A reset in mid-sweep of one image, then a whole sweep of another
          name = "after_reset";
          fill_image(-2048, 2047);
        end
      endcase
    end
  endfunction

  initial begin
    int unsigned seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    random_state   = seed_value | 32'h1000;
    passed         = 0;
    failed         = 0;
    latest_write   = -1;
    model_mismatches = 0;
    sweeping       = 0;
    cycle          = -1;
    rst_n          = 1'b0;
    gate_enable    = 1'b0;
    start          = 1'b0;
    bank_load      = 1'b0;
    bank_load_addr = '0;
    table_access   = 1'b0;
    table_write    = 1'b0;
    table_addr     = '0;
    table_wdata    = '0;
    thr_seed       = 16'h0258;
    thr_bnd        = 16'h0078;
    for (int k = 0; k < 3; k++) begin
      bank_load_data[k] = '0;
    end
    repeat (3) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    read_model_list();
    for (int k = 0; k < CASES + model_name.size(); k++) begin
      string       name;
      logic [15:0] seed_threshold;
      logic [15:0] boundary_threshold;
      logic        from_model;
      from_model = (k >= CASES);
      if (from_model) begin
        name = {"model_", model_name[k - CASES]};
        make_model_case(k - CASES, seed_threshold, boundary_threshold);
      end else begin
        make_case(k, name, seed_threshold, boundary_threshold);
      end
      if (name == "after_reset") begin
        load_image();
        run_sweep(600);
        fill_image(-2048, 2047);
      end
      run_case(name, seed_threshold, boundary_threshold, from_model);
    end

    $display("latest pixel-table write in cycle %0d", latest_write);
    if (model_mismatches != 0) begin
      $display("FAIL own reference differs from the model at %0d pixels", model_mismatches);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sweep unit test failed");
    end
    $finish;
  end

endmodule
