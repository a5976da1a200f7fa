`timescale 1ns/1fs

// SINGLE-PORT MACROS
// A Gram set or a matched-filter buffer must never see a write and a read request in the same cycle,
// because its macros have one port and the write would take the address. Bound into the two stores,
// so it acts on RTL runs only: the mutant check flattens the design and leaves it nothing to bind to.
module mdet_port_check #(
  parameter int PORTS = 2
) (
  input logic             clk,
  input logic [PORTS-1:0] writing,
  input logic [PORTS-1:0] reading
);

  always @(negedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (writing[port] === 1'b1 && reading[port] === 1'b1)
        $error("%m: write and read request on port %0d in one cycle", port);
    end
  end

endmodule

bind mdet_gram_store mdet_port_check u_port_check (
  .clk     (clk),
  .writing ({write_1, write_0}),
  .reading ({read_enable && read_set, read_enable && !read_set})
);

bind mdet_mf_store mdet_port_check u_port_check (
  .clk     (clk),
  .writing (writing),
  .reading (reading)
);
