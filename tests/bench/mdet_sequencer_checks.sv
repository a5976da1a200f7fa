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

// TAGS AND SLOTS
// A slot stays out of EMPTY for eight cycles after each of its issues, so every tag in stages 0 to 7
// has a busy slot behind it and adds nothing to the sequencer's idle. Bound into the sequencer, so it
// acts on RTL runs only.
module mdet_tag_slot_check (
  input logic       clk,
  input logic       reset,
  input logic [1:0] slot_state [8],
  input logic       tag_valid [11],
  input logic [2:0] tag_slot [11]
);

  localparam logic [1:0] EMPTY = 2'd0;

  bit reset_seen = 1'b0;

  always @(negedge clk) begin
    if (reset === 1'b1)
      reset_seen = 1'b1;
    else if (reset_seen) begin
      for (int stage = 0; stage < 8; stage++) begin
        if (tag_valid[stage] === 1'b1 && slot_state[tag_slot[stage]] === EMPTY)
          $error("%m: tag in stage %0d of slot %0d, which is empty", stage, tag_slot[stage]);
      end
    end
  end

endmodule

bind mdet_sequencer mdet_tag_slot_check u_tag_slot_check (
  .clk        (clk),
  .reset      (reset),
  .slot_state (slot_state),
  .tag_valid  (tag_valid),
  .tag_slot   (tag_slot)
);
