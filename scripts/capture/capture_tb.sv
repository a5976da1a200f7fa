module capture_tb;

  localparam real PERIOD_NS    = 10.0;
  localparam int  REPORT_LIMIT = 8;

  // INPUTS OF EVERY COPY
  logic         rst_n;
  logic         hresetn;
  logic         test_mode;
  logic         gram_valid;
  logic [191:0] gram_data;
  logic         gram_last;
  logic         mf_valid;
  logic [255:0] mf_data;
  logic         mf_last;
  logic         sym_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;

  // CLOCKS AND SCAN
  logic         device_clk = 1'b0;
  logic         device_hclk = 1'b0;
  logic         capture_clk = 1'b0;                               // reference and blind copies
  logic         capture_hclk = 1'b0;
  logic         swapped_clk = 1'b0;
  logic         swapped_hclk = 1'b0;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

`define CAPTURE_COPY(MODULE, NAME, CORE_CLOCK, FABRIC_CLOCK, SCAN_ENABLE, SCAN_IN, SCAN_OUT) \
  MODULE NAME ( \
    .clk (CORE_CLOCK), .rst_n (rst_n), .hclk (FABRIC_CLOCK), .hresetn (hresetn), \
    .gram_valid (gram_valid), .gram_ready (), .gram_data (gram_data), .gram_last (gram_last), \
    .mf_valid (mf_valid), .mf_ready (), .mf_data (mf_data), .mf_last (mf_last), \
    .sym_valid (), .sym_ready (sym_ready), .sym_data (), .sym_last (), \
    .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (hsize), .hwdata (hwdata), \
    .hready (hready), .hreadyout (), .hresp (), .hrdata (), \
    .scan_en (SCAN_ENABLE), .test_mode (test_mode), .scan_in (SCAN_IN), .scan_out (SCAN_OUT));

  // The device is the same netlist under its own module name, which may carry a planted fault.
  `CAPTURE_COPY(izumo_mdet_device, device, device_clk, device_hclk, scan_en, scan_in, scan_out)
  `CAPTURE_COPY(izumo_mdet, reference, capture_clk, capture_hclk, 1'b0, 8'h00, )
  `CAPTURE_COPY(izumo_mdet, blind, capture_clk, capture_hclk, 1'b0, 8'h00, )
  `CAPTURE_COPY(izumo_mdet, swapped, swapped_clk, swapped_hclk, 1'b0, 8'h00, )

  `include "capture_flops.svh"

  int errors = 0;
  int macro_reports = 0;

  // Counts one macro word of the device against the reference, where the reference knows the bit.
  task automatic check_macro_word(int macro, int word, int width, logic [63:0] device_word,
                                  logic [63:0] reference_word, inout int compared, inout int wrong);
    bit bad = 1'b0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (!$isunknown(reference_word[bit_index])) begin
        compared++;
        bad |= device_word[bit_index] !== reference_word[bit_index];
      end
    end
    if (bad) begin
      wrong++;
      if (++macro_reports <= REPORT_LIMIT)
        $display("ERROR macro %s %s: %h, expected %h", MACRO_NAME[macro], word < 0 ? "read data" : $sformatf("word %0d", word),
                 device_word, reference_word);
    end
  endtask

  // PATTERNS
  int unsigned seed = 32'h5eed0001;
  int          patterns = 32;
  string       fault = "";
  logic        pattern [FLOP_COUNT];
  logic        loaded [FLOP_COUNT];
  logic        expected [FLOP_COUNT];
  logic        expected_blind [FLOP_COUNT];
  logic        expected_swapped [FLOP_COUNT];
  logic        unloaded [CHAIN_COUNT][CHAIN_LONGEST];
  int          flop_at [CHAIN_COUNT][CHAIN_LONGEST];

  // MASK SURVEY
  int          unknown_count [FLOP_COUNT];
  int          macro_dependent [FLOP_COUNT];
  int          order_dependent [FLOP_COUNT];

  task automatic new_pattern();
    foreach (pattern[index])
      pattern[index] = 1'($urandom);
  endtask

  task automatic new_inputs();
    gram_valid = 1'($urandom);
    gram_data = {6{$urandom}};
    gram_last = 1'($urandom);
    mf_valid = 1'($urandom);
    mf_data = {8{$urandom}};
    mf_last = 1'($urandom);
    sym_ready = 1'($urandom);
    hsel = 1'($urandom);
    haddr = 12'($urandom);
    htrans = 2'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
    hwdata = $urandom;
    hready = 1'($urandom);
  endtask

  // One shift period of the device, inputs set and outputs read while both clocks are low.
  task automatic shift_pulse();
    #(PERIOD_NS / 2);
    device_clk = 1'b1;
    device_hclk = 1'b1;
    #(PERIOD_NS / 2);
    device_clk = 1'b0;
    device_hclk = 1'b0;
  endtask

  // Shifts the next pattern in while the last capture comes out.
  task automatic shift(bit load, bit unload);
    int position;
    int flop;
    for (int cycle = 0; cycle < CHAIN_LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (unload && cycle < CHAIN_LENGTH[chain])
          unloaded[chain][CHAIN_LENGTH[chain] - 1 - cycle] = scan_out[chain];
        position = CHAIN_LONGEST - 1 - cycle;
        if (load && position < CHAIN_LENGTH[chain]) begin
          flop = flop_at[chain][position];
          scan_in[chain] = pattern[flop] ^ FLOP_LOAD_PARITY[flop];
        end else begin
          scan_in[chain] = 1'($urandom);
        end
      end
      shift_pulse();
    end
  endtask

  task automatic check_load(int number);
    int wrong = 0;
    read_device(loaded);
    foreach (loaded[index]) begin
      if (loaded[index] !== pattern[index]) begin
        if (++wrong <= REPORT_LIMIT)
          $display("ERROR pattern %0d load: %s holds %b, expected %b", number, FLOP_NAME[index], loaded[index],
                   pattern[index]);
      end
    end
    if (wrong > 0)
      $display("ERROR pattern %0d: %0d flops not loaded through the chains", number, wrong);
    errors += wrong;
  endtask

  // CAPTURE
  // The hclk pulse comes first and the clk pulse one shift period later, so the core's crossing
  // stages see the fabric registers' captured values, as they would behind hclk's earlier leaves.
  task automatic capture(int number);
    int macro_bits = 0;
    int macro_wrong = 0;
    new_inputs();
    #(PERIOD_NS / 2);
    scan_en = 1'b0;
    deposit_reference(pattern);
    deposit_blind(pattern);
    deposit_swapped(pattern);
    copy_device_macros();

    #(PERIOD_NS);
    device_hclk = 1'b1;
    capture_hclk = 1'b1;
    swapped_clk = 1'b1;
    #(PERIOD_NS / 2);
    device_hclk = 1'b0;
    capture_hclk = 1'b0;
    swapped_clk = 1'b0;
    #(PERIOD_NS / 2);
    device_clk = 1'b1;
    capture_clk = 1'b1;
    swapped_hclk = 1'b1;
    #(PERIOD_NS / 2);
    device_clk = 1'b0;
    capture_clk = 1'b0;
    swapped_hclk = 1'b0;
    #(PERIOD_NS / 2);

    read_reference(expected);
    read_blind(expected_blind);
    read_swapped(expected_swapped);
    compare_macros(macro_bits, macro_wrong);
    $display("pattern %0d macros: %0d bits compared, %0d words wrong", number, macro_bits, macro_wrong);
    errors += macro_wrong;
    scan_en = 1'b1;
    #(PERIOD_NS / 2);
  endtask

  task automatic compare(int number, ref int least, ref int most);
    int compared = 0;
    int unknown = 0;
    int wrong = 0;
    logic got;
    foreach (expected[index]) begin
      got = unloaded[FLOP_CHAIN[index]][FLOP_POSITION[index]] ^ FLOP_UNLOAD_PARITY[index];
      if ($isunknown(expected[index])) begin
        unknown++;
        unknown_count[index]++;
        continue;
      end
      compared++;
      if ($isunknown(expected_blind[index]))
        macro_dependent[index]++;
      if (expected_swapped[index] !== expected[index])
        order_dependent[index]++;
      if (got !== expected[index]) begin
        if (++wrong <= REPORT_LIMIT)
          $display("ERROR pattern %0d: %s (chain %0d, flop %0d) unloads %b, expected %b", number, FLOP_NAME[index],
                   FLOP_CHAIN[index], FLOP_POSITION[index], got, expected[index]);
      end
    end
    $display("pattern %0d: %0d flops compared, %0d unknown in the expectation, %0d wrong", number, compared, unknown,
             wrong);
    errors += wrong;
    least = number == 0 ? compared : (compared < least ? compared : least);
    most = compared > most ? compared : most;
  endtask

  // MASKS
  // Register groups rather than bits: indices and the synthesis suffix are dropped.
  function automatic string group_of(string name);
    string group = "";
    int depth = 0;
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == "$")
        break;
      if (name[index] == "[" && depth++ == 0)
        group = {group, "[]"};
      else if (name[index] == "]")
        depth--;
      else if (depth == 0)
        group = {group, string'(name[index])};
    end
    return group;
  endfunction

  task automatic report_mask(string kind, int counts [FLOP_COUNT]);
    int groups [string];
    int flops = 0;
    foreach (counts[index]) begin
      if (counts[index] > 0) begin
        flops++;
        groups[group_of(FLOP_NAME[index])]++;
      end
    end
    $display("MASK %s: %0d flops in %0d register groups", kind, flops, groups.num());
    foreach (groups[group])
      $display("MASK %s: %s, %0d flops", kind, group, groups[group]);
  endtask

  // The netlist's cones bound both masks: a flop can follow the macros only if macro read data
  // reach its D input, and the order only if the other clock's registers do.
  task automatic check_structure();
    int crossing [FLOP_COUNT];
    int reading [FLOP_COUNT];
    int outside = 0;
    foreach (crossing[index]) begin
      crossing[index] = FLOP_CROSSING[index];
      reading[index] = FLOP_MACRO[index];
      if ((macro_dependent[index] > 0 && !FLOP_MACRO[index]) || (order_dependent[index] > 0 && !FLOP_CROSSING[index])) begin
        if (++outside <= REPORT_LIMIT)
          $display("ERROR %s changes with the macros or the order but its cone holds neither", FLOP_NAME[index]);
      end
    end
    report_mask("captures from the other clock", crossing);
    report_mask("captures macro read data", reading);
    errors += outside;
  endtask

  // SEQUENCE
  // Both resets are asserted while test_mode changes, as in the shift run, and then released.
  initial begin
    int least;
    int most;
    least = 0;
    most = 0;
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("fault=%s", fault));
    void'($urandom(seed));
    foreach (flop_at[chain, position])
      flop_at[chain][position] = -1;
    for (int index = 0; index < FLOP_COUNT; index++)
      flop_at[FLOP_CHAIN[index]][FLOP_POSITION[index]] = index;
    case (fault)
      "": ;
      "d-tied": $display("FAULT %s planted in the device: D of %s tied low", fault, FAULT_FLOP);
      "scan-enable-stuck": $display("FAULT %s planted in the device: SE of chain %0d tied high", fault, FAULT_CHAIN);
      "sram-gate": $display("FAULT %s planted in the device: ENA of %s tied low", fault, FAULT_GATE);
      default: $fatal(1, "no fault named %s", fault);
    endcase

    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    new_inputs();
    repeat (4) shift_pulse();
    test_mode = 1'b1;
    repeat (4) shift_pulse();
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b1;
    repeat (4) shift_pulse();

    // One load of random bits first, then every macro word and read register is written. A macro
    // that reads while the flops are still unknown would otherwise hold unknown read data into the
    // first capture.
    shift(1'b0, 1'b0);
    fill_device_macros();
    new_pattern();
    shift(1'b1, 1'b0);
    for (int number = 0; number < patterns; number++) begin
      check_load(number);
      capture(number);
      new_pattern();
      shift(number + 1 < patterns, 1'b1);
      compare(number, least, most);
    end

    $display("FIGURE patterns %0d", patterns);
    $display("FIGURE chains %0d, %0d chained flops, longest chain %0d", CHAIN_COUNT, FLOP_COUNT, CHAIN_LONGEST);
    $display("FIGURE flops compared per pattern %0d to %0d of %0d", least, most, FLOP_COUNT);
    $display("FIGURE capture order hclk, then clk %0.0f ns later", PERIOD_NS);
    report_mask("unknown in the expectation", unknown_count);
    report_mask("depends on macro contents", macro_dependent);
    report_mask("depends on the capture order", order_dependent);
    check_structure();
    if (errors == 0 && patterns >= 32 && least > 0) begin
      $display("CAPTURE PASS");
    end else begin
      $error("CAPTURE FAIL: %0d errors over %0d patterns", errors, patterns);
    end
    $finish;
  end

endmodule
