// Bank pair of the state pool with its port arbitration, write queue and read capture.
module csp_pair
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SUSPEND WRITES
  input  logic         wr_valid,
  input  logic         wr_bank,
  input  logic [7:0]   wr_word,
  input  logic [127:0] wr_data,
  input  logic         wr_quad_last,
  output logic [1:0]   wr_credit,
  output logic         quad_done,

  // REFILL WRITES
  input  logic         rfw_valid,
  output logic         rfw_ready,
  input  logic         rfw_bank,
  input  logic [7:0]   rfw_word,
  input  logic [127:0] rfw_data,

  // RESUME READS
  input  logic         rr_valid,
  input  logic         rr_bank,
  input  logic [7:0]   rr_word,
  input  logic         rr_all_live,
  output logic         rd_valid,
  output logic [127:0] rd_data,

  // SPILL READS
  input  logic         srd_valid,
  output logic         srd_ready,
  input  logic         srd_bank,
  input  logic [7:0]   srd_word,
  output logic         srd_data_valid,
  output logic [127:0] srd_data
);

  localparam int WRITE_QUEUE  = 5;
  localparam int RESUME_READS = 8;
  localparam int AGE_BITS     = $clog2(AGED_CYCLES) + 1;

  typedef struct packed {
    logic [7:0]   word;
    logic [127:0] data;
  } write_t;

  function automatic logic [2:0] queue_step(input logic [2:0] index, input logic [1:0] count);
    logic [3:0] sum;
    sum = 4'(index) + 4'(count);
    if (sum >= 4'(WRITE_QUEUE)) begin
      sum = sum - 4'(WRITE_QUEUE);
    end
    return 3'(sum);
  endfunction

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // WRITE QUEUE
  // Entries sit behind their own clock gates, so they need no load mux. The xbar
  // sends a write only with a credit, so a write never meets a full queue.
  // Five entries: a credit spent by the xbar in cycle t can be spent again in
  // cycle t+4 (wr_valid register, queue entry, wr_credit register, xbar
  // counter), so four keep one beat a cycle and the fifth covers the one
  // held write.
  logic [2:0]             write_head;
  logic [2:0]             write_tail;
  logic [2:0]             write_count;
  logic [WRITE_QUEUE-1:0] write_load;
  logic [WRITE_QUEUE-1:0] write_clk;
  write_t                 write_entry [WRITE_QUEUE];
  write_t                 write_next;
  logic                   write_pending;
  logic                   second_pending;
  logic                   grant_write;
  logic                   grant_second;
  logic [1:0]             write_grants;
  logic [3:0][2:0]        position;                // entries from the head on

  assign write_next.word = wr_word;
  assign write_next.data = wr_data;

  for (genvar i = 0; i < WRITE_QUEUE; i++) begin : g_write_entry
    assign write_load[i] = wr_valid && (write_tail == 3'(i));

    csp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_load[i] || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk[i])
    );

    write_t entry;

    always_ff @(posedge write_clk[i]) begin
      entry <= write_next;
    end

    assign write_entry[i] = entry;
  end

  assign write_grants = 2'(grant_write) + 2'(grant_second);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_head  <= '0;
      write_tail  <= '0;
      write_count <= '0;
    end else begin
      if (wr_valid) begin
        write_tail <= queue_step(write_tail, 2'd1);
      end
      write_head  <= position[write_grants];
      write_count <= write_count + 3'(wr_valid) - 3'(write_grants);
    end
  end

  assign write_pending  = (write_count != 3'd0);
  assign second_pending = (write_count >= 3'd2);

  write_t write_first;
  write_t write_second;

  assign write_first  = write_entry[write_head];
  assign write_second = write_entry[position[1]];

  // Bank and quad-last flags of the first two entries steer arbitration, so
  // they are kept in their own registers instead of coming through the wide
  // entry muxes. The flags of the next four positions are looked up while
  // arbitration runs, and the grant count only picks among them.
  logic [WRITE_QUEUE-1:0] write_banks;
  logic [WRITE_QUEUE-1:0] write_lasts;
  logic [3:0]             position_bank;
  logic [3:0]             position_last;
  logic                   head_bank;
  logic                   head_last;
  logic                   second_bank;
  logic                   second_last;

  for (genvar k = 0; k < 4; k++) begin : g_position
    logic arriving;

    assign position[k] = queue_step(write_head, 2'(k));
    assign arriving    = wr_valid && (write_tail == position[k]);

    assign position_bank[k] = arriving ? wr_bank : write_banks[position[k]];
    assign position_last[k] = arriving ? wr_quad_last : write_lasts[position[k]];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITE_QUEUE; i++) begin
      if (write_load[i]) begin
        write_banks[i] <= wr_bank;
        write_lasts[i] <= wr_quad_last;
      end
    end
    head_bank   <= position_bank[write_grants];
    head_last   <= position_last[write_grants];
    second_bank <= position_bank[write_grants + 2'd1];
    second_last <= position_last[write_grants + 2'd1];
  end

  // RESUME READ QUEUE
  // A shift queue, so the head is always entry 0 and the arbiter reads it
  // straight from flops.
  logic [3:0]              read_count;
  logic [RESUME_READS-1:0] read_bank;
  logic [RESUME_READS-1:0] read_live;               // the read's wave is all-live
  logic [7:0]              read_word [RESUME_READS];
  logic                    read_pending;
  logic                    grant_read;
  logic [3:0]              read_slot;

  assign read_slot = read_count - 4'(grant_read);

  for (genvar i = 0; i < RESUME_READS; i++) begin : g_read_entry
    logic       shift_bank;
    logic       shift_live;
    logic [7:0] shift_word;

    if (i == RESUME_READS - 1) begin : g_last
      assign shift_bank = 1'b0;
      assign shift_live = 1'b0;
      assign shift_word = '0;
    end else begin : g_inner
      assign shift_bank = read_bank[i+1];
      assign shift_live = read_live[i+1];
      assign shift_word = read_word[i+1];
    end

    always_ff @(posedge clk) begin
      if (rr_valid && (read_slot == 4'(i))) begin
        read_bank[i] <= rr_bank;
        read_live[i] <= rr_all_live;
        read_word[i] <= rr_word;
      end else if (grant_read) begin
        read_bank[i] <= shift_bank;
        read_live[i] <= shift_live;
        read_word[i] <= shift_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 4'(rr_valid) - 4'(grant_read);
    end
  end

  assign read_pending = (read_count != 4'd0);

  // The head read's flag steers arbitration. The queue has no reset, so the
  // flag is qualified to keep it known after reset.
  logic read_all_live;

  assign read_all_live = read_pending && read_live[0];

  // REFILL WRITE BUFFER
  logic           refill_valid;
  logic           refill_bank;
  logic [7:0]     refill_word;
  logic [127:0]   refill_data;
  logic           refill_load;
  logic           refill_clk;
  logic [AGE_BITS-1:0] refill_age;
  logic           refill_aged;              // registered, off the bank grant path
  logic           grant_refill;

  assign rfw_ready   = !refill_valid;
  assign refill_load = rfw_valid && !refill_valid;

  csp_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_load || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_bank <= rfw_bank;
    refill_word <= rfw_word;
    refill_data <= rfw_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      refill_valid <= 1'b0;
      refill_age   <= '0;
      refill_aged  <= 1'b0;
    end else begin
      refill_valid <= (refill_valid && !grant_refill) || refill_load;
      if (!refill_valid || grant_refill) begin
        refill_age  <= '0;
        refill_aged <= 1'b0;
      end else if (!refill_aged) begin
        refill_age  <= refill_age + 1'b1;
        refill_aged <= (refill_age == AGE_BITS'(AGED_CYCLES - 1));
      end
    end
  end

  // SPILL READ REQUEST
  logic                spill_valid;
  logic                spill_bank;
  logic [7:0]          spill_word;
  logic [AGE_BITS-1:0] spill_age;
  logic                spill_aged;
  logic                grant_spill;

  assign srd_ready  = !spill_valid;

  always_ff @(posedge clk) begin
    if (srd_valid && !spill_valid) begin
      spill_bank <= srd_bank;
      spill_word <= srd_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      spill_valid <= 1'b0;
      spill_age   <= '0;
      spill_aged  <= 1'b0;
    end else begin
      spill_valid <= (spill_valid && !grant_spill) || (srd_valid && !spill_valid);
      if (!spill_valid || grant_spill) begin
        spill_age  <= '0;
        spill_aged <= 1'b0;
      end else if (!spill_aged) begin
        spill_age  <= spill_age + 1'b1;
        spill_aged <= (spill_age == AGE_BITS'(AGED_CYCLES - 1));
      end
    end
  end

  // BANK ARBITRATION
  // Resume and spill reads share one capture path, so at most one of them
  // is granted in a cycle. The resume read beats the held write only while
  // the resume wave is all-live; the held write then finds the other bank
  // free on the next cycle, but the queue is one entry longer from then on.
  // The second entry therefore takes a bank that nothing else wants (in a
  // gap of the resume stream), so the queue catches up. It is skipped when
  // both entries end a quad, to keep one quad_done per cycle.
  logic [1:0] bank_taken;

  always_comb begin
    bank_taken   = 2'b00;
    grant_write  = 1'b0;
    grant_second = 1'b0;
    grant_read   = 1'b0;
    grant_refill = 1'b0;
    grant_spill  = 1'b0;

    if (refill_valid && refill_aged) begin
      grant_refill            = 1'b1;
      bank_taken[refill_bank] = 1'b1;
    end
    if (spill_valid && spill_aged && !bank_taken[spill_bank]) begin
      grant_spill            = 1'b1;
      bank_taken[spill_bank] = 1'b1;
    end

    if (read_all_live) begin
      if (read_pending && !grant_spill && !bank_taken[read_bank[0]]) begin
        grant_read              = 1'b1;
        bank_taken[read_bank[0]] = 1'b1;
      end
      if (write_pending && !bank_taken[head_bank]) begin
        grant_write                  = 1'b1;
        bank_taken[head_bank] = 1'b1;
      end
    end else begin
      if (write_pending && !bank_taken[head_bank]) begin
        grant_write                  = 1'b1;
        bank_taken[head_bank] = 1'b1;
      end
      if (read_pending && !grant_spill && !bank_taken[read_bank[0]]) begin
        grant_read               = 1'b1;
        bank_taken[read_bank[0]] = 1'b1;
      end
    end

    if (refill_valid && !grant_refill && !bank_taken[refill_bank]) begin
      grant_refill            = 1'b1;
      bank_taken[refill_bank] = 1'b1;
    end
    if (spill_valid && !grant_spill && !grant_read && !bank_taken[spill_bank]) begin
      grant_spill            = 1'b1;
      bank_taken[spill_bank] = 1'b1;
    end
    if (grant_write && second_pending && !(head_last && second_last) && !bank_taken[second_bank]) begin
      grant_second            = 1'b1;
      bank_taken[second_bank] = 1'b1;
    end
  end

  // BANKS
  // Bank 0 (u_bank_even) holds groups 0 and 2, bank 1 (u_bank_odd) groups 1 and 3.
  logic [1:0]         bank_ce;
  logic [1:0]         bank_we;
  logic [1:0][7:0]    bank_addr;
  logic [1:0][127:0]  bank_wdata;
  logic [1:0][127:0]  bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    logic use_write;
    logic use_second;
    logic use_read;
    logic use_refill;
    logic use_spill;

    assign use_write  = grant_write && (head_bank == b[0]);
    assign use_second = grant_second && (second_bank == b[0]);
    assign use_read   = grant_read && (read_bank[0] == b[0]);
    assign use_refill = grant_refill && (refill_bank == b[0]);
    assign use_spill  = grant_spill && (spill_bank == b[0]);

    assign bank_ce[b] = use_write || use_second || use_read || use_refill || use_spill;
    assign bank_we[b] = use_write || use_second || use_refill;

    // The write entry is picked by the head's bank alone, because a second
    // write only ever goes to the bank that the head does not use. This keeps
    // the late grant off the wide data select.
    write_t write_bank;

    assign write_bank    = (head_bank == b[0]) ? write_first : write_second;
    assign bank_wdata[b] = use_refill ? refill_data : write_bank.data;

    always_comb begin
      bank_addr[b] = write_bank.word;
      if (use_read) begin
        bank_addr[b] = read_word[0];
      end else if (use_refill) begin
        bank_addr[b] = refill_word;
      end else if (use_spill) begin
        bank_addr[b] = spill_word;
      end
    end
  end

  csp_bank_ram u_bank_even (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  csp_bank_ram u_bank_odd (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // WRITE COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      wr_credit <= 2'b00;
      quad_done <= 1'b0;
    end else begin
      wr_credit <= write_grants;
      quad_done <= (grant_write && head_last) || (grant_second && second_last);
    end
  end

  // READ CAPTURE AND TRANSPORT
  // The capture register takes the bank output every cycle through the parity
  // mux alone, so nothing else sits between the SRAM and a flop.
  logic         access_read;
  logic         access_spill;
  logic         access_bank;
  logic         capture_read;
  logic         capture_spill;
  logic [127:0] capture_data;
  logic [127:0] transport_data;

  always_ff @(posedge clk) begin
    access_bank    <= grant_spill ? spill_bank : read_bank[0];
    capture_data   <= access_bank ? bank_rdata[1] : bank_rdata[0];
    transport_data <= capture_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      access_read    <= 1'b0;
      access_spill   <= 1'b0;
      capture_read   <= 1'b0;
      capture_spill  <= 1'b0;
      rd_valid       <= 1'b0;
      srd_data_valid <= 1'b0;
    end else begin
      access_read    <= grant_read;
      access_spill   <= grant_spill;
      capture_read   <= access_read;
      capture_spill  <= access_spill;
      rd_valid       <= capture_read;
      srd_data_valid <= capture_spill;
    end
  end

  assign rd_data  = transport_data;
  assign srd_data = transport_data;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      assert (!(wr_valid && (write_count == 3'(WRITE_QUEUE))));
      assert (!(grant_second && head_last && second_last));
      assert (!(rr_valid && (read_count == 4'(RESUME_READS))));
      assert (!(grant_read && grant_spill));
    end
  end

endmodule
