// Request dispatch
module mee_dispatch (
  input  logic           clk,
  input  logic           rst_n,

  // request from the NoC slave
  input  logic           req_queued,
  input  logic           req_ar_valid,
  output logic           req_ready,
  input  logic           req_write,
  input  logic           req_bad,
  input  logic [39:0]    req_addr,
  input  logic [5:0]     req_key,
  input  logic [5:0]     req_entry,

  // commit to the pending buffer
  output logic           commit_valid,
  output logic [5:0]     commit_entry,
  output logic [1:0]     commit_kind,
  output logic [33:0]    commit_line,
  output logic [39:0]    commit_mac_addr,
  output logic [5:0]     commit_key,
  output logic           commit_sample,
  output logic [33:0]    match_line,
  input  logic           match_hit,

  // AES core port A
  output logic           key_rd_valid,
  input  logic           key_rd_ready,
  output logic [5:0]     key_rd_id,
  output logic           ja_valid,
  input  logic           ja_ready,
  output logic [1:0]     ja_kind,
  output logic           ja_write,
  output logic [5:0]     ja_tag,
  output logic [5:0]     ja_key,
  output logic [63:0]    ja_major,
  output logic [6:0]     ja_minor,
  output logic [33:0]    ja_addr,

  // tree walker
  output logic           wk_valid,
  input  logic           wk_ready,
  output logic           wk_op,
  output logic [39:0]    wk_addr,
  output logic [2:0]     wk_region,
  output logic [1:0]     wk_way,
  input  logic           wk_done,
  input  logic           wk_error,
  input  logic           wk_busy,

  // registers
  input  logic           ctl_enable,
  input  logic [8*28-1:0] region_base,
  input  logic [8*28-1:0] region_meta,
  input  logic [8*3-1:0] region_levels,
  input  logic [7:0]     region_valid,
  input  logic [7:0]     region_ready,
  input  logic [63:0]    key_valid,
  output logic           event_read,
  output logic           event_write,
  output logic           event_miss,
  output logic           disp_idle,

  // counter cache
  output logic           lookup_valid,
  output logic [5:0]     lookup_set,
  output logic [33:0]    lookup_line,
  output logic           lookup_write,
  output logic [2:0]     lookup_region,
  output logic           lookup_keep,
  input  logic           lookup_hit,
  input  logic [1:0]     lookup_way,
  input  logic [63:0]    lookup_major,
  input  logic [6:0]     lookup_minor,
  input  logic           lookup_ready,
  output logic           maint_allow
);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_ZERO  = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [1:0] CAUSE_HAZARD   = 2'd0;
  localparam logic [1:0] CAUSE_MISS     = 2'd1;
  localparam logic [1:0] CAUSE_OVERFLOW = 2'd2;

  typedef enum logic [1:0] {
    REPLAY_RUN,
    REPLAY_HAZARD,
    REPLAY_WALK_REQUEST,
    REPLAY_WALK_WAIT
  } replay_state_t;

  typedef struct packed {
    logic        write;
    logic        bad;
    logic [33:0] line;
    logic [5:0]  key;
    logic [5:0]  entry;
  } request_t;

  // The line offset is checked in the NoC slave.
  logic unused_offset;
  assign unused_offset = ^req_addr[5:0];

  // pipeline registers
  logic        s1_valid;
  request_t    s1_request;
  logic        s1_late;

  logic        s2_valid;
  request_t    s2_request;
  logic        s2_late;
  logic        s2_error;
  logic        s2_hazard;
  logic [2:0]  s2_region;
  logic [27:0] s2_meta;
  logic [23:0] s2_offset;

  logic        s3_valid;
  logic        s3_commit;
  logic [1:0]  s3_kind;
  logic [1:0]  s3_cause;
  request_t    s3_request;
  logic        s3_late;
  logic [39:0] s3_mac_addr;
  logic [63:0] s3_major;
  logic [6:0]  s3_minor;
  logic [2:0]  s3_region;
  logic [1:0]  s3_way;

  // replay queue, oldest in entry 0
  request_t      replay_queue [3];
  logic [1:0]    replay_count;
  replay_state_t replay_state;
  logic [1:0]    replay_cause;
  logic [39:0]   walk_addr;
  logic [2:0]    walk_region;
  logic [1:0]    walk_way;

  logic        squash;
  logic        can_issue;
  logic        replay_issue;
  logic        issue_queued;
  logic        issue_port;
  logic        issue;
  request_t    source;

  // squash in cycle 3 of a request that could not commit
  assign squash = s3_valid && !s3_commit;

  // Issue only while the AES queue has room for this job and every one still in the pipeline. ja_ready counts
  // the jobs in flight, so the job of cycle 3 is pushed without a handshake. The counter cache and the key store
  // each take a cycle of their own port now and then, and say so a cycle ahead.
  assign can_issue = !wk_busy && !squash && lookup_ready && key_rd_ready && ja_ready;

  assign req_ready    = can_issue && replay_count == 2'd0;
  assign replay_issue = can_issue && replay_count != 2'd0 && replay_state == REPLAY_RUN;

  // Issue the replay queue's head or a queued request, else the AR in its handshake cycle. Only the AR valid comes
  // late from the port, so it passes two gates to the macro enables.
  assign issue_queued = replay_issue || (req_ready && req_queued);
  assign issue_port   = req_ready && !req_queued;
  assign issue        = issue_queued || (req_ar_valid && issue_port);

  // select the request of cycle 0
  always_comb begin
    if (replay_count != 2'd0) begin
      source = replay_queue[0];
    end else begin
      source.write = req_write;
      source.bad   = req_bad;
      source.line  = req_addr[39:6];
      source.key   = req_key;
      source.entry = req_entry;
    end
  end

  // address the counter and key macros in cycle 0
  assign lookup_valid = issue;
  assign lookup_set   = source.line[11:6];
  assign key_rd_valid = issue;
  assign key_rd_id    = source.key;

  // advance to cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  // Load cycle 1 in every cycle, so that the AR valid enables none of it. A request that did not issue in its
  // handshake cycle is marked late and is not timed into LATENCY.
  always_ff @(posedge clk) begin
    s1_request <= source;
    s1_late    <= replay_count != 2'd0 || req_queued;
  end

  assign lookup_line  = s1_request.line;
  assign lookup_write = s1_request.write;

  // look up the region in cycle 1
  logic        region_found;
  logic [2:0]  region_index;
  logic [27:0] region_meta_hit;
  logic [23:0] region_offset_mask;

  always_comb begin
    region_found       = 1'b0;
    region_index       = '0;
    region_meta_hit    = '0;
    region_offset_mask = '0;
    for (int r = 7; r >= 0; r--) begin
      logic [27:0] page_mask;
      logic [23:0] offset_mask;
      logic        levels_legal;
      levels_legal = 1'b1;
      case (region_levels[3 * r +: 3])
        3'd1: begin
          page_mask   = 28'hfffffff;
          offset_mask = 24'h00003f;
        end
        3'd2: begin
          page_mask   = 28'hfffffc0;
          offset_mask = 24'h000fff;
        end
        3'd3: begin
          page_mask   = 28'hffff000;
          offset_mask = 24'h03ffff;
        end
        3'd4: begin
          page_mask   = 28'hffc0000;
          offset_mask = 24'hffffff;
        end
        default: begin
          page_mask    = 28'hfffffff;
          offset_mask  = 24'h000000;
          levels_legal = 1'b0;
        end
      endcase
      if (region_valid[r] && region_ready[r] && levels_legal &&
          ((s1_request.line[33:6] ^ region_base[28 * r +: 28]) & page_mask) == 28'd0) begin
        region_found       = 1'b1;
        region_index       = 3'(r);
        region_meta_hit    = region_meta[28 * r +: 28];
        region_offset_mask = offset_mask;
      end
    end
  end

  // check the request in cycle 1
  logic s1_error;
  logic s1_hazard;

  assign s1_error = s1_request.bad || !ctl_enable || s1_request.key == 6'd0 || !key_valid[s1_request.key] ||
                    !region_found;

  // Match the replay queue's head while a hazard replay waits, when cycle 1 is always empty.
  assign match_line = replay_state == REPLAY_HAZARD ? replay_queue[0].line : s1_request.line;
  assign s1_hazard  = match_hit || (s2_valid && s2_request.line == s1_request.line) ||
                      (s3_valid && s3_request.line == s1_request.line);

  // advance to cycle 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_request <= s1_request;
      s2_late    <= s1_late;
      s2_error   <= s1_error;
      s2_hazard  <= s1_hazard;
      s2_region  <= region_index;
      s2_meta    <= region_meta_hit;
      s2_offset  <= s1_request.line[23:0] & region_offset_mask;
    end
  end

  // decide the outcome in cycle 2
  logic        s2_commit;
  logic [1:0]  s2_kind;
  logic [1:0]  s2_cause;
  logic [39:0] s2_mac_addr;

  assign lookup_region = s2_region;
  assign lookup_keep   = s2_valid && !squash && !s2_error && !s2_hazard;

  always_comb begin
    s2_commit = 1'b1;
    s2_kind   = s2_request.write ? KIND_WRITE : KIND_READ;
    s2_cause  = CAUSE_HAZARD;
    if (s2_error) begin
      s2_kind = KIND_ERROR;
    end else if (s2_hazard) begin
      s2_commit = 1'b0;
    end else if (!lookup_hit) begin
      s2_commit = 1'b0;
      s2_cause  = CAUSE_MISS;
    end else if (s2_request.write && lookup_minor == 7'd127) begin
      s2_commit = 1'b0;
      s2_cause  = CAUSE_OVERFLOW;
    end else if (!s2_request.write && lookup_minor == 7'd0) begin
      s2_kind = KIND_ZERO;
    end
  end

  // place the MAC slot at M + 16 n
  assign s2_mac_addr = {s2_meta + 28'(s2_offset[23:8]), s2_offset[7:0], 4'd0};

  // advance to cycle 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_commit   <= s2_commit;
      s3_kind     <= s2_kind;
      s3_cause    <= s2_cause;
      s3_request  <= s2_request;
      s3_late     <= s2_late;
      s3_mac_addr <= s2_mac_addr;
      s3_major    <= lookup_major;
      s3_minor    <= s2_request.write ? lookup_minor + 7'd1 : lookup_minor;
      s3_region   <= s2_region;
      s3_way      <= lookup_way;
    end
  end

  // commit in cycle 3
  assign commit_valid    = s3_valid && s3_commit;
  assign commit_entry    = s3_request.entry;
  assign commit_kind     = s3_kind;
  assign commit_line     = s3_request.line;
  assign commit_mac_addr = s3_mac_addr;
  assign commit_key      = s3_request.key;
  assign commit_sample   = commit_valid && s3_kind == KIND_READ && !s3_late;

  assign ja_valid = commit_valid && (s3_kind == KIND_READ || s3_kind == KIND_WRITE);
  assign ja_kind  = 2'd0;
  assign ja_write = s3_request.write;
  assign ja_tag   = s3_request.entry;
  assign ja_key   = s3_request.key;
  assign ja_major = s3_major;
  assign ja_minor = s3_minor;
  assign ja_addr  = s3_request.line;

  assign event_read  = commit_valid && !s3_request.write;
  assign event_write = commit_valid && s3_request.write;
  assign event_miss  = squash && s3_cause == CAUSE_MISS;

  // Queue the squashed request ahead of the younger ones in cycles 1 and 2, then any that were still waiting.
  request_t   queue_next [3];
  logic [1:0] count_next;

  always_comb begin
    request_t candidate [6];
    logic [5:0] candidate_valid;
    candidate[0] = s3_request;
    candidate[1] = s2_request;
    candidate[2] = s1_request;
    candidate[3] = replay_queue[0];
    candidate[4] = replay_queue[1];
    candidate[5] = replay_queue[2];
    candidate_valid = {replay_count == 2'd3, replay_count >= 2'd2, replay_count >= 2'd1, s1_valid, s2_valid,
                       1'b1};
    queue_next = replay_queue;
    count_next = '0;
    for (int c = 0; c < 6; c++) begin
      if (candidate_valid[c] && count_next != 2'd3) begin
        queue_next[count_next] = candidate[c];
        count_next = count_next + 2'd1;
      end
    end
  end

  // run the replay queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count <= '0;
      replay_state <= REPLAY_RUN;
      replay_cause <= CAUSE_HAZARD;
    end else if (squash) begin
      replay_count <= count_next;
      replay_cause <= s3_cause;
      replay_state <= (s3_cause == CAUSE_HAZARD) ? REPLAY_HAZARD : REPLAY_WALK_REQUEST;
    end else begin
      if (replay_issue) begin
        replay_count <= replay_count - 2'd1;
      end
      case (replay_state)
        REPLAY_HAZARD: begin
          if (!match_hit) begin
            replay_state <= REPLAY_RUN;
          end
        end
        REPLAY_WALK_REQUEST: begin
          if (wk_ready) begin
            replay_state <= REPLAY_WALK_WAIT;
          end
        end
        REPLAY_WALK_WAIT: begin
          if (wk_done) begin
            replay_state <= REPLAY_RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // A fill that fails makes the waiting request commit as an error when it is replayed.
  always_ff @(posedge clk) begin
    if (squash) begin
      replay_queue <= queue_next;
    end else if (replay_issue) begin
      replay_queue[0] <= replay_queue[1];
      replay_queue[1] <= replay_queue[2];
    end else if (replay_state == REPLAY_WALK_WAIT && wk_done && wk_error) begin
      replay_queue[0].bad <= 1'b1;
    end
  end

  // hand the miss or the overflow to the walker
  always_ff @(posedge clk) begin
    if (squash) begin
      walk_addr   <= {s3_request.line, 6'd0};
      walk_region <= s3_region;
      walk_way    <= s3_way;
    end
  end

  assign wk_valid  = replay_state == REPLAY_WALK_REQUEST;
  assign wk_op     = replay_cause == CAUSE_OVERFLOW;
  assign wk_addr   = walk_addr;
  assign wk_region = walk_region;
  assign wk_way    = walk_way;

  // report idle and release the cache to the walker
  assign disp_idle   = !s1_valid && !s2_valid && !s3_valid && replay_count == 2'd0;
  assign maint_allow = wk_busy && !s1_valid && !s2_valid && !s3_valid;

endmodule
