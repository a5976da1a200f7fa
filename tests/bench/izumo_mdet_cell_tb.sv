`timescale 1ns/1fs

// Scan enable and core resets timed against the diagonal reads, judged at the ports and by the cell checks.
module izumo_mdet_cell_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.37;
  localparam realtime WATCHDOG_NS = 40000.0;
  localparam logic [11:0] CTRL = 12'h000;

  // PORTS
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;

  logic         gram_valid;
  wire          gram_ready;
  logic [191:0] gram_data;
  logic         gram_last;

  logic         mf_valid;
  wire          mf_ready;
  logic [255:0] mf_data;
  logic         mf_last;

  wire          sym_valid;
  logic         sym_ready;
  wire  [191:0] sym_data;
  wire          sym_last;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  izumo_mdet dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .gram_valid (gram_valid),
    .gram_ready (gram_ready),
    .gram_data  (gram_data),
    .gram_last  (gram_last),
    .mf_valid   (mf_valid),
    .mf_ready   (mf_ready),
    .mf_data    (mf_data),
    .mf_last    (mf_last),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .sym_last   (sym_last),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  mdet_cell_probe u_cell_probe (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // CLOCKS
  real clk_period;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // CHECKS
  int errors;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, text);
  endtask

  // scan_out is the chain input while scan is enabled, and 0 otherwise
  always @(negedge clk) begin
    if (scan_out !== (scan_in & {8{scan_en && test_mode}}))
      fail($sformatf("scan_out %h with scan_in %h, scan_en %b, test_mode %b", scan_out, scan_in,
                     scan_en, test_mode));
  end

  // DRIVERS
  // Inputs change a quarter period after a rising edge.
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    #(0.2);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #(0.2);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    if (hresp !== 1'b0)
      fail($sformatf("write to %h got ERROR", address));
  endtask

  // One RB of Gram rows, with a beat offered in every cycle.
  task automatic send_gram_set();
    for (int row = 0; row < 8; row++) begin
      gram_valid = 1'b1;
      gram_data = {6{32'($urandom)}};
      gram_last = row == 7;
      do @(posedge clk); while (gram_ready !== 1'b1);
      #(clk_period / 4.0);
    end
    gram_valid = 1'b0;
    gram_last = 1'b0;
  endtask

  // A job of twelve subcarriers, the length of one RB.
  task automatic send_mf_job();
    for (int beat = 0; beat < 12; beat++) begin
      mf_valid = 1'b1;
      mf_data = {8{32'($urandom)}};
      mf_last = beat == 11;
      do @(posedge clk); while (mf_ready !== 1'b1);
      #(clk_period / 4.0);
    end
    mf_valid = 1'b0;
    mf_last = 1'b0;
  endtask

  // RUNS
  // scan shift with the core in reset and with it running, and test_mode or scan_en alone
  task automatic run_scan();
    test_mode = 1'b1;
    wait_clk(4);
    shift(24);
    wait_clk(4);
    test_mode = 1'b0;
    wait_clk(4);

    rst_n = 1'b1;
    wait_clk(8);
    test_mode = 1'b1;
    wait_clk(2);
    shift(24);
    test_mode = 1'b0;
    wait_clk(8);

    scan_en = 1'b1;
    wait_clk(8);
    scan_en = 1'b0;
    wait_clk(4);
  endtask

  task automatic shift(input int cycles);
    scan_en = 1'b1;
    repeat (cycles) begin
      scan_in = 8'($urandom);
      wait_clk(1);
    end
    scan_en = 1'b0;
    scan_in = 8'h00;
  endtask

  // A one-RB job is started after each core reset, and the next reset falls 40 to 99 cycles after
  // its last matched-filter beat. The open buffer closes after 64 idle cycles and the diagonal reads
  // follow a few cycles later, so some of the resets meet them in flight.
  task automatic run_reset_sweep();
    for (int delay = 40; delay < 100; delay++) begin
      rst_n = 1'b1;
      wait_clk(6);
      ahb_write(CTRL, 32'h0);
      ahb_write(CTRL, 32'h1);
      wait_clk(8);
      fork
        send_gram_set();
        send_mf_job();
      join
      wait_clk(delay);
      rst_n = 1'b0;
      wait_clk(10);
    end
  endtask

  // RUN
  string test_name;

  initial begin
    gram_valid = 1'b0;
    gram_data = '0;
    gram_last = 1'b0;
    mf_valid = 1'b0;
    mf_data = '0;
    mf_last = 1'b0;
    sym_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "scan";

    // power-up reset of both domains
    wait_clk(12);
    @(negedge hclk);
    hresetn = 1'b1;
    wait_clk(4);

    case (test_name)
      "scan": run_scan();
      "reset_sweep": run_reset_sweep();
      default: fail($sformatf("no run %s", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $finish;
  end

endmodule
