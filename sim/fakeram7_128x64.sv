// Pins of the Gram set macros at their last clock edge, shared by the instances of the model below.
package fakeram7_128x64_pins;
  realtime edge_time [2][3] = '{'{-1.0, -1.0, -1.0}, '{-1.0, -1.0, -1.0}};
  logic [8:0] pins [2][3];          // ce_in, we_in, addr_in
endpackage

// Behavioural model of the 128x64 SRAM macro for simulation.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import fakeram7_128x64_pins::*;

  logic [63:0] memory [0:127];

  // Read data changes only on a read, so it holds between reads.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

  // GRAM SET CHECK
  // The three macros of a Gram set hold one 192-bit row per address, so they share the chip enable,
  // the write enable and the address. Each macro has a clock gate of its own, and scan opens every
  // gate whatever the chip enable is, so the pins are compared at every edge that two macros of a
  // set take together. The set and the macro are read from the instance name (u_set1_sram2).
  function automatic int name_number(string name, string key);
    for (int at = 0; at + key.len() < name.len(); at++) begin
      if (name.substr(at, at + key.len() - 1) == key && name[at + key.len()] inside {"0", "1", "2"})
        return int'(name[at + key.len()]) - int'("0");
    end
    return -1;
  endfunction

  int set_number;
  int macro_number;

  initial begin
    set_number = name_number($sformatf("%m"), "_set");
    macro_number = name_number($sformatf("%m"), "_sram");
    if (set_number < 0 || set_number > 1 || macro_number < 0)
      $error("%m: instance name gives no Gram set and macro number");
  end

  always @(posedge clk) begin
    if (set_number >= 0 && set_number <= 1 && macro_number >= 0) begin
      edge_time[set_number][macro_number] = $realtime;
      pins[set_number][macro_number] = {ce_in, we_in, addr_in};
    end
  end

  always @(negedge clk) begin
    if (set_number >= 0 && set_number <= 1 && macro_number >= 0) begin
      for (int other = 0; other < 3; other++) begin
        if (other != macro_number && edge_time[set_number][other] == edge_time[set_number][macro_number]
            && pins[set_number][other] !== pins[set_number][macro_number])
          $error("ce_in, we_in, addr_in %b at the clock edge, macro %0d of the set %b",
                 pins[set_number][macro_number], other, pins[set_number][other]);
      end
    end
  end

endmodule
