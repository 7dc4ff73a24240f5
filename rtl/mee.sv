// Epsomite-MEE top level
module mee #(
  parameter int ROUND_UNITS = 3
) (
  input  logic         clk,
  input  logic         ctl_clk_en,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  output logic         irq,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [7:0]   noc_awid,
  input  logic [39:0]  noc_awaddr,
  input  logic [7:0]   noc_awlen,
  input  logic [2:0]   noc_awsize,
  input  logic [1:0]   noc_awburst,
  input  logic [5:0]   noc_awuser,
  input  logic         noc_awvalid,
  output logic         noc_awready,
  input  logic [127:0] noc_wdata,
  input  logic [15:0]  noc_wstrb,
  input  logic         noc_wlast,
  input  logic         noc_wvalid,
  output logic         noc_wready,
  output logic [7:0]   noc_bid,
  output logic [1:0]   noc_bresp,
  output logic         noc_bvalid,
  input  logic         noc_bready,
  input  logic [7:0]   noc_arid,
  input  logic [39:0]  noc_araddr,
  input  logic [7:0]   noc_arlen,
  input  logic [2:0]   noc_arsize,
  input  logic [1:0]   noc_arburst,
  input  logic [5:0]   noc_aruser,
  input  logic         noc_arvalid,
  output logic         noc_arready,
  output logic [7:0]   noc_rid,
  output logic [127:0] noc_rdata,
  output logic [1:0]   noc_rresp,
  output logic         noc_rlast,
  output logic         noc_rvalid,
  input  logic         noc_rready,

  output logic [7:0]   d2d_awid,
  output logic [39:0]  d2d_awaddr,
  output logic [7:0]   d2d_awlen,
  output logic [2:0]   d2d_awsize,
  output logic [1:0]   d2d_awburst,
  output logic         d2d_awvalid,
  input  logic         d2d_awready,
  output logic [127:0] d2d_wdata,
  output logic [15:0]  d2d_wstrb,
  output logic         d2d_wlast,
  output logic         d2d_wvalid,
  input  logic         d2d_wready,
  input  logic [7:0]   d2d_bid,
  input  logic [1:0]   d2d_bresp,
  input  logic         d2d_bvalid,
  output logic         d2d_bready,
  output logic [7:0]   d2d_arid,
  output logic [39:0]  d2d_araddr,
  output logic [7:0]   d2d_arlen,
  output logic [2:0]   d2d_arsize,
  output logic [1:0]   d2d_arburst,
  output logic         d2d_arvalid,
  input  logic         d2d_arready,
  input  logic [7:0]   d2d_rid,
  input  logic [127:0] d2d_rdata,
  input  logic [1:0]   d2d_rresp,
  input  logic         d2d_rlast,
  input  logic         d2d_rvalid,
  output logic         d2d_rready,

  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready
);

  logic rst_n;
  logic ctl_clk;
  logic aes_idle;
  logic status_idle;

  // core reset pipeline
  mee_reset_pipe u_core_reset (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .rst_n    (rst_n)
  );

  // control clock
  mee_ctl_clock u_ctl_clock (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ctl_clk_en (ctl_clk_en),
    .scan_en    (scan_en),
    .ctl_clk    (ctl_clk)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // unit nets
  logic ctl_quiesce;
  logic req_queued;
  logic req_ar_valid;
  logic req_ready;
  logic req_write;
  logic req_bad;
  logic [39:0] req_addr;
  logic [5:0] req_key;
  logic [5:0] req_entry;
  logic [63:0] entry_write;
  logic nw_valid;
  logic [5:0] nw_entry;
  logic [1:0] nw_beat;
  logic [127:0] nw_data;
  logic nw_grant;
  logic nr_valid;
  logic [5:0] nr_entry;
  logic [1:0] nr_beat;
  logic nr_ack;
  logic [127:0] nr_data;
  logic [63:0] resp_done;
  logic [63:0] resp_slverr;
  logic [63:0] resp_zero;
  logic free_r_valid;
  logic [5:0] free_r_entry;
  logic free_b_valid;
  logic [5:0] free_b_entry;
  logic rq_release;
  logic wq_release;
  logic pend_empty;
  logic commit_valid;
  logic [5:0] commit_entry;
  logic [1:0] commit_kind;
  logic [33:0] commit_line;
  logic [39:0] commit_mac_addr;
  logic [5:0] commit_key;
  logic commit_sample;
  logic [33:0] match_line;
  logic match_hit;
  logic key_rd_valid;
  logic key_rd_ready;
  logic [5:0] key_rd_id;
  logic ja_valid;
  logic ja_ready;
  logic [1:0] ja_kind;
  logic ja_write;
  logic [5:0] ja_tag;
  logic [5:0] ja_key;
  logic [63:0] ja_major;
  logic [6:0] ja_minor;
  logic [33:0] ja_addr;
  logic wk_valid;
  logic wk_ready;
  logic wk_op;
  logic [39:0] wk_addr;
  logic [2:0] wk_region;
  logic [1:0] wk_way;
  logic wk_done;
  logic wk_error;
  logic wk_busy;
  logic ctl_enable;
  logic [8*28-1:0] region_base;
  logic [8*28-1:0] region_meta;
  logic [8*3-1:0] region_levels;
  logic [7:0] region_valid;
  logic [7:0] region_ready;
  logic [63:0] key_valid;
  logic event_read;
  logic event_write;
  logic event_miss;
  logic disp_idle;
  logic lookup_valid;
  logic [5:0] lookup_set;
  logic [33:0] lookup_line;
  logic lookup_write;
  logic [2:0] lookup_region;
  logic lookup_keep;
  logic lookup_hit;
  logic [1:0] lookup_way;
  logic [63:0] lookup_major;
  logic [6:0] lookup_minor;
  logic lookup_ready;
  logic maint_allow;
  logic mt_valid;
  logic mt_ready;
  logic [1:0] mt_op;
  logic [5:0] mt_set;
  logic [1:0] mt_way;
  logic [27:0] mt_tag;
  logic [511:0] mt_data;
  logic mt_dirty;
  logic mt_done;
  logic mt_hit;
  logic [1:0] mt_way_out;
  logic mt_valid_out;
  logic mt_dirty_out;
  logic [27:0] mt_tag_out;
  logic [511:0] mt_data_out;
  logic wd_ar_valid;
  logic wd_ar_ready;
  logic [39:0] wd_ar_addr;
  logic [7:0] wd_ar_len;
  logic wd_r_valid;
  logic [127:0] wd_r_data;
  logic [1:0] wd_r_resp;
  logic wd_r_last;
  logic wd_aw_valid;
  logic wd_aw_ready;
  logic [39:0] wd_aw_addr;
  logic [7:0] wd_aw_len;
  logic wd_w_valid;
  logic wd_w_ready;
  logic [127:0] wd_w_data;
  logic wd_w_last;
  logic wd_b_valid;
  logic [1:0] wd_b_resp;
  logic wh_valid;
  logic wh_ready;
  logic [127:0] wh_data;
  logic wh_last;
  logic [63:0] wh_key;
  logic wh_done;
  logic [63:0] wh_value;
  logic jb_valid;
  logic jb_ready;
  logic [1:0] jb_kind;
  logic [5:0] jb_tag;
  logic [5:0] jb_key;
  logic [63:0] jb_major;
  logic [6:0] jb_minor;
  logic [33:0] jb_addr;
  logic [ROUND_UNITS-1:0] res_valid;
  logic [ROUND_UNITS-1:0] res_port;
  logic [ROUND_UNITS*6-1:0] res_tag;
  logic [ROUND_UNITS*3-1:0] res_block;
  logic [ROUND_UNITS*128-1:0] res_data;
  logic [ROUND_UNITS*64-1:0] res_hkey;
  logic [27:0] page_line;
  logic page_busy;
  logic [8*64-1:0] region_root;
  logic root_wr_valid;
  logic [2:0] root_wr_region;
  logic [63:0] root_wr_value;
  logic init_valid;
  logic [2:0] init_region;
  logic init_accept;
  logic init_done;
  logic event_page_overflow;
  logic [27:0] overflow_page;
  logic event_node_overflow;
  logic event_meta_write_error;
  logic event_reencrypt_fail;
  logic event_fill_fail;
  logic status_stall;
  logic status_walker_busy;
  logic status_init_busy;
  logic kw_valid;
  logic kw_ready;
  logic [5:0] kw_id;
  logic [255:0] kw_data;
  logic ph_valid;
  logic ph_ready;
  logic [127:0] ph_data;
  logic ph_last;
  logic [63:0] ph_key;
  logic [6:0] ph_tag;
  logic ph_done;
  logic [63:0] ph_value;
  logic [6:0] ph_done_tag;
  logic rq_valid;
  logic [5:0] rq_entry;
  logic [33:0] rq_line;
  logic [39:0] rq_mac;
  logic rq_skip;
  logic [63:0] r_entry_ok;
  logic rq_hold;
  logic ar_sent_valid;
  logic [5:0] ar_sent_entry;
  logic r_valid;
  logic r_mac;
  logic [5:0] r_entry;
  logic [127:0] r_data;
  logic [1:0] r_resp;
  logic r_take;
  logic b_valid;
  logic b_mac;
  logic [5:0] b_entry;
  logic [1:0] b_resp;
  logic dl_valid;
  logic [5:0] dl_entry;
  logic [33:0] dl_line;
  logic dl_ready;
  logic db_valid;
  logic [127:0] db_data;
  logic db_last;
  logic db_ready;
  logic mc_valid;
  logic [5:0] mc_entry;
  logic [39:0] mc_addr;
  logic [127:0] mc_data;
  logic mc_ready;
  logic event_read_fail;
  logic event_write_error;
  logic latency_valid;
  logic [7:0] latency_value;

  mee_noc_slave u_noc_slave (
    .clk (clk),
    .rst_n (rst_n),
    .noc_awid (noc_awid),
    .noc_awaddr (noc_awaddr),
    .noc_awlen (noc_awlen),
    .noc_awsize (noc_awsize),
    .noc_awburst (noc_awburst),
    .noc_awuser (noc_awuser),
    .noc_awvalid (noc_awvalid),
    .noc_awready (noc_awready),
    .noc_wdata (noc_wdata),
    .noc_wstrb (noc_wstrb),
    .noc_wlast (noc_wlast),
    .noc_wvalid (noc_wvalid),
    .noc_wready (noc_wready),
    .noc_bid (noc_bid),
    .noc_bresp (noc_bresp),
    .noc_bvalid (noc_bvalid),
    .noc_bready (noc_bready),
    .noc_arid (noc_arid),
    .noc_araddr (noc_araddr),
    .noc_arlen (noc_arlen),
    .noc_arsize (noc_arsize),
    .noc_arburst (noc_arburst),
    .noc_aruser (noc_aruser),
    .noc_arvalid (noc_arvalid),
    .noc_arready (noc_arready),
    .noc_rid (noc_rid),
    .noc_rdata (noc_rdata),
    .noc_rresp (noc_rresp),
    .noc_rlast (noc_rlast),
    .noc_rvalid (noc_rvalid),
    .noc_rready (noc_rready),
    .ctl_quiesce (ctl_quiesce),
    .req_queued (req_queued),
    .req_ar_valid (req_ar_valid),
    .req_ready (req_ready),
    .req_write (req_write),
    .req_bad (req_bad),
    .req_addr (req_addr),
    .req_key (req_key),
    .req_entry (req_entry),
    .entry_write (entry_write),
    .nw_valid (nw_valid),
    .nw_entry (nw_entry),
    .nw_beat (nw_beat),
    .nw_data (nw_data),
    .nw_grant (nw_grant),
    .nr_valid (nr_valid),
    .nr_entry (nr_entry),
    .nr_beat (nr_beat),
    .nr_ack (nr_ack),
    .nr_data (nr_data),
    .resp_done (resp_done),
    .resp_slverr (resp_slverr),
    .resp_zero (resp_zero),
    .free_r_valid (free_r_valid),
    .free_r_entry (free_r_entry),
    .free_b_valid (free_b_valid),
    .free_b_entry (free_b_entry),
    .rq_release (rq_release),
    .wq_release (wq_release),
    .pend_empty (pend_empty)
  );

  mee_dispatch u_dispatch (
    .clk (clk),
    .rst_n (rst_n),
    .req_queued (req_queued),
    .req_ar_valid (req_ar_valid),
    .req_ready (req_ready),
    .req_write (req_write),
    .req_bad (req_bad),
    .req_addr (req_addr),
    .req_key (req_key),
    .req_entry (req_entry),
    .commit_valid (commit_valid),
    .commit_entry (commit_entry),
    .commit_kind (commit_kind),
    .commit_line (commit_line),
    .commit_mac_addr (commit_mac_addr),
    .commit_key (commit_key),
    .commit_sample (commit_sample),
    .match_line (match_line),
    .match_hit (match_hit),
    .key_rd_valid (key_rd_valid),
    .key_rd_ready (key_rd_ready),
    .key_rd_id (key_rd_id),
    .ja_valid (ja_valid),
    .ja_ready (ja_ready),
    .ja_kind (ja_kind),
    .ja_write (ja_write),
    .ja_tag (ja_tag),
    .ja_key (ja_key),
    .ja_major (ja_major),
    .ja_minor (ja_minor),
    .ja_addr (ja_addr),
    .wk_valid (wk_valid),
    .wk_ready (wk_ready),
    .wk_op (wk_op),
    .wk_addr (wk_addr),
    .wk_region (wk_region),
    .wk_way (wk_way),
    .wk_done (wk_done),
    .wk_error (wk_error),
    .wk_busy (wk_busy),
    .ctl_enable (ctl_enable),
    .region_base (region_base),
    .region_meta (region_meta),
    .region_levels (region_levels),
    .region_valid (region_valid),
    .region_ready (region_ready),
    .key_valid (key_valid),
    .event_read (event_read),
    .event_write (event_write),
    .event_miss (event_miss),
    .disp_idle (disp_idle),
    .lookup_valid (lookup_valid),
    .lookup_set (lookup_set),
    .lookup_line (lookup_line),
    .lookup_write (lookup_write),
    .lookup_region (lookup_region),
    .lookup_keep (lookup_keep),
    .lookup_hit (lookup_hit),
    .lookup_way (lookup_way),
    .lookup_major (lookup_major),
    .lookup_minor (lookup_minor),
    .lookup_ready (lookup_ready),
    .maint_allow (maint_allow)
  );

  mee_counter_cache u_counter_cache (
    .clk (clk),
    .rst_n (rst_n),
    .lookup_valid (lookup_valid),
    .lookup_set (lookup_set),
    .lookup_line (lookup_line),
    .lookup_write (lookup_write),
    .lookup_region (lookup_region),
    .lookup_keep (lookup_keep),
    .lookup_hit (lookup_hit),
    .lookup_way (lookup_way),
    .lookup_major (lookup_major),
    .lookup_minor (lookup_minor),
    .lookup_ready (lookup_ready),
    .maint_allow (maint_allow),
    .mt_valid (mt_valid),
    .mt_ready (mt_ready),
    .mt_op (mt_op),
    .mt_set (mt_set),
    .mt_way (mt_way),
    .mt_tag (mt_tag),
    .mt_data (mt_data),
    .mt_dirty (mt_dirty),
    .mt_done (mt_done),
    .mt_hit (mt_hit),
    .mt_way_out (mt_way_out),
    .mt_valid_out (mt_valid_out),
    .mt_dirty_out (mt_dirty_out),
    .mt_tag_out (mt_tag_out),
    .mt_data_out (mt_data_out)
  );

  mee_tree_walker #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_tree_walker (
    .clk (clk),
    .rst_n (rst_n),
    .wk_valid (wk_valid),
    .wk_ready (wk_ready),
    .wk_op (wk_op),
    .wk_addr (wk_addr),
    .wk_region (wk_region),
    .wk_way (wk_way),
    .wk_done (wk_done),
    .wk_error (wk_error),
    .wk_busy (wk_busy),
    .mt_valid (mt_valid),
    .mt_ready (mt_ready),
    .mt_op (mt_op),
    .mt_set (mt_set),
    .mt_way (mt_way),
    .mt_tag (mt_tag),
    .mt_data (mt_data),
    .mt_dirty (mt_dirty),
    .mt_done (mt_done),
    .mt_hit (mt_hit),
    .mt_way_out (mt_way_out),
    .mt_valid_out (mt_valid_out),
    .mt_dirty_out (mt_dirty_out),
    .mt_tag_out (mt_tag_out),
    .mt_data_out (mt_data_out),
    .wd_ar_valid (wd_ar_valid),
    .wd_ar_ready (wd_ar_ready),
    .wd_ar_addr (wd_ar_addr),
    .wd_ar_len (wd_ar_len),
    .wd_r_valid (wd_r_valid),
    .wd_r_data (wd_r_data),
    .wd_r_resp (wd_r_resp),
    .wd_r_last (wd_r_last),
    .wd_aw_valid (wd_aw_valid),
    .wd_aw_ready (wd_aw_ready),
    .wd_aw_addr (wd_aw_addr),
    .wd_aw_len (wd_aw_len),
    .wd_w_valid (wd_w_valid),
    .wd_w_ready (wd_w_ready),
    .wd_w_data (wd_w_data),
    .wd_w_last (wd_w_last),
    .wd_b_valid (wd_b_valid),
    .wd_b_resp (wd_b_resp),
    .wh_valid (wh_valid),
    .wh_ready (wh_ready),
    .wh_data (wh_data),
    .wh_last (wh_last),
    .wh_key (wh_key),
    .wh_done (wh_done),
    .wh_value (wh_value),
    .jb_valid (jb_valid),
    .jb_ready (jb_ready),
    .jb_kind (jb_kind),
    .jb_tag (jb_tag),
    .jb_key (jb_key),
    .jb_major (jb_major),
    .jb_minor (jb_minor),
    .jb_addr (jb_addr),
    .res_valid (res_valid),
    .res_port (res_port),
    .res_tag (res_tag),
    .res_block (res_block),
    .res_data (res_data),
    .res_hkey (res_hkey),
    .page_line (page_line),
    .page_busy (page_busy),
    .region_base (region_base),
    .region_meta (region_meta),
    .region_levels (region_levels),
    .region_root (region_root),
    .root_wr_valid (root_wr_valid),
    .root_wr_region (root_wr_region),
    .root_wr_value (root_wr_value),
    .init_valid (init_valid),
    .init_region (init_region),
    .init_accept (init_accept),
    .init_done (init_done),
    .event_page_overflow (event_page_overflow),
    .overflow_page (overflow_page),
    .event_node_overflow (event_node_overflow),
    .event_meta_write_error (event_meta_write_error),
    .event_reencrypt_fail (event_reencrypt_fail),
    .event_fill_fail (event_fill_fail),
    .status_stall (status_stall),
    .status_walker_busy (status_walker_busy),
    .status_init_busy (status_init_busy)
  );

  mee_aes_core #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_aes_core (
    .clk (clk),
    .rst_n (rst_n),
    .key_rd_valid (key_rd_valid),
    .key_rd_ready (key_rd_ready),
    .key_rd_id (key_rd_id),
    .ja_valid (ja_valid),
    .ja_ready (ja_ready),
    .ja_kind (ja_kind),
    .ja_write (ja_write),
    .ja_tag (ja_tag),
    .ja_key (ja_key),
    .ja_major (ja_major),
    .ja_minor (ja_minor),
    .ja_addr (ja_addr),
    .jb_valid (jb_valid),
    .jb_ready (jb_ready),
    .jb_kind (jb_kind),
    .jb_tag (jb_tag),
    .jb_key (jb_key),
    .jb_major (jb_major),
    .jb_minor (jb_minor),
    .jb_addr (jb_addr),
    .res_valid (res_valid),
    .res_port (res_port),
    .res_tag (res_tag),
    .res_block (res_block),
    .res_data (res_data),
    .res_hkey (res_hkey),
    .kw_valid (kw_valid),
    .kw_ready (kw_ready),
    .kw_id (kw_id),
    .kw_data (kw_data),
    .key_valid (key_valid),
    .idle (aes_idle)
  );

  mee_gf_hash u_gf_hash (
    .clk (clk),
    .rst_n (rst_n),
    .ph_valid (ph_valid),
    .ph_ready (ph_ready),
    .ph_data (ph_data),
    .ph_last (ph_last),
    .ph_key (ph_key),
    .ph_tag (ph_tag),
    .ph_done (ph_done),
    .ph_value (ph_value),
    .ph_done_tag (ph_done_tag),
    .wh_valid (wh_valid),
    .wh_ready (wh_ready),
    .wh_data (wh_data),
    .wh_last (wh_last),
    .wh_key (wh_key),
    .wh_done (wh_done),
    .wh_value (wh_value)
  );

  mee_pending_buffer #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_pending_buffer (
    .clk (clk),
    .rst_n (rst_n),
    .commit_valid (commit_valid),
    .commit_entry (commit_entry),
    .commit_kind (commit_kind),
    .commit_line (commit_line),
    .commit_mac_addr (commit_mac_addr),
    .commit_key (commit_key),
    .commit_sample (commit_sample),
    .match_line (match_line),
    .match_hit (match_hit),
    .page_line (page_line),
    .page_busy (page_busy),
    .res_valid (res_valid),
    .res_port (res_port),
    .res_tag (res_tag),
    .res_block (res_block),
    .res_data (res_data),
    .res_hkey (res_hkey),
    .entry_write (entry_write),
    .nw_valid (nw_valid),
    .nw_entry (nw_entry),
    .nw_beat (nw_beat),
    .nw_data (nw_data),
    .nw_grant (nw_grant),
    .nr_valid (nr_valid),
    .nr_entry (nr_entry),
    .nr_beat (nr_beat),
    .nr_ack (nr_ack),
    .nr_data (nr_data),
    .resp_done (resp_done),
    .resp_slverr (resp_slverr),
    .resp_zero (resp_zero),
    .free_r_valid (free_r_valid),
    .free_r_entry (free_r_entry),
    .free_b_valid (free_b_valid),
    .free_b_entry (free_b_entry),
    .wq_release (wq_release),
    .rq_valid (rq_valid),
    .rq_entry (rq_entry),
    .rq_line (rq_line),
    .rq_mac (rq_mac),
    .rq_skip (rq_skip),
    .r_entry_ok (r_entry_ok),
    .rq_hold (rq_hold),
    .ar_sent_valid (ar_sent_valid),
    .ar_sent_entry (ar_sent_entry),
    .r_valid (r_valid),
    .r_mac (r_mac),
    .r_entry (r_entry),
    .r_data (r_data),
    .r_resp (r_resp),
    .r_take (r_take),
    .b_valid (b_valid),
    .b_mac (b_mac),
    .b_entry (b_entry),
    .b_resp (b_resp),
    .dl_valid (dl_valid),
    .dl_entry (dl_entry),
    .dl_line (dl_line),
    .dl_ready (dl_ready),
    .db_valid (db_valid),
    .db_data (db_data),
    .db_last (db_last),
    .db_ready (db_ready),
    .mc_valid (mc_valid),
    .mc_entry (mc_entry),
    .mc_addr (mc_addr),
    .mc_data (mc_data),
    .mc_ready (mc_ready),
    .ph_valid (ph_valid),
    .ph_ready (ph_ready),
    .ph_data (ph_data),
    .ph_last (ph_last),
    .ph_key (ph_key),
    .ph_tag (ph_tag),
    .ph_done (ph_done),
    .ph_value (ph_value),
    .ph_done_tag (ph_done_tag),
    .event_read_fail (event_read_fail),
    .event_write_error (event_write_error),
    .latency_valid (latency_valid),
    .latency_value (latency_value)
  );

  mee_d2d_master u_d2d_master (
    .clk (clk),
    .rst_n (rst_n),
    .d2d_awid (d2d_awid),
    .d2d_awaddr (d2d_awaddr),
    .d2d_awlen (d2d_awlen),
    .d2d_awsize (d2d_awsize),
    .d2d_awburst (d2d_awburst),
    .d2d_awvalid (d2d_awvalid),
    .d2d_awready (d2d_awready),
    .d2d_wdata (d2d_wdata),
    .d2d_wstrb (d2d_wstrb),
    .d2d_wlast (d2d_wlast),
    .d2d_wvalid (d2d_wvalid),
    .d2d_wready (d2d_wready),
    .d2d_bid (d2d_bid),
    .d2d_bresp (d2d_bresp),
    .d2d_bvalid (d2d_bvalid),
    .d2d_bready (d2d_bready),
    .d2d_arid (d2d_arid),
    .d2d_araddr (d2d_araddr),
    .d2d_arlen (d2d_arlen),
    .d2d_arsize (d2d_arsize),
    .d2d_arburst (d2d_arburst),
    .d2d_arvalid (d2d_arvalid),
    .d2d_arready (d2d_arready),
    .d2d_rid (d2d_rid),
    .d2d_rdata (d2d_rdata),
    .d2d_rresp (d2d_rresp),
    .d2d_rlast (d2d_rlast),
    .d2d_rvalid (d2d_rvalid),
    .d2d_rready (d2d_rready),
    .rq_valid (rq_valid),
    .rq_entry (rq_entry),
    .rq_line (rq_line),
    .rq_mac (rq_mac),
    .rq_skip (rq_skip),
    .rq_release (rq_release),
    .rq_hold (rq_hold),
    .ar_sent_valid (ar_sent_valid),
    .ar_sent_entry (ar_sent_entry),
    .r_entry_ok (r_entry_ok),
    .r_valid (r_valid),
    .r_mac (r_mac),
    .r_entry (r_entry),
    .r_data (r_data),
    .r_resp (r_resp),
    .r_take (r_take),
    .b_valid (b_valid),
    .b_mac (b_mac),
    .b_entry (b_entry),
    .b_resp (b_resp),
    .dl_valid (dl_valid),
    .dl_entry (dl_entry),
    .dl_line (dl_line),
    .dl_ready (dl_ready),
    .db_valid (db_valid),
    .db_data (db_data),
    .db_last (db_last),
    .db_ready (db_ready),
    .mc_valid (mc_valid),
    .mc_entry (mc_entry),
    .mc_addr (mc_addr),
    .mc_data (mc_data),
    .mc_ready (mc_ready),
    .wd_ar_valid (wd_ar_valid),
    .wd_ar_ready (wd_ar_ready),
    .wd_ar_addr (wd_ar_addr),
    .wd_ar_len (wd_ar_len),
    .wd_r_valid (wd_r_valid),
    .wd_r_data (wd_r_data),
    .wd_r_resp (wd_r_resp),
    .wd_r_last (wd_r_last),
    .wd_aw_valid (wd_aw_valid),
    .wd_aw_ready (wd_aw_ready),
    .wd_aw_addr (wd_aw_addr),
    .wd_aw_len (wd_aw_len),
    .wd_w_valid (wd_w_valid),
    .wd_w_ready (wd_w_ready),
    .wd_w_data (wd_w_data),
    .wd_w_last (wd_w_last),
    .wd_b_valid (wd_b_valid),
    .wd_b_resp (wd_b_resp)
  );

  mee_regs u_regs (
    .clk (clk),
    .rst_n (rst_n),
    .ctl_clk (ctl_clk),
    .ctl_clk_en (ctl_clk_en),
    .ctl_rst_n (ctl_rst_n),
    .cfg_awaddr (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_wvalid (cfg_wvalid),
    .cfg_wready (cfg_wready),
    .cfg_bresp (cfg_bresp),
    .cfg_bvalid (cfg_bvalid),
    .cfg_bready (cfg_bready),
    .cfg_araddr (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata (cfg_rdata),
    .cfg_rresp (cfg_rresp),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rready (cfg_rready),
    .irq (irq),
    .ctl_enable (ctl_enable),
    .ctl_quiesce (ctl_quiesce),
    .region_base (region_base),
    .region_meta (region_meta),
    .region_levels (region_levels),
    .region_valid (region_valid),
    .region_ready (region_ready),
    .region_root (region_root),
    .root_wr_valid (root_wr_valid),
    .root_wr_region (root_wr_region),
    .root_wr_value (root_wr_value),
    .init_valid (init_valid),
    .init_region (init_region),
    .init_accept (init_accept),
    .init_done (init_done),
    .kw_valid (kw_valid),
    .kw_ready (kw_ready),
    .kw_id (kw_id),
    .kw_data (kw_data),
    .key_valid (key_valid),
    .event_page_overflow (event_page_overflow),
    .event_node_overflow (event_node_overflow),
    .event_write_error (event_write_error),
    .event_meta_write_error (event_meta_write_error),
    .event_reencrypt_fail (event_reencrypt_fail),
    .event_fill_fail (event_fill_fail),
    .event_read_fail (event_read_fail),
    .event_read (event_read),
    .event_write (event_write),
    .event_miss (event_miss),
    .overflow_page (overflow_page),
    .latency_valid (latency_valid),
    .latency_value (latency_value),
    .status_idle (status_idle),
    .status_stall (status_stall),
    .status_walker_busy (status_walker_busy),
    .status_init_busy (status_init_busy)
  );


  // idle when nothing is accepted and unanswered
  assign status_idle = pend_empty && disp_idle && !wk_busy && aes_idle;

endmodule
