// Gram stream ingest: input register, row counting and the fill state of the two Gram sets.
module mdet_gram_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,       // a cycle ahead of reset
  input  logic         scan_enable,
  input  logic         armed,

  // stream
  input  logic         gram_valid,
  input  logic [191:0] gram_data,
  input  logic         gram_last,
  output logic         gram_ready,

  // writes into the loading set
  output logic         write_enable,
  output logic         write_set,
  output logic [6:0]   write_address,
  output logic [191:0] write_data,

  // set state
  input  logic         release_valid,
  input  logic         release_set,
  output logic [1:0]   set_loaded,
  output logic [1:0][4:0] set_blocks,     // whole RBs in each loaded set
  output logic [1:0]   set_void,         // loaded set without a whole RB
  output logic         set_open,

  // error events
  output logic         event_set_empty,
  output logic         event_set_partial,
  output logic         event_set_long
);

  // INPUT REGISTER
  logic accept;
  logic input_valid;
  logic input_last;
  logic input_clock;

  assign accept = gram_valid && gram_ready;

  mdet_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    write_data <= gram_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= accept;
      input_last <= accept && gram_last;
    end
  end

  // ROW COUNTING
  logic [7:0] row_count;
  logic       overflow;
  logic       load_set;
  logic       row_fits;
  logic [7:0] rows_total;
  logic [4:0] blocks;
  logic       long_set;
  logic       void_set;
  logic       finish;

  assign row_fits = row_count[7] == 1'b0;
  assign rows_total = row_count + 8'(row_fits);
  assign blocks = rows_total[7:3];
  assign long_set = overflow || !row_fits;
  assign void_set = blocks == 5'd0 || long_set;
  assign finish = input_valid && input_last;

  assign write_enable = input_valid && row_fits;
  assign write_set = load_set;
  assign write_address = row_count[6:0];

  // SET STATE
  logic [1:0] loaded_next;
  logic       load_set_next;

  always_comb begin
    loaded_next = set_loaded;
    load_set_next = load_set;
    if (release_valid)
      loaded_next[release_set] = 1'b0;
    // a void set keeps its place in the job order
    if (finish) begin
      loaded_next[load_set] = 1'b1;
      load_set_next = !load_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_count <= '0;
      overflow <= 1'b0;
      load_set <= 1'b0;
      set_loaded <= '0;
      set_open <= 1'b0;
      event_set_empty <= 1'b0;
      event_set_partial <= 1'b0;
      event_set_long <= 1'b0;
    end else begin
      if (finish) begin
        row_count <= '0;
        overflow <= 1'b0;
      end else if (input_valid) begin
        if (row_fits)
          row_count <= row_count + 8'd1;
        else
          overflow <= 1'b1;
      end

      load_set <= load_set_next;
      set_loaded <= loaded_next;
      if (accept)
        set_open <= !gram_last;

      event_set_empty <= finish && blocks == 0;
      event_set_partial <= finish && blocks != 0 && rows_total[2:0] != 0 && !overflow && row_fits;
      event_set_long <= finish && (overflow || !row_fits);
    end
  end

  // READY
  // One cycle without ready after a set's last row, so the next set is known before the next beat.
  always_ff @(posedge clk) begin
    if (reset || port_reset)
      gram_ready <= 1'b0;
    else
      gram_ready <= armed && !(accept && gram_last) && !loaded_next[load_set_next];
  end

  // Every RB of a void set reads as zeros, so one RB serves its whole job. A set longer than
  // 128 rows is void too, so its job never runs on a cut set. Both are reset, because
  // they select the Gram read data and the RB count even before the first set.
  always_ff @(posedge clk) begin
    if (reset) begin
      set_blocks <= '0;
      set_void <= '0;
    end else if (finish) begin
      set_blocks[load_set] <= void_set ? 5'd1 : blocks;
      set_void[load_set] <= void_set;
    end
  end

endmodule
