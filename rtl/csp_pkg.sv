// Shared sizes, header layout and slot states of the continuation state pool.
package csp_pkg;

  // POOL SIZES
  localparam int PAIRS       = 4;
  localparam int INDEX_BITS  = 7;                  // slot index within a pair
  localparam int SLOT_BITS   = 9;                  // {pair, index}
  localparam int SLOTS       = 512;
  localparam int WAVE_BITS   = 8;
  localparam int LANE_BITS   = 5;
  localparam int SHADER_BITS = 16;
  localparam int MASK_BITS   = 16;
  localparam int LANE_DATA   = 128;                // four 32-bit registers
  localparam int BEAT_DATA   = 512;
  localparam int WORD_BITS   = 8;                  // bank word {index, group[1]}

  // HEADER WORD
  localparam int HDR_SHADER_LSB = 0;
  localparam int HDR_WAVE_LSB   = 16;
  localparam int HDR_LANE_LSB   = 24;
  localparam int HDR_MASK_LSB   = 29;
  localparam int HDR_LINK_LSB   = 45;

  // SLOT STATES
  typedef enum logic [1:0] {
    SLOT_FREE    = 2'd0,
    SLOT_FILLING = 2'd1,
    SLOT_WAITING = 2'd2,
    SLOT_TAKEN   = 2'd3                            // ready, issued, spilling or refilling
  } slot_state_t;

  // SPILL RING
  localparam int RING_BITS   = 10;                 // 1024 entries of 128 bytes
  localparam int LOW_WATER   = 16;
  localparam int HIGH_WATER  = 32;
  localparam int AGED_CYCLES = 32;                 // spill or refill bank access bound

  function automatic logic [3:0] group_mask(input logic [MASK_BITS-1:0] mask);
    logic [3:0] groups;
    for (int g = 0; g < 4; g++) begin
      groups[g] = |mask[4*g +: 4];
    end
    if (groups == 4'b0000) begin
      groups = 4'b0001;
    end
    return groups;
  endfunction

endpackage
