// Epsomite-MEE top-level testbench

`timescale 1ns/1ps

module mee_tb;

  // Script commands
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_PRINT       = 8'h01;
  localparam logic [7:0] OP_WAIT        = 8'h02;
  localparam logic [7:0] OP_DRAIN       = 8'h03;
  localparam logic [7:0] OP_WAIT_LINE   = 8'h04;
  localparam logic [7:0] OP_NOC_MODE    = 8'h05;
  localparam logic [7:0] OP_MEM_MODE    = 8'h06;
  localparam logic [7:0] OP_WATCHDOG    = 8'h07;
  localparam logic [7:0] OP_OUTSTANDING = 8'h08;
  localparam logic [7:0] OP_ACCEPTED    = 8'h09;
  localparam logic [7:0] OP_CFG_WRITE   = 8'h10;
  localparam logic [7:0] OP_CFG_READ    = 8'h11;
  localparam logic [7:0] OP_CFG_POLL    = 8'h12;
  localparam logic [7:0] OP_CFG_LATENCY = 8'h13;
  localparam logic [7:0] OP_CFG_SAVE    = 8'h14;
  localparam logic [7:0] OP_CFG_DELTA   = 8'h15;
  localparam logic [7:0] OP_NOC_WRITE   = 8'h20;
  localparam logic [7:0] OP_NOC_READ    = 8'h21;
  localparam logic [7:0] OP_OLD_LINE    = 8'h22;
  localparam logic [7:0] OP_MEM_FLIP    = 8'h30;
  localparam logic [7:0] OP_MEM_SAVE    = 8'h31;
  localparam logic [7:0] OP_MEM_RESTORE = 8'h32;
  localparam logic [7:0] OP_MEM_CHECK   = 8'h33;
  localparam logic [7:0] OP_MEM_ERROR   = 8'h34;
  localparam logic [7:0] OP_MEM_HOLD    = 8'h35;
  localparam logic [7:0] OP_RESET       = 8'h40;
  localparam logic [7:0] OP_WAIT_RESET  = 8'h41;
  localparam logic [7:0] OP_IRQ         = 8'h50;
  localparam logic [7:0] OP_MARK        = 8'h60;

  // Request flags
  localparam int F_SHADOW    = 0;
  localparam int F_NO_D2D    = 1;
  localparam int F_ANY_RESP  = 2;
  localparam int F_ANY_DATA  = 3;
  localparam int F_HOLD      = 4;
  localparam int F_EITHER    = 5;
  localparam int F_AFTER     = 6;

  // Control read flags
  localparam int C_MAY_CUT     = 0;
  localparam int C_ALTERNATIVE = 1;
  localparam int C_AFTER_WRITE = 2;

  localparam int SCRIPT_WORDS = 32768;
  localparam int MAX_ERRORS   = 40;

  // Clocks and resets
  logic        clk = 1'b0;
  logic        ctl_clk_en = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        ctl_edge = 1'b0;
  longint      cycle = 0;
  real         period_ns = 0.909;

  // NoC port
  logic [7:0]   noc_awid;
  logic [39:0]  noc_awaddr;
  logic [7:0]   noc_awlen;
  logic [2:0]   noc_awsize;
  logic [1:0]   noc_awburst;
  logic [5:0]   noc_awuser;
  logic         noc_awvalid = 1'b0;
  logic         noc_awready;
  logic [127:0] noc_wdata;
  logic [15:0]  noc_wstrb;
  logic         noc_wlast;
  logic         noc_wvalid = 1'b0;
  logic         noc_wready;
  logic [7:0]   noc_bid;
  logic [1:0]   noc_bresp;
  logic         noc_bvalid;
  logic         noc_bready = 1'b0;
  logic [7:0]   noc_arid;
  logic [39:0]  noc_araddr;
  logic [7:0]   noc_arlen;
  logic [2:0]   noc_arsize;
  logic [1:0]   noc_arburst;
  logic [5:0]   noc_aruser;
  logic         noc_arvalid = 1'b0;
  logic         noc_arready;
  logic [7:0]   noc_rid;
  logic [127:0] noc_rdata;
  logic [1:0]   noc_rresp;
  logic         noc_rlast;
  logic         noc_rvalid;
  logic         noc_rready = 1'b0;

  // Die-to-die port
  logic [7:0]   d2d_awid;
  logic [39:0]  d2d_awaddr;
  logic [7:0]   d2d_awlen;
  logic [2:0]   d2d_awsize;
  logic [1:0]   d2d_awburst;
  logic         d2d_awvalid;
  logic         d2d_awready = 1'b0;
  logic [127:0] d2d_wdata;
  logic [15:0]  d2d_wstrb;
  logic         d2d_wlast;
  logic         d2d_wvalid;
  logic         d2d_wready = 1'b0;
  logic [7:0]   d2d_bid;
  logic [1:0]   d2d_bresp;
  logic         d2d_bvalid = 1'b0;
  logic         d2d_bready;
  logic [7:0]   d2d_arid;
  logic [39:0]  d2d_araddr;
  logic [7:0]   d2d_arlen;
  logic [2:0]   d2d_arsize;
  logic [1:0]   d2d_arburst;
  logic         d2d_arvalid;
  logic         d2d_arready = 1'b0;
  logic [7:0]   d2d_rid;
  logic [127:0] d2d_rdata;
  logic [1:0]   d2d_rresp;
  logic         d2d_rlast;
  logic         d2d_rvalid = 1'b0;
  logic         d2d_rready;

  // Control port
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;

  // Interrupt and test pins
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;

  mee dut (
    .clk          (clk),
    .ctl_clk_en   (ctl_clk_en),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .noc_awid     (noc_awid),
    .noc_awaddr   (noc_awaddr),
    .noc_awlen    (noc_awlen),
    .noc_awsize   (noc_awsize),
    .noc_awburst  (noc_awburst),
    .noc_awuser   (noc_awuser),
    .noc_awvalid  (noc_awvalid),
    .noc_awready  (noc_awready),
    .noc_wdata    (noc_wdata),
    .noc_wstrb    (noc_wstrb),
    .noc_wlast    (noc_wlast),
    .noc_wvalid   (noc_wvalid),
    .noc_wready   (noc_wready),
    .noc_bid      (noc_bid),
    .noc_bresp    (noc_bresp),
    .noc_bvalid   (noc_bvalid),
    .noc_bready   (noc_bready),
    .noc_arid     (noc_arid),
    .noc_araddr   (noc_araddr),
    .noc_arlen    (noc_arlen),
    .noc_arsize   (noc_arsize),
    .noc_arburst  (noc_arburst),
    .noc_aruser   (noc_aruser),
    .noc_arvalid  (noc_arvalid),
    .noc_arready  (noc_arready),
    .noc_rid      (noc_rid),
    .noc_rdata    (noc_rdata),
    .noc_rresp    (noc_rresp),
    .noc_rlast    (noc_rlast),
    .noc_rvalid   (noc_rvalid),
    .noc_rready   (noc_rready),
    .d2d_awid     (d2d_awid),
    .d2d_awaddr   (d2d_awaddr),
    .d2d_awlen    (d2d_awlen),
    .d2d_awsize   (d2d_awsize),
    .d2d_awburst  (d2d_awburst),
    .d2d_awvalid  (d2d_awvalid),
    .d2d_awready  (d2d_awready),
    .d2d_wdata    (d2d_wdata),
    .d2d_wstrb    (d2d_wstrb),
    .d2d_wlast    (d2d_wlast),
    .d2d_wvalid   (d2d_wvalid),
    .d2d_wready   (d2d_wready),
    .d2d_bid      (d2d_bid),
    .d2d_bresp    (d2d_bresp),
    .d2d_bvalid   (d2d_bvalid),
    .d2d_bready   (d2d_bready),
    .d2d_arid     (d2d_arid),
    .d2d_araddr   (d2d_araddr),
    .d2d_arlen    (d2d_arlen),
    .d2d_arsize   (d2d_arsize),
    .d2d_arburst  (d2d_arburst),
    .d2d_arvalid  (d2d_arvalid),
    .d2d_arready  (d2d_arready),
    .d2d_rid      (d2d_rid),
    .d2d_rdata    (d2d_rdata),
    .d2d_rresp    (d2d_rresp),
    .d2d_rlast    (d2d_rlast),
    .d2d_rvalid   (d2d_rvalid),
    .d2d_rready   (d2d_rready),
    .cfg_awaddr   (cfg_awaddr),
    .cfg_awvalid  (cfg_awvalid),
    .cfg_awready  (cfg_awready),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_wvalid   (cfg_wvalid),
    .cfg_wready   (cfg_wready),
    .cfg_bresp    (cfg_bresp),
    .cfg_bvalid   (cfg_bvalid),
    .cfg_bready   (cfg_bready),
    .cfg_araddr   (cfg_araddr),
    .cfg_arvalid  (cfg_arvalid),
    .cfg_arready  (cfg_arready),
    .cfg_rdata    (cfg_rdata),
    .cfg_rresp    (cfg_rresp),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rready   (cfg_rready)
  );

  // Error reporting
  int   errors = 0;
  int   command_index = 0;
  logic trace = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d command %0d: %s", cycle, command_index, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clock and control phase
  // Drive ctl_clk_en at the falling edge so that the gate's latch and the core flops see it settled.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      ctl_edge = ctl_clk_en;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      ctl_clk_en = ~ctl_clk_en;
    end
  end

  // Reset state
  // The ports may stay held off for RESET_MARGIN cycles after a reset is released.
  localparam int RESET_MARGIN = 4;

  longint core_reset_start = 0;
  longint core_release = 16;
  longint ctl_reset_start = 0;
  longint ctl_release = 16;
  int     resets_scheduled = 0;
  int     core_low_edges = 0;
  int     ctl_low_edges = 0;

  function automatic logic in_core_reset();
    return cycle >= core_reset_start && cycle < core_release;
  endfunction

  function automatic logic in_ctl_reset();
    return cycle >= ctl_reset_start && cycle < ctl_release;
  endfunction

  // Request records
  typedef struct packed {
    logic [7:0]   flags;
    logic [7:0]   id;
    logic [39:0]  addr;
    logic [5:0]   key;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [1:0]   burst;
    logic [1:0]   resp;
    logic [7:0]   bad_beat;
    logic [15:0]  bad_strb;
    logic [31:0]  index;
    logic [31:0]  hold_writes;
    logic [15:0]  hold_delay;
    logic [31:0]  hold_line;
    logic [511:0] alternative;
    logic [511:0] data;
  } request_t;

  request_t ar_queue[$];
  request_t r_expect[$];
  request_t aw_queue[$];
  request_t w_queue[$];
  request_t b_expect[$];
  longint   aw_cycles[$];
  int       reads_issued = 0;
  int       reads_done = 0;
  int       writes_issued = 0;
  int       writes_done = 0;
  int       line_busy [logic [33:0]];
  int       line_done [logic [33:0]];
  int       w_bursts = 0;
  longint   w_burst_cycle [int];
  logic [511:0] old_line = '0;
  logic [511:0] shadow [logic [33:0]];
  longint   last_response = 0;
  int       aw_accepted = 0;
  int       w_started = 0;
  logic     init_running [int];

  // Write waits from AW to B, checked against a bound while it is set
  longint   write_wait_bound = 0;
  longint   write_wait_max = 0;
  int       write_waits = 0;

  // NoC master settings
  logic     noc_random_gaps = 1'b0;
  logic     noc_w_early = 1'b0;
  logic     noc_random_ready = 1'b0;
  int       noc_ar_gap = 0;

  function automatic int random_gap();
    if (!noc_random_gaps) return 0;
    return ($urandom % 4 == 0) ? int'($urandom % 6) : 0;
  endfunction

  function automatic void line_release(input logic [39:0] addr);
    line_done[addr[39:6]] = line_done.exists(addr[39:6]) ? line_done[addr[39:6]] + 1 : 1;
    if (line_busy.exists(addr[39:6])) begin
      line_busy[addr[39:6]] = line_busy[addr[39:6]] - 1;
      if (line_busy[addr[39:6]] <= 0) line_busy.delete(addr[39:6]);
    end
  endfunction

  function automatic void abandon_noc();
    ar_queue.delete();
    r_expect.delete();
    aw_queue.delete();
    w_queue.delete();
    b_expect.delete();
    aw_cycles.delete();
    line_busy.delete();
    shadow.delete();
    no_d2d.delete();
    reads_done = reads_issued;
    writes_done = writes_issued;
    aw_accepted = 0;
    w_started = 0;
    init_running.delete();
  endfunction

  // Latency measurement
  longint ar_cycle [logic [33:0]];
  longint entry_cycle [int];
  int     last_latency = -1;
  int     latency_max = 0;
  longint latency_sum = 0;
  int     latency_count = 0;
  logic   window_open = 1'b0;
  longint window_start = 0;
  longint window_last = 0;
  int     window_lines = 0;

  // AR channel
  // A held read lets the reads queued behind it go first, so that a stream of reads can run on while it waits.
  request_t ar_current;
  int       ar_wait = 0;

  function automatic logic ar_eligible(input request_t request);
    if (request.flags[F_HOLD]) begin
      if (w_bursts < int'(request.hold_writes)) return 1'b0;
      if (64'(cycle) < 64'(w_burst_cycle[int'(request.hold_writes)]) + 64'(request.hold_delay)) return 1'b0;
    end
    if (request.flags[F_AFTER]) begin
      if ((line_done.exists(request.addr[39:6]) ? line_done[request.addr[39:6]] : 0) < int'(request.hold_line)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int ar_pick();
    for (int i = 0; i < ar_queue.size(); i++) begin
      if (ar_eligible(ar_queue[i])) return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (in_core_reset()) begin
      noc_arvalid <= 1'b0;
    end else begin
      if (noc_arvalid && noc_arready) begin
        r_expect.push_back(ar_current);
        ar_cycle[ar_current.addr[39:6]] = cycle;
        last_response = cycle;
        if (trace) $display("cycle %0d: NoC AR %h id %h (command %0d)", cycle, ar_current.addr, ar_current.id,
                            ar_current.index);
        noc_arvalid <= 1'b0;
        ar_wait = random_gap();
        if (ar_wait < noc_ar_gap) ar_wait = noc_ar_gap;
      end
      if ((!noc_arvalid || noc_arready) && ar_queue.size() > 0) begin
        if (ar_wait > 0) begin
          ar_wait--;
        end else if (ar_pick() >= 0) begin
          int pick;
          pick = ar_pick();
          ar_current = ar_queue[pick];
          ar_queue.delete(pick);
          noc_arid <= ar_current.id;
          noc_araddr <= ar_current.addr;
          noc_arlen <= ar_current.len;
          noc_arsize <= ar_current.size;
          noc_arburst <= ar_current.burst;
          noc_aruser <= ar_current.key;
          noc_arvalid <= 1'b1;
        end
      end
    end
  end

  // R channel
  // A read flagged F_EITHER may return the old or the new line, but every beat must come from the same one.
  int   r_beat = 0;
  logic r_old = 1'b0;

  always @(posedge clk) begin
    if (in_core_reset()) begin
      noc_rready <= 1'b0;
      r_beat = 0;
    end else begin
      if (noc_rvalid && noc_rready) begin
        last_response = cycle;
        if (r_expect.size() == 0) begin
          fail($sformatf("R beat with no read outstanding (rid %h)", noc_rid));
        end else begin
          request_t expect_read;
          logic [127:0] expect_beat;
          expect_read = r_expect[0];
          if (expect_read.flags[F_EITHER] && r_beat == 0) begin
            r_old = noc_rdata !== expect_read.data[127:0] && noc_rdata === expect_read.alternative[127:0];
          end
          expect_beat = (expect_read.flags[F_EITHER] && r_old) ? expect_read.alternative[128 * (r_beat % 4) +: 128]
                                                               : expect_read.data[128 * (r_beat % 4) +: 128];
          if (expect_read.resp != 2'b00) expect_beat = '0;
          if (noc_rid !== expect_read.id) begin
            fail($sformatf("read %0d addr %h: rid %h, expected %h", expect_read.index, expect_read.addr,
                           noc_rid, expect_read.id));
          end
          if (!expect_read.flags[F_ANY_RESP] && noc_rresp !== expect_read.resp) begin
            fail($sformatf("read %0d addr %h beat %0d: rresp %0d, expected %0d", expect_read.index,
                           expect_read.addr, r_beat, noc_rresp, expect_read.resp));
          end
          if (noc_rresp != 2'b00 && noc_rdata !== '0) begin
            fail($sformatf("read %0d addr %h beat %0d: error beat carries data %h", expect_read.index,
                           expect_read.addr, r_beat, noc_rdata));
          end
          if (!expect_read.flags[F_ANY_DATA] && noc_rresp == expect_read.resp && noc_rdata !== expect_beat) begin
            fail($sformatf("read %0d addr %h beat %0d: rdata %h, expected %h", expect_read.index,
                           expect_read.addr, r_beat, noc_rdata, expect_beat));
          end
          if (noc_rlast !== (r_beat == int'(expect_read.len))) begin
            fail($sformatf("read %0d addr %h beat %0d: rlast %b", expect_read.index, expect_read.addr,
                           r_beat, noc_rlast));
          end
          if (r_beat == int'(expect_read.len)) begin
            if (trace) $display("cycle %0d: NoC R %h resp %0d", cycle, expect_read.addr, noc_rresp);
            void'(r_expect.pop_front());
            reads_done++;
            line_release(expect_read.addr);
            if (expect_read.flags[F_NO_D2D]) no_d2d.delete(expect_read.addr[39:6]);
            r_beat = 0;
            if (window_open) begin
              window_last = cycle;
              window_lines++;
            end
          end else begin
            r_beat++;
          end
        end
      end
      noc_rready <= noc_random_ready ? ($urandom % 4 != 0) : 1'b1;
    end
  end

  // AW channel
  request_t aw_current;
  int       aw_wait = 0;

  always @(posedge clk) begin
    if (in_core_reset()) begin
      noc_awvalid <= 1'b0;
    end else begin
      if (noc_awvalid && noc_awready) begin
        b_expect.push_back(aw_current);
        aw_cycles.push_back(cycle);
        aw_accepted++;
        last_response = cycle;
        if (trace) $display("cycle %0d: NoC AW %h id %h (command %0d)", cycle, aw_current.addr, aw_current.id,
                            aw_current.index);
        if (!noc_w_early) w_queue.push_back(aw_current);
        noc_awvalid <= 1'b0;
        aw_wait = random_gap();
      end
      if ((!noc_awvalid || noc_awready) && aw_queue.size() > 0) begin
        if (aw_wait > 0) begin
          aw_wait--;
        end else begin
          aw_current = aw_queue.pop_front();
          if (noc_w_early) w_queue.push_back(aw_current);
          noc_awid <= aw_current.id;
          noc_awaddr <= aw_current.addr;
          noc_awlen <= aw_current.len;
          noc_awsize <= aw_current.size;
          noc_awburst <= aw_current.burst;
          noc_awuser <= aw_current.key;
          noc_awvalid <= 1'b1;
        end
      end
    end
  end

  // W channel
  int w_beat = 0;
  int w_wait = 0;

  task automatic drive_w_beat();
    request_t write;
    write = w_queue[0];
    noc_wdata <= write.data[128 * (w_beat % 4) +: 128];
    noc_wstrb <= (w_beat == int'(write.bad_beat)) ? write.bad_strb : 16'hFFFF;
    noc_wlast <= (w_beat == int'(write.len));
    noc_wvalid <= 1'b1;
  endtask

  always @(posedge clk) begin
    if (in_core_reset()) begin
      noc_wvalid <= 1'b0;
      w_beat = 0;
    end else begin
      if (noc_wvalid && noc_wready) begin
        if (w_beat == 0) w_started++;
        noc_wvalid <= 1'b0;
        if (w_beat == int'(w_queue[0].len)) begin
          void'(w_queue.pop_front());
          w_beat = 0;
          w_bursts++;
          w_burst_cycle[w_bursts] = cycle;
        end else begin
          w_beat++;
        end
        w_wait = random_gap();
      end
      if ((!noc_wvalid || noc_wready) && w_queue.size() > 0) begin
        if (w_wait > 0) begin
          w_wait--;
        end else begin
          drive_w_beat();
        end
      end
    end
  end

  // B channel
  always @(posedge clk) begin
    if (in_core_reset()) begin
      noc_bready <= 1'b0;
    end else begin
      if (noc_bvalid && noc_bready) begin
        last_response = cycle;
        if (b_expect.size() == 0) begin
          fail($sformatf("B response with no write outstanding (bid %h)", noc_bid));
        end else begin
          request_t expect_write;
          longint   waited;
          expect_write = b_expect.pop_front();
          waited = cycle - aw_cycles.pop_front();
          if (write_wait_bound > 0) begin
            write_waits++;
            if (waited > write_wait_max) write_wait_max = waited;
            if (waited > write_wait_bound) begin
              fail($sformatf("write %0d addr %h: B %0d cycles after its AW, bound %0d", expect_write.index,
                             expect_write.addr, waited, write_wait_bound));
            end
          end
          if (trace) $display("cycle %0d: NoC B %h resp %0d", cycle, expect_write.addr, noc_bresp);
          if (noc_bid !== expect_write.id) begin
            fail($sformatf("write %0d addr %h: bid %h, expected %h", expect_write.index, expect_write.addr,
                           noc_bid, expect_write.id));
          end
          if (!expect_write.flags[F_ANY_RESP] && noc_bresp !== expect_write.resp) begin
            fail($sformatf("write %0d addr %h: bresp %0d, expected %0d", expect_write.index, expect_write.addr,
                           noc_bresp, expect_write.resp));
          end
          writes_done++;
          line_release(expect_write.addr);
          if (expect_write.flags[F_NO_D2D]) no_d2d.delete(expect_write.addr[39:6]);
          if (window_open) begin
            window_last = cycle;
            window_lines++;
          end
        end
      end
      noc_bready <= noc_random_ready ? ($urandom % 4 != 0) : 1'b1;
    end
  end

  // Memory behind the die-to-die port
  typedef struct packed {
    logic [7:0]   id;
    logic [39:0]  addr;
    logic [7:0]   len;
    logic         error;
    logic [63:0]  due;
    logic [639:0] data;
  } burst_t;

  logic [127:0] memory [logic [35:0]];
  burst_t       read_bursts[$];
  burst_t       write_bursts[$];
  logic [639:0] write_data[$];
  int           write_beats[$];
  logic [639:0] w_collect = '0;
  burst_t       responses[$];
  logic [39:0]  error_addr[$];
  logic         error_channel[$];
  int           error_count[$];
  logic [127:0] saved_beats [int];
  int           saved_count [int];
  logic [39:0]  saved_addr [int];
  logic         mem_reorder = 1'b0;
  logic         mem_random_ready = 1'b0;
  int           mem_w_percent = 0;
  int           mem_w_stall_beat = 0;
  int           mem_w_stall_cycles = 0;
  int           mem_read_min = 2;
  int           mem_read_max = 2;
  int           mem_write_min = 2;
  int           mem_write_max = 2;
  int           d2d_reads = 0;
  int           d2d_writes = 0;
  int           no_d2d [logic [33:0]];
  int           hold_lines [logic [33:0]];
  int           hold_ids [logic [7:0]];
  logic         hold_release = 1'b0;

  function automatic logic [127:0] memory_beat(input logic [39:0] addr);
    if (memory.exists(addr[39:4])) return memory[addr[39:4]];
    return {4{addr[31:0] ^ 32'hA5C3_5A3C}};
  endfunction

  function automatic int latency(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic take_error(input logic channel, input logic [39:0] addr);
    for (int i = 0; i < error_addr.size(); i++) begin
      if (error_channel[i] == channel && error_addr[i] == addr && error_count[i] > 0) begin
        error_count[i]--;
        $display("cycle %0d: d2d %s error injected at %h", cycle, channel ? "B" : "R", addr);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_d2d_burst(input string channel, input logic [7:0] id, input logic [39:0] addr,
                                          input logic [7:0] len, input logic [2:0] size, input logic [1:0] burst);
    logic legal;
    if (burst !== 2'b01 || size !== 3'd4) begin
      fail($sformatf("d2d %s id %h addr %h: burst %0d size %0d", channel, id, addr, burst, size));
    end
    case (id[7:6])
      2'b00: legal = (len == 8'd3) && (addr[5:0] == 6'd0);
      2'b01: legal = (len == 8'd0) && (addr[3:0] == 4'd0);
      default: legal = (id[7:2] == 6'b100000) && ((len == 8'd4 && addr[6:0] == 7'd0) ||
                       (len == 8'd3 && addr[5:0] == 6'd0) || (len == 8'd0 && addr[3:0] == 4'd0));
    endcase
    if (!legal) begin
      fail($sformatf("d2d %s id %h addr %h len %0d does not match a transfer of the interface", channel, id,
                     addr, len));
    end
  endfunction

  // d2d AR and R
  // A read burst held by the script has the largest due time until it is released.
  logic   r_active = 1'b0;
  logic   walk_beat_taken = 1'b0;
  int     r_pick = 0;
  int     r_out_beat = 0;
  burst_t r_burst;

  function automatic int pick_burst(ref burst_t bursts[$]);
    int eligible[$];
    for (int i = 0; i < bursts.size(); i++) begin
      logic older_same_id;
      older_same_id = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (bursts[j].id == bursts[i].id) older_same_id = 1'b1;
      end
      if (!older_same_id && bursts[i].due <= 64'(cycle)) eligible.push_back(i);
      if (!mem_reorder && eligible.size() > 0) break;
    end
    if (eligible.size() == 0) return -1;
    if (!mem_reorder) return eligible[0];
    return eligible[$urandom % eligible.size()];
  endfunction

  always @(posedge clk) begin
    if (in_core_reset()) begin
      d2d_arready <= 1'b0;
      d2d_rvalid <= 1'b0;
      r_active = 1'b0;
      read_bursts.delete();
      hold_lines.delete();
      hold_ids.delete();
      hold_release = 1'b0;
      walk_beat_taken = 1'b0;
    end else begin
      // The walker takes read beats without back-pressure, so a beat offered right after one of its beats must be
      // taken at once.
      if (walk_beat_taken && d2d_rvalid && !d2d_rready) begin
        fail($sformatf("d2d R: beat %0d of walker read %h id %h not taken in the cycle after the previous one",
                       r_out_beat, r_burst.addr, d2d_rid));
      end
      walk_beat_taken = d2d_rvalid && d2d_rready && d2d_rid[7] && !d2d_rlast;

      // release the held line reads
      if (hold_release) begin
        for (int i = 0; i < read_bursts.size(); i++) begin
          if (read_bursts[i].due == '1) read_bursts[i].due = 64'(cycle);
        end
        hold_release = 1'b0;
      end

      if (d2d_arvalid && d2d_arready) begin
        burst_t accepted;
        check_d2d_burst("AR", d2d_arid, d2d_araddr, d2d_arlen, d2d_arsize, d2d_arburst);
        accepted = '0;
        accepted.id = d2d_arid;
        accepted.addr = d2d_araddr;
        accepted.len = d2d_arlen;
        accepted.error = take_error(1'b0, d2d_araddr);
        accepted.due = 64'(cycle + longint'(latency(mem_read_min, mem_read_max)));
        if (d2d_arid[7:6] == 2'b00 && hold_lines.exists(d2d_araddr[39:6])) begin
          accepted.due = '1;
          hold_lines.delete(d2d_araddr[39:6]);
          $display("cycle %0d: d2d read %h id %h held in memory", cycle, d2d_araddr, d2d_arid);
        end else if (d2d_arid[7:6] == 2'b00 && hold_ids.exists(d2d_arid)) begin
          accepted.due = '1;
          hold_ids.delete(d2d_arid);
          $display("cycle %0d: d2d read %h id %h held in memory", cycle, d2d_araddr, d2d_arid);
        end
        read_bursts.push_back(accepted);
        d2d_reads++;
        if (trace) $display("cycle %0d: d2d read %h id %h len %0d", cycle, d2d_araddr, d2d_arid, d2d_arlen);
        if (no_d2d.exists(d2d_araddr[39:6]) && d2d_arid[7:6] == 2'b00) begin
          fail($sformatf("d2d read of line %h, which must not reach memory", d2d_araddr));
        end
        if (d2d_arid[7:6] == 2'b00 && ar_cycle.exists(d2d_araddr[39:6])) begin
          entry_cycle[int'(d2d_arid[5:0])] = ar_cycle[d2d_araddr[39:6]];
          ar_cycle.delete(d2d_araddr[39:6]);
        end
      end
      if (d2d_rvalid && d2d_rready) begin
        if (d2d_rid[7:6] == 2'b00 && entry_cycle.exists(int'(d2d_rid[5:0]))) begin
          last_latency = int'(cycle - entry_cycle[int'(d2d_rid[5:0])]);
          entry_cycle.delete(int'(d2d_rid[5:0]));
          if (last_latency > latency_max) latency_max = last_latency;
          if (window_open) begin
            latency_sum += last_latency;
            latency_count++;
          end
        end
        if (r_out_beat == int'(r_burst.len)) begin
          r_active = 1'b0;
          read_bursts.delete(r_pick);
        end else begin
          r_out_beat++;
        end
      end
      if (!r_active) begin
        r_pick = pick_burst(read_bursts);
        if (r_pick >= 0) begin
          r_active = 1'b1;
          r_burst = read_bursts[r_pick];
          r_out_beat = 0;
        end
      end
      if (r_active) begin
        d2d_rid <= r_burst.id;
        d2d_rdata <= memory_beat(r_burst.addr + 40'(16 * r_out_beat));
        d2d_rresp <= r_burst.error ? 2'b10 : 2'b00;
        d2d_rlast <= (r_out_beat == int'(r_burst.len));
        d2d_rvalid <= 1'b1;
      end else begin
        d2d_rvalid <= 1'b0;
      end
      d2d_arready <= mem_random_ready ? ($urandom % 4 != 0) : 1'b1;
    end
  end

  // d2d AW, W and B
  // A write reaches memory only at its B handshake, so a read that the engine sends before that B returns
  // the old data, as AXI allows.
  int     w_in_beat = 0;
  int     w_hold_left = 0;
  logic   b_active = 1'b0;
  int     b_pick = 0;
  burst_t b_burst;

  // W beats follow the AW order, so the burst in progress is the oldest AW whose beats have not all come.
  function automatic logic w_data_line();
    if (write_bursts.size() <= write_data.size()) return 1'b0;
    return write_bursts[write_data.size()].id[7:6] == 2'b00;
  endfunction

  always @(posedge clk) begin
    if (in_core_reset()) begin
      d2d_awready <= 1'b0;
      d2d_wready <= 1'b0;
      d2d_bvalid <= 1'b0;
      b_active = 1'b0;
      write_bursts.delete();
      write_data.delete();
      write_beats.delete();
      responses.delete();
      w_in_beat = 0;
      w_hold_left = 0;
    end else begin
      if (d2d_awvalid && d2d_awready) begin
        burst_t accepted;
        check_d2d_burst("AW", d2d_awid, d2d_awaddr, d2d_awlen, d2d_awsize, d2d_awburst);
        accepted = '0;
        accepted.id = d2d_awid;
        accepted.addr = d2d_awaddr;
        accepted.len = d2d_awlen;
        accepted.error = take_error(1'b1, d2d_awaddr);
        write_bursts.push_back(accepted);
        d2d_writes++;
        if (no_d2d.exists(d2d_awaddr[39:6]) && d2d_awid[7:6] == 2'b00) begin
          fail($sformatf("d2d write of line %h, which must not reach memory", d2d_awaddr));
        end
      end
      if (d2d_wvalid && d2d_wready) begin
        if (d2d_wstrb !== 16'hFFFF) fail($sformatf("d2d W beat %0d: strobes %h", w_in_beat, d2d_wstrb));
        if (w_in_beat < 5) w_collect[128 * w_in_beat +: 128] = d2d_wdata;
        if (mem_w_stall_cycles > 0 && w_in_beat == mem_w_stall_beat && w_data_line()) begin
          w_hold_left = mem_w_stall_cycles;
        end
        if (d2d_wlast) begin
          write_data.push_back(w_collect);
          write_beats.push_back(w_in_beat + 1);
          w_in_beat = 0;
        end else begin
          w_in_beat++;
        end
      end
      if (write_bursts.size() > 0 && write_data.size() > 0) begin
        burst_t done;
        int     beats;
        done = write_bursts.pop_front();
        done.data = write_data.pop_front();
        beats = write_beats.pop_front();
        if (beats != int'(done.len) + 1) begin
          fail($sformatf("d2d write to %h: %0d beats, awlen %0d", done.addr, beats, done.len));
        end
        done.due = 64'(cycle + longint'(latency(mem_write_min, mem_write_max)));
        responses.push_back(done);
        if (trace) $display("cycle %0d: d2d write %h id %h len %0d", cycle, done.addr, done.id, done.len);
      end
      if (d2d_bvalid && d2d_bready) begin
        if (trace) $display("cycle %0d: d2d B %h id %h", cycle, b_burst.addr, b_burst.id);
        if (!b_burst.error) begin
          for (int j = 0; j <= int'(b_burst.len) && j < 5; j++) begin
            memory[b_burst.addr[39:4] + 36'(j)] = b_burst.data[128 * j +: 128];
          end
        end
        responses.delete(b_pick);
        b_active = 1'b0;
      end
      if (!b_active) begin
        b_pick = pick_burst(responses);
        if (b_pick >= 0) begin
          b_active = 1'b1;
          b_burst = responses[b_pick];
        end
      end
      if (b_active) begin
        d2d_bid <= b_burst.id;
        d2d_bresp <= b_burst.error ? 2'b10 : 2'b00;
        d2d_bvalid <= 1'b1;
      end else begin
        d2d_bvalid <= 1'b0;
      end
      d2d_awready <= mem_random_ready ? ($urandom % 4 != 0) : 1'b1;

      // hold W after the chosen beat of a data line, or take W in a share of the cycles
      if (w_hold_left > 0) begin
        d2d_wready <= 1'b0;
        w_hold_left--;
      end else if (mem_w_percent > 0) begin
        d2d_wready <= ($urandom % 100) < mem_w_percent;
      end else begin
        d2d_wready <= mem_random_ready ? ($urandom % 4 != 0) : 1'b1;
      end
    end
  end

  // Interrupt trace
  logic irq_seen = 1'b0;

  always @(posedge clk) begin
    if (trace && irq !== irq_seen) $display("cycle %0d: irq %b", cycle, irq);
    irq_seen <= irq;
  end

  // Port checks under reset
  logic bready_reported = 1'b0;

  always @(posedge clk) begin
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= 4) begin
      if ({noc_awready, noc_wready, noc_arready, noc_bvalid, noc_rvalid} !== 5'b0) begin
        fail($sformatf("NoC ready or valid output high in core reset (aw w ar b r %b)",
                       {noc_awready, noc_wready, noc_arready, noc_bvalid, noc_rvalid}));
      end
      if ({d2d_awvalid, d2d_wvalid, d2d_arvalid, d2d_bready, d2d_rready} !== 5'b0) begin
        fail($sformatf("d2d ready or valid output high in core reset (aw w ar b r %b)",
                       {d2d_awvalid, d2d_wvalid, d2d_arvalid, d2d_bready, d2d_rready}));
      end
    end
    if (core_low_edges >= 6 && ctl_edge && {cfg_awready, cfg_wready, cfg_arready} !== 3'b0) begin
      fail("cfg ready output high in core reset");
    end
    if (core_rst_n && !in_core_reset() && cycle > core_release + 8 && d2d_bready !== 1'b1) begin
      if (!bready_reported) fail("d2d_bready low outside reset");
      bready_reported = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (ctl_edge) begin
      ctl_low_edges = ctl_rst_n ? 0 : ctl_low_edges + 1;
      if (ctl_low_edges >= 3 && {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid} !== 5'b0) begin
        fail("cfg ready or valid output high in control reset");
      end
    end
  end

  // Control port master
  // The master runs in its own always block because Verilator turns a nonblocking assignment in an initial
  // process into a blocking one, which would race the gated control clock.
  logic        cfg_request_write = 1'b0;
  logic [11:0] cfg_request_addr = '0;
  logic [31:0] cfg_request_data = '0;
  logic [3:0]  cfg_request_strb = '0;
  int          cfg_requests = 0;
  int          cfg_completions = 0;
  logic [31:0] cfg_result = '0;
  logic        cfg_cut = 1'b0;
  logic        cfg_error = 1'b0;
  longint      cfg_accepted = -1;
  logic        cfg_write_cut = 1'b0;
  logic        cfg_write_done = 1'b0;
  longint      cfg_write_answered = -1;
  logic        cfg_stray_b = 1'b0;
  logic        cfg_stray_r = 1'b0;
  logic        cfg_timeout = 1'b0;
  logic        cfg_active = 1'b0;
  logic        cfg_address_done = 1'b0;
  logic        cfg_data_done = 1'b0;
  int          cfg_waited = 0;
  longint      cfg_cut_until = 0;

  // A write counts from its first handshake until its B. One that a control reset cut off may still be performed
  // until the reset is over.
  function automatic logic cfg_write_waiting();
    return (cfg_active && cfg_request_write && (cfg_address_done || cfg_data_done)) || cycle < cfg_cut_until;
  endfunction

  // Take a region initialisation as running from its START write until a read shows it over, STATUS.INIT_BUSY clear
  // or the region's READY set. A START without the region byte names no region, so only STATUS ends it.
  function automatic void note_control_write(input logic cut);
    if (cut) cfg_cut_until = ctl_release + RESET_MARGIN;
    if (cfg_request_addr == 12'h040 && cfg_request_strb[3] && cfg_request_data[31]) begin
      init_running[cfg_request_strb[0] ? int'(cfg_request_data[2:0]) : 8] = 1'b1;
    end
  endfunction

  function automatic void note_control_read();
    if (cfg_request_addr == 12'h008 && !cfg_rdata[1]) init_running.delete();
    if (cfg_request_addr[11:8] == 4'h1 && cfg_request_addr[4:0] == 5'h10 && cfg_rdata[9]) begin
      init_running.delete(int'(cfg_request_addr[7:5]));
    end
  endfunction

  // A core reset may answer a transfer with SLVERR when the transfer was accepted no later than the last edge
  // at which the port samples core_rst_n low, and answered after the first one.
  function automatic logic cfg_core_overlap();
    longint accepted;
    accepted = (cfg_accepted < 0) ? cycle : cfg_accepted;
    return accepted <= core_release && cycle > core_reset_start;
  endfunction

  function automatic void cfg_mark_accepted();
    if (cfg_accepted < 0) cfg_accepted = cycle;
  endfunction

  function automatic void cfg_finish(input logic cut);
    if (cfg_request_write) begin
      cfg_write_cut = cut;
      cfg_write_done = !cut && !cfg_error;
      cfg_write_answered = cycle;
      if (cut || !cfg_error) note_control_write(cut);
    end
    cfg_awvalid <= 1'b0;
    cfg_wvalid <= 1'b0;
    cfg_bready <= 1'b0;
    cfg_arvalid <= 1'b0;
    cfg_rready <= 1'b0;
    cfg_cut = cut;
    cfg_timeout = 1'b0;
    cfg_active = 1'b0;
    cfg_completions++;
  endfunction

  always @(posedge clk) begin
    if (ctl_edge) begin
      if (in_ctl_reset()) begin
        if (cfg_active) cfg_finish(1'b1);
        cfg_awvalid <= 1'b0;
        cfg_wvalid <= 1'b0;
        cfg_bready <= 1'b0;
        cfg_arvalid <= 1'b0;
        cfg_rready <= 1'b0;
      end else if (cfg_active && cfg_request_write) begin
        if (cfg_awvalid && cfg_awready) begin
          cfg_mark_accepted();
          cfg_address_done = 1'b1;
          cfg_awvalid <= 1'b0;
          if (trace) $display("cycle %0d: cfg AW %h accepted", cycle, cfg_request_addr);
        end
        if (cfg_wvalid && cfg_wready) begin
          cfg_mark_accepted();
          cfg_data_done = 1'b1;
          cfg_wvalid <= 1'b0;
        end
        if (cfg_bvalid && cfg_bready) begin
          if (!(cfg_address_done && cfg_data_done)) begin
            fail($sformatf("cfg write %h: B before its address and data", cfg_request_addr));
          end
          cfg_error = cfg_bresp !== 2'b00;
          if (cfg_bresp === 2'b10 && cfg_core_overlap()) begin
            $display("cycle %0d: cfg write %h answered with SLVERR in a core reset", cycle, cfg_request_addr);
          end else if (cfg_bresp !== 2'b00) begin
            fail($sformatf("cfg write %h: bresp %0d", cfg_request_addr, cfg_bresp));
          end
          if (trace) $display("cycle %0d: cfg write %h %h done", cycle, cfg_request_addr, cfg_request_data);
          cfg_finish(1'b0);
        end else if (++cfg_waited > 2000) begin
          fail($sformatf("cfg write %h not answered", cfg_request_addr));
          cfg_finish(1'b1);
          cfg_timeout = 1'b1;
        end
      end else if (cfg_active) begin
        if (cfg_arvalid && cfg_arready) begin
          cfg_mark_accepted();
          cfg_arvalid <= 1'b0;
          if (trace) $display("cycle %0d: cfg AR %h accepted", cycle, cfg_request_addr);
        end
        if (cfg_rvalid && cfg_rready) begin
          cfg_error = cfg_rresp !== 2'b00;
          if (cfg_rresp === 2'b10 && cfg_core_overlap()) begin
            $display("cycle %0d: cfg read %h answered with SLVERR in a core reset", cycle, cfg_request_addr);
          end else if (cfg_rresp !== 2'b00) begin
            fail($sformatf("cfg read %h: rresp %0d", cfg_request_addr, cfg_rresp));
          end
          if (cfg_error && cfg_rdata !== '0) begin
            fail($sformatf("cfg read %h: error response carries data %h", cfg_request_addr, cfg_rdata));
          end
          cfg_result = cfg_rdata;
          if (!cfg_error) note_control_read();
          if (trace) $display("cycle %0d: cfg read %h %h done", cycle, cfg_request_addr, cfg_rdata);
          cfg_finish(1'b0);
        end else if (++cfg_waited > 2000) begin
          fail($sformatf("cfg read %h not answered", cfg_request_addr));
          cfg_finish(1'b1);
          cfg_timeout = 1'b1;
        end
      end else if (cfg_requests != cfg_completions) begin
        cfg_active = 1'b1;
        cfg_error = 1'b0;
        cfg_accepted = -1;
        cfg_address_done = 1'b0;
        cfg_data_done = 1'b0;
        cfg_waited = 0;
        if (cfg_request_write) begin
          cfg_awaddr <= cfg_request_addr;
          cfg_awvalid <= 1'b1;
          cfg_wdata <= cfg_request_data;
          cfg_wstrb <= cfg_request_strb;
          cfg_wvalid <= 1'b1;
          cfg_bready <= 1'b1;
        end else begin
          cfg_araddr <= cfg_request_addr;
          cfg_arvalid <= 1'b1;
          cfg_rready <= 1'b1;
        end
      end
    end
  end

  // Check that every control transfer is answered once
  // The master holds bready and rready high only while it waits for that response, so a valid seen with them
  // low is a response that no transfer asked for.
  always @(posedge clk) begin
    if (ctl_edge && !in_ctl_reset()) begin
      if (cfg_bvalid === 1'b1 && !cfg_bready && !cfg_stray_b) begin
        fail($sformatf("cfg B response with no write waiting (bresp %0d)", cfg_bresp));
      end
      if (cfg_rvalid === 1'b1 && !cfg_rready && !cfg_stray_r) begin
        fail($sformatf("cfg R response with no read waiting (rresp %0d)", cfg_rresp));
      end
      cfg_stray_b = cfg_bvalid === 1'b1 && !cfg_bready;
      cfg_stray_r = cfg_rvalid === 1'b1 && !cfg_rready;
    end
  end

  task automatic cfg_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, output logic [31:0] result, output logic cut);
    cfg_request_write = write;
    cfg_request_addr = addr;
    cfg_request_data = data;
    cfg_request_strb = strb;
    cfg_requests++;
    while (cfg_completions != cfg_requests) @(posedge clk);
    result = cfg_result;
    cut = cfg_cut;
  endtask

  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input logic may_cut);
    logic [31:0] result;
    logic        cut;
    cfg_transfer(1'b1, addr, data, strb, result, cut);
    if (cut && !may_cut && !cfg_timeout) fail($sformatf("cfg write %h cut by a reset", addr));
  endtask

  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] data, output logic cut);
    cfg_transfer(1'b0, addr, '0, '0, data, cut);
  endtask

  // Reset sequencing
  // A reset starts at the next edge (the next control edge if the control reset is in it), so that every
  // driver sees the same window whatever order the processes run in.
  task automatic apply_reset(input logic core, input logic control, input int length);
    longint start;
    start = (control && ctl_edge) ? cycle + 2 : cycle + 1;
    if (core) begin
      core_reset_start = start;
      core_release = start + longint'(length);
      $display("cycle %0d: core reset for %0d cycles", start, length);
    end
    if (control) begin
      ctl_reset_start = start;
      ctl_release = start + longint'(length);
      $display("cycle %0d: control reset for %0d cycles", start, length);
    end
    while (cycle < start) @(posedge clk);
    if (core) begin
      abandon_noc();
      ar_cycle.delete();
      entry_cycle.delete();
    end
  endtask

  always @(posedge clk) begin
    core_rst_n <= !in_core_reset();
    ctl_rst_n <= !in_ctl_reset();
  end

  // Macro activity in idle cycles
  // A cycle is idle when, at both of its edges, no NoC request is accepted and unanswered (a write from its AW or its
  // first W beat, whichever comes first), no control write is accepted and waiting for its B, and no region
  // initialisation is running. The counts are read at the falling edge, after the models have counted the rising one.
  localparam int IDLE_HOLD = 200;
  localparam int MACRO_PORTS = 33;

  logic   busy_before = 1'b1;
  logic   idle_reported = 1'b0;
  int     idle_run = 0;
  int     idle_stretches = 0;
  int     short_stretches = 0;
  longint idle_cycles = 0;
  longint activity_seen = 0;
  longint activity_before [$];

  // Take a core reset as busy until its ports may come out of it, RESET_MARGIN cycles after its release.
  function automatic logic engine_busy();
    return (cycle >= core_reset_start && cycle < core_release + RESET_MARGIN) || r_expect.size() != 0 ||
           b_expect.size() != 0 || w_started > aw_accepted || cfg_write_waiting() || init_running.size() != 0;
  endfunction

  always @(negedge clk) begin
    logic accessed;
    logic busy;
    accessed = mee_macro_activity::total_cycles != activity_seen;
    busy = engine_busy();
    if (!busy && !busy_before) begin
      if (idle_run == 0) idle_reported = 1'b0;
      idle_run++;
      idle_cycles++;
      if (accessed && !idle_reported) begin
        for (int i = 0; i < mee_macro_activity::port_names.size(); i++) begin
          if (i >= activity_before.size() || mee_macro_activity::enabled_cycles[i] != activity_before[i]) begin
            fail($sformatf("macro %s enabled in an idle cycle, %0d cycles into the idle stretch",
                           mee_macro_activity::port_names[i], idle_run));
          end
        end
        idle_reported = 1'b1;
      end
    end else if (idle_run > 0) begin
      idle_stretches++;
      if (idle_run < 400) short_stretches++;
      idle_run = 0;
    end
    busy_before = busy;
    if (accessed) begin
      activity_seen = mee_macro_activity::total_cycles;
      activity_before = mee_macro_activity::enabled_cycles;
    end
  end

  // Hold the engine idle at the end of a run, and check that every macro port was counted.
  task automatic check_idle_end();
    longint limit;
    limit = cycle + 20000;
    while (idle_run < IDLE_HOLD && cycle < limit) @(posedge clk);
    if (idle_run < IDLE_HOLD) begin
      fail($sformatf("engine not idle for %0d cycles at the end of the run", IDLE_HOLD));
    end
    if (mee_macro_activity::port_names.size() != MACRO_PORTS) begin
      fail($sformatf("%0d macro ports counted, expected %0d", mee_macro_activity::port_names.size(), MACRO_PORTS));
    end
    for (int i = 0; i < mee_macro_activity::port_names.size(); i++) begin
      if (mee_macro_activity::enabled_cycles[i] == 0) begin
        fail($sformatf("macro %s never enabled in the run, so its idle cycles prove nothing",
                       mee_macro_activity::port_names[i]));
      end
    end
    $display("idle check: %0d idle cycles in %0d stretches, %0d of them shorter than 400 cycles", idle_cycles,
             idle_stretches + 1, short_stretches);
  endtask

  // Script
  // A script word is 640 bits: [639:632] command, [631:624] flags, [623:616] AXI ID, [615:576] address,
  // [575:544] and [543:512] two arguments, [511:0] a line of data. For a NoC request the first argument
  // holds the key ID [5:0], length [13:6], size [16:14], burst [18:17] and expected response [20:19], and
  // the second holds one beat's strobes [15:0] and that beat's number [23:16].
  logic [639:0] script [0:SCRIPT_WORDS-1];
  longint       watchdog_cycles = 200000;
  longint       saved_register [int];

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("watchdog: %0d cycles, command %0d, reads %0d/%0d, writes %0d/%0d", cycle, command_index,
               reads_done, reads_issued, writes_done, writes_issued);
      $display("BENCH FAIL");
      $finish;
    end
    if ((reads_done != reads_issued || writes_done != writes_issued) && !in_core_reset() &&
        cycle - last_response > 20000 && cycle - core_release > 20000) begin
      if (r_expect.size() > 0) $display("oldest read: command %0d addr %h id %h", r_expect[0].index,
                                        r_expect[0].addr, r_expect[0].id);
      if (b_expect.size() > 0) $display("oldest write: command %0d addr %h id %h", b_expect[0].index,
                                        b_expect[0].addr, b_expect[0].id);
      $display("no NoC response for 20000 cycles, reads %0d/%0d, writes %0d/%0d", reads_done, reads_issued,
               writes_done, writes_issued);
      $display("NoC arvalid %b arready %b awvalid %b awready %b wvalid %b wready %b rvalid %b bvalid %b",
               noc_arvalid, noc_arready, noc_awvalid, noc_awready, noc_wvalid, noc_wready, noc_rvalid, noc_bvalid);
      $display("d2d arvalid %b awvalid %b wvalid %b rready %b bready %b, %0d reads and %0d writes held by memory",
               d2d_arvalid, d2d_awvalid, d2d_wvalid, d2d_rready, d2d_bready, read_bursts.size(), responses.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic drain();
    while (reads_done != reads_issued || writes_done != writes_issued) @(posedge clk);
  endtask

  function automatic request_t decode_request(input logic [639:0] word);
    request_t request;
    request.flags = word[631:624];
    request.id = word[623:616];
    request.addr = word[615:576];
    request.key = word[549:544];
    request.len = word[557:550];
    request.size = word[560:558];
    request.burst = word[562:561];
    request.resp = word[564:563];
    request.bad_beat = word[535:528];
    request.bad_strb = word[527:512];
    request.index = 32'(command_index);
    request.hold_writes = '0;
    request.hold_delay = '0;
    request.hold_line = '0;
    request.alternative = '0;
    request.data = word[511:0];
    return request;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  task automatic print_text(input logic [511:0] text);
    string message;
    message = "";
    for (int i = 63; i >= 0; i--) begin
      if (text[8 * i +: 8] != 8'h00) message = {message, $sformatf("%c", text[8 * i +: 8])};
    end
    $display("cycle %0d: %s", cycle, message);
  endtask

  task automatic run_command(input logic [639:0] word);
    logic [7:0]  op;
    logic [7:0]  flags;
    logic [39:0] addr;
    logic [31:0] arg0;
    logic [31:0] arg1;
    logic [31:0] value;
    logic        cut;
    request_t    request;
    op = word[639:632];
    flags = word[631:624];
    addr = word[615:576];
    arg0 = word[575:544];
    arg1 = word[543:512];
    case (op)
      OP_PRINT: print_text(word[511:0]);

      OP_WAIT: begin
        int count;
        count = flags[0] ? int'($urandom % (arg0 + 1)) : int'(arg0);
        repeat (count) @(posedge clk);
      end

      OP_DRAIN: drain();

      OP_WAIT_LINE: while (line_busy.exists(addr[39:6])) @(posedge clk);

      OP_NOC_MODE: begin
        noc_random_gaps = arg0[0];
        noc_w_early = arg0[1];
        noc_random_ready = arg0[2];
        noc_ar_gap = int'(arg0[15:8]);
      end

      // W is taken in a share of the cycles (percent, 0 for the usual pattern), or held after one beat of every
      // data line.
      OP_MEM_MODE: begin
        mem_reorder = arg0[0];
        mem_random_ready = arg0[1];
        mem_w_percent = int'(arg0[15:8]);
        mem_w_stall_beat = int'(arg0[23:16]);
        mem_w_stall_cycles = int'(arg0[31:24]);
        mem_read_min = int'(arg1[15:0]);
        mem_read_max = int'(arg1[31:16]);
        mem_write_min = int'(word[15:0]);
        mem_write_max = int'(word[31:16]);
      end

      OP_WATCHDOG: watchdog_cycles = cycle + longint'(arg0);

      OP_OUTSTANDING: begin
        if (reads_issued - reads_done + writes_issued - writes_done != int'(arg0)) begin
          fail($sformatf("%0d requests outstanding, expected %0d", reads_issued - reads_done + writes_issued -
                         writes_done, arg0));
        end
      end

      // compare the accepted and unanswered requests
      OP_ACCEPTED: begin
        if (r_expect.size() + b_expect.size() != int'(arg0)) begin
          fail($sformatf("%0d requests accepted and unanswered, expected %0d", r_expect.size() + b_expect.size(),
                         arg0));
        end
      end

      OP_CFG_WRITE: cfg_write(addr[11:0], arg0, arg1[3:0], flags[0]);

      // A write that a core reset overlapped leaves the reset value, and one that a control reset cut off
      // leaves either value.
      OP_CFG_READ: begin
        logic [31:0] expected;
        logic        either;
        expected = arg0;
        either = flags[C_ALTERNATIVE];
        if (flags[C_AFTER_WRITE]) begin
          either = cfg_write_cut;
          if (!cfg_write_cut && !(cfg_write_done && cfg_write_answered > core_release)) expected = word[31:0];
        end
        cfg_read(addr[11:0], value, cut);
        if (cut) begin
          if (!flags[C_MAY_CUT] && !cfg_timeout) fail($sformatf("cfg read %h cut by a reset", addr[11:0]));
        end else if (!cfg_error && (value & arg1) !== (expected & arg1) &&
                     !(either && (value & arg1) === (word[31:0] & arg1))) begin
          fail($sformatf("cfg read %h: %h, expected %h under mask %h", addr[11:0], value, expected, arg1));
        end
      end

      OP_CFG_POLL: begin
        int polls;
        polls = 0;
        do begin
          cfg_read(addr[11:0], value, cut);
          polls++;
          if (polls > int'(word[31:0])) begin
            fail($sformatf("cfg poll %h: %h, waiting for %h under mask %h", addr[11:0], value, arg0, arg1));
            break;
          end
        end while ((value & arg1) !== (arg0 & arg1));
      end

      OP_CFG_LATENCY: begin
        cfg_read(12'h014, value, cut);
        $display("cycle %0d: keystream latency %0d at the ports, LATENCY register %0d", cycle, last_latency,
                 value[7:0]);
        if (last_latency < 0 || int'(value[7:0]) != last_latency) begin
          fail($sformatf("LATENCY %0d, measured %0d", value[7:0], last_latency));
        end
        if (arg0 != 0 && value[7:0] > arg0) fail($sformatf("LATENCY %0d, bound %0d", value[7:0], arg0));
      end

      OP_CFG_SAVE: begin
        cfg_read(addr[11:0], value, cut);
        saved_register[int'(arg0)] = longint'(value);
      end

      OP_CFG_DELTA: begin
        cfg_read(addr[11:0], value, cut);
        if (value - 32'(saved_register[int'(arg0)]) !== arg1) begin
          fail($sformatf("cfg %h advanced by %0d, expected %0d", addr[11:0],
                         value - 32'(saved_register[int'(arg0)]), arg1));
        end
      end

      OP_NOC_WRITE: begin
        request = decode_request(word);
        if (request.flags[F_SHADOW]) begin
          request.data = random_line();
          if (request.resp == 2'b00) shadow[request.addr[39:6]] = request.data;
        end
        if (request.flags[F_NO_D2D]) no_d2d[request.addr[39:6]] = 1;
        line_busy[request.addr[39:6]] = line_busy.exists(request.addr[39:6]) ? line_busy[request.addr[39:6]] + 1 : 1;
        if (reads_done == reads_issued && writes_done == writes_issued) last_response = cycle;
        writes_issued++;
        aw_queue.push_back(request);
      end

      OP_OLD_LINE: old_line = word[511:0];

      // Count a held read's writes from now, and let a read flagged F_AFTER wait for every access to its line
      // that is already outstanding.
      OP_NOC_READ: begin
        request = decode_request(word);
        // Test for the entry before reading it, because Verilator evaluates both arms of a wide ?: and the
        // read would create the entry with a random default in a run from a random start.
        if (request.flags[F_SHADOW]) begin
          request.data = '0;
          if (shadow.exists(request.addr[39:6])) request.data = shadow[request.addr[39:6]];
        end
        if (request.flags[F_HOLD]) begin
          request.hold_writes = 32'(w_bursts) + 32'(arg1[7:0]);
          request.hold_delay = arg1[23:8];
        end
        if (request.flags[F_AFTER]) begin
          request.hold_line = 32'((line_done.exists(request.addr[39:6]) ? line_done[request.addr[39:6]] : 0) +
                                  (line_busy.exists(request.addr[39:6]) ? line_busy[request.addr[39:6]] : 0));
        end
        if (request.flags[F_EITHER]) request.alternative = old_line;
        if (request.flags[F_NO_D2D]) no_d2d[request.addr[39:6]] = 1;
        line_busy[request.addr[39:6]] = line_busy.exists(request.addr[39:6]) ? line_busy[request.addr[39:6]] + 1 : 1;
        if (reads_done == reads_issued && writes_done == writes_issued) last_response = cycle;
        reads_issued++;
        ar_queue.push_back(request);
      end

      OP_MEM_FLIP: begin
        memory[addr[39:4]] = memory_beat(addr) ^ (128'd1 << arg0[6:0]);
        $display("cycle %0d: memory bit %0d flipped at %h", cycle, arg0[6:0], addr);
      end

      OP_MEM_SAVE: begin
        saved_addr[int'(arg0)] = addr;
        saved_count[int'(arg0)] = int'(arg1);
        for (int j = 0; j < int'(arg1); j++) saved_beats[16 * int'(arg0) + j] = memory_beat(addr + 40'(16 * j));
      end

      OP_MEM_RESTORE: begin
        for (int j = 0; j < saved_count[int'(arg0)]; j++) begin
          memory[saved_addr[int'(arg0)][39:4] + 36'(j)] = saved_beats[16 * int'(arg0) + j];
        end
        $display("cycle %0d: memory at %h replayed", cycle, saved_addr[int'(arg0)]);
      end

      OP_MEM_CHECK: begin
        if (memory_beat(addr) !== word[127:0]) begin
          fail($sformatf("memory at %h: %h, expected %h", addr, memory_beat(addr), word[127:0]));
        end
      end

      OP_MEM_ERROR: begin
        error_addr.push_back(addr);
        error_channel.push_back(arg0[0]);
        error_count.push_back(int'(arg1));
      end

      // Hold the next data read of a line or of a d2d ID in memory, or release every held read.
      OP_MEM_HOLD: begin
        case (arg0[1:0])
          2'd1: hold_lines[addr[39:6]] = 1;
          2'd2: hold_ids[word[623:616]] = 1;
          default: begin
            hold_lines.delete();
            hold_ids.delete();
            hold_release = 1'b1;
            $display("cycle %0d: held d2d reads released", cycle);
          end
        endcase
      end

      OP_RESET: begin
        if (flags[0]) begin
          resets_scheduled++;
          fork
            begin
              repeat (int'(word[31:0])) @(posedge clk);
              apply_reset(arg0[0], arg0[1], int'(arg1));
              resets_scheduled--;
            end
          join_none
        end else begin
          apply_reset(arg0[0], arg0[1], int'(arg1));
        end
      end

      OP_WAIT_RESET: begin
        while (resets_scheduled > 0 || in_core_reset() || in_ctl_reset() || cycle < core_release ||
               cycle < ctl_release) begin
          @(posedge clk);
        end
      end

      // The interface gives no bound for the interrupt latency, so allow a few control cycles.
      OP_IRQ: begin
        repeat (12) @(posedge clk);
        if (irq !== arg0[0]) fail($sformatf("irq %b, expected %b", irq, arg0[0]));
      end

      OP_MARK: begin
        case (arg0)
          1: begin
            window_open = 1'b1;
            window_start = cycle;
            window_lines = 0;
            latency_sum = 0;
            latency_count = 0;
          end
          2: begin
            window_open = 1'b0;
            if (window_lines > 0) begin
              $display("FIGURE cycles_per_line %0.2f", real'(window_last - window_start) / real'(window_lines));
            end else begin
              fail("no line completed in the measured window");
            end
            if (latency_count > 0) begin
              $display("FIGURE keystream_cycles_loaded %0.2f", real'(latency_sum) / real'(latency_count));
            end else begin
              fail("no read latency sampled in the measured window");
            end
          end
          3: begin
            if (latency_max > 0) $display("FIGURE keystream_cycles %0d", latency_max);
            else fail("no read latency measured");
          end
          4: latency_max = 0;
          5: begin
            write_wait_bound = longint'(arg1);
            write_wait_max = 0;
            write_waits = 0;
          end
          6: begin
            $display("cycle %0d: largest wait from AW to B %0d cycles over %0d writes, bound %0d", cycle,
                     write_wait_max, write_waits, write_wait_bound);
            if (write_waits == 0) fail("no write answered while the wait bound was set");
            write_wait_bound = 0;
          end
          default: ;
        endcase
      end

      default: fail($sformatf("unknown script command %h", op));
    endcase
  endtask

  // Run the script named by +test
  initial begin
    string test;
    string path;
    logic [31:0] seed;
    logic [639:0] word;
    if (!$value$plusargs("test=%s", test)) test = "basic";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    path = {"tests/cases/", test, ".hex"};
    for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = '1;
    $readmemh(path, script);
    $display("running %s", path);
    repeat (2) @(posedge clk);
    command_index = 0;
    forever begin
      word = script[command_index];
      if (word === '1 || word[639:632] == OP_END) begin
        drain();
        repeat (20) @(posedge clk);
        check_idle_end();
        if (word === '1) fail("script ended without an end command");
        $display("%0d commands, %0d reads, %0d writes, %0d d2d reads, %0d d2d writes, %0d cycles", command_index,
                 reads_issued, writes_issued, d2d_reads, d2d_writes, cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
      end
      run_command(word);
      command_index++;
    end
  end

endmodule
