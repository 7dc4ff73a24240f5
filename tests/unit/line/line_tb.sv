// Line engine unit testbench
`timescale 1ns/1ps

module line_tb;

  localparam int LANES = 3;
  localparam logic [39:0] MAC_BASE = 40'h40_0000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int unsigned cycle = 0;
  int errors = 0;

  always #0.4545 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // reference functions

  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [127:0] model_block(input logic [5:0] key, input logic [33:0] line,
                                               input logic [6:0] minor, input int block);
    logic [63:0] base;
    base = {key, minor, line, 3'(block), 14'd0};
    return {mix64(base ^ 64'h5555), mix64(base)};
  endfunction

  function automatic logic [63:0] model_hkey(input logic [5:0] key);
    return mix64({58'd0, key} ^ 64'hC0FFEE);
  endfunction

  function automatic logic [63:0] gf_mul(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] result;
    logic [63:0] shifted;
    result  = '0;
    shifted = a;
    for (int i = 0; i < 64; i++) begin
      if (b[i]) begin
        result = result ^ shifted;
      end
      shifted = shifted[63] ? ((shifted << 1) ^ 64'h1B) : (shifted << 1);
    end
    return result;
  endfunction

  function automatic logic [63:0] line_hash(input logic [511:0] cipher, input logic [63:0] h);
    logic [63:0] acc;
    acc = '0;
    for (int w = 0; w < 8; w++) begin
      acc = gf_mul(acc ^ cipher[64*w +: 64], h);
    end
    return acc;
  endfunction

  function automatic logic [39:0] mac_address(input logic [33:0] line);
    return MAC_BASE + {20'd0, line[15:0], 4'd0};
  endfunction

  // ------------------------------------------------------------------
  // design under test

  logic [7:0]   noc_awid;
  logic [39:0]  noc_awaddr;
  logic [7:0]   noc_awlen;
  logic [2:0]   noc_awsize;
  logic [1:0]   noc_awburst;
  logic [5:0]   noc_awuser;
  logic         noc_awvalid;
  logic         noc_awready;
  logic [127:0] noc_wdata;
  logic [15:0]  noc_wstrb;
  logic         noc_wlast;
  logic         noc_wvalid;
  logic         noc_wready;
  logic [7:0]   noc_bid;
  logic [1:0]   noc_bresp;
  logic         noc_bvalid;
  logic         noc_bready;
  logic [7:0]   noc_arid;
  logic [39:0]  noc_araddr;
  logic [7:0]   noc_arlen;
  logic [2:0]   noc_arsize;
  logic [1:0]   noc_arburst;
  logic [5:0]   noc_aruser;
  logic         noc_arvalid;
  logic         noc_arready;
  logic [7:0]   noc_rid;
  logic [127:0] noc_rdata;
  logic [1:0]   noc_rresp;
  logic         noc_rlast;
  logic         noc_rvalid;
  logic         noc_rready;

  logic [7:0]   d2d_awid;
  logic [39:0]  d2d_awaddr;
  logic [7:0]   d2d_awlen;
  logic [2:0]   d2d_awsize;
  logic [1:0]   d2d_awburst;
  logic         d2d_awvalid;
  logic         d2d_awready;
  logic [127:0] d2d_wdata;
  logic [15:0]  d2d_wstrb;
  logic         d2d_wlast;
  logic         d2d_wvalid;
  logic         d2d_wready;
  logic [7:0]   d2d_bid;
  logic [1:0]   d2d_bresp;
  logic         d2d_bvalid;
  logic         d2d_bready;
  logic [7:0]   d2d_arid;
  logic [39:0]  d2d_araddr;
  logic [7:0]   d2d_arlen;
  logic [2:0]   d2d_arsize;
  logic [1:0]   d2d_arburst;
  logic         d2d_arvalid;
  logic         d2d_arready;
  logic [7:0]   d2d_rid;
  logic [127:0] d2d_rdata;
  logic [1:0]   d2d_rresp;
  logic         d2d_rlast;
  logic         d2d_rvalid;
  logic         d2d_rready;

  logic         req_queued;
  logic         req_ar_valid;
  logic         req_ready;
  logic         req_write;
  logic         req_bad;
  logic [39:0]  req_addr;
  logic [5:0]   req_key;
  logic [5:0]   req_entry;

  logic         commit_valid;
  logic [5:0]   commit_entry;
  logic [1:0]   commit_kind;
  logic [33:0]  commit_line;
  logic [39:0]  commit_mac_addr;
  logic [5:0]   commit_key;
  logic         commit_sample;
  logic [33:0]  match_line;
  logic         match_hit;
  logic [27:0]  page_line;
  logic         page_busy;

  logic [LANES-1:0]     res_valid;
  logic [LANES-1:0]     res_port;
  logic [LANES*6-1:0]   res_tag;
  logic [LANES*3-1:0]   res_block;
  logic [LANES*128-1:0] res_data;
  logic [LANES*64-1:0]  res_hkey;

  logic [63:0]  entry_write;
  logic         nw_valid;
  logic [5:0]   nw_entry;
  logic [1:0]   nw_beat;
  logic [127:0] nw_data;
  logic         nw_grant;
  logic         nr_valid;
  logic [5:0]   nr_entry;
  logic [1:0]   nr_beat;
  logic         nr_ack;
  logic [127:0] nr_data;
  logic [63:0]  resp_done;
  logic [63:0]  resp_slverr;
  logic [63:0]  resp_zero;
  logic         free_r_valid;
  logic [5:0]   free_r_entry;
  logic         free_b_valid;
  logic [5:0]   free_b_entry;
  logic         rq_release;
  logic         wq_release;
  logic         pend_empty;

  logic         rq_valid;
  logic [5:0]   rq_entry;
  logic [33:0]  rq_line;
  logic [39:0]  rq_mac;
  logic         rq_skip;
  logic         rq_hold;
  logic         ar_sent_valid;
  logic [5:0]   ar_sent_entry;
  logic [63:0]  r_entry_ok;
  logic         r_valid;
  logic         r_mac;
  logic [5:0]   r_entry;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_take;
  logic         b_valid;
  logic         b_mac;
  logic [5:0]   b_entry;
  logic [1:0]   b_resp;
  logic         dl_valid;
  logic [5:0]   dl_entry;
  logic [33:0]  dl_line;
  logic         dl_ready;
  logic         db_valid;
  logic [127:0] db_data;
  logic         db_last;
  logic         db_ready;
  logic         mc_valid;
  logic [5:0]   mc_entry;
  logic [39:0]  mc_addr;
  logic [127:0] mc_data;
  logic         mc_ready;

  logic         ph_valid;
  logic         ph_ready;
  logic [127:0] ph_data;
  logic         ph_last;
  logic [63:0]  ph_key;
  logic [6:0]   ph_tag;
  logic         ph_done;
  logic [63:0]  ph_value;
  logic [6:0]   ph_done_tag;

  logic         wd_ar_valid = 1'b0;
  logic         wd_ar_ready;
  logic [39:0]  wd_ar_addr = '0;
  logic [7:0]   wd_ar_len = '0;
  logic         wd_r_valid;
  logic [127:0] wd_r_data;
  logic [1:0]   wd_r_resp;
  logic         wd_r_last;
  logic         wd_aw_valid = 1'b0;
  logic         wd_aw_ready;
  logic [39:0]  wd_aw_addr = '0;
  logic [7:0]   wd_aw_len = '0;
  logic         wd_w_valid = 1'b0;
  logic         wd_w_ready;
  logic [127:0] wd_w_data = '0;
  logic         wd_w_last = 1'b0;
  logic         wd_b_valid;
  logic [1:0]   wd_b_resp;
  logic         wh_valid = 1'b0;
  logic         wh_ready;
  logic [127:0] wh_data = '0;
  logic         wh_last = 1'b0;
  logic [63:0]  wh_key = '0;
  logic         wh_done;
  logic [63:0]  wh_value;

  logic         event_read_fail;
  logic         event_write_error;
  logic         latency_valid;
  logic [7:0]   latency_value;
  logic         ctl_quiesce = 1'b0;

  mee_noc_slave u_noc_slave (.*);
  mee_pending_buffer #(.ROUND_UNITS(LANES)) u_pending_buffer (.*);
  mee_d2d_master u_d2d_master (.*);
  mee_gf_hash u_gf_hash (.*);

  // ------------------------------------------------------------------
  // dispatch stand-in: three-stage pipeline, commit in cycle 3

  logic [6:0] minor [logic [33:0]];
  int         aes_lines;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        bad;
    logic [33:0] line;
    logic [5:0]  key;
    logic [5:0]  entry;
    logic        sample;
    logic [1:0]  kind;
    logic [6:0]  minor;
  } stage_t;

  stage_t stage1;
  stage_t stage2;
  stage_t stage3;
  logic   sample_busy;
  logic   hazard;
  logic   req_issue;
  logic [6:0] commit_minor;

  assign match_line = req_addr[39:6];
  assign page_line  = '0;
  assign hazard = match_hit
                  || (stage1.valid && stage1.line == req_addr[39:6])
                  || (stage2.valid && stage2.line == req_addr[39:6])
                  || (stage3.valid && stage3.line == req_addr[39:6]);
  assign req_ready = rst_n && !hazard && aes_lines < 4;
  assign req_issue = (req_queued || req_ar_valid) && req_ready;

  // decide each commit on the clock edge from the minor counter table
  always @(posedge clk) begin
    if (!rst_n) begin
      stage1      <= '0;
      stage2      <= '0;
      stage3      <= '0;
      sample_busy <= 1'b0;
    end else begin
      stage_t next;
      logic [6:0] value;
      stage1.valid  <= req_issue;
      stage1.write  <= req_write;
      stage1.bad    <= req_bad;
      stage1.line   <= req_addr[39:6];
      stage1.key    <= req_key;
      stage1.entry  <= req_entry;
      stage1.sample <= !req_write && !sample_busy && !req_queued;
      stage1.kind   <= 2'd0;
      stage1.minor  <= 7'd0;
      stage2 <= stage1;
      next  = stage2;
      value = minor.exists(stage2.line) ? minor[stage2.line] : 7'd0;
      next.sample = 1'b0;
      if (stage2.bad) begin
        next.kind = 2'd3;
      end else if (stage2.write) begin
        next.kind = 2'd1;
        value = value + 7'd1;
        if (stage2.valid) begin
          minor[stage2.line] = value;
        end
      end else if (value == 7'd0) begin
        next.kind = 2'd2;
      end else begin
        next.kind   = 2'd0;
        next.sample = stage2.sample && stage2.valid;
      end
      next.minor = value;
      stage3 <= next;
      if (next.sample) begin
        sample_busy <= 1'b1;
      end
      if (latency_valid) begin
        sample_busy <= 1'b0;
      end
    end
  end

  assign commit_valid    = stage3.valid;
  assign commit_entry    = stage3.entry;
  assign commit_line     = stage3.line;
  assign commit_mac_addr = mac_address(stage3.line);
  assign commit_key      = stage3.key;
  assign commit_kind     = stage3.kind;
  assign commit_sample   = stage3.sample;
  assign commit_minor    = stage3.minor;

  // ------------------------------------------------------------------
  // AES stand-in: six-slot batches every 20 cycles, results 21 and 22 cycles after the start

  typedef struct packed {
    logic [5:0]   entry;
    logic [2:0]   block;
    logic [127:0] data;
    logic [63:0]  hkey;
    logic         last;
  } block_t;

  block_t      block_queue [$];
  int          read_items = 0;
  bit          read_first = 1'b1;
  logic        out_valid [64][LANES];
  block_t      out_block [64][LANES];
  int unsigned batch_free = 0;

  always @(posedge clk) begin
    int now;
    now = int'(cycle);
    for (int l = 0; l < LANES; l++) begin
      out_valid[(now + 63) % 64][l] = 1'b0;
    end
    if (rst_n && commit_valid && (commit_kind == 2'd0 || commit_kind == 2'd1)) begin
      for (int b = 0; b < 5; b++) begin
        block_t item;
        item.entry = commit_entry;
        item.block = 3'(b);
        item.data  = model_block(commit_key, commit_line, commit_minor, b);
        item.hkey  = model_hkey(commit_key);
        item.last  = b == 4;
        // keep read blocks ahead of write blocks
        if (commit_kind == 2'd0 && read_first) begin
          block_queue.insert(read_items, item);
          read_items++;
        end else begin
          block_queue.push_back(item);
        end
      end
      aes_lines = aes_lines + 1;
    end
    if (rst_n && block_queue.size() != 0 && cycle >= batch_free) begin
      batch_free = cycle + 20;
      // fill each phase with distinct block numbers, as the core does
      for (int phase = 0; phase < 2; phase++) begin
        logic [4:0] used;
        used = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (block_queue.size() != 0 && !used[block_queue[0].block]) begin
            block_t item;
            item = block_queue.pop_front();
            used[item.block] = 1'b1;
            if (read_items != 0) begin
              read_items--;
            end
            if (item.last) begin
              aes_lines = aes_lines - 1;
            end
            out_valid[(now + 21 + phase) % 64][lane] = 1'b1;
            out_block[(now + 21 + phase) % 64][lane] = item;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    int now;
    now = int'(cycle) + 1;
    for (int l = 0; l < LANES; l++) begin
      res_valid[l]            <= rst_n && out_valid[now % 64][l];
      res_port[l]             <= 1'b0;
      res_tag[6*l +: 6]       <= out_block[now % 64][l].entry;
      res_block[3*l +: 3]     <= out_block[now % 64][l].block;
      res_data[128*l +: 128]  <= out_block[now % 64][l].data;
      res_hkey[64*l +: 64]    <= out_block[now % 64][l].hkey;
    end
  end

  // ------------------------------------------------------------------
  // d2d memory model

  logic [127:0] memory [logic [39:0]];
  logic [39:0]  error_read  [$];
  logic [39:0]  error_write [$];
  int           mem_latency = 0;
  int           mem_jitter = 1;
  bit           mem_shuffle = 1'b0;

  typedef struct {
    logic [7:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    int unsigned ready;
  } burst_t;

  burst_t read_bursts [$];
  burst_t write_bursts [$];
  burst_t write_responses [$];
  burst_t current_read;
  bit     reading = 1'b0;
  int     read_beat = 0;
  int     write_beat = 0;
  int     first_data_cycle [64];

  function automatic bit listed(input logic [39:0] addr, input logic [39:0] list [$]);
    foreach (list[i]) begin
      if (list[i] == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  bit   mem_stall = 1'b0;
  logic [2:0] stall_bits = '0;

  // stall the address and write channels at random when asked to
  always @(posedge clk) begin
    stall_bits <= mem_stall ? 3'($urandom) : 3'b000;
  end

  assign d2d_arready = rst_n && !stall_bits[0];
  assign d2d_awready = rst_n && !stall_bits[1];
  assign d2d_wready  = rst_n && !stall_bits[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      d2d_rvalid <= 1'b0;
      d2d_bvalid <= 1'b0;
    end else begin
      if (d2d_arvalid && d2d_arready) begin
        read_bursts.push_back('{d2d_arid, d2d_araddr, d2d_arlen, cycle + 1 + mem_latency + $urandom % mem_jitter});
      end
      if (d2d_awvalid && d2d_awready) begin
        write_bursts.push_back('{d2d_awid, d2d_awaddr, d2d_awlen, 0});
      end

      // store write beats in AW order
      if (d2d_wvalid && d2d_wready) begin
        if (write_bursts.size() == 0) begin
          $display("ERROR cycle %0d: W beat without AW", cycle);
          errors++;
        end else begin
          if (d2d_wstrb != 16'hFFFF) begin
            $display("ERROR cycle %0d: d2d strobes %h", cycle, d2d_wstrb);
            errors++;
          end
          memory[write_bursts[0].addr + 40'(16 * write_beat)] = d2d_wdata;
          if (d2d_wlast != (write_beat == int'(write_bursts[0].len))) begin
            $display("ERROR cycle %0d: d2d wlast at beat %0d", cycle, write_beat);
            errors++;
          end
          if (d2d_wlast) begin
            burst_t done_burst;
            done_burst = write_bursts.pop_front();
            done_burst.ready = cycle + 1 + mem_latency + $urandom % mem_jitter;
            write_responses.push_back(done_burst);
            write_beat = 0;
          end else begin
            write_beat++;
          end
        end
      end

      // return write responses
      if (d2d_bvalid && d2d_bready) begin
        d2d_bvalid <= 1'b0;
      end
      if ((!d2d_bvalid || d2d_bready) && write_responses.size() != 0 && write_responses[0].ready <= cycle) begin
        burst_t response;
        response = write_responses.pop_front();
        d2d_bvalid <= 1'b1;
        d2d_bid    <= response.id;
        d2d_bresp  <= listed(response.addr, error_write) ? 2'b10 : 2'b00;
      end

      // return read bursts whole, in any order when shuffled
      if (d2d_rvalid && d2d_rready) begin
        if (!d2d_rid[7] && first_data_cycle[d2d_rid[5:0]] < 0) begin
          first_data_cycle[d2d_rid[5:0]] = int'(cycle);
        end
        read_beat++;
        if (d2d_rlast) begin
          reading = 1'b0;
        end
      end
      if (!reading) begin
        int pick;
        pick = -1;
        foreach (read_bursts[i]) begin
          if (pick < 0 && read_bursts[i].ready <= cycle + 1) begin
            pick = i;
          end
        end
        if (pick >= 0 && mem_shuffle && read_bursts.size() > 1 && ($urandom % 2) == 1) begin
          int other;
          other = int'($urandom % read_bursts.size());
          if (read_bursts[other].ready <= cycle + 1) begin
            pick = other;
          end
        end
        if (pick >= 0) begin
          current_read = read_bursts[pick];
          read_bursts.delete(pick);
          reading   = 1'b1;
          read_beat = 0;
        end
      end
      if (reading) begin
        logic [39:0] beat_addr;
        beat_addr = current_read.addr + 40'(16 * read_beat);
        d2d_rvalid <= 1'b1;
        d2d_rid    <= current_read.id;
        d2d_rdata  <= memory.exists(beat_addr) ? memory[beat_addr] : 128'd0;
        d2d_rresp  <= listed(current_read.addr, error_read) ? 2'b10 : 2'b00;
        d2d_rlast  <= read_beat == int'(current_read.len);
      end else begin
        d2d_rvalid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // NoC master with ordered response checks

  typedef struct {
    logic [7:0]   id;
    logic [39:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [5:0]   key;
    logic [511:0] data;
    logic [15:0]  strb;
    logic [1:0]   resp;
  } request_t;

  request_t read_requests [$];
  request_t write_requests [$];
  request_t read_expect [$];
  request_t write_expect [$];
  int       reads_done = 0;
  int       writes_done = 0;
  int       read_beat_count = 0;
  int       ar_cycle [64];
  int       w_count = 0;
  bit       w_active = 1'b0;
  request_t w_current;
  int       read_fail_events = 0;
  int       held_blocks = 0;
  int       ar_gap = 0;
  int       ar_last = 0;
  int       write_error_events = 0;
  int       last_latency = -1;
  int       sampled_entry = -1;
  int       sampled_ar_cycle = 0;

  assign noc_rready = 1'b1;
  assign noc_bready = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      noc_arvalid <= 1'b0;
      noc_awvalid <= 1'b0;
      noc_wvalid  <= 1'b0;
    end else begin
      // AR channel
      if (noc_arvalid && noc_arready) begin
        ar_cycle[u_noc_slave.read_cand] = int'(cycle);
        read_expect.push_back(read_requests.pop_front());
      end
      if (noc_arvalid && !noc_arready) begin
        noc_arvalid <= 1'b1;
      end else if (read_requests.size() != 0 && int'(cycle) >= ar_last + ar_gap) begin
        ar_last = int'(cycle);
        noc_arvalid <= 1'b1;
        noc_arid    <= read_requests[0].id;
        noc_araddr  <= read_requests[0].addr;
        noc_arlen   <= read_requests[0].len;
        noc_arsize  <= read_requests[0].size;
        noc_arburst <= 2'b01;
        noc_aruser  <= read_requests[0].key;
      end else begin
        noc_arvalid <= 1'b0;
      end

      // AW channel, then its W beats
      if (noc_awvalid && noc_awready) begin
        w_current = write_requests.pop_front();
        write_expect.push_back(w_current);
        w_active = 1'b1;
        w_count  = 0;
        noc_awvalid <= 1'b0;
      end else if (!w_active && write_requests.size() != 0) begin
        noc_awvalid <= 1'b1;
        noc_awid    <= write_requests[0].id;
        noc_awaddr  <= write_requests[0].addr;
        noc_awlen   <= write_requests[0].len;
        noc_awsize  <= write_requests[0].size;
        noc_awburst <= 2'b01;
        noc_awuser  <= write_requests[0].key;
      end
      if (noc_wvalid && noc_wready) begin
        w_count++;
        if (noc_wlast) begin
          w_active = 1'b0;
        end
      end
      if (w_active) begin
        noc_wvalid <= 1'b1;
        noc_wdata  <= w_current.data[128*(w_count % 4) +: 128];
        noc_wstrb  <= w_current.strb;
        noc_wlast  <= w_count == int'(w_current.len);
      end else begin
        noc_wvalid <= 1'b0;
      end

      // R beats in AR order
      if (noc_rvalid && noc_rready) begin
        if (read_expect.size() == 0) begin
          $display("ERROR cycle %0d: R beat with nothing outstanding", cycle);
          errors++;
        end else begin
          request_t head;
          logic [127:0] want;
          head = read_expect[0];
          want = head.resp == 2'b00 ? head.data[128*(read_beat_count % 4) +: 128] : 128'd0;
          if (noc_rid != head.id || noc_rresp != head.resp || noc_rdata != want
              || noc_rlast != (read_beat_count == int'(head.len))) begin
            $display("ERROR cycle %0d: R id %h resp %0d last %0d data %h, expected id %h resp %0d beat %0d data %h",
                     cycle, noc_rid, noc_rresp, noc_rlast, noc_rdata, head.id, head.resp, read_beat_count, want);
            errors++;
          end
          if (noc_rlast) begin
            void'(read_expect.pop_front());
            read_beat_count = 0;
            reads_done++;
          end else begin
            read_beat_count++;
          end
        end
      end

      // B in AW order
      if (noc_bvalid && noc_bready) begin
        if (write_expect.size() == 0) begin
          $display("ERROR cycle %0d: B with nothing outstanding", cycle);
          errors++;
        end else begin
          request_t head;
          head = write_expect.pop_front();
          if (noc_bid != head.id || noc_bresp != head.resp) begin
            $display("ERROR cycle %0d: B id %h resp %0d, expected id %h resp %0d", cycle, noc_bid, noc_bresp,
                     head.id, head.resp);
            errors++;
          end
          writes_done++;
        end
      end

      for (int j = 0; j < 4; j++) begin
        if (u_pending_buffer.rmw_valid[j] && u_pending_buffer.rmw_held[j]) begin
          held_blocks++;
        end
      end
      if (event_read_fail) begin
        read_fail_events++;
      end
      if (event_write_error) begin
        write_error_events++;
      end
      if (commit_valid && commit_sample) begin
        sampled_entry    = int'(commit_entry);
        sampled_ar_cycle = ar_cycle[commit_entry];
        first_data_cycle[commit_entry] = -1;
      end
      if (latency_valid) begin
        last_latency = int'(latency_value);
      end
    end
  end

  // ------------------------------------------------------------------
  // test helpers

  logic [511:0] plain_of [logic [33:0]];
  logic [5:0]   key_of   [logic [33:0]];

  // place a line in memory as if it had been written with the given key
  task automatic preload(input logic [33:0] line, input logic [5:0] key, input logic [511:0] plain);
    logic [511:0] cipher;
    logic [127:0] pad;
    logic [63:0]  tag;
    logic [6:0]   line_minor;
    line_minor = 7'd5;
    minor[line] = line_minor;
    for (int j = 0; j < 4; j++) begin
      cipher[128*j +: 128] = plain[128*j +: 128] ^ model_block(key, line, line_minor, j);
      memory[{line, 6'd0} + 40'(16 * j)] = cipher[128*j +: 128];
    end
    pad = model_block(key, line, line_minor, 4);
    tag = line_hash(cipher, model_hkey(key)) ^ pad[63:0];
    memory[mac_address(line)] = {58'd0, key, tag};
    plain_of[line] = plain;
    key_of[line]   = key;
  endtask

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic read_line(input logic [33:0] line, input logic [7:0] id, input logic [1:0] resp);
    request_t request;
    request.id   = id;
    request.addr = {line, 6'd0};
    request.len  = 8'd3;
    request.size = 3'd4;
    request.key  = key_of.exists(line) ? key_of[line] : 6'd1;
    request.data = plain_of.exists(line) ? plain_of[line] : 512'd0;
    request.strb = 16'hFFFF;
    request.resp = resp;
    read_requests.push_back(request);
  endtask

  task automatic write_line(input logic [33:0] line, input logic [7:0] id, input logic [5:0] key,
                            input logic [511:0] data, input logic [1:0] resp);
    request_t request;
    request.id   = id;
    request.addr = {line, 6'd0};
    request.len  = 8'd3;
    request.size = 3'd4;
    request.key  = key;
    request.data = data;
    request.strb = 16'hFFFF;
    request.resp = resp;
    write_requests.push_back(request);
    if (resp == 2'b00) begin
      plain_of[line] = data;
      key_of[line]   = key;
    end
  endtask

  task automatic wait_idle(input int limit);
    int start;
    start = int'(cycle);
    while ((read_requests.size() != 0 || write_requests.size() != 0 || read_expect.size() != 0
            || write_expect.size() != 0 || w_active || !pend_empty) && int'(cycle) - start < limit) begin
      @(posedge clk);
    end
    if (int'(cycle) - start >= limit) begin
      $display("ERROR cycle %0d: traffic did not drain (%0d reads, %0d writes outstanding)", cycle,
               read_expect.size(), write_expect.size());
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  // check what a write left in memory
  task automatic check_memory(input logic [33:0] line);
    logic [511:0] cipher;
    logic [127:0] pad;
    logic [63:0]  tag;
    logic [127:0] slot;
    logic [6:0]   line_minor;
    line_minor = minor[line];
    for (int j = 0; j < 4; j++) begin
      cipher[128*j +: 128] = memory[{line, 6'd0} + 40'(16 * j)];
      if (cipher[128*j +: 128] != (plain_of[line][128*j +: 128] ^ model_block(key_of[line], line, line_minor, j))) begin
        $display("ERROR: line %h beat %0d ciphertext wrong", line, j);
        errors++;
      end
    end
    pad  = model_block(key_of[line], line, line_minor, 4);
    tag  = line_hash(cipher, model_hkey(key_of[line])) ^ pad[63:0];
    slot = memory[mac_address(line)];
    if (slot != {58'd0, key_of[line], tag}) begin
      $display("ERROR: line %h MAC slot %h, expected %h", line, slot, {58'd0, key_of[line], tag});
      errors++;
    end
  endtask

  // walker stand-ins drive and sample at the falling edge
  task automatic walker_read(input logic [511:0] value);
    int beat;
    beat = 0;
    @(negedge clk);
    wd_ar_valid = 1'b1;
    wd_ar_addr  = 40'h80_0000_0000;
    wd_ar_len   = 8'd4;
    #0.05;
    while (!wd_ar_ready) begin
      @(negedge clk);
      #0.05;
    end
    @(negedge clk);
    wd_ar_valid = 1'b0;
    while (beat < 5) begin
      if (wd_r_valid) begin
        if (wd_r_data != (value[128*(beat % 4) +: 128] ^ 128'(beat)) || wd_r_last != (beat == 4)) begin
          $display("ERROR: walker read beat %0d wrong", beat);
          errors++;
        end
        beat++;
      end
      @(negedge clk);
    end
  endtask

  task automatic walker_write(input logic [127:0] value);
    @(negedge clk);
    wd_aw_valid = 1'b1;
    wd_aw_addr  = 40'h80_0000_1000;
    wd_aw_len   = 8'd0;
    #0.05;
    while (!wd_aw_ready) begin
      @(negedge clk);
      #0.05;
    end
    @(negedge clk);
    wd_aw_valid = 1'b0;
    wd_w_valid  = 1'b1;
    wd_w_data   = value;
    wd_w_last   = 1'b1;
    #0.05;
    while (!wd_w_ready) begin
      @(negedge clk);
      #0.05;
    end
    @(negedge clk);
    wd_w_valid = 1'b0;
    while (!wd_b_valid) @(negedge clk);
    if (memory[40'h80_0000_1000] != value) begin
      $display("ERROR: walker write not in memory");
      errors++;
    end
  endtask

  task automatic walker_hash(input logic [511:0] value, input logic [63:0] expected);
    for (int j = 0; j < 4; j++) begin
      @(negedge clk);
      wh_valid = 1'b1;
      wh_data  = value[128*j +: 128];
      wh_last  = j == 3;
      wh_key   = 64'h0123_4567_89AB_CDEF;
      #0.05;
    while (!wh_ready) begin
      @(negedge clk);
      #0.05;
    end
    end
    @(negedge clk);
    wh_valid = 1'b0;
    while (!wh_done) @(negedge clk);
    if (wh_value != expected) begin
      $display("ERROR: walker hash %h, expected %h", wh_value, expected);
      errors++;
    end
  endtask

  // stream reads of cached lines and writes, half each, and time them
  task automatic measure_rate(input logic [33:0] base, input int latency, input int jitter);
    int start;
    int lines;
    real per_line;
    $display("line: sustained rate, memory latency %0d to %0d", latency, latency + jitter - 1);
    mem_latency = latency;
    mem_jitter  = jitter;
    lines = 240;
    for (int i = 0; i < lines / 2; i++) begin
      preload(base + 34'(i), 6'(1 + $urandom % 63), random_line());
    end
    start = int'(cycle);
    for (int i = 0; i < lines / 2; i++) begin
      read_line(base + 34'(i), 8'($urandom), 2'b00);
      write_line(base + 34'h1000 + 34'(i), 8'($urandom), 6'(1 + $urandom % 63), random_line(), 2'b00);
    end
    wait_idle(20000);
    per_line = real'(int'(cycle) - start - 4) / real'(lines);
    $display("FIGURE line_cycles_per_line %0.2f", per_line);
    if (per_line > 18.0) begin
      $display("ERROR: %0.2f cycles a line, more than 18", per_line);
      errors++;
    end
    for (int i = 0; i < lines / 2; i += 17) begin
      check_memory(base + 34'h1000 + 34'(i));
    end
  endtask

  // reset in mid-traffic: every handshake output must stay low, then start clean
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      if (i >= 1 && (noc_arready || noc_awready || noc_wready || noc_rvalid || noc_bvalid || req_queued || req_ar_valid
                     || d2d_arvalid || d2d_awvalid || d2d_wvalid || d2d_rready || d2d_bready
                     || wd_ar_ready || wd_aw_ready || wd_w_ready || wd_r_valid || wd_b_valid)) begin
        $display("ERROR cycle %0d: a port handshakes during reset", cycle);
        errors++;
      end
    end
    read_requests.delete();
    write_requests.delete();
    read_expect.delete();
    write_expect.delete();
    w_active = 1'b0;
    read_beat_count = 0;
    block_queue.delete();
    read_items = 0;
    aes_lines = 0;
    for (int c = 0; c < 64; c++) begin
      for (int l = 0; l < LANES; l++) begin
        out_valid[c][l] = 1'b0;
      end
    end
    read_bursts.delete();
    write_bursts.delete();
    write_responses.delete();
    reading = 1'b0;
    write_beat = 0;
    rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // tests

  initial begin
    logic [511:0] value;
    logic [63:0]  expected_hash;

    aes_lines = 0;
    for (int e = 0; e < 64; e++) begin
      first_data_cycle[e] = -1;
    end
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // keystream bound on an idle engine
    $display("line: latency of a read hit with memory answering at once");
    preload(34'h100, 6'd3, random_line());
    if ($test$plusargs("corrupt")) begin
      memory[{34'h100, 6'd0}] = memory[{34'h100, 6'd0}] ^ 128'h1;
    end
    read_line(34'h100, 8'h11, 2'b00);
    wait_idle(400);
    if (last_latency != 26) begin
      $display("ERROR: LATENCY %0d, expected 26", last_latency);
      errors++;
    end
    if (first_data_cycle[sampled_entry] - sampled_ar_cycle != 26) begin
      $display("ERROR: first d2d R handshake %0d cycles after AR, expected 26",
               first_data_cycle[sampled_entry] - sampled_ar_cycle);
      errors++;
    end
    $display("line: latency %0d, d2d R handshake at AR + %0d", last_latency,
             first_data_cycle[sampled_entry] - sampled_ar_cycle);

    // write round trip
    $display("line: write round trip");
    mem_latency = 6;
    value = random_line();
    write_line(34'h200, 8'h21, 6'd7, value, 2'b00);
    wait_idle(400);
    check_memory(34'h200);
    read_line(34'h200, 8'h22, 2'b00);
    wait_idle(400);

    // a line never written reads as zero
    $display("line: zero line");
    read_line(34'h300, 8'h31, 2'b00);
    wait_idle(200);

    // ordering across IDs with shuffled memory returns
    $display("line: response order with bursts returned out of order");
    mem_shuffle = 1'b1;
    mem_latency = 10;
    mem_stall   = 1'b1;
    read_first  = 1'b0;
    for (int i = 0; i < 8; i++) begin
      preload(34'h400 + 34'(i), 6'(1 + i), random_line());
    end
    for (int i = 0; i < 8; i++) begin
      read_line(34'h400 + 34'(i), 8'(i % 3), 2'b00);
      write_line(34'h500 + 34'(i), 8'(4 + i % 2), 6'(9 + i), random_line(), 2'b00);
    end
    wait_idle(2000);
    for (int i = 0; i < 8; i++) begin
      check_memory(34'h500 + 34'(i));
      read_line(34'h500 + 34'(i), 8'(7 - i), 2'b00);
    end
    wait_idle(2000);

    // reads committed right behind writes share AES batches with them
    for (int i = 0; i < 6; i++) begin
      write_line(34'h580 + 34'(i), 8'h60, 6'(20 + i), random_line(), 2'b00);
    end
    repeat (24) @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      read_line(34'h400 + 34'(i), 8'h61, 2'b00);
    end
    wait_idle(2000);
    for (int i = 0; i < 6; i++) begin
      check_memory(34'h580 + 34'(i));
    end
    read_first = 1'b1;
    $display("line: %0d keystream blocks held for a write port", held_blocks);
    if (held_blocks == 0) begin
      $display("ERROR: no keystream block met a read-modify-write");
      errors++;
    end

    // errors
    $display("line: error outcomes");
    begin
      request_t request;
      request.id   = 8'h41;
      request.addr = {34'h600, 6'd0};
      request.len  = 8'd0;
      request.size = 3'd4;
      request.key  = 6'd1;
      request.data = '0;
      request.strb = 16'hFFFF;
      request.resp = 2'b10;
      read_requests.push_back(request);
      request.id   = 8'h42;
      request.len  = 8'd3;
      request.data = random_line();
      request.strb = 16'h7FFF;
      write_requests.push_back(request);
    end
    preload(34'h700, 6'd2, random_line());
    memory[mac_address(34'h700)] = memory[mac_address(34'h700)] ^ 128'h1;
    read_line(34'h700, 8'h43, 2'b10);
    preload(34'h701, 6'd2, random_line());
    memory[mac_address(34'h701)][69:64] = 6'd9;
    read_line(34'h701, 8'h44, 2'b10);
    preload(34'h702, 6'd2, random_line());
    memory[{34'h702, 6'd0} + 40'd32] = memory[{34'h702, 6'd0} + 40'd32] ^ (128'h1 << 100);
    read_line(34'h702, 8'h45, 2'b10);
    preload(34'h703, 6'd2, random_line());
    error_read.push_back({34'h703, 6'd0});
    read_line(34'h703, 8'h46, 2'b10);
    error_write.push_back(mac_address(34'h704));
    write_line(34'h704, 8'h47, 6'd4, random_line(), 2'b10);
    read_line(34'h705, 8'h48, 2'b00);
    wait_idle(2000);
    if (read_fail_events != 4 || write_error_events != 1) begin
      $display("ERROR: %0d read fail and %0d write error events, expected 4 and 1", read_fail_events,
               write_error_events);
      errors++;
    end

    mem_stall = 1'b0;

    // walker transfers and hash port beside line traffic
    $display("line: walker read, write and hash beside line traffic");
    value = random_line();
    for (int j = 0; j < 5; j++) begin
      memory[40'h80_0000_0000 + 40'(16 * j)] = value[128*(j % 4) +: 128] ^ 128'(j);
    end
    for (int i = 0; i < 4; i++) begin
      read_line(34'h400 + 34'(i), 8'h50, 2'b00);
    end
    expected_hash = line_hash(value, 64'h0123_4567_89AB_CDEF);
    fork
      walker_read(value);
      walker_write(value[127:0]);
      walker_hash(value, expected_hash);
    join
    wait_idle(2000);

    // core reset with reads and writes in flight, then a request in the first cycle
    $display("line: core reset in mid-traffic");
    for (int i = 0; i < 6; i++) begin
      read_line(34'h400 + 34'(i), 8'h70, 2'b00);
      write_line(34'h900 + 34'(i), 8'h71, 6'(30 + i), random_line(), 2'b00);
    end
    repeat (60) @(posedge clk);
    core_reset();
    value = random_line();
    write_line(34'h980, 8'h72, 6'd12, value, 2'b00);
    wait_idle(1000);
    check_memory(34'h980);
    read_line(34'h980, 8'h73, 2'b00);
    read_line(34'h401, 8'h74, 2'b00);
    wait_idle(1000);

    // sustained rate with reads and writes mixed and a random key on each line
    mem_shuffle = 1'b1;
    measure_rate(34'h1000, 30, 1);
    measure_rate(34'h3000, 0, 1);
    measure_rate(34'h5000, 4, 40);
    ar_gap = 20;
    measure_rate(34'h7000, 10, 20);
    ar_gap = 0;

    if (errors == 0) begin
      $display("line: 1 passed, 0 failed");
      $display("LINE PASS");
    end else begin
      $display("line: 0 passed, 1 failed (%0d errors)", errors);
      $display("LINE FAIL");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200000;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("line: 0 passed, 1 failed");
    $display("LINE FAIL");
    $finish;
  end

endmodule
