`timescale 1ns/1fs

// The cell checks take the clock, the core reset and the scan controls from the release testbench.
bind izumo_mdet_tb mdet_cell_probe u_cell_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .test_mode (test_mode)
);
