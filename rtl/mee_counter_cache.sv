// Counter cache
module mee_counter_cache (
  input  logic         clk,
  input  logic         rst_n,

  // lookup in cycle 0
  input  logic         lookup_valid,
  input  logic [5:0]   lookup_set,

  // lookup in cycle 1
  input  logic [33:0]  lookup_line,
  input  logic         lookup_write,

  // lookup in cycle 2
  input  logic [2:0]   lookup_region,
  input  logic         lookup_keep,
  output logic         lookup_hit,
  output logic [1:0]   lookup_way,
  output logic [63:0]  lookup_major,
  output logic [6:0]   lookup_minor,

  // issue and maintenance control
  output logic         lookup_ready,
  input  logic         maint_allow,

  // maintenance port
  input  logic         mt_valid,
  output logic         mt_ready,
  input  logic [1:0]   mt_op,
  input  logic [5:0]   mt_set,
  input  logic [1:0]   mt_way,
  input  logic [27:0]  mt_tag,
  input  logic [511:0] mt_data,
  input  logic         mt_dirty,
  output logic         mt_done,
  output logic         mt_hit,
  output logic [1:0]   mt_way_out,
  output logic         mt_valid_out,
  output logic         mt_dirty_out,
  output logic [27:0]  mt_tag_out,
  output logic [511:0] mt_data_out
);

  localparam logic [1:0] OP_LOOKUP     = 2'd0;
  localparam logic [1:0] OP_VICTIM     = 2'd1;
  localparam logic [1:0] OP_WRITE      = 2'd2;
  localparam logic [1:0] OP_INVALIDATE = 2'd3;

  localparam int STORE_ENTRIES = 4;

  function automatic logic [6:0] minor_of(input logic [255:0] half, input logic [4:0] index);
    minor_of = half[32 + 7 * index +: 7];
  endfunction

  // Write the field through a decoded loop. Yosys lowers a variable-base part-select write into a shift by a
  // negative amount, and Verilator reads that shift wrongly in the netlist Yosys writes.
  function automatic logic [255:0] with_minor(input logic [255:0] half, input logic [31:0] select,
                                              input logic [6:0] minor);
    with_minor = half;
    for (int i = 0; i < 32; i++) begin
      if (select[i]) begin
        with_minor[32 + 7 * i +: 7] = minor;
      end
    end
  endfunction

  function automatic logic [6:0] minor_step(input logic [6:0] minor);
    minor_step = (minor == 7'd127) ? 7'd127 : minor + 7'd1;
  endfunction

  function automatic logic [1:0] plru_victim(input logic [2:0] tree);
    if (!tree[0]) begin
      plru_victim = {1'b0, tree[1]};
    end else begin
      plru_victim = {1'b1, tree[2]};
    end
  endfunction

  function automatic logic [2:0] plru_touch(input logic [2:0] tree, input logic [1:0] way);
    plru_touch = tree;
    plru_touch[0] = !way[1];
    if (way[1]) begin
      plru_touch[2] = !way[0];
    end else begin
      plru_touch[1] = !way[0];
    end
  endfunction

  // macro ports
  logic           macro_ce_data [8];
  logic           macro_we_data [8];
  logic [255:0]   macro_wdata   [2];
  logic [255:0]   macro_rdata   [8];
  logic           macro_ce_tag  [4];
  logic           macro_we_tag  [4];
  logic [27:0]    macro_rtag    [4];
  logic [5:0]     macro_addr;

  // state flops
  logic [63:0][3:0] way_valid;
  logic [63:0][3:0] way_dirty;
  logic [63:0][2:0] way_plru;

  // store buffer
  logic [STORE_ENTRIES-1:0]          buffer_valid;
  logic [STORE_ENTRIES-1:0]          buffer_dirty;
  logic [STORE_ENTRIES-1:0]          buffer_written;
  logic [STORE_ENTRIES-1:0][5:0]     buffer_set;
  logic [STORE_ENTRIES-1:0][1:0]     buffer_way;
  logic [STORE_ENTRIES-1:0]          buffer_half;
  logic [STORE_ENTRIES-1:0][255:0]   buffer_data;

  // lookup stages
  logic        s1_valid;
  logic        s2_write;
  logic [5:0]  s2_set;
  logic        s2_half;
  logic [4:0]  s2_index;
  logic [31:0] s2_select;

  // per-way registers of cycle 1
  logic [3:0]         way_match;
  logic [3:0][2:0]    way_region;
  logic [3:0][63:0]   way_major;
  logic [3:0][6:0]    way_minor;
  logic [3:0][6:0]    way_minor_step;
  logic [3:0][255:0]  way_half;

  // maintenance state
  logic        mt_busy;
  logic [1:0]  mt_op_q;
  logic [1:0]  mt_way_q;
  logic [27:0] mt_tag_q;
  logic [3:0]  mt_set_valid;
  logic [3:0]  mt_set_dirty;
  logic        sweep_active;
  logic [5:0]  sweep_set;
  logic        sweep_check;
  logic [5:0]  sweep_check_set;
  logic        sweep_last;

  logic        mt_accept;
  logic [1:0]  victim_way;
  logic        drain;
  logic [1:0]  drain_entry;
  logic        other_port;
  logic [5:0]  other_addr;

  // cycle 1 fields of the request
  logic [5:0]  s1_set;
  logic        s1_half;
  logic [4:0]  s1_index;

  assign s1_set   = lookup_line[11:6];
  assign s1_half  = lookup_line[5];
  assign s1_index = lookup_line[4:0];

  // accept a maintenance operation
  assign mt_ready  = maint_allow && !(|buffer_dirty) && !mt_busy;
  assign mt_accept = mt_valid && mt_ready;

  // choose the victim way, an invalid way first
  always_comb begin
    victim_way = plru_victim(way_plru[mt_set]);
    for (int w = 3; w >= 0; w--) begin
      if (!way_valid[mt_set][w]) begin
        victim_way = 2'(w);
      end
    end
  end

  // pick the store buffer entry to drain
  always_comb begin
    drain_entry = '0;
    for (int e = STORE_ENTRIES - 1; e >= 0; e--) begin
      if (buffer_dirty[e]) begin
        drain_entry = 2'(e);
      end
    end
  end

  // Give the port to the store buffer in the cycle after one without a lookup, and hold dispatch off in that cycle,
  // so that the AR valid never selects the macro address. Drains alternate with issue cycles, and no cycle 0 or 1
  // holds a request when a drain writes the macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else begin
      drain <= !lookup_valid && !drain && (|buffer_dirty);
    end
  end

  // Address the macros from the lookup unless maintenance or a drain has the port. Those selects come from
  // registers, so the set index from noc_araddr passes one multiplexer here.
  assign other_port = sweep_active || mt_accept || drain;

  always_comb begin
    if (sweep_active) begin
      other_addr = sweep_set;
    end else if (mt_accept) begin
      other_addr = mt_set;
    end else begin
      other_addr = buffer_set[drain_entry];
    end
  end

  assign macro_addr = other_port ? other_addr : lookup_set;

  // share one write bus for each half
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      macro_wdata[h] = (mt_accept && mt_op == OP_WRITE) ? mt_data[h * 256 +: 256] : buffer_data[drain_entry];
    end
  end

  // drive the data macros
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      macro_ce_data[k] = lookup_valid;
      macro_we_data[k] = 1'b0;
      if (mt_accept && (mt_op == OP_LOOKUP || mt_op == OP_VICTIM)) begin
        macro_ce_data[k] = 1'b1;
      end
      if (mt_accept && mt_op == OP_WRITE && mt_way == 2'(k / 2)) begin
        macro_ce_data[k] = 1'b1;
        macro_we_data[k] = 1'b1;
      end
      if (drain && {buffer_way[drain_entry], buffer_half[drain_entry]} == 3'(k)) begin
        macro_ce_data[k] = 1'b1;
        macro_we_data[k] = 1'b1;
      end
    end
  end

  // drive the tag macros
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      macro_ce_tag[w] = lookup_valid || sweep_active;
      macro_we_tag[w] = 1'b0;
      if (mt_accept && (mt_op == OP_LOOKUP || mt_op == OP_VICTIM)) begin
        macro_ce_tag[w] = 1'b1;
      end
      if (mt_accept && mt_op == OP_WRITE && mt_way == 2'(w)) begin
        macro_ce_tag[w] = 1'b1;
        macro_we_tag[w] = 1'b1;
      end
    end
  end

  // data macros, way w half h in u_ctr_data_{2w+h}
  mee_sram_64x256 u_ctr_data_0 (.clk(clk), .ce(macro_ce_data[0]), .we(macro_we_data[0]), .addr(macro_addr),
                                .wdata(macro_wdata[0]), .rdata(macro_rdata[0]));
  mee_sram_64x256 u_ctr_data_1 (.clk(clk), .ce(macro_ce_data[1]), .we(macro_we_data[1]), .addr(macro_addr),
                                .wdata(macro_wdata[1]), .rdata(macro_rdata[1]));
  mee_sram_64x256 u_ctr_data_2 (.clk(clk), .ce(macro_ce_data[2]), .we(macro_we_data[2]), .addr(macro_addr),
                                .wdata(macro_wdata[0]), .rdata(macro_rdata[2]));
  mee_sram_64x256 u_ctr_data_3 (.clk(clk), .ce(macro_ce_data[3]), .we(macro_we_data[3]), .addr(macro_addr),
                                .wdata(macro_wdata[1]), .rdata(macro_rdata[3]));
  mee_sram_64x256 u_ctr_data_4 (.clk(clk), .ce(macro_ce_data[4]), .we(macro_we_data[4]), .addr(macro_addr),
                                .wdata(macro_wdata[0]), .rdata(macro_rdata[4]));
  mee_sram_64x256 u_ctr_data_5 (.clk(clk), .ce(macro_ce_data[5]), .we(macro_we_data[5]), .addr(macro_addr),
                                .wdata(macro_wdata[1]), .rdata(macro_rdata[5]));
  mee_sram_64x256 u_ctr_data_6 (.clk(clk), .ce(macro_ce_data[6]), .we(macro_we_data[6]), .addr(macro_addr),
                                .wdata(macro_wdata[0]), .rdata(macro_rdata[6]));
  mee_sram_64x256 u_ctr_data_7 (.clk(clk), .ce(macro_ce_data[7]), .we(macro_we_data[7]), .addr(macro_addr),
                                .wdata(macro_wdata[1]), .rdata(macro_rdata[7]));

  // tag macros, one a way
  mee_sram_64x28 u_ctr_tag_0 (.clk(clk), .ce(macro_ce_tag[0]), .we(macro_we_tag[0]), .addr(macro_addr),
                              .wdata(mt_tag), .rdata(macro_rtag[0]));
  mee_sram_64x28 u_ctr_tag_1 (.clk(clk), .ce(macro_ce_tag[1]), .we(macro_we_tag[1]), .addr(macro_addr),
                              .wdata(mt_tag), .rdata(macro_rtag[1]));
  mee_sram_64x28 u_ctr_tag_2 (.clk(clk), .ce(macro_ce_tag[2]), .we(macro_we_tag[2]), .addr(macro_addr),
                              .wdata(mt_tag), .rdata(macro_rtag[2]));
  mee_sram_64x28 u_ctr_tag_3 (.clk(clk), .ce(macro_ce_tag[3]), .we(macro_we_tag[3]), .addr(macro_addr),
                              .wdata(mt_tag), .rdata(macro_rtag[3]));

  // track lookup stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s1_valid <= lookup_valid;
      s2_write <= s1_valid && lookup_write;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_set   <= s1_set;
      s2_half  <= s1_half;
      s2_index <= s1_index;
      // decode the minor position a cycle ahead of the increment
      s2_select <= 32'd1 << s1_index;
    end
  end

  // Compare the address part of each tag in cycle 1 and keep its region field. The region from dispatch is
  // compared in cycle 2, so the region lookup stays off the macro read path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_match <= '0;
    end else if (s1_valid) begin
      for (int w = 0; w < 4; w++) begin
        way_match[w] <= way_valid[s1_set][w] && !macro_rtag[w][27] && macro_rtag[w][23:22] == 2'd0 &&
                        macro_rtag[w][21:0] == lookup_line[33:12];
      end
    end
  end

  // extract major and minor next to each way
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      for (int w = 0; w < 4; w++) begin
        way_region[w] <= macro_rtag[w][26:24];
        way_major[w]  <= {macro_rdata[2 * w + 1][31:0], macro_rdata[2 * w][31:0]};
        way_minor[w]  <= s1_half ? minor_of(macro_rdata[2 * w + 1], s1_index) : minor_of(macro_rdata[2 * w], s1_index);
        // Increment every way's minor here, where the macro read leaves slack, so that cycle 2 only selects it.
        way_minor_step[w] <= minor_step(s1_half ? minor_of(macro_rdata[2 * w + 1], s1_index)
                                                : minor_of(macro_rdata[2 * w], s1_index));
      end
    end
  end

  // Keep the whole half of every way for a write, which rewrites it. The hit way is known only in cycle 2.
  always_ff @(posedge clk) begin
    if (s1_valid && lookup_write) begin
      for (int w = 0; w < 4; w++) begin
        way_half[w] <= macro_rdata[2 * w + s1_half];
      end
    end
  end

  // select the way in cycle 2
  logic [3:0] hit_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_way[w] = way_match[w] && way_region[w] == lookup_region;
    end
  end

  assign lookup_hit = |hit_way;
  assign lookup_way = {hit_way[3] || hit_way[2], hit_way[3] || hit_way[1]};

  always_comb begin
    lookup_major = '0;
    for (int w = 0; w < 4; w++) begin
      lookup_major = lookup_major | (way_major[w] & {64{hit_way[w]}});
    end
  end

  // forward from the store buffer
  logic [STORE_ENTRIES-1:0] buffer_hit;
  logic                     buffer_forward;
  logic [255:0]             base_half;
  logic [6:0]               way_minor_hit;
  logic [6:0]               way_step_hit;
  logic [6:0]               buffer_step_hit;
  logic [6:0]               buffer_minor_hit;

  always_comb begin
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      buffer_hit[e] = buffer_valid[e] && buffer_set[e] == s2_set && buffer_half[e] == s2_half && hit_way[buffer_way[e]];
    end
  end

  assign buffer_forward = |buffer_hit;

  always_comb begin
    way_minor_hit = '0;
    way_step_hit  = '0;
    for (int w = 0; w < 4; w++) begin
      way_minor_hit = way_minor_hit | (way_minor[w] & {7{hit_way[w]}});
      way_step_hit  = way_step_hit | (way_minor_step[w] & {7{hit_way[w]}});
    end
    buffer_minor_hit = '0;
    buffer_step_hit  = '0;
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      buffer_minor_hit = buffer_minor_hit | (minor_of(buffer_data[e], s2_index) & {7{buffer_hit[e]}});
      buffer_step_hit  = buffer_step_hit | (minor_step(minor_of(buffer_data[e], s2_index)) & {7{buffer_hit[e]}});
    end
  end

  assign lookup_minor = buffer_forward ? buffer_minor_hit : way_minor_hit;

  always_comb begin
    base_half = '0;
    if (buffer_forward) begin
      for (int e = 0; e < STORE_ENTRIES; e++) begin
        base_half = base_half | (buffer_data[e] & {256{buffer_hit[e]}});
      end
    end else begin
      for (int w = 0; w < 4; w++) begin
        base_half = base_half | (way_half[w] & {256{hit_way[w]}});
      end
    end
  end

  // Store the increment of every write that passes its checks. A minor of 127 is stored unchanged, because that
  // write is replayed after the walker has re-encrypted the page, and this keeps the enable off the minor compare.
  logic         store_write;
  logic         touch;
  logic [6:0]   store_minor;
  logic [255:0] store_half;
  logic [1:0]   alloc_entry;
  logic [2:0]   alloc_count;
  logic         store_ready;
  logic         pending_s1;
  (* keep *) logic clean_over_0;
  (* keep *) logic clean_over_1;
  (* keep *) logic clean_over_2;

  assign touch       = lookup_keep && lookup_hit;
  assign store_write = touch && s2_write;
  assign store_minor = buffer_forward ? buffer_step_hit : way_step_hit;
  assign store_half  = with_minor(base_half, s2_select, store_minor);

  always_comb begin
    alloc_entry = '0;
    alloc_count = '0;
    for (int e = STORE_ENTRIES - 1; e >= 0; e--) begin
      if (!buffer_dirty[e]) begin
        alloc_entry = 2'(e);
      end
    end
    for (int e = STORE_ENTRIES - 1; e >= 0; e--) begin
      if (!buffer_valid[e]) begin
        alloc_entry = 2'(e);
      end
    end
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      alloc_count = alloc_count + 3'(!buffer_dirty[e]);
    end
  end

  // Keep room for the writes in cycles 1 and 2 and for the request about to issue. This ready gates the macro
  // enables in the same cycle, so the pending writes select one of three kept compares on the clean count, which
  // synthesis would otherwise fold into an adder behind them.
  assign clean_over_0 = alloc_count > 3'd0;
  assign clean_over_1 = alloc_count > 3'd1;
  assign clean_over_2 = alloc_count > 3'd2;
  assign pending_s1   = s1_valid && lookup_write;
  assign store_ready  = pending_s1 && s2_write ? clean_over_2 : pending_s1 || s2_write ? clean_over_1 : clean_over_0;
  assign lookup_ready = store_ready && !drain;

  // update the store buffer
  always_comb begin
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      buffer_written[e] = store_write && (buffer_forward ? buffer_hit[e] : alloc_entry == 2'(e));
    end
  end

  // An entry written again in the drain cycle stays dirty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_dirty <= '0;
    end else if (mt_accept) begin
      buffer_valid <= '0;
    end else begin
      for (int e = 0; e < STORE_ENTRIES; e++) begin
        if (drain && drain_entry == 2'(e)) begin
          buffer_dirty[e] <= 1'b0;
        end
        if (buffer_written[e]) begin
          buffer_valid[e] <= 1'b1;
          buffer_dirty[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE_ENTRIES; e++) begin
      if (buffer_written[e]) begin
        buffer_set[e]  <= s2_set;
        buffer_way[e]  <= lookup_way;
        buffer_half[e] <= s2_half;
        buffer_data[e] <= store_half;
      end
    end
  end

  // run the maintenance operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_busy      <= 1'b0;
      mt_done      <= 1'b0;
      sweep_active <= 1'b0;
      sweep_check  <= 1'b0;
      sweep_set    <= '0;
    end else begin
      mt_done     <= 1'b0;
      sweep_check <= sweep_active;
      if (mt_accept) begin
        mt_busy <= 1'b1;
        if (mt_op == OP_INVALIDATE) begin
          sweep_active <= 1'b1;
          sweep_set    <= '0;
        end else begin
          mt_done <= 1'b1;
        end
      end else if (mt_busy && !sweep_active && !sweep_check) begin
        mt_busy <= 1'b0;
      end
      if (sweep_active) begin
        sweep_set <= sweep_set + 6'd1;
        if (sweep_set == 6'd63) begin
          sweep_active <= 1'b0;
        end
      end
      if (sweep_check && sweep_last) begin
        mt_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mt_accept) begin
      mt_op_q  <= mt_op;
      mt_tag_q <= mt_tag;
      mt_way_q <= (mt_op == OP_VICTIM) ? victim_way : mt_way;
      mt_set_valid <= way_valid[mt_set];
      mt_set_dirty <= way_dirty[mt_set];
    end
    sweep_check_set <= sweep_set;
    sweep_last      <= sweep_set == 6'd63;
  end

  // Report the result of LOOKUP and VICTIM from the set's valid and dirty flops taken at the accept, so that the
  // set index selects none of them on the way to the result data. Nothing else changes them while the pipeline is
  // empty.
  logic [3:0] mt_hit_way;
  logic [1:0] mt_result_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      mt_hit_way[w] = mt_set_valid[w] && macro_rtag[w] == mt_tag_q;
    end
  end

  always_comb begin
    mt_result_way = mt_way_q;
    if (mt_op_q == OP_LOOKUP) begin
      mt_result_way = {mt_hit_way[3] || mt_hit_way[2], mt_hit_way[3] || mt_hit_way[1]};
    end
  end

  assign mt_hit       = |mt_hit_way;
  assign mt_way_out   = mt_result_way;
  assign mt_valid_out = mt_set_valid[mt_result_way];
  assign mt_dirty_out = mt_set_dirty[mt_result_way];
  assign mt_tag_out   = macro_rtag[mt_result_way];

  // Select the result's data with a one-hot AND-OR straight from the tag compares, so that they steer the 512-bit
  // select without being encoded first (run r17). A LOOKUP hits at most one way, because the walker writes a tag only
  // after its LOOKUP of that tag missed, and the data of a miss is not used.
  logic [3:0] mt_data_select;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      mt_data_select[w] = (mt_op_q == OP_LOOKUP) ? mt_hit_way[w] : mt_way_q == 2'(w);
    end
  end

  always_comb begin
    mt_data_out = '0;
    for (int w = 0; w < 4; w++) begin
      mt_data_out = mt_data_out | ({512{mt_data_select[w]}} & {macro_rdata[2 * w + 1], macro_rdata[2 * w]});
    end
  end

  // Apply a hit to the dirty and replacement flops one cycle later, off the way select path. Only maintenance
  // operations read them, and those wait for an empty pipeline.
  logic       touch_q;
  logic       store_write_q;
  logic [5:0] touch_set;
  logic [1:0] touch_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_q       <= 1'b0;
      store_write_q <= 1'b0;
    end else begin
      touch_q       <= touch;
      store_write_q <= store_write;
    end
  end

  always_ff @(posedge clk) begin
    if (touch) begin
      touch_set <= s2_set;
      touch_way <= lookup_way;
    end
  end

  // update valid, dirty and replacement flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_valid <= '0;
      way_dirty <= '0;
      way_plru  <= '0;
    end else begin
      if (touch_q) begin
        way_plru[touch_set] <= plru_touch(way_plru[touch_set], touch_way);
      end
      if (store_write_q) begin
        way_dirty[touch_set][touch_way] <= 1'b1;
      end
      if (mt_accept && mt_op == OP_WRITE) begin
        way_valid[mt_set][mt_way] <= 1'b1;
        way_dirty[mt_set][mt_way] <= mt_dirty;
        way_plru[mt_set]          <= plru_touch(way_plru[mt_set], mt_way);
      end
      if (sweep_check) begin
        for (int w = 0; w < 4; w++) begin
          if (macro_rtag[w][26:24] == mt_tag_q[26:24]) begin
            way_valid[sweep_check_set][w] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
