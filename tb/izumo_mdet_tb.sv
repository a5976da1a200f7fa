`timescale 1ns/1fs

module izumo_mdet_tb;

  localparam int GRAM_DEPTH = 4096;
  localparam int MF_DEPTH = 1024;
  localparam int INFO_DEPTH = 1 + 4 * 16;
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
  localparam logic [31:0] SET_LONG = 32'h4;
  localparam logic [31:0] RESET_SEEN = 32'h8;
  localparam logic [31:0] BUS_ERROR = 32'h10;
  localparam logic [31:0] COUNT_WRAP = 32'h20;
  localparam logic [31:0] ERROR_BITS = 32'h3F;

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
  int long_rows;                    // rows past the 128th of a set, accepted
  int long_row_waits;               // cycles in which such a row was offered and not taken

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

  // COUNTER MODEL
  // A counter holds its start plus the events of the symbols out since the last CLEAR or core
  // reset. The start is 0 unless the wrap run deposited a value.
  logic [31:0] count_start [3];     // SAT_INIT, SAT_UPDATE, SOLVES
  int count_pending [2];            // saturations of subcarriers accepted and not yet out
  int wrap_due [2];                 // subcarrier whose saturations wrap the counter, -1 for none
  bit counts_known;                 // 0 while deposits may have lost events

  // COUNT_WRAP
  // A read of ERROR taken at or before wrap_earliest returns wrap_before, one taken at wrap_latest
  // or later returns wrap_after, and one in between may return either.
  localparam realtime NEVER = 1.0e12;
  bit wrap_before;
  bit wrap_after;
  realtime wrap_earliest;
  realtime wrap_latest;
  int wrap_reads [2];               // reads of ERROR judged with bit 5 at 0 and at 1
  int wrap_wrong;                   // of them, reads that returned the other value
  bit wrap_missing;                 // the last judged read was wrong
  realtime hclk_rise;

  // COUNTER DEPOSITS
  // Only the top module of the wrap run makes them, at the request of the testbench, so that this
  // module never reaches into the design. A deposit is asked for just after a falling clk edge,
  // and the counters hold its values at the next rising edge; an event at that edge may be lost.
  bit deposit_ready;                // set by the top module
  bit deposit_request;              // cleared by the top module when done
  int deposit_kind;                 // 1 once, 2 at every other edge, 3 count events only
  bit [2:0] deposit_mask;           // SAT_INIT, SAT_UPDATE, SOLVES
  logic [31:0] deposit_value [3];
  int deposit_edges;                // kind 2: deposits; kind 3: edges to watch at most
  realtime deposit_edge;            // kind 1: the rising edge that loaded the values
  bit [2:0] deposit_together;       // kind 3: counters that stepped at one edge, 0 for none
  int deposit_events [3];           // kind 3: steps of each counter up to and with that edge
  realtime deposit_wrap_time [3];   // last edge at which each counter stepped from all ones to 0
  realtime deposit_zero_time [3];   // last edge at which each counter went to 0 from another value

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
  int gram_last_edge;               // reset edge count at the last transferred gram_last
  int offered_after_release;        // resets with a beat offered in the first cycle after rst_n rose

  // SCAN EPISODE
  // Scan is enabled only inside both resets. On a netlist every flop shifts then, the reset
  // synchronizer and the handshake registers included, so the outputs are judged again only once
  // the core reset has acted anew after scan ends (edge 4 counted from the end of scan).
  bit scan_on;                      // scan_en and test_mode both 1
  bit scan_settling;                // from scan_en rising to edge 4 after it falls
  int unsigned scan_random;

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
    if (gram_valid && gram_in_set >= 128) begin
      if (gram_ready === 1'b1)
        long_rows++;
      else
        long_row_waits++;
    end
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
      note_accepted(mf_pos);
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

  // COUNTER MODEL AND COUNT_WRAP
  // Core flags reach ERROR within 3 hclk plus 3 clk cycles of their change.
  function automatic realtime flag_delay();
    return 3.0 * HCLK_PERIOD + 3.0 * clk_period;
  endfunction

  // The specification does not say when SOLVES steps for a symbol, so one clk cycle after the
  // edge that takes it is allowed.
  function automatic realtime solve_delay();
    return clk_period + flag_delay();
  endfunction

  // The wait of settle(), after which every change before it shows.
  function automatic realtime settle_time();
    return 4.0 * HCLK_PERIOD + 4.0 * clk_period;
  endfunction

  function automatic int saturations(int counter, int subcarrier);
    if (counter == 0)
      return int'(sym_mem[subcarrier][199:196]);
    return int'(sym_mem[subcarrier][204:200]);
  endfunction

  function automatic logic [31:0] count_value(int counter);
    int sum;
    sum = counter == 0 ? sat_init_sum : (counter == 1 ? sat_update_sum : solves_sum);
    return count_start[counter] + 32'(sum);
  endfunction

  // A change that comes while the one before is still on its way keeps that one's window open.
  // A window that waits for an event whose time is not yet known ends at NEVER.
  function automatic void note_wrap(bit value, realtime earliest, realtime latest);
    if ($realtime < wrap_latest) begin
      if (wrap_earliest < earliest)
        earliest = wrap_earliest;
      if (wrap_latest != NEVER && wrap_latest > latest)
        latest = wrap_latest;
    end else begin
      wrap_before = wrap_after;
    end
    wrap_after = value;
    wrap_earliest = earliest;
    wrap_latest = latest;
  endfunction

  // The saturations of a subcarrier come after it is accepted, and are counted by the time its
  // symbol leaves.
  function automatic void note_accepted(int subcarrier);
    int events;
    for (int counter = 0; counter < 2; counter++) begin
      events = saturations(counter, subcarrier);
      count_pending[counter] += events;
      if (counts_known && fall_edges == 0 && wrap_due[counter] < 0 && events > 0
          && 33'(count_value(counter)) + 33'(count_pending[counter]) > 33'hFFFF_FFFF) begin
        wrap_due[counter] = subcarrier;
        note_wrap(1'b1, $realtime, NEVER);
      end
    end
  endfunction

  function automatic void note_symbol(int subcarrier);
    count_pending[0] -= saturations(0, subcarrier);
    count_pending[1] -= saturations(1, subcarrier);
    if (!counts_known || fall_edges > 0)
      return;
    if (count_value(2) == 32'hFFFF_FFFF)
      note_wrap(1'b1, $realtime, $realtime + solve_delay());
    for (int counter = 0; counter < 2; counter++)
      if (wrap_due[counter] == subcarrier)
        wrap_due[counter] = -1;
    if (wrap_latest == NEVER && wrap_due[0] < 0 && wrap_due[1] < 0)
      wrap_latest = $realtime + settle_time();
  endfunction

  function automatic void reset_count_model();
    for (int counter = 0; counter < 3; counter++)
      count_start[counter] = 32'h0;
    count_pending = '{0, 0};
    wrap_due = '{-1, -1};
    counts_known = 1'b1;
  endfunction

  // Reads taken at the first two hclk edges after hresetn rises return the core flags at 0.
  function automatic void check_wrap_read(logic value, realtime taken, int fabric_edges);
    int expected;                   // 2 for either
    string when;
    when = $sformatf("%0.3f ns", taken);
    if (fabric_edges <= 2) begin
      when = {when, ", hclk edge 1 or 2 after hresetn"};
      expected = 0;
    end else if (taken <= wrap_earliest)
      expected = wrap_before;
    else if (taken >= wrap_latest)
      expected = wrap_after;
    else
      expected = 2;
    if (expected < 2) begin
      wrap_reads[expected]++;

      // one failure for a run of wrong reads
      if (value !== 1'(expected)) begin
        wrap_wrong++;
        if (!wrap_missing)
          fail($sformatf("read of ERROR taken at %s: COUNT_WRAP %b, expected %0d", when, value,
                         expected));
      end
      wrap_missing = value !== 1'(expected);
    end
  endfunction

  // The status and flag synchronizers are cleared by hresetn, so reads taken at the first two
  // hclk edges after it rises return CORE_RESET at 1 and the rest of the core's status and flags
  // at 0, whatever the core holds.
  function automatic void check_early_read(logic [11:0] address, logic [31:0] value);
    logic [31:0] core_status;
    logic [31:0] core_flags;
    core_status = ARMED | CORE_RESET | IDLE | SET_OPEN | JOB_OPEN;
    core_flags = ERROR_BITS & ~BUS_ERROR;
    if (address == STATUS && (value & core_status) !== CORE_RESET)
      fail($sformatf("STATUS %h read at hclk edge 1 or 2 after hresetn", value));
    if (address == ERROR && (value & core_flags) !== 32'h0)
      fail($sformatf("ERROR %h read at hclk edge 1 or 2 after hresetn", value));
  endfunction

  // CORE RESET, SCOREBOARD AND STREAM PROTOCOL
  // One process, so that the edge counts are settled before the checks at the same edge use them.
  function automatic void count_reset_edges();
    if (scan_on) begin
      fall_edges = 0;
      rise_edges = 0;
      return;
    end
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
    if (fall_edges == 4) begin
      core_entry_time = $realtime;
      scan_settling = 1'b0;
    end
    if (rise_edges == 3)
      core_exit_time = $realtime;
  endfunction

  // Symbols are checked up to edge 3 of a core reset; the core and its counters are reset after it.
  // Outputs are judged only once the power-up reset has acted, since the handshakes fall at its edge 3.
  function automatic void score_symbol();
    if (checking && !scan_on && !scan_settling && sym_valid === 1'b1 && sym_ready) begin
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
        note_symbol(sym_pos);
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
      reset_count_model();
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
    if (checking && scan_on) begin
      if ($isunknown({gram_ready, mf_ready, sym_valid, sym_last}))
        fail($sformatf("unknown control output in scan: gram_ready %b mf_ready %b sym_valid %b sym_last %b",
                       gram_ready, mf_ready, sym_valid, sym_last));
    end else if (checking && !scan_settling) begin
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
      // a symbol may still be taken at edge 3, which score_symbol has counted
      if (sym_blocked && started && sym_valid === 1'b1 && fall_edges != 3)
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
    if (gram_valid && gram_ready === 1'b1 && gram_last)
      gram_last_edge = fall_edges;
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
    hclk_rise = $realtime;
    if (scan_on) begin
      hreset_low_edges = 0;
    end else if (hresetn === 1'b0) begin
      hreset_seen = 1'b1;
      hreset_low_edges++;
    end else begin
      hreset_low_edges = 0;
    end
    if (checking) begin
      if ($isunknown({hreadyout, hresp}) || $isunknown(hrdata))
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b hrdata %h",
                       hreadyout, hresp, hrdata));
      if (hreset_low_edges > 1 && !scan_settling
          && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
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

  // Every transfer is judged against the response rules, and every ERROR read against a
  // cycle model of BUS_ERROR. The slave's outputs are recorded at the falling edge, where they
  // are stable, and judged at the rising edge that ends their cycle.
  logic cycle_hreadyout;
  logic cycle_hresp;
  logic [31:0] cycle_hrdata;
  int bus_phase;                    // 0 no data phase, 1 OKAY, 2 and 3 the two ERROR cycles
  bit bus_write;
  logic [11:0] bus_address;
  bit bus_error_model;
  bit clear_model;
  bit read_bus_error;               // BUS_ERROR ahead of the edge that took the read
  int fabric_edges;                 // hclk edges since hresetn rose
  realtime read_taken;
  int read_fabric_edges;

  always @(negedge hclk) begin
    cycle_hreadyout = hreadyout;
    cycle_hresp = hresp;
    cycle_hrdata = hrdata;
  end

  always @(posedge hclk) begin
    bit ready;
    bit taken;
    bit error;
    bit clear_next;
    string what;
    if (hresetn !== 1'b1) begin
      bus_phase = 0;
      bus_error_model = 1'b0;
      clear_model = 1'b0;
      fabric_edges = 0;
    end else if (hreset_seen) begin
      if (fabric_edges < 1000)
        fabric_edges++;
      ready = cycle_hreadyout === 1'b1 && !hready_hold;
      clear_next = clear_model;

      // data phase of the cycle that ends here
      what = $sformatf("%s %h", bus_write ? "write to" : "read of", bus_address);
      if (bus_phase == 2) begin
        if (checking && (cycle_hreadyout !== 1'b0 || cycle_hresp !== 1'b1))
          fail($sformatf("%s, first ERROR cycle: hreadyout %b hresp %b", what, cycle_hreadyout,
                         cycle_hresp));
      end else if (bus_phase == 3) begin
        if (checking && (cycle_hreadyout !== 1'b1 || cycle_hresp !== 1'b1))
          fail($sformatf("%s, second ERROR cycle: hreadyout %b hresp %b", what, cycle_hreadyout,
                         cycle_hresp));
      end else if (checking && (cycle_hreadyout !== 1'b1 || cycle_hresp !== 1'b0)) begin
        if (bus_phase == 1)
          fail($sformatf("%s: hreadyout %b hresp %b, expected OKAY", what, cycle_hreadyout,
                         cycle_hresp));
        else
          fail($sformatf("hreadyout %b hresp %b in a cycle without a data phase", cycle_hreadyout,
                         cycle_hresp));
      end else if (bus_phase == 1 && !bus_write && bus_address == ERROR) begin
        if (checking && cycle_hrdata[4] !== read_bus_error)
          fail($sformatf("ERROR reads %h, BUS_ERROR expected %b", cycle_hrdata, read_bus_error));
        if (checking)
          check_wrap_read(cycle_hrdata[5], read_taken, read_fabric_edges);
      end else if (bus_phase == 1 && bus_write && bus_address == CTRL && ready) begin
        clear_next = hwdata[1];
      end
      if (checking && bus_phase == 1 && !bus_write && read_fabric_edges <= 2
          && cycle_hreadyout === 1'b1 && cycle_hresp === 1'b0)
        check_early_read(bus_address, cycle_hrdata);
      if (bus_phase == 2)
        bus_phase = 3;
      else if (ready)
        bus_phase = 0;

      // address phase
      taken = ready && hsel === 1'b1 && htrans[1] === 1'b1;
      error = taken && error_response_expected(hwrite, haddr, hsize);
      if (taken) begin
        bus_phase = error ? 2 : 1;
        bus_write = hwrite;
        bus_address = haddr;
        read_bus_error = bus_error_model;
        read_taken = $realtime;
        read_fabric_edges = fabric_edges;
      end

      // BUS_ERROR: an error wins over CLEAR
      if (error)
        bus_error_model = 1'b1;
      else if (clear_model)
        bus_error_model = 1'b0;
      clear_model = clear_next;
    end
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
    if (value & CLEAR) begin
      flags_expected &= ~BUS_ERROR;
      note_wrap(1'b0, $realtime, $realtime + HCLK_PERIOD + 3.0 * clk_period + flag_delay());
    end
  endfunction

  // BUS ERRORS
  // From ECO 1 on a write to a read-only register is an error too.
  function automatic bit error_response_expected(bit write, logic [11:0] address, logic [2:0] size);
    return size != 3'd2 || address[1:0] != 2'b00 || address > SOLVES || (write && address != CTRL);
  endfunction

  // An error with CLEAR held at 1 sets BUS_ERROR for one cycle only.
  function automatic void note_bus_error();
    if (!(ctrl_value & CLEAR))
      flags_expected |= BUS_ERROR;
  endfunction

  always @(posedge hclk) begin
    if (hresetn === 1'b0 && ctrl_value != 0)
      note_ctrl(32'h0);
    if (hresetn === 1'b0)
      flags_expected &= ~BUS_ERROR;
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
  int ahb_mode;                     // 0 one transfer, 1 and 2 back-to-back reads and writes, 3 a batch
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
      else if (ahb_mode == 3)
        run_batch();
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
    if (request_trans[1]
        && error_response_expected(request_write, request_address[0], request_size))
      note_bus_error();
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
    if (!request_aligned)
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

  // Transfers back to back, of any kind. During the first cycle of an ERROR response the next
  // address is held on the bus, or with batch_late the bus is IDLE and the next address comes
  // in the second cycle. Either way it is taken at the edge that ends the second cycle.
  localparam int BATCH_MAX = 8;
  int batch_count;
  bit batch_late;
  bit batch_write [BATCH_MAX];
  logic [11:0] batch_address [BATCH_MAX];
  logic [2:0] batch_size [BATCH_MAX];
  logic [31:0] batch_wdata [BATCH_MAX];
  bit batch_error [BATCH_MAX];
  logic [31:0] batch_rdata [BATCH_MAX];

  task automatic run_batch();
    int next;
    int data;                       // transfer in its data phase, -1 for none
    int entering;
    bit ready;
    bit first_cycle_seen;
    next = 0;
    data = -1;
    first_cycle_seen = 1'b0;
    @(negedge hclk);
    while (hready !== 1'b1)
      @(negedge hclk);
    forever begin
      ready = hready === 1'b1;

      // response of the data phase in this cycle
      if (data >= 0) begin
        if (hreadyout === 1'b0 && hresp === 1'b1 && !first_cycle_seen) begin
          first_cycle_seen = 1'b1;
        end else if (hreadyout === 1'b1 && hresp === 1'b1 && first_cycle_seen) begin
          batch_error[data] = 1'b1;
        end else if (hreadyout === 1'b1 && hresp === 1'b0 && !first_cycle_seen) begin
          batch_error[data] = 1'b0;
          batch_rdata[data] = hrdata;
          if (batch_write[data] && batch_address[data] == CTRL && batch_size[data] == 3'd2)
            note_ctrl(batch_wdata[data]);
        end else begin
          fail($sformatf("transfer %0d of a batch, to %h: hreadyout %b hresp %b", data,
                         batch_address[data], hreadyout, hresp));
          batch_error[data] = hresp === 1'b1;
        end
        if (ready
            && error_response_expected(batch_write[data], batch_address[data], batch_size[data]))
          note_bus_error();
      end

      // address for the coming edge
      entering = -1;
      if (ready && next < batch_count) begin
        ahb_address(batch_write[next], batch_address[next], batch_size[next], TRANS_NONSEQ);
        entering = next;
        next++;
      end else if (!ready && !batch_late && next < batch_count) begin
        ahb_address(batch_write[next], batch_address[next], batch_size[next], TRANS_NONSEQ);
      end else begin
        ahb_idle();
      end

      @(negedge hclk);
      if (ready) begin
        data = entering;
        first_cycle_seen = 1'b0;
        hwdata = (data >= 0 && batch_write[data]) ? batch_wdata[data] : 32'h0;
      end
      if (data < 0 && next >= batch_count)
        break;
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

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input string what);
    logic [31:0] got;
    bit error_response;
    ahb_transfer(write, address, size, wdata, got, error_response);
    if (!error_response)
      fail($sformatf("%s: OKAY, expected ERROR", what));
  endtask

  task automatic expect_bus_error(input bit value, input string where);
    logic [31:0] got;
    ahb_read(ERROR, got);
    if (got[4] !== value)
      fail($sformatf("%s: BUS_ERROR reads %b, expected %b (ERROR %h)", where, got[4], value, got));
  endtask

  task automatic read_registers(output logic [31:0] values [6]);
    for (int n = 0; n < 6; n++)
      ahb_read(12'(4 * n), values[n]);
  endtask

  // Every register as before an erroring transfer, apart from BUS_ERROR, which it sets.
  task automatic expect_no_effect(input logic [31:0] previous [6], input string what);
    logic [31:0] after [6];
    logic [31:0] expected;
    read_registers(after);
    for (int n = 0; n < 6; n++) begin
      expected = previous[n] | ((n == 2) ? BUS_ERROR : 32'h0);
      if (after[n] !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, 4 * n, after[n], expected));
    end
  endtask

  task automatic ahb_read_three(input logic [11:0] first, input logic [11:0] second,
                                input logic [11:0] third, output logic [31:0] values [3],
                                input bit aligned = 1'b0);
    ahb_mode = 1;
    request_aligned = aligned;
    request_count = 3;
    request_address[0] = first;
    request_address[1] = second;
    request_address[2] = third;
    ahb_go = 1'b1;
    wait (!ahb_go);
    for (int n = 0; n < 3; n++)
      values[n] = reply_data[n];
  endtask

  task automatic batch_clear(bit late = 1'b0);
    batch_count = 0;
    batch_late = late;
  endtask

  task automatic batch_add(input bit write, input logic [11:0] address,
                           input logic [31:0] wdata = 32'h0, input logic [2:0] size = 3'd2);
    batch_write[batch_count] = write;
    batch_address[batch_count] = address;
    batch_size[batch_count] = size;
    batch_wdata[batch_count] = wdata;
    batch_error[batch_count] = 1'b0;
    batch_rdata[batch_count] = 32'h0;
    batch_count++;
  endtask

  task automatic batch_run();
    ahb_mode = 3;
    ahb_go = 1'b1;
    wait (!ahb_go);
  endtask

  // Reads STATUS in every cycle, READS times.
  task automatic poll_status();
    ahb_mode = 1;
    request_aligned = 1'b0;
    request_count = READS;
    for (int n = 0; n < READS; n++)
      request_address[n] = STATUS;
    ahb_go = 1'b1;
    wait (!ahb_go);
  endtask

  // ENABLE written 0 and then 1, so it is 0 for the given number of hclk cycles. With one cycle
  // the two writes are consecutive transfers.
  task automatic drop_enable(int cycles);
    if (cycles > 1) begin
      ahb_write(CTRL, ctrl_value & ~(ENABLE | CLEAR));
      wait_hclk(cycles - 2);
      ahb_write(CTRL, (ctrl_value | ENABLE) & ~CLEAR);
    end else begin
      ahb_mode = 2;
      request_address[0] = CTRL;
      request_address[1] = CTRL;
      request_values[0] = ctrl_value & ~(ENABLE | CLEAR);
      request_values[1] = (ctrl_value | ENABLE) & ~CLEAR;
      ahb_go = 1'b1;
      wait (!ahb_go);
    end
  endtask

  task automatic rearm();
    drop_enable(1);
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
    if (values[0] != count_value(0) || values[1] != count_value(1) || values[2] != count_value(2))
      fail($sformatf("%s: SAT_INIT %0d SAT_UPDATE %0d SOLVES %0d, model %0d %0d %0d", where,
                     values[0], values[1], values[2], count_value(0), count_value(1),
                     count_value(2)));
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
    for (int counter = 0; counter < 3; counter++)
      count_start[counter] = 32'h0;
    counts_known = 1'b1;
    flags_expected = 0;
    check_flags("after CLEAR");
  endtask

  // CASE FILES
  task automatic load_case(string name);
    string folder;
    // A patched copy of the tree names its own case folder.
    if (!$value$plusargs("cases=%s", folder))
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
  // Scan shift inside both resets, with the chain inputs random. On a netlist the chains carry
  // their data to scan_out, so scan_out is not judged until the episode has settled.
  task automatic scan_episode(int cycles);
    if (rst_n !== 1'b0 || hresetn !== 1'b0) begin
      fail("scan episode outside the core and fabric resets");
      return;
    end
    @(negedge clk);
    test_mode = 1'b1;
    scan_settling = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    scan_on = 1'b1;
    repeat (cycles) begin
      scan_in = 8'(next_random(scan_random));
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_on = 1'b0;
    scan_in = 8'h00;
    @(negedge clk);
    test_mode = 1'b0;
  endtask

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

    // resets from power-up, with a scan episode in them that ends 8 clk edges and 4 hclk edges
    // ahead of the first release
    wait_clk(8);
    wait_hclk(4);
    scan_episode(24);
    wait_clk(8);
    wait_hclk(4);
    if (scan_settling)
      fail("the core reset did not act again after the scan episode");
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
    if (low_edges >= 2) begin
      flags_expected &= ~COUNT_WRAP;
      note_wrap(1'b0, $realtime, $realtime + 4.0 * clk_period + flag_delay());
    end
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
    if (sym_pos != cp_mf[checkpoints - 1] + added_subcarriers)
      fail($sformatf("%0d symbols matched, the case has %0d", sym_pos,
                     cp_mf[checkpoints - 1] + added_subcarriers));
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

  // SINGLE-SUBCARRIER JOBS
  // Jobs of one RB and one subcarrier, added to the case after its last checkpoint. Only row 0 has
  // entries off the diagonal, so x[1] to x[7] keep their initial guesses and x[0] is the same after
  // either sweep, and the bench works out the symbols itself. Inverse diagonals of 0.25 to 1 and
  // values of 12 bits keep every initial guess inside the symbol range.
  localparam int SINGLE_JOBS = 24;
  int added_subcarriers;            // subcarriers added to the case

  function automatic longint round_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic longint saturate(longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // A job of one RB and one or two subcarriers, which share the set.
  task automatic add_single_job(int job, int first_row, int subcarrier, int subcarriers = 1);
    logic [23:0] dinv [8];
    logic [11:0] entry_real [8];
    logic [11:0] entry_imag [8];
    logic [15:0] b_real [8];
    logic [15:0] b_imag [8];
    longint x_real [8];
    longint x_imag [8];
    longint sum_real;
    longint sum_imag;
    bit clipped;
    logic [191:0] row;
    logic [191:0] symbol;
    logic [255:0] beat;

    for (int layer = 0; layer < 8; layer++) begin
      dinv[layer] = 24'h100000 + 24'(between(run_random, 0, 24'h2fffff));
      entry_real[layer] = layer == 0 ? 12'h000 : 12'(between(run_random, -1024, 1023));
      entry_imag[layer] = layer == 0 ? 12'h000 : 12'(between(run_random, -1024, 1023));
    end

    // Job 0 gives r[0] a Q of 33, and 33 * 0xF83E10 is 2^29 + 16, just above half an output step,
    // so Q of x[0] rounds up to 1. Because r is odd and bit 12 of dinv[0] is set, every low bit of
    // the product decides the rounding.
    if (job == 0) begin
      for (int layer = 0; layer < 8; layer++) begin
        dinv[layer] = 24'h400000;
        entry_real[layer] = 12'h000;
        entry_imag[layer] = 12'h000;
      end
      dinv[0] = 24'hf83e10;
      entry_real[1] = 12'd1;
    end

    for (int row_number = 0; row_number < 8; row_number++) begin
      row = '0;
      row[row_number*24 +: 24] = dinv[row_number];
      if (row_number == 0)
        for (int column = 1; column < 8; column++)
          row[column*24 +: 24] = {entry_imag[column], entry_real[column]};
      gram_mem[first_row + row_number] = {7'h0, row_number == 7, row};
    end

    for (int number = 0; number < subcarriers; number++) begin
      for (int layer = 0; layer < 8; layer++) begin
        b_real[layer] = 16'(between(run_random, -2048, 2047));
        b_imag[layer] = 16'(between(run_random, -2048, 2047));
        if (job == 0 && number == 0) begin
          b_real[layer] = layer == 1 ? 16'd5 : 16'h0000;
          b_imag[layer] = layer == 1 ? -16'sd33 : 16'h0000;
        end
      end

      sum_real = 0;
      sum_imag = 0;
      for (int layer = 1; layer < 8; layer++) begin
        x_real[layer] = saturate(round_even(longint'($signed(b_real[layer])) * longint'(dinv[layer]), 22));
        x_imag[layer] = saturate(round_even(longint'($signed(b_imag[layer])) * longint'(dinv[layer]), 22));
        sum_real += longint'($signed(entry_real[layer])) * x_real[layer]
                    - longint'($signed(entry_imag[layer])) * x_imag[layer];
        sum_imag += longint'($signed(entry_real[layer])) * x_imag[layer]
                    + longint'($signed(entry_imag[layer])) * x_real[layer];
      end
      x_real[0] = round_even((longint'($signed(b_real[0])) * 256 - sum_real) * longint'(dinv[0]), 30);
      x_imag[0] = round_even((longint'($signed(b_imag[0])) * 256 - sum_imag) * longint'(dinv[0]), 30);
      clipped = x_real[0] != saturate(x_real[0]) || x_imag[0] != saturate(x_imag[0]);
      x_real[0] = saturate(x_real[0]);
      x_imag[0] = saturate(x_imag[0]);

      // row 0 is updated in both sweeps with the same result
      for (int layer = 0; layer < 8; layer++) begin
        beat[layer*32 +: 32] = {b_imag[layer], b_real[layer]};
        symbol[layer*24 +: 24] = {12'(x_imag[layer]), 12'(x_real[layer])};
      end
      mf_mem[subcarrier + number] = {16'(first_row + 8), 3'h0, number == subcarriers - 1, beat};
      sym_mem[subcarrier + number] = {3'h0, 5'(clipped ? 2 : 0), 4'h0, 3'h0, number == subcarriers - 1,
                                      symbol};
    end
  endtask

  // IDLE AGAINST THE SUBCARRIERS IN FLIGHT
  // A subcarrier is in flight from the edge that takes its beat to the edge that takes its symbol.
  // IDLE must read 0 once one has been in flight for 3 hclk plus 4 clk cycles (the status lag and
  // the sampling edge), and 1 once none has been for as long.
  bit flight_watch;
  int flight;
  bit flight_busy [$];
  realtime flight_since [$];

  always @(posedge clk) begin
    int earlier;
    if (flight_watch) begin
      earlier = flight;
      flight += int'(mf_valid && mf_ready === 1'b1) - int'(sym_valid === 1'b1 && sym_ready);
      if ((earlier == 0) != (flight == 0)) begin
        flight_busy.push_back(flight != 0);
        flight_since.push_back($realtime);
      end
    end
  end

  int idle_reads;                   // STATUS reads judged

  task automatic judge_idle_reads();
    realtime lag;
    int last;
    lag = 3.0 * HCLK_PERIOD + 4.0 * clk_period;
    for (int n = 0; n < READS; n++) begin
      last = -1;
      for (int change = 0; change < flight_busy.size(); change++)
        if (flight_since[change] <= reply_time[n])
          last = change;
      if (last >= 0 && reply_time[n] - flight_since[last] >= lag)
        idle_reads++;
      if (last >= 0 && reply_time[n] - flight_since[last] >= lag
          && (reply_data[n] & IDLE) !== (flight_busy[last] ? 32'h0 : IDLE))
        fail($sformatf("IDLE read %0d at %0.3f ns with %s since %0.3f ns",
                       (reply_data[n] & IDLE) != 0, reply_time[n],
                       flight_busy[last] ? "a subcarrier in flight" : "the core empty",
                       flight_since[last]));
    end
  endtask

  // Each job's set is sent, then its beat after a delay that grows by one clk cycle a job, which
  // moves the job against hclk. Every symbol waits 16 cycles on the stream before it is taken.
  // STATUS is read in every hclk cycle meanwhile.
  task automatic test_single_jobs();
    int first_row;
    int first_subcarrier;
    int waited;
    bit polling;
    first_row = gram_pos;
    first_subcarrier = mf_pos;
    for (int job = 0; job < SINGLE_JOBS; job++)
      add_single_job(job, first_row + 8 * job, first_subcarrier + job);
    added_subcarriers = SINGLE_JOBS;

    flight = 0;
    idle_reads = 0;
    flight_busy.delete();
    flight_since.delete();
    flight_busy.push_back(1'b0);
    flight_since.push_back($realtime);
    flight_watch = 1'b1;
    sym_mode = 2;
    polling = 1'b1;
    fork
      while (polling) begin
        poll_status();
        judge_idle_reads();
      end
      begin
        for (int job = 0; job < SINGLE_JOBS; job++) begin
          open_to(first_row + 8 * (job + 1), first_subcarrier + job);
          wait_positions(first_row + 8 * (job + 1), first_subcarrier + job, "single job set");
          wait_clk(job);
          open_to(first_row + 8 * (job + 1), first_subcarrier + job + 1);
          waited = 0;
          while (sym_valid !== 1'b1 && waited < 2000) begin
            @(posedge clk);
            waited++;
          end
          if (sym_valid !== 1'b1)
            fail($sformatf("single job %0d: no symbol", job));

          // The lone beat's buffer is available 64 idle cycles after it, and two sweeps of eight
          // rows, one row a slot every 8 cycles, take at least 120 cycles more.
          if ($realtime - mf_time < 184.0 * clk_period)
            fail($sformatf("single job %0d: symbol %0.1f cycles after its beat, at least 184 expected",
                           job, ($realtime - mf_time) / clk_period));
          wait_clk(16);
          @(negedge clk);
          sym_mode = 0;
          waited = 0;
          while (sym_pos < first_subcarrier + job + 1 && waited < 100) begin
            @(posedge clk);
            waited++;
          end
          @(negedge clk);
          sym_mode = 2;
          wait_clk(24);
        end
        polling = 1'b0;
      end
    join
    flight_watch = 1'b0;
    sym_mode = 0;
    $display("single jobs: %0d reads of IDLE judged", idle_reads);
    if (idle_reads < 1000)
      fail("single jobs: fewer than 1000 reads of IDLE judged");
    if (sym_pos != first_subcarrier + SINGLE_JOBS)
      fail($sformatf("single jobs: %0d of %0d symbols", sym_pos - first_subcarrier, SINGLE_JOBS));
    check_idle("single jobs", 1'b1);
    check_counters("single jobs");
    check_flags("single jobs");
    quiet_end();
  endtask

  // BEAT AGAINST THE IDLE CLOSE
  // Jobs of two subcarriers, the second beat offered 61 to 69 cycles after the first is taken, so
  // that one of them is taken in the cycle in which the open buffer would close after 64 idle
  // cycles. A beat taken then keeps the buffer open.
  task automatic test_close_edge();
    int first_row;
    int first_subcarrier;
    int rows;
    int subcarrier;
    first_row = gram_pos;
    first_subcarrier = mf_pos;
    for (int gap = 61; gap <= 69; gap++) begin
      rows = first_row + 8 * (gap - 60);
      subcarrier = first_subcarrier + 2 * (gap - 61);
      add_single_job(gap, rows - 8, subcarrier, 2);
      open_to(rows, subcarrier);
      wait_positions(rows, subcarrier, "close edge");
      open_to(rows, subcarrier + 1);
      wait_positions(rows, subcarrier + 1, "close edge");
      wait_clk(gap - 2);
      open_to(rows, subcarrier + 2);
      wait_positions(rows, subcarrier + 2, "close edge");
      wait_drain($sformatf("close edge, gap %0d", gap), 1'b1);
    end
    added_subcarriers += 18;
    check_idle("close edge", 1'b1);
    check_counters("close edge");
    quiet_end();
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

    // the full rate of the schedule is about 17 cycles a subcarrier
    $display("%0.2f cycles a subcarrier", window / clk_period / (last - first));
    if (window / clk_period / (last - first) > 18.0)
      fail($sformatf("%0.2f cycles a subcarrier, the full rate is about 17",
                     window / clk_period / (last - first)));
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

    // a solved symbol is offered whatever sym_ready does
    if (sym_valid !== 1'b1)
      fail("backpressure: no symbol offered while sym_ready is 0");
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

    // STATUS and ERROR read at the first three hclk edges after a short fabric reset, with
    // RESET_SEEN and the status of a busy core behind the synchronizers
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(2);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_read_three(STATUS, ERROR, ERROR, values, 1'b1);
    if ((values[0] & CORE_RESET) !== CORE_RESET || (values[1] & RESET_SEEN) !== 32'h0)
      fail($sformatf("STATUS %h and ERROR %h at hclk edges 1 and 2 after hresetn", values[0], values[1]));
    ahb_write(CTRL, ENABLE);

    // the last snapshot counted symbols, and a fabric reset clears the counter registers
    ahb_read_three(SAT_INIT, SAT_UPDATE, SOLVES, values);
    if (values[0] !== 0 || values[1] !== 0 || values[2] !== 0)
      fail($sformatf("counter registers after a fabric reset that followed a snapshot: %0d %0d %0d",
                     values[0], values[1], values[2]));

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

  // ENABLE DROP AFTER AN IDLE CLOSE
  // Jobs of one RB whose first one or three subcarriers (A) are followed by B and C. A's buffer
  // closes after 64 idle cycles, B is taken into the other buffer just after that, and ENABLE
  // falls just after B's eight words are written, so that both buffers are closed at once and
  // ENABLE rises again while A may still be in its buffer. C follows once A and B are out.
  // ENABLE stays 0 for one to three hclk cycles and falls 0 to 3 clk cycles after B, which moves
  // both edges against clk. With fabric set, hresetn is low for one to three hclk cycles instead,
  // and ENABLE is written 1 in the first cycle after it.
  task automatic test_drop_after_close(bit fabric);
    int first_row;
    int first_subcarrier;
    int b_subcarrier;
    int job;
    realtime a_time;
    logic [31:0] got;
    bit error_response;
    string kind;
    string where;
    sym_mode = 0;
    kind = fabric ? "hresetn pulse" : "ENABLE drop";
    job = 100;
    for (int leading = 1; leading <= 3; leading += 2) begin
      for (int cycles = 1; cycles <= 3; cycles++) begin
        for (int lag = 0; lag <= 3; lag++) begin
          first_row = gram_pos;
          first_subcarrier = mf_pos;
          b_subcarrier = first_subcarrier + leading;
          where = $sformatf("%s of %0d hclk cycles %0d clk cycles after B, A of %0d", kind, cycles,
                            lag, leading);
          add_single_job(job, first_row, first_subcarrier, leading + 2);
          added_subcarriers += leading + 2;
          job++;

          // set, then A
          open_to(first_row + 8, first_subcarrier);
          wait_positions(first_row + 8, first_subcarrier, where);
          open_to(first_row + 8, b_subcarrier);
          wait_positions(first_row + 8, b_subcarrier, where);
          a_time = mf_time;

          // B offered 65 cycles after A
          while ($realtime - a_time < 63.5 * clk_period)
            @(posedge clk);
          open_to(first_row + 8, b_subcarrier + 1);
          wait_positions(first_row + 8, b_subcarrier + 1, where);

          // ENABLE low
          wait_clk(lag);
          if (fabric) begin
            @(negedge hclk);
            hresetn = 1'b0;
            wait_hclk(cycles);
            @(negedge hclk);
            hresetn = 1'b1;
            ahb_transfer(1'b1, CTRL, 3'd2, ENABLE, got, error_response, 1'b1);
            if (error_response)
              fail({where, ": write of ENABLE in the first cycle after hresetn got ERROR"});
          end else begin
            drop_enable(cycles);
          end

          // A and B leave without C
          wait_drain({where, ", A and B"}, 1'b0, 700.0 * clk_period);
          if (sym_pos != b_subcarrier + 1)
            fail($sformatf("%s: %0d of %0d symbols of A and B", where, sym_pos - first_subcarrier,
                           leading + 1));
          while ($realtime - a_time < 200.0 * clk_period)
            @(posedge clk);
          open_to(first_row + 8, b_subcarrier + 2);
          wait_positions(first_row + 8, b_subcarrier + 2, where);
          wait_drain({where, ", C"}, 1'b0, 700.0 * clk_period);
          if (sym_pos != b_subcarrier + 2)
            fail($sformatf("%s: %0d of %0d symbols of the job", where, sym_pos - first_subcarrier,
                           leading + 2));
        end
      end
    end
    check_idle(kind, 1'b1);
    check_counters(kind);
    check_flags(kind);
    quiet_end();
  endtask

  // ENABLE DROPS UNDER TRAFFIC
  // ENABLE is dropped for one hclk cycle every 0 to 60 clk cycles until both sources have sent
  // up to the given row and subcarrier, and every symbol is then awaited.
  task automatic drop_enable_until(int rows, int subcarriers, string where);
    int drops;
    bit dropping;
    drops = 0;
    dropping = 1'b1;
    open_to(rows, subcarriers);
    fork
      while (dropping) begin
        wait_clk(between(run_random, 0, 60));
        if (dropping) begin
          drop_enable(1);
          drops++;
        end
      end
      begin
        wait_positions(rows, subcarriers, where);
        dropping = 1'b0;
      end
    join
    $display("%s: %0d drops of ENABLE", where, drops);
    settle();
    wait_drain(where, 1'b1);
    if (sym_pos != subcarriers)
      fail($sformatf("%s: %0d symbols matched, expected %0d", where, sym_pos, subcarriers));
    check_idle(where, 1'b1);
  endtask

  // The jobs of the case's last checkpoint are sent again at the full rate. A checkpoint ends a
  // job and its set, so the copies pair with their own sets. Then jobs of one RB and 1 to 12
  // subcarriers come from a source that offers a beat in about one cycle of thirty. Its buffers
  // hold a few subcarriers each, closed by the drops and by 64 idle cycles, so both buffers often
  // hold subcarriers when ENABLE falls.
  task automatic test_enable_drops();
    int first_row;
    int first_subcarrier;
    int source_row;
    int source_subcarrier;
    int rows;
    int subcarriers;
    int sparse_row;
    int sparse_subcarrier;
    int sparse_subcarriers;
    int count;
    sym_mode = 0;

    // copies of the checkpoint's jobs
    first_row = gram_pos;
    first_subcarrier = mf_pos;
    source_row = cp_gram[checkpoints - 2];
    source_subcarrier = cp_mf[checkpoints - 2];
    rows = cp_gram[checkpoints - 1] - source_row;
    subcarriers = cp_mf[checkpoints - 1] - source_subcarrier;
    for (int n = 0; n < rows; n++)
      gram_mem[first_row + n] = gram_mem[source_row + n];
    for (int n = 0; n < subcarriers; n++) begin
      mf_mem[first_subcarrier + n] = mf_mem[source_subcarrier + n];
      mf_mem[first_subcarrier + n][275:260] = 16'(int'(mf_mem[source_subcarrier + n][275:260])
                                                  + first_row - source_row);
      sym_mem[first_subcarrier + n] = sym_mem[source_subcarrier + n];
    end

    // jobs of one RB behind them
    sparse_row = first_row + rows;
    sparse_subcarrier = first_subcarrier + subcarriers;
    sparse_subcarriers = 0;
    for (int job = 0; job < 24; job++) begin
      count = between(run_random, 1, 12);
      add_single_job(200 + job, sparse_row + 8 * job, sparse_subcarrier + sparse_subcarriers, count);
      sparse_subcarriers += count;
    end
    added_subcarriers += subcarriers + sparse_subcarriers;

    drop_enable_until(sparse_row, sparse_subcarrier, "ENABLE drops at the full rate");
    mf_gap = 97;
    drop_enable_until(sparse_row + 8 * 24, sparse_subcarrier + sparse_subcarriers,
                      "ENABLE drops with a sparse source");
    mf_gap = 0;
    check_counters("ENABLE drops");
    check_flags("ENABLE drops");
    quiet_end();
  endtask

  // The long set that starts this checkpoint is held back until its job has filled both
  // matched-filter buffers, after which mf_ready must stay 0. The set is then held again after
  // its 128th row, where it still looks like a whole set of 16 RBs.
  task automatic test_long_ahead(int checkpoint);
    int first_row;
    int first_subcarrier;
    sym_mode = 0;
    first_row = cp_gram[checkpoint - 1];
    first_subcarrier = cp_mf[checkpoint - 1];
    enable_core();
    clear_all();
    open_to(first_row, cp_mf[checkpoint]);
    wait_positions(first_row, first_subcarrier + 64, "long set held back");
    wait_clk(600);
    if (mf_pos != first_subcarrier + 64)
      fail($sformatf("%0d subcarriers accepted ahead of their Gram set, expected 64 (two buffers)",
                     mf_pos - first_subcarrier));
    if (mf_valid !== 1'b1)
      fail("the matched-filter source should be offering a beat while the long set is held back");
    if (sym_pos != first_subcarrier)
      fail($sformatf("%0d symbols of the job left before its long set arrived",
                     sym_pos - first_subcarrier));

    // held after row 128
    open_to(first_row + 128, cp_mf[checkpoint]);
    wait_positions(first_row + 128, first_subcarrier + 64, "long set up to its 128th row");
    wait_clk(600);
    if (gram_pos != first_row + 128 || gram_valid)
      fail($sformatf("the Gram source should pause after row 128 of the long set, at row %0d",
                     gram_pos - first_row));
    if (mf_pos != first_subcarrier + 64)
      fail($sformatf("%0d subcarriers accepted with 128 rows of their long set, expected 64",
                     mf_pos - first_subcarrier));
    if (sym_pos != first_subcarrier)
      fail($sformatf("%0d symbols of the job left after row 128 of its long set, before gram_last",
                     sym_pos - first_subcarrier));
    run_checkpoint(checkpoint, 1'b1, 1'b1);

    // the sources never wait on the rows of a long set past its 128th
    $display("rows past the 128th of a set: %0d accepted, %0d cycles waiting", long_rows,
             long_row_waits);
    if (long_rows == 0)
      fail("no Gram set longer than 128 rows was sent");
    if (long_row_waits != 0)
      fail($sformatf("rows past the 128th of a long set waited %0d cycles for gram_ready",
                     long_row_waits));
    quiet_end();
  endtask

  // SET_LONG belongs to the gram_last of a long set, so CLEAR held at 1 over rows 129 onwards and
  // released before the gram_last must not hide it.
  task automatic test_long_clear(int checkpoint);
    int first_row;
    int last_row;
    logic [31:0] got;
    string where;
    sym_mode = 0;
    first_row = cp_gram[checkpoint - 1];
    last_row = set_end(first_row, 0) - 1;
    where = $sformatf("long set of %0d rows with CLEAR at 1 from row 129 to row %0d",
                      last_row + 1 - first_row, last_row - first_row);
    enable_core();
    clear_all();

    // CLEAR reaches the core before row 129
    open_to(first_row + 128, cp_mf[checkpoint]);
    wait_positions(first_row + 128, cp_mf[checkpoint - 1], where);
    ahb_write(CTRL, ctrl_value | CLEAR);
    sat_init_sum = 0;
    sat_update_sum = 0;
    solves_sum = 0;
    flags_expected = 0;
    settle();

    // and leaves it before the gram_last
    open_to(last_row, cp_mf[checkpoint]);
    wait_positions(last_row, cp_mf[checkpoint - 1], where);
    ahb_write(CTRL, ctrl_value & ~CLEAR);
    settle();
    ahb_read(ERROR, got);
    if (got !== 32'h0)
      fail($sformatf("%s: ERROR reads %h before the gram_last, expected 0", where, got));

    open_to(last_row + 1, cp_mf[checkpoint]);
    wait_positions(last_row + 1, cp_mf[checkpoint - 1], where);
    settle();
    ahb_read(ERROR, got);
    if (got !== SET_LONG)
      fail($sformatf("%s: ERROR reads %h after the gram_last, expected %h (SET_LONG)", where, got,
                     SET_LONG));
    run_checkpoint(checkpoint, 1'b1, 1'b1);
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

  // A write to each read-only register gets ERROR, sets BUS_ERROR and changes nothing else.
  // Write data with CLEAR and SNAP set and ENABLE clear shows a write that reached CTRL.
  task automatic check_read_only_writes(input logic [31:0] wdata, input string where);
    logic [31:0] previous [6];
    string what;
    for (logic [11:0] address = STATUS; address <= SOLVES; address += 4) begin
      what = $sformatf("%s, write to read-only %h", where, address);
      if (flags_expected & BUS_ERROR)
        clear_all();
      settle();
      read_registers(previous);
      if (previous[2] & BUS_ERROR)
        fail($sformatf("%s: BUS_ERROR already set", what));
      expect_error(1'b1, address, 3'd2, wdata, what);
      expect_no_effect(previous, what);
    end
  endtask

  // An erroring transfer followed at once by a valid one, which takes the edge that ends the
  // second ERROR cycle. The next address is held through the first ERROR cycle, and then
  // offered only in the second.
  task automatic check_error_then_next();
    bit bad_write [4];
    logic [11:0] bad_address [4];
    logic [2:0] bad_size [4];
    logic [31:0] previous [6];
    logic [31:0] toggled;
    string what;
    bad_write = '{1'b1, 1'b1, 1'b0, 1'b1};
    bad_address = '{ERROR, CTRL, 12'h018, 12'h002};
    bad_size = '{3'd2, 3'd1, 3'd2, 3'd2};
    for (int late = 0; late < 2; late++) begin
      for (int n = 0; n < 4; n++) begin
        what = $sformatf("%s %h hsize %0d, then at once with the next address %s",
                         bad_write[n] ? "write to" : "read of", bad_address[n], bad_size[n],
                         late ? "in the second ERROR cycle" : "held");

        // a write that must take effect
        clear_all();
        toggled = ctrl_value ^ ENABLE;
        batch_clear(late);
        batch_add(bad_write[n], bad_address[n], 32'hFFFF_FFFE, bad_size[n]);
        batch_add(1'b1, CTRL, toggled);
        batch_run();
        if (!batch_error[0])
          fail($sformatf("%s a write to CTRL: the first got OKAY", what));
        if (batch_error[1])
          fail($sformatf("%s a write to CTRL: the write got ERROR", what));
        expect_read(CTRL, toggled);
        expect_bus_error(1'b1, {what, " a write to CTRL"});
        if (!(ctrl_value & ENABLE))
          enable_core();

        // reads with their data
        clear_all();
        settle();
        read_registers(previous);
        batch_clear(late);
        batch_add(bad_write[n], bad_address[n], 32'h0, bad_size[n]);
        batch_add(1'b0, ERROR);
        batch_add(bad_write[n], bad_address[n], 32'h0, bad_size[n]);
        batch_add(1'b0, CTRL);
        batch_add(bad_write[n], bad_address[n], 32'h0, bad_size[n]);
        batch_add(1'b0, SOLVES);
        batch_run();
        for (int k = 0; k < 6; k += 2) begin
          if (!batch_error[k])
            fail($sformatf("%s a read of %h: the first got OKAY", what, batch_address[k + 1]));
          if (batch_error[k + 1])
            fail($sformatf("%s a read of %h: the read got ERROR", what, batch_address[k + 1]));
        end
        if (batch_rdata[1] !== (previous[2] | BUS_ERROR))
          fail($sformatf("%s a read of ERROR: %h, expected %h with BUS_ERROR", what, batch_rdata[1],
                         previous[2] | BUS_ERROR));
        if (batch_rdata[3] !== previous[0])
          fail($sformatf("%s a read of CTRL: %h, expected %h", what, batch_rdata[3], previous[0]));
        if (batch_rdata[5] !== previous[5])
          fail($sformatf("%s a read of SOLVES: %h, expected %h", what, batch_rdata[5], previous[5]));
      end
    end
  endtask

  // CLEAR acts on BUS_ERROR at the edge after the data phase of its write.
  task automatic check_clear_against_error();
    string what;

    // an error taken at the edge where a one-cycle CLEAR acts wins over it
    for (int n = 0; n < 2; n++) begin
      what = n == 0 ? "write to STATUS" : "read of 018";
      clear_all();
      batch_clear();
      batch_add(1'b1, CTRL, ENABLE | CLEAR);
      batch_add(1'b1, CTRL, ENABLE);
      batch_add(n == 0, n == 0 ? STATUS : 12'h018);
      batch_run();
      if (batch_error[0] || batch_error[1] || !batch_error[2])
        fail($sformatf("CLEAR against a %s: responses %b %b %b, expected OKAY OKAY ERROR", what,
                       batch_error[0], batch_error[1], batch_error[2]));
      expect_bus_error(1'b1, $sformatf("%s at the edge where CLEAR acts", what));
    end

    // the same CLEAR without an error clears BUS_ERROR
    batch_clear();
    batch_add(1'b1, CTRL, ENABLE | CLEAR);
    batch_add(1'b1, CTRL, ENABLE);
    batch_run();
    expect_bus_error(1'b0, "CLEAR for one cycle");

    // an error taken one edge before CLEAR acts is cleared by it
    batch_clear();
    batch_add(1'b1, CTRL, ENABLE | CLEAR);
    batch_add(1'b1, SAT_UPDATE);
    batch_add(1'b1, CTRL, ENABLE);
    batch_run();
    if (batch_error[0] || !batch_error[1] || batch_error[2])
      fail($sformatf("error before CLEAR acts: responses %b %b %b, expected OKAY ERROR OKAY",
                     batch_error[0], batch_error[1], batch_error[2]));
    expect_bus_error(1'b0, "error taken the edge before CLEAR acts");

    // reads of ERROR after a CLEAR write see BUS_ERROR up to the edge where CLEAR acts
    expect_error(1'b1, SAT_INIT, 3'd2, 32'h0, "write to SAT_INIT before CLEAR");
    batch_clear();
    batch_add(1'b1, CTRL, ENABLE | CLEAR);
    batch_add(1'b0, ERROR);
    batch_add(1'b0, ERROR);
    batch_add(1'b0, ERROR);
    batch_add(1'b1, CTRL, ENABLE);
    batch_run();
    if (batch_rdata[1][4] !== 1'b1 || batch_rdata[2][4] !== 1'b1 || batch_rdata[3][4] !== 1'b0)
      fail($sformatf("reads of ERROR after a CLEAR write: BUS_ERROR %b %b %b, expected 1 1 0",
                     batch_rdata[1][4], batch_rdata[2][4], batch_rdata[3][4]));

    // CLEAR held at 1 keeps BUS_ERROR at 0, even for a read right after the ERROR response
    ahb_write(CTRL, ENABLE | CLEAR);
    for (int late = 0; late < 2; late++) begin
      batch_clear(late);
      batch_add(1'b1, SOLVES);
      batch_add(1'b0, ERROR);
      batch_add(1'b0, STATUS, 32'h0, 3'd0);
      batch_add(1'b0, ERROR);
      batch_run();
      if (!batch_error[0] || batch_error[1] || !batch_error[2] || batch_error[3])
        fail($sformatf("errors while CLEAR is 1: responses %b %b %b %b, expected %s",
                       batch_error[0], batch_error[1], batch_error[2], batch_error[3],
                       "ERROR OKAY ERROR OKAY"));
      if (batch_rdata[1][4] !== 1'b0 || batch_rdata[3][4] !== 1'b0)
        fail($sformatf("errors while CLEAR is 1: BUS_ERROR read %b and %b, expected 0",
                       batch_rdata[1][4], batch_rdata[3][4]));
    end
    expect_bus_error(1'b0, "errors while CLEAR is 1");
    ahb_write(CTRL, ENABLE);
    expect_bus_error(1'b0, "after CLEAR fell");
    clear_all();
  endtask

  // hresetn clears BUS_ERROR, and a core reset leaves it alone.
  task automatic check_bus_error_resets();
    logic [31:0] got;
    bit error_response;

    // a transfer offered while hresetn is low is not taken
    expect_error(1'b1, SAT_INIT, 3'd2, 32'h0, "write to SAT_INIT before hresetn");
    expect_bus_error(1'b1, "before hresetn");
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_address(1'b1, STATUS, 3'd2, TRANS_NONSEQ);
    hwdata = 32'h0;
    for (int n = 0; n < 3; n++) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("write to STATUS while hresetn is low: hreadyout %b hresp %b", hreadyout,
                       hresp));
    end
    hresetn = 1'b1;
    ahb_idle();
    expect_bus_error(1'b0, "after hresetn");

    // a write to a read-only register in the first cycle after hresetn rises
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(2);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b1, SOLVES, 3'd2, 32'h0, got, error_response, 1'b1);
    if (!error_response)
      fail("write to SOLVES in the first cycle after hresetn rose: OKAY, expected ERROR");
    expect_bus_error(1'b1, "write to SOLVES in the first cycle after hresetn rose");
    expect_read(CTRL, 32'h0);
    enable_core();

    // BUS_ERROR at 1 stays through a core reset; a write to STATUS in the first cycle after
    // rst_n rises
    fork
      core_reset_at(0.3, 24, 0.4, 0);
      begin
        wait (rst_n === 1'b0);
        wait_hclk(2);
        expect_bus_error(1'b1, "in a core reset");
        wait (rst_n === 1'b1);
        expect_error(1'b1, STATUS, 3'd2, 32'hFFFF_FFFF,
                     "write to STATUS in the first cycle after rst_n rose");
      end
    join
    check_flags("after a core reset with BUS_ERROR set");

    // BUS_ERROR at 0 stays through a core reset; a write to ERROR in the first cycle after the
    // core leaves reset, which keeps RESET_SEEN
    clear_all();
    fork
      core_reset_at(0.3, 24, 0.4, 0);
      begin
        wait (rst_n === 1'b0);
        wait_hclk(2);
        expect_bus_error(1'b0, "in a core reset");
      end
    join
    expect_error(1'b1, ERROR, 3'd2, 32'h0,
                 "write to ERROR in the first cycle after a core reset ended");
    check_flags("write to ERROR after a core reset");
  endtask

  // A write to a read-only register that is not taken gets no response of its own. The address
  // phase is held for two cycles, then the bus goes IDLE with write data on it.
  task automatic check_untaken_writes();
    string kinds [4];
    string what;
    kinds = '{"IDLE", "BUSY", "hsel 0", "hready 0 and hsel 1"};
    for (int n = 0; n < 4; n++) begin
      what = $sformatf("%s, write to %h", kinds[n], n == 2 ? ERROR : STATUS);
      clear_all();
      @(negedge hclk);
      ahb_address(1'b1, n == 2 ? ERROR : STATUS, 3'd2,
                  n == 0 ? TRANS_IDLE : (n == 1 ? TRANS_BUSY : TRANS_NONSEQ));
      hsel = n != 2;
      hready_hold = n == 3;
      for (int cycle = 1; cycle <= 3; cycle++) begin
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("%s: hreadyout %b hresp %b in cycle %0d, expected 1 and 0", what,
                         hreadyout, hresp, cycle));
        hwdata = 32'hFFFF_FFFF;
        if (cycle == 2) begin
          ahb_idle();
          hready_hold = 1'b0;
        end
      end
      hwdata = 32'h0;
      expect_bus_error(1'b0, what);
      expect_read(CTRL, ctrl_value);
    end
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

    // writes to read-only registers get ERROR (ECO 1; release 1.1 ignored them with OKAY)
    check_read_only_writes(32'hFFFF_FFFF, "before traffic");

    // narrow, misaligned and unmapped transfers get ERROR, set BUS_ERROR and have no effect
    bad_sizes = '{0, 1, 3, 4};
    foreach (bad_sizes[n]) begin
      clear_all();
      ahb_transfer(1'b1, CTRL, 3'(bad_sizes[n]), 32'h0, got, error_response);
      if (!error_response)
        fail($sformatf("write with hsize %0d got OKAY", bad_sizes[n]));
      expect_bus_error(1'b1, $sformatf("write with hsize %0d", bad_sizes[n]));
      clear_all();
      ahb_transfer(1'b0, STATUS, 3'(bad_sizes[n]), 32'h0, got, error_response);
      if (!error_response)
        fail($sformatf("read with hsize %0d got OKAY", bad_sizes[n]));
      expect_bus_error(1'b1, $sformatf("read with hsize %0d", bad_sizes[n]));
    end
    bad_addresses = '{12'h001, 12'h002, 12'h006, 12'h018, 12'h100, 12'hFFC};
    foreach (bad_addresses[n]) begin
      clear_all();
      ahb_transfer(1'b1, bad_addresses[n], 3'd2, 32'h0, got, error_response);
      if (!error_response)
        fail($sformatf("write to %h got OKAY", bad_addresses[n]));
      expect_bus_error(1'b1, $sformatf("write to %h", bad_addresses[n]));
      clear_all();
      ahb_transfer(1'b0, bad_addresses[n], 3'd2, 32'h0, got, error_response);
      if (!error_response)
        fail($sformatf("read of %h got OKAY", bad_addresses[n]));
      expect_bus_error(1'b1, $sformatf("read of %h", bad_addresses[n]));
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
    check_untaken_writes();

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

    // the rest of the traffic, then bus errors with the counters held in their registers
    wait_streams(0, 200000.0);
    wait_drain("ahb", 1'b1);
    check_read_only_writes(32'hFFFF_FFFE, "after traffic");
    check_error_then_next();
    check_clear_against_error();
    check_bus_error_resets();

    // a clean count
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

  // The gram_last of a long set is transferred at edge 1, 2 or 3 of a core reset. The core is
  // reset at edge 4, after the set's event, and must come out with no set flag raised. A pulse
  // sampled low at one edge resets the core at edge 4 alone.
  task automatic test_long_reset(int first);
    int edges [5];
    int low_edges [5];
    int last_row;
    logic [31:0] got;
    string where;
    edges = '{3, 3, 2, 1, 3};
    low_edges = '{1, 2, 2, 2, 6};
    sym_mode = 0;
    for (int n = 0; n < 5; n++) begin
      where = $sformatf("long set, gram_last at reset edge %0d, rst_n low for %0d edges", edges[n],
                        low_edges[n]);
      next_segment(first + n);
      if (n > 0)
        rearm();
      clear_all();

      // every row but the gram_last
      last_row = set_end(cp_gram[first + n - 1], 0) - 1;
      open_to(last_row, mf_pos);
      wait_positions(last_row, mf_pos, where);
      wait_clk(4);

      // the gram_last is offered after the second edge from here and transferred at the third,
      // which is reset edge edges[n]
      gram_last_edge = -1;
      fork
        begin
          wait_clk(3 - edges[n]);
          core_reset_at(0.3, low_edges[n], 0.4, 0);
        end
        begin
          wait_clk(2);
          @(negedge clk);
          gram_limit = last_row + 1;
        end
      join
      if (gram_last_edge != edges[n])
        fail($sformatf("%s: the gram_last was transferred at reset edge %0d (-1 for never)", where,
                       gram_last_edge));

      // no set flag once the core is out of reset
      wait_clk(8);
      settle();
      ahb_read(ERROR, got);
      $display("%s: ERROR %h after the reset", where, got);
      if (low_edges[n] == 1 && got === SET_LONG) begin
        // A pulse this short may have no effect, and then the set was taken whole. A full
        // reset clears it before the next round.
        $display("%s: the pulse had no effect", where);
        core_reset_at(0.3, 6, 0.4, 0);
        settle();
      end else if (got !== flags_expected) begin
        fail($sformatf("%s: ERROR reads %h after the core reset, expected %h (RESET_SEEN alone)",
                       where, got, flags_expected));
      end
      wait_status(ARMED | IDLE | CORE_RESET | SET_OPEN | JOB_OPEN, IDLE, 8, where);
    end

    // a whole job after the last of these resets
    next_segment(first + 5);
    rearm();
    run_checkpoint(first + 5, 1'b1);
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

  // COUNT_WRAP RUN
  // The first job of the case is sent again and again from a quiet point. Every job of a case
  // has its own Gram set, so a job sent again after its set gives the same symbols.
  int wrap_rows;
  int wrap_subcarriers;
  logic [31:0] read_values [READS];

  task automatic restart_job();
    @(negedge clk);
    gram_stop = 1'b1;
    mf_stop = 1'b1;
    gram_abort = 1'b1;
    mf_abort = 1'b1;
    @(negedge clk);
    gram_pos = 0;
    mf_pos = 0;
    sym_pos = 0;
    gram_limit = 0;
    mf_limit = 0;
    gram_in_set = 0;
    sym_blocked = 1'b0;
  endtask

  task automatic send_job(int subcarriers, string where);
    open_to(wrap_rows, subcarriers);
    wait_positions(wrap_rows, subcarriers, where);
  endtask

  task automatic drain_job(string where);
    wait_drain(where, 1'b0, 40000.0);
    if (sym_pos != mf_pos)
      fail($sformatf("%s: %0d of %0d symbols out", where, sym_pos, mf_pos));
  endtask

  // The first symbol waits on the stream, and those behind it have time to be solved.
  task automatic hold_symbols(int subcarriers, string where);
    int waited;
    restart_job();
    sym_mode = 2;
    send_job(subcarriers, where);
    waited = 0;
    while (sym_valid !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (sym_valid !== 1'b1)
      fail($sformatf("%s: no symbol held on the stream", where));
    wait_clk(300);
  endtask

  // Asked for just after a falling clk edge.
  task automatic deposit(bit [2:0] mask, logic [31:0] values [3], int kind = 1, int edges = 1);
    if (!deposit_ready) begin
      fail("counter deposits need the top module of the wrap run");
      finish_run();
    end
    deposit_mask = mask;
    deposit_value = values;
    deposit_kind = kind;
    deposit_edges = edges;
    deposit_request = 1'b1;
    wait (!deposit_request);
  endtask

  // With no event at the deposit's edge, so the model keeps counting from the values.
  task automatic deposit_quiet(bit [2:0] mask, logic [31:0] values [3]);
    @(negedge clk);
    deposit(mask, values);
    for (int counter = 0; counter < 3; counter++)
      if (mask[counter])
        count_start[counter] = values[counter] - (count_value(counter) - count_start[counter]);
  endtask

  task automatic read_error_each_cycle();
    ahb_mode = 1;
    request_aligned = 1'b0;
    request_count = READS;
    for (int n = 0; n < READS; n++)
      request_address[n] = ERROR;
    ahb_go = 1'b1;
    wait (!ahb_go);
    for (int n = 0; n < READS; n++)
      read_values[n] = reply_data[n];
  endtask

  // Deposits read back, and CLEAR zeroes counters at all ones without a wrap.
  task automatic wrap_deposits();
    logic [31:0] values [3];
    values = '{32'hA5C3_0FF0, 32'h5A3C_F00F, 32'h0FF0_A5C3};
    deposit_quiet(3'b111, values);
    check_counters("counters deposited");
    values = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    deposit_quiet(3'b111, values);
    check_counters("counters deposited at all ones");
    check_flags("counters deposited at all ones");
    clear_all();
    check_counters("counters at all ones cleared");
  endtask

  // SOLVES steps for a symbol at a known time, so reads around it show the flag's delay.
  // Symbol 0 takes SOLVES to all ones and symbol 1 wraps it.
  task automatic wrap_solves(int round);
    logic [31:0] values [3];
    realtime wrap_edge;
    int early;
    int late;
    int first_set;
    logic [31:0] got;
    int cleared;
    string where;
    where = $sformatf("SOLVES wrap %0d", round);
    cleared = 0;
    hold_symbols(3, where);
    values = '{32'h0, 32'h0, 32'hFFFF_FFFE};
    deposit_quiet(3'b100, values);

    fork
      read_error_each_cycle();
      begin
        wait_hclk(3 + round);
        wait_clk(between(run_random, 0, 3));
        @(negedge clk);
        sym_mode = 0;
      end
    join

    // reads taken up to the symbol's edge see 0, and reads from solve_delay() after it see 1
    wrap_edge = sym_time[1];
    early = 0;
    late = 0;
    first_set = -1;
    if (sym_pos < 2 || reply_time[READS - 1] < wrap_edge + solve_delay())
      fail($sformatf("%s: the reads did not cover the wrap", where));
    for (int n = 0; n < READS; n++) begin
      if (reply_time[n] <= wrap_edge && read_values[n][5])
        early++;
      if (reply_time[n] >= wrap_edge + solve_delay() && !read_values[n][5])
        late++;
      if (read_values[n][5] && first_set < 0)
        first_set = n;
      if (!read_values[n][5] && first_set >= 0)
        fail($sformatf("%s: COUNT_WRAP fell to 0 without a CLEAR", where));
    end
    if (early > 0)
      fail($sformatf("%s: COUNT_WRAP read 1 in %0d reads taken up to the symbol's edge", where,
                     early));
    if (late > 0)
      fail($sformatf("%s: COUNT_WRAP read 0 in %0d reads taken %0.3f ns or more after the symbol",
                     where, late, solve_delay()));
    if (first_set >= 0)
      $display("%s: COUNT_WRAP first read 1 %0.3f ns after the symbol's edge (bound %0.3f ns)",
               where, reply_time[first_set] - wrap_edge, solve_delay());

    // the rest of the job; SOLVES reads its wrapped value
    send_job(wrap_subcarriers, where);
    drain_job(where);
    flags_expected |= COUNT_WRAP;
    check_counters(where);
    check_flags(where);
    $display("%s: SOLVES reads %0d", where, count_value(2));

    // the flag stays set while the counters count on
    if (round == 0) begin
      restart_job();
      fork
        begin
          send_job(wrap_subcarriers, {where, ", job again"});
          drain_job({where, ", job again"});
        end
        for (int n = 0; n < 12; n++) begin
          wait_hclk(25);
          ahb_read(ERROR, got);
          cleared += !got[5];
        end
      join
      if (cleared > 0)
        fail($sformatf("%s: COUNT_WRAP read 0 in %0d of 12 reads while the job ran again", where,
                       cleared));
      check_counters({where, ", job again"});
      check_flags({where, ", job again"});
    end
    clear_all();
  endtask

  // A counter with one bit at 0 and the rest at 1 steps without a wrap. Subcarrier k steps the
  // counters whose bit k is 0, the saturation counters only where their steps cannot carry past
  // bit k.
  task automatic wrap_walking_zero();
    logic [31:0] values [3];
    bit [2:0] mask;
    string where;
    where = "one bit at 0";
    restart_job();
    sym_mode = 0;
    for (int bit_index = 0; bit_index < 32 && bit_index < wrap_subcarriers; bit_index++) begin
      mask = 3'b100;
      values = '{32'h0, 32'h0, ~(32'h1 << bit_index)};
      for (int counter = 0; counter < 2; counter++)
        if (bit_index >= 5 || saturations(counter, bit_index) < (1 << bit_index)) begin
          mask[counter] = 1'b1;
          values[counter] = ~(32'h1 << bit_index);
        end
      deposit_quiet(mask, values);
      send_job(bit_index + 1, where);
      drain_job(where);
    end
    check_counters(where);
    check_flags(where);
    send_job(wrap_subcarriers, where);
    drain_job(where);
    clear_all();
  endtask

  // Subcarrier 0 takes the counter to all ones and subcarrier 1 wraps it.
  task automatic wrap_saturations(int counter);
    logic [31:0] values [3];
    string name;
    string where;
    if (counter == 0)
      name = "SAT_INIT";
    else
      name = "SAT_UPDATE";
    where = {name, " wrap"};
    if (saturations(counter, 0) == 0 || saturations(counter, 1) == 0)
      fail($sformatf("%s: the first two subcarriers of the case must saturate", where));
    restart_job();
    sym_mode = 0;
    values = '{32'h0, 32'h0, 32'h0};
    values[counter] = 32'hFFFF_FFFF - 32'(saturations(counter, 0));
    deposit_quiet(3'b001 << counter, values);
    send_job(1, where);
    drain_job(where);
    check_counters({where, ", at all ones"});
    check_flags({where, ", at all ones"});
    send_job(2, where);
    drain_job(where);
    flags_expected |= COUNT_WRAP;
    check_counters(where);
    check_flags(where);
    $display("%s: %s reads %0d", where, name, count_value(counter));
    send_job(wrap_subcarriers, where);
    drain_job(where);
    check_counters({where, ", whole job"});
    check_flags({where, ", whole job"});
    clear_all();
  endtask

  // The synchronizer is cleared by hresetn and the core's flag is not.
  task automatic wrap_fabric_reset();
    logic [31:0] values [3];
    logic [31:0] got [6];
    string where;
    where = "COUNT_WRAP across hresetn";
    restart_job();
    sym_mode = 0;
    values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
    deposit_quiet(3'b100, values);
    send_job(2, where);
    drain_job(where);
    flags_expected |= COUNT_WRAP;
    check_flags({where, ", before"});

    // reads taken at the first six hclk edges after hresetn rises
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(3);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_address(1'b0, ERROR, 3'd2, TRANS_NONSEQ);
    hwdata = 32'h0;
    for (int n = 0; n < 6; n++) begin
      @(negedge hclk);
      got[n] = hrdata;
      if (n == 5)
        ahb_idle();
    end
    for (int n = 0; n < 6; n++) begin
      if (n < 2 && got[n] !== 32'h0)
        fail($sformatf("%s: read at hclk edge %0d reads %h, expected 0", where, n + 1, got[n]));
      if (n >= 2 && got[n] !== flags_expected)
        fail($sformatf("%s: read at hclk edge %0d reads %h, expected %h", where, n + 1, got[n],
                       flags_expected));
    end
    $display("%s: ERROR at hclk edges 1 to 6: %h %h %h %h %h %h", where, got[0], got[1], got[2],
             got[3], got[4], got[5]);
    enable_core();
    check_flags({where, ", after"});

    // the core's counters were kept too
    send_job(wrap_subcarriers, where);
    drain_job(where);
    check_counters({where, ", after"});
    check_flags({where, ", after"});
    clear_all();
  endtask

  // An hclk edge inside the clk cycle that follows a given clk edge.
  function automatic bit hclk_edge_after(realtime wrap_edge);
    realtime next;
    next = hclk_rise;
    while (next > wrap_edge)
      next -= HCLK_PERIOD;
    while (next <= wrap_edge)
      next += HCLK_PERIOD;
    return next - wrap_edge > 0.05 && next - wrap_edge < clk_period - 0.05;
  endfunction

  task automatic hold_clear();
    counts_known = 1'b0;
    ahb_write(CTRL, ctrl_value | CLEAR);
    flags_expected = 0;
    settle();
    expect_read(ERROR, 32'h0);
  endtask

  task automatic end_clear(string where);
    ahb_write(CTRL, ctrl_value & ~CLEAR);
    sat_init_sum = 0;
    sat_update_sum = 0;
    solves_sum = 0;
    for (int counter = 0; counter < 3; counter++)
      count_start[counter] = 32'h0;
    counts_known = 1'b1;
    settle();
    check_counters(where);
    check_flags(where);
  endtask

  // With CLEAR at 1 in the core, SOLVES is deposited at all ones so that it steps from there
  // lag edges after the edge that takes a symbol. Lags 0 to 2 cover a step at any of the first
  // three edges from the symbol's. CLEAR wins there, and a flag set for that cycle alone would
  // still reach a read, because an hclk edge is placed inside the cycle after the step.
  task automatic wrap_against_clear(int lag);
    logic [31:0] values [3];
    realtime symbol_edge;
    int tries;
    string where;
    where = $sformatf("SOLVES wrap against CLEAR, step %0d edges after the symbol's", lag);
    hold_symbols(2, where);
    hold_clear();
    values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
    fork
      read_error_each_cycle();
      begin
        wait_hclk(4);
        tries = 0;
        @(negedge clk);
        while (!hclk_edge_after($realtime + (1.5 + lag) * clk_period) && tries < 20) begin
          @(negedge clk);
          tries++;
        end
        sym_mode = 0;
        repeat (lag)
          @(negedge clk);
        deposit(3'b100, values);
      end
    join
    symbol_edge = deposit_edge + (1 - lag) * clk_period;
    if (sym_pos < 1 || sym_time[0] < symbol_edge - 0.001 || sym_time[0] > symbol_edge + 0.001)
      fail($sformatf("%s: the symbol was not taken at the planned edge", where));
    if (!hclk_edge_after(symbol_edge + lag * clk_period))
      fail($sformatf("%s: no hclk edge in the cycle after the step", where));
    for (int n = 0; n < READS; n++)
      if (read_values[n] !== 32'h0) begin
        fail($sformatf("%s: ERROR read %h %0.3f ns after the symbol's edge", where, read_values[n],
                       reply_time[n] - symbol_edge));
        break;
      end
    send_job(wrap_subcarriers, where);
    drain_job(where);
    end_clear(where);
  endtask

  // SAT_INIT and SAT_UPDATE at all ones at every other edge while CLEAR is 1 and the job
  // saturates, so that many saturations come at an edge with the counter at all ones.
  task automatic wrap_series_against_clear();
    logic [31:0] values [3];
    int ones;
    string where;
    where = "SAT_INIT and SAT_UPDATE at all ones against CLEAR";
    restart_job();
    sym_mode = 0;
    hold_clear();
    values = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0};
    ones = 0;
    fork
      begin
        send_job(wrap_subcarriers, where);
        drain_job(where);
      end
      begin
        wait (mf_pos > 0);
        @(negedge clk);
        deposit(3'b011, values, 2, 400);
      end
      begin
        wait (mf_pos > 0);
        while (deposit_request || sym_pos < wrap_subcarriers) begin
          read_error_each_cycle();
          for (int n = 0; n < READS; n++)
            ones += read_values[n][5];
        end
      end
    join
    if (ones > 0)
      fail($sformatf("%s: COUNT_WRAP read 1 in %0d reads", where, ones));
    end_clear(where);
  endtask

  // The held symbol is taken at reset edge 2 with SOLVES at all ones, and all three counters
  // are at all ones ahead of edge 4, where the core is reset.
  task automatic wrap_against_core_reset();
    logic [31:0] values [3];
    int symbols;
    string where;
    where = "wrap against a core reset";
    hold_symbols(12, where);
    counts_known = 1'b0;
    symbols = sym_total;
    fork
      core_reset_at(0.3, 24, 0.4, 0);
      begin
        wait (rst_n === 1'b0);
        @(negedge clk);
        sym_mode = 0;
        values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
        deposit(3'b100, values);
        if (deposit_edge < fall_edge_time - 0.001 || deposit_edge > fall_edge_time + 0.001)
          fail($sformatf("%s: SOLVES deposit not at reset edge 1", where));
        @(negedge clk);
        values = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
        deposit(3'b111, values);
        if (deposit_edge > fall_edge_time + 2.0 * clk_period + 0.001)
          fail($sformatf("%s: deposit at all ones after reset edge 3", where));
      end
    join
    if (sym_total - symbols < 1 || sym_total - symbols > 2)
      fail($sformatf("%s: %0d symbols taken in the reset, expected 1 or 2 (edges 2 and 3)", where,
                     sym_total - symbols));
    sym_mode = 0;
    wait_clk(40);
    settle();
    wait_status(ARMED | IDLE | CORE_RESET, IDLE, 8, where);
    check_flags(where);
    check_counters(where);
    clear_all();
    rearm();
  endtask

  // The job is sent once to find an edge at which two counters step, and then again with those
  // counters deposited so that both wrap there.
  task automatic wrap_two_counters();
    logic [31:0] values [3];
    bit [2:0] together;
    int events [3];
    realtime first;
    string where;
    where = "two counters wrap at one edge";
    sym_mode = 0;
    restart_job();
    values = '{32'h0, 32'h0, 32'h0};
    fork
      begin
        @(negedge clk);
        deposit(3'b111, values, 3, 3000);
      end
      begin
        send_job(wrap_subcarriers, where);
        drain_job(where);
      end
    join
    together = deposit_together;
    events = deposit_events;
    if ($countones(together) < 2) begin
      fail($sformatf("%s: no edge of the job steps two counters", where));
      return;
    end
    $display("%s: counters %b step together at steps %0d %0d %0d", where, together, events[0],
             events[1], events[2]);

    clear_all();
    restart_job();
    for (int counter = 0; counter < 3; counter++)
      values[counter] = 32'h0 - 32'(events[counter]);
    deposit_quiet(together, values);
    deposit_wrap_time = '{0.0, 0.0, 0.0};
    send_job(wrap_subcarriers, where);
    drain_job(where);
    first = 0.0;
    for (int counter = 0; counter < 3; counter++) begin
      if (!together[counter])
        continue;
      if (deposit_wrap_time[counter] == 0.0)
        fail($sformatf("%s: counter %0d did not wrap", where, counter));
      else if (first == 0.0)
        first = deposit_wrap_time[counter];
      else if (deposit_wrap_time[counter] != first)
        fail($sformatf("%s: counter %0d wrapped %0.3f ns from the other", where, counter,
                       deposit_wrap_time[counter] - first));
    end
    flags_expected |= COUNT_WRAP;
    check_counters(where);
    check_flags(where);
    clear_all();
  endtask

  task automatic expect_word(string where, logic [11:0] address, logic [31:0] value);
    logic [31:0] got;
    ahb_read(address, got);
    if (got !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, got, value));
  endtask

  // READ SELECT
  // With COUNT_WRAP at 1 in the core and its synchronizer, only an OKAY read of ERROR returns it.
  task automatic wrap_read_select();
    logic [31:0] values [3];
    string kinds [4];
    string what;
    string where;
    where = "read select with COUNT_WRAP at 1";

    // COUNT_WRAP set, with the job still open
    restart_job();
    sym_mode = 0;
    values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
    deposit_quiet(3'b100, values);
    send_job(2, where);
    drain_job(where);
    flags_expected |= COUNT_WRAP;
    check_flags(where);
    expect_word(where, CTRL, ctrl_value);
    expect_word(where, STATUS, ARMED | IDLE | JOB_OPEN);

    // every erroring read of 0x008 to 0x00B: both ERROR cycles and the cycle after carry no data
    for (logic [11:0] address = ERROR; address <= ERROR + 12'd3; address++) begin
      for (int size = 0; size < 8; size++) begin
        if (address == ERROR && size == 2)
          continue;
        what = $sformatf("%s, read of %h with hsize %0d", where, address, size);
        @(negedge hclk);
        ahb_address(1'b0, address, 3'(size), TRANS_NONSEQ);
        for (int cycle = 1; cycle <= 3; cycle++) begin
          @(negedge hclk);
          ahb_idle();
          if (hreadyout !== 1'(cycle > 1) || hresp !== 1'(cycle < 3) || hrdata !== 32'h0)
            fail($sformatf("%s: hreadyout %b hresp %b hrdata %h in cycle %0d, expected %0d %0d 0",
                           what, hreadyout, hresp, hrdata, cycle, cycle > 1, cycle < 3));
        end
        note_bus_error();
      end
    end

    // reads of ERROR that are not taken
    kinds = '{"IDLE", "BUSY", "hsel 0", "hready 0"};
    for (int n = 0; n < 4; n++) begin
      what = $sformatf("%s, %s read of %h", where, kinds[n], ERROR);
      @(negedge hclk);
      ahb_address(1'b0, ERROR, 3'd2, n == 0 ? TRANS_IDLE : (n == 1 ? TRANS_BUSY : TRANS_NONSEQ));
      hsel = n != 2;
      hready_hold = n == 3;
      for (int cycle = 1; cycle <= 3; cycle++) begin
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
          fail($sformatf("%s: hreadyout %b hresp %b hrdata %h in cycle %0d, expected 1 0 0", what,
                         hreadyout, hresp, hrdata, cycle));
        if (cycle == 2) begin
          ahb_idle();
          hready_hold = 1'b0;
        end
      end
    end

    // the rest of the job closes it
    send_job(wrap_subcarriers, where);
    drain_job(where);
    settle();
    expect_word(where, STATUS, ARMED | IDLE);
    expect_word(where, CTRL, ctrl_value);

    // counter words with bit 5 at 0 and at 1
    values = '{32'hA5C3_0FC0, 32'h5A3C_F01F, 32'h0FF0_A5C5};
    deposit_quiet(3'b111, values);
    check_counters({where, ", counters with bit 5 at 0"});
    values = '{32'hA5C3_0FE0, 32'h5A3C_F03F, 32'h0FF0_A5E5};
    deposit_quiet(3'b111, values);
    check_counters({where, ", counters with bit 5 at 1"});
    check_flags(where);
    clear_all();
  endtask

  // The first clk edge after a given time.
  function automatic realtime next_clk_edge(realtime after);
    return clk_rise + $floor((after - clk_rise) / clk_period + 1.0) * clk_period;
  endfunction

  function automatic bit near_clk_edge(realtime moment);
    realtime next;
    next = next_clk_edge(moment);
    return next - moment < 0.05 || moment - (next - clk_period) < 0.05;
  endfunction

  // A write driven at the second falling hclk edge after this task returns is taken at write_edge.
  // The next two rising hclk edges, at which CTRL and the snapshot request change, keep clear of
  // clk edges, so the order of the two clocks' processes never decides where a plan lands.
  task automatic plan_write(output realtime write_edge);
    forever begin
      @(negedge hclk);
      write_edge = $realtime + 2.5 * HCLK_PERIOD;
      if (!near_clk_edge(write_edge + HCLK_PERIOD)
          && !near_clk_edge(write_edge + 2.0 * HCLK_PERIOD))
        break;
    end
  endtask

  // CLEAR AGAINST A WRAP
  // The clk edge at which CLEAR reaches the core, counted from the end of the write's data phase,
  // is measured on SAT_INIT, which holds a marker until CLEAR zeroes it.
  int clear_edges;

  task automatic measure_clear();
    logic [31:0] values [3];
    realtime write_edge;
    realtime first_clk;
    string where;
    where = "CLEAR reaching the core";
    values = '{32'h0000_1234, 32'h0, 32'h0};
    deposit_quiet(3'b001, values);
    deposit_zero_time = '{0.0, 0.0, 0.0};
    plan_write(write_edge);
    @(negedge hclk);
    hold_clear();
    first_clk = next_clk_edge(write_edge + HCLK_PERIOD);
    clear_edges = 1 + int'($floor((deposit_zero_time[0] - first_clk) / clk_period + 0.5));
    if (deposit_zero_time[0] == 0.0 || clear_edges < 1 || clear_edges > 3) begin
      fail($sformatf("%s: SAT_INIT zeroed at %0.3f ns, %0d clk edges after the write", where,
                     deposit_zero_time[0], clear_edges));
      clear_edges = 3;
    end
    $display("%s: at clk edge %0d after the write's data phase", where, clear_edges);
    end_clear(where);
  endtask

  // Reads taken at or after bound must return COUNT_WRAP 0, and earlier ones may return either.
  function automatic void judge_cleared(string where, realtime bound, realtime origin,
                                        ref int either, ref int ones, ref int late);
    for (int n = 0; n < READS; n++) begin
      if (reply_time[n] < bound) begin
        either++;
        ones += read_values[n][5];
      end else begin
        late++;
        if (read_values[n][5] !== 1'b0)
          fail($sformatf("%s: ERROR read %h %0.3f ns after the edge that took CLEAR", where,
                         read_values[n], reply_time[n] - origin));
      end
    end
  endfunction

  // CLEAR reaches the core lag clk cycles after SOLVES wraps, and is then held at 1 over 40 reads
  // of ERROR, or written back to 0 at once. The symbol is taken the edge before the wrap, with
  // SOLVES at all ones.
  task automatic wrap_before_clear(int lag, bit pulse);
    logic [31:0] values [3];
    realtime write_edge;
    realtime clear_edge;
    realtime take_edge;
    realtime bound;
    int either;
    int ones;
    int late;
    string where;
    where = $sformatf("SOLVES wrap %0d clk cycles ahead of CLEAR %s", lag,
                      pulse ? "for one hclk cycle" : "held at 1");
    hold_symbols(1, where);
    values = '{32'h0000_1234, 32'h0, 32'hFFFF_FFFF};
    deposit_quiet(3'b101, values);
    counts_known = 1'b0;
    deposit_wrap_time = '{0.0, 0.0, 0.0};
    deposit_zero_time = '{0.0, 0.0, 0.0};
    note_wrap(1'b0, $realtime, NEVER);

    plan_write(write_edge);
    clear_edge = next_clk_edge(write_edge + HCLK_PERIOD) + (clear_edges - 1) * clk_period;
    take_edge = clear_edge - (lag + 1) * clk_period;
    bound = write_edge + 4.0 * HCLK_PERIOD + 6.0 * clk_period;
    fork
      begin
        @(negedge hclk);
        if (pulse) begin
          ahb_mode = 2;
          request_address[0] = CTRL;
          request_address[1] = CTRL;
          request_values[0] = ctrl_value | CLEAR;
          request_values[1] = ctrl_value & ~CLEAR;
          ahb_go = 1'b1;
          wait (!ahb_go);
        end else begin
          ahb_write(CTRL, ctrl_value | CLEAR);
        end
      end
      begin
        // sym_ready rises at the edge before the symbol's
        #(take_edge - 1.75 * clk_period - $realtime);
        @(negedge clk);
        sym_mode = 0;
      end
    join
    flags_expected = 0;

    either = 0;
    ones = 0;
    late = 0;
    read_error_each_cycle();
    judge_cleared(where, bound, write_edge, either, ones, late);
    if (!pulse)
      ahb_write(CTRL, ctrl_value & ~CLEAR);
    read_error_each_cycle();
    judge_cleared({where, ", after CLEAR fell"}, bound, write_edge, either, ones, late);
    $display("%s: COUNT_WRAP read 1 in %0d of %0d reads up to %0.3f ns after the write, %0d later",
             where, ones, either, bound - write_edge, late);

    // the plan landed
    if (sym_pos != 1 || sym_time[0] < take_edge - 0.001 || sym_time[0] > take_edge + 0.001)
      fail($sformatf("%s: the symbol was not taken at the planned edge", where));
    if (deposit_zero_time[0] < clear_edge - 0.001 || deposit_zero_time[0] > clear_edge + 0.001)
      fail($sformatf("%s: CLEAR reached the core %0.3f ns after the planned edge", where,
                     deposit_zero_time[0] - clear_edge));
    if (deposit_wrap_time[2] < take_edge + clk_period - 0.001
        || deposit_wrap_time[2] > take_edge + clk_period + 0.001)
      fail($sformatf("%s: SOLVES left all ones %0.3f ns after the planned edge", where,
                     deposit_wrap_time[2] - take_edge - clk_period));

    // counting starts again from 0
    sat_init_sum = 0;
    sat_update_sum = 0;
    solves_sum = 0;
    for (int counter = 0; counter < 3; counter++)
      count_start[counter] = 32'h0;
    counts_known = 1'b1;
    send_job(wrap_subcarriers, where);
    drain_job(where);
    check_counters(where);
    check_flags(where);
  endtask

  // CORE RESET AGAINST A WRAP
  // The held symbol is taken the edge before reset edge wrap_edge with SOLVES at all ones, so
  // SOLVES steps from all ones at that edge. A pulse sampled low at one edge may also have no
  // effect, and then the wrap stands.
  task automatic wrap_at_reset_edge(int wrap_edge, int low_edges);
    logic [31:0] values [3];
    realtime wrap_time;
    realtime bound;
    bit acted;
    int either;
    int ones;
    int late;
    string where;
    where = $sformatf("SOLVES wrap at reset edge %0d, rst_n low for %0d edges", wrap_edge,
                      low_edges);
    hold_symbols(1, where);
    values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
    deposit_quiet(3'b100, values);
    counts_known = 1'b0;
    deposit_wrap_time = '{0.0, 0.0, 0.0};
    if (low_edges < 2)
      note_wrap(1'b0, $realtime, NEVER);

    // from a falling clk edge: sym_ready rises at the third rising edge, the symbol is taken at
    // the fourth and SOLVES steps at the fifth, which is reset edge wrap_edge
    fork
      read_error_each_cycle();
      begin
        wait_hclk(2);
        @(negedge clk);
        fork
          begin
            repeat (4 - wrap_edge)
              @(posedge clk);
            core_reset_at(0.3, low_edges, 0.4, 0);
          end
          begin
            repeat (2)
              @(posedge clk);
            @(negedge clk);
            sym_mode = 0;
          end
        join
      end
    join

    wrap_time = fall_edge_time + (wrap_edge - 1) * clk_period;
    if (sym_pos != 1 || sym_time[0] < wrap_time - clk_period - 0.001
        || sym_time[0] > wrap_time - clk_period + 0.001)
      fail($sformatf("%s: the symbol was not taken at the edge before", where));
    if (deposit_wrap_time[2] < wrap_time - 0.001 || deposit_wrap_time[2] > wrap_time + 0.001)
      fail($sformatf("%s: SOLVES left all ones %0.3f ns from reset edge %0d", where,
                     deposit_wrap_time[2] - wrap_time, wrap_edge));

    // from 3 hclk plus 3 clk cycles after edge 4 only the reset's own flag reads 1
    bound = core_entry_time + 3.0 * HCLK_PERIOD + 3.0 * clk_period;
    acted = read_values[READS - 1][3];
    either = 0;
    ones = 0;
    late = 0;
    for (int n = 0; n < READS; n++) begin
      if (reply_time[n] <= wrap_time) begin
        if (read_values[n] !== 32'h0)
          fail($sformatf("%s: ERROR read %h %0.3f ns before the wrap", where, read_values[n],
                         wrap_time - reply_time[n]));
      end else if (reply_time[n] < bound) begin
        either++;
        ones += read_values[n][5];
      end else begin
        late++;
        if (acted ? read_values[n] !== RESET_SEEN : read_values[n] !== COUNT_WRAP) begin
          fail($sformatf("%s: ERROR read %h %0.3f ns after edge 4, expected %h", where,
                         read_values[n], reply_time[n] - core_entry_time,
                         acted ? RESET_SEEN : COUNT_WRAP));
          break;
        end
      end
    end
    if (late == 0)
      fail($sformatf("%s: no read taken %0.3f ns after edge 4", where, bound - core_entry_time));
    $display("%s: COUNT_WRAP read 1 in %0d of %0d reads up to %0.3f ns after edge 4, %0d later",
             where, ones, either, bound - core_entry_time, late);

    if (!acted && low_edges >= 2) begin
      fail($sformatf("%s: RESET_SEEN read 0 after the core reset", where));
    end else if (!acted) begin
      // A full reset clears the wrap that stood, before the checks below.
      $display("%s: the pulse had no effect", where);
      core_reset_at(0.3, 6, 0.4, 0);
    end else if (low_edges < 2) begin
      wrap_latest = bound;
    end

    sym_mode = 0;
    wait_clk(40);
    settle();
    wait_status(ARMED | IDLE | CORE_RESET, IDLE, 8, where);
    check_flags(where);
    check_counters(where);
    clear_all();
    rearm();
  endtask

  // SNAPSHOT AGAINST A WRAP
  // Five symbols wait on the stream and are taken at five edges in a row, placed so that the third
  // steps SOLVES at the edge that samples the snapshot. With SOLVES at 0xFFFFFFFF - k, the wrap
  // moves across that edge as k goes from 0 to 4.
  task automatic wrap_snapshot_order();
    logic [31:0] values [3];
    logic [31:0] status;
    logic [31:0] error_value;
    logic [31:0] start;
    realtime write_edge;
    realtime sample_edge;
    realtime take_edge;
    int included;                   // steps of SOLVES ahead of the sample
    int polls;
    int wraps_before;
    int wraps_at;
    int wraps_after;
    string side;
    string where;
    wraps_before = 0;
    wraps_at = 0;
    wraps_after = 0;
    for (int k = 0; k < 5; k++) begin
      where = $sformatf("SNAP against a wrap, SOLVES at FFFFFFFF - %0d", k);
      hold_symbols(5, where);
      start = 32'hFFFF_FFFF - 32'(k);
      values = '{32'h0, 32'h0, start};
      deposit_quiet(3'b100, values);

      // the request reaches the core two hclk cycles after the write, and the third clk edge
      // from there samples the snapshot
      plan_write(write_edge);
      sample_edge = next_clk_edge(write_edge + 2.0 * HCLK_PERIOD) + 2.0 * clk_period;
      take_edge = sample_edge - 3.0 * clk_period;
      fork
        begin
          @(negedge hclk);
          ahb_write(CTRL, ctrl_value | SNAP);
        end
        begin
          #(take_edge - 1.75 * clk_period - $realtime);
          @(negedge clk);
          sym_mode = 0;
        end
      join

      // software's order: SNAP_BUSY read 0, then ERROR, then the counters
      polls = 0;
      do begin
        ahb_read(STATUS, status);
        polls++;
      end while (status[3] && polls < 20);
      if (status[3])
        fail($sformatf("%s: SNAP_BUSY still 1 after %0d reads", where, polls));
      ahb_read(ERROR, error_value);
      ahb_read_three(SAT_INIT, SAT_UPDATE, SOLVES, values);
      included = int'(values[2] - start);
      if (included > k && error_value[5] !== 1'b1)
        fail($sformatf("%s: SOLVES snapshot %h holds the wrap, and ERROR read %h after SNAP_BUSY",
                       where, values[2], error_value));
      if (included > k) begin
        side = "before";
        wraps_before++;
      end else if (included == k) begin
        side = "at";
        wraps_at++;
      end else begin
        side = "after";
        wraps_after++;
      end
      $display("%s: %0d steps ahead of the sample, wrap %s it, COUNT_WRAP read %b", where,
               included, side, error_value[5]);

      send_job(wrap_subcarriers, where);
      drain_job(where);
      flags_expected |= COUNT_WRAP;
      check_counters(where);
      check_flags(where);
      clear_all();
    end
    if (wraps_before == 0 || wraps_at == 0 || wraps_after == 0)
      fail($sformatf("SNAP against a wrap: %0d wraps before the sample, %0d at it, %0d after",
                     wraps_before, wraps_at, wraps_after));
  endtask

  task automatic test_wrap();
    wrap_rows = set_end(0, 0);
    wrap_subcarriers = job_end(0, 0);
    sym_mode = 0;
    enable_core();
    clear_all();
    wrap_deposits();
    for (int round = 0; round < 4; round++)
      wrap_solves(round);
    wrap_saturations(0);
    wrap_saturations(1);
    wrap_walking_zero();
    wrap_fabric_reset();
    for (int lag = 0; lag < 3; lag++)
      wrap_against_clear(lag);
    wrap_series_against_clear();
    wrap_against_core_reset();
    wrap_two_counters();
    wrap_read_select();
    measure_clear();
    for (int lag = 0; lag < 4; lag++) begin
      wrap_before_clear(lag, 1'b0);
      wrap_before_clear(lag, 1'b1);
    end
    for (int wrap_edge = 1; wrap_edge <= 4; wrap_edge++) begin
      wrap_at_reset_edge(wrap_edge, 1);
      wrap_at_reset_edge(wrap_edge, 5);
    end
    wrap_snapshot_order();

    // the other jobs of the case as the arithmetic run sends them
    for (int n = 1; n < checkpoints; n++)
      run_checkpoint(n, 1'b1);
    $display("reads of ERROR judged: %0d with COUNT_WRAP 0, %0d with 1, %0d of them wrong",
             wrap_reads[0], wrap_reads[1], wrap_wrong);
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
    gram_last_edge = 0;
    offered_after_release = 0;
    timing_known = 1'b0;
    netlist_delays = 1'b0;
    scan_on = 1'b0;
    scan_settling = 1'b0;
    added_subcarriers = 0;
    flight_watch = 1'b0;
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
    long_rows = 0;
    long_row_waits = 0;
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
    reset_count_model();
    wrap_before = 1'b0;
    wrap_after = 1'b0;
    wrap_earliest = 0.0;
    wrap_latest = 0.0;
    wrap_reads = '{0, 0};
    wrap_wrong = 0;
    wrap_missing = 1'b0;
    hclk_rise = 0.0;
    fabric_edges = 0;
    read_taken = 0.0;
    read_fabric_edges = 0;

    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_streams(seed);
    scan_random = mix_seed(seed, 5);
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, clk_period);

    // the wrap run sends the first job of the arithmetic case again and again
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
      if (test_name == "wrap")
        case_name = "arith";
    end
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
      "nrb1", "arith", "ahb", "random", "reset_x", "wrap": ;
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
      test_long_reset(10);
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
      test_drop_after_close(1'b0);
      test_drop_after_close(1'b1);
      test_enable_drops();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "malformed") begin
      // malformed sets, void sets, then long sets, which are void from ECO 1 on
      test_checkpoints(0, 3, 1'b1, 1'b1);
      test_checkpoints(4, checkpoints - 4, 1'b1, 1'b1);
      test_long_ahead(checkpoints - 3);

      // two sets joined by a lost gram_last, then SET_LONG against CLEAR
      test_checkpoints(checkpoints - 2, checkpoints - 2, 1'b1, 1'b1);
      test_long_clear(checkpoints - 1);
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
      if (test_name == "jobs") begin
        test_single_jobs();
        test_close_edge();
      end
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

  initial begin
    wait (started);
    if (test_name == "wrap") begin
      test_wrap();
      test_done = 1'b1;
    end
  end

endmodule
