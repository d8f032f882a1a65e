// Top-level testbench

`timescale 1ps/1ps

module tb_top;

  localparam longint LATENCY_LIMIT_PS = 4_000_000;
  localparam int     OSC_OFFSET_PPM   = -20;

  string  out_dir;
  int     timeout_us;
  int     progress_us;

  // A planted fault (+PLANT=<check>) must make that one check fail
  string  plant;
  longint latency_limit = LATENCY_LIMIT_PS;
  initial begin
    if (!$value$plusargs("PLANT=%s", plant)) plant = "";
    if (plant == "latency") latency_limit = 100_000;
    if (plant == "contention") meter_sram.late_release_ps = 11_112;
    if (plant != "") $display("testbench: fault planted in the %s check", plant);
  end

  // 25 MHz oscillator
  logic clk25 = 1'b0;
  initial begin
    real next_edge;
    next_edge = 5000.0;
    forever begin
      #(longint'(next_edge + 0.5) - $time);
      clk25 = ~clk25;
      next_edge = next_edge + 20000.0 * (1.0 + OSC_OFFSET_PPM * 1.0e-6);
    end
  end

  // Device pins
  logic [3:0]  rgmii_rxc;
  logic [15:0] rgmii_rxd;
  logic [3:0]  rgmii_rx_ctl;
  wire  [3:0]  rgmii_txc;
  wire  [15:0] rgmii_txd;
  wire  [3:0]  rgmii_tx_ctl;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_rst_n;
  wire         trie_sram_clk, meter_sram_clk;
  wire  [19:0] trie_sram_addr, meter_sram_addr;
  wire  [35:0] trie_sram_dq, meter_sram_dq;
  wire         trie_sram_ce_n, meter_sram_ce_n;
  wire         trie_sram_we_n, meter_sram_we_n;
  wire         trie_sram_adv_ld_n, meter_sram_adv_ld_n;
  wire         trie_sram_oe_n, meter_sram_oe_n;
  wire  [3:0]  trie_sram_bw_n, meter_sram_bw_n;
  wire         qspi_sclk;
  wire         qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         host_int_n;
  wire  [1:0]  relay_inline;
  wire         led_clk, led_data, led_latch, flash_cs_n;

  mastiff_top dut (
    .clk25, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_rst_n, .phy_int_n(1'b1),
    .trie_sram_clk, .trie_sram_addr, .trie_sram_dq, .trie_sram_ce_n, .trie_sram_we_n,
    .trie_sram_adv_ld_n, .trie_sram_oe_n, .trie_sram_bw_n,
    .meter_sram_clk, .meter_sram_addr, .meter_sram_dq, .meter_sram_ce_n, .meter_sram_we_n,
    .meter_sram_adv_ld_n, .meter_sram_oe_n, .meter_sram_bw_n,
    .qspi_sclk, .qspi_cs_n, .qspi_io, .host_int_n, .relay_inline, .led_clk, .led_data, .led_latch, .flash_cs_n
  );

  // PHYs, each with its own offset and slow wander inside +/-100 ppm
  logic [3:0]   rxstop_toggle;
  logic [31:0]  rxstop_us;
  logic [31:0]  frames_started [0:3];
  logic [3:0]   start_toggle;
  logic [31:0]  start_index [0:3];
  longint       start_time [0:3];
  logic [3:0]   rx_done;

  rgmii_phy #(.PORT(0), .OFFSET_PPM(85), .WANDER_PPM(15), .WANDER_PERIOD_US(150), .RX_DELAY_PS(0)) phy0 (
    .rxc(rgmii_rxc[0]), .rxd(rgmii_rxd[3:0]), .rx_ctl(rgmii_rx_ctl[0]),
    .stop_toggle(rxstop_toggle[0]), .stop_us(rxstop_us), .frames_started(frames_started[0]),
    .start_toggle(start_toggle[0]), .start_index(start_index[0]), .start_time(start_time[0]), .done(rx_done[0])
  );

  rgmii_phy #(.PORT(1), .OFFSET_PPM(-60), .WANDER_PPM(30), .WANDER_PERIOD_US(90), .RX_DELAY_PS(0)) phy1 (
    .rxc(rgmii_rxc[1]), .rxd(rgmii_rxd[7:4]), .rx_ctl(rgmii_rx_ctl[1]),
    .stop_toggle(rxstop_toggle[1]), .stop_us(rxstop_us), .frames_started(frames_started[1]),
    .start_toggle(start_toggle[1]), .start_index(start_index[1]), .start_time(start_time[1]), .done(rx_done[1])
  );

  rgmii_phy #(.PORT(2), .OFFSET_PPM(20), .WANDER_PPM(40), .WANDER_PERIOD_US(200), .RX_DELAY_PS(0)) phy2 (
    .rxc(rgmii_rxc[2]), .rxd(rgmii_rxd[11:8]), .rx_ctl(rgmii_rx_ctl[2]),
    .stop_toggle(rxstop_toggle[2]), .stop_us(rxstop_us), .frames_started(frames_started[2]),
    .start_toggle(start_toggle[2]), .start_index(start_index[2]), .start_time(start_time[2]), .done(rx_done[2])
  );

  rgmii_phy #(.PORT(3), .OFFSET_PPM(-90), .WANDER_PPM(10), .WANDER_PERIOD_US(120), .RX_DELAY_PS(0)) phy3 (
    .rxc(rgmii_rxc[3]), .rxd(rgmii_rxd[15:12]), .rx_ctl(rgmii_rx_ctl[3]),
    .stop_toggle(rxstop_toggle[3]), .stop_us(rxstop_us), .frames_started(frames_started[3]),
    .start_toggle(start_toggle[3]), .start_index(start_index[3]), .start_time(start_time[3]), .done(rx_done[3])
  );

  // Transmit monitors
  logic         finish = 1'b0;
  logic [31:0]  tx_frames [0:3];
  logic [31:0]  tx_errors [0:3];
  logic [31:0]  tx_aborts [0:3];
  logic [3:0]   abort_toggle;
  longint       abort_time [0:3];
  longint       tx_activity [0:3];
  logic [3:0]   tx_toggle;
  longint       tx_time [0:3];
  logic [3:0]   tag_valid;
  logic [7:0]   tag_port [0:3];
  logic [31:0]  tag_index [0:3];

  for (genvar port = 0; port < 4; port++) begin : monitors
    rgmii_monitor #(.PORT(port)) monitor (
      .txc(rgmii_txc[port]), .txd(rgmii_txd[4*port +: 4]), .tx_ctl(rgmii_tx_ctl[port]), .finish,
      .frame_count(tx_frames[port]), .errors(tx_errors[port]), .aborts(tx_aborts[port]),
      .abort_toggle(abort_toggle[port]), .abort_time(abort_time[port]), .last_activity(tx_activity[port]),
      .frame_toggle(tx_toggle[port]), .frame_time(tx_time[port]), .tag_valid(tag_valid[port]),
      .tag_port(tag_port[port]), .tag_index(tag_index[port])
    );
  end

  // SRAMs. The netlist maps the address and control output registers onto
  // plain flip-flops without a pad delay, so the bench puts the 3 ns back there.
`ifdef NETLIST
  localparam int PAD_PS = 3000;
`else
  localparam int PAD_PS = 0;
`endif
  wire  [19:0]  trie_addr_pad, meter_addr_pad;
  wire          trie_ce_n_pad, meter_ce_n_pad;
  wire          trie_we_n_pad, meter_we_n_pad;
  assign #(PAD_PS) trie_addr_pad  = trie_sram_addr;
  assign #(PAD_PS) trie_ce_n_pad  = trie_sram_ce_n;
  assign #(PAD_PS) trie_we_n_pad  = trie_sram_we_n;
  assign #(PAD_PS) meter_addr_pad = meter_sram_addr;
  assign #(PAD_PS) meter_ce_n_pad = meter_sram_ce_n;
  assign #(PAD_PS) meter_we_n_pad = meter_sram_we_n;

  logic         checks_armed = 1'b0;
  logic         dump_request = 1'b0;
  logic         dump_now = 1'b0;
  logic         dump_done;
  logic [31:0]  logged_writes = 0;
  logic [31:0]  replayed_writes = 0;
  int           trie_replays = 0;
  logic [31:0]  trie_violations, meter_violations;
  logic [31:0]  trie_writes, meter_writes;

  logic [31:0]  trie_contentions, meter_contentions;

  // Take the data pin enables from the tristate registers, which switch at the pads. The
  // netlist has no stable names for them, so its run leaves the contention check out.
  logic [35:0]  trie_drive, meter_drive;
`ifdef NETLIST
  localparam bit DRIVE_CHECK = 1'b0;
  assign trie_drive  = '0;
  assign meter_drive = '0;
`else
  localparam bit DRIVE_CHECK = 1'b1;
  for (genvar i = 0; i < 36; i++) begin : drive_taps
    assign trie_drive[i]  = !dut.trie_sram.data_pins[i].pin_tristate;
    assign meter_drive[i] = !dut.meter_sram.data_pins[i].pin_tristate;
  end
`endif

  sram_model #(.NAME("trie"), .IMAGE("trie.hex"), .DRIVE_CHECK(DRIVE_CHECK)) trie_sram (
    .clk(trie_sram_clk), .addr(trie_addr_pad), .dq(trie_sram_dq), .ce_n(trie_ce_n_pad),
    .we_n(trie_we_n_pad), .adv_ld_n(trie_sram_adv_ld_n), .oe_n(trie_sram_oe_n), .bw_n(trie_sram_bw_n),
    .controller_drive(trie_drive),
    .check_enable(checks_armed), .dump_request(1'b0), .dump_after_writes(32'd0), .dump_now(1'b0), .dump_done(),
    .violations(trie_violations), .contentions(trie_contentions), .writes(trie_writes)
  );

  sram_model #(.NAME("meter"), .IMAGE("meter.hex"), .DRIVE_CHECK(DRIVE_CHECK)) meter_sram (
    .clk(meter_sram_clk), .addr(meter_addr_pad), .dq(meter_sram_dq), .ce_n(meter_ce_n_pad),
    .we_n(meter_we_n_pad), .adv_ld_n(meter_sram_adv_ld_n), .oe_n(meter_sram_oe_n), .bw_n(meter_sram_bw_n),
    .controller_drive(meter_drive),
    .check_enable(checks_armed), .dump_request, .dump_after_writes(logged_writes + replayed_writes), .dump_now, .dump_done,
    .violations(meter_violations), .contentions(meter_contentions), .writes(meter_writes)
  );

  // Host
  logic         pll_fail_tx, pll_fail_core;
  logic         pll_stop_tx, pll_stop_core;
  logic [31:0]  host_failures;
  logic [31:0]  host_reads;
  logic         host_finished;
  longint       last_tx_activity;
  longint       disturbed_until;

  always_comb begin
    last_tx_activity = tx_activity[0];
    for (int port = 1; port < 4; port++)
      if (tx_activity[port] > last_tx_activity) last_tx_activity = tx_activity[port];
  end

  // Domain resets for SYNC_RESET, which the netlist does not name
  logic [1:0] domain_reset_n;
`ifdef NETLIST
  assign domain_reset_n = 2'b11;
`else
  assign domain_reset_n = {dut.tx_rst_n, dut.core_rst_n};
`endif

  qspi_host host (
    .sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io), .domain_reset_n,
    .frames_started({frames_started[3], frames_started[2], frames_started[1], frames_started[0]}),
    .rx_done, .last_tx_activity, .rxstop_toggle, .rxstop_us, .pll_fail_tx, .pll_fail_core, .pll_stop_tx, .pll_stop_core,
    .failures(host_failures), .reads(host_reads), .disturbed_until, .finished(host_finished)
  );

`ifndef NETLIST
  // Force PLL lock failures through the PLL model, with the clocks stopped when asked
  always @(posedge pll_fail_tx or negedge pll_fail_tx) if ($time > 0) begin
    dut.clock_gen.tx_pll.sim_unlock = pll_fail_tx;
    dut.clock_gen.tx_pll.sim_stop   = pll_fail_tx && pll_stop_tx;
  end

  // Stop the core clocks 1 ns after a core_clk edge, so that the SRAM clock edge 270 degrees
  // after it is lost. That is the worst case for the writes in flight.
  always @(posedge pll_fail_core or negedge pll_fail_core) if ($time > 0) begin
    dut.clock_gen.core_pll.sim_unlock = pll_fail_core;
    if (pll_fail_core && pll_stop_core && plant != "lost_sram_edge") begin
      @(posedge dut.core_clk);
      #(1000);
    end else if (pll_fail_core && pll_stop_core) begin
      // planted: stop just after an SRAM clock edge, so that none is lost
      @(posedge dut.sram_clk);
      #(1000);
    end
    dut.clock_gen.core_pll.sim_stop = pll_fail_core && pll_stop_core;
  end

  // Count the SRAM clock edges that a core PLL stop took away. Each SRAM clock edge follows its
  // core_clk edge by 270 degrees, so right after it both counts are equal unless one was lost.
  int core_clk_edges = 0;
  int sram_clk_edges = 0;
  int lost_sram_edges = 0;
  always @(posedge dut.core_clk) core_clk_edges++;
  always @(posedge dut.sram_clk) begin
    sram_clk_edges++;
    lost_sram_edges = core_clk_edges - sram_clk_edges;
  end

  // Scale the on-chip oscillator (+OSC_SCALE=0.85 is its slowest assumed corner)
  real osc_scale = 1.0;
  initial begin
    if ($value$plusargs("OSC_SCALE=%f", osc_scale)) begin
      dut.clock_gen.supervisor_oscillator.frequency_scale = osc_scale;
      $display("testbench: on-chip oscillator at %0.3f of its nominal frequency", osc_scale);
    end
  end
`endif

  // Arm the pin checks once both PLLs have locked and the resets have had 2 us to settle
  longint armed_at = 0;
  initial begin
`ifdef NETLIST
    #(5_000_000);
`else
    wait (dut.tx_pll_lock === 1'b1 && dut.core_pll_lock === 1'b1);
    #(2_000_000);
`endif
    checks_armed = 1'b1;
    armed_at     = $time;
    $display("%0t ps: PLLs locked, pin checks armed", $time);
    if (plant == "unknown_control") begin
      #(1_000_000);
      force relay_inline = 2'bx0;
      #(1_000);
      release relay_inline;
    end
  end

  // Meter engine log, one line per logged operation
  int     meter_fd;
  longint core_cycle = 0;
  int     meter_ops = 0;

`ifndef NETLIST
  // Sample the log port just after each edge rather than at the next one, because a core
  // PLL failure can stop the clock there. The operation's writes still reach the SRAM.
  always @(posedge dut.core_clk) begin
    core_cycle = core_cycle + 1;
    #1;
    if (dut.core.log_valid === 1'b1 && meter_fd != 0) begin
      // Every logged operation but a host read writes both words of each hit bucket
      if (dut.core.log_kind != 2'd3) logged_writes = logged_writes + 2 * (dut.core.log_hit0 + dut.core.log_hit1);
      $fdisplay(meter_fd, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %018x %018x %0d",
                core_cycle, dut.core.log_kind, dut.core.log_port, dut.core.log_frame_no, dut.core.log_epoch,
                dut.core.log_hit0, dut.core.log_bucket0, dut.core.log_hit1, dut.core.log_bucket1,
                dut.core.log_charge_len, dut.core.log_forward, dut.core.log_record0, dut.core.log_record1,
                dut.core.log_in_flight);
      meter_ops = meter_ops + 1;
    end
  end

  // Count the meter writes that the controller replays after each core reset. The SRAM
  // receives them on top of the logged writes, so the dump waits for both.
  always @(posedge dut.core_clk) begin
    #1;
    if (dut.meter_sram.request_valid === 1'b1 && dut.meter_sram.request_replay === 1'b1)
      replayed_writes = replayed_writes + 1;
    if (dut.trie_sram.request_valid === 1'b1 && dut.trie_sram.request_replay === 1'b1)
      trie_replays = trie_replays + 1;
  end
`endif

  // Sampler inputs, resets and host writes, for the model's sampler check
  int     sampler_fd = 0;
  longint tx_cycle = 0;
  logic   sampler_reset_seen = 1'b1;

`ifndef NETLIST
  logic [7:0]  drop_bytes [0:1][0:63];
  int          drop_count [0:1];
  longint      drop_first_ps [0:1];
  longint      drop_first_cycle [0:1];
  logic [1:0]  drop_reason [0:1];

  task automatic drop_byte(input int source, input logic first, input logic last, input logic [7:0] data,
                           input logic [1:0] reason, input logic cut);
    string text;
    if (first) begin
      drop_count[source]       = 0;
      drop_first_ps[source]    = $time;
      drop_first_cycle[source] = tx_cycle;
      drop_reason[source]      = reason;
    end
    if (drop_count[source] < 64) drop_bytes[source][drop_count[source]] = data;
    drop_count[source]++;
    if (last && sampler_fd != 0) begin
      text = "";
      for (int i = 0; i < drop_count[source] && i < 64; i++) text = {text, $sformatf("%02x", drop_bytes[source][i])};
      $fdisplay(sampler_fd, "drop %0d %0d %0d %0d %0d %0d %0d %s", 2 * source, drop_reason[source], cut,
                drop_first_ps[source], drop_first_cycle[source], tx_cycle, drop_count[source], text);
    end
  endtask

  // Sample both drop streams and the sampler reset in the middle of each transmit cycle, where
  // every register output is settled
  always @(posedge dut.tx_clk) tx_cycle = tx_cycle + 1;

  // Count the forwarders' meter drops and lost decisions, to compare with their samples
  int forwarder_meter_drops [0:1];
  int forwarder_lost [0:1];

  initial begin
    forwarder_meter_drops = '{0, 0};
    forwarder_lost        = '{0, 0};
  end

  always @(negedge dut.tx_clk) begin
    if (dut.pair_a.inspect_forwarder.count_meter_drop === 1'b1) forwarder_meter_drops[0]++;
    if (dut.pair_b.inspect_forwarder.count_meter_drop === 1'b1) forwarder_meter_drops[1]++;
    if (dut.pair_a.inspect_forwarder.count_lost === 1'b1) forwarder_lost[0]++;
    if (dut.pair_b.inspect_forwarder.count_lost === 1'b1) forwarder_lost[1]++;
    if (dut.pair_a.drop_valid === 1'b1)
      drop_byte(0, dut.pair_a.drop_first, dut.pair_a.drop_last, dut.pair_a.drop_data, dut.pair_a.drop_reason,
                dut.pair_a.drop_cut);
    if (dut.pair_b.drop_valid === 1'b1)
      drop_byte(1, dut.pair_b.drop_first, dut.pair_b.drop_last, dut.pair_b.drop_data, dut.pair_b.drop_reason,
                dut.pair_b.drop_cut);
    if ((dut.tx_rst_n && dut.core_rst_n) !== 1'b1) begin
      if (!sampler_reset_seen && sampler_fd != 0) $fdisplay(sampler_fd, "reset %0d %0d", $time, tx_cycle);
      sampler_reset_seen = 1'b1;
    end else if (sampler_reset_seen) begin
      if (sampler_fd != 0) $fdisplay(sampler_fd, "release %0d %0d", $time, tx_cycle);
      sampler_reset_seen = 1'b0;
    end
  end

  // Log the writes that the sampler takes, which are those out of its reset, and check every
  // sampler access near the end of a sampler reset against the outcome for its cycle
  longint read_release_cycle = -100;
  logic   read_side_reset = 1'b1;
  int     reset_accesses = 0;
  int     reset_access_failures = 0;
  int     first_cycle_accesses = 0;
  int     first_cycle_zero = 0;

  longint sampler_core_cycle = 0;

  always @(posedge dut.core_clk) sampler_core_cycle = sampler_core_cycle + 1;

  // The register file takes a read value at the edge after a cycle with read_wait at 0
  always @(negedge dut.core_clk) begin
    longint offset;
    logic [31:0] value;
    if (dut.sampler.host_write === 1'b1 && dut.sampler.read_rst_n === 1'b1 && sampler_fd != 0)
      $fdisplay(sampler_fd, "write %0d %0d %0d %0d", $time, tx_cycle, dut.sampler.host_write_addr,
                dut.sampler.host_wdata);
    if (dut.sampler.read_rst_n !== 1'b1) begin
      read_side_reset = 1'b1;
    end else if (read_side_reset) begin
      read_side_reset    = 1'b0;
      read_release_cycle = sampler_core_cycle;
    end
    offset = sampler_core_cycle - read_release_cycle;
    if (dut.core.registers.request_valid === 1'b1 && dut.core.registers.request_write === 1'b0 &&
        dut.core.registers.read_wait == 0 && dut.core.registers.sel_sample === 1'b1 &&
        (read_side_reset || offset <= 4)) begin
      value = dut.core.registers.read_value;
      if (!read_side_reset && offset == 0) first_cycle_accesses++;
      reset_accesses++;
      if (read_side_reset && value !== 32'h0) begin
        reset_access_failures++;
        $display("%0t ps: ERROR sampler read of %02x during its reset returned %08x", $time,
                 dut.core.registers.request_addr[7:0], value);
      end else if (!read_side_reset && offset == 0 && value === 32'h0) begin
        // The interface leaves a read in this cycle open after a transmit reset alone (allow 50 ns),
        // so it may still show the reset.
        first_cycle_zero++;
        $display("%0t ps: sampler read of %02x in the first cycle after its reset returned 0", $time,
                 dut.core.registers.request_addr[7:0]);
      end else if (!read_side_reset && dut.core.registers.request_addr[4:0] == 5'h00 && value !== 32'h1) begin
        reset_access_failures++;
        $display("%0t ps: ERROR SAMPLE_CONTROL read %0d cycles after the sampler reset returned %08x", $time,
                 offset, value);
      end else if (!read_side_reset && dut.core.registers.request_addr[4:0] != 5'h00 &&
                   dut.core.registers.request_addr[4:0] != 5'h03 && value !== 32'h0) begin
        reset_access_failures++;
        $display("%0t ps: ERROR sampler read of %02x %0d cycles after its reset returned %08x", $time,
                 dut.core.registers.request_addr[7:0], offset, value);
      end else begin
        $display("%0t ps: sampler read of %02x at cycle %0d after its reset returned %08x", $time,
                 dut.core.registers.request_addr[7:0], read_side_reset ? -1 : offset, value);
      end
    end
  end
`endif

  // Control outputs must never be unknown once the checks are armed
  int  unknown_controls = 0;
  task automatic control_unknown(input string name);
    unknown_controls++;
    if (unknown_controls <= 20) $display("%0t ps: ERROR %s is unknown", $time, name);
  endtask

  initial forever begin
    @(relay_inline or rgmii_tx_ctl or trie_sram_ce_n or trie_sram_we_n or trie_sram_oe_n or
      meter_sram_ce_n or meter_sram_we_n or meter_sram_oe_n or qspi_io or checks_armed);
    if (checks_armed) begin
      if ($isunknown(relay_inline)) control_unknown("relay_inline");
      if ($isunknown(rgmii_tx_ctl)) control_unknown("rgmii_tx_ctl");
      if ($isunknown(trie_sram_ce_n) || $isunknown(trie_sram_we_n) || $isunknown(trie_sram_oe_n))
        control_unknown("trie SRAM CE#/WE#/OE#");
      if ($isunknown(meter_sram_ce_n) || $isunknown(meter_sram_we_n) || $isunknown(meter_sram_oe_n))
        control_unknown("meter SRAM CE#/WE#/OE#");
      // A floating IO pin is fine, an unknown one means a driver or its enable is unknown
      for (int bit_index = 0; bit_index < 4; bit_index++)
        if (qspi_io[bit_index] === 1'bx) control_unknown($sformatf("qspi_io[%0d]", bit_index));
    end
  end

  // Queue the start of every received frame for the latency check
  longint start_queue0 [$], start_queue1 [$], start_queue2 [$], start_queue3 [$];
  int     index_queue0 [$], index_queue1 [$], index_queue2 [$], index_queue3 [$];

  always @(posedge start_toggle[0] or negedge start_toggle[0]) if ($time > 0) begin
    start_queue0.push_back(start_time[0]);
    index_queue0.push_back(start_index[0]);
  end
  always @(posedge start_toggle[1] or negedge start_toggle[1]) if ($time > 0) begin
    start_queue1.push_back(start_time[1]);
    index_queue1.push_back(start_index[1]);
  end
  always @(posedge start_toggle[2] or negedge start_toggle[2]) if ($time > 0) begin
    start_queue2.push_back(start_time[2]);
    index_queue2.push_back(start_index[2]);
  end
  always @(posedge start_toggle[3] or negedge start_toggle[3]) if ($time > 0) begin
    start_queue3.push_back(start_time[3]);
    index_queue3.push_back(start_index[3]);
  end

  // Match a transmitted frame to its received frame by its tag. Frames of one
  // port leave in order, so older entries were dropped and are discarded.
  longint worst_latency [0:3];
  int     matched [0:3];
  int     latency_failures = 0;
  int     unmatched_frames = 0;

  function automatic longint match_frame(input int rx_port, input int index);
    longint found;
    found = -1;
    case (rx_port)
      0: begin
        while (index_queue0.size() > 0 && index_queue0[0] < index) begin
          void'(index_queue0.pop_front());
          void'(start_queue0.pop_front());
        end
        if (index_queue0.size() > 0 && index_queue0[0] == index) begin
          void'(index_queue0.pop_front());
          found = start_queue0.pop_front();
        end
      end
      1: begin
        while (index_queue1.size() > 0 && index_queue1[0] < index) begin
          void'(index_queue1.pop_front());
          void'(start_queue1.pop_front());
        end
        if (index_queue1.size() > 0 && index_queue1[0] == index) begin
          void'(index_queue1.pop_front());
          found = start_queue1.pop_front();
        end
      end
      2: begin
        while (index_queue2.size() > 0 && index_queue2[0] < index) begin
          void'(index_queue2.pop_front());
          void'(start_queue2.pop_front());
        end
        if (index_queue2.size() > 0 && index_queue2[0] == index) begin
          void'(index_queue2.pop_front());
          found = start_queue2.pop_front();
        end
      end
      default: begin
        while (index_queue3.size() > 0 && index_queue3[0] < index) begin
          void'(index_queue3.pop_front());
          void'(start_queue3.pop_front());
        end
        if (index_queue3.size() > 0 && index_queue3[0] == index) begin
          void'(index_queue3.pop_front());
          found = start_queue3.pop_front();
        end
      end
    endcase
    return found;
  endfunction

  task automatic frame_sent(input int tx_port);
    int     rx_port;
    longint received;
    longint latency;
    rx_port = tx_port ^ 1;
    if (!tag_valid[tx_port] || tag_port[tx_port] != 8'(rx_port)) begin
      unmatched_frames++;
      $display("%0t ps: ERROR tx%0d frame at %0d ps carries no tag of port %0d", $time, tx_port, tx_time[tx_port], rx_port);
      return;
    end
    received = match_frame(rx_port, tag_index[tx_port]);
    if (received < 0) begin
      unmatched_frames++;
      $display("%0t ps: ERROR tx%0d frame %0d of port %0d was not received, or left out of order",
               $time, tx_port, tag_index[tx_port], rx_port);
      return;
    end
    latency = tx_time[tx_port] - received;
    matched[tx_port]++;
    if (latency > worst_latency[tx_port]) worst_latency[tx_port] = latency;
    // Only the inspected direction (ports 0 and 2 in, 1 and 3 out) has the limit
    if ((tx_port == 1 || tx_port == 3) && latency > latency_limit) begin
      latency_failures++;
      $display("%0t ps: ERROR frame %0d of port %0d took %0d ps to tx%0d", $time, tag_index[tx_port], rx_port,
               latency, tx_port);
    end
  endtask

  // Frames aborted with TX_ER are expected only around a reset, an RXC stop, a PLL failure or a re-arm
  int expected_aborts = 0;
  int unexpected_aborts = 0;

  task automatic frame_aborted(input int tx_port);
    if (abort_time[tx_port] <= disturbed_until && plant != "abort") begin
      expected_aborts++;
    end else begin
      unexpected_aborts++;
      $display("%0t ps: ERROR tx%0d frame at %0d ps aborted with TX_ER outside any reset or stop", $time, tx_port,
               abort_time[tx_port]);
    end
  endtask

  always @(posedge abort_toggle[0] or negedge abort_toggle[0]) if ($time > 0) frame_aborted(0);
  always @(posedge abort_toggle[1] or negedge abort_toggle[1]) if ($time > 0) frame_aborted(1);
  always @(posedge abort_toggle[2] or negedge abort_toggle[2]) if ($time > 0) frame_aborted(2);
  always @(posedge abort_toggle[3] or negedge abort_toggle[3]) if ($time > 0) frame_aborted(3);

  always @(posedge tx_toggle[0] or negedge tx_toggle[0]) if ($time > 0) frame_sent(0);
  always @(posedge tx_toggle[1] or negedge tx_toggle[1]) if ($time > 0) frame_sent(1);
  always @(posedge tx_toggle[2] or negedge tx_toggle[2]) if ($time > 0) frame_sent(2);
  always @(posedge tx_toggle[3] or negedge tx_toggle[3]) if ($time > 0) frame_sent(3);

  // Requirements of the case, from its bench lines
  logic need_overlap = 1'b0;
  logic need_lost_sram_edge = 1'b0;
  logic need_rx_reset_end = 1'b0;
  logic need_tx_abort = 1'b0;
  logic [2:0] need_fail_open = 3'b000;
  int   timeout_port = -1;
  initial begin
    string stim_dir, line, name, argument;
    int    case_fd, fields;
    if (!$value$plusargs("STIM=%s", stim_dir)) stim_dir = ".";
    case_fd = $fopen($sformatf("%s/case.txt", stim_dir), "r");
    while (case_fd != 0 && $fgets(line, case_fd) != 0) begin
      name = "";
      argument = "";
      if ($sscanf(line, "bench = %s", name) != 1) continue;
      fields = $sscanf(line, "bench = %s %s", name, argument) == 2 ? 2 : 1;
      if (name == "meter_overlap") need_overlap = 1'b1;
      else if (name == "lost_sram_edge") need_lost_sram_edge = 1'b1;
      else if (name == "rx_reset_end") need_rx_reset_end = 1'b1;
      else if (name == "tx_abort") need_tx_abort = 1'b1;
      else if (name == "decision_timeout" && fields == 2) timeout_port = argument.atoi();
      else if (name == "fail_open" && argument == "tx") need_fail_open[0] = 1'b1;
      else if (name == "fail_open" && argument == "core") need_fail_open[1] = 1'b1;
      else if (name == "fail_open" && argument == "watchdog") need_fail_open[2] = 1'b1;
      else $fatal(1, "case.txt: unknown bench line: %s", line);
      $display("testbench: case requires %s %s", name, argument);
    end
    if (case_fd != 0) $fclose(case_fd);
  end

  // Fail-open timing, from each failure to the release of both relays
  localparam longint FAIL_OPEN_LIMIT_PS = 1_000_000_000;
  longint fail_open_limit = FAIL_OPEN_LIMIT_PS;
  initial #1 if (plant == "fail_open") fail_open_limit = 100_000;
  string  fail_name [0:2] = '{"tx PLL", "core PLL", "watchdog"};
  longint fail_start [0:2];
  longint fail_worst [0:2];
  int     fail_seen [0:2];
  int     fail_open_errors = 0;
  longint relay_released_at = -1;
  longint watchdog_due = -1;

  task automatic fail_open_start(input int kind, input longint start);
    if (relay_inline !== 2'b11) begin
      fail_open_errors++;
      $display("%0t ps: ERROR relays at %b, not inline, when the %s failed", $time, relay_inline, fail_name[kind]);
    end else if (fail_start[kind] < 0) begin
      fail_start[kind] = start;
      $display("%0t ps: %s failure, timing the relay release", $time, fail_name[kind]);
    end
  endtask

  task automatic fail_open_end(input int kind, input longint now);
    longint figure;
    figure = now - fail_start[kind];
    fail_start[kind] = -1;
    if (fail_seen[kind] == 0 || figure > fail_worst[kind]) fail_worst[kind] = figure;
    fail_seen[kind]++;
    $display("%0t ps: relays released %0d ns after the %s failure", $time, figure / 1000, fail_name[kind]);
    if (figure > fail_open_limit) begin
      fail_open_errors++;
      $display("%0t ps: ERROR the relays took %0d ns, over the limit", $time, figure / 1000);
    end
  endtask

  initial for (int kind = 0; kind < 3; kind++) begin
    fail_start[kind] = -1;
    fail_worst[kind] = 0;
    fail_seen[kind]  = 0;
  end

  always @(posedge pll_fail_tx) if ($time > 0) fail_open_start(0, $time);
  always @(posedge pll_fail_core) if ($time > 0) fail_open_start(1, $time);

  // The watchdog must lapse no later than WDOG_TIMEOUT ms after the end of the last kick,
  // timeout write or arm, and no earlier than 0.73 of it (the oscillator's fast corner).
  // The figure counts from the full timeout, so a lapse before it gives a negative figure.
  longint watchdog_earliest = -1;

  always @(host.watchdog_restart_ps or host.watchdog_timeout_ms) begin
    watchdog_due = host.watchdog_timeout_ms == 0 ? -1 :
                   host.watchdog_restart_ps + longint'(host.watchdog_timeout_ms) * 1_000_000_000;
    watchdog_earliest = host.watchdog_timeout_ms == 0 ? -1 :
                        host.watchdog_restart_ps + longint'(host.watchdog_timeout_ms) * 730_000_000;
    fail_start[2] = -1;
  end

  initial forever begin
    longint due;
    wait (watchdog_due >= 0);
    due = watchdog_due;
    if (due > $time) #(due - $time);
    if (watchdog_due == due && relay_released_at < 0) fail_open_start(2, due);
    wait (watchdog_due != due);
  end

  always @(relay_inline) if ($time > 0 && relay_inline !== 2'b11 && relay_released_at < 0) begin
    relay_released_at = $time;
    for (int kind = 0; kind < 2; kind++)
      if (fail_start[kind] >= 0) fail_open_end(kind, $time);
    if (watchdog_due >= 0 && $time < watchdog_earliest && fail_start[0] < 0 && fail_start[1] < 0) begin
      fail_open_errors++;
      $display("%0t ps: ERROR the relays were released %0d ns before the earliest watchdog lapse", $time,
               (watchdog_earliest - $time) / 1000);
    end
    if (watchdog_due >= 0 && $time >= watchdog_earliest && $time < watchdog_due + 2 * FAIL_OPEN_LIMIT_PS &&
        fail_start[0] < 0 && fail_start[1] < 0) begin
      fail_start[2] = watchdog_due;
      fail_open_end(2, $time);
      watchdog_due = -1;
    end
  end
  always @(relay_inline) if (relay_inline === 2'b11) relay_released_at = -1;

  // Decision time-out. The frame's first byte follows the 8 bytes of preamble, and it is
  // written into the hold buffer a few receive cycles later, hence the 0.1 us allowance.
  localparam longint TIMEOUT_EARLY_PS = 6_100_000;
  localparam longint TIMEOUT_LATE_PS  = 6_400_000;
  longint last_start [0:3];
  int     last_index [0:3];
  logic   last_sent [0:3];
  longint lost_time [0:1];
  int     lost_pulses [0:1];

  always @(posedge start_toggle[0] or negedge start_toggle[0]) if ($time > 0) begin
    last_start[0] = start_time[0];
    last_index[0] = start_index[0];
    last_sent[0]  = 1'b0;
  end
  always @(posedge start_toggle[2] or negedge start_toggle[2]) if ($time > 0) begin
    last_start[2] = start_time[2];
    last_index[2] = start_index[2];
    last_sent[2]  = 1'b0;
  end
  always @(posedge tx_toggle[1] or negedge tx_toggle[1])
    if ($time > 0 && tag_valid[1] && tag_port[1] == 8'd0 && tag_index[1] == last_index[0]) last_sent[0] = 1'b1;
  always @(posedge tx_toggle[3] or negedge tx_toggle[3])
    if ($time > 0 && tag_valid[3] && tag_port[3] == 8'd2 && tag_index[3] == last_index[2]) last_sent[2] = 1'b1;

  initial begin
    lost_time   = '{-1, -1};
    lost_pulses = '{0, 0};
  end

`ifndef NETLIST
  always @(posedge dut.tx_clk) begin
    if (dut.pair_a.lost === 1'b1) begin
      lost_time[0] = $time;
      lost_pulses[0]++;
    end
    if (dut.pair_b.lost === 1'b1) begin
      lost_time[1] = $time;
      lost_pulses[1]++;
    end
  end
`endif

  // Meter SRAM commands at the pins. A read of word 0 while an earlier read of the same
  // bucket still waits for its write is ahead of an older write, and the operation must take
  // the in-flight record. A read without a write for 64 cycles (a host read) is forgotten.
  // No write of a bucket may fall between the reads of its word 0 and word 1.
  localparam int BUCKETS = 1 << 19;
  logic        first_word = 1'b0;
  int          meter_cycle = 0;
  int          bucket_read0 [0:BUCKETS-1];
  int          bucket_last_read [0:BUCKETS-1];
  int          bucket_pending [0:BUCKETS-1];
  bit          bucket_torn [0:BUCKETS-1];
  int          meter_overlaps = 0;
  int          meter_straddles = 0;

  initial begin
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      bucket_read0[bucket]     = -1;
      bucket_last_read[bucket] = 0;
      bucket_pending[bucket]   = 0;
      bucket_torn[bucket]      = 1'b0;
    end
    #1;
    if (plant == "meter_reads") first_word = 1'b1;
  end

  always @(posedge meter_sram_clk) if (checks_armed) begin
    int bucket;
    meter_cycle++;
    if (meter_ce_n_pad === 1'b0 && meter_sram_adv_ld_n === 1'b0 && !$isunknown(meter_addr_pad)) begin
      bucket = int'(meter_addr_pad[19:1]);
      if (meter_we_n_pad === 1'b1 && meter_addr_pad[0] === first_word) begin
        bucket_read0[bucket] = meter_cycle;
        bucket_torn[bucket]  = 1'b0;
        if (meter_cycle - bucket_last_read[bucket] > 64) bucket_pending[bucket] = 0;
        if (bucket_pending[bucket] > 0) meter_overlaps++;
        bucket_pending[bucket]++;
        bucket_last_read[bucket] = meter_cycle;
      end else if (meter_we_n_pad === 1'b1) begin
        if (bucket_read0[bucket] >= 0 && bucket_torn[bucket]) begin
          meter_straddles++;
          if (meter_straddles <= 10)
            $display("%0t ps: ERROR a write to bucket %0d fell between the reads of its two words", $time, bucket);
        end
        bucket_read0[bucket] = -1;
      end else if (meter_we_n_pad === 1'b0) begin
        if (bucket_read0[bucket] >= 0) bucket_torn[bucket] = 1'b1;
        if (meter_addr_pad[0] === 1'b0 && bucket_pending[bucket] > 0) bucket_pending[bucket]--;
      end
    end
  end

  // TX_ER bytes per frame, and the end of a frame after a receive reset
  localparam longint BYTE_PS = 8_000;
  localparam int     ABORT_BYTES = 4;
  localparam longint RESET_END_BYTES = 15;
  int     abort_bytes = ABORT_BYTES;
  longint reset_end_bytes = RESET_END_BYTES;
  initial begin
    #1;
    if (plant == "tx_abort") abort_bytes = 0;
    if (plant == "rx_reset_end") reset_end_bytes = 1;
  end
  int     frame_errors [0:3];
  int     most_frame_errors = 0;
  int     long_aborts = 0;
  int     aborted_frames = 0;
  logic   tx_en_rise [0:3];
  longint reset_end_start [0:3];
  longint worst_reset_end = 0;
  int     reset_ends = 0;
  int     reset_end_errors = 0;

  initial for (int port = 0; port < 4; port++) begin
    frame_errors[port]    = 0;
    tx_en_rise[port]      = 1'b0;
    reset_end_start[port] = -1;
    last_start[port]      = -1;
    last_index[port]      = -1;
    last_sent[port]       = 1'b0;
  end

  task automatic tx_rise(input int port);
    longint figure;
    tx_en_rise[port] = rgmii_tx_ctl[port];
    if (rgmii_tx_ctl[port] !== 1'b1) frame_errors[port] = 0;
    if (rgmii_tx_ctl[port] !== 1'b1 && reset_end_start[port] >= 0) begin
      figure = $time - reset_end_start[port];
      reset_end_start[port] = -1;
      reset_ends++;
      if (figure > worst_reset_end) worst_reset_end = figure;
      if (figure > reset_end_bytes * BYTE_PS) begin
        reset_end_errors++;
        $display("%0t ps: ERROR tx%0d sent for %0d ns after the receive reset of port %0d", $time, port,
                 figure / 1000, port ^ 1);
      end
    end
  endtask

  task automatic tx_fall(input int port);
    if (tx_en_rise[port] === 1'b1 && rgmii_tx_ctl[port] === 1'b0) begin
      frame_errors[port]++;
      if (frame_errors[port] == 1) aborted_frames++;
      if (frame_errors[port] > most_frame_errors) most_frame_errors = frame_errors[port];
      if (frame_errors[port] == abort_bytes + 1) begin
        long_aborts++;
        $display("%0t ps: ERROR tx%0d sends more than %0d bytes with TX_ER in one frame", $time, port, abort_bytes);
      end
    end
  endtask

  for (genvar port = 0; port < 4; port++) begin : error_bytes_per_port
    always @(posedge rgmii_txc[port]) tx_rise(port);
    always @(negedge rgmii_txc[port]) tx_fall(port);
  end

`ifndef NETLIST
  always @(negedge dut.rx_arst_n[0]) if (checks_armed && tx_en_rise[1] === 1'b1) reset_end_start[1] = $time;
  always @(negedge dut.rx_arst_n[1]) if (checks_armed && tx_en_rise[0] === 1'b1) reset_end_start[0] = $time;
  always @(negedge dut.rx_arst_n[2]) if (checks_armed && tx_en_rise[3] === 1'b1) reset_end_start[3] = $time;
  always @(negedge dut.rx_arst_n[3]) if (checks_armed && tx_en_rise[2] === 1'b1) reset_end_start[2] = $time;
`endif

  // Report progress
  initial begin
    if (!$value$plusargs("PROGRESS_US=%d", progress_us)) progress_us = 50;
    forever begin
      #(longint'(progress_us) * 1_000_000);
      $display("%0t ps: progress rx %0d/%0d/%0d/%0d tx %0d/%0d/%0d/%0d meter ops %0d host reads %0d relay %b",
               $time, frames_started[0], frames_started[1], frames_started[2], frames_started[3],
               tx_frames[0], tx_frames[1], tx_frames[2], tx_frames[3], meter_ops, host_reads, relay_inline);
    end
  end

  // Write the summary and finish
  task automatic finish_run(input logic timed_out);
    int summary_fd;
    logic dump_late;
    int tx_error_total;
    logic failed;
    finish    = 1'b1;
    dump_late = 1'b0;

    // Close the meter log, then dump the meter SRAM when the writes of every logged operation have arrived
    if (meter_fd != 0) $fclose(meter_fd);
    meter_fd = 0;
    if (plant == "dump") logged_writes = logged_writes + 1_000_000;
`ifdef NETLIST
    dump_now = 1'b1;
    #(1000);
`else
    dump_request = 1'b1;
    fork
      wait (dump_done);
      #(5_000_000);
    join_any
    if (!dump_done) begin
      dump_late = 1'b1;
      dump_now  = 1'b1;
      #(1000);
    end
`endif
    tx_error_total = tx_errors[0] + tx_errors[1] + tx_errors[2] + tx_errors[3];
    summary_fd = $fopen($sformatf("%s/summary.txt", out_dir), "w");
    failed = 1'b0;

    // Report each check on its own line
    if (timed_out) begin
      $fdisplay(summary_fd, "FAIL timeout after %0d us", timeout_us);
      failed = 1'b1;
    end
    if (!checks_armed) begin
      $fdisplay(summary_fd, "FAIL no_unknown_controls: the PLLs never locked, checks never armed");
      failed = 1'b1;
    end else if (unknown_controls != 0) begin
      $fdisplay(summary_fd, "FAIL no_unknown_controls: %0d unknown values after %0d ps", unknown_controls, armed_at);
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS no_unknown_controls (checked from %0d ps)", armed_at);
    end
    if (latency_failures != 0 || unmatched_frames != 0) begin
      $fdisplay(summary_fd, "FAIL latency: %0d frames over %0d ps, %0d frames not matched", latency_failures,
                latency_limit, unmatched_frames);
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS latency: worst %0d ps (port 0 to 1, %0d frames), %0d ps (port 2 to 3, %0d frames)",
                worst_latency[1], matched[1], worst_latency[3], matched[3]);
    end
    $fdisplay(summary_fd, "%s return_path: worst %0d ps (port 1 to 0, %0d frames), %0d ps (port 3 to 2, %0d frames)",
              unmatched_frames == 0 ? "PASS" : "FAIL", worst_latency[0], matched[0], worst_latency[2], matched[2]);
    if (host_failures != 0) begin
      $fdisplay(summary_fd, "FAIL host_script: %0d failed R, POLL or script lines", host_failures);
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS host_script (%0d reads)", host_reads);
    end
    if (trie_violations != 0 || meter_violations != 0) begin
      $fdisplay(summary_fd, "FAIL sram_pins: %0d trie and %0d meter SRAM setup, hold, unknown or contention errors, %0d and %0d of them bus contention",
                trie_violations, meter_violations, trie_contentions, meter_contentions);
      failed = 1'b1;
    end else begin
      if (DRIVE_CHECK)
        $fdisplay(summary_fd, "PASS sram_pins (%0d trie and %0d meter SRAM writes, no bus contention)",
                  trie_writes, meter_writes);
      else
        $fdisplay(summary_fd, "PASS sram_pins (%0d trie and %0d meter SRAM writes, bus contention not checked on the netlist)",
                  trie_writes, meter_writes);
    end
`ifdef NETLIST
    // Without the meter log only the frames show that the datapath works
    if ((frames_started[0] != 0 && tx_frames[1] == 0) || (frames_started[2] != 0 && tx_frames[3] == 0) ||
        (frames_started[1] != 0 && tx_frames[0] == 0) || (frames_started[3] != 0 && tx_frames[2] == 0)) begin
      $fdisplay(summary_fd, "FAIL frames_out: a port received frames and its partner sent none");
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS frames_out");
    end
`else
    if (dump_late) begin
      $fdisplay(summary_fd, "FAIL meter_dump: %0d of the %0d writes of logged operations and replays reached the SRAM in 5 us",
                meter_writes, logged_writes + replayed_writes);
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS meter_dump (after %0d logged and %0d replayed writes, %0d trie writes replayed)",
                logged_writes, replayed_writes, trie_replays);
    end
`endif
`ifndef NETLIST
    if (reset_access_failures != 0) begin
      $fdisplay(summary_fd, "FAIL sampler_reset_access: %0d of %0d reads near a sampler reset returned the wrong value, %0d in the first cycle after it",
                reset_access_failures, reset_accesses, first_cycle_accesses);
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS sampler_reset_access: %0d reads near a sampler reset, %0d in the first cycle after it (%0d returned 0)",
                reset_accesses, first_cycle_accesses, first_cycle_zero);
    end
    if (sampler_fd != 0) begin
      for (int side = 0; side < 2; side++)
        $fdisplay(sampler_fd, "counted %0d %0d %0d", 2 * side, forwarder_meter_drops[side], forwarder_lost[side]);
      $fdisplay(sampler_fd, "clock %0d %0d", tx_cycle, $time);
      $fclose(sampler_fd);
      sampler_fd = 0;
    end
`endif
    if (tx_error_total != 0 || unexpected_aborts != 0) begin
      $fdisplay(summary_fd, "FAIL tx_framing: %0d preamble, TX_CTL or data errors, %0d frames aborted outside a disturbance",
                tx_error_total, unexpected_aborts);
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS tx_framing (%0d/%0d/%0d/%0d frames, %0d aborted with TX_ER during a disturbance)",
                tx_frames[0], tx_frames[1], tx_frames[2], tx_frames[3], expected_aborts);
    end

    // Fail-open figures
    for (int kind = 0; kind < 3; kind++) begin
      if (fail_start[kind] >= 0) begin
        fail_open_errors++;
        $display("%0t ps: ERROR the relays were not released after the %s failure at %0d ps", $time,
                 fail_name[kind], fail_start[kind]);
      end
      if (kind == 2 && watchdog_due >= 0 && $time > watchdog_due + FAIL_OPEN_LIMIT_PS && relay_released_at < 0) begin
        fail_open_errors++;
        $display("%0t ps: ERROR the watchdog lapsed at %0d ps and the relays stayed inline", $time, watchdog_due);
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (need_fail_open[kind] && fail_seen[kind] == 0) begin
        fail_open_errors++;
        $display("%0t ps: ERROR the case needs a %s failure figure and has none", $time, fail_name[kind]);
      end
    end
    if (fail_seen[0] + fail_seen[1] + fail_seen[2] != 0 || fail_open_errors != 0 || need_fail_open != 0) begin
      if (fail_open_errors != 0) begin
        $fdisplay(summary_fd, "FAIL fail_open: %0d errors, relays released %0d ns after the tx PLL (%0d), %0d ns after the core PLL (%0d), %0d ns after the watchdog (%0d), limit %0d ns",
                  fail_open_errors, fail_worst[0] / 1000, fail_seen[0], fail_worst[1] / 1000, fail_seen[1],
                  fail_worst[2] / 1000, fail_seen[2], fail_open_limit / 1000);
        failed = 1'b1;
      end else begin
        $fdisplay(summary_fd, "PASS fail_open: relays released %0d ns after the tx PLL (%0d), %0d ns after the core PLL (%0d), %0d ns after the watchdog (%0d), limit %0d ns",
                  fail_worst[0] / 1000, fail_seen[0], fail_worst[1] / 1000, fail_seen[1], fail_worst[2] / 1000,
                  fail_seen[2], fail_open_limit / 1000);
      end
    end

    // Decision time-out of the last frame of a port
    if (timeout_port >= 0) begin
`ifdef NETLIST
      $fdisplay(summary_fd, "FAIL decision_timeout: needs the forwarder's lost-decision pulse, absent in the netlist");
      failed = 1'b1;
`else
      longint first_byte, waited;
      int     pair;
      pair = timeout_port / 2;
      first_byte = last_start[timeout_port] + 8 * BYTE_PS;
      waited = lost_time[pair] - first_byte;
      if (plant == "decision_timeout") waited = waited + 1_000_000;
      if (timeout_port % 2 != 0 || last_index[timeout_port] < 0 || last_sent[timeout_port] ||
          lost_time[pair] < first_byte || waited < TIMEOUT_EARLY_PS || waited > TIMEOUT_LATE_PS) begin
        $fdisplay(summary_fd, "FAIL decision_timeout: frame %0d of port %0d %s, last lost decision %0d ns after its first byte (allowed %0d to %0d ns)",
                  last_index[timeout_port], timeout_port, last_sent[timeout_port] ? "was sent" : "was not sent",
                  lost_time[pair] < 0 ? -1 : waited / 1000, TIMEOUT_EARLY_PS / 1000, TIMEOUT_LATE_PS / 1000);
        failed = 1'b1;
      end else begin
        $fdisplay(summary_fd, "PASS decision_timeout: frame %0d of port %0d dropped as a lost decision %0d ns after its first byte, %0d lost in all",
                  last_index[timeout_port], timeout_port, waited / 1000, lost_pulses[pair]);
      end
`endif
    end

    // SRAM clock edges lost at core PLL stops
`ifdef NETLIST
    if (need_lost_sram_edge) begin
      $fdisplay(summary_fd, "FAIL sram_edges: needs the core PLL stop, which the netlist run does not force");
      failed = 1'b1;
    end
`else
    if (need_lost_sram_edge && lost_sram_edges <= 0) begin
      $fdisplay(summary_fd, "FAIL sram_edges: %0d SRAM clock edges lost at core PLL stops, the case needs one",
                lost_sram_edges);
      failed = 1'b1;
    end else if (need_lost_sram_edge || lost_sram_edges != 0) begin
      $fdisplay(summary_fd, "PASS sram_edges: %0d SRAM clock edges lost at core PLL stops, %0d meter and %0d trie writes replayed",
                lost_sram_edges, replayed_writes, trie_replays);
    end
`endif

    // Meter SRAM order at the pins
    if (meter_straddles != 0 || (need_overlap && meter_overlaps == 0)) begin
      $fdisplay(summary_fd, "FAIL meter_reads: %0d writes between the two reads of a bucket, %0d reads ahead of an older write (%0d needed)",
                meter_straddles, meter_overlaps, need_overlap ? 1 : 0);
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS meter_reads: no write between the two reads of a bucket, %0d reads ahead of an older write",
                meter_overlaps);
    end

    // Frame ends with TX_ER and after a receive reset
    if (long_aborts != 0 || (need_tx_abort && aborted_frames == 0)) begin
      $fdisplay(summary_fd, "FAIL tx_abort: %0d frames with more than %0d TX_ER bytes, most %0d, %0d frames with TX_ER",
                long_aborts, abort_bytes, most_frame_errors, aborted_frames);
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS tx_abort: %0d frames with TX_ER, at most %0d TX_ER bytes in one (limit %0d)",
                aborted_frames, most_frame_errors, abort_bytes);
    end
    if (reset_end_errors != 0 || (need_rx_reset_end && reset_ends == 0)) begin
      $fdisplay(summary_fd, "FAIL rx_reset_end: %0d of %0d frames sent at a receive reset ran over, worst %0d ns (limit %0d ns)",
                reset_end_errors, reset_ends, worst_reset_end / 1000, reset_end_bytes * BYTE_PS / 1000);
      failed = 1'b1;
    end else if (reset_ends != 0 || need_rx_reset_end) begin
      $fdisplay(summary_fd, "PASS rx_reset_end: %0d frames sent at a receive reset ended within %0d ns (limit %0d ns)",
                reset_ends, worst_reset_end / 1000, reset_end_bytes * BYTE_PS / 1000);
    end
    $fclose(summary_fd);
    if (failed) $display("%0t ps: testbench FAILED its own checks, see %s/summary.txt", $time, out_dir);
    else        $display("%0t ps: testbench passed its own checks, see %s/summary.txt", $time, out_dir);
    $display("%0t ps: %0d meter ops, worst latency %0d ps (port 0) and %0d ps (port 2)", $time, meter_ops,
             worst_latency[1], worst_latency[3]);
    $finish;
  endtask

  initial begin
    for (int port = 0; port < 4; port++) begin
      worst_latency[port] = 0;
      matched[port]       = 0;
    end
    if (!$value$plusargs("OUT=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("TIMEOUT_US=%d", timeout_us)) timeout_us = 5000;
    meter_fd = $fopen($sformatf("%s/meter.log", out_dir), "w");
    if (meter_fd == 0) $fatal(1, "cannot write %s/meter.log", out_dir);
`ifndef NETLIST
    sampler_fd = $fopen($sformatf("%s/sampler.log", out_dir), "w");
    if (sampler_fd == 0) $fatal(1, "cannot write %s/sampler.log", out_dir);
`endif
    $display("testbench: results in %s, time-out %0d us, oscillator %0d ppm", out_dir, timeout_us, OSC_OFFSET_PPM);
    fork
      begin
        wait (host_finished);
        finish_run(1'b0);
      end
      begin
        #(longint'(timeout_us) * 1_000_000);
        $display("%0t ps: ERROR time-out", $time);
        finish_run(1'b1);
      end
    join_any
  end

endmodule
