// Spill and refill engine that moves ready rays between the banks and the L1 ring.
module csp_spill
  import csp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // CONFIGURATION AND POOL STATE
  input  logic [31:7]        spill_base,
  output logic               ring_idle,
  output logic               ring_full,
  input  logic [3:0][7:0]    free_count,
  input  logic [3:0]         ready_rays,

  // GATHER
  output logic               pop_req_valid,
  input  logic               pop_req_ready,
  output logic [1:0]         pop_req_pair,
  input  logic               pop_valid,
  input  logic [8:0]         pop_slot,
  input  logic [63:0]        pop_header,
  input  logic               pop_empty,
  output logic               refill_insert_valid,
  input  logic               refill_insert_ready,
  output logic [8:0]         refill_insert_slot,
  output logic [15:0]        refill_insert_shader,
  output logic [3:0]         refill_insert_groups,

  // BANK PAIRS
  output logic [3:0]         srd_valid,
  input  logic [3:0]         srd_ready,
  output logic [3:0]         srd_bank,
  output logic [3:0][7:0]    srd_word,
  input  logic [3:0]         srd_data_valid,
  input  logic [3:0][127:0]  srd_data,
  output logic [3:0]         rfw_valid,
  input  logic [3:0]         rfw_ready,
  output logic [3:0]         rfw_bank,
  output logic [3:0][7:0]    rfw_word,
  output logic [3:0][127:0]  rfw_data,

  // HEADER PORTS
  output logic [3:0]         hrw_valid,
  input  logic [3:0]         hrw_ready,
  output logic [3:0][6:0]    hrw_index,
  output logic [3:0][63:0]   hrw_data,

  // ALLOCATOR
  output logic               spill_free_valid,
  output logic [8:0]         spill_free_slot,
  output logic               refill_alloc_req,
  input  logic               refill_alloc_grant,
  input  logic [8:0]         refill_alloc_slot,

  // SPILL LINK
  output logic               link_req_valid,
  input  logic               link_req_ready,
  output logic               link_req_write,
  output logic [31:5]        link_req_addr,
  output logic [255:0]       link_req_data,
  output logic               link_req_header,
  input  logic               link_rsp_valid,
  output logic               link_rsp_ready,
  input  logic [255:0]       link_rsp_data,
  input  logic               link_ack_valid,
  input  logic               link_flush
);

  localparam int QUEUE_DEPTH   = 8;                // popped rays not yet retired
  localparam int QUEUE_BITS    = 3;
  localparam int SETTLE_CYCLES = AGED_CYCLES + 4;  // a buffered bank write lands within this
  localparam int SETTLE_BITS   = $clog2(SETTLE_CYCLES + 1);

  // Ray fields as the header word holds them: mask, lane, wave, shader.
  localparam int RAY_BITS      = HDR_LINK_LSB;

  function automatic logic [1:0] lowest_group(input logic [3:0] groups);
    logic [1:0] group;
    group = 2'd3;
    for (int g = 2; g >= 0; g--) begin
      if (groups[g]) begin
        group = 2'(g);
      end
    end
    return group;
  endfunction

  // LOCAL RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // RING AND QUEUE POINTERS
  // The queue holds every popped ray from pop to retire. Entry head is the
  // oldest unretired ray, send the next one to write and tail the next free.
  // The ring entry of queue entry send is write, and that of head is retire.
  logic [QUEUE_BITS:0] head;
  logic [QUEUE_BITS:0] send;
  logic [QUEUE_BITS:0] tail;
  logic [RING_BITS:0]  write;
  logic [RING_BITS:0]  retire;
  logic [RING_BITS:0]  read;                       // next entry to refill
  logic [RING_BITS:0]  done;                       // oldest entry whose refill is not finished
  logic [QUEUE_BITS:0] queue_count;
  logic [RING_BITS:0]  ring_count;
  logic                queue_full;
  logic                queue_empty;

  assign queue_count = tail - head;
  assign ring_count  = retire - done + (RING_BITS + 1)'(queue_count);
  assign ring_full   = ring_count[RING_BITS];
  assign queue_full  = queue_count[QUEUE_BITS];
  assign queue_empty = queue_count == '0;

  // POP REQUESTS
  logic [3:0] spill_want;
  logic [1:0] pop_pick;
  logic       pop_busy;
  logic       pop_start;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      spill_want[p] = free_count[p] < 8'(LOW_WATER) && ready_rays[p];
    end
    pop_pick = pop_req_pair;
    for (int k = PAIRS; k >= 1; k--) begin
      if (spill_want[2'(pop_req_pair + 2'(k))]) begin
        pop_pick = 2'(pop_req_pair + 2'(k));
      end
    end
  end

  assign pop_start = !link_flush && !pop_req_valid && !pop_busy && !ring_full && !queue_full
                     && spill_want != 4'b0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_req_valid <= 1'b0;
      pop_req_pair  <= 2'd0;
      pop_busy      <= 1'b0;
    end else begin
      if (pop_req_valid && pop_req_ready) begin
        pop_req_valid <= 1'b0;
        pop_busy      <= 1'b1;
      end else if (pop_start) begin
        pop_req_valid <= 1'b1;
        pop_req_pair  <= pop_pick;
      end
      if (pop_valid) begin
        pop_busy <= 1'b0;
      end
    end
  end

  // SPILL QUEUE
  logic                                  queue_push;
  logic [QUEUE_DEPTH-1:0][8:0]           queue_slot;
  logic [QUEUE_DEPTH-1:0][RAY_BITS-1:0]  queue_ray;

  assign queue_push = pop_valid && !pop_empty;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                entry_clk;
    logic [8:0]          entry_slot;
    logic [RAY_BITS-1:0] entry_ray;

    csp_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && tail[QUEUE_BITS-1:0] == QUEUE_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot <= pop_slot;
      entry_ray  <= pop_header[RAY_BITS-1:0];
    end

    assign queue_slot[i] = entry_slot;
    assign queue_ray[i]  = entry_ray;
  end

  // SENDER STATE
  typedef enum logic [1:0] {
    SEND_IDLE  = 2'd0,
    SEND_READ  = 2'd1,                             // group reads from the banks
    SEND_BEATS = 2'd2                              // three write beats to the link
  } send_state_t;

  send_state_t         send_state;
  logic                send_start;
  logic                send_abort;
  logic [8:0]          spill_slot;
  logic [RAY_BITS-1:0] spill_ray;
  logic [31:7]         spill_line;
  logic [3:0]          issue_left;
  logic [3:0]          return_left;
  logic [1:0]          spill_beat;
  logic                spill_beat_load;
  logic                spill_last_beat;
  logic [1:0]          issue_group;
  logic [1:0]          return_group;
  logic                srd_take;
  logic                srd_load;
  logic                srd_return;

  assign send_start   = send_state == SEND_IDLE && send != tail && !link_flush;
  assign issue_group  = lowest_group(issue_left);
  assign return_group = lowest_group(return_left);
  assign srd_take     = (srd_valid & srd_ready) != 4'b0000;
  assign srd_load     = send_state == SEND_READ && issue_left != 4'b0000 && (srd_valid == 4'b0000 || srd_take);
  assign srd_return   = send_state == SEND_READ && srd_data_valid[spill_slot[8:7]];

  // ACKNOWLEDGED BEATS
  logic       ack_take;
  logic [1:0] ack_beats;
  logic       retire_ray;

  assign ack_take   = link_ack_valid && !link_flush;
  assign retire_ray = ack_take && ack_beats == 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      head      <= '0;
      send      <= '0;
      tail      <= '0;
      write     <= '0;
      retire    <= '0;
      ack_beats <= 2'd0;
    end else begin
      if (queue_push) begin
        tail <= tail + 1'b1;
      end

      // A memory reset replays every unretired ray from the oldest one.
      if (link_flush) begin
        send      <= head;
        write     <= retire;
        ack_beats <= 2'd0;
      end else begin
        if (spill_beat_load && spill_last_beat) begin
          send  <= send + 1'b1;
          write <= write + 1'b1;
        end
        if (retire_ray) begin
          head      <= head + 1'b1;
          retire    <= retire + 1'b1;
          ack_beats <= 2'd0;
        end else if (ack_take) begin
          ack_beats <= ack_beats + 2'd1;
        end
      end
    end
  end

  // SENDER
  always_ff @(posedge clk) begin
    if (reset) begin
      send_state  <= SEND_IDLE;
      send_abort  <= 1'b0;
      issue_left  <= 4'b0000;
      return_left <= 4'b0000;
      spill_beat  <= 2'd0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (send_start) begin
            send_state  <= SEND_READ;
            send_abort  <= 1'b0;
            issue_left  <= group_mask(queue_ray[send[QUEUE_BITS-1:0]][HDR_LINK_LSB-1:HDR_MASK_LSB]);
            return_left <= group_mask(queue_ray[send[QUEUE_BITS-1:0]][HDR_LINK_LSB-1:HDR_MASK_LSB]);
          end
        end

        // Reads already issued are drained even when a flush cuts the ray short.
        SEND_READ: begin
          if (srd_load) begin
            issue_left[issue_group] <= 1'b0;
          end
          if (srd_return) begin
            return_left[return_group] <= 1'b0;
          end
          if (link_flush) begin
            send_abort <= 1'b1;
          end
          if (return_left == 4'b0000) begin
            send_state <= (send_abort || link_flush) ? SEND_IDLE : SEND_BEATS;
            spill_beat <= 2'd0;
          end
        end

        SEND_BEATS: begin
          if (link_flush) begin
            send_state <= SEND_IDLE;
          end else if (spill_beat_load) begin
            spill_beat <= spill_beat + 2'd1;
            if (spill_last_beat) begin
              send_state <= SEND_IDLE;
            end
          end
        end

        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      spill_slot <= queue_slot[send[QUEUE_BITS-1:0]];
      spill_ray  <= queue_ray[send[QUEUE_BITS-1:0]];
      spill_line <= spill_base + 25'(write[RING_BITS-1:0]);
    end
  end

  // SPILL BANK READS
  logic       srd_bank_bit;
  logic [7:0] srd_word_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      srd_valid <= 4'b0000;
    end else if (srd_load) begin
      srd_valid <= 4'b0001 << spill_slot[8:7];
    end else if (srd_take) begin
      srd_valid <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (srd_load) begin
      srd_bank_bit  <= issue_group[0];
      srd_word_bits <= {spill_slot[6:0], issue_group[1]};
    end
  end

  assign srd_bank = {4{srd_bank_bit}};
  assign srd_word = {4{srd_word_bits}};

  // SPILL BUFFER
  logic [3:0][127:0] spill_group;

  for (genvar g = 0; g < 4; g++) begin : g_buffer
    logic         group_clk;
    logic [127:0] group_data;

    csp_clock_gate u_gate (
      .clk         (clk),
      .enable      (srd_return && return_group == 2'(g)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= srd_data[spill_slot[8:7]];
    end

    assign spill_group[g] = group_data;
  end

  // SLOT FREES
  // A retired ray frees its slot first, an abandoned refill waits a cycle.
  logic refill_free;
  logic [8:0] refill_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_free_valid <= 1'b0;
    end else begin
      spill_free_valid <= retire_ray || refill_free;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_ray) begin
      spill_free_slot <= queue_slot[head[QUEUE_BITS-1:0]];
    end else if (refill_free) begin
      spill_free_slot <= refill_slot;
    end
  end

  // REFILL STATE
  // One entry is refilled at a time: a slot from the allocator, three reads
  // in ring order, all four groups written to the banks, the header written,
  // then the insert into the gather. The live mask only arrives with the last
  // beat, so dead groups are written too rather than buffering the registers.
  logic                refill_active;
  logic                refill_abandon;
  logic                refill_start;
  logic [31:7]         refill_line;
  logic [1:0]          reads_left;
  logic [1:0]          responses;
  logic                refill_half;
  logic                slot_valid;
  logic [RAY_BITS-1:0] refill_ray;
  logic [3:0]          refill_groups;
  logic [SETTLE_BITS-1:0] settle;
  logic                hrw_done;
  logic                refill_read_load;
  logic                header_step;
  logic                data_step;
  logic [1:0]          data_group;
  logic                rfw_take;
  logic                rfw_load;
  logic                hrw_take;
  logic                hrw_load;
  logic                insert_load;
  logic [3:0]          pairs_above;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pairs_above[p] = free_count[p] > 8'(HIGH_WATER);
    end
  end

  // Every pair above HIGH_WATER also means that no quad is held back for lack
  // of slots, since sus_ready only falls for slots far below it.
  assign refill_start   = !refill_active && !link_flush && pairs_above == 4'b1111 && read != retire;
  assign refill_groups  = group_mask(refill_ray[HDR_LINK_LSB-1:HDR_MASK_LSB]);

  assign data_group  = {responses == 2'd1, refill_half};
  assign rfw_take    = (rfw_valid & rfw_ready) != 4'b0000;
  assign data_step   = refill_active && !refill_abandon && link_rsp_valid && slot_valid
                       && !responses[1] && rfw_valid == 4'b0000;
  assign header_step = refill_active && !refill_abandon && link_rsp_valid && responses == 2'd2;
  assign rfw_load    = data_step;

  assign link_rsp_ready = header_step || (data_step && refill_half);

  assign hrw_take    = (hrw_valid & hrw_ready) != 4'b0000;
  assign hrw_load    = refill_active && !refill_abandon && responses == 2'd3 && !hrw_done && hrw_valid == 4'b0000;
  assign insert_load = refill_active && !refill_abandon && hrw_done && settle == '0 && rfw_valid == 4'b0000
                       && !refill_insert_valid;
  assign refill_free = refill_active && refill_abandon && slot_valid && settle == '0 && rfw_valid == 4'b0000
                       && !retire_ray;

  // REFILL CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_active    <= 1'b0;
      refill_abandon   <= 1'b0;
      reads_left       <= 2'd0;
      responses        <= 2'd0;
      refill_half      <= 1'b0;
      slot_valid       <= 1'b0;
      refill_alloc_req <= 1'b0;
      hrw_done         <= 1'b0;
      read             <= '0;
      done             <= '0;
    end else begin
      if (refill_start) begin
        refill_active    <= 1'b1;
        refill_abandon   <= 1'b0;
        reads_left       <= 2'd3;
        responses        <= 2'd0;
        refill_half      <= 1'b0;
        slot_valid       <= 1'b0;
        refill_alloc_req <= 1'b1;
        hrw_done         <= 1'b0;
        read             <= read + 1'b1;
      end

      if (refill_read_load) begin
        reads_left <= reads_left - 2'd1;
      end

      if (refill_alloc_grant) begin
        refill_alloc_req <= 1'b0;
        slot_valid       <= 1'b1;
      end

      if (header_step) begin
        responses <= 2'd3;
      end

      if (data_step) begin
        refill_half <= !refill_half;
        if (refill_half) begin
          responses <= responses + 2'd1;
        end
      end

      if (hrw_take) begin
        hrw_done <= 1'b1;
      end

      if (refill_insert_valid && refill_insert_ready) begin
        refill_active <= 1'b0;
        done          <= done + 1'b1;
      end

      // A memory reset before every response is in abandons the refill, which
      // gives back its slot once its bank writes have landed.
      if (link_flush && refill_active && !refill_abandon && responses != 2'd3) begin
        refill_abandon <= 1'b1;
        reads_left     <= 2'd0;
        read           <= done;
      end

      if (refill_free) begin
        refill_active  <= 1'b0;
        refill_abandon <= 1'b0;
        slot_valid     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_start) begin
      refill_line <= spill_base + 25'(read[RING_BITS-1:0]);
    end
    if (refill_alloc_grant) begin
      refill_slot <= refill_alloc_slot;
    end
    if (header_step) begin
      refill_ray <= {link_rsp_data[47:32], link_rsp_data[HDR_MASK_LSB-1:0]};
    end
  end

  // A refill write may wait in the pair for up to AGED_CYCLES, so the insert
  // and the free of an abandoned slot wait until it has surely landed.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else if (rfw_load || rfw_valid != 4'b0000) begin
      settle <= SETTLE_BITS'(SETTLE_CYCLES);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  // REFILL BANK WRITES
  logic         rfw_bank_bit;
  logic [7:0]   rfw_word_bits;
  logic [127:0] rfw_data_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      rfw_valid <= 4'b0000;
    end else if (rfw_load) begin
      rfw_valid <= 4'b0001 << refill_slot[8:7];
    end else if (rfw_take) begin
      rfw_valid <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (rfw_load) begin
      rfw_bank_bit  <= data_group[0];
      rfw_word_bits <= {refill_slot[6:0], data_group[1]};
      rfw_data_bits <= refill_half ? link_rsp_data[255:128] : link_rsp_data[127:0];
    end
  end

  assign rfw_bank = {4{rfw_bank_bit}};
  assign rfw_word = {4{rfw_word_bits}};
  assign rfw_data = {4{rfw_data_bits}};

  // REFILL HEADER WRITE
  logic [6:0]  hrw_index_bits;
  logic [63:0] hrw_data_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      hrw_valid <= 4'b0000;
    end else if (hrw_load) begin
      hrw_valid <= 4'b0001 << refill_slot[8:7];
    end else if (hrw_take) begin
      hrw_valid <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (hrw_load) begin
      hrw_index_bits <= refill_slot[6:0];
      hrw_data_bits  <= 64'(refill_ray);
    end
  end

  assign hrw_index = {4{hrw_index_bits}};
  assign hrw_data  = {4{hrw_data_bits}};

  // REFILL INSERT
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_insert_valid <= 1'b0;
    end else if (insert_load) begin
      refill_insert_valid <= 1'b1;
    end else if (refill_insert_ready) begin
      refill_insert_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_load) begin
      refill_insert_slot   <= refill_slot;
      refill_insert_shader <= refill_ray[HDR_WAVE_LSB-1:HDR_SHADER_LSB];
      refill_insert_groups <= refill_groups;
    end
  end

  // LINK REQUESTS
  // The request FIFO sits beside this unit, so requests go to it unregistered.
  // Refill reads go ahead of spill beats, and only write beats carry data.
  logic refill_reading;

  assign refill_reading   = refill_active && !refill_abandon && reads_left != 2'd0;
  assign refill_read_load = refill_reading && !link_flush && link_req_ready;
  assign spill_last_beat  = spill_beat == 2'd2;
  assign spill_beat_load  = send_state == SEND_BEATS && !refill_reading && !link_flush && link_req_ready;

  assign link_req_valid  = !link_flush && (refill_reading || send_state == SEND_BEATS);
  assign link_req_write  = !refill_reading;
  assign link_req_header = !refill_reading && spill_last_beat;
  assign link_req_addr   = refill_reading ? {refill_line, reads_left == 2'd1, reads_left == 2'd2} : {spill_line, spill_beat};

  always_comb begin
    case (spill_beat)
      2'd0:    link_req_data = {spill_group[1], spill_group[0]};
      2'd1:    link_req_data = {spill_group[3], spill_group[2]};
      default: link_req_data = {192'd0, 16'd0, spill_ray[HDR_LINK_LSB-1:HDR_MASK_LSB], 3'd0, spill_ray[HDR_MASK_LSB-1:0]};
    endcase
  end

  // RING IDLE
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_idle <= 1'b0;
    end else begin
      ring_idle <= retire == done && queue_empty && send_state == SEND_IDLE && !pop_req_valid && !pop_busy
                   && !refill_active;
    end
  end

endmodule
