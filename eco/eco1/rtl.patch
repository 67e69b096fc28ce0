--- a/rtl/dfe_lane.sv
+++ b/rtl/dfe_lane.sv
@@ -473,6 +473,41 @@
         change_q = 9'(new_q) - 9'(old_q);
     end
 
+    // From the second sweep a soft refresh applies half the change, rounded toward zero, and the
+    // cancellation takes exactly the change that is written. The change registers keep the whole change with
+    // a flag that says whether its refresh was damped, and the halving is done where the cancellation reads
+    // them, so that it stays off the path from the subtractor into the change registers.
+    //
+    // The written symbol is then the midpoint (new + old + r) >>> 1 of new and old, rounded toward old:
+    // r = 1 when new < old. dfe_midpoint finds r from old and the sign of delta rather than from new, so that
+    // it is ready long before new, and one adder with r as its carry in stands between new and the written
+    // symbol. A row without taps inside the frame keeps its symbols: new is then old, and so is the midpoint.
+    logic              damp;
+    logic signed [7:0] midpoint_i;
+    logic signed [7:0] midpoint_q;
+    logic signed [7:0] written_i;
+    logic signed [7:0] written_q;
+
+    (* keep_hierarchy *) dfe_midpoint u_midpoint_i (
+        .symbol   (new_i),
+        .old      (old_i),
+        .falling  (delta_i[11]),
+        .dense    (qam16),
+        .midpoint (midpoint_i)
+    );
+
+    (* keep_hierarchy *) dfe_midpoint u_midpoint_q (
+        .symbol   (new_q),
+        .old      (old_q),
+        .falling  (delta_q[11]),
+        .dense    (qam16),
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
@@ -500,7 +535,7 @@
 
     always_ff @(posedge clk) begin
         soft_value <= {soft_q, soft_i};
-        new_symbol <= {new_q, new_i};
+        new_symbol <= {written_q, written_i};
         write_column <= refresh_column;
     end
 
@@ -519,11 +554,12 @@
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
@@ -533,7 +569,7 @@
         );
 
         always_ff @(posedge change_clk) begin
-            stored <= {change_q, change_i};
+            stored <= {damp, change_q, change_i};
         end
 
         assign change[column] = stored;
@@ -562,11 +598,27 @@
     // fetch the symbol change
     logic [INDEX_BITS-1:0] can_index;
     logic [17:0]           dx_word;
+    logic [17:0]           read_halved;
+    logic [17:0]           read_applied;
 
     assign can_index = column_index(can_column_q[2]);
 
+    // the change that the entry's refresh applied: its halved change where the refresh was damped, which
+    // selects at the end, since the flag comes through the read multiplexer as late as the change
+    (* keep_hierarchy *) dfe_change_half u_change_half (
+        .change (change[can_index][17:0]),
+        .halved (read_halved)
+    );
+
+    (* keep_hierarchy *) dfe_change_read u_change_read (
+        .change  (change[can_index][17:0]),
+        .halved  (read_halved),
+        .damped  (change[can_index][18]),
+        .applied (read_applied)
+    );
+
     always_ff @(posedge clk) begin
-        dx_word <= change[can_index];
+        dx_word <= read_applied;
     end
 
     // form the operand sums and take the slot's coefficient
@@ -656,3 +708,4 @@
     assign can_saturated = can_write_valid & write_saturated;
 
 endmodule
+
--- /dev/null
+++ b/rtl/dfe_change_half.sv
@@ -0,0 +1,27 @@
+// Half of each 9-bit part of a change-buffer entry, rounded toward zero. A module of its own, so that synthesis
+// of the revision keeps the read multiplexer's output as one net in front of the halving.
+(* keep_hierarchy *)
+module dfe_change_half (
+    input  logic [17:0] change,
+    output logic [17:0] halved
+);
+
+    // (value + sign) >>> 1: bit k takes bit k + 1 of the value, inverted where the value is negative and its
+    // bits 0 to k are all ones (low_bits(k) marks them). Each such AND is written whole, so that it maps to a tree rather than a ripple:
+    // the read multiplexer's output, which feeds it, arrives late in the cycle.
+    function automatic logic [7:0] low_bits(input int count);
+        return 8'((9'd2 << count) - 9'd1);
+    endfunction
+
+    function automatic logic [8:0] halve(input logic [8:0] value);
+        logic [8:0] result;
+        for (int bit_index = 0; bit_index < 8; bit_index++) begin
+            result[bit_index] = value[bit_index + 1] ^ (value[8] & (&(value[7:0] | ~low_bits(bit_index))));
+        end
+        result[8] = value[8] & ~(&value[7:0]);
+        return result;
+    endfunction
+
+    assign halved = {halve(change[17:9]), halve(change[8:0])};
+
+endmodule
--- /dev/null
+++ b/rtl/dfe_change_read.sv
@@ -0,0 +1,15 @@
+// The change that an entry of the change buffer applied: its halved change where the entry's refresh was damped,
+// else the whole change. A module of its own, so that synthesis of the revision keeps the flag as the select of
+// one multiplexer at the end, rather than folding it into the halving's carry, and keeps the read multiplexer's
+// output as one net.
+(* keep_hierarchy *)
+module dfe_change_read (
+    input  logic [17:0] change,
+    input  logic [17:0] halved,
+    input  logic        damped,
+    output logic [17:0] applied
+);
+
+    assign applied = damped ? halved : change;
+
+endmodule
--- /dev/null
+++ b/rtl/dfe_midpoint.sv
@@ -0,0 +1,72 @@
+// Midpoint of a soft refresh's new symbol and the old one, rounded toward the old one
+// symbol is the new symbol of a soft refresh: old + delta clamped to [-L, L], with L = 96 at 16-QAM (dense) and
+// 32 at 4-QAM, and falling is the sign of delta. The midpoint is (symbol + old + r) >>> 1, with r = 1 when symbol
+// lies below old, so that an odd sum is rounded down when the symbol rises and up when it falls. r follows from
+// old and falling alone: symbol is below old when old exceeds L, never when old is at or below -L, and in between
+// exactly when delta is negative, so that it is ready long before symbol. A module of its own, so that synthesis of
+// the revision keeps it apart from the logic around it.
+(* keep_hierarchy *)
+module dfe_midpoint (
+    input  logic signed [7:0] symbol,
+    input  logic signed [7:0] old,
+    input  logic              falling,
+    input  logic              dense,
+    output logic signed [7:0] midpoint
+);
+
+    logic signed [8:0] limit;
+    logic              lower;
+    logic [8:0]        first;
+    logic [8:0]        second;
+    logic [9:0]        generate_0;
+    logic [9:0]        propagate_0;
+    logic [9:0]        generate_1;
+    logic [9:0]        propagate_1;
+    logic [9:0]        generate_2;
+    logic [9:0]        propagate_2;
+    logic [9:0]        generate_3;
+    logic [9:0]        propagate_3;
+    logic [9:0]        carry;
+    logic [8:0]        total;
+
+    assign limit = dense ? 9'sd96 : 9'sd32;
+    assign lower = (9'(old) > limit) || ((9'(old) > -limit) && falling);
+
+    // total = symbol + old + lower in nine bits, as a parallel-prefix (Kogge-Stone) adder: position 0 is the
+    // carry in, position i + 1 bit i of the sum, so that the symbol, which arrives last, passes four levels of
+    // carry logic rather than a ripple through nine
+    assign first = 9'(symbol);
+    assign second = 9'(old);
+    assign generate_0 = {first & second, lower};
+    assign propagate_0 = {first ^ second, 1'b0};
+
+    always_comb begin
+        generate_1 = generate_0;
+        propagate_1 = propagate_0;
+        for (int i = 1; i < 10; i++) begin
+            generate_1[i] = generate_0[i] | (propagate_0[i] & generate_0[i - 1]);
+            propagate_1[i] = propagate_0[i] & propagate_0[i - 1];
+        end
+        generate_2 = generate_1;
+        propagate_2 = propagate_1;
+        for (int i = 2; i < 10; i++) begin
+            generate_2[i] = generate_1[i] | (propagate_1[i] & generate_1[i - 2]);
+            propagate_2[i] = propagate_1[i] & propagate_1[i - 2];
+        end
+        generate_3 = generate_2;
+        propagate_3 = propagate_2;
+        for (int i = 4; i < 10; i++) begin
+            generate_3[i] = generate_2[i] | (propagate_2[i] & generate_2[i - 4]);
+            propagate_3[i] = propagate_2[i] & propagate_2[i - 4];
+        end
+        carry = generate_3;
+        for (int i = 8; i < 10; i++) begin
+            carry[i] = generate_3[i] | (propagate_3[i] & generate_3[i - 8]);
+        end
+    end
+
+    // bit i of the sum is its propagate bit with the carry out of the positions below it
+    assign total = propagate_0[9:1] ^ carry[8:0];
+    assign midpoint = total[8:1];
+
+endmodule
