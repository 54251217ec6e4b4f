// ===========================================================================
// tb_ipe_parameters.sv : parameter unit testbench
// ===========================================================================

module tb_ipe_parameters;

  import ipe_pkg::*;

  localparam int WORDS_PER_CASE = 20;
  localparam int MAX_CASES      = 1024;
  localparam int SLOT_CYCLES    = PARAM_END - PARAM_START;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [25:0]  mom_q;
  logic [31:0]  mom_su;
  logic [30:0]  mom_sv;
  logic [33:0]  mom_st;
  logic [37:0]  mom_suu;
  logic [35:0]  mom_svv;
  logic [36:0]  mom_suv;
  logic [39:0]  mom_sut;
  logic [38:0]  mom_svt;
  logic [10:0]  npix;
  logic [15:0]  qmax;
  logic [10:0]  n_seeds;
  logic [15:0]  event_number;
  logic [31:0]  thresholds;
  logic [10:0]  sat_count;
  logic [255:0] record;
  logic         done;

  ipe_parameters u_parameters (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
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
    .qmax         (qmax),
    .n_seeds      (n_seeds),
    .event_number (event_number),
    .thresholds   (thresholds),
    .sat_count    (sat_count),
    .record       (record),
    .done         (done)
  );

  initial clk = 1'b0;
  always #4.7165 clk = !clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [63:0] vectors [0:MAX_CASES*WORDS_PER_CASE];
  int          case_count;
  int          passed;
  int          failed;
  int          done_pulses;
  int          program_cycles;
  string       vector_file;
  string       case_names [0:MAX_CASES-1];

  always @(posedge clk) begin
    if (done) begin
      done_pulses++;
    end
  end

  task automatic drive_case(int index);
    int base;
    base         = 1 + index * WORDS_PER_CASE;
    mom_q        = vectors[base + 0][25:0];
    mom_su       = vectors[base + 1][31:0];
    mom_sv       = vectors[base + 2][30:0];
    mom_st       = vectors[base + 3][33:0];
    mom_suu      = vectors[base + 4][37:0];
    mom_svv      = vectors[base + 5][35:0];
    mom_suv      = vectors[base + 6][36:0];
    mom_sut      = vectors[base + 7][39:0];
    mom_svt      = vectors[base + 8][38:0];
    npix         = vectors[base + 9][10:0];
    qmax         = vectors[base + 10][15:0];
    n_seeds      = vectors[base + 11][10:0];
    event_number = vectors[base + 12][15:0];
    thresholds   = vectors[base + 13][31:0];
    sat_count    = vectors[base + 14][10:0];
  endtask

  // Inputs change after the record is done, as the next event's sums would
  task automatic scramble_inputs();
    mom_q        = 26'h2AAAAAA;
    mom_su       = '1;
    mom_sv       = '0;
    mom_st       = '1;
    mom_suu      = 38'h15_5555_5555;
    mom_svv      = '0;
    mom_suv      = '1;
    mom_sut      = '0;
    mom_svt      = '1;
    npix         = 11'h555;
    qmax         = 16'hAAAA;
    n_seeds      = 11'h2AA;
    event_number = 16'h5555;
    thresholds   = 32'hDEAD_BEEF;
    sat_count    = 11'h7FF;
  endtask

  function automatic string field_report(logic [255:0] words);
    return $sformatf("flags %x npix %0d sat %0d mean %0d q %0d cog (%0d, %0d) length %0d width %0d theta %0d gradient %0d seeds %0d qmax %0d",
                     words[41:38], words[26:16], words[37:27], words[63:48],
                     words[89:64], words[111:96], words[127:112], words[143:128],
                     words[159:144], $signed(words[175:160]), $signed(words[191:176]),
                     words[234:224], words[255:240]);
  endfunction

  // ---------------------------------------------------------------------------
  // One event through the unit
  // ---------------------------------------------------------------------------

  task automatic run_case(int index, string label);
    int          base;
    int          cycles;
    int          pulses_before;
    logic [255:0] expected;
    logic         ok;

    base     = 1 + index * WORDS_PER_CASE;
    expected = {vectors[base + 19], vectors[base + 18], vectors[base + 17], vectors[base + 16]};
    drive_case(index);

    // Start in the slot's first cycle
    repeat (3) @(negedge clk);
    pulses_before = done_pulses;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!done && cycles <= SLOT_CYCLES + 8) begin
      @(negedge clk);
      cycles++;
    end
    ok = 1'b1;
    if (!done) begin
      $display("FAIL %s: no done within %0d cycles", label, cycles);
      ok = 1'b0;
    end
    else if (cycles > SLOT_CYCLES) begin
      $display("FAIL %s: done %0d cycles after start, slot is %0d", label, cycles, SLOT_CYCLES);
      ok = 1'b0;
    end
    if (program_cycles < 0) begin
      program_cycles = cycles;
    end
    else if (cycles != program_cycles) begin
      $display("FAIL %s: done after %0d cycles, first case took %0d", label, cycles, program_cycles);
      ok = 1'b0;
    end

    // Record from done on, then held while the inputs change
    if (record !== expected) begin
      $display("FAIL %s: record mismatch", label);
      $display("  expected %s", field_report(expected));
      $display("  got      %s", field_report(record));
      ok = 1'b0;
    end
    scramble_inputs();
    repeat (20) @(negedge clk);
    if (record !== expected) begin
      $display("FAIL %s: record not held after done", label);
      ok = 1'b0;
    end
    if (done_pulses != pulses_before + 1) begin
      $display("FAIL %s: %0d done pulses", label, done_pulses - pulses_before);
      ok = 1'b0;
    end
    if (ok) begin
      passed++;
    end
    else begin
      failed++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int    names_file;
    string name;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "missing +vectors=DIRECTORY");
    end
    $readmemh({vector_file, "/vectors.hex"}, vectors);
    case_count = int'(vectors[0]);
    if (case_count <= 0 || case_count > MAX_CASES) begin
      $fatal(1, "bad case count %0d in %s", case_count, vector_file);
    end
    names_file = $fopen({vector_file, "/names.txt"}, "r");
    if (names_file == 0) begin
      $fatal(1, "missing %s/names.txt", vector_file);
    end
    for (int k = 0; k < case_count; k++) begin
      if ($fscanf(names_file, "%s\n", name) != 1) begin
        $fatal(1, "names.txt ends before case %0d", k);
      end
      case_names[k] = name;
    end
    $fclose(names_file);

    passed         = 0;
    failed         = 0;
    done_pulses    = 0;
    program_cycles = -1;
    start          = 1'b0;
    scramble_inputs();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int k = 0; k < case_count; k++) begin
      run_case(k, case_names[k]);
    end

    // Reset in mid-program, then the same event again from the start
    drive_case(case_count - 1);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    run_case(case_count - 1, {case_names[case_count - 1], "_after_reset"});

    // Two events back to back, as in consecutive frames
    run_case(0, {case_names[0], "_again"});
    run_case(case_count - 1, {case_names[case_count - 1], "_again"});

    $display("program: done %0d cycles after start (slot %0d)", program_cycles, SLOT_CYCLES);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "parameter unit test failed");
    end
    $finish;
  end

endmodule
