--- a/rtl/dfe_lane.sv
+++ b/rtl/dfe_lane.sv
@@ -473,6 +473,47 @@
         change_q = 9'(new_q) - 9'(old_q);
     end
 
+    // Halve a change, rounded toward zero
+    function automatic logic signed [8:0] halve(input logic signed [8:0] change);
+        logic signed [8:0] biased;
+        biased = change + {8'd0, change[8]};
+        return biased >>> 1;
+    endfunction
+
+    // Take the midpoint of two symbols, rounded up when the symbol falls
+    function automatic logic signed [7:0] midpoint(input logic signed [7:0] target, input logic signed [7:0] old,
+                                                   input logic falling);
+        logic signed [8:0] total;
+        total = 9'(target) + 9'(old) + {8'd0, falling};
+        return total[8:1];
+    endfunction
+
+    // From the second sweep a soft refresh applies half the change, and the
+    // cancellation takes exactly the change that is written. The symbol is
+    // formed from new and old, not from the halved change, to keep the
+    // halving off the path into new_symbol.
+    logic              damp;
+    logic signed [8:0] applied_i;
+    logic signed [8:0] applied_q;
+    logic signed [7:0] written_i;
+    logic signed [7:0] written_q;
+
+    assign damp = soft_mode & param_sweep;
+
+    always_comb begin
+        if (damp) begin
+            applied_i = halve(change_i);
+            applied_q = halve(change_q);
+            written_i = midpoint(new_i, old_i, change_i[8]);
+            written_q = midpoint(new_q, old_q, change_q[8]);
+        end else begin
+            applied_i = change_i;
+            applied_q = change_q;
+            written_i = new_i;
+            written_q = new_q;
+        end
+    end
+
     logic [INDEX_BITS-1:0] refresh_index;
     logic [4:0]            refresh_column;
     logic                  refresh_valid;
@@ -500,7 +541,7 @@
 
     always_ff @(posedge clk) begin
         soft_value <= {soft_q, soft_i};
-        new_symbol <= {new_q, new_i};
+        new_symbol <= {written_q, written_i};
         write_column <= refresh_column;
     end
 
@@ -533,7 +574,7 @@
         );
 
         always_ff @(posedge change_clk) begin
-            stored <= {change_q, change_i};
+            stored <= {applied_q, applied_i};
         end
 
         assign change[column] = stored;
