// Counter tree walker
module mee_tree_walker #(
  parameter int ROUND_UNITS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // dispatch
  input  logic                       wk_valid,
  output logic                       wk_ready,
  input  logic                       wk_op,
  input  logic [39:0]                wk_addr,
  input  logic [2:0]                 wk_region,
  input  logic [1:0]                 wk_way,
  output logic                       wk_done,
  output logic                       wk_error,
  output logic                       wk_busy,

  // counter cache maintenance
  output logic                       mt_valid,
  input  logic                       mt_ready,
  output logic [1:0]                 mt_op,
  output logic [5:0]                 mt_set,
  output logic [1:0]                 mt_way,
  output logic [27:0]                mt_tag,
  output logic [511:0]               mt_data,
  output logic                       mt_dirty,
  input  logic                       mt_done,
  input  logic                       mt_hit,
  input  logic [1:0]                 mt_way_out,
  input  logic                       mt_valid_out,
  input  logic                       mt_dirty_out,
  input  logic [27:0]                mt_tag_out,
  input  logic [511:0]               mt_data_out,

  // d2d master
  output logic                       wd_ar_valid,
  input  logic                       wd_ar_ready,
  output logic [39:0]                wd_ar_addr,
  output logic [7:0]                 wd_ar_len,
  input  logic                       wd_r_valid,
  input  logic [127:0]               wd_r_data,
  input  logic [1:0]                 wd_r_resp,
  input  logic                       wd_r_last,
  output logic                       wd_aw_valid,
  input  logic                       wd_aw_ready,
  output logic [39:0]                wd_aw_addr,
  output logic [7:0]                 wd_aw_len,
  output logic                       wd_w_valid,
  input  logic                       wd_w_ready,
  output logic [127:0]               wd_w_data,
  output logic                       wd_w_last,
  input  logic                       wd_b_valid,
  input  logic [1:0]                 wd_b_resp,

  // hash
  output logic                       wh_valid,
  input  logic                       wh_ready,
  output logic [127:0]               wh_data,
  output logic                       wh_last,
  output logic [63:0]                wh_key,
  input  logic                       wh_done,
  input  logic [63:0]                wh_value,

  // AES core port B and result lanes
  output logic                       jb_valid,
  input  logic                       jb_ready,
  output logic [1:0]                 jb_kind,
  output logic [5:0]                 jb_tag,
  output logic [5:0]                 jb_key,
  output logic [63:0]                jb_major,
  output logic [6:0]                 jb_minor,
  output logic [33:0]                jb_addr,
  input  logic [ROUND_UNITS-1:0]     res_valid,
  input  logic [ROUND_UNITS-1:0]     res_port,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROUND_UNITS*6-1:0]   res_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ROUND_UNITS*3-1:0]   res_block,
  input  logic [ROUND_UNITS*128-1:0] res_data,
  input  logic [ROUND_UNITS*64-1:0]  res_hkey,

  // pending buffer
  output logic [27:0]                page_line,
  input  logic                       page_busy,

  // registers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*28-1:0]            region_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8*28-1:0]            region_meta,
  input  logic [8*3-1:0]             region_levels,
  input  logic [8*64-1:0]            region_root,
  output logic                       root_wr_valid,
  output logic [2:0]                 root_wr_region,
  output logic [63:0]                root_wr_value,
  input  logic                       init_valid,
  input  logic [2:0]                 init_region,
  output logic                       init_accept,
  output logic                       init_done,
  output logic                       event_page_overflow,
  output logic [27:0]                overflow_page,
  output logic                       event_node_overflow,
  output logic                       event_meta_write_error,
  output logic                       event_reencrypt_fail,
  output logic                       event_fill_fail,
  output logic                       status_stall,
  output logic                       status_walker_busy,
  output logic                       status_init_busy
);

  localparam logic [1:0] OP_LOOKUP     = 2'd0;
  localparam logic [1:0] OP_VICTIM     = 2'd1;
  localparam logic [1:0] OP_WRITE      = 2'd2;
  localparam logic [1:0] OP_INVALIDATE = 2'd3;

  localparam logic [1:0] KIND_LINE   = 2'd0;
  localparam logic [1:0] KIND_RECORD = 2'd2;

  // transfer shapes on d2d and into the hash
  localparam logic [1:0] XFER_RECORD = 2'd0;
  localparam logic [1:0] XFER_LINE   = 2'd1;
  localparam logic [1:0] XFER_SLOT   = 2'd2;

  // buffer numbers: 0 line, 1 to 3 tree levels, 4 victim or page block, 5 reads as zero
  localparam logic [2:0] BUFFER_LINE  = 3'd0;
  localparam logic [2:0] BUFFER_BLOCK = 3'd4;
  localparam logic [2:0] BUFFER_ZERO  = 3'd5;

  typedef enum logic [6:0] {
    IDLE,
    MT_REQUEST,
    MT_WAIT,
    READ_ADDRESS,
    READ_DATA,
    WRITE_ADDRESS,
    WRITE_DATA,
    WRITE_RESPONSE,
    AES_REQUEST,
    AES_WAIT,
    HASH_LOAD,
    HASH_SEND,
    HASH_WAIT,
    FILL_LOOKUP,
    FILL_LOOKUP_RESULT,
    FILL_FETCH,
    FILL_PAD,
    FILL_HASH,
    FILL_CHECK,
    FILL_VICTIM,
    FILL_INSTALL,
    FILL_EVICT,
    FILL_NEXT,
    FILL_RESUME,
    FILL_FAIL,
    FILL_END,
    EVICT_START,
    EVICT_LOOKUP,
    EVICT_LOOKUP_RESULT,
    EVICT_FETCH,
    EVICT_FETCH_PAD,
    EVICT_FETCH_HASH,
    EVICT_FETCH_CHECK,
    EVICT_COUNT,
    EVICT_BUMP,
    EVICT_ANCHOR_WRITE,
    EVICT_STORE,
    EVICT_STORE_HASH,
    EVICT_STORE_WRITE,
    EVICT_STORE_NEXT,
    EVICT_FAIL,
    REMAC_READ,
    REMAC_PAD_OLD,
    REMAC_HASH,
    REMAC_CHECK,
    REMAC_PAD_NEW,
    REMAC_WRITE,
    REMAC_FAIL,
    REMAC_NEXT,
    PAGE_WAIT,
    PAGE_LOOKUP,
    PAGE_LOOKUP_RESULT,
    PAGE_LINE,
    PAGE_SLOT,
    PAGE_OLD,
    PAGE_HASH_OLD,
    PAGE_CHECK,
    PAGE_DECRYPT,
    PAGE_NEW,
    PAGE_ENCRYPT,
    PAGE_WRITE_LINE,
    PAGE_WRITE_SLOT,
    PAGE_FAIL,
    PAGE_NEXT,
    PAGE_STORE,
    PAGE_WRITE_BLOCK,
    PAGE_END,
    PAGE_MISS,
    INIT_INVALIDATE,
    INIT_ROOT,
    INIT_PAD,
    INIT_WRITE,
    INIT_NEXT,
    INIT_END
  } state_t;

  typedef enum logic [1:0] {
    JOB_FILL,
    JOB_PAGE,
    JOB_INIT
  } job_t;

  /* verilator lint_off UNUSEDSIGNAL */

  // counter block fields
  function automatic int minor_position(input int i);
    return (i < 32) ? 32 + 7 * i : 288 + 7 * (i - 32);
  endfunction

  function automatic logic [63:0] major_of(input logic [511:0] block);
    return {block[287:256], block[31:0]};
  endfunction

  function automatic logic [6:0] minor_of(input logic [511:0] block, input logic [5:0] child);
    logic [6:0] minors [64];
    for (int i = 0; i < 64; i++) begin
      minors[i] = block[minor_position(i) +: 7];
    end
    return minors[child];
  endfunction

  function automatic logic [511:0] with_minor(input logic [511:0] block, input logic [5:0] child,
                                              input logic [6:0] value);
    logic [511:0] result;
    result = block;
    for (int i = 0; i < 64; i++) begin
      if (child == 6'(i)) begin
        result[minor_position(i) +: 7] = value;
      end
    end
    return result;
  endfunction

  // Clear every minor and advance the major after a node minor overflow.
  function automatic logic [511:0] overflowed(input logic [63:0] major);
    logic [511:0] result;
    result = '0;
    result[31:0] = major[31:0];
    result[287:256] = major[63:32];
    return result;
  endfunction

  // Advance the major and set every written line to minor 1 after re-encryption.
  function automatic logic [511:0] renewed(input logic [511:0] block, input logic [63:0] major);
    logic [511:0] result;
    result = block;
    result[31:0] = major[31:0];
    result[287:256] = major[63:32];
    for (int i = 0; i < 64; i++) begin
      if (block[minor_position(i) +: 7] != 7'd0) begin
        result[minor_position(i) +: 7] = 7'd1;
      end
    end
    return result;
  endfunction

  // address arithmetic of a region
  function automatic logic [29:0] region_offset(input logic [1:0] depth, input logic [39:0] addr);
    case (depth)
      2'd0:    return {18'd0, addr[11:0]};
      2'd1:    return {12'd0, addr[17:0]};
      2'd2:    return {6'd0, addr[23:0]};
      default: return addr[29:0];
    endcase
  endfunction

  function automatic logic [39:0] record_address(input logic [27:0] meta, input logic [1:0] depth,
                                                 input logic [1:0] level, input logic [39:0] addr);
    logic [29:0] offset;
    logic [29:0] block;
    logic [29:0] area;
    logic [3:0]  area_index;
    offset = region_offset(depth, addr);
    case (level)
      2'd0:    block = {12'd0, offset[29:12]};
      2'd1:    block = {18'd0, offset[29:18]};
      2'd2:    block = {24'd0, offset[29:24]};
      default: block = '0;
    endcase
    area_index = 4'd8 + {2'd0, level};
    case (depth)
      2'd0:    area = {19'd0, area_index, 7'd0};
      2'd1:    area = {13'd0, area_index, 13'd0};
      2'd2:    area = {7'd0, area_index, 19'd0};
      default: area = {1'd0, area_index, 25'd0};
    endcase
    return {meta, 12'd0} + {10'd0, area | {block[22:0], 7'd0}};
  endfunction

  function automatic logic [39:0] slot_address(input logic [27:0] meta, input logic [1:0] depth,
                                               input logic [39:0] addr);
    logic [29:0] offset;
    offset = region_offset(depth, addr);
    return {meta, 12'd0} + {12'd0, offset[29:6], 4'd0};
  endfunction

  function automatic logic [5:0] set_index(input logic [1:0] level, input logic [39:0] addr);
    case (level)
      2'd0:    return addr[17:12];
      2'd1:    return addr[23:18] ^ 6'd21;
      2'd2:    return addr[29:24] ^ 6'd42;
      default: return addr[35:30] ^ 6'd63;
    endcase
  endfunction

  function automatic logic [27:0] block_tag(input logic [2:0] region, input logic [1:0] level,
                                            input logic [39:0] addr);
    case (level)
      2'd0:    return {1'b0, region, level, addr[39:18]};
      2'd1:    return {1'b0, region, level, 6'd0, addr[39:24]};
      2'd2:    return {1'b0, region, level, 12'd0, addr[39:30]};
      default: return {1'b0, region, level, 18'd0, addr[39:36]};
    endcase
  endfunction

  function automatic logic [5:0] child_index(input logic [1:0] level, input logic [39:0] addr);
    case (level)
      2'd0:    return addr[17:12];
      2'd1:    return addr[23:18];
      2'd2:    return addr[29:24];
      default: return addr[35:30];
    endcase
  endfunction

  function automatic logic [39:0] with_child(input logic [39:0] addr, input logic [1:0] level,
                                             input logic [5:0] child);
    logic [39:0] result;
    result = addr;
    case (level)
      2'd0:    result[17:12] = child;
      2'd1:    result[23:18] = child;
      2'd2:    result[29:24] = child;
      default: result[35:30] = child;
    endcase
    return result;
  endfunction

  function automatic logic [39:0] victim_address(input logic [27:0] tag, input logic [5:0] set);
    case (tag[23:22])
      2'd0:    return {tag[21:0], set, 12'd0};
      2'd1:    return {tag[15:0], set ^ 6'd21, 18'd0};
      2'd2:    return {tag[9:0], set ^ 6'd42, 24'd0};
      default: return {tag[3:0], set ^ 6'd63, 30'd0};
    endcase
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  state_t         state;
  state_t         return_state;
  job_t           job;

  // operation context
  logic [39:0]    fill_addr;
  logic [2:0]     fill_region;
  logic [1:0]     page_way;
  logic [2:0]     ctx_region;
  logic [1:0]     ctx_depth;
  logic [27:0]    ctx_meta;
  logic [39:0]    walk_addr;

  // walk position
  logic [2:0]     look_level;
  logic [1:0]     fetch_level;
  logic [1:0]     evict_level;
  logic [2:0]     anchor_level;
  logic [1:0]     anchor_way;
  logic [1:0]     path_level;
  logic [2:0]     node_level;
  logic [5:0]     index;
  logic [17:0]    block_count;
  logic [6:0]     count_minor;
  logic [5:0]     count_child;
  logic [39:0]    child_addr;
  logic [39:0]    line_addr;
  logic           line_error;
  logic           remac_active;

  // regions that have lost a write-back since their initialisation
  logic [7:0]     region_lost;

  // victim
  logic [27:0]    victim_tag;
  logic [5:0]     victim_set;
  logic           victim_valid;
  logic           victim_dirty;

  // block and line buffers
  logic [4:0][511:0] buffer;
  logic [69:0]    slot;
  logic [63:0]    pad;
  logic [63:0]    hash_key;
  logic [63:0]    hash_value;
  logic           hash_ready;

  // maintenance request
  logic [1:0]     request_op;
  logic [5:0]     request_set;
  logic [1:0]     request_way;
  logic [27:0]    request_tag;
  logic [2:0]     request_source;
  logic           request_dirty;
  logic [2:0]     request_dest;
  logic           result_hit;
  logic [1:0]     result_way;

  // maintenance results, registered before use
  logic           mt_done_q;
  logic           mt_hit_q;
  logic [1:0]     mt_way_q;
  logic           mt_valid_q;
  logic           mt_dirty_q;
  logic [27:0]    mt_tag_q;
  logic [511:0]   mt_data_q;

  // d2d and hash transfer
  logic [39:0]    xfer_addr;
  logic [1:0]     xfer_mode;
  logic [2:0]     xfer_buffer;
  logic [2:0]     xfer_beat;
  logic           xfer_error;
  logic [127:0]   write_slot;
  logic [127:0]   out_beat;

  // AES job
  logic [1:0]     aes_kind;
  logic [5:0]     aes_key;
  logic [63:0]    aes_major;
  logic [6:0]     aes_minor;
  logic [33:0]    aes_addr;
  logic [4:0]     aes_received;
  logic           aes_apply;

  // root counter written but not yet seen in region_root
  logic           shadow_valid;
  logic           shadow_match;
  logic [2:0]     shadow_region;
  logic [63:0]    shadow_value;

  // region fields
  function automatic logic [1:0] depth_of(input logic [8*3-1:0] levels, input logic [2:0] region);
    return levels[3*region +: 2] - 2'd1;
  endfunction

  logic [63:0]    ctx_root;
  logic           last_beat;
  logic [2:0]     xfer_last;
  logic [63:0]    computed_tag;
  logic           tag_match;
  logic [63:0]    parent_major;
  logic [6:0]     parent_minor;
  logic [1:0]     parent_level;
  logic [17:0]    level_blocks;
  logic           aes_complete;

  // Take the root from the shadow until the register block shows the value written.
  assign ctx_root = (shadow_valid && shadow_region == ctx_region) ? shadow_value
                                                                  : region_root[64*ctx_region +: 64];

  // counter read port
  logic [2:0]   port_select;
  logic [5:0]   child_select;
  logic [2:0]   port_index;
  logic [5:0]   port_child;
  logic [511:0] port_block;
  logic [6:0]   port_minor;
  logic [63:0]  port_major;
  logic         parent_read;
  logic         parent_is_root;
  logic [63:0]  ctx_root_q;
  logic [3:1]   root_carry;
  logic         port_reader;
  logic [1:0]   port_settle;
  logic         port_settled;
  logic [511:0] node_bumped;

  assign parent_read = state == FILL_PAD || state == EVICT_FETCH_PAD || state == EVICT_STORE;

  always_comb begin
    parent_level = parent_read && state != FILL_PAD ? path_level : fetch_level;
    if (parent_read) begin
      port_select  = {1'b0, parent_level} + 3'd1;
      child_select = child_index(parent_level, walk_addr);
    end else if (state == EVICT_COUNT) begin
      port_select  = node_level;
      child_select = child_index(node_level[1:0] - 2'd1, walk_addr);
    end else begin
      port_select  = node_level;
      child_select = index;
    end
  end

  // Register the read selection and the counters read through it. The state decode is too deep to steer the
  // 512-bit mux in the same cycle, so a state that reads the port waits until port_settle has counted two cycles.
  always_ff @(posedge clk) begin
    port_index     <= port_select;
    port_child     <= child_select;
    port_minor     <= minor_of(port_block, port_child);
    port_major     <= major_of(port_block);
    parent_is_root <= parent_level == ctx_depth;
    ctx_root_q     <= ctx_root;
    root_carry[1]  <= &ctx_root[15:0];
    root_carry[2]  <= &ctx_root[31:0];
    root_carry[3]  <= &ctx_root[47:0];
  end

  always_comb begin
    case (port_index)
      3'd0:    port_block = buffer[0];
      3'd1:    port_block = buffer[1];
      3'd2:    port_block = buffer[2];
      3'd3:    port_block = buffer[3];
      3'd4:    port_block = buffer[4];
      default: port_block = '0;
    endcase
  end

  // States that act on the read port. INIT_PAD is included because it takes ctx_root_q right after INIT_ROOT.
  always_comb begin
    case (state)
      FILL_PAD:        port_reader = 1'b1;
      EVICT_FETCH_PAD: port_reader = 1'b1;
      EVICT_STORE:     port_reader = 1'b1;
      EVICT_COUNT:     port_reader = 1'b1;
      EVICT_BUMP:      port_reader = 1'b1;
      REMAC_PAD_OLD:   port_reader = 1'b1;
      REMAC_PAD_NEW:   port_reader = 1'b1;
      REMAC_NEXT:      port_reader = 1'b1;
      PAGE_LINE:       port_reader = 1'b1;
      PAGE_OLD:        port_reader = 1'b1;
      PAGE_STORE:      port_reader = 1'b1;
      INIT_PAD:        port_reader = 1'b1;
      default:         port_reader = 1'b0;
    endcase
  end

  assign port_settled = port_settle[1];

  // root counter writes
  logic         root_write;
  logic [63:0]  root_next;

  assign root_write = state == INIT_ROOT
                      || (state == EVICT_COUNT && port_settled && node_level != {1'b0, evict_level}
                          && node_level > {1'b0, ctx_depth});
  assign node_bumped  = with_minor(port_block, count_child, count_minor + 7'd1);

  // parent counter of the record at parent_level
  assign parent_major = parent_is_root ? ctx_root_q : port_major;
  assign parent_minor = parent_is_root ? 7'd0 : port_minor;

  // record address of the current step
  logic [1:0]   record_level;
  logic [39:0]  record_point;
  logic [39:0]  record_addr;

  always_comb begin
    case (state)
      EVICT_FETCH: record_level = path_level;
      EVICT_STORE: record_level = path_level;
      REMAC_READ:  record_level = node_level[1:0] - 2'd1;
      default:     record_level = fetch_level;
    endcase
    record_point = (state == REMAC_READ) ? child_addr : walk_addr;
  end

  assign record_addr = record_address(ctx_meta, ctx_depth, record_level, record_point);
  assign computed_tag = hash_value ^ pad;
  assign tag_match    = computed_tag == slot[63:0];

  // blocks of level fetch_level in the region
  always_comb begin
    case (ctx_depth - fetch_level)
      2'd0:    level_blocks = 18'h00000;
      2'd1:    level_blocks = 18'h0003f;
      2'd2:    level_blocks = 18'h00fff;
      default: level_blocks = 18'h3ffff;
    endcase
  end

  // transfer beats
  always_comb begin
    case (xfer_mode)
      XFER_RECORD: xfer_last = 3'd4;
      XFER_LINE:   xfer_last = 3'd3;
      default:     xfer_last = 3'd0;
    endcase
  end

  assign last_beat = xfer_beat == xfer_last;

  // next beat to send on d2d W or to the hash
  logic [2:0]   beat_next;
  logic [1:0]   beat_mode;
  logic [127:0] beat_data;

  assign beat_next = (state == WRITE_ADDRESS || state == HASH_LOAD) ? 3'd0 : xfer_beat + 3'd1;
  assign beat_mode = (state == HASH_LOAD || state == HASH_SEND) ? XFER_LINE : xfer_mode;

  logic [511:0] send_block;

  always_comb begin
    case (xfer_buffer)
      3'd0:    send_block = buffer[0];
      3'd1:    send_block = buffer[1];
      3'd2:    send_block = buffer[2];
      3'd3:    send_block = buffer[3];
      3'd4:    send_block = buffer[4];
      default: send_block = '0;
    endcase
    case (beat_next)
      3'd0:    beat_data = send_block[127:0];
      3'd1:    beat_data = send_block[255:128];
      3'd2:    beat_data = send_block[383:256];
      3'd3:    beat_data = send_block[511:384];
      default: beat_data = write_slot;
    endcase
    if (beat_mode == XFER_SLOT) begin
      beat_data = write_slot;
    end
  end

  assign aes_complete = (aes_kind == KIND_RECORD) ? aes_received[4] : &aes_received;

  // Capture the cache results on mt_done and act on them a cycle later. They come from the tag compare and way
  // select of the cache in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_done_q <= 1'b0;
    end else begin
      mt_done_q <= mt_done;
    end
  end

  always_ff @(posedge clk) begin
    if (mt_done) begin
      mt_hit_q   <= mt_hit;
      mt_way_q   <= mt_way_out;
      mt_valid_q <= mt_valid_out;
      mt_dirty_q <= mt_dirty_out;
      mt_tag_q   <= mt_tag_out;
      mt_data_q  <= mt_data_out;
    end
  end

  // control sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state                  <= IDLE;
      return_state           <= IDLE;
      job                    <= JOB_FILL;
      remac_active           <= 1'b0;
      region_lost            <= '0;
      aes_apply              <= 1'b0;
      shadow_valid           <= 1'b0;
      root_wr_valid          <= 1'b0;
      wk_done                <= 1'b0;
      wk_error               <= 1'b0;
      init_done              <= 1'b0;
      event_page_overflow    <= 1'b0;
      event_node_overflow    <= 1'b0;
      event_meta_write_error <= 1'b0;
      event_reencrypt_fail   <= 1'b0;
      event_fill_fail        <= 1'b0;
      overflow_page          <= '0;
      hash_ready             <= 1'b0;
      aes_received           <= '0;
      port_settle            <= '0;
      shadow_match           <= 1'b0;
    end else begin
      wk_done                <= 1'b0;
      wk_error               <= 1'b0;
      init_done              <= 1'b0;
      root_wr_valid          <= 1'b0;
      event_page_overflow    <= 1'b0;
      event_node_overflow    <= 1'b0;
      event_meta_write_error <= 1'b0;
      event_reencrypt_fail   <= 1'b0;
      event_fill_fail        <= 1'b0;

      // Retire the shadow root a cycle after the register block shows it. A new shadow clears the match below.
      shadow_match <= region_root[64*shadow_region +: 64] == shadow_value;
      if (shadow_valid && shadow_match) begin
        shadow_valid <= 1'b0;
      end

      // count the settling cycles of a port reader
      if (port_reader && !port_settled) begin
        port_settle <= port_settle + 2'd1;
      end else begin
        port_settle <= '0;
      end

      // collect hash results
      if (wh_done) begin
        hash_ready <= 1'b1;
      end

      // collect AES results of port B
      for (int lane = 0; lane < ROUND_UNITS; lane++) begin
        if (res_valid[lane] && res_port[lane]) begin
          aes_received[res_block[3*lane +: 3]] <= 1'b1;
        end
      end

      // step the operation once any port read has settled
      if (!port_reader || port_settled) begin
        case (state)
          IDLE: begin
            if (wk_valid) begin
              fill_addr   <= wk_addr;
              fill_region <= wk_region;
              page_way    <= wk_way;
              walk_addr   <= wk_addr;
              ctx_region  <= wk_region;
              ctx_depth   <= depth_of(region_levels, wk_region);
              ctx_meta    <= region_meta[28*wk_region +: 28];
              look_level  <= 3'd1;
              if (wk_op) begin
                job                 <= JOB_PAGE;
                node_level          <= BUFFER_BLOCK;
                event_page_overflow <= 1'b1;
                overflow_page       <= wk_addr[39:12];
                state               <= PAGE_WAIT;
              end else if (region_lost[wk_region]) begin
                job   <= JOB_FILL;
                state <= FILL_FAIL;
              end else begin
                job   <= JOB_FILL;
                state <= FILL_LOOKUP;
              end
            end else if (init_valid) begin
              job                      <= JOB_INIT;
              ctx_region               <= init_region;
              ctx_depth                <= depth_of(region_levels, init_region);
              ctx_meta                 <= region_meta[28*init_region +: 28];
              region_lost[init_region] <= 1'b0;
              state                    <= INIT_INVALIDATE;
            end
          end

          // maintenance operation
          MT_REQUEST: begin
            if (mt_ready) begin
              state <= MT_WAIT;
            end
          end

          MT_WAIT: begin
            if (mt_done_q) begin
              result_hit <= mt_hit_q;
              result_way <= mt_way_q;
              state      <= return_state;
            end

            // Keep the victim fields from VICTIM alone, because a later WRITE returns no result.
            if (mt_done_q && request_op == OP_VICTIM) begin
              victim_valid <= mt_valid_q;
              victim_dirty <= mt_dirty_q;
              victim_tag   <= mt_tag_q;
            end
          end

          // read burst
          READ_ADDRESS: begin
            xfer_beat  <= 3'd0;
            xfer_error <= 1'b0;
            if (wd_ar_ready) begin
              state <= READ_DATA;
            end
          end

          READ_DATA: begin
            if (wd_r_valid) begin
              xfer_beat <= xfer_beat + 3'd1;
              if (wd_r_resp != 2'b00) begin
                xfer_error <= 1'b1;
              end
              if (wd_r_last) begin
                state <= return_state;
              end
            end
          end

          // write burst
          WRITE_ADDRESS: begin
            xfer_beat <= 3'd0;
            out_beat  <= beat_data;
            if (wd_aw_ready) begin
              state <= WRITE_DATA;
            end
          end

          WRITE_DATA: begin
            if (wd_w_ready) begin
              xfer_beat <= xfer_beat + 3'd1;
              out_beat  <= beat_data;
              if (last_beat) begin
                state <= WRITE_RESPONSE;
              end
            end
          end

          // End the write-back at a failed record or slot write.
          WRITE_RESPONSE: begin
            if (wd_b_valid) begin
              if (wd_b_resp != 2'b00 && job == JOB_FILL) begin
                state <= EVICT_FAIL;
              end else begin
                if (wd_b_resp != 2'b00) begin
                  event_meta_write_error <= 1'b1;
                end
                state <= return_state;
              end
            end
          end

          // AES job
          AES_REQUEST: begin
            aes_received <= '0;
            if (jb_ready) begin
              state <= AES_WAIT;
            end
          end

          AES_WAIT: begin
            if (aes_complete) begin
              aes_apply <= 1'b0;
              state     <= return_state;
            end
          end

          // hash of one block or line
          HASH_LOAD: begin
            xfer_beat  <= 3'd0;
            hash_ready <= 1'b0;
            out_beat   <= beat_data;
            state      <= HASH_SEND;
          end

          HASH_SEND: begin
            if (wh_ready) begin
              xfer_beat <= xfer_beat + 3'd1;
              out_beat  <= beat_data;
              if (xfer_beat == 3'd3) begin
                state <= HASH_WAIT;
              end
            end
          end

          HASH_WAIT: begin
            if (hash_ready) begin
              state <= return_state;
            end
          end

          // find the lowest cached ancestor
          FILL_LOOKUP: begin
            if (look_level > {1'b0, ctx_depth}) begin
              fetch_level <= ctx_depth;
              state       <= FILL_FETCH;
            end else begin
              request_op   <= OP_LOOKUP;
              request_set  <= set_index(look_level[1:0], walk_addr);
              request_tag  <= block_tag(ctx_region, look_level[1:0], walk_addr);
              request_dest <= look_level;
              state        <= MT_REQUEST;
              return_state <= FILL_LOOKUP_RESULT;
            end
          end

          FILL_LOOKUP_RESULT: begin
            if (result_hit) begin
              fetch_level <= look_level[1:0] - 2'd1;
              state       <= FILL_FETCH;
            end else begin
              look_level <= look_level + 3'd1;
              state      <= FILL_LOOKUP;
            end
          end

          // fetch and check one record
          FILL_FETCH: begin
            xfer_addr    <= record_addr;
            xfer_mode    <= XFER_RECORD;
            xfer_buffer  <= {1'b0, fetch_level};
            state        <= READ_ADDRESS;
            return_state <= FILL_PAD;
          end

          FILL_PAD: begin
            if (xfer_error) begin
              state <= FILL_FAIL;
            end else begin
              aes_kind     <= KIND_RECORD;
              aes_key      <= 6'd0;
              aes_major    <= parent_major;
              aes_minor    <= parent_minor;
              aes_addr     <= xfer_addr[39:6];
              state        <= AES_REQUEST;
              return_state <= FILL_HASH;
            end
          end

          FILL_HASH: begin
            state        <= HASH_LOAD;
            return_state <= FILL_CHECK;
          end

          FILL_CHECK: begin
            if (tag_match) begin
              state <= FILL_VICTIM;
            end else begin
              state <= FILL_FAIL;
            end
          end

          // install the checked record
          FILL_VICTIM: begin
            request_op   <= OP_VICTIM;
            request_set  <= set_index(fetch_level, walk_addr);
            request_dest <= BUFFER_BLOCK;
            state        <= MT_REQUEST;
            return_state <= FILL_INSTALL;
          end

          FILL_INSTALL: begin
            victim_set     <= request_set;
            request_op     <= OP_WRITE;
            request_way    <= result_way;
            request_tag    <= block_tag(ctx_region, fetch_level, walk_addr);
            request_source <= {1'b0, fetch_level};
            request_dirty  <= 1'b0;
            state          <= MT_REQUEST;
            return_state   <= FILL_EVICT;
          end

          FILL_EVICT: begin
            if (victim_valid && victim_dirty) begin
              state <= EVICT_START;
            end else begin
              state <= FILL_NEXT;
            end
          end

          FILL_NEXT: begin
            if (fetch_level == 2'd0) begin
              state <= FILL_END;
            end else begin
              fetch_level <= fetch_level - 2'd1;
              state       <= FILL_FETCH;
            end
          end

          // A write-back can change any cached node, so the walk starts again from level 1.
          FILL_RESUME: begin
            walk_addr  <= fill_addr;
            ctx_region <= fill_region;
            ctx_depth  <= depth_of(region_levels, fill_region);
            ctx_meta   <= region_meta[28*fill_region +: 28];
            look_level <= 3'd1;
            if (region_lost[fill_region]) begin
              state <= FILL_FAIL;
            end else if (fetch_level == 2'd0) begin
              state <= FILL_END;
            end else begin
              state <= FILL_LOOKUP;
            end
          end

          FILL_FAIL: begin
            wk_done         <= 1'b1;
            wk_error        <= 1'b1;
            event_fill_fail <= 1'b1;
            state           <= IDLE;
          end

          FILL_END: begin
            wk_done <= 1'b1;
            state   <= IDLE;
          end

          // switch to the region of the victim
          EVICT_START: begin
            walk_addr   <= victim_address(victim_tag, victim_set);
            ctx_region  <= victim_tag[26:24];
            ctx_depth   <= depth_of(region_levels, victim_tag[26:24]);
            ctx_meta    <= region_meta[28*victim_tag[26:24] +: 28];
            evict_level <= victim_tag[23:22];
            look_level  <= {1'b0, victim_tag[23:22]} + 3'd1;
            if (victim_tag[23:22] > depth_of(region_levels, victim_tag[26:24])) begin
              state <= EVICT_FAIL;
            end else begin
              state <= EVICT_LOOKUP;
            end
          end

          EVICT_LOOKUP: begin
            if (look_level > {1'b0, ctx_depth}) begin
              anchor_level <= look_level;
              path_level   <= ctx_depth;
              state        <= EVICT_FETCH;
            end else begin
              request_op   <= OP_LOOKUP;
              request_set  <= set_index(look_level[1:0], walk_addr);
              request_tag  <= block_tag(ctx_region, look_level[1:0], walk_addr);
              request_dest <= look_level;
              state        <= MT_REQUEST;
              return_state <= EVICT_LOOKUP_RESULT;
            end
          end

          EVICT_LOOKUP_RESULT: begin
            if (result_hit) begin
              anchor_level <= look_level;
              anchor_way   <= result_way;
              path_level   <= look_level[1:0] - 2'd1;
              state        <= EVICT_FETCH;
            end else begin
              look_level <= look_level + 3'd1;
              state      <= EVICT_LOOKUP;
            end
          end

          // fetch the uncached records above the victim
          EVICT_FETCH: begin
            if (path_level == evict_level) begin
              node_level <= anchor_level;
              state      <= EVICT_COUNT;
            end else begin
              xfer_addr    <= record_addr;
              xfer_mode    <= XFER_RECORD;
              xfer_buffer  <= {1'b0, path_level};
              state        <= READ_ADDRESS;
              return_state <= EVICT_FETCH_PAD;
            end
          end

          EVICT_FETCH_PAD: begin
            if (xfer_error) begin
              state <= EVICT_FAIL;
            end else begin
              aes_kind     <= KIND_RECORD;
              aes_key      <= 6'd0;
              aes_major    <= parent_major;
              aes_minor    <= parent_minor;
              aes_addr     <= xfer_addr[39:6];
              state        <= AES_REQUEST;
              return_state <= EVICT_FETCH_HASH;
            end
          end

          EVICT_FETCH_HASH: begin
            state        <= HASH_LOAD;
            return_state <= EVICT_FETCH_CHECK;
          end

          EVICT_FETCH_CHECK: begin
            if (tag_match) begin
              path_level <= path_level - 2'd1;
              state      <= EVICT_FETCH;
            end else begin
              state <= EVICT_FAIL;
            end
          end

          // advance every minor on the path, top down
          EVICT_COUNT: begin
            if (node_level == {1'b0, evict_level}) begin
              path_level <= anchor_level[1:0] - 2'd1;
              state      <= EVICT_STORE;
            end else if (node_level > {1'b0, ctx_depth}) begin
              node_level <= node_level - 3'd1;
            end else begin
              count_child <= port_child;
              count_minor <= port_minor;
              state       <= EVICT_BUMP;
            end
          end

          EVICT_BUMP: begin
            if (count_minor == 7'd127) begin
              event_node_overflow <= 1'b1;
              remac_active        <= 1'b1;
              index               <= 6'd0;
              child_addr          <= with_child(walk_addr, node_level[1:0] - 2'd1, 6'd0);
              state               <= REMAC_READ;
            end else begin
              if (node_level == anchor_level) begin
                state <= EVICT_ANCHOR_WRITE;
              end else begin
                node_level <= node_level - 3'd1;
                state      <= EVICT_COUNT;
              end
            end
          end

          EVICT_ANCHOR_WRITE: begin
            request_op     <= OP_WRITE;
            request_set    <= set_index(anchor_level[1:0], walk_addr);
            request_way    <= anchor_way;
            request_tag    <= block_tag(ctx_region, anchor_level[1:0], walk_addr);
            request_source <= anchor_level;
            request_dirty  <= 1'b1;
            node_level     <= node_level - 3'd1;
            state          <= MT_REQUEST;
            return_state   <= EVICT_COUNT;
          end

          // tag and write the records, top down
          EVICT_STORE: begin
            xfer_addr    <= record_addr;
            xfer_buffer  <= (path_level == evict_level) ? BUFFER_BLOCK : {1'b0, path_level};
            aes_kind     <= KIND_RECORD;
            aes_key      <= 6'd0;
            aes_major    <= parent_major;
            aes_minor    <= parent_minor;
            aes_addr     <= record_addr[39:6];
            state        <= AES_REQUEST;
            return_state <= EVICT_STORE_HASH;
          end

          EVICT_STORE_HASH: begin
            state        <= HASH_LOAD;
            return_state <= EVICT_STORE_WRITE;
          end

          EVICT_STORE_WRITE: begin
            write_slot   <= {64'd0, computed_tag};
            xfer_mode    <= XFER_RECORD;
            state        <= WRITE_ADDRESS;
            return_state <= EVICT_STORE_NEXT;
          end

          EVICT_STORE_NEXT: begin
            if (path_level == evict_level) begin
              state <= FILL_RESUME;
            end else begin
              path_level <= path_level - 2'd1;
              state      <= EVICT_STORE;
            end
          end

          // Drop the victim with every cached block of its region, and fail the region's fills until it is
          // initialised again, because its records in memory may still check under counters older than the lost ones.
          EVICT_FAIL: begin
            event_meta_write_error  <= 1'b1;
            region_lost[ctx_region] <= 1'b1;
            remac_active            <= 1'b0;
            request_op              <= OP_INVALIDATE;
            request_tag             <= {1'b0, ctx_region, 24'd0};
            state                   <= MT_REQUEST;
            return_state            <= FILL_RESUME;
          end

          // retag the 64 children of node_level
          REMAC_READ: begin
            xfer_addr    <= record_addr;
            xfer_mode    <= XFER_RECORD;
            xfer_buffer  <= BUFFER_LINE;
            state        <= READ_ADDRESS;
            return_state <= REMAC_PAD_OLD;
          end

          REMAC_PAD_OLD: begin
            if (xfer_error) begin
              state <= REMAC_FAIL;
            end else begin
              aes_kind     <= KIND_RECORD;
              aes_key      <= 6'd0;
              aes_major    <= port_major;
              aes_minor    <= port_minor;
              aes_addr     <= xfer_addr[39:6];
              state        <= AES_REQUEST;
              return_state <= REMAC_HASH;
            end
          end

          REMAC_HASH: begin
            xfer_buffer  <= BUFFER_LINE;
            state        <= HASH_LOAD;
            return_state <= REMAC_CHECK;
          end

          REMAC_CHECK: begin
            if (tag_match) begin
              state <= REMAC_PAD_NEW;
            end else begin
              state <= REMAC_FAIL;
            end
          end

          REMAC_PAD_NEW: begin
            aes_major    <= port_major + 64'd1;
            aes_minor    <= 7'd0;
            state        <= AES_REQUEST;
            return_state <= REMAC_WRITE;
          end

          REMAC_WRITE: begin
            write_slot   <= {64'd0, computed_tag};
            xfer_addr    <= xfer_addr | 40'h40;
            xfer_mode    <= XFER_SLOT;
            state        <= WRITE_ADDRESS;
            return_state <= REMAC_NEXT;
          end

          REMAC_FAIL: begin
            event_reencrypt_fail <= 1'b1;
            state                <= REMAC_NEXT;
          end

          REMAC_NEXT: begin
            if (index == 6'd63) begin
              remac_active    <= 1'b0;
              state           <= EVICT_COUNT;
            end else begin
              index      <= index + 6'd1;
              child_addr <= with_child(child_addr, node_level[1:0] - 2'd1, index + 6'd1);
              state      <= REMAC_READ;
            end
          end

          // page re-encryption
          PAGE_WAIT: begin
            if (!page_busy) begin
              state <= PAGE_LOOKUP;
            end
          end

          PAGE_LOOKUP: begin
            request_op   <= OP_LOOKUP;
            request_set  <= set_index(2'd0, walk_addr);
            request_tag  <= block_tag(ctx_region, 2'd0, walk_addr);
            request_dest <= BUFFER_BLOCK;
            state        <= MT_REQUEST;
            return_state <= PAGE_LOOKUP_RESULT;
          end

          PAGE_LOOKUP_RESULT: begin
            index <= 6'd0;
            if (result_hit) begin
              state <= PAGE_LINE;
            end else begin
              state <= PAGE_MISS;
            end
          end

          PAGE_LINE: begin
            count_minor <= port_minor;
            line_addr   <= {walk_addr[39:12], index, 6'd0};
            if (port_minor == 7'd0) begin
              state <= PAGE_NEXT;
            end else begin
              xfer_addr    <= {walk_addr[39:12], index, 6'd0};
              xfer_mode    <= XFER_LINE;
              xfer_buffer  <= BUFFER_LINE;
              state        <= READ_ADDRESS;
              return_state <= PAGE_SLOT;
            end
          end

          PAGE_SLOT: begin
            line_error   <= xfer_error;
            xfer_addr    <= slot_address(ctx_meta, ctx_depth, line_addr);
            xfer_mode    <= XFER_SLOT;
            state        <= READ_ADDRESS;
            return_state <= PAGE_OLD;
          end

          PAGE_OLD: begin
            if (line_error || xfer_error) begin
              state <= PAGE_FAIL;
            end else begin
              aes_kind     <= KIND_LINE;
              aes_key      <= slot[69:64];
              aes_major    <= port_major;
              aes_minor    <= count_minor;
              aes_addr     <= line_addr[39:6];
              state        <= AES_REQUEST;
              return_state <= PAGE_HASH_OLD;
            end
          end

          PAGE_HASH_OLD: begin
            xfer_buffer  <= BUFFER_LINE;
            state        <= HASH_LOAD;
            return_state <= PAGE_CHECK;
          end

          PAGE_CHECK: begin
            if (tag_match) begin
              state <= PAGE_DECRYPT;
            end else begin
              state <= PAGE_FAIL;
            end
          end

          // Run the old job again with its keystream applied, because no keystream buffer is kept.
          PAGE_DECRYPT: begin
            aes_apply    <= 1'b1;
            state        <= AES_REQUEST;
            return_state <= PAGE_NEW;
          end

          PAGE_NEW: begin
            aes_apply    <= 1'b1;
            aes_major    <= aes_major + 64'd1;
            aes_minor    <= 7'd1;
            state        <= AES_REQUEST;
            return_state <= PAGE_ENCRYPT;
          end

          PAGE_ENCRYPT: begin
            state        <= HASH_LOAD;
            return_state <= PAGE_WRITE_LINE;
          end

          PAGE_WRITE_LINE: begin
            write_slot   <= {58'd0, aes_key, computed_tag};
            xfer_addr    <= line_addr;
            xfer_mode    <= XFER_LINE;
            xfer_buffer  <= BUFFER_LINE;
            state        <= WRITE_ADDRESS;
            return_state <= PAGE_WRITE_SLOT;
          end

          PAGE_WRITE_SLOT: begin
            xfer_addr    <= slot_address(ctx_meta, ctx_depth, line_addr);
            xfer_mode    <= XFER_SLOT;
            state        <= WRITE_ADDRESS;
            return_state <= PAGE_NEXT;
          end

          PAGE_FAIL: begin
            event_reencrypt_fail <= 1'b1;
            state                <= PAGE_NEXT;
          end

          PAGE_NEXT: begin
            index <= index + 6'd1;
            if (index == 6'd63) begin
              state <= PAGE_STORE;
            end else begin
              state <= PAGE_LINE;
            end
          end

          PAGE_STORE: begin
            state <= PAGE_WRITE_BLOCK;
          end

          PAGE_WRITE_BLOCK: begin
            request_op     <= OP_WRITE;
            request_set    <= set_index(2'd0, walk_addr);
            request_way    <= page_way;
            request_tag    <= block_tag(ctx_region, 2'd0, walk_addr);
            request_source <= BUFFER_BLOCK;
            request_dirty  <= 1'b1;
            state          <= MT_REQUEST;
            return_state   <= PAGE_END;
          end

          PAGE_END: begin
            wk_done <= 1'b1;
            state   <= IDLE;
          end

          PAGE_MISS: begin
            wk_done  <= 1'b1;
            wk_error <= 1'b1;
            state    <= IDLE;
          end

          // region initialisation
          INIT_INVALIDATE: begin
            request_op   <= OP_INVALIDATE;
            request_tag  <= {1'b0, ctx_region, 24'd0};
            state        <= MT_REQUEST;
            return_state <= INIT_ROOT;
          end

          INIT_ROOT: begin
            fetch_level <= 2'd0;
            block_count <= '0;
            walk_addr   <= '0;
            state       <= INIT_PAD;
          end

          INIT_PAD: begin
            xfer_addr    <= record_addr;
            aes_kind     <= KIND_RECORD;
            aes_key      <= 6'd0;
            aes_major    <= (fetch_level == ctx_depth) ? ctx_root_q : 64'd0;
            aes_minor    <= 7'd0;
            aes_addr     <= record_addr[39:6];
            state        <= AES_REQUEST;
            return_state <= INIT_WRITE;
          end

          // The hash of an all-zero block is zero, so the tag is the pad.
          INIT_WRITE: begin
            write_slot   <= {64'd0, pad};
            xfer_mode    <= XFER_RECORD;
            xfer_buffer  <= BUFFER_ZERO;
            state        <= WRITE_ADDRESS;
            return_state <= INIT_NEXT;
          end

          INIT_NEXT: begin
            if (block_count == level_blocks) begin
              block_count <= '0;
              walk_addr   <= '0;
              fetch_level <= fetch_level + 2'd1;
              if (fetch_level == ctx_depth) begin
                state <= INIT_END;
              end else begin
                state <= INIT_PAD;
              end
            end else begin
              block_count <= block_count + 18'd1;
              case (fetch_level)
                2'd0:    walk_addr <= {10'd0, block_count + 18'd1, 12'd0};
                2'd1:    walk_addr <= {4'd0, block_count + 18'd1, 18'd0};
                default: walk_addr <= {block_count[15:0] + 16'd1, 24'd0};
              endcase
              state <= INIT_PAD;
            end
          end

          INIT_END: begin
            init_done <= 1'b1;
            state     <= IDLE;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end

      // arm the shadow with every root write
      if (root_write) begin
        root_wr_valid <= 1'b1;
        shadow_valid  <= 1'b1;
        shadow_match  <= 1'b0;
      end
    end
  end

  // Write the root from root_next, which trails ctx_root by two cycles. Both writers are entered with ctx_root
  // already stable for that long. The increment is split over the two cycles: the first finds the carry into each
  // 16-bit part and the second adds it, because one 64-bit carry chain filled the cycle (runs r17 and r18).
  always_ff @(posedge clk) begin
    root_next <= {ctx_root_q[63:48] + 16'(root_carry[3]), ctx_root_q[47:32] + 16'(root_carry[2]),
                  ctx_root_q[31:16] + 16'(root_carry[1]), ctx_root_q[15:0] + 16'd1};
    if (root_write) begin
      root_wr_region <= ctx_region;
      root_wr_value  <= root_next;
      shadow_region  <= ctx_region;
      shadow_value   <= root_next;
    end
  end

  // buffer writes
  logic read_beat;
  logic cache_load;

  assign read_beat  = state == READ_DATA && wd_r_valid && xfer_mode != XFER_SLOT && xfer_beat != 3'd4;
  assign cache_load = state == MT_WAIT && mt_done_q
                      && (request_op == OP_VICTIM || (request_op == OP_LOOKUP && mt_hit_q));

  // keystream block from the lanes for each beat of the line buffer
  logic [3:0]       keystream_hit;
  logic [3:0][127:0] keystream_beat;

  always_comb begin
    keystream_hit = '0;
    keystream_beat = '0;
    for (int j = 0; j < 4; j++) begin
      for (int lane = 0; lane < ROUND_UNITS; lane++) begin
        if (state == AES_WAIT && aes_apply && res_valid[lane] && res_port[lane]
            && res_block[3*lane +: 3] == 3'(j)) begin
          keystream_hit[j] = 1'b1;
          keystream_beat[j] = keystream_beat[j] | res_data[128*lane +: 128];
        end
      end
    end
  end

  // next contents of the level and block buffers, shared by all four
  logic [511:0] block_next;
  logic [4:0]   block_load;

  always_comb begin
    if (state == EVICT_BUMP) begin
      block_next = node_bumped;
    end else if (state == REMAC_NEXT) begin
      block_next = overflowed(port_major + 64'd1);
    end else if (state == PAGE_STORE) begin
      block_next = renewed(port_block, port_major + 64'd1);
    end else begin
      block_next = mt_data_q;
    end
    for (int j = 0; j < 4; j++) begin
      if (read_beat) begin
        block_next[128*j +: 128] = wd_r_data;
      end
    end
    for (int b = 0; b < 5; b++) begin
      block_load[b] = (cache_load && request_dest == 3'(b))
                      || (state == EVICT_BUMP && port_settled && count_minor != 7'd127 && node_level == 3'(b))
                      || (state == REMAC_NEXT && port_settled && index == 6'd63 && node_level == 3'(b))
                      || (state == PAGE_STORE && port_settled && b == 4);
    end
  end

  always_ff @(posedge clk) begin
    // line buffer takes line beats and keystream
    for (int j = 0; j < 4; j++) begin
      if (read_beat && xfer_buffer == BUFFER_LINE && xfer_beat == 3'(j)) begin
        buffer[BUFFER_LINE][128*j +: 128] <= wd_r_data;
      end
      if (keystream_hit[j]) begin
        buffer[BUFFER_LINE][128*j +: 128] <= buffer[BUFFER_LINE][128*j +: 128] ^ keystream_beat[j];
      end
    end

    // level and block buffers
    for (int b = 1; b < 5; b++) begin
      for (int j = 0; j < 4; j++) begin
        if (block_load[b] || (read_beat && xfer_buffer == 3'(b) && xfer_beat == 3'(j))) begin
          buffer[b][128*j +: 128] <= block_next[128*j +: 128];
        end
      end
    end

    if (state == READ_DATA && wd_r_valid && (xfer_mode == XFER_SLOT || xfer_beat == 3'd4)) begin
      slot <= wd_r_data[69:0];
    end

    if (wh_done) begin
      hash_value <= wh_value;
    end

    // pad and hash key of port B jobs from any lane
    for (int lane = 0; lane < ROUND_UNITS; lane++) begin
      if (res_valid[lane] && res_port[lane] && res_block[3*lane +: 3] == 3'd4) begin
        pad      <= res_data[128*lane +: 64];
        hash_key <= res_hkey[64*lane +: 64];
      end
    end
  end

  // dispatch and registers
  assign wk_ready           = state == IDLE;
  assign wk_busy            = state != IDLE;
  assign init_accept        = state == IDLE && !wk_valid && init_valid;
  assign page_line          = fill_addr[39:12];
  assign status_walker_busy = state != IDLE;
  assign status_init_busy   = state != IDLE && job == JOB_INIT;
  assign status_stall       = (state != IDLE && job == JOB_PAGE) || remac_active;

  // maintenance port
  assign mt_valid = state == MT_REQUEST;
  assign mt_op    = request_op;
  assign mt_set   = request_set;
  assign mt_way   = request_way;
  assign mt_tag   = request_tag;
  assign mt_dirty = request_dirty;

  always_comb begin
    case (request_source)
      3'd0:    mt_data = buffer[0];
      3'd1:    mt_data = buffer[1];
      3'd2:    mt_data = buffer[2];
      3'd3:    mt_data = buffer[3];
      3'd4:    mt_data = buffer[4];
      default: mt_data = '0;
    endcase
  end

  // d2d master
  assign wd_ar_valid = state == READ_ADDRESS;
  assign wd_ar_addr  = xfer_addr;
  assign wd_ar_len   = {5'd0, xfer_last};
  assign wd_aw_valid = state == WRITE_ADDRESS;
  assign wd_aw_addr  = xfer_addr;
  assign wd_aw_len   = {5'd0, xfer_last};
  assign wd_w_valid  = state == WRITE_DATA;
  assign wd_w_data   = out_beat;
  assign wd_w_last   = last_beat;

  // hash
  assign wh_valid = state == HASH_SEND;
  assign wh_data  = out_beat;
  assign wh_last  = xfer_beat == 3'd3;
  assign wh_key   = hash_key;

  // AES core
  assign jb_valid = state == AES_REQUEST;
  assign jb_kind  = aes_kind;
  assign jb_tag   = 6'd0;
  assign jb_key   = aes_key;
  assign jb_major = aes_major;
  assign jb_minor = aes_minor;
  assign jb_addr  = aes_addr;

endmodule
