--- a/rtl/rse_tile.sv
+++ b/rtl/rse_tile.sv
@@ -158,7 +158,17 @@
     end
   end
 
-  assign tap_word = 128'(tap_fields);
+  // SYMMETRIC SATURATION (RELEASE 1.2)
+  // A field of the tap word register that reads 16'h8000 (-32768) leaves the
+  // tile as 16'h8001 (-32767), so that every tap negates within 16 bits. The
+  // logic stands after the register, on the path to the tap_word port.
+  logic [2*LANES-1:0] field_most_negative;
+
+  for (genvar f = 0; f < 2*LANES; f++) begin : g_field
+    assign field_most_negative[f] = tap_fields[16*f+15] & ~(|tap_fields[16*f+1 +: 14]);
+    assign tap_word[16*f] = tap_fields[16*f] | field_most_negative[f];
+    assign tap_word[16*f+1 +: 15] = tap_fields[16*f+1 +: 15];
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
