--- a/rtl/ipe.sv
+++ b/rtl/ipe.sv
@@ -170,7 +170,9 @@
   logic         smp_rd_en;
   logic [9:0]   smp_rd_addr;
   logic [191:0] smp_rd_data;
+  logic         smp_rd_full_scale;
   logic [63:0]  smp_bank_rdata [2][3];
+  logic [1:0]   smp_bank_full_scale [2];
   logic         bank_filling   [2];
   logic [2:0]   bank_en        [2];
   logic [9:0]   bank_addr      [2];
@@ -178,80 +180,105 @@
   assign bank_filling[0] = ~fill_bank;
   assign bank_filling[1] = fill_bank;
 
+  // Samples outside every window: the first ones lie in word 0 and the
+  // last ones in word 2, and their wrappers check them for full scale.
+  localparam int LATE_FIRST   = FIRST_START + WINDOW_POSITIONS + 3;
+  localparam int LATE_SAMPLES = 16 - LATE_FIRST;
+  localparam int LATE_BIT     = 12 * LATE_FIRST - 128;
+
   for (genvar b = 0; b < 2; b++) begin : g_bank
     assign bank_en[b]   = bank_filling[b] ? smp_wr_en   : {3{smp_rd_en}};
     assign bank_addr[b] = bank_filling[b] ? smp_wr_addr : smp_rd_addr;
   end
 
-  ipe_sram_1024x64 u_smp_b0_w0 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .en      (bank_en[0][0]),
-    .we      (bank_filling[0]),
-    .addr    (bank_addr[0]),
-    .wdata   (smp_wr_data),
-    .wmask   ('1),
-    .rdata   (smp_bank_rdata[0][0])
+  ipe_sram_1024x64 #(
+    .EDGE_FIRST_BIT (0),
+    .EDGE_SAMPLES   (FIRST_START)
+  ) u_smp_b0_w0 (
+    .clk        (clk),
+    .scan_en    (scan_en),
+    .en         (bank_en[0][0]),
+    .we         (bank_filling[0]),
+    .addr       (bank_addr[0]),
+    .wdata      (smp_wr_data),
+    .wmask      ('1),
+    .rdata      (smp_bank_rdata[0][0]),
+    .full_scale (smp_bank_full_scale[0][0])
   );
 
   ipe_sram_1024x64 u_smp_b0_w1 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .en      (bank_en[0][1]),
-    .we      (bank_filling[0]),
-    .addr    (bank_addr[0]),
-    .wdata   (smp_wr_data),
-    .wmask   ('1),
-    .rdata   (smp_bank_rdata[0][1])
-  );
-
-  ipe_sram_1024x64 u_smp_b0_w2 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .en      (bank_en[0][2]),
-    .we      (bank_filling[0]),
-    .addr    (bank_addr[0]),
-    .wdata   (smp_wr_data),
-    .wmask   ('1),
-    .rdata   (smp_bank_rdata[0][2])
-  );
-
-  ipe_sram_1024x64 u_smp_b1_w0 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .en      (bank_en[1][0]),
-    .we      (bank_filling[1]),
-    .addr    (bank_addr[1]),
-    .wdata   (smp_wr_data),
-    .wmask   ('1),
-    .rdata   (smp_bank_rdata[1][0])
+    .clk        (clk),
+    .scan_en    (scan_en),
+    .en         (bank_en[0][1]),
+    .we         (bank_filling[0]),
+    .addr       (bank_addr[0]),
+    .wdata      (smp_wr_data),
+    .wmask      ('1),
+    .rdata      (smp_bank_rdata[0][1]),
+    .full_scale ()
+  );
+
+  ipe_sram_1024x64 #(
+    .EDGE_FIRST_BIT (LATE_BIT),
+    .EDGE_SAMPLES   (LATE_SAMPLES)
+  ) u_smp_b0_w2 (
+    .clk        (clk),
+    .scan_en    (scan_en),
+    .en         (bank_en[0][2]),
+    .we         (bank_filling[0]),
+    .addr       (bank_addr[0]),
+    .wdata      (smp_wr_data),
+    .wmask      ('1),
+    .rdata      (smp_bank_rdata[0][2]),
+    .full_scale (smp_bank_full_scale[0][1])
+  );
+
+  ipe_sram_1024x64 #(
+    .EDGE_FIRST_BIT (0),
+    .EDGE_SAMPLES   (FIRST_START)
+  ) u_smp_b1_w0 (
+    .clk        (clk),
+    .scan_en    (scan_en),
+    .en         (bank_en[1][0]),
+    .we         (bank_filling[1]),
+    .addr       (bank_addr[1]),
+    .wdata      (smp_wr_data),
+    .wmask      ('1),
+    .rdata      (smp_bank_rdata[1][0]),
+    .full_scale (smp_bank_full_scale[1][0])
   );
 
   ipe_sram_1024x64 u_smp_b1_w1 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .en      (bank_en[1][1]),
-    .we      (bank_filling[1]),
-    .addr    (bank_addr[1]),
-    .wdata   (smp_wr_data),
-    .wmask   ('1),
-    .rdata   (smp_bank_rdata[1][1])
-  );
-
-  ipe_sram_1024x64 u_smp_b1_w2 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .en      (bank_en[1][2]),
-    .we      (bank_filling[1]),
-    .addr    (bank_addr[1]),
-    .wdata   (smp_wr_data),
-    .wmask   ('1),
-    .rdata   (smp_bank_rdata[1][2])
+    .clk        (clk),
+    .scan_en    (scan_en),
+    .en         (bank_en[1][1]),
+    .we         (bank_filling[1]),
+    .addr       (bank_addr[1]),
+    .wdata      (smp_wr_data),
+    .wmask      ('1),
+    .rdata      (smp_bank_rdata[1][1]),
+    .full_scale ()
+  );
+
+  ipe_sram_1024x64 #(
+    .EDGE_FIRST_BIT (LATE_BIT),
+    .EDGE_SAMPLES   (LATE_SAMPLES)
+  ) u_smp_b1_w2 (
+    .clk        (clk),
+    .scan_en    (scan_en),
+    .en         (bank_en[1][2]),
+    .we         (bank_filling[1]),
+    .addr       (bank_addr[1]),
+    .wdata      (smp_wr_data),
+    .wmask      ('1),
+    .rdata      (smp_bank_rdata[1][2]),
+    .full_scale (smp_bank_full_scale[1][1])
   );
 
   // Processing bank read data
   assign smp_rd_data = fill_bank ? {smp_bank_rdata[0][2], smp_bank_rdata[0][1], smp_bank_rdata[0][0]}
                                  : {smp_bank_rdata[1][2], smp_bank_rdata[1][1], smp_bank_rdata[1][0]};
+  assign smp_rd_full_scale = fill_bank ? |smp_bank_full_scale[0] : |smp_bank_full_scale[1];
 
   // =========================================================================
   // Window-sum unit
@@ -260,18 +287,21 @@
   logic [5:0]                slot_row;
   logic [5:0]                slot_col;
   logic [ROW_ENTRY_BITS-1:0] slot_sums;
+  logic                      slot_saturated;
 
   ipe_window_sum u_window_sum (
-    .clk         (window_sum_clk),
-    .rst_n       (rst_n),
-    .start       (sweep_start),
-    .smp_rd_en   (smp_rd_en),
-    .smp_rd_addr (smp_rd_addr),
-    .smp_rd_data (smp_rd_data),
-    .slot_valid  (slot_valid),
-    .slot_row    (slot_row),
-    .slot_col    (slot_col),
-    .slot_sums   (slot_sums)
+    .clk               (window_sum_clk),
+    .rst_n             (rst_n),
+    .start             (sweep_start),
+    .smp_rd_en         (smp_rd_en),
+    .smp_rd_addr       (smp_rd_addr),
+    .smp_rd_data       (smp_rd_data),
+    .smp_rd_full_scale (smp_rd_full_scale),
+    .slot_valid        (slot_valid),
+    .slot_row          (slot_row),
+    .slot_col          (slot_col),
+    .slot_sums         (slot_sums),
+    .slot_saturated    (slot_saturated)
   );
 
   // =========================================================================
@@ -291,30 +321,50 @@
   logic [10:0]  n_seeds;
 
   ipe_neighbor_sum u_neighbor_sum (
-    .clk        (neighbor_sum_clk),
-    .rst_n      (rst_n),
-    .start      (sweep_start),
-    .slot_valid (slot_valid),
-    .slot_row   (slot_row),
-    .slot_col   (slot_col),
-    .slot_sums  (slot_sums),
-    .thr_seed   (event_thresholds[31:16]),
-    .thr_bnd    (event_thresholds[15:0]),
-    .lb_en      (lb_en),
-    .lb_we      (lb_we),
-    .lb_addr    (lb_addr),
-    .lb_wdata   (lb_wdata),
-    .lb_rdata   (lb_rdata),
-    .pt_we      (pt_we),
-    .pt_addr    (pt_addr),
-    .pt_half    (pt_half),
-    .pt_entry   (pt_entry),
-    .seed_valid (seed_valid),
-    .seed_flag  (seed_flag),
-    .n_seeds    (n_seeds)
+    .clk            (neighbor_sum_clk),
+    .rst_n          (rst_n),
+    .start          (sweep_start),
+    .slot_valid     (slot_valid),
+    .slot_row       (slot_row),
+    .slot_col       (slot_col),
+    .slot_sums      (slot_sums),
+    .slot_saturated (slot_saturated),
+    .thr_seed       (event_thresholds[31:16]),
+    .thr_bnd        (event_thresholds[15:0]),
+    .lb_en          (lb_en),
+    .lb_we          (lb_we),
+    .lb_addr        (lb_addr),
+    .lb_wdata       (lb_wdata),
+    .lb_rdata       (lb_rdata),
+    .pt_we          (pt_we),
+    .pt_addr        (pt_addr),
+    .pt_half        (pt_half),
+    .pt_entry       (pt_entry),
+    .seed_valid     (seed_valid),
+    .seed_flag      (seed_flag),
+    .n_seeds        (n_seeds)
   );
 
   // =========================================================================
+  // Saturated pixel count
+  // =========================================================================
+  // Every pixel of the image is counted, accepted or not. The count runs on
+  // the core clock beside the record register, where it is read. The
+  // pixel-table write flag holds its last value while the neighbor-sum clock
+  // is stopped, so writes count only while that clock is enabled.
+  logic [10:0] saturated_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_count <= '0;
+    end else if (sweep_start) begin
+      saturated_count <= '0;
+    end else if (neighbor_sum_enable & pt_we & pt_entry[30]) begin
+      saturated_count <= saturated_count + 11'd1;
+    end
+  end
+
+  // =========================================================================
   // Line buffers
   // =========================================================================
   ipe_sram_64x64 u_line_r0_h0 (
@@ -505,7 +555,7 @@
     .n_seeds      (n_seeds),
     .event_number (event_number),
     .thresholds   (event_thresholds),
-    .sat_count    (11'd0),
+    .sat_count    (saturated_count),
     .record       (record),
     .done         (param_done)
   );
--- a/rtl/ipe_neighbor_sum.sv
+++ b/rtl/ipe_neighbor_sum.sv
@@ -12,6 +12,7 @@
   input  logic [5:0]                slot_row,
   input  logic [5:0]                slot_col,
   input  logic [ROW_ENTRY_BITS-1:0] slot_sums,
+  input  logic                      slot_saturated,
   input  logic [15:0]               thr_seed,
   input  logic [15:0]               thr_bnd,
   output logic [2:0]                lb_en,
@@ -98,6 +99,7 @@
 
   logic [5:0]                lb_column;
   logic [ROW_ENTRY_BITS-1:0] own_1;
+  logic                      own_saturated;
   logic [2:0]                near_select [1:3];
   logic [2:0]                far_select  [1:3];
 
@@ -107,6 +109,7 @@
       lb_we          <= '0;
       lb_column      <= '0;
       own_1          <= '0;
+      own_saturated  <= 1'b0;
       near_select[1] <= '0;
       far_select[1]  <= '0;
     end else begin
@@ -114,6 +117,7 @@
       lb_we          <= write_buffer;
       lb_column      <= slot_col;
       own_1          <= slot_sums;
+      own_saturated  <= slot_saturated;
       near_select[1] <= near_buffer;
       far_select[1]  <= far_buffer;
     end
@@ -121,9 +125,10 @@
 
   assign lb_addr = {3{lb_column}};
 
-  // The spare bits are written zero. Bit FLAG_BIT comes back with the
-  // entry and is carried to the saturated bit of the pixel table.
-  assign lb_wdata = ENTRY_BITS'(own_1);
+  // The pixel's saturated flag is written in bit FLAG_BIT and the spare
+  // bits above it are written zero. The flag comes back with the entry and
+  // is carried to the saturated bit of the pixel table.
+  assign lb_wdata = ENTRY_BITS'({own_saturated, own_1});
 
   // ------------------------------------------------------------------------
   // Slot flags
@@ -389,6 +394,8 @@
     logic                    early;
   } pixel_t;
 
+  // A saturated pixel never seeds. Its charge is clamped to 65,535 at the
+  // table write, which clears every boundary threshold.
   pixel_t                  pixel_x;
   logic [DEN_WIDTH-1:0]    denominator;
   logic [WEIGHT_WIDTH-1:0] numerator;
@@ -400,8 +407,8 @@
       numerator   <= '0;
     end else begin
       pixel_x.saturated <= saturated_node[LEVELS];
-      pixel_x.boundary  <= 16'(peak.centre) >= thr_bnd;
-      pixel_x.seed      <= ~peak.value[NSUM_WIDTH-1] & (peak.value[15:0] >= thr_seed);
+      pixel_x.boundary  <= saturated_node[LEVELS] | (16'(peak.centre) >= thr_bnd);
+      pixel_x.seed      <= ~saturated_node[LEVELS] & ~peak.value[NSUM_WIDTH-1] & (peak.value[15:0] >= thr_seed);
       pixel_x.position  <= peak.position;
       pixel_x.charge    <= peak.centre;
       pixel_x.early     <= right_minus_left[WEIGHT_WIDTH];
@@ -475,11 +482,13 @@
   logic [DIV_STEPS-1:0] offset;
   logic [7:0]           centre_time;
   logic [7:0]           arrival_time;
+  logic [15:0]          table_charge;
 
   assign pixel_f      = pixel_d[DIV_STEPS-1];
   assign offset       = quotient_d[DIV_STEPS-1];
   assign centre_time  = 8'(16 * FIRST_START + 24) + {pixel_f.position, 4'b0000};
   assign arrival_time = pixel_f.early ? centre_time - 8'(offset) : centre_time + 8'(offset);
+  assign table_charge = pixel_f.saturated ? 16'hFFFF : 16'(pixel_f.charge);
 
   // The count reaches 1,024 at the end of the sweep
   logic [10:0] pixel_count;
@@ -491,7 +500,7 @@
     end else begin
       pt_we    <= pixel_stage[LATENCY-1];
       pt_entry <= {1'b0, pixel_f.saturated, pixel_f.boundary, pixel_f.seed, arrival_time,
-                   pixel_f.position, 16'(pixel_f.charge)};
+                   pixel_f.position, table_charge};
     end
   end
 
--- a/rtl/ipe_sram_1024x64.sv
+++ b/rtl/ipe_sram_1024x64.sv
@@ -2,7 +2,10 @@
 // ipe_sram_1024x64.sv : sample buffer SRAM macro wrapper
 // ===========================================================================
 
-module ipe_sram_1024x64 (
+module ipe_sram_1024x64 #(
+  parameter int EDGE_FIRST_BIT = 0,
+  parameter int EDGE_SAMPLES   = 0
+) (
   input  logic        clk,
   input  logic        scan_en,
   input  logic        en,
@@ -10,11 +13,13 @@
   input  logic [9:0]  addr,
   input  logic [63:0] wdata,
   input  logic [63:0] wmask,
-  output logic [63:0] rdata
+  output logic [63:0] rdata,
+  output logic        full_scale
 );
 
   logic [63:0] macro_rdata;
   logic        macro_enable;
+  logic        edge_full_scale;
 
   // Macro
   // The enable is held off while the chains shift, so scan data never
@@ -48,4 +53,19 @@
     rdata <= macro_rdata;
   end
 
+  // Full-scale check
+  // Samples of this word that enter no window are checked at the macro
+  // pins, beside the read capture, so their bits need no register of their
+  // own. The flag is registered with the read data.
+  always_comb begin
+    edge_full_scale = 1'b0;
+    for (int i = 0; i < EDGE_SAMPLES; i++) begin
+      edge_full_scale = edge_full_scale | (macro_rdata[EDGE_FIRST_BIT + 12*i +: 12] == 12'h7FF);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    full_scale <= edge_full_scale;
+  end
+
 endmodule
--- a/rtl/ipe_window_sum.sv
+++ b/rtl/ipe_window_sum.sv
@@ -11,10 +11,12 @@
   output logic                      smp_rd_en,
   output logic [9:0]                smp_rd_addr,
   input  logic [191:0]              smp_rd_data,
+  input  logic                      smp_rd_full_scale,
   output logic                      slot_valid,
   output logic [5:0]                slot_row,
   output logic [5:0]                slot_col,
-  output logic [ROW_ENTRY_BITS-1:0] slot_sums
+  output logic [ROW_ENTRY_BITS-1:0] slot_sums,
+  output logic                      slot_saturated
 );
 
   // ------------------------------------------------------------------------
@@ -159,6 +161,39 @@
     end
   end
 
+  // ------------------------------------------------------------------------
+  // Saturation flag
+  // ------------------------------------------------------------------------
+
+  // The samples outside every window come flagged from the sample wrappers
+  // along with the read data, so their flag is a cycle ahead of the
+  // captured samples. The flag is not cleared in slots that read no pixel,
+  // since those slots are never written to the line buffers.
+  localparam logic [SAMPLE_WIDTH-1:0] FULL_SCALE = 12'h7FF;
+
+  logic edge_saturated;
+  logic pair_saturated;
+  logic pixel_full_scale;
+
+  always_comb begin
+    pixel_full_scale = edge_saturated;
+    for (int i = 0; i < USED_SAMPLES; i++) begin
+      pixel_full_scale = pixel_full_scale | (sample[i] == FULL_SCALE);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      edge_saturated <= 1'b0;
+      pair_saturated <= 1'b0;
+      slot_saturated <= 1'b0;
+    end else begin
+      edge_saturated <= smp_rd_full_scale;
+      pair_saturated <= pixel_full_scale;
+      slot_saturated <= pair_saturated;
+    end
+  end
+
   // ------------------------------------------------------------------------
   // Output slot position
   // ------------------------------------------------------------------------
