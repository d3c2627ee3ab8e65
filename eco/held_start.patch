diff --git a/design.json b/design.json
index 37797b3..f043f98 100644
--- a/design.json
+++ b/design.json
@@ -59,7 +59,8 @@
       "+test=registers",
       "+test=power",
       "+test=resets",
-      "+test=crossing"
+      "+test=crossing",
+      "+test=bist"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index c618136..fce6009 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -370,11 +370,25 @@ codes are 0 ``OFF_WAIT``, 1 ``OFF``, 2 ``UP_WAIT``, 3 ``UP_RESET``, 4 ``ON``,
 5 ``DRAIN``, 6 ``DOWN_WAIT``, 7 ``LOST``.
 
 A write of 1 to an ``ERROR`` bit in the same cycle in which the hardware sets it
-leaves the bit set. ``BIST.done`` and the fail bits clear when a new BIST starts.
-A BIST start is taken only in power state ``ON`` with the engine idle, and
-``desc_ready`` stays low while BIST is busy. A start at another time is ignored.
-A descriptor transferred at the edge that registers a start is accepted, and
-none of its L2 requests is offered until the test has ended.
+leaves the bit set.
+
+A write of 1 to ``BIST.start`` in power state ``ON``, while no test runs and no
+start is held, is a start. With the engine idle (``STATUS.idle``) the test is
+started at the edge that registers the write. With the engine busy the start
+is held, so that you can write it without first stopping the descriptor
+source. Either way ``BIST.busy`` is set, ``desc_ready`` falls, and
+``BIST.done`` and the fail bits are cleared at that edge. A descriptor
+transferred at the same edge is accepted. A held start keeps ``BIST.busy`` at
+1 and ``desc_ready`` low, the descriptors already accepted finish, and the test
+is started at the edge that ends the first cycle in which the engine is idle
+with the power state ``ON``. ``BIST.busy`` then stays 1 until the test ends, as for a start taken
+at once. If the power state leaves ``ON`` while a start is held, for example
+after a power-off request, the start is dropped at the edge that ends the
+first cycle in another power state:
+``BIST.busy`` falls, ``BIST.done`` stays 0, and no test runs. A write of 1 to
+``BIST.start`` in any other power state, while a test runs or while a start is
+held, is ignored. No L2 request of a descriptor accepted at or after the edge
+at which the test is started is offered until the test has ended.
 
 AHB-Lite port
 ~~~~~~~~~~~~~
@@ -615,7 +629,11 @@ total                                               1,282
 ``BIST.busy`` is set and ``desc_ready`` falls at the edge that takes the start,
 the start reaches the partitions one cycle later, and the test ends when the
 last partition's ``bist_done`` rises, so with the engine idle ``desc_ready``
-stays low for exactly 1,284 cycles.
+stays low for exactly 1,284 cycles. A held start is taken at the edge that
+ends the first cycle in which the engine is idle, and ``desc_ready``, low since
+the edge that held the start, rises 1,284 cycles after the edge that takes it.
+``bist_start`` is sent once for each test that is started, and never for a
+held start that is dropped.
 
 In mode 1 a metadata sector that returned an L2 error is not loaded into the
 metadata buffer, so the value sectors that it covers use the previous indices.
diff --git a/rtl/top/tce_regs.sv b/rtl/top/tce_regs.sv
index 3373164..a75c577 100644
--- a/rtl/top/tce_regs.sv
+++ b/rtl/top/tce_regs.sv
@@ -32,6 +32,7 @@ module tce_regs #(
 
   // Memory test, results clamped
   output logic        bist_start,
+  output logic        bist_run_next,
   output logic        bist_busy_next,
   input  logic [3:0]  bist_done,
   input  logic [3:0]  bist_fail
@@ -70,7 +71,12 @@ module tce_regs #(
   logic [3:0][7:0] sector_count;
   logic [2:0]      sector_full;
 
+  logic        power_on;
+  logic        start_write;
+  logic        accept;
   logic        start_taken;
+  logic        held_next;
+  logic        held_q;
   logic        busy_q;
   logic        done_q;
   logic [3:0]  fail_q;
@@ -116,7 +122,7 @@ module tce_regs #(
       STATUS_INDEX:  read_data = {16'd0, tags_in_use, 4'd0, idle, power_state};
       ERROR_INDEX:   read_data = {29'd0, error_bits};
       L2ERR_INDEX:   read_data = {16'd0, l2_error_high, l2_error_low};
-      BIST_INDEX:    read_data = {24'd0, fail_q | {4{clamp}}, 1'b0, done_q, busy_q, 1'b0};
+      BIST_INDEX:    read_data = {24'd0, fail_q | {4{clamp}}, 1'b0, done_q, busy_q || held_q, 1'b0};
       ARMED_INDEX:   read_data = {16'd0, armed};
       SECTORS_INDEX: read_data = sector_count;
       default:       read_data = 32'd0;
@@ -220,18 +226,26 @@ module tce_regs #(
   // Each partition's done is taken on its rising edge, so a level still high
   // from the last test is not counted. Clamping the partitions ends a test,
   // and their fail bits then read 1.
-  assign start_taken = write_bist && req_wdata[0] && (power_state == POWER_ON) &&
-                       idle && !busy_q;
+  // A start written while the engine is busy is held until the first idle
+  // cycle in ON, and dropped if the power state leaves ON first. The walk
+  // stays open while a start is held, so that the accepted descriptors drain.
+  assign power_on    = (power_state == POWER_ON);
+  assign start_write = write_bist && req_wdata[0];
+  assign accept      = start_write && power_on && !busy_q && !held_q;
+  assign start_taken = power_on && idle && (accept || held_q);
+  assign held_next   = power_on && !idle && (accept || held_q);
   assign done_rise   = bist_done & ~done_prev;
   assign seen_d      = seen_q | (busy_q ? done_rise : 4'd0);
   assign finish      = busy_q && ((&seen_d) || clamp);
 
-  assign bist_busy_next = start_taken || (busy_q && !finish);
+  assign bist_run_next  = start_taken || (busy_q && !finish);
+  assign bist_busy_next = bist_run_next || held_next;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done_prev <= 4'd0;
       start_q   <= 1'b0;
+      held_q    <= 1'b0;
       busy_q    <= 1'b0;
       done_q    <= 1'b0;
       fail_q    <= 4'd0;
@@ -239,18 +253,22 @@ module tce_regs #(
     end else begin
       done_prev <= bist_done;
       start_q   <= start_taken;
-      busy_q    <= bist_busy_next;
-      if (start_taken) begin
+      held_q    <= held_next;
+      busy_q    <= bist_run_next;
+      if (accept) begin
         done_q <= 1'b0;
         fail_q <= 4'd0;
-        seen_q <= 4'd0;
       end else if (busy_q) begin
         fail_q <= fail_q | (bist_fail & done_rise & ~seen_q);
-        seen_q <= seen_d;
         if (finish) begin
           done_q <= 1'b1;
         end
       end
+      if (start_taken) begin
+        seen_q <= 4'd0;
+      end else if (busy_q) begin
+        seen_q <= seen_d;
+      end
     end
   end
 
diff --git a/rtl/top/tce_top.sv b/rtl/top/tce_top.sv
index eae1de4..70cc8d3 100644
--- a/rtl/top/tce_top.sv
+++ b/rtl/top/tce_top.sv
@@ -165,6 +165,7 @@ module tce_top #(
   logic                      vddx_on;
   logic                      vddx_on_next;
   logic                      bist_start;
+  logic                      bist_run_next;
   logic                      bist_busy_next;
   logic                      clamp;
   logic                      clamp_n;
@@ -241,7 +242,7 @@ module tce_top #(
 
   // Gate descriptors and the walk by power state and memory test
   assign desc_open   = power_on_next && vddx_on_next && !bist_busy_next;
-  assign walk_open   = power_run_next && !bist_busy_next;
+  assign walk_open   = power_run_next && !bist_run_next;
 
   // Request unit
   tce_req #(
@@ -396,6 +397,7 @@ module tce_top #(
     .vddx_on        (vddx_on),
     .vddx_on_next   (vddx_on_next),
     .bist_start     (bist_start),
+    .bist_run_next  (bist_run_next),
     .bist_busy_next (bist_busy_next),
     .bist_done      (bist_done),
     .bist_fail      (bist_fail)
diff --git a/tb/tce_gl_bist_tb.sv b/tb/tce_gl_bist_tb.sv
index 7889331..1d17a2f 100644
--- a/tb/tce_gl_bist_tb.sv
+++ b/tb/tce_gl_bist_tb.sv
@@ -13,6 +13,8 @@ module tce_gl_bist_tb;
   logic         l2_req_valid;
   logic [33:0]  l2_req_addr;
   logic [6:0]   l2_req_tag;
+  logic         l2_ret_valid = 1'b0;
+  logic [6:0]   l2_ret_tag = '0;
 
   logic [7:0]   smem_valid [4];
   logic [1:0]   smem_group [4];
@@ -60,8 +62,8 @@ module tce_gl_bist_tb;
     .l2_req_ready  (1'b1),
     .l2_req_addr   (l2_req_addr),
     .l2_req_tag    (l2_req_tag),
-    .l2_ret_valid  (1'b0),
-    .l2_ret_tag    (7'd0),
+    .l2_ret_valid  (l2_ret_valid),
+    .l2_ret_tag    (l2_ret_tag),
     .l2_ret_data   (512'd0),
     .l2_ret_error  (1'b0),
     .smem0_valid   (smem_valid[0]),
@@ -135,10 +137,14 @@ module tce_gl_bist_tb;
 
   // Limits of the run
   localparam int POWER_UP_LIMIT = 4 * BOARD_ACK_CYCLES;
+  localparam int TRAFFIC_LIMIT  = 200;
   localparam int BIST_LIMIT     = 20000;
   localparam int WATCHDOG       = 40000;
   localparam int AHB_WAIT_LIMIT = 400;
 
+  // The held start waits this long behind its descriptor before the L2 returns
+  localparam int HOLD_CYCLES    = 60;
+
   // Each word is written and read once in each of five March elements
   localparam int MARCH_ACCESSES = 5;
 
@@ -312,13 +318,130 @@ module tce_gl_bist_tb;
     ahb_transfer(1'b0, addr, 32'd0, value);
   endtask
 
+  // Clear the access counts and compare flags of every macro
+  function automatic void clear_counts();
+    for (int m = 0; m < 24; m++) begin
+      reads[m]        = 0;
+      writes[m]       = 0;
+      flagged[m]      = 1'b0;
+      unknown_seen[m] = 1'b0;
+    end
+  endfunction
+
+  // Offer one descriptor and wait for its L2 request to be taken
+  // Inputs are driven and outputs sampled at the falling edge, so a transfer
+  // seen there happens at the next rising edge.
+  logic [6:0] request_tag;
+
+  task automatic send_descriptor();
+    int waited;
+    @(negedge core_clk);
+    desc_valid = 1'b1;
+    waited = 0;
+    while (desc_ready !== 1'b1) begin
+      if (++waited > TRAFFIC_LIMIT) begin
+        fail($sformatf("time-out: desc_ready is %b for %0d cycles in power state ON", desc_ready, waited));
+        finish_run();
+      end
+      @(negedge core_clk);
+    end
+    @(negedge core_clk);
+    desc_valid = 1'b0;
+    waited = 0;
+    while (l2_req_valid !== 1'b1) begin
+      if (++waited > TRAFFIC_LIMIT) begin
+        fail($sformatf("time-out: no L2 request %0d cycles after the descriptor", waited));
+        finish_run();
+      end
+      @(negedge core_clk);
+    end
+    request_tag = l2_req_tag;
+    @(negedge core_clk);
+  endtask
+
+  // Return the sector and wait for its beat on the shared-memory port
+  task automatic return_sector();
+    int waited;
+    @(negedge core_clk);
+    l2_ret_valid = 1'b1;
+    l2_ret_tag   = request_tag;
+    @(negedge core_clk);
+    l2_ret_valid = 1'b0;
+    l2_ret_tag   = '0;
+    waited = 0;
+    while (smem_valid[0] === 8'h00) begin
+      if (++waited > TRAFFIC_LIMIT) begin
+        fail($sformatf("time-out: no beat on smem0 %0d cycles after the L2 return", waited));
+        finish_run();
+      end
+      @(negedge core_clk);
+    end
+    if (smem_valid[0] !== 8'h01)
+      fail($sformatf("the descriptor's beat shows bank valids %b on smem0, expected bank 0 alone", smem_valid[0]));
+    $display("gl_bist: [%0t] descriptor's beat on smem0, %0d cycles after the L2 return", $realtime, waited + 1);
+  endtask
+
+  // Poll BIST until it is no longer busy, then check the register and every macro
+  task automatic finish_test(string name);
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          start;
+    int          bist_reads;
+    bit          first_busy;
+    bit          want_flag;
+
+    start      = core_cycles;
+    bist_reads = 0;
+    first_busy = 1'b0;
+    value      = 32'h2;
+    while (value[1] && core_cycles - start < BIST_LIMIT) begin
+      reg_read(REG_BIST, value);
+      if ($isunknown(value)) begin
+        fail($sformatf("%s: BIST reads %b, with unknown bits", name, value));
+        finish_run();
+      end
+      if (bist_reads == 0)
+        first_busy = value[1];
+      bist_reads++;
+      if (bist_reads % 50 == 0)
+        $display("gl_bist: [%0t] BIST busy, %0d core_clk cycles", $realtime, core_cycles - start);
+    end
+    repeat (4) @(negedge core_clk);
+    watching = 1'b0;
+    if (value[1]) begin
+      fail($sformatf("time-out: %s: BIST still busy after %0d core_clk cycles", name, BIST_LIMIT));
+      finish_run();
+    end
+    $display("gl_bist: [%0t] %s: BIST reads %h after about %0d core_clk cycles and %0d polls", $realtime, name, value,
+             core_cycles - start, bist_reads);
+    if (!first_busy)
+      fail($sformatf("%s: the first BIST read after the start did not show busy, so the start was not taken", name));
+
+    // Check the register: done, no stray bits, and the faulted partition alone failing
+    expected = 32'h4;
+    if (fault_macro >= 0)
+      expected[4 + fault_macro / 6] = 1'b1;
+    if (value !== expected)
+      fail($sformatf("%s: BIST reads %h, expected %h (done, fail bits %b)", name, value, expected, expected[7:4]));
+
+    // Check each macro: the full March at its pins, and its own compare
+    for (int m = 0; m < 24; m++) begin
+      want_flag = (m == fault_macro);
+      $display("gl_bist: macro %2d %s, %0d reads %0d writes, compare %s", m, MACRO_PATH[m], reads[m], writes[m],
+               unknown_seen[m] ? "UNKNOWN" : (flagged[m] ? "failed" : "passed"));
+      if (reads[m] != MARCH_ACCESSES * macro_words(m) || writes[m] != MARCH_ACCESSES * macro_words(m))
+        fail($sformatf("%s: macro %0d (%s) had %0d reads and %0d writes, expected %0d of each", name, m, MACRO_PATH[m],
+                       reads[m], writes[m], MARCH_ACCESSES * macro_words(m)));
+      if (flagged[m] != want_flag)
+        fail($sformatf("%s: macro %0d (%s) %s its compare, expected it to %s", name, m, MACRO_PATH[m],
+                       flagged[m] ? "failed" : "passed", want_flag ? "fail" : "pass"));
+    end
+  endtask
+
   // Main sequence
   logic [31:0] value;
-  logic [31:0] expected;
   int          start;
-  int          bist_reads;
   int          last_state;
-  bit          first_busy;
 
   initial begin : main
     $timeformat(-9, 3, " ns", 0);
@@ -405,64 +528,39 @@ module tce_gl_bist_tb;
                fault_value, fault_macro, MACRO_PATH[fault_macro], MACRO_CELL[fault_macro]);
     end
 
-    // Start BIST and poll it until it is no longer busy
-    for (int m = 0; m < 24; m++) begin
-      reads[m]        = 0;
-      writes[m]       = 0;
-      flagged[m]      = 1'b0;
-      unknown_seen[m] = 1'b0;
-    end
+    // Start BIST on the idle engine
+    clear_counts();
     watching = 1'b1;
-    $display("gl_bist: [%0t] starting BIST", $realtime);
+    $display("gl_bist: [%0t] starting BIST on the idle engine", $realtime);
     reg_write(REG_BIST, 32'h1);
-    start      = core_cycles;
-    bist_reads = 0;
-    first_busy = 1'b0;
-    value      = 32'h2;
-    while (value[1] && core_cycles - start < BIST_LIMIT) begin
-      reg_read(REG_BIST, value);
-      if ($isunknown(value)) begin
-        fail($sformatf("BIST reads %b, with unknown bits", value));
-        finish_run();
-      end
-      if (bist_reads == 0)
-        first_busy = value[1];
-      bist_reads++;
-      if (bist_reads % 50 == 0)
-        $display("gl_bist: [%0t] BIST busy, %0d core_clk cycles", $realtime, core_cycles - start);
-    end
-    repeat (4) @(negedge core_clk);
-    watching = 1'b0;
-    if (value[1]) begin
-      fail($sformatf("time-out: BIST still busy after %0d core_clk cycles", BIST_LIMIT));
-      finish_run();
-    end
-    $display("gl_bist: [%0t] BIST reads %h after about %0d core_clk cycles and %0d polls", $realtime, value,
-             core_cycles - start, bist_reads);
-    if (!first_busy)
-      fail("the first BIST read after the start did not show busy, so the start was not taken");
-
-    // Check the register: done, no stray bits, and the faulted partition alone failing
-    expected = 32'h4;
-    if (fault_macro >= 0)
-      expected[4 + fault_macro / 6] = 1'b1;
-    if (value !== expected)
-      fail($sformatf("BIST reads %h, expected %h (done, fail bits %b)", value, expected, expected[7:4]));
-
-    // Check each macro: the full March at its pins, and its own compare
-    for (int m = 0; m < 24; m++) begin
-      bit want_flag;
-      want_flag = (m == fault_macro);
-      $display("gl_bist: macro %2d %s, %0d reads %0d writes, compare %s", m, MACRO_PATH[m], reads[m], writes[m],
-               unknown_seen[m] ? "UNKNOWN" : (flagged[m] ? "failed" : "passed"));
-      if (reads[m] != MARCH_ACCESSES * macro_words(m) || writes[m] != MARCH_ACCESSES * macro_words(m))
-        fail($sformatf("macro %0d (%s) had %0d reads and %0d writes, expected %0d of each", m, MACRO_PATH[m],
-                       reads[m], writes[m], MARCH_ACCESSES * macro_words(m)));
-      if (flagged[m] != want_flag)
-        fail($sformatf("macro %0d (%s) %s its compare, expected it to %s", m, MACRO_PATH[m],
-                       flagged[m] ? "failed" : "passed", want_flag ? "fail" : "pass"));
-    end
-
+    finish_test("idle engine");
+
+    // Start BIST behind a descriptor whose L2 return is held back
+    // The start is held until the descriptor's one beat is written. No macro may
+    // be touched while it waits, and the counts restart once the beat is on the
+    // port, so that they hold the March alone.
+    $display("gl_bist: [%0t] offering a descriptor", $realtime);
+    send_descriptor();
+    clear_counts();
+    watching = 1'b1;
+    $display("gl_bist: [%0t] starting BIST behind the descriptor, tag %0d in flight", $realtime, request_tag);
+    reg_write(REG_BIST, 32'h1);
+    reg_read(REG_BIST, value);
+    if (value !== 32'h2)
+      fail($sformatf("BIST reads %h with the start held behind a descriptor, expected 00000002 (busy, done and fail bits cleared)", value));
+    repeat (HOLD_CYCLES) @(negedge core_clk);
+    if (desc_ready !== 1'b0)
+      fail($sformatf("desc_ready is %b with the start held", desc_ready));
+    for (int m = 0; m < 24; m++)
+      if (reads[m] != 0 || writes[m] != 0)
+        fail($sformatf("macro %0d (%s) had %0d reads and %0d writes while the start was held", m, MACRO_PATH[m],
+                       reads[m], writes[m]));
+    reg_read(REG_BIST, value);
+    if (value !== 32'h2)
+      fail($sformatf("BIST reads %h %0d cycles into the held start, expected 00000002", value, HOLD_CYCLES));
+    return_sector();
+    clear_counts();
+    finish_test("held start");
     finish_run();
   end
 
diff --git a/tb/tce_tb.sv b/tb/tce_tb.sv
index 7c75e78..5a9d094 100644
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -304,6 +304,10 @@ module tce_tb;
   int          bist_low = 0;
   int          bist_low_last = 0;
   int          bist_timings = 0;
+  int          ready_falls = 0;
+  int          ready_fall_edge = -1;
+  int          ready_rise_edge = -1;
+  int          last_accept_edge = -1;
   int          l2_req_highs = 0;
   int          stray_at_edge = -1;
   logic [6:0]  stray_at_tag = '0;
@@ -1005,6 +1009,14 @@ module tce_tb;
     end
     if (!bist_timed)
       bist_low = 0;
+
+    // Note the edges at which desc_ready falls and rises
+    if (checks && desc_ready_prev && !desc_ready) begin
+      ready_falls++;
+      ready_fall_edge = e - 1;
+    end
+    if (checks && !desc_ready_prev && desc_ready)
+      ready_rise_edge = e - 1;
     desc_ready_prev = desc_ready;
     if (l2_req_valid)
       l2_req_highs++;
@@ -1131,6 +1143,7 @@ module tce_tb;
       if (lost_active)
         fail("a descriptor was accepted in LOST");
       accept_desc(desc_offer, e);
+      last_accept_edge = e;
       offering = 1'b0;
       desc_gap = prng_range(rs[STREAM_GAP], 0, desc_gap_max);
     end
@@ -1809,6 +1822,7 @@ module tce_tb;
       "power":      run_power();
       "resets":     run_resets();
       "crossing":   run_crossing();
+      "bist":       run_bist();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/tce_tb_runs.svh b/tb/tce_tb_runs.svh
index df4723f..8872bce 100644
--- a/tb/tce_tb_runs.svh
+++ b/tb/tce_tb_runs.svh
@@ -536,10 +536,13 @@
     desc_t       d;
     int          macros;
     int          hits [4];
-    bit          taken;
     bit          landed;
     int          accepted_before;
     int          requests_before;
+    int          falls_before;
+    int          start_edge;
+    bit          refused;
+    string       outcome_text;
 
     set_traffic(40, 100, 100, 1);
 
@@ -744,18 +747,6 @@
     $display("registers: BIST took about %0d cycles, desc_ready low for %0d", edge_count - start, bist_low_last);
     wait_drained(2000, "after BIST");
 
-    // Ignore a BIST start while the engine is busy
-    @(negedge core_clk);
-    l2_ready_hold_low = 1'b1;
-    push_random(1);
-    wait_accepted(100);
-    reg_write(REG_BIST, 32'h1);
-    reg_expect(REG_BIST, 32'hFFFF_FFFF, 32'h4, "BIST after a start while busy");
-    @(negedge core_clk);
-    l2_ready_hold_low = 1'b0;
-    close_uses();
-    wait_drained(2000, "after the ignored BIST");
-
     // Stick one bit of each macro in turn, which must fail exactly one partition
     macros = fakeregfile_fault_pkg::macro_count;
     $display("registers: BIST with a stuck bit in each of %0d macros", macros);
@@ -796,20 +787,21 @@
     if (value != 32'h4)
       fail($sformatf("second BIST reads %h at the end", value));
 
-    // Offer a descriptor one cycle later each time until a BIST start is taken
-    // A start is taken only with the engine idle, so the first start that is
-    // taken meets the descriptor at its own edge or refuses it. A descriptor
-    // taken at that edge must wait for the end of the test.
+    // Offer a descriptor one cycle later each time until one meets the start's edge
+    // A descriptor taken before that edge holds the start until it has finished.
+    // One taken at the edge, with the engine idle before it, waits for the end
+    // of the test, and so does one that is refused.
     $display("registers: a descriptor at the edge of a BIST start");
-    taken  = 0;
-    landed = 0;
-    for (int offset = 0; offset < 40 && !taken; offset++) begin
+    landed  = 0;
+    refused = 0;
+    for (int offset = 0; offset < 40 && !landed && !refused; offset++) begin
       take_random(d);
       d.mode = 2'd0;
       d.len  = 16'(2 * 64 - 1);
       d.last = 1'b1;
       accepted_before = accepted.size();
       requests_before = l2_req_highs;
+      falls_before    = ready_falls;
       @(negedge hclk);
       fork
         reg_write(REG_BIST, 32'h1);
@@ -818,25 +810,34 @@
           desc_todo.push_back(d);
         end
       join
-      read_snapshot = l2_req_highs;
-      reg_read(REG_BIST, value);
-      if (value[1]) begin
-        taken  = 1;
-        landed = accepted.size() > accepted_before;
-        start  = edge_count;
-        while (value[1] && edge_count - start < 10000) begin
-          if (read_snapshot != requests_before)
-            fail($sformatf("an L2 request was offered while BIST was busy, descriptor offered %0d cycles into the write", offset));
-          read_snapshot = l2_req_highs;
-          reg_read(REG_BIST, value);
-        end
-        if (value != 32'h4)
-          fail($sformatf("BIST with a descriptor at its start reads %h at the end", value));
-        $display("registers: BIST taken with the descriptor offered %0d cycles into the write, %s", offset,
-                 landed ? "taken at the start's edge" : "refused");
-      end else if (value != 32'h4) begin
-        fail($sformatf("BIST reads %h after a start behind a descriptor", value));
+      start_edge = ready_fall_edge;
+      if (ready_falls != falls_before + 1) begin
+        fail($sformatf("desc_ready fell %0d times at a BIST start behind a descriptor offered %0d cycles into the write, expected once",
+                       ready_falls - falls_before, offset));
+        wait_drained(4000, "descriptor at a BIST start");
+        continue;
+      end
+      landed  = accepted.size() > accepted_before && last_accept_edge == start_edge;
+      refused = accepted.size() == accepted_before;
+      start   = edge_count;
+      value   = 32'h2;
+      while (value[1] && edge_count - start < 10000) begin
+        read_snapshot = l2_req_highs;
+        reg_read(REG_BIST, value);
+        if (value[1] && (landed || refused) && read_snapshot != requests_before)
+          fail($sformatf("an L2 request was offered while BIST was busy, descriptor offered %0d cycles into the write", offset));
       end
+      if (value != 32'h4)
+        fail($sformatf("BIST with a descriptor at its start reads %h at the end", value));
+      if ((landed || refused) && ready_rise_edge - start_edge != BIST_READY_LOW)
+        fail($sformatf("desc_ready was low for %0d cycles from a start on an idle engine, expected %0d",
+                       ready_rise_edge - start_edge, BIST_READY_LOW));
+      if (!landed && !refused && ready_rise_edge - start_edge <= BIST_READY_LOW)
+        fail($sformatf("a start behind a descriptor taken %0d cycles earlier was not held, desc_ready low for %0d cycles",
+                       start_edge - last_accept_edge, ready_rise_edge - start_edge));
+      outcome_text = landed ? "taken at the start's edge" : (refused ? "refused" : "taken before it, start held");
+      $display("registers: descriptor offered %0d cycles into the write %s, desc_ready low for %0d cycles", offset,
+               outcome_text, ready_rise_edge - start_edge);
       wait_drained(4000, "descriptor at a BIST start");
     end
     if (!landed)
@@ -870,6 +871,413 @@
     check_counters("registers end");
   endtask
 
+  // Memory test starts while the engine is busy
+  int          start_write_from;
+  int          start_write_to;
+  int          start_write_edge;
+  int          start_write_falls;
+  int          test_end_edge;
+  bit          start_seen;
+  int          fault_macro;
+
+  // Write BIST.start and find the edge that registered it, where desc_ready falls
+  task automatic write_bist_start(string where);
+    if (!desc_ready)
+      fail($sformatf("%s: desc_ready is low before the start is written", where));
+    start_write_falls = ready_falls;
+    start_write_from  = edge_count;
+    reg_write(REG_BIST, 32'h1);
+    start_write_to    = edge_count;
+    start_write_edge  = ready_fall_edge;
+    if (ready_falls != start_write_falls + 1 || start_write_edge < start_write_from || start_write_edge > start_write_to || desc_ready) begin
+      fail($sformatf("%s: desc_ready fell %0d times while the start was written (cycles %0d to %0d) and reads %0d, expected one fall",
+                     where, ready_falls - start_write_falls, start_write_from, start_write_to, desc_ready));
+      start_write_edge = edge_count;
+    end
+    start_seen = ready_falls == start_write_falls + 1;
+    start_write_falls = ready_falls;
+  endtask
+
+  // Poll BIST until the test ends, and hold BIST.busy to desc_ready
+  task automatic wait_test_end(int limit, string where, output logic [31:0] value);
+    int  start;
+    bit  risen;
+    start = edge_count;
+    value = 32'h2;
+    while (value[1] && edge_count - start < limit) begin
+      risen = ready_rise_edge > start_write_edge;
+      reg_read(REG_BIST, value);
+      if (start_seen && value[1] && risen)
+        fail($sformatf("%s: BIST reads busy after desc_ready rose at cycle %0d", where, ready_rise_edge));
+      if (start_seen && !value[1] && ready_rise_edge <= start_write_edge)
+        fail($sformatf("%s: BIST reads %h while desc_ready is still low from the start", where, value));
+    end
+    if (value[1])
+      fail($sformatf("%s: BIST still busy %0d cycles after the start", where, limit));
+    test_end_edge = ready_rise_edge;
+    if (ready_falls != start_write_falls)
+      fail($sformatf("%s: desc_ready fell %0d more times before the test ended", where, ready_falls - start_write_falls));
+  endtask
+
+  task automatic wait_requested(int limit, string where);
+    int waited;
+    waited = 0;
+    @(negedge core_clk);
+    while (next_request < sectors.size() && waited < limit) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (next_request < sectors.size())
+      fail($sformatf("%s: %0d of %0d sectors requested after %0d cycles", where, next_request, sectors.size(), limit));
+  endtask
+
+  // Queue descriptors on barriers of their own, closed, so that none waits behind another
+  task automatic queue_closed(int count);
+    desc_t d;
+    @(negedge core_clk);
+    for (int i = 0; i < count; i++) begin
+      take_random(d);
+      d.bar  = 4'(i);
+      d.last = 1'b1;
+      desc_todo.push_back(d);
+    end
+  endtask
+
+  function automatic int last_write_before(int count);
+    int last;
+    last = -1;
+    for (int i = 0; i < count; i++)
+      if (sectors[i].write_edge > last)
+        last = sectors[i].write_edge;
+    return last;
+  endfunction
+
+  task automatic check_no_second_test(string where);
+    int falls;
+    falls = ready_falls;
+    wait_cycles(100);
+    if (ready_falls != falls || !desc_ready)
+      fail($sformatf("%s: desc_ready fell again after the test, so a second test ran", where));
+    reg_expect(REG_BIST, 32'h0000_0003, 32'h0, {where, ": BIST 100 cycles after the test"});
+  endtask
+
+  task automatic stick_bit(int macro);
+    fakeregfile_fault_pkg::stuck_word  = prng_below(rs[STREAM_TEST], 64);
+    fakeregfile_fault_pkg::stuck_bit   = prng_below(rs[STREAM_TEST], 64);
+    fakeregfile_fault_pkg::stuck_value = prng_below(rs[STREAM_TEST], 2) == 1;
+    fakeregfile_fault_pkg::stuck_macro = macro;
+  endtask
+
+  task automatic run_bist();
+    desc_t       d;
+    logic [31:0] value;
+    logic [3:0]  fail_pattern;
+    int          lead;
+    int          first_lead;
+    int          idle_delay;
+    int          target;
+    int          hclk_wait;
+    int          desc_wait;
+    int          held_sectors;
+    int          taken_edge;
+    int          last_write;
+    int          busy_read;
+    int          idle_read;
+    int          read_from;
+    int          start;
+    int          falls;
+
+    watchdog_cycles = 60000;
+    set_traffic(40, 100, 100, 1);
+    gen_max_sectors = 6;
+
+    // Fail one partition so that a later start has fail bits to clear
+    fault_macro = prng_below(rs[STREAM_TEST], 24);
+    $display("bist: start on an idle engine, stuck bit in macro %0d", fault_macro);
+    stick_bit(fault_macro);
+    start_timed_bist();
+    start = edge_count;
+    value = 32'h2;
+    while (value[1] && edge_count - start < 10000)
+      reg_read(REG_BIST, value);
+    end_timed_bist("start on an idle engine");
+    fakeregfile_fault_pkg::stuck_macro = -1;
+    fail_pattern = value[7:4];
+    if (value[3:0] != 4'h4 || value[31:8] != 0 || $countones(fail_pattern) != 1)
+      fail($sformatf("BIST with a stuck bit in macro %0d reads %h, expected done with one partition failed", fault_macro, value));
+
+    // Measure how long a two-sector descriptor keeps the engine busy, by a start held behind it
+    // The round trip is fixed, so the descriptor is done the same number of cycles
+    // after its acceptance every time. A start registered at the edge that ends its
+    // first idle cycle must then be taken at once, and one a cycle earlier held
+    // for exactly one cycle.
+    $display("bist: start held behind one descriptor, fixed round trip");
+    set_traffic(24, 100, 100, 1);
+    set_fixed_round_trip(24);
+    idle_delay = -1;
+    first_lead = 0;
+    for (int step = 0; step < 3; step++) begin
+      if (step == 0) begin
+        hclk_wait = 0;
+        desc_wait = 1;
+      end else begin
+        target    = idle_delay - (step - 1);
+        hclk_wait = (target - first_lead + 1) / 2;
+        desc_wait = 1 + 2 * hclk_wait - (target - first_lead);
+      end
+      take_random(d);
+      d.mode = 2'd0;
+      d.len  = 16'(2 * 64 - 1);
+      d.last = 1'b1;
+      @(negedge hclk);
+      fork
+        begin
+          repeat (hclk_wait) @(negedge hclk);
+          write_bist_start("start behind one descriptor");
+        end
+        begin
+          wait_cycles(desc_wait);
+          desc_todo.push_back(d);
+        end
+      join
+      lead = start_write_edge - last_accept_edge;
+      reg_expect(REG_BIST, 32'hFFFF_FFFF, 32'h2, "BIST after a start behind one descriptor");
+      wait_test_end(4000, "start behind one descriptor", value);
+      if (value != 32'h4)
+        fail($sformatf("BIST reads %h after a start behind one descriptor, expected done", value));
+      taken_edge = test_end_edge - BIST_READY_LOW;
+      $display("bist: start registered %0d cycles after the descriptor, test taken %0d cycles after the start",
+               lead, taken_edge - start_write_edge);
+      wait_drained(4000, "start behind one descriptor");
+      if (step == 0) begin
+        first_lead = lead;
+        idle_delay = taken_edge - last_accept_edge;
+        if (lead <= 0 || taken_edge <= start_write_edge) begin
+          fail($sformatf("start registered %0d cycles after the descriptor was not held (taken %0d cycles later)",
+                         lead, taken_edge - start_write_edge));
+          break;
+        end
+      end else if (lead != target) begin
+        fail($sformatf("bench placed the start %0d cycles after the descriptor, wanted %0d", lead, target));
+      end else if (step == 1 && taken_edge != start_write_edge) begin
+        fail($sformatf("start registered in the first idle cycle was taken %0d cycles after its edge, expected at once",
+                       taken_edge - start_write_edge));
+      end else if (step == 2 && taken_edge != start_write_edge + 1) begin
+        fail($sformatf("start registered a cycle before the first idle cycle was taken %0d cycles after its edge, expected 1",
+                       taken_edge - start_write_edge));
+      end
+    end
+    $display("bist: the engine is idle %0d cycles after it takes a two-sector descriptor", idle_delay);
+
+    // Hold a start behind descriptors in flight, one of them taken at the start's own edge
+    // The shared memory stalls, so sectors wait in both buffers while the start is
+    // held. A test started early would overwrite them and the beats would differ.
+    $display("bist: start held behind descriptors in flight, shared memory stalled");
+    set_traffic(40, 100, 100, 1);
+    @(negedge core_clk);
+    smem_hold_low = 1'b1;
+    queue_closed(8);
+    wait_accepted(400);
+    wait_requested(400, "descriptors ahead of the start");
+    @(negedge core_clk);
+    for (int i = 0; i < 40; i++) begin
+      take_random(d);
+      d.mode = 2'd0;
+      d.len  = 16'(d.len[5:0]);
+      d.bar  = 4'(8 + i % 8);
+      d.last = 1'b0;
+      desc_todo.push_back(d);
+    end
+    write_bist_start("start during descriptor traffic");
+    held_sectors = sectors.size();
+    if (last_accept_edge != start_write_edge)
+      fail($sformatf("no descriptor was taken at the edge of the start (cycle %0d, last taken at %0d)", start_write_edge,
+                     last_accept_edge));
+    reg_expect(REG_BIST, 32'hFFFF_FFFF, 32'h2, "BIST with the start held");
+    reg_expect(REG_STATUS, 32'h0000_000F, 32'(PS_ON), "STATUS with the start held");
+    wait_cycles(200);
+    if (desc_ready || ready_falls != start_write_falls)
+      fail("desc_ready rose while the start was held");
+    reg_expect(REG_BIST, 32'hFFFF_FFFF, 32'h2, "BIST 200 cycles into the held start");
+    if (next_write != 0 && sectors[next_write - 1].write_edge > start_write_edge)
+      fail("a beat was written while the shared memory was not ready");
+    @(negedge core_clk);
+    smem_hold_low = 1'b0;
+    busy_read = -1;
+    idle_read = -1;
+    fork
+      if (start_seen) begin
+        while (next_write < held_sectors)
+          @(negedge core_clk);
+        stick_bit(fault_macro);
+        while (!desc_ready)
+          @(negedge core_clk);
+        fakeregfile_fault_pkg::stuck_macro = -1;
+      end
+      begin
+        start = edge_count;
+        value = 32'h0;
+        while (!value[3] && edge_count - start < 2000) begin
+          read_from = edge_count;
+          reg_read(REG_STATUS, value);
+          if (value[2:0] != 3'(PS_ON))
+            fail($sformatf("STATUS reads power state %0d with a start held", value[2:0]));
+          if (value[3])
+            idle_read = edge_count;
+          else
+            busy_read = read_from;
+        end
+        wait_test_end(4000, "start during descriptor traffic", value);
+      end
+    join
+    if (value != {24'h0, fail_pattern, 4'h4})
+      fail($sformatf("held BIST with a stuck bit in macro %0d reads %h, expected %h", fault_macro, value,
+                     {24'h0, fail_pattern, 4'h4}));
+    taken_edge = test_end_edge - BIST_READY_LOW;
+    last_write = last_write_before(held_sectors);
+    $display("bist: start at cycle %0d, last beat ahead of it at %0d, STATUS.idle read 0 from %0d and 1 by %0d, test taken at %0d",
+             start_write_edge, last_write, busy_read, idle_read, taken_edge);
+    for (int i = 0; i < held_sectors; i++)
+      if (!sectors[i].done || sectors[i].write_edge >= taken_edge) begin
+        fail($sformatf("sector %0d, accepted ahead of the start, was not written before the test was taken", i));
+        break;
+      end
+    // A commit is counted at the edge after its beat is taken, so the first idle
+    // cycle begins there at the earliest
+    if (taken_edge < last_write + 2)
+      fail($sformatf("held start taken %0d cycles after the last beat, before its commit was counted", taken_edge - last_write));
+    if (idle_read < 0 || taken_edge > idle_read)
+      fail($sformatf("held start taken at cycle %0d, after STATUS.idle read 1 by cycle %0d", taken_edge, idle_read));
+    close_uses();
+    wait_drained(4000, "after the held start");
+
+    // Ignore a start while a test runs
+    $display("bist: start written while a test runs");
+    start_timed_bist();
+    falls = ready_falls;
+    wait_cycles(300);
+    reg_write(REG_BIST, 32'h1);
+    reg_expect(REG_BIST, 32'hFFFF_FFFF, 32'h2, "BIST after a start during a test");
+    start = edge_count;
+    value = 32'h2;
+    while (value[1] && edge_count - start < 10000)
+      reg_read(REG_BIST, value);
+    end_timed_bist("start written during a test");
+    if (value != 32'h4)
+      fail($sformatf("BIST reads %h after a start written during a test, expected done", value));
+    if (ready_falls != falls)
+      fail("desc_ready fell again during the test, after a start written while it ran");
+    check_no_second_test("start written during a test");
+
+    // Ignore a second start while one is held
+    $display("bist: start written while another is held");
+    @(negedge core_clk);
+    smem_hold_low = 1'b1;
+    queue_closed(4);
+    wait_accepted(400);
+    wait_requested(400, "descriptors ahead of two starts");
+    write_bist_start("first of two starts");
+    held_sectors = sectors.size();
+    wait_cycles(20);
+    reg_write(REG_BIST, 32'h1);
+    reg_expect(REG_BIST, 32'hFFFF_FFFF, 32'h2, "BIST after a second start while one is held");
+    @(negedge core_clk);
+    smem_hold_low = 1'b0;
+    wait_test_end(4000, "two starts", value);
+    if (value != 32'h4)
+      fail($sformatf("BIST reads %h after two starts, expected done", value));
+    taken_edge = test_end_edge - BIST_READY_LOW;
+    last_write = last_write_before(held_sectors);
+    if (taken_edge < last_write + 2)
+      fail($sformatf("start held with a second one taken %0d cycles after the last beat", taken_edge - last_write));
+    check_no_second_test("second start while one is held");
+    wait_drained(4000, "after two starts");
+
+    // Ignore starts in DRAIN, DOWN_WAIT, OFF and UP_WAIT
+    $display("bist: starts written outside power state ON");
+    board_off_min = 300;
+    board_off_max = 300;
+    board_on_min  = 300;
+    board_on_max  = 300;
+    @(negedge core_clk);
+    smem_hold_low = 1'b1;
+    queue_closed(4);
+    wait_accepted(400);
+    request_power_off();
+    wait_state(PS_DRAIN, 200, "DRAIN for a start");
+    reg_write(REG_BIST, 32'h1);
+    reg_expect(REG_STATUS, 32'h7, 32'(PS_DRAIN), "STATUS after a start in DRAIN");
+    reg_expect(REG_BIST, 32'hFFFF_FFFF, 32'h4, "BIST after a start in DRAIN");
+    @(negedge core_clk);
+    smem_hold_low = 1'b0;
+    wait_state(PS_DOWN_WAIT, 2000, "DOWN_WAIT for a start");
+    reg_write(REG_BIST, 32'h1);
+    reg_expect(REG_STATUS, 32'h7, 32'(PS_DOWN_WAIT), "STATUS after a start in DOWN_WAIT");
+    reg_expect(REG_BIST, 32'h0000_0003, 32'h0, "BIST after a start in DOWN_WAIT");
+    wait_state(PS_OFF, 3 * BOARD_ACK_CYCLES, "OFF for a start");
+    reg_write(REG_BIST, 32'h1);
+    reg_expect(REG_STATUS, 32'h7, 32'(PS_OFF), "STATUS after a start in OFF");
+    reg_expect(REG_BIST, 32'h0000_00F3, 32'h0000_00F0, "BIST after a start in OFF");
+    request_power_on();
+    wait_state(PS_UP_WAIT, 200, "UP_WAIT for a start");
+    reg_write(REG_BIST, 32'h1);
+    reg_expect(REG_STATUS, 32'h7, 32'(PS_UP_WAIT), "STATUS after a start in UP_WAIT");
+    reg_expect(REG_BIST, 32'h0000_0003, 32'h0, "BIST after a start in UP_WAIT");
+    wait_ready(2000, "power-on after starts outside ON");
+    falls = ready_falls;
+    wait_cycles(100);
+    if (ready_falls != falls || !desc_ready)
+      fail("desc_ready fell after power-on, so a start written outside ON was taken");
+    reg_expect(REG_BIST, 32'h0000_0003, 32'h0, "BIST after power-on");
+    board_off_min = 1;
+    board_off_max = BOARD_ACK_CYCLES;
+    board_on_min  = 8;
+    board_on_max  = 40;
+    close_uses();
+    wait_drained(4000, "after starts outside ON");
+
+    // Drop a held start at a power-off request
+    // Sectors wait in both buffers through DRAIN, so a test run on the dropped
+    // start would show in their beats.
+    $display("bist: start held and dropped at a power-off request");
+    start_timed_bist();
+    start = edge_count;
+    value = 32'h2;
+    while (value[1] && edge_count - start < 10000)
+      reg_read(REG_BIST, value);
+    end_timed_bist("start ahead of the dropped one");
+    if (value != 32'h4)
+      fail($sformatf("BIST reads %h ahead of the dropped start, expected done", value));
+    @(negedge core_clk);
+    smem_hold_low = 1'b1;
+    queue_closed(6);
+    wait_accepted(400);
+    wait_requested(400, "descriptors ahead of the dropped start");
+    wait_cycles(60);
+    write_bist_start("start held before a power-off request");
+    reg_expect(REG_BIST, 32'hFFFF_FFFF, 32'h2, "BIST with the start held before a power-off request");
+    request_power_off();
+    reg_expect(REG_STATUS, 32'h7, 32'(PS_DRAIN), "STATUS after the power-off request");
+    reg_expect(REG_BIST, 32'hFFFF_FFFF, 32'h0, "BIST in DRAIN after the held start");
+    wait_cycles(100);
+    reg_expect(REG_BIST, 32'hFFFF_FFFF, 32'h0, "BIST 100 cycles into DRAIN");
+    @(negedge core_clk);
+    smem_hold_low = 1'b0;
+    wait_state(PS_OFF, 3 * BOARD_ACK_CYCLES, "power-off with a dropped start");
+    reg_expect(REG_BIST, 32'h0000_00F7, 32'h0000_00F0, "BIST while off after the dropped start");
+    request_power_on();
+    wait_ready(2000, "power-on after the dropped start");
+    falls = ready_falls;
+    wait_cycles(100);
+    if (ready_falls != falls || !desc_ready)
+      fail("desc_ready fell after power-on, so the dropped start was taken");
+    reg_expect(REG_BIST, 32'h0000_0007, 32'h0, "BIST after power-on with the start dropped");
+    push_random(8);
+    close_uses();
+    wait_drained(10000, "bist end");
+    check_counters("bist end");
+  endtask
+
   // Power
   task automatic run_power();
     desc_t d;
