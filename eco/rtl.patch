--- a/rtl/rdm_core.sv
+++ b/rtl/rdm_core.sv
@@ -247,12 +247,14 @@
     .ram_dout     (ring_dout)
   );
 
+  // An abort in the same cycle as the start wins, because the sequencer has
+  // already dropped the slot that asked for the search.
   rdm_search u_search (
     .clk          (clk),
     .rst_n        (rst_dp_n),
     .hold         (hold_copy[1]),
     .test_mode    (test_mode),
-    .start        (search_start),
+    .start        (search_start & ~search_abort),
     .abort        (search_abort),
     .window_base  (window_base),
     .pn_seed      (pn_seed),
