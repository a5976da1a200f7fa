// Round half to even at a fixed binary point and saturate to 12 bits.
module mdet_round #(
  parameter int WIDTH = 53,
  parameter int SHIFT = 30
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [11:0]             result,
  output logic                    clipped
);

  localparam int KEEP = WIDTH - SHIFT;

  logic signed [KEEP-1:0] truncated;
  logic                   round_up;
  logic signed [KEEP:0]   rounded;

  assign truncated = value[WIDTH-1:SHIFT];
  assign round_up = value[SHIFT-1] && (|value[SHIFT-2:0] || truncated[0]);
  assign rounded = (KEEP+1)'(truncated) + (KEEP+1)'(round_up);

  always_comb begin
    clipped = 1'b1;
    if (rounded > 2047)
      result = 12'h7ff;
    else if (rounded < -2048)
      result = 12'h800;
    else begin
      result = rounded[11:0];
      clipped = 1'b0;
    end
  end

endmodule
