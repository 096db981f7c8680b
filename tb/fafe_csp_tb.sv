`timescale 1ns/1ps

module fafe_csp_tb;

  import csp_ref_model_pkg::*;

  // CLOCKS
  real    period_ns = 0.909;
  real    mem_period_ns = 1.0;
  real    mem_phase_ns = 0.3173;   // keeps the two clocks' edges apart
  real    reset_ns = 32.0;         // 32 cycles of the slower clock
  logic   clk_core = 1'b0;
  logic   clk_mem = 1'b0;
  logic   rst_core_n = 1'b0;
  logic   rst_mem_n = 1'b0;
  logic   test_mode = 1'b0;        // capture mode: scan_en low, resets bypass the synchronisers
  longint core_cycle = 0;
  longint mem_cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1'b1;
      #(period_ns - high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #(mem_phase_ns);
    forever begin
      #(mem_period_ns / 2.0) clk_mem = 1'b1;
      #(mem_period_ns / 2.0) clk_mem = 1'b0;
    end
  end

  // PORTS
  logic          sus_valid = 1'b0;
  logic          sus_ready;
  logic [511:0]  sus_data = '0;
  logic [3:0]    sus_lane_valid = '0;
  logic [2:0]    sus_quad = '0;
  logic          sus_first = 1'b0;
  logic          sus_last = 1'b0;
  logic [7:0]    sus_wave = '0;
  logic [15:0]   sus_mask = '0;
  logic          sus_config = 1'b0;
  logic          sus_slot_valid;
  logic [7:0]    sus_slot_wave;
  logic [2:0]    sus_slot_quad;
  logic [3:0]    sus_slot_lane_valid;
  logic [35:0]   sus_slot_id;
  logic          res_wave_valid;
  logic          res_wave_ready = 1'b0;
  logic [15:0]   res_wave_shader;
  logic [5:0]    res_wave_count;
  logic [3:0]    res_wave_groups;
  logic          res_valid;
  logic          res_ready = 1'b0;
  logic [511:0]  res_data;
  logic [3:0]    res_lane_valid;
  logic [1:0]    res_group;
  logic          res_last;
  logic [31:0]   res_origin_wave;
  logic [19:0]   res_origin_lane;
  logic          ntf_valid = 1'b0;
  logic          ntf_ready;
  logic [31:0]   ntf_data = '0;
  logic          spl_req_valid;
  logic          spl_req_ready = 1'b0;
  logic          spl_req_write;
  logic [31:0]   spl_req_addr;
  logic [255:0]  spl_req_data;
  logic [31:0]   spl_req_mask;
  logic          spl_rsp_valid = 1'b0;
  logic          spl_rsp_ready;
  logic [255:0]  spl_rsp_data = '0;
  logic [15:0]   scan_out;

  fafe_csp dut (
    .clk_core            (clk_core),
    .clk_mem             (clk_mem),
    .rst_core_n          (rst_core_n),
    .rst_mem_n           (rst_mem_n),
    .scan_en             (1'b0),
    .test_mode           (test_mode),
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .sus_valid           (sus_valid),
    .sus_ready           (sus_ready),
    .sus_data            (sus_data),
    .sus_lane_valid      (sus_lane_valid),
    .sus_quad            (sus_quad),
    .sus_first           (sus_first),
    .sus_last            (sus_last),
    .sus_wave            (sus_wave),
    .sus_mask            (sus_mask),
    .sus_config          (sus_config),
    .sus_slot_valid      (sus_slot_valid),
    .sus_slot_wave       (sus_slot_wave),
    .sus_slot_quad       (sus_slot_quad),
    .sus_slot_lane_valid (sus_slot_lane_valid),
    .sus_slot_id         (sus_slot_id),
    .res_wave_valid      (res_wave_valid),
    .res_wave_ready      (res_wave_ready),
    .res_wave_shader     (res_wave_shader),
    .res_wave_count      (res_wave_count),
    .res_wave_groups     (res_wave_groups),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .res_lane_valid      (res_lane_valid),
    .res_group           (res_group),
    .res_last            (res_last),
    .res_origin_wave     (res_origin_wave),
    .res_origin_lane     (res_origin_lane),
    .ntf_valid           (ntf_valid),
    .ntf_ready           (ntf_ready),
    .ntf_data            (ntf_data),
    .spl_req_valid       (spl_req_valid),
    .spl_req_ready       (spl_req_ready),
    .spl_req_write       (spl_req_write),
    .spl_req_addr        (spl_req_addr),
    .spl_req_data        (spl_req_data),
    .spl_req_mask        (spl_req_mask),
    .spl_rsp_valid       (spl_rsp_valid),
    .spl_rsp_ready       (spl_rsp_ready),
    .spl_rsp_data        (spl_rsp_data)
  );

  csp_ref_model model = new();
  csp_l1_model  l1 = new();

  // RESET STATE SEEN BY THE MONITORS
  // A reset reaches the logic within three cycles of its clock, and a core
  // reset reaches the memory side through the bridge within three more, so
  // the port checks start after those cycles.
  // In test mode the reset skips the two synchroniser stages and reaches the
  // local reset register at once, so the ports must follow within two cycles.
  localparam int CORE_GRACE = 4;
  localparam int MEM_GRACE = 4;
  localparam int BRIDGE_GRACE = 9;
  localparam int TEST_GRACE = 2;
  int     core_grace = CORE_GRACE;
  int     mem_grace = MEM_GRACE;
  int     bridge_grace = BRIDGE_GRACE;
  int     core_reset_age = 0;       // core cycles with rst_core_n low
  int     mem_reset_age = 0;        // mem cycles with rst_mem_n low
  int     core_reset_age_mem = 0;   // mem cycles with rst_core_n low
  int     mem_since_reset = 0;      // mem cycles since either reset was low
  int     core_since_reset = 0;
  int     core_epoch = 0;           // bumps at every core reset, flushes the core drivers
  int     mem_epoch = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_reset_age <= rst_core_n ? 0 : core_reset_age + 1;
    core_since_reset <= rst_core_n ? core_since_reset + 1 : 0;
  end

  always @(posedge clk_mem) begin
    mem_cycle <= mem_cycle + 1;
    mem_reset_age <= rst_mem_n ? 0 : mem_reset_age + 1;
    core_reset_age_mem <= rst_core_n ? 0 : core_reset_age_mem + 1;
    mem_since_reset <= (rst_core_n && rst_mem_n) ? mem_since_reset + 1 : 0;
  end

  //==========================================================================
  // SUSPEND DRIVER
  //==========================================================================
  typedef struct {
    logic [511:0] data;
    logic [3:0]   lane_valid;
    logic [2:0]   quad;
    logic         first;
    logic         last;
    logic [7:0]   wave;
    logic [15:0]  mask;
    logic         config_beat;
    int           gap;
  } sus_beat_t;

  sus_beat_t sus_q [$];
  int        sus_gap_pct = 0;
  bit        sus_armed = 0;
  int        sus_idle = 0;
  int        sus_epoch = 0;
  int        quads_enqueued = 0;     // since the last core reset, gives the expected rotation
  bit        wave_reserved [256];
  int        wave_cursor = 0;

  always @(posedge clk_core) begin
    if (sus_epoch != core_epoch) begin
      sus_epoch = core_epoch;
      sus_armed = 0;
    end else if (sus_valid && sus_ready && sus_q.size() > 0) begin
      void'(sus_q.pop_front());
      sus_armed = 0;
    end
    if (sus_q.size() > 0 && !sus_armed) begin
      sus_armed = 1;
      sus_idle = sus_q[0].gap;
      if (sus_gap_pct > 0 && $urandom_range(99) < sus_gap_pct) sus_idle += $urandom_range(3, 1);
    end
    if (sus_q.size() > 0 && sus_idle == 0) begin
      sus_valid      <= 1'b1;
      sus_data       <= sus_q[0].data;
      sus_lane_valid <= sus_q[0].lane_valid;
      sus_quad       <= sus_q[0].quad;
      sus_first      <= sus_q[0].first;
      sus_last       <= sus_q[0].last;
      sus_wave       <= sus_q[0].wave;
      sus_mask       <= sus_q[0].mask;
      sus_config     <= sus_q[0].config_beat;
    end else begin
      if (sus_idle > 0) sus_idle--;
      sus_valid      <= 1'b0;
      sus_data       <= {16{$urandom()}};
      sus_first      <= 1'($urandom());
      sus_last       <= 1'($urandom());
      sus_config     <= 1'($urandom());
    end
  end

  function automatic bit [511:0] random_beat();
    bit [511:0] data;
    for (int i = 0; i < 16; i++) data[32*i +: 32] = $urandom();
    return data;
  endfunction

  function automatic int new_wave_id();
    for (int i = 0; i < 256; i++) begin
      int w;
      w = (wave_cursor + i) % 256;
      if (!wave_reserved[w] && model.live_per_wave[w] == 0) begin
        wave_cursor = (w + 1) % 256;
        wave_reserved[w] = 1;
        return w;
      end
    end
    model.error("stimulus: no free wave id");
    return 0;
  endfunction

  // Queue one wave. lanes has bit 4q+l set for each active lane, gap_quad and
  // gap_cycles put idle cycles before the second beat of one quad.
  function automatic int send_wave(bit [31:0] lanes, bit [15:0] mask, int gap_quad = -1, int gap_cycles = 0);
    int wave;
    int groups [$];
    int beats_total;
    int beat_index;
    sus_beat_t beat;
    wave = new_wave_id();
    for (int g = 0; g < 4; g++) if (live_groups(mask)[g]) groups.push_back(g);
    beats_total = 0;
    for (int q = 0; q < 8; q++) if (lanes[4*q +: 4] != 0) beats_total += groups.size();
    beat_index = 0;
    for (int q = 0; q < 8; q++) begin
      if (lanes[4*q +: 4] == 0) continue;
      quads_enqueued++;
      foreach (groups[i]) begin
        beat.data = random_beat();
        beat.lane_valid = lanes[4*q +: 4];
        beat.quad = 3'(q);
        beat.first = (beat_index == 0);
        beat.last = (beat_index == beats_total - 1);
        beat.wave = beat.first ? 8'(wave) : 8'($urandom());
        beat.mask = beat.first ? mask : 16'($urandom());
        beat.config_beat = 1'b0;
        beat.gap = (q == gap_quad && i == 1) ? gap_cycles : 0;
        sus_q.push_back(beat);
        beat_index++;
      end
    end
    return wave;
  endfunction

  // Quad index q of the next wave lands lane l in pair (l + rotation) mod 4.
  function automatic bit [31:0] lanes_for_pair(int pair, int quads);
    bit [31:0] lanes;
    lanes = '0;
    for (int q = 0; q < quads; q++) lanes[4*q + ((pair - (quads_enqueued + q)) % 4 + 4) % 4] = 1'b1;
    return lanes;
  endfunction

  function automatic void cfg(int select, bit [31:0] value);
    sus_beat_t beat;
    beat.data = random_beat();
    beat.data[1:0] = 2'(select);
    beat.data[63:32] = value;
    beat.lane_valid = 4'($urandom());
    beat.quad = 3'($urandom());
    beat.first = 1'($urandom());
    beat.last = 1'($urandom());
    beat.wave = 8'($urandom());
    beat.mask = 16'($urandom());
    beat.config_beat = 1'b1;
    beat.gap = 0;
    sus_q.push_back(beat);
  endfunction

  function automatic bit [15:0] random_mask();
    case ($urandom_range(5))
      0: return 16'hffff;
      1: return 16'h0000;
      2: return 16'h000f << (4 * $urandom_range(3));
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic bit [31:0] random_lanes();
    bit [31:0] lanes;
    lanes = $urandom() | $urandom();
    if (lanes == 0) lanes = 32'h1;
    return lanes;
  endfunction

  function automatic int ready_rays_of(bit [15:0] shader);
    int n = 0;
    foreach (model.rays[id]) if (model.rays[id].state == RAY_READY && model.rays[id].shader == shader) n++;
    return n;
  endfunction

  // Wait until the suspend queue has room. The suspend port may stall while
  // the pool is full, but not for 5000 cycles without a beat taken.
  int sus_stalls = 0;

  task automatic sus_room(int depth = 48);
    int still = 0;
    int accepted;
    accepted = model.stat_rays;
    while (sus_q.size() > depth && still < 5000) begin
      @(posedge clk_core);
      still = (model.stat_rays == accepted) ? still + 1 : 0;
      accepted = model.stat_rays;
    end
    if (still >= 5000) begin
      sus_stalls++;
      if (sus_stalls == 1)
        model.error($sformatf("suspend stalled for 5000 cycles: %0d waiting, %0d ready, %0d in the ring, slots held %0d/%0d/%0d/%0d, age limit %0d, last spill write at mem cycle %0d of %0d",
                              model.rays_in_state(RAY_WAITING), model.rays_in_state(RAY_READY), model.rays_in_ring(),
                              model.slots_held(0), model.slots_held(1), model.slots_held(2), model.slots_held(3),
                              model.age_limit, last_write_mem_cycle, mem_cycle));
      // nothing later in the run can move past a dead suspend port
      finish_run();
    end
  endtask

  //==========================================================================
  // NOTIFICATION DRIVER
  //==========================================================================
  typedef enum {NTF_NONE, NTF_FULL, NTF_RANDOM, NTF_DELAYED} ntf_policy_e;

  bit [31:0]    ntf_q [$];
  int           ntf_gap_pct = 0;
  int           ntf_epoch = 0;
  ntf_policy_e  ntf_policy = NTF_NONE;
  bit [15:0]    ntf_shaders [$];
  int           ntf_shader_next = 0;
  bit           ntf_even = 0;       // NTF_RANDOM gives each ray the shader with the fewest rays
  int           ntf_turn = 0;

  always @(posedge clk_core) begin
    if (ntf_epoch != core_epoch) begin
      ntf_epoch = core_epoch;
    end else if (ntf_valid && ntf_ready && ntf_q.size() > 0) begin
      void'(ntf_q.pop_front());
    end
    if (ntf_q.size() > 0 && (ntf_valid || ntf_gap_pct == 0 || $urandom_range(99) >= ntf_gap_pct)) begin
      ntf_valid <= 1'b1;
      ntf_data  <= ntf_q[0];
    end else begin
      ntf_valid <= 1'b0;
      ntf_data  <= $urandom();
    end
  end

  function automatic void notify_slot(int slot, bit [15:0] shader);
    ntf_q.push_back({7'($urandom()), shader, 9'(slot)});
  endfunction

  function automatic int take_waiting(int pair);
    while (model.waiting_q[pair].size() > 0) begin
      int id;
      id = model.waiting_q[pair].pop_front();
      if (model.rays.exists(id) && model.rays[id].state == RAY_WAITING && !model.rays[id].claimed) begin
        model.rays[id].claimed = 1;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void notify_wave(int wave, bit [15:0] shader);
    foreach (model.rays[id]) begin
      if (model.rays[id].wave == wave && model.rays[id].state == RAY_WAITING && !model.rays[id].claimed) begin
        model.rays[id].claimed = 1;
        notify_slot(model.rays[id].slot, shader);
      end
    end
  endfunction

  function automatic int waiting_count(int pair);
    return model.waiting_q[pair].size();
  endfunction

  function automatic bit [15:0] next_shader();
    bit [15:0] shader;
    shader = ntf_shaders[ntf_shader_next % ntf_shaders.size()];
    ntf_shader_next++;
    return shader;
  endfunction

  // Rays in the bin of each shader, counting notifications still queued.
  // Ties go round the shaders in turn.
  function automatic bit [15:0] emptiest_shader();
    int load [int];
    int best;
    foreach (ntf_shaders[i]) load[int'(ntf_shaders[i])] = 0;
    foreach (ntf_q[i]) if (load.exists(int'(ntf_q[i][24:9]))) load[int'(ntf_q[i][24:9])]++;
    foreach (load[shader]) for (int p = 0; p < 4; p++) if (model.lists.exists(4 * shader + p)) load[shader] += model.lists[4 * shader + p].size();
    ntf_turn++;
    best = ntf_turn % ntf_shaders.size();
    for (int k = 0; k < ntf_shaders.size(); k++) begin
      int i;
      i = (ntf_turn + k) % ntf_shaders.size();
      if (load[int'(ntf_shaders[i])] < load[int'(ntf_shaders[best])]) best = i;
    end
    return ntf_shaders[best];
  endfunction

  // Notify counts[p] waiting rays of pair p for one shader, pairs interleaved at random.
  function automatic void notify_counts(bit [15:0] shader, int c0, int c1, int c2, int c3, output int slots [$]);
    int left [4];
    int total;
    left[0] = c0;
    left[1] = c1;
    left[2] = c2;
    left[3] = c3;
    total = c0 + c1 + c2 + c3;
    slots.delete();
    while (total > 0) begin
      int p;
      p = $urandom_range(3);
      if (left[p] == 0) continue;
      begin
        int id;
        id = take_waiting(p);
        if (id < 0) begin
          model.error($sformatf("stimulus: no waiting ray in pair %0d", p));
          return;
        end
        notify_slot(model.rays[id].slot, shader);
        slots.push_back(model.rays[id].slot);
      end
      left[p]--;
      total--;
    end
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n && ntf_policy == NTF_FULL) begin
      if (waiting_count(0) >= 8 && waiting_count(1) >= 8 && waiting_count(2) >= 8 && waiting_count(3) >= 8) begin
        bit [15:0] shader;
        int order [$];
        shader = next_shader();
        for (int i = 0; i < 32; i++) order.push_back(i % 4);
        order.shuffle();
        foreach (order[i]) begin
          int id;
          id = take_waiting(order[i]);
          if (id >= 0) notify_slot(model.rays[id].slot, shader);
        end
      end
    end else if (rst_core_n && ntf_policy == NTF_RANDOM) begin
      for (int n = 0; n < 2; n++) begin
        int p;
        int id;
        p = $urandom_range(3);
        id = take_waiting(p);
        if (id >= 0 && ntf_even) notify_slot(model.rays[id].slot, emptiest_shader());
        else if (id >= 0) notify_slot(model.rays[id].slot, ntf_shaders[$urandom_range(ntf_shaders.size() - 1)]);
      end
    end
  end

  // DELAYED NOTIFICATIONS
  // NTF_DELAYED notifies every ray ntf_delay_min to ntf_delay_max cycles after
  // its slot response, with the shader of its wave in wave_shader, else with
  // the shaders in turn. Rays already queued are notified even after the
  // policy changes.
  int        ntf_delay_min = 1;
  int        ntf_delay_max = 1;
  bit [15:0] wave_shader [int];
  int        delayed_slot [$];
  bit [15:0] delayed_shader [$];
  longint    delayed_due [$];

  always @(posedge clk_core) begin
    if (rst_core_n && ntf_policy == NTF_DELAYED) begin
      for (int p = 0; p < 4; p++) begin
        int id;
        id = take_waiting(p);
        while (id >= 0) begin
          delayed_slot.push_back(model.rays[id].slot);
          if (wave_shader.exists(int'(model.rays[id].wave))) delayed_shader.push_back(wave_shader[int'(model.rays[id].wave)]);
          else delayed_shader.push_back(next_shader());
          delayed_due.push_back(core_cycle + $urandom_range(ntf_delay_max, ntf_delay_min) - 1);
          id = take_waiting(p);
        end
      end
    end

    begin
      int i;
      i = 0;
      while (i < delayed_due.size()) begin
        if (delayed_due[i] <= core_cycle) begin
          notify_slot(delayed_slot[i], delayed_shader[i]);
          delayed_slot.delete(i);
          delayed_shader.delete(i);
          delayed_due.delete(i);
        end else begin
          i++;
        end
      end
    end
  end

  function automatic int notifications_due();
    return delayed_due.size() + ntf_q.size();
  endfunction

  //==========================================================================
  // RESUME DRIVER
  //==========================================================================
  int res_ready_pct = 100;
  int res_wave_ready_pct = 100;

  // A full bin must issue within a bounded time while the SM takes every
  // wave and beat at once. The window covers a wave of 32 beats from each
  // of the other bins, since the order between bins is free.
  localparam int STUCK_WINDOW = 1500;
  longint res_held_cycle = 0;
  bit     stuck_reported = 0;

  always @(posedge clk_core) begin
    if (res_ready_pct < 100 || res_wave_ready_pct < 100 || !rst_core_n) res_held_cycle = core_cycle;
    if (core_cycle % 64 == 0 && core_cycle > res_held_cycle + STUCK_WINDOW && !stuck_reported) begin
      string stuck;
      stuck = model.stuck_bins(STUCK_WINDOW);
      if (stuck != "") begin
        model.error($sformatf("full bins with no wave for %0d cycles, shader (rays per pair):%s", STUCK_WINDOW, stuck));
        stuck_reported = 1;
      end
    end
  end

  always @(posedge clk_core) begin
    res_ready      <= ($urandom_range(99) < res_ready_pct);
    res_wave_ready <= ($urandom_range(99) < res_wave_ready_pct);
  end

  //==========================================================================
  // L1 MODEL ON THE SPILL PORT
  //==========================================================================
  int     l1_req_ready_pct = 100;
  int     l1_rsp_pct = 100;
  int     l1_latency_min = 2;
  int     l1_latency_max = 6;
  int     l1_epoch = 0;
  int     l1_req_budget = -1;     // requests the L1 still takes, -1 for no limit
  bit [31:0] write_log [$];       // addresses of accepted spill writes
  bit [31:0] rsp_addr_shown = '0; // address of the response on spl_rsp_data

  always @(posedge clk_mem) begin
    if (!rst_mem_n || l1_epoch != mem_epoch) begin
      l1_epoch = mem_epoch;
      l1.port_reset();
      spl_req_ready <= 1'b0;
      spl_rsp_valid <= 1'b0;
    end else begin
      if (spl_req_valid && spl_req_ready) begin
        if (spl_req_write) l1.write(spl_req_addr, spl_req_data, spl_req_mask);
        else l1.read(spl_req_addr, mem_cycle + $urandom_range(l1_latency_max, l1_latency_min));
        if (spl_req_write) write_log.push_back(spl_req_addr);
        if (l1_req_budget > 0) l1_req_budget--;
      end
      if (spl_rsp_valid && spl_rsp_ready) begin
        void'(l1.rsp_data.pop_front());
        void'(l1.rsp_addr.pop_front());
        void'(l1.rsp_due.pop_front());
      end
      spl_req_ready <= ($urandom_range(99) < l1_req_ready_pct) && l1_req_budget != 0;
      if (spl_rsp_valid && !spl_rsp_ready) begin
        spl_rsp_valid <= 1'b1;
      end else if (l1.rsp_data.size() > 0 && l1.rsp_due[0] <= mem_cycle && $urandom_range(99) < l1_rsp_pct) begin
        spl_rsp_valid <= 1'b1;
        spl_rsp_data  <= l1.rsp_data[0];
        rsp_addr_shown <= l1.rsp_addr[0];
      end else begin
        spl_rsp_valid <= 1'b0;
        spl_rsp_data  <= {8{$urandom()}};
      end
    end
  end

  //==========================================================================
  // CORE MONITORS
  //==========================================================================
  logic          prev_res_wave_valid = 0;
  logic          prev_res_wave_ready = 0;
  logic [25:0]   prev_res_wave = '0;
  logic          prev_res_valid = 0;
  logic          prev_res_ready = 0;
  logic [571:0]  prev_res = '0;
  int            core_transfer_in_reset = 0;
  int            header_writes [4] = '{0, 0, 0, 0};   // header writes wanted in each pair at this edge
  int            refill_inserts = 0;                  // last read responses of an entry
  int            refill_inserts_counted = 0;

  function automatic void monitor_reset_core();
    if (core_reset_age >= core_grace) begin
      if (sus_ready || ntf_ready || res_wave_valid || res_valid || sus_slot_valid)
        model.error($sformatf("core port active %0d cycles into rst_core_n: sus_ready %b ntf_ready %b res_wave_valid %b res_valid %b sus_slot_valid %b",
                              core_reset_age, sus_ready, ntf_ready, res_wave_valid, res_valid, sus_slot_valid));
    end
    if (rst_core_n && core_since_reset > 4) begin
      if ($isunknown({sus_ready, ntf_ready, res_wave_valid, res_valid, sus_slot_valid}))
        model.error("unknown value on a core control output");
      if (sus_slot_valid && $isunknown({sus_slot_wave, sus_slot_quad, sus_slot_lane_valid, sus_slot_id}))
        model.error("unknown value on sus_slot_*");
      if (res_wave_valid && $isunknown({res_wave_shader, res_wave_count, res_wave_groups}))
        model.error("unknown value on res_wave_*");
      if (res_valid && $isunknown({res_lane_valid, res_group, res_last, res_origin_wave, res_origin_lane}))
        model.error("unknown value on res_*");
    end
  endfunction

  function automatic void monitor_resume_protocol();
    if (rst_core_n && core_since_reset > 8) begin
      if (prev_res_wave_valid && !prev_res_wave_ready &&
          (!res_wave_valid || prev_res_wave != {res_wave_shader, res_wave_count, res_wave_groups}))
        model.error("res_wave_valid or its payload changed before the handshake");
      if (prev_res_valid && !prev_res_ready &&
          (!res_valid || prev_res != {res_data, res_lane_valid, res_group, res_last, res_origin_wave, res_origin_lane}))
        model.error("res_valid or its payload changed before the handshake");
    end
    prev_res_wave_valid = res_wave_valid;
    prev_res_wave_ready = res_wave_ready;
    prev_res_wave = {res_wave_shader, res_wave_count, res_wave_groups};
    prev_res_valid = res_valid;
    prev_res_ready = res_ready;
    prev_res = {res_data, res_lane_valid, res_group, res_last, res_origin_wave, res_origin_lane};
  endfunction

  bit verbose = 0;

  function automatic void trace_core();
    if (sus_slot_valid) $display("%0d SLOT w%0d q%0d lanes %b ids %h", core_cycle, sus_slot_wave, sus_slot_quad, sus_slot_lane_valid, sus_slot_id);
    if (res_wave_valid && res_wave_ready) $display("%0d WAVE shader %h count %0d groups %b", core_cycle, res_wave_shader, res_wave_count, res_wave_groups);
    if (res_valid && res_ready) $display("%0d BEAT lanes %b group %0d last %b origin %h %h", core_cycle, res_lane_valid, res_group, res_last, res_origin_wave, res_origin_lane);
    if (ntf_valid && ntf_ready) $display("%0d NTF slot %0d shader %h", core_cycle, ntf_data[8:0], ntf_data[24:9]);
    if (sus_valid && sus_ready) $display("%0d SUS cfg %b first %b last %b wave %0d quad %0d lanes %b mask %h", core_cycle, sus_config, sus_first, sus_last, sus_wave, sus_quad, sus_lane_valid, sus_mask);
  endfunction

  // One block samples every core port, in an order that a same-cycle slot
  // response, notification and beat need: responses before the beats of the cycle.
  always @(posedge clk_core) begin
    model.now = core_cycle;
    monitor_reset_core();
    monitor_resume_protocol();
    if (!rst_core_n) begin
      if ((sus_valid && sus_ready) || (ntf_valid && ntf_ready) || (res_wave_valid && res_wave_ready) || (res_valid && res_ready))
        core_transfer_in_reset++;
    end else begin
      if (verbose) trace_core();
      if (sus_slot_valid) begin
        int taken;
        taken = model.stat_taken;
        model.slot_response(sus_slot_wave, sus_slot_quad, sus_slot_lane_valid, sus_slot_id, core_cycle);
        // an old notification that reaches a new ray writes a header in a pair not known here
        if (model.stat_taken != taken) for (int p = 0; p < 4; p++) header_writes[p]++;
      end
      if (res_wave_valid && res_wave_ready)
        model.wave_header(res_wave_shader, res_wave_count, res_wave_groups, core_cycle);
      model.ready_tick(res_ready);
      if (res_valid && res_ready)
        model.resume_beat(res_data, res_lane_valid, res_group, res_last, res_origin_wave, res_origin_lane, core_cycle);
      if (ntf_valid && ntf_ready) begin
        int taken;
        taken = model.stat_taken;
        model.notify(ntf_data, core_cycle);
        if (model.stat_taken != taken) header_writes[ntf_data[8:7]]++;
      end
      if (sus_valid && sus_ready) begin
        int quads;
        quads = model.quad_count;
        model.suspend_beat(sus_data, sus_lane_valid, sus_quad, sus_first, sus_last, sus_wave, sus_mask, sus_config, core_cycle);
        if (sus_last && !sus_config) wave_reserved[model.cur_wave] = 0;
        if (model.quad_count != quads) for (int l = 0; l < 4; l++) if (sus_lane_valid[l]) header_writes[(l + quads) % 4]++;
      end
      if (refill_inserts != refill_inserts_counted) begin
        for (int p = 0; p < 4; p++) header_writes[p] += refill_inserts - refill_inserts_counted;
        refill_inserts_counted = refill_inserts;
      end
    end
  end

  // NOTIFICATION READY
  // Apart from an eviction and a wait for list links, ntf_ready falls only
  // for the short waits that the specification lists, and for at most
  // NTF_WAIT_BOUND cycles in a row. The signals are read at the falling edge,
  // after the model has taken the rising edge's transfers.
  localparam int NTF_WAIT_BOUND = 8;
  int  ntf_wait_bound = NTF_WAIT_BOUND;   // +ntf_wait_bound=N tightens it to show the check failing
  int  ntf_low_cycles = 0;
  int  ntf_low_longest = 0;
  bit  ntf_low_excused = 0;
  bit  ntf_low_link = 0;
  bit  ntf_low_reported = 0;

  initial void'($value$plusargs("ntf_wait_bound=%d", ntf_wait_bound));

  // +state_read_delay=N moves the model's slot state read to show the check failing
  initial void'($value$plusargs("state_read_delay=%d", model.state_read_delay));

  // HEADER WRITES PER PAIR
  // A wait for list links needs the header macro of one pair to fall behind.
  // Each taken notification, new slot and refill counts as one write in its
  // pair, the macro takes one a cycle, and a wait is possible while the count
  // of one pair runs LINK_BACKLOG or more ahead. The pair of a refill is not
  // known here, so it counts in every pair.
  localparam int LINK_BACKLOG = 4;
  int  header_backlog [4] = '{0, 0, 0, 0};
  int  link_wait_longest = 0;
  int  link_waits = 0;

  function automatic bit link_wait_possible();
    foreach (header_backlog[p]) if (header_backlog[p] >= LINK_BACKLOG) return 1;
    return 0;
  endfunction

  // Five shaders in one set under the setting before or after the last
  // select 0 packet, or an eviction that the followed bins expect.
  function automatic bit eviction_possible();
    int shaders [int];
    int load [2][SETS];
    if (model.bins_followed) return model.evicted_waves.size() > 0;
    foreach (model.rays[id]) begin
      if (model.rays[id].state == RAY_READY || (model.rays[id].state == RAY_SPILLED && model.rays[id].refill_seen))
        shaders[int'(model.rays[id].shader)] = 1;
    end
    foreach (load[i, set]) load[i][set] = 0;
    foreach (shaders[shader]) begin
      load[0][set_of(16'(shader), model.hash_key, model.hash_shift)]++;
      load[1][set_of(16'(shader), model.hash_key_before, model.hash_shift_before)]++;
    end
    foreach (load[i, set]) if (load[i][set] > 4) return 1;
    return 0;
  endfunction

  always @(negedge clk_core) begin
    foreach (header_backlog[p]) begin
      header_backlog[p] = rst_core_n ? header_backlog[p] + header_writes[p] - 1 : 0;
      if (header_backlog[p] < 0) header_backlog[p] = 0;
      header_writes[p] = 0;
    end
    if (!rst_core_n || core_since_reset < 8 || ntf_ready) begin
      if (ntf_low_cycles > 0 && ntf_low_link && !ntf_low_excused) begin
        link_waits++;
        if (ntf_low_cycles > link_wait_longest) link_wait_longest = ntf_low_cycles;
      end else if (ntf_low_cycles > ntf_low_longest && !ntf_low_excused) begin
        ntf_low_longest = ntf_low_cycles;
      end
      ntf_low_cycles = 0;
      ntf_low_excused = 0;
      ntf_low_link = 0;
    end else begin
      ntf_low_cycles++;
      if (!ntf_low_link) ntf_low_link = link_wait_possible();
      // Two cycles are common without an eviction, so the model is asked
      // only from the third on.
      if (ntf_low_cycles > 2 && !ntf_low_excused) ntf_low_excused = eviction_possible();
      if (ntf_low_cycles == ntf_wait_bound + 1 && !ntf_low_excused && !ntf_low_link && !ntf_low_reported) begin
        model.error($sformatf("ntf_ready low for more than %0d cycles at core cycle %0d with no eviction and no wait for list links possible", ntf_wait_bound, core_cycle));
        ntf_low_reported = 1;
      end
    end
  end

  // cycles in which both directions moved a beat
  int duplex_cycles = 0;
  always @(posedge clk_core) begin
    if (sus_valid && sus_ready && !sus_config && res_valid && res_ready) duplex_cycles++;
  end


  //==========================================================================
  // SRAM ENABLES
  //==========================================================================
  // The macro models count their enables, and no count may move while the core
  // logic is in reset or while the block is idle. An edge's count is read at
  // the falling edge after it, so the order of the models and this block
  // within the rising edge does not matter.
  localparam int IDLE_SETTLE = 16;
  int              quiet_cycles = 0;
  bit              enable_barred = 0;
  string           barred_reason;
  longint unsigned bank_enables_seen = 0;
  longint unsigned header_enables_seen = 0;
  longint unsigned bank_enables_total = 0;
  longint unsigned header_enables_total = 0;
  int              reset_edges_checked = 0;
  int              idle_edges_checked = 0;

  // Busy while a valid is high at a port or a ray is anything but waiting.
  function automatic bit block_busy();
    if (sus_q.size() > 0 || ntf_q.size() > 0) return 1;
    if (sus_valid || ntf_valid || res_wave_valid || res_valid || spl_req_valid || spl_rsp_valid) return 1;
    if (model.pending_quads() > 0 || model.waves_open() > 0 || model.outstanding_reads > 0) return 1;
    return model.rays_in_state(RAY_WAITING) != model.live_rays();
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      quiet_cycles = IDLE_SETTLE;
      enable_barred = (core_reset_age >= core_grace);
      barred_reason = $sformatf("%0d cycles into rst_core_n", core_reset_age);
      if (enable_barred) reset_edges_checked++;
    end else begin
      quiet_cycles = block_busy() ? 0 : (quiet_cycles < IDLE_SETTLE ? quiet_cycles + 1 : IDLE_SETTLE);
      enable_barred = (quiet_cycles >= IDLE_SETTLE);
      barred_reason = "in an idle block";
      if (enable_barred) idle_edges_checked++;
    end
  end

  always @(negedge clk_core) begin
    longint unsigned bank_enables;
    longint unsigned header_enables;
    bank_enables = fakeram_256x128_pkg::enables - bank_enables_seen;
    header_enables = fakeregfile_128x64_pkg::enables - header_enables_seen;
    bank_enables_seen = fakeram_256x128_pkg::enables;
    header_enables_seen = fakeregfile_128x64_pkg::enables;
    bank_enables_total += bank_enables;
    header_enables_total += header_enables;
    if (enable_barred && (bank_enables > 0 || header_enables > 0))
      model.error($sformatf("SRAM enabled %s: %0d bank and %0d header macro enables", barred_reason, bank_enables, header_enables));
  end

  //==========================================================================
  // SPILL PORT MONITOR
  //==========================================================================
  logic          prev_req_valid = 0;
  logic          prev_req_ready = 0;
  logic [320:0]  prev_req = '0;
  int            spill_writes = 0;
  int            refill_responses = 0;
  longint        last_write_mem_cycle = 0;
  longint        last_response_mem_cycle = 0;
  int            ring_entries = 0;                   // written and not yet read, valid without a memory reset

  always @(posedge clk_mem) begin
    if (mem_reset_age >= mem_grace || core_reset_age_mem >= bridge_grace) begin
      if (spl_req_valid || spl_rsp_ready)
        model.error($sformatf("spill port active in reset (rst_mem_n %0d cycles, rst_core_n %0d mem cycles): spl_req_valid %b spl_rsp_ready %b",
                              mem_reset_age, core_reset_age_mem, spl_req_valid, spl_rsp_ready));
    end
    if (mem_since_reset > 16) begin
      if ($isunknown({spl_req_valid, spl_rsp_ready})) model.error("unknown value on a spill control output");
      if (spl_req_valid && $isunknown({spl_req_write, spl_req_addr, spl_req_mask})) model.error("unknown value on spl_req_*");
      if (prev_req_valid && !prev_req_ready &&
          (!spl_req_valid || prev_req != {spl_req_write, spl_req_addr, spl_req_data, spl_req_mask}))
        model.error("spl_req_valid or its payload changed before the handshake");
    end
    if (!rst_core_n) ring_entries = 0;
    prev_req_valid = spl_req_valid;
    prev_req_ready = spl_req_ready;
    prev_req = {spl_req_write, spl_req_addr, spl_req_data, spl_req_mask};
    if (rst_core_n && rst_mem_n) begin
      if (verbose && spl_req_valid && spl_req_ready) $display("%0d MEM %0d REQ write %b addr %h", core_cycle, mem_cycle, spl_req_write, spl_req_addr);
      if (verbose && spl_rsp_valid && spl_rsp_ready) $display("%0d MEM %0d RSP", core_cycle, mem_cycle);
      if (spl_req_valid && spl_req_ready) begin
        model.spill_request(spl_req_write, spl_req_addr, spl_req_data, spl_req_mask, mem_cycle);
        if (spl_req_write) begin
          spill_writes++;
          last_write_mem_cycle = mem_cycle;
        end
        if (spl_req_write && spl_req_addr[6:0] == 7'd64) ring_entries++;
        if (!spl_req_write && spl_req_addr[6:0] == 7'd0) ring_entries--;
      end
      if (spl_rsp_valid && spl_rsp_ready) begin
        model.spill_response(rsp_addr_shown);
        if (rsp_addr_shown[6:0] == 7'd64) refill_inserts++;
        refill_responses++;
        last_response_mem_cycle = mem_cycle;
      end
    end
  end

  //==========================================================================
  // RESET EXIT
  //==========================================================================
  // Edge 0 of a clock is its first rising edge after the reset input rises.
  // A window stays open for EXIT_WINDOW edges and closes at once when either
  // reset is asserted again.
  localparam int EXIT_WINDOW = 48;
  realtime core_rise_ns = -1.0;
  realtime mem_rise_ns = -1.0;
  realtime core_edge_ns = 0.0;
  realtime mem_edge_ns = 0.0;
  exit_e   core_exit_kind = EXIT_BOTH;
  exit_e   mem_exit_kind = EXIT_BOTH;
  int      core_exit_edge = -1;
  int      mem_exit_edge = -1;
  int      exit_windows = 0;
  int      request_edge = -1;       // first edge of the window with spl_req_valid high

  always @(posedge rst_core_n) core_rise_ns = $realtime;
  always @(posedge rst_mem_n) mem_rise_ns = $realtime;

  function automatic void check_exit(exit_port_e port, logic value, exit_e kind, int edge_count);
    int expected;
    string port_name;
    string release_name;
    expected = model.exit_edge(port, kind, test_mode);
    if (expected < 0) return;
    port_name = port.name().substr(5, port.name().len() - 1).tolower();
    release_name = $sformatf("%s release in %s mode", kind.name().substr(5, kind.name().len() - 1).tolower(), test_mode ? "test" : "func");
    if (exit_ready(port) && edge_count == expected && value !== 1'b1)
      model.error($sformatf("%s low at edge %0d after a %s, where it rises", port_name, edge_count, release_name));
    if (edge_count < expected && value !== 1'b0)
      model.error($sformatf("%s high at edge %0d after a %s, %s edge %0d", port_name, edge_count, release_name,
                            exit_ready(port) ? "rising at" : "earliest", expected));
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_mem_n) begin
      core_exit_edge = -1;
    end else if (core_rise_ns > core_edge_ns) begin
      core_exit_kind = (mem_rise_ns == core_rise_ns) ? EXIT_BOTH : EXIT_CORE;
      core_exit_edge = 0;
      exit_windows++;
    end else if (core_exit_edge >= 0) begin
      core_exit_edge = core_exit_edge < EXIT_WINDOW ? core_exit_edge + 1 : -1;
    end
    if (core_exit_edge >= 0) begin
      check_exit(EXIT_SUS_READY, sus_ready, core_exit_kind, core_exit_edge);
      check_exit(EXIT_NTF_READY, ntf_ready, core_exit_kind, core_exit_edge);
      check_exit(EXIT_RES_WAVE_VALID, res_wave_valid, core_exit_kind, core_exit_edge);
      check_exit(EXIT_RES_VALID, res_valid, core_exit_kind, core_exit_edge);
      check_exit(EXIT_SUS_SLOT_VALID, sus_slot_valid, core_exit_kind, core_exit_edge);
    end
    core_edge_ns = $realtime;
  end

  always @(posedge clk_mem) begin
    bit core_rose;
    bit mem_rose;
    core_rose = core_rise_ns > mem_edge_ns;
    mem_rose = mem_rise_ns > mem_edge_ns;
    if (!rst_core_n || !rst_mem_n) begin
      mem_exit_edge = -1;
    end else if (core_rose || mem_rose) begin
      mem_exit_kind = (core_rise_ns == mem_rise_ns) ? EXIT_BOTH : (core_rose ? EXIT_CORE : EXIT_MEM);
      mem_exit_edge = 0;
      if (mem_exit_kind == EXIT_MEM) exit_windows++;
    end else if (mem_exit_edge >= 0) begin
      mem_exit_edge = mem_exit_edge < EXIT_WINDOW ? mem_exit_edge + 1 : -1;
    end
    if (mem_exit_edge == 0) request_edge = -1;
    if (mem_exit_edge >= 0) begin
      check_exit(EXIT_SPL_RSP_READY, spl_rsp_ready, mem_exit_kind, mem_exit_edge);
      check_exit(EXIT_SPL_REQ_VALID, spl_req_valid, mem_exit_kind, mem_exit_edge);
      if (spl_req_valid && request_edge < 0) request_edge = mem_exit_edge;
    end
    mem_edge_ns = $realtime;
  end

  //==========================================================================
  // RESETS
  //==========================================================================
  task automatic flush_core_stimulus();
    sus_q.delete();
    ntf_q.delete();
    delayed_slot.delete();
    delayed_shader.delete();
    delayed_due.delete();
    foreach (wave_reserved[i]) wave_reserved[i] = 0;
    quads_enqueued = 0;
    core_epoch++;
  endtask

  // Assert one or both resets 100 ps after the current edge, for the minimum length.
  task automatic pulse_reset(bit core, bit mem, real length_ns = 32.0);
    #0.1;
    if (core) rst_core_n = 1'b0;
    if (mem) rst_mem_n = 1'b0;
    if (core) begin
      model.reset_core();
      flush_core_stimulus();
    end
    if (mem) begin
      model.reset_mem();
      mem_epoch++;
    end
    #(length_ns);
    if (core) rst_core_n = 1'b1;
    if (mem) rst_mem_n = 1'b1;
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic mem_cycles(int n);
    repeat (n) @(posedge clk_mem);
  endtask

  //==========================================================================
  // SEQUENCES
  //==========================================================================
  task automatic wait_responses(int limit = 4000);
    int waited = 0;
    while ((sus_q.size() > 0 || model.pending_quads() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) model.error($sformatf("suspend stalled: %0d beats queued, %0d quads without a slot response", sus_q.size(), model.pending_quads()));
  endtask

  task automatic wait_waves(int limit = 4000);
    int waited = 0;
    while ((ntf_q.size() > 0 || model.waves_open() > 0 || model.expects.size() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      string missing;
      missing = "";
      foreach (model.expects[i]) missing = {missing, $sformatf(" %0h:%0d/%0d/%0d/%0d", model.expects[i].shader,
                                            model.expects[i].count[0], model.expects[i].count[1], model.expects[i].count[2], model.expects[i].count[3])};
      model.error($sformatf("resume stalled: %0d notifications queued, %0d waves open, expected waves missing:%s",
                            ntf_q.size(), model.waves_open(), missing));
    end
  endtask

  // Notify every waiting ray, let every bin age out and wait until the pool is empty.
  task automatic drain(int limit = 20000);
    int waited = 0;
    wait_responses();
    if (ntf_shaders.size() == 0) ntf_shaders.push_back(16'h0d00);
    ntf_policy = NTF_RANDOM;
    res_ready_pct = 100;
    res_wave_ready_pct = 100;
    l1_req_ready_pct = 100;
    l1_rsp_pct = 100;
    cfg(2, 32'd48);
    while ((model.live_rays() > 0 || sus_q.size() > 0 || ntf_q.size() > 0 || model.waves_open() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) model.error($sformatf("drain incomplete after %0d cycles: %0d rays in the pool (%0d waiting, %0d ready, %0d spilled), %0d waves open",
                                               limit, model.live_rays(), model.rays_in_state(RAY_WAITING), model.rays_in_state(RAY_READY),
                                               model.rays_in_state(RAY_SPILLED), model.waves_open()));
    ntf_policy = NTF_NONE;
    cycles(20);
  endtask

  task automatic start(int settle = 40);
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    #(reset_ns + 5.0);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    cycles(settle);
  endtask

  function automatic bit [15:0] shader_in_set(int set, int way, bit [15:0] key = 16'd0, bit [1:0] shift = 2'd0);
    // search upwards from 0x100 + 8 * way, so that different ways give different shaders
    bit [15:0] shader;
    for (int s = 16'h0100 + 8 * way; s < 16'hffff; s++) begin
      if (set_of(16'(s), key, shift) == set % SETS) begin
        shader = 16'(s);
        if (way-- == 0) return shader;
      end
    end
    return 16'hffff;
  endfunction

  // SHADER SPREAD
  // Phases that are not about set conflicts keep at most four live shaders in
  // a set, so that no insert evicts a bin.
  localparam int WAYS = 4;
  localparam int NUM_BINS = WAYS * SETS;

  function automatic void use_shaders(int n, int first_set = 0);
    ntf_shaders.delete();
    for (int i = 0; i < n; i++) ntf_shaders.push_back(shader_in_set((first_set + i) % SETS, i / SETS + 1, model.hash_key, model.hash_shift));
  endfunction

  task automatic ensure_waiting(int per_pair, bit [15:0] mask = 16'hffff);
    while (waiting_count(0) < per_pair || waiting_count(1) < per_pair || waiting_count(2) < per_pair || waiting_count(3) < per_pair) begin
      void'(send_wave(32'hffff_ffff, mask));
      wait_responses();
    end
  endtask

  //--------------------------------------------------------------------------
  // WORKLOAD
  //--------------------------------------------------------------------------
  task automatic test_workload();
    int spills_before;
    model.check_rate = 1;
    model.check_latency = 1;
    use_shaders(6);
    ntf_policy = NTF_FULL;
    spills_before = spill_writes;
    for (int w = 0; w < 90; w++) begin
      sus_room(40);
      void'(send_wave(32'hffff_ffff, 16'hffff));
    end
    wait_responses();
    wait_waves();
    ntf_policy = NTF_NONE;
    if (spill_writes != spills_before) model.error($sformatf("%0d spill writes during the workload, the ring must stay empty", spill_writes - spills_before));
    if (model.full_suspend_waves == 0 || model.full_resume_waves == 0)
      model.error($sformatf("no full all-live wave measured (suspend %0d, resume %0d)", model.full_suspend_waves, model.full_resume_waves));
    $display("FIGURE suspend_wave_cycles %0d", model.max_suspend_wave_cycles);
    $display("FIGURE resume_wave_cycles %0d", model.max_resume_wave_cycles);
    $display("FIGURE resume_latency_cycles %0d", model.max_latency);
    $display("workload: %0d full suspend waves, %0d full resume waves, %0d core cycles", model.full_suspend_waves, model.full_resume_waves, core_cycle);
    model.check_rate = 0;
    model.check_latency = 0;
  endtask

  //--------------------------------------------------------------------------
  // GATHER: FULL WAVES, LEFTOVERS, EVICTION, DUPLICATES, HASH KEY, AGE-OUT
  //--------------------------------------------------------------------------
  // End a directed gather case. When its waves did not come, flush the bins
  // by age-out so that the next case starts from empty bins.
  task automatic close_case();
    wait_waves();
    if (model.expects.size() > 0) begin
      model.expects.delete();
      model.strict_waves = 0;
      cfg(2, 32'd40);
      while (model.rays_in_state(RAY_READY) + model.rays_in_state(RAY_SPILLED) > 0 || model.waves_open() > 0) @(posedge clk_core);
      cfg(2, 32'd0);
      wait_responses();
      model.strict_waves = 1;
    end
  endtask

  task automatic test_gather();
    int slots [$];
    bit [15:0] shader;
    bit [15:0] set_shaders [5];
    longint notified_at;
    longint issued_at;

    cfg(2, 32'd0);
    model.strict_waves = 1;
    model.check_latency = 1;
    ensure_waiting(40);

    // full wave from random-pair notifications
    shader = shader_in_set(1, 1);
    model.expect_wave(shader, 8, 8, 8, 8);
    notify_counts(shader, 8, 8, 8, 8, slots);
    close_case();

    // 12 rays in pair 0 leave 4 behind, which lead the next wave
    shader = shader_in_set(2, 1);
    model.expect_wave(shader, 8, 8, 8, 4);
    notify_counts(shader, 12, 8, 8, 4, slots);
    wait_waves();
    ensure_waiting(40);
    model.expect_wave(shader, 8, 8, 8, 8);
    notify_counts(shader, 4, 8, 8, 8, slots);
    close_case();

    // 9/8/8/7 reaches 32 without age-out
    shader = shader_in_set(3, 1);
    model.expect_wave(shader, 8, 8, 8, 7);
    notify_counts(shader, 9, 8, 8, 7, slots);
    wait_waves();
    cfg(2, 32'd40);
    model.expect_wave(shader, 1, 0, 0, 0);
    close_case();
    cfg(2, 32'd0);

    // duplicate notifications at distances 0 to 3
    ensure_waiting(40);
    shader = shader_in_set(4, 1);
    model.expect_wave(shader, 8, 8, 8, 8);
    notify_counts(shader, 8, 8, 8, 8, slots);
    for (int i = 0; i < 8; i++) begin
      bit [31:0] word;
      int at;
      word = {7'd0, shader, 9'(slots[4 * i])};
      at = ntf_q.size() - 32 + 4 * i + 1 + (i % 4);
      if (at > ntf_q.size()) at = ntf_q.size();
      ntf_q.insert(at, word);
    end
    close_case();

    // fifth shader in a set evicts the oldest way, 12/3/3/3 in two waves
    ensure_waiting(40);
    for (int w = 0; w < 5; w++) set_shaders[w] = shader_in_set(5, w + 1);
    model.expect_wave(set_shaders[0], 8, 3, 3, 3);
    model.expect_wave(set_shaders[0], 4, 0, 0, 0);
    notify_counts(set_shaders[0], 12, 3, 3, 3, slots);
    cycles(30);
    for (int w = 1; w < 4; w++) begin
      notify_counts(set_shaders[w], w == 1, w == 2, w == 3, 0, slots);
      cycles(10);
    end
    notify_counts(set_shaders[4], 0, 0, 0, 1, slots);
    wait_waves();
    cfg(2, 32'd40);
    model.expect_wave(set_shaders[1], 1, 0, 0, 0);
    model.expect_wave(set_shaders[2], 0, 1, 0, 0);
    model.expect_wave(set_shaders[3], 0, 0, 1, 0);
    model.expect_wave(set_shaders[4], 0, 0, 0, 1);
    close_case();
    cfg(2, 32'd0);

    // the way tagged first is evicted even when younger ways were emptied
    // and tagged again in the meantime
    ensure_waiting(40);
    begin
      bit [15:0] shaders [8];
      for (int w = 0; w < 8; w++) shaders[w] = shader_in_set(1, w + 2);
      for (int w = 0; w < 4; w++) begin
        notify_counts(shaders[w], 1, 0, 0, 0, slots);
        cycles(10);
      end
      for (int w = 0; w < 3; w++) begin
        model.expect_wave(shaders[w], 8, 8, 8, 8);
        notify_counts(shaders[w], 7, 8, 8, 8, slots);
      end
      wait_waves();
      for (int w = 4; w < 7; w++) begin
        notify_counts(shaders[w], 0, 1, 0, 0, slots);
        cycles(10);
      end
      model.expect_wave(shaders[3], 1, 0, 0, 0);
      notify_counts(shaders[7], 0, 0, 1, 0, slots);
      wait_waves();
      if (model.ready_count(shaders[7]) != 1) model.error("the insert that evicted a way was not binned after the drain");
      cfg(2, 32'd40);
      for (int w = 4; w < 7; w++) model.expect_wave(shaders[w], 0, 1, 0, 0);
      model.expect_wave(shaders[7], 0, 0, 1, 0);
      close_case();
      cfg(2, 32'd0);
    end

    // eight live shaders in two sets keep giving full waves
    ensure_waiting(64);
    begin
      bit [15:0] eight [8];
      for (int i = 0; i < 8; i++) begin
        eight[i] = shader_in_set(6 + i / 4, i % 4 + 1);
        model.expect_wave(eight[i], 8, 8, 8, 8);
      end
      for (int n = 0; n < 256; n++) begin
        int s;
        int id;
        s = n % 8;
        id = take_waiting((n / 8) % 4);
        notify_slot(model.rays[id].slot, eight[s]);
      end
      close_case();
    end

    // zero mask and a group-2 mask in one bin
    begin
      int zero_wave;
      int group2_wave;
      shader = shader_in_set(0, 2);
      zero_wave = send_wave(32'h0f0f_0f0f, 16'h0000);
      group2_wave = send_wave(32'hf0f0_f0f0, 16'h0700);
      wait_responses();
      model.expect_wave(shader, 8, 8, 8, 8);
      notify_wave(zero_wave, shader);
      notify_wave(group2_wave, shader);
      close_case();
    end

    // new hash key: five shaders of one set under it evict
    cfg(0, 32'h0000_5a3c);
    wait_responses();
    ensure_waiting(40);
    for (int w = 0; w < 5; w++) set_shaders[w] = shader_in_set(7, w + 1, 16'h5a3c);
    model.expect_wave(set_shaders[0], 1, 0, 0, 0);
    for (int w = 0; w < 5; w++) begin
      notify_counts(set_shaders[w], 1, 0, 0, 0, slots);
      cycles(8);
    end
    wait_waves();
    cfg(2, 32'd40);
    for (int w = 1; w < 5; w++) model.expect_wave(set_shaders[w], 1, 0, 0, 0);
    close_case();

    // age-out not before the limit
    cfg(2, 32'd150);
    wait_responses();
    shader = shader_in_set(2, 3, 16'h5a3c);
    model.expect_wave(shader, 1, 1, 1, 0);
    notify_counts(shader, 1, 1, 1, 0, slots);
    while (ntf_q.size() > 0) @(posedge clk_core);
    notified_at = core_cycle;
    issued_at = 0;
    while (model.expects.size() > 0 && core_cycle < notified_at + 1000) begin
      if (model.waves_open() > 0 && issued_at == 0) issued_at = core_cycle;
      @(posedge clk_core);
    end
    if (issued_at == 0 || issued_at < notified_at + 150 - 3)
      model.error($sformatf("aged wave issued %0d cycles after its last notification, age limit 150", issued_at - notified_at));
    close_case();
    model.strict_waves = 0;
    model.check_latency = 0;
    cfg(0, 32'd0);
  endtask

  //--------------------------------------------------------------------------
  // BANK ARBITRATION (DR2)
  //--------------------------------------------------------------------------
  // The beats of the last sparse wave can still be streaming when the
  // all-live waves are notified, so the wait is for a beat of an all-live
  // wave and not for any beat.
  function automatic bit all_live_streaming();
    foreach (model.waves[i]) if (model.waves[i].groups == 4'hf && model.waves[i].beats > 0) return 1;
    return 0;
  endfunction

  task automatic test_arbitration();
    int slots [$];
    int duplex;
    int full_before;
    cfg(2, 32'd0);

    // all-live suspend beside sparse resume: the suspend waves start once
    // the first sparse beat is out
    for (int w = 0; w < 6; w++) void'(send_wave(32'hffff_ffff, 16'hf0f0));
    wait_responses();
    duplex = duplex_cycles;
    full_before = model.full_suspend_waves;
    model.check_rate = 1;
    for (int w = 0; w < 6; w++) notify_counts(16'h0100 + 16'(w), 8, 8, 8, 8, slots);
    while (!(res_valid && res_ready)) @(posedge clk_core);
    for (int w = 0; w < 4; w++) void'(send_wave(32'hffff_ffff, 16'hffff));
    wait_responses();
    wait_waves();
    if (model.full_suspend_waves - full_before < 4)
      model.error($sformatf("only %0d full all-live suspend waves measured", model.full_suspend_waves - full_before));
    $display("arbitration: all-live suspend beside sparse resume, %0d cycles with both directions moving", duplex_cycles - duplex);
    if (duplex_cycles - duplex < 16) model.error($sformatf("only %0d cycles with both directions moving", duplex_cycles - duplex));
    model.check_rate = 0;

    // all-live resume beside sparse suspend: the sparse waves start once
    // the first all-live beat is out
    for (int w = 0; w < 4; w++) notify_counts(16'h0200 + 16'(w), 8, 8, 8, 8, slots);
    duplex = duplex_cycles;
    full_before = model.full_resume_waves;
    model.check_rate = 1;
    while (!all_live_streaming()) @(posedge clk_core);
    for (int w = 0; w < 8; w++) void'(send_wave(32'hffff_ffff, 16'hf0f0));
    wait_responses();
    wait_waves();
    if (model.full_resume_waves - full_before < 4)
      model.error($sformatf("only %0d full all-live resume waves measured", model.full_resume_waves - full_before));
    $display("arbitration: all-live resume beside sparse suspend, %0d cycles with both directions moving", duplex_cycles - duplex);
    if (duplex_cycles - duplex < 16) model.error($sformatf("only %0d cycles with both directions moving", duplex_cycles - duplex));
    model.check_rate = 0;
  endtask

  //--------------------------------------------------------------------------
  // SUSPEND: GAP INSIDE A QUAD (DR6), POOL AT THE RESERVE (DR7)
  //--------------------------------------------------------------------------
  task automatic test_suspend();
    int slots [$];
    int stall;
    int accepted;

    // a long gap inside quad 0, notified as soon as its slots come back
    cfg(2, 32'd1);
    use_shaders(4);
    ntf_policy = NTF_RANDOM;
    for (int w = 0; w < 4; w++) begin
      void'(send_wave(32'hffff_ffff, 16'hffff, w % 8, 60));
      wait_responses();
    end
    sus_gap_pct = 30;
    for (int w = 0; w < 10; w++) void'(send_wave(random_lanes(), random_mask()));
    wait_responses();
    sus_gap_pct = 0;
    wait_waves();
    cycles(50);
    ntf_policy = NTF_NONE;
    wait_waves();

    // fill the pool with waiting rays until sus_ready holds the rest
    cfg(2, 32'd0);
    for (int w = 0; w < 20; w++) void'(send_wave(32'hffff_ffff, 16'h000f));
    stall = 0;
    accepted = model.stat_rays;
    while (stall < 300) begin
      @(posedge clk_core);
      stall = (model.stat_rays == accepted) ? stall + 1 : 0;
      accepted = model.stat_rays;
    end
    if (sus_q.size() == 0) model.error("pool took 640 waiting rays");
    if (model.pending_quads() > 0) model.error($sformatf("%0d accepted quads got no slot with the pool at its reserve", model.pending_quads()));
    if (sus_ready) model.error("sus_ready high with the pool full of waiting rays");
    $display("suspend: %0d rays waiting when sus_ready held (pairs %0d/%0d/%0d/%0d)", model.rays_in_state(RAY_WAITING),
             model.slots_held(0), model.slots_held(1), model.slots_held(2), model.slots_held(3));
    for (int s = 0; s < 6; s++) notify_counts(16'h0300 + 16'(s), 8, 8, 8, 8, slots);
    wait_responses();
  endtask

  //--------------------------------------------------------------------------
  // SPILL AND REFILL UNDER TRAFFIC (DR3, DR4, DR11, DR12)
  //--------------------------------------------------------------------------
  task automatic spill_pressure(int waves, bit [15:0] mask = 16'h000f);
    for (int w = 0; w < waves; w++) begin
      sus_room(24);
      void'(send_wave(32'hffff_ffff, mask));
    end
  endtask

  // Fill the pool with ready rays and no age-out, so that only spilling
  // makes room. A stall of the suspend port ends the run, since the
  // configuration packet that could turn age-out on waits behind it.
  // With one shader per bin and each ray given to the emptiest bin, no bin
  // reaches 32 rays before a pair falls below its spill threshold.
  task automatic pool_full_of_ready(int waves);
    int accepted;
    int still;
    cfg(2, 32'd0);
    use_shaders(NUM_BINS);
    ntf_even = 1;
    ntf_policy = NTF_RANDOM;
    for (int w = 0; w < waves; w++) begin
      still = 0;
      accepted = model.stat_rays;
      while (sus_q.size() > 24 && still < 3000) begin
        @(posedge clk_core);
        still = (model.stat_rays == accepted) ? still + 1 : 0;
        accepted = model.stat_rays;
      end
      if (still >= 3000) begin
        model.error($sformatf("suspend stalled for 3000 cycles with %0d ready rays, slots held %0d/%0d/%0d/%0d, %0d rays in the ring, last spill write at mem cycle %0d of %0d",
                              model.rays_in_state(RAY_READY), model.slots_held(0), model.slots_held(1), model.slots_held(2), model.slots_held(3),
                              model.rays_in_ring(), last_write_mem_cycle, mem_cycle));
        finish_run();
      end
      void'(send_wave(random_lanes() | 32'hf0f0_f0f0, random_mask()));
    end
    wait_responses(20000);
    cycles(200);
  endtask

  task automatic full_duplex(int waves);
    use_shaders(4, 4);
    ntf_policy = NTF_FULL;
    for (int w = 0; w < waves; w++) begin
      sus_room(40);
      void'(send_wave(32'hffff_ffff, 16'hffff));
    end
    wait_responses(20000);
    ntf_policy = NTF_NONE;
    wait_waves();
  endtask

  // STALE SLOT STATE AFTER A CORE RESET (DR14)
  // Every slot is free after a core reset, whatever it held before, so a
  // notification for any slot must be dropped. The slots of one wave are left
  // waiting when the reset comes, so that the slots picked first after it
  // carry a stale state.
  int wave_handshakes = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && res_wave_valid && res_wave_ready) wave_handshakes++;
  end

  task automatic notify_after_reset();
    int waves_before;
    void'(send_wave(32'hffff_ffff, 16'h00ff));
    wait_responses();
    pulse_reset(1, 0);
    waves_before = wave_handshakes;
    for (int slot = 0; slot < 512; slot++) notify_slot(slot, 16'h0e0e);
    cfg(2, 32'd64);
    while (ntf_q.size() > 0) @(posedge clk_core);
    cycles(400);
    if (wave_handshakes != waves_before)
      model.error($sformatf("%0d waves issued after notifications for free slots only, right after a core reset", wave_handshakes - waves_before));
    cfg(2, 32'd1024);
  endtask

  task automatic test_spill();
    longint duplex_start;
    int reads_before;
    int writes_before;
    int spilled;
    int pair0_rays;
    int waves_before;

    l1_req_ready_pct = 60;
    l1_rsp_pct = 60;
    l1_latency_min = 2;
    l1_latency_max = 20;
    res_ready_pct = 70;
    res_wave_ready_pct = 50;

    // pool fills with ready rays of 24 shaders and spills
    pool_full_of_ready(26);
    if (model.stat_spilled == 0) model.error("no ray spilled with the pool full of ready rays");

    // let the notified rays age out, so that the pool has room again
    res_ready_pct = 100;
    res_wave_ready_pct = 100;
    cfg(2, 32'd300);
    begin
      int limit = 0;
      while (model.rays_in_state(RAY_READY) + model.rays_in_state(RAY_WAITING) > 0 && limit < 8000) begin
        @(posedge clk_core);
        limit++;
      end
      if (limit >= 8000) model.error($sformatf("%0d ready rays did not age out", model.rays_in_state(RAY_READY)));
    end

    // refill goes on under full-duplex traffic
    cfg(2, 32'd200);
    duplex_start = core_cycle;
    reads_before = model.stat_refill_reads;
    $display("spill: full-duplex traffic starts with %0d rays in the ring", model.rays_in_ring());
    full_duplex(60);
    $display("spill: %0d refill reads in %0d cycles of full-duplex traffic, %0d rays left in the ring",
             model.stat_refill_reads - reads_before, core_cycle - duplex_start, model.rays_in_ring());
    if (model.stat_refill_reads - reads_before < 3 * 8)
      model.error($sformatf("%0d refill reads in %0d cycles of full-duplex traffic with %0d rays in the ring",
                            model.stat_refill_reads - reads_before, core_cycle - duplex_start, model.rays_in_ring()));
    drain(60000);

    // pool full of ready rays when full-duplex traffic starts
    res_ready_pct = 100;
    res_wave_ready_pct = 100;
    pool_full_of_ready(20);
    cfg(2, 32'd200);
    $display("spill: full-duplex traffic starts with %0d ready rays in the pool", model.rays_in_state(RAY_READY));
    full_duplex(60);

    // a bin that ages out still issues while full waves of other bins stream
    $display("spill: phase aged bin at core cycle %0d", core_cycle);
    begin
      int slots [$];
      bit [15:0] aged;
      longint notified_at;
      aged = shader_in_set(0, 3);
      ensure_waiting(4);
      notify_counts(aged, 1, 1, 1, 1, slots);
      while (ntf_q.size() > 0) @(posedge clk_core);
      notified_at = core_cycle;
      use_shaders(4, 4);
      ntf_policy = NTF_FULL;
      for (int w = 0; w < 40; w++) begin
        sus_room(40);
        void'(send_wave(32'hffff_ffff, 16'hffff));
        if (ready_rays_of(aged) == 0) break;
      end
      if (ready_rays_of(aged) > 0)
        model.error($sformatf("bin of shader %0h with age limit 200 not issued %0d cycles after its rays were notified, while full waves streamed",
                              aged, core_cycle - notified_at));
      wait_responses(20000);
      ntf_policy = NTF_NONE;
    end
    drain(60000);

    // one pair full of ready rays
    $display("spill: phase one pair full of ready rays at core cycle %0d", core_cycle);
    l1_req_ready_pct = 80;
    l1_rsp_pct = 80;
    cfg(2, 32'd0);
    wait_responses();
    spilled = model.stat_spilled;
    waves_before = model.stat_waves;
    pair0_rays = 0;
    use_shaders(NUM_BINS);
    ntf_policy = NTF_RANDOM;
    for (int w = 0; w < 20; w++) begin
      sus_room(24);
      void'(send_wave(lanes_for_pair(0, 8), 16'h00ff));
      pair0_rays += 8;
    end
    wait_responses(20000);
    cycles(200);
    if (model.stat_spilled - spilled < pair0_rays - 128 + 16)
      model.error($sformatf("pair 0 took %0d rays with %0d spilled", pair0_rays, model.stat_spilled - spilled));
    if (model.stat_waves != waves_before) model.error("waves issued with age-out disabled and no bin at 32");
    drain(60000);

    // spill base change with rays in the ring
    $display("spill: phase spill base change at core cycle %0d", core_cycle);
    l1_req_ready_pct = 60;
    l1_rsp_pct = 60;
    pool_full_of_ready(16);
    // Random lanes can leave every pair at its spill threshold without
    // passing it, so waves are added until a ray is in the ring.
    for (int w = 0; w < 8 && model.rays_in_ring() == 0; w++) pool_full_of_ready(1);
    if (model.rays_in_ring() == 0) model.error("ring empty at the spill base change");
    cfg(2, 32'd300);
    cfg(1, 32'h0080_0000);
    cfg(3, $urandom());
    cfg(1, 32'h0040_0000);
    for (int w = 0; w < 8; w++) begin
      sus_room(24);
      void'(send_wave(random_lanes(), random_mask()));
    end
    wait_responses(20000);
    drain(60000);

    // the new base is taken once the ring is empty
    $display("spill: phase new base at core cycle %0d", core_cycle);
    pool_full_of_ready(18);
    drain(60000);
    if (model.stat_refilled_resumed == 0) model.error("no refilled ray resumed");
    if (model.base_active != 32'h0040_0000) model.error("the new spill base was never taken");
    if (model.base_changes_with_rays == 0) model.error("no spill base change with rays in the ring");

    // spills go on while a base change is pending and only spilling makes room
    $display("spill: phase spills with a base change pending at core cycle %0d", core_cycle);
    pool_full_of_ready(16);
    cfg(1, 32'h0000_0000);
    writes_before = spill_writes;
    for (int w = 0; w < 8; w++) void'(send_wave(random_lanes(), random_mask()));
    cycles(3000);
    if (spill_writes - writes_before < 3 * 16) begin
      model.error($sformatf("%0d spill writes in 3000 cycles after a spill base change, with %0d rays in the ring, %0d ready rays and slots held %0d/%0d/%0d/%0d",
                            spill_writes - writes_before, model.rays_in_ring(), model.rays_in_state(RAY_READY),
                            model.slots_held(0), model.slots_held(1), model.slots_held(2), model.slots_held(3)));
      // the configuration packet that would turn age-out on waits behind the stalled beats
      finish_run();
    end
    cfg(2, 32'd300);
    wait_responses(20000);
    drain(60000);

    $display("spill: phase notifications after a core reset at core cycle %0d", core_cycle);
    notify_after_reset();
  endtask

  //--------------------------------------------------------------------------
  // BACKPRESSURE ON RESUME (DR8)
  //--------------------------------------------------------------------------
  task automatic test_backpressure();
    int spilled;
    cfg(2, 32'd0);
    // one way of each set stays free for shader 0e00 below
    use_shaders(NUM_BINS - SETS);
    ntf_policy = NTF_RANDOM;

    // waves and beats both held: pops go on
    res_wave_ready_pct = 0;
    res_ready_pct = 0;
    spill_pressure(14);
    wait_responses(20000);
    spilled = model.stat_spilled;
    spill_pressure(10);
    cycles(3000);
    $display("backpressure: %0d rays spilled in 3000 cycles with waves and beats held", model.stat_spilled - spilled);
    if (model.stat_spilled - spilled < 32)
      model.error($sformatf("only %0d rays spilled in 3000 cycles with resume held", model.stat_spilled - spilled));
    res_wave_ready_pct = 100;
    res_ready_pct = 100;
    drain();

    // a wave taken but its beats held: pops go on
    cfg(2, 32'd0);
    ntf_policy = NTF_RANDOM;
    spill_pressure(14);
    wait_responses(20000);
    res_ready_pct = 0;
    ntf_policy = NTF_NONE;
    begin
      int slots [$];
      ensure_waiting(8, 16'h000f);
      notify_counts(16'h0e00, 8, 8, 8, 8, slots);
    end
    while (model.waves_open() == 0) @(posedge clk_core);
    spilled = model.stat_spilled;
    ntf_policy = NTF_RANDOM;
    spill_pressure(10);
    cycles(2000);
    $display("backpressure: %0d rays spilled in 2000 cycles with a wave waiting on res_ready", model.stat_spilled - spilled);
    if (model.stat_spilled - spilled < 32)
      model.error($sformatf("only %0d rays spilled in 2000 cycles with a wave waiting on res_ready", model.stat_spilled - spilled));
    res_ready_pct = 100;
    drain();
  endtask

  //--------------------------------------------------------------------------
  // RESETS
  //--------------------------------------------------------------------------
  int traffic_running = 0;
  bit traffic_stop = 0;
  bit traffic_pause = 0;

  task automatic busy_traffic(int waves);
    int epoch;
    epoch = core_epoch;
    traffic_running++;
    ntf_policy = NTF_RANDOM;
    for (int w = 0; w < waves && !traffic_stop && epoch == core_epoch; w++) begin
      sus_room(24);
      while ((traffic_pause || model.live_rays() > 800) && !traffic_stop && epoch == core_epoch) @(posedge clk_core);
      if ($urandom_range(3) == 0) cycles($urandom_range(60, 1));
      if (!traffic_stop && epoch == core_epoch) void'(send_wave(random_lanes(), random_mask()));
    end
    traffic_running--;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running > 0) @(posedge clk_core);
    traffic_stop = 0;
  endtask

  // Traffic after a reset, presented while it is still asserted so that it
  // meets the first cycle out of reset.
  task automatic after_reset_traffic(int old_slots [$]);
    cycles(CORE_GRACE + 2);
    foreach (old_slots[i]) notify_slot(old_slots[i], 16'h0f0f);
    notify_slot(9'h1a5, 16'h0f0f);
    void'(send_wave(32'hffff_ffff, 16'h0f0f));
  endtask

  // Bring the spill port into one state and return when it is there:
  // 0 any moment, 1 a ray partly written, 2 reads owed by the L1.
  typedef enum {AT_RANDOM, AT_PARTIAL_WRITE, AT_READS_OWED} flight_e;

  task automatic reach(flight_e kind, string name);
    int limit = 0;
    case (kind)
      AT_RANDOM: cycles($urandom_range(1500, 200));
      AT_PARTIAL_WRITE: begin
        cfg(2, 32'd0);
        while (model.partial.num() == 0 && limit < 12000) begin
          @(posedge clk_mem);
          limit++;
        end
      end
      AT_READS_OWED: begin
        cfg(2, 32'd0);
        while (model.rays_in_ring() < 20 && limit < 12000) begin
          @(posedge clk_mem);
          limit++;
        end
        limit = 0;
        // refill needs free slots in every pair, so suspend pauses meanwhile
        traffic_pause = 1;
        cfg(2, 32'd120);
        while (l1.rsp_data.size() == 0 && limit < 12000) begin
          @(posedge clk_mem);
          limit++;
        end
        traffic_pause = 0;
      end
    endcase
    if (limit >= 12000) model.error($sformatf("%s: spill port never reached %s", name, kind.name()));
    $display("%s: %s at core cycle %0d, %0d rays in the pool, %0d in the ring, %0d partial entries, %0d reads owed",
             name, kind.name(), core_cycle, model.live_rays(), model.rays_in_ring(), model.partial.num(), l1.rsp_data.size());
  endtask

  function automatic void collect_waiting(output int slots [$]);
    slots.delete();
    foreach (model.rays[id]) if (model.rays[id].state == RAY_WAITING && slots.size() < 8) slots.push_back(model.rays[id].slot);
  endfunction

  // Core reset alone, or both resets, at each kind of moment. New traffic
  // and notifications for slots that were waiting before the reset are
  // presented from the first cycle after it.
  task automatic core_reset_rounds(bit with_mem, string name);
    int old_slots [$];
    flight_e order [4];
    order[0] = AT_RANDOM;
    order[1] = AT_READS_OWED;
    order[2] = AT_PARTIAL_WRITE;
    order[3] = AT_READS_OWED;
    l1_req_ready_pct = 70;
    l1_rsp_pct = 50;
    l1_latency_min = 10;
    l1_latency_max = 40;
    res_ready_pct = 80;
    for (int round = 0; round < 4; round++) begin
      use_shaders(NUM_BINS);
      fork
        busy_traffic(400);
      join_none
      if (round > 0) cycles(300);
      reach(order[round], name);
      collect_waiting(old_slots);
      fork
        pulse_reset(1, with_mem);
        after_reset_traffic(old_slots);
      join
      while (traffic_running > 0) @(posedge clk_core);
      wait_responses(20000);
    end
  endtask

  // CORE RESET DURING A SPILL
  // Pair p holds 113 rays with two of them already in the ring. A third ray
  // is notified and rst_core_n falls k cycles after its notification, for
  // every k from the pop until its slot is free again. Afterwards the ring
  // starts again at entry 0, which the model checks on the first write and
  // read, and the pair has all 128 slots free: 112 rays and a ready one must
  // not spill, the 113th must.
  localparam int FREE_SPILL_WAIT = 200;

  task automatic spill_one_more(int pair, bit [15:0] shader);
    int spilled;
    spilled = model.stat_spilled;
    void'(notify_pair(pair, shader));
    wait_for($sformatf("spill in pair %0d", pair), 2000, COUNT_SPILLED, spilled + 1);
    void'(send_wave(lanes_for_pair(pair, 1), 16'h000f));
    wait_responses();
  endtask

  task automatic core_reset_in_spill();
    int span;
    span = 0;
    l1_req_ready_pct = 100;
    l1_rsp_pct = 100;
    l1_latency_min = 2;
    l1_latency_max = 6;
    res_ready_pct = 100;
    for (int k = 0; k <= span + 12; k++) begin
      int pair;
      int taken;
      int spilled;
      int writes;
      longint notified_at;
      bit [15:0] shader;
      pair = k % 4;
      shader = 16'h0c00 + 16'(k);
      cfg(2, 32'd0);
      pair_fill(pair, 113);
      spill_one_more(pair, shader);
      spill_one_more(pair, shader);

      // victim
      taken = model.stat_taken;
      spilled = model.stat_spilled;
      void'(notify_pair(pair, shader));
      while (model.stat_taken == taken) @(posedge clk_core);
      notified_at = core_cycle;
      if (k == 0) begin
        while (model.stat_spilled == spilled && core_cycle < notified_at + 2000) @(posedge clk_core);
        span = int'(core_cycle - notified_at);
        $display("spill reset: spill of one ray takes %0d cycles from its notification", span);
        void'(send_wave(lanes_for_pair(pair, 1), 16'h000f));
        wait_responses();
        taken = model.stat_taken;
        void'(notify_pair(pair, shader));
        while (model.stat_taken == taken) @(posedge clk_core);
      end
      cycles(k);
      pulse_reset(1, 0);
      cycles(CORE_GRACE);

      // every slot of the pair is free
      pair_fill(pair, 112);
      writes = spill_writes;
      void'(notify_pair(pair, shader));
      cycles(FREE_SPILL_WAIT);
      if (spill_writes != writes)
        model.error($sformatf("spill reset %0d: pair %0d spilled with 16 slots free after a core reset", k, pair));
      spilled = model.stat_spilled;
      void'(send_wave(lanes_for_pair(pair, 1), 16'h000f));
      wait_responses();
      wait_for($sformatf("spill reset %0d: spill of pair %0d at 15 free slots", k, pair), 2000, COUNT_SPILLED, spilled + 1);
      drain();
    end
  endtask

  // OLD NOTIFICATION AGAINST THE FIRST SLOT RESPONSE
  // A one-beat quad taken when sus_ready rises gets its slot response at the
  // earliest edge of the reset table. An old notification for slot 256 is
  // taken at an edge from 7 to 10 after the release, so that the slot state
  // is read before, at and after the response. The pick of a free index is
  // not specified, so a trial checks the edge only where the quad's lane in
  // pair 2 got slot 256.
  task automatic old_notification_edges();
    int early_before;
    int held_before;
    int early_expected;
    early_before = model.stat_early;
    held_before = model.stat_early_held;
    early_expected = 0;
    for (int fillers = 3; fillers < 7; fillers++) begin
      fork
        pulse_reset(1, 0);
        begin
          cycles(CORE_GRACE + 2);
          for (int i = 0; i < fillers; i++) notify_slot(40 + i, 16'h0e0e);
          notify_slot(256, 16'h0f0f);
          void'(send_wave(32'h0000_000f, 16'h000f));
        end
      join
      wait_responses();
      if (model.slot_owner[256] < 0) $display("old notification case: slot 256 not given after the reset, trial %0d checks nothing", fillers);
      else if (fillers >= 5) early_expected++;
      cycles(20);
      for (int p = 0; p < 4; p++) notify_slot(128 * p, 16'h0a0a);
      drain();
    end
    if (model.stat_early - early_before != early_expected)
      model.error($sformatf("%0d old notifications reached the new ray in the model, %0d expected", model.stat_early - early_before, early_expected));
    // nothing holds a notification back in an idle block
    if (model.stat_early_held != held_before)
      model.error($sformatf("%0d old notifications reached the new ray later than the edge of the state read", model.stat_early_held - held_before));
    cfg(2, 32'd1024);
  endtask

  task automatic test_reset_core();
    old_notification_edges();
    core_reset_rounds(0, "reset_core");
    drain();
    core_reset_in_spill();
    use_shaders(NUM_BINS);
    fork
      busy_traffic(20);
    join_none
    cycles(600);
    drain(40000);
    if (model.stat_refilled_resumed == 0) model.error("no refill after a core reset");
  endtask

  // EARLIEST REQUEST AFTER A MEMORY RESET
  // One ray sits in the ring and every pair has more than 32 free slots, but
  // the L1 takes no request, so the refill's first read stays presented.
  // Every memory reset abandons that refill, and the next one is presented
  // as early as the crossing allows. The releases step through the phases
  // of both clocks, sixteen steps each, and the earliest edge seen must be the
  // one of the reset exit table, which is the least over all phases.
  localparam int PHASE_STEPS = 16;

  // First time after 'after' that lies 'mem_offset' past a clk_mem edge and
  // whose clk_core phase falls in [core_from, core_from + period / PHASE_STEPS).
  function automatic realtime release_time(realtime after, real mem_offset, real core_from);
    real core_first;
    real mem_first;
    realtime mem_edge;
    core_first = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    mem_first = mem_phase_ns + mem_period_ns / 2.0;
    mem_edge = mem_first + $ceil((after - mem_first) / mem_period_ns) * mem_period_ns;
    for (int n = 0; n < 4 * PHASE_STEPS; n++) begin
      realtime t;
      real phase;
      t = mem_edge + n * mem_period_ns + mem_offset;
      phase = t - core_first - $floor((t - core_first) / period_ns) * period_ns;
      if (phase >= core_from && phase < core_from + period_ns / PHASE_STEPS) return t;
    end
    return mem_edge + mem_offset;
  endfunction

  task automatic earliest_request_after_mem_reset();
    int earliest;
    int expected;
    int hits;
    case_start("earliest_request_after_mem_reset");
    pair0_spill_one(16'h0d20);
    l1_req_budget = 0;
    notify_all_waiting(0, 16'h0d21);
    cfg(2, 32'd40);
    wait_waves();
    while (model.rays_in_state(RAY_READY) > 0) @(posedge clk_core);
    cycles(100);
    if (!spl_req_valid) model.error("earliest_request_after_mem_reset: no refill read presented");

    expected = model.exit_edge(EXIT_SPL_REQ_VALID, EXIT_MEM, test_mode);
    earliest = EXIT_WINDOW;
    hits = 0;
    for (int core_step = 0; core_step < PHASE_STEPS; core_step++) begin
      for (int mem_step = 0; mem_step < PHASE_STEPS; mem_step++) begin
        realtime release_ns;
        release_ns = release_time($realtime + reset_ns + 1.0, (mem_step + 0.5) * mem_period_ns / PHASE_STEPS, core_step * period_ns / PHASE_STEPS);
        #(release_ns - reset_ns - 0.1 - $realtime);
        pulse_reset(0, 1, reset_ns);
        mem_cycles(16);
        if (request_edge < 0) model.error("no refill read within 16 edges of a memory reset");
        else if (request_edge < earliest) earliest = request_edge;
        if (request_edge == expected) hits++;
      end
    end
    $display("case earliest_request_after_mem_reset: spl_req_valid high at edge %0d at best, at edge %0d in %0d of %0d releases",
             earliest, expected, hits, PHASE_STEPS * PHASE_STEPS);
    if (earliest != expected)
      model.error($sformatf("spl_req_valid first high at edge %0d at best after a memory reset, the earliest edge is %0d", earliest, expected));
    l1_req_budget = -1;
  endtask

  task automatic test_reset_mem();
    earliest_request_after_mem_reset();
    l1_req_ready_pct = 50;
    l1_rsp_pct = 50;
    l1_latency_min = 4;
    l1_latency_max = 30;
    use_shaders(NUM_BINS);
    fork
      busy_traffic(1000);
    join_none
    for (int round = 0; round < 8; round++) begin
      reach(round % 2 ? AT_READS_OWED : AT_PARTIAL_WRITE, "reset_mem");
      pulse_reset(0, 1);
      cycles($urandom_range(300, 50));
    end
    stop_traffic();
    wait_responses(20000);
    drain(40000);
    if (model.stat_replayed == 0) model.error("no ray written again after a memory reset");
  endtask

  task automatic test_reset_both();
    core_reset_rounds(1, "reset_both");

    // one reset asserted as the other is released
    fork
      busy_traffic(400);
    join_none
    reach(AT_PARTIAL_WRITE, "reset_both");
    pulse_reset(0, 1);
    pulse_reset(1, 0);
    while (traffic_running > 0) @(posedge clk_core);
    use_shaders(NUM_BINS);
    fork
      busy_traffic(20);
    join_none
    cycles(600);
    drain(40000);
  endtask

  // REFILL RESPONSES IN A FLUSH
  // The L1 answers the three reads of a refill back to back, so that the
  // beats pile up in the response FIFO while the core side writes the first
  // one into the banks. Each reset falls k memory cycles after the first beat.
  int flush_at_limit = 0;      // at most two words free as the writer sees it
  int flush_with_room = 0;

  task automatic responses_in_flush();
    l1_req_ready_pct = 100;
    l1_rsp_pct = 100;
    l1_latency_min = 12;
    l1_latency_max = 12;
    use_shaders(NUM_BINS);
    for (int core = 0; core < 2; core++) begin
      for (int k = 0; k < 6; k++) begin
        longint seen;
        fork
          busy_traffic(400);
        join_none
        reach(AT_READS_OWED, "responses_in_flush");
        void'(send_wave(32'hffff_ffff, 16'hffff));
        void'(send_wave(32'hffff_ffff, 16'hffff));
        seen = last_response_mem_cycle;
        while (last_response_mem_cycle == seen && l1.rsp_data.size() > 0) @(posedge clk_mem);
        mem_cycles(k);
        if (!spl_rsp_ready) flush_at_limit++;
        else flush_with_room++;
        pulse_reset(core, !core);
        stop_traffic();
        wait_responses(20000);
      end
    end
    $display("responses_in_flush: %0d resets with spl_rsp_ready low, %0d with it high", flush_at_limit, flush_with_room);
    drain(40000);
  endtask

  // Sweep a reset over successive cycles after a transfer crossed the clocks.
  task automatic test_reset_sweep();
    l1_req_ready_pct = 70;
    l1_rsp_pct = 70;
    l1_latency_min = 2;
    l1_latency_max = 8;
    use_shaders(NUM_BINS);
    // the sweeps wait for spill writes with age-out off
    ntf_even = 1;

    // memory reset after a spill write, one mem cycle later each time
    cfg(2, 32'd0);
    fork
      busy_traffic(60);
    join_none
    for (int k = 0; k < 10; k++) begin
      int limit = 0;
      longint seen;
      seen = last_write_mem_cycle;
      while (last_write_mem_cycle == seen && limit < 8000) begin
        @(posedge clk_mem);
        limit++;
      end
      if (limit >= 8000) model.error($sformatf("sweep step %0d: no spill write", k));
      mem_cycles(k);
      pulse_reset(0, 1);
      cycles(60);
    end

    // memory reset after a refill response
    cfg(2, 32'd60);
    for (int k = 0; k < 8; k++) begin
      int limit = 0;
      longint seen;
      seen = last_response_mem_cycle;
      while (last_response_mem_cycle == seen && limit < 8000) begin
        @(posedge clk_mem);
        limit++;
      end
      if (limit >= 8000) model.error($sformatf("sweep step %0d: no refill response", k));
      mem_cycles(k);
      pulse_reset(0, 1);
      cycles(60);
    end
    stop_traffic();
    drain(40000);

    // core reset after a spill write, one core cycle later each time
    for (int k = 0; k < 8; k++) begin
      int limit = 0;
      longint seen;
      cfg(2, 32'd0);
      fork
        busy_traffic(40);
      join_none
      seen = last_write_mem_cycle;
      while (last_write_mem_cycle == seen && limit < 8000) begin
        @(posedge clk_core);
        limit++;
      end
      if (limit >= 8000) model.error($sformatf("core sweep step %0d: no spill write", k));
      cycles(k);
      pulse_reset(1, 0);
      while (traffic_running > 0) @(posedge clk_core);
    end

    // core reset after a refill response, one core cycle later each time
    for (int k = 0; k < 8; k++) begin
      longint seen;
      fork
        busy_traffic(400);
      join_none
      reach(AT_READS_OWED, "reset_sweep");
      seen = last_response_mem_cycle;
      while (last_response_mem_cycle == seen && l1.rsp_data.size() > 0) @(posedge clk_core);
      cycles(k);
      pulse_reset(1, 0);
      while (traffic_running > 0) @(posedge clk_core);
    end
    use_shaders(NUM_BINS);
    busy_traffic(16);
    drain(40000);
    responses_in_flush();
  endtask

  //--------------------------------------------------------------------------
  // CASES FROM THE PROTOCOL MODELS (tests/cases)
  //--------------------------------------------------------------------------
  // Suspend n rays, each alone in its quad and all in one pair, with only
  // group 0 live unless a mask is given.
  task automatic pair_fill(int pair, int n, bit [15:0] mask = 16'h000f);
    while (n > 0) begin
      int quads;
      quads = n > 8 ? 8 : n;
      void'(send_wave(lanes_for_pair(pair, quads), mask));
      n -= quads;
    end
    wait_responses();
  endtask

  task automatic pair0_fill(int n);
    pair_fill(0, n);
  endtask

  function automatic int notify_pair(int pair, bit [15:0] shader);
    int id;
    id = take_waiting(pair);
    if (id < 0) begin
      model.error($sformatf("stimulus: no waiting ray in pair %0d", pair));
      return -1;
    end
    notify_slot(model.rays[id].slot, shader);
    return id;
  endfunction

  typedef enum {COUNT_SPILLED, COUNT_REFILL_READS} count_e;

  function automatic int count_of(count_e kind);
    return kind == COUNT_SPILLED ? model.stat_spilled : model.stat_refill_reads;
  endfunction

  task automatic wait_for(string what, int limit, count_e kind, int target);
    int waited = 0;
    while (count_of(kind) < target && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) model.error($sformatf("%s: not seen within %0d cycles", what, limit));
  endtask

  function automatic void notify_all_waiting(int pair, bit [15:0] shader);
    int id;
    do begin
      id = take_waiting(pair);
      if (id >= 0) notify_slot(model.rays[id].slot, shader);
    end while (id >= 0);
  endfunction

  // Pair 0 at 15 free slots with waiting rays, then one ready ray, which spills.
  task automatic pair0_spill_one(bit [15:0] shader);
    int spilled;
    pair0_fill(113);
    spilled = model.stat_spilled;
    void'(notify_pair(0, shader));
    wait_for("spill of the one ready ray of pair 0", 3000, COUNT_SPILLED, spilled + 1);
  endtask

  // Wait until the L1 has taken the requests it was allowed.
  task automatic wait_budget(string what);
    int waited = 0;
    while (l1_req_budget != 0 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 4000) model.error($sformatf("%s: the spill port did not reach the L1 (slots held %0d/%0d/%0d/%0d, %0d ready, %0d in the ring, %0d partial entries)",
                                              what, model.slots_held(0), model.slots_held(1), model.slots_held(2), model.slots_held(3),
                                              model.rays_in_state(RAY_READY), model.rays_in_ring(), model.partial.num()));
  endtask

  task automatic case_start(string name);
    drain();
    res_ready_pct = 100;
    res_wave_ready_pct = 100;
    l1_req_ready_pct = 100;
    l1_rsp_pct = 100;
    l1_req_budget = -1;
    l1_latency_min = 2;
    l1_latency_max = 6;
    cfg(2, 32'd0);
    wait_responses();
    $display("case %s at core cycle %0d", name, core_cycle);
  endtask

  // Pair 0 sits at the spill threshold with one or two ready rays in one bin,
  // and the age limit is swept so that the bin's issue meets the pop of its
  // first ray.
  task automatic aged_pop_sweep(string name, int rays, bit [15:0] shader);
    int outcome [3] = '{0, 0, 0};   // limits by the number of rays spilled
    pair0_fill(113);
    for (int limit = 1; limit <= 40; limit++) begin
      int ids [$];
      int spilled;
      int resumed;
      int writes;
      int waited = 0;
      cfg(2, 32'(limit));
      wait_responses();
      spilled = model.stat_spilled;
      resumed = model.stat_resumed;
      writes = spill_writes;
      for (int i = 0; i < rays; i++) ids.push_back(notify_pair(0, shader));

      while (ntf_q.size() > 0) @(posedge clk_core);
      @(posedge clk_core);
      if (rays == 2 && model.rays.exists(ids[0]) && model.rays.exists(ids[1]) &&
          model.rays[ids[1]].notify_cycle != model.rays[ids[0]].notify_cycle + 1)
        model.error($sformatf("%s: notifications taken %0d cycles apart", name,
                              model.rays[ids[1]].notify_cycle - model.rays[ids[0]].notify_cycle));

      while ((ready_rays_of(shader) > 0 || model.waves_open() > 0) && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      cycles(50);
      spilled = model.stat_spilled - spilled;
      resumed = model.stat_resumed - resumed;
      if (spilled + resumed != rays || spill_writes - writes != 3 * spilled)
        model.error($sformatf("%s, age limit %0d: %0d of %0d ready rays spilled and %0d resumed, %0d spill write beats",
                              name, limit, spilled, rays, resumed, spill_writes - writes));
      if (spilled <= rays) outcome[spilled]++;
      pair0_fill(rays);
    end
    $display("case %s: age limits with no ray spilled %0d, one %0d, two %0d", name, outcome[0], outcome[1], outcome[2]);
    if (outcome[0] == 0 || outcome[1] == 0) model.error($sformatf("%s: the age limit sweep never moved the issue across the pop", name));
  endtask

  task automatic test_cases();
    int slots [$];
    bit [15:0] set_shaders [6];

    // gather_duplicate_notify
    case_start("gather_duplicate_notify");
    model.strict_waves = 1;
    void'(send_wave(lanes_for_pair(1, 1), 16'hffff));
    wait_responses();
    begin
      int id;
      id = take_waiting(1);
      notify_slot(model.rays[id].slot, 16'h0a01);
      notify_slot(model.rays[id].slot, 16'h0a01);
    end
    cfg(2, 32'd60);
    model.expect_wave(16'h0a01, 0, 1, 0, 0);
    wait_waves();
    model.strict_waves = 0;

    // gather_total_trigger
    case_start("gather_total_trigger");
    model.strict_waves = 1;
    ensure_waiting(20);
    model.expect_wave(16'h0a02, 8, 4, 4, 4);
    notify_counts(16'h0a02, 20, 4, 4, 4, slots);
    wait_waves();
    cfg(2, 32'd60);
    model.expect_wave(16'h0a02, 8, 0, 0, 0);
    model.expect_wave(16'h0a02, 4, 0, 0, 0);
    wait_waves();
    model.strict_waves = 0;

    // gather_evict_drain, then again with the resume side held
    for (int held = 0; held < 2; held++) begin
      case_start(held ? "gather_evict_drain (resume held)" : "gather_evict_drain");
      model.strict_waves = !held;
      for (int w = 0; w < 5; w++) set_shaders[w] = shader_in_set(2, w + 1);
      ensure_waiting(16);
      notify_counts(set_shaders[0], 12, 0, 0, 0, slots);
      cycles(20);
      for (int w = 1; w < 4; w++) begin
        notify_counts(set_shaders[w], 0, 1, 0, 0, slots);
        cycles(10);
      end
      if (held) begin
        res_wave_ready_pct = 0;
        res_ready_pct = 0;
      end
      if (!held) begin
        model.expect_wave(set_shaders[0], 8, 0, 0, 0);
        model.expect_wave(set_shaders[0], 4, 0, 0, 0);
      end
      notify_counts(set_shaders[4], 0, 0, 1, 0, slots);
      if (held) begin
        int spilled;
        // pair 0 under spill pressure while the drain waits on the SM
        spilled = model.stat_spilled;
        pair0_fill(104);
        use_shaders(8, 4);
        for (int i = 0; i < 12; i++) void'(notify_pair(0, ntf_shaders[i % 8]));
        cycles(2000);
        $display("case gather_evict_drain: %0d rays spilled with the resume side held", model.stat_spilled - spilled);
        if (model.stat_spilled - spilled == 0) model.error("no spill pop while an evicted bin waited on the resume side");
        res_wave_ready_pct = 100;
        res_ready_pct = 100;
      end
      wait_waves();
      if (model.ready_count(set_shaders[4]) != 1 && !held)
        model.error("the fifth shader's ray was binned before the evicted way drained");
      cfg(2, 32'd60);
      if (!held) for (int w = 1; w < 5; w++) model.expect_wave(set_shaders[w], 0, w == 1 || w == 2 || w == 3, w == 4, 0);
      wait_waves();
      model.strict_waves = 0;
    end

    // gather_issue_during_walk: an insert of a fifth shader right behind the
    // insert that issues a wave and leaves rays behind
    case_start("gather_issue_during_walk");
    for (int w = 0; w < 5; w++) set_shaders[w] = shader_in_set(3, w + 1);
    ensure_waiting(24);
    notify_counts(set_shaders[0], 20, 4, 4, 3, slots);
    cycles(20);
    for (int w = 1; w < 4; w++) begin
      notify_counts(set_shaders[w], 0, 1, 0, 0, slots);
      cycles(10);
    end
    notify_counts(set_shaders[0], 0, 0, 0, 1, slots);
    notify_counts(set_shaders[4], 0, 0, 1, 0, slots);
    wait_waves();
    cfg(2, 32'd60);
    wait_waves();

    // gather_pop_during_walk: pair 0 sits at the spill threshold when a bin
    // with 12 pair-0 rays issues, and a new pair-0 quad asks for a pop
    case_start("gather_pop_during_walk");
    begin
      int spilled;
      pair0_fill(100);
      ensure_waiting(12);
      res_wave_ready_pct = 0;
      res_ready_pct = 0;
      notify_counts(16'h0a05, 12, 8, 8, 3, slots);
      while (ntf_q.size() > 0) @(posedge clk_core);
      cycles(10);
      spilled = model.stat_spilled;
      notify_counts(16'h0a05, 0, 0, 0, 1, slots);
      void'(send_wave(lanes_for_pair(0, 4), 16'h000f));
      cycles(1500);
      $display("case gather_pop_during_walk: %0d rays spilled with the resume side held", model.stat_spilled - spilled);
      if (model.stat_spilled - spilled == 0) model.error("no spill pop of pair 0 while the wave waited on the resume side");
      res_wave_ready_pct = 100;
      res_ready_pct = 100;
      wait_waves();
    end

    // gather_pop_head_in_n1: one ready ray in pair 0 and two pops wanted
    case_start("gather_pop_head_in_n1");
    begin
      int writes;
      pair0_fill(116);
      writes = spill_writes;
      void'(notify_pair(0, 16'h0a06));
      cycles(1500);
      if (spill_writes - writes != 3) model.error($sformatf("%0d spill write beats for one ready ray in pair 0", spill_writes - writes));
    end

    // gather_refill_then_notify: refill inserts of S1 beside notifications of
    // S0 in the same set, then of S1 itself
    for (int same = 0; same < 2; same++) begin
      bit [15:0] s0;
      bit [15:0] s1;
      int reads;
      case_start(same ? "gather_refill_then_notify (one shader)" : "gather_refill_then_notify");
      s1 = shader_in_set(4, 1);
      s0 = same ? s1 : shader_in_set(4, 2);
      pair0_fill(112);
      for (int i = 0; i < 6; i++) void'(notify_pair(0, s1));
      cycles(600);
      ensure_waiting(8);
      cfg(2, 32'd200);
      // the pool empties of pair-0 waiting rays, so refills start; notify S0 beside them
      notify_all_waiting(0, 16'h0a07);
      reads = model.stat_refill_reads;
      wait_for("refill read", 4000, COUNT_REFILL_READS, reads + 1);
      for (int p = 1; p < 4; p++) for (int i = 0; i < 4; i++) void'(notify_pair(p, s0));
      wait_waves();
    end

    // gather_notify_back_to_back: both rays in pair 0, then one each in
    // pairs 0 and 1
    for (int split = 0; split < 2; split++) begin
      int first;
      int second;
      case_start(split ? "gather_notify_back_to_back (pairs 0 and 1)" : "gather_notify_back_to_back");
      model.strict_waves = 1;
      void'(send_wave(lanes_for_pair(0, 1), 16'hffff));
      void'(send_wave(lanes_for_pair(split, 1), 16'hffff));
      wait_responses();
      first = notify_pair(0, 16'h0a12);
      second = notify_pair(split, 16'h0a12);
      while (ntf_q.size() > 0) @(posedge clk_core);
      cycles(2);
      if (model.rays[second].notify_cycle != model.rays[first].notify_cycle + 1)
        model.error($sformatf("gather_notify_back_to_back: notifications taken %0d cycles apart",
                              model.rays[second].notify_cycle - model.rays[first].notify_cycle));
      cfg(2, 32'd60);
      model.expect_wave(16'h0a12, split ? 1 : 2, split, 0, 0);
      wait_waves();
      model.strict_waves = 0;
    end

    // gather_pop_behind_issue
    case_start("gather_pop_behind_issue");
    aged_pop_sweep("gather_pop_behind_issue", 1, 16'h0a13);

    // gather_issue_after_pop
    case_start("gather_issue_after_pop");
    aged_pop_sweep("gather_issue_after_pop", 2, 16'h0a14);

    // spill_base_change_pending
    case_start("spill_base_change_pending");
    begin
      bit [31:0] old_base;
      old_base = model.base_active;
      l1_req_budget = 1;
      pair0_fill(113);
      void'(notify_pair(0, 16'h0a08));
      wait_budget("spill_base_change_pending");
      cfg(1, old_base + 32'h0020_0000);
      cycles(50);
      l1_req_budget = -1;
      cfg(2, 32'd60);
      notify_all_waiting(0, 16'h0a09);
      wait_waves();
      drain();
      if (model.rays_in_ring() != 0) model.error("ray still in the ring");
      pair0_spill_one(16'h0a0a);
      if (model.base_active != old_base + 32'h0020_0000) model.error("the first spill after the ring emptied did not use the new base");
    end

    // spill_free_after_handshake: beats +32 and +64 wait, then a memory reset
    case_start("spill_free_after_handshake");
    begin
      int logged;
      l1_req_budget = 1;
      pair0_fill(113);
      logged = write_log.size();
      void'(notify_pair(0, 16'h0a0b));
      wait_budget("spill_free_after_handshake");
      // new quads in pair 0 would get the slot if it were freed early
      void'(send_wave(lanes_for_pair(0, 8), 16'h000f));
      cycles(200);
      @(posedge clk_mem);
      pulse_reset(0, 1);
      l1_req_budget = -1;
      cycles(300);
      if (write_log.size() < logged + 4 || write_log[logged + 1] != write_log[logged])
        model.error("after the memory reset the spilled ray was not written again from its entry");
    end

    // spill_mem_reset_replay: two rays, reset between the first ray's +32 and +64
    case_start("spill_mem_reset_replay");
    for (int repeat_reset = 0; repeat_reset < 2; repeat_reset++) begin
      int logged;
      l1_req_budget = 2;
      pair0_fill(repeat_reset ? 2 : 114);
      logged = write_log.size();
      void'(notify_pair(0, 16'h0a0c));
      void'(notify_pair(0, 16'h0a0c));
      wait_budget("spill_mem_reset_replay");
      cycles(50);
      @(posedge clk_mem);
      pulse_reset(0, 1);
      if (repeat_reset) begin
        @(posedge clk_mem);
        pulse_reset(0, 1);
      end
      l1_req_budget = -1;
      cycles(300);
      if (write_log.size() < logged + 2 + 6 || write_log[logged + 2] != write_log[logged] ||
          write_log[logged + 3] != write_log[logged] + 32 || write_log[logged + 4] != write_log[logged] + 64)
        model.error("after the memory reset the oldest unacknowledged entry was not written again from +0");
    end
    cfg(2, 32'd60);
    notify_all_waiting(0, 16'h0a0d);
    wait_waves();

    // spill_core_reset_owed_reads, with a new refill and without one
    for (int refill_again = 1; refill_again >= 0; refill_again--) begin
      int reads;
      case_start(refill_again ? "spill_core_reset_owed_reads" : "spill_core_reset_owed_reads (no new refill)");
      pair0_spill_one(16'h0a0e);
      l1_rsp_pct = 0;
      cfg(2, 32'd60);
      notify_all_waiting(0, 16'h0a0f);
      begin
        int waited = 0;
        while (l1.rsp_data.size() < 2 && waited < 4000) begin
          @(posedge clk_core);
          waited++;
        end
        if (waited >= 4000) model.error("spill_core_reset_owed_reads: no refill reads to owe");
      end
      @(posedge clk_core);
      pulse_reset(1, 0);
      $display("case spill_core_reset_owed_reads: %0d responses owed at the reset", l1.rsp_data.size());
      cycles(CORE_GRACE);
      if (refill_again) begin
        reads = model.stat_refill_reads;
        pair0_spill_one(16'h0a10);
        cfg(2, 32'd60);
        notify_all_waiting(0, 16'h0a11);
        wait_for("refill reads after the core reset", 4000, COUNT_REFILL_READS, reads + 3);
      end else begin
        cycles(200);
      end
      l1_rsp_pct = 100;
      wait_waves();
    end

    // spill_reset_flush_order: resets swept over the clk_mem phases of a beat crossing
    case_start("spill_reset_flush_order");
    l1_req_ready_pct = 50;
    use_shaders(NUM_BINS);
    for (int k = 0; k < 12; k++) begin
      longint seen;
      int limit = 0;
      fork
        busy_traffic(400);
      join_none
      seen = last_write_mem_cycle;
      while (last_write_mem_cycle == seen && limit < 8000) begin
        @(posedge clk_mem);
        limit++;
      end
      if (limit >= 8000) model.error($sformatf("flush order step %0d: no spill write", k));
      mem_cycles(k % 4);
      case (k / 4)
        0: pulse_reset(1, 0);
        1: pulse_reset(0, 1);
        default: fork
          pulse_reset(1, 0);
          begin
            @(posedge clk_core);
            pulse_reset(0, 1);
          end
        join
      endcase
      if (k / 4 != 1) while (traffic_running > 0) @(posedge clk_core);
      else stop_traffic();
    end
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------
  // SPILL OF A FRESH LIST IN EVERY PAIR
  //--------------------------------------------------------------------------
  // With no stream traffic and no refill nothing is ahead of a spill bank
  // read, so none of the four group reads of a ray may wait for the 32-cycle
  // bound. A spill whose three write beats take as long as four bounds has
  // been held back by an idle bank.
  localparam int ACCESS_BOUND = 32;
  localparam int IDLE_SPILL_LIMIT = 4 * ACCESS_BOUND;

  // Each round makes the one ray of a list ready, appends a second ray a few
  // cycles later and lets the pair spill the first. The pop then reads the
  // head's header while the link to the second ray may still be on its way
  // to the header macro. One link write per round alternates the header
  // write queue entry that holds it.
  task automatic test_pairs();
    int longest;
    longest = 0;
    for (int pair = 0; pair < 4; pair++) begin
      bit [15:0] shader;
      case_start($sformatf("spill_fresh_list pair %0d", pair));
      shader = 16'h0b00 + 16'(pair);
      pair_fill(pair, 113, 16'hffff);
      for (int round = 0; round < 32; round++) begin
        int spilled;
        longint notified_at;
        spilled = model.stat_spilled;
        void'(notify_pair(pair, shader));
        while (ntf_q.size() > 0) @(posedge clk_core);
        notified_at = core_cycle;
        cycles(round / 2);
        void'(notify_pair(pair, shader));
        wait_for($sformatf("spill of the list head in pair %0d", pair), 2000, COUNT_SPILLED, spilled + 1);
        if (core_cycle - notified_at > longest) longest = int'(core_cycle - notified_at);
        if (core_cycle - notified_at > IDLE_SPILL_LIMIT)
          model.error($sformatf("spill of one ray in pair %0d took %0d cycles with the banks idle", pair, core_cycle - notified_at));

        // one more ray spills the second, one more again leaves the pair at 15 free
        void'(send_wave(lanes_for_pair(pair, 1), 16'hffff));
        wait_responses();
        wait_for($sformatf("spill of the appended ray in pair %0d", pair), 2000, COUNT_SPILLED, spilled + 2);
        void'(send_wave(lanes_for_pair(pair, 1), 16'hffff));
        wait_responses();
      end
    end
    $display("pairs: longest spill of one ray with the banks idle %0d cycles (limit %0d)", longest, IDLE_SPILL_LIMIT);
    for (int pair = 0; pair < 4; pair++) spill_beside_stream(pair);
    for (int pair = 0; pair < 4; pair++) refill_to_emptiest(pair);
    for (int pair = 0; pair < 4; pair++) list_link_burst(pair);
    $display("pairs: longest wait for list links %0d cycles", link_burst_longest);
  endtask

  // SPILL BESIDE A RESUME STREAM
  // Twelve bins hold eight all-live rays of one pair each while the pair has
  // 16 free slots. They age out together, so the resume stream reads a bank
  // of that pair in every cycle for about 380 cycles. One more quad, sent
  // right behind the age limit, leaves the pair at 15 free slots. Each of
  // the four group reads of the spill that follows can wait the access
  // bound, so the spill may take that much longer than with idle banks, and
  // it is still done while the stream runs.
  localparam int STREAM_BINS = 12;
  localparam int STREAM_SPILL_LIMIT = IDLE_SPILL_LIMIT + 4 * ACCESS_BOUND;

  task automatic spill_beside_stream(int pair);
    int spilled;
    int resumed;
    longint sent_at;
    case_start($sformatf("spill_beside_stream pair %0d", pair));
    pair_fill(pair, 112, 16'hffff);
    use_shaders(STREAM_BINS);
    foreach (ntf_shaders[i]) for (int r = 0; r < 8; r++) void'(notify_pair(pair, ntf_shaders[i]));
    while (ntf_q.size() > 0) @(posedge clk_core);
    cycles(50);

    spilled = model.stat_spilled;
    resumed = model.stat_resumed;
    cfg(2, 32'd1);
    void'(send_wave(lanes_for_pair(pair, 1), 16'hffff));
    while (sus_q.size() > 0) @(posedge clk_core);
    sent_at = core_cycle;
    wait_for($sformatf("spill of pair %0d beside a resume stream", pair), STREAM_SPILL_LIMIT, COUNT_SPILLED, spilled + 1);
    $display("case spill_beside_stream pair %0d: spill done %0d cycles after the quad, %0d rays resumed meanwhile",
             pair, core_cycle - sent_at, model.stat_resumed - resumed);
    if (model.waves_open() == 0 || model.stat_resumed - resumed > 8 * STREAM_BINS - 16)
      model.error($sformatf("spill_beside_stream pair %0d: the resume stream was nearly over before the spill", pair));
    wait_waves();
  endtask

  // REFILL INTO THE PAIR WITH THE MOST FREE SLOTS
  // The pair after the target spills one ray, while the two others hold 40
  // waiting rays and the target none. Waves of another shader then give
  // back the spilling pair's slots, until every pair has more than 32 free.
  // The refill must take a slot of the target, so the ray resumes in its lane.
  task automatic refill_to_emptiest(int target);
    int spilling;
    int spilled;
    int reads;
    int resumed;
    bit [15:0] shader;
    case_start($sformatf("refill_to_emptiest pair %0d", target));
    spilling = (target + 1) % 4;
    shader = 16'h0b10 + 16'(target);
    for (int p = 0; p < 4; p++) if (p != target && p != spilling) pair_fill(p, 40);
    pair_fill(spilling, 113);
    spilled = model.stat_spilled;
    void'(notify_pair(spilling, shader));
    wait_for($sformatf("spill of pair %0d", spilling), 2000, COUNT_SPILLED, spilled + 1);

    reads = model.stat_refill_reads;
    resumed = model.stat_refilled_resumed;
    model.refill_pair = target;
    for (int i = 0; i < 60; i++) void'(notify_pair(spilling, 16'h0b20));
    wait_for($sformatf("refill with pair %0d emptiest", target), 4000, COUNT_REFILL_READS, reads + 3);
    cfg(2, 32'd60);
    for (int waited = 0; waited < 2000 && model.stat_refilled_resumed == resumed; waited++) @(posedge clk_core);
    if (model.stat_refilled_resumed == resumed) model.error($sformatf("refill_to_emptiest pair %0d: the refilled ray did not resume", target));
    wait_waves();
    model.refill_pair = -1;
  endtask

  // WAIT FOR LIST LINKS
  // Notifications of one pair come one a cycle while one-beat quads take a
  // new slot of the same pair in every cycle. The pair's header macro then
  // falls behind, and the inserts wait for their list links. Without the
  // quads it keeps up. Eight shaders in two ways of every set take eight rays
  // each and stay below every trigger, so nothing else holds a notification
  // back and each cycle of ntf_ready low is such a wait. Age-out then issues
  // every bin as one wave of its rays in list order.
  localparam int LINK_BURST = 64;
  bit  link_burst = 0;
  int  link_burst_low = 0;       // cycles with a notification held back
  int  link_burst_run = 0;
  int  link_burst_longest = 0;

  always @(negedge clk_core) begin
    if (link_burst && !ntf_ready) begin
      link_burst_run++;
      if (ntf_valid) link_burst_low++;
      if (link_burst_run > link_burst_longest) link_burst_longest = link_burst_run;
    end else begin
      link_burst_run = 0;
    end
  end

  task automatic list_link_burst(int pair);
    int low;
    longint started;
    case_start($sformatf("list_link_burst pair %0d", pair));
    model.strict_waves = 1;
    use_shaders(8);
    pair_fill(pair, LINK_BURST, 16'hffff);
    cycles(16);
    model.follow_bins();

    low = link_burst_low;
    started = core_cycle;
    @(negedge clk_core);
    link_burst = 1;
    for (int i = 0; i < LINK_BURST; i++) void'(notify_pair(pair, ntf_shaders[i % 8]));
    for (int w = 0; w < 4; w++) void'(send_wave(lanes_for_pair(pair, 8), 16'h000f));
    while (ntf_q.size() > 0) @(posedge clk_core);
    @(negedge clk_core);
    link_burst = 0;
    low = link_burst_low - low;
    $display("case list_link_burst pair %0d: %0d notifications in %0d cycles, held back for %0d cycles",
             pair, LINK_BURST, core_cycle - started, low);
    if (low == 0) model.error($sformatf("list_link_burst pair %0d: no notification waited for its list link", pair));

    cfg(2, 32'd40);
    wait_responses();
    wait_waves();
    model.strict_waves = 0;
  endtask

  //--------------------------------------------------------------------------
  // EVERY WAY OF EVERY SET
  //--------------------------------------------------------------------------
  // Each shader of a set holds one ray in the next pair, so the four shaders
  // sit in the four ways. The pair itself is kept at 15 free slots, and a
  // ray notified to each shader in turn is its only ready ray and must spill.
  task automatic spill_from_every_way(int pair);
    int helper;
    case_start($sformatf("spill_from_every_way pair %0d", pair));
    helper = (pair + 1) % 4;
    pair_fill(helper, 4 * SETS);
    pair_fill(pair, 113);
    for (int set = 0; set < SETS; set++) begin
      bit [15:0] shaders [4];
      for (int way = 0; way < WAYS; way++) begin
        shaders[way] = shader_in_set(set, way + 1, model.hash_key, model.hash_shift);
        void'(notify_pair(helper, shaders[way]));
      end
      foreach (shaders[way]) begin
        int spilled;
        spilled = model.stat_spilled;
        void'(notify_pair(pair, shaders[way]));
        wait_for($sformatf("spill of pair %0d from set %0d, shader %0h", pair, set, shaders[way]), 2000, COUNT_SPILLED, spilled + 1);
        void'(send_wave(lanes_for_pair(pair, 1), 16'h000f));
        wait_responses();
      end
    end
  endtask

  // EVICTION WHILE A LIST IS WALKED
  // Victim k of a set takes 12 rays in pair k/4 and 8, 8 and 4 in the
  // following pairs, so its 32nd ray issues a wave that leaves four rays
  // behind in pair k/4 alone. The list head there is unknown until the
  // wave's rays have been walked. Meanwhile one more ray starts an empty list
  // of the bin, and the next shader of the set evicts the bin, which was
  // tagged first. The eviction wave must carry exactly the rays left behind.
  // Each evicting shader takes the victim's way, so sixteen victims walk
  // every way of the set in every pair. Shader j of the chain keeps its
  // first ray in pair (j/4 + 3) mod 4.
  // The extra ray follows the 32nd by WALK_GAP cycles, so that it reaches
  // the bin after the wave has emptied that list and before the walk ends.
  localparam int WALK_GAP = 3;

  function automatic void expect_rotated(bit [15:0] shader, int first, int c0, int c1, int c2, int c3);
    int counts [4];
    counts[first] = c0;
    counts[(first + 1) % 4] = c1;
    counts[(first + 2) % 4] = c2;
    counts[(first + 3) % 4] = c3;
    model.expect_wave(shader, counts[0], counts[1], counts[2], counts[3]);
  endfunction

  task automatic evict_while_walking(int set);
    bit [15:0] chain [4 * WAYS + WAYS];
    int slots [$];
    case_start($sformatf("evict_while_walking set %0d", set));
    model.strict_waves = 1;
    foreach (chain[j]) chain[j] = shader_in_set(set, j + 1, model.hash_key, model.hash_shift);
    ensure_waiting(8);
    for (int j = 0; j < WAYS; j++) begin
      void'(notify_pair(3, chain[j]));
      cycles(10);
    end

    for (int k = 0; k < 4 * WAYS; k++) begin
      int walked;
      int counts [4];
      walked = k / WAYS;
      counts[walked] = 12;
      counts[(walked + 1) % 4] = 8;
      counts[(walked + 2) % 4] = 8;
      counts[(walked + 3) % 4] = 3;
      ensure_waiting(14);
      expect_rotated(chain[k], walked, 8, 8, 8, 4);
      notify_counts(chain[k], counts[0], counts[1], counts[2], counts[3], slots);
      while (ntf_q.size() > 0) @(posedge clk_core);
      cycles(WALK_GAP);
      expect_rotated(chain[k], walked, 4, 0, 0, 1);
      void'(notify_pair((walked + 3) % 4, chain[k]));
      void'(notify_pair(((k + WAYS) / WAYS + 3) % 4, chain[k + WAYS]));
      wait_waves();
    end

    cfg(2, 32'd40);
    for (int j = 4 * WAYS; j < $size(chain); j++) model.expect_wave(chain[j], 0, 0, 0, 1);
    close_case();
    model.strict_waves = 0;
  endtask

  task automatic test_ways();
    for (int pair = 0; pair < 4; pair++) spill_from_every_way(pair);
    for (int set = 0; set < SETS; set++) evict_while_walking(set);
  endtask

  //--------------------------------------------------------------------------
  // HASH SHIFT (E2)
  //--------------------------------------------------------------------------
  // An eviction window runs from the insert that evicts to the handshake of
  // the evicted bin's last wave. The notifications queued behind that insert
  // must be held back by ntf_ready inside it. The signals are read at the
  // falling edge, after the model has taken the rising edge's transfers.
  bit  hash_counting = 0;
  bit  hash_window = 0;
  int  hash_window_held = 0;
  int  hash_windows = 0;
  int  hash_windows_held = 0;
  int  hash_held_cycles = 0;

  always @(negedge clk_core) begin
    if (hash_counting && model.evicted_waves.size() > 0) begin
      if (!hash_window) begin
        hash_window = 1;
        hash_window_held = 0;
        hash_windows++;
      end
      if (ntf_valid && !ntf_ready) begin
        hash_window_held++;
        hash_held_cycles++;
      end
    end else if (hash_window) begin
      hash_window = 0;
      if (hash_window_held > 0) hash_windows_held++;
    end
  end

  typedef struct {
    int evictions;
    int waves;
    int windows;
    int windows_held;
    int held;
    int largest_set;
    int smallest_set;
  } hash_result_t;

  function automatic bit [15:0] shader_from(bit [15:0] from, int set, bit [15:0] key, bit [1:0] shift);
    for (int s = from; s < 16'hffff; s++) if (set_of(16'(s), key, shift) == set) return 16'(s);
    return 16'hffff;
  endfunction

  // Sixteen shaders base + i*step, notified one after another with one to
  // three rays in each pair and age-out off, so that only an eviction can
  // issue a wave. With probe set, a seventeenth shader then enters each set
  // and must evict the way of that set that the model holds oldest. The
  // probes start at a random shader above 255, so that the upper bits that
  // the shift selects are not always zero.
  // Age-out ends the step, with one wave expected from every bin.
  task automatic hash_step(int step, int shift, bit [15:0] key, int base, bit probe, output hash_result_t result);
    int slots [$];
    int waves_before;
    int windows_before;
    int windows_held_before;
    int held_before;
    cfg(2, 32'd0);
    cfg(0, {14'd0, 2'(shift), key});
    wait_responses();
    ensure_waiting(40);
    model.follow_bins();
    waves_before = model.stat_waves;
    windows_before = hash_windows;
    windows_held_before = hash_windows_held;
    held_before = hash_held_cycles;
    hash_counting = 1;
    for (int i = 0; i < 16; i++)
      notify_counts(16'(base + i * step), 1 + i % 3, 1 + (i + 1) % 3, 1 + (i + 2) % 3, 1 + (i + 3) % 3, slots);
    wait_waves();
    @(negedge clk_core);
    hash_counting = 0;

    result.evictions = model.bin_evictions;
    result.waves = model.stat_waves - waves_before;
    result.windows = hash_windows - windows_before;
    result.windows_held = hash_windows_held - windows_held_before;
    result.held = hash_held_cycles - held_before;
    result.largest_set = 0;
    result.smallest_set = 16;
    for (int set = 0; set < SETS; set++) begin
      int n;
      n = model.shaders_in_set(set);
      if (n > result.largest_set) result.largest_set = n;
      if (n < result.smallest_set) result.smallest_set = n;
    end
    if (result.waves != result.evictions)
      model.error($sformatf("hash step %0d shift %0d: %0d waves with age-out off, the model evicts %0d bins", step, shift, result.waves, result.evictions));

    if (probe) begin
      for (int set = 0; set < SETS; set++) begin
        notify_counts(shader_from(16'($urandom_range(16'hfe00, 16'h0100)), set, key, 2'(shift)), set == 0, set == 1, set == 2, set == 3, slots);
        wait_waves();
      end
      if (model.bin_evictions != result.evictions + SETS)
        model.error($sformatf("hash step %0d shift %0d: %0d probe shaders evicted %0d bins", step, shift, SETS, model.bin_evictions - result.evictions));
    end

    cfg(2, 32'd40);
    wait_responses();
    wait_waves();
  endtask

  // A new key or shift applies to later inserts, while bins in use keep
  // their tags. Six shaders are notified again after every packet, so that
  // each insert finds its bin or opens one in another set exactly as the
  // model's hash of the old and new settings says. This shows the set of
  // each setting against the others, where a load count cannot.
  task automatic hash_key_change();
    bit [1:0] shifts [8] = '{2'd0, 2'd3, 2'd1, 2'd2, 2'd3, 2'd0, 2'd2, 2'd1};
    bit [15:0] shaders [6];
    int slots [$];
    cfg(2, 32'd0);
    wait_responses();
    ensure_waiting(24);
    foreach (shaders[i]) shaders[i] = 16'($urandom());
    model.follow_bins();
    foreach (shifts[c]) begin
      cfg(0, {14'd0, shifts[c], 16'($urandom())});
      wait_responses();
      cycles(20);
      foreach (shaders[i]) begin
        int pair;
        pair = (c + i) % 4;
        notify_counts(shaders[i], pair == 0, pair == 1, pair == 2, pair == 3, slots);
      end
      wait_waves();
      cycles(20);
    end
    $display("hash: %0d packets with bins in use: %0d inserts found their bin, %0d opened one, %0d evictions",
             $size(shifts), model.bin_hits, model.bin_opened, model.bin_evictions);
    if (model.bin_hits == 0 || model.bin_opened <= $size(shaders))
      model.error($sformatf("hash key changes: %0d inserts found their bin and %0d opened one, both kinds are needed", model.bin_hits, model.bin_opened));
    cfg(2, 32'd40);
    wait_responses();
    wait_waves();
  endtask

  // SHADERS FOR A CASE
  // Each pick is a new shader above 0x00ff in set_a under setting a and, where
  // set_b is given, in set_b under setting b. A setting is {shift, key}.
  bit [15:0] picked [$];

  function automatic bit [15:0] pick_shader(int set_a, bit [17:0] a, int set_b = -1, bit [17:0] b = '0);
    for (int tries = 0; tries < 100000; tries++) begin
      bit [15:0] shader;
      bit        used;
      shader = 16'($urandom_range(16'hfff0, 16'h0100));
      used = 0;
      foreach (picked[i]) if (picked[i] == shader) used = 1;
      if (used || set_of(shader, a[15:0], a[17:16]) != set_a) continue;
      if (set_b >= 0 && set_of(shader, b[15:0], b[17:16]) != set_b) continue;
      picked.push_back(shader);
      return shader;
    end
    model.error($sformatf("stimulus: no shader in set %0d under %h and set %0d under %h", set_a, a, set_b, b));
    return 16'hffff;
  endfunction

  // The cycle of every select 0 packet and notification taken, for the
  // offsets below
  longint hash_packet_taken = -1;
  longint notification_taken = -1;

  always @(posedge clk_core) begin
    if (sus_valid && sus_ready && sus_config && sus_data[1:0] == 2'd0) hash_packet_taken = core_cycle;
    if (ntf_valid && ntf_ready) notification_taken = core_cycle;
  end

  // One notification taken k cycles after a select 0 packet, k = -2 to 4.
  // Four bins fill one set under the old setting, and the probe shader falls
  // in that set under the old setting and in an empty set under the new one.
  // The probe therefore evicts a bin, and brings a wave before age-out, only
  // where the model hashes it with the old setting.
  task automatic hash_packet_offsets();
    int slots [$];
    int checked = 0;
    for (int change = 0; change < 2; change++) begin
      for (int k = -2; k <= 4; k++) begin
        bit [15:0] key_old;
        bit [15:0] key_new;
        bit [1:0]  shift_old;
        bit [1:0]  shift_new;
        bit [15:0] probe;
        int        set;
        int        waves_before;
        int        evictions_before;
        int        offset;

        // The key changes with the shift kept, or the shift with the key
        // kept. Two keys can give every shader the same set, so the pair is
        // drawn again until some shader leaves the set.
        probe = 16'hffff;
        for (int tries = 0; tries < 1000 && probe == 16'hffff; tries++) begin
          bit [15:0] candidate;
          if (tries % 50 == 0) begin
            key_old = 16'($urandom());
            shift_old = 2'($urandom());
            key_new = change == 0 ? 16'($urandom()) : key_old;
            shift_new = change == 0 ? shift_old : shift_old + 2'(1 + $urandom_range(2));
            set = $urandom_range(SETS - 1);
          end
          candidate = 16'($urandom());
          if (set_of(candidate, key_old, shift_old) == set && set_of(candidate, key_new, shift_new) != set) probe = candidate;
        end
        if (probe == 16'hffff) begin
          model.error($sformatf("stimulus: no shader leaves set %0d between keys %h and %h", set, key_old, key_new));
          continue;
        end

        cfg(2, 32'd0);
        cfg(0, {14'd0, shift_old, key_old});
        wait_responses();
        ensure_waiting(8);
        cycles(8);
        model.follow_bins();
        picked.delete();
        picked.push_back(probe);
        for (int way = 0; way < 4; way++) notify_counts(pick_shader(set, {shift_old, key_old}), way == 0, way == 1, way == 2, way == 3, slots);
        wait_waves();
        cycles(16);
        waves_before = model.stat_waves;
        evictions_before = model.bin_evictions;

        // Each driver presents its entry at the next rising edge and is taken
        // at the one after, so both handshakes keep the offset in edges.
        @(negedge clk_core);
        if (k < 0) begin
          notify_counts(probe, 1, 0, 0, 0, slots);
          repeat (-k) @(negedge clk_core);
          cfg(0, {14'd0, shift_new, key_new});
        end else begin
          cfg(0, {14'd0, shift_new, key_new});
          repeat (k) @(negedge clk_core);
          notify_counts(probe, 1, 0, 0, 0, slots);
        end
        wait_responses();
        wait_waves();
        cycles(64);
        offset = int'(notification_taken - hash_packet_taken);
        if (offset != k) model.error($sformatf("stimulus: probe taken %0d cycles after the packet, %0d intended", offset, k));
        if (model.stat_waves - waves_before != model.bin_evictions - evictions_before)
          model.error($sformatf("hash packet, %s changed, probe %0d cycles after it: %0d waves before age-out, the model evicts %0d bins",
                                change == 0 ? "key" : "shift", k, model.stat_waves - waves_before, model.bin_evictions - evictions_before));
        if (model.bin_evictions - evictions_before != (k < HASH_PACKET_DELAY))
          model.error($sformatf("stimulus: probe %0d cycles after the packet evicts %0d bins in the model", k, model.bin_evictions - evictions_before));
        checked++;

        cfg(2, 32'd40);
        wait_responses();
        wait_waves();
      end
    end
    $display("hash: %0d notifications placed -2 to 4 cycles from a select 0 packet", checked);
  endtask

  function automatic string change_name(int change);
    if (change == 0) return "key";
    return "shift";
  endfunction

  // Two settings that differ in the key, or in the shift with the key kept,
  // and a set that some shader leaves between them.
  task automatic pick_settings(int change, output bit [17:0] old_setting, output bit [17:0] new_setting, output int old_set, output int new_set);
    bit [15:0] probe;
    old_set = $urandom_range(SETS - 1);
    do begin
      old_setting = {2'($urandom()), 16'($urandom())};
      new_setting = change == 0 ? {old_setting[17:16], 16'($urandom())} : {old_setting[17:16] + 2'(1 + $urandom_range(2)), old_setting[15:0]};
      new_set = old_set;
      for (int tries = 0; tries < 200 && new_set == old_set; tries++) begin
        probe = 16'($urandom_range(16'hfff0, 16'h0100));
        if (set_of(probe, old_setting[15:0], old_setting[17:16]) == old_set) new_set = set_of(probe, new_setting[15:0], new_setting[17:16]);
      end
    end while (new_set == old_set);
  endtask

  // NOTIFICATION HELD BY AN EVICTION ACROSS A SELECT 0 PACKET
  // Under the old setting four bins fill the set of shader x, and under the
  // new one x falls into another set. The first bin holds 31 rays of pair 0,
  // so its eviction takes four waves. The SM holds res_wave_ready low, and
  // the wave queue takes two waves, so the eviction that x starts cannot end
  // before the packet that brings the new setting. x is then hashed again
  // and goes into the new set, where it finds a free way (outcome 0), evicts
  // the oldest of four other bins (outcome 1) or joins its own bin, which it
  // opened under the new setting before (outcome 2). More rays of x follow
  // it, and ntf_ready must hold the last of them back until the eviction
  // ends. A probe of the new setting then enters each of the two sets, and
  // takes the way left free in the old set or evicts in the new one exactly
  // as the model has placed x.
  localparam int HELD_WAIT = 24;
  localparam int HELD_RAYS = 6;

  task automatic held_notification(int change, int outcome);
    bit [17:0] old_setting;
    bit [17:0] new_setting;
    int        old_set;
    int        new_set;
    bit [15:0] x;
    bit [15:0] victims [4];
    bit [15:0] residents [4];
    bit [15:0] probe_old;
    bit [15:0] probe_new;
    int        slots [$];
    int        windows_before;
    int        windows_held_before;
    int        taken;
    string     name;

    case (outcome)
      0:       name = "free way in the new set";
      1:       name = "new set full";
      default: name = "own bin in the new set";
    endcase
    name = {"held notification, ", change_name(change), " changed, ", name};
    pick_settings(change, old_setting, new_setting, old_set, new_set);
    picked.delete();
    x = pick_shader(old_set, old_setting, new_set, new_setting);
    foreach (victims[w]) victims[w] = pick_shader(old_set, old_setting);
    foreach (residents[w]) residents[w] = pick_shader(new_set, old_setting);
    probe_old = pick_shader(old_set, new_setting);
    probe_new = pick_shader(new_set, new_setting);

    model.strict_waves = 0;
    drain();
    model.strict_waves = 1;
    cfg(2, 32'd0);
    cfg(0, outcome == 2 ? new_setting : old_setting);
    wait_responses();
    ensure_waiting(8);
    pair_fill(0, 32, 16'hffff);
    cycles(8);
    model.follow_bins();
    windows_before = hash_windows;
    windows_held_before = hash_windows_held;
    hash_counting = 1;

    // the old set full, and the new set with one, none or x's way free
    if (outcome == 2) begin
      notify_counts(x, 0, 1, 0, 0, slots);
      cycles(10);
      cfg(0, old_setting);
      wait_responses();
      cycles(8);
    end
    notify_counts(victims[0], 31, 0, 0, 0, slots);
    for (int w = 1; w < 4; w++) notify_counts(victims[w], w == 1, w == 2, w == 3, 0, slots);
    for (int w = 0; w < (outcome == 1 ? 4 : 3); w++) notify_counts(residents[w], 0, 0, 1, 0, slots);
    while (ntf_q.size() > 0) @(posedge clk_core);
    cycles(16);

    res_wave_ready_pct = 0;
    cycles(4);
    for (int r = 0; r < HELD_RAYS; r++) notify_counts(x, 0, r % 3 == 0, r % 3 == 1, r % 3 == 2, slots);
    while (ntf_q.size() == HELD_RAYS) @(posedge clk_core);
    cycles(8);
    taken = model.stat_taken;
    $display("hash: %s: %0d notifications taken behind the one that evicts", name, HELD_RAYS - 1 - ntf_q.size());
    cycles(HELD_WAIT);
    if (model.held_rays.size() == 0 || model.evicted_waves.size() != 4)
      model.error($sformatf("stimulus: %s: shader %0h is not waiting for the eviction of %0h", name, x, victims[0]));
    cfg(0, new_setting);
    wait_responses();
    cycles(HELD_WAIT);
    if (model.stat_taken != taken || ntf_q.size() == 0)
      model.error($sformatf("%s: ntf_ready let %0d notifications in while an insert waited for an eviction, %0d still queued",
                            name, model.stat_taken - taken, ntf_q.size()));
    res_wave_ready_pct = 100;
    wait_waves();
    cycles(16);

    notify_counts(probe_old, 1, 0, 0, 0, slots);
    cycles(10);
    for (int r = 0; r < HELD_RAYS; r++) notify_counts(probe_new, r % 2 == 1, 0, 0, r % 2 == 0, slots);
    wait_waves();
    @(negedge clk_core);
    hash_counting = 0;

    $display("hash: %s: %0h from set %0d to set %0d, %0d evictions, ntf_ready held in %0d of %0d eviction windows", name, x,
             old_set, new_set, model.bin_evictions, hash_windows_held - windows_held_before, hash_windows - windows_before);
    if (model.bin_evictions != (outcome == 1 ? 3 : 2))
      model.error($sformatf("%s: the model evicts %0d bins, the case is built for %0d", name, model.bin_evictions, outcome == 1 ? 3 : 2));
    if (hash_windows_held - windows_held_before != hash_windows - windows_before)
      model.error($sformatf("%s: ntf_ready held the queued notifications in %0d of %0d eviction windows", name,
                            hash_windows_held - windows_held_before, hash_windows - windows_before));
    cfg(2, 32'd40);
    wait_responses();
    wait_waves();
  endtask

  // REFILL NEAR A SELECT 0 PACKET
  // A ray of shader y is spilled from pair 0 and refilled into pair 3, the
  // pair with the most free slots, while the L1 holds the read responses
  // back. Four bins fill the set of y under the old setting, and under the
  // new one y falls into a set with free ways. The L1 lets the responses go
  // refill_delays[i] cycles before the packet that brings the new setting,
  // or after it where the delay is negative. A refill inserted with the old
  // setting evicts a bin and one inserted with the new setting does not. The
  // model allows only the new setting where the packet is taken no later
  // than the last response, and either one after it.
  // Three residents fill the other ways of y's new set, so that a probe of
  // that set evicts one of them after the insert exactly when y took the
  // set. The new setting has a nonzero shift, and y leaves the set under
  // every other shift of the new key, so a refill hashed with a wrong shift
  // shows at the probe. The probe follows only a refill that evicted no bin,
  // because an evicting refill is hashed again when the eviction ends, and
  // the ports do not fix that edge against a packet.
  int refill_delays [] = '{-6, -2, -1, 0, 1, 2, 8, 24, 40, 44, 46, 48, 56, 72};

  function automatic bit moves_with_shift(bit [15:0] shader, bit [17:0] setting);
    for (int shift = 0; shift < 4; shift++)
      if (2'(shift) != setting[17:16] && set_of(shader, setting[15:0], 2'(shift)) == set_of(shader, setting[15:0], setting[17:16])) return 0;
    return 1;
  endfunction

  task automatic refill_near_packet(int change);
    bit [17:0] old_setting;
    bit [17:0] new_setting;
    int        old_set;
    int        new_set;
    bit [15:0] y;
    bit [15:0] victims [4];
    bit [15:0] residents [3];
    bit [15:0] probe;
    bit [15:0] flush;
    int        slots [$];
    string     outcomes;
    y = 16'hffff;
    for (int tries = 0; tries < 1000 && y == 16'hffff; tries++) begin
      pick_settings(change, old_setting, new_setting, old_set, new_set);
      if (new_setting[17:16] == 2'd0) continue;
      for (int k = 0; k < 20 && y == 16'hffff; k++) begin
        picked.delete();
        y = pick_shader(old_set, old_setting, new_set, new_setting);
        if (!moves_with_shift(y, new_setting)) y = 16'hffff;
      end
    end
    if (y == 16'hffff) model.error("stimulus: no refill shader that leaves its new set under another shift");
    foreach (victims[w]) victims[w] = pick_shader(old_set, old_setting);
    foreach (residents[w]) residents[w] = pick_shader(new_set, old_setting);
    probe = pick_shader(new_set, new_setting);
    flush = pick_shader(new_set, old_setting);
    model.strict_waves = 0;
    drain();
    model.strict_waves = 1;
    model.refill_pair = 3;
    outcomes = "";

    foreach (refill_delays[i]) begin
      int spilled;
      int reads;
      int offset;
      cfg(2, 32'd0);
      cfg(0, old_setting);
      wait_responses();
      for (int p = 1; p < 3; p++) if (waiting_count(p) < 8) pair_fill(p, 8 - waiting_count(p));
      pair_fill(0, 113 - model.slots_held(0));

      // pair 0 at 15 free slots spills its one ready ray
      spilled = model.stat_spilled;
      void'(notify_pair(0, y));
      wait_for("spill of the ray to refill", 3000, COUNT_SPILLED, spilled + 1);

      // pair 0 back above 32 free slots lets the refill start
      model.strict_waves = 0;
      l1_rsp_pct = 0;
      reads = model.stat_refill_reads;
      for (int r = 0; r < 20; r++) void'(notify_pair(0, flush));
      cfg(2, 32'd40);
      wait_responses();
      wait_for("refill reads held by the L1", 4000, COUNT_REFILL_READS, reads + 3);
      while (ready_rays_of(flush) > 0 || model.waves_open() > 0) @(posedge clk_core);
      cfg(2, 32'd0);
      wait_responses();
      cycles(8);

      model.follow_bins();
      model.strict_waves = 1;
      foreach (victims[w]) notify_counts(victims[w], 0, w % 2 == 0, w % 2 == 1, 0, slots);
      foreach (residents[w]) notify_counts(residents[w], 0, w % 2 == 0, w % 2 == 1, 0, slots);
      while (ntf_q.size() > 0) @(posedge clk_core);
      cycles(16);

      @(negedge clk_core);
      if (refill_delays[i] < 0) begin
        cfg(0, new_setting);
        repeat (-refill_delays[i]) @(negedge clk_core);
        l1_rsp_pct = 100;
      end else begin
        l1_rsp_pct = 100;
        repeat (refill_delays[i]) @(negedge clk_core);
        cfg(0, new_setting);
      end
      wait_responses();
      cycles(200);
      offset = int'(hash_packet_taken - model.refill_response_cycle);

      // the probe finds y's new set full only if y went there
      if (model.bin_evictions == 0) begin
        notify_counts(probe, 0, 0, 1, 0, slots);
        wait_waves();
      end
      cfg(2, 32'd40);
      wait_responses();
      wait_waves();
      outcomes = {outcomes, $sformatf(" %0d:%s", offset, model.refill_setting == new_setting ? "new" : "old")};
      if (offset <= 0 && (model.refill_choices != 1 || model.refill_setting != new_setting))
        model.error($sformatf("stimulus: refill with its last response %0d cycles after the packet could take the old setting", -offset));
    end
    model.refill_pair = -1;
    $display("hash: refill near a select 0 packet, %s changed, packet cycle minus last response cycle and the setting taken:%s",
             change_name(change), outcomes);
  endtask

  task automatic test_hash();
    hash_result_t result;
    bit [15:0] keys [8] = '{16'h5a3c, 16'hc3a5, 16'h0f0f, 16'h9e37, 16'h7b1d, 16'he4c2, 16'h3c5a, 16'h1248};
    int largest;
    int evictions;
    model.strict_waves = 1;

    // steps 1 to 8 with the shift of their trailing zero bits, then again
    // with every key bit inverted
    largest = 0;
    evictions = 0;
    for (int n = 0; n < 16; n++) begin
      int step;
      int shift;
      int base;
      bit [15:0] key;
      step = n % 8 + 1;
      shift = 0;
      while (shift < 3 && (step >> shift) % 2 == 0) shift++;
      key = n < 8 ? keys[step - 1] : ~keys[step - 1];
      base = n < 8 ? (step * 13) % 32 : (step * 29 + 5) % 64;
      hash_step(step, shift, key, base, 1, result);
      $display("hash: step %0d shift %0d key %h base %0d: %0d to %0d shaders per set, %0d evictions",
               step, shift, key, base, result.smallest_set, result.largest_set, result.waves);
      if (result.smallest_set != 4 || result.largest_set != 4)
        model.error($sformatf("hash step %0d shift %0d: %0d to %0d shaders per set, four expected", step, shift, result.smallest_set, result.largest_set));
      if (result.largest_set > largest) largest = result.largest_set;
      evictions += result.waves;
      // the bins of a step that went wrong spoil every later step
      if (model.errors > 0) finish_run();
    end
    $display("FIGURE hash_set_load %0d", largest);
    $display("FIGURE hash_evictions %0d", evictions);
    if (largest > 4) model.error($sformatf("%0d shaders in one set with the matching shift", largest));
    if (evictions > 0) model.error($sformatf("%0d evictions with the matching shift", evictions));

    // steps 2, 4 and 8 with shift 0, as release 1.0 hashes them
    for (int step = 2; step <= 8; step *= 2) begin
      hash_step(step, 0, keys[8 - step], 0, 0, result);
      $display("hash: step %0d shift 0 key %h: up to %0d shaders in one set, %0d evictions, %0d eviction waves, ntf_ready held %0d cycles in %0d of %0d eviction windows",
               step, keys[8 - step], result.largest_set, result.evictions, result.waves, result.held, result.windows_held, result.windows);
      if (result.evictions != 16 - 4 * (16 / result.largest_set))
        model.error($sformatf("hash step %0d shift 0: %0d evictions predicted for %0d shaders in a set", step, result.evictions, result.largest_set));
      if (result.windows == 0 || result.windows_held != result.windows)
        model.error($sformatf("hash step %0d shift 0: ntf_ready held the queued notifications in %0d of %0d eviction windows", step, result.windows_held, result.windows));
      if (model.errors > 0) finish_run();
    end

    hash_key_change();
    hash_packet_offsets();
    for (int change = 0; change < 2; change++) for (int outcome = 0; outcome < 3; outcome++) held_notification(change, outcome);
    for (int change = 0; change < 2; change++) refill_near_packet(change);
    $display("hash: %0d inserts right behind an evicting one joined the evicted bin of their shader, %0d waited",
             model.behind_joined, model.behind_waited);
    model.strict_waves = 0;
    cfg(0, 32'd0);
    wait_responses();
  endtask

  //--------------------------------------------------------------------------
  // AGE LIMIT AFTER LONG AGES
  //--------------------------------------------------------------------------
  // A new limit applies from the edge after its packet, and the age check
  // then reaches a bin within NUM_BINS + 1 cycles. AGE_ISSUE_EDGES carry the
  // issue on to res_wave_valid. It is taken from the earliest res_wave_valid
  // after a reset, edge 26 for a ray notified at edge 12 with age limit 1 in
  // a bin that the check reaches first, less the two-cycle bin lookup.
  localparam int BIN_LOOKUP = 2;
  localparam int AGE_ISSUE_EDGES = 26 - 12 - BIN_LOOKUP;
  localparam int AGE_OFF_CYCLES = 65836;

  // One ray of a shader that has no bin, notified at once
  task automatic lone_ray(bit [15:0] shader, output longint notified);
    int wave;
    wave = send_wave(32'h0000_0001, 16'h000f);
    wait_responses();
    model.last_wave_cycle.delete(int'(shader));
    notify_wave(wave, shader);
    while (ready_rays_of(shader) == 0) @(posedge clk_core);
    notified = -1;
    foreach (model.rays[id]) if (model.rays[id].wave == wave) notified = model.rays[id].notify_cycle;
  endtask

  task automatic wave_of(bit [15:0] shader, longint deadline, output longint at);
    while (!model.last_wave_cycle.exists(int'(shader)) && core_cycle < deadline) @(posedge clk_core);
    at = model.last_wave_cycle.exists(int'(shader)) ? model.last_wave_cycle[int'(shader)] : -1;
  endtask

  task automatic test_age_limit();
    bit [15:0] shader;
    bit [15:0] limits [2] = '{16'd65535, 16'd65534};
    longint    notified;
    longint    packet;
    longint    latest;
    longint    at;

    // age-out off for longer than 2^16 cycles, then a limit of 1000
    cfg(2, 32'd0);
    shader = shader_in_set(1, 3);
    lone_ray(shader, notified);
    while (core_cycle < notified + AGE_OFF_CYCLES) @(posedge clk_core);
    if (model.last_wave_cycle.exists(int'(shader))) model.error("wave issued with age-out off and one ray in the bin");
    cfg(2, 32'd1000);
    while (model.age_limit != 16'd1000) @(posedge clk_core);
    packet = model.age_packet_cycle;
    latest = packet + 1 + (NUM_BINS + 1) + AGE_ISSUE_EDGES;
    wave_of(shader, packet + 2000, at);
    $display("age: bin %0d cycles old at a limit of 1000, wave %0d edges after the packet, %0d allowed",
             packet - notified, at < 0 ? -1 : at - packet, latest - packet);
    if (at < 0 || at > latest)
      model.error($sformatf("bin %0d cycles old at a select 2 packet with limit 1000: wave header %s, due by edge %0d after the packet",
                            packet - notified, at < 0 ? "missing 2000 edges later" : $sformatf("%0d edges after the packet", at - packet), latest - packet));
    wait_waves();

    // limits at the top of the range, from the insert on
    foreach (limits[k]) begin
      cfg(2, 32'(limits[k]));
      wait_responses();
      shader = shader_in_set(2 + k, 3);
      lone_ray(shader, notified);
      latest = notified + BIN_LOOKUP + limits[k] + (NUM_BINS + 1) + AGE_ISSUE_EDGES;
      wave_of(shader, latest + 500, at);
      $display("age: limit %0d, wave %0d cycles after the notification, %0d to %0d allowed",
               limits[k], at < 0 ? -1 : at - notified, limits[k], latest - notified);
      if (at < 0 || at > latest || at < notified + limits[k])
        model.error($sformatf("age limit %0d: wave header %s, due %0d to %0d cycles after the notification",
                              limits[k], at < 0 ? "missing" : $sformatf("%0d cycles after the notification", at - notified),
                              limits[k], latest - notified));
      wait_waves();
    end
  endtask

  //--------------------------------------------------------------------------
  // RING FULL WITH AGE-OUT OFF
  //--------------------------------------------------------------------------
  // The SM presents a beat in every cycle and rays are notified 1 to 100
  // cycles after their slot responses, spread over every bin. The pool and
  // the ring fill after about 30,000 cycles, and only the issue of bins that
  // are neither full nor aged can then free slots.
  //
  // SUSPEND_STALL_BOUND covers a notification delay of 100 cycles, the
  // bin lookup, the pass of the age check over every bin and one wave of 32
  // beats from each bin, each after its 9-cycle resume latency, before the
  // slots of a pair are free again. It is far below the largest age limit.
  localparam int RING_FULL_CYCLES = 32000;
  localparam int SUSPEND_STALL_BOUND = 100 + BIN_LOOKUP + (NUM_BINS + 1) + AGE_ISSUE_EDGES + NUM_BINS * (32 + 9);

  int sus_stall_cycles = 0;          // cycles in a row with a beat presented and sus_ready low
  int sus_stall_longest = 0;
  int stuck_cycles = 0;              // cycles with the ring full and sus_ready low
  int stuck_waves = 0;               // waves handshaked then
  int stuck_partial_waves = 0;       // of those, waves below 32 rays
  bit quiet_watch = 0;
  int quiet_full_cycles = 0;         // cycles with the ring full, sus_ready high and no beat
  int quiet_partial_waves = 0;       // waves below 32 rays handshaked then

  always @(posedge clk_core) begin
    bit stuck;
    sus_stall_cycles = (rst_core_n && sus_valid && !sus_ready) ? sus_stall_cycles + 1 : 0;
    if (sus_stall_cycles > sus_stall_longest) sus_stall_longest = sus_stall_cycles;
    stuck = rst_core_n && sus_valid && !sus_ready && (ring_entries == RING_ENTRIES);
    if (stuck) stuck_cycles++;
    if (stuck && res_wave_valid && res_wave_ready) begin
      stuck_waves++;
      if (res_wave_count < 6'd32) stuck_partial_waves++;
    end
    if (quiet_watch && sus_ready && !sus_valid && ring_entries == RING_ENTRIES) begin
      quiet_full_cycles++;
      if (res_wave_valid && res_wave_ready && res_wave_count < 6'd32) quiet_partial_waves++;
    end
  end

  task automatic test_ring_full();
    longint stop;
    longint full_at;
    int     waited;
    int     ready_run;

    cfg(2, 32'd0);
    use_shaders(NUM_BINS);
    ntf_delay_min = 1;
    ntf_delay_max = 100;
    wave_shader.delete();
    ntf_policy = NTF_DELAYED;
    res_ready_pct = 100;
    res_wave_ready_pct = 100;
    l1_req_ready_pct = 100;
    l1_rsp_pct = 100;
    l1_latency_min = 5;
    l1_latency_max = 5;
    sus_stall_longest = 0;
    stuck_cycles = 0;
    stuck_waves = 0;
    stuck_partial_waves = 0;
    full_at = -1;

    stop = core_cycle + RING_FULL_CYCLES;
    while (core_cycle < stop) begin
      while (sus_q.size() < 64) void'(send_wave(32'hffff_ffff, random_mask()));
      @(posedge clk_core);
      if (full_at < 0 && ring_entries == RING_ENTRIES) full_at = core_cycle;
      if (sus_stall_cycles > SUSPEND_STALL_BOUND) begin
        model.error($sformatf("sus_ready low for %0d cycles with a beat presented, %0d allowed: %0d entries in the ring, %0d waiting, %0d ready, slots held %0d/%0d/%0d/%0d",
                              sus_stall_cycles, SUSPEND_STALL_BOUND, ring_entries, model.rays_in_state(RAY_WAITING), model.rays_in_state(RAY_READY),
                              model.slots_held(0), model.slots_held(1), model.slots_held(2), model.slots_held(3)));
        // the packet that could turn age-out on waits behind the held beat
        finish_run();
      end
    end

    $display("ring full: first full at %0d cycles, %0d cycles full with sus_ready low, %0d waves then (%0d below 32 rays), longest suspend stall %0d cycles, %0d allowed",
             full_at < 0 ? -1 : full_at - (stop - RING_FULL_CYCLES), stuck_cycles, stuck_waves, stuck_partial_waves, sus_stall_longest, SUSPEND_STALL_BOUND);
    if (full_at < 0) model.error("the spill ring never filled");
    if (stuck_partial_waves == 0) model.error("no wave below 32 rays issued while the ring was full and sus_ready low");
    wait_responses(20000);
    ntf_policy = NTF_NONE;
    while (notifications_due() > 0) @(posedge clk_core);

    // Once every pair is above its reserve again, a ring that stays full
    // must not make bins below 32 rays issue. Waves already queued are let
    // out first.
    waited = 0;
    ready_run = 0;
    while (ready_run < 100 && waited < 5000) begin
      @(posedge clk_core);
      ready_run = sus_ready ? ready_run + 1 : 0;
      waited++;
    end
    if (ready_run < 100) model.error("sus_ready did not stay high once the suspend beats stopped");
    quiet_full_cycles = 0;
    quiet_partial_waves = 0;
    quiet_watch = 1;
    cycles(1000);
    quiet_watch = 0;
    $display("ring full: %0d of 1000 cycles full with sus_ready high and no beat, %0d waves below 32 rays then", quiet_full_cycles, quiet_partial_waves);
    if (quiet_partial_waves > 0)
      model.error($sformatf("%0d waves below 32 rays with age-out off, the ring full and sus_ready high", quiet_partial_waves));

    // Refills go one ray at a time, about 60 cycles each, so a full ring
    // takes longer than the usual drain.
    drain(80000);
    l1_latency_min = 2;
    l1_latency_max = 6;
  endtask

  //--------------------------------------------------------------------------
  // RING FULL WITH ONE PAIR AT ITS RESERVE
  //--------------------------------------------------------------------------
  // Every lane lands in pair 0, so only pair 0 spills and the ring fills with
  // its rays. Pair 0 then reaches its reserve with its rays ready and spread
  // over NUM_BINS bins, so no bin holds 32 rays or 8 in every pair list, and
  // age-out is off. Only the ring-full rule can then free a slot.
  //
  // With age-out off no age limit bounds a pause. SUSPEND_STALL_BOUND is then
  // the longest legal stall, since every bin that holds a ray can issue. A
  // stall four times as long (3148 cycles at 16 bins) with no wave, spill or
  // refill and no notification due is reported as a hang, because nothing
  // can change the pool after that.
  localparam int HANG_BOUND = 4 * SUSPEND_STALL_BOUND;
  localparam int STUCK_FILL_CYCLES = 24000;
  localparam int STUCK_HOLD_CYCLES = HANG_BOUND + 1000;   // a stall from the first reserve reaches the hang check

  function automatic string bin_loads();
    string text;
    text = "";
    foreach (ntf_shaders[i]) text = {text, $sformatf(" %0h:%0d", ntf_shaders[i], model.ready_count(ntf_shaders[i]))};
    return text;
  endfunction

  task automatic test_ring_stuck();
    longint started;
    longint stop;
    longint full_at;
    longint stuck_at;
    int     progress;
    int     last_progress;
    int     quiet;

    cfg(2, 32'd0);
    use_shaders(NUM_BINS);
    ntf_delay_min = 1;
    ntf_delay_max = 100;
    wave_shader.delete();
    ntf_policy = NTF_DELAYED;
    res_ready_pct = 100;
    res_wave_ready_pct = 100;
    l1_req_ready_pct = 100;
    l1_rsp_pct = 100;
    l1_latency_min = 5;
    l1_latency_max = 5;
    sus_stall_longest = 0;
    stuck_cycles = 0;
    stuck_waves = 0;
    stuck_partial_waves = 0;
    full_at = -1;
    stuck_at = -1;
    last_progress = -1;
    quiet = 0;

    // fill pair 0 and the ring, then hold pair 0 at its reserve
    started = core_cycle;
    stop = started + STUCK_FILL_CYCLES;
    while (core_cycle < stop) begin
      while (sus_q.size() < 64) void'(send_wave(lanes_for_pair(0, 8), random_mask()));
      @(posedge clk_core);
      if (full_at < 0 && ring_entries == RING_ENTRIES) full_at = core_cycle;
      if (stuck_at < 0 && stuck_cycles > 0) begin
        stuck_at = core_cycle;
        stop = core_cycle + STUCK_HOLD_CYCLES;
      end

      progress = model.stat_waves + spill_writes + model.stat_refill_reads;
      quiet = (progress == last_progress && sus_valid && !sus_ready && notifications_due() == 0) ? quiet + 1 : 0;
      last_progress = progress;
      if (quiet > HANG_BOUND) begin
        model.error($sformatf("hang: sus_ready low for %0d cycles, no wave, spill or refill for %0d with no notification due and age-out off (stall bound %0d): %0d entries in the ring, %0d ready, slots held %0d/%0d/%0d/%0d, ready rays per shader:%s",
                              sus_stall_cycles, quiet, SUSPEND_STALL_BOUND, ring_entries, model.rays_in_state(RAY_READY),
                              model.slots_held(0), model.slots_held(1), model.slots_held(2), model.slots_held(3), bin_loads()));
        finish_run();
      end
    end

    $display("ring stuck: ring full at %0d cycles, pair 0 at its reserve at %0d, %0d cycles full with sus_ready low, %0d waves then (%0d below 32 rays), longest suspend stall %0d cycles, %0d allowed",
             full_at < 0 ? -1 : full_at - started, stuck_at < 0 ? -1 : stuck_at - started,
             stuck_cycles, stuck_waves, stuck_partial_waves, sus_stall_longest, SUSPEND_STALL_BOUND);
    if (sus_stall_longest > SUSPEND_STALL_BOUND)
      model.error($sformatf("sus_ready low for %0d cycles with a beat presented and pair 0 at its reserve, %0d allowed", sus_stall_longest, SUSPEND_STALL_BOUND));
    if (full_at < 0) model.error("the spill ring never filled with every lane in pair 0");
    if (stuck_at < 0) model.error("pair 0 never held sus_ready low with the ring full");
    if (stuck_at >= 0 && stuck_partial_waves == 0) model.error("no wave below 32 rays issued while the ring was full and pair 0 at its reserve");

    wait_responses(20000);
    ntf_policy = NTF_NONE;
    while (notifications_due() > 0) @(posedge clk_core);
    drain(80000);
    l1_latency_min = 2;
    l1_latency_max = 6;
  endtask

  //--------------------------------------------------------------------------
  // ALL-LIVE RESUME BESIDE SPARSE SUSPEND
  //--------------------------------------------------------------------------
  // Eight full all-live bins wait behind res_wave_ready. Eight sparse waves
  // then suspend at one beat a cycle, so the last reads of each all-live
  // wave meet suspend writes after the next wave has started. The SM starts
  // taking waves as the sparse waves start, since a later start lets a pair
  // fall below its spill threshold, and the rate holds only without spills.
  task automatic all_live_round(bit [15:0] mask);
    int full_before;
    int slow_before;
    int writes_before;
    int waited;

    res_wave_ready_pct = 0;
    res_ready_pct = 0;
    ntf_delay_min = 1;
    ntf_delay_max = 1;
    wave_shader.delete();
    ntf_policy = NTF_DELAYED;
    for (int w = 0; w < 8; w++) wave_shader[send_wave(32'hffff_ffff, 16'hffff)] = 16'h0500 + 16'(w);
    wait_responses();
    while (notifications_due() > 0) @(posedge clk_core);
    cycles(300);

    full_before = model.full_resume_waves;
    slow_before = model.slow_resume_waves;
    writes_before = spill_writes;
    model.check_rate = 1;
    for (int w = 0; w < 8; w++) wave_shader[send_wave(32'hffff_ffff, mask)] = 16'h0600 + 16'(w);
    res_wave_ready_pct = 100;
    res_ready_pct = 100;
    wait_responses();
    waited = 0;
    while ((model.live_rays() > 0 || model.waves_open() > 0) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 4000) model.error($sformatf("%0d rays left 4000 cycles after the SM took waves again beside suspend mask %h", model.live_rays(), mask));
    model.check_rate = 0;
    ntf_policy = NTF_NONE;
    $display("all-live resume: suspend mask %h, %0d full all-live waves, %0d over 32 cycles, %0d spill writes",
             mask, model.full_resume_waves - full_before, model.slow_resume_waves - slow_before, spill_writes - writes_before);
    if (spill_writes != writes_before) model.error($sformatf("%0d spill writes beside suspend mask %h, the ring must stay empty", spill_writes - writes_before, mask));
    if (model.full_resume_waves - full_before != 8)
      model.error($sformatf("%0d full all-live resume waves measured beside suspend mask %h, 8 expected", model.full_resume_waves - full_before, mask));
  endtask

  task automatic test_all_live_resume();
    bit [15:0] masks [4] = '{16'h00f0, 16'hf000, 16'h8000, 16'hf0f0};
    cfg(2, 32'd0);
    wait_responses();
    foreach (masks[m]) all_live_round(masks[m]);
  endtask

  //--------------------------------------------------------------------------
  // CAPTURE MODE
  //--------------------------------------------------------------------------
  task automatic test_capture();
    earliest_request_after_mem_reset();
    core_reset_rounds(1, "capture");
    core_reset_rounds(0, "capture");
    use_shaders(NUM_BINS);
    fork
      busy_traffic(400);
    join_none
    for (int round = 0; round < 4; round++) begin
      reach(round % 2 ? AT_READS_OWED : AT_PARTIAL_WRITE, "capture");
      pulse_reset(0, 1);
      cycles($urandom_range(200, 20));
    end
    stop_traffic();
    wait_responses(20000);
  endtask

  //==========================================================================
  // MAIN
  //==========================================================================
  string  test = "workload";
  int     seed = 1;
  longint watchdog_ns;

  // A run takes one test or several, separated by commas, with a drain between them.
  function automatic void test_list(string text, output string names [$]);
    int from;
    names.delete();
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    string names [$];
    void'($value$plusargs("test=%s", test));
    test_list(test, names);
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    if (test == "capture") begin
      test_mode = 1'b1;
      core_grace = TEST_GRACE;
      mem_grace = TEST_GRACE;
      bridge_grace = TEST_GRACE;
    end
    $display("fafe_csp_tb: test %s seed %0d clk_core %0.3f ns", test, seed, period_ns);
    start();
    foreach (names[i]) begin
      if (i > 0) drain();
      run_test(names[i]);
    end
    drain();
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "directed": begin
        test_gather();
        drain();
        test_suspend();
        drain();
        test_arbitration();
        drain();
        test_backpressure();
      end
      "gather":       test_gather();
      "arbitration":  test_arbitration();
      "suspend":      test_suspend();
      "spill":        test_spill();
      "cases":        test_cases();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_mem":    test_reset_mem();
      "reset_both":   test_reset_both();
      "reset_sweep":  test_reset_sweep();
      "pairs":        test_pairs();
      "capture":      test_capture();
      "hash":         test_hash();
      "ways":         test_ways();
      "age_limit":    test_age_limit();
      "ring_full":    test_ring_full();
      "ring_stuck":   test_ring_stuck();
      "all_live_resume": test_all_live_resume();
      default:        model.error($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_run();
    model.report_left();
    $display("reset exit: %0d releases checked", exit_windows);
    $display("sram enables: %0d bank, %0d header; %0d edges in reset and %0d idle edges checked",
             bank_enables_total, header_enables_total, reset_edges_checked, idle_edges_checked);
    if (core_transfer_in_reset > 0) $display("note: %0d core transfers in the first cycles of a reset, ignored", core_transfer_in_reset);
    $display("ntf_ready: longest wait %0d cycles outside evictions and waits for list links, %0d allowed", ntf_low_longest, ntf_wait_bound);
    $display("ntf_ready: %0d waits while list links could be behind, longest %0d cycles", link_waits, link_wait_longest);
    if (model.stat_early + model.stat_early_held > 0)
      $display("notifications: %0d old notifications reached a new ray, %0d of them after a possible hold", model.stat_early + model.stat_early_held, model.stat_early_held);
    model.print_stats();
    $display("spill port: %0d writes, %0d responses; core cycles %0d", spill_writes, refill_responses, core_cycle);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d mismatches)", model.errors);
    $finish;
  endtask

  initial begin
    string name;
    string names [$];
    name = "workload";
    void'($value$plusargs("test=%s", name));
    test_list(name, names);
    watchdog_ns = 0;
    foreach (names[i]) begin
      if (names[i] == "age_limit") watchdog_ns += 250000;
      else if (names[i] == "ring_full" || names[i] == "ring_stuck") watchdog_ns += 150000;
      else if (names[i] == "spill" || names[i] == "backpressure" || names[i] == "directed") watchdog_ns += 200000;
      else watchdog_ns += 100000;
    end
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    model.error($sformatf("watchdog: test still running after %0d ns", watchdog_ns));
    $display("watchdog: %0d beats and %0d notifications queued, sus_ready %b ntf_ready %b res_wave_valid %b res_valid %b spl_req_valid %b, %0d quads unanswered, %0d waves open",
             sus_q.size(), ntf_q.size(), sus_ready, ntf_ready, res_wave_valid, res_valid, spl_req_valid, model.pending_quads(), model.waves_open());
    $display("watchdog: rays %0d waiting, %0d ready, %0d spilled; slots held %0d/%0d/%0d/%0d; last spill write at mem cycle %0d of %0d",
             model.rays_in_state(RAY_WAITING), model.rays_in_state(RAY_READY), model.rays_in_state(RAY_SPILLED),
             model.slots_held(0), model.slots_held(1), model.slots_held(2), model.slots_held(3), last_write_mem_cycle, mem_cycle);
    finish_run();
  end

endmodule
