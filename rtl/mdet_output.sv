// Symbol output: assembly into a four-entry FIFO reserved in arrival order, and the symbol stream.
module mdet_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,       // a cycle ahead of reset
  input  logic         scan_enable,

  // x_0 to x_6 from the banks, at the slot's turn after its last row
  input  logic         assembly_valid,
  input  logic [1:0]   assembly_entry,
  input  logic [167:0] assembly_values,

  // x_7 from the update, two cycles later
  input  logic         last_valid,
  input  logic [1:0]   last_entry,
  input  logic         last_job_end,
  input  logic [23:0]  last_value,

  // stream
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [191:0] sym_data,
  output logic         sym_last,

  output logic         entry_freed,
  output logic         count_solve,
  output logic         idle
);

  // FIFO ENTRIES
  logic [191:0] entry_data [4];
  logic [3:0]   entry_job_end;
  logic [3:0]   entry_complete;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic assembly_here;
    logic last_here;
    logic entry_clock;

    assign assembly_here = assembly_valid && assembly_entry == 2'(entry);
    assign last_here = last_valid && last_entry == 2'(entry);

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (assembly_here || last_here),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (assembly_here)
        entry_data[entry][167:0] <= assembly_values;
      if (last_here) begin
        entry_data[entry][191:168] <= last_value;
        entry_job_end[entry] <= last_job_end;
      end
    end
  end

  // OUTPUT REGISTER
  logic [1:0] head;
  logic       take;
  logic       output_clock;

  assign take = entry_complete[head] && (!sym_valid || sym_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_complete <= '0;
      head <= '0;
      sym_last <= 1'b0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (last_valid && last_entry == 2'(entry))
          entry_complete[entry] <= 1'b1;
        else if (take && head == 2'(entry))
          entry_complete[entry] <= 1'b0;
      end
      if (take) begin
        head <= head + 2'd1;
        sym_last <= entry_job_end[head];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || port_reset)
      sym_valid <= 1'b0;
    else if (take)
      sym_valid <= 1'b1;
    else if (sym_ready)
      sym_valid <= 1'b0;
  end

  mdet_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    sym_data <= entry_data[head];
  end

  assign entry_freed = take;
  // registered, so the counter is not on the path from sym_ready
  always_ff @(posedge clk) begin
    if (reset)
      count_solve <= 1'b0;
    else
      count_solve <= sym_valid && sym_ready;
  end

  assign idle = entry_complete == 4'b0000 && !sym_valid;

endmodule
