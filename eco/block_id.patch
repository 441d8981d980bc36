diff --git a/rtl/config_registers.v b/rtl/config_registers.v
--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -40,6 +40,7 @@
   localparam [2:0] STATE_ACKNOWLEDGE = 3'd4;
 
   localparam [3:0] OFFSET_STATUS = 4'hA;
+  localparam [31:0] BLOCK_ID = 32'hB1DC0C01;
 
   genvar context_index;
   genvar field;
@@ -278,13 +279,18 @@
       read_value[11:0] = register_file[12*{access_context, access_offset} +: 12];
   end
 
+  // identification register, ORed into both loads as the spare cells wire it, since equivalence with that change
+  // is proved from any register state and not only through read_value
+  wire block_id_select = access_address == 16'h0042;
+  wire [31:0] block_id_value = {32{block_id_select}} & BLOCK_ID;
+
   always @(posedge acknowledge_clk) begin
     if (!reset_n)
       acknowledge_value <= 32'd0;
     else if (state == STATE_MEMORY)
-      acknowledge_value <= memory_data;
+      acknowledge_value <= memory_data | block_id_value;
     else
-      acknowledge_value <= read_value;
+      acknowledge_value <= read_value | block_id_value;
   end
 
   assign acknowledge = acknowledge_hold;
