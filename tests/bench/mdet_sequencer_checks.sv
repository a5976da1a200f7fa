`timescale 1ns/1fs

// REFRESH RETURNS
// A diagonal read returns three cycles after its request, and the core reset clears those in flight.
// The check is bound into the sequencer, so it acts on RTL runs only: the mutant check flattens the
// design and leaves it no instance to bind to.
module mdet_refresh_check (
  input logic clk,
  input logic reset,
  input logic refresh_request,
  input logic refresh_return
);

  logic [2:0] requests;
  bit         reset_seen;

  always @(posedge clk) begin
    if (reset_seen && refresh_return !== requests[2])
      $error("%m: refresh return %b, requested three cycles before %b", refresh_return, requests[2]);

    if (reset === 1'b1) begin
      requests <= '0;
      reset_seen <= 1'b1;
    end else
      requests <= {requests[1:0], refresh_request};
  end

endmodule

bind mdet_sequencer mdet_refresh_check u_refresh_check (
  .clk             (clk),
  .reset           (reset),
  .refresh_request (refresh_request),
  .refresh_return  (refresh_return)
);
