`timescale 1ns/1fs

module duty_top;

  izumo_mdet_tb tb ();

  localparam int MACROS = 8;
  localparam string NAMES [MACROS] = '{"gram_set0_sram0", "gram_set0_sram1", "gram_set0_sram2",
                                       "gram_set1_sram0", "gram_set1_sram1", "gram_set1_sram2",
                                       "mf_buffer0", "mf_buffer1"};

  int first_symbol;
  int last_symbol;
  bit counting;
  int cycles;
  realtime window_from;
  realtime window_to;
  int enabled [MACROS];
  int pulses [MACROS];
  int writes [MACROS];
  logic [MACROS-1:0] enables;
  logic [MACROS-1:0] macro_clocks;
  logic [MACROS-1:0] write_enables;

  // GATE ENABLES AND MACRO CLOCKS
  assign enables = {tb.dut.u_mf_store.u_buffer1_sram.u_clock_gate.enable,
                    tb.dut.u_mf_store.u_buffer0_sram.u_clock_gate.enable,
                    tb.dut.u_gram_store.u_set1_sram2.u_clock_gate.enable,
                    tb.dut.u_gram_store.u_set1_sram1.u_clock_gate.enable,
                    tb.dut.u_gram_store.u_set1_sram0.u_clock_gate.enable,
                    tb.dut.u_gram_store.u_set0_sram2.u_clock_gate.enable,
                    tb.dut.u_gram_store.u_set0_sram1.u_clock_gate.enable,
                    tb.dut.u_gram_store.u_set0_sram0.u_clock_gate.enable};

  assign macro_clocks = {tb.dut.u_mf_store.u_buffer1_sram.macro_clk,
                         tb.dut.u_mf_store.u_buffer0_sram.macro_clk,
                         tb.dut.u_gram_store.u_set1_sram2.macro_clk,
                         tb.dut.u_gram_store.u_set1_sram1.macro_clk,
                         tb.dut.u_gram_store.u_set1_sram0.macro_clk,
                         tb.dut.u_gram_store.u_set0_sram2.macro_clk,
                         tb.dut.u_gram_store.u_set0_sram1.macro_clk,
                         tb.dut.u_gram_store.u_set0_sram0.macro_clk};

  assign write_enables = {tb.dut.u_mf_store.u_buffer1_sram.write_enable,
                          tb.dut.u_mf_store.u_buffer0_sram.write_enable,
                          tb.dut.u_gram_store.u_set1_sram2.write_enable,
                          tb.dut.u_gram_store.u_set1_sram1.write_enable,
                          tb.dut.u_gram_store.u_set1_sram0.write_enable,
                          tb.dut.u_gram_store.u_set0_sram2.write_enable,
                          tb.dut.u_gram_store.u_set0_sram1.write_enable,
                          tb.dut.u_gram_store.u_set0_sram0.write_enable};

  initial begin
    if (!$value$plusargs("duty_first=%d", first_symbol))
      first_symbol = 64;
    if (!$value$plusargs("duty_last=%d", last_symbol))
      last_symbol = 416;
    counting = 1'b0;
    cycles = 0;
    enabled = '{default: 0};
    pulses = '{default: 0};
    writes = '{default: 0};
  end

  // ENABLE COUNT
  // The enable is taken at the falling edge, where the gate's latch is open and the value is the
  // one that the next rising edge passes or blocks.
  always @(negedge tb.clk) begin
    counting = tb.sym_pos >= first_symbol && tb.sym_pos < last_symbol && !tb.scan_en;
    if (counting) begin
      if (cycles == 0)
        window_from = $realtime;
      window_to = $realtime;
      cycles++;
      for (int n = 0; n < MACROS; n++) begin
        enabled[n] += int'(enables[n] === 1'b1);
        writes[n] += int'(enables[n] === 1'b1 && write_enables[n] === 1'b1);
      end
    end
  end

  // PULSE COUNT
  initial begin
    forever begin
      @(posedge tb.clk);
      #0.001;
      if (counting)
        for (int n = 0; n < MACROS; n++)
          pulses[n] += int'(macro_clocks[n] === 1'b1);
    end
  end

  // REPORT
  final begin
    $display("FIGURE duty_window symbols %0d to %0d, %0d cycles", first_symbol, last_symbol, cycles);
    // The window in simulated time, from the falling edge of its first cycle to that of its last.
    $display("FIGURE duty_window_ns %0.3f to %0.3f", window_from, window_to);
    for (int n = 0; n < MACROS; n++)
      $display("FIGURE duty %s %0d of %0d cycles %0.2f%%, %0d writes", NAMES[n], enabled[n],
               cycles, cycles > 0 ? 100.0 * enabled[n] / cycles : 0.0, writes[n]);
    if (cycles == 0 || tb.sym_pos < last_symbol)
      $display("duty: the run ended at symbol %0d, before the window closed", tb.sym_pos);
    for (int n = 0; n < MACROS; n++)
      if (pulses[n] != enabled[n])
        $display("duty: %s enabled in %0d cycles but clocked %0d times", NAMES[n], enabled[n],
                 pulses[n]);
  end

endmodule
