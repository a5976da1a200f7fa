`timescale 1ns/1fs

module izumo_mdet_tb;

  localparam int GRAM_DEPTH = 2048;
  localparam int MF_DEPTH = 1024;
  localparam int INFO_DEPTH = 64;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.37;
  localparam realtime WATCHDOG_NS = 400000.0;
  localparam int READS = 40;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] SAT_INIT = 12'h00C;
  localparam logic [11:0] SAT_UPDATE = 12'h010;
  localparam logic [11:0] SOLVES = 12'h014;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] CLEAR = 32'h2;
  localparam logic [31:0] SNAP = 32'h4;
  localparam logic [31:0] ARMED = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] IDLE = 32'h4;
  localparam logic [31:0] SNAP_BUSY = 32'h8;
  localparam logic [31:0] SET_OPEN = 32'h10;
  localparam logic [31:0] JOB_OPEN = 32'h20;
  localparam logic [31:0] STATUS_BITS = 32'h3F;
  localparam logic [31:0] RESET_SEEN = 32'h8;
  localparam logic [31:0] ERROR_BITS = 32'hF;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // PORTS
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;

  logic gram_valid;
  wire gram_ready;
  logic [191:0] gram_data;
  logic gram_last;

  logic mf_valid;
  wire mf_ready;
  logic [255:0] mf_data;
  logic mf_last;

  wire sym_valid;
  logic sym_ready;
  wire [191:0] sym_data;
  wire sym_last;

  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  logic hready_hold;  // another slave's wait state

  assign hready = hreadyout && !hready_hold;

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
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  bit started;
  bit test_done;
  string test_name;
  string case_name;
  int unsigned seed;
  real clk_period;
  int errors;

  // CASE DATA
  logic [199:0] gram_mem [GRAM_DEPTH];   // [192] last, [198:196] flags raised by the set
  logic [275:0] mf_mem [MF_DEPTH];       // [256] last, [275:260] Gram rows the set needs
  logic [207:0] sym_mem [MF_DEPTH];      // [192] last, [199:196] SAT_INIT, [204:200] SAT_UPDATE
  logic [31:0] info_mem [INFO_DEPTH];
  int checkpoints;
  int cp_gram [16];
  int cp_mf [16];
  int cp_flags [16];
  int cp_segment [16];

  // STREAM STATE
  int gram_pos;
  int gram_limit;
  int gram_gap;
  bit gram_stop;
  bit gram_abort;
  int gram_in_set;
  realtime gram_time;
  int gram_outstanding;
  int unsigned gram_random;

  int mf_pos;
  int mf_limit;
  int mf_gap;
  bit mf_stop;
  bit mf_abort;
  realtime mf_time;
  int mf_outstanding;
  int unsigned mf_random;

  int sym_pos;
  int sym_total;
  int sym_mode;
  bit sym_blocked;
  realtime sym_time [MF_DEPTH];
  realtime last_sym_time;
  int unsigned sym_random;
  int sym_spell;
  bit sym_level;

  int unsigned run_random;

  // EXPECTED REGISTER STATE
  logic [31:0] ctrl_value;
  bit may_arm;
  bit core_in_reset;
  realtime disarm_by;
  int sat_init_sum;
  int sat_update_sum;
  int solves_sum;
  logic [31:0] flags_expected;
  realtime release_time;

  // CHECKER STATE
  bit rst_seen;
  bit hreset_seen;
  bit checking;
  bit sym_held;
  logic [191:0] held_data;
  logic held_last;
  int hreset_low_edges;

  // CORE RESET EDGES
  // Edge 1 is the first clk edge that samples rst_n low, and release edge 1 the first that
  // samples it high again. Both counts return to 0 once the core has been out of reset for a while.
  int fall_edges;
  int rise_edges;
  realtime fall_edge_time;          // edge 1
  realtime core_entry_time;         // edge 4, the core is reset
  realtime core_exit_time;          // release edge 3, the core leaves reset
  int busy_at_edge3;                // resets with a handshake output at 1 when edge 3 sampled it
  int offered_after_release;        // resets with a beat offered in the first cycle after rst_n rose

  // OUTPUT TIMING
  realtime clk_rise;
  bit timing_known;
  bit netlist_delays;

  // FAILURES
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int between(ref int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic int unsigned mix_seed(int unsigned value, int unsigned salt);
    int unsigned state;
    state = value * 32'h9E3779B1 + salt * 32'h85EBCA77 + 32'h1;
    if (state == 0)
      state = 32'h1234567;
    return state;
  endfunction

  function automatic void seed_streams(int unsigned value);
    gram_random = mix_seed(value, 1);
    mf_random = mix_seed(value, 2);
    sym_random = mix_seed(value, 3);
    run_random = mix_seed(value, 4);
  endfunction

  // CLOCKS
  // The rising edge's time is set before the edge, so every process woken by it sees it.
  initial begin
    clk = 1'b0;
    clk_rise = 0.0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    forever begin
      #(clk_period / 2.0);
      if (!clk)
        clk_rise = $realtime;
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // GRAM SOURCE
  function automatic bit take_gap(ref int unsigned state, input int percent);
    if (percent == 0)
      return 1'b0;
    return between(state, 0, 99) < percent;
  endfunction

  always @(posedge clk) begin
    if (gram_valid && gram_ready) begin
      gram_pos++;
      gram_time = $realtime;
      gram_outstanding = mf_pos - sym_pos;
      gram_in_set = gram_last ? 0 : gram_in_set + 1;
    end
    if (gram_abort) begin
      gram_valid <= 1'b0;
      gram_abort = 1'b0;
    end else if (!gram_valid || gram_ready) begin
      if (!gram_stop && gram_pos < gram_limit && !take_gap(gram_random, gram_gap)) begin
        gram_valid <= 1'b1;
        gram_data <= gram_mem[gram_pos][191:0];
        gram_last <= gram_mem[gram_pos][192];
      end else begin
        gram_valid <= 1'b0;
        gram_data <= '0;
        gram_last <= 1'b0;
      end
    end
  end

  // MATCHED-FILTER SOURCE
  always @(posedge clk) begin
    if (mf_valid && mf_ready) begin
      if (mf_pos > 0 && $realtime - mf_time < 7.5 * clk_period)
        fail($sformatf("matched-filter beats %0.1f cycles apart", ($realtime - mf_time) / clk_period));
      mf_pos++;
      mf_time = $realtime;
      mf_outstanding = mf_pos - sym_pos;
    end
    if (mf_abort) begin
      mf_valid <= 1'b0;
      mf_abort = 1'b0;
    end else if (!mf_valid || mf_ready) begin
      if (!mf_stop && mf_pos < mf_limit && !take_gap(mf_random, mf_gap)) begin
        mf_valid <= 1'b1;
        mf_data <= mf_mem[mf_pos][255:0];
        mf_last <= mf_mem[mf_pos][256];
      end else begin
        mf_valid <= 1'b0;
        mf_data <= '0;
        mf_last <= 1'b0;
      end
    end
  end

  // SYMBOL SINK
  // Mode 0 is always ready and mode 2 never. Mode 1 mixes short and long low spells with
  // short high ones.
  always @(posedge clk) begin
    if (sym_mode == 0) begin
      sym_ready <= 1'b1;
    end else if (sym_mode == 2) begin
      sym_ready <= 1'b0;
    end else begin
      if (sym_spell == 0) begin
        sym_level = !sym_level;
        if (sym_level)
          sym_spell = between(sym_random, 1, 60);
        else if (between(sym_random, 0, 9) < 7)
          sym_spell = between(sym_random, 1, 6);
        else
          sym_spell = between(sym_random, 100, 1500);
      end
      sym_spell--;
      sym_ready <= sym_level;
    end
  end

  // CORE RESET, SCOREBOARD AND STREAM PROTOCOL
  // One process, so that the edge counts are settled before the checks at the same edge use them.
  function automatic void count_reset_edges();
    if (rst_n === 1'b0) begin
      if (fall_edges == 0 || rise_edges > 0) begin
        fall_edges = 1;
        rise_edges = 0;
        fall_edge_time = $realtime;
      end else begin
        fall_edges++;
      end
    end else if (fall_edges > 0) begin
      fall_edges++;
      rise_edges++;
    end
    if (fall_edges == 4)
      core_entry_time = $realtime;
    if (rise_edges == 3)
      core_exit_time = $realtime;
  endfunction

  // Symbols are checked up to edge 3 of a core reset; the core and its counters are reset after it.
  function automatic void score_symbol();
    if (sym_valid === 1'b1 && sym_ready) begin
      sym_total++;
      last_sym_time = $realtime;
      if (sym_blocked) begin
        fail("symbol sent after a core reset before any new subcarrier");
      end else if (sym_pos >= mf_pos) begin
        fail($sformatf("symbol %0d sent before its subcarrier was accepted", sym_pos));
      end else begin
        if (sym_data !== sym_mem[sym_pos][191:0] || sym_last !== sym_mem[sym_pos][192])
          fail($sformatf("symbol %0d: got last %b data %h, expected last %b data %h",
                         sym_pos, sym_last, sym_data, sym_mem[sym_pos][192],
                         sym_mem[sym_pos][191:0]));
        if (gram_pos < int'(mf_mem[sym_pos][275:260]))
          fail($sformatf("symbol %0d sent before its Gram set was complete", sym_pos));
        sat_init_sum += int'(sym_mem[sym_pos][199:196]);
        sat_update_sum += int'(sym_mem[sym_pos][204:200]);
        solves_sum++;
        sym_time[sym_pos] = $realtime;
        sym_pos++;
      end
    end
    if (fall_edges == 3 && started) begin
      sym_blocked = 1'b1;
      sat_init_sum = 0;
      sat_update_sum = 0;
      solves_sum = 0;
    end
  endfunction

  function automatic void check_protocol();
    bit in_reset;
    in_reset = fall_edges >= 4 && rise_edges <= 4;
    if (fall_edges == 3 && (gram_ready === 1'b1 || mf_ready === 1'b1 || sym_valid === 1'b1))
      busy_at_edge3++;
    // A release at edge 3 or earlier meets the rule that beats up to edge 3 may be transferred.
    if (rise_edges == 1 && fall_edges > 3 && started) begin
      if (gram_valid || mf_valid)
        offered_after_release++;
      if ((gram_valid && gram_ready === 1'b1) || (mf_valid && mf_ready === 1'b1))
        fail("a beat was accepted in the first cycle after rst_n rose");
    end
    if (checking) begin
      if ($isunknown({gram_ready, mf_ready, sym_valid, sym_last}))
        fail($sformatf("unknown control output: gram_ready %b mf_ready %b sym_valid %b sym_last %b",
                       gram_ready, mf_ready, sym_valid, sym_last));
      if (sym_valid === 1'b1 && $isunknown(sym_data))
        fail("unknown sym_data while sym_valid");
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %h outside scan shift", scan_out));
      if (in_reset) begin
        if (gram_ready !== 1'b0 || mf_ready !== 1'b0 || sym_valid !== 1'b0)
          fail($sformatf("a stream handshake is not 0 at edge %0d of a core reset (release edge %0d)",
                         fall_edges, rise_edges));
      end else if (!may_arm && $realtime > disarm_by) begin
        if (gram_ready !== 1'b0 || mf_ready !== 1'b0)
          fail($sformatf("ready while the core is not armed: gram_ready %b mf_ready %b",
                         gram_ready, mf_ready));
      end
      if (sym_blocked && started && sym_valid === 1'b1)
        fail("sym_valid after a core reset before any new subcarrier");
      if (sym_held && fall_edges < 4) begin
        if (sym_valid !== 1'b1)
          fail("sym_valid fell before the symbol was taken");
        else if (sym_data !== held_data || sym_last !== held_last)
          fail("symbol changed while sym_valid was held");
      end
    end
  endfunction

  always @(posedge clk) begin
    count_reset_edges();
    score_symbol();
    check_protocol();
    if (fall_edges >= 4)
      rst_seen = 1'b1;
    if (rise_edges > 8) begin
      fall_edges = 0;
      rise_edges = 0;
    end
    sym_held = sym_valid === 1'b1 && sym_ready === 1'b0;
    held_data = sym_data;
    held_last = sym_last;
  end

  // A core reset disarms the core, and the readies may stay up to edge 3.
  always @(negedge rst_n) begin
    may_arm = 1'b0;
    core_in_reset = 1'b1;
    if (disarm_by < $realtime + 3.0 * clk_period)
      disarm_by = $realtime + 3.0 * clk_period;
  end

  // Outputs change only in the time step of a rising clk edge. A netlist with delays moves every
  // change after its edge, so the first change after power-up tells which kind of model runs, and
  // a model with delays may change up to half a clk period after the edge.
  always @(gram_ready or mf_ready or sym_valid or sym_last or sym_data) begin
    realtime after;
    after = $realtime - clk_rise;
    if (checking && !timing_known && rst_n === 1'b1 && !core_in_reset) begin
      timing_known = 1'b1;
      netlist_delays = after > 0.0;
      if (netlist_delays)
        $display("outputs change %0.3f ns after the clk edge, taken as a netlist with delays", after);
    end
    if (timing_known && after > (netlist_delays ? clk_period / 2.0 : 0.0))
      fail($sformatf("stream output changed %0.3f ns after the clk edge: rst_n %b sym_valid %b",
                     after, rst_n, sym_valid));
  end

  // AHB PROTOCOL
  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      hreset_seen = 1'b1;
      hreset_low_edges++;
    end else begin
      hreset_low_edges = 0;
    end
    if (checking) begin
      if ($isunknown({hreadyout, hresp}) || $isunknown(hrdata))
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b hrdata %h",
                       hreadyout, hresp, hrdata));
      if (hreset_low_edges > 1 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
        fail($sformatf("AHB outputs not idle while hresetn is low: %b %b %h",
                       hreadyout, hresp, hrdata));
    end
  end

  // Only an OKAY read may return data. A data phase ends at an edge with hready high.
  bit quiet_phase;

  always @(posedge hclk) begin
    if (checking && hresetn === 1'b1 && quiet_phase && hrdata !== 32'h0)
      fail($sformatf("hrdata %h in a data phase that is not an OKAY read", hrdata));
    if (hready === 1'b1)
      quiet_phase = hsel === 1'b1 && !(htrans[1] && !hwrite && hsize == 3'd2 && haddr[1:0] == 2'b00
                                       && haddr <= SOLVES);
  end

  always @(posedge clk or posedge hclk) begin
    if (!checking && rst_seen && hreset_seen)
      checking = 1'b1;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // ENABLE AND ARMING
  // The core arms only on a rising ENABLE seen after its reset ended; a falling ENABLE
  // reaches it within 3 clk cycles, so ready is checked after that grace.
  function automatic void note_ctrl(logic [31:0] value);
    if (value[0] && !ctrl_value[0] && !core_in_reset)
      may_arm = 1'b1;
    if (!value[0] && ctrl_value[0]) begin
      may_arm = 1'b0;
      disarm_by = $realtime + 4.0 * clk_period + HCLK_PERIOD;
    end
    ctrl_value = value & (ENABLE | CLEAR);
  endfunction

  always @(posedge hclk) begin
    if (hresetn === 1'b0 && ctrl_value != 0)
      note_ctrl(32'h0);
  end

  // AHB MASTER
  // The master drives and samples at falling edges of hclk. The slave's outputs change
  // only on rising edges, and inputs that change half a cycle away from them keep the
  // bench independent of the order in which a simulator runs processes at an edge.
  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    haddr = 12'h0;
    hsize = 3'd2;
  endtask

  task automatic ahb_address(input bit write, input logic [11:0] address,
                             input logic [2:0] size, input logic [1:0] trans);
    hsel = 1'b1;
    htrans = trans;
    hwrite = write;
    haddr = address;
    hsize = size;
  endtask

  // One process runs every transfer, which keeps the bench small; tasks hand it requests.
  bit ahb_go;
  int ahb_mode;                     // 0 one transfer, 1 back-to-back reads, 2 back-to-back writes
  bit request_write;
  int request_count;
  logic [11:0] request_address [READS];
  logic [2:0] request_size;
  logic [31:0] request_data;
  logic [31:0] request_values [2];
  bit request_aligned;
  logic [1:0] request_trans;
  logic [31:0] reply_data [READS];
  int reply_symbols [READS];        // symbols accepted when each read was sampled
  realtime reply_time [READS];      // hclk edge that launched each read's data
  bit reply_error;

  initial begin
    ahb_go = 1'b0;
    forever begin
      wait (ahb_go);
      if (ahb_mode == 1)
        run_reads();
      else if (ahb_mode == 2)
        run_writes();
      else
        run_transfer();
      ahb_go = 1'b0;
    end
  end

  task automatic run_transfer();
    logic ready;
    logic response;
    logic [31:0] rdata;
    if (!request_aligned)
      @(negedge hclk);
    while (hready !== 1'b1)
      @(negedge hclk);
    ahb_address(request_write, request_address[0], request_size, request_trans);
    @(negedge hclk);
    ready = hreadyout;
    response = hresp;
    rdata = hrdata;
    ahb_idle();
    hwdata = request_write ? request_data : 32'h0;
    reply_error = 1'b0;
    if (ready === 1'b1 && response === 1'b0) begin
      if (request_write && rdata !== 32'h0)
        fail($sformatf("hrdata %h in a write data phase", rdata));
      if (!request_write && request_size == 3'd2)
        check_reserved(request_address[0], rdata);
      if (request_write && request_trans[1] && request_address[0] == CTRL && request_size == 3'd2)
        note_ctrl(request_data);
    end else if (ready === 1'b0 && response === 1'b1) begin
      reply_error = 1'b1;
      if (rdata !== 32'h0)
        fail($sformatf("hrdata %h in an ERROR response", rdata));
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b1)
        fail($sformatf("second ERROR cycle: hreadyout %b hresp %b", hreadyout, hresp));
      if (hrdata !== 32'h0)
        fail($sformatf("hrdata %h in an ERROR response", hrdata));
    end else begin
      fail($sformatf("transfer to %h: hreadyout %b hresp %b (wait state or bad response)",
                     request_address[0], ready, response));
    end
    reply_data[0] = rdata;
    @(posedge hclk);
  endtask

  // Back-to-back reads with one address phase a cycle; every one must finish at once.
  task automatic run_reads();
    @(negedge hclk);
    for (int n = 0; n <= request_count; n++) begin
      if (n > 0) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("read of %h did not finish at once: hreadyout %b hresp %b",
                         request_address[n - 1], hreadyout, hresp));
        reply_data[n - 1] = hrdata;
        reply_symbols[n - 1] = sym_total;
        reply_time[n - 1] = $realtime - HCLK_PERIOD / 2.0;
        check_reserved(request_address[n - 1], hrdata);
      end
      if (n < request_count)
        ahb_address(1'b0, request_address[n], 3'd2, TRANS_NONSEQ);
      else
        ahb_idle();
      @(negedge hclk);
    end
  endtask

  // Two writes with the second address phase in the first one's data phase.
  task automatic run_writes();
    @(negedge hclk);
    while (hready !== 1'b1)
      @(negedge hclk);
    for (int n = 0; n <= 2; n++) begin
      if (n > 0) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("write to %h: hreadyout %b hresp %b", request_address[n - 1], hreadyout,
                         hresp));
        if (hrdata !== 32'h0)
          fail($sformatf("hrdata %h in a write data phase", hrdata));
        hwdata = request_values[n - 1];
        if (request_address[n - 1] == CTRL)
          note_ctrl(request_values[n - 1]);
      end
      if (n < 2)
        ahb_address(1'b1, request_address[n], 3'd2, TRANS_NONSEQ);
      else
        ahb_idle();
      @(negedge hclk);
    end
  endtask

  // STATUS and ERROR read 0 above their fields.
  function automatic void check_reserved(logic [11:0] address, logic [31:0] value);
    if (address == STATUS && (value & ~STATUS_BITS) != 0)
      fail($sformatf("STATUS %h has a reserved bit set", value));
    if (address == ERROR && (value & ~ERROR_BITS) != 0)
      fail($sformatf("ERROR %h has a reserved bit set", value));
  endfunction

  // Starts at the next falling edge, or at once when aligned is set.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error_response, input bit aligned = 1'b0,
                              input logic [1:0] trans = TRANS_NONSEQ);
    ahb_mode = 0;
    request_write = write;
    request_address[0] = address;
    request_size = size;
    request_data = wdata;
    request_aligned = aligned;
    request_trans = trans;
    ahb_go = 1'b1;
    wait (!ahb_go);
    rdata = reply_data[0];
    error_response = reply_error;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error_response;
    ahb_transfer(1'b1, address, 3'd2, value, rdata, error_response);
    if (error_response)
      fail($sformatf("write to %h got ERROR", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    bit error_response;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, value, error_response);
    if (error_response)
      fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value,
                             input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] got;
    ahb_read(address, got);
    if ((got & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, got, value, mask));
  endtask

  task automatic ahb_read_three(input logic [11:0] first, input logic [11:0] second,
                                input logic [11:0] third, output logic [31:0] values [3]);
    ahb_mode = 1;
    request_count = 3;
    request_address[0] = first;
    request_address[1] = second;
    request_address[2] = third;
    ahb_go = 1'b1;
    wait (!ahb_go);
    for (int n = 0; n < 3; n++)
      values[n] = reply_data[n];
  endtask

  // Reads STATUS in every cycle, READS times.
  task automatic poll_status();
    ahb_mode = 1;
    request_count = READS;
    for (int n = 0; n < READS; n++)
      request_address[n] = STATUS;
    ahb_go = 1'b1;
    wait (!ahb_go);
  endtask

  // ENABLE written 0 and then 1 in consecutive transfers, so it is 0 for one hclk cycle.
  task automatic rearm();
    ahb_mode = 2;
    request_address[0] = CTRL;
    request_address[1] = CTRL;
    request_values[0] = ctrl_value & ~(ENABLE | CLEAR);
    request_values[1] = (ctrl_value | ENABLE) & ~CLEAR;
    ahb_go = 1'b1;
    wait (!ahb_go);
    settle();
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Status and flags reach the registers within 3 hclk plus 3 clk cycles.
  task automatic settle();
    wait_clk(4);
    wait_hclk(4);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] got;
    int polls;
    polls = 0;
    do begin
      ahb_read(STATUS, got);
      polls++;
    end while ((got & mask) != value && polls < limit);
    if ((got & mask) != value)
      fail($sformatf("%s: STATUS %h after %0d reads", what, got, polls));
  endtask

  // COUNTERS AND FLAGS
  task automatic snapshot(output logic [31:0] values [3], input int limit = 10);
    logic [31:0] status;
    int polls;
    ahb_write(CTRL, ctrl_value | SNAP);
    polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while (status[3] && polls < limit);
    if (status[3])
      fail($sformatf("SNAP_BUSY still 1 after %0d reads", polls));
    ahb_read_three(SAT_INIT, SAT_UPDATE, SOLVES, values);
  endtask

  // The snapshot is taken between the SNAP write and the read that finds SNAP_BUSY 0.
  task automatic snapshot_bounds(output logic [31:0] values [3], output int lower,
                                 output int upper);
    logic [31:0] status;
    int polls;
    ahb_write(CTRL, ctrl_value | SNAP);
    lower = sym_total;
    polls = 0;
    do begin
      ahb_read(STATUS, status);
      polls++;
    end while (status[3] && polls < 20);
    upper = sym_total;
    if (status[3])
      fail($sformatf("SNAP_BUSY still 1 after %0d reads", polls));
    ahb_read_three(SAT_INIT, SAT_UPDATE, SOLVES, values);
  endtask

  task automatic expect_snap_done(realtime deadline, string where);
    logic [31:0] status;
    while ($realtime < deadline)
      @(posedge hclk);
    ahb_read(STATUS, status);
    if (status[3])
      fail($sformatf("SNAP_BUSY still 1 10 hclk cycles after the %s", where));
  endtask

  task automatic check_counters(string where);
    logic [31:0] values [3];
    snapshot(values);
    if (values[0] != sat_init_sum || values[1] != sat_update_sum || values[2] != solves_sum)
      fail($sformatf("%s: SAT_INIT %0d SAT_UPDATE %0d SOLVES %0d, model %0d %0d %0d", where,
                     values[0], values[1], values[2], sat_init_sum, sat_update_sum, solves_sum));
  endtask

  task automatic check_flags(string where);
    logic [31:0] got;
    settle();
    ahb_read(ERROR, got);
    if (got !== flags_expected)
      fail($sformatf("%s: ERROR reads %h, expected %h", where, got, flags_expected));
  endtask

  task automatic clear_all();
    ahb_write(CTRL, ctrl_value | CLEAR);
    wait_hclk(4);
    ahb_write(CTRL, ctrl_value & ~CLEAR);
    sat_init_sum = 0;
    sat_update_sum = 0;
    solves_sum = 0;
    flags_expected = 0;
    check_flags("after CLEAR");
  endtask

  // CASE FILES
  task automatic load_case(string name);
    string folder;
    folder = "tests/cases/";
    $readmemh({folder, name, "_gram.hex"}, gram_mem);
    $readmemh({folder, name, "_mf.hex"}, mf_mem);
    $readmemh({folder, name, "_sym.hex"}, sym_mem);
    $readmemh({folder, name, "_info.hex"}, info_mem);
    checkpoints = int'(info_mem[0]);
    if (checkpoints < 1 || checkpoints > 16) begin
      fail($sformatf("case %s: bad checkpoint count %0d", name, checkpoints));
      finish_run();
    end
    for (int n = 0; n < checkpoints; n++) begin
      cp_gram[n] = int'(info_mem[1 + 4 * n]);
      cp_mf[n] = int'(info_mem[2 + 4 * n]);
      cp_flags[n] = int'(info_mem[3 + 4 * n]);
      cp_segment[n] = int'(info_mem[4 + 4 * n]);
    end
  endtask

  // STREAM CONTROL
  task automatic open_streams(int checkpoint);
    @(negedge clk);
    gram_limit = cp_gram[checkpoint];
    mf_limit = cp_mf[checkpoint];
    gram_stop = 1'b0;
    mf_stop = 1'b0;
  endtask

  task automatic wait_streams(int checkpoint, realtime limit_ns);
    realtime start;
    start = $realtime;
    while ((gram_pos < cp_gram[checkpoint] || mf_pos < cp_mf[checkpoint])
           && $realtime - start < limit_ns)
      @(posedge clk);
    if (gram_pos < cp_gram[checkpoint] || mf_pos < cp_mf[checkpoint]) begin
      fail($sformatf("checkpoint %0d: streams stuck at row %0d of %0d, subcarrier %0d of %0d",
                     checkpoint, gram_pos, cp_gram[checkpoint], mf_pos, cp_mf[checkpoint]));
      finish_run();
    end
    flags_expected |= cp_flags[checkpoint];
  endtask

  // Accepted subcarriers whose Gram set is complete.
  function automatic int solvable();
    int n;
    n = sym_pos;
    while (n < mf_pos && int'(mf_mem[n][275:260]) <= gram_pos)
      n++;
    return n;
  endfunction

  // With bounded set, every accepted subcarrier must be out within 64 idle cycles (the
  // buffer closes), 32 cycles a solve, and 512 cycles for one solve's latency and the
  // initial guesses of eight slots.
  task automatic wait_drain(string where, bit bounded, realtime limit_ns = 100000.0);
    realtime start;
    realtime allowed;
    int target;
    int outstanding;
    target = solvable();
    start = gram_time > mf_time ? gram_time : mf_time;
    outstanding = gram_time > mf_time ? gram_outstanding : mf_outstanding;
    allowed = bounded ? (64 + 32 * outstanding + 512) * clk_period : limit_ns;
    while (sym_pos < target && $realtime - start <= allowed)
      @(posedge clk);
    if (sym_pos < target) begin
      fail($sformatf("%s: %0d of %0d symbols out %0d cycles after the last input",
                     where, sym_pos, target, int'(($realtime - start) / clk_period)));
      finish_run();
    end
    if (bounded)
      $display("%s: last symbol %0d cycles after the last input, bound %0d",
               where, int'((last_sym_time - start) / clk_period),
               int'(allowed / clk_period));
  endtask

  task automatic check_idle(string where, bit armed);
    logic [31:0] expected;
    expected = (armed ? ARMED : 32'h0) | ((sym_pos == mf_pos) ? IDLE : 32'h0);
    settle();
    wait_status(ARMED | IDLE | CORE_RESET, expected, 8, where);
  endtask

  task automatic run_checkpoint(int checkpoint, bit bounded, bit clear_after = 1'b0);
    string where;
    where = $sformatf("checkpoint %0d", checkpoint);
    open_streams(checkpoint);
    wait_streams(checkpoint, 200000.0);
    wait_drain(where, bounded);
    if (sym_pos != cp_mf[checkpoint])
      fail($sformatf("%s: %0d symbols, expected %0d", where, sym_pos, cp_mf[checkpoint]));
    check_idle(where, ctrl_value[0]);
    check_counters(where);
    check_flags(where);
    if (clear_after)
      clear_all();
  endtask

  // Leave the current segment after a core reset and start the next one.
  task automatic next_segment(int checkpoint);
    @(negedge clk);
    gram_stop = 1'b1;
    mf_stop = 1'b1;
    gram_abort = 1'b1;
    mf_abort = 1'b1;
    @(negedge clk);
    gram_pos = cp_gram[checkpoint - 1];
    mf_pos = cp_mf[checkpoint - 1];
    sym_pos = mf_pos;
    gram_limit = gram_pos;
    mf_limit = mf_pos;
    gram_in_set = 0;
    sym_blocked = 1'b0;
    if (cp_segment[checkpoint] == cp_segment[checkpoint - 1])
      fail($sformatf("checkpoint %0d does not start a segment", checkpoint));
  endtask

  // RESETS
  task automatic start_run();
    gram_valid = 1'b0;
    gram_data = '0;
    gram_last = 1'b0;
    mf_valid = 1'b0;
    mf_data = '0;
    mf_last = 1'b0;
    sym_ready = 1'b0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    hready_hold = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    rst_n = 1'b0;
    hresetn = 1'b0;

    // resets from power-up
    wait_clk(8);
    wait_hclk(4);
    @(negedge hclk);
    hresetn = 1'b1;

    // ENABLE written while the core is still in reset must not arm it later
    if (test_name == "enable") begin
      wait_status(CORE_RESET | ARMED, CORE_RESET, 8, "power-up with rst_n low");
      ahb_write(CTRL, ENABLE);
      expect_read(CTRL, ENABLE);
      wait_clk(10);
      @(posedge clk);
    end

    #(0.29);
    rst_n = 1'b1;
    release_time = $realtime;
    wait_clk(3);
    core_in_reset = 1'b0;
    wait_clk(3);
    wait_hclk(2);

    // reset values
    expect_read(CTRL, ctrl_value);
    expect_read(STATUS, IDLE);
    expect_read(ERROR, RESET_SEEN);
    expect_read(SAT_INIT, 32'h0);
    expect_read(SAT_UPDATE, 32'h0);
    expect_read(SOLVES, 32'h0);
    flags_expected = RESET_SEEN;
  endtask

  task automatic enable_core();
    ahb_write(CTRL, (ctrl_value | ENABLE) & ~CLEAR);
    settle();
  endtask

  task automatic disable_core();
    ahb_write(CTRL, ctrl_value & ~ENABLE);
  endtask

  // With mode 2 rst_n falls while a Gram set is loading, so that gram_ready would be 1 at the next
  // edge, with mode 1 while subcarriers are in flight, and with mode 0 at once. The fall and the
  // rise are placed after a rising clk edge, and rst_n is sampled low at low_edges edges.
  task automatic core_reset_at(realtime fall_after, int low_edges, realtime rise_after,
                               int mode = 2);
    int waited;
    bit found;
    waited = 0;
    do begin
      @(posedge clk);
      #(fall_after);
      waited++;
      found = mode == 0 || (mf_valid && mf_pos > sym_pos
                            && (mode == 1 || (gram_valid && $realtime - gram_time < 2.0 * clk_period)));
    end while (!found && waited < 20000);
    if (!found)
      fail($sformatf("core reset: no time found for a reset of mode %0d", mode));
    rst_n = 1'b0;
    flags_expected |= RESET_SEEN;
    wait_clk(low_edges);
    #(rise_after);
    rst_n = 1'b1;
    release_time = $realtime;
    wait_clk(3);
    core_in_reset = 1'b0;
  endtask

  task automatic core_reset_pulse(realtime offset, int low_cycles);
    core_reset_at(offset, low_cycles, clk_period * 0.37);
  endtask

  // CORE_RESET follows the core within 3 hclk cycles of edge 4 and of release edge 3. Each read
  // is judged by the hclk edge that launched its data.
  task automatic check_core_reset_reads(string where);
    int high;
    int low;
    realtime launch;
    high = 0;
    low = 0;
    for (int n = 0; n < READS; n++) begin
      launch = reply_time[n];
      if (launch < fall_edge_time + 2.0 * clk_period) begin
        if (reply_data[n] & CORE_RESET)
          fail($sformatf("%s: CORE_RESET read 1 before edge 3 of the core reset", where));
      end else if (launch >= core_entry_time + 3.0 * HCLK_PERIOD
                   && (core_exit_time < core_entry_time || launch < core_exit_time)) begin
        high++;
        if (!(reply_data[n] & CORE_RESET))
          fail($sformatf("%s: CORE_RESET read 0 %0.2f ns after the core entered reset", where,
                         launch - core_entry_time));
      end else if (core_exit_time > core_entry_time
                   && launch >= core_exit_time + 3.0 * HCLK_PERIOD) begin
        low++;
        if (reply_data[n] & CORE_RESET)
          fail($sformatf("%s: CORE_RESET read 1 %0.2f ns after the core left reset", where,
                         launch - core_exit_time));
      end
      if (launch >= core_entry_time + 3.0 * HCLK_PERIOD && (reply_data[n] & ARMED))
        fail($sformatf("%s: ARMED read 1 in a core reset", where));
    end
    $display("%s: CORE_RESET read 1 in %0d and 0 in %0d of the timed reads", where, high, low);
  endtask

  // Nothing is accepted for a while although the sources offer beats and ENABLE reads 1. The
  // sources may offer beats of later segments, which are never taken.
  task automatic expect_not_armed(string where, int cycles);
    int rows;
    int subcarriers;
    @(negedge clk);
    gram_limit = cp_gram[checkpoints - 1];
    mf_limit = cp_mf[checkpoints - 1];
    gram_stop = 1'b0;
    mf_stop = 1'b0;
    rows = gram_pos;
    subcarriers = mf_pos;
    wait_clk(cycles);
    if (gram_pos != rows || mf_pos != subcarriers)
      fail($sformatf("%s: %0d rows and %0d subcarriers accepted while not armed", where,
                     gram_pos - rows, mf_pos - subcarriers));
    if (!(gram_valid && mf_valid))
      fail($sformatf("%s: both sources should be offering a beat", where));
    expect_read(CTRL, ENABLE, ENABLE);
    expect_read(STATUS, 32'h0, ARMED | CORE_RESET);
  endtask

  task automatic expect_open(bit set_open, bit job_open, string where);
    logic [31:0] expected;
    expected = (set_open ? SET_OPEN : 32'h0) | (job_open ? JOB_OPEN : 32'h0);
    settle();
    wait_status(SET_OPEN | JOB_OPEN, expected, 8, where);
  endtask

  // Rows to the end of the n-th Gram set, and subcarriers to the end of the n-th job, both
  // counted from a given row or subcarrier.
  function automatic int set_end(int from, int count);
    int n;
    n = 0;
    for (int row = from; row < GRAM_DEPTH; row++) begin
      if (gram_mem[row][192] === 1'b1) begin
        if (n == count)
          return row + 1;
        n++;
      end
    end
    return -1;
  endfunction

  function automatic int job_end(int from, int count);
    int n;
    n = 0;
    for (int subcarrier = from; subcarrier < MF_DEPTH; subcarrier++) begin
      if (mf_mem[subcarrier][256] === 1'b1) begin
        if (n == count)
          return subcarrier + 1;
        n++;
      end
    end
    return -1;
  endfunction

  // END OF RUN
  task automatic finish_run();
    if (sym_pos != cp_mf[checkpoints - 1])
      fail($sformatf("%0d symbols matched, the case has %0d", sym_pos, cp_mf[checkpoints - 1]));
    if (last_sym_time > release_time)
      $display("FIGURE cycles %0d", int'((last_sym_time - release_time) / clk_period));
    $display("%0d symbols, %0d errors, %0.1f ns", sym_total, errors, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Any symbol that appears now is extra.
  task automatic quiet_end();
    int earlier;
    earlier = sym_total;
    wait_clk(400);
    if (sym_total != earlier)
      fail("symbols after the last expected one");
  endtask

  // TESTS
  task automatic test_workload();
    int first;
    int last;
    int total;
    real rate;
    realtime window;
    sym_mode = 0;
    enable_core();
    run_checkpoint(0, 1'b1);
    total = cp_mf[0];
    first = 64;
    last = 416;
    if (last >= total) begin
      fail("workload too short for its window");
      return;
    end
    window = sym_time[last] - sym_time[first];
    rate = (last - first) * 1000.0 / window;
    $display("FIGURE solve_rate_msps %0.2f", rate);
    if (rate < 33.0)
      fail($sformatf("solve rate %0.2f M/s below 33.0", rate));
    for (int n = first; n + 8 <= last; n++)
      if (sym_time[n + 8] - sym_time[n] > 256.0 * clk_period + 0.001)
        fail($sformatf("symbols %0d to %0d took %0.1f cycles", n, n + 8,
                       (sym_time[n + 8] - sym_time[n]) / clk_period));
    quiet_end();
  endtask

  task automatic test_backpressure();
    sym_mode = 1;
    enable_core();
    open_streams(0);
    wait_streams(0, 300000.0);

    // symbols that wait on the stream keep IDLE low
    @(negedge clk);
    sym_mode = 2;
    wait_clk(3000);
    if (sym_pos == mf_pos)
      fail("backpressure: no symbol left to hold back");
    expect_read(STATUS, 32'h0, IDLE);
    sym_mode = 1;
    wait_drain("backpressure", 1'b0, 300000.0);
    sym_mode = 0;
    check_idle("backpressure", 1'b1);
    check_counters("backpressure");
    check_flags("backpressure");
    quiet_end();
  endtask

  task automatic test_core_reset();
    logic [31:0] earlier [3];
    logic [31:0] during [3];
    logic [31:0] after [3];
    int low_cycles;
    sym_mode = 0;
    enable_core();
    clear_all();

    // segment A, reset at a falling clock edge with both sources valid
    open_streams(0);
    while (sym_pos < 40)
      @(posedge clk);
    snapshot(earlier);
    fork
      core_reset_pulse(clk_period / 2.0, 120);
      begin
        wait (rst_n === 1'b0);
        wait_hclk(6);
        wait_status(CORE_RESET, CORE_RESET, 8, "CORE_RESET in reset");
        expect_read(ERROR, RESET_SEEN);
        for (int n = 0; n < 3; n++) begin
          ahb_read_three(SAT_INIT, SAT_UPDATE, SOLVES, during);
          if (during[0] !== earlier[0] || during[1] !== earlier[1] || during[2] !== earlier[2])
            fail($sformatf("counter registers changed in a core reset: %0d %0d %0d, were %0d %0d %0d",
                           during[0], during[1], during[2], earlier[0], earlier[1], earlier[2]));
        end
        ahb_write(CTRL, ctrl_value | SNAP);
      end
    join

    // the snapshot restarts once both domains are out of reset
    expect_snap_done(release_time + 3.0 * clk_period + 10.0 * HCLK_PERIOD, "core reset");
    ahb_read_three(SAT_INIT, SAT_UPDATE, SOLVES, after);
    if (after[0] !== 0 || after[1] !== 0 || after[2] !== 0)
      fail($sformatf("counters after a core reset: %0d %0d %0d", after[0], after[1], after[2]));

    // ENABLE still 1 must not arm the core, while the stale beats stay offered
    wait_clk(40);
    settle();
    wait_status(ARMED | IDLE | CORE_RESET, IDLE, 8, "after core reset");
    expect_read(ERROR, RESET_SEEN);
    next_segment(1);
    disable_core();
    settle();
    enable_core();
    clear_all();

    // segment B, short reset just after a rising edge
    open_streams(1);
    while (sym_pos < cp_mf[0] + 20)
      @(posedge clk);
    low_cycles = between(run_random, 2, 6);
    core_reset_pulse(0.02, low_cycles);
    wait_clk(20);
    settle();
    wait_status(ARMED | IDLE | CORE_RESET, IDLE, 8, "after short core reset");
    expect_read(ERROR, RESET_SEEN);
    next_segment(2);
    disable_core();
    settle();
    enable_core();
    run_checkpoint(2, 1'b1);
    clear_all();
    quiet_end();
  endtask

  task automatic test_fabric_reset();
    logic [31:0] values [3];
    logic [31:0] got;
    bit error_response;
    int lower;
    int upper;
    int target;
    realtime rise;
    sym_mode = 0;
    enable_core();
    open_streams(0);

    // short fabric resets, the second one in the middle of a snapshot
    for (int round = 0; round < 2; round++) begin
      while (sym_pos < 30 + 40 * round)
        @(posedge clk);
      if (round == 1)
        ahb_write(CTRL, ctrl_value | SNAP);
      @(negedge hclk);
      hresetn = 1'b0;
      wait_hclk(between(run_random, 1, 12));
      @(negedge hclk);
      hresetn = 1'b1;
      rise = $realtime;
      ahb_transfer(1'b1, CTRL, 3'd2, ENABLE, got, error_response, 1'b1);
      if (error_response)
        fail("write in the first cycle after hresetn rose got ERROR");
      expect_read(CTRL, ENABLE);
      if (round == 0) begin
        ahb_read_three(SAT_INIT, SAT_UPDATE, SOLVES, values);
        if (values[0] !== 0 || values[1] !== 0 || values[2] !== 0)
          fail($sformatf("counter registers after hresetn: %0d %0d %0d",
                         values[0], values[1], values[2]));
      end
      expect_snap_done(rise + 10.0 * HCLK_PERIOD, "fabric reset");
      snapshot_bounds(values, lower, upper);
      if (int'(values[2]) < lower || int'(values[2]) > upper)
        fail($sformatf("SOLVES %0d outside %0d to %0d", values[2], lower, upper));
    end

    // a long fabric reset: the core drains on its own
    while (sym_pos < 100)
      @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(2);
    wait_clk(8);
    target = solvable();
    wait_drain("long fabric reset", 1'b0, 20000.0);
    if (sym_pos != target)
      fail($sformatf("long fabric reset: %0d symbols, expected %0d", sym_pos, target));
    wait_clk(20);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b1, CTRL, 3'd2, 32'h0, got, error_response, 1'b1);
    if (error_response)
      fail("write in the first cycle after hresetn rose got ERROR");
    check_idle("long fabric reset", 1'b0);
    enable_core();

    wait_streams(0, 200000.0);
    wait_drain("fabric reset", 1'b1);
    check_idle("fabric reset", 1'b1);
    check_counters("fabric reset");
    check_flags("fabric reset");
    quiet_end();
  endtask

  task automatic test_enable(int checkpoint);
    int target;
    sym_mode = 0;
    enable_core();
    open_streams(checkpoint);
    for (int round = 0; round < 6; round++) begin
      if (round % 2 == 0) begin
        // in mid-set
        while (!(gram_in_set >= 4 && gram_in_set <= 40 && gram_valid)
               && gram_pos < cp_gram[checkpoint])
          @(posedge clk);
      end else begin
        wait_clk(between(run_random, 50, 700));
      end
      if (mf_pos >= cp_mf[checkpoint] && gram_pos >= cp_gram[checkpoint])
        break;
      disable_core();
      wait_clk(8);
      target = solvable();
      wait_drain($sformatf("enable round %0d", round), 1'b0, 20000.0);
      if (sym_pos != target)
        fail($sformatf("enable round %0d: %0d symbols, expected %0d", round, sym_pos, target));
      check_idle($sformatf("enable round %0d", round), 1'b0);
      wait_clk(between(run_random, 0, 300));
      enable_core();
    end
    wait_streams(checkpoint, 200000.0);
    wait_drain("enable", 1'b1);
    check_idle("enable", 1'b1);
    check_counters("enable");
    check_flags("enable");
    quiet_end();
  endtask

  task automatic test_checkpoints(int first, int last, bit bounded, bit clear_after);
    sym_mode = 0;
    enable_core();
    clear_all();
    for (int n = first; n <= last; n++)
      run_checkpoint(n, bounded, clear_after);
    quiet_end();
  endtask

  task automatic test_ahb();
    logic [31:0] got;
    logic [31:0] values [3];
    logic [31:0] again [3];
    bit error_response;
    bit rose;
    int lower;
    int upper;
    int first;
    int second;
    int bad_sizes [4];
    logic [11:0] bad_addresses [6];
    sym_mode = 0;

    // control bits read back; SNAP reads 0
    ahb_write(CTRL, 32'hFFFF_FFF8);
    expect_read(CTRL, 32'h0);
    ahb_write(CTRL, ENABLE);
    expect_read(CTRL, ENABLE);
    settle();
    expect_read(STATUS, ARMED | IDLE);

    // writes to read-only registers are ignored with OKAY
    for (logic [11:0] address = STATUS; address <= SOLVES; address += 4)
      ahb_write(address, 32'hFFFF_FFFF);
    expect_read(STATUS, ARMED | IDLE);
    expect_read(ERROR, RESET_SEEN);
    expect_read(SAT_INIT, 32'h0);
    expect_read(SAT_UPDATE, 32'h0);
    expect_read(SOLVES, 32'h0);

    // narrow, misaligned and unmapped transfers get ERROR and have no effect
    bad_sizes = '{0, 1, 3, 4};
    foreach (bad_sizes[n]) begin
      ahb_transfer(1'b1, CTRL, 3'(bad_sizes[n]), 32'h0, got, error_response);
      if (!error_response)
        fail($sformatf("write with hsize %0d got OKAY", bad_sizes[n]));
      ahb_transfer(1'b0, STATUS, 3'(bad_sizes[n]), 32'h0, got, error_response);
      if (!error_response)
        fail($sformatf("read with hsize %0d got OKAY", bad_sizes[n]));
    end
    bad_addresses = '{12'h001, 12'h002, 12'h006, 12'h018, 12'h100, 12'hFFC};
    foreach (bad_addresses[n]) begin
      ahb_transfer(1'b1, bad_addresses[n], 3'd2, 32'h0, got, error_response);
      if (!error_response)
        fail($sformatf("write to %h got OKAY", bad_addresses[n]));
      ahb_transfer(1'b0, bad_addresses[n], 3'd2, 32'h0, got, error_response);
      if (!error_response)
        fail($sformatf("read of %h got OKAY", bad_addresses[n]));
    end
    expect_read(CTRL, ENABLE);
    settle();
    expect_read(STATUS, ARMED | IDLE);

    // transfers that are not taken: hready low, BUSY, hsel low
    @(negedge hclk);
    hready_hold = 1'b1;
    ahb_address(1'b1, CTRL, 3'd2, TRANS_NONSEQ);
    @(negedge hclk);
    hready_hold = 1'b0;
    ahb_idle();
    hwdata = 32'h0;
    @(negedge hclk);
    ahb_transfer(1'b1, CTRL, 3'd2, 32'h0, got, error_response, 1'b1, TRANS_BUSY);
    @(negedge hclk);
    ahb_address(1'b1, CTRL, 3'd2, TRANS_NONSEQ);
    hsel = 1'b0;
    @(negedge hclk);
    ahb_idle();
    hwdata = 32'h0;
    @(negedge hclk);
    expect_read(CTRL, ENABLE);
    ahb_transfer(1'b1, CTRL, 3'd2, ENABLE, got, error_response, 1'b0, TRANS_SEQ);
    if (error_response)
      fail("SEQ write got ERROR");
    expect_read(CTRL, ENABLE);

    // IDLE transfers to the slave, right after a read that returned data
    ahb_read(CTRL, got);
    @(negedge hclk);
    ahb_address(1'b0, CTRL, 3'd2, TRANS_IDLE);
    wait_hclk(3);
    @(negedge hclk);
    ahb_idle();

    // traffic for the counters
    open_streams(0);
    while (sym_pos < 10)
      @(posedge clk);

    // reads never wait, also during a snapshot
    ahb_write(CTRL, ctrl_value | SNAP);
    for (int n = 0; n < 4; n++)
      ahb_read_three(STATUS, SOLVES, SAT_INIT, values);

    // SNAP while SNAP_BUSY is ignored: SNAP_BUSY falls once, and the registers keep the
    // first snapshot
    wait_status(SNAP_BUSY, 32'h0, 20, "first snapshot");
    ahb_write(CTRL, ctrl_value | SNAP);
    lower = sym_total;
    ahb_write(CTRL, ctrl_value | SNAP);
    poll_status();
    upper = -1;
    rose = 1'b0;
    for (int n = 0; n < READS; n++) begin
      if (!reply_data[n][3] && upper < 0)
        upper = reply_symbols[n];
      if (reply_data[n][3] && upper >= 0)
        rose = 1'b1;
    end
    if (rose)
      fail("SNAP_BUSY rose again after a SNAP written while it was 1");
    if (upper < 0)
      fail("SNAP_BUSY still 1 after 40 cycles");
    ahb_read_three(SAT_INIT, SAT_UPDATE, SOLVES, values);
    if (int'(values[2]) < lower || int'(values[2]) > upper)
      fail($sformatf("SOLVES %0d is not from the first snapshot (%0d to %0d)", values[2],
                     lower, upper));
    for (int n = 0; n < 12; n++) begin
      wait_hclk(6);
      expect_read(STATUS, 32'h0, SNAP_BUSY);
      ahb_read_three(SAT_INIT, SAT_UPDATE, SOLVES, again);
      if (again[0] !== values[0] || again[1] !== values[1] || again[2] !== values[2])
        fail("counter registers changed without a snapshot");
    end
    if (sym_total - upper < 2)
      fail("no traffic while SNAP was checked");

    // SNAP_BUSY is set by the request itself
    ahb_write(CTRL, ctrl_value | SNAP);
    expect_read(STATUS, SNAP_BUSY, SNAP_BUSY);
    wait_status(SNAP_BUSY, 32'h0, 20, "snapshot");

    // CLEAR wins over increments, counting resumes when it falls
    ahb_write(CTRL, ENABLE | CLEAR);
    wait_hclk(4);
    for (int n = 0; n < 3; n++) begin
      snapshot(values);
      if (values[0] !== 0 || values[1] !== 0 || values[2] !== 0)
        fail($sformatf("counters while CLEAR is 1: %0d %0d %0d", values[0], values[1], values[2]));
      wait_hclk(20);
    end
    expect_read(ERROR, 32'h0);
    expect_read(CTRL, ENABLE | CLEAR);
    ahb_write(CTRL, ENABLE);
    first = sym_total;
    wait_clk(4);
    second = sym_total;
    wait_hclk(80);
    snapshot_bounds(values, lower, upper);
    if (int'(values[2]) < lower - second || int'(values[2]) > upper - first)
      fail($sformatf("SOLVES %0d after CLEAR fell, expected %0d to %0d", values[2],
                     lower - second, upper - first));
    if (upper - first < 2)
      fail("no traffic while CLEAR was checked");

    // the rest of the traffic, then a clean count
    wait_streams(0, 200000.0);
    wait_drain("ahb", 1'b1);
    clear_all();
    check_counters("ahb after CLEAR");
    flags_expected = 0;
    check_flags("ahb");
    quiet_end();
  endtask

  task automatic test_random();
    sym_mode = 1;
    gram_gap = between(run_random, 5, 40);
    mf_gap = between(run_random, 5, 60);
    enable_core();
    open_streams(0);
    for (int round = 0; round < 3; round++) begin
      wait_clk(between(run_random, 300, 2500));
      if (mf_pos >= cp_mf[0] && gram_pos >= cp_gram[0])
        break;
      disable_core();
      wait_clk(between(run_random, 8, 400));
      enable_core();
    end
    wait_streams(0, 300000.0);
    wait_drain("random", 1'b0, 300000.0);
    sym_mode = 0;
    check_idle("random", 1'b1);
    check_counters("random");
    check_flags("random");
    quiet_end();
  endtask

  task automatic test_reset_edges(int base);
    realtime fall_after [6];
    realtime rise_after [6];
    int low_edges [6];
    string where;
    int first;

    // rst_n falls and rises at several distances from a rising clk edge
    fall_after = '{clk_period - 0.5, clk_period - 0.2, 0.02, clk_period - 0.05, 0.3,
                   clk_period / 2.0};
    rise_after = '{clk_period - 0.5, 0.8, clk_period - 0.04, 0.02, 0.6, clk_period / 2.0};
    low_edges = '{40, 2, 7, 120, 3, 2};
    sym_mode = 0;
    enable_core();
    clear_all();

    // only these six resets count towards the edge 3 and release checks
    busy_at_edge3 = 0;
    offered_after_release = 0;

    for (int n = 0; n < 6; n++) begin
      where = $sformatf("core reset %0d", n);
      sym_mode = n % 2;
      first = (base + n == 0) ? 0 : cp_mf[base + n - 1];
      open_streams(base + n);
      while (sym_pos < first + 4)
        @(posedge clk);
      fork
        core_reset_at(fall_after[n], low_edges[n], rise_after[n]);
        if (low_edges[n] >= 7) begin
          wait (rst_n === 1'b0);
          if (low_edges[n] > 60)
            wait_clk(low_edges[n] - 60);
          poll_status();
        end
      join
      if (low_edges[n] >= 7)
        check_core_reset_reads(where);

      // the work is lost and the core stays disarmed with ENABLE at 1
      sym_mode = 0;
      expect_not_armed(where, 600);
      settle();
      wait_status(ARMED | IDLE | CORE_RESET | SET_OPEN | JOB_OPEN, IDLE, 8, where);
      check_counters(where);
      check_flags(where);
      clear_all();
      next_segment(base + n + 1);
      rearm();
    end
    run_checkpoint(base + 6, 1'b1);
    $display("core resets with a handshake output at 1 at edge 3: %0d", busy_at_edge3);
    if (busy_at_edge3 == 0)
      fail("no core reset had a handshake output at 1 at edge 3");
    if (offered_after_release < 4)
      fail($sformatf("a beat was offered in the first cycle after only %0d of 4 long resets",
                     offered_after_release));
    quiet_end();
  endtask

  task automatic test_enable_reset();
    sym_mode = 0;

    // ENABLE was written 1 before rst_n rose at power-up
    open_streams(0);
    expect_not_armed("ENABLE written in reset", 2000);
    wait_status(CORE_RESET, 32'h0, 8, "power-up");
    rearm();
    expect_read(STATUS, ARMED, ARMED);
    run_checkpoint(0, 1'b1);
    clear_all();

    // a core reset in mid-job with ENABLE at 1, and a write of 1 over 1
    open_streams(1);
    while (sym_pos < cp_mf[0] + 20)
      @(posedge clk);
    core_reset_at(0.3, 30, 0.6, 1);
    sym_mode = 0;
    expect_not_armed("ENABLE at 1 across a core reset", 2000);
    ahb_write(CTRL, ctrl_value | ENABLE);
    settle();
    expect_not_armed("ENABLE written 1 again", 500);
    wait_status(ARMED | IDLE | CORE_RESET | SET_OPEN | JOB_OPEN, IDLE, 8, "after core reset");
    check_counters("after core reset");
    check_flags("after core reset");
    next_segment(2);
    rearm();
    expect_read(STATUS, ARMED, ARMED);
    run_checkpoint(2, 1'b1);
    quiet_end();
  endtask

  task automatic open_to(int rows, int subcarriers);
    @(negedge clk);
    gram_limit = rows;
    mf_limit = subcarriers;
    gram_stop = 1'b0;
    mf_stop = 1'b0;
  endtask

  task automatic wait_positions(int rows, int subcarriers, string where);
    realtime start;
    start = $realtime;
    while ((gram_pos < rows || mf_pos < subcarriers) && $realtime - start < 100000.0)
      @(posedge clk);
    if (gram_pos < rows || mf_pos < subcarriers) begin
      fail($sformatf("%s: streams stuck at row %0d of %0d, subcarrier %0d of %0d", where,
                     gram_pos, rows, mf_pos, subcarriers));
      finish_run();
    end
  endtask

  // Readies fall, accepted work drains, and the open set and job wait for the sources.
  task automatic pause_open_job(string where, bit fabric);
    int rows;
    int subcarriers;
    expect_open(1'b1, 1'b1, {where, ", before"});
    if (fabric) begin
      @(negedge hclk);
      hresetn = 1'b0;
      wait_hclk(3);
      @(negedge hclk);
      hresetn = 1'b1;
    end else begin
      disable_core();
    end
    wait_clk(8);
    wait_drain(where, 1'b0, 20000.0);
    if (sym_pos != mf_pos)
      fail($sformatf("%s: %0d of %0d accepted subcarriers drained", where, sym_pos, mf_pos));
    check_idle(where, 1'b0);
    expect_open(1'b1, 1'b1, where);
    rows = gram_pos;
    subcarriers = mf_pos;
    wait_clk(300);
    if (gram_pos != rows || mf_pos != subcarriers)
      fail($sformatf("%s: beats accepted while not armed", where));
    $display("%s: paused at row %0d and subcarrier %0d", where, gram_pos, mf_pos);
    rearm();
  endtask

  task automatic test_open_job(int base);
    int rows [5];
    int ends [4];
    int first_row;
    int first_subcarrier;
    sym_mode = 0;
    first_row = base == 0 ? 0 : cp_gram[base - 1];
    first_subcarrier = base == 0 ? 0 : cp_mf[base - 1];
    for (int n = 0; n < 5; n++)
      rows[n] = set_end(first_row, n);
    for (int n = 0; n < 4; n++)
      ends[n] = job_end(first_subcarrier, n);
    enable_core();
    clear_all();

    // job A open across a fabric reset, with set B part-loaded
    open_to(rows[0] + 30, ends[0]);
    wait_positions(rows[0] + 30, first_subcarrier + 100, "job A");
    pause_open_job("fabric reset in job A", 1'b1);
    wait_positions(rows[0] + 30, ends[0], "rest of job A");
    expect_open(1'b1, 1'b0, "job A done");
    open_to(rows[1], ends[0]);
    wait_positions(rows[1], ends[0], "rest of set B");
    expect_open(1'b0, 1'b0, "set B done");

    // job C open across a disarm, with set D part-loaded
    open_to(rows[2] + 10, ends[2]);
    wait_positions(rows[2] + 10, ends[1] + 100, "job C");
    pause_open_job("disarm in job C", 1'b0);
    wait_positions(rows[2] + 10, ends[2], "rest of job C");
    expect_open(1'b1, 1'b0, "job C done");
    open_to(rows[3], ends[2]);
    wait_positions(rows[3], ends[2], "rest of set D");
    expect_open(1'b0, 1'b0, "set D done");
    wait_drain("jobs A to C", 1'b1);
    check_counters("jobs A to C");
    check_flags("jobs A to C");

    // job D and set E open across a core reset
    open_to(rows[4] - 5, ends[3] - 10);
    wait_positions(rows[4] - 5, ends[3] - 10, "job D");
    expect_open(1'b1, 1'b1, "job D and set E");
    core_reset_at(0.3, 20, 0.5, 0);
    settle();
    wait_status(ARMED | IDLE | CORE_RESET | SET_OPEN | JOB_OPEN, IDLE, 8, "after core reset");
    next_segment(base + 1);
    rearm();
    run_checkpoint(base + 1, 1'b1);
    quiet_end();
  endtask

  task automatic test_reset_x();
    sym_mode = 0;
    enable_core();
    run_checkpoint(0, 1'b1);
    quiet_end();
  endtask

  // MAIN
  initial begin
    errors = 0;
    checking = 1'b0;
    quiet_phase = 1'b0;
    rst_seen = 1'b0;
    hreset_seen = 1'b0;
    sym_held = 1'b0;
    hreset_low_edges = 0;
    fall_edges = 0;
    rise_edges = 0;
    fall_edge_time = 0.0;
    core_entry_time = 0.0;
    core_exit_time = 0.0;
    busy_at_edge3 = 0;
    offered_after_release = 0;
    timing_known = 1'b0;
    netlist_delays = 1'b0;
    ctrl_value = 32'h0;
    may_arm = 1'b0;
    core_in_reset = 1'b1;
    disarm_by = 0.0;
    gram_pos = 0;
    gram_limit = 0;
    gram_gap = 0;
    gram_stop = 1'b1;
    gram_abort = 1'b0;
    gram_in_set = 0;
    gram_time = 0.0;
    gram_outstanding = 0;
    mf_pos = 0;
    mf_limit = 0;
    mf_gap = 0;
    mf_stop = 1'b1;
    mf_abort = 1'b0;
    mf_time = 0.0;
    mf_outstanding = 0;
    sym_pos = 0;
    sym_total = 0;
    sym_mode = 0;
    sym_blocked = 1'b0;
    sym_spell = 0;
    sym_level = 1'b1;
    last_sym_time = 0.0;
    release_time = 0.0;
    sat_init_sum = 0;
    sat_update_sum = 0;
    solves_sum = 0;
    flags_expected = 0;

    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_streams(seed);
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, clk_period);

    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    load_case(case_name);
    start_run();
    started = 1'b1;
    wait (test_done);
    finish_run();
  end

  // TEST PROCESSES
  // Each test runs in a process of its own, which keeps the simulator's generated code in
  // pieces that compile quickly.
  initial begin
    started = 1'b0;
    test_done = 1'b0;
    wait (started);
    case (test_name)
      "workload", "backpressure", "core_reset", "fabric_reset", "enable", "malformed", "jobs",
      "nrb1", "arith", "ahb", "random", "reset_x": ;
      default: begin
        fail({"unknown test ", test_name});
        test_done = 1'b1;
      end
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();

      // Seed 14 drives the streams of the reset edges, so the sink's spells in them do not
      // depend on the part before.
      seed_streams(14);
      test_reset_edges(3);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_open_job(1);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "enable") begin
      test_enable_reset();
      test_enable(3);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "malformed") begin
      // malformed sets, then void sets
      test_checkpoints(0, 3, 1'b1, 1'b1);
      test_checkpoints(4, checkpoints - 1, 1'b1, 1'b1);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "arith") begin
      test_checkpoints(0, checkpoints - 1, 1'b1, 1'b1);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "jobs" || test_name == "nrb1") begin
      test_checkpoints(0, checkpoints - 1, 1'b1, 1'b0);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_x") begin
      test_reset_x();
      test_done = 1'b1;
    end
  end

endmodule
