// Quad-SPI host model self-test

`timescale 1ps/1ps

module qspi_selftest;

  logic        sclk;
  logic        cs_n;
  wire  [3:0]  io;
  logic [3:0]  rxstop_toggle;
  logic [31:0] rxstop_us;
  logic        pll_fail_tx;
  logic        pll_fail_core;
  logic        pll_stop_tx;
  logic        pll_stop_core;
  logic [31:0] failures;
  logic [31:0] reads;
  logic        finished;
  longint      disturbed_until;

  int passed = 0;
  int failed = 0;
  string out_dir;

  qspi_host host (
    .sclk, .cs_n, .io, .frames_started(128'h0), .rx_done(4'hF), .last_tx_activity(64'sd0),
    .rxstop_toggle, .rxstop_us, .pll_fail_tx, .pll_fail_core,
    .pll_stop_tx, .pll_stop_core, .failures, .reads, .disturbed_until, .finished
  );

  task automatic check(input string what, input logic ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Trivial target: 256 registers and a three-entry event FIFO
  logic [31:0] registers [0:255];
  logic [35:0] events [0:2];
  int          event_head = 0;
  int          edge_count;
  logic [7:0]  command;
  logic [15:0] address;
  logic [31:0] shift;
  logic [31:0] word_out;
  logic [3:0]  nibble_out;
  logic        drive;
  logic [3:0]  nibble_late;
  logic        drive_late;
  assign #(1500) nibble_late = nibble_out;
  assign #(1500) drive_late  = drive;
  assign io = drive_late ? nibble_late : 4'bz;

  function automatic logic [31:0] register_read(input logic [15:0] where);
    if (where == 16'h0010) return (event_head < 3) ? events[event_head][31:0] : 32'h0;
    if (where == 16'h0011) return (event_head < 3) ? {1'b1, 27'h0, events[event_head][35:32]} : 32'h0;
    return registers[where[7:0]];
  endfunction

  always @(posedge cs_n or negedge cs_n) begin
    edge_count = 0;
    drive      = 1'b0;
  end

  always @(posedge sclk) if (!cs_n) begin
    if (edge_count < 2) command = {command[3:0], io};
    else if (edge_count < 6) address = {address[11:0], io};
    else if (command == 8'h38) begin
      shift = {shift[27:0], io};
      if ((edge_count - 6) % 8 == 7) begin
        registers[address[7:0]] = shift;
        address++;
      end
    end else if (command == 8'hEB && edge_count >= 13) begin
      // Launch nibble k on edge 13 + k, pop EVENT_HI once its last nibble is taken
      if ((edge_count - 13) % 8 == 0) begin
        if (edge_count > 13) begin
          if (address == 16'h0011 && event_head < 3) event_head++;
          address++;
        end
        word_out = register_read(address);
      end
      nibble_out = word_out[31 - 4 * ((edge_count - 13) % 8) -: 4];
      drive      = 1'b1;
    end
    edge_count++;
  end

  // Measure the host's SCLK period and CS_N high time
  longint last_rise = 0;
  longint shortest_period = 1000000;
  longint cs_rise = 0;
  longint shortest_cs_high = 1000000;
  always @(posedge sclk) begin
    if (last_rise != 0 && $time - last_rise < shortest_period) shortest_period = $time - last_rise;
    last_rise = $time;
  end
  always @(posedge cs_n or negedge cs_n) begin
    if (cs_n === 1'b1) cs_rise = $time;
    else if (cs_n === 1'b0 && cs_rise != 0 && $time - cs_rise < shortest_cs_high) shortest_cs_high = $time - cs_rise;
  end

  // Watch the PLL and RXSTOP requests
  longint rxstop_time = 0;
  always @(posedge rxstop_toggle[2]) rxstop_time = $time;

  longint tx_fail_start = 0, tx_fail_length = 0;
  longint core_fail_start = 0, core_fail_length = 0;
  logic   tx_stopped = 1'b0, core_stopped = 1'b0;
  always @(posedge pll_stop_tx) if ($time > 0) tx_stopped = 1'b1;
  always @(posedge pll_stop_core) if ($time > 0) core_stopped = 1'b1;
  always @(posedge pll_fail_tx or negedge pll_fail_tx) if ($time > 0) begin
    if (pll_fail_tx) tx_fail_start = $time;
    else tx_fail_length = $time - tx_fail_start;
  end
  always @(posedge pll_fail_core or negedge pll_fail_core) if ($time > 0) begin
    if (pll_fail_core) core_fail_start = $time;
    else core_fail_length = $time - core_fail_start;
  end

  initial begin
    int    fd;
    int    lines;
    string text;
    if (!$value$plusargs("OUT=%s", out_dir)) out_dir = ".";
    events[0] = 36'h1_0000_0005;
    events[1] = 36'h2_0008_0007;
    events[2] = 36'h4_0000_0003;
    registers[8'h20] = 32'h0;
    $display("qspi selftest: script against a trivial target");

    wait (finished);
    #1000;

    check($sformatf("host counted %0d failures, two planted", failures), failures == 2);
    check($sformatf("registers written: %h %h %h %h", registers[9], registers[32], registers[33], registers[34]),
          registers[9] == 32'h12345678 && registers[32] == 32'haaaa0001 && registers[33] == 32'hbbbb0002 &&
          registers[34] == 32'hcccc0003);
    check($sformatf("event FIFO drained (%0d)", event_head), event_head == 3);
    check($sformatf("SCLK period %0d ps", shortest_period), shortest_period == 20000);
    check($sformatf("CS_N high time %0d ps", shortest_cs_high), shortest_cs_high == 20000);
    check($sformatf("tx PLL lock forced for %0d ps", tx_fail_length), tx_fail_length == 3000000);
    check($sformatf("core PLL lock forced for %0d ps", core_fail_length), core_fail_length == 2000000);
    check($sformatf("clocks stopped only with stop (tx %b, core %b)", tx_stopped, core_stopped),
          !tx_stopped && core_stopped && !pll_stop_tx && !pll_stop_core);
    check($sformatf("RXSTOP port 2 for %0d us", rxstop_us), rxstop_toggle == 4'b0100 && rxstop_us == 4);
    check($sformatf("disturbance window ends at %0d ps, 104 us after RXSTOP", disturbed_until),
          disturbed_until == rxstop_time + 104000000);

    fd = $fopen($sformatf("%s/events.log", out_dir), "r");
    lines = 0;
    while (fd != 0 && $fgets(text, fd) != 0) begin
      check($sformatf("event %0d logged as %s", lines, text),
            lines < 3 && text == $sformatf("%09x\n", events[lines]));
      lines++;
    end
    if (fd != 0) $fclose(fd);
    check($sformatf("three events logged (%0d)", lines), lines == 3);

    fd = $fopen($sformatf("%s/host.log", out_dir), "r");
    lines = 0;
    while (fd != 0 && $fgets(text, fd) != 0) lines++;
    if (fd != 0) $fclose(fd);
    check($sformatf("host.log has every read (%0d lines, %0d reads)", lines, reads), lines == reads && reads > 10);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
