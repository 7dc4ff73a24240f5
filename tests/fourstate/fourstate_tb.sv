// Four-state reset testbench
module fourstate_tb;

  localparam int RESET_CYCLES   = 8;
  localparam int CORE_SETTLE    = 4;
  localparam int CONTROL_SETTLE = 6;
  localparam int HOLD_START     = 3;
  localparam int CONTROL_HOLD   = 4;
  localparam int IDLE_CYCLES    = 300;
  localparam int TAIL_CYCLES    = 50;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int CHECKS         = 64;

  logic         clk = 1'b0;
  logic         ctl_clk_en = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic [7:0]   noc_awid = '0;
  logic [39:0]  noc_awaddr = '0;
  logic [7:0]   noc_awlen = '0;
  logic [2:0]   noc_awsize = '0;
  logic [1:0]   noc_awburst = '0;
  logic [5:0]   noc_awuser = '0;
  logic         noc_awvalid = 1'b0;
  logic         noc_awready;
  logic [127:0] noc_wdata = '0;
  logic [15:0]  noc_wstrb = '0;
  logic         noc_wlast = 1'b0;
  logic         noc_wvalid = 1'b0;
  logic         noc_wready;
  logic [7:0]   noc_bid;
  logic [1:0]   noc_bresp;
  logic         noc_bvalid;
  logic         noc_bready = 1'b1;
  logic [7:0]   noc_arid = '0;
  logic [39:0]  noc_araddr = '0;
  logic [7:0]   noc_arlen = '0;
  logic [2:0]   noc_arsize = '0;
  logic [1:0]   noc_arburst = '0;
  logic [5:0]   noc_aruser = '0;
  logic         noc_arvalid = 1'b0;
  logic         noc_arready;
  logic [7:0]   noc_rid;
  logic [127:0] noc_rdata;
  logic [1:0]   noc_rresp;
  logic         noc_rlast;
  logic         noc_rvalid;
  logic         noc_rready = 1'b1;

  logic [7:0]   d2d_awid;
  logic [39:0]  d2d_awaddr;
  logic [7:0]   d2d_awlen;
  logic [2:0]   d2d_awsize;
  logic [1:0]   d2d_awburst;
  logic         d2d_awvalid;
  logic         d2d_awready = 1'b1;
  logic [127:0] d2d_wdata;
  logic [15:0]  d2d_wstrb;
  logic         d2d_wlast;
  logic         d2d_wvalid;
  logic         d2d_wready = 1'b1;
  logic [7:0]   d2d_bid = '0;
  logic [1:0]   d2d_bresp = '0;
  logic         d2d_bvalid = 1'b0;
  logic         d2d_bready;
  logic [7:0]   d2d_arid;
  logic [39:0]  d2d_araddr;
  logic [7:0]   d2d_arlen;
  logic [2:0]   d2d_arsize;
  logic [1:0]   d2d_arburst;
  logic         d2d_arvalid;
  logic         d2d_arready = 1'b1;
  logic [7:0]   d2d_rid = '0;
  logic [127:0] d2d_rdata = '0;
  logic [1:0]   d2d_rresp = '0;
  logic         d2d_rlast = 1'b0;
  logic         d2d_rvalid = 1'b0;
  logic         d2d_rready;

  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b1;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;

  mee dut (.*);

  // Clock and control phase
  // Toggle ctl_clk_en while clk is still high. The gate latch is closed then, and every negedge process sees
  // the phase of the coming edge.
  int cycle = 0;
  int control_high_edge = 0;

  initial begin
    forever begin
      #455;
      cycle = cycle + 1;
      if (ctl_clk_en && ctl_rst_n && control_high_edge == 0) begin
        control_high_edge = cycle;
      end
      clk = 1'b1;
      #454;
      ctl_clk_en = ~ctl_clk_en;
      clk = 1'b0;
    end
  end

  // Check bookkeeping
  string check_name [CHECKS];
  int    check_samples [CHECKS];
  int    check_failures [CHECKS];
  int    check_first [CHECKS];
  int    check_count = 0;
  int    passed = 0;
  int    failed = 0;
  int    skipped = 0;

  function automatic logic unknown(input logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic logic not_low(input logic value);
    return value !== 1'b0;
  endfunction

  task automatic observe(input int index, input string name, input logic active, input logic bad);
    if (index >= check_count) begin
      check_count = index + 1;
    end
    check_name[index] = name;
    if (active) begin
      check_samples[index]++;
      if (bad) begin
        if (check_failures[index] == 0) begin
          check_first[index] = cycle;
          $display("cycle %0d: FAIL %s", cycle, name);
        end
        check_failures[index]++;
      end
    end
  endtask

  task automatic expect_true(input string name, input logic condition);
    if (condition === 1'b1) begin
      passed++;
      $display("cycle %0d: PASS %s", cycle, name);
    end else begin
      failed++;
      $display("cycle %0d: FAIL %s", cycle, name);
    end
  endtask

  // Output checks
  // Ready and valid outputs must be low from two cycles after the first low sample of each reset until it is
  // released. The first ctl_clk edge can be an X edge from the gate latch, so the control reset counts from the
  // edge at cycle 2. From the end of each reset pipeline on, every control output must be 0 or 1.
  logic hold;
  logic control_hold;
  logic defined;
  logic control_defined;

  always @(negedge clk) begin
    hold = cycle >= HOLD_START && cycle <= RESET_CYCLES;
    control_hold = cycle >= CONTROL_HOLD && cycle <= RESET_CYCLES;
    defined = cycle >= RESET_CYCLES + 1 + CORE_SETTLE;
    control_defined = control_high_edge != 0 && cycle >= control_high_edge + CONTROL_SETTLE;

    observe(0, "noc_awready low in reset", hold, not_low(noc_awready));
    observe(1, "noc_wready low in reset", hold, not_low(noc_wready));
    observe(2, "noc_bvalid low in reset", hold, not_low(noc_bvalid));
    observe(3, "noc_arready low in reset", hold, not_low(noc_arready));
    observe(4, "noc_rvalid low in reset", hold, not_low(noc_rvalid));
    observe(5, "d2d_awvalid low in reset", hold, not_low(d2d_awvalid));
    observe(6, "d2d_wvalid low in reset", hold, not_low(d2d_wvalid));
    observe(7, "d2d_bready low in reset", hold, not_low(d2d_bready));
    observe(8, "d2d_arvalid low in reset", hold, not_low(d2d_arvalid));
    observe(9, "d2d_rready low in reset", hold, not_low(d2d_rready));
    observe(10, "cfg_awready low in reset", hold, not_low(cfg_awready));
    observe(11, "cfg_wready low in reset", hold, not_low(cfg_wready));
    observe(12, "cfg_arready low in reset", hold, not_low(cfg_arready));
    observe(13, "cfg_bvalid low in reset", control_hold, not_low(cfg_bvalid));
    observe(14, "cfg_rvalid low in reset", control_hold, not_low(cfg_rvalid));
    observe(15, "irq low in reset", hold, not_low(irq));
    observe(16, "scan_out defined in reset", hold, unknown(scan_out));

    observe(17, "noc_awready defined", defined, unknown(noc_awready));
    observe(18, "noc_wready defined", defined, unknown(noc_wready));
    observe(19, "noc_bvalid defined", defined, unknown(noc_bvalid));
    observe(20, "noc_arready defined", defined, unknown(noc_arready));
    observe(21, "noc_rvalid defined", defined, unknown(noc_rvalid));
    observe(22, "d2d_awvalid defined", defined, unknown(d2d_awvalid));
    observe(23, "d2d_wvalid defined", defined, unknown(d2d_wvalid));
    observe(24, "d2d_bready defined", defined, unknown(d2d_bready));
    observe(25, "d2d_arvalid defined", defined, unknown(d2d_arvalid));
    observe(26, "d2d_rready defined", defined, unknown(d2d_rready));
    observe(27, "cfg_awready defined", control_defined, unknown(cfg_awready));
    observe(28, "cfg_wready defined", control_defined, unknown(cfg_wready));
    observe(29, "cfg_bvalid defined", control_defined, unknown(cfg_bvalid));
    observe(30, "cfg_arready defined", control_defined, unknown(cfg_arready));
    observe(31, "cfg_rvalid defined", control_defined, unknown(cfg_rvalid));
    observe(32, "irq defined", defined, unknown(irq));
    observe(33, "scan_out defined", defined, unknown(scan_out));

    observe(34, "noc_bid defined with bvalid", defined && noc_bvalid === 1'b1, unknown(noc_bid));
    observe(35, "noc_bresp defined with bvalid", defined && noc_bvalid === 1'b1, unknown(noc_bresp));
    observe(36, "noc_rid defined with rvalid", defined && noc_rvalid === 1'b1, unknown(noc_rid));
    observe(37, "noc_rresp defined with rvalid", defined && noc_rvalid === 1'b1, unknown(noc_rresp));
    observe(38, "noc_rlast defined with rvalid", defined && noc_rvalid === 1'b1, unknown(noc_rlast));
    observe(39, "d2d_awid defined with awvalid", defined && d2d_awvalid === 1'b1, unknown(d2d_awid));
    observe(40, "d2d_wlast defined with wvalid", defined && d2d_wvalid === 1'b1, unknown(d2d_wlast));
    observe(41, "d2d_arid defined with arvalid", defined && d2d_arvalid === 1'b1, unknown(d2d_arid));
    observe(42, "cfg_bresp defined with bvalid", control_defined && cfg_bvalid === 1'b1, unknown(cfg_bresp));
    observe(43, "cfg_rresp defined with rvalid", control_defined && cfg_rvalid === 1'b1, unknown(cfg_rresp));
  end

  // Control port master
  // Inputs change at negedges only, and a handshake is taken when valid and ready are both seen high at the
  // negedge before a ctl_clk edge.
  task automatic wait_control_phase();
    do begin
      @(negedge clk);
    end while (ctl_clk_en !== 1'b1);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output logic answered);
    int start;
    start = cycle;
    answered = 1'b0;
    wait_control_phase();
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    while (cfg_arready !== 1'b1 && cycle < start + TIMEOUT_CYCLES) begin
      wait_control_phase();
    end
    @(negedge clk);
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    while (cfg_rvalid !== 1'b1 && cycle < start + TIMEOUT_CYCLES) begin
      wait_control_phase();
    end
    answered = cfg_rvalid === 1'b1;
    data = cfg_rdata;
    response = cfg_rresp;
    @(negedge clk);
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output logic answered);
    int   start;
    logic address_done;
    logic data_done;
    logic address_take;
    logic data_take;
    start = cycle;
    answered = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    wait_control_phase();
    cfg_awaddr = address;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    cfg_wvalid = 1'b1;
    while (!(address_done && data_done) && cycle < start + TIMEOUT_CYCLES) begin
      address_take = cfg_awvalid && cfg_awready === 1'b1;
      data_take = cfg_wvalid && cfg_wready === 1'b1;
      @(negedge clk);
      if (address_take) begin
        cfg_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_take) begin
        cfg_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (!(address_done && data_done)) begin
        wait_control_phase();
      end
    end
    cfg_awaddr = '0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    while (cfg_bvalid !== 1'b1 && cycle < start + TIMEOUT_CYCLES) begin
      wait_control_phase();
    end
    answered = cfg_bvalid === 1'b1;
    response = cfg_bresp;
    @(negedge clk);
  endtask

  // NoC master
  task automatic noc_read(input logic [7:0] id, input logic [39:0] address, output int beats,
                          output logic good_beats, output logic last_good);
    int start;
    start = cycle;
    beats = 0;
    good_beats = 1'b1;
    last_good = 1'b0;
    @(negedge clk);
    noc_arid = id;
    noc_araddr = address;
    noc_arlen = 8'd3;
    noc_arsize = 3'd4;
    noc_arburst = 2'd1;
    noc_aruser = 6'd1;
    noc_arvalid = 1'b1;
    while (noc_arready !== 1'b1 && cycle < start + TIMEOUT_CYCLES) begin
      @(negedge clk);
    end
    @(negedge clk);
    noc_arvalid = 1'b0;
    while (!last_good && cycle < start + TIMEOUT_CYCLES) begin
      if (noc_rvalid === 1'b1) begin
        beats++;
        if (noc_rid !== id || noc_rresp !== 2'b10 || noc_rdata !== '0 || noc_rlast !== (beats == 4)) begin
          good_beats = 1'b0;
        end
        last_good = noc_rlast === 1'b1;
      end
      @(negedge clk);
    end
  endtask

  task automatic noc_write(input logic [7:0] id, input logic [39:0] address, output logic [1:0] response,
                           output logic [7:0] response_id, output logic answered);
    int   start;
    int   beat;
    logic address_done;
    logic address_take;
    logic data_take;
    start = cycle;
    beat = 0;
    address_done = 1'b0;
    answered = 1'b0;
    @(negedge clk);
    noc_awid = id;
    noc_awaddr = address;
    noc_awlen = 8'd3;
    noc_awsize = 3'd4;
    noc_awburst = 2'd1;
    noc_awuser = 6'd1;
    noc_awvalid = 1'b1;
    noc_wdata = {4{32'h0f0f0f0f}};
    noc_wstrb = 16'hffff;
    noc_wlast = 1'b0;
    noc_wvalid = 1'b1;
    while (!(address_done && beat == 4) && cycle < start + TIMEOUT_CYCLES) begin
      address_take = noc_awvalid && noc_awready === 1'b1;
      data_take = noc_wvalid && noc_wready === 1'b1;
      @(negedge clk);
      if (address_take) begin
        noc_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_take) begin
        beat++;
        noc_wlast = beat == 3;
        noc_wvalid = beat < 4;
      end
    end
    noc_wstrb = '0;
    noc_wdata = '0;
    while (noc_bvalid !== 1'b1 && cycle < start + TIMEOUT_CYCLES) begin
      @(negedge clk);
    end
    answered = noc_bvalid === 1'b1;
    response = noc_bresp;
    response_id = noc_bid;
    @(negedge clk);
  endtask

  // Sequence
  logic [31:0] read_data;
  logic [1:0]  response;
  logic [7:0]  response_id;
  logic        answered;
  int          beats;
  logic        good_beats;
  logic        last_good;

  initial begin
    $display("fourstate: both resets low for %0d cycles, every flop and memory starting at X", RESET_CYCLES);
    while (cycle < RESET_CYCLES) @(negedge clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("cycle %0d: resets released", cycle);

    // Run idle
    while (cycle < IDLE_CYCLES) @(negedge clk);
    $display("cycle %0d: idle run done, control reset left at ctl_clk edge %0d", cycle, control_high_edge);

    // Read the block identifier
    cfg_read(12'h000, read_data, response, answered);
    $display("cycle %0d: cfg read ID returned %h, rresp %b", cycle, read_data, response);
    expect_true("cfg read of ID answered", answered);
    expect_true("cfg read of ID is OKAY", response === 2'b00);
    expect_true("cfg read of ID returns 0x4D454501", read_data === 32'h4d454501);

    // Enable every interrupt cause
    cfg_write(12'h010, 32'h000000ff, response, answered);
    $display("cycle %0d: cfg write IRQ_ENABLE returned bresp %b", cycle, response);
    expect_true("cfg write of IRQ_ENABLE answered OKAY", answered && response === 2'b00);

    cfg_read(12'h00c, read_data, response, answered);
    $display("cycle %0d: cfg read IRQ_STATUS returned %h, rresp %b", cycle, read_data, response);
    expect_true("cfg read of IRQ_STATUS returns 0", answered && response === 2'b00 && read_data === 32'h0);

    // Send NoC requests while CONTROL.ENABLE is 0
    noc_read(8'h5a, 40'h00_0000_1000, beats, good_beats, last_good);
    $display("cycle %0d: NoC read returned %0d beats", cycle, beats);
    expect_true("NoC read with ENABLE 0 gets 4 zero SLVERR beats", beats == 4 && good_beats && last_good);

    noc_write(8'ha5, 40'h00_0000_2000, response, response_id, answered);
    $display("cycle %0d: NoC write returned bid %h, bresp %b", cycle, response_id, response);
    expect_true("NoC write with ENABLE 0 gets SLVERR", answered && response === 2'b10 && response_id === 8'ha5);

    // Run idle again
    repeat (TAIL_CYCLES) @(negedge clk);

    // Report
    for (int index = 0; index < check_count; index++) begin
      if (check_samples[index] == 0) begin
        skipped++;
        $display("SKIP %s: never sampled", check_name[index]);
      end else if (check_failures[index] != 0) begin
        failed++;
        $display("FAIL %s: %0d of %0d cycles bad, first at cycle %0d", check_name[index], check_failures[index],
                 check_samples[index], check_first[index]);
      end else begin
        passed++;
        $display("PASS %s: %0d cycles", check_name[index], check_samples[index]);
      end
    end
    $display("%0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    $finish(0);
  end

endmodule
