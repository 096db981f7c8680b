// Gather bins that collect ready rays by callback shader and issue resume waves.
module csp_gather
  import csp_pkg::*;
#(
  parameter int NUM_BINS = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [15:0]                      hash_key,
  input  logic [1:0]                       hash_shift,
  input  logic [15:0]                      age_limit,
  input  logic                             pool_stuck,    // spill ring full with a pair below its reserve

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
  // A bin is ripe at 32 rays in all. Every pair list holding 8 rays implies
  // it, so one compare covers both issue rules.
  localparam int RIPE_TOTAL  = 32;

  // The shifted fold keeps its spread over the sets only for a power-of-two set count
  if ((SETS & (SETS - 1)) != 0) begin : g_set_count
    $error("NUM_BINS is %0d, but NUM_BINS/4 must be a power of two (16 or 32 bins)", NUM_BINS);
  end

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // BIN STATE
  // A wave's group mask is collected by the resume walker from the live masks
  // in the header words it reads anyway, so no per-slot group mask is kept
  // here and no header read is needed on a notification.
  logic [NUM_BINS-1:0]           bin_valid;
  logic [NUM_BINS-1:0][15:0]     bin_tag;
  logic [NUM_BINS-1:0][3:0][6:0] bin_head;
  logic [NUM_BINS-1:0][3:0][6:0] bin_tail;
  logic [NUM_BINS-1:0][3:0][7:0] bin_count;
  logic [NUM_BINS-1:0][3:0]      bin_walking;     // list head not yet known after a wave or pop
  logic [NUM_BINS-1:0][15:0]     bin_birth;       // time of the first ray, or of the last issue
  logic [NUM_BINS-1:0]           bin_ripe;        // RIPE_TOTAL rays or more
  logic [NUM_BINS-1:0][3:0]      list_filled;

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_filled
    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign list_filled[b][p] = (bin_count[b][p] != 8'd0);
    end
  end

  typedef enum logic [1:0] {
    OP_INSERT = 2'd0,
    OP_POP    = 2'd1,
    OP_ISSUE  = 2'd2
  } op_t;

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

  // The keyed shader moves right by the key packet's shift before the fold.
  function automatic logic [SET_BITS-1:0] set_of(input logic [15:0] shader, input logic [15:0] key,
                                                 input logic [1:0] shift);
    logic [15:0] keyed;
    logic [7:0]  folded;
    keyed  = (shader ^ key) >> shift;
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
  logic [SETS-1:0]     n1_set_hot;                 // n1_set decoded, selects the set read
  logic [1:0]          n1_way;                     // named way of a pop or an issue
  logic [1:0]          n1_pair;

  logic                     n2_valid;
  op_t                      n2_op;
  logic                     n2_query;
  logic [8:0]               n2_slot;
  logic [15:0]              n2_shader;
  logic [SET_BITS-1:0]      n2_set;
  logic [1:0]               n2_way;
  logic [1:0]               n2_pair;
  logic                     n2_waiting;
  logic                     n2_duplicate;
  logic [3:0]               n2_way_forward;        // written by the op ahead, now in N3
  logic                     n2_forward_match;      // the op ahead leaves its bin with this shader
  logic [3:0]               n2_way_valid;
  logic [3:0]               n2_way_hit;
  logic [3:0]               n2_way_empty;          // list of the op's pair is empty
  logic [3:0][3:0][7:0]     n2_way_count;
  logic [3:0][3:0][6:0]     n2_way_tail;
  logic [15:0]              n2_way_tag;            // named way
  logic [3:0][6:0]          n2_way_head;           // named way
  logic [3:0]               n2_named_walking;
  logic                     n2_named_ok;           // pop or issue check, unless the op ahead wrote the way
  logic                     n2_hold_possible;      // the insert may find its set full

  logic                n3_write;
  logic [BIN_BITS-1:0] n3_index;
  logic [NUM_BINS-1:0] n3_here;                    // one-hot bin written in N3
  logic                n3_valid;
  logic [15:0]         n3_tag;
  logic [3:0][7:0]     n3_count;
  logic                n3_ripe;
  logic [3:0][6:0]     n3_tail;
  logic [3:0]          n3_head_write;
  logic [3:0]          n3_walk_set;
  logic                n3_restart;
  logic [6:0]          n3_slot;

  // N2 FORWARDING
  // The op ahead writes its bin in N3, so a way that it writes is taken from
  // the N3 registers here. Its tag compare was made in N1.
  logic [3:0]           way_valid;
  logic [3:0]           way_hit;
  logic [3:0]           way_free;
  logic                 n3_empty;
  logic [3:0][3:0][7:0] way_count;
  logic [3:0][3:0][6:0] way_tail;
  logic                 named_forward;
  logic [15:0]          n2_tag;                    // named way
  logic [3:0][6:0]      n2_head;                   // named way

  assign n3_empty      = (n3_count[n2_pair] == 8'd0);
  assign named_forward = n2_way_forward[n2_way];
  assign n2_tag        = named_forward ? n3_tag : n2_way_tag;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w]   = n2_way_valid[w];
      way_hit[w]     = n2_way_hit[w];
      way_count[w]   = n2_way_count[w];
      way_tail[w]    = n2_way_tail[w];
      if (n2_way_forward[w]) begin
        way_valid[w]   = n3_valid;
        way_hit[w]     = n3_valid && n2_forward_match;
        way_count[w]   = n3_count;
        way_tail[w]    = n3_tail;
      end
      way_free[w] = !way_valid[w];
    end
    for (int p = 0; p < 4; p++) begin
      n2_head[p] = (named_forward && n3_head_write[p]) ? n3_slot : n2_way_head[p];
    end
  end

  // N2 WAY PICK
  // An insert takes the way that hits, else the lowest free way. Pops and
  // issues name their way, so their checks do not wait for the pick. At most
  // one way hits, so the fields of an insert are selected by the hit vector
  // alone and only the bin index waits for the priority pick. A hit on the
  // way that the op ahead wrote selects the N3 registers in a last step.
  logic [1:0]          insert_way;
  logic [1:0]          n2_pick;
  logic [BIN_BITS-1:0] n2_index;
  logic [3:0]          stored_hit;
  logic                forward_hit;
  logic [3:0][7:0]     n2_count;                   // hit way, zero on a miss
  logic [3:0][6:0]     n2_tails;                   // hit way
  logic [6:0]          n2_tail;                    // old tail of the inserted list
  logic [3:0][7:0]     n2_named_count;
  logic                n2_hit;
  logic                n2_missfull;
  logic                n2_extend;                  // the insert appends to a list with rays
  logic                n2_ok;

  always_comb begin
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
  end

  assign stored_hit  = n2_way_hit & ~n2_way_forward;
  assign forward_hit = (n2_way_forward != 4'b0000) && n3_valid && n2_forward_match;

  always_comb begin
    n2_count  = '0;
    n2_tails  = '0;
    n2_tail   = '0;
    n2_extend = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (stored_hit[w]) begin
        n2_count  = n2_count | n2_way_count[w];
        n2_tails  = n2_tails | n2_way_tail[w];
        n2_tail   = n2_tail | n2_way_tail[w][n2_pair];
        n2_extend = n2_extend | !n2_way_empty[w];
      end
    end
    if (forward_hit) begin
      n2_count  = n3_count;
      n2_tails  = n3_tail;
      n2_tail   = n3_tail[n2_pair];
      n2_extend = !n3_empty;
    end
  end

  assign n2_pick        = (n2_op == OP_INSERT) ? insert_way : n2_way;
  assign n2_index       = {n2_set, n2_pick};
  assign n2_named_count = way_count[n2_way];
  assign n2_hit         = (way_hit != 4'b0000);
  assign n2_missfull    = (way_hit == 4'b0000) && (way_free == 4'b0000);

  always_comb begin
    logic [3:0] walking;

    walking = n2_named_walking | n3_walk_set;
    if (!named_forward) begin
      n2_ok = n2_named_ok;
    end else if (n2_op == OP_POP) begin
      n2_ok = n3_valid && !n3_empty && !walking[n2_pair];
    end else begin
      n2_ok = n3_valid && (walking == 4'b0000);
    end
  end

  // N2 DECISIONS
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
  logic                n2_new_valid;
  logic [15:0]         n2_new_tag;
  logic [3:0][7:0]     n2_new_count;
  logic [3:0][7:0]     ripe_count;                 // counts before the op, or after an issue
  logic [9:0]          ripe_total;
  logic [9:0]          ripe_limit;
  logic [3:0][6:0]     n2_new_tail;
  logic [3:0]          n2_head_write;
  logic [3:0]          n2_walk_set;
  logic [3:0][3:0]     n2_take;
  logic [3:0]          n2_more;

  assign n2_accept     = (n2_op == OP_INSERT) && (!n2_query || (n2_waiting && !n2_duplicate));
  assign n2_hold       = n2_valid && n2_accept && n2_missfull;
  assign n2_insert     = n2_valid && n2_accept && !n2_missfull;
  assign n2_pop        = n2_valid && (n2_op == OP_POP) && n2_ok;
  assign n2_pop_retry  = n2_valid && (n2_op == OP_POP) && !n2_ok;
  assign n2_issue      = n2_valid && (n2_op == OP_ISSUE) && n2_ok;
  assign n2_cancel     = n2_valid && (n2_op == OP_ISSUE) && !n2_ok;
  assign n2_sets_state = n2_valid && n2_accept && n2_query;
  assign n2_write      = n2_insert || n2_pop || n2_issue;
  assign n2_link       = n2_insert && n2_extend;
  assign n2_new_tag    = (n2_op == OP_INSERT) ? n2_shader : n2_tag;

  always_comb begin
    logic [3:0][7:0] remain;

    for (int p = 0; p < 4; p++) begin
      n2_take[p] = (n2_named_count[p] > 8'd8) ? 4'd8 : n2_named_count[p][3:0];
      n2_more[p] = (n2_named_count[p] > 8'd8);
      remain[p]  = n2_named_count[p] - 8'(n2_take[p]);
    end

    n2_new_valid  = 1'b1;
    n2_head_write = '0;
    n2_walk_set   = '0;
    n2_restart    = 1'b0;

    if (n2_op == OP_INSERT) begin
      n2_new_count          = n2_count;
      n2_new_count[n2_pair] = n2_count[n2_pair] + 8'd1;
      n2_new_tail           = n2_tails;
      n2_new_tail[n2_pair]  = n2_slot[6:0];
      n2_head_write[n2_pair] = !n2_extend;
      n2_restart            = !n2_hit;
    end else if (n2_op == OP_POP) begin
      n2_new_count          = n2_named_count;
      n2_new_count[n2_pair] = n2_named_count[n2_pair] - 8'd1;
      n2_new_tail           = way_tail[n2_way];
      n2_walk_set[n2_pair]  = (n2_named_count[n2_pair] != 8'd1);
      n2_new_valid          = (n2_new_count != '0);
    end else begin
      n2_new_count = remain;
      n2_new_tail  = way_tail[n2_way];
      n2_walk_set  = n2_more;
      n2_new_valid = (n2_more != 4'b0000);
      n2_restart   = 1'b1;
    end
  end

  // N2 RIPE DECISION
  // One sum serves every op. An insert becomes ripe at RIPE_TOTAL - 1 rays
  // before it and a pop stays ripe at RIPE_TOTAL + 1, so the sum never waits
  // for the count update.
  always_comb begin
    if (n2_op == OP_INSERT) begin
      ripe_count = n2_count;
      ripe_limit = 10'(RIPE_TOTAL - 1);
    end else if (n2_op == OP_POP) begin
      ripe_count = n2_named_count;
      ripe_limit = 10'(RIPE_TOTAL + 1);
    end else begin
      ripe_count = n2_new_count;
      ripe_limit = 10'(RIPE_TOTAL);
    end
  end

  assign ripe_total = 10'(ripe_count[0]) + 10'(ripe_count[1]) + 10'(ripe_count[2]) + 10'(ripe_count[3]);

  // N1 LOOKUP
  // The set's four ways are read with the bin that N3 writes this cycle
  // forwarded. A way that the op in N2 is about to write is only flagged
  // here and replaced in N2, so no N2 result reaches this stage.
  logic [3:0]           late;
  logic                 late_match;
  logic [3:0]           forward_next;
  logic                 forward_match;
  logic [3:0]           view_valid;
  logic [3:0]           view_empty;
  logic [3:0]           view_hit;
  logic [3:0][15:0]     view_tag;
  logic [3:0][3:0][6:0] view_head;
  logic [3:0][3:0][6:0] view_tail;
  logic [3:0][3:0][7:0] view_count;
  logic [3:0][3:0]      view_walking;
  logic                 n1_duplicate;

  assign late_match    = (n3_tag == n1_shader);
  assign forward_match = (n2_new_tag == n1_shader);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [BIN_BITS-1:0] b;
      logic [3:0]          walking;
      logic                filled;

      b               = {n1_set, 2'(w)};
      late[w]         = n3_write && (n3_index == b);
      forward_next[w] = n2_write && (n2_index == b);

      view_valid[w]   = 1'b0;
      view_tag[w]     = '0;
      view_head[w]    = '0;
      view_tail[w]    = '0;
      view_count[w]   = '0;
      walking         = '0;
      filled          = 1'b0;
      for (int k = 0; k < SETS; k++) begin
        if (n1_set_hot[k]) begin
          view_valid[w]   = view_valid[w] | bin_valid[4*k+w];
          view_tag[w]     = view_tag[w] | bin_tag[4*k+w];
          view_head[w]    = view_head[w] | bin_head[4*k+w];
          view_tail[w]    = view_tail[w] | bin_tail[4*k+w];
          view_count[w]   = view_count[w] | bin_count[4*k+w];
          walking         = walking | bin_walking[4*k+w];
          filled          = filled | list_filled[4*k+w][n1_pair];
        end
      end
      view_hit[w]     = view_valid[w] && (view_tag[w] == n1_shader);
      view_walking[w] = walking;
      view_empty[w]   = !filled;
      if (late[w]) begin
        view_valid[w]   = n3_valid;
        view_hit[w]     = n3_valid && late_match;
        view_tag[w]     = n3_tag;
        view_tail[w]    = n3_tail;
        view_count[w]   = n3_count;
        view_empty[w]   = (n3_count[n1_pair] == 8'd0);
        view_walking[w] = walking | n3_walk_set;
        for (int p = 0; p < 4; p++) begin
          if (n3_head_write[p]) begin
            view_head[w][p] = n3_slot;
          end
        end
      end
    end
  end

  // Checks of the named way, and a flag for an insert that may find its set
  // full. The op ahead can take at most one free way and cannot remove a hit
  // without freeing that way, so the flag covers every hold in N2.
  logic       named_ok;
  logic       hold_possible;
  logic [2:0] free_ways;

  always_comb begin
    if (n1_op == OP_POP) begin
      named_ok = view_valid[n1_way] && !view_empty[n1_way] && !view_walking[n1_way][n1_pair];
    end else begin
      named_ok = view_valid[n1_way] && (view_walking[n1_way] == 4'b0000);
    end
    free_ways     = 3'(!view_valid[0]) + 3'(!view_valid[1]) + 3'(!view_valid[2]) + 3'(!view_valid[3]);
    hold_possible = (n1_op == OP_INSERT) && (view_hit == 4'b0000) && (free_ways <= 3'd1);
  end

  // A second notification of the slot that N2 takes this cycle is dropped.
  assign n1_duplicate     = n2_sets_state && (n2_slot == n1_slot);
  assign state_query_slot = n1_slot;
  assign state_set_ready  = n2_sets_state;
  assign state_set_slot   = n2_slot;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      n2_valid <= 1'b0;
      n3_write <= 1'b0;
      n3_here  <= '0;
    end else begin
      n2_valid <= n1_valid;
      n3_write <= n2_write;
      for (int b = 0; b < NUM_BINS; b++) begin
        n3_here[b] <= n2_write && (n2_index == BIN_BITS'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    n2_op            <= n1_op;
    n2_query         <= n1_query;
    n2_slot          <= n1_slot;
    n2_shader        <= n1_shader;
    n2_set           <= n1_set;
    n2_way           <= n1_way;
    n2_pair          <= n1_pair;
    n2_waiting       <= (state_query == SLOT_WAITING);
    n2_duplicate     <= n1_duplicate;
    n2_way_forward   <= forward_next;
    n2_forward_match <= forward_match;
    n2_way_valid     <= view_valid;
    n2_way_hit       <= view_hit;
    n2_way_empty     <= view_empty;
    n2_way_count     <= view_count;
    n2_way_tail      <= view_tail;
    n2_way_tag       <= view_tag[n1_way];
    n2_way_head      <= view_head[n1_way];
    n2_named_walking <= view_walking[n1_way];
    n2_named_ok      <= named_ok;
    n2_hold_possible <= hold_possible;
  end

  // N3 BIN WRITE
  always_ff @(posedge clk) begin
    n3_index      <= n2_index;
    n3_valid      <= n2_new_valid;
    n3_tag        <= n2_new_tag;
    n3_count      <= n2_new_count;
    n3_ripe       <= (ripe_total >= ripe_limit);
    n3_tail       <= n2_new_tail;
    n3_head_write <= n2_head_write;
    n3_walk_set   <= n2_walk_set;
    n3_restart    <= n2_restart;
    n3_slot       <= n2_slot[6:0];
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
    end else if (!bin_valid[evict_bin]) begin
      evict_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (n2_hold && !evict_active) begin
      evict_bin <= {n2_set, oldest_way(order_q[n2_set])};
    end
  end

  // ISSUE REQUESTS
  // With the spill ring full and a pair below its reserve, only waves can
  // free slots, so every bin issues as if aged. Without this the pool stops
  // for good when age-out is off.
  logic drain;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      drain <= 1'b0;
    end else begin
      drain <= pool_stuck;
    end
  end

  logic [NUM_BINS-1:0] want;
  logic [NUM_BINS-1:0] want_after;
  logic [NUM_BINS-1:0] issue_after;                // bins above the last one issued
  logic [BIN_BITS-1:0] first_want;
  logic [BIN_BITS-1:0] first_after;
  logic [BIN_BITS-1:0] want_bin;
  logic [1:0]          credits;
  logic                held_go;
  logic                n3_pending;
  logic                issue_busy;
  logic                issue_go;

  // The bin that N3 writes this cycle is judged on its new state, so a bin
  // is requested as early as if N2 had written it.
  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      logic       valid;
      logic [3:0] walking;
      logic       ripe;
      logic       expired;

      valid   = bin_valid[b];
      walking = bin_walking[b];
      ripe    = bin_ripe[b];
      expired = aged[b];
      if (n3_here[b]) begin
        valid   = n3_valid;
        walking = walking | n3_walk_set;
        ripe    = n3_ripe;
        expired = expired && !n3_restart;
      end
      want[b] = valid && (walking == 4'b0000)
                && (ripe || expired || drain || (evict_active && (evict_bin == BIN_BITS'(b))));
    end
  end

  // Bins are served in turn, starting after the last bin issued. With a
  // fixed priority the low bins took every credit while the pool stayed full,
  // and a full bin in the last set waited for thousands of cycles.
  assign want_after = want & issue_after;

  always_comb begin
    first_want  = '0;
    first_after = '0;
    for (int b = NUM_BINS - 1; b >= 0; b--) begin
      if (want[b]) begin
        first_want = BIN_BITS'(b);
      end
      if (want_after[b]) begin
        first_after = BIN_BITS'(b);
      end
    end
  end

  assign want_bin = (want_after != '0) ? first_after : first_want;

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

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      issue_after <= '0;
    end else if (issue_go && !held_go) begin
      for (int b = 0; b < NUM_BINS; b++) begin
        issue_after[b] <= (BIN_BITS'(b) > want_bin);
      end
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

    // Any insert of the pair in N2 loads the entry at the write position. The
    // entry is free, because the insert holds a reservation.
    always_ff @(posedge clk) begin
      if (n2_valid && (n2_op == OP_INSERT) && (n2_pair == 2'(p))) begin
        link_tail[p][link_write[p]] <= n2_tail;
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
  // three-stage tournament on the birth times, compared modulo 2^16. The
  // candidate flags are registered one cycle ahead, for the pair of a request
  // taken in that cycle. The result is checked again in N2, and a stale one
  // restarts the search.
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
  logic [1:0]          search_pair;
  logic [NUM_BINS-1:0] poppable;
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

  assign search_pair = (pop_req_valid && pop_req_ready) ? pop_req_pair : pop_pair;

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_poppable
    always_ff @(posedge clk) begin
      poppable[b] <= list_filled[b][search_pair] && !bin_walking[b][search_pair];
    end
  end

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < 4; w++) begin
        way_candidate[w].valid    = poppable[4*s+w];
        way_candidate[w].birth    = bin_birth[4*s+w];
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
  assign sources_open = (held_count == 2'd0) && !(n2_valid && n2_hold_possible) && !held_go && !issue_go && !pop_go && rst_local_n;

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

  logic [SET_BITS-1:0] next_set;

  always_comb begin
    if (held_go) begin
      next_set = set_of(held_shader[held_read], hash_key, hash_shift);
    end else if (issue_go) begin
      next_set = want_bin[BIN_BITS-1:2];
    end else if (pop_go) begin
      next_set = pop_bin[BIN_BITS-1:2];
    end else if (refill_go) begin
      next_set = set_of(refill_insert_shader, hash_key, hash_shift);
    end else begin
      next_set = set_of(note_shader, hash_key, hash_shift);
    end
  end

  always_ff @(posedge clk) begin
    n1_set <= next_set;
    for (int k = 0; k < SETS; k++) begin
      n1_set_hot[k] <= (next_set == SET_BITS'(k));
    end
  end

  always_ff @(posedge clk) begin
    n1_query <= 1'b0;
    n1_op    <= OP_INSERT;
    if (held_go) begin
      n1_slot   <= held_slot[held_read];
      n1_shader <= held_shader[held_read];
      n1_pair   <= held_pair;
    end else if (issue_go) begin
      n1_op   <= OP_ISSUE;
      n1_way  <= want_bin[1:0];
    end else if (pop_go) begin
      n1_op   <= OP_POP;
      n1_way  <= pop_bin[1:0];
      n1_pair <= pop_pair;
    end else if (refill_go) begin
      n1_slot   <= refill_insert_slot;
      n1_shader <= refill_insert_shader;
      n1_pair   <= refill_insert_slot[8:7];
    end else begin
      n1_query  <= 1'b1;
      n1_slot   <= note_slot;
      n1_shader <= note_shader;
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
    if (n2_valid && (n2_op == OP_POP)) begin
      pop_index   <= n2_head[n2_pair];
      pop_tag     <= n2_tag;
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
  // bin ages out at most NUM_BINS + 1 cycles late. A sample taken while N3
  // restarts the bin is dropped, and a restart wins over a set.
  // The age difference wraps at 2^16. Every bin is sampled at least once in
  // the upper half of that range, so a sample in the lower half after one in
  // the upper half means 65,536 cycles or more, and the age then stays full.
  logic [BIN_BITS-1:0] age_scan;
  logic [BIN_BITS-1:0] age_bin;
  logic [15:0]         age_birth;
  logic                age_valid;
  logic                age_high_seen;
  logic                age_full_seen;
  logic [15:0]         age_now;
  logic                age_wrapped;
  logic                age_over;
  logic                age_found;
  logic [NUM_BINS-1:0] age_high;                     // sampled at 32,768 cycles or more
  logic [NUM_BINS-1:0] age_full;                     // 65,536 cycles or more

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      age_scan  <= '0;
      age_valid <= 1'b0;
    end else begin
      age_scan  <= (age_scan == BIN_BITS'(NUM_BINS - 1)) ? '0 : age_scan + 1'b1;
      age_valid <= bin_valid[age_scan] && !(n3_here[age_scan] && (n3_restart || !n3_valid));
    end
  end

  always_ff @(posedge clk) begin
    age_bin       <= age_scan;
    age_birth     <= bin_birth[age_scan];
    age_high_seen <= age_high[age_scan];
    age_full_seen <= age_full[age_scan];
  end

  assign age_now     = now - age_birth;
  assign age_wrapped = age_high_seen && !age_now[15];
  assign age_over    = age_full_seen || age_wrapped || (age_now >= age_limit);
  assign age_found   = age_valid && (age_limit != 16'd0) && age_over;

  // BIN STORAGE
  // Every bin has three clock gates: one for the fields that each write
  // replaces, one for the birth time, and one for the list heads and walking
  // flags, which the resume walker and the pop sequence also write. The first
  // two groups then need no hold path.
  logic [NUM_BINS-1:0] list_clk;
  logic [NUM_BINS-1:0] birth_clk;
  logic [NUM_BINS-1:0] head_clk;
  logic                n3_head_change;

  assign n3_head_change = ((n3_head_write | n3_walk_set) != 4'b0000);

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_bin
    logic [3:0]      head_here;
    logic [3:0]      head_clear;
    logic            valid_q;
    logic [15:0]     tag_q;
    logic [3:0][6:0] head_q;
    logic [3:0][6:0] tail_q;
    logic [3:0][7:0] count_q;
    logic [3:0]      walking_q;
    logic [15:0]     birth_q;
    logic            ripe_q;

    for (genvar p = 0; p < 4; p++) begin : g_head
      assign head_here[p]  = head_valid[p] && (head_bin[p] == BIN_BITS'(b));
      assign head_clear[p] = head_here[p] || (pop_link_valid && (pop_pair == 2'(p)) && (pop_bin == BIN_BITS'(b)));
    end

    csp_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (n3_here[b] || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (list_clk[b])
    );

    csp_clock_gate u_birth_gate (
      .clk         (clk),
      .enable      ((n3_here[b] && n3_restart) || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (birth_clk[b])
    );

    csp_clock_gate u_head_gate (
      .clk         (clk),
      .enable      ((n3_here[b] && n3_head_change) || (head_clear != 4'b0000) || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (head_clk[b])
    );

    always_ff @(posedge list_clk[b]) begin
      if (!rst_local_n) begin
        valid_q <= 1'b0;
        count_q <= '0;
        ripe_q  <= 1'b0;
      end else begin
        valid_q <= n3_valid;
        count_q <= n3_count;
        ripe_q  <= n3_ripe;
      end
    end

    always_ff @(posedge list_clk[b]) begin
      tag_q  <= n3_tag;
      tail_q <= n3_tail;
    end

    always_ff @(posedge birth_clk[b]) begin
      birth_q <= now;
    end

    always_ff @(posedge head_clk[b]) begin
      if (!rst_local_n) begin
        walking_q <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (n3_here[b] && n3_head_write[p]) begin
            head_q[p] <= n3_slot;
          end else if (head_here[p]) begin
            head_q[p] <= head_index[p];
          end else if (head_clear[p]) begin
            head_q[p] <= pop_link;
          end
          if (n3_here[b] && n3_walk_set[p]) begin
            walking_q[p] <= 1'b1;
          end else if (head_clear[p]) begin
            walking_q[p] <= 1'b0;
          end
        end
      end
    end

    assign bin_valid[b]   = valid_q;
    assign bin_tag[b]     = tag_q;
    assign bin_head[b]    = head_q;
    assign bin_tail[b]    = tail_q;
    assign bin_count[b]   = count_q;
    assign bin_walking[b] = walking_q;
    assign bin_birth[b]   = birth_q;
    assign bin_ripe[b]    = ripe_q;

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        aged[b]     <= 1'b0;
        age_high[b] <= 1'b0;
        age_full[b] <= 1'b0;
      end else if (n3_here[b] && (n3_restart || !n3_valid)) begin
        aged[b]     <= 1'b0;
        age_high[b] <= 1'b0;
        age_full[b] <= 1'b0;
      end else if (age_valid && (age_bin == BIN_BITS'(b))) begin
        if (age_found) begin
          aged[b] <= 1'b1;
        end
        if (age_now[15]) begin
          age_high[b] <= 1'b1;
        end
        if (age_wrapped) begin
          age_full[b] <= 1'b1;
        end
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
      order_q[n2_set] <= make_youngest(order_q[n2_set], insert_way);
    end
  end

  // READY RAYS
  logic [3:0] rays_found;

  always_comb begin
    rays_found = '0;
    for (int b = 0; b < NUM_BINS; b++) begin
      for (int p = 0; p < 4; p++) begin
        rays_found[p] = rays_found[p] | (list_filled[b][p] && !bin_walking[b][p]);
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

  // A cancelled issue also loads the wave registers. Nothing reads them then,
  // because one issue is in flight at a time.
  always_ff @(posedge clk) begin
    if (n2_valid && (n2_op == OP_ISSUE)) begin
      wave_shader <= n2_tag;
      wave_bin    <= n2_index;
      wave_head   <= n2_head;
      wave_take   <= n2_take;
      wave_more   <= n2_more;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      assert (!(n2_valid && (n2_op == OP_INSERT) && ((way_hit & (way_hit - 4'd1)) != 4'b0000)));
      assert (!(n2_hold && !n2_hold_possible));
      for (int p = 0; p < 4; p++) begin
        assert (!(n2_valid && (n2_op == OP_INSERT) && (n2_pair == 2'(p)) && (link_count[p] == 3'(WRITE_QUEUE))));
      end
    end
  end

endmodule
