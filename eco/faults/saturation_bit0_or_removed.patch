deliberate test bug: the release 1.2 patch leaves bit 0 of every tap field as the register holds it, so a field of 16'h8000 leaves the tile unchanged.

--- a/eco/release_1_2.patch
+++ b/eco/release_1_2.patch
@@ -13,7 +13,7 @@
 +
 +  for (genvar f = 0; f < 2*LANES; f++) begin : g_field
 +    assign field_most_negative[f] = tap_fields[16*f+15] & ~(|tap_fields[16*f+1 +: 14]);
-+    assign tap_word[16*f] = tap_fields[16*f] | field_most_negative[f];
++    assign tap_word[16*f] = tap_fields[16*f];
 +    assign tap_word[16*f+1 +: 15] = tap_fields[16*f+1 +: 15];
 +  end
  
