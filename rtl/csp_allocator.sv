// Slot allocator with per-pair free bitmaps, slot state table and slot response.
module csp_allocator
  import csp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // DECODED BEATS
  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [3:0]        beat_lane_valid,
  input  logic [2:0]        beat_quad,
  input  logic [1:0]        beat_group,
  input  logic              beat_quad_first,
  input  logic              beat_quad_last,
  input  logic [7:0]        beat_wave,
  input  logic [15:0]       beat_mask,
  input  logic [511:0]      beat_data,
  output logic              accept_ok,

  // SLOTTED BEATS
  output logic              slotted_valid,
  input  logic              slotted_ready,
  output logic [3:0]        slotted_lane_valid,
  output logic [1:0]        slotted_rotation,
  output logic [1:0]        slotted_group,
  output logic              slotted_quad_last,
  output logic [3:0][6:0]   slotted_index,
  output logic [511:0]      slotted_data,

  // HEADER INITIALISATION
  output logic [3:0]        hinit_valid,
  input  logic [3:0]        hinit_ready,
  output logic [3:0][6:0]   hinit_index,
  output logic [3:0][63:0]  hinit_data,

  // SLOT RESPONSE
  input  logic [3:0]        quad_done,
  output logic              sus_slot_valid,
  output logic [7:0]        sus_slot_wave,
  output logic [2:0]        sus_slot_quad,
  output logic [3:0]        sus_slot_lane_valid,
  output logic [35:0]       sus_slot_id,

  // SLOT STATE
  input  logic [8:0]        state_query_slot,
  output slot_state_t       state_query,
  input  logic              state_set_ready,
  input  logic [8:0]        state_set_slot,
  output logic [3:0][7:0]   free_count,

  // FREES AND REFILL
  input  logic [3:0]        res_free_valid,
  input  logic [3:0][6:0]   res_free_index,
  input  logic              spill_free_valid,
  input  logic [8:0]        spill_free_slot,
  input  logic              refill_alloc_req,
  output logic              refill_alloc_grant,
  output logic [8:0]        refill_alloc_slot
);

  localparam int QUADS = 8;                        // quads between allocation and slot response

  // Six slots per pair cover the beats that can still be allocated once
  // accept_ok falls: two in the suspend skid buffer, three taken at the port
  // before sus_ready falls, and one refill grant in flight.
  localparam int ACCEPT_RESERVE = 6;

  // Inclusive prefix OR in log depth, then the lowest set bit alone
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] prefix;
    prefix = bits;
    for (int s = 1; s < 16; s = s * 2) begin
      prefix = prefix | (prefix << s);
    end
    return bits & ~(prefix << 1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    return {|(onehot & 16'hFF00), |(onehot & 16'hF0F0), |(onehot & 16'hCCCC), |(onehot & 16'hAAAA)};
  endfunction

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // FREE BITMAPS AND PICKS
  // The pick register holds a free slot taken out of the bitmap, so the next
  // pick comes from the bitmap alone and a pair can allocate every cycle. A
  // registered flag per group of 16 slots splits the search into two short
  // steps, so the pick and the bitmap update close in one cycle.
  logic [3:0][127:0] free_map;
  logic [3:0][7:0]   group_free;
  logic [3:0]        pick_valid;
  logic [3:0][6:0]   pick_index;
  logic [3:0]        take_suspend;
  logic [3:0]        take_refill;
  logic [3:0]        take;
  logic [3:0]        spill_free_hit;

  assign take = take_suspend | take_refill;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pick
    logic [7:0]   first_group;
    logic [15:0]  group_bits;
    logic [15:0]  group_lowest;
    logic [127:0] lowest;
    logic [127:0] freed;
    logic [127:0] map_next;
    logic [15:0]  first_wide;
    logic [2:0]   group_index;
    logic [3:0]   bit_index;
    logic         load;

    assign spill_free_hit[p] = spill_free_valid && (spill_free_slot[8:7] == 2'(p));
    assign load              = take[p] || !pick_valid[p];
    assign first_wide        = lowest_one({8'h00, group_free[p]});
    assign first_group       = first_wide[7:0];
    assign group_index       = 3'(encode(first_wide));

    always_comb begin
      group_bits = '0;
      for (int g = 0; g < 8; g++) begin
        group_bits = group_bits | (first_group[g] ? free_map[p][16*g +: 16] : 16'h0000);
      end
    end

    assign group_lowest = lowest_one(group_bits);
    assign bit_index    = encode(group_lowest);

    for (genvar g = 0; g < 8; g++) begin : g_group
      assign lowest[16*g +: 16] = first_group[g] ? group_lowest : 16'h0000;
    end

    always_comb begin
      freed = '0;
      if (res_free_valid[p]) begin
        freed[res_free_index[p]] = 1'b1;
      end
      if (spill_free_hit[p]) begin
        freed[spill_free_slot[6:0]] = 1'b1;
      end
    end

    assign map_next = load ? ((free_map[p] & ~lowest) | freed) : (free_map[p] | freed);

    // Both outcomes of the group flags and the free count are formed before
    // the late take signal picks one.
    logic [7:0] group_taken;
    logic [7:0] group_kept;
    logic [7:0] count_kept;
    logic [7:0] count_taken;

    assign count_kept  = free_count[p] + 8'(res_free_valid[p]) + 8'(spill_free_hit[p]);
    assign count_taken = count_kept - 8'd1;

    for (genvar g = 0; g < 8; g++) begin : g_group_flag
      assign group_taken[g] = |((free_map[p][16*g +: 16] & ~lowest[16*g +: 16]) | freed[16*g +: 16]);
      assign group_kept[g]  = |(free_map[p][16*g +: 16] | freed[16*g +: 16]);
    end

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        free_map[p]   <= '1;
        group_free[p] <= '1;
        pick_valid[p] <= 1'b0;
        free_count[p] <= 8'd128;
      end else begin
        free_map[p] <= map_next;
        group_free[p] <= load ? group_taken : group_kept;
        if (load) begin
          pick_valid[p] <= |group_free[p];
          pick_index[p] <= {group_index, bit_index};
        end
        free_count[p] <= take[p] ? count_taken : count_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      accept_ok <= 1'b0;
    end else begin
      accept_ok <= (free_count[0] >= 8'(ACCEPT_RESERVE))
                && (free_count[1] >= 8'(ACCEPT_RESERVE))
                && (free_count[2] >= 8'(ACCEPT_RESERVE))
                && (free_count[3] >= 8'(ACCEPT_RESERVE));
    end
  end

  // BEAT ALLOCATION
  // Lane l goes to pair (l + rotation) mod 4. Later beats of a quad reuse the
  // slots, lanes and rotation taken on its first beat.
  logic [1:0]      rotation;
  logic [1:0]      quad_rotation;
  logic [3:0]      quad_lanes;
  logic [3:0][6:0] quad_index;
  logic [1:0]      beat_rotation;
  logic [3:0]      beat_lanes;
  logic [3:0]      beat_pairs;
  logic [3:0][6:0] first_index;
  logic [3:0]      hinit_space;
  logic [3:0]      pair_ok;
  logic            quad_space;
  logic            alloc_ok;
  logic            transfer;

  assign beat_rotation = beat_quad_first ? rotation : quad_rotation;
  assign beat_lanes    = beat_quad_first ? beat_lane_valid : quad_lanes;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_map
    assign beat_pairs[p] = beat_lanes[2'(p) - beat_rotation];
    assign pair_ok[p]    = !beat_pairs[p] || (pick_valid[p] && hinit_space[p]);
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane_map
    assign first_index[l] = pick_index[2'(l) + rotation];
  end

  assign alloc_ok      = !beat_quad_first || (quad_space && (&pair_ok));
  assign beat_ready    = slotted_ready && alloc_ok;
  assign transfer      = beat_valid && beat_ready;
  assign take_suspend  = (transfer && beat_quad_first) ? beat_pairs : 4'b0000;

  assign slotted_valid      = beat_valid && alloc_ok;
  assign slotted_lane_valid = beat_lanes;
  assign slotted_rotation   = beat_rotation;
  assign slotted_group      = beat_group;
  assign slotted_quad_last  = beat_quad_last;
  assign slotted_index      = beat_quad_first ? first_index : quad_index;
  assign slotted_data       = beat_data;

  always_ff @(posedge clk) begin
    if (transfer && beat_quad_first) begin
      quad_rotation <= rotation;
      quad_lanes    <= beat_lane_valid;
      quad_index    <= first_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rotation <= '0;
    end else if (transfer && beat_quad_first && (|beat_lane_valid)) begin
      rotation <= rotation + 2'd1;
    end
  end

  // HEADER INITIALISATION
  // Two entries per pair with the head in a register, so a pair can take a
  // quad every cycle while its space is decided from flops alone.
  localparam int HINIT_BITS = 7 + 8 + 5 + 16;

  logic [3:0]                  hinit_ack;
  logic [3:0][HINIT_BITS-1:0]  hinit_head;
  logic [3:0]                  spare_valid;
  logic [3:0][HINIT_BITS-1:0]  spare_entry;

  for (genvar p = 0; p < PAIRS; p++) begin : g_hinit
    logic [HINIT_BITS-1:0] entry;
    logic                  pop;

    assign entry          = {pick_index[p], beat_wave, beat_quad, 2'(p) - rotation, beat_mask};
    assign pop            = hinit_valid[p] && hinit_ready[p];
    assign hinit_space[p] = !spare_valid[p];

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        hinit_valid[p] <= 1'b0;
        spare_valid[p] <= 1'b0;
        hinit_ack[p]   <= 1'b0;
      end else begin
        hinit_ack[p] <= pop;
        if (pop || !hinit_valid[p]) begin
          hinit_valid[p] <= spare_valid[p] || take_suspend[p];
          spare_valid[p] <= spare_valid[p] && take_suspend[p];
        end else if (take_suspend[p]) begin
          spare_valid[p] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop || !hinit_valid[p]) begin
        hinit_head[p] <= spare_valid[p] ? spare_entry[p] : entry;
      end
      if (take_suspend[p]) begin
        spare_entry[p] <= entry;
      end
    end

    assign hinit_index[p] = hinit_head[p][35:29];

    always_comb begin
      hinit_data[p]                             = '0;
      hinit_data[p][HDR_WAVE_LSB +: WAVE_BITS]  = hinit_head[p][28:21];
      hinit_data[p][HDR_LANE_LSB +: LANE_BITS]  = hinit_head[p][20:16];
      hinit_data[p][HDR_MASK_LSB +: MASK_BITS]  = hinit_head[p][15:0];
    end
  end

  // OUTSTANDING QUADS
  // Every pair reports the writes that end a quad in order, so pulses are
  // counted per pair and matched against the oldest quad that uses the pair.
  typedef struct packed {
    logic [7:0]      wave;
    logic [2:0]      quad;
    logic [3:0]      lanes;
    logic [1:0]      rotation;
    logic [3:0][6:0] index;
  } quad_t;

  quad_t            quad_entry [QUADS];
  quad_t            quad_oldest;
  logic [2:0]       quad_head;
  logic [2:0]       quad_tail;
  logic [3:0]       quad_count;
  logic [3:0][3:0]  done_count;
  logic [3:0][3:0]  ack_count;
  logic [3:0]       oldest_pairs;
  logic [3:0][6:0]  oldest_index;
  logic [3:0]       pair_complete;
  logic             complete;
  logic             quad_push;

  assign quad_space  = (quad_count != 4'(QUADS));
  assign quad_push   = transfer && beat_quad_first && (|beat_lane_valid);
  assign quad_oldest = quad_entry[quad_head];

  always_ff @(posedge clk) begin
    if (quad_push) begin
      quad_entry[quad_tail] <= '{wave: beat_wave, quad: beat_quad, lanes: beat_lane_valid,
                                 rotation: rotation, index: first_index};
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_quad_pair
    assign oldest_pairs[p]  = quad_oldest.lanes[2'(p) - quad_oldest.rotation];
    assign oldest_index[p]  = quad_oldest.index[2'(p) - quad_oldest.rotation];
    assign pair_complete[p] = !oldest_pairs[p] || ((done_count[p] != 4'd0) && (ack_count[p] != 4'd0));

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        done_count[p] <= '0;
        ack_count[p]  <= '0;
      end else begin
        done_count[p] <= done_count[p] + 4'(quad_done[p]) - 4'(complete && oldest_pairs[p]);
        ack_count[p]  <= ack_count[p] + 4'(hinit_ack[p]) - 4'(complete && oldest_pairs[p]);
      end
    end
  end

  assign complete = (quad_count != 4'd0) && (&pair_complete);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      quad_head  <= '0;
      quad_tail  <= '0;
      quad_count <= '0;
    end else begin
      if (quad_push) begin
        quad_tail <= quad_tail + 3'd1;
      end
      if (complete) begin
        quad_head <= quad_head + 3'd1;
      end
      quad_count <= quad_count + 4'(quad_push) - 4'(complete);
    end
  end

  // SLOT RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      sus_slot_valid <= 1'b0;
    end else begin
      sus_slot_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      sus_slot_wave       <= quad_oldest.wave;
      sus_slot_quad       <= quad_oldest.quad;
      sus_slot_lane_valid <= quad_oldest.lanes;
      for (int l = 0; l < 4; l++) begin
        sus_slot_id[9*l +: 9] <= {2'(l) + quad_oldest.rotation, quad_oldest.index[l]};
      end
    end
  end

  // REFILL ALLOCATION
  // The refill takes the pick of the pair with the most free slots, found a
  // cycle earlier. One grant every other cycle gives the held request time to drop.
  logic [1:0] refill_pair;
  logic [1:0] fuller_low;
  logic [1:0] fuller_high;

  assign fuller_low  = (free_count[1] > free_count[0]) ? 2'd1 : 2'd0;
  assign fuller_high = (free_count[3] > free_count[2]) ? 2'd3 : 2'd2;

  always_ff @(posedge clk) begin
    if (free_count[fuller_high] > free_count[fuller_low]) begin
      refill_pair <= fuller_high;
    end else begin
      refill_pair <= fuller_low;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_refill
    logic suspend_wants;

    assign suspend_wants  = beat_valid && beat_quad_first && beat_pairs[p];
    assign take_refill[p] = refill_alloc_req && !refill_alloc_grant && (refill_pair == 2'(p))
                         && pick_valid[p] && !suspend_wants;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      refill_alloc_grant <= 1'b0;
    end else begin
      refill_alloc_grant <= |take_refill;
    end
  end

  always_ff @(posedge clk) begin
    refill_alloc_slot <= {refill_pair, pick_index[refill_pair]};
  end

  // SLOT STATE TABLE
  // FREE comes from the bitmap and the pick, so the table needs no reset:
  // every allocation writes the entry before anyone can read it.
  slot_state_t [3:0][127:0] slot_state;

  for (genvar p = 0; p < PAIRS; p++) begin : g_state_pair
    for (genvar i = 0; i < 128; i++) begin : g_state
      logic alloc_hit;
      logic complete_hit;
      logic ready_hit;

      assign alloc_hit    = take[p] && (pick_index[p] == 7'(i));
      assign complete_hit = complete && oldest_pairs[p] && (oldest_index[p] == 7'(i));
      assign ready_hit    = state_set_ready && (state_set_slot == {2'(p), 7'(i)});

      always_ff @(posedge clk) begin
        if (alloc_hit) begin
          slot_state[p][i] <= take_refill[p] ? SLOT_TAKEN : SLOT_FILLING;
        end else if (complete_hit) begin
          slot_state[p][i] <= SLOT_WAITING;
        end else if (ready_hit) begin
          slot_state[p][i] <= SLOT_TAKEN;
        end
      end
    end
  end

  logic [1:0] query_pair;
  logic [6:0] query_index;
  logic       query_free;

  assign query_pair  = state_query_slot[8:7];
  assign query_index = state_query_slot[6:0];
  assign query_free  = free_map[query_pair][query_index]
                    || (pick_valid[query_pair] && (pick_index[query_pair] == query_index));
  assign state_query = query_free ? SLOT_FREE : slot_state[query_pair][query_index];

  // INVARIANTS
  logic [1:0] set_pair;
  logic [1:0] spill_pair;

  assign set_pair   = state_set_slot[8:7];
  assign spill_pair = spill_free_slot[8:7];

  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      assert (!(state_set_ready && (slot_state[set_pair][state_set_slot[6:0]] != SLOT_WAITING)));
      assert (!(spill_free_valid && free_map[spill_pair][spill_free_slot[6:0]]));
      assert (!(spill_free_valid && res_free_valid[spill_pair]
                && (res_free_index[spill_pair] == spill_free_slot[6:0])));
      for (int p = 0; p < PAIRS; p++) begin
        assert (!(res_free_valid[p] && free_map[p][res_free_index[p]]));
        assert (!(res_free_valid[p] && (slot_state[p][res_free_index[p]] != SLOT_TAKEN)));
        assert (free_count[p] <= 8'd128);
      end
    end
  end

endmodule
