// Wrapper for one 256x32 SRAM macro of the matched-filter store, with a clock gate of its own: the macro is clocked
// only in the cycles in which its chip enable is 1, and in every cycle while scan is enabled.
module mdet_sram_256x32 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  mdet_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
