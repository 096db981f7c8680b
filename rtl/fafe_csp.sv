// Ray-continuation state pool of one streaming multiprocessor.
module fafe_csp
  import csp_pkg::*;
#(
  parameter int NUM_BINS = 16
) (
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          clk_mem,
  input  logic          rst_core_n,
  input  logic          rst_mem_n,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // SUSPEND
  input  logic          sus_valid,
  output logic          sus_ready,
  input  logic [511:0]  sus_data,
  input  logic [3:0]    sus_lane_valid,
  input  logic [2:0]    sus_quad,
  input  logic          sus_first,
  input  logic          sus_last,
  input  logic [7:0]    sus_wave,
  input  logic [15:0]   sus_mask,
  input  logic          sus_config,

  // SLOT RESPONSE
  output logic          sus_slot_valid,
  output logic [7:0]    sus_slot_wave,
  output logic [2:0]    sus_slot_quad,
  output logic [3:0]    sus_slot_lane_valid,
  output logic [35:0]   sus_slot_id,

  // RESUME WAVE HEADER
  output logic          res_wave_valid,
  input  logic          res_wave_ready,
  output logic [15:0]   res_wave_shader,
  output logic [5:0]    res_wave_count,
  output logic [3:0]    res_wave_groups,

  // RESUME DATA
  output logic          res_valid,
  input  logic          res_ready,
  output logic [511:0]  res_data,
  output logic [3:0]    res_lane_valid,
  output logic [1:0]    res_group,
  output logic          res_last,
  output logic [31:0]   res_origin_wave,
  output logic [19:0]   res_origin_lane,

  // NOTIFICATION
  input  logic          ntf_valid,
  output logic          ntf_ready,
  input  logic [31:0]   ntf_data,

  // SPILL REQUEST
  output logic          spl_req_valid,
  input  logic          spl_req_ready,
  output logic          spl_req_write,
  output logic [31:0]   spl_req_addr,
  output logic [255:0]  spl_req_data,
  output logic [31:0]   spl_req_mask,

  // SPILL RESPONSE
  input  logic          spl_rsp_valid,
  output logic          spl_rsp_ready,
  input  logic [255:0]  spl_rsp_data
);

  // Chains are stitched after synthesis; the RTL only reserves the ports.
  assign scan_out = '0;

  // RESETS
  logic rst_n;                                     // clk_core domain

  csp_reset_sync u_core_reset (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_n_in  (rst_core_n),
    .rst_n_out (rst_n)
  );

  // CONFIGURATION
  logic                 config_valid;
  logic [1:0]           config_select;
  logic [31:0]          config_value;
  logic [15:0]          hash_key;
  logic [1:0]           hash_shift;
  logic [15:0]          age_limit;
  logic [31:7]          spill_base;
  logic                 spill_base_pending;
  logic                 ring_idle;

  // SUSPEND BEATS
  logic                 beat_valid;
  logic                 beat_ready;
  logic [3:0]           beat_lane_valid;
  logic [2:0]           beat_quad;
  logic [1:0]           beat_group;
  logic                 beat_quad_first;
  logic                 beat_quad_last;
  logic [7:0]           beat_wave;
  logic [15:0]          beat_mask;
  logic [511:0]         beat_data;
  logic                 accept_ok;
  logic                 ring_full;

  // SLOTTED BEATS
  logic                 slotted_valid;
  logic                 slotted_ready;
  logic [3:0]           slotted_lane_valid;
  logic [1:0]           slotted_rotation;
  logic [1:0]           slotted_group;
  logic                 slotted_quad_last;
  logic [3:0][6:0]      slotted_index;             // by lane
  logic [511:0]         slotted_data;

  // PAIR WRITE PORTS
  logic [3:0]           wr_valid;
  logic [3:0]           wr_bank;
  logic [3:0][7:0]      wr_word;
  logic [3:0][127:0]    wr_data;
  logic [3:0]           wr_quad_last;
  logic [3:0][1:0]      wr_credit;
  logic [3:0]           quad_done;

  logic [3:0]           rfw_valid;
  logic [3:0]           rfw_ready;
  logic [3:0]           rfw_bank;
  logic [3:0][7:0]      rfw_word;
  logic [3:0][127:0]    rfw_data;

  // PAIR READ PORTS
  logic [3:0]           rr_valid;
  logic [3:0]           rr_bank;
  logic [3:0][7:0]      rr_word;
  logic                 rr_all_live;
  logic [3:0]           rd_valid;
  logic [3:0][127:0]    rd_data;

  logic [3:0]           srd_valid;
  logic [3:0]           srd_ready;
  logic [3:0]           srd_bank;
  logic [3:0][7:0]      srd_word;
  logic [3:0]           srd_data_valid;
  logic [3:0][127:0]    srd_data;

  // HEADER PORTS
  logic [3:0]           hinit_valid;
  logic [3:0]           hinit_ready;
  logic [3:0][6:0]      hinit_index;
  logic [3:0][63:0]     hinit_data;

  logic [3:0]           hgw_valid;                 // gather writes
  logic [3:0]           hgw_ready;
  logic [3:0][6:0]      hgw_index;
  logic [3:0][63:0]     hgw_data;
  logic [3:0][63:0]     hgw_mask;

  logic [3:0]           hrw_valid;                 // refill writes
  logic [3:0]           hrw_ready;
  logic [3:0][6:0]      hrw_index;
  logic [3:0][63:0]     hrw_data;

  logic [3:0]           hgr_valid;                 // gather reads
  logic [3:0]           hgr_ready;
  logic [3:0][6:0]      hgr_index;
  logic [3:0]           hgr_data_valid;
  logic [3:0][63:0]     hgr_data;

  logic [3:0]           hwr_valid;                 // walker reads
  logic [3:0]           hwr_ready;
  logic [3:0][6:0]      hwr_index;
  logic [3:0]           hwr_data_valid;
  logic [3:0][63:0]     hwr_data;

  // SLOT STATE AND FREES
  logic [8:0]           state_query_slot;
  slot_state_t          state_query;
  logic                 state_set_ready;
  logic [8:0]           state_set_slot;
  logic [3:0][7:0]      free_count;
  logic [3:0]           res_free_valid;
  logic [3:0][6:0]      res_free_index;
  logic                 spill_free_valid;
  logic [8:0]           spill_free_slot;
  logic                 refill_alloc_req;
  logic                 refill_alloc_grant;
  logic [8:0]           refill_alloc_slot;

  // NOTIFICATIONS
  logic                 note_valid;
  logic                 note_ready;
  logic [8:0]           note_slot;
  logic [15:0]          note_shader;

  // GATHER AND SPILL
  logic                 refill_insert_valid;
  logic                 refill_insert_ready;
  logic [8:0]           refill_insert_slot;
  logic [15:0]          refill_insert_shader;
  logic [3:0]           refill_insert_groups;
  logic                 pop_req_valid;
  logic                 pop_req_ready;
  logic [1:0]           pop_req_pair;
  logic                 pop_valid;
  logic [8:0]           pop_slot;
  logic [63:0]          pop_header;
  logic                 pop_empty;                 // the pop found no ray in that pair
  logic [3:0]           ready_rays;                // some ready ray sits in a list of pair p

  // GATHER AND RESUME
  logic                 wave_valid;
  logic [15:0]          wave_shader;
  logic [$clog2(NUM_BINS)-1:0] wave_bin;
  logic [3:0][6:0]      wave_head;
  logic [3:0][3:0]      wave_take;                 // rays taken from each pair list, 0..8
  logic [3:0]           wave_more;                 // the list keeps rays after the taken ones
  logic                 wave_credit;
  logic [3:0]           head_valid;                // new list head after a walk, per pair
  logic [3:0][$clog2(NUM_BINS)-1:0] head_bin;
  logic [3:0][6:0]      head_index;

  // SPILL LINK
  logic                 link_req_valid;
  logic                 link_req_ready;
  logic                 link_req_write;
  logic [31:5]          link_req_addr;
  logic [255:0]         link_req_data;
  logic                 link_req_header;           // header beat: byte mask 0x000000FF
  logic                 link_rsp_valid;
  logic                 link_rsp_ready;
  logic [255:0]         link_rsp_data;
  logic                 link_ack_valid;            // one write beat handshaked on the memory side
  logic                 link_flush;                // either reset in effect: FIFOs held empty

  // SUSPEND INPUT
  csp_suspend_in u_suspend_in (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .sus_valid        (sus_valid),
    .sus_ready        (sus_ready),
    .sus_data         (sus_data),
    .sus_lane_valid   (sus_lane_valid),
    .sus_quad         (sus_quad),
    .sus_first        (sus_first),
    .sus_last         (sus_last),
    .sus_wave         (sus_wave),
    .sus_mask         (sus_mask),
    .sus_config       (sus_config),
    .accept_ok        (accept_ok),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_lane_valid  (beat_lane_valid),
    .beat_quad        (beat_quad),
    .beat_group       (beat_group),
    .beat_quad_first  (beat_quad_first),
    .beat_quad_last   (beat_quad_last),
    .beat_wave        (beat_wave),
    .beat_mask        (beat_mask),
    .beat_data        (beat_data),
    .config_valid     (config_valid),
    .config_select    (config_select),
    .config_value     (config_value)
  );

  csp_config u_config (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .config_valid       (config_valid),
    .config_select      (config_select),
    .config_value       (config_value),
    .ring_idle          (ring_idle),
    .hash_key           (hash_key),
    .hash_shift         (hash_shift),
    .age_limit          (age_limit),
    .spill_base         (spill_base),
    .spill_base_pending (spill_base_pending)
  );

  // ALLOCATOR
  csp_allocator u_allocator (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_lane_valid     (beat_lane_valid),
    .beat_quad           (beat_quad),
    .beat_group          (beat_group),
    .beat_quad_first     (beat_quad_first),
    .beat_quad_last      (beat_quad_last),
    .beat_wave           (beat_wave),
    .beat_mask           (beat_mask),
    .beat_data           (beat_data),
    .accept_ok           (accept_ok),
    .slotted_valid       (slotted_valid),
    .slotted_ready       (slotted_ready),
    .slotted_lane_valid  (slotted_lane_valid),
    .slotted_rotation    (slotted_rotation),
    .slotted_group       (slotted_group),
    .slotted_quad_last   (slotted_quad_last),
    .slotted_index       (slotted_index),
    .slotted_data        (slotted_data),
    .hinit_valid         (hinit_valid),
    .hinit_ready         (hinit_ready),
    .hinit_index         (hinit_index),
    .hinit_data          (hinit_data),
    .quad_done           (quad_done),
    .sus_slot_valid      (sus_slot_valid),
    .sus_slot_wave       (sus_slot_wave),
    .sus_slot_quad       (sus_slot_quad),
    .sus_slot_lane_valid (sus_slot_lane_valid),
    .sus_slot_id         (sus_slot_id),
    .state_query_slot    (state_query_slot),
    .state_query         (state_query),
    .state_set_ready     (state_set_ready),
    .state_set_slot      (state_set_slot),
    .free_count          (free_count),
    .res_free_valid      (res_free_valid),
    .res_free_index      (res_free_index),
    .spill_free_valid    (spill_free_valid),
    .spill_free_slot     (spill_free_slot),
    .refill_alloc_req    (refill_alloc_req),
    .refill_alloc_grant  (refill_alloc_grant),
    .refill_alloc_slot   (refill_alloc_slot)
  );

  csp_suspend_xbar u_suspend_xbar (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .slotted_valid      (slotted_valid),
    .slotted_ready      (slotted_ready),
    .slotted_lane_valid (slotted_lane_valid),
    .slotted_rotation   (slotted_rotation),
    .slotted_group      (slotted_group),
    .slotted_quad_last  (slotted_quad_last),
    .slotted_index      (slotted_index),
    .slotted_data       (slotted_data),
    .wr_valid           (wr_valid),
    .wr_bank            (wr_bank),
    .wr_word            (wr_word),
    .wr_data            (wr_data),
    .wr_quad_last       (wr_quad_last),
    .wr_credit          (wr_credit)
  );

  // BANK PAIRS AND HEADER MACROS
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    csp_pair u_pair (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .wr_valid       (wr_valid[p]),
      .wr_bank        (wr_bank[p]),
      .wr_word        (wr_word[p]),
      .wr_data        (wr_data[p]),
      .wr_quad_last   (wr_quad_last[p]),
      .wr_credit      (wr_credit[p]),
      .quad_done      (quad_done[p]),
      .rfw_valid      (rfw_valid[p]),
      .rfw_ready      (rfw_ready[p]),
      .rfw_bank       (rfw_bank[p]),
      .rfw_word       (rfw_word[p]),
      .rfw_data       (rfw_data[p]),
      .rr_valid       (rr_valid[p]),
      .rr_bank        (rr_bank[p]),
      .rr_word        (rr_word[p]),
      .rr_all_live    (rr_all_live),
      .rd_valid       (rd_valid[p]),
      .rd_data        (rd_data[p]),
      .srd_valid      (srd_valid[p]),
      .srd_ready      (srd_ready[p]),
      .srd_bank       (srd_bank[p]),
      .srd_word       (srd_word[p]),
      .srd_data_valid (srd_data_valid[p]),
      .srd_data       (srd_data[p])
    );

    csp_header_port u_header (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .hinit_valid    (hinit_valid[p]),
      .hinit_ready    (hinit_ready[p]),
      .hinit_index    (hinit_index[p]),
      .hinit_data     (hinit_data[p]),
      .hgw_valid      (hgw_valid[p]),
      .hgw_ready      (hgw_ready[p]),
      .hgw_index      (hgw_index[p]),
      .hgw_data       (hgw_data[p]),
      .hgw_mask       (hgw_mask[p]),
      .hrw_valid      (hrw_valid[p]),
      .hrw_ready      (hrw_ready[p]),
      .hrw_index      (hrw_index[p]),
      .hrw_data       (hrw_data[p]),
      .hgr_valid      (hgr_valid[p]),
      .hgr_ready      (hgr_ready[p]),
      .hgr_index      (hgr_index[p]),
      .hgr_data_valid (hgr_data_valid[p]),
      .hgr_data       (hgr_data[p]),
      .hwr_valid      (hwr_valid[p]),
      .hwr_ready      (hwr_ready[p]),
      .hwr_index      (hwr_index[p]),
      .hwr_data_valid (hwr_data_valid[p]),
      .hwr_data       (hwr_data[p])
    );
  end

  // NOTIFICATION AND GATHER
  csp_notify_in u_notify_in (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .ntf_valid   (ntf_valid),
    .ntf_ready   (ntf_ready),
    .ntf_data    (ntf_data),
    .note_valid  (note_valid),
    .note_ready  (note_ready),
    .note_slot   (note_slot),
    .note_shader (note_shader)
  );

  csp_gather #(.NUM_BINS(NUM_BINS)) u_gather (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .hash_key             (hash_key),
    .hash_shift           (hash_shift),
    .age_limit            (age_limit),
    .pool_stuck           (ring_full && !accept_ok),
    .note_valid           (note_valid),
    .note_ready           (note_ready),
    .note_slot            (note_slot),
    .note_shader          (note_shader),
    .refill_insert_valid  (refill_insert_valid),
    .refill_insert_ready  (refill_insert_ready),
    .refill_insert_slot   (refill_insert_slot),
    .refill_insert_shader (refill_insert_shader),
    .pop_req_valid        (pop_req_valid),
    .pop_req_ready        (pop_req_ready),
    .pop_req_pair         (pop_req_pair),
    .pop_valid            (pop_valid),
    .pop_slot             (pop_slot),
    .pop_header           (pop_header),
    .pop_empty            (pop_empty),
    .ready_rays           (ready_rays),
    .state_query_slot     (state_query_slot),
    .state_query          (state_query),
    .state_set_ready      (state_set_ready),
    .state_set_slot       (state_set_slot),
    .hgw_valid            (hgw_valid),
    .hgw_ready            (hgw_ready),
    .hgw_index            (hgw_index),
    .hgw_data             (hgw_data),
    .hgw_mask             (hgw_mask),
    .hgr_valid            (hgr_valid),
    .hgr_ready            (hgr_ready),
    .hgr_index            (hgr_index),
    .hgr_data_valid       (hgr_data_valid),
    .hgr_data             (hgr_data),
    .wave_valid           (wave_valid),
    .wave_shader          (wave_shader),
    .wave_bin             (wave_bin),
    .wave_head            (wave_head),
    .wave_take            (wave_take),
    .wave_more            (wave_more),
    .wave_credit          (wave_credit),
    .head_valid           (head_valid),
    .head_bin             (head_bin),
    .head_index           (head_index)
  );

  // RESUME
  csp_resume #(.NUM_BINS(NUM_BINS)) u_resume (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .wave_valid      (wave_valid),
    .wave_shader     (wave_shader),
    .wave_bin        (wave_bin),
    .wave_head       (wave_head),
    .wave_take       (wave_take),
    .wave_more       (wave_more),
    .wave_credit     (wave_credit),
    .head_valid      (head_valid),
    .head_bin        (head_bin),
    .head_index      (head_index),
    .hwr_valid       (hwr_valid),
    .hwr_ready       (hwr_ready),
    .hwr_index       (hwr_index),
    .hwr_data_valid  (hwr_data_valid),
    .hwr_data        (hwr_data),
    .rr_valid        (rr_valid),
    .rr_bank         (rr_bank),
    .rr_word         (rr_word),
    .rr_all_live     (rr_all_live),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .res_free_valid  (res_free_valid),
    .res_free_index  (res_free_index),
    .res_wave_valid  (res_wave_valid),
    .res_wave_ready  (res_wave_ready),
    .res_wave_shader (res_wave_shader),
    .res_wave_count  (res_wave_count),
    .res_wave_groups (res_wave_groups),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_lane_valid  (res_lane_valid),
    .res_group       (res_group),
    .res_last        (res_last),
    .res_origin_wave (res_origin_wave),
    .res_origin_lane (res_origin_lane)
  );

  // SPILL ENGINE
  csp_spill u_spill (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .spill_base           (spill_base),
    .ring_idle            (ring_idle),
    .ring_full            (ring_full),
    .free_count           (free_count),
    .ready_rays           (ready_rays),
    .pop_req_valid        (pop_req_valid),
    .pop_req_ready        (pop_req_ready),
    .pop_req_pair         (pop_req_pair),
    .pop_valid            (pop_valid),
    .pop_slot             (pop_slot),
    .pop_header           (pop_header),
    .pop_empty            (pop_empty),
    .srd_valid            (srd_valid),
    .srd_ready            (srd_ready),
    .srd_bank             (srd_bank),
    .srd_word             (srd_word),
    .srd_data_valid       (srd_data_valid),
    .srd_data             (srd_data),
    .rfw_valid            (rfw_valid),
    .rfw_ready            (rfw_ready),
    .rfw_bank             (rfw_bank),
    .rfw_word             (rfw_word),
    .rfw_data             (rfw_data),
    .hrw_valid            (hrw_valid),
    .hrw_ready            (hrw_ready),
    .hrw_index            (hrw_index),
    .hrw_data             (hrw_data),
    .spill_free_valid     (spill_free_valid),
    .spill_free_slot      (spill_free_slot),
    .refill_alloc_req     (refill_alloc_req),
    .refill_alloc_grant   (refill_alloc_grant),
    .refill_alloc_slot    (refill_alloc_slot),
    .refill_insert_valid  (refill_insert_valid),
    .refill_insert_ready  (refill_insert_ready),
    .refill_insert_slot   (refill_insert_slot),
    .refill_insert_shader (refill_insert_shader),
    .refill_insert_groups (refill_insert_groups),
    .link_req_valid       (link_req_valid),
    .link_req_ready       (link_req_ready),
    .link_req_write       (link_req_write),
    .link_req_addr        (link_req_addr),
    .link_req_data        (link_req_data),
    .link_req_header      (link_req_header),
    .link_rsp_valid       (link_rsp_valid),
    .link_rsp_ready       (link_rsp_ready),
    .link_rsp_data        (link_rsp_data),
    .link_ack_valid       (link_ack_valid),
    .link_flush           (link_flush)
  );

  csp_spill_link u_spill_link (
    .clk_core       (clk_core),
    .clk_mem        (clk_mem),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_rst_n     (rst_n),
    .link_req_valid (link_req_valid),
    .link_req_ready (link_req_ready),
    .link_req_write (link_req_write),
    .link_req_addr  (link_req_addr),
    .link_req_data  (link_req_data),
    .link_req_header (link_req_header),
    .link_rsp_valid (link_rsp_valid),
    .link_rsp_ready (link_rsp_ready),
    .link_rsp_data  (link_rsp_data),
    .link_ack_valid (link_ack_valid),
    .link_flush     (link_flush),
    .spl_req_valid  (spl_req_valid),
    .spl_req_ready  (spl_req_ready),
    .spl_req_write  (spl_req_write),
    .spl_req_addr   (spl_req_addr),
    .spl_req_data   (spl_req_data),
    .spl_req_mask   (spl_req_mask),
    .spl_rsp_valid  (spl_rsp_valid),
    .spl_rsp_ready  (spl_rsp_ready),
    .spl_rsp_data   (spl_rsp_data)
  );

endmodule
