// Resume reader that walks issued waves and streams their rays back to the multiprocessor.
module csp_resume
  import csp_pkg::*;
#(
  parameter int NUM_BINS = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // WAVES FROM THE GATHER
  input  logic                             wave_valid,
  input  logic [15:0]                      wave_shader,
  input  logic [$clog2(NUM_BINS)-1:0]      wave_bin,
  input  logic [3:0][6:0]                  wave_head,
  input  logic [3:0][3:0]                  wave_take,
  input  logic [3:0]                       wave_more,
  output logic                             wave_credit,
  output logic [3:0]                       head_valid,
  output logic [3:0][$clog2(NUM_BINS)-1:0] head_bin,
  output logic [3:0][6:0]                  head_index,

  // HEADER READS
  output logic [3:0]                       hwr_valid,
  input  logic [3:0]                       hwr_ready,
  output logic [3:0][6:0]                  hwr_index,
  input  logic [3:0]                       hwr_data_valid,
  input  logic [3:0][63:0]                 hwr_data,

  // BANK READS
  output logic [3:0]                       rr_valid,
  output logic [3:0]                       rr_bank,
  output logic [3:0][7:0]                  rr_word,
  output logic                             rr_all_live,
  input  logic [3:0]                       rd_valid,
  input  logic [3:0][127:0]                rd_data,

  // FREES
  output logic [3:0]                       res_free_valid,
  output logic [3:0][6:0]                  res_free_index,

  // RESUME PORTS
  output logic                             res_wave_valid,
  input  logic                             res_wave_ready,
  output logic [15:0]                      res_wave_shader,
  output logic [5:0]                       res_wave_count,
  output logic [3:0]                       res_wave_groups,
  output logic                             res_valid,
  input  logic                             res_ready,
  output logic [511:0]                     res_data,
  output logic [3:0]                       res_lane_valid,
  output logic [1:0]                       res_group,
  output logic                             res_last,
  output logic [31:0]                      res_origin_wave,
  output logic [19:0]                      res_origin_lane
);

  localparam int BIN_BITS      = $clog2(NUM_BINS);
  localparam int WAVE_QUEUE    = 2;
  localparam int RESUME_READS  = 8;                // outstanding bank reads per pair
  localparam int BEAT_QUEUE    = 8;
  localparam int BEAT_BITS     = $clog2(BEAT_QUEUE);
  // The next wave is offered when three beats of the current one are left to
  // issue. Its handshake then lands at most two cycles before the sequencer
  // needs it, which keeps beats back to back and its first beat within nine
  // cycles of its own handshake.
  localparam int OFFER_BEATS   = 3;

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // WAVE QUEUE
  logic [WAVE_QUEUE-1:0]                      entry_busy;
  logic [WAVE_QUEUE-1:0][15:0]                entry_shader;
  logic [WAVE_QUEUE-1:0][BIN_BITS-1:0]        entry_bin;
  logic [WAVE_QUEUE-1:0][3:0][6:0]            entry_head;
  logic [WAVE_QUEUE-1:0][3:0][3:0]            entry_take;
  logic [WAVE_QUEUE-1:0][3:0]                 entry_more;
  logic [WAVE_QUEUE-1:0][3:0]                 entry_groups;
  logic [WAVE_QUEUE-1:0][3:0]                 entry_walked;
  logic [WAVE_QUEUE-1:0]                      entry_offered;      // header handshake done
  logic                                       alloc_entry;
  logic                                       offer_entry;
  logic                                       wave_taken;
  logic [WAVE_QUEUE-1:0]                      entry_release;
  logic [WAVE_QUEUE-1:0][3:0]                 walk_done;
  logic [WAVE_QUEUE-1:0][3:0]                 groups_seen;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      alloc_entry <= 1'b0;
    end else if (wave_valid) begin
      alloc_entry <= !alloc_entry;
    end
  end

  for (genvar e = 0; e < WAVE_QUEUE; e++) begin : g_entry
    logic filling;

    assign filling = wave_valid && (alloc_entry == 1'(e));

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        entry_busy[e]    <= 1'b0;
        entry_offered[e] <= 1'b0;
      end else if (filling) begin
        entry_busy[e]    <= 1'b1;
        entry_offered[e] <= 1'b0;
      end else begin
        if (entry_release[e]) begin
          entry_busy[e] <= 1'b0;
        end
        if (wave_taken && (offer_entry == 1'(e))) begin
          entry_offered[e] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (filling) begin
        entry_shader[e] <= wave_shader;
        entry_bin[e]    <= wave_bin;
        entry_head[e]   <= wave_head;
        entry_take[e]   <= wave_take;
        entry_more[e]   <= wave_more;
        entry_groups[e] <= '0;
        for (int p = 0; p < 4; p++) begin
          entry_walked[e][p] <= (wave_take[p] == 4'd0);
        end
      end else begin
        entry_groups[e] <= entry_groups[e] | groups_seen[e];
        entry_walked[e] <= entry_walked[e] | walk_done[e];
      end
    end
  end

  // LIST WALKERS
  // Walker p reads the header of every taken ray of pair p, one read per
  // cycle. The next read index comes straight from the header macro's output,
  // so this loop must stay beside the macro.
  logic [3:0]      walk_active;
  logic [3:0]      walk_entry;
  logic [3:0][3:0] walk_left;
  logic [3:0][2:0] walk_row;
  logic [3:0][6:0] walk_index;
  logic [3:0][6:0] walk_address;
  logic [3:0]      walk_last;

  // Slot buffer: index, origin wave and origin lane of each taken ray.
  logic [WAVE_QUEUE-1:0][3:0][7:0][6:0] slot_index;
  logic [WAVE_QUEUE-1:0][3:0][7:0][7:0] slot_wave;
  logic [WAVE_QUEUE-1:0][3:0][7:0][4:0] slot_lane;

  for (genvar p = 0; p < 4; p++) begin : g_walker
    logic [6:0] link;
    logic [6:0] next_index;
    logic       start;
    logic       read_taken;

    assign link       = hwr_data[p][HDR_LINK_LSB +: 7];
    assign next_index = hwr_data_valid[p] ? link : walk_index[p];
    assign start      = !walk_active[p] && entry_busy[walk_entry[p]] && !entry_walked[walk_entry[p]][p];

    assign hwr_valid[p]  = walk_active[p] && (walk_left[p] != 4'd0);
    assign hwr_index[p]  = next_index;
    assign read_taken    = hwr_valid[p] && hwr_ready[p];
    assign walk_last[p]  = hwr_data_valid[p] && (walk_left[p] == 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        walk_active[p] <= 1'b0;
        walk_entry[p]  <= 1'b0;
        head_valid[p]  <= 1'b0;
      end else begin
        head_valid[p] <= walk_last[p] && entry_more[walk_entry[p]][p];
        if (start) begin
          walk_active[p] <= 1'b1;
        end else if (walk_last[p]) begin
          walk_active[p] <= 1'b0;
          walk_entry[p]  <= !walk_entry[p];
        end else if (!walk_active[p] && entry_busy[walk_entry[p]] && entry_walked[walk_entry[p]][p]) begin
          walk_entry[p]  <= !walk_entry[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        walk_left[p]  <= entry_take[walk_entry[p]][p];
        walk_row[p]   <= '0;
        walk_index[p] <= entry_head[walk_entry[p]][p];
      end else begin
        if (read_taken) begin
          walk_left[p]    <= walk_left[p] - 4'd1;
          walk_address[p] <= next_index;
        end else if (hwr_data_valid[p]) begin
          walk_index[p] <= link;
        end
        if (hwr_data_valid[p]) begin
          walk_row[p] <= walk_row[p] + 3'd1;
        end
      end
      head_bin[p]   <= entry_bin[walk_entry[p]];
      head_index[p] <= link;
    end

    for (genvar e = 0; e < WAVE_QUEUE; e++) begin : g_done
      assign walk_done[e][p] = walk_last[p] && (walk_entry[p] == 1'(e));
    end

    for (genvar e = 0; e < WAVE_QUEUE; e++) begin : g_slot_entry
      for (genvar r = 0; r < 8; r++) begin : g_slot_row
        logic row_clk;

        csp_clock_gate u_gate (
          .clk         (clk),
          .enable      (hwr_data_valid[p] && (walk_entry[p] == 1'(e)) && (walk_row[p] == 3'(r))),
          .test_enable (scan_en),
          .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
          slot_index[e][p][r] <= walk_address[p];
          slot_wave[e][p][r]  <= hwr_data[p][HDR_WAVE_LSB +: 8];
          slot_lane[e][p][r]  <= hwr_data[p][HDR_LANE_LSB +: 5];
        end
      end
    end
  end

  // The wave's group mask is the union of its rays' live groups.
  always_comb begin
    for (int e = 0; e < WAVE_QUEUE; e++) begin
      groups_seen[e] = '0;
      for (int p = 0; p < 4; p++) begin
        if (hwr_data_valid[p] && (walk_entry[p] == 1'(e))) begin
          groups_seen[e] = groups_seen[e] | group_mask(hwr_data[p][HDR_MASK_LSB +: MASK_BITS]);
        end
      end
    end
  end

  // WAVE OFFER
  logic [3:0] offer_rows;
  logic [5:0] offer_beats;
  logic       offer_all_live;
  logic       start_pending;
  logic       seq_active;
  logic [5:0] seq_left;
  logic       seq_issue;
  logic       seq_free;
  logic       seq_start;
  logic       seq_all_live;

  assign wave_taken = res_wave_valid && res_wave_ready;

  function automatic logic [2:0] group_total(input logic [3:0] groups);
    return 3'(groups[0]) + 3'(groups[1]) + 3'(groups[2]) + 3'(groups[3]);
  endfunction

  always_comb begin
    logic [3:0] rows;
    rows = '0;
    for (int p = 0; p < 4; p++) begin
      if (entry_take[offer_entry][p] > rows) begin
        rows = entry_take[offer_entry][p];
      end
    end
    offer_rows = rows;
  end

  logic offer_ok;

  assign offer_ok = entry_busy[offer_entry] && !entry_offered[offer_entry] && (entry_walked[offer_entry] == 4'b1111) && !start_pending
                    && (!seq_active || (seq_left <= 6'(OFFER_BEATS)));

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      res_wave_valid <= 1'b0;
      offer_entry    <= 1'b0;
    end else if (wave_taken) begin
      res_wave_valid <= 1'b0;
      offer_entry    <= !offer_entry;
    end else if (!res_wave_valid && offer_ok) begin
      res_wave_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!res_wave_valid && offer_ok) begin
      res_wave_shader <= entry_shader[offer_entry];
      res_wave_groups <= entry_groups[offer_entry];
      res_wave_count  <= 6'(entry_take[offer_entry][0]) + 6'(entry_take[offer_entry][1])
                       + 6'(entry_take[offer_entry][2]) + 6'(entry_take[offer_entry][3]);
      offer_beats     <= 6'(offer_rows) * 6'(group_total(entry_groups[offer_entry]));
      offer_all_live  <= (entry_groups[offer_entry] == 4'b1111);
    end
  end

  // BEAT SEQUENCER
  // One beat per live group of each row, rows ascending. A beat goes out when
  // every pair with a ray in the row has a read credit and the beat queue has
  // room.
  logic                  seq_entry;
  logic [2:0]            seq_row;
  logic [1:0]            seq_group;
  logic [3:0]            seq_groups;
  logic [3:0]            seq_lanes;
  logic                  seq_last_group;
  logic [1:0]            seq_next_group;
  logic [1:0]            seq_first_group;
  logic [3:0][3:0]       credit;
  logic [3:0]            credit_return;
  logic [3:0]            beat_pop_lanes;
  logic                  beat_full;
  logic                  beat_empty;
  logic                  beat_pop;

  always_comb begin
    seq_first_group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (seq_groups[g]) begin
        seq_first_group = 2'(g);
      end
    end
    seq_next_group = seq_first_group;
    seq_last_group = 1'b1;
    for (int g = 3; g >= 0; g--) begin
      if (seq_groups[g] && (2'(g) > seq_group)) begin
        seq_next_group = 2'(g);
        seq_last_group = 1'b0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      seq_lanes[p] = (4'(seq_row) < entry_take[seq_entry][p]);
    end
  end

  always_comb begin
    logic credits_ok;
    credits_ok = 1'b1;
    for (int p = 0; p < 4; p++) begin
      credits_ok = credits_ok && (!seq_lanes[p] || (credit[p] != 4'd0));
    end
    seq_issue = seq_active && credits_ok && !beat_full;
  end

  assign seq_free  = !seq_active || (seq_issue && (seq_left == 6'd1));
  assign seq_start = seq_free && (start_pending || wave_taken);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      seq_active    <= 1'b0;
      start_pending <= 1'b0;
      seq_all_live  <= 1'b0;
    end else begin
      if (seq_start) begin
        seq_active    <= 1'b1;
        start_pending <= 1'b0;
        seq_all_live  <= offer_all_live;
      end else begin
        if (seq_issue && (seq_left == 6'd1)) begin
          seq_active <= 1'b0;
        end
        if (wave_taken) begin
          start_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_start) begin
      seq_entry  <= !offer_entry ^ wave_taken;
      seq_row    <= '0;
      seq_groups <= res_wave_groups;
      seq_left   <= offer_beats;
      seq_group  <= '0;
      for (int g = 3; g >= 0; g--) begin
        if (res_wave_groups[g]) begin
          seq_group <= 2'(g);
        end
      end
    end else if (seq_issue) begin
      seq_left  <= seq_left - 6'd1;
      seq_group <= seq_next_group;
      if (seq_last_group) begin
        seq_row <= seq_row + 3'd1;
      end
    end
  end

  // Bank read requests, registered toward the pairs. Each request carries
  // its own wave's all-live flag, because the last reads of a wave are still
  // queued in the pairs when the next wave starts.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rr_valid    <= '0;
      rr_all_live <= 1'b0;
    end else begin
      rr_valid    <= seq_issue ? seq_lanes : 4'b0000;
      rr_all_live <= seq_issue && seq_all_live;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      rr_bank[p] <= seq_group[0];
      rr_word[p] <= {slot_index[seq_entry][p][seq_row], seq_group[1]};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        credit[p] <= 4'(RESUME_READS);
      end else begin
        credit[p] <= credit[p] - 4'(seq_issue && seq_lanes[p]) + 4'(credit_return[p]);
      end
    end
  end

  // Credits come back one cycle after the data leaves its queue, which keeps
  // the output handshake off the credit counters. Eight credits still cover
  // the eight-cycle loop from issue to return.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= beat_pop_lanes;
    end
  end

  // BEAT QUEUE
  typedef struct packed {
    logic       entry;
    logic [2:0] row;
    logic [1:0] group;
    logic [3:0] lanes;
    logic       last;                              // last beat of the wave
    logic       free;                              // last group of the row
  } beat_t;

  beat_t [BEAT_QUEUE-1:0]          beat_entry;
  logic [BEAT_BITS:0]              beat_read;      // with a wrap bit
  logic [BEAT_BITS:0]              beat_write;
  beat_t                           beat_head;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      beat_read  <= '0;
      beat_write <= '0;
    end else begin
      beat_read  <= beat_read + (BEAT_BITS+1)'(beat_pop);
      beat_write <= beat_write + (BEAT_BITS+1)'(seq_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (seq_issue) begin
      beat_entry[beat_write[BEAT_BITS-1:0]].entry <= seq_entry;
      beat_entry[beat_write[BEAT_BITS-1:0]].row   <= seq_row;
      beat_entry[beat_write[BEAT_BITS-1:0]].group <= seq_group;
      beat_entry[beat_write[BEAT_BITS-1:0]].lanes <= seq_lanes;
      beat_entry[beat_write[BEAT_BITS-1:0]].last  <= (seq_left == 6'd1);
      beat_entry[beat_write[BEAT_BITS-1:0]].free  <= seq_last_group;
    end
  end

  assign beat_head  = beat_entry[beat_read[BEAT_BITS-1:0]];
  assign beat_empty = (beat_read == beat_write);
  assign beat_full  = (beat_read[BEAT_BITS] != beat_write[BEAT_BITS])
                      && (beat_read[BEAT_BITS-1:0] == beat_write[BEAT_BITS-1:0]);

  // ASSEMBLY QUEUES
  // One queue per lane holds the read data of that pair. Its depth equals the
  // read credits, so data returned without a ready always finds room.
  logic [3:0][3:0]   lane_read;                  // with a wrap bit
  logic [3:0][3:0]   lane_write;
  logic [3:0][RESUME_READS-1:0][127:0] lane_data;
  logic [3:0]        lane_ready;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        lane_read[p]  <= '0;
        lane_write[p] <= '0;
      end else begin
        lane_read[p]  <= lane_read[p] + 4'(beat_pop_lanes[p]);
        lane_write[p] <= lane_write[p] + 4'(rd_valid[p]);
      end
    end

    for (genvar k = 0; k < RESUME_READS; k++) begin : g_word
      logic word_clk;

      csp_clock_gate u_gate (
        .clk         (clk),
        .enable      (rd_valid[p] && (lane_write[p][2:0] == 3'(k))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        lane_data[p][k] <= rd_data[p];
      end
    end

    assign lane_ready[p] = !beat_head.lanes[p] || (lane_read[p] != lane_write[p]);
  end

  // OUTPUT REGISTERS
  logic out_load;

  assign out_load       = !beat_empty && (lane_ready == 4'b1111) && (!res_valid || res_ready);
  assign beat_pop       = out_load;
  assign beat_pop_lanes = out_load ? beat_head.lanes : 4'b0000;

  for (genvar e = 0; e < WAVE_QUEUE; e++) begin : g_release
    assign entry_release[e] = out_load && beat_head.last && (beat_head.entry == 1'(e));
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      res_valid      <= 1'b0;
      res_lane_valid <= '0;
      res_group      <= '0;
      res_last       <= 1'b0;
      res_free_valid <= '0;
      wave_credit    <= 1'b0;
    end else begin
      if (out_load) begin
        res_valid      <= 1'b1;
        res_lane_valid <= beat_head.lanes;
        res_group      <= beat_head.group;
        res_last       <= beat_head.last;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
      res_free_valid <= (out_load && beat_head.free) ? beat_head.lanes : 4'b0000;
      wave_credit    <= out_load && beat_head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      for (int p = 0; p < 4; p++) begin
        res_data[128*p +: 128]  <= lane_data[p][lane_read[p][2:0]];
        res_origin_wave[8*p +: 8] <= slot_wave[beat_head.entry][p][beat_head.row];
        res_origin_lane[5*p +: 5] <= slot_lane[beat_head.entry][p][beat_head.row];
        res_free_index[p]       <= slot_index[beat_head.entry][p][beat_head.row];
      end
    end
  end

endmodule
