--- a/rtl/csp_gather.sv
+++ b/rtl/csp_gather.sv
@@ -867,17 +867,25 @@
 
   logic [SET_BITS-1:0] next_set;
 
+  (* keep *) logic [SET_BITS-1:0] held_set;
+  (* keep *) logic [SET_BITS-1:0] refill_set;
+  (* keep *) logic [SET_BITS-1:0] note_set;
+
+  assign held_set   = set_of(held_shader[held_read], hash_key);
+  assign refill_set = set_of(refill_insert_shader, hash_key);
+  assign note_set   = set_of(note_shader, hash_key);
+
   always_comb begin
     if (held_go) begin
-      next_set = set_of(held_shader[held_read], hash_key);
+      next_set = held_set;
     end else if (issue_go) begin
       next_set = want_bin[BIN_BITS-1:2];
     end else if (pop_go) begin
       next_set = pop_bin[BIN_BITS-1:2];
     end else if (refill_go) begin
-      next_set = set_of(refill_insert_shader, hash_key);
+      next_set = refill_set;
     end else begin
-      next_set = set_of(note_shader, hash_key);
+      next_set = note_set;
     end
   end
 
