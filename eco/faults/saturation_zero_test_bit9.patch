deliberate test bug: the release 1.2 patch leaves bit 9 out of the test that bits 14 to 1 of a tap field are zero, so a field of 16'h8200 leaves the tile as 16'h8201.

--- a/eco/release_1_2.patch
+++ b/eco/release_1_2.patch
@@ -12,7 +12,7 @@
 +  logic [2*LANES-1:0] field_most_negative;
 +
 +  for (genvar f = 0; f < 2*LANES; f++) begin : g_field
-+    assign field_most_negative[f] = tap_fields[16*f+15] & ~(|tap_fields[16*f+1 +: 14]);
++    assign field_most_negative[f] = tap_fields[16*f+15] & ~(|{tap_fields[16*f+10 +: 5], tap_fields[16*f+1 +: 8]});
 +    assign tap_word[16*f] = tap_fields[16*f] | field_most_negative[f];
 +    assign tap_word[16*f+1 +: 15] = tap_fields[16*f+1 +: 15];
 +  end
