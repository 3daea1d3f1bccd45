diff -ruN a/tb/iag_tb.sv b/tb/iag_tb.sv
--- a/tb/iag_tb.sv
+++ b/tb/iag_tb.sv
@@ -39,6 +39,7 @@
   longint cyc = 0;                 // core cycle, counted at falling edges
   longint hcyc = 0;                // hclk cycle, counted at falling edges
   string  test = "workload";
+  string  tests[$];
   int     seed = 1;
   int     failures = 0;
   longint watchdog_ns = 400000;
@@ -1074,7 +1075,7 @@
       end
     end
     read_all_counters();
-    if (model.drop_slot_count != 0 || model.drop_nopkt_count != 0 || model.abort_count != 0)
+    if (!model.holds(DROP_SLOT_COUNT, 0) || !model.holds(DROP_NOPKT_COUNT, 0) || !model.holds(ABORT_COUNT, 0))
       fail("bench: forwarding traffic was not clean");
   endtask
 
@@ -1360,13 +1361,18 @@
       ids.push_back(post(r));
     end
 
-    // read-only registers and holes
-    ids.push_back(post(request(A_STATUS, 1, 32'hFFFF_FFFF)));
+    // counters
     ids.push_back(post(request(A_SEG, 1, 32'h1)));
     ids.push_back(post(request(A_WORD, 1, 32'h2)));
     ids.push_back(post(request(A_DROP_SLOT, 1, 32'h3)));
     ids.push_back(post(request(A_DROP_NOPKT, 1, 32'h4)));
     ids.push_back(post(request(A_ABORT, 1, 32'h5)));
+    foreach (ids[i])
+      wait_id(ids[i]);
+    read_all_counters();
+
+    // read-only registers and holes
+    ids.push_back(post(request(A_STATUS, 1, 32'hFFFF_FFFF)));
     ids.push_back(post(request(A_LOST_LO, 1, 32'h6)));
     ids.push_back(post(request(A_LOST_HI, 1, 32'h7)));
     foreach (bad_addresses[i]) begin
@@ -1611,6 +1617,269 @@
     read_all_counters();
   endtask
 
+  // TEST: COUNTERS
+  function automatic logic [11:0] counter_addr(int k);
+    return A_SEG + 12'(4 * k);
+  endfunction
+
+  task automatic write_counters(logic [31:0] values[COUNTERS]);
+    int ids[$];
+    foreach (values[k])
+      ids.push_back(post(request(counter_addr(k), 1, values[k])));
+    foreach (ids[i]) begin
+      wait_id(ids[i]);
+      if (ahb_status[ids[i] % QUEUE_IDS] != ST_OKAY)
+        fail($sformatf("write of %08x to counter 0x%03x did not end OKAY", values[i], counter_addr(i)));
+    end
+  endtask
+
+  task automatic expect_counter(int k, logic [31:0] wanted);
+    logic [31:0] value;
+    int status;
+    reg_read(counter_addr(k), value, status);
+    if (status != ST_OKAY || value !== wanted)
+      fail($sformatf("counter 0x%03x read %08x (%s), expected %08x", counter_addr(k), value,
+                     status == ST_OKAY ? string'("OKAY") : string'("ERROR"), wanted));
+  endtask
+
+  // One event of every counter on channel c, and a stray segment of channel stray
+  task automatic counter_events(int c, int stray);
+    put(c, 1, 1, 33);
+    put(c, 0, 1, 20);
+    put(c, 1, 0, 64);
+    put(c, 1, 1, 20);
+    send_at(cyc + 12, stray, 1, 1, 40);
+    wait_scripts();
+  endtask
+
+  task automatic test_counters();
+    int a = 6;
+    int stray = 50;
+    int status;
+    logic [31:0] value;
+    logic [31:0] values[COUNTERS];
+    logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
+    int ids[$];
+
+    traffic_off();
+    write_ok(A_CONTROL, 32'd0);
+    for (int i = 0; i < CAL_DEPTH; i++)
+      plan[i] = (i % 2 == 0) ? grant(a) : 8'h00;
+    load_plan();
+    steer(a, 0);
+    wait_scripts();
+
+    // write and read back
+    for (int round = 0; round < patterns.size() + 4; round++) begin
+      foreach (values[k])
+        values[k] = round < patterns.size() ? patterns[round] ^ 32'(k) : $urandom;
+      write_counters(values);
+      foreach (values[k])
+        expect_counter(k, values[k]);
+    end
+
+    // a read right behind the write of the same counter
+    gap_pct = 0;
+    for (int k = 0; k < COUNTERS; k++) begin
+      values[k] = $urandom;
+      ids.push_back(post(request(counter_addr(k), 1, values[k])));
+      ids.push_back(post(request(counter_addr(k), 0, '0)));
+    end
+    foreach (ids[i])
+      wait_id(ids[i]);
+    for (int k = 0; k < COUNTERS; k++)
+      if (ahb_result[ids[2 * k + 1] % QUEUE_IDS] !== values[k])
+        fail($sformatf("counter 0x%03x read %08x right after a write of %08x", counter_addr(k),
+                       ahb_result[ids[2 * k + 1] % QUEUE_IDS], values[k]));
+    ids.delete();
+    gap_pct = 25;
+
+    // carries, with all bits below one bit set and with all but one bit set
+    for (int round = 0; round < 63; round++) begin
+      foreach (values[k])
+        values[k] = round < 32 ? (32'd1 << round) - 32'd1 : 32'h7FFF_FFFF ^ (32'd1 << (round - 32));
+      write_counters(values);
+      counter_events(a, stray);
+      foreach (values[k]) begin
+        reg_read(counter_addr(k), value, status);
+      end
+    end
+
+    // the error counters stop at all ones, the others wrap
+    foreach (values[k])
+      values[k] = k < FIRST_SATURATING ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
+    write_counters(values);
+    put(a, 1, 1, 33);
+    wait_scripts();
+    expect_counter(SEG_COUNT, 32'd0);
+    expect_counter(WORD_COUNT, 32'd0);
+    for (int round = 0; round < 4; round++)
+      counter_events(a, stray);
+    for (int k = FIRST_SATURATING; k < COUNTERS; k++)
+      expect_counter(k, 32'hFFFF_FFFF);
+    values[DROP_SLOT_COUNT] = 32'd0;
+    write_ok(A_DROP_SLOT, values[DROP_SLOT_COUNT]);
+    counter_events(a, stray);
+    expect_counter(DROP_SLOT_COUNT, 32'd1);
+    expect_counter(DROP_NOPKT_COUNT, 32'hFFFF_FFFF);
+
+    // the other read-only registers still refuse writes
+    reg_write(A_STATUS, 32'h0000_0003, status);
+    if (status != ST_ERROR)
+      fail("a write to STATUS did not end with ERROR");
+    reg_write(A_LOST_LO, 32'hFFFF_FFFF, status);
+    if (status != ST_ERROR)
+      fail("a write to LOST_LO did not end with ERROR");
+    reg_write(A_LOST_HI, 32'hFFFF_FFFF, status);
+    if (status != ST_ERROR)
+      fail("a write to LOST_HI did not end with ERROR");
+    read_all_counters();
+  endtask
+
+  // TEST: COUNTERS_BUSY
+  // Each counter takes an event in every cycle while it is written, so the write
+  // always meets one. The model keeps a value for each cycle the write may take.
+  task automatic busy_writes(int k, logic [31:0] first, logic [31:0] second);
+    logic [31:0] value;
+    int status;
+    wait_core(40);
+    write_ok(counter_addr(k), first);
+    reg_read(counter_addr(k), value, status);
+    wait_core(20);
+    write_ok(counter_addr(k), second);
+    reg_read(counter_addr(k), value, status);
+    reg_read(counter_addr(k), value, status);
+  endtask
+
+  task automatic test_counters_busy();
+    int channels[$] = '{20, 21, 22, 23};
+    int a = 20;
+    int b = 30;
+    int stray = 50;
+    int length = 1200;
+
+    traffic_off();
+    write_ok(A_CONTROL, 32'd0);
+
+    // accepted segments and words in every cycle
+    plan_pattern(channels);
+    load_plan();
+    foreach (channels[i])
+      traffic(channels[i], 9216, 9216);
+    wait_core(100);
+    busy_writes(SEG_COUNT, 32'd0, 32'hFFFF_FFF0);
+    busy_writes(WORD_COUNT, 32'd0, 32'hFFFF_FFF0);
+    traffic_off();
+    wait_core(200);
+    read_all_counters();
+
+    // drops for the slot in every cycle
+    for (int i = 0; i < CAL_DEPTH; i++)
+      plan[i] = 8'h00;
+    plan[0] = grant(a);
+    load_plan();
+    for (int i = 0; i < length; i++)
+      send_at(cyc + 10 + i, stray, i % 2, 0, 64);
+    busy_writes(DROP_SLOT_COUNT, 32'd0, 32'hFFFF_FFF0);
+    wait_scripts();
+    expect_counter(DROP_SLOT_COUNT, 32'hFFFF_FFFF);
+
+    // segments without SOP on a closed channel, then SOP on an open packet, in every slot
+    plan_pattern('{b});
+    load_plan();
+    for (int i = 0; i < length; i++)
+      put(b, 0, 0, 64);
+    busy_writes(DROP_NOPKT_COUNT, 32'd0, 32'hFFFF_FFF0);
+    wait_scripts();
+    expect_counter(DROP_NOPKT_COUNT, 32'hFFFF_FFFF);
+    for (int i = 0; i < length; i++)
+      put(b, 1, 0, 64);
+    busy_writes(ABORT_COUNT, 32'd0, 32'hFFFF_FFF0);
+    wait_scripts();
+    expect_counter(ABORT_COUNT, 32'hFFFF_FFFF);
+    steer(b, 0);
+    wait_scripts();
+    read_all_counters();
+  endtask
+
+  // TEST: COUNTERS_RESET
+  task automatic test_counters_reset();
+    logic [31:0] values[COUNTERS];
+    int ids[$];
+    ahb_req_t r;
+    int a = 9;
+    logic [31:0] value;
+    int status;
+
+    traffic_off();
+    foreach (values[k])
+      values[k] = 32'h100 + 32'(k);
+    write_counters(values);
+
+    // written while the core is in reset, which is held longer than the minimum
+    start_reset(RESET_CORE);
+    core_release_at = hcyc + 40;
+    foreach (values[k]) begin
+      ids.push_back(post(request(counter_addr(k), 1, $urandom | 32'h1)));
+      ids.push_back(post(request(counter_addr(k), 0, '0)));
+    end
+    foreach (ids[i]) begin
+      wait_id(ids[i]);
+      if (ahb_status[ids[i] % QUEUE_IDS] != ST_ERROR)
+        fail("a counter access while the core is in reset did not end with ERROR");
+    end
+    ids.delete();
+    while (core_release_at >= 0)
+      @(posedge hclk);
+    wait_grants();
+    foreach (values[k])
+      expect_counter(k, 32'd0);
+
+    // written in the first cycles after the core reset ends
+    for (int first = 0; first < 4; first++)
+      for (int k = 0; k < COUNTERS; k++) begin
+        if (k == SEG_COUNT && first % 2 == 1)
+          traffic(a, 1, 300);
+        else
+          traffic_off();
+        start_reset(RESET_CORE);
+        r = request(counter_addr(k), 1, 32'h5A00 + 32'(16 * first + k));
+        r.not_before = core_release_at + first;
+        gap_pct = 0;
+        ids.delete();
+        ids.push_back(post(r));
+        ids.push_back(post(request(r.addr, 0, '0)));
+        foreach (ids[i])
+          wait_id(ids[i]);
+        gap_pct = 25;
+        wait_grants();
+        if (k != SEG_COUNT || first % 2 == 0) begin
+          wait_core(20);
+          value = ahb_status[ids[0] % QUEUE_IDS] == ST_OKAY ? r.wdata : 32'd0;
+          expect_counter(k, value);
+        end
+      end
+
+    // hresetn in every hclk cycle of a counter write, under traffic
+    traffic(a, 1, 300);
+    for (int at = 0; at <= 11; at++) begin
+      r = request(counter_addr(at % COUNTERS), 1, 32'hC000_0000 + 32'(at));
+      r.reset_at = at;
+      r.reset_kind = RESET_H;
+      gap_pct = 0;
+      ids.delete();
+      ids.push_back(post(r));
+      wait_id(ids[0]);
+      while (hreset_release_at >= 0)
+        @(posedge hclk);
+      gap_pct = 25;
+      wait_core(40);
+      reg_read(r.addr, value, status);
+    end
+    traffic_off();
+    read_all_counters();
+  endtask
+
   // TEST: RANDOM
   task automatic random_plan();
     logic [7:0] active0;
@@ -1655,7 +1924,9 @@
         write_plan(0);
         if (model.swap_state == SWAP_NONE && !model.undecided && swap_visible())
           void'(post(request(A_SWAP, 1, 32'h1)));
-      end else if (action < 55)
+      end else if (action < 51)
+        void'(post(request(A_SEG + 12'(4 * ($urandom % COUNTERS)), 1, $urandom % 2 ? 32'd0 : 32'hFFFF_FFFF - $urandom % 8)));
+      else if (action < 55)
         void'(post(request(12'($urandom), $urandom % 2, $urandom)));
       else if (action < 70) begin
         c = int'($urandom % 12) * 5;
@@ -1707,11 +1978,23 @@
     data_access = null;
     core_rst_n = 1'b0;
     hresetn = 1'b0;
-    case (test)
-      "workload": watchdog_ns = 60000;
-      "random", "random2": watchdog_ns = 120000;
-      default: watchdog_ns = 150000;
-    endcase
+    // A run may chain tests, as in +test=ahb,counters
+    tests.delete();
+    begin
+      int from = 0;
+      for (int i = 0; i <= test.len(); i++)
+        if (i == test.len() || test[i] == ",") begin
+          tests.push_back(test.substr(from, i - 1));
+          from = i + 1;
+        end
+    end
+    watchdog_ns = 0;
+    foreach (tests[i])
+      case (tests[i])
+        "workload": watchdog_ns += 60000;
+        "random", "random2": watchdog_ns += 120000;
+        default: watchdog_ns += 150000;
+      endcase
     $display("test %s, seed %0d, core_clk %.3f ns, hclk 4 ns from %.3f ns", test, seed, core_period, hclk_offset);
     running = 1;
     fork
@@ -1734,21 +2017,25 @@
     join_none
 
     start_up();
-    case (test)
-      "workload": test_workload();
-      "forwarding": test_forwarding();
-      "swap": test_swap();
-      "removal": test_removal();
-      "errors": test_errors();
-      "short": test_short();
-      "idle": test_idle();
-      "ahb": test_ahb();
-      "reset_first": test_reset_first();
-      "reset_cross": test_reset_cross();
-      "random": test_random(0);
-      "random2": test_random(1);
-      default: fail($sformatf("unknown test %s", test));
-    endcase
+    foreach (tests[i])
+      case (tests[i])
+        "workload": test_workload();
+        "forwarding": test_forwarding();
+        "swap": test_swap();
+        "removal": test_removal();
+        "errors": test_errors();
+        "short": test_short();
+        "idle": test_idle();
+        "ahb": test_ahb();
+        "reset_first": test_reset_first();
+        "reset_cross": test_reset_cross();
+        "random": test_random(0);
+        "random2": test_random(1);
+        "counters": test_counters();
+        "counters_busy": test_counters_busy();
+        "counters_reset": test_counters_reset();
+        default: fail($sformatf("unknown test %s", tests[i]));
+      endcase
     ahb_drain();
     wait_core(16);
     while (model.problems.size() > 0)
