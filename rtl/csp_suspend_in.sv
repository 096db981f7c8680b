// Suspend port registers, skid buffer and beat decode.
module csp_suspend_in
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // SUSPEND PORT
  input  logic         sus_valid,
  output logic         sus_ready,
  input  logic [511:0] sus_data,
  input  logic [3:0]   sus_lane_valid,
  input  logic [2:0]   sus_quad,
  input  logic         sus_first,
  input  logic         sus_last,
  input  logic [7:0]   sus_wave,
  input  logic [15:0]  sus_mask,
  input  logic         sus_config,
  input  logic         accept_ok,

  // DECODED BEATS
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [3:0]   beat_lane_valid,
  output logic [2:0]   beat_quad,
  output logic [1:0]   beat_group,
  output logic         beat_quad_first,
  output logic         beat_quad_last,
  output logic [7:0]   beat_wave,
  output logic [15:0]  beat_mask,
  output logic [511:0] beat_data,

  // CONFIGURATION
  output logic         config_valid,
  output logic [1:0]   config_select,
  output logic [31:0]  config_value
);

  typedef struct packed {
    logic [511:0] data;
    logic [3:0]   lanes;
    logic [2:0]   quad;
    logic         first;
    logic         last;
    logic [7:0]   wave;
    logic [15:0]  mask;
    logic         config_beat;
  } port_beat_t;

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // SKID BUFFER
  // The two entries are the port registers. sus_ready is registered, so it
  // stays high only while one more beat than the one now arriving still fits.
  port_beat_t port_beat;
  port_beat_t entry [2];
  port_beat_t head;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;
  logic       pop;

  assign port_beat.data        = sus_data;
  assign port_beat.lanes       = sus_lane_valid;
  assign port_beat.quad        = sus_quad;
  assign port_beat.first       = sus_first;
  assign port_beat.last        = sus_last;
  assign port_beat.wave        = sus_wave;
  assign port_beat.mask        = sus_mask;
  assign port_beat.config_beat = sus_config;

  assign push = sus_valid && sus_ready;

  // The port registers take the ungated clock, so they hang on the balanced
  // branch with the other port registers. They load on sus_ready, not on
  // sus_valid, to keep the late input off the enable of 1,092 flops. The entry
  // at write_pointer is free whenever sus_ready is high, so a load without a
  // beat is never seen.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    port_beat_t stored;

    always_ff @(posedge clk) begin
      if (sus_ready && (write_pointer == 1'(i))) begin
        stored <= port_beat;
      end
    end

    assign entry[i] = stored;
  end

  assign head       = entry[read_pointer];
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      sus_ready     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count     <= count_next;
      sus_ready <= accept_ok && (count_next <= 2'd1);
    end
  end

  // BEAT DECODE
  // Beats of a quad come in ascending live-group order, so each beat's group
  // is the next live group after the previous beat's.
  logic       head_valid;
  logic       in_quad;
  logic [1:0] last_group;
  logic [7:0] wave_id;
  logic [15:0] wave_mask;
  logic [3:0] groups;
  logic [3:0] candidates;
  logic [3:0] after_group;
  logic       quad_start;

  function automatic logic [3:0] groups_above(input logic [1:0] group);
    return 4'b1110 << group;
  endfunction

  assign head_valid = (count != 2'd0);
  assign beat_wave  = head.first ? head.wave : wave_id;
  assign beat_mask  = head.first ? head.mask : wave_mask;
  assign groups     = group_mask(beat_mask);
  assign quad_start = !in_quad || head.first;
  assign candidates = quad_start ? groups : (groups & groups_above(last_group));

  always_comb begin
    beat_group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (candidates[g]) begin
        beat_group = 2'(g);
      end
    end
  end

  assign after_group     = groups & groups_above(beat_group);
  assign beat_valid      = head_valid && !head.config_beat;
  assign beat_lane_valid = head.lanes;
  assign beat_quad       = head.quad;
  assign beat_quad_first = quad_start;
  assign beat_quad_last  = (after_group == 4'b0000);
  assign beat_data       = head.data;
  assign pop             = head_valid && (head.config_beat || beat_ready);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      in_quad <= 1'b0;
    end else if (beat_valid && beat_ready) begin
      in_quad <= !beat_quad_last && !head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      last_group <= beat_group;
      wave_id    <= beat_wave;
      wave_mask  <= beat_mask;
    end
  end

  // CONFIGURATION PACKETS
  assign config_valid  = head_valid && head.config_beat;
  assign config_select = head.data[1:0];
  assign config_value  = head.data[63:32];

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      assert (!(push && (count == 2'd2)));
      assert (!(sus_ready && (count == 2'd2)));
      assert (!(beat_valid && (candidates == 4'b0000)));
    end
  end

endmodule
