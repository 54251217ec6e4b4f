// ===========================================================================
// ipe_sample_writer.sv : event framing and sample buffer writes
// ===========================================================================

module ipe_sample_writer
  import ipe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Sample stream
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [63:0] smp_data,

  // Filling bank, one enable per word macro
  output logic [2:0]  wr_en,
  output logic [9:0]  wr_addr,
  output logic [63:0] wr_data,

  // Event completed, high in cycle 1
  output logic        event_done,

  // Counters
  output logic [15:0] framing_count,
  output logic [15:0] stray_count
);

  // =========================================================================
  // Port registers
  // =========================================================================
  logic word_valid;
  logic word_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
      wr_data    <= '0;
    end else begin
      word_valid <= smp_valid;
      word_start <= smp_start;
      wr_data    <= smp_data;
    end
  end

  // =========================================================================
  // Framing
  // =========================================================================
  logic       event_open;
  logic [1:0] word_index;
  logic [9:0] pixel;
  logic       start_word;
  logic       next_word;
  logic       stray_word;
  logic       last_word;

  assign start_word = word_valid & word_start;
  assign next_word  = word_valid & ~word_start & event_open;
  assign stray_word = word_valid & ~word_start & ~event_open;
  assign last_word  = next_word & (pixel == 10'(PIXELS - 1)) & (word_index == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      word_index <= '0;
      pixel      <= '0;
    end else if (start_word) begin
      event_open <= 1'b1;
      word_index <= 2'd1;
      pixel      <= '0;
    end else if (next_word) begin
      event_open <= ~last_word;
      word_index <= (word_index == 2'd2) ? 2'd0 : word_index + 2'd1;
      pixel      <= (word_index == 2'd2) ? pixel + 10'd1 : pixel;
    end
  end

  assign event_done = last_word;

  // =========================================================================
  // Macro writes
  // =========================================================================
  always_comb begin
    wr_en   = '0;
    wr_addr = pixel;
    if (start_word) begin
      wr_en[0] = 1'b1;
      wr_addr  = '0;
    end else if (next_word) begin
      wr_en[word_index] = 1'b1;
    end
  end

  // =========================================================================
  // Counters
  // =========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_count <= '0;
      stray_count   <= '0;
    end else begin
      if (start_word && event_open) begin
        framing_count <= framing_count + 16'd1;
      end
      if (stray_word) begin
        stray_count <= stray_count + 16'd1;
      end
    end
  end

endmodule
