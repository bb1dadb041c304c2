--- a/rtl/dm_engine.sv
+++ b/rtl/dm_engine.sv
@@ -108,9 +108,9 @@
   // as the amplitude. Nothing else in the engine knows the level order.
   always_comb begin : level_map
     for (int position = 0; position < 4; position++) begin
-      table_counts[position] = comp_counts[7 * position +: 7];
+      table_counts[position] = comp_counts[7 * (3 - position) +: 7];
     end
-    chosen_level = chosen_position;
+    chosen_level = ~chosen_position;
   end
 
   // ==========================================================================
--- a/rtl/dm_engine_bit_fifo.sv
+++ b/rtl/dm_engine_bit_fifo.sv
@@ -129,10 +129,10 @@
 
   always_comb begin : padded_output
     for (int bit_index = 0; bit_index < 8; bit_index++) begin
-      window[7 - bit_index] = pair[5'(offset) + 5'(bit_index)] & (left > 10'(bit_index));
+      window[7 - bit_index] = ~(pair[5'(offset) + 5'(bit_index)] & (left > 10'(bit_index)));
     end
     for (int bit_index = 0; bit_index < 10; bit_index++) begin
-      head[9 - bit_index] = head_word[bit_index] & (head_length > 8'(bit_index));
+      head[9 - bit_index] = ~(head_word[bit_index] & (head_length > 8'(bit_index)));
     end
   end
 
