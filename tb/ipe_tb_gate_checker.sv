// ===========================================================================
// ipe_tb_gate_checker.sv : gated clock edges against a unit's window
// ===========================================================================

`timescale 1ns/1ps

module ipe_tb_gate_checker
  import ipe_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic shift,
  input  logic gclk
);

  // -------------------------------------------------------------------------
  // Unit of this gate
  // -------------------------------------------------------------------------
  // The checker is bound into every clock gate cell and finds its unit from
  // the instance path, which keeps the wrapper's instance name both in the
  // RTL and in a flattened netlist.
  string unit = "";
  int    first = 0;
  int    last = -1;

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    foreach (gate_schedule[i])
      if (holds(path, {"u_cg_", gate_schedule[i].unit})) begin
        unit  = gate_schedule[i].unit;
        first = gate_schedule[i].first;
        last  = gate_schedule[i].last;
      end
    if (unit == "")
      fail("gates", $sformatf("clock gate %s belongs to no unit of the schedule", path));
    else if (gate_windows.exists(unit))
      fail("gates", $sformatf("clock gate %s is the second gate of unit %s", path, unit));
    else
      gate_windows[unit] = 0;
  end

  bit      armed = 0;
  bit      accepted = 0;
  longint  cycle0 = 0;
  bit      high_at_fall = 0;
  bit      shift_at_fall = 0;
  longint  shifted_cycle0 = -1;
  realtime fall_time = 0.0;
  realtime reset_time = -1.0;
  realtime rise_time = -1.0;
  realtime gated_time = -2.0;
  longint  counted_cycle0 = -1;
  int      count = 0;

  // -------------------------------------------------------------------------
  // State at the falling edge
  // -------------------------------------------------------------------------
  // The gate's latch is open while clk is low, so an edge may pass only if
  // the core was out of reset from the falling edge on. The framing model's
  // event state and the shift enable, which the bench drives just after a
  // rising edge, are sampled here. A shift must have opened the gate for
  // the rising edge that has just passed.
  always @(posedge clk)
    rise_time = $realtime;

  always @(negedge clk) begin
    if (shift_at_fall && gated_time != rise_time)
      fail("gates", $sformatf("%s clock gate closed during a shift", unit));
    armed         = armed || rst_n === 1'b0;
    accepted      = model_accepted_any;
    cycle0        = model_last_cycle0;
    high_at_fall  = rst_n === 1'b1;
    shift_at_fall = shift === 1'b1;
    fall_time     = $realtime;
  end

  always @(negedge rst_n)
    reset_time = $realtime;

  function automatic bit out_of_reset();
    return high_at_fall && !(reset_time >= fall_time && reset_time < $realtime);
  endfunction

  // -------------------------------------------------------------------------
  // Every gated edge
  // -------------------------------------------------------------------------
  // core_cycle - cycle0 is the event cycle that the edge ends, which is a
  // cycle with the gate enabled.
  always @(posedge gclk) begin
    longint cycle;
    gated_time = $realtime;
    cycle = core_cycle - cycle0;
    if (shift_at_fall) begin
      shifted_cycle0 = cycle0;
    end else if (armed) begin
      if (!out_of_reset())
        fail("gates", $sformatf("%s clock edge with the core in reset", unit));
      else if (!accepted)
        fail("gates", $sformatf("%s clock edge with no event accepted since reset", unit));
      else if (cycle < first || cycle > last)
        fail("gates", $sformatf("%s clock edge in event cycle %0d, outside cycles %0d to %0d (cycle 0 at %0d)",
                                unit, cycle, first, last, cycle0));
      else begin
        if (counted_cycle0 != cycle0) begin
          counted_cycle0 = cycle0;
          count = 0;
        end
        count++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Edges of each window
  // -------------------------------------------------------------------------
  // A window is judged in the cycle after its last, unless a core reset cut
  // the event, which the framing model shows by clearing its acceptance, or
  // a shift opened the gate during it.
  always @(posedge clk) begin
    if (armed && accepted && out_of_reset() && shifted_cycle0 != cycle0 && core_cycle - cycle0 == last + 1) begin
      int seen;
      seen = (counted_cycle0 == cycle0) ? count : 0;
      gate_windows[unit]++;
      if (seen != last - first + 1)
        fail("gates", $sformatf("%s clock gave %0d edges in cycles %0d to %0d of the event with cycle 0 at %0d, not %0d",
                                unit, seen, first, last, cycle0, last - first + 1));
    end
  end

endmodule
