// SRAM controller testbench

`timescale 1ps/1ps

module sram_tb;

  localparam int PERIOD_PS = 11112;

  // Clocks, with the SRAM clock pins 270 degrees after core_clk
  logic clk     = 1'b0;
  logic pin_clk = 1'b0;
  always #(PERIOD_PS / 2) clk = !clk;
  initial begin
    #(3 * PERIOD_PS / 4);
    forever #(PERIOD_PS / 2) pin_clk = !pin_clk;
  end

  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_write = 1'b0;
  logic [19:0] req_addr = '0;
  logic [35:0] req_wdata = '0;
  logic        req_pair = 1'b0;
  logic [35:0] req_second_wdata = '0;
  logic        rd_valid;
  logic [35:0] rd_data;

  logic        sram_clk;
  logic [19:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        sram_ce_n;
  logic        sram_we_n;
  logic        sram_adv_ld_n;
  logic        sram_oe_n;
  logic [3:0]  sram_bw_n;
  logic [31:0] violations;
  logic [31:0] contentions;
  logic [31:0] writes;

  sram_ctrl dut (
    .clk              (clk),
    .pin_clk          (pin_clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_pair         (req_pair),
    .req_second_wdata (req_second_wdata),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .sram_clk         (sram_clk),
    .sram_addr        (sram_addr),
    .sram_dq          (sram_dq),
    .sram_ce_n        (sram_ce_n),
    .sram_we_n        (sram_we_n),
    .sram_adv_ld_n    (sram_adv_ld_n),
    .sram_oe_n        (sram_oe_n),
    .sram_bw_n        (sram_bw_n)
  );

  // The drive enables are not brought out, so bus contention is left to the top-level testbench.
  sram_model #(.NAME("meter"), .DRIVE_CHECK(1'b0)) sram (
    .clk(sram_clk), .addr(sram_addr), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
    .adv_ld_n(sram_adv_ld_n), .oe_n(sram_oe_n), .bw_n(sram_bw_n), .controller_drive(36'd0),
    .check_enable(1'b1), .dump_request(1'b0), .dump_after_writes(32'd0), .dump_now(1'b0), .dump_done(),
    .violations(violations), .contentions(contentions), .writes(writes)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // Collect read returns
  logic [35:0] returned [$];
  always @(posedge clk) if (rst_n && rd_valid) returned.push_back(rd_data);

  // Drive requests just after an edge, as the registered requesters do
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      req_valid = 1'b0;
      req_write = 1'b0;
      req_pair  = 1'b0;
    end
  endtask

  task automatic request(input logic write, input logic [19:0] addr, input logic [35:0] data,
                         input logic pair, input logic [35:0] second);
    @(posedge clk);
    #1;
    req_valid        = 1'b1;
    req_write        = write;
    req_addr         = addr;
    req_wdata        = data;
    req_pair         = pair;
    req_second_wdata = second;
  endtask

  task automatic write_record(input logic [19:0] addr, input logic [35:0] word0, input logic [35:0] word1);
    request(1'b1, addr, word0, 1'b1, word1);
    request(1'b1, addr | 20'd1, word1, 1'b0, '0);
  endtask

  // Read a record back through the controller, with a free cycle at each turn
  task automatic read_record(input logic [19:0] addr, output logic [35:0] word0, output logic [35:0] word1);
    returned.delete();
    idle(1);
    request(1'b0, addr, '0, 1'b0, '0);
    request(1'b0, addr | 20'd1, '0, 1'b0, '0);
    idle(10);
    word0 = returned.size() > 0 ? returned[0] : 36'hx;
    word1 = returned.size() > 1 ? returned[1] : 36'hx;
    check(returned.size() == 2, $sformatf("%0d read returns for the record at %05h", returned.size(), addr));
  endtask

  // Reset the core domain as the top level does, with the requester cleared at once
  task automatic core_reset(input int low_cycles);
    rst_n     = 1'b0;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_pair  = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(PERIOD_PS / 3);
    rst_n = 1'b1;
    idle(16);
  endtask

  function automatic logic [35:0] pattern(input int record, input int word, input int version);
    return {4'(version), 8'(word), 24'(record * 97 + 5)};
  endfunction

  task automatic check_record(input logic [19:0] addr, input logic [35:0] word0, input logic [35:0] word1,
                              input string what);
    logic [35:0] read0;
    logic [35:0] read1;
    check(sram.memory[addr] === word0 && sram.memory[addr | 20'd1] === word1,
          $sformatf("%s: SRAM holds %09h %09h at %05h, expected %09h %09h", what, sram.memory[addr],
                    sram.memory[addr | 20'd1], addr, word0, word1));
    read_record(addr, read0, read1);
    check(read0 === word0 && read1 === word1,
          $sformatf("%s: read %09h %09h at %05h, expected %09h %09h", what, read0, read1, addr, word0, word1));
  endtask

  initial begin
    logic [19:0] addr;
    int          record;

    $display("sram_tb: configuration and first reset");
    repeat (4) @(posedge clk);
    #(PERIOD_PS / 3);
    rst_n = 1'b1;
    idle(16);

    // Write records back to back and read them
    $display("sram_tb: records written and read back");
    for (record = 0; record < 8; record++)
      write_record(20'(2 * record), pattern(record, 0, 1), pattern(record, 1, 1));
    for (record = 0; record < 8; record++)
      check_record(20'(2 * record), pattern(record, 0, 1), pattern(record, 1, 1), "back to back");

    // Assert the reset in the cycle between word 0 and word 1, at several points of the cycle and
    // for several lengths. Word 1 must still reach the SRAM.
    $display("sram_tb: core reset between the two words of a record");
    for (int offset = 0; offset < 3; offset++) begin
      for (int low_cycles = 1; low_cycles <= 3; low_cycles++) begin
        record = 16 + 3 * offset + low_cycles;
        addr   = 20'h40000 + 20'(2 * record);
        write_record(addr, pattern(record, 0, 1), pattern(record, 1, 1));
        idle(1);
        request(1'b1, addr, pattern(record, 0, 2), 1'b1, pattern(record, 1, 2));
        @(posedge clk);
        #(1 + offset * (PERIOD_PS / 3));
        req_addr  = addr | 20'd1;
        req_wdata = pattern(record, 1, 2);
        req_pair  = 1'b0;
        core_reset(low_cycles);
        check_record(addr, pattern(record, 0, 2), pattern(record, 1, 2),
                     $sformatf("reset %0d ps into word 1, %0d cycles", 1 + offset * (PERIOD_PS / 3), low_cycles));
      end
    end

    // Assert the reset before word 0 is taken, so the record keeps both old words
    $display("sram_tb: core reset before word 0 of a record");
    for (int low_cycles = 1; low_cycles <= 3; low_cycles++) begin
      record = 40 + low_cycles;
      addr   = 20'h80000 + 20'(2 * record);
      write_record(addr, pattern(record, 0, 1), pattern(record, 1, 1));
      idle(1);
      request(1'b1, addr, pattern(record, 0, 2), 1'b1, pattern(record, 1, 2));
      #(PERIOD_PS / 2);
      core_reset(low_cycles);
      check_record(addr, pattern(record, 0, 1), pattern(record, 1, 1),
                   $sformatf("reset before word 0, %0d cycles", low_cycles));
    end

    // Write a record in the first cycle after the replay, then reset between its words again
    $display("sram_tb: record right after a reset, split by a second reset");
    record = 60;
    addr   = 20'hc0000 + 20'(2 * record);
    write_record(addr, pattern(record, 0, 1), pattern(record, 1, 1));
    core_reset(2);
    request(1'b1, addr, pattern(record, 0, 2), 1'b1, pattern(record, 1, 2));
    @(posedge clk);
    #1;
    core_reset(2);
    check_record(addr, pattern(record, 0, 2), pattern(record, 1, 2), "second reset");

    // Check the pins
    check(violations == 0, $sformatf("%0d SRAM pin violations", violations));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
