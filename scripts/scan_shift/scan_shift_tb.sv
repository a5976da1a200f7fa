module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS     = 10.0;
  localparam int  EXTRA_BITS    = 256;                            // pattern bits beyond the longest chain
  localparam int  PATTERN_BITS  = CHAIN_LONGEST + EXTRA_BITS;
  localparam int  SHIFT_CYCLES  = PATTERN_BITS + CHAIN_LONGEST;
  localparam int  REPORT_LIMIT  = 8;

  // DEVICE
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  wire          gram_ready;
  wire          mf_ready;
  wire          sym_valid;
  wire  [191:0] sym_data;
  wire          sym_last;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

  izumo_mdet dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .gram_valid (1'b0),
    .gram_ready (gram_ready),
    .gram_data  (192'd0),
    .gram_last  (1'b0),
    .mf_valid   (1'b0),
    .mf_ready   (mf_ready),
    .mf_data    (256'd0),
    .mf_last    (1'b0),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b0),
    .sym_data   (sym_data),
    .sym_last   (sym_last),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // Both clocks run at the shift period and in phase. Chains never mix them, so the phase is free.
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    hclk = ~hclk;
  end

  // PATTERNS
  bit          pattern [CHAIN_COUNT][SHIFT_CYCLES];
  int unsigned seed = 32'h1d872b41;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_patterns();
    int unsigned state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = seed ^ (32'h9e3779b9 * (chain + 1));
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        state = xorshift(state);
        pattern[chain][bit_index] = state[16];
      end
    end
  endtask

  // CHECKS
  int errors = 0;

  // Inputs change on the falling edge, and outputs are read there too, half a period after the
  // shift edge.
  task automatic expect_quiet(string phase, int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (scan_out !== 8'h00) begin
        errors++;
        $display("ERROR %s: scan_out = %b at %t, expected 0", phase, scan_out, $realtime);
      end
      scan_in = 8'($urandom);
    end
  endtask

  task automatic shift_and_check();
    int checked [CHAIN_COUNT];
    int failed [CHAIN_COUNT];
    logic expected;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + PATTERN_BITS) begin
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            failed[chain]++;
            if (failed[chain] <= REPORT_LIMIT)
              $display("ERROR chain %0d: scan_out = %b after %0d shifts, expected %b", chain,
                       scan_out[chain], cycle, expected);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain], failed[chain]);
      errors += failed[chain];
    end
  endtask

  // SEQUENCE
  // Both resets are asserted while test_mode changes. They are released for the shift, so that
  // every clock gate opens through its test enable alone, and a gate whose test input is not
  // wired shows as a broken chain.
  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    make_patterns();
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;

    expect_quiet("func, scan_en 0", 8);
    scan_en = 1'b1;
    expect_quiet("func, scan_en 1", 8);

    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(negedge clk);

    shift_and_check();

    scan_en = 1'b0;
    expect_quiet("test_mode 1, scan_en 0", 2);
    scan_en = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    expect_quiet("func after shift, scan_en 1", 8);

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
