// ===========================================================================
// ipe.sv : Halfmoon-IPE partition top level
// ===========================================================================

module ipe
  import ipe_pkg::*;
(
  // West: sample stream
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [63:0] smp_data,

  // East: parameter record
  output logic        rec_valid,
  output logic        rec_first,
  output logic [63:0] rec_data,

  // North: AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // South: scan and test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // =========================================================================
  // Scan and test
  // =========================================================================
  // The chains are stitched after placement, which drives scan_out and
  // consumes scan_in.
  assign scan_out = '0;

  logic gate_test_enable;

  assign gate_test_enable = scan_en & test_mode;

  // =========================================================================
  // Sample writer
  // =========================================================================
  logic [2:0]  smp_wr_en;
  logic [9:0]  smp_wr_addr;
  logic [63:0] smp_wr_data;
  logic        event_done;
  logic [15:0] framing_count;
  logic [15:0] stray_count;

  ipe_sample_writer u_sample_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_start     (smp_start),
    .smp_data      (smp_data),
    .wr_en         (smp_wr_en),
    .wr_addr       (smp_wr_addr),
    .wr_data       (smp_wr_data),
    .event_done    (event_done),
    .framing_count (framing_count),
    .stray_count   (stray_count)
  );

  // =========================================================================
  // Sequencer
  // =========================================================================
  logic [12:0] phase;
  logic        fill_bank;
  logic        sweep_start;
  logic        clean_start;
  logic        param_start;
  logic        window_sum_enable;
  logic        neighbor_sum_enable;
  logic        cleaning_enable;
  logic        moments_enable;
  logic        parameters_enable;
  logic [31:0] event_thresholds;
  logic [15:0] event_number;
  logic        record_load;
  logic [31:0] event_count;
  logic [15:0] early_count;
  logic [31:0] core_thresholds;
  logic        core_thresholds_loaded;

  ipe_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .event_done          (event_done),
    .thresholds          (core_thresholds),
    .thresholds_loaded   (core_thresholds_loaded),
    .phase               (phase),
    .fill_bank           (fill_bank),
    .sweep_start         (sweep_start),
    .clean_start         (clean_start),
    .param_start         (param_start),
    .window_sum_enable   (window_sum_enable),
    .neighbor_sum_enable (neighbor_sum_enable),
    .cleaning_enable     (cleaning_enable),
    .moments_enable      (moments_enable),
    .parameters_enable   (parameters_enable),
    .event_thresholds    (event_thresholds),
    .event_number        (event_number),
    .record_load         (record_load),
    .event_count         (event_count),
    .early_count         (early_count)
  );

  // =========================================================================
  // Clock gates
  // =========================================================================
  logic window_sum_clk;
  logic neighbor_sum_clk;
  logic cleaning_clk;
  logic moments_clk;
  logic parameters_clk;

  ipe_clock_gate u_cg_window_sum (
    .clk         (clk),
    .enable      (window_sum_enable),
    .scan_enable (gate_test_enable),
    .gclk        (window_sum_clk)
  );

  ipe_clock_gate u_cg_neighbor_sum (
    .clk         (clk),
    .enable      (neighbor_sum_enable),
    .scan_enable (gate_test_enable),
    .gclk        (neighbor_sum_clk)
  );

  ipe_clock_gate u_cg_cleaning (
    .clk         (clk),
    .enable      (cleaning_enable),
    .scan_enable (gate_test_enable),
    .gclk        (cleaning_clk)
  );

  ipe_clock_gate u_cg_moments (
    .clk         (clk),
    .enable      (moments_enable),
    .scan_enable (gate_test_enable),
    .gclk        (moments_clk)
  );

  ipe_clock_gate u_cg_parameters (
    .clk         (clk),
    .enable      (parameters_enable),
    .scan_enable (gate_test_enable),
    .gclk        (parameters_clk)
  );

  // =========================================================================
  // Sample buffers
  // =========================================================================
  // The writer fills bank fill_bank while the window-sum unit reads the
  // other one. The select changes only at an event hand-over, in cycle 1,
  // when neither side has an access in flight.
  logic         smp_rd_en;
  logic [9:0]   smp_rd_addr;
  logic [191:0] smp_rd_data;
  logic [63:0]  smp_bank_rdata [2][3];
  logic         bank_filling   [2];
  logic [2:0]   bank_en        [2];
  logic [9:0]   bank_addr      [2];

  assign bank_filling[0] = ~fill_bank;
  assign bank_filling[1] = fill_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_en[b]   = bank_filling[b] ? smp_wr_en   : {3{smp_rd_en}};
    assign bank_addr[b] = bank_filling[b] ? smp_wr_addr : smp_rd_addr;
  end

  ipe_sram_1024x64 u_smp_b0_w0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_en[0][0]),
    .we      (bank_filling[0]),
    .addr    (bank_addr[0]),
    .wdata   (smp_wr_data),
    .wmask   ('1),
    .rdata   (smp_bank_rdata[0][0])
  );

  ipe_sram_1024x64 u_smp_b0_w1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_en[0][1]),
    .we      (bank_filling[0]),
    .addr    (bank_addr[0]),
    .wdata   (smp_wr_data),
    .wmask   ('1),
    .rdata   (smp_bank_rdata[0][1])
  );

  ipe_sram_1024x64 u_smp_b0_w2 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_en[0][2]),
    .we      (bank_filling[0]),
    .addr    (bank_addr[0]),
    .wdata   (smp_wr_data),
    .wmask   ('1),
    .rdata   (smp_bank_rdata[0][2])
  );

  ipe_sram_1024x64 u_smp_b1_w0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_en[1][0]),
    .we      (bank_filling[1]),
    .addr    (bank_addr[1]),
    .wdata   (smp_wr_data),
    .wmask   ('1),
    .rdata   (smp_bank_rdata[1][0])
  );

  ipe_sram_1024x64 u_smp_b1_w1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_en[1][1]),
    .we      (bank_filling[1]),
    .addr    (bank_addr[1]),
    .wdata   (smp_wr_data),
    .wmask   ('1),
    .rdata   (smp_bank_rdata[1][1])
  );

  ipe_sram_1024x64 u_smp_b1_w2 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_en[1][2]),
    .we      (bank_filling[1]),
    .addr    (bank_addr[1]),
    .wdata   (smp_wr_data),
    .wmask   ('1),
    .rdata   (smp_bank_rdata[1][2])
  );

  // Processing bank read data
  assign smp_rd_data = fill_bank ? {smp_bank_rdata[0][2], smp_bank_rdata[0][1], smp_bank_rdata[0][0]}
                                 : {smp_bank_rdata[1][2], smp_bank_rdata[1][1], smp_bank_rdata[1][0]};

  // =========================================================================
  // Window-sum unit
  // =========================================================================
  logic                      slot_valid;
  logic [5:0]                slot_row;
  logic [5:0]                slot_col;
  logic [ROW_ENTRY_BITS-1:0] slot_sums;

  ipe_window_sum u_window_sum (
    .clk         (window_sum_clk),
    .rst_n       (rst_n),
    .start       (sweep_start),
    .smp_rd_en   (smp_rd_en),
    .smp_rd_addr (smp_rd_addr),
    .smp_rd_data (smp_rd_data),
    .slot_valid  (slot_valid),
    .slot_row    (slot_row),
    .slot_col    (slot_col),
    .slot_sums   (slot_sums)
  );

  // =========================================================================
  // Neighbor-sum unit
  // =========================================================================
  logic [2:0]   lb_en;
  logic [2:0]   lb_we;
  logic [17:0]  lb_addr;
  logic [127:0] lb_wdata;
  logic [383:0] lb_rdata;
  logic         pt_we;
  logic [8:0]   pt_addr;
  logic         pt_half;
  logic [31:0]  pt_entry;
  logic         seed_valid;
  logic         seed_flag;
  logic [10:0]  n_seeds;

  ipe_neighbor_sum u_neighbor_sum (
    .clk        (neighbor_sum_clk),
    .rst_n      (rst_n),
    .start      (sweep_start),
    .slot_valid (slot_valid),
    .slot_row   (slot_row),
    .slot_col   (slot_col),
    .slot_sums  (slot_sums),
    .thr_seed   (event_thresholds[31:16]),
    .thr_bnd    (event_thresholds[15:0]),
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

  // =========================================================================
  // Line buffers
  // =========================================================================
  ipe_sram_64x64 u_line_r0_h0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (lb_en[0]),
    .we      (lb_we[0]),
    .addr    (lb_addr[5:0]),
    .wdata   (lb_wdata[63:0]),
    .wmask   ('1),
    .rdata   (lb_rdata[63:0])
  );

  ipe_sram_64x64 u_line_r0_h1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (lb_en[0]),
    .we      (lb_we[0]),
    .addr    (lb_addr[5:0]),
    .wdata   (lb_wdata[127:64]),
    .wmask   ('1),
    .rdata   (lb_rdata[127:64])
  );

  ipe_sram_64x64 u_line_r1_h0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (lb_en[1]),
    .we      (lb_we[1]),
    .addr    (lb_addr[11:6]),
    .wdata   (lb_wdata[63:0]),
    .wmask   ('1),
    .rdata   (lb_rdata[191:128])
  );

  ipe_sram_64x64 u_line_r1_h1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (lb_en[1]),
    .we      (lb_we[1]),
    .addr    (lb_addr[11:6]),
    .wdata   (lb_wdata[127:64]),
    .wmask   ('1),
    .rdata   (lb_rdata[255:192])
  );

  ipe_sram_64x64 u_line_r2_h0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (lb_en[2]),
    .we      (lb_we[2]),
    .addr    (lb_addr[17:12]),
    .wdata   (lb_wdata[63:0]),
    .wmask   ('1),
    .rdata   (lb_rdata[319:256])
  );

  ipe_sram_64x64 u_line_r2_h1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (lb_en[2]),
    .we      (lb_we[2]),
    .addr    (lb_addr[17:12]),
    .wdata   (lb_wdata[127:64]),
    .wmask   ('1),
    .rdata   (lb_rdata[383:320])
  );

  // =========================================================================
  // Pixel table
  // =========================================================================
  // The neighbor-sum unit owns the port during the sweep slot and the
  // cleaning unit after it. The select is the sweep gate enable, a flop, so
  // a unit whose clock has stopped cannot hold the port.
  logic        pt_rd_en;
  logic [8:0]  pt_rd_addr;
  logic [63:0] pt_rd_data;
  logic        pt_port_en;
  logic [8:0]  pt_port_addr;
  logic [63:0] pt_port_mask;

  assign pt_port_en   = neighbor_sum_enable ? pt_we   : pt_rd_en;
  assign pt_port_addr = neighbor_sum_enable ? pt_addr : pt_rd_addr;
  assign pt_port_mask = pt_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  ipe_sram_512x64 u_pixel_table (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (pt_port_en),
    .we      (neighbor_sum_enable),
    .addr    (pt_port_addr),
    .wdata   ({pt_entry, pt_entry}),
    .wmask   (pt_port_mask),
    .rdata   (pt_rd_data)
  );

  // =========================================================================
  // Cleaning and moments
  // =========================================================================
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
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic        pair_row_odd;
  logic [3:0]  pair_column;
  logic [1:0]  pair_accept;
  logic [31:0] pair_charge;
  logic [15:0] pair_time;
  logic        slot_end;

  ipe_cleaning u_cleaning (
    .clk          (cleaning_clk),
    .rst_n        (rst_n),
    .sweep_start  (sweep_start),
    .seed_valid   (seed_valid),
    .seed_flag    (seed_flag),
    .start        (clean_start),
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
    .clk          (moments_clk),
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

  // =========================================================================
  // Parameters
  // =========================================================================
  logic [255:0] record;
  logic         param_done;

  ipe_parameters u_parameters (
    .clk          (parameters_clk),
    .rst_n        (rst_n),
    .start        (param_start),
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
    .thresholds   (event_thresholds),
    .sat_count    (11'd0),
    .record       (record),
    .done         (param_done)
  );

  // =========================================================================
  // Record register and output counter
  // =========================================================================
  // The record is loaded in cycle RECORD_LOAD and shifted out one word a
  // cycle, zeros filling from the top, so rec_data is zero after word 3.
  logic [255:0] record_words;
  logic [1:0]   words_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_words <= '0;
      words_left   <= '0;
      rec_valid    <= 1'b0;
      rec_first    <= 1'b0;
    end else if (record_load) begin
      record_words <= record;
      words_left   <= 2'd3;
      rec_valid    <= 1'b1;
      rec_first    <= 1'b1;
    end else if (rec_valid) begin
      record_words <= {64'd0, record_words[255:64]};
      words_left   <= (words_left != 2'd0) ? words_left - 2'd1 : 2'd0;
      rec_valid    <= (words_left != 2'd0);
      rec_first    <= 1'b0;
    end
  end

  assign rec_data = record_words[63:0];

  // Parameter slot
  always_ff @(posedge clk) begin
    if (param_done) begin
      assert (phase <= 13'(PARAM_END));
    end
  end

  // =========================================================================
  // Crossing
  // =========================================================================
  logic        request;
  logic        acknowledge;
  logic [31:0] request_word;
  logic        request_word_valid;
  logic [80:0] status_word;
  logic        status_word_valid;
  logic        core_running;
  logic [31:0] fabric_thresholds;
  logic [31:0] fabric_event_count;
  logic [15:0] fabric_early_count;
  logic [15:0] fabric_framing_count;
  logic [15:0] fabric_stray_count;
  logic        fabric_core_reset;
  logic        fabric_thresholds_loaded;

  ipe_handshake_core u_handshake_core (
    .clk                (clk),
    .rst_n              (rst_n),
    .request            (request),
    .request_word       (request_word),
    .request_word_valid (request_word_valid),
    .acknowledge        (acknowledge),
    .status_word        (status_word),
    .status_word_valid  (status_word_valid),
    .core_running       (core_running),
    .event_count        (event_count),
    .early_count        (early_count),
    .framing_count      (framing_count),
    .stray_count        (stray_count),
    .thresholds         (core_thresholds),
    .thresholds_loaded  (core_thresholds_loaded)
  );

  ipe_handshake_fabric u_handshake_fabric (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .thresholds         (fabric_thresholds),
    .request            (request),
    .request_word       (request_word),
    .request_word_valid (request_word_valid),
    .acknowledge        (acknowledge),
    .status_word        (status_word),
    .status_word_valid  (status_word_valid),
    .core_running       (core_running),
    .event_count        (fabric_event_count),
    .early_count        (fabric_early_count),
    .framing_count      (fabric_framing_count),
    .stray_count        (fabric_stray_count),
    .core_reset         (fabric_core_reset),
    .thresholds_loaded  (fabric_thresholds_loaded)
  );

  // =========================================================================
  // AHB-Lite registers
  // =========================================================================
  ipe_ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .thresholds        (fabric_thresholds),
    .event_count       (fabric_event_count),
    .early_count       (fabric_early_count),
    .framing_count     (fabric_framing_count),
    .stray_count       (fabric_stray_count),
    .core_reset        (fabric_core_reset),
    .thresholds_loaded (fabric_thresholds_loaded)
  );

endmodule
