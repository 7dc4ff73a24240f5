// Scan shift testbench
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS       = 16;
  localparam int MARGIN       = 64;
  localparam int MAX_CYCLES   = 1 << 18;
  localparam int REPORT_EVERY = 256;

  logic                clk = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  // Hold every functional input idle, and the control clock phase low so that only scan_en opens the gates
  mee dut (
    .clk(clk),
    .ctl_clk_en(1'b0),
    .core_rst_n(1'b1),
    .ctl_rst_n(1'b1),
    .irq(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .noc_awid(8'd0),
    .noc_awaddr(40'd0),
    .noc_awlen(8'd0),
    .noc_awsize(3'd0),
    .noc_awburst(2'd0),
    .noc_awuser(6'd0),
    .noc_awvalid(1'b0),
    .noc_wdata(128'd0),
    .noc_wstrb(16'd0),
    .noc_wlast(1'b0),
    .noc_wvalid(1'b0),
    .noc_bready(1'b0),
    .noc_arid(8'd0),
    .noc_araddr(40'd0),
    .noc_arlen(8'd0),
    .noc_arsize(3'd0),
    .noc_arburst(2'd0),
    .noc_aruser(6'd0),
    .noc_arvalid(1'b0),
    .noc_rready(1'b0),
    .d2d_awready(1'b0),
    .d2d_wready(1'b0),
    .d2d_bid(8'd0),
    .d2d_bresp(2'd0),
    .d2d_bvalid(1'b0),
    .d2d_arready(1'b0),
    .d2d_rid(8'd0),
    .d2d_rdata(128'd0),
    .d2d_rresp(2'd0),
    .d2d_rlast(1'b0),
    .d2d_rvalid(1'b0),
    .cfg_awaddr(12'd0),
    .cfg_awvalid(1'b0),
    .cfg_wdata(32'd0),
    .cfg_wstrb(4'd0),
    .cfg_wvalid(1'b0),
    .cfg_bready(1'b0),
    .cfg_araddr(12'd0),
    .cfg_arvalid(1'b0),
    .cfg_rready(1'b0)
  );

  int                  length [CHAINS];
  logic                inverting [CHAINS];
  int                  compared [CHAINS];
  int                  mismatches [CHAINS];
  int                  unknowns [CHAINS];
  int                  first_error [CHAINS];
  logic [CHAINS-1:0]   pattern [MAX_CYCLES];

  string               table_path;
  int                  table_file;
  int                  chain;
  int                  chain_length;
  int                  chain_inverting;
  int                  rows;
  int                  longest;
  int                  pattern_length;
  int                  cycles;
  int                  seed;
  int                  state;
  int                  failed;
  logic                expected;
  logic                observed;

  initial begin
    // Read the traced chain lengths and inversions
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan: FAIL, no +chains= table given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $display("scan: FAIL, cannot open %s", table_path);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    rows = 0;
    while ($fscanf(table_file, "%d %d %d\n", chain, chain_length, chain_inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || length[chain] != 0 || chain_length <= 0) begin
        $display("scan: FAIL, bad table row %0d %0d %0d", chain, chain_length, chain_inverting);
        $finish;
      end
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
      rows++;
    end
    $fclose(table_file);
    if (rows != CHAINS) begin
      $display("scan: FAIL, the table holds %0d chains, expected %0d", rows, CHAINS);
      $finish;
    end

    // Draw a pattern longer than the longest chain
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = length[i] > longest ? length[i] : longest;
    end
    pattern_length = longest + MARGIN;
    cycles = pattern_length + longest;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL, %0d cycles exceed the pattern store", cycles);
      $finish;
    end
    state = seed;
    for (int n = 0; n < cycles; n++) begin
      pattern[n] = $random(state);
    end
    $display("scan: shift %0d bits into %0d chains, %0d cycles, seed %0d", pattern_length, CHAINS, cycles, seed);
    $fflush();

    for (int i = 0; i < CHAINS; i++) begin
      compared[i] = 0;
      mismatches[i] = 0;
      unknowns[i] = 0;
      first_error[i] = -1;
    end

    // Shift, comparing each scan_out just before the rising edge
    // Bit n of the pattern enters at edge n and reaches scan_out after edge n + length - 1, so it is seen in the
    // sample before edge n + length.
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= length[i] && n < length[i] + pattern_length) begin
          expected = pattern[n - length[i]][i] ^ inverting[i];
          observed = scan_out[i];
          compared[i]++;
          if (observed !== 1'b0 && observed !== 1'b1) begin
            unknowns[i]++;
          end
          if (observed !== expected) begin
            mismatches[i]++;
            if (first_error[i] < 0) begin
              first_error[i] = n;
            end
          end
        end
      end
      scan_in = pattern[n];
      #5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      if ((n + 1) % REPORT_EVERY == 0) begin
        $display("scan: cycle %0d of %0d", n + 1, cycles);
        $fflush();
      end
    end

    // Report each chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] != 0 || compared[i] != pattern_length) begin
        failed++;
        $display("scan: chain %0d length %0d inverting %0d compared %0d mismatches %0d unknown %0d FAIL (first at cycle %0d)",
                 i, length[i], inverting[i], compared[i], mismatches[i], unknowns[i], first_error[i]);
      end else begin
        $display("scan: chain %0d length %0d inverting %0d compared %0d mismatches %0d unknown %0d PASS",
                 i, length[i], inverting[i], compared[i], mismatches[i], unknowns[i]);
      end
    end
    $display("scan: %0d chains passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
