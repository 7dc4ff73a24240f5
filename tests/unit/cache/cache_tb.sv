// Dispatch and counter cache unit testbench
module cache_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dispatch ports
  logic         req_valid;
  logic         req_fresh;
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
  logic         key_rd_valid;
  logic         key_rd_ready;
  logic [5:0]   key_rd_id;
  logic         ja_valid;
  logic         ja_ready;
  logic [1:0]   ja_kind;
  logic         ja_write;
  logic [5:0]   ja_tag;
  logic [5:0]   ja_key;
  logic [63:0]  ja_major;
  logic [6:0]   ja_minor;
  logic [33:0]  ja_addr;
  logic         wk_valid;
  logic         wk_ready;
  logic         wk_op;
  logic [39:0]  wk_addr;
  logic [2:0]   wk_region;
  logic [1:0]   wk_way;
  logic         wk_done;
  logic         wk_error;
  logic         wk_busy;
  logic         ctl_enable;
  logic [8*28-1:0] region_base;
  logic [8*28-1:0] region_meta;
  logic [8*3-1:0]  region_levels;
  logic [7:0]   region_valid;
  logic [7:0]   region_ready;
  logic [63:0]  key_valid;
  logic         event_read;
  logic         event_write;
  logic         event_miss;
  logic         disp_idle;

  // dispatch to cache
  logic         lookup_valid;
  logic [5:0]   lookup_set;
  logic [33:0]  lookup_line;
  logic         lookup_write;
  logic [2:0]   lookup_region;
  logic         lookup_keep;
  logic         lookup_hit;
  logic [1:0]   lookup_way;
  logic [63:0]  lookup_major;
  logic [6:0]   lookup_minor;
  logic         lookup_ready;
  logic         maint_allow;

  // maintenance port
  logic         mt_valid;
  logic         mt_ready;
  logic [1:0]   mt_op;
  logic [5:0]   mt_set;
  logic [1:0]   mt_way;
  logic [27:0]  mt_tag;
  logic [511:0] mt_data;
  logic         mt_dirty;
  logic         mt_done;
  logic         mt_hit;
  logic [1:0]   mt_way_out;
  logic         mt_valid_out;
  logic         mt_dirty_out;
  logic [27:0]  mt_tag_out;
  logic [511:0] mt_data_out;

  mee_dispatch u_dispatch (.*);
  mee_counter_cache u_cache (.*);

  // regions: 0 holds 256 KB in two levels, 1 holds 16 MB in three levels
  localparam logic [39:0] BASE_0 = 40'h00_4000_0000;
  localparam logic [39:0] META_0 = 40'h01_0000_0000;
  localparam logic [39:0] BASE_1 = 40'h00_8000_0000;
  localparam logic [39:0] META_1 = 40'h01_4000_0000;
  localparam logic [39:0] META_2 = 40'h01_8000_0000;

  logic [39:0] meta_low = META_0;

  initial begin
    region_base   = '0;
    region_meta   = '0;
    region_levels = '0;
    region_base[0 +: 28]  = BASE_0[39:12];
    region_meta[0 +: 28]  = META_0[39:12];
    region_levels[0 +: 3] = 3'd2;
    region_base[28 +: 28] = BASE_1[39:12];
    region_meta[28 +: 28] = META_1[39:12];
    region_levels[3 +: 3] = 3'd3;
    region_valid = 8'b0000_0011;
    region_ready = 8'b0000_0011;
    key_valid    = 64'h7e;
    ctl_enable   = 1'b1;
  end

  // counter blocks in memory and as the engine should see them
  logic [511:0] memory_image [logic [27:0]];
  logic [511:0] model_block  [logic [27:0]];

  function automatic logic [6:0] block_minor(logic [511:0] block, int line);
    if (line < 32) begin
      return block[32 + 7 * line +: 7];
    end
    return block[288 + 7 * (line - 32) +: 7];
  endfunction

  function automatic logic [511:0] set_minor(logic [511:0] block, int line, logic [6:0] value);
    logic [511:0] result = block;
    if (line < 32) begin
      result[32 + 7 * line +: 7] = value;
    end else begin
      result[288 + 7 * (line - 32) +: 7] = value;
    end
    return result;
  endfunction

  function automatic logic [63:0] block_major(logic [511:0] block);
    return {block[287:256], block[31:0]};
  endfunction

  // create a page block with a mix of unwritten, written and nearly full lines
  task automatic touch_page(logic [27:0] page);
    logic [511:0] block;
    int pick;
    if (memory_image.exists(page)) begin
      return;
    end
    for (int i = 0; i < 16; i++) begin
      block[32 * i +: 32] = $urandom;
    end
    for (int line = 0; line < 64; line++) begin
      pick = $urandom_range(0, 9);
      if (pick < 3) begin
        block = set_minor(block, line, 7'd0);
      end else if (pick == 3) begin
        block = set_minor(block, line, 7'd126);
      end else begin
        block = set_minor(block, line, 7'($urandom_range(1, 120)));
      end
    end
    memory_image[page] = block;
    model_block[page]  = block;
  endtask

  // request source
  typedef struct {
    logic        write;
    logic        bad;
    logic [39:0] addr;
    logic [5:0]  key;
    int          delay;
  } request_t;

  typedef struct {
    logic        write;
    logic        bad;
    logic [39:0] addr;
    logic [5:0]  key;
    logic [5:0]  entry;
    logic        fresh;
    int          handshake;
  } issued_t;

  request_t source_queue [$];
  issued_t  issued_queue [$];
  logic [5:0] next_entry = '0;
  int source_wait = 0;
  int store_stalls = 0;
  int requests_issued = 0;

  task automatic push_request(logic write, logic [39:0] addr, logic [5:0] key, logic bad, int delay);
    request_t request;
    request.write = write;
    request.bad   = bad;
    request.addr  = addr;
    request.key   = key;
    request.delay = delay;
    if (addr >= BASE_0 && addr < BASE_0 + 40'h4_0000) begin
      touch_page(addr[39:12]);
    end
    if (addr >= BASE_1 && addr < BASE_1 + 40'h100_0000) begin
      touch_page(addr[39:12]);
    end
    source_queue.push_back(request);
  endtask

  // A request is offered as the NoC slave offers an AR in its handshake cycle, and as a held request from the next
  // cycle on if dispatch did not take it.
  assign req_ar_valid = req_valid && req_fresh;
  assign req_queued   = req_valid && !req_fresh;

  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_fresh <= 1'b1;
    end else begin
      req_fresh <= !(req_valid && !req_ready);
      if (req_valid && req_ready) begin
        issued_t record;
        record.write     = req_write;
        record.bad       = req_bad;
        record.addr      = req_addr;
        record.key       = req_key;
        record.entry     = req_entry;
        record.fresh     = req_fresh;
        record.handshake = cycle;
        issued_queue.push_back(record);
        requests_issued++;
        void'(source_queue.pop_front());
        next_entry  = next_entry + 6'd1;
        source_wait = (source_queue.size() != 0) ? source_queue[0].delay : 0;
      end
      if (req_valid && !req_ready && !u_cache.store_ready) begin
        store_stalls++;
      end
      if (source_queue.size() != 0 && source_wait == 0) begin
        req_valid <= 1'b1;
        req_write <= source_queue[0].write;
        req_bad   <= source_queue[0].bad;
        req_addr  <= source_queue[0].addr;
        req_key   <= source_queue[0].key;
        req_entry <= next_entry;
      end else begin
        req_valid <= 1'b0;
        if (source_wait > 0) begin
          source_wait--;
        end
      end
    end
  end

  // The key store takes a cycle of its own port now and then during the random traffic.
  logic key_port_random = 1'b0;

  assign key_rd_ready = !key_port_random || cycle % 11 != 5;

  always @(posedge clk) begin
    if (rst_n && key_rd_valid && !key_rd_ready) begin
      fail("key prefetch in a cycle that the key store keeps");
    end
  end

  // pending buffer stand-in
  logic [63:0]  pending_busy;
  logic [33:0]  pending_line [64];
  int           pending_retire [64];
  int           retire_min = 2;
  int           retire_max = 30;
  int           commits = 0;
  int           late_commits = 0;
  int           kind_count [4];
  int           commit_cycles [$];

  always_comb begin
    match_hit = 1'b0;
    for (int e = 0; e < 64; e++) begin
      if (pending_busy[e] && pending_line[e] == match_line) begin
        match_hit = 1'b1;
      end
    end
  end

  function automatic logic [39:0] expected_mac(logic [39:0] addr);
    if (addr >= BASE_1) begin
      return META_1 + 40'(((addr - BASE_1) >> 6) << 4);
    end
    return meta_low + 40'(((addr - BASE_0) >> 6) << 4);
  endfunction

  function automatic logic in_region(logic [39:0] addr);
    return (addr >= BASE_0 && addr < BASE_0 + 40'h4_0000) || (addr >= BASE_1 && addr < BASE_1 + 40'h100_0000);
  endfunction

  logic [27:0] fail_page;
  logic        fail_armed = 1'b0;
  logic        fail_seen  = 1'b0;
  logic [5:0]  fail_entry;

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // check every commit against the model, in request order
  always @(posedge clk) begin
    if (!rst_n) begin
      pending_busy <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (pending_busy[e] && cycle >= pending_retire[e]) begin
          pending_busy[e] <= 1'b0;
        end
      end
      if (ja_valid && !commit_valid) begin
        fail("ja_valid without a commit");
      end
      if (commit_valid) begin
        issued_t      expect_request;
        logic [1:0]   expect_kind;
        logic [27:0]  page;
        int           line;
        logic [6:0]   minor;
        commits++;
        if (issued_queue.size() == 0) begin
          fail("commit with no request issued");
        end else begin
          expect_request = issued_queue.pop_front();
          page = expect_request.addr[39:12];
          line = int'(expect_request.addr[11:6]);
          if (commit_entry != expect_request.entry) begin
            fail($sformatf("commit order: entry %0d, expected %0d", commit_entry, expect_request.entry));
          end
          if (commit_line != expect_request.addr[39:6] || commit_key != expect_request.key) begin
            fail("commit line or key differs");
          end
          if (expect_request.bad || expect_request.key == 6'd0 || !key_valid[expect_request.key] ||
              !in_region(expect_request.addr) || !ctl_enable ||
              (fail_seen && expect_request.entry == fail_entry)) begin
            expect_kind = 2'd3;
          end else begin
            minor = block_minor(model_block[page], line);
            if (expect_request.write) begin
              expect_kind = 2'd1;
              if (minor == 7'd127) begin
                fail("write committed at minor 127");
              end
            end else begin
              expect_kind = (minor == 7'd0) ? 2'd2 : 2'd0;
            end
            if (commit_mac_addr != expected_mac(expect_request.addr)) begin
              fail($sformatf("MAC address %h, expected %h", commit_mac_addr, expected_mac(expect_request.addr)));
            end
            if (expect_kind != 2'd2 && (!ja_valid || ja_major != block_major(model_block[page]) ||
                ja_minor != (expect_request.write ? minor + 7'd1 : minor) || ja_tag != commit_entry ||
                ja_key != commit_key || ja_write != expect_request.write || ja_addr != commit_line ||
                ja_kind != 2'd0)) begin
              fail($sformatf("AES job: major %h minor %0d, expected %h %0d", ja_major, ja_minor,
                             block_major(model_block[page]), expect_request.write ? minor + 7'd1 : minor));
            end
            if (expect_request.write) begin
              model_block[page] = set_minor(model_block[page], line, minor + 7'd1);
            end
          end
          for (int e = 0; e < 64; e++) begin
            if (expect_kind != 2'd3 && pending_busy[e] && pending_line[e] == commit_line) begin
              fail($sformatf("line %h committed while entry %0d holds it", commit_line, e));
            end
          end
          if (commit_kind != expect_kind) begin
            fail($sformatf("entry %0d kind %0d, expected %0d", commit_entry, commit_kind, expect_kind));
          end
          if ((expect_kind == 2'd2 || expect_kind == 2'd3) && ja_valid) begin
            fail("AES job for a zero line or an error");
          end
          if (commit_sample != (commit_kind == 2'd0 && cycle == expect_request.handshake + 3 && expect_request.fresh)) begin
            fail("commit_sample wrong");
          end
          if (cycle != expect_request.handshake + 3) begin
            late_commits++;
          end
          kind_count[commit_kind]++;
          commit_cycles.push_back(cycle);
        end
        pending_busy[commit_entry]   <= 1'b1;
        pending_line[commit_entry]   <= commit_line;
        pending_retire[commit_entry] <= cycle + $urandom_range(retire_min, retire_max);
      end
    end
  end

  // AES queue stand-in with four places, counting the prefetches of the last three cycles as jobs on the way
  int aes_count = 0;
  int aes_jobs = 0;
  int aes_period = 6;
  logic [2:0] prefetch_history;

  assign ja_ready = aes_count + int'(prefetch_history[0]) + int'(prefetch_history[1]) +
                    int'(prefetch_history[2]) <= 3;

  always @(posedge clk) begin
    if (!rst_n) begin
      aes_count        <= 0;
      prefetch_history <= '0;
    end else begin
      int next_count;
      prefetch_history <= {prefetch_history[1:0], key_rd_valid};
      if (key_rd_valid && key_rd_id != req_key && req_valid && req_ready) begin
        fail("key prefetch differs from the request");
      end
      next_count = aes_count + (ja_valid ? 1 : 0);
      if (ja_valid) begin
        aes_jobs++;
      end
      if (aes_count > 0 && cycle % aes_period == 0) begin
        next_count--;
      end
      if (next_count > 4) begin
        fail("AES queue overflow");
      end
      aes_count <= next_count;
    end
  end

  // walker stand-in
  typedef enum int {
    WALK_IDLE,
    WALK_VICTIM,
    WALK_INSTALL,
    WALK_LOOKUP,
    WALK_UPDATE,
    WALK_FINISH
  } walk_state_t;

  walk_state_t walk_state = WALK_IDLE;
  logic        walk_op;
  logic [39:0] walk_addr;
  logic [2:0]  walk_region;
  logic        walk_mt_valid;
  logic [1:0]  walk_mt_op;
  logic [5:0]  walk_mt_set;
  logic [1:0]  walk_mt_way;
  logic [27:0] walk_mt_tag;
  logic [511:0] walk_mt_data;
  logic        walk_mt_dirty;
  logic        walk_error;
  logic [1:0]  install_way;
  int          fills = 0;
  logic [27:0] victim_page_seen;
  int          write_backs = 0;
  int          overflows = 0;

  // maintenance port taken by the final check
  logic        check_owns;
  logic        check_mt_valid;
  logic [1:0]  check_mt_op;
  logic [5:0]  check_mt_set;
  logic [27:0] check_mt_tag;

  assign mt_valid = check_owns ? check_mt_valid : walk_mt_valid;
  assign mt_op    = check_owns ? check_mt_op    : walk_mt_op;
  assign mt_set   = check_owns ? check_mt_set   : walk_mt_set;
  assign mt_tag   = check_owns ? check_mt_tag   : walk_mt_tag;
  assign mt_way   = walk_mt_way;
  assign mt_data  = walk_mt_data;
  assign mt_dirty = walk_mt_dirty;
  assign wk_ready = walk_state == WALK_IDLE && !check_owns;
  assign wk_busy  = walk_state != WALK_IDLE || check_owns;

  function automatic logic [27:0] level0_tag(logic [2:0] region, logic [39:0] addr);
    return {1'b0, region, 2'd0, addr[39:18]};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_state    <= WALK_IDLE;
      walk_mt_valid <= 1'b0;
      wk_done       <= 1'b0;
      wk_error      <= 1'b0;
    end else begin
      wk_done  <= 1'b0;
      wk_error <= 1'b0;
      if (mt_valid && mt_ready && !check_owns) begin
        walk_mt_valid <= 1'b0;
      end
      case (walk_state)
        WALK_IDLE: begin
          if (wk_valid && wk_ready) begin
            walk_op     <= wk_op;
            walk_addr   <= wk_addr;
            walk_region <= wk_region;
            walk_error  <= 1'b0;
            if (wk_op) begin
              overflows++;
              walk_state    <= WALK_LOOKUP;
              walk_mt_valid <= 1'b1;
              walk_mt_op    <= 2'd0;
              walk_mt_set   <= wk_addr[17:12];
              walk_mt_tag   <= level0_tag(wk_region, wk_addr);
            end else if (fail_armed && wk_addr[39:12] == fail_page) begin
              fail_armed <= 1'b0;
              fail_seen  <= 1'b1;
              walk_error <= 1'b1;
              walk_state <= WALK_FINISH;
            end else begin
              fills++;
              walk_state    <= WALK_VICTIM;
              walk_mt_valid <= 1'b1;
              walk_mt_op    <= 2'd1;
              walk_mt_set   <= wk_addr[17:12];
            end
          end
        end
        WALK_VICTIM: begin
          if (mt_done) begin
            logic [27:0] victim_page;
            victim_page = {mt_tag_out[21:0], walk_addr[17:12]};
            victim_page_seen <= mt_valid_out ? victim_page : '0;
            if (mt_valid_out) begin
              if (!model_block.exists(victim_page) || mt_data_out != model_block[victim_page]) begin
                fail($sformatf("victim page %h differs from the model", victim_page));
              end
              if (mt_dirty_out) begin
                memory_image[victim_page] = mt_data_out;
                write_backs++;
              end else if (mt_data_out != memory_image[victim_page]) begin
                fail($sformatf("clean victim page %h differs from memory", victim_page));
              end
            end
            if (memory_image[walk_addr[39:12]] != model_block[walk_addr[39:12]]) begin
              fail("uncached block differs from the model");
            end
            install_way   <= mt_way_out;
            walk_state    <= WALK_INSTALL;
            walk_mt_valid <= 1'b1;
            walk_mt_op    <= 2'd2;
            walk_mt_way   <= mt_way_out;
            walk_mt_tag   <= level0_tag(walk_region, walk_addr);
            walk_mt_data  <= memory_image[walk_addr[39:12]];
            walk_mt_dirty <= 1'b0;
          end
        end
        WALK_LOOKUP: begin
          if (mt_done) begin
            logic [511:0] block;
            logic [63:0]  major;
            if (!mt_hit) begin
              fail("overflow page block not cached");
            end
            if (mt_data_out != model_block[walk_addr[39:12]]) begin
              fail("overflow page block differs from the model");
            end
            block = mt_data_out;
            major = block_major(block) + 64'd1;
            block[31:0]    = major[31:0];
            block[287:256] = major[63:32];
            for (int line = 0; line < 64; line++) begin
              if (block_minor(block, line) != 7'd0) begin
                block = set_minor(block, line, 7'd1);
              end
            end
            model_block[walk_addr[39:12]] = block;
            walk_state    <= WALK_UPDATE;
            walk_mt_valid <= 1'b1;
            walk_mt_op    <= 2'd2;
            walk_mt_way   <= mt_way_out;
            walk_mt_tag   <= level0_tag(walk_region, walk_addr);
            walk_mt_data  <= block;
            walk_mt_dirty <= 1'b1;
          end
        end
        WALK_INSTALL, WALK_UPDATE: begin
          if (mt_done) begin
            walk_state <= WALK_FINISH;
          end
        end
        WALK_FINISH: begin
          wk_done    <= 1'b1;
          wk_error   <= walk_error;
          walk_state <= WALK_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // record the entry of the request whose fill fails
  always @(posedge clk) begin
    if (wk_valid && wk_ready && fail_armed && wk_addr[39:12] == fail_page) begin
      fail_entry <= issued_queue[0].entry;
    end
  end

  // directed and random traffic
  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (source_queue.size() == 0 && !req_valid && disp_idle && walk_state == WALK_IDLE && pending_busy == '0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  function automatic logic [39:0] page_line(logic [39:0] base, int page, int line);
    return base + 40'(page * 4096 + line * 64);
  endfunction

  // run one maintenance operation from the testbench, sampling on the falling edge
  task automatic maintenance(logic [1:0] op, logic [5:0] set, logic [27:0] tag);
    @(negedge clk);
    check_mt_valid = 1'b1;
    check_mt_op    = op;
    check_mt_set   = set;
    check_mt_tag   = tag;
    while (!mt_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    check_mt_valid = 1'b0;
    while (!mt_done) begin
      @(negedge clk);
    end
  endtask

  task automatic check_block(logic [27:0] page, logic [2:0] region);
    logic [39:0] addr;
    addr = {page, 12'd0};
    maintenance(2'd0, addr[17:12], level0_tag(region, addr));
    if (mt_hit && mt_data_out != model_block[page]) begin
      fail($sformatf("cached page %h differs from the model", page));
    end
    if (!mt_hit && memory_image[page] != model_block[page]) begin
      fail($sformatf("page %h in memory differs from the model", page));
    end
  endtask

  int set5_pages [6] = '{5, 69, 133, 197, 261, 325};
  int t0;
  int t1;

  initial begin
    check_owns     = 1'b0;
    check_mt_valid = 1'b0;
    check_mt_op    = 2'd0;
    check_mt_set   = '0;
    check_mt_tag   = '0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    $display("test: read miss, fill and replay");
    push_request(1'b0, page_line(BASE_0, 5, 1), 6'd1, 1'b0, 0);
    wait_idle();
    if (fills != 1) begin
      fail("expected one fill");
    end

    $display("test: read hit commits in cycle 3");
    touch_page(BASE_0[39:12] + 28'd22);
    memory_image[BASE_0[39:12] + 28'd22] = set_minor(memory_image[BASE_0[39:12] + 28'd22], 2, 7'd9);
    model_block[BASE_0[39:12] + 28'd22]  = memory_image[BASE_0[39:12] + 28'd22];
    push_request(1'b0, page_line(BASE_0, 22, 2), 6'd1, 1'b0, 0);
    wait_idle();
    t0 = late_commits;
    t1 = kind_count[0];
    push_request(1'b0, page_line(BASE_0, 22, 2), 6'd2, 1'b0, 0);
    wait_idle();
    if (kind_count[0] != t1 + 1 || late_commits != t0) begin
      fail("read hit did not commit in cycle 3");
    end

    $display("test: back-to-back writes to one block");
    t0 = late_commits;
    push_request(1'b1, page_line(BASE_0, 5, 3), 6'd1, 1'b0, 0);
    push_request(1'b1, page_line(BASE_0, 5, 4), 6'd1, 1'b0, 0);
    push_request(1'b1, page_line(BASE_0, 5, 40), 6'd1, 1'b0, 0);
    push_request(1'b1, page_line(BASE_0, 5, 41), 6'd1, 1'b0, 0);
    wait_idle();
    if (late_commits != t0 || commit_cycles[$] - commit_cycles[$ - 3] != 3) begin
      fail("writes to different lines of one block did not commit back to back");
    end
    push_request(1'b0, page_line(BASE_0, 5, 3), 6'd1, 1'b0, 0);
    push_request(1'b0, page_line(BASE_0, 5, 4), 6'd1, 1'b0, 0);
    push_request(1'b0, page_line(BASE_0, 5, 41), 6'd1, 1'b0, 0);
    wait_idle();

    $display("test: two writes to one line");
    t0 = late_commits;
    push_request(1'b1, page_line(BASE_0, 5, 7), 6'd1, 1'b0, 0);
    push_request(1'b1, page_line(BASE_0, 5, 7), 6'd1, 1'b0, 0);
    push_request(1'b0, page_line(BASE_0, 5, 7), 6'd1, 1'b0, 0);
    wait_idle();
    if (late_commits == t0) begin
      fail("expected a hazard replay");
    end

    $display("test: store buffer fills and drains");
    t0 = store_stalls;
    aes_period = 1;
    for (int i = 0; i < 4; i++) begin
      push_request(1'b0, page_line(BASE_1, set5_pages[i], 10), 6'd3, 1'b0, 0);
    end
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      push_request(1'b1, page_line(BASE_1, set5_pages[i], 10), 6'd3, 1'b0, 0);
      push_request(1'b1, page_line(BASE_1, set5_pages[i], 50), 6'd3, 1'b0, 0);
    end
    wait_idle();
    if (store_stalls == t0) begin
      fail("store buffer never stalled dispatch");
    end
    aes_period = 6;

    $display("test: miss ahead of hits replays in order");
    push_request(1'b0, page_line(BASE_1, set5_pages[4], 11), 6'd4, 1'b0, 0);
    push_request(1'b1, page_line(BASE_0, 5, 12), 6'd4, 1'b0, 0);
    push_request(1'b0, page_line(BASE_0, 5, 13), 6'd4, 1'b0, 0);
    push_request(1'b0, page_line(BASE_0, 5, 12), 6'd4, 1'b0, 0);
    wait_idle();

    // Fill the four ways of set 40 in order, hit way 0 again, and expect way 2 to be replaced.
    $display("test: replacement order");
    for (int i = 0; i < 4; i++) begin
      push_request(1'b0, page_line(BASE_1, 40 + 64 * i, 0), 6'd1, 1'b0, 0);
      wait_idle();
    end
    push_request(1'b0, page_line(BASE_1, 40, 1), 6'd1, 1'b0, 0);
    push_request(1'b0, page_line(BASE_1, 40 + 64 * 4, 0), 6'd1, 1'b0, 0);
    wait_idle();
    if (victim_page_seen != BASE_1[39:12] + 28'(40 + 64 * 2)) begin
      fail($sformatf("replaced page %h, expected the page in way 2", victim_page_seen));
    end

    $display("test: minor overflow hands the page to the walker");
    touch_page(BASE_0[39:12] + 28'd21);
    memory_image[BASE_0[39:12] + 28'd21] = set_minor(memory_image[BASE_0[39:12] + 28'd21], 20, 7'd126);
    model_block[BASE_0[39:12] + 28'd21]  = memory_image[BASE_0[39:12] + 28'd21];
    t0 = overflows;
    push_request(1'b1, page_line(BASE_0, 21, 20), 6'd1, 1'b0, 0);
    push_request(1'b1, page_line(BASE_0, 21, 20), 6'd1, 1'b0, 0);
    push_request(1'b1, page_line(BASE_0, 21, 21), 6'd1, 1'b0, 0);
    push_request(1'b0, page_line(BASE_0, 21, 20), 6'd1, 1'b0, 0);
    wait_idle();
    if (overflows != t0 + 1) begin
      fail("expected one page re-encryption");
    end

    $display("test: errors and a failed fill");
    push_request(1'b0, page_line(BASE_0, 6, 0), 6'd1, 1'b1, 0);
    push_request(1'b0, page_line(BASE_0, 6, 1), 6'd0, 1'b0, 0);
    push_request(1'b1, page_line(BASE_0, 6, 2), 6'd7, 1'b0, 0);
    push_request(1'b0, 40'h00_2000_0000, 6'd1, 1'b0, 0);
    fail_page  = BASE_0[39:12] + 28'd9;
    fail_armed = 1'b1;
    push_request(1'b0, page_line(BASE_0, 9, 0), 6'd1, 1'b0, 0);
    push_request(1'b0, page_line(BASE_0, 5, 1), 6'd1, 1'b0, 0);
    wait_idle();
    if (kind_count[3] != 5) begin
      fail($sformatf("expected five error commits, saw %0d", kind_count[3]));
    end
    fail_seen = 1'b0;

    $display("test: random traffic");
    retire_min = 1;
    retire_max = 40;
    key_port_random = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      int page;
      int line;
      logic [39:0] addr;
      if ($urandom_range(0, 3) == 0) begin
        page = $urandom_range(0, 7);
        addr = page_line(BASE_0, page, 0);
      end else begin
        page = set5_pages[$urandom_range(0, 5)] + ($urandom_range(0, 3) == 0 ? 4 : 0);
        addr = page_line(BASE_1, page, 0);
      end
      line = ($urandom_range(0, 1) == 0) ? $urandom_range(0, 3) : $urandom_range(30, 33);
      addr = addr + 40'(line * 64);
      push_request($urandom_range(0, 2) != 0, addr, 6'($urandom_range(1, 6)), $urandom_range(0, 99) == 0,
                   ($urandom_range(0, 3) == 0) ? $urandom_range(0, 6) : 0);
      if (i % 500 == 499) begin
        $display("  %0d requests queued, %0d committed", i + 1, commits);
      end
      while (source_queue.size() > 50) begin
        @(posedge clk);
      end
    end
    wait_idle();
    key_port_random = 1'b0;

    $display("test: cache and memory match the model");
    check_owns <= 1'b1;
    repeat (4) @(posedge clk);
    foreach (model_block[page]) begin
      check_block(page, page >= BASE_1[39:12] ? 3'd1 : 3'd0);
    end

    // Region 2 covers region 0, so a block cached under region 0 must miss once region 0 is disabled.
    $display("test: region field of the tag");
    check_owns <= 1'b0;
    push_request(1'b0, page_line(BASE_0, 30, 0), 6'd1, 1'b0, 0);
    wait_idle();
    t0 = fills;
    region_base[56 +: 28]  = BASE_0[39:12];
    region_meta[56 +: 28]  = META_2[39:12];
    region_levels[6 +: 3]  = 3'd2;
    region_valid = 8'b0000_0110;
    region_ready = 8'b0000_0110;
    meta_low     = META_2;
    push_request(1'b0, page_line(BASE_0, 30, 1), 6'd1, 1'b0, 0);
    wait_idle();
    if (fills != t0 + 1) begin
      fail("block of region 0 hit for a request of region 2");
    end
    region_valid = 8'b0000_0011;
    region_ready = 8'b0000_0011;
    meta_low     = META_0;
    check_owns <= 1'b1;
    repeat (4) @(posedge clk);

    $display("test: invalidate region 0");
    maintenance(2'd3, 6'd0, {1'b0, 3'd0, 24'd0});
    foreach (model_block[page]) begin
      logic [39:0] addr;
      addr = {page, 12'd0};
      maintenance(2'd0, addr[17:12], level0_tag(page >= BASE_1[39:12] ? 3'd1 : 3'd0, addr));
      if (page < BASE_1[39:12] && mt_hit) begin
        fail($sformatf("page %h still cached after invalidate", page));
      end
    end
    check_owns <= 1'b0;

    $display("requests %0d, commits %0d (read %0d, write %0d, zero %0d, error %0d), late %0d", requests_issued,
             commits, kind_count[0], kind_count[1], kind_count[2], kind_count[3], late_commits);
    $display("fills %0d, write-backs %0d, overflows %0d, store stalls %0d, AES jobs %0d", fills, write_backs,
             overflows, store_stalls, aes_jobs);
    if (commits != requests_issued) begin
      fail("not every request committed");
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #400000;
    $display("ERROR: time-out at cycle %0d", cycle);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
