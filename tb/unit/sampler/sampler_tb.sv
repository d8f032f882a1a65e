// Dropped-header sampler testbench

`timescale 1ns/1ps

module sampler_tb;
  import mastiff_pkg::*;

  localparam logic [4:0] CONTROL = REG_SAMPLE_CONTROL[4:0];
  localparam logic [4:0] COUNT   = REG_SAMPLE_COUNT[4:0];
  localparam logic [4:0] LOST    = REG_SAMPLE_LOST[4:0];
  localparam logic [4:0] TIME    = REG_SAMPLE_TIME[4:0];
  localparam logic [4:0] POP     = REG_SAMPLE_POP[4:0];
  localparam logic [4:0] INFO    = REG_SAMPLE_INFO[4:0];
  localparam logic [4:0] STAMP   = REG_SAMPLE_STAMP[4:0];
  localparam logic [4:0] DATA    = REG_SAMPLE_DATA[4:0];
  localparam int         SLOTS   = 1024;

  // 125 MHz transmit and 90 MHz core clocks
  logic tx_clk = 1'b0;
  logic core_clk = 1'b0;
  always #4.0 tx_clk = ~tx_clk;
  always #5.5556 core_clk = ~core_clk;

  logic            tx_rst_n = 1'b0;
  logic            core_rst_n = 1'b0;
  logic [1:0]      drop_valid = '0;
  logic [1:0]      drop_first = '0;
  logic [1:0]      drop_last = '0;
  logic [1:0][7:0] drop_data = '0;
  logic [1:0][1:0] drop_reason = '0;
  logic [1:0]      drop_cut = '0;
  logic [4:0]      host_read_addr = '0;
  logic [31:0]     host_rdata;
  logic            host_write = 1'b0;
  logic [4:0]      host_write_addr = '0;
  logic [1:0]      host_wdata = '0;

  header_sampler dut (
    .tx_clk, .tx_rst_n, .core_clk, .core_rst_n, .drop_valid, .drop_first, .drop_last, .drop_data, .drop_reason,
    .drop_cut, .host_read_addr, .host_rdata, .host_write, .host_write_addr, .host_wdata
  );

  int passed = 0;
  int failed = 0;

  // Check the byte position rests at 0 between samples. The sampler starts a new sample from
  // the register without a select, so a stale position would misplace every byte.
  int position_errors = 0;

  always @(posedge tx_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!dut.receiving[s] && dut.position[s] != 0) begin
        if (position_errors < 3) $display("position %0d of port %0d at %0d ns between samples", dut.position[s], 2 * s, $time);
        position_errors++;
      end
    end
  end

  task automatic check(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0d ns: %s", $time, what);
    end
  endtask

  // Transmit cycles since time 0
  longint tx_cycles = 0;
  always @(posedge tx_clk) tx_cycles = tx_cycles + 1;

  // Expected entries, one queue per field
  typedef struct packed {
    int          side;
    int          length;
    int          tag;
    logic [1:0]  reason;
    bit          cut;
    longint      first;
  } entry_t;

  int     expected_side [$];
  int     expected_length [$];
  int     expected_tag [$];
  int     expected_reason [$];
  int     expected_cut [$];
  longint expected_first [$];

  function automatic int expected_count();
    return expected_side.size();
  endfunction

  // Entries leave in the order of their first bytes, port 0 first in a tie
  task automatic push_expected(input entry_t entry);
    int at;
    at = expected_count();
    while (at > 0 && (expected_first[at-1] > entry.first ||
                      (expected_first[at-1] == entry.first && expected_side[at-1] > entry.side)))
      at--;
    expected_side.insert(at, entry.side);
    expected_length.insert(at, entry.length);
    expected_tag.insert(at, entry.tag);
    expected_reason.insert(at, int'(entry.reason));
    expected_cut.insert(at, int'(entry.cut));
    expected_first.insert(at, entry.first);
  endtask

  task automatic pop_expected(output entry_t entry);
    entry.side   = expected_side.pop_front();
    entry.length = expected_length.pop_front();
    entry.tag    = expected_tag.pop_front();
    entry.reason = 2'(expected_reason.pop_front());
    entry.cut    = expected_cut.pop_front() != 0;
    entry.first  = expected_first.pop_front();
  endtask

  longint expected_lost = 0;
  longint stamp_base = 0;
  bit     stamp_known = 1'b0;

  function automatic logic [7:0] pattern(input int tag, input int index);
    return 8'(tag * 37 + index * 11 + (tag >> 8) + 1);
  endfunction

  // Drive one sample on one port, a byte per cycle, as a forwarder does
  task automatic send(input int side, input int length, input int tag, input logic [1:0] reason, input bit cut,
                      output longint first);
    int bytes;
    bytes = length > 64 ? 64 : length;
    for (int i = 0; i < bytes; i++) begin
      @(negedge tx_clk);
      if (i == 0) first = tx_cycles;
      drop_valid[side]  = 1'b1;
      drop_first[side]  = i == 0;
      drop_last[side]   = i == bytes - 1;
      drop_data[side]   = pattern(tag, i);
      drop_reason[side] = i == 0 ? reason : 2'd0;
      drop_cut[side]    = cut && i == bytes - 1;
    end
    @(negedge tx_clk);
    drop_valid[side] = 1'b0;
    drop_first[side] = 1'b0;
    drop_last[side]  = 1'b0;
    drop_cut[side]   = 1'b0;
  endtask

  // Send and note the outcome the interface gives
  task automatic offer(input int side, input int length, input int tag, input logic [1:0] reason, input bit cut,
                       input int outcome);
    entry_t entry;
    longint first;
    send(side, length, tag, reason, cut, first);
    entry.side   = side;
    entry.length = length > 64 ? 64 : length;
    entry.tag    = tag;
    entry.reason = reason;
    entry.cut    = cut;
    entry.first  = first;
    if (outcome == 1) push_expected(entry);
    if (outcome == 2) expected_lost++;
  endtask

  localparam int IGNORED = 0;
  localparam int KEPT    = 1;
  localparam int LOSES   = 2;

  // Register access as the register file makes it: the address is held for four cycles and
  // the value is taken at the fourth edge, and a write strobe lasts one cycle.
  task automatic read_register(input logic [4:0] offset, output logic [31:0] value);
    @(negedge core_clk);
    host_read_addr = offset;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    value = host_rdata;
  endtask

  task automatic write_register(input logic [4:0] offset, input logic [1:0] data);
    @(negedge core_clk);
    host_write      = 1'b1;
    host_write_addr = offset;
    host_wdata      = data;
    @(negedge core_clk);
    host_write = 1'b0;
    // the quad-SPI port leaves at least this long before the next access
    repeat (8) @(posedge core_clk);
  endtask

  task automatic expect_register(input logic [4:0] offset, input logic [31:0] value, input string what);
    logic [31:0] read;
    read_register(offset, read);
    check(read === value, $sformatf("%s: %02x read %08h, expected %08h", what, offset, read, value));
  endtask

  // Wait for every sample to become visible
  task automatic settle();
    #(400);
  endtask

  // Read the head entry, compare it with the oldest expected entry, and pop it
  task automatic check_head(input string what, input bit with_data = 1'b1);
    entry_t      entry;
    logic [31:0] info, stamp, word, want;
    if (expected_count() == 0) begin
      check(1'b0, {what, ": no entry expected"});
      return;
    end
    pop_expected(entry);
    read_register(INFO, info);
    read_register(STAMP, stamp);
    want = {1'b1, 19'b0, 2'(2 * entry.side), entry.reason, entry.cut, 7'(entry.length)};
    check(info === want, $sformatf("%s: INFO %08h, expected %08h (port %0d, tag %0d)", what, info, want,
                                   2 * entry.side, entry.tag));
    if (!stamp_known) begin
      stamp_base  = entry.first - longint'(stamp);
      stamp_known = 1'b1;
    end
    check(longint'(stamp) == entry.first - stamp_base,
          $sformatf("%s: STAMP %0d, expected %0d from the first byte's cycle", what, stamp, entry.first - stamp_base));
    if (with_data)
      for (int k = 0; k < 16; k++) begin
        read_register(5'(DATA + k), word);
        want = 0;
        for (int b = 0; b < 4; b++)
          want = (want << 8) | (4 * k + b < entry.length ? 32'(pattern(entry.tag, 4 * k + b)) : 32'h0);
        check(word === want, $sformatf("%s: DATA%0d %08h, expected %08h", what, k, word, want));
      end
    write_register(POP, 2'b01);
  endtask

  task automatic expect_empty(input string what);
    expect_register(COUNT, 0, {what, ", COUNT"});
    expect_register(INFO, 0, {what, ", INFO"});
    expect_register(STAMP, 0, {what, ", STAMP"});
    expect_register(DATA, 0, {what, ", DATA0"});
    expect_register(5'(DATA + 15), 0, {what, ", DATA15"});
  endtask

  // Reset tasks. The device releases its domain resets just after a clock edge.
  longint tx_release_cycle = 0;

  task automatic reset_tx(input int microseconds = 1);
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    #(microseconds * 1000);
    @(posedge tx_clk);
    #0.1 tx_rst_n = 1'b1;
    tx_release_cycle = tx_cycles;
    stamp_known = 1'b0;
  endtask

  task automatic reset_core(input int microseconds = 1);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(microseconds * 1000);
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    stamp_known = 1'b0;
  endtask

  task automatic clear_model();
    expected_side.delete();
    expected_length.delete();
    expected_tag.delete();
    expected_reason.delete();
    expected_cut.delete();
    expected_first.delete();
    expected_lost = 0;
  endtask

  // Tests
  task automatic test_both_ports();
    logic [31:0] value;
    $display("both ports in the same cycle, with lengths 64 and 20");
    fork
      offer(0, 64, 1, 2'd0, 1'b0, KEPT);
      offer(1, 20, 2, 2'd0, 1'b0, KEPT);
    join
    settle();
    expect_register(COUNT, 2, "two entries");
    check_head("port 0 first");
    check_head("port 2 second");
    expect_empty("after both");
    read_register(TIME, value);
    check(value > 0, "TIME counts");
  endtask

  task automatic test_lengths();
    int lengths [10] = '{1, 2, 3, 4, 5, 13, 60, 63, 64, 100};
    logic [1:0] reasons [4] = '{2'd0, 2'd1, 2'd2, 2'd3};
    $display("short frames, reasons and CUT");
    foreach (lengths[i]) begin
      offer(i % 2, lengths[i], 10 + i, reasons[i % 4], i == 3 || i == 6, KEPT);
      repeat (12) @(posedge tx_clk);
    end
    settle();
    expect_register(COUNT, 10, "ten entries");
    foreach (lengths[i]) check_head($sformatf("length %0d", lengths[i]));
    expect_empty("after the lengths");
  endtask

  task automatic test_overlap();
    $display("a long sample holds back a shorter later one of the other port");
    fork
      offer(0, 64, 30, 2'd0, 1'b0, KEPT);
      begin
        repeat (10) @(posedge tx_clk);
        offer(1, 8, 31, 2'd1, 1'b0, KEPT);
      end
    join
    settle();
    check_head("long sample first");
    check_head("short sample second");
    expect_empty("after the overlap");
  endtask

  // Fill from both ports in turn up to the given number of entries
  // Samples of one port are at least 10 cycles apart, as the forwarder spaces them.
  task automatic fill(input int entries, input int first_tag);
    for (int i = 0; i < entries; i++) begin
      offer(i % 2, 4 + i % 5, first_tag + i, 2'(i % 4), 1'b0, KEPT);
      repeat (6) @(posedge tx_clk);
    end
  endtask

  task automatic test_full();
    logic [31:0] value;
    $display("full with one free slot, then POP and CLEAR");
    fill(SLOTS - 1, 100);
    settle();
    expect_register(COUNT, SLOTS - 1, "one slot free");
    fork
      offer(0, 16, 2000, 2'd0, 1'b0, KEPT);
      offer(1, 16, 2001, 2'd0, 1'b0, LOSES);
    join
    settle();
    expect_register(COUNT, SLOTS, "full");
    expect_register(LOST, 1, "port 2 lost at the last slot");
    offer(1, 30, 2002, 2'd3, 1'b0, LOSES);
    offer(0, 30, 2003, 2'd0, 1'b0, LOSES);
    settle();
    expect_register(LOST, 3, "full, two more lost");
    expect_register(COUNT, SLOTS, "still full");

    // A POP frees a slot for a sample 150 ns later
    check_head("oldest entry when full");
    #(150);
    offer(1, 12, 2004, 2'd0, 1'b0, KEPT);
    settle();
    expect_register(COUNT, SLOTS, "full again after a POP");
    expect_register(LOST, 3, "nothing lost after the POP");
    for (int i = 0; i < SLOTS; i++) check_head($sformatf("entry %0d of the full FIFO", i + 1), i < 2 || i > SLOTS - 4);
    expect_empty("drained");

    // CLEAR removes the entries and zeroes LOST
    offer(0, 40, 2005, 2'd0, 1'b0, KEPT);
    offer(1, 40, 2006, 2'd0, 1'b0, KEPT);
    settle();
    expect_register(COUNT, 2, "two entries before CLEAR");
    expect_register(LOST, 3, "LOST before CLEAR");
    write_register(CONTROL, 2'b11);
    clear_model();
    expect_register(CONTROL, 1, "CONTROL after CLEAR, bit 1 reads 0");
    expect_empty("after CLEAR");
    expect_register(LOST, 0, "LOST after CLEAR");
    offer(0, 40, 2100, 2'd0, 1'b0, KEPT);
    settle();
    expect_register(COUNT, 1, "kept after CLEAR");
    check_head("first entry after CLEAR");
    read_register(LOST, value);
    check(value == 0, "LOST stays 0");
  endtask

  task automatic test_drain_full();
    $display("fill all 1024 slots and read every entry back");
    fill(SLOTS, 3000);
    offer(0, 9, 5000, 2'd0, 1'b0, LOSES);
    settle();
    expect_register(COUNT, SLOTS, "full");
    expect_register(LOST, 1, "one lost");
    for (int i = 0; i < SLOTS; i++) check_head($sformatf("entry %0d", i), i % 64 == 0 || i == SLOTS - 1);
    expect_empty("drained");
    expect_register(LOST, 1, "LOST kept after the drain");
    write_register(CONTROL, 2'b11);
    expected_lost = 0;
  endtask

  task automatic test_pop_empty();
    $display("POP on an empty FIFO");
    expect_empty("before");
    write_register(POP, 2'b01);
    write_register(POP, 2'b01);
    expect_empty("after two POPs");
    offer(1, 64, 6000, 2'd2, 1'b1, KEPT);
    offer(0, 7, 6001, 2'd0, 1'b0, KEPT);
    settle();
    expect_register(COUNT, 2, "entries after the POPs on empty");
    check_head("first after POP on empty");
    check_head("second after POP on empty");
    expect_empty("after");
  endtask

  task automatic test_disable();
    longint first;
    $display("disable and enable");
    write_register(CONTROL, 2'b00);
    expect_register(CONTROL, 0, "disabled");
    #(100);
    offer(0, 64, 7000, 2'd0, 1'b0, IGNORED);
    offer(1, 10, 7001, 2'd0, 1'b0, IGNORED);
    settle();
    expect_register(COUNT, 0, "nothing kept while disabled");
    expect_register(LOST, 0, "nothing counted while disabled");

    // A sample already started when you disable is completed and kept
    write_register(CONTROL, 2'b01);
    #(100);
    fork
      offer(0, 64, 7002, 2'd0, 1'b0, KEPT);
      begin
        repeat (5) @(posedge tx_clk);
        write_register(CONTROL, 2'b00);
      end
    join
    settle();
    expect_register(COUNT, 1, "started sample kept across the disable");
    check_head("sample started before the disable");
    write_register(CONTROL, 2'b01);
    #(100);
    offer(1, 33, 7003, 2'd1, 1'b0, KEPT);
    settle();
    check_head("kept after enable");
    expect_empty("after disable test");
  endtask

  // A reset of either side empties the sampler, zeroes LOST, restarts TIME and enables it.
  // A sample being written is abandoned, a sample during the reset is neither kept nor counted.
  task automatic test_reset(input bit tx_side);
    string       name;
    logic [31:0] value;
    longint      first;
    name = tx_side ? "transmit" : "core";
    $display("%s reset with entries, LOST and a sample in flight", name);
    fill(SLOTS, 8000);
    offer(0, 5, 8999, 2'd0, 1'b0, LOSES);
    settle();
    expect_register(LOST, 1, {name, ": LOST before"});
    write_register(POP, 2'b01);
    #(150);
    fork
      send(1, 64, 9000, 2'd0, 1'b0, first);
      begin
        repeat (20) @(posedge tx_clk);
        if (tx_side) reset_tx();
        else reset_core();
      end
      begin
        #(500);
        send(0, 64, 9001, 2'd0, 1'b0, first);
      end
    join
    clear_model();
    #(2000);
    expect_register(CONTROL, 1, {name, ": CONTROL back to enabled"});
    expect_register(LOST, 0, {name, ": LOST zeroed"});
    expect_empty({name, ": emptied"});
    read_register(TIME, value);
    check(value > 200 && value < 600, $sformatf("%s: TIME %0d about 2.4 us after the reset", name, value));

    // stamps restart from the reset
    offer(1, 21, 9002, 2'd0, 1'b0, KEPT);
    settle();
    check_head({name, ": first entry after the reset"});
    if (tx_side)
      check(stamp_base - tx_release_cycle >= 2 && stamp_base - tx_release_cycle <= 3,
            $sformatf("%s: TIME 0 is %0d cycles after the release, expected 2 or 3", name, stamp_base - tx_release_cycle));
  endtask

  // Accesses placed cycle by cycle after the end of a reset. A read takes its value at the
  // fourth edge, so the read of cycle k has its address set three cycles earlier.
  logic [31:0] trial_value;

  task automatic reset_trial(input bit tx_side, input int cycle, input bit write, output logic [31:0] value);
    @(negedge core_clk);
    host_read_addr = CONTROL;
    fork
      if (tx_side) reset_tx();
      else reset_core();
      begin
        if (tx_side) begin
          wait (tx_rst_n === 1'b0);
          wait (tx_rst_n === 1'b1);
        end else begin
          wait (core_rst_n === 1'b0);
          wait (core_rst_n === 1'b1);
        end
        // Cycle 0 is the core cycle in which the reset rises.
        if (write) begin
          repeat (cycle) @(posedge core_clk);
          #0.01 host_write = 1'b1;
          host_write_addr = CONTROL;
          host_wdata      = 2'b00;
          @(posedge core_clk);
          #0.01 host_write = 1'b0;
        end else begin
          repeat (cycle) @(posedge core_clk);
          #0.01 trial_value = host_rdata;
        end
      end
    join
    if (!write) value = trial_value;
    if (write) begin
      #(200);
      read_register(CONTROL, value);
      write_register(CONTROL, 2'b01);
    end
  endtask

  task automatic test_first_cycle(input bit tx_side);
    logic [31:0] read_value [8];
    logic [31:0] after_write [8];
    logic [31:0] trial_read;
    logic [31:0] trial_written;
    int          first_write, first_read;
    string       name;
    name = tx_side ? "transmit" : "core";
    $display("%s reset: reads and writes in each cycle after it ends", name);
    first_write = -1;
    first_read  = -1;
    for (int k = 0; k < 8; k++) begin
      // Pass scalars, because Icarus drops a task output bound to an array element.
      reset_trial(tx_side, k, 1'b0, trial_read);
      reset_trial(tx_side, k, 1'b1, trial_written);
      read_value[k]  = trial_read;
      after_write[k] = trial_written;
      $display("  cycle %0d: read %08h, CONTROL after a disable write %08h", k, read_value[k], after_write[k]);
      check(read_value[k] === 0 || read_value[k] === 1, $sformatf("%s reset: read in cycle %0d returned %08h", name, k,
                                                              read_value[k]));
      check(after_write[k] === 0 || after_write[k] === 1, $sformatf("%s reset: CONTROL %08h", name, after_write[k]));
      if (first_write < 0 && after_write[k] === 0) first_write = k;
      if (first_read < 0 && read_value[k] === 1) first_read = k;
      if (first_write >= 0) check(after_write[k] === 0, $sformatf("%s reset: write in cycle %0d ignored after one in cycle %0d applied", name, k, first_write));
      if (first_read >= 0) check(read_value[k] === 1, $sformatf("%s reset: read in cycle %0d sees reset after cycle %0d saw it end", name, k, first_read));
    end
    // The core side leaves reset 2 core cycles after the rise, 2 or 3 after a transmit reset
    // seen across the clocks. The interface leaves open whether a read in that first cycle still
    // shows the reset, so it may return 0 or 1, and every later read must return 1.
    check(first_write == 2 || (tx_side && first_write == 3),
          $sformatf("%s reset: the first write applied is in cycle %0d", name, first_write));
    check(first_write >= 0 && (first_read == first_write || first_read == first_write + 1),
          $sformatf("%s reset: reads return the reset value from cycle %0d, writes apply from cycle %0d", name,
                    first_read, first_write));
    if (first_write >= 0)
      $display("  %s reset: a read in the first cycle after it (cycle %0d) returned %08h", name, first_write,
               read_value[first_write]);
  endtask

  initial begin
    if ($test$plusargs("trace")) $dumpvars(0, sampler_tb);
    #(100);
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    @(posedge tx_clk);
    #0.1 tx_rst_n = 1'b1;
    tx_release_cycle = tx_cycles;
    #(500);
    expect_register(CONTROL, 1, "enabled after reset");
    expect_empty("after reset");
    expect_register(LOST, 0, "LOST after reset");

    test_both_ports();
    test_lengths();
    test_overlap();
    test_pop_empty();
    test_disable();
    test_full();
    test_drain_full();
    test_reset(1'b1);
    test_reset(1'b0);
    test_first_cycle(1'b0);
    test_first_cycle(1'b1);
    check(position_errors == 0, $sformatf("byte position at 0 between samples, %0d cycles off", position_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
