--- a/model/dpd_model_pkg.sv
+++ b/model/dpd_model_pkg.sv
@@ -455,8 +455,8 @@
     function void adapt_entry(int tap, int entry, longint delta_i, longint delta_q);
       longint new_i;
       longint new_q;
-      new_i = wrap(table_i[tap][entry] + delta_i, 14);
-      new_q = wrap(table_q[tap][entry] + delta_q, 14);
+      new_i = sat(table_i[tap][entry] + delta_i, 14);
+      new_q = sat(table_q[tap][entry] + delta_q, 14);
       adapt_writes++;
       if (new_i != table_i[tap][entry] || new_q != table_q[tap][entry]) begin
         adapt_changes++;
--- a/rtl/dpd_table.sv
+++ b/rtl/dpd_table.sv
@@ -70,11 +70,20 @@
 
   assign host_value = entries[host_entry];
 
-  // accumulate, I and Q wrap apart
-  assign sum_lo[13:0] = ahead_lo[13:0] + update_delta_lo[13:0];
-  assign sum_lo[27:14] = ahead_lo[27:14] + update_delta_lo[27:14];
-  assign sum_hi[13:0] = ahead_hi[13:0] + update_delta_hi[13:0];
-  assign sum_hi[27:14] = ahead_hi[27:14] + update_delta_hi[27:14];
+  // accumulate, I and Q saturate apart
+  function automatic logic [13:0] add_saturate(input logic [13:0] entry, input logic [13:0] delta);
+    logic [13:0] total;
+    total = entry + delta;
+    if (entry[13] == delta[13] && total[13] != entry[13]) begin
+      total = entry[13] ? 14'h2000 : 14'h1fff;
+    end
+    return total;
+  endfunction
+
+  assign sum_lo[13:0] = add_saturate(ahead_lo[13:0], update_delta_lo[13:0]);
+  assign sum_lo[27:14] = add_saturate(ahead_lo[27:14], update_delta_lo[27:14]);
+  assign sum_hi[13:0] = add_saturate(ahead_hi[13:0], update_delta_hi[13:0]);
+  assign sum_hi[27:14] = add_saturate(ahead_hi[27:14], update_delta_hi[27:14]);
 
   // read ahead with forwarding
   // The selects come from registers set a cycle earlier, so the loop is only
