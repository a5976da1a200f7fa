diff --git a/rtl/mdet_ahb_regs.sv b/rtl/mdet_ahb_regs.sv
index 6b5d035..b7c17fa 100644
--- a/rtl/mdet_ahb_regs.sv
+++ b/rtl/mdet_ahb_regs.sv
@@ -189,7 +189,8 @@ module mdet_ahb_regs (
   logic        error_second;
 
   assign address_take = hsel && hready && htrans[1];
-  assign address_error = hsize != 3'd2 || haddr[1:0] != 2'b00 || haddr[11:2] > LAST_WORD;
+  assign address_error = hsize != 3'd2 || haddr[1:0] != 2'b00 || haddr[11:2] > LAST_WORD
+                         || (hwrite && haddr[11:2] != 10'd0);
 
   // CTRL REGISTER
   logic        ctrl_write;
@@ -217,6 +218,17 @@ module mdet_ahb_regs (
 
   assign snapshot_request = ctrl_write && hwdata[2] && !snapshot_busy;
 
+  // FABRIC: BUS ERROR FLAG
+  // A new error wins over the clear, as for the core's flags.
+  logic bus_error;
+
+  always_ff @(posedge hclk) begin
+    if (hreset)
+      bus_error <= 1'b0;
+    else
+      bus_error <= (address_take && address_error) || (bus_error && !ctrl_clear);
+  end
+
   // READ DATA, TAKEN IN THE ADDRESS PHASE
   // A write in its data phase is forwarded to a read of CTRL or STATUS in the same cycle.
   always_comb begin
@@ -225,7 +237,7 @@ module mdet_ahb_regs (
       3'd0: read_next = ctrl_write ? {30'b0, hwdata[1:0]} : {30'b0, ctrl_clear, ctrl_enable};
       3'd1: read_next = {26'b0, job_open_status, set_open_status, snapshot_busy || snapshot_request, idle_status,
                          !core_running, armed_status};
-      3'd2: read_next = {28'b0, error_status};
+      3'd2: read_next = {27'b0, bus_error, error_status};
       3'd3: read_next = held_counts[31:0];
       3'd4: read_next = held_counts[63:32];
       3'd5: read_next = held_counts[95:64];
diff --git a/rtl/mdet_gram_ingest.sv b/rtl/mdet_gram_ingest.sv
index 5bd4113..937de93 100644
--- a/rtl/mdet_gram_ingest.sv
+++ b/rtl/mdet_gram_ingest.sv
@@ -68,13 +68,15 @@ module mdet_gram_ingest (
   logic       row_fits;
   logic [7:0] rows_total;
   logic [4:0] blocks;
+  logic       long_set;
   logic       void_set;
   logic       finish;
 
   assign row_fits = row_count[7] == 1'b0;
   assign rows_total = row_count + 8'(row_fits);
   assign blocks = rows_total[7:3];
-  assign void_set = blocks == 5'd0;
+  assign long_set = overflow || !row_fits;
+  assign void_set = blocks == 5'd0 || long_set;
   assign finish = input_valid && input_last;
 
   assign write_enable = input_valid && row_fits;
@@ -138,7 +140,8 @@ module mdet_gram_ingest (
       gram_ready <= armed && !(accept && gram_last) && !loaded_next[load_set_next];
   end
 
-  // Every RB of a void set reads as zeros, so one RB serves its whole job. Both are reset, because
+  // Every RB of a void set reads as zeros, so one RB serves its whole job. A set longer than
+  // 128 rows is void too, so its job never runs on a cut set. Both are reset, because
   // they select the Gram read data and the RB count even before the first set.
   always_ff @(posedge clk) begin
     if (reset) begin
