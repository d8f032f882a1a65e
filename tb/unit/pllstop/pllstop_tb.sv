// SRAM controller core PLL stop testbench

`timescale 1ps/1ps

module pllstop_tb;

  localparam int PERIOD_PS = 11112;
  localparam int RECORDS   = 8;
  localparam int STEPS     = 14;

  // Clocks with the SRAM clock pins 270 degrees after core_clk. A stop holds both clocks low
  // after a core_clk edge, before its SRAM clock edge, so the SRAM loses that edge.
  logic clk     = 1'b0;
  logic pin_clk = 1'b0;
  bit   stop_request = 1'b0;
  bit   stopped = 1'b0;

  initial begin
    #(PERIOD_PS);
    forever begin
      clk = 1'b1;
      #(PERIOD_PS / 4) pin_clk = 1'b0;
      #(PERIOD_PS / 4) clk = 1'b0;
      if (stop_request) begin
        stopped = 1'b1;
        wait (!stop_request);
        stopped = 1'b0;
        #(PERIOD_PS / 2);
      end else begin
        #(PERIOD_PS / 4) pin_clk = 1'b1;
        #(PERIOD_PS / 4);
      end
    end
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

  // Pin timing is not checked, because a stop breaks it by design
  sram_model #(.NAME("meter"), .DRIVE_CHECK(1'b0)) sram (
    .clk(sram_clk), .addr(sram_addr), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
    .adv_ld_n(sram_adv_ld_n), .oe_n(sram_oe_n), .bw_n(sram_bw_n), .controller_drive(36'd0),
    .check_enable(1'b0), .dump_request(1'b0), .dump_after_writes(32'd0), .dump_now(1'b0), .dump_done(),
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

  // Record every write the controller accepts. Word 1 of a pair is accepted with word 0.
  logic [35:0] accepted [2 * RECORDS];
  bit          known [2 * RECORDS];
  bit          pair_open = 1'b0;

  always @(posedge clk) begin
    if (pair_open) begin
      pair_open = 1'b0;
    end else if (rst_n && req_valid && req_write) begin
      accepted[req_addr] = req_wdata;
      known[req_addr]    = 1'b1;
      if (req_pair) begin
        accepted[req_addr | 20'd1] = req_second_wdata;
        known[req_addr | 20'd1]    = 1'b1;
        pair_open = 1'b1;
      end
    end
  end

  // Requests, driven just after an edge as the registered requesters do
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

  function automatic logic [35:0] pattern(input int record, input int word, input int version);
    return {12'(version), 4'(word), 20'(record * 97 + 5)};
  endfunction

  // One step of the stream as the meter engine issues it: up to three record writes back to
  // back, a free cycle at each turn, and record reads
  task automatic stream_step(input int step, input int version);
    int record = step % RECORDS;
    case (step % 8)
      0, 1, 2, 5, 6: begin
        request(1'b1, 20'(2 * record), pattern(record, 0, version), 1'b1, pattern(record, 1, version));
        request(1'b1, 20'(2 * record + 1), pattern(record, 1, version), 1'b0, '0);
      end
      3, 7: idle(1);
      default: begin
        request(1'b0, 20'(2 * record), '0, 1'b0, '0);
        request(1'b0, 20'(2 * record + 1), '0, 1'b0, '0);
        idle(1);
      end
    endcase
  endtask

  // Stop the core PLL after the given core_clk edge of a stream, hold the core in reset as the
  // supervisor does, and check every record after the replay
  int damaged = 0;

  // Stop the clock after an edge and hold the core in reset while it is stopped, as a lock loss does
  task automatic stop_and_reset(input int reset_edges);
    wait (stopped);
    #(PERIOD_PS);
    rst_n     = 1'b0;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_pair  = 1'b0;
    #(3 * PERIOD_PS);
    stop_request = 1'b0;

    // the reset synchronizer holds the core for a few edges after the clock returns
    repeat (reset_edges) @(posedge clk);
  endtask

  task automatic stop_trial(input int stop_edge, input int reset_edges, input int replay_stop,
                            input int version);
    bit  seen_damage = 1'b0;

    fork
      begin
        for (int step = 0; step < 20; step++) stream_step(step, version);
        idle(2);
      end
      begin
        repeat (stop_edge + 1) @(posedge clk);
        #1;
        stop_request = 1'b1;
      end
    join_any
    wait (stopped);
    disable fork;
    stop_and_reset(reset_edges);
    repeat (6) @(negedge clk);
    for (int address = 0; address < 2 * RECORDS; address++)
      if (known[address] && sram.memory[address] !== accepted[address]) seen_damage = 1'b1;
    if (seen_damage) damaged++;
    @(posedge clk);
    #(PERIOD_PS / 3);
    rst_n = 1'b1;

    // stop again during the replay when asked
    if (replay_stop >= 0) begin
      repeat (replay_stop + 1) @(posedge clk);
      #1;
      stop_request = 1'b1;
      stop_and_reset(reset_edges);
      @(posedge clk);
      #(PERIOD_PS / 3);
      rst_n = 1'b1;
    end
    idle(16);
    idle(8);

    for (int address = 0; address < 2 * RECORDS; address++)
      if (known[address])
        check(sram.memory[address] === accepted[address],
              $sformatf("stop after edge %0d, %0d reset edges, replay stop %0d: %05h holds %09h, the last accepted write was %09h",
                        stop_edge, reset_edges, replay_stop, address, sram.memory[address], accepted[address]));
  endtask

  initial begin
    int version = 1;

    $display("pllstop_tb: configuration and first reset");
    repeat (4) @(posedge clk);
    #(PERIOD_PS / 3);
    rst_n = 1'b1;
    idle(16);

    $display("pllstop_tb: core PLL stops at every edge of a stream of record writes and reads");
    for (int reset_edges = 2; reset_edges <= 4; reset_edges++) begin
      for (int stop_edge = 0; stop_edge < STEPS; stop_edge++) begin
        stop_trial(stop_edge, reset_edges, -1, version);
        version++;
      end
    end

    $display("pllstop_tb: a second stop at every edge of the replay");
    for (int replay_stop = 0; replay_stop < 7; replay_stop++) begin
      stop_trial(5, 2, replay_stop, version);
      version++;
    end

    // require damage before some replay, so the check is not vacuous
    check(damaged > 0, $sformatf("%0d stops damaged a word before the replay", damaged));
    $display("pllstop_tb: %0d of %0d stops damaged a word before the replay", damaged, 3 * STEPS + 7);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
