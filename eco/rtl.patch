--- a/rtl/top/mussel_register_block.sv
+++ b/rtl/top/mussel_register_block.sv
@@ -40,6 +40,7 @@
 
   logic        take;
   logic        supported;
+  logic        read_only;
   logic        write_pending;
   logic [3:0]  write_index;
 
@@ -87,7 +88,9 @@
 
   // address phase
   assign take = hsel & hready & htrans[1];
-  assign supported = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & (haddr[11:2] <= 10'(ITER_COUNT));
+  assign read_only = (haddr[11:2] >= 10'(STATUS)) & (haddr[11:2] <= 10'(ITER_COUNT));
+  assign supported = (hsize == 3'd2) & (haddr[1:0] == 2'b00) & (haddr[11:2] <= 10'(ITER_COUNT))
+                     & ~(hwrite & read_only);
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
