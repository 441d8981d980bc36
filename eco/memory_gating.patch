diff --git a/rtl/context_switch.v b/rtl/context_switch.v
index 0e175aa..20976b0 100644
--- a/rtl/context_switch.v
+++ b/rtl/context_switch.v
@@ -253,6 +253,7 @@ module context_switch (
 
       sram_context memory (
         .clk         (clk),
+        .test_enable (scan_en),
         .enable      (memory_enable),
         .write_enable(memory_write),
         .address     (memory_address),
diff --git a/rtl/defect_tracker.v b/rtl/defect_tracker.v
index de5d102..835c603 100644
--- a/rtl/defect_tracker.v
+++ b/rtl/defect_tracker.v
@@ -294,6 +294,7 @@ module defect_tracker #(
 
   sram_tracker memory (
     .clk         (clk),
+    .test_enable (scan_en),
     .enable      (memory_enable),
     .write_enable(memory_write),
     .address     (memory_address),
diff --git a/rtl/line_buffers.v b/rtl/line_buffers.v
index 3eea422..c76acc1 100644
--- a/rtl/line_buffers.v
+++ b/rtl/line_buffers.v
@@ -78,6 +78,7 @@ module line_buffers #(
 
       sram_line_buffer memory (
         .clk          (clk),
+        .test_enable  (scan_en),
         .read_enable  (read_enable),
         .read_address (read_address),
         .read_data    (buffer_data[buffer]),
diff --git a/rtl/sram_context.v b/rtl/sram_context.v
index 6ba7de2..dd24e93 100644
--- a/rtl/sram_context.v
+++ b/rtl/sram_context.v
@@ -1,5 +1,6 @@
 module sram_context (
   input          clk,
+  input          test_enable,
   input          enable,
   input          write_enable,
   input  [7:0]   address,
@@ -7,8 +8,17 @@ module sram_context (
   output [127:0] read_data
 );
 
+  wire memory_clock;
+
+  clock_gate gate (
+    .clk        (clk),
+    .enable     (enable),
+    .test_enable(test_enable),
+    .gated_clk  (memory_clock)
+  );
+
   fakeram_256x128 memory (
-    .clk    (clk),
+    .clk    (memory_clock),
     .ce_in  (enable),
     .we_in  (write_enable),
     .addr_in(address),
diff --git a/rtl/sram_line_buffer.v b/rtl/sram_line_buffer.v
index e4d2451..7591248 100644
--- a/rtl/sram_line_buffer.v
+++ b/rtl/sram_line_buffer.v
@@ -1,5 +1,6 @@
 module sram_line_buffer (
   input         clk,
+  input         test_enable,
   input         read_enable,
   input  [6:0]  read_address,
   output [63:0] read_data,
@@ -8,12 +9,29 @@ module sram_line_buffer (
   input  [63:0] write_data
 );
 
+  wire read_clock;
+  wire write_clock;
+
+  clock_gate read_gate (
+    .clk        (clk),
+    .enable     (read_enable),
+    .test_enable(test_enable),
+    .gated_clk  (read_clock)
+  );
+
+  clock_gate write_gate (
+    .clk        (clk),
+    .enable     (write_enable),
+    .test_enable(test_enable),
+    .gated_clk  (write_clock)
+  );
+
   fakeregfile_128x64 memory (
-    .rclk     (clk),
+    .rclk     (read_clock),
     .ren_in   (read_enable),
     .raddr_in (read_address),
     .rdata_out(read_data),
-    .wclk     (clk),
+    .wclk     (write_clock),
     .wen_in   (write_enable),
     .waddr_in (write_address),
     .wdata_in (write_data),
diff --git a/rtl/sram_statistics.v b/rtl/sram_statistics.v
index 0db4e56..e19d3a3 100644
--- a/rtl/sram_statistics.v
+++ b/rtl/sram_statistics.v
@@ -1,5 +1,6 @@
 module sram_statistics (
   input         clk,
+  input         test_enable,
   input         enable,
   input         write_enable,
   input  [7:0]  address,
@@ -7,8 +8,17 @@ module sram_statistics (
   output [63:0] read_data
 );
 
+  wire memory_clock;
+
+  clock_gate gate (
+    .clk        (clk),
+    .enable     (enable),
+    .test_enable(test_enable),
+    .gated_clk  (memory_clock)
+  );
+
   fakeram_256x64 memory (
-    .clk    (clk),
+    .clk    (memory_clock),
     .ce_in  (enable),
     .we_in  (write_enable),
     .addr_in(address),
diff --git a/rtl/sram_tracker.v b/rtl/sram_tracker.v
index d750eaa..063d80a 100644
--- a/rtl/sram_tracker.v
+++ b/rtl/sram_tracker.v
@@ -1,5 +1,6 @@
 module sram_tracker (
   input         clk,
+  input         test_enable,
   input         enable,
   input         write_enable,
   input  [7:0]  address,
@@ -7,8 +8,17 @@ module sram_tracker (
   output [31:0] read_data
 );
 
+  wire memory_clock;
+
+  clock_gate gate (
+    .clk        (clk),
+    .enable     (enable),
+    .test_enable(test_enable),
+    .gated_clk  (memory_clock)
+  );
+
   fakeram7_256x32 memory (
-    .clk    (clk),
+    .clk    (memory_clock),
     .ce_in  (enable),
     .we_in  (write_enable),
     .addr_in(address),
diff --git a/rtl/statistics.v b/rtl/statistics.v
index c655397..9c48397 100644
--- a/rtl/statistics.v
+++ b/rtl/statistics.v
@@ -594,6 +594,7 @@ module statistics #(
 
   sram_statistics memory (
     .clk         (clk),
+    .test_enable (scan_en),
     .enable      (port_enable),
     .write_enable(port_write),
     .address     (port_address),
