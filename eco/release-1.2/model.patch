diff -ruN a/tb/iag_model.sv b/tb/iag_model.sv
--- a/tb/iag_model.sv
+++ b/tb/iag_model.sv
@@ -43,23 +43,80 @@
   typedef enum int {REG_BAD, REG_STATUS, REG_CONTROL, REG_SWAP, REG_SEG, REG_WORD, REG_DROP_SLOT,
                     REG_DROP_NOPKT, REG_ABORT, REG_LOST_LO, REG_LOST_HI, REG_CAL} reg_t;
 
-  // One register access as the core sees it
+  localparam int COUNTERS = 5;
+  localparam int FIRST_SATURATING = 2;     // the drop and abort counters stop at all ones
+
+  typedef enum int {SEG_COUNT, WORD_COUNT, DROP_SLOT_COUNT, DROP_NOPKT_COUNT, ABORT_COUNT} counter_t;
+
+  // Every value that one counter may hold
+  class count_set;
+    logic [31:0] values[$];
+
+    function void clear();
+      values.delete();
+    endfunction
+
+    function void add(logic [31:0] value);
+      if (!(value inside {values}))
+        values.push_back(value);
+    endfunction
+
+    function void take(count_set other);
+      foreach (other.values[i])
+        add(other.values[i]);
+    endfunction
+
+    function void step(bit saturating);
+      foreach (values[i])
+        if (!(saturating && values[i] == '1))
+          values[i] = values[i] + 32'd1;
+    endfunction
+
+    function int size();
+      return values.size();
+    endfunction
+
+    // Keeps the values whose index showed rdata in one of the cycles of a read
+    function int keep(int index[$], logic [31:0] shown[$], logic [31:0] rdata);
+      logic [31:0] kept[$];
+      foreach (values[j])
+        foreach (index[i])
+          if (index[i] == j && shown[i] == rdata) begin
+            if (!(values[j] inside {kept}))
+              kept.push_back(values[j]);
+            break;
+          end
+      if (kept.size() > 0)
+        values = kept;
+      return kept.size();
+    endfunction
+  endclass
+
+  // One register access as the core sees it. Every field has a start value, because
+  // a run from a start of all ones also fills class members, and a dont_care of all
+  // ones would pass any read.
   class access_t;
-    logic [11:0] addr;
-    bit          write;
-    logic [31:0] wdata;
-    reg_t        kind;
-    int          index;
-    longint      start;
+    logic [11:0] addr = '0;
+    bit          write = 0;
+    logic [31:0] wdata = '0;
+    reg_t        kind = REG_BAD;
+    int          index = 0;
+    longint      start = 0;
     longint      finish = NEVER;
-    bit          closed;
+    bit          closed = 0;
     logic [31:0] values[$];
-    logic [31:0] dont_care;
-    bit          pending_seen0;
-    bit          pending_seen1;
-    bit          reset_seen;
-    bit          swap_request;      // a SWAP write with bit 0 set
-    bit          swapped_inside;    // the calendar swapped while it was open
+    logic [31:0] dont_care = '0;
+    bit          pending_seen0 = 0;
+    bit          pending_seen1 = 0;
+    bit          reset_seen = 0;
+    bit          swap_request = 0;      // a SWAP write with bit 0 set
+    bit          swapped_inside = 0;    // the calendar swapped while it was open
+    bit          abandoned = 0;         // counter write cut off by hresetn, still open to the core
+    count_set    written = new();       // counter values if the write was performed in a cycle so far
+    int          quiet = 0;             // cycles of the window without an event of the counter
+    int          layout = 0;            // counter candidates when the access started
+    int          branch[$];         // candidate and its value in each cycle of a counter read
+    logic [31:0] branch_value[$];
   endclass
 
   class iag_model;
@@ -99,11 +156,9 @@
     bit          lost[CHANNELS];
 
     // COUNTERS AND CONTROL
-    logic [31:0] seg_count;
-    logic [31:0] word_count;
-    logic [31:0] drop_slot_count;
-    logic [31:0] drop_nopkt_count;
-    logic [31:0] abort_count;
+    count_set    counts[COUNTERS];
+    int          layout[COUNTERS];      // changes whenever a counter's candidates are replaced
+    logic [COUNTERS-1:0] counted;       // counters with an event in this cycle
     logic [3:0]  control;
     logic [3:0]  control_prev;
     longint      control_prev_until;
@@ -137,6 +192,8 @@
     access_t     accesses[$];
 
     function new();
+      foreach (counts[k])
+        counts[k] = new();
       for (int b = 0; b < 2; b++)
         for (int i = 0; i < CAL_DEPTH; i++) begin
           cal_alt[b][i] = '0;
@@ -186,11 +243,12 @@
         for (int l = 0; l < 7; l++)
           residue[c][l] = '0;
       end
-      seg_count = '0;
-      word_count = '0;
-      drop_slot_count = '0;
-      drop_nopkt_count = '0;
-      abort_count = '0;
+      foreach (counts[k]) begin
+        counts[k].clear();
+        counts[k].add('0);
+        layout[k]++;
+      end
+      counted = '0;
       control = '0;
       control_prev = '0;
       control_prev_until = -1;
@@ -214,8 +272,12 @@
       reset_core(t);
       data_known = 0;
       foreach (accesses[i])
-        if (!accesses[i].closed)
+        if (!accesses[i].closed) begin
           accesses[i].reset_seen = 1;
+          accesses[i].written.clear();
+          if (accesses[i].abandoned)
+            accesses[i].finish = t;
+        end
     endfunction
 
     function void core_release(longint t);
@@ -378,7 +440,7 @@
       exp_word.data = data;
       exp_word.d0 = d0;
       exp_word.d1 = d1;
-      word_count++;
+      bump(WORD_COUNT);
     endfunction
 
     function void issue_residue(int c, logic [2:0] end_byte, bit err);
@@ -399,7 +461,7 @@
     function void flush_entry(int c);
       count(open[c] ? $sformatf("flush_open_f%0d", fill[c]) : fill[c] > 0 ? string'("flush_tail") : string'("flush_empty"));
       if (open[c]) begin
-        abort_count++;
+        bump(ABORT_COUNT);
         if (fill[c] == 0) begin
           residue[c][0] = '0;
           fill[c] = 1;
@@ -488,7 +550,7 @@
       logic [511:0] data;
       descriptor_t d0;
       descriptor_t d1;
-      seg_count++;
+      bump(SEG_COUNT);
       idle_set[c] = 16'h0001;
       limit_moved[c] = limits_in_flight;
       decode_bytes(seg, lanes, end_byte, bad);
@@ -498,7 +560,7 @@
       prior_err = 0;
       if (seg.sop) begin
         if (open[c]) begin
-          abort_count++;
+          bump(ABORT_COUNT);
           count($sformatf("sop_open_f%0d", f));
           if (f == 0) begin
             residue[c][0] = '0;
@@ -590,6 +652,7 @@
       exp_word = '0;
       exp_word_segment = -1;
       limits_in_flight = control_tent_valid || control_alt_valid || t <= control_prev_until;
+      counted = '0;
       s = t - 4;
       if (in_reset || hist_entry_cycle[s & 7] != s)
         return;
@@ -603,14 +666,14 @@
         if (entry[7:6] == KIND_GRANT && seg.chan == entry[5:0])
           own = 1;
         else begin
-          drop_slot_count++;
+          bump(DROP_SLOT_COUNT);
           lost[seg.chan] = 1;
           count(entry[7:6] == KIND_GRANT ? string'("drop_other_grant") : entry[7:6] == KIND_FLUSH ? string'("drop_flush_slot") : string'("drop_empty_slot"));
         end
       end
       if (entry[7:6] == KIND_GRANT) begin
         if (own && !seg.sop && !open[c]) begin
-          drop_nopkt_count++;
+          bump(DROP_NOPKT_COUNT);
           count(fill[c] > 0 ? string'("drop_nopkt_tail") : string'("drop_nopkt"));
           // The count may or may not restart at a dropped segment of its own channel
           idle_set[c] = idle_set[c] | 16'h0001;
@@ -634,6 +697,54 @@
       end
     endfunction
 
+    // COUNTERS
+    static function int counter_of(reg_t kind);
+      if (kind >= REG_SEG && kind <= REG_ABORT)
+        return int'(kind) - int'(REG_SEG);
+      return -1;
+    endfunction
+
+    // The event of this cycle's slot. A write performed in the same cycle adds its
+    // value only afterwards, in collect, so the event is lost there.
+    function void bump(int k);
+      counts[k].step(k >= FIRST_SATURATING);
+      foreach (accesses[i])
+        if (accesses[i].write && counter_of(accesses[i].kind) == k)
+          accesses[i].written.step(k >= FIRST_SATURATING);
+      counted[k] = 1;
+    endfunction
+
+    // A finished write leaves the value of each cycle it may have been performed in
+    function void settle(access_t a, bit maybe);
+      int k = counter_of(a.kind);
+      count_set values = new();
+      if (maybe)
+        values.take(counts[k]);
+      values.take(a.written);
+      if (values.size() == 0) begin
+        problems.push_back($sformatf("bench: write 0x%03x ended OKAY with no cycle to be performed in", a.addr));
+        return;
+      end
+      counts[k] = values;
+      layout[k]++;
+    endfunction
+
+    function void narrow(access_t a, logic [31:0] rdata);
+      int k = counter_of(a.kind);
+      if (a.layout != layout[k] || counts[k].size() < 2)
+        return;
+      case (counts[k].keep(a.branch, a.branch_value, rdata))
+        0: ;
+        1: count("counter_read_told");
+        default: count("counter_read_narrowed");
+      endcase
+      layout[k]++;
+    endfunction
+
+    function bit holds(int k, logic [31:0] value);
+      return counts[k].size() == 1 && counts[k].values[0] == value;
+    endfunction
+
     // REGISTERS
     static function reg_t decode(logic [11:0] addr, output int index);
       index = 0;
@@ -657,7 +768,7 @@
     endfunction
 
     static function bit writable(reg_t kind);
-      return kind == REG_CONTROL || kind == REG_SWAP || kind == REG_CAL;
+      return kind == REG_CONTROL || kind == REG_SWAP || kind == REG_CAL || counter_of(kind) >= 0;
     endfunction
 
     static function logic [31:0] cal_value(logic [7:0] entry);
@@ -701,11 +812,15 @@
             values.push_back({28'd0, control_alt});
         end
         REG_SWAP: values.push_back('0);
-        REG_SEG: values.push_back(seg_count);
-        REG_WORD: values.push_back(word_count);
-        REG_DROP_SLOT: values.push_back(drop_slot_count);
-        REG_DROP_NOPKT: values.push_back(drop_nopkt_count);
-        REG_ABORT: values.push_back(abort_count);
+        REG_SEG, REG_WORD, REG_DROP_SLOT, REG_DROP_NOPKT, REG_ABORT: begin
+          count_set all = new();
+          all.take(counts[counter_of(kind)]);
+          foreach (accesses[i])
+            if (accesses[i].write && accesses[i].kind == kind)
+              all.take(accesses[i].written);
+          foreach (all.values[i])
+            values.push_back(all.values[i]);
+        end
         REG_LOST_LO: values.push_back(lost_lo);
         REG_LOST_HI: values.push_back(lost_hi);
         REG_CAL: begin
@@ -724,6 +839,12 @@
       logic [31:0] now[$];
       bit may0;
       bit may1;
+      int k;
+      for (int i = accesses.size() - 1; i >= 0; i--)
+        if (accesses[i].abandoned && t > accesses[i].finish) begin
+          settle(accesses[i], 1);
+          accesses.delete(i);
+        end
       foreach (accesses[i]) begin
         access_t a = accesses[i];
         if (a.closed || t < a.start || t > a.finish)
@@ -735,6 +856,17 @@
         pending_values(may0, may1);
         a.pending_seen0 |= may0;
         a.pending_seen1 |= may1;
+        k = counter_of(a.kind);
+        if (a.write && k >= 0) begin
+          if (!counted[k])
+            a.quiet++;
+          a.written.add(a.wdata);
+        end
+        if (!a.write && k >= 0)
+          foreach (counts[k].values[j]) begin
+            a.branch.push_back(j);
+            a.branch_value.push_back(counts[k].values[j]);
+          end
         if (!a.write) begin
           now.delete();
           read_values(a.kind, a.index, now);
@@ -760,6 +892,8 @@
       a.kind = decode(addr, a.index);
       a.start = start;
       a.reset_seen = in_reset;
+      if (counter_of(a.kind) >= 0)
+        a.layout = layout[counter_of(a.kind)];
       accesses.push_back(a);
       if (write && a.kind == REG_CONTROL) begin
         control_tent_valid = 1;
@@ -800,6 +934,11 @@
 
     // hresetn cut the access off: a write may or may not have reached the core
     function void abandon(access_t a, longint t);
+      if (a.write && counter_of(a.kind) >= 0) begin
+        a.abandoned = 1;
+        a.finish = t + ABANDON_REACH;
+        return;
+      end
       a.closed = 1;
       forget(a);
       if (!a.write)
@@ -876,6 +1015,15 @@
         what = "";
 
       apply = !error && a.write && !in_reset && !(a.reset_seen && !rise_inside);
+      if (counter_of(a.kind) >= 0) begin
+        if (a.write && apply) begin
+          if (a.quiet == 0)
+            count("counter_write_on_event");
+          settle(a, 0);
+        end
+        if (!a.write && !error && !a.reset_seen)
+          narrow(a, rdata);
+      end
       if (a.kind == REG_CONTROL && a.write) begin
         control_tent_valid = 0;
         if (apply) begin
