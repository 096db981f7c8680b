package csp_ref_model_pkg;

  // SIZES
  localparam int PAIRS         = 4;
  localparam int SLOTS         = 512;
  localparam int SETS          = 4;
  localparam int RING_ENTRIES  = 1024;
  localparam int ENTRY_BYTES   = 128;
  localparam int RING_BYTES    = RING_ENTRIES * ENTRY_BYTES;
  localparam int LATENCY_LIMIT = 9;
  localparam int WAVE_BEATS    = 32;
  localparam int HASH_PACKET_DELAY = 1;  // cycles from a select 0 packet to the first notification it hashes
  localparam int NOTE_HOLD_LIMIT   = 8;  // longest hold of a notification outside evictions and link waits

  typedef enum {RAY_FILLING, RAY_WAITING, RAY_READY, RAY_SPILLED} ray_state_e;

  function automatic bit [3:0] live_groups(input bit [15:0] mask);
    bit [3:0] groups;
    for (int g = 0; g < 4; g++) begin
      groups[g] = |mask[4*g +: 4];
    end
    if (groups == 4'b0000) begin
      groups = 4'b0001;
    end
    return groups;
  endfunction

  function automatic int count_ones(input bit [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic int set_of(input bit [15:0] shader, input bit [15:0] key, input bit [1:0] shift = 2'd0);
    bit [15:0] hashed;
    hashed = (shader ^ key) >> shift;
    return int'(hashed[7:0] ^ hashed[15:8]) % SETS;
  endfunction

  function automatic int origin_key(input bit [7:0] wave, input bit [4:0] lane);
    return {19'd0, wave, lane};
  endfunction

  // RESET EXIT
  typedef enum {EXIT_CORE, EXIT_MEM, EXIT_BOTH} exit_e;
  typedef enum {EXIT_SUS_READY, EXIT_NTF_READY, EXIT_SPL_RSP_READY,
                EXIT_RES_WAVE_VALID, EXIT_RES_VALID, EXIT_SUS_SLOT_VALID, EXIT_SPL_REQ_VALID} exit_port_e;

  function automatic bit exit_ready(input exit_port_e port);
    return port inside {EXIT_SUS_READY, EXIT_NTF_READY, EXIT_SPL_RSP_READY};
  endfunction

  // ONE SUSPENDED RAY
  class csp_ray;
    int         id;
    bit [7:0]   wave;
    bit [4:0]   lane;
    bit [15:0]  mask;
    bit [3:0]   groups;
    bit [31:0]  regs [16];
    bit [3:0]   groups_written;
    ray_state_e state;
    int         slot;            // -1 once the block holds it in a slot the bench cannot see
    bit [15:0]  shader;
    bit         refilled;        // came back from the ring, pair unknown
    bit         refill_seen;     // its entry has been read
    bit         replay_allowed;  // a memory reset may write it again
    bit         slot_released;   // its slot went to a new quad while its wave streams
    bit         in_wave;
    bit         claimed;         // the stimulus has queued its notification
    bit         skipped_by_wave; // a younger ray of its list resumed first, so it must spill
    bit         skipped_by_spill;// a younger ray of its list spilled first, so it must resume
    bit [31:0]  entry_addr;
    longint     notify_cycle;
    longint     bin;             // tag order of its bin while the bins are followed, else -1
    bit         early_note;      // an old notification may have been held back until this ray was waiting
    bit [15:0]  early_shader;
    longint     early_cycle;

    function new(int id, bit [7:0] wave, bit [4:0] lane, bit [15:0] mask);
      this.id = id;
      this.wave = wave;
      this.lane = lane;
      this.mask = mask;
      this.groups = live_groups(mask);
      this.state = RAY_FILLING;
      this.slot = -1;
      this.bin = -1;
      foreach (regs[i]) regs[i] = '0;
    endfunction

    function string name();
      return $sformatf("ray w%0d.l%0d", wave, lane);
    endfunction
  endclass

  // ONE QUAD BETWEEN ITS FIRST BEAT AND ITS SLOT RESPONSE
  class csp_quad;
    bit [7:0]  wave;
    bit [2:0]  quad;
    bit [3:0]  lane_valid;
    int        order;            // quads accepted since reset before this one
    int        ray_id [4];
    int        group_list [$];
    int        next_group;
    bit        complete;
  endclass

  // ONE RESUME WAVE FROM HANDSHAKE TO LAST BEAT
  class csp_wave;
    bit [15:0] shader;
    int        count;
    bit [3:0]  groups;
    int        group_list [$];
    longint    handshake_cycle;
    longint    first_beat_cycle;
    longint    last_beat_cycle;
    bit        ready_before_first;
    bit        ready_during_beats;
    int        beats;
    int        group_index;
    int        row;
    int        rays_seen;
    int        lane_count [4];
    bit [3:0]  lane_ended;
    bit [3:0]  row_lanes;
    bit [31:0] row_origin_wave;
    bit [19:0] row_origin_lane;
    int        row_ray [4];
    int        ids [$];
    bit [3:0]  ray_groups;
    bit        done;
  endclass

  // EXPECTED WAVE OF A DIRECTED CASE
  class csp_wave_expect;
    bit [15:0] shader;
    int        count [4];
    int        bin;              // set*4+way where the bins are followed, else -1
  endclass

  // RING ENTRY WHILE ITS WRITE BEATS ARRIVE
  class csp_entry;
    bit [255:0] beat [3];
    int         beats_seen;
  endclass

  // L1 ON THE SPILL PORT
  class csp_l1_model;
    bit [255:0] mem [bit [31:0]];
    bit [255:0] rsp_data [$];
    bit [31:0]  rsp_addr [$];
    longint     rsp_due [$];

    function void write(bit [31:0] addr, bit [255:0] data, bit [31:0] mask);
      bit [255:0] word;
      word = read_word(addr);
      for (int b = 0; b < 32; b++) begin
        if (mask[b]) word[8*b +: 8] = data[8*b +: 8];
      end
      mem[addr] = word;
    endfunction

    function bit [255:0] read_word(bit [31:0] addr);
      bit [255:0] word;
      if (mem.exists(addr)) return mem[addr];
      for (int i = 0; i < 8; i++) word[32*i +: 32] = {addr[15:0], 16'hdead} ^ (32'h9e3779b9 * (i + 1));
      return word;
    endfunction

    function void read(bit [31:0] addr, longint due);
      rsp_data.push_back(read_word(addr));
      rsp_addr.push_back(addr);
      rsp_due.push_back(due);
    endfunction

    function void port_reset();
      rsp_data.delete();
      rsp_addr.delete();
      rsp_due.delete();
    endfunction
  endclass

  // TRANSACTION-LEVEL MODEL AND SCOREBOARD
  class csp_ref_model;
    int          errors;
    int          shown;
    longint      now;

    csp_ray      rays [int];
    int          next_id;
    int          by_origin [int];
    int          live_per_wave [256];
    int          slot_owner [SLOTS];
    int          waiting_q [PAIRS][$];   // rays waiting for a notification, for the stimulus
    int          lists [int][$];         // shader*4+pair: notified rays in insert order
    int          refilled_rays [int][$]; // shader: rays back from the ring

    // suspend side
    bit [7:0]    cur_wave;
    bit [15:0]   cur_mask;
    bit          wave_open;
    csp_quad     cur_quad;
    csp_quad     quads [$];
    int          quad_count;
    longint      sus_first_cycle;
    int          sus_beats;
    bit          sus_full_wave;
    int          max_suspend_wave_cycles;
    int          full_suspend_waves;
    bit          check_rate;

    // configuration
    bit [15:0]   hash_key;
    bit [1:0]    hash_shift;
    bit [15:0]   hash_key_before;        // setting of the notifications in the packet's own cycle
    bit [1:0]    hash_shift_before;
    longint      hash_packet_cycle;
    bit [15:0]   age_limit;
    longint      age_packet_cycle;       // edge of the last select 2 packet
    bit [31:0]   base_active;
    bit [31:0]   base_pending;
    bit          base_change;
    int          base_changes_with_rays;

    // resume side
    csp_wave     waves [$];
    csp_wave_expect expects [$];
    bit          strict_waves;
    int          max_latency;
    int          max_resume_wave_cycles;
    int          full_resume_waves;
    int          slow_resume_waves;      // of those, waves over 32 cycles while the rate is checked
    bit          check_latency;
    longint      last_wave_cycle [int];

    // ring
    int          ring_owner [bit [31:0]];
    csp_entry    partial [bit [31:0]];
    bit          wp_known;
    bit [31:0]   wp_addr;
    bit          rp_known;
    bit [31:0]   rp_addr;
    int          rp_beat;
    int          outstanding_reads;
    bit          rewrite_expected [bit [31:0]];
    int          refill_pair;            // pair that every refill must take, -1 where any may

    // gather bins, followed only while bins_followed is set
    bit          bins_followed;
    bit          way_used [SETS][4];
    bit [15:0]   way_tag [SETS][4];
    int          way_count [SETS][4][4];
    longint      way_tagged [SETS][4];   // tag order, the lowest is evicted first
    longint      tag_sequence;
    bit [15:0]   evicted_waves [$];      // shader of every eviction wave still due, in order
    int          held_rays [$];          // inserts waiting for an eviction to end, oldest first
    bit [31:0]   dropped_notes [$];      // notifications dropped lately, with their cycles below
    longint      dropped_cycles [$];
    bit          behind_wanted;          // the next insert follows the one that evicts
    int          evict_set;              // set and way being evicted
    int          evict_way;
    bit [15:0]   evict_tag;
    longint      evict_tagged;
    int          evict_waves_seen;       // waves of the eviction handshaked so far
    int          evict_counts [4];       // rays of each pair list at the eviction
    int          join_ray;               // insert behind the evicting one that may join its bin, -1 for none
    int          join_counts [4];        // the lists with it
    int          behind_joined;          // inserts behind an evicting one that joined the evicted bin
    int          behind_waited;          // that could have joined and waited instead
    int          open_refill;            // refilled ray whose setting no wave has shown yet, -1 for none
    bit [17:0]   open_settings [$];      // {shift, key} that the open refill can take
    bit [17:0]   refill_setting;         // setting that the last refill insert took
    int          refill_choices;         // settings that it could take
    longint      refill_response_cycle;  // core cycle of its last read response
    int          set_shaders [int];      // set*65536+shader: shaders inserted into each set
    int          bin_evictions;
    int          bin_hits;               // inserts that found a bin of their shader
    int          bin_opened;             // inserts that tagged a way

    // statistics
    int          stat_rays;
    int          stat_taken;
    int          stat_dropped;
    int          stat_early;             // old notifications that reached a new ray
    int          stat_early_held;        // the same, seen only as the ray left, after a possible hold
    int          state_read_delay = 2;   // edges from a notification's handshake to its slot state read
    int          stat_waves;
    int          stat_resumed;
    int          stat_spilled;
    int          stat_replayed;
    int          stat_refill_reads;
    int          stat_refilled_resumed;
    int          stat_responses;
    int          stat_slot_responses;

    function new();
      errors = 0;
      shown = 0;
      next_id = 1;
      check_rate = 0;
      check_latency = 0;
      strict_waves = 0;
      refill_pair = -1;
      max_latency = 0;
      max_resume_wave_cycles = 0;
      max_suspend_wave_cycles = 0;
      full_resume_waves = 0;
      slow_resume_waves = 0;
      full_suspend_waves = 0;
      behind_joined = 0;
      behind_waited = 0;
      reset_core();
      reset_mem();
    endfunction

    function void error(string text);
      errors++;
      if (shown < 40) begin
        $display("MISMATCH at %0.3f ns (core cycle %0d): %s", $realtime, now, text);
        shown++;
      end
    endfunction

    // RESETS
    function void reset_core();
      rays.delete();
      by_origin.delete();
      foreach (live_per_wave[i]) live_per_wave[i] = 0;
      foreach (slot_owner[i]) slot_owner[i] = -1;
      for (int p = 0; p < PAIRS; p++) waiting_q[p].delete();
      lists.delete();
      refilled_rays.delete();
      wave_open = 0;
      cur_quad = null;
      quads.delete();
      quad_count = 0;
      sus_beats = 0;
      hash_key = 16'd0;
      hash_shift = 2'd0;
      hash_key_before = 16'd0;
      hash_shift_before = 2'd0;
      hash_packet_cycle = -1;
      bins_followed = 0;
      evicted_waves.delete();
      held_rays.delete();
      dropped_notes.delete();
      dropped_cycles.delete();
      behind_wanted = 0;
      join_ray = -1;
      open_refill = -1;
      open_settings.delete();
      age_limit = 16'd1024;
      age_packet_cycle = -1;
      base_active = 32'd0;
      base_pending = 32'd0;
      base_change = 0;
      waves.delete();
      expects.delete();
      ring_owner.delete();
      partial.delete();
      rewrite_expected.delete();
      wp_known = 1;
      wp_addr = base_active;
      rp_known = 1;
      rp_addr = base_active;
      rp_beat = 0;
    endfunction

    function void reset_mem();
      foreach (partial[entry]) rewrite_expected[entry] = 1;
      partial.delete();
      outstanding_reads = 0;
      wp_known = 0;
      rp_known = 0;
      rp_beat = 0;
      foreach (rays[id]) begin
        if (rays[id].state == RAY_SPILLED && !rays[id].refill_seen) rays[id].replay_allowed = 1;
      end
    endfunction

    // RESET EXIT TABLE
    // Edge at which a ready of an idle block rises, or the earliest edge at
    // which a valid can be high, counted from edge 0 of the port's clock.
    // -1 where the reset leaves the port alone.
    function int exit_edge(exit_port_e port, exit_e kind, bit test_mode);
      int skip;
      skip = test_mode ? 2 : 0;
      if (kind == EXIT_MEM && !(port inside {EXIT_SPL_RSP_READY, EXIT_SPL_REQ_VALID})) return -1;
      case (port)
        EXIT_SUS_READY:      return 5 - skip;
        EXIT_NTF_READY:      return 4 - skip;
        EXIT_SPL_RSP_READY:  return 4 - skip;
        EXIT_SUS_SLOT_VALID: return 11 - skip;
        EXIT_RES_WAVE_VALID: return 26 - skip;
        EXIT_RES_VALID:      return 34 - skip;
        EXIT_SPL_REQ_VALID:  return 6 - skip;
        default:             return -1;
      endcase
    endfunction

    // QUERIES FOR THE STIMULUS
    function int live_rays();
      return rays.num();
    endfunction

    function int pending_quads();
      return quads.size() + (cur_quad != null ? 1 : 0);
    endfunction

    function int waves_open();
      return waves.size();
    endfunction

    function int rays_in_ring();
      int n = 0;
      foreach (rays[id]) if (rays[id].state == RAY_SPILLED && !rays[id].refill_seen) n++;
      return n;
    endfunction

    function int rays_in_state(ray_state_e state);
      int n = 0;
      foreach (rays[id]) if (rays[id].state == state) n++;
      return n;
    endfunction

    function int ready_count(bit [15:0] shader);
      int n = 0;
      foreach (rays[id]) if (rays[id].state == RAY_READY && rays[id].shader == shader) n++;
      return n;
    endfunction

    function int slots_held(int pair);
      int n = 0;
      for (int i = 0; i < 128; i++) if (slot_owner[128*pair + i] >= 0) n++;
      return n;
    endfunction

    function int expected_pair(int lane, int order);
      return (lane + order) % PAIRS;
    endfunction

    // CONFIGURATION PACKET
    function void config_beat(bit [511:0] data);
      bit [31:0] value;
      value = data[63:32];
      case (data[1:0])
        2'd0: begin
          hash_key_before = hash_key;
          hash_shift_before = hash_shift;
          hash_packet_cycle = now;
          hash_key = value[15:0];
          hash_shift = value[17:16];
          if (open_refill >= 0) open_settings.push_back(value[17:0]);
        end
        2'd1: begin
          base_pending = {value[31:7], 7'd0};
          base_change = (base_pending != base_active);
          if (base_change && rays_in_ring() > 0) base_changes_with_rays++;
        end
        2'd2: begin
          age_limit = value[15:0];
          age_packet_cycle = now;
          if (bins_followed && age_limit != 0) age_out_bins();
        end
        default: ;
      endcase
    endfunction

    // SUSPEND BEAT ACCEPTED
    function void suspend_beat(bit [511:0] data, bit [3:0] lane_valid, bit [2:0] quad, bit first, bit last,
                               bit [7:0] wave, bit [15:0] mask, bit is_config, longint cycle);
      int g;
      now = cycle;
      if (is_config) begin
        if (wave_open) error("configuration beat accepted inside a wave");
        config_beat(data);
        return;
      end
      if (first) begin
        if (wave_open) error("stimulus: sus_first inside a wave");
        cur_wave = wave;
        cur_mask = mask;
        wave_open = 1;
        sus_first_cycle = cycle;
        sus_beats = 0;
        sus_full_wave = (mask == 16'hffff);
      end
      if (!wave_open) begin
        error("stimulus: beat outside a wave");
        return;
      end
      if (lane_valid != 4'hf) sus_full_wave = 0;
      sus_beats++;
      if (cur_quad == null) begin
        cur_quad = new();
        cur_quad.wave = cur_wave;
        cur_quad.quad = quad;
        cur_quad.lane_valid = lane_valid;
        cur_quad.order = quad_count;
        quad_count++;
        for (int gg = 0; gg < 4; gg++) if (live_groups(cur_mask)[gg]) cur_quad.group_list.push_back(gg);
        cur_quad.next_group = 0;
        for (int l = 0; l < 4; l++) begin
          cur_quad.ray_id[l] = -1;
          if (lane_valid[l]) begin
            csp_ray ray;
            int key;
            ray = new(next_id, cur_wave, {quad, 2'(l)}, cur_mask);
            key = origin_key(cur_wave, {quad, 2'(l)});
            if (by_origin.exists(key)) error($sformatf("stimulus: origin w%0d.l%0d reused while live", cur_wave, 4*quad + l));
            rays[next_id] = ray;
            by_origin[key] = next_id;
            live_per_wave[cur_wave]++;
            cur_quad.ray_id[l] = next_id;
            next_id++;
            stat_rays++;
          end
        end
      end else if (quad != cur_quad.quad || lane_valid != cur_quad.lane_valid) begin
        error("stimulus: quad fields changed inside a quad");
      end
      g = cur_quad.group_list[cur_quad.next_group];
      for (int l = 0; l < 4; l++) begin
        if (cur_quad.ray_id[l] >= 0) begin
          for (int k = 0; k < 4; k++) rays[cur_quad.ray_id[l]].regs[4*g + k] = data[128*l + 32*k +: 32];
        end
      end
      cur_quad.next_group++;
      if (cur_quad.next_group == cur_quad.group_list.size()) begin
        cur_quad.complete = 1;
        quads.push_back(cur_quad);
        cur_quad = null;
      end
      if (last) begin
        if (cur_quad != null) error("stimulus: sus_last before the quad's last group");
        wave_open = 0;
        if (sus_full_wave && sus_beats == WAVE_BEATS) begin
          int cycles;
          cycles = int'(cycle - sus_first_cycle) + 1;
          full_suspend_waves++;
          if (cycles > max_suspend_wave_cycles) max_suspend_wave_cycles = cycles;
          if (check_rate && cycles > WAVE_BEATS) error($sformatf("full all-live suspend wave took %0d cycles", cycles));
        end
      end
    endfunction

    // SLOT RESPONSE
    function void slot_response(bit [7:0] wave, bit [2:0] quad, bit [3:0] lane_valid, bit [35:0] ids, longint cycle);
      csp_quad q;
      now = cycle;
      stat_slot_responses++;
      if (quads.size() == 0) begin
        if (cur_quad != null && cur_quad.wave == wave && cur_quad.quad == quad)
          error($sformatf("slot response for w%0d q%0d before its last beat", wave, quad));
        else
          error($sformatf("slot response for w%0d q%0d with no quad outstanding", wave, quad));
        return;
      end
      q = quads.pop_front();
      if (q.wave != wave || q.quad != quad) begin
        error($sformatf("slot response w%0d q%0d, expected w%0d q%0d (acceptance order)", wave, quad, q.wave, q.quad));
      end
      if (q.lane_valid != lane_valid) begin
        error($sformatf("slot response w%0d q%0d lane_valid %b, expected %b", wave, quad, lane_valid, q.lane_valid));
      end
      for (int l = 0; l < 4; l++) begin
        csp_ray ray;
        int slot;
        int pair;
        if (!q.lane_valid[l]) continue;
        ray = rays[q.ray_id[l]];
        slot = int'(ids[9*l +: 9]);
        pair = slot / 128;
        if (pair != expected_pair(l, q.order)) begin
          error($sformatf("w%0d q%0d lane %0d got pair %0d, expected (lane + rotation %0d) mod 4 = %0d",
                          wave, quad, l, pair, q.order % 4, expected_pair(l, q.order)));
        end
        for (int m = 0; m < l; m++) begin
          if (q.lane_valid[m] && ids[9*m +: 9] == ids[9*l +: 9]) error($sformatf("w%0d q%0d lanes %0d and %0d share slot %0d", wave, quad, m, l, slot));
        end
        if (slot_owner[slot] >= 0) begin
          csp_ray old;
          old = rays[slot_owner[slot]];
          if (old.state == RAY_READY && wave_streaming(old.shader)) begin
            old.slot_released = 1;
          end else begin
            error($sformatf("slot %0d given to w%0d.l%0d while %s holds it (state %s)", slot, wave, 4*quad + l, old.name(), old.state.name()));
          end
        end
        slot_owner[slot] = ray.id;
        ray.slot = slot;
        ray.state = RAY_WAITING;
        waiting_q[pair].push_back(ray.id);
        if (dropped_notes.size() > 0) early_notification(ray, cycle);
      end
    endfunction

    function bit wave_streaming(bit [15:0] shader);
      foreach (waves[i]) if (!waves[i].done && waves[i].shader == shader) return 1;
      return 0;
    endfunction

    // NOTIFICATION ACCEPTED
    function void notify(bit [31:0] data, longint cycle);
      int slot;
      bit [15:0] shader;
      csp_ray ray;
      now = cycle;
      slot = int'(data[8:0]);
      shader = data[24:9];
      if (slot_owner[slot] < 0 || rays[slot_owner[slot]].state != RAY_WAITING) begin
        // a dropped notification also takes the lookup behind an evicting insert
        behind_wanted = 0;
        stat_dropped++;
        while (dropped_cycles.size() > 0 && dropped_cycles[0] + state_read_delay + NOTE_HOLD_LIMIT < cycle) begin
          void'(dropped_notes.pop_front());
          void'(dropped_cycles.pop_front());
        end
        dropped_notes.push_back(data);
        dropped_cycles.push_back(cycle);
        return;
      end
      ray = rays[slot_owner[slot]];
      take_notified(ray, shader, cycle);
      stat_taken++;
      if (bins_followed) begin
        settle_refill();
        held_rays.push_back(ray.id);
        if (behind_wanted) behind_insert(ray);
        bins_advance();
      end
    endfunction

    // Puts a notified ray on its list, behind the rays notified no later than it.
    function void take_notified(csp_ray ray, bit [15:0] shader, longint cycle);
      int key;
      int pos;
      ray.state = RAY_READY;
      ray.shader = shader;
      ray.notify_cycle = cycle;
      key = 4*int'(shader) + ray.slot / 128;
      pos = lists.exists(key) ? lists[key].size() : 0;
      while (pos > 0 && rays.exists(lists[key][pos - 1]) && rays[lists[key][pos - 1]].notify_cycle > cycle) pos--;
      lists[key].insert(pos, ray.id);
    endfunction

    // OLD NOTIFICATION OF A NEW SLOT
    // The block reads the slot state two edges after the handshake, so a
    // notification dropped here as filling acts on the ray when the slot
    // response comes by then. A hold moves the read later and
    // cannot be seen at the ports, so a response up to NOTE_HOLD_LIMIT edges
    // later leaves either outcome open.
    function void early_notification(csp_ray ray, longint cycle);
      for (int i = 0; i < dropped_notes.size(); i++) begin
        if (int'(dropped_notes[i][8:0]) != ray.slot) continue;
        if (dropped_cycles[i] + state_read_delay >= cycle) begin
          take_notified(ray, dropped_notes[i][24:9], dropped_cycles[i]);
          stat_taken++;
          stat_dropped--;
          stat_early++;
          if (bins_followed) begin
            settle_refill();
            held_rays.push_back(ray.id);
            if (behind_wanted) behind_insert(ray);
            bins_advance();
          end
          return;
        end
        if (dropped_cycles[i] + state_read_delay + NOTE_HOLD_LIMIT >= cycle && !ray.early_note) begin
          ray.early_note = 1;
          ray.early_shader = dropped_notes[i][24:9];
          ray.early_cycle = dropped_cycles[i];
        end
      end
    endfunction

    // A ray that leaves under the shader of an old notification that may have
    // been held back took that notification, and its own one was dropped.
    function void settle_early(csp_ray ray, bit [15:0] shader);
      int key;
      if (!ray.early_note || shader != ray.early_shader) return;
      ray.early_note = 0;
      if (ray.state == RAY_READY && ray.shader == shader) return;
      if (ray.state == RAY_READY) begin
        key = 4*int'(ray.shader) + ray.slot / 128;
        if (lists.exists(key)) foreach (lists[key][i]) if (lists[key][i] == ray.id) begin
          lists[key].delete(i);
          break;
        end
      end else if (ray.state == RAY_WAITING) begin
        stat_taken++;
        stat_dropped--;
      end else begin
        return;
      end
      take_notified(ray, shader, ray.early_cycle);
      stat_early_held++;
    endfunction

    // RESUME WAVE HEADER ACCEPTED
    function void wave_header(bit [15:0] shader, bit [5:0] count, bit [3:0] groups, longint cycle);
      csp_wave w;
      now = cycle;
      w = new();
      w.shader = shader;
      w.count = int'(count);
      w.groups = groups;
      w.handshake_cycle = cycle;
      w.ready_before_first = 1;
      w.ready_during_beats = 1;
      w.lane_ended = 4'b0000;
      for (int g = 0; g < 4; g++) if (groups[g]) w.group_list.push_back(g);
      for (int p = 0; p < 4; p++) w.lane_count[p] = 0;
      if (count == 0 || count > 32) error($sformatf("res_wave_count %0d out of 1..32", count));
      if (groups == 4'b0000) error("res_wave_groups is zero");
      waves.push_back(w);
      if (open_refill >= 0 && evicted_waves.size() == 0) refill_by_wave(shader);
      if (evicted_waves.size() > 0) begin
        if (shader != evicted_waves[0]) begin
          error($sformatf("wave of shader %0h, the evicted bin of shader %0h was due first", shader, evicted_waves[0]));
        end else begin
          if (join_ray >= 0) join_by_wave(int'(count));
          void'(evicted_waves.pop_front());
          evict_waves_seen++;
          // An eviction ends at the latest with the handshake of its last
          // wave. The held inserts go in here, with the setting of this
          // cycle, which is exact unless a select 0 packet falls between the
          // end and this handshake.
          if (evicted_waves.size() == 0) begin
            behind_wanted = 0;
            join_ray = -1;
            bins_advance();
          end
        end
      end
      last_wave_cycle[int'(shader)] = cycle;
      stat_waves++;
    endfunction

    // RES_READY OF THE CYCLE, FOR THE FIGURES
    function void ready_tick(bit res_ready);
      foreach (waves[i]) begin
        if (waves[i].beats == 0) begin
          if (!res_ready) waves[i].ready_before_first = 0;
        end else if (!waves[i].done) begin
          if (!res_ready) waves[i].ready_during_beats = 0;
        end
      end
    endfunction

    function void remove_from_refilled(csp_ray ray);
      int key;
      key = int'(ray.shader);
      if (!refilled_rays.exists(key)) return;
      foreach (refilled_rays[key][i]) begin
        if (refilled_rays[key][i] == ray.id) begin
          refilled_rays[key].delete(i);
          return;
        end
      end
    endfunction

    // Takes a notified ray off its list. A list pop and a wave take are seen at
    // different delays, so a younger ray may be seen first; the older ones are
    // then marked and must leave the other way. Older rays that the followed
    // bins put in another bin of the same shader are left alone.
    function void take_from_list(csp_ray ray, bit by_wave);
      int key;
      int pos;
      key = 4 * int'(ray.shader) + ray.slot / 128;
      pos = -1;
      if (lists.exists(key)) begin
        foreach (lists[key][i]) if (lists[key][i] == ray.id && pos < 0) pos = i;
      end
      if (pos < 0) begin
        error($sformatf("%s not found in the list of shader %0h pair %0d", ray.name(), ray.shader, ray.slot / 128));
        return;
      end
      lists[key].delete(pos);
      for (int i = pos - 1; i >= 0; i--) begin
        csp_ray older;
        older = rays[lists[key][i]];
        if (older.bin != ray.bin) continue;
        if (by_wave) begin
          if (older.skipped_by_spill) error($sformatf("%s was passed by both a wave and a spill pop", older.name()));
          older.skipped_by_wave = 1;
        end else begin
          if (older.skipped_by_wave) error($sformatf("%s was passed by both a wave and a spill pop", older.name()));
          older.skipped_by_spill = 1;
        end
        lists[key].delete(i);
      end
    endfunction

    // RESUME BEAT ACCEPTED
    function void resume_beat(bit [511:0] data, bit [3:0] lane_valid, bit [1:0] group, bit last,
                              bit [31:0] origin_wave, bit [19:0] origin_lane, longint cycle);
      csp_wave w;
      int expected_group;
      bit row_end;
      bit wave_end;
      now = cycle;
      w = null;
      foreach (waves[i]) if (!waves[i].done && w == null) w = waves[i];
      if (w == null) begin
        error("res_ beat with no wave handshaked");
        return;
      end
      if (w.beats == 0) begin
        int latency;
        w.first_beat_cycle = cycle;
        latency = int'(cycle - w.handshake_cycle);
        if (w.ready_before_first) begin
          if (latency > max_latency) max_latency = latency;
          if (check_latency && latency > LATENCY_LIMIT)
            error($sformatf("first beat %0d cycles after the res_wave_ handshake (shader %0h)", latency, w.shader));
        end
      end
      w.beats++;
      expected_group = w.group_list[w.group_index];
      if (int'(group) != expected_group) error($sformatf("res_group %0d, expected %0d (row %0d)", group, expected_group, w.row));

      if (w.group_index == 0) begin
        if (lane_valid == 4'b0000) error("res_ beat with no valid lane");
        w.row_lanes = lane_valid;
        w.row_origin_wave = origin_wave;
        w.row_origin_lane = origin_lane;
        for (int p = 0; p < 4; p++) begin
          w.row_ray[p] = -1;
          if (!lane_valid[p]) begin
            w.lane_ended[p] = 1;
            continue;
          end
          if (w.lane_ended[p]) error($sformatf("lane %0d valid in row %0d after an earlier row without it", p, w.row));
          w.row_ray[p] = resume_ray(w, p, origin_wave[8*p +: 8], origin_lane[5*p +: 5]);
        end
      end else begin
        if (lane_valid != w.row_lanes) error($sformatf("res_lane_valid %b changed within row %0d (was %b)", lane_valid, w.row, w.row_lanes));
        for (int p = 0; p < 4; p++) begin
          if (w.row_lanes[p] && (origin_wave[8*p +: 8] != w.row_origin_wave[8*p +: 8] || origin_lane[5*p +: 5] != w.row_origin_lane[5*p +: 5]))
            error($sformatf("origin of lane %0d changed within row %0d", p, w.row));
        end
      end

      for (int p = 0; p < 4; p++) begin
        csp_ray ray;
        if (w.row_ray[p] < 0) continue;
        ray = rays[w.row_ray[p]];
        if (!ray.groups[group]) continue;
        for (int k = 0; k < 4; k++) begin
          if (data[128*p + 32*k +: 32] != ray.regs[4*group + k]) begin
            error($sformatf("%s register %0d resumed as %h, suspended as %h", ray.name(), 4*group + k, data[128*p + 32*k +: 32], ray.regs[4*group + k]));
            break;
          end
        end
      end

      w.group_index++;
      row_end = (w.group_index == w.group_list.size());
      wave_end = row_end && (w.rays_seen >= w.count);
      if (last != wave_end) begin
        error($sformatf("res_last %0d at row %0d group %0d with %0d of %0d rays seen", last, w.row, group, w.rays_seen, w.count));
      end
      if (row_end) begin
        w.group_index = 0;
        w.row++;
      end
      if (last || (wave_end && row_end)) begin
        w.last_beat_cycle = cycle;
        finish_wave(w);
      end
    endfunction

    function int resume_ray(csp_wave w, int p, bit [7:0] wave, bit [4:0] lane);
      int key;
      csp_ray ray;
      key = origin_key(wave, lane);
      if (!by_origin.exists(key)) begin
        error($sformatf("lane %0d resumes w%0d.l%0d, which is not in the pool", p, wave, lane));
        return -1;
      end
      ray = rays[by_origin[key]];
      settle_early(ray, w.shader);
      if (ray.in_wave) begin
        error($sformatf("%s resumed twice", ray.name()));
        return -1;
      end
      if (!(ray.state == RAY_READY || (ray.state == RAY_SPILLED && ray.refill_seen))) begin
        error($sformatf("%s resumed in state %s%s", ray.name(), ray.state.name(), ray.state == RAY_SPILLED ? " without a refill read" : ""));
      end
      if (ray.shader != w.shader) begin
        error($sformatf("%s with shader %0h resumed in a wave of shader %0h", ray.name(), ray.shader, w.shader));
      end
      if (ray.state == RAY_READY && !ray.refilled) begin
        if (ray.slot / 128 != p) error($sformatf("%s from pair %0d resumed in lane %0d", ray.name(), ray.slot / 128, p));
        if (ray.skipped_by_spill) begin
          // older ray that a spill pop passed: expected here
        end else if (ray.skipped_by_wave) begin
          error($sformatf("%s resumed after a younger ray of its list", ray.name()));
        end else begin
          take_from_list(ray, 1);
        end
      end else begin
        if (refill_pair >= 0 && p != refill_pair)
          error($sformatf("refilled %s resumed in lane %0d, pair %0d had the most free slots", ray.name(), p, refill_pair));
        remove_from_refilled(ray);
        stat_refilled_resumed++;
      end
      ray.in_wave = 1;
      w.ids.push_back(ray.id);
      w.rays_seen++;
      w.lane_count[p]++;
      w.ray_groups |= ray.groups;
      if (w.rays_seen > w.count) error($sformatf("wave of shader %0h carries more than its res_wave_count %0d", w.shader, w.count));
      return ray.id;
    endfunction

    function void finish_wave(csp_wave w);
      int cycles;
      w.done = 1;
      if (w.rays_seen != w.count) error($sformatf("wave of shader %0h: res_wave_count %0d, %0d rays streamed", w.shader, w.count, w.rays_seen));
      if (w.ray_groups != w.groups) error($sformatf("wave of shader %0h: res_wave_groups %b, rays' groups %b", w.shader, w.groups, w.ray_groups));
      for (int p = 0; p < 4; p++) if (w.lane_count[p] > 8) error($sformatf("wave takes %0d rays of pair %0d", w.lane_count[p], p));
      if (strict_waves) begin
        int match;
        bit exact;
        match = -1;
        exact = 0;
        // One shader can hold bins in two sets after a hash key change, and
        // their waves come in any order. The first wave due from each bin is
        // a candidate, and one with the same counts is taken before the rest.
        foreach (expects[i]) begin
          bit behind;
          behind = 0;
          for (int j = 0; j < i; j++) if (expects[j].shader == w.shader && expects[j].bin == expects[i].bin) behind = 1;
          if (!exact && !behind && expects[i].shader == w.shader) begin
            exact = (expects[i].count[0] == w.lane_count[0] && expects[i].count[1] == w.lane_count[1] &&
                     expects[i].count[2] == w.lane_count[2] && expects[i].count[3] == w.lane_count[3]);
            if (match < 0 || exact) match = i;
          end
        end
        if (match < 0) begin
          error($sformatf("unexpected wave of shader %0h (%0d/%0d/%0d/%0d)", w.shader, w.lane_count[0], w.lane_count[1], w.lane_count[2], w.lane_count[3]));
        end else begin
          // waves of different bins may come in any order
          csp_wave_expect e;
          e = expects[match];
          expects.delete(match);
          if (e.shader != w.shader || e.count[0] != w.lane_count[0] || e.count[1] != w.lane_count[1] ||
              e.count[2] != w.lane_count[2] || e.count[3] != w.lane_count[3])
            error($sformatf("wave of shader %0h with %0d/%0d/%0d/%0d rays per pair, expected shader %0h with %0d/%0d/%0d/%0d",
                            w.shader, w.lane_count[0], w.lane_count[1], w.lane_count[2], w.lane_count[3],
                            e.shader, e.count[0], e.count[1], e.count[2], e.count[3]));
        end
      end
      cycles = int'(w.last_beat_cycle - w.first_beat_cycle) + 1;
      if (w.count == 32 && w.groups == 4'hf && w.ready_during_beats) begin
        full_resume_waves++;
        if (cycles > max_resume_wave_cycles) max_resume_wave_cycles = cycles;
        if (check_rate && cycles > WAVE_BEATS) begin
          slow_resume_waves++;
          error($sformatf("full all-live resume wave of shader %0h took %0d cycles", w.shader, cycles));
        end
      end
      foreach (w.ids[i]) begin
        csp_ray ray;
        ray = rays[w.ids[i]];
        if (ray.slot >= 0 && slot_owner[ray.slot] == ray.id) slot_owner[ray.slot] = -1;
        if (ray.state == RAY_SPILLED && ring_owner.exists(ray.entry_addr) && ring_owner[ray.entry_addr] == ray.id)
          ring_owner.delete(ray.entry_addr);
        by_origin.delete(origin_key(ray.wave, ray.lane));
        live_per_wave[ray.wave]--;
        rays.delete(ray.id);
        stat_resumed++;
      end
      while (waves.size() > 0 && waves[0].done) void'(waves.pop_front());
      foreach (rays[id]) begin
        if (rays[id].slot_released && !rays[id].in_wave && !wave_streaming(rays[id].shader))
          error($sformatf("slot of %s was given to a new quad, but the ray was not in a wave", rays[id].name()));
      end
    endfunction

    // SPILL PORT REQUEST ACCEPTED
    function bit ring_entry(bit [31:0] addr, output bit [31:0] entry, output int offset, output bit on_pending);
      bit [31:0] rel;
      on_pending = 0;
      rel = addr - base_active;
      if (rel < RING_BYTES) begin
        entry = addr & ~32'(ENTRY_BYTES - 1);
        offset = int'(rel % ENTRY_BYTES);
        return 1;
      end
      if (base_change) begin
        rel = addr - base_pending;
        if (rel < RING_BYTES) begin
          on_pending = 1;
          entry = addr & ~32'(ENTRY_BYTES - 1);
          offset = int'(rel % ENTRY_BYTES);
          return 1;
        end
      end
      return 0;
    endfunction

    function void take_pending_base();
      if (rays_in_ring() > 0 || partial.num() > 0 || outstanding_reads > 0) begin
        error($sformatf("spill base %h used while the ring at %h still holds %0d rays (%0d reads owed)",
                        base_pending, base_active, rays_in_ring(), outstanding_reads));
      end
      base_active = base_pending;
      base_change = 0;
      wp_known = 0;
      rp_known = 0;
    endfunction

    function void spill_request(bit write, bit [31:0] addr, bit [255:0] data, bit [31:0] mask, longint mem_cycle);
      bit [31:0] entry;
      int offset;
      bit on_pending;
      if (addr[4:0] != 5'd0) error($sformatf("spl_req_addr %h not 32-byte aligned", addr));
      if (!ring_entry(addr, entry, offset, on_pending)) begin
        error($sformatf("spl_req_addr %h outside the ring at %h", addr, base_active));
        return;
      end
      if (on_pending) take_pending_base();
      if (write) spill_write(entry, offset, data, mask);
      else       spill_read(entry, offset);
    endfunction

    function void spill_write(bit [31:0] entry, int offset, bit [255:0] data, bit [31:0] mask);
      csp_entry part;
      int beat;
      if (!(offset == 0 || offset == 32 || offset == 64)) begin
        error($sformatf("spill write at entry offset %0d", offset));
        return;
      end
      beat = offset / 32;
      if (mask != (beat == 2 ? 32'h0000_00ff : 32'hffff_ffff)) error($sformatf("spill write at offset %0d with mask %h", offset, mask));
      if (!partial.exists(entry)) begin
        if (beat != 0) begin
          error($sformatf("spill write at %h offset %0d before offset 0", entry, offset));
          return;
        end
        if (wp_known && entry != wp_addr && !replay_entry(entry)) begin
          error($sformatf("spill entry %h written, next entry in ring order is %h", entry, wp_addr));
        end
        part = new();
        part.beats_seen = 0;
        partial[entry] = part;
      end
      part = partial[entry];
      if (beat != part.beats_seen) begin
        error($sformatf("spill write at %h offset %0d out of order", entry, offset));
        return;
      end
      part.beat[beat] = data;
      part.beats_seen++;
      if (part.beats_seen == 3) begin
        spill_complete(entry, part);
        partial.delete(entry);
        wp_known = 1;
        wp_addr = next_entry(entry);
      end
    endfunction

    function bit [31:0] next_entry(bit [31:0] entry);
      bit [31:0] base;
      base = base_active;
      return base + ((entry - base + ENTRY_BYTES) % RING_BYTES);
    endfunction

    function bit replay_entry(bit [31:0] entry);
      if (!ring_owner.exists(entry)) return 0;
      return rays.exists(ring_owner[entry]) && rays[ring_owner[entry]].replay_allowed;
    endfunction

    function void spill_complete(bit [31:0] entry, csp_entry part);
      bit [63:0] header;
      bit [15:0] shader;
      bit [7:0] wave;
      bit [4:0] lane;
      bit [15:0] mask;
      int key;
      csp_ray ray;
      header = part.beat[2][63:0];
      shader = header[15:0];
      wave = header[23:16];
      lane = header[28:24];
      mask = header[47:32];
      if (header[31:29] != 0 || header[63:48] != 0) error($sformatf("spill header %h has nonzero reserved bits", header));
      key = origin_key(wave, lane);
      if (!by_origin.exists(key)) begin
        error($sformatf("spill of w%0d.l%0d, which is not in the pool", wave, lane));
        return;
      end
      ray = rays[by_origin[key]];
      settle_early(ray, shader);
      if (ray.shader != shader || ray.mask != mask)
        error($sformatf("spill header of %s: shader %0h mask %h, expected %0h %h", ray.name(), shader, mask, ray.shader, ray.mask));
      for (int g = 0; g < 4; g++) begin
        if (!ray.groups[g]) continue;
        for (int k = 0; k < 4; k++) begin
          int r;
          r = 4*g + k;
          if (part.beat[r / 8][32*(r % 8) +: 32] != ray.regs[r]) begin
            error($sformatf("spill of %s register %0d is %h, suspended as %h", ray.name(), r, part.beat[r / 8][32*(r % 8) +: 32], ray.regs[r]));
            break;
          end
        end
      end
      if (ring_owner.exists(entry) && ring_owner[entry] != ray.id && rays.exists(ring_owner[entry])) begin
        csp_ray old;
        old = rays[ring_owner[entry]];
        if (old.state == RAY_SPILLED && !old.refill_seen) error($sformatf("spill of %s overwrites %s in entry %h", ray.name(), old.name(), entry));
      end
      if (ray.in_wave) error($sformatf("%s spilled while in a resume wave", ray.name()));
      case (ray.state)
        RAY_READY: begin
          if (bins_followed) error($sformatf("%s spilled while the bins are followed", ray.name()));
          if (!ray.refilled) begin
            if (ray.skipped_by_wave) begin
              // older ray that a wave passed: expected here
            end else if (ray.skipped_by_spill) begin
              error($sformatf("%s spilled after a younger ray of its list", ray.name()));
            end else begin
              take_from_list(ray, 0);
            end
          end else begin
            remove_from_refilled(ray);
          end
          if (ray.slot >= 0 && slot_owner[ray.slot] == ray.id) slot_owner[ray.slot] = -1;
          if (ray.slot_released) error($sformatf("%s spilled after its slot went to a new quad", ray.name()));
          stat_spilled++;
        end
        RAY_SPILLED: begin
          if (ray.refill_seen) begin
            remove_from_refilled(ray);
            if (ring_owner.exists(ray.entry_addr) && ring_owner[ray.entry_addr] == ray.id) ring_owner.delete(ray.entry_addr);
            stat_spilled++;
          end else if (ray.replay_allowed) begin
            if (ring_owner.exists(ray.entry_addr) && ring_owner[ray.entry_addr] == ray.id && ray.entry_addr != entry)
              ring_owner.delete(ray.entry_addr);
            stat_replayed++;
          end else begin
            error($sformatf("%s spilled twice (entries %h and %h)", ray.name(), ray.entry_addr, entry));
          end
        end
        default: error($sformatf("%s spilled in state %s", ray.name(), ray.state.name()));
      endcase
      if (rewrite_expected.exists(entry)) begin
        rewrite_expected.delete(entry);
        stat_replayed++;
      end
      ray.state = RAY_SPILLED;
      ray.slot = -1;
      ray.refilled = 1;
      ray.refill_seen = 0;
      ray.replay_allowed = 0;
      ray.skipped_by_wave = 0;
      ray.skipped_by_spill = 0;
      ray.entry_addr = entry;
      ring_owner[entry] = ray.id;
    endfunction

    function void spill_read(bit [31:0] entry, int offset);
      csp_ray ray;
      stat_refill_reads++;
      outstanding_reads++;
      if (!(offset == 0 || offset == 32 || offset == 64)) error($sformatf("refill read at entry offset %0d", offset));
      if (!ring_owner.exists(entry) || !rays.exists(ring_owner[entry])) begin
        error($sformatf("refill read of entry %h, which holds no spilled ray", entry));
        return;
      end
      ray = rays[ring_owner[entry]];
      if (ray.state != RAY_SPILLED) begin
        error($sformatf("refill read of entry %h holding %s in state %s", entry, ray.name(), ray.state.name()));
        return;
      end
      if (offset == 0) begin
        if (rp_known && entry != rp_addr && !ray.refill_seen) error($sformatf("refill reads entry %h, next in ring order is %h", entry, rp_addr));
        rp_beat = 0;
      end
      if (offset / 32 != rp_beat) error($sformatf("refill read of %h at offset %0d out of order", entry, offset));
      rp_beat = (rp_beat + 1) % 3;
      if (offset == 64) begin
        rp_known = 1;
        rp_addr = next_entry(entry);
      end
      if (!ray.refill_seen) begin
        ray.refill_seen = 1;
        refilled_rays[int'(ray.shader)].push_back(ray.id);
      end
    endfunction

    function void spill_response(bit [31:0] addr);
      bit [31:0] entry;
      stat_responses++;
      if (outstanding_reads > 0) outstanding_reads--;
      entry = addr & ~32'(ENTRY_BYTES - 1);
      if (bins_followed && addr - entry == 32'd64 && ring_owner.exists(entry) && rays.exists(ring_owner[entry]))
        refill_arrives(rays[ring_owner[entry]]);
    endfunction

    // LIVENESS OF FULL BINS
    // A bin whose four lists each hold 8 rays notified more than window cycles
    // ago, with no wave of its shader taken in that time, has not issued.
    function string stuck_bins(longint window);
      string text;
      int old_rays [int];
      text = "";
      foreach (lists[key]) begin
        int n = 0;
        foreach (lists[key][i]) if (rays.exists(lists[key][i]) && rays[lists[key][i]].notify_cycle + window < now) n++;
        old_rays[key] = n;
      end
      foreach (old_rays[key]) begin
        int shader;
        bit full;
        if (key % 4 != 0) continue;
        shader = key / 4;
        full = 1;
        for (int p = 0; p < 4; p++) full &= old_rays.exists(key + p) && old_rays[key + p] >= 8;
        if (full && (!last_wave_cycle.exists(shader) || last_wave_cycle[shader] + window < now))
          text = {text, $sformatf(" %0h (%0d/%0d/%0d/%0d)", shader, lists[key].size(), lists[key + 1].size(), lists[key + 2].size(), lists[key + 3].size())};
      end
      return text;
    endfunction

    // GATHER BINS
    // The bins are followed from empty while no bin ages out or fills and no
    // ray spills, so the bench must hold age-out off and keep spills away
    // meanwhile. A refill is followed only where refill_pair names its pair.
    // Each eviction and the age-out that ends the following are expected as
    // waves.
    function void follow_bins();
      foreach (way_used[s, w]) begin
        way_used[s][w] = 0;
        for (int p = 0; p < PAIRS; p++) way_count[s][w][p] = 0;
      end
      tag_sequence = 0;
      set_shaders.delete();
      bin_evictions = 0;
      bin_hits = 0;
      bin_opened = 0;
      held_rays.delete();
      behind_wanted = 0;
      join_ray = -1;
      open_refill = -1;
      open_settings.delete();
      bins_followed = 1;
    endfunction

    function void expect_bin_waves(int set, int way, bit evicted);
      int left [4];
      for (int p = 0; p < PAIRS; p++) left[p] = way_count[set][way][p];
      while (left[0] + left[1] + left[2] + left[3] > 0) begin
        int take [4];
        for (int p = 0; p < PAIRS; p++) begin
          take[p] = left[p] > 8 ? 8 : left[p];
          left[p] -= take[p];
        end
        expect_wave(way_tag[set][way], take[0], take[1], take[2], take[3], 4 * set + way);
        if (evicted) evicted_waves.push_back(way_tag[set][way]);
      end
      way_used[set][way] = 0;
      for (int p = 0; p < PAIRS; p++) way_count[set][way][p] = 0;
    endfunction

    // A notification taken HASH_PACKET_DELAY cycles or more after a select 0
    // packet is hashed with the packet's setting, an earlier one with the
    // setting before it.
    function int insert_set(bit [15:0] shader);
      if (now < hash_packet_cycle + HASH_PACKET_DELAY) return set_of(shader, hash_key_before, hash_shift_before);
      return set_of(shader, hash_key, hash_shift);
    endfunction

    function int ray_pair(csp_ray ray);
      return ray.refilled ? refill_pair : ray.slot / 128;
    endfunction

    // The way of a set that an insert of the shader takes: its own bin, else
    // a free way, else -1 when the set is full of other shaders.
    function int way_for(bit [15:0] shader, int set);
      int way;
      way = -1;
      for (int w = 0; w < 4; w++) if (way_used[set][w] && way_tag[set][w] == shader) way = w;
      if (way < 0) for (int w = 3; w >= 0; w--) if (!way_used[set][w]) way = w;
      return way;
    endfunction

    function int oldest_way(int set);
      int way;
      way = 0;
      for (int w = 1; w < 4; w++) if (way_tagged[set][w] < way_tagged[set][way]) way = w;
      return way;
    endfunction

    // Puts a ray into a set. In a set full of other shaders it evicts the
    // oldest way instead and returns 0, and the ray waits for the drain.
    function bit bin_place(csp_ray ray, int set);
      int way;
      int pair;
      int total;
      way = way_for(ray.shader, set);
      if (way < 0) begin
        evict_set = set;
        evict_way = oldest_way(set);
        evict_tag = way_tag[set][evict_way];
        evict_tagged = way_tagged[set][evict_way];
        evict_waves_seen = 0;
        for (int p = 0; p < PAIRS; p++) evict_counts[p] = way_count[set][evict_way][p];
        expect_bin_waves(set, evict_way, 1);
        bin_evictions++;
        return 0;
      end
      if (!way_used[set][way]) begin
        way_used[set][way] = 1;
        way_tag[set][way] = ray.shader;
        way_tagged[set][way] = tag_sequence++;
        bin_opened++;
      end else begin
        bin_hits++;
      end
      pair = ray_pair(ray);
      way_count[set][way][pair]++;
      set_shaders[65536 * set + int'(ray.shader)] = 1;
      total = 0;
      for (int p = 0; p < PAIRS; p++) total += way_count[set][way][p];
      if (total >= 32 || (way_count[set][way][0] >= 8 && way_count[set][way][1] >= 8 && way_count[set][way][2] >= 8 && way_count[set][way][3] >= 8))
        error($sformatf("stimulus: bin of shader %0h reached an issue trigger while the bins are followed", ray.shader));
      ray.bin = way_tagged[set][way];
      return 1;
    endfunction

    // Inserts go in one at a time. One that evicts waits until the eviction
    // has ended and is then hashed again. The next insert has its lookup made
    // before the eviction starts, so it either goes in as usual or waits as
    // well, and every later one waits.
    function void bins_advance();
      while (held_rays.size() > 0 && evicted_waves.size() == 0) begin
        if (rays.exists(held_rays[0]) && !bin_place(rays[held_rays[0]], insert_set(rays[held_rays[0]].shader))) begin
          behind_wanted = 1;
          if (held_rays.size() > 1 && rays.exists(held_rays[1])) behind_insert(rays[held_rays[1]]);
          break;
        end
        void'(held_rays.pop_front());
      end
    endfunction

    // WAVES OF AN EVICTION
    // Wave w of a bin takes the rays 8w to 8w+7 of each pair list.
    function int wave_take(int counts [4], int w, int p);
      int left;
      left = counts[p] - 8 * w;
      return left > 8 ? 8 : (left < 0 ? 0 : left);
    endfunction

    function int wave_total(int counts [4], int w);
      int total = 0;
      for (int p = 0; p < PAIRS; p++) total += wave_take(counts, w, p);
      return total;
    endfunction

    function int wave_number(int counts [4]);
      int most = 0;
      for (int p = 0; p < PAIRS; p++) if (counts[p] > most) most = counts[p];
      return (most + 7) / 8;
    endfunction

    // The insert right behind the one that evicts. Only where it would join
    // the evicted bin do the two outcomes differ at the ports, and the sizes
    // of the eviction waves then tell which one the block took.
    function void behind_insert(csp_ray ray);
      behind_wanted = 0;
      if (evicted_waves.size() == 0 || insert_set(ray.shader) != evict_set || ray.shader != evict_tag) return;
      join_ray = ray.id;
      join_counts = evict_counts;
      join_counts[ray_pair(ray)]++;
    endfunction

    function void join_by_wave(int count);
      int w;
      int without;
      int with_ray;
      w = evict_waves_seen;
      without = w < wave_number(evict_counts) ? wave_total(evict_counts, w) : -1;
      with_ray = w < wave_number(join_counts) ? wave_total(join_counts, w) : -1;
      if (without == with_ray) begin
        if (w == wave_number(evict_counts) - 1)
          error($sformatf("stimulus: the waves of evicted shader %0h cannot show whether %s joined them", evict_tag, rays[join_ray].name()));
        return;
      end
      if (count == with_ray) begin
        csp_ray ray;
        int due;
        ray = rays[join_ray];
        foreach (held_rays[k]) begin
          if (held_rays[k] == join_ray) begin
            held_rays.delete(k);
            break;
          end
        end
        // the waves still expected from the bin, with the ray added
        due = 0;
        for (int k = expects.size() - 1; k >= 0; k--) begin
          if (expects[k].bin == 4 * evict_set + evict_way && expects[k].shader == evict_tag) begin
            expects.delete(k);
            due++;
          end
        end
        for (int v = wave_number(evict_counts) - due; v < wave_number(join_counts); v++)
          expect_wave(evict_tag, wave_take(join_counts, v, 0), wave_take(join_counts, v, 1),
                      wave_take(join_counts, v, 2), wave_take(join_counts, v, 3), 4 * evict_set + evict_way);
        while (evicted_waves.size() < wave_number(join_counts) - w) evicted_waves.push_back(evict_tag);
        ray.bin = evict_tagged;
        bin_hits++;
        behind_joined++;
      end else begin
        behind_waited++;
      end
      join_ray = -1;
    endfunction

    // REFILL INSERTS
    // A refill is inserted after the last read response of its entry, a
    // clock crossing later. Any select 0 packet from that response until the
    // insert can apply, so the setting stays open until a wave shows it: an
    // eviction that one of the settings causes, or no eviction by the next
    // insert or age-out.
    function void refill_arrives(csp_ray ray);
      if (refill_pair < 0) begin
        error($sformatf("stimulus: %s refilled into the followed bins with its pair unknown", ray.name()));
        return;
      end
      settle_refill();
      if (held_rays.size() > 0) begin
        held_rays.push_back(ray.id);
        if (behind_wanted) behind_insert(ray);
        return;
      end
      refill_response_cycle = now;
      open_refill = ray.id;
      open_settings.delete();
      open_settings.push_back({hash_shift, hash_key});
    endfunction

    function int open_set(int i);
      return set_of(rays[open_refill].shader, open_settings[i][15:0], open_settings[i][17:16]);
    endfunction

    function void close_refill(int i, int set);
      refill_setting = open_settings[i];
      refill_choices = open_settings.size();
      if (!bin_place(rays[open_refill], set)) begin
        held_rays.push_front(open_refill);
        behind_wanted = 1;
        if (held_rays.size() > 1 && rays.exists(held_rays[1])) behind_insert(rays[held_rays[1]]);
      end
      open_refill = -1;
      open_settings.delete();
    endfunction

    function void refill_by_wave(bit [15:0] shader);
      if (!rays.exists(open_refill)) begin
        open_refill = -1;
        return;
      end
      foreach (open_settings[i]) begin
        int set;
        set = open_set(i);
        if (way_for(rays[open_refill].shader, set) < 0 && way_tag[set][oldest_way(set)] == shader) begin
          close_refill(i, set);
          return;
        end
      end
    endfunction

    function void settle_refill();
      int chosen;
      if (open_refill < 0) return;
      if (!rays.exists(open_refill)) begin
        open_refill = -1;
        return;
      end
      chosen = -1;
      foreach (open_settings[i]) begin
        if (way_for(rays[open_refill].shader, open_set(i)) < 0) continue;
        if (chosen >= 0 && open_set(i) != open_set(chosen))
          error($sformatf("stimulus: refilled %s can take set %0d or %0d without an eviction", rays[open_refill].name(), open_set(chosen), open_set(i)));
        chosen = i;
      end
      if (chosen < 0) begin
        error($sformatf("refilled %s evicts a bin under every setting it can take, and no eviction wave came", rays[open_refill].name()));
        open_refill = -1;
        open_settings.delete();
        return;
      end
      close_refill(chosen, open_set(chosen));
    endfunction

    function int shaders_in_set(int set);
      int n = 0;
      foreach (set_shaders[key]) if (key / 65536 == set) n++;
      return n;
    endfunction

    function void age_out_bins();
      settle_refill();
      if (held_rays.size() > 0) error("stimulus: age-out while an insert waits for an eviction");
      foreach (way_used[s, w]) if (way_used[s][w]) expect_bin_waves(s, w, 0);
      bins_followed = 0;
    endfunction

    // DIRECTED EXPECTATIONS
    function void expect_wave(bit [15:0] shader, int c0, int c1, int c2, int c3, int bin = -1);
      csp_wave_expect e;
      e = new();
      e.shader = shader;
      e.bin = bin;
      e.count[0] = c0;
      e.count[1] = c1;
      e.count[2] = c2;
      e.count[3] = c3;
      expects.push_back(e);
    endfunction

    // END OF A RUN
    function void report_left();
      int n = 0;
      foreach (rays[id]) begin
        if (n < 8) $display("MISMATCH: %s left in state %s (shader %0h, slot %0d, entry %h)",
                            rays[id].name(), rays[id].state.name(), rays[id].shader, rays[id].slot, rays[id].entry_addr);
        n++;
      end
      if (n > 0) error($sformatf("%0d rays never resumed", n));
      if (quads.size() > 0 || cur_quad != null) error($sformatf("%0d quads without a slot response", pending_quads()));
      if (expects.size() > 0) error($sformatf("%0d expected waves never came", expects.size()));
    endfunction

    function void print_stats();
      $display("STATS rays %0d taken %0d dropped %0d waves %0d resumed %0d spilled %0d replayed %0d refill_reads %0d refilled_resumed %0d",
               stat_rays, stat_taken, stat_dropped, stat_waves, stat_resumed, stat_spilled, stat_replayed, stat_refill_reads, stat_refilled_resumed);
    endfunction
  endclass

endpackage
