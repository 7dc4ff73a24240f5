// Die-to-die master port
module mee_d2d_master #(
  parameter int READ_DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  output logic [7:0]    d2d_awid,
  output logic [39:0]   d2d_awaddr,
  output logic [7:0]    d2d_awlen,
  output logic [2:0]    d2d_awsize,
  output logic [1:0]    d2d_awburst,
  output logic          d2d_awvalid,
  input  logic          d2d_awready,
  output logic [127:0]  d2d_wdata,
  output logic [15:0]   d2d_wstrb,
  output logic          d2d_wlast,
  output logic          d2d_wvalid,
  input  logic          d2d_wready,
  input  logic [7:0]    d2d_bid,
  input  logic [1:0]    d2d_bresp,
  input  logic          d2d_bvalid,
  output logic          d2d_bready,
  output logic [7:0]    d2d_arid,
  output logic [39:0]   d2d_araddr,
  output logic [7:0]    d2d_arlen,
  output logic [2:0]    d2d_arsize,
  output logic [1:0]    d2d_arburst,
  output logic          d2d_arvalid,
  input  logic          d2d_arready,
  input  logic [7:0]    d2d_rid,
  input  logic [127:0]  d2d_rdata,
  input  logic [1:0]    d2d_rresp,
  input  logic          d2d_rlast,
  input  logic          d2d_rvalid,
  output logic          d2d_rready,

  input  logic          rq_valid,
  input  logic [5:0]    rq_entry,
  input  logic [33:0]   rq_line,
  input  logic [39:0]   rq_mac,
  input  logic          rq_skip,
  output logic          rq_release,
  input  logic          rq_hold,
  output logic          ar_sent_valid,
  output logic [5:0]    ar_sent_entry,
  input  logic [63:0]   r_entry_ok,
  output logic          r_valid,
  output logic          r_mac,
  output logic [5:0]    r_entry,
  output logic [127:0]  r_data,
  output logic [1:0]    r_resp,
  input  logic          r_take,
  output logic          b_valid,
  output logic          b_mac,
  output logic [5:0]    b_entry,
  output logic [1:0]    b_resp,
  input  logic          dl_valid,
  input  logic [5:0]    dl_entry,
  input  logic [33:0]   dl_line,
  output logic          dl_ready,
  input  logic          db_valid,
  input  logic [127:0]  db_data,
  input  logic          db_last,
  output logic          db_ready,
  input  logic          mc_valid,
  input  logic [5:0]    mc_entry,
  input  logic [39:0]   mc_addr,
  input  logic [127:0]  mc_data,
  output logic          mc_ready,

  input  logic          wd_ar_valid,
  output logic          wd_ar_ready,
  input  logic [39:0]   wd_ar_addr,
  input  logic [7:0]    wd_ar_len,
  output logic          wd_r_valid,
  output logic [127:0]  wd_r_data,
  output logic [1:0]    wd_r_resp,
  output logic          wd_r_last,
  input  logic          wd_aw_valid,
  output logic          wd_aw_ready,
  input  logic [39:0]   wd_aw_addr,
  input  logic [7:0]    wd_aw_len,
  input  logic          wd_w_valid,
  output logic          wd_w_ready,
  input  logic [127:0]  wd_w_data,
  input  logic          wd_w_last,
  output logic          wd_b_valid,
  output logic [1:0]    wd_b_resp
);

  localparam logic [7:0] WALK_READ_ID  = 8'h80;
  localparam logic [7:0] WALK_WRITE_ID = 8'h81;

  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_WALK = 2'd1;
  localparam logic [1:0] SOURCE_LINE = 2'd2;
  localparam logic [1:0] SOURCE_MAC  = 2'd3;

  localparam int READ_BITS = $clog2(READ_DEPTH);

  logic                 active;

  logic [5:0]           rf_entry [READ_DEPTH];
  logic [33:0]          rf_line  [READ_DEPTH];
  logic [39:0]          rf_mac   [READ_DEPTH];
  logic                 rf_skip  [READ_DEPTH];
  logic [READ_BITS-1:0] rf_head;
  logic [READ_BITS-1:0] rf_tail;
  logic [READ_BITS:0]   rf_count;
  logic                 rf_mac_next;
  logic                 rf_pop;

  logic                 ar_free;
  logic                 ar_walk;
  logic                 ar_line;
  logic                 ar_load;

  logic                 r_hold_valid;
  logic [7:0]           r_hold_id;
  logic [127:0]         r_hold_data;
  logic [1:0]           r_hold_resp;
  logic                 r_hold_last;
  logic                 r_handshake;
  logic                 r_free;
  logic                 r_id_ok;

  logic                 b_hold_valid;
  logic [7:0]           b_hold_id;
  logic [1:0]           b_hold_resp;

  logic [1:0]           w_source;
  logic                 w_space;
  logic                 w_load;
  logic [127:0]         w_in_data;
  logic                 w_in_last;
  logic                 w_skid_valid;
  logic [127:0]         w_skid_data;
  logic                 w_skid_last;
  logic                 aw_walk;
  logic                 aw_mac;
  logic                 aw_line;
  logic                 w_walk;
  logic                 w_line;
  logic                 w_mac;

  // hold every ready low until a cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  assign d2d_bready = active;

  // Queue read lines in commit order. The NoC slave holds back AR so that the
  // queue never overflows.
  assign rf_pop     = rf_count != '0 && (rf_skip[rf_head] || (ar_line && rf_mac_next));
  assign rq_release = rf_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_head     <= '0;
      rf_tail     <= '0;
      rf_count    <= '0;
      rf_mac_next <= 1'b0;
      for (int i = 0; i < READ_DEPTH; i++) begin
        rf_entry[i] <= '0;
        rf_line[i]  <= '0;
        rf_mac[i]   <= '0;
        rf_skip[i]  <= 1'b0;
      end
    end else begin
      if (rq_valid) begin
        rf_entry[rf_tail] <= rq_entry;
        rf_line[rf_tail]  <= rq_line;
        rf_mac[rf_tail]   <= rq_mac;
        rf_skip[rf_tail]  <= rq_skip;
        rf_tail           <= rf_tail + 1'b1;
      end
      if (ar_line) begin
        rf_mac_next <= !rf_mac_next;
      end
      if (rf_pop) begin
        rf_head <= rf_head + 1'b1;
      end
      rf_count <= rf_count + (READ_BITS+1)'(rq_valid) - (READ_BITS+1)'(rf_pop);
    end
  end

  // Issue read addresses, the walker first. A line read waits while an earlier
  // read is out and still short of keystream, because memory may return bursts
  // in any order and a burst that cannot be taken blocks the R channel.
  // A new address is loaded only once the last has gone, so that d2d_arready
  // clears only d2d_arvalid; the AR channel then carries one burst in two cycles.
  assign ar_free     = !d2d_arvalid;
  assign ar_walk     = active && ar_free && wd_ar_valid;
  assign ar_line     = active && ar_free && !wd_ar_valid && rf_count != '0 && !rf_skip[rf_head]
                       && (rf_mac_next || !rq_hold);
  assign ar_sent_valid = ar_line && !rf_mac_next;
  assign ar_sent_entry = rf_entry[rf_head];
  assign ar_load     = ar_walk || ar_line;
  assign wd_ar_ready = ar_walk;
  assign d2d_arsize  = 3'd4;
  assign d2d_arburst = 2'b01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_arvalid <= 1'b0;
      d2d_arid    <= '0;
      d2d_araddr  <= '0;
      d2d_arlen   <= '0;
    end else begin
      if (ar_load) begin
        d2d_arvalid <= 1'b1;
      end else if (d2d_arready) begin
        d2d_arvalid <= 1'b0;
      end
      if (ar_walk) begin
        d2d_arid   <= WALK_READ_ID;
        d2d_araddr <= wd_ar_addr;
        d2d_arlen  <= wd_ar_len;
      end else if (ar_line) begin
        d2d_arid   <= {1'b0, rf_mac_next, rf_entry[rf_head]};
        d2d_araddr <= rf_mac_next ? rf_mac[rf_head] : {rf_line[rf_head], 6'd0};
        d2d_arlen  <= rf_mac_next ? 8'd0 : 8'd3;
      end
    end
  end

  // Decide ready one cycle ahead from the beat on offer, because its ID
  // names the entry that must be able to take it.
  assign r_handshake = d2d_rvalid && d2d_rready;
  assign r_free      = !r_hold_valid || r_hold_id == WALK_READ_ID || r_take;

  always_comb begin
    r_id_ok = 1'b0;
    if (d2d_rid == WALK_READ_ID) begin
      r_id_ok = 1'b1;
    end else if (!d2d_rid[7]) begin
      r_id_ok = r_entry_ok[d2d_rid[5:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_rready   <= 1'b0;
      r_hold_valid <= 1'b0;
      r_hold_id    <= '0;
      r_hold_data  <= '0;
      r_hold_resp  <= '0;
      r_hold_last  <= 1'b0;
    end else begin
      d2d_rready <= active && ((d2d_rvalid && !r_handshake && r_free && r_id_ok)
                               || (r_handshake && !d2d_rlast && d2d_rid == WALK_READ_ID));
      if (r_handshake) begin
        r_hold_valid <= 1'b1;
        r_hold_id    <= d2d_rid;
        r_hold_data  <= d2d_rdata;
        r_hold_resp  <= d2d_rresp;
        r_hold_last  <= d2d_rlast;
      end else if (r_free) begin
        r_hold_valid <= 1'b0;
      end
    end
  end

  assign wd_r_valid = r_hold_valid && r_hold_id == WALK_READ_ID;
  assign wd_r_data  = r_hold_data;
  assign wd_r_resp  = r_hold_resp;
  assign wd_r_last  = r_hold_last;
  assign r_valid    = r_hold_valid && !r_hold_id[7];
  assign r_mac      = r_hold_id[6];
  assign r_entry    = r_hold_id[5:0];
  assign r_data     = r_hold_data;
  assign r_resp     = r_hold_resp;

  // route write responses by ID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_hold_valid <= 1'b0;
      b_hold_id    <= '0;
      b_hold_resp  <= '0;
    end else begin
      b_hold_valid <= d2d_bvalid && d2d_bready;
      b_hold_id    <= d2d_bid;
      b_hold_resp  <= d2d_bresp;
    end
  end

  assign wd_b_valid = b_hold_valid && b_hold_id == WALK_WRITE_ID;
  assign wd_b_resp  = b_hold_resp;
  assign b_valid    = b_hold_valid && !b_hold_id[7];
  assign b_mac      = b_hold_id[6];
  assign b_entry    = b_hold_id[5:0];
  assign b_resp     = b_hold_resp;

  // Send one burst at a time and its W beats only once its AW is accepted, so
  // that W order follows AW order and no slave sees data before its address.
  // A burst's last beat leaves only after its AW handshake, so d2d_awvalid is
  // low whenever no source is selected, and d2d_awready clears only d2d_awvalid.
  assign w_space     = !w_skid_valid && !d2d_awvalid;
  assign aw_walk     = active && w_source == SOURCE_NONE && wd_aw_valid;
  assign aw_mac      = active && w_source == SOURCE_NONE && !wd_aw_valid && mc_valid;
  assign aw_line     = active && w_source == SOURCE_NONE && !wd_aw_valid && !mc_valid && dl_valid;
  assign w_walk      = w_source == SOURCE_WALK && w_space && wd_w_valid;
  assign w_line      = w_source == SOURCE_LINE && w_space && db_valid;
  assign w_mac       = w_source == SOURCE_MAC && w_space;
  assign wd_aw_ready = aw_walk;
  assign mc_ready    = w_mac;
  assign dl_ready    = aw_line;
  assign wd_w_ready  = w_source == SOURCE_WALK && w_space;
  assign db_ready    = w_source == SOURCE_LINE && w_space;
  assign d2d_awsize  = 3'd4;
  assign d2d_awburst = 2'b01;
  assign d2d_wstrb   = 16'hFFFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_source    <= SOURCE_NONE;
      d2d_awvalid <= 1'b0;
      d2d_awid    <= '0;
      d2d_awaddr  <= '0;
      d2d_awlen   <= '0;
    end else begin
      if (aw_walk || aw_mac || aw_line) begin
        d2d_awvalid <= 1'b1;
      end else if (d2d_awready) begin
        d2d_awvalid <= 1'b0;
      end
      if (aw_walk) begin
        d2d_awid   <= WALK_WRITE_ID;
        d2d_awaddr <= wd_aw_addr;
        d2d_awlen  <= wd_aw_len;
        w_source   <= SOURCE_WALK;
      end else if (aw_mac) begin
        d2d_awid   <= {2'b01, mc_entry};
        d2d_awaddr <= mc_addr;
        d2d_awlen  <= 8'd0;
        w_source   <= SOURCE_MAC;
      end else if (aw_line) begin
        d2d_awid   <= {2'b00, dl_entry};
        d2d_awaddr <= {dl_line, 6'd0};
        d2d_awlen  <= 8'd3;
        w_source   <= SOURCE_LINE;
      end

      if (w_walk && wd_w_last) begin
        w_source <= SOURCE_NONE;
      end
      if ((w_line && db_last) || w_mac) begin
        w_source <= SOURCE_NONE;
      end
    end
  end

  // Hold one beat in a skid register, so that the sources see a ready from a
  // flop and d2d_wready only steers the port register.
  assign w_load    = w_mac || w_walk || w_line;
  assign w_in_data = w_mac ? mc_data : (w_walk ? wd_w_data : db_data);
  assign w_in_last = w_mac || (w_walk ? wd_w_last : db_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2d_wvalid   <= 1'b0;
      d2d_wdata    <= '0;
      d2d_wlast    <= 1'b0;
      w_skid_valid <= 1'b0;
      w_skid_data  <= '0;
      w_skid_last  <= 1'b0;
    end else begin
      if (!d2d_wvalid || d2d_wready) begin
        if (w_skid_valid) begin
          d2d_wvalid   <= 1'b1;
          d2d_wdata    <= w_skid_data;
          d2d_wlast    <= w_skid_last;
          w_skid_valid <= w_load;
        end else begin
          d2d_wvalid <= w_load;
          d2d_wdata  <= w_in_data;
          d2d_wlast  <= w_in_last;
        end
      end else if (w_load) begin
        w_skid_valid <= 1'b1;
      end
      if (w_load) begin
        w_skid_data <= w_in_data;
        w_skid_last <= w_in_last;
      end
    end
  end

endmodule
