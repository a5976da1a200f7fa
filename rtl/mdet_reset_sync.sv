// Core reset synchronizer: both edges of rst_n taken through two flops on clk, then registered once more.
module mdet_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic port_reset_n,       // a cycle ahead of reset_n_out, for the stream handshake registers
  output logic reset_n_out
);

  logic [1:0] stages;

  // Assertion is synchronized as well as release, so the handshake registers of the streams
  // fall on a clk edge and the neighbours never see them change inside their setup window.
  // Both stages are scan flops, so test reaches the core reset through the chains.
  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_n_in};
  end

  assign port_reset_n = stages[1];

  // The synchronous resets take this flop. The handshake registers take port_reset_n, so they
  // are 0 from the edge at which this flop falls and no beat is taken into logic in reset.
  always_ff @(posedge clk) begin
    reset_n_out <= port_reset_n;
  end

endmodule
