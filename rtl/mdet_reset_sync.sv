// Core reset synchronizer: asserted asynchronously, released after two clock edges, then registered once more.
module mdet_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] stages;
  logic       release_n;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // scan controls the reset directly from the pin
  assign release_n = test_mode ? reset_n_in : stages[1];

  // The synchronous resets take this flop, so their assertion is synchronous too and the
  // asynchronous stages feed nothing else.
  always_ff @(posedge clk) begin
    reset_n_out <= release_n;
  end

endmodule
