// Quad-SPI host model and script runner

`timescale 1ps/1ps

module qspi_host #(
  parameter int SCLK_PERIOD_PS = 20000,
  parameter int CS_HIGH_PS     = 20000,
  parameter int BOARD_PS       = 1000,
  parameter int DUMMY_CYCLES   = 8,
  parameter int QUIET_US       = 20
) (
  output logic         sclk,
  output logic         cs_n,
  inout  wire  [3:0]   io,
  input  logic [127:0] frames_started,
  input  logic [3:0]   rx_done,
  input  longint       last_tx_activity,
  input  logic [1:0]   domain_reset_n,
  output logic [3:0]   rxstop_toggle,
  output logic [31:0]  rxstop_us,
  output logic         pll_fail_tx,
  output logic         pll_fail_core,
  output logic         pll_stop_tx,
  output logic         pll_stop_core,
  output logic [31:0]  failures,
  output logic [31:0]  reads,
  output longint       disturbed_until,
  output logic         finished
);

  localparam int MAX_WORDS = 1024;
  localparam int HALF_PS   = SCLK_PERIOD_PS / 2;

  // Pins after the board traces
  logic       sclk_host;
  logic       cs_n_host;
  logic [3:0] io_out;
  logic       io_oe;
  wire  [3:0] io_in;
  assign #(BOARD_PS) sclk = sclk_host;
  assign #(BOARD_PS) cs_n = cs_n_host;
  // Delay the value and the enable, not the tristate assignment, which Verilator cannot delay
  logic [3:0] io_out_board;
  logic       io_oe_board;
  assign #(BOARD_PS) io_out_board = io_out;
  assign #(BOARD_PS) io_oe_board  = io_oe;
  assign io = io_oe_board ? io_out_board : 4'bz;
  assign #(BOARD_PS) io_in = io;

  logic [31:0] write_buffer [0:MAX_WORDS-1];
  logic [31:0] read_buffer  [0:MAX_WORDS-1];
  string       word [0:MAX_WORDS+3];
  int          word_count;
  string       stim_dir;
  string       out_dir;
  int          script_fd;
  int          host_log_fd;
  int          event_log_fd;
  int          line_number;
  string       line;
  int          write_count;

  // Watchdog restarts seen at the pins, for the fail-open figure
  longint      watchdog_restart_ps;
  int          watchdog_timeout_ms;

  logic        pll_tx_toggle;
  logic        pll_core_toggle;
  longint      pll_tx_ps;
  longint      pll_core_ps;
  logic        pll_tx_stop_request;
  logic        pll_core_stop_request;

  task automatic fail(input string what);
    failures = failures + 1;
    $display("%0t ps: host ERROR line %0d: %s", $time, line_number, what);
  endtask

  // Split a script line into words
  task automatic split_line(input string text);
    int start;
    word_count = 0;
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      byte c;
      c = (i < text.len()) ? text[i] : 8'h20;
      if (c == " " || c == 8'h09 || c == 8'h0A || c == 8'h0D) begin
        if (start >= 0 && word_count < MAX_WORDS + 4) begin
          word[word_count] = text.substr(start, i - 1);
          word_count++;
        end
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endtask

  function automatic logic [31:0] hex_word(input int index);
    string text;
    text = word[index];
    return text.atohex();
  endfunction

  function automatic int decimal_word(input int index);
    string text;
    text = word[index];
    return text.atoi();
  endfunction

  task automatic clock_cycle();
    #(HALF_PS) sclk_host = 1'b1;
    #(HALF_PS) sclk_host = 1'b0;
  endtask

  task automatic send_nibble(input logic [3:0] nibble);
    io_out = nibble;
    io_oe  = 1'b1;
    clock_cycle();
  endtask

  // One transaction: command, address, then data words or dummy cycles and read words.
  // With stop_after >= 0 CS_N rises after that many SCLK cycles instead.
  task automatic transfer(input logic [7:0] command, input logic [15:0] address, input int words,
                          input int stop_after = -1);
    logic [3:0] nibbles [0:5];
    int         cycles;
    nibbles = '{command[7:4], command[3:0], address[15:12], address[11:8], address[7:4], address[3:0]};
    cycles  = 0;
    cs_n_host = 1'b0;
    for (int i = 0; i < 6 && cycles != stop_after; i++) begin
      send_nibble(nibbles[i]);
      cycles++;
    end
    if (command == 8'h38) begin
      for (int w = 0; w < words; w++)
        for (int i = 7; i >= 0 && cycles != stop_after; i--) begin
          send_nibble(write_buffer[w][4*i +: 4]);
          cycles++;
        end
    end else if (cycles != stop_after) begin
      io_oe = 1'b0;
      for (int i = 0; i < DUMMY_CYCLES && cycles != stop_after; i++) begin
        clock_cycle();
        cycles++;
      end
      // Sample each nibble on the rising edge after the target launched it
      for (int w = 0; w < words; w++) begin
        for (int i = 7; i >= 0 && cycles != stop_after; i--) begin
          #(HALF_PS) sclk_host = 1'b1;
          read_buffer[w][4*i +: 4] = io_in;
          #(HALF_PS) sclk_host = 1'b0;
          cycles++;
        end
      end
    end
    #(HALF_PS);
    cs_n_host = 1'b1;
    io_oe     = 1'b0;
    #(CS_HIGH_PS);
  endtask

  // Writes to CONTROL and RESET may abort frames for a while
  task automatic write_words(input logic [15:0] address, input int words);
    transfer(8'h38, address, words);
    write_count = write_count + words;

    // Note the last kick, timeout write or arm
    for (int w = 0; w < words; w++) begin
      if (address + 16'(w) == 16'h0005) watchdog_timeout_ms = int'(write_buffer[w][15:0]);
      if (address + 16'(w) == 16'h0004 || address + 16'(w) == 16'h0005 ||
          (address + 16'(w) == 16'h0002 && write_buffer[w][0]))
        watchdog_restart_ps = $time;
    end
    if ((address <= 16'h0002 && address + 16'(words) > 16'h0002) ||
        (address <= 16'h0008 && address + 16'(words) > 16'h0008)) disturb(100);
  endtask

  task automatic disturb(input longint microseconds);
    if ($time + microseconds * 1000000 > disturbed_until) disturbed_until = $time + microseconds * 1000000;
  endtask

  // A POLL may read a device that is not up yet, so only R treats unknown data as a failure
  task automatic read_words(input logic [15:0] address, input int words, input logic unknown_fails = 1'b1);
    logic [15:0] word_address;
    transfer(8'hEB, address, words);
    for (int w = 0; w < words; w++) begin
      word_address = address + 16'(w);
      $fdisplay(host_log_fd, "%0d R %04x %08x", $time, word_address, read_buffer[w]);
      reads = reads + 1;
      if (unknown_fails && $isunknown(read_buffer[w]))
        fail($sformatf("unknown read data %h from %04x", read_buffer[w], word_address));
    end
  endtask

  // Release a forced PLL lock after its time
  logic pll_tx_seen = 1'b0;
  logic pll_core_seen = 1'b0;

  always @(posedge pll_tx_toggle or negedge pll_tx_toggle) if (pll_tx_toggle !== pll_tx_seen) begin
    pll_tx_seen = pll_tx_toggle;
    pll_stop_tx = pll_tx_stop_request;
    pll_fail_tx = 1'b1;
    #(pll_tx_ps);
    pll_fail_tx = 1'b0;
    pll_stop_tx = 1'b0;
    $display("%0t ps: host tx PLL lock released", $time);
  end

  always @(posedge pll_core_toggle or negedge pll_core_toggle) if (pll_core_toggle !== pll_core_seen) begin
    pll_core_seen = pll_core_toggle;
    pll_stop_core = pll_core_stop_request;
    pll_fail_core = 1'b1;
    #(pll_core_ps);
    pll_fail_core = 1'b0;
    pll_stop_core = 1'b0;
    $display("%0t ps: host core PLL lock released", $time);
  end

  task automatic run_line();
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    longint      limit;
    int          count;
    int          port;
    string       first;
    string       word1;
    string       phase;

    split_line(line);
    if (word_count == 0) return;
    first = word[0];
    if (first[0] == "#") return;

    if (first == "W" && word_count == 3) begin
      address = hex_word(1);
      write_buffer[0] = hex_word(2);
      write_words(address, 1);
      if (write_count % 1000 == 0) $display("%0t ps: host %0d words written", $time, write_count);

    end else if (first == "WB" && word_count >= 3) begin
      address = hex_word(1);
      count   = decimal_word(2);
      if (count < 1 || count > MAX_WORDS || word_count != count + 3) begin
        fail($sformatf("bad WB line: %s", line));
        return;
      end
      for (int i = 0; i < count; i++) write_buffer[i] = hex_word(3 + i);
      write_words(address, count);

    end else if (first == "R" && word_count == 4) begin
      address = hex_word(1);
      value   = hex_word(2);
      mask    = hex_word(3);
      read_words(address, 1);
      if (((read_buffer[0] ^ value) & mask) != 0)
        fail($sformatf("R %04x read %08x, expected %08x mask %08x", address, read_buffer[0], value, mask));

    end else if (first == "RB" && word_count == 3) begin
      address = hex_word(1);
      count   = decimal_word(2);
      if (count < 1 || count > MAX_WORDS) fail($sformatf("bad RB line: %s", line));
      else read_words(address, count);

    end else if (first == "POLL" && word_count == 5) begin
      address = hex_word(1);
      mask    = hex_word(2);
      value   = hex_word(3);
      limit   = $time + longint'(decimal_word(4)) * 1000000;
      $display("%0t ps: host POLL %04x mask %08x for %08x", $time, address, mask, value);
      forever begin
        read_words(address, 1, 1'b0);
        if ((read_buffer[0] & mask) === value) break;
        if ($time > limit) begin
          fail($sformatf("POLL %04x timed out, last read %08x", address, read_buffer[0]));
          break;
        end
      end

    end else if (first == "WAIT_US" && word_count == 2) begin
      $display("%0t ps: host WAIT_US %s", $time, word[1]);
      #(longint'(decimal_word(1)) * 1000000);

    end else if (first == "SYNC_RESET" && word_count == 3) begin
      // Wait for the named domain's reset to start, then the given time in picoseconds, so that
      // the next access can be placed at a chosen cycle near the end of the reset.
      word1 = word[1];
      $display("%0t ps: host SYNC_RESET %s then %s ps", $time, word[1], word[2]);
      if (word1 == "core") port = 0;
      else if (word1 == "tx") port = 1;
      else port = -1;
      if (port < 0) begin
        fail($sformatf("bad SYNC_RESET line: %s", line));
      end else begin
        while (domain_reset_n[port] !== 1'b0) @(domain_reset_n);
        #(longint'(decimal_word(2)));
      end

    end else if (first == "WAIT_FRAMES" && word_count == 3) begin
      port  = decimal_word(1);
      count = decimal_word(2);
      $display("%0t ps: host WAIT_FRAMES port %0d until %0d", $time, port, count);
      if (port < 0 || port > 3) fail("bad port");
      else while (frames_started[32*port +: 32] < count && !rx_done[port]) @(frames_started or rx_done);
      if (port >= 0 && port <= 3 && frames_started[32*port +: 32] < count)
        fail($sformatf("port %0d sent only %0d frames", port, frames_started[32*port +: 32]));

    end else if (first == "RXSTOP" && word_count == 3) begin
      port = decimal_word(1);
      $display("%0t ps: host RXSTOP port %0d for %s us", $time, port, word[2]);
      if (port < 0 || port > 3) fail("bad port");
      else begin
        rxstop_us = decimal_word(2);
        rxstop_toggle[port] = ~rxstop_toggle[port];
        disturb(longint'(rxstop_us) + 100);
      end

    end else if (first == "PLLFAIL" && (word_count == 3 || word_count == 4)) begin
      // With "stop" the PLL's output clocks stop as well
      word1 = word[1];
      phase = "";
      if (word_count == 4) phase = word[3];
      $display("%0t ps: host PLLFAIL %s for %s us %s", $time, word[1], word[2], phase);
      if (word_count == 4 && phase != "stop") begin
        fail($sformatf("bad PLLFAIL line: %s", line));
      end else if (word1 == "tx") begin
        pll_tx_ps = longint'(decimal_word(2)) * 1000000;
        pll_tx_stop_request = word_count == 4;
        pll_tx_toggle = ~pll_tx_toggle;
        disturb(longint'(decimal_word(2)) + 100);
      end else if (word1 == "core") begin
        pll_core_ps = longint'(decimal_word(2)) * 1000000;
        pll_core_stop_request = word_count == 4;
        pll_core_toggle = ~pll_core_toggle;
        disturb(longint'(decimal_word(2)) + 100);
      end else begin
        fail($sformatf("bad PLLFAIL line: %s", line));
      end

    end else if (first == "ABORT" && (word_count == 4 || word_count == 5)) begin
      // Raise CS_N in the middle of the named phase
      address = hex_word(2);
      phase   = word[3];
      write_buffer[0] = (word_count == 5) ? hex_word(4) : 32'h0;
      word1 = word[1];
      count = -1;
      if (phase == "command") count = 1;
      else if (phase == "address") count = 4;
      else if (phase == "dummy" && word1 == "R") count = 10;
      else if (phase == "data") count = (word1 == "R") ? 18 : 10;
      if (count < 0 || (word1 != "W" && word1 != "R")) fail($sformatf("bad ABORT line: %s", line));
      else transfer((word1 == "W") ? 8'h38 : 8'hEB, address, 1, count);
      $display("%0t ps: host ABORT %s %04x in the %s phase", $time, word[1], address, phase);

    end else if (first == "EVENTS" && word_count == 1) begin
      count = 0;
      forever begin
        read_words(16'h0010, 2);
        if (read_buffer[1][31] !== 1'b1) break;
        $fdisplay(event_log_fd, "%09x", {read_buffer[1][3:0], read_buffer[0]});
        count++;
        if (count >= 1 << 20) begin
          fail("event FIFO never ran dry");
          break;
        end
      end
      $fflush(event_log_fd);
      $display("%0t ps: host EVENTS read %0d words", $time, count);

    end else if (first == "END" && word_count == 1) begin
      $display("%0t ps: host END, waiting for the rx files and %0d us of quiet", $time, QUIET_US);
      while (rx_done != 4'hF) @(rx_done);
      limit = $time + longint'(QUIET_US) * 1000000;
      while ($time < limit || $time - last_tx_activity < longint'(QUIET_US) * 1000000) #(1000000);
      finished = 1'b1;

    end else begin
      fail($sformatf("unknown or malformed command: %s", line));
    end
  endtask

  initial begin
    sclk_host       = 1'b0;
    cs_n_host       = 1'b1;
    io_out          = 4'h0;
    io_oe           = 1'b0;
    rxstop_toggle   = 4'h0;
    rxstop_us       = 0;
    pll_fail_tx     = 1'b0;
    pll_fail_core   = 1'b0;
    pll_stop_tx     = 1'b0;
    pll_stop_core   = 1'b0;
    pll_tx_stop_request   = 1'b0;
    pll_core_stop_request = 1'b0;
    watchdog_restart_ps   = 0;
    watchdog_timeout_ms   = 0;
    pll_tx_toggle   = 1'b0;
    pll_core_toggle = 1'b0;
    failures        = 0;
    reads           = 0;
    finished        = 1'b0;
    disturbed_until = 0;
    write_count     = 0;
    line_number     = 0;

    // Open the script and the logs
    if (!$value$plusargs("STIM=%s", stim_dir)) stim_dir = ".";
    if (!$value$plusargs("OUT=%s", out_dir)) out_dir = ".";
    script_fd    = $fopen($sformatf("%s/host.txt", stim_dir), "r");
    host_log_fd  = $fopen($sformatf("%s/host.log", out_dir), "w");
    event_log_fd = $fopen($sformatf("%s/events.log", out_dir), "w");
    if (host_log_fd == 0 || event_log_fd == 0) $fatal(1, "host: cannot write the logs in %s", out_dir);
    if (script_fd == 0) begin
      fail($sformatf("no %s/host.txt", stim_dir));
      finished = 1'b1;
    end else begin
      // Run the script
      while (!finished) begin
        line = "";
        if ($fgets(line, script_fd) == 0) begin
          fail("script ended without END");
          finished = 1'b1;
        end else begin
          line_number++;
          run_line();
        end
      end
      $fclose(script_fd);
    end
    $fclose(host_log_fd);
    $fclose(event_log_fd);
    $display("%0t ps: host finished, %0d reads, %0d words written, %0d failures", $time, reads, write_count, failures);
  end

endmodule
