diff -ruN a/rtl/srch.sv b/rtl/srch.sv
--- a/rtl/srch.sv	2026-12-21 13:41:19.438981358 +0000
+++ b/rtl/srch.sv	2026-12-21 13:41:19.464191805 +0000
@@ -117,6 +117,7 @@
   logic        push_dropped;
   logic        task_invalid;
   logic        sweep_done;
+  logic        preempt;
 
   // array
   logic [15:0] time_1x;
@@ -198,7 +199,8 @@
     .done_do      (done_do),
     .push_dropped (push_dropped),
     .task_invalid (task_invalid),
-    .sweep_done   (sweep_done)
+    .sweep_done   (sweep_done),
+    .preempt      (preempt)
   );
 
   srch_sched #(.LANES(LANES)) u_sched (
@@ -227,6 +229,7 @@
     .level_do        (level_do),
     .busy_1x         (busy_1x),
     .busy_do         (busy_do),
+    .preempt         (preempt),
     .time_1x         (time_1x),
     .time_do         (time_do),
     .primed_1x       (primed_1x),
diff -ruN a/rtl/srch_ahb.sv b/rtl/srch_ahb.sv
--- a/rtl/srch_ahb.sv	2026-12-21 13:41:19.439060115 +0000
+++ b/rtl/srch_ahb.sv	2026-12-21 13:41:19.464802888 +0000
@@ -68,7 +68,7 @@
         read_only = 1'b1;
       end else if (haddr[10]) begin
         mapped = !haddr[9];
-      end else if (reg_word <= 8'd13) begin
+      end else if (reg_word <= 8'd14) begin
         mapped = 1'b1;
         case (reg_word)
           8'd1, 8'd3, 8'd4, 8'd5, 8'd6: read_only = 1'b0;
diff -ruN a/rtl/srch_regs.sv b/rtl/srch_regs.sv
--- a/rtl/srch_regs.sv	2026-12-21 13:41:19.442228978 +0000
+++ b/rtl/srch_regs.sv	2026-12-21 13:41:19.465104639 +0000
@@ -45,10 +45,11 @@
   input  logic        done_do,
   input  logic        push_dropped,
   input  logic        task_invalid,
-  input  logic        sweep_done
+  input  logic        sweep_done,
+  input  logic        preempt
 );
 
-  localparam logic [31:0] CAPABILITY = {8'd1, 8'd128, 8'd64, 8'(LANES)};
+  localparam logic [31:0] CAPABILITY = {8'd2, 8'd128, 8'd64, 8'(LANES)};
 
   // fabric reset seen in the core domain
   logic fabric_ready;
@@ -220,6 +221,7 @@
   logic [31:0] tasks_do;
   logic [31:0] tasks_invalid;
   logic [31:0] sweeps;
+  logic [31:0] preempts;
 
   assign irq_set   = {task_invalid, push_dropped, done_do, done_1x};
   assign irq_clear = (state == EXEC && cmd_write && cmd_regs && cmd_word == 8'd4) ? cmd_wdata[3:0] : 4'd0;
@@ -232,6 +234,7 @@
       tasks_do      <= 32'd0;
       tasks_invalid <= 32'd0;
       sweeps        <= 32'd0;
+      preempts      <= 32'd0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
       irq_core   <= |(irq_status & irq_enable);
@@ -247,6 +250,9 @@
       if (sweep_done) begin
         sweeps <= sweeps + 32'd1;
       end
+      if (preempt) begin
+        preempts <= preempts + 32'd1;
+      end
     end
   end
 
@@ -268,6 +274,7 @@
       8'd11:   reg_rdata = tasks_do;
       8'd12:   reg_rdata = tasks_invalid;
       8'd13:   reg_rdata = sweeps;
+      8'd14:   reg_rdata = preempts;
       default: reg_rdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/srch_sched.sv b/rtl/srch_sched.sv
--- a/rtl/srch_sched.sv	2026-12-21 13:41:19.443033047 +0000
+++ b/rtl/srch_sched.sv	2026-12-21 13:41:19.465672766 +0000
@@ -26,6 +26,7 @@
   output logic [7:0]  level_do,
   output logic        busy_1x,
   output logic        busy_do,
+  output logic        preempt,
   input  logic [15:0] time_1x,
   input  logic [15:0] time_do,
   input  logic        primed_1x,
@@ -266,6 +267,7 @@
     .task_invalid  (task_invalid),
     .busy_1x       (busy_1x),
     .busy_do       (busy_do),
+    .preempt       (preempt),
     .pass_valid    (pass_valid),
     .pass_ready    (pass_ready),
     .pass_system   (pass_system),
diff -ruN a/rtl/srch_sched_dispatch.sv b/rtl/srch_sched_dispatch.sv
--- a/rtl/srch_sched_dispatch.sv	2026-12-21 13:41:19.444221786 +0000
+++ b/rtl/srch_sched_dispatch.sv	2026-12-21 13:41:19.800964290 +0000
@@ -34,6 +34,7 @@
   output logic        task_invalid,
   output logic        busy_1x,
   output logic        busy_do,
+  output logic        preempt,
   output logic        pass_valid,
   input  logic        pass_ready,
   output logic        pass_system,
@@ -333,6 +334,7 @@
   logic [4:0]  d_task;
   logic [9:0]  d_offset;
   logic        d_ready;
+  logic        d_loaded;
   logic        d_need_valid;
   logic [15:0] d_need;
   logic        scan;
@@ -384,6 +386,8 @@
       d_task       <= 5'd0;
       d_offset     <= 10'd0;
       d_ready      <= 1'b0;
+      d_loaded     <= 1'b0;
+      preempt      <= 1'b0;
       d_need_valid <= 1'b0;
       d_need       <= 16'd0;
       scan         <= 1'b0;
@@ -431,6 +435,13 @@
         d_offset <= 10'd0;
       end
 
+      // The count's event is registered here, since the first-pass decode
+      // is too deep to reach the counter's carry chain in the same cycle.
+      preempt <= load_do && !d_loaded && task_active;
+      if (load_do) begin
+        d_loaded <= 1'b1;
+      end
+
       if (accept_do) begin
         if (pass_end) begin
           d_task   <= d_task + 5'd1;
@@ -441,6 +452,7 @@
       end else if (d_open && !d_member && !(desc_valid && pass_system)) begin
         if (d_task >= batch_count) begin
           d_ready      <= 1'b0;
+          d_loaded     <= 1'b0;
           d_need_valid <= 1'b0;
           d_round      <= d_round + 6'd1;
           if (d_round + 6'd1 >= batch_rounds) begin
