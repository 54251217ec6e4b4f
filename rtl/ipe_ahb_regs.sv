// ===========================================================================
// ipe_ahb_regs.sv : AHB-Lite slave and register map
// ===========================================================================

module ipe_ahb_regs
  import ipe_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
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

  // Threshold register
  output logic [31:0] thresholds,

  // Status copy from the crossing
  input  logic [31:0] event_count,
  input  logic [15:0] early_count,
  input  logic [15:0] framing_count,
  input  logic [15:0] stray_count,
  input  logic        core_reset,
  input  logic        thresholds_loaded
);

  // =========================================================================
  // Address phase
  // =========================================================================
  localparam logic [5:0] THRESH      = 6'h00;
  localparam logic [5:0] EVENT_COUNT = 6'h01;
  localparam logic [5:0] DROP_COUNT  = 6'h02;
  localparam logic [5:0] STRAY_COUNT = 6'h03;
  localparam logic [5:0] STATUS      = 6'h04;

  logic [5:0] word_address;
  logic       transfer;
  logic       supported;
  logic       error_start;

  assign word_address = haddr[7:2];
  assign transfer     = hsel && hready && htrans[1];
  assign supported    = (hsize == 3'd2) && (word_address <= STATUS);
  assign error_start  = transfer && !supported;

  // =========================================================================
  // Write data phase
  // =========================================================================
  logic thresh_write;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      thresh_write <= 1'b0;
      thresholds   <= DEFAULT_THRESHOLDS;
    end else begin
      thresh_write <= transfer && supported && hwrite && (word_address == THRESH);
      if (thresh_write) begin
        thresholds <= hwdata;
      end
    end
  end

  // =========================================================================
  // Read data
  // =========================================================================
  // A read of THRESH right after a write to it takes the write data, which
  // is in its data phase in the same cycle.
  logic [31:0] read_value;

  always_comb begin
    case (word_address)
      THRESH:      read_value = thresh_write ? hwdata : thresholds;
      EVENT_COUNT: read_value = event_count;
      DROP_COUNT:  read_value = {framing_count, early_count};
      STRAY_COUNT: read_value = {16'd0, stray_count};
      STATUS:      read_value = {30'd0, thresholds_loaded, core_reset};
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (transfer && supported && !hwrite) begin
      hrdata <= read_value;
    end else begin
      hrdata <= '0;
    end
  end

  // =========================================================================
  // Response
  // =========================================================================
  // An unsupported access gets the two-cycle ERROR response: hreadyout low
  // with hresp high, then both high.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b1;
    end else begin
      hreadyout <= !error_start;
      hresp     <= error_start;
    end
  end

endmodule
