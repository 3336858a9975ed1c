--- a/rtl/ogu_bank_select.v
+++ b/rtl/ogu_bank_select.v
@@ -21,16 +21,24 @@
   genvar b;
 
   // DECISION
-  // In this revision a waiting beat always takes the banks, and window_full is not used.
-  assign reserve_next = beat_waiting;
+  // Reads keep the banks while the window is full, and a waiting beat takes them once four cycles in a row
+  // have gone to reads. Those cycles count whether or not a read issues in them, so that a window without
+  // credits cannot hold a beat for ever.
+  reg  [2:0] read_cycles;                 // consecutive cycles reserved for reads while a beat waits
+  wire       write_due = read_cycles[2];
+  wire       read_wins = beat_waiting & window_full & ~write_due;
+
+  assign reserve_next = beat_waiting & ~read_wins;
 
   always @(posedge clk) begin
     if (core_rst) begin
       reserve <= 1'b0;
       write_active <= 1'b0;
+      read_cycles <= 3'd0;
     end else begin
       reserve <= reserve_next;
       write_active <= reserve;
+      read_cycles <= read_wins ? read_cycles + 3'd1 : 3'd0;
     end
   end
 
