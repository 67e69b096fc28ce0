--- a/rtl/dfe_lane.sv
+++ b/rtl/dfe_lane.sv
@@ -473,6 +473,36 @@
         change_q = 9'(new_q) - 9'(old_q);
     end
 
+    // From the second sweep a soft refresh applies half the change, rounded toward zero, and the
+    // cancellation takes exactly the change that is written. The symbol is formed from new and old, not
+    // from the halved change. The change registers keep the whole change with a flag that says whether its
+    // refresh was damped, and the halving is done where the cancellation reads them, so that it stays off
+    // the path from the subtractor into the change registers.
+    //
+    // The written symbol is the midpoint of new and old, rounded down when the symbol rises and up when it
+    // falls, formed beside the subtractor from new and old.
+    logic              damp;
+    logic signed [7:0] midpoint_i;
+    logic signed [7:0] midpoint_q;
+    logic signed [7:0] written_i;
+    logic signed [7:0] written_q;
+
+    (* keep_hierarchy *) dfe_midpoint u_midpoint_i (
+        .first    (new_i),
+        .second   (old_i),
+        .midpoint (midpoint_i)
+    );
+
+    (* keep_hierarchy *) dfe_midpoint u_midpoint_q (
+        .first    (new_q),
+        .second   (old_q),
+        .midpoint (midpoint_q)
+    );
+
+    assign damp = soft_mode & param_sweep;
+    assign written_i = damp ? midpoint_i : new_i;
+    assign written_q = damp ? midpoint_q : new_q;
+
     logic [INDEX_BITS-1:0] refresh_index;
     logic [4:0]            refresh_column;
     logic                  refresh_valid;
@@ -500,7 +530,7 @@
 
     always_ff @(posedge clk) begin
         soft_value <= {soft_q, soft_i};
-        new_symbol <= {new_q, new_i};
+        new_symbol <= {written_q, written_i};
         write_column <= refresh_column;
     end
 
@@ -519,11 +549,12 @@
     // this row's last combine slot both use the smallest-delay tap, so they
     // visit the columns in the same order, and the cancel slot starts first.
     // Each entry is read at least nine cycles before it is overwritten.
-    logic [17:0] change [COLUMNS];
+    // Bit 18 of an entry says whether its refresh was damped.
+    logic [18:0] change [COLUMNS];
 
     for (genvar column = 0; column < COLUMNS; column++) begin : g_change
         logic        change_clk;
-        logic [17:0] stored;
+        logic [18:0] stored;
 
         dfe_clock_gate u_gate (
             .clk         (clk),
@@ -533,7 +564,7 @@
         );
 
         always_ff @(posedge change_clk) begin
-            stored <= {change_q, change_i};
+            stored <= {damp, change_q, change_i};
         end
 
         assign change[column] = stored;
@@ -562,11 +593,19 @@
     // fetch the symbol change
     logic [INDEX_BITS-1:0] can_index;
     logic [17:0]           dx_word;
+    logic [17:0]           read_applied;
 
     assign can_index = column_index(can_column_q[2]);
 
+    // the change that the entry's refresh applied
+    (* keep_hierarchy *) dfe_change_read u_change_read (
+        .change  (change[can_index][17:0]),
+        .damped  (change[can_index][18]),
+        .applied (read_applied)
+    );
+
     always_ff @(posedge clk) begin
-        dx_word <= change[can_index];
+        dx_word <= read_applied;
     end
 
     // form the operand sums and take the slot's coefficient
@@ -656,3 +695,4 @@
     assign can_saturated = can_write_valid & write_saturated;
 
 endmodule
+
--- /dev/null
+++ b/rtl/dfe_change_read.sv
@@ -0,0 +1,27 @@
+// The change that an entry of the change buffer applied: half the stored change, rounded toward zero, where
+// the entry's refresh was damped. A module of its own, so that synthesis of the revision keeps the read
+// multiplexer's output as one net in front of the halving.
+(* keep_hierarchy *)
+module dfe_change_read (
+    input  logic [17:0] change,
+    input  logic        damped,
+    output logic [17:0] applied
+);
+
+    // (value + sign) >>> 1, with the sign carried up bit by bit: the read has time for a ripple, and it
+    // takes fewer cells than the prefix adder that synthesis maps an addition to
+    function automatic logic [8:0] halve(input logic [8:0] value);
+        logic [8:0] result;
+        logic       carry;
+        carry = value[8];
+        for (int bit_index = 0; bit_index < 8; bit_index++) begin
+            carry = carry & value[bit_index];
+            result[bit_index] = value[bit_index + 1] ^ carry;
+        end
+        result[8] = value[8] & ~carry;
+        return result;
+    endfunction
+
+    assign applied = damped ? {halve(change[17:9]), halve(change[8:0])} : change;
+
+endmodule
--- /dev/null
+++ b/rtl/dfe_midpoint.sv
@@ -0,0 +1,22 @@
+// Midpoint of two 8-bit symbols, rounded toward the second
+// The sum is rounded down when the first is at least the second and up when it is below. A module of its own,
+// so that synthesis of the revision keeps it apart from the logic around it: the rounding takes its own
+// comparison of the two symbols rather than the sign of the lane's subtractor, which is that stage's latest
+// net and drives the change buffer.
+(* keep_hierarchy *)
+module dfe_midpoint (
+    input  logic signed [7:0] first,
+    input  logic signed [7:0] second,
+    output logic signed [7:0] midpoint
+);
+
+    logic signed [8:0] total;
+    logic signed [7:0] down;
+    logic signed [7:0] up;
+
+    assign total = 9'(first) + 9'(second);
+    assign down = total[8:1];
+    assign up = total[8:1] + 8'(total[0]);
+    assign midpoint = (first < second) ? up : down;
+
+endmodule
