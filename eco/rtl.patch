--- a/rtl/csp_config.sv
+++ b/rtl/csp_config.sv
@@ -1,5 +1,7 @@
 // Configuration registers set by in-band packets on the suspend port.
-module csp_config (
+module csp_config #(
+  parameter int NUM_BINS = 16
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        config_valid,
@@ -15,6 +17,7 @@
   localparam logic [1:0] SELECT_KEY  = 2'd0;
   localparam logic [1:0] SELECT_BASE = 2'd1;
   localparam logic [1:0] SELECT_AGE  = 2'd2;
+  localparam int         SET_BITS    = $clog2(NUM_BINS / 4);
 
   logic        rst_local_n;
   logic [31:7] pending_base;
@@ -23,6 +26,18 @@
     rst_local_n <= rst_n;
   end
 
+  // HASH KEY AND SHIFT
+  // The set hash is linear in the key, so the key's share of the set is
+  // folded here once, when the packet is taken. hash_key then holds that
+  // share in its low bits and the shift in bits 9:8.
+  logic [1:0]  key_shift;
+  logic [15:0] key_shifted;
+  logic [7:0]  key_folded;
+
+  assign key_shift   = config_value[17:16];
+  assign key_shifted = config_value[15:0] >> key_shift;
+  assign key_folded  = key_shifted[7:0] ^ key_shifted[15:8];
+
   // A new spill base waits until the ring is empty and nothing is in flight,
   // because refills still read the rays spilled at the old base.
   always_ff @(posedge clk) begin
@@ -37,7 +52,7 @@
         spill_base_pending <= 1'b0;
       end
       if (config_valid && (config_select == SELECT_KEY)) begin
-        hash_key <= config_value[15:0];
+        hash_key <= {6'd0, key_shift, 8'(key_folded[SET_BITS-1:0])};
       end
       if (config_valid && (config_select == SELECT_BASE)) begin
         spill_base_pending <= 1'b1;
--- a/rtl/csp_gather.sv
+++ b/rtl/csp_gather.sv
@@ -64,6 +64,7 @@
   localparam int SETS        = NUM_BINS / 4;
   localparam int SET_BITS    = $clog2(SETS);
   localparam int BIN_BITS    = $clog2(NUM_BINS);
+
   localparam int GROUPS      = (SETS + 3) / 4;     // second level of the pop search
   localparam int WAVE_QUEUE  = 2;                  // entries of the resume wave queue
   localparam int WRITE_QUEUE = 4;                  // link writes waiting per pair
@@ -71,6 +72,11 @@
   // it, so one compare covers both issue rules.
   localparam int RIPE_TOTAL  = 32;
 
+  // The set is the low bits of the fold, so the set count must be a power of two
+  if ((SETS & (SETS - 1)) != 0) begin : g_set_count
+    $error("NUM_BINS is %0d, but NUM_BINS/4 must be a power of two (16 or 32 bins)", NUM_BINS);
+  end
+
   logic rst_local_n;
 
   always_ff @(posedge clk) begin
@@ -161,12 +167,14 @@
     return result;
   endfunction
 
+  // hash_key holds the key's folded share of the set in its low bits and the
+  // shift in bits 9:8 (see csp_config).
   function automatic logic [SET_BITS-1:0] set_of(input logic [15:0] shader, input logic [15:0] key);
-    logic [15:0] keyed;
+    logic [15:0] shifted;
     logic [7:0]  folded;
-    keyed  = shader ^ key;
-    folded = keyed[7:0] ^ keyed[15:8];
-    return SET_BITS'(folded % 8'(SETS));
+    shifted = shader >> key[9:8];
+    folded  = shifted[7:0] ^ shifted[15:8];
+    return folded[SET_BITS-1:0] ^ key[SET_BITS-1:0];
   endfunction
 
   // PIPELINE REGISTERS
@@ -867,17 +875,30 @@
 
   logic [SET_BITS-1:0] next_set;
 
+  // The set of each insert source is a net of its own, kept through
+  // synthesis. The op selection below arrives late, so the ECO that brought
+  // the hash shift rewires these nets ahead of it and leaves it as it was.
+  (* keep *) logic [15:0]         held_source;
+  (* keep *) logic [SET_BITS-1:0] held_set;
+  (* keep *) logic [SET_BITS-1:0] refill_set;
+  (* keep *) logic [SET_BITS-1:0] note_set;
+
+  assign held_source = held_shader[held_read];
+  assign held_set    = set_of(held_source, hash_key);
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
 
--- a/rtl/fafe_csp.sv
+++ b/rtl/fafe_csp.sv
@@ -266,7 +266,7 @@
     .config_value     (config_value)
   );
 
-  csp_config u_config (
+  csp_config #(.NUM_BINS(NUM_BINS)) u_config (
     .clk                (clk_core),
     .rst_n              (rst_n),
     .config_valid       (config_valid),
