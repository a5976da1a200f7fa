`timescale 1ns/1fs

module snapshot_top;

  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime PHASE_STEP = 0.025;
  localparam int PHASES = 100;
  localparam int SNAPSHOT_LIMIT = 60;    // clk cycles from the SNAP write
  localparam int BUSY_LIMIT = 40;        // hclk cycles from the SNAP write
  localparam realtime WATCHDOG = 100000.0;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SAT_INIT = 12'h00C;
  localparam logic [11:0] SAT_UPDATE = 12'h010;
  localparam logic [11:0] SOLVES = 12'h014;
  localparam logic [31:0] SNAP = 32'h0000_0004;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // DEVICE UNDER TEST
  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         gram_ready;
  logic         mf_ready;
  logic         sym_valid;
  logic [191:0] sym_data;
  logic         sym_last;
  logic [7:0]   scan_out;

  izumo_mdet dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .gram_valid (1'b0),
    .gram_ready (gram_ready),
    .gram_data  (192'b0),
    .gram_last  (1'b0),
    .mf_valid   (1'b0),
    .mf_ready   (mf_ready),
    .mf_data    (256'b0),
    .mf_last    (1'b0),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b1),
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'b0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // Both clocks stop between cases and start again together, hclk a phase after clk, so that every
  // case starts from the same pattern of edges.
  bit      clock_run;
  realtime clk_half;
  realtime hclk_delay;

  initial begin
    clk = 1'b0;
    forever begin
      wait (clock_run);
      while (clock_run) begin
        clk = 1'b1;
        #(clk_half);
        clk = 1'b0;
        #(clk_half);
      end
    end
  end

  initial begin
    hclk = 1'b0;
    forever begin
      wait (clock_run);
      #(hclk_delay);
      while (clock_run) begin
        hclk = 1'b1;
        #(HCLK_PERIOD / 2);
        hclk = 1'b0;
        #(HCLK_PERIOD / 2);
      end
    end
  end

  // CASE STATE
  realtime     grade;
  realtime     phase;
  int          case_number;
  bit          case_failed;
  bit          watching;
  bit          pulsed;
  logic [95:0] deposit;               // solve, saturated update and saturated initial counts
  realtime     write_time;
  int          busy_cycles;
  realtime     load_times [$];
  realtime     hold_times [$];
  bit          first_seen;
  realtime     first_time;
  logic [95:0] first_value;
  realtime     hclk_edge_time;
  logic [95:0] hclk_edge_snapshot;
  int          checked;
  int          failed;
  int          longest_busy;
  int          total_checked;
  int          total_failed;

  function automatic void report_error(string what);
    $display("ERROR grade %0.3f ns phase %0.1f ps at %0.3f ns: %s", grade, phase * 1000.0, $realtime, what);
    case_failed = 1'b1;
  endfunction

  // SNAPSHOT REGISTER LOADS
  always @(posedge dut.u_regs.u_snapshot.snapshot_clock)
    if (watching)
      load_times.push_back($realtime);

  // HELD DATA LOADS
  always @(posedge dut.u_regs.u_snapshot.hold_clock)
    if (watching)
      hold_times.push_back($realtime);

  // FIRST SAMPLE OF THE ACKNOWLEDGE
  // The snapshot is taken ahead of each hclk edge and kept if that edge turns out to be the first
  // at which the fabric side samples the acknowledge high. The request level is high exactly while
  // the fabric side is in its REQUEST state.
  always @(posedge hclk) begin
    hclk_edge_time = $realtime;
    hclk_edge_snapshot = dut.u_regs.u_snapshot.snapshot;
  end

  always @(negedge hclk)
    if (watching && !first_seen && dut.u_regs.u_snapshot.u_acknowledge_sync.first_stage === 1'b1
        && dut.u_regs.u_snapshot.request_level === 1'b1) begin
      first_seen = 1'b1;
      first_time = hclk_edge_time;
      first_value = hclk_edge_snapshot;
    end

  // AHB-LITE TRANSFERS
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b1;

    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = data;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error($sformatf("write of 0x%03h got hreadyout %b hresp %b", address, hreadyout, hresp));

    @(posedge hclk);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b0;

    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    data = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      report_error($sformatf("read of 0x%03h got hreadyout %b hresp %b", address, hreadyout, hresp));
  endtask

  // CORE RESET AT THE SNAPSHOT EDGE
  // rst_n falls half a clk cycle ahead of the edge that takes the snapshot and rises half a cycle
  // after the next edge, so it is sampled low at exactly those two edges.
  task automatic pulse_core_reset();
    bit taking;
    taking = 1'b0;
    for (int cycle = 0; cycle < SNAPSHOT_LIMIT && !taking; cycle++) begin
      @(negedge clk);
      taking = dut.u_regs.u_snapshot.take_snapshot === 1'b1;
    end

    if (!taking) begin
      report_error($sformatf("the core took no snapshot within %0d clk cycles", SNAPSHOT_LIMIT));
    end else begin
      rst_n = 1'b0;
      @(negedge clk);
      if (dut.u_regs.u_snapshot.acknowledge !== 1'b1)
        report_error("the acknowledge did not rise at the snapshot edge");
      else if (dut.u_regs.u_snapshot.snapshot !== deposit)
        report_error($sformatf("snapshot 0x%024h at the snapshot edge, counters 0x%024h",
                               dut.u_regs.u_snapshot.snapshot, deposit));

      @(negedge clk);
      rst_n = 1'b1;
      pulsed = 1'b1;
    end
  endtask

  // SNAP_BUSY AND COUNTER READS
  task automatic read_snapshot(output logic [95:0] counts);
    logic [31:0] status;
    bit done;
    done = 1'b0;
    busy_cycles = 0;
    while (!done && busy_cycles <= BUSY_LIMIT) begin
      bus_read(STATUS, status);
      busy_cycles = int'(($realtime - write_time) / HCLK_PERIOD - 0.5);
      done = status[3] === 1'b0;
    end

    if (!done)
      report_error($sformatf("SNAP_BUSY still 1 after %0d hclk cycles", busy_cycles));

    bus_read(SAT_INIT, counts[31:0]);
    bus_read(SAT_UPDATE, counts[63:32]);
    bus_read(SOLVES, counts[95:64]);
  endtask

  // ONE CASE
  task automatic run_case(input int phase_index);
    logic [95:0] counts;
    logic [95:0] held;
    string window;

    // The phases sit half a step off the 25 ps grid, so that no rising edges of the two clocks meet
    // at either grade and no case rests on the order in which a simulator takes coincident edges.
    phase = (phase_index + 0.5) * PHASE_STEP;
    case_failed = 1'b0;
    pulsed = 1'b0;

    // restart
    rst_n = 1'b0;
    hresetn = 1'b0;
    clock_run = 1'b0;
    #(3 * HCLK_PERIOD);
    clk_half = grade / 2;
    hclk_delay = phase;
    clock_run = 1'b1;

    // resets
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // counter deposit
    deposit = {32'h3300_0000 + 32'(case_number), 32'h2200_0000 + 32'(case_number),
               32'h1100_0000 + 32'(case_number)};
    force dut.u_regs.sat_init_count = deposit[31:0];
    force dut.u_regs.sat_update_count = deposit[63:32];
    force dut.u_regs.solve_count = deposit[95:64];
    @(negedge clk);
    release dut.u_regs.sat_init_count;
    release dut.u_regs.sat_update_count;
    release dut.u_regs.solve_count;
    @(negedge clk);
    if ({dut.u_regs.solve_count, dut.u_regs.sat_update_count, dut.u_regs.sat_init_count} !== deposit)
      report_error("the counters did not take the deposit");

    // snapshot with a core reset at its edge
    load_times.delete();
    hold_times.delete();
    first_seen = 1'b0;
    watching = 1'b1;
    fork
      pulse_core_reset();
      begin
        bus_write(CTRL, SNAP);
        write_time = $realtime;
        read_snapshot(counts);
      end
    join
    watching = 1'b0;

    // checks
    held = dut.u_regs.u_snapshot.held_data;
    if (pulsed && {dut.u_regs.solve_count, dut.u_regs.sat_update_count, dut.u_regs.sat_init_count} !== '0)
      report_error("the core reset did not clear the counters, so a reload would not show");

    if (!first_seen) begin
      report_error("the fabric side never sampled the acknowledge high");
    end else if (hold_times.size() != 1) begin
      report_error($sformatf("held_data loaded %0d times", hold_times.size()));
    end else if (hold_times[0] <= first_time) begin
      report_error($sformatf("held_data loaded at %0.3f ns, before the first acknowledge sample at %0.3f ns",
                             hold_times[0], first_time));
    end else begin
      window = $sformatf("the first acknowledge sample at %0.3f ns and the held_data load at %0.3f ns",
                         first_time, hold_times[0]);
      foreach (load_times[n])
        if (load_times[n] >= first_time && load_times[n] <= hold_times[0])
          report_error($sformatf("snapshot register loaded at %0.3f ns, between %s", load_times[n], window));
      if (held !== first_value)
        report_error($sformatf("held_data 0x%024h, snapshot at the first acknowledge sample 0x%024h",
                               held, first_value));
      if (counts !== held)
        report_error($sformatf("counter registers read 0x%024h, held_data 0x%024h", counts, held));
      if (pulsed)
        checked++;
    end

    if (busy_cycles > longest_busy)
      longest_busy = busy_cycles;
    failed += int'(case_failed);
    case_number++;
  endtask

  // ONE SPEED GRADE
  task automatic run_grade(input realtime period);
    grade = period;
    checked = 0;
    failed = 0;
    longest_busy = 0;
    for (int index = 0; index < PHASES; index++)
      run_case(index);

    $display("grade %0.3f ns: %0d phases %0.1f to %0.1f ps, %0d checked, %0d failed, SNAP_BUSY at most %0d hclk cycles",
             period, PHASES, 0.5 * PHASE_STEP * 1000.0, (PHASES - 0.5) * PHASE_STEP * 1000.0, checked, failed,
             longest_busy);
    total_checked += checked;
    total_failed += failed;
  endtask

  // SWEEP
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    watching = 1'b0;
    case_number = 0;
    total_checked = 0;
    total_failed = 0;

    run_grade(0.800);
    run_grade(0.941);

    if (total_failed == 0 && total_checked == 2 * PHASES)
      $display("SNAPSHOT PASS");
    else
      $display("SNAPSHOT FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    $display("ERROR watchdog at %0.3f ns, grade %0.3f ns phase %0.1f ps", $realtime, grade, phase * 1000.0);
    $display("SNAPSHOT FAIL");
    $finish;
  end

endmodule
