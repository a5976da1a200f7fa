diff -ru a/tb/izumo_mdet_tb.sv b/tb/izumo_mdet_tb.sv
--- a/tb/izumo_mdet_tb.sv
+++ b/tb/izumo_mdet_tb.sv
@@ -31,7 +31,8 @@
   localparam logic [31:0] SET_LONG = 32'h4;
   localparam logic [31:0] RESET_SEEN = 32'h8;
   localparam logic [31:0] BUS_ERROR = 32'h10;
-  localparam logic [31:0] ERROR_BITS = 32'h1F;
+  localparam logic [31:0] COUNT_WRAP = 32'h20;
+  localparam logic [31:0] ERROR_BITS = 32'h3F;
 
   localparam logic [1:0] TRANS_IDLE = 2'b00;
   localparam logic [1:0] TRANS_BUSY = 2'b01;
@@ -177,6 +178,43 @@
   logic [31:0] flags_expected;
   realtime release_time;
 
+  // COUNTER MODEL
+  // A counter holds its start plus the events of the symbols out since the last CLEAR or core
+  // reset. The start is 0 unless the wrap run deposited a value.
+  logic [31:0] count_start [3];     // SAT_INIT, SAT_UPDATE, SOLVES
+  int count_pending [2];            // saturations of subcarriers accepted and not yet out
+  int wrap_due [2];                 // subcarrier whose saturations wrap the counter, -1 for none
+  bit counts_known;                 // 0 while deposits may have lost events
+
+  // COUNT_WRAP
+  // A read of ERROR taken at or before wrap_earliest returns wrap_before, one taken at wrap_latest
+  // or later returns wrap_after, and one in between may return either.
+  localparam realtime NEVER = 1.0e12;
+  bit wrap_before;
+  bit wrap_after;
+  realtime wrap_earliest;
+  realtime wrap_latest;
+  int wrap_reads [2];               // reads of ERROR judged with bit 5 at 0 and at 1
+  int wrap_wrong;                   // of them, reads that returned the other value
+  bit wrap_missing;                 // the last judged read was wrong
+  realtime hclk_rise;
+
+  // COUNTER DEPOSITS
+  // Only the top module of the wrap run makes them, at the request of the testbench, so that this
+  // module never reaches into the design. A deposit is asked for just after a falling clk edge,
+  // and the counters hold its values at the next rising edge; an event at that edge may be lost.
+  bit deposit_ready;                // set by the top module
+  bit deposit_request;              // cleared by the top module when done
+  int deposit_kind;                 // 1 once, 2 at every other edge, 3 count events only
+  bit [2:0] deposit_mask;           // SAT_INIT, SAT_UPDATE, SOLVES
+  logic [31:0] deposit_value [3];
+  int deposit_edges;                // kind 2: deposits; kind 3: edges to watch at most
+  realtime deposit_edge;            // kind 1: the rising edge that loaded the values
+  bit [2:0] deposit_together;       // kind 3: counters that stepped at one edge, 0 for none
+  int deposit_events [3];           // kind 3: steps of each counter up to and with that edge
+  realtime deposit_wrap_time [3];   // last edge at which each counter stepped from all ones to 0
+  realtime deposit_zero_time [3];   // last edge at which each counter went to 0 from another value
+
   // CHECKER STATE
   bit rst_seen;
   bit hreset_seen;
@@ -299,6 +337,7 @@
     if (mf_valid && mf_ready) begin
       if (mf_pos > 0 && $realtime - mf_time < 7.5 * clk_period)
         fail($sformatf("matched-filter beats %0.1f cycles apart", ($realtime - mf_time) / clk_period));
+      note_accepted(mf_pos);
       mf_pos++;
       mf_time = $realtime;
       mf_outstanding = mf_pos - sym_pos;
@@ -342,6 +381,116 @@
     end
   end
 
+  // COUNTER MODEL AND COUNT_WRAP
+  // Core flags reach ERROR within 3 hclk plus 3 clk cycles of their change.
+  function automatic realtime flag_delay();
+    return 3.0 * HCLK_PERIOD + 3.0 * clk_period;
+  endfunction
+
+  // The specification does not say when SOLVES steps for a symbol, so one clk cycle after the
+  // edge that takes it is allowed.
+  function automatic realtime solve_delay();
+    return clk_period + flag_delay();
+  endfunction
+
+  // The wait of settle(), after which every change before it shows.
+  function automatic realtime settle_time();
+    return 4.0 * HCLK_PERIOD + 4.0 * clk_period;
+  endfunction
+
+  function automatic int saturations(int counter, int subcarrier);
+    if (counter == 0)
+      return int'(sym_mem[subcarrier][199:196]);
+    return int'(sym_mem[subcarrier][204:200]);
+  endfunction
+
+  function automatic logic [31:0] count_value(int counter);
+    int sum;
+    sum = counter == 0 ? sat_init_sum : (counter == 1 ? sat_update_sum : solves_sum);
+    return count_start[counter] + 32'(sum);
+  endfunction
+
+  // A change that comes while the one before is still on its way keeps that one's window open.
+  // A window that waits for an event whose time is not yet known ends at NEVER.
+  function automatic void note_wrap(bit value, realtime earliest, realtime latest);
+    if ($realtime < wrap_latest) begin
+      if (wrap_earliest < earliest)
+        earliest = wrap_earliest;
+      if (wrap_latest != NEVER && wrap_latest > latest)
+        latest = wrap_latest;
+    end else begin
+      wrap_before = wrap_after;
+    end
+    wrap_after = value;
+    wrap_earliest = earliest;
+    wrap_latest = latest;
+  endfunction
+
+  // The saturations of a subcarrier come after it is accepted, and are counted by the time its
+  // symbol leaves.
+  function automatic void note_accepted(int subcarrier);
+    int events;
+    for (int counter = 0; counter < 2; counter++) begin
+      events = saturations(counter, subcarrier);
+      count_pending[counter] += events;
+      if (counts_known && fall_edges == 0 && wrap_due[counter] < 0 && events > 0
+          && 33'(count_value(counter)) + 33'(count_pending[counter]) > 33'hFFFF_FFFF) begin
+        wrap_due[counter] = subcarrier;
+        note_wrap(1'b1, $realtime, NEVER);
+      end
+    end
+  endfunction
+
+  function automatic void note_symbol(int subcarrier);
+    count_pending[0] -= saturations(0, subcarrier);
+    count_pending[1] -= saturations(1, subcarrier);
+    if (!counts_known || fall_edges > 0)
+      return;
+    if (count_value(2) == 32'hFFFF_FFFF)
+      note_wrap(1'b1, $realtime, $realtime + solve_delay());
+    for (int counter = 0; counter < 2; counter++)
+      if (wrap_due[counter] == subcarrier)
+        wrap_due[counter] = -1;
+    if (wrap_latest == NEVER && wrap_due[0] < 0 && wrap_due[1] < 0)
+      wrap_latest = $realtime + settle_time();
+  endfunction
+
+  function automatic void reset_count_model();
+    for (int counter = 0; counter < 3; counter++)
+      count_start[counter] = 32'h0;
+    count_pending = '{0, 0};
+    wrap_due = '{-1, -1};
+    counts_known = 1'b1;
+  endfunction
+
+  // Reads taken at the first two hclk edges after hresetn rises return the core flags at 0.
+  function automatic void check_wrap_read(logic value, realtime taken, int fabric_edges);
+    int expected;                   // 2 for either
+    string when;
+    when = $sformatf("%0.3f ns", taken);
+    if (fabric_edges <= 2) begin
+      when = {when, ", hclk edge 1 or 2 after hresetn"};
+      expected = 0;
+    end else if (taken <= wrap_earliest)
+      expected = wrap_before;
+    else if (taken >= wrap_latest)
+      expected = wrap_after;
+    else
+      expected = 2;
+    if (expected < 2) begin
+      wrap_reads[expected]++;
+
+      // one failure for a run of wrong reads
+      if (value !== 1'(expected)) begin
+        wrap_wrong++;
+        if (!wrap_missing)
+          fail($sformatf("read of ERROR taken at %s: COUNT_WRAP %b, expected %0d", when, value,
+                         expected));
+      end
+      wrap_missing = value !== 1'(expected);
+    end
+  endfunction
+
   // CORE RESET, SCOREBOARD AND STREAM PROTOCOL
   // One process, so that the edge counts are settled before the checks at the same edge use them.
   function automatic void count_reset_edges();
@@ -380,6 +529,7 @@
                          sym_mem[sym_pos][191:0]));
         if (gram_pos < int'(mf_mem[sym_pos][275:260]))
           fail($sformatf("symbol %0d sent before its Gram set was complete", sym_pos));
+        note_symbol(sym_pos);
         sat_init_sum += int'(sym_mem[sym_pos][199:196]);
         sat_update_sum += int'(sym_mem[sym_pos][204:200]);
         solves_sum++;
@@ -392,6 +542,7 @@
       sat_init_sum = 0;
       sat_update_sum = 0;
       solves_sum = 0;
+      reset_count_model();
     end
   endfunction
 
@@ -424,7 +575,8 @@
           fail($sformatf("ready while the core is not armed: gram_ready %b mf_ready %b",
                          gram_ready, mf_ready));
       end
-      if (sym_blocked && started && sym_valid === 1'b1)
+      // a symbol may still be taken at edge 3, which score_symbol has counted
+      if (sym_blocked && started && sym_valid === 1'b1 && fall_edges != 3)
         fail("sym_valid after a core reset before any new subcarrier");
       if (sym_held && fall_edges < 4) begin
         if (sym_valid !== 1'b1)
@@ -479,6 +631,7 @@
 
   // AHB PROTOCOL
   always @(posedge hclk) begin
+    hclk_rise = $realtime;
     if (hresetn === 1'b0) begin
       hreset_seen = 1'b1;
       hreset_low_edges++;
@@ -518,6 +671,9 @@
   bit bus_error_model;
   bit clear_model;
   bit read_bus_error;               // BUS_ERROR ahead of the edge that took the read
+  int fabric_edges;                 // hclk edges since hresetn rose
+  realtime read_taken;
+  int read_fabric_edges;
 
   always @(negedge hclk) begin
     cycle_hreadyout = hreadyout;
@@ -535,7 +691,10 @@
       bus_phase = 0;
       bus_error_model = 1'b0;
       clear_model = 1'b0;
+      fabric_edges = 0;
     end else if (hreset_seen) begin
+      if (fabric_edges < 1000)
+        fabric_edges++;
       ready = cycle_hreadyout === 1'b1 && !hready_hold;
       clear_next = clear_model;
 
@@ -559,6 +718,8 @@
       end else if (bus_phase == 1 && !bus_write && bus_address == ERROR) begin
         if (checking && cycle_hrdata[4] !== read_bus_error)
           fail($sformatf("ERROR reads %h, BUS_ERROR expected %b", cycle_hrdata, read_bus_error));
+        if (checking)
+          check_wrap_read(cycle_hrdata[5], read_taken, read_fabric_edges);
       end else if (bus_phase == 1 && bus_write && bus_address == CTRL && ready) begin
         clear_next = hwdata[1];
       end
@@ -575,6 +736,8 @@
         bus_write = hwrite;
         bus_address = haddr;
         read_bus_error = bus_error_model;
+        read_taken = $realtime;
+        read_fabric_edges = fabric_edges;
       end
 
       // BUS_ERROR: an error wins over CLEAR
@@ -609,8 +772,10 @@
       disarm_by = $realtime + 4.0 * clk_period + HCLK_PERIOD;
     end
     ctrl_value = value & (ENABLE | CLEAR);
-    if (value & CLEAR)
+    if (value & CLEAR) begin
       flags_expected &= ~BUS_ERROR;
+      note_wrap(1'b0, $realtime, $realtime + HCLK_PERIOD + 3.0 * clk_period + flag_delay());
+    end
   endfunction
 
   // BUS ERRORS
@@ -1056,9 +1221,10 @@
   task automatic check_counters(string where);
     logic [31:0] values [3];
     snapshot(values);
-    if (values[0] != sat_init_sum || values[1] != sat_update_sum || values[2] != solves_sum)
+    if (values[0] != count_value(0) || values[1] != count_value(1) || values[2] != count_value(2))
       fail($sformatf("%s: SAT_INIT %0d SAT_UPDATE %0d SOLVES %0d, model %0d %0d %0d", where,
-                     values[0], values[1], values[2], sat_init_sum, sat_update_sum, solves_sum));
+                     values[0], values[1], values[2], count_value(0), count_value(1),
+                     count_value(2)));
   endtask
 
   task automatic check_flags(string where);
@@ -1076,6 +1242,9 @@
     sat_init_sum = 0;
     sat_update_sum = 0;
     solves_sum = 0;
+    for (int counter = 0; counter < 3; counter++)
+      count_start[counter] = 32'h0;
+    counts_known = 1'b1;
     flags_expected = 0;
     check_flags("after CLEAR");
   endtask
@@ -1284,6 +1453,10 @@
       fail($sformatf("core reset: no time found for a reset of mode %0d", mode));
     rst_n = 1'b0;
     flags_expected |= RESET_SEEN;
+    if (low_edges >= 2) begin
+      flags_expected &= ~COUNT_WRAP;
+      note_wrap(1'b0, $realtime, $realtime + 4.0 * clk_period + flag_delay());
+    end
     wait_clk(low_edges);
     #(rise_after);
     rst_n = 1'b1;
@@ -2449,6 +2622,977 @@
     quiet_end();
   endtask
 
+  // COUNT_WRAP RUN
+  // The first job of the case is sent again and again from a quiet point. Every job of a case
+  // has its own Gram set, so a job sent again after its set gives the same symbols.
+  int wrap_rows;
+  int wrap_subcarriers;
+  logic [31:0] read_values [READS];
+
+  task automatic restart_job();
+    @(negedge clk);
+    gram_stop = 1'b1;
+    mf_stop = 1'b1;
+    gram_abort = 1'b1;
+    mf_abort = 1'b1;
+    @(negedge clk);
+    gram_pos = 0;
+    mf_pos = 0;
+    sym_pos = 0;
+    gram_limit = 0;
+    mf_limit = 0;
+    gram_in_set = 0;
+    sym_blocked = 1'b0;
+  endtask
+
+  task automatic send_job(int subcarriers, string where);
+    open_to(wrap_rows, subcarriers);
+    wait_positions(wrap_rows, subcarriers, where);
+  endtask
+
+  task automatic drain_job(string where);
+    wait_drain(where, 1'b0, 40000.0);
+    if (sym_pos != mf_pos)
+      fail($sformatf("%s: %0d of %0d symbols out", where, sym_pos, mf_pos));
+  endtask
+
+  // The first symbol waits on the stream, and those behind it have time to be solved.
+  task automatic hold_symbols(int subcarriers, string where);
+    int waited;
+    restart_job();
+    sym_mode = 2;
+    send_job(subcarriers, where);
+    waited = 0;
+    while (sym_valid !== 1'b1 && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (sym_valid !== 1'b1)
+      fail($sformatf("%s: no symbol held on the stream", where));
+    wait_clk(300);
+  endtask
+
+  // Asked for just after a falling clk edge.
+  task automatic deposit(bit [2:0] mask, logic [31:0] values [3], int kind = 1, int edges = 1);
+    if (!deposit_ready) begin
+      fail("counter deposits need the top module of the wrap run");
+      finish_run();
+    end
+    deposit_mask = mask;
+    deposit_value = values;
+    deposit_kind = kind;
+    deposit_edges = edges;
+    deposit_request = 1'b1;
+    wait (!deposit_request);
+  endtask
+
+  // With no event at the deposit's edge, so the model keeps counting from the values.
+  task automatic deposit_quiet(bit [2:0] mask, logic [31:0] values [3]);
+    @(negedge clk);
+    deposit(mask, values);
+    for (int counter = 0; counter < 3; counter++)
+      if (mask[counter])
+        count_start[counter] = values[counter] - (count_value(counter) - count_start[counter]);
+  endtask
+
+  task automatic read_error_each_cycle();
+    ahb_mode = 1;
+    request_count = READS;
+    for (int n = 0; n < READS; n++)
+      request_address[n] = ERROR;
+    ahb_go = 1'b1;
+    wait (!ahb_go);
+    for (int n = 0; n < READS; n++)
+      read_values[n] = reply_data[n];
+  endtask
+
+  // Deposits read back, and CLEAR zeroes counters at all ones without a wrap.
+  task automatic wrap_deposits();
+    logic [31:0] values [3];
+    values = '{32'hA5C3_0FF0, 32'h5A3C_F00F, 32'h0FF0_A5C3};
+    deposit_quiet(3'b111, values);
+    check_counters("counters deposited");
+    values = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+    deposit_quiet(3'b111, values);
+    check_counters("counters deposited at all ones");
+    check_flags("counters deposited at all ones");
+    clear_all();
+    check_counters("counters at all ones cleared");
+  endtask
+
+  // SOLVES steps for a symbol at a known time, so reads around it show the flag's delay.
+  // Symbol 0 takes SOLVES to all ones and symbol 1 wraps it.
+  task automatic wrap_solves(int round);
+    logic [31:0] values [3];
+    realtime wrap_edge;
+    int early;
+    int late;
+    int first_set;
+    logic [31:0] got;
+    int cleared;
+    string where;
+    where = $sformatf("SOLVES wrap %0d", round);
+    cleared = 0;
+    hold_symbols(3, where);
+    values = '{32'h0, 32'h0, 32'hFFFF_FFFE};
+    deposit_quiet(3'b100, values);
+
+    fork
+      read_error_each_cycle();
+      begin
+        wait_hclk(3 + round);
+        wait_clk(between(run_random, 0, 3));
+        @(negedge clk);
+        sym_mode = 0;
+      end
+    join
+
+    // reads taken up to the symbol's edge see 0, and reads from solve_delay() after it see 1
+    wrap_edge = sym_time[1];
+    early = 0;
+    late = 0;
+    first_set = -1;
+    if (sym_pos < 2 || reply_time[READS - 1] < wrap_edge + solve_delay())
+      fail($sformatf("%s: the reads did not cover the wrap", where));
+    for (int n = 0; n < READS; n++) begin
+      if (reply_time[n] <= wrap_edge && read_values[n][5])
+        early++;
+      if (reply_time[n] >= wrap_edge + solve_delay() && !read_values[n][5])
+        late++;
+      if (read_values[n][5] && first_set < 0)
+        first_set = n;
+      if (!read_values[n][5] && first_set >= 0)
+        fail($sformatf("%s: COUNT_WRAP fell to 0 without a CLEAR", where));
+    end
+    if (early > 0)
+      fail($sformatf("%s: COUNT_WRAP read 1 in %0d reads taken up to the symbol's edge", where,
+                     early));
+    if (late > 0)
+      fail($sformatf("%s: COUNT_WRAP read 0 in %0d reads taken %0.3f ns or more after the symbol",
+                     where, late, solve_delay()));
+    if (first_set >= 0)
+      $display("%s: COUNT_WRAP first read 1 %0.3f ns after the symbol's edge (bound %0.3f ns)",
+               where, reply_time[first_set] - wrap_edge, solve_delay());
+
+    // the rest of the job; SOLVES reads its wrapped value
+    send_job(wrap_subcarriers, where);
+    drain_job(where);
+    flags_expected |= COUNT_WRAP;
+    check_counters(where);
+    check_flags(where);
+    $display("%s: SOLVES reads %0d", where, count_value(2));
+
+    // the flag stays set while the counters count on
+    if (round == 0) begin
+      restart_job();
+      fork
+        begin
+          send_job(wrap_subcarriers, {where, ", job again"});
+          drain_job({where, ", job again"});
+        end
+        for (int n = 0; n < 12; n++) begin
+          wait_hclk(25);
+          ahb_read(ERROR, got);
+          cleared += !got[5];
+        end
+      join
+      if (cleared > 0)
+        fail($sformatf("%s: COUNT_WRAP read 0 in %0d of 12 reads while the job ran again", where,
+                       cleared));
+      check_counters({where, ", job again"});
+      check_flags({where, ", job again"});
+    end
+    clear_all();
+  endtask
+
+  // A counter with one bit at 0 and the rest at 1 steps without a wrap. Subcarrier k steps the
+  // counters whose bit k is 0, the saturation counters only where their steps cannot carry past
+  // bit k.
+  task automatic wrap_walking_zero();
+    logic [31:0] values [3];
+    bit [2:0] mask;
+    string where;
+    where = "one bit at 0";
+    restart_job();
+    sym_mode = 0;
+    for (int bit_index = 0; bit_index < 32 && bit_index < wrap_subcarriers; bit_index++) begin
+      mask = 3'b100;
+      values = '{32'h0, 32'h0, ~(32'h1 << bit_index)};
+      for (int counter = 0; counter < 2; counter++)
+        if (bit_index >= 5 || saturations(counter, bit_index) < (1 << bit_index)) begin
+          mask[counter] = 1'b1;
+          values[counter] = ~(32'h1 << bit_index);
+        end
+      deposit_quiet(mask, values);
+      send_job(bit_index + 1, where);
+      drain_job(where);
+    end
+    check_counters(where);
+    check_flags(where);
+    send_job(wrap_subcarriers, where);
+    drain_job(where);
+    clear_all();
+  endtask
+
+  // Subcarrier 0 takes the counter to all ones and subcarrier 1 wraps it.
+  task automatic wrap_saturations(int counter);
+    logic [31:0] values [3];
+    string name;
+    string where;
+    if (counter == 0)
+      name = "SAT_INIT";
+    else
+      name = "SAT_UPDATE";
+    where = {name, " wrap"};
+    if (saturations(counter, 0) == 0 || saturations(counter, 1) == 0)
+      fail($sformatf("%s: the first two subcarriers of the case must saturate", where));
+    restart_job();
+    sym_mode = 0;
+    values = '{32'h0, 32'h0, 32'h0};
+    values[counter] = 32'hFFFF_FFFF - 32'(saturations(counter, 0));
+    deposit_quiet(3'b001 << counter, values);
+    send_job(1, where);
+    drain_job(where);
+    check_counters({where, ", at all ones"});
+    check_flags({where, ", at all ones"});
+    send_job(2, where);
+    drain_job(where);
+    flags_expected |= COUNT_WRAP;
+    check_counters(where);
+    check_flags(where);
+    $display("%s: %s reads %0d", where, name, count_value(counter));
+    send_job(wrap_subcarriers, where);
+    drain_job(where);
+    check_counters({where, ", whole job"});
+    check_flags({where, ", whole job"});
+    clear_all();
+  endtask
+
+  // The synchronizer is cleared by hresetn and the core's flag is not.
+  task automatic wrap_fabric_reset();
+    logic [31:0] values [3];
+    logic [31:0] got [6];
+    string where;
+    where = "COUNT_WRAP across hresetn";
+    restart_job();
+    sym_mode = 0;
+    values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
+    deposit_quiet(3'b100, values);
+    send_job(2, where);
+    drain_job(where);
+    flags_expected |= COUNT_WRAP;
+    check_flags({where, ", before"});
+
+    // reads taken at the first six hclk edges after hresetn rises
+    @(negedge hclk);
+    hresetn = 1'b0;
+    wait_hclk(3);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_address(1'b0, ERROR, 3'd2, TRANS_NONSEQ);
+    hwdata = 32'h0;
+    for (int n = 0; n < 6; n++) begin
+      @(negedge hclk);
+      got[n] = hrdata;
+      if (n == 5)
+        ahb_idle();
+    end
+    for (int n = 0; n < 6; n++) begin
+      if (n < 2 && got[n] !== 32'h0)
+        fail($sformatf("%s: read at hclk edge %0d reads %h, expected 0", where, n + 1, got[n]));
+      if (n >= 2 && got[n] !== flags_expected)
+        fail($sformatf("%s: read at hclk edge %0d reads %h, expected %h", where, n + 1, got[n],
+                       flags_expected));
+    end
+    $display("%s: ERROR at hclk edges 1 to 6: %h %h %h %h %h %h", where, got[0], got[1], got[2],
+             got[3], got[4], got[5]);
+    enable_core();
+    check_flags({where, ", after"});
+
+    // the core's counters were kept too
+    send_job(wrap_subcarriers, where);
+    drain_job(where);
+    check_counters({where, ", after"});
+    check_flags({where, ", after"});
+    clear_all();
+  endtask
+
+  // An hclk edge inside the clk cycle that follows a given clk edge.
+  function automatic bit hclk_edge_after(realtime wrap_edge);
+    realtime next;
+    next = hclk_rise;
+    while (next > wrap_edge)
+      next -= HCLK_PERIOD;
+    while (next <= wrap_edge)
+      next += HCLK_PERIOD;
+    return next - wrap_edge > 0.05 && next - wrap_edge < clk_period - 0.05;
+  endfunction
+
+  task automatic hold_clear();
+    counts_known = 1'b0;
+    ahb_write(CTRL, ctrl_value | CLEAR);
+    flags_expected = 0;
+    settle();
+    expect_read(ERROR, 32'h0);
+  endtask
+
+  task automatic end_clear(string where);
+    ahb_write(CTRL, ctrl_value & ~CLEAR);
+    sat_init_sum = 0;
+    sat_update_sum = 0;
+    solves_sum = 0;
+    for (int counter = 0; counter < 3; counter++)
+      count_start[counter] = 32'h0;
+    counts_known = 1'b1;
+    settle();
+    check_counters(where);
+    check_flags(where);
+  endtask
+
+  // With CLEAR at 1 in the core, SOLVES is deposited at all ones so that it steps from there
+  // lag edges after the edge that takes a symbol. Lags 0 to 2 cover a step at any of the first
+  // three edges from the symbol's. CLEAR wins there, and a flag set for that cycle alone would
+  // still reach a read, because an hclk edge is placed inside the cycle after the step.
+  task automatic wrap_against_clear(int lag);
+    logic [31:0] values [3];
+    realtime symbol_edge;
+    int tries;
+    string where;
+    where = $sformatf("SOLVES wrap against CLEAR, step %0d edges after the symbol's", lag);
+    hold_symbols(2, where);
+    hold_clear();
+    values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
+    fork
+      read_error_each_cycle();
+      begin
+        wait_hclk(4);
+        tries = 0;
+        @(negedge clk);
+        while (!hclk_edge_after($realtime + (1.5 + lag) * clk_period) && tries < 20) begin
+          @(negedge clk);
+          tries++;
+        end
+        sym_mode = 0;
+        repeat (lag)
+          @(negedge clk);
+        deposit(3'b100, values);
+      end
+    join
+    symbol_edge = deposit_edge + (1 - lag) * clk_period;
+    if (sym_pos < 1 || sym_time[0] < symbol_edge - 0.001 || sym_time[0] > symbol_edge + 0.001)
+      fail($sformatf("%s: the symbol was not taken at the planned edge", where));
+    if (!hclk_edge_after(symbol_edge + lag * clk_period))
+      fail($sformatf("%s: no hclk edge in the cycle after the step", where));
+    for (int n = 0; n < READS; n++)
+      if (read_values[n] !== 32'h0) begin
+        fail($sformatf("%s: ERROR read %h %0.3f ns after the symbol's edge", where, read_values[n],
+                       reply_time[n] - symbol_edge));
+        break;
+      end
+    send_job(wrap_subcarriers, where);
+    drain_job(where);
+    end_clear(where);
+  endtask
+
+  // SAT_INIT and SAT_UPDATE at all ones at every other edge while CLEAR is 1 and the job
+  // saturates, so that many saturations come at an edge with the counter at all ones.
+  task automatic wrap_series_against_clear();
+    logic [31:0] values [3];
+    int ones;
+    string where;
+    where = "SAT_INIT and SAT_UPDATE at all ones against CLEAR";
+    restart_job();
+    sym_mode = 0;
+    hold_clear();
+    values = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0};
+    ones = 0;
+    fork
+      begin
+        send_job(wrap_subcarriers, where);
+        drain_job(where);
+      end
+      begin
+        wait (mf_pos > 0);
+        @(negedge clk);
+        deposit(3'b011, values, 2, 400);
+      end
+      begin
+        wait (mf_pos > 0);
+        while (deposit_request || sym_pos < wrap_subcarriers) begin
+          read_error_each_cycle();
+          for (int n = 0; n < READS; n++)
+            ones += read_values[n][5];
+        end
+      end
+    join
+    if (ones > 0)
+      fail($sformatf("%s: COUNT_WRAP read 1 in %0d reads", where, ones));
+    end_clear(where);
+  endtask
+
+  // The held symbol is taken at reset edge 2 with SOLVES at all ones, and all three counters
+  // are at all ones ahead of edge 4, where the core is reset.
+  task automatic wrap_against_core_reset();
+    logic [31:0] values [3];
+    int symbols;
+    string where;
+    where = "wrap against a core reset";
+    hold_symbols(12, where);
+    counts_known = 1'b0;
+    symbols = sym_total;
+    fork
+      core_reset_at(0.3, 24, 0.4, 0);
+      begin
+        wait (rst_n === 1'b0);
+        @(negedge clk);
+        sym_mode = 0;
+        values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
+        deposit(3'b100, values);
+        if (deposit_edge < fall_edge_time - 0.001 || deposit_edge > fall_edge_time + 0.001)
+          fail($sformatf("%s: SOLVES deposit not at reset edge 1", where));
+        @(negedge clk);
+        values = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+        deposit(3'b111, values);
+        if (deposit_edge > fall_edge_time + 2.0 * clk_period + 0.001)
+          fail($sformatf("%s: deposit at all ones after reset edge 3", where));
+      end
+    join
+    if (sym_total - symbols < 1 || sym_total - symbols > 2)
+      fail($sformatf("%s: %0d symbols taken in the reset, expected 1 or 2 (edges 2 and 3)", where,
+                     sym_total - symbols));
+    sym_mode = 0;
+    wait_clk(40);
+    settle();
+    wait_status(ARMED | IDLE | CORE_RESET, IDLE, 8, where);
+    check_flags(where);
+    check_counters(where);
+    clear_all();
+    rearm();
+  endtask
+
+  // The job is sent once to find an edge at which two counters step, and then again with those
+  // counters deposited so that both wrap there.
+  task automatic wrap_two_counters();
+    logic [31:0] values [3];
+    bit [2:0] together;
+    int events [3];
+    realtime first;
+    string where;
+    where = "two counters wrap at one edge";
+    sym_mode = 0;
+    restart_job();
+    values = '{32'h0, 32'h0, 32'h0};
+    fork
+      begin
+        @(negedge clk);
+        deposit(3'b111, values, 3, 3000);
+      end
+      begin
+        send_job(wrap_subcarriers, where);
+        drain_job(where);
+      end
+    join
+    together = deposit_together;
+    events = deposit_events;
+    if ($countones(together) < 2) begin
+      fail($sformatf("%s: no edge of the job steps two counters", where));
+      return;
+    end
+    $display("%s: counters %b step together at steps %0d %0d %0d", where, together, events[0],
+             events[1], events[2]);
+
+    clear_all();
+    restart_job();
+    for (int counter = 0; counter < 3; counter++)
+      values[counter] = 32'h0 - 32'(events[counter]);
+    deposit_quiet(together, values);
+    deposit_wrap_time = '{0.0, 0.0, 0.0};
+    send_job(wrap_subcarriers, where);
+    drain_job(where);
+    first = 0.0;
+    for (int counter = 0; counter < 3; counter++) begin
+      if (!together[counter])
+        continue;
+      if (deposit_wrap_time[counter] == 0.0)
+        fail($sformatf("%s: counter %0d did not wrap", where, counter));
+      else if (first == 0.0)
+        first = deposit_wrap_time[counter];
+      else if (deposit_wrap_time[counter] != first)
+        fail($sformatf("%s: counter %0d wrapped %0.3f ns from the other", where, counter,
+                       deposit_wrap_time[counter] - first));
+    end
+    flags_expected |= COUNT_WRAP;
+    check_counters(where);
+    check_flags(where);
+    clear_all();
+  endtask
+
+  task automatic expect_word(string where, logic [11:0] address, logic [31:0] value);
+    logic [31:0] got;
+    ahb_read(address, got);
+    if (got !== value)
+      fail($sformatf("%s: register %h reads %h, expected %h", where, address, got, value));
+  endtask
+
+  // READ SELECT
+  // With COUNT_WRAP at 1 in the core and its synchronizer, only an OKAY read of ERROR returns it.
+  task automatic wrap_read_select();
+    logic [31:0] values [3];
+    string kinds [4];
+    string what;
+    string where;
+    where = "read select with COUNT_WRAP at 1";
+
+    // COUNT_WRAP set, with the job still open
+    restart_job();
+    sym_mode = 0;
+    values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
+    deposit_quiet(3'b100, values);
+    send_job(2, where);
+    drain_job(where);
+    flags_expected |= COUNT_WRAP;
+    check_flags(where);
+    expect_word(where, CTRL, ctrl_value);
+    expect_word(where, STATUS, ARMED | IDLE | JOB_OPEN);
+
+    // every erroring read of 0x008 to 0x00B: both ERROR cycles and the cycle after carry no data
+    for (logic [11:0] address = ERROR; address <= ERROR + 12'd3; address++) begin
+      for (int size = 0; size < 8; size++) begin
+        if (address == ERROR && size == 2)
+          continue;
+        what = $sformatf("%s, read of %h with hsize %0d", where, address, size);
+        @(negedge hclk);
+        ahb_address(1'b0, address, 3'(size), TRANS_NONSEQ);
+        for (int cycle = 1; cycle <= 3; cycle++) begin
+          @(negedge hclk);
+          ahb_idle();
+          if (hreadyout !== 1'(cycle > 1) || hresp !== 1'(cycle < 3) || hrdata !== 32'h0)
+            fail($sformatf("%s: hreadyout %b hresp %b hrdata %h in cycle %0d, expected %0d %0d 0",
+                           what, hreadyout, hresp, hrdata, cycle, cycle > 1, cycle < 3));
+        end
+        note_bus_error();
+      end
+    end
+
+    // reads of ERROR that are not taken
+    kinds = '{"IDLE", "BUSY", "hsel 0", "hready 0"};
+    for (int n = 0; n < 4; n++) begin
+      what = $sformatf("%s, %s read of %h", where, kinds[n], ERROR);
+      @(negedge hclk);
+      ahb_address(1'b0, ERROR, 3'd2, n == 0 ? TRANS_IDLE : (n == 1 ? TRANS_BUSY : TRANS_NONSEQ));
+      hsel = n != 2;
+      hready_hold = n == 3;
+      for (int cycle = 1; cycle <= 3; cycle++) begin
+        @(negedge hclk);
+        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
+          fail($sformatf("%s: hreadyout %b hresp %b hrdata %h in cycle %0d, expected 1 0 0", what,
+                         hreadyout, hresp, hrdata, cycle));
+        if (cycle == 2) begin
+          ahb_idle();
+          hready_hold = 1'b0;
+        end
+      end
+    end
+
+    // the rest of the job closes it
+    send_job(wrap_subcarriers, where);
+    drain_job(where);
+    settle();
+    expect_word(where, STATUS, ARMED | IDLE);
+    expect_word(where, CTRL, ctrl_value);
+
+    // counter words with bit 5 at 0 and at 1
+    values = '{32'hA5C3_0FC0, 32'h5A3C_F01F, 32'h0FF0_A5C5};
+    deposit_quiet(3'b111, values);
+    check_counters({where, ", counters with bit 5 at 0"});
+    values = '{32'hA5C3_0FE0, 32'h5A3C_F03F, 32'h0FF0_A5E5};
+    deposit_quiet(3'b111, values);
+    check_counters({where, ", counters with bit 5 at 1"});
+    check_flags(where);
+    clear_all();
+  endtask
+
+  // The first clk edge after a given time.
+  function automatic realtime next_clk_edge(realtime after);
+    return clk_rise + $floor((after - clk_rise) / clk_period + 1.0) * clk_period;
+  endfunction
+
+  function automatic bit near_clk_edge(realtime moment);
+    realtime next;
+    next = next_clk_edge(moment);
+    return next - moment < 0.05 || moment - (next - clk_period) < 0.05;
+  endfunction
+
+  // A write driven at the second falling hclk edge after this task returns is taken at write_edge.
+  // The next two rising hclk edges, at which CTRL and the snapshot request change, keep clear of
+  // clk edges, so the order of the two clocks' processes never decides where a plan lands.
+  task automatic plan_write(output realtime write_edge);
+    forever begin
+      @(negedge hclk);
+      write_edge = $realtime + 2.5 * HCLK_PERIOD;
+      if (!near_clk_edge(write_edge + HCLK_PERIOD)
+          && !near_clk_edge(write_edge + 2.0 * HCLK_PERIOD))
+        break;
+    end
+  endtask
+
+  // CLEAR AGAINST A WRAP
+  // The clk edge at which CLEAR reaches the core, counted from the end of the write's data phase,
+  // is measured on SAT_INIT, which holds a marker until CLEAR zeroes it.
+  int clear_edges;
+
+  task automatic measure_clear();
+    logic [31:0] values [3];
+    realtime write_edge;
+    realtime first_clk;
+    string where;
+    where = "CLEAR reaching the core";
+    values = '{32'h0000_1234, 32'h0, 32'h0};
+    deposit_quiet(3'b001, values);
+    deposit_zero_time = '{0.0, 0.0, 0.0};
+    plan_write(write_edge);
+    @(negedge hclk);
+    hold_clear();
+    first_clk = next_clk_edge(write_edge + HCLK_PERIOD);
+    clear_edges = 1 + int'($floor((deposit_zero_time[0] - first_clk) / clk_period + 0.5));
+    if (deposit_zero_time[0] == 0.0 || clear_edges < 1 || clear_edges > 3) begin
+      fail($sformatf("%s: SAT_INIT zeroed at %0.3f ns, %0d clk edges after the write", where,
+                     deposit_zero_time[0], clear_edges));
+      clear_edges = 3;
+    end
+    $display("%s: at clk edge %0d after the write's data phase", where, clear_edges);
+    end_clear(where);
+  endtask
+
+  // Reads taken at or after bound must return COUNT_WRAP 0, and earlier ones may return either.
+  function automatic void judge_cleared(string where, realtime bound, realtime origin,
+                                        ref int either, ref int ones, ref int late);
+    for (int n = 0; n < READS; n++) begin
+      if (reply_time[n] < bound) begin
+        either++;
+        ones += read_values[n][5];
+      end else begin
+        late++;
+        if (read_values[n][5] !== 1'b0)
+          fail($sformatf("%s: ERROR read %h %0.3f ns after the edge that took CLEAR", where,
+                         read_values[n], reply_time[n] - origin));
+      end
+    end
+  endfunction
+
+  // CLEAR reaches the core lag clk cycles after SOLVES wraps, and is then held at 1 over 40 reads
+  // of ERROR, or written back to 0 at once. The symbol is taken the edge before the wrap, with
+  // SOLVES at all ones.
+  task automatic wrap_before_clear(int lag, bit pulse);
+    logic [31:0] values [3];
+    realtime write_edge;
+    realtime clear_edge;
+    realtime take_edge;
+    realtime bound;
+    int either;
+    int ones;
+    int late;
+    string where;
+    where = $sformatf("SOLVES wrap %0d clk cycles ahead of CLEAR %s", lag,
+                      pulse ? "for one hclk cycle" : "held at 1");
+    hold_symbols(1, where);
+    values = '{32'h0000_1234, 32'h0, 32'hFFFF_FFFF};
+    deposit_quiet(3'b101, values);
+    counts_known = 1'b0;
+    deposit_wrap_time = '{0.0, 0.0, 0.0};
+    deposit_zero_time = '{0.0, 0.0, 0.0};
+    note_wrap(1'b0, $realtime, NEVER);
+
+    plan_write(write_edge);
+    clear_edge = next_clk_edge(write_edge + HCLK_PERIOD) + (clear_edges - 1) * clk_period;
+    take_edge = clear_edge - (lag + 1) * clk_period;
+    bound = write_edge + 4.0 * HCLK_PERIOD + 6.0 * clk_period;
+    fork
+      begin
+        @(negedge hclk);
+        if (pulse) begin
+          ahb_mode = 2;
+          request_address[0] = CTRL;
+          request_address[1] = CTRL;
+          request_values[0] = ctrl_value | CLEAR;
+          request_values[1] = ctrl_value & ~CLEAR;
+          ahb_go = 1'b1;
+          wait (!ahb_go);
+        end else begin
+          ahb_write(CTRL, ctrl_value | CLEAR);
+        end
+      end
+      begin
+        // sym_ready rises at the edge before the symbol's
+        #(take_edge - 1.75 * clk_period - $realtime);
+        @(negedge clk);
+        sym_mode = 0;
+      end
+    join
+    flags_expected = 0;
+
+    either = 0;
+    ones = 0;
+    late = 0;
+    read_error_each_cycle();
+    judge_cleared(where, bound, write_edge, either, ones, late);
+    if (!pulse)
+      ahb_write(CTRL, ctrl_value & ~CLEAR);
+    read_error_each_cycle();
+    judge_cleared({where, ", after CLEAR fell"}, bound, write_edge, either, ones, late);
+    $display("%s: COUNT_WRAP read 1 in %0d of %0d reads up to %0.3f ns after the write, %0d later",
+             where, ones, either, bound - write_edge, late);
+
+    // the plan landed
+    if (sym_pos != 1 || sym_time[0] < take_edge - 0.001 || sym_time[0] > take_edge + 0.001)
+      fail($sformatf("%s: the symbol was not taken at the planned edge", where));
+    if (deposit_zero_time[0] < clear_edge - 0.001 || deposit_zero_time[0] > clear_edge + 0.001)
+      fail($sformatf("%s: CLEAR reached the core %0.3f ns after the planned edge", where,
+                     deposit_zero_time[0] - clear_edge));
+    if (deposit_wrap_time[2] < take_edge + clk_period - 0.001
+        || deposit_wrap_time[2] > take_edge + clk_period + 0.001)
+      fail($sformatf("%s: SOLVES left all ones %0.3f ns after the planned edge", where,
+                     deposit_wrap_time[2] - take_edge - clk_period));
+
+    // counting starts again from 0
+    sat_init_sum = 0;
+    sat_update_sum = 0;
+    solves_sum = 0;
+    for (int counter = 0; counter < 3; counter++)
+      count_start[counter] = 32'h0;
+    counts_known = 1'b1;
+    send_job(wrap_subcarriers, where);
+    drain_job(where);
+    check_counters(where);
+    check_flags(where);
+  endtask
+
+  // CORE RESET AGAINST A WRAP
+  // The held symbol is taken the edge before reset edge wrap_edge with SOLVES at all ones, so
+  // SOLVES steps from all ones at that edge. A pulse sampled low at one edge may also have no
+  // effect, and then the wrap stands.
+  task automatic wrap_at_reset_edge(int wrap_edge, int low_edges);
+    logic [31:0] values [3];
+    realtime wrap_time;
+    realtime bound;
+    bit acted;
+    int either;
+    int ones;
+    int late;
+    string where;
+    where = $sformatf("SOLVES wrap at reset edge %0d, rst_n low for %0d edges", wrap_edge,
+                      low_edges);
+    hold_symbols(1, where);
+    values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
+    deposit_quiet(3'b100, values);
+    counts_known = 1'b0;
+    deposit_wrap_time = '{0.0, 0.0, 0.0};
+    if (low_edges < 2)
+      note_wrap(1'b0, $realtime, NEVER);
+
+    // from a falling clk edge: sym_ready rises at the third rising edge, the symbol is taken at
+    // the fourth and SOLVES steps at the fifth, which is reset edge wrap_edge
+    fork
+      read_error_each_cycle();
+      begin
+        wait_hclk(2);
+        @(negedge clk);
+        fork
+          begin
+            repeat (4 - wrap_edge)
+              @(posedge clk);
+            core_reset_at(0.3, low_edges, 0.4, 0);
+          end
+          begin
+            repeat (2)
+              @(posedge clk);
+            @(negedge clk);
+            sym_mode = 0;
+          end
+        join
+      end
+    join
+
+    wrap_time = fall_edge_time + (wrap_edge - 1) * clk_period;
+    if (sym_pos != 1 || sym_time[0] < wrap_time - clk_period - 0.001
+        || sym_time[0] > wrap_time - clk_period + 0.001)
+      fail($sformatf("%s: the symbol was not taken at the edge before", where));
+    if (deposit_wrap_time[2] < wrap_time - 0.001 || deposit_wrap_time[2] > wrap_time + 0.001)
+      fail($sformatf("%s: SOLVES left all ones %0.3f ns from reset edge %0d", where,
+                     deposit_wrap_time[2] - wrap_time, wrap_edge));
+
+    // from 3 hclk plus 3 clk cycles after edge 4 only the reset's own flag reads 1
+    bound = core_entry_time + 3.0 * HCLK_PERIOD + 3.0 * clk_period;
+    acted = read_values[READS - 1][3];
+    either = 0;
+    ones = 0;
+    late = 0;
+    for (int n = 0; n < READS; n++) begin
+      if (reply_time[n] <= wrap_time) begin
+        if (read_values[n] !== 32'h0)
+          fail($sformatf("%s: ERROR read %h %0.3f ns before the wrap", where, read_values[n],
+                         wrap_time - reply_time[n]));
+      end else if (reply_time[n] < bound) begin
+        either++;
+        ones += read_values[n][5];
+      end else begin
+        late++;
+        if (acted ? read_values[n] !== RESET_SEEN : read_values[n] !== COUNT_WRAP) begin
+          fail($sformatf("%s: ERROR read %h %0.3f ns after edge 4, expected %h", where,
+                         read_values[n], reply_time[n] - core_entry_time,
+                         acted ? RESET_SEEN : COUNT_WRAP));
+          break;
+        end
+      end
+    end
+    if (late == 0)
+      fail($sformatf("%s: no read taken %0.3f ns after edge 4", where, bound - core_entry_time));
+    $display("%s: COUNT_WRAP read 1 in %0d of %0d reads up to %0.3f ns after edge 4, %0d later",
+             where, ones, either, bound - core_entry_time, late);
+
+    if (!acted && low_edges >= 2) begin
+      fail($sformatf("%s: RESET_SEEN read 0 after the core reset", where));
+    end else if (!acted) begin
+      // A full reset clears the wrap that stood, before the checks below.
+      $display("%s: the pulse had no effect", where);
+      core_reset_at(0.3, 6, 0.4, 0);
+    end else if (low_edges < 2) begin
+      wrap_latest = bound;
+    end
+
+    sym_mode = 0;
+    wait_clk(40);
+    settle();
+    wait_status(ARMED | IDLE | CORE_RESET, IDLE, 8, where);
+    check_flags(where);
+    check_counters(where);
+    clear_all();
+    rearm();
+  endtask
+
+  // SNAPSHOT AGAINST A WRAP
+  // Five symbols wait on the stream and are taken at five edges in a row, placed so that the third
+  // steps SOLVES at the edge that samples the snapshot. With SOLVES at 0xFFFFFFFF - k, the wrap
+  // moves across that edge as k goes from 0 to 4.
+  task automatic wrap_snapshot_order();
+    logic [31:0] values [3];
+    logic [31:0] status;
+    logic [31:0] error_value;
+    logic [31:0] start;
+    realtime write_edge;
+    realtime sample_edge;
+    realtime take_edge;
+    int included;                   // steps of SOLVES ahead of the sample
+    int polls;
+    int wraps_before;
+    int wraps_at;
+    int wraps_after;
+    string side;
+    string where;
+    wraps_before = 0;
+    wraps_at = 0;
+    wraps_after = 0;
+    for (int k = 0; k < 5; k++) begin
+      where = $sformatf("SNAP against a wrap, SOLVES at FFFFFFFF - %0d", k);
+      hold_symbols(5, where);
+      start = 32'hFFFF_FFFF - 32'(k);
+      values = '{32'h0, 32'h0, start};
+      deposit_quiet(3'b100, values);
+
+      // the request reaches the core two hclk cycles after the write, and the third clk edge
+      // from there samples the snapshot
+      plan_write(write_edge);
+      sample_edge = next_clk_edge(write_edge + 2.0 * HCLK_PERIOD) + 2.0 * clk_period;
+      take_edge = sample_edge - 3.0 * clk_period;
+      fork
+        begin
+          @(negedge hclk);
+          ahb_write(CTRL, ctrl_value | SNAP);
+        end
+        begin
+          #(take_edge - 1.75 * clk_period - $realtime);
+          @(negedge clk);
+          sym_mode = 0;
+        end
+      join
+
+      // software's order: SNAP_BUSY read 0, then ERROR, then the counters
+      polls = 0;
+      do begin
+        ahb_read(STATUS, status);
+        polls++;
+      end while (status[3] && polls < 20);
+      if (status[3])
+        fail($sformatf("%s: SNAP_BUSY still 1 after %0d reads", where, polls));
+      ahb_read(ERROR, error_value);
+      ahb_read_three(SAT_INIT, SAT_UPDATE, SOLVES, values);
+      included = int'(values[2] - start);
+      if (included > k && error_value[5] !== 1'b1)
+        fail($sformatf("%s: SOLVES snapshot %h holds the wrap, and ERROR read %h after SNAP_BUSY",
+                       where, values[2], error_value));
+      if (included > k) begin
+        side = "before";
+        wraps_before++;
+      end else if (included == k) begin
+        side = "at";
+        wraps_at++;
+      end else begin
+        side = "after";
+        wraps_after++;
+      end
+      $display("%s: %0d steps ahead of the sample, wrap %s it, COUNT_WRAP read %b", where,
+               included, side, error_value[5]);
+
+      send_job(wrap_subcarriers, where);
+      drain_job(where);
+      flags_expected |= COUNT_WRAP;
+      check_counters(where);
+      check_flags(where);
+      clear_all();
+    end
+    if (wraps_before == 0 || wraps_at == 0 || wraps_after == 0)
+      fail($sformatf("SNAP against a wrap: %0d wraps before the sample, %0d at it, %0d after",
+                     wraps_before, wraps_at, wraps_after));
+  endtask
+
+  task automatic test_wrap();
+    wrap_rows = set_end(0, 0);
+    wrap_subcarriers = job_end(0, 0);
+    sym_mode = 0;
+    enable_core();
+    clear_all();
+    wrap_deposits();
+    for (int round = 0; round < 4; round++)
+      wrap_solves(round);
+    wrap_saturations(0);
+    wrap_saturations(1);
+    wrap_walking_zero();
+    wrap_fabric_reset();
+    for (int lag = 0; lag < 3; lag++)
+      wrap_against_clear(lag);
+    wrap_series_against_clear();
+    wrap_against_core_reset();
+    wrap_two_counters();
+    wrap_read_select();
+    measure_clear();
+    for (int lag = 0; lag < 4; lag++) begin
+      wrap_before_clear(lag, 1'b0);
+      wrap_before_clear(lag, 1'b1);
+    end
+    for (int wrap_edge = 1; wrap_edge <= 4; wrap_edge++) begin
+      wrap_at_reset_edge(wrap_edge, 1);
+      wrap_at_reset_edge(wrap_edge, 5);
+    end
+    wrap_snapshot_order();
+
+    // the other jobs of the case as the arithmetic run sends them
+    for (int n = 1; n < checkpoints; n++)
+      run_checkpoint(n, 1'b1);
+    $display("reads of ERROR judged: %0d with COUNT_WRAP 0, %0d with 1, %0d of them wrong",
+             wrap_reads[0], wrap_reads[1], wrap_wrong);
+    quiet_end();
+  endtask
+
   // MAIN
   initial begin
     errors = 0;
@@ -2501,6 +3645,18 @@
     sat_update_sum = 0;
     solves_sum = 0;
     flags_expected = 0;
+    reset_count_model();
+    wrap_before = 1'b0;
+    wrap_after = 1'b0;
+    wrap_earliest = 0.0;
+    wrap_latest = 0.0;
+    wrap_reads = '{0, 0};
+    wrap_wrong = 0;
+    wrap_missing = 1'b0;
+    hclk_rise = 0.0;
+    fabric_edges = 0;
+    read_taken = 0.0;
+    read_fabric_edges = 0;
 
     if (!$value$plusargs("period_ns=%f", clk_period))
       clk_period = 0.941;
@@ -2511,8 +3667,12 @@
     seed_streams(seed);
     $display("test %s seed %0d clk period %0.4f ns", test_name, seed, clk_period);
 
-    if (!$value$plusargs("case=%s", case_name))
+    // the wrap run sends the first job of the arithmetic case again and again
+    if (!$value$plusargs("case=%s", case_name)) begin
       case_name = test_name;
+      if (test_name == "wrap")
+        case_name = "arith";
+    end
     load_case(case_name);
     start_run();
     started = 1'b1;
@@ -2529,7 +3689,7 @@
     wait (started);
     case (test_name)
       "workload", "backpressure", "core_reset", "fabric_reset", "enable", "malformed", "jobs",
-      "nrb1", "arith", "ahb", "random", "reset_x": ;
+      "nrb1", "arith", "ahb", "random", "reset_x", "wrap": ;
       default: begin
         fail({"unknown test ", test_name});
         test_done = 1'b1;
@@ -2639,5 +3799,13 @@
       test_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "wrap") begin
+      test_wrap();
+      test_done = 1'b1;
+    end
+  end
 
 endmodule
