`timescale 1ns/1fs

// BENCH STATE SEEN BY THE CELL CHECKS
package mdet_cell_check_pkg;
  bit      core_clk;
  realtime core_rise = -1.0;
  int      core_edges;
  int      reset_edges;    // clk edges in a row at which rst_n was low, counted again after scan
  bit      scan_on;        // scan_en and test_mode both high, sampled at each clk edge
endpackage

module mdet_cell_probe (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode
);

  import mdet_cell_check_pkg::*;

  // Edge processes only: with line coverage on, the simulator missed falling edges of an
  // always @(clk) here.
  always @(posedge clk) begin
    scan_on = scan_en === 1'b1 && test_mode === 1'b1;
    core_rise = $realtime;
    core_edges++;
    reset_edges = rst_n === 1'b0 && !scan_on ? reset_edges + 1 : 0;
    core_clk = 1'b1;
  end

  always @(negedge clk) begin
    scan_on = scan_en === 1'b1 && test_mode === 1'b1;
    core_clk = 1'b0;
  end

endmodule

// CLOCK GATE
// Judged at the falling edge of the gate's own clock, on the pulse that the high phase did or did not
// pass. A gate on clk is told from one on hclk by the time of its last rising edge.
module mdet_gate_check (
  input logic CLK,
  input logic GCLK
);

  import mdet_cell_check_pkg::*;

  // The core's control flops are reset at the fourth clk edge with rst_n low, so from the
  // fifth on every gate on clk must stay shut until rst_n rises.
  localparam int QUIET_FROM = 5;

  realtime rise;
  int      pulses;
  int      pulses_seen;
  bit      scan_seen;

  always @(posedge CLK)
    rise = $realtime;

  always @(posedge GCLK)
    pulses++;

  always @(negedge CLK) begin
    automatic bit pulsed = pulses != pulses_seen;

    if (scan_seen && scan_on && !pulsed)
      $error("%m: clock pulse held back while scan is enabled");

    if (!scan_seen && !scan_on && rise == core_rise && reset_edges >= QUIET_FROM && pulsed)
      $error("%m: gate open at clk edge %0d of a core reset", reset_edges);

    pulses_seen = pulses;
    scan_seen = scan_on;
  end

endmodule

// SRAM MACRO
// Outside scan the macro must be clocked in exactly the cycles in which its chip enable is high.
module mdet_macro_check (
  input logic clk,
  input logic ce_in
);

  import mdet_cell_check_pkg::*;

  int pulses;
  int pulses_seen;
  bit enable_seen;
  bit scan_seen;

  always @(posedge clk)
    pulses++;

  always @(negedge core_clk) begin
    automatic bit pulsed = pulses != pulses_seen;

    if (core_edges > 2 && !scan_seen && !scan_on && pulsed != enable_seen)
      $error("%m: chip enable %0d but clock pulse %0d", enable_seen, pulsed);

    pulses_seen = pulses;
    enable_seen = ce_in === 1'b1;
    scan_seen = scan_on;
  end

endmodule

// BINDS
bind ICGx1_ASAP7_75t_L mdet_gate_check u_gate_check (.CLK(CLK), .GCLK(GCLK));
bind fakeram7_128x64 mdet_macro_check u_macro_check (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x32 mdet_macro_check u_macro_check (.clk(clk), .ce_in(ce_in));
