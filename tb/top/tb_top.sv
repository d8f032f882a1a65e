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
  logic [31:0]  trie_violations, meter_violations;
  logic [31:0]  trie_writes, meter_writes;

  sram_model #(.NAME("trie"), .IMAGE("trie.hex")) trie_sram (
    .clk(trie_sram_clk), .addr(trie_addr_pad), .dq(trie_sram_dq), .ce_n(trie_ce_n_pad),
    .we_n(trie_we_n_pad), .adv_ld_n(trie_sram_adv_ld_n), .oe_n(trie_sram_oe_n), .bw_n(trie_sram_bw_n),
    .check_enable(checks_armed), .dump_request(1'b0), .dump_after_writes(32'd0), .dump_now(1'b0), .dump_done(),
    .violations(trie_violations), .writes(trie_writes)
  );

  sram_model #(.NAME("meter"), .IMAGE("meter.hex")) meter_sram (
    .clk(meter_sram_clk), .addr(meter_addr_pad), .dq(meter_sram_dq), .ce_n(meter_ce_n_pad),
    .we_n(meter_we_n_pad), .adv_ld_n(meter_sram_adv_ld_n), .oe_n(meter_sram_oe_n), .bw_n(meter_sram_bw_n),
    .check_enable(checks_armed), .dump_request, .dump_after_writes(logged_writes), .dump_now, .dump_done,
    .violations(meter_violations), .writes(meter_writes)
  );

  // Host
  logic         pll_fail_tx, pll_fail_core;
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

  qspi_host host (
    .sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io),
    .frames_started({frames_started[3], frames_started[2], frames_started[1], frames_started[0]}),
    .rx_done, .last_tx_activity, .rxstop_toggle, .rxstop_us, .pll_fail_tx, .pll_fail_core,
    .failures(host_failures), .reads(host_reads), .disturbed_until, .finished(host_finished)
  );

`ifndef NETLIST
  // Force PLL lock failures through the PLL model
  always @(posedge pll_fail_tx or negedge pll_fail_tx)
    if ($time > 0) dut.clock_gen.tx_pll.sim_unlock = pll_fail_tx;
  always @(posedge pll_fail_core or negedge pll_fail_core)
    if ($time > 0) dut.clock_gen.core_pll.sim_unlock = pll_fail_core;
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
  always @(posedge dut.core_clk) begin
    core_cycle = core_cycle + 1;
    if (dut.core.log_valid === 1'b1 && meter_fd != 0) begin
      // Every logged operation but a host read writes both words of each hit bucket
      if (dut.core.log_kind != 2'd3) logged_writes = logged_writes + 2 * (dut.core.log_hit0 + dut.core.log_hit1);
      $fdisplay(meter_fd, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %018x %018x",
                core_cycle, dut.core.log_kind, dut.core.log_port, dut.core.log_frame_no, dut.core.log_epoch,
                dut.core.log_hit0, dut.core.log_bucket0, dut.core.log_hit1, dut.core.log_bucket1,
                dut.core.log_charge_len, dut.core.log_forward, dut.core.log_record0, dut.core.log_record1);
      meter_ops = meter_ops + 1;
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
      $fdisplay(summary_fd, "FAIL sram_pins: %0d trie and %0d meter SRAM setup, hold, unknown or contention errors",
                trie_violations, meter_violations);
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS sram_pins (%0d trie and %0d meter SRAM writes)", trie_writes, meter_writes);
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
      $fdisplay(summary_fd, "FAIL meter_dump: %0d of the %0d writes of logged operations reached the SRAM in 5 us",
                meter_writes, logged_writes);
      failed = 1'b1;
    end else begin
      $fdisplay(summary_fd, "PASS meter_dump (after %0d writes)", logged_writes);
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
