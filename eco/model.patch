--- a/model/dstt_model_pkg.sv
+++ b/model/dstt_model_pkg.sv
@@ -353,6 +353,17 @@
     return (length + 63) / 64;
   endfunction
 
+  // Lowest free count since the last FREE_CELLS_MIN write or core reset
+  localparam int FREE_CELLS_MIN_RESET = CELLS;
+
+  // Step FREE_CELLS_MIN by one cycle's free count. A write loads the count and ignores its data.
+  function automatic int free_cells_min_next(int minimum, int free_count, bit write);
+    if (write) begin
+      return free_count;
+    end
+    return (free_count < minimum) ? free_count : minimum;
+  endfunction
+
   // Counters
 
   class top_counters;
