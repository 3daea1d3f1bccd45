diff -ruN a/rtl/iag.sv b/rtl/iag.sv
--- a/rtl/iag.sv
+++ b/rtl/iag.sv
@@ -54,9 +54,7 @@
   input  logic [2:0]   ahb_hburst,         // every beat is served as a single transfer
   input  logic [3:0]   ahb_hprot,
   // verilator lint_on UNUSEDSIGNAL
-  // verilator lint_off UNUSEDSIGNAL
-  input  logic [31:0]  ahb_hwdata,         // bits above 9 belong to no register field
-  // verilator lint_on UNUSEDSIGNAL
+  input  logic [31:0]  ahb_hwdata,
   input  logic         ahb_hready,
   output logic         ahb_hreadyout,
   output logic [31:0]  ahb_hrdata,
@@ -86,13 +84,13 @@
   logic                   access_valid;
   logic                   access_write;
   logic [9:0]             access_addr;
-  logic [9:0]             access_write_data;
+  logic [31:0]            access_write_data;
   logic                   access_error;
   logic [31:0]            access_read_data;
   logic                   request_toggle;
   logic [9:0]             held_addr;
   logic                   held_write;
-  logic [9:0]             held_write_data;
+  logic [31:0]            held_write_data;
   logic                   ack_toggle;
   logic [31:0]            answer_data;
   logic                   answer_error;
@@ -224,7 +222,7 @@
     .ahb_htrans      (ahb_htrans),
     .ahb_hwrite      (ahb_hwrite),
     .ahb_hsize       (ahb_hsize),
-    .ahb_hwdata      (ahb_hwdata[9:0]),
+    .ahb_hwdata      (ahb_hwdata),
     .ahb_hready      (ahb_hready),
     .ahb_hreadyout   (ahb_hreadyout),
     .ahb_hrdata      (ahb_hrdata),
diff -ruN a/rtl/iag_ahb_slave.sv b/rtl/iag_ahb_slave.sv
--- a/rtl/iag_ahb_slave.sv
+++ b/rtl/iag_ahb_slave.sv
@@ -14,7 +14,7 @@
   // verilator lint_on UNUSEDSIGNAL
   input  logic        ahb_hwrite,
   input  logic [2:0]  ahb_hsize,
-  input  logic [9:0]  ahb_hwdata,          // no register keeps more bits
+  input  logic [31:0] ahb_hwdata,
   input  logic        ahb_hready,
   output logic        ahb_hreadyout,
   output logic [31:0] ahb_hrdata,
@@ -24,7 +24,7 @@
   output logic        request_toggle,
   output logic [9:0]  held_addr,
   output logic        held_write,
-  output logic [9:0]  held_write_data,
+  output logic [31:0] held_write_data,
 
   // from the core side, qualified by the acknowledge toggle
   input  logic        ack_toggle,
@@ -59,7 +59,7 @@
   logic        answer_clk;
   logic [9:0]  held_addr_q;
   logic        held_write_q;
-  logic [9:0]  held_write_data_q;
+  logic [31:0] held_write_data_q;
   logic [31:0] read_data_q;
   logic        answer_error_q;
   logic        okay_answer;
diff -ruN a/rtl/iag_reg_bridge.sv b/rtl/iag_reg_bridge.sv
--- a/rtl/iag_reg_bridge.sv
+++ b/rtl/iag_reg_bridge.sv
@@ -9,7 +9,7 @@
   input  logic        request_toggle,
   input  logic [9:0]  held_addr,
   input  logic        held_write,
-  input  logic [9:0]  held_write_data,
+  input  logic [31:0] held_write_data,
 
   // to the hclk side, qualified by the acknowledge toggle
   output logic        ack_toggle,
@@ -20,7 +20,7 @@
   output logic        access_valid,
   output logic        access_write,
   output logic [9:0]  access_addr,
-  output logic [9:0]  access_write_data,
+  output logic [31:0] access_write_data,
   input  logic        access_error,
   input  logic [31:0] access_read_data
 );
@@ -33,7 +33,7 @@
   logic        capture_clk;
   logic [9:0]  access_addr_q;
   logic        access_write_q;
-  logic [9:0]  access_write_data_q;
+  logic [31:0] access_write_data_q;
   logic [1:0]  lookup_q;             // calendar selects, then calendar read register load
   logic        access_q;             // access performed
   logic        answer_clk;
diff -ruN a/rtl/iag_regs.sv b/rtl/iag_regs.sv
--- a/rtl/iag_regs.sv
+++ b/rtl/iag_regs.sv
@@ -11,9 +11,7 @@
   input  logic                   access_valid,
   input  logic                   access_write,
   input  logic [9:0]             access_addr,        // word address, haddr[11:2]
-  // verilator lint_off UNUSEDSIGNAL
-  input  logic [9:0]             access_write_data,  // bits [7:6] belong to no field
-  // verilator lint_on UNUSEDSIGNAL
+  input  logic [31:0]            access_write_data,
   output logic                   access_error,
   output logic [31:0]            access_read_data,
 
@@ -47,11 +45,13 @@
   localparam logic [9:0] LOST_LO_ADDR     = 10'h00A;
   localparam logic [9:0] LOST_HI_ADDR     = 10'h00B;
   localparam int         COUNTERS         = 5;
+  localparam int         FIRST_SATURATING = 2;      // the drop and abort counters stop at all ones
 
   logic                   calendar_hit;
   logic                   register_hit;
   logic                   read_only;
   logic                   control_write;
+  logic [COUNTERS-1:0]    counter_write;
   logic [3:0]             flush_idle_q;
   logic                   control_clk;
   logic [COUNTERS-1:0]    event_q;
@@ -65,15 +65,15 @@
     read_only    = 1'b0;
     case (access_addr)
       STATUS_ADDR,
+      LOST_LO_ADDR,
+      LOST_HI_ADDR:     read_only = 1'b1;
+      CONTROL_ADDR,
+      SWAP_ADDR,
       SEG_COUNT_ADDR,
       WORD_COUNT_ADDR,
       DROP_SLOT_ADDR,
       DROP_NOPKT_ADDR,
-      ABORT_COUNT_ADDR,
-      LOST_LO_ADDR,
-      LOST_HI_ADDR: read_only = 1'b1;
-      CONTROL_ADDR,
-      SWAP_ADDR:    ;
+      ABORT_COUNT_ADDR: ;
       default:      register_hit = 1'b0;
     endcase
   end
@@ -91,6 +91,10 @@
   assign entry_index      = access_addr[INDEX_WIDTH-1:0];
   assign entry_write_data = {access_write_data[9:8], access_write_data[5:0]};
 
+  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_write
+    assign counter_write[counter] = access_valid & access_write & (access_addr == SEG_COUNT_ADDR + 10'(counter));
+  end
+
   iag_clock_gate u_control_gate (
     .clk         (clk),
     .enable      (control_write | reset),
@@ -106,6 +110,7 @@
 
   // EVENT COUNTERS
   // Events are registered first to keep the datapath's timing apart from the counters.
+  // A write in the same cycle as an event wins, and the event is not counted.
   always_ff @(posedge clk) begin
     if (reset) begin
       event_q <= '0;
@@ -120,6 +125,7 @@
     logic [6:0]  nibble_full;   // nibble is all ones
     logic [7:0]  nibble_carry;  // every lower nibble is all ones
     logic [31:0] next_count;
+    logic        hold;          // saturated
 
     // Increment with a carry look-ahead over 4-bit groups, as no adder cells are available.
     for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
@@ -140,15 +146,27 @@
       assign next_count[4*nibble +: 4] = value ^ ({&value[2:0], &value[1:0], value[0], 1'b1} & {4{nibble_carry[nibble]}});
     end
 
+    if (counter >= FIRST_SATURATING) begin : g_saturate
+      assign hold = &count_q;
+    end else begin : g_wrap
+      assign hold = 1'b0;
+    end
+
     iag_clock_gate u_gate (
       .clk         (clk),
-      .enable      (event_q[counter] | reset),
+      .enable      (event_q[counter] | counter_write[counter] | reset),
       .test_enable (test_mode),
       .gated_clk   (counter_clk)
     );
 
     always_ff @(posedge counter_clk) begin
-      count_q <= reset ? 32'd0 : next_count;
+      if (reset) begin
+        count_q <= 32'd0;
+      end else if (counter_write[counter]) begin
+        count_q <= access_write_data;
+      end else if (!hold) begin
+        count_q <= next_count;
+      end
     end
 
     assign counts[counter] = count_q;
