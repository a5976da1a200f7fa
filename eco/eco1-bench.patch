diff --git a/tb/izumo_mdet_tb.sv b/tb/izumo_mdet_tb.sv
index 54e2392..10846a8 100644
--- a/tb/izumo_mdet_tb.sv
+++ b/tb/izumo_mdet_tb.sv
@@ -2,9 +2,9 @@
 
 module izumo_mdet_tb;
 
-  localparam int GRAM_DEPTH = 2048;
+  localparam int GRAM_DEPTH = 4096;
   localparam int MF_DEPTH = 1024;
-  localparam int INFO_DEPTH = 64;
+  localparam int INFO_DEPTH = 1 + 4 * 16;
   localparam real HCLK_PERIOD = 2.5;
   localparam real HCLK_OFFSET = 0.37;
   localparam realtime WATCHDOG_NS = 400000.0;
@@ -28,8 +28,10 @@ module izumo_mdet_tb;
   localparam logic [31:0] SET_OPEN = 32'h10;
   localparam logic [31:0] JOB_OPEN = 32'h20;
   localparam logic [31:0] STATUS_BITS = 32'h3F;
+  localparam logic [31:0] SET_LONG = 32'h4;
   localparam logic [31:0] RESET_SEEN = 32'h8;
-  localparam logic [31:0] ERROR_BITS = 32'hF;
+  localparam logic [31:0] BUS_ERROR = 32'h10;
+  localparam logic [31:0] ERROR_BITS = 32'h1F;
 
   localparam logic [1:0] TRANS_IDLE = 2'b00;
   localparam logic [1:0] TRANS_BUSY = 2'b01;
@@ -140,6 +142,8 @@ module izumo_mdet_tb;
   realtime gram_time;
   int gram_outstanding;
   int unsigned gram_random;
+  int long_rows;                    // rows past the 128th of a set, accepted
+  int long_row_waits;               // cycles in which such a row was offered and not taken
 
   int mf_pos;
   int mf_limit;
@@ -191,6 +195,7 @@ module izumo_mdet_tb;
   realtime core_entry_time;         // edge 4, the core is reset
   realtime core_exit_time;          // release edge 3, the core leaves reset
   int busy_at_edge3;                // resets with a handshake output at 1 when edge 3 sampled it
+  int gram_last_edge;               // reset edge count at the last transferred gram_last
   int offered_after_release;        // resets with a beat offered in the first cycle after rst_n rose
 
   // OUTPUT TIMING
@@ -261,6 +266,12 @@ module izumo_mdet_tb;
   endfunction
 
   always @(posedge clk) begin
+    if (gram_valid && gram_in_set >= 128) begin
+      if (gram_ready === 1'b1)
+        long_rows++;
+      else
+        long_row_waits++;
+    end
     if (gram_valid && gram_ready) begin
       gram_pos++;
       gram_time = $realtime;
@@ -426,6 +437,8 @@ module izumo_mdet_tb;
 
   always @(posedge clk) begin
     count_reset_edges();
+    if (gram_valid && gram_ready === 1'b1 && gram_last)
+      gram_last_edge = fall_edges;
     score_symbol();
     check_protocol();
     if (fall_edges >= 4)
@@ -493,6 +506,86 @@ module izumo_mdet_tb;
                                        && haddr <= SOLVES);
   end
 
+  // Every transfer is judged against the response rules, and every ERROR read against a
+  // cycle model of BUS_ERROR. The slave's outputs are recorded at the falling edge, where they
+  // are stable, and judged at the rising edge that ends their cycle.
+  logic cycle_hreadyout;
+  logic cycle_hresp;
+  logic [31:0] cycle_hrdata;
+  int bus_phase;                    // 0 no data phase, 1 OKAY, 2 and 3 the two ERROR cycles
+  bit bus_write;
+  logic [11:0] bus_address;
+  bit bus_error_model;
+  bit clear_model;
+  bit read_bus_error;               // BUS_ERROR ahead of the edge that took the read
+
+  always @(negedge hclk) begin
+    cycle_hreadyout = hreadyout;
+    cycle_hresp = hresp;
+    cycle_hrdata = hrdata;
+  end
+
+  always @(posedge hclk) begin
+    bit ready;
+    bit taken;
+    bit error;
+    bit clear_next;
+    string what;
+    if (hresetn !== 1'b1) begin
+      bus_phase = 0;
+      bus_error_model = 1'b0;
+      clear_model = 1'b0;
+    end else if (hreset_seen) begin
+      ready = cycle_hreadyout === 1'b1 && !hready_hold;
+      clear_next = clear_model;
+
+      // data phase of the cycle that ends here
+      what = $sformatf("%s %h", bus_write ? "write to" : "read of", bus_address);
+      if (bus_phase == 2) begin
+        if (checking && (cycle_hreadyout !== 1'b0 || cycle_hresp !== 1'b1))
+          fail($sformatf("%s, first ERROR cycle: hreadyout %b hresp %b", what, cycle_hreadyout,
+                         cycle_hresp));
+      end else if (bus_phase == 3) begin
+        if (checking && (cycle_hreadyout !== 1'b1 || cycle_hresp !== 1'b1))
+          fail($sformatf("%s, second ERROR cycle: hreadyout %b hresp %b", what, cycle_hreadyout,
+                         cycle_hresp));
+      end else if (checking && (cycle_hreadyout !== 1'b1 || cycle_hresp !== 1'b0)) begin
+        if (bus_phase == 1)
+          fail($sformatf("%s: hreadyout %b hresp %b, expected OKAY", what, cycle_hreadyout,
+                         cycle_hresp));
+        else
+          fail($sformatf("hreadyout %b hresp %b in a cycle without a data phase", cycle_hreadyout,
+                         cycle_hresp));
+      end else if (bus_phase == 1 && !bus_write && bus_address == ERROR) begin
+        if (checking && cycle_hrdata[4] !== read_bus_error)
+          fail($sformatf("ERROR reads %h, BUS_ERROR expected %b", cycle_hrdata, read_bus_error));
+      end else if (bus_phase == 1 && bus_write && bus_address == CTRL && ready) begin
+        clear_next = hwdata[1];
+      end
+      if (bus_phase == 2)
+        bus_phase = 3;
+      else if (ready)
+        bus_phase = 0;
+
+      // address phase
+      taken = ready && hsel === 1'b1 && htrans[1] === 1'b1;
+      error = taken && error_response_expected(hwrite, haddr, hsize);
+      if (taken) begin
+        bus_phase = error ? 2 : 1;
+        bus_write = hwrite;
+        bus_address = haddr;
+        read_bus_error = bus_error_model;
+      end
+
+      // BUS_ERROR: an error wins over CLEAR
+      if (error)
+        bus_error_model = 1'b1;
+      else if (clear_model)
+        bus_error_model = 1'b0;
+      clear_model = clear_next;
+    end
+  end
+
   always @(posedge clk or posedge hclk) begin
     if (!checking && rst_seen && hreset_seen)
       checking = 1'b1;
@@ -516,11 +609,27 @@ module izumo_mdet_tb;
       disarm_by = $realtime + 4.0 * clk_period + HCLK_PERIOD;
     end
     ctrl_value = value & (ENABLE | CLEAR);
+    if (value & CLEAR)
+      flags_expected &= ~BUS_ERROR;
+  endfunction
+
+  // BUS ERRORS
+  // From ECO 1 on a write to a read-only register is an error too.
+  function automatic bit error_response_expected(bit write, logic [11:0] address, logic [2:0] size);
+    return size != 3'd2 || address[1:0] != 2'b00 || address > SOLVES || (write && address != CTRL);
+  endfunction
+
+  // An error with CLEAR held at 1 sets BUS_ERROR for one cycle only.
+  function automatic void note_bus_error();
+    if (!(ctrl_value & CLEAR))
+      flags_expected |= BUS_ERROR;
   endfunction
 
   always @(posedge hclk) begin
     if (hresetn === 1'b0 && ctrl_value != 0)
       note_ctrl(32'h0);
+    if (hresetn === 1'b0)
+      flags_expected &= ~BUS_ERROR;
   end
 
   // AHB MASTER
@@ -546,7 +655,7 @@ module izumo_mdet_tb;
 
   // One process runs every transfer, which keeps the bench small; tasks hand it requests.
   bit ahb_go;
-  int ahb_mode;                     // 0 one transfer, 1 back-to-back reads, 2 back-to-back writes
+  int ahb_mode;                     // 0 one transfer, 1 and 2 back-to-back reads and writes, 3 a batch
   bit request_write;
   int request_count;
   logic [11:0] request_address [READS];
@@ -568,6 +677,8 @@ module izumo_mdet_tb;
         run_reads();
       else if (ahb_mode == 2)
         run_writes();
+      else if (ahb_mode == 3)
+        run_batch();
       else
         run_transfer();
       ahb_go = 1'b0;
@@ -590,6 +701,9 @@ module izumo_mdet_tb;
     ahb_idle();
     hwdata = request_write ? request_data : 32'h0;
     reply_error = 1'b0;
+    if (request_trans[1]
+        && error_response_expected(request_write, request_address[0], request_size))
+      note_bus_error();
     if (ready === 1'b1 && response === 1'b0) begin
       if (request_write && rdata !== 32'h0)
         fail($sformatf("hrdata %h in a write data phase", rdata));
@@ -659,6 +773,78 @@ module izumo_mdet_tb;
     end
   endtask
 
+  // Transfers back to back, of any kind. During the first cycle of an ERROR response the next
+  // address is held on the bus, or with batch_late the bus is IDLE and the next address comes
+  // in the second cycle. Either way it is taken at the edge that ends the second cycle.
+  localparam int BATCH_MAX = 8;
+  int batch_count;
+  bit batch_late;
+  bit batch_write [BATCH_MAX];
+  logic [11:0] batch_address [BATCH_MAX];
+  logic [2:0] batch_size [BATCH_MAX];
+  logic [31:0] batch_wdata [BATCH_MAX];
+  bit batch_error [BATCH_MAX];
+  logic [31:0] batch_rdata [BATCH_MAX];
+
+  task automatic run_batch();
+    int next;
+    int data;                       // transfer in its data phase, -1 for none
+    int entering;
+    bit ready;
+    bit first_cycle_seen;
+    next = 0;
+    data = -1;
+    first_cycle_seen = 1'b0;
+    @(negedge hclk);
+    while (hready !== 1'b1)
+      @(negedge hclk);
+    forever begin
+      ready = hready === 1'b1;
+
+      // response of the data phase in this cycle
+      if (data >= 0) begin
+        if (hreadyout === 1'b0 && hresp === 1'b1 && !first_cycle_seen) begin
+          first_cycle_seen = 1'b1;
+        end else if (hreadyout === 1'b1 && hresp === 1'b1 && first_cycle_seen) begin
+          batch_error[data] = 1'b1;
+        end else if (hreadyout === 1'b1 && hresp === 1'b0 && !first_cycle_seen) begin
+          batch_error[data] = 1'b0;
+          batch_rdata[data] = hrdata;
+          if (batch_write[data] && batch_address[data] == CTRL && batch_size[data] == 3'd2)
+            note_ctrl(batch_wdata[data]);
+        end else begin
+          fail($sformatf("transfer %0d of a batch, to %h: hreadyout %b hresp %b", data,
+                         batch_address[data], hreadyout, hresp));
+          batch_error[data] = hresp === 1'b1;
+        end
+        if (ready
+            && error_response_expected(batch_write[data], batch_address[data], batch_size[data]))
+          note_bus_error();
+      end
+
+      // address for the coming edge
+      entering = -1;
+      if (ready && next < batch_count) begin
+        ahb_address(batch_write[next], batch_address[next], batch_size[next], TRANS_NONSEQ);
+        entering = next;
+        next++;
+      end else if (!ready && !batch_late && next < batch_count) begin
+        ahb_address(batch_write[next], batch_address[next], batch_size[next], TRANS_NONSEQ);
+      end else begin
+        ahb_idle();
+      end
+
+      @(negedge hclk);
+      if (ready) begin
+        data = entering;
+        first_cycle_seen = 1'b0;
+        hwdata = (data >= 0 && batch_write[data]) ? batch_wdata[data] : 32'h0;
+      end
+      if (data < 0 && next >= batch_count)
+        break;
+    end
+  endtask
+
   // STATUS and ERROR read 0 above their fields.
   function automatic void check_reserved(logic [11:0] address, logic [31:0] value);
     if (address == STATUS && (value & ~STATUS_BITS) != 0)
@@ -708,6 +894,39 @@ module izumo_mdet_tb;
       fail($sformatf("register %h reads %h, expected %h (mask %h)", address, got, value, mask));
   endtask
 
+  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
+                              input logic [31:0] wdata, input string what);
+    logic [31:0] got;
+    bit error_response;
+    ahb_transfer(write, address, size, wdata, got, error_response);
+    if (!error_response)
+      fail($sformatf("%s: OKAY, expected ERROR", what));
+  endtask
+
+  task automatic expect_bus_error(input bit value, input string where);
+    logic [31:0] got;
+    ahb_read(ERROR, got);
+    if (got[4] !== value)
+      fail($sformatf("%s: BUS_ERROR reads %b, expected %b (ERROR %h)", where, got[4], value, got));
+  endtask
+
+  task automatic read_registers(output logic [31:0] values [6]);
+    for (int n = 0; n < 6; n++)
+      ahb_read(12'(4 * n), values[n]);
+  endtask
+
+  // Every register as before an erroring transfer, apart from BUS_ERROR, which it sets.
+  task automatic expect_no_effect(input logic [31:0] previous [6], input string what);
+    logic [31:0] after [6];
+    logic [31:0] expected;
+    read_registers(after);
+    for (int n = 0; n < 6; n++) begin
+      expected = previous[n] | ((n == 2) ? BUS_ERROR : 32'h0);
+      if (after[n] !== expected)
+        fail($sformatf("%s: register %h reads %h, expected %h", what, 4 * n, after[n], expected));
+    end
+  endtask
+
   task automatic ahb_read_three(input logic [11:0] first, input logic [11:0] second,
                                 input logic [11:0] third, output logic [31:0] values [3]);
     ahb_mode = 1;
@@ -721,6 +940,28 @@ module izumo_mdet_tb;
       values[n] = reply_data[n];
   endtask
 
+  task automatic batch_clear(bit late = 1'b0);
+    batch_count = 0;
+    batch_late = late;
+  endtask
+
+  task automatic batch_add(input bit write, input logic [11:0] address,
+                           input logic [31:0] wdata = 32'h0, input logic [2:0] size = 3'd2);
+    batch_write[batch_count] = write;
+    batch_address[batch_count] = address;
+    batch_size[batch_count] = size;
+    batch_wdata[batch_count] = wdata;
+    batch_error[batch_count] = 1'b0;
+    batch_rdata[batch_count] = 32'h0;
+    batch_count++;
+  endtask
+
+  task automatic batch_run();
+    ahb_mode = 3;
+    ahb_go = 1'b1;
+    wait (!ahb_go);
+  endtask
+
   // Reads STATUS in every cycle, READS times.
   task automatic poll_status();
     ahb_mode = 1;
@@ -842,7 +1083,9 @@ module izumo_mdet_tb;
   // CASE FILES
   task automatic load_case(string name);
     string folder;
-    folder = "tests/cases/";
+    // A patched copy of the tree names its own case folder.
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases/";
     $readmemh({folder, name, "_gram.hex"}, gram_mem);
     $readmemh({folder, name, "_mf.hex"}, mf_mem);
     $readmemh({folder, name, "_sym.hex"}, sym_mem);
@@ -1385,6 +1628,100 @@ module izumo_mdet_tb;
     quiet_end();
   endtask
 
+  // The long set that starts this checkpoint is held back until its job has filled both
+  // matched-filter buffers, after which mf_ready must stay 0. The set is then held again after
+  // its 128th row, where it still looks like a whole set of 16 RBs.
+  task automatic test_long_ahead(int checkpoint);
+    int first_row;
+    int first_subcarrier;
+    sym_mode = 0;
+    first_row = cp_gram[checkpoint - 1];
+    first_subcarrier = cp_mf[checkpoint - 1];
+    enable_core();
+    clear_all();
+    open_to(first_row, cp_mf[checkpoint]);
+    wait_positions(first_row, first_subcarrier + 64, "long set held back");
+    wait_clk(600);
+    if (mf_pos != first_subcarrier + 64)
+      fail($sformatf("%0d subcarriers accepted ahead of their Gram set, expected 64 (two buffers)",
+                     mf_pos - first_subcarrier));
+    if (mf_valid !== 1'b1)
+      fail("the matched-filter source should be offering a beat while the long set is held back");
+    if (sym_pos != first_subcarrier)
+      fail($sformatf("%0d symbols of the job left before its long set arrived",
+                     sym_pos - first_subcarrier));
+
+    // held after row 128
+    open_to(first_row + 128, cp_mf[checkpoint]);
+    wait_positions(first_row + 128, first_subcarrier + 64, "long set up to its 128th row");
+    wait_clk(600);
+    if (gram_pos != first_row + 128 || gram_valid)
+      fail($sformatf("the Gram source should pause after row 128 of the long set, at row %0d",
+                     gram_pos - first_row));
+    if (mf_pos != first_subcarrier + 64)
+      fail($sformatf("%0d subcarriers accepted with 128 rows of their long set, expected 64",
+                     mf_pos - first_subcarrier));
+    if (sym_pos != first_subcarrier)
+      fail($sformatf("%0d symbols of the job left after row 128 of its long set, before gram_last",
+                     sym_pos - first_subcarrier));
+    run_checkpoint(checkpoint, 1'b1, 1'b1);
+
+    // the sources never wait on the rows of a long set past its 128th
+    $display("rows past the 128th of a set: %0d accepted, %0d cycles waiting", long_rows,
+             long_row_waits);
+    if (long_rows == 0)
+      fail("no Gram set longer than 128 rows was sent");
+    if (long_row_waits != 0)
+      fail($sformatf("rows past the 128th of a long set waited %0d cycles for gram_ready",
+                     long_row_waits));
+    quiet_end();
+  endtask
+
+  // SET_LONG belongs to the gram_last of a long set, so CLEAR held at 1 over rows 129 onwards and
+  // released before the gram_last must not hide it.
+  task automatic test_long_clear(int checkpoint);
+    int first_row;
+    int last_row;
+    logic [31:0] got;
+    string where;
+    sym_mode = 0;
+    first_row = cp_gram[checkpoint - 1];
+    last_row = set_end(first_row, 0) - 1;
+    where = $sformatf("long set of %0d rows with CLEAR at 1 from row 129 to row %0d",
+                      last_row + 1 - first_row, last_row - first_row);
+    enable_core();
+    clear_all();
+
+    // CLEAR reaches the core before row 129
+    open_to(first_row + 128, cp_mf[checkpoint]);
+    wait_positions(first_row + 128, cp_mf[checkpoint - 1], where);
+    ahb_write(CTRL, ctrl_value | CLEAR);
+    sat_init_sum = 0;
+    sat_update_sum = 0;
+    solves_sum = 0;
+    flags_expected = 0;
+    settle();
+
+    // and leaves it before the gram_last
+    open_to(last_row, cp_mf[checkpoint]);
+    wait_positions(last_row, cp_mf[checkpoint - 1], where);
+    ahb_write(CTRL, ctrl_value & ~CLEAR);
+    settle();
+    ahb_read(ERROR, got);
+    if (got !== 32'h0)
+      fail($sformatf("%s: ERROR reads %h before the gram_last, expected 0", where, got));
+
+    open_to(last_row + 1, cp_mf[checkpoint]);
+    wait_positions(last_row + 1, cp_mf[checkpoint - 1], where);
+    settle();
+    ahb_read(ERROR, got);
+    if (got !== SET_LONG)
+      fail($sformatf("%s: ERROR reads %h after the gram_last, expected %h (SET_LONG)", where, got,
+                     SET_LONG));
+    run_checkpoint(checkpoint, 1'b1, 1'b1);
+    quiet_end();
+  endtask
+
   task automatic test_checkpoints(int first, int last, bit bounded, bit clear_after);
     sym_mode = 0;
     enable_core();
@@ -1394,6 +1731,258 @@ module izumo_mdet_tb;
     quiet_end();
   endtask
 
+  // A write to each read-only register gets ERROR, sets BUS_ERROR and changes nothing else.
+  // Write data with CLEAR and SNAP set and ENABLE clear shows a write that reached CTRL.
+  task automatic check_read_only_writes(input logic [31:0] wdata, input string where);
+    logic [31:0] previous [6];
+    string what;
+    for (logic [11:0] address = STATUS; address <= SOLVES; address += 4) begin
+      what = $sformatf("%s, write to read-only %h", where, address);
+      if (flags_expected & BUS_ERROR)
+        clear_all();
+      settle();
+      read_registers(previous);
+      if (previous[2] & BUS_ERROR)
+        fail($sformatf("%s: BUS_ERROR already set", what));
+      expect_error(1'b1, address, 3'd2, wdata, what);
+      expect_no_effect(previous, what);
+    end
+  endtask
+
+  // An erroring transfer followed at once by a valid one, which takes the edge that ends the
+  // second ERROR cycle. The next address is held through the first ERROR cycle, and then
+  // offered only in the second.
+  task automatic check_error_then_next();
+    bit bad_write [4];
+    logic [11:0] bad_address [4];
+    logic [2:0] bad_size [4];
+    logic [31:0] previous [6];
+    logic [31:0] toggled;
+    string what;
+    bad_write = '{1'b1, 1'b1, 1'b0, 1'b1};
+    bad_address = '{ERROR, CTRL, 12'h018, 12'h002};
+    bad_size = '{3'd2, 3'd1, 3'd2, 3'd2};
+    for (int late = 0; late < 2; late++) begin
+      for (int n = 0; n < 4; n++) begin
+        what = $sformatf("%s %h hsize %0d, then at once with the next address %s",
+                         bad_write[n] ? "write to" : "read of", bad_address[n], bad_size[n],
+                         late ? "in the second ERROR cycle" : "held");
+
+        // a write that must take effect
+        clear_all();
+        toggled = ctrl_value ^ ENABLE;
+        batch_clear(late);
+        batch_add(bad_write[n], bad_address[n], 32'hFFFF_FFFE, bad_size[n]);
+        batch_add(1'b1, CTRL, toggled);
+        batch_run();
+        if (!batch_error[0])
+          fail($sformatf("%s a write to CTRL: the first got OKAY", what));
+        if (batch_error[1])
+          fail($sformatf("%s a write to CTRL: the write got ERROR", what));
+        expect_read(CTRL, toggled);
+        expect_bus_error(1'b1, {what, " a write to CTRL"});
+        if (!(ctrl_value & ENABLE))
+          enable_core();
+
+        // reads with their data
+        clear_all();
+        settle();
+        read_registers(previous);
+        batch_clear(late);
+        batch_add(bad_write[n], bad_address[n], 32'h0, bad_size[n]);
+        batch_add(1'b0, ERROR);
+        batch_add(bad_write[n], bad_address[n], 32'h0, bad_size[n]);
+        batch_add(1'b0, CTRL);
+        batch_add(bad_write[n], bad_address[n], 32'h0, bad_size[n]);
+        batch_add(1'b0, SOLVES);
+        batch_run();
+        for (int k = 0; k < 6; k += 2) begin
+          if (!batch_error[k])
+            fail($sformatf("%s a read of %h: the first got OKAY", what, batch_address[k + 1]));
+          if (batch_error[k + 1])
+            fail($sformatf("%s a read of %h: the read got ERROR", what, batch_address[k + 1]));
+        end
+        if (batch_rdata[1] !== (previous[2] | BUS_ERROR))
+          fail($sformatf("%s a read of ERROR: %h, expected %h with BUS_ERROR", what, batch_rdata[1],
+                         previous[2] | BUS_ERROR));
+        if (batch_rdata[3] !== previous[0])
+          fail($sformatf("%s a read of CTRL: %h, expected %h", what, batch_rdata[3], previous[0]));
+        if (batch_rdata[5] !== previous[5])
+          fail($sformatf("%s a read of SOLVES: %h, expected %h", what, batch_rdata[5], previous[5]));
+      end
+    end
+  endtask
+
+  // CLEAR acts on BUS_ERROR at the edge after the data phase of its write.
+  task automatic check_clear_against_error();
+    string what;
+
+    // an error taken at the edge where a one-cycle CLEAR acts wins over it
+    for (int n = 0; n < 2; n++) begin
+      what = n == 0 ? "write to STATUS" : "read of 018";
+      clear_all();
+      batch_clear();
+      batch_add(1'b1, CTRL, ENABLE | CLEAR);
+      batch_add(1'b1, CTRL, ENABLE);
+      batch_add(n == 0, n == 0 ? STATUS : 12'h018);
+      batch_run();
+      if (batch_error[0] || batch_error[1] || !batch_error[2])
+        fail($sformatf("CLEAR against a %s: responses %b %b %b, expected OKAY OKAY ERROR", what,
+                       batch_error[0], batch_error[1], batch_error[2]));
+      expect_bus_error(1'b1, $sformatf("%s at the edge where CLEAR acts", what));
+    end
+
+    // the same CLEAR without an error clears BUS_ERROR
+    batch_clear();
+    batch_add(1'b1, CTRL, ENABLE | CLEAR);
+    batch_add(1'b1, CTRL, ENABLE);
+    batch_run();
+    expect_bus_error(1'b0, "CLEAR for one cycle");
+
+    // an error taken one edge before CLEAR acts is cleared by it
+    batch_clear();
+    batch_add(1'b1, CTRL, ENABLE | CLEAR);
+    batch_add(1'b1, SAT_UPDATE);
+    batch_add(1'b1, CTRL, ENABLE);
+    batch_run();
+    if (batch_error[0] || !batch_error[1] || batch_error[2])
+      fail($sformatf("error before CLEAR acts: responses %b %b %b, expected OKAY ERROR OKAY",
+                     batch_error[0], batch_error[1], batch_error[2]));
+    expect_bus_error(1'b0, "error taken the edge before CLEAR acts");
+
+    // reads of ERROR after a CLEAR write see BUS_ERROR up to the edge where CLEAR acts
+    expect_error(1'b1, SAT_INIT, 3'd2, 32'h0, "write to SAT_INIT before CLEAR");
+    batch_clear();
+    batch_add(1'b1, CTRL, ENABLE | CLEAR);
+    batch_add(1'b0, ERROR);
+    batch_add(1'b0, ERROR);
+    batch_add(1'b0, ERROR);
+    batch_add(1'b1, CTRL, ENABLE);
+    batch_run();
+    if (batch_rdata[1][4] !== 1'b1 || batch_rdata[2][4] !== 1'b1 || batch_rdata[3][4] !== 1'b0)
+      fail($sformatf("reads of ERROR after a CLEAR write: BUS_ERROR %b %b %b, expected 1 1 0",
+                     batch_rdata[1][4], batch_rdata[2][4], batch_rdata[3][4]));
+
+    // CLEAR held at 1 keeps BUS_ERROR at 0, even for a read right after the ERROR response
+    ahb_write(CTRL, ENABLE | CLEAR);
+    for (int late = 0; late < 2; late++) begin
+      batch_clear(late);
+      batch_add(1'b1, SOLVES);
+      batch_add(1'b0, ERROR);
+      batch_add(1'b0, STATUS, 32'h0, 3'd0);
+      batch_add(1'b0, ERROR);
+      batch_run();
+      if (!batch_error[0] || batch_error[1] || !batch_error[2] || batch_error[3])
+        fail($sformatf("errors while CLEAR is 1: responses %b %b %b %b, expected %s",
+                       batch_error[0], batch_error[1], batch_error[2], batch_error[3],
+                       "ERROR OKAY ERROR OKAY"));
+      if (batch_rdata[1][4] !== 1'b0 || batch_rdata[3][4] !== 1'b0)
+        fail($sformatf("errors while CLEAR is 1: BUS_ERROR read %b and %b, expected 0",
+                       batch_rdata[1][4], batch_rdata[3][4]));
+    end
+    expect_bus_error(1'b0, "errors while CLEAR is 1");
+    ahb_write(CTRL, ENABLE);
+    expect_bus_error(1'b0, "after CLEAR fell");
+    clear_all();
+  endtask
+
+  // hresetn clears BUS_ERROR, and a core reset leaves it alone.
+  task automatic check_bus_error_resets();
+    logic [31:0] got;
+    bit error_response;
+
+    // a transfer offered while hresetn is low is not taken
+    expect_error(1'b1, SAT_INIT, 3'd2, 32'h0, "write to SAT_INIT before hresetn");
+    expect_bus_error(1'b1, "before hresetn");
+    @(negedge hclk);
+    hresetn = 1'b0;
+    ahb_address(1'b1, STATUS, 3'd2, TRANS_NONSEQ);
+    hwdata = 32'h0;
+    for (int n = 0; n < 3; n++) begin
+      @(negedge hclk);
+      if (hreadyout !== 1'b1 || hresp !== 1'b0)
+        fail($sformatf("write to STATUS while hresetn is low: hreadyout %b hresp %b", hreadyout,
+                       hresp));
+    end
+    hresetn = 1'b1;
+    ahb_idle();
+    expect_bus_error(1'b0, "after hresetn");
+
+    // a write to a read-only register in the first cycle after hresetn rises
+    @(negedge hclk);
+    hresetn = 1'b0;
+    wait_hclk(2);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_transfer(1'b1, SOLVES, 3'd2, 32'h0, got, error_response, 1'b1);
+    if (!error_response)
+      fail("write to SOLVES in the first cycle after hresetn rose: OKAY, expected ERROR");
+    expect_bus_error(1'b1, "write to SOLVES in the first cycle after hresetn rose");
+    expect_read(CTRL, 32'h0);
+    enable_core();
+
+    // BUS_ERROR at 1 stays through a core reset; a write to STATUS in the first cycle after
+    // rst_n rises
+    fork
+      core_reset_at(0.3, 24, 0.4, 0);
+      begin
+        wait (rst_n === 1'b0);
+        wait_hclk(2);
+        expect_bus_error(1'b1, "in a core reset");
+        wait (rst_n === 1'b1);
+        expect_error(1'b1, STATUS, 3'd2, 32'hFFFF_FFFF,
+                     "write to STATUS in the first cycle after rst_n rose");
+      end
+    join
+    check_flags("after a core reset with BUS_ERROR set");
+
+    // BUS_ERROR at 0 stays through a core reset; a write to ERROR in the first cycle after the
+    // core leaves reset, which keeps RESET_SEEN
+    clear_all();
+    fork
+      core_reset_at(0.3, 24, 0.4, 0);
+      begin
+        wait (rst_n === 1'b0);
+        wait_hclk(2);
+        expect_bus_error(1'b0, "in a core reset");
+      end
+    join
+    expect_error(1'b1, ERROR, 3'd2, 32'h0,
+                 "write to ERROR in the first cycle after a core reset ended");
+    check_flags("write to ERROR after a core reset");
+  endtask
+
+  // A write to a read-only register that is not taken gets no response of its own. The address
+  // phase is held for two cycles, then the bus goes IDLE with write data on it.
+  task automatic check_untaken_writes();
+    string kinds [4];
+    string what;
+    kinds = '{"IDLE", "BUSY", "hsel 0", "hready 0 and hsel 1"};
+    for (int n = 0; n < 4; n++) begin
+      what = $sformatf("%s, write to %h", kinds[n], n == 2 ? ERROR : STATUS);
+      clear_all();
+      @(negedge hclk);
+      ahb_address(1'b1, n == 2 ? ERROR : STATUS, 3'd2,
+                  n == 0 ? TRANS_IDLE : (n == 1 ? TRANS_BUSY : TRANS_NONSEQ));
+      hsel = n != 2;
+      hready_hold = n == 3;
+      for (int cycle = 1; cycle <= 3; cycle++) begin
+        @(negedge hclk);
+        if (hreadyout !== 1'b1 || hresp !== 1'b0)
+          fail($sformatf("%s: hreadyout %b hresp %b in cycle %0d, expected 1 and 0", what,
+                         hreadyout, hresp, cycle));
+        hwdata = 32'hFFFF_FFFF;
+        if (cycle == 2) begin
+          ahb_idle();
+          hready_hold = 1'b0;
+        end
+      end
+      hwdata = 32'h0;
+      expect_bus_error(1'b0, what);
+      expect_read(CTRL, ctrl_value);
+    end
+  endtask
+
   task automatic test_ahb();
     logic [31:0] got;
     logic [31:0] values [3];
@@ -1416,33 +2005,35 @@ module izumo_mdet_tb;
     settle();
     expect_read(STATUS, ARMED | IDLE);
 
-    // writes to read-only registers are ignored with OKAY
-    for (logic [11:0] address = STATUS; address <= SOLVES; address += 4)
-      ahb_write(address, 32'hFFFF_FFFF);
-    expect_read(STATUS, ARMED | IDLE);
-    expect_read(ERROR, RESET_SEEN);
-    expect_read(SAT_INIT, 32'h0);
-    expect_read(SAT_UPDATE, 32'h0);
-    expect_read(SOLVES, 32'h0);
+    // writes to read-only registers get ERROR (ECO 1; release 1.1 ignored them with OKAY)
+    check_read_only_writes(32'hFFFF_FFFF, "before traffic");
 
-    // narrow, misaligned and unmapped transfers get ERROR and have no effect
+    // narrow, misaligned and unmapped transfers get ERROR, set BUS_ERROR and have no effect
     bad_sizes = '{0, 1, 3, 4};
     foreach (bad_sizes[n]) begin
+      clear_all();
       ahb_transfer(1'b1, CTRL, 3'(bad_sizes[n]), 32'h0, got, error_response);
       if (!error_response)
         fail($sformatf("write with hsize %0d got OKAY", bad_sizes[n]));
+      expect_bus_error(1'b1, $sformatf("write with hsize %0d", bad_sizes[n]));
+      clear_all();
       ahb_transfer(1'b0, STATUS, 3'(bad_sizes[n]), 32'h0, got, error_response);
       if (!error_response)
         fail($sformatf("read with hsize %0d got OKAY", bad_sizes[n]));
+      expect_bus_error(1'b1, $sformatf("read with hsize %0d", bad_sizes[n]));
     end
     bad_addresses = '{12'h001, 12'h002, 12'h006, 12'h018, 12'h100, 12'hFFC};
     foreach (bad_addresses[n]) begin
+      clear_all();
       ahb_transfer(1'b1, bad_addresses[n], 3'd2, 32'h0, got, error_response);
       if (!error_response)
         fail($sformatf("write to %h got OKAY", bad_addresses[n]));
+      expect_bus_error(1'b1, $sformatf("write to %h", bad_addresses[n]));
+      clear_all();
       ahb_transfer(1'b0, bad_addresses[n], 3'd2, 32'h0, got, error_response);
       if (!error_response)
         fail($sformatf("read of %h got OKAY", bad_addresses[n]));
+      expect_bus_error(1'b1, $sformatf("read of %h", bad_addresses[n]));
     end
     expect_read(CTRL, ENABLE);
     settle();
@@ -1470,6 +2061,7 @@ module izumo_mdet_tb;
     if (error_response)
       fail("SEQ write got ERROR");
     expect_read(CTRL, ENABLE);
+    check_untaken_writes();
 
     // IDLE transfers to the slave, right after a read that returned data
     ahb_read(CTRL, got);
@@ -1550,9 +2142,15 @@ module izumo_mdet_tb;
     if (upper - first < 2)
       fail("no traffic while CLEAR was checked");
 
-    // the rest of the traffic, then a clean count
+    // the rest of the traffic, then bus errors with the counters held in their registers
     wait_streams(0, 200000.0);
     wait_drain("ahb", 1'b1);
+    check_read_only_writes(32'hFFFF_FFFE, "after traffic");
+    check_error_then_next();
+    check_clear_against_error();
+    check_bus_error_resets();
+
+    // a clean count
     clear_all();
     check_counters("ahb after CLEAR");
     flags_expected = 0;
@@ -1643,6 +2241,75 @@ module izumo_mdet_tb;
     quiet_end();
   endtask
 
+  // The gram_last of a long set is transferred at edge 1, 2 or 3 of a core reset. The core is
+  // reset at edge 4, after the set's event, and must come out with no set flag raised. A pulse
+  // sampled low at one edge resets the core at edge 4 alone.
+  task automatic test_long_reset(int first);
+    int edges [5];
+    int low_edges [5];
+    int last_row;
+    logic [31:0] got;
+    string where;
+    edges = '{3, 3, 2, 1, 3};
+    low_edges = '{1, 2, 2, 2, 6};
+    sym_mode = 0;
+    for (int n = 0; n < 5; n++) begin
+      where = $sformatf("long set, gram_last at reset edge %0d, rst_n low for %0d edges", edges[n],
+                        low_edges[n]);
+      next_segment(first + n);
+      if (n > 0)
+        rearm();
+      clear_all();
+
+      // every row but the gram_last
+      last_row = set_end(cp_gram[first + n - 1], 0) - 1;
+      open_to(last_row, mf_pos);
+      wait_positions(last_row, mf_pos, where);
+      wait_clk(4);
+
+      // the gram_last is offered after the second edge from here and transferred at the third,
+      // which is reset edge edges[n]
+      gram_last_edge = -1;
+      fork
+        begin
+          wait_clk(3 - edges[n]);
+          core_reset_at(0.3, low_edges[n], 0.4, 0);
+        end
+        begin
+          wait_clk(2);
+          @(negedge clk);
+          gram_limit = last_row + 1;
+        end
+      join
+      if (gram_last_edge != edges[n])
+        fail($sformatf("%s: the gram_last was transferred at reset edge %0d (-1 for never)", where,
+                       gram_last_edge));
+
+      // no set flag once the core is out of reset
+      wait_clk(8);
+      settle();
+      ahb_read(ERROR, got);
+      $display("%s: ERROR %h after the reset", where, got);
+      if (low_edges[n] == 1 && got === SET_LONG) begin
+        // A pulse this short may have no effect, and then the set was taken whole. A full
+        // reset clears it before the next round.
+        $display("%s: the pulse had no effect", where);
+        core_reset_at(0.3, 6, 0.4, 0);
+        settle();
+      end else if (got !== flags_expected) begin
+        fail($sformatf("%s: ERROR reads %h after the core reset, expected %h (RESET_SEEN alone)",
+                       where, got, flags_expected));
+      end
+      wait_status(ARMED | IDLE | CORE_RESET | SET_OPEN | JOB_OPEN, IDLE, 8, where);
+    end
+
+    // a whole job after the last of these resets
+    next_segment(first + 5);
+    rearm();
+    run_checkpoint(first + 5, 1'b1);
+    quiet_end();
+  endtask
+
   task automatic test_enable_reset();
     sym_mode = 0;
 
@@ -1797,6 +2464,7 @@ module izumo_mdet_tb;
     core_entry_time = 0.0;
     core_exit_time = 0.0;
     busy_at_edge3 = 0;
+    gram_last_edge = 0;
     offered_after_release = 0;
     timing_known = 1'b0;
     netlist_delays = 1'b0;
@@ -1810,6 +2478,8 @@ module izumo_mdet_tb;
     gram_stop = 1'b1;
     gram_abort = 1'b0;
     gram_in_set = 0;
+    long_rows = 0;
+    long_row_waits = 0;
     gram_time = 0.0;
     gram_outstanding = 0;
     mf_pos = 0;
@@ -1892,6 +2562,7 @@ module izumo_mdet_tb;
       // depend on the part before.
       seed_streams(14);
       test_reset_edges(3);
+      test_long_reset(10);
       test_done = 1'b1;
     end
   end
@@ -1917,9 +2588,14 @@ module izumo_mdet_tb;
   initial begin
     wait (started);
     if (test_name == "malformed") begin
-      // malformed sets, then void sets
+      // malformed sets, void sets, then long sets, which are void from ECO 1 on
       test_checkpoints(0, 3, 1'b1, 1'b1);
-      test_checkpoints(4, checkpoints - 1, 1'b1, 1'b1);
+      test_checkpoints(4, checkpoints - 4, 1'b1, 1'b1);
+      test_long_ahead(checkpoints - 3);
+
+      // two sets joined by a lost gram_last, then SET_LONG against CLEAR
+      test_checkpoints(checkpoints - 2, checkpoints - 2, 1'b1, 1'b1);
+      test_long_clear(checkpoints - 1);
       test_done = 1'b1;
     end
   end
