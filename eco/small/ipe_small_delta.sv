// ==============================================================================
// ipe_small_delta.sv : small-image flag into the record register
// ==============================================================================

module ipe_small_delta (
  input  logic [10:0] npix_held,
  input  logic        record_load,
  input  logic        record_next,
  output logic        record_next_small
);

  // The base loads zero into bit 42, so its next state is low in the load
  // cycle and the flag can be ORed in.
  assign record_next_small = record_next || (record_load && (npix_held < 11'd3));

endmodule
