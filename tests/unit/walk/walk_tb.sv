// Tree walker unit testbench
`timescale 1ns / 1ps

module walk_tb;

  localparam int RU = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.4545 clk = ~clk;

  int   errors = 0;
  int   cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT ports
  logic          wk_valid = 1'b0;
  logic          wk_ready;
  logic          wk_op = 1'b0;
  logic [39:0]   wk_addr = '0;
  logic [2:0]    wk_region = '0;
  logic [1:0]    wk_way = '0;
  logic          wk_done;
  logic          wk_error;
  logic          wk_busy;
  logic          mt_valid;
  logic          mt_ready;
  logic [1:0]    mt_op;
  logic [5:0]    mt_set;
  logic [1:0]    mt_way;
  logic [27:0]   mt_tag;
  logic [511:0]  mt_data;
  logic          mt_dirty;
  logic          mt_done = 1'b0;
  logic          mt_hit = 1'b0;
  logic [1:0]    mt_way_out = '0;
  logic          mt_valid_out = 1'b0;
  logic          mt_dirty_out = 1'b0;
  logic [27:0]   mt_tag_out = '0;
  logic [511:0]  mt_data_out = '0;
  logic          wd_ar_valid;
  logic          wd_ar_ready;
  logic [39:0]   wd_ar_addr;
  logic [7:0]    wd_ar_len;
  logic          wd_r_valid = 1'b0;
  logic [127:0]  wd_r_data = '0;
  logic [1:0]    wd_r_resp = '0;
  logic          wd_r_last = 1'b0;
  logic          wd_aw_valid;
  logic          wd_aw_ready;
  logic [39:0]   wd_aw_addr;
  logic [7:0]    wd_aw_len;
  logic          wd_w_valid;
  logic          wd_w_ready;
  logic [127:0]  wd_w_data;
  logic          wd_w_last;
  logic          wd_b_valid = 1'b0;
  logic [1:0]    wd_b_resp = '0;
  logic          wh_valid;
  logic          wh_ready;
  logic [127:0]  wh_data;
  logic          wh_last;
  logic [63:0]   wh_key;
  logic          wh_done = 1'b0;
  logic [63:0]   wh_value = '0;
  logic          jb_valid;
  logic          jb_ready;
  logic [1:0]    jb_kind;
  logic [5:0]    jb_tag;
  logic [5:0]    jb_key;
  logic [63:0]   jb_major;
  logic [6:0]    jb_minor;
  logic [33:0]   jb_addr;
  logic [RU-1:0]     res_valid = '0;
  logic [RU-1:0]     res_port = '0;
  logic [RU*6-1:0]   res_tag = '0;
  logic [RU*3-1:0]   res_block = '0;
  logic [RU*128-1:0] res_data = '0;
  logic [RU*64-1:0]  res_hkey = '0;
  logic [27:0]   page_line;
  logic          page_busy = 1'b0;
  logic [8*28-1:0] region_base;
  logic [8*28-1:0] region_meta;
  logic [8*3-1:0]  region_levels;
  logic [8*64-1:0] region_root;
  logic          root_wr_valid;
  logic [2:0]    root_wr_region;
  logic [63:0]   root_wr_value;
  logic          init_valid = 1'b0;
  logic [2:0]    init_region = '0;
  logic          init_accept;
  logic          init_done;
  logic          event_page_overflow;
  logic [27:0]   overflow_page;
  logic          event_node_overflow;
  logic          event_meta_write_error;
  logic          event_reencrypt_fail;
  logic          event_fill_fail;
  logic          status_stall;
  logic          status_walker_busy;
  logic          status_init_busy;

  mee_tree_walker #(.ROUND_UNITS(RU)) dut (.*);

  // check helper
  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // AES-128 model
  function automatic logic [7:0] gf8_mul(input logic [7:0] a, input logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] p = 8'h00;
    logic [7:0] x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p ^= x;
      x = x[7] ? ((x << 1) ^ 8'h1b) : (x << 1);
    end
    return p;
  endfunction

  function automatic logic [7:0] sbox(input logic [7:0] x);
    case (x)
      8'h00: return 8'h63; 8'h01: return 8'h7c; 8'h02: return 8'h77; 8'h03: return 8'h7b; 8'h04: return 8'hf2; 8'h05: return 8'h6b; 8'h06: return 8'h6f; 8'h07: return 8'hc5;
      8'h08: return 8'h30; 8'h09: return 8'h01; 8'h0a: return 8'h67; 8'h0b: return 8'h2b; 8'h0c: return 8'hfe; 8'h0d: return 8'hd7; 8'h0e: return 8'hab; 8'h0f: return 8'h76;
      8'h10: return 8'hca; 8'h11: return 8'h82; 8'h12: return 8'hc9; 8'h13: return 8'h7d; 8'h14: return 8'hfa; 8'h15: return 8'h59; 8'h16: return 8'h47; 8'h17: return 8'hf0;
      8'h18: return 8'had; 8'h19: return 8'hd4; 8'h1a: return 8'ha2; 8'h1b: return 8'haf; 8'h1c: return 8'h9c; 8'h1d: return 8'ha4; 8'h1e: return 8'h72; 8'h1f: return 8'hc0;
      8'h20: return 8'hb7; 8'h21: return 8'hfd; 8'h22: return 8'h93; 8'h23: return 8'h26; 8'h24: return 8'h36; 8'h25: return 8'h3f; 8'h26: return 8'hf7; 8'h27: return 8'hcc;
      8'h28: return 8'h34; 8'h29: return 8'ha5; 8'h2a: return 8'he5; 8'h2b: return 8'hf1; 8'h2c: return 8'h71; 8'h2d: return 8'hd8; 8'h2e: return 8'h31; 8'h2f: return 8'h15;
      8'h30: return 8'h04; 8'h31: return 8'hc7; 8'h32: return 8'h23; 8'h33: return 8'hc3; 8'h34: return 8'h18; 8'h35: return 8'h96; 8'h36: return 8'h05; 8'h37: return 8'h9a;
      8'h38: return 8'h07; 8'h39: return 8'h12; 8'h3a: return 8'h80; 8'h3b: return 8'he2; 8'h3c: return 8'heb; 8'h3d: return 8'h27; 8'h3e: return 8'hb2; 8'h3f: return 8'h75;
      8'h40: return 8'h09; 8'h41: return 8'h83; 8'h42: return 8'h2c; 8'h43: return 8'h1a; 8'h44: return 8'h1b; 8'h45: return 8'h6e; 8'h46: return 8'h5a; 8'h47: return 8'ha0;
      8'h48: return 8'h52; 8'h49: return 8'h3b; 8'h4a: return 8'hd6; 8'h4b: return 8'hb3; 8'h4c: return 8'h29; 8'h4d: return 8'he3; 8'h4e: return 8'h2f; 8'h4f: return 8'h84;
      8'h50: return 8'h53; 8'h51: return 8'hd1; 8'h52: return 8'h00; 8'h53: return 8'hed; 8'h54: return 8'h20; 8'h55: return 8'hfc; 8'h56: return 8'hb1; 8'h57: return 8'h5b;
      8'h58: return 8'h6a; 8'h59: return 8'hcb; 8'h5a: return 8'hbe; 8'h5b: return 8'h39; 8'h5c: return 8'h4a; 8'h5d: return 8'h4c; 8'h5e: return 8'h58; 8'h5f: return 8'hcf;
      8'h60: return 8'hd0; 8'h61: return 8'hef; 8'h62: return 8'haa; 8'h63: return 8'hfb; 8'h64: return 8'h43; 8'h65: return 8'h4d; 8'h66: return 8'h33; 8'h67: return 8'h85;
      8'h68: return 8'h45; 8'h69: return 8'hf9; 8'h6a: return 8'h02; 8'h6b: return 8'h7f; 8'h6c: return 8'h50; 8'h6d: return 8'h3c; 8'h6e: return 8'h9f; 8'h6f: return 8'ha8;
      8'h70: return 8'h51; 8'h71: return 8'ha3; 8'h72: return 8'h40; 8'h73: return 8'h8f; 8'h74: return 8'h92; 8'h75: return 8'h9d; 8'h76: return 8'h38; 8'h77: return 8'hf5;
      8'h78: return 8'hbc; 8'h79: return 8'hb6; 8'h7a: return 8'hda; 8'h7b: return 8'h21; 8'h7c: return 8'h10; 8'h7d: return 8'hff; 8'h7e: return 8'hf3; 8'h7f: return 8'hd2;
      8'h80: return 8'hcd; 8'h81: return 8'h0c; 8'h82: return 8'h13; 8'h83: return 8'hec; 8'h84: return 8'h5f; 8'h85: return 8'h97; 8'h86: return 8'h44; 8'h87: return 8'h17;
      8'h88: return 8'hc4; 8'h89: return 8'ha7; 8'h8a: return 8'h7e; 8'h8b: return 8'h3d; 8'h8c: return 8'h64; 8'h8d: return 8'h5d; 8'h8e: return 8'h19; 8'h8f: return 8'h73;
      8'h90: return 8'h60; 8'h91: return 8'h81; 8'h92: return 8'h4f; 8'h93: return 8'hdc; 8'h94: return 8'h22; 8'h95: return 8'h2a; 8'h96: return 8'h90; 8'h97: return 8'h88;
      8'h98: return 8'h46; 8'h99: return 8'hee; 8'h9a: return 8'hb8; 8'h9b: return 8'h14; 8'h9c: return 8'hde; 8'h9d: return 8'h5e; 8'h9e: return 8'h0b; 8'h9f: return 8'hdb;
      8'ha0: return 8'he0; 8'ha1: return 8'h32; 8'ha2: return 8'h3a; 8'ha3: return 8'h0a; 8'ha4: return 8'h49; 8'ha5: return 8'h06; 8'ha6: return 8'h24; 8'ha7: return 8'h5c;
      8'ha8: return 8'hc2; 8'ha9: return 8'hd3; 8'haa: return 8'hac; 8'hab: return 8'h62; 8'hac: return 8'h91; 8'had: return 8'h95; 8'hae: return 8'he4; 8'haf: return 8'h79;
      8'hb0: return 8'he7; 8'hb1: return 8'hc8; 8'hb2: return 8'h37; 8'hb3: return 8'h6d; 8'hb4: return 8'h8d; 8'hb5: return 8'hd5; 8'hb6: return 8'h4e; 8'hb7: return 8'ha9;
      8'hb8: return 8'h6c; 8'hb9: return 8'h56; 8'hba: return 8'hf4; 8'hbb: return 8'hea; 8'hbc: return 8'h65; 8'hbd: return 8'h7a; 8'hbe: return 8'hae; 8'hbf: return 8'h08;
      8'hc0: return 8'hba; 8'hc1: return 8'h78; 8'hc2: return 8'h25; 8'hc3: return 8'h2e; 8'hc4: return 8'h1c; 8'hc5: return 8'ha6; 8'hc6: return 8'hb4; 8'hc7: return 8'hc6;
      8'hc8: return 8'he8; 8'hc9: return 8'hdd; 8'hca: return 8'h74; 8'hcb: return 8'h1f; 8'hcc: return 8'h4b; 8'hcd: return 8'hbd; 8'hce: return 8'h8b; 8'hcf: return 8'h8a;
      8'hd0: return 8'h70; 8'hd1: return 8'h3e; 8'hd2: return 8'hb5; 8'hd3: return 8'h66; 8'hd4: return 8'h48; 8'hd5: return 8'h03; 8'hd6: return 8'hf6; 8'hd7: return 8'h0e;
      8'hd8: return 8'h61; 8'hd9: return 8'h35; 8'hda: return 8'h57; 8'hdb: return 8'hb9; 8'hdc: return 8'h86; 8'hdd: return 8'hc1; 8'hde: return 8'h1d; 8'hdf: return 8'h9e;
      8'he0: return 8'he1; 8'he1: return 8'hf8; 8'he2: return 8'h98; 8'he3: return 8'h11; 8'he4: return 8'h69; 8'he5: return 8'hd9; 8'he6: return 8'h8e; 8'he7: return 8'h94;
      8'he8: return 8'h9b; 8'he9: return 8'h1e; 8'hea: return 8'h87; 8'heb: return 8'he9; 8'hec: return 8'hce; 8'hed: return 8'h55; 8'hee: return 8'h28; 8'hef: return 8'hdf;
      8'hf0: return 8'h8c; 8'hf1: return 8'ha1; 8'hf2: return 8'h89; 8'hf3: return 8'h0d; 8'hf4: return 8'hbf; 8'hf5: return 8'he6; 8'hf6: return 8'h42; 8'hf7: return 8'h68;
      8'hf8: return 8'h41; 8'hf9: return 8'h99; 8'hfa: return 8'h2d; 8'hfb: return 8'h0f; 8'hfc: return 8'hb0; 8'hfd: return 8'h54; 8'hfe: return 8'hbb; 8'hff: return 8'h16;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [127:0] aes128(input logic [127:0] key, input logic [127:0] block);
    /* verilator no_inline_task */
    logic [7:0] w [176];
    logic [7:0] st [16];
    logic [7:0] nx [16];
    logic [7:0] t [4];
    logic [7:0] rcon = 8'h01;
    logic [127:0] out;
    for (int i = 0; i < 16; i++) begin
      w[i] = key[127 - 8 * i -: 8];
      st[i] = block[127 - 8 * i -: 8];
    end
    for (int i = 4; i < 44; i++) begin
      for (int j = 0; j < 4; j++) t[j] = w[4 * (i - 1) + j];
      if (i % 4 == 0) begin
        logic [7:0] first = t[0];
        t[0] = sbox(t[1]) ^ rcon;
        t[1] = sbox(t[2]);
        t[2] = sbox(t[3]);
        t[3] = sbox(first);
        rcon = gf8_mul(rcon, 8'h02);
      end
      for (int j = 0; j < 4; j++) w[4 * i + j] = w[4 * (i - 4) + j] ^ t[j];
    end
    for (int i = 0; i < 16; i++) st[i] ^= w[i];
    for (int round = 1; round <= 10; round++) begin
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) nx[4 * c + r] = sbox(st[4 * ((c + r) % 4) + r]);
      end
      if (round < 10) begin
        for (int c = 0; c < 4; c++) begin
          logic [7:0] a0 = nx[4 * c];
          logic [7:0] a1 = nx[4 * c + 1];
          logic [7:0] a2 = nx[4 * c + 2];
          logic [7:0] a3 = nx[4 * c + 3];
          nx[4 * c]     = gf8_mul(a0, 2) ^ gf8_mul(a1, 3) ^ a2 ^ a3;
          nx[4 * c + 1] = a0 ^ gf8_mul(a1, 2) ^ gf8_mul(a2, 3) ^ a3;
          nx[4 * c + 2] = a0 ^ a1 ^ gf8_mul(a2, 2) ^ gf8_mul(a3, 3);
          nx[4 * c + 3] = gf8_mul(a0, 3) ^ a1 ^ a2 ^ gf8_mul(a3, 2);
        end
      end
      for (int i = 0; i < 16; i++) st[i] = nx[i] ^ w[16 * round + i];
    end
    for (int i = 0; i < 16; i++) out[127 - 8 * i -: 8] = st[i];
    return out;
  endfunction

  // keys: [127:0] AES key, [191:128] hash key
  logic [255:0] key_store [64];

  function automatic logic [127:0] aes_input(input logic [63:0] major, input logic [6:0] minor,
                                             input logic [33:0] addr, input logic [1:0] kind,
                                             input logic [1:0] number);
    return {major, 1'b0, minor, addr, kind, number, 18'd0};
  endfunction

  function automatic logic [127:0] aes_block(input logic [5:0] key_id, input logic [63:0] major,
                                             input logic [6:0] minor, input logic [39:0] addr,
                                             input logic [1:0] kind, input logic [1:0] number);
    return aes128(key_store[key_id][127:0], aes_input(major, minor, addr[39:6], kind, number));
  endfunction

  // GF(2^64) hash model
  function automatic logic [63:0] gf64_mul(input logic [63:0] a, input logic [63:0] b);
    /* verilator no_inline_task */
    logic [63:0] p = '0;
    for (int i = 63; i >= 0; i--) begin
      p = p[63] ? ((p << 1) ^ 64'h1b) : (p << 1);
      if (b[i]) p ^= a;
    end
    return p;
  endfunction

  function automatic logic [63:0] hash512(input logic [511:0] data, input logic [63:0] h);
    /* verilator no_inline_task */
    logic [63:0] a = '0;
    for (int i = 0; i < 8; i++) a = gf64_mul(a ^ data[64 * i +: 64], h);
    return a;
  endfunction

  function automatic logic [63:0] record_tag(input logic [511:0] data, input logic [63:0] major,
                                             input logic [6:0] minor, input logic [39:0] addr);
    return hash512(data, key_store[0][191:128]) ^ aes_block(6'd0, major, minor, addr, 2'd2, 2'd0)[63:0];
  endfunction

  // counter blocks
  function automatic int minor_bit(input int i);
    return (i < 32) ? 32 + 7 * i : 288 + 7 * (i - 32);
  endfunction

  function automatic logic [63:0] block_major(input logic [511:0] b);
    return {b[287:256], b[31:0]};
  endfunction

  function automatic logic [6:0] block_minor(input logic [511:0] b, input int i);
    return b[minor_bit(i) +: 7];
  endfunction

  function automatic logic [511:0] make_block(input logic [63:0] major, input logic [6:0] minors [64]);
    logic [511:0] b = '0;
    b[31:0] = major[31:0];
    b[287:256] = major[63:32];
    for (int i = 0; i < 64; i++) b[minor_bit(i) +: 7] = minors[i];
    return b;
  endfunction

  // regions: 2 levels, 256 KB each
  logic [39:0] base [8];
  logic [39:0] meta [8];
  logic [2:0]  levels [8];
  logic [63:0] root [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      region_base[28 * r +: 28] = base[r][39:12];
      region_meta[28 * r +: 28] = meta[r][39:12];
      region_levels[3 * r +: 3] = levels[r];
      region_root[64 * r +: 64] = root[r];
    end
  end

  // Apply root writes six cycles late so that the walker has to keep its own copy.
  localparam int ROOT_DELAY = 6;
  logic        root_pending [ROOT_DELAY];
  logic [2:0]  root_pending_region [ROOT_DELAY];
  logic [63:0] root_pending_value [ROOT_DELAY];
  initial begin
    for (int i = 0; i < ROOT_DELAY; i++) root_pending[i] = 0;
  end
  always @(posedge clk) begin
    if (root_pending[ROOT_DELAY - 1]) root[root_pending_region[ROOT_DELAY - 1]] <= root_pending_value[ROOT_DELAY - 1];
    for (int i = ROOT_DELAY - 1; i > 0; i--) begin
      root_pending[i] <= root_pending[i - 1];
      root_pending_region[i] <= root_pending_region[i - 1];
      root_pending_value[i] <= root_pending_value[i - 1];
    end
    root_pending[0] <= root_wr_valid;
    root_pending_region[0] <= root_wr_region;
    root_pending_value[0] <= root_wr_value;
  end

  function automatic longint region_size(input int r);
    return 64'd1 << (12 + 6 * (levels[r] - 1));
  endfunction

  function automatic logic [39:0] record_addr(input int r, input int k, input logic [39:0] a);
    longint s = region_size(r);
    longint o = a - base[r];
    longint b = o >> (12 + 6 * k);
    return 40'(meta[r] + s / 4 + k * (s / 32) + 128 * b);
  endfunction

  function automatic logic [39:0] slot_addr(input int r, input logic [39:0] a);
    return 40'(meta[r] + 16 * ((a - base[r]) >> 6));
  endfunction

  function automatic logic [5:0] cache_set(input int k, input logic [39:0] a);
    return 6'(a >> (12 + 6 * k)) ^ 6'((21 * k) % 64);
  endfunction

  function automatic logic [27:0] cache_tag(input int r, input int k, input logic [39:0] a);
    return {1'b0, 3'(r), 2'(k), 22'(a >> (18 + 6 * k))};
  endfunction

  // ready signals drawn at random every cycle
  logic mt_chance;
  always @(posedge clk) begin
    wd_ar_ready <= $urandom_range(0, 3) != 0;
    wd_aw_ready <= $urandom_range(0, 3) != 0;
    wd_w_ready  <= $urandom_range(0, 3) != 0;
    wh_ready    <= $urandom_range(0, 1) != 0;
    jb_ready    <= $urandom_range(0, 2) != 0;
    mt_chance   <= $urandom_range(0, 3) != 0;
  end

  // d2d memory: 16-byte words
  logic [127:0] mem [logic [35:0]];
  logic [39:0]  error_addr = '1;
  logic [39:0]  write_error_addr = '1;
  int           reads = 0;
  int           writes = 0;
  int           slot_writes = 0;

  function automatic logic [127:0] mem_word(input logic [39:0] a);
    return mem.exists(a[39:4]) ? mem[a[39:4]] : 128'd0;
  endfunction

  function automatic logic [511:0] mem_block(input logic [39:0] a);
    logic [511:0] b;
    for (int j = 0; j < 4; j++) b[128 * j +: 128] = mem_word(a + 40'(16 * j));
    return b;
  endfunction

  task automatic put_block(input logic [39:0] a, input logic [511:0] b);
    for (int j = 0; j < 4; j++) mem[a[39:4] + 36'(j)] = b[128 * j +: 128];
  endtask

  // Put a counter record with its tag under the parent counter.
  task automatic put_record(input int r, input int k, input logic [39:0] a, input logic [511:0] b,
                            input logic [63:0] major, input logic [6:0] minor);
    logic [39:0] ra = record_addr(r, k, a);
    put_block(ra, b);
    mem[ra[39:4] + 36'd4] = {64'd0, record_tag(b, major, minor, ra)};
  endtask

  function automatic bit record_ok(input int r, input int k, input logic [39:0] a,
                                   input logic [63:0] major, input logic [6:0] minor);
    logic [39:0] ra = record_addr(r, k, a);
    return mem_word(ra + 40'd64) == {64'd0, record_tag(mem_block(ra), major, minor, ra)};
  endfunction

  // read channel
  logic        read_busy = 0;
  logic [39:0] read_addr;
  int          read_left;
  int          read_beat;

  always @(posedge clk) begin
    if (wd_r_valid) begin
      wd_r_valid <= 1'b0;
      wd_r_last <= 1'b0;
    end
    if (wd_ar_valid && wd_ar_ready) begin
      expect_true(!read_busy, "second read burst in flight");
      expect_true(wd_ar_len == 8'd4 || wd_ar_len == 8'd3 || wd_ar_len == 8'd0, "read length");
      read_busy <= 1;
      read_addr <= wd_ar_addr;
      read_left <= int'(wd_ar_len) + 1;
      read_beat <= 0;
      reads++;
    end else if (read_busy && $urandom_range(0, 2) == 0) begin
      wd_r_valid <= 1'b1;
      wd_r_data <= mem_word(read_addr + 40'(16 * read_beat));
      wd_r_resp <= (read_addr == error_addr) ? 2'b10 : 2'b00;
      wd_r_last <= read_left == 1;
      read_beat <= read_beat + 1;
      read_left <= read_left - 1;
      if (read_left == 1) read_busy <= 0;
    end
  end

  // write channel
  logic        write_busy = 0;
  logic        write_data_done = 0;
  logic [39:0] write_addr;
  int          write_beat;
  int          write_len;
  int          b_wait;

  always @(posedge clk) begin
    wd_b_valid <= 1'b0;
    if (wd_aw_valid && wd_aw_ready) begin
      expect_true(!write_busy, "second write burst in flight");
      write_busy <= 1;
      write_addr <= wd_aw_addr;
      write_len <= int'(wd_aw_len) + 1;
      write_beat <= 0;
      write_data_done <= 0;
      writes++;
      if (wd_aw_len == 8'd0) slot_writes++;
    end
    if (wd_w_valid && wd_w_ready) begin
      expect_true(write_busy, "W beat without AW");
      mem[write_addr[39:4] + 36'(write_beat)] = wd_w_data;
      write_beat <= write_beat + 1;
      expect_true(wd_w_last == (write_beat == write_len - 1), "W last");
      if (wd_w_last) begin
        write_data_done <= 1;
        b_wait <= $urandom_range(1, 4);
      end
    end
    if (write_busy && write_data_done) begin
      if (b_wait == 0) begin
        wd_b_valid <= 1'b1;
        wd_b_resp <= (write_addr == write_error_addr) ? 2'b10 : 2'b00;
        write_busy <= 0;
        write_data_done <= 0;
      end else begin
        b_wait <= b_wait - 1;
      end
    end
  end

  // hash model
  logic [511:0] hash_line;
  int           hash_beat = 0;
  int           hash_delay = -1;

  always @(posedge clk) begin
    wh_done <= 1'b0;
    if (wh_valid && wh_ready) begin
      hash_line[128 * hash_beat +: 128] = wh_data;
      expect_true(wh_last == (hash_beat == 3), "hash last");
      if (hash_beat == 3) begin
        wh_value <= hash512(hash_line, wh_key);
        hash_delay <= 6;
        hash_beat <= 0;
      end else begin
        hash_beat <= hash_beat + 1;
      end
    end
    if (hash_delay > 0) hash_delay <= hash_delay - 1;
    if (hash_delay == 0) begin
      wh_done <= 1'b1;
      hash_delay <= -1;
    end
  end

  // AES model: result blocks spread over the lanes after a fixed latency
  logic [127:0] job_result [5];
  logic [63:0]  job_hkey;
  logic [4:0]   job_blocks = '0;
  int           job_delay = -1;

  always @(posedge clk) begin
    res_valid <= '0;
    res_port <= '0;
    if (jb_valid && jb_ready) begin
      expect_true(job_delay < 0 && job_blocks == 0, "second AES job in flight");
      job_hkey = key_store[jb_key][191:128];
      for (int b = 0; b < 4; b++) begin
        job_result[b] = aes128(key_store[jb_key][127:0], aes_input(jb_major, jb_minor, jb_addr, 2'd0, 2'(b)));
      end
      job_result[4] = aes128(key_store[jb_key][127:0],
                             aes_input(jb_major, jb_minor, jb_addr, (jb_kind == 2'd2) ? 2'd2 : 2'd1, 2'd0));
      job_blocks <= (jb_kind == 2'd2) ? 5'b10000 : 5'b11111;
      job_delay <= 18;
    end else if (job_delay > 0) begin
      job_delay <= job_delay - 1;
      // a port A result that the walker must ignore
      if (job_delay == 5) begin
        res_valid[2] <= 1'b1;
        res_port[2] <= 1'b0;
        res_block[8:6] <= 3'd4;
        res_data[383:256] <= '1;
      end
    end else if (job_delay == 0 && job_blocks != 0) begin
      int lane;
      logic [4:0] left;
      lane = 0;
      left = job_blocks;
      for (int b = 4; b >= 0 && lane < RU; b--) begin
        if (left[b] && $urandom_range(0, 1) == 1) begin
          res_valid[lane] <= 1'b1;
          res_port[lane] <= 1'b1;
          res_block[3 * lane +: 3] <= 3'(b);
          res_data[128 * lane +: 128] <= job_result[b];
          res_hkey[64 * lane +: 64] <= job_hkey;
          left[b] = 1'b0;
          lane++;
        end
      end
      job_blocks <= left;
      if (left == 0) job_delay <= -1;
    end
  end

  // counter cache model
  logic         cache_valid [64][4];
  logic         cache_dirty [64][4];
  logic [27:0]  cache_tags [64][4];
  logic [511:0] cache_data [64][4];
  int           victim_choice = 0;
  int           cache_writes = 0;
  int           invalidates = 0;
  logic         mt_pending = 0;

  assign mt_ready = !mt_pending && mt_chance;

  always @(posedge clk) begin
    mt_done <= 1'b0;
    mt_pending <= 1'b0;
    if (mt_valid && mt_ready) begin
      mt_pending <= 1'b1;
      mt_done <= 1'b1;
      // results of other operations are noise
      mt_hit <= 1'($urandom);
      mt_way_out <= 2'($urandom);
      mt_valid_out <= 1'($urandom);
      mt_dirty_out <= 1'($urandom);
      mt_tag_out <= 28'($urandom);
      mt_data_out <= {16{$urandom}};
      case (mt_op)
        2'd0: begin
          mt_hit <= 1'b0;
          for (int w = 0; w < 4; w++) begin
            if (cache_valid[mt_set][w] && cache_tags[mt_set][w] == mt_tag) begin
              mt_hit <= 1'b1;
              mt_way_out <= 2'(w);
              mt_data_out <= cache_data[mt_set][w];
              mt_dirty_out <= cache_dirty[mt_set][w];
            end
          end
        end
        2'd1: begin
          int w;
          w = victim_choice;
          for (int v = 3; v >= 0; v--) if (!cache_valid[mt_set][v]) w = v;
          mt_way_out <= 2'(w);
          mt_valid_out <= cache_valid[mt_set][w];
          mt_dirty_out <= cache_dirty[mt_set][w];
          mt_tag_out <= cache_tags[mt_set][w];
          mt_data_out <= cache_data[mt_set][w];
        end
        2'd2: begin
          cache_valid[mt_set][mt_way] <= 1'b1;
          cache_dirty[mt_set][mt_way] <= mt_dirty;
          cache_tags[mt_set][mt_way] <= mt_tag;
          cache_data[mt_set][mt_way] <= mt_data;
          cache_writes++;
        end
        default: begin
          invalidates++;
          for (int s = 0; s < 64; s++) begin
            for (int w = 0; w < 4; w++) begin
              if (cache_tags[s][w][26:24] == mt_tag[26:24]) cache_valid[s][w] <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  function automatic int cache_find(input int r, input int k, input logic [39:0] a);
    logic [5:0] s = cache_set(k, a);
    for (int w = 0; w < 4; w++) begin
      if (cache_valid[s][w] && cache_tags[s][w] == cache_tag(r, k, a)) return w;
    end
    return -1;
  endfunction

  // event counters
  int page_overflows = 0;
  int node_overflows = 0;
  int meta_errors = 0;
  int reencrypt_fails = 0;
  int fill_fails = 0;
  int root_writes = 0;

  always @(posedge clk) begin
    if (event_page_overflow) page_overflows++;
    if (event_node_overflow) node_overflows++;
    if (event_meta_write_error) meta_errors++;
    if (event_reencrypt_fail) reencrypt_fails++;
    if (event_fill_fail) fill_fails++;
    if (root_wr_valid) root_writes++;
  end

  // image of a 2-level region with random counters
  logic [511:0] image [8][65];

  task automatic build_region(input int r);
    logic [6:0] minors [64];
    for (int i = 0; i < 64; i++) minors[i] = 7'($urandom_range(0, 120));
    image[r][64] = make_block({$urandom, $urandom}, minors);
    put_record(r, 1, base[r], image[r][64], root[r], 7'd0);
    for (int p = 0; p < 64; p++) begin
      for (int i = 0; i < 64; i++) minors[i] = ($urandom_range(0, 3) == 0) ? 7'd0 : 7'($urandom_range(1, 126));
      image[r][p] = make_block({$urandom, $urandom}, minors);
      put_record(r, 0, base[r] + 40'(p * 4096), image[r][p], block_major(image[r][64]),
                 block_minor(image[r][64], p));
    end
  endtask

  task automatic run_op(input logic op, input int r, input logic [39:0] a, input logic [1:0] way,
                        output logic failed);
    int start;
    start = cycle;
    @(negedge clk);
    wk_op = op;
    wk_region = 3'(r);
    wk_addr = a;
    wk_way = way;
    wk_valid = 1'b1;
    while (!wk_ready) @(negedge clk);
    @(negedge clk);
    wk_valid = 1'b0;
    while (!wk_done && cycle - start < 400000) @(negedge clk);
    expect_true(wk_done, "operation timed out");
    failed = wk_error;
    @(negedge clk);
  endtask

  task automatic test_init();
    $display("walk: initialise region 0");
    cache_valid[3][1] = 1;
    cache_tags[3][1] = cache_tag(0, 0, base[0] + 40'h3000);
    cache_valid[4][2] = 1;
    cache_tags[4][2] = cache_tag(1, 0, base[1] + 40'h4000);
    begin
      int start = cycle;
      int w0 = writes;
      logic [63:0] old_root = root[0];
      @(negedge clk);
      init_region = 3'd0;
      init_valid = 1'b1;
      #0.1;
      while (!init_accept) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      init_valid = 1'b0;
      expect_true(status_init_busy && wk_busy, "busy during initialisation");
      while (!init_done && cycle - start < 100000) @(negedge clk);
      expect_true(init_done, "initialisation timed out");
      repeat (4) @(posedge clk);
      expect_true(root[0] == old_root + 1, "root advanced by one");
      expect_true(invalidates == 1 && !cache_valid[3][1] && cache_valid[4][2], "region 0 invalidated only");
      expect_true(writes - w0 == 65, $sformatf("65 records written, saw %0d", writes - w0));
      for (int p = 0; p < 64; p++) begin
        logic [39:0] a = base[0] + 40'(p * 4096);
        expect_true(mem_block(record_addr(0, 0, a)) == '0, "level 0 record is zero");
        expect_true(record_ok(0, 0, a, 64'd0, 7'd0), $sformatf("level 0 record %0d tag", p));
      end
      expect_true(mem_block(record_addr(0, 1, base[0])) == '0, "level 1 record is zero");
      expect_true(record_ok(0, 1, base[0], root[0], 7'd0), "level 1 record tag under the new root");
      $display("walk: initialisation took %0d cycles", cycle - start);
    end
  endtask

  task automatic test_fill_zero();
    $display("walk: fill in region 0");
    run_op(1'b0, 0, base[0] + 40'h5040, 2'd0, failed);
    expect_true(!failed, "fill of region 0 passes");
    expect_true(cache_find(0, 1, base[0]) >= 0 && cache_find(0, 0, base[0] + 40'h5000) >= 0,
                "region 0 blocks installed");
  endtask

  task automatic test_fill();
    $display("walk: fill in region 1");
    build_region(1);
    run_op(1'b0, 1, base[1] + 40'h7000, 2'd0, failed);
    expect_true(!failed, "fill of region 1 passes");
    begin
      int w1 = cache_find(1, 1, base[1]);
      int w0 = cache_find(1, 0, base[1] + 40'h7000);
      expect_true(w1 >= 0 && cache_data[cache_set(1, base[1])][w1] == image[1][64] &&
                  !cache_dirty[cache_set(1, base[1])][w1], "region 1 level 1 block installed clean");
      expect_true(w0 >= 0 && cache_data[7][w0] == image[1][7] && !cache_dirty[7][w0],
                  "region 1 page 7 block installed clean");
    end
  endtask

  task automatic test_writeback();
    $display("walk: write-back with an uncached parent");
    build_region(2);
    begin
      logic [511:0] dirty_block = image[2][9];
      logic [63:0]  old_root = root[2];
      logic [511:0] parent;
      logic [5:0]   set9 = cache_set(0, base[1] + 40'h9000);
      int           w;
      for (int i = 0; i < 64; i++) begin
        if (block_minor(dirty_block, i) != 0) dirty_block[minor_bit(i) +: 7] = block_minor(dirty_block, i) + 1;
      end
      for (int v = 0; v < 4; v++) begin
        cache_valid[set9][v] = 1;
        cache_dirty[set9][v] = 0;
        cache_tags[set9][v] = cache_tag(5, 0, base[5] + 40'h9000 + 40'(v));
      end
      cache_dirty[set9][2] = 1;
      cache_tags[set9][2] = cache_tag(2, 0, base[2] + 40'h9000);
      cache_data[set9][2] = dirty_block;
      victim_choice = 2;
      run_op(1'b0, 1, base[1] + 40'h9000, 2'd0, failed);
      victim_choice = 0;
      repeat (8) @(posedge clk);
      expect_true(!failed, "fill with write-back passes");
      expect_true(root[2] == old_root + 1, "region 2 root advanced");
      parent = image[2][64];
      parent[minor_bit(9) +: 7] = block_minor(parent, 9) + 1;
      expect_true(mem_block(record_addr(2, 1, base[2])) == parent, "parent record has the minor advanced");
      expect_true(record_ok(2, 1, base[2], root[2], 7'd0), "parent record tag under the new root");
      expect_true(mem_block(record_addr(2, 0, base[2] + 40'h9000)) == dirty_block, "victim record written");
      expect_true(record_ok(2, 0, base[2] + 40'h9000, block_major(parent), block_minor(parent, 9)),
                  "victim record tag under the new parent minor");
      w = cache_find(1, 0, base[1] + 40'h9000);
      expect_true(w == 2 && cache_data[set9][2] == image[1][9] && !cache_dirty[set9][2],
                  "new block installed in the victim way");
      expect_true(cache_find(2, 1, base[2]) < 0, "write-back installs nothing");
      expect_true(meta_errors == 0 && fill_fails == 0, "no error events");
    end
  endtask

  task automatic test_page();
    $display("walk: page re-encryption");
    begin
      logic [39:0]  page = base[1] + 40'h9000;
      logic [511:0] block = image[1][9];
      logic [511:0] plain [64];
      logic [127:0] slots [64];
      logic [511:0] cipher [64];
      int           tampered = -1;
      int           r0 = reads;
      for (int i = 0; i < 64; i++) begin
        logic [6:0]   minor = block_minor(block, i);
        logic [5:0]   key_id = (i % 2 == 0) ? 6'd1 : 6'd2;
        logic [39:0]  la = page + 40'(64 * i);
        logic [511:0] ks;
        if (minor == 0) continue;
        if (tampered < 0) tampered = i;
        for (int j = 0; j < 4; j++) begin
          ks[128 * j +: 128] = aes_block(key_id, block_major(block), minor, la, 2'd0, 2'(j));
          plain[i][128 * j +: 128] = {$urandom, $urandom, $urandom, $urandom};
        end
        cipher[i] = plain[i] ^ ks;
        slots[i] = {58'd0, key_id, hash512(cipher[i], key_store[key_id][191:128])
                    ^ aes_block(key_id, block_major(block), minor, la, 2'd1, 2'd0)[63:0]};
        if (i == tampered) cipher[i][77] = ~cipher[i][77];
        put_block(la, cipher[i]);
        mem[slot_addr(1, la) >> 4] = slots[i];
      end
      page_busy = 1'b1;
      fork
        begin
          run_op(1'b1, 1, page + 40'h0c0, 2'd2, failed);
        end
        begin
          repeat (40) @(posedge clk);
          expect_true(reads == r0, "no reads while the page is busy");
          expect_true(status_stall, "stall shown during re-encryption");
          page_busy = 1'b0;
        end
      join
      expect_true(!failed, "re-encryption ends without error");
      expect_true(page_overflows == 1 && overflow_page == page[39:12], "page overflow event and page");
      expect_true(reencrypt_fails == 1, $sformatf("one line fails, saw %0d", reencrypt_fails));
      for (int i = 0; i < 64; i++) begin
        logic [6:0]   minor = block_minor(block, i);
        logic [5:0]   key_id = (i % 2 == 0) ? 6'd1 : 6'd2;
        logic [39:0]  la = page + 40'(64 * i);
        logic [511:0] ks;
        logic [511:0] now;
        if (minor == 0) continue;
        now = mem_block(la);
        if (i == tampered) begin
          expect_true(now == cipher[i] && mem_word(slot_addr(1, la)) == slots[i], "failed line left unchanged");
          continue;
        end
        for (int j = 0; j < 4; j++) begin
          ks[128 * j +: 128] = aes_block(key_id, block_major(block) + 1, 7'd1, la, 2'd0, 2'(j));
        end
        expect_true((now ^ ks) == plain[i], $sformatf("line %0d decrypts under the new counter", i));
        expect_true(mem_word(slot_addr(1, la)) == {58'd0, key_id, hash512(now, key_store[key_id][191:128])
                    ^ aes_block(key_id, block_major(block) + 1, 7'd1, la, 2'd1, 2'd0)[63:0]},
                    $sformatf("line %0d slot under the new counter", i));
      end
      begin
        logic [511:0] cached = cache_data[9][2];
        bit           minors_ok = 1;
        for (int i = 0; i < 64; i++) begin
          if (block_minor(cached, i) != ((block_minor(block, i) == 0) ? 7'd0 : 7'd1)) minors_ok = 0;
        end
        expect_true(block_major(cached) == block_major(block) + 1 && minors_ok, "page block renewed");
        expect_true(cache_dirty[9][2] && cache_tags[9][2] == cache_tag(1, 0, page), "page block dirty in its way");
      end
    end
  endtask

  task automatic test_tamper();
    $display("walk: tampered record");
    begin
      logic [39:0] a = base[1] + 40'h14000;
      logic [39:0] ra = record_addr(1, 0, a);
      int          c0 = cache_writes;
      mem[ra[39:4] + 1] = mem_word(ra + 16) ^ 128'h100;
      run_op(1'b0, 1, a, 2'd0, failed);
      expect_true(failed && fill_fails == 1, "tampered record fails the fill");
      expect_true(cache_writes == c0 && cache_find(1, 0, a) < 0, "failed fill takes no way");
      error_addr = record_addr(1, 0, base[1] + 40'h15000);
      run_op(1'b0, 1, base[1] + 40'h15000, 2'd0, failed);
      error_addr = '1;
      expect_true(failed && fill_fails == 2, "d2d error fails the fill");
      run_op(1'b0, 1, base[1] + 40'h16000, 2'd0, failed);
      expect_true(!failed, "next fill passes");
    end
  endtask

  task automatic test_node_overflow();
    $display("walk: node overflow");
    build_region(3);
    begin
      logic [511:0] parent = image[3][64];
      logic [511:0] dirty_block = image[3][4];
      logic [5:0]   set4 = cache_set(0, base[1] + 40'h4000);
      logic [63:0]  new_major;
      int           m0 = meta_errors;
      int           f0 = reencrypt_fails;
      parent[minor_bit(4) +: 7] = 7'd127;
      image[3][64] = parent;
      put_record(3, 1, base[3], parent, root[3], 7'd0);
      put_record(3, 0, base[3] + 40'h4000, image[3][4], block_major(parent), 7'd127);
      // one child with a bad tag stays as it is
      mem[record_addr(3, 0, base[3] + 40'h21000)[39:4] + 4] = mem_word(record_addr(3, 0, base[3] + 40'h21000) + 64) ^ 1;
      dirty_block[minor_bit(0) +: 7] = 7'd99;
      for (int v = 0; v < 4; v++) begin
        cache_valid[set4][v] = 1;
        cache_dirty[set4][v] = 0;
        cache_tags[set4][v] = cache_tag(6, 0, base[6] + 40'h4000 + 40'(v));
      end
      cache_dirty[set4][1] = 1;
      cache_tags[set4][1] = cache_tag(3, 0, base[3] + 40'h4000);
      cache_data[set4][1] = dirty_block;
      victim_choice = 1;
      run_op(1'b0, 1, base[1] + 40'h4000, 2'd0, failed);
      victim_choice = 0;
      repeat (8) @(posedge clk);
      expect_true(!failed, "fill with node overflow passes");
      expect_true(node_overflows == 1, "node overflow event");
      expect_true(reencrypt_fails == f0 + 1, "one child fails its re-MAC");
      expect_true(meta_errors == m0, "no write errors");
      new_major = block_major(parent) + 1;
      for (int p = 0; p < 64; p++) begin
        logic [39:0] a = base[3] + 40'(p * 4096);
        if (p == 4) begin
          expect_true(record_ok(3, 0, a, new_major, 7'd1), "written child tagged under minor 1");
          expect_true(mem_block(record_addr(3, 0, a)) == dirty_block, "written child data");
        end else if (p == 33) begin
          expect_true(!record_ok(3, 0, a, new_major, 7'd0), "bad child still fails");
        end else begin
          expect_true(record_ok(3, 0, a, new_major, 7'd0), $sformatf("child %0d re-MACed", p));
          expect_true(mem_block(record_addr(3, 0, a)) == image[3][p], "child data unchanged");
        end
      end
      begin
        logic [511:0] expected = '0;
        expected[31:0] = new_major[31:0];
        expected[287:256] = new_major[63:32];
        expected[minor_bit(4) +: 7] = 7'd1;
        expect_true(mem_block(record_addr(3, 1, base[3])) == expected, "overflowed node cleared");
        expect_true(record_ok(3, 1, base[3], root[3], 7'd0), "overflowed node tagged under the new root");
      end
    end

  endtask

  task automatic test_three_levels();
    logic [39:0]  target;
    logic [39:0]  victim;
    logic [39:0]  deep;
    logic [511:0] dirty_block;
    logic [511:0] other_parent;
    logic [511:0] expected;
    logic [5:0]   set;
    int           start;
    int           w;
    $display("walk: three-level region");
    levels[4] = 3'd3;
    base[4] = 40'h01_0400_0000;
    meta[4] = 40'h90_0000_0000;

    // initialise it
    start = cycle;
    @(negedge clk);
    init_region = 3'd4;
    init_valid = 1'b1;
    #0.1;
    while (!init_accept) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    init_valid = 1'b0;
    while (!init_done && cycle - start < 400000) @(negedge clk);
    expect_true(init_done, "three-level initialisation ends");
    repeat (8) @(posedge clk);
    expect_true(record_ok(4, 2, base[4], root[4], 7'd0), "top record under the root");
    expect_true(record_ok(4, 1, base[4] + 40'h3c0000, 64'd0, 7'd0), "level 1 record");
    expect_true(record_ok(4, 0, base[4] + 40'hfff000, 64'd0, 7'd0), "last level 0 record");
    $display("walk: three-level initialisation took %0d cycles", cycle - start);

    // The level 1 install evicts a dirty block of region 2, so the fill starts again.
    target = base[4] + 40'h123000;
    set = cache_set(1, target);
    other_parent = mem_block(record_addr(2, 1, base[2]));
    dirty_block = image[2][17];
    dirty_block[minor_bit(5) +: 7] = 7'd77;
    for (int v = 0; v < 4; v++) begin
      cache_valid[set][v] = 1;
      cache_dirty[set][v] = 0;
      cache_tags[set][v] = cache_tag(6, 1, base[6] + 40'(v));
    end
    cache_dirty[set][3] = 1;
    cache_tags[set][3] = cache_tag(2, 0, base[2] + 40'h11000);
    cache_data[set][3] = dirty_block;
    expect_true(cache_set(0, base[2] + 40'h11000) == set, "region 2 page 17 shares the set");
    victim_choice = 3;
    run_op(1'b0, 4, target, 2'd0, failed);
    victim_choice = 0;
    repeat (8) @(posedge clk);
    expect_true(!failed, "three-level fill passes");
    expect_true(cache_find(4, 2, target) >= 0 && cache_find(4, 1, target) == 3 && cache_find(4, 0, target) >= 0,
                "three levels installed");
    expected = other_parent;
    expected[minor_bit(17) +: 7] = block_minor(other_parent, 17) + 1;
    expect_true(mem_block(record_addr(2, 1, base[2])) == expected, "region 2 parent advanced");
    expect_true(record_ok(2, 1, base[2], root[2], 7'd0), "region 2 parent under its new root");
    expect_true(record_ok(2, 0, base[2] + 40'h11000, block_major(expected), block_minor(expected, 17)),
                "evicted block under its new parent minor");

    // A write-back below a cached level 2 node advances that node in place.
    victim = base[4] + 40'h0a5000;
    set = cache_set(0, victim);
    deep = base[1] + 40'(set) * 40'h1000;
    dirty_block = '0;
    dirty_block[minor_bit(3) +: 7] = 7'd5;
    for (int v = 0; v < 4; v++) begin
      cache_valid[set][v] = 1;
      cache_dirty[set][v] = 0;
      cache_tags[set][v] = cache_tag(6, 0, base[6] + 40'(v));
    end
    cache_dirty[set][1] = 1;
    cache_tags[set][1] = cache_tag(4, 0, victim);
    cache_data[set][1] = dirty_block;
    victim_choice = 1;
    run_op(1'b0, 1, deep, 2'd0, failed);
    victim_choice = 0;
    repeat (8) @(posedge clk);
    expect_true(!failed, "fill with a write-back under a cached node passes");
    w = cache_find(4, 2, victim);
    expect_true(w >= 0 && cache_dirty[cache_set(2, victim)][w], "cached node made dirty");
    expect_true(w >= 0 && block_minor(cache_data[cache_set(2, victim)][w], 2) == 7'd1, "cached node minor advanced");
    expected = '0;
    expected[minor_bit(37) +: 7] = 7'd1;
    expect_true(mem_block(record_addr(4, 1, victim)) == expected, "level 1 record advanced");
    expect_true(record_ok(4, 1, victim, 64'd0, 7'd1), "level 1 record under the node minor");
    expect_true(mem_block(record_addr(4, 0, victim)) == dirty_block, "victim written");
    expect_true(record_ok(4, 0, victim, 64'd0, 7'd1), "victim under the level 1 minor");
    expect_true(cache_find(4, 1, victim) < 0, "write-back installs nothing");
  endtask

  task automatic run_init(input int r);
    int start;
    start = cycle;
    @(negedge clk);
    init_region = 3'(r);
    init_valid = 1'b1;
    #0.1;
    while (!init_accept) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    init_valid = 1'b0;
    while (!init_done && cycle - start < 100000) @(negedge clk);
    expect_true(init_done, "initialisation timed out");
    repeat (8) @(posedge clk);
  endtask

  // Fill one set with clean blocks of region 6 and put a dirty block of another region in way 2.
  task automatic place_victim(input logic [5:0] set, input logic [27:0] tag, input logic [511:0] data);
    for (int v = 0; v < 4; v++) begin
      cache_valid[set][v] = 1;
      cache_dirty[set][v] = 0;
      cache_tags[set][v] = cache_tag(6, 0, base[6] + 40'h8000 + 40'(v));
    end
    cache_dirty[set][2] = 1;
    cache_tags[set][2] = tag;
    cache_data[set][2] = data;
  endtask

  task automatic test_lost_writeback();
    logic [39:0]  page;
    logic [511:0] dirty_block;
    logic [511:0] top;
    logic [63:0]  old_root;
    int           m0;
    int           f0;
    int           r0;
    int           w0;
    int           i0;
    $display("walk: write-back lost to a d2d error");
    build_region(7);
    top = image[7][64];
    page = base[7] + 40'hc000;
    old_root = root[7];

    // Evict a dirty block of region 7 while its top record reads back with SLVERR.
    dirty_block = image[7][12];
    dirty_block[minor_bit(0) +: 7] = block_minor(dirty_block, 0) + 1;
    place_victim(6'd12, cache_tag(7, 0, page), dirty_block);
    cache_valid[32][3] = 1;
    cache_dirty[32][3] = 0;
    cache_tags[32][3] = cache_tag(7, 0, base[7] + 40'h20000);
    m0 = meta_errors;
    w0 = writes;
    i0 = invalidates;
    error_addr = record_addr(7, 1, base[7]);
    victim_choice = 2;
    run_op(1'b0, 1, base[1] + 40'hc000, 2'd0, failed);
    victim_choice = 0;
    error_addr = '1;
    repeat (8) @(posedge clk);
    expect_true(!failed && cache_find(1, 0, base[1] + 40'hc000) == 2, "fill of region 1 passes");
    expect_true(meta_errors == m0 + 1 && writes == w0, "write-back dropped with an error event");
    expect_true(invalidates == i0 + 1 && cache_find(7, 0, base[7] + 40'h20000) < 0, "region 7 blocks dropped");
    expect_true(root[7] == old_root, "region 7 root unchanged");
    expect_true(record_ok(7, 0, page, block_major(top), block_minor(top, 12)),
                "old record of the lost block still checks");

    // Every later fill of region 7 fails without a d2d read.
    f0 = fill_fails;
    r0 = reads;
    run_op(1'b0, 7, page + 40'h40, 2'd0, failed);
    expect_true(failed && fill_fails == f0 + 1, "fill of the lost block fails");
    run_op(1'b0, 7, base[7] + 40'h5000, 2'd0, failed);
    expect_true(failed && fill_fails == f0 + 2, "fill of another block of the region fails");
    expect_true(reads == r0 && cache_find(7, 0, page) < 0, "failed fills read nothing and take no way");

    // Initialisation clears the loss.
    run_init(7);
    run_op(1'b0, 7, page, 2'd0, failed);
    expect_true(!failed, "fill passes after initialisation");
    w0 = cache_find(7, 1, base[7]);
    expect_true(w0 >= 0, "region 7 top cached");
    if (w0 >= 0) cache_valid[21][w0] = 0;

    // A write-back whose record write gets SLVERR fails the fill that evicted it, even if memory took the write.
    dirty_block = '0;
    dirty_block[minor_bit(9) +: 7] = 7'd1;
    place_victim(6'd21, cache_tag(7, 0, base[7] + 40'h15000), dirty_block);
    m0 = meta_errors;
    f0 = fill_fails;
    write_error_addr = record_addr(7, 0, base[7] + 40'h15000);
    victim_choice = 2;
    run_op(1'b0, 7, base[7] + 40'h30000, 2'd0, failed);
    victim_choice = 0;
    write_error_addr = '1;
    repeat (8) @(posedge clk);
    expect_true(failed && fill_fails == f0 + 1, "fill whose write-back failed reports it");
    expect_true(meta_errors == m0 + 1, "one error event for the write-back");
    expect_true(cache_find(7, 1, base[7]) < 0 && cache_find(7, 0, base[7] + 40'h30000) < 0,
                "no block of region 7 left cached");
    run_op(1'b0, 7, base[7] + 40'h15000, 2'd0, failed);
    expect_true(failed && fill_fails == f0 + 2, "later fill of the block fails");
    run_init(7);
    run_op(1'b0, 7, base[7] + 40'h15000, 2'd0, failed);
    expect_true(!failed, "fill passes after the second initialisation");
  endtask

  logic failed;

  initial begin
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        cache_valid[s][w] = 0;
        cache_dirty[s][w] = 0;
        cache_tags[s][w] = '0;
        cache_data[s][w] = '0;
      end
    end
    for (int r = 0; r < 8; r++) begin
      base[r] = 40'h01_0000_0000 + 40'(r) * 40'h0100_0000;
      meta[r] = 40'h80_0000_0000 + 40'(r) * 40'h0010_0000;
      levels[r] = 3'd2;
      root[r] = 64'(100 * r + 7);
    end
    for (int k = 0; k < 64; k++) key_store[k] = {64'd0, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    // check the AES model first
    #1;
    begin
      logic [127:0] known = aes128(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
      expect_true(known == 128'h69c4e0d86a7b0430d8cdb78070b4c55a, "AES model known answer");
      $display("walk: AES model known answer %s", known == 128'h69c4e0d86a7b0430d8cdb78070b4c55a ? "ok" : "wrong");
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    test_init();
    test_fill_zero();
    test_fill();
    test_writeback();
    test_page();
    test_tamper();
    test_node_overflow();
    test_three_levels();
    test_lost_writeback();
    repeat (10) @(posedge clk);
    if (errors == 0) $display("walk: PASS");
    else $display("walk: FAIL (%0d errors)", errors);
    $finish;
  end

  // print walker states with +trace
  bit trace = 0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && dut.state != dut.return_state && $past(dut.state) != dut.state) begin
      $display("%0d %s", cycle, dut.state.name());
    end
  end

  // watchdog
  initial begin
    #2ms;
    $display("walk: FAIL (watchdog)");
    $finish;
  end

endmodule
