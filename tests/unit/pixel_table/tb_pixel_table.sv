// ===========================================================================
// tb_pixel_table.sv : pixel-table entries of whole events
// ===========================================================================

`timescale 1ns / 1ps

module tb_pixel_table;

  localparam int      EVENT_WORDS = 3072;
  localparam int      CASE_WORDS  = 3072 + 1 + 512 + 1;
  localparam realtime CLK_PERIOD  = 9.433;
  localparam realtime HCLK_PERIOD = 20.0;

  // ------------------------------------------------------------------------
  // Clocks and design
  // ------------------------------------------------------------------------

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic [63:0] smp_data = '0;
  logic        rec_valid;
  logic        rec_first;
  logic [63:0] rec_data;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ------------------------------------------------------------------------
  // Pixel-table writes
  // ------------------------------------------------------------------------

  // The table has no port of its own, so its writes are taken at the pins
  // of its macro wrapper. Each write must fill exactly one pixel's half.
  logic [31:0] table_entry [1024];
  int          table_writes [1024];
  int          mask_errors;

  always @(posedge clk) begin
    if (dut.u_pixel_table.en && dut.u_pixel_table.we) begin
      int pixel;
      case (dut.u_pixel_table.wmask)
        {32'h0, 32'hFFFF_FFFF}: begin
          pixel = 2 * int'(dut.u_pixel_table.addr);
          table_entry[pixel] = dut.u_pixel_table.wdata[31:0];
          table_writes[pixel]++;
        end
        {32'hFFFF_FFFF, 32'h0}: begin
          pixel = 2 * int'(dut.u_pixel_table.addr) + 1;
          table_entry[pixel] = dut.u_pixel_table.wdata[63:32];
          table_writes[pixel]++;
        end
        default: begin
          mask_errors++;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------

  // Inputs change 1 ns after the rising edge of their clock
  task automatic thresh_write(logic [31:0] value);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    haddr  = 8'h00;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    @(posedge hclk);
    #1;
    hwdata = '0;

    // The crossing delivers a written word within 20 hclk cycles
    repeat (40) @(posedge hclk);
  endtask

  logic [63:0] case_values [CASE_WORDS];

  task automatic send_event();
    for (int word = 0; word < EVENT_WORDS; word++) begin
      @(posedge clk);
      #1;
      smp_valid = 1'b1;
      smp_start = (word == 0);
      smp_data  = case_values[word];
    end
    @(posedge clk);
    #1;
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data  = '0;
  endtask

  // ------------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------------

  string case_name [$];
  string case_path [$];
  int    passed;
  int    failed;

  task automatic read_list();
    string list;
    string name;
    string path;
    int    file;
    if (!$value$plusargs("model_list=%s", list)) begin
      $fatal(1, "no +model_list");
    end
    file = $fopen(list, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", list);
    end
    while ($fscanf(file, "%s %s", name, path) == 2) begin
      case_name.push_back(name);
      case_path.push_back(path);
    end
    $fclose(file);
    if (case_name.size() == 0) begin
      $fatal(1, "no cases in %s", list);
    end
  endtask

  task automatic run_case(int index);
    int          errors;
    int          seeds;
    logic [31:0] want;
    logic [63:0] word3;

    $readmemh(case_path[index], case_values);
    errors      = 0;
    mask_errors = 0;
    for (int p = 0; p < 1024; p++) begin
      table_entry[p]  = 'x;
      table_writes[p] = 0;
    end

    thresh_write(case_values[3072][31:0]);
    send_event();

    // Record words 0 to 3 leave 4,096 cycles after the last word
    fork
      @(posedge rec_first);
      begin
        repeat (4200) @(posedge clk);
        $fatal(1, "%s: no record 4,200 cycles after the last word", case_name[index]);
      end
    join_any
    disable fork;
    repeat (3) @(posedge clk);
    #1;
    word3 = rec_data;

    for (int p = 0; p < 1024; p++) begin
      want = case_values[3073 + p / 2][32 * (p % 2) +: 32];
      if (table_writes[p] != 1 || table_entry[p] !== want) begin
        errors++;
        if (errors <= 10) begin
          $display("  error: pixel (%0d, %0d) entry %08h, not %08h (%0d writes)", p / 32, p % 32,
                   table_entry[p], want, table_writes[p]);
        end
      end
    end
    if (mask_errors != 0) begin
      errors++;
      $display("  error: %0d writes with a mask of other than one whole pixel", mask_errors);
    end
    seeds = int'(case_values[3073 + 512]);
    if (int'(word3[42:32]) != seeds) begin
      errors++;
      $display("  error: record seeds %0d, not %0d", word3[42:32], seeds);
    end

    if (errors == 0) begin
      passed++;
      $display("PASS %s", case_name[index]);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", case_name[index], errors);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    read_list();

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    foreach (case_name[k]) begin
      run_case(k);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pixel-table test failed");
    end
    $finish;
  end

endmodule
