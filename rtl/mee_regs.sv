// Control registers
module mee_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_clk_en,
  input  logic         ctl_rst_n,

  // control port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  output logic         irq,

  // control and region table
  output logic         ctl_enable,
  output logic         ctl_quiesce,
  output logic [223:0] region_base,
  output logic [223:0] region_meta,
  output logic [23:0]  region_levels,
  output logic [7:0]   region_valid,
  output logic [7:0]   region_ready,
  output logic [511:0] region_root,

  // walker
  input  logic         root_wr_valid,
  input  logic [2:0]   root_wr_region,
  input  logic [63:0]  root_wr_value,
  output logic         init_valid,
  output logic [2:0]   init_region,
  input  logic         init_accept,
  input  logic         init_done,

  // key store
  output logic         kw_valid,
  input  logic         kw_ready,
  output logic [5:0]   kw_id,
  output logic [255:0] kw_data,
  input  logic [63:0]  key_valid,

  // events and status
  input  logic         event_page_overflow,
  input  logic         event_node_overflow,
  input  logic         event_write_error,
  input  logic         event_meta_write_error,
  input  logic         event_reencrypt_fail,
  input  logic         event_fill_fail,
  input  logic         event_read_fail,
  input  logic         event_read,
  input  logic         event_write,
  input  logic         event_miss,
  input  logic [27:0]  overflow_page,
  input  logic         latency_valid,
  input  logic [7:0]   latency_value,
  input  logic         status_idle,
  input  logic         status_stall,
  input  logic         status_walker_busy,
  input  logic         status_init_busy
);

  // Word addresses (byte offset / 4)
  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL       = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS        = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] ADDRESS_LATENCY       = 10'h005;
  localparam logic [9:0] ADDRESS_OVERFLOW_PAGE = 10'h006;
  localparam logic [9:0] ADDRESS_KEY_CONTROL   = 10'h007;
  localparam logic [9:0] ADDRESS_INIT_CONTROL  = 10'h010;
  localparam logic [9:0] ADDRESS_KEY_VALID_LO  = 10'h011;
  localparam logic [9:0] ADDRESS_KEY_VALID_HI  = 10'h012;
  localparam logic [9:0] ADDRESS_COUNT_READS   = 10'h014;
  localparam logic [9:0] ADDRESS_COUNT_WRITES  = 10'h015;
  localparam logic [9:0] ADDRESS_COUNT_MISSES  = 10'h016;
  localparam logic [9:0] ADDRESS_COUNT_FAILS   = 10'h017;

  // Key data words at 0x020 to 0x03C, region r at 0x100 + 0x20 r
  localparam logic [6:0] KEY_DATA_PAGE = 7'h01;
  localparam logic [3:0] REGION_PAGE   = 4'h1;

  localparam logic [2:0] FIELD_BASE_LO = 3'd0;
  localparam logic [2:0] FIELD_BASE_HI = 3'd1;
  localparam logic [2:0] FIELD_META_LO = 3'd2;
  localparam logic [2:0] FIELD_META_HI = 3'd3;
  localparam logic [2:0] FIELD_CONFIG  = 3'd4;
  localparam logic [2:0] FIELD_ROOT_LO = 3'd6;
  localparam logic [2:0] FIELD_ROOT_HI = 3'd7;

  localparam logic [31:0] BLOCK_ID = 32'h4D45_4501;

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_READ,
    FRONT_WRITE,
    FRONT_READ_RESPONSE,
    FRONT_WRITE_RESPONSE
  } front_state_t;

  // Front end (ctl_clk)
  logic         ctl_reset_n;
  logic         core_active_q;
  logic         core_reset;
  logic         port_open;
  front_state_t front_state_q;
  logic         read_held_q;
  logic         write_address_held_q;
  logic         write_data_held_q;
  logic         read_failed_q;
  logic         write_failed_q;
  logic         read_fail;
  logic         write_fail;
  logic         response_error_q;
  logic [9:0]   read_address_q;
  logic [9:0]   write_address_q;
  logic [31:0]  write_data_q;
  logic [3:0]   write_strobe_q;
  logic [31:0]  read_data_q;
  logic         read_accept;
  logic         write_address_accept;
  logic         write_data_accept;
  logic         read_response_accept;
  logic         write_response_accept;
  logic         request_valid;
  logic         request_write;

  // Core request stage (clk)
  logic         ctl_phase_q;
  logic         ctl_edge;
  logic         core_done_q;
  logic         core_busy_q;
  logic         core_idle;
  logic         take;
  logic         write_take;
  logic [31:0]  core_read_data_q;
  logic [31:0]  read_value_q;
  logic [31:0]  read_value;

  // Registers (clk)
  logic [1:0]          control_q;
  logic [7:0]          irq_status_q;
  logic [7:0]          irq_enable_q;
  logic [7:0]          irq_set;
  logic [7:0]          irq_clear;
  logic                irq_q;
  logic [7:0]          latency_q;
  logic [27:0]         overflow_page_q;
  logic [5:0]          key_id_q;
  logic                kw_valid_q;
  logic [7:0][31:0]    key_data_q;
  logic                key_write_start;
  logic [2:0]          init_region_q;
  logic                init_valid_q;
  logic                init_active_q;
  logic                init_busy;
  logic                init_write;
  logic                init_start;
  logic [2:0]          start_region;
  logic [7:0][27:0]    base_q;
  logic [7:0][27:0]    meta_q;
  logic [7:0][2:0]     levels_q;
  logic [7:0]          valid_q;
  logic [7:0]          ready_q;
  logic [7:0]          ready_set;
  logic [7:0]          ready_clear;
  logic [7:0][63:0]    root_q;
  logic [31:0]         read_count_q;
  logic [31:0]         write_count_q;
  logic [31:0]         miss_count_q;
  logic [31:0]         fail_count_q;
  logic                count_read_q;
  logic                count_write_q;
  logic                count_miss_q;
  logic [1:0]          count_fails_q;
  logic [1:0]          fail_events;
  logic [31:0]         write_mask;

  // Control port reset
  mee_reset_pipe u_ctl_reset (
    .clk      (ctl_clk),
    .rst_in_n (ctl_rst_n),
    .rst_n    (ctl_reset_n)
  );

  // Sample the core reset on ctl_clk. Every cfg_ output comes from ctl_clk flops only, because a path from a clk
  // flop to the port is timed in one clk period against 1,000 ps of output delay.
  always_ff @(posedge ctl_clk) begin
    core_active_q <= rst_n;
  end

  assign port_open = ctl_reset_n & core_active_q;

  // The front end reads the core reset directly as well, so that no transfer is answered from a core that is
  // already being reset.
  assign core_reset = ~rst_n;

  // Channel ready and response outputs
  assign cfg_arready = port_open & ~read_held_q;
  assign cfg_awready = port_open & ~write_address_held_q;
  assign cfg_wready  = port_open & ~write_data_held_q;
  assign cfg_rvalid  = ctl_reset_n & (front_state_q == FRONT_READ_RESPONSE);
  assign cfg_bvalid  = ctl_reset_n & (front_state_q == FRONT_WRITE_RESPONSE);
  assign cfg_rdata   = read_data_q;
  assign cfg_rresp   = {response_error_q, 1'b0};
  assign cfg_bresp   = {response_error_q, 1'b0};

  // Handshakes
  assign read_accept           = cfg_arvalid & cfg_arready;
  assign write_address_accept  = cfg_awvalid & cfg_awready;
  assign write_data_accept     = cfg_wvalid & cfg_wready;
  assign read_response_accept  = cfg_rvalid & cfg_rready;
  assign write_response_accept = cfg_bvalid & cfg_bready;

  assign request_valid = (front_state_q == FRONT_READ) | (front_state_q == FRONT_WRITE);
  assign request_write = (front_state_q == FRONT_WRITE);

  // Mark a transfer that is held, even in part, during a core reset. It is answered with SLVERR and never reaches
  // the registers after the reset.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      read_failed_q  <= 1'b0;
      write_failed_q <= 1'b0;
    end else begin
      if (read_response_accept) begin
        read_failed_q <= 1'b0;
      end else if (core_reset && (read_held_q || read_accept)) begin
        read_failed_q <= 1'b1;
      end
      if (write_response_accept) begin
        write_failed_q <= 1'b0;
      end else if (core_reset && (write_address_held_q || write_data_held_q || write_address_accept
                                  || write_data_accept)) begin
        write_failed_q <= 1'b1;
      end
    end
  end

  assign read_fail  = read_failed_q | core_reset;
  assign write_fail = write_failed_q | core_reset;

  // Front end sequence
  always_ff @(posedge ctl_clk) begin
    if (!ctl_reset_n) begin
      front_state_q        <= FRONT_IDLE;
      read_held_q          <= 1'b0;
      write_address_held_q <= 1'b0;
      write_data_held_q    <= 1'b0;
      response_error_q     <= 1'b0;
      read_data_q          <= '0;
    end else begin
      // capture channels
      if (read_accept) begin
        read_held_q    <= 1'b1;
        read_address_q <= cfg_araddr[11:2];
      end
      if (write_address_accept) begin
        write_address_held_q <= 1'b1;
        write_address_q      <= cfg_awaddr[11:2];
      end
      if (write_data_accept) begin
        write_data_held_q <= 1'b1;
        write_data_q      <= cfg_wdata;
        write_strobe_q    <= cfg_wstrb;
      end

      // serve one transfer, reads first
      case (front_state_q)
        FRONT_IDLE: begin
          if (read_held_q) begin
            if (read_fail) begin
              front_state_q    <= FRONT_READ_RESPONSE;
              response_error_q <= 1'b1;
              read_data_q      <= '0;
            end else if (core_idle) begin
              front_state_q <= FRONT_READ;
            end
          end else if (write_address_held_q && write_data_held_q) begin
            if (write_fail) begin
              front_state_q    <= FRONT_WRITE_RESPONSE;
              response_error_q <= 1'b1;
            end else if (core_idle) begin
              front_state_q <= FRONT_WRITE;
            end
          end
        end
        FRONT_READ: begin
          if (core_reset) begin
            front_state_q    <= FRONT_READ_RESPONSE;
            response_error_q <= 1'b1;
            read_data_q      <= '0;
          end else if (core_done_q) begin
            front_state_q    <= FRONT_READ_RESPONSE;
            response_error_q <= 1'b0;
            read_data_q      <= core_read_data_q;
          end
        end
        FRONT_WRITE: begin
          if (core_reset) begin
            front_state_q    <= FRONT_WRITE_RESPONSE;
            response_error_q <= 1'b1;
          end else if (core_done_q) begin
            front_state_q    <= FRONT_WRITE_RESPONSE;
            response_error_q <= 1'b0;
          end
        end
        FRONT_READ_RESPONSE: begin
          if (cfg_rready) begin
            front_state_q <= FRONT_IDLE;
            read_held_q   <= 1'b0;
          end
        end
        FRONT_WRITE_RESPONSE: begin
          if (cfg_bready) begin
            front_state_q        <= FRONT_IDLE;
            write_address_held_q <= 1'b0;
            write_data_held_q    <= 1'b0;
          end
        end
        default: begin
          front_state_q <= FRONT_IDLE;
        end
      endcase
    end
  end

  // Take the control phase from a register beside the pin. ctl_clk_en alternates, so a cycle ends on a ctl_clk
  // edge exactly when the pin was low in the cycle before, and the pin's large fanout starts at a register.
  always_ff @(posedge clk) begin
    ctl_phase_q <= ctl_clk_en;
  end

  assign ctl_edge = ~ctl_phase_q;

  // Core request stage. It moves only in cycles that end on a ctl_clk edge, so the front end sees
  // core_done_q, core_busy_q and core_read_data_q stable for a whole control cycle.
  assign core_idle  = ~core_done_q & ~core_busy_q;
  assign take       = ctl_edge & request_valid & core_idle;
  assign write_take = take & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_done_q <= 1'b0;
      core_busy_q <= 1'b0;
    end else if (ctl_edge) begin
      if (take) begin
        core_busy_q <= key_write_start;
        core_done_q <= ~key_write_start;
      end else if (core_busy_q) begin
        // Hold the write until the key store has taken the key, so that its B response follows kw_ready and
        // KEY_DATA cannot change under kw_data.
        if (!kw_valid_q) begin
          core_busy_q <= 1'b0;
          core_done_q <= request_valid;
        end
      end else if (!request_valid) begin
        core_done_q <= 1'b0;
      end
    end
  end

  // Register the read decode a cycle before the take. The address has been held since the previous control cycle,
  // so the registered value is always that of the address being served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_value_q     <= '0;
      core_read_data_q <= '0;
    end else begin
      read_value_q <= read_value;
      if (take && !request_write) begin
        core_read_data_q <= read_value_q;
      end
    end
  end

  // Read decode
  always_comb begin
    logic [27:0] base;
    logic [27:0] meta;
    logic [63:0] root;
    base       = base_q[read_address_q[5:3]];
    meta       = meta_q[read_address_q[5:3]];
    root       = root_q[read_address_q[5:3]];
    read_value = '0;
    if (read_address_q[9:6] == REGION_PAGE) begin
      case (read_address_q[2:0])
        FIELD_BASE_LO: read_value = {base[19:0], 12'b0};
        FIELD_BASE_HI: read_value = {24'b0, base[27:20]};
        FIELD_META_LO: read_value = {meta[19:0], 12'b0};
        FIELD_META_HI: read_value = {24'b0, meta[27:20]};
        FIELD_CONFIG:  read_value = {22'b0, ready_q[read_address_q[5:3]], valid_q[read_address_q[5:3]], 5'b0,
                                     levels_q[read_address_q[5:3]]};
        FIELD_ROOT_LO: read_value = root[31:0];
        FIELD_ROOT_HI: read_value = root[63:32];
        default:       read_value = '0;
      endcase
    end else begin
      case (read_address_q)
        ADDRESS_ID:            read_value = BLOCK_ID;
        ADDRESS_CONTROL:       read_value = {30'b0, control_q};
        ADDRESS_STATUS:        read_value = {28'b0, status_walker_busy, status_stall, init_busy, status_idle};
        ADDRESS_IRQ_STATUS:    read_value = {24'b0, irq_status_q};
        ADDRESS_IRQ_ENABLE:    read_value = {24'b0, irq_enable_q};
        ADDRESS_LATENCY:       read_value = {24'b0, latency_q};
        ADDRESS_OVERFLOW_PAGE: read_value = {4'b0, overflow_page_q};
        ADDRESS_KEY_VALID_LO:  read_value = key_valid[31:0];
        ADDRESS_KEY_VALID_HI:  read_value = key_valid[63:32];
        ADDRESS_COUNT_READS:   read_value = read_count_q;
        ADDRESS_COUNT_WRITES:  read_value = write_count_q;
        ADDRESS_COUNT_MISSES:  read_value = miss_count_q;
        ADDRESS_COUNT_FAILS:   read_value = fail_count_q;
        default:               read_value = '0;
      endcase
    end
  end

  // Byte enables of the write
  assign write_mask = {{8{write_strobe_q[3]}}, {8{write_strobe_q[2]}}, {8{write_strobe_q[1]}}, {8{write_strobe_q[0]}}};

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= '0;
    end else if (write_take && write_address_q == ADDRESS_CONTROL && write_strobe_q[0]) begin
      control_q <= write_data_q[1:0];
    end
  end

  assign ctl_enable  = control_q[0];
  assign ctl_quiesce = control_q[1];

  // Interrupt status and enable
  assign irq_set = {
    event_read_fail,
    init_done,
    event_fill_fail,
    event_reencrypt_fail,
    event_meta_write_error,
    event_write_error,
    event_node_overflow,
    event_page_overflow
  };

  always_comb begin
    irq_clear = '0;
    if (write_take && write_address_q == ADDRESS_IRQ_STATUS && write_strobe_q[0]) begin
      irq_clear = write_data_q[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      if (write_take && write_address_q == ADDRESS_IRQ_ENABLE && write_strobe_q[0]) begin
        irq_enable_q <= write_data_q[7:0];
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // Latency sample and overflow page
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_q       <= '0;
      overflow_page_q <= '0;
    end else begin
      if (latency_valid) begin
        latency_q <= latency_value;
      end
      if (event_page_overflow) begin
        overflow_page_q <= overflow_page;
      end
    end
  end

  // Key write
  assign key_write_start = write_take && write_address_q == ADDRESS_KEY_CONTROL && write_strobe_q[3]
                           && write_data_q[31];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_id_q   <= '0;
      kw_valid_q <= 1'b0;
    end else begin
      if (write_take && write_address_q == ADDRESS_KEY_CONTROL && write_strobe_q[0]) begin
        key_id_q <= write_data_q[5:0];
      end
      if (key_write_start) begin
        kw_valid_q <= 1'b1;
      end else if (kw_ready) begin
        kw_valid_q <= 1'b0;
      end
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_key_data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_data_q[word] <= '0;
      end else if (write_take && write_address_q == {KEY_DATA_PAGE, 3'(word)}) begin
        key_data_q[word] <= (key_data_q[word] & ~write_mask) | (write_data_q & write_mask);
      end
    end
  end

  assign kw_valid = kw_valid_q;
  assign kw_id    = key_id_q;
  assign kw_data  = key_data_q;

  // Region initialisation
  assign init_busy    = init_active_q | status_init_busy;
  assign init_write   = write_take && write_address_q == ADDRESS_INIT_CONTROL && !init_busy;
  assign init_start   = init_write && write_strobe_q[3] && write_data_q[31];
  assign start_region = write_strobe_q[0] ? write_data_q[2:0] : init_region_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_region_q <= '0;
      init_valid_q  <= 1'b0;
      init_active_q <= 1'b0;
    end else begin
      if (init_write && write_strobe_q[0]) begin
        init_region_q <= write_data_q[2:0];
      end
      if (init_start) begin
        init_valid_q <= 1'b1;
      end else if (init_accept) begin
        init_valid_q <= 1'b0;
      end
      if (init_start) begin
        init_active_q <= 1'b1;
      end else if (init_done) begin
        init_active_q <= 1'b0;
      end
    end
  end

  assign init_valid  = init_valid_q;
  assign init_region = init_region_q;

  // Region table
  always_comb begin
    ready_set   = '0;
    ready_clear = '0;
    if (init_done) begin
      ready_set[init_region_q] = 1'b1;
    end
    if (init_start) begin
      ready_clear[start_region] = 1'b1;
    end
    if (write_take && write_address_q[9:6] == REGION_PAGE && write_address_q[2:0] <= FIELD_CONFIG) begin
      ready_clear[write_address_q[5:3]] = 1'b1;
    end
  end

  // A register write in the cycle of init_done wins, so a region changed during its initialisation stays not ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= (ready_q | ready_set) & ~ready_clear;
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_region
    logic region_write;

    assign region_write = write_take && write_address_q[9:3] == {REGION_PAGE, 3'(r)};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base_q[r]   <= '0;
        meta_q[r]   <= '0;
        levels_q[r] <= '0;
        valid_q[r]  <= 1'b0;
      end else if (region_write) begin
        case (write_address_q[2:0])
          FIELD_BASE_LO: begin
            base_q[r][19:0] <= (base_q[r][19:0] & ~write_mask[31:12]) | (write_data_q[31:12] & write_mask[31:12]);
          end
          FIELD_BASE_HI: begin
            base_q[r][27:20] <= (base_q[r][27:20] & ~write_mask[7:0]) | (write_data_q[7:0] & write_mask[7:0]);
          end
          FIELD_META_LO: begin
            meta_q[r][19:0] <= (meta_q[r][19:0] & ~write_mask[31:12]) | (write_data_q[31:12] & write_mask[31:12]);
          end
          FIELD_META_HI: begin
            meta_q[r][27:20] <= (meta_q[r][27:20] & ~write_mask[7:0]) | (write_data_q[7:0] & write_mask[7:0]);
          end
          FIELD_CONFIG: begin
            if (write_strobe_q[0]) begin
              levels_q[r] <= write_data_q[2:0];
            end
            if (write_strobe_q[1]) begin
              valid_q[r] <= write_data_q[8];
            end
          end
          default: begin
          end
        endcase
      end
    end

    // Root counter, written by the walker only
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        root_q[r] <= '0;
      end else if (root_wr_valid && root_wr_region == 3'(r)) begin
        root_q[r] <= root_wr_value;
      end
    end
  end

  assign region_base   = base_q;
  assign region_meta   = meta_q;
  assign region_levels = levels_q;
  assign region_valid  = valid_q;
  assign region_ready  = ready_q;

  assign region_root = root_q;

  // Event counters
  assign fail_events = {1'b0, event_read_fail} + {1'b0, event_fill_fail} + {1'b0, event_reencrypt_fail};

  // Register the events before counting, because they arrive late from the core units and the 32-bit
  // increments would follow them in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_read_q  <= 1'b0;
      count_write_q <= 1'b0;
      count_miss_q  <= 1'b0;
      count_fails_q <= '0;
    end else begin
      count_read_q  <= event_read;
      count_write_q <= event_write;
      count_miss_q  <= event_miss;
      count_fails_q <= fail_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count_q  <= '0;
      write_count_q <= '0;
      miss_count_q  <= '0;
      fail_count_q  <= '0;
    end else begin
      read_count_q  <= read_count_q + {31'b0, count_read_q};
      write_count_q <= write_count_q + {31'b0, count_write_q};
      miss_count_q  <= miss_count_q + {31'b0, count_miss_q};
      fail_count_q  <= fail_count_q + {30'b0, count_fails_q};
    end
  end

endmodule
