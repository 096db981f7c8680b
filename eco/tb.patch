--- a/tb/csp_ref_model.sv
+++ b/tb/csp_ref_model.sv
@@ -9,6 +9,7 @@
   localparam int RING_BYTES    = RING_ENTRIES * ENTRY_BYTES;
   localparam int LATENCY_LIMIT = 9;
   localparam int WAVE_BEATS    = 32;
+  localparam int HASH_PACKET_DELAY = 1;  // cycles from a select 0 packet to the first notification it hashes
 
   typedef enum {RAY_FILLING, RAY_WAITING, RAY_READY, RAY_SPILLED} ray_state_e;
 
@@ -27,9 +28,9 @@
     return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
   endfunction
 
-  function automatic int set_of(input bit [15:0] shader, input bit [15:0] key);
+  function automatic int set_of(input bit [15:0] shader, input bit [15:0] key, input bit [1:0] shift = 2'd0);
     bit [15:0] hashed;
-    hashed = shader ^ key;
+    hashed = (shader ^ key) >> shift;
     return int'(hashed[7:0] ^ hashed[15:8]) % SETS;
   endfunction
 
@@ -68,6 +69,7 @@
     bit         skipped_by_spill;// a younger ray of its list spilled first, so it must resume
     bit [31:0]  entry_addr;
     longint     notify_cycle;
+    longint     bin;             // tag order of its bin while the bins are followed, else -1
 
     function new(int id, bit [7:0] wave, bit [4:0] lane, bit [15:0] mask);
       this.id = id;
@@ -77,6 +79,7 @@
       this.groups = live_groups(mask);
       this.state = RAY_FILLING;
       this.slot = -1;
+      this.bin = -1;
       foreach (regs[i]) regs[i] = '0;
     endfunction
 
@@ -127,6 +130,7 @@
   class csp_wave_expect;
     bit [15:0] shader;
     int        count [4];
+    int        bin;              // set*4+way where the bins are followed, else -1
   endclass
 
   // RING ENTRY WHILE ITS WRITE BEATS ARRIVE
@@ -199,6 +203,10 @@
 
     // configuration
     bit [15:0]   hash_key;
+    bit [1:0]    hash_shift;
+    bit [15:0]   hash_key_before;        // setting of the notifications in the packet's own cycle
+    bit [1:0]    hash_shift_before;
+    longint      hash_packet_cycle;
     bit [15:0]   age_limit;
     bit [31:0]   base_active;
     bit [31:0]   base_pending;
@@ -225,6 +233,20 @@
     int          rp_beat;
     int          outstanding_reads;
     bit          rewrite_expected [bit [31:0]];
+    int          refill_pair;            // pair that every refill must take, -1 where any may
+
+    // gather bins, followed only while bins_followed is set
+    bit          bins_followed;
+    bit          way_used [SETS][4];
+    bit [15:0]   way_tag [SETS][4];
+    int          way_count [SETS][4][4];
+    longint      way_tagged [SETS][4];   // tag order, the lowest is evicted first
+    longint      tag_sequence;
+    bit [15:0]   evicted_waves [$];      // shader of every eviction wave still due, in order
+    int          set_shaders [int];      // set*65536+shader: shaders inserted into each set
+    int          bin_evictions;
+    int          bin_hits;               // inserts that found a bin of their shader
+    int          bin_opened;             // inserts that tagged a way
 
     // statistics
     int          stat_rays;
@@ -246,6 +268,7 @@
       check_rate = 0;
       check_latency = 0;
       strict_waves = 0;
+      refill_pair = -1;
       max_latency = 0;
       max_resume_wave_cycles = 0;
       max_suspend_wave_cycles = 0;
@@ -278,6 +301,12 @@
       quad_count = 0;
       sus_beats = 0;
       hash_key = 16'd0;
+      hash_shift = 2'd0;
+      hash_key_before = 16'd0;
+      hash_shift_before = 2'd0;
+      hash_packet_cycle = -1;
+      bins_followed = 0;
+      evicted_waves.delete();
       age_limit = 16'd1024;
       base_active = 32'd0;
       base_pending = 32'd0;
@@ -372,13 +401,22 @@
       bit [31:0] value;
       value = data[63:32];
       case (data[1:0])
-        2'd0: hash_key = value[15:0];
+        2'd0: begin
+          hash_key_before = hash_key;
+          hash_shift_before = hash_shift;
+          hash_packet_cycle = now;
+          hash_key = value[15:0];
+          hash_shift = value[17:16];
+        end
         2'd1: begin
           base_pending = {value[31:7], 7'd0};
           base_change = (base_pending != base_active);
           if (base_change && rays_in_ring() > 0) base_changes_with_rays++;
         end
-        2'd2: age_limit = value[15:0];
+        2'd2: begin
+          age_limit = value[15:0];
+          if (bins_followed && age_limit != 0) age_out_bins();
+        end
         default: ;
       endcase
     endfunction
@@ -534,6 +572,7 @@
       ray.notify_cycle = cycle;
       lists[4*int'(shader) + slot / 128].push_back(ray.id);
       stat_taken++;
+      if (bins_followed) ray.bin = bin_insert(shader, slot / 128);
     endfunction
 
     // RESUME WAVE HEADER ACCEPTED
@@ -553,6 +592,10 @@
       if (count == 0 || count > 32) error($sformatf("res_wave_count %0d out of 1..32", count));
       if (groups == 4'b0000) error("res_wave_groups is zero");
       waves.push_back(w);
+      if (evicted_waves.size() > 0) begin
+        if (shader != evicted_waves[0]) error($sformatf("wave of shader %0h, the evicted bin of shader %0h was due first", shader, evicted_waves[0]));
+        else void'(evicted_waves.pop_front());
+      end
       last_wave_cycle[int'(shader)] = cycle;
       stat_waves++;
     endfunction
@@ -582,7 +625,8 @@
 
     // Takes a notified ray off its list. A list pop and a wave take are seen at
     // different delays, so a younger ray may be seen first; the older ones are
-    // then marked and must leave the other way.
+    // then marked and must leave the other way. Older rays that the followed
+    // bins put in another bin of the same shader are left alone.
     function void take_from_list(csp_ray ray, bit by_wave);
       int key;
       int pos;
@@ -595,9 +639,11 @@
         error($sformatf("%s not found in the list of shader %0h pair %0d", ray.name(), ray.shader, ray.slot / 128));
         return;
       end
-      for (int i = 0; i < pos; i++) begin
+      lists[key].delete(pos);
+      for (int i = pos - 1; i >= 0; i--) begin
         csp_ray older;
-        older = rays[lists[key][0]];
+        older = rays[lists[key][i]];
+        if (older.bin != ray.bin) continue;
         if (by_wave) begin
           if (older.skipped_by_spill) error($sformatf("%s was passed by both a wave and a spill pop", older.name()));
           older.skipped_by_wave = 1;
@@ -605,9 +651,8 @@
           if (older.skipped_by_wave) error($sformatf("%s was passed by both a wave and a spill pop", older.name()));
           older.skipped_by_spill = 1;
         end
-        void'(lists[key].pop_front());
+        lists[key].delete(i);
       end
-      void'(lists[key].pop_front());
     endfunction
 
     // RESUME BEAT ACCEPTED
@@ -718,6 +763,8 @@
           take_from_list(ray, 1);
         end
       end else begin
+        if (refill_pair >= 0 && p != refill_pair)
+          error($sformatf("refilled %s resumed in lane %0d, pair %0d had the most free slots", ray.name(), p, refill_pair));
         remove_from_refilled(ray);
         stat_refilled_resumed++;
       end
@@ -738,8 +785,22 @@
       for (int p = 0; p < 4; p++) if (w.lane_count[p] > 8) error($sformatf("wave takes %0d rays of pair %0d", w.lane_count[p], p));
       if (strict_waves) begin
         int match;
+        bit exact;
         match = -1;
-        foreach (expects[i]) if (match < 0 && expects[i].shader == w.shader) match = i;
+        exact = 0;
+        // One shader can hold bins in two sets after a hash key change, and
+        // their waves come in any order. The first wave due from each bin is
+        // a candidate, and one with the same counts is taken before the rest.
+        foreach (expects[i]) begin
+          bit behind;
+          behind = 0;
+          for (int j = 0; j < i; j++) if (expects[j].shader == w.shader && expects[j].bin == expects[i].bin) behind = 1;
+          if (!exact && !behind && expects[i].shader == w.shader) begin
+            exact = (expects[i].count[0] == w.lane_count[0] && expects[i].count[1] == w.lane_count[1] &&
+                     expects[i].count[2] == w.lane_count[2] && expects[i].count[3] == w.lane_count[3]);
+            if (match < 0 || exact) match = i;
+          end
+        end
         if (match < 0) begin
           error($sformatf("unexpected wave of shader %0h (%0d/%0d/%0d/%0d)", w.shader, w.lane_count[0], w.lane_count[1], w.lane_count[2], w.lane_count[3]));
         end else begin
@@ -913,6 +974,7 @@
       if (ray.in_wave) error($sformatf("%s spilled while in a resume wave", ray.name()));
       case (ray.state)
         RAY_READY: begin
+          if (bins_followed) error($sformatf("%s spilled while the bins are followed", ray.name()));
           if (!ray.refilled) begin
             if (ray.skipped_by_wave) begin
               // older ray that a wave passed: expected here
@@ -983,6 +1045,7 @@
         rp_addr = next_entry(entry);
       end
       if (!ray.refill_seen) begin
+        if (bins_followed) error($sformatf("%s refilled while the bins are followed", ray.name()));
         ray.refill_seen = 1;
         refilled_rays[int'(ray.shader)].push_back(ray.id);
       end
@@ -1018,11 +1081,96 @@
       return text;
     endfunction
 
+    // GATHER BINS
+    // The bins are followed from empty while every insert is a notification
+    // and no bin ages out or fills, so the bench must hold age-out off and
+    // keep spill and refill away meanwhile. Each eviction and the age-out
+    // that ends the following are expected as waves.
+    function void follow_bins();
+      foreach (way_used[s, w]) begin
+        way_used[s][w] = 0;
+        for (int p = 0; p < PAIRS; p++) way_count[s][w][p] = 0;
+      end
+      tag_sequence = 0;
+      set_shaders.delete();
+      bin_evictions = 0;
+      bin_hits = 0;
+      bin_opened = 0;
+      bins_followed = 1;
+    endfunction
+
+    function void expect_bin_waves(int set, int way, bit evicted);
+      int left [4];
+      for (int p = 0; p < PAIRS; p++) left[p] = way_count[set][way][p];
+      while (left[0] + left[1] + left[2] + left[3] > 0) begin
+        int take [4];
+        for (int p = 0; p < PAIRS; p++) begin
+          take[p] = left[p] > 8 ? 8 : left[p];
+          left[p] -= take[p];
+        end
+        expect_wave(way_tag[set][way], take[0], take[1], take[2], take[3], 4 * set + way);
+        if (evicted) evicted_waves.push_back(way_tag[set][way]);
+      end
+      way_used[set][way] = 0;
+      for (int p = 0; p < PAIRS; p++) way_count[set][way][p] = 0;
+    endfunction
+
+    // A notification taken HASH_PACKET_DELAY cycles or more after a select 0
+    // packet is hashed with the packet's setting, an earlier one with the
+    // setting before it.
+    function int insert_set(bit [15:0] shader);
+      if (now < hash_packet_cycle + HASH_PACKET_DELAY) return set_of(shader, hash_key_before, hash_shift_before);
+      return set_of(shader, hash_key, hash_shift);
+    endfunction
+
+    function longint bin_insert(bit [15:0] shader, int pair);
+      int set;
+      int way;
+      int total;
+      set = insert_set(shader);
+      way = -1;
+      for (int w = 0; w < 4; w++) if (way_used[set][w] && way_tag[set][w] == shader) way = w;
+      if (way < 0) for (int w = 3; w >= 0; w--) if (!way_used[set][w]) way = w;
+      if (way < 0) begin
+        way = 0;
+        for (int w = 1; w < 4; w++) if (way_tagged[set][w] < way_tagged[set][way]) way = w;
+        expect_bin_waves(set, way, 1);
+        bin_evictions++;
+      end
+      if (!way_used[set][way]) begin
+        way_used[set][way] = 1;
+        way_tag[set][way] = shader;
+        way_tagged[set][way] = tag_sequence++;
+        bin_opened++;
+      end else begin
+        bin_hits++;
+      end
+      way_count[set][way][pair]++;
+      set_shaders[65536 * set + int'(shader)] = 1;
+      total = 0;
+      for (int p = 0; p < PAIRS; p++) total += way_count[set][way][p];
+      if (total >= 32 || (way_count[set][way][0] >= 8 && way_count[set][way][1] >= 8 && way_count[set][way][2] >= 8 && way_count[set][way][3] >= 8))
+        error($sformatf("stimulus: bin of shader %0h reached an issue trigger while the bins are followed", shader));
+      return way_tagged[set][way];
+    endfunction
+
+    function int shaders_in_set(int set);
+      int n = 0;
+      foreach (set_shaders[key]) if (key / 65536 == set) n++;
+      return n;
+    endfunction
+
+    function void age_out_bins();
+      foreach (way_used[s, w]) if (way_used[s][w]) expect_bin_waves(s, w, 0);
+      bins_followed = 0;
+    endfunction
+
     // DIRECTED EXPECTATIONS
-    function void expect_wave(bit [15:0] shader, int c0, int c1, int c2, int c3);
+    function void expect_wave(bit [15:0] shader, int c0, int c1, int c2, int c3, int bin = -1);
       csp_wave_expect e;
       e = new();
       e.shader = shader;
+      e.bin = bin;
       e.count[0] = c0;
       e.count[1] = c1;
       e.count[2] = c2;
--- a/tb/fafe_csp_tb.sv
+++ b/tb/fafe_csp_tb.sv
@@ -639,6 +639,56 @@
     end
   end
 
+  // NOTIFICATION READY
+  // Apart from an eviction, ntf_ready falls only for the short waits that the
+  // specification lists, and for at most NTF_WAIT_BOUND cycles in a row. The
+  // signals are read at the falling edge, after the model has taken the
+  // rising edge's transfers.
+  localparam int NTF_WAIT_BOUND = 8;
+  int  ntf_wait_bound = NTF_WAIT_BOUND;   // +ntf_wait_bound=N tightens it to show the check failing
+  int  ntf_low_cycles = 0;
+  int  ntf_low_longest = 0;
+  bit  ntf_low_excused = 0;
+  bit  ntf_low_reported = 0;
+
+  initial void'($value$plusargs("ntf_wait_bound=%d", ntf_wait_bound));
+
+  // Five shaders in one set under the setting before or after the last
+  // select 0 packet, or an eviction that the followed bins expect.
+  function automatic bit eviction_possible();
+    int shaders [int];
+    int load [2][SETS];
+    if (model.bins_followed) return model.evicted_waves.size() > 0;
+    foreach (model.rays[id]) begin
+      if (model.rays[id].state == RAY_READY || (model.rays[id].state == RAY_SPILLED && model.rays[id].refill_seen))
+        shaders[int'(model.rays[id].shader)] = 1;
+    end
+    foreach (load[i, set]) load[i][set] = 0;
+    foreach (shaders[shader]) begin
+      load[0][set_of(16'(shader), model.hash_key, model.hash_shift)]++;
+      load[1][set_of(16'(shader), model.hash_key_before, model.hash_shift_before)]++;
+    end
+    foreach (load[i, set]) if (load[i][set] > 4) return 1;
+    return 0;
+  endfunction
+
+  always @(negedge clk_core) begin
+    if (!rst_core_n || core_since_reset < 8 || ntf_ready) begin
+      if (ntf_low_cycles > ntf_low_longest && !ntf_low_excused) ntf_low_longest = ntf_low_cycles;
+      ntf_low_cycles = 0;
+      ntf_low_excused = 0;
+    end else begin
+      ntf_low_cycles++;
+      // Two cycles are common without an eviction, so the model is asked
+      // only from the third on.
+      if (ntf_low_cycles > 2 && !ntf_low_excused) ntf_low_excused = eviction_possible();
+      if (ntf_low_cycles == ntf_wait_bound + 1 && !ntf_low_excused && !ntf_low_reported) begin
+        model.error($sformatf("ntf_ready low for more than %0d cycles at core cycle %0d with no eviction possible", ntf_wait_bound, core_cycle));
+        ntf_low_reported = 1;
+      end
+    end
+  end
+
   // cycles in which both directions moved a beat
   int duplex_cycles = 0;
   always @(posedge clk_core) begin
@@ -760,6 +810,7 @@
   int      core_exit_edge = -1;
   int      mem_exit_edge = -1;
   int      exit_windows = 0;
+  int      request_edge = -1;       // first edge of the window with spl_req_valid high
 
   always @(posedge rst_core_n) core_rise_ns = $realtime;
   always @(posedge rst_mem_n) mem_rise_ns = $realtime;
@@ -813,9 +864,11 @@
     end else if (mem_exit_edge >= 0) begin
       mem_exit_edge = mem_exit_edge < EXIT_WINDOW ? mem_exit_edge + 1 : -1;
     end
+    if (mem_exit_edge == 0) request_edge = -1;
     if (mem_exit_edge >= 0) begin
       check_exit(EXIT_SPL_RSP_READY, spl_rsp_ready, mem_exit_kind, mem_exit_edge);
       check_exit(EXIT_SPL_REQ_VALID, spl_req_valid, mem_exit_kind, mem_exit_edge);
+      if (spl_req_valid && request_edge < 0) request_edge = mem_exit_edge;
     end
     mem_edge_ns = $realtime;
   end
@@ -916,11 +969,11 @@
     cycles(settle);
   endtask
 
-  function automatic bit [15:0] shader_in_set(int set, int way, bit [15:0] key = 16'd0);
+  function automatic bit [15:0] shader_in_set(int set, int way, bit [15:0] key = 16'd0, bit [1:0] shift = 2'd0);
     // search upwards from 0x100 + 8 * way, so that different ways give different shaders
     bit [15:0] shader;
     for (int s = 16'h0100 + 8 * way; s < 16'hffff; s++) begin
-      if (set_of(16'(s), key) == set % SETS) begin
+      if (set_of(16'(s), key, shift) == set % SETS) begin
         shader = 16'(s);
         if (way-- == 0) return shader;
       end
@@ -936,7 +989,7 @@
 
   function automatic void use_shaders(int n, int first_set = 0);
     ntf_shaders.delete();
-    for (int i = 0; i < n; i++) ntf_shaders.push_back(shader_in_set((first_set + i) % SETS, i / SETS + 1, model.hash_key));
+    for (int i = 0; i < n; i++) ntf_shaders.push_back(shader_in_set((first_set + i) % SETS, i / SETS + 1, model.hash_key, model.hash_shift));
   endfunction
 
   task automatic ensure_waiting(int per_pair, bit [15:0] mask = 16'hffff);
@@ -1728,7 +1781,72 @@
     if (model.stat_refilled_resumed == 0) model.error("no refill after a core reset");
   endtask
 
+  // EARLIEST REQUEST AFTER A MEMORY RESET
+  // One ray sits in the ring and every pair has more than 32 free slots, but
+  // the L1 takes no request, so the refill's first read stays presented.
+  // Every memory reset abandons that refill, and the next one is presented
+  // as early as the crossing allows. The releases step through the phases
+  // of both clocks, sixteen steps each, and the earliest edge seen must be the
+  // one of the reset exit table, which is the least over all phases.
+  localparam int PHASE_STEPS = 16;
+
+  // First time after 'after' that lies 'mem_offset' past a clk_mem edge and
+  // whose clk_core phase falls in [core_from, core_from + period / PHASE_STEPS).
+  function automatic realtime release_time(realtime after, real mem_offset, real core_from);
+    real core_first;
+    real mem_first;
+    realtime mem_edge;
+    core_first = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
+    mem_first = mem_phase_ns + mem_period_ns / 2.0;
+    mem_edge = mem_first + $ceil((after - mem_first) / mem_period_ns) * mem_period_ns;
+    for (int n = 0; n < 4 * PHASE_STEPS; n++) begin
+      realtime t;
+      real phase;
+      t = mem_edge + n * mem_period_ns + mem_offset;
+      phase = t - core_first - $floor((t - core_first) / period_ns) * period_ns;
+      if (phase >= core_from && phase < core_from + period_ns / PHASE_STEPS) return t;
+    end
+    return mem_edge + mem_offset;
+  endfunction
+
+  task automatic earliest_request_after_mem_reset();
+    int earliest;
+    int expected;
+    int hits;
+    case_start("earliest_request_after_mem_reset");
+    pair0_spill_one(16'h0d20);
+    l1_req_budget = 0;
+    notify_all_waiting(0, 16'h0d21);
+    cfg(2, 32'd40);
+    wait_waves();
+    while (model.rays_in_state(RAY_READY) > 0) @(posedge clk_core);
+    cycles(100);
+    if (!spl_req_valid) model.error("earliest_request_after_mem_reset: no refill read presented");
+
+    expected = model.exit_edge(EXIT_SPL_REQ_VALID, EXIT_MEM, test_mode);
+    earliest = EXIT_WINDOW;
+    hits = 0;
+    for (int core_step = 0; core_step < PHASE_STEPS; core_step++) begin
+      for (int mem_step = 0; mem_step < PHASE_STEPS; mem_step++) begin
+        realtime release_ns;
+        release_ns = release_time($realtime + reset_ns + 1.0, (mem_step + 0.5) * mem_period_ns / PHASE_STEPS, core_step * period_ns / PHASE_STEPS);
+        #(release_ns - reset_ns - 0.1 - $realtime);
+        pulse_reset(0, 1, reset_ns);
+        mem_cycles(16);
+        if (request_edge < 0) model.error("no refill read within 16 edges of a memory reset");
+        else if (request_edge < earliest) earliest = request_edge;
+        if (request_edge == expected) hits++;
+      end
+    end
+    $display("case earliest_request_after_mem_reset: spl_req_valid high at edge %0d at best, at edge %0d in %0d of %0d releases",
+             earliest, expected, hits, PHASE_STEPS * PHASE_STEPS);
+    if (earliest != expected)
+      model.error($sformatf("spl_req_valid first high at edge %0d at best after a memory reset, the earliest edge is %0d", earliest, expected));
+    l1_req_budget = -1;
+  endtask
+
   task automatic test_reset_mem();
+    earliest_request_after_mem_reset();
     l1_req_ready_pct = 50;
     l1_rsp_pct = 50;
     l1_latency_min = 4;
@@ -2380,12 +2498,472 @@
       end
     end
     $display("pairs: longest spill of one ray with the banks idle %0d cycles (limit %0d)", longest, IDLE_SPILL_LIMIT);
+    for (int pair = 0; pair < 4; pair++) spill_beside_stream(pair);
+    for (int pair = 0; pair < 4; pair++) refill_to_emptiest(pair);
+  endtask
+
+  // SPILL BESIDE A RESUME STREAM
+  // Twelve bins hold eight all-live rays of one pair each while the pair has
+  // 16 free slots. They age out together, so the resume stream reads a bank
+  // of that pair in every cycle for about 380 cycles. One more quad, sent
+  // right behind the age limit, leaves the pair at 15 free slots. Each of
+  // the four group reads of the spill that follows can wait the access
+  // bound, so the spill may take that much longer than with idle banks, and
+  // it is still done while the stream runs.
+  localparam int STREAM_BINS = 12;
+  localparam int STREAM_SPILL_LIMIT = IDLE_SPILL_LIMIT + 4 * ACCESS_BOUND;
+
+  task automatic spill_beside_stream(int pair);
+    int spilled;
+    int resumed;
+    longint sent_at;
+    case_start($sformatf("spill_beside_stream pair %0d", pair));
+    pair_fill(pair, 112, 16'hffff);
+    use_shaders(STREAM_BINS);
+    foreach (ntf_shaders[i]) for (int r = 0; r < 8; r++) void'(notify_pair(pair, ntf_shaders[i]));
+    while (ntf_q.size() > 0) @(posedge clk_core);
+    cycles(50);
+
+    spilled = model.stat_spilled;
+    resumed = model.stat_resumed;
+    cfg(2, 32'd1);
+    void'(send_wave(lanes_for_pair(pair, 1), 16'hffff));
+    while (sus_q.size() > 0) @(posedge clk_core);
+    sent_at = core_cycle;
+    wait_for($sformatf("spill of pair %0d beside a resume stream", pair), STREAM_SPILL_LIMIT, COUNT_SPILLED, spilled + 1);
+    $display("case spill_beside_stream pair %0d: spill done %0d cycles after the quad, %0d rays resumed meanwhile",
+             pair, core_cycle - sent_at, model.stat_resumed - resumed);
+    if (model.waves_open() == 0 || model.stat_resumed - resumed > 8 * STREAM_BINS - 16)
+      model.error($sformatf("spill_beside_stream pair %0d: the resume stream was nearly over before the spill", pair));
+    wait_waves();
+  endtask
+
+  // REFILL INTO THE PAIR WITH THE MOST FREE SLOTS
+  // The pair after the target spills one ray, while the two others hold 40
+  // waiting rays and the target none. Waves of another shader then give
+  // back the spilling pair's slots, until every pair has more than 32 free.
+  // The refill must take a slot of the target, so the ray resumes in its lane.
+  task automatic refill_to_emptiest(int target);
+    int spilling;
+    int spilled;
+    int reads;
+    int resumed;
+    bit [15:0] shader;
+    case_start($sformatf("refill_to_emptiest pair %0d", target));
+    spilling = (target + 1) % 4;
+    shader = 16'h0b10 + 16'(target);
+    for (int p = 0; p < 4; p++) if (p != target && p != spilling) pair_fill(p, 40);
+    pair_fill(spilling, 113);
+    spilled = model.stat_spilled;
+    void'(notify_pair(spilling, shader));
+    wait_for($sformatf("spill of pair %0d", spilling), 2000, COUNT_SPILLED, spilled + 1);
+
+    reads = model.stat_refill_reads;
+    resumed = model.stat_refilled_resumed;
+    model.refill_pair = target;
+    for (int i = 0; i < 60; i++) void'(notify_pair(spilling, 16'h0b20));
+    wait_for($sformatf("refill with pair %0d emptiest", target), 4000, COUNT_REFILL_READS, reads + 3);
+    cfg(2, 32'd60);
+    for (int waited = 0; waited < 2000 && model.stat_refilled_resumed == resumed; waited++) @(posedge clk_core);
+    if (model.stat_refilled_resumed == resumed) model.error($sformatf("refill_to_emptiest pair %0d: the refilled ray did not resume", target));
+    wait_waves();
+    model.refill_pair = -1;
+  endtask
+
+  //--------------------------------------------------------------------------
+  // EVERY WAY OF EVERY SET
+  //--------------------------------------------------------------------------
+  // Each shader of a set holds one ray in the next pair, so the four shaders
+  // sit in the four ways. The pair itself is kept at 15 free slots, and a
+  // ray notified to each shader in turn is its only ready ray and must spill.
+  task automatic spill_from_every_way(int pair);
+    int helper;
+    case_start($sformatf("spill_from_every_way pair %0d", pair));
+    helper = (pair + 1) % 4;
+    pair_fill(helper, 4 * SETS);
+    pair_fill(pair, 113);
+    for (int set = 0; set < SETS; set++) begin
+      bit [15:0] shaders [4];
+      for (int way = 0; way < WAYS; way++) begin
+        shaders[way] = shader_in_set(set, way + 1, model.hash_key, model.hash_shift);
+        void'(notify_pair(helper, shaders[way]));
+      end
+      foreach (shaders[way]) begin
+        int spilled;
+        spilled = model.stat_spilled;
+        void'(notify_pair(pair, shaders[way]));
+        wait_for($sformatf("spill of pair %0d from set %0d, shader %0h", pair, set, shaders[way]), 2000, COUNT_SPILLED, spilled + 1);
+        void'(send_wave(lanes_for_pair(pair, 1), 16'h000f));
+        wait_responses();
+      end
+    end
+  endtask
+
+  // EVICTION WHILE A LIST IS WALKED
+  // Victim k of a set takes 12 rays in pair k/4 and 8, 8 and 4 in the
+  // following pairs, so its 32nd ray issues a wave that leaves four rays
+  // behind in pair k/4 alone. The list head there is unknown until the
+  // wave's rays have been walked. Meanwhile one more ray starts an empty list
+  // of the bin, and the next shader of the set evicts the bin, which was
+  // tagged first. The eviction wave must carry exactly the rays left behind.
+  // Each evicting shader takes the victim's way, so sixteen victims walk
+  // every way of the set in every pair. Shader j of the chain keeps its
+  // first ray in pair (j/4 + 3) mod 4.
+  // The extra ray follows the 32nd by WALK_GAP cycles, so that it reaches
+  // the bin after the wave has emptied that list and before the walk ends.
+  localparam int WALK_GAP = 3;
+
+  function automatic void expect_rotated(bit [15:0] shader, int first, int c0, int c1, int c2, int c3);
+    int counts [4];
+    counts[first] = c0;
+    counts[(first + 1) % 4] = c1;
+    counts[(first + 2) % 4] = c2;
+    counts[(first + 3) % 4] = c3;
+    model.expect_wave(shader, counts[0], counts[1], counts[2], counts[3]);
+  endfunction
+
+  task automatic evict_while_walking(int set);
+    bit [15:0] chain [4 * WAYS + WAYS];
+    int slots [$];
+    case_start($sformatf("evict_while_walking set %0d", set));
+    model.strict_waves = 1;
+    foreach (chain[j]) chain[j] = shader_in_set(set, j + 1, model.hash_key, model.hash_shift);
+    ensure_waiting(8);
+    for (int j = 0; j < WAYS; j++) begin
+      void'(notify_pair(3, chain[j]));
+      cycles(10);
+    end
+
+    for (int k = 0; k < 4 * WAYS; k++) begin
+      int walked;
+      int counts [4];
+      walked = k / WAYS;
+      counts[walked] = 12;
+      counts[(walked + 1) % 4] = 8;
+      counts[(walked + 2) % 4] = 8;
+      counts[(walked + 3) % 4] = 3;
+      ensure_waiting(14);
+      expect_rotated(chain[k], walked, 8, 8, 8, 4);
+      notify_counts(chain[k], counts[0], counts[1], counts[2], counts[3], slots);
+      while (ntf_q.size() > 0) @(posedge clk_core);
+      cycles(WALK_GAP);
+      expect_rotated(chain[k], walked, 4, 0, 0, 1);
+      void'(notify_pair((walked + 3) % 4, chain[k]));
+      void'(notify_pair(((k + WAYS) / WAYS + 3) % 4, chain[k + WAYS]));
+      wait_waves();
+    end
+
+    cfg(2, 32'd40);
+    for (int j = 4 * WAYS; j < $size(chain); j++) model.expect_wave(chain[j], 0, 0, 0, 1);
+    close_case();
+    model.strict_waves = 0;
+  endtask
+
+  task automatic test_ways();
+    for (int pair = 0; pair < 4; pair++) spill_from_every_way(pair);
+    for (int set = 0; set < SETS; set++) evict_while_walking(set);
+  endtask
+
+  //--------------------------------------------------------------------------
+  // HASH SHIFT (E2)
+  //--------------------------------------------------------------------------
+  // An eviction window runs from the insert that evicts to the handshake of
+  // the evicted bin's last wave. The notifications queued behind that insert
+  // must be held back by ntf_ready inside it. The signals are read at the
+  // falling edge, after the model has taken the rising edge's transfers.
+  bit  hash_counting = 0;
+  bit  hash_window = 0;
+  int  hash_window_held = 0;
+  int  hash_windows = 0;
+  int  hash_windows_held = 0;
+  int  hash_held_cycles = 0;
+
+  always @(negedge clk_core) begin
+    if (hash_counting && model.evicted_waves.size() > 0) begin
+      if (!hash_window) begin
+        hash_window = 1;
+        hash_window_held = 0;
+        hash_windows++;
+      end
+      if (ntf_valid && !ntf_ready) begin
+        hash_window_held++;
+        hash_held_cycles++;
+      end
+    end else if (hash_window) begin
+      hash_window = 0;
+      if (hash_window_held > 0) hash_windows_held++;
+    end
+  end
+
+  typedef struct {
+    int evictions;
+    int waves;
+    int windows;
+    int windows_held;
+    int held;
+    int largest_set;
+    int smallest_set;
+  } hash_result_t;
+
+  function automatic bit [15:0] shader_from(bit [15:0] from, int set, bit [15:0] key, bit [1:0] shift);
+    for (int s = from; s < 16'hffff; s++) if (set_of(16'(s), key, shift) == set) return 16'(s);
+    return 16'hffff;
+  endfunction
+
+  // Sixteen shaders base + i*step, notified one after another with one to
+  // three rays in each pair and age-out off, so that only an eviction can
+  // issue a wave. With probe set, a seventeenth shader then enters each set
+  // and must evict the way of that set that the model holds oldest. The
+  // probes start at a random shader above 255, so that the upper bits that
+  // the shift selects are not always zero.
+  // Age-out ends the step, with one wave expected from every bin.
+  task automatic hash_step(int step, int shift, bit [15:0] key, int base, bit probe, output hash_result_t result);
+    int slots [$];
+    int waves_before;
+    int windows_before;
+    int windows_held_before;
+    int held_before;
+    cfg(2, 32'd0);
+    cfg(0, {14'd0, 2'(shift), key});
+    wait_responses();
+    ensure_waiting(40);
+    model.follow_bins();
+    waves_before = model.stat_waves;
+    windows_before = hash_windows;
+    windows_held_before = hash_windows_held;
+    held_before = hash_held_cycles;
+    hash_counting = 1;
+    for (int i = 0; i < 16; i++)
+      notify_counts(16'(base + i * step), 1 + i % 3, 1 + (i + 1) % 3, 1 + (i + 2) % 3, 1 + (i + 3) % 3, slots);
+    wait_waves();
+    @(negedge clk_core);
+    hash_counting = 0;
+
+    result.evictions = model.bin_evictions;
+    result.waves = model.stat_waves - waves_before;
+    result.windows = hash_windows - windows_before;
+    result.windows_held = hash_windows_held - windows_held_before;
+    result.held = hash_held_cycles - held_before;
+    result.largest_set = 0;
+    result.smallest_set = 16;
+    for (int set = 0; set < SETS; set++) begin
+      int n;
+      n = model.shaders_in_set(set);
+      if (n > result.largest_set) result.largest_set = n;
+      if (n < result.smallest_set) result.smallest_set = n;
+    end
+    if (result.waves != result.evictions)
+      model.error($sformatf("hash step %0d shift %0d: %0d waves with age-out off, the model evicts %0d bins", step, shift, result.waves, result.evictions));
+
+    if (probe) begin
+      for (int set = 0; set < SETS; set++) begin
+        notify_counts(shader_from(16'($urandom_range(16'hfe00, 16'h0100)), set, key, 2'(shift)), set == 0, set == 1, set == 2, set == 3, slots);
+        wait_waves();
+      end
+      if (model.bin_evictions != result.evictions + SETS)
+        model.error($sformatf("hash step %0d shift %0d: %0d probe shaders evicted %0d bins", step, shift, SETS, model.bin_evictions - result.evictions));
+    end
+
+    cfg(2, 32'd40);
+    wait_responses();
+    wait_waves();
+  endtask
+
+  // A new key or shift applies to later inserts, while bins in use keep
+  // their tags. Six shaders are notified again after every packet, so that
+  // each insert finds its bin or opens one in another set exactly as the
+  // model's hash of the old and new settings says. This shows the set of
+  // each setting against the others, where a load count cannot.
+  task automatic hash_key_change();
+    bit [1:0] shifts [8] = '{2'd0, 2'd3, 2'd1, 2'd2, 2'd3, 2'd0, 2'd2, 2'd1};
+    bit [15:0] shaders [6];
+    int slots [$];
+    cfg(2, 32'd0);
+    wait_responses();
+    ensure_waiting(24);
+    foreach (shaders[i]) shaders[i] = 16'($urandom());
+    model.follow_bins();
+    foreach (shifts[c]) begin
+      cfg(0, {14'd0, shifts[c], 16'($urandom())});
+      wait_responses();
+      cycles(20);
+      foreach (shaders[i]) begin
+        int pair;
+        pair = (c + i) % 4;
+        notify_counts(shaders[i], pair == 0, pair == 1, pair == 2, pair == 3, slots);
+      end
+      wait_waves();
+      cycles(20);
+    end
+    $display("hash: %0d packets with bins in use: %0d inserts found their bin, %0d opened one, %0d evictions",
+             $size(shifts), model.bin_hits, model.bin_opened, model.bin_evictions);
+    if (model.bin_hits == 0 || model.bin_opened <= $size(shaders))
+      model.error($sformatf("hash key changes: %0d inserts found their bin and %0d opened one, both kinds are needed", model.bin_hits, model.bin_opened));
+    cfg(2, 32'd40);
+    wait_responses();
+    wait_waves();
+  endtask
+
+  // The cycle of every select 0 packet and notification taken, for the
+  // offsets below
+  longint hash_packet_taken = -1;
+  longint notification_taken = -1;
+
+  always @(posedge clk_core) begin
+    if (sus_valid && sus_ready && sus_config && sus_data[1:0] == 2'd0) hash_packet_taken = core_cycle;
+    if (ntf_valid && ntf_ready) notification_taken = core_cycle;
+  end
+
+  // One notification taken k cycles after a select 0 packet, k = -2 to 4.
+  // Four bins fill one set under the old setting, and the probe shader falls
+  // in that set under the old setting and in an empty set under the new one.
+  // The probe therefore evicts a bin, and brings a wave before age-out, only
+  // where the model hashes it with the old setting.
+  task automatic hash_packet_offsets();
+    int slots [$];
+    int checked = 0;
+    for (int change = 0; change < 2; change++) begin
+      for (int k = -2; k <= 4; k++) begin
+        bit [15:0] key_old;
+        bit [15:0] key_new;
+        bit [1:0]  shift_old;
+        bit [1:0]  shift_new;
+        bit [15:0] probe;
+        int        set;
+        int        waves_before;
+        int        evictions_before;
+        int        offset;
+
+        // The key changes with the shift kept, or the shift with the key
+        // kept. Two keys can give every shader the same set, so the pair is
+        // drawn again until some shader leaves the set.
+        probe = 16'hffff;
+        for (int tries = 0; tries < 1000 && probe == 16'hffff; tries++) begin
+          bit [15:0] candidate;
+          if (tries % 50 == 0) begin
+            key_old = 16'($urandom());
+            shift_old = 2'($urandom());
+            key_new = change == 0 ? 16'($urandom()) : key_old;
+            shift_new = change == 0 ? shift_old : shift_old + 2'(1 + $urandom_range(2));
+            set = $urandom_range(SETS - 1);
+          end
+          candidate = 16'($urandom());
+          if (set_of(candidate, key_old, shift_old) == set && set_of(candidate, key_new, shift_new) != set) probe = candidate;
+        end
+        if (probe == 16'hffff) begin
+          model.error($sformatf("stimulus: no shader leaves set %0d between keys %h and %h", set, key_old, key_new));
+          continue;
+        end
+
+        cfg(2, 32'd0);
+        cfg(0, {14'd0, shift_old, key_old});
+        wait_responses();
+        ensure_waiting(8);
+        cycles(8);
+        model.follow_bins();
+        for (int way = 0; way < 4; way++) begin
+          bit [15:0] shader;
+          shader = shader_from(16'($urandom_range(16'hfff0)), set, key_old, shift_old);
+          if (shader == probe) shader = shader_from(shader + 16'd1, set, key_old, shift_old);
+          notify_counts(shader, way == 0, way == 1, way == 2, way == 3, slots);
+        end
+        wait_waves();
+        cycles(16);
+        waves_before = model.stat_waves;
+        evictions_before = model.bin_evictions;
+
+        // Each driver presents its entry at the next rising edge and is taken
+        // at the one after, so both handshakes keep the offset in edges.
+        @(negedge clk_core);
+        if (k < 0) begin
+          notify_counts(probe, 1, 0, 0, 0, slots);
+          repeat (-k) @(negedge clk_core);
+          cfg(0, {14'd0, shift_new, key_new});
+        end else begin
+          cfg(0, {14'd0, shift_new, key_new});
+          repeat (k) @(negedge clk_core);
+          notify_counts(probe, 1, 0, 0, 0, slots);
+        end
+        wait_responses();
+        wait_waves();
+        cycles(64);
+        offset = int'(notification_taken - hash_packet_taken);
+        if (offset != k) model.error($sformatf("stimulus: probe taken %0d cycles after the packet, %0d intended", offset, k));
+        if (model.stat_waves - waves_before != model.bin_evictions - evictions_before)
+          model.error($sformatf("hash packet, %s changed, probe %0d cycles after it: %0d waves before age-out, the model evicts %0d bins",
+                                change == 0 ? "key" : "shift", k, model.stat_waves - waves_before, model.bin_evictions - evictions_before));
+        if (model.bin_evictions - evictions_before != (k < HASH_PACKET_DELAY))
+          model.error($sformatf("stimulus: probe %0d cycles after the packet evicts %0d bins in the model", k, model.bin_evictions - evictions_before));
+        checked++;
+
+        cfg(2, 32'd40);
+        wait_responses();
+        wait_waves();
+      end
+    end
+    $display("hash: %0d notifications placed -2 to 4 cycles from a select 0 packet", checked);
+  endtask
+
+  task automatic test_hash();
+    hash_result_t result;
+    bit [15:0] keys [8] = '{16'h5a3c, 16'hc3a5, 16'h0f0f, 16'h9e37, 16'h7b1d, 16'he4c2, 16'h3c5a, 16'h1248};
+    int largest;
+    int evictions;
+    model.strict_waves = 1;
+
+    // steps 1 to 8 with the shift of their trailing zero bits, then again
+    // with every key bit inverted
+    largest = 0;
+    evictions = 0;
+    for (int n = 0; n < 16; n++) begin
+      int step;
+      int shift;
+      int base;
+      bit [15:0] key;
+      step = n % 8 + 1;
+      shift = 0;
+      while (shift < 3 && (step >> shift) % 2 == 0) shift++;
+      key = n < 8 ? keys[step - 1] : ~keys[step - 1];
+      base = n < 8 ? (step * 13) % 32 : (step * 29 + 5) % 64;
+      hash_step(step, shift, key, base, 1, result);
+      $display("hash: step %0d shift %0d key %h base %0d: %0d to %0d shaders per set, %0d evictions",
+               step, shift, key, base, result.smallest_set, result.largest_set, result.waves);
+      if (result.smallest_set != 4 || result.largest_set != 4)
+        model.error($sformatf("hash step %0d shift %0d: %0d to %0d shaders per set, four expected", step, shift, result.smallest_set, result.largest_set));
+      if (result.largest_set > largest) largest = result.largest_set;
+      evictions += result.waves;
+      // the bins of a step that went wrong spoil every later step
+      if (model.errors > 0) finish_run();
+    end
+    $display("FIGURE hash_set_load %0d", largest);
+    $display("FIGURE hash_evictions %0d", evictions);
+    if (largest > 4) model.error($sformatf("%0d shaders in one set with the matching shift", largest));
+    if (evictions > 0) model.error($sformatf("%0d evictions with the matching shift", evictions));
+
+    // steps 2, 4 and 8 with shift 0, as release 1.0 hashes them
+    for (int step = 2; step <= 8; step *= 2) begin
+      hash_step(step, 0, keys[8 - step], 0, 0, result);
+      $display("hash: step %0d shift 0 key %h: up to %0d shaders in one set, %0d evictions, %0d eviction waves, ntf_ready held %0d cycles in %0d of %0d eviction windows",
+               step, keys[8 - step], result.largest_set, result.evictions, result.waves, result.held, result.windows_held, result.windows);
+      if (result.evictions != 16 - 4 * (16 / result.largest_set))
+        model.error($sformatf("hash step %0d shift 0: %0d evictions predicted for %0d shaders in a set", step, result.evictions, result.largest_set));
+      if (result.windows == 0 || result.windows_held != result.windows)
+        model.error($sformatf("hash step %0d shift 0: ntf_ready held the queued notifications in %0d of %0d eviction windows", step, result.windows_held, result.windows));
+      if (model.errors > 0) finish_run();
+    end
+
+    hash_key_change();
+    hash_packet_offsets();
+    model.strict_waves = 0;
+    cfg(0, 32'd0);
+    wait_responses();
   endtask
 
   //--------------------------------------------------------------------------
   // CAPTURE MODE
   //--------------------------------------------------------------------------
   task automatic test_capture();
+    earliest_request_after_mem_reset();
     core_reset_rounds(1, "capture");
     core_reset_rounds(0, "capture");
     use_shaders(NUM_BINS);
@@ -2444,6 +3022,8 @@
       "reset_sweep":  test_reset_sweep();
       "pairs":        test_pairs();
       "capture":      test_capture();
+      "hash":         test_hash();
+      "ways":         test_ways();
       default:        model.error($sformatf("unknown test %s", test));
     endcase
     drain();
@@ -2456,6 +3036,7 @@
     $display("sram enables: %0d bank, %0d header; %0d edges in reset and %0d idle edges checked",
              bank_enables_total, header_enables_total, reset_edges_checked, idle_edges_checked);
     if (core_transfer_in_reset > 0) $display("note: %0d core transfers in the first cycles of a reset, ignored", core_transfer_in_reset);
+    $display("ntf_ready: longest wait %0d cycles outside evictions, %0d allowed", ntf_low_longest, ntf_wait_bound);
     model.print_stats();
     $display("spill port: %0d writes, %0d responses; core cycles %0d", spill_writes, refill_responses, core_cycle);
     if (model.errors == 0) $display("BENCH PASS");
