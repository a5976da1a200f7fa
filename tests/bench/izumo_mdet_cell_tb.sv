`timescale 1ns/1fs

// Scan, core and fabric resets, IDLE and a rounding case, judged at the ports and by the cell checks.
module izumo_mdet_cell_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.37;
  localparam realtime WATCHDOG_NS = 40000.0;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [31:0] IDLE = 32'h4;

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

  // Three reads taken at the first three hclk edges after a fabric reset of two cycles.
  task automatic read_after_fabric_reset(input logic [11:0] address, output logic [31:0] values [3]);
    @(posedge hclk);
    #(0.2);
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #(0.2);
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    for (int edge_number = 0; edge_number < 3; edge_number++) begin
      @(posedge hclk);
      #(0.2);
      values[edge_number] = hrdata;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    #(0.2);
  endtask

  task automatic expect_after_fabric_reset(input logic [11:0] address, input logic [31:0] early,
                                           input logic [31:0] late);
    logic [31:0] values [3];

    read_after_fabric_reset(address, values);
    if (values[0] !== early || values[1] !== early || values[2] !== late)
      fail($sformatf("reads of %h at hclk edges 1 to 3 after hresetn: %h %h %h, expected %h %h %h", address,
                     values[0], values[1], values[2], early, early, late));
  endtask

  task automatic send_row(input logic [191:0] data, input bit last);
    gram_valid = 1'b1;
    gram_data = data;
    gram_last = last;
    do @(posedge clk); while (gram_ready !== 1'b1);
    #(clk_period / 4.0);
    gram_valid = 1'b0;
    gram_last = 1'b0;
  endtask

  task automatic send_rows(input int rows, input bit last);
    for (int row = 0; row < rows; row++)
      send_row({6{32'($urandom)}}, last && row == rows - 1);
  endtask

  task automatic send_beat(input logic [255:0] data, input bit last);
    mf_valid = 1'b1;
    mf_data = data;
    mf_last = last;
    do @(posedge clk); while (mf_ready !== 1'b1);
    #(clk_period / 4.0);
    mf_valid = 1'b0;
    mf_last = 1'b0;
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

  // REFERENCE ARITHMETIC
  function automatic longint rne(input longint value, input int shift);
    longint quotient = value >>> shift;
    longint remainder = value - (quotient <<< shift);
    longint half = longint'(1) <<< (shift - 1);

    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic longint sat(input longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // SINGLE-SUBCARRIER JOBS
  // Only row 0 has entries off the diagonal, so x[1] to x[7] keep their initial guesses and x[0] is
  // the same after either sweep.
  logic [191:0] job_rows [8];
  logic [255:0] job_beat;
  logic [191:0] job_symbol;

  task automatic make_job(input int job);
    logic [23:0] dinv [8];
    logic [11:0] entry_real [8];
    logic [11:0] entry_imag [8];
    logic [15:0] b_real [8];
    logic [15:0] b_imag [8];
    longint      x_real [8];
    longint      x_imag [8];
    longint      sum_real;
    longint      sum_imag;
    longint      residual_real;
    longint      residual_imag;

    for (int layer = 0; layer < 8; layer++) begin
      dinv[layer] = 24'h100000 + 24'($urandom_range(0, 24'h2fffff));
      entry_real[layer] = layer == 0 ? 12'h000 : 12'($urandom_range(0, 2047) - 1024);
      entry_imag[layer] = layer == 0 ? 12'h000 : 12'($urandom_range(0, 2047) - 1024);
      b_real[layer] = 16'($urandom_range(0, 4095) - 2048);
      b_imag[layer] = 16'($urandom_range(0, 4095) - 2048);
    end

    // Job 0 gives r[0] a Q of 33, and 33 * 0xF83E10 is 2^29 + 16, just above half an output step, so Q
    // of x[0] rounds up to 1. Because r is odd and bit 12 of dinv[0] is set, every low bit of the
    // product decides the rounding.
    if (job == 0) begin
      for (int layer = 0; layer < 8; layer++) begin
        dinv[layer] = 24'h400000;
        entry_real[layer] = 12'h000;
        entry_imag[layer] = 12'h000;
        b_real[layer] = 16'h0000;
        b_imag[layer] = 16'h0000;
      end
      dinv[0] = 24'hf83e10;
      entry_real[1] = 12'd1;
      b_real[1] = 16'd5;
      b_imag[1] = -16'sd33;
    end

    sum_real = 0;
    sum_imag = 0;
    for (int layer = 1; layer < 8; layer++) begin
      x_real[layer] = sat(rne(longint'($signed(b_real[layer])) * longint'(dinv[layer]), 22));
      x_imag[layer] = sat(rne(longint'($signed(b_imag[layer])) * longint'(dinv[layer]), 22));
      sum_real += longint'($signed(entry_real[layer])) * x_real[layer]
                  - longint'($signed(entry_imag[layer])) * x_imag[layer];
      sum_imag += longint'($signed(entry_real[layer])) * x_imag[layer]
                  + longint'($signed(entry_imag[layer])) * x_real[layer];
    end
    residual_real = longint'($signed(b_real[0])) * 256 - sum_real;
    residual_imag = longint'($signed(b_imag[0])) * 256 - sum_imag;
    x_real[0] = sat(rne(residual_real * longint'(dinv[0]), 30));
    x_imag[0] = sat(rne(residual_imag * longint'(dinv[0]), 30));

    for (int row = 0; row < 8; row++) begin
      job_rows[row] = '0;
      job_rows[row][row*24 +: 24] = dinv[row];
      job_beat[row*32 +: 32] = {b_imag[row], b_real[row]};
      job_symbol[row*24 +: 24] = {12'(x_imag[row]), 12'(x_real[row])};
    end
    for (int column = 1; column < 8; column++)
      job_rows[0][column*24 +: 24] = {entry_imag[column], entry_real[column]};
  endtask

  // SUBCARRIERS IN FLIGHT
  // The runs that use the count zero it once the core is out of reset.
  int      in_flight = 0;
  realtime busy_since = 0.0;
  realtime idle_since = 0.0;

  always @(posedge clk) begin
    automatic bit beat_in = mf_valid === 1'b1 && mf_ready === 1'b1;
    automatic bit symbol_out = sym_valid === 1'b1 && sym_ready === 1'b1;

    if (in_flight == 0 && beat_in)
      busy_since = $realtime;
    in_flight += int'(beat_in) - int'(symbol_out);
    if (in_flight == 0 && symbol_out)
      idle_since = $realtime;
  end

  // STATUS POLLING
  // A read is judged at the edge that takes it. IDLE must read 0 once a subcarrier has been in flight
  // for the status lag, and 1 once the core has been empty as long. The lag is 3 hclk plus 3 clk
  // cycles, with one more clk cycle for the sampling edge.
  bit polling = 1'b0;
  bit polling_done = 1'b0;

  task automatic poll_status();
    realtime lag = 3 * HCLK_PERIOD + 4 * clk_period;
    realtime taken;
    int      flight;

    @(posedge hclk);
    #(0.2);
    hsel = 1'b1;
    haddr = STATUS;
    htrans = 2'b10;
    hwrite = 1'b0;
    while (polling) begin
      @(posedge hclk);
      taken = $realtime;
      flight = in_flight;
      #(0.2);
      if (flight > 0 && taken - busy_since >= lag && (hrdata & IDLE) !== 32'h0)
        fail($sformatf("IDLE read 1 at %0t with a subcarrier in flight since %0t", taken, busy_since));
      if (flight == 0 && taken - idle_since >= lag && (hrdata & IDLE) !== IDLE)
        fail($sformatf("IDLE read 0 at %0t with the core empty since %0t", taken, idle_since));
    end
    hsel = 1'b0;
    htrans = 2'b00;
    polling_done = 1'b1;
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

  // Single-subcarrier jobs while STATUS is polled. A delay that grows by one clk cycle a job moves each
  // job against hclk, and every symbol waits 16 cycles on the port before it is taken.
  localparam int IDLE_JOBS = 24;

  task automatic run_idle();
    rst_n = 1'b1;
    wait_clk(6);
    ahb_write(CTRL, 32'h0);
    ahb_write(CTRL, 32'h1);
    wait_clk(8);

    sym_ready = 1'b0;
    in_flight = 0;
    idle_since = $realtime;
    polling = 1'b1;
    fork
      poll_status();
    join_none

    for (int job = 0; job < IDLE_JOBS; job++) begin
      make_job(job);
      for (int row = 0; row < 8; row++)
        send_row(job_rows[row], row == 7);
      wait_clk(job);
      send_beat(job_beat, 1'b1);

      do wait_clk(1); while (sym_valid !== 1'b1);
      wait_clk(16);
      if (sym_valid !== 1'b1 || sym_data !== job_symbol || sym_last !== 1'b1)
        fail($sformatf("job %0d: symbol %h, last %b, expected %h", job, sym_data, sym_last, job_symbol));
      sym_ready = 1'b1;
      wait_clk(1);
      sym_ready = 1'b0;
      wait_clk(24);
    end

    polling = 1'b0;
    wait (polling_done);
  endtask

  // Two malformed sets leave SET_EMPTY and SET_PARTIAL set, and an open set and job leave SET_OPEN and
  // JOB_OPEN set. Every fabric reset restarts the status synchronizers, whatever the core holds.
  task automatic run_fabric_reset();
    rst_n = 1'b1;
    wait_clk(6);
    ahb_write(CTRL, 32'h0);
    ahb_write(CTRL, 32'h1);
    wait_clk(8);
    in_flight = 0;

    send_rows(1, 1'b1);
    send_beat({8{32'($urandom)}}, 1'b1);
    send_rows(9, 1'b1);
    send_beat({8{32'($urandom)}}, 1'b1);
    do wait_clk(1); while (in_flight != 0);
    send_rows(3, 1'b0);
    send_beat({8{32'($urandom)}}, 1'b0);
    wait_clk(30);

    expect_after_fabric_reset(ERROR, 32'h00, 32'h0b);
    expect_after_fabric_reset(STATUS, 32'h02, 32'h30);

    rst_n = 1'b0;
    wait_clk(10);
    rst_n = 1'b1;
    wait_clk(30);
    expect_after_fabric_reset(ERROR, 32'h00, 32'h08);
    expect_after_fabric_reset(STATUS, 32'h02, IDLE);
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
      "idle": run_idle();
      "fabric_reset": run_fabric_reset();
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
