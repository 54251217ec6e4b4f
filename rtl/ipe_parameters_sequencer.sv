// ===========================================================================
// ipe_parameters_sequencer.sv : parameter microprogram sequencer
// ===========================================================================

module ipe_parameters_sequencer
  import ipe_parameters_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,

  output operation_t operation,
  output logic       loading,
  output logic       iterating,
  output logic [5:0] iteration,
  output logic       done
);

  logic       running;
  logic       load_cycle;
  logic [5:0] pc;
  logic       last_iteration;
  logic       finishing;

  assign operation      = program_step(pc);
  assign loading        = running && load_cycle;
  assign iterating      = running && !load_cycle;
  assign last_iteration = iteration == operation.count - 6'd1;
  assign finishing      = loading && (operation.kind == OP_END);

  // ---------------------------------------------------------------------------
  // Program counter and iteration count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      load_cycle <= 1'b0;
      pc         <= '0;
      iteration  <= '0;
    end
    else if (start) begin
      running    <= 1'b1;
      load_cycle <= 1'b1;
      pc         <= '0;
      iteration  <= '0;
    end
    else if (finishing) begin
      running    <= 1'b0;
      load_cycle <= 1'b0;
    end
    else if (loading) begin
      load_cycle <= 1'b0;
      iteration  <= '0;
    end
    else if (iterating) begin
      if (last_iteration) begin
        load_cycle <= 1'b1;
        pc         <= pc + 6'd1;
      end
      else begin
        iteration <= iteration + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end
    else begin
      done <= finishing;
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule check
  // ---------------------------------------------------------------------------

  // The start cycle and the done cycle come on top of the program's own cycles
  localparam int PROGRAM_CYCLES = program_cycles();

  if (PROGRAM_CYCLES + 1 > ipe_pkg::PARAM_END - ipe_pkg::PARAM_START) begin : g_program_too_long
    $error("parameter program takes %0d cycles, more than its slot", PROGRAM_CYCLES);
  end

endmodule
