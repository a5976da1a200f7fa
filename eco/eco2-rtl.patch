diff -ru a/rtl/mdet_ahb_regs.sv b/rtl/mdet_ahb_regs.sv
--- a/rtl/mdet_ahb_regs.sv
+++ b/rtl/mdet_ahb_regs.sv
@@ -66,25 +66,31 @@
     end
   end
 
+  // CORE: COUNTERS
+  logic [31:0] sat_init_count;
+  logic [31:0] sat_update_count;
+  logic [31:0] solve_count;
+  logic        count_wrap;
+
+  // A counter zeroed by the clear has not wrapped.
+  assign count_wrap = !clear && ((count_sat_init && &sat_init_count)
+                                 || (count_sat_update && &sat_update_count)
+                                 || (count_solve && &solve_count));
+
   // CORE: STICKY ERROR FLAGS
   // A new event wins over the clear, and every core reset leaves RESET_SEEN set.
-  logic [3:0] error_flags;
-  logic [3:0] error_events;
+  logic [4:0] error_flags;
+  logic [4:0] error_events;
 
-  assign error_events = {1'b0, event_set_long, event_set_partial, event_set_empty};
+  assign error_events = {count_wrap, 1'b0, event_set_long, event_set_partial, event_set_empty};
 
   always_ff @(posedge clk) begin
     if (reset)
-      error_flags <= 4'b1000;
+      error_flags <= 5'b01000;
     else
-      error_flags <= error_events | (clear ? 4'b0000 : error_flags);
+      error_flags <= error_events | (clear ? 5'b00000 : error_flags);
   end
 
-  // CORE: COUNTERS
-  logic [31:0] sat_init_count;
-  logic [31:0] sat_update_count;
-  logic [31:0] solve_count;
-
   always_ff @(posedge clk) begin
     if (reset || clear) begin
       sat_init_count <= '0;
@@ -133,7 +139,7 @@
   logic set_open_status;
   logic job_open_status;
   logic core_running;
-  logic [3:0] error_status;
+  logic [4:0] error_status;
 
   mdet_sync_bit u_armed_sync (
     .clk      (hclk),
@@ -170,7 +176,7 @@
     .sync_out (core_running)
   );
 
-  for (genvar flag = 0; flag < 4; flag++) begin : g_error_sync
+  for (genvar flag = 0; flag < 5; flag++) begin : g_error_sync
     mdet_sync_bit u_sync (
       .clk      (hclk),
       .reset    (hreset),
@@ -237,7 +243,7 @@
       3'd0: read_next = ctrl_write ? {30'b0, hwdata[1:0]} : {30'b0, ctrl_clear, ctrl_enable};
       3'd1: read_next = {26'b0, job_open_status, set_open_status, snapshot_busy || snapshot_request, idle_status,
                          !core_running, armed_status};
-      3'd2: read_next = {27'b0, bus_error, error_status};
+      3'd2: read_next = {26'b0, error_status[4], bus_error, error_status[3:0]};
       3'd3: read_next = held_counts[31:0];
       3'd4: read_next = held_counts[63:32];
       3'd5: read_next = held_counts[95:64];
