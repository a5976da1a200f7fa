`timescale 1ns/1fs

module wrap_top;

  izumo_mdet_tb tb ();

  logic [31:0] held [3];            // values that the forces drive

  // COUNTER ACCESS
  // The netlist keeps each counter bit in a flop under its RTL name. A flop is loaded by forcing
  // its D pin across one rising edge, and read through QN.
`ifdef WRAP_NETLIST
  `include "wrap_flops.svh"
`else
  task automatic force_counters(bit [2:0] mask);
    if (mask[0])
      force tb.dut.u_regs.sat_init_count = held[0];
    if (mask[1])
      force tb.dut.u_regs.sat_update_count = held[1];
    if (mask[2])
      force tb.dut.u_regs.solve_count = held[2];
  endtask

  task automatic release_counters(bit [2:0] mask);
    if (mask[0])
      release tb.dut.u_regs.sat_init_count;
    if (mask[1])
      release tb.dut.u_regs.sat_update_count;
    if (mask[2])
      release tb.dut.u_regs.solve_count;
  endtask

  function automatic void read_counters(output logic [31:0] values [3]);
    values[0] = tb.dut.u_regs.sat_init_count;
    values[1] = tb.dut.u_regs.sat_update_count;
    values[2] = tb.dut.u_regs.solve_count;
  endfunction
`endif

  // DEPOSITS
  // The force spans the rising edge after the request and ends at the falling edge after it. On
  // the RTL the value shows from the request on, and on a netlist from that rising edge, so the
  // two differ only where a counter steps at that edge.
  task automatic load_once();
    held = tb.deposit_value;
    force_counters(tb.deposit_mask);
    @(posedge tb.clk);
    tb.deposit_edge = $realtime;
    @(negedge tb.clk);
    release_counters(tb.deposit_mask);
  endtask

  // One free edge between two loads, at which the counters step as the design makes them.
  task automatic load_series();
    for (int n = 0; n < tb.deposit_edges; n++) begin
      load_once();
      @(negedge tb.clk);
    end
  endtask

  // Steps of each counter from the request, up to the first edge that steps two of them.
  task automatic count_steps();
    logic [31:0] earlier [3];
    logic [31:0] seen [3];
    bit [2:0] stepped;
    int events [3];
    events = '{0, 0, 0};
    tb.deposit_together = 3'b000;
    read_counters(seen);
    for (int edge_count = 0; edge_count < tb.deposit_edges; edge_count++) begin
      earlier = seen;
      @(negedge tb.clk);
      read_counters(seen);
      for (int counter = 0; counter < 3; counter++) begin
        stepped[counter] = seen[counter] === earlier[counter] + 32'h1;
        events[counter] += stepped[counter];
      end
      if ($countones(stepped & tb.deposit_mask) >= 2) begin
        tb.deposit_together = stepped & tb.deposit_mask;
        break;
      end
    end
    tb.deposit_events = events;
  endtask

  initial begin
    tb.deposit_ready = 1'b1;
    forever begin
      wait (tb.deposit_request === 1'b1);
      case (tb.deposit_kind)
        1: load_once();
        2: load_series();
        3: count_steps();
        default: $error("unknown deposit kind %0d", tb.deposit_kind);
      endcase
      tb.deposit_request = 1'b0;
    end
  end

  // WRAPS AND CLEARS SEEN
  // Reported only, so that the testbench can tell that two counters wrapped at one edge, and at
  // which edge CLEAR or a core reset zeroed a counter.
  initial begin
    logic [31:0] before_edge [3];
    logic [31:0] after_edge [3];
    forever begin
      @(negedge tb.clk);
      read_counters(before_edge);
      @(posedge tb.clk);
      #(0.001);
      read_counters(after_edge);
      for (int counter = 0; counter < 3; counter++) begin
        if (before_edge[counter] === 32'hFFFF_FFFF && after_edge[counter] === 32'h0)
          tb.deposit_wrap_time[counter] = $realtime - 0.001;
        if (before_edge[counter] !== 32'h0 && after_edge[counter] === 32'h0)
          tb.deposit_zero_time[counter] = $realtime - 0.001;
      end
    end
  end

endmodule
