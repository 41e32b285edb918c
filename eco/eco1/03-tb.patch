diff -ruN a/tb/srch_tb.sv b/tb/srch_tb.sv
--- a/tb/srch_tb.sv	2026-12-21 11:22:52.363875206 +0000
+++ b/tb/srch_tb.sv	2026-12-21 11:39:21.880803000 +0000
@@ -22,6 +22,7 @@
   localparam logic [15:0] TASKS_DO = 16'h002c;
   localparam logic [15:0] TASKS_INVALID = 16'h0030;
   localparam logic [15:0] SWEEPS = 16'h0034;
+  localparam logic [15:0] PREEMPTS = 16'h0038;
   localparam logic [15:0] TABLE_BASE = 16'h0400;
   localparam logic [15:0] RESULT_BASE = 16'h0800;
 
@@ -131,6 +132,7 @@
   logic [47:0] expect_peaks [0:65535];
   logic [103:0] start_rules [0:2047];
   logic [35:0] signatures [0:63];
+  logic [199:0] scenarios [0:31];
 
   // table contents the design holds, with the contents it may still use
   logic [31:0] table_low [0:63];
@@ -986,6 +988,172 @@
     while (w_model[0] < target || w_model[1] < target) @(posedge clk_core);
   endtask
 
+  // preemption count
+  localparam int ADMIT_CYCLES = 60;
+  localparam int PREFILL_CYCLES = 24;
+  localparam int REPORT_SLACK = 300;
+  int unsigned preempts_expected = 0;
+
+  always @(negedge rst_core_n) preempts_expected = 0;
+
+  task automatic check_preempts(input string what);
+    expect_read(PREEMPTS, 32'hffffffff, preempts_expected, what);
+  endtask
+
+  function automatic int ready_limit(input int high);
+    return 4 * ((high + 3) / 4);
+  endfunction
+
+  function automatic int round_high(input int entry, input int b0, input int r);
+    return 2 * (1024 * (b0 + r) + 464 + 96) + field_ws(table_low[entry]) + segments(int'(table_high[entry][8:0]) + 1) * lanes + 2;
+  endfunction
+
+  // first cycle in which every EV-DO task reported with this start has the data of its first round
+  function automatic int unsigned batch_ready(input int b0, input int first, input int last);
+    int unsigned ready;
+    ready = 0;
+    for (int i = first; i < last; i++)
+      if (rep_system[i % MAX_REPORTS] == 1 && rep_start[i % MAX_REPORTS] == b0) begin
+        int unsigned complete;
+        complete = w_reached[1][ready_limit(round_high(rep_entry[i % MAX_REPORTS], b0, 0)) - 1] + 1;
+        if (complete > ready) ready = complete;
+      end
+    return ready;
+  endfunction
+
+  // one EV-DO round made ready inside a 1x task, far enough from both its ends to be counted
+  task automatic preempt_burst(input int burst, input int do_entry, input int x1_entry, input int delay);
+    int ready_w;
+    int x1_count;
+    int do_count;
+    int nc;
+    int passes;
+    int unsigned pushed;
+    int unsigned push_done;
+    int unsigned ready;
+    ready_w = ready_limit(round_high(do_entry, burst, 0));
+    if (w_model[1] > 2 * (1024 * burst + 464) - 200) fail($sformatf("EV-DO write time %0d is past burst %0d", w_model[1], burst));
+
+    // EV-DO admitted for this burst and held short of its data
+    feed_wait(1, 2 * (1024 * burst + 464) - 200);
+    floor_cycle[1] = cycle;
+    x1_count = reports_by_system[0];
+    do_count = reports_by_system[1];
+    push(1, do_entry);
+    feed_wait(1, ready_w - 24);
+
+    // the burst completes inside the 1x task's last round
+    floor_cycle[0] = cycle;
+    pushed = cycle;
+    push(0, x1_entry);
+    push_done = cycle;
+    core_cycles(delay);
+    feed_wait(1, ready_w + 600);
+    wait_reports(0, x1_count + 1, 20000);
+    wait_reports(1, do_count + 1, 20000);
+
+    // the round loads at most a 1x pass and a prefill after its data are complete
+    nc = int'(table_high[x1_entry][17:9]) + 1;
+    passes = segments(int'(table_high[x1_entry][8:0]) + 1) * (int'(table_high[x1_entry][22:18]) + 1);
+    ready = w_reached[1][ready_w - 1] + 1;
+    if (ready < push_done + ADMIT_CYCLES || ready + nc + PREFILL_CYCLES + 8 >= pushed + (passes - 2) * nc)
+      fail($sformatf("burst %0d ready %0d cycles after the 1x push, too near an end of the task to tell whether it counts",
+                     burst, ready - pushed));
+    preempts_expected++;
+  endtask
+
+  // model scenarios: final samples on chosen edges against a paced 1x task short of its last pass
+  localparam int BOUNDARY = 0;
+  localparam int HELD = 1;
+  localparam int LATE = 2;
+  localparam int FEED_AT = 300;
+
+  task automatic run_scenario(input logic [199:0] row);
+    int kind;
+    int x1_entry;
+    int hold_1x;
+    int hold_do;
+    int limit_1x;
+    int first_limit;
+    int last_limit;
+    int settle;
+    int delta;
+    int settle2;
+    int push_after;
+    int batch;
+    int x1_count;
+    int do_count;
+    int unsigned start;
+    int unsigned released;
+    kind = int'(row[191:184]);
+    x1_entry = int'(row[183:176]);
+    hold_1x = int'(row[151:136]);
+    hold_do = int'(row[135:120]);
+    limit_1x = int'(row[119:104]);
+    first_limit = int'(row[103:88]);
+    last_limit = int'(row[87:72]);
+    settle = int'(row[71:56]);
+    delta = int'($signed(row[55:40]));
+    settle2 = int'(row[39:24]);
+    push_after = int'(row[23:8]);
+    if (w_model[0] > hold_1x || w_model[1] > hold_do) fail("write times already past a scenario's holds");
+    feed_wait(0, hold_1x);
+    feed_wait(1, hold_do);
+    core_cycles(8);
+
+    // pushes with both write times held, queued first so that the batch takes them all
+    reg_write(CTRL, 32'h0);
+    floor_cycle[0] = cycle;
+    floor_cycle[1] = cycle;
+    x1_count = reports_by_system[0];
+    do_count = reports_by_system[1];
+    start = cycle;
+    batch = 0;
+    for (int k = 0; k < 3; k++)
+      if (row[175 - 8 * k -: 8] != 8'hff) begin
+        push(1, int'(row[175 - 8 * k -: 8]));
+        batch++;
+      end
+    if (kind != LATE) push(0, x1_entry);
+    reg_write(CTRL, 32'h3);
+    while (cycle < start + FEED_AT) @(posedge clk_core);
+    if (kind != LATE) feed(0, limit_1x - 1, 2, 2);
+    feed(1, first_limit - 1, 1);
+    while (cycle < start + settle) @(posedge clk_core);
+    if ((kind != LATE && w_model[0] != limit_1x - 1) || w_model[1] != first_limit - 1)
+      fail($sformatf("write times %0d and %0d short of the scenario's at its settling point", w_model[0], w_model[1]));
+
+    // final samples
+    @(negedge clk_core);
+    if (kind == BOUNDARY) begin
+      if (delta < 0) begin
+        feed(1, last_limit, 1);
+        repeat (-delta) @(negedge clk_core);
+        feed(0, limit_1x, 1);
+      end else begin
+        feed(0, limit_1x, 1);
+        repeat (delta) @(negedge clk_core);
+        feed(1, last_limit, 1);
+      end
+    end else begin
+      feed(1, last_limit, 1);
+      released = cycle;
+      if (kind == LATE) begin
+        while (cycle < released + push_after) @(posedge clk_core);
+        floor_cycle[0] = cycle;
+        push(0, x1_entry);
+      end
+      while (cycle < released + settle2) @(posedge clk_core);
+      feed(0, limit_1x, 1);
+    end
+    wait_reports(0, x1_count + 1, 40000);
+    wait_reports(1, do_count + batch, 40000);
+    if (kind == BOUNDARY && int'(w_reached[1][last_limit - 1]) - int'(w_reached[0][limit_1x - 1]) != delta)
+      fail($sformatf("final samples %0d cycles apart, not %0d", int'(w_reached[1][last_limit - 1]) - int'(w_reached[0][limit_1x - 1]), delta));
+    preempts_expected += int'(row[7:0]);
+    check_preempts($sformatf("PREEMPTS after scenario %0d, delta %0d", kind, delta));
+  endtask
+
   // resets
   task automatic start_core_reset();
     @(negedge clk_core);
@@ -1041,7 +1209,7 @@
     reg_read(CAPABILITY, capability);
     lanes = int'(capability[7:0]);
     $display("CAPABILITY %h", capability);
-    if (capability[15:8] != 8'd64 || capability[23:16] != 8'd128 || capability[31:24] != 8'd1)
+    if (capability[15:8] != 8'd64 || capability[23:16] != 8'd128 || capability[31:24] != 8'd2)
       fail($sformatf("CAPABILITY %h", capability));
     if (lanes != 24 && lanes != 32 && lanes != 40) begin
       fail($sformatf("LANES %0d is not 24, 32 or 40", lanes));
@@ -1071,6 +1239,13 @@
 
   // tests
 
+  int mid_reads = 0;
+  logic [31:0] mid_value [4];
+  int mid_burst [4];
+  int verdict [32];
+  int drain_from = 0;
+  int unsigned idle_from = 0;
+
   task automatic test_workload();
     int first_burst_seen;
     int second_burst_seen;
@@ -1104,6 +1279,11 @@
         start = rep_start[(report_count - 1) % MAX_REPORTS];
         if (first_burst_seen < 0) first_burst_seen = start;
         else if (start != first_burst_seen) second_burst_seen = start;
+        if (start == first_burst_seen || start == second_burst_seen) begin
+          reg_read(PREEMPTS, mid_value[mid_reads]);
+          mid_burst[mid_reads] = start;
+          mid_reads++;
+        end
       end
       if (cycle > 380000) break;
     end
@@ -1120,12 +1300,90 @@
              first_burst_seen, second_burst_seen);
     if (ratio < 0.95) fail($sformatf("sustained rate %0.4f of 96 x LANES, below 0.95", ratio));
     reg_write(CTRL, 32'h0);
+    drain_from = report_count;
+
+    // the last batch gets its data only once no 1x task is in flight, so its round is not counted;
+    // the 1x samples keep their rate meanwhile, as a faster writer would overrun the task's words
+    feed(1, 0, 0);
+    begin
+      logic [31:0] status;
+      status = 32'h4;
+      while (status[2]) begin
+        core_cycles(50);
+        reg_read(STATUS, status);
+        if (cycle > 380000) break;
+      end
+    end
+    idle_from = cycle;
     feed(0, 16000, 1);
     feed(1, 16000, 1);
     wait_quiet(60000);
     check_counters(0);
     if (reports_of[0][19] != 0 || reports_of[0][20] != 0) fail("the sweeper ran an entry it must not visit");
-  endtask
+
+    // each round judged from its data and the 1x reports around it
+    for (int b0 = 0; b0 < 32; b0++) verdict[b0] = -2;
+    for (int i = 0; i < report_count; i++)
+      if (rep_system[i % MAX_REPORTS] == 1 && verdict[rep_start[i % MAX_REPORTS]] == -2) begin
+        int b0;
+        b0 = rep_start[i % MAX_REPORTS];
+        if (i < drain_from) begin
+          verdict[b0] = judge_round(b0);
+        end else if (batch_ready(b0, 0, report_count) > idle_from) begin
+          verdict[b0] = 0;
+        end else begin
+          verdict[b0] = -1;
+        end
+        if (verdict[b0] < 0) fail($sformatf("cannot tell whether the round of burst %0d counts", b0));
+        else preempts_expected += verdict[b0];
+        $display("workload: round of burst %0d counted %0d", b0, verdict[b0]);
+      end
+    for (int k = 0; k < mid_reads; k++) begin
+      int unsigned expected;
+      expected = 0;
+      for (int b0 = 0; b0 <= mid_burst[k]; b0++) if (verdict[b0] == 1) expected++;
+      if (mid_value[k] !== expected)
+        fail($sformatf("PREEMPTS read %0d after burst %0d, expected %0d", mid_value[k], mid_burst[k], expected));
+    end
+    check_preempts("PREEMPTS after the workload");
+  endtask
+
+  // a single-round batch in sustained 1x traffic counts unless it loads before the next 1x task is
+  // admitted, which follows the acceptance of the last pass of the task reported before the round
+  function automatic int judge_round(input int b0);
+    int first;
+    int earlier;
+    int later;
+    int entry;
+    int nc;
+    int wn;
+    int used;
+    int unsigned ready;
+    longint accepted_low;
+    longint accepted_high;
+    first = -1;
+    earlier = -1;
+    later = -1;
+    for (int i = 0; i < report_count; i++)
+      if (rep_system[i % MAX_REPORTS] == 1 && rep_start[i % MAX_REPORTS] == b0 && first < 0) first = i;
+    for (int i = 0; i < report_count; i++) begin
+      if (rep_system[i % MAX_REPORTS] == 0 && i < first) earlier = i;
+      if (rep_system[i % MAX_REPORTS] == 0 && i > first && later < 0) later = i;
+    end
+    if (earlier < 0 || later < 0) return -1;
+    ready = batch_ready(b0, 0, report_count);
+    entry = rep_entry[earlier % MAX_REPORTS];
+    nc = int'(table_high[entry][17:9]) + 1;
+    wn = int'(table_high[entry][8:0]) + 1;
+    used = wn - (segments(wn) - 1) * lanes;
+    accepted_low = longint'(rep_cycle[earlier % MAX_REPORTS]) - (2 * lanes + REPORT_SLACK) - 2 * nc - PREFILL_CYCLES;
+    accepted_high = longint'(rep_cycle[earlier % MAX_REPORTS]) - (2 * used + 4) - nc;
+    $display("workload: burst %0d ready at %0d, the 1x report before it at %0d, last pass taken from %0d to %0d",
+             b0, ready, rep_cycle[earlier % MAX_REPORTS], accepted_low, accepted_high);
+    if (longint'(ready) >= accepted_high + ADMIT_CYCLES) return 1;
+    if (longint'(ready) <= accepted_low) return 0;
+    return -1;
+  endfunction
 
   task automatic traffic_start(input int divisor);
     load_table(1);
@@ -1154,6 +1412,7 @@
     for (int round = 0; round < 4; round++) begin
       bit table_cut;
       table_cut = 1'b0;
+      if (round > 0) check_preempts("PREEMPTS before a core reset");
 
       // mid-traffic, with a report on the link where possible, after odd and even access counts
       reg_write(CTRL, 32'h3);
@@ -1224,6 +1483,7 @@
       expect_read(STATUS, 32'hffffffff, {17'd0, 7'd64, 8'd0}, "STATUS after a core reset");
       check_counters(0);
       expect_read(SWEEPS, 32'hffffffff, 32'h0, "SWEEPS after a core reset");
+      check_preempts("PREEMPTS after a core reset");
       check_time(0);
       check_time(1);
       check_table(44, 49);
@@ -1253,12 +1513,53 @@
       wait_quiet(20000);
       check_counters(0);
       expect_read(QUEUE_LEVEL, 32'h000000ff, 32'h0, "1x queue drained");
+
+      // a counted round for the next reset to clear, on both streams from their start again
+      feed(0, 0, 0);
+      feed(1, 0, 0);
+      load_time(0, 0);
+      load_time(1, 0);
+      prime(4160);
+      reg_write(CTRL, 32'h3);
+      preempt_burst(2, 26, 0, 300);
+      check_preempts("PREEMPTS after a round inside a 1x task");
+      reg_write(CTRL, 32'h0);
+      wait_quiet(20000);
+      feed(0, 32700, 1);
+      feed(1, 32700, 1);
+    end
+
+    // reads from the first hclk edge after the core reset ends
+    for (int pulse = 0; pulse < 2; pulse++) begin
+      int carried;
+      start_core_reset();
+      core_cycles(pulse == 0 ? 3 : 12);
+      end_core_reset();
+      op_clear();
+      for (int i = 0; i < 12; i++) op_add(NONSEQ, 1'b0, PREEMPTS, 32'h0);
+      ahb_run(1'b1);
+      if (op_address_edge[0] - release_edge != 1) fail("first read after the core release not at the first hclk edge");
+      carried = 0;
+      for (int i = 0; i < 12; i++) begin
+        int edge_index;
+        edge_index = op_address_edge[i] - release_edge;
+        if (edge_index <= 8 && op_resp[i] !== 1'b1)
+          fail($sformatf("read at hclk edge %0d after the core release not answered with ERROR", edge_index));
+        if (edge_index >= 14 && op_resp[i] !== 1'b0)
+          fail($sformatf("read at hclk edge %0d after the core release answered with ERROR", edge_index));
+        if (op_resp[i] === 1'b0) begin
+          carried++;
+          if (op_rdata[i] !== 32'h0) fail($sformatf("PREEMPTS reads %h after a core reset", op_rdata[i]));
+        end
+      end
+      if (carried == 0) fail("no read carried out after the core release");
     end
   endtask
 
   task automatic test_reset_fabric();
     logic [31:0] level;
     int okay;
+    int first;
     watchdog_cycles = 250000;
     ready_percent = 80;
     traffic_start(4);
@@ -1269,16 +1570,31 @@
     for (int round = 0; round < 8; round++) begin
       int before_level;
       int length;
+      int do_target;
       length = (round % 2 == 0) ? 3 : 11;
 
       // the 1x queue stands still while EV-DO traffic goes on
       reg_write(CTRL, 32'h2);
       wait_quiet(40000);
+      if (round == 0) begin
+        int last_x1;
+        int first_do;
+        last_x1 = 0;
+        first_do = -1;
+        for (int i = 0; i < report_count; i++) begin
+          if (rep_system[i % MAX_REPORTS] == 0) last_x1 = int'(rep_cycle[i % MAX_REPORTS]);
+          if (rep_system[i % MAX_REPORTS] == 1 && first_do < 0) first_do = i;
+        end
+        if (first_do < 0 || batch_ready(rep_start[first_do % MAX_REPORTS], 0, report_count) <= last_x1)
+          fail("cannot tell whether the first batch's round counts");
+      end
       push_many(0, 25, 1 + round % 2);
       push(1, 26);
+      do_target = reports_by_system[1] + 1;
       if ((okay_accesses % 2) != (round % 2)) expect_read(CAPABILITY, 32'h0000ff00, 32'h00004000, "CAPABILITY");
       reg_read(QUEUE_LEVEL, level);
       before_level = int'(level[7:0]);
+      check_preempts("PREEMPTS before a fabric reset");
 
       if (round < 2) begin
         fabric_reset_pulse(length);
@@ -1297,12 +1613,16 @@
         join
       end
 
-      // accesses from the first edge after the release
+      // accesses from the first edge after the release, every other time a read of PREEMPTS first
       op_clear();
+      if (round % 2 == 1) op_add(NONSEQ, 1'b0, PREEMPTS, 32'h0);
+      first = op_count;
       for (int i = 0; i < 6; i++) op_add(NONSEQ, 1'b1, TASK_PUSH, 32'h19);
       ahb_run(1'b1);
+      if (first == 1 && (op_resp[0] !== 1'b1 || op_address_time[0] - fabric_release_time > 20.5))
+        fail("read of PREEMPTS at the first hclk edge after a fabric reset not answered with ERROR");
       okay = 0;
-      for (int i = 0; i < 6; i++) begin
+      for (int i = first; i < first + 6; i++) begin
         if (op_resp[i] === 1'b0) okay++;
         if (op_address_time[i] >= fabric_release_time + 59.0 && op_resp[i] !== 1'b0)
           fail($sformatf("push %0.1f ns after the fabric release answered with ERROR", op_address_time[i] - fabric_release_time));
@@ -1316,13 +1636,52 @@
       expect_read(SWEEP_CFG, 32'hffffffff, 32'h53, "SWEEP_CFG after a fabric reset");
       expect_read(IRQ_ENABLE, 32'hffffffff, 32'h3, "IRQ_ENABLE after a fabric reset");
       expect_read(CTRL, 32'hffffffff, 32'h2, "CTRL after a fabric reset");
+      check_preempts("PREEMPTS after a fabric reset");
+
+      // the EV-DO round ends before the 1x queue runs again, so it is not counted
+      wait_reports(1, do_target, 40000);
       floor_cycle[0] = cycle;
       reg_write(CTRL, 32'h3);
+      level = 32'hff;
+      while (level[7:0] != 8'd0 && cycle < 250000) begin
+        core_cycles(100);
+        reg_read(QUEUE_LEVEL, level);
+      end
       wait_quiet(40000);
       check_counters(0);
       expect_read(QUEUE_LEVEL, 32'h000000ff, 32'h0, "1x queue drained");
+
+      // one counted round for the later fabric resets to keep
+      if (round == 0) begin
+        int burst;
+        burst = 2;
+        while (2 * (1024 * burst + 464) - 200 < w_model[1] + 16) burst++;
+        preempt_burst(burst, 26, 0, 300);
+        check_preempts("PREEMPTS after a round inside a 1x task");
+        feed(1, 32700, 2, 4);
+      end
     end
     check_table(20, 30);
+
+    // a round counted across a fabric reset, with a read at the first edge after it
+    feed(1, 0, 0);
+    load_time(1, 0);
+    feed_wait(1, 4160);
+    fork
+      preempt_burst(2, 26, 0, 300);
+      begin
+        while (w_model[1] < ready_limit(round_high(26, 2, 0)) - 8) @(posedge clk_core);
+        fabric_reset_pulse(5);
+        op_clear();
+        op_add(NONSEQ, 1'b0, PREEMPTS, 32'h0);
+        ahb_run(1'b1);
+        if (op_resp[0] !== 1'b1) fail("read of PREEMPTS at the first hclk edge after a fabric reset not answered with ERROR");
+      end
+    join
+    check_preempts("PREEMPTS counted across a fabric reset");
+    reg_write(CTRL, 32'h0);
+    wait_quiet(40000);
+    check_counters(0);
   endtask
 
   task automatic test_preempt();
@@ -1332,40 +1691,33 @@
     feed_wait(0, 7000);
     reg_write(CTRL, 32'h3);
     for (int burst = 2; burst < 15; burst++) begin
-      int do_entry;
       int x1_entry;
-      int delay;
-      int ready_w;
-      int high;
-      logic [31:0] hi_word;
-      int x1_count;
-      int do_count;
-      do_entry = (burst % 3 == 0) ? 2 : 26;
       x1_entry = (burst % 2 == 0) ? 0 : 1;
-      hi_word = table_high[do_entry];
-      high = 2 * (1024 * burst + 464 + 96) + field_ws(table_low[do_entry]) + segments(int'(hi_word[8:0]) + 1) * lanes + 2;
-      ready_w = 4 * ((high - 1) / 4) + 4;
-
-      // EV-DO admitted for this burst and held short of its data
-      feed_wait(1, 2 * (1024 * burst + 464) - 200);
-      floor_cycle[1] = cycle;
-      x1_count = reports_by_system[0];
-      do_count = reports_by_system[1];
-      push(1, do_entry);
-      feed_wait(1, ready_w - 24);
+      preempt_burst(burst, (burst % 3 == 0) ? 2 : 26, x1_entry,
+                    (x1_entry == 0) ? 60 + 97 * (burst % 9) : 950 + 83 * (burst % 9));
+      check_preempts("PREEMPTS after a burst inside a 1x task");
+    end
+    reg_write(CTRL, 32'h0);
+    wait_quiet(20000);
+    check_counters(0);
 
-      // the burst completes inside the 1x task's last round
-      floor_cycle[0] = cycle;
-      push(0, x1_entry);
-      delay = (x1_entry == 0) ? 60 + 97 * (burst % 9) : 950 + 83 * (burst % 9);
-      core_cycles(delay);
-      feed_wait(1, ready_w + 600);
-      wait_reports(0, x1_count + 1, 20000);
-      wait_reports(1, do_count + 1, 20000);
+    // the model's scenarios, on the EV-DO stream from its start again
+    load_time(1, 0);
+    reg_write(CTRL, 32'h3);
+    begin
+      int count;
+      count = 0;
+      for (int i = 0; i < 32; i++)
+        if (int'(scenarios[i][199:192]) == lanes) begin
+          run_scenario(scenarios[i]);
+          count++;
+        end
+      if (count == 0) fail("no preemption scenarios for these lanes");
     end
     reg_write(CTRL, 32'h0);
     wait_quiet(20000);
     check_counters(0);
+    check_preempts("PREEMPTS at the end");
   endtask
 
   task automatic test_collide();
@@ -1545,7 +1897,7 @@
     op_add(NONSEQ, 1'b1, SWEEP_CFG, 32'h11, 3'b001);
     op_add(NONSEQ, 1'b0, CTRL + 16'h2, 32'h0);
     op_add(NONSEQ, 1'b1, SWEEP_CFG + 16'h1, 32'h22);
-    op_add(NONSEQ, 1'b0, 16'h0038, 32'h0);
+    op_add(NONSEQ, 1'b0, 16'h003c, 32'h0);
     op_add(NONSEQ, 1'b1, 16'h0200, 32'h1);
     op_add(NONSEQ, 1'b0, 16'h1000, 32'h0);
     op_add(NONSEQ, 1'b0, 16'hfffc, 32'h0);
@@ -1555,6 +1907,8 @@
     op_add(NONSEQ, 1'b1, TIME_1X, 32'hffffffff);
     op_add(NONSEQ, 1'b1, TASKS_INVALID, 32'hffffffff);
     op_add(NONSEQ, 1'b1, SWEEPS, 32'hffffffff);
+    op_add(NONSEQ, 1'b1, PREEMPTS, 32'hffffffff);
+    op_add(NONSEQ, 1'b1, 16'h003c, 32'h1);
     op_add(NONSEQ, 1'b1, RESULT_BASE, 32'h12345678);
     op_add(NONSEQ, 1'b1, RESULT_BASE + 16'h7fc, 32'h12345678);
     op_add(NONSEQ, 1'b1, SWEEP_CFG, 32'h35, 3'b011);
@@ -1562,7 +1916,8 @@
     for (int i = 0; i < op_count; i++)
       if (op_resp[i] !== 1'b1) fail($sformatf("transfer %0d to %h not answered with ERROR", i, op_addr[i]));
     expect_read(SWEEP_CFG, 32'hffffffff, 32'h0, "SWEEP_CFG after refused writes");
-    expect_read(CAPABILITY, 32'hffffff00, 32'h01804000, "CAPABILITY after a refused write");
+    expect_read(CAPABILITY, 32'hffffff00, 32'h02804000, "CAPABILITY after a refused write");
+    check_preempts("PREEMPTS after a refused write");
     expect_read(QUEUE_LEVEL, 32'hffffffff, 32'h0, "QUEUE_LEVEL after refused writes");
 
     // wait states of single transfers
@@ -1952,14 +2307,14 @@
     final_signature = ~signature;
     lane_code = (lanes == 24) ? 0 : (lanes == 32) ? 1 : 2;
     $display("SIGNATURE %s %0d %0d %08h", test_name, lanes, lane_code * 16 + test_index, final_signature);
-    file = $fopen("tests/cases/signatures.hex", "r");
+    file = $fopen("build/eco1/src/tests/cases/signatures.hex", "r");
     if (file == 0) begin
-      fail("tests/cases/signatures.hex is missing");
+      fail("build/eco1/src/tests/cases/signatures.hex is missing");
       return;
     end
     $fclose(file);
     for (int i = 0; i < table_size; i++) signatures[i] = 36'h0;
-    $readmemh("tests/cases/signatures.hex", signatures);
+    $readmemh("build/eco1/src/tests/cases/signatures.hex", signatures);
     stored = signatures[lane_code * 16 + test_index];
     if (stored[35:32] != 4'h1)
       fail($sformatf("no signature stored for %s at %0d lanes", test_name, lanes));
@@ -1994,6 +2349,7 @@
     end
     for (int i = 0; i < 2 * table_size; i++) expect_index[i] = 48'h0;
     for (int i = 0; i < 2048; i++) start_rules[i] = 'x;
+    for (int i = 0; i < 32; i++) scenarios[i] = '0;
     smp_1x_valid = 1'b0;
     smp_do_valid = 1'b0;
     smp_1x_data = 8'h00;
@@ -2010,12 +2366,13 @@
       $display("BENCH FAIL: unknown test %s", test_name);
       $finish;
     end
-    $readmemh("tests/cases/samples_1x.hex", stream_1x);
-    $readmemh("tests/cases/samples_do.hex", stream_do);
-    $readmemh("tests/cases/tables.hex", tables);
-    $readmemh("tests/cases/expect_index.hex", expect_index);
-    $readmemh("tests/cases/expect.hex", expect_peaks);
-    $readmemh("tests/cases/start_rules.hex", start_rules);
+    $readmemh("build/eco1/src/tests/cases/samples_1x.hex", stream_1x);
+    $readmemh("build/eco1/src/tests/cases/samples_do.hex", stream_do);
+    $readmemh("build/eco1/src/tests/cases/tables.hex", tables);
+    $readmemh("build/eco1/src/tests/cases/expect_index.hex", expect_index);
+    $readmemh("build/eco1/src/tests/cases/expect.hex", expect_peaks);
+    $readmemh("build/eco1/src/tests/cases/start_rules.hex", start_rules);
+    $readmemh("build/eco1/src/tests/cases/preempts.hex", scenarios);
     main_random = 32'h1234567 + 32'(test_index);
 
     bring_up();
