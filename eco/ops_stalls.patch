diff --git a/doc/interface.rst b/doc/interface.rst
index c28eebf..084dd82 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -423,7 +423,8 @@ clock domain. Fields not listed read as 0 and ignore writes.
      - [0] ``RUN``: issue is enabled. A write of ``RUN`` reaches issue two core cycles after
        the cycle in which the core performs it, and always before the write's response.
        [1] ``COUNT_EN``: the performance counters count.
-       [2] ``COUNT_CLEAR``: writing 1 sets every performance counter to 0; reads as 0.
+       [2] ``COUNT_CLEAR``: writing 1 sets every performance counter to 0 at the end of the
+       cycle in which the write is performed, so an event of that cycle is not counted; reads as 0.
    * - 0x004
      - ``STATUS``
      - RO
@@ -488,9 +489,10 @@ clock domain. Fields not listed read as 0 and ignore writes.
 The counters are 32 bits wide and wrap. They count in the same cycles whether or not a
 counter is being read. A read returns a counter's value at the start of the core cycle in
 which it is performed, so a ``CYCLES`` read performed n cycles after the cycle of a
-``COUNT_CLEAR`` returns n - 1. ``OPS`` and ``STALLS`` take their event one cycle late: an op
-issued, or a stalled cycle, in core cycle n is counted at the end of cycle n + 1, so a read
-performed in cycle n + 1 does not include it yet and a ``COUNT_CLEAR`` in cycle n + 1 drops it.
+``COUNT_CLEAR`` returns n - 1. Every counter takes its event in the event's own cycle: an op
+issued, or a stalled cycle, in core cycle n is counted at the end of cycle n, so a read
+performed in cycle n + 1 includes it, and a ``COUNT_CLEAR`` in cycle n + 1 clears it after it
+was counted.
 The MAC busy share of a workload is ``100 * MAC_BEATS / CYCLES`` over a window that starts
 with a ``COUNT_CLEAR``. With one MAC lane a beat takes two cycles in the
 pipe and counts in both.
@@ -594,7 +596,7 @@ Requests that meet
    * - ``ERROR`` write-one-to-clear and a new illegal op in one cycle
      - the new error stays set
    * - ``COUNT_CLEAR`` and a counted event in one cycle
-     - the counter is 0 afterwards
+     - the counter is 0 afterwards. An event of the cycle before is counted ahead of the clear.
    * - AXI transfer and core reset
      - see `Resets`_
 
diff --git a/rtl/vpu_issue.sv b/rtl/vpu_issue.sv
index 4c3a124..34dad9e 100644
--- a/rtl/vpu_issue.sv
+++ b/rtl/vpu_issue.sv
@@ -1138,19 +1138,19 @@ module vpu_issue #(
   end
 
   // EVENTS
+  // The issue and stall events go to the counters in their own cycle, so that a COUNT_CLEAR in
+  // the next cycle cannot drop them.
   logic issued;
 
   assign issued = take && !granted.cls.illegal;
+  assign ev_op_issued = issued;
+  assign ev_stall = |head_valid && !issued;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ev_op_issued <= 1'b0;
-      ev_stall <= 1'b0;
       ev_illegal <= 1'b0;
       ev_chain <= 1'b0;
     end else begin
-      ev_op_issued <= issued;
-      ev_stall <= |head_valid && !issued;
       ev_illegal <= take && granted.cls.illegal;
       ev_chain <= take && |(grant & chained_q);
     end
diff --git a/tb/vpu_tb.sv b/tb/vpu_tb.sv
index 2f87d49..acbfdba 100644
--- a/tb/vpu_tb.sv
+++ b/tb/vpu_tb.sv
@@ -2272,6 +2272,48 @@ module vpu_tb;
       wait_idle();
     end
     expect_reg(REG_STATUS, 32'h1, "STATUS when idle");
+
+    count_clear_stop();
+  endtask
+
+  // A COUNT_CLEAR that also writes RUN 0 while every thread has SETVL ops queued. The clear is
+  // performed in cycle c and RUN 0 reaches issue in cycle c + 2, so OPS afterwards holds at most
+  // the op of cycle c + 1, and every cycle from c + 1 on is an issue or a stall. An op issued in
+  // cycle c or earlier was counted before the clear and must not appear after it.
+  task automatic count_clear_stop();
+    bit [31:0] ops;
+    bit [31:0] stalls;
+    longint    cycles;
+    int        clear_id;
+    int        read_id;
+
+    for (int trial = 0; trial < 4; trial++) begin
+      write_reg(REG_CONTROL, 32'h2);
+      for (int k = 0; k < 8; k++) begin
+        for (int t = 0; t < 4; t++) queue_op(t, SETVL, 0, 0, 0, 1'b0, 1'b0, 64'd15);
+      end
+      send_interleaved();
+      wait_cycles(40);
+      write_reg(REG_CONTROL, 32'h3);
+      wait_cycles(trial);
+      clear_id = axi_post_write(REG_CONTROL, 32'h6, 4'hF, 0, 0, 0);
+      read_id = axi_post_read(REG_STALLS, 3, 0);
+      axi_wait(clear_id);
+      axi_wait(read_id);
+      read_reg(REG_OPS, ops);
+      stalls = axi_rdata[read_id];
+      cycles = axi_accept_edge[read_id] - axi_accept_edge[clear_id];
+      note($sformatf("clear trial %0d: OPS %0d, STALLS %0d read %0d cycles after the clear", trial, ops, stalls, cycles));
+      check(axi_resp[clear_id] == OKAY && axi_resp[read_id] == OKAY && cycles >= 2,
+            $sformatf("clear trial %0d: clear and STALLS read answered %0d and %0d, %0d cycles apart", trial,
+                      axi_resp[clear_id], axi_resp[read_id], cycles));
+      check(ops <= 1, $sformatf("clear trial %0d: OPS %0d after a COUNT_CLEAR with RUN 0, at most 1 expected", trial, ops));
+      check(64'(ops) + 64'(stalls) == cycles - 1,
+            $sformatf("clear trial %0d: OPS %0d and STALLS %0d read %0d cycles after the clear, expected a sum of %0d",
+                      trial, ops, stalls, cycles, cycles - 1));
+      write_reg(REG_CONTROL, 32'h3);
+      wait_idle();
+    end
   endtask
 
   // RUN TIMING
