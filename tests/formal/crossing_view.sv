// ===========================================================================
// crossing_view.sv : destination view of a signal from the other clock
// ===========================================================================

// A destination register samples the value of the step before its edge. The
// crossing paths are constrained to less than either clock period, so a
// value is settled once a whole period of either clock has passed since it
// changed: two source edges counting the one that launched it, or a
// destination edge before the sampling one. A reset changes a value between
// edges, so only later edges count. An unsettled sample is free on every
// bit, which covers metastability, skew between bits and any mix of old and
// new. Every signal that crosses is held low by reset at power-up, so the
// view starts settled at zero.
module crossing_view #(
  parameter int WIDTH = 1
) (
  input  logic             gclk,
  input  logic             source_edge,
  input  logic             destination_edge,
  input  logic [WIDTH-1:0] value,
  input  logic [WIDTH-1:0] noise,
  output logic [WIDTH-1:0] view,
  output logic             unsettled
);

  // Value after the latest rising edge of gclk, and before it
  logic [WIDTH-1:0] launched = '0;
  logic [WIDTH-1:0] previous = '0;

  // Edges since the latest change
  logic [1:0] source_count            = 2'd2;
  logic       destination_count       = 1'b1;
  logic       destination_edge_before = 1'b0;

  logic edge_change;
  logic reset_change;

  always_ff @(negedge gclk) begin
    launched <= value;
  end

  assign edge_change  = (launched != previous);
  assign reset_change = (value != launched);

  always_comb begin
    if (reset_change) begin
      unsettled = 1'b1;
    end else if (edge_change) begin
      unsettled = !source_edge && !destination_edge_before;
    end else begin
      unsettled = !destination_count && (source_count + 2'(source_edge) < 2'd2);
    end
  end

  assign view = unsettled ? noise : value;

  always_ff @(posedge gclk) begin
    previous                <= value;
    destination_edge_before <= destination_edge;
    if (reset_change) begin
      source_count      <= 2'(source_edge);
      destination_count <= destination_edge;
    end else if (edge_change) begin
      source_count      <= source_edge ? 2'd2 : 2'd1;
      destination_count <= destination_edge_before || destination_edge;
    end else begin
      source_count      <= (source_count + 2'(source_edge) >= 2'd2) ? 2'd2 : source_count + 2'(source_edge);
      destination_count <= destination_count || destination_edge;
    end
  end

endmodule
