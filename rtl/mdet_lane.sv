// Solver lane: one layer of the solution register file, the operand register and a complex multiply.
module mdet_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  // operand read, GT stage
  input  logic        read_valid,
  input  logic [2:0]  read_slot,
  input  logic [2:0]  read_row,
  input  logic [23:0] read_entry,      // Gram entry of this lane's column

  // update result, SAT/BYP stage
  input  logic        result_write,    // low for the last row of a subcarrier
  input  logic [2:0]  result_slot,
  input  logic [2:0]  result_layer,
  input  logic [23:0] result_value,

  // initial guess load into one slot
  input  logic        load_valid,
  input  logic [2:0]  load_slot,
  input  logic [23:0] load_value,

  // symbol assembly read
  input  logic [2:0]  assembly_slot,
  output logic [23:0] assembly_value,

  // product towards the update, valid two cycles after the operand
  output logic [24:0] product_real,
  output logic [24:0] product_imag
);

  // BANK, ONE CLOCK GATE PER SLOT
  logic [23:0] bank [8];
  logic        result_here;

  assign result_here = result_write && result_layer == 3'(INDEX);

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic write_enable;
    logic slot_clock;

    assign write_enable = (result_here && result_slot == 3'(slot)) || (load_valid && load_slot == 3'(slot));

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_enable),
      .gated_clk   (slot_clock)
    );

    // the load and a result never meet on one slot, because a slot's results land two cycles after its turns
    always_ff @(posedge slot_clock) begin
      if (load_valid && load_slot == 3'(slot))
        bank[slot] <= load_value;
      else
        bank[slot] <= result_value;
    end
  end

  assign assembly_value = bank[assembly_slot];

  // OPERAND SELECT AND BYPASS
  logic        diagonal;
  logic        bypass_hit;
  logic [23:0] operand_next;

  assign diagonal = read_row == 3'(INDEX);
  assign bypass_hit = result_here && result_slot == read_slot;

  always_comb begin
    if (diagonal)
      operand_next = '0;
    else if (bypass_hit)
      operand_next = result_value;
    else
      operand_next = bank[read_slot];
  end

  // STAGE CLOCKS
  logic [1:0] stage_valid;
  logic       operand_clock;
  logic       multiply_clock;
  logic       sum_clock;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[0], read_valid};
  end

  mdet_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_enable),
    .gated_clk   (operand_clock)
  );

  mdet_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_enable),
    .gated_clk   (multiply_clock)
  );

  mdet_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_enable),
    .gated_clk   (sum_clock)
  );

  // GT: OPERAND AND TRANSPORT REGISTERS
  logic [23:0] operand;
  logic [23:0] transport;

  always_ff @(posedge operand_clock) begin
    operand <= operand_next;
    transport <= read_entry;
  end

  // M1: FOUR REAL PRODUCTS
  // 24 bits, because -2048 times -2048 is 2^22
  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ri;
  logic signed [23:0] product_ir;

  always_ff @(posedge multiply_clock) begin
    product_rr <= $signed(transport[11:0]) * $signed(operand[11:0]);
    product_ii <= $signed(transport[23:12]) * $signed(operand[23:12]);
    product_ri <= $signed(transport[11:0]) * $signed(operand[23:12]);
    product_ir <= $signed(transport[23:12]) * $signed(operand[11:0]);
  end

  // M2: COMPLEX SUMS
  always_ff @(posedge sum_clock) begin
    product_real <= 25'(product_rr) - 25'(product_ii);
    product_imag <= 25'(product_ri) + 25'(product_ir);
  end

endmodule
