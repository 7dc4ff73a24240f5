// AES core
module mee_aes_core #(parameter int ROUND_UNITS = 3) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      key_rd_valid,
  output logic                      key_rd_ready,
  input  logic [5:0]                key_rd_id,
  input  logic                      ja_valid,
  output logic                      ja_ready,
  input  logic [1:0]                ja_kind,
  input  logic                      ja_write,
  input  logic [5:0]                ja_tag,
  input  logic [5:0]                ja_key,
  input  logic [63:0]               ja_major,
  input  logic [6:0]                ja_minor,
  input  logic [33:0]               ja_addr,
  input  logic                      jb_valid,
  output logic                      jb_ready,
  input  logic [1:0]                jb_kind,
  input  logic [5:0]                jb_tag,
  input  logic [5:0]                jb_key,
  input  logic [63:0]               jb_major,
  input  logic [6:0]                jb_minor,
  input  logic [33:0]               jb_addr,
  output logic [ROUND_UNITS-1:0]    res_valid,
  output logic [ROUND_UNITS-1:0]    res_port,
  output logic [ROUND_UNITS*6-1:0]  res_tag,
  output logic [ROUND_UNITS*3-1:0]  res_block,
  output logic [ROUND_UNITS*128-1:0] res_data,
  output logic [ROUND_UNITS*64-1:0] res_hkey,
  input  logic                      kw_valid,
  output logic                      kw_ready,
  input  logic [5:0]                kw_id,
  input  logic [255:0]              kw_data,
  output logic [63:0]               key_valid,
  output logic                      idle
);

  localparam int UNITS = ROUND_UNITS;
  localparam int ENTRIES = 4;
  localparam int CANDIDATES = ENTRIES + 1;
  localparam int BYPASS = ENTRIES;
  localparam int BATCH_CYCLES = 20;
  localparam int PATIENCE = 16;
  localparam int WAIT_BITS = $clog2(PATIENCE);

  // Key store and read pipeline

  logic         store_ce;
  logic         store_we;
  logic [5:0]   store_addr;
  // verilator lint_off UNUSEDSIGNAL
  // Key bits [255:192] are reserved and never read.
  logic [255:0] store_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic         store_write;
  logic         fetch_want;
  logic         fetch_busy;
  logic         fetch_issue;
  logic [5:0]   fetch_id;
  logic         fetch_turn;
  logic         write_turn;
  logic         fetch_next;

  logic         read_valid;
  logic         read_fetch;
  logic [5:0]   read_id;
  logic         fetched_valid;
  logic         fetched_fetch;
  logic [5:0]   fetched_id;
  logic [191:0] fetched_key;
  logic         held_valid;
  logic         held_fetch;
  logic [5:0]   held_id;
  logic [127:0] held_aes_key;
  logic [63:0]  held_hash_key;
  logic [31:0]  held_sub_word;
  logic [31:0]  fetched_rotated;
  logic [31:0]  fetched_sub_word;

  // Reserve the port a cycle ahead for a queue fetch, else for a key write, and hold the prefetch off in that
  // cycle, so that the AR valid never selects the key store address.
  assign fetch_next = fetch_want && !fetch_busy && !fetch_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_turn <= 1'b0;
      write_turn <= 1'b0;
    end else begin
      fetch_turn <= fetch_next;
      write_turn <= kw_valid && !write_turn && !fetch_next;
    end
  end

  // A fetch whose entry has meanwhile found its key in the held copy is dropped.
  assign key_rd_ready = !fetch_turn && !write_turn;
  assign fetch_issue = fetch_turn && fetch_want;
  assign store_write = write_turn && kw_valid;
  assign kw_ready = write_turn;
  assign store_ce = key_rd_valid || fetch_issue || store_write;
  assign store_we = store_write;
  assign store_addr = key_rd_ready ? key_rd_id : (fetch_turn ? fetch_id : kw_id);

  mee_sram_64x256 u_key_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (kw_data),
    .rdata (store_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= '0;
    end else if (store_write) begin
      key_valid[kw_id] <= 1'b1;
    end
  end

  // track the reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fetch <= 1'b0;
    end else begin
      read_valid <= key_rd_valid || fetch_issue;
      read_fetch <= fetch_issue;
    end
    read_id <= store_addr;
  end

  // A key write drops every copy in the read pipeline with the same ID, so that no later job picks up the old key.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      fetched_fetch <= 1'b0;
    end else begin
      fetched_valid <= read_valid && !(store_write && kw_id == read_id);
      fetched_fetch <= read_fetch;
    end
    fetched_id <= read_id;
    if (read_valid) begin
      fetched_key <= store_rdata[191:0];
    end
  end

  // precompute SubWord(RotWord(w3)) of the held key
  assign fetched_rotated = {fetched_key[23:0], fetched_key[31:24]};

  for (genvar n = 0; n < 4; n++) begin : g_held_sbox
    mee_aes_sbox u_sbox (
      .in  (fetched_rotated[31-8*n -: 8]),
      .out (fetched_sub_word[31-8*n -: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_fetch <= 1'b0;
    end else if (fetched_valid) begin
      held_valid <= !(store_write && kw_id == fetched_id);
      held_fetch <= fetched_fetch;
    end else begin
      held_valid <= held_valid && !(store_write && kw_id == held_id);
      held_fetch <= 1'b0;
    end
    if (fetched_valid) begin
      held_id <= fetched_id;
      held_aes_key <= fetched_key[127:0];
      held_hash_key <= fetched_key[191:128];
      held_sub_word <= fetched_sub_word;
    end
  end

  assign fetch_busy = read_fetch || fetched_fetch || held_fetch;

  // Job queue

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_port;
  logic [ENTRIES-1:0][1:0]   entry_class;
  logic [ENTRIES-1:0]        entry_record;
  logic [ENTRIES-1:0][5:0]   entry_tag;
  logic [ENTRIES-1:0][5:0]   entry_key_id;
  logic [ENTRIES-1:0]        entry_key_ready;
  logic [ENTRIES-1:0][127:0] entry_base;
  logic [ENTRIES-1:0][127:0] entry_aes_key;
  logic [ENTRIES-1:0][63:0]  entry_hash_key;
  logic [ENTRIES-1:0][31:0]  entry_sub_word;
  logic [ENTRIES-1:0][2:0]   entry_next;
  logic [ENTRIES*ENTRIES-1:0] entry_older;
  logic [ENTRIES-1:0][WAIT_BITS-1:0] entry_wait;

  logic [2:0]  prefetch_history;
  logic [2:0]  occupancy;
  logic [2:0]  reserved;
  logic [ENTRIES-1:0] allocate_a;
  logic [ENTRIES-1:0] allocate_b;
  logic [ENTRIES-1:0] key_match;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] fetch_select;
  logic        ja_key_match;
  logic        jb_key_match;
  logic [127:0] ja_fields;
  logic [127:0] jb_fields;

  // count queued jobs and the jobs that dispatch may still deliver
  always_comb begin
    occupancy = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      occupancy = occupancy + {2'b00, entry_valid[e]};
    end
    reserved = {2'b00, prefetch_history[0]} + {2'b00, prefetch_history[1]} + {2'b00, prefetch_history[2]};
  end

  // Dispatch presents a job three cycles after its prefetch, so each prefetch of the last three cycles counts as a
  // job that is on its way.
  assign ja_ready = (occupancy + reserved) <= 3'd3;
  assign jb_ready = (occupancy + reserved) <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_history <= '0;
    end else begin
      prefetch_history <= {prefetch_history[1:0], key_rd_valid};
    end
  end

  // pick free entries for the arrivals
  always_comb begin
    allocate_a = '0;
    allocate_b = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e] && ja_valid) begin
        allocate_a = '0;
        allocate_a[e] = 1'b1;
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e] && !allocate_a[e] && jb_valid && jb_ready) begin
        allocate_b = '0;
        allocate_b[e] = 1'b1;
      end
    end
  end

  // match jobs against the held key
  assign ja_key_match = held_valid && ja_key == held_id;
  assign jb_key_match = held_valid && jb_key == held_id;
  assign ja_fields = {ja_major, 1'b0, ja_minor, ja_addr, 22'h000000};
  assign jb_fields = {jb_major, 1'b0, jb_minor, jb_addr, 22'h000000};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      key_match[e] = held_valid && entry_key_id[e] == held_id;
      waiting[e] = entry_valid[e] && !entry_key_ready[e] && !key_match[e];
    end
  end

  // fetch the key of the oldest waiting entry
  always_comb begin
    fetch_select = '0;
    fetch_id = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      logic older_waiting;
      older_waiting = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e && waiting[j] && entry_older[ENTRIES*j+e]) begin
          older_waiting = 1'b1;
        end
      end
      fetch_select[e] = waiting[e] && !older_waiting;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (fetch_select[e]) begin
        fetch_id = fetch_id | entry_key_id[e];
      end
    end
  end

  assign fetch_want = |waiting;

  // Scheduler

  logic                         busy;
  logic [4:0]                   count;
  logic                         last_even;
  logic                         last_odd;
  logic                         fill_odd;
  logic                         fill_even;
  logic                         fill;

  logic [CANDIDATES-1:0]        candidate_eligible;
  logic [CANDIDATES-1:0][1:0]   candidate_class;
  logic [CANDIDATES-1:0]        candidate_port;
  logic [CANDIDATES-1:0]        candidate_record;
  logic [CANDIDATES-1:0][5:0]   candidate_tag;
  logic [CANDIDATES-1:0][2:0]   candidate_next;
  logic [CANDIDATES-1:0][2:0]   candidate_remaining;
  logic [CANDIDATES-1:0][127:0] candidate_base;
  logic [CANDIDATES-1:0][127:0] candidate_aes_key;
  logic [CANDIDATES-1:0][63:0]  candidate_hash_key;
  logic [CANDIDATES-1:0][31:0]  candidate_sub_word;
  logic [CANDIDATES*CANDIDATES-1:0] beats;
  logic [CANDIDATES-1:0]        first;
  logic [CANDIDATES-1:0]        second;

  logic         have_first;
  logic         have_second;
  logic         first_record;
  logic [2:0]   first_next;
  logic [2:0]   first_remaining;
  logic [2:0]   first_count;
  logic         first_done;
  logic         first_port;
  logic         second_port;
  logic [5:0]   first_tag;
  logic [5:0]   second_tag;
  logic [127:0] first_base;
  logic [127:0] second_base;
  logic [1:0][127:0] context_key;
  logic [1:0][31:0]  context_word;
  logic [1:0][63:0]  context_hash_key;

  logic [UNITS-1:0]          slot_valid;
  logic [UNITS-1:0]          slot_context;
  logic [UNITS-1:0][2:0]     slot_block;
  logic [UNITS-1:0][3:0]     slot_field;
  logic [UNITS-1:0][127:0]   slot_input;

  // gather the queue entries and the arriving port A job
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      candidate_eligible[e] = entry_valid[e] && entry_key_ready[e];
      candidate_port[e] = entry_port[e];
      candidate_record[e] = entry_record[e];
      candidate_tag[e] = entry_tag[e];
      candidate_next[e] = entry_next[e];
      candidate_base[e] = entry_base[e];
      candidate_aes_key[e] = entry_aes_key[e];
      candidate_hash_key[e] = entry_hash_key[e];
      candidate_sub_word[e] = entry_sub_word[e];
      if (entry_next[e] != 3'd0) begin
        candidate_class[e] = 2'd0;
      end else begin
        candidate_class[e] = entry_class[e];
      end
    end
    candidate_eligible[BYPASS] = ja_valid && ja_key_match;
    candidate_port[BYPASS] = 1'b0;
    candidate_record[BYPASS] = ja_kind == 2'd2;
    candidate_tag[BYPASS] = ja_tag;
    candidate_next[BYPASS] = 3'd0;
    candidate_base[BYPASS] = ja_fields ^ held_aes_key;
    candidate_aes_key[BYPASS] = held_aes_key;
    candidate_hash_key[BYPASS] = held_hash_key;
    candidate_sub_word[BYPASS] = held_sub_word;
    candidate_class[BYPASS] = ja_write ? 2'd3 : 2'd1;
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_remaining[c] = candidate_record[c] ? 3'd1 : 3'd5 - candidate_next[c];
    end
  end

  // rank by class (started job, reads, port B, writes), then by age
  always_comb begin
    for (int a = 0; a < CANDIDATES; a++) begin
      for (int b = 0; b < CANDIDATES; b++) begin
        logic older;
        logic ahead;
        if (a == BYPASS) begin
          older = 1'b0;
        end else if (b == BYPASS) begin
          older = 1'b1;
        end else begin
          older = entry_older[ENTRIES*a+b];
        end
        ahead = candidate_class[a] < candidate_class[b] || (candidate_class[a] == candidate_class[b] && older);
        if (a == b) begin
          beats[CANDIDATES*a+b] = 1'b0;
        end else begin
          beats[CANDIDATES*a+b] = candidate_eligible[a] && (!candidate_eligible[b] || ahead);
        end
      end
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      logic [2:0] rank;
      rank = '0;
      for (int b = 0; b < CANDIDATES; b++) begin
        rank = rank + {2'b00, beats[CANDIDATES*b+c]};
      end
      first[c] = candidate_eligible[c] && rank == 3'd0;
      second[c] = candidate_eligible[c] && rank == 3'd1;
    end
  end

  // select the two jobs of this phase
  always_comb begin
    have_first = |first;
    first_record = 1'b0;
    first_next = '0;
    first_remaining = '0;
    first_port = 1'b0;
    second_port = 1'b0;
    first_tag = '0;
    second_tag = '0;
    first_base = '0;
    second_base = '0;
    context_key = '0;
    context_word = '0;
    context_hash_key = '0;
    have_second = 1'b0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (first[c]) begin
        first_record = first_record | candidate_record[c];
        first_next = first_next | candidate_next[c];
        first_remaining = first_remaining | candidate_remaining[c];
        first_port = first_port | candidate_port[c];
        first_tag = first_tag | candidate_tag[c];
        first_base = first_base | candidate_base[c];
        context_key[0] = context_key[0] | candidate_aes_key[c];
        context_word[0] = context_word[0] | candidate_sub_word[c];
        context_hash_key[0] = context_hash_key[0] | candidate_hash_key[c];
      end
      if (second[c]) begin
        have_second = have_second | !candidate_record[c];
        second_port = second_port | candidate_port[c];
        second_tag = second_tag | candidate_tag[c];
        second_base = second_base | candidate_base[c];
        context_key[1] = context_key[1] | candidate_aes_key[c];
        context_word[1] = context_word[1] | candidate_sub_word[c];
        context_hash_key[1] = context_hash_key[1] | candidate_hash_key[c];
      end
    end
    if (first_remaining > 3'(UNITS)) begin
      first_count = 3'(UNITS);
    end else begin
      first_count = first_remaining;
    end
    first_done = first_remaining <= 3'(UNITS);
  end

  // Only the started job and one fresh line job share a phase, and a record pad never takes the second place, so the
  // block numbers of one phase are always distinct.
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic [2:0]   block;
      logic [127:0] block_input;
      if (3'(u) < first_count) begin
        slot_valid[u] = have_first;
        slot_context[u] = 1'b0;
        block = first_record ? 3'd4 : first_next + 3'(u);
        block_input = first_base;
      end else begin
        slot_valid[u] = have_first && have_second;
        slot_context[u] = 1'b1;
        block = 3'(u) - first_count;
        block_input = second_base;
      end
      slot_block[u] = block;
      if (!slot_context[u] && first_record) begin
        slot_field[u] = 4'b1000;
      end else if (block == 3'd4) begin
        slot_field[u] = 4'b0100;
      end else begin
        slot_field[u] = {2'b00, block[1:0]};
      end
      block_input[21:18] = block_input[21:18] ^ slot_field[u];
      slot_input[u] = block_input;
    end
  end

  // start a batch when the units are free and a job is ready
  assign fill_even = (!busy || last_even) && have_first;
  assign fill = fill_even || fill_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      last_even <= 1'b0;
      last_odd <= 1'b0;
      fill_odd <= 1'b0;
    end else begin
      if (fill_even) begin
        busy <= 1'b1;
        count <= 5'd1;
      end else if (busy && last_even) begin
        busy <= 1'b0;
      end else if (busy) begin
        count <= count + 5'd1;
      end
      last_even <= busy && count == 5'(BATCH_CYCLES - 1);
      last_odd <= last_even;
      fill_odd <= fill_even;
    end
  end

  // update the queue entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_key_ready[e] <= 1'b0;
        entry_next[e] <= '0;
      end else if (allocate_a[e]) begin
        entry_valid[e] <= !(fill && first[BYPASS] && first_done);
        entry_key_ready[e] <= ja_key_match;
        if (fill && first[BYPASS]) begin
          entry_next[e] <= first_count;
        end else if (fill && second[BYPASS] && have_second) begin
          entry_next[e] <= 3'(UNITS) - first_count;
        end else begin
          entry_next[e] <= '0;
        end
      end else if (allocate_b[e]) begin
        entry_valid[e] <= 1'b1;
        entry_key_ready[e] <= jb_key_match;
        entry_next[e] <= '0;
      end else if (entry_valid[e]) begin
        if (fill && first[e]) begin
          entry_valid[e] <= !first_done;
          entry_next[e] <= entry_next[e] + first_count;
        end else if (fill && second[e] && have_second) begin
          entry_next[e] <= 3'(UNITS) - first_count;
        end
        if (!entry_key_ready[e] && key_match[e]) begin
          entry_key_ready[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate_a[e]) begin
        entry_port[e] <= 1'b0;
        entry_record[e] <= ja_kind == 2'd2;
        entry_tag[e] <= ja_tag;
        entry_key_id[e] <= ja_key;
        entry_base[e] <= ja_key_match ? ja_fields ^ held_aes_key : ja_fields;
        entry_aes_key[e] <= held_aes_key;
        entry_hash_key[e] <= held_hash_key;
        entry_sub_word[e] <= held_sub_word;
      end else if (allocate_b[e]) begin
        entry_port[e] <= 1'b1;
        entry_record[e] <= jb_kind == 2'd2;
        entry_tag[e] <= jb_tag;
        entry_key_id[e] <= jb_key;
        entry_base[e] <= jb_key_match ? jb_fields ^ held_aes_key : jb_fields;
        entry_aes_key[e] <= held_aes_key;
        entry_hash_key[e] <= held_hash_key;
        entry_sub_word[e] <= held_sub_word;
      end else if (entry_valid[e] && !entry_key_ready[e] && key_match[e]) begin
        entry_base[e] <= entry_base[e] ^ held_aes_key;
        entry_aes_key[e] <= held_aes_key;
        entry_hash_key[e] <= held_hash_key;
        entry_sub_word[e] <= held_sub_word;
      end
    end
  end

  // Move a port B job or a write into the read class once it has waited through PATIENCE batch starts, so that a
  // stream of reads cannot hold it back. The class is kept in flops to keep its decode off the ranking path.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate_a[e]) begin
        entry_class[e] <= ja_write ? 2'd3 : 2'd1;
        entry_wait[e] <= '0;
      end else if (allocate_b[e]) begin
        entry_class[e] <= 2'd2;
        entry_wait[e] <= '0;
      end else if (fill_even && entry_valid[e] && entry_class[e] != 2'd1) begin
        entry_wait[e] <= entry_wait[e] + WAIT_BITS'(1);
        if (entry_wait[e] == WAIT_BITS'(PATIENCE - 1)) begin
          entry_class[e] <= 2'd1;
        end
      end
    end
  end

  // order new entries behind every queued one, port A ahead of port B
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (allocate_a[i] || allocate_b[i]) begin
          entry_older[ENTRIES*i+j] <= allocate_a[i] && allocate_b[j];
        end else if (allocate_a[j] || allocate_b[j]) begin
          entry_older[ENTRIES*i+j] <= 1'b1;
        end
      end
    end
  end

  // Round units and key expander

  logic [1:0][127:0] round_key;
  logic [3:0]        round;

  // Stage B produces round key (count + 1) / 2 of its phase.
  assign round = count[4:1] + {3'b000, count[0]};

  mee_aes_key_expand u_key_expand (
    .clk       (clk),
    .load      (fill),
    .load_key  (context_key),
    .load_word (context_word),
    .round     (round),
    .round_key (round_key)
  );

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    mee_aes_round u_round (
      .clk          (clk),
      .rst_n        (rst_n),
      .load_block   (slot_input[u]),
      .load_context (slot_context[u]),
      .start_next   (fill),
      .last         (last_even || last_odd),
      .round_key_0  (round_key[0]),
      .round_key_1  (round_key[1]),
      .result       (res_data[128*u +: 128])
    );
  end

  // Result lanes

  logic [UNITS-1:0]        even_valid;
  logic [UNITS-1:0]        even_port;
  logic [UNITS-1:0]        even_context;
  logic [UNITS-1:0][5:0]   even_tag;
  logic [UNITS-1:0][2:0]   even_block;
  logic [1:0][63:0]        even_hash_key;
  logic [UNITS-1:0]        odd_valid;
  logic [UNITS-1:0]        odd_port;
  logic [UNITS-1:0]        odd_context;
  logic [UNITS-1:0][5:0]   odd_tag;
  logic [UNITS-1:0][2:0]   odd_block;
  logic [1:0][63:0]        odd_hash_key;
  logic [UNITS-1:0]        slot_port;
  logic [UNITS-1:0][5:0]   slot_tag;

  // label each slot with its job
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      slot_port[u] = slot_context[u] ? second_port : first_port;
      slot_tag[u] = slot_context[u] ? second_tag : first_tag;
    end
  end

  // keep each phase's slot labels for the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= '0;
      odd_valid <= '0;
    end else if (fill_even) begin
      even_valid <= slot_valid;
    end else if (fill_odd) begin
      odd_valid <= slot_valid;
    end
    if (fill_even) begin
      even_port <= slot_port;
      even_context <= slot_context;
      even_tag <= slot_tag;
      even_block <= slot_block;
      even_hash_key <= context_hash_key;
    end
    if (fill_odd) begin
      odd_port <= slot_port;
      odd_context <= slot_context;
      odd_tag <= slot_tag;
      odd_block <= slot_block;
      odd_hash_key <= context_hash_key;
    end
  end

  // register the labels beside the last round
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      logic valid;
      valid = (last_even && even_valid[u]) || (last_odd && odd_valid[u]);
      if (!rst_n) begin
        res_valid[u] <= 1'b0;
        res_port[u] <= 1'b0;
        res_tag[6*u +: 6] <= '0;
        res_block[3*u +: 3] <= '0;
      end else begin
        res_valid[u] <= valid;
        if (valid) begin
          res_port[u] <= last_odd ? odd_port[u] : even_port[u];
          res_tag[6*u +: 6] <= last_odd ? odd_tag[u] : even_tag[u];
          res_block[3*u +: 3] <= last_odd ? odd_block[u] : even_block[u];
        end
      end
      res_hkey[64*u +: 64] <= last_odd ? odd_hash_key[odd_context[u]] : even_hash_key[even_context[u]];
    end
  end

  assign idle = entry_valid == '0 && !busy && !last_odd && res_valid == '0;

endmodule
