// Gather bins that collect ready rays by callback shader and issue resume waves.
module csp_gather
  import csp_pkg::*;
#(
  parameter int NUM_BINS = 32
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [15:0]                      hash_key,
  input  logic [15:0]                      age_limit,

  // NOTIFICATIONS AND REFILLS
  input  logic                             note_valid,
  output logic                             note_ready,
  input  logic [8:0]                       note_slot,
  input  logic [15:0]                      note_shader,
  input  logic                             refill_insert_valid,
  output logic                             refill_insert_ready,
  input  logic [8:0]                       refill_insert_slot,
  input  logic [15:0]                      refill_insert_shader,

  // SPILL POPS
  input  logic                             pop_req_valid,
  output logic                             pop_req_ready,
  input  logic [1:0]                       pop_req_pair,
  output logic                             pop_valid,
  output logic [8:0]                       pop_slot,
  output logic [63:0]                      pop_header,
  output logic                             pop_empty,
  output logic [3:0]                       ready_rays,

  // SLOT STATE
  output logic [8:0]                       state_query_slot,
  input  slot_state_t                      state_query,
  output logic                             state_set_ready,
  output logic [8:0]                       state_set_slot,

  // HEADER WRITES AND READS
  output logic [3:0]                       hgw_valid,
  input  logic [3:0]                       hgw_ready,
  output logic [3:0][6:0]                  hgw_index,
  output logic [3:0][63:0]                 hgw_data,
  output logic [3:0][63:0]                 hgw_mask,
  output logic [3:0]                       hgr_valid,
  input  logic [3:0]                       hgr_ready,
  output logic [3:0][6:0]                  hgr_index,
  input  logic [3:0]                       hgr_data_valid,
  input  logic [3:0][63:0]                 hgr_data,

  // WAVES AND LIST HEADS
  output logic                             wave_valid,
  output logic [15:0]                      wave_shader,
  output logic [$clog2(NUM_BINS)-1:0]      wave_bin,
  output logic [3:0][6:0]                  wave_head,
  output logic [3:0][3:0]                  wave_take,
  output logic [3:0]                       wave_more,
  input  logic                             wave_credit,
  input  logic [3:0]                       head_valid,
  input  logic [3:0][$clog2(NUM_BINS)-1:0] head_bin,
  input  logic [3:0][6:0]                  head_index
);

  localparam int SETS        = NUM_BINS / 4;
  localparam int SET_BITS    = $clog2(SETS);
  localparam int BIN_BITS    = $clog2(NUM_BINS);
  localparam int GROUPS      = (SETS + 3) / 4;     // second level of the pop search
  localparam int WAVE_QUEUE  = 2;                  // entries of the resume wave queue
  localparam int WRITE_QUEUE = 4;                  // link writes waiting per pair
  // A bin issues when every pair list holds 8 rays. It also issues at 64 rays
  // in all, so a shader whose rays crowd into a few pairs does not wait for
  // the age limit. A total of 32 would fire first under random pairs and
  // give short waves of 32 beats, which the full rule is there to avoid.
  localparam int RIPE_TOTAL  = 64;

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // BIN STATE
  // A wave's group mask is collected by the resume walker from the live masks
  // in the header words it reads anyway, so no per-slot group mask is kept
  // here and no header read is needed on a notification.
  typedef struct packed {
    logic            valid;
    logic [15:0]     tag;
    logic [3:0][6:0] head;
    logic [3:0][6:0] tail;
    logic [3:0][7:0] count;
    logic [3:0]      walking;                      // list head not yet known after a wave or pop
    logic            ripe;                         // full, or RIPE_TOTAL rays or more
    logic [15:0]     birth;                        // time of the first ray, or of the last issue
  } bin_t;

  typedef enum logic [1:0] {
    OP_INSERT = 2'd0,
    OP_POP    = 2'd1,
    OP_ISSUE  = 2'd2
  } op_t;

  bin_t [NUM_BINS-1:0] bin_q;
  logic [NUM_BINS-1:0] aged;
  logic [15:0]         now;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // Way order of each set. The bits stand for the way pairs 01, 02, 03, 12,
  // 13 and 23, and a bit is set when the lower way of its pair is older.
  logic [SETS-1:0][5:0] order_q;

  function automatic logic [1:0] oldest_way(input logic [5:0] order);
    logic [2:0] oldest;
    oldest[0] = order[0] && order[1] && order[2];
    oldest[1] = !order[0] && order[3] && order[4];
    oldest[2] = !order[1] && !order[3] && order[5];
    if (oldest[0]) begin
      return 2'd0;
    end else if (oldest[1]) begin
      return 2'd1;
    end else if (oldest[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [5:0] make_youngest(input logic [5:0] order, input logic [1:0] way);
    logic [5:0] result;
    result = order;
    case (way)
      2'd0: begin
        result[0] = 1'b0;
        result[1] = 1'b0;
        result[2] = 1'b0;
      end
      2'd1: begin
        result[0] = 1'b1;
        result[3] = 1'b0;
        result[4] = 1'b0;
      end
      2'd2: begin
        result[1] = 1'b1;
        result[3] = 1'b1;
        result[5] = 1'b0;
      end
      default: begin
        result[2] = 1'b1;
        result[4] = 1'b1;
        result[5] = 1'b1;
      end
    endcase
    return result;
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(input logic [15:0] shader, input logic [15:0] key);
    logic [15:0] keyed;
    logic [7:0]  folded;
    keyed  = shader ^ key;
    folded = keyed[7:0] ^ keyed[15:8];
    return SET_BITS'(folded % 8'(SETS));
  endfunction

  // PIPELINE REGISTERS
  logic                n1_valid;
  op_t                 n1_op;
  logic                n1_query;                   // a first notification: check the slot state
  logic [8:0]          n1_slot;
  logic [15:0]         n1_shader;
  logic [SET_BITS-1:0] n1_set;
  logic [1:0]          n1_way;
  logic [1:0]          n1_pair;

  logic                n2_valid;
  op_t                 n2_op;
  logic                n2_query;
  logic [8:0]          n2_slot;
  logic [15:0]         n2_shader;
  logic [SET_BITS-1:0] n2_set;
  logic [1:0]          n2_way;
  logic [1:0]          n2_pair;
  bin_t                n2_bin;
  logic                n2_hit;
  logic                n2_missfull;
  logic                n2_ok;
  logic                n2_waiting;
  logic                n2_duplicate;

  // N2 DECISIONS
  logic [BIN_BITS-1:0] n2_index;
  logic                n2_accept;
  logic                n2_hold;
  logic                n2_insert;
  logic                n2_pop;
  logic                n2_pop_retry;
  logic                n2_issue;
  logic                n2_cancel;
  logic                n2_sets_state;
  logic                n2_write;
  logic                n2_link;
  logic                n2_restart;
  bin_t                n2_new;
  logic [3:0]          n2_head_write;
  logic [3:0]          n2_walk_set;
  logic [3:0][3:0]     n2_take;
  logic [3:0]          n2_more;

  assign n2_index      = {n2_set, n2_way};
  assign n2_accept     = (n2_op == OP_INSERT) && (!n2_query || (n2_waiting && !n2_duplicate));
  assign n2_hold       = n2_valid && n2_accept && n2_missfull;
  assign n2_insert     = n2_valid && n2_accept && !n2_missfull;
  assign n2_pop        = n2_valid && (n2_op == OP_POP) && n2_ok;
  assign n2_pop_retry  = n2_valid && (n2_op == OP_POP) && !n2_ok;
  assign n2_issue      = n2_valid && (n2_op == OP_ISSUE) && n2_ok;
  assign n2_cancel     = n2_valid && (n2_op == OP_ISSUE) && !n2_ok;
  assign n2_sets_state = n2_valid && n2_accept && n2_query;
  assign n2_write      = n2_insert || n2_pop || n2_issue;
  assign n2_link       = n2_insert && n2_hit && (n2_bin.count[n2_pair] != 8'd0);

  always_comb begin
    logic [9:0] total;

    n2_new        = n2_bin;
    n2_head_write = '0;
    n2_walk_set   = '0;
    n2_restart    = 1'b0;

    for (int p = 0; p < 4; p++) begin
      n2_take[p] = (n2_bin.count[p] > 8'd8) ? 4'd8 : n2_bin.count[p][3:0];
      n2_more[p] = (n2_bin.count[p] > 8'd8);
    end

    if (n2_op == OP_INSERT) begin
      if (!n2_hit) begin
        n2_new.valid = 1'b1;
        n2_new.tag   = n2_shader;
        n2_new.count = '0;
        n2_restart   = 1'b1;
      end
      n2_new.count[n2_pair] = n2_new.count[n2_pair] + 8'd1;
      n2_new.tail[n2_pair]  = n2_slot[6:0];
      if (n2_new.count[n2_pair] == 8'd1) begin
        n2_new.head[n2_pair]  = n2_slot[6:0];
        n2_head_write[n2_pair] = 1'b1;
      end
    end else if (n2_op == OP_POP) begin
      n2_new.count[n2_pair]  = n2_bin.count[n2_pair] - 8'd1;
      n2_walk_set[n2_pair]   = (n2_bin.count[n2_pair] != 8'd1);
      n2_new.valid           = (n2_new.count != '0);
    end else begin
      for (int p = 0; p < 4; p++) begin
        n2_new.count[p] = n2_bin.count[p] - 8'(n2_take[p]);
      end
      n2_walk_set  = n2_more;
      n2_new.valid = (n2_more != 4'b0000);
      n2_restart   = 1'b1;
    end

    if (n2_restart) begin
      n2_new.birth = now;
    end

    total = 10'(n2_new.count[0]) + 10'(n2_new.count[1]) + 10'(n2_new.count[2]) + 10'(n2_new.count[3]);
    n2_new.ripe = (total >= 10'(RIPE_TOTAL))
                  || ((n2_new.count[0] >= 8'd8) && (n2_new.count[1] >= 8'd8) && (n2_new.count[2] >= 8'd8) && (n2_new.count[3] >= 8'd8));
  end

  // N1 LOOKUP
  // The set's four ways are read with the bin that N2 writes this cycle
  // forwarded, so two operations in a row on one bin see each other.
  bin_t [3:0] view;
  logic [3:0] way_hit;
  logic [3:0] way_free;
  logic [1:0] insert_way;
  logic [1:0] n1_pick;
  bin_t       n1_bin;
  logic       n1_ok;
  logic       n1_duplicate;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      view[w] = bin_q[{n1_set, 2'(w)}];
      if (n2_write && (n2_index == {n1_set, 2'(w)})) begin
        view[w].valid    = n2_new.valid;
        view[w].tag      = n2_new.tag;
        view[w].tail     = n2_new.tail;
        view[w].count    = n2_new.count;
        view[w].ripe     = n2_new.ripe;
        view[w].birth    = n2_new.birth;
        view[w].walking  = view[w].walking | n2_walk_set;
        for (int p = 0; p < 4; p++) begin
          if (n2_head_write[p]) begin
            view[w].head[p] = n2_new.head[p];
          end
        end
      end
      way_hit[w]  = view[w].valid && (view[w].tag == n1_shader);
      way_free[w] = !view[w].valid;
    end

    insert_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_free[w]) begin
        insert_way = 2'(w);
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        insert_way = 2'(w);
      end
    end

    n1_pick = (n1_op == OP_INSERT) ? insert_way : n1_way;
    n1_bin  = view[n1_pick];

    // Pops and issues name their way, so their check does not wait for the tag compare.
    if (n1_op == OP_POP) begin
      n1_ok = view[n1_way].valid && (view[n1_way].count[n1_pair] != 8'd0) && !view[n1_way].walking[n1_pair];
    end else begin
      n1_ok = view[n1_way].valid && (view[n1_way].walking == 4'b0000);
    end
  end

  // A second notification of the slot that N2 takes this cycle is dropped.
  assign n1_duplicate     = n2_sets_state && (n2_slot == n1_slot);
  assign state_query_slot = n1_slot;
  assign state_set_ready  = n2_sets_state;
  assign state_set_slot   = n2_slot;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      n2_valid <= 1'b0;
    end else begin
      n2_valid <= n1_valid;
    end
  end

  always_ff @(posedge clk) begin
    n2_op        <= n1_op;
    n2_query     <= n1_query;
    n2_slot      <= n1_slot;
    n2_shader    <= n1_shader;
    n2_set       <= n1_set;
    n2_way       <= n1_pick;
    n2_pair      <= n1_pair;
    n2_bin       <= n1_bin;
    n2_hit       <= |way_hit;
    n2_missfull  <= (way_hit == 4'b0000) && (way_free == 4'b0000);
    n2_ok        <= n1_ok;
    n2_waiting   <= (state_query == SLOT_WAITING);
    n2_duplicate <= n1_duplicate;
  end

  // HELD INSERTS
  // An insert that misses in a full set waits here, with its slot already
  // taken, while the oldest way of the set is drained. New inserts stay out
  // until the held ones have gone back in, so at most two are ever held.
  logic [1:0]       held_count;
  logic             held_read;
  logic             held_write;
  logic [1:0][8:0]  held_slot;
  logic [1:0][15:0] held_shader;
  logic             held_pop;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      held_count <= '0;
      held_read  <= 1'b0;
      held_write <= 1'b0;
    end else begin
      held_count <= held_count + 2'(n2_hold) - 2'(held_pop);
      held_read  <= held_read ^ held_pop;
      held_write <= held_write ^ n2_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (n2_hold) begin
      held_slot[held_write]   <= n2_slot;
      held_shader[held_write] <= n2_shader;
    end
  end

  // EVICTION
  logic                evict_active;
  logic [BIN_BITS-1:0] evict_bin;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      evict_active <= 1'b0;
    end else if (n2_hold && !evict_active) begin
      evict_active <= 1'b1;
    end else if (!bin_q[evict_bin].valid) begin
      evict_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (n2_hold && !evict_active) begin
      evict_bin <= {n2_set, oldest_way(order_q[n2_set])};
    end
  end

  // ISSUE REQUESTS
  logic [NUM_BINS-1:0] want;
  logic [BIN_BITS-1:0] want_bin;
  logic [1:0]          credits;
  logic                held_go;
  logic                n3_pending;
  logic                issue_busy;
  logic                issue_go;

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      want[b] = bin_q[b].valid && (bin_q[b].walking == 4'b0000)
                && (bin_q[b].ripe || aged[b] || (evict_active && (evict_bin == BIN_BITS'(b))));
    end
    want_bin = '0;
    for (int b = NUM_BINS - 1; b >= 0; b--) begin
      if (want[b]) begin
        want_bin = BIN_BITS'(b);
      end
    end
  end

  // One issue is in flight at a time, which keeps the wave output register
  // free and lets a bin's wanted flag settle before it is looked at again.
  assign issue_busy = (n1_valid && (n1_op == OP_ISSUE)) || (n2_valid && (n2_op == OP_ISSUE)) || n3_pending;
  assign issue_go   = (credits != 2'd0) && !issue_busy && (want != '0);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credits <= 2'(WAVE_QUEUE);
    end else begin
      credits <= credits - 2'(issue_go && !held_go) + 2'(wave_credit) + 2'(n2_cancel);
    end
  end

  // HEADER LINK WRITES
  logic [3:0][2:0]                   reserved;
  logic [3:0]                        admit;
  logic [3:0][2:0]                   link_count;
  logic [3:0][1:0]                   link_read;
  logic [3:0][1:0]                   link_write;
  logic [3:0][WRITE_QUEUE-1:0][6:0]  link_tail;
  logic [3:0][WRITE_QUEUE-1:0][6:0]  link_next;
  logic [3:0]                        link_push;
  logic [3:0]                        link_pop;
  logic [3:0]                        enter_insert;
  logic [3:0]                        leave_insert;

  for (genvar p = 0; p < 4; p++) begin : g_link
    assign link_push[p]    = n2_link && (n2_pair == 2'(p));
    assign link_pop[p]     = hgw_valid[p] && hgw_ready[p];
    assign leave_insert[p] = n2_valid && (n2_op == OP_INSERT) && (n2_pair == 2'(p)) && !n2_link;
    assign admit[p]        = (reserved[p] < 3'(WRITE_QUEUE));

    // Every insert reserves a queue entry before N1 and gives it back when it
    // writes no link, so the queue never has to stop the pipeline.
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        reserved[p]   <= '0;
        link_count[p] <= '0;
        link_read[p]  <= '0;
        link_write[p] <= '0;
      end else begin
        reserved[p]   <= reserved[p] + 3'(enter_insert[p]) - 3'(link_pop[p]) - 3'(leave_insert[p]);
        link_count[p] <= link_count[p] + 3'(link_push[p]) - 3'(link_pop[p]);
        link_read[p]  <= link_read[p] + 2'(link_pop[p]);
        link_write[p] <= link_write[p] + 2'(link_push[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (link_push[p]) begin
        link_tail[p][link_write[p]] <= n2_bin.tail[p];
        link_next[p][link_write[p]] <= n2_slot[6:0];
      end
    end

    assign hgw_valid[p] = (link_count[p] != 3'd0);
    assign hgw_index[p] = link_tail[p][link_read[p]];
    assign hgw_data[p]  = 64'(link_next[p][link_read[p]]) << HDR_LINK_LSB;
    assign hgw_mask[p]  = 64'(7'h7f) << HDR_LINK_LSB;
  end

  // POP SEARCH
  // The oldest bin with a ray in the popped pair's list is found by a
  // three-stage tournament on the birth times, compared modulo 2^16. Its
  // result is checked again in N1, and a stale one restarts the search.
  typedef enum logic [2:0] {
    POP_IDLE   = 3'd0,
    POP_SEARCH = 3'd1,
    POP_READY  = 3'd2,
    POP_FLIGHT = 3'd3,
    POP_READ   = 3'd4,
    POP_WAIT   = 3'd5
  } pop_state_t;

  typedef struct packed {
    logic                valid;
    logic [15:0]         birth;
    logic [BIN_BITS-1:0] bin;
  } candidate_t;

  function automatic candidate_t older_of(input candidate_t a, input candidate_t b);
    logic [15:0] difference;
    difference = b.birth - a.birth;
    return (b.valid && (!a.valid || difference[15])) ? b : a;
  endfunction

  pop_state_t          pop_state;
  logic [1:0]          pop_pair;
  logic [1:0]          search_age;
  candidate_t [SETS-1:0]   stage_set;
  candidate_t [GROUPS-1:0] stage_group;
  candidate_t          stage_best;
  logic [BIN_BITS-1:0] pop_bin;
  logic [6:0]          pop_index;
  logic [15:0]         pop_tag;
  logic                pop_more;
  logic [2:0]          pop_barrier;
  logic                pop_link_valid;
  logic [6:0]          pop_link;

  candidate_t [SETS-1:0]   set_best;
  candidate_t [GROUPS-1:0] group_best;
  candidate_t final_best;

  candidate_t [3:0] way_candidate;
  candidate_t [3:0] set_candidate;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < 4; w++) begin
        way_candidate[w].valid    = (bin_q[4*s+w].count[pop_pair] != 8'd0) && !bin_q[4*s+w].walking[pop_pair];
        way_candidate[w].birth    = bin_q[4*s+w].birth;
        way_candidate[w].bin      = BIN_BITS'(4*s+w);
      end
      set_best[s] = older_of(older_of(way_candidate[0], way_candidate[1]),
                             older_of(way_candidate[2], way_candidate[3]));
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 4; k++) begin
        set_candidate[k] = (4*g + k < SETS) ? stage_set[4*g+k] : '0;
      end
      group_best[g] = older_of(older_of(set_candidate[0], set_candidate[1]),
                               older_of(set_candidate[2], set_candidate[3]));
    end
    final_best = stage_group[0];
    for (int g = 1; g < GROUPS; g++) begin
      final_best = older_of(final_best, stage_group[g]);
    end
  end

  always_ff @(posedge clk) begin
    stage_set   <= set_best;
    stage_group <= group_best;
    stage_best  <= final_best;
  end

  // N1 INPUT SELECTION
  // Held inserts go first, then an issue, then a pop. Pops need no wave
  // credit, so a full wave queue never stops them.
  logic             sources_open;
  logic             pop_go;
  logic             refill_go;
  logic             note_go;
  logic [1:0]       held_pair;

  assign held_pair    = held_slot[held_read][8:7];
  assign held_go      = (held_count != 2'd0) && !evict_active && admit[held_pair];
  assign held_pop     = held_go;
  assign pop_go       = !held_go && !issue_go && (pop_state == POP_READY);
  assign sources_open = (held_count == 2'd0) && !n2_hold && !held_go && !issue_go && !pop_go && rst_local_n;

  assign refill_insert_ready = sources_open && admit[refill_insert_slot[8:7]];
  assign refill_go           = refill_insert_valid && refill_insert_ready;
  assign note_ready          = sources_open && !refill_go && admit[note_slot[8:7]];
  assign note_go             = note_valid && note_ready;

  for (genvar p = 0; p < 4; p++) begin : g_enter
    assign enter_insert[p] = (held_go && (held_pair == 2'(p)))
                          || (refill_go && (refill_insert_slot[8:7] == 2'(p)))
                          || (note_go && (note_slot[8:7] == 2'(p)));
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      n1_valid <= 1'b0;
    end else begin
      n1_valid <= held_go || (issue_go && !held_go) || pop_go || refill_go || note_go;
    end
  end

  always_ff @(posedge clk) begin
    n1_query <= 1'b0;
    n1_op    <= OP_INSERT;
    if (held_go) begin
      n1_slot   <= held_slot[held_read];
      n1_shader <= held_shader[held_read];
      n1_set    <= set_of(held_shader[held_read], hash_key);
      n1_pair   <= held_pair;
    end else if (issue_go) begin
      n1_op   <= OP_ISSUE;
      n1_set  <= want_bin[BIN_BITS-1:2];
      n1_way  <= want_bin[1:0];
    end else if (pop_go) begin
      n1_op   <= OP_POP;
      n1_set  <= pop_bin[BIN_BITS-1:2];
      n1_way  <= pop_bin[1:0];
      n1_pair <= pop_pair;
    end else if (refill_go) begin
      n1_slot   <= refill_insert_slot;
      n1_shader <= refill_insert_shader;
      n1_set    <= set_of(refill_insert_shader, hash_key);
      n1_pair   <= refill_insert_slot[8:7];
    end else begin
      n1_query  <= 1'b1;
      n1_slot   <= note_slot;
      n1_shader <= note_shader;
      n1_set    <= set_of(note_shader, hash_key);
      n1_pair   <= note_slot[8:7];
    end
  end

  // POP SEQUENCE
  logic pop_read_go;

  assign pop_read_go = (pop_state == POP_READ) && (pop_barrier == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pop_state      <= POP_IDLE;
      pop_valid      <= 1'b0;
      pop_link_valid <= 1'b0;
    end else begin
      pop_valid      <= 1'b0;
      pop_link_valid <= 1'b0;
      case (pop_state)
        POP_IDLE: begin
          if (pop_req_valid) begin
            pop_state <= POP_SEARCH;
          end
        end
        POP_SEARCH: begin
          if (search_age == 2'd3) begin
            if (stage_best.valid) begin
              pop_state <= POP_READY;
            end else begin
              pop_valid <= 1'b1;
              pop_state <= POP_IDLE;
            end
          end
        end
        POP_READY: begin
          if (pop_go) begin
            pop_state <= POP_FLIGHT;
          end
        end
        POP_FLIGHT: begin
          if (n2_pop) begin
            pop_state <= POP_READ;
          end else if (n2_pop_retry) begin
            pop_state <= POP_SEARCH;
          end
        end
        POP_READ: begin
          if (pop_read_go && hgr_ready[pop_pair]) begin
            pop_state <= POP_WAIT;
          end
        end
        default: begin
          if (hgr_data_valid[pop_pair]) begin
            pop_valid      <= 1'b1;
            pop_link_valid <= pop_more;
            pop_state      <= POP_IDLE;
          end
        end
      endcase
    end
  end

  assign pop_req_ready = (pop_state == POP_IDLE) && rst_local_n;

  always_ff @(posedge clk) begin
    if ((pop_state == POP_IDLE) || (pop_state == POP_FLIGHT)) begin
      search_age <= '0;
    end else if (search_age != 2'd3) begin
      search_age <= search_age + 2'd1;
    end
    if (pop_req_valid && pop_req_ready) begin
      pop_pair <= pop_req_pair;
    end
    if ((pop_state == POP_SEARCH) && (search_age == 2'd3)) begin
      pop_bin   <= stage_best.bin;
      pop_empty <= !stage_best.valid;
    end
    if (n2_pop) begin
      pop_index   <= n2_bin.head[n2_pair];
      pop_tag     <= n2_bin.tag;
      pop_more    <= n2_walk_set[n2_pair];
      pop_barrier <= link_count[n2_pair] - 3'(link_pop[n2_pair]);
    end else if (link_pop[pop_pair] && (pop_barrier != 3'd0)) begin
      pop_barrier <= pop_barrier - 3'd1;
    end
    if ((pop_state == POP_WAIT) && hgr_data_valid[pop_pair]) begin
      pop_slot   <= {pop_pair, pop_index};
      pop_header <= {hgr_data[pop_pair][63:16], pop_tag};
      pop_link   <= hgr_data[pop_pair][HDR_LINK_LSB +: 7];
      pop_empty  <= 1'b0;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pop_read
    assign hgr_valid[p] = pop_read_go && (pop_pair == 2'(p));
    assign hgr_index[p] = pop_index;
  end

  // AGE SCAN
  // One bin is checked against the age limit per cycle, in two stages, so a
  // bin ages out at most NUM_BINS + 1 cycles late. A sample taken while N2
  // restarts the bin is dropped, and a restart wins over a set.
  logic [BIN_BITS-1:0] age_scan;
  logic [BIN_BITS-1:0] age_bin;
  logic [15:0]         age_birth;
  logic                age_valid;
  logic [15:0]         age_now;
  logic                age_found;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      age_scan  <= '0;
      age_valid <= 1'b0;
    end else begin
      age_scan  <= (age_scan == BIN_BITS'(NUM_BINS - 1)) ? '0 : age_scan + 1'b1;
      age_valid <= bin_q[age_scan].valid && !(n2_write && (n2_index == age_scan) && (n2_restart || !n2_new.valid));
    end
  end

  always_ff @(posedge clk) begin
    age_bin   <= age_scan;
    age_birth <= bin_q[age_scan].birth;
  end

  assign age_now   = now - age_birth;
  assign age_found = age_valid && (age_limit != 16'd0) && (age_now >= age_limit);

  // BIN STORAGE
  // Each bin sits behind its own clock gate, opened by an N2 write or a
  // returned list head.
  logic [NUM_BINS-1:0] bin_clk;
  logic [NUM_BINS-1:0] bin_enable;

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_bin
    logic       n2_here;
    logic [3:0] head_here;
    logic [3:0] head_clear;

    assign n2_here = n2_write && (n2_index == BIN_BITS'(b));

    for (genvar p = 0; p < 4; p++) begin : g_head
      assign head_here[p]  = head_valid[p] && (head_bin[p] == BIN_BITS'(b));
      assign head_clear[p] = head_here[p] || (pop_link_valid && (pop_pair == 2'(p)) && (pop_bin == BIN_BITS'(b)));
    end

    assign bin_enable[b] = n2_here || (head_clear != 4'b0000);

    csp_clock_gate u_gate (
      .clk         (clk),
      .enable      (bin_enable[b] || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (bin_clk[b])
    );

    always_ff @(posedge bin_clk[b]) begin
      if (!rst_local_n) begin
        bin_q[b].valid   <= 1'b0;
        bin_q[b].count   <= '0;
        bin_q[b].walking <= '0;
        bin_q[b].ripe    <= 1'b0;
      end else begin
        if (n2_here) begin
          bin_q[b].valid    <= n2_new.valid;
          bin_q[b].tag      <= n2_new.tag;
          bin_q[b].tail     <= n2_new.tail;
          bin_q[b].count    <= n2_new.count;
          bin_q[b].ripe     <= n2_new.ripe;
          bin_q[b].birth    <= n2_new.birth;
        end
        for (int p = 0; p < 4; p++) begin
          if (n2_here && n2_head_write[p]) begin
            bin_q[b].head[p] <= n2_new.head[p];
          end else if (head_here[p]) begin
            bin_q[b].head[p] <= head_index[p];
          end else if (head_clear[p]) begin
            bin_q[b].head[p] <= pop_link;
          end
          if (n2_here && n2_walk_set[p]) begin
            bin_q[b].walking[p] <= 1'b1;
          end else if (head_clear[p]) begin
            bin_q[b].walking[p] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        aged[b] <= 1'b0;
      end else if (n2_here && (n2_restart || !n2_new.valid)) begin
        aged[b] <= 1'b0;
      end else if (age_found && (age_bin == BIN_BITS'(b))) begin
        aged[b] <= 1'b1;
      end
    end
  end

  // WAY ORDER
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      for (int s = 0; s < SETS; s++) begin
        order_q[s] <= '0;
      end
    end else if (n2_insert && !n2_hit) begin
      order_q[n2_set] <= make_youngest(order_q[n2_set], n2_way);
    end
  end

  // READY RAYS
  logic [3:0] rays_found;

  always_comb begin
    rays_found = '0;
    for (int b = 0; b < NUM_BINS; b++) begin
      for (int p = 0; p < 4; p++) begin
        rays_found[p] = rays_found[p] | ((bin_q[b].count[p] != 8'd0) && !bin_q[b].walking[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ready_rays <= '0;
    end else begin
      ready_rays <= rays_found;
    end
  end

  // N3 WAVE OUTPUT
  // The wave leaves only after every link write queued before its issue has
  // been accepted by the header port, so the walker reads complete links.
  logic [3:0][2:0] barrier;
  logic [3:0][2:0] barrier_next;

  for (genvar p = 0; p < 4; p++) begin : g_barrier
    assign barrier_next[p] = n2_issue ? (link_count[p] - 3'(link_pop[p]))
                                      : (barrier[p] - 3'(link_pop[p] && (barrier[p] != 3'd0)));
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      n3_pending <= 1'b0;
      wave_valid <= 1'b0;
      barrier    <= '0;
    end else begin
      barrier    <= barrier_next;
      wave_valid <= 1'b0;
      if (n2_issue) begin
        n3_pending <= 1'b1;
      end else if (n3_pending && (barrier_next == '0)) begin
        n3_pending <= 1'b0;
        wave_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (n2_issue) begin
      wave_shader <= n2_bin.tag;
      wave_bin    <= n2_index;
      wave_head   <= n2_bin.head;
      wave_take   <= n2_take;
      wave_more   <= n2_more;
    end
  end

endmodule
