// Control register testbench
module mee_regs_tb;

  localparam int CLK_HALF = 5;

  logic         clk;
  logic         ctl_clk_en;
  logic         gate_enable;
  logic         ctl_clk;
  logic         core_rst_n;
  logic         rst_n;
  logic         ctl_rst_n;

  logic [11:0]  cfg_awaddr;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [11:0]  cfg_araddr;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic         irq;

  logic         ctl_enable;
  logic         ctl_quiesce;
  logic [223:0] region_base;
  logic [223:0] region_meta;
  logic [23:0]  region_levels;
  logic [7:0]   region_valid;
  logic [7:0]   region_ready;
  logic [511:0] region_root;
  logic         root_wr_valid;
  logic [2:0]   root_wr_region;
  logic [63:0]  root_wr_value;
  logic         init_valid;
  logic [2:0]   init_region;
  logic         init_accept;
  logic         init_done;
  logic         kw_valid;
  logic         kw_ready;
  logic [5:0]   kw_id;
  logic [255:0] kw_data;
  logic [63:0]  key_valid;
  logic         event_page_overflow;
  logic         event_node_overflow;
  logic         event_write_error;
  logic         event_meta_write_error;
  logic         event_reencrypt_fail;
  logic         event_fill_fail;
  logic         event_read_fail;
  logic         event_read;
  logic         event_write;
  logic         event_miss;
  logic [27:0]  overflow_page;
  logic         latency_valid;
  logic [7:0]   latency_value;
  logic         status_idle;
  logic         status_stall;
  logic         status_walker_busy;
  logic         status_init_busy;

  int errors = 0;

  // Clocks
  initial clk = 1'b0;
  always #CLK_HALF clk = ~clk;

  initial ctl_clk_en = 1'b0;
  always @(posedge clk) ctl_clk_en <= ~ctl_clk_en;

  // Model the clock gate: enable latched while clk is low
  always @(clk or ctl_clk_en) begin
    if (!clk) begin
      gate_enable = ctl_clk_en;
    end
  end

  assign ctl_clk = clk & gate_enable;

  // Core reset pipeline as in the top level
  mee_reset_pipe u_core_reset (
    .clk      (clk),
    .rst_in_n (core_rst_n),
    .rst_n    (rst_n)
  );

  mee_regs dut (.*);

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("regs: FAIL at %0t: %s", $time, message);
    end
  endtask

  // Check that ctl_clk samples clk-domain flops before they update
  logic [31:0] clk_count = 0;
  logic [31:0] ctl_sample = 0;
  int          ctl_edges = 0;

  always @(posedge clk) clk_count <= clk_count + 1;

  always @(posedge ctl_clk) begin
    ctl_sample <= clk_count;
    ctl_edges  <= ctl_edges + 1;
  end

  // Key store model
  logic [255:0] key_store [64];
  bit           key_stall = 0;
  int           key_writes = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      kw_ready  <= 1'b0;
      key_valid <= '0;
    end else begin
      kw_ready <= kw_valid && !kw_ready && !key_stall && ($urandom_range(2) == 0);
      if (kw_valid && kw_ready) begin
        key_store[kw_id]  <= kw_data;
        key_valid[kw_id]  <= 1'b1;
        key_writes        <= key_writes + 1;
      end
    end
  end

  // Walker model for region initialisation
  int       init_countdown = 0;
  int       init_accepts = 0;
  logic [2:0] init_seen_region;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_accept      <= 1'b0;
      init_done        <= 1'b0;
      status_init_busy <= 1'b0;
      init_countdown   <= 0;
    end else begin
      init_accept <= init_valid && !init_accept && !status_init_busy && ($urandom_range(2) == 0);
      init_done   <= 1'b0;
      if (init_valid && init_accept) begin
        init_seen_region <= init_region;
        status_init_busy <= 1'b1;
        init_countdown   <= 80;
        init_accepts     <= init_accepts + 1;
      end else if (init_countdown == 1) begin
        init_done        <= 1'b1;
        status_init_busy <= 1'b0;
        init_countdown   <= 0;
      end else if (init_countdown > 1) begin
        init_countdown <= init_countdown - 1;
      end
    end
  end

  // Pulse event inputs for one clk cycle
  task automatic pulse_events(input logic [9:0] events);
    @(negedge clk);
    {event_miss, event_write, event_read, event_read_fail, event_fill_fail, event_reencrypt_fail,
     event_meta_write_error, event_write_error, event_node_overflow, event_page_overflow} = events;
    @(negedge clk);
    {event_miss, event_write, event_read, event_read_fail, event_fill_fail, event_reencrypt_fail,
     event_meta_write_error, event_write_error, event_node_overflow, event_page_overflow} = '0;
  endtask

  // Sample the control port at each ctl_clk edge
  logic        aw_handshake = 0;
  logic        w_handshake = 0;
  logic        b_handshake = 0;
  logic        ar_handshake = 0;
  logic        r_handshake = 0;
  logic [31:0] r_sampled;
  logic [1:0]  rresp_sampled;
  logic [1:0]  bresp_sampled;

  always @(posedge ctl_clk) begin
    aw_handshake  <= cfg_awvalid && cfg_awready;
    w_handshake   <= cfg_wvalid && cfg_wready;
    b_handshake   <= cfg_bvalid && cfg_bready;
    ar_handshake  <= cfg_arvalid && cfg_arready;
    r_handshake   <= cfg_rvalid && cfg_rready;
    r_sampled     <= cfg_rdata;
    rresp_sampled <= cfg_rresp;
    bresp_sampled <= cfg_bresp;
  end

  // Reset samples of the last three ctl_clk edges
  logic [2:0] ctl_reset_history = 3'b111;
  logic       core_reset_history = 1'b1;

  // Record the ctl_clk edge after which each response was first presented, and the core outputs and key store
  // writes in that first cycle
  time          last_ctl_edge = 0;
  time          b_presented_time = 0;
  time          r_presented_time = 0;
  bit           b_waiting = 0;
  bit           r_waiting = 0;
  logic [1:0]   b_held_resp;
  logic [1:0]   r_held_resp;
  logic [31:0]  r_held_data;
  logic [1:0]   b_control;
  logic [7:0]   b_irq_enable;
  logic [223:0] b_region_base;
  logic [223:0] b_region_meta;
  logic [23:0]  b_region_levels;
  logic [7:0]   b_region_valid;
  logic [7:0]   b_region_ready;
  logic         b_init_busy;
  int           b_key_writes;

  always @(posedge ctl_clk) begin
    if (cfg_bvalid && !b_waiting) begin
      b_presented_time <= last_ctl_edge;
      b_control        <= {ctl_quiesce, ctl_enable};
      b_irq_enable     <= dut.irq_enable_q;
      b_region_base    <= region_base;
      b_region_meta    <= region_meta;
      b_region_levels  <= region_levels;
      b_region_valid   <= region_valid;
      b_region_ready   <= region_ready;
      b_init_busy      <= init_valid || status_init_busy || dut.init_active_q;
      b_key_writes     <= key_writes;
    end
    if (cfg_rvalid && !r_waiting) r_presented_time <= last_ctl_edge;

    // check that a response holds still until its handshake
    if (cfg_bvalid && b_waiting) check(cfg_bresp === b_held_resp, "BRESP changed while BVALID was high");
    if (cfg_rvalid && r_waiting) begin
      check(cfg_rresp === r_held_resp && cfg_rdata === r_held_data, "RRESP or RDATA changed while RVALID was high");
    end
    if (r_waiting && !cfg_rvalid && ctl_reset_history == 3'b111) check(0, "RVALID dropped before its handshake");
    if (b_waiting && !cfg_bvalid && ctl_reset_history == 3'b111) check(0, "BVALID dropped before its handshake");
    b_waiting     <= cfg_bvalid && !cfg_bready;
    r_waiting     <= cfg_rvalid && !cfg_rready;
    b_held_resp   <= cfg_bresp;
    r_held_resp   <= cfg_rresp;
    r_held_data   <= cfg_rdata;
    last_ctl_edge <= $time;
  end

  // Step to the middle of the clk cycle after the next ctl_clk edge, where the samples are settled and the
  // master drives its next values
  task automatic ctl_step();
    @(posedge ctl_clk);
    @(negedge clk);
  endtask

  // Control port master. It gives up after the first ctl_clk edge at which abort is set, as a master held in
  // the same reset would.
  bit abort = 0;
  bit abort_sampled = 0;
  bit expect_okay = 1;

  // Response and timing of the last transfer on each side
  logic [1:0] write_resp;
  time        write_accept_time;
  time        write_data_time;
  time        write_response_time;
  logic [1:0] read_resp;
  time        read_accept_time;
  time        read_response_time;

  always @(posedge ctl_clk) abort_sampled <= abort;
  bit bready_always = 0;

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit completed, input bit immediate = 0, input int data_delay = -1);
    bit aw_done;
    bit w_done;
    int aw_wait;
    int w_wait;
    int cycles;
    aw_done   = 0;
    w_done    = 0;
    completed = 0;
    write_resp        = 'x;
    write_accept_time = 0;
    aw_wait   = immediate ? 0 : $urandom_range(2);
    w_wait    = immediate ? 0 : $urandom_range(2);
    if (data_delay >= 0) w_wait = data_delay;
    cycles    = 0;
    if (!immediate) ctl_step();
    while (!completed && !(abort && abort_sampled) && cycles < 400) begin
      cfg_awvalid = !aw_done && aw_wait == 0;
      cfg_awaddr  = address;
      cfg_wvalid  = !w_done && w_wait == 0;
      cfg_wdata   = data;
      cfg_wstrb   = strobe;
      cfg_bready  = bready_always || $urandom_range(3) != 0;
      ctl_step();
      cycles++;
      if (aw_wait > 0) aw_wait--;
      if (w_wait > 0) w_wait--;
      if ((aw_handshake || w_handshake) && !aw_done && !w_done) write_accept_time = $time - CLK_HALF;
      if (aw_handshake) aw_done = 1;
      if (w_handshake) begin
        w_done          = 1;
        write_data_time = $time - CLK_HALF;
      end
      if (b_handshake) begin
        check(aw_done && w_done, "B before AW and W");
        if (expect_okay) check(bresp_sampled == 2'b00, "BRESP not OKAY");
        check(bresp_sampled == 2'b00 || bresp_sampled == 2'b10, "BRESP neither OKAY nor SLVERR");
        write_resp          = bresp_sampled;
        write_response_time = b_presented_time;
        completed           = 1;
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b0;
    if (!completed && !abort) check(0, $sformatf("write to 0x%03h timed out", address));
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data, output bit completed,
                          input bit immediate = 0);
    bit ar_done;
    int ar_wait;
    int cycles;
    ar_done   = 0;
    completed = 0;
    data      = 'x;
    read_resp = 'x;
    ar_wait   = immediate ? 0 : $urandom_range(1);
    cycles    = 0;
    if (!immediate) ctl_step();
    while (!completed && !(abort && abort_sampled) && cycles < 400) begin
      cfg_arvalid = !ar_done && ar_wait == 0;
      cfg_araddr  = address;
      cfg_rready  = $urandom_range(3) != 0;
      ctl_step();
      cycles++;
      if (ar_wait > 0) ar_wait--;
      if (ar_handshake) begin
        ar_done          = 1;
        read_accept_time = $time - CLK_HALF;
      end
      if (r_handshake) begin
        check(ar_done, "R before AR");
        if (expect_okay) check(rresp_sampled == 2'b00, "RRESP not OKAY");
        check(rresp_sampled == 2'b00 || rresp_sampled == 2'b10, "RRESP neither OKAY nor SLVERR");
        if (rresp_sampled != 2'b00) check(r_sampled == 32'h0, "RDATA not zero with SLVERR");
        data               = r_sampled;
        read_resp          = rresp_sampled;
        read_response_time = r_presented_time;
        completed          = 1;
      end
    end
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b0;
    if (!completed && !abort) check(0, $sformatf("read of 0x%03h timed out", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf);
    bit completed;
    cfg_write(address, data, strobe, completed);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit completed;
    cfg_read(address, data, completed);
    check(data === expected, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // Register model of the RW fields
  logic [1:0]  model_control;
  logic [7:0]  model_irq_enable;
  logic [27:0] model_base [8];
  logic [27:0] model_meta [8];
  logic [2:0]  model_levels [8];
  logic        model_valid [8];

  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) merged[8*i +: 8] = strobe[i] ? data[8*i +: 8] : current[8*i +: 8];
    return merged;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    int r;
    r = address[7:5];
    if (address == 12'h004) return {30'b0, model_control};
    if (address == 12'h010) return {24'b0, model_irq_enable};
    case (address[4:0])
      5'h00: return {model_base[r][19:0], 12'b0};
      5'h04: return {24'b0, model_base[r][27:20]};
      5'h08: return {model_meta[r][19:0], 12'b0};
      5'h0c: return {24'b0, model_meta[r][27:20]};
      default: return {23'b0, model_valid[r], 5'b0, model_levels[r]};
    endcase
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    int r;
    r      = address[7:5];
    merged = merge(model_read(address), data, strobe);
    if (address == 12'h004) model_control = merged[1:0];
    else if (address == 12'h010) model_irq_enable = merged[7:0];
    else begin
      case (address[4:0])
        5'h00: model_base[r][19:0] = merged[31:12];
        5'h04: model_base[r][27:20] = merged[7:0];
        5'h08: model_meta[r][19:0] = merged[31:12];
        5'h0c: model_meta[r][27:20] = merged[7:0];
        default: begin
          model_levels[r] = merged[2:0];
          model_valid[r]  = merged[8];
        end
      endcase
    end
  endtask

  task automatic model_reset();
    model_control    = '0;
    model_irq_enable = '0;
    for (int r = 0; r < 8; r++) begin
      model_base[r]   = '0;
      model_meta[r]   = '0;
      model_levels[r] = '0;
      model_valid[r]  = 1'b0;
    end
  endtask

  task automatic check_outputs();
    check(ctl_enable == model_control[0] && ctl_quiesce == model_control[1], "CONTROL outputs");
    for (int r = 0; r < 8; r++) begin
      check(region_base[28*r +: 28] == model_base[r], $sformatf("region_base of region %0d", r));
      check(region_meta[28*r +: 28] == model_meta[r], $sformatf("region_meta of region %0d", r));
      check(region_levels[3*r +: 3] == model_levels[r], $sformatf("region_levels of region %0d", r));
      check(region_valid[r] == model_valid[r], $sformatf("region_valid of region %0d", r));
    end
  endtask

  logic [11:0] rw_addresses [42];

  initial begin
    rw_addresses[0] = 12'h004;
    rw_addresses[1] = 12'h010;
    for (int r = 0; r < 8; r++) begin
      for (int f = 0; f < 5; f++) rw_addresses[2 + 5*r + f] = 12'h100 + 12'(32*r + 4*f);
    end
  end

  // Check the reset windows of the cfg_ outputs at every ctl_clk edge
  logic       readys_active;
  logic       outputs_active;

  assign readys_active  = cfg_awready | cfg_wready | cfg_arready;
  assign outputs_active = readys_active | cfg_bvalid | cfg_rvalid;

  always @(posedge ctl_clk) begin
    if (ctl_reset_history != 3'b111) check(!outputs_active, "cfg_ ready or valid high in control reset");
    if (core_reset_history == 1'b0) check(!readys_active, "cfg_ ready high in core reset");
    ctl_reset_history  <= {ctl_reset_history[1:0], ctl_rst_n};
    core_reset_history <= rst_n;
  end

  // Measure how many clk cycles after core_rst_n is first sampled low the cfg_ readys are still high
  int core_reset_age = 0;
  int worst_core_low = 0;

  always @(posedge clk) begin
    core_reset_age <= core_rst_n ? 0 : core_reset_age + 1;
  end

  always @(negedge clk) begin
    if (core_reset_age > 0 && readys_active && core_reset_age > worst_core_low) worst_core_low = core_reset_age;
  end

  // Hold a reset for a number of ctl_clk cycles
  time release_sample;
  time core_low_sample;

  task automatic pulse_ctl_reset(input int delay, input int length);
    repeat (delay) @(posedge ctl_clk);
    @(negedge clk);
    ctl_rst_n = 1'b0;
    abort = 1;
    repeat (length) @(posedge ctl_clk);
    @(negedge clk);
    ctl_rst_n = 1'b1;
    @(posedge ctl_clk);
    release_sample = $time;
  endtask

  task automatic pulse_core_reset(input int delay, input int length);
    repeat (delay) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b0;
    @(posedge clk);
    core_low_sample = $time;
    repeat (length - 1) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    @(posedge clk);
    release_sample = $time;
  endtask

  // Wait for the port after a reset and check how many clk cycles after the release sample the readys rise. A
  // transfer cut off by a control reset must not be answered afterwards.
  task automatic port_recovery(input string name, input int limit, input bit read_channel = 1,
                               input bit write_channels = 1, input bit silent = 1);
    int cycles;
    abort = 0;
    do begin
      @(negedge clk);
      cycles = int'(($time - CLK_HALF - release_sample) / (2 * CLK_HALF));
      if (silent) check(!cfg_bvalid && !cfg_rvalid, $sformatf("%s: response after the reset", name));
    end while (!((!read_channel || cfg_arready) && (!write_channels || cfg_awready && cfg_wready)) && cycles < 80);
    check(cycles <= limit, $sformatf("%s: readys high %0d clk cycles after release", name, cycles));
  endtask

  // Expected response of a transfer during a core reset. A response already presented when core_rst_n is first
  // sampled low keeps its payload, and one that starts after a reset has ended is served normally.
  function automatic bit expect_slverr(input time accept_time, input time response_time);
    return accept_time < release_sample && response_time > core_low_sample;
  endfunction

  // Compare the core outputs in the first cycle of the last B response with the model
  task automatic check_at_response(input string name);
    check(b_control == model_control, $sformatf("%s: CONTROL not written at its B response", name));
    check(b_irq_enable == model_irq_enable, $sformatf("%s: IRQ_ENABLE not written at its B response", name));
    for (int r = 0; r < 8; r++) begin
      check(b_region_base[28*r +: 28] == model_base[r] && b_region_meta[28*r +: 28] == model_meta[r]
            && b_region_levels[3*r +: 3] == model_levels[r] && b_region_valid[r] == model_valid[r],
            $sformatf("%s: region %0d not written at its B response", name, r));
    end
  endtask

  task automatic settle();
    repeat (12) @(posedge clk);
  endtask

  logic [31:0] data;
  logic [31:0] counts [4];
  bit          completed;
  bit          b_seen;
  logic [7:0]  before_value;
  logic [7:0]  new_value;

  task automatic test_clock_ordering();
    $display("regs: clock ordering");
    repeat (20) begin
      @(negedge clk);
      check(clk_count - ctl_sample == 1 || clk_count - ctl_sample == 2, "ctl_clk sampled a clk flop after its update");
    end
  endtask

  task automatic test_reset_values();
    $display("regs: reset values");
    expect_register(12'h000, 32'h4D454501);
    expect_register(12'h008, 32'h1);
    for (int a = 12'h00c; a < 12'h060; a += 4) expect_register(12'(a), 32'h0);
    for (int i = 0; i < 42; i++) expect_register(rw_addresses[i], 32'h0);
    check(!irq && !kw_valid && !init_valid && region_ready == 8'h00, "core outputs after reset");
    check(!$isunknown({cfg_awready, cfg_wready, cfg_bresp, cfg_bvalid, cfg_arready, cfg_rdata, cfg_rresp, cfg_rvalid,
                       irq, ctl_enable, ctl_quiesce, region_base, region_meta, region_levels, region_valid,
                       region_ready, region_root, init_valid, init_region, kw_valid, kw_id, kw_data}),
          "an output is unknown after reset");
  endtask

  task automatic test_read_write();
    $display("regs: read and write every RW register");
    for (int pass = 0; pass < 6; pass++) begin
      for (int i = 0; i < 42; i++) begin
        logic [31:0] value;
        logic [3:0]  strobe;
        value  = $urandom;
        if (pass == 0) strobe = 4'hf;
        else if (pass < 5) strobe = 4'(1) << ((i + pass) % 4);
        else strobe = 4'($urandom);
        write_register(rw_addresses[i], value, strobe);
        model_write(rw_addresses[i], value, strobe);
        check_at_response($sformatf("write to 0x%03h", rw_addresses[i]));
      end
      for (int i = 0; i < 42; i++) expect_register(rw_addresses[i], model_read(rw_addresses[i]));
      check_outputs();
    end
  endtask

  task automatic test_read_only();
    $display("regs: read-only, write-only and unmapped offsets");
    write_register(12'h000, 32'hffffffff);
    write_register(12'h008, 32'hffffffff);
    write_register(12'h014, 32'hffffffff);
    write_register(12'h04c, 32'hffffffff);
    write_register(12'h118, 32'hffffffff);
    write_register(12'h800, 32'hffffffff);
    expect_register(12'h000, 32'h4D454501);
    expect_register(12'h008, 32'h1);
    expect_register(12'h014, 32'h0);
    expect_register(12'h04c, 32'h0);
    expect_register(12'h118, 32'h0);
    expect_register(12'h114, 32'h0);
    expect_register(12'h800, 32'h0);
    expect_register(12'hffc, 32'h0);
    expect_register(12'h01c, 32'h0);
    expect_register(12'h040, 32'h0);
    check(!kw_valid && !init_valid, "write to RO offsets started a key write or initialisation");
  endtask

  task automatic test_status_inputs();
    $display("regs: status inputs");
    status_idle = 1'b0;
    status_stall = 1'b1;
    expect_register(12'h008, 32'h4);
    status_stall = 1'b0;
    status_walker_busy = 1'b1;
    expect_register(12'h008, 32'h8);
    status_walker_busy = 1'b0;
    status_idle = 1'b1;
  endtask

  task automatic test_key_write();
    $display("regs: key write");
    begin
      logic [255:0] key;
      for (int i = 0; i < 8; i++) begin
        key[32*i +: 32] = $urandom;
        write_register(12'h020 + 12'(4*i), key[32*i +: 32]);
        expect_register(12'h020 + 12'(4*i), 32'h0);
      end
      write_register(12'h01c, 32'h0000_0005);
      settle();
      check(!kw_valid, "KEY_CONTROL without WRITE started a key write");
      write_register(12'h01c, 32'h8000_0009, 4'b0001);
      settle();
      check(!kw_valid, "KEY_CONTROL with WRITE strobe low started a key write");
      key_stall = 1;
      fork
        begin
          write_register(12'h01c, 32'h8000_0005);
          check(b_key_writes == 1, "KEY_CONTROL B response before the key store took the key");
        end
        begin
          wait (kw_valid);
          settle();
          check(kw_valid && kw_id == 6'd5 && kw_data == key, "kw_ ID or data");
          fork
            begin
              cfg_read(12'h044, data, completed);
              check(key_writes == 1, "read served before the key store took the key");
              check(data == 32'h0000_0020, "KEY_VALID_LO after key write");
            end
            begin
              repeat (40) @(posedge clk);
              check(kw_valid && kw_data == key, "kw_valid dropped or kw_data moved before kw_ready");
              check(key_writes == 0 && !cfg_bvalid, "B response while the key store is stalled");
              key_stall = 0;
            end
          join
        end
      join
      check(key_store[5] == key, "key store contents");
      key[63:32] = $urandom;
      write_register(12'h024, key[63:32]);
      write_register(12'h01c, 32'h8000_0028);
      check(b_key_writes == 2, "second KEY_CONTROL B response before the key store took the key");
      expect_register(12'h048, 32'h0000_0100);
      check(key_store[40] == key && key_writes == 2, "second key");
    end
  endtask

  task automatic test_initialisation();
    $display("regs: region initialisation");
    write_register(12'h040, 32'h8000_0002);
    expect_register(12'h008, 32'h3);
    write_register(12'h040, 32'h8000_0006);
    wait (init_done);
    @(posedge clk);
    #1;
    check(region_ready == 8'h04 && init_accepts == 1 && init_seen_region == 3'd2, "READY after first initialisation");
    expect_register(12'h150, 32'h0000_0200 | model_read(12'h150));
    expect_register(12'h00c, 32'h40);
    expect_register(12'h008, 32'h1);
    write_register(12'h040, 32'h0000_0007);
    settle();
    check(!init_valid && init_accepts == 1, "INIT_CONTROL without START started an initialisation");
    write_register(12'h040, 32'h8000_0000, 4'b1000);
    wait (init_done);
    @(posedge clk);
    #1;
    check(region_ready == 8'h84 && init_seen_region == 3'd7, "START with the region byte masked");
    write_register(12'h040, 32'h8000_0002);
    check(b_region_ready == 8'h80 && b_init_busy, "START clears READY of the region");
    wait (init_done);
    @(posedge clk);
    #1;
    check(region_ready == 8'h84, "READY after initialising region 2 again");
    write_register(12'h144, 32'h0, 4'h0);
    settle();
    check(region_ready == 8'h80, "write to BASE_HI clears READY");
    write_register(12'h1f8, 32'h0);
    settle();
    check(region_ready == 8'h80, "write to ROOT_LO changed READY");
    write_register(12'h1f0, model_read(12'h1f0));
    settle();
    check(region_ready == 8'h00, "write to CONFIG clears READY");
    write_register(12'h00c, 32'h40);
  endtask

  task automatic test_interrupts();
    $display("regs: interrupt status and enable");
    write_register(12'h010, 32'h0);
    model_irq_enable = 8'h00;
    for (int b = 0; b < 7; b++) pulse_events(10'(1) << b);
    expect_register(12'h00c, 32'hbf);
    check(!irq, "irq without enable");
    write_register(12'h010, 32'h04);
    model_irq_enable = 8'h04;
    settle();
    check(irq, "irq with WRITE_ERROR enabled");
    write_register(12'h00c, 32'h0b);
    expect_register(12'h00c, 32'hb4);
    check(irq, "irq cleared by a write of other bits");
    write_register(12'h00c, 32'h04);
    expect_register(12'h00c, 32'hb0);
    repeat (2) @(posedge clk);
    check(!irq, "irq after clearing its cause");
    write_register(12'h00c, 32'hff, 4'he);
    expect_register(12'h00c, 32'hb0);
    write_register(12'h00c, 32'hff);
    expect_register(12'h00c, 32'h00);
  endtask

  task automatic test_same_cycle_clear();
    $display("regs: cause raised in the cycle of its clear");
    pulse_events(10'h001);
    fork
      begin
        write_register(12'h00c, 32'h01);
      end
      begin
        do @(negedge clk); while (!dut.write_take);
        event_page_overflow = 1'b1;
        @(negedge clk);
        event_page_overflow = 1'b0;
      end
    join
    expect_register(12'h00c, 32'h01);
    fork
      begin
        write_register(12'h00c, 32'h01);
      end
      begin
        do @(negedge clk); while (!(dut.request_write && !ctl_clk_en && dut.core_idle));
        event_page_overflow = 1'b1;
        @(negedge clk);
        event_page_overflow = 1'b0;
      end
    join
    expect_register(12'h00c, 32'h00);
  endtask

  task automatic test_root_counters();
    $display("regs: root counters");
    for (int r = 0; r < 8; r++) begin
      logic [63:0] value;
      value = {$urandom, $urandom};
      @(negedge clk);
      root_wr_valid  = 1'b1;
      root_wr_region = 3'(r);
      root_wr_value  = value;
      @(negedge clk);
      root_wr_valid = 1'b0;
      @(negedge clk);
      check(region_root[64*r +: 64] == value, $sformatf("region_root of region %0d", r));
      expect_register(12'h118 + 12'(32*r), value[31:0]);
      expect_register(12'h11c + 12'(32*r), value[63:32]);
    end
  endtask

  task automatic test_counters();
    $display("regs: counters, latency and overflow page");
    for (int i = 0; i < 4; i++) begin
      cfg_read(12'h050 + 12'(4*i), data, completed);
      counts[i] = data;
    end
    repeat (5) pulse_events(10'h080);
    repeat (3) pulse_events(10'h100);
    repeat (2) pulse_events(10'h200);
    pulse_events(10'h070);
    pulse_events(10'h040);
    @(negedge clk);
    latency_valid = 1'b1;
    latency_value = 8'd26;
    overflow_page = 28'h123_4567;
    @(negedge clk);
    latency_valid = 1'b0;
    latency_value = 8'd99;
    pulse_events(10'h001);
    overflow_page = 28'h0;
    expect_register(12'h050, counts[0] + 5);
    expect_register(12'h054, counts[1] + 3);
    expect_register(12'h058, counts[2] + 2);
    expect_register(12'h05c, counts[3] + 4);
    expect_register(12'h014, 32'd26);
    expect_register(12'h018, 32'h0123_4567);
    write_register(12'h00c, 32'hff);
  endtask

  task automatic test_read_and_write();
    $display("regs: read and write presented together");
    fork
      begin
        expect_register(12'h004, model_read(12'h004));
      end
      begin
        write_register(12'h010, 32'h5a);
        model_irq_enable = 8'h5a;
      end
    join
    expect_register(12'h010, 32'h5a);
  endtask

  task automatic test_write_effect();
    $display("regs: write effect visible at its B response");
    write_register(12'h004, 32'h1);
    model_control = 2'b01;
    check_at_response("CONTROL.ENABLE set");
    write_register(12'h004, 32'h0);
    model_control = 2'b00;
    check_at_response("CONTROL.ENABLE cleared");
    write_register(12'h004, 32'h2);
    model_control = 2'b10;
    check_at_response("CONTROL.QUIESCE set");
    write_register(12'h004, model_read(12'h004) | 32'h1);
    model_control = 2'b11;
    check_at_response("CONTROL.ENABLE set under QUIESCE");
    write_register(12'h150, model_read(12'h150) ^ 32'h100);
    model_valid[2] = ~model_valid[2];
    check_at_response("CONFIG.VALID of region 2");
    check(b_region_ready == 8'h00, "READY set at the B response of a CONFIG write");
    write_register(12'h040, 32'h8000_0003);
    check(b_init_busy, "initialisation not started at the B response of INIT_CONTROL");
    wait (init_done);
    settle();
    write_register(12'h00c, 32'h40);
  endtask

  task automatic test_control_reset_write();
    int answered;
    int cut_performed;
    int cut_dropped;
    $display("regs: control reset in each cycle of a write");
    answered      = 0;
    cut_performed = 0;
    cut_dropped   = 0;
    bready_always = 1;
    for (int offset = 0; offset < 14; offset++) begin
      before_value = model_irq_enable;
      new_value    = 8'($urandom);
      if (new_value == before_value) new_value = ~new_value;
      b_seen = 0;
      fork
        begin
          cfg_write(12'h010, {24'b0, new_value}, 4'hf, b_seen);
        end
        begin
          pulse_ctl_reset(offset, 4);
        end
      join
      port_recovery("control reset", 6);
      cfg_read(12'h010, data, completed);
      if (b_seen) begin
        check(data == {24'b0, new_value}, "write answered before a control reset is missing");
        model_irq_enable = new_value;
        check_at_response("write answered before a control reset");
        answered++;
      end else begin
        check(data == {24'b0, before_value} || data == {24'b0, new_value},
              $sformatf("write cut off by a control reset left IRQ_ENABLE at 0x%02h", data[7:0]));
        if (data == {24'b0, new_value}) cut_performed++;
        else cut_dropped++;
        model_irq_enable = data[7:0];
      end
      expect_register(12'h004, model_read(12'h004));
      check_outputs();
    end
    bready_always = 0;
    $display("regs: control reset write: %0d answered, %0d cut off and performed, %0d cut off and dropped",
             answered, cut_performed, cut_dropped);
    check(answered > 0 && cut_performed > 0 && cut_dropped > 0, "control reset write cases not all reached");
  endtask

  task automatic test_control_reset_read();
    int answered;
    $display("regs: control reset in each cycle of a read");
    answered = 0;
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          cfg_read(12'h100, data, completed);
        end
        begin
          pulse_ctl_reset(offset, 4);
        end
      join
      if (completed) begin
        check(data == model_read(12'h100), "read cut by control reset returned wrong data");
        answered++;
      end
      port_recovery("control reset", 6);
      for (int i = 0; i < 7; i++) expect_register(rw_addresses[i], model_read(rw_addresses[i]));
    end
    $display("regs: control reset read: %0d of 12 answered", answered);
    check(answered > 0 && answered < 12, "control reset read cases not all reached");
  endtask

  task automatic test_control_reset_key_wait();
    $display("regs: control reset while a key write waits");
    key_stall = 1;
    fork
      begin
        cfg_write(12'h01c, 32'h8000_0011, 4'hf, b_seen);
      end
      begin
        wait (kw_valid);
        pulse_ctl_reset(1, 4);
      end
    join
    check(!b_seen, "key write answered while the key store was stalled");
    port_recovery("control reset", 6);
    fork
      begin
        cfg_read(12'h044, data, completed);
        check(key_writes == 3, "read served before the key store took the key");
      end
      begin
        repeat (20) @(posedge clk);
        check(kw_valid, "key write lost by control reset");
        key_stall = 0;
      end
    join
    check(data == 32'h0002_0020, "KEY_VALID_LO after a key write cut off by a control reset");
  endtask

  task automatic check_core_after_reset();
    expect_register(12'h008, 32'h1);
    expect_register(12'h044, 32'h0);
    check(region_ready == 0 && region_root == 0 && !kw_valid && !init_valid, "core outputs after core reset");
  endtask

  task automatic test_core_reset_write();
    int slverr_count;
    int okay_count;
    int split_count;
    bit slverr;
    $display("regs: core reset in each cycle of a write");
    slverr_count = 0;
    okay_count   = 0;
    split_count  = 0;
    expect_okay  = 0;
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          cfg_write(12'h010, 32'h33, 4'hf, b_seen, 0, offset < 20 ? -1 : 14);
        end
        begin
          pulse_core_reset(offset < 20 ? offset : 2 * offset - 32, 8);
          port_recovery("core reset", 4, 1, 0, 0);
        end
      join
      check(b_seen, "write not answered across a core reset");
      slverr = expect_slverr(write_accept_time, write_response_time);
      check(write_resp == (slverr ? 2'b10 : 2'b00),
            $sformatf("write across a core reset (offset %0d): BRESP %0d", offset, write_resp));
      if (write_resp == 2'b10) slverr_count++;
      else okay_count++;
      if (write_accept_time < core_low_sample && write_data_time > release_sample) split_count++;
      model_reset();
      if (write_resp == 2'b00 && write_accept_time >= release_sample) model_irq_enable = 8'h33;
      expect_register(12'h010, {24'b0, model_irq_enable});
      check_core_after_reset();
      write_register(12'h010, 32'h21);
      model_irq_enable = 8'h21;
    end
    expect_okay = 1;
    $display("regs: core reset write: %0d SLVERR, %0d OKAY, %0d with W after the reset", slverr_count, okay_count,
             split_count);
    check(slverr_count > 0 && okay_count > 0 && split_count > 0, "core reset write cases not all reached");
    check(worst_core_low <= 2, $sformatf("cfg_ readys high %0d clk cycles after core_rst_n", worst_core_low));
  endtask

  task automatic test_core_reset_read();
    int slverr_count;
    int okay_count;
    bit slverr;
    $display("regs: core reset in each cycle of a read");
    slverr_count = 0;
    okay_count   = 0;
    expect_okay  = 0;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          cfg_read(12'h010, data, completed);
        end
        begin
          pulse_core_reset(offset, 8);
          port_recovery("core reset", 4, 0, 1, 0);
        end
      join
      check(completed, "read not answered across a core reset");
      slverr = expect_slverr(read_accept_time, read_response_time);
      check(read_resp == (slverr ? 2'b10 : 2'b00),
            $sformatf("read across a core reset (offset %0d): RRESP %0d", offset, read_resp));
      if (read_resp == 2'b00) begin
        check(data == (read_accept_time >= release_sample ? 32'h0 : 32'h21),
              $sformatf("read across a core reset (offset %0d) returned 0x%08h", offset, data));
        okay_count++;
      end else begin
        slverr_count++;
      end
      model_reset();
      expect_register(12'h010, 32'h0);
      check_core_after_reset();
      write_register(12'h010, 32'h21);
      model_irq_enable = 8'h21;
    end
    expect_okay = 1;
    $display("regs: core reset read: %0d SLVERR, %0d OKAY", slverr_count, okay_count);
    check(slverr_count > 0 && okay_count > 0, "core reset read cases not all reached");
  endtask

  task automatic test_core_reset_both_channels();
    bit read_done;
    bit slverr;
    $display("regs: core reset with a read and a write held");
    expect_okay = 0;
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          cfg_read(12'h010, data, read_done);
        end
        begin
          cfg_write(12'h004, 32'h3, 4'hf, b_seen);
        end
        begin
          pulse_core_reset(offset, 8);
        end
      join
      check(read_done && b_seen, "read or write not answered across a core reset");
      slverr = expect_slverr(read_accept_time, read_response_time);
      check(read_resp == (slverr ? 2'b10 : 2'b00), $sformatf("read beside a write (offset %0d): RRESP", offset));
      if (read_resp == 2'b00) check(data == (read_accept_time >= release_sample ? 32'h0 : 32'h21), "read data");
      slverr = expect_slverr(write_accept_time, write_response_time);
      check(write_resp == (slverr ? 2'b10 : 2'b00), $sformatf("write beside a read (offset %0d): BRESP", offset));
      model_reset();
      if (write_resp == 2'b00 && write_accept_time >= release_sample) model_control = 2'b11;
      expect_register(12'h004, model_read(12'h004));
      expect_register(12'h010, 32'h0);
      write_register(12'h004, 32'h0);
      model_control = 2'b00;
      write_register(12'h010, 32'h21);
      model_irq_enable = 8'h21;
    end
    expect_okay = 1;
  endtask

  task automatic test_core_reset_key_wait();
    $display("regs: core reset while a key write waits");
    key_stall   = 1;
    expect_okay = 0;
    fork
      begin
        cfg_write(12'h01c, 32'h8000_0012, 4'hf, b_seen);
      end
      begin
        wait (kw_valid);
        pulse_core_reset(2, 8);
      end
    join
    expect_okay = 1;
    key_stall   = 0;
    check(b_seen && write_resp == 2'b10, "key write cut by a core reset not answered with SLVERR");
    settle();
    check(!kw_valid && key_valid == 0, "key write survived a core reset");
    model_reset();
    expect_register(12'h044, 32'h0);
  endtask

  task automatic test_both_resets();
    $display("regs: both resets together");
    expect_okay = 0;
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          cfg_write(12'h004, 32'h3, 4'hf, b_seen);
        end
        begin
          pulse_core_reset(offset, 8);
        end
        begin
          pulse_ctl_reset(offset / 2, 4);
        end
      join
      model_reset();
      port_recovery("both resets", 80);
      expect_register(12'h004, 32'h0);
      expect_register(12'h010, 32'h0);
    end
    expect_okay = 1;
  endtask

  task automatic test_first_access();
    $display("regs: access presented in the first cycle after a reset");
    fork
      begin
        pulse_ctl_reset(0, 4);
      end
      begin
        @(posedge ctl_rst_n);
        abort = 0;
        cfg_write(12'h010, 32'h77, 4'hf, completed, 1);
        check(completed, "write presented at control reset release");
        model_irq_enable = 8'h77;
      end
    join
    expect_register(12'h010, 32'h77);
    fork
      begin
        pulse_core_reset(0, 8);
      end
      begin
        @(posedge core_rst_n);
        abort = 0;
        cfg_read(12'h000, data, completed, 1);
        check(completed && data == 32'h4D454501, "read presented at core reset release");
      end
    join
    expect_register(12'h010, 32'h0);
  endtask

  initial begin
    core_rst_n             = 1'b0;
    ctl_rst_n              = 1'b0;
    cfg_awaddr             = '0;
    cfg_awvalid            = 1'b0;
    cfg_wdata              = '0;
    cfg_wstrb              = '0;
    cfg_wvalid             = 1'b0;
    cfg_bready             = 1'b0;
    cfg_araddr             = '0;
    cfg_arvalid            = 1'b0;
    cfg_rready             = 1'b0;
    root_wr_valid          = 1'b0;
    root_wr_region         = '0;
    root_wr_value          = '0;
    event_page_overflow    = 1'b0;
    event_node_overflow    = 1'b0;
    event_write_error      = 1'b0;
    event_meta_write_error = 1'b0;
    event_reencrypt_fail   = 1'b0;
    event_fill_fail        = 1'b0;
    event_read_fail        = 1'b0;
    event_read             = 1'b0;
    event_write            = 1'b0;
    event_miss             = 1'b0;
    overflow_page          = '0;
    latency_valid          = 1'b0;
    latency_value          = '0;
    status_idle            = 1'b1;
    status_stall           = 1'b0;
    status_walker_busy     = 1'b0;
    model_reset();

    repeat (10) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    repeat (8) @(posedge clk);

    test_clock_ordering();
    test_reset_values();
    test_read_write();
    test_read_only();
    test_status_inputs();
    test_key_write();
    test_initialisation();
    test_interrupts();
    test_same_cycle_clear();
    test_root_counters();
    test_counters();
    test_read_and_write();
    test_write_effect();
    test_control_reset_write();
    test_control_reset_read();
    test_control_reset_key_wait();
    test_core_reset_write();
    test_core_reset_read();
    test_core_reset_both_channels();
    test_core_reset_key_wait();
    test_both_resets();
    test_first_access();
    $display("regs: worst core reset entry %0d clk cycles after core_rst_n is sampled low", worst_core_low);
    if (errors == 0) begin
      $display("regs: PASS");
    end else begin
      $display("regs: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("regs: FAIL (time-out)");
    $finish;
  end

endmodule
