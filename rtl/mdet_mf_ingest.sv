// Matched-filter stream ingest: input register and serializer into eight 32-bit writes a beat.
module mdet_mf_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,       // a cycle ahead of reset
  input  logic         scan_enable,
  input  logic         armed,

  // stream
  input  logic         mf_valid,
  input  logic [255:0] mf_data,
  input  logic         mf_last,
  output logic         mf_ready,

  // store write side
  input  logic [5:0]   write_count,      // subcarriers complete in the open buffer
  input  logic         write_closed,     // the open buffer is still being read
  output logic         write_enable,
  output logic [4:0]   write_index,
  output logic [2:0]   write_layer,
  output logic [31:0]  write_word,
  output logic         beat_done,
  output logic         beat_last,
  output logic         close_request,
  output logic         job_open,
  output logic         idle
);

  // INPUT REGISTER
  logic [3:0]   words_left;
  logic         accept;
  logic [255:0] beat;
  logic         beat_job_end;
  logic         input_clock;

  assign accept = mf_valid && mf_ready;

  mdet_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    beat <= mf_data;
    beat_job_end <= mf_last;
    write_index <= 5'(write_count + 6'(words_left != 0));
  end

  // SERIALIZER
  logic [3:0] words_next;
  logic [2:0] layer;

  assign words_next = accept ? 4'd8 : (words_left != 0 ? words_left - 4'd1 : 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      words_left <= '0;
      layer <= '0;
    end else begin
      words_left <= words_next;
      layer <= accept ? 3'd0 : layer + 3'(words_left != 0);
    end
  end

  assign write_enable = words_left != 0;
  assign write_layer = layer;
  assign write_word = beat[layer*32 +: 32];
  assign beat_done = words_left == 4'd1;
  assign beat_last = beat_job_end;

  // IDLE INPUT CLOSES THE OPEN BUFFER
  logic [6:0] idle_cycles;

  always_ff @(posedge clk) begin
    if (reset || accept)
      idle_cycles <= '0;
    else if (idle_cycles != 7'd64)
      idle_cycles <= idle_cycles + 7'd1;
  end

  // Only the open buffer is closed: after a close the write side may stand on the other buffer while
  // it is still closed and being read, and that buffer must not be closed again.
  assign close_request = !write_closed && write_count != 0 && words_left == 0 && !accept &&
                         (idle_cycles == 7'd64 || !armed);

  // READY
  // A beat is taken while the last word of the previous one is written, if the open buffer has a free place.
  // Ready falls for a cycle at a close, so that the next beat sees the other buffer.
  logic [6:0] places_used;

  assign places_used = 7'(write_count) + 7'(words_left == 4'd1) + 7'(words_next != 0);

  always_ff @(posedge clk) begin
    if (reset || port_reset)
      mf_ready <= 1'b0;
    else
      mf_ready <= armed && words_next <= 4'd1 && !write_closed && places_used < 7'd32 && !close_request;
  end

  // JOB STATE
  always_ff @(posedge clk) begin
    if (reset)
      job_open <= 1'b0;
    else if (accept)
      job_open <= !mf_last;
  end

  assign idle = words_left == 0;

endmodule
