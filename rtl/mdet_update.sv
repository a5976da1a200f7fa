// Row update: reduction of the lane products, subtraction from b, scaling by the inverse diagonal, rounding and saturation.
module mdet_update (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_enable,

  // the row's inverse diagonal, GT stage
  input  logic          gt_valid,
  input  logic [23:0]   gt_dinv,

  // the rows of the M2 and R stages, for the b register file
  input  logic [2:0]    m2_slot,
  input  logic [2:0]    m2_row,
  input  logic [2:0]    product_slot,

  // lane products, R stage
  input  logic [199:0]  product_real,
  input  logic [199:0]  product_imag,

  // b register file load with the initial guess
  input  logic          b_load_valid,
  input  logic [2:0]    b_load_slot,
  input  logic [255:0]  b_load_values,

  // rounded and saturated result, valid in the SAT/BYP cycle
  output logic [23:0]   result_value,
  output logic          result_clipped
);

  // STAGE CLOCKS
  // Registers from GT on: dinv at GT, M1 and M2, then R, SB, S1, S2 and N.
  localparam int STAGES = 8;
  logic [STAGES-2:0] stage_valid;
  logic [STAGES-1:0] stage_clock;
  logic [STAGES-1:0] stage_enable;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-3:0], gt_valid};
  end

  assign stage_enable = {stage_valid, gt_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_gate
    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_enable),
      .gated_clk   (stage_clock[stage])
    );
  end

  // DINV TO THE R STAGE
  logic [23:0] dinv_gt;
  logic [23:0] dinv_m1;
  logic [23:0] dinv_m2;

  always_ff @(posedge stage_clock[0]) begin
    dinv_gt <= gt_dinv;
  end

  always_ff @(posedge stage_clock[1]) begin
    dinv_m1 <= dinv_gt;
  end

  always_ff @(posedge stage_clock[2]) begin
    dinv_m2 <= dinv_m1;
  end

  // B REGISTER FILE
  logic [31:0] b_file [8][8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_b_slot
    logic b_clock;

    mdet_clock_gate u_gate (
      .clk         (clk),
      .enable      (b_load_valid && b_load_slot == 3'(slot)),
      .test_enable (scan_enable),
      .gated_clk   (b_clock)
    );

    for (genvar layer = 0; layer < 8; layer++) begin : g_layer
      always_ff @(posedge b_clock) begin
        b_file[slot][layer] <= b_load_values[layer*32 +: 32];
      end
    end
  end

  // The 64-way select is split over M2 and R: in M2 each pair of slots picks its word.
  logic [31:0] b_pair [4];

  for (genvar pair = 0; pair < 4; pair++) begin : g_b_pair
    always_ff @(posedge stage_clock[2]) begin
      b_pair[pair] <= b_file[{2'(pair), m2_slot[0]}][m2_row];
    end
  end

  // R: REDUCTION OF EIGHT PRODUCTS
  logic signed [27:0] reduce_real;
  logic signed [27:0] reduce_imag;

  always_comb begin
    reduce_real = '0;
    reduce_imag = '0;
    for (int lane = 0; lane < 8; lane++) begin
      reduce_real += 28'($signed(product_real[lane*25 +: 25]));
      reduce_imag += 28'($signed(product_imag[lane*25 +: 25]));
    end
  end

  logic signed [27:0] sum_real;
  logic signed [27:0] sum_imag;
  logic [23:0]        sum_dinv;
  logic [31:0]        sum_b;

  always_ff @(posedge stage_clock[3]) begin
    sum_real <= reduce_real;
    sum_imag <= reduce_imag;
    sum_dinv <= dinv_m2;
    sum_b <= b_pair[product_slot[2:1]];
  end

  // SB: B ALIGNED MINUS THE SUM
  logic signed [28:0] residual_real;
  logic signed [28:0] residual_imag;
  logic [23:0]        residual_dinv;

  always_ff @(posedge stage_clock[4]) begin
    residual_real <= {{5{sum_b[15]}}, sum_b[15:0], 8'b0} - 29'(sum_real);
    residual_imag <= {{5{sum_b[31]}}, sum_b[31:16], 8'b0} - 29'(sum_imag);
    residual_dinv <= sum_dinv;
  end

  // S1: PRODUCTS WITH THE TWO HALVES OF DINV
  logic signed [41:0] low_real;
  logic signed [41:0] low_imag;
  logic signed [41:0] high_real;
  logic signed [41:0] high_imag;

  always_ff @(posedge stage_clock[5]) begin
    low_real <= residual_real * $signed({1'b0, residual_dinv[11:0]});
    low_imag <= residual_imag * $signed({1'b0, residual_dinv[11:0]});
    high_real <= residual_real * $signed({1'b0, residual_dinv[23:12]});
    high_imag <= residual_imag * $signed({1'b0, residual_dinv[23:12]});
  end

  // S2: SCALED VALUE
  logic signed [52:0] scaled_real;
  logic signed [52:0] scaled_imag;

  always_ff @(posedge stage_clock[6]) begin
    scaled_real <= 53'(low_real) + (53'(high_real) <<< 12);
    scaled_imag <= 53'(low_imag) + (53'(high_imag) <<< 12);
  end

  // N: ROUND HALF TO EVEN AND SATURATE
  logic [11:0] rounded_real;
  logic [11:0] rounded_imag;
  logic        clip_real;
  logic        clip_imag;

  mdet_round #(.WIDTH(53), .SHIFT(30)) u_round_real (
    .value   (scaled_real),
    .result  (rounded_real),
    .clipped (clip_real)
  );

  mdet_round #(.WIDTH(53), .SHIFT(30)) u_round_imag (
    .value   (scaled_imag),
    .result  (rounded_imag),
    .clipped (clip_imag)
  );

  always_ff @(posedge stage_clock[7]) begin
    result_value <= {rounded_imag, rounded_real};
    result_clipped <= clip_real || clip_imag;
  end

endmodule
