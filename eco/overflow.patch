--- a/rtl/dmp_staging_store.sv	2026-12-21 08:52:14.759077143 +0000
+++ b/rtl/dmp_staging_store.sv	2026-12-21 08:52:14.762851522 +0000
@@ -319,7 +319,7 @@
     for (int c = 0; c < 3; c++) begin
       dropped[c] = write[c] & ~placed[c];
       keep_lost[c] = dropped[c] & ~full[c] & |lost_offer[c];
-      finish[c] = (completes[c] & placed[c]) | (dropped[c] & ~keep_lost[c]);
+      finish[c] = completes[c];
       dropped_carrier = dropped_carrier | (dropped[c] ? 4'b0001 << channel_key[c][KEY_BITS-1 -: 2] : 4'b0000);
     end
   end
