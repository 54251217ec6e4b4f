// ===========================================================================
// ipe_tb_ahb_checker.sv : north port responses and register model
// ===========================================================================

`timescale 1ns/1ps

module ipe_tb_ahb_checker
  import ipe_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  typedef enum int {NONE, READ, WRITE, ERROR_FIRST, ERROR_SECOND} phase_t;

  phase_t     phase = NONE;
  logic [7:0] phase_addr;
  bit         phase_write;

  int reads = 0;
  int writes = 0;
  int error_responses = 0;

  // -------------------------------------------------------------------------
  // Core status history, one sample per hclk cycle
  // -------------------------------------------------------------------------

  localparam int DEPTH = LAG_WINDOW + 1;

  logic [31:0] ring_events  [DEPTH];
  logic [15:0] ring_early   [DEPTH];
  logic [15:0] ring_framing [DEPTH];
  logic [15:0] ring_stray   [DEPTH];
  bit          ring_reset   [DEPTH];
  int          ring_head = 0;
  int          ring_fill = 0;

  function automatic void ring_sample();
    ring_events[ring_head]  = model_events;
    ring_early[ring_head]   = model_early;
    ring_framing[ring_head] = model_framing;
    ring_stray[ring_head]   = model_stray;
    ring_reset[ring_head]   = model_core_reset || model_reset_seen;
    model_reset_seen        = model_core_reset;
    ring_head = (ring_head + 1) % DEPTH;
    if (ring_fill < DEPTH)
      ring_fill++;
  endfunction

  // A counter read may return any value between the lowest and the highest
  // the counter held in the window
  function automatic bit counter_ok(int which, logic [31:0] value, output string range);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] sample;
    for (int i = 0; i <= ring_fill; i++) begin
      case (which)
        0: sample = (i == ring_fill) ? model_events : ring_events[i];
        1: sample = (i == ring_fill) ? 32'(model_early) : 32'(ring_early[i]);
        2: sample = (i == ring_fill) ? 32'(model_framing) : 32'(ring_framing[i]);
        default: sample = (i == ring_fill) ? 32'(model_stray) : 32'(ring_stray[i]);
      endcase
      if (i == 0 || sample < low) low = sample;
      if (i == 0 || sample > high) high = sample;
    end
    range = $sformatf("%0d to %0d", low, high);
    return value >= low && value <= high;
  endfunction

  function automatic void check_read(logic [7:0] addr, logic [31:0] value);
    string range;
    case (addr[7:2])
      6'h00: begin
        assert (value == fabric_thresh)
        else fail("ahb", $sformatf("THRESH read %h, want %h", value, fabric_thresh));
      end
      6'h01: begin
        assert (counter_ok(0, value, range))
        else fail("ahb", $sformatf("EVENT_COUNT read %0d, want %s", value, range));
      end
      6'h02: begin
        assert (counter_ok(1, 32'(value[15:0]), range))
        else fail("ahb", $sformatf("DROP_COUNT early events read %0d, want %s", value[15:0], range));
        assert (counter_ok(2, 32'(value[31:16]), range))
        else fail("ahb", $sformatf("DROP_COUNT framing errors read %0d, want %s", value[31:16], range));
      end
      6'h03: begin
        assert (counter_ok(3, 32'(value[15:0]), range) && value[31:16] == 16'h0)
        else fail("ahb", $sformatf("STRAY_COUNT read %h, want %s in [15:0] and zero above", value, range));
      end
      6'h04: begin
        bit any_reset;
        bit all_reset;
        any_reset = model_core_reset;
        all_reset = model_core_reset;
        for (int i = 0; i < ring_fill; i++) begin
          any_reset |= ring_reset[i];
          all_reset &= ring_reset[i];
        end
        assert (value[31:2] == 30'h0)
        else fail("ahb", $sformatf("STATUS read %h, bits 31:2 must be zero", value));
        assert (!(all_reset && !value[0]) && !(!any_reset && value[0]))
        else fail("ahb", $sformatf("STATUS.CORE_RESET read %b, core reset state in the window: all %b any %b",
                                   value[0], all_reset, any_reset));
        if (!model_core_reset && !fabric_in_reset
            && $realtime > core_release_time + 2 * LAG_WINDOW * hclk_period
            && $realtime > fabric_release_time + 2 * LAG_WINDOW * hclk_period) begin
          assert (value[1])
          else fail("ahb", "STATUS.THRESH_LOADED is 0 long after both resets");
        end
      end
      default:
        fail("ahb", $sformatf("bench fault: read of unmapped address %h judged as OKAY", addr));
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Every cycle
  // -------------------------------------------------------------------------

  always @(negedge hclk)
    fabric_cycle++;

  always @(posedge hclk) begin
    ring_sample();

    if (checks_on) begin
      assert (!$isunknown({hreadyout, hresp}))
      else fail("ahb", "hreadyout or hresp is unknown");
      assert (!$isunknown(hrdata))
      else fail("ahb", "hrdata is unknown");
    end

    if (!hresetn) begin
      if (checks_on) begin
        assert (hreadyout && !hresp && hrdata == 32'h0)
        else fail("ahb", $sformatf("fabric reset: hreadyout %b hresp %b hrdata %h, want 1 0 0",
                                   hreadyout, hresp, hrdata));
      end
      if (!fabric_in_reset)
        note("fabric reset");
      fabric_in_reset = 1;
      fabric_thresh   = THRESH_DEFAULT;
      phase           = NONE;
    end else begin
      if (fabric_in_reset) begin
        fabric_in_reset     = 0;
        fabric_release_time = $realtime;
        thresh_push(THRESH_DEFAULT);
      end

      // Response to the transfer in its data phase
      if (checks_on) begin
        case (phase)
          NONE, WRITE: begin
            assert (hreadyout && !hresp && hrdata == 32'h0)
            else fail("ahb", $sformatf("%s: hreadyout %b hresp %b hrdata %h, want 1 0 0",
                                       phase == NONE ? "no data phase" : "write data phase",
                                       hreadyout, hresp, hrdata));
          end
          READ: begin
            assert (hreadyout && !hresp)
            else fail("ahb", $sformatf("read of %h: hreadyout %b hresp %b, want 1 0", phase_addr, hreadyout, hresp));
            check_read(phase_addr, hrdata);
          end
          // An ERROR response carries no read data
          ERROR_FIRST: begin
            assert (!hreadyout && hresp && (hrdata == 32'h0))
            else fail("ahb", $sformatf("first ERROR cycle for %h: hreadyout %b hresp %b hrdata %h, want 0 1 0",
                                       phase_addr, hreadyout, hresp, hrdata));
          end
          ERROR_SECOND: begin
            assert (hreadyout && hresp && (hrdata == 32'h0))
            else fail("ahb", $sformatf("second ERROR cycle for %h: hreadyout %b hresp %b hrdata %h, want 1 1 0",
                                       phase_addr, hreadyout, hresp, hrdata));
          end
          default: ;
        endcase
      end

      if (phase == WRITE && hready && phase_addr[7:2] == 6'h00) begin
        fabric_thresh = hwdata;
        thresh_push(hwdata);
      end

      // Next data phase
      if (phase == ERROR_FIRST) begin
        phase = ERROR_SECOND;
      end else if (hready) begin
        if (hsel && htrans[1]) begin
          phase_addr  = haddr;
          phase_write = hwrite;
          if (hsize != 3'd2 || haddr[7:2] > 6'h04) begin
            phase = ERROR_FIRST;
            error_responses++;
          end else if (hwrite) begin
            phase = WRITE;
            writes++;
          end else begin
            phase = READ;
            reads++;
          end
        end else begin
          phase = NONE;
        end
      end
    end
  end

endmodule
