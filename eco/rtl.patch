--- a/rtl/link_fifo.v
+++ b/rtl/link_fifo.v
@@ -11,7 +11,8 @@
     output wire        out_valid,
     output wire [33:0] out_word,
     input  wire        out_pop,
-    output wire        link_up
+    output wire        link_up,
+    output wire        overrun
 );
 
     reg        ready;
@@ -69,6 +70,30 @@
         end
     end
 
+    // overrun: a word refused at a full FIFO is flagged for one link cycle,
+    // which the faster core clock always samples; the core holds it while it
+    // accepts, so a core reset or the flush after a link reset clears it
+    reg overrun_link;
+
+    wire refused = in_valid & run & run_held & full;
+
+    always @(posedge clk_link or negedge ptr_rst_link_n) begin
+        if (!ptr_rst_link_n) begin
+            overrun_link <= 1'b0;
+        end else begin
+            overrun_link <= refused;
+        end
+    end
+
+    wire overrun_core;
+
+    sync_2ff u_overrun_sync (
+        .clk   (clk_core),
+        .rst_n (ptr_rst_core_n),
+        .d     (overrun_link),
+        .q     (overrun_core)
+    );
+
     // storage, one clock gate per word
     reg [33:0] storage [0:7];
 
@@ -123,6 +148,18 @@
 
     wire accept = ready & run_core;
 
+    reg overrun_held;
+
+    always @(posedge clk_core or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            overrun_held <= 1'b0;
+        end else begin
+            overrun_held <= accept & (overrun_held | overrun_core);
+        end
+    end
+
+    assign overrun = overrun_held;
+
     // gray to binary
     wire [3:0] write_bin_core;
 
--- a/rtl/nprach_bank.v
+++ b/rtl/nprach_bank.v
@@ -74,6 +74,7 @@
     wire [33:0] fifo_word;
     wire        fifo_pop;
     wire        link_up;
+    wire        link_overrun;
 
     link_fifo u_lfifo (
         .clk_link       (clk_link),
@@ -88,7 +89,8 @@
         .out_valid      (fifo_valid),
         .out_word       (fifo_word),
         .out_pop        (fifo_pop),
-        .link_up        (link_up)
+        .link_up        (link_up),
+        .overrun        (link_overrun)
     );
 
     // settings and time base
@@ -332,6 +334,7 @@
         .mark_error       (mark_error),
         .swap_error       (swap_error),
         .swap_error_count (swap_error_count),
+        .overrun          (link_overrun),
         .rpt_data         (rpt_data),
         .rpt_valid        (rpt_valid),
         .rpt_ready        (rpt_ready)
--- a/rtl/report_fmt.v
+++ b/rtl/report_fmt.v
@@ -18,6 +18,7 @@
     input  wire        mark_error,
     input  wire        swap_error,
     input  wire [14:0] swap_error_count,
+    input  wire        overrun,
     output wire [31:0] rpt_data,
     output wire        rpt_valid,
     input  wire        rpt_ready
@@ -161,7 +162,26 @@
         end
     endgenerate
 
-    // global slot
+    // link overrun: the word is offered until one leaves the slot, in cycles
+    // without a misplaced mark or a swap error, and not while one waits in it
+    reg overrun_sent;
+    reg global_overrun;
+
+    wire overrun_waiting = global_valid & global_overrun;
+    wire overrun_due = overrun & ~overrun_sent & ~overrun_waiting;
+    wire overrun_take = overrun_due & ~mark_error & ~swap_error;
+    wire mark_slot = mark_error | overrun_take;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            overrun_sent <= 1'b0;
+        end else begin
+            overrun_sent <= overrun & (overrun_sent | (global_leave & global_overrun));
+        end
+    end
+
+    // global slot: a misplaced mark or an overrun takes the slot as a mark
+    // word does, and the overrun flag picks code 53
     reg        global_mark;
     reg [14:0] global_low;
 
@@ -169,7 +189,7 @@
 
     clock_gate u_global_gate (
         .clk         (clk),
-        .enable      (swap_error | mark_error),
+        .enable      (swap_error | mark_slot),
         .test_enable (scan_en),
         .gclk        (global_clk)
     );
@@ -177,7 +197,7 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             global_valid <= 1'b0;
-        end else if (swap_error | mark_error) begin
+        end else if (swap_error | mark_slot) begin
             global_valid <= 1'b1;
         end else if (global_leave) begin
             global_valid <= 1'b0;
@@ -187,10 +207,12 @@
     always @(posedge global_clk or negedge rst_n) begin
         if (!rst_n) begin
             global_mark <= 1'b0;
+            global_overrun <= 1'b0;
             global_low <= 15'd0;
         end else begin
-            global_mark <= mark_error;
-            if (mark_error) begin
+            global_mark <= mark_slot;
+            global_overrun <= overrun_take;
+            if (mark_slot) begin
                 global_low <= {(global_valid & ~global_leave) | swap_error, 14'd0};
             end else begin
                 global_low <= swap_error_count | {(global_valid & ~global_leave), 14'd0};
@@ -216,7 +238,7 @@
 
     wire [5:0]  slot_code = 6'd48 + {4'd0, slot_selected[24:23]};
     wire [31:0] slot_word = {slot_index, slot_code, slot_selected[22:0]};
-    wire [5:0]  global_code = global_mark ? 6'd52 : 6'd51;
+    wire [5:0]  global_code = ~global_mark ? 6'd51 : global_overrun ? 6'd53 : 6'd52;
     wire [31:0] global_word = {3'd0, global_code, 8'd0, global_low};
 
     // one of global_leave, slot_leave and waiting_leave, from registers only
