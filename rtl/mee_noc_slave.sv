// NoC slave port
module mee_noc_slave #(
  parameter int READ_DEPTH  = 8,
  parameter int WRITE_DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [7:0]    noc_awid,
  input  logic [39:0]   noc_awaddr,
  input  logic [7:0]    noc_awlen,
  input  logic [2:0]    noc_awsize,
  input  logic [1:0]    noc_awburst,
  input  logic [5:0]    noc_awuser,
  input  logic          noc_awvalid,
  output logic          noc_awready,
  input  logic [127:0]  noc_wdata,
  input  logic [15:0]   noc_wstrb,
  input  logic          noc_wlast,
  input  logic          noc_wvalid,
  output logic          noc_wready,
  output logic [7:0]    noc_bid,
  output logic [1:0]    noc_bresp,
  output logic          noc_bvalid,
  input  logic          noc_bready,
  input  logic [7:0]    noc_arid,
  input  logic [39:0]   noc_araddr,
  input  logic [7:0]    noc_arlen,
  input  logic [2:0]    noc_arsize,
  input  logic [1:0]    noc_arburst,
  input  logic [5:0]    noc_aruser,
  input  logic          noc_arvalid,
  output logic          noc_arready,
  output logic [7:0]    noc_rid,
  output logic [127:0]  noc_rdata,
  output logic [1:0]    noc_rresp,
  output logic          noc_rlast,
  output logic          noc_rvalid,
  input  logic          noc_rready,

  input  logic          ctl_quiesce,

  output logic          req_queued,
  output logic          req_ar_valid,
  input  logic          req_ready,
  output logic          req_write,
  output logic          req_bad,
  output logic [39:0]   req_addr,
  output logic [5:0]    req_key,
  output logic [5:0]    req_entry,

  output logic [63:0]   entry_write,
  output logic          nw_valid,
  output logic [5:0]    nw_entry,
  output logic [1:0]    nw_beat,
  output logic [127:0]  nw_data,
  input  logic          nw_grant,
  output logic          nr_valid,
  output logic [5:0]    nr_entry,
  output logic [1:0]    nr_beat,
  input  logic          nr_ack,
  input  logic [127:0]  nr_data,
  input  logic [63:0]   resp_done,
  input  logic [63:0]   resp_slverr,
  input  logic [63:0]   resp_zero,
  output logic          free_r_valid,
  output logic [5:0]    free_r_entry,
  output logic          free_b_valid,
  output logic [5:0]    free_b_entry,
  input  logic          rq_release,
  input  logic          wq_release,

  output logic          pend_empty
);

  localparam int QUEUE_DEPTH = 4;
  localparam int READ_BITS   = $clog2(READ_DEPTH + 1);
  localparam int WRITE_BITS  = $clog2(WRITE_DEPTH + 1);

  logic         active;

  // entry allocation
  logic [63:0]  free_mask;
  logic         read_cand_ok;
  logic [5:0]   read_cand;
  logic         write_cand_ok;
  logic [5:0]   write_cand;
  logic         first_any;
  logic [5:0]   first_free;
  logic         last_any;
  logic [5:0]   last_free;
  logic [63:0]  free_next;
  logic [63:0]  first_bit;
  logic [63:0]  last_bit;
  logic         single;
  logic         read_need;
  logic         write_need;
  logic         write_pick;
  logic [7:0]   entry_id [64];
  logic [63:0]  entry_bad;
  logic [7:0]   bad_len [4];
  logic [1:0]   bad_head;
  logic [1:0]   bad_tail;
  logic [2:0]   bad_count;
  logic         bad_read;
  logic         bad_pop;

  // response order
  logic [5:0]   read_order [64];
  logic [5:0]   read_order_head;
  logic [5:0]   read_order_tail;
  logic [6:0]   read_order_count;
  logic [5:0]   write_order [64];
  logic [5:0]   write_order_head;
  logic [5:0]   write_order_tail;
  logic [6:0]   write_order_count;

  logic [READ_BITS-1:0]  read_credit;
  logic                  read_release;
  logic [WRITE_BITS-1:0] write_credit;

  // address channels
  logic         ar_can;
  logic         ar_handshake;
  logic         aw_handshake;
  logic         write_issue;
  logic         ar_held;
  logic         write_turn;
  logic [39:0]  held_addr;
  logic [5:0]   held_key;
  logic [5:0]   held_entry;
  logic         held_bad;

  // write data intake
  logic         w_busy;
  logic [5:0]   aw_entry;
  logic [39:0]  aw_addr;
  logic [5:0]   aw_key;
  logic         aw_bad;
  logic [2:0]   w_index;
  logic         w_handshake;
  logic         w_beat_bad;
  logic         done_valid;
  logic [5:0]   done_entry;
  logic [39:0]  done_addr;
  logic [5:0]   done_key;
  logic         done_bad;

  logic         wf_valid [2];
  logic [5:0]   wf_entry [2];
  logic [1:0]   wf_beat  [2];
  logic [127:0] wf_data  [2];
  logic         wf_write [2];
  logic         wf_last  [2];
  logic         wf_head;
  logic         wf_tail;
  logic [1:0]   wf_count;
  logic         wf_pop;
  logic [1:0]   wf_count_next;
  logic         wready_if_beat;
  logic         wready_if_none;

  // writes waiting for dispatch
  logic [5:0]   wq_entry [QUEUE_DEPTH];
  logic [39:0]  wq_addr  [QUEUE_DEPTH];
  logic [5:0]   wq_key   [QUEUE_DEPTH];
  logic         wq_bad   [QUEUE_DEPTH];
  logic [1:0]   wq_head;
  logic [1:0]   wq_tail;
  logic [2:0]   wq_count;
  logic         wq_push;

  // read responses
  logic         r_pick_valid;
  logic [5:0]   r_pick;
  logic         r_pick_load;
  logic         b_pick_valid;
  logic [5:0]   b_pick;
  logic         b_pick_load;
  logic         r_active;
  logic [5:0]   r_current;
  logic         r_zero;
  logic [1:0]   r_resp_code;
  logic [7:0]   r_id;
  logic [8:0]   r_left;
  logic [1:0]   r_beat;
  logic         r_start;
  logic         wq_push_next;
  logic         ar_seen;
  logic [5:0]   ar_seen_entry;
  logic [7:0]   ar_seen_id;
  logic         ar_seen_bad;
  logic [7:0]   ar_seen_len;
  logic         aw_seen;
  logic [5:0]   aw_seen_entry;
  logic [7:0]   aw_seen_id;
  logic         r_wait;
  logic         r_issue_zero;
  logic         r_issue_data;
  logic         r_issue_last;
  logic         ro_valid;
  logic [127:0] ro_data;
  logic [7:0]   ro_id;
  logic [1:0]   ro_resp;
  logic         ro_last;
  logic         ro_push;
  logic [127:0] ro_push_data;
  logic         b_start;

  // hold every ready low until a cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // find the lowest and highest free entries
  always_comb begin
    first_any  = 1'b0;
    first_free = '0;
    last_any   = 1'b0;
    last_free  = '0;
    for (int e = 63; e >= 0; e--) begin
      if (free_mask[e]) begin
        first_any  = 1'b1;
        first_free = 6'(e);
      end
    end
    for (int e = 0; e < 64; e++) begin
      if (free_mask[e]) begin
        last_any  = 1'b1;
        last_free = 6'(e);
      end
    end
  end

  // isolate the lowest and highest free bits with log-depth prefix ORs
  always_comb begin
    logic [63:0] below;
    logic [63:0] above;
    below = free_mask;
    above = free_mask;
    for (int k = 1; k < 64; k = k * 2) begin
      below = below | (below << k);
      above = above | (above >> k);
    end
    first_bit = free_mask & ~(below << 1);
    last_bit  = free_mask & ~(above >> 1);
  end

  assign single = ~|(free_mask & ~first_bit);

  // The next read and write entries are picked a cycle ahead, so that the
  // AR handshake never waits on a search of the free mask. The AR handshake
  // arrives late from the port, so it only selects among masks built from flops.
  // The write entry is replaced a cycle after its AW, because AW stays closed
  // until the write's beats are in.
  assign read_need  = ar_handshake || !read_cand_ok;
  assign write_need = aw_seen || !write_cand_ok;
  assign write_pick = read_need ? (last_any && !single) : last_any;

  always_comb begin
    logic [63:0] freed;
    logic [63:0] keep_both;
    logic [63:0] keep_read;
    logic [63:0] keep_write;
    freed = '0;
    if (free_r_valid) begin
      freed[free_r_entry] = 1'b1;
    end
    if (free_b_valid) begin
      freed[free_b_entry] = 1'b1;
    end
    keep_both  = free_mask & ~first_bit & ~(single ? 64'd0 : last_bit);
    keep_read  = free_mask & ~first_bit;
    keep_write = free_mask & ~last_bit;
    if (read_need && write_need) begin
      free_next = keep_both | freed;
    end else if (read_need) begin
      free_next = keep_read | freed;
    end else if (write_need) begin
      free_next = keep_write | freed;
    end else begin
      free_next = free_mask | freed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask     <= {1'b0, {62{1'b1}}, 1'b0};
      read_cand_ok  <= 1'b1;
      read_cand     <= 6'd0;
      write_cand_ok <= 1'b1;
      write_cand    <= 6'd63;
    end else begin
      free_mask <= free_next;
      if (read_need) begin
        read_cand_ok <= first_any;
        read_cand    <= first_free;
      end
      if (write_need) begin
        write_cand_ok <= write_pick;
        write_cand    <= last_free;
      end
    end
  end

  // Accept an AR whenever the hold register is free and no write has the turn. The read goes to dispatch in its
  // handshake cycle when no held read or finished write waits and dispatch is ready, and waits in the hold register
  // otherwise.
  assign ar_can       = active && read_cand_ok && !ctl_quiesce && read_credit != READ_BITS'(READ_DEPTH)
                        && bad_count < 3'd3 && !ar_held && !write_turn;
  assign noc_arready  = ar_can;
  assign ar_handshake = noc_arvalid && ar_can;
  assign req_ar_valid = ar_handshake;
  assign req_queued   = ar_held || wq_count != '0;
  assign write_issue  = !ar_held && wq_count != '0 && req_ready;

  // Select the request by registers only, so that the AR fields reach dispatch through one multiplexer.
  assign bad_read  = noc_arburst != 2'b01 || noc_arsize != 3'd4 || noc_arlen != 8'd3 || noc_araddr[5:0] != 6'd0;
  assign req_write = !ar_held && wq_count != '0;
  assign req_bad   = !req_queued ? bad_read : (ar_held ? held_bad : wq_bad[wq_head]);
  assign req_addr  = !req_queued ? noc_araddr : (ar_held ? held_addr : wq_addr[wq_head]);
  assign req_key   = !req_queued ? noc_aruser : (ar_held ? held_key : wq_key[wq_head]);
  assign req_entry = !req_queued ? read_cand : (ar_held ? held_entry : wq_entry[wq_head]);

  // hold an AR that dispatch did not take in its handshake cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
    end else if (ar_held) begin
      ar_held <= !req_ready;
    end else begin
      ar_held <= ar_handshake && (req_queued || !req_ready);
    end
  end

  // Close AR from the release of a read held over a waiting write until a write issues. Without the turn the next AR
  // refills the hold register in that cycle and goes first again, so a steady read stream starves the write queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
    end else if (write_turn) begin
      write_turn <= !write_issue;
    end else begin
      write_turn <= ar_held && wq_count != '0;
    end
  end

  // Copy the AR fields while the hold register is free, so that arvalid enables none of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_addr  <= '0;
      held_key   <= '0;
      held_entry <= '0;
      held_bad   <= 1'b0;
    end else if (!ar_held) begin
      held_addr  <= noc_araddr;
      held_key   <= noc_aruser;
      held_entry <= read_cand;
      held_bad   <= bad_read;
    end
  end

  // accept an AW only when its W beats can follow at once
  assign noc_awready  = active && write_cand_ok && !ctl_quiesce && !w_busy && !done_valid
                        && wq_count != 3'(QUEUE_DEPTH) && write_credit != WRITE_BITS'(WRITE_DEPTH);
  assign aw_handshake = noc_awvalid && noc_awready;

  // record accepted requests a cycle after their handshakes, off the port paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_seen       <= 1'b0;
      ar_seen_entry <= '0;
      ar_seen_id    <= '0;
      ar_seen_bad   <= 1'b0;
      ar_seen_len   <= '0;
      aw_seen       <= 1'b0;
      aw_seen_entry <= '0;
      aw_seen_id    <= '0;
    end else begin
      ar_seen       <= ar_handshake;
      ar_seen_entry <= read_cand;
      ar_seen_id    <= noc_arid;
      ar_seen_bad   <= bad_read;
      ar_seen_len   <= noc_arlen;
      aw_seen       <= aw_handshake;
      aw_seen_entry <= write_cand;
      aw_seen_id    <= noc_awid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_order_head   <= '0;
      read_order_tail   <= '0;
      read_order_count  <= '0;
      write_order_head  <= '0;
      write_order_tail  <= '0;
      write_order_count <= '0;
      read_credit       <= '0;
      read_release      <= 1'b0;
      write_credit      <= '0;
      entry_write       <= '0;
      entry_bad         <= '0;
      for (int e = 0; e < 64; e++) begin
        read_order[e]  <= '0;
        write_order[e] <= '0;
        entry_id[e]    <= '0;
      end
    end else begin
      if (ar_seen) begin
        read_order[read_order_tail] <= ar_seen_entry;
        read_order_tail             <= read_order_tail + 6'd1;
        entry_id[ar_seen_entry]     <= ar_seen_id;
        entry_bad[ar_seen_entry]    <= ar_seen_bad;
        entry_write[ar_seen_entry]  <= 1'b0;
      end
      if (r_pick_load) begin
        read_order_head <= read_order_head + 6'd1;
      end
      read_order_count <= read_order_count + 7'(ar_seen) - 7'(r_pick_load);

      if (aw_seen) begin
        write_order[write_order_tail] <= aw_seen_entry;
        write_order_tail              <= write_order_tail + 6'd1;
        entry_id[aw_seen_entry]       <= aw_seen_id;
        entry_write[aw_seen_entry]    <= 1'b1;
      end
      if (b_pick_load) begin
        write_order_head <= write_order_head + 6'd1;
      end
      write_order_count <= write_order_count + 7'(aw_seen) - 7'(b_pick_load);

      // Return the read queue's credit a cycle late, because its release comes from d2d_arready at the far edge.
      // The NoC slave then counts the queue a cycle fuller than it is, which never lets it overflow.
      read_release <= rq_release;
      read_credit  <= read_credit + READ_BITS'(ar_handshake) - READ_BITS'(read_release);
      write_credit <= write_credit + WRITE_BITS'(aw_seen) - WRITE_BITS'(wq_release);
    end
  end

  // take W beats into the entry as they come
  assign w_handshake = noc_wvalid && noc_wready;
  assign w_beat_bad  = noc_wstrb != 16'hFFFF || (noc_wlast != (w_index == 3'd3));

  // Copy the AW fields in every cycle in which AW is open, so that awvalid enables none of them. AW is open only
  // while no write is in progress, and W is closed then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_busy     <= 1'b0;
      aw_entry   <= '0;
      aw_addr    <= '0;
      aw_key     <= '0;
      aw_bad     <= 1'b0;
      w_index    <= '0;
      done_valid <= 1'b0;
    end else begin
      if (noc_awready) begin
        aw_entry <= write_cand;
        aw_addr  <= noc_awaddr;
        aw_key   <= noc_awuser;
        aw_bad   <= noc_awburst != 2'b01 || noc_awsize != 3'd4 || noc_awlen != 8'd3 || noc_awaddr[5:0] != 6'd0;
        w_index  <= '0;
      end
      if (aw_handshake) begin
        w_busy <= 1'b1;
      end
      if (w_handshake) begin
        if (w_beat_bad) begin
          aw_bad <= 1'b1;
        end
        if (w_index != 3'd4) begin
          w_index <= w_index + 3'd1;
        end
        if (noc_wlast) begin
          w_busy     <= 1'b0;
          done_valid <= 1'b1;
        end
      end
      if (wq_push) begin
        done_valid <= 1'b0;
      end
    end
  end

  // Copy the AW fields while no finished write waits, so that wlast enables only done_valid. The fields
  // cannot change between the last beat and the push, because the next AW waits for done_valid to fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_entry <= '0;
      done_addr  <= '0;
      done_key   <= '0;
      done_bad   <= 1'b0;
    end else if (!done_valid) begin
      done_entry <= aw_entry;
      done_addr  <= aw_addr;
      done_key   <= aw_key;
      done_bad   <= aw_bad || w_beat_bad;
    end
  end

  // buffer two beats so that wready can come from a register
  assign nw_valid      = wf_valid[wf_head] && wf_write[wf_head];
  assign nw_entry      = wf_entry[wf_head];
  assign nw_beat       = wf_beat[wf_head];
  assign nw_data       = wf_data[wf_head];
  assign wf_pop        = wf_valid[wf_head] && (!wf_write[wf_head] || nw_grant);
  assign wq_push       = wq_push_next;
  assign wf_count_next = wf_count + 2'(w_handshake) - 2'(wf_pop);

  // Form the next wready for both outcomes of this cycle's beat and select by the handshake, so that the W valid
  // from the port passes two gates to the register.
  assign wready_if_beat = active && wf_count + 2'd1 - 2'(wf_pop) != 2'd2 && ((w_busy && !noc_wlast) || aw_handshake);
  assign wready_if_none = active && wf_count - 2'(wf_pop) != 2'd2 && (w_busy || aw_handshake);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wf_head    <= 1'b0;
      wf_tail    <= 1'b0;
      wf_count   <= '0;
      noc_wready <= 1'b0;
      wq_push_next <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        wf_valid[i] <= 1'b0;
        wf_entry[i] <= '0;
        wf_beat[i]  <= '0;
        wf_data[i]  <= '0;
        wf_write[i] <= 1'b0;
        wf_last[i]  <= 1'b0;
      end
    end else begin
      if (wf_pop) begin
        wf_valid[wf_head] <= 1'b0;
        wf_head           <= !wf_head;
      end
      // The tail entry is free whenever wready is high, so load it then and let wvalid set only its valid bit.
      if (noc_wready) begin
        wf_entry[wf_tail] <= aw_entry;
        wf_beat[wf_tail]  <= w_index[1:0];
        wf_data[wf_tail]  <= noc_wdata;
        wf_write[wf_tail] <= !aw_bad && !w_index[2];
        wf_last[wf_tail]  <= noc_wlast;
      end
      if (w_handshake) begin
        wf_valid[wf_tail] <= 1'b1;
        wf_tail           <= !wf_tail;
      end
      wf_count   <= wf_count_next;
      // queue the write a cycle after its last beat, off the grant path
      wq_push_next <= wf_pop && wf_last[wf_head];
      noc_wready <= w_handshake ? wready_if_beat : wready_if_none;
    end
  end

  // queue a write for dispatch once its last beat is in the entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_head  <= '0;
      wq_tail  <= '0;
      wq_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        wq_entry[i] <= '0;
        wq_addr[i]  <= '0;
        wq_key[i]   <= '0;
        wq_bad[i]   <= 1'b0;
      end
    end else begin
      if (wq_push) begin
        wq_entry[wq_tail] <= done_entry;
        wq_addr[wq_tail]  <= done_addr;
        wq_key[wq_tail]   <= done_key;
        wq_bad[wq_tail]   <= done_bad;
        wq_tail           <= wq_tail + 2'd1;
      end
      if (write_issue) begin
        wq_head <= wq_head + 2'd1;
      end
      wq_count <= wq_count + 3'(wq_push) - 3'(write_issue);
    end
  end

  // Answer reads in AR order. The next entry is taken from the order queue a cycle
  // ahead, so that no path indexes the queue and then the entry state.
  assign r_pick_load  = !r_pick_valid && read_order_count != '0;
  assign r_start      = !r_active && r_pick_valid && resp_done[r_pick];
  assign bad_pop      = r_start && entry_bad[r_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_pick_valid <= 1'b0;
      r_pick       <= '0;
      b_pick_valid <= 1'b0;
      b_pick       <= '0;
    end else begin
      if (r_pick_load) begin
        r_pick_valid <= 1'b1;
        r_pick       <= read_order[read_order_head];
      end else if (r_start) begin
        r_pick_valid <= 1'b0;
      end
      if (b_pick_load) begin
        b_pick_valid <= 1'b1;
        b_pick       <= write_order[write_order_head];
      end else if (b_start) begin
        b_pick_valid <= 1'b0;
      end
    end
  end

  // keep the length of malformed reads, which answer with len + 1 beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_head  <= '0;
      bad_tail  <= '0;
      bad_count <= '0;
      for (int i = 0; i < 4; i++) begin
        bad_len[i] <= '0;
      end
    end else begin
      if (ar_seen && ar_seen_bad) begin
        bad_len[bad_tail] <= ar_seen_len;
        bad_tail          <= bad_tail + 2'd1;
      end
      if (bad_pop) begin
        bad_head <= bad_head + 2'd1;
      end
      bad_count <= bad_count + 3'(ar_seen && ar_seen_bad) - 3'(bad_pop);
    end
  end

  // A read request stays up until its acknowledge returns with the data a cycle
  // later, so that no state here waits on the register-file grant.
  assign r_issue_zero = r_active && r_zero && !ro_valid;
  assign nr_valid     = r_active && !r_zero && !r_wait && !ro_valid;
  assign nr_entry     = r_current;
  assign nr_beat      = r_beat;
  assign r_issue_data = r_wait && nr_ack;
  assign r_issue_last = (r_issue_zero || r_issue_data) && r_left == 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_active      <= 1'b0;
      r_current     <= '0;
      r_zero        <= 1'b0;
      r_resp_code   <= '0;
      r_id          <= '0;
      r_left        <= '0;
      r_beat        <= '0;
      r_wait        <= 1'b0;
      free_r_valid  <= 1'b0;
      free_r_entry  <= '0;
    end else begin
      // free the entry a cycle after its last beat is read
      free_r_valid <= r_issue_last;
      free_r_entry <= r_current;
      r_wait       <= nr_valid;
      if (r_start) begin
        r_active    <= 1'b1;
        r_current   <= r_pick;
        r_zero      <= resp_zero[r_pick];
        r_resp_code <= resp_slverr[r_pick] ? 2'b10 : 2'b00;
        r_id        <= entry_id[r_pick];
        r_left      <= entry_bad[r_pick] ? {1'b0, bad_len[bad_head]} + 9'd1 : 9'd4;
        r_beat      <= '0;
      end else if (r_issue_zero || r_issue_data) begin
        r_left <= r_left - 9'd1;
        r_beat <= r_beat + 2'd1;
        if (r_left == 9'd1) begin
          r_active <= 1'b0;
        end
      end
    end
  end

  assign ro_push      = r_issue_zero || r_issue_data;
  assign ro_push_data = r_issue_data ? nr_data : 128'd0;

  // A beat is fetched only while the R register is empty, so load it then and let rready clear only its valid bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_data  <= '0;
      ro_id    <= '0;
      ro_resp  <= '0;
      ro_last  <= 1'b0;
    end else if (ro_push) begin
      ro_valid <= 1'b1;
      ro_data  <= ro_push_data;
      ro_id    <= r_id;
      ro_resp  <= r_resp_code;
      ro_last  <= r_issue_last;
    end else if (noc_rready) begin
      ro_valid <= 1'b0;
    end
  end

  assign noc_rvalid = ro_valid;
  assign noc_rdata  = ro_data;
  assign noc_rid    = ro_id;
  assign noc_rresp  = ro_resp;
  assign noc_rlast  = ro_last;

  // Answer writes in AW order. A response starts only while the B register is empty, so that bready clears only its
  // valid bit.
  assign b_pick_load  = !b_pick_valid && write_order_count != '0;
  assign b_start      = b_pick_valid && resp_done[b_pick] && !noc_bvalid;

  // Free the entry a cycle after its B response starts, so that bready reaches no entry decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_bvalid   <= 1'b0;
      noc_bid      <= '0;
      noc_bresp    <= '0;
      free_b_valid <= 1'b0;
      free_b_entry <= '0;
    end else begin
      free_b_valid <= b_start;
      free_b_entry <= b_pick;
      if (b_start) begin
        noc_bvalid <= 1'b1;
        noc_bid    <= entry_id[b_pick];
        noc_bresp  <= resp_slverr[b_pick] ? 2'b10 : 2'b00;
      end else if (noc_bready) begin
        noc_bvalid <= 1'b0;
      end
    end
  end

  assign pend_empty = !ar_seen && !aw_seen && read_order_count == '0 && write_order_count == '0 && !r_pick_valid && !b_pick_valid
                      && !r_active && !ro_valid && !noc_bvalid && !w_busy && !done_valid;

endmodule
