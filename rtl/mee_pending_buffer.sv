// Pending line buffer
module mee_pending_buffer #(
  parameter int ROUND_UNITS = 3,
  parameter int WRITE_DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       commit_valid,
  input  logic [5:0]                 commit_entry,
  input  logic [1:0]                 commit_kind,
  input  logic [33:0]                commit_line,
  input  logic [39:0]                commit_mac_addr,
  input  logic [5:0]                 commit_key,
  input  logic                       commit_sample,
  input  logic [33:0]                match_line,
  output logic                       match_hit,
  input  logic [27:0]                page_line,
  output logic                       page_busy,

  input  logic [ROUND_UNITS-1:0]     res_valid,
  input  logic [ROUND_UNITS-1:0]     res_port,
  input  logic [ROUND_UNITS*6-1:0]   res_tag,
  input  logic [ROUND_UNITS*3-1:0]   res_block,
  input  logic [ROUND_UNITS*128-1:0] res_data,
  input  logic [ROUND_UNITS*64-1:0]  res_hkey,

  input  logic [63:0]                entry_write,
  input  logic                       nw_valid,
  input  logic [5:0]                 nw_entry,
  input  logic [1:0]                 nw_beat,
  input  logic [127:0]               nw_data,
  output logic                       nw_grant,
  input  logic                       nr_valid,
  input  logic [5:0]                 nr_entry,
  input  logic [1:0]                 nr_beat,
  output logic                       nr_ack,
  output logic [127:0]               nr_data,
  output logic [63:0]                resp_done,
  output logic [63:0]                resp_slverr,
  output logic [63:0]                resp_zero,
  input  logic                       free_r_valid,
  input  logic [5:0]                 free_r_entry,
  input  logic                       free_b_valid,
  input  logic [5:0]                 free_b_entry,
  output logic                       wq_release,

  output logic                       rq_valid,
  output logic [5:0]                 rq_entry,
  output logic [33:0]                rq_line,
  output logic [39:0]                rq_mac,
  output logic                       rq_skip,
  output logic [63:0]                r_entry_ok,
  output logic                       rq_hold,
  input  logic                       ar_sent_valid,
  input  logic [5:0]                 ar_sent_entry,
  input  logic                       r_valid,
  input  logic                       r_mac,
  input  logic [5:0]                 r_entry,
  input  logic [127:0]               r_data,
  input  logic [1:0]                 r_resp,
  output logic                       r_take,
  input  logic                       b_valid,
  input  logic                       b_mac,
  input  logic [5:0]                 b_entry,
  input  logic [1:0]                 b_resp,
  output logic                       dl_valid,
  output logic [5:0]                 dl_entry,
  output logic [33:0]                dl_line,
  input  logic                       dl_ready,
  output logic                       db_valid,
  output logic [127:0]               db_data,
  output logic                       db_last,
  input  logic                       db_ready,
  output logic                       mc_valid,
  output logic [5:0]                 mc_entry,
  output logic [39:0]                mc_addr,
  output logic [127:0]               mc_data,
  input  logic                       mc_ready,

  output logic                       ph_valid,
  input  logic                       ph_ready,
  output logic [127:0]               ph_data,
  output logic                       ph_last,
  output logic [63:0]                ph_key,
  output logic [6:0]                 ph_tag,
  input  logic                       ph_done,
  input  logic [63:0]                ph_value,
  input  logic [6:0]                 ph_done_tag,

  output logic                       event_read_fail,
  output logic                       event_write_error,
  output logic                       latency_valid,
  output logic [7:0]                 latency_value
);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_ZERO  = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [1:0] PORT_NONE  = 2'd0;
  localparam logic [1:0] PORT_READ  = 2'd1;
  localparam logic [1:0] PORT_WRITE = 2'd2;

  localparam logic [1:0] OP_HASH = 2'd0;
  localparam logic [1:0] OP_MAC  = 2'd1;
  localparam logic [1:0] OP_TAG  = 2'd2;

  localparam int WRITE_BITS = $clog2(WRITE_DEPTH);

  // entry state
  logic [63:0] live;
  logic [33:0] line [64];
  logic [5:0]  key [64];
  logic [63:0] is_write;
  logic [63:0] read_wait;
  logic [4:0]  stream [64];
  logic [63:0] mac_in;
  logic [63:0] hash_in;
  logic [63:0] bad;
  logic [63:0] done;
  logic [63:0] slverr;
  logic [63:0] zero;
  logic [63:0] b_data_seen;
  logic [63:0] b_mac_seen;
  logic [63:0] write_fail;
  logic [63:0] read_out;
  logic [63:0] keystream_done;
  logic [63:0] stream_done;

  // register file ports
  logic         pair_wen   [4];
  logic [5:0]   pair_waddr [4];
  logic [127:0] pair_wdata [4];
  logic         pair_ren   [4];
  logic [5:0]   pair_raddr [4];
  logic [127:0] pair_rdata [4];
  logic         head_wen;
  logic [5:0]   head_waddr;
  logic [63:0]  head_wdata;
  logic         head_ren;
  logic [5:0]   head_raddr;
  logic [63:0]  head_rdata;
  logic         hkey_ren;
  logic [5:0]   hkey_raddr;
  logic [63:0]  hkey_rdata;

  // AES results by block number
  logic         lane_valid [5];
  logic [5:0]   lane_entry [5];
  logic [127:0] lane_data  [5];
  logic [63:0]  lane_hkey;
  logic         lane_write [5];
  logic         direct     [4];

  // pair registers and port grants
  logic         rmw_valid  [4];
  logic         rmw_held   [4];
  logic [5:0]   rmw_entry  [4];
  logic [127:0] rmw_value  [4];
  logic         write_read [4];
  logic         write_noc  [4];
  logic         read_r     [4];
  logic         read_w     [4];
  logic         read_noc   [4];
  logic [4:0]   stream_set [64];

  // read beat path
  localparam int CIPHER_DEPTH = 3;

  logic [1:0]   port_owner;
  logic         last_read;
  logic [1:0]   r_count;
  logic         r_key_fetched;
  logic         r_key_load;
  logic [63:0]  r_key;
  logic         r_data_beat;
  logic         r_key_read;
  logic         r_stream_request;
  logic         r_stream_grant;
  logic         r_take_data;
  logic         r_take_mac;
  logic         cq_valid [CIPHER_DEPTH];
  logic [127:0] cq_data  [CIPHER_DEPTH];
  logic [5:0]   cq_entry [CIPHER_DEPTH];
  logic [1:0]   cq_beat  [CIPHER_DEPTH];
  logic [1:0]   cq_head;
  logic [1:0]   cq_tail;
  logic [1:0]   cq_count;
  logic         r_first_wait;
  logic         w_first_wait;
  logic         r_hash_valid;
  logic         r_hash_take;
  logic         r_stage_valid;
  logic [5:0]   r_stage_entry;
  logic [1:0]   r_stage_pair;
  logic [127:0] r_stage_cipher;
  logic         r_stage_error;
  logic         r_back_valid;
  logic [5:0]   r_back_entry;
  logic [1:0]   r_back_pair;
  logic [127:0] r_back_data;
  logic [127:0] r_plain;
  logic         r_write_valid;
  logic [5:0]   r_write_entry;
  logic [1:0]   r_write_pair;
  logic [127:0] r_write_data;
  logic         r_write_grant;

  // header operations
  logic         done_valid;
  logic [6:0]   done_tag;
  logic [63:0]  done_value;
  logic         mac_valid;
  logic [5:0]   mac_entry;
  logic [63:0]  mac_value;
  logic         mac_fail;
  logic         op_valid;
  logic [1:0]   op_kind;
  logic [5:0]   op_entry;
  logic [63:0]  op_value;
  logic         op_fail;
  logic         op_hold_valid;
  logic [5:0]   op_hold_entry;
  logic [63:0]  op_hold_data;
  logic [63:0]  op_result;
  logic         op_done_kind_write;
  logic [5:0]   done_entry;
  logic         take_done;
  logic         take_mac;
  logic         done_blocked;
  logic         mac_blocked;
  logic         op_write_now;
  logic         final_check;
  logic         final_fail;

  // write line path
  logic [5:0]            wf_entry [WRITE_DEPTH];
  logic [35:0]           wf_mac   [WRITE_DEPTH];
  logic                  wf_error [WRITE_DEPTH];
  logic [WRITE_BITS-1:0] wf_head;
  logic [WRITE_BITS-1:0] wf_tail;
  logic [WRITE_BITS:0]   wf_count;
  logic                  wf_push;
  logic                  wf_pop;
  logic                  w_active;
  logic [5:0]            w_entry;
  logic [35:0]           w_mac;
  logic                  w_start;
  logic                  w_head_ready;
  logic                  w_line_sent;
  logic [2:0]            w_read_index;
  logic                  w_read_flight;
  logic [1:0]            w_read_pair;
  logic                  w_read_request;
  logic                  w_read_grant;
  logic                  w_beat_valid;
  logic                  w_beat_first;
  logic                  w_beat_last;
  logic                  w_beat_d2d;
  logic                  w_beat_hash;
  logic [127:0]          w_beat_data;
  logic                  w_key_load;
  logic [63:0]           w_key;
  logic                  w_hash_valid;
  logic                  w_hash_take;
  logic                  w_d2d_take;
  logic                  w_beat_free;
  logic                  w_finish;
  logic                  w_tag_arrive;

  logic                  mq_valid [2];
  logic [5:0]            mq_entry [2];
  logic [35:0]           mq_mac   [2];
  logic [5:0]            mq_key   [2];
  logic                  mq_tagged[2];
  logic [63:0]           mq_tag   [2];
  logic                  mq_head;
  logic                  mq_tail;
  logic [1:0]            mq_count;

  logic                  nr_grant;
  logic [1:0]            nr_pair;
  logic                  sampling;
  logic [5:0]            sample_entry;
  logic [7:0]            lat_count;

  // Gather the AES results by block number. The blocks of one cycle are distinct,
  // so the lanes can be ORed together.
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      lane_valid[j] = 1'b0;
      lane_write[j] = 1'b0;
      lane_entry[j] = '0;
      lane_data[j]  = '0;
    end
    lane_hkey = '0;
    for (int l = 0; l < ROUND_UNITS; l++) begin
      for (int j = 0; j < 5; j++) begin
        if (res_valid[l] && !res_port[l] && res_block[3*l +: 3] == 3'(j)) begin
          lane_valid[j] = 1'b1;
          lane_write[j] = lane_write[j] | is_write[res_tag[6*l +: 6]];
          lane_entry[j] = lane_entry[j] | res_tag[6*l +: 6];
          lane_data[j]  = lane_data[j] | res_data[128*l +: 128];
          if (j == 0) begin
            lane_hkey = lane_hkey | res_hkey[64*l +: 64];
          end
        end
      end
    end
  end

  // write read-entry blocks straight in
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      direct[j]   = lane_valid[j] && !lane_write[j] && !rmw_valid[j];
    end
  end

  // The pair register writes first, then a lane block, then the other writers.
  // Any block arrival reserves the port, so that only flops select the addresses.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_read[j] = !rmw_valid[j] && !lane_valid[j] && r_write_valid && r_write_pair == 2'(j);
      write_noc[j]  = !rmw_valid[j] && !lane_valid[j] && !write_read[j] && nw_valid && nw_beat == 2'(j);
      pair_wen[j]   = rmw_valid[j] || direct[j] || write_read[j] || write_noc[j];
      if (rmw_valid[j]) begin
        pair_waddr[j] = rmw_entry[j];
        pair_wdata[j] = rmw_held[j] ? rmw_value[j] : (pair_rdata[j] ^ rmw_value[j]);
      end else if (lane_valid[j]) begin
        pair_waddr[j] = lane_entry[j];
        pair_wdata[j] = lane_data[j];
      end else if (write_read[j]) begin
        pair_waddr[j] = r_write_entry;
        pair_wdata[j] = r_write_data;
      end else begin
        pair_waddr[j] = nw_entry;
        pair_wdata[j] = nw_data;
      end
    end
  end

  assign r_write_grant = r_write_valid && write_read[r_write_pair];
  assign nw_grant      = nw_valid && write_noc[nw_beat];

  // arbitrate the pair read ports, a block arrival first
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_r[j]   = !lane_valid[j] && r_stream_request && r_count == 2'(j);
      read_w[j]   = !lane_valid[j] && !read_r[j] && w_read_request && w_read_pair == 2'(j);
      read_noc[j] = !lane_valid[j] && !read_r[j] && !read_w[j] && nr_valid && nr_beat == 2'(j);
      pair_ren[j] = lane_valid[j] || read_r[j] || read_w[j] || read_noc[j];
      if (lane_valid[j]) begin
        pair_raddr[j] = lane_entry[j];
      end else if (read_r[j]) begin
        pair_raddr[j] = r_entry;
      end else if (read_w[j]) begin
        pair_raddr[j] = w_entry;
      end else begin
        pair_raddr[j] = nr_entry;
      end
    end
  end

  assign r_stream_grant = r_stream_request && read_r[r_count];
  assign w_read_grant   = w_read_request && read_w[w_read_pair];
  assign nr_grant       = nr_valid && read_noc[nr_beat];

  // instantiate the data pairs, bits 63:0 in the even file
  mee_regfile_64x64 u_pend_data_0 (
    .clk (clk), .wen (pair_wen[0]), .waddr (pair_waddr[0]), .wdata (pair_wdata[0][63:0]), .wmask ({64{1'b1}}),
    .ren (pair_ren[0]), .raddr (pair_raddr[0]), .rdata (pair_rdata[0][63:0])
  );
  mee_regfile_64x64 u_pend_data_1 (
    .clk (clk), .wen (pair_wen[0]), .waddr (pair_waddr[0]), .wdata (pair_wdata[0][127:64]), .wmask ({64{1'b1}}),
    .ren (pair_ren[0]), .raddr (pair_raddr[0]), .rdata (pair_rdata[0][127:64])
  );
  mee_regfile_64x64 u_pend_data_2 (
    .clk (clk), .wen (pair_wen[1]), .waddr (pair_waddr[1]), .wdata (pair_wdata[1][63:0]), .wmask ({64{1'b1}}),
    .ren (pair_ren[1]), .raddr (pair_raddr[1]), .rdata (pair_rdata[1][63:0])
  );
  mee_regfile_64x64 u_pend_data_3 (
    .clk (clk), .wen (pair_wen[1]), .waddr (pair_waddr[1]), .wdata (pair_wdata[1][127:64]), .wmask ({64{1'b1}}),
    .ren (pair_ren[1]), .raddr (pair_raddr[1]), .rdata (pair_rdata[1][127:64])
  );
  mee_regfile_64x64 u_pend_data_4 (
    .clk (clk), .wen (pair_wen[2]), .waddr (pair_waddr[2]), .wdata (pair_wdata[2][63:0]), .wmask ({64{1'b1}}),
    .ren (pair_ren[2]), .raddr (pair_raddr[2]), .rdata (pair_rdata[2][63:0])
  );
  mee_regfile_64x64 u_pend_data_5 (
    .clk (clk), .wen (pair_wen[2]), .waddr (pair_waddr[2]), .wdata (pair_wdata[2][127:64]), .wmask ({64{1'b1}}),
    .ren (pair_ren[2]), .raddr (pair_raddr[2]), .rdata (pair_rdata[2][127:64])
  );
  mee_regfile_64x64 u_pend_data_6 (
    .clk (clk), .wen (pair_wen[3]), .waddr (pair_waddr[3]), .wdata (pair_wdata[3][63:0]), .wmask ({64{1'b1}}),
    .ren (pair_ren[3]), .raddr (pair_raddr[3]), .rdata (pair_rdata[3][63:0])
  );
  mee_regfile_64x64 u_pend_data_7 (
    .clk (clk), .wen (pair_wen[3]), .waddr (pair_waddr[3]), .wdata (pair_wdata[3][127:64]), .wmask ({64{1'b1}}),
    .ren (pair_ren[3]), .raddr (pair_raddr[3]), .rdata (pair_rdata[3][127:64])
  );

  // header word, the pad with the stored tag and hash XORed in
  mee_regfile_64x64 u_pend_head_0 (
    .clk (clk), .wen (head_wen), .waddr (head_waddr), .wdata (head_wdata), .wmask ({64{1'b1}}),
    .ren (head_ren), .raddr (head_raddr), .rdata (head_rdata)
  );

  // hash key of the entry's key ID, written with keystream block 0
  mee_regfile_64x64 u_pend_head_1 (
    .clk (clk), .wen (lane_valid[0]), .waddr (lane_entry[0]), .wdata (lane_hkey), .wmask ({64{1'b1}}),
    .ren (hkey_ren), .raddr (hkey_raddr), .rdata (hkey_rdata)
  );

  // Keep a write-entry keystream block for its read-modify-write, or a read-entry
  // block that met the register's own write. Results reach a pair in at most two
  // consecutive cycles of a batch, so the register is always free for the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        rmw_valid[j] <= 1'b0;
        rmw_held[j]  <= 1'b0;
        rmw_entry[j] <= '0;
        rmw_value[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        rmw_valid[j] <= lane_valid[j] && (lane_write[j] || rmw_valid[j]);
        rmw_held[j]  <= !lane_write[j];
        if (lane_valid[j]) begin
          rmw_entry[j] <= lane_entry[j];
          rmw_value[j] <= lane_data[j];
        end
      end
    end
  end

  // collect the blocks written this cycle
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      stream_set[e] = '0;
      for (int j = 0; j < 4; j++) begin
        if ((direct[j] && lane_entry[j] == 6'(e)) || (rmw_valid[j] && rmw_entry[j] == 6'(e))) begin
          stream_set[e][j] = 1'b1;
        end
      end
      if (lane_valid[4] && lane_entry[4] == 6'(e)) begin
        stream_set[e][4] = 1'b1;
      end
    end
  end

  // Accept a read's beats from the cycle its four keystream blocks are in. The beats
  // need no pad, which can leave up to 19 cycles after keystream block 3. The lanes are
  // decoded here without the read or write lookup, because only read entries wait
  // for beats. A block that meets the pair register's write counts a cycle later.
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      logic [3:0] arriving;
      arriving = '0;
      for (int l = 0; l < ROUND_UNITS; l++) begin
        for (int b = 0; b < 4; b++) begin
          if (res_valid[l] && !res_port[l] && res_tag[6*l +: 6] == 6'(e) && res_block[3*l +: 3] == 3'(b)
              && !rmw_valid[b]) begin
            arriving[b] = 1'b1;
          end
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (rmw_valid[j] && rmw_entry[j] == 6'(e)) begin
          arriving[j] = 1'b1;
        end
      end
      r_entry_ok[e]     = read_wait[e] && &(stream[e][3:0] | arriving);
      keystream_done[e] = &stream[e][3:0];
      stream_done[e]    = &stream[e];
    end
  end

  assign rq_hold = |(read_out & read_wait & ~keystream_done);

  // Take a data beat with its keystream read, then XOR the keystream in and queue
  // the ciphertext for the hash from the stage register.
  assign r_data_beat      = r_valid && !r_mac;
  assign r_key_read       = r_data_beat && r_count == 2'd0 && !r_key_fetched;
  assign r_stream_request = r_data_beat && !r_stage_valid && !r_back_valid && cq_count != 2'(CIPHER_DEPTH);
  assign r_take_data      = r_stream_grant;
  assign r_take_mac       = r_valid && r_mac && !mac_valid;
  assign r_take           = r_take_data || r_take_mac;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_count        <= '0;
      r_key_fetched  <= 1'b0;
      r_key_load     <= 1'b0;
      r_key          <= '0;
      r_stage_valid  <= 1'b0;
      r_stage_entry  <= '0;
      r_stage_pair   <= '0;
      r_stage_cipher <= '0;
      r_stage_error  <= 1'b0;
      r_back_valid   <= 1'b0;
      r_back_entry   <= '0;
      r_back_pair    <= '0;
      r_back_data    <= '0;
    end else begin
      // The queue holds at most three beats, so the previous line's first beat has
      // already gone to the hash when the next line's key is loaded.
      r_key_load <= r_key_read;
      if (r_key_read) begin
        r_key_fetched <= 1'b1;
      end
      if (r_key_load) begin
        r_key <= hkey_rdata;
      end

      if (r_take_data) begin
        r_count <= r_count + 2'd1;
        if (r_count == 2'd3) begin
          r_key_fetched <= 1'b0;
        end
      end

      // keep the ciphertext until its keystream word returns
      r_stage_valid <= r_stream_grant;
      if (r_stream_grant) begin
        r_stage_entry  <= r_entry;
        r_stage_pair   <= r_count;
        r_stage_cipher <= r_data;
        r_stage_error  <= r_resp != 2'b00;
      end

      if (r_stage_valid && !r_write_grant) begin
        r_back_valid <= 1'b1;
        r_back_entry <= r_stage_entry;
        r_back_pair  <= r_stage_pair;
        r_back_data  <= r_plain;
      end else if (r_write_grant) begin
        r_back_valid <= 1'b0;
      end
    end
  end

  // queue ciphertext beats for the hash
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_head  <= '0;
      cq_tail  <= '0;
      cq_count <= '0;
      for (int i = 0; i < CIPHER_DEPTH; i++) begin
        cq_valid[i] <= 1'b0;
        cq_data[i]  <= '0;
        cq_entry[i] <= '0;
        cq_beat[i]  <= '0;
      end
    end else begin
      if (r_hash_take) begin
        cq_valid[cq_head] <= 1'b0;
        cq_head           <= cq_head == 2'(CIPHER_DEPTH - 1) ? 2'd0 : cq_head + 2'd1;
      end
      if (r_stage_valid) begin
        cq_valid[cq_tail] <= 1'b1;
        cq_data[cq_tail]  <= r_stage_cipher;
        cq_entry[cq_tail] <= r_stage_entry;
        cq_beat[cq_tail]  <= r_stage_pair;
        cq_tail           <= cq_tail == 2'(CIPHER_DEPTH - 1) ? 2'd0 : cq_tail + 2'd1;
      end
      cq_count <= cq_count + 2'(r_stage_valid) - 2'(r_hash_take);
    end
  end

  assign r_plain       = pair_rdata[r_stage_pair] ^ r_stage_cipher;
  assign r_write_valid = r_stage_valid || r_back_valid;
  assign r_write_entry = r_stage_valid ? r_stage_entry : r_back_entry;
  assign r_write_pair  = r_stage_valid ? r_stage_pair : r_back_pair;
  assign r_write_data  = r_stage_valid ? r_plain : r_back_data;

  // own the hash port for a whole line, taking turns when both have a line waiting
  assign r_first_wait = cq_valid[cq_head] && cq_beat[cq_head] == 2'd0 && port_owner == PORT_NONE;
  assign w_first_wait = w_beat_valid && w_beat_hash && w_beat_first && port_owner == PORT_NONE;
  assign r_hash_valid = cq_valid[cq_head] && (port_owner == PORT_READ || (r_first_wait && (!w_first_wait || !last_read)));
  assign w_hash_valid = w_beat_valid && w_beat_hash
                        && (port_owner == PORT_WRITE || (w_first_wait && (!r_first_wait || last_read)));
  assign r_hash_take  = r_hash_valid && ph_ready;
  assign w_hash_take  = w_hash_valid && ph_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_owner <= PORT_NONE;
      last_read  <= 1'b0;
    end else begin
      if (r_hash_take) begin
        port_owner <= cq_beat[cq_head] == 2'd3 ? PORT_NONE : PORT_READ;
        last_read  <= 1'b1;
      end else if (w_hash_take) begin
        port_owner <= w_beat_last ? PORT_NONE : PORT_WRITE;
        last_read  <= 1'b0;
      end
    end
  end

  assign hkey_ren   = r_key_read || w_start;
  assign hkey_raddr = r_key_read ? r_entry : wf_entry[wf_head];

  // drive the hash port from the line that owns it
  assign ph_valid = r_hash_valid || w_hash_valid;
  assign ph_data  = r_hash_valid ? cq_data[cq_head] : w_beat_data;
  assign ph_last  = r_hash_valid ? (cq_beat[cq_head] == 2'd3) : w_beat_last;
  assign ph_tag   = r_hash_valid ? {1'b0, cq_entry[cq_head]} : {1'b1, w_entry};
  assign ph_key   = r_hash_valid ? r_key : w_key;

  // Queue the header operations. The pad is written over the header word, so a
  // read's MAC slot and hash wait until its pad is in. A write's pad is always in.
  assign done_entry         = done_tag[5:0];
  assign op_done_kind_write = done_tag[6];
  assign done_blocked = !done_tag[6] && (!stream[done_entry][4]
                        || (r_stage_valid && r_stage_entry == done_entry)
                        || (r_back_valid && r_back_entry == done_entry)
                        || (r_data_beat && r_entry == done_entry));
  assign mac_blocked  = !stream[mac_entry][4]
                        || (r_stage_valid && r_stage_entry == mac_entry)
                        || (r_back_valid && r_back_entry == mac_entry)
                        || (r_data_beat && r_entry == mac_entry);
  assign take_done    = done_valid && !op_valid && !op_hold_valid && !done_blocked;
  assign take_mac     = !take_done && mac_valid && !op_valid && !op_hold_valid && !mac_blocked;
  assign head_ren     = take_done || take_mac;
  assign head_raddr   = take_done ? done_entry : mac_entry;
  assign op_result    = head_rdata ^ op_value;
  assign op_write_now = op_valid && op_kind != OP_TAG && !lane_valid[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid    <= 1'b0;
      done_tag      <= '0;
      done_value    <= '0;
      mac_valid     <= 1'b0;
      mac_entry     <= '0;
      mac_value     <= '0;
      mac_fail      <= 1'b0;
      op_valid      <= 1'b0;
      op_kind       <= OP_HASH;
      op_entry      <= '0;
      op_value      <= '0;
      op_fail       <= 1'b0;
      op_hold_valid <= 1'b0;
      op_hold_entry <= '0;
      op_hold_data  <= '0;
    end else begin
      // A hash result arrives at most once every 16 cycles, so one register is enough.
      if (ph_done) begin
        done_valid <= 1'b1;
        done_tag   <= ph_done_tag;
        done_value <= ph_value;
      end else if (take_done) begin
        done_valid <= 1'b0;
      end

      if (r_take_mac) begin
        mac_valid <= 1'b1;
        mac_entry <= r_entry;
        mac_value <= r_data[63:0];
        mac_fail  <= r_data[69:64] != key[r_entry] || r_resp != 2'b00;
      end else if (take_mac) begin
        mac_valid <= 1'b0;
      end

      op_valid <= take_done || take_mac;
      if (take_done) begin
        op_kind  <= op_done_kind_write ? OP_TAG : OP_HASH;
        op_entry <= done_entry;
        op_value <= done_value;
        op_fail  <= 1'b0;
      end else if (take_mac) begin
        op_kind  <= OP_MAC;
        op_entry <= mac_entry;
        op_value <= mac_value;
        op_fail  <= mac_fail;
      end

      if (op_valid && op_kind != OP_TAG && lane_valid[4]) begin
        op_hold_valid <= 1'b1;
        op_hold_entry <= op_entry;
        op_hold_data  <= op_result;
      end else if (op_hold_valid && !lane_valid[4]) begin
        op_hold_valid <= 1'b0;
      end
    end
  end

  // write the header word, pads first
  always_comb begin
    head_wen   = lane_valid[4] || op_hold_valid || op_write_now;
    head_waddr = lane_entry[4];
    head_wdata = lane_data[4][63:0];
    if (!lane_valid[4] && op_hold_valid) begin
      head_waddr = op_hold_entry;
      head_wdata = op_hold_data;
    end else if (!lane_valid[4]) begin
      head_waddr = op_entry;
      head_wdata = op_result;
    end
  end

  // finish the check once both the stored tag and the hash are in
  assign final_check = op_valid && ((op_kind == OP_HASH && mac_in[op_entry])
                                    || (op_kind == OP_MAC && hash_in[op_entry]));
  assign final_fail  = op_result != 64'd0 || bad[op_entry] || op_fail;

  // queue committed writes in commit order
  assign wf_push = commit_valid && (commit_kind == KIND_WRITE || (commit_kind == KIND_ERROR && entry_write[commit_entry]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wf_head  <= '0;
      wf_tail  <= '0;
      wf_count <= '0;
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        wf_entry[i] <= '0;
        wf_mac[i]   <= '0;
        wf_error[i] <= 1'b0;
      end
    end else begin
      if (wf_push) begin
        wf_entry[wf_tail] <= commit_entry;
        wf_mac[wf_tail]   <= commit_mac_addr[39:4];
        wf_error[wf_tail] <= commit_kind == KIND_ERROR;
        wf_tail           <= wf_tail + 1'b1;
      end
      if (wf_pop) begin
        wf_head <= wf_head + 1'b1;
      end
      wf_count <= wf_count + (WRITE_BITS+1)'(wf_push) - (WRITE_BITS+1)'(wf_pop);
    end
  end

  // send each write line, paced by the hash
  // Check the queue head a cycle ahead, off the start path. Stream flags only
  // rise while an entry waits, so the registered check is never early.
  assign w_start = !w_active && w_head_ready && !r_key_read && mq_count != 2'd2;
  assign w_read_pair    = w_read_index[1:0];
  assign w_read_request = w_active && !w_read_index[2] && !w_read_flight && !w_beat_valid;
  assign w_d2d_take     = w_beat_valid && w_beat_d2d && w_line_sent && db_ready;
  assign w_beat_free    = w_beat_valid && (!w_beat_d2d || w_d2d_take) && (!w_beat_hash || w_hash_take);
  assign w_finish       = w_beat_free && w_beat_last;
  assign w_tag_arrive   = op_valid && op_kind == OP_TAG && w_active && op_entry == w_entry;
  assign wf_pop         = w_start || (!w_active && wf_count != '0 && wf_error[wf_head]);


  assign dl_valid = w_active && !w_line_sent;
  assign dl_entry = w_entry;
  assign dl_line  = line[w_entry];
  assign db_valid = w_beat_valid && w_beat_d2d && w_line_sent;
  assign db_data  = w_beat_data;
  assign db_last  = w_beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_active      <= 1'b0;
      w_entry       <= '0;
      w_mac         <= '0;
      w_line_sent   <= 1'b0;
      w_read_index  <= '0;
      w_read_flight <= 1'b0;
      w_beat_valid  <= 1'b0;
      w_beat_first  <= 1'b0;
      w_beat_last   <= 1'b0;
      w_beat_d2d    <= 1'b0;
      w_beat_hash   <= 1'b0;
      w_beat_data   <= '0;
      w_key_load    <= 1'b0;
      w_head_ready  <= 1'b0;
      wq_release    <= 1'b0;
      w_key         <= '0;
    end else begin
      w_key_load   <= w_start;
      w_head_ready <= wf_count != '0 && !wf_error[wf_head] && stream_done[wf_entry[wf_head]] && !wf_pop;
      wq_release   <= wf_pop;
      if (w_key_load) begin
        w_key <= hkey_rdata;
      end

      if (w_start) begin
        w_entry      <= wf_entry[wf_head];
        w_mac        <= wf_mac[wf_head];
        w_active     <= 1'b1;
        w_line_sent  <= 1'b0;
        w_read_index <= '0;
      end else if (w_finish) begin
        w_active <= 1'b0;
      end
      if (dl_valid && dl_ready) begin
        w_line_sent <= 1'b1;
      end

      w_read_flight <= w_read_grant;
      if (w_read_grant) begin
        w_read_index <= w_read_index + 3'd1;
      end

      if (w_read_flight) begin
        w_beat_valid <= 1'b1;
        w_beat_first <= w_read_index == 3'd1;
        w_beat_last  <= w_read_index == 3'd4;
        w_beat_d2d   <= 1'b1;
        w_beat_hash  <= 1'b1;
        w_beat_data  <= pair_rdata[w_read_index[1:0] - 2'd1];
      end else begin
        if (w_d2d_take) begin
          w_beat_d2d <= 1'b0;
        end
        if (w_hash_take) begin
          w_beat_hash <= 1'b0;
        end
        if (w_beat_free) begin
          w_beat_valid <= 1'b0;
        end
      end
    end
  end

  // wait for each line's tag, then hand its MAC slot over
  assign mc_valid = mq_valid[mq_head] && mq_tagged[mq_head];
  assign mc_entry = mq_entry[mq_head];
  assign mc_addr  = {mq_mac[mq_head], 4'd0};
  assign mc_data  = {58'd0, mq_key[mq_head], mq_tag[mq_head]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_head  <= 1'b0;
      mq_tail  <= 1'b0;
      mq_count <= '0;
      for (int i = 0; i < 2; i++) begin
        mq_valid[i]  <= 1'b0;
        mq_entry[i]  <= '0;
        mq_mac[i]    <= '0;
        mq_key[i]    <= '0;
        mq_tagged[i] <= 1'b0;
        mq_tag[i]    <= '0;
      end
    end else begin
      if (w_finish) begin
        mq_valid[mq_tail]  <= 1'b1;
        mq_entry[mq_tail]  <= w_entry;
        mq_mac[mq_tail]    <= w_mac;
        mq_key[mq_tail]    <= key[w_entry];
        mq_tail            <= !mq_tail;
      end

      // The hash can take all four beats while the d2d port stalls W, so the tag
      // can come before its line finishes. The free slot at the tail keeps it.
      if (w_tag_arrive) begin
        mq_tagged[mq_tail] <= 1'b1;
        mq_tag[mq_tail]    <= op_result;
      end
      for (int i = 0; i < 2; i++) begin
        if (op_valid && op_kind == OP_TAG && mq_valid[i] && !mq_tagged[i] && mq_entry[i] == op_entry) begin
          mq_tagged[i] <= 1'b1;
          mq_tag[i]    <= op_result;
        end
      end
      if (mc_valid && mc_ready) begin
        mq_valid[mq_head]  <= 1'b0;
        mq_tagged[mq_head] <= 1'b0;
        mq_head            <= !mq_head;
      end
      mq_count <= mq_count + 2'(w_finish) - 2'(mc_valid && mc_ready);
    end
  end

  // forward read commits to the d2d request queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_entry <= '0;
      rq_line  <= '0;
      rq_mac   <= '0;
      rq_skip  <= 1'b0;
    end else begin
      rq_valid <= commit_valid && (commit_kind == KIND_READ || commit_kind == KIND_ZERO
                                   || (commit_kind == KIND_ERROR && !entry_write[commit_entry]));
      rq_entry <= commit_entry;
      rq_line  <= commit_line;
      rq_mac   <= commit_mac_addr;
      rq_skip  <= commit_kind != KIND_READ;
    end
  end

  // update the entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live        <= '0;
      is_write    <= '0;
      read_wait   <= '0;
      mac_in      <= '0;
      hash_in     <= '0;
      bad         <= '0;
      done        <= '0;
      slverr      <= '0;
      zero        <= '0;
      b_data_seen <= '0;
      b_mac_seen  <= '0;
      write_fail  <= '0;
      read_out    <= '0;
      for (int e = 0; e < 64; e++) begin
        line[e]   <= '0;
        key[e]    <= '0;
        stream[e] <= '0;
      end
      event_read_fail   <= 1'b0;
      event_write_error <= 1'b0;
    end else begin
      event_read_fail   <= 1'b0;
      event_write_error <= 1'b0;

      for (int e = 0; e < 64; e++) begin
        stream[e] <= stream[e] | stream_set[e];
      end

      if (commit_valid) begin
        line[commit_entry]        <= commit_line;
        key[commit_entry]         <= commit_key;
        stream[commit_entry]      <= '0;
        live[commit_entry]        <= commit_kind != KIND_ERROR;
        is_write[commit_entry]    <= commit_kind == KIND_WRITE;
        read_wait[commit_entry]   <= commit_kind == KIND_READ;
        mac_in[commit_entry]      <= 1'b0;
        hash_in[commit_entry]     <= 1'b0;
        bad[commit_entry]         <= 1'b0;
        done[commit_entry]        <= commit_kind == KIND_ZERO || commit_kind == KIND_ERROR;
        slverr[commit_entry]      <= commit_kind == KIND_ERROR;
        zero[commit_entry]        <= commit_kind == KIND_ZERO || commit_kind == KIND_ERROR;
        b_data_seen[commit_entry] <= 1'b0;
        b_mac_seen[commit_entry]  <= 1'b0;
        write_fail[commit_entry]  <= 1'b0;
        read_out[commit_entry]    <= 1'b0;
      end

      if (ar_sent_valid) begin
        read_out[ar_sent_entry] <= 1'b1;
      end

      // record d2d errors on data beats
      if (r_stage_valid && r_stage_error) begin
        bad[r_stage_entry] <= 1'b1;
      end

      // header results
      if (op_valid && op_kind == OP_HASH) begin
        hash_in[op_entry] <= 1'b1;
      end
      if (op_valid && op_kind == OP_MAC) begin
        mac_in[op_entry] <= 1'b1;
        if (op_fail) begin
          bad[op_entry] <= 1'b1;
        end
      end
      if (final_check) begin
        done[op_entry]      <= 1'b1;
        slverr[op_entry]    <= final_fail;
        zero[op_entry]      <= final_fail;
        read_wait[op_entry] <= 1'b0;
        event_read_fail     <= final_fail;
      end

      // retire a write once both of its responses are back
      if (b_valid) begin
        if (b_mac) begin
          b_mac_seen[b_entry] <= 1'b1;
        end else begin
          b_data_seen[b_entry] <= 1'b1;
        end
        if (b_resp != 2'b00) begin
          write_fail[b_entry] <= 1'b1;
        end
        if (b_mac ? b_data_seen[b_entry] : b_mac_seen[b_entry]) begin
          done[b_entry]     <= 1'b1;
          slverr[b_entry]   <= write_fail[b_entry] || b_resp != 2'b00;
          live[b_entry]     <= 1'b0;
          event_write_error <= write_fail[b_entry] || b_resp != 2'b00;
        end
      end

      if (free_r_valid) begin
        live[free_r_entry]      <= 1'b0;
        done[free_r_entry]      <= 1'b0;
        read_wait[free_r_entry] <= 1'b0;
      end
      if (free_b_valid) begin
        live[free_b_entry]     <= 1'b0;
        done[free_b_entry]     <= 1'b0;
        is_write[free_b_entry] <= 1'b0;
      end
    end
  end

  assign resp_done   = done;
  assign resp_slverr = slverr;
  assign resp_zero   = zero;

  // match a line or a page against the live entries
  always_comb begin
    match_hit = 1'b0;
    page_busy = 1'b0;
    for (int e = 0; e < 64; e++) begin
      if (live[e] && line[e] == match_line) begin
        match_hit = 1'b1;
      end
      if (live[e] && line[e][33:6] == page_line) begin
        page_busy = 1'b1;
      end
    end
  end

  // return NoC read data from the pair read last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nr_pair <= '0;
      nr_ack  <= 1'b0;
    end else begin
      nr_ack <= nr_grant;
      if (nr_grant) begin
        nr_pair <= nr_beat;
      end
    end
  end

  assign nr_data = pair_rdata[nr_pair];

  // time the sampled read from its AR handshake, three cycles before commit
  assign latency_valid = sampling && keystream_done[sample_entry];
  assign latency_value = lat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampling     <= 1'b0;
      sample_entry <= '0;
      lat_count    <= '0;
    end else begin
      if (commit_valid && commit_sample && commit_kind == KIND_READ && (!sampling || latency_valid)) begin
        sampling     <= 1'b1;
        sample_entry <= commit_entry;
        lat_count    <= 8'd4;
      end else if (latency_valid) begin
        sampling <= 1'b0;
      end else if (sampling && lat_count != 8'hFF) begin
        lat_count <= lat_count + 8'd1;
      end
    end
  end

endmodule
