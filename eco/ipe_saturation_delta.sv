// ===========================================================================
// ipe_saturation_delta.sv : saturation logic added to the routed base
// ===========================================================================

// The ports meet nets and pins of the base layout, which the ECO stage finds
// by name from the hook table beside this file. Registers carry the names
// that the hook table pairs with the patched RTL's registers.
module ipe_saturation_delta (
  input  logic         clk,
  input  logic         rst_n,

  // Sample macro read data of the samples outside every window
  input  logic [35:0]  early_read_bank0,
  input  logic [35:0]  early_read_bank1,
  input  logic [35:0]  late_read_bank0,
  input  logic [35:0]  late_read_bank1,
  input  logic         fill_bank,

  // Captured samples of the window-sum unit
  input  logic [119:0] window_samples,

  // Pixel pipeline of the neighbor-sum unit
  input  logic         node_saturated,
  input  logic         pixel_saturated,
  input  logic         seed_next,
  input  logic         boundary_next,
  input  logic [12:0]  charge_next,
  input  logic         table_write,
  input  logic         table_saturated,
  input  logic         sweep_start,
  input  logic         sweep_enable,

  // Record field of the parameter unit
  input  logic [10:0]  held_next,
  input  logic         held_keep,

  output logic         line_flag,
  output logic         seed_flag,
  output logic         boundary_flag,
  output logic [12:0]  table_charge,
  output logic [10:0]  held_count
);

  // ------------------------------------------------------------------------
  // Full-scale checks
  // ------------------------------------------------------------------------

  // A sample is at full scale when its sign bit is low and every other bit
  // is high. The check is written in the kit's cells, four a sample, which
  // synthesis would build with more.
  logic [263:0] checked;
  logic [21:0]  below_full;

  assign checked = {window_samples, late_read_bank1, late_read_bank0, early_read_bank1, early_read_bank0};

  for (genvar k = 0; k < 22; k++) begin : g_sample
    logic [11:0] sample;
    logic        low_nand;
    logic        middle_nand;
    logic        high_nand;

    assign sample = checked[12*k +: 12];

    sg13g2_nand4_1 u_low    (.A(sample[0]), .B(sample[1]), .C(sample[2]), .D(sample[3]), .Y(low_nand));
    sg13g2_nand4_1 u_middle (.A(sample[4]), .B(sample[5]), .C(sample[6]), .D(sample[7]), .Y(middle_nand));
    sg13g2_nand3_1 u_high   (.A(sample[8]), .B(sample[9]), .C(sample[10]), .Y(high_nand));
    sg13g2_or4_1   u_below  (.A(low_nand), .B(middle_nand), .C(high_nand), .D(sample[11]), .X(below_full[k]));
  end

  // ------------------------------------------------------------------------
  // Edge samples at the macro pins
  // ------------------------------------------------------------------------

  logic early_full_bank0;
  logic early_full_bank1;
  logic late_full_bank0;
  logic late_full_bank1;

  sg13g2_nand3_1 u_early_bank0 (.A(below_full[0]), .B(below_full[1]), .C(below_full[2]), .Y(early_full_bank0));
  sg13g2_nand3_1 u_early_bank1 (.A(below_full[3]), .B(below_full[4]), .C(below_full[5]), .Y(early_full_bank1));
  sg13g2_nand3_1 u_late_bank0  (.A(below_full[6]), .B(below_full[7]), .C(below_full[8]), .Y(late_full_bank0));
  sg13g2_nand3_1 u_late_bank1  (.A(below_full[9]), .B(below_full[10]), .C(below_full[11]), .Y(late_full_bank1));

  logic early_scale_bank0;
  logic early_scale_bank1;
  logic late_scale_bank0;
  logic late_scale_bank1;

  always_ff @(posedge clk) begin
    early_scale_bank0 <= early_full_bank0;
    early_scale_bank1 <= early_full_bank1;
    late_scale_bank0  <= late_full_bank0;
    late_scale_bank1  <= late_full_bank1;
  end

  // ------------------------------------------------------------------------
  // Flag along the window sums
  // ------------------------------------------------------------------------

  // The bank is chosen beside each column, so one wire a column carries
  // the flag to the window-sum unit.
  logic early_scale;
  logic late_scale;
  logic edge_saturated;
  logic pair_saturated;
  logic slot_saturated;
  logic own_saturated;
  logic pixel_full_scale;

  sg13g2_mux2_1 u_early_bank (.A0(early_scale_bank1), .A1(early_scale_bank0), .S(fill_bank), .X(early_scale));
  sg13g2_mux2_1 u_late_bank  (.A0(late_scale_bank1), .A1(late_scale_bank0), .S(fill_bank), .X(late_scale));

  assign pixel_full_scale = edge_saturated | ~&below_full[21:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_saturated <= 1'b0;
      pair_saturated <= 1'b0;
      slot_saturated <= 1'b0;
      own_saturated  <= 1'b0;
    end else begin
      edge_saturated <= early_scale | late_scale;
      pair_saturated <= pixel_full_scale;
      slot_saturated <= pair_saturated;
      own_saturated  <= slot_saturated;
    end
  end

  assign line_flag = own_saturated;

  // ------------------------------------------------------------------------
  // Flags and charge of the pixel-table entry
  // ------------------------------------------------------------------------

  assign seed_flag     = seed_next & ~node_saturated;
  assign boundary_flag = boundary_next | node_saturated;
  assign table_charge  = charge_next | {13{pixel_saturated}};

  // ------------------------------------------------------------------------
  // Saturated pixel count
  // ------------------------------------------------------------------------

  logic [10:0] saturated_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_count <= '0;
    end else if (sweep_start) begin
      saturated_count <= '0;
    end else if (sweep_enable & table_write & table_saturated) begin
      saturated_count <= saturated_count + 11'd1;
    end
  end

  // In the base the held count's register takes its own value gated by
  // held_keep, which is low only in the cycle that loads the record fields,
  // so the count is added in while it is low.
  assign held_count = held_next | (saturated_count & {11{~held_keep}});

endmodule
