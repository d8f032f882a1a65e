// Host block unit testbench

`timescale 1ns / 1ps

module host_tb;
  import mastiff_pkg::*;

  localparam int OSC_HZ = 9_687_500;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  // clocks
  real core_half = 1000.0 / (2.0 * 90.0);
  real tx_half   = 1000.0 / (2.0 * 125.0);
  real osc_half;
  real rx_half [4];
  int  osc_ppm = 0;

  logic       core_clk = 1'b0;
  logic       tx_clk   = 1'b0;
  logic       osc_clk  = 1'b0;
  logic [3:0] rx_clk   = 4'b0;
  logic       core_run = 1'b1;
  logic       tx_run   = 1'b1;
  logic [3:0] rx_run   = 4'hf;

  initial begin
    if (!$value$plusargs("osc_ppm=%d", osc_ppm)) osc_ppm = 0;
    osc_half = 1.0e9 / (2.0 * real'(OSC_HZ) * (1.0 + real'(osc_ppm) / 1.0e6));
    rx_half[0] = tx_half * (1.0 + 40.0e-6);
    rx_half[1] = tx_half * (1.0 - 60.0e-6);
    rx_half[2] = tx_half * (1.0 + 95.0e-6);
    rx_half[3] = tx_half * (1.0 - 15.0e-6);
  end

  initial begin
    #0.1;
    forever begin
      #(core_half);
      if (core_run) core_clk = !core_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(tx_half);
      if (tx_run) tx_clk = !tx_clk;
    end
  end

  initial begin
    #0.7;
    forever begin
      #(osc_half);
      osc_clk = !osc_clk;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    initial begin
      #(0.9 + 0.6 * port);
      forever begin
        #(rx_half[port]);
        if (rx_run[port]) rx_clk[port] = !rx_clk[port];
      end
    end
  end

  // resets and PLL locks
  logic por_n         = 1'b1;
  logic tx_pll_lock   = 1'b0;
  logic core_pll_lock = 1'b0;
  logic osc_rst_n;
  logic core_rst_n;
  logic tx_rst_n;

  // quad-SPI pins
  logic       sclk     = 1'b0;
  logic       cs_n     = 1'b1;
  logic [3:0] host_out = 4'h0;
  logic       host_oe  = 1'b0;
  logic [3:0] dut_io_out;
  logic       dut_io_oe;
  logic [3:0] io_pins;

  assign io_pins = dut_io_oe ? dut_io_out : host_out;

  // design
  logic                  req_toggle, req_write, pop_toggle;
  logic [REG_ADDR_W-1:0] req_addr;
  logic [REG_DATA_W-1:0] req_wdata, rsp_rdata;
  logic [5:0]            reset_toggle;

  logic        rule_we, l1_we, profile_we, range_we;
  logic [5:0]  rule_index, profile_index, range_index, range_wdata;
  logic [1:0]  rule_word, profile_word;
  logic [31:0] rule_wdata, profile_wdata;
  logic        l1_trie, range_trie;
  logic [11:0] l1_index;
  logic [20:0] l1_wdata;

  logic        trie_req_valid, trie_req_ready, trie_req_write, trie_rd_valid;
  logic [19:0] trie_req_addr;
  logic [35:0] trie_req_wdata, trie_rd_data;

  logic          meter_valid, meter_ready, meter_write;
  logic [18:0]   meter_bucket;
  meter_record_t meter_record;
  logic          event_rd_valid, event_pop, event_lost;
  logic [35:0]   event_rd_data;
  logic [12:0]   event_count;

  logic        commit_request, shadow_refused, error_clear, commit_busy, active_bank, write_error;
  logic        commit_pulse;
  logic        reuse_valid, reuse_ready;
  logic [18:0] reuse_bucket;
  logic [1:0]  enter_valid = 2'b00;
  logic [1:0]  enter_epoch = 2'b00;
  logic        retire_valid = 1'b0;
  logic        retire_epoch = 1'b0;
  logic        reuse_pending = 1'b0;
  logic        old_epoch_empty;
  bit          reuse_armed_next = 1'b0;

  logic        kick_toggle, arm_toggle, force_bypass;
  logic [15:0] wdog_timeout;
  logic        sup_bypass, sup_tx_locked, sup_core_locked, sup_lapsed;
  logic [3:0]  sup_rx_alive;
  logic [1:0]  relay_drive;
  logic        core_arst_n, tx_arst_n;
  logic [3:0]  rx_arst_n;

  logic        cnt_port;
  logic [2:0]  cnt_index;
  logic [31:0] cnt_value_a, cnt_value_b;

  reset_sync osc_reset  (.clk(osc_clk),  .arst_n(por_n),       .rst_n(osc_rst_n));
  reset_sync core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));
  reset_sync tx_reset   (.clk(tx_clk),   .arst_n(tx_arst_n),   .rst_n(tx_rst_n));

  qspi_target target (
    .sclk, .cs_n, .io_in(io_pins), .io_out(dut_io_out), .io_oe(dut_io_oe),
    .req_toggle, .req_write, .req_addr, .req_wdata, .pop_toggle, .rsp_rdata, .reset_toggle
  );

  host_regs regs (
    .core_clk, .core_rst_n,
    .req_toggle, .req_write, .req_addr, .req_wdata, .pop_toggle, .rsp_rdata,
    .rule_we, .rule_index, .rule_word, .rule_wdata,
    .l1_we, .l1_trie, .l1_index, .l1_wdata,
    .profile_we, .profile_index, .profile_word, .profile_wdata,
    .range_we, .range_trie, .range_index, .range_wdata,
    .trie_req_valid, .trie_req_ready, .trie_req_write, .trie_req_addr, .trie_req_wdata,
    .trie_rd_valid, .trie_rd_data,
    .meter_valid, .meter_ready, .meter_write, .meter_bucket, .meter_record,
    .event_rd_valid, .event_rd_data, .event_pop, .event_count, .event_lost,
    .commit_request, .shadow_refused, .error_clear, .commit_busy, .active_bank, .write_error,
    .reuse_valid, .reuse_ready, .reuse_bucket,
    .kick_toggle, .arm_toggle, .force_bypass, .wdog_timeout,
    .sup_bypass, .sup_tx_pll_locked(sup_tx_locked), .sup_core_pll_locked(sup_core_locked),
    .sup_rx_alive, .sup_wdog_lapsed(sup_lapsed),
    .cnt_port, .cnt_index, .cnt_value_a, .cnt_value_b,
    .sample_read_addr(), .sample_rdata(32'h0), .sample_write(), .sample_write_addr(), .sample_wdata()
  );

  commit_seq commit (
    .core_clk, .core_rst_n,
    .commit_request, .enter_valid, .enter_epoch, .retire_valid, .retire_epoch,
    .shadow_refused, .error_clear, .reuse_pending,
    .active_bank, .busy(commit_busy), .commit_pulse, .old_epoch_empty, .write_error
  );

  // Arm a reuse list at the commit pulse, as the meter engine does
  always @(posedge core_clk) begin
    if (commit_pulse && reuse_armed_next) begin
      reuse_pending    <= 1'b1;
      reuse_armed_next <= 1'b0;
    end
  end

  supervisor #(.OSC_HZ(OSC_HZ)) supervise (
    .osc_clk, .osc_rst_n, .tx_pll_lock, .core_pll_lock, .core_clk, .tx_clk, .rx_clk,
    .kick_toggle, .arm_toggle, .force_bypass, .wdog_timeout, .reset_toggle,
    .relay_drive, .bypass(sup_bypass), .core_arst_n, .tx_arst_n, .rx_arst_n,
    .tx_pll_locked(sup_tx_locked), .core_pll_locked(sup_core_locked),
    .rx_alive(sup_rx_alive), .wdog_lapsed(sup_lapsed)
  );

  // random ready pattern shared by the port models
  logic [15:0] lfsr = 16'hACE1;
  always @(posedge core_clk) lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

  // Port modes: random ready, held busy, or busy for a random number of cycles after each
  // operation is offered (delay mode)
  bit hold_trie  = 1'b0;
  bit hold_meter = 1'b0;
  bit hold_reuse = 1'b0;
  bit delay_mode = 1'b0;
  int trie_wait  = 0;
  int meter_wait = 0;
  int trie_delay  = 0;
  int meter_delay = 0;

  always @(posedge core_clk) begin
    trie_wait  <= trie_req_valid && !trie_req_ready ? trie_wait + 1 : 0;
    meter_wait <= meter_valid && !meter_ready ? meter_wait + 1 : 0;
    if (trie_req_valid && trie_req_ready) trie_delay <= $urandom_range(0, 150);
    if (meter_valid && meter_ready) meter_delay <= $urandom_range(0, 150);
  end

  assign trie_req_ready = core_rst_n && !hold_trie && (delay_mode ? trie_wait >= trie_delay : lfsr[0]);
  assign meter_ready    = core_rst_n && !hold_meter && (delay_mode ? meter_wait >= meter_delay : lfsr[1]);
  // The reuse list is ready while it has room, as in the meter engine
  assign reuse_ready    = core_rst_n && !hold_reuse;

  // trie SRAM model behind the host port
  logic [35:0] trie_mem [256];

  initial for (int word = 0; word < 256; word++) trie_mem[word] = 36'hF_0000_0000 | word;
  logic [19:0] trie_write_addr [16];
  int          trie_writes = 0;
  logic [35:0] trie_pipe [SRAM_RD_LATENCY];
  logic [SRAM_RD_LATENCY-1:0] trie_pipe_valid = '0;

  always @(posedge core_clk) begin
    trie_pipe_valid <= {trie_pipe_valid[SRAM_RD_LATENCY-2:0],
                        trie_req_valid && trie_req_ready && !trie_req_write};
    trie_pipe[0] <= trie_mem[trie_req_addr[7:0]];
    for (int stage = 1; stage < SRAM_RD_LATENCY; stage++) trie_pipe[stage] <= trie_pipe[stage-1];
    if (trie_req_valid && trie_req_ready && trie_req_write) begin
      trie_mem[trie_req_addr[7:0]] <= trie_req_wdata;
      trie_write_addr[trie_writes % 16] <= trie_req_addr;
      trie_writes <= trie_writes + 1;
    end
  end

  // log every trie and meter operation in the order the ports take them
  localparam int LOG_SIZE = 1024;
  logic        trie_log_write [LOG_SIZE];
  logic [19:0] trie_log_addr  [LOG_SIZE];
  logic [35:0] trie_log_data  [LOG_SIZE];
  int          trie_log_count = 0;
  logic        meter_log_write  [LOG_SIZE];
  logic [18:0] meter_log_bucket [LOG_SIZE];
  int          meter_log_count  = 0;

  always @(posedge core_clk) begin
    if (trie_req_valid && trie_req_ready) begin
      trie_log_write[trie_log_count % LOG_SIZE] = trie_req_write;
      trie_log_addr[trie_log_count % LOG_SIZE]  = trie_req_addr;
      trie_log_data[trie_log_count % LOG_SIZE]  = trie_req_wdata;
      trie_log_count++;
    end
    if (meter_valid && meter_ready) begin
      meter_log_write[meter_log_count % LOG_SIZE]  = meter_write;
      meter_log_bucket[meter_log_count % LOG_SIZE] = meter_bucket;
      meter_log_count++;
    end
  end

  assign trie_rd_valid = trie_pipe_valid[SRAM_RD_LATENCY-1];
  assign trie_rd_data  = trie_pipe[SRAM_RD_LATENCY-1];

  // event FIFO model
  logic [35:0] event_mem [64];
  int          event_head = 0;
  int          event_tail = 0;
  int          pops = 0;
  int          bad_pops = 0;

  assign event_rd_valid = core_rst_n && event_tail != event_head;
  assign event_rd_data  = event_mem[event_head % 64];
  assign event_count    = 13'(event_tail - event_head);

  task automatic push_event(input logic [35:0] word);
    event_mem[event_tail % 64] = word;
    event_tail = event_tail + 1;
  endtask

  // meter engine model: host operations are logged and a read queues its record
  int            meter_ops = 0;
  logic          last_meter_write;
  logic [18:0]   last_meter_bucket;
  meter_record_t last_meter_record;
  meter_record_t meter_store [16];

  always @(posedge core_clk) begin
    if (event_pop) begin
      if (event_tail == event_head) bad_pops++;
      else event_head++;
      pops++;
    end
    if (meter_valid && meter_ready) begin
      meter_ops++;
      last_meter_write  = meter_write;
      last_meter_bucket = meter_bucket;
      last_meter_record = meter_record;
      if (meter_write) begin
        meter_store[meter_bucket[3:0]] = meter_record;
      end else begin
        push_event({EVENT_RECORD, 13'b0, meter_bucket});
        push_event(record_word0(meter_store[meter_bucket[3:0]]));
        push_event(record_word1(meter_store[meter_bucket[3:0]]));
      end
    end
  end

  // reuse and table write monitors
  int          reuse_count = 0;
  logic [18:0] last_reuse;
  int          rule_writes = 0, profile_writes = 0, range_writes = 0, l1_writes = 0;
  logic [39:0] last_rule, last_profile;
  logic [12:0] last_range;
  logic [33:0] last_l1;
  int          commit_pulses = 0;

  always @(posedge core_clk) begin
    if (reuse_valid && reuse_ready) begin
      reuse_count++;
      last_reuse = reuse_bucket;
    end
    if (rule_we) begin
      rule_writes++;
      last_rule = {rule_index, rule_word, rule_wdata};
    end
    if (profile_we) begin
      profile_writes++;
      last_profile = {profile_index, profile_word, profile_wdata};
    end
    if (range_we) begin
      range_writes++;
      last_range = {range_trie, range_index, range_wdata};
    end
    if (l1_we) begin
      l1_writes++;
      last_l1 = {l1_trie, l1_index, l1_wdata};
    end
    if (commit_pulse) commit_pulses++;
  end

  // port counters, valid two cycles after the select
  function automatic logic [31:0] counter_value(input int port, input int index);
    return 32'hC0DE_0000 | (port << 8) | index;
  endfunction

  logic [31:0] cnt_a_stage, cnt_b_stage;

  always @(posedge core_clk) begin
    cnt_a_stage <= counter_value(int'(cnt_port), int'(cnt_index));
    cnt_b_stage <= counter_value(2 + int'(cnt_port), int'(cnt_index));
    cnt_value_a <= cnt_a_stage;
    cnt_value_b <= cnt_b_stage;
  end

  // event_lost pulse source
  logic lost_pulse = 1'b0;
  assign event_lost = lost_pulse;

  // bus contention and request bookkeeping
  int contention = 0;
  int requests_sent = 0;
  real request_time = 0.0;
  real longest_read = 0.0;
  int requests_taken = 0;
  int overwritten = 0;

  always @(posedge sclk) if (host_oe && dut_io_oe) contention++;
  // A new request overwrites the holding registers of the target, so the core must have
  // consumed the previous toggle (taken it, or dropped it in reset) before the next one.
  logic toggle_last = 1'b0;

  always @(req_toggle) if (req_toggle !== toggle_last) begin
    toggle_last = req_toggle;
    requests_sent++;
    request_time = $realtime;
    if (regs.req_seen == req_toggle) begin
      overwritten++;
      $display("FAIL at %0.1f ns: request to %04h overwrites one the core has not taken",
               $realtime, req_addr);
    end
  end

  real regs_take_time = 0.0;


  // time from a read request in the qspi domain to its data in rsp_rdata
  always @(posedge core_clk) begin
    if (core_rst_n && regs.request_valid && !regs.request_write && regs.read_wait == 0 &&
        $realtime - request_time > longest_read) begin
      longest_read = $realtime - request_time;
    end
  end

  always @(posedge core_clk) begin
    if (regs.take) begin
      requests_taken++;
      regs_take_time = $realtime;
    end
  end

  // quad-SPI host, mode 0 at 50 MHz
  real         sclk_half   = 10.0;
  real         cs_high     = 10.0;
  logic [31:0] words [16];
  int          hold_edge   = -1;
  logic        hold_release = 1'b1;

  task automatic qspi_transaction(input logic [7:0] command, input logic [15:0] address,
                                  input int count, input int stop_after);
    int total;
    int data_index;
    logic [31:0] word;
    total = (command == QSPI_READ) ? 14 + 8 * count : 6 + 8 * count;
    if (stop_after >= 0 && stop_after < total) total = stop_after;
    for (int index = 0; index < count && command == QSPI_READ; index++) words[index] = 'x;

    cs_n = 1'b0;
    for (int edge_index = 0; edge_index < total; edge_index++) begin
      // drive this cycle's nibble after the falling edge
      if (edge_index < 2) begin
        host_oe  = 1'b1;
        host_out = command[7 - 4 * edge_index -: 4];
      end else if (edge_index < 6) begin
        host_out = address[15 - 4 * (edge_index - 2) -: 4];
      end else if (command == QSPI_WRITE) begin
        data_index = edge_index - 6;
        word       = words[data_index / 8];
        host_out   = word[31 - 4 * (data_index % 8) -: 4];
      end else begin
        host_oe = 1'b0;
      end
      #(sclk_half);

      if (edge_index == hold_edge) wait (hold_release);

      // sample read data launched on the previous rising edge
      if (command == QSPI_READ && edge_index >= 14) begin
        data_index = edge_index - 14;
        check(dut_io_oe === 1'b1, "target drives IO during read data");
        word = words[data_index / 8];
        word[31 - 4 * (data_index % 8) -: 4] = io_pins;
        words[data_index / 8] = word;
      end
      sclk = 1'b1;
      #(sclk_half);
      sclk = 1'b0;
    end

    #(sclk_half / 2.0);
    cs_n    = 1'b1;
    host_oe = 1'b0;
    #(cs_high);
    check(dut_io_oe === 1'b0, "target releases IO at CS_N high");
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    words[0] = data;
    qspi_transaction(QSPI_WRITE, address, 1, -1);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    qspi_transaction(QSPI_READ, address, 1, -1);
    data = words[0];
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check(((data ^ expected) & mask) == 0 && !$isunknown(data),
          $sformatf("%s: read %04h = %08h, expected %08h mask %08h", what, address, data,
                    expected, mask));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // run a reset sequence from power-up
  task automatic power_up();
    real start;
    $display("power-up: reads and writes while the core is held in reset");
    #1;
    por_n = 1'b0;

    // clock the target from time zero, across the release of the oscillator reset
    fork
      expect_read(REG_ID, 32'h0, 32'hffff_ffff, "ID read across the power-on reset");
      begin
        #200;
        por_n = 1'b1;
      end
    join
    expect_read(REG_ID, 32'h0, 32'hffff_ffff, "ID during core reset reads zero");
    reg_write(REG_SCRATCH, 32'h1234_5678);
    check(requests_taken == 0, "no request taken during core reset");
    tx_pll_lock   = 1'b1;
    core_pll_lock = 1'b1;
    start = $realtime;
    while (core_rst_n !== 1'b1 && $realtime - start < 100_000.0) #10;
    check(core_rst_n === 1'b1, "core reset released after lock");
    $display("  core reset released %0.2f us after lock", ($realtime - start) / 1000.0);
  endtask

  task automatic test_first_access();
    $display("first access after power-on");
    expect_read(REG_ID, DEVICE_ID, 32'hffff_ffff, "ID first access");
    expect_read(REG_VERSION, 32'h0001_0000, 32'hffff_ffff, "VERSION");
    expect_read(REG_SCRATCH, 32'h0, 32'hffff_ffff, "write during reset was dropped");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    $display("register classes");

    foreach (words[index]) words[index] = 32'h0;
    reg_write(REG_SCRATCH, 32'hA5A5_5A5A);
    expect_read(REG_SCRATCH, 32'hA5A5_5A5A, 32'hffff_ffff, "SCRATCH");
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_read(REG_SCRATCH, 32'hFFFF_FFFF, 32'hffff_ffff, "SCRATCH ones");
    reg_write(REG_ID, 32'h0);
    expect_read(REG_ID, DEVICE_ID, 32'hffff_ffff, "ID is read-only");

    reg_write(REG_WDOG_TIMEOUT, 32'hFFFF_ABCD);
    expect_read(REG_WDOG_TIMEOUT, 32'h0000_ABCD, 32'hffff_ffff, "WDOG_TIMEOUT keeps 16 bits");
    reg_write(REG_WDOG_TIMEOUT, 32'h0);

    expect_read(REG_STATUS, 32'h0000_00F7, 32'h0000_1FFF, "STATUS after power-up");
    expect_read(REG_COMMIT, 32'h0, 32'hffff_ffff, "COMMIT idle");

    // write-only and unmapped addresses read as zero
    expect_read(REG_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL reads zero");
    expect_read(REG_TRIE_DATA_LO, 32'h0, 32'hffff_ffff, "TRIE_DATA_LO reads zero");
    expect_read(REG_METER_CMD, 32'h0, 32'hffff_ffff, "METER_CMD reads zero");
    expect_read(16'h0060, 32'h0, 32'hffff_ffff, "unmapped reads zero");
    expect_read(REG_RULE_BASE, 32'h0, 32'hffff_ffff, "RULE reads zero");
    expect_read(16'h0108, 32'h0, 32'hffff_ffff, "counter slot 8 reads zero");

    // port counters
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 8; index++) begin
        reg_read(REG_PORT_BASE + 16'(16 * port + index), data);
        check(data == counter_value(port, index),
              $sformatf("port %0d counter %0d = %08h", port, index, data));
      end
    end

    // shadow tables
    reg_write(REG_RULE_BASE + 16'(4 * 63 + 3), 32'h8000_0003);
    wait_core(4);
    check(rule_writes == 1 && last_rule == {6'd63, 2'd3, 32'h8000_0003}, "RULE 63 word 3");
    reg_write(REG_RULE_BASE + 16'(4 * 17 + 1), 32'hFFFF_0050);
    wait_core(4);
    check(rule_writes == 2 && last_rule == {6'd17, 2'd1, 32'hFFFF_0050}, "RULE 17 word 1");
    reg_write(REG_PROFILE_BASE + 16'(4 * 5 + 1), 32'h0007_FFFF);
    wait_core(4);
    check(profile_writes == 1 && last_profile == {6'd5, 2'd1, 32'h0007_FFFF}, "PROFILE 5 word 1");
    reg_write(REG_PROFILE_BASE + 16'(4 * 63 + 0), 32'hC500_1234);
    wait_core(4);
    check(profile_writes == 2 && last_profile == {6'd63, 2'd0, 32'hC500_1234}, "PROFILE 63 word 0");
    reg_write(REG_RANGE_BASE + 16'(64 + 63), 32'hFFFF_FFFF);
    wait_core(4);
    check(range_writes == 1 && last_range == {1'b1, 6'd63, 6'h3F}, "RANGE trie 1 entry 63");
    reg_write(REG_RANGE_BASE + 16'd2, 32'h0000_0015);
    wait_core(4);
    check(range_writes == 2 && last_range == {1'b0, 6'd2, 6'h15}, "RANGE trie 0 entry 2");
    reg_write(REG_L1_BASE + 16'h1FFF, 32'hFFFF_FFFF);
    wait_core(4);
    check(l1_writes == 1 && last_l1 == {1'b1, 12'hFFF, 21'h1F_FFFF}, "L1 trie 1 entry 4095");
    reg_write(REG_L1_BASE + 16'h0000, 32'h0012_3456);
    wait_core(4);
    check(l1_writes == 2 && last_l1 == {1'b0, 12'h000, 21'h12_3456}, "L1 trie 0 entry 0");
  endtask

  task automatic test_back_to_back();
    logic [31:0] shadow [5];
    logic [31:0] data;
    int          choice;
    $display("bursts and back-to-back transactions with %0.1f ns CS_N high", cs_high);

    // burst write and read back with auto-increment
    words[0] = 32'h0001_2345;
    words[1] = 32'hDEAD_BEEF;
    words[2] = 32'h0000_000A;
    words[3] = 32'h0BAD_F00D;
    words[4] = 32'h0000_0005;
    qspi_transaction(QSPI_WRITE, REG_METER_BUCKET, 5, -1);
    qspi_transaction(QSPI_READ, REG_METER_BUCKET, 5, -1);
    check(words[0] == 32'h0001_2345 && words[1] == 32'hDEAD_BEEF && words[2] == 32'h0000_000A &&
          words[3] == 32'h0BAD_F00D && words[4] == 32'h0000_0005,
          $sformatf("burst read back %08h %08h %08h %08h %08h", words[0], words[1], words[2],
                    words[3], words[4]));
    for (int index = 0; index < 5; index++) shadow[index] = words[index];

    // random single transactions, each followed by the minimum CS_N high time
    for (int trial = 0; trial < 40; trial++) begin
      choice = $urandom_range(0, 4);
      if ($urandom_range(0, 1) == 1) begin
        data = $urandom;
        if (choice == 0) data = data & 32'h0007_FFFF;
        if (choice == 2 || choice == 4) data = data & 32'hF;
        reg_write(REG_METER_BUCKET + 16'(choice), data);
        shadow[choice] = data;
      end else begin
        reg_read(REG_METER_BUCKET + 16'(choice), data);
        check(data == shadow[choice], $sformatf("back-to-back read %0d = %08h, expected %08h",
                                                choice, data, shadow[choice]));
      end
    end

    // sweep the phase of SCLK against core_clk
    reg_write(REG_SCRATCH, 32'h600D_CAFE);
    for (int step = 0; step < 24; step++) begin
      #(0.47 * step);
      expect_read(REG_SCRATCH, 32'h600D_CAFE, 32'hffff_ffff, $sformatf("phase step %0d", step));
    end
  endtask

  task automatic test_aborts();
    int pops_before;
    $display("transactions aborted in each phase");
    reg_write(REG_SCRATCH, 32'h1111_1111);

    // command, address and write data phases leave SCRATCH alone
    words[0] = 32'h2222_2222;
    qspi_transaction(QSPI_WRITE, REG_SCRATCH, 1, 1);
    expect_read(REG_SCRATCH, 32'h1111_1111, 32'hffff_ffff, "abort in command");
    qspi_transaction(QSPI_WRITE, REG_SCRATCH, 1, 4);
    expect_read(REG_SCRATCH, 32'h1111_1111, 32'hffff_ffff, "abort in address");
    qspi_transaction(QSPI_WRITE, REG_SCRATCH, 1, 6 + 7);
    expect_read(REG_SCRATCH, 32'h1111_1111, 32'hffff_ffff, "abort in write data");
    reg_write(REG_METER_W0_LO, 32'h7777_7777);
    words[0] = 32'h0000_3333;
    words[1] = 32'h4444_4444;
    qspi_transaction(QSPI_WRITE, REG_METER_BUCKET, 2, 6 + 8 + 5);
    expect_read(REG_METER_BUCKET, 32'h0000_3333, 32'hffff_ffff, "first word of an aborted burst");
    expect_read(REG_METER_W0_LO, 32'h7777_7777, 32'hffff_ffff, "abort in second write word");

    // reads aborted before the last nibble of EVENT_HI is sampled pop nothing
    push_event(36'h1_0000_0001);
    push_event(36'h2_0000_0002);
    wait_core(2);
    pops_before = pops;
    qspi_transaction(QSPI_READ, REG_EVENT_HI, 1, 3);
    qspi_transaction(QSPI_READ, REG_EVENT_HI, 1, 10);
    qspi_transaction(QSPI_READ, REG_EVENT_HI, 1, 14 + 4);
    qspi_transaction(QSPI_READ, REG_EVENT_HI, 1, 14 + 7);
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, 14 + 8 + 7);
    wait_core(8);
    check(pops == pops_before, $sformatf("aborted reads popped %0d events", pops - pops_before));
    expect_read(REG_EVENT_COUNT, 32'd2, 32'hffff_ffff, "EVENT_COUNT after aborted reads");

    // the edge that samples the last nibble completes the read
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, 14 + 8 + 8);
    wait_core(8);
    check(pops == pops_before + 1, "read ending on the last sampling edge pops");
    check(words[0] == 32'h0000_0001 && words[1] == 32'h8000_0001,
          $sformatf("first event %08h %08h", words[0], words[1]));
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, -1);
    check(words[0] == 32'h0000_0002 && words[1] == 32'h8000_0002,
          $sformatf("second event %08h %08h", words[0], words[1]));
    wait_core(8);
    check(pops == pops_before + 2 && event_head == event_tail, "second event popped");
  endtask

  task automatic test_events();
    int pops_before;
    $display("event FIFO reads");
    push_event(36'h1_0008_1234);
    push_event(36'h2_0000_0077);
    push_event(36'h4_FFFF_FFFF);
    wait_core(2);
    expect_read(REG_EVENT_COUNT, 32'd3, 32'hffff_ffff, "EVENT_COUNT three");

    // EVENT_HI alone pops, EVENT_LO alone does not
    expect_read(REG_EVENT_LO, 32'h0008_1234, 32'hffff_ffff, "EVENT_LO head");
    expect_read(REG_EVENT_LO, 32'h0008_1234, 32'hffff_ffff, "EVENT_LO has no side effect");
    expect_read(REG_EVENT_HI, 32'h8000_0001, 32'hffff_ffff, "EVENT_HI head");
    expect_read(REG_EVENT_LO, 32'h0000_0077, 32'hffff_ffff, "EVENT_LO after pop");

    // a three-word burst reads the count before its own pop
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 3, -1);
    check(words[0] == 32'h0000_0077 && words[1] == 32'h8000_0002 && words[2] == 32'd2,
          $sformatf("event burst %08h %08h %08h", words[0], words[1], words[2]));
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, -1);
    check(words[0] == 32'hFFFF_FFFF && words[1] == 32'h8000_0004,
          $sformatf("LOST event %08h %08h", words[0], words[1]));

    // empty FIFO reads invalid and pops nothing
    wait_core(8);
    pops_before = pops;
    expect_read(REG_EVENT_HI, 32'h0, 32'hffff_ffff, "EVENT_HI empty");
    expect_read(REG_EVENT_COUNT, 32'd0, 32'hffff_ffff, "EVENT_COUNT empty");
    check(pops == pops_before && bad_pops == 0, "no pop of an empty FIFO");

    // event lost is sticky until written 1
    @(posedge core_clk);
    lost_pulse = 1'b1;
    @(posedge core_clk);
    lost_pulse = 1'b0;
    expect_read(REG_STATUS, 32'h0000_0400, 32'h0000_0400, "event lost sticky set");
    reg_write(REG_STATUS, 32'h0000_0400);
    expect_read(REG_STATUS, 32'h0000_0000, 32'h0000_0400, "event lost sticky cleared");
  endtask

  task automatic enter(input int port, input logic epoch);
    @(negedge core_clk);
    enter_valid[port] = 1'b1;
    enter_epoch[port] = epoch;
    @(negedge core_clk);
    enter_valid = 2'b00;
  endtask

  task automatic retire(input logic epoch);
    @(negedge core_clk);
    retire_valid = 1'b1;
    retire_epoch = epoch;
    @(negedge core_clk);
    retire_valid = 1'b0;
  endtask

  task automatic test_commit();
    int rules_before;
    int pulses_before;
    $display("commit with descriptors in flight");
    pulses_before = commit_pulses;

    // three descriptors of epoch 0, two of them in one cycle
    @(negedge core_clk);
    enter_valid = 2'b11;
    enter_epoch = 2'b00;
    @(negedge core_clk);
    enter_valid = 2'b00;
    enter(1, 1'b0);

    reg_write(REG_COMMIT, 32'h1);
    expect_read(REG_COMMIT, 32'h3, 32'hffff_ffff, "COMMIT busy, bank 1");
    check(commit_pulses == pulses_before + 1, "one commit pulse");

    // table writes and a second commit are refused while busy
    rules_before = rule_writes;
    reg_write(REG_RULE_BASE, 32'h1234_5678);
    reg_write(REG_L1_BASE, 32'h1);
    reg_write(REG_COMMIT, 32'h1);
    wait_core(4);
    check(rule_writes == rules_before && l1_writes == 2, "table writes refused while busy");
    check(commit_pulses == pulses_before + 1, "commit while busy ignored");
    expect_read(REG_STATUS, 32'h0000_0B00, 32'h0000_0B00, "STATUS busy, bank 1, write refused");

    // new-epoch descriptors do not hold the commit
    enter(0, 1'b1);
    retire(1'b0);
    retire(1'b0);
    expect_read(REG_COMMIT, 32'h3, 32'hffff_ffff, "busy with one old descriptor left");
    retire(1'b1);
    retire(1'b0);
    wait_core(8);
    expect_read(REG_COMMIT, 32'h2, 32'hffff_ffff, "commit complete");

    // refusal stays sticky until written 1
    expect_read(REG_STATUS, 32'h0000_0800, 32'h0000_0800, "write refused still sticky");
    reg_write(REG_STATUS, 32'h0000_0800);
    expect_read(REG_STATUS, 32'h0000_0200, 32'h0000_0B00, "sticky cleared, bank 1");
    reg_write(REG_RULE_BASE + 16'd2, 32'hABCD_0001);
    wait_core(4);
    check(rule_writes == rules_before + 1 && last_rule == {6'd0, 2'd2, 32'hABCD_0001},
          "table write accepted after commit");

    // a commit with nothing in flight completes at once and flips back
    reg_write(REG_COMMIT, 32'h1);
    wait_core(10);
    expect_read(REG_COMMIT, 32'h0, 32'hffff_ffff, "empty commit back to bank 0");
    check(commit_pulses == pulses_before + 2, "second commit pulse");
    check(commit.in_flight[0] == 0 && commit.in_flight[1] == 0, "in-flight counters drained");
  endtask

  task automatic commit_and_wait();
    int pulses_before;
    pulses_before = commit_pulses;
    reg_write(REG_COMMIT, 32'h1);
    while (commit_pulses == pulses_before) @(posedge core_clk);
    wait_core(2);
  endtask

  task automatic test_commit_reuse();
    $display("commit held by a reuse list");
    enter(0, 1'b0);
    enter(1, 1'b0);
    reuse_armed_next = 1'b1;
    commit_and_wait();
    check(reuse_pending && !old_epoch_empty, "reuse list armed, old epoch not empty");
    retire(1'b0);
    wait_core(4);
    check(!old_epoch_empty, "old epoch not empty with one descriptor left");
    retire(1'b0);
    wait_core(2);
    check(old_epoch_empty, "old epoch empty after its last retire");
    wait_core(8);
    expect_read(REG_COMMIT, 32'h3, 32'hffff_ffff, "busy while the reuse list is pending");
    @(negedge core_clk);
    reuse_pending = 1'b0;
    wait_core(4);
    expect_read(REG_COMMIT, 32'h2, 32'hffff_ffff, "commit complete after the reuse list ran");

    // a commit with nothing in flight and a list keeps busy for the list alone
    reuse_armed_next = 1'b1;
    commit_and_wait();
    wait_core(8);
    check(old_epoch_empty && reuse_pending && commit_busy, "idle commit busy for its reuse list");
    @(negedge core_clk);
    reuse_pending = 1'b0;
    wait_core(4);
    expect_read(REG_COMMIT, 32'h0, 32'hffff_ffff, "idle commit with a reuse list complete");
  endtask

  task automatic test_trie_meter();
    logic [31:0] data;
    int ops_before;
    int start;
    $display("trie and meter host ports");

    // three trie writes with auto-increment
    reg_write(REG_TRIE_ADDR, 32'h0001_0010);
    start = trie_writes;
    for (int index = 0; index < 3; index++) begin
      words[0] = 32'h1000_0000 + index;
      words[1] = 32'(index + 8);
      qspi_transaction(QSPI_WRITE, REG_TRIE_DATA_LO, 2, -1);
    end
    wait_core(40);
    check(trie_writes == start + 3, "three trie writes");
    for (int index = 0; index < 3; index++) begin
      check(trie_write_addr[(start + index) % 16] == 20'h1_0010 + 20'(index) &&
            trie_mem[8'h10 + 8'(index)] == {4'(index + 8), 32'h1000_0000 + 32'(index)},
            $sformatf("trie write %0d", index));
    end
    expect_read(REG_TRIE_ADDR, 32'h0001_0013, 32'hffff_ffff, "TRIE_ADDR incremented");

    // request and poll a trie read
    reg_write(REG_TRIE_ADDR, 32'h0001_0011);
    reg_write(REG_TRIE_CMD, 32'h1);
    data = 0;
    for (int poll = 0; poll < 20 && !data[31]; poll++) reg_read(REG_TRIE_RDATA_HI, data);
    check(data == 32'h8000_0009, $sformatf("TRIE_RDATA_HI %08h", data));
    expect_read(REG_TRIE_RDATA_LO, 32'h1000_0001, 32'hffff_ffff, "TRIE_RDATA_LO");

    // meter write and read through the event FIFO
    ops_before = meter_ops;
    words[0] = 32'h0005_4323;
    words[1] = 32'h8765_4321;
    words[2] = 32'h0000_0009;
    words[3] = 32'hBCDE_F012;
    words[4] = 32'h0000_000A;
    words[5] = 32'h0000_0001;
    qspi_transaction(QSPI_WRITE, REG_METER_BUCKET, 6, -1);
    wait_core(40);
    check(meter_ops == ops_before + 1 && last_meter_write && last_meter_bucket == 19'h5_4323 &&
          last_meter_record == record_from_words(36'h9_8765_4321, 36'hA_BCDE_F012),
          "meter host write");
    reg_write(REG_METER_CMD, 32'h2);
    wait_core(40);
    check(meter_ops == ops_before + 2 && !last_meter_write, "meter host read");
    expect_read(REG_EVENT_COUNT, 32'd3, 32'hffff_ffff, "record queued as three events");
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, -1);
    check(words[0] == 32'h0005_4323 && words[1] == 32'h8000_0003, "EVENT_RECORD header");
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, -1);
    check(words[0] == 32'h8765_4321 && words[1] == 32'h8000_0009, "record word 0");
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, -1);
    check(words[0] == 32'hBCDE_F012 && words[1] == 32'h8000_000A, "record word 1");

    // reuse list
    reg_write(REG_REUSE, 32'hFFF7_FFFF);
    wait_core(20);
    check(reuse_count == 1 && last_reuse == 19'h7_FFFF, "REUSE bucket");
  endtask


  // STATUS bits of the operation ports
  localparam logic [31:0] REFUSED    = 32'b1 << STATUS_REFUSED;
  localparam logic [31:0] TRIE_BUSY  = 32'b1 << STATUS_TRIE_BUSY;
  localparam logic [31:0] METER_BUSY = 32'b1 << STATUS_METER_BUSY;
  localparam logic [31:0] REUSE_BUSY = 32'b1 << STATUS_REUSE_BUSY;
  localparam logic [31:0] PORT_BITS  = REFUSED | TRIE_BUSY | METER_BUSY | REUSE_BUSY;

  task automatic poll_idle(input logic [31:0] mask, output int polls);
    logic [31:0] data;
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
    end while ((data & mask) != 0 && polls < 1000);
    check((data & mask) == 0, $sformatf("STATUS %08h still busy after %0d polls", data, polls));
  endtask

  task automatic stage_meter(input logic [18:0] bucket, input logic [31:0] command);
    words[0] = 32'(bucket);
    words[1] = 32'hA000_0000 | 32'(bucket);
    words[2] = 32'h0000_0003;
    words[3] = 32'hB000_0000 | 32'(bucket);
    words[4] = 32'h0000_0004;
    words[5] = command;
    qspi_transaction(QSPI_WRITE, REG_METER_BUCKET, 6, -1);
  endtask

  task automatic test_busy_ports();
    logic [31:0] data;
    int          meter_before;
    int          trie_before;
    int          reuse_before;
    int          sent_before;
    int          taken_before;
    int          overwritten_before;
    int          polls;
    $display("back-to-back trie and meter operations while the ports are held busy");
    reg_write(REG_STATUS, REFUSED);
    expect_read(REG_STATUS, 32'h0, PORT_BITS, "ports idle, nothing refused");
    expect_read(REG_TRIE_RDATA_HI, 32'h8000_0000, 32'h8000_0000, "trie read data valid before");
    hold_trie  = 1'b1;
    hold_meter = 1'b1;
    hold_reuse = 1'b1;
    meter_before       = meter_log_count;
    trie_before        = trie_log_count;
    reuse_before       = reuse_count;
    sent_before        = requests_sent;
    taken_before       = requests_taken;
    overwritten_before = overwritten;

    // meter write of bucket 0x111 is taken, the write of 0x222 and a read behind it are refused
    stage_meter(19'h111, 32'h1);
    stage_meter(19'h222, 32'h1);
    reg_write(REG_METER_CMD, 32'h2);

    // trie write to 0x40 is taken, the write behind it and a trie read are refused
    words[0] = 32'h0000_0040;
    words[1] = 32'h1357_9BDF;
    words[2] = 32'h0000_000C;
    qspi_transaction(QSPI_WRITE, REG_TRIE_ADDR, 3, -1);
    words[0] = 32'h2468_ACE0;
    words[1] = 32'h0000_000D;
    words[2] = 32'h0000_0001;
    qspi_transaction(QSPI_WRITE, REG_TRIE_DATA_LO, 3, -1);

    // REUSE is refused while the list has no room
    reg_write(REG_REUSE, 32'h0000_1234);

    // other registers are served at once
    reg_write(REG_SCRATCH, 32'h5C5C_0001);
    expect_read(REG_SCRATCH, 32'h5C5C_0001, 32'hffff_ffff, "SCRATCH behind held ports");
    expect_read(REG_STATUS, PORT_BITS, PORT_BITS, "STATUS refused and all ports busy");
    expect_read(REG_TRIE_ADDR, 32'h0000_0041, 32'hffff_ffff, "TRIE_ADDR incremented once");
    expect_read(REG_TRIE_RDATA_HI, 32'h8000_0000, 32'h8000_0000, "refused TRIE_CMD keeps valid");
    expect_read(REG_METER_BUCKET, 32'h0000_0222, 32'hffff_ffff, "staging register written");
    wait_core(200);
    check(meter_log_count == meter_before && trie_log_count == trie_before,
          "nothing reaches a held port");

    // release the ports, each taken operation arrives once
    hold_trie  = 1'b0;
    hold_meter = 1'b0;
    hold_reuse = 1'b0;
    wait_core(20);
    check(meter_log_count == meter_before + 1 && meter_log_write[meter_before % LOG_SIZE] &&
          meter_log_bucket[meter_before % LOG_SIZE] == 19'h111 &&
          last_meter_record == record_from_words(36'h3_A000_0111, 36'h4_B000_0111),
          $sformatf("meter ops %0d, first bucket %05h", meter_log_count - meter_before,
                    meter_log_bucket[meter_before % LOG_SIZE]));
    check(trie_log_count == trie_before + 1 && trie_log_write[trie_before % LOG_SIZE] &&
          trie_log_addr[trie_before % LOG_SIZE] == 20'h40 &&
          trie_log_data[trie_before % LOG_SIZE] == 36'hC_1357_9BDF,
          $sformatf("trie ops %0d", trie_log_count - trie_before));
    check(reuse_count == reuse_before, "refused REUSE not applied");
    expect_read(REG_STATUS, REFUSED, PORT_BITS, "ports idle, refusal sticky");

    // poll a busy bit before each operation write
    hold_meter = 1'b1;
    reg_write(REG_METER_CMD, 32'h1);
    expect_read(REG_STATUS, METER_BUSY, METER_BUSY, "meter busy while held");
    fork
      begin
        wait_core(150);
        hold_meter = 1'b0;
      end
      poll_idle(METER_BUSY, polls);
    join
    check(polls > 1, $sformatf("meter busy seen for %0d polls", polls));
    reg_write(REG_METER_CMD, 32'h2);
    poll_idle(METER_BUSY, polls);
    check(meter_log_count == meter_before + 3 &&
          meter_log_write[(meter_before + 1) % LOG_SIZE] &&
          meter_log_bucket[(meter_before + 1) % LOG_SIZE] == 19'h222 &&
          !meter_log_write[(meter_before + 2) % LOG_SIZE] &&
          meter_log_bucket[(meter_before + 2) % LOG_SIZE] == 19'h222,
          "polled meter write and read of bucket 0x222");
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, -1);
    check(words[0] == 32'h0000_0222 && words[1] == 32'h8000_0003, "record of the polled read");
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, -1);
    check(words[0] == 32'hA000_0222 && words[1] == 32'h8000_0003, "polled record word 0");
    qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, -1);
    check(words[0] == 32'hB000_0222 && words[1] == 32'h8000_0004, "polled record word 1");

    // repeat the refused trie write and read
    poll_idle(TRIE_BUSY, polls);
    reg_write(REG_TRIE_DATA_HI, 32'h0000_000D);
    poll_idle(TRIE_BUSY, polls);
    reg_write(REG_TRIE_ADDR, 32'h0000_0041);
    reg_write(REG_TRIE_CMD, 32'h1);
    data = 0;
    for (int poll = 0; poll < 20 && !data[31]; poll++) reg_read(REG_TRIE_RDATA_HI, data);
    check(data == 32'h8000_000D, $sformatf("TRIE_RDATA_HI %08h after the polled write", data));
    expect_read(REG_TRIE_RDATA_LO, 32'h2468_ACE0, 32'hffff_ffff, "TRIE_RDATA_LO after the polled write");
    check(trie_log_count == trie_before + 3, "polled trie write and read");

    // repeat the refused REUSE
    poll_idle(REUSE_BUSY, polls);
    reg_write(REG_REUSE, 32'h0000_1234);
    wait_core(10);
    check(reuse_count == reuse_before + 1 && last_reuse == 19'h1234, "polled REUSE");

    // clear the sticky bit
    expect_read(REG_STATUS, REFUSED, PORT_BITS, "refusal still sticky");
    reg_write(REG_STATUS, REFUSED);
    expect_read(REG_STATUS, 32'h0, PORT_BITS, "refusal cleared");
    check(overwritten == overwritten_before, "no request overwritten");
    check(requests_taken - taken_before == requests_sent - sent_before,
          $sformatf("requests sent %0d, taken %0d", requests_sent - sent_before,
                    requests_taken - taken_before));
  endtask

  // Random operations against ports that stay busy for 0 to 150 cycles after each offer.
  // Without a poll, each operation write is either applied once or refused and flagged,
  // and STATUS read after it says which. With a poll first, none is refused.
  task automatic test_busy_random(input bit poll_first, input int count);
    logic        expect_write [LOG_SIZE];
    logic [19:0] expect_addr  [LOG_SIZE];
    logic [35:0] expect_data  [LOG_SIZE];
    logic [18:0] expect_bucket [LOG_SIZE];
    int          trie_expected;
    int          meter_expected;
    int          meter_before;
    int          trie_before;
    int          sent_before;
    int          taken_before;
    int          overwritten_before;
    int          refused;
    int          applied;
    int          polls;
    int          kind;
    logic [31:0] data;
    logic [19:0] address;
    if (poll_first) $display("%0d random operations against busy ports, polling first", count);
    else            $display("%0d random operations against busy ports, without polling", count);
    reg_write(REG_STATUS, REFUSED);
    wait_core(8);
    delay_mode         = 1'b1;
    trie_expected      = 0;
    meter_expected     = 0;
    refused            = 0;
    applied            = 0;
    meter_before       = meter_log_count;
    trie_before        = trie_log_count;
    sent_before        = requests_sent;
    taken_before       = requests_taken;
    overwritten_before = overwritten;

    for (int index = 0; index < count; index++) begin
      kind = $urandom_range(0, 3);
      address = 20'h80 + 20'(index % 64);

      // issue one operation
      if (kind == 3) begin
        reg_write(REG_SCRATCH, 32'h7000_0000 + index);
        expect_read(REG_SCRATCH, 32'h7000_0000 + index, 32'hffff_ffff, "SCRATCH between operations");
        continue;
      end
      if (poll_first) poll_idle(kind == 0 ? METER_BUSY : TRIE_BUSY, polls);
      if (kind == 0) begin
        stage_meter(19'h400 + 19'(index), 32'h1);
      end else if (kind == 1) begin
        words[0] = 32'(address);
        words[1] = 32'h6000_0000 + index;
        words[2] = 32'(index % 16);
        qspi_transaction(QSPI_WRITE, REG_TRIE_ADDR, 3, -1);
      end else begin
        reg_write(REG_TRIE_ADDR, 32'(address));
        reg_write(REG_TRIE_CMD, 32'h1);
      end

      // read back whether it was refused
      reg_read(REG_STATUS, data);
      if (data & REFUSED) begin
        refused++;
        reg_write(REG_STATUS, REFUSED);
      end else begin
        applied++;
        if (kind == 0) begin
          expect_bucket[meter_expected % LOG_SIZE] = 19'h400 + 19'(index);
          meter_expected++;
        end else begin
          expect_write[trie_expected % LOG_SIZE] = kind == 1;
          expect_addr[trie_expected % LOG_SIZE]  = address;
          expect_data[trie_expected % LOG_SIZE]  = {4'(index % 16), 32'h6000_0000 + 32'(index)};
          trie_expected++;
        end
      end
    end

    // let the ports drain, then compare the operations they took with the expected ones
    poll_idle(TRIE_BUSY | METER_BUSY, polls);
    delay_mode = 1'b0;
    wait_core(20);
    $display("  %0d operations applied, %0d refused", applied, refused);
    check(meter_log_count - meter_before == meter_expected,
          $sformatf("meter ops %0d, expected %0d", meter_log_count - meter_before, meter_expected));
    check(trie_log_count - trie_before == trie_expected,
          $sformatf("trie ops %0d, expected %0d", trie_log_count - trie_before, trie_expected));
    for (int op = 0; op < meter_expected && op < meter_log_count - meter_before; op++) begin
      check(meter_log_write[(meter_before + op) % LOG_SIZE] &&
            meter_log_bucket[(meter_before + op) % LOG_SIZE] == expect_bucket[op % LOG_SIZE],
            $sformatf("meter op %0d bucket %05h, expected %05h", op,
                      meter_log_bucket[(meter_before + op) % LOG_SIZE], expect_bucket[op % LOG_SIZE]));
    end
    for (int op = 0; op < trie_expected && op < trie_log_count - trie_before; op++) begin
      check(trie_log_write[(trie_before + op) % LOG_SIZE] == expect_write[op % LOG_SIZE] &&
            trie_log_addr[(trie_before + op) % LOG_SIZE] == expect_addr[op % LOG_SIZE] &&
            (!expect_write[op % LOG_SIZE] ||
             trie_log_data[(trie_before + op) % LOG_SIZE] == expect_data[op % LOG_SIZE]),
            $sformatf("trie op %0d: write %0d at %05h, expected write %0d at %05h", op,
                      trie_log_write[(trie_before + op) % LOG_SIZE],
                      trie_log_addr[(trie_before + op) % LOG_SIZE],
                      expect_write[op % LOG_SIZE], expect_addr[op % LOG_SIZE]));
    end
    if (poll_first) check(refused == 0, $sformatf("%0d operations refused after a poll", refused));
    else            check(refused > 0 && applied > 0, "both refused and applied operations seen");
    check(overwritten == overwritten_before, "no request overwritten");
    check(requests_taken - taken_before == requests_sent - sent_before,
          $sformatf("requests sent %0d, taken %0d", requests_sent - sent_before,
                    requests_taken - taken_before));
  endtask

  // Hold the host before the last edge of a write until the core reset is about to end, then
  // release it at delays stepped across the release, so that the request reaches the core
  // during the reset in some trials and in the first cycle after it in others.
  real release_time = 0.0;
  always @(posedge core_rst_n) release_time = $realtime;

  task automatic test_core_reset();
    real         pulse_end;
    int          histogram [8];
    int          dropped = 0;
    int          taken_before;
    int          cycles_after;
    logic [31:0] data;
    bit          taken;
    $display("accesses around the end of a core reset");
    reg_write(REG_COMMIT, 32'h1);
    wait_core(10);
    expect_read(REG_COMMIT, 32'h2, 32'hffff_ffff, "bank 1 before core reset");
    foreach (histogram[index]) histogram[index] = 0;

    for (int trial = 0; trial < 24; trial++) begin
      reg_write(REG_SCRATCH, 32'h5555_0000 + trial);
      reg_write(REG_RESET, 32'h1);
      words[0]     = 32'hCAFE_0000 + trial;
      hold_edge    = 13;
      hold_release = 1'b0;
      fork
        qspi_transaction(QSPI_WRITE, REG_SCRATCH, 1, -1);
        begin
          // core_arst_n rises one oscillator period after the pulse counter empties
          wait (supervise.g_pulse[0].remaining != 0);
          wait (supervise.g_pulse[0].remaining == 0);
          pulse_end = $realtime;
          #(2.0 * osc_half - 20.0 + 2.5 * trial);
          taken_before = requests_taken;
          hold_release = 1'b1;
        end
      join
      hold_edge = -1;
      wait_core(6);

      // the write is taken after the reset or dropped during it, never both or neither
      taken = requests_taken != taken_before;
      cycles_after = -1;
      if (taken) begin
        cycles_after = int'((regs_take_time - release_time) / (2.0 * core_half));
        histogram[cycles_after < 7 ? cycles_after : 7]++;
      end else begin
        dropped++;
      end
      reg_read(REG_SCRATCH, data);
      check(taken ? data == 32'hCAFE_0000 + trial : data == 32'h0,
            $sformatf("trial %0d: taken %0d at cycle %0d, SCRATCH %08h", trial, taken,
                      cycles_after, data));
    end
    $display("  dropped during reset %0d, taken in cycle 1..6 after reset: %0d %0d %0d %0d %0d %0d",
             dropped, histogram[1], histogram[2], histogram[3], histogram[4], histogram[5],
             histogram[6]);
    check(histogram[0] == 0, "nothing taken while in reset");
    check(histogram[1] > 0, "a write taken in the first cycle after reset");
    check(dropped > 0, "a write dropped during reset");
    expect_read(REG_COMMIT, 32'h0, 32'hffff_ffff, "core reset returns to bank 0");
    expect_read(REG_ID, DEVICE_ID, 32'hffff_ffff, "ID after core resets");
  endtask

  // time from a fault to bypass, in microseconds
  real fault_time;

  task automatic wait_bypass(input string source);
    real elapsed;
    while (sup_bypass !== 1'b1 && $realtime - fault_time < 1_500_000.0) #10;
    elapsed = ($realtime - fault_time) / 1000.0;
    check(sup_bypass === 1'b1 && relay_drive === 2'b00 && elapsed <= 1000.0,
          $sformatf("%s: bypass after %0.2f us", source, elapsed));
    $display("  %s: bypass %0.2f us after the fault", source, elapsed);
  endtask

  task automatic arm_and_check(input string what);
    real start;
    reg_write(REG_CONTROL, 32'h1);
    start = $realtime;
    while (sup_bypass !== 1'b0 && $realtime - start < 20_000.0) #10;
    check(sup_bypass === 1'b0 && relay_drive === 2'b11, $sformatf("%s: inline after arm", what));
  endtask

  task automatic wait_core_up();
    real start;
    start = $realtime;
    while (core_rst_n !== 1'b1 && $realtime - start < 200_000.0) #10;
    check(core_rst_n === 1'b1, "core out of reset");
  endtask

  task automatic test_supervisor();
    real expected;
    real start;
    real low_start;
    real width;
    $display("fail-open supervisor, osc %0d ppm", osc_ppm);
    check(sup_bypass === 1'b1 && relay_drive === 2'b00, "bypassed before the first arm");
    arm_and_check("first arm");
    expect_read(REG_STATUS, 32'h0000_00F6, 32'h0000_10F7, "STATUS inline");

    // PLL lock losses
    fault_time = $realtime;
    tx_pll_lock = 1'b0;
    wait_bypass("tx PLL unlock");
    tx_pll_lock = 1'b1;
    wait_us(50);
    check(sup_bypass === 1'b1, "stays bypassed after tx PLL relocks");
    wait_core_up();
    arm_and_check("re-arm after tx PLL");

    fault_time = $realtime;
    core_pll_lock = 1'b0;
    wait_bypass("core PLL unlock");
    core_pll_lock = 1'b1;
    wait_us(50);
    check(sup_bypass === 1'b1, "stays bypassed after core PLL relocks");
    wait_core_up();
    arm_and_check("re-arm after core PLL");

    // stopped clocks
    fault_time = $realtime;
    core_run = 1'b0;
    wait_bypass("core_clk stop");
    check(core_arst_n === 1'b0, "core held in reset while core_clk is dead");
    core_run = 1'b1;
    wait_us(50);
    check(sup_bypass === 1'b1, "stays bypassed after core_clk returns");
    wait_core_up();
    arm_and_check("re-arm after core_clk");

    fault_time = $realtime;
    tx_run = 1'b0;
    wait_bypass("tx_clk stop");
    check(tx_arst_n === 1'b0, "tx held in reset while tx_clk is dead");
    tx_run = 1'b1;
    wait_us(50);
    check(sup_bypass === 1'b1 && tx_arst_n === 1'b1, "stays bypassed after tx_clk returns");
    arm_and_check("re-arm after tx_clk");

    // watchdog kept alive, then left to lapse
    reg_write(REG_WDOG_TIMEOUT, 32'd1);
    reg_write(REG_WDOG_KICK, 32'h0);
    for (int kick = 0; kick < 3; kick++) begin
      wait_us(650);
      reg_write(REG_WDOG_KICK, 32'h0);
    end
    check(sup_bypass === 1'b0, "watchdog kicked every 0.65 ms holds inline");
    fault_time = $realtime;
    expected = real'(OSC_HZ / 1000 * 85 / 100) * 2.0 * osc_half;
    start = $realtime;
    while (sup_bypass !== 1'b1 && $realtime - start < 10_000_000.0) #10;
    check($realtime - fault_time >= expected - 1000.0,
          $sformatf("watchdog lapsed after %0.1f us, expected %0.1f us",
                    ($realtime - fault_time) / 1000.0, expected / 1000.0));

    // A 1 ms timeout must lapse between 0.73 ms and 1 ms at every oscillator corner
    check($realtime - fault_time >= 730_000.0 && $realtime - fault_time <= 1_005_000.0,
          $sformatf("watchdog lapse at %0.1f us lies within 730 to 1,005 us", ($realtime - fault_time) / 1000.0));
    fault_time = fault_time + expected;
    wait_bypass("watchdog lapse");
    expect_read(REG_STATUS, 32'h0000_1001, 32'h0000_1001, "watchdog lapsed sticky");
    reg_write(REG_WDOG_KICK, 32'h0);
    wait_us(20);
    check(sup_bypass === 1'b1, "stays bypassed after a late kick");
    arm_and_check("re-arm after watchdog");
    reg_write(REG_STATUS, 32'h0000_1000);
    expect_read(REG_STATUS, 32'h0, 32'h0000_1000, "watchdog sticky cleared");

    // a lapse followed by an arm alone
    #(1.25 * expected);
    check(sup_bypass === 1'b1, "second lapse");
    arm_and_check("arm without kick after a lapse");
    reg_write(REG_WDOG_TIMEOUT, 32'd0);
    #(1.5 * expected);
    check(sup_bypass === 1'b0, "timeout 0 disables the watchdog");

    // forced bypass
    reg_write(REG_CONTROL, 32'h2);
    wait_us(5);
    check(sup_bypass === 1'b1, "forced bypass");
    reg_write(REG_CONTROL, 32'h0);
    wait_us(5);
    check(sup_bypass === 1'b0, "force released, still armed");

    // a core reset keeps the box state and the watchdog setting
    reg_write(REG_WDOG_TIMEOUT, 32'd50);
    reg_write(REG_RESET, 32'h1);
    wait_us(5);
    wait_core_up();
    check(sup_bypass === 1'b0, "core reset leaves the box inline");
    expect_read(REG_WDOG_TIMEOUT, 32'd50, 32'hffff_ffff, "timeout kept through core reset");
    reg_write(REG_CONTROL, 32'h2);
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_RESET, 32'h1);
    wait_us(5);
    wait_core_up();
    wait_us(5);
    check(sup_bypass === 1'b0, "core reset made no arm or force");
    reg_write(REG_WDOG_TIMEOUT, 32'd0);
    tx_pll_lock = 1'b0;
    wait_us(5);
    tx_pll_lock = 1'b1;
    wait_us(5);
    reg_write(REG_RESET, 32'h1);
    wait_us(5);
    wait_core_up();
    wait_us(20);
    check(sup_bypass === 1'b1, "core reset does not re-arm");
    arm_and_check("re-arm after reset test");

    // receive clocks
    for (int port = 0; port < 4; port++) begin
      start = $realtime;
      rx_run[port] = 1'b0;
      while (rx_arst_n[port] !== 1'b0 && $realtime - start < 100_000.0) #10;
      check(rx_arst_n[port] === 1'b0, $sformatf("rx %0d reset while RXC is dead", port));
      $display("  rx %0d: reset %0.2f us after RXC stopped", port, ($realtime - start) / 1000.0);
      wait_us(10);
      check(rx_arst_n == (4'hf & ~(4'b1 << port)) && sup_bypass === 1'b0,
            $sformatf("rx %0d stop leaves other ports and bypass alone", port));
      expect_read(REG_STATUS, 32'h0000_00F0 & ~(32'h10 << port), 32'h0000_00F0,
                  $sformatf("rx %0d alive bit", port));
      start = $realtime;
      rx_run[port] = 1'b1;
      while (rx_arst_n[port] !== 1'b1 && $realtime - start < 100_000.0) #10;
      check(rx_arst_n === 4'hf, $sformatf("rx %0d released after RXC returns", port));
      $display("  rx %0d: released %0.2f us after RXC returned", port, ($realtime - start) / 1000.0);
    end

    // reset pulses from the RESET register
    reg_write(REG_RESET, 32'h2);
    start = $realtime;
    while (tx_arst_n !== 1'b0 && $realtime - start < 10_000.0) #1;
    low_start = $realtime;
    while (tx_arst_n !== 1'b1 && $realtime - start < 20_000.0) #1;
    width = $realtime - low_start;
    check(width >= 1000.0 && width < 3000.0, $sformatf("tx reset pulse %0.1f ns", width));
    reg_write(REG_RESET, 32'hF0);
    start = $realtime;
    while (rx_arst_n !== 4'h0 && $realtime - start < 10_000.0) #1;
    low_start = $realtime;
    while (rx_arst_n !== 4'hf && $realtime - start < 20_000.0) #1;
    width = $realtime - low_start;
    check(width >= 1000.0 && width < 3000.0, $sformatf("rx reset pulses %0.1f ns", width));
    check(sup_bypass === 1'b0, "reset pulses leave the box inline");
  endtask

  // event pushed during a harvest read of an empty FIFO
  task automatic test_push_race();
    int pops_before;
    int corrupt;
    int delayed;
    int good;
    logic [35:0] pushed;
    $display("event pushed during an EVENT_LO/EVENT_HI read of an empty FIFO");
    corrupt = 0; delayed = 0; good = 0;
    for (int step = 0; step < 62; step++) begin
      // drain
      wait_core(8);
      event_head = event_tail;
      wait_core(4);
      pops_before = pops;
      pushed = {4'h1, 12'h0, 1'b0, 19'(16'h4321 + step)};
      fork
        qspi_transaction(QSPI_READ, REG_EVENT_LO, 2, -1);
        begin
          #(10.0 * step);
          push_event(pushed);
        end
      join
      wait_core(8);
      if (words[1][31] && pops == pops_before + 1 && words[0] != pushed[31:0]) begin
        corrupt++;
        if (corrupt <= 3)
          $display("  push at %0.1f ns into the read: EVENT_LO %08h EVENT_HI %08h, popped, pushed word %09h",
                   10.0 * step, words[0], words[1], pushed);
      end else if (!words[1][31] && pops == pops_before) begin
        delayed++;
      end else begin
        good++;
      end
    end
    $display("  62 push times: %0d read whole, %0d left for the next read, %0d popped with a wrong EVENT_LO",
             good, delayed, corrupt);
    check(corrupt == 0, $sformatf("%0d of 62 events popped with EVENT_LO read before the push", corrupt));
    event_head = event_tail;
  endtask

  bit skip_supervisor = 1'b0;

  initial begin
    skip_supervisor = $test$plusargs("skip_supervisor");
    power_up();
    test_first_access();
    test_registers();
    test_back_to_back();
    test_aborts();
    test_events();
    test_push_race();
    test_commit();
    test_commit_reuse();
    test_trie_meter();
    test_busy_ports();
    test_busy_random(1'b0, 60);
    test_busy_random(1'b1, 40);
    test_core_reset();
    if (!skip_supervisor) test_supervisor();
    check(contention == 0, $sformatf("%0d SCLK edges with both sides driving IO", contention));
    check(bad_pops == 0, "no pop of an empty FIFO");
    check(overwritten == 0, $sformatf("%0d requests overwritten before the core took them", overwritten));
    $display("longest read %0.1f ns from request to data, %0.1f ns available",
             longest_read, 16.0 * sclk_half);
    check(longest_read > 0.0 && longest_read < 16.0 * sclk_half - 10.0,
          "read data ready 10 ns before the last dummy edge");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
